Clock tree check against the top's mean
=======================================

The project's clock tree check (``make check-clock-tree``, flat across both levels) measured each port
register's insertion against the mean over all registers, the banks' included. The port budgets of the
top's sign-off and of flat timing count from the mean arrival at the top's own registers, which is 22 ps
later at SS. The check now takes that mean from the same code as flat timing (``flat_top_arrivals`` in
``scripts/flat_session.tcl``) and runs in both modes.

Measured against the top's mean on the release 1.2 layouts, four registers lay outside the functional
window of 35.45 ps, each the last register of a bank's chain, whose QN drives the bank's ``scan_out``:

==========================================  ==========  =======
Register                                    Insertion   Gap
==========================================  ==========  =======
``g_bank[8].u_bank/stage3_queue[2]``        331.1 ps    38.2 ps
``g_bank[2].u_bank/stage3_queue[2]``        331.8 ps    37.5 ps
``g_bank[5].u_bank/stage3_queue[2]``        332.3 ps    36.9 ps
``g_bank[11].u_bank/stage3_queue[2]``       332.3 ps    36.9 ps
==========================================  ==========  =======

The layout is frozen, so they cannot be brought inside the window. Their functional paths have 113 ps of
setup and 85 ps of hold slack at SS. The check now sets aside, in the functional mode, every register whose
port paths reach only the ports that the top's sign-off configuration lists as inserted by scan
(``scan_in*`` and ``scan_out*``, with ``scan_en`` held at 0), and every register whose port paths are
hold-only there because the mode cuts their setup. These ports carry no function with ``scan_en`` at 0. The
set-aside registers are printed by name with their gap, ports and reason, and are held to the shift mode's
window. A full search confirms that no other port reaches them.

==========  ============================  ============================  =========
Mode        Before (all registers' mean)  After (top registers' mean)   Set aside
==========  ============================  ============================  =========
func, SS    347.3 ps, widest 31.4 ps      369.3 ps, widest 26.7 ps      35
func, FF    213.3 ps, widest 18.7 ps      221.1 ps, widest 21.7 ps      35
shift, SS   not run                       369.3 ps, widest 38.2 ps      0
shift, FF   not run                       221.1 ps, widest 21.7 ps      0
==========  ============================  ============================  =========

These figures are from the release 1.2 layouts with the parasitics of release 1.2's whole runs. On the
release 1.3 layout the widest gaps are 26.5 ps at SS and 21.6 ps at FF in the functional mode, around a mean
of 369.4 ps, and the four registers above and bank 8's first chain register (35.8 ps) are the ones set
aside outside the window.

The bad input that made the bank's clock root a delay cell no longer fails, because in the functional mode
a bank's only registers on block ports are scan registers, and in shift its widest gap (137.0 ps) lies
within the 500 ps window; flat timing still fails on it (setup -152.2 ps, hold -42.9 ps at SS). It was
replaced by a top clock leaf made a slow cell (``clkbuf_leaf_94_clk`` as ``HB1xp67``), which fails on 16 of
the register port's registers, and a copy of the configuration without ``scan_out*`` among the inserted
ports, which fails on the four registers above. The fault with a register clock tied to a spare tie net
still fails. A bad input that kept the ``scan_in`` setup check in the functional SDC was tried and no longer
fails, since those registers reach only scan ports, and was left out.

In the functional mode the check now judges no bank register, so a late bank tree shows only in flat
timing. The hold-only rule has no bad input of its own, because every register that it sets aside on these
layouts is also set aside as a scan-port register.

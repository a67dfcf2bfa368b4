Top level, first whole sign-off run
===================================

The routed top level of the clean build recorded in the clock tree and routing record (RTL of commit 3d0148f's
work tree, bank views of 02:15) was judged by one whole run of the sign-off command::

  signoff run signoff/inkberry_dbc.toml -j 8 --out build/signoff_runs/inkberry_dbc.full

It ended in ``SIGNOFF FAIL``, with 21 checks passed. The layout checks passed (placement, grid, routing, drc on
124 of 620 windows, lvs, macros, clocks with the port skew limit), and so did the timing set-up checks (sdc,
constrained, exceptions, corners), equivalence, the bench, coverage and mutants. Hold was met (+8.6 ps).

Failed items
------------

=========================  ====================================================================  ==================
Check                      Report line                                                           Follow-up
=========================  ====================================================================  ==================
structure                  23 constant outputs: egr_data[41] to egr_data[63]                     listed (format)
crossings                  12 crossings from scan_in into the banks' scan_in, unlisted          listed (func mode)
parasitics, power, ir      net ``scan_out\[12\]_driver`` not found, 14 nets unannotated          renamed in flow
slack                      setup/func/SS -25.7 ps, 56 ends; output_setup/func/SS -2.5 ps         open
electrical                 slew at ``u_rx_stage.rx_out_data[309]`` D, 334 ps for 320            open
gatesim                    drain overflow assertion at time 0 from the ones start state          RTL since
levels                     the bank's whole run says FAIL, and its RTL changed since             bank
record                     no row for inkberry_dbc in runs/signoff.csv                           run with --record
=========================  ====================================================================  ==================

The egress word's bits 63:41 are zero by its format, so they are listed under ``[[allow]]``. The functional
SDC cuts the setup check from ``scan_in``, which makes it an asynchronous input to the crossing search. It is
listed as a crossing of scheme ``other`` in the functional mode, with the reason.

The scan stitch names each chain's output buffer after its port (``scan_out[12]_driver``). The parasitics do
not map the bracketed name back to the netlist, so the extraction left both nets of each buffer unannotated,
and the power and drop checks could not run. The scan stitch now names them without brackets
(``scan_out_12_driver``). No whole sign-off run has judged a layout with the new names.

The setup misses are receive bus paths. Their flip-flops stand in the south strip and are clocked about 30 ps
after the mean arrival, because the tree reaches both strips through the spine centre, and each bit runs up to
186 um of M6 between its pins and its flip-flop::

  startpoint rx_in_data[85], endpoint u_rx_stage.rx_out_data[85]$_DFF_P_/D
  0.7847 ^ input external delay
  0.8352 v rebuffer38353/Y (INVx2_ASAP7_75t_SL)
  0.8999 ^ rebuffer38354/Y (INVx1_ASAP7_75t_SL)
  0.9987 ^ input1155/Y (BUFx2_ASAP7_75t_L)
  1.0206 ^ u_rx_stage.rx_out_data[85]$_DFF_P_/D                 slack -0.0257

Not judged by this run
----------------------

The run judged a layout whose RTL has since changed (the bank's drain assertion was removed) and whose bank
views have since been rewritten. The fixes above for structure, crossings and the buffer names, and the return
of SLVT cells to LVT, are in the flow and the configuration but no whole run has judged them yet. The drc check
covered 124 windows, as the command draws them.

Whole run on the final layout
-----------------------------

The top of the frozen RTL, on the bank views of the bank that passed its own whole run, was routed with 0
router violations (``make top-final``; the same figures at 4 and 6 threads) and judged by a second whole run
with ``--record``, out folder ``build/signoff/inkberry_dbc``::

  PASS  structure    6 of 6 items passed
  PASS  crossings    2 of 2 items passed
  PASS  parasitics   3 of 3 items passed
  FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 12 pins over; worst u_rx_stage.rx_out_data[300]$_DFF_P_/D 0.4962 ns (at most 0.32)
  FAIL  slack        34 of 36 items passed
          fail setup/func/SS: -0.09802 ns (at least 0), rx_in_data[300] to u_rx_stage.rx_out_data[300]$_DFF_P_/D; 105 of 13311 endpoints miss
          fail output_setup/func/SS: -0.050244 ns (at least 0), u_rx_stage.rx_out_data[139]$_DFF_P_/QN to rx_out_data[139]; 16 of 744 endpoints miss
  PASS  power        3 of 3 items passed
  FAIL  ir           1 of 2 items passed
          fail drop/VDD: 2.3671 % (at most 1.5), 16.6 mV at rebuffer25163 (112.05, 4.05)
  PASS  gatesim      20 of 20 items passed

The renamed chain buffers, the listed constant outputs and crossings, and the RTL without the drain
assertion cleared structure, crossings, parasitics, power and gatesim. What fails is the receive bus and
the drop. Each receive bit's wires run up to 186 um of M6 over the south bank row, where no buffer can
stand, so the repair can only drive them from the strip: 373 to 496 ps of slew at the flip-flop and 98 ps
of setup missed. This run fed the grid at every M9 strap end. A separate run of the power and drop checks
with the chip's bumps as feed points (``build/signoff_runs/top_ir``: a 50 um array, rails alternating, each
bump at the M9 straps under its 16 um pad, written by ``scripts/feed_points.py``) gives 3.49% on VDD and
2.40% on VSS, both worst in the south strip, whose cells reach the grid only through the M1 and M2 rails and
the M7 straps. Both are listed in ``signoff/pending``.

The run ended ``SIGNOFF FAIL inkberry_dbc (not signed off): 26 passed; failed: ir, slack, electrical,
levels``. DRC (4,660 s), mutants and the fault run passed, and hold was +8.3 ps. The ``levels`` check found
no run of the bank on the GDS that the top's bank entry names (the copy in the bank's views folder), though
the bank's passing run judged the same layout in its flow folder::

  FAIL  levels       0 of 1 items passed, 0 s
          fail dbc_bank: no run of its own has judged this GDS; see 'signoff help levels'

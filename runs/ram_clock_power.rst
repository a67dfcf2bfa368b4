RAM clock gates and power
=========================

Release 1.0 drew 17.17 mW a bank and 228.5 mW in the block at the workload, and 14.88 mW of each bank
went to its two RAMs. The kit's Liberty of each RAM charges 1.345 pJ on every edge of each clock pin,
enabled or not, and the three RAM clock pins of a bank took the core clock in every cycle, which alone
comes to 3 x 2 x 1.345 pJ x 1.41 GHz = 11.4 mW. At the workload a bank accesses each RAM port in about
one cycle in three. Release 1.1 gives each RAM clock pin a clock gate of its own inside the RAM's wrapper,
opened by that port's enable (Inkberry-DBC Specification, section Memories), so the pins see an edge only
in the cycles that access them.

The gates sit between the tree and the RAM, so the RAM's clock arrives later by the gate's delay. The bank
flow places each gate beside its RAM's clock pin before the tree is built and, once it is built, drives
the gate through a buffer of its own tapped from the tree level that brings the RAM 50 ps at SS ahead of
the registers' median arrival (``flow/bank/pre_cts.tcl``, ``flow/bank/ram_clocks.tcl``). In the first
gated layout, without these two steps, the state RAM's pins arrived 11 to 22 ps after the latest
register, and the bank needed 1,172 hold buffers. In the release 1.1 layout the log of the tree stage
gives::

  ram_clocks.tcl: u_lookup.u_key_ram.u_macro/clk on clknet_1_0__f_clk, 131.1 ps against 120.9, slew 18.2 ps at the gate
  ram_clocks.tcl: u_state.u_state_ram.u_macro/wclk on clknet_0_clk, 124.8 ps against 120.9, slew 20.2 ps at the gate
  ram_clocks.tcl: u_state.u_state_ram.u_macro/rclk on clknet_0_clk, 127.5 ps against 120.9, slew 20.5 ps at the gate

and the RAM pins keep two hold buffers between them (run record "Hold buffers").

Power
-----

Both columns come from whole sign-off runs at the workload's window of 8,192 cycles, TT corner: release
1.0's (commit ``99210c6``) and those of the release 1.1 layouts (commit ``14b3271``), whose figures
``runs/signoff.csv`` holds. The power check's parts are those of its report. The macro part includes the
specification's 2.0 mW and 1.2 mW that the sign-off configuration adds to each RAM, and at the top it is
the 12 banks, each at its own run's power. Leakage is also counted in the other parts.

==========================  ==========  ==========  ==========  ==========
Part (mW)                   Bank, 1.0   Bank, 1.1   Top, 1.0    Top, 1.1
==========================  ==========  ==========  ==========  ==========
macros (RAMs or banks)      14.88       7.48        206.03      115.83
clock network               0.88        0.82        3.19        3.54
sequential                  0.95        0.95        6.01        6.04
combinational               0.46        0.40        13.24       11.91
leakage, included above     0.28        0.27        0.10        0.11
total                       17.17       9.65        228.48      137.32
==========================  ==========  ==========  ==========  ==========

In the bank's instance list of the release 1.1 run the key RAM takes 1.27 mW and the state RAM 3.01 mW of
the kit's energies, to which the configuration adds its 2.0 mW and 1.2 mW, and the three gates with their
tap buffers 0.06 mW. The targets were 12.0 mW a bank and 170 mW for the block. The top's clock network
grows by 0.35 mW, which is the copies of clock buffers that clock the port registers early (run record
"Top level, hold buffers"). The top's own cells draw 21.5 mW against 22.4 mW.

The bank's current falls from 24.5 mA to 13.8 mA at 0.7 V, and the top's drop with it. The sign-off drop
check gives 3.09% on VDD and 3.76% on VSS, against 5.47% and 6.63% in release 1.0, and still feeds each
bank pin shape at its centre, so both rows stay open as the tool's. The flow's estimate (``make
check-drop``) gives 1.41% and 1.08% for the top, and with the bank's own 0.65% and 0.73% the two levels
add up to 1.66% and 1.60% of the 3% per rail.

Timing
------

The gates' enables meet the gate's setup with at least 256 ps at SS, since each is a few gates behind a
stage register. The bank's worst setup slack is now on an input port path (``req_qlocal[7]`` to
``stage3_qlocal[7]``, +6.5 ps), where release 1.0 had +17.8 ps on a similar one. The RAM paths keep more.
Timed in OpenSTA on the final netlist with the whole run's SS extraction and the RAMs' 10% derate, the
queue-state read-modify-write loop keeps +75.0 ps into the state RAM's write data, which gave up the
50 ps lead, +449.1 ps from the RAM's read data into its register and +202.8 ps from the merge into
``wr_d1_word``.

Not checked
-----------

- The RAMs' real energies are unknown. The kit's abstracts charge the same energy on an enabled and a
  disabled edge, so the saving is that of the views, and the specification's estimates stay added on top.
- The power was read at the workload alone, at TT. Shift mode opens every gate and was not measured.

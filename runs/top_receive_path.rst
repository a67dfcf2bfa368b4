Top level, receive path
=======================

The top's second whole run failed setup on 105 receive inputs and output setup on 16 receive outputs, and
slew on 12 receive flip-flop inputs (run record "Top level, first whole sign-off run", section on the final
layout)::

  fail setup/func/SS: -0.0980 ns, rx_in_data[300] to u_rx_stage.rx_out_data[300]$_DFF_P_/D; 105 of 13311 endpoints miss
  fail output_setup/func/SS: -0.0502 ns, u_rx_stage.rx_out_data[139]$_DFF_P_ to rx_out_data[139]; 16 of 744 endpoints miss
  fail slew/func/SS: u_rx_stage.rx_out_data[300]$_DFF_P_/D 0.496 ns (at most 0.320)

Cause
-----

The receive stage stood in the south strip, spread west to east in the order of its bits' heights, and its
pins lay on every free M6 track over the south bank row. A bit whose flip-flop stood near the east end ran up
to 186 um of M6 from its west pin, and one near the west end as much to its east pin. Over the bank row no
buffer can stand, so the repair could only put buffers at the two ends. The worst input path::

  0.8025 ^ rx_in_data[300] (in)                         9.41 fF
  0.8321 ^ max_length22550/Y (BUFx2_ASAP7_75t_SL)       4.20 fF
  0.9395 ^ load_slew33008/Y (BUFx2_ASAP7_75t_L)        55.31 fF   slew 0.370
  1.0628 ^ u_rx_stage.rx_out_data[300]$_DFF_P_/D                   slew 0.496

On every free track the wire carried 55 fF over 186 um, 0.30 fF/um, most of it coupling to the neighbouring
bits.

Fix
---

The stage moved to the middle of the die, as the data flow asks. The banks were laid out again 0.864 um
narrower (29.808 um, run record "Bank port budgets from the routed top, second pass"), which opens a channel of
5.4 um between bank columns 2 and 3 with the other gaps at 0.594 um. The channel keeps its stretch of every row
through both bank rows, 81 sites wide (``flow/top/tapcell.tcl``), and its rows reach the grid through the M7
straps that cross it. During global placement an exclusive fence keeps the channel for the receive stage
(``flow/top/regions.tcl``), and after it ``flow/top/receive.tcl`` puts each bit's cells in the channel row at
the height of its pins, two bits to a row at most. The pins moved to every fourth free M6 track over the outer
86 um of both bank rows (``flow/top/pins.tcl``): bits 0 to 287 with ``rx_in_valid`` over the south row from its
foot upwards, 288 to 575 over the north row up to its top. The 40 um of each row next to the spine stay free
for the crossbars, which climb over the banks there.

Each bit now has at most 97 um of wire on either side of its stage, driven by a buffer in the channel or by the
port's driver. The specification derives the repeater spacing from the extracted wire (section Receive path).

Results
-------

"Before" is the final layout of the top's second whole run, on the bank of 30.672 um. "After" is the routed
layout with the receive channel (``signoff run signoff/inkberry_dbc.toml --only slack,electrical --out
build/signoff_runs/top_slack1``), before the timing eco of run record "Top level, timing eco". Global routing
figures are those of ``make top-congestion`` on the placement, with the same layer adjustments.

==========================================  ==================  ==================
Figure                                       Before              After
==========================================  ==================  ==================
global route, tightest area                  133%                118%
global route, die share above 100%          2.6%                0.2%
global route, overflowing edges             7,891               547
global route, wire                          727,645 um          577,804 um
setup, receive inputs (sign-off, SS)        -98.0 ps            met
output setup, receive outputs (sign-off)    -50.2 ps            met
slew into the stage (sign-off, SS)          496 ps              34 to 40 ps
slew at receive output pins (sign-off, SS)  \-                  86 to 106 ps
receive wire, pin to stage                  up to 186 um        93 to 97 um
receive wire capacitance                    0.30 fF/um          0.10 fF/um
router violations                           0                   0
==========================================  ==================  ==================

Sign-off with ``--only slack,electrical`` then failed only on paths of other kinds, which the timing eco
mended::

  fail setup/func/SS: -0.013604 ns, g_port[1].u_ingress_fifo.entry_valid_q[1]$_SDFF_PP0_/QN to g_port[3].u_ingress_fifo.read_select_q[6]$_SDFFE_PP0P_/D; 4 of 13311 endpoints miss
  fail hold/func/FF: -0.000806 ns, rx_in_data[108] to u_rx_stage.rx_out_data[108]$_DFF_P_/D; 12 of 13331 endpoints miss

The wire figures come from ``scripts/receive_wires.tcl`` on that run's layout and parasitics at SS, for
``rx_in_valid`` and bits 287, 288 and 575.

Not checked here
----------------

The congestion of the north bank row's outer part, where the upper bits run, was read from the global route
of the placement only. The drop of the channel's rows is part of the top's drop figures.

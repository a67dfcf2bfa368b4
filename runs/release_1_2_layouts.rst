Release 1.2 layouts
===================

Release 1.2 adds spare cells to the base layers of both levels (Inkberry-DBC Specification, section Spare
cells and metal-only changes) and takes the bank flow's own final report to closure on the ready and scan
outputs. These runs took both levels from the release 1.1 scripts to the release 1.2 layouts. Each was a
full flow run at ``THREADS=4`` from the stage that changed. Figures are the flow's own final reports and
``make hold-buffers`` on the final DEFs, unless a sign-off run is named.

Spares after global placement
-----------------------------

Inserted straight after global placement, the groups met every rule in the bank (8 groups, farthest cell
21.9 um). At the top, the spare check found 7 cells beyond 25 um, all added by the placement's own repair
after the spares (buffers on ``scan_in[5]``, ``scan_in[11]`` and ``scan_in[12]`` at the ends of the south
strip, and ingress data buffers in the north receive channel), and one cover group whose point lay in the
gap between two banks, where no row runs, split over 65 um by legalisation. The spares now go in after the
placement's repair, so the cover groups count its buffers, and every group's point moves to the nearest row.

The first run with that order did not end. Its cover loop kept adding groups (49 GB after 40 minutes),
because a group needs two rows of about 4.2 um and the receive channel's rows are 4.4 um wide less the
margin, so each group meant for the channel moved to the spine and never reached the cells that chose it,
and buffers in the gaps between banks were counted off the rows. A group now takes as many rows as the row
at its point needs (four in the channel), every cell off the rows is counted at its nearest row point, and
a group that lands out of reach of the cell that placed it stops the flow.

The top's eco had taken the share of SLVT cells to 26.2%, because its setup repair buffers with SLVT cells.
The SLVT recovery that runs ahead of detailed routing now runs in the eco too, after its repair.

Bank chain end
--------------

With the ready register's region and the spares, the bank's final report read -6.2 ps on ``scan_out`` in
the functional mode::

  Startpoint: u_state.g_pending[0].group_flags[14]$_SDFF_PP0_
  Endpoint: scan_out (output port clocked by core_clk)
                           -6.16   slack (VIOLATED)

The chain ended on the earliest bin of leaf groups, which were all the state unit's gated leaves 95 to
125 um from the pin. The chain now ends on the group nearest ``scan_out`` among those clocked within 10 ps
of the earliest (``u_lookup._0025_``, 3.3 um from the pin, 8 ps later than the earliest).

Top early clock
---------------

On the tree that the release 1.2 placement gave, the receive stage's branches and the data gates of three
of the four ingress ports found no stage within the early clock's tolerance (10 ps over the 24 ps aim for a
buffer, 3 ps for a gate). Their 384 doorbell bits and the receive bits then took two hold buffers each. A
buffer may now skip up to 15 ps over the aim, which sizing takes back, and a gate up to 8 ps. Ports 0 and 1
share a leaf whose one stage above takes 38.5 ps at SS and keep their place.

==================================  ============  ============  ============
Top, final                          3 and 10 ps   8 and 10 ps   8 and 15 ps
==================================  ============  ============  ============
hold buffers (limit 1,500)          1,870         1,533         1,357
setup, flow's final report          -1.5 ps       -0.6 ps       +5.4 ps
hold, flow's final report           +10.1 ps      +8.6 ps       +10.1 ps
SLVT share, final DEF               22.5%         23.5%         20.0%
early members against the mean, SS  -24.7 to +10  -32.1 to +7   -30.9 to +2.2
==================================  ============  ============  ============

Reset stages
------------

On the last layout the placer put the reset pipe's init register into the receive channel of the south bank
row, where the floorplan plans it in the spine. Two attempts to hold it there were not kept. Moved into the
spine rows after global placement, the layout downstream changed, and the eco, which repairs setup against
the routed extraction, ended 43.7 ps short in the flow's final report (39.8 ps with the SLVT recovery after
its repair, 43.7 ps with it ahead). Moved at the start of the clock tree stage, the flow ended 2.4 ps short
of setup, with 1,202 hold buffers, and the floorplan check still read the register's place in the placed
layout. The item stood in ``signoff/pending`` as ``floorplan_reset_init_done_q`` until the reset registers
were moved after global placement (section Top closure on the final bank).

Top closure on the final bank
-----------------------------

Commit ``143f38b`` raised the bank's hold repair margin to 6 ps. The top rebuilt on that bank's views ended
its eco 13.1 ps short of setup in the flow's final report, with 1,508 hold buffers and reset stage B and two
copies of stage C outside their regions. The worst path ran from ingress port 3 through the request crossbar
into bank 2, and 43 ps of it was one wire::

  rebuffer27504/Y (INVx8_ASAP7_75t_SL)   33.76 fF   slew 136.35   wire 43.21 ps
  g_bank[2].u_bank/req_key[22]                                     -13.13 slack (VIOLATED)

The two inverters stand 23 um apart in the east half of the spine, where global routing overflowed most
(2,086 gcell edges, 121 of them in the 10 um square at x 130, y 160), and the eco's detailed route took their
net 30 um south over the bank row and back. The eco had repaired the path against the previous extraction,
so it could not see the detour. Each eco round now extracts what it routed and repairs again, up to five
rounds, until setup and hold both meet 0 ps in that extraction. On the same layout three rounds took the
flow's final setup from -13.1 to -4.3 and then -2.6 ps.

The hold buffers came mostly from the repair after global routing (669 of them), which pads paths that its
own setup repair had just swapped to SLVT. The SLVT recovery ahead of detailed routing takes many of those
cells back to LVT, and the paths slow again. On the layout of the second column below, 91 hold buffers kept 12 ps
of hold slack or more without their own delay, and 41 kept 14 ps. The eco now removes every hold buffer whose path keeps 12 ps at
FF without it (2 ps above the eco's hold margin), the most excess first, each judged on the timing that the
last removal left, and routes the joined nets again.

The reset registers now move into their regions after global placement, before the placement's repair
(Inkberry-DBC Specification, section Reset and init). With that, the placement differs from the start, and
covering to 22 um took 43 top groups, 731 spares or 3.00% of the placed cells, above the plan. The top's cover
groups go to 23 um, since the farthest cell of that final layout stood 21.7 um from its group.

==================================  ==============  ==============  ==============  ==============
Top, flow's final report            143f38b         eco rounds      reset, 22 um    reset, 23 um
==================================  ==============  ==============  ==============  ==============
eco rounds run                      1               3               2               1
hold buffers trimmed                -               -               189             111
setup                               -13.1 ps        -2.6 ps         +8.3 ps         +1.5 ps
hold                                +9.7 ps         +10.1 ps        +10.1 ps        +8.3 ps
hold buffers                        1,508           1,513           1,088           1,106
spare groups, share                 40, 2.70%       40, 2.70%       43, 3.00%       40, 2.87%
reset stages outside their region   3               3               0               0
SLVT share                          23.4%           23.4%           23.2%           22.4%
==================================  ==============  ==============  ==============  ==============

The last column is the layout of commit ``57260ce``. In the third column the first round ended at -1.2 ps
setup and +5.4 ps hold in its own extraction, and a second round met both.

Flat timing's port budgets
--------------------------

The first flat timing of that layout (``make check-flat-timing``) missed hold by 13.0 ps at SS on the
receive stage, where the top's whole sign-off run gave +10.2 ps on the same path::

  rx_in_data[469] -> u_rx_stage.rx_out_data[469]$_DFF_P_/D
  input external delay at g_bank[3].u_bank/stage4_pidx[9]$_DFF_P_/CLK   320.39
  slack                                                                -12.98 (VIOLATED)

The sign-off run takes its port budgets from the top register nearest the mean clock arrival at the top's
6,034 registers (``u_drain_arbiter.g_group[1].u_stage.head_data_q[30]``, 343.6 ps at SS), since each bank is
a block there. Linked flat, the same constraints took the mean over the banks' 11,844 registers as well,
which arrive about 23 ps earlier, and moved every port budget 23 ps ahead of the specification's reference
(section Clock). Earlier layouts passed only because the ports' hold paths carried that much more delay.
The flat session now reads the mode's constraints with the mean taken over the top's registers alone, and
stops when the constraints take no budget from the mean (seen failing on a copy without it). With it, flat
timing gives setup +7.96 ps and hold +8.98 ps at SS, hold +6.76 ps at FF.

The bank's clock root is now an inverter, so the clock tree check's bad input, which turned a buffer root
into a delay cell, no longer changed the netlist. It now also turns an inverter root into the weakest
inverter, and the check fails on it as before.

Results
-------

==========================  ===============  ===============  ===============  ===============
Figure                      Bank, 1.1        Bank, 1.2        Top, 1.1         Top, 1.2
==========================  ===============  ===============  ===============  ===============
placed cells                4,827            5,189            23,321           23,731
spare cells                 -                136 (8 groups)   -                680 (40 groups)
hold buffers                155              295              1,102            1,106
setup, flow's final report  -3.7 ps          +9.9 ps          +5.5 ps          +1.5 ps
hold, worst corner, flow    +10.8 ps (FF)    +3.8 ps (FF)     +10.3 ps         +8.3 ps
SLVT share                  14.4%            15.6%            22.3%            22.4%
==========================  ===============  ===============  ===============  ===============

Release 1.2's figures are those of the bank of commit ``143f38b`` and the top of commit ``57260ce``. The sign-off figures of these layouts are in the run record "Release 1.2 run" and in Inkberry-DBC Release Notes and Known Limits, section Release 1.2.

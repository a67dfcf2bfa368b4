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
layout. The item stands in ``signoff/pending`` as ``floorplan_reset_init_done_q``.

Results
-------

==========================  ===============  ===============  ===============  ===============
Figure                      Bank, 1.1        Bank, 1.2        Top, 1.1         Top, 1.2
==========================  ===============  ===============  ===============  ===============
placed cells                4,827            5,064            23,321           23,858
spare cells                 -                136 (8 groups)   -                680 (40 groups)
hold buffers                155              170              1,102            1,357
setup, flow's final report  -3.7 ps          +3.4 ps          +5.5 ps          +5.4 ps
hold, worst corner, flow    +10.8 ps (FF)    +4.2 ps (SS)     +10.3 ps         +10.1 ps
SLVT share                  14.4%            15.6%            22.3%            19.9%
==========================  ===============  ===============  ===============  ===============

The sign-off figures of these layouts are in the run record "Release 1.2 run" and the README.

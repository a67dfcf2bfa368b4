=============================
Inkberry-DBC Chip Integration
=============================

Inkberry-DBC is placed once in the SmartNIC, between the transport layer on
its north side, the queue scheduler and register master on its south side,
and the receive data bus from parser to host DMA, which crosses it west to
east. The 12-bank block is 190.08 x 304.02 um, placed R0 with the long side
north to south. The outline was fixed at RTL freeze. The bank partition is
signed off; the top level is not, and its open items are listed in the
project's open items. The hand-off views are built by ``make views`` from the
final layouts of both levels and their sign-off runs.

Two products are built from the same RTL. The sections before section
16-bank derivative describe the 12-bank block of release 1.4, which is not
declared yet, and that section and the two after it give the floorplan note
of the 16-bank derivative.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Layer
     - Order
   * - north
     - M5
     - four groups, one in each quarter of the edge, port 0 at the west end.
       Group p holds ``ing_valid[p]``, ``ing_ready[p]``, ``ing_data`` bits
       128p to 128p + 127, ``vrd_valid[p]`` and ``vrd_data`` bits 16p to
       16p + 15, west to east, spread evenly over its quarter.
   * - south
     - M5
     - west to east: ``scan_in[19:0]``, ``rst_n``, ``scan_en``, ``reg_req``,
       ``reg_write``, ``reg_addr[3:0]``, ``reg_wdata[31:0]``, ``reg_ack``,
       ``reg_rdata[31:0]``, ``clk`` at the middle of the edge,
       ``egr_valid``, ``egr_ready``, ``egr_data[63:0]``, ``scan_out[19:0]``,
       with bit 0 of each bus at its west end, on every eighth track
   * - west
     - M6
     - ``rx_in_valid``, then ``rx_in_data`` bits 0 to 575, south to north
   * - east
     - M6
     - ``rx_out_valid``, then ``rx_out_data`` bits 0 to 575, south to north

The receive bus pins sit on free M6 tracks over the two bank rows, half of
them over the south row and half over the north row, and tracks under the
banks' M6 supply straps are skipped. Bit i has the same height on both edges,
so the NIC's bus can run straight through. The coordinates of every group
are given in the next section.


Pin order
=========

The tables in this section are generated from the LEF abstract of
``inkberry_dbc`` by ``make pin-tables`` and are not edited by hand. This
version was written from the abstract whose SHA-256 begins b72906592965133c,
as ``make views`` lists it. Coordinates are pin centres from the lower left
corner of the block, which is 190.080 x 304.020 um. Rows follow the edge, and
the bit order is read in the same direction.

North edge, west to east
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 14 14 18 16

   * - Pins
     - Layer
     - First (um)
     - Last (um)
     - Pitch (um)
     - Bit order
   * - ``ing_valid[0]``, ``ing_ready[0]``
     - M5
     - 2.748
     - 3.036
     - 0.288
     - as listed
   * - ``ing_data[0:127]``
     - M5
     - 3.324
     - 39.900
     - 0.288
     - ascending
   * - ``vrd_valid[0]``
     - M5
     - 40.188
     - 40.188
     -
     - single pin
   * - ``vrd_data[0:15]``
     - M5
     - 40.476
     - 44.796
     - 0.288
     - ascending
   * - ``ing_valid[1]``, ``ing_ready[1]``
     - M5
     - 50.268
     - 50.556
     - 0.288
     - as listed
   * - ``ing_data[128:255]``
     - M5
     - 50.844
     - 87.420
     - 0.288
     - ascending
   * - ``vrd_valid[1]``
     - M5
     - 87.708
     - 87.708
     -
     - single pin
   * - ``vrd_data[16:31]``
     - M5
     - 87.996
     - 92.316
     - 0.288
     - ascending
   * - ``ing_valid[2]``, ``ing_ready[2]``
     - M5
     - 97.788
     - 98.076
     - 0.288
     - as listed
   * - ``ing_data[256:383]``
     - M5
     - 98.364
     - 134.940
     - 0.288
     - ascending
   * - ``vrd_valid[2]``
     - M5
     - 135.228
     - 135.228
     -
     - single pin
   * - ``vrd_data[32:47]``
     - M5
     - 135.516
     - 139.836
     - 0.288
     - ascending
   * - ``ing_valid[3]``, ``ing_ready[3]``
     - M5
     - 145.308
     - 145.596
     - 0.288
     - as listed
   * - ``ing_data[384:511]``
     - M5
     - 145.884
     - 182.460
     - 0.288
     - ascending
   * - ``vrd_valid[3]``
     - M5
     - 182.748
     - 182.748
     -
     - single pin
   * - ``vrd_data[48:63]``
     - M5
     - 183.036
     - 187.356
     - 0.288
     - ascending

South edge, west to east
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 14 14 18 16

   * - Pins
     - Layer
     - First (um)
     - Last (um)
     - Pitch (um)
     - Bit order
   * - ``scan_in[0:19]``
     - M5
     - 59.340
     - 66.636
     - 0.384
     - ascending
   * - ``rst_n``, ``scan_en``, ``reg_req``, ``reg_write``
     - M5
     - 67.020
     - 68.172
     - 0.384
     - as listed
   * - ``reg_addr[0:3]``
     - M5
     - 68.556
     - 69.708
     - 0.384
     - ascending
   * - ``reg_wdata[0:31]``
     - M5
     - 70.092
     - 81.996
     - 0.384
     - ascending
   * - ``reg_ack``
     - M5
     - 82.380
     - 82.380
     -
     - single pin
   * - ``reg_rdata[0:31]``
     - M5
     - 82.764
     - 94.668
     - 0.384
     - ascending
   * - ``clk``, ``egr_valid``, ``egr_ready``
     - M5
     - 95.052
     - 95.820
     - 0.384
     - as listed
   * - ``egr_data[0:63]``
     - M5
     - 96.204
     - 120.396
     - 0.384
     - ascending
   * - ``scan_out[0:19]``
     - M5
     - 120.780
     - 128.076
     - 0.384
     - ascending

West edge, south to north
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 14 14 18 16

   * - Pins
     - Layer
     - First (um)
     - Last (um)
     - Pitch (um)
     - Bit order
   * - ``rx_in_valid``
     - M6
     - 7.504
     - 7.504
     -
     - single pin
   * - ``rx_in_data[0:287]``
     - M6
     - 7.760
     - 93.136
     - 0.256 to 1.024
     - ascending
   * - ``rx_in_data[288:575]``
     - M6
     - 211.920
     - 296.528
     - 0.256 to 1.024
     - ascending

East edge, south to north
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 14 14 18 16

   * - Pins
     - Layer
     - First (um)
     - Last (um)
     - Pitch (um)
     - Bit order
   * - ``rx_out_valid``
     - M6
     - 7.504
     - 7.504
     -
     - single pin
   * - ``rx_out_data[0:287]``
     - M6
     - 7.760
     - 93.136
     - 0.256 to 1.024
     - ascending
   * - ``rx_out_data[288:575]``
     - M6
     - 211.920
     - 296.528
     - 0.256 to 1.024
     - ascending

Bit i of ``rx_in_*`` and ``rx_out_*`` is in the same order on both edges and
at the same height.

Supply pins
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 18 18 18

   * - Net
     - Layer
     - Straps
     - First x (um)
     - Last x (um)
     - Pitch (um)
   * - ``VDD``
     - M9
     - 31
     - 5.580
     - 185.580
     - 6.000
   * - ``VSS``
     - M9
     - 32
     - 2.580
     - 188.580
     - 6.000


Boundary conditions
===================

The port budgets, protocols and reset behaviour are those of the Inkberry-DBC
Interface. The chip must meet the following.

* ``clk`` is the only clock, 709 ps in functional mode and 10 ns in scan
  shift. Its insertion delay at the registers is given in section Floorplan.
* ``rst_n`` is synchronous to ``clk``. A low level of one cycle resets the
  block. The NIC resets the parser and DMA together with this block, because
  receive beats presented during reset are lost.
* ``scan_en`` is low in functional mode. Chains 0 to 11 run through one bank
  each and hold 987 flip-flops each. Chains 12 to 19 run through the top
  registers and hold 669 to 824 each.
* The block uses every routing layer, with signals up to M7 and its power
  mesh on M8 and M9, so chip signals do not cross it. The M9 straps are the
  block's supply pins.
* The static IR-drop limit of 3% is split inside the block into 2.0% for the
  top grid and 1.0% for each bank. The chip's drop up to the block's M9 mesh
  is outside that limit.
* The block draws 137.6 mW in the workload run, 116.0 mW of it in the banks.
  It requires VDD and VSS bumps in a checkerboard at a pitch of 50 um,
  centred on the outline, with 16 um pads on its M9 straps: 4 columns at
  x = 20.04 to 170.04 um and 6 rows at y = 27.01 to 277.01 um, the bump at
  the south-west corner on VDD (Inkberry-DBC Specification, section Power
  grid and IR drop).


Floorplan
=========

The block is 190.08 x 304.02 um. Positions in this section are in um from
its lower-left corner and are read from the final layout of the top, the DEF
that ``make top-eco`` writes at commit c3d14fb, unless another source is
named. The picture shows that layout (``make top-picture``), with the north
edge at the top.

.. image:: images/inkberry_dbc.png
   :width: 240
   :alt: final top layout, banks 0 to 5 in the north row and 6 to 11 in the south row, the spine between them and the receive channel in the middle of both rows

Regions
-------

The strips are 6.48 um deep from the die edges, of which the outer 1.08 um
is the core margin. The bank rows follow from the bank's height, and the
spine takes what remains between them. The receive channel runs north to
south through both bank rows, between bank columns 2 and 3, 81 sites wide
(x = 92.880 to 97.254 um, as the floorplan's row step of the final top
reports). Rows lie only in the strips, the spine and the channel, so no top
cell stands over a bank.

.. list-table::
   :header-rows: 1
   :widths: 18 22 12 48

   * - Region
     - y (um)
     - Rows
     - Contents
   * - south strip
     - 0 to 6.48
     - 18
     - egress stage, register port registers, reset stage A, clock entry
   * - south bank row
     - 6.48 to 133.92
     -
     - banks 6 to 11, west to east
   * - spine
     - 133.92 to 170.10
     - 130
     - FIFOs and arbiters at the centre, both crossbars, drain group stages
       and root, register port control, reset stage B, the spine's and the
       south strip's stage C
   * - north bank row
     - 170.10 to 297.54
     -
     - banks 0 to 5, west to east
   * - north strip
     - 297.54 to 304.02
     - 18
     - ingress and verdict registers, credit counts, the north strip's reset
       stage C
   * - receive channel
     - 5.94 to 134.46 and 169.56 to 298.08
     - 476 and 476
     - the receive stage, in rows of 81 sites

Row counts are those of the final DEF. Rows are removed over each bank row
and 0.54 um beyond it (the bank halo), and the channel keeps its stretch of
every removed row, so its rows reach 0.54 um past each bank row. The
Inkberry-DBC Specification, section Floorplan, counts each region's height in
rows instead (20, 472, 134, 472 and 20), of which the two rows next to each
bank row lie in the halo.

Banks
-----

Each bank is an instance of ``dbc_bank``, whose abstract is 29.808 x
127.44 um. The origin is the lower-left corner of the placed frame. North
row banks are placed N (R0) with their pins on their south edge, and south
row banks FS (mirrored about the x axis, MX) with their pins on their north
edge, so that every bank faces the spine. Neighbouring frames are 0.576 to
0.624 um apart, and columns 2 and 3 are 5.520 um apart around the receive
channel.

Queue q is served by bank q mod 12 under the local number q / 12, so bank b
holds the 256 queues b, b + 12, ... b + 3,060. The verdict latency, from the
ingress register to the verdict register without bank contention, is that
of the testbench's latency run (test ``latency``, seed 1, 16 doorbells a
bank) in the bench check of the sign-off command in the release run of
commit c3d14fb (``make signoff``). Its minimum and maximum are 7 cycles in
every bank, against the limit of 12.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 24 18

   * - Instance
     - x (um)
     - y (um)
     - Orient.
     - Queues
     - Latency (cycles)
   * - ``g_bank[0].u_bank``
     - 1.680
     - 170.100
     - N
     - 0, 12, ... 3,060
     - 7
   * - ``g_bank[1].u_bank``
     - 32.112
     - 170.100
     - N
     - 1, 13, ... 3,061
     - 7
   * - ``g_bank[2].u_bank``
     - 62.496
     - 170.100
     - N
     - 2, 14, ... 3,062
     - 7
   * - ``g_bank[3].u_bank``
     - 97.824
     - 170.100
     - N
     - 3, 15, ... 3,063
     - 7
   * - ``g_bank[4].u_bank``
     - 128.208
     - 170.100
     - N
     - 4, 16, ... 3,064
     - 7
   * - ``g_bank[5].u_bank``
     - 158.640
     - 170.100
     - N
     - 5, 17, ... 3,065
     - 7
   * - ``g_bank[6].u_bank``
     - 1.680
     - 6.480
     - FS
     - 6, 18, ... 3,066
     - 7
   * - ``g_bank[7].u_bank``
     - 32.112
     - 6.480
     - FS
     - 7, 19, ... 3,067
     - 7
   * - ``g_bank[8].u_bank``
     - 62.496
     - 6.480
     - FS
     - 8, 20, ... 3,068
     - 7
   * - ``g_bank[9].u_bank``
     - 97.824
     - 6.480
     - FS
     - 9, 21, ... 3,069
     - 7
   * - ``g_bank[10].u_bank``
     - 128.208
     - 6.480
     - FS
     - 10, 22, ... 3,070
     - 7
   * - ``g_bank[11].u_bank``
     - 158.640
     - 6.480
     - FS
     - 11, 23, ... 3,071
     - 7

Receive path
------------

The receive bus has one register stage, in the receive channel. Bits 0 to
287 and ``rx_in_valid`` enter over the south bank row (pins at 7.5 to
93.1 um) and bits 288 to 575 over the north row (211.9 to 296.5 um), on every
fourth free M6 track, and bit i leaves on the east edge at the height at
which it enters. Each bit's input buffer, flip-flop, output inverter and
output buffer stand in the channel row at the height of its pins, or in the
nearest row with room. In the final top every cell of the 577 bits stands
in the channel, except a hold buffer on ``rx_out_data[6]`` in the south strip
at (176.958, 4.050), 13.1 um west of its pin on the east edge. The
flip-flops of 276 bits stand outside the row at the height of their pins,
7 rows (1.89 um) away at most.

The channel is the only repeater site of the bus, because the bank rows hold
no placement rows. No bit has more than 97 um of wire on either side of it.
The Inkberry-DBC Specification, section Receive path, shows from the wire as
extracted on the routed top that one site every 95 um serves every bit
(86 to 106 ps of slew and 13 to 14 ps of wire delay at 94 um).

Clock
-----

``clk`` enters on M5 at x = 95.052 um on the south edge, the middle of the
edge. The tree runs from there to the middle of the spine and on to the 12
bank clock pins and the top registers. The insertion delay below is the
clock arrival at the register clock pins, counted from the ``clk`` pin, in
the ``func`` mode. It comes from the project's own clock tree check (``make
check-clock-tree``) on the final netlists of both levels, with the parasitics
of the two levels' whole sign-off runs, in the release run of commit c3d14fb
(``make signoff``).

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 14 14 14

   * - Corner
     - Registers
     - Min (ps)
     - Max (ps)
     - Mean (ps)
     - Skew (ps)
   * - SS
     - 17,879
     - 295.5
     - 354.1
     - 319.1
     - 58.6
   * - FF
     - 17,879
     - 184.5
     - 213.9
     - 199.4
     - 29.4

The port delays of the constraints count from the mean arrival at the top's
own 6,035 registers, 337.9 ps at SS and 205.7 ps at FF in this check, and
the clock tree check measures the port registers against that mean. The
chip's tree is balanced to that mean. The receive stage and the ingress
doorbell registers are clocked ahead of it on purpose (Inkberry-DBC
Specification, section Clock), and their inputs still take a minimum delay of
0 ps from the mean, so they ask nothing more of the chip. The insertion at
the registers on port paths is as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 12 29 29

   * - Port registers
     - Count
     - SS (ps)
     - FF (ps)
   * - receive stage
     - 577
     - 316.8 to 336.2
     - 184.5 to 202.8
   * - ingress doorbell (``push_doorbell``)
     - 332
     - 318.6 to 330.5
     - 191.6 to 200.2
   * - ingress valid, ready and credits
     - 24
     - 341.9 to 349.1
     - 204.9 to 212.5
   * - verdicts
     - 68
     - 342.0 to 349.0
     - 205.1 to 212.4
   * - egress
     - 46
     - 341.7 to 346.1
     - 201.4 to 206.3
   * - register port
     - 71
     - 338.4 to 353.7
     - 198.7 to 210.9
   * - reset stage A
     - 1
     - 343.1
     - 202.9
   * - bank registers at the scan ports
     - 24
     - 306.3 to 314.0
     - 194.3 to 204.6
   * - top registers at the scan ports
     - 10
     - 335.5 to 347.5
     - 200.2 to 210.8

The functional port registers lie within 21.1 ps at SS and 21.2 ps at FF of
the top's mean, against the limit of 35.45 ps. The 34 registers at the scan
ports are set aside in the ``func`` mode, because ``scan_in`` and
``scan_out`` carry no function with ``scan_en`` at 0. They lie within
31.6 ps of the mean at SS (the last register of bank 10's chain) and 11.4 ps
at FF. In the ``shift`` mode every port register is held to its 500 ps window
and passes. Sign-off's clock check, which takes the banks by their Liberty
view, gives 21.2 ps as the widest port register's distance from the mean at
the top's registers. The RAM clock pins, behind their gates inside the
banks, see 306.0 to 311.2 ps (key RAM) and 336.1 to 342.7 ps (state RAM) at
SS in this check.

Reset and init
--------------

``rst_n`` is registered three times on its way to the logic (stages A, B and
C of the Inkberry-DBC Specification, section Reset and init). ``ing_ready``
and ``reg_ack`` are reset while the pin, stage A or stage B is low. Cycle r is
the first with ``rst_n`` low and cycle q the first with it high again. A reset
of one cycle is enough. The counts below are those of the Inkberry-DBC
Interface, section Reset, measured in simulation of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Event
   * - r + 1
     - ``rx_out_valid`` low, taken from the pins, and ``ing_ready`` and
       ``reg_ack`` low
   * - r + 3
     - stage C asserted
   * - r + 4
     - the logic behind the ports is in its reset state
   * - q + 3
     - stage C released, followed by the banks' init of 256 cycles
   * - q + 260
     - the top's registered AND of the 12 ``init_done`` is high
   * - q + 261
     - ``ing_ready`` high, first register acknowledge

The block therefore takes ingress traffic from cycle q + 261.

Scan
----

The 20 chains below were traced from ``scan_in`` to ``scan_out`` through the
final netlists of both levels by the chain tracer of ``make check-scan`` in
the release run of commit c3d14fb, and a shift of 1,920 bits through all of
them passed in the same check. The spare registers (16 a bank and 86 at the
top) are in no chain. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. An
inverting chain delivers the complement of the shifted-in bit.

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - Chain
     - Through
     - Flip-flops
     - Inverting
   * - 0 to 11
     - bank i, ``g_bank[i].u_bank``
     - 987 each
     - yes
   * - 12
     - top registers
     - 779
     - yes
   * - 13
     - top registers
     - 810
     - no
   * - 14
     - top registers
     - 824
     - no
   * - 15
     - top registers
     - 724
     - no
   * - 16
     - top registers
     - 755
     - yes
   * - 17
     - top registers
     - 721
     - yes
   * - 18
     - top registers
     - 753
     - yes
   * - 19
     - top registers
     - 669
     - yes

The chains hold 17,879 flip-flops. The shift-mode constraints clock
``core_clk`` at 10 ns, hold ``scan_en`` high by case analysis, which opens
every clock gate, and set an external delay of 3.0 ns at most and 0 ps at
least on every port from the mean clock arrival, with the functional
uncertainties of 21 ps and 8 ps.

Supply
------

The block draws 137.6 mW in the workload run at the TT corner, 116.0 mW of it
in the 12 banks at 9.67 mW each, as the sign-off power check of the top's
whole run reports in the release run of commit c3d14fb. At 0.7 V that is 197
mA through each of ``VDD`` and ``VSS``. Each bank's power includes its two
RAMs at the energies of the kit's Liberty views, 1.27 mW and 3.01 mW at the
workload, and on top of these the estimates of 2.0 mW and 1.2 mW that the
sign-off configuration adds to each macro, so the RAMs are counted above the
specification's estimate alone (Inkberry-DBC Specification, section Power grid
and IR drop). The RAMs' clock pins are gated, so the figure holds at the
workload's access rate, and a chip that accesses the banks more often draws
more. The static IR-drop limit of 3% per rail is split into 2.0% for the top
grid and 1.0% inside each bank. The bumps the block requires are given under
Boundary conditions.

The top's share is not signed off. The sign-off drop check of the same run
gives 3.09% on ``VDD`` and 3.77% on ``VSS``, and stands open with the reason
given in Inkberry-DBC Release Notes and Known Limits, section Sign-off drop
check. The project's own check ``make check-drop`` stands in. It runs the
flow's estimate on the final layout with the cell powers of the same run and
each bank at its own run's power, which gives 1.17% on ``VDD`` and 1.30% on
``VSS`` for the top, and adds the bank's own drop to the top's drop at the
bank's supply pins. The two levels add up as follows.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bank's own drop
     - Top's drop at the bank's pins
     - Sum
     - Limit
   * - ``VDD``
     - 0.58%
     - 1.01% (``g_bank[11]``)
     - 1.58%
     - 3%
   * - ``VSS``
     - 0.54%
     - 0.87% (``g_bank[5]``)
     - 1.41%
     - 3%

The bank's figures come from its whole sign-off run and the top's from
``make check-drop`` on the top's whole run, both in the release run of commit
c3d14fb.

Port budgets
------------

The bank's port budgets are those of the Inkberry-DBC Specification, section
Bank port budgets, which the bank's whole sign-off run passed (run record
"Bank port budgets from the routed top, second pass"). The top's functional
constraints set maximum external delays of 285 ps on the ingress and verdict
ports, 355 ps on the egress port, 250 ps on the register port and 390 ps on
the receive bus, ``rst_n``, ``scan_en`` and the scan ports, and a minimum of
0 ps on every port, all from the mean clock arrival. The top's timing passes
on them in its whole sign-off run, but the top is not signed off, because its
drop rows are open.


Hand-off views
==============

``make views`` writes the views below into ``build/views/inkberry_dbc/``. It
stops if the bank in the top's GDS differs from the bank's own GDS, if the
bank's views are not those of its final layout, or if the parasitics are not
of the layout they are copied with. It then prints each file with its size and
SHA-256 and reads every view back with OpenROAD, OpenSTA and KLayout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``inkberry_dbc.gds``
     - the block with the layout of ``dbc_bank`` in each of its 12 instances
   * - ``inkberry_dbc.lef``
     - outline, the pins of the tables above on their edges and layers, the
       M9 supply straps as ``VDD`` and ``VSS`` pins, obstructions on M1 to M9
   * - ``inkberry_dbc_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing of the block in the ``func`` mode at SS (0.63 V, 100 C), TT
       and FF, each written in a session of its own with the bank's view of
       the same corner
   * - ``inkberry_dbc.v``, ``dbc_bank.v``
     - scan-inserted final netlists of the top and of ``dbc_bank``
   * - ``inkberry_dbc.func.sdc``, ``inkberry_dbc.shift.sdc``
     - constraints by mode on the names of the final netlist, scan ports
       included
   * - ``inkberry_dbc_slow.spef``, ``_fast.spef``, ``dbc_bank_slow.spef``,
       ``dbc_bank_fast.spef``
     - parasitics of each level, as extracted by its sign-off run

The timing views carry no driving cell at the ports, because the model would
count it into every arc, the clock's included. The port budgets in the SDC
count from the mean clock arrival at the block's registers, so the SDC names
one register clock pin of the netlist as the reference of every port delay.

The kit gives one set of extraction rules, so the slow and fast SPEF of a level
come from the same extraction and hold the same parasitics. Only the Liberty
timing views differ by corner (slow, typical and fast). The netlists, the LEF,
the GDS, the SPEF and the SDC are the same for every corner.

Every driver with a load has parasitics in the SPEF, and the read-back fails
otherwise. The final netlists hold 27 unused carry outputs of full adders
(``CON`` of ``FAx1``), 3 at the top and 2 in each bank, which drive no load
and so get no wire and no parasitics.

The RAM macros inside the banks are empty cells in the GDS, because the kit's
RAM abstracts come without a layout.


Metal-only changes
==================

Both levels hold spare cells in their base layers (Inkberry-DBC
Specification, section Spare cells and metal-only changes), so that a late
change of function can be delivered on new metal masks alone. A metal-only
change alters the routed signal wiring and its vias of the level that it
changes, M2 to M5 in ``dbc_bank`` and M2 to M7 at the top. The cells, the
fill and decap cells, M1 inside the cells and every supply shape, the M8 and
M9 mesh included, stay as released. A bank change lands in every one of the
12 bank instances, because they share one layout, and leaves the top's own
wiring as it was.

Each change comes back with the views below, all of the changed release.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - View
     - After a bank change
     - After a top change
   * - GDS of the block
     - new (the bank's wiring)
     - new (the top's wiring)
   * - LEF abstract
     - unchanged
     - unchanged
   * - scan-inserted netlists
     - ``dbc_bank.v`` new
     - ``inkberry_dbc.v`` new
   * - Liberty timing views
     - new
     - new
   * - SPEF
     - the bank's new
     - the top's new
   * - SDC by mode
     - unchanged
     - unchanged
   * - floorplan note and pin order
     - unchanged
     - unchanged

A change that takes a spare register puts it into the scan chain nearest to
it, so that chain is one flip-flop longer and its inversion flips. After a
bank change, every one of chains 0 to 11 changes so, and the scan table of
section Scan is given again with the change. The spare keeps its own name in
the netlist, and the change's record names the RTL register that it holds.

No change has taken a spare, so every group of both levels is whole. Each
group holds two ``NAND2``, two ``NOR2``, an ``XOR2``, an ``XNOR2``, two
inverters, one each of ``AO22``, ``AO21``, ``OA22`` and ``OA21``, a
``BUFx8`` and two ``SDFHx1`` registers, all LVT, with a tie-low and a
tie-high cell.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Groups
     - Regions
   * - ``dbc_bank``
     - 8 (136 cells)
     - key compare, state loop, drain and admin port, and four cover
       groups along the logic column
   * - ``inkberry_dbc``
     - 43 (731 cells)
     - both crossbars in the spine, the receive stage in each half of the
       channel, the ingress and verdict ports in the north strip, the drain
       arbiter's egress side and the register port's pins in the south
       strip, and 35 cover groups in the spine, the strips and the
       channel

The spares are 2.62% of the bank's placed standard cells and 3.00% of the
top's, and no standard cell of either final layout lies farther than 25 um
from the centre of a group (21.60 um at most in the bank and 24.46 um at the
top), as ``make check-spares`` reports on the final layouts in the release run
of commit c3d14fb. The top's groups lie by region as below, a cover group in
the region that its centre lies in.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Region
     - Groups
     - Named groups
   * - north strip
     - 8
     - ``north_ingress``, ``north_verdict``
   * - north channel
     - 5
     - ``receive_north``
   * - spine
     - 19
     - ``spine_request_xbar``, ``spine_response_xbar``
   * - south channel
     - 4
     - ``receive_south``
   * - south strip
     - 7
     - ``south_drain``, ``south_reg_port``

Masks against release 1.3
-------------------------

The top of release 1.4 is a new layout, synthesized from the RTL that holds
the key mismatch alarm (STATUS bit 12, Inkberry-DBC Interface, section
Register port) as ordinary logic and resets ``ing_ready`` and ``reg_ack`` as
the Inkberry-DBC Interface, section Reset, states. It is not a metal-only
change of release 1.3, which wired the alarm into spare cells of release
1.2's base layers. The bank is unchanged, and its GDS, abstract, netlist,
timing views and SPEF are those of releases 1.2 and 1.3.

The top's cells are placed and its signals routed anew, so against release 1.3
every base layer of the top changes, and with it M1 inside the cells, V1 to V6
and M2 to M7. The die, the rows, the pins, the bank places and the supply grid
are those of release 1.3. A comparison by layer of the top's final GDS from
the release run of commit c3d14fb with release 1.3's finds V7, M8, V8 and M9,
the top's own M1 rails and the bank instances unchanged.

Of the hand-off views, the block's GDS and the top's netlist, timing views and
SPEF are new, the SDC of both modes is written again on the new netlist from
unchanged constraints, and the bank's views are those of release 1.3. Every
pin of the top stands where release 1.3 placed it. The scan ports and chains 0
to 11 are as in release 1.3, while every one of chains 12 to 19 has another
length, and chains 14, 15, 16 and 18 another inversion, as the table of
section Scan gives them.


16-bank derivative
==================

The derivative ``inkberry_dbc16`` is the block with 16 banks, which covers all
4,096 queues. It takes the place of the 12-bank block in the SmartNIC, with the
same neighbours on each edge, placed R0 with the long side north to south. Its
outline is set at 58% utilization and 1.6:1 from the derivative's first
placement, about 221 x 352 um by the estimate of the Inkberry-DBC
Specification, section 16-bank derivative, and is frozen at 219.456 x 351.27
um, 77,088.3 um2 (run record "16-bank outline freeze"). The bank ``dbc_bank16``
is signed off (SIGNOFF PASS in its whole run). The top ``inkberry_dbc16`` is
not. Its whole run ends SIGNOFF OPEN, with only the drop check open (section
Supply and drop below). Positions in this section are in um from the block's
lower-left corner, with W and H the block's width and height.

Edges and pins
--------------

The pins keep the edges of the 12-bank block (section Pins), and all but the
scan pins keep its order. The north edge holds the four ingress and verdict
groups in the quarters of the edge, port 0 at the west end. The south edge
holds, west to east, ``rst_n``, ``scan_en``, the register port pins, ``clk``
at the middle of the edge and the egress pins, on every eighth M5 track.

The scan pins stand under the bank columns instead of at the ends of the south
edge. Under the middle of bank column c (0 to 7) lie, west to east,
``scan_in[c]``, ``scan_out[c]``, ``scan_in[c + 8]``, ``scan_out[c + 8]``,
``scan_in[16 + c]`` and ``scan_out[16 + c]``. A bank's chain therefore enters
and leaves below its own column, and top chain 16 + c below the slice of the
top that it runs through, the slices taken west to east. The scan pins keep
half a step (0.192 um) off the tracks of the other south pins, so those of
columns 3 and 4 stand between pins of ``reg_wdata`` and of ``egr_data``. With
the 12-bank order, the scan output of bank 0 ran about 340 um to the east end
of the edge and missed setup (run record "16-bank top, outline and first full
pass").

The receive bus enters on the west edge and leaves on the east edge on M6,
half over each bank row, bit i at the same height on both edges.

The coordinates of every pin are given in section 16-bank derivative pin
order, which is generated from the derivative's abstract.

Chip requirements
-----------------

The boundary conditions of the 12-bank block hold, with these differences.

* ``scan_en`` is low in functional mode. Chains 0 to 15 run through one bank
  each and chains 16 to 23 through the top registers (section Scan chains
  below).
* The block draws about 262 mA through each of ``VDD`` and ``VSS`` at the
  workload by the estimate of the Inkberry-DBC Specification, section 16-bank
  derivative, 221 mA of it in the 16 banks. The figures of the whole sign-off
  runs are given in section 16-bank derivative floorplan.
* It requires ``VDD`` and ``VSS`` bumps in a checkerboard at a pitch of 50 um,
  centred on the outline, with 16 um pads landing on its M9 straps, as many
  columns and rows as fit with their pads inside the block and the bump at the
  south-west corner on ``VDD``, by the rule of the 12-bank block. On the frozen
  outline that is 5 columns and 7 rows, whose outer columns stand about 10 um
  in from the west and east edges, over the corner banks. Their places and the
  sign-off configuration's feed points (written by ``scripts/feed_points.py``
  from the routed DEF) are given in section 16-bank derivative floorplan.

Die regions
-----------

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Region
     - y (um)
     - Contents
   * - south strip
     - 0 to 6.48
     - egress stage, register port registers, reset stage A, clock entry
   * - south bank row
     - 6.48 to 157.68
     - banks 8 to 15, west to east
   * - spine
     - 157.68 to yN, 35.91 um high
     - FIFOs and arbiters at the centre, both crossbars, drain group stages
       and root, register port control, reset stage B, the spine's and the
       south strip's stage C
   * - north bank row
     - yN to yN + 151.2
     - banks 0 to 7, west to east
   * - north strip
     - H - 6.48 to H
     - ingress and verdict registers, credit counts, the north strip's reset
       stage C
   * - receive channel
     - through both bank rows
     - the receive stage, between bank columns 3 and 4

yN is H - 6.48 - 151.2 rounded down to the 0.27 um row grid, 193.59 um on
the frozen outline, so the spine is 35.91 um high and the north strip starts at
344.79 um. The routed DEF of the derivative's top (run record "16-bank top,
outline and first full pass") has these rows:

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Region
     - Rows
     - Placement rows
   * - south strip
     - 20
     - 18 across the core, y = 1.08 to 5.94 um
   * - south bank row
     - 560
     - only in the receive channel
   * - spine
     - 133
     - 129 across the core, y = 158.22 to 193.05 um
   * - north bank row
     - 560
     - only in the receive channel
   * - north strip
     - 20
     - 18 across the core, y = 345.33 to 350.19 um
   * - receive channel
     - 564 a half
     - 83 sites at x = 107.514 to 111.996 um, y = 5.94 to 158.22 um and
       193.05 to 345.33 um

The core holds 1,293 rows. The bank halo of 0.54 um takes two rows at each
edge of a bank row from the strips and the spine, and gives them to the
channel, whose halves are 560 + 4 rows high.

Bank places
-----------

Each bank is an instance of the derivative's bank, module ``dbc_bank`` laid
out as ``dbc_bank16``, whose abstract is 25.92 x 151.2 um. The hand-off views
name the cell ``dbc_bank16`` (section Views below). North row banks are placed
N (R0) with their pins on their south edge, and south row banks FS (MX) with
their pins on their north edge, so that every bank faces the spine. Bank b
stands in column b mod 8, and bank b + 8 below bank b.

The column places follow the floorplan rule of the 12-bank block. The gap g
is the largest multiple of 0.054 um that is not above
(W - 2.16 - 8 x 25.92 - 5.4) / 8. Column 0 stands g east of the core's west
edge at x = 1.08, columns 1 to 3 follow it at steps of 25.92 + g, and columns
4 to 7 mirror them about the die's north-south centre line, which leaves the
receive channel between columns 3 and 4. The south row stands at y = 6.48
and the north row at y = yN. In the 12-bank top the placement rounded each x
up to a multiple of 0.048 um, up to 0.042 um from the rule, so the bank
places are read from the final layout of the derivative's top.

On the frozen outline g is 0.54 um. The placement rounds each x up to a
multiple of 0.048 um, by up to 0.036 um, which leaves the frames and the core
edges 0.504 to 0.576 um apart and columns 3 and 4 5.616 um apart around the
channel. The north row stands at yN = 193.59 um. The origin, orientation and
verdict latency of each bank are given in section 16-bank derivative
floorplan, read from the final layout and the bench's latency run.

Clock tree
----------

``clk`` enters on M5 at the middle of the south edge. The tree runs from
there to the middle of the spine and on to the 16 bank clock pins and the top
registers, balanced against the insertion delay of the derivative's bank. The
port delays count from the mean arrival at the top's own registers, as in the
12-bank block, and the chip's tree is balanced to that mean. The insertion
delay and the windows of the port registers are given in section 16-bank
derivative floorplan, from the project's own clock tree check on the final
netlists of both levels with the parasitics of their whole sign-off runs.

Scan chains
-----------

Chains 0 to 15 run through one bank each, and chains 16 to 23 through the
top registers. The shift mode is that of the 12-bank block, with ``core_clk``
at 10 ns and every port at 3.0 ns. The length and inversion of each chain are
given in section 16-bank derivative floorplan.

Supply and drop
---------------

Each bank's supply pins are its own M6 straps, 0.544 um wide, VSS and VDD in
turn every 5.4 um and centred 2.7 um above the bank's foot, across its whole
width, 14 a net. The top's M7 straps cross them and join them with V6 vias; the
top draws no M6 supply over a bank, and its M6 signal tracks run between the
straps. The straps of the mirrored south row lie on the same tracks as the
north row's, as in release 2.0.

The static IR-drop limit of 3% per rail is split into 2.0% for the top grid,
from the chip's bumps, and 1.0% inside each bank. The figures below are
estimates, because the currents rest on the RAMs' Liberty energies. They come
from the whole sign-off runs of both levels of release 2.1's layouts (run
record "Interface of release 2.1") and from the project's own check (``make
check-drop16``), which runs the flow's estimate on the top's final layout with
the instance powers of the top's whole run, feeds the pads of the 5 x 7 bump
array, and adds the bank's own drop at the bank's supply pins.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Check
     - VDD
     - VSS
     - Limit
   * - sign-off drop check of the top
     - 0.77%
     - 0.97%
     - 2.0%
   * - sign-off drop check of the bank
     - 0.74%
     - 0.61%
     - 1.0%
   * - own check, top grid
     - 0.98%
     - 1.27%
     - 2.0%
   * - own check, both levels
     - 0.74% + 0.56% = 1.30%
     - 0.61% + 0.59% = 1.20%
     - 3%

Views
-----

``make views16`` writes the derivative's hand-off views into
``build/views/inkberry_dbc16/`` from the final layouts that the sign-off
configurations of ``inkberry_dbc16`` and ``dbc_bank16`` judge (the eco layout
of the top and the base layout of the bank) and from the parasitics of their
whole sign-off runs. The views are written by the recipe of section Hand-off
views and then copied under the level names, so that the cells of the two
products never share a name in one library.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``inkberry_dbc16.gds``
     - the block, structure ``inkberry_dbc16``, with the layout of
       ``dbc_bank16`` in each of its 16 instances
   * - ``inkberry_dbc16.lef``
     - macro ``inkberry_dbc16``: outline, pins, the M9 supply straps as
       ``VDD`` and ``VSS`` pins, obstructions on M1 to M9
   * - ``inkberry_dbc16_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - cell ``inkberry_dbc16`` in libraries ``inkberry_dbc16_slow``,
       ``_typical`` and ``_fast``, timing in the ``func`` mode at SS, TT and FF
   * - ``inkberry_dbc16.v``, ``dbc_bank16.v``
     - scan-inserted final netlists, modules ``inkberry_dbc16`` and
       ``dbc_bank16``, the banks instances of ``dbc_bank16``
   * - ``inkberry_dbc16.func.sdc``, ``inkberry_dbc16.shift.sdc``
     - constraints by mode on the names of the final netlist, 48 scan ports
       included, with ``current_design inkberry_dbc16``
   * - ``inkberry_dbc16_slow.spef``, ``_fast.spef``,
       ``dbc_bank16_slow.spef``, ``_fast.spef``
     - parasitics of each level as extracted by its sign-off run, designs
       ``inkberry_dbc16`` and ``dbc_bank16``, the banks' cell ``dbc_bank16``

Only cell names change in the copy: GDS structure names and references, LEF
macro names, Liberty library and cell names, Verilog module names and the
banks' instance masters, the SDC's design and the SPEF's design and instance
cells. Every other byte is that of the view that the released recipe wrote.
The kit's cells, the RAM macros and the vias that the flow generates keep
their names, which are the same in both products.

The views are read back as those of the 12-bank block are, under the level
names: the GDS with the bank's own layout in each instance, the abstract
against the final layout's pins, and the netlists with the timing views, one
mode's constraints and one corner's parasitics in each of two sessions. A name
check then requires ``inkberry_dbc16`` and ``dbc_bank16`` in every view and no
cell name of release 1.3. The bank's abstract must block M1 to M5 over its
whole outline and M6 exactly where its supply pins, the M6 straps, lie, so
that the top keeps its M6 signal tracks over the bank rows between the straps.
The read-back reports the number of M6 pins of each supply net. ``make
check-views16-shared-cells`` holds every structure that the derivative's GDS
shares with release 1.3's GDS (written by ``make views``) to the same shapes
and placements.

``make views-checks16`` runs the reset and scan simulations on the views'
netlists, proves both netlists equal to ``rtl/`` with ``DBC_NUM_BANKS=16`` and
``scan_en`` at 0, compares the top's abstract with release 2.0's and holds
each check of the views to a bad input of its own. The chip takes the
derivative's abstract in place of release 2.0's, so its outline and every
pin's direction, layer, rectangle, edge and place along the edge must equal
the table ``tests/cases/inkberry_dbc16_pins_2_0.txt``, which ``make
abstract-reference16`` wrote from release 2.0's abstract. The pin tables of
section 16-bank derivative pin order, written again from the new abstract,
must then read as they stand. With ``VIEWS16_PARASITICS=flow`` the same
targets take the flow's own extraction of the final layouts in place of the
sign-off runs' parasitics and write into ``build/views/inkberry_dbc16.flow/``,
as CI does. Those views are not handed off.

Every driver with a load has parasitics in the SPEF. The drivers without them
are listed in section Drivers without parasitics below.

A metal-only change of the derivative follows section Metal-only changes. A
bank change lands in all 16 instances, and each of chains 0 to 15 then grows
by one flip-flop. The masks that it touches are given in section 16-bank
derivative floorplan.

Drivers without parasitics
--------------------------

The read-back of the views finds 2,725 drivers without parasitics in 27 kinds,
and none of them has a load. A spare cell's outputs stay unconnected until a
metal-only change takes the cell, and a full adder whose carry output the
logic does not use keeps that output on a net without loads. Neither gets a
wire, so extraction writes no parasitics for it. The read-back fails when a
kind or a count differs from the table, in either of its sessions. Counts are
over the whole block, so a bank's own drivers count 16 times. The table is
generated by ``make unloaded-drivers16`` from the last read-back of ``make
views16`` and is not edited by hand. This version comes from the views whose
netlists' SHA-256 begin 3fb12e0b33168c60 (inkberry_dbc16.v) and
64611004009e7f41 (dbc_bank16.v).

.. list-table::
   :header-rows: 1
   :widths: 20 10 30 8 16 16

   * - Level
     - Cells
     - Cell
     - Pin
     - Net
     - Drivers
   * - ``dbc_bank16``
     - logic
     - ``FAx1_ASAP7_75t_L``
     - ``CON``
     - without load
     - 32
   * - ``dbc_bank16``
     - spare
     - ``AO21x1_ASAP7_75t_L``
     - ``Y``
     - none
     - 128
   * - ``dbc_bank16``
     - spare
     - ``AO22x1_ASAP7_75t_L``
     - ``Y``
     - none
     - 128
   * - ``dbc_bank16``
     - spare
     - ``BUFx8_ASAP7_75t_L``
     - ``Y``
     - none
     - 128
   * - ``dbc_bank16``
     - spare
     - ``INVx2_ASAP7_75t_L``
     - ``Y``
     - none
     - 256
   * - ``dbc_bank16``
     - spare
     - ``NAND2x1_ASAP7_75t_L``
     - ``Y``
     - none
     - 256
   * - ``dbc_bank16``
     - spare
     - ``NOR2x1_ASAP7_75t_L``
     - ``Y``
     - none
     - 256
   * - ``dbc_bank16``
     - spare
     - ``OA21x2_ASAP7_75t_L``
     - ``Y``
     - none
     - 128
   * - ``dbc_bank16``
     - spare
     - ``OA22x2_ASAP7_75t_L``
     - ``Y``
     - none
     - 128
   * - ``dbc_bank16``
     - spare
     - ``SDFHx1_ASAP7_75t_L``
     - ``QN``
     - none
     - 256
   * - ``dbc_bank16``
     - spare
     - ``TIEHIx1_ASAP7_75t_L``
     - ``H``
     - none
     - 128
   * - ``dbc_bank16``
     - spare
     - ``XNOR2x1_ASAP7_75t_L``
     - ``Y``
     - none
     - 128
   * - ``dbc_bank16``
     - spare
     - ``XOR2x1_ASAP7_75t_L``
     - ``Y``
     - none
     - 128
   * - ``inkberry_dbc16``
     - logic
     - ``FAx1_ASAP7_75t_L``
     - ``CON``
     - none
     - 1
   * - ``inkberry_dbc16``
     - logic
     - ``FAx1_ASAP7_75t_SL``
     - ``CON``
     - without load
     - 4
   * - ``inkberry_dbc16``
     - spare
     - ``AO21x1_ASAP7_75t_L``
     - ``Y``
     - none
     - 40
   * - ``inkberry_dbc16``
     - spare
     - ``AO22x1_ASAP7_75t_L``
     - ``Y``
     - none
     - 40
   * - ``inkberry_dbc16``
     - spare
     - ``BUFx8_ASAP7_75t_L``
     - ``Y``
     - none
     - 40
   * - ``inkberry_dbc16``
     - spare
     - ``INVx2_ASAP7_75t_L``
     - ``Y``
     - none
     - 80
   * - ``inkberry_dbc16``
     - spare
     - ``NAND2x1_ASAP7_75t_L``
     - ``Y``
     - none
     - 80
   * - ``inkberry_dbc16``
     - spare
     - ``NOR2x1_ASAP7_75t_L``
     - ``Y``
     - none
     - 80
   * - ``inkberry_dbc16``
     - spare
     - ``OA21x2_ASAP7_75t_L``
     - ``Y``
     - none
     - 40
   * - ``inkberry_dbc16``
     - spare
     - ``OA22x2_ASAP7_75t_L``
     - ``Y``
     - none
     - 40
   * - ``inkberry_dbc16``
     - spare
     - ``SDFHx1_ASAP7_75t_L``
     - ``QN``
     - none
     - 80
   * - ``inkberry_dbc16``
     - spare
     - ``TIEHIx1_ASAP7_75t_L``
     - ``H``
     - none
     - 40
   * - ``inkberry_dbc16``
     - spare
     - ``XNOR2x1_ASAP7_75t_L``
     - ``Y``
     - none
     - 40
   * - ``inkberry_dbc16``
     - spare
     - ``XOR2x1_ASAP7_75t_L``
     - ``Y``
     - none
     - 40


16-bank derivative pin order
============================

The tables in this section are generated from the LEF abstract of
``inkberry_dbc16`` by ``make pin-tables16`` and are not edited by hand. This
version was written from the abstract whose SHA-256 begins 62767dd86cd1b06b,
as ``make views16`` lists it. Coordinates are pin centres from the lower left
corner of the block, which is 219.456 x 351.270 um. Rows follow the edge, and
the bit order is read in the same direction.

North edge, west to east
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 14 14 18 16

   * - Pins
     - Layer
     - First (um)
     - Last (um)
     - Pitch (um)
     - Bit order
   * - ``ing_valid[0]``, ``ing_ready[0]``
     - M5
     - 2.892
     - 3.228
     - 0.336
     - as listed
   * - ``ing_data[0:127]``
     - M5
     - 3.564
     - 46.236
     - 0.336
     - ascending
   * - ``vrd_valid[0]``
     - M5
     - 46.572
     - 46.572
     -
     - single pin
   * - ``vrd_data[0:15]``
     - M5
     - 46.908
     - 51.948
     - 0.336
     - ascending
   * - ``ing_valid[1]``, ``ing_ready[1]``
     - M5
     - 57.756
     - 58.092
     - 0.336
     - as listed
   * - ``ing_data[128:255]``
     - M5
     - 58.428
     - 101.100
     - 0.336
     - ascending
   * - ``vrd_valid[1]``
     - M5
     - 101.436
     - 101.436
     -
     - single pin
   * - ``vrd_data[16:31]``
     - M5
     - 101.772
     - 106.812
     - 0.336
     - ascending
   * - ``ing_valid[2]``, ``ing_ready[2]``
     - M5
     - 112.620
     - 112.956
     - 0.336
     - as listed
   * - ``ing_data[256:383]``
     - M5
     - 113.292
     - 155.964
     - 0.336
     - ascending
   * - ``vrd_valid[2]``
     - M5
     - 156.300
     - 156.300
     -
     - single pin
   * - ``vrd_data[32:47]``
     - M5
     - 156.636
     - 161.676
     - 0.336
     - ascending
   * - ``ing_valid[3]``, ``ing_ready[3]``
     - M5
     - 167.484
     - 167.820
     - 0.336
     - as listed
   * - ``ing_data[384:511]``
     - M5
     - 168.156
     - 210.828
     - 0.336
     - ascending
   * - ``vrd_valid[3]``
     - M5
     - 211.164
     - 211.164
     -
     - single pin
   * - ``vrd_data[48:63]``
     - M5
     - 211.500
     - 216.540
     - 0.336
     - ascending

South edge, west to east
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 14 14 18 16

   * - Pins
     - Layer
     - First (um)
     - Last (um)
     - Pitch (um)
     - Bit order
   * - ``scan_in[0]``, ``scan_out[0]``, ``scan_in[8]``, ``scan_out[8]``, ``scan_in[16]``, ``scan_out[16]``
     - M5
     - 13.932
     - 15.852
     - 0.384
     - as listed
   * - ``scan_in[1]``, ``scan_out[1]``, ``scan_in[9]``, ``scan_out[9]``, ``scan_in[17]``, ``scan_out[17]``
     - M5
     - 40.428
     - 42.348
     - 0.384
     - as listed
   * - ``scan_in[2]``, ``scan_out[2]``, ``scan_in[10]``, ``scan_out[10]``, ``scan_in[18]``, ``scan_out[18]``
     - M5
     - 66.540
     - 68.460
     - 0.384
     - as listed
   * - ``rst_n``, ``scan_en``, ``reg_req``, ``reg_write``
     - M5
     - 81.708
     - 82.860
     - 0.384
     - as listed
   * - ``reg_addr[0:3]``
     - M5
     - 83.244
     - 84.396
     - 0.384
     - ascending
   * - ``reg_wdata[0:21]``
     - M5
     - 84.780
     - 92.844
     - 0.384
     - ascending
   * - ``scan_in[3]``, ``reg_wdata[22]``, ``scan_out[3]``, ``reg_wdata[23]``, ``scan_in[11]``, ``reg_wdata[24]``, ``scan_out[11]``, ``reg_wdata[25]``, ``scan_in[19]``, ``reg_wdata[26]``, ``scan_out[19]``
     - M5
     - 93.036
     - 94.956
     - 0.192
     - as listed
   * - ``reg_wdata[27:31]``
     - M5
     - 95.148
     - 96.684
     - 0.384
     - ascending
   * - ``reg_ack``
     - M5
     - 97.068
     - 97.068
     -
     - single pin
   * - ``reg_rdata[0:31]``
     - M5
     - 97.452
     - 109.356
     - 0.384
     - ascending
   * - ``clk``, ``egr_valid``, ``egr_ready``
     - M5
     - 109.740
     - 110.508
     - 0.384
     - as listed
   * - ``egr_data[0:36]``
     - M5
     - 110.892
     - 124.716
     - 0.384
     - ascending
   * - ``scan_in[4]``, ``egr_data[37]``, ``scan_out[4]``, ``egr_data[38]``, ``scan_in[12]``, ``egr_data[39]``, ``scan_out[12]``, ``egr_data[40]``, ``scan_in[20]``, ``egr_data[41]``, ``scan_out[20]``
     - M5
     - 124.908
     - 126.828
     - 0.192
     - as listed
   * - ``egr_data[42:63]``
     - M5
     - 127.020
     - 135.084
     - 0.384
     - ascending
   * - ``scan_in[5]``, ``scan_out[5]``, ``scan_in[13]``, ``scan_out[13]``, ``scan_in[21]``, ``scan_out[21]``
     - M5
     - 151.020
     - 152.940
     - 0.384
     - as listed
   * - ``scan_in[6]``, ``scan_out[6]``, ``scan_in[14]``, ``scan_out[14]``, ``scan_in[22]``, ``scan_out[22]``
     - M5
     - 177.516
     - 179.436
     - 0.384
     - as listed
   * - ``scan_in[7]``, ``scan_out[7]``, ``scan_in[15]``, ``scan_out[15]``, ``scan_in[23]``, ``scan_out[23]``
     - M5
     - 204.012
     - 205.932
     - 0.384
     - as listed

West edge, south to north
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 14 14 18 16

   * - Pins
     - Layer
     - First (um)
     - Last (um)
     - Pitch (um)
     - Bit order
   * - ``rx_in_valid``
     - M6
     - 7.504
     - 7.504
     -
     - single pin
   * - ``rx_in_data[0:287]``
     - M6
     - 7.760
     - 93.136
     - 0.256 to 1.024
     - ascending
   * - ``rx_in_data[288:575]``
     - M6
     - 258.384
     - 343.760
     - 0.256 to 1.024
     - ascending

East edge, south to north
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 14 14 18 16

   * - Pins
     - Layer
     - First (um)
     - Last (um)
     - Pitch (um)
     - Bit order
   * - ``rx_out_valid``
     - M6
     - 7.504
     - 7.504
     -
     - single pin
   * - ``rx_out_data[0:287]``
     - M6
     - 7.760
     - 93.136
     - 0.256 to 1.024
     - ascending
   * - ``rx_out_data[288:575]``
     - M6
     - 258.384
     - 343.760
     - 0.256 to 1.024
     - ascending

Bit i of ``rx_in_*`` and ``rx_out_*`` is in the same order on both edges and
at the same height.

Supply pins
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 18 18 18

   * - Net
     - Layer
     - Straps
     - First x (um)
     - Last x (um)
     - Pitch (um)
   * - ``VDD``
     - M9
     - 36
     - 5.580
     - 215.580
     - 6.000
   * - ``VSS``
     - M9
     - 36
     - 2.580
     - 212.580
     - 6.000


16-bank derivative floorplan
============================

The tables in this section are generated by ``make floorplan-note16``
(``scripts/floorplan_note.py``) and are not edited by hand. They were written
from the final layouts of ``inkberry_dbc16``
(``build/top16/results/asap7/inkberry_dbc/eco/6_final.def``, SHA-256 beginning
c05063db2bd82a5c) and ``dbc_bank16``
(``build/flow_bank16/results/asap7/dbc_bank/base/6_final.def``,
7e47b98950330763), the whole sign-off runs whose reports are
``build/signoff/inkberry_dbc16/report.json`` and
``build/signoff/dbc_bank16/report.json`` (verdicts PASS and PASS), the latency
run ``build/signoff/inkberry_dbc16/bench/run.test=latency.log`` and the
project's own scan and clock tree checks on the same layouts. Positions are in
um from the lower-left corner of the block, which is 219.456 x 351.270 um.

Bank places and verdict latency
-------------------------------

Each bank is an instance of ``dbc_bank16``, 25.920 x 151.200 um. The origin is
the lower-left corner of the placed bank. The latency is counted in cycles
from the ingress register to the verdict register without bank contention,
over the doorbells that the latency run sends to each bank. The worst bank
takes 7 cycles.

.. list-table::
   :header-rows: 1
   :widths: 20 8 16 10 10 18 9 9

   * - Instance
     - Column
     - Row, orientation
     - x (um)
     - y (um)
     - Queues
     - Doorbells
     - Latency (cycles)
   * - ``g_bank[0].u_bank``
     - 0
     - north, N (R0)
     - 1.632
     - 193.590
     - 0, 16, ... 4,080
     - 16
     - 7
   * - ``g_bank[1].u_bank``
     - 1
     - north, N (R0)
     - 28.080
     - 193.590
     - 1, 17, ... 4,081
     - 16
     - 7
   * - ``g_bank[2].u_bank``
     - 2
     - north, N (R0)
     - 54.576
     - 193.590
     - 2, 18, ... 4,082
     - 16
     - 7
   * - ``g_bank[3].u_bank``
     - 3
     - north, N (R0)
     - 81.024
     - 193.590
     - 3, 19, ... 4,083
     - 16
     - 7
   * - ``g_bank[4].u_bank``
     - 4
     - north, N (R0)
     - 112.560
     - 193.590
     - 4, 20, ... 4,084
     - 16
     - 7
   * - ``g_bank[5].u_bank``
     - 5
     - north, N (R0)
     - 139.008
     - 193.590
     - 5, 21, ... 4,085
     - 16
     - 7
   * - ``g_bank[6].u_bank``
     - 6
     - north, N (R0)
     - 165.456
     - 193.590
     - 6, 22, ... 4,086
     - 16
     - 7
   * - ``g_bank[7].u_bank``
     - 7
     - north, N (R0)
     - 191.952
     - 193.590
     - 7, 23, ... 4,087
     - 16
     - 7
   * - ``g_bank[8].u_bank``
     - 0
     - south, FS (MX)
     - 1.632
     - 6.480
     - 8, 24, ... 4,088
     - 16
     - 7
   * - ``g_bank[9].u_bank``
     - 1
     - south, FS (MX)
     - 28.080
     - 6.480
     - 9, 25, ... 4,089
     - 16
     - 7
   * - ``g_bank[10].u_bank``
     - 2
     - south, FS (MX)
     - 54.576
     - 6.480
     - 10, 26, ... 4,090
     - 16
     - 7
   * - ``g_bank[11].u_bank``
     - 3
     - south, FS (MX)
     - 81.024
     - 6.480
     - 11, 27, ... 4,091
     - 16
     - 7
   * - ``g_bank[12].u_bank``
     - 4
     - south, FS (MX)
     - 112.560
     - 6.480
     - 12, 28, ... 4,092
     - 16
     - 7
   * - ``g_bank[13].u_bank``
     - 5
     - south, FS (MX)
     - 139.008
     - 6.480
     - 13, 29, ... 4,093
     - 16
     - 7
   * - ``g_bank[14].u_bank``
     - 6
     - south, FS (MX)
     - 165.456
     - 6.480
     - 14, 30, ... 4,094
     - 16
     - 7
   * - ``g_bank[15].u_bank``
     - 7
     - south, FS (MX)
     - 191.952
     - 6.480
     - 15, 31, ... 4,095
     - 16
     - 7

Bumps and current
-----------------

The block requires 5 columns and 7 rows of bumps at a pitch of 50 um, with 16
um pads on its M9 straps, in a checkerboard whose bump at the south-west
corner is on ``VDD``. The top's sign-off configuration feeds them at 400
points on ``VDD`` and 352 on ``VSS``. The current is the workload's power at
0.7 V. It rests on the RAMs' Liberty energies and the sign-off configuration's
estimates, so it is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - bump columns, x (um)
     - 9.728, 59.728, 109.728, 159.728, 209.728
   * - bump rows, y (um)
     - 25.635, 75.635, 125.635, 175.635, 225.635, 275.635, 325.635
   * - bumps on ``VDD`` and ``VSS``
     - 18 and 17
   * - block power at the workload
     - 159.50 mW, of which 137.22 mW in the 16 banks
   * - bank power at the workload, own run
     - 8.576 mW
   * - current through each of ``VDD`` and ``VSS``
     - 228 mA

Clock insertion and port register windows
-----------------------------------------

The insertion delay is the clock arrival at the register clock pins in the
``func`` mode, counted from the ``clk`` pin, with the spare registers left
out. Port budgets count from the mean arrival at the top's own registers, and
a port register must lie within 35.45 ps of it.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 10 10 16 32

   * - Corner
     - Registers
     - Min (ps)
     - Max (ps)
     - Mean (ps)
     - Mean at the top (ps)
     - Widest port register from the top's mean (ps)
   * - SS
     - 22,382
     - 343.2
     - 398.1
     - 364.6
     - 364.1
     - 34.0 (pass)
   * - FF
     - 22,382
     - 209.5
     - 242.6
     - 223.9
     - 223.8
     - 18.8 (pass)

.. list-table::
   :header-rows: 1
   :widths: 34 10 28 28

   * - Port registers
     - Count
     - SS (ps)
     - FF (ps)
   * - receive stage
     - 577
     - 344.9 to 357.5
     - 209.5 to 224.3
   * - ingress doorbell (``push_doorbell``)
     - 332
     - 343.2 to 350.4
     - 209.7 to 216.9
   * - ingress valid, ready and credits
     - 24
     - 358.8 to 398.1
     - 220.0 to 242.6
   * - verdicts
     - 68
     - 359.4 to 379.2
     - 220.6 to 232.2
   * - egress
     - 46
     - 359.2 to 361.8
     - 217.7 to 220.2
   * - register port
     - 71
     - 363.9 to 371.9
     - 217.9 to 229.3
   * - reset stage A
     - 1
     - 362.6
     - 219.1
   * - bank registers at the scan ports
     - 32
     - 357.5 to 384.5
     - 217.4 to 235.8
   * - top registers at the scan ports
     - 5
     - 362.2 to 367.3
     - 219.1 to 228.7

The registers at the scan ports are held to the window in the ``shift`` mode,
because ``scan_in`` and ``scan_out`` carry no function with ``scan_en`` at 0.

Scan chains
-----------

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The 24 chains hold 22,382
flip-flops, traced through the final netlists by the scan check, whose shift
through every chain passed. An inverting chain delivers the complement of the
bit shifted in. Spare registers are in no chain.

.. list-table::
   :header-rows: 1
   :widths: 10 40 25 25

   * - Chain
     - Through
     - Flip-flops
     - Inverting
   * - 0
     - bank 0, ``g_bank[0].u_bank``
     - 987
     - yes
   * - 1
     - bank 1, ``g_bank[1].u_bank``
     - 987
     - yes
   * - 2
     - bank 2, ``g_bank[2].u_bank``
     - 987
     - yes
   * - 3
     - bank 3, ``g_bank[3].u_bank``
     - 987
     - yes
   * - 4
     - bank 4, ``g_bank[4].u_bank``
     - 987
     - yes
   * - 5
     - bank 5, ``g_bank[5].u_bank``
     - 987
     - yes
   * - 6
     - bank 6, ``g_bank[6].u_bank``
     - 987
     - yes
   * - 7
     - bank 7, ``g_bank[7].u_bank``
     - 987
     - yes
   * - 8
     - bank 8, ``g_bank[8].u_bank``
     - 987
     - yes
   * - 9
     - bank 9, ``g_bank[9].u_bank``
     - 987
     - yes
   * - 10
     - bank 10, ``g_bank[10].u_bank``
     - 987
     - yes
   * - 11
     - bank 11, ``g_bank[11].u_bank``
     - 987
     - yes
   * - 12
     - bank 12, ``g_bank[12].u_bank``
     - 987
     - yes
   * - 13
     - bank 13, ``g_bank[13].u_bank``
     - 987
     - yes
   * - 14
     - bank 14, ``g_bank[14].u_bank``
     - 987
     - yes
   * - 15
     - bank 15, ``g_bank[15].u_bank``
     - 987
     - yes
   * - 16
     - top registers
     - 837
     - yes
   * - 17
     - top registers
     - 866
     - no
   * - 18
     - top registers
     - 871
     - yes
   * - 19
     - top registers
     - 803
     - yes
   * - 20
     - top registers
     - 860
     - no
   * - 21
     - top registers
     - 788
     - no
   * - 22
     - top registers
     - 789
     - yes
   * - 23
     - top registers
     - 776
     - no

Spare cells by region
---------------------

The top holds 40 spare groups of 680 cells, of which 0 are taken, and each
bank 8 groups of 136 cells, of which 0 are taken. A top group is counted in
the region that holds the centre of its cells. A spare is taken when one of
its pins is on a net of the design. The tie-low cells are not counted as
spares left.

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 10 14 14 14

   * - Region
     - Groups
     - Taken
     - Left
     - ``NAND2``
     - ``NOR2``
     - ``SDFHx1``
   * - north strip
     - 8
     - 0
     - 128
     - 16
     - 16
     - 16
   * - north channel
     - 4
     - 0
     - 64
     - 8
     - 8
     - 8
   * - spine
     - 18
     - 0
     - 288
     - 36
     - 36
     - 36
   * - south channel
     - 4
     - 0
     - 64
     - 8
     - 8
     - 8
   * - south strip
     - 6
     - 0
     - 96
     - 12
     - 12
     - 12
   * - each ``dbc_bank16``
     - 8
     - 0
     - 128
     - 16
     - 16
     - 16

Masks of a metal-only change
----------------------------

A metal-only change redraws the signal wiring of the level that it changes:
the metals that carry its signal wires, the cuts of its signal vias, and a
metal that signal vias only land on (M1 on the cell pins). Cells, fill and
every supply shape stay as released. The layers are read from the signal nets
of each final layout.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 22 22

   * - Level
     - Signal wires
     - Signal vias
     - Touched under vias alone
     - Supply wiring
   * - ``dbc_bank16``
     - M2 to M5
     - V1 to V4
     - M1 (via landings)
     - M1 to M6
   * - ``inkberry_dbc16``
     - M2 to M7
     - V1 to V6
     - M1 (via landings)
     - M1 to M9

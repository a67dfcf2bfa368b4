=============================
Inkberry-DBC Chip Integration
=============================

Inkberry-DBC is placed once in the SmartNIC, between the transport layer on
its north side, the queue scheduler and register master on its south side,
and the receive data bus from parser to host DMA, which crosses it west to
east. The block is 190.08 x 304.02 um, placed R0 with the long side north to
south. The outline was fixed at RTL freeze. The bank partition is signed off;
the top level is not, and its open items are listed in the project's open
items. The hand-off views are built by ``make views`` from the final layouts
of both levels and their sign-off runs.


Bank places
===========

Each bank is an instance of ``dbc_bank`` in a frame of 30.672 x 127.44 um.
The table gives the lower-left corner of each bank's frame in block
coordinates, as placed in the routed top. North row banks have their pins on their south edge and south
row banks on their north edge, both facing the spine.

.. list-table::
   :header-rows: 1
   :widths: 8 12 14 14 14 38

   * - Bank
     - Row
     - x (um)
     - y (um)
     - Orientation
     - Verdict latency (cycles), latency run
   * - 0
     - north
     - 1.680
     - 170.10
     - R0
     - 7
   * - 1
     - north
     - 32.880
     - 170.10
     - R0
     - 7
   * - 2
     - north
     - 64.128
     - 170.10
     - R0
     - 7
   * - 3
     - north
     - 95.328
     - 170.10
     - R0
     - 7
   * - 4
     - north
     - 126.576
     - 170.10
     - R0
     - 7
   * - 5
     - north
     - 157.776
     - 170.10
     - R0
     - 7
   * - 6
     - south
     - 1.680
     - 6.48
     - MX
     - 7
   * - 7
     - south
     - 32.880
     - 6.48
     - MX
     - 7
   * - 8
     - south
     - 64.128
     - 6.48
     - MX
     - 7
   * - 9
     - south
     - 95.328
     - 6.48
     - MX
     - 7
   * - 10
     - south
     - 126.576
     - 6.48
     - MX
     - 7
   * - 11
     - south
     - 157.776
     - 6.48
     - MX
     - 7

The places follow from the floorplan rule (six banks a row with equal gaps of
0.37 um), and the placer aligns each to its grid, which moved the banks of the
first top placement by up to 0.04 um. The spine lies between y 133.92 and
170.10 um, with the FIFOs, arbiters and drain root at its centre.

The verdict latency is counted from the ingress register to the verdict
register, without bank contention. It is the same for every bank because
every bank has the same pipeline depth, and the limit is 12. The latency run
of the testbench prints it by bank, and the figures above are from commit
2a9537f.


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
version was written from the abstract whose SHA-256 begins 950869ef7ff521a3,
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
     - 17
     - 9.480
     - 182.280
     - 10.800
   * - ``VSS``
     - M9
     - 18
     - 4.080
     - 187.680
     - 10.800


Boundary conditions
===================

The port budgets, protocols and reset behaviour are those of the Inkberry-DBC
Interface. The chip must meet the following.

* ``clk`` is the only clock, 709 ps in functional mode and 10 ns in scan
  shift. The block's clock insertion delay will be taken from its routed
  database and has not been measured yet.
* ``rst_n`` is synchronous to ``clk``. A low level of one cycle resets the
  block. The NIC resets the parser and DMA together with this block, because
  receive beats presented during reset are lost.
* ``scan_en`` is low in functional mode. Chains 0 to 11 run through one bank
  each and hold 987 flip-flops each. Chains 12 to 19 run through the top
  registers and hold about 720 each.
* The block uses every routing layer, with signals up to M7 and its power
  mesh on M8 and M9, so chip signals do not cross it. The M9 straps are the
  block's supply pins.
* The static IR-drop limit of 3% is split inside the block into 2.0% for the
  top grid and 1.0% for each bank. The chip's drop up to the block's M9 mesh
  is outside that limit.
* The block draws 228.5 mW in the workload run, 206 mW of it in the banks.
  It requires VDD and VSS bumps in a checkerboard at a pitch of 50 um,
  centred on the outline, with 16 um pads on its M9 straps: 4 columns at
  x = 20.04 to 170.04 um and 6 rows at y = 27.01 to 277.01 um, the bump at
  the south-west corner on VDD (Inkberry-DBC Specification, section Power
  grid and IR drop).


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
ASAP7 has one set of extraction rules, so the slow and fast SPEF of a level
hold the same parasitics. The RAM macros inside the banks are empty cells in
the GDS, because the kit's RAM abstracts come without a layout.

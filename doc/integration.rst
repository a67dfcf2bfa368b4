=============================
Inkberry-DBC Chip Integration
=============================

Inkberry-DBC is placed once in the SmartNIC, between the transport layer on
its north side, the queue scheduler and register master on its south side,
and the receive data bus from parser to host DMA, which crosses it west to
east. The block is 190.08 x 304.02 um, placed R0 with the long side north to
south. The outline was fixed at RTL freeze. The bank partition is signed off;
the top level is not, and its open items are listed in the project's open
items. The views below are built by ``make signoff``.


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

The receive bus pins sit on every second free track over the two bank rows
beside the spine, half of them below the spine and half above, within about
74 um of it. Tracks under the banks' M6 supply straps are skipped. Bit i has
the same height on both edges, so the NIC's bus can run straight through.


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
* The static IR-drop limit of 3% is split inside the block into 1.5% for the
  top grid and 1.5% for each bank. The chip's drop up to the block's M9 mesh
  is outside that limit.


Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - View
     - Contents
     - Status
   * - GDS
     - the block with the 12 bank instances merged
     - not built yet
   * - LEF abstract
     - outline, pins in the order above, obstructions on M1 to M9
     - not built yet
   * - Liberty
     - timing of the block at SS (0.63 V, 100 C) and FF
     - not built yet
   * - netlist
     - scan-inserted netlist of the top and of ``dbc_bank``
     - not built yet
   * - SDC
     - constraints by mode, ``func`` and ``shift``
     - not built yet
   * - SPEF
     - parasitics of the top and of ``dbc_bank``
     - not built yet

=============================
Inkberry-DBC Chip Integration
=============================

Inkberry-DBC is placed once in the SmartNIC, between the transport layer on
its north side, the queue scheduler and register master on its south side,
and the receive data bus from parser to host DMA, which crosses it west to
east. The block is 206.55 x 330.48 um, placed R0 with the long side north to
south. The outline is planned from the estimated area and is fixed at RTL
freeze. The block is not signed off yet, and none of the views below has been
built.


Bank places
===========

Each bank is an instance of ``dbc_bank``, 24.84 x 140.40 um. The table gives
the lower-left corner of each bank's outline in block coordinates. North row
banks have their pins on their south edge and south row banks on their north
edge, both facing the spine.

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 12 14 16 26

   * - Bank
     - Row
     - x (um)
     - y (um)
     - Orientation
     - Verdict latency (cycles)
     - Measured latency
   * - 0
     - north
     - 0.864
     - 177.66
     - R0
     - 7
     - not run yet
   * - 1
     - north
     - 26.568
     - 177.66
     - R0
     - 7
     - not run yet
   * - 2
     - north
     - 52.272
     - 177.66
     - R0
     - 7
     - not run yet
   * - 3
     - north
     - 77.976
     - 177.66
     - R0
     - 7
     - not run yet
   * - 4
     - north
     - 103.680
     - 177.66
     - R0
     - 7
     - not run yet
   * - 5
     - north
     - 129.384
     - 177.66
     - R0
     - 7
     - not run yet
   * - 6
     - north
     - 155.088
     - 177.66
     - R0
     - 7
     - not run yet
   * - 7
     - north
     - 180.792
     - 177.66
     - R0
     - 7
     - not run yet
   * - 8
     - south
     - 0.864
     - 12.42
     - MX
     - 7
     - not run yet
   * - 9
     - south
     - 26.568
     - 12.42
     - MX
     - 7
     - not run yet
   * - 10
     - south
     - 52.272
     - 12.42
     - MX
     - 7
     - not run yet
   * - 11
     - south
     - 77.976
     - 12.42
     - MX
     - 7
     - not run yet
   * - 12
     - south
     - 103.680
     - 12.42
     - MX
     - 7
     - not run yet
   * - 13
     - south
     - 129.384
     - 12.42
     - MX
     - 7
     - not run yet
   * - 14
     - south
     - 155.088
     - 12.42
     - MX
     - 7
     - not run yet
   * - 15
     - south
     - 180.792
     - 12.42
     - MX
     - 7
     - not run yet

The verdict latency is counted from the ingress register to the verdict
register, without bank contention, and is the same for every bank because
every bank has the same pipeline depth. The limit is 12. The latency run of
the testbench prints the measured value by bank, and the worst bank is the
block's figure. The spine lies between y 152.82 and 177.66 um, with the
FIFOs, arbiters and drain arbiter at its centre.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Layer
     - Order
   * - north
     - M7
     - four groups, port 0 at the west end, centred at x 25.82, 77.46, 129.09
       and 180.73 um. Group p holds ``ing_valid[p]``, ``ing_ready[p]``,
       ``ing_data`` bits 128p to 128p + 127, ``vrd_valid[p]`` and
       ``vrd_data`` bits 16p to 16p + 15, west to east.
   * - south
     - M7
     - west to east: ``scan_in[19:0]``, ``egr_valid``, ``egr_ready``,
       ``egr_data[63:0]``, ``clk`` at the centre of the edge, ``rst_n``,
       ``scan_en``, ``reg_req``, ``reg_write``, ``reg_addr[3:0]``,
       ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``,
       ``scan_out[19:0]``, with bit 0 of each bus at its west end
   * - west
     - M6
     - ``rx_in_valid``, then ``rx_in_data`` bits 0 to 575, south to north
   * - east
     - M6
     - ``rx_out_valid``, then ``rx_out_data`` bits 0 to 575, south to north

Pins sit on every second track (0.128 um). The receive bus occupies a band of
74 um centred on the spine (y 128.31 to 202.17 um), and bit i has the same
height on both edges, so the NIC's bus can run straight through.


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
* ``scan_en`` is low in functional mode. The 20 chains hold about 1,100
  flip-flops each (chains 0 to 15, one bank each) and about 1,250 each
  (chains 16 to 19, top registers).
* The block uses every routing layer, with signals up to M7 and its power
  mesh on M8 and M9, so chip signals do not cross it.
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
     - the block with the 16 bank instances merged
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

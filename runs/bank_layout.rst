Bank layout, first routed run
=============================

The bank was taken from the synthesized netlist (4,433 cells, 943 registers) to GDS, LEF and timing
views with ``make bank-abstract``. The outline is 25.056 x 138.24 um (464 sites by 512 rows), so that
its width is a multiple of both the site and the M5 pitch and its height a multiple of both the row and
the M4 pitch. The core is inset by 0.432 um and 0.54 um. The key RAM stands flush with the core's east
edge 38 rows above the core's south edge, with its pins facing the logic column on the west, and the
state RAM stands 0.576 um above it. All 161 pins sit on M5 at the south edge, on every third track.

Routing congestion
------------------

The first global route failed: 555 nets had to cross the 6.8 um column beside the key RAM, where the
router counted 537 tracks, and the tightest spot at the top of the column reached 123%.

::

  [WARNING GRT-1285] 555 nets must cross the edge of the area from (0.0, 31.4) to (8.0, 73.5) um,
  but at these settings the router counts 537 tracks across it, so the route can't finish.

M4 is blocked over the RAM and no layer above M5 may be used, so the column is the only channel between
the south strip and the state RAM. A count of the nets across cuts of the column showed that the state
unit (2,600 cells) was spread down the column. It was given an inclusive region beside and above the
state RAM (``flow/bank/regions.tcl``). That alone made it worse, because synthesis had optimized across
module borders and left the 64-bit forwarding multiplexer in the bank's own module, outside the region.
With the hierarchy kept without optimization across borders, the nets across the top of the column
fell from 482 to 178 and the bank routed.

==========================================  ==============  ==================  ==========
Run                                         Nets across     Global route        Violations
==========================================  ==============  ==================  ==========
no region (y = 100 um)                      376             15% of die > 100%   not routed
region, logic optimized across borders      482             13% of die > 100%   not routed
region, hierarchy kept                      178             3.6% > 100%, clear  1
same, 0.576 um between the RAMs             178             clear               0
==========================================  ==============  ==================  ==========

Nets across are counted at y = 96 um, the top of the column, except in the first run, which had an
earlier RTL and was counted at y = 100 um.

The last violation was an M4 wire to the state RAM's lowest pin, which then lay on the key RAM's top
edge. The gap between the RAMs cleared it.

Supply drop
-----------

With straps every 5.4 um the east pair fell into the key RAM's halo, so the rows beside the RAM were fed
from one end. The flow's own static analysis (default activity, 18 mW) gave 2.64% on VDD, all of it in
three rows at the top of the column where clock buffers sit. A pitch of 4.32 um puts a pair near both
ends of those rows, and the drop fell to 1.01% on VDD and 0.84% on VSS. The bank's limit is 1.5%. This
is the flow's estimate, not the sign-off figure, which needs the workload's activity.

Results
-------

Slow corner for setup, fast corner for hold, 5% derates and 10% on the RAMs. Placement is timed with
ideal clocks and estimated wires, the final layout with extracted parasitics (``make bank-timing``).
The first column is the bank of 16 (4,433 synthesized cells), the others the bank of 12 (4,789 cells),
whose ``queue / 12`` and ``qlocal * 12`` add arithmetic to the stage 3 paths.

=======================  ==============  ==============  =================
Slow, or fast for hold   16 banks        12 banks        12, gates sized
=======================  ==============  ==============  =================
setup WNS at placement   +21.3 ps        +15.5 ps        +7.4 ps
setup WNS, slow          +20.6 ps        +1.2 ps         +1.9 ps
hold WNS, slow           +28.6 ps        +32.6 ps        +26.4 ps
hold WNS, fast           +14.3 ps        +13.2 ps        +12.6 ps
SLVT share               15.2%           17.0%           9.5%
placed cells             5,890           6,765           6,419
router violations        0               0               0
supply drop, worst rail  1.01%           0.79%           1.03%
=======================  ==============  ==============  =================

In the bank of 12 the worst path ran from a pending-flag group, whose ICGx1 drove 16 flip-flops with a
slew of 96 ps, so the launching clock came 72 ps after the capturing one. The clock gates were barred
from sizing by the platform's list of cells not to use; with them free, the same path lost that skew,
and the SLVT share fell from 17.0% to 9.5%. The tightest paths are now RTL paths:

::

  u_state.bit_from[7] (fan-out 18) -> picker, 14 levels -> u_state.candidate_qlocal[0]   +1.93 ps
  u_admin.flush_wait -> issue -> six full adders (qlocal * 12) -> stage3_queue[10]        +3.92 ps

The sign-off command, run on this layout with a configuration of its own under ``build/``, gave setup
+12.8 ps and hold +12.5 ps in its timing group, and passed placement, grid, macros, routing, DRC and LVS.

Before SLVT was loaded, the bank of 16 missed by 6.8 ps on the picker. Hold before the tree is not
repaired, so placement shows about -9 ps of hold on the scan chain. The hold margin of the repair is
15 ps, because hold inside a block is known to read 4 to 6 ps worse in flat timing. With 10 ps the
final fast hold of the bank of 16 was +5.2 ps.

The forwarding loop of cycle 5 (from the registered selects through the merge) met with +165 ps to
``wr_d1_word`` and +57 ps to the state RAM's write data in the bank of 16. At placement it had +132 ps.

The scan chain runs from ``scan_in`` through all 943 flip-flops to ``scan_out``. ``scan_en`` drives
969 pins through a tree of 57 buffers. The routed netlist of 12 banks was proved equal to the RTL with
``scan_en`` held low (``make equiv-bank`` on the routed netlist). The views were written one corner a
session from the SDC without the driving cell. Not run: the sign-off command's power and supply drop
(they need the workload), and any shift simulation of the chain.

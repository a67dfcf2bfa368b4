16-bank top, outline and first full pass
========================================

The derivative's top level ``inkberry_dbc16`` is the module ``inkberry_dbc`` with ``NUM_BANKS`` at 16, synthesized
from ``rtl/`` with ``DBC_NUM_BANKS=16`` and laid out in ``build/top16`` by ``make top16-synth`` to ``make top16-eco``
(``tools/top16.mk``, settings in ``flow/top16/config.mk`` on top of ``flow/top/config.mk``). The banks are the views
of the derivative's bank, 25.92 x 151.2 um, in ``build/views/dbc_bank16``. They were written three times during this
work, and the whole flow ran again from synthesis on each set. Every run used 4 threads. The RAMs have typical
timing views only, so every timing figure below is an estimate.

Synthesis
---------

=========================================  ==========  ==========  ===========  =============================
Bank view                                   Cells       Registers   Area (um2)   Worst slack, synthesis estimate
=========================================  ==========  ==========  ===========  =============================
bank as a black box, no timing view         18,430      6,590       3,199.5      -28.0 ps (grant and pop)
bank's first slow view                      18,431      6,590                    -57.3 ps, layout estimate -4 ps
bank's second slow view                     18,490      6,590                    -55.2 ps, layout estimate -30 ps
bank's third slow view (laid out now)       18,471      6,590                    -65.8 ps, layout estimate -5 ps
=========================================  ==========  ==========  ===========  =============================

The area is that of the top's cells, since with a bank view the tool counts the banks too. The worst synthesis
paths are the grant and pop (FIFO head state to ``entry_valid_q``) and the bank request inputs, which placement
closes. The top has 24 scan ports: chains 0 to 15 run through the banks and 16 to 23 through the top's 6,590
registers, 708 to 910 flip-flops a chain on the third views.

Outline
-------

The outline follows the method of the 12-bank outline (Inkberry-DBC Specification, section Floorplan), with the
areas of the first placement of each level: the top placed in a working outline of 220.32 x 352.62 um, and the
derivative's bank from its own placed layout, both read by ``make top16-check``.

==========================================  ==============
Item                                        Area (um2)
==========================================  ==============
top-level cells, placed, taps included      4,355
bank cells and both RAMs, one bank          2,434
16 banks                                    38,944
all cells and macros                        43,299
core at 58%                                 74,653
==========================================  ==============

At 1.6:1 that core is 216.0 x 345.6 um. The width does not hold the bank row: eight banks of 25.92 um, the receive
channel of 5.4 um and a gap of one halo (0.54 um) beside each bank take 217.08 um of core, so the bank pitches set
the width. The die width is rounded up to 0.432 um, where the site grid meets the M5 track grid, because the east
half of the row mirrors the west half about the die's centre and each bank must land on both grids. The height is
1.6 times the width, rounded up to whole rows. The outline is 219.456 x 351.27 um (core 217.296 x 349.11 um, 1,293
rows), 56.2% of the die and 57.1% of the core, with a spine of 35.91 um. The placement on the bank's third views
gives 4,389 um2 of top cells and 2,434 um2 a bank, which leaves the outline as it is.

=================  ======  ============  ===============================================================
Region             Rows    Height (um)   Contents
=================  ======  ============  ===============================================================
south strip        20      5.40          egress and register port registers, reset stage A, clock entry
south bank row     560     151.20        banks 8 to 15, MX, and the south half of the receive channel
spine              133     35.91         FIFOs and arbiters at the centre, crossbars, drain arbiter
north bank row     560     151.20        banks 0 to 7, R0, and the north half of the receive channel
north strip        20      5.40          ingress and verdict port registers
=================  ======  ============  ===============================================================

Bank columns stand 0.504 to 0.576 um apart, and columns 3 and 4 stand 5.616 um apart around the receive channel,
whose 1,128 rows are 83 sites wide (x = 107.514 to 111.996 um). The receive bus pins lie from 7.5 to 93.1 um and
from 258.4 to 343.8 um. The spine of 35.91 um routes, so the height needs no rounding beyond the row grid (section
Placement).

Placement
---------

Each row is ``make top16-place top16-timing top16-congestion``. Timing is at SS with ideal clocks, scan
flip-flops, clock gates, OCV and uncertainty, on estimated wires. The global route of the placement counts the
edges over the router's adjusted capacity (25% off M2 to M5 and 10% off M6 and M7); on every run each such edge
still had free tracks, so none was short of tracks.

=============================================  ========  ========  =======  ========  =========  ===========
Run                                             WNS       Hold FF   Over     Short     Tightest   Wire (um)
=============================================  ========  ========  =======  ========  =========  ===========
stand-in bank abstract, working outline         -22.2     -9.2      --       --        --         --
derivative bank views, working outline          +10.8     -5.7      2,741    0         109%       660,679
outline 219.456 x 351.27 um                     -30.2     -4.4      2,210    0         113%       640,459
scan pins under their columns                   -21.1     -9.0      873      0         114%       678,430
chains turned at their median, clock lead       +60.6     -9.0      728      0         114%       679,144
=============================================  ========  ========  =======  ========  =========  ===========

The first row used an abstract of the 12-bank bank stretched to the derivative's outline, with the 12-bank timing
views, until the derivative's bank views arrived. The other rows used the bank's first views.

In the outline, the worst path was ``scan_out[0]`` at -30.2 ps. Bank 0 stands in the north-west corner, and its
scan output ran to the east end of the south edge, where the 12-bank pin order puts the scan outputs, about 340 um
of wire with no repeater site over the south bank row::

  g_bank[0].u_bank/scan_out (dbc_bank)          93.64
  rebuffer24789/Y (BUFx12f_ASAP7_75t_SL)         213.10
  rebuffer24790/Y (BUFx3_ASAP7_75t_SL)           307.01
  scan_out[0] (out)                             328.20   slack -30.20

With ``SCAN_PINS_BY_COLUMN`` the scan pins of banks c and c + 8 and of top chain 16 + c now sit at the middle of
bank column c, half a pin step off the tracks of the register port and egress group (``flow/top/pins.tcl``).
``scan_out[0]`` moved from about x = 135 um to x = 14.3 um, the bank outputs met, and the overflow fell from 2,210
to 873 tracks.

After the clock tree of that placement, ``scan_out[23]`` missed by 60.1 ps. The easternmost top chain ended on
``g_port[3].u_ingress_port.credits_q[1]`` in the north strip, 345 um from its pin. Its slice runs from about
x = 175 um to the east edge and holds only north strip registers east of its midpoint, where the chain's U turns.
With ``SCAN_TURN_AT_MEDIAN`` the U turns at the slice's middle flip-flop (``flow/top/scan_stitch.tcl``), and every
top chain now ends in the spine, the south strip or the foot of the receive channel.

The same tree put 30 receive registers 37.7 ps ahead of the mean arrival at SS, outside the port registers' window
of 35.45 ps. Their rows in the upper half of the south bank row already led the mean by about 15 ps before the
early clock moved them by 24 ps more. With ``EARLY_CLOCK_MEAN_LIMIT`` at 27 ps a parent aims at as much less as its
registers already lead (``flow/top/early_clock.tcl``). On the first views the members then lay 24.9 to 2.9 ps ahead
of the mean at SS, and on the third views 23.7 to 11.6 ps ahead at SS and 17.0 to 7.5 ps ahead at FF.

The three settings are unset in ``flow/top/config.mk``. The 12-bank floorplan, placement and clock tree were run
again from the released netlist and views in a separate folder with the changed scripts, and every stage's
database hash equalled that of the released build (2_1 to 2_4, 3_3 to 3_5 and 4_1).

In the last placement 727 gcell edges stand over the adjusted capacity, in north-south stripes at the two ends of
the spine centre fence (x = 60 to 68 um and 145 to 157 um), on M2, M4 and M6, where the FIFO and crossbar wires
leave the fence under the M7 straps' via stacks.

First full pass
---------------

The last placement was taken through ``make top16-cts top16-route top16-final top16-eco`` on the bank's first
views, and ``make top16-eco`` ran the whole flow again from synthesis each time the bank's views were written
again. The third column is the layout in ``build/top16`` now.

=================================  ================  ================  ================  =======================
Figure                              First views       Second views      Third views       Report
=================================  ================  ================  ================  =======================
setup at SS, placed                 +60.6 ps          +24.5 ps          +48.9 ps          ``make top16-timing``
global route of the placement,      728               2,961             2,449             ``make top16-congestion``
tracks over
setup at SS, after the tree         +2.46 ps          -4.44 ps          +8.47 ps          ``make top16-timing``
hold at FF, after the tree          +0.87 ps          +10.0 ps          +6.98 ps          the same
flow global route, tracks over      2,248             1,712             3,080             5_1_grt, last pass
router violations                   0                 0                 0                 5_route_drc.rpt
routed wire                         612,450 um        607,878 um        588,655 um        5_2_route
setup, hold before the eco          +1.61, +0.76 ps   +8.45, -5.91 ps   +5.89, -1.99 ps   5_4_eco.log
setup, hold after the eco           +14.67, +10.00    +17.47, +3.85     +21.09, +7.85     5_4_eco.log, extracted
eco router violations               0                 0                 0                 5_4_eco_drc.rpt
hold buffers (at most 2,000)        1,266             1,158             1,070             ``hold_chains.py``
SLVT share (at most 25%)            21.1%             21.8%             20.9%             ``vt_share.py``
placed cells (ceiling 42,000)       26,540            26,878            26,181            write_def count
static drop, VDD and VSS            1.66%, 1.37%      1.54%, 1.40%      1.34%, 1.21%      ``supply_drop.tcl``
=================================  ================  ================  ================  =======================

"Tracks over" counts tracks over the router's adjusted capacity. In every global route of every run each such
edge still had a free track, so no edge was short of tracks. On the third views the flow's global route reached
112% at the tightest gcell (x = 140.2 um, y = 193.8 um, the north edge of the spine) with 0.7% of the die above
100%, and the placement's overflow again lies in north-south stripes at the two ends of the spine centre fence.
The eco stops once setup and hold both meet, so it kept 3.85 and 7.85 ps of hold on the later views, not its
aim of 10 ps.

The drop estimate takes the top's cells at the default activity and each bank at 9.67 mW, the released bank's
whole-run power, since the derivative's bank has no sign-off power yet, against the top's share of 2.0%. It feeds
the M9 straps under the 35 bumps of a 5 x 7 array at 50 um (400 points on VDD, 352 on VSS).
``scripts/feed_points.py`` writes the same points from the eco DEF into ``build/top16/feed_points.toml``.

``make top16-check`` passed its 12 checks on the placed layout of every set. Sign-off runs, each on the placed and
the eco layout of one set of views (the run on the second set's eco layout was stopped when the third set arrived):

.. code-block:: text

  signoff run signoff/inkberry_dbc16.toml --early build/top16/results/asap7/inkberry_dbc/base/3_place.def
  PASS  lock 2 of 2, placement 2 of 2, exceptions 3 of 3, constrained 19 of 19, sdc 20 of 20
  SIGNOFF PARTIAL inkberry_dbc16 (not signed off): 5 passed          (first and third views alike)

  signoff run signoff/inkberry_dbc16.toml --only slack,clocks,electrical
  first views:  PASS slack 36 of 36, electrical 13 of 13, clocks 10 of 10
                setup_slack_ns=0.020372 hold_slack_ns=0.005104
  third views:  PASS slack 36 of 36, electrical 13 of 13, clocks 10 of 10
                setup_slack_ns=0.032692 hold_slack_ns=0.005581 port_skew_ns=0.0269 clock_skew_ns=0.0364

On the third views the worst setup is +32.7 ps in the functional mode at SS and the worst hold +5.6 ps at FF, and
the port registers lie within 26.9 ps of the mean clock arrival of 345.7 ps at SS.

Open and unchecked
------------------

- The spares are 816 to 867 of about 26,500 placed cells, 3.1 to 3.3%, above the planned 1 to 3%. The die is a
  third larger than the 12-bank die, and the scan pins under the outer columns brought cover groups of 4 to 51
  cells to the south strip's corners. The spare check itself was not run.
- The drop figure rests on the default activity and on the released bank's power, and the sign-off drop check was
  not run.
- The slack check times the banks by their Liberty views. Flat timing across both levels and the whole sign-off
  were not run.

Trial bank for the 16-bank derivative
=====================================

The derivative's bank ``dbc_bank16`` is the released bank's RTL (module ``dbc_bank``) laid out again in the
outline that eight banks to a row leave, 25.92 x 151.2 um, on the 0.432 x 2.16 um grid (480 sites by 560
rows). It is built by ``make bank16-abstract`` from ``flow/bank16/config.mk``, which takes every setting and
script of ``flow/bank`` and replaces only the constraints and the outline. Every run below used 4 threads,
and each layout repeats exactly when it is built again from the same inputs.

Synthesis
---------

``make bank16-synth`` reads the RTL with ``DBC_NUM_BANKS=16``, which the bank does not see, and gives the
released bank's netlist: 4,134 cells and 987 registers, 2,245.0 um2 with the two RAMs, against the plan's
4,300 cells and the ceiling of 8,600. With the released budgets it was the same file byte for byte.

Floorplan
---------

The floorplan is the released bank's. The RAM stack starts one halo below the north edge, which leaves
116 full rows (31.3 um) south of the key RAM, a logic column of 7.67 um between the core's west edge and the
key RAM's halo, and a state region of 16.7 x 34.8 um beside the state RAM's pins (``regions.tcl: 2607 cells
of the state unit in state_region``). The 169 pins sit on every third M5 track, centred on the south edge.
The views' pin shapes and outline are those of the first set (the final abstract's pins compared equal to the
bank's pins in a placement of the derivative top), since pins.tcl and the outline never changed.

Port budgets
------------

Until the derivative top existed, the bank used the released budgets (run 1). The budgets were then measured
twice with ``make bank16-budgets``: first on the derivative top's placement of the working outline, with
``BANK16_BUDGET_STAGE=4_cts`` and wires estimated from the placement (``flow/bank16/top_estimate.tcl``), on a
clock tree that the top's own clock tree stage built by hand on a copy of that placement
(``build/flow_bank16/budgets/top16_work``), and then on the routed derivative top before its eco (the default
stage, ``6_final``). The released top was measured by hand with the same scripts, at its clock tree stage and
routed. The estimated parasitics leave the top's tie nets out, so the script gives
them wires of no capacitance.

The same measurement on the released top reads 35 to 50 ps above the released bank's maximum budgets on
the request inputs (request data 635.1 ps less credit against 585 ps on the routed top before its eco),
because the released top was timed against the bank's views and spends the bank's slack. An absolute figure
therefore does not compare with a budget, and the released top was measured the same way at the same stage
to find what changes. A bound changes only where the derivative's figure, less the excess that the released
top shows over the same budget, is tighter than the released bound, by a margin of 5 ps on maximums and
10 ps on minimums, rounded outward to 5 ps.

==========================  ===============  ===============  ===================  ==============
Ports                       Released top     Derivative top   Released budget      Derivative
==========================  ===============  ===============  ===================  ==============
``req_valid``, command      469.5 / 86.5     436.2 / 56.4     435 / 45             435 / 45
request data                635.1 / 67.4     609.9 / 56.7     585 / 40             585 / 40
``req_qlocal``              603.7 / 67.5     550.6 / 61.4     565 / 55             565 / 50
``rst_n``                   401.3 / 124.3    325.2 / 46.3     400 / 70             400 / 35
``scan_in``                 \- / 49.0        \- / -5.7        400 / 0              400 / -20
``req_ready``               512.3 / 41.3     502.3 / 27.5     540 / 25             540 / 15
``vrd_*``                   465.7 / 4.0      482.7 / 15.2     480 / 30             490 / 30
``cmd_*``                   426.7 / 15.4     457.4 / 31.9     450 / 20             465 / 20
``drn_*`` outputs           245.1 / -77.2    262.9 / -44.3    300 / -50            300 / -50
``init_done``               367.5 / -12.8    401.9 / 25.7     465 / 20             465 / 20
``scan_out``                531.0 / 21.7     507.0 / 3.9      565 / 30             565 / 10
==========================  ===============  ===============  ===================  ==============

Figures in ps as "latest less credit at SS / earliest at either corner", worst bank. The routed tops are the
released top's base layout and the derivative's base layout built on the views of run 10. ``drn_ready`` and
``scan_en`` keep their released budgets. ``constraints/dbc_bank16.func.sdc`` sources the released bank's
constraints and sets the changed bounds again, ``constraints/dbc_bank16.shift.sdc`` does the same for the
minimums, and the port table of ``signoff/dbc_bank16.toml`` gives the same values.

On the placed derivative top (placement estimate against the released top's clock-tree database measured
the same way), the request inputs arrived no later than in the released top (``req_valid`` 3.9 ps earlier,
request data 0.1 ps later, ``req_qlocal`` 4.6 ps later), while the verdict left 70 to 80 ps later, through
the wider response multiplexer with slews of 150 ps that the top had not yet repaired. Runs 2 to 11 used
budgets from that measurement, in three versions (below). The corner banks' request inputs did not lose budget
against the released top in either measurement.

Runs
----

Setup at SS and hold at FF from ``make bank16-timing`` on the final database with its own parasitics; the
sign-off figures from ``signoff run signoff/dbc_bank16.toml --only slack,clocks,electrical`` on the same
layout. Budgets A: from the placed top, every bound measured directly (request data 605, ``req_qlocal``
595, ``req_valid`` 465 ps). Budgets B: the same measurement against the released top's at its clock-tree stage
(request data 595, ``req_qlocal`` 575, ``req_ready`` 560, verdict 565, command 480 ps), with direct minimums,
the drain outputs at -80 ps and ``init_done`` at 0 ps in B1, released minimums for both in B2. Budgets C: the
table above.

====  =========  ==============================  ===============  =============  ========  ======  =======  ======
Run   Budgets    Change                          Flow setup       Sign-off       Hold      SLVT    Placed   Route
                                                 WNS / TNS        setup / hold   buffers   share   cells    DRC
====  =========  ==============================  ===============  =============  ========  ======  =======  ======
1     released   released floorplan              +2.06 / 0        +3.4 / +10.1   375       13.0%   5,195    0
2     A          none                            -37.6 / -6,797   not run        501       13.7%   5,227    0
3     A          picker region, south-east       -29.1 / -1,660   not run        \-        14.5%   5,212    \-
4     B1         none                            -8.41 / -40.1    -3.75 / +8.4   452       15.6%   5,252    \-
5     B1         picker region, whole strip      DPL-0036         not run        \-        \-      \-       \-
6     B1         picker registers clocked late   -21.8 / -501     -13.1 / +6.2   \-        17.0%   5,249    \-
7     B1         clock wires priced on M5        as run 4         as run 4       452       15.6%   5,252    \-
8     B1         SLVT clock buffers              -7.11 / \-       -3.80 / +6.7   \-        18.4%   5,401    \-
9     B1         picker region, whole strip      -19.9 / \-       not run        \-        17.2%   5,158    \-
10    B2         none                            -7.68 / -44.9    -0.97 / +4.8   233       15.9%   5,004    0
11    B2         pointer region                  -8.50 / \-       -3.01 / +7.8   \-        15.3%   5,019    \-
12    C          none                            -0.03 / -0.03    +2.10 / +6.1   359       14.9%   5,188    0
====  =========  ==============================  ===============  =============  ========  ======  =======  ======

Placed cells are standard cells with the spares and without the taps. In run 5 detailed placement stopped
on 18 cells (DPL-0036), and run 7 gave the layout of run 4 again. Global routing of run 10 ended with an
overflow of 1 (M3), that of run 12 with none (the tightest spot at 102% at the top of the logic column).
Figures marked \- were not kept or not checked.

Causes and fixes
----------------

With the released budgets the tightest sign-off path already ran from ``req_valid`` into the picker::

  req_valid -> u_state.bit_from[6]  +0.0034 ns (run 1, func SS)

``accept`` (``req_valid`` and ``req_ready``) selects the next value of all 256 pending flags, the picker's
pointer and the drain credits in the cycle in which the request arrives. The pins are on the south edge and
the state region starts 116 um north of them, 24 um farther than in the released bank, and the input budget
counts from the mean register clock, which lies 10 ps after these ungated registers at SS and carries the
5% derates of a 160 to 200 ps tree without a common-path credit. Every run that failed, failed on port paths
by a few picoseconds, and which group failed moved with the clock tree from run to run.

Three changes of the arrangement were tried and dropped:

- The picker's whole fan-in cone (1,866 to 1,903 cells, about 270 um2) in the rows below the key RAM (runs 3, 5, 9). The
  accept paths gained about 17 ps, but the stage-3 input register and the verdict registers left those rows
  for the logic column and lost more, and a region over the whole strip overlapped the ready register's
  region, which stopped detailed placement.
- The picker's pointer and credit registers (35) behind their own clock buffers, about 20 ps late (run 6).
  The mean moved with them, and the accept paths into the admin unit failed by 13 ps.
- The pointer and credit registers with their cone (124 cells) in the lowest eight rows of the state region
  (run 11). The flow read +3.6 ps on them, sign-off -1.5 ps, and the request data inputs failed instead, with
  a hold buffer on each (``req_peer[3] -> stage3_peer[3]`` -3.0 ps, 20.7 ps of it in ``hold3390``).

Pricing the clock wires on M5 before the tree changed nothing, since the router's tree builder prices trunks
by their layers already. SLVT clock buffers shortened the earliest arrival from 165 to 135 ps, but widened
the tree's skew from 15 to 42 ps and the slew at a register to 101 ps, for the same sign-off figure, and were
not kept. Budgets A and B came from a top that was placed but not repaired, and their request and output
bounds were 10 to 80 ps tighter than the routed derivative top needs. With the budgets from the routed top
(run 12) the bank meets setup and hold at sign-off with the released floorplan::

  PASS  slack        36 of 36 items passed
  PASS  electrical   13 of 13 items passed
  PASS  clocks       10 of 10 items passed
  figures: period_ns=0.709 setup_slack_ns=0.002099 hold_slack_ns=0.006108

  req_valid -> u_state.g_pending[1].group_flags[6]   +0.0021 ns  func SS setup
  u_state.wr_d2_word[40]                             +0.0061 ns  func FF hold

Result
------

==================================  ===================  ===================
Figure                              Released bank        Derivative, run 12
==================================  ===================  ===================
outline                             29.808 x 127.44 um   25.92 x 151.2 um
setup at SS, sign-off               +13.7 ps             +2.1 ps
hold, sign-off                      +2.0 ps              +6.1 ps
flow setup at SS                    +9.94 ps             -0.03 ps (scan_out)
forwarding loop to the state RAM    \-                   +55.9 ps
clock latency, skew, port skew      \-                   158.7, 25.2, 14.2 ps
hold buffers                        295                  359
SLVT share                          15.6%                14.9%
placed cells, cell area             5,109, 776.5 um2     5,188, 780.8 um2
spare cells                         136 in 8 groups      153 in 9 groups (2.9%)
router violations                   0                    0
==================================  ===================  ===================

The released bank's flow setup and cell figures are those of the build in ``build/flow_bank`` read with the
same script, not its release run's.

Not checked
-----------

The power at the workload (12.0 mW at most) was not measured: the power check is part of the whole sign-off
run, which was not run. The flow's own report with default activity gives 13.0 mW at SS and 16.3 mW at FF,
the same as the released bank's build. Equivalence, DRC, LVS, the drop, the scan shift and the floorplan
check were not run on this layout. The flow's own final report misses by 0.03 ps on ``scan_out``, which
sign-off passes, so the flow gate would list it.

The margin is small. Setup at SS is +2.1 ps at sign-off against +13.7 ps in the released bank, and each run
moved the worst port path by up to 10 ps. The budgets come from the derivative top before its eco, on the
views of run 10. Measured again with the layout of run 12 under the same top, the verdict reads 545.4 ps at
``g_bank[14]/vrd_valid`` against 504.2 ps with the layout of run 10, while both layouts drive the pin with a
``BUFx2`` sized for the 4 fF load of the constraints. The verdict and command budgets must therefore be
measured again on the top built with these views. The south strip east of the logic column holds few cells,
so a stack moved south would bring the state region nearer the pins, but the arrangement was kept.

Derivative bank in its own shape
================================

The derivative's bank ``dbc_bank16`` keeps its outline (25.92 x 151.2 um), its RTL and its 169 pins on the
south edge, and gets a floorplan of its own in ``flow/bank16``. The trial layout kept the released bank's
stack, so the state region stood about 116 um from the pins, while ``accept`` (``req_valid`` and
``req_ready``) selects the next value of the 256 pending flags, the picker's pointer and the drain credits in
the cycle of arrival. Every run below used 4 threads, and each layout repeats exactly from the same inputs
(the final one was rebuilt from an empty build folder and gave the same DEF and netlist).

Floorplan
---------

The stack is turned round. ``flow/bank16/macros.tcl`` puts the state RAM just above a south strip of 40
rows (10.8 um) and the key RAM one halo below the core's north edge, both flush with the east edge and with
their pins facing west (R0). The 71 rows between them form a middle strip. The key RAM's read data pins, at
its south end, face the middle strip and the logic column, where the compare sits. Its address and clock
pins are at its north end, which only registered stage-3 fields and the RAM's own clock gate reach.

``flow/bank16/regions.tcl`` makes two regions. The state unit (2,599 cells) takes the rows beside the state
RAM, 16.7 x 34.7 um, between 11.4 and 46.0 um from the pins. The request stage takes the south strip below the
request pins (x from 11.1 um): the 98 stage-3 registers and the 12 gates that feed them alone. Its four
lowest rows stay outside it for the port buffers, because a region keeps every other cell out. The drain,
verdict and command registers stay free, and the placer puts them in the south strip and the middle strip.

The final layout (``doc/images/dbc_bank16.png``, written by ``make bank16-picture``) shows the key RAM at the
north edge, the state RAM above the south strip, and the logic column along the west edge.

Three of the flow's behaviours had to be met on the way. The macro step widened the RAM halos into soft
blockages of 7 um, which left 333.6 of the state region's 580 um2 and stopped global placement
(``GPL-0301 Utilization 116.727 % exceeds 100% in region state_region``), so ``regions.tcl`` removes them and
the halos of the cut rows remain. Timing-driven global placement dropped the buffers of 53 request inputs,
which sign-off fails (``port_buffers: 53 ports meet logic with no buffer or pad between``), so
``flow/bank16/post_global_place.tcl`` puts a buffer back on any such input and keeps every input port buffer.
The same hook places the RAM clock gates beside their clock pins before the spare groups go in: placed there
only at the clock tree stage, the key RAM's gate at the north end stood 46.5 um from a spare group.

The chain restitch after the tree stopped on one layout (``FLW-0983 restitch: the chain from scan_in ends
at net _0017_ after 558 flip-flops``): repair had buffered ``stage5_qlocal[0]``'s output for its 40
functional loads and left the scan link five repeaters deep, where the search stopped at four.
``flow/common/scan_stitch.tcl`` now searches eight deep. The released bank and top rebuilt with it give
their final DEFs byte for byte (``build/flow_bank``, ``build/top`` against the recorded build).

The request stage clocked late
------------------------------

The stage-3 registers capture a request whose data budget is set from the top, and the window between its
minimum and maximum is the narrowest of the bank's. The clock gate of the stage-3 group is clocked early in
the built tree, and the budget counts from the mean register clock without a common-path credit, so setup
on these inputs was short while hold had room. ``flow/bank16/post_cts.tcl`` gives the group's clock gate a
buffer of its own, from the tree level and of the buffer cell (BUFx2 to BUFx6f) that put the group's median
at least ``REQUEST_CLOCK_LAG`` (12 ps) after the registers' median, then runs the released bank's
post-tree steps. A lag of 25 ps failed hold at SS on the request inputs (-3.1 ps, ``req_peer[3]``), where
the minimum budget holds at every corner while the lag grows with the slow corner's delays.

Port loads and drivers
----------------------

``flow/bank16/port_loads.tcl`` (``make bank16-port-loads``) reads the routed derivative top (the eco layout)
with its parasitics and reports, for each output group, the largest pin and wire capacitance on a bank's
output net, and for each input group the driving cells, the weakest by drive strength and LVT before SLVT.
The constraints take the largest load and the weakest driver seen over the top's builds of this record,
in ``constraints/dbc_bank16.ports.sdc`` and in the port table of ``signoff/dbc_bank16.toml``.

==================  =============================  ====================================================
Ports               Constraint                     Measured on the derivative's eco top (largest, pass)
==================  =============================  ====================================================
``req_ready``       47 fF                          46.91 fF (30.46 pin, 16.45 wire), pass 2
``vrd_*``           37 fF                          36.14 fF (2.30 pin, 33.84 wire), pass 3
``cmd_*``           32 fF                          31.98 fF, pass 3
``drn_*``           32 fF                          31.73 fF, pass 7
``init_done``       28 fF                          27.66 fF, pass 5
``scan_out``        21 fF                          20.88 fF, pass 1
``req_valid``,      OR5x1 (SLVT)                   NAND2x1, OR5x1, INVx1, OR4x1 (SLVT) in different passes
``req_command``
``req_*`` data      AO221x1 (LVT)                  AO221x1 in every pass, the 4:1 multiplexer beside the bank
``drn_ready``       INVx1 (LVT)                    INVx1 in every pass
``rst_n``, scan     BUFx2 (LVT)                    BUFx2, the weakest of every pass
``clk``             BUFx4 (LVT)                    BUFx10 or stronger, but a BUFx3 at one bank in pass 5
==================  =============================  ====================================================

The port table takes drivers up to drive 8, and the top's clock drivers are far stronger than the BUFx4 but in
pass 5, so the clock keeps the BUFx4 of the released bank. Because the load is set before the mean clock
arrival is taken, the derivative's constraints no longer source the released bank's, which set 4 fF first. A
load set after that timed the verdict 31 ps early until the parasitics were read again (an OpenROAD session on
an early layout of this record).

Budget loop
-----------

Each pass: the bank's views (``make bank16-abstract``), the derivative top built on them
(``make top16-eco``), then ``make bank16-budgets BANK16_BUDGET_TOP_RESULTS=build/top16/results/asap7/inkberry_dbc/eco``
with the bank's final netlist and parasitics of that pass. A figure is the group's latest arrival at SS less
the common-path credit of its worst path, and the earliest arrival at either corner, in ps from the bank's
mean register clock (the method of run record "Trial bank for the 16-bank derivative"). A star marks a
figure outside the budgets of the bank whose views that top used. The first pass is the top built on the
trial bank's views.

=================  =========  =========  =========  =========  =========  =========  =========  =========  ========
Group              1          2          3          4          5          6          7          8          Final
=================  =========  =========  =========  =========  =========  =========  =========  =========  ========
request control    420/65     454*/55    461*/68    465/80     465/68     479*/77    454/74     473*/73    470/45
request data       595*/58    616*/51    615/60     618*/63    629*/47*   623*/58    616*/62    611/53     615/50
``req_qlocal``     565*/68    586*/65    585/67     588/70     577/47*    602*/77    589/72     573/66     595/55
drain ready        206/24     208/15     209/26     204/29     220/16     206/29     218/38     226/31     230/5
reset              359/57     377*/64    452*/141   425/83     402/50     420/137    402/59     434/72     480/45
scan in            -/3        -/-7       -/8        -/7        -/2        -/12       -/14       -/4        400/-20
ready              490/31     488/28     446/18     500/15     478/21     485/28     494/21     506/9      510/5
verdict            475/8*     497*/9     513*/0     499/6      495/12     497/5      494/-15*   511/-7     520/-10
command            439/33     438/36     465*/31    433/17*    455/35     450/21     458/19     441/34     475/5
drain              205/-55*   240*/-47   248*/-58   234/-55    308*/-47   246/-52    288*/-73*  327*/-62   255/-70
init               322/19*    337*/4*    366*/-22*  443*/-14   379/15     345/6      450/-16    470*/-18   470/-35
scan out           502/21     518*/18    497/22     525*/-5*   504/12     504/10     441/0      500/15     535/-20
=================  =========  =========  =========  =========  =========  =========  =========  =========  ========

The bank's budgets went from the trial's to the measured figures, rounded outward by 5 ps on maximums and
10 ps on minimums, and from pass 4 on to the envelope of all passes, as far as the bank closes with +10 ps.
The loop did not close. On the top built with the final views (pass 8) every group lies inside but three:

- ``drain``, 327 ps against 255 ps. Its figure moved from 205 to 327 ps over the passes, with the top's
  drain stage, whose clock gate enable ends the path (87 ps of setup in the library). The flat slack of the
  same path is +87.2 ps, so the figure carries the method's pessimism. The bank's drain outputs keep 40.7 ps
  at 255 ps in the flow, so they could not take 327 ps.
- ``req_valid``, 473.3 ps against 470 ps, and ``init_done``, 470.5 ps against 470 ps.

The request groups follow the bank. The top's repair stops at its own margin (8 ps in the eco), so where the
top's path limits, it spends what the bank's views show as slack, and the next measurement rises by the
bank's slack beyond that margin. The request data maximum went from 595 ps on the trial's views to 611 to
629 ps once the bank kept its +10 ps there. A budget contains the top's figure on such a group only while the
bank's slack on it, plus the method's pessimism, stays under the top's margin, which the aim of +10 ps does
not allow. Flat timing of the final pair (the bank's and the top's flow parasitics, ``scripts/flat_session.tcl``
with the top's functional constraints) gives, by bank port group, setup at SS from +37.1 ps (request data)
to +146.4 ps and hold at FF from +23.9 ps (drain) to +96.0 ps.

Passes 9 to 11
--------------

Pass 8 showed where the remaining misses came from. The drain group's figure belongs to ``drn_valid`` alone,
which ends in the top at the enable of its drain stage's clock gate, whose setup (87.4 ps) the data bits do
not see: on the same top the data bits needed at most 150 ps. In the bank, ``drn_valid`` had 101.7 ps of
setup at the drain group's 255 ps, the data bits 51 ps. ``drn_valid`` therefore took a budget of its own,
and the request control and ``init_done`` maximums took the measured figures rounded outward.

==========================  ===========  ===================  =================================
Budgets changed             Pass 8       Pass 9 (final)       Pass 11
==========================  ===========  ===================  =================================
request control             470          475                  475
``drn_valid``               255          330                  330
``init_done``               470 / -35    490 / -35            490 / -50
command                     475          475                  485
==========================  ===========  ===================  =================================

Pass 10 took request control back to 470 ps with the other changes of pass 9. The derivative top of this
job's spare fix (run record "Closure of the 16-bank derivative top") was then built on the views of passes 9,
10 and 11 (marked s). Figures as above, with ``req_qlocal``, ``drn_valid`` and the drain data bits apart. A
star marks a figure outside the budgets of the bank that the top was built on, and - a figure not kept.

=================  ===========  ===========  ===========  ===========  ===========  ==============
Group              9            10           9s (final)   10s          11s          Final budgets
=================  ===========  ===========  ===========  ===========  ===========  ==============
request control    463/123      457/127      467/106      475*/128     461/147      475/45
request data       614/109      627*/112     609/109      630*/115     612/99       615/50
``req_qlocal``     571/128      584/125      571/120      572/-        552/-        595/55
drain ready        209/59       208/57       223/69       218/60       207/69       230/5
reset              400/210      394/206      422/267      374/193      399/185      480/45
scan in            -/18         -/48         -/30         -/57         -/16         400/-20
ready              480/26       509/43       473/37       463/34       513*/32      510/5
verdict            497/8        466/15       472/1        485/11       506/-6       520/-10
command            458/50       429/50       477*/43      434/52       460/41       475/5
``drn_valid``      230/9        213/-8       233/-3       199/-7       204/-16      330/-70
drain data         180/-49      138/-44      121/-56      -/-45        -/-70        255/-70
``init_done``      411/-18      455/-16      393/-38*     460/-16      299/-17      490/-35
scan out           485/25       532/25       496/20       496/28       480/-1       535/-20
=================  ===========  ===========  ===========  ===========  ===========  ==============

========  =========================  ===============  ===============  ===============================
Pass      Bank, sign-off setup /     Bank flow        Top eco          Measurement against the bank's
          hold (ps)                  setup / hold     setup / hold     budgets
========  =========================  ===============  ===============  ===============================
9         +3.8 / +2.9                +2.0 / +4.7      +17.8 / +10.1    inside every budget
10        not run                    +11.6 / -0.8     +23.0 / +10.0    request data 11.5 ps over
9s        as pass 9                  as pass 9        +11.7 / +9.2     command 2.1 ps over, ``init_done``
                                                                       minimum 2.9 ps under
10s       +8.7 / -1.0                as pass 10       +17.6 / +10.1    request data 15.1 ps and
                                                                       request control 5.1 ps over
11s       +1.0 / -0.8                \-               +11.5 / +7.2     ready 3.0 ps over
========  =========================  ===============  ===============  ===============================

Pass 9 closed the loop on the top that it was measured against: every group lay inside its budget. The top
with the outside-in spares moved the command maximum and the ``init_done`` minimum out again by 2.1 and
2.9 ps. Pass 11 took those two as the rule above gives and failed hold in the bank, and pass 10 kept the
request control budget of pass 8 and failed request data at the top by 11.5 to 15.1 ps and hold in the bank.
Each rebuild of either level moved a group's figure by up to 15 ps, because the top's repair stops at its own
margin and spends what the bank's views show as slack, as found in pass 8. The bank of pass 9 is kept: the
loop is open on command (477.1 ps against 475 ps) and the ``init_done`` minimum (-37.9 ps against -35 ps) of
the final top, while flat timing of the two levels is the measure of the pair (run record "Release 2.0"). The
bank's setup at SS is +3.8 ps against the aim of +10 ps, limited by ``accept`` from ``req_valid`` into the
pending flags under the request control budget of 475 ps that the routed top needs, where arrangement b12 had
+15.6 ps under 470 ps.

Runs
----

Sign-off figures from ``signoff run signoff/dbc_bank16.toml --only slack,clocks,electrical`` in
``build/signoff_try``, flow figures from the final database (``make bank16-timing``).

====  ==========================================  ==============  =============  ========  ======================
Run   Arrangement and budgets                     Flow setup /    Sign-off       Hold      Cause
                                                  hold (ps)       setup / hold   buffers
====  ==========================================  ==============  =============  ========  ======================
a2    stack turned, state region only; loads and  +5.4 / +5.8     +10.2 / +4.8   \-        53 inputs without a
      drivers measured; data 610, qlocal 580                                               buffer
a3    input port buffers restored                 -4.6 / \-       not run        \-        stage-3 registers
                                                                                           47 um north
a5    request region; budgets of pass 1           +21.0 / +11.3   +18.7 / +10.8  \-        views of pass 2
a7    late request clock, BUFx2 (25 ps);          +4.7 / +9.0     +1.9 / -4.6    \-        hold at SS on the
      budgets of pass 2                                                                    request inputs
b7    lag 25 ps; budgets of pass 3                +11.7 / +9.3    +14.6 / -3.1   \-        hold at SS, as a7
b8    lag 20 ps; envelope budgets                 +11.0 / +4.4    +12.4 / +3.9   \-        key RAM gate 46.5 um
                                                                                           from a spare group
b9    RAM clock gates placed before the spares    +13.9 / +9.1    +18.5 / +1.6   \-        thin hold at SS
b10   lag 12 ps                                   +13.3 / +9.1    +16.5 / +5.5   114       init and drain loads
                                                                                           above the constraint
b12   loads of the envelope; earliest choice at   +15.9 / +3.2    +15.6 / +4.3   204       final
      or after the lag
====  ==========================================  ==============  =============  ========  ======================

Flow figures are slow-corner setup and the fast corner's hold of the final report, hold buffers from
``make hold-buffers16``; \- was not kept. Between a7 and b12 the request clock step chose its tap nearest the
target, and on b11 it took one 6.5 ps early (request data +2.9 ps in the flow), so it now takes the earliest
choice at or after the target.

Result
------

===================================  ======================  ======================
Figure                               Trial, run 12           b12
===================================  ======================  ======================
power at the workload, whole run     8.64 mW                 8.59 mW
state region from the pins           116 um                  11.4 to 46.0 um
setup at SS, sign-off                +2.1 ps                 +15.6 ps (``req_queue[10]``)
hold, sign-off                       +6.1 ps                 +4.3 ps
flow's final report, setup / hold    -0.03 / +6.3 ps         +15.9 / +3.2 ps
flow gate                            a row (scan_out)        passes with no row
output loads, input drivers          4 fF, BUFx4             21 to 47 fF, measured drivers
hold buffers                         359                     204
SLVT share                           14.9%                   17.5%
placed cells                         5,188                   4,960
spare cells, share, farthest cell    153 (2.90%), 21.6 um    136 (2.74%), 22.4 um
router violations                    0                       0
===================================  ======================  ======================

The whole sign-off run of b12 (``signoff run signoff/dbc_bank16.toml -j 4 --record``, ``build/signoff/dbc_bank16``)
ends ``SIGNOFF PASS dbc_bank16: 27 passed``, with these figures, which it wrote to ``runs/signoff.csv``::

  synth_cells=4085 cell_area_um2=759.44 wire_length_um=41234 power_mw=8.5927 period_ns=0.709
  setup_slack_ns=0.015578 hold_slack_ns=0.004285

The drop is 0.62% (4.36 mV) against the bank's 1.0%, the clock latency 155.4 ps with a skew of 29.8 ps and a
port skew of 19.4 ps, and 4,960 standard cells are placed. Synthesis reads the budgets, so its netlist has
4,085 cells against the trial's 4,132.

The top built on the final views ends its eco with ``eco round 1, routed and extracted: setup 5.03 ps, hold
10.06 ps`` and 0 router violations, from 3.58 and 0.15 ps before the eco. ``make check-flow-gate16``,
``check-spares16``, ``check-floorplan16``, ``check-vt16``, ``hold-buffers16``, ``early16``, ``equiv-bank16``
(equivalent, exit 0), ``check-scan16`` (2,304 bits through 24 chains), ``check-reset-x-netlist16`` and the
released product's ``top-check`` pass on these layouts.

Not checked
-----------

The budget loop is open on ``drain``, ``req_valid`` and ``init_done`` as above. The flat figures here use
the layout flow's parasitics, not the whole runs'. The derivative top's whole run, and with it
``check-flat-timing16``, ``check-clock-tree16``, ``check-hold-margin16`` and ``check-drop16``, were not run on
these layouts. The key RAM's clock pin is clocked 35 ps after its target lead (147.6 ps against 112.5 ps at
the clock tree stage), because it lies 150 um from the bank's clock pin. No path into or out of the key RAM
is critical. The request clock step's choice rests on placement parasitics and moves with the layout, as run
b11 showed.

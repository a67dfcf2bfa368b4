Interface of release 2.1
========================

Release 2.0 left ``inkberry_dbc16`` open on its two drop rows and the bank's port budgets open on the final
top. Both came from the interface between the bank and the top. This record gives the supply interface as
redrawn, the drop of both levels on it, and the port budgets made into a contract that both levels are built
against. Every layout ran with 4 threads (``make bank16-abstract top16-eco``). The final layouts were built
from the files of commit ``92900ca``, and their whole runs are recorded in ``runs/signoff.csv`` and
``runs/runs.csv``.

Supply pins on M6
-----------------

The bank's supply pins were its full-height M5 straps, and the top drew M6 straps over each bank to pick them
up. The sign-off drop check of the top feeds a bank's current into the grid at the centre of each pin shape,
so a bank's current entered at its mid-height, while the bank's own check fed its M5 straps along their
length. Neither is where the current crosses the boundary.

The bank now owns the M6 straps over its outline (``flow/bank/grid.tcl`` with the derivative's settings in
``flow/bank16/config.mk``): 0.544 um wide, VSS and VDD in turn every 5.4 um, across the bank's whole width and
joined to the M5 straps at every crossing. Its supply pins are those straps, 14 a net. The top's grid
(``flow/top/pdn.tcl``) finds by query that the bank's supply pins lie on M6, draws no M6 over a bank and joins
its M7 mesh to them. The 12-bank product keeps its M5 pins and the top's M6 straps.

The straps are centred 2.7 + 5.4k um above the bank's foot, where release 2.0's top drew them. The plan took
2.7 um as the strap's lower edge, for which the mirrored south row would have put every strap 0.544 um below
release 2.0's tracks, and it moved that row up by 0.54 um. In release 2.0's DEF the straps are centred at
those heights (the south row's first at y = 9.18 um over a row foot at 6.48 um). The bank is 28 pitches high
(151.2 um), so a set centred at 2.7 + 5.4k um is symmetric about its mid-height and the mirrored row puts
every strap on a release 2.0 track. No row moves, and the top's pins, placed clear of those tracks, keep their
places (``make check-abstract16``: the outline and all 1,932 pins equal release 2.0's).

The abstract writer blocks every occupied layer over the whole outline, which on M6 would leave the receive bus
and the other west-east wires no layer across the bank rows. ``scripts/strap_blockage.py``, an abstract step of
the derivative alone, replaces the M6 blockage by the 28 strap shapes, and the views' read-back checks it
against the pin shapes, with a bad input that blocks M6 over the outline.

Port budgets as a contract
--------------------------

In release 2.0 the port budgets closed on the top that they were measured against and opened again once the
top was rebuilt, since the top's repair stops at its own margin and spends what the bank's views show as
slack. ``constraints/dbc_bank16.contract.tcl`` now holds, for each port group, the latest and the earliest time
counted from the bank's mean register clock, the bank's clock insertion at SS and FF with a tolerance of
4.0 ps, and the pin capacitances and output transitions that bound the bank's boundary. The bank's constraints
in both modes read their budgets from it, and the budgets are release 2.0's.

``scripts/contract_view.py`` writes from the contract and the bank's port list a Liberty view of the bank for
each corner (``make contract-views16``). With period P, the top's uncertainties U and V, the insertion I and
its tolerance T, an input with latest time A and earliest a has a setup of P - U - (I - T) - A and a hold of
(I + T) + a - V, and an output with budgets B and b a late clock-to-output delay of (I + T) + P - U - B and an
early one of (I - T) + V - b, divided by the top's cell derates. The clock pin's tree path is I - T to I + T.
The top's layout flow, from synthesis through the eco, times the banks with these views, so that its own
check at a bank pin is the budget. Its whole sign-off run, flat timing, the clock tree check and the hand-off
views read the bank's real views and parasitics. ``make check-contract-view16`` times a small netlist of a
launch register, the bank view and a capture register and finds every setup, hold and arrival equal to the
formula's within 0.01 ps at both corners. Its bad inputs (a line not understood, a group without a value, a
port in no group, a view without the tolerance) fail.

``make check-contract16`` measures the final top's groups flat with the bank's netlist and the flow's
extraction, by the method of run record "Derivative bank in its own shape" (the latest time at SS less the
common-path credit of its worst path), and each bank's insertion, and fails unless all lie inside the contract.
The functional mode holds ``scan_en`` at 0, so the scan enable and the scan input's latest time are not timed
there. Its bad input tightens the request-control budget to 300 ps.

===============================================  ==================  ============================================
Pass                                             Insertion SS / FF   Result of ``make check-contract16``
===============================================  ==================  ============================================
top on release 2.0's bank, the contract's view   167.3 / 105.7       inside; the command maximum 474.8 ps
                                                                     against 475 ps
top on release 2.1's bank                        167.3 / 105.7       request control 479.5 ps, request data
                                                                     617.2 ps; every bank's insertion 134.8 to
                                                                     135.5 ps at SS
the contract's insertion from the bank built     135.1 / 80.0        every group inside; six banks' insertion
                                                                     138.3 to 140.0 ps at SS
the insertion centred on the measured spread     137.4 / 82.4        pass; the top's whole run failed the slew
                                                                     limit at 23 crossbar inputs on ``vrd_data``
the outputs' loads bounded in the view           137.4 / 82.4        pass (final top)
===============================================  ==================  ============================================

The bank with its own M6 straps has a clock insertion of 135 ps at SS in the top, 32 ps under release 2.0's
bank, so the top of the second pass balanced the banks' clock pins 32 ps too early and its request inputs
missed. The insertion of a bank also follows the slew that the top's tree gives its clock pin, which spread
it over 5.3 ps in the third pass, so the contract takes the centre of the measured spread. The view of the
fourth pass gave each output a fixed transition, so the top left a ``vrd_data`` bit driving eight crossbar
inputs unbuffered, and the real bank's output reached 352 ps of slew against the limit of 320 ps. The contract
now holds the load that each output group is built for (the loads of the bank's port constraints, which now
read them from the contract), and the view gives it as the pin's maximum capacitance, so the top buffers any
net beyond it. On the final top every group lies inside the contract:

=================  ==================  ==================  ==================  ==================
Group              Earliest SS / FF    Contract            Latest at SS        Contract
=================  ==================  ==================  ==================  ==================
request control    109.1 / 53.5        45                  435.9               475
request data       103.4 / 54.2        50                  590.0               615
``req_qlocal``     115.2 / 57.4        55                  549.1               595
drain ready        82.8 / 40.0         5                   204.2               230
reset              143.9 / 68.2        45                  428.3               480
scan in            -6.1 / -13.6        -20                 not timed           400
ready              28.8 / 19.7         5                   449.5               510
verdict            30.0 / 17.9         -10                 437.4               520
command            66.0 / 41.1         5                   402.3               475
drain data         -27.2 / -14.2       -70                 159.9               255
``drn_valid``      22.5 / 12.6         -70                 221.2               330
init               2.5 / -0.2          -35                 365.9               490
scan out           34.9 / 29.6         -20                 516.5               535
=================  ==================  ==================  ==================  ==================

The narrowest margins are the ``req_qlocal`` minimum at FF (2.4 ps) and the scan output's maximum (18.5 ps).
The banks' insertion is 133.8 to 136.0 ps at SS and 79.7 to 80.6 ps at FF.

Drop on the new interface
-------------------------

The bank's whole run feeds each net over its 14 M6 straps (42 pin shapes a net with the edge pieces of each
strap) and gives 0.74% on VDD and 0.61% on VSS, against 0.46% and 0.53% with the M5 straps fed along their
length. The M5 between two M6 crossings adds the 0.1 to 0.3 points that the plan estimated.

In the top's whole run each bank's current enters the top's M7 straps through the V6 vias over the bank, 56 or
70 a net on all 14 strap rows (``scripts/drop_entry.py`` on ``ir/NET.current.csv``). The largest share of a
bank's current that enters within 6 um of one point is 25.6% on VDD (bank 10) and 43.1% on VSS (banks 0 and 8,
at the VSS strap nearest the bank's mid-height, where the M7 strap at x = 9.18 um crosses it). In release 2.0's
run, 7.20 of bank 0's 12.96 mA (56%) entered within 6 um of its mid-height. The worst drop of each rail no
longer lies in a bank: VDD 5.41 mV (0.77%) at a clock buffer of the spine (111.56, 252.99), VSS 6.82 mV
(0.97%) in the north strip beside the receive channel (107.89, 339.66). The picture shows the VSS drop at every
cell's supply pin, blue the least and red the most (``scripts/drop_picture.py``).

.. image:: ../doc/images/inkberry_dbc16_drop_vss.png
   :width: 300
   :alt: VSS drop of the derivative's top in its whole run, the strips, channel and spine in colour

=====================================  ===============  ===============  =======
Check                                  VDD              VSS              Share
=====================================  ===============  ===============  =======
top, sign-off                          0.77%            0.97%            2.0%
top, sign-off, release 2.0             3.81%            3.71%            2.0%
bank, sign-off                         0.74%            0.61%            1.0%
own check, top grid                    0.98%            1.27%            2.0%
own check, both levels                 1.30%            1.20%            3%
=====================================  ===============  ===============  =======

Both ``tool:`` rows of the derivative's top left ``signoff/pending``. ``make check-drop16`` stays as the sum
over both levels, which sign-off does not judge. Its worst top-grid VSS point lies in the receive channel
between banks 3 and 4 of the north row: the clock buffer ``clkbuf_4_4_0_clk`` at (108.2, 314.8) um with
13.5 mV (1.93%) in release 2.0, a tap cell at the channel's west edge at (107.6, 330.5) um with 8.9 mV (1.27%)
now. The channel is 4.5 um wide between the halos and holds one VSS strap of M7 (x = 109.08 um). Why the
channel's rails drop more than the rest of the grid, and why the new interface lowered them, was not found,
so this item of the plan stays open.

Whole runs
----------

=====================  ==========================  ===================  ===================
Figure                 Limit                       ``dbc_bank16``       ``inkberry_dbc16``
=====================  ==========================  ===================  ===================
verdict                                            SIGNOFF PASS (27)    SIGNOFF PASS (30)
setup at SS            0 ps                        +9.3 ps              +23.8 ps
hold at SS and FF      0 ps                        +7.1 ps              +3.8 ps
flat setup; hold       0 ps                        \-                   +24.0 ps; +3.8 ps
power                  12.0 mW; 225 mW             8.58 mW              159.6 mW
hold buffers           450; 2,000                  193                  1,057
SLVT share             25%                         17.4%                22.4% (18.6% all)
spares                 1 to 3%, within 25 um       2.72%, 21.2 um       2.57%, 22.8 um
=====================  ==========================  ===================  ===================

The bank's setup margin is +9.3 ps against the aim of +10 ps, and its hold +7.1 ps against +3 ps. The
request-control budget was not set from a trial bank at the contract's other budgets (review S5), and no
attempt at the setup aim was made on this interface: both stay open. Flat timing's hold at FF, +3.8 ps, equals
the top's whole run; ``make check-hold-margin16`` passes.

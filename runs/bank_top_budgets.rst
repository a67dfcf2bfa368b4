Bank laid out with budgets from the routed top
==============================================

The bank was laid out again from synthesis to GDS and views (``make bank-abstract``) on the RTL of
d64daef, which differs from the frozen RTL only by the drain overflow assertion that it removes, with
port budgets measured on the routed top (run record "Bank port budgets"), and then run
whole through the sign-off command with ``--record``.

Cause
-----

Every minimum input delay of the bank was 0 ps. At the top the request inputs come from the ingress
FIFO registers through the arbiters and the 4:1 multiplexers, and they reach a bank 50 ps or more
after its registers are clocked even at the fast corner. The bank's hold repair nevertheless padded
them with 250 buffers, and flat timing across both levels lost about 70 ps on the paths into the banks::

  -30.80  into  g_port[1].u_ingress_fifo.entry_valid_q[2]$_SDFF_PP0_/QN -> g_bank[7].u_bank/stage3_pidx[6]$_DFF_P_/D
  -25.78  into  g_port[3].u_ingress_fifo.entry_valid_q[2]$_SDFF_PP0_/QN -> g_bank[9].u_bank/u_state.group_from[6]$_SDFFE_PP1P_/D

The maximum budgets were short as well. The top delivers ``req_valid`` about 435 ps and the request
data about 585 ps after the bank's mean clock, against the 340 and 430 ps of the first split.

Fix
---

The functional constraints take the measured minimums and maximums, and ``req_qlocal`` gets a
budget of its own. The shift mode takes the same minimums, because hold does not depend on the period.
With 0 there, a partial sign-off run on the new layout failed hold in the shift mode::

  fail hold/shift/FF: -0.022264 ns (at least 0), req_queue[9] to stage3_queue[9]$_DFF_P_/D; 89 of 2218 endpoints miss

The layout now repairs setup to +15 ps (``SETUP_SLACK_MARGIN`` in ``flow/bank/cts.mk``), which is the
margin the bank is meant to keep at sign-off. In the run where it was added, every path except those
into the input register came out at +19 ps or more. The timing reports of ``make bank-timing`` also
count the hold buffers whose fan-in reaches an input port (``flow/bank/paths.tcl``).

Two other changes were tried on the input register and dropped:

- Balancing the clock tree's levels across the clock gates changed nothing. The tree builder already
  balances the gated branches.
- One clock buffer after the input register's clock gate, to move its registers toward the mean,
  gained only 3.5 ps on the request inputs, because hold repair then put 102 buffers back on them.
  It also took the scan chain's last register, which sits behind that gate, to -19.5 ps at
  ``scan_out``.

Results
-------

"Before" is the layout of RTL 2a9537f that the bank's previous whole run judged. Flow figures come
from ``make bank-timing`` on ``6_final`` with the layout's own parasitics, sign-off figures from the
whole run.

==================================  ==================  ==================
Figure                              Before              After
==================================  ==================  ==================
setup WNS, slow (flow)              +44.7 ps            +8.8 ps
hold WNS, slow / fast (flow)        +35.0 / +13.7 ps    +19.1 / +13.4 ps
setup slack (sign-off)              +53.4 ps            +11.2 ps
hold slack (sign-off)               +13.2 ps            +13.0 ps
hold buffers behind inputs          250                 6 (scan ports)
placed cells, taps included         6,195               6,256
standard cell area                  819.6 um2           825.3 um2
SLVT share                          1.4%                13.5%
router violations                   0                   0
flat setup into a bank, slow        -30.8 ps            +30.0 ps
flat setup out of a bank, slow      -13.6 ps            +6.4 ps
==================================  ==================  ==================

The worst paths at sign-off are::

  func SS setup  +0.0112 ns  req_qlocal[4] -> stage3_qlocal[4]$_DFF_P_
  func FF hold   +0.0130 ns  u_state.read_word_registered[24]$_DFF_P_ -> u_state.wr_d2_word[27]$_DFF_P_

The input register is clocked 21.5 ps before the reference register of the port budgets at the slow
corner, and its request paths are one input buffer, an inverter and a 2:1 multiplexer, all SLVT. The
setup slack therefore stays 3.8 ps short of the bank's +15 ps goal, and the loss moved between
``stage3_qlocal`` and ``req_ready`` from one layout to the next.

Flat timing of the final layout (``make check-flat-timing`` with the sign-off parasitics of both
levels, in a work folder of its own) passes on every path across a bank's edge. The worst of them at
the slow corner are::

   30.00  into    g_port[1].u_ingress_fifo.request_select_q[1]$_SDFFE_PP0P_/QN -> g_bank[8].u_bank/stage3_qlocal[6]$_DFF_P_/D
    6.38  out of  g_bank[0].u_bank/stage3_domain[5]$_DFF_P_/QN -> scan_out[0]
   22.89  out of  g_bank[9].u_bank/u_admin.req_ready$_SDFF_PP0_/QN -> g_port[1].u_ingress_fifo.entry_valid_q[2]$_SDFF_PP0_/D

Hold across the edges is at least +45.9 ps into the banks and +49.0 ps out of them at the fast
corner. The flat check as a whole still fails on the top's own paths (-47.3 ps at the slow corner),
none of which crosses a bank's edge.

Sign-off
--------

The whole run (``signoff run signoff/dbc_bank.toml -j 8 --record --out build/signoff/dbc_bank``, 15
minutes) judged the final layout and failed on mutants alone::

  FAIL  mutants      1 of 2 items passed, 742 s
          fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
  SIGNOFF FAIL dbc_bank (not signed off): 26 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Six mutants survive: four in the pending picker and its take and flush selection
(``rtl/dbc_bank_state.sv`` lines 219, 283, 289 and 341), one in the stage-5 clock gate's enable under
reset (``rtl/dbc_bank.sv`` line 200) and one that holds the state RAM's read enable high. They are
testbench work, and the layout does not change them. The testbench that the run read is the one of
0058fb3, which already has cases for the picker order. Every other check passed, among them bench, coverage
(lines 99.3%, branches 99.2%), gatesim, equivalence, crossings, DRC and LVS.

==========================  ====================
Figure (sign-off)           Value
==========================  ====================
setup slack, slow           +11.2 ps
hold slack, slow / fast     +17.4 / +13.0 ps
clock latency, skew         147 ps, 17 ps
port skew                   7.5 ps
power, workload window      17.16 mW (RAMs 14.88)
supply drop, worst rail     0.79%
placed cells                5,636
cell area                   807.2 um2
router violations, DRC      0, 0
==========================  ====================

With ``--record`` the run wrote its 17 main figures to ``runs/signoff.csv`` in place of the previous
run's. The drop and power are estimates, because the RAMs carry no power data of their own.

Not checked here
----------------

The scan shift through the chain and the four-state reset simulation were not run on this layout.

Rolled back
-----------

The top was laid out again on these bank views and on the frozen RTL, and its global routing stopped in the
south strip after the repairs that follow it (run record "Top level, clock tree and routing", section on the
south strip). The layout of the top that routed clean (run r5) had been built on the bank views of the earlier
budgets. With no time left for a floorplan change of the strip, the bank's constraints went back to the earlier
budgets (minimum input delays of 0 ps), the bank was rebuilt from the frozen RTL, and the top routed again with
0 router violations. Flat timing into the banks therefore keeps the hold buffers behind the bank inputs, and
that miss stays listed.

Top level, first placement
==========================

The top level was taken from its synthesized netlist (15,433 cells and 5,770 registers at ``NUM_BANKS`` = 12,
banks as black boxes) to a legal placement with ``make top-place``, and timed with ``make top-timing``. The 12
banks are the views of the routed bank that was laid out for 16 banks (25.056 x 138.24 um). They stand in for
the 12-bank bank until it is laid out, so every figure below rests on that abstract and on estimated wires,
and is an estimate. The die was 190.08 x 330.48 um: the planned width, and a height that leaves room for two
rows of the stand-in bank.

Floorplan as run
----------------

Six banks stand in each row, west to east, the north row in R0 and the south row in MX, about 5.4 um apart
inside the core. The strips are 6.48 um high and the spine takes the remaining 41.04 um. No row lies over a
bank or within 0.54 um of one. Ingress port p and verdict port p share the p-th quarter of the north edge.
The south edge carries, west to east, the scan inputs, reset and scan enable, the register port, the clock
at the middle, the egress port and the scan outputs. The receive bus pins lie on M6 on every second free
track over the two bank rows beside the spine, bit i at one height on both edges.

Global placement is steered by fences that are taken away once it ends: the ingress fifos, the 12 bank
arbiters, the register port controller and the drain root at the spine centre (78 um wide), the ingress and
verdict registers of each port in its quarter of the north strip, and the egress stage in the south strip.
After global placement the receive stage is placed bit by bit (input buffer, flip-flop and output buffer
together in the spine rows next to the bit's pins, the bits spread from west to east), and the eight top
chains (12 to 19) are stitched by location.

The supply grid has M1 and M2 rails in the strips and the spine, M7 straps over the whole die (a VDD and a
VSS strap every 5.4 um), M8 and M9 straps every 10.8 um with the M9 straps as the level's pins, and M6 straps
over each bank that take its M5 supply straps up to M7.

Runs that decided something
---------------------------

The first runs had 16 banks, a bank abstract written for the purpose, a trial netlist and the planned strips
of 12 um and spine of 25 um. Routability-driven global placement found the spine overfull and swelled its
cells, which pushed crossbar and fifo logic into the strips. Paths then crossed a bank row twice and the
worst slack was -1,259 ps. The strips need little room (the ingress and verdict registers take about 230 um2
of the 658 um2 that the north strip offers), so they were cut to 6.48 um and the spine grew to about 41 um.

The next misses came from where global placement put cells, not from logic. Repair cells made inside a fence
were left outside it, at its edge (the pop path ran from x = 141 to x = 62 and back), and receive bus buffers
whose pins lie over a bank were spread as far as the far strip. The fences now hold the netlist unchanged
during global placement and are removed before repair, and the receive stage is placed by script.

A large miss (-256 ps) went when scan enable was held at 0 during placement. With it free, 7,093 endpoints
missed setup before repair, against 1,199 with it held: scan enable has a 390 ps budget into about 6,000 scan
inputs, a path that the functional mode holds constant, and setup repair spent itself on it. The clock tree
hook frees scan enable again for hold repair, so that the chain links get their padding.

The ingress bank select (queue modulo 12) then missed by 82.6 ps. It was logic, not wire: after the 285 ps
input budget, fifteen SLVT cells computed and decoded the modulo in 447 ps, with slews under 65 ps. The RTL
now selects the bank from the registered queue, ahead of the fifo write.

=============================================================  ==========  ==========  ==============
Run (slow corner, ideal clock, estimated wires)                 WNS (ps)    TNS (ps)    Worst end
=============================================================  ==========  ==========  ==============
16 banks, trial netlist, spine 25 um, strips 12 um               -1,259      not kept    bank request
strips 6.48 um, spine about 41 um                                -648        not kept    bank request
flow netlist and constraints, scan enable free                   -420        not kept    receive out
routability swelling off                                         -341        not kept    receive out
setup repair after resizing, receive pins two tracks apart       -168        not kept    bank select
fences, released after global placement                          -217        not kept    receive out
receive stage placed by script                                   -155        not kept    egress
south pins reordered, clock in the middle                        -111        not kept    scan out
12 banks, bank views, LVT                                        -237        -21,141     bank select
SLVT allowed in repair                                           -256        not kept    bank select
scan enable held at 0 in the flow                                -9.9        -33         bank 5 scan in
same flow, later netlist and bank views                          -82.6       -1,469      bank select
bank select after the ingress register, M7 straps every 5.4 um   -31.1       -118        bank 5 scan in
=============================================================  ==========  ==========  ==============

The last run has 19,993 cells and 1,237 taps, 3,577 um2 of cell area without the taps, and 16.4% of the cells
in SLVT. Hold is -9.49 ps at the fast corner, with ideal clocks and before hold repair. Its worst ends are the
banks' ``scan_in`` pins (-31.1 ps, from the south edge to the banks under the 390 ps input budget, against a
setup arc that the bank's view gives ``scan_in`` in the functional mode), bank 6's ``req_valid`` (-15.9 ps)
and ``scan_out[0]`` (-12.1 ps).

Grant and pop
-------------

In the last run the worst path from the fifo head state through a bank arbiter back to the fifo pointers
meets with 46.5 ps to spare. In the run with scan enable held, which had the same structure, it read::

  g_port[1].u_ingress_fifo.request_select_q[4]/QN          60.93
  g_port[1].u_ingress_fifo._1222_/Y (OA331x1)              172.60
  u_request_xbar.g_bank[2].u_arbiter._059_/Y (AO33x2)      280.11
  u_request_xbar._3455_/Y (OR3x2, pop)                      504.48
  g_port[0].u_ingress_fifo.entry_valid_q[0]/D               616.57   slack 42.39

From the fifo heads to the bank request pins the worst slack is -8.2 ps (``req_valid`` of bank 6).

Congestion and supply
---------------------

Global routing of the last placement (``make top-congestion``) ends with overflow on 1.1% of the die, at most
three tracks over and 110% at the tightest gcell, all of it west-east on M2, M4 and M6 in the spine::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  M2              569093        120664           21.20%             3 /  0 / 1723
  M4              522872        162008           30.98%             3 /  0 / 2996
  M6             1031011        219957           21.33%             2 /  0 / 4475
  M7              859659        176274           20.51%             0 /  2 / 106

Drawn over the floorplan (``build/top/congestion_3_place.png``), the overflowing gcells form north-south
stripes under the M7 straps between x = 50 and x = 145 um, where the spine is densest. Each strap's stacked
vias down to the M2 rails block an M4 and an M6 track at every rail of its net. Over the banks M6 stays at
about a fifth of its tracks.

The strap pitch is set by the supply drop. The flow's static analysis (typical corner, default activity,
39 mW in the top's cells, the banks' own power not included) gave:

=============================================  ==============  ================================
M7 straps (one net), M8 and M9 straps           Drop on VDD     Overflow after global routing
=============================================  ==============  ================================
every 10.8 um, every 21.6 um                    3.25%           0.9% of the die (5,526 edges)
every 10.8 um, every 10.8 um                    2.30%           not routed
every 5.4 um, every 21.6 um                     1.50%           not routed
every 5.4 um, every 10.8 um                     0.95%           1.1% of the die (9,631 edges)
=============================================  ==============  ================================

The first three rows were measured on the placement of the netlist before the bank select moved, the second
and third with the grid rebuilt on it (the fourth grid read 0.96% there). The last row is the last run, whose
drop on VSS is 0.91%. The top's share of
the drop is 1.5%, so the last grid stays, and the overflow is left for the routing stage.
Both figures are estimates: the banks' current will add to the drop in M7 to M9, and the workload's activity
will replace the default.

Outline
-------

In the last run the top's cells take 3,613 um2 (taps included) and each bank 2,458 um2 of cells and
memories at placement, 33,109 um2 in all. At 58% and 1.6:1 that gives a die of 188.9 x 302.2 um. The pair
in the settings stays at 190.08 x 330.48 um until the 12-bank bank has its size, because two rows of the
stand-in bank (2 x 138.24 um) leave only 25.7 um of 302.2 um for the strips and the spine. With the planned
bank of about 127 um, the spine would be about 35 um, narrower than the 41 um on which these runs already
overflow.

A trial at the planned outline, with a bank abstract of the planned size written for the purpose (30.888 x
127.44 um, the bank views' pins and timing) and a die of 190.08 x 304.02 um, left a spine of 36.2 um and
banks 0.36 um apart. It placed with -26.5 ps of slow setup, but global routing overflowed on 5.3% of the die,
133% at the tightest gcell (``build/top/trial127/congestion_3_place.png``). Besides the west-east stripes in
the spine, M7 over the banks next to the spine centre ran out of tracks (3,054 overflowing edges on M7,
against 106 on the 41 um spine), where the nets of the spine centre climb over the banks. The outline of the
plan therefore needs less west-east traffic at the spine centre, or fewer supply straps there, before it routes.

Checks
------

``make top-check`` passes outline, bank rows, orientation, keep-outs, pin sides, north pin order, receive bus
heights, scan chains (5,770 of 5,770 top scan flip-flops in chains 12 to 19, banks 0 to 11 on their own
chains) and routing layers, and fails aspect (1.739 for 1.6) and utilization (52.7% for 58 +- 3%), as it
should on the stand-in die. On a copy of a placed DEF with bank 3 turned to MX it failed macro orientation,
and on a copy with one receive output pin moved by two tracks it failed the receive bus heights.

An early sign-off run on a placed DEF passed the tap rule. Its constraint checks could not run, because the
top's configuration does not yet name the bank's views; with them named in a trial configuration,
``constrained`` (19 items) and ``exceptions`` (3 items) passed. ``sdc`` first asked for a typical view of the
bank, which the bank flow does not write yet; with the slow view standing in for it, ``sdc`` failed its derate
item (5% on the banks, where a block with only a typical view needs 10%).

Not done
--------

A first clock tree was built on an earlier placement to try the hook: latency 164 to 328 ps and 165 ps of
skew over 5,830 sinks, after which slow setup was -84.4 ps and hold -44.3 ps (slow) and -36.0 ps (fast). The
tree is not balanced against the banks' own insertion delay yet, and this record does not judge it. No
routing was run. The grid's via spacing between M6 and M7 and between M8 and M9 is not yet checked by the
router or the DRC deck.

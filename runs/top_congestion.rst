Top level, congestion at the working outline
============================================

The top level was placed and globally routed at the working outline of 190.08 x 304.02 um, with twelve banks of
30.888 x 127.44 um (a stand-in abstract with the bank views' pins and timing) and, in the last rows, the bank's
own views at 30.672 x 127.44 um. Each row below is ``make top-place top-congestion`` on the same netlist
unless the row says otherwise. The judge is global routing of the placed design. Two of the router's own figures
are given with the overflow: the share of the die that asks for more than detailed routing can fill, and the
fill of the tightest area. All figures rest on the bank abstracts and on estimated wires.

Cause
-----

With the floorplan of the first placement (receive stage spread along the spine, spine centre fence at half
density), global routing overflowed on 9.7% of the die. The overflowing gcells lay in the spine between x = 45
and 150 um, west-east on M2, M4 and M6, and on M7 over the banks right above and below that stretch::

  M4              245701        164806           67.08%             3 /  0 / 6430
  M6              930385        273949           29.44%             3 /  0 / 8378
  M7              793442        299547           37.75%             0 /  3 / 5195
  [INFO GRT-9011] Tightest area (104.9, 169.9) (107.2, 172.1) um: 145% of what detailed routing can fill

The nets in the overflowing gcells were traced to their drivers. West-east, they were the fifo storage and
read multiplexers, the head buses into the request crossbar, the drain buses from every bank to groups that
sat anywhere, and repair buffers on the receive bus. North-south over the banks, nearly half of the entries
were receive bus bits: each bit ran on M6 over a bank row and dropped on M7 into the spine to its flip-flop,
and 1,154 such drops crossed the spine's edges, most of them where the crossbar climbs out of the spine. The
spine held 51% of its rows in cells while the south strip held 8%.

Fix
---

The receive stage was moved out of the spine. Its pins lie over the south bank row on every free M6 track from
the row's foot upwards (7.5 to about 50 um), bit i at one height on both edges, and its 577 flip-flops with
their buffers stand in slots two rows high in the south strip (``flow/top/receive.tcl``). The spine's cells
fell from 51% to 46% of its rows, and the south strip rose to 45%.

The drain arbiter now groups banks by column pair across the spine, so only three group outputs run along the
spine to the root. This removed 53,000 um of wire (728,257 to 675,143 um at the same floorplan).

The M7 straps are 0.288 um wide instead of 0.544, at the same 5.4 um pitch. That gives 12% more M7 tracks
over the banks. ``tapcell`` is given the bank halo of 0.54 um, because its own margin of 2 um had removed six
more rows on each side of the spine.

Global routing takes 10% of the tracks off M6 and M7 and 25% off M2 to M5. M6 and M7 carry no pins, and over
the banks only the supply straps block them, which the router already sees as obstructions. The table keeps
25% on every layer so that its rows compare. With 10% on M6 and M7, the last floorplan reads 1,117 overflowing
edges instead of 7,891.

=================================================  ========  ==========  ==========  ===========
Run (global route of the placement)                 Tightest  Die > 100%  Overflow    Wire (um)
=================================================  ========  ==========  ==========  ===========
first floorplan at the working outline              145%      9.7%        25,069      740,909
M3 and M4 straps gather the rails                   142%      10.5%       25,906      798,948
receive flip-flops at both spine ends               141%      8.5%        14,993      768,822
each bank's multiplexer fenced beside its pins      143%      11.5%       43,781      818,729
spine ends, direct grid, tapcell halo               137%      8.0%        21,782      728,257
same, drain groups by location (new RTL)            131%      5.7%        15,396      675,143
receive stage in the south strip, bank views        133%      2.6%        7,891       727,645
=================================================  ========  ==========  ==========  ===========

Rows three and four were tried and not kept in the form shown. The gathering grid (row two) removed the via
stacks from every rail to every M7 strap, but the router's capacity hardly changed and the supply drop rose to
2.4%. A fence for each bank's request multiplexer beside its pins (row four) stretched the fifo head buses
along the whole spine and doubled the overflow. A wider spine centre fence (density 0.4 instead of 0.5) gave
more wire and more overflow than row three (19,086 edges).

After the clock tree, the repairs that follow global routing put 11,153 buffers on nets into and over the
banks. None of them answered a limit that sign-off holds, and global routing then overflowed on 22% of the die.
That repair is now left out (``tools/top_routing.tcl``), after which it added 364 buffers and the routed design
had no router violations.

Supply drop
-----------

The strap pattern was chosen by the flow's static drop estimate (``make top-drop``: typical corner, default
activity, the top's cells only, 0.7 V). The top's share of the drop is 1.5%.

==============================================  =======  =======
Grid over the spine and the banks               VDD      VSS
==============================================  =======  =======
M7 straps 0.544 um, vias from every rail         0.89%    0.95%
M3 and M4 straps gather the rails                2.43%    2.46%
M7 straps 0.288 um, vias from every rail         1.00%    1.12%
==============================================  =======  =======

The last row is the grid as built, on the last placement. The banks' current is not included, and the
workload's activity will replace the default at sign-off.

Not checked here
----------------

The stand-in abstract and the bank views differ in width by 0.216 um. The overflow figures are those of global
routing alone. Detailed routing of the last floorplan is recorded with the clock tree and routing runs.

Top level, clock tree and routing
=================================

The top level was taken from a clean build through synthesis, placement, the clock tree, global and detailed
routing and the final views with ``make top-final`` (``make top-route`` stops after detailed routing). The
twelve banks are the bank's own views (30.672 x 127.44 um, 169 pins) and the outline is the working one,
190.08 x 304.02 um. The floorplan is the one recorded in the congestion record of the top level. Timing below is
the flow's own, with the parasitics that the final step extracts, and is not sign-off's.

Clock tree
----------

The clock enters at the middle of the south edge and the tree is built from there by ``clock_tree_synthesis``
with ``-max_skew 25``, after ``set_wire_rc -clock -layer M5`` (``flow/top/pre_cts.tcl``). The bank clock pins are
sinks like the registers, and the builder balances them against the 131 to 173 ps of insertion delay that the
bank's slow view gives (``min_clock_tree_path`` and ``max_clock_tree_path``)::

  [INFO CTS-0010]  Clock net "clk" has 6046 sinks.
  [INFO CTS-0901]  Latency 213.0 - 379.5 ps, skew 166.5 ps, largest slew at a register 38.9 ps, wire 14943 um
  [WARNING CTS-0928] By the timer the registers of core_clk lie 72.3 ps apart, over all ways and edges, derates included.

The low end of the latency range is the bank pins. The mean arrival at the registers was 363 ps at the slow
corner after routing.

Hold repair runs once at both corners with scan_en free (``flow/top/cts.tcl``). In the first tree it put in
4,511 buffers and stopped at its limit, 2,940 of them in strings. The links of the top's chains joined
flip-flops behind different clock gates, whose branches part near the root (fifo entry 4 to entry 2 of one
port, 34 ps apart). The top's chains now take the flip-flops of one clock gate together
(``flow/top/scan_stitch.tcl``), after which hold repair needed 2,386 buffers and left hold met.

Scan inputs into the banks
--------------------------

After the first tree the worst setup path ran from ``scan_in[5]`` to bank 5's ``scan_in`` (-101.6 ps). The port
budget counts from the mean arrival (425 ps then) while the bank pin is clocked at 207 ps, earlier by the bank's
insertion delay, which left about 75 ps for a route of 290 um across the south bank row and the spine. In the
functional mode scan_en is held at 0, so no scan flip-flop takes SI, and the functional SDC now cuts the setup
check from ``scan_in`` (hold stays). The reason stands above the exception in the SDC. Its proof is the
equivalence run of the final netlist against the RTL with scan_en at 0, which was not run here.

Routing
-------

Global routing takes 10% of the tracks off M6 and M7 and 25% off the lower layers. Before detailed routing the
flow's repair of the global routes put 11,153 buffers on nets into and over the banks, to sharpen edges that
neighbours might throw, and global routing then failed::

  [INFO RSZ-9972] Found 4908 net(s) into or over blocks that need sharper edges.
  [INFO RSZ-0038] Inserted 11153 buffers in 9392 nets.
  [WARNING GRT-9012] 22% of the die asks for more than detailed routing can fill, up to 302% near (102.6, 6.8) um.

No limit that sign-off holds asks for these cures, so they are turned off before global routing
(``tools/top_routing.tcl``). The repair then added 364 buffers and resized 290 cells, and detailed routing went
from 14,961 violations in its first pass to none in its seventh.

=================================================  ==========  ==========  ==========  ========
Stage (slow corner setup, hold at both)            WNS (ps)    TNS (ps)    Hold (ps)   Router
=================================================  ==========  ==========  ==========  ========
first tree, scan_in into banks timed                -101.6      not kept    -10.3       not run
gate-grouped chains, cures on, stand-in bank        -108.9      not kept    +1.9        GR failed
bank views, cures off, routed and extracted         -40.7       -2,237      +7.3        0
=================================================  ==========  ==========  ==========  ========

The routed design has 26,032 cells without fill and taps. Hold is +12.3 ps at the slow corner and +7.3 ps at the
fast corner. The worst setup ends are receive bus outputs (``rx_out_data[139]``, -40.7 ps), the bank request
pins (``g_bank[7].u_bank/req_pidx[6]``, -31.5 ps) and receive flip-flop inputs (-30.3 ps). The receive
flip-flops stand in the south strip and are clocked about 30 ps after the mean arrival, because the strips are
reached through the spine centre. Their outputs then drive up to 188 um of M6 to the east edge::

  393.11 ^ u_rx_stage.rx_out_data[139]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  463.81 v u_rx_stage.rx_out_data[139]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
  535.44 ^ u_rx_stage._0718_/Y (INVx2_ASAP7_75t_SL)        slew 232 ps
  665.01 ^ rebuffer25113/Y (BUFx3_ASAP7_75t_SL)
  692.92 ^ rx_out_data[139] (out)                           required 652.23

The flow's drop estimate on the routed design read 7.3 mV on VDD and VSS (1.04% of 0.7 V, typical corner,
default activity, the banks' current not included).

SLVT share
----------

28.7% of the routed top's cells were SLVT (7,484 of 26,032), over the specification's 25%. Most were put in by
setup repair chasing the misses above: 1,948 repair buffers, 1,187 rebuilt cells and 1,674 cells of the request
crossbar. Before detailed routing the flow now swaps SLVT cells whose worst path keeps at least the margin back
to LVT, the most slack first (``flow/top/pre_detail_route.tcl``). The LVT cell has the same footprint, so the
global routes stand, and clock cells are left alone. The slack is taken from the placement estimate, because
the global routes do not stay in the database between steps. ``repair_timing -recover_power`` was tried first
and changed no cell. In a trial of the same flow::

  [INFO FLW-0961] SLVT cells before recovery: 7484 of 26032, aim 6117
  [INFO FLW-0962] margin 120 ps: 678 cells back to LVT, 6806 SLVT of 26032
  [INFO FLW-0962] margin 80 ps: 1367 cells back to LVT, 6117 SLVT of 26032

The estimated worst slack stayed at -35.5 ps and the total went from -170.1 to -173.0 ps. Detailed routing of
that trial ended with no violations.

South strip on the frozen RTL
-----------------------------

A rerun from the floorplan on the RTL of commit d64daef and the bank views written after it (16,230 cells
synthesized) did not route clean. Its global routing read 139% at the tightest area (96.9, 6.8 um) and 7.0% of
the die over 100%, and detailed routing stopped after 36 minutes with 82 violations, all in the south strip
between x = 60 and 120 um (38 shorts, 15 end-of-line keep-outs, 9 cut spacings). The final extraction then
refused the layout (RCX-0577). The whole flow took 2,482 s on this run.

That stretch holds the south pins, which spanned x = 59 to 127 um at a pitch of 8 M5 tracks. In the congestion
report after the global routing repairs, the overfilled gcells of the strip were mostly horizontal, with a peak
between x = 60 and 100 um. A trial spread the south pins to a pitch of 12 tracks (x = 41 to 145 um). Its first
global route was better than the rerun's, but the repairs that follow global routing made it worse again, and
global routing then stopped::

  [INFO GRT-9011] Tightest area (96.9, 6.8) (99.2, 9.1) um: 134% of what detailed routing can fill; 5.4% of the die is above 100%.
  [WARNING GRT-1285] 1243 nets must cross the edge of the area from (33.1, 0.0) to (87.2, 6.8) um, but at these settings the router counts 1086 tracks across it, so the route can't finish.
  [ERROR GRT-0232] Routing congestion too high.

The pitch was then set back to 8 tracks and the flow run again from a clean build. Synthesis ran again in both
runs, because the bank's slow view had been written after the rerun's netlist (16,240 cells now). At the old
pitch, global routing also stopped, this time on the east half of the same strip::

  [INFO GRT-9011] Tightest area (102.6, 8.0) (104.9, 10.3) um: 138% of what detailed routing can fill; 6.9% of the die is above 100%.
  [WARNING GRT-1285] 1237 nets must cross the edge of the area from (71.2, 0.0) to (125.4, 6.8) um, but at these settings the router counts 1067 tracks across it, so the route can't finish.

The pins were therefore not the cause. In the last run's congestion report, 1,374 of the 1,738 overfilled
gcells below y = 6.8 um are horizontal, and of the 3,157 nets through them 129 run to south pins. The rest are
the receive bus ports (416 input and 316 output bits), 273 nets inside the receive stage and 1,791 unnamed
nets of synthesis and repair. After the clock tree the strip holds 3,971 cells: 1,155 of the receive stage,
906 hold buffers, 462 repair buffers, 841 port buffers, 244 of the egress port, 272 slew and length buffers
and 91 clock and chain buffers. The repairs after global routing then removed 1,479 to 1,825 buffers and put in
2,307 to 2,953, with receive outputs as their worst ends, and the strip ran out of horizontal tracks. Relief
needs room for the receive stage and its buffers outside the strip, or a taller strip. Neither was tried.

=======================================  ==================  ==================  ==================
Run (frozen RTL, 4 threads)              first global route  after its repairs   result
=======================================  ==================  ==================  ==================
rerun, 16,230 cells, pitch 8             7.0%, 139%          9%, 137%, 8 edges   82 router violations
trial, 16,240 cells, pitch 12            5.4%, 134%          7%, 138%, 20 edges  global route stopped
rerun, 16,240 cells, pitch 8             6.9%, 138%          8%, 139%, 25 edges  global route stopped
=======================================  ==================  ==================  ==================

The shares are of the die above 100%, the tightest area, and the gcell edges short of free tracks. The trial
took 343 s and the last run 264 s up to the failure. The estimated worst setup slack after the repairs of the
global routes was -66.1 ps in the last run. After its clock tree, 4,145 of 24,402 cells (17.0%) were SLVT.

Open
----

Setup misses by 40.7 ps at the slow corner in the flow's timing, and by 25.7 ps in sign-off's (see the record
of the first whole sign-off run).

No layout of the frozen RTL has been routed. The global routes of the last run stop in the south strip, so
there is no final layout, timing or drop figure of this RTL.

The full flow from a clean build through detailed routing (``make top-route``, 4 threads) took 659 s: detailed
routing 354 s, global routing with its repairs 155 s, the clock tree with its repairs 62 s, placement 50 s,
synthesis, floorplan and the DEF writes the rest. The run shared the machine with a sign-off run of the bank.

Top level, hold buffers
=======================

The top's final layout of release 1.0 held 3,061 hold buffers among 25,195 placed cells, 2,678 of them on
the inputs of the receive stage and the ingress doorbell registers. Those registers sit behind ports whose
minimum input delay is 0 ps from the mean clock arrival, and the tree clocked them at the mean, so every
input needed its whole hold time from delay cells. At FF the hold check takes the capture clock late and the
reference register's clock early, so 5% of OCV on each side of about 185 ps of tree came on top of the
register's hold time and the 8 ps of uncertainty. A typical doorbell input of the final top at FF::

  169.9   reference register's clock, early        (input external delay 0)
  186.9   ing_data[5] through its input buffer      (BUFx2)
  185.5   g_port[0].u_ingress_port.push_doorbell[5]/CLK, late
  198.6   required: + 8.0 uncertainty + 5.2 hold
  -11.7   slack without its hold cells (three BUFx4 and a BUFx2), short of a 10 ps margin by 21.7

Two more causes doubled the count. The repair after global routing and the eco's repair pad every end
that meets the hold margin by a few ps more, so ends at 21 ps took cells as well. And ``BUFx2`` and
``BUFx4`` give 12 to 17 ps at FF each, so an input that lacked 40 ps took four.

Fix
---

1. Early clocks (``flow/top/early_clock.tcl``, sourced by ``flow/top/cts.tcl`` right after the tree).
   The registers matching ``EARLY_CLOCK_REGISTERS`` are moved off shared leaves onto copies of them, and
   the parent of each of their leaves takes its clock from higher up the tree, skipping the stages whose
   delay comes nearest ``EARLY_CLOCK_LEAD`` (24 ps at SS). A parent that also drives other leaves keeps
   them and a copy takes the member leaves. Buffers whose load changed are sized back to their former
   arrival, root first, and each lifted buffer is sized so that its registers lead by the aim. The four
   ingress data gates are lifted themselves and are never sized. The SDC is read only afterwards, so the
   port budgets' reference register is chosen on the moved tree.
2. Delay cells. ``HB3xp67`` and ``HB4xp67`` are freed for the top in ``flow/top/config.mk``; placement
   and the tree builder still do without them (``flow/top/no_delay_cells.tcl`` as the PRE hook of
   floorplan, global placement, resizing and the tree). The cells at FF and SS, slew 10 and 20 ps, 1 fF:

   ========  ==========  ==========  ============  ===========
   Cell      FF (ps)     SS (ps)     leakage TT    area (um2)
   ========  ==========  ==========  ============  ===========
   BUFx2     12.1-12.6   23.4-25.5   1,342 pW      0.073
   BUFx4     16.8-17.3   30.6-34.4   2,348 pW      0.102
   HB1xp67   13.5-13.9   27.0-28.1   503 pW        0.058
   HB2xp67   19.4-21.0   37.8-43.0   391 pW        0.073
   HB3xp67   25.8-29.1   49.3-59.7   370 pW        0.088
   HB4xp67   32.9-38.3   61.8-78.3   362 pW        0.102
   ========  ==========  ==========  ============  ===========

   One HB4xp67 gives what three BUFx2 give, for a ninth of their leakage. All cost about twice their FF
   delay in setup at SS.
3. Margins. The tree's hold repair and the eco keep 10 ps (``TREE_HOLD_MARGIN``, ``ECO_HOLD_MARGIN``), and
   hold repair pads no end that already meets it (``HOLD_REPAIR_OPTIONS`` from ``tools/top.mk``, taken
   into the eco by ``tools/top_eco.tcl``). The repair after global routing runs with a margin of -1 ps, so
   it mends only failing ends. On the routed top of run ``early7`` the eco's repair at 9 ps put in 944
   cells with padding and 160 without, and at 5 ps 420 and 35.

Margin measured
---------------

The flow's own hold slack at FF (its final database and extraction, both corners, its own SDC) was taken
end by end against sign-off's slack items (banks by their Liberty views) and against flat timing across
both levels (``scripts/flat_timing.tcl`` on sign-off's parasitics), at FF, over every end under 30 ps in
either view. Differences are sign-off (or flat) minus flow, in ps:

=======================  ===================  ===================  ===================
Ends                     release, sign-off    top_hold, sign-off   top_hold, flat
=======================  ===================  ===================  ===================
ingress inputs (D)       -10.5 worst, -8.4    -10.8 worst, -9.4    -8.8 worst, -7.4
receive inputs (D)       -9.7 worst, -4.7     -7.7 worst, -3.9     -8.5 worst, -4.6
other D                  -10.2 worst, -0.6    -11.0 worst, -0.6    -9.1 worst, -0.6
scan hops (SI)           -5.3 worst, -0.4     -8.0 worst, -0.4     -6.1 worst, -0.3
=======================  ===================  ===================  ===================

The second figure is the median. The gap on the inputs comes from the clock tree: sign-off's extraction
put 8 ps more on the way to an ingress register than the flow's, and an input's hold check has no common
clock path to take back. At the 47 ends that repair left under 11 ps (most of them receive inputs), sign-off read at most
5.2 ps and flat timing 7.9 ps less than the flow. The 11.0 ps ends are the north strip's inputs
(``ready_q``, ``credits_q``, ``push_doorbell``), which keep 26 ps or more behind their HB4xp67.

Runs
----

Each run is a whole top flow with its eco on release 1.0's synthesis and bank views, ``THREADS=4``. The
results of release, early_c1, early7, early9 and top_hold are kept under ``build/runs/NAME``, the logs of
hb_all as well.

==========  ==============================================================  ============
Run         Change                                                          Hold buffers
==========  ==============================================================  ============
release     release 1.0                                                     3,061
hb_all      every HB cell freed: HB1xp67 replaced BUFx2 as port, load and   2,993
            setup buffer (1,969 in placement), the tree grew by 29 ps
early6      early clocks one stage up, at most 34 ps; HB3 and HB4 freed     1,740
            after the tree only; margins 10 and 5 ps with padding
early_c1    as early6 with the lead aimed at 24 ps                          1,960
early7      early6 with the margins (9 ps without padding, -1 after         950
            global routing): receive stage 35.2 ps ahead of the mean at
            SS, 0.2 ps inside sign-off's window
early9      early7 with the lead aimed at 24 ps                             981
top_hold    early9 with a margin of 10 ps                                   931
==========  ==============================================================  ============

Two other attempts were dropped before a whole run. Moving whole leaves up the tree onto the nets of weak
balancing buffers (``BUFx2``, ``BUFx3``) slowed everything else on them by up to 40 ps. A buffer put in
front of the receive stage before the tree, to be taken out afterwards, was copied and balanced by the
tree builder and made the whole tree 55 ps later.

Results
-------

Hold buffers by the kind of end their chain reaches, from the final DEFs:

====================================  =========  ==========  ========
Ends                                  release    early_c1    top_hold
====================================  =========  ==========  ========
receive inputs                        1,452      707         433
ingress doorbell inputs               1,226      563         358
other port inputs                     71         65          31
outputs                               67         387         0
bank outputs into the drain arbiter   128        128         43
scan hops (SI, SE)                    117        101         66
other                                 0          9           0
total                                 3,061      1,960       931
placed cells                          25,195     23,427      22,329
====================================  =========  ==========  ========

In top_hold the cells are 418 BUFx2, 1 BUFx2 SLVT, 17 BUFx4, 257 HB3xp67 and 238 HB4xp67. The 63 cells on
SI pins are few, 5 of them on hops from an early register to one at the mean, so the chains stay as they
were stitched. Sign-off's worst hold at FF is such a hop
(``u_rx_stage.rx_out_data[287]`` to ``u_reg_port.rdata_q[19]/SI``, +4.0 ps).

Sign-off items (``signoff run signoff/inkberry_dbc.toml --only slack,clocks,electrical -j 4``, folders
``build/signoff_runs/base`` for release 1.0 rebuilt and ``build/signoff_runs/top_hold``); every item passed
in both::

  top_hold  pass setup/func/SS: 0.023284 ns, ing_valid[2] to g_port[2].u_ingress_port.ready_q$_DFF_P_/D
  top_hold  pass hold/func/FF: 0.00401 ns, u_rx_stage.rx_out_data[287]$_DFF_P_/QN to u_reg_port.rdata_q[19]$_SDFF_PP0_/SI
  top_hold  pass port_skew/func/SS/core_clk: 0.027939 ns (at most 0.03545), u_rx_stage.rx_out_data[575]$_DFF_P_/CLK at 0.2689, mean 0.2969

.. list-table::
   :header-rows: 1

   * - Worst slack (ps)
     - release
     - top_hold
   * - setup, func, SS
     - +21.5
     - +23.3
   * - setup, func, TT
     - +116.7
     - +122.0
   * - setup, func, FF
     - +153.2
     - +156.1
   * - hold, func and shift, SS
     - +27.9
     - +13.5
   * - hold, func and shift, TT
     - +17.1
     - +8.3
   * - hold, func and shift, FF
     - +7.9
     - +4.0
   * - setup, shift, SS
     - +6,602
     - +6,599
   * - flat across both levels, setup at SS and hold at FF
     - +21.9 and +7.9
     - +22.6 and +2.8

Clock arrival from ``clk`` at the port groups, midway between early and late, from sign-off's registers
(``sink`` rows of the timing folders), as offsets from the mean of the top's 6,034 registers:

.. list-table::
   :header-rows: 1

   * - Registers
     - release, SS and FF (ps)
     - top_hold, SS and FF (ps)
   * - mean of all
     - 297.7 and 183.1
     - 296.9 and 184.4
   * - receive stage
     - -2.3 to +4.0 and -4.0 to +4.0
     - -27.9 to -18.6 and -19.6 to -8.9
   * - ingress doorbell
     - -2.8 to +2.2 and -5.7 to 0.0
     - -18.5 to -7.6 and -14.7 to -6.9
   * - ingress valid, ready and credits
     - -1.1 to +2.1 and -4.3 to -0.1
     - +1.9 to +10.2 and 0.0 to +1.9
   * - verdicts
     - -2.6 to +2.0 and -4.4 to +1.0
     - +1.7 to +10.3 and -1.5 to +1.8
   * - egress
     - -5.8 to +0.8 and -0.5 to +4.3
     - -2.2 to +1.0 and +3.0 to +7.1
   * - register port
     - -1.1 to +5.5 and -4.0 to +4.1
     - +2.2 to +9.9 and -2.1 to +5.4

The flow's final report (its own power estimate, default activity) read 34.4 mW before and 33.5 mW after,
leakage 0.748 and 0.684 mW, and a design area of 49,872 and 49,627 um2.

Own checks on top_hold: ``make check-flat-timing`` and ``check-clock-tree`` on sign-off's parasitics pass
(flat hold +2.8 ps at FF, port registers within 22.8 ps of the mean at SS), ``make top-check`` passes,
``make check-vt`` gives 18.3% SLVT at the top (19.4% before), ``make check-scan`` shifts 1,920 bits through
the 20 chains and ``make equiv-top`` proves the final netlist equal to the RTL. The committed scripts rebuilt
top_hold with the same final netlist.

Not run
-------

The whole sign-off was not run: drc, lvs, power, ir, routing, antenna, placement and the rest stand as in
release 1.0 and were not checked on this layout. The bank views are those of release 1.0. The margin of
10 ps does not cover the 11.0 ps measured at the north strip's inputs, which hold 26 ps or more today.

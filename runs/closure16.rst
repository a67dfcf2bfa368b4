Closure of the 16-bank derivative top
=====================================

The derivative top ``inkberry_dbc16`` carried 816 spare cells among 26,312 placed standard cells after its first
full pass, 3.10% against the specification's 1 to 3% (Inkberry-DBC Specification, section Spare cells and
metal-only changes). This record gives the cause and the fix, the derivative's own checks with the bad inputs
that they lacked, flat timing in both modes, and the mutant survivors taken to the equivalence tool. Every layout
run used 4 threads (``make bank16-abstract top16-eco``) on the derivative bank's views of commit ``6b11bea``.

Spare cells
-----------

The top places 8 named groups beside its units and then cover groups until every standard cell lies within
23 um of one (``SPARE_COVER_DISTANCE``, under the rule's 25 um). Each cover group went to the densest uncovered
area, so the last groups went to the cells left over at the ends of the strips. Of the first pass's 40 cover
groups, seven reached fewer than 60 cells:

=============  ====================  ===============
Cover group    Centre (um)           Cells in reach
=============  ====================  ===============
``cover_33``   203.30, 1.22          4
``cover_29``   31.18, 1.22           15
``cover_31``   215.80, 192.54        27
``cover_32``   87.11, 5.94           38
``cover_24``   160.19, 5.80          41
``cover_21``   107.59, 134.06        50
``cover_20``   59.30, 1.79           54
=============  ====================  ===============

The groups at the south corners cannot go. The scan pins stand under their bank columns, so their buffers reach
the corners of the south strip, and the rule needs a group within reach of them. The excess lay in the order:
densest first packs the spine and the receive channel loosely and leaves slivers between groups that each take
a group of their own.

With ``SPARE_COVER_OUTSIDE_IN`` (set for the derivative top only) each cover group serves the uncovered cell
farthest from the core's centre. It goes to the point of the rows within reach of that cell that reaches the most
uncovered cells around it, then the most in all, then the point nearest the centre, and it stands at most three
quarters of the reach (17.25 um) from the cell that it serves. The named groups, the composition of a group, the
rule and the bank are unchanged. The derivative top's clock tree is now built without inverters (see run 3
below).

=====================================  ==========================  ==========================
Figure                                 First pass, densest first   Outside in
=====================================  ==========================  ==========================
groups, named and cover                8 and 40                    8 and 29
groups by region: south strip, spine,  7, 21, 12, 8                6, 15, 8, 8
receive channel, north strip
groups reaching fewer than 60 cells    7                           3, all in the south strip
spare cells of placed standard cells   816 of 26,312, 3.10%        629 of 26,599, 2.36%
farthest cell, placed and final        23.62 and 23.62 um          22.49 and 24.44 um
setup and hold after the eco           +21.09 and +7.85 ps         +21.14 and +8.42 ps
router violations after the eco        0                           0
hold buffers                           1,070                       1,052
SLVT share of the top                  20.9%                       23.4%
clock tree: buffers, latency at SS     371, 179.4 to 360.7 ps      342, 180.4 to 361.3 ps
sign-off slack, clocks, electrical     pass, +32.7 and +5.6 ps     pass, +34.6 and +0.11 ps
port registers from the mean at SS     26.9 ps                     27.1 ps
=====================================  ==========================  ==========================

``make check-spares16`` passes on the new layout, so the open-items row of the share is no longer needed. The
farthest cell of the final layout (``rebuffer23307`` at (203.58, 171.31), from ``cover_12``) stands 0.56 um
inside the rule.

Five other arrangements were built through the eco:

====  ==========================================  =======  ==============  =============================================
Run   Arrangement                                 Groups   Eco (ps)        Outcome
====  ==========================================  =======  ==============  =============================================
1     most cells in all, up to the full reach     38       +16.77, +9.99   groups in threes within 2 um, each leaving a
                                                                           sliver beside the cell that it served
2     most cells around the served cell first,    33       +11.27, +7.10   final spacing 27.30 um: the eco moved
      up to the full reach                                                 ``output1855`` from (203.77, 1.75) to
                                                                           (204.61, 5.80), 23 um from its group's point
3     as 2, three quarters of the reach           37       -294.95, +7.44  tree with inverters, see below
4     as 3, tree of LVT buffers by ``-buf_list``  37       +18.01, +7.75   final spacing 34.32 um: ``hold28369`` at
                                                                           (217.46, 5.80), 21 cells beyond the rule
5     as 4, and the rows covered too, at points   41       +17.10, +4.00   2.63%, final 23.09 um; sign-off clocks fail:
      2 um apart on every fourth row                                       ``u_rx_stage`` 38.3 ps from the mean
6     as 5, tree without inverters                41       +12.68, +9.82   2.62%, final 23.06 um; sign-off clocks fail:
                                                                           ``u_rx_stage`` 39.4 ps from the mean
====  ==========================================  =======  ==============  =============================================

Run 3's tree had inverters at its first two levels (``clkbuf_1_0_0_clk`` and ``clkbuf_2_0_0_clk`` as
``CKINVDCx20``). The early clock takes the rising edge at every stage and stopped with no arrival there. With the
falling arrival taken instead, the port paths missed setup by 296 ps after the tree, because the port budgets
count from the rising arrivals too. The kept layout is run 3 with the tree built without inverters. Runs 5 and 6
covered the rows against hold buffers that the tree stage puts where no cell stood (run 4's ``hold28369``), and
their spacing held, but their trees came out about 40 ps later (latency 223.6 to 407.2 ps and 218.8 to 400.8 ps at
SS) and the receive stage's early clock then led the mean by more than the window of 35.45 ps. Run 4 used
``-buf_list``, which both tools read; the kept ``-no_inverters`` is the router's own option.

The 12-bank product does not set either switch. Rebuilt with ``make bank-abstract top-eco top-release`` from
this tree, its synthesized netlists, the bank's ``5_route.def`` and ``6_final.def``, the base top's
``5_route.def`` and ``6_final.def``, the eco's ``6_final.def`` and ``5_route.odb`` and the release change's
``6_final.def`` equal those of the same build of ``6b11bea`` byte for byte (``cmp``), which run record "Both
products from a clean clone" found equal to release 1.3's.

Own checks of the derivative
----------------------------

``make checks16`` and ``make check-faults16`` ran on the derivative's layouts of commit ``e9cd48a`` with their
whole sign-off runs (``CHECKS16_*`` variables), since flat timing, the clock tree, the hold margin and the drop
read those runs' parasitics and powers. On the new layout, ``signoff run signoff/inkberry_dbc16.toml --only
slack,clocks,electrical`` gave the top's parasitics, and the checks that read them ran with the bank's whole run
of ``e9cd48a``, whose layout the new build repeats byte for byte.

==============================  ===========================================================  ============================
Check                           Layouts of ``e9cd48a``                                       New layout
==============================  ===========================================================  ============================
flow gate                       bank -0.03 ps open as listed, top +20.8 ps                   the same bank, top +21.1 ps
floorplan of the placed top     12 checks pass                                               12 checks pass
SLVT share                      top 20.9%, bank 14.6%, all 16.1%                             top 23.4%, all 16.7%
spares, top                     816 of 26,312, 3.10%, open as listed                         629 of 26,599, 2.36%
scan shift                      2,304 bits through 24 chains                                 the same, pass
four-state reset                RTL and synthesized netlists, from cycle 269                 same netlists
RAM gates                       18,035 cycles                                                same RTL
verdict latency                 7 cycles in each of the 16 banks                             same RTL
hold buffers                    bank 359, top 1,070                                          bank 359, top 1,052
clock tree, func                within 27.0 ps of 345.6 ps at SS, 20.2 ps of 209.6 ps at FF  27.0 ps of 354.7 ps, 15.2 ps
                                                                                             of 212.1 ps
hold margin                     worst loss 0.08 ps                                           0.06 ps
drop                            top 0.98% and 1.21%, both levels 1.51% and 1.67%             not run
==============================  ===========================================================  ============================

The synthesized netlists of the new build equal those of ``e9cd48a``, so the reset, RAM gate and latency checks
were not run again. On the new layout the scan check first stopped with ``chain from scan_in[18] ends at net
\g_port[0].u_ingress_fifo._0207_ after 22 flip-flops``: the route stage's repair had buffered that chain link
through a ``CKINVDCx20`` inverter, which the chain tracer did not follow. It now follows the kit's clock inverter
as it does ``INV`` cells, and the shift simulation passes through all 24 chains. The 12-bank scan check and its
bad inputs give the same results as before.

The sign-off run of the new layout passed slack, clocks and electrical with setup +34.6 ps at SS and hold +0.11 ps
at FF, against +32.7 and +5.6 ps on ``e9cd48a``. Its worst hold path runs from ``rx_in_data[553]`` to
``u_rx_stage.rx_out_data[553]``, whose clock arrives at 217.0 ps against the 197.4 ps of the register that the
port budgets count from. Flat timing reads the same path at +0.50 ps.

Each bad input failed as expected, on both layouts where it applies. Two are new:

- ``check-clock-tree16-fault`` now also slows the clock leaf of the register port's read data register 3
  (``clock_port_leaf_slow.sed``, the leaf found through that register's clock pin, since the derivative's tree
  changes with every layout). On ``e9cd48a`` the leaf was ``clkbuf_leaf_101_clk``, and the check failed with
  ``top: 17 of 1119 port registers more than 35.45 ps from the mean of 345.8 ps`` (``u_reg_port.rdata_q[14]`` at
  402.2 ps). On the new layout the leaf was ``clkbuf_leaf_92_clk``, and 21 registers failed.
- ``check-spares16-fault`` deletes the first cover group from the placed and the final top, with an empty
  open-items list (``spare_cover_deleted.sed``). The former bad input, the listed share against an empty list,
  no longer fails once the share is inside the range. On the new layout 280 placed cells fail the rule (worst
  57.8 um at the north-east corner), and on ``e9cd48a`` 11.

``top16-check`` and ``check-floorplan16`` ran the same check. ``top16-check`` is now a name for
``check-floorplan16``, which reads the bank count from the derivative's design file.

Flat timing
-----------

``make check-flat-timing`` already times both modes (``FLAT_MODES``) at both corners, each session with setup and
hold, so the derivative needed no change and the 12-bank check is unchanged.

==========  =====================  ===========  ===========  ===========  ===========
Mode        Layout                 Setup at SS  Hold at SS   Setup at FF  Hold at FF
==========  =====================  ===========  ===========  ===========  ===========
func        ``e9cd48a``            +31.89 ps    +15.03 ps    +150.29 ps   +5.30 ps
shift       ``e9cd48a``            +6,575 ps    +15.03 ps    +6,752 ps    +5.30 ps
func        new                    +35.10 ps    +15.60 ps    +139.10 ps   +0.50 ps
shift       new                    +6,555 ps    +15.60 ps    +6,736 ps    +0.50 ps
==========  =====================  ===========  ===========  ===========  ===========

Mutant survivors
----------------

On the first pass the derivative bank's synthesized netlist (``build/synth/dbc_bank16/dbc_bank.v``) equalled
the 12-bank bank's and the bank synthesized from release 1.3's commit ``79b9932`` byte for byte (MD5
``3ee8a4b2``). Since the bank reads constraints of its own (run record "Derivative bank in its own shape"),
synthesis gives another netlist (4,145 cells, MD5 ``b4e4bf97`` at release 2.0), so release 1.3's survivors do
not carry over. The mutants check works on the RTL, which is unchanged, and the derivative bank's whole runs,
of ``e9cd48a`` and of release 2.0, draw survivors 3 and 7 under the same numbers and change texts. Survivor 7 is
proved on the derivative's own mutants run below, and survivor 3 stays a miss as in release 1.3.

The derivative top's survivor is mutant 97, release 1.3's top mutant 98 at 16 banks (``'stage3_kind ==
BANK_LOOKUP' stuck at 0`` in bank 0's ``stage3_reads``). ``make mutant-proof-top16-97`` takes it from the mutants
of the derivative top's whole run of ``e9cd48a`` (``MUTANT_TOP16_RUN``) in the set-up of release 1.3, with the
reference read under ``DBC_NUM_BANKS=16``. The mutated design with its 16 state RAM models synthesized to 409,965
cells, 141,803 of them registers. The bank proofs ran on the mutants of the derivative bank's whole run
(``MUTANT_BANK_RUN``).

========================  ===================================  ================================================
Mutant                    Result                               Equivalence tool
========================  ===================================  ================================================
top 97                    undecided, a listed miss             no answer within the budget (exit 2) after
                                                               1,815 s, 31,252 registers without a partner
bank 7                    proved equivalent at the bank's      equivalent (exit 0) in 67 s, from reset,
                          ports, in the functional mode        registers free
bank 107, caught          not equivalent, as it must be        not equivalent (exit 1) in 24 s, at the key
(``mutant-proof-fault``)                                       RAM's ``addr_in[7]``
bank 3                    not run again                        not equivalent at the bank's ports in release 1.3
========================  ===================================  ================================================

Mutant 97 stays a miss for the reason of 98 in release 1.3. The unmutated derivative top was not taken to the
tool, since at 12 banks it was undecided at the same budget.

Open and unchecked
------------------

- Hold at FF on the new layout was +0.11 ps in sign-off and +0.50 ps in flat timing, on the receive stage's
  input paths, against +5.6 ps on the first pass. On release 2.0's layout, with the bank's final views, the
  top's whole run gives +6.5 ps at FF and flat timing +6.2 ps.
- The farthest cell stands 0.56 um inside the spacing rule, and run 4 showed that the tree stage can put a hold
  buffer beyond every group at a strip's end. Covering the rows prevented that, but its trees failed the port
  window in runs 5 and 6.
- ``-no_inverters`` is an option of the layout tool alone, so it is given with the flow's command in ``tools/``.
- The SLVT share rose from 20.9% to 23.4% at the clock tree stage's setup repair, within the limit of 25%. A
  control build with the densest-first order and the tree without inverters gave 21.9% (eco +15.95 and +10.05
  ps), so about one point comes from the tree and one and a half from the placement with the new groups. The
  paths that took the cells were not read.
- No whole sign-off run was made on the layout of this record. Release 2.0's layout, this spare order on the
  bank of the last pass of the budget loop, ends its whole run SIGNOFF OPEN on the drop rows alone, with 646
  spares (2.46%), the farthest cell 22.3 um from its group, SLVT 19.6% and 1,358 hold buffers (run record
  "Release 2.0").

16-bank outline freeze
======================

The derivative's outline is frozen at 219.456 x 351.27 um, a die area of 77,088.3 um2, from its first full
pass (run record "16-bank top, outline and first full pass"). The outline, the flow's settings
(``DIE_WIDTH`` and ``DIE_HEIGHT`` in ``flow/top16/config.mk``) and the Inkberry-DBC Specification, section
16-bank derivative, subsection Outline, give the same figures. The derivative's RTL freezes with it: a later
change needs a reason from a report, a review or a failing test.

The pass that decided it ran on the derivative bank's final views (run 12 of run record "Trial bank for the
16-bank derivative"):

=================================================  =====================================================
Item                                               First full pass
=================================================  =====================================================
placement                                          legal, 0 cells outside the rows, 12 of 12 floorplan
                                                   checks (``make top16-check``)
global route                                       no edge short of tracks, worst gcell 112% of the
                                                   router's adjusted capacity
detailed route                                     0 violations, also after the eco
flow setup and hold after the eco, SS and FF       +21.09 ps and +7.85 ps
``--only slack,clocks,electrical``                 pass, setup +32.7 ps and hold +5.6 ps
bank, ``--only slack,clocks,electrical``           pass, setup +2.10 ps and hold +6.11 ps
spine                                              35.91 um, 748 M4 and 561 M6 tracks
utilization, first placement                       57.1% of the core, 56.2% of the die
=================================================  =====================================================

The outline follows the 12-bank method where it can: 58% over every standard cell and macro of both levels
at 1.6:1 gives a core of 216.0 x 345.6 um. The bank row does not fit that width (217.08 um of core for eight
banks, the receive channel and the halos), so the width comes from the row and the height is 1.6 times the
width, on the 0.432 um and row grids. The review of the derivative found that the rule as first written did
not say which constraint wins or from which placement stage the areas are taken (design review E2); the
specification now states both.

The 12-bank product stays as released. A clean clone of commit ``b82fc69``, with the derivative's RTL,
flow and checks in, built ``make bank-abstract``, ``make top-eco`` and ``make top-release`` in CI's run
(``bash .ci/run``, 4 threads). Its synthesized netlists of both levels and its final DEFs (the bank, the base
top after its eco and the changed top of the release change) are equal byte for byte to those of a clean
clone of release 1.3's records commit ``b9ab9fe`` built the same way.

Not settled by this pass: the whole sign-off runs and flat timing of the derivative, which follow the freeze
(README, section 16-bank derivative). The die area is not yet a goal of the derivative's locked limits, which
the locked file does not hold; sign-off therefore does not hold the derivative's outline until it is added.

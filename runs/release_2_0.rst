Release 2.0
===========

Release 2.0 is the 16-bank derivative at commit ``41e71cc``. Its release run took a fresh clone of that commit
into an empty build folder, with ``THREADS=4`` and the CI's temporary folder, and ran ``make signoff-16`` and
then ``make signoff``. The clone stood outside the project's usual place, so the sign-off command had no locked
files to compare and reported ``lock`` as not applicable. In the project the recorded runs of the same layouts
(commit ``81dae13``) pass ``lock`` too. A first attempt on commit ``81dae13`` stopped in
``check-floorplan16-fault``, whose last bad input is the released top's placement, which a clean build does not
hold before ``make signoff``. The target now builds that placement first (commit ``41e71cc``), and nothing of the
design changed between the two.

The derivative
--------------

``make signoff-16`` ended with exit status 0 after 2,244 s. It ran the bench of both levels, built the bank and
the top from ``rtl/`` to the eco layout, ran both whole sign-off runs, bank before top, equivalence, every own
check and every bad input, then wrote the hand-off views under the level names and ran their checks::

  SIGNOFF PASS dbc_bank16: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF OPEN inkberry_dbc16 (not signed off): 29 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt
        fail drop/VDD: 3.8117 % (at most 2), 26.7 mV at g_bank[0].u_bank (14.556, 269.19) [open: tool: ...]
        fail drop/VSS: 3.7134 % (at most 2), 26 mV at g_bank[13].u_bank (151.74, 82.084) [open: tool: ...]
  FLAT TIMING PASS: func slow, setup 16.23 ps, hold 15.90 ps
  FLAT TIMING PASS: func fast, setup 147.55 ps, hold 6.17 ps
  FLAT TIMING PASS: shift slow, setup 6565.34 ps, hold 15.90 ps
  FLAT TIMING PASS: shift fast, setup 6742.71 ps, hold 6.17 ps
  CLOCK TREE PASS: func slow, port registers within 19.8 ps of the mean of 362.8 ps (limit 35.45 ps), 42 set aside
  CLOCK TREE PASS: func fast, port registers within 20.5 ps of the mean of 228.6 ps (limit 35.45 ps), 42 set aside
  drop VDD: 1.08% of 0.7 V, within its limit of 2.0%
  drop VSS: 1.93% of 0.7 V, within its limit of 2.0%
  drop VDD, both levels: 0.46% in the bank and 0.69% at g_bank[10].u_bank's pins, 1.15%, within its limit of 3.0%
  drop VSS, both levels: 0.53% in the bank and 0.85% at g_bank[4].u_bank's pins, 1.38%, within its limit of 3.0%
  SCAN SHIFT PASS: 2304 bits through 24 chains
  RESET X PASS: no control output unknown from its reset cycle to the end of init (cycle 269)
  PASS dbc_bank has 200 hold buffers, at most 450
  PASS inkberry_dbc has 1358 hold buffers, at most 2000
  PASSED: inkberry_dbc16: 0 of the spare checks failed
  FLOW GATE PASS dbc_bank16
  FLOW GATE PASS inkberry_dbc16
  VIEW NAMES PASS: 13 views name the top inkberry_dbc16 and the bank dbc_bank16 alone, none of inkberry_dbc, dbc_bank

The top's whole run passed the die-area goal (77,088 um2 against 77,088.2 to 77,088.4) and the record check
against the figures recorded at ``81dae13``; so did the bank's. The equivalence tool proved both levels' final
netlists and both renamed hand-off netlists against ``rtl/`` with ``DBC_NUM_BANKS=16`` (exit 0, scan_en at 0).
The drop rows stand for the tool's cause: in ``ir/VDD.current.csv`` of this layout, 7.20 of bank 0's 12.96 mA
enter through the M5-M6 vias within 6 um of its mid-height (y = 269.19 um), and 8.02 of bank 13's 13.00 mA on
``VSS`` within 6 um of y = 82.08 um, where the two worst drops lie.

The bank's and the top's final DEFs equal those of the build that the recorded runs judged, byte for byte.
Compared figure by figure with the README, from the run's reports and own checks:

========================================  ==========================  ==========================
Figure                                    README                      Release run
========================================  ==========================  ==========================
doorbells per kcycle, latency             3,625, 7 cycles             3,625, 7 cycles
setup at SS, bank and top                 +3.8 ps, +15.5 ps           +3.840 ps, +15.534 ps
hold, bank and top                        +2.9 ps, +6.5 ps            +2.922 ps, +6.533 ps
flat setup at SS, flat hold at FF         +16.2 ps, +6.2 ps           +16.23 ps, +6.17 ps
power, bank and block                     8.59 mW, 159.4 mW           8.590 mW, 159.36 mW
hold buffers, bank and top                200, 1,358                  200, 1,358
bank drop                                 0.46%, 0.53%                0.460%, 0.530%
top drop, sign-off                        3.81%, 3.71%                3.812%, 3.713%
top drop, own check; both levels          1.08%, 1.93%; 1.15%, 1.38%  1.08%, 1.93%; 1.15%, 1.38%
SLVT, bank, top and all                   16.8%, 19.6%, 17.5%         16.8%, 19.6%, 17.5%
spares, bank and top                      136, 646                    136, 646
synthesized cells, bank and top           4,145, 18,541               4,145, 18,541
outline                                   77,088.3 um2                77,088 um2, goal passed
========================================  ==========================  ==========================

Release 1.3
-----------

``make signoff`` first stopped at once in this clone: ``SIGNOFF ERROR: build/signoff/dbc_bank holds files that
signoff did not write``. The folder held the tracebacks of the 12-bank sign-off of the first attempt, which was
stopped by hand and wrote them on exit, after the second attempt had emptied the build folder. With that folder
removed, ``make signoff`` ran again in the same clone and ended with exit status 0 after 1,606 s::

  SIGNOFF PASS dbc_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF OPEN inkberry_dbc (not signed off): 30 passed; open: ir; not applicable: lock, antenna, rebuilt
  FLAT TIMING PASS: func slow, setup 7.96 ps, hold 10.17 ps
  FLAT TIMING PASS: func fast, setup 132.33 ps, hold 6.61 ps
  SCAN SHIFT PASS: 1920 bits through 20 chains

These are release 1.3's verdicts and figures (run record "Release 1.3 run"), with ``lock`` not applicable as
above. The final DEFs of the bank, of the base top after its eco and of the changed top equal byte for byte
those of a clean clone of ``b9ab9fe`` (release 1.3's records) built with ``make bank-abstract``, ``make
top-eco`` and ``make top-release``. The released views were written and read back, and every bad input failed
as expected. ``make check-views16-shared-cells`` then passed: the derivative's 13 views name the top
``inkberry_dbc16`` and the bank ``dbc_bank16`` alone, and every GDS structure that the derivative shares with
release 1.3's views is identical.

CI
--

``bash .ci/run`` on a clean clone of ``caf8458`` (the README naming this release on top of ``41e71cc``) passed
23 steps, 0 failed, in 993 s, the derivative's views and their checks on the flow's extraction among them.

Not run
-------

The release run does not run the mutant proofs. ``make mutant-proof-top16-97`` ran once, on the mutants of the
first pass's whole run, and stayed undecided (run record "Closure of the 16-bank derivative top"). The
derivative's ``make floorplan-note16`` ran on the recorded build, whose DEFs this run repeats.

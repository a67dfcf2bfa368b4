Release 1.2 run
===============

The release run of release 1.2 was ``make signoff`` on a fresh clone of commit ``dcc87c9`` in an empty
build folder, with ``THREADS=4`` and an empty home folder. It rebuilt both levels from the RTL, ran the
bench, the whole sign-off of the bank and then of the top in one piece each, equivalence, the project's
own checks with every bad input, the flow gate and the floorplan check, and wrote the hand-off views and
their checks. It ended with exit status 0 after 2,008 s. An earlier start on ``7e92dde`` stopped after
605 s on the bank's hold (run record "Release 1.2 layouts"), and was not a release run of this design.

::

  SIGNOFF PASS dbc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF OPEN inkberry_dbc (not signed off): 30 passed; open: ir; not applicable: frozen, antenna, rebuilt
        fail drop/VDD: 3.0943 % (at most 2), 21.7 mV at g_bank[5].u_bank (173.724, 233.82) [open: tool: ...]
        fail drop/VSS: 3.7717 % (at most 2), 26.4 mV at g_bank[3].u_bank (112.716, 233.818) [open: tool: ...]
  FLAT TIMING PASS: func slow, setup 7.96 ps, hold 8.98 ps
  FLAT TIMING PASS: func fast, setup 132.29 ps, hold 6.76 ps
  CLOCK TREE PASS: func slow, port registers within 31.4 ps of the mean (limit 35.45 ps)
  CLOCK TREE PASS: func fast, port registers within 18.7 ps of the mean (limit 35.45 ps)
  loss in flat timing: worst 0.04 ps, 99th percentile 0.04 ps, median 0.00 ps
  drop VDD, both levels: 0.58% in the bank and 1.01% at g_bank[11].u_bank's pins, 1.58%, within its limit of 3.0%
  drop VSS, both levels: 0.54% in the bank and 0.88% at g_bank[5].u_bank's pins, 1.42%, within its limit of 3.0%
  RAM GATES PASS: read data and contents equal to release 1.0, and each macro clock pin clocked exactly in its open cycles, in 18035 cycles
  SCAN SHIFT PASS: 1920 bits through 20 chains
  PASS inkberry_dbc share: 680 spares of 23731 placed standard cells, 2.87% (planned 1 to 3%)
  PASS dbc_bank share: 136 spares of 5189 placed standard cells, 2.62% (planned 1 to 3%)
  FLOW GATE PASS dbc_bank
  FLOW GATE PASS inkberry_dbc
  PASSED: 0 of the floorplan checks failed

The bank's record check compared its figures with those recorded from the whole runs of ``83e715b`` and
passed, and so did the top's. Every own check passed, 31 bad inputs failed as expected, equivalence passed
on both levels and on the hand-off netlists, and the views were written and read back. The eco of the top
ran one round (111 hold buffers trimmed, setup +1.54 ps and hold +8.30 ps in its own extraction), as in the
build that the whole runs judged, and the final DEFs of both levels and the top's placed DEF came out
byte for byte equal to that build's.

Compared figure by figure with the README, from the run's reports and with ``make hold-buffers`` on its
final DEFs:

=======================================  ====================  ====================
Figure                                   README                Release run
=======================================  ====================  ====================
doorbells per kcycle, drain rate         3,509, 333            3,509, 333
latency, every bank                      7 cycles              7 cycles
setup at SS, bank and top                +13.7 ps, +8.8 ps     +13.743 ps, +8.752 ps
hold, bank and top                       +2.0 ps, +6.5 ps      +2.024 ps, +6.538 ps
flat setup at SS, flat hold at FF        +8.0 ps, +6.8 ps      +7.96 ps, +6.76 ps
power, bank and block                    9.67 mW, 137.7 mW     9.668 mW, 137.735 mW
leakage at TT, bank and top alone        0.276 mW, 0.114 mW    0.2758 mW, 0.1145 mW
hold buffers, bank and top               295, 1,106            295, 1,106
placed cells, bank and top               5,189, 23,731         5,189, 23,731
spare cells, bank and top                136, 680              136, 680
bank drop                                0.58%, 0.54%          0.58%, 0.54%
top drop, sign-off check                 3.09%, 3.77%          3.094%, 3.772%
top drop, estimate; sum of levels        1.18%, 1.31%; 1.58%,  1.18%, 1.31%; 1.58%,
                                         1.42%                 1.42%
SLVT share, bank, top, all               15.6%, 22.4%, 17.5%   15.6%, 22.4%, 17.5%
mutants, bank and top                    93.3% and 100%,       93.3% and 100%,
                                         100% and 95%          100% and 95%
lines and branches, bank and top         99.3/99.2, 99.7/99.5  99.33/99.15,
                                                               99.67/99.52
port registers from the mean, sign-off   26.7 ps               26.66 ps
=======================================  ====================  ====================

The mutant survivors are those of release 1.1: the bank's numbers 3 and 7 and the top's control number 98
(run records "Release 1.1 run" and "Top level, test gaps").

Release 1.1 was rebuilt the same way, ``make signoff`` on a fresh clone checked out at ``0dc48b8`` in an
empty build folder. It ended with exit status 0 after 1,965 s, ``SIGNOFF PASS dbc_bank`` with 28 checks and
``SIGNOFF OPEN inkberry_dbc`` with 30 passed and the drop check open, at release 1.1's figures (setup +6.5
and +18.7 ps, hold +9.7 and +8.6 ps, 9.65 and 137.3 mW).

Not run: ``signoff run --release``, since the drop rows are open, and a rebuild of release 1.0 from
``99210c6``.

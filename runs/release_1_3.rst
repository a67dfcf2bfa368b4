Release 1.3 run
===============

The release run of release 1.3 was ``make signoff`` on a fresh clone of commit ``79b9932`` in an empty
build folder, with ``THREADS=4`` and an empty home folder. It ran the bench, built the bank from ``rtl/``
and the base top from release 1.2's RTL (``rtl/`` with the release change taken back), ran the release
change on the base top (``make top-release``), then the whole sign-off of the bank and of the changed top in
one piece each, equivalence of both levels' base netlists and of the changed top against ``rtl/``, the
project's own checks with every bad input, the flow gate and the floorplan check, and wrote the hand-off
views and their checks. It ended with exit status 0 after 2,472 s.

::

  [INFO FLW-0977] change: stage took 7.844 s
  top-release: eco/key_mismatch_alarm on the base top, its RTL equal to rtl/
  SIGNOFF PASS dbc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF OPEN inkberry_dbc (not signed off): 31 passed; open: ir; not applicable: antenna, rebuilt
        fail drop/VDD: 3.0943 % (at most 2), 21.7 mV at g_bank[5].u_bank (173.724, 233.82) [open: tool: ...]
        fail drop/VSS: 3.7719 % (at most 2), 26.4 mV at g_bank[3].u_bank (112.716, 233.818) [open: tool: ...]
  FLAT TIMING PASS: func slow, setup 7.96 ps, hold 10.17 ps
  FLAT TIMING PASS: func fast, setup 132.33 ps, hold 6.61 ps
  CLOCK TREE PASS: func slow, port registers within 26.5 ps of the mean of 369.4 ps (limit 35.45 ps), 35 set aside
  CLOCK TREE PASS: func fast, port registers within 21.6 ps of the mean of 221.2 ps (limit 35.45 ps), 35 set aside
  CLOCK TREE PASS: shift slow, port registers within 38.3 ps of the mean of 369.4 ps (limit 500.00 ps), 0 set aside
  drop VDD, both levels: 0.58% in the bank and 1.01% at g_bank[11].u_bank's pins, 1.58%, within its limit of 3.0%
  drop VSS, both levels: 0.54% in the bank and 0.88% at g_bank[5].u_bank's pins, 1.42%, within its limit of 3.0%
  RAM GATES PASS: read data and contents equal to release 1.0, and each macro clock pin clocked exactly in its open cycles, in 18035 cycles
  SCAN SHIFT PASS: 1920 bits through 20 chains
  PASSED: inkberry_dbc: 0 of the spare checks failed
  FLOW GATE PASS dbc_bank
  FLOW GATE PASS inkberry_dbc
  PASSED: 0 of the floorplan checks failed

The top's whole run passed frozen against the rebuilt base (0 changes in base layers, placement, ports,
pins, pin order, outline and V7 to M9, 70 nets rerouted), equiv against the resynthesized changed RTL, rtl,
bench, coverage, mutants and gate simulation on the changed RTL and netlist, and the record check against
the figures recorded from the whole runs of ``4725074``; so did the bank's. ``make equiv-release`` and the
views' equivalence proved the changed top against ``rtl/``. Every own check passed, the bad inputs failed as
expected (the spare check's two new ones and the clock tree check's two new ones among them), and the views
were written and read back.

The rebuilt base's final DEFs equal those of release 1.2's release run byte for byte, the bank's and the
top's eco alike, so the base is release 1.2's layout. The changed top's final DEF equals that of the build
that the recorded whole runs judged.

Compared figure by figure with the README, from the run's reports:

=======================================  ======================  ======================
Figure                                   README                  Release run
=======================================  ======================  ======================
doorbells per kcycle, drain rate         3,509, 333              3,509, 333
latency, every bank                      7 cycles                7 cycles
setup at SS, bank and top                +13.7 ps, +8.75 ps      +13.743 ps, +8.750 ps
hold, bank and top                       +2.0 ps, +6.4 ps        +2.024 ps, +6.398 ps
flat setup at SS, flat hold at FF        +7.96 ps, +6.6 ps       +7.96 ps, +6.61 ps
power, bank and block                    9.67 mW, 137.7 mW       9.668 mW, 137.746 mW
leakage at TT, bank and top alone        0.276 mW, 0.114 mW      0.2758 mW, 0.1145 mW
placed cells, bank and top               5,189, 23,731           5,189, 23,731
spare cells, bank and top                136, 680                136, 680
bank drop                                0.58%, 0.54%            0.58%, 0.54%
top drop, sign-off check                 3.09%, 3.77%            3.094%, 3.772%
top drop, estimate; sum of levels        1.18%, 1.31%; 1.58%,    1.18%, 1.31%; 1.58%,
                                         1.42%                   1.42%
SLVT share, bank, top, all               15.6%, 22.4%, 17.5%     15.6%, 22.4%, 17.5%
mutants, bank and top                    93.3% and 100%,         93.3% and 100%,
                                         100% and 95%            100% and 95%
port registers from the top's mean, SS   26.5 ps                 26.5 ps (sign-off and own check)
=======================================  ======================  ======================

The hold buffer counts (295 and 1,106) are those of ``make hold-buffers`` on the same final DEFs, which the
release run does not run; the DEFs are byte-equal to those it counted.

Not run: ``signoff run --release``, since the drop rows are open. Release 1.2 was not rebuilt from its own
commit in this session; its top was rebuilt as release 1.3's base, as above.

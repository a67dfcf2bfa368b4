Release 1.1 run
===============

The release run of release 1.1 was ``make signoff`` on a fresh clone of commit ``0dc48b8`` in an empty
build folder, with ``THREADS=4`` and an empty home folder. It rebuilt both levels from the RTL, ran the
bench, the whole sign-off of the bank and then of the top in one piece each, equivalence, the project's
own checks with every bad input, the flow gate and the floorplan check, and wrote the hand-off views and
their checks. It ended with exit status 0 after 2,309 s. A first start on ``14b3271`` was stopped after
seven minutes, when the own checks on the same layouts showed two bad inputs that no longer failed and the
views' read-back warning on an unconnected output, all mended in ``3729133`` and ``0dc48b8``. A second
start on ``b205bb7`` stopped at the bank's sign-off, whose output folder held files that a process of the
stopped run had written into it, and was started again as this run.

::

  SIGNOFF PASS dbc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF OPEN inkberry_dbc (not signed off): 30 passed; open: ir; not applicable: frozen, antenna, rebuilt
        fail drop/VDD: 3.088 % (at most 2), 21.6 mV at g_bank[5].u_bank (173.724, 233.82) [open: tool: ...]
        fail drop/VSS: 3.7627 % (at most 2), 26.3 mV at g_bank[3].u_bank (112.716, 233.818) [open: tool: ...]
  FLAT TIMING PASS: func slow, setup 6.01 ps, hold 5.04 ps
  FLAT TIMING PASS: func fast, setup 107.10 ps, hold 4.74 ps
  CLOCK TREE PASS: func slow, port registers within 19.5 ps of the mean (limit 35.45 ps)
  CLOCK TREE PASS: func fast, port registers within 21.1 ps of the mean (limit 35.45 ps)
  loss in flat timing: worst 0.00 ps, 99th percentile 0.00 ps, median 0.00 ps
  drop VDD, both levels: 0.65% in the bank and 1.01% at g_bank[11].u_bank's pins, 1.66%, within its limit of 3.0%
  drop VSS, both levels: 0.73% in the bank and 0.86% at g_bank[5].u_bank's pins, 1.60%, within its limit of 3.0%
  RAM GATES PASS: read data and contents equal to release 1.0, and each macro clock pin clocked exactly in its open cycles, in 18035 cycles
  SCAN SHIFT PASS: 1920 bits through 20 chains
  FLOW GATE PASS dbc_bank
  OPEN reset stages: ... u_reset_pipe.north_q$_DFF_P_ at (32.832, 301.590) um is in the north strip, planned in the spine (open, listed in pending as floorplan_reset_north_q)

The bank's record check compared its figures with those recorded from the whole runs of ``14b3271`` and
passed, and so did the top's. Every own check passed, every bad input failed as expected, equivalence
passed on both levels and on the hand-off netlists, and the views were written and read back. The two
open items of the floorplan check and the flow gate are listed in ``signoff/pending``.

Compared figure by figure with the README, from the run's reports and with ``make hold-buffers`` on its
final DEFs:

=======================================  ====================  ====================
Figure                                   README                Release run
=======================================  ====================  ====================
doorbells per kcycle, drain rate         3,509, 333            3,509, 333
latency, every bank                      7 cycles              7 cycles
setup at SS, bank and top                +6.5 ps, +18.7 ps     +6.546 ps, +18.747 ps
hold, bank and top                       +9.7 ps, +8.6 ps      +9.683 ps, +8.598 ps
flat setup at SS, flat hold at FF        +6.0 ps, +4.7 ps      +6.01 ps, +4.74 ps
power, bank and block                    9.65 mW, 137.3 mW     9.653 mW, 137.317 mW
hold buffers, bank and top               155, 1,102            155, 1,102
placed cells, bank and top               4,827, 23,321         4,827, 23,321
bank drop                                0.65%, 0.73%          0.65%, 0.73%
top drop, sign-off check                 3.09%, 3.76%          3.088%, 3.763%
top drop, estimate; sum of levels        1.41%, 1.08%; 1.66%,  1.41%, 1.08%; 1.66%,
                                         1.60%                 1.60%
SLVT share, bank, top, all               14.4%, 22.3%, 16.7%   14.4%, 22.3%, 16.7%
mutants, bank and top                    93.3% and 100%,       93.3% and 100%,
                                         100% and 95%          100% and 95%
lines and branches, bank and top         99.3/99.2, 99.7/99.5  99.33/99.15,
                                                               99.67/99.52
port registers from the mean, sign-off   26.9 ps               26.88 ps
=======================================  ====================  ====================

The bank's mutant survivors are number 3 (the reset inverted in the stage-5 gate's enable, as in release
1.0) and number 7 (the state RAM's ``ren_in`` stuck at 1). Behind its read gate the RAM sees an edge only
when the read enable is high, so the read enable at ``ren_in`` is high on every edge that reaches it in
functional operation. In shift ``scan_en`` opens the gate, and the mutant reads the RAM in shift cycles
where the design does not, which changes only the read data register of a RAM that no chain holds and
whose contents are undefined after a test. The top's survivor is number 98 as in release 1.0 (run record
"Top level, test gaps").

Not run: ``signoff run --release``, since the drop rows are open, and a rebuild of release 1.0 from
``99210c6`` in this session.

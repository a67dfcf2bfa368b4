Both products from a clean clone
================================

A clean clone of main in a build folder of its own took both products from the RTL through their whole
sign-off runs, with 4 threads and an empty home folder. The clone stood outside the project's usual place, so
the sign-off command had no locked files to compare and reported ``lock`` as not applicable; in the project
the same runs add ``lock`` to the passed checks.

CI
--

``bash .ci/run`` on commit ``b82fc69`` passed 21 steps in 1,178 s, with the derivative's spare share open on
its row (run then as a CI row; from commit ``440025b`` on, the spare check itself takes the listed share as
open, and CI's spare step passes). The derivative's steps took 197 s (bench16), 39 s (bank16-layout), 166 s
(top16-layout), 80 s (early16) and under 30 s each for the rest, beside the 12-bank steps and the mutants
run in the background.

The 12-bank product
-------------------

``make signoff`` on commit ``f566aaf`` ended with exit status 0 after 1,871 s:

::

  SIGNOFF PASS dbc_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF OPEN inkberry_dbc (not signed off): 30 passed; open: ir; not applicable: lock, antenna, rebuilt
  FLAT TIMING PASS: func slow, setup 7.96 ps, hold 10.17 ps
  FLAT TIMING PASS: func fast, setup 132.33 ps, hold 6.61 ps
  CLOCK TREE PASS: func slow, port registers within 26.5 ps of the mean of 369.4 ps (limit 35.45 ps), 35 set aside
  drop VDD, both levels: 0.58% in the bank and 1.01% at g_bank[11].u_bank's pins, 1.58%, within its limit of 3.0%
  drop VSS, both levels: 0.54% in the bank and 0.88% at g_bank[5].u_bank's pins, 1.42%, within its limit of 3.0%
  SCAN SHIFT PASS: 1920 bits through 20 chains

Every figure equals run record "Release 1.3 run". Both levels' synthesized netlists and the final DEFs of the
bank, of the base top after its eco and of the changed top equal byte for byte those of a clean clone of
``b9ab9fe`` (release 1.3's records) built with ``make bank-abstract``, ``make top-eco`` and ``make
top-release``. The hand-off views were written and read back, and every bad input failed as expected.

The 16-bank derivative
----------------------

``make signoff-16`` on the same clone, after ``make signoff``, took 1,596 s:

::

  SIGNOFF PASS dbc_bank16: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF OPEN inkberry_dbc16 (not signed off): 29 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt
  FLOW GATE PASS dbc_bank16
  FLOW GATE PASS inkberry_dbc16

Both whole runs judged ``record`` against the figures recorded in ``runs/signoff.csv`` and passed it. The
derivative's synthesized netlists and final DEFs of both levels equal byte for byte those of the working build
that the recorded runs judged. ``equiv16`` passed on both levels. The run then stopped with exit status 2 at
the spare check, whose share row was then read by CI alone. With commit ``440025b`` the check takes the listed
share as open, and ``make checks16 check-faults16`` on the clone passed in 64 s: flat timing (setup +31.89 ps
at SS, hold +5.30 ps at FF), the clock tree (27.0 ps of the mean of 345.6 ps), hold margin, drop of both
levels (1.51% and 1.67%), SLVT, spares (the top's share open as listed), scan shift of 24 chains, reset on RTL
and netlists, RAM gates, latency, hold buffers and the floorplan check, and each bad input failed as expected.

Not run: ``signoff run --release`` on either product, since the drop rows are open, and ``make views`` for the
derivative, which has no hand-off views yet.

Release 1.0 run
===============

The release run is ``make signoff`` on a fresh clone of commit ``99210c6`` in an empty build folder, with an
empty home and four threads for the flow (each sign-off run takes eight workers). It rebuilt both levels
from the RTL, ran the bank's and then the top's whole sign-off run, each in one piece with DRC, then
equivalence, the own checks with their faults, the floorplan check and the hand-off views with their
checks. It started at 21:37 and ended at 22:15 UTC with exit 0, 2,284 s in all.

Verdicts
--------

::

  SIGNOFF PASS dbc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF OPEN inkberry_dbc (not signed off): 30 passed; open: ir; not applicable: frozen, antenna, rebuilt
    fail drop/VDD: 5.4713 % (at most 2), 38.3 mV at g_bank[5].u_bank (173.724, 233.82)
    fail drop/VSS: 6.6287 % (at most 2), 46.4 mV at g_bank[3].u_bank (112.716, 233.818)

Both drop items are the rows of ``signoff/pending`` whose reasons start with ``tool:``. The record check
passed at both levels, so every main figure lies within 2% of ``runs/signoff.csv``.

An earlier release run on commit ``72c7003`` stopped after 670 s, because the bank's record check found
the drain run's new figure missing from ``runs/signoff.csv``. The figures were recorded by whole runs of
both levels with ``--record`` (commit ``99210c6``) and the release run was started again.

Own checks
----------

::

  EQUIVALENT (exit 0) for dbc_bank and inkberry_dbc, and for both hand-off netlists
  drop VDD: 1.79% of 0.7 V, within its limit of 2.0%
  drop VSS: 1.49% of 0.7 V, within its limit of 2.0%
  drop VDD, both levels: 0.88% in the bank and 1.79% at g_bank[11].u_bank's pins, 2.66%, within its limit of 3.0%
  drop VSS, both levels: 0.89% in the bank and 1.49% at g_bank[5].u_bank's pins, 2.38%, within its limit of 3.0%
  RESET X PASS: no control output unknown from its reset cycle to the end of init (cycle 269)
  SCAN SHIFT PASS: 1920 bits through 20 chains
  inkberry_dbc 19.4%, dbc_bank 12.0%, all levels 14.0% SLVT, limit 25%
  worst latency 7 cycles over 12 banks
  FLAT TIMING PASS: func slow, setup 21.93 ps, hold 28.52 ps
  FLAT TIMING PASS: func fast, setup 133.70 ps, hold 7.88 ps
  FLAT TIMING PASS: shift slow, setup 6601.69 ps, hold 28.52 ps
  FLAT TIMING PASS: shift fast, setup 6763.26 ps, hold 7.88 ps
  CLOCK TREE PASS: func slow, port registers within 8.4 ps of the mean (limit 35.45 ps)
  CLOCK TREE PASS: func fast, port registers within 7.7 ps of the mean (limit 35.45 ps)
  FLOW GATE PASS dbc_bank
  FLOW GATE PASS inkberry_dbc
  PASSED: 0 of the floorplan checks failed

Each own check's fault failed as expected (16 of them, the drop check's two included).

Views
-----

The views were written from the run's parasitics and read back. Each read-back session found 28 drivers
without parasitics, none with a load, and the reset, scan and equivalence checks on the hand-off netlists
passed. The netlists, LEF, SDC and Liberty views have the same SHA-256 as those of run record "Hand-off
views of the current layout". The GDS and SPEF differ from the views built earlier in this session only
in their time stamps (the GDS compared as text, the SPEF by ``diff``).

::

  dbc_bank.v                      800371  9f49eac47ad3e6417f7249477b0a35bbad5719cfb9487e5fa6d304a45c340742
  inkberry_dbc.gds              65100984  5ba2368b1689f2b3be1e4614946c8d58c6049f1fd43e6ca1e862c089e49078c5
  inkberry_dbc.lef                307035  b72906592965133cfb2e28c1390108f77904bf1e2dc7f54940fb3d9ea3ee1d1e
  inkberry_dbc.v                 4951609  0e7ba76514e932b2f4b24e5a38016048d953e20380085dd000fb1129469240b4
  inkberry_dbc_slow.lib          5023848  098d54acf61c8f18d46bde6622fc36ce7f21b3416a7446953d0012adac373999
  inkberry_dbc_slow.spef        68187246  9115ff3cd3aa430d2de41462c3861acf6b33a5d3106f4aec8427fadc0d729e32

Against the README
------------------

Every figure of the README's targets table was compared with this run: throughput 3,509, latency 7 cycles,
drain rate 333, bank setup +17.8 ps and hold +9.7 ps, top setup +21.5 ps and hold +7.9 ps, flat +21.9 ps and
+7.9 ps, drop 0.88% and 0.89% in the bank, 5.47% and 6.63% in the top's check, 1.79% and 1.49% in the
estimate, the sums 2.66% and 2.38%, SLVT 12.0%, 19.4% and 14.0%, 0 router violations, outline 57,788.1 um2,
mutants 28 of 30 and 20 of 20 (bank) and 30 of 30 and 19 of 20 (top), coverage 99.3% and 99.2% (bank)
and 99.7% and 99.5% (top). All agree.

Not run: ``signoff run --release``, which cannot pass while the drop rows are open.

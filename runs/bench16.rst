Testbench for the 16-bank derivative
====================================

The testbench and the reference model serve both products. The bench takes the bank count from
``dbc_pkg::NUM_BANKS``, which the derivative's design files set to 16 through the define
``DBC_NUM_BANKS``, and passes it to the model, so neither holds a count of its own. The first run of the
unchanged bench on the derivative passed its twelve runs (3,625 doorbells per kcycle, latency 7), but parts
of its stimulus still assumed 12 banks or a table smaller than the 4,096 queue numbers, and no run aimed at
the derivative's new banks and queues (Inkberry-DBC Interface, section 16-bank derivative).

Changes
-------

The scan ports were declared 20 bits wide, so at 16 banks four ``scan_in`` bits were left open and four
``scan_out`` bits unread. Both now take their width from ``dbc_pkg::SCAN_CHAINS``.

The fault generator of the population runs drew a queue beyond the table with a range of ``4095 - QUEUES``,
which is negative at 4,096 queues. That branch was never taken at 16 banks and set reserved bit 0
instead. It now draws from ``QUEUES`` to 4,095 while the table is smaller than 4,096 queues, and a random
reserved bit otherwise. Every other case that expects a malformed verdict for a queue number was already
guarded the same way, so at 16 banks a malformed verdict is expected only for a reserved bit. The model
rejects a malformed verdict for a doorbell that is not malformed, which at 16 banks is every doorbell with
its reserved bits clear.

The producer index table was sized by the table's queue count and is now sized for all 4,096 queue
numbers, because the bench now sends doorbells to queues 3,072 to 4,095 at 12 banks too. The drain run
took the flushed queue's picker group from a list of 12 entries indexed by bank modulo 12. The list now
holds the eleven groups in which the flushed queue is pending alone and comes last after pointer 83, and is
indexed by bank modulo its length. That gives the 12 banks the groups they had and banks 12 to 15 the
groups 15, 10, 11 and 12. The reference model needed no change.

New directed checks
-------------------

.. list-table::
   :header-rows: 1
   :widths: 16 42 21 21

   * - Run
     - Check
     - 12 banks
     - 16 banks
   * - ``keys``
     - Queues 3,072 to 4,095: every 17th and queue 4,095 installed (62, each in a set of its own, over
       every bank at 16), a doorbell to each of the 1,024 queues and a second one with the key inverted
       to each installed queue, then the 62 revoked.
     - installs and revokes 0xA, every doorbell 0xC
     - 62 new, 62 key mismatch, 962 no entry; installs 0x0, revokes 0x2
   * - ``latency``
     - Three doorbells a port on all four ports to one bank, handshaken in cycles h to h + 2: every
       status expected, the twelve verdicts in cycles h + 8 to h + 19 with no gap and no two in one cycle,
       the last round coalesced since no take fits in between. Run on the banks at both ends of each row.
     - banks 0, 5, 6, 11
     - banks 0, 7, 8, 15
   * - ``revoke``
     - A queue of the last bank pending behind a full drain path of its bank, egress held off for 300
       cycles: no acknowledge while held, the flushed doorbell as the eleventh word of the bank, ahead of
       the two queues still pending, and ``reg_ack`` in cycle h + 2 of the scheduler's take.
     - bank 11
     - bank 15
   * - ``reset``
     - After the three-cycle reset in mid-traffic each port presents a doorbell for one of the last four
       banks in the first cycle with ``rst_n`` high. All four must be taken in cycle q + 261, when
       ``ing_ready`` rises, and answered with no entry after 7 cycles.
     - banks 8 to 11
     - banks 12 to 15

The latency table already printed a row for every bank, and the reset run's population already held a
pair in every bank, banks 12 to 15 included. The workload run was not changed, so its figures and its
power window stay those of release 1.3 at 12 banks. The lines printed by the new checks at 16 banks::

  queues 3072 to 4095: 62 with a key, table of 4096 queues
  bank 15, four ports at once: 12 verdicts in cycles h + 8 to h + 19
  reset: doorbells for banks 12 to 15 presented in cycle q, taken in cycle q + 261
  revoke in bank 15: flushed doorbell taken in cycle 2357, word 10 after the hold, reg_ack in cycle 2359

Results
-------

After is ``signoff run CONFIG --only design,bench,coverage`` on each of the four configurations, top and
bank at both counts, and ``--only mutants -j 6`` on each, all with the bench of this record. Before, the
bench figures come from ``--only design,bench`` runs of the unchanged bench at both counts, and the
coverage and mutants at 12 banks from release 1.3's whole runs.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - 12, before
     - 12, after
     - 16, before
     - 16, after
   * - doorbells per kcycle (workload)
     - 3,509
     - 3,509
     - 3,625
     - 3,625
   * - drain words per kcycle across groups
     - 333
     - 333
     - 333
     - 333
   * - verdict latency, every bank
     - 7
     - 7
     - 7
     - 7
   * - cycles of the workload run
     - 83,181
     - 83,181
     - 107,790
     - 107,790
   * - cycles of all runs
     - 166,359
     - 169,288
     - 200,786
     - 204,763
   * - lines and branches, top
     - 99.7%, 99.5%
     - 99.7%, 99.5%
     - not run
     - 99.7%, 99.5%
   * - lines and branches, bank
     - 99.3%, 99.2%
     - 99.3%, 99.2%
     - not run
     - 99.3%, 99.2%
   * - mutants caught, top, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - not run
     - 30 of 30, 19 of 20
   * - mutants caught, bank, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - not run
     - 28 of 30, 20 of 20

The latency run prints 7 as the lowest and highest latency of each of the 16 banks, 16 doorbells a bank,
and of each of the 12 banks at 12. The twelve runs together take about 5 s of processor time at 16 banks
and about 3 s at 12, against the 40 s that the bench may take. At both counts the two lines and one
branch not reached are the arm of ``dbc_bank_admin`` that sets the bad-command status, which the register
port's own check leaves unreachable.

The survivors are those of release 1.3: the bank's mutants 3 and 7 at both counts, and the top's control
mutant on ``stage3_kind == BANK_LOOKUP`` in ``dbc_bank_state`` (98 at 12 banks, 97 at 16). The port proofs of
run record "Mutant survivors at the ports" were made on the 12-bank levels and were not repeated at 16.

Bad inputs
----------

Each new check was run on a copy of the RTL with one fault, under the sign-off command's bench check with
only the runs named below. The copies stood in a scratch folder of the build and are not kept. The third
fault, the count of the 12-bank product written into the bank map, shows what the new checks cannot see.

.. list-table::
   :header-rows: 1
   :widths: 38 12 50

   * - Fault
     - Run
     - What failed
   * - 16 banks, table range still 12 x 256
     - ``keys``
     - the existing doorbell to queue 4,095 gets malformed, then the install of queue 3,072 and every
       later keyed queue returns 0xA where the test expects 0x0 (210 errors)
   * - 12 banks, range check removed (``NUM_QUEUES`` 4,096)
     - ``keys``
     - queues 3,072 and 4,095 get no entry, the test expects malformed; installs return 0x0, the test
       expects 0xA (208 errors)
   * - 16 banks, ``bank_of`` and ``qlocal_of`` dividing by 12
     - ``latency``, ``keys``
     - only the model's egress check, in both runs: words name queues that had no accepted doorbell.
       The latency table and the corner check pass, since a verdict does not show which bank gave it
   * - 16 banks, the last bank's arbiter idle for a cycle after each grant while two or more ports wait
     - ``latency``
     - bank 15: the third round gets new where coalesced is expected, verdicts in cycles h + 8 to
       h + 29; the latency table and banks 0, 7 and 8 pass
   * - 16 banks, the last bank's reset taken from stage C instead of stage B
     - ``reset``
     - doorbells presented as reset ended taken in cycle q + 262, expected q + 261 (and register
       acknowledges a cycle late)
   * - 16 banks, the egress stage's end of revoke registered once more
     - ``revoke``
     - bank 15: ``reg_ack`` in cycle 2362, the flushed doorbell taken in cycle 2359, expected h + 2

Not covered
-----------

The bench was run at both counts only on the RTL. Gate-level runs, the whole sign-off runs and the record
check of the derivative were not run, and the derivative's figures are not yet in ``runs/signoff.csv``.
The bench was run under the sign-off command's simulator only, not under the project's own. The corner
check orders only the bank's service, not which port the round robin serves first, which the Interface
leaves free. Neither it nor the latency table can tell which bank answered a doorbell, so a wrong bank map
is caught only through the queue numbers of the egress words. None of the faults above was added to the
sign-off configurations. The top's control survivor stays a miss at 16 banks, as at 12.

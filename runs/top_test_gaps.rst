Top level, test gaps
====================

The top's mutants check on the layout of the whole run left two survivors::

  survivor 30 (all): rtl/dbc_bank_state.sv:245: 'flush_wait & (flush_qlocal[7:4] == 4'(group))' stuck at 0,
    in the logic of g_bank[0].u_bank.u_state.g_pending[14].group_enable
  survivor 98 (control): rtl/dbc_bank_state.sv:56: 'stage3_kind == BANK_LOOKUP' stuck at 0,
    in the logic of g_bank[0].u_bank.u_state.stage3_reads

The review of the changes after the plan (row T2) also found no directed case for one hot queue and no
measured drain rate across picker groups. Two runs were added to the testbench, written from the
specification and the reference model, and the RTL was not changed.

New runs
--------

``hotqueue`` sends doorbells from all four ports to one queue for 470 cycles (448 doorbells). The scheduler
is held off until the revoke reaches the bank, so the flush finds the queue pending, and the key is
installed again after the acknowledge. It checks each verdict against the reference model, each egress
word's coalesced doorbells (the first new, the rest coalesced) and its producer index, and that all 233
doorbells accepted before the revoke left on egress by the acknowledge, the last word carrying the revoke
flag.

``drain`` keeps pending queues of each bank in different picker groups and measures the takes::

  FIGURE cross_group_drain_words_per_kcycle 333

(72 takes in 216 cycles over the 12 banks). It fails below 333, the rate that the specification's Drain
section now states, or when two takes across groups are more than three cycles apart. It also revokes a
queue that sits alone in its group while the take candidate waits in another group, so that the pending
flag clears only through the flush term of the group's gate enable.

The reference model was corrected on the way: a flush that overtakes the last predicted take of a round no
longer moves the round-robin pointer past that queue.

Each new check was seen to fail. A copy of the RTL whose picker registers its group and mask twice
gives 250 and fails ``drain`` while ``workload`` passes; it is kept as a fault of the sign-off
configuration (``tests/cases/picker_group_late.patch``), and the faults check passes 3 of 3. A copy with the
flush term removed for group 14 failed ``drain`` with take-order errors in banks 0 and 11. A copy that treats
every flush as a marker alone failed ``hotqueue``'s coalescing and producer-index checks (33 errors); that
copy was not kept.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Mutants caught
     - Before
     - After
   * - top, all
     - 29 of 30
     - 30 of 30
   * - top, control
     - 19 of 20
     - 19 of 20
   * - bank, all
     - 28 of 30
     - 28 of 30
   * - bank, control
     - 20 of 20
     - 20 of 20

Survivor 30 is caught by ``drain``. Survivor 98 is equivalent at the ports. It lets a malformed lookup read
the state RAM as well. That read changes only the RAM's output word, which is loaded into the stage 4
register only when ``stage4_reads`` is high, and ``stage4_reads`` is ``stage3_reads`` of the same operation
one cycle later, which a malformed lookup never has. Every load therefore follows the operation's own read,
made at the same edge, address and RAM contents in both designs. Writes do not depend on ``stage3_reads``,
so the contents stay equal. The sign-off command leaves the RAM out of its proof, so the mutant counts as a
survivor, and the control bar passes with it.

The bank's two survivors are equivalent for the same kind of reason: the state RAM's read enable held at 1
adds reads that nothing captures, and the stage 5 gate enabled while reset is low reloads stage 5 registers
only in cycles where stage 5 is invalid, and each of their users is qualified by a valid or accept.

Bench and coverage pass at both levels with the twelve runs (top 99.7% of lines and 99.5% of branches,
bank 99.3% and 99.2%). The figures above come from ``--only`` runs of the mutants, bench, coverage and
faults checks on the merged testbench; the release run repeats them whole.

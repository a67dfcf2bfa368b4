Mutant survivors at the ports
=============================

The mutants check of releases 1.1 and 1.2 left three survivors, which earlier records held to be
equivalent at the ports by argument alone: bank mutant 3 (``u_admin.reset`` inverted in ``stage4_valid |
reset``, the stage-5 gate's enable), bank mutant 7 (the state RAM's ``ren_in`` stuck at 1 behind its read
gate) and the top's control mutant 98 (``stage3_kind == BANK_LOOKUP`` stuck at 0 in ``stage3_reads``). Each
was now taken to the equivalence tool at the ports (``tools/mutant_proofs.mk``), or to a sequence at the
ports that tells it apart.

Each proof takes the mutant from the ``mutated.v`` of a sign-off mutants run with its select word tied to
that mutant, after checking its number against the change text in ``mutants.csv``. Reference and mutant
hold the state RAM as its behavioural model, because two of the mutants change only its pins; the key RAM
is compared at its pins. The proof starts from a reset of 8 cycles with ``scan_en`` held at 0. The
unmutated reading of the bank proves equal to the RTL in 74 s, so the set-up is sound, and bank mutant 107,
which the testbench catches (the reset inverted in a pending group's gate enable), ends not equivalent
(``make mutant-proof-fault``). The mutants runs used were made on the RTL of ``3ab02e5``, whose bank is the
bank of release 1.3.

===========  ================================================  ==============================================
Survivor     Result                                            Tool's verdict
===========  ================================================  ==============================================
bank 7       proved equivalent at the bank's ports, in the     ``EQUIVALENT (exit 0)`` in 93 s, mode reset,
             functional mode                                   registers free
bank 3       not equivalent at the bank's ports                ``Found difference for PO: drn_data[3]``,
                                                               exit 1, 17-frame witness, 29 s
top 98,      not equivalent at the bank's ports                ``drn_data[10]``, exit 1, 673-frame witness,
bank level                                                     1,186 s
top 98,      undecided                                         ``INCONCLUSIVE (exit 2): budget-exhausted``
top level                                                      after 1,823 s
===========  ================================================  ==============================================

Without ``scan_en`` held at 0, mutant 7 is not equivalent (``drn_data[11]``, 21 s): in shift the read
gate opens and the mutant reads the RAM in cycles where the design does not, which shows on ``drn_data``
while ``drn_valid`` is low. A testbench of the block cannot use that, because the RTL has no chains.

Both differences at the bank's ports are on ``drn_data`` while ``drn_valid`` is low, after a reset, with
``drn_ready`` high throughout and every sequence starting with 8 cycles of reset, init and 4 idle cycles:

- Mutant 3: one lookup to qlocal 0x05 with no key installed, 10 idle cycles, then reset for 8 cycles. From
  the fourth cycle of the reset on, the RTL gives ``drn_data`` 0 and the mutant 0x0000000005, until the
  first push.
- Mutant 98: install a key for qlocal 0x04, a doorbell to it with producer index 0x1234 (drained as
  0x0013123404), 30 idle cycles, a lookup to qlocal 0x08, a malformed lookup to qlocal 0x04, 6 idle cycles,
  then reset for 8 cycles. After the reset the RTL gives 0 and the mutant 0x0003123400.

A scratch simulation that compared every bank output with the RTL cycle by cycle confirmed both. Neither
shows at the block's ports, because the top's drain stages load only on a valid push. The Inkberry-DBC Interface
(section Bank partition) gives ``drn_data`` as the drain buffer's head and no value for it while
``drn_valid`` is low, so no test of what is specified can reject either mutant at the bank's ports, and the earlier records' statement that they
change nothing at the ports was wrong for the bank's ports. At the top, where mutant 98 is drawn, the proof
did not decide: the unmutated top with its 12 state RAM models was undecided at the same budget too, and
so were a run with ``unset_registers: chosen_after_reset`` (1,789 s) and a trial with only bank 0's RAM as
its model (907 s). Mutants 3 and 98 therefore stay listed as misses: 3 is not equivalent at the bank's
ports and untested there, and 98 is undecided at the top. Both pass the mutants check's bars as survivors.

``make mutant-proofs`` runs the claimed proof (bank 7) and the control, and ``make mutant-proof-fault`` the
bad input; ``mutant-proof-bank-3``, ``-bank-98``, ``-top-none`` and ``-top-98`` give the results above.
None of them runs in CI or in ``make signoff``. Repeated on the mutants of the bank's whole run of release 1.3
(``MUTANT_BANK_RUN=build/signoff/dbc_bank/mutants``, the same numbers and change texts), the control proved
in 91 s, mutant 7 in 109 s, and mutant 107 ended not equivalent in 38 s.

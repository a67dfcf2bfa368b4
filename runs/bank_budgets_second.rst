Bank port budgets from the routed top, second pass
==================================================

The bank's port budgets measured on the routed top (run record "Bank port budgets") were rolled back once,
because the top on those views did not route (run record "Bank laid out with budgets from the routed top",
section Rolled back). With the minimum input delays back at 0 ps, the bank padded its request inputs with
about 250 hold buffers, and flat timing of the final layout missed setup by 52.2 ps on the paths from the
ingress FIFOs into the banks' input registers (run record "Own checks on the frozen design").

Diagnosis of the rollback
-------------------------

The top that did not route stopped with 82 router violations in the centre of the south strip. That is where
the receive stage stood then, with 577 flip-flops, their buffers and the drops of 577 M6 wires from the bank
row above, next to the clock entry and the register port. The budget views changed the bank's pins only in
their timing, so the crowding came from the strip, not from the views. With the receive stage moved into its
own channel (run record "Top level, receive path") the south strip holds only the egress stage and the
register port, and the same budgets now route with 0 violations.

Change
------

The bank's constraints (``constraints/dbc_bank.func.sdc``, ``constraints/dbc_bank.shift.sdc``) and its
sign-off port table (``signoff/dbc_bank.toml``) take the measured budgets again, and the layout repairs setup
to +15 ps (``SETUP_SLACK_MARGIN`` in ``flow/bank/cts.mk``). The specification's section Bank port budgets gives
the rules and the values. At the same time the bank was made 0.864 um narrower, 29.808 x 127.44 um (552 sites),
so that the top gets a receive channel of 5.4 um in the middle of each bank row. The logic column beside the
RAMs is 11.6 um wide instead of 12.4.

Results
-------

``make bank-abstract`` and ``make bank-timing`` on the frozen RTL, then the whole run::

  signoff run signoff/dbc_bank.toml -j 4 --record --out build/signoff/dbc_bank
  SIGNOFF PASS dbc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

"Before" is the bank that passed its whole run before (30.672 um, minimum input delays of 0 ps).

==================================  ==================  ==================
Figure                              Before              After
==================================  ==================  ==================
bank outline                        30.672 x 127.44 um  29.808 x 127.44 um
setup WNS, slow (flow)              +44.7 ps            +6.8 ps
hold WNS, slow / fast (flow)        +35.0 / +13.7 ps    +11.9 / +14.0 ps
setup slack (sign-off)              +53.4 ps            +17.8 ps
hold slack (sign-off)               +13.2 ps            +9.7 ps
hold buffers behind inputs          250                 5 (scan_in)
placed cells                        5,575               5,644
cell area                           801.6 um2           809.3 um2
SLVT share                          1.4%                12.2%
supply drop, worst rail (sign-off)  0.75%               0.89%
router violations, DRC              0, 0                0, 0
mutants, all and control            28/30, 20/20        28/30, 20/20
coverage, lines and branches        99.3%, 99.2%        99.3%, 99.2%
==================================  ==================  ==================

The flow's worst setup path is ``stage3_key[4]`` to ``scan_out`` at +6.8 ps, against the 565 ps output budget
of ``scan_out``, which carries no data in the functional mode; the worst request input path,
``req_qlocal[2]`` into ``stage3_qlocal[2]``, keeps +22.0 ps. The supply drop is within the bank's share of
1.0%. The power and drop are estimates, because the RAMs carry no power data of their own.

Not checked here
----------------

The two mutants that survive are those of the earlier run (the stage-5 clock gate's enable under reset and
the state RAM's read enable held high). The top's flat timing across the banks' edges on these views is
recorded with the top's own checks.

Port handshakes in reset
========================

The reset is synchronous and acts on the edge that samples ``rst_n`` low, the edge that ends cycle r. Both
products drove ``ing_ready`` and ``reg_ack`` from reset stage B, two registers after the pin, so both registers
took their reset value only at the end of cycle r + 2, while the logic behind them was reset by stage C at the
end of r + 3 and cleared what they had taken. This record gives the failing case, the mend, the reset run that
holds the block to it, and the layouts of both products that carry it. Every layout ran with 4 threads.

Failing case
------------

After a one-cycle reset ``ing_ready`` was 0xF in cycles r + 1 and r + 2. Four doorbells offered from r + 1 were
taken at the end of r + 1 (= q) and never answered, and a KEY write raised in cycle r was acknowledged in r + 2
and then cleared by the reset. Longer resets lost the doorbells taken at the end of r + 1, and register
requests acknowledged in r + 1 and r + 2.

The reset run did not see it. It presented its own first-cycle doorbells only after resets of three cycles or
more, and the reference model counted every doorbell in flight at reset as dropped, those transferred after
the reset edge included.

Reset run
---------

The reference model now drops only a doorbell transferred at the end of cycle r or earlier, and a later one
stays owed its verdict. The bench fails on ``ing_ready``, an ingress handshake or ``reg_ack`` from cycle r + 1
until q + 260. The mid-traffic resets present a doorbell on every port in the first cycle after every reset,
whatever its length. A new case starts the run: from an idle block with four keys installed, resets of one,
two and three cycles, each with a KEY write raised in one of the cycles r - 1 to q and held until
acknowledged, and every port offering a doorbell from r + 1. Each doorbell must be taken at the end of
q + 261 and answered, the write acknowledged in q + 261, STATUS must show KEY staged and QUEUE and ATTR
(staged before the reset) cleared, and an install with the held key must then succeed. The run grew from 3,787
to 7,824 cycles.

On the RTL before the mend the run fails on both bank counts (205 errors, seed 1). The first lines for 12 banks:

.. code-block:: text

   ERROR cycle 358: reg_ack in cycle q, after the edge that sampled rst_n low and before q + 261
   ERROR cycle 358: ing_ready 1111 in cycle q, after the edge that sampled rst_n low and before q + 261
   ERROR cycle 358: port 0 took a doorbell (queue 482) at the end of cycle q, after the edge that sampled rst_n low and before init ends
   ERROR cycle 358: 1-cycle reset, KEY write raised in cycle r - 1: acknowledged in cycle q, expected q + 261
   ERROR cycle 398: 1-cycle reset, KEY write raised in cycle r - 1: doorbell offered on port 0 from cycle r + 1 has no verdict
   reset: 2-cycle reset, KEY write raised in cycle r, doorbells taken at the end of cycle r + 1, write acknowledged in cycle q
   BENCH FAIL

With the mend every run of the bench passes on both bank counts, and each case of the new one reads like
``reset: 1-cycle reset, KEY write raised in cycle r - 1, doorbells taken at the end of cycle q + 261, write
acknowledged in cycle q + 261``. The alarm and rxbus runs, which also reset the block with traffic offered,
failed on the old RTL with the new bench as well.

Mend
----

``dbc_reset_pipe`` gives ``port_rst_n``, the AND of the pin, stage A and stage B, and the ready registers of
the four ingress ports and the acknowledge register of the register port take their reset from it. Both are
then low from cycle r + 1 whatever the length of the reset, and init keeps them low after stage B rises. A
request still held is taken after init. The path from the ``rst_n`` pin, at the south edge with an input
budget of 390 ps, to the ready registers in the north strip must close in one cycle.

A trial took the pin alone into the registers' synchronous reset and stages A and B into their data, so that
the pin met one gate at the register. It left one gate on the pin's path, but both tops came out of placement
and the clock tree differently, and the 12-bank top's eco stopped twice on faults of the extraction after its
detailed routing (RCX-0577, 220 and then 55 shapes touching another net), once with the ready registers
clocked late as below. The trial was rolled back, and the RTL is the AND of the three.

Layouts
-------

12-bank top. Its top is now synthesized from ``rtl/`` like the derivative's, so its layout carries the key
mismatch alarm in its own logic and no metal change: ``make signoff`` and CI no longer run ``top-release``
and ``equiv-release``, and the top's sign-off configuration loses ``[frozen]``. The release change's
scripts stay in ``eco/`` and ``tools/change.mk`` and run at commit ``bcb6098``. The bank's RTL is unchanged,
and its layout is the same as before.

The spare check of the final top failed at first: a hold buffer that the route stage put on ``rx_out_data[6]``
at its pin, in the south-east corner, stood 36.3 um from the nearest spare group against 25 um. Cover groups
are placed on the placed cells, and no cell stood there then. The timing eco (``flow/common/eco.tcl``) now moves
any cell farther than the spare distance from every group straight towards the nearest one, to the cover
distance, before it legalises: the buffer moved 13.3 um and the final top's worst distance is 24.46 um.

Derivative top. ``make check-contract16`` failed on the first new top: the banks' insertion spread over 134.6
to 147.5 ps at SS and 79.9 to 92.3 ps at FF against 137.4 and 82.4 ps with a tolerance of 4.0 ps. The tree had
driven the bank clock pins with BUFx5 to BUFx16f cells, two banks to a driver in places, at 29 to 53 ps of
slew. Upsizing the drivers after the tree narrowed the spread to 134.5 to 141.0 ps at SS and 79.9 to 87.6 ps
at FF. Giving each shared driver's second bank a copy of it as well loaded the tree's upper stages and moved
its mean: the eco then ended between -13.0 and -32.1 ps over its five rounds, with the pin's path to the
ready registers at -8.6 ps. The top now puts a BUFx16f beside each bank clock pin before the tree is built
(``flow/top/pre_cts.tcl``, ``BANK_CLOCK_DRIVER``), which the tree balances as the design's own, and the
sixteen banks then give 136.3 to 136.4 ps at SS and 83.6 to 83.8 ps at FF. The contract's insertion is 139.5
and 86.2 ps, set on the layout with upsized drivers. Centred on the final banks at 136.4 and 83.7 ps, it moved
the layout and the eco ended at -0.94 ps, so the contract keeps 139.5 and 86.2 ps, 3.1 and 2.5 ps from the
banks.

With those drivers the pin's path to the ready registers missed by 10.6 ps at the eco (a layout of the
rolled-back RTL), with the registers' capture clock about 36 ps ahead of the mean in the flow's setup
report, which takes the capture clock early by the 5% derate. Each ready register now takes its clock through
a buffer of its own beside it (``flow/top/cts.tcl``, ``LATE_CLOCK_REGISTERS``, derivative only); the
registers' own paths out had 166 ps or more of setup slack. With a BUFx2 (24 ps at SS) the release run of
``c3d14fb`` failed sign-off's port skew: the ready registers stood 37.7 ps after the mean at SS against
35.45 ps. With a BUFx4f they stand 34.0 ps after it, and the pin's path keeps +11.2 ps in the flow.

The same release run failed two more items of the derivative top. Sign-off read 340 ps of slew at
``u_reg_port.wdata_q[27]``, where a BUFx2 at the south edge drove 158 um of wire, against 320 ps; the flow's
extraction read 288 ps, and its repair of slews works on the placement's estimate. The eco now upsizes every
buffer whose load sees more than 88% of 320 ps on the loaded extraction (``ECO_SLEW_MARGIN``,
``ECO_DRIVER_SIZES``, derivative only). A check on the eco layout then passed electrical. It also read hold of
-3.0 ps at FF from ``rx_in_data[223]`` into the receive stage, where the eco's own figure was +6.2 ps, so the
derivative's eco repairs hold to 14 ps and goes on until its extraction gives 10 ps (``tools/top16.mk``,
``ECO_HOLD_AIM``). That took the top's hold buffers from 1,309 to 1,965, against the limit of 2,000.

.. list-table::
   :header-rows: 1

   * - Top, eco layout (flow extraction, SS)
     - Worst setup (ps)
     - Worst hold (ps)
     - ``rst_n`` to ready (ps)
     - Banks' insertion at SS (ps)
   * - 12-bank
     - +0.68
     - +8.87
     - +28.1
     - (views)
   * - derivative, the tree's bank drivers
     - +2.78
     - +10.10
     - +19.6
     - 134.6 to 147.5
   * - derivative, drivers upsized and split after the tree
     - -32.1 to -13.0
     - +9.6
     - -8.6
     - n/a
   * - derivative, BUFx2 before each ready register
     - +9.02
     - +9.69
     - +17.3
     - 136.3 to 136.4
   * - derivative, final (BUFx4f, eco upsizing and hold aim)
     - +8.68
     - +12.71
     - +11.4
     - 136.1 to 136.5

The insertion of the split drivers' layout was not measured. Equivalence with ``rtl/``, the scan shift, spares,
hold buffers, the floorplan check, the flow gate, the four-state reset simulations and the contract checks
with their bad inputs pass on both final layouts.

Release runs
------------

``make signoff-16 RECORD=1`` and ``make signoff RECORD=1`` ran on fresh clones in empty build folders, with
4 threads for every layout stage and 8 for the whole runs.

- ``c3d14fb``, derivative: ``SIGNOFF PASS dbc_bank16`` (27), ``SIGNOFF FAIL inkberry_dbc16`` on port skew
  (37.7 ps) and slew (340 ps), as above.
- ``c3d14fb``, 12-bank product, 2,449 s: ``SIGNOFF PASS dbc_bank`` (27) and ``SIGNOFF OPEN inkberry_dbc``
  (29 passed, ``ir`` open on its two listed rows: 3.09% VDD at ``g_bank[5]``, 3.77% VSS at ``g_bank[3]``). The
  run then stopped in ``check-faults``: the clock tree check's bad inputs named a clock leaf of release 1.3's
  tree, which on the new tree left the register port's read data registers at 30.7 ps, inside the window, and
  relied on chain ends outside the window, which the new layout does not have. Both were retargeted
  (``b03f58d``: the seven leaves of the read data registers, and the gated FIFO leaf that ends top chain 17),
  and ``make equiv checks check-faults check-flow-gate top-check`` and ``make views views-checks`` passed in
  the same clone in 338 s. The clone's top DEF equals the one built from ``4ed8aa9``.
- ``cf5f66c``, derivative: ``SIGNOFF PASS dbc_bank16`` (27) and ``SIGNOFF PASS inkberry_dbc16`` (30). The run
  stopped at ``make check-contract16``, whose work folder only the contract views' check had made, and then at
  the table of drivers without parasitics, where one full adder's carry is unconnected on this layout rather
  than without load (``b06e9a8`` and ``4ed8aa9``). The sum of the drop check over both levels had read the
  new bank clock buffers as banks (``5dd5dc9``).
- ``4ed8aa9``, derivative: the release run of release 2.1, below.

Release 2.1 run
~~~~~~~~~~~~~~~

``make signoff-16 RECORD=1`` on a fresh clone of ``4ed8aa9``, placed where the locked limits are found (``lock``
passed at both levels), ran through in 3,190 s and exited 0. Its layouts equal those of the ``cf5f66c`` run
and of the working build, DEF for DEF at both levels.

.. code-block:: text

   SIGNOFF PASS dbc_bank16: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS inkberry_dbc16: 30 passed; not applicable: frozen, antenna, rebuilt, record
   setup/func/SS 0.001387 ns (at least 0), rst_n to u_reg_port.ack_q$_SDFF_PP0_/D
   FLAT TIMING PASS: func slow, setup 1.11 ps, hold 17.01 ps
   FLAT TIMING PASS: func fast, setup 101.82 ps, hold 6.48 ps
   CLOCK TREE PASS: func slow, port registers within 34.0 ps of the mean of 364.1 ps (limit 35.45 ps), 37 set aside
   drop VDD, both levels: 0.74% in the bank and 0.56% at g_bank[2].u_bank's pins, 1.30%, within its limit of 3.0%
   drop VSS, both levels: 0.61% in the bank and 0.59% at g_bank[4].u_bank's pins, 1.20%, within its limit of 3.0%
   ss: bank insertion 136.3 to 136.4 ps, contract 139.5 +- 4.0 ps
   CONTRACT CHECK PASS

The top's worst setup path at sign-off is the reset pin's to the register acknowledge in the south strip, at
+1.4 ps; the pin's paths to the ready registers are not the worst. The ready registers stand 34.0 ps from the
mean, 1.45 ps inside the window, and the top has 1,965 hold buffers against 2,000. These margins are thin and
are listed in the README. ``bash .ci/run`` on a clean clone of ``820ca46``, whose design is ``4ed8aa9``'s, passed
23 steps with 0 failed in 1,653 s.

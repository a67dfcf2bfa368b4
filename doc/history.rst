===========================================
Inkberry-DBC Release Notes and Known Limits
===========================================

Inkberry-DBC checks every doorbell that a remote peer writes before the queue
scheduler of the SmartNIC's RDMA engine sees it. Four ingress ports each
deliver one 128-bit doorbell per cycle. Each doorbell is routed by its queue
to one of the banks, checked against a two-way key table for key, protection
domain and owning function, and coalesced into the pending state of its
queue. A 16-bit verdict goes back to the port that delivered the doorbell, and
a drain arbiter forwards coalesced doorbells to the queue scheduler. Keys are
installed and revoked through a 32-bit register port, and a revoke flushes the
queue's pending doorbell before it is acknowledged. STATUS bit 12 tells the
host that a remote peer has presented a wrong key since the bit was last
cleared. The block also carries one pipeline stage of the NIC's 576-bit
receive bus. It is built on ASAP7 for one core clock of 1.41 GHz (709 ps), as
a top level with one hardened bank partition, each bank with a 256x128 key RAM
and a 128x64 queue-state RAM.

Products
========

Two products are built from the same RTL. ``DBC_NUM_BANKS`` of a product's
design files sets its bank count (Inkberry-DBC Specification, section 16-bank
derivative).

.. list-table::
   :header-rows: 1

   * - Product
     - Top level and bank
     - Banks
     - Queues
     - Outline
   * - 12-bank product, release 1.4
     - ``inkberry_dbc``, ``dbc_bank``
     - 12
     - 3,072
     - 190.08 x 304.02 um
   * - 16-bank derivative
     - ``inkberry_dbc16``, ``dbc_bank16``
     - 16
     - 4,096
     - 219.456 x 351.27 um

The derivative sets ``DBC_NUM_BANKS`` to 16 in ``designs/inkberry_dbc16.json``
and ``designs/dbc_bank16.json``. Its bank is laid out again as ``dbc_bank16``
in 25.92 x 151.2 um, so that eight banks fit to a row, and its top has a
layout of its own. Their scripts and settings are in ``flow/bank16`` and
``flow/top16``, and their make includes are ``tools/bank16.mk`` and
``tools/top16.mk``. The derivative's picture in the README is made by ``make
top16-picture`` on the eco layout. It shows the two rows of eight banks, the
spine and the receive channel between bank columns 3 and 4.

``make signoff-16`` rebuilds both derivative levels from a clean checkout and
signs them off whole, bank before top, followed by their equivalence and own
checks. ``make signoff`` does the same for the 12-bank product.

Releases 1.4 and 2.1
====================

Both products carry the mend of the port handshakes in reset (run record "Port handshakes in reset"):
``ing_ready`` and ``reg_ack`` are low from the cycle after the edge that samples ``rst_n`` low, whatever the
length of the reset, so a doorbell or register request offered after that edge is taken once init ends and
answered, where releases 1.3 and 2.0 could take it at the end of cycle r + 1 or r + 2 and lose it in the reset.
The reset run checks the first cycle after resets of one, two and three cycles on every port.

Release 1.4 is the 12-bank product with that mend. Its top is synthesized from ``rtl/`` and laid out anew,
with the key mismatch alarm in its own logic, so every mask of the top differs from release 1.3's. The bank's
RTL and layout are release 1.3's. Release 1.3's metal change (``eco/``, ``tools/change.mk`` and the change
cases) stays in the tree outside the build and CI, and runs at commit ``bcb6098``.

.. image:: images/inkberry_dbc.png
   :width: 200
   :alt: routed top level of release 1.4, 12 banks in two rows with the spine between them


Release 2.1 is the 16-bank derivative with that mend and the interface between its bank and its top redrawn,
with the same outline and pins as release 2.0 (run record "Interface of release 2.1"):

- the bank's supply pins are its own M6 straps across its width, centred where release 2.0's top drew its
  straps, and the top joins its M7 mesh to them and draws no M6 over a bank;
- the bank's abstract blocks M6 at its straps alone, so the top keeps its M6 tracks over the bank rows;
- the port budgets are a contract (``constraints/dbc_bank16.contract.tcl``) that both levels read: the bank's
  constraints take their budgets and loads from it, and the top's layout flow times the banks with views
  written from it, whose boundary is the budgets, the bank's clock insertion and the loads that the bank
  drives;
- checks of the contract's views and of the final top against the contract, of the bank abstract's M6
  blockage, of the top's abstract against release 2.0's, and of the views' drivers without parasitics by kind;
- a BUFx16f beside each bank clock pin, placed before the tree is built, so that every bank sees one slew and
  one insertion, and the ready registers clocked through a BUFx4f each, for the reset pin's path.

Both derivative levels' drop checks pass on this interface, and ``signoff/pending`` holds no row of the
derivative. Release 2.1 is the design at commit ``4ed8aa9``. Its release run, ``make signoff-16`` on a fresh
clone of that commit in an empty build folder, ended ``SIGNOFF PASS dbc_bank16`` and ``SIGNOFF PASS
inkberry_dbc16`` with every own check, contract check and view check passing (run record "Port handshakes in
reset"). Its figures and open items are those of the README. The top's setup margin is +1.4 ps, on the reset
pin's path to the register acknowledge.

Release 1.4 is the design at the same commit. Its whole runs ended ``SIGNOFF PASS dbc_bank`` and ``SIGNOFF
OPEN inkberry_dbc`` on the two drop rows alone. Its ``make signoff`` stopped at the clock tree check's bad
inputs, which named cells of release 1.3's layout; retargeted to the new layout, they and every step after
them passed in the same clone. Release 1.4 is not declared until ``make signoff`` runs through in one piece.

Release 2.0
===========

Release 2.0 is the 16-bank derivative ``inkberry_dbc16`` with its bank ``dbc_bank16``, the design at commit
``41e71cc``, for all 4,096 queues in the outline frozen at its first full pass (219.456 x 351.27 um), which
its locked limits now hold as a goal. Its RTL is that of release 1.3 with ``DBC_NUM_BANKS`` at 16. Against the
first full pass it changes:

- the bank's floorplan, made for its tall shape: the state RAM above a south strip of 40 rows, the key RAM at
  the north edge, the state unit beside the state RAM and the request stage under the request pins, the
  request stage clocked 12 ps late (run record "Derivative bank in its own shape");
- the bank's constraints, with loads and drivers measured on the routed derivative top and budgets from the
  budget loop, ``drn_valid`` with a budget of its own;
- the top's cover spares, placed outside in, which bring the share from 3.10% to 2.46%, and its clock tree
  built of buffers alone (run record "Closure of the 16-bank derivative top");
- hand-off views under the level names ``inkberry_dbc16`` and ``dbc_bank16`` (run record "Hand-off views of
  the 16-bank derivative"), and the floorplan note of Inkberry-DBC Chip Integration generated from the final
  layout.

Its figures and open items are those of the README, from the release run (run record "Release 2.0"). Its known
limits are the sign-off drop check of the top, open for the cause of section Sign-off drop check, the bank's
setup margin of +3.8 ps against the aim of +10 ps, the budget loop, open by 2.1 and 2.9 ps on two groups of the
final top, and the mutant survivors of section Mutant survivors.

Release 1.3
===========

Release 1.3 adds the key mismatch alarm, STATUS bit 12, which every verdict
0x9 on any port sets and a write of 1 clears (Inkberry-DBC Specification,
section Key mismatch alarm, and Inkberry-DBC Interface, section Register
port). The alarm is delivered as a metal-only change of the top on the
release 1.2 base layers. The bank is release 1.2's.

- The function was specified, then reviewed from the specification and its
  RTL patch (Inkberry-DBC Design Review, rows W1 to W6), and written in the
  verdict ports (the detectors) and the register port (the alarm). The
  reference model keeps the bit, every STATUS read of every run is compared
  with it, and the directed run ``alarm`` covers each review case, the
  set-wins race among them.
- The release change is ``eco/key_mismatch_alarm``, its patch against
  release 1.2's RTL and its change file. At commit ``79b9932``, ``make
  top-release`` built the base top from ``rtl/`` with the patch taken back,
  which reproduced release 1.2's top, ran the change stage on it and checked
  that the patched copy equalled ``rtl/``, and ``make signoff`` and CI ran it
  after the top's eco.
- The change took 32 spares of 8 groups and routed 70 nets: a detector beside
  each port's verdict registers in the north strip, three buffers down the
  receive channel, and the alarm in a spine group beside the register port's
  decode. Release 1.2's synthesis had kept the read data register of bit 12
  with a constant input, so the change drives that register and takes one
  spare register, the alarm.
- The top's configuration signs off the changed layout with ``[frozen]``
  against the rebuilt release 1.2 top, and with equivalence against the
  changed RTL as synthesized (run record "Key mismatch alarm in metal").
- The project's clock tree check measures the top's port registers against
  the mean arrival at the top's registers, as the port budgets do, and sets
  aside by name the registers that reach only scan ports (run record "Clock
  tree check against the top's mean"). The spare check accepts the spares
  that the change took and reports those left by region (Inkberry-DBC Chip
  Integration, section Metal-only changes).
- The mutant survivors of release 1.2 went to the equivalence tool. Bank
  survivor 7 is proved equivalent at the bank's ports, and bank survivor 3 and
  the top's 98 stay misses (run record "Mutant survivors at the ports").

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - spare cells taken, top
     - none
     - 32 of 680 (8 groups)
   * - nets routed by the change
     - none
     - 70, on V1 to V6 and M2 to M7
   * - top wire length in sign-off
     - 501,924 um
     - 502,470 um
   * - power at the workload, block
     - 137.735 mW
     - 137.746 mW
   * - setup at SS, top; flat
     - +8.75 ps; +7.96 ps
     - +8.75 ps; +7.96 ps
   * - hold, top; flat at FF
     - +6.5 ps; +6.8 ps
     - +6.4 ps; +6.6 ps
   * - worst path through a changed net, SS setup
     - none
     - +150.2 ps
   * - change stage; ``make top-release``
     - none
     - 7.9 s; about 2 minutes
   * - scan chain 17
     - 824 flip-flops, not inverting
     - 825, inverting
   * - top drop, sign-off check (open)
     - 3.09% VDD, 3.77% VSS
     - 3.09% VDD, 3.77% VSS

Release 1.3 is the design at commit ``79b9932``, with its records and the
mutant proofs in the commits after it. Its release run was ``make signoff`` on
a fresh clone of that commit in an empty build folder. It ended ``SIGNOFF PASS
dbc_bank`` and ``SIGNOFF OPEN inkberry_dbc`` on the two drop rows alone after
2,472 s, with frozen and equiv passing on the changed top, every own check,
bad input and view check passing, the rebuilt base equal to release 1.2's
final DEFs byte for byte, and release 1.3's figures in the README's targets
table and in the table above (run record "Release 1.3 run"). The alarm costs 0.011 mW
and 546 um of wire, leaves the top's setup as it was and takes 0.1 ps of its
hold.

Release 1.2
===========

Release 1.2 puts spare cells into the base layers of both levels and adds a
stage that makes a change of function in metal alone (Inkberry-DBC
Specification, section Spare cells and metal-only changes, and Inkberry-DBC
Chip Integration, section Metal-only changes). The function is that of release
1.1, and the testbench and reference model are unchanged.

- Each level's flow places groups of 17 LVT spares (15 logic cells, two of
  them scan flip-flops, and two tie cells) beside the units that a late change
  would most likely touch, then cover groups until every standard cell lies
  within 25 um of one. Spares are ``dont_touch``, their inputs are tied in
  their own group and their outputs are open, and they keep their places from
  the first detailed placement on. ``make check-spares`` holds both levels'
  placed and final layouts to that, with five bad inputs.
- ``make bank-change`` and ``make top-change`` take the released routed
  database of a level and a change (an RTL patch and a change file in
  ``tests/cases``), connect spares in metal alone and route only the changed
  nets. ``make top-with-bank-change`` times the top again on a changed bank.
  Each changed layout has a sign-off configuration with a ``[frozen]`` table
  of the base layers (``signoff/*_change.toml``). Two rehearsal changes were
  made on the release 1.2 base (the layouts of commit ``57260ce``), one in the
  bank with a spare register and one at the top with spare gates, and the top
  was timed on the changed bank. All three passed frozen, equiv, rtl, routing,
  DRC, LVS, slack, clocks and electrical with no cell added, removed or moved,
  and rerouted 22, 16 and 0 nets (run record "Metal-only change rehearsal").
- The bank flow's own final report closes on its output ports. The ready
  register stands in a region beside its pin, and the scan chain ends beside
  ``scan_out`` (run records "Bank flow gate on the ready output" and "Release
  1.2 layouts"). The bank's hold repair keeps 6 ps, since the flow reads paths
  from input ports up to 5 ps more hopeful than sign-off.
- The top's eco repairs in rounds, each on the extraction of what the last one
  routed, and trims hold buffers that keep 12 ps of hold slack without their
  own delay. The reset registers move into their planned regions after global
  placement. The early clock may skip a longer stage of the tree, and SLVT
  cells with slack go back to LVT (run record "Release 1.2 layouts").

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - spare cells, bank, top and block
     - none
     - 136, 680 and 2,312
   * - placed cells, bank and top
     - 4,827 and 23,321
     - 5,189 and 23,731
   * - placed cells, block
     - 81,245
     - 85,999
   * - leakage at TT, bank and top level alone
     - 0.274 mW and 0.108 mW
     - 0.276 mW and 0.114 mW
   * - power at the workload, bank and block
     - 9.65 mW and 137.3 mW
     - 9.67 mW and 137.7 mW
   * - setup at SS, bank and top
     - +6.5 ps and +18.7 ps
     - +13.7 ps and +8.8 ps
   * - hold, bank and top
     - +9.7 ps and +8.6 ps
     - +2.0 ps and +6.5 ps
   * - flat setup and hold across both levels
     - +6.0 ps and +4.7 ps
     - +8.0 ps and +6.8 ps
   * - hold buffers, bank and top
     - 155 and 1,102
     - 295 and 1,106
   * - top drop, sign-off check (open)
     - 3.09% VDD, 3.76% VSS
     - 3.09% VDD, 3.77% VSS
   * - drop of both levels, flow's estimate
     - 1.66% VDD, 1.60% VSS
     - 1.58% VDD, 1.42% VSS

Release 1.2 is the design at commit ``dcc87c9``, with its records at
``3ab02e5``. Its release run was ``make signoff`` on a fresh clone of that
commit in an empty build folder. It ended ``SIGNOFF PASS dbc_bank`` and
``SIGNOFF OPEN inkberry_dbc`` on the two drop rows alone after 2,008 s, with
every own check, bad input and view check passing, and gave every figure above
(run record "Release 1.2 run"). Compared with release 1.1, the block holds
2,312 spare cells (2.7% of its placed cells) and draws 0.4 mW more at the
workload. The bank's setup rose by 7.2 ps and its hold fell to +2.0 ps, and
the top's setup fell by 9.9 ps. The rehearsal changes are not part of the
release. Release 1.3's base is the release 1.2 top, rebuilt from the committed
release change.

Releases 1.1 and 1.0
====================

Release 1.1 is the design at commit ``0dc48b8``, with its records at
``aa90b2b`` (run record "Release 1.1 run"). It gated each RAM clock pin of a
bank and took the hold repair of both levels to its causes. That brought the
bank from 17.17 to 9.65 mW, the block from 228.5 to 137.3 mW and the block's
hold buffers from 14,521 to 2,962. The limits of 12.0 mW a bank, 170 mW for
the block, and 450 and 1,500 hold buffers in the bank and the top came with
release 1.1. Its release run, ``make signoff`` on a fresh clone of that commit,
ended ``SIGNOFF PASS dbc_bank`` and ``SIGNOFF OPEN inkberry_dbc`` on the two
drop rows alone.

Release 1.0 is the design at commit ``99210c6``, with its records at
``1aab3c2`` (run record "Release 1.0 run").

Checking out any of these commits and running ``make signoff`` rebuilds that
release. Release 1.1 was rebuilt in this way from a fresh clone and gave its
figures (run record "Release 1.2 run"). ``signoff run --release`` was not run for any
release, as it cannot pass while the drop rows are open.

Figures and runs
================

The README's targets table gives the figures of releases 2.1 and 1.4 from
their release runs, recorded with ``RECORD=1`` in ``runs/signoff.csv``. Each
level's sign-off ran in one piece, and the project's own checks ran on the
same layouts. Release 1.3's figures came from the whole sign-off runs
recorded at commit ``4725074`` (run record "Key mismatch alarm in metal").

Check counts
------------

In the release runs of releases 2.1 and 1.4, which ran with ``RECORD=1`` and
so list ``record`` as not applicable, ``dbc_bank16`` passed 27 checks and
``inkberry_dbc16`` 30, and ``dbc_bank`` 27 and ``inkberry_dbc`` 29 with ``ir``
open. ``frozen`` applies to neither top, since neither is a metal-only change.

The counts of 27 and 30 passed checks for release 1.3 are those of the whole
runs recorded at commit ``4725074``. These ran with ``--record`` and so list
``record`` as not applicable. The release run on ``79b9932`` (run record
"Release 1.3 run") judged ``record`` against the committed figures as well and
gives 28 and 31 passed, with the same checks passing otherwise.

The bank's passed checks include timing in both modes at every corner, DRC,
LVS, power and IR drop. The top's run has every check in one run with DRC.
In it, frozen (base layers, placement, ports, pins, pin order, outline and V7
to M9 as in release 1.2), equiv against the resynthesized changed RTL, rtl,
bench, coverage, mutants, gate simulation, slack, electrical, clocks, routing,
DRC, LVS, levels and faults pass. The project's own flat timing (both modes,
SS and FF), hold margin, clock tree, reset, scan, spare, RAM gate and SLVT
checks pass. The flow gates of both levels and the floorplan check pass with
no open row.

Targets table
-------------

The rows of the README's targets table rest on these figures and rules.

- Release 1.1 measured 9.65 mW a bank, 137.3 mW for the block, 155 hold
  buffers in the bank and 1,102 at the top. Release 1.3's block draws 0.011 mW
  more than release 1.2's.
- The drain rate across the picker groups of one bank is 333 words per kcycle,
  as the specification states, and the drain run of the testbench gives 333 in
  both products.
- The drop of both levels is the bank's own drop plus the top's estimate at the
  bank's supply pins.
- Release 1.3's spares stand in 8 groups in the bank and 40 groups at the top,
  and 32 of the top's spares are taken by the release change.
- Placed cell counts are read from the final DEFs, and synthesized cell counts
  from the size check of the whole runs.
- Release 1.3's mutant survivors are those of release 1.1.

The power check counts the RAMs at the energies that the kit's Liberty views
give their clock and input pins, with the activity of the workload run. The
sign-off configuration then adds the specification's estimates of 2.0 mW (key
RAM) and 1.2 mW (state RAM) to each macro, so the RAMs are counted above the
specification's estimate alone (Inkberry-DBC Specification, section Power grid
and IR drop).

Continuous integration
======================

CI runs ``bash .ci/run`` on a clean checkout. For release 1.3 it runs the
testbench, coverage and the mutants of both levels under the sign-off
command, and takes both levels from the RTL through detailed routing at full
size. It runs the early sign-off of each placed level, holds the placed design
to the floorplan and scan plan, and checks the routed levels for router
violations, unrouted nets and slack that ``signoff/pending`` does not list. It
runs the release change on the top, proves the netlists equal to the RTL (the
changed top's to ``rtl/``) and runs the project's own checks.

For the 16-bank derivative CI then runs the bench and coverage of both levels
and takes both from the RTL through detailed routing and the top's eco. It
runs their early sign-off, the floorplan check, the flow gate, equivalence and
the own checks that need no sign-off parasitics. The derivative's mutants
(in its whole runs, or ``make mutants16``), its flat timing, clock tree and
drop checks, and its whole sign-off run in ``make signoff-16`` outside CI,
since they need the whole runs' parasitics or add more time than CI's aim
allows.

A failing step stands as open only when its log names the item that its
``ci_`` row in ``signoff/pending`` gives, and any other failure fails CI.

``make signoff`` rebuilds every level to GDS, release 1.2's top and the
release change on it, and runs the whole sign-off, bank before top. ``make
views`` then writes the hand-off views into ``build/views/inkberry_dbc/`` and
reads each back, as Inkberry-DBC Chip Integration describes.

Known limits
============

Sign-off drop check
-------------------

The sign-off drop check of release 1.3 gives 3.09% on VDD and 3.77% on VSS
from the chip's bumps, against the top's 2.0%. Its solver feeds each M5
supply pin shape of a bank from the bank's current at that shape's centre
only. Each bank's 13.8 mA therefore enters the grid at the bank's mid-height,
while the bank draws it along the full height of its seven straps. The rows in
``signoff/pending`` give the reason as the tool's. The check was tried again
on the release 1.2 layouts and, with sign-off 1.6d, on the release 1.3 layout,
with the same result to the fourth digit.

The project's own check ``make check-drop`` stands in. The flow's estimate on
the final layout, with the workload's cell powers and the banks' own power,
gives 1.18% and 1.31%. With the bank's own drop the two levels add up to 1.58%
on VDD and 1.42% on VSS, within 3% on each rail.

The derivative's top shows the same cause (section 16-bank derivative, first
full pass).

Mutant survivors
----------------

Two mutant survivors stay misses. The bank's mutant 3 (reset inverted in the
stage-5 gate's enable) and the top's control mutant 98 change ``drn_data`` at
the bank's ports while ``drn_valid`` is low after a reset. The block's ports
never show this, and no specified value rejects it. The equivalence tool left
98 undecided at the top after 1,823 s. The bank's mutant 7 is proved
equivalent at the bank's ports in the functional mode (run record "Mutant
survivors at the ports", ``make mutant-proofs``).

Limits of release 1.3
---------------------

- The drain arbiter's stages are placed by the placer without a region
  (Inkberry-DBC Specification, section Drain).
- The RAM macros are abstracts without a layout. Their Liberty energies and
  the specification's added estimates make the power and drop figures
  estimates.
- The bank's hold is +2.0 ps in sign-off, from ``scan_in`` to the chain's
  first register at FF.
- The top's farthest cell stands 24.7 um from its spare group, inside the
  25 um rule by 0.3 um.
- The top's port registers lie within 26.5 ps of the mean clock arrival at the
  top's registers in sign-off's clock check, against its 35.45 ps. The
  project's clock tree check measures them against the same mean as the port
  budgets of sign-off and flat timing (369.4 ps at SS). It sets aside the
  registers whose port paths reach only ``scan_in`` or ``scan_out``, which
  carry no function with ``scan_en`` at 0, and holds them to the shift mode's
  window. Five of them, the last register of the chains of banks 8, 2, 11 and
  5 and the first of bank 8's, stand 35.8 to 38.3 ps before the mean at SS,
  outside the functional window of 35.45 ps. In the functional mode the check
  therefore measures no bank register, and a late bank tree shows only in flat
  timing.
- The new alarm register's scan link into a FIFO entry has +7.3 ps of hold at
  FF, the second worst hold path of the top, since a metal-only change adds no
  hold buffer.

16-bank derivative, first full pass
===================================

The figures in this section are those of the derivative's first full pass,
whose whole sign-off runs of ``dbc_bank16`` and ``inkberry_dbc16`` ran on the
layouts of commit ``e9cd48a`` (``build/signoff/dbc_bank16`` and
``build/signoff/inkberry_dbc16``, recorded in ``runs/signoff.csv``). The
README's targets table gives the derivative's current figures.

Checks passed
-------------

The bank ends ``SIGNOFF PASS dbc_bank16`` with 27 checks passed (setup +2.1 ps
at SS, hold +6.1 ps, 8.64 mW), on budgets measured on the routed derivative
top (run record "Trial bank for the 16-bank derivative"). ``inkberry_dbc16``
passes every check of its whole run but the drop check: timing in both modes
at every corner, clocks, electrical, equiv, rtl, DRC, LVS, routing, power,
levels, bench, coverage, mutants, gate simulation and faults. The faults
include a new one, in which a request stage to the banks must fail the bench
(Inkberry-DBC Design Review, row E1). The own checks (``make checks16``, run
record "Own checks on the 16-bank derivative") pass:

- flat timing across both levels, with setup +31.9 ps at SS and hold +5.3 ps
  at FF
- the clock tree check, with the port registers within 27.0 ps of the mean
  against 35.45 ps
- hold margin, equivalence of both final netlists, scan shift through all 24
  chains, four-state reset on RTL and netlists, RAM gates, latency, SLVT, hold
  buffers and the floorplan check

The outline is frozen at 219.456 x 351.27 um, 77,088.3 um2 (run record
"16-bank outline freeze"). The top's drop in the flow's estimate is taken with
a bump array of 5 x 7, the block drawing about 229 mA a rail at 160.1 mW. The
bank holds 9 spare groups, and the mutants leave the survivors of release 1.3.

Open items and limits
---------------------

- The sign-off drop check gives 3.83% on VDD at ``g_bank[0]`` and 3.74% on VSS
  at ``g_bank[13]``, against 2.0%, for the cause given in section Sign-off
  drop check: 7.25 of bank 0's 13.03 mA enter the grid within 6 um of the
  bank's mid-height. Its rows give the reason as the tool's, and ``make
  check-drop16`` stands in with 0.98% and 1.21% at the top, and 1.51% and
  1.67% for both levels.
- The bank's own flow reports -0.03 ps of setup in its final report, where
  sign-off gives +2.1 ps, so its flow gate carries a row in
  ``signoff/pending``. The bank closes with 2.1 ps, against 13.7 ps in the
  12-bank bank.
- The top holds 816 spare cells among 26,312 placed cells, 3.10% against the
  specification's 1 to 3%.
- The bank's verdict and command output budgets were measured on a derivative
  top built on an earlier bank view. Measured again under the same top with
  the final bank, the verdict reads 545.4 ps at ``g_bank[14]/vrd_valid``
  against 504.2 ps with the earlier bank (run record "Trial bank for the
  16-bank derivative"). Those budgets are therefore not yet confirmed on a top
  built with the final views. Flat timing across both levels, which does not
  use the bank's budgets, meets setup with +31.9 ps.
- The hand-off views (``make views``) are written for the 12-bank product
  only, and the derivative's views would carry the same cell names as release
  1.3's.
- The mutant proofs of release 1.3 were not repeated at 16 banks, where the
  same survivors stand (top survivor 97, bank survivors 3 and 7).
- The outline became a goal of the top's locked limits (77,088.2 to
  77,088.4 um2) after these runs, so no whole run has held it yet.

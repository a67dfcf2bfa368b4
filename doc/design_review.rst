==========================
Inkberry-DBC Design Review
==========================

The plan was reviewed before design work by working concrete cases through it.
Rows R1 to R12 are the faults of the first review and rows S1 to S3 those of a
second review of the plan. The failing cases are stated as they were found,
on the plan of 16 banks. Every fault was fixed in the plan before the
Inkberry-DBC Specification was written, and the fixes are carried into the
design of 12 banks.

The results are those of the frozen RTL (commit d64daef) and the layouts built
from it, except row S3's, which is that of the RTL of releases 1.4 and 2.1. Every testbench run named below passes on that RTL under the
sign-off command's bench, and the bank's whole sign-off run passes. Model results
are those of the Murphi cases in the Inkberry-DBC Specification, section
Models, where each fault that a model can show is kept as a case that must
fail. Layout figures come from the run records named, and those of the top
level rest on stand-in bank views and estimated wires, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 19 18 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - Forwarding reached back one operation only. With operations A (word 17,
       low half), B (another word) and C (word 17, high half) in consecutive
       cycles, C reads on the edge of A's write and merges after B, so it
       writes word 17 back without A's update. A's doorbell is lost, or a
       verdict is wrong.
     - serious
     - Two forwarding sources, the words written one and two cycles earlier.
     - ``forwarding`` run, pipeline model
     - Run passes. The pipeline model passes, and its one-source case fails
       as expected (doorbell lost, wrong verdict).
   * - R2
     - The cycle-5 loop as drawn (address compare, fan-out, 64-bit
       multiplexer, merge) needs about 900 ps in LVT and 730 ps in SLVT at
       SS, against 709 ps.
     - serious
     - Matches computed in cycle 4 and registered. Cycle 5 holds only the
       multiplexer with a registered select, the merge and the write
       register, and may use SLVT.
     - run record Bank layout, first routed run
     - In the routed bank of the frozen RTL the loop meets with +140 ps to
       ``wr_d1`` and +44.7 ps to the state RAM's write data at SS (flow
       timing). The bank's whole sign-off run gives +53.4 ps of setup.
   * - R3
     - Takes were issued against the drain buffer's ready but land three
       cycles later. With three of four entries full and egress stalled,
       three takes clear their pending flags and overflow the buffer, and
       their doorbells are lost.
     - serious
     - Takes and flushes issue only against credits, the free entries less
       the operations in flight.
     - ``backpressure`` run, pipeline model
     - Run passes. The pipeline model passes, and its case with takes against
       the buffer's ready fails as expected. An overflow shows as a lost or wrong egress word: the
       fault run with one drain credit too many fails the bench (sign-off's
       faults check).
   * - R4
     - The pending flip-flop was cleared only in the take's cycle 5, so the
       picker chose the same queue up to three times. The scheduler got
       duplicates, one of them after a revoke's acknowledge.
     - serious
     - Flag cleared at issue, and a take pushes only if the merged pending
       flag is set.
     - ``backpressure`` run (one pending queue a bank), duplicate check of
       the scoreboard in every run
     - Run passes. The models do not reproduce this fault at their size.
   * - R5
     - A revoke of a queue that was not pending pushed nothing, so
       ``reg_ack`` never rose, or a bank-side acknowledge came before an
       earlier-taken doorbell left its drain buffer. A revoke without an
       entry hung too.
     - serious
     - Every revoke pushes one end-of-revoke entry (the flushed doorbell or
       a marker), and completion comes only from egress, with a status.
     - ``revoke`` run (queue pending, not pending, taken but waiting under
       back-pressure, no entry), both models
     - Run passes. Both models pass, and their cases without a marker fail
       as expected (deadlock, liveness violated).
   * - R6
     - Gated registers with a synchronous reset missed the reset while their
       gate was closed. A stale stage 5 rewrote words over the init sweep, and
       ``vrd_valid`` gave a verdict for no doorbell after reset.
     - serious
     - Every clock gate's enable includes the reset.
     - ``reset`` run (reset in mid-traffic), four-state reset simulation
     - Run passes. The four-state reset simulation of the RTL passes, with
       no control output unknown after reset.
   * - R7
     - A reset between the key staging write and the command left the
       staging key at zero, and the requester's command then installed key 0
       for a real (queue, peer) pair.
     - serious (security)
     - Staged bits cleared by reset and every command. A command with
       incomplete staging changes nothing and reports status 0x9.
     - ``reset`` run (reset between staging writes and the command)
     - Run passes.
   * - R8
     - The receive stage took its reset through the registered tree, left
       reset after the parser and dropped the first beat. Gating its register
       by ``rx_in_valid`` froze ``rx_out_valid`` high and repeated beats,
       and that enable arrives 390 ps into the cycle, too late for a clock
       gate.
     - serious
     - ``rx_out_valid`` from ``rx_in_valid`` and ``rst_n`` at the pins every
       cycle. Data flip-flops without reset, enable or clock gate.
     - ``rxbus`` run (idle gaps, a beat in the first cycle after each reset),
       receive bus port timing at SS
     - Run passes. Port timing of the receive bus is open: the top's first
       whole sign-off run misses setup by 25.7 ps on receive inputs at SS.
   * - R9
     - Grant and pop crossed the spine twice in one cycle, from the FIFO head
       under port 0 to bank 7's arbiter and back (about 160 um each way),
       about 830 ps in LVT. A pop every other cycle caps the block at 2
       doorbells a cycle.
     - serious
     - FIFO heads and all bank arbiters at the spine centre, with a one-hot
       bank request in each FIFO entry. Only selects and data travel to the
       banks.
     - run record Top level, first placement, ``workload`` run
     - Grant and pop meets with +46.5 ps at the first top placement, and no
       grant or pop path is among the misses of the top's first whole
       sign-off run. The workload run gives 3,509 doorbells per 1,000 cycles.
   * - R10
     - Two bank rows of 150 um and a spine of 25 to 30 um filled the 330 um
       die height and left no room for the port strips.
     - serious
     - Strips of 6.48 um, banks of 127.44 um and a spine of 36.18 um in the
       working outline of 190.08 x 304.02 um (Inkberry-DBC Specification,
       section Floorplan).
     - floorplan script, floorplan check of the placed design
     - The floorplan check passes every item on the routed top at the
       outline fixed at freeze, 190.08 x 304.02 um (aspect 1.599, 56.5% of
       the die).
   * - R11
     - Hold repair on the macro inputs (about five buffers on each of 282
       pins) adds about 1,400 placed cells a bank that synthesis does not
       count.
     - minor
     - Counted in the size plan, and the first placement counts it before
       ``NUM_BANKS`` is set.
     - run record First synthesis
     - The first placed bank, of the 16-bank design, held 599 hold buffers
       among 5,703 placed cells. ``NUM_BANKS`` was set to 12 with that
       count.
   * - R12
     - About 730 wires cross the middle of a 25 um spine, against about 680
       usable M4 and M6 tracks.
     - minor
     - The receive bus runs on M6 over the bank rows beside the spine.
     - global-route congestion map of the top, run record Top level, first
       placement
     - The map was read at every top run. Moving the receive stage to the
       south strip and grouping the drain tree by column took the share of
       the die over 100% from 9.7% to 2.6%, and the top routes with 0 router
       violations. The south strip is now the tightest area: one layout of
       the frozen RTL did not route there (run record Top level, clock tree
       and routing).
   * - S1
     - Queues A and B share a state word and neither is pending. Accepted
       lookups of A, X (another word) and B are in cycle 3 in consecutive
       cycles. With forwarding chosen in cycle 5, B's sources hold only X's
       word, so B writes back A's old half with pending clear, and A's
       accepted doorbell never reaches the scheduler.
     - serious
     - Two written-word registers (``wr_d1``, ``wr_d2``) and the matches
       registered in cycle 4.
     - ``forwarding`` run (opening A, X, B), pipeline model
     - Run passes. The pipeline model passes with the opening A, X, B, and
       its one-source case with that opening fails as expected.
   * - S2
     - Queue Q's doorbell D waits in the egress stage with ``egr_ready`` low.
       A revoke of Q pushes a marker alone, which enters the egress stage's
       second entry behind D. Completing on arrival raised ``reg_ack`` before
       the scheduler accepted D.
     - serious
     - A marker completes its revoke only as the oldest entry of the egress
       stage.
     - ``revoke`` run (marker behind a stalled doorbell of the same queue),
       message model
     - Run passes. The message model passes, and its case with completion
       on arrival fails as expected.
   * - S3
     - With traffic running, the synchronous reset reaches the ingress
       registers while ``ing_ready``, itself a register, stays high. A
       doorbell completes its handshake into logic being reset and is lost
       without a verdict.
     - serious
     - ``ing_ready`` and ``reg_ack`` are held low from the edge that samples
       ``rst_n`` low, by a reset taken from the pin, stage A and stage B,
       and init keeps them low after that.
     - ``reset`` run (reset in mid-traffic with every port valid, resets of
       one, two and three cycles with doorbells and a register request
       offered in cycles r + 1 and r + 2, every port offering a doorbell
       from r + 1 with a register request raised in r - 1, r or r + 1)
     - Run passes on both products. The reset and rxbus runs give
       ``ing_ready`` low from cycle r + 1 after resets of one to six cycles.
       In the reset run every doorbell offered from r + 1 is taken in
       q + 261 and answered, and the held request is acknowledged in
       q + 261.

Review of the changes after the plan
=====================================

Five changes made after the plan's review alter the architecture: 12 banks in
two rows of 6 with ``qlocal`` computed at the top, the pending picker over two
cycles, the drain groups by column pair, the receive stage in a channel between
bank columns 2 and 3 with its pins on every fourth M6 track, and the bank's port
budgets measured on the routed top. They were reviewed from the requirements
and the Inkberry-DBC Specification alone, by working concrete cases through
them. Rows T1 to T5 are its faults. The reviewer did not read the RTL, the
testbench or the run records, so each row's result was checked here against
them.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 19 18 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - T1
     - Queue 3,500 maps to bank 8 with ``qlocal`` 291, which does not fit in
       8 bits, so queues 3,072 to 4,095 are rejected although the chip's
       instance is to cover 4,096 queues. The Size section's 12-bank row
       rests on the routed bank from before the divider was removed.
     - serious
     - None in the design. The requirements accept 8 to 16 banks and let
       capacity scale with the count, and 12 banks were chosen at RTL freeze
       with the outline that the specification's limits now fix. The Size
       section names the layout that its counts come from.
     - testbench's malformed doorbells (queue numbers 3,072 to 4,095)
     - Runs pass. A doorbell above queue 3,071 is malformed, and the register
       port rejects such a queue. The Chip Integration document must give
       3,072 queues to the chip team.
   * - T2
     - The picker's second stage was not said to honour the pointer. With
       local queues 0 and 5 pending and the pointer at 1, a lowest-first
       choice inside group 0 takes queue 0 whenever its flag is set again,
       and queue 5 starves. Takes across groups come every third cycle, not
       every second.
     - serious
     - The RTL masks the pointer's group from the pointer's bit
       (``pick_mask``), so the case does not occur in the design. The
       specification now states the pointer rule exactly: first pending
       queue at or after the pointer, the pointer set to the taken queue plus
       one, unmoved by a flush.
     - ``workload`` run's take-order check against the reference model's
       round robin, ``hotqueue`` and ``drain`` runs
     - Run passes. Two picker mutants (a flush that moves the pointer) fail
       it, one of which the earlier check missed. The ``hotqueue`` run sends
       one queue's doorbells from all four ports for 470 cycles with a
       revoke in the middle, and checks every verdict, each egress word's
       coalesced doorbells and producer index, and the flush before the
       acknowledge. The ``drain`` run gives ``FIGURE
       cross_group_drain_words_per_kcycle 333`` (takes across groups three
       cycles apart) and fails below it. Both pass under the sign-off
       command's bench, and the fault with a picker one cycle slower across
       groups fails the ``drain`` run at 250.
   * - T3
     - ``rst_n`` low for one cycle: the AND of the banks' ``init_done`` is
       cleared from stage B only, loads a bank's stale 1 a cycle later, and
       ``ing_ready`` rises while the banks initialise.
     - serious
     - None needed. The RTL clears that register while stage B or the
       spine's stage C is low, which covers the case. The specification's
       Reset and init section said stage B only.
     - ``reset`` run (one-cycle reset, ``ing_ready`` held low until init can
       have finished), four-state reset check
     - Run passes. The specification's Reset and init section now says
       what the RTL does: the register is cleared while stage B or the
       spine's stage C is low, and each bank's stage C clears its
       ``init_done`` on the edge on which the spine's stage C rises.
   * - T4
     - The bank's port budgets were said to be measured on a routed top, but
       the Size section dates the only routed bank before the
       ``req_qlocal`` port existed. The maximums carry no margin for the
       bank's insertion moving between layouts, and the drain rows do not
       match the registered ready of the Drain section.
     - serious
     - The budgets were measured again on a routed top with the current
       bank (run record "Bank port budgets from the routed top, second pass") and the bank
       re-signed off on them. Its flow keeps 15 ps of setup margin.
     - bank's whole sign-off run, flat timing of both levels
     - Bank sign-off passes (setup +17.8 ps, hold +9.7 ps). Flat timing on
       the current layout was not run again. The specification's drain rows
       now name the bank's drain stage, whose registered ready drives
       ``drn_ready`` into the bank and whose entries capture ``drn_valid``
       and ``drn_data``, with the figures of run record "Bank port budgets".
   * - T5
     - The floorplan's region stack adds to 1,126 rows (304.02 um), the die
       height, while the core holds 1,118. The receive channel is given as
       476 rows where a bank row has 472, and as 5.4 um where its sites and
       gaps give 5.508 um.
     - minor
     - None in the layout, whose strips are 20 core rows each and whose
       channel is 81 sites between two 0.594 um gaps. The specification's
       table counts the strips from the die edge.
     - floorplan check of the placed top
     - Check passes on the layout. The specification's region table now
       counts rows in the core (strips 20, bank rows 472, spine 134, 1,118
       in all), and gives the channel as 81 sites (x = 92.880 to 97.254 um)
       in a gap of 5.520 um between banks 2 and 3, with 476 rows a half
       (the bank row's 472 and two in the halo at each end), as the placed
       DEF has them.

The models' input-closure case is now a directed case of the ``keys`` run
with the model's timing: a command write first sampled in cycle m, the
doorbell of cycle m entering on the bank's fourth edge with the verdict new,
and the doorbell of cycle m - 1 getting no entry. It fails on a copy of the
RTL with one closed edge after the command, which the sign-off run's fault
list keeps.

Review of the RAM clock gates
=============================

The gates on the RAMs' clock pins (section Memories of the Inkberry-DBC
Specification) change the RTL after its freeze, so the change was reviewed
before it was merged, from the specification and the change alone, by working
concrete cases through it cycle by cycle and in side-by-side simulations of
the release 1.0 bank and the gated bank. Rows U1 to U7 are its faults. None
is a functional or timing fault of the gated design. The cases that showed no
fault follow the table.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 19 18 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - U1
     - With all three gate enables tied high, or the test enable tied high,
       the RAM gate check still passed, because it compared only read data
       and contents. A change that reopens the gates would go unnoticed.
     - minor
     - The check counts the rising edges at each macro clock pin and
       requires one in exactly the cycles with that port's enable or
       ``scan_en`` high.
     - ``make check-ram-gates``, its bad inputs (key RAM gate tied open,
       state read gate on the write enable)
     - Check passes. Both bad inputs fail it.
   * - U2
     - Row R6 of this document says that every clock gate's enable includes
       the reset, which the RAM gates do not.
     - minor
     - The specification's Reset and init section says that the gates in
       front of registers include the reset and the RAM gates leave it out,
       because a RAM holds nothing that a reset loads. Row R6 stands for the
       register gates.
     - ``reset`` run, four-state reset check
     - Run and check pass.
   * - U3
     - The Chip Integration document gave release 1.0's clock arrivals at the
       RAM pins and the insertion at the bank pins, which the gated bank
       moves.
     - minor
     - The document gives the figures of the release 1.1 runs.
     - whole sign-off runs of both levels, flat timing
     - See run record "Release 1.1 run".
   * - U4
     - The idle-cycles case cited the Key table section for a cycle-4 re-read
       of an install, which that section did not describe. Every command,
       revokes included, reads its set again in cycle 4.
     - minor
     - The Key table section states the re-read of every command.
     - ``keys`` run
     - Run passes.
   * - U5
     - The RAM gate check was said to run reset and init, but the wrappers
       have no reset and the check's init phase reads the state RAM, which
       the bank never does in init.
     - minor
     - The specification describes the phases as they run and names the
       reset, mid-traffic reset and first-access cases as resting on the
       argument, the ``reset`` run and the four-state reset check.
     - ``reset`` run, four-state reset check
     - Run and check pass.
   * - U6
     - The enables were said to come from registers of ``clk``, while
       ``stage3_malformed`` is on the gated stage-3 clock.
     - minor
     - Wording corrected. The gating check times every enable.
     - sign-off slack (gating)
     - Passes.
   * - U7
     - The state macro model's comment assumed that ``rclk`` and ``wclk`` are
       one clock. They are two gated copies of it.
     - minor
     - Comment reworded. The collision rule stays right because the write
       gate opens whenever ``wen_in`` is high.
     - ``make check-ram-gates`` (reads of the word being written)
     - Check passes.

The cases that showed no fault were a key and a state RAM read in the cycle
after a write to the same word, a state read and write of one word on one
edge (the inverted word never used), a flush during a lookup, scan shift and
capture with ``scan_en`` high and unknown, a reset in mid-traffic and the
first access after it (11 resets met a valid stage 3 or 5), the init sweep,
the ICG's latch and glitch freedom and its enable timing, power-up with
unknown values, the read data held while disabled, the wrappers' equality
with release 1.0's, and test coverage, which the gates leave about as it
was. The side-by-side simulation of the two banks passed on three seeds in
the simulator and from four random start states in Verilator, about 27,000
cycles each, and the equivalence, scan-shift and four-state reset checks
passed on the gated netlists. No ATPG, timing-annotated simulation or
top-level rebuild was part of the review.

The review also found that after a one-cycle reset at a bank's own ``rst_n``
the bank can show ``req_ready`` high in the first init cycle and take a
lookup while the init sweep writes the key RAM (the lookup gets the verdict
"no entry"). This is so in release 1.0 too. It cannot happen in the block,
because the top resets the ingress FIFOs and the register port on the same
edge as the bank's reset register, so no request is presented in that cycle.
The specification's Reset and init section states the 256 cycles with
``req_ready`` low for the block, not for a bank driven alone.

Review of the spare cells and metal-only changes
------------------------------------------------

The spare cells and the metal-only change stage (Inkberry-DBC Specification,
section Spare cells and metal-only changes) change the layout of both levels,
so the plan was reviewed before the flows were changed. The review worked
through a change of one register and three gates beside a bank's state loop,
a change at the north strip's verdict port, a tied input made live, fill and
decap against the spares' sites, scan, equivalence and the mutants with
spares present, LVS and the electrical checks with tied inputs and
unconnected outputs, a bank change under the twelve identical banks, and the
bank's views after a bank change. Its figures were taken from the release 1.1
layouts with their sign-off parasitics in a timing session, and from the
flow scripts as they stood. Rows V1 to V13 are its faults.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 19 18 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - V1
     - The bank's chain is ordered again after the tree, and that step
       compares the chain's 987 flip-flops with every ``SDFH`` cell in the
       bank, spares included, so the flow stops there. The RAM clock target
       takes the median of every register's arrival and would take the spare
       registers' missing arrival too.
     - serious
     - Spare registers are left out of the chain scripts, the order after
       the tree and the RAM clock target.
     - bank layout flow, ``make check-scan``
     - The bank flow runs through the order after the tree with 987
       flip-flops. The scan check passes and sets aside 16 spare registers
       a bank and 80 at the top.
   * - V2
     - The floorplan check in CI counts every top ``SDFH`` cell as a chain
       flip-flop, so the top's spare registers fail it (6,034 of 6,106).
     - serious
     - The check sets aside a spare register whose clock is on a tie cell
       and whose output is open, and still fails on any other register
       outside the chains.
     - ``make top-check``, its bad input (a spare register on ``clk``)
     - Check passes with the top's 80 spare registers set aside. The bad
       input fails it.
   * - V3
     - A ``dont_touch`` flip-flop stops the tree builder (ODB-0370), and
       the plan makes every spare ``dont_touch`` before the tree is built.
     - serious
     - The spare registers stay ``dont_touch``, because their clock pins
       are on the group's tie net, which the tree never reaches. The
       specification says so.
     - bank and top layout flows
     - The tree builder did not stop at either level.
   * - V4
     - The spacing rule is set against the period, not against the slack
       of the logic beside the groups. A spare gate costs a path about
       60 ps at SS. On the release 1.1 layouts 292 of the state unit's 621
       data endpoints (the pending flags, the picker and the credits, worst
       9.1 ps) and the key compare's accept (58.0 ps) have less, the
       forwarding loop has 75.0 ps (room for one gate), and at the top the
       ingress ready (21.3 ps) and 422 of 1,188 bank inputs.
     - serious
     - The specification names the paths where no spare gate fits and what
       a change there needs instead.
     - specification, section Spare cells and metal-only changes; run
       record Metal-only change rehearsal (slack of the changed paths)
     - Text added. Both rehearsal changes stay off those paths, and every
       changed path keeps positive slack at SS and FF.
   * - V5
     - A spare register has only ``QN`` and no reset, while the design's
       registers have a synchronous reset and most an enable, so a new bit
       takes three or four gates before its own function.
     - moderate
     - The specification gives the gates that one new bit takes and how
       many bits a group holds.
     - bank rehearsal change (one register, its hold, clear and function)
     - The bank change holds its new bit, with the bit's hold, clear and
       function, in five spares of ``cover_0`` (its decode in four of
       ``drain``) and passes equiv and rtl.
   * - V6
     - A bank change is also a top change, and the plan had no step for the
       top: the top's configuration names the released bank's GDS and
       views, and its flat hold depends on the bank's views.
     - moderate
     - The change stage times the top again on the changed bank's views,
       flat too, and the top with the changed bank has a sign-off
       configuration of its own.
     - ``make top-with-bank-change``, its sign-off run
     - The top with the changed bank passes its sign-off run (frozen,
       equiv, rtl, routing, DRC, LVS, slack, clocks and electrical) and
       flat timing, on the base of run record "Metal-only change
       rehearsal".
   * - V7
     - The section said 16 cells a group, its table 17.
     - minor
     - The section says 17.
     - ``make check-spares`` (the group's cells from the flow's list)
     - Check passes at both levels.
   * - V8
     - No register port cell lies in the south strip, where
       ``south_reg_port`` was to stand at the unit's median.
     - minor
     - ``south_reg_port`` stands at the median of the cells on the
       register port's pins, and the spine's groups serve its logic.
     - ``make check-spares``
     - Check passes at both levels.
   * - V9
     - ``north_verdict`` is one point for four ports, 39 to 128 um from
       three of them.
     - minor
     - The strip's cover groups serve the farther ports within the rule.
     - ``make check-spares`` (every cell's distance to its nearest group)
     - Check passes at both levels.
   * - V10
     - A group is about 8.4 um of row, so a cell 22 um from the group's
       point can be 26 um from one of its cells, outside the bound that the
       rule was derived from.
     - minor
     - The bound is derived with the group's own extent, 2 x (25 + 4.2) um.
     - specification, section Spare cells and metal-only changes
     - Text changed.
   * - V11
     - 672 functional top cells carry ``spare_`` inside their names (the
       drain stages' second entry), which a query not anchored at the
       start of the name would take as spares.
     - minor
     - Every script matches the prefix at the start of the name only.
     - ``make check-spares``, scan and floorplan checks
     - Checks pass and count only the inserted spares.
   * - V12
     - A spare register taken into a bank chain makes every bank chain one
       flip-flop longer and flips its inversion, which the Chip Integration
       scan table gives.
     - minor
     - The specification and the Chip Integration document say that a
       change that takes a register changes the scan table.
     - Chip Integration, section Metal-only changes
     - Text added.
   * - V13
     - The router refuses to connect or disconnect a pin of a ``dont_touch``
       cell or net, so a change cannot rewire a protected spare.
     - minor
     - The change stage clears ``dont_touch`` on what it rewires and sets
       it again afterwards.
     - ``make bank-change``, ``make top-change``
     - Both changes rewire protected spares, and frozen, equiv and routing
       pass on both.

The cases that showed no fault were the spacing arithmetic (50 um of wire is
8.65 fF, 5.05 to 5.09 ps/fF on a ``NAND2x1`` at SS), the planned share, the
verdict port's output paths (179 to 293 ps of slack at SS), the scan link of a
new register (the nearest leaf and the nearest chain link share a leaf at
every bank group), the tie nets (37 pins and about 25 fF a group, no fanout
or capacitance limit in the Liberty or the SDC), the router's layers (neither
level routes M1) and fill and decap, which both levels insert after routing
around the spares.

Review of the key mismatch alarm
--------------------------------

The key mismatch alarm of release 1.3 (Inkberry-DBC Specification, section
Key mismatch alarm) was reviewed from its specification, the Interface's
Register port section and its RTL patch, before its change file was built.
The review worked cycle by cycle through a mismatch in the cycles around a
clearing write, reads in the verdict's cycle and the one before, mismatches
on all four ports in one cycle, a mismatch while an install is open and while
a revoke waits on the scheduler, resets of one and three cycles in mid-traffic
with a STATUS read raised in the first cycle after them, scan shift with the
new state in the chains, and equivalence of the changed layout. It ran the
RTL in a harness of its own and read the release 1.2 layout and its sign-off
parasitics in a timing session. Rows W1 to W6 are its faults.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 19 18 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - W1
     - The mapping assumed that release 1.2's synthesis had removed the read
       data register of bit 12. The layout holds
       ``u_reg_port.rdata_q[12]``, an SDFHx1 with its input on a tie cell,
       in a chain and on a clock leaf of the register port. A spare in its
       place would leave that register with a constant input and put a new
       port register on another leaf.
     - serious
     - The change drives the existing register's input and takes a spare
       register for the alarm alone.
     - sign-off ``equiv`` and ``rtl``, ``make equiv-release``, sign-off
       ``clocks``
     - All pass on the changed layout.
   * - W2
     - The register port has two resets beside it, stage B (for the
       acknowledge) and the south strip's stage C. An alarm on stage B is
       cleared at r + 2 and set again by a verdict of cycle r + 3, so a read
       after init returns bit 12 set where the RTL returns it clear.
     - minor
     - The change takes the south strip's stage C, the reset of the STATUS
       read strobe.
     - sign-off ``equiv``, the testbench's reset and alarm runs
     - Both pass.
   * - W3
     - An estimate from the release 1.2 parasitics gave the detector path
       (verdict register, decode, the OR along the north strip and about
       250 um of wire to the spine) about 250 ps short of the cycle at SS,
       with spare LVT cells only.
     - serious
     - None was needed. Three spare BUFx8 carry the net down the receive
       channel, and the path was timed once the change was routed.
     - the change stage's timing, sign-off ``slack``
     - The estimate did not hold: the worst path through a changed net has
       142.7 ps of setup slack at SS in the flow's extraction, and the
       top's sign-off setup slack is +8.75 ps, on a path outside the change.
   * - W4
     - The Interface said that a host that clears the bit after a read that
       saw it set loses no mismatch. A mismatch after that read and before
       the clear is taken is cleared without being returned.
     - minor
     - The text says that the clear covers every mismatch before the cycle
       in which it is taken, and that a host that must account for each one
       reads the verdict log.
     - Inkberry-DBC Interface, section Register port; the testbench's alarm
       run
     - Text changed.
   * - W5
     - With the reference model changed, every run passed but no run took a
       clearing write, so a design that ignored the clear or let it win
       would have passed.
     - serious
     - The testbench checks bit 12 against the model on every STATUS read,
       and a directed run ``alarm`` covers every row of this review.
     - ``make bench``, sign-off ``bench``, ``coverage`` and ``mutants``
     - Bench and coverage pass at both levels (top 99.7% of lines and
       99.5% of branches). The two mutants that the sign-off command drew in
       the new logic are caught by the alarm run, and a copy of the RTL in
       which the clear wins fails it with four errors.
   * - W6
     - The alarm register lengthens one top chain by a flip-flop and flips
       its inversion, which the Chip Integration scan table must give. A
       metal-only change adds no hold buffer, so the new scan links' hold at
       FF in shift rests on the wire alone.
     - minor
     - The scan table is given again for release 1.3, and the links are
       timed.
     - ``make check-scan``, sign-off ``slack`` (shift, FF), Chip Integration
       section Scan
     - Chain 17 has 825 flip-flops and inverts; the scan shift check passes
       every chain, and hold in shift at FF is +6.4 ps on the whole top.

The cases that showed no fault were the clearing write with a mismatch in
cycles m - 1 to m + 3, reads with m = v - 1 and m = v, mismatches on all four
ports in one cycle and every other status on them, a mismatch while an
install is open and while a revoke waits 50 cycles, resets with mismatches in
cycles r - 1 to r + 3, the STATUS read strobe that the change reuses (high
exactly for a STATUS read taken by an idle port out of reset, 255.6 ps of
setup slack at SS), equivalence with the new state in place, the spares that
the change needs, and the rest of the block's outputs, which the alarm does
not change. Each is a case of the alarm run, a figure of the change's run
record or a check of the changed layout's sign-off.


Review of the 16-bank derivative
--------------------------------

The derivative (Inkberry-DBC Specification, section 16-bank derivative) was
reviewed twice. Rows D1 to D5 are the faults that the review of its plan
found, before any of its layout existed. Rows E1 to E3 are the faults of a
second review, of its specification, the Interface's and Chip Integration's
sections on it, and its RTL at 16 banks. That review worked doorbells on
queues 3,072 to 4,095 and on 4,095, all four ports to one bank and to the
corner banks 0, 7, 8 and 15, a revoke of a bank 15 queue while egress is held
off, a reset in mid-traffic with an access in the first cycle after it, the
scan chains, the latency from the farthest bank, the receive bus across the
wider die, the corner banks' input budgets and the drop at a corner bank. It
ran the RTL at 16 banks in a harness of its own, timed the banks' netlists
and read the derivative's layouts as they were built.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 19 18 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - D1
     - A bank for eight to a row is 3.9 um narrower and 23.8 um taller than
       the 12-bank bank, and its corner banks stand about 95 um from the
       die's centre against 78 um. The 12-bank outline's trial pair lost
       25.6 ps for a smaller change of shape, so the released bank's
       +13.7 ps would go to about -4 ps before the longer clock tree and
       the corner banks' inputs.
     - serious
     - A trial bank in the derivative's shape, with its input budgets
       measured on the placed and then routed derivative top, before the
       outline is fixed. The state unit keeps the rows beside the state
       RAM, and SLVT goes to the late paths within the cap.
     - run records "Trial bank for the 16-bank derivative" and "Derivative
       bank in its own shape"; the bank's whole sign-off run
     - Twelve trial runs in the released bank's floorplan ended at +2.1 ps
       of setup at SS. The bank then got a floorplan of its own, with the
       state RAM and state unit beside the pins and the request stage under
       them, and loads and drivers measured on the routed top. That
       arrangement reached +15.6 ps, and with the budgets of the last pass
       of the budget loop the bank's whole run ends SIGNOFF PASS with
       +3.8 ps of setup at SS and +2.9 ps of hold, against +13.7 ps and
       +2.0 ps in the 12-bank bank. The loop is open on two groups of the
       final top by 2.1 and 2.9 ps.
   * - D2
     - A 26 x 151 um bank is off the 0.432 x 2.16 um grid, and eight of the
       next legal width (26.352 um) need 223.2 um of row. The logic column
       is 7.7 um, close to the 6.8 um column that failed global routing
       until the state unit had its own region.
     - minor
     - The bank is 25.92 x 151.2 um, the die on the site and row grid.
     - the derivative's floorplan check; global route of the trial bank
     - The bank's outline is 480 sites by 560 rows. Its global route has no
       overflow and its detailed route no violation, and the floorplan
       check of the placed derivative top passes.
   * - D3
     - ``NUM_BANKS`` was a plain localparam, so a define in the derivative's
       design file changed nothing: the derivative would have elaborated 12
       banks and rejected queues 3,072 to 4,095 as malformed.
     - minor
     - A guarded macro in ``dbc_pkg``, 12 by default. The 12-bank product
       must still synthesize to release 1.3's netlists, and its release
       change must still apply.
     - the derivative's ``keys`` run (queues 3,072 to 4,095 and 4,095); the
       12-bank release run (``make signoff``)
     - The keys run accepts every queue at 16 banks and rejects 3,072 and
       above at 12. Both 12-bank levels synthesize to release 1.3's
       netlists byte for byte, the release change applies, and the
       rebuilt final DEFs equal release 1.3's.
   * - D4
     - With 20 scan ports and one chain a bank, the derivative's top would
       keep four chains for about 6,570 flip-flops, about 1,640 each
       against 825 in the 12-bank top.
     - minor
     - 24 scan ports at 16 banks (``SCAN_CHAINS`` in ``dbc_pkg``), eight
       top chains.
     - the derivative's scan table; ``make check-scan16``
     - The top's 6,590 registers run in chains 16 to 23 of 708 to 910
       flip-flops, and the scan shift check passes every chain.
   * - D5
     - The plan gave the banks' current alone (221 mA), and the 12-bank bump
       array left the corner banks of a 220 um die outside its outer
       columns.
     - minor
     - About 262 mA a rail; a bump array of 5 x 7 at 50 um that covers the
       corner banks; the drop row stays open with its cause until shown
       otherwise.
     - the derivative top's sign-off drop check; ``make check-drop16``; Chip
       Integration, section 16-bank derivative
     - The sign-off check gives 3.83% on VDD at ``g_bank[0]`` and 3.74% on
       VSS at ``g_bank[13]``, against 2.0%, and stays open for the cause of
       the 12-bank row (Inkberry-DBC Release Notes and Known Limits, section
       Sign-off drop check).
   * - E1
     - The specification offered the spare cycles for stages on the longer
       wires to the corner banks. With one register on every crossbar to
       bank signal, port 0 streamed 40 doorbells to bank 15 while an
       install of another bank 15 queue was taken: 40 handshakes gave 38
       verdicts, since two pops reached the bank on edges at which it was
       closed for the command. The section also contradicted the
       Interface.
     - serious
     - Cycle 2, from the pop to the bank input register, takes no stage,
       because the arbiter grants against the bank's registered ready.
       Stages may go only between the north strip and the FIFOs or on the
       verdict's way back. The specification says so for both products.
     - the fault ``tests/cases/request_stage.patch`` of the derivative's
       sign-off configuration, which must fail ``bench``
     - Nine of the twelve runs fail on the staged RTL (lost doorbells in
       the keys, random and revoke runs, latency 8 elsewhere); the
       unchanged RTL passes.
   * - E2
     - The outline rule as first written did not produce the floorplan that
       the specification derived: 58% at 1.6:1 over the first placement
       (43,382 um2) gives 218.4 x 348.1 um, bank gaps of 0.43 um under the
       0.54 um halo and a spine of 32.8 um. The text did not say which
       placement stage counts nor which constraint wins.
     - minor
     - The bank row sets the width when the 58% rectangle is too narrow for
       it, and the height is 1.6 times the width on whole rows; the areas
       are those of the first placement of each level.
     - run record "16-bank outline freeze"; the specification's Outline
     - The outline is 219.456 x 351.27 um with a spine of 35.91 um, which
       routes with no violation.
   * - E3
     - Chip Integration put ``scan_in[23:0]`` at the west end of the south
       edge, while the layout places each chain's scan pins under its bank
       column (``scan_in[0]`` at x = 13.932 um, ``scan_out[23]`` at
       205.932 um).
     - minor
     - The pin order of the note follows the layout.
     - Chip Integration, section 16-bank derivative; the floorplan check's
       bad input with two bank chains' scan ports swapped
     - Note changed; the bad input fails the check.

The cases that showed no fault were queues 3,072 to 4,095 (bank 15, local
number 255 and set 3 for queue 4,095 and peer 1,023), reserved bits, bad
operations and revokes on them, STATUS bits 31:24 reading 16, four ports on
one bank and on the corner banks, the revoke of queue 3,215 behind held
egress (acknowledge two cycles after the flushed word is taken), the reset in
mid-traffic (``ing_ready`` and the first acknowledge at q + 261), the
receive bus's bit heights and channel, the bump array's fit in the outline,
and the power, current, hold buffer and cell estimates.

Review of release 2.1
---------------------

Release 2.1 redraws the interface between the derivative's bank and its top
in supply and in timing (Inkberry-DBC Release Notes and Known Limits,
section Release 2.1). Its plan was reviewed by working the bank's strap
geometry in both bank rows, the abstract that the top routes over, the drop
of a bank fed at the top's crossings, and the port budgets across two bank
builds. Rows S1 to S5 of this section are the faults found; they are not
the rows S1 to S3 of the first table.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 19 18 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - S1
     - The views bloat every occupied layer of the bank's abstract over the
       whole outline. With the bank's straps on M6, M6 would be blocked over
       both bank rows, and the receive bus and the other west-east wires
       would have only M7 across the banks.
     - serious
     - The derivative bank's abstract keeps its full blockages on M1 to M5
       and blocks M6 at its straps alone (``scripts/strap_blockage.py``, an
       abstract step of the derivative only). The 12-bank bank's abstract is
       written as released.
     - the views' read-back of the bank abstract and its bad input with M6
       blocked over the outline (``check-views16-bank-lef-fault``); the
       top's routing in its whole run
     - M6 is blocked at the 28 strap shapes only (14 a net); the bad input
       fails. The top routes with 0 violations.
   * - S2
     - One bank master serves both rows, mirrored in the south row. A strap
       set whose lower edges lie at 2.7 + 5.4k um would land 0.544 um below
       release 2.0's strap tracks in the south row, where receive-bus pins
       stand, and the plan moved the south row up by 0.54 um to mend it.
     - serious
     - Release 2.0's straps are centred at 2.7 + 5.4k um above each row's
       foot, not edged there. The bank's straps are centred at the same
       heights, and the 151.2 um bank is 28 pitches high, so the set is
       symmetric about its mid-height and the mirrored row puts every strap
       exactly on a release 2.0 track. No row moves; the move of the plan
       would have put the south row's straps 0.54 um off those tracks.
     - the floorplan check (bank rows as placed); the top's abstract against
       release 2.0's table (``check-abstract16`` and its bad input of one
       pin moved by a track); the top's routing
     - The strap centres of both rows equal release 2.0's tracks; the top's
       outline and its 1,932 pins equal release 2.0's; 0 routing
       violations.
   * - S3
     - The bank's drop of 0.46% to 0.62% was measured with each M5 strap fed
       along its length. Fed at the M6 crossings every 10.8 um, the bank's
       M5 adds about 0.23%.
     - serious
     - The shares stay 2.0% at the top and 1.0% in a bank, with a share item
       if the sum holds and one share does not.
     - both derivative levels' whole runs (``ir``)
     - Bank 0.74% VDD and 0.61% VSS, top 0.77% and 0.97%, both inside
       their shares; no pending row remains for them (run record
       "Interface of release 2.1").
   * - S4
     - The port budgets count from the bank's mean register clock, so the
       top's view needs the bank's insertion delay, which moved 3.3 ps
       between two bank builds, more than the misses being removed.
     - minor
     - The contract holds the insertion at SS and FF with a tolerance of
       4.0 ps, the top's view takes it from there, and the loop check holds
       every bank's measured insertion to it. The top drives each bank
       clock pin with a buffer of its own, placed before the tree, so that
       every bank sees one slew.
     - ``make check-contract16`` and its bad input; the clock tree check;
       flat timing
     - The bank built with its M6 straps had 135 ps of insertion at SS, 32
       ps under release 2.0's, and the first top built to the old value
       missed two request groups; with the contract at 137.4 and 82.4 ps
       every bank lay at 133.8 to 136.0 and 79.7 to 80.6 ps. The top of the
       reset mend, driven by the tree's own cells, spread the banks over
       134.6 to 147.5 ps at SS; with a buffer at each pin they lie at 136.3
       to 136.4 and 83.6 to 83.8 ps against a contract of 139.5 and 86.2 ps,
       every group inside, and in release 2.1's run the clock tree check
       passes and flat timing holds +1.1 ps setup and +6.5 ps hold (run
       record "Port handshakes in reset").
   * - S5
     - The request-control budget of 470 ps gave +15.6 ps with one pass's
       other budgets and +8.7 ps with failing hold with the next, and the
       bank had no hold aim.
     - minor
     - The request-control budget is to be set from a trial bank built at
       the contract's other budgets, with an aim of +10 ps setup and +3 ps
       hold at SS and FF.
     - the bank's whole run
     - Open: no trial bank was built. The contract keeps release 2.0's
       475 ps, and the bank's whole run gives +9.3 ps setup and +7.1 ps
       hold, short of the setup aim.

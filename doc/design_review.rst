==========================
Inkberry-DBC Design Review
==========================

The plan was reviewed before design work by working concrete cases through it.
Rows R1 to R12 are the faults of the first review and rows S1 to S3 those of a
second review of the plan. Every fault below was fixed in the plan before the
Inkberry-DBC Specification was written. The testbench runs and flow runs named
here are planned, and none has been run yet. A later change of the
architecture is reviewed in the same way and added here.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 24 20 10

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
     - ``+test=forwarding`` (same word one and two apart, both halves, takes
       between), Murphi pipeline model
     - not run yet
   * - R2
     - The cycle-5 loop as drawn (address compare, fan-out, 64-bit
       multiplexer, merge) needs about 900 ps in LVT and 730 ps in SLVT at
       SS, against 709 ps.
     - serious
     - Matches computed in cycle 4 and registered. Cycle 5 holds only the
       multiplexer with a registered select, the merge and the write
       register, and may use SLVT.
     - placed timing of the loop at SS, run record
     - not run yet
   * - R3
     - Takes were issued against the drain buffer's ready but land three
       cycles later. With three of four entries full and egress stalled,
       three takes clear their pending flags and overflow the buffer, and
       their doorbells are lost.
     - serious
     - Takes and flushes issue only against credits, the free entries less
       the operations in flight.
     - ``+test=backpressure`` with an assertion that no drain buffer
       overflows
     - not run yet
   * - R4
     - The pending flip-flop was cleared only in the take's cycle 5, so the
       picker chose the same queue up to three times. The scheduler got
       duplicates, one of them after a revoke's acknowledge.
     - serious
     - Flag cleared at issue, and a take pushes only if the merged pending
       flag is set.
     - ``+test=latency`` (one pending queue a bank), scoreboard rejects
       duplicate egress words in every run
     - not run yet
   * - R5
     - A revoke of a queue that was not pending pushed nothing, so
       ``reg_ack`` never rose, or a bank-side acknowledge came before an
       earlier-taken doorbell left its drain buffer. A revoke without an
       entry hung too.
     - serious
     - Every revoke pushes one end-of-revoke entry (the flushed doorbell or
       a marker), and completion comes only from egress, with a status.
     - ``+test=revoke`` (queue pending, not pending, taken but buffered
       under back-pressure, no entry)
     - not run yet
   * - R6
     - Gated registers with a synchronous reset missed the reset while their
       gate was closed. A stale stage 5 rewrote words over the init sweep, and
       ``vrd_valid`` gave a verdict for no doorbell after reset.
     - serious
     - Every clock gate's enable includes the reset.
     - ``+test=reset`` (reset in mid-traffic), four-state reset simulation
     - not run yet
   * - R7
     - A reset between the key staging write and the command left the
       staging key at zero, and the requester's command then installed key 0
       for a real (queue, peer) pair.
     - serious (security)
     - Staged bits cleared by reset and every command. A command with
       incomplete staging changes nothing and reports status 0x9.
     - ``+test=reset`` (reset between staging writes and the command)
     - not run yet
   * - R8
     - The receive stage took its reset through the registered tree, left
       reset after the parser and dropped the first beat. Gating its register
       by ``rx_in_valid`` froze ``rx_out_valid`` high and repeated beats,
       and that enable arrives 390 ps into the cycle, too late for a clock
       gate.
     - serious
     - ``rx_out_valid`` from ``rx_in_valid`` and ``rst_n`` at the pins every
       cycle. Data flip-flops without reset, enable or clock gate.
     - ``+test=rx`` (idle gaps, a beat in the first cycle after reset),
       receive bus port timing at SS
     - not run yet
   * - R9
     - Grant and pop crossed the spine twice in one cycle, from the FIFO head
       under port 0 to bank 7's arbiter and back (about 160 um each way),
       about 830 ps in LVT. A pop every other cycle caps the block at 2
       doorbells a cycle.
     - serious
     - FIFO heads and all 16 arbiters at the spine centre, with a one-hot
       bank request in each FIFO entry. Only selects and data travel to the
       banks.
     - placed timing of the grant and pop path, ``+test=workload``
       (doorbells per kcycle)
     - not run yet
   * - R10
     - Two bank rows of 150 um and a spine of 25 to 30 um filled the 330 um
       die height and left no room for the port strips.
     - serious
     - Bank rows, spine and strips sized from the die height
       (Inkberry-DBC Specification, section Floorplan), to be confirmed by
       the trial synthesis.
     - floorplan script, floorplan check in CI
     - not run yet
   * - R11
     - Hold repair on the macro inputs (about five buffers on each of 282
       pins) adds about 1,400 placed cells a bank that synthesis does not
       count.
     - minor
     - Counted in the size plan. The first placement confirms it before
       ``NUM_BANKS`` is set.
     - first synthesis and placement, run record
     - not run yet
   * - R12
     - About 730 wires cross the middle of a 25 um spine, against about 680
       usable M4 and M6 tracks.
     - minor
     - The receive bus and crossbar buses run on M6 over the banks.
     - global-route congestion map of the top, run record
     - not run yet
   * - S1
     - Queues A and B share a state word and neither is pending. Accepted
       lookups of A, X (another word) and B are in cycle 3 in consecutive
       cycles. With forwarding chosen in cycle 5, B's sources hold only X's
       word, so B writes back A's old half with pending clear, and A's
       accepted doorbell never reaches the scheduler.
     - serious
     - Two written-word registers (``wr_d1``, ``wr_d2``) and the matches
       registered in cycle 4.
     - ``+test=forwarding`` (same word two apart across another word),
       Murphi pipeline model
     - not run yet
   * - S2
     - Queue Q's doorbell D waits in the egress stage with ``egr_ready`` low.
       A revoke of Q pushes a marker alone, which enters the egress stage's
       second entry behind D. Completing on arrival raised ``reg_ack`` before
       the scheduler accepted D.
     - serious
     - A marker completes its revoke only as the oldest entry of the egress
       stage.
     - ``+test=revoke`` (marker behind a stalled doorbell of the same queue)
     - not run yet
   * - S3
     - With traffic running, the synchronous reset reaches the ingress
       registers while ``ing_ready``, itself a register, stays high. A
       doorbell completes its handshake into logic being reset and is lost
       without a verdict.
     - serious
     - ``ing_ready`` takes its reset from stage B, one stage ahead of the
       logic behind it.
     - ``+test=reset`` (reset in mid-traffic with every port valid)
     - not run yet

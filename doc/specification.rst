==========================
Inkberry-DBC Specification
==========================

Inkberry-DBC checks every doorbell that a remote peer writes before the queue
scheduler of the SmartNIC's RDMA engine sees it. Four ingress ports each
deliver one 128-bit doorbell a cycle. The queue number selects one of 16
banks, where the doorbell is checked against a two-way key table and coalesced
into the pending state of its queue. The bank returns a 16-bit verdict to the
port that delivered the doorbell, and a drain arbiter forwards coalesced
doorbells to the scheduler. Keys are installed and revoked through a 32-bit
register port, and a revoke flushes the queue's pending doorbells to the
scheduler before it is acknowledged. The block also carries one pipeline stage
of the NIC's 576-bit receive data bus.

The chip has one instance, which covers 4,096 queues. It is built on ASAP7
for one core clock of 1.41 GHz (709 ps). The top level is ``inkberry_dbc``,
and the bank is the hardened partition ``dbc_bank``, routed once and placed 16
times. Port signals, field formats, codes and the register map are defined in
the Inkberry-DBC Interface and are not repeated here.


Levels and units
================

The number of banks is the parameter ``NUM_BANKS`` in ``dbc_pkg``. It is 16,
and 8 to 16 are accepted. Queue ``q`` belongs to bank ``q mod NUM_BANKS`` and
has the local number ``qlocal = q / NUM_BANKS`` (8 bits) there. With 16 banks
the bank is ``q[3:0]`` and ``qlocal`` is ``q[11:4]``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 18 52

   * - Unit
     - Count
     - Place
     - Function
   * - ``dbc_ingress_port``
     - 4
     - north strip
     - ingress register, reserved-bit and range check, bank select, credit
       count, ``ing_ready`` register
   * - ``dbc_ingress_fifo``
     - 4
     - spine centre
     - 8 entries, each with its doorbell and a one-hot bank request
   * - ``dbc_request_xbar``
     - 1
     - spine
     - 16 round-robin arbiters at the spine centre, a 4:1 multiplexer beside
       each bank
   * - ``dbc_response_xbar``
     - 1
     - spine
     - verdict register selected by the port number that travels with the
       request
   * - ``dbc_verdict_port``
     - 4
     - north strip
     - verdict register
   * - ``dbc_drain_arbiter``
     - 1
     - spine
     - round-robin tree over the 16 drain buffers
   * - ``dbc_egress_port``
     - 1
     - south strip
     - two-entry egress stage, revoke completion
   * - ``dbc_reg_port``
     - 1
     - south strip, spine
     - register input and acknowledge registers, staging registers, command
       control
   * - ``dbc_rx_stage``
     - 1
     - spine
     - receive bus register
   * - ``dbc_reset_pipe``
     - 1
     - south edge, spine
     - reset stages A and B
   * - ``dbc_bank_lookup``
     - 16
     - bank
     - set index, key RAM access, tag, key, domain and owner compare
   * - ``dbc_bank_state``
     - 16
     - bank
     - queue-state read-modify-write, forwarding, pending flags and picker
   * - ``dbc_bank_drain``
     - 16
     - bank
     - drain credits and the 4-entry drain buffer
   * - ``dbc_bank_admin``
     - 16
     - bank
     - install, revoke, flush and init
   * - ``dbc_key_ram``, ``dbc_state_ram``
     - 16 each
     - bank
     - wrappers of the two SRAM macros
   * - ``dbc_clock_gate``
     - many
     - both levels
     - wrapper of the kit's ICG cell with its test enable on ``scan_en``

The bank is the hardest unit and is written first.


Pipeline
========

A stage register of cycle k is loaded at the end of cycle k. Cycle 0 is the
cycle in which the doorbell's handshake takes place at the ingress port.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Cycle
     - Place
     - Work
   * - 0
     - north strip
     - reserved-bit and range check, bank select, ingress register loaded on
       the handshake, credit taken
   * - 1
     - spine centre
     - FIFO write with the one-hot bank request
   * - 2
     - spine to bank
     - arbiters over the four FIFO heads and the register command (which has
       priority), pop, 4:1 multiplexer beside the bank, bank input register
       (inside ``dbc_bank``)
   * - 3
     - bank
     - set index, key RAM read, queue-state RAM read, both latched at the end
       of the cycle
   * - 4
     - bank
     - tag, key, domain and owner compare on both ways, lookup status, state
       read data and forwarding matches registered
   * - 5
     - bank
     - forwarding multiplexer with registered select, merge, state RAM write,
       verdict output register, drain push
   * - 6
     - spine
     - response crossbar register
   * - 7
     - north strip
     - verdict register, which drives ``vrd_valid`` and ``vrd_data``

Every bank has the same depth, so the verdicts of one port return in the order
of their doorbells and never collide. A doorbell that waits at its FIFO head
is delayed by the cycles it waits, and the order is kept.

A malformed doorbell still travels to bank ``queue mod NUM_BANKS`` with a
malformed flag, so that its verdict keeps its place and latency. The bank
returns the malformed status and touches no RAM or state for it.

Each bank performs one operation a cycle: a doorbell lookup, a register
command, a drain take, a flush or an init write. The bank's ready
(``req_ready``) is a register. A request presented while it is high is
accepted at that edge. After accepting a command the bank refuses requests for
the next two edges, so the first key read after a command follows the
command's key write.


Key table
=========

Each bank holds 256 sets of two ways in one ``fakeram_256x128`` macro. Way 0
is in bits 63:0 of a set and way 1 in bits 127:64.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Entry bits
     - Field
   * - 31:0
     - key
   * - 35:32
     - owning function
   * - 43:36
     - domain
   * - 53:44
     - peer
   * - 61:54
     - queue tag (``qlocal``)
   * - 63:62
     - state, ``01`` valid, anything else invalid (written as ``00``)

The set index is ``qlocal ^ peer[7:0] ^ {6'b0, peer[9:8]}``. A way matches
when it is valid, its tag equals ``qlocal`` and its peer equals the
doorbell's peer. Install keeps at most one entry for a (queue, peer) pair, so
at most one way matches. The checks are made in the order malformed, no entry,
key, domain and owner, and the first that fails gives the status.

The macro has no write mask, so an entry write is a read-modify-write of the
whole set. An install reads the set in cycle 3, picks the matching way, else
the lowest free way, else reports the set full in cycle 4, and writes the set
in cycle 5. Its status returns to the register port on ``cmd_done`` and
``cmd_status``. A revoke invalidates the matching way in the same way and then
issues a flush (see Revoke). Keys are never readable through the register
port.


Queue state
===========

Each bank holds the state of its 256 queues in one ``fakeregfile_128x64``
macro with a read port and a write port. A word holds two queues. The word
address is ``qlocal[7:1]`` and ``qlocal[0]`` selects the half, with half 0 in
bits 31:0. Writes always cover the whole word.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Half bits
     - Field
   * - 15:0
     - latest producer index
   * - 19:16
     - function of the latest doorbell
   * - 27:20
     - coalesced count, saturating at 255
   * - 28
     - pending
   * - 31:29
     - zero

The update is computed in cycle 5 from the base word, which is the word as
forwarded (see Forwarding) and never the raw RAM word alone.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Operation
     - New half
     - Result
   * - accepted lookup
     - pending 1, count ``base.pending ? sat(count + 1) : 1``, function and
       producer index of the doorbell
     - verdict coalesced if ``base.pending``, else new pending
   * - drain take
     - pending 0, count 0, producer index and function kept
     - pushes the coalesced doorbell only if ``base.pending``
   * - flush
     - as a take
     - always pushes one entry, the doorbell with the revoke flag if
       ``base.pending``, else a marker alone
   * - rejected or malformed lookup, install, revoke key write
     - no write
     -

The producer index that leaves at egress is that of the last doorbell the bank
accepted for the queue before the take, not the largest.


Forwarding
==========

An operation's state read is latched at the end of its cycle 3 and its write
at the end of its cycle 5. The operation one ahead therefore writes at the end
of the reader's cycle 4, after the read, and the operation two ahead writes on
the same edge as the read, which the macro does not define. The reader needs
both words in its cycle 5, so the bank keeps two registers of written words.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Register
     - Contents at the start of a cycle
   * - ``wr_d1``
     - word, address and valid bit written at the end of the previous cycle
   * - ``wr_d2``
     - the same for the cycle before that

Both registers shift every cycle, and a cycle without a state write shifts in
valid 0. For an operation X whose cycle 3 is cycle t, the timing is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Forwarding work for X
   * - t
     - read address latched at the end of the cycle. The operation two ahead
       writes on this edge.
   * - t + 1
     - ``hit1`` is X's word address equal to that of the operation now in
       cycle 5, which writes at the end of this cycle. ``hit2`` is X's word
       address equal to ``wr_d1`` with ``wr_d1`` valid (the operation two
       ahead). Both are registered at the end of the cycle, together with the
       read data.
   * - t + 2
     - ``base = hit1 ? wr_d1 : hit2 ? wr_d2 : read data register``, merge,
       write at the end of the cycle, ``wr_d1`` takes X's word
       and ``wr_d2`` takes the old ``wr_d1``.

An operation three or more ahead wrote before X's read, which returns it. The
cycle-5 loop therefore contains only a 64-bit multiplexer with a registered
select, the merge and the write register. The merge may use SLVT cells.


Drain
=====

Each bank keeps its 256 pending flags in flip-flops as well as in the RAM. A
flag is set when an accepted lookup writes in cycle 5 and cleared when a take
or flush of its queue is issued, so the round-robin picker can't choose a
queue again while its take is in flight. A lookup checked before a take can
still set the flag after the take's issue, and the picker may then issue a
second take, which finds the merged pending flag clear and pushes nothing.

A take is issued in a cycle with no incoming request. While a take waits
with a credit, a bank that has accepted a request in 16 consecutive cycles
drops ``req_ready`` for one cycle to make a slot. This costs a busy bank at
most one lookup slot in 17. A flush uses the same slots with priority over
takes, and lookups proceed while it waits.

Takes and flushes are issued only against a credit, because a push lands in
the drain buffer three cycles after issue. The credit count is the number of
free drain-buffer entries less the takes and flushes in flight. A take that
pushes nothing returns its credit. The loop for one credit is 5 cycles:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - End of cycle
     - Event
   * - c
     - take issued into the bank pipeline, credit taken
   * - c + 3
     - push into the drain buffer (its cycle 5)
   * - c + 4
     - pop by the first drain stage, credit returned
   * - c + 5
     - next take on the same credit

The drain buffer has 4 entries, so one bank alone drains at 4/5 = 0.8 words a
cycle. Two or more banks with pending queues fill the egress port's one word
a cycle. With the even spread of the workload each bank needs 1/16 of the
egress rate, and 81% of its cycles are free of lookups at 3 doorbells a
cycle (3/16 lookups a bank), so takes find slots without forcing them.

The drain arbiter collects the 16 drain buffers through a round-robin tree of
four groups by location (banks 0 to 3, 4 to 7, 8 to 11 and 12 to 15) and one
4:1 stage into the egress stage. Every stage is valid/ready with a registered
ready and two entries, so each sustains one word a cycle. The egress stage has
two entries and drives ``egr_valid`` from its oldest entry. Entries of one
bank keep their order through the tree, and the order among banks is free.


Revoke
======

A revoke enters its bank as a command, invalidates the matching entry if
there is one, and then issues a flush for the queue. Every revoke pushes
exactly one drain entry marked as the end of the revoke, with a bit that tells
whether the entry existed. If the queue is pending, that entry is its
coalesced doorbell with the revoke flag. Otherwise it is a marker alone, which
is never sent to the scheduler.

The end-of-revoke entry travels the drain path behind every entry of its bank
pushed before it. A doorbell with the revoke flag completes the command when
the scheduler accepts it. A marker completes the command only when it is the
oldest entry of the egress stage, so every doorbell ahead of it has been
accepted, and it is then dropped. Completion never comes from the bank,
because a doorbell of the queue taken earlier can still wait in a drain
buffer or in the egress stage. The register port then acknowledges with the
status revoked or revoked without entry.

Doorbells that the bank checked before the revoke are coalesced and flushed.
Those checked after it are rejected with no entry, unless the pair is
installed again. The flush covers the queue's whole pending state, which can
include doorbells of other peers of the queue whose entries remain valid. The
outcome at the ports, with the window for a doorbell still in the ingress
path, is stated in the Inkberry-DBC Interface, section Ordering and conflicts.


Reset and init
==============

Flip-flop resets are synchronous, because ASAP7 has no scan flip-flop with an
asynchronous reset. ``rst_n`` is registered at the south edge (stage A), at
the spine centre (stage B) and once in each region (stage C: the north strip,
the spine, the south strip and inside each bank from its ``rst_n`` pin, which
the top drives from stage B). ``ing_ready`` and ``reg_ack`` take their reset
from stage B and all logic behind them from stage C, so these outputs are low
in every cycle at whose end the logic behind them is reset.

Every clock gate's enable includes the reset, so gated registers, valid bits,
pending flags and staging registers are reset too.

After reset ends each bank writes zeros to its 256 key sets and 128 state
words in parallel, which takes 256 cycles with ``req_ready`` low, and then
raises ``init_done``. The top registers the AND of the 16 ``init_done``
signals. ``ing_ready`` stays low and no register request is acknowledged until
it is high.

The receive stage takes ``rx_out_valid`` from ``rx_in_valid`` and ``rst_n``
at the pins in every cycle, so it leaves reset in the same cycle as the
parser and never repeats a beat. Its 576 data flip-flops have no reset, no
enable and no clock gate, because ``rx_in_valid`` arrives 390 ps into the
cycle, too late for a clock gate's enable setup. Beats presented during reset
are lost, and the NIC resets parser and DMA together with this block.

The block has one clock and one reset, so a reset of its clock domain resets
the whole block. Keys, pending doorbells, verdicts in flight and staged
register values are lost, and the key table must be installed again.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 24 24 10 18 24

   * - Use
     - Macro
     - Per bank
     - Size (um)
     - Wrapper
   * - key table, 256 sets x 2 ways x 64 bits
     - ``fakeram_256x128``, single port
     - 1
     - 16.72 x 84.0
     - ``dbc_key_ram``
   * - queue state, 128 words x 64 bits
     - ``fakeregfile_128x64``, 1R1W
     - 1
     - 8.36 x 33.6
     - ``dbc_state_ram``

Both macros have a single typical timing view, with 218 ps from clock to
output and 50 ps setup and hold. Their timing is derated by 10% (240 ps and
55 ps), and every figure that depends on them is an estimate. Their shipped
behavioural models don't match their pins, so the project writes its own. The
state macro's write mask is tied to all ones. A read of the state macro in the
cycle that writes the same word is never relied on, because forwarding covers
it. Both macros obstruct M1 to M4 and have all signal pins on their west
edge.

The RAM paths are budgeted on the usable cycle of 709 - 21 = 688 ps at SS.

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 16 16

   * - Cycle
     - Launch
     - Capture
     - Fixed cost (ps)
     - Left for logic and wire (ps)
   * - 3
     - bank input register
     - key and state RAM address (setup)
     - 55
     - 633
   * - 4
     - key RAM output
     - lookup status register
     - 240
     - 448, less the register's setup
   * - 4
     - state RAM output
     - read data register
     - 240
     - 448, less the register's setup
   * - 5
     - stage registers, ``wr_d1``, ``wr_d2``
     - state RAM write data (setup), key RAM write data for install
     - 55
     - 633

The 448 ps of cycle 4 hold the wire from the read data pins, the compare of
both ways and the status priority, and it is the tightest RAM path. The
forwarding loop of cycle 5 is the other critical path. The macro inputs' hold
time of 55 ps at the fast corner costs about five hold buffers on each of the
282 input pins of a bank.


Latency and throughput
======================

The ingress register is loaded at the end of cycle 0 and the verdict register
at the end of cycle 7, so a verdict takes 7 cycles, against the
specification's limit of 12. Two cycles carry the doorbell to the bank, the
bank takes three and the return takes two. The 5 spare cycles allow pipeline
stages on long wires, which must be added equally for every bank.

Each port's FIFO is fed against a credit count in the north strip, and
``ing_ready`` is a register, so no combinational path crosses the die. The
credit loop is 4 cycles:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - End of cycle
     - Event
   * - h
     - handshake, ingress register loaded, credit taken
   * - h + 1
     - FIFO write at the spine centre
   * - h + 2
     - earliest pop, return flag registered at the spine centre
   * - h + 3
     - return counted in the north strip, ``ing_ready`` recomputed
   * - h + 4
     - handshake of the next doorbell on the same credit

One doorbell a cycle on a port therefore needs 4 credits. The FIFO must be
deeper than the credit loop by two entries, which gives 6, and it has 8. The
two spare entries allow two more register stages on the spine to north strip
wire without losing rate.

With in-order FIFO heads and uniform bank choice, head-of-line blocking sets
the saturated rate. At saturation the four heads form a Markov chain over how
they share banks. Each bank serves one head a cycle, and a served head draws a
new bank at random.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Heads per requested bank
     - Probability, 16 banks
     - Grants a cycle
   * - 1, 1, 1, 1
     - 0.656
     - 4
   * - 2, 1, 1
     - 0.316
     - 3
   * - 3, 1
     - 0.017
     - 2
   * - 2, 2
     - 0.012
     - 2
   * - 4
     - 0.0003
     - 1

The expected number of grants is 3.63 doorbells a cycle (3.27 with 8 banks)
against the target of 3 doorbells a cycle (4.2 G/s), a margin of 21%. Commands
and forced drain slots take a few bank cycles from this. The workload run
measures the real figure (``FIGURE doorbells_per_kcycle``), and it has not
been run yet.


Size
====

.. list-table::
   :header-rows: 1
   :widths: 22 22 18 18 20

   * - Level
     - Synthesized cells
     - Flip-flops
     - Locked ceiling
     - Macros
   * - ``dbc_bank``
     - about 4,300
     - about 1,100
     - 8,600
     - 2
   * - ``inkberry_dbc`` top cells
     - about 16,000
     - about 5,000
     - 32,000
     - none
   * - whole block
     - about 84,800
     - about 22,600
     -
     - 32

Most top flip-flops are in the FIFOs (4 x 8 entries of 99 bits), the receive
stage (577) and the ingress registers. Hold repair on the macro inputs adds
about 1,400 placed cells a bank (282 pins with about five buffers each) that
synthesis does not show, about 22,600 in all. The first synthesis and
placement confirm these counts before ``NUM_BANKS`` and the outline are
frozen.


Floorplan
=========

The die is sized at 58% utilization counting every standard cell and macro of
both levels, as a 1.6:1 rectangle with the long side north to south. The
other cells are taken at an average of 0.07 um2, which is an assumption until
the trial synthesis.

.. list-table::
   :header-rows: 1
   :widths: 34 14 22 30

   * - Item
     - Count
     - Unit area (um2)
     - Area (um2)
   * - key RAM
     - 16
     - 1,404.48
     - 22,471.7
   * - state RAM
     - 16
     - 280.90
     - 4,494.3
   * - scan flip-flop (``SDFHx1``)
     - 22,600
     - 0.3645
     - 8,237.7
   * - other cells
     - 62,400
     - 0.07
     - 4,368.0
   * - total
     -
     -
     - 39,571.7

At 58% this needs 68,227 um2, which is 206.5 x 330.4 um at 1.6:1. On the
placement grid (0.054 um sites, 0.27 um rows) the outline is 206.55 x 330.48
um (3,825 sites by 1,224 rows), at 57.97% utilization. Hold buffers raise it
to about 59.9%. The outline is fixed at RTL freeze.

The 84 um key RAM sets the structure, because the die height allows only one
row of banks on each side of a central spine. The spine is set by its cells.
It holds about 2,200 um2 of cells (FIFOs, receive stage, crossbar and drain
registers) and is wire-bound, so it is filled to about 43% at 24.84 um. The
strips hold only the port registers and take 12.42 um each, and the banks take
the rest.

.. list-table::
   :header-rows: 1
   :widths: 26 14 18 42

   * - Region (south to north)
     - Rows
     - Height (um)
     - Contents
   * - south strip
     - 46
     - 12.42
     - egress stage, register port registers, reset stage A, clock entry
   * - south bank row
     - 520
     - 140.40
     - banks 8 to 15, west to east, mirrored (MX), pins on their north edge
   * - spine
     - 92
     - 24.84
     - FIFOs and arbiters at the centre, both crossbars, drain arbiter,
       register-port control, receive stage, reset stage B
   * - north bank row
     - 520
     - 140.40
     - banks 0 to 7, west to east, R0, pins on their south edge
   * - north strip
     - 46
     - 12.42
     - ingress and verdict registers, credit counts
   * - total
     - 1,224
     - 330.48
     -

A bank is 24.84 x 140.40 um (460 sites by 520 rows). Eight banks with 0.864
um between them and margins of 0.864 um (west) and 0.918 um (east) fill the
206.55 um width. A bank holds 2,310 um2 of macros and cells in 3,488 um2, and
its standard cells fill about 39% of the area beside its macros.

Inside the bank, in its R0 frame with the pins on the south edge, the key RAM
lies at the spine end (x 8.12 to 24.84, y 2.16 to 86.16) so that its read
data pins face the lookup logic near the bank pins and its address pins are at
the far end. The state RAM lies beyond it (x 16.48 to 24.84, y 88.56 to
122.16). Both face west, where the logic fills a 7.12 um column beside the key
RAM, the area beside the state RAM and the last 18.24 um of the bank. The
state logic and its forwarding registers sit beside the state RAM's read data
and write data pins. The bank's 161 pins lie on its south edge on M5.

The top's place for each bank and the pin order at the die edge are given in
the Inkberry-DBC Chip Integration, sections Bank places and Pins.


Port timing
===========

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Interface
     - External delay (ps)
     - Internal budget (ps)
     - Path inside
   * - ingress, verdicts
     - 285
     - 403
     - pin to north strip register, or back
   * - scheduler egress
     - 355
     - 333
     - south strip egress stage
   * - register port
     - 250
     - 438
     - south strip registers
   * - receive bus
     - 390
     - 298
     - west pin to spine stage, stage to east pin
   * - ``rst_n``, ``scan_en``, scan
     - 390
     - 298
     - south pin to stage A, and ``rst_n`` to the receive stage

The internal budget is 709 ps less the external delay and 21 ps of setup
uncertainty. In shift mode every port has a 3.0 ns budget. The path from the
``rst_n`` pin to ``rx_out_valid`` runs about 165 um from the south edge to the
spine centre within 298 ps and must be placed with care.


Layers
======

Bank signals use M1 to M5, and the bank's supply pins are M5 straps. Over the
banks the top uses M6 for the receive bus and other west-east wires, and M7
for the north-south bundles between the strips and the spine. M8 and M9 carry
the power mesh, and no signal of either level goes above M7.

The spine alone has 517 M4 and 388 M6 tracks, about 680 of them usable,
which is too few for the crossbars and the 577 wires of the receive bus
together. The receive bus therefore runs on M6 over the spine ends of both
bank rows, at every second track in a band of 74 um centred on the spine. The
macros obstruct only M1 to M4, so bank wiring crosses them on M5.


Power grid and IR drop
======================

The static IR-drop limit of 3% per rail is split into 1.5% for the top grid
(die supply pins to the bank supply pins and top rows) and 1.5% inside a
bank, because the drops of the two levels add. At the 0.63 V corner 1.5% is
9.5 mV.

The macros are taken at 2.0 mW (key RAM) and 1.2 mW (state RAM) at full rate,
3.2 mW and about 5.1 mA a bank and 51.2 mW for the block. These are estimates,
because the macros carry no power data. Standard-cell power follows from the
activity of the workload run, which has not been run yet.

The top mesh runs on M8 (west to east) and M9 (north to south) over the whole
die and drops by via stacks through M6 and M7 onto the banks' M5 straps. The
top's rows in the strips and spine have M1 rails and M5 straps tied to the
same mesh. The via stacks take M6 and M7 tracks over the banks, which the
router must see as blockages.


Clock
=====

One clock, ``core_clk`` on port ``clk``, runs at 709 ps in functional mode
and 10 ns in scan shift. Setup uncertainty is 21 ps and hold uncertainty 8 ps.
Targets hold at SS, 0.63 V, 100 C with 5% OCV, and hold also closes at FF.

One tree runs from the south edge to the middle of the spine and from there
to the 16 bank clock pins and the top registers. The bank's clock pin is on
its spine edge, and the top tree is balanced against the bank's own insertion
delay, which flat timing of both levels checks. The register port is
synchronous to ``clk``, so there are no asynchronous crossings.

Clock gates are ICG cells behind ``dbc_clock_gate``, with their test enable on
``scan_en``. Gated registers include the bank pipeline stages, FIFO entries,
pending flags, staging registers and drain buffers. The receive stage is not
gated (see Reset and init).


Scan and test
=============

Scan uses ASAP7's ``SDFH`` flip-flops in 20 chains. Chain b of 0 to 15 runs
through bank b (about 1,100 flip-flops), and chains 16 to 19 run through the
top registers (about 1,250 each, balanced and stitched by location). One load
at 100 MHz takes about 12.5 us. ``scan_out`` is tied low in the RTL and
driven by the chains after stitching.

LVT is the default threshold. SLVT is used only where a path needs it, at
most 25% of the cells of each level, and is expected on the forwarding loop,
the key compare and the grant and pop path.


Models
======

The revoke and flush ordering and the bank's read-modify-write with forwarding
are model-checked in Murphi before their RTL. The message model covers the
bank, the drain buffer, the drain stages, the egress stage and the register
port at the smallest size at which requests collide, and treats a message
that a state does not expect as an error. The pipeline model follows the bank
cycle by cycle with the key table, the queue-state word, both forwarding
sources, the pending flags and the drain credits, and with only the stalls and
bypasses stated here. Both check ownership of entries, lost or duplicated
doorbells, the order of a revoke's completion and deadlock.

The reference model is a transaction-level model of the checks, the queue
state and the drain used by the testbench scoreboard.

The models have not been run yet. Their results, what each one leaves out and
the choices made in writing them will be recorded here, and each
counterexample becomes a testbench run.

==========================
Inkberry-DBC Specification
==========================

Inkberry-DBC checks every doorbell that a remote peer writes before the queue
scheduler of the SmartNIC's RDMA engine sees it. Four ingress ports each
deliver one 128-bit doorbell a cycle. The queue number selects one of 12
banks, where the doorbell is checked against a two-way key table and coalesced
into the pending state of its queue. The bank returns a 16-bit verdict to the
port that delivered the doorbell, and a drain arbiter forwards coalesced
doorbells to the scheduler. Keys are installed and revoked through a 32-bit
register port, and a revoke flushes the queue's pending doorbells to the
scheduler before it is acknowledged. The block also carries one pipeline stage
of the NIC's 576-bit receive data bus.

The chip has one instance, which covers 3,072 queues at 12 banks. It is
built on ASAP7 for one core clock of 1.41 GHz (709 ps). The top level is
``inkberry_dbc``, and the bank is the hardened partition ``dbc_bank``, routed
once and placed 12 times. Port signals, field formats, codes and the register
map are defined in the Inkberry-DBC Interface and are not repeated here.

Two products are built from the same RTL. The released product (release 1.3)
has 12 banks, and the 16-bank derivative, with the levels ``inkberry_dbc16``
and ``dbc_bank16``, covers every 12-bit queue. Counts, bank numbers, places
and measured figures in the sections before section 16-bank derivative are
those of the 12-bank product, and that section gives what differs.


Levels and units
================

The number of banks is the parameter ``NUM_BANKS`` in ``dbc_pkg``. It is 12
in the released product (section Size gives the reason) and 16 in the
derivative (section 16-bank derivative). Queue ``q`` belongs to bank ``q mod
NUM_BANKS`` and has the local number ``qlocal = q / NUM_BANKS`` (8 bits)
there. At 12 banks queues 3,072 to 4,095 do not exist, and a doorbell or
command that names one is rejected. At 16 banks every queue exists.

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
     - reserved-bit and range check, ingress register, bank select and
       ``qlocal`` from the registered queue, credit count, ``ing_ready``
       register
   * - ``dbc_ingress_fifo``
     - 4
     - spine centre
     - 8 entries, each with its doorbell, ``qlocal`` and a one-hot bank
       request
   * - ``dbc_request_xbar``
     - 1
     - spine
     - 12 round-robin arbiters at the spine centre, a 4:1 multiplexer beside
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
     - a stage for each bank, three group stages and the root (section
       Drain)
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
     - south edge, spine, north strip
     - reset stages A, B and C, registered AND of the banks' ``init_done``
   * - ``dbc_bank_lookup``
     - 12
     - bank
     - set index, key RAM access, tag, key, domain and owner compare
   * - ``dbc_bank_state``
     - 12
     - bank
     - queue-state read-modify-write, forwarding, pending flags, picker and
       drain credits
   * - ``dbc_bank_drain``
     - 12
     - bank
     - the 4-entry drain buffer
   * - ``dbc_bank_admin``
     - 12
     - bank
     - input ready, install, revoke, flush and init
   * - ``dbc_key_ram``, ``dbc_state_ram``
     - 12 each
     - bank
     - wrappers of the two SRAM macros, with a clock gate on each macro
       clock pin
   * - ``dbc_clock_gate``
     - many
     - both levels
     - wrapper of the kit's ICG cell with its test enable on ``scan_en``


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
     - reserved-bit and range check on the pins, ingress register loaded on
       the handshake, credit taken
   * - 1
     - north strip to spine centre
     - bank select (queue modulo 12) and ``qlocal`` (queue divided by 12)
       from the registered queue, FIFO write with the one-hot bank request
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

The modulo and the division by 12 are computed behind the ingress register,
because they do not fit in the cycle behind the 285 ps input budget. The
``qlocal`` value travels with the doorbell through the FIFO entry and the
request crossbar to the bank's ``req_qlocal`` input. For a command, the
register port computes it from the staged queue when it decodes the COMMAND
write, one cycle before the command reaches the arbiters. The bank uses
``qlocal`` for the set index, the tag, the state address, the pending flag
and the drain entry, and the full queue only for the verdict, so it contains
no divider.

Every bank has the same depth, so the verdicts of one port return in the order
of their doorbells and never collide. A doorbell that waits at its FIFO head
is delayed by the cycles it waits, and the order is kept.

A malformed doorbell still travels to bank ``queue mod 12`` with a malformed
flag, so that its verdict keeps its place and latency. The bank returns the
malformed status and touches no RAM or state for it.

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

Every command, install or revoke, reads its set a second time in cycle 4,
when the request refused after it leaves the key RAM free, and the write in
cycle 5 merges the new or cleared way into that second read. The write
therefore takes the set from the read on the edge just before it and never
from a macro output held over an edge without a read.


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

A take or flush writes its word even when it finds the queue idle. The
producer index that leaves at egress is that of the last doorbell the bank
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
     - the word written in the cycle before that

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
select, the merge and the write register. The merge may use SLVT cells. The
forwarding registers are not clock gated, because ``wr_d2`` must take
``wr_d1`` in every cycle.


Drain
=====

Each bank keeps its 256 pending flags in flip-flops as well as in the RAM, in
16 groups of 16 behind their own clock gates. A flag is set when an accepted
lookup writes in cycle 5 and cleared when a take or flush of its queue is
issued. When both fall on one edge the clear wins, because the take or flush
issued on that edge reads the lookup's word and takes its doorbell.

A bank drains its pending queues by round robin over their local numbers.
The picker chooses the first pending queue at or after its pointer, counting
up and wrapping from 255 to 0, and reset sets the pointer to 0. When a take
issues, the pointer becomes the local number of the taken queue plus one (255
is followed by 0), so a take that finds its queue idle moves the pointer too.
A flush leaves the pointer where it is, so the next take is chosen from the
same pointer.

The round-robin picker takes two cycles. In the first, the group of 16 that
holds the first pending queue at or after the pointer is chosen and
registered. In the second, the queue inside that group is chosen from the
current flags and registered as the candidate. A flag set in another group
after the group is chosen waits for a later pick, even when it lies nearer
the pointer. The candidate is dropped for one cycle after any take or flush
issues, so the next candidate comes from flags that already show the clear. A
bank therefore issues at most one take every two cycles.

That rate needs the next pending queue in the same group. The group
registered on the edge of an issue is that of the taken queue, so when no
later queue of that group is pending, the cycle after the issue finds no
candidate and only chooses the next group. A take of a queue in another group
therefore comes three cycles after the one before it, and a bank whose
pending queues each lie in a group of their own drains one word every three
cycles (333 words per 1,000 cycles). The ``drain`` run of the testbench
measures this rate and fails below it.

A lookup checked before a take can still set its queue's flag after the
take's issue, when it is one or two operations ahead of the take. The take
includes that doorbell through forwarding, and the picker may then issue a
second take, which finds the merged pending flag clear and pushes nothing.

A take is issued in a cycle with no incoming request. While a take or flush
waits with a credit, a bank that has accepted a request in 16 consecutive
cycles drops ``req_ready`` for one cycle to make a slot. This costs a busy
bank at most one lookup slot in 17. A flush uses the same slots with priority
over takes, no take issues while a flush waits, and lookups proceed.

Takes and flushes are issued only against a credit, because a push lands in
the drain buffer three cycles after issue. The credit count is a register
holding the free drain-buffer entries less the takes and flushes in flight. A
take that pushes nothing returns its credit at its cycle-5 edge. The loop for
one credit is 5 cycles:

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

With 4 entries the credit loop would allow 0.8 words a cycle from one bank, so
the picker limits a bank's drain rate to 0.5 words a cycle within a group and
to one word in three cycles across groups. The egress port carries one word a
cycle for all banks, so two or three banks with pending queues are needed to
fill it. Under the even spread of the workload a bank needs 1/12 of the
egress rate, and at 3 doorbells a cycle
(a quarter of a lookup a cycle per bank) three cycles in four are free for
takes, so takes seldom need a forced slot.

The drain arbiter collects the 12 drain buffers through a stage for each
bank, a stage for each group of four banks and a root arbiter that feeds the
egress stage. Every stage is valid/ready with a registered ready and two
entries, so each sustains one word a cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Level
     - Place
     - Work
   * - bank stage
     - in the spine, near its group's arbiter
     - takes the head of the bank's drain buffer
   * - group stage
     - in the spine
     - group g holds north banks 2g and 2g + 1 and south banks 6 + 2g and
       7 + 2g. A 4:1 round robin chooses a bank, and the bank number is
       added to form the queue (``qlocal`` x 12 + bank) ahead of the
       multiplexer.
   * - root
     - spine centre
     - 3:1 round robin over the group stages, no register, into the egress
       stage in the south strip

Grouping by column pair was planned to keep each group stage among its own
banks, so that only three 43-bit group outputs run along the spine to the
root. The drain arbiter has no region, and the placer puts the arbiters of
groups 0, 1 and 2 at x = 21, 30 and 164 um and the root at x = 63 um in the
final top, with each bank's stage near its group's arbiter, so group 1 sits
at the west end of the spine beside group 0 rather than among its banks
(banks 2, 3, 8 and 9, x = 62 to 128 um). Timing closes with these places. The egress stage
drives ``egr_valid`` from its oldest entry. Entries of one bank keep their
order through the tree, and the order among banks is free.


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
accepted, and it is then dropped without waiting for ``egr_ready``.
Completion never comes from the bank, because a doorbell of the queue taken
earlier can still wait in a drain stage or in the egress stage. The register
port then acknowledges with the status revoked or revoked without entry.

The register port keeps one command open in the whole block at a time, so a
bank never holds a flush and a second command together.

Doorbells that the bank checked before the revoke are coalesced and flushed.
Those checked after it are rejected with no entry, unless the pair is
installed again. The flush covers the queue's whole pending state, which can
include doorbells of other peers of the queue whose entries remain valid. The
outcome at the ports, with the window for a doorbell still in the ingress
path, is stated in the Inkberry-DBC Interface, section Ordering and conflicts.


Key mismatch alarm
==================

STATUS bit 12 tells the host that a remote peer has presented a wrong key
since the bit was last cleared, so that the host need not read the transport
layer's verdict log. Each verdict port decodes its own verdict register. In
every cycle in which ``vrd_valid[p]`` is high with status 0x9 on
``vrd_data[16p+15:16p+12]``, its detector is high. The register port holds the
alarm register ``mismatch_seen``, which on every edge loads

.. code-block:: text

   mismatch_seen <= reset ? 0 : detect | (mismatch_seen & ~clear)

where ``detect`` is the OR of the four detectors and ``clear`` is high in the
cycle in which the register port takes a write to STATUS with
``reg_wdata[12]`` high. The register port takes a request in the cycle after
the edge that samples it, when no command is open and init has finished. A
mismatch in the cycle in which a clearing write is taken keeps the bit set,
so no mismatch is lost to the race. A write with bit 12 low and every read
leave the bit as it is.

A read of STATUS returns the alarm register's value in the cycle in which the
read is taken. The read data register loads it at the end of that cycle, with
the other STATUS fields, and the acknowledge carries it in the next. Bit 12
reads zero in every other register and in every acknowledge but a STATUS
read's, and no verdict, egress word, command status or other STATUS bit
depends on it. The cycle counts at the ports are given in the Inkberry-DBC
Interface, section Register port.

The alarm and the read data bit are reset with the register port by the
south strip's stage C, so the bit is zero from cycle r + 4 of a reset. A verdict in
the first cycles of a reset can set it until then, and the reset clears it on
the same edge as the verdict registers. No doorbell is taken during init, so
the bit stays zero until the first key mismatch after init. Both registers
are scan flip-flops in the top's chains.

Release 1.3 adds the alarm to the release 1.2 layout in metal alone (section
Metal-only changes). The detectors stand in spare groups of the north strip
beside each port's verdict registers, and the alarm in a spare group of the
spine beside the register port's decode. Release 1.2's synthesis kept the read
data register of bit 12 with a constant input, so the change drives that
register's input and takes no spare register for it.


Reset and init
==============

Flip-flop resets are synchronous, because ASAP7 has no scan flip-flop with an
asynchronous reset. ``rst_n`` is registered at the south edge (stage A), in the
spine (stage B) and once more for each region (stage C). Stage C has a register
each for the north strip, the spine and the south strip, and one inside each
bank from its ``rst_n`` pin, which the top drives from stage B. Stage B, the
spine's stage C and the south strip's stage C are planned in the spine. The
north strip's stage C is planned in the north strip, beside the ingress and
verdict logic that it resets, so that one wire from stage B crosses the north
bank row rather than the buffer tree to its 93 loads. The ready reset of the
ingress ports crosses to the north strip as well. In the routed top of the
release 1.1 whole run the path from stage B to the north copy has 214.4 ps of
setup slack at SS and the copy's worst path to its loads 309.5 ps. The south
strip's copy, in the spine with its loads across the south bank row, has
373.2 and 333.4 ps. No fence holds the reset registers
through global placement, since a fence in the spine took the top's hold
buffers back over their limit in release 1.1. Each register that global
placement leaves outside its region moves straight north or south into the
region, two rows in from its edge, before the placement's repair, which then
buffers its wires where they stand. The floorplan check of the placed top
holds each register in its region. All copies of stage C load from stage B on
the same edge wherever they stand, so the placement changes no reset cycle
count.

``ing_ready`` and ``reg_ack`` are reset while ``rst_n``, stage A or stage B is
low, through the AND of the three, so they are low from the cycle after the
edge that first samples ``rst_n`` low, whatever the length of the reset. No
transfer after that edge is taken by logic that stage C is about to reset.
The path from the ``rst_n`` pin through that AND to the ready registers in the
north strip and to the acknowledge register in the south strip must close in
one cycle. The derivative's top clocks each ready register through a buffer
of its own, which sets it later than the rest of the north strip, because its
tree clocked them 36 ps ahead of the mean and the pin's path missed. The bank's ``req_ready`` takes its reset from the bank's ``rst_n``
pin, one stage ahead of the bank's own stage C, so it is low in every cycle
at whose end the bank's logic is reset. The cycle counts are given in the
Inkberry-DBC Interface, section Reset.

Every clock gate in front of registers includes the reset in its enable, so
gated registers, valid bits, pending flags and staging registers are reset
too. The gates of the RAM clock pins leave it out (section Memories).

After reset ends each bank writes zeros to its 256 key sets and 128 state
words in parallel, which takes 256 cycles with ``req_ready`` low in the
block, and then raises ``init_done``. A bank driven alone after a one-cycle
reset at its own ``rst_n`` can show ``req_ready`` high in the first init cycle,
because its ready logic reads ``init_done`` a cycle late. In the block the
ingress FIFOs and the register port leave reset on the same edge as the
bank's reset register, so no request is presented in that cycle. The top registers the AND of the 12 ``init_done``
signals and clears that register while stage B or the spine's stage C is low.
Each bank's own stage C is loaded from stage B on the same edge as the spine's,
so every bank clears its ``init_done`` on the edge on which the spine's stage C
rises, and the register's first load after that edge sees it low. A clear from
stage B alone would free the register one edge earlier, when a bank can still
hold a stale ``init_done`` after a one-cycle reset. ``ing_ready`` stays low and
no register request is acknowledged until the register is high.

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
both ways and the status priority. The forwarding loop of cycle 5 and the
pending picker are the other critical paths. The macro inputs' hold time of
55 ps at the fast corner is repaired with hold buffers that synthesis does not
count (section Size).

RAM clock gates
---------------

The kit's Liberty views charge 1.345 pJ on each edge of every RAM clock pin,
whether the port is enabled or not, and at the workload a bank uses each port
in about one cycle in three. Each clock pin therefore takes ``clk`` through a
clock gate of its own inside the RAM's wrapper, which passes the edge only in
the cycles that access that port. The macros' own enables stay connected as
before.

.. list-table::
   :header-rows: 1
   :widths: 32 10 20 38

   * - Gate
     - Pin
     - Enable
     - High for
   * - ``u_lookup.u_key_ram.u_gate``
     - ``clk``
     - ``ce_in`` of the key RAM
     - an init write, a lookup that is not malformed or a command in cycle
       3, a command's second read in cycle 4, an install or revoke write in
       cycle 5
   * - ``u_state.u_state_ram.u_read_gate``
     - ``rclk``
     - ``ren_in`` of the state RAM
     - a lookup that is not malformed, a take or a flush in cycle 3
   * - ``u_state.u_state_ram.u_write_gate``
     - ``wclk``
     - ``wen_in`` of the state RAM
     - an init write, an accepted lookup, a take or a flush in cycle 5

Each gate is a ``dbc_clock_gate`` with its test enable on ``scan_en``. Unlike
the gates in front of registers, these leave the reset out of their enables,
because a macro holds nothing that a reset loads.

A gate samples its enable at its own clock pin, which the tree reaches before
the macro's pin by the gate's delay and the gated net. The enable must
therefore meet the gate's setup of about 70 to 77 ps at SS at an earlier
point than the macro's own 55 ps setup of the same net. The enables are a few
gates behind the stage registers, so the gating check holds with a wide
margin. The slack below was read at the gates' enable pins in OpenSTA on the
bank's final netlist of release 1.1 with the parasitics of its whole sign-off
run (run record "RAM clock gates and power"). It depends on where the layout
places each gate and how far ahead of the registers it clocks the RAM.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Gate
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Worst setup path from
   * - key RAM
     - 172.1
     - 102.6
     - ``stage5_op``
   * - state RAM read
     - 214.2
     - 122.2
     - ``stage3_malformed``
   * - state RAM write
     - 209.0
     - 140.6
     - ``u_lookup.stage5_accept``

Behaviour against ungated clock pins
------------------------------------

The RAMs' outputs and contents are in every cycle those of release 1.0
(commit 99210c6), whose three clock pins took ``clk`` directly. The argument
rests on two properties.

1. A macro changes state only on a rising edge of a clock pin at which that
   port's enable is high. On such an edge the key RAM writes the addressed set
   if ``we_in`` is high and loads ``rd_out`` with the set as it was before the
   edge. The state RAM writes the addressed word on ``wclk`` if ``wen_in`` is
   high and loads ``rdata_out`` on ``rclk`` if ``ren_in`` is high. On an edge
   with the enable low, the contents and the output hold. The project's macro
   models behave so.
2. A gate passes the rising edge at the end of a cycle exactly when its enable
   or ``scan_en`` is high at that edge. Its latch is transparent while the
   clock is low and closed while it is high, so it holds the value that the
   enable has at the edge, and the macro samples the same net on the same
   edge. The enables are decoded from registers on ``clk`` or on gated copies
   of it (``stage3_malformed``, which feeds the read enables, is on the gated
   stage-3 clock), so they change only after a rising edge of ``clk`` and
   settle within the cycle, which the gating check above covers.

On each edge there are then three cases. With the enable high, both designs
clock the macro with the same inputs, because no logic in front of the
wrappers changed. With the enable and ``scan_en`` low, release 1.0 clocked a
disabled macro, which changed nothing, and the gated design does not clock it.
With ``scan_en`` high, both clock it. The contents after every edge and the
outputs in every cycle are therefore equal. The uses that depend on them work
out as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Case
     - Behaviour of the gated RAMs
   * - lookup or take read
     - The enable is high in cycle 3 and the gate passes the edge at its end.
       The output holds the set or word in cycle 4 and until the next enabled
       edge.
   * - idle cycles
     - No edge reaches the pin, and the output holds the last word read, as
       it did under edges that the disabled macro ignored. No use reads an
       idle output. Every command, install or revoke, reads its set again in
       cycle 4 so that its write does not depend on one (section Key
       table).
   * - read in the cycle after a write
     - Both edges are enabled and pass. The word is written on the first and
       read on the second, as before. On the key RAM this is the first
       lookup or command after a command (section Pipeline). On the state RAM
       it is the operation three behind a writer, which relies on the RAM's
       word (section Forwarding).
   * - state read and write of one word on one edge
     - Both enables are high, both gates pass, and the macro sees ``wen_in``
       high with equal addresses, as before. The macro leaves this read
       undefined and forwarding never uses it. With one port disabled its pin
       gets no edge. A read with ``wen_in`` low meets no write, and a write
       alone loads no output, in both designs.
   * - scan shift
     - ``scan_en`` opens the three gates, so the pins see every edge as
       before. The enables and addresses come from chain flip-flops that
       shift, and the macros read and write whatever they present, as in
       release 1.0.
   * - capture
     - ``scan_en`` is low on the capture edge and the gates follow their
       enables as in functional operation.
   * - ``scan_en`` unknown
     - The four-state simulation of the RTL leaves ``scan_en`` unknown. An
       enabled edge passes. A disabled edge reaches the pin as an unknown
       edge, on which the macro changes nothing because its enable is low.
   * - reset
     - The enables come from the stage valid bits, ``init_write`` and the
       command registers, which did not change. A stage still valid on the
       first reset edge accesses its RAM on that edge in both designs. That
       edge clears the valid bits, and ``init_write`` stays low while the
       bank's reset register is low, so the enables stay low for the rest of
       the reset.
   * - init
     - ``init_write`` is high in each of the 256 cycles of the sweep, so the
       key RAM gate and the write gate pass each of its edges and the zeros
       are written as before. The read gate follows its enable as in any
       other cycle.
   * - first access after each reset
     - The first access is the init write in the first cycle after the
       bank's reset register rises. The gate's latch takes the enable in the
       low phase of that cycle, so the edge at its end passes. A gate holds
       nothing from one cycle to the next, because its latch is loaded in
       every low phase. The first lookup after init meets its gate in the
       same way.
   * - power-up
     - A gate's latch is unknown until the clock's first low phase. The
       contents are undefined until the init sweep in both designs.

The RAM gate check (``make check-ram-gates``) runs the gated wrappers and
those of release 1.0, renamed, side by side on the same random inputs for
18,035 cycles. The wrappers have no reset input, so the check drives their
ports alone and contains no reset. It runs these phases in order:

* ten quiet cycles with every enable low,
* a sweep that writes zeros to every set and word in parallel, as the init
  sweep does, with a read of the word being written in about three cycles in
  ten (the bank makes no state read during init, so these reads only add
  same-word collisions),
* the workload's rate on all addresses, dense traffic on four addresses and
  idle gaps of up to 40 cycles,
* shift with ``scan_en`` high, ``scan_en`` toggling and ``scan_en``
  unknown,
* the quiet cycles and the sweep again, then the workload's rate.

It compares the read data of both RAMs in every cycle and their contents at
the end. It counts the rising edges at each macro clock pin and requires one
edge in each cycle whose port enable or ``scan_en`` is high at the edge that
ends it, and none in any other cycle. The one exception is a gate whose
enable is low while ``scan_en`` is unknown, which may pass an unknown edge
and nothing else (case ``scan_en`` unknown). It prints the edges of each pin
with its cycles enabled, opened by ``scan_en`` alone, closed, and closed with
``scan_en`` unknown. It also counts reads of the word being written, reads of
the set or word written one cycle before, accesses after ten idle cycles,
reads during the sweep and idle edges with ``scan_en`` high or unknown, and
fails if any of these, or any of the four gate states at a pin, never occurs.
``make check-ram-gates-fault`` runs it on two bad inputs, the state RAM's read
gate on the write enable and the key RAM's gate tied open, and requires both
to fail.

The check does not cover the rows reset (a reset in mid-traffic included),
first access after each reset and power-up of the table above. These rest on
the argument above, on the top-level testbench's ``reset`` run (a reset
alone, a reset in mid-traffic and accesses in the first cycle after it) and
on the four-state reset simulation, both of which pass with the gated
wrappers (the bench of the top's whole sign-off run of release 1.1, and
``make check-reset-x``). The
sweep drives the RAMs as the init row describes, but the bank's own
``init_write`` is exercised only by the top-level testbench.


Latency and throughput
======================

The ingress register is loaded at the end of cycle 0 and the verdict register
at the end of cycle 7, so a verdict takes 7 cycles, against the limit of 12.
Two cycles carry the doorbell to the bank, the bank takes three and the return
takes two. The 5 spare cycles allow pipeline stages on long wires, which must
be added equally for every bank, and only between the north strip and the
FIFOs or on the verdict's way back. Cycle 2, from the pop to the bank input
register, must close in one cycle: the arbiter grants against the bank's
registered ready, which promises only the next edge, so a stage there would
deliver doorbells on the edges at which the bank is closed for a command and
lose them. The latency run measures 7 cycles for every bank (section
Verification).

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
two spare entries allow two more register stages between the spine and the
north strip without losing rate.

With in-order FIFO heads, a head that waits for a busy bank blocks its port,
so the sustained rate is set by how often the four heads meet on one bank.
The workload run measures it. It installs a key for every queue, offers a
doorbell to a random queue on every port in every cycle with the scheduler
always ready, and counts handshakes over 8,192 cycles. At commit 2a9537f it
gives 3,509 doorbells per 1,000 cycles (4.95 G/s), against the target of
3,000 (4.2 G/s), a margin of 17%.


Size
====

``NUM_BANKS`` was set from the first synthesis and the first bank placement
(run record First synthesis). The bank's placed cells were taken as its
synthesized cells times the ratio that the first placed bank gave (1.32),
and the top's from its synthesized cells with port buffers, tree and hold
repair added. The row of 12 banks uses the placed count of the routed bank of
12 instead (6,419 cells).

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 22 20

   * - Banks
     - Bank cells, synthesized
     - Top cells, synthesized
     - Placed cells, estimate
     - Queues
   * - 8
     - 4,193
     - 13,475
     - about 62,000
     - 2,048
   * - 12
     - 4,789
     - 15,512
     - about 96,000
     - 3,072
   * - 16
     - 4,187
     - 19,961
     - about 116,000
     - 4,096

Twelve banks come nearest the estimate of 85,000 placed cells. The drain
tree groups banks by four, so 8, 12 and 16 are the counts that the RTL
supports. Capacity and
the sustained rate scale with the bank count, and 12 banks still meet the
sustained rate (section Latency and throughput).

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - Level
     - Figure
     - Value
     - Locked ceiling
   * - ``dbc_bank``
     - synthesized cells, registers
     - 4,142, 987
     - 8,600
   * - ``dbc_bank``
     - placed cells, last routed bank
     - 6,419
     -
   * - ``inkberry_dbc`` top cells
     - synthesized cells, registers
     - 15,433, 5,770
     - 32,000

The bank's synthesized figures are those of commit 2a9537f, which moved the
division by 12 out of the bank, and have no run record yet. The routed bank
(run record Bank layout, first routed run) predates that commit. The top
figures are those of the first top placement (run record Top level, first
placement). The first placed bank of the 16-bank design held 599 hold buffers
among its 5,703 placed cells, far fewer than the 1,400 a bank that the plan
allowed.


Floorplan
=========

The die is sized at 58% utilization counting every standard cell and macro of
both levels, as a 1.6:1 rectangle with the long side north to south. At RTL
freeze the placed layouts held 3,844 um2 of top cells and 718 um2 of cells
and 1,685 um2 of RAM a bank, 32,680 um2 in all (run record RTL freeze and
outline). At 58% this needs a core of 56,345 um2, which is 187.7 x 300.3 um
at 1.6:1. Rounded up to whole bank pitches, the placement grid (0.054 um
sites, 0.27 um rows) and two bank rows with their strips and a spine that
routes, the outline is 190.08 x 304.02 um, a core of 187.92 x 301.86 um at
57.6%. It is fixed from the freeze on.

The 84 um key RAM sets the structure, because the die height allows only one
row of banks on each side of a central spine. The strips hold only the port
registers and reach 6.48 um in from the die edge, which leaves 20 rows (5.4 um)
inside the core margin of 1.08 um. Strips of 12 um, as first planned, left the
spine overfull, and placement then pushed crossbar and FIFO logic into the
strips, where paths crossed a bank row twice. The banks take 127.44 um each
and the spine takes the remaining 36.18 um. The table counts rows in the
core, which begins 1.08 um inside the die edge and holds 1,118 rows of 0.27 um.

.. list-table::
   :header-rows: 1
   :widths: 24 12 18 46

   * - Region (south to north)
     - Rows
     - Height (um)
     - Contents
   * - south strip
     - 20
     - 5.40
     - egress stage, register port registers, reset stage A, clock entry
   * - south bank row
     - 472
     - 127.44
     - banks 6 to 11, west to east, mirrored (MX), pins on their north edge,
       and the receive channel between banks 8 and 9
   * - spine
     - 134
     - 36.18
     - FIFOs and arbiters at the centre, both crossbars, drain group stages
       and root, register-port control, reset stage B, the spine's and the
       south strip's stage C and the AND of ``init_done``
   * - north bank row
     - 472
     - 127.44
     - banks 0 to 5, west to east, R0, pins on their south edge, and the
       receive channel between banks 2 and 3
   * - north strip
     - 20
     - 5.40
     - ingress and verdict registers, credit counts, the north strip's reset
       stage C
   * - total
     - 1,118
     - 301.86
     -

A bank's frame is 29.808 x 127.44 um (552 sites by 472 rows), on the site and
M5 grid. Three banks stand west of the middle of the die and three east of it.
In the placed DEF of the top, from the layout scripts of commit 8b220b4,
neighbouring frames and the core edges are 0.552 to 0.624 um apart, and the
third and the fourth column are 5.520 um apart around the receive channel
(section Receive path), whose rows are 81 sites wide. The height stacks the key
RAM, a gap of 0.576 um and the state RAM (118.18 um) above about 8 um of rows
at the pin edge. The RAMs stand flush with the bank's east edge, and the logic
column beside them is 11.6 um wide, about twice the column of the 25 um bank of
the plan, whose first layout failed global routing on that column (run record
Bank layout, first routed run).

Inside the bank, in its R0 frame with the pins on the south edge, the key RAM
lies at the spine end so that its read data pins face the lookup logic near
the bank pins and its address pins are at the far end. The state RAM lies
beyond it. Both face west, where the logic fills the column. The state logic
and its forwarding registers are kept in a region beside and above the state
RAM, near its read and write data pins. The ready register is kept in the
rows below the key RAM, next to its pin, because its input ``req_valid`` enters
at the same edge and the layout tool times the output budget stricter than
sign-off (run record Bank flow gate on the ready output). The bank's 169 pins
lie on its south edge on M5.

The top's place for each bank and the pin order at the die edge are given in
the Inkberry-DBC Chip Integration, sections Floorplan and Pins.


Receive path
============

The receive bus crosses the die from west to east, and its one stage belongs
where both halves of each bit are shortest, in the middle of the die. The banks
leave no placement sites over their rows, so the stage stands in the receive
channel, a column of rows 81 sites (4.374 um) wide between bank columns 2 and
3 that runs through both bank rows. Each bit's pins lie at one height on both
edges, over the outer part of a bank row, and its input buffer, flip-flop,
output inverter and output buffer stand in the channel at that height. No bit
has more than 97 um of wire between the channel and a pin.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Item
     - South half
     - North half
   * - bits
     - ``rx_in_valid`` and 0 to 287
     - 288 to 575
   * - pin heights
     - 7.5 to 93.1 um
     - 211.9 to 296.5 um
   * - M6 tracks
     - every fourth free track
     - every fourth free track
   * - channel rows
     - 476 rows of 81 sites, x = 92.880 to 97.254 um, y = 5.94 to 134.46 um
     - 476 rows of 81 sites, x = 92.880 to 97.254 um, y = 169.56 to
       298.08 um

The channel's rows of each half are the 472 of the bank row and two at each
end, in the bank halo of 0.54 um, where the rows of the strip and the spine
stop short of the banks. Banks 2 and 3 stand 5.520 um apart (x = 92.304 to
97.824 um), and the channel keeps the halo on both sides, rounded inward to
the site grid. The layout setting ``RECEIVE_CHANNEL_WIDTH`` of 5.4 um only
spaces the bank columns, and the channel's rows follow from the placed banks.

The spacing of the repeater sites follows from the M6 wire as extracted at SS
on the routed top (run record Top level, receive path). At every fourth track
a bit's wire carries 0.10 fF/um. A BUFx2 driving 94 um of it and the 4 fF port
load gives 86 to 106 ps of slew at the far end and 13 to 14 ps of wire delay.
The slew grows by about 1 ps/um, so a BUFx2 reaches half the 320 ps slew limit
at about 150 um, and the wire delay stays under a tenth of the 298 ps port
budget up to that length. One site every 95 um, the channel, therefore serves
every bit. On every free track, as in the first layout, the wire carried
0.30 fF/um, and 186 um of it ended at 496 ps.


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
     - west pin to the stage in the receive channel, stage to east pin
   * - ``rst_n``, ``scan_en``, scan
     - 390
     - 298
     - south pin to stage A, and ``rst_n`` to the receive stage

The internal budget is 709 ps less the external delay and 21 ps of setup
uncertainty. In shift mode every port has a 3.0 ns budget. The path from the
``rst_n`` pin near the middle of the south edge to ``rx_out_valid`` runs up
the receive channel to the lowest bit's flip-flop, about 10 um.

Bank port budgets
-----------------

A bank's port delays count, like every port budget of the project, from the
bank's mean register clock arrival. They are measured on the routed top with
the bank's own layout under all 12 instances, at the fast and the slow corner
(``make bank-budgets``). For each bank the insertion delay is the mean clock
arrival at its registers less the arrival at its ``clk`` pin. Then, over every
bank and every pin of a group:

- minimum input delay: the earliest data arrival at the pin, less the late
  clock at the bank's ``clk`` pin and the insertion, at either corner, less
  10 ps, rounded down to 5 ps;
- maximum input delay: the latest data arrival at SS, less the early clock at
  the pin and the insertion, less the clock path that launch and capture
  share, rounded up to 5 ps;
- output budgets: the same for the required times of the top's capturing
  registers, with the 8 ps hold and 21 ps setup uncertainty.

Holding against the late clock and setting up against the early one leaves
out the credit of the shared clock path, so each minimum errs on the safe side
by that credit. The 10 ps margin covers the 4 to 6 ps that flat timing reads
worse inside a block than the block alone, and the movement of the bank's
insertion between layouts. A maximum below the first split of the cycle keeps
that split.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - Ports
     - Minimum (ps)
     - Maximum (ps)
     - Top path
   * - ``req_valid``, ``req_command``
     - 45
     - 435
     - FIFO head through arbiter and 4:1 mux
   * - ``req_qlocal``
     - 55
     - 565
     - head register to bank, with the queue
   * - other ``req_*``
     - 40
     - 585
     - head register through the 4:1 mux
   * - ``drn_ready``
     - 0
     - 350
     - ready register of the bank's drain stage
   * - ``rst_n``
     - 70
     - 400
     - reset stage B
   * - ``scan_in``
     - 0
     - 400
     - previous chain element
   * - ``req_ready`` (out)
     - 25
     - 540
     - arbiter to FIFO pointers
   * - ``vrd_*`` (out)
     - 30
     - 480
     - response crossbar to verdict register
   * - ``cmd_done``, ``cmd_status`` (out)
     - 20
     - 450
     - register port control
   * - ``drn_valid``, ``drn_data`` (out)
     - -50
     - 300
     - entries of the bank's drain stage and their clock gates
   * - ``init_done`` (out)
     - 20
     - 465
     - reset and init collector
   * - ``scan_out`` (out)
     - 30
     - 565
     - next chain element

``scan_in`` keeps a minimum of 0 ps, because its padding delays only the
chain's first shift path. ``scan_en`` is held low in the functional mode and
keeps 0 and 300 ps. The shift mode gives every port 3.0 ns and the same
minimums, because hold does not depend on the period. A minimum of 0 ps on the
request inputs made the bank pad them with about 250 hold buffers, and flat
timing into the banks then missed setup by 52 ps.

The bank's drain port meets the bank stage of the drain arbiter (section
Drain), not a group stage. ``drn_ready`` is that stage's registered ready. It
enters the bank from a register at the top and reaches the drain buffer's read
pointer and valid bits and the bank's drain credit count. ``drn_valid`` and
``drn_data`` leave the bank from the drain buffer's entries through the read
pointer's multiplexer, with no register at the pin, and the stage captures
them in its entries and in the enables of their clock gates. Both drain
maximums are those of the first split, which exceed the measured 236.5 ps at
``drn_ready`` and 279.3 ps at the outputs.

The values in the table are those of run record "Bank port budgets". The bank
took them again in run record "Bank port budgets from the routed top, second
pass", whose whole sign-off run passed on them.


Layers
======

Bank signals use M1 to M5, and the bank's supply pins are M5 straps. Over the
banks the top uses M6 for the receive bus and other west-east wires, and M7
for the north-south bundles between the strips and the spine. M8 and M9 carry
the power mesh, and no signal of either level goes above M7. The die's
north and south pins are on M5, and the receive bus pins on M6.

The spine has 753 M4 and 565 M6 tracks, which is too few for the crossbars
and the 577 wires of the receive bus together. The receive bus therefore runs
on M6 over the outer parts of both bank rows, on every fourth free track, with
the lower 289 bits over the south row and the upper 288 over the north row,
and leaves the 40 um of each row next to the spine to the crossbars. The
macros obstruct only M1 to M4, so bank wiring crosses them on M5.


Power grid and IR drop
======================

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add: 2.0% for the top grid (bumps to the bank supply pins and the
top's own cells) and 1.0% inside a bank. The split followed the bank's measured
drop of release 1.0, 0.89% in its whole sign-off run, and the bank of release
1.1 drops 0.73%.

The sign-off power check counts the RAMs' power in two parts. The kit's
Liberty views give each RAM clock pin an internal energy of 1.345 pJ on each
edge, each RAM input pin 0.013 pJ a transition and each macro 128.9 uW of
leakage, and the check counts these with the workload run's activity as it
does for the cells. The sign-off configuration then adds the estimates of
2.0 mW (key RAM) and 1.2 mW (state RAM) a macro at full rate on top. The RAMs'
power in the check is therefore above the estimate alone. It is still an
estimate, because the clock energy is the same whether a port is enabled or
not, and no figure of the views depends on whether the macro reads or writes.
Before the RAM clock gates (section Memories), the three RAM clock pins of a
bank toggled in every cycle and took 3 x 2 x 1.345 pJ x 1.41 GHz = 11.4 mW of
the bank's power on their own.

.. list-table:: Bank power at the workload (mW)
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - Release 1.0
     - Release 1.1, gated RAM clocks
   * - RAMs
     - 14.88
     - 7.48
   * - clock network
     - 0.88
     - 0.82
   * - sequential
     - 0.95
     - 0.95
   * - combinational
     - 0.46
     - 0.40
   * - bank
     - 17.17
     - 9.65
   * - leakage, included above
     - 0.28
     - 0.27

Both columns are those of whole sign-off runs of the bank (run record "RAM
clock gates and power"). In release 1.1 the key RAM takes 1.27 mW and the
state RAM 3.01 mW of the kit's energies at the workload, before the added
estimates. The block draws 137.3 mW in the top's whole sign-off run of release
1.1, of which the 12 banks take 115.8 mW at 9.65 mW (13.8 mA) each, against
228.5 mW in release 1.0. At about 2.4 W/mm2 the block needs the chip's bumps
directly above it.

The block requires of the chip a checkerboard of VDD and VSS bumps at a pitch
of 50 um, centred on the outline, with 16 um pads landing on the block's M9
straps: 4 columns at x = 20.04 to 170.04 um and 6 rows at y = 27.01 to
277.01 um, the bump at the south-west corner on VDD. The sign-off drop check
and the flow's estimate both feed each pad along the M9 straps under it, at
points 2 um apart.

The top grid has M1 and M2 rails in the strips, the spine and the receive
channel, a VDD and a VSS strap on M7 every 5.4 um over the whole die, and M6
straps over each bank that take its M5 supply straps up to M7. M8 and M9 carry
only power. Their straps are 2.0 um wide, the deck's widest, at its wide-metal
spacing of 1.0 um, so a VDD and a VSS strap repeat every 6.0 um on each layer
and each strip has one of each on M8. Each bump pad then meets three straps of
its rail. M7 connects to M6 and M2 with a cut pitch of 0.078 um and M8 to M9
with 0.114 um, because the default via arrays break the deck's spacing rules.

.. list-table:: Top drop at the worst instance, chip's bumps at 50 um
   :header-rows: 1

   * - Grid
     - Sign-off check
     - Flow estimate
   * - M8 and M9 1.6 um every 10.8 um, 3 bump columns, one point a strap
     - 11.99% VDD, 15.79% VSS
     - 6.53% VDD, 6.73% VSS
   * - M8 and M9 2.0 um every 6.0 um, 4 bump columns, points along the pads,
       banks at 17.17 mW (release 1.0)
     - 5.47% VDD, 6.63% VSS
     - 1.79% VDD, 1.49% VSS
   * - the same grid, banks at 9.65 mW (release 1.1)
     - 3.09% VDD, 3.76% VSS
     - 1.41% VDD, 1.08% VSS

The estimate spreads each bank's current over its M5 straps, while the
sign-off check puts it into the grid at the via row nearest the bank's
centre, so the two differ most at the banks. The estimate on the final layout
with the workload's cell powers (``make check-drop``) gives 1.01% on VDD at
bank 11's supply pins and 0.86% on VSS at bank 5's, which with the bank's own
0.65% and 0.73% make 1.66% and 1.60% of the 3% per rail. Run records "Top
supply grid and drop" and "Release 1.1 run" give the runs.


Clock
=====

One clock, ``core_clk`` on port ``clk``, runs at 709 ps in functional mode
and 10 ns in scan shift. Setup uncertainty is 21 ps and hold uncertainty 8 ps.
Targets hold at SS, 0.63 V, 100 C with 5% OCV, and hold also closes at FF.

One tree runs from the clock pin at the middle of the south edge to the middle
of the spine and from there to the 12 bank clock pins and the top registers.
The bank's clock pin is on its spine edge, and the top tree is balanced
against the bank's own insertion delay, which flat timing of both levels
checks. The register port is synchronous to ``clk``, so there are no
asynchronous crossings.

Port budgets count from the mean clock arrival at the top's 6,034 registers
(section Port timing), each arrival taken midway between its early and late
value. Every register on a port path must lie within 35.45 ps of that mean at
SS, TT and FF, the larger of 5% of the period and 30 ps. The registers behind
inputs whose minimum delay is 0 ps, the receive stage and the ingress doorbell
registers (``push_doorbell``), are clocked ahead of the mean, so that part of
their hold time at FF comes from the clock rather than from delay cells. Their
branches of the tree take the clock from higher up than the tree builder put
them, skipping the stages whose delay comes nearest 24 ps at SS, at most 15 ps
more, which sizing the lifted buffer takes back. A clock gate is never sized,
so a gated group skips only stages within 8 ps of that, and a group whose
nearest stage is longer keeps its place (in release 1.2 the data gates of
ingress ports 0 and 1, whose common leaf's one stage above takes 38.5 ps). SS
binds the window, because the lead grows with the tree's delay, and the move
takes the mean about 3 ps earlier with it. Routing added up to 7 ps to the
lead on the tree as built. What hold still needs comes from one delay cell or
buffer on most of these inputs.

Clock gates are ICG cells behind ``dbc_clock_gate``, with their test enable on
``scan_en``. Gated registers include the bank pipeline stages, FIFO entries,
pending flags, staging registers, drain buffers and drain stages. The receive
stage and the forwarding registers are not gated.

The three RAM clock pins of a bank are gated too, each by a gate of its own in
the RAM's wrapper (section Memories). The key RAM's gate opens in the cycles
that access the key RAM, the state RAM's read gate in those that read it and
its write gate in those that write it, each with the macro's own enable of
that port and without the reset. Their test enable is ``scan_en`` as for every
other gate, so in shift the RAM pins see every edge.

Each RAM clock gate stands beside its RAM's clock pin, so the gated net is a
short wire, and takes its clock through a buffer of its own. That buffer is
tapped from the level of the built tree that brings the RAM's clock pin
closest to 50 ps at SS ahead of the median arrival at the bank's registers,
the clock port's own net excluded. A RAM clocked that much ahead of the
registers that feed it meets its 50 ps input hold time (55 ps derated)
without hold buffers, because the launching register's clock-to-output time
and the uncertainty then cover it. The read data, 218 ps after the RAM's
clock, leaves earlier, and only the paths into the RAM's inputs, which have
633 ps of the cycle (section Memories), give up the lead. The bank's layout
flow places the gates before the tree is built and taps them after it
(``flow/bank/pre_cts.tcl``, ``flow/bank/ram_clocks.tcl``), and its log gives
each pin's arrival against the target.


Scan and test
=============

Scan uses ASAP7's ``SDFH`` flip-flops in 20 chains at 12 banks. Chain b of 0
to 11 runs through bank b, and chains 12 to 19 run through the top registers.
A bank chain holds the bank's 987 flip-flops and a top chain about 720.
``scan_out`` is tied low in the RTL and driven by the chains after stitching.

A link from one flip-flop's ``QN`` to the next one's ``SI`` has only the
clock-to-output time against the hold time, the 8 ps uncertainty and the
skew between the two clocks, so a link that captures on a later clock than
launched it needs hold delay. Every chain is first stitched by location after
global placement. The bank's chain is ordered again once its clock tree is
built, by the rule below. The top's chains stay as stitched, since only 63
of the top's hold buffers end at a scan input in release 1.1 (run record
"Hold buffers").

In the bank's chain, flip-flops on one leaf clock net stay together. The
groups run from the latest clock arrival to the earliest, in bins of 3 ps,
so that no link captures more than one bin later than it launched. Within a bin the next
group, and within a group the next flip-flop, is the nearest one, and the
last bin ends next to the chain's ``scan_out`` pin. The chain's last group
is the one nearest that pin among the groups clocked within 10 ps of the
earliest, so that the last flip-flop's path to the pin is short. Ended on the
earliest bin alone, the chain ended 95 um from its pin, on the state unit's
gated leaves, and missed the functional output budget of ``scan_out`` in the
flow's own timing by 6.2 ps. Only the link into that last group can capture
up to 10 ps later than it launched. Buffers and inverter
pairs that timing repair put between two links are taken out with the old
links.

In shift ``scan_en`` opens every clock gate, the three RAM clock gates of each
bank included, so the RAM clock pins see every shift edge as they did before
they were gated. The RAMs are in no chain. Their enables, addresses and write
data come from chain flip-flops and change as the chains shift, so the RAMs
may read and write during shift, and their contents are undefined after a
test until the init sweep that follows the next reset. In the capture cycle
``scan_en`` is low and the RAM gates follow their enables as in functional
operation. The RAM gates' test enables could be tied low without a change in
what the RAMs hold or return, because a macro ignores an edge with its enable
low. They follow ``scan_en`` so that every gated clock of the block runs
freely in shift.

LVT is the default threshold. SLVT is used only where a path needs it, at
most 25% of the cells of each level, and is expected on the forwarding loop,
the picker, the key compare and the grant and pop path.


Spare cells and metal-only changes
==================================

Both levels hold spare cells in their base layers, so that a late change of
function can be made in the wiring alone, on the masks above the cells, while
every cell, fill cell and supply shape stays where it is. Spares stand in
groups, each group a fixed set of LVT cells with its own tie cells, placed
after global placement beside the logic that a late change would most likely
touch and then wherever else a cell would otherwise lie too far from one.

Spare group
-----------

Each group holds the 17 cells below. The kinds follow the logic that late
changes of this design would touch: compares and selects in the lookup and
state units, the drain arbiter's grant conditions, the register port's
decode and the verdict codes. The register is the scan flip-flop that every
register of the design becomes at scan insertion. Every spare is LVT, so the
share of SLVT cells is unchanged by them.

.. list-table::
   :header-rows: 1
   :widths: 12 30 10 48

   * - Kind
     - Cell
     - Count
     - Use in a change
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_L``
     - 2
     - enables, compares, an inverter with one input tied high
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_L``
     - 2
     - enables, compares
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_L``
     - 1
     - a compare bit, a parity or a polarity select
   * - ``xnor2``
     - ``XNOR2x1_ASAP7_75t_L``
     - 1
     - an equality bit
   * - ``inv``
     - ``INVx2_ASAP7_75t_L``
     - 2
     - polarity
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_L``
     - 1
     - AND-OR, with an inverter a two-way select
   * - ``ao21``
     - ``AO21x1_ASAP7_75t_L``
     - 1
     - AND-OR, a set or hold term
   * - ``oa22``
     - ``OA22x2_ASAP7_75t_L``
     - 1
     - OR-AND
   * - ``oa21``
     - ``OA21x2_ASAP7_75t_L``
     - 1
     - OR-AND, a clear term
   * - ``buf``
     - ``BUFx8_ASAP7_75t_L``
     - 1
     - a long wire to a distant load
   * - ``reg``
     - ``SDFHx1_ASAP7_75t_L``
     - 2
     - a new state bit
   * - ``tielo``
     - ``TIELOx1_ASAP7_75t_L``
     - 1
     - ties every spare input of the group
   * - ``tiehi``
     - ``TIEHIx1_ASAP7_75t_L``
     - 1
     - a constant 1 for a change inside the group

Every spare is named with the prefix ``spare_``, then its group and kind
(``spare_state_loop_nand2_0``, ``spare_state_loop_reg_1``,
``spare_state_loop_tielo``), so that scripts and the sign-off configuration
find spares by query. A group's tie net is ``spare_GROUP_lo``.

Places
------

Each level's flow places its groups after global placement, once the scan
chains are stitched and the placement's own repair has added its buffers, at
points found from the placed cells. A group's point is moved to the nearest
row where the group fits, because no row runs over a macro or between two
banks. A named group
stands at the median of the placed cells of the unit it serves, counted only
inside that group's region.

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - Level
     - Group
     - Beside
   * - bank
     - ``key_compare``
     - the key read and tag compare (``u_lookup``)
   * - bank
     - ``state_loop``
     - the queue-state read-modify-write loop and its forwarding
       (``u_state``)
   * - bank
     - ``drain``
     - the drain buffers and their credit (``u_drain``)
   * - bank
     - ``admin``
     - the admin port of installs and revokes (``u_admin``)
   * - top
     - ``spine_request_xbar``, ``spine_response_xbar``
     - the two crossbars in the spine
   * - top
     - ``receive_south``, ``receive_north``
     - the receive stage, one group in each half of the receive channel
   * - top
     - ``north_ingress``, ``north_verdict``
     - the ingress and verdict ports in the north strip
   * - top
     - ``south_drain``, ``south_reg_port``
     - the drain arbiter's egress side and the register port's pin buffers
       in the south strip

The register port's logic is placed in the spine, where the spine's groups
serve it, so ``south_reg_port`` stands at the median of the cells on the
register port's pins. ``north_verdict`` and ``north_ingress`` stand at the
median of all four ports' cells in the north strip, and the strip's cover
groups serve the ports farther away. Every spare's name begins with
``spare_``, and scripts match that prefix at the start of the name only,
since the drain stages' own second entry (``spare_data_q`` and
``u_spare_gate`` inside ``u_drain_arbiter`` and ``u_egress_port``) carries
the word inside its hierarchical name.

Every standard cell of a level must lie within 25 um of a group's point,
measured as Manhattan distance from the cell's centre, taps, fill and decap
cells aside. A group's point is where the flow placed it, and its 17 cells
stand in two rows of about 4.2 um either side of it, or in four rows in the
receive channel, whose rows are 4.4 um wide. Where the named groups leave a cell farther than that, the flow
adds a cover group (``cover_0``, ``cover_1``, and on) at the uncovered cell
with the most uncovered cells near it, until none is left. It covers to
22 um in the bank and 23 um at the top, so that the cells that the clock
tree and repair add later, and the legalisation of the spares themselves,
stay inside 25 um. At the top, covering to 22 um took 43 groups, 3.00% of
the placed cells and above the plan, while the farthest cell of the final
layout stood 21.7 um from its group.

The distance follows from the wire that a change adds. A spare that is put
into a path takes the path out to its group and back, at most 2 x (25 + 4.2)
or about 58 um more wire. At the platform's estimate for signal wires
(0.173 fF/um, 32 ohm/um) that is 10 fF, which costs an x1 gate at SS about
51 ps (a ``NAND2x1`` rises 5.1 ps later for each fF) and the wire itself
about 9 ps. A new path of a spare register, three spare gates and four such
detours then takes under 400 ps at SS, about half of the 709 ps period, and
a spare gate put into an existing path costs it about 60 ps. The spares are
planned at 1 to 3% of each level's placed cells.

Tie-off and state
-----------------

Every spare input is tied low by its own group's ``TIELOx1``, so that a change
re-wires one group without touching another group's ties, and a change that
turns a tied input into a live one moves only that pin off the tie net. The
``TIEHIx1`` output and every spare output are left unconnected. A spare
register has its clock, data, scan enable and scan input on the tie net, so
it never captures and draws no clock power. Its output holds the value that
it took at power-up, and no cell reads it.

A change that takes a spare register joins its clock pin to the nearest
leaf net of the register tree that carries the clock that the new register
needs (an ungated leaf for a register that is clocked every cycle, the leaf
of the unit's clock gate for one that the RTL gates), its scan enable to
``scan_en``, and puts it into the scan chain link nearest to it: the
previous flip-flop's ``QN`` then drives the spare's ``SI``, and the spare's
``QN`` drives the next flip-flop's ``SI``. The chain is one flip-flop longer
and stays complete, and because every link inverts, the chain's inversion
from ``scan_in`` to ``scan_out`` flips. A bank change lands in all 12 banks,
so the Chip Integration scan table changes with it.

A spare register has only ``QN`` and no reset, while every register of the
design has a synchronous reset and most are enabled. A new state bit that is
held, cleared and enabled like the design's own (D = not reset and, with the
enable, the new value, otherwise the bit) takes three or four spare gates
before any gate of its own function: a ``NOR2`` or ``INV`` for the held
value from ``QN``, an ``AO22`` or ``AO21`` for the enable and an ``OA21`` or
``NOR2`` for the reset. One group therefore holds one such bit with a
function of up to about eight gates, and a second bit takes a second
group.

Protection
----------

Spares are ``dont_touch``, so no repair, sizing or buffer removal changes
them, and the tie nets are ``dont_touch`` too, so that no repair buffers
them. The spare registers are ``dont_touch`` as well. A ``dont_touch``
flip-flop on a clock net stops the tree builder, but a spare register's clock
pin is on its group's tie net, which the tree never reaches. A change clears
``dont_touch`` on the cells and nets that it rewires, because the router
refuses to connect a pin of a ``dont_touch`` cell or net, and sets it again
afterwards. The spares are set ``FIRM`` after the first detailed placement, so
that the clock tree, later repair and the legalisation that follows each of
them move no spare, and the filler and decap cells fill around them. They are
counted in each level's placed cells, leakage and SLVT share.

Base layers
-----------

The base layers are the cells' own layers, including the shapes that the
cells draw on M1, with the cells' places, the fill and decap cells and the
supply grid, the M8 and M9 mesh included. A metal-only change alters only the
routed signal wiring and its vias, from the cells' pins up to M5 in the bank
and up to M7 at the top. No supply shape changes.

Metal-only changes
------------------

A change is made on the released routed database of one level, by the
level's change stage (``make bank-change`` or ``make top-change`` with a case
of ``tests/cases`` or ``eco``). The case is an RTL patch against release
1.2's RTL and a change file. The release change of release 1.3 is the case
``eco/key_mismatch_alarm``. Its patch is already applied in ``rtl/``, so the
base layouts are built from ``rtl/`` with the patch taken back, and ``make
top-release`` runs the change on that base and checks that the patched copy
equals ``rtl/``. The change
file names, for each spare that the change takes, the nets on its pins
(``gate``), the design's pins that move to a new net (``rewire``), and the
spare registers (``register``). The stage keeps every cell and fill cell
where the released layout has it, clears ``dont_touch`` on what it rewires,
connects the spares and routes the changed nets alone, with every other
signal net held as it was. It then compares every other net's wiring, the
supply shapes and every cell's place with the released layout, and stops if
one differs. It extracts the changed layout and writes its DEF, netlist,
SPEF and GDS as a flow variant of the case's name, with timing at SS and FF
in both modes.

A spare register that a change takes joins the nearest ungated leaf of the
register tree, takes ``scan_en`` from the nearest register and goes into the
scan chain just ahead of that register. The register keeps its spare's name,
which the change's run record maps to the RTL register.

A bank change lands in all 12 banks. The bank's views are written again from
the changed bank, and the top is timed on them, flat across both levels too,
with its own layout unchanged (``make top-with-bank-change``). Each changed
layout has a sign-off configuration of its own, whose ``[frozen]`` table
keeps the base layers, the placement, the ports, the pins, their order and
the outline of the released layout, and whose equivalence check compares the
layout with the changed RTL as synthesized.

A change cannot be made in metal alone in these cases:

* it needs more cells of one kind than the groups within 25 um of the logic
  that it taps hold. Cells that one change takes are gone for the next
  change on the same base layers.
* it lies on a path with less setup slack at SS than a spare gate and its
  detour cost (about 60 ps). In the release 1.1 layouts, read with their
  sign-off parasitics in a timing session, 292 of the state unit's 621 data
  endpoints had less (every pending flag, the picker and the credits, the
  worst 9.1 ps), the forwarding loop into the state RAM's write data had
  75.0 ps (one spare gate), the key compare's accept 58.0 ps (none), and at
  the top the ingress ready had 21.3 ps and 422 of the 1,188 bank inputs
  less than 60 ps. These paths use SLVT cells, and a metal-only change
  cannot change a cell's threshold.
* it needs a cell that no spare kind builds within the period, such as a
  clock gate or a register with a reset of its own, or a macro pin, or a new
  port of either level. A new bank pin changes the abstract and the top's
  routing.

Such a change needs new base layers. The level is built again from its
changed RTL through placement and signed off as a new layout, and a change of
the state loop closes its timing with SLVT cells as the release did.


Models
======

The revoke and flush ordering and the bank's queue-state read-modify-write are
model-checked in Murphi, and ``make model`` runs the models. The message model
follows the register port, one bank, its drain buffer, a drain stage and the
egress stage, and treats a message that a state does not expect as an error.
The pipeline model follows one bank cycle by cycle through cycles 3 to 5 with
the state RAM, both forwarding registers, the registered matches, the pending
flags, take and flush issue against credits and the drain buffer. Both check
that each accepted doorbell leaves exactly once with the right producer index
and count, the order of a revoke's completion, the credit count, and deadlock.
Earlier designs are kept as cases that must fail with the expected error.

.. list-table::
   :header-rows: 1
   :widths: 34 12 8 46

   * - Case
     - States
     - Time
     - Result
   * - messages
     - 3,072,419
     - 40 s
     - no error, liveness holds
   * - messages, marker completes on arrival
     - 44,645
     - 1 s
     - ``reg_ack`` before an earlier doorbell of the queue left egress
   * - messages, no marker when the queue is idle
     - 578,840
     - 3 s
     - deadlock
   * - pipeline
     - 217,713
     - 19 s
     - no error, liveness holds
   * - pipeline, one forwarding source
     - 57,049
     - 1 s
     - second doorbell of a queue gets verdict new, the first is lost
   * - pipeline, one source, one doorbell a queue
     - 3,599
     - 0 s
     - state word written with a stale half
   * - pipeline, one source, opening A, X, B
     - 5,424
     - 0 s
     - state word written with a stale half
   * - pipeline, opening A, X, B
     - 35,210
     - 3 s
     - no error
   * - pipeline, input closed one cycle after a command
     - 327
     - 0 s
     - key RAM read and written on one edge
   * - pipeline, takes against the drain buffer's ready
     - 31,518
     - 1 s
     - push into a full drain buffer
   * - pipeline, no marker when the queue is idle
     - 145,885
     - 27 s
     - liveness violated

All 11 cases give their expected result in one run of 2 minutes 11 seconds on
two threads. The models fixed these points of the design:

* A take or flush writes its word even when the queue is idle.
* A flush takes the first free slot with a credit, and no take issues while a
  flush waits. The two closed cycles after a command are free for takes and
  flushes.
* The credit count is a register. A pop frees a credit from the next edge on,
  and a take that finds the queue idle returns its credit at its cycle-5 edge.
* One command is open at a time.
* A marker at the egress head is dropped, and completes its revoke, without
  waiting for the scheduler's ready.
* A state read on the edge of a write to the same word may return any word.

When a merge sets a pending flag on the edge on which a take or flush of the
same queue issues, the pipeline model lets the clear win, as the RTL does
(section Drain).

The message model merges in one step, with one bank, two queues and three
doorbells a queue, a drain buffer of two, and readies reduced to a check for
room. It has no key sets, staging, malformed doorbells, reset, arbitration
between banks, count saturation or function field. The pipeline model reduces
the key RAM to one valid bit a queue and the path beyond the drain buffer to
its ready. It has no forced take slot, so starvation of takes under continuous
traffic is not checked, and its picker is any pending queue. Queue X gets one
doorbell and only queue A gets commands, and deadlock freedom is checked only
as an idle state that can always be reached. The fault of the plan in which the
pending flag was cleared late is not reproduced at this size, because with
two forwarding sources the repeated take finds the queue idle and returns its
credit.

Each counterexample is a testbench case: the forwarding run sends the opening
A, X, B and same-word pairs one and two cycles apart, and the revoke run
revokes a queue that is idle and one whose doorbell waits in the egress stage.
The keys run follows the trace of the input closed one cycle after a command.
A doorbell of a pair waits at the bank input while the pair's install enters.
It must enter on the third edge after the install, the edge of the key write,
read the set one edge later and get the verdict new. With one closed edge it
enters on the second edge and reads the set on the write edge, which returns
the old set, so it gets no entry.


Verification
============

The reference model is a transaction-level model of the checks, the key
table as committed by the register port, the coalesced groups of each queue
and the revoke completions. The testbench scoreboard compares every verdict,
egress word, register read and acknowledge with it. Where the order of a
doorbell and a command is free, the model accepts either outcome within the
window stated in the Inkberry-DBC Interface, section Ordering and conflicts.

The self-checking top-level testbench has twelve runs. All pass under the
sign-off command's bench (run record "Top level, test gaps"). The sign-off
command takes at most twelve runs, so ``rxbus`` follows ``alarm`` in one
simulation (``+test=alarm +then=rxbus``), after a fresh reset with idle
drivers.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - ``workload``
     - keys for every queue, doorbells on every port every cycle, prints
       ``FIGURE doorbells_per_kcycle`` (section Latency and throughput),
       fails below 3,000 and gives the activity for power
   * - ``latency``
     - doorbells one at a time to every bank from every port, accepted and
       rejected, prints the latency by bank and ``FIGURE
       verdict_latency_cycles``, and fails if the latency differs between
       banks or exceeds 12
   * - ``keys``
     - register file, every verdict and command status, overwrite, set full,
       staging incomplete, bad commands, queues beyond the table, commands
       against live traffic
   * - ``revoke``
     - revoke of a queue not pending, pending behind a full drain path, taken
       and waiting in egress, without an entry, under traffic and under long
       back-pressure
   * - ``backpressure``
     - one pending queue a bank, many pending queues with egress held off for
       long spells, count saturation at 255
   * - ``forwarding``
     - same-word lookups one and two cycles apart in both halves, the opening
       A, X, B, random bursts with takes between
   * - ``reset``
     - resets of one, two and three cycles from idle with every port offering
       a doorbell from cycle r + 1 and a KEY write raised in cycles r - 1 to
       q, reset in mid-traffic with an install in flight, a one-cycle reset
       with egress held off, reset between staging writes and the command, an
       access on every port and on the register port in the first cycle after
       each reset
   * - ``rxbus``
     - receive stage with idle gaps and resets of one to six cycles, a beat in
       the first cycle after each reset
   * - ``alarm``
     - STATUS bit 12 around reads and clearing writes with key mismatches
       in cycles m - 2 to m + 3 (the set-wins race in m + 1), on all four
       ports in one cycle, every other status on every port, writes that
       leave the bit, other registers and command acknowledges without it,
       a mismatch during an open install and while a revoke waits on the
       scheduler, and resets of two and four cycles with mismatches in
       cycles r to r + 3 and a STATUS read held through the reset or raised
       in cycle q
   * - ``hotqueue``
     - all four ports on one queue back to back for 470 cycles with a revoke
       under back-pressure in the middle and the key installed again after
       it: each verdict, each egress word's coalesced doorbells and producer
       index, and every pending doorbell flushed before the acknowledge
   * - ``drain``
     - pending queues of one bank in different picker groups, prints
       ``FIGURE cross_group_drain_words_per_kcycle`` and fails below 333 or
       with two takes across groups more than three cycles apart, and a flush
       in a group that has no other gate enable in its cycle
   * - ``random`` (seeds 1 and 2)
     - every kind of traffic, command and back-pressure at once

In every run the scoreboard compares every STATUS read with the model's
alarm bit, and rejects a lost, duplicated or wrong egress word,
a wrong verdict, an unknown control output after reset, an egress word
withdrawn or changed before it is taken, and an acknowledge out of turn. No
assertion inside the RTL checks drain-buffer overflow, so an overflow is seen
only as a lost doorbell.

The project's own checks cover a four-state reset simulation, the scan shift
through every chain, the SLVT share, the verdict latency table, and the RAM
clock gates against their enables and the ungated wrappers of release 1.0
(section Memories). The top's mutant draw catches 30 of 30 mutants and 19 of
20 in the control logic.
Of the survivors, the bank's mutant with the state RAM's read enable held
high is proved equivalent at the bank's ports in the functional mode. The
bank's mutant with the reset inverted in the stage-5 gate's enable and the
top's control survivor (the ``stage3_kind`` term of the state RAM's read
enable) change ``drn_data`` while ``drn_valid`` is low after a reset, which
the block's ports never show, and the top's proof of the latter is
undecided, so both stay listed as misses (run record "Mutant survivors at
the ports").


16-bank derivative
==================

The derivative is the block with ``NUM_BANKS`` at 16, so that all 4,096
queues of the 12-bit queue field exist. It is built from the same RTL as
release 1.3 and laid out again at both levels in an outline of its own, while
the 12-bank product stays as released. Its function is that of release 1.3,
the key mismatch alarm included, except where the bank count enters. The
differences at the ports are given in the Inkberry-DBC Interface, section
16-bank derivative.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - 12-bank product
     - 16-bank derivative
   * - top level
     - ``inkberry_dbc``
     - ``inkberry_dbc16``, module ``inkberry_dbc``
   * - bank partition
     - ``dbc_bank``, placed 12 times
     - ``dbc_bank16``, module ``dbc_bank``, placed 16 times
   * - design files
     - ``designs/inkberry_dbc.json``, ``designs/dbc_bank.json``
     - ``designs/inkberry_dbc16.json``, ``designs/dbc_bank16.json``
   * - sign-off configurations
     - ``signoff/inkberry_dbc.toml``, ``signoff/dbc_bank.toml``
     - ``signoff/inkberry_dbc16.toml``, ``signoff/dbc_bank16.toml``
   * - layout settings
     - ``flow/top``, ``flow/bank``
     - ``flow/top16``, ``flow/bank16``
   * - build folders
     - ``build/top``, ``build/flow_bank``, bank views in
       ``build/views/dbc_bank``
     - ``build/top16``, ``build/flow_bank16``, bank views in
       ``build/views/dbc_bank16``

Each sign-off configuration includes the locked limits of its own name
(``signoff/inkberry_dbc16.limits.toml`` and
``signoff/dbc_bank16.limits.toml``). The clock port and clock (``clk``,
``core_clk``), the reset, the modes ``func`` and ``shift`` and the port
prefixes are those of the 12-bank product, so the names in the locked limits
hold for both.

Bank count
----------

``dbc_pkg`` takes ``NUM_BANKS`` from the macro ``DBC_NUM_BANKS`` and defines
the macro as 12 only when no definition comes from outside. The derivative's
two design files define it as 16, for synthesis and for the testbench, and the
derivative's synthesis passes the definition to the RTL reader. Without it
the package elaborates with 12 banks and 20 scan chains, as in release 1.3.
``SCAN_CHAINS`` is 24 at 16 banks and 20 at any other count.

The bank's RTL does not use the bank count, because its inputs carry the
local number. ``dbc_bank16`` is therefore the unchanged module ``dbc_bank``,
and only its layout differs. At 16 banks the bank select and the local
number are bit fields of the queue (``q[3:0]`` and ``q[11:4]``). They stay
behind the ingress register, so the pipeline and every cycle count of the
12-bank product hold.

Function
--------

Queue ``q`` belongs to bank ``q mod 16`` under the local number ``q / 16``,
so bank b holds queues b, b + 16, ... b + 4,080. The range checks of the
ingress ports and the register port compare the queue with ``NUM_BANKS`` x
256 = 4,096, which no 12-bit queue reaches. A doorbell is therefore malformed
only by a reserved bit, and a command gets status 0xA only for a bad op.
STATUS bits 31:24 read 16.

The request crossbar has 16 arbiters, and each FIFO entry carries a 16-bit
one-hot bank request. The drain arbiter has 16 bank stages and four group
stages. Group g holds north banks 2g and 2g + 1 and south banks 8 + 2g and
9 + 2g, which are the columns 2g and 2g + 1 of both rows, and the root is a
4:1 round robin. The egress queue is ``qlocal`` x 16 + bank. At 3 doorbells a
cycle spread evenly, a bank takes 3/16 of a lookup a cycle, so about four
cycles in five are free for takes, and a bank needs 1/16 of the egress rate.

The key mismatch alarm is in the derivative's RTL from synthesis on. Its
detectors and register are cells of the base layers, no spare is taken for
it, and its register is in the top's scan chains like any other.

Outline
-------

The outline is sized by the method of the 12-bank outline (section
Floorplan): a 1.6:1 rectangle with the long side north to south, at 58%
utilization over every standard cell and macro of both levels, on the site
and row grid. It is computed from the derivative's first placement and fixed
from then on. Until then it rests on an estimate from the released layouts:
a bank as released, with about 2,465 um2 of cells and RAM, and the top's
cells, 4,205 um2 in the 12-bank top (run record "Top level, whole run in one
piece"), grown to about 5,000 um2 for the wider crossbars, the FIFO requests
and the fourth drain group.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Estimate (um2)
     - First placement (um2)
   * - top-level cells, placed
     - about 5,000
     - 4,355
   * - bank cells and both RAMs, one bank
     - about 2,465
     - 2,434
   * - 16 banks
     - about 39,440
     - 38,944
   * - all cells and macros
     - about 44,440
     - 43,299
   * - core at 58%
     - about 76,600
     - 74,653

At 1.6:1 the estimated core is about 218.8 x 350.1 um, and the die with its
1.08 um margins about 221 x 352 um. The first placement (run record "16-bank
top, outline and first full pass") gives a core of 74,653 um2, 216.0 x 345.6
um at 1.6:1. That width does not hold the bank row. Eight banks of 25.92 um,
the receive channel of 5.4 um and a gap of one halo (0.54 um) beside each
bank take 217.08 um of core, so the bank row sets the width, and the die
width is rounded up to 0.432 um, where the site grid meets the M5 track grid,
because the east half of the row mirrors the west half about the die's centre.
The height is 1.6 times the width, rounded up to whole rows.

The outline is frozen at 219.456 x 351.27 um, a die area of 77,088.3 um2,
with a core of 217.296 x 349.11 um (1,293 rows) at 57.1% over the first
placement's 43,299 um2 (56.2% of the die). It was frozen from the first full
pass, which placed legally, routed with no global-route edge short of tracks
and no router violation, and met setup and hold in the flow after the timing
ECO (run record "16-bank top, outline and first full pass"). The spine is
35.91 um high, 0.27 um lower than the 12-bank top's, and routes.

The core width sets the bank's width. It holds eight bank columns, the
receive channel between columns 3 and 4 (5.4 um, as in the 12-bank top) and
eight gaps of about 0.6 um beside the banks and at the core edges. That
leaves at most (218.8 - 5.4 - 4.8) / 8 = 26.1 um a bank, which is 25.92 um on
the bank's 0.432 um grid. Eight banks of the next width, 26.352 um, need a die
about 223.2 um wide, against the 221 um that the utilization gives.

The core height sets the bank's height. The die holds the two strips of
6.48 um, two bank rows and the spine. With a spine no lower than the 12-bank
top's 36.18 um, which routes, a row gets at most (352.3 - 12.96 - 36.18) / 2 =
151.6 um, which is 151.2 um on the bank's 2.16 um grid, and the spine about
37 um on the estimated outline. In the frozen outline, 351.27 um high, the
spine is 35.91 um, with 748 M4 and 561 M6 tracks against 753 and 565 in the
12-bank top, for the crossbars of 16 banks. It routed in the first full pass
with no edge short of tracks.

The bank's frame is 25.92 x 151.2 um (480 sites by 560 rows, 3,919 um2), 3%
more area than the 12-bank frame of 29.808 x 127.44 um, and it holds its
estimated 2,465 um2 at about 63%.

Bank
----

Inside the frame the key RAM (16.72 x 84.0 um) and the state RAM (8.36 x
33.6 um) stack along the bank's height, 0.576 um apart, 118.18 um in all.
With the insets of the 12-bank bank (0.432 um at the sides, 0.54 um at the
top and bottom) and a halo at the end of the stack, the frame leaves:

* a logic column of about 7.7 um beside the key RAM, against 11.6 um in the
  12-bank bank and the 6.8 um column of the first 25 um bank, which failed
  global routing until the state unit had a region of its own (run record
  "Bank layout, first routed run"),
* about 16 um of rows beside the state RAM,
* about 31 um of rows across the whole core width (116 rows, 31.32 um),
  against 28 rows (7.56 um) in the 12-bank bank.

The 169 pins stand on the spine-facing edge on every third M5 track, 0.144 um
apart, and span 24.2 um of the 25.92 um edge. In the bank's routed layout,
the one that its whole sign-off run signed off (run 12 of run record "Trial
bank for the 16-bank derivative"), the places inside the R0 frame, with the
pins on the south edge, are these:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - x (um)
     - y (um)
   * - key RAM, R0, lower left corner
     - 8.748
     - 31.872
   * - state RAM, R0, lower left corner
     - 17.118
     - 116.448
   * - state unit's region, beside the state RAM
     - 0.432 to 17.118
     - 115.872 to 150.66
   * - state unit's region, above the state RAM
     - 0.432 to 25.488
     - 150.048 to 150.66
   * - ready register's region, below the logic column
     - 0.432 to 8.748
     - 0.54 to 31.872

Both RAMs end within 0.02 um of the core's east edge at x = 25.488 um, and the
stack ends 1.152 um below the north edge.

The bank is 3.9 um narrower and 23.8 um taller than the 12-bank bank. At one
RTL, the trial pair of run record "Bank outline for 12 banks and the qlocal
input" lost 25.6 ps of setup going 5.6 um narrower and 10.8 um taller, and
the 12-bank bank closes with +13.7 ps. The derivative's bank therefore starts
near zero slack, before the longer clock tree and the farther corner banks
take their share. A trial bank in this shape, with input budgets measured on
a placed derivative top by the rules of section Bank port budgets, is laid
out before the outline is fixed. If it cannot close, the bank's shape or the
arrangement of the banks changes, not the rules of the outline.

The budgets measured on the placed derivative top, before its repair, were 10
to 80 ps tighter than the routed top needs, and the trial bank did not close on
them. The derivative's bank port budgets were therefore measured on the routed
derivative top before its timing ECO, with the bank views of run 10, against
the released top measured the same way at the same stage (run record "Trial
bank for the 16-bank derivative"). A bound changes only where the derivative's
figure, less the excess that the released top shows over the same budget,
leaves less than 5 ps to a maximum or 10 ps to a minimum, and the new bound is
rounded outward to 5 ps. The request inputs arrive no later than in the
released top, so their maximums stand. Every other bound is that of section
Bank port budgets.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Ports
     - Minimum, 12-bank (ps)
     - Minimum, derivative (ps)
     - Maximum, 12-bank (ps)
     - Maximum, derivative (ps)
   * - ``req_qlocal``
     - 55
     - 50
     - 565
     - 565
   * - ``rst_n``
     - 70
     - 35
     - 400
     - 400
   * - ``scan_in``
     - 0
     - -20
     - 400
     - 400
   * - ``req_ready`` (out)
     - 25
     - 15
     - 540
     - 540
   * - ``vrd_*`` (out)
     - 30
     - 30
     - 480
     - 490
   * - ``cmd_done``, ``cmd_status`` (out)
     - 20
     - 20
     - 450
     - 465
   * - ``scan_out`` (out)
     - 30
     - 10
     - 565
     - 565

On these budgets the bank's whole sign-off run ends SIGNOFF PASS with +2.10 ps
of setup at SS, against +13.7 ps for the 12-bank bank. Measured again under the
same top with the final bank layout, the verdict reads 545.4 ps at
``g_bank[14]/vrd_valid`` against 504.2 ps with the layout of run 10, so the
verdict and command budgets are not yet confirmed on a top built with the final
views. Flat timing of both levels, which does not use the bank's budgets,
meets setup with +31.89 ps at SS (subsection Targets).

Bank rows and spine
-------------------

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Region (south to north)
     - Height (um)
     - Contents
   * - south strip
     - 6.48
     - egress stage, register port registers, clock, reset and scan pins,
       reset stage A
   * - south bank row
     - 151.2
     - banks 8 to 15, west to east, mirrored (MX), pins on their north edge,
       and the receive channel between columns 3 and 4
   * - spine
     - 35.91
     - FIFOs and arbiters at the centre, both crossbars, drain group stages
       and root, register-port control, reset stage B, the spine's and the
       south strip's stage C and the AND of ``init_done``
   * - north bank row
     - 151.2
     - banks 0 to 7, west to east, R0, pins on their south edge, and the
       receive channel between columns 3 and 4
   * - north strip
     - 6.48
     - ingress and verdict registers, credit counts, the north strip's reset
       stage C

Bank b + 8 stands below bank b, so both rows share their columns, and
columns 0 to 3 lie west of the channel and 4 to 7 east of it. The receive
channel runs through both bank rows, as in the 12-bank top. The centres of
the corner banks lie about 95 um from the die's north-south centre line,
against 78 um in the 12-bank top, which lengthens the crossbar wires to the
outer columns. The top's place for each bank is given in the Inkberry-DBC
Chip Integration, section 16-bank derivative.

Receive channel
---------------

The receive stage stands in the channel, as in the 12-bank top, with
``rx_in_valid`` and bits 0 to 287 over the south bank row and bits 288 to 575
over the north row, on every fourth free M6 track. A row of 151.2 um leaves
about 111 um for a half's pins once the 40 um next to the spine are kept for
the crossbars, and a half's pins spanned 85.6 um in the 12-bank top. A bit
runs at most about 110 um between the channel and a pin, against 97 um in the
12-bank top. At the slew growth of section Receive path, about 1 ps/um, a
BUFx2 gives 102 to 122 ps of slew at that length, below the half of the
320 ps limit that it reaches at about 150 um, so the channel still serves
every bit. In the routed derivative top (run record "16-bank top, outline and
first full pass") the pins and the channel are these:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - South half
     - North half
   * - bits
     - ``rx_in_valid`` and 0 to 287
     - 288 to 575
   * - pin heights
     - 7.5 to 93.1 um
     - 258.4 to 343.8 um
   * - channel rows
     - 564 rows of 83 sites, x = 107.514 to 111.996 um, y = 5.94 to
       158.22 um
     - 564 rows of 83 sites, x = 107.514 to 111.996 um, y = 193.05 to
       345.33 um

As in the 12-bank top, each half's rows are the 560 of the bank row and two
at each end in the bank halo. Columns 3 and 4 stand 5.616 um apart, and the
channel keeps the halo on both sides, rounded inward to the site grid. Its
edges lie 107.5 um from the west and east die edges, which bounds a bit's run
between the channel and a pin.

Clock tree
----------

One tree runs from ``clk`` at the middle of the south edge to the middle of
the spine, about 176 um up against 152 um in the 12-bank top, and from there
to the 16 bank clock pins and the top's registers. It is balanced against the
insertion delay of ``dbc_bank16``'s own timing view, which flat timing of
both levels checks. The window of 35.45 ps around the mean arrival at the
top's registers and the early clocks of the receive stage and the ingress
doorbell registers are those of section Clock. The project's clock tree check
of both levels, on the final netlists with the parasitics of the two whole
sign-off runs of release 2.0 (run record "Release 2.0"), gives these arrivals
at the register clock pins, counted from ``clk`` in the ``func`` mode:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - SS (ps)
     - FF (ps)
   * - mean arrival at the top's 6,590 registers
     - 362.8
     - 228.6
   * - arrival at all 22,382 registers of both levels
     - 321.7 to 379.5
     - 206.3 to 249.1
   * - widest distance of a port register from the mean (limit 35.45)
     - 19.8
     - 20.5

The clock check of the top's whole sign-off run, which takes the banks by their
Liberty view, gives a widest port register distance of 19.9 ps at SS. Chip
Integration gives the arrivals by register group (section 16-bank derivative
floorplan).

Supply current and drop
-----------------------

The top grid uses M6 to M9 as in the 12-bank top, and the static IR-drop
limit of 3% a rail keeps its split: 2.0% (14 mV) for the top grid, taken from
the chip's 50 um bumps, and 1.0% (7 mV) inside a bank.

A bank of release 1.3 draws 9.67 mW at the workload, 13.8 mA at 0.7 V. The
top's own cells draw 21.7 mW in the 12-bank top (137.7 mW less 116.0 mW in
the banks), which scales with the bank count to about 28.9 mW, 41 mA. The
derivative therefore draws about 16 x 13.8 + 41 = 262 mA a rail and about
184 mW, 41 mW under its limit of 225 mW. That is about 2.4 W/mm2, as in the
12-bank block, so the derivative needs the chip's bumps directly above it too.
The bump array must cover the corner banks, which a 4-column array as
required for the 12-bank block would leave outside its outer columns on a die
220 um wide. The derivative needs about 5 columns by 7 rows at 50 um
(Inkberry-DBC Chip Integration, section 16-bank derivative).

The derivative's banks have their supply pins on M6, straps across each bank
that the top's M7 mesh joins, so that both levels' drop checks take the
current where it crosses the boundary (Inkberry-DBC Chip Integration, section
Supply and drop of the derivative). The sign-off drop check then holds both
shares, 2.0% at the top and 1.0% in a bank. ``make check-drop16`` stays as the
sum over both levels, at most 3% a rail, which sign-off does not judge; its
figure for the top grid alone is an estimate beside sign-off's. The currents
rest on the RAMs' Liberty energies, so every figure below is an estimate
(run record "Interface of release 2.1").

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Check
     - VDD
     - VSS
     - Limit
   * - sign-off drop check, whole run of ``inkberry_dbc16``
     - 0.77%
     - 0.97%
     - 2.0%
   * - sign-off drop check, whole run of ``dbc_bank16``
     - 0.74%
     - 0.61%
     - 1.0%
   * - own check, top grid
     - 0.98%
     - 1.27%
     - 2.0%
   * - own check, both levels
     - 0.74% + 0.56% = 1.30%
     - 0.61% + 0.59% = 1.20%
     - 3%

Scan chains
-----------

The derivative has 24 chains. Chain b of 0 to 15 runs through bank b and holds
the bank's flip-flops, 987 in the synthesis of the same RTL for the 12-bank
product, and chains 16 to 23 run through the top's registers. The derivative's
top as synthesized by ``make top16-synth`` has 18,430 cells and 6,590
registers, about 820 a top chain, so no chain reaches 1,000. The 12-bank top's
chains hold 617 to 825, and the four top chains that 20 scan ports would leave
the derivative would hold about 1,650 each and double the shift time.
``scan_out[23:16]`` is tied low in the RTL and driven by the chains after
stitching. The chain tracer of ``make check-scan16`` on the final netlists of
both levels of release 2.0 (run record "Release 2.0") gives:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Chains
     - Flip-flops
     - Inverting
   * - 0 to 15, one bank each
     - 987 each
     - yes
   * - 16 to 23, top
     - 848, 882, 909, 790, 867, 795, 766, 733
     - chains 18, 20, 21 and 23

The chains hold 22,382 flip-flops, and the shift of 2,304 bits through all 24
chains passes. The spare registers, 16 a bank and 76 at the top, are in no chain.

Spare cells
-----------

Both levels carry spare cells by the rules of release 1.2 (section Spare
cells and metal-only changes): groups of 17 LVT cells beside the same units,
cover groups to 22 um in the bank and 23 um at the top, every standard cell
within 25 um of a group, and 1 to 3% of each level's placed cells. A bank
change lands in all 16 banks, and each of chains 0 to 15 then grows by one
flip-flop. The spare check (``make check-spares16``) gives these counts on the
final layouts of release 2.0:

.. list-table::
   :header-rows: 1
   :widths: 16 26 22 18 18

   * - Level
     - Groups
     - Spare cells
     - Share of placed cells
     - Farthest cell from a group
   * - ``dbc_bank16``
     - 8 (4 named, 4 cover)
     - 136 of 4,937
     - 2.75%
     - 21.0 um
   * - ``inkberry_dbc16``
     - 38 (8 named, 30 cover)
     - 646 of 26,300
     - 2.46%
     - 22.3 um

At the derivative's top the cover groups are placed outside in: each serves the
uncovered cell farthest from the core's centre, stands at most 17.25 um (three
quarters of the reach) from it, and takes the place that covers the most cells
around that cell. Placed densest first, as in the 12-bank top, they left groups
of 4 to 54 cells at the strip ends, where the scan pins stand under the outer
bank columns, and 3.10% of the placed cells (run record "Closure of the 16-bank
derivative top").

Latency and rate
----------------

Every bank has the pipeline of the 12-bank product, so a verdict takes 7
cycles in each of the 16 banks, against the limit of 12. The longer wires to
the corner banks can take no stage on the request side, because cycle 2 lies
inside the grant and ready loop (section Latency and throughput), so the
crossbar's path from the FIFO heads to the input register of banks 0, 7, 8
and 15 must close in one cycle. In the latency run of the top's whole
sign-off run, each of the 16 banks answered its 16 doorbells in 7 cycles,
lowest and highest alike (``make check-latency16``, run record "Own checks on
the 16-bank derivative").

With 16 banks the four FIFO heads meet on one bank less often than with 12.
The chance that a head's bank is also wanted by one of the three other heads
is 1 - (15/16)^3 = 18%, against 23% at 12 banks, so the sustained rate is
expected at or above the 12-bank product's 3,509 doorbells per 1,000 cycles,
against the target of 3,000. The workload run measures 3,625 doorbells per
1,000 cycles, 3.3% above the 12-bank product, and 333 drain words per 1,000
cycles across the groups, in the derivative's testbench runs (run record
"Testbench for the 16-bank derivative") and in the whole sign-off runs of both
levels.

Targets
-------

The derivative is held to every target of the requirements in its own
frozen outline. The power and hold-buffer limits are those of release 1.1,
and the two that cover the whole block grow with the bank count: the block's
170 mW becomes 225 mW and the top's 1,500 hold buffers become 2,000.

.. list-table::
   :header-rows: 1
   :widths: 28 20 30 22

   * - Target
     - Limit
     - Basis
     - Derivative
   * - setup at SS, 709 ps, bank and top
     - 0 ps or more
     - 21 ps setup uncertainty, 5% OCV, port budgets of section Port timing
     - bank +3.84 ps, top +15.53 ps, both levels flat +16.23 ps
   * - hold at SS and FF, bank and top
     - 0 ps or more
     - 8 ps hold uncertainty
     - bank +2.92 ps at SS, top +6.53 ps at FF, both levels flat +6.17 ps at FF
   * - verdict latency, every bank
     - 12 cycles at most
     - 7 cycles by the pipeline
     - 7 cycles in each of the 16 banks
   * - sustained doorbells per kcycle
     - 3,000 or more
     - 3,509 at 12 banks
     - 3,625
   * - power at the workload, block
     - 225 mW at most
     - about 184 mW
     - 159.36 mW, estimate
   * - power at the workload, bank
     - 12.0 mW at most
     - 9.67 mW in release 1.3
     - 8.59 mW, estimate
   * - static IR drop, a rail
     - 3% in all, 2.0% top, 1.0% bank
     - about 262 mA a rail
     - top 3.81% VDD and 3.71% VSS in sign-off, not met (open), both levels 1.15% and 1.38% in the own check, estimates
   * - SLVT share
     - 25% at most, each level
     - bank 15.6%, top 22.4% at 12 banks
     - top 19.6%, bank 16.8%, all levels 17.5%
   * - hold buffers, bank
     - 450 at most
     - 295 in release 1.3
     - 200
   * - hold buffers, top
     - 2,000 at most
     - 1,106 at 12 banks, about 1,475 scaled to 16
     - 1,358
   * - synthesized cells, bank
     - 8,600 at most (locked)
     - 4,142 (section Size)
     - 4,145
   * - synthesized cells, top
     - 42,000 at most (locked)
     - 18,430 from ``make top16-synth``
     - 18,541
   * - signal layers
     - M1 to M7, bank M1 to M5
     - as the 12-bank product
     - routed wire on M2 to M7 at the top and M2 to M5 in the bank
   * - spare cells
     - 1 to 3% of placed cells, every cell within 25 um
     - rules of release 1.2
     - bank 2.75%, top 2.46%, farthest cells 21.0 and 22.3 um
   * - outline
     - 58% and 1.6:1 at the first placement
     - core of about 76,600 um2
     - 57.1% of the core at 1.6:1 on whole rows, with the width set by the
       bank row

The locked cell ceilings are twice the estimates of about 4,300 synthesized
cells a bank and 21,000 at the top.

The derivative's figures come from the whole sign-off run of each level of
release 2.0, the project's own checks (run record "Release 2.0") for flat
timing of both levels, the drop of both levels, the SLVT share, the hold
buffers and the spares, and run record "16-bank outline freeze" for the
outline, which the top's locked limits hold as a goal. The bank's run ends
SIGNOFF PASS. The top's run ends SIGNOFF OPEN, with every check passed, the
outline's goal among them, but the drop check. Timing and power rest on the RAMs'
typical-only timing views and Liberty energies, so they are estimates, as for
the 12-bank product. One target stays open: the top's sign-off drop is not met
for the cause in the tool given in subsection Supply current and drop, with the
own check standing in.

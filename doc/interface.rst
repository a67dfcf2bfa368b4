======================
Inkberry-DBC Interface
======================

This document defines what is seen at the ports and registers of
``inkberry_dbc`` and of its partition ``dbc_bank``. Two products are built
from the same RTL: the released block with 12 banks (release 1.3) and the
16-bank derivative, whose levels ``inkberry_dbc16`` and ``dbc_bank16`` are
the same two modules. The sections below describe the 12-bank block, and
section 16-bank derivative gives what differs for a user of the derivative.

Every port is synchronous to the rising edge of ``clk``. A cycle is one clock
period, and cycle n ends at the rising edge that samples the inputs of cycle
n. A register loaded at the end of cycle n drives its output in cycle n + 1.
A valid/ready transfer takes place at the end of a cycle in which both are
high, and that cycle is the transfer's handshake cycle.


Ports
=====

North edge
----------

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``ing_valid[3:0]``
     - in
     - 4
     - doorbell valid, one bit a port
   * - ``ing_ready[3:0]``
     - out
     - 4
     - doorbell ready, one bit a port, driven from a register
   * - ``ing_data[511:0]``
     - in
     - 512
     - doorbells, port p in bits 128p + 127 to 128p
   * - ``vrd_valid[3:0]``
     - out
     - 4
     - verdict valid, one bit a port, no ready
   * - ``vrd_data[63:0]``
     - out
     - 64
     - verdicts, port p in bits 16p + 15 to 16p

The pins of ingress port p and verdict port p sit together, port 0 at the
west end.

South edge
----------

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``egr_valid``
     - out
     - 1
     - egress word valid
   * - ``egr_ready``
     - in
     - 1
     - scheduler ready
   * - ``egr_data[63:0]``
     - out
     - 64
     - egress word
   * - ``reg_req``
     - in
     - 1
     - register request, held until ``reg_ack``
   * - ``reg_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``reg_addr[3:0]``
     - in
     - 4
     - register address
   * - ``reg_wdata[31:0]``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - acknowledge, high for one cycle
   * - ``reg_rdata[31:0]``
     - out
     - 32
     - read data or command status, valid while ``reg_ack`` is high
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - reset, active low, synchronous to ``clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in[19:0]``
     - in
     - 20
     - scan chain inputs
   * - ``scan_out[19:0]``
     - out
     - 20
     - scan chain outputs

West and east edges
-------------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 48

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``rx_in_valid``
     - in
     - 1
     - west
     - receive beat valid
   * - ``rx_in_data[575:0]``
     - in
     - 576
     - west
     - receive beat
   * - ``rx_out_valid``
     - out
     - 1
     - east
     - receive beat valid, one cycle later
   * - ``rx_out_data[575:0]``
     - out
     - 576
     - east
     - receive beat, one cycle later

Receive bus bit i enters on the west edge and leaves on the east edge at the
same height. The port budgets are given in the Inkberry-DBC Specification,
section Port timing.


Doorbell ingress
================

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Doorbell bits
     - Field
   * - 11:0
     - queue
   * - 21:12
     - source peer
   * - 29:22
     - protection domain
   * - 33:30
     - function, decoded by the transport layer from the doorbell address
   * - 65:34
     - key
   * - 81:66
     - producer index
   * - 127:82
     - reserved, must be zero

A doorbell on port p is transferred at the end of a cycle in which
``ing_valid[p]`` and ``ing_ready[p]`` are high. ``ing_ready[p]`` does not
depend on ``ing_valid[p]``, and the block samples ``ing_data`` only on a
handshake, so the transport layer may drop ``ing_valid`` without a transfer.
Each port can transfer one doorbell every cycle.

``ing_ready[p]`` is low during reset and init, and while the credits of port
p's FIFO are used up. A port has 8 credits, and a credit can be used again 2
cycles after its doorbell leaves the FIFO for its bank.

A doorbell is malformed if a reserved bit is set or its queue is 3,072 or
above (``NUM_BANKS`` x 256, with 12 banks). A malformed doorbell gets a
verdict like any other and changes nothing.


Verdicts
========

Every transferred doorbell gets exactly one verdict, on its own port, in the
order in which the port transferred them. ``vrd_valid[p]`` is high for one
cycle with the verdict on ``vrd_data[16p+15:16p]``. There is no ready, so the
transport layer must take every verdict.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Verdict bits
     - Field
   * - 11:0
     - queue, as received (also for a malformed doorbell)
   * - 15:12
     - status

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Status
     - Meaning
   * - 0x0
     - accepted, new pending (the queue was not pending)
   * - 0x1
     - accepted and coalesced (the queue was already pending)
   * - 0x8
     - no entry, no valid entry for (queue, peer)
   * - 0x9
     - key mismatch
   * - 0xA
     - domain mismatch
   * - 0xB
     - owner mismatch, the function is not the entry's owning function
   * - 0xC
     - malformed

Bit 15 is set on every rejection. When several checks fail, the first in the
order malformed, no entry, key, domain and owner gives the status.

A doorbell whose handshake is in cycle h and that does not wait at its FIFO
head has its verdict register loaded at the end of cycle h + 7, so
``vrd_valid`` is high in cycle h + 8. Its latency is 7 cycles for every bank,
as the latency run measures, and the limit is 12. A testbench that counts
cycles from the handshake to ``vrd_valid`` subtracts one to report the
latency. A doorbell that waits at its FIFO head (bank contention, a command, a
forced drain slot) is later by the cycles it waits.

The verdict register is loaded 5 cycles after the bank captured the doorbell,
so among doorbells to one bank the cycles of their verdicts give the bank's
order, across ports too.


Scheduler egress
================

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Egress bits
     - Field
   * - 11:0
     - queue
   * - 27:12
     - producer index of the latest accepted doorbell
   * - 31:28
     - function of the latest accepted doorbell
   * - 39:32
     - coalesced count, saturating at 255
   * - 40
     - revoke flag, set when a revoke forced the drain
   * - 63:41
     - zero

A word is transferred at the end of a cycle in which ``egr_valid`` and
``egr_ready`` are high. ``egr_valid`` and ``egr_data`` come from a register.
Once ``egr_valid`` is high it stays high, with ``egr_data`` unchanged, until
the word is taken. Only a reset withdraws a word, from cycle r + 4 (see
Reset). ``egr_valid`` does not wait for ``egr_ready``, and at most one word is
transferred a cycle.

For each queue the accepted doorbells, in the bank's order, form groups. A
group starts with a doorbell whose verdict is 0x0 and holds the doorbells with
verdict 0x1 that follow it up to the next 0x0 or revoke. Each group leaves as
exactly one egress word, whose count is the group's size (saturated at 255)
and whose producer index and function are those of its last doorbell. The
words of one queue leave in the order of their groups. Words of different
queues of one bank keep the bank's take order, and the order among banks is
free. Markers (see Revoke ordering) are never sent.

A bank drains at most one word every two cycles, so the egress rate depends
on how many banks have pending queues (Inkberry-DBC Specification, section
Drain). The egress port never throttles the ingress ports, because pending
doorbells coalesce.


Register port
=============

The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds them until it samples ``reg_ack`` high. ``reg_ack`` is
high for one cycle, and ``reg_rdata`` is valid in that cycle. The block takes
its request from a registered copy of the inputs, so it ignores the request
sampled at the end of the acknowledge cycle. A new request may be raised in the
cycle after the acknowledge. Only one request is outstanding at a time, so
only one command is open in the whole block at a time. A command is open from
the sample that starts it until its acknowledge, and the block accepts no
other register request in that time.

.. list-table::
   :header-rows: 1
   :widths: 8 12 16 64

   * - Addr
     - Name
     - Access
     - Fields
   * - 0x0
     - KEY
     - W, reads 0
     - [31:0] staging key
   * - 0x1
     - QUEUE
     - R/W
     - [11:0] queue, [25:16] peer
   * - 0x2
     - ATTR
     - R/W
     - [7:0] domain, [11:8] function
   * - 0x3
     - COMMAND
     - W, R gives last status
     - [1:0] op: 1 install, 2 revoke, others a bad command
   * - 0x4
     - STATUS
     - R, W1C bit 12
     - [3:0] last command status, [8] KEY staged, [9] QUEUE staged, [10] ATTR
       staged, [12] key mismatch seen, [31:24] ``NUM_BANKS``
   * - 0x5 to 0xF
     -
     - R 0, W ignored
     -

Unused bits read as zero. Every request is acknowledged, including writes that
are ignored. A write to KEY, QUEUE or ATTR sets that register's staged bit.
Reset and every COMMAND write, whatever its op, clear all three staged bits.
They do not clear the register values, which read back until overwritten and
are zero after reset. An install needs all three staged, and a revoke needs
QUEUE staged. The last command status is that of the latest COMMAND write,
rejected ones (0x9, 0xA) included, and is zero after reset.

The acknowledge of a COMMAND write carries the status in ``reg_rdata[3:0]``
and zeros in bits 31:4, and other writes are acknowledged with ``reg_rdata``
zero. A command is checked in the order op, staging and queue range.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Status
     - Meaning
   * - 0x0
     - installed in a free way (the lowest free way of the set)
   * - 0x1
     - installed over the matching entry, key, domain and function replaced
   * - 0x2
     - revoked, the entry existed
   * - 0x3
     - revoked, no entry existed (the flush still takes place)
   * - 0x8
     - set full, nothing changed
   * - 0x9
     - staging incomplete, nothing changed
   * - 0xA
     - bad command (op not 1 or 2, or queue not below ``NUM_BANKS`` x 256),
       nothing changed

STATUS bit 12, key mismatch seen, is set by every verdict with status 0x9 on
any of the four verdict ports. It is cleared by reset and by a write to STATUS
with ``reg_wdata[12]`` high (write 1 to clear). A write with bit 12 low, and
every read, leave it as it is, and no other bit of STATUS is written. A
verdict with status 0x9 in the cycle in which a clearing write is taken keeps
the bit set. A clearing write clears every mismatch of the cycles before the
one in which it is taken, including those after the read that saw the bit
set, so the bit tells the host that at least one mismatch came before the
read. A host that must account for each mismatch reads the transport layer's
verdict log up to the clearing write's acknowledge. In the table below,
cycle v has ``vrd_valid[p]`` high with status 0x9, and cycle m is defined as
for the acknowledge times further down.

.. list-table::
   :header-rows: 1
   :widths: 58 42

   * - Case
     - Bit 12
   * - read of STATUS with m >= v
     - set, acknowledge in m + 2
   * - read of STATUS with m = v - 1
     - as before the verdict
   * - clearing write, verdict in cycle m + 1 (the cycle the write is taken)
     - set from cycle m + 2
   * - clearing write, last verdict in cycle m or earlier
     - clear from cycle m + 2; the next read sees it clear
   * - clearing write, verdict in cycle m + 2
     - set again from cycle m + 3
   * - reset
     - clear from cycle r + 4 until the first mismatch after init; a request
       held through the reset reads it clear

The bit is an internal state with no port of its own: the acknowledge of the
first read that sees a verdict of cycle v is in cycle v + 2 at the earliest,
and that of the first read that sees a clear in cycle m + 5 at the earliest,
since the next request is sampled no earlier than the end of cycle m + 3.

An install is acknowledged when its bank has written the set. A revoke is
acknowledged when its end-of-revoke entry completes at egress (see Revoke
ordering), so its acknowledge can wait for the scheduler without limit. Keys
are never readable.

The times below were measured in simulation of the RTL of commit 2a9537f (keys
and revoke runs, seed 1). The install at m + 8 and the revoke with ``egr_ready``
low are seen in the keys run of the RTL of release 2.1. Cycle m is the cycle at whose end ``reg_req`` is
first sampled high for the request, or the cycle after the previous
acknowledge if the requester raises its next request at once.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Request
     - ``reg_ack`` high in cycle
   * - read, or write of any register but COMMAND
     - m + 2
   * - COMMAND rejected (status 0x9 or 0xA)
     - m + 2
   * - install
     - m + 7, or m + 8 when the bank's input is closed for a forced drain
       slot in cycle m + 2
   * - revoke, queue not pending, no word in any drain buffer, drain stage
       or the egress stage until the acknowledge
     - m + 15, with ``egr_ready`` high or low
   * - revoke, queue pending
     - h + 2, where h is the cycle in which the scheduler takes the flushed
       doorbell


Receive bus
===========

``rx_out_data`` is ``rx_in_data`` of the previous cycle, in every cycle.
``rx_out_valid`` is ``rx_in_valid`` and ``rst_n`` of the previous cycle. A beat
presented in a cycle with ``rst_n`` low is lost, and the beat of the first
cycle with ``rst_n`` high is forwarded. ``rx_out_data`` has no reset value.


Reset
=====

``rst_n`` resets the whole block, which has one clock domain. Keys, queue
state, doorbells and verdicts in flight, egress words not yet transferred and
staged register values are lost. After reset the key table is empty, and every
key must be installed again.

Cycle r is the first cycle with ``rst_n`` low, and cycle q is the first with
``rst_n`` high again. A reset of one cycle (q = r + 1) is enough.

No port accepts a transfer while the logic behind it is in reset.
``ing_ready`` and ``reg_ack`` are low in every cycle from r + 1 until every
bank has finished init, whatever the length of the reset. ``vrd_valid`` and
``egr_valid`` may still be high in the first cycles of a reset, for work
completed before it, and the scheduler may accept such an egress word. A
doorbell whose handshake is at the end of cycle r or earlier may be lost
without a verdict. A revoke whose completion is lost this way is never
acknowledged. Doorbells offered from cycle r + 1 on are taken in cycle
q + 261, when ``ing_ready`` rises, and each gets its verdict. A request held
on the register port through a reset is taken after init and acknowledged in
cycle q + 261, also when it was raised in cycle r - 1, r or r + 1. A COMMAND
write taken then completes with status 0x9, because reset cleared the
staging.

The figures below were measured in simulation of the RTL of both products
(reset and rxbus runs, seed 1).

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 20 34

   * - Output
     - Reset value
     - Stage
     - Reset value from cycle
     - After reset
   * - ``ing_ready[3:0]``
     - 0
     - pin, A and B
     - r + 1
     - high from cycle q + 261, after init
   * - ``reg_ack``
     - 0
     - pin, A and B
     - r + 1
     - first acknowledge in cycle q + 261, for a request already waiting
   * - ``reg_rdata[31:0]``
     - 0
     - C
     - r + 4
     -
   * - ``vrd_valid[3:0]``, ``vrd_data[63:0]``
     - 0
     - C
     - r + 4
     - first verdict 8 cycles after the first handshake
   * - ``egr_valid``, ``egr_data[63:0]``
     - 0
     - C
     - r + 4
     - no word before a doorbell has been accepted
   * - ``rx_out_valid``
     - 0
     - pin
     - r + 1
     - a beat presented in cycle q leaves in cycle q + 1
   * - ``rx_out_data[575:0]``
     - none
     - none
     - no reset
     - always ``rx_in_data`` of the previous cycle

Stage C is asserted in cycle r + 3, so the logic behind the ports is in its
reset state from cycle r + 4, and it is released in cycle q + 3. The top's
registered AND of the banks' ``init_done`` is high from cycle q + 260.

In every run the testbench requires ``vrd_valid``, ``vrd_data``,
``egr_valid``, ``egr_data``, ``reg_ack`` and ``reg_rdata`` at their reset
values from cycle r + 4 until q + 3. The reset run checks the rules above in
mid-traffic and after resets of one, two and three cycles, with an access on
every ingress port and on the register port in the first cycle after each
reset. Doorbells and a register request are also offered in cycles r + 1 and
r + 2 while ``rst_n`` is still low. Only a doorbell transferred at the end of
cycle r or earlier may go without a verdict. Any later ingress handshake
before init ends fails the run, and so does ``reg_ack`` in cycles r + 1 to
q + 260. In one case every port offers a doorbell from cycle r + 1 and a
register request is raised in cycle r - 1, r or r + 1. Each doorbell must be
taken in cycle q + 261 and answered, and the request must be acknowledged in
cycle q + 261.


Ordering and conflicts
======================

The bank serializes its work in the order in which its input register
captures it, one operation a cycle. Every outcome below is the result of that
order, and where the order is free the results are consistent with one of the
possible orders.

Two doorbells to one queue
   Both go to the same bank. On one port they keep their order. From
   different ports the order is free, and the bank's round-robin arbiter
   decides it. The first in the bank's order sees the queue as it was, and the
   second sees the first's update, so if the queue was not pending they get
   0x0 and 0x1 in the bank's order. The egress word carries the producer
   index of the later one in the bank's order, which need not be the larger.

Two doorbells to one queue-state word
   Queues with local numbers 2k and 2k + 1 share a word. Each update keeps the
   other half, at any spacing, including back-to-back and two cycles apart.
   The results are those of the bank's order.

A doorbell against the install or revoke of its entry
   A doorbell captured by the bank before the command is checked against the
   table before it, and one captured after the command against the table
   after it. A doorbell never sees a partly written set. Let cycle m be the
   cycle that starts the COMMAND write (section Register port), cycle a the
   cycle of its ``reg_ack``, and let a doorbell of the command's (queue, peer)
   have its handshake in cycle h and ``vrd_valid`` in cycle v. The outcome
   is as follows, and the testbench checks this rule.

   * If v is m or earlier, the doorbell is checked against the table before
     the command.
   * If h is a or later, or v is later than a, it is checked against the
     table after the command.
   * Otherwise the order is free, and the verdict shows which side the
     doorbell fell on.

   The design orders more tightly than this rule. Its command reaches the
   bank's arbiter in cycle m + 2 and wins over doorbells there, so a doorbell
   to that bank with its handshake at the end of cycle m or later is checked
   after the command, and one with ``vrd_valid`` by cycle m + 7 was checked
   before it. A doorbell that the bank accepted before a revoke leaves at
   egress before ``reg_ack``. One checked after a revoke of its (queue, peer)
   gets 0x8.

Two ports to one bank
   The bank takes one request a cycle. Its arbiter gives the register
   command priority and serves the four FIFO heads by round robin, so at
   most three doorbells of other ports are granted ahead of a waiting head.
   The loser waits at its FIFO head, and the doorbells behind it on that port
   wait too.

A drain take against a lookup
   A take and a lookup never share a cycle, because a take uses only a cycle
   with no request. A lookup before the take in the bank's order is included
   in the taken word. A lookup after it finds the queue not pending and gets
   0x0, even while the taken word is still in the bank.

A revoke under scheduler back-pressure
   The flush waits for a drain credit, lookups of every queue go on, and
   ``reg_ack`` waits until the scheduler has accepted every word that the
   revoke's bank queued before the end-of-revoke entry, and the flushed
   doorbell if there is one. A marker completes the revoke only as the oldest
   entry of the egress stage, so a doorbell of the queue taken earlier and
   waiting in the egress stage is accepted before ``reg_ack``. Ingress and
   verdicts continue, and pending queues coalesce. The register port accepts
   no other request until the acknowledge.

A command under traffic
   A command enters its bank ahead of waiting doorbells, and the bank then
   takes no request for two cycles. Doorbells of that bank wait at their FIFO
   heads for up to three cycles, and their verdicts are later by as much. The
   verdict order of every port is kept, and the ingress ports stay ready while
   their credits last. Other banks are not affected.

Reset between staging writes and a command
   Reset clears the staged bits. A COMMAND write after the reset completes with
   0x9 and changes nothing, so staging written before the reset is never
   installed. A command in flight when reset starts is not acknowledged, and
   init clears the table it may have written.


Revoke ordering
===============

A revoke invalidates the entry of its (queue, peer), if there is one, and then
flushes the queue. The flush pushes exactly one end-of-revoke entry into the
bank's drain path. If the queue is pending, the entry is its coalesced
doorbell with the revoke flag, which completes the revoke when the scheduler
accepts it. Otherwise the entry is a marker, which is never sent on
``egr_valid`` and completes the revoke when it is the oldest entry of the
egress stage. The acknowledge status is 0x2 or 0x3 by whether the entry
existed, and a flush takes place in both cases. The acknowledge times are
given in section Register port.

After ``reg_ack`` no egress word carries a doorbell of the queue that was
checked before the revoke. The flush covers every pending doorbell of the
queue, including those of other peers whose entries remain.


Bank partition
==============

``dbc_bank`` is routed once and placed 12 times in the 12-bank block. Its 169
pins are all on its spine edge.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - reset from the top's stage B, registered once more inside
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, clock gate test enable
   * - ``scan_in``
     - in
     - 1
     - scan chain input
   * - ``scan_out``
     - out
     - 1
     - scan chain output, tied low in the RTL
   * - ``req_valid``
     - in
     - 1
     - request from the bank's 4:1 multiplexer
   * - ``req_command``
     - in
     - 1
     - 1 register command, 0 doorbell
   * - ``req_op``
     - in
     - 2
     - command op, 1 install, 2 revoke
   * - ``req_malformed``
     - in
     - 1
     - doorbell is malformed
   * - ``req_port``
     - in
     - 2
     - ingress port of the doorbell
   * - ``req_queue``
     - in
     - 12
     - full queue number, returned in the verdict
   * - ``req_qlocal``
     - in
     - 8
     - local queue number, ``req_queue / NUM_BANKS``
   * - ``req_peer``
     - in
     - 10
     - peer
   * - ``req_domain``
     - in
     - 8
     - domain
   * - ``req_function``
     - in
     - 4
     - function
   * - ``req_key``
     - in
     - 32
     - key
   * - ``req_pidx``
     - in
     - 16
     - producer index
   * - ``req_ready``
     - out
     - 1
     - ready, from a register
   * - ``vrd_valid``
     - out
     - 1
     - verdict valid, from the cycle-5 register
   * - ``vrd_port``
     - out
     - 2
     - port of the verdict
   * - ``vrd_data``
     - out
     - 16
     - queue and status, as at the top
   * - ``cmd_done``
     - out
     - 1
     - install completed, high for one cycle
   * - ``cmd_status``
     - out
     - 4
     - install status, 0x0, 0x1 or 0x8
   * - ``drn_valid``
     - out
     - 1
     - drain buffer head valid
   * - ``drn_data``
     - out
     - 39
     - [7:0] ``qlocal``, [23:8] producer index, [27:24] function, [35:28]
       count, [36] revoke flag, [37] marker, [38] entry existed
   * - ``drn_ready``
     - in
     - 1
     - from the top's first drain stage, from a register there
   * - ``init_done``
     - out
     - 1
     - init finished, from a register

A request is captured at the end of a cycle with ``req_valid`` and
``req_ready`` high. ``req_ready`` is low during reset and init, in the two
cycles after a command is captured, and for one cycle when a waiting take or
flush forces a slot after 16 consecutive captures. The bank takes a new
command only after the previous one has completed, because the register port
keeps one command open at a time. A doorbell captured at the end of cycle T
has ``vrd_valid`` high in cycle T + 4, and an install has ``cmd_done`` high in
cycle T + 4. A revoke gives no ``cmd_done``, and its completion comes from
egress. A drain entry is popped at the end of a cycle with ``drn_valid`` and
``drn_ready`` high. The top forms the queue of a drain entry as ``qlocal`` x
``NUM_BANKS`` plus the bank number.

The top computes ``req_qlocal`` for a doorbell after the ingress register and
for a command in the register port, so the bank does not divide by
``NUM_BANKS``. The bank uses ``req_qlocal`` for the set index, the tag, the
queue-state address, the pending flag and the drain entry, and ``req_queue``
only for the verdict. A malformed doorbell therefore returns its queue as
received, even when it is not below ``NUM_BANKS`` x 256, and its
``req_qlocal`` is not used.

Let cycle b be the first cycle with the bank's ``rst_n`` low, and cycle c the
first with it high again. ``req_ready`` takes its reset straight from the
pin and is low from cycle b + 1. ``init_done``, ``vrd_valid``, ``cmd_done``
and ``drn_valid`` are low from cycle b + 2. Init writes key set k and state
word k mod 128 at the end of cycle c + 1 + k, for k from 0 to 255, and
``init_done`` and ``req_ready`` are high from cycle c + 257. At the top the
bank's ``rst_n`` follows the block's ``rst_n`` by two cycles.


16-bank derivative
==================

The derivative has 16 banks. Its ports, field formats, verdict and command
status codes, register map and protocols are those of the 12-bank block, the
key mismatch alarm included. The cycle counts of sections Verdicts, Register
port and Reset hold for it too, because the bank count adds no register to
any of those paths, and a verdict takes 7 cycles in each of the 16 banks. The
times given in sections Verdicts and Register port were measured in
simulation of the 12-bank RTL, and those of section Reset in simulation of
both. The following differ.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - 12-bank block
     - 16-bank derivative
   * - ``NUM_BANKS``, STATUS bits 31:24
     - 12 (0x0C)
     - 16 (0x10)
   * - queues
     - 0 to 3,071
     - 0 to 4,095
   * - bank and local number of queue q
     - q mod 12, q / 12
     - q mod 16 (``q[3:0]``), q / 16 (``q[11:4]``)
   * - queues of bank b
     - b, b + 12, ... b + 3,060
     - b, b + 16, ... b + 4,080
   * - malformed doorbell, verdict 0xC
     - a reserved bit set, or queue 3,072 or above
     - a reserved bit set
   * - COMMAND status 0xA
     - op not 1 or 2, or queue 3,072 or above
     - op not 1 or 2
   * - scan ports
     - ``scan_in[19:0]``, ``scan_out[19:0]``
     - ``scan_in[23:0]``, ``scan_out[23:0]``
   * - scan chains
     - 0 to 11 through one bank each, 12 to 19 through the top
     - 0 to 15 through one bank each, 16 to 23 through the top
   * - bank partition
     - ``dbc_bank``, instances ``g_bank[0]`` to ``g_bank[11]``
     - ``dbc_bank16`` (module ``dbc_bank``), instances ``g_bank[0]`` to
       ``g_bank[15]``
   * - ``req_qlocal`` at a bank's pins
     - ``req_queue / 12``
     - ``req_queue / 16``
   * - queue of a drain entry at the top
     - ``qlocal`` x 12 + bank
     - ``qlocal`` x 16 + bank

Every 12-bit queue exists in the derivative, so a doorbell is malformed only
when one of its reserved bits 127:82 is set, and it then gets status 0xC as in
the 12-bank block. The queue range check of a command cannot fail, and status
0xA means a bad op. A doorbell to queue 4,095 is checked in bank 15 under the
local number 255.

STATUS bits 31:24 hold ``NUM_BANKS`` in both products, so software can read
the bank count, and with it the range of queues, from the block itself.

``scan_in[b]`` and ``scan_out[b]`` of b from 0 to 15 are the ends of the chain
through bank b, and bits 16 to 23 those of the top's chains. The shift mode
and its budgets are those of the 12-bank block. The scan ports stand on the
south edge under the bank columns: column c holds the ports of chains c, c + 8
and 16 + c (Inkberry-DBC Chip Integration, section 16-bank derivative).

The top's registered AND covers the ``init_done`` of all 16 banks, and every
bank runs the same init sweep of 256 cycles, so ``ing_ready`` rises in cycle
q + 261 as in the 12-bank block. ``dbc_bank16`` has the ports and pins of
``dbc_bank`` (section Bank partition). Its port budgets are given in the
Inkberry-DBC Specification, section 16-bank derivative.

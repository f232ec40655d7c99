Wakarusa-TXS interface
======================

Wakarusa-TXS takes work requests from the queue-fetch block on the west edge, sends one
descriptor per packet east, takes coalesced ACKs from the receive pipeline on the north edge and
returns message completions and configuration read-back on the north edge. Everything here is
what a testbench sees at the ports and through the configuration registers. The pipeline that
produces it is described in the plan.

Ports
-----

Every stream is valid/ready and transfers in a cycle where both are high. A source may raise
valid in any cycle and must then hold valid and data unchanged until the transfer. The block
follows the same rule on its outputs. On ``wr_*`` the sender may, while ``wr_ready`` is low,
replace a message that it presents with a configuration operation or a request of kind 3, which it
then holds until the transfer. The replaced message has not been accepted. Every input is captured
in a flop and every output comes from a flop.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.25 ns
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - Synchronous reset of the core domain, active low
   * - ``rx_clk``
     - in
     - 1
     -
     - ACK input clock, 1.6 ns or slower, asynchronous to ``core_clk``
   * - ``rx_rst_n``
     - in
     - 1
     - rx_clk
     - Synchronous reset of the ACK input side, active low
   * - ``wr_valid``, ``wr_ready``
     - in, out
     - 1
     - core_clk
     - Work request handshake
   * - ``wr_data``
     - in
     - 256
     - core_clk
     - Work request (message, configuration write or configuration read)
   * - ``desc_valid``, ``desc_ready``
     - out, in
     - 1
     - core_clk
     - Descriptor handshake
   * - ``desc_data``
     - out
     - 128
     - core_clk
     - Packet descriptor
   * - ``ack_valid``, ``ack_ready``
     - in, out
     - 1
     - rx_clk
     - ACK handshake
   * - ``ack_data``
     - in
     - 128
     - rx_clk
     - Coalesced ACK
   * - ``cpl_valid``, ``cpl_ready``
     - out, in
     - 1
     - core_clk
     - Completion handshake
   * - ``cpl_data``
     - out
     - 64
     - core_clk
     - Message completion or configuration read-back
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - both
     - Scan chains. Before scan stitching ``scan_out`` is driven low.

Work request format
-------------------

Bits ``[1:0]`` of ``wr_data`` give the kind. Bits not listed are ignored.

.. list-table:: Message (kind 0)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[1:0]``
     - kind
     - 0
   * - ``[11:2]``
     - qp
     - Queue pair, 0 to 1023
   * - ``[15:12]``
     - opcode
     - Copied to every descriptor of the message and to its completion
   * - ``[21:16]``
     - flags
     - Copied to every descriptor of the message
   * - ``[45:22]``
     - length
     - Message length in bytes
   * - ``[77:46]``
     - handle
     - Copied to every descriptor of the message
   * - ``[255:78]``
     - reserved
     - The rest of the work queue element, for the packet builder, ignored here

.. list-table:: Configuration write (kind 1) and read (kind 2)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[1:0]``
     - kind
     - 1 for a write, 2 for a read
   * - ``[17:2]``
     - address
     - Register address
   * - ``[49:18]``
     - data
     - Write data, ignored by a read

A work request of kind 3 is dropped and counts in ``BAD_REQUEST``.

Accepted work requests wait in the input buffer, messages in three entries and configuration
operations and requests of kind 3 in three entries of their own. A message is taken only while
both kinds have a free entry and fewer than 256 messages are in flight (Completions). An operation
needs no in-flight room and no message entry. Presented while ``wr_ready`` is low, it raises
``wr_ready`` in the next cycle if an operation entry is free, and it transfers then. While the oldest message waits for a free
message-table entry, the operations accepted after it are decoded ahead of it, in their own order
(Configuration registers).

A message of length ``L`` bytes at MTU ``M`` has ``N = max(1, ceil(L / M))`` packets. Every packet
but the last carries ``M`` bytes, and the last carries ``L - (N - 1) * M`` bytes (0 for a message of
length 0). The MTU is the value of the ``MTU`` register when the message is accepted, so a change
of the MTU affects only messages accepted after the write. The longest message at the smallest
MTU (2^24 - 1 bytes at 512) has 32,768 packets, so packet counts always fit in 16 bits.

Descriptor format
-----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[9:0]``
     - qp
     - Queue pair
   * - ``[33:10]``
     - psn
     - Packet sequence number
   * - ``[38:34]``
     - path
     - Chosen path, below ``NUM_PATHS``
   * - ``[54:39]``
     - msn
     - Message sequence number of the packet's message
   * - ``[58:55]``
     - opcode
     - From the work request
   * - ``[59]``
     - first
     - First packet of the message
   * - ``[60]``
     - last
     - Last packet of the message
   * - ``[73:61]``
     - length
     - Payload bytes of this packet, 0 to 4096
   * - ``[89:74]``
     - index
     - Packet number within the message, from 0
   * - ``[95:90]``
     - flags
     - From the work request
   * - ``[127:96]``
     - handle
     - From the work request

ACK format
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[9:0]``
     - qp
     - Queue pair
   * - ``[33:10]``
     - cumulative
     - Every PSN below this one has been received
   * - ``[65:34]``
     - selective
     - Bit ``i`` set: PSN ``cumulative + 1 + i`` has been received
   * - ``[70:66]``
     - path
     - Path of the packet that caused the ACK
   * - ``[71]``
     - ecn
     - Congestion experienced on that path
   * - ``[87:72]``
     - delay
     - Path delay sample, in arbitrary units
   * - ``[127:88]``
     - reserved
     - Ignored

Completion format
-----------------

Bits ``[1:0]`` give the type. Bits that a type does not use are 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Message completion (type 0 done, type 1 flushed)
     - Read-back (type 2)
   * - ``[1:0]``
     - type
     - 2
   * - ``[11:2]``
     - qp
     - address ``[9:0]``
   * - ``[17:12]``
     - msn ``[5:0]``
     - address ``[15:10]``
   * - ``[27:18]``
     - msn ``[15:6]``
     - 0
   * - ``[31:28]``
     - opcode
     - 0
   * - ``[63:32]``
     - 0
     - read data

Packets, PSNs and the window
----------------------------

Messages of one QP are sent in the order they were accepted, and the packets of a message in
order. The first packet of a QP's first message after the QP is enabled carries the PSN given by
the enable, and every later packet of the QP the next PSN, modulo 2^24. The MSN of a QP starts at
0 when it is enabled and counts its messages, flushed ones included, modulo 2^16. Packets of
different QPs may be interleaved in any order.

Each QP has a base PSN, the lowest PSN not yet acknowledged, and a congestion window ``cwnd``
of 1 to 64 packets. A packet with PSN ``p`` is sent only when ``(p - base) mod 2^24`` is below
``min(cwnd, WINDOW_LIMIT)``, using the base and window at the time of the check. A packet that
fails the check waits, and every later packet of its QP waits with it, until an ACK moves the
QP's base or window. Packets of other QPs are not held up.

With no window stall, no bank conflict, ``desc_ready`` high and no packet of another message
waiting, a work request accepted in cycle ``t`` gives ``desc_valid`` for its first packet by cycle
``t + 9``. Otherwise the message takes its round-robin turn among the messages with packets to
send. The block sends one descriptor in every cycle while it has packets to send. One QP can send
packets in consecutive cycles. On an idle block, with every packet accepted before sent and no ACK
in progress, the first packet of a message accepted in cycle ``t`` has ``desc_valid`` in cycle ``t
+ 7`` exactly.

The check is made after the packet has been issued, so a packet that fails it leaves a cycle
without a descriptor, and so does every later packet of its QP issued in the three cycles after
it. With ``desc_ready`` high and no bank conflict, the cycles without a descriptor that one failed
check causes therefore lie within four consecutive cycles, starting with that of the failing
packet. Other QPs lose no further cycle to it.

ACK processing
--------------

ACKs are processed one at a time in the order they were accepted on ``ack_data``. For each
ACK, with ``base`` and ``cwnd`` the QP's state before it and ``d = (cumulative - base) mod 2^24``
read as a signed number:

1. If the QP is disabled, the ACK is dropped and counts in ``ACK_DROP_DISABLED``.
2. If ``d`` is below 0 or above 64, the ACK is dropped and counts in ``ACK_DROP_RANGE``.
   A duplicate of an ACK already processed has ``d = 0`` and is processed again. It moves
   nothing and clears no bit twice.
3. Otherwise every outstanding PSN below ``cumulative``, and every PSN ``cumulative + 1 + i``
   whose selective bit ``i`` is set and which lies below ``base + 64``, is acknowledged, and
   the base becomes ``cumulative``.
4. The congestion window changes only when the base moves. Let ``k`` be the smallest number with
   ``2^k >= cwnd``. When ``base >> k`` changes, the ACK has acknowledged a window: without ECN
   ``cwnd`` grows by 1, up to 64, and with ECN it halves, rounded down and at least 1. ECN on an
   ACK that does not cross such a boundary has no effect on ``cwnd``, so the window halves at most
   once per window.
5. The ACK's path, whatever the ACK's outcome in steps 1 to 3, moves that path's congestion level
   by one (up with ECN, down without, within 0 to 7) and its delay estimate ``e`` to
   ``e + (delay - e) / 8``, rounded towards minus infinity. Path fields of ``NUM_PATHS`` and
   above are ignored.

An ACK whose cumulative PSN passes the QP's next PSN acknowledges packets that were never sent.
The QP then enters the error state at its next window check, and the event counts in
``QP_ERROR``. A message that is only partly sent when its QP enters the error state completes with
type 1, even when the faulty ACK passed its last PSN.

An ACK that finds the ACK queue empty leaves the synchroniser, the core side of the queue, at most
8 core cycles after its transfer. With no bank conflict, a window check uses its new base and window
at most 6 core cycles after that. The bounds in this paragraph hold at an ``rx_clk`` of 1.6 ns,
when the ACK queue is empty, no ACK waits for a bank and no configuration operation is under way.
A burst of ACKs that each wait for a bank, or a configuration operation that drains the pipelines,
delays the later ACKs of the burst by a few cycles each. Seen at the ports, a QP that waits only for
the window sends its next packet with ``desc_valid`` at most 17 core cycles after the transfer of
the ACK that opens the window.

Completions
-----------

A message completes when the base of its QP passes its last PSN. Completions of one QP leave in
MSN order. Completions of different QPs, and read-back responses relative to completions, may
leave in any order. Read-back responses leave in the order of their reads. At most 256 messages
lie between acceptance and the transfer of their completions, so no message is taken while 256
are in flight. A message holds one of the 256 entries of the completion ring until its completion
enters the completion output queue. Any released entry is reused, and the ring frees an entry
before its completion leaves, so every message in flight finds one. A message that waits for its
ACK therefore holds only its own entry, and the other QPs go on. A message whose packets wait for
the window keeps its place.

Messages not yet issued wait in a message table of 32 entries. The queue-fetch block must keep the
messages of each QP that are not yet completed (accepted on ``wr_*`` and not yet returned on
``cpl_*``) below 32, so that one QP whose packets wait for the window cannot fill the table.
Several QPs whose ACKs have stopped can still fill the table, or hold 256 messages in flight
together. New messages then wait, but a ``QP_CONTROL`` write that disables one of those QPs is
still taken (Work request format). Its flush frees the QP's table entries and completes its
messages, and the other QPs go on.

A message of a QP that is disabled or in the error state is flushed: it sends no further
descriptor and completes with type 1 in MSN order. Its completion transfers only after every
descriptor of the message has transferred, so a descriptor that waits in the output queue while
``desc_ready`` is low holds the completion back. Messages of a QP in the error state keep being
flushed until a ``QP_CONTROL`` write.

Spraying
--------

Each path ``p`` below ``NUM_PATHS`` has a weight ``w`` (``PATH_WEIGHT``), a congestion level ``L``
of 0 to 7 and a credit of 0 to 255, weight 1, level and credit 0 after reset. A path is eligible
when its weight is not 0. For every packet, if no eligible path has a credit above zero, every
eligible path first gains ``max(1, w >> L)``. The packet then goes to the eligible path with the
largest credit, the lowest number on a tie, and that credit drops by one.
Over a long run each path therefore carries a share of the packets close to ``max(1, w >> L)``
over the sum of those values. When every weight is 0, every packet goes to path 0.

A weight of 0 makes its path ineligible from the write on, and the path keeps its credit. Other
weights and congestion levels take effect at the next refill. The ACK's path field changes only
that path's congestion level and delay estimate, never a credit.

Configuration registers
-----------------------

Reads of an address that is not listed return 0, and writes to it are ignored. Every field not
listed reads 0. A configuration operation takes effect before any work request accepted after it,
and after every work request accepted before it, except messages that still wait in the input
buffer for a free message-table entry when the operation is decoded. Those messages are decoded
after the operation. Each keeps the MTU of its acceptance, and one that a ``QP_CONTROL`` write of
its QP passed is flushed after the write (see below). On an idle block an operation delays only a
message accepted in the very next cycle, whose first packet then has ``desc_valid`` in cycle
``t + 8`` instead of ``t + 7``. While packets wait, a run of n reads and writes back to back costs
6 + n descriptor cycles, because it drains both pipelines first. A request of kind 3 delays
nothing.

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 54

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000 + p
     - ``PATH_WEIGHT[p]``
     - RW
     - ``[7:0]`` weight, 1 after reset for every path below ``NUM_PATHS``
   * - 0x0040 + p
     - ``PATH_STATE[p]``
     - RO
     - ``[2:0]`` congestion level, ``[15:8]`` credit, ``[31:16]`` delay estimate
   * - 0x0080 + p
     - ``PATH_PACKETS[p]``
     - RO
     - ``[31:0]`` descriptors sent on path ``p``, modulo 2^32
   * - 0x0100
     - ``WINDOW_LIMIT``
     - RW
     - ``[6:0]`` 1 to 64, 64 after reset. Bits [6:0] of the write data are taken, and a value
       outside 1 to 64 stores the nearest of the two.
   * - 0x0101
     - ``MTU``
     - RW
     - ``[1:0]`` 0: 512, 1: 1024, 2: 2048, 3: 4096 bytes. 3 after reset.
   * - 0x0102
     - ``CWND_INIT``
     - RW
     - ``[6:0]`` congestion window given by an enable, 1 to 64, 16 after reset. Bits [6:0] of
       the write data are taken, and a value outside 1 to 64 stores the nearest of the two.
   * - 0x0110
     - ``BAD_REQUEST``
     - RO
     - ``[31:0]`` work requests of kind 3
   * - 0x0111
     - ``ACK_DROP_DISABLED``
     - RO
     - ``[31:0]`` ACKs dropped for a disabled QP
   * - 0x0112
     - ``ACK_DROP_RANGE``
     - RO
     - ``[31:0]`` ACKs dropped for a cumulative PSN out of range
   * - 0x0113
     - ``QP_ERROR``
     - RO
     - ``[31:0]`` QPs put in the error state
   * - 0x0114
     - ``FLUSHED``
     - RO
     - ``[31:0]`` messages completed with type 1
   * - 0x0115
     - ``DESCRIPTORS``
     - RO
     - ``[31:0]`` descriptors sent
   * - 0x2000 + 8q
     - ``QP_CONTROL[q]``
     - W
     - ``[0]`` enable, ``[24:1]`` first PSN. Reads return ``QP_CONTEXT_LOW[q]``.
   * - 0x2000 + 8q
     - ``QP_CONTEXT_LOW[q]``
     - RO
     - ``[23:0]`` next PSN, ``[24]`` enabled, ``[25]`` error
   * - 0x2000 + 8q + 1
     - ``QP_CONTEXT_HIGH[q]``
     - RO
     - ``[15:0]`` MSN of the next message to start (messages started or flushed since the
       enable, modulo 2^16), ``[31:16]`` packets left in the current message
   * - 0x2000 + 8q + 2
     - ``QP_BASE[q]``
     - RO
     - ``[23:0]`` base PSN, ``[30:24]`` congestion window, ``[31]`` enabled
   * - 0x2000 + 8q + 3
     - ``QP_OUTSTANDING_LOW[q]``
     - RO
     - ``[31:0]`` outstanding bits of PSNs 0 to 31 modulo 64
   * - 0x2000 + 8q + 4
     - ``QP_OUTSTANDING_HIGH[q]``
     - RO
     - ``[31:0]`` outstanding bits of PSNs 32 to 63 modulo 64

The counters count from 0 after a core reset and wrap at 2^32. Counters are not written by
configuration writes. ``DESCRIPTORS`` and ``PATH_PACKETS`` count a descriptor as it enters the
eight-entry output queue, so they can run up to eight ahead of ``desc_*``. ``FLUSHED`` counts a
completion as it transfers. A read can miss an event of the two cycles before its own transfer.

A ``QP_CONTROL`` write first flushes every message of the QP that has not completed, in MSN
order, as type 1 completions. It then sets the QP's next PSN and base to the first PSN, its MSN
and packets left to 0, its error flag to 0, its congestion window to ``CWND_INIT``, its
outstanding bits to 0 and its enable to bit 0. Messages accepted after the write see the new
state. A write with enable 0 disables the QP, and the first PSN is still stored. A message of the
QP that the write passed in the input buffer is flushed as well, after the write has taken effect.
It counts as a message after the write, so the first such message completes with type 1 and MSN 0.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two packets of one QP in consecutive cycles
     - Consecutive PSNs, with no gap in the descriptor stream
   * - A packet and an ACK of one QP in the same cycle
     - Either order is allowed. The window check sees the ACK's base no later than 6 cycles after
       the ACK leaves the synchroniser.
   * - Two ACKs of one QP back to back
     - Processed in arrival order. The second sees the first's base and window.
   * - A window read and an ACK of the same base word (two QPs share one word)
     - Both proceed, neither is lost
   * - A packet and an ACK of QPs on the same context, base or bitmap bank
     - Both proceed. The ACK may wait at most two cycles, then the window unit gives up one cycle.
   * - A check that fails in the cycle an ACK moves the same QP's base
     - The QP is not left waiting: it sends again once the base allows it
   * - A configuration operation while packets or ACKs are in flight
     - Takes effect as a whole between two packets and between two ACKs
   * - A read-back and completions
     - Order is free between them. Read-backs keep their own order.
   * - Work requests while 256 messages are in flight or the message table is full
     - Messages wait, and ``wr_ready`` stays low for them once three messages wait in the input
       buffer. A configuration operation or a request of kind 3 is still taken while an operation
       entry is free, and it is decoded ahead of the messages that wait for the table. Nothing is
       lost.
   * - ``desc_ready`` or ``cpl_ready`` low for any time
     - Nothing is lost or duplicated. The block stops sending and resumes in order.

Resets
------

Both resets are synchronous and active low, one for each clock domain. No port accepts a
transfer while the logic behind it is in reset.

A core reset clears all core state, including the output queues and the counters, restores every
register to its reset value and then clears all twenty memories in 128 cycles. Every QP is disabled
after that. A core reset alone can be as short as one ``core_clk`` cycle. ``wr_ready`` stays low
during the reset and the 128 cycles and rises in the cycle after them. A rising edge of
``core_clk`` that samples ``core_rst_n`` low transfers nothing on ``wr_*``, even when ``wr_ready``
is still high from the cycle before, and the sender must treat that edge as no transfer.
``desc_valid`` and ``cpl_valid`` are low from the cycle after that edge, and a descriptor or
completion that transfers on the edge itself counts as sent. Descriptors and completions not yet
sent are lost. ``ack_ready`` falls within one core_clk cycle and three rx_clk cycles of the first
core_clk edge that samples ``core_rst_n`` low, and every ACK accepted before it falls is discarded.
It stays low until the ACK queue between the two clock domains has been flushed, and the core side
processes no ACK during the 128 cycles after a core reset. An ACK discarded so is recovered by the
next cumulative ACK of the same QP.

An rx reset alone clears only ``ack_ready`` and the ACK input registers. It discards no ACK: every
ACK accepted before the rx reset, whether in the ACK queue or in the input registers, is processed
normally. A rising edge of ``rx_clk`` that samples ``rx_rst_n`` low transfers nothing, even when
``ack_ready`` is still high from the cycle before. ``ack_ready`` is low while ``rx_rst_n`` is low
and rises at the first edge that samples ``rx_rst_n`` high, unless a flush after a core reset is
still under way or the queue is full. Packets, messages and completions of the core domain go on.

When both resets overlap, the outcome is that of a core reset. After both resets end, the first ACK
that is accepted is processed normally.

Wakarusa-TXS protocol models
============================

Two Murphi models check the transmit protocol of the block. The message model follows work
requests, descriptors, ACKs and completions as whole messages between the block, the network and
the receiver, with every rule one atomic step. The pipeline model is cycle accurate: one rule
firing is one core cycle of the pick, C2 to C5, A1 to A4 and the completion unit, with the
context, base and bitmap macros, the write history, the bank arbitration, parking and the
completion buffer. Both are written at the smallest size at which requests collide, two QPs and a
3-bit PSN space that wraps, and both run under ``make model``.

``make model`` (the fragment ``models/model.mk``) translates each model with rumur, compiles the
generated C with ``cc -O2 -mcx16`` and runs it on four threads, with every output under
``build/model/``. It then runs the pipeline model a second time with the two QPs on one base word,
and finally eleven bad variants. A bad variant turns off one rule of a model through a switch
constant near the top of the file, and ``make`` requires the checker to fail with the error that
the missing rule should cause. A missing tool, an unchanged variant, a time-out or an unexpected
result fails the target.

Message model
-------------

``models/message_protocol.m`` has one rule for each step a message can take: ingress admits a
work request when a table entry and a completion reservation are free, the window unit sends one
packet of a QP's oldest message when the window check passes, the network delivers descriptors in
any order, the receiver acknowledges, and the network delays, reorders, duplicates or loses ACKs
before the ack unit takes them. The completion unit releases any done entry that has no older
entry of its QP, in any order across QPs. The receiver
keeps its cumulative PSN and the PSNs received above it, and each of its ACKs is a snapshot of
them, so stale and out-of-order ACKs arise from reordering alone.

The congestion window follows the rule of the interface specification (section ACK processing): it
changes only when ``base >> k`` changes, grows by one without ECN and halves with it, within 1 and
3 (the model's 64). ECN is a free choice on every ACK. One configuration write may lower or
raise ``WINDOW_LIMIT`` at any time. One ACK from before a reset may arrive at any time with a
cumulative PSN outside the range from the base to the next PSN. It stands for the stale ACK of
design review case R7 and is the only way into the error state.

.. list-table:: Sizes of the message model
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - QPs
     - 1,024
     - 2, symmetric
   * - PSN
     - 24 bits
     - 3 bits, starting at 6 so that the third packet wraps
   * - Window limit, congestion window
     - 1 to 64
     - 1 to 3, congestion window starts at 2
   * - Outstanding bitmap
     - 64 bits
     - 4 bits
   * - Selective mask
     - 32 PSNs
     - 1 PSN
   * - Last PSN in a completion entry
     - low 8 bits
     - all 3 bits
   * - Messages
     - unbounded, 1 to 32,768 packets
     - 3 in a run, 1 or 2 packets each
   * - Message table, completion buffer
     - 32, 256
     - 2, 2
   * - ACKs in the network
     - unbounded
     - 2 per QP, one duplicate and one loss in a run

A descriptor that the receiver does not expect (a PSN outside its window, or one it already has),
an ACK that acknowledges a PSN never sent, and a completion out of MSN order are errors, as are the
invariants below.

- Ownership: an outstanding bit is set only for a PSN between the base and the next PSN, and no
  PSN is sent twice.
- Data: a message is done only when the receiver holds all its packets.
- Order: messages of a QP are sent in arrival order, their completion entries are in MSN order,
  and completions of a QP leave in MSN order.
- Deadlock: every message completes. Every loop of the state graph is cut, because work requests,
  duplicates, losses and configuration writes are counted, and the receiver repeats an ACK only
  while the sender lags it and no ACK of the QP is on its way. A state with no rule enabled before
  every message has completed is then a deadlock, and rumur reports it (``--deadlock-detection
  stuck``).

Pipeline model
--------------

``models/pipeline.m`` follows the stage table of the plan (sections Core pipeline and ACK
pipeline). In each cycle the pick chooses one eligible message, the packet in C2 addresses the
context and base macros, C4 overlays the newest write on the read data and checks the window, and
C5 writes the context and the outstanding bit and updates the completion entry. On the ACK side A1
addresses the base macro, A3 overlays the newest base, builds the clear mask from the base, the
cumulative PSN and the selective bit and computes the new base and window, and A4 writes base and
bitmap with their masks and broadcasts. The ack unit does not read the bitmap. A macro read in the
cycle of a write to the same word returns unknown data for the whole word (rumur's undefined
value), so a missing bypass shows up as a read of an undefined value where the data is used.

The plan splits the overlay between C3 (history and the incoming write) and C4 (the context that
C5 is writing). The model applies the same writes at C4, which sees exactly the same values. The
history holds the writes of the last four cycles. Because the newest entry for a word always equals
what the macro holds by then, an entry in the model keeps only which word was written, and the
value comes from the macro.

The environment chooses in each cycle whether the pick takes a message and which one, whether a
message enters the table, and whether an ACK leaves the synchroniser. An ACK acknowledges only
PSNs that have passed C5 in an earlier cycle, so the network takes no time at all, which is
tighter than the block will ever see. It is either news (a higher cumulative PSN or a new selective
bit) or one replay of something said before, which covers duplicate, stale and reordered ACKs.
ECN is left out, so the congestion window grows from 1 to 2 and stays there.

.. list-table:: Sizes of the pipeline model
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - QPs
     - 1,024
     - 2, symmetric. QPs 0 and 8 (one base bank, one bitmap bank, different rows), and in a second
       run QPs 0 and 1 (one base word)
   * - PSN
     - 24 bits
     - 3 bits, starting at 6
   * - Window limit, congestion window
     - 1 to 64
     - 2, congestion window 1 to 2
   * - Outstanding bitmap, selective mask
     - 64, 32
     - 2, 1
   * - Write history
     - 4 cycles
     - 4 cycles
   * - ACK wait before C2 stalls
     - 2 cycles
     - 2 cycles
   * - Messages
     - unbounded
     - 3 in a run, 1 or 2 packets each
   * - Message table, completion buffer
     - 32, 256
     - 2, 2
   * - Replayed ACKs
     - unbounded
     - 1 in a run

The model checks the following.

- Ownership: C5 writes the PSN that the context holds, so no PSN is given twice or skipped. C5
  sets only a clear outstanding bit, A4 clears only bits of PSNs that its ACK acknowledges, and a
  set and a clear never meet on one bit. Two writers never take one bitmap write port.
- Data: C4 sees the newest context (including the one C5 is writing) and the newest base, and A3
  sees the newest base (including the one A4 is writing). Unknown read data is never used.
- Order: the packet in C4 is the one the context expects next, and C5 commits packets of a QP in
  MSN and packet order. Completions of a QP leave in MSN order.
- Deadlock: every message completes when ACKs keep coming. Every move other than an idle cycle
  uses up work, PSNs or the replay, so rumur's stuttering check finds a state whose only move is an
  idle cycle, and the finished state toggles a flag to stay out of it.

Rumur also fails a run when a cover is never reached, and the covers make these design review
cases reachable scenarios of every passing run:

.. list-table::
   :header-rows: 1

   * - Case
     - Covers
   * - R1, A,B,A
     - context taken from the history
   * - R1, A,B,C,A
     - context taken from the history over an unknown read
   * - R2
     - ACK takes the base of the ACK ahead of it, ACK takes the base from the history
   * - R3
     - park squashes the next message of the same QP at the pick, in C2 and in C3
   * - R6
     - QP parks in the cycle a broadcast passes and stays eligible

Other covers reach the shared base read, the merged bitmap write, the C2 stall after two waits, a
window read served from the history, a base taken from the history over an unknown read, PSN wrap,
dropped and duplicate ACKs, and a completion that passes an older entry of the other QP.

Results
-------

The figures come from one ``make model`` run of this revision with rumur v2025.02.02 on the
15-core development machine, with other jobs running beside it. The state counts repeat from run
to run. The times depend on the load.

.. list-table:: Passing runs
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
   * - message model
     - 4,269,150
     - 35,691,555
     - 73 s
   * - pipeline model, QPs 0 and 8
     - 3,831,545
     - 13,786,334
     - 165 s
   * - pipeline model, QPs 0 and 1
     - 4,716,097
     - 16,763,475
     - 198 s

The whole target, with the translations, the compilations and the variants, took 10 min 42 s.

.. list-table:: Bad variants
   :header-rows: 1

   * - Variant
     - Switch
     - Failure
     - Case
   * - ``no_lifetime``
     - ``ENFORCE_LIFETIME`` false
     - ACK passes the next PSN
     - M9
   * - ``unbounded_done``
     - ``BOUNDED_DONE_TEST`` false
     - message done before the receiver has all its packets
     - M10
   * - ``no_error_state``
     - ``ERROR_STATE`` false
     - deadlock
     - M11
   * - ``no_context_history``
     - ``CONTEXT_HISTORY`` 0
     - C4 reads an old context
     - M1
   * - ``short_context_history``
     - ``CONTEXT_HISTORY`` 1
     - read of an undefined context
     - M2
   * - ``no_window_base_history``
     - ``WINDOW_BASE_HISTORY`` 0
     - C4 reads an old or undefined base
     - M3
   * - ``no_ack_history``
     - ``ACK_HISTORY`` 0
     - A3 reads an old or undefined base
     - M4
   * - ``history_by_qp``
     - ``HISTORY_BY_WORD`` false, QPs 0 and 1
     - read of an undefined base
     - M5
   * - ``no_pick_squash``
     - ``SQUASH_PICK`` false
     - packet out of order at C4
     - M6
   * - ``no_arrival_order``
     - ``ARRIVAL_ORDER`` false
     - packet out of order at C4
     - M7
   * - ``no_wake_pending``
     - ``WAKE_PENDING`` false
     - deadlock
     - M8

Each variant fails within seconds. The search runs on four threads, so the first error found, and
with it the trace and the state count, can change between runs. ``make`` accepts every error that
the missing rule can raise first.

Counterexamples
---------------

Each counterexample below is a bench case. The pipeline cases count cycles as the plan does: a
message picked in cycle ``P`` is in C2 in ``P+1`` and in C4 in ``P+3``, and reaches ``desc_valid``
in ``P+5``. A work request that finds its QP idle is picked two cycles after its transfer. An ACK in
A0 in cycle ``s`` is in A1 in ``s+1`` and in A4 in ``s+4``, and reaches A0 at most about five cycles
after its transfer when the ACK queue is empty. The bench cannot place an ACK in A0 to the cycle, so
every timed case sweeps the work request over the cycles around the target, and a bound coverage
point on the internal stage signals confirms that the target cycle was hit. The macro model returns
unknown data on a same-cycle read in every case.

The pipeline cases
~~~~~~~~~~~~~~~~~~

**M1, context written one cycle after the read (R1, A,B,A).** Two packets of QP A are picked two
cycles apart, with a packet of QP B or an idle slot between them. The first takes PSN 6 at C4 and
writes next PSN 7 at C5. The second addresses the context one cycle before that write and reads
next PSN 6. Without the history it takes PSN 6 again.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Cycle
     - First packet of A
     - Second packet of A
   * - P
     - picked
     -
   * - P+1
     - C2
     -
   * - P+2
     - C3
     - picked
   * - P+3
     - C4, takes PSN 6
     - C2, reads next PSN 6
   * - P+4
     - C5, writes next PSN 7
     - C3
   * - P+5
     -
     - C4, needs the write of P+4 from the history

The bench case transfers single-packet work requests of QPs A, B, A in consecutive cycles, and A,
idle, A, with windows open, and expects consecutive PSNs on the descriptors of A.

**M2, context read in the cycle of its write (R1, A,B,C,A).** The second packet of A is picked three
cycles after the first, so its C2 read falls in the cycle of the first packet's C5 write and returns
unknown data. At its C4 in P+6 the write is two cycles old, which a history of one cycle misses.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Cycle
     - First packet of A
     - Second packet of A
   * - P
     - picked
     -
   * - P+3
     - C4, takes PSN 6
     - picked
   * - P+4
     - C5, writes next PSN 7
     - C2, read returns unknown data
   * - P+6
     -
     - C4, needs the write of P+4 from the history

The bench case transfers work requests of QPs A, B, C, A in consecutive cycles, and a two-packet
message of A whose second packet waits three cycles behind other QPs, and expects consecutive PSNs
on the descriptors of A.

**M3, base written one cycle after the window read (R1).** QP A has a window of 1 and PSN 6
outstanding. The ACK with cumulative PSN 7 is in A0 in cycle ``s`` and writes base 7 in A4 in
``s+4``. A's next message is picked in ``s+2``, and its C2 reads base 6 in ``s+3``. Without the
history C4 uses base 6 in ``s+5``, fails the check although the window is open, and parks the QP.
Picked one cycle later, the same packet reads the base in the cycle of the write and gets unknown
data. The bench case sets the window limit to 1 and sends one-packet messages of A, each work
request transferred in the cycle its predecessor's ACK reaches A0 or one cycle later. The packet
must pass at once and give ``desc_valid`` 7 cycles after its transfer.

**M4, two ACKs of one QP two cycles apart (R2).** ACK X of QP A with cumulative PSN 7 is in A0 in
cycle ``s`` and writes base 7 in A4 in ``s+4``. ACK Z of A with the older cumulative PSN 6 is in A0
in ``s+2`` and reads the base in A1 in ``s+3``, one cycle before X's write. Without the history Z
sees base 6 at A3 in ``s+5``, takes itself for a duplicate and sets the base back to 6. Three
cycles apart, Z's read falls in X's write cycle and returns unknown data. The bench case sends pairs
of ACKs of one QP that reach A0 1, 2 and 3 cycles apart, the second older, equal or newer. An older
one must count in ``ACK_DROP_RANGE``, and ``QP_BASE`` must never move back.

**M5, partner QP on one base word.** QPs A and B share a base word (QP numbers 2k and 2k+1). B's ACK
is in A0 in ``s`` and writes B's half of the word in A4 in ``s+4``. A's message is picked in
``s+3``, and its C2 read of the word in ``s+4`` returns unknown data for the whole word. With history
entries tagged by QP, C4 finds only B's entry and uses the unknown base. The same holds for an ACK
of A in A1 in ``s+4``. The bench case uses QPs 2k and 2k+1 and transfers a work request of A one
cycle after B's ACK reaches A0, then sends an ACK of A that reaches A0 three cycles after B's. A's
PSNs and base must stay right.

**M6, pick in the cycle of a park.** QP A has a window of 1. Message M0 (one packet, PSN 6) is picked
in cycle 2 and message M1 (two packets) has its first packet picked in cycle 3. That packet fails
its check at C4 in cycle 6 because PSN 6 is outstanding, and M1 is rewound to its first packet. In
the same cycle the pick takes M1's second packet, which was eligible at the start of the cycle. If
only C2 and C3 are squashed, that packet reaches C4 in cycle 9 ahead of the rewound first packet.
The bench case sets the window limit to 1 and gives QP A a one-packet and a two-packet message,
while QPs B and C keep the round-robin busy so that A's next packet is picked exactly three cycles
after the one that fails. The descriptors of A must carry their packet indexes in order.

**M7, next message of a parked QP (R3).** QP A has a window of 1. M0 (two packets) is picked in
cycles 2 and 3. Its first packet takes PSN 6, and its second fails at C4 in cycle 6, so M0 is
blocked and rewound to its second packet. M1 (one packet) arrives in cycle 6. If it is not chained
behind M0 it is picked in cycle 7 and takes PSN 7 in cycle 10, ahead of M0's second packet, and
completes first. The bench case sets the window limit to 1 and transfers a two-packet message of A
with a one-packet message right behind it, once so that M1 is picked before M0 fails (the design
review's case, with M1 in C3) and once after. PSNs must follow MSN order, and completions must leave
in MSN order.

**M8, park in the cycle of the broadcast (R6).** QP A has a window of 1 and PSN 6 outstanding. The
ACK with cumulative PSN 7 is in A0 in cycle ``s`` and broadcasts in A4 in ``s+4``. A's next packet
is picked in ``s+1`` and is in C4 in ``s+4``, where it still sees base 6, fails and parks. The
broadcast of the same cycle finds the QP not yet blocked, and with nothing outstanding no further
ACK comes. Without the wake-pending rule the QP and every later message of it wait for ever. The
bench case sets the window limit to 1 and sends one-packet messages of A, each work request
transferred one cycle before the previous packet's ACK reaches A0, swept over six cycles around
that. Every message must complete.

The message cases
~~~~~~~~~~~~~~~~~

**M9, stale ACK older than the PSN space.** QP A sends PSN 6 (message M0) and PSN 7 (first packet of
M1). PSN 7 reaches the receiver first, and its ACK (cumulative 6, selective bit for 7) stays in the
network. Later ACKs move the base to 0 and then to 3 as PSNs 0 to 2 are sent. The old ACK then
arrives with ``d = (6 - 3) mod 8 = 3``, inside the window, and acknowledges PSNs 3 to 5, which were
never sent. At 24 bits the ACK must wait while its QP sends 2^24 - 64 PSNs, so the bench tests the
edge of the range instead: with fewer than 64 PSNs outstanding, an ACK with ``d`` = 64 is taken and
the QP enters the error state at its next check, and one with ``d`` = 65 (``base - (2^24 - 65)``)
counts in ``ACK_DROP_RANGE``.

**M10, completion test without an upper bound.** QP A sends PSN 6 (message M0) and PSN 7 (message
M1). PSN 7 arrives first, and the ACK with cumulative 6 and the selective bit for 7 leaves the base
at 6. For M1's last PSN, ``(base - last) mod 8`` is 7 (255 with 8 bits). A test for any nonzero
difference marks M1 done before PSN 6 is acknowledged, and M1 would then leave ahead of M0. The
bench case plays this sequence and expects no completion until an ACK with cumulative 8, then M0
and M1 in order. A second case moves the base exactly 64 past a message's last PSN in one ACK and
expects the completion.

**M11, base past the next PSN.** QP A has two messages waiting and nothing sent (base = next PSN =
6). An ACK from before a reset with cumulative 0 (``d`` = 2) is taken, so the base lies two past the
next PSN. Without the error state every window check of A fails and A never sends again. The bench
case enables a QP with first PSN f, sends an ACK with cumulative f + 2 before any packet, then two
work requests. ``QP_ERROR`` must count once, both messages must complete with type 1 in MSN order,
and no descriptor may be sent until a ``QP_CONTROL`` write.

Decisions for the specification
-------------------------------

The models needed the following rules. Where the interface specification or the plan already
states one, the model follows it, and the list says so.

- **ACK lifetime.** No ACK may reach the block after its QP's base has moved 2^24 - 64 PSNs or more
  past its cumulative PSN, because the range check cannot tell such an ACK from a new one (M9).
  2^24 packets of one QP take 21 ms at one packet per cycle. The integration notes should carry
  the bound beside the re-enable rule.
- **Completion test.** An entry is done when a broadcast of its QP gives ``(base - last) mod 256``
  from 1 to 64. The test runs at every broadcast and done stays set, since an entry that waits for
  older ones can see its 8-bit last PSN alias later (M10).
- **Error state.** The error state is raised at the QP's next window check, as the interface
  specification says, because the ack unit does not read the context. Until that check the QP's
  ACKs are processed as usual, and completions of fully sent messages that the faulty ACK made
  done leave as type 0. A faulty cumulative PSN between the base and the next PSN cannot be told
  from a good one. The partly sent message completes with type 1, even when the faulty ACK passed
  its last PSN, and the others follow in MSN order (M11).
- **Duplicate ACK.** An ACK with ``d`` = 0 is processed. It clears the bits of its selective mask,
  moves neither the base nor the window, and broadcasts. Every accepted ACK broadcasts, and a
  broadcast unblocks every entry of its QP, so a parked QP may pick once more and park again.
- **History.** Base entries are tagged by base word and hold the whole word, because the masked A4
  write of one QP makes a same-cycle read of the other QP's half unknown (M5). Context entries are
  tagged by QP. The overlay must cover the write in the cycle of the read and the one after it
  (M1 to M4), and two cycles of history are enough for packets and ACKs. The other two entries
  are margin for configuration writes, which the model leaves out.
- **History hit in C2.** A window read served from the history in C2 must still find its entry in
  C3, so the hit counts only the three newest entries, or C2 carries the value down. The model
  carries the value.
- **Squash.** A failed check squashes the QP's packets in C3 and C2 and the pick of the same cycle
  (M6). The plan names C2 to C4 only.
- **Lost issue slot.** When the ACK wins a conflict after two waits, the packet in C2 holds for one
  cycle and the pick stops. Nothing is dropped. The arbitration counts the packet in C2 even when a
  park squashes it in that cycle.
- **Wake-pending.** The bit is set by a broadcast of the QP while a packet of the QP is in C2 to C5,
  cleared by a pick of the QP, and cleared by a park unless a broadcast of the QP comes in the
  same cycle. A park then leaves the QP eligible exactly when a broadcast of its QP arrives in the
  park cycle, so that single test can replace the bit (M8).
- **Blocking and order.** A park blocks the failing message only, rewinds it to the failing packet
  and the QP's younger messages to their first packet, and a message waits until the older
  messages of its QP have issued in full, as the plan says (M7).
- **Set and clear.** A set and a clear of one bitmap bit never meet in one write for ACKs that
  acknowledge only PSNs that have been sent. The plan's rule that the set wins is therefore needed
  only for a faulty ACK.
- **Congestion and window limit.** The congestion window follows the interface specification. The
  message model shows that with it, and with ``WINDOW_LIMIT`` lowered below the outstanding count
  at any time, every message still completes.

What the models leave out
-------------------------

Both models leave out spraying and paths, the configuration unit and read-back, resets, the sweep
and the ACK queue flush (one ACK from before a reset stands for them in the message model), QP
enable and disable with ``QP_CONTROL``, three or more QPs, and the real sizes of the message table,
the completion ring and the PSN space. Runs have three messages, so MSN never wraps. The ACK
lifetime of M9 is assumed, not checked.

The message model has at most one duplicate, one loss and one configuration write per run, and a
selective mask of one PSN. The pipeline model leaves out ECN and the halving of the window, the
``WINDOW_LIMIT`` register, the error state and flushes, configuration operations and their drain,
the ACK queue and its synchroniser (an ACK goes from the receive side straight to A0), the output
queues and their slots (``desc_ready`` and ``cpl_ready`` stay high, and the completion unit releases
one entry a cycle, the first done one with no older entry of its QP), the two-stage search with its
round-robin pointer and the QP chains that stand for the age order, and bank layouts other than QPs
0 and 8 or 0 and 1. The context banks have no port conflict in the model, as in the plan.

Neither model searches for loops that make no progress. The deadlock checks rely on cutting every
loop with a budget, and rumur's own liveness check took longer than ten minutes on a message model
of 13 million states, so it is not used.

-- Wakarusa-TXS message protocol: work requests, descriptors, ACKs and completions

const
  PSN_SPACE: 8;
  PSN_START: 6;
  WINDOW_MAX: 3;
  CWND_INIT: 2;
  BITMAP_SIZE: 4;
  MASK_SIZE: 1;
  LENGTH_MAX: 2;
  MESSAGE_BUDGET: 3;
  TABLE_SIZE: 2;
  COMPLETION_SIZE: 2;
  ACK_SLOTS: 2;
  DUPLICATE_BUDGET: 1;
  LOSS_BUDGET: 1;
  CONFIG_BUDGET: 1;

  -- An ACK is gone from the network before its QP's base is this far past its
  -- cumulative PSN, so that a stale ACK never looks like a new one.
  ACK_LIFETIME: PSN_SPACE - WINDOW_MAX;

  -- Switches for the bad variants
  ENFORCE_LIFETIME: true;
  BOUNDED_DONE_TEST: true;
  ERROR_STATE: true;

type
  qp_t: scalarset(2);
  psn_t: 0..PSN_SPACE-1;
  distance_t: 0..PSN_SPACE-1;
  window_t: 1..WINDOW_MAX;
  msn_t: 0..MESSAGE_BUDGET;
  length_t: 1..LENGTH_MAX;
  left_t: 0..LENGTH_MAX-1;
  bit_t: 0..BITMAP_SIZE-1;
  mask_index_t: 0..MASK_SIZE-1;
  table_index_t: 0..TABLE_SIZE-1;
  completion_index_t: 0..COMPLETION_SIZE-1;
  ack_index_t: 0..ACK_SLOTS-1;
  offset_t: 1..WINDOW_MAX-1;

  context_t: record
    next_psn: psn_t;
    msn: msn_t;
    left: left_t;
    failed: boolean;
  end;

  base_word_t: record
    base: psn_t;
    cwnd: window_t;
  end;

  message_t: record
    valid: boolean;
    qp: qp_t;
    msn: msn_t;
    length: length_t;
  end;

  completion_t: record
    valid: boolean;
    qp: qp_t;
    msn: msn_t;
    recorded: boolean;
    last: psn_t;
    done: boolean;
    flushed: boolean;
  end;

  ack_t: record
    valid: boolean;
    cum: psn_t;
    mask: array [mask_index_t] of boolean;
  end;

  receiver_t: record
    expected: psn_t;
    above: array [offset_t] of boolean;
  end;

var
  context: array [qp_t] of context_t;
  base_word: array [qp_t] of base_word_t;
  outstanding: array [qp_t] of array [bit_t] of boolean;
  window_limit: window_t;
  table: array [table_index_t] of message_t;
  reserved: 0..COMPLETION_SIZE;
  completions: array [completion_index_t] of completion_t;
  wire: array [qp_t] of array [bit_t] of boolean;
  receiver: array [qp_t] of receiver_t;
  acks: array [qp_t] of array [ack_index_t] of ack_t;
  admitted: array [qp_t] of msn_t;
  released: array [qp_t] of msn_t;
  budget: 0..MESSAGE_BUDGET;
  reset_ack_pending: boolean;
  peer_fault: array [qp_t] of boolean;
  fresh: array [qp_t] of boolean;
  duplicates: 0..DUPLICATE_BUDGET;
  losses: 0..LOSS_BUDGET;
  config_writes: 0..CONFIG_BUDGET;

-- PSN arithmetic

function Distance(origin: psn_t; target: psn_t): distance_t;
begin
  return (target + PSN_SPACE - origin) % PSN_SPACE;
end;

function Add(psn: psn_t; count: 0..PSN_SPACE): psn_t;
begin
  return (psn + count) % PSN_SPACE;
end;

function Slot(psn: psn_t): bit_t;
begin
  return psn % BITMAP_SIZE;
end;

function Min(a: window_t; b: window_t): window_t;
begin
  if a < b then return a; else return b; end;
end;

function Span(q: qp_t): distance_t;
begin
  return Distance(base_word[q].base, context[q].next_psn);
end;

-- Message table

function TableCount(): 0..TABLE_SIZE;
var count: 0..TABLE_SIZE;
begin
  count := 0;
  for i: table_index_t do
    if table[i].valid then count := count + 1; end;
  end;
  return count;
end;

function HasHead(q: qp_t): boolean;
begin
  return exists i: table_index_t do table[i].valid & table[i].qp = q end;
end;

function Head(q: qp_t): table_index_t;
begin
  for i: table_index_t do
    if table[i].valid & table[i].qp = q then return i; end;
  end;
  error "no message for this QP";
end;

procedure TableRemove(index: table_index_t);
begin
  for i: table_index_t do
    if i >= index & i < TABLE_SIZE - 1 then
      table[i] := table[i + 1];
    end;
  end;
  table[TABLE_SIZE - 1].valid := false;
  undefine table[TABLE_SIZE - 1].qp;
  undefine table[TABLE_SIZE - 1].msn;
  undefine table[TABLE_SIZE - 1].length;
end;

-- Completion buffer

function CompletionCount(): 0..COMPLETION_SIZE;
var count: 0..COMPLETION_SIZE;
begin
  count := 0;
  for i: completion_index_t do
    if completions[i].valid then count := count + 1; end;
  end;
  return count;
end;

procedure CompletionTake(q: qp_t; msn: msn_t; flushed: boolean);
var slot: 0..COMPLETION_SIZE;
begin
  assert reserved > 0 "completion entry taken without a reservation";
  reserved := reserved - 1;
  slot := CompletionCount();
  assert slot < COMPLETION_SIZE "completion buffer overflow";
  completions[slot].valid := true;
  completions[slot].qp := q;
  completions[slot].msn := msn;
  completions[slot].recorded := false;
  undefine completions[slot].last;
  completions[slot].done := flushed;
  completions[slot].flushed := flushed;
end;

function Entry(q: qp_t; msn: msn_t): completion_index_t;
begin
  for i: completion_index_t do
    if completions[i].valid & completions[i].qp = q & completions[i].msn = msn then return i; end;
  end;
  error "no completion entry for this message";
end;

procedure CompletionRemove(index: completion_index_t);
begin
  for i: completion_index_t do
    if i >= index & i < COMPLETION_SIZE - 1 then
      completions[i] := completions[i + 1];
    end;
  end;
  undefine completions[COMPLETION_SIZE - 1];
  completions[COMPLETION_SIZE - 1].valid := false;
end;

-- ACK network, kept sorted so that the order of the slots carries no state

function AckBefore(a: ack_t; b: ack_t): boolean;
begin
  if !a.valid then return false; end;
  if !b.valid then return true; end;
  if a.cum != b.cum then return a.cum < b.cum; end;
  for m: mask_index_t do
    if a.mask[m] != b.mask[m] then return b.mask[m]; end;
  end;
  return false;
end;

procedure AckSort(q: qp_t);
var swap: ack_t;
begin
  for pass: ack_index_t do
    for i: ack_index_t do
      if i < ACK_SLOTS - 1 then
        if AckBefore(acks[q][i + 1], acks[q][i]) then
          swap := acks[q][i];
          acks[q][i] := acks[q][i + 1];
          acks[q][i + 1] := swap;
        end;
      end;
    end;
  end;
end;

procedure AckClear(q: qp_t; s: ack_index_t);
begin
  undefine acks[q][s];
  acks[q][s].valid := false;
end;

function AckFree(q: qp_t): boolean;
begin
  return exists s: ack_index_t do !acks[q][s].valid end;
end;

function AckFreeSlot(q: qp_t): ack_index_t;
begin
  for s: ack_index_t do
    if !acks[q][s].valid then return s; end;
  end;
  error "no free ACK slot";
end;

-- Base broadcast: completion entries of the QP whose last PSN the base has passed are done

procedure Broadcast(q: qp_t);
var passed: distance_t;
begin
  for i: completion_index_t do
    if completions[i].valid & completions[i].qp = q & completions[i].recorded & !completions[i].done then
      passed := Distance(completions[i].last, base_word[q].base);
      if passed >= 1 & (passed <= WINDOW_MAX | !BOUNDED_DONE_TEST) then
        completions[i].done := true;
        if !peer_fault[q] then
          assert Distance(completions[i].last, receiver[q].expected) >= 1
               & Distance(completions[i].last, receiver[q].expected) <= WINDOW_MAX
            "message done before the receiver has all its packets";
        end;
      end;
    end;
  end;
end;

-- Stale ACKs older than the lifetime leave the network when the base moves

procedure AgeAcks(q: qp_t; old_base: psn_t; moved: distance_t);
var lead: distance_t;
begin
  if ENFORCE_LIFETIME then
    for s: ack_index_t do
      if acks[q][s].valid then
        lead := Distance(old_base, acks[q][s].cum);
        if lead > WINDOW_MAX & (PSN_SPACE - lead) + moved >= ACK_LIFETIME then
          AckClear(q, s);
        end;
      end;
    end;
    AckSort(q);
  end;
end;

-- Congestion window: grows or halves only when the base crosses a boundary of 2^k >= cwnd

function Boundary(cwnd: window_t): 0..WINDOW_MAX;
var k: 0..WINDOW_MAX;
begin
  k := 0;
  while (1 << k) < cwnd do k := k + 1; end;
  return k;
end;

procedure UpdateWindow(q: qp_t; old_base: psn_t; ecn: boolean);
var k: 0..WINDOW_MAX;
begin
  k := Boundary(base_word[q].cwnd);
  if (old_base >> k) != (base_word[q].base >> k) then
    if ecn then
      if base_word[q].cwnd > 1 then base_word[q].cwnd := base_word[q].cwnd / 2; end;
    else
      if base_word[q].cwnd < WINDOW_MAX then base_word[q].cwnd := base_word[q].cwnd + 1; end;
    end;
  end;
end;

-- ACK unit. It cannot see the context, so a QP in error is handled like any other.

procedure ProcessAck(q: qp_t; ack: ack_t; ecn: boolean; from_peer: boolean);
var lead: distance_t;
    old_base: psn_t;
    psn: psn_t;
    span: distance_t;
    newly: 0..BITMAP_SIZE;
begin
  old_base := base_word[q].base;
  span := Span(q);
  lead := Distance(old_base, ack.cum);

  if lead > WINDOW_MAX then
    cover "ACK out of range dropped" true;
    return;
  end;

  if from_peer then
    assert lead <= span "ACK passes the next PSN";
  else
    cover "ACK passes the next PSN" true;
    peer_fault[q] := lead > span;
  end;

  newly := 0;
  for k: 0..WINDOW_MAX-1 do
    if k < lead then
      psn := Add(old_base, k);
      if from_peer then
        assert k < span "cumulative ACK of a PSN never sent";
      end;
      if outstanding[q][Slot(psn)] then
        outstanding[q][Slot(psn)] := false;
        newly := newly + 1;
      end;
    end;
  end;

  for m: mask_index_t do
    if ack.mask[m] then
      psn := Add(ack.cum, m + 1);
      if lead + 1 + m < BITMAP_SIZE then
        if from_peer then
          assert Distance(old_base, psn) < span "selective ACK of a PSN never sent";
        end;
        if outstanding[q][Slot(psn)] then
          outstanding[q][Slot(psn)] := false;
          newly := newly + 1;
          cover "selective bit clears an outstanding PSN" true;
        end;
      end;
    end;
  end;

  if lead = 0 & newly = 0 then
    cover "duplicate ACK" true;
  end;

  base_word[q].base := ack.cum;
  UpdateWindow(q, old_base, ecn);
  Broadcast(q);
  AgeAcks(q, old_base, lead);
end;

-- Receiver

procedure Receive(q: qp_t; psn: psn_t);
var offset: distance_t;
    filled: boolean;
begin
  offset := Distance(receiver[q].expected, psn);
  assert offset < WINDOW_MAX "receiver got a PSN outside its window";
  if offset = 0 then
    filled := true;
    while filled do
      filled := receiver[q].above[1];
      for o: offset_t do
        if o < WINDOW_MAX - 1 then
          receiver[q].above[o] := receiver[q].above[o + 1];
        end;
      end;
      receiver[q].above[WINDOW_MAX - 1] := false;
      receiver[q].expected := Add(receiver[q].expected, 1);
    end;
  else
    assert !receiver[q].above[offset] "receiver got a PSN twice";
    receiver[q].above[offset] := true;
  end;
end;

-- Start

startstate
begin
  for q: qp_t do
    context[q].next_psn := PSN_START;
    context[q].msn := 0;
    context[q].left := 0;
    context[q].failed := false;
    base_word[q].base := PSN_START;
    base_word[q].cwnd := CWND_INIT;
    for b: bit_t do
      outstanding[q][b] := false;
      wire[q][b] := false;
    end;
    receiver[q].expected := PSN_START;
    for o: offset_t do receiver[q].above[o] := false; end;
    for s: ack_index_t do AckClear(q, s); end;
    admitted[q] := 0;
    released[q] := 0;
    peer_fault[q] := false;
    fresh[q] := false;
  end;
  duplicates := DUPLICATE_BUDGET;
  losses := LOSS_BUDGET;
  config_writes := CONFIG_BUDGET;
  window_limit := WINDOW_MAX;
  for i: table_index_t do
    undefine table[i];
    table[i].valid := false;
  end;
  for i: completion_index_t do
    undefine completions[i];
    completions[i].valid := false;
  end;
  reserved := 0;
  budget := MESSAGE_BUDGET;
  reset_ack_pending := true;
end;

-- Ingress admits a message when it has a table entry and a completion entry to reserve

ruleset q: qp_t; length: length_t do
  rule "work request"
    budget > 0 & TableCount() < TABLE_SIZE & reserved + CompletionCount() < COMPLETION_SIZE
  ==>
  var slot: 0..TABLE_SIZE;
  begin
    slot := TableCount();
    table[slot].valid := true;
    table[slot].qp := q;
    table[slot].msn := admitted[q];
    table[slot].length := length;
    admitted[q] := admitted[q] + 1;
    reserved := reserved + 1;
    budget := budget - 1;
  end;
end;

-- Window unit

ruleset q: qp_t do
  rule "packet passes the window check"
    HasHead(q) & !context[q].failed
    & Span(q) <= WINDOW_MAX
    & Span(q) < Min(base_word[q].cwnd, window_limit)
  ==>
  var head: table_index_t;
      psn: psn_t;
      index: 0..LENGTH_MAX;
  begin
    head := Head(q);
    assert table[head].msn = context[q].msn "message issued out of arrival order";
    psn := context[q].next_psn;
    if context[q].left = 0 then
      index := 0;
      CompletionTake(q, table[head].msn, false);
    else
      index := table[head].length - context[q].left;
    end;

    assert !outstanding[q][Slot(psn)] "outstanding bit set twice";
    outstanding[q][Slot(psn)] := true;
    assert !wire[q][Slot(psn)] "PSN assigned twice";
    wire[q][Slot(psn)] := true;
    context[q].next_psn := Add(psn, 1);
    if psn = PSN_SPACE - 1 then
      cover "PSN wraps" true;
    end;

    if index = table[head].length - 1 then
      completions[Entry(q, table[head].msn)].recorded := true;
      completions[Entry(q, table[head].msn)].last := psn;
      context[q].msn := context[q].msn + 1;
      context[q].left := 0;
      TableRemove(head);
    else
      context[q].left := table[head].length - 1 - index;
    end;
  end;

  rule "window check finds the base past the next PSN"
    ERROR_STATE & HasHead(q) & !context[q].failed & Span(q) > WINDOW_MAX
  ==>
  begin
    context[q].failed := true;
    cover "QP enters the error state" true;
  end;

  -- A QP in error flushes its messages in order, the one partly sent first
  rule "flush a message of a QP in error"
    HasHead(q) & context[q].failed
  ==>
  var head: table_index_t;
      slot: completion_index_t;
  begin
    head := Head(q);
    assert table[head].msn = context[q].msn "message flushed out of arrival order";
    if context[q].left = 0 then
      CompletionTake(q, table[head].msn, true);
    else
      slot := Entry(q, table[head].msn);
      completions[slot].done := true;
      completions[slot].flushed := true;
      cover "partly sent message flushed" true;
    end;
    context[q].msn := context[q].msn + 1;
    context[q].left := 0;
    TableRemove(head);
  end;
end;

-- Network and receiver

ruleset q: qp_t; b: bit_t do
  rule "descriptor reaches the receiver"
    wire[q][b]
  ==>
  var psn: psn_t;
  begin
    psn := Add(receiver[q].expected, (b + BITMAP_SIZE - Slot(receiver[q].expected)) % BITMAP_SIZE);
    wire[q][b] := false;
    Receive(q, psn);
    fresh[q] := true;
  end;
end;

-- The receiver acknowledges new arrivals, and repeats itself while the sender lags and no
-- ACK is on its way, so that ACKs keep coming without the state graph having loops.

function Lagging(q: qp_t): boolean;
var lag: distance_t;
begin
  lag := Distance(base_word[q].base, receiver[q].expected);
  return lag >= 1 & lag <= WINDOW_MAX & !exists s: ack_index_t do acks[q][s].valid end;
end;

ruleset q: qp_t do
  rule "receiver sends an ACK"
    AckFree(q) & (fresh[q] | Lagging(q))
  ==>
  var slot: ack_index_t;
  begin
    fresh[q] := false;
    slot := AckFreeSlot(q);
    acks[q][slot].valid := true;
    acks[q][slot].cum := receiver[q].expected;
    for m: mask_index_t do
      if m + 1 <= WINDOW_MAX - 1 then
        acks[q][slot].mask[m] := receiver[q].above[m + 1];
      else
        acks[q][slot].mask[m] := false;
      end;
    end;
    AckSort(q);
  end;
end;

ruleset q: qp_t; s: ack_index_t do
  rule "network duplicates an ACK"
    acks[q][s].valid & AckFree(q) & duplicates > 0
  ==>
  begin
    duplicates := duplicates - 1;
    acks[q][AckFreeSlot(q)] := acks[q][s];
    AckSort(q);
  end;

  rule "network loses an ACK"
    acks[q][s].valid & losses > 0
  ==>
  begin
    losses := losses - 1;
    AckClear(q, s);
    AckSort(q);
  end;
end;

ruleset q: qp_t; s: ack_index_t; ecn: boolean do
  rule "ACK reaches the ack unit"
    acks[q][s].valid
  ==>
  var ack: ack_t;
  begin
    ack := acks[q][s];
    AckClear(q, s);
    AckSort(q);
    if Distance(base_word[q].base, ack.cum) > WINDOW_MAX then
      cover "stale ACK arrives" true;
    end;
    if exists t: ack_index_t do acks[q][t].valid
         & Distance(base_word[q].base, acks[q][t].cum) <= WINDOW_MAX
         & Distance(base_word[q].base, acks[q][t].cum) > Distance(base_word[q].base, ack.cum) end then
      cover "older ACK overtakes a newer one" true;
    end;
    ProcessAck(q, ack, ecn, true);
  end;
end;

-- An ACK from before a reset, for PSNs this QP never sent. It arrives at most once.

ruleset q: qp_t; cum: psn_t do
  rule "ACK from before a reset"
    reset_ack_pending & Distance(base_word[q].base, cum) > Span(q)
  ==>
  var ack: ack_t;
  begin
    reset_ack_pending := false;
    if Distance(base_word[q].base, cum) > WINDOW_MAX then
      cover "ACK beyond the window dropped" true;
    end;
    ack.valid := true;
    ack.cum := cum;
    for m: mask_index_t do ack.mask[m] := false; end;
    ProcessAck(q, ack, false, false);
  end;
end;

-- Configuration

ruleset limit: window_t do
  rule "window limit write"
    window_limit != limit & config_writes > 0
  ==>
  begin
    config_writes := config_writes - 1;
    window_limit := limit;
  end;
end;

-- Completion unit releases any done entry with no older entry of its QP

ruleset i: completion_index_t do
  rule "completion leaves"
    completions[i].valid & completions[i].done &
    !exists j: completion_index_t do
      j < i & completions[j].valid & completions[j].qp = completions[i].qp
    end
  ==>
  var q: qp_t;
  begin
    q := completions[i].qp;
    assert completions[i].msn = released[q] "completion out of MSN order";
    if exists j: completion_index_t do j < i & completions[j].valid end then
      cover "completion passes an older entry of another QP" true;
    end;
    released[q] := released[q] + 1;
    CompletionRemove(i);
  end;
end;

-- Properties

invariant "outstanding bits lie inside the window"
  forall q: qp_t do forall b: bit_t do
    outstanding[q][b]
    -> (b + BITMAP_SIZE - Slot(base_word[q].base)) % BITMAP_SIZE < Span(q)
  end end;

invariant "window span within the limit or the QP is faulted"
  forall q: qp_t do Span(q) <= WINDOW_MAX | peer_fault[q] end;

invariant "completion entries of a QP in MSN order"
  forall i: completion_index_t do forall j: completion_index_t do
    (i < j & completions[i].valid & completions[j].valid & completions[i].qp = completions[j].qp)
    -> completions[i].msn < completions[j].msn
  end end;

invariant "a done entry of a sound QP was sent in full"
  forall i: completion_index_t do
    (completions[i].valid & completions[i].done & !completions[i].flushed) -> completions[i].recorded
  end;

-- With every loop of the state graph cut, a state with no rule enabled is a deadlock.
-- This rule keeps the final state from counting as one.

function AllComplete(): boolean;
begin
  return budget = 0 & TableCount() = 0 & reserved = 0 & CompletionCount() = 0;
end;

rule "every message has completed"
  AllComplete()
==>
begin
end;

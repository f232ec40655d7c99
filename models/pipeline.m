-- Wakarusa-TXS window, ack and completion pipelines, one rule firing per core cycle

const
  PSN_SPACE: 8;
  PSN_START: 6;
  WINDOW_MAX: 2;
  CWND_INIT: 1;
  BITMAP_SIZE: 2;
  LENGTH_MAX: 2;
  MESSAGE_BUDGET: 3;
  TABLE_SIZE: 2;
  COMPLETION_SIZE: 2;
  HISTORY_DEPTH: 4;
  ACK_WAIT_LIMIT: 2;
  REPLAY_BUDGET: 1;

  -- Two QPs on one base word (QPs 0 and 1), or on one base bank and one bitmap bank in
  -- different rows (QPs 0 and 8)
  PAIRED_BASE_WORD: false;

  -- Switches for the bad variants
  CONTEXT_HISTORY: 4;
  WINDOW_BASE_HISTORY: 4;
  ACK_HISTORY: 4;
  HISTORY_BY_WORD: true;
  SQUASH_PICK: true;
  WAKE_PENDING: true;
  ARRIVAL_ORDER: true;

type
  qp_t: scalarset(2);
  offer_t: 1..8;
  psn_t: 0..PSN_SPACE-1;
  distance_t: 0..PSN_SPACE-1;
  window_t: 1..WINDOW_MAX;
  msn_t: 0..MESSAGE_BUDGET;
  length_t: 1..LENGTH_MAX;
  index_t: 0..LENGTH_MAX-1;
  sent_t: 0..LENGTH_MAX;
  bit_t: 0..BITMAP_SIZE-1;
  row_t: array [bit_t] of boolean;
  history_index_t: 0..HISTORY_DEPTH-1;
  table_index_t: 0..TABLE_SIZE-1;
  completion_index_t: 0..COMPLETION_SIZE-1;

  context_t: record
    next_psn: psn_t;
    msn: msn_t;
    left: index_t;
  end;

  base_word_t: record
    base: psn_t;
    cwnd: window_t;
  end;

  -- C3 and C4 carry the read data, C5 the PSN and the new context
  packet_t: record
    valid: boolean;
    qp: qp_t;
    msn: msn_t;
    index: index_t;
    length: length_t;
    context: context_t;
    base_word: base_word_t;
    psn: psn_t;
  end;

  -- A1 to A3
  ack_t: record
    valid: boolean;
    qp: qp_t;
    cum: psn_t;
    selective: boolean;
    waited: 0..ACK_WAIT_LIMIT;
    base_word: base_word_t;
  end;

  -- A4
  update_t: record
    valid: boolean;
    qp: qp_t;
    base_word: base_word_t;
    cleared: row_t;
  end;

  -- One cycle of writes. The newest entry for a word always holds what the macro holds
  -- now, so an entry keeps only which QP's word was written.
  history_t: record
    context_valid: boolean;
    context_qp: qp_t;
    base_valid: boolean;
    base_qp: qp_t;
  end;

  message_t: record
    valid: boolean;
    qp: qp_t;
    msn: msn_t;
    length: length_t;
    sent: sent_t;
    blocked: boolean;
    wake: boolean;
  end;

  completion_t: record
    valid: boolean;
    qp: qp_t;
    msn: msn_t;
    recorded: boolean;
    last: psn_t;
    done: boolean;
  end;

var
  context_mem: array [qp_t] of context_t;
  base_mem: array [qp_t] of base_word_t;
  bitmap_mem: array [qp_t] of row_t;

  c2: packet_t;
  c3: packet_t;
  c4: packet_t;
  c5: packet_t;
  a1: ack_t;
  a2: ack_t;
  a3: ack_t;
  a4: update_t;
  history: array [history_index_t] of history_t;

  table: array [table_index_t] of message_t;
  reserved: 0..COMPLETION_SIZE;
  completions: array [completion_index_t] of completion_t;
  admitted: array [qp_t] of msn_t;
  released: array [qp_t] of msn_t;
  budget: 0..MESSAGE_BUDGET;

  heard: array [qp_t] of psn_t;
  heard_selective: array [qp_t] of boolean;
  replays: 0..REPLAY_BUDGET;
  finished: boolean;

  -- Which choices the next cycle has. They follow from the state above and are kept
  -- only so that the guards stay cheap.
  can_pick: array [table_index_t] of boolean;
  can_admit: boolean;
  can_offer: array [qp_t] of array [offer_t] of boolean;
  ack_held: boolean;
  window_stalled: boolean;

-- PSN arithmetic

function Distance(origin: psn_t; target: psn_t): distance_t;
begin
  return (target + PSN_SPACE - origin) % PSN_SPACE;
end;

function Add(psn: psn_t; count: 0..PSN_SPACE): psn_t;
begin
  return (psn + count) % PSN_SPACE;
end;

function Back(psn: psn_t): psn_t;
begin
  return (psn + PSN_SPACE - 1) % PSN_SPACE;
end;

function Slot(psn: psn_t): bit_t;
begin
  return psn % BITMAP_SIZE;
end;

-- PSN held by a bitmap bit, given the base
function SlotPsn(base: psn_t; b: bit_t): psn_t;
begin
  return Add(base, (b + BITMAP_SIZE - Slot(base)) % BITMAP_SIZE);
end;

-- Bank layout

function SharedBaseWord(x: qp_t; y: qp_t): boolean;
begin
  return x = y | PAIRED_BASE_WORD;
end;

function BaseBankConflict(x: qp_t; y: qp_t): boolean;
begin
  return !SharedBaseWord(x, y);
end;

function BitmapBankConflict(x: qp_t; y: qp_t): boolean;
begin
  return x != y & !PAIRED_BASE_WORD;
end;

-- Field by field, so that unknown read data is reported where it is used

function SameContext(x: context_t; y: context_t): boolean;
begin
  return x.next_psn = y.next_psn & x.msn = y.msn & x.left = y.left;
end;

function SameBaseWord(x: base_word_t; y: base_word_t): boolean;
begin
  return x.base = y.base & x.cwnd = y.cwnd;
end;

-- Write history lookups. A base entry covers the whole word when it is tagged by word.

function ContextInHistory(q: qp_t; depth: 0..HISTORY_DEPTH): boolean;
begin
  return exists k: history_index_t do
    k < depth & history[k].context_valid & history[k].context_qp = q
  end;
end;

function BaseTagMatch(written: qp_t; q: qp_t): boolean;
begin
  if HISTORY_BY_WORD then return SharedBaseWord(written, q); else return written = q; end;
end;

function BaseInHistory(q: qp_t; depth: 0..HISTORY_DEPTH): boolean;
begin
  return exists k: history_index_t do
    k < depth & history[k].base_valid & BaseTagMatch(history[k].base_qp, q)
  end;
end;

-- A read in the cycle of a write to the same word returns unknown data for the whole word
function BaseWritten(q: qp_t): boolean;
begin
  return a4.valid & SharedBaseWord(a4.qp, q);
end;

-- Message table. A message may issue once the older messages of its QP have issued in full.

function Pending(i: table_index_t): boolean;
begin
  return table[i].valid & table[i].sent < table[i].length;
end;

function Eligible(i: table_index_t): boolean;
begin
  if !Pending(i) then return false; end;
  if table[i].blocked & !table[i].wake then return false; end;
  for j: table_index_t do
    if j < i & Pending(j) & table[j].qp = table[i].qp
       & (ARRIVAL_ORDER | !table[j].blocked | table[j].wake) then
      return false;
    end;
  end;
  return true;
end;

function TableCount(): 0..TABLE_SIZE;
var count: 0..TABLE_SIZE;
begin
  count := 0;
  for i: table_index_t do
    if table[i].valid then count := count + 1; end;
  end;
  return count;
end;

function CompletionCount(): 0..COMPLETION_SIZE;
var count: 0..COMPLETION_SIZE;
begin
  count := 0;
  for i: completion_index_t do
    if completions[i].valid then count := count + 1; end;
  end;
  return count;
end;

function Boundary(cwnd: window_t): 0..WINDOW_MAX;
var k: 0..WINDOW_MAX;
begin
  k := 0;
  while (1 << k) < cwnd do k := k + 1; end;
  return k;
end;

function AllComplete(): boolean;
begin
  return budget = 0 & TableCount() = 0 & reserved = 0 & CompletionCount() = 0
       & !c2.valid & !c3.valid & !c4.valid & !c5.valid
       & !a1.valid & !a2.valid & !a3.valid & !a4.valid;
end;

procedure ClearPacket(var p: packet_t);
begin
  undefine p;
  p.valid := false;
end;

procedure ClearAck(var a: ack_t);
begin
  undefine a;
  a.valid := false;
end;

-- An ACK offered by the receive side. It acknowledges only PSNs that have left C5, and is
-- either news to the block or one of a few replays of something already said.

-- Lead 0 is one below the base, 1 the base itself, and so on
function OfferLead(offer: offer_t): 0..3;
begin
  return (offer - 1) / 2;
end;

function OfferSelective(offer: offer_t): boolean;
begin
  return (offer - 1) % 2 = 1;
end;

function OfferCum(q: qp_t; offer: offer_t): psn_t;
begin
  return Back(Add(base_mem[q].base, OfferLead(offer)));
end;

function OfferFresh(q: qp_t; offer: offer_t): boolean;
begin
  return (OfferLead(offer) >= 1 & OfferLead(offer) - 1 > Distance(base_mem[q].base, heard[q]))
       | (OfferCum(q, offer) = heard[q] & OfferSelective(offer) & !heard_selective[q]);
end;

function OfferPlausible(q: qp_t; offer: offer_t): boolean;
var sent_span: distance_t;
    lead: 0..3;
begin
  lead := OfferLead(offer);
  sent_span := Distance(base_mem[q].base, context_mem[q].next_psn);
  if lead = 0 then
    if Distance(PSN_START, base_mem[q].base) = 0 | OfferSelective(offer) then return false; end;
  else
    if lead - 1 > sent_span then return false; end;
    if OfferSelective(offer) & !(lead < sent_span & lead < BITMAP_SIZE) then return false; end;
  end;
  return OfferFresh(q, offer)
       | (replays > 0 & (Distance(PSN_START, heard[q]) > 0 | heard_selective[q]));
end;

-- Bank arbitration between the packet in C2 and the ACK in A1. Both ports, the base read
-- now and the bitmap write three cycles later, are granted together.
function BankConflict(): boolean;
begin
  if !(c2.valid & a1.valid) then return false; end;
  return (!BaseInHistory(c2.qp, WINDOW_BASE_HISTORY) & BaseBankConflict(c2.qp, a1.qp))
       | BitmapBankConflict(c2.qp, a1.qp);
end;

procedure UpdateChoices();
begin
  for i: table_index_t do can_pick[i] := Eligible(i); end;
  can_admit := budget > 0 & TableCount() < TABLE_SIZE & reserved + CompletionCount() < COMPLETION_SIZE;
  for q: qp_t do
    for o: offer_t do can_offer[q][o] := OfferPlausible(q, o); end;
  end;
  ack_held := BankConflict() & a1.waited < ACK_WAIT_LIMIT;
  window_stalled := BankConflict() & a1.waited = ACK_WAIT_LIMIT;
end;

startstate
begin
  for q: qp_t do
    context_mem[q].next_psn := PSN_START;
    context_mem[q].msn := 0;
    context_mem[q].left := 0;
    base_mem[q].base := PSN_START;
    base_mem[q].cwnd := CWND_INIT;
    for b: bit_t do bitmap_mem[q][b] := false; end;
    admitted[q] := 0;
    released[q] := 0;
    heard[q] := PSN_START;
    heard_selective[q] := false;
  end;
  ClearPacket(c2);
  ClearPacket(c3);
  ClearPacket(c4);
  ClearPacket(c5);
  ClearAck(a1);
  ClearAck(a2);
  ClearAck(a3);
  undefine a4;
  a4.valid := false;
  for k: history_index_t do
    undefine history[k];
    history[k].context_valid := false;
    history[k].base_valid := false;
  end;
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
  replays := REPLAY_BUDGET;
  finished := false;
  UpdateChoices();
end;

-- One core cycle. Every stage works from the registers as they were at the start of the
-- cycle, and the macros take their writes at the end of it.
--   picking, pick_slot: the message that the pick chooses for C2
--   arrival_length, arrival_qp: a message written into the table by C1, length 0 for none
--   offer, offer_qp: an ACK leaving the synchroniser towards A1, 0 for none
-- A QP choice that goes unused copies one that is used, so that it adds no transition.

ruleset picking: boolean; pick_slot: table_index_t;
        arrival_length: 0..LENGTH_MAX; arrival_qp: qp_t;
        offer: 0..8; offer_qp: qp_t do
  rule "core cycle"
      (picking -> (can_pick[pick_slot] & !window_stalled)) & (!picking -> pick_slot = 0)
    & (arrival_length != 0 -> can_admit)
    & (offer != 0 -> (can_offer[offer_qp][offer] & !ack_held))
    & ((arrival_length = 0 & offer != 0) -> arrival_qp = offer_qp)
    & ((arrival_length = 0 & offer = 0 & picking) -> arrival_qp = table[pick_slot].qp)
    & (offer = 0 -> offer_qp = arrival_qp)
  ==>
  var
    offer_cum: psn_t;

    -- C4
    context_view: context_t;
    base_view: base_word_t;
    span: distance_t;
    park: boolean;
    park_qp: qp_t;
    park_msn: msn_t;
    park_index: index_t;
    next_c5: packet_t;

    -- pick, C2 and A1
    pick_qp: qp_t;
    next_c2: packet_t;
    next_c3: packet_t;
    next_a1: ack_t;
    next_a2: ack_t;
    ack_reads: boolean;
    broadcast: boolean;
    in_flight: boolean;

    -- A3
    ack_base: base_word_t;
    lead: distance_t;
    cleared: row_t;
    next_a4: update_t;

    -- C5, A4 and the completion unit
    passed: distance_t;
    slot: 0..COMPLETION_SIZE;
    oldest: completion_index_t;
    found: boolean;
    entry: history_t;
  begin
    -- The receive side remembers what it has said

    if offer != 0 then
      offer_cum := OfferCum(offer_qp, offer);
      if OfferFresh(offer_qp, offer) then
        heard[offer_qp] := offer_cum;
        heard_selective[offer_qp] := OfferSelective(offer);
      else
        replays := replays - 1;
      end;
    end;

    -- C4: the newest write over the read data, then the window check

    park := false;
    undefine park_qp;
    park_msn := 0;
    park_index := 0;
    ClearPacket(next_c5);
    if c4.valid then
      if c5.valid & c5.qp = c4.qp then
        context_view := c5.context;
        cover "context forwarded from C5" true;
      elsif ContextInHistory(c4.qp, CONTEXT_HISTORY) then
        context_view := context_mem[c4.qp];
        if isundefined(c4.context.next_psn) then
          cover "context taken from the history over an unknown read" true;
        else
          cover "context taken from the history" true;
        end;
      else
        context_view := c4.context;
      end;
      if BaseInHistory(c4.qp, WINDOW_BASE_HISTORY) then
        base_view := base_mem[c4.qp];
        if isundefined(c4.base_word.base) then
          cover "base taken from the history over an unknown read" true;
        end;
      else
        base_view := c4.base_word;
      end;

      if c5.valid & c5.qp = c4.qp then
        assert SameContext(context_view, c5.context) "C4 misses the context of C5";
      else
        assert SameContext(context_view, context_mem[c4.qp]) "C4 reads an old context";
      end;
      assert SameBaseWord(base_view, base_mem[c4.qp]) "C4 reads an old base";
      assert context_view.msn = c4.msn
           & ((context_view.left = 0 & c4.index = 0)
            | (context_view.left != 0 & c4.index = c4.length - context_view.left))
        "packet out of order at C4";

      -- The window limit register stays at WINDOW_MAX here, so cwnd alone decides
      span := Distance(base_view.base, context_view.next_psn);
      assert span <= WINDOW_MAX "base passed the next PSN";

      if span < base_view.cwnd then
        next_c5 := c4;
        next_c5.psn := context_view.next_psn;
        undefine next_c5.base_word;
        next_c5.context.next_psn := Add(context_view.next_psn, 1);
        if c4.index = c4.length - 1 then
          next_c5.context.msn := context_view.msn + 1;
          next_c5.context.left := 0;
        else
          next_c5.context.msn := context_view.msn;
          next_c5.context.left := c4.length - 1 - c4.index;
        end;
        if next_c5.psn = 0 then
          cover "PSN wraps" true;
        end;
      else
        park := true;
        park_qp := c4.qp;
        park_msn := c4.msn;
        park_index := c4.index;
      end;
    end;

    -- C2 and A1: arbitration for the banks, reads, and squash of the parking QP's packets

    ack_reads := a1.valid & !ack_held;
    ClearPacket(next_c3);
    next_c2 := c2;
    if c2.valid then
      if park & park_qp = c2.qp then
        ClearPacket(next_c2);
        if c2.msn != park_msn then
          cover "park squashes the next message of the same QP in C2" true;
        end;
      elsif window_stalled then
        cover "ACK waited two cycles and stalls C2" true;
      else
        ClearPacket(next_c2);
        next_c3 := c2;
        if c5.valid & c5.qp = c2.qp then
          undefine next_c3.context;
        else
          next_c3.context := context_mem[c2.qp];
        end;
        if BaseInHistory(c2.qp, WINDOW_BASE_HISTORY) then
          next_c3.base_word := base_mem[c2.qp];
          cover "window read takes the base from the history" true;
        elsif BaseWritten(c2.qp) then
          undefine next_c3.base_word;
        else
          next_c3.base_word := base_mem[c2.qp];
        end;
        if ack_reads & SharedBaseWord(c2.qp, a1.qp) & !BaseInHistory(c2.qp, WINDOW_BASE_HISTORY) then
          cover "ACK and window read share one base read" true;
        end;
      end;
    end;

    ClearAck(next_a2);
    next_a1 := a1;
    if a1.valid then
      if ack_reads then
        next_a2 := a1;
        undefine next_a2.waited;
        if BaseWritten(a1.qp) then
          undefine next_a2.base_word;
        else
          next_a2.base_word := base_mem[a1.qp];
        end;
        ClearAck(next_a1);
      else
        next_a1.waited := a1.waited + 1;
      end;
    end;

    -- Pick. A pick of the parking QP in the same cycle is squashed as well.

    if picking then
      pick_qp := table[pick_slot].qp;
      if park & park_qp = pick_qp & SQUASH_PICK then
        if table[pick_slot].msn != park_msn then
          cover "park squashes the next message of the same QP at the pick" true;
        end;
      else
        next_c2.valid := true;
        next_c2.qp := pick_qp;
        next_c2.msn := table[pick_slot].msn;
        next_c2.index := table[pick_slot].sent;
        next_c2.length := table[pick_slot].length;
      end;
      table[pick_slot].sent := table[pick_slot].sent + 1;
      for i: table_index_t do
        if table[i].valid & table[i].qp = pick_qp then table[i].wake := false; end;
      end;
    end;

    -- A3: the newest base, the clear mask from the base, cumulative PSN and selective bit

    undefine next_a4;
    next_a4.valid := false;
    if a3.valid then
      if a4.valid & a4.qp = a3.qp then
        ack_base := a4.base_word;
        cover "ACK takes the base of the ACK ahead of it" true;
      elsif BaseInHistory(a3.qp, ACK_HISTORY) then
        ack_base := base_mem[a3.qp];
        cover "ACK takes the base from the history" true;
      else
        ack_base := a3.base_word;
      end;

      if a4.valid & a4.qp = a3.qp then
        assert SameBaseWord(ack_base, a4.base_word) "A3 misses the base of A4";
      else
        assert SameBaseWord(ack_base, base_mem[a3.qp]) "A3 reads an old base";
      end;

      lead := Distance(ack_base.base, a3.cum);
      if lead > BITMAP_SIZE then
        cover "ACK below the base dropped" true;
      else
        if lead = 0 then
          cover "duplicate ACK" true;
        end;
        for b: bit_t do cleared[b] := false; end;
        for j: 0..BITMAP_SIZE-1 do
          if j < lead then cleared[Slot(Add(ack_base.base, j))] := true; end;
        end;
        if a3.selective then
          cleared[Slot(Add(a3.cum, 1))] := true;
        end;

        next_a4.valid := true;
        next_a4.qp := a3.qp;
        next_a4.cleared := cleared;
        next_a4.base_word.base := a3.cum;
        next_a4.base_word.cwnd := ack_base.cwnd;
        if (ack_base.base >> Boundary(ack_base.cwnd)) != (a3.cum >> Boundary(ack_base.cwnd))
           & ack_base.cwnd < WINDOW_MAX then
          next_a4.base_word.cwnd := ack_base.cwnd + 1;
        end;
      end;
    end;

    -- C5 and A4 write the macros, with a set and a clear of one row merged into one write

    if c5.valid & a4.valid then
      assert !BitmapBankConflict(c5.qp, a4.qp) "bitmap write port taken twice";
      if c5.qp = a4.qp then
        cover "bitmap set and clear merged into one write" true;
        assert !a4.cleared[Slot(c5.psn)] "set and clear meet on one bitmap bit";
      end;
    end;

    if a4.valid then
      for b: bit_t do
        if a4.cleared[b] & bitmap_mem[a4.qp][b] then
          passed := Distance(base_mem[a4.qp].base, SlotPsn(base_mem[a4.qp].base, b));
          assert passed < Distance(base_mem[a4.qp].base, a4.base_word.base)
               | passed = Distance(base_mem[a4.qp].base, a4.base_word.base) + 1
            "ACK clears the bit of a PSN it does not acknowledge";
          bitmap_mem[a4.qp][b] := false;
        end;
      end;
      base_mem[a4.qp] := a4.base_word;
    end;

    if c5.valid then
      assert c5.psn = context_mem[c5.qp].next_psn "PSN assigned twice or skipped";
      assert c5.msn = context_mem[c5.qp].msn
           & ((context_mem[c5.qp].left = 0 & c5.index = 0)
            | (context_mem[c5.qp].left != 0 & c5.index = c5.length - context_mem[c5.qp].left))
        "messages of a QP sent out of arrival order";
      assert !bitmap_mem[c5.qp][Slot(c5.psn)] "outstanding bit set twice";
      bitmap_mem[c5.qp][Slot(c5.psn)] := true;
      context_mem[c5.qp] := c5.context;

      if c5.index = 0 then
        assert reserved > 0 "completion entry taken without a reservation";
        reserved := reserved - 1;
        slot := CompletionCount();
        completions[slot].valid := true;
        completions[slot].qp := c5.qp;
        completions[slot].msn := c5.msn;
        completions[slot].recorded := false;
        undefine completions[slot].last;
        completions[slot].done := false;
      end;
      if c5.index = c5.length - 1 then
        for i: completion_index_t do
          if completions[i].valid & completions[i].qp = c5.qp & completions[i].msn = c5.msn then
            completions[i].recorded := true;
            completions[i].last := c5.psn;
          end;
        end;
        found := false;
        for i: table_index_t do
          if !found & table[i].valid & table[i].qp = c5.qp & table[i].msn = c5.msn then
            found := true;
            for j: table_index_t do
              if j >= i & j < TABLE_SIZE - 1 then table[j] := table[j + 1]; end;
            end;
            undefine table[TABLE_SIZE - 1];
            table[TABLE_SIZE - 1].valid := false;
          end;
        end;
        assert found "message left the table early";
      end;
    end;

    -- Park: block the failing message, rewind the QP to the failing packet, squash C3.
    -- A broadcast of the QP in the same cycle leaves its wake-pending bit set.

    broadcast := a4.valid;
    if park then
      if c3.valid & c3.qp = park_qp then
        if c3.msn != park_msn then
          cover "park squashes the next message of the same QP in C3" true;
        end;
        ClearPacket(c3);
      end;
      for i: table_index_t do
        if table[i].valid & table[i].qp = park_qp then
          if table[i].msn = park_msn then
            table[i].sent := park_index;
            table[i].blocked := true;
          elsif table[i].msn > park_msn then
            table[i].sent := 0;
          end;
          table[i].wake := WAKE_PENDING & broadcast & a4.qp = park_qp;
          if table[i].wake then
            cover "QP parks in the cycle a broadcast passes and stays eligible" true;
          end;
        end;
      end;
    end;

    -- A4 broadcast: completions, unblocking and the wake-pending bit

    if broadcast then
      for i: completion_index_t do
        if completions[i].valid & completions[i].qp = a4.qp & completions[i].recorded & !completions[i].done then
          passed := Distance(completions[i].last, a4.base_word.base);
          if passed >= 1 & passed <= WINDOW_MAX then
            completions[i].done := true;
          end;
        end;
      end;
      in_flight := (c2.valid & c2.qp = a4.qp) | (c3.valid & c3.qp = a4.qp)
                 | (c4.valid & c4.qp = a4.qp) | (c5.valid & c5.qp = a4.qp);
      for i: table_index_t do
        if table[i].valid & table[i].qp = a4.qp & !(park & park_qp = a4.qp) then
          table[i].blocked := false;
          if WAKE_PENDING & in_flight then table[i].wake := true; end;
        end;
      end;
    end;

    -- Completion unit releases the first done entry with no older entry of its QP

    found := false;
    for i: completion_index_t do
      if !found & completions[i].valid & completions[i].done &
         !exists j: completion_index_t do
           j < i & completions[j].valid & completions[j].qp = completions[i].qp
         end then
        oldest := i;
        found := true;
      end;
    end;
    if found then
      assert completions[oldest].msn = released[completions[oldest].qp] "completion out of MSN order";
      if exists i: completion_index_t do i < oldest & completions[i].valid end then
        cover "completion passes an older entry of another QP" true;
      end;
      released[completions[oldest].qp] := released[completions[oldest].qp] + 1;
      for j: completion_index_t do
        if j >= oldest & j < COMPLETION_SIZE - 1 then completions[j] := completions[j + 1]; end;
      end;
      undefine completions[COMPLETION_SIZE - 1];
      completions[COMPLETION_SIZE - 1].valid := false;
    end;

    -- C1 writes an arriving message into the table

    if arrival_length != 0 then
      slot := TableCount();
      table[slot].valid := true;
      table[slot].qp := arrival_qp;
      table[slot].msn := admitted[arrival_qp];
      table[slot].length := arrival_length;
      table[slot].sent := 0;
      table[slot].blocked := false;
      table[slot].wake := false;
      admitted[arrival_qp] := admitted[arrival_qp] + 1;
      reserved := reserved + 1;
      budget := budget - 1;
    end;

    -- History and pipeline registers move on

    for k: history_index_t do
      if k < HISTORY_DEPTH - 1 then
        history[HISTORY_DEPTH - 1 - k] := history[HISTORY_DEPTH - 2 - k];
      end;
    end;
    undefine entry;
    entry.context_valid := c5.valid;
    if c5.valid then entry.context_qp := c5.qp; end;
    entry.base_valid := a4.valid;
    if a4.valid then entry.base_qp := a4.qp; end;
    history[0] := entry;

    c5 := next_c5;
    c4 := c3;
    c3 := next_c3;
    c2 := next_c2;
    a4 := next_a4;
    a3 := a2;
    a2 := next_a2;
    a1 := next_a1;
    if offer != 0 then
      assert !a1.valid "ACK offered while A1 is held";
      a1.valid := true;
      a1.qp := offer_qp;
      a1.cum := offer_cum;
      a1.selective := OfferSelective(offer);
      a1.waited := 0;
      undefine a1.base_word;
    end;
    UpdateChoices();
  end;
end;

-- Every move other than an idle cycle uses up work, PSNs or ACK replays, so a state whose
-- only move is an idle cycle is a deadlock. This rule keeps the final state from being one.
rule "every message has completed"
  AllComplete()
==>
begin
  finished := !finished;
end;

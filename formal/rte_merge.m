-- sizes
const
  CONTEXTS : 2;
  PAIRS : 2;
  GENERATIONS : 2;
  COUNT : 2;
  MAX_EXTENTS : 3;
  HEADERS : 2;
  ACKNOWLEDGMENTS : 3;
  FAILED_WRITES : 1;
  INIT_LIMIT : 2;
  OPEN_WAIT : 2;
  OPEN_LIMIT : OPEN_WAIT + 1;

-- environment
const
  TRUNCATION : false;
  MISMATCH : false;

-- design choices, set to the other value to see the failure
const
  FORWARDING : true;
  FORWARD_INITIALISE : true;
  WRITE_REGISTERED : false;
  RETIRE_FLAG : true;
  SAMPLE_RETIREMENT : true;
  PENDING_NOT_HELD : true;
  ODD_FLAG_AT_WRITE : true;
  LONE_DECREMENT : 1;
  RESERVE_FAILED : true;
  OPEN_PRIORITY : false;
  OPEN_SLOT_FREE : true;
  OPEN_HOLD : true;
  INIT_HOLD : true;
  INIT_PRIORITY : false;
  DROP_ALL_FINISHES : false;
  FINISH_HOLD : true;
  FINISH_AFTER_OPEN : true;

type
  Context : scalarset(CONTEXTS);
  Pair : scalarset(PAIRS);
  Half : 0..1;
  Generation : 0..GENERATIONS - 1;
  Count : 0..COUNT;
  Length : 1..COUNT;
  Extents : 0..MAX_EXTENTS;
  InitWait : 0..INIT_LIMIT + 1;
  OpenWait : 0..OPEN_LIMIT + 1;
  LinkState : enum { UNWRITTEN, BOTH_HALVES, EVEN_ONLY, CANCELLED };
  Kind : enum { NONE, ACKNOWLEDGE, FINISH };
  Cause : enum { APPLIED, CONTEXT_FREE, STALE_GENERATION, NOT_IN_TRANSFER, COUNT_UNDERFLOW };

  -- one half of a word of C
  Counter : record
    live : boolean;
    owner : Context;
    count : Count;
  end;

  Word : array [Half] of Counter;

  -- acknowledgment context in B
  Entry : record
    generation : Generation;
    left : Extents;
    mismatch : boolean;
    remote : boolean;
    truncated : boolean;
  end;

  Flags : record
    left : boolean;
    retired : array [Half] of boolean;
  end;

  Completion : record
    completes : boolean;
    truncated : boolean;
    mismatch : boolean;
    remote : boolean;
  end;

  Acknowledgment : record
    valid : boolean;
    context : Context;
    generation : Generation;
    pair : Pair;
    half : Half;
    length : Length;
    failed : boolean;
  end;

  Open : record
    valid : boolean;
    context : Context;
    generation : Generation;
    count : Extents;
  end;

  Finish : record
    valid : boolean;
    context : Context;
    discard : Extents;
    mismatch : boolean;
    truncated : boolean;
  end;

  Initialise : record
    valid : boolean;
    pair : Pair;
    context : Context;
    odd_used : boolean;
  end;

  -- a transfer at the table writer, with the index of its terminator (cut = count for none)
  Transfer : record
    context : Context;
    count : Extents;
    cut : Extents;
    next : Extents;
    reservation : Pair;
    finish_sent : boolean;
  end;

  EventKind : enum { NO_EVENT, HEADER, FINISH_SENT, WRITER };

  Event : record
    kind : EventKind;
    context : Context;
    count : Extents;
    cut : Extents;
    mismatch : boolean;
    take : Pair;
    reserve : Pair;
  end;

  -- the fields from expected on are the outcome that the reference gave at admission
  Operation : record
    kind : Kind;
    acknowledgment : Acknowledgment;
    finish : Finish;
    reserved : boolean;
    retired : array [Half] of boolean;
    written : boolean;
    single : boolean;
    current : boolean;
    expected : Cause;
    expected_pair_retires : boolean;
    expected_completion : Completion;
  end;

  CWrite : record
    valid : boolean;
    acknowledgment : boolean;
    pair : Pair;
    word : Word;
  end;

  BWrite : record
    valid : boolean;
    context : Context;
    entry : Entry;
  end;

var
  -- tables C and B, the context valid bits and the generations that decode gives
  counters : array [Pair] of Word;
  contexts : array [Context] of Entry;
  valid : array [Context] of boolean;
  generation : array [Context] of Generation;

  -- extent pool
  flags : array [Pair] of Flags;
  link_state : array [Pair] of LinkState;

  -- decode's slots, the finish that decode has still to send, the initialise slot and the queue head
  open_slot : Open;
  open_waited : 0..OPEN_WAIT;
  finish_slot : Finish;
  pending_finish : Finish;
  init_slot : Initialise;
  init_hold : boolean;
  head : Acknowledgment;

  -- table writer
  transfers : array [0..HEADERS - 1] of Transfer;
  queued : 0..HEADERS;

  -- pipeline
  modify_stage : Operation;
  read_word : Word;
  read_entry : Entry;
  last_c : CWrite;
  last_b : BWrite;

  -- reference, every operation applied whole at the edge that orders it
  reference_counters : array [Pair] of Word;
  reference_contexts : array [Context] of Entry;
  reference_open : array [Context] of boolean;
  finished : array [Context] of boolean;

  -- waiting counts
  init_wait : InitWait;
  open_wait : OpenWait;
  acknowledgment_wait : 0..2;

  headers_left : 0..HEADERS;
  acknowledgments_left : 0..ACKNOWLEDGMENTS;
  failures_left : 0..FAILED_WRITES;

function no_completion() : Completion;
var completion : Completion;
begin
  completion.completes := false;
  completion.truncated := false;
  completion.mismatch := false;
  completion.remote := false;
  return completion;
end;

function completion_of(entry : Entry) : Completion;
var completion : Completion;
begin
  completion.completes := true;
  completion.truncated := entry.truncated;
  completion.mismatch := !entry.truncated & entry.mismatch;
  completion.remote := !entry.truncated & entry.remote;
  return completion;
end;

function same_completion(a : Completion; b : Completion) : boolean;
begin
  return a.completes = b.completes
    & (!a.completes | a.truncated = b.truncated & a.mismatch = b.mismatch & a.remote = b.remote);
end;

function free(p : Pair) : boolean;
begin
  return flags[p].left & flags[p].retired[0] & flags[p].retired[1];
end;

function pair_written(p : Pair) : boolean;
begin
  return link_state[p] = BOTH_HALVES | link_state[p] = EVEN_ONLY;
end;

function init_pending(p : Pair) : boolean;
begin
  return init_slot.valid & init_slot.pair = p;
end;

-- combinational signals of the cycle, from the registers
function modify_word() : Word;
begin
  if FORWARDING & last_c.valid & last_c.pair = modify_stage.acknowledgment.pair then
    return last_c.word;
  end;
  return read_word;
end;

function modify_entry(c : Context) : Entry;
begin
  if FORWARDING & last_b.valid & last_b.context = c then
    return last_b.entry;
  end;
  return read_entry;
end;

-- the compare of count and length alone selects C's write port, whatever the checks give
function acknowledgment_takes_c() : boolean;
var word : Word;
begin
  if modify_stage.kind != ACKNOWLEDGE then
    return false;
  end;
  word := modify_word();
  return modify_stage.acknowledgment.length != word[modify_stage.acknowledgment.half].count;
end;

function init_writes() : boolean;
begin
  return init_slot.valid & !acknowledgment_takes_c();
end;

function open_writes() : boolean;
begin
  return open_slot.valid & modify_stage.kind != FINISH
    & (OPEN_PRIORITY | !(modify_stage.kind = ACKNOWLEDGE & modify_stage.reserved));
end;

function finish_dropped() : boolean;
begin
  return finish_slot.valid & (DROP_ALL_FINISHES | !finish_slot.mismatch & !finish_slot.truncated);
end;

function finish_waits() : boolean;
begin
  return finish_slot.valid & !finish_dropped();
end;

function takes_finish() : boolean;
begin
  return finish_waits() & (!FINISH_AFTER_OPEN | !open_slot.valid);
end;

function takes_acknowledgment() : boolean;
begin
  return head.valid & !takes_finish() & !(FINISH_HOLD & finish_waits()) & !init_hold
    & !(OPEN_HOLD & open_slot.valid & open_waited = OPEN_WAIT & !open_writes())
    & !(open_slot.valid & open_slot.context = head.context)
    & !(INIT_PRIORITY & init_slot.valid);
end;

-- reference
procedure reference_initialise(operation : Initialise);
begin
  for h : Half do
    undefine reference_counters[operation.pair][h];
    reference_counters[operation.pair][h].live := h = 0 | operation.odd_used;
    if reference_counters[operation.pair][h].live then
      reference_counters[operation.pair][h].owner := operation.context;
      reference_counters[operation.pair][h].count := COUNT;
    end;
  end;
end;

procedure reference_open_context(operation : Open);
begin
  reference_contexts[operation.context].generation := operation.generation;
  reference_contexts[operation.context].left := operation.count;
  reference_contexts[operation.context].mismatch := false;
  reference_contexts[operation.context].remote := false;
  reference_contexts[operation.context].truncated := false;
  reference_open[operation.context] := true;
end;

procedure reference_complete(c : Context; var completion : Completion);
begin
  assert finished[c] "transfer completed before its finish";
  completion := completion_of(reference_contexts[c]);
  reference_open[c] := false;
end;

procedure reference_finish(operation : Finish; var completion : Completion);
var c : Context;
begin
  c := operation.context;
  completion := no_completion();
  assert reference_open[c] "finish taken while its transfer is not open";
  finished[c] := true;
  reference_contexts[c].left := reference_contexts[c].left - operation.discard;
  reference_contexts[c].mismatch := operation.mismatch;
  reference_contexts[c].truncated := operation.truncated;
  if reference_contexts[c].left = 0 then
    reference_complete(c, completion);
  end;
end;

procedure reference_acknowledge(var operation : Operation);
var a : Acknowledgment;
var completion : Completion;
begin
  a := operation.acknowledgment;
  completion := no_completion();
  operation.expected_pair_retires := false;
  if !reference_open[a.context] then
    operation.expected := CONTEXT_FREE;
  elsif reference_contexts[a.context].generation != a.generation then
    operation.expected := STALE_GENERATION;
  elsif !reference_counters[a.pair][a.half].live then
    operation.expected := NOT_IN_TRANSFER;
  elsif reference_counters[a.pair][a.half].owner != a.context then
    operation.expected := NOT_IN_TRANSFER;
  elsif a.length > reference_counters[a.pair][a.half].count then
    operation.expected := COUNT_UNDERFLOW;
  else
    operation.expected := APPLIED;
    reference_contexts[a.context].remote := reference_contexts[a.context].remote | a.failed;
    reference_counters[a.pair][a.half].count := reference_counters[a.pair][a.half].count - a.length;
    if reference_counters[a.pair][a.half].count = 0 then
      undefine reference_counters[a.pair][a.half];
      reference_counters[a.pair][a.half].live := false;
      reference_contexts[a.context].left := reference_contexts[a.context].left - 1;
      operation.expected_pair_retires := !reference_counters[a.pair][1 - a.half].live;
      if reference_contexts[a.context].left = 0 then
        reference_complete(a.context, completion);
      end;
    end;
  end;
  operation.expected_completion := completion;
end;

-- an acknowledgment of an extent that the reference holds for the transfer that decode has open
function current(a : Acknowledgment) : boolean;
begin
  return valid[a.context] & generation[a.context] = a.generation & reference_counters[a.pair][a.half].live
    & reference_counters[a.pair][a.half].owner = a.context;
end;

startstate "power-up"
begin
  for p : Pair do
    for h : Half do
      undefine counters[p][h];
      counters[p][h].live := false;
      counters[p][h].count := 0;
      flags[p].retired[h] := true;
    end;
    flags[p].left := true;
    link_state[p] := UNWRITTEN;
  end;
  for c : Context do
    contexts[c].generation := 0;
    contexts[c].left := 0;
    contexts[c].mismatch := false;
    contexts[c].remote := false;
    contexts[c].truncated := false;
    valid[c] := false;
    generation[c] := 0;
    finished[c] := true;
  end;
  reference_counters := counters;
  reference_contexts := contexts;
  reference_open := valid;
  undefine open_slot;
  open_slot.valid := false;
  open_waited := 0;
  undefine finish_slot;
  finish_slot.valid := false;
  undefine pending_finish;
  pending_finish.valid := false;
  undefine init_slot;
  init_slot.valid := false;
  init_hold := false;
  undefine head;
  head.valid := false;
  undefine transfers;
  queued := 0;
  undefine modify_stage;
  modify_stage.kind := NONE;
  undefine read_word;
  undefine read_entry;
  undefine last_c;
  last_c.valid := false;
  undefine last_b;
  last_b.valid := false;
  init_wait := 0;
  open_wait := 0;
  acknowledgment_wait := 0;
  headers_left := HEADERS;
  acknowledgments_left := ACKNOWLEDGMENTS;
  failures_left := FAILED_WRITES;
end;

-- table writer at the head transfer: a terminator, a pair with the odd half unused, or a full pair
function writer_lone(t : Transfer) : boolean;
begin
  return t.next + 1 = t.count | t.next + 1 = t.cut;
end;

function writer_reserves(t : Transfer) : boolean;
begin
  return !writer_lone(t) & t.next + 2 < t.count;
end;

function writer_last(t : Transfer) : boolean;
begin
  return t.next = t.cut | writer_lone(t) | t.next + 2 = t.count;
end;

function writer_can(p : Pair; q : Pair) : boolean;
var t : Transfer;
begin
  if queued = 0 then
    return false;
  end;
  t := transfers[0];
  if writer_last(t) & !t.finish_sent then
    return false;
  end;
  if t.next = t.cut then
    return q = p & (t.next = 0 | p = t.reservation);
  end;
  return (!init_slot.valid | init_writes())
    & (t.next = 0 -> free(p)) & (t.next > 0 -> p = t.reservation)
    & (writer_reserves(t) -> free(q) & q != p) & (!writer_reserves(t) -> q = p);
end;

procedure writer_step(p : Pair; q : Pair);
var t : Transfer;
var lone : boolean;
begin
  t := transfers[0];
  if t.next = t.cut then
    if t.next > 0 then
      link_state[p] := CANCELLED;
      flags[p].retired[0] := true;
      flags[p].retired[1] := true;
      flags[p].left := true;
    end;
  else
    lone := writer_lone(t);
    -- the walker leaves each pair as soon as it is written, which frees pairs the earliest
    if t.next = 0 then
      flags[p].retired[0] := false;
      flags[p].retired[1] := lone & ODD_FLAG_AT_WRITE;
    else
      flags[p].retired[1] := flags[p].retired[1] | lone & ODD_FLAG_AT_WRITE;
    end;
    flags[p].left := true;
    if lone then
      link_state[p] := EVEN_ONLY;
    else
      link_state[p] := BOTH_HALVES;
    end;
    if writer_reserves(t) then
      flags[q].left := false;
      flags[q].retired[0] := false;
      flags[q].retired[1] := false;
      link_state[q] := UNWRITTEN;
      transfers[0].reservation := q;
    end;
    init_slot.valid := true;
    init_slot.pair := p;
    init_slot.context := t.context;
    init_slot.odd_used := !lone;
    if !writer_last(t) then
      transfers[0].next := t.next + 2;
    end;
  end;
  if writer_last(t) then
    for i : 0..HEADERS - 2 do
      transfers[i] := transfers[i + 1];
    end;
    undefine transfers[HEADERS - 1];
    queued := queued - 1;
  end;
end;

procedure send_finish();
begin
  finish_slot := pending_finish;
  for i : 0..HEADERS - 1 do
    if i < queued then
      if transfers[i].context = pending_finish.context then
        transfers[i].finish_sent := true;
      end;
    end;
  end;
  undefine pending_finish;
  pending_finish.valid := false;
end;

procedure header(e : Event);
var c : Context;
begin
  c := e.context;
  if pending_finish.valid then
    send_finish();
    cover "finish sent with the next header" true;
  end;
  headers_left := headers_left - 1;
  finished[c] := false;
  valid[c] := true;
  generation[c] := (generation[c] + 1) % GENERATIONS;
  open_slot.valid := true;
  open_slot.context := c;
  open_slot.generation := generation[c];
  open_slot.count := e.count;
  transfers[queued].context := c;
  transfers[queued].count := e.count;
  transfers[queued].cut := e.cut;
  transfers[queued].next := 0;
  undefine transfers[queued].reservation;
  transfers[queued].finish_sent := false;
  queued := queued + 1;
  pending_finish.valid := true;
  pending_finish.context := c;
  pending_finish.discard := e.count - e.cut;
  pending_finish.mismatch := e.mismatch;
  pending_finish.truncated := e.cut < e.count;
end;

-- one rising edge
procedure tick(e : Event);
var a : Acknowledgment;
var f : Finish;
var word : Word;
var entry : Entry;
var counter : Counter;
var cause : Cause;
var context_open : boolean;
var held : boolean;
var retires : boolean;
var pair_retires : boolean;
var applied : boolean;
var decrement : 0..2;
var completion : Completion;
var next_entry : Entry;
var ack_write_b : boolean;
var retire : boolean;
var retire_pair : Pair;
var retire_half : Half;
var close : boolean;
var close_context : Context;
var take_c : boolean;
var init_write : boolean;
var open_write : boolean;
var drop_finish : boolean;
var take_finish : boolean;
var take_acknowledgment : boolean;
var c_write : CWrite;
var b_write : BWrite;
var c_store : CWrite;
var b_store : BWrite;
var operation : Operation;
var next_read_word : Word;
var next_read_entry : Entry;
begin
  -- modify stage
  undefine c_write;
  c_write.valid := false;
  undefine b_write;
  b_write.valid := false;
  ack_write_b := false;
  retire := false;
  close := false;
  take_c := acknowledgment_takes_c();
  if modify_stage.kind = ACKNOWLEDGE then
    a := modify_stage.acknowledgment;
    word := modify_word();
    entry := modify_entry(a.context);
    counter := word[a.half];
    context_open := valid[a.context] & !(OPEN_SLOT_FREE & open_slot.valid & open_slot.context = a.context);
    held := modify_stage.written & !(PENDING_NOT_HELD & init_pending(a.pair));
    retires := a.length = counter.count;
    pair_retires := retires & modify_stage.retired[1 - a.half];
    if !context_open then
      cause := CONTEXT_FREE;
    elsif entry.generation != a.generation then
      cause := STALE_GENERATION;
    elsif !held | !counter.live | modify_stage.retired[a.half] then
      cause := NOT_IN_TRANSFER;
    elsif counter.owner != a.context then
      cause := NOT_IN_TRANSFER;
    elsif a.length > counter.count then
      cause := COUNT_UNDERFLOW;
    else
      cause := APPLIED;
    end;
    applied := cause = APPLIED;
    completion := no_completion();
    if applied then
      if !retires then
        word[a.half].count := counter.count - a.length;
        c_write.valid := true;
        c_write.acknowledgment := true;
        c_write.pair := a.pair;
        c_write.word := word;
      end;
      retire := retires & RETIRE_FLAG;
      retire_pair := a.pair;
      retire_half := a.half;
      next_entry := entry;
      next_entry.remote := entry.remote | a.failed;
      if pair_retires then
        if modify_stage.single then
          decrement := LONE_DECREMENT;
        else
          decrement := 2;
        end;
        assert entry.left >= decrement "extent count below zero";
        next_entry.left := entry.left - decrement;
        if next_entry.left = 0 then
          completion := completion_of(next_entry);
          close := true;
          close_context := a.context;
        end;
      end;
      ack_write_b := modify_stage.reserved;
    end;
    assert cause = modify_stage.expected "outcome differs from the reference";
    assert (pair_retires & applied) = modify_stage.expected_pair_retires "pair retirement differs from the reference";
    assert same_completion(completion, modify_stage.expected_completion) "completion differs from the reference";
    assert !(cause = CONTEXT_FREE & modify_stage.current) "acknowledgment of the open transfer rejected";
    cover "lone extent retired" applied & pair_retires & modify_stage.single;
    cover "failed write applied" FAILED_WRITES = 0 | applied & a.failed;
    cover "acknowledgment completed the transfer" close;
    cover "copy rejected while the pair waits for its initialise operation" ACKNOWLEDGMENTS < 3
      | modify_stage.written & init_pending(a.pair) & counter.live & !modify_stage.retired[a.half]
      & context_open & entry.generation = a.generation & counter.owner = a.context;
    if FORWARDING & last_c.valid & last_c.pair = a.pair then
      cover "word forwarded from an acknowledgment" last_c.acknowledgment & applied;
      cover "word forwarded from an initialise operation" !last_c.acknowledgment & applied;
    end;
    if FORWARDING & last_b.valid & last_b.context = a.context then
      cover "context entry forwarded" applied;
    end;
  elsif modify_stage.kind = FINISH then
    f := modify_stage.finish;
    entry := modify_entry(f.context);
    assert entry.left >= f.discard "extent count below zero";
    next_entry := entry;
    next_entry.left := entry.left - f.discard;
    next_entry.mismatch := f.mismatch;
    next_entry.truncated := f.truncated;
    completion := no_completion();
    if next_entry.left = 0 then
      completion := completion_of(next_entry);
      close := true;
      close_context := f.context;
    end;
    assert same_completion(completion, modify_stage.expected_completion) "completion differs from the reference";
    b_write.valid := true;
    b_write.context := f.context;
    b_write.entry := next_entry;
  end;

  -- write ports
  init_write := init_writes();
  if init_write then
    c_write.valid := true;
    c_write.acknowledgment := false;
    c_write.pair := init_slot.pair;
    for h : Half do
      undefine c_write.word[h];
      c_write.word[h].live := h = 0 | init_slot.odd_used;
      c_write.word[h].owner := init_slot.context;
      if c_write.word[h].live then
        c_write.word[h].count := COUNT;
      else
        c_write.word[h].count := 0;
      end;
    end;
  end;
  open_write := open_writes();
  if ack_write_b then
    b_write.valid := true;
    b_write.context := a.context;
    b_write.entry := next_entry;
  end;
  if open_write then
    b_write.valid := true;
    b_write.context := open_slot.context;
    b_write.entry.generation := open_slot.generation;
    b_write.entry.left := open_slot.count;
    b_write.entry.mismatch := false;
    b_write.entry.remote := false;
    b_write.entry.truncated := false;
  end;

  -- admission, with the reference taking the writes of the edge before the admitted operation
  drop_finish := finish_dropped();
  take_finish := takes_finish();
  take_acknowledgment := takes_acknowledgment();
  if init_write then
    reference_initialise(init_slot);
  end;
  if open_write then
    reference_open_context(open_slot);
  end;
  -- a dropped finish may leave before its open is written
  if drop_finish then
    finished[finish_slot.context] := true;
    assert !finish_slot.mismatch & !finish_slot.truncated "dropped finish changes the transfer";
    if reference_open[finish_slot.context] then
      assert reference_contexts[finish_slot.context].left != 0 "dropped finish completes the transfer";
    end;
  end;
  undefine operation;
  operation.kind := NONE;
  if take_finish then
    operation.kind := FINISH;
    operation.finish := finish_slot;
    reference_finish(finish_slot, operation.expected_completion);
  elsif take_acknowledgment then
    operation.kind := ACKNOWLEDGE;
    operation.acknowledgment := head;
    -- flags and link state of the pair, with the retirement that the modify stage makes at this edge
    operation.retired := flags[head.pair].retired;
    if SAMPLE_RETIREMENT & retire then
      if retire_pair = head.pair then
        operation.retired[retire_half] := true;
        cover "retirement of the edge sampled" true;
      end;
    end;
    operation.written := pair_written(head.pair);
    operation.single := link_state[head.pair] = EVEN_ONLY;
    operation.reserved := operation.retired[1 - head.half] | RESERVE_FAILED & head.failed;
    operation.current := current(head);
    reference_acknowledge(operation);
  end;
  cover "acknowledgment held for an initialise operation" head.valid & !take_acknowledgment & init_hold;
  cover "admission held for a waiting open" open_slot.valid & open_waited = OPEN_WAIT & !open_write;
  cover "acknowledgment held for a finish" !MISMATCH & !TRUNCATION | take_finish & head.valid;
  cover "finish completed the transfer" !TRUNCATION | modify_stage.kind = FINISH & close;

  -- memories at the edge, written from the modify stage or, when registered, from the last write
  if WRITE_REGISTERED then
    c_store := last_c;
    b_store := last_b;
  else
    c_store := c_write;
    b_store := b_write;
  end;
  undefine next_read_word;
  undefine next_read_entry;
  if operation.kind = ACKNOWLEDGE then
    if !(c_store.valid & c_store.pair = head.pair) then
      next_read_word := counters[head.pair];
    end;
    if !(b_store.valid & b_store.context = head.context) then
      next_read_entry := contexts[head.context];
    end;
  elsif operation.kind = FINISH then
    if !(b_store.valid & b_store.context = finish_slot.context) then
      next_read_entry := contexts[finish_slot.context];
    end;
  end;
  if c_store.valid then
    counters[c_store.pair] := c_store.word;
  end;
  if b_store.valid then
    contexts[b_store.context] := b_store.entry;
  end;
  read_word := next_read_word;
  read_entry := next_read_entry;
  if FORWARD_INITIALISE | !c_write.valid | c_write.acknowledgment then
    last_c := c_write;
  else
    undefine last_c;
    last_c.valid := false;
  end;
  last_b := b_write;

  -- waiting counts
  if init_slot.valid & !init_write then
    init_wait := init_wait + 1;
  else
    init_wait := 0;
  end;
  if open_slot.valid & !open_write then
    open_wait := open_wait + 1;
  else
    open_wait := 0;
  end;
  if head.valid & !take_acknowledgment & !open_slot.valid & !finish_slot.valid then
    acknowledgment_wait := acknowledgment_wait + 1;
  else
    acknowledgment_wait := 0;
  end;
  assert init_wait <= INIT_LIMIT "initialisation starved";
  assert open_wait <= OPEN_LIMIT "open starved";
  assert acknowledgment_wait <= 1 "acknowledgment starved";

  -- registers
  init_hold := INIT_HOLD & init_slot.valid & take_c & !init_hold;
  if !open_slot.valid | open_write then
    open_waited := 0;
  elsif open_waited != OPEN_WAIT then
    open_waited := open_waited + 1;
  end;
  if open_write then
    undefine open_slot;
    open_slot.valid := false;
  end;
  if drop_finish | take_finish then
    undefine finish_slot;
    finish_slot.valid := false;
  end;
  if init_write then
    undefine init_slot;
    init_slot.valid := false;
  end;
  if take_acknowledgment then
    undefine head;
    head.valid := false;
  end;
  if retire then
    flags[retire_pair].retired[retire_half] := true;
  end;
  if close then
    valid[close_context] := false;
  end;
  modify_stage := operation;

  cover "reservation cancelled" !TRUNCATION | e.kind = WRITER & transfers[0].next = transfers[0].cut
    & transfers[0].next > 0;
  cover "terminator as the first code" !TRUNCATION | e.kind = WRITER & transfers[0].next = transfers[0].cut
    & transfers[0].next = 0;

  -- decode and the table writer
  switch e.kind
  case HEADER:
    header(e);
  case FINISH_SENT:
    send_finish();
  case WRITER:
    writer_step(e.take, e.reserve);
  endswitch;
end;

function nothing() : Event;
var e : Event;
begin
  undefine e;
  e.kind := NO_EVENT;
  return e;
end;

rule "clock"
  true
==>
begin
  tick(nothing());
end;

-- an acknowledgment enters the queue between two edges
ruleset c : Context; g : Generation; p : Pair; h : Half; l : Length; failed : boolean do
  rule "acknowledgment arrives"
    !head.valid & acknowledgments_left > 0 & (failed -> failures_left > 0)
  ==>
  begin
    head.valid := true;
    head.context := c;
    head.generation := g;
    head.pair := p;
    head.half := h;
    head.length := l;
    head.failed := failed;
    acknowledgments_left := acknowledgments_left - 1;
    if failed then
      failures_left := failures_left - 1;
    end;
  end;
end;

ruleset c : Context; n : Extents; j : Extents; m : boolean do
  rule "clock, header"
    (n = 1 | n = MAX_EXTENTS) & j <= n & (TRUNCATION | j = n) & (m -> MISMATCH & j = n)
    & headers_left > 0 & !valid[c] & !open_slot.valid & queued < HEADERS
    & (pending_finish.valid -> !finish_slot.valid)
  ==>
  var e : Event;
  begin
    undefine e;
    e.kind := HEADER;
    e.context := c;
    e.count := n;
    e.cut := j;
    e.mismatch := m;
    tick(e);
  end;
end;

rule "clock, finish"
  pending_finish.valid & !finish_slot.valid
==>
var e : Event;
begin
  undefine e;
  e.kind := FINISH_SENT;
  tick(e);
end;

ruleset p : Pair; q : Pair do
  rule "clock, table writer"
    writer_can(p, q)
  ==>
  var e : Event;
  begin
    undefine e;
    e.kind := WRITER;
    e.take := p;
    e.reserve := q;
    tick(e);
  end;
end;

-- the tables against the reference while no operation is in flight; an extent that has retired beside a
-- partner that has not is still counted in B
function partial(c : Context) : Extents;
var n : Extents;
begin
  n := 0;
  for p : Pair do
    if link_state[p] = BOTH_HALVES & !init_pending(p) & flags[p].retired[0] != flags[p].retired[1] then
      if counters[p][0].owner = c then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "tables match the reference while no operation is in flight"
  modify_stage.kind = NONE & (!WRITE_REGISTERED | !last_c.valid & !last_b.valid)
  -> (forall p : Pair do forall h : Half do
        (pair_written(p) & !init_pending(p) & counters[p][h].live & !flags[p].retired[h])
          = reference_counters[p][h].live
        & (reference_counters[p][h].live
           -> counters[p][h].owner = reference_counters[p][h].owner
              & counters[p][h].count = reference_counters[p][h].count)
      endforall endforall)
   & (forall c : Context do
        (valid[c] & !(open_slot.valid & open_slot.context = c)) = reference_open[c]
        & (reference_open[c]
           -> contexts[c].generation = reference_contexts[c].generation
              & contexts[c].left = reference_contexts[c].left + partial(c)
              & contexts[c].mismatch = reference_contexts[c].mismatch
              & contexts[c].remote = reference_contexts[c].remote
              & contexts[c].truncated = reference_contexts[c].truncated)
      endforall);

-- sizes
const
  CONTEXTS : 2;
  PAIRS : 2;
  MAX_COUNT : 5;
  MAX_LENGTH : 3;
  MAX_PAYLOAD : 2;
  GENERATIONS : 2;
  NETWORK : 2;
  MESSAGES : 3;
  RESETS : 1;
  COPIES : 0;
  FAILED_WRITES : 0;

-- design choices, set to the other value to see the failure
const
  FREE_NEEDS_LEFT : true;
  LEFT_AT_END : true;
  RESERVE_SUCCESSOR : false;
  WALKER_WAITS_FOR_COUNT : true;
  OPEN_CONTEXT_HOLD : true;
  RETIRE_FLAG : true;
  ODD_FLAG_AT_WRITE : true;
  LEFT_AT_CANCEL : true;
  LONE_DECREMENT : 1;
  RESERVE_FAILED : true;
  DROP_ALL_FINISHES : false;
  FINISH_HOLD : true;

-- environment
const
  AGE_LIMIT : true;
  EARLY_COPY : false;
  TRUNCATION : false;
  MISMATCH : false;

type
  Context : scalarset(CONTEXTS);
  Pair : scalarset(PAIRS);
  Slot : scalarset(NETWORK);
  Half : 0..1;
  Generation : 0..GENERATIONS - 1;
  Age : 0..GENERATIONS;
  Index : 0..MAX_COUNT - 1;
  Count : 1..MAX_COUNT;
  Left : 0..MAX_COUNT;
  Length : MAX_PAYLOAD..MAX_LENGTH;
  Remaining : 0..MAX_LENGTH;
  Piece : 0..(MAX_LENGTH + MAX_PAYLOAD - 1) / MAX_PAYLOAD;
  PieceIndex : 0..(MAX_LENGTH + MAX_PAYLOAD - 1) / MAX_PAYLOAD - 1;
  AckLength : 1..MAX_PAYLOAD;
  QueueIndex : 0..PAIRS - 1;
  QueueCount : 0..PAIRS;
  WalkMode : enum { WALK_IDLE, WALK_LOAD, WALK_ISSUE, WALK_LINK };
  LinkState : enum { LINK_UNWRITTEN, LINK_NEXT, LINK_LAST_EVEN, LINK_LAST_ODD, LINK_TRUNCATED_EVEN, LINK_CANCELLED };
  Cause : enum { APPLIED, CONTEXT_FREE, STALE_GENERATION, NOT_IN_TRANSFER, COUNT_UNDERFLOW };

  Extent : record
    index : Index;
    length : Length;
  end;

  -- one half of a word of C; spent and heard are bookkeeping of the model
  Counter : record
    live : boolean;
    owner : Context;
    index : Index;
    count : Remaining;
    spent : boolean;
    heard : array [PieceIndex] of boolean;
  end;

  -- owner and counted are bookkeeping of the model, the merge finds the owner in C
  PoolEntry : record
    left : boolean;
    retired : array [Half] of boolean;
    owner : Context;
    link : Pair;
    state : LinkState;
    counted : boolean;
  end;

  Walk : record
    mode : WalkMode;
    pair : Pair;
    half : Half;
    index : Index;
    piece : Piece;
    length : Length;
    generation : Generation;
  end;

  -- piece, live, age and copy are bookkeeping of the model, not fields of the message
  Acknowledgment : record
    context : Context;
    generation : Generation;
    pair : Pair;
    half : Half;
    index : Index;
    length : AckLength;
    failed : boolean;
    piece : PieceIndex;
    live : boolean;
    age : Age;
    copy : boolean;
  end;

  Decode : record
    active : boolean;
    context : Context;
    next : Index;
    count : Count;
    tail : Pair;
    mismatch : boolean;
  end;

  Open : record
    valid : boolean;
    context : Context;
    generation : Generation;
    count : Count;
  end;

  Finish : record
    valid : boolean;
    context : Context;
    discard : Left;
    mismatch : boolean;
    truncated : boolean;
  end;

  Entry : record
    generation : Generation;
    left : Left;
    mismatch : boolean;
    remote : boolean;
    truncated : boolean;
  end;

  -- the status that the completion of a transfer must carry
  Status : record
    mismatch : boolean;
    remote : boolean;
    truncated : boolean;
  end;

var
  offered : 0..MESSAGES;
  resets : 0..RESETS;
  copies : 0..COPIES;
  failures : 0..FAILED_WRITES;

  decode : Decode;
  busy : array [Context] of boolean;
  generation : array [Context] of Generation;
  status : array [Context] of Status;

  pool : array [Pair] of PoolEntry;
  extents : array [Pair] of array [Half] of Extent;
  walker : array [Context] of Walk;

  open_slot : Open;
  finish_slot : Finish;
  queue : array [QueueIndex] of Pair;
  queued : QueueCount;

  open : array [Context] of boolean;
  contexts : array [Context] of Entry;
  counters : array [Pair] of array [Half] of Counter;

  network : array [Slot] of Acknowledgment;
  replay : Acknowledgment;

-- helpers
function pieces(length : Length) : Piece;
begin
  return (length + MAX_PAYLOAD - 1) / MAX_PAYLOAD;
end;

function piece_length(length : Length; piece : Piece) : AckLength;
begin
  if length - piece * MAX_PAYLOAD > MAX_PAYLOAD then
    return MAX_PAYLOAD;
  else
    return length - piece * MAX_PAYLOAD;
  end;
end;

function free(p : Pair) : boolean;
begin
  return pool[p].retired[0] & pool[p].retired[1] & (!FREE_NEEDS_LEFT | pool[p].left);
end;

function single(p : Pair) : boolean;
begin
  return pool[p].state = LINK_LAST_EVEN | pool[p].state = LINK_TRUNCATED_EVEN;
end;

function held(c : Context; g : Generation; p : Pair; h : Half; i : Index) : boolean;
begin
  return open[c] & contexts[c].generation = g & counters[p][h].live & !counters[p][h].spent
    & counters[p][h].owner = c & counters[p][h].index = i;
end;

function written(c : Context; i : Index) : boolean;
begin
  return !(decode.active & decode.context = c & decode.next <= i);
end;

-- a take clears the flags, and the link is a flop that keeps its value until decode writes it again
procedure take(p : Pair; c : Context);
begin
  pool[p].left := false;
  pool[p].retired[0] := false;
  pool[p].retired[1] := false;
  pool[p].owner := c;
  pool[p].state := LINK_UNWRITTEN;
  pool[p].counted := false;
end;

-- a free pair keeps its link and link state, and the model forgets the rest, which nothing reads again
procedure settle(p : Pair);
begin
  if free(p) then
    undefine pool[p].owner;
    undefine extents[p];
    undefine counters[p];
    counters[p][0].live := false;
    counters[p][1].live := false;
  end;
end;

procedure leave(p : Pair);
begin
  pool[p].left := true;
  settle(p);
end;

-- a transfer ends by completion or reset, so its acknowledgments in flight turn stale
procedure end_transfer(c : Context);
begin
  for s : Slot do
    if !isundefined(network[s].context) then
      if network[s].context = c then
        network[s].live := false;
      end;
    end;
  end;
  if !isundefined(replay.context) then
    if replay.context = c then
      replay.live := false;
    end;
  end;
end;

procedure complete(c : Context; by_finish : boolean);
begin
  assert walker[c].mode = WALK_IDLE "completion before the last descriptor";
  assert contexts[c].truncated = status[c].truncated
    & (status[c].truncated | contexts[c].mismatch = status[c].mismatch & contexts[c].remote = status[c].remote)
    "completion status differs from the message";
  open[c] := false;
  busy[c] := false;
  undefine walker[c];
  walker[c].mode := WALK_IDLE;
  end_transfer(c);
  cover "transfer completed" true;
  cover "truncated transfer completed" !TRUNCATION | status[c].truncated;
  cover "transfer completed with a length mismatch" !MISMATCH | status[c].mismatch;
  cover "transfer completed with a remote error" FAILED_WRITES = 0 | status[c].remote;
  cover "finish completed the transfer" !TRUNCATION | by_finish;
end;

-- a transfer of the walker ends in its pair p, or at the cancelled successor of p
procedure walk_ends(c : Context; p : Pair; at_cancel : boolean);
begin
  cover "walker ended at a cancelled successor" !TRUNCATION | at_cancel;
  if LEFT_AT_END then
    leave(p);
  end;
  undefine walker[c];
  walker[c].mode := WALK_IDLE;
end;

-- the walker finds the cancel at the extent edge or while it waits for the pair, and leaves both pairs
procedure end_at_cancel(c : Context; p : Pair; cancelled : Pair);
begin
  if LEFT_AT_CANCEL then
    leave(cancelled);
  end;
  walk_ends(c, p, true);
end;

startstate "power-up"
begin
  offered := 0;
  resets := RESETS;
  copies := COPIES;
  failures := FAILED_WRITES;
  undefine decode;
  decode.active := false;
  for c : Context do
    busy[c] := false;
    generation[c] := 0;
    undefine status[c];
    open[c] := false;
    contexts[c].generation := 0;
    contexts[c].left := 0;
    contexts[c].mismatch := false;
    contexts[c].remote := false;
    contexts[c].truncated := false;
    undefine walker[c];
    walker[c].mode := WALK_IDLE;
  end;
  -- reset sets every flag
  for p : Pair do
    undefine pool[p];
    pool[p].left := true;
    pool[p].retired[0] := true;
    pool[p].retired[1] := true;
    pool[p].state := LINK_UNWRITTEN;
    for h : Half do
      undefine counters[p][h];
      counters[p][h].live := false;
      counters[p][h].count := 0;
    end;
  end;
  undefine extents;
  undefine open_slot;
  open_slot.valid := false;
  undefine finish_slot;
  finish_slot.valid := false;
  undefine queue;
  queued := 0;
  undefine network;
  undefine replay;
end;

function oldest(a : Acknowledgment; c : Context) : boolean;
begin
  return !isundefined(a.context) & a.context = c & a.age = GENERATIONS - 1;
end;

procedure grow_older(var a : Acknowledgment; c : Context);
begin
  if !isundefined(a.context) then
    if a.context = c & a.age < GENERATIONS then
      a.age := a.age + 1;
    end;
  end;
end;

-- clear-to-send header; decode takes none while its open slot is full
ruleset c : Context; n : Count; m : boolean do
  rule "header"
    !decode.active & !open_slot.valid & offered < MESSAGES & (n <= 2 | n = MAX_COUNT) & (m -> MISMATCH)
    & !(AGE_LIMIT & !busy[c] & (oldest(replay, c) | exists s : Slot do oldest(network[s], c) endexists))
  ==>
  begin
    offered := offered + 1;
    if busy[c] then
      cover "tag busy" true;
    else
      busy[c] := true;
      generation[c] := (generation[c] + 1) % GENERATIONS;
      status[c].mismatch := m;
      status[c].remote := false;
      status[c].truncated := false;
      for s : Slot do
        grow_older(network[s], c);
      end;
      grow_older(replay, c);
      open_slot.valid := true;
      open_slot.context := c;
      open_slot.generation := generation[c];
      open_slot.count := n;
      decode.active := true;
      decode.context := c;
      decode.next := 0;
      decode.count := n;
      decode.mismatch := m;
      undefine decode.tail;
      cover "message longer than the pool" MAX_COUNT <= 2 * PAIRS | n > 2 * PAIRS;
    end;
  end;
end;

-- the end of a message; a finish without mismatch or truncation is dropped at once, so it is not kept
procedure end_message(truncated : boolean; written_count : Left);
var c : Context;
begin
  c := decode.context;
  if truncated | decode.mismatch then
    finish_slot.valid := true;
    finish_slot.context := c;
    finish_slot.discard := decode.count - written_count;
    finish_slot.mismatch := !truncated & decode.mismatch;
    finish_slot.truncated := truncated;
  end;
  if truncated then
    status[c].truncated := true;
  end;
  cover "reservation cancelled" !TRUNCATION | truncated & written_count > 0 & written_count % 2 = 0;
  cover "terminator as the first code" !TRUNCATION | truncated & written_count = 0;
  undefine decode;
  decode.active := false;
end;

function message_ends(next : Index; count : Count; lone : boolean) : boolean;
begin
  return lone | next + 2 >= count;
end;

-- decode writes one pair of extents and queues its initialise operation; lone cuts the message after the even
-- extent with a zero-length code
ruleset p : Pair; successor : Pair; first : Length; second : Length; lone : boolean do
  rule "write pair"
    decode.active & queued < PAIRS
    & (lone -> TRUNCATION & RESERVE_SUCCESSOR & decode.next + 1 < decode.count)
    & (decode.next + 1 < decode.count & !lone | second = MAX_PAYLOAD)
    & (message_ends(decode.next, decode.count, lone) -> !finish_slot.valid)
    & (RESERVE_SUCCESSOR & decode.next > 0 -> p = decode.tail)
    & (!(RESERVE_SUCCESSOR & decode.next > 0) -> free(p))
    & (RESERVE_SUCCESSOR & decode.next + 2 < decode.count & !lone -> free(successor) & successor != p)
    & (!(RESERVE_SUCCESSOR & decode.next + 2 < decode.count & !lone) -> successor = p)
  ==>
  var c : Context;
  var pair_holds_two : boolean;
  var waited : boolean;
  var ends : boolean;
  begin
    c := decode.context;
    pair_holds_two := decode.next + 1 < decode.count & !lone;
    ends := message_ends(decode.next, decode.count, lone);
    if !(RESERVE_SUCCESSOR & decode.next > 0) then
      take(p, c);
    end;
    if !pair_holds_two then
      if lone then
        pool[p].state := LINK_TRUNCATED_EVEN;
      else
        pool[p].state := LINK_LAST_EVEN;
      end;
      if ODD_FLAG_AT_WRITE then
        pool[p].retired[1] := true;
      end;
    elsif decode.next + 2 = decode.count then
      pool[p].state := LINK_LAST_ODD;
    else
      pool[p].state := LINK_NEXT;
    end;
    extents[p][0].index := decode.next;
    extents[p][0].length := first;
    if pair_holds_two then
      extents[p][1].index := decode.next + 1;
      extents[p][1].length := second;
    else
      undefine extents[p][1];
    end;

    queue[queued] := p;
    queued := queued + 1;

    if decode.next = 0 then
      walker[c].mode := WALK_LOAD;
      walker[c].pair := p;
      walker[c].half := 0;
      walker[c].index := 0;
      walker[c].piece := 0;
      walker[c].generation := generation[c];
    elsif walker[c].mode = WALK_LINK then
      if RESERVE_SUCCESSOR then
        waited := pool[walker[c].pair].link = p;
      else
        waited := walker[c].pair = decode.tail;
      end;
      if waited then
        cover "walker waited for the pair being written" true;
      end;
    end;

    -- links: a reserved successor, or the tail pointed at this pair
    if RESERVE_SUCCESSOR then
      if decode.next + 2 < decode.count & !lone then
        take(successor, c);
        pool[p].link := successor;
        decode.tail := successor;
      end;
    else
      if decode.next > 0 then
        pool[decode.tail].link := p;
      end;
      decode.tail := p;
    end;

    if ends then
      end_message(lone, decode.next + 1 + (pair_holds_two ? 1 : 0));
    else
      decode.next := decode.next + 2;
    end;
  end;
end;

-- a zero-length code as the next code: the reserved successor is cancelled, or nothing was written yet
rule "terminator"
  TRUNCATION & decode.active & !finish_slot.valid & (decode.next > 0 -> RESERVE_SUCCESSOR)
==>
var c : Context;
var p : Pair;
begin
  c := decode.context;
  if decode.next > 0 then
    p := decode.tail;
    pool[p].state := LINK_CANCELLED;
    pool[p].retired[0] := true;
    pool[p].retired[1] := true;
    settle(p);
    if walker[c].mode = WALK_LINK then
      if pool[walker[c].pair].link = p then
        end_at_cancel(c, walker[c].pair, p);
      end;
    end;
  end;
  end_message(true, decode.next);
end;

-- the merge writes the open into B from decode's slot
rule "open"
  open_slot.valid
==>
var c : Context;
begin
  c := open_slot.context;
  open[c] := true;
  contexts[c].generation := open_slot.generation;
  contexts[c].left := open_slot.count;
  contexts[c].mismatch := false;
  contexts[c].remote := false;
  contexts[c].truncated := false;
  undefine open_slot;
  open_slot.valid := false;
end;

-- the merge takes a finish once the open before it is written, and no acknowledgment passes it
rule "finish"
  finish_slot.valid & !open_slot.valid
==>
var c : Context;
begin
  c := finish_slot.context;
  if !DROP_ALL_FINISHES then
    assert contexts[c].left >= finish_slot.discard "extent count below zero";
    contexts[c].left := contexts[c].left - finish_slot.discard;
    contexts[c].mismatch := finish_slot.mismatch;
    contexts[c].truncated := finish_slot.truncated;
    if contexts[c].left = 0 then
      complete(c, true);
    end;
  end;
  undefine finish_slot;
  finish_slot.valid := false;
end;

-- the merge writes a queued initialise operation
rule "initialise"
  queued > 0
==>
var head : Pair;
var c : Context;
begin
  head := queue[0];
  for i : QueueIndex do
    if i + 1 < queued then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[queued - 1];
  queued := queued - 1;

  c := pool[head].owner;
  for h : Half do
    undefine counters[head][h];
    if isundefined(extents[head][h].index) then
      counters[head][h].live := false;
      counters[head][h].owner := c;
      counters[head][h].count := 0;
    else
      counters[head][h].live := true;
      counters[head][h].owner := c;
      counters[head][h].index := extents[head][h].index;
      counters[head][h].count := extents[head][h].length;
      counters[head][h].spent := false;
      for i : PieceIndex do
        counters[head][h].heard[i] := false;
      end;
    end;
  end;
  pool[head].counted := true;
end;

-- walker
ruleset c : Context do
  rule "load extent"
    walker[c].mode = WALK_LOAD
    & (!WALKER_WAITS_FOR_COUNT | pool[walker[c].pair].counted)
  ==>
  var p : Pair;
  var h : Half;
  begin
    p := walker[c].pair;
    h := walker[c].half;
    assert !free(p) & pool[p].owner = c "walker reads a pair of another transfer";
    assert extents[p][h].index = walker[c].index "extents issued out of order";
    walker[c].length := extents[p][h].length;
    walker[c].piece := 0;
    walker[c].mode := WALK_ISSUE;
  end;

  ruleset s : Slot; failed : boolean do
    rule "issue descriptor"
      walker[c].mode = WALK_ISSUE & isundefined(network[s].context) & (failed -> failures > 0)
    ==>
    var p : Pair;
    begin
      p := walker[c].pair;
      network[s].context := c;
      network[s].generation := walker[c].generation;
      network[s].pair := p;
      network[s].half := walker[c].half;
      network[s].index := walker[c].index;
      network[s].length := piece_length(walker[c].length, walker[c].piece);
      network[s].failed := failed;
      network[s].piece := walker[c].piece;
      network[s].live := true;
      network[s].age := 0;
      network[s].copy := false;
      if failed then
        failures := failures - 1;
      end;
      walker[c].piece := walker[c].piece + 1;
      if walker[c].piece = pieces(walker[c].length) then
        undefine walker[c].length;
        undefine walker[c].piece;
        if walker[c].half = 0 & single(p) | walker[c].half = 1 & pool[p].state = LINK_LAST_ODD then
          walk_ends(c, p, false);
        elsif walker[c].half = 1 & RESERVE_SUCCESSOR & pool[pool[p].link].state = LINK_CANCELLED then
          end_at_cancel(c, p, pool[p].link);
        elsif walker[c].half = 0 then
          walker[c].half := 1;
          walker[c].index := walker[c].index + 1;
          walker[c].mode := WALK_LOAD;
        else
          walker[c].mode := WALK_LINK;
        end;
      end;
    end;
  end;

  rule "follow link"
    walker[c].mode = WALK_LINK & written(c, walker[c].index + 1)
  ==>
  var old : Pair;
  var next : Pair;
  begin
    old := walker[c].pair;
    next := pool[old].link;
    leave(old);
    if free(old) then
      cover "walker freed a retired pair" true;
    end;
    walker[c].pair := next;
    walker[c].half := 0;
    walker[c].index := walker[c].index + 1;
    walker[c].mode := WALK_LOAD;
  end;
end;

procedure acknowledge(a : Acknowledgment);
var c : Context;
var p : Pair;
var h : Half;
var cause : Cause;
var moved : boolean;
var pending : boolean;
var retires : boolean;
var reserved : boolean;
var decrement : 0..2;
begin
  c := a.context;
  p := a.pair;
  h := a.half;
  moved := false;
  pending := false;

  if !open[c] then
    cause := CONTEXT_FREE;
  elsif contexts[c].generation != a.generation then
    cause := STALE_GENERATION;
  elsif pool[p].state = LINK_UNWRITTEN | pool[p].state = LINK_CANCELLED | !pool[p].counted then
    cause := NOT_IN_TRANSFER;
    pending := pool[p].state != LINK_UNWRITTEN & pool[p].state != LINK_CANCELLED;
  elsif pool[p].retired[h] | !counters[p][h].live then
    cause := NOT_IN_TRANSFER;
  elsif counters[p][h].owner != c | counters[p][h].index != a.index then
    cause := NOT_IN_TRANSFER;
    moved := true;
  elsif a.length > counters[p][h].count then
    cause := COUNT_UNDERFLOW;
  else
    cause := APPLIED;
  end;

  assert EARLY_COPY | cause = APPLIED | !a.live | a.copy "live acknowledgment rejected";

  -- a retiring acknowledgment leaves C as it is and sets its extent's flag in the pool
  if cause = APPLIED then
    assert a.live "acknowledgment of an earlier use or a cut transfer applied";
    assert EARLY_COPY | !a.copy "copy applied";
    counters[p][h].heard[a.piece] := true;
    retires := a.length = counters[p][h].count;
    reserved := pool[p].retired[1 - h] | RESERVE_FAILED & a.failed;
    if a.failed then
      status[c].remote := true;
      if reserved then
        contexts[c].remote := true;
      end;
    end;
    if retires then
      for i : PieceIndex do
        assert i >= pieces(extents[p][h].length) | counters[p][h].heard[i]
          "extent retired before every descriptor is acknowledged";
      end;
      counters[p][h].spent := true;
      undefine counters[p][h].heard;
      if pool[p].retired[1 - h] then
        if single(p) then
          decrement := LONE_DECREMENT;
        else
          decrement := 2;
        end;
        assert contexts[c].left >= decrement "extent count below zero";
        contexts[c].left := contexts[c].left - decrement;
      end;
      if RETIRE_FLAG then
        pool[p].retired[h] := true;
      end;
      if free(p) then
        cover "pair freed by its last acknowledgment" true;
      elsif pool[p].retired[0] & pool[p].retired[1] then
        cover "retired pair held for the walker" true;
      end;
      settle(p);
      if contexts[c].left = 0 then
        complete(c, false);
      end;
    else
      counters[p][h].count := counters[p][h].count - a.length;
    end;
  end;

  -- the copy cases are reached only in the run with a copy
  cover "stale acknowledgment rejected with CONTEXT_FREE" !a.live & cause = CONTEXT_FREE;
  cover "stale acknowledgment rejected with STALE_GENERATION" !a.live & cause = STALE_GENERATION;
  cover "copy of a retired extent rejected" COPIES = 0 | a.copy & cause = NOT_IN_TRANSFER & !moved;
  cover "copy of a reused slot rejected" COPIES = 0 | a.copy & moved;
  cover "copy after its transfer ended rejected" COPIES = 0 | a.copy & !a.live;
  cover "copy rejected while its pair waits for its initialise operation" COPIES = 0 | a.copy & pending;
end;

-- while an open waits in decode's slot the acknowledgments of its context are held, and while a finish waits
-- every acknowledgment is held
function admitted(c : Context) : boolean;
begin
  return !(OPEN_CONTEXT_HOLD & open_slot.valid & open_slot.context = c) & !(FINISH_HOLD & finish_slot.valid);
end;

-- acknowledgments, delivered in any order
ruleset s : Slot do
  rule "acknowledge"
    !isundefined(network[s].context) & admitted(network[s].context)
  ==>
  var a : Acknowledgment;
  begin
    a := network[s];
    undefine network[s];
    acknowledge(a);
  end;

  rule "duplicate"
    copies > 0 & !isundefined(network[s].context)
  ==>
  begin
    copies := copies - 1;
    replay := network[s];
    replay.copy := true;
  end;
end;

-- the network delivers its copy after the original's extent has retired
rule "acknowledge copy"
  !isundefined(replay.context) & admitted(replay.context)
  & (EARLY_COPY | !held(replay.context, replay.generation, replay.pair, replay.half, replay.index))
==>
var a : Acknowledgment;
begin
  a := replay;
  undefine replay;
  acknowledge(a);
end;

-- reset cuts every transfer, sets every flag and keeps the generations, the memories and the network
rule "reset"
  resets > 0
==>
begin
  resets := resets - 1;
  if decode.active | queued > 0 | exists c : Context do busy[c] endexists then
    cover "reset cut a transfer" true;
  end;
  undefine decode;
  decode.active := false;
  for c : Context do
    busy[c] := false;
    open[c] := false;
    undefine walker[c];
    walker[c].mode := WALK_IDLE;
    end_transfer(c);
  end;
  for p : Pair do
    pool[p].left := true;
    pool[p].retired[0] := true;
    pool[p].retired[1] := true;
    pool[p].state := LINK_UNWRITTEN;
    settle(p);
  end;
  undefine open_slot;
  open_slot.valid := false;
  undefine finish_slot;
  finish_slot.valid := false;
  undefine queue;
  queued := 0;
end;

-- every other rule moves toward the end of the bounded input, so the state graph has no other cycle
-- and a state without a successor is a hang, which the deadlock check reports
rule "quiet"
  offered = MESSAGES & !decode.active & queued = 0 & !open_slot.valid & !finish_slot.valid
  & forall c : Context do !busy[c] endforall
  & forall s : Slot do isundefined(network[s].context) endforall
  & isundefined(replay.context)
==>
begin
end;

invariant "every pair in use belongs to an open transfer"
  forall p : Pair do !free(p) -> busy[pool[p].owner] endforall;

invariant "a free context has no walk"
  forall c : Context do !busy[c] -> walker[c].mode = WALK_IDLE endforall;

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

-- design choices, set to the other value to see the failure
const
  FREE_RULE : 0;
  RESERVE_SUCCESSOR : false;
  WALKER_WAITS_FOR_COUNT : true;
  MERGE_OPEN_BIT : true;

-- environment
const
  AGE_LIMIT : true;
  EARLY_COPY : false;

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
  Cause : enum { APPLIED, CONTEXT_FREE, STALE_GENERATION, NOT_IN_TRANSFER, COUNT_UNDERFLOW };

  Extent : record
    index : Index;
    length : Length;
  end;

  -- one half of a word of C, and the descriptors heard of so far
  Counter : record
    owner : Context;
    index : Index;
    count : Remaining;
    heard : array [PieceIndex] of boolean;
  end;

  -- owner is bookkeeping of the model, the merge finds the owner in C
  PoolEntry : record
    used : boolean;
    owner : Context;
    link : Pair;
    pinned : boolean;
    last : boolean;
    counted : boolean;
    retired : boolean;
  end;

  Initialise : record
    pair : Pair;
    opens : boolean;
    context : Context;
    generation : Generation;
    count : Count;
  end;

  Walk : record
    mode : WalkMode;
    pair : Pair;
    half : Half;
    index : Index;
    piece : Piece;
    length : Length;
    count : Count;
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
  end;

var
  offered : 0..MESSAGES;
  resets : 0..RESETS;
  copies : 0..COPIES;

  decode : Decode;
  busy : array [Context] of boolean;
  generation : array [Context] of Generation;

  pool : array [Pair] of PoolEntry;
  extents : array [Pair] of array [Half] of Extent;
  walker : array [Context] of Walk;

  queue : array [QueueIndex] of Initialise;
  queued : QueueCount;

  open : array [Context] of boolean;
  contexts : array [Context] of record generation : Generation; left : Left; end;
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

function held(c : Context; g : Generation; p : Pair; h : Half; i : Index) : boolean;
begin
  return open[c] & contexts[c].generation = g & counters[p][h].count > 0
    & counters[p][h].owner = c & counters[p][h].index = i;
end;

-- the link is a flop and keeps its value until decode writes it again
procedure free_pair(p : Pair);
begin
  pool[p].used := false;
  undefine pool[p].owner;
  undefine pool[p].pinned;
  undefine pool[p].last;
  undefine pool[p].counted;
  undefine pool[p].retired;
  undefine extents[p];
end;

function written(c : Context; i : Index) : boolean;
begin
  return !(decode.active & decode.context = c & decode.next <= i);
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

procedure complete(c : Context);
begin
  assert walker[c].mode = WALK_IDLE "completion before the last descriptor";
  open[c] := false;
  busy[c] := false;
  undefine walker[c];
  walker[c].mode := WALK_IDLE;
  end_transfer(c);
  cover "transfer completed" true;
end;

startstate "power-up"
begin
  offered := 0;
  resets := RESETS;
  copies := COPIES;
  undefine decode;
  decode.active := false;
  for c : Context do
    busy[c] := false;
    generation[c] := 0;
    open[c] := false;
    contexts[c].generation := 0;
    contexts[c].left := 0;
    undefine walker[c];
    walker[c].mode := WALK_IDLE;
  end;
  for p : Pair do
    undefine pool[p];
    free_pair(p);
    for h : Half do
      undefine counters[p][h];
      counters[p][h].count := 0;
    end;
  end;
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

-- clear-to-send header
ruleset c : Context; n : Count do
  rule "header"
    !decode.active & offered < MESSAGES & (n <= 2 | n = MAX_COUNT)
    & !(AGE_LIMIT & !busy[c] & (oldest(replay, c) | exists s : Slot do oldest(network[s], c) endexists))
  ==>
  begin
    offered := offered + 1;
    if busy[c] then
      cover "tag busy" true;
    else
      busy[c] := true;
      generation[c] := (generation[c] + 1) % GENERATIONS;
      for s : Slot do
        grow_older(network[s], c);
      end;
      grow_older(replay, c);
      decode.active := true;
      decode.context := c;
      decode.next := 0;
      decode.count := n;
      undefine decode.tail;
      if n > 2 * PAIRS then
        cover "message longer than the pool" true;
      end;
    end;
  end;
end;

-- decode writes one pair of extents and queues its count initialisation
ruleset p : Pair; successor : Pair; first : Length; second : Length do
  rule "write pair"
    decode.active & queued < PAIRS
    & (decode.next + 1 < decode.count | second = MAX_PAYLOAD)
    & (RESERVE_SUCCESSOR & decode.next > 0 -> p = decode.tail)
    & (!(RESERVE_SUCCESSOR & decode.next > 0) -> !pool[p].used)
    & (RESERVE_SUCCESSOR & decode.next + 2 < decode.count -> !pool[successor].used & successor != p)
    & (!(RESERVE_SUCCESSOR & decode.next + 2 < decode.count) -> successor = p)
  ==>
  var c : Context;
  var pair_holds_two : boolean;
  var waited : boolean;
  begin
    c := decode.context;
    pair_holds_two := decode.next + 1 < decode.count;
    pool[p].used := true;
    pool[p].owner := c;
    pool[p].pinned := false;
    pool[p].last := decode.next + 2 >= decode.count;
    pool[p].counted := false;
    pool[p].retired := false;
    extents[p][0].index := decode.next;
    extents[p][0].length := first;
    if pair_holds_two then
      extents[p][1].index := decode.next + 1;
      extents[p][1].length := second;
    end;

    queue[queued].pair := p;
    queue[queued].opens := decode.next = 0;
    if decode.next = 0 then
      queue[queued].context := c;
      queue[queued].generation := generation[c];
      queue[queued].count := decode.count;
    end;
    queued := queued + 1;

    if decode.next = 0 then
      walker[c].mode := WALK_LOAD;
      walker[c].pair := p;
      walker[c].half := 0;
      walker[c].index := 0;
      walker[c].piece := 0;
      walker[c].count := decode.count;
      walker[c].generation := generation[c];
      pool[p].pinned := true;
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
      if decode.next + 2 < decode.count then
        pool[successor].used := true;
        pool[successor].owner := c;
        pool[successor].pinned := false;
        pool[successor].counted := false;
        pool[successor].retired := false;
        pool[p].link := successor;
        decode.tail := successor;
      end;
    else
      if decode.next > 0 then
        pool[decode.tail].link := p;
      end;
      decode.tail := p;
    end;

    if decode.next + 2 >= decode.count then
      undefine decode;
      decode.active := false;
    else
      decode.next := decode.next + 2;
    end;
  end;
end;

-- the merge writes a queued count initialisation, and with the first pair the context
rule "initialise"
  queued > 0
==>
var head : Initialise;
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

  if head.opens then
    c := head.context;
    open[c] := true;
    contexts[c].generation := head.generation;
    contexts[c].left := head.count;
  end;

  c := pool[head.pair].owner;
  for h : Half do
    if isundefined(extents[head.pair][h].index) then
      undefine counters[head.pair][h];
      counters[head.pair][h].count := 0;
    else
      counters[head.pair][h].owner := c;
      counters[head.pair][h].index := extents[head.pair][h].index;
      counters[head.pair][h].count := extents[head.pair][h].length;
      for i : PieceIndex do
        counters[head.pair][h].heard[i] := false;
      end;
    end;
  end;
  pool[head.pair].counted := true;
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
    assert pool[p].used & pool[p].owner = c "walker reads a pair of another transfer";
    assert extents[p][h].index = walker[c].index "extents issued out of order";
    walker[c].length := extents[p][h].length;
    walker[c].piece := 0;
    walker[c].mode := WALK_ISSUE;
  end;

  ruleset s : Slot do
    rule "issue descriptor"
      walker[c].mode = WALK_ISSUE & isundefined(network[s].context)
    ==>
    begin
      network[s].context := c;
      network[s].generation := walker[c].generation;
      network[s].pair := walker[c].pair;
      network[s].half := walker[c].half;
      network[s].index := walker[c].index;
      network[s].length := piece_length(walker[c].length, walker[c].piece);
      network[s].piece := walker[c].piece;
      network[s].live := true;
      network[s].age := 0;
      network[s].copy := false;
      walker[c].piece := walker[c].piece + 1;
      if walker[c].piece = pieces(walker[c].length) then
        undefine walker[c].length;
        undefine walker[c].piece;
        if walker[c].index + 1 = walker[c].count then
          -- the pin stays on the last pair until it is freed
          undefine walker[c];
          walker[c].mode := WALK_IDLE;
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
  begin
    old := walker[c].pair;
    walker[c].pair := pool[old].link;
    walker[c].half := 0;
    walker[c].index := walker[c].index + 1;
    walker[c].mode := WALK_LOAD;
    pool[old].pinned := false;
    if pool[old].used & pool[old].retired then
      free_pair(old);
      cover "walker freed a retired pair" true;
    end;
    pool[walker[c].pair].pinned := true;
  end;
end;

procedure acknowledge(a : Acknowledgment);
var c : Context;
var p : Pair;
var cause : Cause;
var moved : boolean;
begin
  c := a.context;
  p := a.pair;
  moved := false;

  if !(MERGE_OPEN_BIT & open[c] | !MERGE_OPEN_BIT & busy[c]) then
    cause := CONTEXT_FREE;
  elsif contexts[c].generation != a.generation then
    cause := STALE_GENERATION;
  elsif counters[p][a.half].count = 0 then
    cause := NOT_IN_TRANSFER;
  elsif counters[p][a.half].owner != c | counters[p][a.half].index != a.index then
    cause := NOT_IN_TRANSFER;
    moved := true;
  elsif a.length > counters[p][a.half].count then
    cause := COUNT_UNDERFLOW;
  else
    cause := APPLIED;
  end;

  if cause = APPLIED then
    assert a.live "acknowledgment of an earlier use or a cut transfer applied";
    assert EARLY_COPY | !a.copy "copy applied";
    counters[p][a.half].count := counters[p][a.half].count - a.length;
    counters[p][a.half].heard[a.piece] := true;
    if counters[p][a.half].count = 0 then
      for i : PieceIndex do
        assert i >= pieces(extents[p][a.half].length) | counters[p][a.half].heard[i]
          "extent retired before every descriptor is acknowledged";
      end;
      undefine counters[p][a.half];
      counters[p][a.half].count := 0;
      contexts[c].left := contexts[c].left - 1;
      if counters[p][0].count = 0 & counters[p][1].count = 0 then
        if FREE_RULE = 1 | !pool[p].pinned | FREE_RULE = 0 & pool[p].last then
          free_pair(p);
        else
          pool[p].retired := true;
          cover "retired pair held for the walker" true;
        end;
      end;
      if contexts[c].left = 0 then
        complete(c);
      end;
    end;
  end;

  -- the copy cases are reached only in the run with a copy
  cover "stale acknowledgment rejected with CONTEXT_FREE" !a.live & cause = CONTEXT_FREE;
  cover "stale acknowledgment rejected with STALE_GENERATION" !a.live & cause = STALE_GENERATION;
  cover "copy of a retired extent rejected" COPIES = 0 | a.copy & cause = NOT_IN_TRANSFER & !moved;
  cover "copy of a reused slot rejected" COPIES = 0 | a.copy & moved;
  cover "copy after its transfer ended rejected" COPIES = 0 | a.copy & !a.live;
end;

-- acknowledgments, delivered in any order
ruleset s : Slot do
  rule "acknowledge"
    !isundefined(network[s].context)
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
  !isundefined(replay.context)
  & (EARLY_COPY | !held(replay.context, replay.generation, replay.pair, replay.half, replay.index))
==>
var a : Acknowledgment;
begin
  a := replay;
  undefine replay;
  acknowledge(a);
end;

-- reset cuts every transfer and keeps the generations, the memories and the network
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
    free_pair(p);
  end;
  undefine queue;
  queued := 0;
end;

-- every other rule moves toward the end of the bounded input, so the state graph has no other cycle
-- and a state without a successor is a hang, which the deadlock check reports
rule "quiet"
  offered = MESSAGES & !decode.active & queued = 0
  & forall c : Context do !busy[c] endforall
  & forall s : Slot do isundefined(network[s].context) endforall
  & isundefined(replay.context)
==>
begin
end;

invariant "every pair in use belongs to an open transfer"
  forall p : Pair do pool[p].used -> busy[pool[p].owner] endforall;

invariant "a free context has no walk"
  forall c : Context do !busy[c] -> walker[c].mode = WALK_IDLE endforall;

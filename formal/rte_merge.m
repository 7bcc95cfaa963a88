-- sizes
const
  CONTEXTS : 2;
  PAIRS : 2;
  GENERATIONS : 2;
  COUNT : 1;
  ACKNOWLEDGMENTS : 3;
  INITIALISATIONS : 2;
  WAIT_LIMIT : 1;

-- design choices, set to the other value to see the failure
const
  FORWARDING : true;
  INIT_PRIORITY : false;
  WRITE_REGISTERED : false;

type
  Context : scalarset(CONTEXTS);
  Pair : scalarset(PAIRS);
  Half : 0..1;
  Generation : 0..GENERATIONS - 1;
  Count : 0..COUNT;
  Left : 0..2;
  Wait : 0..WAIT_LIMIT + 1;
  Kind : enum { NONE, ACKNOWLEDGE, INITIALISE };
  Cause : enum { APPLIED, CONTEXT_FREE, STALE_GENERATION, NOT_IN_TRANSFER };

  Counter : record
    owner : Context;
    count : Count;
  end;

  Word : array [Half] of Counter;

  Entry : record
    generation : Generation;
    left : Left;
  end;

  -- expected, releases and completes are the outcome that the reference gave at the grant
  Operation : record
    kind : Kind;
    context : Context;
    pair : Pair;
    half : Half;
    generation : Generation;
    opens : boolean;
    expected : Cause;
    releases : boolean;
    completes : boolean;
  end;

  Result : record
    cause : Cause;
    word : Word;
    entry : Entry;
    write_word : boolean;
    write_entry : boolean;
    opens : boolean;
    releases : boolean;
    completes : boolean;
  end;

var
  -- tables C and B, the open bits, and the generation that decode gives the next open
  counters : array [Pair] of Word;
  contexts : array [Context] of Entry;
  open : array [Context] of boolean;
  generation : array [Context] of Generation;

  -- one waiting operation from each side, and how long it has waited
  acknowledgment : Operation;
  initialisation : Operation;
  acknowledgment_wait : Wait;
  initialisation_wait : Wait;
  granted_initialisation : boolean;

  -- pipeline
  read_stage : Operation;
  modify_stage : Operation;
  read_word : Word;
  read_entry : Entry;
  write_stage : Operation;
  written : Result;

  -- reference, the same operations applied one at a time in grant order
  reference_counters : array [Pair] of Word;
  reference_contexts : array [Context] of Entry;
  reference_open : array [Context] of boolean;

  acknowledgments_left : 0..ACKNOWLEDGMENTS;
  initialisations_left : 0..INITIALISATIONS;

procedure empty(var operation : Operation);
begin
  undefine operation;
  operation.kind := NONE;
end;

-- one operation applied to a word, a context entry and an open bit
function apply(operation : Operation; word : Word; entry : Entry; is_open : boolean) : Result;
var result : Result;
begin
  result.cause := APPLIED;
  result.word := word;
  result.entry := entry;
  result.write_word := false;
  result.write_entry := false;
  result.opens := false;
  result.releases := false;
  result.completes := false;
  if operation.kind = INITIALISE then
    for h : Half do
      result.word[h].owner := operation.context;
      result.word[h].count := COUNT;
    end;
    result.write_word := true;
    if operation.opens then
      result.entry.generation := operation.generation;
      result.entry.left := 2;
      result.write_entry := true;
      result.opens := true;
    end;
  else
    if !is_open then
      result.cause := CONTEXT_FREE;
    elsif entry.generation != operation.generation then
      result.cause := STALE_GENERATION;
    elsif word[operation.half].count = 0 | word[operation.half].owner != operation.context then
      result.cause := NOT_IN_TRANSFER;
    else
      result.word[operation.half].count := word[operation.half].count - 1;
      result.write_word := true;
      if result.word[operation.half].count = 0 then
        result.entry.left := entry.left - 1;
        result.write_entry := true;
        result.completes := result.entry.left = 0;
        result.releases := result.word[1 - operation.half].count = 0;
      end;
    end;
  end;
  return result;
end;

procedure offer(var operation : Operation; kind : Kind; c : Context; p : Pair; h : Half; g : Generation; opens : boolean);
begin
  operation.kind := kind;
  operation.context := c;
  operation.pair := p;
  operation.half := h;
  operation.generation := g;
  operation.opens := opens;
  if kind = INITIALISE then
    undefine operation.half;
    if !opens then
      undefine operation.generation;
    end;
  end;
  undefine operation.expected;
  undefine operation.releases;
  undefine operation.completes;
end;

-- the reference takes an operation at its grant and records the outcome for the pipeline to match
procedure grant(var operation : Operation);
var result : Result;
begin
  result := apply(operation, reference_counters[operation.pair], reference_contexts[operation.context],
                  reference_open[operation.context]);
  if result.write_word then
    reference_counters[operation.pair] := result.word;
  end;
  if result.write_entry then
    reference_contexts[operation.context] := result.entry;
  end;
  if result.opens then
    reference_open[operation.context] := true;
  end;
  if result.completes then
    reference_open[operation.context] := false;
  end;
  operation.expected := result.cause;
  operation.releases := result.releases;
  operation.completes := result.completes;
  read_stage := operation;
end;

-- alternate when both wait, so the read stage loses a cycle to each initialisation
function takes_initialisation() : boolean;
begin
  return initialisation.kind != NONE
    & (acknowledgment.kind = NONE | INIT_PRIORITY | !granted_initialisation);
end;

function takes_acknowledgment() : boolean;
begin
  return acknowledgment.kind != NONE & !takes_initialisation();
end;

function same_counters(left_side : array [Pair] of Word; right_side : array [Pair] of Word) : boolean;
begin
  return forall p : Pair do forall h : Half do
    left_side[p][h].count = right_side[p][h].count
    & (left_side[p][h].count = 0 | left_side[p][h].owner = right_side[p][h].owner)
  endforall endforall;
end;

startstate "power-up"
begin
  for p : Pair do
    for h : Half do
      undefine counters[p][h].owner;
      counters[p][h].count := 0;
    end;
  end;
  for c : Context do
    contexts[c].generation := 0;
    contexts[c].left := 0;
    open[c] := false;
    generation[c] := 0;
  end;
  reference_counters := counters;
  reference_contexts := contexts;
  reference_open := open;
  empty(acknowledgment);
  empty(initialisation);
  acknowledgment_wait := 0;
  initialisation_wait := 0;
  granted_initialisation := false;
  empty(read_stage);
  empty(modify_stage);
  undefine read_word;
  undefine read_entry;
  empty(write_stage);
  undefine written;
  acknowledgments_left := ACKNOWLEDGMENTS;
  initialisations_left := INITIALISATIONS;
end;

-- one rising edge, with whatever arrives from the acknowledgment port and from decode
procedure tick(arriving_acknowledgment : Operation; arriving_initialisation : Operation);
var word : Word;
var entry : Entry;
var result : Result;
var store : boolean;
var store_pair : Pair;
var store_word : Word;
var store_mask : array [Half] of boolean;
var take_initialisation : boolean;
var take_acknowledgment : boolean;
var next_read_word : Word;
var next_read_entry : Entry;
var entry_store : boolean;
var entry_context : Context;
var entry_value : Entry;
begin
  -- modify: forward the word and the entry that the write stage holds, then apply
  undefine result;
  if modify_stage.kind != NONE then
    if FORWARDING & write_stage.kind != NONE & written.write_word & write_stage.pair = modify_stage.pair then
      word := written.word;
    else
      word := read_word;
    end;
    if FORWARDING & write_stage.kind != NONE & written.write_entry & write_stage.context = modify_stage.context then
      entry := written.entry;
    else
      entry := read_entry;
    end;
    if modify_stage.kind = INITIALISE then
      undefine word;
      undefine entry;
    end;
    result := apply(modify_stage, word, entry, open[modify_stage.context]);
    assert result.cause = modify_stage.expected "outcome differs from the reference";
    assert result.releases = modify_stage.releases "pair release differs from the reference";
    assert result.completes = modify_stage.completes "completion differs from the reference";
    if modify_stage.kind = ACKNOWLEDGE & FORWARDING & write_stage.kind != NONE then
      cover "word forwarded over a colliding read"
        written.write_word & write_stage.pair = modify_stage.pair;
      cover "other half of the word forwarded"
        written.write_word & write_stage.pair = modify_stage.pair & write_stage.kind = ACKNOWLEDGE
        & write_stage.half != modify_stage.half & result.cause = APPLIED;
      cover "initialisation forwarded to an acknowledgment"
        written.write_word & write_stage.pair = modify_stage.pair & write_stage.kind = INITIALISE
        & result.cause = APPLIED;
      cover "context entry forwarded"
        written.write_entry & write_stage.context = modify_stage.context & result.cause = APPLIED;
      cover "open forwarded to an acknowledgment"
        written.opens & write_stage.context = modify_stage.context;
      cover "pair released with its partner retired the cycle before"
        result.releases & write_stage.kind = ACKNOWLEDGE & write_stage.pair = modify_stage.pair;
      cover "transfer completed by back-to-back acknowledgments"
        result.completes & written.write_entry & write_stage.context = modify_stage.context;
    end;
  end;

  -- write port, taken from the modify stage or, when registered, from the write stage
  store := false;
  entry_store := false;
  if WRITE_REGISTERED then
    if write_stage.kind != NONE then
      store := written.write_word;
      store_pair := write_stage.pair;
      store_word := written.word;
      entry_store := written.write_entry;
      entry_context := write_stage.context;
      entry_value := written.entry;
      for h : Half do
        store_mask[h] := write_stage.kind = INITIALISE | h = write_stage.half;
      end;
    end;
  else
    if modify_stage.kind != NONE then
      store := result.write_word;
      store_pair := modify_stage.pair;
      store_word := result.word;
      entry_store := result.write_entry;
      entry_context := modify_stage.context;
      entry_value := result.entry;
      for h : Half do
        store_mask[h] := modify_stage.kind = INITIALISE | h = modify_stage.half;
      end;
    end;
  end;

  -- read port: a read of the word that is written at the same edge returns undefined data
  undefine next_read_word;
  undefine next_read_entry;
  if read_stage.kind = ACKNOWLEDGE then
    if !(store & store_pair = read_stage.pair) then
      next_read_word := counters[read_stage.pair];
    end;
    if !(entry_store & entry_context = read_stage.context) then
      next_read_entry := contexts[read_stage.context];
    end;
  end;

  -- memories and open bits take the writes at the edge
  if store then
    for h : Half do
      if store_mask[h] then
        counters[store_pair][h] := store_word[h];
      end;
    end;
  end;
  if entry_store then
    contexts[entry_context] := entry_value;
  end;
  if modify_stage.kind != NONE then
    if result.opens then
      open[modify_stage.context] := true;
    end;
    if result.completes then
      open[modify_stage.context] := false;
      cover "transfer completed" true;
    end;
  end;

  -- shift the pipeline
  write_stage := modify_stage;
  if modify_stage.kind != NONE then
    written := result;
  else
    undefine written;
  end;
  modify_stage := read_stage;
  read_word := next_read_word;
  read_entry := next_read_entry;
  empty(read_stage);

  -- grant
  take_initialisation := takes_initialisation();
  take_acknowledgment := takes_acknowledgment();
  if take_initialisation then
    grant(initialisation);
    empty(initialisation);
    initialisation_wait := 0;
    granted_initialisation := true;
  elsif initialisation.kind != NONE then
    initialisation_wait := initialisation_wait + 1;
  end;
  if take_acknowledgment then
    grant(acknowledgment);
    empty(acknowledgment);
    acknowledgment_wait := 0;
    granted_initialisation := false;
  elsif acknowledgment.kind != NONE then
    acknowledgment_wait := acknowledgment_wait + 1;
  end;
  if take_initialisation & acknowledgment.kind != NONE then
    cover "acknowledgment waited for an initialisation" true;
  end;

  -- arrivals
  if arriving_acknowledgment.kind != NONE then
    assert acknowledgment.kind = NONE "acknowledgment overwritten";
    acknowledgment := arriving_acknowledgment;
    acknowledgments_left := acknowledgments_left - 1;
  end;
  if arriving_initialisation.kind != NONE then
    assert initialisation.kind = NONE "initialisation overwritten";
    initialisation := arriving_initialisation;
    initialisations_left := initialisations_left - 1;
  end;

  assert acknowledgment_wait <= WAIT_LIMIT "acknowledgment starved";
  assert initialisation_wait <= WAIT_LIMIT "initialisation starved";
end;

function acknowledgment_room() : boolean;
begin
  return acknowledgments_left > 0 & (acknowledgment.kind = NONE | takes_acknowledgment());
end;

function initialisation_room() : boolean;
begin
  return initialisations_left > 0 & (initialisation.kind = NONE | takes_initialisation());
end;

function acknowledgment_of(c : Context; p : Pair; h : Half; g : Generation) : Operation;
var operation : Operation;
begin
  offer(operation, ACKNOWLEDGE, c, p, h, g, false);
  return operation;
end;

function nothing() : Operation;
var operation : Operation;
begin
  empty(operation);
  return operation;
end;

rule "clock"
  true
==>
begin
  tick(nothing(), nothing());
end;

ruleset c : Context; p : Pair; h : Half; g : Generation do
  rule "clock, acknowledgment arrives"
    acknowledgment_room()
  ==>
  begin
    tick(acknowledgment_of(c, p, h, g), nothing());
  end;
end;

ruleset c : Context; p : Pair; opens : boolean do
  rule "clock, initialisation arrives"
    initialisation_room()
  ==>
  var operation : Operation;
  begin
    if opens then
      generation[c] := (generation[c] + 1) % GENERATIONS;
    end;
    offer(operation, INITIALISE, c, p, 0, generation[c], opens);
    tick(nothing(), operation);
  end;
end;

ruleset c : Context; p : Pair; h : Half; g : Generation; d : Context; q : Pair; opens : boolean do
  rule "clock, both arrive"
    acknowledgment_room() & initialisation_room()
  ==>
  var operation : Operation;
  begin
    if opens then
      generation[d] := (generation[d] + 1) % GENERATIONS;
    end;
    offer(operation, INITIALISE, d, q, 0, generation[d], opens);
    tick(acknowledgment_of(c, p, h, g), operation);
  end;
end;

invariant "tables match the reference when the pipeline is empty"
  read_stage.kind = NONE & modify_stage.kind = NONE & (!WRITE_REGISTERED | write_stage.kind = NONE)
  -> same_counters(counters, reference_counters) & contexts = reference_contexts & open = reference_open;

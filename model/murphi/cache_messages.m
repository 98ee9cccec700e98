-- Dose cache messages between context, lookup, emitter, lanes and dose banks

const
  SET_COUNT: 2;
  WAY_COUNT: 2;
  ENTRY_COUNT: 4;
  KEY_COUNT: 4;
  CONTEXT_DEPTH: 2;
  QUEUE_DEPTH: 2;
  IN_FLIGHT_LIMIT: 4;
  LOAD_LIMIT: 2;
  FLUSH_LIMIT: 1;

  -- Planted fault, 0 for none:
  -- 1 the emitter does not hold a hit on the entry of the fill in progress
  PLANT: 0;

type
  set_t: 0..SET_COUNT-1;
  way_t: 0..WAY_COUNT-1;
  entry_t: 0..ENTRY_COUNT-1;
  key_t: 0..KEY_COUNT-1;
  order_t: 0..IN_FLIGHT_LIMIT-1;

  -- The order field counts the placements ahead of this one that are not yet
  -- emitted, so the emitter always expects 0. Clean means that no table load
  -- happened since the walker decoded the reference. Neither is hardware.
  lookup_message: record
    key: key_t;
    stale: boolean;
    clean: boolean;
    order: order_t;
  end;

  queued_kind: enum { HIT, ALLOCATE };

  queued_message: record
    kind: queued_kind;
    entry: entry_t;
    key: key_t;
    clean: boolean;
    order: order_t;
  end;

  lane_state: enum { LANES_IDLE, LANES_FILLING };
  bank_state: enum { BANK_STABLE, BANK_FILLING };

var
  -- walker
  reference_clean: boolean;
  in_flight: 0..IN_FLIGHT_LIMIT;

  -- context to lookup
  lookups: array [0..CONTEXT_DEPTH-1] of lookup_message;
  lookup_count: 0..CONTEXT_DEPTH;

  -- lookup state
  tag: array [set_t] of array [way_t] of key_t;
  valid: array [set_t] of array [way_t] of boolean;
  lru: array [set_t] of way_t;

  -- placement queue
  queue: array [0..QUEUE_DEPTH-1] of queued_message;
  queue_count: 0..QUEUE_DEPTH;

  -- lanes
  lanes: lane_state;
  fill_entry: entry_t;
  fill_key: key_t;
  fill_good: boolean;

  -- dose banks by entry (good: computed from the current tables)
  bank: array [entry_t] of bank_state;
  bank_key: array [entry_t] of key_t;
  bank_good: array [entry_t] of boolean;

  loads_left: 0..LOAD_LIMIT;
  flushes_left: 0..FLUSH_LIMIT;

-- keys 0 to 2 share set 0, key 3 has set 1 to itself
function set_of(key: key_t): set_t;
begin
  if key = 3 then
    return 1;
  end;
  return 0;
end;

function entry_of(set: set_t; way: way_t): entry_t;
begin
  return set * WAY_COUNT + way;
end;

-- dose bank receivers

procedure bank_fill_start(entry: entry_t; key: key_t);
begin
  if bank[entry] = BANK_FILLING then
    error "fill start for an entry that is already filling";
  end;
  bank[entry] := BANK_FILLING;
  undefine bank_key[entry];
  bank_good[entry] := false;
end;

procedure bank_fill_done(entry: entry_t; key: key_t; good: boolean);
begin
  if bank[entry] != BANK_FILLING then
    error "last row written into an entry that no fill owns";
  end;
  bank[entry] := BANK_STABLE;
  bank_key[entry] := key;
  bank_good[entry] := good;
end;

procedure bank_read(entry: entry_t; key: key_t; clean: boolean);
begin
  if bank[entry] = BANK_FILLING then
    error "read of an entry while its fill is in progress";
  end;
  if clean then
    assert !isundefined(bank_key[entry]) & bank_key[entry] = key
      "hit reads the doses of another key";
    assert bank_good[entry] "hit reads doses from old tables";
  end;
end;

-- lane receiver

procedure lanes_fill(entry: entry_t; key: key_t; clean: boolean);
begin
  if lanes = LANES_FILLING then
    error "fill request while the lanes are filling";
  end;
  lanes := LANES_FILLING;
  fill_entry := entry;
  fill_key := key;
  fill_good := clean;
  bank_fill_start(entry, key);
end;

-- emitter output

procedure emit(order: order_t);
begin
  assert order = 0 "placement emitted out of order";
  for i: 0..CONTEXT_DEPTH-1 do
    if i < lookup_count then
      lookups[i].order := lookups[i].order - 1;
    end;
  end;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      queue[i].order := queue[i].order - 1;
    end;
  end;
  in_flight := in_flight - 1;
end;

procedure pop_queue();
begin
  for i: 0..QUEUE_DEPTH-2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
end;

startstate "reset"
begin
  reference_clean := true;
  in_flight := 0;
  undefine lookups;
  lookup_count := 0;
  undefine tag;
  for s: set_t do
    for w: way_t do
      valid[s][w] := false;
    end;
    lru[s] := 0;
  end;
  undefine queue;
  queue_count := 0;
  lanes := LANES_IDLE;
  undefine fill_entry;
  undefine fill_key;
  fill_good := false;
  for e: entry_t do
    bank[e] := BANK_STABLE;
    bank_good[e] := false;
  end;
  undefine bank_key;
  loads_left := LOAD_LIMIT;
  flushes_left := FLUSH_LIMIT;
end;

rule "walker decodes a reference"
  !reference_clean
==>
begin
  reference_clean := true;
end;

ruleset key: key_t do
  rule "context sends lookup"
    lookup_count < CONTEXT_DEPTH & in_flight < IN_FLIGHT_LIMIT
  ==>
  begin
    lookups[lookup_count].key := key;
    lookups[lookup_count].stale := !reference_clean;
    lookups[lookup_count].clean := reference_clean;
    lookups[lookup_count].order := in_flight;
    lookup_count := lookup_count + 1;
    in_flight := in_flight + 1;
  end;
end;

-- decision, and allocation on a miss
rule "lookup decides"
  lookup_count > 0 & queue_count < QUEUE_DEPTH
==>
var
  message: lookup_message;
  set: set_t;
  hit: boolean;
  way: way_t;
begin
  message := lookups[0];
  for i: 0..CONTEXT_DEPTH-2 do
    lookups[i] := lookups[i + 1];
  end;
  undefine lookups[CONTEXT_DEPTH-1];
  lookup_count := lookup_count - 1;

  set := set_of(message.key);
  hit := false;
  if !message.stale then
    for w: way_t do
      if valid[set][w] & tag[set][w] = message.key then
        assert !hit "two valid ways hold one key";
        hit := true;
        way := w;
      end;
    end;
  end;

  if !hit then
    if !valid[set][0] then
      way := 0;
    elsif !valid[set][1] then
      way := 1;
    else
      way := lru[set];
    end;
    tag[set][way] := message.key;
    valid[set][way] := !message.stale;
  end;
  lru[set] := 1 - way;

  queue[queue_count].entry := entry_of(set, way);
  queue[queue_count].key := message.key;
  queue[queue_count].clean := message.clean;
  queue[queue_count].order := message.order;
  if hit then
    queue[queue_count].kind := HIT;
  else
    queue[queue_count].kind := ALLOCATE;
  end;
  queue_count := queue_count + 1;
end;

-- A miss starts its fill only when no other fill runs.
rule "emitter starts fill"
  queue_count > 0 & queue[0].kind = ALLOCATE & lanes = LANES_IDLE
==>
var
  head: queued_message;
begin
  head := queue[0];
  pop_queue();
  lanes_fill(head.entry, head.key, head.clean);
  emit(head.order);
end;

-- A hit waits while the fill in progress owns its entry.
rule "emitter reads hit"
  queue_count > 0 & queue[0].kind = HIT
  & (PLANT = 1 | lanes = LANES_IDLE | fill_entry != queue[0].entry)
==>
var
  head: queued_message;
begin
  head := queue[0];
  pop_queue();
  bank_read(head.entry, head.key, head.clean);
  emit(head.order);
end;

rule "lanes finish fill"
  lanes = LANES_FILLING
==>
begin
  bank_fill_done(fill_entry, fill_key, fill_good);
  lanes := LANES_IDLE;
  undefine fill_entry;
  undefine fill_key;
  fill_good := false;
end;

-- A table load invalidates every entry and makes undecided placements stale.
rule "invalidate by load"
  loads_left > 0
==>
begin
  loads_left := loads_left - 1;
  reference_clean := false;
  for i: 0..CONTEXT_DEPTH-1 do
    if i < lookup_count then
      lookups[i].stale := true;
      lookups[i].clean := false;
    end;
  end;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      queue[i].clean := false;
    end;
  end;
  for s: set_t do
    for w: way_t do
      valid[s][w] := false;
    end;
  end;
  fill_good := false;
  for e: entry_t do
    bank_good[e] := false;
  end;
end;

rule "invalidate by flush"
  flushes_left > 0
==>
begin
  flushes_left := flushes_left - 1;
  for s: set_t do
    for w: way_t do
      valid[s][w] := false;
    end;
  end;
end;

-- ownership: a valid entry that no fill is writing holds the doses of its tag
invariant "valid entry holds its own key"
  forall s: set_t do forall w: way_t do
    (valid[s][w] & bank[entry_of(s, w)] = BANK_STABLE
      & !(queue_count > 0 & exists i: 0..QUEUE_DEPTH-1 do
            i < queue_count & queue[i].kind = ALLOCATE & queue[i].entry = entry_of(s, w)
          end))
    ->
    (!isundefined(bank_key[entry_of(s, w)]) & bank_key[entry_of(s, w)] = tag[s][w])
  end end;

invariant "no two valid ways hold one key"
  forall s: set_t do
    !(valid[s][0] & valid[s][1] & tag[s][0] = tag[s][1])
  end;

liveness "stream drains"
  in_flight = 0 & lanes = LANES_IDLE;

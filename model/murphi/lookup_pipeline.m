-- Lookup pipeline and emitter front end, one rule firing per clock cycle

const
  SET_COUNT: 2;
  WAY_COUNT: 2;
  ENTRY_COUNT: 4;
  KEY_COUNT: 3;
  IN_FLIGHT_LIMIT: 5;
  LOAD_LIMIT: 1;

  -- Planted faults, 0 for none:
  -- 1 no merge of the allocation of the cycle before into the read stage's tags
  -- 2 no merge of the allocation of the same cycle into the decision stage's tags
  -- 3 the emitter does not hold a hit on the entry of the fill in progress
  PLANT: 0;

type
  set_t: 0..SET_COUNT-1;
  way_t: 0..WAY_COUNT-1;
  entry_t: 0..ENTRY_COUNT-1;
  key_t: 0..KEY_COUNT-1;
  offer_t: 0..KEY_COUNT;
  order_t: 0..IN_FLIGHT_LIMIT-1;

  -- Order and clean are not hardware: order counts the placements ahead that
  -- are not yet emitted, clean means no table load since the reference was
  -- decoded.
  placement: record
    key: key_t;
    stale: boolean;
    clean: boolean;
    order: order_t;
  end;

  -- a record, so that an undefined word can be copied
  tag_word: record
    key: key_t;
  end;

  queued: record
    entry: entry_t;
    miss: boolean;
    key: key_t;
    clean: boolean;
    order: order_t;
  end;

var
  -- walker and context output register (key_*)
  reference_clean: boolean;
  in_flight: 0..IN_FLIGHT_LIMIT;
  context_valid: boolean;
  context: placement;

  -- tag register files and their read data
  tag_ram: array [way_t] of array [set_t] of tag_word;
  tag_read: array [way_t] of tag_word;

  -- read stage (tag read data on the register file outputs)
  read_valid: boolean;
  read: placement;

  -- decision stage with its registered tag data
  decide_valid: boolean;
  decide: placement;
  decide_tag: array [way_t] of tag_word;

  -- allocation of the cycle before
  last_allocate: array [way_t] of boolean;
  last_set: set_t;
  last_key: key_t;

  -- valid and LRU flops
  valid: array [set_t] of array [way_t] of boolean;
  lru: array [set_t] of way_t;

  -- placement queue: head register and one slot
  head_valid: boolean;
  head: queued;
  slot_valid: boolean;
  slot: queued;

  -- emitter, lanes and dose banks
  emitter_busy: boolean;
  fill_busy: boolean;
  fill_entry: entry_t;
  fill_key: key_t;
  fill_good: boolean;
  bank_filling: array [entry_t] of boolean;
  bank_key: array [entry_t] of key_t;
  bank_good: array [entry_t] of boolean;

  loads_left: 0..LOAD_LIMIT;

-- keys 0 and 1 share set 0, key 2 has set 1 to itself
function set_of(key: key_t): set_t;
begin
  if key = 2 then
    return 1;
  end;
  return 0;
end;

function entry_of(set: set_t; way: way_t): entry_t;
begin
  return set * WAY_COUNT + way;
end;

-- the queue head is being emitted, every later placement moves up one
procedure retire_order();
begin
  if context_valid then
    context.order := context.order - 1;
  end;
  if read_valid then
    read.order := read.order - 1;
  end;
  if decide_valid then
    decide.order := decide.order - 1;
  end;
  if slot_valid then
    slot.order := slot.order - 1;
  end;
  in_flight := in_flight - 1;
end;

procedure mark_unclean();
begin
  reference_clean := false;
  if context_valid then
    context.clean := false;
  end;
  if read_valid then
    read.clean := false;
  end;
  if decide_valid then
    decide.clean := false;
  end;
  if head_valid then
    head.clean := false;
  end;
  if slot_valid then
    slot.clean := false;
  end;
  fill_good := false;
  for e: entry_t do
    bank_good[e] := false;
  end;
end;

startstate "reset"
begin
  reference_clean := true;
  in_flight := 0;
  context_valid := false;
  undefine context;
  undefine tag_ram;
  undefine tag_read;
  read_valid := false;
  undefine read;
  decide_valid := false;
  undefine decide;
  undefine decide_tag;
  for w: way_t do
    last_allocate[w] := false;
  end;
  undefine last_set;
  undefine last_key;
  for s: set_t do
    for w: way_t do
      valid[s][w] := false;
    end;
    lru[s] := 0;
  end;
  head_valid := false;
  undefine head;
  slot_valid := false;
  undefine slot;
  emitter_busy := false;
  fill_busy := false;
  undefine fill_entry;
  undefine fill_key;
  fill_good := false;
  for e: entry_t do
    bank_filling[e] := false;
    bank_good[e] := false;
  end;
  undefine bank_key;
  loads_left := LOAD_LIMIT;
end;

-- The walker starts a new reference, decoded against the current tables.
-- This is not a clock cycle: it only chooses what the next placements carry.
rule "walker decodes a reference"
  !reference_clean
==>
begin
  reference_clean := true;
end;

ruleset offer: offer_t; shot_ready: boolean; load: boolean; finish: boolean do
rule "clock cycle"
  (offer < KEY_COUNT -> in_flight < IN_FLIGHT_LIMIT
     & (!context_valid | !read_valid | !decide_valid | !head_valid | !slot_valid))
  & (load -> loads_left > 0)
  & (finish -> fill_busy)
  & (!emitter_busy -> shot_ready)
==>
var
  full: boolean;
  decide_free: boolean;
  push: boolean;
  key_ready: boolean;
  accept: boolean;
  hold_read: boolean;
  read_enable: boolean;
  read_set: set_t;
  next_read: array [way_t] of tag_word;
  set: set_t;
  hit: boolean;
  hit_way: way_t;
  victim: way_t;
  way: way_t;
  allocate: boolean;
  captured: array [way_t] of tag_word;
  new_entry: queued;
  hold_queue: boolean;
  pop: boolean;
  taken: queued;
begin
  -- stage control
  full := head_valid & slot_valid;
  decide_free := !decide_valid | !full;
  push := decide_valid & !full;
  key_ready := !read_valid | decide_free;
  accept := context_valid & key_ready;
  hold_read := read_valid & !decide_free;

  -- tag read address: the held placement reads again
  read_enable := hold_read | context_valid;
  if hold_read then
    read_set := set_of(read.key);
  elsif context_valid then
    read_set := set_of(context.key);
  else
    undefine read_set;
  end;

  -- hit decision
  hit := false;
  undefine hit_way;
  undefine victim;
  undefine way;
  allocate := false;
  if decide_valid then
    set := set_of(decide.key);
    if !decide.stale then
      for w: way_t do
        if valid[set][w] & decide_tag[w].key = decide.key then
          assert !hit "two valid ways hold one key";
          hit := true;
          hit_way := w;
        end;
      end;
    end;
    if !valid[set][0] then
      victim := 0;
    elsif !valid[set][1] then
      victim := 1;
    else
      victim := lru[set];
    end;
    if hit then
      way := hit_way;
    else
      way := victim;
    end;
    allocate := push & !hit;
  else
    undefine set;
  end;

  -- tag data into the decision stage, with both merges
  if read_valid & decide_free then
    for w: way_t do
      captured[w] := tag_read[w];
      if PLANT != 1 & last_allocate[w] & last_set = set_of(read.key) then
        captured[w].key := last_key;
      end;
      if PLANT != 2 & allocate & victim = w & set = set_of(read.key) then
        captured[w].key := decide.key;
      end;
    end;
  else
    undefine captured;
  end;

  -- register file ports: a read returns the word from before a same-cycle write
  for w: way_t do
    if read_enable then
      next_read[w] := tag_ram[w][read_set];
    else
      undefine next_read[w];
    end;
  end;
  if allocate then
    tag_ram[victim][set].key := decide.key;
  end;
  tag_read := next_read;

  -- emitter front end: one fill at a time, and a hit waits for a fill of its entry
  hold_queue := false;
  if head_valid & fill_busy then
    if head.miss then
      hold_queue := true;
    elsif PLANT != 3 & fill_entry = head.entry then
      hold_queue := true;
    end;
  end;
  pop := head_valid & !emitter_busy & !hold_queue;

  -- lanes write the last row
  if finish then
    bank_filling[fill_entry] := false;
    bank_key[fill_entry] := fill_key;
    bank_good[fill_entry] := fill_good;
    fill_busy := false;
    undefine fill_entry;
    undefine fill_key;
    fill_good := false;
  end;

  -- output stall
  if emitter_busy & shot_ready then
    emitter_busy := false;
  end;

  -- emitter takes the queue head
  if pop then
    taken := head;
    assert taken.order = 0 "placement emitted out of order";
    if taken.miss then
      assert !fill_busy "second fill started while one is in progress";
      fill_busy := true;
      fill_entry := taken.entry;
      fill_key := taken.key;
      fill_good := taken.clean;
      bank_filling[taken.entry] := true;
      undefine bank_key[taken.entry];
      bank_good[taken.entry] := false;
    else
      assert !bank_filling[taken.entry] "hit reads an entry while its fill is in progress";
      if taken.clean then
        assert !isundefined(bank_key[taken.entry]) & bank_key[taken.entry] = taken.key
          "hit reads the doses of another key";
        assert bank_good[taken.entry] "hit reads doses from old tables";
      end;
    end;
    emitter_busy := true;
    retire_order();
  end;

  -- LRU and valid update, with the clear by a load winning over an allocation
  if push then
    lru[set] := 1 - way;
  end;
  if allocate then
    valid[set][victim] := !decide.stale;
  end;
  if load then
    for s: set_t do
      for w: way_t do
        valid[s][w] := false;
      end;
    end;
  end;

  -- allocation of this cycle, seen by the read stage in the next
  for w: way_t do
    last_allocate[w] := allocate & victim = w;
  end;
  if allocate then
    last_set := set;
    last_key := decide.key;
  else
    undefine last_set;
    undefine last_key;
  end;

  -- placement queue: a push into an empty queue goes straight to the head
  if push then
    new_entry.entry := entry_of(set, way);
    new_entry.miss := !hit;
    new_entry.key := decide.key;
    new_entry.clean := decide.clean;
    new_entry.order := decide.order;
  end;
  if !head_valid | pop then
    if slot_valid then
      head := slot;
      slot_valid := false;
      undefine slot;
      if push then
        slot := new_entry;
        slot_valid := true;
      end;
    elsif push then
      head := new_entry;
      head_valid := true;
    else
      head_valid := false;
      undefine head;
    end;
  elsif push then
    assert !slot_valid "push into a full queue";
    slot := new_entry;
    slot_valid := true;
  end;

  -- decision stage
  if read_valid & decide_free then
    decide := read;
    decide.stale := read.stale | load;
    decide_tag := captured;
    decide_valid := true;
  elsif push then
    decide_valid := false;
    undefine decide;
    undefine decide_tag;
  elsif decide_valid then
    decide.stale := decide.stale | load;
  end;

  -- read stage
  if accept then
    read := context;
    read.stale := context.stale | load;
    read_valid := true;
  elsif read_valid & decide_free then
    read_valid := false;
    undefine read;
  elsif read_valid then
    read.stale := read.stale | load;
  end;

  -- context register: the next placement, if offered
  if accept | !context_valid then
    if offer < KEY_COUNT then
      context.key := offer;
      context.stale := !reference_clean | load;
      context.clean := reference_clean;
      context.order := in_flight;
      context_valid := true;
      in_flight := in_flight + 1;
    else
      context_valid := false;
      undefine context;
    end;
  elsif context_valid then
    context.stale := context.stale | load;
  end;

  -- table load
  if load then
    loads_left := loads_left - 1;
    mark_unclean();
  end;
end;
end;

-- the registered tag data of the decision stage equals the register file
invariant "decision sees current tags"
  decide_valid ->
    forall w: way_t do
      isundefined(tag_ram[w][set_of(decide.key)].key)
      | (!isundefined(decide_tag[w].key)
         & decide_tag[w].key = tag_ram[w][set_of(decide.key)].key)
    end;

invariant "no two valid ways hold one key"
  forall s: set_t do
    !(valid[s][0] & valid[s][1] & tag_ram[0][s].key = tag_ram[1][s].key)
  end;

liveness "stream drains"
  in_flight = 0 & !fill_busy & !emitter_busy;

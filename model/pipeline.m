-- ============================================================================
-- pipeline.m
-- Table pipeline checked cycle by cycle against sequential tables
-- ============================================================================

const
  FLOWS:        3;
  WAYS:         2;
  DEDICATED:    2;
  THRESHOLD:    2;
  COUNT_MAX:    3;
  LENGTH_MAX:   1;
  IDLE_CYCLES:  4;
  DESCRIPTORS:  3;

  -- design rules, each of which can be turned off to show what it prevents
  BUSY_AFTER_HIT:        true;
  FORWARD_SAME_CYCLE:    true;
  ALLOCATION_IS_USE:     true;
  TICK_ZEROES_IN_FLIGHT: true;
  TICK_MARKS_FIRST:      true;
  MIGRATION_TO_OLDER:    false;

  CLASS:        0;
  QUEUES:       1 + DEDICATED;

type
  Flow:      scalarset(FLOWS);
  Way:       0..WAYS-1;
  Queue:     0..QUEUES-1;
  Dedicated: 1..QUEUES-1;
  Count:     0..COUNT_MAX;
  Length:    1..LENGTH_MAX;
  Depth:     0..DESCRIPTORS;
  Slot:      0..DESCRIPTORS-1;
  Rank:      0..DESCRIPTORS-1;
  Timer:     0..IDLE_CYCLES;
  Position:  0..DEDICATED-1;
  Pick:      0..QUEUES;        -- QUEUES is no dequeue

  Entry: record
    valid:         boolean;
    sig:           Flow;
    count:         Count;
    pointer_valid: boolean;
    pointer:       Dedicated;
  end;

  Row:   array [Way] of Entry;
  Lanes: array [Way] of Queue;

  TableWrite: record
    valid:      boolean;
    entry_mask: array [Way] of boolean;
    count_mask: array [Way] of boolean;
    row:        Row;
  end;

  MapWrite: record
    valid: boolean;
    way:   Way;
    value: Queue;
  end;

  Revert: record
    valid: boolean;
    way:   Way;
    queue: Dedicated;
  end;

  -- queue is the owned queue hit at UPD, or the queue of a trigger
  Stage: record
    valid:     boolean;
    flow:      Flow;
    length:    Length;
    first:     boolean;
    row:       Row;
    lanes:     Lanes;
    has_entry: boolean;
    way:       Way;
    hit_owner: boolean;
    trigger:   boolean;
    queue:     Dedicated;
  end;

  Held: record
    flow: Flow;
    rank: Rank;
  end;

  ManagerQueue: record
    count: Depth;
    item:  array [Slot] of Held;
  end;

var
  -- macros and their write registers
  table:      Row;
  queue_map:  Lanes;
  write_now:  TableWrite;     -- issued last cycle, sampled this cycle
  write_old:  TableWrite;     -- sampled last cycle
  map_write:  MapWrite;       -- issued last cycle, sampled this cycle
  epoch_flag: boolean;

  -- pipeline
  in_p:       Stage;
  rd:         Stage;
  rdq:        Stage;
  upd:        Stage;
  map_stage:  Stage;

  -- migration, depth and reclaim
  owned:      array [Dedicated] of boolean;
  owner:      array [Dedicated] of Way;
  free:       array [Dedicated] of boolean;
  timer:      array [Dedicated] of Timer;
  lru:        array [Position] of Dedicated;
  allocated:  boolean;
  revert:     Revert;
  depth:      array [Queue] of Depth;
  drain:      array [Dedicated] of Depth;
  event:      Pick;           -- decoded dequeue event, QUEUES when none

  -- queue manager
  manager:    array [Queue] of ManagerQueue;

  -- sequential reference: every update lands at once, in descriptor order
  ref_table:  Row;
  ref_map:    Lanes;

-- ============================================================================
-- Table, pool and queue functions
-- ============================================================================

function saturate(count: Count; length: Length): Count;
begin
  if count + length > COUNT_MAX then
    return COUNT_MAX;
  end;
  return count + length;
end;

function entries_equal(a: Entry; b: Entry): boolean;
begin
  return a.valid = b.valid
       & a.count = b.count
       & (!a.valid | (a.sig = b.sig
                     & a.pointer_valid = b.pointer_valid
                     & (!a.pointer_valid | a.pointer = b.pointer)));
end;

procedure merge(var row: Row; write: TableWrite);
begin
  if write.valid then
    for w: Way do
      if write.entry_mask[w] then
        row[w] := write.row[w];
      elsif write.count_mask[w] then
        row[w].count := write.row[w].count;
      end;
    end;
  end;
end;

procedure zero_counts(var row: Row);
begin
  for w: Way do
    row[w].count := 0;
  end;
end;

procedure zero_write(var write: TableWrite);
begin
  if write.valid then
    for w: Way do
      if write.entry_mask[w] | write.count_mask[w] then
        write.row[w].count := 0;
      end;
    end;
  end;
end;

procedure give(var stage: Stage; w: Way; value: Queue);
begin
  if stage.valid then
    stage.lanes[w] := value;
  end;
end;

procedure clear_stage(var stage: Stage);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_write(var write: TableWrite);
begin
  undefine write;
  write.valid := false;
end;

-- The owner table is read at UPD before a reclaim of this cycle clears it.
-- The revert forwarded to UPD still sends that descriptor to its class queue.
function owns(w: Way; e: Entry): boolean;
begin
  return e.valid
       & e.pointer_valid
       & owned[e.pointer]
       & owner[e.pointer] = w;
end;

-- A queue hit at UPD in the last cycle is busy, because its depth rises
-- only at the end of this cycle.
function idle(d: Dedicated): boolean;
begin
  return owned[d]
       & depth[d] = 0
       & drain[d] = 0
       & timer[d] = IDLE_CYCLES
       & !(BUSY_AFTER_HIT & map_stage.valid & map_stage.hit_owner & map_stage.queue = d);
end;

function busy_owner(w: Way; e: Entry): boolean;
begin
  return owns(w, e) & !idle(e.pointer);
end;

function lowest_free(): Dedicated;
var pick: Dedicated;
begin
  undefine pick;
  for d: Dedicated do
    if free[d] & isundefined(pick) then
      pick := d;
    end;
  end;
  return pick;
end;

procedure touch(d: Dedicated);
var at: Position;
begin
  for p: Position do
    if lru[p] = d then
      at := p;
    end;
  end;
  for p: Position do
    if p >= at & p < DEDICATED - 1 then
      lru[p] := lru[p + 1];
    end;
  end;
  lru[DEDICATED - 1] := d;
end;

function in_flight(): 0..2 * DESCRIPTORS + 6;
var total: 0..2 * DESCRIPTORS + 6;
begin
  total := 0;
  if in_p.valid then total := total + 1; end;
  if rd.valid then total := total + 1; end;
  if rdq.valid then total := total + 1; end;
  if upd.valid then total := total + 1; end;
  if map_stage.valid then total := total + 1; end;
  if event < QUEUES then total := total + 1; end;
  for q: Queue do
    total := total + manager[q].count;
  end;
  return total;
end;

function can_dequeue(q: Queue): boolean;
begin
  return manager[q].count > 0 & (q = CLASS | drain[q] = 0);
end;

-- ============================================================================
-- Cycle
-- ============================================================================

procedure cycle(incoming: Stage; tick: boolean; pick: Pick);
var
  act:        Revert;
  decided:    boolean;
  expected:   Queue;
  view:       Row;
  entry:      Entry;
  hit:        boolean;
  has_entry:  boolean;
  owner_hit:  boolean;
  way:        Way;
  spare:      Dedicated;
  allocation: boolean;
  evicted:    boolean;
  evictee:    Dedicated;
  update:     TableWrite;
  lane_write: MapWrite;
  port:       MapWrite;
  returned:   array [Dedicated] of boolean;
  egress:     Queue;
  head:       Held;
  rank:       Rank;
  next_map:   Stage;
  next_upd:   Stage;
  next_rd:    Stage;
begin
  -- reclaim decision, none while a revert waits
  undefine act;
  act.valid := false;
  decided := false;
  if revert.valid then
    act := revert;
  elsif forall d: Dedicated do !free[d] end then
    for p: Position do
      if !decided & idle(lru[p]) then
        decided := true;
        act.valid := true;
        act.way := owner[lru[p]];
        act.queue := lru[p];
      end;
    end;
  end;
  if decided then
    cover "reclaim" true;
    ref_map[act.way] := CLASS;
  end;

  -- a revert reaches every descriptor that has not left MAP
  if act.valid then
    give(rd, act.way, CLASS);
    give(rdq, act.way, CLASS);
    give(upd, act.way, CLASS);
    give(map_stage, act.way, CLASS);
  end;

  -- sequential egress of the descriptor in MAP
  if map_stage.valid then
    if map_stage.has_entry then
      expected := ref_map[map_stage.way];
    else
      expected := CLASS;
    end;
  end;

  -- ==========================================================================
  -- UPD: bypass, lookup, victim, allocation
  -- ==========================================================================

  clear_write(update);
  undefine lane_write;
  lane_write.valid := false;
  allocation := false;
  evicted := false;
  has_entry := false;
  owner_hit := false;
  if upd.valid then
    view := upd.row;
    merge(view, write_now);
    cover "bypass changes the view"
      exists w: Way do !entries_equal(view[w], upd.row[w]) end;
    assert forall w: Way do entries_equal(view[w], ref_table[w]) end
      "table view differs from the sequential table";

    hit := false;
    for w: Way do
      if !hit & view[w].valid & view[w].sig = upd.flow then
        hit := true;
        way := w;
      end;
    end;

    if hit then
      has_entry := true;
      owner_hit := owns(way, view[way]);
      entry := view[way];
      entry.count := saturate(entry.count, upd.length);
    else
      for w: Way do
        if !has_entry & !view[w].valid then
          has_entry := true;
          way := w;
        end;
      end;
      if !has_entry then
        for w: Way do
          if !busy_owner(w, view[w]) then
            if !has_entry then
              has_entry := true;
              way := w;
            elsif view[w].count < view[way].count then
              way := w;
            end;
          end;
        end;
      end;
      if has_entry then
        if owns(way, view[way]) then
          cover "idle owner evicted" true;
          evicted := true;
          evictee := view[way].pointer;
        end;
        -- Every new entry writes its lane, which also cancels a revert that
        -- waits on the lane.
        undefine entry;
        entry.valid := true;
        entry.sig := upd.flow;
        entry.count := saturate(0, upd.length);
        entry.pointer_valid := false;
        lane_write.valid := true;
        lane_write.way := way;
        lane_write.value := CLASS;
      else
        cover "every way a busy owner" true;
      end;
    end;

    -- at most one allocation every two cycles
    if has_entry & !owner_hit & entry.count >= THRESHOLD
       & exists d: Dedicated do free[d] end then
      cover "allocation deferred" allocated;
      if !allocated then
        allocation := true;
        spare := lowest_free();
        entry.pointer_valid := true;
        entry.pointer := spare;
        lane_write.valid := true;
        lane_write.way := way;
        lane_write.value := spare;
      end;
    end;

    -- the first descriptor of an epoch writes every count of the set
    if has_entry | upd.first then
      update.valid := true;
      for w: Way do
        update.entry_mask[w] := has_entry & w = way;
        update.count_mask[w] := upd.first & !update.entry_mask[w];
        if update.entry_mask[w] then
          update.row[w] := entry;
        elsif update.count_mask[w] then
          update.row[w].count := view[w].count;
        end;
      end;
    end;

    merge(ref_table, update);
    if lane_write.valid then
      ref_map[way] := lane_write.value;
    end;
  end;

  -- a UPD write goes to its own descriptor and younger ones
  if lane_write.valid then
    give(upd, way, lane_write.value);
    give(rdq, way, lane_write.value);
    give(rd, way, lane_write.value);
    if MIGRATION_TO_OLDER then
      give(map_stage, way, lane_write.value);
    end;
  end;

  -- map write port: UPD first, then the waiting revert
  for d: Dedicated do
    returned[d] := false;
  end;
  if evicted then
    returned[evictee] := true;
    cover "reclaim and eviction return one queue" act.valid & act.queue = evictee;
  end;
  port := lane_write;
  if act.valid then
    if lane_write.valid & lane_write.way = act.way then
      cover "revert cancelled by UPD" true;
      returned[act.queue] := true;
      undefine revert;
      revert.valid := false;
    elsif decided | lane_write.valid then
      cover "revert waits for the port" !decided;
      revert := act;
    else
      port.valid := true;
      port.way := act.way;
      port.value := CLASS;
      returned[act.queue] := true;
      undefine revert;
      revert.valid := false;
    end;
  end;

  -- ==========================================================================
  -- MAP: lane select, depth, drain snapshot, hold
  -- ==========================================================================

  if map_stage.valid then
    if map_stage.has_entry then
      egress := map_stage.lanes[map_stage.way];
    else
      egress := CLASS;
    end;
    assert egress = expected "egress differs from the sequential map";
    assert egress = CLASS | owned[egress] "descriptor sent to a queue without an owner";
  end;

  if event < QUEUES then
    assert depth[event] > 0 "dequeue event for an empty queue";
    depth[event] := depth[event] - 1;
    if event = CLASS then
      for d: Dedicated do
        if drain[d] > 0 then
          drain[d] := drain[d] - 1;
        end;
      end;
    end;
  end;

  -- the snapshot includes this cycle's dequeue event
  if map_stage.valid then
    depth[egress] := depth[egress] + 1;
    if map_stage.trigger then
      drain[map_stage.queue] := depth[CLASS];
      cover "migration behind a drain" depth[CLASS] > 0;
    end;
  end;

  -- idle timers and LRU order
  for d: Dedicated do
    if timer[d] < IDLE_CYCLES then
      timer[d] := timer[d] + 1;
    end;
  end;
  if map_stage.valid & egress != CLASS then
    timer[egress] := 0;
    touch(egress);
  end;
  if allocation & ALLOCATION_IS_USE then
    timer[spare] := 0;
    touch(spare);
  end;

  -- owner table and pool
  if decided then
    owned[act.queue] := false;
    undefine owner[act.queue];
  end;
  if evicted then
    owned[evictee] := false;
    undefine owner[evictee];
  end;
  if allocation then
    owned[spare] := true;
    owner[spare] := way;
    free[spare] := false;
  end;
  for d: Dedicated do
    if returned[d] then
      free[d] := true;
    end;
  end;
  allocated := allocation;

  -- ==========================================================================
  -- Queue manager
  -- ==========================================================================

  if pick < QUEUES then
    head := manager[pick].item[0];
    for i: Slot do
      if i + 1 < manager[pick].count then
        manager[pick].item[i] := manager[pick].item[i + 1];
      end;
    end;
    manager[pick].count := manager[pick].count - 1;
    undefine manager[pick].item[manager[pick].count];
    assert head.rank = 0 "flow left the queue manager out of order";
    for q: Queue do
      for i: Slot do
        if i < manager[q].count & manager[q].item[i].flow = head.flow then
          manager[q].item[i].rank := manager[q].item[i].rank - 1;
        end;
      end;
    end;
  end;
  event := pick;

  if map_stage.valid then
    rank := 0;
    for q: Queue do
      for i: Slot do
        if i < manager[q].count & manager[q].item[i].flow = map_stage.flow then
          rank := rank + 1;
        end;
      end;
    end;
    manager[egress].item[manager[egress].count].flow := map_stage.flow;
    manager[egress].item[manager[egress].count].rank := rank;
    manager[egress].count := manager[egress].count + 1;
  end;

  -- ==========================================================================
  -- Clock edge
  -- ==========================================================================

  next_map := upd;
  if upd.valid then
    undefine next_map.row;
    undefine next_map.first;
    next_map.has_entry := has_entry;
    if !has_entry then
      undefine next_map.way;
    else
      next_map.way := way;
    end;
    next_map.hit_owner := owner_hit;
    next_map.trigger := allocation;
    if owner_hit then
      next_map.queue := entry.pointer;
    elsif allocation then
      next_map.queue := spare;
    else
      undefine next_map.queue;
    end;
  end;

  -- RDQ merges the two writes that its read missed
  next_upd := rdq;
  if rdq.valid then
    merge(next_upd.row, write_old);
    merge(next_upd.row, write_now);
    cover "RDQ merge changes the read"
      exists w: Way do !entries_equal(next_upd.row[w], rdq.row[w]) end;
  end;

  -- macros sample last cycle's writes
  merge(table, write_now);
  if map_write.valid then
    queue_map[map_write.way] := map_write.value;
  end;
  write_old := write_now;
  write_now := update;
  map_write := port;

  -- epoch flag: read at RD, set at UPD, cleared by the tick
  if tick then
    epoch_flag := false;
  elsif upd.valid & upd.first then
    epoch_flag := true;
  end;

  -- IN_P to RD: both macros read the set
  next_rd := in_p;
  if in_p.valid then
    next_rd.row := table;
    next_rd.first := !epoch_flag;
    if next_rd.first then
      zero_counts(next_rd.row);
    end;
    next_rd.lanes := queue_map;
    if act.valid then
      give(next_rd, act.way, CLASS);
    end;
    if lane_write.valid & FORWARD_SAME_CYCLE then
      give(next_rd, lane_write.way, lane_write.value);
    end;
  end;

  map_stage := next_map;
  upd := next_upd;
  rdq := rd;
  rd := next_rd;
  in_p := incoming;

  -- Descriptors between RD and UPD at a tick are counted in the new epoch.
  -- They drop their counts and also act as the first of the epoch, so that
  -- they write every count of the set and set the flag at UPD.
  if tick & TICK_ZEROES_IN_FLIGHT then
    if rdq.valid then
      zero_counts(rdq.row);
    end;
    if upd.valid then
      zero_counts(upd.row);
    end;
    zero_write(write_now);
    zero_write(write_old);
  end;
  if tick & TICK_MARKS_FIRST then
    if rdq.valid then
      rdq.first := true;
    end;
    if upd.valid then
      upd.first := true;
    end;
  end;

  -- the descriptor in UPD this cycle was counted in the old epoch
  if tick then
    zero_counts(ref_table);
  end;
end;

-- ============================================================================
-- Inputs of one cycle: a descriptor or a bubble, the epoch tick and the queue
-- that the queue manager dequeues
-- ============================================================================

ruleset f: Flow; length: Length; tick: boolean; pick: Pick do
  rule "cycle with a descriptor"
    in_flight() < DESCRIPTORS & (pick = QUEUES | can_dequeue(pick))
  ==>
  var incoming: Stage;
  begin
    clear_stage(incoming);
    incoming.valid := true;
    incoming.flow := f;
    incoming.length := length;
    cycle(incoming, tick, pick);
  end;
end;

ruleset tick: boolean; pick: Pick do
  rule "cycle without a descriptor"
    pick = QUEUES | can_dequeue(pick)
  ==>
  var incoming: Stage;
  begin
    clear_stage(incoming);
    cycle(incoming, tick, pick);
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  for w: Way do
    undefine table[w];
    table[w].valid := false;
    table[w].count := 0;
    queue_map[w] := CLASS;
  end;
  epoch_flag := false;
  ref_table := table;
  ref_map := queue_map;
  clear_write(write_now);
  clear_write(write_old);
  undefine map_write;
  map_write.valid := false;
  undefine revert;
  revert.valid := false;

  clear_stage(in_p);
  clear_stage(rd);
  clear_stage(rdq);
  clear_stage(upd);
  clear_stage(map_stage);

  for d: Dedicated do
    owned[d] := false;
    undefine owner[d];
    free[d] := true;
    timer[d] := IDLE_CYCLES;
    drain[d] := 0;
  end;
  for p: Position do
    lru[p] := 1 + p;
  end;
  allocated := false;
  for q: Queue do
    depth[q] := 0;
    manager[q].count := 0;
    undefine manager[q].item;
  end;
  event := QUEUES;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "queue without an owner holds no descriptors"
  forall d: Dedicated do
    !owned[d] -> depth[d] = 0 & drain[d] = 0 & manager[d].count = 0
  end;

invariant "pooled queue has no owner"
  forall d: Dedicated do
    free[d] -> !owned[d]
  end;

invariant "queue without an owner is pooled or waits for its revert"
  forall d: Dedicated do
    !owned[d] & !free[d] -> revert.valid & revert.queue = d
  end;

invariant "owner entry points to its queue"
  forall d: Dedicated do
    owned[d] -> ref_table[owner[d]].valid
              & ref_table[owner[d]].pointer_valid
              & ref_table[owner[d]].pointer = d
  end;

invariant "lane names a dedicated queue only for its owner"
  forall w: Way do
    ref_map[w] != CLASS -> owned[ref_map[w]] & owner[ref_map[w]] = w
  end;

invariant "drain never exceeds the class queue ahead of it"
  forall d: Dedicated do
    drain[d] <= depth[CLASS]
  end;

ruleset d: Dedicated do
  liveness "hold released" drain[d] = 0
end;

-- ============================================================================
-- migrate.m
-- Migration, drain, hold and reclaim against a queue manager
-- ============================================================================

const
  FLOWS:       3;
  WAYS:        2;
  CLASSES:     2;
  DEDICATED:   2;
  THRESHOLD:   2;
  COUNT_MAX:   3;
  LENGTH_MAX:  2;
  DESCRIPTORS: 4;
  CHANNEL:     2;

  -- false matches on the hash alone
  MATCH_CLASS: true;

  QUEUES:      CLASSES + DEDICATED;

type
  Flow:       0..FLOWS-1;
  Hash:       0..1;
  Way:        0..WAYS-1;
  Queue:      0..QUEUES-1;
  ClassQueue: 0..CLASSES-1;
  Dedicated:  CLASSES..QUEUES-1;
  Count:      0..COUNT_MAX;
  Length:     1..LENGTH_MAX;
  Depth:      0..DESCRIPTORS;
  Rank:       0..DESCRIPTORS-1;
  Slot:       0..DESCRIPTORS-1;
  Position:   0..DEDICATED-1;
  Fill:       0..CHANNEL;

  Entry: record
    valid:         boolean;
    sig:           Hash;
    cls:           ClassQueue;
    count:         Count;
    pointer_valid: boolean;
    pointer:       Dedicated;
  end;

  -- rank counts the older descriptors of the same flow still in the system
  Descriptor: record
    flow: Flow;
    rank: Rank;
  end;

  ManagerQueue: record
    count: Depth;
    item:  array [Slot] of Descriptor;
  end;

  MessageKind: enum { SEND, RELEASE };

  Message: record
    kind:  MessageKind;
    queue: Queue;
    desc:  Descriptor;
    hold:  boolean;
  end;

var
  -- partition
  table:    array [Way] of Entry;
  lane:     array [Way] of Queue;
  owned:    array [Dedicated] of boolean;
  owner:    array [Dedicated] of Way;
  free:     array [Dedicated] of boolean;
  depth:    array [Queue] of Depth;
  drain:    array [Dedicated] of Depth;
  source:   array [Dedicated] of ClassQueue;
  aged:     array [Dedicated] of boolean;
  lru:      array [Position] of Dedicated;

  -- FIFO channels of any latency, both ways
  downstream:      array [0..CHANNEL-1] of Message;
  downstream_fill: Fill;
  upstream:        array [0..CHANNEL-1] of Queue;
  upstream_fill:   Fill;

  -- queue manager
  manager:      array [Queue] of ManagerQueue;
  manager_hold: array [Dedicated] of boolean;

-- ============================================================================
-- Flows and table
-- ============================================================================

-- Flow 2 shares the hash of flow 0 and differs in class.
function flow_hash(f: Flow): Hash;
begin
  return f % 2;
end;

function flow_class(f: Flow): ClassQueue;
begin
  return f / 2;
end;

function matches(w: Way; f: Flow): boolean;
begin
  return table[w].valid
       & table[w].sig = flow_hash(f)
       & (!MATCH_CLASS | table[w].cls = flow_class(f));
end;

function owns(w: Way): boolean;
begin
  return table[w].valid
       & table[w].pointer_valid
       & owned[table[w].pointer]
       & owner[table[w].pointer] = w;
end;

function idle(d: Dedicated): boolean;
begin
  return depth[d] = 0 & drain[d] = 0 & aged[d];
end;

function busy_owner(w: Way): boolean;
begin
  return owns(w) & !idle(table[w].pointer);
end;

function saturate(count: Count; length: Length): Count;
begin
  if count + length > COUNT_MAX then
    return COUNT_MAX;
  end;
  return count + length;
end;

function pool_empty(): boolean;
begin
  return forall d: Dedicated do !free[d] end;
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
  aged[d] := false;
end;

procedure release_queue(d: Dedicated);
begin
  owned[d] := false;
  undefine owner[d];
  free[d] := true;
  aged[d] := false;
end;

-- ============================================================================
-- Descriptor bookkeeping
-- ============================================================================

function in_system(): 0..DESCRIPTORS + 2 * CHANNEL;
var total: 0..DESCRIPTORS + 2 * CHANNEL;
begin
  total := 0;
  for q: Queue do
    total := total + manager[q].count;
  end;
  for i: 0..CHANNEL-1 do
    if i < downstream_fill & downstream[i].kind = SEND then
      total := total + 1;
    end;
  end;
  return total + upstream_fill;
end;

function flow_in_system(f: Flow): Depth;
var total: Depth;
begin
  total := 0;
  for q: Queue do
    for s: Slot do
      if s < manager[q].count & manager[q].item[s].flow = f then
        total := total + 1;
      end;
    end;
  end;
  for i: 0..CHANNEL-1 do
    if i < downstream_fill & downstream[i].kind = SEND & downstream[i].desc.flow = f then
      total := total + 1;
    end;
  end;
  return total;
end;

procedure promote(f: Flow);
begin
  for q: Queue do
    for s: Slot do
      if s < manager[q].count & manager[q].item[s].flow = f then
        manager[q].item[s].rank := manager[q].item[s].rank - 1;
      end;
    end;
  end;
  for i: 0..CHANNEL-1 do
    if i < downstream_fill & downstream[i].kind = SEND & downstream[i].desc.flow = f then
      downstream[i].desc.rank := downstream[i].desc.rank - 1;
    end;
  end;
end;

procedure send_down(message: Message);
begin
  downstream[downstream_fill] := message;
  downstream_fill := downstream_fill + 1;
end;

-- ============================================================================
-- Partition
-- ============================================================================

procedure migrate(w: Way; f: Flow; d: Dedicated);
begin
  cover "queue taken again by a former owner" table[w].pointer_valid;
  owned[d] := true;
  owner[d] := w;
  free[d] := false;
  table[w].pointer_valid := true;
  table[w].pointer := d;
  lane[w] := d;

  -- drain the class queue of the trigger
  drain[d] := depth[flow_class(f)];
  if drain[d] > 0 then
    source[d] := flow_class(f);
  end;
  cover "migration behind a drain" drain[d] > 0;
  touch(d);
end;

-- Each descriptor is decided in one step. slot_taken stands for an
-- allocation made in the previous cycle.
ruleset f: Flow; length: Length; slot_taken: boolean do
  rule "descriptor"
    in_system() < DESCRIPTORS & downstream_fill < CHANNEL
  ==>
  var
    hit:          boolean;
    way:          Way;
    victim:       Way;
    spare:        Dedicated;
    egress:       Queue;
    message:      Message;
  begin
    -- lookup
    hit := false;
    for w: Way do
      if !hit & matches(w, f) then
        hit := true;
        way := w;
      end;
    end;

    -- victim: invalid way first, then smallest count that is not a busy owner
    undefine victim;
    for w: Way do
      if isundefined(victim) & !table[w].valid then
        victim := w;
      end;
    end;
    if isundefined(victim) then
      for w: Way do
        if !busy_owner(w) then
          if isundefined(victim) then
            victim := w;
          elsif table[w].count < table[victim].count then
            victim := w;
          end;
        end;
      end;
    end;

    -- allocation sees the pool before an eviction returns its queue
    if !slot_taken & !pool_empty() then
      spare := lowest_free();
    else
      undefine spare;
    end;

    if hit then
      table[way].count := saturate(table[way].count, length);
      if !owns(way) & table[way].count >= THRESHOLD & !isundefined(spare) then
        migrate(way, f, spare);
      end;
      egress := lane[way];

    elsif !isundefined(victim) then
      if owns(victim) then
        cover "idle owner evicted" true;
        release_queue(table[victim].pointer);
      end;
      undefine table[victim];
      table[victim].valid := true;
      table[victim].sig := flow_hash(f);
      table[victim].cls := flow_class(f);
      table[victim].count := saturate(0, length);
      table[victim].pointer_valid := false;
      lane[victim] := flow_class(f);
      if table[victim].count >= THRESHOLD & !isundefined(spare) then
        cover "new entry migrates" true;
        migrate(victim, f, spare);
      end;
      egress := lane[victim];

    else
      cover "every way a busy owner" true;
      egress := flow_class(f);
    end;

    -- send
    depth[egress] := depth[egress] + 1;
    undefine message;
    message.kind := SEND;
    message.queue := egress;
    message.desc.flow := f;
    message.desc.rank := flow_in_system(f);
    if egress >= CLASSES then
      touch(egress);
      message.hold := drain[egress] > 0;
    else
      message.hold := false;
    end;
    send_down(message);
  end;
end;

function releases(q: Queue): 0..DEDICATED;
var total: 0..DEDICATED;
begin
  total := 0;
  for d: Dedicated do
    if drain[d] = 1 & source[d] = q then
      total := total + 1;
    end;
  end;
  return total;
end;

rule "dequeue event"
  upstream_fill > 0 & downstream_fill + releases(upstream[0]) <= CHANNEL
==>
var
  q:       Queue;
  message: Message;
begin
  q := upstream[0];
  for i: 0..CHANNEL-2 do
    if i + 1 < upstream_fill then
      upstream[i] := upstream[i + 1];
    end;
  end;
  upstream_fill := upstream_fill - 1;
  undefine upstream[upstream_fill];

  assert depth[q] > 0 "dequeue event for an empty queue";
  depth[q] := depth[q] - 1;

  for d: Dedicated do
    if drain[d] > 0 & source[d] = q then
      drain[d] := drain[d] - 1;
      if drain[d] = 0 then
        undefine source[d];
        undefine message;
        message.kind := RELEASE;
        message.queue := d;
        message.hold := false;
        send_down(message);
      end;
    end;
  end;
end;

-- The idle timer may expire at any time after the last use of its queue.
ruleset d: Dedicated do
  rule "idle timer expires"
    owned[d] & !aged[d]
  ==>
  begin
    aged[d] := true;
  end;
end;

rule "reclaim"
  pool_empty() & exists d: Dedicated do idle(d) end
==>
var
  d: Dedicated;
  w: Way;
begin
  undefine d;
  for p: Position do
    if isundefined(d) & idle(lru[p]) then
      d := lru[p];
    end;
  end;
  w := owner[d];
  cover "reclaim" true;
  lane[w] := table[w].cls;
  release_queue(d);
end;

-- ============================================================================
-- Queue manager
-- ============================================================================

rule "manager receives"
  downstream_fill > 0
==>
var
  message: Message;
  q:       Queue;
begin
  message := downstream[0];
  for i: 0..CHANNEL-2 do
    if i + 1 < downstream_fill then
      downstream[i] := downstream[i + 1];
    end;
  end;
  downstream_fill := downstream_fill - 1;
  undefine downstream[downstream_fill];
  q := message.queue;

  if message.kind = RELEASE then
    assert manager_hold[q] "release of a queue that is not held";
    manager_hold[q] := false;
  else
    if q >= CLASSES then
      assert !(manager_hold[q] & !message.hold) "hold dropped without a release";
      assert !(message.hold & !manager_hold[q] & manager[q].count > 0) "hold raised on a queue in use";
      manager_hold[q] := message.hold;
    end;
    manager[q].item[manager[q].count] := message.desc;
    manager[q].count := manager[q].count + 1;
  end;
end;

ruleset q: Queue do
  rule "manager dequeues"
    manager[q].count > 0
    & (q < CLASSES | !manager_hold[q])
    & upstream_fill < CHANNEL
  ==>
  var head: Descriptor;
  begin
    head := manager[q].item[0];
    for s: Slot do
      if s + 1 < manager[q].count then
        manager[q].item[s] := manager[q].item[s + 1];
      end;
    end;
    manager[q].count := manager[q].count - 1;
    undefine manager[q].item[manager[q].count];

    assert head.rank = 0 "flow left the queue manager out of order";
    promote(head.flow);

    upstream[upstream_fill] := q;
    upstream_fill := upstream_fill + 1;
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
    undefine lane[w];
  end;
  for d: Dedicated do
    owned[d] := false;
    undefine owner[d];
    free[d] := true;
    drain[d] := 0;
    undefine source[d];
    aged[d] := false;
    manager_hold[d] := false;
  end;
  for p: Position do
    lru[p] := CLASSES + p;
  end;
  for q: Queue do
    depth[q] := 0;
    manager[q].count := 0;
    undefine manager[q].item;
  end;
  undefine downstream;
  downstream_fill := 0;
  undefine upstream;
  upstream_fill := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one owner per dedicated queue"
  forall w: Way do
    table[w].valid & lane[w] >= CLASSES -> owns(w) & table[w].pointer = lane[w]
  end;

invariant "owner entry points to its queue"
  forall d: Dedicated do
    owned[d] -> table[owner[d]].valid
              & table[owner[d]].pointer_valid
              & table[owner[d]].pointer = d
  end;

invariant "pooled queue holds no descriptors and has no owner"
  forall d: Dedicated do
    free[d] -> !owned[d]
             & depth[d] = 0
             & drain[d] = 0
             & manager[d].count = 0
             & !manager_hold[d]
  end;

invariant "queue without an owner is in the pool"
  forall d: Dedicated do
    !owned[d] -> free[d]
  end;

invariant "drain never exceeds the class queue ahead of it"
  forall d: Dedicated do
    drain[d] > 0 -> drain[d] <= depth[source[d]]
  end;

ruleset d: Dedicated do
  liveness "hold released" drain[d] = 0 & !manager_hold[d]
end;

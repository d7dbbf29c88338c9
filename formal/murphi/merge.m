-- time-order merge: node a merges lanes 0 and 1, the root merges node a and lane 2

const
  LANES: 3;
  TMAX: 2;
  GUARD: 2;
  STALL_LIMIT: 3;
  KMAX: (TMAX + 1) * LANES - 1;
  INF: KMAX + 1;

type
  lane_t: 0..LANES - 1;
  time_t: 0..TMAX;
  key_t: 0..KMAX;
  view_t: 0..INF;
  kind_t: enum { TIMED, MARKER, LOSS };
  mode_t: enum { OUT, REJOIN, LIVE };

  -- singles and tokens behave alike in the merge, so the tree holds bare keys
  item_t: record
    kind: kind_t;
    key: key_t;
  end;

  lane_state_t: record
    mode: mode_t;
    head_valid: boolean;
    head: key_t;
    last_valid: boolean;
    last: key_t;
    guard: 0..GUARD;
    rejoin_front: key_t;
    dead_open: boolean;
    dead_start: time_t;
  end;

  node_t: record
    count: 0..2;
    buffer: array [0..1] of key_t;
    watermark: view_t;
  end;

var
  lane: array [lane_t] of lane_state_t;
  pending: array [lane_t] of 0..5;
  node_a: node_t;
  root: node_t;
  front_valid: boolean;
  front: key_t;
  entered_valid: boolean;
  entered: key_t;
  out_valid: boolean;
  out_last: key_t;
  stall: 0..STALL_LIMIT;
  wide: boolean;

-- keys and views

function key_time(k: key_t): time_t;
begin
  return k / LANES;
end;

function key_lane(k: key_t): lane_t;
begin
  return k % LANES;
end;

function min_view(a: view_t; b: view_t): view_t;
begin
  if a < b then return a; else return b; end;
end;

function poppable(l: lane_t): boolean;
begin
  return lane[l].mode = LIVE & lane[l].head_valid;
end;

function lane_view(l: lane_t): view_t;
begin
  if lane[l].mode = OUT then return INF; end;
  if lane[l].head_valid then return lane[l].head; end;
  return lane[l].last;
end;

function node_view(n: node_t): view_t;
begin
  if n.count > 0 then return n.buffer[0]; end;
  return n.watermark;
end;

-- 0 no pop, 1 first input, 2 second input
function choose(space: boolean; head_x: boolean; view_x: view_t;
                head_y: boolean; view_y: view_t): 0..2;
begin
  if !space then return 0; end;
  if head_x & head_y then
    if view_x < view_y then return 1; else return 2; end;
  end;
  if head_x & view_y > view_x then return 1; end;
  if head_y & view_x > view_y then return 2; end;
  return 0;
end;

function source_time(l: lane_t): time_t;
begin
  if lane[l].head_valid then return key_time(lane[l].head); end;
  if lane[l].last_valid then return key_time(lane[l].last); end;
  return 0;
end;

-- node buffers

procedure push(var n: node_t; k: key_t);
begin
  n.buffer[n.count] := k;
  n.count := n.count + 1;
end;

procedure pop_head(var n: node_t);
begin
  if n.count = 2 then
    n.buffer[0] := n.buffer[1];
  else
    undefine n.buffer[0];
  end;
  undefine n.buffer[1];
  n.count := n.count - 1;
end;

-- dead intervals and drops

procedure open_dead(l: lane_t; t: time_t);
begin
  assert !lane[l].dead_open "dead interval opened twice";
  lane[l].dead_open := true;
  lane[l].dead_start := t;
end;

procedure close_dead(l: lane_t; t: time_t);
begin
  assert lane[l].dead_open "dead interval closed while not open";
  assert lane[l].dead_start <= t "dead interval ends before it starts";
  lane[l].dead_open := false;
  undefine lane[l].dead_start;
end;

procedure drop(l: lane_t; k: key_t);
begin
  if front_valid then
    assert lane[l].dead_open "item dropped outside a dead interval";
    assert lane[l].dead_start <= key_time(k) "item dropped before its dead interval";
  end;
  pending[l] := pending[l] - 1;
  lane[l].last_valid := true;
  lane[l].last := k;
end;

procedure drop_head(l: lane_t);
begin
  drop(l, lane[l].head);
  lane[l].head_valid := false;
  undefine lane[l].head;
end;

procedure load_head(l: lane_t; k: key_t);
begin
  lane[l].head_valid := true;
  lane[l].head := k;
  lane[l].last_valid := false;
  undefine lane[l].last;
end;

procedure leave(l: lane_t);
begin
  if lane[l].mode = LIVE then
    open_dead(l, key_time(lane_view(l)));
  end;
  lane[l].mode := OUT;
  undefine lane[l].guard;
  undefine lane[l].rejoin_front;
  if lane[l].head_valid then
    drop_head(l);
  end;
end;

procedure join(l: lane_t; k: key_t);
begin
  load_head(l, k);
  if front_valid then
    lane[l].mode := REJOIN;
    lane[l].guard := GUARD;
  else
    -- the first lane seeds the front, the others are dead from here on
    lane[l].mode := LIVE;
    front_valid := true;
    front := k;
    if lane[l].dead_open then close_dead(l, key_time(k)); end;
    for o: lane_t do
      if o != l & lane[o].mode = OUT & !lane[o].dead_open then
        open_dead(o, 0);
      end;
    end;
  end;
end;

-- lane stage, one cycle

procedure step_lane(l: lane_t; popped: boolean);
begin
  if popped then
    lane[l].last_valid := true;
    lane[l].last := lane[l].head;
    lane[l].head_valid := false;
    undefine lane[l].head;
  end;

  -- rejoin guard, then drop what is behind the front
  if lane[l].mode = REJOIN & lane[l].head_valid then
    if lane[l].guard > 0 then
      lane[l].guard := lane[l].guard - 1;
    else
      if isundefined(lane[l].rejoin_front) then
        lane[l].rejoin_front := front;
      end;
      if lane[l].head < front then
        drop_head(l);
      else
        lane[l].mode := LIVE;
        close_dead(l, key_time(lane[l].head));
        undefine lane[l].guard;
        undefine lane[l].rejoin_front;
      end;
    end;
  end;
end;

-- load from the lane fifo, in the same edge as the pop of the previous head
procedure load(l: lane_t; it: item_t);
begin
  if it.kind = LOSS then
    if lane[l].mode != OUT then leave(l); end;
  elsif lane[l].mode != OUT then
    load_head(l, it.key);
  elsif it.kind = MARKER then
    join(l, it.key);
  else
    drop(l, it.key);
  end;
end;

-- checks on the decisions of one cycle

procedure deliver(k: key_t);
var
  m: lane_t;
begin
  if out_valid then
    assert out_last <= k "root output out of key order";
  end;
  out_valid := true;
  out_last := k;
  m := key_lane(k);
  if lane[m].dead_open then
    assert key_time(k) <= lane[m].dead_start "item emitted inside its dead interval";
  end;
  pending[m] := pending[m] - 1;
end;

-- the root must emit within STALL_LIMIT ready cycles while the tree holds an item
-- older than every key that a lane can still send; any lane event restarts the count
procedure check_progress(ready: boolean; emit: boolean);
var
  oldest: view_t;
  blocking: view_t;
begin
  oldest := INF;
  if root.count > 0 then oldest := min_view(oldest, root.buffer[0]); end;
  if node_a.count > 0 then oldest := min_view(oldest, node_a.buffer[0]); end;
  blocking := INF;
  for l: lane_t do
    if poppable(l) then
      oldest := min_view(oldest, lane[l].head);
    elsif lane[l].mode != OUT then
      blocking := min_view(blocking, lane_view(l));
    end;
  end;
  if oldest < blocking & !emit then
    if ready then
      assert stall < STALL_LIMIT "root stalls while it holds the oldest item";
      stall := stall + 1;
    end;
  else
    stall := 0;
  end;
end;

-- after its guard a rejoining lane holds every node on its path: nothing newer than
-- both its watermark and the front of its first compare may pass
procedure check_hold(l: lane_t; pick_a: 0..2; pick_root: 0..2);
var
  k: key_t;
  own: key_t;
begin
  if lane[l].mode = REJOIN & !isundefined(lane[l].rejoin_front) then
    if lane[l].head_valid then own := lane[l].head; else own := lane[l].last; end;
    if pick_a != 0 & l < 2 then
      k := lane[pick_a - 1].head;
      assert k < own | k <= lane[l].rejoin_front "node a runs ahead of a rejoining lane";
    end;
    if pick_root != 0 then
      if pick_root = 1 then k := node_a.buffer[0]; else k := lane[2].head; end;
      assert k < own | k <= lane[l].rejoin_front "root runs ahead of a rejoining lane";
    end;
  end;
end;

-- with no lane in the tree and the tree drained the front is unset, and the output
-- starts a new segment (the flush) that is never compared with the old one
procedure unset_front_when_empty();
begin
  if front_valid & !entered_valid & node_a.count = 0 & root.count = 0
     & forall l: lane_t do lane[l].mode = OUT endforall then
    front_valid := false;
    undefine front;
    out_valid := false;
    undefine out_last;
  end;
end;

-- reset state

procedure clear_datapath();
begin
  for l: lane_t do
    lane[l].mode := OUT;
    lane[l].head_valid := false;
    undefine lane[l].head;
    lane[l].last_valid := false;
    undefine lane[l].last;
    undefine lane[l].guard;
    undefine lane[l].rejoin_front;
    lane[l].dead_open := false;
    undefine lane[l].dead_start;
    pending[l] := 0;
  end;
  node_a.count := 0;
  undefine node_a.buffer;
  node_a.watermark := INF;
  root.count := 0;
  undefine root.buffer;
  undefine root.watermark;
  front_valid := false;
  undefine front;
  entered_valid := false;
  undefine entered;
  out_valid := false;
  undefine out_last;
  stall := 0;
end;

-- two runs in one: the downstream may stall with times 0 and 1, or never stalls with
-- times 0 to TMAX
startstate "downstream stalls"
begin
  clear_datapath();
  wide := false;
end;

startstate "wide times"
begin
  clear_datapath();
  wide := true;
end;

-- one core cycle

ruleset ready: boolean do
  rule "clock"
    ready | !wide
  ==>
  var
    pick_a: 0..2;
    pick_root: 0..2;
    emit: boolean;
    popped: array [lane_t] of boolean;
    entry_valid: boolean;
    entry: key_t;
    watermark_a: view_t;
  begin
    pick_a := choose(node_a.count < 2, poppable(0), lane_view(0), poppable(1), lane_view(1));
    pick_root := choose(root.count < 2, node_a.count > 0, node_view(node_a),
                        poppable(2), lane_view(2));
    emit := ready & root.count > 0;
    check_progress(ready, emit);
    for l: lane_t do
      check_hold(l, pick_a, pick_root);
      popped[l] := false;
    end;
    watermark_a := min_view(lane_view(0), lane_view(1));
    entry_valid := false;

    -- root
    if emit then
      deliver(root.buffer[0]);
      pop_head(root);
    end;
    if pick_root = 1 then
      push(root, node_a.buffer[0]);
      pop_head(node_a);
    elsif pick_root = 2 then
      push(root, lane[2].head);
      popped[2] := true;
      entry_valid := true;
      entry := lane[2].head;
    end;

    -- node a
    if pick_a != 0 then
      push(node_a, lane[pick_a - 1].head);
      popped[pick_a - 1] := true;
      if !entry_valid | lane[pick_a - 1].head > entry then
        entry := lane[pick_a - 1].head;
      end;
      entry_valid := true;
    end;
    -- the watermark is dead while the buffer is non-empty
    if node_a.count = 0 then node_a.watermark := watermark_a; else undefine node_a.watermark; end;

    for l: lane_t do
      step_lane(l, popped[l]);
    end;

    -- front, one cycle behind the entries
    if entered_valid then
      assert front_valid "entry while the front is unset";
      if entered > front then front := entered; end;
    end;
    entered_valid := entry_valid;
    if entry_valid then entered := entry; else undefine entered; end;
    unset_front_when_empty();
  end;
end;

-- environment

ruleset l: lane_t do
  ruleset t: time_t; k: kind_t do
    rule "send"
      !lane[l].head_valid & k != LOSS & t >= source_time(l) & (wide | t < TMAX)
      & (k = TIMED | lane[l].mode = OUT)
    ==>
    var
      it: item_t;
    begin
      pending[l] := pending[l] + 1;
      it.kind := k;
      it.key := t * LANES + l;
      load(l, it);
      stall := 0;
    end;
  end;

  rule "loss"
    !lane[l].head_valid
  ==>
  var
    it: item_t;
  begin
    it.kind := LOSS;
    undefine it.key;
    load(l, it);
    unset_front_when_empty();
    stall := 0;
  end;

  -- the late-lane rule takes a lane out at once, head and all
  rule "lag exceeded"
    lane[l].mode != OUT
  ==>
  begin
    leave(l);
    unset_front_when_empty();
    stall := 0;
  end;
end;

rule "core reset"
  true
==>
begin
  clear_datapath();
end;

-- invariants

function in_flight(l: lane_t): 0..5;
var
  n: 0..5;
begin
  n := 0;
  if lane[l].head_valid then n := n + 1; end;
  for i: 0..1 do
    if i < node_a.count then
      if key_lane(node_a.buffer[i]) = l then n := n + 1; end;
    end;
    if i < root.count then
      if key_lane(root.buffer[i]) = l then n := n + 1; end;
    end;
  end;
  return n;
end;

invariant "every item is emitted or dropped exactly once"
  forall l: lane_t do pending[l] = in_flight(l) endforall;

invariant "dead interval open exactly while a lane is out of the data"
  forall l: lane_t do
    (lane[l].mode = LIVE -> !lane[l].dead_open)
    & (lane[l].mode = REJOIN -> lane[l].dead_open)
    & (front_valid & lane[l].mode = OUT -> lane[l].dead_open)
  endforall;

invariant "front unset only with the tree empty"
  !front_valid -> (!entered_valid & node_a.count = 0 & root.count = 0
                   & forall l: lane_t do lane[l].mode = OUT endforall);

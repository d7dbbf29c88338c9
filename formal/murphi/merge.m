-- time-order merge, cycle by cycle: lanes 0 and 1 meet in first-level node 0, lane 2
-- passes first-level node 1 alone, and the two-deep top node feeds the root decision

const
  LANES: 3;
  TMAX: 1;
  KMAX: (TMAX + 1) * LANES - 1;
  INF: KMAX + 1;
  STALL_LIMIT: 4;

  -- 1 rejoin: lag cuts of live lanes, never a full outage or a core reset, lane 1 stays
  --   once in
  -- 2 restart: full outages, seeds, core resets, the event log and the liveness
  --   property, no lag cuts
  -- 3 output: output stalls, no lag cuts, never a full outage or a core reset, lane 1
  --   stays once in
  -- 4 cut: as 1, and lag cuts of rejoining lanes too
  -- a lane has at most two items between its input and the root in scope 1, one in
  -- the others; scopes 1 and 4 are one scope split in two, because together they run
  -- past five minutes
  SCOPE: 1;

  -- planted faults, selected by make planted; 0 is the RTL, and 6 is the old rule,
  -- which judged a rejoining item against the tree front
  FAULT: 0;
  FAULT_JOIN_HOLD: 1;
  FAULT_NO_ORDER: 2;
  FAULT_NODE_SKIP: 3;
  FAULT_NO_ABANDON: 4;
  FAULT_NO_WATERMARK: 5;
  FAULT_FRONT_RULE: 6;
  FAULT_MARKER_KEPT: 7;
  FAULT_ANY_COMPLETE: 8;
  FAULT_REJOIN_NO_VIEW: 9;
  FAULT_CUT_TAKES_MARKER: 10;
  FAULT_COMPLETE_KEPT: 11;

  -- true is the RTL, and each false brings back one counterexample: a grant is a seed
  -- only while its request stands, a core reset ends the books' wait for a marker, and
  -- a core reset logs a flush whenever the front was set
  SEED_CHECKED: true;
  BOOKS_RESET: true;
  RESET_FLUSH_FRONT: true;

type
  lane_t: 0..LANES - 1;
  time_t: 0..TMAX;
  key_t: 0..KMAX;
  view_t: 0..INF;
  gen_t: 0..1;
  count_t: 0..4;
  kind_t: enum { SINGLE, MARKER };
  mode_t: enum { OUT, REJOIN, LIVE };
  event_t: enum { LEAVE_LOSS, LEAVE_CUT, JOIN, SEED };
  root_state_t: enum { DONE, REJOINING, ABANDONED };
  books_t: enum { BOOKS_IDLE, BOOKS_EXTEND, BOOKS_BUSY };
  logged_t: enum { LOGGED_OUT, LOGGED_JOINED, LOGGED_LIVE };

  -- gen is a checker field: the lane connection the item belongs to
  item_t: record
    key: key_t;
    kind: kind_t;
    rejoining: boolean;
    first: boolean;
    gen: gen_t;
  end;

  -- time is the head register's stamp, kept after the head has left: the lane's view
  lane_state_t: record
    mode: mode_t;
    present: boolean;
    kind: kind_t;
    first: boolean;
    time: time_t;
    tie: boolean;
    cut_request: boolean;
    cutting: boolean;
    late_cut: boolean;
    late: boolean;
    event_valid: boolean;
    event: event_t;
    gen: gen_t;
  end;

  -- a node register holds an item while full, else the bound it last took
  small_node_t: record
    full: boolean;
    empty: boolean;
    item: item_t;
  end;

  top_node_t: record
    count: 0..2;
    empty: boolean;
    head: item_t;
    behind: item_t;
  end;

var
  lane: array [lane_t] of lane_state_t;
  taken: array [lane_t] of boolean;
  node: array [0..1] of small_node_t;
  top: top_node_t;

  root_state: array [lane_t] of root_state_t;
  marker_pending: array [lane_t] of boolean;
  abandon_pending: array [lane_t] of boolean;
  last_valid: boolean;
  last: key_t;
  merged_valid: boolean;
  flush_next: boolean;
  epoch_valid: boolean;
  complete_valid: boolean;
  complete_lane: lane_t;
  complete_step: boolean;
  completed_lane: lane_t;
  front_valid: boolean;
  unset: boolean;
  grant_valid: boolean;
  grant: lane_t;

  books: books_t;
  books_flush: boolean;
  flush_pending: boolean;
  segment_active: boolean;
  idle: boolean;

  -- checker state
  logged: array [lane_t] of logged_t;
  pending: array [lane_t] of count_t;
  completed: array [lane_t] of array [gen_t] of boolean;
  lost: array [lane_t] of array [gen_t] of boolean;
  out_valid: boolean;
  out_last: key_t;
  stall: 0..STALL_LIMIT;
  entered_valid: boolean;
  entered: key_t;

-- keys

function key_of(t: time_t; l: lane_t): key_t;
begin
  return t * LANES + l;
end;

function lane_of(k: key_t): lane_t;
begin
  return k % LANES;
end;

function older(a: key_t; b: key_t): boolean;
begin
  return a < b;
end;

function min_view(a: view_t; b: view_t): view_t;
begin
  if a < b then return a; else return b; end;
end;

-- lane outputs

function head_valid(l: lane_t): boolean;
begin
  return lane[l].mode != OUT & lane[l].present & !(lane[l].cutting & !lane[l].tie);
end;

function head_item(l: lane_t): item_t;
var
  it: item_t;
begin
  undefine it;
  if lane[l].mode = OUT then return it; end;
  it.key := key_of(lane[l].time, l);
  if lane[l].present then
    it.kind := lane[l].kind;
    it.first := lane[l].first;
  end;
  it.rejoining := lane[l].mode = REJOIN;
  it.gen := lane[l].gen;
  return it;
end;

-- bound only: the item fields of a register that holds no item are not used
function bound_of(it: item_t): item_t;
var
  b: item_t;
begin
  undefine b;
  if !isundefined(it.key) then b.key := it.key; end;
  return b;
end;

-- items in flight

function lane_count(l: lane_t): count_t;
var
  n: count_t;
begin
  n := 0;
  if lane[l].present & !taken[l] then n := n + 1; end;
  for i: 0..1 do
    if node[i].full then
      if lane_of(node[i].item.key) = l then n := n + 1; end;
    end;
  end;
  if top.count >= 1 then
    if lane_of(top.head.key) = l then n := n + 1; end;
  end;
  if top.count = 2 then
    if lane_of(top.behind.key) = l then n := n + 1; end;
  end;
  return n;
end;

function tree_holds(l: lane_t; g: gen_t): boolean;
begin
  for i: 0..1 do
    if node[i].full then
      if lane_of(node[i].item.key) = l & node[i].item.gen = g then return true; end;
    end;
  end;
  if top.count >= 1 then
    if lane_of(top.head.key) = l & top.head.gen = g then return true; end;
  end;
  if top.count = 2 then
    if lane_of(top.behind.key) = l & top.behind.gen = g then return true; end;
  end;
  return false;
end;

function tree_marked(l: lane_t): boolean;
begin
  for i: 0..1 do
    if node[i].full then
      if lane_of(node[i].item.key) = l & node[i].item.rejoining then return true; end;
    end;
  end;
  if top.count >= 1 then
    if lane_of(top.head.key) = l & top.head.rejoining then return true; end;
  end;
  if top.count = 2 then
    if lane_of(top.behind.key) = l & top.behind.rejoining then return true; end;
  end;
  return false;
end;

function markers_in_flight(l: lane_t): count_t;
var
  n: count_t;
begin
  n := 0;
  if lane[l].present & lane[l].first & !taken[l] then n := n + 1; end;
  for i: 0..1 do
    if node[i].full then
      if lane_of(node[i].item.key) = l & node[i].item.first then n := n + 1; end;
    end;
  end;
  if top.count >= 1 then
    if lane_of(top.head.key) = l & top.head.first then n := n + 1; end;
  end;
  if top.count = 2 then
    if lane_of(top.behind.key) = l & top.behind.first then n := n + 1; end;
  end;
  return n;
end;

-- a lane leaves: the root gives up a rejoin that has not completed

procedure rejoin_lost(l: lane_t);
begin
  if marker_pending[l] then
    abandon_pending[l] := true;
  elsif root_state[l] = REJOINING & FAULT != FAULT_NO_ABANDON then
    root_state[l] := ABANDONED;
  end;
  lost[l][lane[l].gen] := !completed[l][lane[l].gen];
end;

procedure raise(l: lane_t; e: event_t);
begin
  assert !lane[l].event_valid "lane event raised over another";
  lane[l].event_valid := true;
  lane[l].event := e;
end;

-- books: the event log order of every lane

procedure log_event(l: lane_t; e: event_t);
begin
  if SCOPE != 2 then return; end;
  switch e
  case LEAVE_LOSS, LEAVE_CUT:
    assert logged[l] != LOGGED_OUT "lane leaves in the log while out";
    logged[l] := LOGGED_OUT;
  case JOIN:
    assert logged[l] = LOGGED_OUT "lane joins in the log while in";
    logged[l] := LOGGED_JOINED;
  case SEED:
    assert logged[l] = LOGGED_OUT "lane seeds in the log while in";
    logged[l] := LOGGED_LIVE;
  end;
end;

procedure log_complete(l: lane_t);
begin
  if SCOPE != 2 then return; end;
  assert logged[l] = LOGGED_JOINED "complete logged without its join";
  logged[l] := LOGGED_LIVE;
end;

-- one books edge, from the values before the edge; a seed, a join, a leave or a complete
-- waits in EXTEND until a marker has left the root since the last seed. The scan may pass
-- a waiting event by, so the books take one or not; they take the lowest lane.
procedure books_edge(scan: boolean; flush_request: boolean; reset_flush: boolean);
var
  complete_ready: boolean;
  complete_taken: boolean;
  take: boolean;
  log_flush: boolean;
  events: boolean;
  seed_taken: boolean;
  pick: 0..LANES;
begin
  pick := LANES;
  if scan then
    for l: lane_t do
      if lane[l].event_valid & pick = LANES then pick := l; end;
    end;
  end;
  events := exists l: lane_t do lane[l].event_valid endexists;
  complete_ready := complete_valid;
  if complete_valid then
    if lane[complete_lane].event_valid
       & (lane[complete_lane].event = JOIN | lane[complete_lane].event = SEED) then
      complete_ready := false;
    end;
  end;
  complete_taken := books = BOOKS_IDLE & complete_ready;
  take := false;
  seed_taken := false;
  if pick < LANES then
    take := books = BOOKS_IDLE & !complete_ready & lane[pick].event_valid;
  end;
  log_flush := books = BOOKS_IDLE & !complete_ready & !take & flush_pending & !events & !complete_valid;

  idle := !take & !complete_valid & books = BOOKS_IDLE & !events & !flush_pending & !flush_request;

  if books = BOOKS_EXTEND then
    if epoch_valid | books_flush then books := BOOKS_BUSY; end;
  elsif books = BOOKS_BUSY then
    books := BOOKS_IDLE;
  end;

  if complete_taken then
    log_complete(complete_lane);
    complete_valid := false;
    undefine complete_lane;
    books := BOOKS_EXTEND;
    books_flush := false;
  elsif take then
    log_event(pick, lane[pick].event);
    seed_taken := lane[pick].event = SEED;
    lane[pick].event_valid := false;
    undefine lane[pick].event;
    books := BOOKS_EXTEND;
    books_flush := false;
  elsif log_flush then
    if SCOPE = 2 then
      for l: lane_t do logged[l] := LOGGED_OUT; end;
    end;
    flush_pending := false;
    books := BOOKS_EXTEND;
    books_flush := true;
  end;

  if flush_request | reset_flush then
    flush_pending := true;
    segment_active := false;
  end;
  if seed_taken then segment_active := true; end;
end;

-- output checks

-- the oldest key that a lane in the merge can still send: its oldest item between the
-- lane and the root, else its view
function next_key(l: lane_t): key_t;
var
  k: key_t;
begin
  k := key_of(lane[l].time, l);
  for i: 0..1 do
    if node[i].full then
      if lane_of(node[i].item.key) = l & node[i].item.key < k then k := node[i].item.key; end;
    end;
  end;
  if top.count >= 1 then
    if lane_of(top.head.key) = l & top.head.key < k then k := top.head.key; end;
  end;
  if top.count = 2 then
    if lane_of(top.behind.key) = l & top.behind.key < k then k := top.behind.key; end;
  end;
  return k;
end;

procedure emit_item(it: item_t);
var
  l: lane_t;
begin
  l := lane_of(it.key);
  if flush_next then
    out_valid := false;
    undefine out_last;
  end;
  if out_valid then
    assert !older(it.key, out_last) "output goes back in key order";
  end;
  out_valid := true;
  out_last := it.key;
  if it.rejoining then
    assert !lost[l][it.gen] "item of a lost rejoin emitted";
    completed[l][it.gen] := true;
  end;
  for r: lane_t do
    if r != l & lane[r].mode = REJOIN & !marker_pending[r] & !completed[r][lane[r].gen] then
      assert older(it.key, next_key(r)) "rejoining lane passed by a newer item after its marker";
    end;
  end;
  pending[l] := pending[l] - 1;
end;

procedure drop_item(it: item_t);
var
  l: lane_t;
begin
  l := lane_of(it.key);
  assert it.rejoining "unmarked item dropped at the root";
  assert lost[l][it.gen] | (out_valid & older(it.key, out_last) & !flush_next)
    "item dropped that would not leave behind the output";
  assert lost[l][it.gen] | !completed[l][it.gen] "item dropped after its rejoin completed";
  pending[l] := pending[l] - 1;
end;

-- the root must take an item within STALL_LIMIT cycles while the nodes hold one that no
-- lane can still undercut, or while the nodes are empty and a lane head is the oldest,
-- unless the output or the books hold it
procedure check_progress(pop: boolean; output_free: boolean; books_hold: boolean);
var
  held: view_t;
  heads: view_t;
  views: view_t;
  blocking: view_t;
  due: boolean;
begin
  held := INF;
  for i: 0..1 do
    if node[i].full then held := min_view(held, node[i].item.key); end;
  end;
  if top.count >= 1 then held := min_view(held, top.head.key); end;
  if top.count = 2 then held := min_view(held, top.behind.key); end;
  heads := INF;
  views := INF;
  blocking := INF;
  for l: lane_t do
    if lane[l].mode != OUT then
      views := min_view(views, key_of(lane[l].time, l));
      if lane[l].present & !taken[l] & head_valid(l) then
        heads := min_view(heads, key_of(lane[l].time, l));
      else
        blocking := min_view(blocking, key_of(lane[l].time, l));
      end;
    end;
  end;
  if held < INF then
    due := held <= views;
  else
    due := heads < INF & heads <= blocking;
  end;
  if due & !pop then
    if output_free & !books_hold then
      assert stall < STALL_LIMIT - 1 "root stalls while it holds the oldest item";
      stall := stall + 1;
    end;
  else
    stall := 0;
  end;
end;

-- fields that no logic reads are undefined, so equal states compare equal

procedure tidy();
begin
  for l: lane_t do
    if !lane[l].present then
      undefine lane[l].kind;
      lane[l].first := false;
      lane[l].tie := false;
    end;
    if lane[l].mode = OUT & !lane[l].present & !lane[l].event_valid then
      undefine lane[l].time;
    end;
    if lane[l].mode != OUT then
      lane[l].late_cut := false;
    end;
    if lane[l].mode != OUT | !lane[l].late_cut then
      lane[l].late := false;
    end;
    if lane[l].mode = OUT then
      lane[l].cut_request := false;
      lane[l].cutting := false;
    end;
    if !lane[l].event_valid then undefine lane[l].event; end;
    if lane[l].mode = OUT | !lane[l].present then lane[l].tie := false; end;

    -- the root's record of a lane is read only for marked items
    if lane[l].mode != REJOIN & !marker_pending[l] & !tree_marked(l) then
      root_state[l] := DONE;
    end;

    -- checker flags of a connection with nothing left in flight; connection 0 stands
    -- for the current one when the tree holds nothing of the lane
    for g: gen_t do
      if !tree_holds(l, g) & (g != lane[l].gen | lane[l].mode = OUT) then
        completed[l][g] := false;
        lost[l][g] := false;
      end;
    end;
    if lane[l].gen = 1 & !tree_holds(l, 0) & !tree_holds(l, 1) then
      lane[l].gen := 0;
      completed[l][0] := completed[l][1];
      lost[l][0] := lost[l][1];
      completed[l][1] := false;
      lost[l][1] := false;
    end;
  end;
  if flush_next then
    out_valid := false;
    undefine out_last;
  end;
  for i: 0..1 do
    if !node[i].full then
      if node[i].empty then undefine node[i].item; else node[i].item := bound_of(node[i].item); end;
    end;
  end;
  if top.count = 0 then
    if top.empty then undefine top.head; else top.head := bound_of(top.head); end;
  end;
  if top.count < 2 then undefine top.behind; end;
  if !last_valid then undefine last; end;
  if !grant_valid then undefine grant; end;
end;

-- reset state of the core domain; the books keep theirs, as in the RTL

procedure clear_datapath();
begin
  for l: lane_t do
    lane[l].mode := OUT;
    lane[l].present := false;
    lane[l].cut_request := false;
    lane[l].cutting := false;
    lane[l].late_cut := false;
    lane[l].late := false;
    lane[l].event_valid := false;
    taken[l] := false;
    root_state[l] := DONE;
    marker_pending[l] := false;
    abandon_pending[l] := false;
    pending[l] := 0;
    for g: gen_t do
      completed[l][g] := false;
      lost[l][g] := false;
    end;
  end;
  for i: 0..1 do
    node[i].full := false;
    node[i].empty := true;
  end;
  top.count := 0;
  top.empty := true;
  last_valid := false;
  merged_valid := false;
  flush_next := false;
  epoch_valid := false;
  complete_valid := false;
  undefine complete_lane;
  complete_step := false;
  undefine completed_lane;
  front_valid := false;
  unset := false;
  grant_valid := false;
  out_valid := false;
  undefine out_last;
  stall := 0;
  entered_valid := false;
  undefine entered;
  tidy();
end;

startstate "board reset"
begin
  undefine lane;
  for l: lane_t do
    lane[l].gen := 0;
    logged[l] := LOGGED_OUT;
  end;
  undefine node;
  undefine top;
  books := BOOKS_IDLE;
  books_flush := false;
  flush_pending := false;
  segment_active := false;
  idle := false;
  clear_datapath();
end;

-- one core cycle

ruleset ready: boolean; scan: boolean do
  rule "clock"
    SCOPE = 3 | ready
  ==>
  var
    valid: array [lane_t] of boolean;
    empty: array [lane_t] of boolean;
    item: array [lane_t] of item_t;
    a_first: array [0..1] of boolean;
    push: array [0..1] of boolean;
    push_item: array [0..1] of item_t;
    top_first: boolean;
    top_push: boolean;
    top_item: item_t;
    node_pop: array [0..1] of boolean;
    node_empty: array [0..1] of boolean;
    root: item_t;
    root_valid: boolean;
    lane_state: root_state_t;
    behind_last: boolean;
    drop: boolean;
    completes: boolean;
    blocked: boolean;
    out_accept: boolean;
    pop: boolean;
    emit: boolean;
    m: lane_t;
    front_in: boolean;
    marker_joins: boolean;
    join_held: boolean;
    seed_request: array [lane_t] of boolean;
    go_out: array [lane_t] of boolean;
    cut: array [lane_t] of boolean;
    go_rejoin: array [lane_t] of boolean;
    go_live: array [lane_t] of boolean;
    consume: array [lane_t] of boolean;
    any_rejoin: boolean;
    seed: boolean;
    next_unset: boolean;
    next_grant_valid: boolean;
    next_grant: lane_t;
    complete_now: boolean;
    complete_to: lane_t;
  begin
    -- lane outputs
    for l: lane_t do
      valid[l] := head_valid(l);
      empty[l] := lane[l].mode = OUT;
      if FAULT = FAULT_REJOIN_NO_VIEW & lane[l].mode = REJOIN & !lane[l].present then
        empty[l] := true;
      end;
      item[l] := head_item(l);
    end;

    -- first level: node 0 takes lanes 0 and 1, node 1 lane 2 alone
    a_first[0] := !empty[0] & (empty[1] | older(item[0].key, item[1].key));
    if a_first[0] then
      push[0] := !node[0].full & valid[0] & !taken[0];
      push_item[0] := item[0];
    else
      push[0] := !node[0].full & valid[1] & !taken[1];
      push_item[0] := item[1];
    end;
    a_first[1] := !empty[2];
    push[1] := !node[1].full & a_first[1] & valid[2] & !taken[2];
    if a_first[1] then push_item[1] := item[2]; else undefine push_item[1]; end;
    if FAULT = FAULT_NO_WATERMARK then
      push[0] := push[0] & valid[0] & valid[1];
    end;

    -- top node
    top_first := !node[0].empty & (node[1].empty | older(node[0].item.key, node[1].item.key));
    if top_first then
      top_push := top.count != 2 & node[0].full;
      top_item := node[0].item;
    else
      top_push := top.count != 2 & node[1].full;
      top_item := node[1].item;
    end;
    node_pop[0] := top_push & top_first;
    node_pop[1] := top_push & !top_first;

    -- root decision
    root_valid := top.count > 0;
    undefine root;
    drop := false;
    completes := false;
    blocked := false;
    if root_valid then
      root := top.head;
      m := lane_of(root.key);
      if root.first then
        if abandon_pending[m] then lane_state := ABANDONED; else lane_state := REJOINING; end;
      else
        lane_state := root_state[m];
      end;
      if FAULT = FAULT_FRONT_RULE then
        behind_last := entered_valid & older(root.key, entered);
      else
        behind_last := last_valid & older(root.key, last);
      end;
      if FAULT = FAULT_NO_ORDER then behind_last := false; end;
      drop := root.rejoining & (lane_state = ABANDONED | (lane_state = REJOINING & behind_last));
      completes := root.rejoining & lane_state = REJOINING & !behind_last;
      blocked := completes & complete_valid;
    end;
    out_accept := !merged_valid | ready;
    pop := root_valid & !blocked & (drop | out_accept);
    emit := pop & !drop;

    -- lanes
    front_in := front_valid & !unset;
    any_rejoin := false;
    for l: lane_t do
      marker_joins := lane[l].present & lane[l].kind = MARKER & !(lane[l].late_cut & lane[l].late);
      join_held := marker_pending[l] & FAULT != FAULT_JOIN_HOLD;
      seed_request[l] := lane[l].mode = OUT & marker_joins & !lane[l].event_valid & !front_in & idle;
      go_out[l] := false;
      cut[l] := false;
      go_rejoin[l] := false;
      go_live[l] := false;
      consume[l] := false;
      if lane[l].mode != OUT then
        -- a late cut leaves before a newer head, or at the view once the head has gone
        if lane[l].cutting & (!lane[l].present | !lane[l].tie) & !taken[l] & !lane[l].event_valid then
          go_out[l] := true;
          cut[l] := true;
        end;
      elsif lane[l].mode = OUT & lane[l].present & !lane[l].event_valid then
        if !marker_joins then
          consume[l] := true;
        elsif (front_in & !join_held) | (grant_valid & grant = l) then
          if SEED_CHECKED & !front_in & !seed_request[l] then
            -- a grant whose request has fallen is not a seed
          else
            go_rejoin[l] := front_in;
            go_live[l] := !front_in;
          end;
        end;
      end;
      any_rejoin := any_rejoin | go_rejoin[l];
    end;
    seed := false;
    if grant_valid then seed := seed_request[grant]; end;

    next_unset := !unset & front_valid & !any_rejoin & !node[0].full & !node[1].full & top.count = 0
                  & forall l: lane_t do lane[l].mode = OUT endforall;
    next_grant_valid := exists l: lane_t do seed_request[l] endexists;
    undefine next_grant;
    for l: lane_t do
      if seed_request[l] & isundefined(next_grant) then next_grant := l; end;
    end;

    check_progress(pop, out_accept, completes & complete_valid);

    -- books, from the values before the edge
    books_edge(scan, unset, false);

    -- root edge
    complete_now := false;
    undefine complete_to;
    if pop then
      if emit then emit_item(root); else drop_item(root); end;
      if root.rejoining then
        if completes & FAULT != FAULT_COMPLETE_KEPT then
          root_state[m] := DONE;
        else
          root_state[m] := lane_state;
        end;
        if root.first & FAULT != FAULT_MARKER_KEPT then
          marker_pending[m] := false;
          abandon_pending[m] := false;
        end;
      end;
      if completes then
        complete_valid := true;
        complete_lane := m;
        complete_now := true;
        complete_to := m;
      end;
      if root.kind = MARKER then epoch_valid := true; end;
      if emit then
        last_valid := true;
        last := root.key;
        flush_next := false;
      end;
    end;
    if out_accept then merged_valid := emit; end;

    -- top node edge
    if top.count = 0 | pop then
      if top.count = 2 then top.head := top.behind; else top.head := top_item; end;
    end;
    if top.count != 2 then top.behind := top_item; end;
    top.empty := !top_push & (top.count = 0 | (top.count = 1 & pop)) & node[0].empty & node[1].empty;
    top.count := top.count + (top_push ? 1 : 0) - (pop ? 1 : 0);
    if FAULT = FAULT_NODE_SKIP & pop & top.count = 1 & !top_push then
      top.count := 0;
    end;

    -- the old rule's front: the newest key that has entered the tree
    if FAULT = FAULT_FRONT_RULE then
      for i: 0..1 do
        if push[i] then
          if !entered_valid then
            entered_valid := true;
            entered := push_item[i].key;
          elsif older(entered, push_item[i].key) then
            entered := push_item[i].key;
          end;
        end;
      end;
    end;

    -- first-level edges: the pop reaches the lane a cycle later
    node_empty[0] := !push[0] & (!node[0].full | node_pop[0]) & empty[0] & empty[1];
    node_empty[1] := !push[1] & (!node[1].full | node_pop[1]) & empty[2];
    for i: 0..1 do
      if !node[i].full | node_pop[i] then node[i].item := push_item[i]; end;
      if push[i] then
        node[i].full := true;
      elsif node_pop[i] then
        node[i].full := false;
      end;
    end;
    node[0].empty := node_empty[0];
    node[1].empty := node_empty[1];

    -- lane edges
    for l: lane_t do
      if taken[l] then
        lane[l].present := false;
      elsif consume[l] then
        lane[l].present := false;
        pending[l] := pending[l] - 1;
      end;
      -- a join marker goes first on a late cut, as a head of the time before it does
      if go_rejoin[l] then
        lane[l].first := true;
        lane[l].tie := FAULT != FAULT_CUT_TAKES_MARKER;
      end;
      lane[l].cutting := lane[l].mode != OUT & lane[l].cut_request & !cut[l];
      if go_out[l] then
        if lane[l].mode = REJOIN then rejoin_lost(l); end;
        lane[l].mode := OUT;
        lane[l].late_cut := cut[l];
        raise(l, LEAVE_CUT);
      elsif go_rejoin[l] | go_live[l] then
        assert !tree_holds(l, 1 - lane[l].gen) "lane joins while items of its rejoin before last remain";
        lane[l].gen := 1 - lane[l].gen;
        completed[l][lane[l].gen] := go_live[l];
        lost[l][lane[l].gen] := false;
        if go_rejoin[l] then
          lane[l].mode := REJOIN;
          marker_pending[l] := true;
          raise(l, JOIN);
        else
          lane[l].mode := LIVE;
          raise(l, SEED);
        end;
      elsif complete_step & (completed_lane = l | FAULT = FAULT_ANY_COMPLETE) & lane[l].mode = REJOIN then
        assert completed[l][lane[l].gen] "complete reaches a lane in a later rejoin";
        lane[l].mode := LIVE;
      end;
    end;

    -- the lane hears of its complete a cycle after the root
    complete_step := complete_now;
    if complete_now then completed_lane := complete_to; else undefine completed_lane; end;

    for l: lane_t do
      taken[l] := false;
    end;
    if push[0] then
      if a_first[0] then taken[0] := true; else taken[1] := true; end;
    end;
    if push[1] then taken[2] := true; end;

    -- front, seed and unset
    if seed then
      front_valid := true;
      flush_next := true;
      epoch_valid := false;
      last_valid := false;
      entered_valid := false;
      undefine entered;
    elsif unset then
      front_valid := false;
    end;
    unset := next_unset;
    grant_valid := next_grant_valid;
    if next_grant_valid then grant := next_grant; else undefine grant; end;

    tidy();
  end;
end;

-- environment

ruleset l: lane_t do
  -- a lane takes no item while a late cut waits
  ruleset t: time_t; k: kind_t do
    rule "send"
      !lane[l].present & !lane[l].event_valid & !lane[l].cutting & pending[l] < (SCOPE = 1 ? 2 : 1)
      & ((lane[l].mode = OUT) = (k = MARKER))
      & (lane[l].mode = OUT | t >= lane[l].time)
    ==>
    begin
      pending[l] := pending[l] + 1;
      lane[l].present := true;
      lane[l].kind := k;
      lane[l].first := false;
      lane[l].tie := false;
      if !isundefined(lane[l].time) then lane[l].tie := t = lane[l].time; end;
      lane[l].time := t;
      tidy();
    end;
  end;

  -- a loss item is taken when the lane has no head, and acted on at once
  rule "loss"
    lane[l].mode != OUT & !lane[l].present & !lane[l].event_valid
    & (SCOPE = 2 | (l != 1 & exists o: lane_t do o != l & lane[o].mode != OUT endexists))
  ==>
  begin
    if lane[l].mode = REJOIN then rejoin_lost(l); end;
    lane[l].mode := OUT;
    lane[l].late_cut := false;
    raise(l, LEAVE_LOSS);
    tidy();
  end;

  -- the lag rule asks a lane in the merge, live or rejoining, to leave
  rule "lag"
    ((SCOPE = 1 & lane[l].mode = LIVE) | (SCOPE = 4 & lane[l].mode != OUT)) & l != 1
    & !lane[l].cut_request
    & exists o: lane_t do o != l & lane[o].mode != OUT endexists
  ==>
  begin
    lane[l].cut_request := true;
    tidy();
  end;

  -- a lane cut for lag may still trail when its marker arrives
  rule "trailing"
    lane[l].mode = OUT & lane[l].late_cut
  ==>
  begin
    lane[l].late := !lane[l].late;
    tidy();
  end;
end;

-- a core reset: the books take nothing in its cycle and run on through the reset, which
-- lasts long enough for the idle flag to see the flush it requested
rule "core reset"
  SCOPE = 2
==>
begin
  books_edge(false, unset, segment_active | (RESET_FLUSH_FRONT & front_valid));
  if BOOKS_RESET then
    books := BOOKS_IDLE;
  end;
  clear_datapath();
  books_edge(false, false, false);
  books_edge(false, false, false);
end;

-- invariants

invariant "every item is emitted or dropped exactly once"
  forall l: lane_t do pending[l] = lane_count(l) endforall;

invariant "one join marker per lane between the lane and the root"
  forall l: lane_t do
    markers_in_flight(l) <= 1
    & ((markers_in_flight(l) = 1) = marker_pending[l])
    & (abandon_pending[l] -> marker_pending[l])
  endforall;

invariant "the root follows the rejoin of the lane"
  forall l: lane_t do
    (lane[l].mode = REJOIN & marker_pending[l] -> !abandon_pending[l])
    & (lane[l].mode = REJOIN & !marker_pending[l] & !completed[l][lane[l].gen]
       -> root_state[l] = REJOINING)
    & (lane[l].mode = REJOIN & completed[l][lane[l].gen]
       -> root_state[l] = DONE & complete_step & completed_lane = l)
    & (lane[l].mode = LIVE -> !marker_pending[l])
  endforall;

invariant "a lane is in the merge only while the front is set"
  forall l: lane_t do lane[l].mode != OUT -> front_valid endforall;

liveness "every lane can be live again"
  SCOPE != 2 | forall l: lane_t do lane[l].mode = LIVE endforall;

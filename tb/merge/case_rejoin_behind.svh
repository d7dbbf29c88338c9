// Rejoin behind the output. Every lane sends 1 M singles/s with the lag limit at 5 us.
// One lane times out, and once the output has passed its last item by 16 us its link
// sends only markers, each at that item's time. The lane rejoins at the first of them,
// so its join marker trails the last key emitted, and its rx_newest stands still. It
// must be cut with loss cause 2 within two scans of its join, stay out while it repeats
// that time, and the other lanes must go on. A second lane does the same with a join
// marker one unit newer than its last item while the output is held, so that the cut is
// asked for while its join marker still waits at the head: the marker must leave first,
// and the lane must rejoin once its time runs again.

localparam longint REJOIN_LAG_LIMIT = 160000;
localparam longint REJOIN_TRAIL = 512000;

// the lane's first sample after a whole scan in the tree (two scans), the refresh of
// rx_newest (16) and the leave
localparam int REJOIN_CUT_CYCLES = 4 * LANES;

logic [LANES-1:0] join_marker_held;
for (genvar l = 0; l < LANES; l++) begin : join_watch
  assign join_marker_held[l] = dut.lanes[l].lane.cutting && dut.lanes[l].lane.head_present
                               && dut.lanes[l].lane.head_first;
end

task automatic rejoin_behind_lane(input int lane, input bit hold, input string name);
  lane_item_t  loss;
  longint      join_time;
  longint      trail;
  int          join_cycle;
  int          release_cycle;
  int          left_cycle;
  int          events_before;
  int          singles_before;
  int          waited;
  bit          held_seen;
  bit          rejoined;
  bit          logged;
  bit          completed;

  // the lane times out and its link goes quiet
  @(negedge clock);
  loss = '0;
  loss.kind = ITEM_LOSS;
  loss.module_id = 4'(lane);
  loss.crystal = 11'(LOSS_TIMEOUT);
  fifo[lane].push_back(loss);
  lanes[lane].up = 1'b0;
  lanes[lane].rx_kept = 1'b0;
  join_time = lanes[lane].last_time + (hold ? 1 : 0);
  for (waited = 0; waited < 6000 && (dut.in_tree[lane] || last_out_ext - join_time <= REJOIN_TRAIL); waited++)
    @(posedge clock);
  check(!dut.in_tree[lane], $sformatf("%s lane %0d: still in the merge after its loss", name, lane));
  check(last_out_ext - join_time > REJOIN_TRAIL,
        $sformatf("%s lane %0d: output only %0d fine units past the lane", name, lane, last_out_ext - join_time));
  read_events();

  // the first-level node of the lane is full before the join, so that the marker waits
  if (hold) begin
    @(negedge clock);
    hold_output = 1'b1;
    repeat (200) @(posedge clock);
    check(dut.valid[(LANES + lane) / 2], $sformatf("%s lane %0d: node %0d empty while the output is held", name,
                                                   lane, (LANES + lane) / 2));
  end

  // markers only, at the time of the lane's last item
  @(negedge clock);
  lanes[lane].last_time = join_time;
  lanes[lane].quiet = 0;
  manual_mode[lane] = MANUAL_FROZEN;
  lanes[lane].up = 1'b1;
  fifo[lane].push_back(make_item(lane, ITEM_MARKER, join_time));
  events_before = events.size();
  join_cycle = -1;
  for (int i = 0; i < 1000 && join_cycle < 0; i++) begin
    @(posedge clock);
    if (dut.in_tree[lane])
      join_cycle = cycle;
  end
  check(join_cycle >= 0, $sformatf("%s lane %0d: no join at its marker", name, lane));
  trail = last_out_ext - join_time;
  check(trail > REJOIN_TRAIL, $sformatf("%s lane %0d: join marker only %0d fine units behind the output", name,
                                        lane, trail));

  // a cut asked for while the join marker waits at the head takes effect once it has left
  release_cycle = join_cycle;
  if (hold) begin
    held_seen = 1'b0;
    for (int i = 0; i < 8 * REJOIN_CUT_CYCLES; i++) begin
      @(posedge clock);
      held_seen |= join_marker_held[lane];
    end
    check(held_seen, $sformatf("%s lane %0d: no cut asked for while the join marker waited", name, lane));
    check(dut.in_tree[lane], $sformatf("%s lane %0d: left with its join marker at the head", name, lane));
    @(negedge clock);
    hold_output = 1'b0;
    release_cycle = cycle;
  end

  left_cycle = -1;
  for (int i = 0; i < 4000 && left_cycle < 0; i++) begin
    @(posedge clock);
    if (!dut.in_tree[lane])
      left_cycle = cycle;
  end
  check(left_cycle >= 0 && left_cycle - release_cycle <= REJOIN_CUT_CYCLES,
        $sformatf("%s lane %0d: left %0d cycles after its join", name, lane,
                  left_cycle < 0 ? cycle - release_cycle : left_cycle - release_cycle));
  $display("%s lane %0d: joined %0d fine units behind the output at cycle %0d, left at %0d", name, lane, trail,
           join_cycle, left_cycle);

  // the other lanes go on while the lane repeats its time, and the lane stays out
  singles_before = singles_out;
  rejoined = 1'b0;
  for (waited = 0; waited < 1500; waited++) begin
    @(posedge clock);
    rejoined |= dut.in_tree[lane];
  end
  check(!rejoined, $sformatf("%s lane %0d: in the merge while it repeats its time", name, lane));
  check(singles_out - singles_before > 100,
        $sformatf("%s lane %0d: %0d singles out in the %0d cycles after the cut", name, lane,
                  singles_out - singles_before, waited));
  check(last_out_ext - join_time > REJOIN_TRAIL + 2 * REJOIN_LAG_LIMIT,
        $sformatf("%s lane %0d: the output stops %0d fine units past the lane's time", name, lane,
                  last_out_ext - join_time));

  // logged as join and a leave for lag at the join marker's time, with no complete
  read_events();
  logged = 1'b0;
  completed = 1'b0;
  for (int i = events_before; i < events.size(); i++)
    if (events[i].lane == lane && events[i].kind == EVENT_COMPLETE)
      completed = 1'b1;
    else if (events[i].lane == lane && events[i].kind == EVENT_LEAVE && events[i].cause == int'(LOSS_LATE_LANE))
      logged = events[i].t[31:0] == join_time[31:0];
  check(logged, $sformatf("%s lane %0d: no leave with cause 2 at %08x in the log", name, lane, join_time[31:0]));
  check(!completed, $sformatf("%s lane %0d: rejoin completed behind the output", name, lane));

  // back to full rate, and the lane rejoins
  @(negedge clock);
  manual_mode[lane] = MANUAL_NORMAL;
  lanes[lane].need_marker = 1'b1;
  for (int i = 0; i < 3000 && !dut.live[lane]; i++) @(posedge clock);
  check(dut.live[lane], $sformatf("%s lane %0d: not live again once its time runs", name, lane));
  repeat (200) @(posedge clock);
  read_events();
endtask

task automatic case_rejoin_behind();
  logic [31:0] value;
  bus(1'b1, 12'h000, 32'(REJOIN_LAG_LIMIT), value);
  start_directed_traffic(20000);
  repeat (600) @(posedge clock);
  read_events();
  rejoin_behind_lane(5, 1'b0, "rejoin behind");
  rejoin_behind_lane(12, 1'b1, "rejoin behind, output held");
  bus(1'b1, 12'h000, LAG_LIMIT, value);
endtask

// Late cut of a lane whose time stands still. With the lag limit at 4 us and every lane
// at 1 M singles/s, one lane holds its singles and sends only markers every 660 ns, each
// at the time of the one before. Its rx_newest stops, so it must be cut with loss cause 2
// once it trails the newest lane by the limit, and the other lanes must go on. A lane
// whose time runs on slowly must be cut the same way.

localparam longint CASE_LAG_LIMIT = 128000;

// cycles allowed after the trail passes the limit: the refresh of rx_newest (16), the scan
// (16), the lane's next marker (59) and the leave
localparam int CUT_CYCLES = 128;

task automatic lag_case_lane(input int lane, input manual_mode_e mode, input string name);
  longint trail;
  longint newest;
  int     passed_cycle;
  int     left_cycle;
  int     singles_before;
  int     events_before;
  bit     logged;
  longint cut_time;
  int     waited;

  // the output has caught up with the lanes
  for (int i = 0; i < 10000; i++) begin
    bit backlog;
    backlog = 1'b0;
    for (int k = 0; k < LANES; k++)
      if (fifo[k].size() > 8)
        backlog = 1'b1;
    if (!backlog)
      break;
    @(posedge clock);
  end

  @(negedge clock);
  manual_mode[lane] = mode;
  passed_cycle = -1;
  left_cycle = -1;
  for (int i = 0; i < 3000 && left_cycle < 0; i++) begin
    @(posedge clock);
    newest = lanes[lane].last_time;
    for (int k = 0; k < LANES; k++)
      if (k != lane && lane_in_merge[k] && lanes[k].last_time > newest)
        newest = lanes[k].last_time;
    trail = newest - lanes[lane].last_time;
    if (passed_cycle < 0 && trail > CASE_LAG_LIMIT)
      passed_cycle = cycle;
    if (!lane_in_merge[lane])
      left_cycle = cycle;
  end
  cut_time = lanes[lane].last_time;
  check(passed_cycle >= 0, $sformatf("%s lane %0d: never trailed by the lag limit", name, lane));
  check(left_cycle >= 0, $sformatf("%s lane %0d: still in the merge %0d cycles after it trailed by the lag limit",
                                   name, lane, cycle - passed_cycle));
  if (left_cycle >= 0)
    check(left_cycle - passed_cycle <= CUT_CYCLES,
          $sformatf("%s lane %0d: left %0d cycles after it trailed by the lag limit", name, lane,
                    left_cycle - passed_cycle));
  $display("%s lane %0d: trailed by the limit at cycle %0d, left at %0d", name, lane, passed_cycle, left_cycle);

  // the other lanes go on
  singles_before = singles_out;
  for (waited = 0; waited < 4000 && last_out_ext - cut_time <= 2 * CASE_LAG_LIMIT; waited++) @(posedge clock);
  check(last_out_ext - cut_time > 2 * CASE_LAG_LIMIT,
        $sformatf("%s lane %0d: the output stops %0d fine units past the lane's time", name, lane,
                  last_out_ext - cut_time));
  check(singles_out - singles_before > 100,
        $sformatf("%s lane %0d: %0d singles out in %0d cycles after the cut", name, lane, singles_out - singles_before,
                  waited));

  // the leave carries loss cause 2
  events_before = events.size();
  read_events();
  logged = 1'b0;
  for (int i = events_before; i < events.size(); i++)
    if (events[i].kind == EVENT_LEAVE && events[i].lane == lane && events[i].cause == int'(LOSS_LATE_LANE))
      logged = 1'b1;
  check(logged, $sformatf("%s lane %0d: no leave with cause 2 in the log", name, lane));

  // back to full rate, and the lane rejoins
  @(negedge clock);
  manual_mode[lane] = MANUAL_NORMAL;
  for (int i = 0; i < 3000 && !lane_in_merge[lane]; i++) @(posedge clock);
  check(lane_in_merge[lane], $sformatf("%s lane %0d: no rejoin once its time runs again", name, lane));
  repeat (200) @(posedge clock);
  read_events();
endtask

task automatic case_lag_frozen();
  logic [31:0] value;
  bus(1'b1, 12'h000, 32'(CASE_LAG_LIMIT), value);
  start_directed_traffic(20000);
  repeat (600) @(posedge clock);
  read_events();
  lag_case_lane(6, MANUAL_FROZEN, "lag, frozen markers");
  lag_case_lane(11, MANUAL_SLOW, "lag, slow markers");
  bus(1'b1, 12'h000, LAG_LIMIT, value);
endtask

// A lane whose time stands still while it sends markers, each of the time of the one
// before, trails the others more and more. It must be cut for lag at its view, and the
// other lanes must go on.

task automatic case_stuck_lane();
  longint      stuck_time;
  int          singles_before;
  int          waited;
  bit          found;

  // every lane up and sending singles
  @(negedge clock);
  for (int l = 0; l < LANES; l++)
    if (!lanes[l].up)
      lanes[l].down_cycles = 1 + random_below(50);
  streaming = 1'b1;
  repeat (3000) @(posedge clock);
  read_events();
  check(lane_in_merge == '1, $sformatf("stuck lane: lanes %04x in the merge before the case", lane_in_merge));

  // lane 7 holds its singles and repeats its last marker's time
  @(negedge clock);
  stuck_lane = 7;
  stuck_time = lanes[7].last_time;
  for (waited = 0; waited < 2000 && dut.in_tree[7]; waited++) @(posedge clock);
  check(!dut.in_tree[7], "stuck lane: a lane whose time stands still is never cut for lag");
  singles_before = singles_out;
  repeat (1000) @(posedge clock);
  check(singles_out - singles_before > 100,
        $sformatf("stuck lane: %0d singles out in the 1000 cycles after the cut", singles_out - singles_before));
  read_events();
  found = 1'b0;
  foreach (events[i])
    if (events[i].kind == EVENT_LEAVE && events[i].lane == 7 && events[i].t[31:0] == stuck_time[31:0])
      found = 1'b1;
  check(found, $sformatf("stuck lane: no leave of lane 7 at its view %08x", stuck_time[31:0]));
  $display("stuck lane: cut %0d cycles after its time stood still", waited);

  // lane 7 runs on and rejoins
  @(negedge clock);
  stuck_lane = -1;
  repeat (3000) @(posedge clock);
  read_events();
  check(lane_in_merge == '1, $sformatf("stuck lane: lanes %04x in the merge after the rejoin", lane_in_merge));

  streaming = 1'b0;
endtask

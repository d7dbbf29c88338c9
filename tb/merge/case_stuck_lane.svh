// A lane whose time stands still while it sends markers, each of the time of the one
// before, trails the others more and more. It must be cut for lag at its view, and the
// other lanes must go on. A lost lane that runs ahead of the others must be shown out of
// the merge as soon as its link reports the loss, while the singles it delivered before
// still leave in key order behind the slower lanes.

task automatic case_stuck_lane();
  int          ahead;
  longint      stuck_time;
  int          singles_before;
  int          queued;
  int          emitted_before;
  int          dead_before;
  int          waited;
  bit          found;
  logic [31:0] status;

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

  // lane 9 runs about 30,000 fine units ahead of every other lane, then its link is lost
  @(negedge clock);
  ahead = 9;
  for (int l = 0; l < LANES; l++)
    lanes[l].latency = l == ahead ? 0 : longint'(30000 + random_below(400));
  repeat (2000) @(posedge clock);
  check(lane_in_merge == '1, $sformatf("lane ahead: lanes %04x in the merge before the loss", lane_in_merge));
  @(negedge clock);
  queued = lanes[ahead].accepted - lanes[ahead].emitted - lanes[ahead].late - lanes[ahead].dead;
  foreach (fifo[ahead][i])
    if (fifo[ahead][i].kind == ITEM_SINGLE)
      queued++;
  emitted_before = lanes[ahead].emitted;
  dead_before = lanes[ahead].dead + lanes[ahead].late;
  fifo[ahead].push_back(make_item(ahead, ITEM_LOSS, lanes[ahead].last_time));
  lanes[ahead].up = 1'b0;
  lanes[ahead].rx_kept = 1'b0;
  lanes[ahead].down_cycles = 1000000;
  repeat (3) @(posedge clock);
  check(queued > 0 && dut.in_tree[ahead], $sformatf("lane ahead: %0d singles ahead of the loss", queued));
  check(!link_in_merge[ahead], "lane ahead: shown in the merge after its link reported the loss");
  bus(1'b0, 12'h001, '0, status);
  check(!status[16 + ahead], "lane ahead: live in the merge status after its link reported the loss");
  for (waited = 0; waited < 2000 && dut.in_tree[ahead]; waited++) @(posedge clock);
  check(!dut.in_tree[ahead], "lane ahead: never left the tree");
  repeat (200) @(posedge clock);
  check(lanes[ahead].emitted - emitted_before == queued && lanes[ahead].dead + lanes[ahead].late == dead_before,
        $sformatf("lane ahead: %0d of %0d queued singles out, %0d dropped", lanes[ahead].emitted - emitted_before,
                  queued, lanes[ahead].dead + lanes[ahead].late - dead_before));
  $display("lane ahead: %0d singles drained in %0d cycles after the loss", queued, waited);
  streaming = 1'b0;
endtask

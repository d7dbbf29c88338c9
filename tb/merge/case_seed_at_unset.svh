// Seed at unset, from the merge model: a lane whose join marker arrives in the cycle
// the merge becomes unset asks for the seed while the books still look idle. The grant
// comes a cycle later, when the flush request has cleared the idle flag, so the seed
// itself does not happen, but the lane goes live on the grant. It is then in the merge
// with the front unset, and its items leave without a flush behind the last segment.

bit seed_case_armed = 1'b0;
bit seed_case_fired = 1'b0;
bit seed_case_out = 1'b0;
bit seed_case_unset_live = 1'b0;

// unset is registered at the next edge, the edge at which lane 0 takes this marker
always @(negedge clock)
  if (seed_case_armed && dut.front_valid && !dut.unset && dut.in_tree == '0 && dut.joining == '0
      && dut.tree_empty && fifo[0].size() == 0) begin
    lanes[0].last_time = last_out_ext - 5000;
    fifo[0].push_back(make_item(0, ITEM_MARKER, lanes[0].last_time));
    item_valid[0] = 1'b1;
    item[0] = fifo[0][0];
    seed_case_armed = 1'b0;
    seed_case_fired = 1'b1;
  end

always @(posedge clock)
  if (seed_case_fired && !reset) begin
    if (dut.lane_in_merge[0] && !dut.front_valid)
      seed_case_unset_live = 1'b1;
    if (merged_valid && merged_ready && merged.module_id == 4'd0 && !seed_case_out) begin
      check(merged_flush, "first item after the seed at unset leaves without a flush");
      seed_case_out = 1'b1;
    end
  end

task automatic case_seed_at_unset();
  // every lane but 5 out for good, and the books done with their leaves
  @(negedge clock);
  for (int l = 0; l < LANES; l++) begin
    if (l != 5 && lanes[l].up)
      fifo[l].push_back(make_item(l, ITEM_LOSS, lanes[l].last_time));
    if (l != 5)
      lanes[l].up = 1'b0;
    lanes[l].down_cycles = 1000000;
  end
  for (int i = 0; i < 5000 && (dut.in_tree != 16'h0020 || !dut.events_idle); i++) @(posedge clock);

  // lane 5's last marker waits behind the held output while lane 5 leaves and the books
  // take its leave, so the books are idle when the tree drains
  @(negedge clock);
  hold_output = 1'b1;
  lanes[5].up = 1'b0;
  for (int m = 0; m < 3; m++) begin
    lanes[5].last_time += 100;
    fifo[5].push_back(make_item(5, ITEM_MARKER, lanes[5].last_time));
  end
  repeat (20) @(posedge clock);
  @(negedge clock);
  fifo[5].push_back(make_item(5, ITEM_LOSS, lanes[5].last_time));
  for (int i = 0; i < 5000 && (dut.in_tree != '0 || dut.event_valid != '0); i++) @(posedge clock);
  repeat (2) @(posedge clock);
  for (int i = 0; i < 5000 && !dut.events_idle; i++) @(posedge clock);
  check(dut.in_tree == '0 && !dut.tree_empty && dut.events_idle, "seed at unset: the tree drained before the books were idle");

  @(negedge clock);
  seed_case_armed = 1'b1;
  hold_output = 1'b0;
  repeat (200) @(posedge clock);
  check(seed_case_fired, "seed at unset: lane 0's marker was never offered at the unset edge");
  check(seed_case_out, "seed at unset: lane 0's marker never left the merge");
  check(!seed_case_unset_live, "seed at unset: lane 0 in the merge while the merge is unset");
  seed_case_armed = 1'b0;
  seed_case_fired = 1'b0;
endtask

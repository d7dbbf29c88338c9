// Core reset at a seed, from the merge model: the books take a seed and wait for its
// marker to leave the root before they extend its time. A core reset while the marker is
// still in the merge clears the marker and the reference, but not the books, which
// then wait for ever. Their idle flag never rises again, so no lane seeds and the merge
// stays out until a board reset.

task automatic case_reset_at_seed();
  // every lane but 5 out for good
  @(negedge clock);
  for (int l = 0; l < LANES; l++) begin
    if (l != 5 && (lanes[l].up || dut.lane_in_merge[l]))
      fifo[l].push_back(make_item(l, ITEM_LOSS, lanes[l].last_time));
    if (l != 5)
      lanes[l].up = 1'b0;
    lanes[l].down_cycles = 1000000;
  end
  for (int i = 0; i < 5000 && (dut.in_tree != 16'h0020 || !dut.events_idle); i++) @(posedge clock);

  // lane 5's last two markers stay in the held output register and its spare, so that
  // the root cannot pass the seed's marker on; then lane 5 leaves and the merge becomes
  // unset
  @(negedge clock);
  lanes[5].up = 1'b0;
  for (int i = 0; i < 5000 && !(dut.tree_empty && !merged_valid && fifo[5].size() == 0); i++) @(posedge clock);
  @(negedge clock);
  hold_output = 1'b1;
  lanes[5].last_time += 100;
  fifo[5].push_back(make_item(5, ITEM_MARKER, lanes[5].last_time));
  lanes[5].last_time += 100;
  fifo[5].push_back(make_item(5, ITEM_MARKER, lanes[5].last_time));
  for (int i = 0; i < 5000 && !(dut.spare_valid && dut.spare.module_id == 4'd5
                                 && dut.spare.stamp == lanes[5].last_time[31:0] && dut.tree_empty); i++)
    @(posedge clock);
  @(negedge clock);
  fifo[5].push_back(make_item(5, ITEM_LOSS, lanes[5].last_time));
  for (int i = 0; i < 5000 && (dut.in_tree != '0 || dut.front_valid || !dut.events_idle); i++)
    @(posedge clock);

  // lane 0 seeds, and the books take the seed and wait for its marker
  @(negedge clock);
  lanes[0].last_time = now - 100000;
  fifo[0].push_back(make_item(0, ITEM_MARKER, lanes[0].last_time));
  for (int i = 0; i < 5000 && (!dut.live[0] || dut.event_valid[0]); i++) @(posedge clock);
  repeat (8) @(posedge clock);
  check(dut.spare_valid && dut.root_valid && !dut.epoch_valid && !dut.events_idle && dut.front_valid,
        "reset at seed: the books are not waiting on the seed's marker");

  // core reset with the marker in the merge, then every lane relocks
  @(negedge clock);
  hold_output = 1'b0;
  core_reset();
  for (int i = 0; i < 5000 && reset; i++) @(posedge clock);
  @(negedge clock);
  for (int l = 0; l < LANES; l++)
    lanes[l].down_cycles = 1 + random_below(100);
  repeat (3000) @(posedge clock);
  check(dut.front_valid && dut.lane_in_merge != '0,
        $sformatf("reset at seed: the merge did not restart after the core reset (lanes %04x)", dut.lane_in_merge));
endtask

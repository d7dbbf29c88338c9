// Join logged before its seed, from the merge model: lane 1 seeds and lane 0 joins a
// cycle later, and the scan reaches lane 0 first, so the books log lane 0's join while
// lane 1's seed still waits in its lane. A core reset then withdraws the seed. No seed
// was taken, yet the front was set, and the log must show a flush before lane 0 joins
// again.

bit join_case_watch = 1'b0;
bit join_case_reached = 1'b0;

always @(posedge clock)
  if (join_case_watch && !reset && dut.event_taken[0] && dut.event_valid[1] && dut.event_code[1] == 3'd5)
    join_case_reached = 1'b1;

task automatic case_join_before_seed();
  logic [8:0] pointer;

  // every lane out for good, the merge unset and the books idle
  @(negedge clock);
  for (int l = 0; l < LANES; l++) begin
    if (lanes[l].up || dut.lane_in_merge[l])
      fifo[l].push_back(make_item(l, ITEM_LOSS, lanes[l].last_time));
    lanes[l].up = 1'b0;
    lanes[l].down_cycles = 1000000;
  end
  for (int i = 0; i < 5000 && (dut.in_tree != '0 || dut.front_valid || dut.event_valid != '0 || !dut.events_idle);
       i++)
    @(posedge clock);
  read_events();

  // Lane 1's marker is taken, granted and seeds at the next three edges, and lane 0 joins
  // at the fourth, so the scan, at lane 12 now, is at lane 0 in the cycle after the join
  // and reaches lane 1 only after that.
  for (int i = 0; i < 32 && dut.books.scan != 16'h1000; i++) @(negedge clock);
  lanes[1].last_time = now - 100000;
  lanes[0].last_time = lanes[1].last_time;
  fifo[1].push_back(make_item(1, ITEM_MARKER, lanes[1].last_time));
  item_valid[1] = 1'b1;
  item[1] = fifo[1][0];
  join_case_watch = 1'b1;
  @(negedge clock);
  fifo[0].push_back(make_item(0, ITEM_MARKER, lanes[0].last_time));
  item_valid[0] = 1'b1;
  item[0] = fifo[0][0];

  // core reset as soon as the join is logged, with the seed still waiting
  pointer = dut.books.log_write_pointer;
  for (int i = 0; i < 5000 && dut.books.log_write_pointer == pointer; i++) @(negedge clock);
  check(join_case_reached, "join before seed: lane 0's join was not taken ahead of lane 1's seed");
  check(dut.event_valid[1], "join before seed: lane 1's seed was taken before the reset");
  join_case_watch = 1'b0;
  core_reset();
  for (int i = 0; i < 5000 && reset; i++) @(posedge clock);

  // every lane relocks, lane 0 among them, and the log must read as a sequence
  @(negedge clock);
  for (int l = 0; l < LANES; l++)
    lanes[l].down_cycles = 1 + random_below(100);
  repeat (3000) @(posedge clock);
  read_events();
  check(dut.front_valid && dut.lane_in_merge[0],
        $sformatf("join before seed: the merge did not restart after the core reset (lanes %04x)", dut.lane_in_merge));
endtask

// Timeout of a lane that runs ahead. Every lane sends 1 M singles/s, and one lane runs
// 3.0 to 3.5 us ahead of every other lane, so its last singles wait in the merge for the
// others. The lane is then lost: its last single enters the lane at cycle c0, and its
// timeout loss (cause 0) follows after lane_timeout link cycles and the receiver's 61 ns,
// with rx_valid low from then on. The lane must be shown out of the merge (link_in_merge,
// which drives link_led) within 2 us of its last frame at the pins. 100 ns of that is held back
// for the lane FIFO crossing and conditioning, which lie ahead of the merge.

localparam real CORE_NS = 1000.0 / 90.0;

task automatic case_lead_timeout(input int lane, input int timeout_cycles);
  logic [31:0] value;
  longint      lead;
  lane_item_t  loss;
  int          c0;
  int          loss_cycle;
  int          limit_cycle;
  int          left_cycle;
  int          singles_before;

  bus(1'b1, 12'h000, 32'd320000, value);
  start_directed_traffic(120000);
  @(negedge clock);
  for (int l = 0; l < LANES; l++)
    lanes[l].latency = l == lane ? 24000 : 120000 + longint'(random_below(16000));
  repeat (1500) @(posedge clock);
  check(lane_in_merge == '1, $sformatf("lead timeout lane %0d: lanes %04x in the merge before the loss", lane,
                                       lane_in_merge));

  // last single of the leading lane
  @(negedge clock);
  manual_mode[lane] = MANUAL_SILENT;
  if (now - lanes[lane].latency > lanes[lane].last_time)
    lanes[lane].last_time = now - lanes[lane].latency;
  fifo[lane].push_back(make_item(lane, ITEM_SINGLE, lanes[lane].last_time));
  c0 = cycle;
  lead = lanes[lane].last_time;
  for (int k = 0; k < LANES; k++)
    if (k != lane && lanes[lane].last_time - lanes[k].last_time < lead)
      lead = lanes[lane].last_time - lanes[k].last_time;
  check(lead > 80000 && lead < 112000, $sformatf("lead timeout lane %0d: %0d fine units ahead of every other lane",
                                                 lane, lead));
  check(fifo[lane].size() > 1, $sformatf("lead timeout lane %0d: no single of the lane waits in the merge", lane));

  // the timeout loss, with rx_valid low from the same cycle
  loss_cycle = c0 + int'($ceil((8.0 * timeout_cycles + 61.0) / CORE_NS));
  limit_cycle = c0 + int'($floor((2000.0 - 100.0) / CORE_NS));
  while (cycle < loss_cycle) @(negedge clock);
  loss = '0;
  loss.kind = ITEM_LOSS;
  loss.module_id = 4'(lane);
  loss.crystal = 11'(LOSS_TIMEOUT);
  fifo[lane].push_back(loss);
  lanes[lane].up = 1'b0;
  lanes[lane].rx_kept = 1'b0;
  lanes[lane].down_cycles = 1000000;

  left_cycle = -1;
  for (int i = 0; i < 2000 && left_cycle < 0; i++) begin
    @(posedge clock);
    if (!link_in_merge[lane])
      left_cycle = cycle;
  end
  check(left_cycle >= 0 && left_cycle <= limit_cycle,
        $sformatf("lead timeout lane %0d, lane_timeout %0d: left the merge %0.3f us after its last frame, limit %0.3f us",
                  lane, timeout_cycles, left_cycle < 0 ? -1.0 : (left_cycle - c0) * CORE_NS / 1000.0,
                  (limit_cycle - c0) * CORE_NS / 1000.0));
  $display("lead timeout lane %0d, lane_timeout %0d: %0d fine units ahead, loss at %0.3f us, left at %0.3f us",
           lane, timeout_cycles, lead, (loss_cycle - c0) * CORE_NS / 1000.0,
           left_cycle < 0 ? -1.0 : (left_cycle - c0) * CORE_NS / 1000.0);

  // the other lanes go on, and the lane relocks with the others' latency
  singles_before = singles_out;
  repeat (1000) @(posedge clock);
  check(singles_out - singles_before > 100, $sformatf("lead timeout lane %0d: %0d singles out after the loss", lane,
                                                      singles_out - singles_before));
  @(negedge clock);
  lanes[lane].latency = 120000 + longint'(random_below(16000));
  lanes[lane].up = 1'b1;
  lanes[lane].need_marker = 1'b1;
  manual_mode[lane] = MANUAL_NORMAL;
  for (int i = 0; i < 3000 && !lane_in_merge[lane]; i++) @(posedge clock);
  check(lane_in_merge[lane], $sformatf("lead timeout lane %0d: no rejoin after the relock", lane));
  read_events();
  bus(1'b1, 12'h000, LAG_LIMIT, value);
endtask

module link_rx8 (
  input          clock,
  input          reset,
  input          core_clock,
  input          core_reset,
  input  [31:0]  sampled,
  input  [7:0]   lane_timeout,
  input  [23:0]  counter_select,
  input  [7:0]   counter_read,
  input  [7:0]   lane_ready,
  output [23:0]  delay,
  output [7:0]   locked,
  output [7:0]   live,
  output [7:0]   counter_valid,
  output [7:0]   lane_valid,
  output [7:0]   rx_newest_update,
  output [55:0]  tap,
  output [71:0]  fifo_level,
  output [255:0] counter_value,
  output [575:0] lane_data,
  output [263:0] rx_newest
);

  // eight receivers on one link clock, as on one side of the device
  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : link
      link_rx rx (
        .clock(clock), .reset(reset), .sampled(sampled[4*i +: 4]),
        .delay_loadn(delay[3*i]), .delay_move(delay[3*i+1]), .delay_direction(delay[3*i+2]),
        .lane_timeout(lane_timeout),
        .locked(locked[i]), .live(live[i]), .tap(tap[7*i +: 7]), .fifo_level(fifo_level[9*i +: 9]),
        .counter_select(counter_select[3*i +: 3]), .counter_read(counter_read[i]),
        .counter_valid(counter_valid[i]), .counter_value(counter_value[32*i +: 32]),
        .core_clock(core_clock), .core_reset(core_reset),
        .lane_valid(lane_valid[i]), .lane_ready(lane_ready[i]), .lane_data(lane_data[72*i +: 72]),
        .rx_newest_update(rx_newest_update[i]), .rx_newest(rx_newest[33*i +: 33]));
    end
  endgenerate

endmodule

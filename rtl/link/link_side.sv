module link_side
  import link_pkg::*;
#(
  parameter int LINKS = 8,
  parameter int HOME_TAP = 40,
  parameter int WRAP_TAP = 120,
  parameter int PROBE_REACH = 3
) (
  input  logic              clock,
  input  logic              reset,
  input  logic [3:0]        sampled [LINKS],
  output logic [LINKS-1:0]  delay_loadn,
  output logic [LINKS-1:0]  delay_move,
  output logic [LINKS-1:0]  delay_direction,

  input  logic              core_clock,
  input  logic              core_reset,
  input  logic              board_reset,
  input  logic              reg_valid,
  input  logic              reg_write,
  input  logic              reg_timeout,
  input  logic [2:0]        reg_link,
  input  logic [3:0]        reg_index,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ready,
  output logic [31:0]       reg_rdata,

  output logic [LINKS-1:0]  lane_valid,
  input  logic [LINKS-1:0]  lane_ready,
  output logic [71:0]       lane_data [LINKS],
  output logic [LINKS-1:0]  rx_newest_update,
  output logic [32:0]       rx_newest [LINKS],
  output logic              error_event
);

  logic [7:0]         lane_timeout;
  logic [LINKS-1:0]   sample;
  window_view_t       view [LINKS];
  logic [LINKS-1:0]   command_valid;
  command_t           command;
  logic [LINKS-1:0]   locked;
  logic [LINKS-1:0]   live;
  logic [6:0]         tap [LINKS];
  logic [8:0]         fifo_level [LINKS];
  logic [8:0]         high_water [LINKS];
  logic [LINKS-1:0]   high_water_clear;
  logic [6:0]         events [LINKS];
  logic               counter_read;
  logic [$clog2(LINKS)-1:0] counter_link;
  logic [2:0]         counter_select;
  logic               counter_valid;
  logic [31:0]        counter_value;

  // every lane and the shared parts take their own copies of both resets
  logic [LINKS+2:0] link_reset;
  logic [LINKS:0]   lane_core_reset;

  for (genvar copy = 0; copy < LINKS + 3; copy++) begin : link_resets
    reset_copy link (.clock, .reset_in(reset), .reset_out(link_reset[copy]));
  end

  for (genvar copy = 0; copy < LINKS + 1; copy++) begin : core_resets
    reset_copy core (.clock(core_clock), .reset_in(core_reset), .reset_out(lane_core_reset[copy]));
  end

  for (genvar l = 0; l < LINKS; l++) begin : lane
    link_rx #(.HOME_TAP(HOME_TAP), .PROBE_REACH(PROBE_REACH)) rx (
      .clock, .reset(link_reset[l]), .sampled(sampled[l]),
      .delay_loadn(delay_loadn[l]), .delay_move(delay_move[l]), .delay_direction(delay_direction[l]),
      .lane_timeout,
      .sample(sample[l]), .view(view[l]), .command_valid(command_valid[l]), .command,
      .locked(locked[l]), .live(live[l]), .tap(tap[l]), .fifo_level(fifo_level[l]),
      .high_water(high_water[l]), .high_water_clear(high_water_clear[l]), .events(events[l]),
      .core_clock, .core_reset(lane_core_reset[l]),
      .lane_valid(lane_valid[l]), .lane_ready(lane_ready[l]), .lane_data(lane_data[l]),
      .rx_newest_update(rx_newest_update[l]), .rx_newest(rx_newest[l]));
  end

  link_tracker #(
    .LINKS(LINKS), .HOME_TAP(HOME_TAP), .WRAP_TAP(WRAP_TAP), .PROBE_REACH(PROBE_REACH)
  ) tracker (
    .clock, .reset(link_reset[LINKS]), .sample, .view, .command_valid, .command);

  link_counters #(.LINKS(LINKS)) counters (
    .clock, .reset(link_reset[LINKS + 1]), .events,
    .read_request(counter_read), .read_link(counter_link), .read_select(counter_select),
    .read_valid(counter_valid), .read_value(counter_value));

  // CRC errors, code errors, losses and drops of any link light the error LED
  logic link_error;

  always_ff @(posedge clock) begin
    link_error <= 1'b0;
    for (int l = 0; l < LINKS; l++)
      if (events[l][0] || events[l][1] || events[l][4] || events[l][6])
        link_error <= 1'b1;
  end

  link_registers #(.LINKS(LINKS)) registers (
    .core_clock, .core_reset(lane_core_reset[LINKS]), .board_reset,
    .reg_valid, .reg_write, .reg_timeout, .reg_link, .reg_index, .reg_wdata, .reg_ready, .reg_rdata,
    .link_clock(clock), .link_reset(link_reset[LINKS + 2]), .lane_timeout,
    .counter_read, .counter_link, .counter_select, .counter_valid, .counter_value,
    .locked, .live, .tap, .fifo_level, .high_water, .high_water_clear, .link_error, .error_event);

endmodule

module link_receiver
  import pet_pkg::*;
#(
  parameter int HOME_TAP = 40,
  parameter int WRAP_TAP = 120,
  parameter int PROBE_REACH = 3
) (
  input  logic        clock,
  input  logic        edge_clock,
  input  logic        reset,
  input  logic        pin,
  input  logic [7:0]  lane_timeout,

  output logic        locked,
  output logic        live,
  output logic [6:0]  tap,
  output logic [8:0]  fifo_level,
  input  logic [2:0]  counter_select,
  input  logic        counter_read,
  output logic        counter_valid,
  output logic [31:0] counter_value,

  input  logic        core_clock,
  input  logic        core_reset,
  output logic        lane_valid,
  input  logic        lane_ready,
  output logic [71:0] lane_data,
  output logic        rx_newest_update,
  output logic [32:0] rx_newest
);

  logic       delay_loadn;
  logic       delay_move;
  logic       delay_direction;
  logic [3:0] sampled;

  link_phy #(.HOME_TAP(HOME_TAP)) phy (
    .pin, .edge_clock, .clock, .reset,
    .delay_loadn, .delay_move, .delay_direction, .sampled);

  link_rx #(.HOME_TAP(HOME_TAP), .WRAP_TAP(WRAP_TAP), .PROBE_REACH(PROBE_REACH)) rx (.*);

endmodule

module link_receiver #(
  parameter int LINKS = 8,
  parameter int HOME_TAP = 40,
  parameter int WRAP_TAP = 120,
  parameter int PROBE_REACH = 3
) (
  input  logic              clock,
  input  logic              edge_clock,
  input  logic              reset,
  input  logic [LINKS-1:0]  pins,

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

  logic [3:0]       sampled [LINKS];
  logic [LINKS-1:0] delay_loadn;
  logic [LINKS-1:0] delay_move;
  logic [LINKS-1:0] delay_direction;

  for (genvar l = 0; l < LINKS; l++) begin : pin
    link_phy #(.HOME_TAP(HOME_TAP)) phy (
      .pin(pins[l]), .edge_clock, .clock, .reset,
      .delay_loadn(delay_loadn[l]), .delay_move(delay_move[l]), .delay_direction(delay_direction[l]),
      .sampled(sampled[l]));
  end

  link_side #(.LINKS(LINKS), .HOME_TAP(HOME_TAP), .WRAP_TAP(WRAP_TAP), .PROBE_REACH(PROBE_REACH)) side (.*);

endmodule

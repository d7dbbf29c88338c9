module side_sampled #(
  parameter int LINKS = 8
) (
  input  logic              clock,
  input  logic              reset,
  input  logic [3:0]        pins [LINKS],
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

  // fabric registers stand in for the IDDRX2F outputs, which need a pin, so that the paths
  // from the sampled word are timed; the routing from an I/O cell at the edge is not modelled
  logic [3:0] sampled [LINKS];

  always_ff @(posedge clock)
    sampled <= pins;

  link_side #(.LINKS(LINKS)) side (.*);

endmodule

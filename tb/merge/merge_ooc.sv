// the merge with its output ready taken from a register, as the consumers drive it in the image
module merge_ooc
  import pet_pkg::*, merge_pkg::*;
#(
  parameter int LANES = MODULES
) (
  input  logic                      clock,
  input  logic                      reset,
  input  logic                      board_reset,
  input  frame_bus_t                frame_bus,

  input  logic [LANES-1:0]          item_valid,
  output logic [LANES-1:0]          item_ready,
  input  lane_item_t                item [LANES],

  input  logic [LANES-1:0]          rx_valid,
  input  logic [31:0]               rx_newest [LANES],

  output logic                      merged_valid,
  input  logic                      merged_ready,
  output merged_item_t              merged,
  output logic                      merged_flush,

  output logic [LANES-1:0]          lane_in_merge,
  output logic [LANES-1:0]          link_in_merge,
  output logic                      frame_closed,

  input  logic                      reg_valid,
  input  logic                      reg_write,
  input  logic [REG_ADDR_BITS-1:0]  reg_address,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ready,
  output logic [31:0]               reg_rdata
);

  logic ready_kept;

  always_ff @(posedge clock)
    ready_kept <= merged_ready;

  merge #(.LANES(LANES)) unit (
    .clock, .reset, .lane_reset({LANES{reset}}), .board_reset, .frame_bus, .item_valid, .item_ready, .item,
    .rx_valid, .rx_newest, .merged_valid, .merged_ready(ready_kept), .merged, .merged_flush,
    .lane_in_merge, .link_in_merge, .frame_closed,
    .reg_valid, .reg_write, .reg_address, .reg_wdata, .reg_ready, .reg_rdata
  );

endmodule

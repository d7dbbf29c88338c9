module listmode_output
  import pet_pkg::*;
  import listmode_pkg::*;
#(
  parameter int EVENT_DEPTH_LOG2 = 9,
  parameter int PACKET_DEPTH_LOG2 = 6,
  parameter int LANE_DEPTH_LOG2 = 7
) (
  input  logic                      core_clock,
  input  logic                      reset_core,
  input  logic                      lane_clock,
  input  logic                      edge_clock,
  input  logic                      reset_lane,

  input  logic                      prompt_valid,
  input  prompt_t                   prompt,
  input  logic                      passed_valid,
  input  logic [47:0]               passed_coarse,

  input  logic                      reg_valid,
  input  logic                      reg_write,
  input  logic [REG_ADDR_BITS-1:0]  reg_address,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ready,
  output logic [31:0]               reg_rdata,

  output logic [LANES-1:0]          lane_pins,
  output logic                      error_event
);

  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_ready;
  lane_word_t       lane_word;
  logic             lane_clearing;
  logic [LANES-1:0] underrun;
  logic [LANES-1:0] underrun_core;
  logic [LANES-1:0] finished;
  logic [LANES-1:0] finished_core;

  listmode_framer #(
    .EVENT_DEPTH_LOG2(EVENT_DEPTH_LOG2),
    .PACKET_DEPTH_LOG2(PACKET_DEPTH_LOG2)
  ) framer (
    .clock(core_clock),
    .reset(reset_core),
    .prompt_valid,
    .prompt,
    .passed_valid,
    .passed_coarse,
    .lane_valid,
    .lane_ready,
    .lane_word,
    .lane_clearing,
    .lane_underrun(underrun_core),
    .lane_finished(finished_core),
    .reg_valid,
    .reg_write,
    .reg_address,
    .reg_wdata,
    .reg_ready,
    .reg_rdata,
    .error_event
  );

  sync_bits #(.WIDTH(LANES)) underrun_sync (
    .clock(core_clock), .reset(reset_core), .data_in(underrun), .data_out(underrun_core));

  // toggles, not reset, so that a reset of either side makes no edge
  sync_bits #(.WIDTH(LANES)) finished_sync (
    .clock(core_clock), .reset(1'b0), .data_in(finished), .data_out(finished_core));

  // core to lane crossing, one block RAM for the four lanes
  logic [LANES-1:0]                     word_valid;
  logic [LANES-1:0]                     word_ready;
  logic [LANES-1:0][LANE_WORD_BITS-1:0] words;

  listmode_lane_fifo #(.LANES(LANES), .WIDTH(LANE_WORD_BITS), .DEPTH_LOG2(LANE_DEPTH_LOG2)) crossing (
    .write_clock(core_clock),
    .write_reset(reset_core),
    .write_valid(lane_valid),
    .write_ready(lane_ready),
    .write_data(lane_word),
    .write_clearing(lane_clearing),
    .read_clock(lane_clock),
    .read_reset(reset_lane),
    .read_valid(word_valid),
    .read_ready(word_ready),
    .read_data(words)
  );

  for (genvar index = 0; index < LANES; index++) begin : lanes
    logic [3:0] serial;

    listmode_lane serializer (
      .clock(lane_clock),
      .reset(reset_lane),
      .word_valid(word_valid[index]),
      .word_ready(word_ready[index]),
      .word(lane_word_t'(words[index])),
      .serial,
      .underrun(underrun[index]),
      .finished(finished[index])
    );

    ODDRX2F gearing (
      .SCLK(lane_clock),
      .ECLK(edge_clock),
      .RST(reset_lane),
      .D0(serial[0]),
      .D1(serial[1]),
      .D2(serial[2]),
      .D3(serial[3]),
      .Q(lane_pins[index])
    );
  end

endmodule

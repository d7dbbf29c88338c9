module conditioning_array
  import pet_pkg::*;
#(
  parameter int LANES = MODULES
) (
  input  logic                      clock,
  input  logic [LANES-1:0]          lane_reset,
  input  logic                      board_reset,
  input  frame_bus_t                frame_bus,
  input  logic                      acquire,
  input  logic [LANES-1:0]          lane_in_merge,

  input  logic [LANES-1:0]          word_valid,
  output logic [LANES-1:0]          word_ready,
  input  fifo_word_t                word [LANES],

  output logic [LANES-1:0]          item_valid,
  input  logic [LANES-1:0]          item_ready,
  output lane_item_t                item [LANES],

  output logic [LANES-1:0]          single_seen,
  output logic [1:0]                single_outcome [LANES],
  output logic [LANES-1:0]          single_half,
  output logic [15:0]               offset_in_effect [LANES],
  output logic                      newer_taken,

  input  logic                      reg_valid,
  input  logic                      reg_write,
  input  logic [REG_ADDR_BITS-1:0]  reg_address,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ready,
  output logic [31:0]               reg_rdata
);

  // register bus: offsets at 0x02000 + 16 * module, gain tables at 0x10000
  logic             request;
  logic             in_lanes;
  logic             in_tables;
  logic [3:0]       request_module;
  logic [LANES-1:0] config_valid;
  logic             config_write;
  logic             config_table;
  logic [10:0]      config_index;
  logic [31:0]      config_wdata;
  logic [17:0]      config_rdata [LANES];
  logic [3:0]       answer_module;
  logic             answer_zero;
  logic             answer_table;
  logic [17:0]      answer;
  logic [2:0]       wait_count;
  logic             busy;

  assign in_lanes  = reg_address[19:8] == 12'h020;
  assign in_tables = reg_address[19:15] == 5'b00010;
  assign request   = reg_valid && !busy && !reg_ready
                     && (reg_address[19:12] == 8'h02 || in_tables);
  assign request_module = in_tables ? reg_address[14:11] : reg_address[7:4];
  assign answer = config_rdata[answer_module];

  always_ff @(posedge clock) begin
    config_valid <= '0;
    reg_ready <= 1'b0;
    if (request) begin
      busy          <= 1'b1;
      wait_count    <= 3'd3;
      answer_module <= request_module;
      answer_zero   <= !(in_tables || (in_lanes && reg_address[3:1] == 3'd0))
                       || 32'(request_module) >= LANES;
      answer_table  <= in_tables;
      config_valid  <= (in_lanes || in_tables) ? LANES'(1) << request_module : '0;
      config_write  <= reg_write;
      config_table  <= in_tables;
      config_index  <= in_tables ? reg_address[10:0] : {7'd0, reg_address[3:0]};
      config_wdata  <= reg_wdata;
    end else if (busy) begin
      wait_count <= wait_count - 1'b1;
      if (wait_count == 3'd1) begin
        busy      <= 1'b0;
        reg_ready <= 1'b1;
        if (answer_zero) reg_rdata <= '0;
        else if (answer_table) reg_rdata <= {14'd0, answer};
        else reg_rdata <= {{16{answer[15]}}, answer[15:0]};
      end
    end
    if (board_reset) begin
      busy         <= 1'b0;
      reg_ready    <= 1'b0;
      config_valid <= '0;
    end
  end

  logic [LANES-1:0] lane_newer_taken;

  always_ff @(posedge clock)
    newer_taken <= |lane_newer_taken;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    conditioning #(.MODULE_ID(4'(lane))) conditioning (
      .clock,
      .reset(lane_reset[lane]),
      .board_reset,
      .frame_bus,
      .acquire,
      .lane_in_merge(lane_in_merge[lane]),
      .word_valid(word_valid[lane]),
      .word_ready(word_ready[lane]),
      .word(word[lane]),
      .item_valid(item_valid[lane]),
      .item_ready(item_ready[lane]),
      .item(item[lane]),
      .single_seen(single_seen[lane]),
      .single_outcome(single_outcome[lane]),
      .single_half(single_half[lane]),
      .offset_in_effect(offset_in_effect[lane]),
      .newer_taken(lane_newer_taken[lane]),
      .config_valid(config_valid[lane]),
      .config_write,
      .config_table,
      .config_index,
      .config_wdata,
      .config_rdata(config_rdata[lane])
    );
  end

endmodule

module register_fabric #(
  parameter int TARGETS = 10
) (
  input  logic                clock,
  input  logic                reset,

  input  logic                master_valid,
  input  logic                master_write,
  input  logic [19:0]         master_address,
  input  logic [31:0]         master_wdata,
  output logic                master_ready,
  output logic [31:0]         master_rdata,

  input  logic [TARGETS-1:0]  target_select,
  output logic [TARGETS-1:0]  target_valid,
  output logic [TARGETS-1:0]  target_write,
  output logic [19:0]         target_address [TARGETS],
  output logic [31:0]         target_wdata,
  input  logic [TARGETS-1:0]  target_ready,
  input  logic [31:0]         target_rdata [TARGETS]
);

  // Requests and answers are registered here, because the targets sit all over the die and a
  // path from the master through a target's decode and back would not fit one core cycle.
  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    ANSWER,
    REST
  } state_e;

  state_e      state;
  logic        unmapped;
  logic [31:0] answer;

  always_comb begin
    answer = '0;
    for (int target = 0; target < TARGETS; target++)
      if (target_ready[target] && target_valid[target])
        answer = answer | target_rdata[target];
  end

  // Every target takes its own copy of the address, so that its decode starts next to it
  // and is not shared with the decode of a target elsewhere on the die. The copies are kept,
  // because merged into one they would span the die again.
  for (genvar target = 0; target < TARGETS; target++) begin : copies
    (* keep *) always_ff @(posedge clock)
      if (state == IDLE && master_valid && !reset) begin
        target_write[target] <= master_write;
        target_address[target] <= master_address;
      end
  end

  // the master holds its request until ready and drops it in the cycle after, which REST skips
  always_ff @(posedge clock) begin
    if (reset) begin
      state <= IDLE;
      target_valid <= '0;
      master_ready <= 1'b0;
      unmapped <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (master_valid) begin
            target_valid <= target_select;
            target_wdata <= master_wdata;
            unmapped <= target_select == '0;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (unmapped || |(target_ready & target_valid)) begin
            target_valid <= '0;
            master_rdata <= unmapped ? '0 : answer;
            master_ready <= 1'b1;
            state <= ANSWER;
          end
        end
        ANSWER: begin
          master_ready <= 1'b0;
          state <= REST;
        end
        default: state <= IDLE;
      endcase
    end
  end

endmodule

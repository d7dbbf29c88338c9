module control_regs #(
  parameter int IMAGE = 0,
  parameter int NFOV_MAX = 3,
  parameter logic [31:0] VERSION = 32'h0001_0000,
  parameter int RESET_PULSE_CYCLES = 32
) (
  input  logic        clock,
  input  logic        board_reset,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [31:0] reg_wdata,
  output logic        reg_ready,
  output logic [31:0] reg_rdata,

  input  logic [3:0]  pll_locked,
  output logic        acquire,
  output logic [4:0]  reset_request
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_VERSION = 8'h01;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h02;
  localparam logic [7:0] ADDRESS_RESET = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS = 8'h04;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h05;

  logic [31:0] scratch;
  logic [$clog2(RESET_PULSE_CYCLES + 1) - 1:0] pulse_count [5];
  logic [3:0]  locked_core;

  // the lock outputs are asynchronous levels
  sync_bits #(.WIDTH(4)) lock_sync (.clock, .reset(1'b0), .data_in(pll_locked), .data_out(locked_core));

  // this block sees only the board reset, so a core reset keeps the configuration
  always_ff @(posedge clock) begin
    reg_ready <= 1'b0;
    for (int domain = 0; domain < 5; domain++)
      if (pulse_count[domain] != 0)
        pulse_count[domain] <= pulse_count[domain] - 1'b1;

    if (reg_valid && !reg_ready) begin
      reg_ready <= 1'b1;
      reg_rdata <= 32'd0;
      if (reg_write) begin
        case (reg_address)
          ADDRESS_CONTROL: acquire <= reg_wdata[0];
          ADDRESS_RESET:
            for (int domain = 0; domain < 5; domain++)
              if (reg_wdata[domain])
                pulse_count[domain] <= RESET_PULSE_CYCLES[$bits(pulse_count[0]) - 1:0];
          ADDRESS_SCRATCH: scratch <= reg_wdata;
          default: ;
        endcase
      end else begin
        case (reg_address)
          ADDRESS_ID: reg_rdata <= {16'h5045, 8'(IMAGE), 8'(NFOV_MAX)};
          ADDRESS_VERSION: reg_rdata <= VERSION;
          ADDRESS_CONTROL: reg_rdata <= {31'd0, acquire};
          ADDRESS_RESET: reg_rdata <= {27'd0, reset_request};
          ADDRESS_STATUS: reg_rdata <= {28'd0, locked_core};
          ADDRESS_SCRATCH: reg_rdata <= scratch;
          default: ;
        endcase
      end
    end

    if (board_reset) begin
      acquire <= 1'b0;
      scratch <= 32'd0;
      reg_ready <= 1'b0;
      for (int domain = 0; domain < 5; domain++)
        pulse_count[domain] <= '0;
    end
  end

  always_comb
    for (int domain = 0; domain < 5; domain++)
      reset_request[domain] = pulse_count[domain] != 0;

endmodule

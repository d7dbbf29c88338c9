module eth_mdio #(
  parameter int          HALF_PERIOD = 32,
  parameter logic [4:0]  PHY_ADDRESS = 5'd0,
  parameter bit          USE_PAGE = 1'b0,
  parameter logic [4:0]  PAGE_REGISTER = 5'd31,
  parameter logic [15:0] DELAY_PAGE = 16'd0,
  parameter logic [4:0]  DELAY_REGISTER = 5'd20,
  parameter logic [15:0] DELAY_MASK = 16'h0082,
  parameter logic [15:0] DELAY_VALUE = 16'h0080,
  parameter int          POLL_BITS = 12
) (
  input  logic        clock,
  input  logic        reset,

  // host access, taken only while busy is low
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [4:0]  request_phy,
  input  logic [4:0]  request_register,
  input  logic [15:0] request_data,
  output logic        busy,
  output logic [15:0] read_data,

  output logic        startup_done,
  output logic        startup_no_phy,
  output logic        startup_delay_failed,

  // pins
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_drive,
  input  logic        mdio_in
);

  localparam int PHASE_BITS = $clog2(2 * HALF_PERIOD);
  localparam logic [4:0] PHY_IDENTIFIER = 5'd2;

  typedef enum logic [2:0] {
    STEP_POLL, STEP_PAGE, STEP_READ, STEP_WRITE, STEP_CHECK, STEP_RESTORE, STEP_DONE
  } step_e;

  // frame engine
  logic                  active;
  logic                  reading;
  logic [5:0]            bit_index;
  logic [PHASE_BITS-1:0] phase;
  logic [31:0]           shift;
  logic                  sample;
  logic                  finished;

  // start-up sequence
  step_e                 step;
  logic                  step_issued;
  logic                  step_finished;
  logic                  step_write;
  logic [4:0]            step_register;
  logic [15:0]           step_data;
  logic [POLL_BITS-1:0]  polls;
  logic [15:0]           original;

  logic                  start;
  logic                  start_write;
  logic [4:0]            start_phy;
  logic [4:0]            start_register;
  logic [15:0]           start_data;

  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) input_sync (
    .clock, .reset, .data_in(mdio_in), .data_out(sample)
  );

  assign busy = reset || active || step != STEP_DONE;

  // start-up steps
  always_comb begin
    step_write = 1'b0;
    step_register = DELAY_REGISTER;
    step_data = '0;
    case (step)
      STEP_POLL:    step_register = PHY_IDENTIFIER;
      STEP_PAGE:    begin step_write = 1'b1; step_register = PAGE_REGISTER; step_data = DELAY_PAGE; end
      STEP_WRITE:   begin step_write = 1'b1; step_data = (original & ~DELAY_MASK) | DELAY_VALUE; end
      STEP_RESTORE: begin step_write = 1'b1; step_register = PAGE_REGISTER; end
      default: ;
    endcase
  end

  // the sequence has the engine to itself until it is done, and the host after it
  always_comb begin
    if (step != STEP_DONE) begin
      start = !reset && !active && !step_issued && !finished;
      start_write = step_write;
      start_phy = PHY_ADDRESS;
      start_register = step_register;
      start_data = step_data;
    end else begin
      start = !reset && request_valid && !active;
      start_write = request_write;
      start_phy = request_phy;
      start_register = request_register;
      start_data = request_data;
    end
  end

  // A frame that has begun always runs to its end, through a reset too, because the phy
  // would take the next preamble's ones as the rest of a cut frame and could write them.
  initial begin
    active = 1'b0;
    finished = 1'b0;
    mdc = 1'b0;
    mdio_out = 1'b1;
    mdio_drive = 1'b0;
  end

  // frame: 32 ones, start 01, opcode, phy, register, turnaround, 16 data bits. The output
  // changes as mdc falls and the input is sampled as it rises, half a period apart.
  always_ff @(posedge clock) begin
    finished <= 1'b0;

    if (!active) begin
      if (start) begin
        active <= 1'b1;
        reading <= !start_write;
        bit_index <= '0;
        phase <= '0;
        shift <= {2'b01, start_write ? 2'b01 : 2'b10, start_phy, start_register, 2'b10, start_data};
        mdio_out <= 1'b1;
        mdio_drive <= 1'b1;
      end
    end else if (phase == PHASE_BITS'(2 * HALF_PERIOD - 1)) begin
      phase <= '0;
      mdc <= 1'b0;
      bit_index <= bit_index + 1'b1;
      mdio_out <= bit_index < 6'd31 ? 1'b1 : shift[31];
      mdio_drive <= !(reading && bit_index >= 6'd45);
      if (bit_index == 6'd63) begin
        active <= 1'b0;
        mdio_out <= 1'b1;
        mdio_drive <= 1'b0;
        finished <= 1'b1;
      end
    end else begin
      phase <= phase + 1'b1;
      if (phase == PHASE_BITS'(HALF_PERIOD - 1)) begin
        mdc <= 1'b1;
        if (bit_index >= 6'd32)
          shift <= {shift[30:0], sample};
      end
    end
  end

  always_ff @(posedge clock)
    if (finished && reading)
      read_data <= shift[15:0];

  assign startup_done = step == STEP_DONE;

  // Only a frame that the sequence issued answers a step. A frame that began before a reset
  // ends after it, and its last 16 bits would otherwise pass for the identifier.
  assign step_finished = finished && step_issued;

  // start-up: wait for the phy to answer, then set the rgmii delay controls and read them back
  always_ff @(posedge clock) begin
    if (reset) begin
      step <= STEP_POLL;
      step_issued <= 1'b0;
      polls <= '0;
      startup_no_phy <= 1'b0;
      startup_delay_failed <= 1'b0;
    end else if (step != STEP_DONE) begin
      if (start)
        step_issued <= 1'b1;
      else if (finished)
        step_issued <= 1'b0;
      if (step_finished) begin
        case (step)
          STEP_POLL:
            if (shift[15:0] != 16'hFFFF && shift[15:0] != 16'h0000) begin
              step <= USE_PAGE ? STEP_PAGE : STEP_READ;
            end else if (&polls) begin
              startup_no_phy <= 1'b1;
              step <= STEP_DONE;
            end else begin
              polls <= polls + 1'b1;
            end
          STEP_PAGE:
            step <= STEP_READ;
          STEP_READ: begin
            original <= shift[15:0];
            step <= STEP_WRITE;
          end
          STEP_WRITE:
            step <= STEP_CHECK;
          STEP_CHECK: begin
            startup_delay_failed <= (shift[15:0] & DELAY_MASK) != DELAY_VALUE;
            step <= USE_PAGE ? STEP_RESTORE : STEP_DONE;
          end
          default:
            step <= STEP_DONE;
        endcase
      end
    end
  end

endmodule

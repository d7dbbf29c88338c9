module mdio_phy #(
  parameter logic [4:0]  ADDRESS = 5'd0,
  parameter logic [15:0] IDENTIFIER = 16'h2000,
  parameter logic [4:0]  DELAY_REGISTER = 5'd20,
  // after its reset the phy has the transmit delay on and the receive delay off
  parameter logic [15:0] DELAY_RESET = 16'h0102
) (
  input  logic        mdc,
  input  logic        mdio,
  output logic        drive,
  output logic        out,

  // test controls: no phy on the bus, reads of the identifier that find it still in reset,
  // delay bits that ignore writes
  input  logic        absent,
  input  logic [15:0] silent_polls,
  input  logic [15:0] fixed_bits,

  // own reset: held while reset_n is low and for reset_hold_ns after it rises; the phy then
  // ignores the bus and its registers take their reset values
  input  logic        reset_n = 1'b1,
  input  int          reset_hold_ns = 0,
  output int          resets,

  output int          frames,
  output int          reads,
  output int          writes,
  output int          errors,
  output logic [63:0] last_frame,
  output logic [4:0]  last_register,
  input  logic [4:0]  peek_register,
  output logic [15:0] peek_value
);

  typedef enum logic [2:0] {PREAMBLE, START, OPCODE, ADDRESSES, TURNAROUND, DATA} state_e;

  state_e      state;
  int          ones;
  int          count;
  int          polls;
  logic        reading;
  logic [9:0]  addresses;
  logic [15:0] data;
  logic [63:0] bits;
  logic [15:0] registers [32];
  realtime     released_at;

  assign peek_value = registers[peek_register];

  task automatic power_on();
    for (int i = 0; i < 32; i++) registers[i] = '0;
    registers[1] = 16'h796D;
    registers[2] = IDENTIFIER;
    registers[3] = 16'h5C90;
    registers[DELAY_REGISTER] = DELAY_RESET;
  endtask

  initial begin
    power_on();
    released_at = 0.0;
    resets = 0;
    state = PREAMBLE;
    ones = 0;
    polls = 0;
    drive = 1'b0;
    out = 1'b1;
    frames = 0;
    reads = 0;
    writes = 0;
    errors = 0;
    last_frame = '0;
    last_register = '0;
  end

  function automatic logic ours();
    return !absent && addresses[9:5] == ADDRESS;
  endfunction

  function automatic logic in_reset();
    return !reset_n || $realtime < released_at;
  endfunction

  always @(negedge reset_n) begin
    power_on();
    state = PREAMBLE;
    ones = 0;
    drive <= 1'b0;
    out <= 1'b1;
  end

  // the power-on reset has no falling edge, so the hold starts at every rising one
  always @(posedge reset_n) begin
    resets = resets + 1;
    released_at = $realtime + reset_hold_ns * 1.0ns;
  end

  // the bus is sampled as mdc rises, and a read answer changes just after it
  always @(posedge mdc) begin
    bits = {bits[62:0], mdio};
    if (in_reset()) begin
      state = PREAMBLE;
      ones = 0;
    end else begin
      case (state)
        PREAMBLE:
          if (mdio) begin
            ones = ones + 1;
          end else if (ones >= 32) begin
            state = START;
          end else begin
            errors = errors + 1;
            ones = 0;
          end
        START:
          if (mdio) begin
            state = OPCODE;
            count = 0;
          end else begin
            errors = errors + 1;
            state = PREAMBLE;
            ones = 0;
          end
        OPCODE: begin
          count = count + 1;
          if (count == 2) begin
            if (bits[1:0] == 2'b10 || bits[1:0] == 2'b01) begin
              reading = bits[1:0] == 2'b10;
              state = ADDRESSES;
              count = 0;
            end else begin
              errors = errors + 1;
              state = PREAMBLE;
              ones = 0;
            end
          end
        end
        ADDRESSES: begin
          count = count + 1;
          if (count == 10) begin
            addresses = bits[9:0];
            state = TURNAROUND;
            count = 0;
          end
        end
        TURNAROUND: begin
          count = count + 1;
          // the station releases the bus for a read, so the first turnaround bit is the pull-up
          if (count == 1 && !mdio)
            errors = errors + 1;
          if (count == 1 && reading && ours()) begin
            data = registers[addresses[4:0]];
            if (addresses[4:0] == 5'd2 && polls < int'(silent_polls)) begin
              data = 16'hFFFF;
              polls = polls + 1;
            end
            drive <= data != 16'hFFFF || addresses[4:0] != 5'd2;
            out <= 1'b0;
          end
          if (count == 2) begin
            if (!reading && bits[1:0] != 2'b10)
              errors = errors + 1;
            if (reading && ours() && drive)
              out <= data[15];
            state = DATA;
            count = 0;
          end
        end
        default: begin
          count = count + 1;
          if (reading && ours() && drive && count < 16)
            out <= data[15 - count];
          if (count == 16) begin
            drive <= 1'b0;
            out <= 1'b1;
            frames = frames + 1;
            last_frame = bits;
            last_register = addresses[4:0];
            if (reading) begin
              reads = reads + 1;
            end else begin
              writes = writes + 1;
              if (ours() && addresses[4:0] != 5'd2 && addresses[4:0] != 5'd3)
                registers[addresses[4:0]] = (bits[15:0] & ~fixed_bits) | (registers[addresses[4:0]] & fixed_bits);
            end
            state = PREAMBLE;
            ones = 0;
          end
        end
      endcase
    end
  end

endmodule

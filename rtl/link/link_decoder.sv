module link_decoder (
  input  logic       clock,
  input  logic       reset,
  input  logic       code_valid,
  input  logic [9:0] code,
  output logic       char_valid,
  output logic [7:0] char_data,
  output logic       char_k,
  output logic       char_error,
  output logic       char_single_start,
  output logic       char_marker_start
);

  // sub-block disparity classes
  localparam logic [1:0] NEUTRAL = 2'd0;
  localparam logic [1:0] POSITIVE = 2'd1;
  localparam logic [1:0] NEGATIVE = 2'd2;

  typedef struct packed {
    logic       valid;
    logic [4:0] value;
    logic [1:0] disparity;
    logic       minus_only;
    logic       plus_only;
  } block_t;

  // abcdei, bit a first on the line and at index 5
  function automatic block_t decode_six(input logic [5:0] six);
    block_t b;
    b = '0;
    b.valid = 1'b1;
    b.disparity = NEUTRAL;
    case (six)
      6'b100111: begin b.value = 5'd0;  b.disparity = POSITIVE; end
      6'b011000: begin b.value = 5'd0;  b.disparity = NEGATIVE; end
      6'b011101: begin b.value = 5'd1;  b.disparity = POSITIVE; end
      6'b100010: begin b.value = 5'd1;  b.disparity = NEGATIVE; end
      6'b101101: begin b.value = 5'd2;  b.disparity = POSITIVE; end
      6'b010010: begin b.value = 5'd2;  b.disparity = NEGATIVE; end
      6'b110001: b.value = 5'd3;
      6'b110101: begin b.value = 5'd4;  b.disparity = POSITIVE; end
      6'b001010: begin b.value = 5'd4;  b.disparity = NEGATIVE; end
      6'b101001: b.value = 5'd5;
      6'b011001: b.value = 5'd6;
      6'b111000: begin b.value = 5'd7;  b.minus_only = 1'b1; end
      6'b000111: begin b.value = 5'd7;  b.plus_only = 1'b1; end
      6'b111001: begin b.value = 5'd8;  b.disparity = POSITIVE; end
      6'b000110: begin b.value = 5'd8;  b.disparity = NEGATIVE; end
      6'b100101: b.value = 5'd9;
      6'b010101: b.value = 5'd10;
      6'b110100: b.value = 5'd11;
      6'b001101: b.value = 5'd12;
      6'b101100: b.value = 5'd13;
      6'b011100: b.value = 5'd14;
      6'b010111: begin b.value = 5'd15; b.disparity = POSITIVE; end
      6'b101000: begin b.value = 5'd15; b.disparity = NEGATIVE; end
      6'b011011: begin b.value = 5'd16; b.disparity = POSITIVE; end
      6'b100100: begin b.value = 5'd16; b.disparity = NEGATIVE; end
      6'b100011: b.value = 5'd17;
      6'b010011: b.value = 5'd18;
      6'b110010: b.value = 5'd19;
      6'b001011: b.value = 5'd20;
      6'b101010: b.value = 5'd21;
      6'b011010: b.value = 5'd22;
      6'b111010: begin b.value = 5'd23; b.disparity = POSITIVE; end
      6'b000101: begin b.value = 5'd23; b.disparity = NEGATIVE; end
      6'b110011: begin b.value = 5'd24; b.disparity = POSITIVE; end
      6'b001100: begin b.value = 5'd24; b.disparity = NEGATIVE; end
      6'b100110: b.value = 5'd25;
      6'b010110: b.value = 5'd26;
      6'b110110: begin b.value = 5'd27; b.disparity = POSITIVE; end
      6'b001001: begin b.value = 5'd27; b.disparity = NEGATIVE; end
      6'b001110: b.value = 5'd28;
      6'b101110: begin b.value = 5'd29; b.disparity = POSITIVE; end
      6'b010001: begin b.value = 5'd29; b.disparity = NEGATIVE; end
      6'b011110: begin b.value = 5'd30; b.disparity = POSITIVE; end
      6'b100001: begin b.value = 5'd30; b.disparity = NEGATIVE; end
      6'b101011: begin b.value = 5'd31; b.disparity = POSITIVE; end
      6'b010100: begin b.value = 5'd31; b.disparity = NEGATIVE; end
      6'b001111: begin b.value = 5'd28; b.disparity = POSITIVE; end
      6'b110000: begin b.value = 5'd28; b.disparity = NEGATIVE; end
      default: b.valid = 1'b0;
    endcase
    return b;
  endfunction

  // fghj, bit f first
  function automatic block_t decode_four(input logic [3:0] four);
    block_t b;
    b = '0;
    b.valid = 1'b1;
    b.disparity = NEUTRAL;
    case (four)
      4'b1011: begin b.value = 5'd0; b.disparity = POSITIVE; end
      4'b0100: begin b.value = 5'd0; b.disparity = NEGATIVE; end
      4'b1001: b.value = 5'd1;
      4'b0101: b.value = 5'd2;
      4'b1100: begin b.value = 5'd3; b.minus_only = 1'b1; end
      4'b0011: begin b.value = 5'd3; b.plus_only = 1'b1; end
      4'b1101: begin b.value = 5'd4; b.disparity = POSITIVE; end
      4'b0010: begin b.value = 5'd4; b.disparity = NEGATIVE; end
      4'b1010: b.value = 5'd5;
      4'b0110: b.value = 5'd6;
      4'b1110: begin b.value = 5'd7; b.disparity = POSITIVE; end
      4'b0001: begin b.value = 5'd7; b.disparity = NEGATIVE; end
      4'b0111: begin b.value = 5'd7; b.disparity = POSITIVE; end
      4'b1000: begin b.value = 5'd7; b.disparity = NEGATIVE; end
      default: begin
        b.valid = 1'b0;
        b.disparity = (four == 4'b1111) ? POSITIVE : NEGATIVE;
      end
    endcase
    return b;
  endfunction

  typedef struct packed {
    logic [1:0] disparity;
    logic       minus_only;
    logic       plus_only;
  } balance_t;

  function automatic logic block_legal(input balance_t b, input logic positive);
    if (b.disparity == POSITIVE || b.minus_only)
      return !positive;
    if (b.disparity == NEGATIVE || b.plus_only)
      return positive;
    return 1'b1;
  endfunction

  function automatic logic next_disparity(input balance_t b, input logic positive);
    if (b.disparity == POSITIVE || b.plus_only)
      return 1'b1;
    if (b.disparity == NEGATIVE || b.minus_only)
      return 1'b0;
    return positive;
  endfunction

  // first stage: the two sub-blocks and the groups that decide the special cases
  logic       staged_valid;
  block_t     six_block;
  block_t     four_block;
  logic [3:0] four;
  logic       k28_positive;
  logic       k28_negative;
  logic       kx7_positive;
  logic       kx7_negative;
  logic       alternate_when_negative;
  logic       alternate_when_positive;

  always_ff @(posedge clock) begin
    if (reset) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= code_valid;
      six_block <= decode_six(code[9:4]);
      four_block <= decode_four(code[3:0]);
      four <= code[3:0];
      k28_positive <= code[9:4] == 6'b001111;
      k28_negative <= code[9:4] == 6'b110000;
      kx7_positive <= code[9:4] == 6'b111010 || code[9:4] == 6'b110110 || code[9:4] == 6'b101110 || code[9:4] == 6'b011110;
      kx7_negative <= code[9:4] == 6'b000101 || code[9:4] == 6'b001001 || code[9:4] == 6'b010001 || code[9:4] == 6'b100001;
      alternate_when_negative <= code[9:4] == 6'b100011 || code[9:4] == 6'b010011 || code[9:4] == 6'b001011;
      alternate_when_positive <= code[9:4] == 6'b110100 || code[9:4] == 6'b101100 || code[9:4] == 6'b011100;
    end
  end

  logic       is_k28;
  logic       is_kx7;
  logic       alternate_seven;
  logic       primary_seven;
  logic       k28_valid;
  logic [2:0] k28_high;
  logic [2:0] high;

  // K28 takes the balanced fghj groups inverted against data, and never the primary D.x.7 group
  always_comb begin
    is_k28 = k28_positive || k28_negative;
    is_kx7 = (kx7_positive && four == 4'b1000) || (kx7_negative && four == 4'b0111);
    alternate_seven = four == 4'b0111 || four == 4'b1000;
    primary_seven = four == 4'b1110 || four == 4'b0001;
    case (k28_negative ? ~four : four)
      4'b1001: k28_high = 3'd1;
      4'b0101: k28_high = 3'd2;
      4'b0011: k28_high = 3'd3;
      4'b0010: k28_high = 3'd4;
      4'b1010: k28_high = 3'd5;
      4'b0110: k28_high = 3'd6;
      4'b1000: k28_high = 3'd7;
      default: k28_high = 3'd0;
    endcase
    k28_valid = four_block.valid
             && !(k28_positive ? four == 4'b0001 || four == 4'b1011 || four == 4'b1101 || four == 4'b1110 || four == 4'b1100 || four == 4'b0111
                               : four == 4'b1110 || four == 4'b0100 || four == 4'b0010 || four == 4'b0001 || four == 4'b0011 || four == 4'b1000);
    high = is_k28 ? k28_high : four_block.value[2:0];
  end

  // second stage: disparity; characters are at least a cycle apart, so the running value is current
  logic     running_positive;
  logic     middle_positive;
  balance_t six_balance;
  balance_t four_balance;

  assign six_balance = {six_block.disparity, six_block.minus_only, six_block.plus_only};
  assign four_balance = {four_block.disparity, four_block.minus_only, four_block.plus_only};

  logic alternate_needed;
  logic combination_valid;
  logic legal;

  always_comb begin
    middle_positive = next_disparity(six_balance, running_positive);
    alternate_needed = (alternate_when_negative && !middle_positive) || (alternate_when_positive && middle_positive);
    if (is_k28)
      combination_valid = k28_valid;
    else if (is_kx7)
      combination_valid = 1'b1;
    else if (alternate_seven)
      combination_valid = alternate_needed;
    else if (primary_seven)
      combination_valid = !alternate_needed;
    else
      combination_valid = 1'b1;
    legal = block_legal(six_balance, running_positive) && block_legal(four_balance, middle_positive);
  end

  // code and disparity errors are reported together; frame starts are flagged here to keep
  // the parser shallow
  always_ff @(posedge clock) begin
    if (reset) begin
      running_positive <= 1'b0;
      char_valid <= 1'b0;
      char_error <= 1'b0;
    end else begin
      char_valid <= staged_valid;
      if (staged_valid) begin
        char_data <= {high, six_block.value};
        char_k <= is_k28 || is_kx7;
        char_error <= !six_block.valid || !four_block.valid || !combination_valid || !legal;
        char_single_start <= is_k28 && high == 3'd1;
        char_marker_start <= is_k28 && high == 3'd2;
        running_positive <= next_disparity(four_balance, middle_positive);
      end
    end
  end

endmodule

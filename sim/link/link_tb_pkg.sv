package link_tb_pkg;

  // driver queue entry kinds
  localparam int ENTRY_CHAR = 0;
  localparam int ENTRY_RAW = 1;
  localparam int ENTRY_CUT = 2;
  localparam int ENTRY_NOISE = 3;
  localparam int ENTRY_CODE_ERROR = 4;

  function automatic logic [31:0] char_entry(input logic k, input logic [7:0] data,
                                             input logic wrong_disparity, input logic window);
    return {3'(ENTRY_CHAR), 16'd0, window, 2'd0, wrong_disparity, k, data};
  endfunction

  function automatic logic [31:0] raw_entry(input logic [9:0] code, input logic window);
    return {3'(ENTRY_RAW), 16'd0, window, 2'd0, code};
  endfunction

  function automatic logic [31:0] code_error_entry();
    return {3'(ENTRY_CODE_ERROR), 29'd0};
  endfunction

  function automatic logic [31:0] cut_entry(input int characters, input logic level);
    return {3'(ENTRY_CUT), 12'd0, level, 16'(characters)};
  endfunction

  function automatic logic [31:0] noise_entry(input int characters);
    return {3'(ENTRY_NOISE), 13'd0, 16'(characters)};
  endfunction

  function automatic int count_ones(input logic [9:0] value, input int width);
    int ones;
    ones = 0;
    for (int i = 0; i < width; i++)
      ones += value[i];
    return ones;
  endfunction

  // 8b/10b, result {abcdei, fghj} with a in bit 9; positive is the running disparity
  function automatic logic [10:0] encode(input logic [7:0] data, input logic k, input logic positive);
    logic [5:0] six_minus [32];
    logic [3:0] four_minus [8];
    logic [3:0] k_four_minus [8];
    logic [5:0] six;
    logic [3:0] four;
    logic [4:0] low;
    logic [2:0] high;
    logic       middle;
    logic       alternate;
    int         ones;

    six_minus = '{6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
                  6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
                  6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
                  6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
    four_minus = '{4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};
    k_four_minus = '{4'b1011, 4'b0110, 4'b1010, 4'b1100, 4'b1101, 4'b0101, 4'b1001, 4'b0111};

    low = data[4:0];
    high = data[7:5];

    if (k && low == 5'd28)
      six = 6'b001111;
    else
      six = six_minus[low];
    ones = count_ones({4'd0, six}, 6);
    if (positive && (ones != 3 || six == 6'b111000))
      six = ~six;
    ones = count_ones({4'd0, six}, 6);
    if (ones > 3 || six == 6'b000111)
      middle = 1'b1;
    else if (ones < 3 || six == 6'b111000)
      middle = 1'b0;
    else
      middle = positive;

    alternate = (!middle && (low == 5'd17 || low == 5'd18 || low == 5'd20))
             || (middle && (low == 5'd11 || low == 5'd13 || low == 5'd14));
    // control characters take the inverted group at positive disparity, balanced or not
    if (k) begin
      four = middle ? ~k_four_minus[high] : k_four_minus[high];
    end else begin
      four = (high == 3'd7 && alternate) ? 4'b0111 : four_minus[high];
      ones = count_ones({6'd0, four}, 4);
      if (middle && (ones != 2 || four == 4'b1100))
        four = ~four;
    end
    ones = count_ones({6'd0, four}, 4);
    if (ones > 2 || four == 4'b0011)
      return {1'b1, six, four};
    if (ones < 2 || four == 4'b1100)
      return {1'b0, six, four};
    return {middle, six, four};
  endfunction

  function automatic logic [15:0] crc_update(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] value;
    value = crc;
    for (int i = 7; i >= 0; i--)
      value = {value[14:0], 1'b0} ^ ((value[15] ^ data[i]) ? 16'h1021 : 16'h0000);
    return value;
  endfunction

endpackage

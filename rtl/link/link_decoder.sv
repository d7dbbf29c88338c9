module link_decoder
  import pet_pkg::*;
(
  input  logic       clock,
  input  logic       reset,
  input  logic       code_valid,
  input  logic [9:0] code,
  output logic       char_valid,
  output logic [7:0] char_data,
  output logic       char_k,
  output logic       char_error,
  output logic       char_single_start,
  output logic       char_marker_start,
  output logic       char_idle
);

  function automatic int ones(input logic [9:0] value, input int width);
    int count;
    count = 0;
    for (int i = 0; i < width; i++)
      count += int'(value[i]);
    return count;
  endfunction

  // abcdei (bit a at index 5) to its 5-bit value, both disparity forms; a group outside the
  // code is flagged as an error and its value is never used, so it is left open for synthesis
  function automatic logic [4:0] six_value(input logic [5:0] six);
    case (six)
      6'b100111, 6'b011000: return 5'd0;
      6'b011101, 6'b100010: return 5'd1;
      6'b101101, 6'b010010: return 5'd2;
      6'b110001: return 5'd3;
      6'b110101, 6'b001010: return 5'd4;
      6'b101001: return 5'd5;
      6'b011001: return 5'd6;
      6'b111000, 6'b000111: return 5'd7;
      6'b111001, 6'b000110: return 5'd8;
      6'b100101: return 5'd9;
      6'b010101: return 5'd10;
      6'b110100: return 5'd11;
      6'b001101: return 5'd12;
      6'b101100: return 5'd13;
      6'b011100: return 5'd14;
      6'b010111, 6'b101000: return 5'd15;
      6'b011011, 6'b100100: return 5'd16;
      6'b100011: return 5'd17;
      6'b010011: return 5'd18;
      6'b110010: return 5'd19;
      6'b001011: return 5'd20;
      6'b101010: return 5'd21;
      6'b011010: return 5'd22;
      6'b111010, 6'b000101: return 5'd23;
      6'b110011, 6'b001100: return 5'd24;
      6'b100110: return 5'd25;
      6'b010110: return 5'd26;
      6'b110110, 6'b001001: return 5'd27;
      6'b001110: return 5'd28;
      6'b101110, 6'b010001: return 5'd29;
      6'b011110, 6'b100001: return 5'd30;
      6'b101011, 6'b010100: return 5'd31;
      6'b001111, 6'b110000: return 5'd28;
      default: return 'x;
    endcase
  endfunction

  // fghj, with the group after the positive K28 form (110000) inverted first
  function automatic logic [2:0] four_value(input logic [3:0] four);
    case (four)
      4'b1011, 4'b0100: return 3'd0;
      4'b1001:          return 3'd1;
      4'b0101:          return 3'd2;
      4'b1100, 4'b0011: return 3'd3;
      4'b1101, 4'b0010: return 3'd4;
      4'b1010:          return 3'd5;
      4'b0110:          return 3'd6;
      4'b1110, 4'b0001,
      4'b0111, 4'b1000: return 3'd7;
      default:          return 'x;
    endcase
  endfunction

  // first stage: sub-block classes, independent of the running disparity
  logic       staged_valid;
  logic [9:0] staged_code;
  logic [4:0] low;
  logic [2:0] high;
  logic       six_valid;
  logic       six_unbalanced;
  logic       six_positive;
  logic       six_needs_minus;
  logic       six_needs_plus;
  logic       six_k28;
  logic       four_valid;
  logic       four_needs_minus;
  logic       four_needs_plus;
  logic       primary_seven;
  logic       alternate_seven;
  logic       control_seven;
  logic       alternate_at_minus;
  logic       alternate_at_plus;
  logic       total_balanced;
  logic       total_positive;

  always_ff @(posedge clock) begin
    logic [5:0] six;
    logic [3:0] four;
    logic [2:0] six_ones;
    logic [2:0] four_ones;
    six = code[9:4];
    four = code[3:0];
    six_ones = 3'(ones({4'd0, six}, 6));
    four_ones = 3'(ones({6'd0, four}, 4));
    if (reset)
      staged_valid <= 1'b0;
    else
      staged_valid <= code_valid;
    staged_code <= code;
    six_k28 <= six == 6'b001111 || six == 6'b110000;
    six_valid <= six_ones >= 3'd2 && six_ones <= 3'd4 && six != 6'b111100 && six != 6'b000011;
    six_unbalanced <= six_ones != 3'd3;
    six_positive <= six_ones > 3'd3;
    six_needs_minus <= six_ones == 3'd4 || six == 6'b111000;
    six_needs_plus <= six_ones == 3'd2 || six == 6'b000111;
    four_valid <= four != 4'b0000 && four != 4'b1111;
    four_needs_minus <= four_ones == 3'd3 || four == 4'b1100;
    four_needs_plus <= four_ones == 3'd1 || four == 4'b0011;
    primary_seven <= four == 4'b1110 || four == 4'b0001;
    alternate_seven <= four == 4'b0111 || four == 4'b1000;
    control_seven <= ((six == 6'b111010 || six == 6'b110110 || six == 6'b101110 || six == 6'b011110) && four == 4'b1000)
                  || ((six == 6'b000101 || six == 6'b001001 || six == 6'b010001 || six == 6'b100001) && four == 4'b0111);
    alternate_at_minus <= six == 6'b100011 || six == 6'b010011 || six == 6'b001011;
    alternate_at_plus <= six == 6'b110100 || six == 6'b101100 || six == 6'b011100;
    total_balanced <= 4'(six_ones) + 4'(four_ones) == 4'd5;
    total_positive <= 4'(six_ones) + 4'(four_ones) > 4'd5;
  end

  // whether the code group is legal at either starting disparity
  function automatic logic legal_at(input logic positive);
    logic middle;
    logic alternate_needed;
    logic combination;
    middle = six_unbalanced ? six_positive : positive;
    alternate_needed = middle ? alternate_at_plus : alternate_at_minus;
    if (six_k28)
      combination = !primary_seven;
    else if (alternate_seven)
      combination = alternate_needed || control_seven;
    else if (primary_seven)
      combination = !alternate_needed;
    else
      combination = 1'b1;
    return six_valid && four_valid && combination
        && !(positive ? six_needs_minus : six_needs_plus)
        && !(middle ? four_needs_minus : four_needs_plus);
  endfunction

  // second stage: a code legal only at the other disparity is a disparity error and takes
  // that disparity; an unbalanced code of either kind then sets it from its own ones count
  logic running_positive;
  logic legal_here;
  logic legal_there;
  logic start_positive;

  // the value is decoded a stage later, from the registered code group
  always_comb begin
    low = six_value(staged_code[9:4]);
    high = four_value(six_k28 && staged_code[9] ? ~staged_code[3:0] : staged_code[3:0]);
    legal_here = legal_at(running_positive);
    legal_there = legal_at(!running_positive);
    start_positive = (!legal_here && legal_there) ? !running_positive : running_positive;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      running_positive <= 1'b0;
      char_valid <= 1'b0;
      char_error <= 1'b0;
    end else begin
      char_valid <= staged_valid;
      if (staged_valid) begin
        char_data <= {high, low};
        char_k <= six_k28 || control_seven;
        char_error <= !legal_here;
        char_single_start <= six_k28 && high == 3'd1;
        char_marker_start <= six_k28 && high == 3'd2;
        char_idle <= (six_k28 && high == 3'd5) || (!six_k28 && !control_seven && {high, low} == D16_2);
        running_positive <= total_balanced ? start_positive : total_positive;
      end
    end
  end

endmodule

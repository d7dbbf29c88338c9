package listmode_pkg;

  localparam int LANES = 4;
  localparam int PACKET_EVENTS = 16;
  localparam int PACKET_TIMEOUT_TICKS = 125;

  // lane word: a header {epoch, count, coarse time} or one event, flagged in the top bit
  localparam int LANE_WORD_BITS = 57;

  typedef struct packed {
    logic        header;
    logic [2:0]  epoch;
    logic [4:0]  count;
    logic [47:0] data;
  } lane_word_t;

  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] value;
    value = crc ^ {data, 8'h00};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      value = value[15] ? ((value << 1) ^ 16'h1021) : (value << 1);
    return value;
  endfunction

  // 8b/10b with bit a in bit 9; disparity 0 is negative, 1 positive. The code is split into
  // the part that depends on the byte alone and a short step that applies the disparity.
  typedef struct packed {
    logic [5:0] six;
    logic       flip_six;
    logic       odd_six;
    logic [3:0] four_negative;
    logic [3:0] four_positive;
    logic       odd_four;
  } precode_t;

  // six-bit groups in the column for negative disparity, with {odd, flip} alongside
  function automatic logic [7:0] six_bits(input logic [4:0] x, input logic control);
    unique case (x)
      5'd0:  return {6'b100111, 2'b11};
      5'd1:  return {6'b011101, 2'b11};
      5'd2:  return {6'b101101, 2'b11};
      5'd3:  return {6'b110001, 2'b00};
      5'd4:  return {6'b110101, 2'b11};
      5'd5:  return {6'b101001, 2'b00};
      5'd6:  return {6'b011001, 2'b00};
      5'd7:  return {6'b111000, 2'b01};
      5'd8:  return {6'b111001, 2'b11};
      5'd9:  return {6'b100101, 2'b00};
      5'd10: return {6'b010101, 2'b00};
      5'd11: return {6'b110100, 2'b00};
      5'd12: return {6'b001101, 2'b00};
      5'd13: return {6'b101100, 2'b00};
      5'd14: return {6'b011100, 2'b00};
      5'd15: return {6'b010111, 2'b11};
      5'd16: return {6'b011011, 2'b11};
      5'd17: return {6'b100011, 2'b00};
      5'd18: return {6'b010011, 2'b00};
      5'd19: return {6'b110010, 2'b00};
      5'd20: return {6'b001011, 2'b00};
      5'd21: return {6'b101010, 2'b00};
      5'd22: return {6'b011010, 2'b00};
      5'd23: return {6'b111010, 2'b11};
      5'd24: return {6'b110011, 2'b11};
      5'd25: return {6'b100110, 2'b00};
      5'd26: return {6'b010110, 2'b00};
      5'd27: return {6'b110110, 2'b11};
      5'd28: return control ? {6'b001111, 2'b11} : {6'b001110, 2'b00};
      5'd29: return {6'b101110, 2'b11};
      5'd30: return {6'b011110, 2'b11};
      default: return {6'b101011, 2'b11};
    endcase
  endfunction

  // four-bit groups {for negative, for positive disparity, odd}
  function automatic logic [8:0] four_bits(input logic [2:0] y, input logic [4:0] x,
                                           input logic control);
    if (control) begin
      unique case (y)
        3'd0:    return {4'b1011, 4'b0100, 1'b1};
        3'd1:    return {4'b0110, 4'b1001, 1'b0};
        3'd2:    return {4'b1010, 4'b0101, 1'b0};
        3'd3:    return {4'b1100, 4'b0011, 1'b0};
        3'd4:    return {4'b1101, 4'b0010, 1'b1};
        3'd5:    return {4'b0101, 4'b1010, 1'b0};
        3'd6:    return {4'b1001, 4'b0110, 1'b0};
        default: return {4'b0111, 4'b1000, 1'b1};
      endcase
    end
    unique case (y)
      3'd0:    return {4'b1011, 4'b0100, 1'b1};
      3'd1:    return {4'b1001, 4'b1001, 1'b0};
      3'd2:    return {4'b0101, 4'b0101, 1'b0};
      3'd3:    return {4'b1100, 4'b0011, 1'b0};
      3'd4:    return {4'b1101, 4'b0010, 1'b1};
      3'd5:    return {4'b1010, 4'b1010, 1'b0};
      3'd6:    return {4'b0110, 4'b0110, 1'b0};
      // the alternate x.7 avoids a run of five equal bits across the two sub-blocks
      default: return {(x == 5'd17 || x == 5'd18 || x == 5'd20) ? 4'b0111 : 4'b1110,
                       (x == 5'd11 || x == 5'd13 || x == 5'd14) ? 4'b1000 : 4'b0001, 1'b1};
    endcase
  endfunction

  function automatic precode_t precode_8b10b(input logic [7:0] data, input logic control);
    precode_t   result;
    logic [7:0] six;
    logic [8:0] four;
    six = six_bits(data[4:0], control);
    four = four_bits(data[7:5], data[4:0], control);
    result.six = six[7:2];
    result.odd_six = six[1];
    result.flip_six = six[0];
    result.four_negative = four[8:5];
    result.four_positive = four[4:1];
    result.odd_four = four[0];
    return result;
  endfunction

  // returns {disparity after, code}
  function automatic logic [10:0] finish_8b10b(input precode_t precode, input logic disparity);
    logic [5:0] six;
    logic [3:0] four;
    logic       middle;
    six = (disparity && precode.flip_six) ? ~precode.six : precode.six;
    middle = precode.odd_six ? ~disparity : disparity;
    four = middle ? precode.four_positive : precode.four_negative;
    return {precode.odd_four ? ~middle : middle, six, four};
  endfunction

  function automatic logic [10:0] encode_8b10b(input logic [7:0] data, input logic control,
                                                input logic disparity);
    return finish_8b10b(precode_8b10b(data, control), disparity);
  endfunction

endpackage

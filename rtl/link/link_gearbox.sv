module link_gearbox (
  input  logic       clock,
  input  logic       reset,
  input  logic [3:0] bits,
  input  logic       realign,
  output logic       code_valid,
  output logic [9:0] code,
  output logic       comma_aligned,
  output logic       comma_misaligned,
  output logic       realigned
);

  // bits[0] is the oldest; the oldest unused bit sits at index fill - 1 of the shifted buffer
  logic [12:0] history;
  logic [3:0]  fill;
  logic [16:0] shifted;
  logic        jump;
  logic [3:0]  fill_aligned;
  logic [3:0]  comma_at;
  logic [3:0]  comma_expected;
  logic [3:0]  comma_fill;
  logic        comma_held;
  logic [3:0]  comma_fill_held;

  assign shifted = {history, bits[0], bits[1], bits[2], bits[3]};

  // a misaligned comma found in one cycle is applied in the next, four bits further up the
  // buffer, which keeps every bit of the character it starts
  assign jump = realign && comma_held;
  assign fill_aligned = jump ? comma_fill_held + 4'd4 : fill + 4'd4;

  // Neither comma matches itself or the other one to three bits along, so at most one window
  // holds a comma. A jump puts fill_aligned at 11 to 14, out of a comma's reach (7 to 10), so
  // a comma is aligned only where it ends at fill + 4, and the test needs neither the encoded
  // comma position nor fill_aligned.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      comma_at[i] = shifted[6 + i -: 7] == 7'b0011111 || shifted[6 + i -: 7] == 7'b1100000;
      comma_expected[i] = !jump && fill == 4'(3 + i);
    end
    comma_fill = 4'd7;
    for (int i = 0; i < 4; i++)
      if (comma_at[i])
        comma_fill = 4'(7 + i);
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      fill <= '0;
      code_valid <= 1'b0;
      comma_held <= 1'b0;
      comma_aligned <= 1'b0;
      comma_misaligned <= 1'b0;
      realigned <= 1'b0;
    end else begin
      history <= shifted[12:0];
      comma_held <= |(comma_at & ~comma_expected);
      comma_fill_held <= comma_fill;
      comma_aligned <= |(comma_at & comma_expected);
      comma_misaligned <= |(comma_at & ~comma_expected) && !realign;
      realigned <= jump;
      code_valid <= fill_aligned >= 4'd10;
      case (fill_aligned)
        4'd10: code <= shifted[9:0];
        4'd11: code <= shifted[10:1];
        4'd12: code <= shifted[11:2];
        4'd13: code <= shifted[12:3];
        default: code <= shifted[13:4];
      endcase
      fill <= (fill_aligned >= 4'd10) ? fill_aligned - 4'd10 : fill_aligned;
    end
  end

endmodule

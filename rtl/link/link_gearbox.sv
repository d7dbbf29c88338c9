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
  logic [3:0]  fill_shifted;
  logic [3:0]  fill_aligned;
  logic [3:0]  comma_at;
  logic        comma_found;
  logic [3:0]  comma_fill;
  logic        comma_held;
  logic [3:0]  comma_fill_held;

  assign shifted = {history, bits[0], bits[1], bits[2], bits[3]};
  assign fill_shifted = fill + 4'd4;

  // a misaligned comma found in one cycle is applied in the next, four bits further up the
  // buffer, which keeps every bit of the character it starts
  always_comb begin
    comma_at = '0;
    for (int i = 0; i < 4; i++) begin
      if (shifted[6 + i -: 7] == 7'b0011111 || shifted[6 + i -: 7] == 7'b1100000)
        comma_at[i] = 1'b1;
    end
    comma_found = |comma_at;
    comma_fill = 4'd7;
    for (int i = 0; i < 4; i++)
      if (comma_at[i])
        comma_fill = 4'(7 + i);
    fill_aligned = (realign && comma_held) ? comma_fill_held + 4'd4 : fill_shifted;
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
      comma_held <= comma_found && comma_fill != fill_aligned;
      comma_fill_held <= comma_fill;
      comma_aligned <= comma_found && comma_fill == fill_aligned;
      comma_misaligned <= comma_found && comma_fill != fill_aligned && !realign;
      realigned <= realign && comma_held;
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

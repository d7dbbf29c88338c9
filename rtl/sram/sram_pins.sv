module sram_pins (
  input  logic        clock,
  input  logic        clock_shifted,

  input  logic [18:0] pad_address,
  input  logic        pad_ce_n,
  input  logic        pad_we_n,
  input  logic        pad_oe_n,
  input  logic [35:0] pad_data_out,
  input  logic        pad_data_off,
  output logic [35:0] pad_data_in,

  output logic [18:0] sram_address,
  output logic        sram_clock,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_oe_n,
  inout  wire  [35:0] sram_data
);

  // every pin has its register in the i/o cell
  for (genvar i = 0; i < 19; i++) begin : address
    OFS1P3DX register (.D(pad_address[i]), .SP(1'b1), .SCLK(clock), .CD(1'b0), .Q(sram_address[i]));
  end

  OFS1P3DX ce_register (.D(pad_ce_n), .SP(1'b1), .SCLK(clock), .CD(1'b0), .Q(sram_ce_n));
  OFS1P3DX we_register (.D(pad_we_n), .SP(1'b1), .SCLK(clock), .CD(1'b0), .Q(sram_we_n));
  OFS1P3DX oe_register (.D(pad_oe_n), .SP(1'b1), .SCLK(clock), .CD(1'b0), .Q(sram_oe_n));

  for (genvar i = 0; i < 36; i++) begin : data
    logic out_q;
    logic off_q;
    logic in_raw;

    OFS1P3DX out_register (.D(pad_data_out[i]), .SP(1'b1), .SCLK(clock), .CD(1'b0), .Q(out_q));
    OFS1P3DX off_register (.D(pad_data_off), .SP(1'b1), .SCLK(clock), .CD(1'b0), .Q(off_q));
    TRELLIS_IO #(.DIR("BIDIR")) buffer (.B(sram_data[i]), .I(out_q), .T(off_q), .O(in_raw));
    IFS1P3DX in_register (.D(in_raw), .SP(1'b1), .SCLK(clock), .CD(1'b0), .Q(pad_data_in[i]));
  end

  // The shifted copy of the sram clock goes only to the pin. It must lead by 2.5 ns, so
  // that the device takes each word on the edge after the one that launched it; the
  // read latency of the histogram banks counts on this.
  ODDRX1F clock_out (.SCLK(clock_shifted), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sram_clock));

endmodule

module sram_interface (
  input  logic        clock,
  input  logic        clock_shifted,
  input  logic        reset,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [18:0] access_address,
  input  logic [35:0] access_data,
  output logic [35:0] read_data,

  output logic [18:0] sram_address,
  output logic        sram_clock,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_oe_n,
  inout  wire  [35:0] sram_data
);

  logic [18:0] pad_address;
  logic        pad_ce_n;
  logic        pad_we_n;
  logic        pad_oe_n;
  logic [35:0] pad_data_out;
  logic        pad_data_off;
  logic [35:0] pad_data_in;

  sram_port port (
    .clock, .reset,
    .access_valid, .access_write, .access_address, .access_data, .read_data,
    .pad_address, .pad_ce_n, .pad_we_n, .pad_oe_n, .pad_data_out, .pad_data_off, .pad_data_in
  );

  sram_pins pins (
    .clock, .clock_shifted,
    .pad_address, .pad_ce_n, .pad_we_n, .pad_oe_n, .pad_data_out, .pad_data_off, .pad_data_in,
    .sram_address, .sram_clock, .sram_ce_n, .sram_we_n, .sram_oe_n, .sram_data
  );

endmodule

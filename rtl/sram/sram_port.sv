module sram_port (
  input  logic        clock,
  input  logic        reset,

  // access register of the bank side: address, then data two cycles later for a write
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [18:0] access_address,
  input  logic [35:0] access_data,
  output logic [35:0] read_data,

  // d inputs of the output registers, and the input registers' outputs
  output logic [18:0] pad_address,
  output logic        pad_ce_n,
  output logic        pad_we_n,
  output logic        pad_oe_n,
  output logic [35:0] pad_data_out,
  output logic        pad_data_off,
  input  logic [35:0] pad_data_in
);

  logic        write_first;
  logic [35:0] data_first;
  logic        write_second;
  logic [35:0] data_second;

  // the device takes write data two clocks after the address
  always_ff @(posedge clock) begin
    write_first <= access_valid && access_write && !reset;
    data_first <= access_data;
    write_second <= write_first && !reset;
    data_second <= data_first;
  end

  assign pad_address = access_address;
  assign pad_ce_n = reset || !access_valid;
  assign pad_we_n = reset || !(access_valid && access_write);
  assign pad_oe_n = reset;
  assign pad_data_out = data_second;
  assign pad_data_off = reset || !write_second;

  // the input registers sample on the sram clock; this register moves the data into the fabric
  always_ff @(posedge clock)
    read_data <= pad_data_in;

endmodule

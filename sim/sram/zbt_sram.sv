`timescale 1ps/1ps
// Pipelined ZBT (NoBL) synchronous SRAM, 512K x 36, with clock enable and byte
// writes tied active. Define ZBT_SRAM_SPARSE to hold the words in an
// associative array where the simulator supports one.
module zbt_sram #(
  parameter int ADDRESS_BITS = 19,
  parameter int WIDTH = 36,
  // ps after the clock: previous data held, new data valid
  parameter int OUTPUT_HOLD = 1500,
  parameter int CLOCK_TO_OUTPUT = 3500
) (
  input  wire                    clock,
  input  wire                    ce_n,
  input  wire                    we_n,
  input  wire                    oe_n,
  input  wire [ADDRESS_BITS-1:0] address,
  inout  wire [WIDTH-1:0]        data
);

`ifdef ZBT_SRAM_SPARSE
  logic [WIDTH-1:0] memory [int unsigned];
`else
  logic [WIDTH-1:0] memory [0:(1 << ADDRESS_BITS) - 1];
`endif

  // commands taken one, two and three clocks ago
  logic                    command_valid [3];
  logic                    command_write [3];
  logic [ADDRESS_BITS-1:0] command_address [3];

  logic [WIDTH-1:0]        output_data;
  logic                    output_drive;

  // reads of an address whose write data had not arrived when the read was taken;
  // the device returns the new data, but a controller should never depend on it
  int unsigned             coherence_reads = 0;
  int unsigned             reads = 0;
  int unsigned             writes = 0;

  assign data = (output_drive && !oe_n) ? output_data : {WIDTH{1'bz}};

  function automatic logic [WIDTH-1:0] fetch(input logic [ADDRESS_BITS-1:0] where);
`ifdef ZBT_SRAM_SPARSE
    if (memory.exists(32'(where)))
      return memory[32'(where)];
    return {WIDTH{1'bx}};
`else
    return memory[where];
`endif
  endfunction

  task automatic store(input logic [ADDRESS_BITS-1:0] where, input logic [WIDTH-1:0] value);
`ifdef ZBT_SRAM_SPARSE
    memory[32'(where)] = value;
`else
    memory[where] = value;
`endif
  endtask

  // read data of the command taken two clocks ago appears one clock after the one before
  task automatic present(input logic [WIDTH-1:0] value, input logic drive);
    #(OUTPUT_HOLD);
    output_data = {WIDTH{1'bx}};
    output_drive = drive;
    if (drive) begin
      #(CLOCK_TO_OUTPUT - OUTPUT_HOLD);
      output_data = value;
    end
  endtask

  initial begin
    output_drive = 1'b0;
    for (int i = 0; i < 3; i++)
      command_valid[i] = 1'b0;
  end

  always @(posedge clock) begin
    logic [WIDTH-1:0] value;
    logic             read_now;

    // the write whose address came two clocks ago takes its data now
    if (command_valid[1] && command_write[1]) begin
      store(command_address[1], data);
      writes++;
    end

    // the read taken one clock ago loads the output register now
    read_now = command_valid[0] && !command_write[0];
    value = read_now ? fetch(command_address[0]) : {WIDTH{1'bx}};
    if (read_now) begin
      reads++;
      for (int i = 1; i < 3; i++)
        if (command_valid[i] && command_write[i] && command_address[i] == command_address[0])
          coherence_reads++;
    end

    for (int i = 2; i > 0; i--) begin
      command_valid[i] = command_valid[i - 1];
      command_write[i] = command_write[i - 1];
      command_address[i] = command_address[i - 1];
    end
    command_valid[0] = !ce_n;
    command_write[0] = !we_n;
    command_address[0] = address;

    fork
      present(value, read_now);
    join_none
  end

endmodule

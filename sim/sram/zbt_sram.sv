`timescale 1ps/1ps
// Pipelined ZBT (NoBL) synchronous SRAM, 512K x 36, with clock enable and byte
// writes tied active. Define ZBT_SRAM_SPARSE to hold the words in an
// associative array where the simulator supports one.
module zbt_sram #(
  parameter int ADDRESS_BITS = 19,
  parameter int WIDTH = 36,
  // device figures of a 133 MHz part in ps, assumed: previous data held, new
  // data valid, and input setup and hold at the clock
  parameter int OUTPUT_HOLD = 1500,
  parameter int CLOCK_TO_OUTPUT = 4200,
  parameter int SETUP = 1500,
  parameter int HOLD = 500,
  // the FPGA side of a simulation has no pin delays, so the read data is moved
  // by the board round trip: clock-to-out of the clock pin and both flights, assumed
  parameter int ROUND_TRIP = 5250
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
  logic                    command_broken [3];
  logic [ADDRESS_BITS-1:0] command_address [3];

  logic [WIDTH-1:0]        output_data;
  logic                    output_drive;

  // reads of an address whose write data had not arrived when the read was taken;
  // the device returns the new data, but a controller should never depend on it
  int unsigned             coherence_reads = 0;
  int unsigned             reads = 0;
  int unsigned             writes = 0;

  // inputs that changed inside the setup or hold window of the clock; the command
  // or write data taken at that edge is stored and read back as unknown
  int unsigned             timing_violations = 0;
  realtime                 last_edge = -1.0e9;
  realtime                 enable_changed = -1.0e9;
  realtime                 command_changed = -1.0e9;
  realtime                 data_changed = -1.0e9;
  logic                    data_taken_now = 1'b0;

  // the last words read, at reads modulo 16, for testbenches that follow each read
  // to its destination
  logic [WIDTH-1:0]        read_history [16];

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

  task automatic violation(input string what);
    timing_violations++;
    if (timing_violations <= 10)
      $display("%0t zbt_sram %m: %s", $realtime, what);
  endtask

  // read data of the command taken two clocks ago appears one clock after the one before
  task automatic present(input logic [WIDTH-1:0] value, input logic drive);
    #(ROUND_TRIP + OUTPUT_HOLD);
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

  // hold checks after the edge; address and write enable count only while selected. Each
  // waits on an event control inside the process, because a sensitivity list whose signals
  // the body never reads is not an event in every simulator.
  always begin
    @(ce_n);
    enable_changed = $realtime;
    if ($realtime - last_edge < HOLD) begin
      violation("chip enable hold");
      command_broken[0] = 1'b1;
    end
  end

  always begin
    @(we_n or address);
    command_changed = $realtime;
    if (command_valid[0] && $realtime - last_edge < HOLD) begin
      violation("address or write enable hold");
      command_broken[0] = 1'b1;
    end
  end

  always begin
    @(data);
    data_changed = $realtime;
    if (data_taken_now && $realtime - last_edge < HOLD)
      violation("write data hold");
  end

  always @(posedge clock) begin
    logic [WIDTH-1:0] value;
    logic             read_now;
    logic             broken;

    last_edge = $realtime;
    broken = $realtime - enable_changed < SETUP || (!ce_n && $realtime - command_changed < SETUP);
    if (broken)
      violation("command setup");

    // the write whose address came two clocks ago takes its data now
    data_taken_now = command_valid[1] && command_write[1];
    if (data_taken_now) begin
      if ($realtime - data_changed < SETUP)
        violation("write data setup");
      store(command_address[1], command_broken[1] || $realtime - data_changed < SETUP ? {WIDTH{1'bx}} : data);
      writes++;
    end

    // the read taken one clock ago loads the output register now
    read_now = command_valid[0] && !command_write[0];
    value = read_now ? fetch(command_address[0]) : {WIDTH{1'bx}};
    if (read_now) begin
      if (command_broken[0])
        value = {WIDTH{1'bx}};
      read_history[reads % 16] = value;
      reads++;
      for (int i = 1; i < 3; i++)
        if (command_valid[i] && command_write[i] && command_address[i] == command_address[0])
          coherence_reads++;
    end

    for (int i = 2; i > 0; i--) begin
      command_valid[i] = command_valid[i - 1];
      command_write[i] = command_write[i - 1];
      command_broken[i] = command_broken[i - 1];
      command_address[i] = command_address[i - 1];
    end
    command_valid[0] = !ce_n;
    command_write[0] = !we_n;
    command_broken[0] = broken;
    command_address[0] = address;

    fork
      present(value, read_now);
    join_none
  end

endmodule

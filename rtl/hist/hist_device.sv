module hist_device
  import pet_pkg::*;
  import hist_pkg::*;
#(
  parameter logic PORT = 1'b0,
  parameter int   PAIRS = 88,
  parameter int   FIFO_LOG2 = 5
) (
  input  logic               clock,
  input  logic               reset,
  input  logic               keep_reset,

  // increment queue heads of the four banks
  input  logic [3:0]         queue_valid,
  input  hist_cmd_t          queue_command [4],
  output logic [3:0]         queue_pop,

  // clear or readout command from the core
  input  logic               command_valid,
  input  port_command_t      command,

  // readout data to the core
  output logic               fifo_valid,
  output readout_data_t      fifo_data,
  input  logic               fifo_ready,
  input  logic [FIFO_LOG2:0] fifo_count,
  input  logic               fifo_flushing,

  // SRAM port: the access register, and the read data from its retiming register
  output access_t            port_access,
  input  logic [35:0]        port_read_data,

  output logic [15:0]        half_states,
  output logic [3:0]         initialized,
  output logic               parity_error,
  output logic               protocol_error
);

  typedef struct packed {
    logic       valid;
    logic       readout;
    logic [1:0] bank;
    logic [3:0] chunk;
  } read_tag_t;

  logic [2:0]  phase;
  access_t     access [4];
  logic        readout_valid;
  logic [18:0] readout_address;
  logic        readout_taken;
  logic [3:0]  chunk_tag;
  read_tag_t   tag_pipe [READ_LATENCY - 1];
  logic [1:0]  slot_bank;
  read_tag_t   returning;
  access_t     selected;
  logic [35:0] return_data;
  logic [3:0]  bank_parity_error;
  logic [3:0]  increment_dropped;
  logic [3:0]  fence_refused;
  logic        clear_valid;

  // fixed slot schedule: the read slots of banks 0 to 3, then their write slots
  always_ff @(posedge clock)
    phase <= reset ? 3'd0 : phase + 3'd1;

  assign clear_valid = command_valid && command.clear;
  assign selected = access[slot_bank];
  assign returning = tag_pipe[READ_LATENCY - 2];

  for (genvar b = 0; b < 4; b++) begin : bank
    hist_bank #(.LOCAL(2'(b)), .PAIRS(PAIRS)) unit (
      .clock, .reset, .keep_reset,
      .return_next(phase == 3'(b + 7)),
      .read_slot(phase == {1'b0, 2'(b)}),
      .select_slot(phase == 3'(3 + b)),
      .write_slot(phase == {1'b1, 2'(b)}),
      .queue_valid(queue_valid[b]), .queue_command(queue_command[b]), .queue_pop(queue_pop[b]),
      .clear_valid, .clear_half(command.half), .clear_tag(command.frame_tag),
      .access(access[b]),
      .return_valid(returning.valid && !returning.readout && returning.bank == 2'(b)),
      .return_data,
      .half_states(half_states[4 * b +: 4]), .initialized(initialized[b]),
      .parity_error(bank_parity_error[b]), .increment_dropped(increment_dropped[b]),
      .fence_refused(fence_refused[b])
    );
  end

  hist_reader #(.PORT(PORT), .FIFO_LOG2(FIFO_LOG2)) reader (
    .clock, .reset,
    .command_valid, .command,
    .read_valid(readout_valid), .read_address(readout_address), .read_taken(readout_taken), .tag(chunk_tag),
    .return_valid(returning.valid && returning.readout),
    .return_tag(returning.chunk), .return_data,
    .fifo_valid, .fifo_data, .fifo_ready, .fifo_count, .fifo_flushing
  );

  // a slot that its bank leaves unused carries the next readout read
  assign readout_taken = readout_valid && !selected.valid && !reset;

  // the bank access registers hold the decisions of the previous slot; the port
  // access register takes the one of that slot's bank, and the read tags follow
  // the data through the port
  always_ff @(posedge clock) begin
    slot_bank <= phase[1:0];
    if (selected.valid) begin
      port_access <= selected;
      tag_pipe[0] <= {!selected.write, 1'b0, slot_bank, chunk_tag};
    end else begin
      port_access <= '0;
      port_access.valid <= readout_taken;
      port_access.address <= readout_address;
      tag_pipe[0] <= {readout_taken, 1'b1, slot_bank, chunk_tag};
    end
    for (int i = 1; i < READ_LATENCY - 1; i++)
      tag_pipe[i] <= tag_pipe[i - 1];
    return_data <= port_read_data;

    if (reset) begin
      port_access.valid <= 1'b0;
      for (int i = 0; i < READ_LATENCY - 1; i++)
        tag_pipe[i] <= '0;
    end
  end

  always_ff @(posedge clock) begin
    parity_error <= |bank_parity_error;
    protocol_error <= |increment_dropped || |fence_refused;
  end

endmodule

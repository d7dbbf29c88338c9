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

  logic [3:0]  phase;
  logic [1:0]  round;
  logic        group_write;
  logic        read_group_slot;
  logic [3:0]  increment_waiting;
  logic        clearing;
  logic [5:0]  rounds_waited;
  logic        read_round;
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
  logic [35:0] read_delay [RETURN_DELAY];
  logic [3:0]  bank_parity_error;
  logic [3:0]  increment_dropped;
  logic [3:0]  fence_refused;
  logic        clear_valid;

  // fixed slot schedule: the read slots of banks 0 to 3, a spare, their write slots and a
  // second spare; each spare goes to one bank in turn
  always_ff @(posedge clock) begin
    phase <= (phase == 4'(ROUND - 1)) ? 4'd0 : phase + 4'd1;
    if (phase == 4'(ROUND - 1))
      round <= round + 2'd1;
    if (reset) begin
      phase <= 4'd0;
      round <= 2'd0;
    end
  end

  // The read slots of a round and the spares on either side of them carry writes only
  // when no increment and no readout read is waiting. Reads and writes are then always
  // apart by an unused spare, which keeps the data bus from being driven from both ends.
  // During a clear, increments wait up to 63 rounds until every bank has one, so that
  // few rounds give their read slots and spares to reads. Once the wait has run out,
  // every round reads until the queue heads are empty.
  always_comb begin
    clearing = 1'b0;
    for (int b = 0; b < 4; b++)
      clearing |= !initialized[b] || half_states[4 * b +: 2] == HALF_CLEARING
                  || half_states[4 * b + 2 +: 2] == HALF_CLEARING;
    read_round = readout_valid
                 || (|increment_waiting && (!clearing || &rounds_waited || &increment_waiting));
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      group_write <= 1'b0;
      rounds_waited <= '0;
    end else if (phase == 4'(SPARE_SECOND - 1)) begin
      group_write <= !read_round;
      if (!(|increment_waiting))
        rounds_waited <= '0;
      else if (!(&rounds_waited))
        rounds_waited <= rounds_waited + 6'd1;
    end
  end

  assign clear_valid = command_valid && command.clear;
  assign selected = access[slot_bank];
  assign returning = tag_pipe[READ_LATENCY - 2];

  for (genvar b = 0; b < 4; b++) begin : bank
    hist_bank #(.LOCAL(2'(b)), .PAIRS(PAIRS)) unit (
      .clock, .reset, .keep_reset,
      .return_next(phase == 4'((b + ROUND - 1) % ROUND)),
      .read_slot(phase == 4'(b)),
      .select_slot(phase == 4'(WRITE_PHASE - 1 + b)),
      .write_slot(phase == 4'(WRITE_PHASE + b)),
      .spare_slot((phase == 4'(SPARE_FIRST) && round == 2'(b))
                  || (phase == 4'(SPARE_SECOND) && round + 2'd2 == 2'(b))),
      .group_write,
      .queue_valid(queue_valid[b]), .queue_command(queue_command[b]), .queue_pop(queue_pop[b]),
      .increment_waiting(increment_waiting[b]),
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

  // a read slot that its bank leaves unused carries the next readout read
  assign readout_taken = readout_valid && !selected.valid && read_group_slot && !reset;

  // the bank access registers hold the decisions of the previous slot; the port
  // access register takes the one of that slot's bank, and the read tags follow
  // the data through the port
  always_ff @(posedge clock) begin
    read_group_slot <= phase < 4'(SPARE_FIRST) && !group_write;
    if (phase < 4'(SPARE_FIRST))
      slot_bank <= phase[1:0];
    else if (phase == 4'(SPARE_FIRST))
      slot_bank <= round;
    else if (phase == 4'(SPARE_SECOND))
      slot_bank <= round + 2'd2;
    else
      slot_bank <= 2'(phase - 4'(WRITE_PHASE));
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
    read_delay[0] <= port_read_data;
    for (int i = 1; i < RETURN_DELAY; i++)
      read_delay[i] <= read_delay[i - 1];
    return_data <= read_delay[RETURN_DELAY - 1];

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

module listmode_lane_fifo #(
  parameter int LANES = 4,
  parameter int WIDTH = 57,
  parameter int DEPTH_LOG2 = 7
) (
  input  logic                         write_clock,
  input  logic                         write_reset,
  input  logic [LANES-1:0]             write_valid,
  output logic [LANES-1:0]             write_ready,
  input  logic [WIDTH-1:0]             write_data,
  output logic                         write_clearing,

  input  logic                         read_clock,
  input  logic                         read_reset,
  output logic [LANES-1:0]             read_valid,
  input  logic [LANES-1:0]             read_ready,
  output logic [LANES-1:0][WIDTH-1:0]  read_data
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int POINTER_BITS = DEPTH_LOG2 + 1;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // A side stops (no transfers, output registers empty, the other side's pointer ignored) as
  // soon as either reset is seen. The side whose own reset it is keeps its pointers for
  // RESET_HOLD of its cycles before zeroing them, so the jump to zero, which is not a Gray step,
  // only reaches the other side after that side has stopped through its reset synchronizer.
  // The side that sees the other reset zeroes at once, because that side is in reset.
  localparam int RESET_HOLD = 8;

  logic read_reset_seen;
  logic write_reset_seen;
  logic write_stop;
  logic read_stop;
  logic write_zero;
  logic read_zero;
  /* verilator lint_off PROCASSINIT */
  logic [$clog2(RESET_HOLD)-1:0] write_held = '0;
  logic [$clog2(RESET_HOLD)-1:0] read_held = '0;
  /* verilator lint_on PROCASSINIT */

  sync_bits #(.WIDTH(1)) read_reset_sync (
    .clock(write_clock), .reset(1'b0), .data_in(read_reset), .data_out(read_reset_seen));

  sync_bits #(.WIDTH(1)) write_reset_sync (
    .clock(read_clock), .reset(1'b0), .data_in(write_reset), .data_out(write_reset_seen));

  always_ff @(posedge write_clock)
    if (!write_reset) write_held <= '0;
    else if (!(&write_held)) write_held <= write_held + 1'b1;

  always_ff @(posedge read_clock)
    if (!read_reset) read_held <= '0;
    else if (!(&read_held)) read_held <= read_held + 1'b1;

  assign write_stop = write_reset || read_reset_seen;
  assign read_stop = read_reset || write_reset_seen;
  assign write_zero = (write_reset && &write_held) || read_reset_seen;
  assign read_zero = (read_reset && &read_held) || write_reset_seen;
  assign write_clearing = write_stop;

  // storage, one region of 2^DEPTH_LOG2 words per lane
  logic [WIDTH-1:0]                  storage [LANES << DEPTH_LOG2];
  logic [LANE_BITS+DEPTH_LOG2-1:0]   storage_write_address;
  logic                              storage_write;
  logic [LANE_BITS+DEPTH_LOG2-1:0]   storage_read_address;
  logic [WIDTH-1:0]                  storage_read_data;

  always_ff @(posedge write_clock)
    if (storage_write)
      storage[storage_write_address] <= write_data;

  // The block RAM is mapped without its output register, and its clock-to-output leaves
  // little of a lane cycle. The word therefore passes one more register next to the RAM.
  logic [WIDTH-1:0] storage_word;

  always_ff @(posedge read_clock) begin
    storage_read_data <= storage[storage_read_address];
    storage_word <= storage_read_data;
  end

  // pointers, in Gray code across the clocks
  logic [POINTER_BITS-1:0]       write_pointer [LANES];
  logic [POINTER_BITS-1:0]       write_gray [LANES];
  logic [POINTER_BITS-1:0]       read_pointer [LANES];
  logic [POINTER_BITS-1:0]       read_gray [LANES];
  logic [POINTER_BITS-1:0]       read_gray_at_write [LANES];
  logic [POINTER_BITS-1:0]       write_gray_at_read [LANES];
  logic [LANES*POINTER_BITS-1:0] read_gray_bits;
  logic [LANES*POINTER_BITS-1:0] write_gray_bits;
  logic [LANES*POINTER_BITS-1:0] read_gray_bits_at_write;
  logic [LANES*POINTER_BITS-1:0] write_gray_bits_at_read;

  for (genvar lane = 0; lane < LANES; lane++) begin : pointer_bits
    assign read_gray_bits[lane * POINTER_BITS +: POINTER_BITS] = read_gray[lane];
    assign write_gray_bits[lane * POINTER_BITS +: POINTER_BITS] = write_gray[lane];
    assign read_gray_at_write[lane] = read_gray_bits_at_write[lane * POINTER_BITS +: POINTER_BITS];
    assign write_gray_at_read[lane] = write_gray_bits_at_read[lane * POINTER_BITS +: POINTER_BITS];
  end

  sync_bits #(.WIDTH(LANES * POINTER_BITS)) read_pointer_sync (
    .clock(write_clock), .reset(write_stop), .data_in(read_gray_bits), .data_out(read_gray_bits_at_write));

  sync_bits #(.WIDTH(LANES * POINTER_BITS)) write_pointer_sync (
    .clock(read_clock), .reset(read_stop), .data_in(write_gray_bits), .data_out(write_gray_bits_at_read));

  // write side; a lane is full when its Gray pointer leads the read pointer by the depth.
  // A word offered in the cycle the stop begins is lost with the rest.
  localparam logic [POINTER_BITS-1:0] FULL_FLIP = POINTER_BITS'(2'b11) << (POINTER_BITS - 2);

  logic [LANE_BITS-1:0]    lane_written;
  logic [POINTER_BITS-1:0] written_pointer;

  // ready is registered from the pointer as it will be after this cycle's write, so it may
  // hold a lane full for a cycle longer than needed
  always_ff @(posedge write_clock)
    for (int lane = 0; lane < LANES; lane++)
      write_ready[lane] <= !write_stop
                           && ((write_valid[lane] && write_ready[lane]) ? to_gray(write_pointer[lane] + 1'b1)
                                                                         : write_gray[lane])
                              != (read_gray_at_write[lane] ^ FULL_FLIP);

  always_comb begin
    lane_written = '0;
    for (int lane = 0; lane < LANES; lane++)
      if (write_valid[lane])
        lane_written = LANE_BITS'(lane);
    written_pointer = write_pointer[lane_written];
    storage_write = |(write_valid & write_ready) && !write_stop;
    storage_write_address = {lane_written, written_pointer[DEPTH_LOG2-1:0]};
  end

  always_ff @(posedge write_clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (write_zero) begin
        write_pointer[lane] <= '0;
        write_gray[lane] <= '0;
      end else if (write_valid[lane] && write_ready[lane] && !write_stop) begin
        write_pointer[lane] <= write_pointer[lane] + 1'b1;
        write_gray[lane] <= to_gray(write_pointer[lane] + 1'b1);
      end
    end
  end

  // read side: one shared read port visits the lanes in turn and refills an empty output
  // register, so a lane waits at most LANES + 2 cycles for its next word, against the 12
  // cycles of the five characters of an event. A lane is visited again only after its
  // fetch has landed.
  logic [LANE_BITS-1:0] visit;
  logic [LANES-1:0]     has_words;
  logic                 fetch;
  logic                 fetch_issued;
  logic [LANE_BITS-1:0] fetch_lane;
  logic                 fetched;
  logic [LANE_BITS-1:0] fetched_lane;

  logic [POINTER_BITS-1:0] visited_pointer;
  logic [LANES-1:0]        fetch_taken;

  // the emptiness test is registered; it may lag a fetch by two cycles, but a lane is
  // visited again only LANES cycles later
  always_ff @(posedge read_clock)
    for (int lane = 0; lane < LANES; lane++)
      has_words[lane] <= !read_stop && read_gray[lane] != write_gray_at_read[lane];

  always_comb begin
    fetch = !read_stop && has_words[visit] && !read_valid[visit];
    visited_pointer = read_pointer[visit];
    storage_read_address = {visit, visited_pointer[DEPTH_LOG2-1:0]};
  end

  always_ff @(posedge read_clock) begin
    if (read_stop) begin
      visit <= '0;
      fetch_issued <= 1'b0;
      fetched <= 1'b0;
      read_valid <= '0;
    end else begin
      visit <= visit + 1'b1;
      fetch_issued <= fetch;
      fetch_lane <= visit;
      fetched <= fetch_issued;
      fetched_lane <= fetch_lane;
      for (int lane = 0; lane < LANES; lane++) begin
        if (fetched && fetched_lane == LANE_BITS'(lane))
          read_valid[lane] <= 1'b1;
        else if (read_ready[lane])
          read_valid[lane] <= 1'b0;
      end
    end

    if (read_zero) begin
      for (int lane = 0; lane < LANES; lane++) begin
        read_pointer[lane] <= '0;
        read_gray[lane] <= '0;
      end
    end else begin
      // A lane's pointer moves in the cycle after its fetch, from a register beside it. The
      // lane is visited again only LANES cycles later, so its next fetch reads the moved
      // pointer, and the other side only sees the lane a cycle fuller.
      for (int lane = 0; lane < LANES; lane++)
        if (fetch_taken[lane]) begin
          read_pointer[lane] <= read_pointer[lane] + 1'b1;
          read_gray[lane] <= to_gray(read_pointer[lane] + 1'b1);
        end
    end

    for (int lane = 0; lane < LANES; lane++)
      fetch_taken[lane] <= fetch && visit == LANE_BITS'(lane);

    for (int lane = 0; lane < LANES; lane++)
      if (fetched && fetched_lane == LANE_BITS'(lane))
        read_data[lane] <= storage_word;
  end

endmodule

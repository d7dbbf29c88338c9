module async_fifo #(
  parameter int WIDTH = 72,
  parameter int DEPTH_LOG2 = 8,
  parameter int SPLIT = 1
) (
  input  logic                write_clock,
  input  logic                write_reset,
  input  logic                write_valid,
  output logic                write_ready,
  input  logic [WIDTH-1:0]    write_data,
  output logic [DEPTH_LOG2:0] write_count,
  output logic                write_flushing,
  output logic                write_peer_reset,
  output logic                write_flushing_next,

  input  logic                read_clock,
  input  logic                read_reset,
  output logic                read_valid,
  input  logic                read_ready,
  input  logic                read_pause,
  output logic [WIDTH-1:0]    read_data,
  output logic                read_flushing,
  output logic                read_peer_reset
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int WORD = WIDTH / SPLIT;
  localparam int WORDS = DEPTH * SPLIT;
  localparam int ADDRESS_BITS = $clog2(WORDS);
  localparam int PART_BITS = (SPLIT > 1) ? $clog2(SPLIT) : 1;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] gray);
    logic [DEPTH_LOG2:0] value;
    value[DEPTH_LOG2] = gray[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--)
      value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  function automatic logic [ADDRESS_BITS-1:0] word_address(input logic [DEPTH_LOG2-1:0] slot,
                                                           input logic [PART_BITS-1:0] part);
    return ADDRESS_BITS'(32'(slot) * SPLIT + 32'(part));
  endfunction

  // storage, one EBR for 256 x 72 with SPLIT = 2
  logic [WORD-1:0]         storage [WORDS];
  logic                    storage_write;
  logic [ADDRESS_BITS-1:0] storage_write_address;
  logic [WORD-1:0]         storage_write_data;
  logic                    storage_read;
  logic [ADDRESS_BITS-1:0] storage_read_address;
  logic [WORD-1:0]         storage_read_data;

  always_ff @(posedge write_clock) begin
    if (storage_write)
      storage[storage_write_address] <= storage_write_data;
  end

  always_ff @(posedge read_clock) begin
    if (storage_read)
      storage_read_data <= storage[storage_read_address];
  end

  // flush handshake signals, each launched from a register
  logic                write_flag;
  logic                write_reset_flag;
  logic                read_request;
  logic                read_acknowledge;
  logic                read_request_sync;
  logic                read_acknowledge_sync;
  logic                write_flag_sync;
  logic                write_reset_flag_sync;
  logic [DEPTH_LOG2:0] write_pointer;
  logic [DEPTH_LOG2:0] write_gray;
  logic [DEPTH_LOG2:0] read_gray;
  logic [DEPTH_LOG2:0] read_gray_at_write;
  logic [DEPTH_LOG2:0] write_gray_at_read;

  // the flag synchronizers run through either reset, so a flush can complete while both sides are held
  sync_bits #(.WIDTH(2)) write_side_flags (
    .clock(write_clock), .reset(1'b0),
    .data_in({read_request, read_acknowledge}),
    .data_out({read_request_sync, read_acknowledge_sync}));

  sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) write_side_pointer (
    .clock(write_clock), .reset(write_reset),
    .data_in(read_gray), .data_out(read_gray_at_write));

  sync_bits #(.WIDTH(2)) read_side_flags (
    .clock(read_clock), .reset(1'b0),
    .data_in({write_flag, write_reset_flag}),
    .data_out({write_flag_sync, write_reset_flag_sync}));

  sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) read_side_pointer (
    .clock(read_clock), .reset(read_reset),
    .data_in(write_gray), .data_out(write_gray_at_read));

  // write side
  typedef enum logic [1:0] {
    WRITE_RUN,
    WRITE_FLUSH,
    WRITE_DRAIN
  } write_state_e;

  write_state_e         write_state;
  write_state_e         write_state_next;
  logic [PART_BITS-1:0] write_part;
  logic                 write_last;
  logic                 write_open;
  logic                 write_room;
  logic                 write_store;
  logic [DEPTH_LOG2:0]  write_used;

  // a split item goes in part by part over SPLIT cycles and is accepted with its last part,
  // so the writer holds it as the valid-ready rule requires and no copy is kept here
  // the read pointer and the fill level are registered; both lag by a cycle, which only ever
  // makes the FIFO look fuller than it is
  // the level counts the item accepted in this cycle too; the registers' difference comes
  // first, so the accept signal meets only the last adder
  logic [DEPTH_LOG2:0]  read_pointer_at_write;
  logic [DEPTH_LOG2:0]  write_held;

  assign write_held = write_pointer - read_pointer_at_write;
  assign write_used = write_held + (DEPTH_LOG2 + 1)'(write_store && write_last);

  // the room is registered from the next state and the next level; a flush request that arrives
  // in the cycle after it still lets one part in, which the flush then discards
  always_ff @(posedge write_clock) begin
    read_pointer_at_write <= from_gray(read_gray_at_write);
    write_open <= write_state_next == WRITE_RUN && !read_request_sync && !write_held[DEPTH_LOG2]
               && !(write_held == (DEPTH_LOG2 + 1)'(DEPTH - 1) && write_store && write_last);
    write_count <= write_flushing ? '0 : write_used;
  end
  assign write_flushing = write_reset || (write_state != WRITE_RUN);
  assign write_peer_reset = read_request_sync;
  // the flushing flag of the next cycle, less a write reset that may arrive then
  assign write_flushing_next = write_state_next != WRITE_RUN;
  assign write_last = 32'(write_part) == SPLIT - 1;
  assign write_room = write_open && !write_reset;
  assign write_ready = write_room && write_last;
  assign write_store = write_valid && write_room;

  always_comb begin
    storage_write = write_store;
    storage_write_address = word_address(write_pointer[DEPTH_LOG2-1:0], write_part);
    storage_write_data = write_data[WORD-1:0];
    for (int p = 1; p < SPLIT; p++)
      if (32'(write_part) == p)
        storage_write_data = write_data[p * WORD +: WORD];
  end

  // the pointer is cleared only once the read side acknowledges, and the flag drops a cycle later,
  // so the read side never compares against a pointer that moved under it; the cleared pointer
  // is seen a cycle late, which only lengthens the flush
  logic write_cleared;

  always_ff @(posedge write_clock)
    write_cleared <= write_pointer == '0 && write_gray == '0;

  always_comb begin
    write_state_next = write_state;
    if (write_reset) begin
      write_state_next = WRITE_FLUSH;
    end else begin
      case (write_state)
        WRITE_RUN:
          if (read_request_sync)
            write_state_next = WRITE_FLUSH;
        WRITE_FLUSH:
          if (read_acknowledge_sync && !read_request_sync && write_cleared)
            write_state_next = WRITE_DRAIN;
        default:
          if (read_request_sync)
            write_state_next = WRITE_FLUSH;
          else if (!read_acknowledge_sync)
            write_state_next = WRITE_RUN;
      endcase
    end
  end

  always_ff @(posedge write_clock) begin
    write_state <= write_state_next;
    if (write_state_next == WRITE_FLUSH)
      write_flag <= 1'b1;
    else if (write_state == WRITE_FLUSH)
      write_flag <= 1'b0;
    if (write_reset)
      write_reset_flag <= 1'b1;
    else if (write_state == WRITE_FLUSH && write_state_next == WRITE_DRAIN)
      write_reset_flag <= 1'b0;

    if (write_reset || write_state == WRITE_FLUSH) begin
      write_part <= '0;
      if (read_acknowledge_sync) begin
        write_pointer <= '0;
        write_gray <= '0;
      end
    end else if (write_store) begin
      if (write_last) begin
        write_part <= '0;
        write_pointer <= write_pointer + 1'b1;
        write_gray <= to_gray(write_pointer + 1'b1);
      end else begin
        write_part <= write_part + 1'b1;
      end
    end
  end

  // read side
  logic             read_empty;
  logic             output_valid;
  logic             read_load;
  logic [WIDTH-1:0] read_next;

  assign read_flushing = read_reset || read_request || write_flag_sync || read_acknowledge;
  assign read_peer_reset = write_reset_flag_sync;
  // an item already presented stays until taken, even across a flush caused by the write side
  assign read_valid = output_valid && !read_reset;

  always_ff @(posedge read_clock) begin
    if (read_reset)
      read_data <= '0;
    else if (read_load)
      read_data <= read_next;
  end

  always_ff @(posedge read_clock) begin
    if (read_reset)
      read_request <= 1'b1;
    else if (write_flag_sync)
      read_request <= 1'b0;
    read_acknowledge <= write_flag_sync;
  end

  // the empty flag is registered; it compares against the write pointer of the cycle before,
  // which only ever makes the FIFO look emptier than it is
  generate
    if (SPLIT == 1) begin : read_pipelined
      logic                fetched_valid;
      logic                fetched_move;
      logic                fetch;
      logic [DEPTH_LOG2-1:0] read_slot;
      logic [DEPTH_LOG2:0] read_pointer_next;
      logic [DEPTH_LOG2:0] read_gray_next;

      // a fetch moves the pointer, so the flag for the next cycle compares the pointer after it
      always_ff @(posedge read_clock)
        read_empty <= fetch ? read_gray_next == write_gray_at_read : read_gray == write_gray_at_read;

      assign fetched_move = fetched_valid && (!output_valid || read_ready);
      assign fetch = !read_flushing && !read_pause && !read_empty && (!fetched_valid || fetched_move);
      assign storage_read = fetch;
      assign storage_read_address = word_address(read_slot, '0);
      assign read_load = fetched_move && !read_flushing;
      assign read_next = storage_read_data;

      always_ff @(posedge read_clock) begin
        if (read_flushing) begin
          fetched_valid <= 1'b0;
          if (read_reset || read_ready)
            output_valid <= 1'b0;
          if (write_flag_sync) begin
            read_slot <= '0;
            read_gray <= '0;
            read_pointer_next <= (DEPTH_LOG2 + 1)'(1);
            read_gray_next <= (DEPTH_LOG2 + 1)'(1);
          end
        end else begin
          if (fetch) begin
            read_slot <= read_pointer_next[DEPTH_LOG2-1:0];
            read_gray <= read_gray_next;
            read_pointer_next <= read_pointer_next + 1'b1;
            read_gray_next <= to_gray(read_pointer_next + 1'b1);
          end
          fetched_valid <= fetch || (fetched_valid && !fetched_move);
          if (fetched_move) begin
            output_valid <= 1'b1;
          end else if (read_ready) begin
            output_valid <= 1'b0;
          end
        end
      end
    end else begin : read_assembled
      logic [DEPTH_LOG2:0]    read_pointer;
      logic                   fetch_active;
      logic [PART_BITS-1:0]   fetch_part;
      logic                   arrive_valid;
      logic                   arrive_last;
      logic [WIDTH-WORD-1:0]  assembly;
      logic                   start;

      // a pointer move is followed by at least one cycle without a start, so the flag never
      // answers for a pointer that has moved since
      always_ff @(posedge read_clock)
        read_empty <= read_gray == write_gray_at_read;

      assign start = !read_flushing && !read_pause && !read_empty && !fetch_active && !arrive_valid
                     && (!output_valid || read_ready);
      assign storage_read = start || fetch_active;
      assign storage_read_address = word_address(read_pointer[DEPTH_LOG2-1:0], fetch_active ? fetch_part : '0);
      assign read_load = arrive_valid && arrive_last && !read_flushing;
      assign read_next = {storage_read_data, assembly};

      always_ff @(posedge read_clock) begin
        if (read_flushing) begin
          fetch_active <= 1'b0;
          arrive_valid <= 1'b0;
          arrive_last <= 1'b0;
          if (read_reset || read_ready)
            output_valid <= 1'b0;
          if (write_flag_sync) begin
            read_pointer <= '0;
            read_gray <= '0;
          end
        end else begin
          arrive_valid <= storage_read;
          arrive_last <= fetch_active && 32'(fetch_part) == SPLIT - 1;
          if (start) begin
            fetch_active <= 1'b1;
            fetch_part <= PART_BITS'(1);
          end else if (fetch_active) begin
            fetch_part <= fetch_part + 1'b1;
            if (32'(fetch_part) == SPLIT - 1) begin
              fetch_active <= 1'b0;
              read_pointer <= read_pointer + 1'b1;
              read_gray <= to_gray(read_pointer + 1'b1);
            end
          end

          if (arrive_valid && !arrive_last)
            assembly <= (WIDTH - WORD)'({storage_read_data, assembly} >> WORD);

          if (arrive_valid && arrive_last) begin
            output_valid <= 1'b1;
          end else if (read_ready) begin
            output_valid <= 1'b0;
          end
        end
      end
    end
  endgenerate

endmodule

module listmode_fifo #(
  parameter int WIDTH = 40,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                clock,
  input  logic                reset,

  input  logic                write_valid,
  output logic                write_ready,
  input  logic [WIDTH-1:0]    write_data,

  output logic                read_valid,
  input  logic                read_ready,
  output logic [WIDTH-1:0]    read_data,

  output logic [DEPTH_LOG2:0] stored
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0]    storage [DEPTH];
  logic [DEPTH_LOG2:0] write_pointer;
  logic [DEPTH_LOG2:0] read_pointer;
  logic [DEPTH_LOG2:0] in_storage;
  logic                fetch;
  logic                full;
  logic                write;

  // the output register is the memory's read register, so the queue holds DEPTH + 1 words
  assign in_storage  = write_pointer - read_pointer;
  assign write_ready = !reset && !full;

  // The count test repeats full, but it shows synthesis that a write never meets the read of
  // the same word, so no collision bypass is built around the block RAM.
  assign write = write_valid && write_ready && in_storage != (DEPTH_LOG2 + 1)'(DEPTH);
  assign fetch       = in_storage != '0 && (!read_valid || read_ready);
  assign stored      = in_storage + (DEPTH_LOG2 + 1)'(read_valid);

  always_ff @(posedge clock)
    if (write)
      storage[write_pointer[DEPTH_LOG2-1:0]] <= write_data;

  always_ff @(posedge clock)
    if (fetch)
      read_data <= storage[read_pointer[DEPTH_LOG2-1:0]];

  // full follows the count of the next cycle, so write_ready comes from a register
  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      read_valid    <= 1'b0;
      full          <= 1'b0;
    end else begin
      if (write) write_pointer <= write_pointer + 1'b1;
      if (fetch) read_pointer <= read_pointer + 1'b1;
      read_valid <= fetch || (read_valid && !read_ready);
      case ({write, fetch})
        2'b10:   full <= in_storage == (DEPTH_LOG2 + 1)'(DEPTH - 1);
        2'b01:   full <= in_storage == (DEPTH_LOG2 + 1)'(DEPTH + 1);
        default: full <= in_storage == (DEPTH_LOG2 + 1)'(DEPTH);
      endcase
    end
  end

endmodule

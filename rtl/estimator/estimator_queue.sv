module estimator_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             clock,
  input  logic             reset,
  input  logic             flush,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             has_room,
  output logic             room_next,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0]      memory [0:(1 << DEPTH_LOG2)-1];
  logic [DEPTH_LOG2-1:0] write_pointer;
  logic [DEPTH_LOG2-1:0] read_pointer;
  logic [DEPTH_LOG2:0]   count;
  logic [DEPTH_LOG2:0]   count_kept;
  logic [DEPTH_LOG2:0]   count_grown;
  logic                  push;
  logic                  pop;

  assign push = in_valid && has_room;
  assign pop = out_valid && out_ready;
  assign out_data = memory[read_pointer];
  assign count_kept = count - (DEPTH_LOG2 + 1)'(pop);
  assign count_grown = count + (DEPTH_LOG2 + 1)'(!pop);
  assign room_next = reset || flush || (count_kept < (DEPTH_LOG2 + 1)'((1 << DEPTH_LOG2) - 1));

  always_ff @(posedge clock) begin
    if (push)
      memory[write_pointer] <= in_data;
  end

  // room is judged without this cycle's push, so it promises one free entry beyond it and the
  // producer's decision does not ripple back into room; the queue holds one entry less
  always_ff @(posedge clock) begin
    if (reset || flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      has_room <= 1'b1;
      out_valid <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      count <= push ? count_grown : count_kept;
      has_room <= room_next;
      out_valid <= push || (count_kept != '0);
    end
  end

endmodule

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

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0]      memory [0:(1 << DEPTH_LOG2)-1];
  logic [DEPTH_LOG2-1:0] write_pointer;
  logic [DEPTH_LOG2-1:0] read_pointer;
  logic [DEPTH_LOG2:0]   count;
  logic [DEPTH_LOG2:0]   count_next;
  logic                  push;
  logic                  pop;

  assign push = in_valid && has_room;
  assign pop = out_valid && out_ready;
  assign out_data = memory[read_pointer];
  assign count_next = count + (DEPTH_LOG2 + 1)'(push) - (DEPTH_LOG2 + 1)'(pop);

  always_ff @(posedge clock) begin
    if (push)
      memory[write_pointer] <= in_data;
  end

  // room and valid are registered, so the producer's decision does not ripple through the count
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
      count <= count_next;
      has_room <= count_next < (DEPTH_LOG2 + 1)'(1 << DEPTH_LOG2);
      out_valid <= count_next != '0;
    end
  end

endmodule

module sync_bits #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clock,
  input  logic             reset,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // every bit is an independent level; a multi-bit value must be Gray coded or otherwise stable
  (* async_reg = "true" *) logic [STAGES-1:0][WIDTH-1:0] stage;

  always_ff @(posedge clock) begin
    if (reset)
      stage <= {STAGES{RESET_VALUE}};
    else
      stage <= {stage[STAGES-2:0], data_in};
  end

  assign data_out = stage[STAGES-1];

endmodule

module estimator_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clock,
  input  logic             reset,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] spare_data;
  logic             spare_valid;

  assign in_ready = !spare_valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_ready || !out_valid) begin
      if (spare_valid) begin
        out_data <= spare_data;
        out_valid <= 1'b1;
        spare_valid <= 1'b0;
      end else begin
        out_data <= in_data;
        out_valid <= in_valid;
      end
    end else if (in_valid && !spare_valid) begin
      spare_data <= in_data;
      spare_valid <= 1'b1;
    end
  end

endmodule

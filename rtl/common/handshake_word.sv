module handshake_word #(
  parameter int WIDTH = 32
) (
  input  logic             source_clock,
  input  logic             source_reset,
  input  logic             source_valid,
  output logic             source_ready,
  input  logic [WIDTH-1:0] source_data,

  input  logic             destination_clock,
  input  logic             destination_reset,
  output logic             destination_valid,
  output logic [WIDTH-1:0] destination_data
);

  logic             request;
  logic             acknowledge;
  logic             request_sync;
  logic             acknowledge_sync;
  logic [WIDTH-1:0] hold;

  sync_bits source_side (
    .clock(source_clock), .reset(1'b0),
    .data_in(acknowledge), .data_out(acknowledge_sync));

  sync_bits destination_side (
    .clock(destination_clock), .reset(1'b0),
    .data_in(request), .data_out(request_sync));

  // source
  assign source_ready = !source_reset && !request && !acknowledge_sync;

  always_ff @(posedge source_clock) begin
    if (source_reset) begin
      request <= 1'b0;
    end else if (source_valid && source_ready) begin
      hold <= source_data;
      request <= 1'b1;
    end else if (request && acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // destination: hold is stable from request until acknowledge returns low
  always_ff @(posedge destination_clock) begin
    destination_valid <= 1'b0;
    if (destination_reset) begin
      // a word in flight across a destination reset is dropped, never delivered twice
      acknowledge <= request_sync;
      destination_data <= '0;
    end else if (request_sync && !acknowledge) begin
      destination_data <= hold;
      destination_valid <= 1'b1;
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

endmodule

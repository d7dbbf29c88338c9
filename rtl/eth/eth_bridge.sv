module eth_bridge #(
  parameter int REQUEST_WIDTH = 53,
  parameter int RESPONSE_WIDTH = 32
) (
  // source: request held until ready or aborted
  input  logic                      source_clock,
  input  logic                      source_reset,
  input  logic                      source_valid,
  output logic                      source_ready,
  output logic                      source_aborted,
  input  logic [REQUEST_WIDTH-1:0]  source_request,
  output logic [RESPONSE_WIDTH-1:0] source_response,

  // destination: register bus style, request held until a one-cycle ready
  input  logic                      destination_clock,
  input  logic                      destination_reset,
  output logic                      destination_valid,
  input  logic                      destination_ready,
  output logic [REQUEST_WIDTH-1:0]  destination_request,
  input  logic [RESPONSE_WIDTH-1:0] destination_response
);

  typedef enum logic [1:0] {DESTINATION_IDLE, DESTINATION_ACCESS, DESTINATION_REPLY, DESTINATION_DRAIN}
    destination_e;

  // source side
  logic                        waiting;
  logic                        forward_valid;
  logic                        forward_ready;
  logic                        reply_valid;
  logic [RESPONSE_WIDTH-1:0]   reply;
  logic                        destination_busy_seen;
  logic                        destination_reset_seen;

  // destination side
  destination_e                state;
  logic                        destination_busy;
  logic                        request_valid;
  logic [REQUEST_WIDTH-1:0]    request;
  logic                        reply_send;
  logic                        reply_ready;
  logic [RESPONSE_WIDTH-1:0]   reply_hold;

  assign forward_valid = source_valid && !waiting && !destination_busy_seen && !destination_reset_seen
                         && !source_ready && !source_aborted;

  handshake_word #(.WIDTH(REQUEST_WIDTH)) forward (
    .source_clock, .source_reset,
    .source_valid(forward_valid), .source_ready(forward_ready), .source_data(source_request),
    .destination_clock, .destination_reset,
    .destination_valid(request_valid), .destination_data(request)
  );

  handshake_word #(.WIDTH(RESPONSE_WIDTH)) backward (
    .source_clock(destination_clock), .source_reset(destination_reset),
    .source_valid(reply_send), .source_ready(reply_ready), .source_data(reply_hold),
    .destination_clock(source_clock), .destination_reset(source_reset),
    .destination_valid(reply_valid), .destination_data(reply)
  );

  sync_bits #(.WIDTH(2)) destination_state (
    .clock(source_clock), .reset(1'b0),
    .data_in({destination_busy, destination_reset}),
    .data_out({destination_busy_seen, destination_reset_seen})
  );

  // A new request waits until the destination has finished the last one, even one abandoned by a source
  // reset, so a late reply always finds the source idle and is dropped. A destination reset ends the wait,
  // because the request or its reply may have been lost.
  always_ff @(posedge source_clock) begin
    source_ready <= 1'b0;
    source_aborted <= 1'b0;
    if (source_reset) begin
      waiting <= 1'b0;
    end else if (!waiting) begin
      if (forward_valid && forward_ready)
        waiting <= 1'b1;
    end else if (reply_valid) begin
      waiting <= 1'b0;
      source_ready <= 1'b1;
      source_response <= reply;
    end else if (destination_reset_seen) begin
      waiting <= 1'b0;
      source_aborted <= 1'b1;
    end
  end

  // the destination stays busy until its reply has fully crossed back
  assign reply_send = state == DESTINATION_REPLY;
  assign destination_valid = state == DESTINATION_ACCESS;

  always_ff @(posedge destination_clock) begin
    destination_busy <= !destination_reset && (state != DESTINATION_IDLE || request_valid);
    if (destination_reset) begin
      state <= DESTINATION_IDLE;
    end else begin
      case (state)
        DESTINATION_IDLE:
          if (request_valid) begin
            destination_request <= request;
            state <= DESTINATION_ACCESS;
          end
        DESTINATION_ACCESS:
          if (destination_ready) begin
            reply_hold <= destination_response;
            state <= DESTINATION_REPLY;
          end
        DESTINATION_REPLY:
          if (reply_ready)
            state <= DESTINATION_DRAIN;
        default:
          if (reply_ready)
            state <= DESTINATION_IDLE;
      endcase
    end
  end

endmodule

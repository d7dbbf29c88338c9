module link_registers #(
  parameter int LINKS = 8,
  parameter logic [7:0] DEFAULT_TIMEOUT = 8'd188,
  parameter int WAIT_LIMIT = 255
) (
  input  logic                    core_clock,
  input  logic                    core_reset,
  input  logic                    reg_valid,
  input  logic                    reg_write,
  input  logic                    reg_timeout,
  input  logic [2:0]              reg_link,
  input  logic [3:0]              reg_index,
  input  logic [7:0]              reg_wdata,
  output logic                    reg_ready,
  output logic [31:0]             reg_rdata,

  input  logic                    link_clock,
  input  logic                    link_reset,
  output logic [7:0]              lane_timeout,
  output logic [2:0]              counter_select,
  output logic [LINKS-1:0]        counter_read,
  input  logic [LINKS-1:0]        counter_valid,
  input  logic [31:0]             counter_value [LINKS],
  input  logic [LINKS-1:0]        locked,
  input  logic [LINKS-1:0]        live,
  input  logic [6:0]              tap [LINKS],
  input  logic [8:0]              fifo_level [LINKS]
);

  localparam int STATUS = 7;

  typedef struct packed {
    logic       write;
    logic       timeout;
    logic [2:0] link;
    logic [3:0] index;
    logic [7:0] data;
  } request_t;

  logic     request_valid;
  logic     request_ready;
  logic     request_arrived;
  request_t request_out;
  request_t request_in;
  logic     response_valid;
  logic     response_ready;
  logic     response_arrived;
  logic [31:0] response_out;
  logic [31:0] response_in;
  logic     busy;
  logic [$clog2(WAIT_LIMIT + 1) - 1:0] waited;

  // core side: one request at a time, answered with zero if the link side is in reset
  assign request_out = '{write: reg_write, timeout: reg_timeout, link: reg_link, index: reg_index, data: reg_wdata};
  assign request_valid = reg_valid && !busy && !reg_ready;

  always_ff @(posedge core_clock) begin
    reg_ready <= 1'b0;
    if (core_reset) begin
      busy <= 1'b0;
    end else if (request_valid && request_ready) begin
      busy <= 1'b1;
      waited <= '0;
    end else if (busy) begin
      waited <= waited + 1'b1;
      if (response_arrived || waited == WAIT_LIMIT[$bits(waited) - 1:0]) begin
        busy <= 1'b0;
        reg_ready <= 1'b1;
        reg_rdata <= response_arrived ? response_in : 32'd0;
      end
    end
  end

  handshake_word #(.WIDTH($bits(request_t))) request_crossing (
    .source_clock(core_clock), .source_reset(core_reset),
    .source_valid(request_valid), .source_ready(request_ready), .source_data(request_out),
    .destination_clock(link_clock), .destination_reset(link_reset),
    .destination_valid(request_arrived), .destination_data(request_in));

  handshake_word #(.WIDTH(32)) response_crossing (
    .source_clock(link_clock), .source_reset(link_reset),
    .source_valid(response_valid), .source_ready(response_ready), .source_data(response_out),
    .destination_clock(core_clock), .destination_reset(core_reset),
    .destination_valid(response_arrived), .destination_data(response_in));

  // link side
  logic waiting_counter;
  logic [2:0] pending_link;

  always_ff @(posedge link_clock) begin
    counter_read <= '0;
    if (link_reset) begin
      lane_timeout <= DEFAULT_TIMEOUT;
      waiting_counter <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      if (response_valid && response_ready)
        response_valid <= 1'b0;

      if (request_arrived) begin
        if (request_in.timeout) begin
          if (request_in.write)
            lane_timeout <= request_in.data;
          response_out <= {24'd0, request_in.write ? request_in.data : lane_timeout};
          response_valid <= 1'b1;
        end else if (request_in.index == 4'(STATUS) || request_in.write) begin
          response_out <= {7'd0, live[request_in.link], locked[request_in.link],
                           tap[request_in.link], 7'd0, fifo_level[request_in.link]};
          response_valid <= 1'b1;
        end else begin
          counter_select <= request_in.index[2:0];
          counter_read[request_in.link] <= 1'b1;
          pending_link <= request_in.link;
          waiting_counter <= 1'b1;
        end
      end

      if (waiting_counter && counter_valid[pending_link]) begin
        waiting_counter <= 1'b0;
        response_out <= counter_value[pending_link];
        response_valid <= 1'b1;
      end
    end
  end

endmodule

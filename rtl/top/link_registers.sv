module link_registers #(
  parameter int LINKS = 8,
  parameter logic [7:0] DEFAULT_TIMEOUT = 8'd188,
  parameter logic [7:0] TIMEOUT_FLOOR = 8'd88,
  parameter logic [7:0] TIMEOUT_LIMIT = 8'd212,
  parameter int WAIT_LIMIT = 255
) (
  input  logic                     core_clock,
  input  logic                     core_reset,
  input  logic                     board_reset,
  input  logic                     reg_valid,
  input  logic                     reg_write,
  input  logic                     reg_timeout,
  input  logic [2:0]               reg_link,
  input  logic [3:0]               reg_index,
  input  logic [31:0]              reg_wdata,
  output logic                     reg_ready,
  output logic [31:0]              reg_rdata,

  input  logic                     link_clock,
  input  logic                     link_reset,
  output logic [7:0]               lane_timeout,
  output logic                     counter_read,
  output logic [$clog2(LINKS)-1:0] counter_link,
  output logic [2:0]               counter_select,
  input  logic                     counter_valid,
  input  logic [31:0]              counter_value,
  input  logic [LINKS-1:0]         locked,
  input  logic [LINKS-1:0]         live,
  input  logic [6:0]               tap [LINKS],
  input  logic [8:0]               fifo_level [LINKS],
  input  logic [8:0]               high_water [LINKS],
  output logic [LINKS-1:0]         high_water_clear,
  input  logic                     link_error,
  output logic                     error_event
);

  localparam int STATUS = 7;
  localparam int HIGH_WATER = 8;
  localparam int LINK_BITS = $clog2(LINKS);

  typedef struct packed {
    logic       write;
    logic [2:0] link;
    logic [3:0] index;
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

  // lane_timeout is kept here in the core domain, through core and link resets, and sent to
  // the link side continuously, so a link reset never loses a written value
  logic [7:0] timeout_setting;
  logic [7:0] timeout_written;

  // a setting below the longest healthy gap between frames would time out a working link
  assign timeout_written = (reg_wdata > 32'(TIMEOUT_LIMIT)) ? TIMEOUT_LIMIT
                         : (reg_wdata < 32'(TIMEOUT_FLOOR)) ? TIMEOUT_FLOOR : reg_wdata[7:0];

  always_ff @(posedge core_clock) begin
    if (board_reset)
      timeout_setting <= DEFAULT_TIMEOUT;
    else if (!core_reset && reg_valid && reg_timeout && reg_write && !reg_ready)
      timeout_setting <= timeout_written;
  end

  // core side: one request at a time, answered with zero if the link side is in reset
  assign request_out = {reg_write, reg_link, reg_index};
  assign request_valid = reg_valid && !reg_timeout && !busy && !reg_ready;

  always_ff @(posedge core_clock) begin
    reg_ready <= 1'b0;
    if (core_reset) begin
      busy <= 1'b0;
    end else if (reg_valid && reg_timeout && !reg_ready) begin
      reg_ready <= 1'b1;
      reg_rdata <= {24'd0, reg_write ? timeout_written : timeout_setting};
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

  logic       timeout_arrived;
  logic [7:0] timeout_in;

  handshake_word #(.WIDTH(8)) timeout_crossing (
    .source_clock(core_clock), .source_reset(board_reset),
    .source_valid(1'b1), .source_ready(), .source_data(timeout_setting),
    .destination_clock(link_clock), .destination_reset(link_reset),
    .destination_valid(timeout_arrived), .destination_data(timeout_in));

  // An error event waits on the link side until the core side has taken it, so events that
  // come while the crossing is busy light the LED with the next transfer.
  logic error_pending;
  logic error_ready;

  always_ff @(posedge link_clock)
    error_pending <= !link_reset && (link_error || (error_pending && !error_ready));

  handshake_word #(.WIDTH(1)) error_crossing (
    .source_clock(link_clock), .source_reset(link_reset),
    .source_valid(error_pending), .source_ready(error_ready), .source_data(1'b1),
    .destination_clock(core_clock), .destination_reset(core_reset),
    .destination_valid(error_event), .destination_data());

  // the link copy has no reset; no lane is live until long after the first refresh
  always_ff @(posedge link_clock)
    if (timeout_arrived)
      lane_timeout <= timeout_in;

  // link side; the request is registered, then decoded into one pick per link, and the picked
  // words are gathered by an and-or tree straight into the response register
  logic                 waiting_counter;
  logic                 request_held;
  request_t             request;
  logic [LINK_BITS-1:0] link;
  logic [LINKS-1:0]     pick_status;
  logic [LINKS-1:0]     pick_high_water;
  logic                 answer;
  logic [31:0]          gathered;

  assign link = request.link[LINK_BITS-1:0];

  always_comb begin
    gathered = '0;
    for (int l = 0; l < LINKS; l++)
      gathered = gathered
               | ({32{pick_status[l]}} & {7'd0, live[l], locked[l], tap[l], 7'd0, fifo_level[l]})
               | ({32{pick_high_water[l]}} & {23'd0, high_water[l]});
  end

  always_ff @(posedge link_clock) begin
    counter_read <= 1'b0;
    high_water_clear <= '0;
    pick_status <= '0;
    pick_high_water <= '0;
    answer <= 1'b0;
    request <= request_in;
    request_held <= request_arrived && !link_reset;
    if (link_reset) begin
      waiting_counter <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      if (response_valid && response_ready)
        response_valid <= 1'b0;

      // an index with nothing behind it picks no link and reads zero
      if (request_held) begin
        if (request.index == 4'(STATUS) || request.write) begin
          pick_status[link] <= 1'b1;
          answer <= 1'b1;
        end else if (request.index == 4'(HIGH_WATER)) begin
          pick_high_water[link] <= 1'b1;
          answer <= 1'b1;
        end else if (request.index < 4'(STATUS)) begin
          counter_select <= request.index[2:0];
          counter_link <= link;
          counter_read <= 1'b1;
          waiting_counter <= 1'b1;
        end else begin
          answer <= 1'b1;
        end
      end

      if (answer) begin
        response_out <= gathered;
        response_valid <= 1'b1;
        high_water_clear <= pick_high_water;
      end

      if (waiting_counter && counter_valid) begin
        waiting_counter <= 1'b0;
        response_out <= counter_value;
        response_valid <= 1'b1;
      end
    end
  end

endmodule

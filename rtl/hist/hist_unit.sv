module hist_unit
  import pet_pkg::*;
  import hist_pkg::*;
  import eth_pkg::*;
#(
  parameter int          NFOV_MAX = 3,
  parameter logic [19:0] BASE = 20'h06000,
  parameter int          QUEUE_LOG2 = 4,
  parameter int          READOUT_LOG2 = 5,
  // pairs cleared in each half; the default covers every pair that NFOV_MAX allows
  parameter int          PAIRS = 8 + 16 * NFOV_MAX
) (
  input  logic             core_clock,
  input  logic [RESET_COPIES-1:0] reset_core,
  input  logic             board_reset_core,
  input  logic             sram_clock,
  input  logic             reset_sram,

  // increments and fences of the estimator, one stream per bank; a fence is
  // also announced when the estimator issues it, because a reset can flush it
  // before it reaches the queues
  input  logic             fence_issued,
  input  logic             fence_issued_parity,
  input  logic [18:0]      fence_issued_tag,
  input  logic [7:0]       bank_valid,
  output logic [7:0]       bank_ready,
  input  hist_cmd_t        bank_command [0:7],
  output logic             pending_fence_valid,
  output logic             pending_fence_parity,
  output logic [18:0]      pending_fence_tag,
  output logic             sram_in_reset,

  // frame controller
  input  logic [47:0]      boundary_time,
  input  logic             boundary_extended,
  input  logic             newer_exposed,
  output logic             swap_ready,
  output logic             current_half,

  // Ethernet readout
  input  logic             readout_request_valid,
  output logic             readout_request_ready,
  input  readout_request_t readout_request,
  output logic             readout_data_valid,
  input  logic             readout_data_ready,
  output readout_word_t    readout_data,
  input  logic             readout_reset,

  // register bus
  input  logic             reg_valid,
  input  logic             reg_write,
  input  logic [19:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ready,
  output logic [31:0]      reg_rdata,

  // SRAM ports: access registers out, retimed read data in
  output access_t          port_access [2],
  input  logic [35:0]      port_read_data [2],

  output logic             error_event
);

  logic          keep_reset_sram;

  // increment queues
  logic [7:0]    queue_valid;
  hist_cmd_t     queue_command [8];
  logic [7:0]    queue_pop;
  logic [7:0]    queue_flushing_next;
  logic          queue_flushing;
  logic [7:0]    queue_peer_reset;

  // port commands and readout data
  logic [1:0]    command_valid;
  logic [1:0]    command_ready;
  port_command_t command;
  logic [1:0]    port_command_valid;
  port_command_t port_command [2];
  logic [1:0]    fifo_valid;
  readout_data_t fifo_data [2];
  logic [1:0]    fifo_ready;
  logic [READOUT_LOG2:0] fifo_count [2];
  logic [1:0]    fifo_flushing;
  logic [1:0]    queue_out_valid;
  logic [1:0]    queue_out_ready;
  readout_data_t queue_out_data [2];
  logic [1:0]    port_valid;
  logic [1:0]    port_ready;
  readout_data_t port_data [2];

  // status crossing
  logic [31:0]   device_half;
  logic [7:0]    device_initialized;
  logic [31:0]   bank_half;
  logic [7:0]    bank_initialized;
  logic          sram_reset_core;

  // error counters, counted in the sram domain and read as Gray code
  logic [1:0]    device_parity_error;
  logic [1:0]    device_protocol_error;
  logic [15:0]   error_count [4];
  logic [15:0]   error_gray [4];
  logic [63:0]   error_gray_core;
  logic [15:0]   error_core [4];

  // fences entering the queues, registered twice on their way to the controller
  logic [7:0]    fence_entered;
  logic [7:0]    entered_parity;
  logic [18:0]   entered_tag [8];
  logic          issued;
  logic          issued_parity;
  logic [18:0]   issued_tag;
  logic          fence_seen;
  logic          fence_seen_parity;
  logic [18:0]   fence_seen_tag;
  logic          fence_valid;
  logic          fence_parity;
  logic [18:0]   fence_tag;

  logic [1:0]    control_state;
  logic [1:0]    frame_invalid;
  logic [1:0]    frame_extended;
  logic          clear_owed;
  logic [31:0]   readout_parity_errors;
  logic [31:0]   fence_violations;

  reset_sync keep_reset_release (.clock(sram_clock), .reset_in(board_reset_core), .reset_out(keep_reset_sram));

  // each port and its four increment queues take their own copy of the sram reset
  logic [1:0] port_reset_sram;

  for (genvar p = 0; p < 2; p++) begin : sram_reset
    reset_copy copy (.clock(sram_clock), .reset_in(reset_sram), .reset_out(port_reset_sram[p]));
  end

  for (genvar k = 0; k < 8; k++) begin : queue
    logic [QUEUE_LOG2:0] unused_count;
    logic                read_flushing;
    logic                unused_read_peer_reset;
    logic                unused_write_flushing;
    logic                queued_valid;
    logic                queued_pop;
    hist_cmd_t           queued_command;
    logic                head_valid;
    hist_cmd_t           head_command;
    logic                spare_valid;
    hist_cmd_t           spare_command;

    async_fifo #(.WIDTH($bits(hist_cmd_t)), .DEPTH_LOG2(QUEUE_LOG2)) fifo (
      .write_clock(core_clock), .write_reset(reset_core[RESET_QUEUE + k]),
      .write_valid(bank_valid[k]), .write_ready(bank_ready[k]), .write_data(bank_command[k]),
      .write_count(unused_count), .write_flushing(unused_write_flushing),
      .write_peer_reset(queue_peer_reset[k]), .write_flushing_next(queue_flushing_next[k]),
      .read_clock(sram_clock), .read_reset(port_reset_sram[k / 4]),
      .read_valid(queued_valid), .read_ready(queued_pop), .read_pause(1'b0),
      .read_data(queued_command),
      .read_flushing, .read_peer_reset(unused_read_peer_reset)
    );

    // output register with a spare word, so that the bank's pop never reaches into the
    // fifo's read logic; it is flushed with the fifo
    assign queued_pop = !spare_valid;
    assign queue_valid[k] = head_valid;
    assign queue_command[k] = head_command;

    always_ff @(posedge sram_clock) begin
      if (!head_valid || queue_pop[k]) begin
        if (spare_valid) begin
          head_command <= spare_command;
          head_valid <= 1'b1;
          spare_valid <= 1'b0;
        end else begin
          head_command <= queued_command;
          head_valid <= queued_valid;
        end
      end else if (queued_valid && !spare_valid) begin
        spare_command <= queued_command;
        spare_valid <= 1'b1;
      end
      if (port_reset_sram[k / 4] || read_flushing) begin
        head_valid <= 1'b0;
        spare_valid <= 1'b0;
      end
    end

    hist_cmd_t   arriving;
    logic        entered;
    logic        arrived_parity;
    logic [18:0] arrived_tag;

    assign arriving = bank_command[k];
    assign fence_entered[k] = entered;
    assign entered_parity[k] = arrived_parity;
    assign entered_tag[k] = arrived_tag;

    always_ff @(posedge core_clock) begin
      entered <= bank_valid[k] && bank_ready[k] && arriving.fence;
      arrived_parity <= arriving.parity;
      arrived_tag <= arriving.addr;
    end
  end

  always_ff @(posedge core_clock) begin
    issued <= fence_issued;
    issued_parity <= fence_issued_parity;
    issued_tag <= fence_issued_tag;
  end

  always_comb begin
    fence_seen = 1'b0;
    fence_seen_parity = 1'b0;
    fence_seen_tag = '0;
    for (int k = 7; k >= 0; k--)
      if (fence_entered[k]) begin
        fence_seen = 1'b1;
        fence_seen_parity = entered_parity[k];
        fence_seen_tag = entered_tag[k];
      end
  end

  always_ff @(posedge core_clock) begin
    fence_valid <= issued || fence_seen;
    fence_parity <= issued ? issued_parity : fence_seen_parity;
    fence_tag <= issued ? issued_tag : fence_seen_tag;
  end

  sync_bits sram_reset_sync (.clock(core_clock), .reset(1'b0), .data_in(reset_sram), .data_out(sram_reset_core));

  // the queues' flush states are registered from their next values, which leaves only
  // register outputs in this OR and keeps it equal to the queues' own write_flushing
  always_ff @(posedge core_clock)
    queue_flushing <= |queue_flushing_next;

  assign sram_in_reset = sram_reset_core || reset_core[RESET_FLAG] || |queue_peer_reset || queue_flushing;

  for (genvar p = 0; p < 2; p++) begin : port
    hist_cmd_t queue_head [4];
    logic      unused_read_flushing;
    logic      unused_read_peer_reset;
    logic      unused_write_peer_reset;
    logic      unused_flushing_next;
    logic      write_flushing;

    for (genvar b = 0; b < 4; b++) begin : head
      assign queue_head[b] = queue_command[4 * p + b];
    end

    handshake_word #(.WIDTH($bits(port_command_t))) command_crossing (
      .source_clock(core_clock), .source_reset(reset_core[RESET_PORT + p]),
      .source_valid(command_valid[p]), .source_ready(command_ready[p]), .source_data(command),
      .destination_clock(sram_clock), .destination_reset(port_reset_sram[p]),
      .destination_valid(port_command_valid[p]), .destination_data(port_command[p])
    );

    hist_device #(.PORT(1'(p)), .PAIRS(PAIRS), .FIFO_LOG2(READOUT_LOG2)) device (
      .clock(sram_clock), .reset(port_reset_sram[p]), .keep_reset(keep_reset_sram),
      .queue_valid(queue_valid[4 * p +: 4]), .queue_command(queue_head), .queue_pop(queue_pop[4 * p +: 4]),
      .command_valid(port_command_valid[p]), .command(port_command[p]),
      .fifo_valid(fifo_valid[p]), .fifo_data(fifo_data[p]), .fifo_ready(fifo_ready[p]),
      .fifo_count(fifo_count[p]), .fifo_flushing(fifo_flushing[p]),
      .port_access(port_access[p]), .port_read_data(port_read_data[p]),
      .half_states(device_half[16 * p +: 16]), .initialized(device_initialized[4 * p +: 4]),
      .parity_error(device_parity_error[p]), .protocol_error(device_protocol_error[p])
    );

    async_fifo #(.WIDTH($bits(readout_data_t)), .DEPTH_LOG2(READOUT_LOG2)) readout_fifo (
      .write_clock(sram_clock), .write_reset(port_reset_sram[p]),
      .write_valid(fifo_valid[p]), .write_ready(fifo_ready[p]), .write_data(fifo_data[p]),
      .write_count(fifo_count[p]), .write_flushing(write_flushing),
      .write_peer_reset(unused_write_peer_reset), .write_flushing_next(unused_flushing_next),
      .read_clock(core_clock), .read_reset(reset_core[RESET_PORT + p]),
      .read_valid(queue_out_valid[p]), .read_ready(queue_out_ready[p]), .read_pause(1'b0),
      .read_data(queue_out_data[p]),
      .read_flushing(unused_read_flushing), .read_peer_reset(unused_read_peer_reset)
    );
    assign fifo_flushing[p] = write_flushing;

    // output register with a spare word, so that the merge never reaches into the fifo's read logic
    logic          head_valid;
    readout_data_t head_data;
    logic          spare_valid;
    readout_data_t spare_data;

    assign queue_out_ready[p] = !spare_valid;
    assign port_valid[p] = head_valid;
    assign port_data[p] = head_data;

    always_ff @(posedge core_clock) begin
      if (!head_valid || port_ready[p]) begin
        if (spare_valid) begin
          head_data <= spare_data;
          head_valid <= 1'b1;
          spare_valid <= 1'b0;
        end else begin
          head_data <= queue_out_data[p];
          head_valid <= queue_out_valid[p];
        end
      end else if (queue_out_valid[p] && !spare_valid) begin
        spare_data <= queue_out_data[p];
        spare_valid <= 1'b1;
      end
      if (reset_core[RESET_PORT + p]) begin
        head_valid <= 1'b0;
        spare_valid <= 1'b0;
      end
    end

    // error counts
    always_ff @(posedge sram_clock) begin
      if (keep_reset_sram) begin
        error_count[2 * p] <= '0;
        error_count[2 * p + 1] <= '0;
      end else begin
        error_count[2 * p] <= error_count[2 * p] + 16'(device_parity_error[p]);
        error_count[2 * p + 1] <= error_count[2 * p + 1] + 16'(device_protocol_error[p]);
      end
      error_gray[2 * p] <= error_count[2 * p] ^ (error_count[2 * p] >> 1);
      error_gray[2 * p + 1] <= error_count[2 * p + 1] ^ (error_count[2 * p + 1] >> 1);
    end
  end

  // swap status, each field a level or Gray coded
  sync_bits #(.WIDTH(40)) status_sync (
    .clock(core_clock), .reset(1'b0),
    .data_in({device_initialized, device_half}), .data_out({bank_initialized, bank_half}));

  sync_bits #(.WIDTH(64)) error_sync (
    .clock(core_clock), .reset(1'b0),
    .data_in({error_gray[3], error_gray[2], error_gray[1], error_gray[0]}), .data_out(error_gray_core));

  always_comb
    for (int i = 0; i < 4; i++)
      for (int bit_index = 15; bit_index >= 0; bit_index--)
        error_core[i][bit_index] = ^(error_gray_core[16 * i +: 16] >> bit_index);

  // SRAM parity and port errors and readout parity errors, as their counts move; a count
  // that returns to zero is an sram reset, not an error
  logic [63:0] error_gray_seen;
  logic        readout_error_seen;
  logic [3:0]  error_counted;

  always_comb
    for (int i = 0; i < 4; i++)
      error_counted[i] = error_gray_core[16 * i +: 16] != error_gray_seen[16 * i +: 16]
                         && error_gray_core[16 * i +: 16] != '0;

  always_ff @(posedge core_clock) begin
    error_gray_seen <= error_gray_core;
    readout_error_seen <= readout_parity_errors[0];
    error_event <= error_counted != '0 || readout_parity_errors[0] != readout_error_seen;
  end

  // The controller takes its own copy of the core reset, and sees the sram reset a cycle
  // late from a register beside it, because the flags behind it sit with the ports at both
  // SRAM sides. A readout request taken in the first cycle of an sram reset then fares like
  // one taken just before it: nothing is delivered, and its datagram reports status 3.
  logic sram_in_reset_late;

  always_ff @(posedge core_clock)
    sram_in_reset_late <= sram_in_reset;

  hist_control controller (
    .clock(core_clock), .reset(reset_core[RESET_CONTROL]), .keep_reset(board_reset_core),
    .fence_valid, .fence_parity, .fence_tag_in(fence_tag), .boundary_time, .boundary_extended,
    .newer_exposed,
    .sram_in_reset(sram_in_reset_late), .bank_half, .bank_initialized,
    .pending_fence_valid, .pending_fence_parity, .pending_fence_tag, .swap_ready, .current_half,
    .request_valid(readout_request_valid), .request_ready(readout_request_ready), .request(readout_request),
    .data_valid(readout_data_valid), .data_ready(readout_data_ready), .data_word(readout_data),
    .readout_reset,
    .command_valid, .command_ready, .command,
    .port_valid, .port_ready, .port_data,
    .control_state, .frame_invalid, .frame_extended, .clear_owed, .readout_parity_errors, .fence_violations
  );

  // registers
  always_ff @(posedge core_clock) begin
    reg_ready <= 1'b0;
    if (reg_valid && !reg_ready && !reset_core[RESET_CONTROL] && reg_addr[19:12] == BASE[19:12]) begin
      reg_ready <= 1'b1;
      case (reg_addr[11:0])
        12'h000: reg_rdata <= {24'd0, &bank_initialized, pending_fence_valid, clear_owed, swap_ready,
                               control_state, 1'b0, current_half};
        12'h001: reg_rdata <= {28'd0, frame_extended[1], frame_invalid[1], frame_extended[0], frame_invalid[0]};
        12'h002: reg_rdata <= {13'd0, pending_fence_tag};
        12'h003: reg_rdata <= {16'd0, error_core[0]};
        12'h004: reg_rdata <= {16'd0, error_core[2]};
        12'h005: reg_rdata <= {16'd0, error_core[1]};
        12'h006: reg_rdata <= {16'd0, error_core[3]};
        12'h007: reg_rdata <= readout_parity_errors;
        12'h008: reg_rdata <= fence_violations;
        default: reg_rdata <= '0;
      endcase
    end
  end

  logic unused;
  assign unused = reg_write ^ ^reg_wdata;

endmodule

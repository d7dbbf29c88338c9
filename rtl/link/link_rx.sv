module link_rx
  import pet_pkg::*;
#(
  parameter int HOME_TAP = 40,
  parameter int WRAP_TAP = 120,
  parameter int PROBE_REACH = 3
) (
  input  logic        clock,
  input  logic        reset,
  input  logic [3:0]  sampled,
  output logic        delay_loadn,
  output logic        delay_move,
  output logic        delay_direction,
  input  logic [7:0]  lane_timeout,

  output logic        locked,
  output logic        live,
  output logic [6:0]  tap,
  output logic [8:0]  fifo_level,
  input  logic [2:0]  counter_select,
  input  logic        counter_read,
  output logic        counter_valid,
  output logic [31:0] counter_value,

  input  logic        core_clock,
  input  logic        core_reset,
  output logic        lane_valid,
  input  logic        lane_ready,
  output logic [71:0] lane_data,
  output logic        rx_newest_update,
  output logic [32:0] rx_newest
);

  // 1.8 us at 125 MHz
  localparam logic [7:0] TIMEOUT_LIMIT = 8'd225;

  // characters
  logic       realign;
  logic       code_valid;
  logic [9:0] code;
  logic       comma_aligned;
  logic       comma_misaligned;
  logic       realigned;
  logic       char_valid;
  logic [7:0] char_data;
  logic       char_k;
  logic       char_error;
  logic       char_single_start;
  logic       char_marker_start;
  logic       char_idle;

  link_gearbox gearbox (
    .clock, .reset, .bits(sampled), .realign,
    .code_valid, .code, .comma_aligned, .comma_misaligned, .realigned);

  link_decoder decoder (
    .clock, .reset, .code_valid, .code,
    .char_valid, .char_data, .char_k, .char_error, .char_single_start, .char_marker_start);

  assign char_idle = (char_k && char_data == K28_5) || (!char_k && char_data == D16_2);

  // phase tracking and lock
  logic window_active;
  logic marker_end;
  logic lock_lost;

  link_tracker #(
    .HOME_TAP(HOME_TAP), .WRAP_TAP(WRAP_TAP), .PROBE_REACH(PROBE_REACH)
  ) tracker (
    .clock, .reset,
    .char_valid_in(char_valid), .char_error_in(char_error), .char_idle_in(char_idle),
    .comma_aligned_in(comma_aligned), .comma_misaligned_in(comma_misaligned), .realigned_in(realigned), .marker_end,
    .delay_loadn, .delay_move, .delay_direction, .realign,
    .locked, .window_active, .lock_lost, .tap, .excursion());

  // frames
  logic        frame_valid;
  logic        frame_marker;
  logic [55:0] frame_payload;
  logic        frame_crc_error;

  link_parser parser (
    .clock, .reset, .enable(locked && !window_active),
    .char_valid, .char_data, .char_k, .char_error, .char_single_start, .char_marker_start,
    .frame_valid, .frame_marker, .frame_payload, .frame_crc_error, .marker_end);

  // receiver rules
  logic [31:0] last_time;
  logic        last_time_valid;
  logic [31:0] frame_time;
  logic [31:0] frame_time_held;
  logic        frame_older;
  logic        item_valid;
  logic [71:0] item_data;
  logic        loss_pending;
  loss_cause_e loss_cause;
  logic        count_drops;
  logic [7:0]  quiet_cycles;
  logic [7:0]  timeout_cycles;
  logic        timed_out;
  logic        ever_locked;
  logic        locked_before;
  logic        fifo_ready;
  logic        fifo_flushing;
  logic        counted_error;
  logic        forward_marker;
  logic        forward_single;
  logic        dropped_frame;

  // the order compare takes its own cycle; frames are at least 18 cycles apart
  logic        frame_done;
  logic        frame_is_marker;

  assign frame_time = frame_marker ? {frame_payload[23:0], 8'h00} : frame_payload[31:0];

  always_ff @(posedge clock) begin
    if (reset) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= frame_valid;
      frame_is_marker <= frame_marker;
      frame_time_held <= frame_time;
      frame_older <= last_time_valid && $signed(frame_time - last_time) < 0;
    end
  end

  assign timeout_cycles = (lane_timeout > TIMEOUT_LIMIT) ? TIMEOUT_LIMIT
                        : (lane_timeout == 8'd0) ? 8'd1 : lane_timeout;
  assign timed_out = live && quiet_cycles >= timeout_cycles;
  assign counted_error = locked && !window_active && ((char_valid && char_error) || comma_misaligned);

  // a marker rejoins only behind any loss still waiting for the FIFO
  assign forward_marker = frame_done && !frame_older && frame_is_marker && locked && !fifo_flushing
                       && !item_valid && !loss_pending;
  assign forward_single = frame_done && !frame_older && !frame_is_marker && live && !fifo_flushing
                       && !item_valid;
  assign dropped_frame = frame_done && !frame_older && !forward_marker && !forward_single
                      && (live || count_drops || frame_is_marker);

  // counters: CRC errors, code errors, order errors, frames, losses, relocks, drops
  logic       relock_event;
  logic       loss_event;
  logic [6:0] counter_events;

  assign counter_events = {dropped_frame, relock_event, loss_event, frame_done, frame_done && frame_older,
                           counted_error, frame_crc_error};

  link_counters counters (
    .clock, .reset, .events(counter_events),
    .read_select(counter_select), .read_request(counter_read),
    .read_valid(counter_valid), .read_value(counter_value));

  assign relock_event = locked && !locked_before && ever_locked;
  assign loss_event = (lock_lost && live) || (!lock_lost && (timed_out || (dropped_frame && live && !fifo_flushing)));

  always_ff @(posedge clock) begin
    if (reset) begin
      live <= 1'b0;
      last_time <= '0;
      last_time_valid <= 1'b0;
      item_valid <= 1'b0;
      item_data <= '0;
      loss_pending <= 1'b0;
      count_drops <= 1'b0;
      quiet_cycles <= '0;
      ever_locked <= 1'b0;
      locked_before <= 1'b0;
    end else begin
      locked_before <= locked;
      if (locked)
        ever_locked <= 1'b1;

      // lane timeout counts from the last frame with a good CRC
      if (frame_done || !live)
        quiet_cycles <= '0;
      else if (quiet_cycles != 8'hFF)
        quiet_cycles <= quiet_cycles + 1'b1;

      // only the kind and cause bits of a loss item are defined, so the payload path needs no zeroing
      if (forward_marker || forward_single) begin
        item_valid <= 1'b1;
        item_data <= {forward_marker ? FIFO_MARKER : FIFO_SINGLE, 14'd0,
                      forward_marker ? 8'd0 : frame_payload[55:48], frame_payload[47:0]};
        last_time <= frame_time_held;
        last_time_valid <= 1'b1;
        live <= 1'b1;
        count_drops <= 1'b0;
      end else if (item_valid && fifo_ready) begin
        item_valid <= 1'b0;
      end else if (!item_valid && loss_pending) begin
        item_valid <= 1'b1;
        item_data[71:70] <= FIFO_LOSS;
        item_data[1:0] <= loss_cause;
        loss_pending <= 1'b0;
      end

      // losses, from the most serious cause down
      if (lock_lost) begin
        last_time_valid <= 1'b0;
        count_drops <= 1'b0;
        if (live) begin
          live <= 1'b0;
          loss_pending <= 1'b1;
          loss_cause <= LOSS_CODE_ERRORS;
        end
      end else if (timed_out) begin
        live <= 1'b0;
        loss_pending <= 1'b1;
        loss_cause <= LOSS_TIMEOUT;
      end else if (dropped_frame && live && !fifo_flushing) begin
        // no room: the lane is reported lost and must rejoin at a marker
        live <= 1'b0;
        count_drops <= 1'b1;
        loss_pending <= 1'b1;
        loss_cause <= LOSS_TIMEOUT;
      end

      // a flush from either side empties the lane, so it restarts at the next marker
      if (fifo_flushing) begin
        item_valid <= 1'b0;
        loss_pending <= 1'b0;
        if (live)
          count_drops <= 1'b1;
        live <= 1'b0;
      end
    end
  end

  // lane FIFO into the core
  lane_fifo fifo (
    .write_clock(clock),
    .write_reset(reset),
    .write_valid(item_valid),
    .write_ready(fifo_ready),
    .write_data(item_data),
    .write_count(fifo_level),
    .write_flushing(fifo_flushing),
    .read_clock(core_clock),
    .read_reset(core_reset),
    .read_valid(lane_valid),
    .read_ready(lane_ready),
    .read_data(lane_data));

  // newest time on the link, for the core's late-lane rule
  handshake_word #(.WIDTH(33)) newest (
    .source_clock(clock),
    .source_reset(reset),
    .source_valid(1'b1),
    .source_ready(),
    .source_data({last_time_valid, last_time}),
    .destination_clock(core_clock),
    .destination_reset(core_reset),
    .destination_valid(rx_newest_update),
    .destination_data(rx_newest));

endmodule

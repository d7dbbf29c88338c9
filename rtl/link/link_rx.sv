module link_rx
  import pet_pkg::*;
  import link_pkg::*;
#(
  parameter int HOME_TAP = 40,
  parameter int PROBE_REACH = 3
) (
  input  logic         clock,
  input  logic         reset,
  input  logic [3:0]   sampled,
  output logic         delay_loadn,
  output logic         delay_move,
  output logic         delay_direction,
  input  logic [7:0]   lane_timeout,

  input  logic         sample,
  output window_view_t view,
  input  logic         command_valid,
  input  command_t     command,

  output logic         locked,
  output logic         live,
  output logic [6:0]   tap,
  output logic [8:0]   fifo_level,
  output logic [8:0]   high_water,
  input  logic         high_water_clear,
  output logic [6:0]   events,

  input  logic         core_clock,
  input  logic         core_reset,
  output logic         lane_valid,
  input  logic         lane_ready,
  output logic [71:0]  lane_data,
  output logic         rx_newest_update,
  output logic [32:0]  rx_newest
);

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
    .char_valid, .char_data, .char_k, .char_error, .char_single_start, .char_marker_start,
    .char_idle);

  // phase tracking: windows and the delay line here, decisions in the side's shared engine
  logic window_active;
  logic marker_end;
  logic lock_lost;

  link_window #(.HOME_TAP(HOME_TAP), .PROBE_REACH(PROBE_REACH)) window (
    .clock, .reset,
    .char_valid_in(char_valid), .char_error_in(char_error), .char_idle_in(char_idle),
    .comma_aligned_in(comma_aligned), .comma_misaligned_in(comma_misaligned), .realigned_in(realigned),
    .marker_end, .sample, .view, .command_valid, .command,
    .delay_loadn, .delay_move, .delay_direction, .realign,
    .locked, .window_active, .lock_lost, .tap, .excursion());

  // frames
  logic        frame_valid;
  logic        frame_marker;
  logic [55:0] frame_payload;
  logic        frame_crc_error;
  logic [31:0] frame_time;

  link_parser parser (
    .clock, .reset, .enable(locked && !window_active),
    .char_valid, .char_data, .char_k, .char_error, .char_single_start, .char_marker_start,
    .frame_valid, .frame_marker, .frame_payload, .frame_time, .frame_crc_error, .marker_end);

  // receiver rules
  logic [31:0] last_time;
  logic        last_time_valid;
  logic        frame_older;
  logic        item_valid;
  logic [71:0] item_data;
  logic        loss_pending;
  loss_cause_e loss_cause;
  logic        count_drops;
  logic [7:0]  quiet_cycles;
  logic        timed_out;
  logic        ever_locked;
  logic        locked_before;
  logic        fifo_ready;
  logic        fifo_flushing;
  logic        counted_error;
  logic        forward_marker;
  logic        forward_single;
  logic        dropped_frame;
  logic        lost;
  logic        time_update;

  // the order compare takes its own cycle; the next frame's start character can already have
  // changed frame_marker, so the kind is held, while time and payload change only with its
  // first body character, two characters later
  logic        frame_done;
  logic        frame_is_marker;

  always_ff @(posedge clock) begin
    if (reset) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= frame_valid;
      frame_is_marker <= frame_marker;
      frame_older <= last_time_valid && $signed(frame_time - last_time) < 0;
    end
  end

  // the quiet count starts at the CRC verdict, a cycle ahead of the order compare; it holds the
  // cycles since then plus one, so the compare needs no adder
  always_ff @(posedge clock) begin
    if (reset || frame_valid || !live)
      quiet_cycles <= 8'd1;
    else if (quiet_cycles != 8'hFF)
      quiet_cycles <= quiet_cycles + 1'b1;
    timed_out <= !reset && live && !frame_valid && quiet_cycles >= lane_timeout;
  end

  assign counted_error = locked && !window_active && ((char_valid && char_error) || comma_misaligned);

  // a marker rejoins only behind any loss still waiting for the FIFO
  assign forward_marker = frame_done && !frame_older && frame_is_marker && locked && !fifo_flushing
                       && !item_valid && !loss_pending;
  assign forward_single = frame_done && !frame_older && !frame_is_marker && live && !fifo_flushing
                       && !item_valid;
  assign dropped_frame = frame_done && !frame_older && !forward_marker && !forward_single
                      && (live || count_drops || frame_is_marker);
  // a live lane is locked and has no loss waiting, except in the cycle of a lock loss, which
  // takes precedence; a frame it cannot forward therefore finds the item register full
  assign lost = timed_out || (frame_done && !frame_older && live && !fifo_flushing && item_valid);

  // counter events: CRC errors, code errors, order errors, frames, losses, relocks, drops
  logic relock_event;
  logic loss_event;

  // the counter events are registered here, so the count store sees them a cycle late
  always_ff @(posedge clock)
    events <= reset ? '0 : {dropped_frame, relock_event, loss_event, frame_done, frame_done && frame_older,
                            counted_error, frame_crc_error};

  assign relock_event = locked && !locked_before && ever_locked;
  assign loss_event = live && (lock_lost || lost);

  always_ff @(posedge clock) begin
    if (reset) begin
      live <= 1'b0;
      last_time <= '0;
      last_time_valid <= 1'b0;
      time_update <= 1'b0;
      item_valid <= 1'b0;
      item_data <= '0;
      loss_pending <= 1'b0;
      count_drops <= 1'b0;
      ever_locked <= 1'b0;
      locked_before <= 1'b0;
    end else begin
      locked_before <= locked;
      if (locked)
        ever_locked <= 1'b1;

      // the payload is taken from every frame that finds the item register free, whether it is
      // forwarded or not, which keeps the forwarding decision off its enables; only the kind and
      // cause bits of a loss item are defined, so the payload needs no zeroing
      if (frame_done && !item_valid)
        item_data[69:0] <= {14'd0, frame_is_marker ? 8'd0 : frame_payload[55:48], frame_payload[47:0]};

      // the newest time is written a cycle after the decision to forward, which keeps the decision
      // off its enables; the frame time holds until the next frame's first body character, at
      // least two characters later. A lock loss or a timeout in the cycle of the decision, which
      // would clear the valid bit, cancels the write.
      time_update <= (forward_marker || forward_single) && !lock_lost && !(live && timed_out);
      if (time_update) begin
        last_time <= frame_time;
        last_time_valid <= 1'b1;
      end

      if (forward_marker || forward_single) begin
        item_valid <= 1'b1;
        item_data[71:70] <= forward_marker ? FIFO_MARKER : FIFO_SINGLE;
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

      // losses, from the most serious cause down; a lock loss or a timeout forgets the newest
      // time, so the first marker after it rejoins whatever its time, as in the reference model
      if (lock_lost) begin
        last_time_valid <= 1'b0;
        count_drops <= 1'b0;
        if (live) begin
          live <= 1'b0;
          loss_pending <= 1'b1;
          loss_cause <= LOSS_CODE_ERRORS;
        end
      end else if (live && lost) begin
        live <= 1'b0;
        if (timed_out)
          last_time_valid <= 1'b0;
        loss_pending <= 1'b1;
        loss_cause <= LOSS_TIMEOUT;
        // no room: the lane is reported lost and must rejoin at a marker
        if (!timed_out)
          count_drops <= 1'b1;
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

  // lane FIFO into the core, and its high-water mark since the last read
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

  always_ff @(posedge clock) begin
    if (reset || high_water_clear)
      high_water <= fifo_level;
    else if (fifo_level > high_water)
      high_water <= fifo_level;
  end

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

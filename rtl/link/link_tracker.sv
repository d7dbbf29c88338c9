module link_tracker #(
  parameter int HOME_TAP = 40,
  parameter int WRAP_TAP = 120,
  parameter int PROBE_REACH = 3,
  parameter int PROBE_DWELL = 1,
  parameter int RECENTRE_GUARD = 4,
  parameter int SCAN_STEP = 4,
  parameter int SCAN_SETTLE = 12,
  parameter int SCAN_DWELL = 16,
  parameter int MIN_RUN = 3,
  parameter int VERIFY_CHARS = 32,
  parameter int WINDOW_CHARS = 8
) (
  input  logic       clock,
  input  logic       reset,

  input  logic       char_valid_in,
  input  logic       char_error_in,
  input  logic       char_idle_in,
  input  logic       comma_aligned_in,
  input  logic       comma_misaligned_in,
  input  logic       realigned_in,
  input  logic       marker_end,

  output logic       delay_loadn,
  output logic       delay_move,
  output logic       delay_direction,
  output logic       realign,

  output logic       locked,
  output logic       window_active,
  output logic       lock_lost,
  output logic [6:0] tap,
  output logic       excursion
);

  localparam int TAP_MAX = 127;

  typedef enum logic [2:0] {
    HOME,
    SCAN_SETTLE_STATE,
    SCAN_DWELL_STATE,
    CENTER,
    VERIFY,
    LOCKED
  } state_e;

  state_e state;

  // character events are registered here; only the window start is taken at once
  logic char_valid;
  logic char_error;
  logic char_idle;
  logic comma_aligned;
  logic comma_misaligned;
  logic realigned;

  always_ff @(posedge clock) begin
    char_valid <= char_valid_in && !reset;
    char_error <= char_error_in;
    char_idle <= char_idle_in;
    comma_aligned <= comma_aligned_in && !reset;
    comma_misaligned <= comma_misaligned_in && !reset;
    realigned <= realigned_in && !reset;
  end

  // delay line mover, one tap per two cycles
  logic [6:0] move_pending;
  logic       move_up;
  logic       mover_idle;

  assign mover_idle = move_pending == '0;
  assign delay_direction = !move_up;

  // MOVE rises with the request and falls a cycle later, so DIRECTION is settled a cycle before
  task automatic request_move(input logic up, input logic [6:0] count);
    move_pending <= count;
    move_up <= up;
    delay_move <= count != '0;
  endtask

  // acquisition
  logic       error_event;
  logic [4:0] timer;
  logic [5:0] dwell_count;
  logic       position_bad;
  logic [6:0] run_start;
  logic [5:0] run_length;
  logic [6:0] best_start;
  logic [5:0] best_length;
  logic [9:0] verify_count;
  logic [5:0] verify_good;
  logic       verify_comma;
  logic [6:0] center;
  logic [6:0] raw_center;
  logic       scan_good;
  logic       scan_last;
  logic [6:0] candidate_start;
  logic [5:0] candidate_length;
  logic       closing;
  logic [6:0] closed_start;
  logic [5:0] closed_length;
  logic [6:0] recentre_step;
  logic [6:0] target;
  logic [6:0] low_threshold;
  logic [6:0] high_threshold;
  logic       tap_at_bottom;
  logic       tap_below_low;
  logic       tap_below_high;

  // tracking
  logic [5:0] score;
  logic [3:0] window_chars;
  logic       window_bad;
  logic       window_probe;
  logic       window_wrap;
  logic       verdict_pending;
  logic       probe_up;
  logic       favour_up;
  logic       favour_valid;
  logic [1:0] probe_turn;
  logic       probe_returning;
  logic [1:0] probe_dwell;
  logic       wrap_pending;
  logic [2:0] wrap_offset;

  assign error_event = (char_valid && char_error) || comma_misaligned || realigned;

  always_ff @(posedge clock)
    realign <= !reset && (state == VERIFY || state == SCAN_DWELL_STATE || state == SCAN_SETTLE_STATE
                          || (window_active && window_wrap));

  // run bookkeeping, and the run centre folded into the range from which a wrap is possible
  always_comb begin
    scan_good = !position_bad;
    candidate_start = (run_length == '0) ? tap : run_start;
    candidate_length = run_length + 6'(scan_good);
    center = raw_center;
    if (raw_center < 7'(HOME_TAP))
      center = raw_center + 7'(WRAP_TAP - HOME_TAP);
    else if (raw_center >= 7'(WRAP_TAP))
      center = raw_center - 7'(WRAP_TAP - HOME_TAP);
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= HOME;
      locked <= 1'b0;
      tap <= 7'(HOME_TAP);
      delay_loadn <= 1'b0;
      move_pending <= '0;
      delay_move <= 1'b0;
      lock_lost <= 1'b0;
      window_active <= 1'b0;
      verdict_pending <= 1'b0;
      excursion <= 1'b0;
      timer <= '0;
      score <= '0;
    end else begin
      delay_loadn <= 1'b1;
      lock_lost <= 1'b0;

      // the tap count follows the falling edges of MOVE and the LOADN pulses
      if (move_pending != '0) begin
        delay_move <= !delay_move;
        if (delay_move) begin
          move_pending <= move_pending - 1'b1;
          tap <= move_up ? tap + 1'b1 : tap - 1'b1;
        end
      end
      if (!delay_loadn)
        tap <= 7'(HOME_TAP);

      // tap comparisons are registered; the tap is still when a verdict uses them
      tap_at_bottom <= tap <= 7'(2 * PROBE_REACH);
      scan_last <= tap > 7'(TAP_MAX - SCAN_STEP);
      tap_below_low <= tap < low_threshold;
      tap_below_high <= tap <= high_threshold;

      // a closed run is compared with the best one a cycle later
      closing <= 1'b0;
      if (closing && closed_length > best_length) begin
        best_start <= closed_start;
        best_length <= closed_length;
      end

      case (state)
        // acquisition scans every SCAN_STEP taps from 0 up and keeps the longest clean run
        HOME: begin
          if (delay_loadn && mover_idle && timer == '0) begin
            delay_loadn <= 1'b0;
            timer <= 5'd1;
          end else if (timer == 5'd1) begin
            request_move(1'b0, 7'(HOME_TAP));
            run_length <= '0;
            best_length <= '0;
            closing <= 1'b0;
            timer <= 5'd2;
          end else if (timer == 5'd2 && mover_idle) begin
            timer <= 5'(SCAN_SETTLE);
            state <= SCAN_SETTLE_STATE;
          end
        end

        SCAN_SETTLE_STATE: begin
          if (mover_idle) begin
            if (timer != '0) begin
              timer <= timer - 1'b1;
            end else begin
              dwell_count <= 6'(SCAN_DWELL);
              position_bad <= 1'b0;
              state <= SCAN_DWELL_STATE;
            end
          end
        end

        SCAN_DWELL_STATE: begin
          if (error_event)
            position_bad <= 1'b1;
          if (char_valid)
            dwell_count <= dwell_count - 1'b1;
          if (dwell_count == '0) begin
            if (scan_good && run_length == '0)
              run_start <= tap;
            run_length <= scan_good ? run_length + 1'b1 : '0;
            closing <= !scan_good || scan_last;
            closed_start <= candidate_start;
            closed_length <= candidate_length;
            if (scan_last) begin
              timer <= '0;
              state <= CENTER;
            end else begin
              request_move(1'b1, 7'(SCAN_STEP));
              timer <= 5'(SCAN_SETTLE);
              state <= SCAN_SETTLE_STATE;
            end
          end
        end

        // the centre and the recentre thresholds are registered first, then the move is made
        CENTER: begin
          if (mover_idle && timer == '0) begin
            timer <= 5'd3;
          end else if (mover_idle && timer == 5'd3) begin
            raw_center <= best_start + 7'(best_length - 1'b1) * 7'(SCAN_STEP / 2);
            timer <= 5'd2;
          end else if (mover_idle) begin
            if (best_length < 6'(MIN_RUN)) begin
              timer <= '0;
              state <= HOME;
            end else if (timer == 5'd2) begin
              target <= center;
              // half the measured opening less the probe reach and a guard brings a tap
              // that found an edge back to about the centre
              recentre_step <= 7'(best_length) * 7'(SCAN_STEP / 2) - 7'(PROBE_REACH + RECENTRE_GUARD);
              timer <= 5'd1;
            end else begin
              request_move(1'b0, tap - target);
              low_threshold <= recentre_step + 7'(PROBE_REACH);
              high_threshold <= 7'(TAP_MAX - PROBE_REACH) - recentre_step;
              verify_count <= '0;
              verify_good <= '0;
              verify_comma <= 1'b0;
              state <= VERIFY;
            end
          end
        end

        VERIFY: begin
          if (mover_idle) begin
            if (comma_aligned)
              verify_comma <= 1'b1;
            if (error_event)
              verify_good <= '0;
            else if (char_valid && verify_good != 6'(VERIFY_CHARS))
              verify_good <= verify_good + 1'b1;
            if (char_valid)
              verify_count <= verify_count + 1'b1;
            if (verify_good == 6'(VERIFY_CHARS) && verify_comma) begin
              state <= LOCKED;
              locked <= 1'b1;
              score <= '0;
              probe_up <= 1'b1;
              favour_valid <= 1'b0;
              probe_turn <= '0;
              wrap_pending <= 1'b0;
            end else if (verify_count == '1) begin
              timer <= '0;
              state <= HOME;
            end
          end
        end

        default: begin
          // bursts of code errors outside the probe windows mean the lock is gone
          if (!window_active) begin
            if (error_event)
              score <= (score >= 6'd24) ? 6'd32 : score + 6'd8;
            else if (char_valid && score != '0)
              score <= score - 1'b1;
          end

          // a window opens on the last character of a code-clean marker
          if (marker_end && !window_active && !verdict_pending) begin
            window_active <= 1'b1;
            window_chars <= '0;
            window_bad <= 1'b0;
            window_probe <= 1'b0;
            window_wrap <= 1'b0;
            if (mover_idle) begin
              if (wrap_pending) begin
                delay_loadn <= 1'b0;
                window_wrap <= 1'b1;
                wrap_pending <= 1'b0;
              end else begin
                request_move(probe_up, 7'(PROBE_REACH));
                window_probe <= 1'b1;
                probe_returning <= 1'b0;
                probe_dwell <= 2'(PROBE_DWELL);
                excursion <= 1'b1;
              end
            end
          end

          // out, a short dwell at the far tap, and back
          if (window_probe && excursion && !probe_returning && mover_idle) begin
            if (probe_dwell != '0) begin
              probe_dwell <= probe_dwell - 1'b1;
            end else begin
              request_move(!probe_up, 7'(PROBE_REACH));
              probe_returning <= 1'b1;
            end
          end else if (window_probe && excursion && probe_returning && mover_idle) begin
            excursion <= 1'b0;
          end

          if (window_active) begin
            if ((char_valid && (char_error || !char_idle)) || comma_misaligned)
              window_bad <= 1'b1;
            if (char_valid && window_chars == 4'(WINDOW_CHARS - 1)) begin
              window_active <= 1'b0;
              verdict_pending <= 1'b1;
            end
            if (char_valid)
              window_chars <= window_chars + 1'b1;
          end

          // window verdict: an edge within reach sends the tap back to about the centre
          if (verdict_pending && !excursion && !window_active) begin
            verdict_pending <= 1'b0;
            if (window_wrap) begin
              if (wrap_offset != '0)
                request_move(1'b1, 7'(wrap_offset));
            end else if (window_probe) begin
              // under drift the edge that came close is probed three windows in four
              probe_turn <= probe_turn + 1'b1;
              if (window_bad) begin
                favour_up <= probe_up;
                favour_valid <= 1'b1;
                probe_up <= probe_up;
              end else if (favour_valid) begin
                probe_up <= (probe_turn == 2'd3) ? !favour_up : favour_up;
              end else begin
                probe_up <= !probe_up;
              end
              if (window_bad && probe_up) begin
                if (tap_at_bottom) begin
                  // the line is out of delay at its low end: relock one unit interval higher
                  move_pending <= '0;
                  lock_lost <= 1'b1;
                  timer <= '0;
                  state <= HOME;
                  locked <= 1'b0;
                end else if (tap_below_low) begin
                  request_move(1'b0, tap - 7'(PROBE_REACH));
                end else begin
                  request_move(1'b0, recentre_step);
                end
              end else if (window_bad) begin
                if (tap_below_high)
                  request_move(1'b1, recentre_step);
                else
                  request_move(1'b1, 7'(TAP_MAX - PROBE_REACH) - tap);
              end
            end
          end

          // a wrap is taken in the next window, one unit interval lower with a word realignment
          if (!marker_end && !window_active && !verdict_pending && mover_idle && tap >= 7'(WRAP_TAP)) begin
            wrap_pending <= 1'b1;
            wrap_offset <= 3'(tap - 7'(WRAP_TAP));
          end

          if (score >= 6'd32) begin
            move_pending <= '0;
            delay_move <= 1'b0;
            lock_lost <= 1'b1;
            timer <= '0;
            state <= HOME;
            locked <= 1'b0;
          end
        end
      endcase

      if (state != LOCKED) begin
        window_active <= 1'b0;
        verdict_pending <= 1'b0;
        excursion <= 1'b0;
      end
    end
  end

endmodule

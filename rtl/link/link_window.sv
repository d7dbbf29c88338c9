module link_window
  import link_pkg::*;
#(
  parameter int HOME_TAP = 40,
  parameter int PROBE_REACH = 3,
  parameter int PROBE_DWELL = 1,
  parameter int WINDOW_CHARS = 8
) (
  input  logic         clock,
  input  logic         reset,

  input  logic         char_valid_in,
  input  logic         char_error_in,
  input  logic         char_idle_in,
  input  logic         comma_aligned_in,
  input  logic         comma_misaligned_in,
  input  logic         realigned_in,
  input  logic         marker_end,

  input  logic         sample,
  output window_view_t view,
  input  logic         command_valid,
  input  command_t     command,

  output logic         delay_loadn,
  output logic         delay_move,
  output logic         delay_direction,
  output logic         realign,
  output logic         locked,
  output logic         window_active,
  output logic         lock_lost,
  output logic [6:0]   tap,
  output logic         excursion
);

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

  logic [6:0] move_pending;
  logic       move_up;
  logic       mover_idle;
  logic       verdict_pending;
  logic       window_bad;
  logic       window_probe;
  logic       window_wrap;
  logic [2:0] window_chars;
  logic       probe_up;
  logic       probe_returning;
  logic [1:0] probe_dwell;
  logic       wrap_pending;
  logic [2:0] chars;
  logic       error_seen;
  logic       comma_seen;
  logic       error_event;
  logic       clean_char;
  logic [5:0] score;
  logic [5:0] score_step;
  logic       window_open;
  logic       own_command;

  assign mover_idle = move_pending == '0;
  assign delay_direction = !move_up;
  assign error_event = (char_valid && char_error) || comma_misaligned || realigned;
  assign clean_char = char_valid && !char_error;
  assign window_open = marker_end && locked && !window_active && !verdict_pending;
  assign own_command = command_valid && !reset;

  assign view.tap = tap;
  assign view.mover_idle = mover_idle;
  assign view.window_busy = window_active || verdict_pending || excursion;
  assign view.verdict_ready = verdict_pending && !excursion && !window_active;
  assign view.window_bad = window_bad;
  assign view.window_probe = window_probe;
  assign view.window_wrap = window_wrap;
  assign view.score_full = score[5];
  assign view.chars = chars;
  assign view.error = error_seen;
  assign view.comma = comma_seen;

  always_ff @(posedge clock)
    realign <= !reset && (!locked || (window_active && window_wrap));

  // error score outside the windows, per character; it stops at 32 or more until the engine
  // drops the lock, because the engine looks only every eighth cycle
  always_comb begin
    if (error_event)
      score_step = clean_char ? 6'd7 : 6'd8;
    else
      score_step = {6{clean_char && score != '0}};
  end

  always_ff @(posedge clock) begin
    if (reset || !locked)
      score <= '0;
    else if (!score[5] && !window_active)
      score <= score + score_step;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      locked <= 1'b0;
      tap <= 7'(HOME_TAP);
      delay_loadn <= 1'b0;
      move_pending <= '0;
      delay_move <= 1'b0;
      lock_lost <= 1'b0;
      window_active <= 1'b0;
      verdict_pending <= 1'b0;
      excursion <= 1'b0;
      wrap_pending <= 1'b0;
      chars <= '0;
      error_seen <= 1'b0;
      comma_seen <= 1'b0;
    end else begin
      delay_loadn <= 1'b1;
      lock_lost <= 1'b0;

      // events since the engine's last look; the window's own characters are not counted
      if (sample) begin
        chars <= 3'(char_valid && !window_active);
        error_seen <= error_event && !window_active;
        comma_seen <= comma_aligned;
      end else begin
        if (char_valid && !window_active && chars != 3'd7)
          chars <= chars + 1'b1;
        if (error_event && !window_active)
          error_seen <= 1'b1;
        if (comma_aligned)
          comma_seen <= 1'b1;
      end

      // mover, one tap per two cycles; the tap follows the falling edges of MOVE
      if (move_pending != '0) begin
        delay_move <= !delay_move;
        if (delay_move) begin
          move_pending <= move_pending - 1'b1;
          tap <= tap + {{6{!move_up}}, 1'b1};
        end
      end
      if (!delay_loadn)
        tap <= 7'(HOME_TAP);

      // a window opens on the last character of a code-clean marker
      if (window_open) begin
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
            move_pending <= 7'(PROBE_REACH);
            move_up <= probe_up;
            delay_move <= 1'b1;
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
          move_pending <= 7'(PROBE_REACH);
          move_up <= !probe_up;
          delay_move <= 1'b1;
          probe_returning <= 1'b1;
        end
      end else if (window_probe && excursion && probe_returning && mover_idle) begin
        excursion <= 1'b0;
      end

      if (window_active) begin
        if ((char_valid && (char_error || !char_idle)) || comma_misaligned)
          window_bad <= 1'b1;
        if (char_valid && window_chars == 3'(WINDOW_CHARS - 1)) begin
          window_active <= 1'b0;
          verdict_pending <= 1'b1;
        end
        if (char_valid)
          window_chars <= window_chars + 1'b1;
      end

      // engine commands; a verdict is taken only while no window or excursion runs
      if (own_command) begin
        if (command.take_verdict)
          verdict_pending <= 1'b0;
        if (command.set_probe)
          probe_up <= command.probe_up;
        if (command.set_wrap)
          wrap_pending <= 1'b1;
        if (command.load)
          delay_loadn <= 1'b0;
        if (command.move) begin
          move_pending <= command.count;
          move_up <= command.up;
          delay_move <= command.count != '0;
        end
        if (command.lock) begin
          locked <= 1'b1;
          wrap_pending <= 1'b0;
        end
        if (command.lose) begin
          move_pending <= '0;
          delay_move <= 1'b0;
          locked <= 1'b0;
          lock_lost <= 1'b1;
        end
      end

      if (!locked) begin
        window_active <= 1'b0;
        verdict_pending <= 1'b0;
        excursion <= 1'b0;
      end
    end
  end

endmodule

module link_tracker
  import link_pkg::*;
#(
  parameter int LINKS = 8,
  parameter int HOME_TAP = 40,
  parameter int WRAP_TAP = 120,
  parameter int PROBE_REACH = 3,
  parameter int RECENTRE_GUARD = 4,
  parameter int SCAN_STEP = 4,
  parameter int SCAN_SETTLE = 2,
  parameter int SCAN_DWELL = 16,
  parameter int MIN_RUN = 3,
  parameter int VERIFY_CHARS = 32
) (
  input  logic             clock,
  input  logic             reset,
  output logic [LINKS-1:0] sample,
  input  window_view_t     view [LINKS],
  output logic [LINKS-1:0] command_valid,
  output command_t         command
);

  localparam int TAP_MAX = 127;
  localparam int INDEX_BITS = $clog2(LINKS);

  typedef enum logic [2:0] {
    HOME,
    SCAN_SETTLE_STATE,
    SCAN_DWELL_STATE,
    CENTER,
    VERIFY,
    LOCKED
  } state_e;

  // per-link state, one record per link in distributed RAM
  typedef struct packed {
    state_e     state;
    logic [2:0] timer;
    logic [4:0] dwell;
    logic       position_bad;
    logic [6:0] run_start;
    logic [5:0] run_length;
    logic [6:0] best_start;
    logic [5:0] best_length;
    logic [9:0] verify_count;
    logic [5:0] verify_good;
    logic       verify_comma;
    logic [6:0] target;
    logic [6:0] recentre_step;
    logic [6:0] low_threshold;
    logic [6:0] high_threshold;
    logic       probe_up;
    logic       favour_up;
    logic       favour_valid;
    logic [1:0] probe_turn;
    logic [2:0] wrap_offset;
  } record_t;

  record_t record_memory [LINKS];

  // one link per cycle: look, prepare, decide and write back; a link comes round again every
  // LINKS cycles, after its record and its order have both landed
  logic [INDEX_BITS-1:0] visit;
  logic [INDEX_BITS-1:0] decide_link;
  logic [LINKS-1:0]      known;
  logic [INDEX_BITS-1:0] prepare_link;
  logic                  prepare_valid;
  logic                  decide_valid;
  record_t               fetched;
  window_view_t          viewed;
  record_t               looked;
  window_view_t          seen;
  logic                  tap_at_bottom;
  logic                  scan_last;
  logic                  tap_below_low;
  logic                  tap_below_high;
  logic                  tap_at_wrap;
  logic [6:0]            tap_to_target;
  logic [6:0]            tap_to_reach;
  logic [6:0]            tap_to_top;

  always_comb
    for (int i = 0; i < LINKS; i++)
      sample[i] = visit == INDEX_BITS'(i) && !reset;

  // look: the record and the link's view
  always_ff @(posedge clock) begin
    window_view_t v;
    record_t r;
    v = view[visit];
    r = record_memory[visit];
    if (reset) begin
      visit <= '0;
      prepare_valid <= 1'b0;
      decide_valid <= 1'b0;
    end else begin
      visit <= visit + 1'b1;
      prepare_valid <= 1'b1;
      decide_valid <= prepare_valid;
    end
    prepare_link <= visit;
    decide_link <= prepare_link;
    fetched <= r;
    if (!known[visit])
      fetched.state <= HOME;
    if (!known[visit])
      fetched.timer <= '0;
    viewed <= v;
  end

  // prepare: the sums and compares of the decision, each from registers
  logic [6:0]  good_sum;
  logic [10:0] count_sum;
  logic        dwell_done;
  logic        scan_good;
  logic [6:0]  candidate_start;
  logic [5:0]  candidate_length;
  logic        candidate_better;
  logic [6:0]  raw_center;
  logic [6:0]  center;
  logic [6:0]  opening_step;
  logic [6:0]  low_from_step;
  logic [6:0]  high_from_step;
  logic        run_short;

  always_ff @(posedge clock) begin
    logic       good;
    logic [5:0] length;
    looked <= fetched;
    seen <= viewed;
    tap_at_bottom <= viewed.tap <= 7'(2 * PROBE_REACH);
    scan_last <= viewed.tap > 7'(TAP_MAX - SCAN_STEP);
    tap_below_low <= viewed.tap < fetched.low_threshold;
    tap_below_high <= viewed.tap <= fetched.high_threshold;
    tap_at_wrap <= viewed.tap >= 7'(WRAP_TAP);
    tap_to_target <= viewed.tap - fetched.target;
    tap_to_reach <= viewed.tap - 7'(PROBE_REACH);
    tap_to_top <= 7'(TAP_MAX - PROBE_REACH) - viewed.tap;

    good_sum <= 7'(fetched.verify_good) + 7'(viewed.chars);
    count_sum <= 11'(fetched.verify_count) + 11'(viewed.chars);
    dwell_done <= 5'(viewed.chars) >= fetched.dwell;
    good = !(fetched.position_bad || viewed.error);
    length = fetched.run_length + 6'(good);
    scan_good <= good;
    candidate_start <= (fetched.run_length == '0) ? viewed.tap : fetched.run_start;
    candidate_length <= length;
    candidate_better <= length > fetched.best_length;
    raw_center <= fetched.best_start + 7'(fetched.best_length - 1'b1) * 7'(SCAN_STEP / 2);
    // the run centre folded into the range from which a wrap is possible
    center <= fetched.target;
    if (fetched.target < 7'(HOME_TAP))
      center <= fetched.target + 7'(WRAP_TAP - HOME_TAP);
    else if (fetched.target >= 7'(WRAP_TAP))
      center <= fetched.target - 7'(WRAP_TAP - HOME_TAP);
    // half the measured opening less the probe reach and a guard brings a tap that found an
    // edge back to about the centre
    opening_step <= 7'(fetched.best_length) * 7'(SCAN_STEP / 2) - 7'(PROBE_REACH + RECENTRE_GUARD);
    low_from_step <= fetched.recentre_step + 7'(PROBE_REACH);
    high_from_step <= 7'(TAP_MAX - PROBE_REACH) - fetched.recentre_step;
    run_short <= fetched.best_length < 6'(MIN_RUN);
  end

  // decide
  record_t    next;
  command_t   order;
  logic       error_seen;

  always_comb begin
    next = looked;
    order = '0;
    error_seen = seen.error;

    case (looked.state)
      // acquisition scans every SCAN_STEP taps from 0 up and keeps the longest clean run
      HOME: begin
        if (looked.timer == 3'd0 && seen.mover_idle) begin
          order.load = 1'b1;
          next.timer = 3'd1;
        end else if (looked.timer == 3'd1) begin
          order.move = 1'b1;
          order.up = 1'b0;
          order.count = 7'(HOME_TAP);
          next.run_length = '0;
          next.best_length = '0;
          next.timer = 3'd2;
        end else if (looked.timer == 3'd2 && seen.mover_idle) begin
          next.timer = 3'(SCAN_SETTLE);
          next.state = SCAN_SETTLE_STATE;
        end
      end

      SCAN_SETTLE_STATE: begin
        if (seen.mover_idle) begin
          if (looked.timer != '0) begin
            next.timer = looked.timer - 1'b1;
          end else begin
            next.dwell = 5'(SCAN_DWELL);
            next.position_bad = 1'b0;
            next.state = SCAN_DWELL_STATE;
          end
        end
      end

      SCAN_DWELL_STATE: begin
        next.position_bad = !scan_good;
        next.dwell = looked.dwell - 5'(seen.chars);
        if (dwell_done) begin
          if (scan_good && looked.run_length == '0)
            next.run_start = seen.tap;
          next.run_length = scan_good ? looked.run_length + 1'b1 : '0;
          if ((!scan_good || scan_last) && candidate_better) begin
            next.best_start = candidate_start;
            next.best_length = candidate_length;
          end
          if (scan_last) begin
            next.timer = '0;
            next.state = CENTER;
          end else begin
            order.move = 1'b1;
            order.up = 1'b1;
            order.count = 7'(SCAN_STEP);
            next.timer = 3'(SCAN_SETTLE);
            next.state = SCAN_SETTLE_STATE;
          end
        end
      end

      // the centre and the recentre thresholds are registered first, then the move is made
      CENTER: begin
        if (seen.mover_idle) begin
          if (looked.timer == 3'd0) begin
            next.timer = 3'd3;
          end else if (looked.timer == 3'd3) begin
            next.target = raw_center;
            next.timer = 3'd2;
          end else if (run_short) begin
            next.timer = '0;
            next.state = HOME;
          end else if (looked.timer == 3'd2) begin
            next.target = center;
            next.recentre_step = opening_step;
            next.timer = 3'd1;
          end else begin
            order.move = 1'b1;
            order.up = 1'b0;
            order.count = tap_to_target;
            next.low_threshold = low_from_step;
            next.high_threshold = high_from_step;
            next.verify_count = '0;
            next.verify_good = '0;
            next.verify_comma = 1'b0;
            next.state = VERIFY;
          end
        end
      end

      VERIFY: begin
        if (seen.mover_idle) begin
          next.verify_comma = looked.verify_comma || seen.comma;
          if (error_seen)
            next.verify_good = '0;
          else
            next.verify_good = (good_sum >= 7'(VERIFY_CHARS)) ? 6'(VERIFY_CHARS) : good_sum[5:0];
          next.verify_count = count_sum[9:0];
          if (looked.verify_good == 6'(VERIFY_CHARS) && looked.verify_comma) begin
            order.lock = 1'b1;
            order.set_probe = 1'b1;
            order.probe_up = 1'b1;
            next.state = LOCKED;
            next.probe_up = 1'b1;
            next.favour_valid = 1'b0;
            next.probe_turn = '0;
          end else if (count_sum[10]) begin
            next.timer = '0;
            next.state = HOME;
          end
        end
      end

      default: begin
        // window verdict: an edge within reach sends the tap back to about the centre
        if (seen.verdict_ready) begin
          order.take_verdict = 1'b1;
          if (seen.window_wrap) begin
            if (looked.wrap_offset != '0) begin
              order.move = 1'b1;
              order.up = 1'b1;
              order.count = 7'(looked.wrap_offset);
            end
          end else if (seen.window_probe) begin
            // under drift the edge that came close is probed three windows in four
            next.probe_turn = looked.probe_turn + 1'b1;
            order.set_probe = 1'b1;
            order.probe_up = looked.probe_up;
            if (seen.window_bad) begin
              next.favour_up = looked.probe_up;
              next.favour_valid = 1'b1;
            end else if (looked.favour_valid) begin
              order.probe_up = (looked.probe_turn == 2'd3) ? !looked.favour_up : looked.favour_up;
            end else begin
              order.probe_up = !looked.probe_up;
            end
            next.probe_up = order.probe_up;
            if (seen.window_bad && looked.probe_up) begin
              order.move = 1'b1;
              order.up = 1'b0;
              order.count = tap_below_low ? tap_to_reach : looked.recentre_step;
              // out of delay at the low end: the tap goes to 0 and the next window loads the home
              // tap, which jumps over the edge into the next bit
              if (tap_at_bottom) begin
                order.count = seen.tap;
                order.set_wrap = 1'b1;
                next.wrap_offset = '0;
              end
            end else if (seen.window_bad) begin
              order.move = 1'b1;
              order.up = 1'b1;
              order.count = tap_below_high ? looked.recentre_step : tap_to_top;
            end
          end
        end

        // a wrap is taken in the next window, one unit interval lower with a word realignment
        if (!seen.window_busy && seen.mover_idle && tap_at_wrap) begin
          order.set_wrap = 1'b1;
          next.wrap_offset = seen.tap[2:0] - 3'(WRAP_TAP);
        end

        // bursts of code errors outside the probe windows mean the lock is gone
        if (seen.score_full) begin
          order.lose = 1'b1;
          next.timer = '0;
          next.state = HOME;
        end
      end
    endcase
  end

  // write back and send the order
  always_ff @(posedge clock) begin
    if (decide_valid && !reset)
      record_memory[decide_link] <= next;
    if (reset) begin
      known <= '0;
      command_valid <= '0;
    end else begin
      command_valid <= '0;
      if (decide_valid) begin
        known[decide_link] <= 1'b1;
        command_valid[decide_link] <= order != '0;
      end
    end
    command <= order;
  end

endmodule

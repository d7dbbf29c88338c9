module sweep_analysis
  import pet_pkg::*;
  import eth_pkg::*;
#(
  parameter int NFOV_MAX = 3
) (
  input  logic             clock,
  input  logic             reset,
  input  logic             board_reset,

  // settings and run state, logged for each half at the commit of its frame
  input  logic [20:0]      start_delay,
  input  logic [20:0]      step,
  input  logic [11:0]      count,
  input  logic [31:0]      dwell,
  input  logic [47:0]      origin,
  input  logic             running,
  input  logic             run_change,
  input  logic             frame_armed,
  input  logic             frame_parity,
  input  logic [47:0]      frame_boundary,
  input  logic [15:0]      offsets [16],
  input  logic             loss,

  input  logic             start,
  input  logic             half,
  input  logic [3:0]       significance,
  input  logic [3:0]       reference,

  output logic             busy,
  output logic [2:0]       result,
  output logic             converged,
  output logic [12:0]      sweeps,
  output logic [18:0]      frame,
  output logic [3:0]       flags,
  output logic [31:0]      cycles,

  // readout port, through the arbiter
  output logic             request_valid,
  input  logic             request_ready,
  output readout_request_t request,
  input  logic             data_valid,
  output logic             data_ready,
  input  readout_word_t    data_word,
  input  logic             request_done,

  // register reads: peak words by pair, solved words by module
  input  logic             read_enable,
  input  logic [11:0]      read_address,
  output logic [31:0]      read_data
);

  localparam int PAIRS = 8 + 16 * NFOV_MAX;
  localparam int PARTNERS = 2 * NFOV_MAX + 1;
  localparam int SWEEPS_MAX = 4096;

  localparam logic [2:0] RESULT_DONE = 3'd1;
  localparam logic [2:0] RESULT_NOT_READY = 3'd2;
  localparam logic [2:0] RESULT_INCOMPLETE = 3'd3;
  localparam logic [2:0] RESULT_FLAGGED = 3'd4;

  typedef struct packed {
    logic        valid;
    logic [3:0]  significance;
    logic        sign;
    logic [10:0] step;
    logic [31:0] count;
    logic [22:0] delta;
  } peak_t;

  typedef struct packed {
    logic [20:0] start_delay;
    logic [20:0] step;
    logic [11:0] count;
    logic [31:0] dwell;
    logic [47:0] origin;
    logic [47:0] frame_start;
    logic        start_seen;
    logic        interrupted;
    logic        lost;
  } half_log_t;

  function automatic logic [7:0] pair_modules(input logic [6:0] pair_id);
    logic [3:0] first;
    logic [3:0] span;
    if (pair_id < 7'd8)
      return {pair_id[3:0], pair_id[3:0] + 4'd8};
    first = 4'(pair_id - 7'd8);
    span = 4'd7 - 4'((pair_id - 7'd8) >> 4);
    return {first, first + span};
  endfunction

  // a table rather than a product, which would take a multiplier block
  function automatic logic [7:0] square(input logic [3:0] value);
    logic [7:0] total;
    total = '0;
    for (int i = 0; i < 4; i++)
      if (value[i])
        total = total + (8'(value) << i);
    return total;
  endfunction

  // half logs: settings and frame start at the commit, run and offset changes while open
  half_log_t   log_word [2];
  logic [15:0] log_offset [2][16];
  logic [15:0] log_changed [2];
  logic        armed_previous;
  logic [15:0] offsets_previous [16];
  logic [1:0]  open_half;

  assign open_half[0] = frame_parity == 1'b0 || frame_armed;
  assign open_half[1] = frame_parity == 1'b1 || frame_armed;

  always_ff @(posedge clock) begin
    armed_previous <= frame_armed;
    offsets_previous <= offsets;
    for (int h = 0; h < 2; h++) begin
      if (open_half[h] && run_change)
        log_word[h].interrupted <= 1'b1;
      if (open_half[h] && loss)
        log_word[h].lost <= 1'b1;
      for (int m = 0; m < 16; m++)
        if (open_half[h] && offsets[m] != offsets_previous[m])
          log_changed[h][m] <= 1'b1;
    end

    if (frame_armed && !armed_previous) begin
      log_word[!frame_parity] <= '{start_delay, step, count, dwell, origin, frame_boundary, 1'b1,
                                   !running || run_change, 1'b0};
      log_offset[!frame_parity] <= offsets;
      log_changed[!frame_parity] <= '0;
    end

    if (board_reset) begin
      armed_previous <= 1'b0;
      for (int m = 0; m < 16; m++)
        offsets_previous[m] <= '0;
      for (int h = 0; h < 2; h++) begin
        log_word[h] <= {21'd0, 21'd32, 12'd64, 32'd1250, 48'd0, 48'd0, 1'b0, 1'b1, 1'b0};
        for (int m = 0; m < 16; m++)
          log_offset[h][m] <= '0;
        log_changed[h] <= '0;
      end
    end
  end

  typedef enum logic [4:0] {
    IDLE, CLEAR, REQUEST, HEADER, HEADER_FRAME, HEADER_BOUNDARY, BINS, CHUNK_END, STORE,
    EXCESS, SQUARE, SPREAD, COMPARE, WRITE,
    TREE_MODULE, TREE_WAIT, TREE_PAIR, TREE_ROUND,
    MODULE, PAIR_WAIT, PAIR_ADD, DIVIDE, UPDATE, SWEEP_END,
    CYCLE_LENGTH, FRAME_LENGTH, FRAME_CYCLES, PUBLISH
  } state_e;

  state_e      state;
  half_log_t   work_log;
  logic [15:0] work_changed;
  logic [3:0]  work_significance;
  logic [3:0]  work_reference;
  logic        work_invalid;
  logic        work_extended;
  logic [47:0] frame_end;
  logic [18:0] work_frame;
  logic        analysis_half;
  logic [6:0]  pair;
  logic        sign;
  logic [11:0] chunk_first;
  logic [8:0]  chunk_count;
  logic [8:0]  received;
  logic [11:0] k;
  logic [21:0] delay;
  peak_t       best;
  logic [43:0] bin_sum;
  logic [3:0]  tag;

  // peak store: two banks of one word per pair, the published bank read by the registers
  peak_t        store [0:255];
  logic         store_write;
  peak_t        store_written;
  peak_t        store_word;
  logic [7:0]   store_address;
  logic         bank;
  logic [127:0] pair_used;
  logic [21:0]  chunk_delay;
  logic         last_chunk;

  assign last_chunk = 12'(chunk_first) + 12'(chunk_count) >= work_log.count;

  always_ff @(posedge clock) begin
    if (store_write)
      store[{!bank, pair}] <= store_written;
    store_word <= store[store_address];
  end

  // significance of the peak, by one shift-and-add multiplier: excess = P M - B against
  // spread = M (B + M), both sides squared
  logic [56:0]        multiplicand;
  logic               multiply_fresh;
  logic               multiplier_bit;
  logic [47:0]        multiplier;
  logic [5:0]         multiplier_bits;
  logic               multiply_busy;
  logic [95:0]        product;
  logic [11:0]        others;
  logic [43:0]        background;
  logic signed [45:0] excess;
  logic [89:0]        excess_square;
  logic [56:0]        spread;
  logic [3:0]         observed;
  logic [3:0]         observed_next;
  logic [3:0]         trial;
  logic [7:0]         trial_square;
  logic [7:0]         pair_ends;
  logic [2:0]         trial_bit;
  logic               positive;

  assign others = 12'({work_log.count, 1'b0} - 13'd1);
  // the excess and the square compare are registered, and the states wait a cycle after the
  // product settles, which keeps the wide carry chains apart from the next load
  logic multiply_settled;
  logic square_not_below;

  always_ff @(posedge clock) begin
    multiply_settled <= !multiply_busy;
    excess <= $signed({2'b00, product[43:0]}) - $signed({2'b00, background});
    square_not_below <= {6'd0, excess_square} >= product;
  end

  assign trial = observed | (4'd1 << trial_bit);
  assign observed_next = square_not_below ? trial : observed;

  // both squares that the next trial can need are registered while the product settles,
  // since observed and trial_bit hold still for the whole multiply, and the compare only
  // selects one of them
  logic [7:0] square_taken;
  logic [7:0] square_kept;

  always_ff @(posedge clock) begin
    square_taken <= square(trial | (4'd1 << (trial_bit - 3'd1)));
    square_kept <= square(observed | (4'd1 << (trial_bit - 3'd1)));
  end

  assign trial_square = square_not_below ? square_taken : square_kept;
  assign pair_ends = pair_modules(pair);

  assign store_write = state == WRITE;
  assign store_written = '{positive && observed >= work_significance, observed, best.sign, best.step,
                           best.count, best.delta};

  // module delays in 2^-8 fine units and the offsets they were solved against, in LUT RAM
  // of two banks like the peak store. The read port serves register reads first, so the
  // solver waits for it.
  logic signed [35:0] x [32];
  logic [15:0]        offset_copy [32];
  logic [4:0]         x_address;
  logic signed [35:0] x_value;
  logic signed [35:0] x_written;
  logic               x_write;
  logic signed [35:0] x_partner;
  logic signed [35:0] x_old;
  logic [15:0]        level_done;
  logic [15:0]        level_new;
  logic [15:0]        reach;

  // solver datapath
  logic [3:0]         module_id;
  logic [3:0]         partner_index;
  logic [3:0]         partner;
  logic [6:0]         partner_pair;
  logic               partner_used;
  logic signed [35:0] partner_term;
  logic [3:0]         degree;
  logic [45:0]        solver_dividend;
  logic signed [39:0] sum;
  logic               changed;
  logic               work_converged;
  logic [12:0]        work_sweeps;
  logic [47:0]        dividend;
  logic [43:0]        divisor;
  logic               divide_busy;
  logic [43:0]        remainder;
  logic signed [35:0] x_new;
  logic signed [36:0] x_change;

  assign partner = module_id + 4'(8 - NFOV_MAX) + partner_index;
  assign partner_pair = pair_index(module_id, partner);
  logic partner_done;

  // taken in the wait state of each partner, beside its delay
  always_ff @(posedge clock)
    if (state == PAIR_WAIT || state == TREE_WAIT) begin
      partner_used <= pair_used[partner_pair];
      partner_done <= level_done[partner];
    end
  assign partner_term = first_is_i(module_id, partner)
                        ? x_partner - 36'({{5{store_word.delta[22]}}, store_word.delta, 8'd0})
                        : x_partner + 36'({{5{store_word.delta[22]}}, store_word.delta, 8'd0});
  assign store_address = ((state == PAIR_WAIT || state == TREE_WAIT) && !read_enable)
                         ? {!bank, partner_pair} : {bank, read_address[6:0]};
  assign solver_dividend = {{5{sum[39]}}, sum, 1'b0} + 46'(degree) + 46'({degree, 1'b0, 40'd0});
  assign x_new = dividend[35:0];
  assign x_change = 37'(x_new) - 37'(x_old);

  always_comb begin
    x_address = {bank, read_address[3:0]};
    if (!read_enable && (state == PAIR_WAIT || state == TREE_WAIT))
      x_address = {!bank, partner};
    else if (!read_enable && state == DIVIDE)
      x_address = {!bank, module_id};
  end

  assign x_value = x[x_address];
  assign x_write = state == CLEAR || (state == TREE_PAIR && partner_used && partner_done)
                   || (state == UPDATE && !divide_busy);
  assign x_written = (state == CLEAR) ? '0 : (state == TREE_PAIR) ? partner_term : x_new;

  always_ff @(posedge clock) begin
    if (x_write)
      x[{!bank, module_id}] <= x_written;
    if (state == CLEAR)
      offset_copy[{!bank, module_id}] <= log_offset[analysis_half][module_id];
    if ((state == PAIR_WAIT || state == TREE_WAIT) && !read_enable)
      x_partner <= x_value;
    if (state == DIVIDE && !read_enable)
      x_old <= x_value;
  end

  // restoring division in place, one quotient bit per cycle: the dividend shifts out as
  // the quotient shifts in. The solver and the exposure check share it.
  logic [44:0] partial;
  logic [44:0] difference;
  logic [5:0]  divide_left;

  assign partial = {remainder, dividend[47]};
  assign difference = partial - {1'b0, divisor};
  assign divide_busy = divide_left != '0;

  // published results, switched in one cycle as an analysis completes
  logic               published_converged;
  logic [15:0]        published_reach;
  logic [15:0]        published_changed;
  logic [127:0]       published_used;
  logic [3:0]         published_reference;
  logic               published_flagged;
  logic               published_present;

  logic unused;
  assign unused = ^data_word.data[23:19] ^ ^product[95:90];

  assign data_ready = !reset;
  assign busy = state != IDLE;

  logic bin_taken;
  logic better;
  logic frame_unequal;
  assign bin_taken = state == BINS && data_valid && data_word.kind == READOUT_BIN;
  assign better = sign ? data_word.data > best.count
                       : (data_word.data != 0 && data_word.data >= best.count);

  always_ff @(posedge clock) begin
    if (divide_busy) begin
      remainder <= difference[44] ? partial[43:0] : difference[43:0];
      dividend <= {dividend[46:0], !difference[44]};
      divide_left <= divide_left - 1'b1;
    end

    if (multiply_busy) begin
      product <= (multiply_fresh ? 96'd0 : {product[94:0], 1'b0}) + (multiplier_bit ? 96'(multiplicand) : 96'd0);
      multiplier_bit <= multiplier[multiplier_bits - 6'd2];
      multiply_fresh <= 1'b0;
      multiplier_bits <= multiplier_bits - 6'd1;
      if (multiplier_bits == 6'd1)
        multiply_busy <= 1'b0;
    end

    if (reset) begin
      multiply_busy <= 1'b0;
      divide_left <= '0;
      if (state != IDLE)
        result <= RESULT_INCOMPLETE;
      state <= IDLE;
      request_valid <= 1'b0;
    end else begin
      if (request_valid && request_ready)
        request_valid <= 1'b0;

      case (state)
        IDLE:
          if (start) begin
            analysis_half <= half;
            work_log <= log_word[half];
            work_changed <= log_changed[half];
            work_significance <= significance;
            work_reference <= reference;
            work_invalid <= log_word[half].lost;
            work_extended <= 1'b0;
            pair <= '0;
            sign <= 1'b0;
            chunk_first <= '0;
            chunk_delay <= 22'(log_word[half].start_delay);
            best <= '0;
            bin_sum <= '0;
            tag <= tag + 1'b1;
            module_id <= '0;
            state <= CLEAR;
          end

        // the work bank's delays cleared and its offset copies taken from the half's log
        CLEAR: begin
          module_id <= module_id + 1'b1;
          if (module_id == 4'd15)
            state <= REQUEST;
        end

        // readout of one chunk of a pair's bins
        REQUEST: begin
          chunk_count <= (work_log.count - chunk_first > 12'd256) ? 9'd256
                                                                   : 9'(work_log.count - chunk_first);
          request_valid <= 1'b1;
          request.acknowledge <= 1'b0;
          request.half <= analysis_half;
          request.tag <= tag;
          request.first <= {pair, sign, chunk_first[10:0]};
          request.count <= (work_log.count - chunk_first > 12'd256) ? 9'd256
                                                                     : 9'(work_log.count - chunk_first);
          request.frame <= '0;
          received <= '0;
          k <= chunk_first;
          delay <= chunk_delay;
          state <= HEADER;
        end
        HEADER:
          if (data_valid && data_word.kind == READOUT_HEADER) begin
            if (!data_word.data[24 + FLAG_COMPLETE]) begin
              state <= CHUNK_END;
            end else begin
              work_invalid <= work_invalid || data_word.data[24 + FLAG_INVALID];
              work_extended <= work_extended || data_word.data[24 + FLAG_EXTENDED];
              frame_end[47:32] <= data_word.data[15:0];
              state <= HEADER_FRAME;
            end
          end else if (request_done)
            state <= REQUEST;
        HEADER_FRAME:
          if (data_valid) begin
            work_frame <= data_word.data[18:0];
            state <= HEADER_BOUNDARY;
          end else if (request_done)
            state <= REQUEST;
        HEADER_BOUNDARY:
          if (data_valid) begin
            frame_end[31:0] <= data_word.data;
            state <= BINS;
          end else if (request_done)
            state <= REQUEST;
        BINS: begin
          if (bin_taken) begin
            if (better) begin
              best.sign <= sign;
              best.step <= k[10:0];
              best.count <= data_word.data;
              best.delta <= sign ? 23'(delay) + 23'(work_log.step >> 1)
                                 : -(23'(delay) + 23'(work_log.step >> 1));
            end
            bin_sum <= bin_sum + 44'(data_word.data);
            k <= k + 1'b1;
            delay <= delay + 22'(work_log.step);
            received <= received + 1'b1;
          end
          if (request_done)
            state <= (received + 9'(bin_taken) == chunk_count) ? STORE : REQUEST;
        end
        CHUNK_END:
          if (request_done) begin
            result <= RESULT_NOT_READY;
            state <= IDLE;
          end

        // next chunk, sign or pair
        STORE:
          if (!last_chunk) begin
            chunk_first <= chunk_first + 12'(chunk_count);
            chunk_delay <= delay;
            state <= REQUEST;
          end else if (!sign) begin
            sign <= 1'b1;
            chunk_first <= '0;
            chunk_delay <= 22'(work_log.start_delay);
            state <= REQUEST;
          end else begin
            background <= bin_sum - 44'(best.count);
            multiplicand <= 57'(best.count);
            multiplier <= 48'(others);
            multiplier_bit <= others[11];
            multiplier_bits <= 6'd12;
            multiply_busy <= 1'b1;
            multiply_fresh <= 1'b1;
            state <= EXCESS;
          end

        // significance: the largest z of 0 to 15 with excess^2 >= z^2 spread
        EXCESS:
          if (!multiply_busy && multiply_settled) begin
            positive <= excess > 0;
            observed <= '0;
            if (excess > 0) begin
              multiplicand <= 57'(excess);
              multiplier <= 48'(excess);
              multiplier_bit <= excess[44];
              multiplier_bits <= 6'd45;
              multiply_busy <= 1'b1;
              multiply_fresh <= 1'b1;
              state <= SQUARE;
            end else
              state <= WRITE;
          end
        SQUARE:
          if (!multiply_busy && multiply_settled) begin
            excess_square <= product[89:0];
            multiplicand <= 57'(background) + 57'(others);
            multiplier <= 48'(others);
            multiplier_bit <= others[11];
            multiplier_bits <= 6'd12;
            multiply_busy <= 1'b1;
            multiply_fresh <= 1'b1;
            state <= SPREAD;
          end
        SPREAD:
          if (!multiply_busy && multiply_settled) begin
            spread <= product[56:0];
            trial_bit <= 3'd3;
            multiplicand <= 57'(product[56:0]);
            multiplier <= 48'd64;
            multiplier_bit <= 1'b0;
            multiplier_bits <= 6'd8;
            multiply_busy <= 1'b1;
            multiply_fresh <= 1'b1;
            state <= COMPARE;
          end
        COMPARE:
          if (!multiply_busy && multiply_settled) begin
            observed <= observed_next;
            trial_bit <= trial_bit - 3'd1;
            if (trial_bit == 3'd0)
              state <= WRITE;
            else begin
              multiplicand <= 57'(spread);
              multiplier <= 48'(trial_square);
              multiplier_bit <= trial_square[7];
              multiplier_bits <= 6'd8;
              multiply_busy <= 1'b1;
              multiply_fresh <= 1'b1;
            end
          end
        WRITE: begin
          pair_used[pair] <= positive && observed >= work_significance
                             && !work_changed[pair_ends[7:4]]
                             && !work_changed[pair_ends[3:0]];
          best <= '0;
          bin_sum <= '0;
          if (32'(pair) == PAIRS - 1) begin
            level_done <= 16'd1 << work_reference;
            level_new <= '0;
            module_id <= '0;
            state <= TREE_MODULE;
          end else begin
            pair <= pair + 1'b1;
            sign <= 1'b0;
            chunk_first <= '0;
            chunk_delay <= 22'(work_log.start_delay);
            state <= REQUEST;
          end
        end

        // start: sums of delta along a breadth-first tree from the reference
        TREE_MODULE:
          if (level_done[module_id] || level_new[module_id]) begin
            module_id <= module_id + 1'b1;
            if (module_id == 4'd15)
              state <= TREE_ROUND;
          end else begin
            partner_index <= '0;
            state <= TREE_WAIT;
          end
        TREE_WAIT:
          if (!read_enable)
            state <= TREE_PAIR;
        TREE_PAIR:
          if (partner_used && partner_done) begin
            level_new[module_id] <= 1'b1;
            module_id <= module_id + 1'b1;
            state <= (module_id == 4'd15) ? TREE_ROUND : TREE_MODULE;
          end else if (32'(partner_index) == PARTNERS - 1) begin
            module_id <= module_id + 1'b1;
            state <= (module_id == 4'd15) ? TREE_ROUND : TREE_MODULE;
          end else begin
            partner_index <= partner_index + 1'b1;
            state <= TREE_WAIT;
          end
        TREE_ROUND:
          if (level_new != '0) begin
            level_done <= level_done | level_new;
            level_new <= '0;
            module_id <= '0;
            state <= TREE_MODULE;
          end else begin
            reach <= level_done;
            work_sweeps <= '0;
            module_id <= '0;
            changed <= 1'b0;
            work_converged <= level_done == (16'd1 << work_reference);
            state <= (level_done == (16'd1 << work_reference)) ? CYCLE_LENGTH : MODULE;
          end

        // Gauss-Seidel sweeps over the connected modules
        MODULE:
          if (!reach[module_id] || module_id == work_reference) begin
            module_id <= module_id + 1'b1;
            if (module_id == 4'd15)
              state <= SWEEP_END;
          end else begin
            sum <= '0;
            degree <= '0;
            partner_index <= '0;
            state <= PAIR_WAIT;
          end
        PAIR_WAIT:
          if (!read_enable)
            state <= PAIR_ADD;
        PAIR_ADD: begin
          if (partner_used) begin
            degree <= degree + 1'b1;
            sum <= sum + 40'(partner_term);
          end
          partner_index <= partner_index + 1'b1;
          if (32'(partner_index) == PARTNERS - 1)
            state <= DIVIDE;
          else
            state <= PAIR_WAIT;
        end
        DIVIDE:
          if (!read_enable) begin
            dividend <= {2'b00, solver_dividend};
            divisor <= 44'({degree, 1'b0});
            remainder <= '0;
            divide_left <= 6'd48;
            state <= UPDATE;
          end
        UPDATE:
          if (!divide_busy) begin
            if (x_change[36:1] != '0 && !(&x_change))
              changed <= 1'b1;
            module_id <= module_id + 1'b1;
            state <= (module_id == 4'd15) ? SWEEP_END : MODULE;
          end
        SWEEP_END: begin
          work_sweeps <= work_sweeps + 1'b1;
          module_id <= '0;
          changed <= 1'b0;
          if (!changed || 32'(work_sweeps) + 1 == SWEEPS_MAX) begin
            work_converged <= !changed;
            state <= CYCLE_LENGTH;
          end else
            state <= MODULE;
        end

        // exposure: the frame must span whole step cycles from at or after origin
        CYCLE_LENGTH: begin
          multiplicand <= 57'(work_log.dwell);
          multiplier <= 48'(work_log.count);
          multiplier_bit <= work_log.count[11];
          multiplier_bits <= 6'd12;
          multiply_busy <= 1'b1;
          multiply_fresh <= 1'b1;
          state <= FRAME_LENGTH;
        end
        FRAME_LENGTH:
          if (!multiply_busy && multiply_settled) begin
            if (!work_log.start_seen || frame_end <= work_log.frame_start || product[43:0] == '0) begin
              frame_unequal <= 1'b1;
              cycles <= '0;
              state <= PUBLISH;
            end else begin
              dividend <= frame_end - work_log.frame_start;
              divisor <= product[43:0];
              remainder <= '0;
              divide_left <= 6'd48;
              state <= FRAME_CYCLES;
            end
          end
        FRAME_CYCLES:
          if (!divide_busy) begin
            frame_unequal <= remainder != '0 || work_log.origin > work_log.frame_start;
            cycles <= (dividend[47:32] != '0) ? 32'hFFFF_FFFF : dividend[31:0];
            state <= PUBLISH;
          end

        PUBLISH: begin
          bank <= !bank;
          published_converged <= work_converged;
          converged <= work_converged;
          sweeps <= work_sweeps;
          published_reach <= reach;
          published_changed <= work_changed;
          published_used <= pair_used;
          published_reference <= work_reference;
          published_present <= 1'b1;
          published_flagged <= work_invalid || work_log.interrupted || frame_unequal;
          flags <= {frame_unequal, work_log.interrupted, work_extended, work_invalid};
          frame <= work_frame;
          result <= (work_invalid || work_log.interrupted || frame_unequal) ? RESULT_FLAGGED : RESULT_DONE;
          state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end

    if (board_reset) begin
      state <= IDLE;
      request_valid <= 1'b0;
      result <= '0;
      converged <= 1'b0;
      sweeps <= '0;
      frame <= '0;
      flags <= '0;
      cycles <= '0;
      bank <= 1'b0;
      tag <= '0;
      published_converged <= 1'b0;
      published_reach <= '0;
      published_changed <= '0;
      published_used <= '0;
      published_reference <= '0;
      published_present <= 1'b0;
      published_flagged <= 1'b0;
    end
  end

  initial begin
    for (int i = 0; i < 256; i++)
      store[i] = '0;
    for (int i = 0; i < 32; i++) begin
      x[i] = '0;
      offset_copy[i] = '0;
    end
  end

  // degree of each module over the used pairs of the published result
  logic [15:0] no_pair;

  always_comb
    for (int m = 0; m < 16; m++) begin
      no_pair[m] = 1'b1;
      for (int j = 8 - NFOV_MAX; j <= 8 + NFOV_MAX; j++)
        if (published_used[pair_index(4'(m), 4'(m + j))])
          no_pair[m] = 1'b0;
    end

  // register words: the address is held for three cycles, so the module words take a
  // stage more than the peak words
  logic [11:0]        held_address;
  logic [11:0]        word_address;
  logic signed [35:0] read_x;
  logic [15:0]        word_offset;
  logic               word_connected;
  logic               word_no_pair;
  logic               word_changed;
  logic signed [35:0] read_x_scaled;
  logic signed [27:0] rounded;
  logic signed [28:0] solved_offset;
  logic               in_range;
  logic [2:0]         status;
  peak_t              peak;

  assign read_x_scaled = (read_x + 36'sd128) >>> 8;
  assign rounded = word_connected ? read_x_scaled[27:0] : 28'sd0;
  assign solved_offset = 29'($signed(word_offset)) - 29'(rounded);
  assign in_range = solved_offset[28:15] == '0 || solved_offset[28:15] == '1;

  always_comb
    if (published_flagged)
      status = 3'd6;
    else if (word_changed)
      status = 3'd5;
    else if (!word_connected)
      status = word_no_pair ? 3'd1 : 3'd2;
    else if (!published_converged)
      status = 3'd3;
    else if (!in_range)
      status = 3'd4;
    else
      status = 3'd0;

  logic unused_reference;
  assign unused_reference = ^published_reference;

  // the banks hold no result until the first analysis after a board reset completes
  assign peak = published_present ? store_word : '0;

  always_ff @(posedge clock) begin
    held_address <= read_address;
    read_x <= published_present ? x_value : '0;
    word_offset <= published_present ? offset_copy[{bank, read_address[3:0]}] : '0;
    word_address <= held_address;
    word_connected <= published_reach[held_address[3:0]];
    word_no_pair <= no_pair[held_address[3:0]];
    word_changed <= published_changed[held_address[3:0]];

    case (word_address[11:4])
      8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17:
        read_data <= (word_address[7] || 32'(word_address[6:0]) >= PAIRS) ? '0
                     : {peak.valid, 15'd0, peak.significance, peak.sign, peak.step};
      8'h18, 8'h19, 8'h1A, 8'h1B, 8'h1C, 8'h1D, 8'h1E, 8'h1F:
        read_data <= (32'(word_address[6:0]) >= PAIRS) ? '0 : peak.count;
      8'h20, 8'h21, 8'h22, 8'h23, 8'h24, 8'h25, 8'h26, 8'h27:
        read_data <= (word_address[7] || 32'(word_address[6:0]) >= PAIRS) ? '0
                     : 32'($signed(peak.delta));
      8'h30: read_data <= (status == 3'd0) ? 32'($signed(solved_offset[15:0])) : 32'($signed(word_offset));
      8'h31: read_data <= 32'(status);
      8'h32: read_data <= 32'(rounded);
      8'h33: read_data <= read_x[31:0];
      8'h34: read_data <= 32'($signed(read_x[35:32]));
      8'h35: read_data <= 32'($signed(word_offset));
      default: read_data <= '0;
    endcase
  end

endmodule

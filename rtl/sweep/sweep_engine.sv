module sweep_engine
  import pet_pkg::*;
#(
  parameter int LINE_LOG2 = 13,
  parameter int LIVE_LOG2 = 9,
  parameter int SLOTS = 16
) (
  input  logic         clock,
  input  logic         reset,

  // settings, steady while the sweep runs
  input  logic [20:0]  start_delay,
  input  logic [20:0]  step,
  input  logic [11:0]  count,
  input  logic [31:0]  dwell,
  input  logic [47:0]  origin,
  input  logic         restart,

  // input side: every item taken, and the singles kept
  input  logic         item_taken,
  input  logic [31:0]  item_stamp,
  input  logic         release_all,
  input  logic         new_generation,
  input  logic         single_take,
  input  logic [3:0]   single_module,
  input  logic [23:0]  single_coarse_hi,
  input  logic         single_half,
  input  logic [2:0]   single_nfov,
  output logic         live_room,
  output logic         idle,
  output logic [LIVE_LOG2:0] live_level,

  // increments in slot order
  output logic         increment_valid,
  input  logic         increment_ready,
  output logic [19:0]  increment_bin,

  // singles leave the unit
  output logic         retire_skip,
  output logic         retire_skip_half,
  output logic         retire_match,
  output logic         retire_match_half,
  output logic         retire_emit,
  output logic         retire_emit_half,

  output logic         swept,
  output logic         window_overflow,
  output logic         line_shortfall,
  output logic         step_search
);

  localparam int LINE_DEPTH = 1 << LINE_LOG2;
  localparam int LIVE_DEPTH = 1 << LIVE_LOG2;
  localparam int POINTER_BITS = 24;
  localparam int PREFETCH = 4;

  typedef struct packed {
    logic        generation;
    logic [2:0]  nfov;
    logic        half;
    logic [3:0]  module_id;
    logic [23:0] coarse_hi;
    logic [31:0] stamp;
  } live_t;

  typedef struct packed {
    logic [3:0]  module_id;
    logic [31:0] stamp;
  } entry_t;

  typedef struct packed {
    logic        generation;
    logic [2:0]  nfov;
    logic        half;
    logic [3:0]  module_id;
    logic [10:0] k;
    logic [31:0] upper;
    logic [31:0] lower;
  } bounded_t;

  function automatic logic after(input logic [31:0] stamp, input logic [31:0] reference);
    logic [31:0] difference;
    difference = stamp - reference;
    return !difference[31] && difference != '0;
  endfunction

  logic generation;

  always_ff @(posedge clock)
    if (reset)
      generation <= 1'b0;
    else if (new_generation)
      generation <= !generation;

  // line and live queue
  entry_t line [0:LINE_DEPTH-1];
  live_t  live [0:LIVE_DEPTH-1];

  logic [POINTER_BITS-1:0] line_write;
  logic [LIVE_LOG2:0]      live_write;
  logic [LIVE_LOG2:0]      live_read;
  logic [LIVE_LOG2:0]      eligible;

  assign live_level = live_write - live_read;
  assign live_room = live_level < (LIVE_LOG2 + 1)'(LIVE_DEPTH);

  always_ff @(posedge clock) begin
    if (single_take) begin
      line[line_write[LINE_LOG2-1:0]] <= '{single_module, item_stamp};
      live[live_write[LIVE_LOG2-1:0]] <= '{generation ^ new_generation, single_nfov, single_half,
                                          single_module, single_coarse_hi, item_stamp};
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      line_write <= '0;
      live_write <= '0;
      eligible <= '0;
    end else begin
      if (release_all)
        eligible <= live_write;
      if (single_take) begin
        line_write <= line_write + 1'b1;
        live_write <= live_write + 1'b1;
      end
    end
  end

  // search floor: the start of the generation, the first item of the epoch two before the
  // present one (2^28 fine units each), and the line's capacity, as distances from the write
  // pointer that saturate at the capacity
  localparam logic [LINE_LOG2-1:0] CAPACITY = LINE_LOG2'(LINE_DEPTH - 1);

  logic [LINE_LOG2-1:0] generation_distance;
  logic [LINE_LOG2-1:0] epoch_distance [3];
  logic [3:0]           epoch_last;
  logic [3:0]           epoch_step;
  logic [LINE_LOG2-1:0] floor_distance;
  logic                 floor_at_capacity;
  logic [LINE_LOG2-1:0] grown [3];
  logic [LINE_LOG2-1:0] grown_generation;
  logic [LINE_LOG2-1:0] first_distance;

  function automatic logic [LINE_LOG2-1:0] grow(input logic [LINE_LOG2-1:0] distance, input logic take);
    return (take && distance != CAPACITY) ? distance + 1'b1 : distance;
  endfunction

  assign epoch_step = item_stamp[31:28] - epoch_last;
  assign first_distance = LINE_LOG2'(single_take);
  assign grown_generation = grow(generation_distance, single_take);
  for (genvar e = 0; e < 3; e++) begin : epoch_grow
    assign grown[e] = grow(epoch_distance[e], single_take);
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      generation_distance <= '0;
      epoch_distance <= '{default: '0};
      epoch_last <= '0;
    end else begin
      generation_distance <= new_generation ? first_distance : grown_generation;
      epoch_distance <= grown;
      if (item_taken) begin
        epoch_last <= item_stamp[31:28];
        if (epoch_step == 4'd1)
          epoch_distance <= '{first_distance, grown[0], grown[1]};
        else if (epoch_step == 4'd2)
          epoch_distance <= '{first_distance, first_distance, grown[0]};
        else if (epoch_step != 4'd0)
          epoch_distance <= '{default: first_distance};
      end
    end
  end

  assign floor_distance = (generation_distance < epoch_distance[2]) ? generation_distance
                                                                    : epoch_distance[2];
  assign floor_at_capacity = generation_distance == CAPACITY && epoch_distance[2] == CAPACITY;

  // live fetch: two read stages into a short queue
  logic       live_fetch;
  logic       live_stage1;
  logic       live_stage2;
  live_t      live_word;
  live_t      live_held;
  live_t      fetched [PREFETCH];
  logic [2:0] fetched_count;
  logic       fetched_pop;
  logic [2:0] live_in_flight;

  assign live_in_flight = 3'(live_stage1) + 3'(live_stage2);
  assign live_fetch = live_read != eligible && fetched_count + live_in_flight < 3'(PREFETCH);

  always_ff @(posedge clock) begin
    if (live_fetch)
      live_word <= live[live_read[LIVE_LOG2-1:0]];
    live_held <= live_word;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      live_read <= '0;
      live_stage1 <= 1'b0;
      live_stage2 <= 1'b0;
      fetched_count <= '0;
    end else begin
      if (live_fetch)
        live_read <= live_read + 1'b1;
      live_stage1 <= live_fetch;
      live_stage2 <= live_stage1;
      if (fetched_pop)
        for (int i = 0; i < PREFETCH - 1; i++)
          fetched[i] <= fetched[i + 1];
      if (live_stage2)
        fetched[2'(fetched_count - 3'(fetched_pop))] <= live_held;
      fetched_count <= fetched_count + 3'(live_stage2) - 3'(fetched_pop);
    end
  end

  // step tracker
  typedef enum logic [2:0] {TRACK_RUN, TRACK_QUOTIENT, TRACK_MODULO, TRACK_PRODUCT, TRACK_PLACE} track_e;

  track_e      track_state;
  logic        track_valid;
  logic [10:0] k;
  logic [21:0] delay;
  logic [21:0] delay_end;
  logic [47:0] next_start;
  logic [47:0] next_next;
  live_t       head;
  logic [47:0] head_coarse;
  logic        before_origin;
  logic        in_dwell;
  logic        in_next_dwell;
  logic        bounded_free;
  logic        track_pass;
  logic        last_step;

  assign head = fetched[0];
  assign head_coarse = {head.coarse_hi, head.stamp[31:8]};
  assign before_origin = head_coarse < origin;
  assign in_dwell = head_coarse < next_start;
  assign in_next_dwell = head_coarse < next_next;
  assign last_step = 12'(k) == count - 1'b1;

  logic        divide_start;
  logic [47:0] divide_dividend;
  logic [31:0] divide_divisor;
  logic        divide_busy;
  logic        divide_done;
  logic [47:0] quotient;
  logic [31:0] remainder;
  logic [31:0] dwell_remainder;
  logic [31:0] product;
  logic [3:0]  product_bit;

  sweep_divider #(.WIDTH(48), .DIVISOR_WIDTH(32)) divider (
    .clock, .reset, .start(divide_start), .dividend(divide_dividend), .divisor(divide_divisor),
    .busy(divide_busy), .done(divide_done), .quotient, .remainder
  );

  assign fetched_pop = fetched_count != 0 && track_state == TRACK_RUN
                       && (before_origin || (bounded_free && track_valid && in_next_dwell));
  assign track_pass = fetched_pop && !before_origin;
  assign retire_skip = fetched_pop && before_origin;
  assign retire_skip_half = head.half;

  always_ff @(posedge clock) begin
    divide_start <= 1'b0;
    if (reset || restart) begin
      track_state <= TRACK_RUN;
      track_valid <= 1'b0;
    end else begin
      case (track_state)
        TRACK_RUN:
          if (track_pass && !in_dwell) begin
            k <= last_step ? '0 : k + 1'b1;
            delay <= last_step ? 22'(start_delay) : delay + 22'(step);
            delay_end <= last_step ? 22'(start_delay) + 22'(step) : delay_end + 22'(step);
            next_start <= next_next;
            next_next <= next_next + 48'(dwell);
          end else if (fetched_count != 0 && !before_origin && !(track_valid && in_next_dwell)) begin
            // a gap of more than one dwell, or the first single: k by division
            divide_start <= 1'b1;
            divide_dividend <= head_coarse - origin;
            divide_divisor <= dwell;
            track_state <= TRACK_QUOTIENT;
          end
        TRACK_QUOTIENT:
          if (divide_done) begin
            dwell_remainder <= remainder;
            divide_start <= 1'b1;
            divide_dividend <= quotient;
            divide_divisor <= 32'(count);
            track_state <= TRACK_MODULO;
          end
        TRACK_MODULO:
          if (divide_done) begin
            k <= remainder[10:0];
            product <= '0;
            product_bit <= 4'd10;
            track_state <= TRACK_PRODUCT;
          end
        TRACK_PRODUCT: begin
          product <= (product << 1) + (k[product_bit] ? 32'(step) : 32'd0);
          product_bit <= product_bit - 1'b1;
          if (product_bit == 4'd0)
            track_state <= TRACK_PLACE;
        end
        TRACK_PLACE: begin
          delay <= 22'(start_delay) + product[21:0];
          delay_end <= 22'(start_delay) + product[21:0] + 22'(step);
          next_start <= head_coarse - 48'(dwell_remainder) + 48'(dwell);
          next_next <= head_coarse - 48'(dwell_remainder) + 48'(dwell) + 48'(dwell);
          track_valid <= 1'b1;
          track_state <= TRACK_RUN;
        end
        default: track_state <= TRACK_RUN;
      endcase
    end
  end

  logic unused_divide;
  assign unused_divide = divide_busy;

  // the tracker's registers change in the cycle after the pass, so the bounds use the
  // values that the pass itself decides
  logic [10:0] pass_k;
  logic [21:0] pass_delay;
  logic [21:0] pass_delay_end;

  always_comb begin
    pass_k = k;
    pass_delay = delay;
    pass_delay_end = delay_end;
    if (!in_dwell) begin
      pass_k = last_step ? '0 : k + 1'b1;
      pass_delay = last_step ? 22'(start_delay) : delay + 22'(step);
      pass_delay_end = last_step ? 22'(start_delay) + 22'(step) : delay_end + 22'(step);
    end
  end

  // bounds of the next live single
  logic     next_valid;
  bounded_t next;
  logic     current_valid;
  bounded_t current;
  logic     current_take;

  assign bounded_free = !next_valid || current_take;

  always_ff @(posedge clock) begin
    if (reset) begin
      next_valid <= 1'b0;
    end else begin
      if (track_pass)
        next_valid <= 1'b1;
      else if (current_take)
        next_valid <= 1'b0;
    end
    if (track_pass)
      next <= '{head.generation, head.nfov, head.half, head.module_id, pass_k,
                head.stamp - 32'(pass_delay), head.stamp - 32'(pass_delay_end)};
  end

  // line reads: the prefetch queue, or a probe of the step search
  typedef enum logic [1:0] {SEARCH_IDLE, SEARCH_ISSUE, SEARCH_WAIT, SEARCH_COMPARE} search_e;

  search_e                 search_state;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] search_low;
  logic [POINTER_BITS-1:0] search_high;
  logic [POINTER_BITS-1:0] search_first;
  logic [POINTER_BITS-1:0] probe;
  logic                    search_capacity;
  logic [POINTER_BITS-1:0] line_address;
  logic                    line_read;
  entry_t                  line_word;
  entry_t                  line_held;
  logic                    prefetch_issue;
  logic                    prefetch_stage1;
  logic                    prefetch_stage2;
  entry_t                  prefetched [PREFETCH];
  logic [2:0]              prefetched_count;
  logic [2:0]              prefetch_in_flight;
  logic                    prefetch_pop;
  logic                    window_valid;
  logic [10:0]             window_k;
  logic                    window_generation;
  logic                    window_current;
  logic                    search_needed;
  logic [POINTER_BITS-1:0] unread;

  assign window_current = window_valid && window_k == current.k && window_generation == current.generation;
  assign search_needed = current_valid && !window_current && search_state == SEARCH_IDLE;
  assign prefetch_in_flight = 3'(prefetch_stage1) + 3'(prefetch_stage2);
  assign unread = line_write - read_pointer;
  assign prefetch_issue = search_state == SEARCH_IDLE && !search_needed && window_current
                          && read_pointer != line_write
                          && unread <= POINTER_BITS'(LINE_DEPTH - 2)
                          && prefetched_count + prefetch_in_flight < 3'(PREFETCH);
  assign line_read = prefetch_issue || search_state == SEARCH_ISSUE;
  assign line_address = (search_state == SEARCH_ISSUE) ? probe : read_pointer;
  assign probe = search_low + ((search_high - search_low) >> 1);

  always_ff @(posedge clock) begin
    if (line_read)
      line_word <= line[line_address[LINE_LOG2-1:0]];
    line_held <= line_word;
  end

  logic line_short_prefetch;
  logic line_short_search;

  assign line_short_prefetch = search_state == SEARCH_IDLE && window_current
                               && unread > POINTER_BITS'(LINE_DEPTH - 2);

  always_ff @(posedge clock) begin
    line_short_search <= 1'b0;
    step_search <= 1'b0;
    if (reset) begin
      search_state <= SEARCH_IDLE;
      read_pointer <= '0;
      window_valid <= 1'b0;
      prefetch_stage1 <= 1'b0;
      prefetch_stage2 <= 1'b0;
    end else begin
      prefetch_stage1 <= prefetch_issue;
      prefetch_stage2 <= prefetch_stage1;
      if (prefetch_issue)
        read_pointer <= read_pointer + 1'b1;
      if (line_short_prefetch)
        read_pointer <= line_write - POINTER_BITS'(LINE_DEPTH - 2);

      case (search_state)
        SEARCH_IDLE:
          if (search_needed) begin
            // reads still in flight are discarded, and the window starts empty
            prefetch_stage1 <= 1'b0;
            prefetch_stage2 <= 1'b0;
            window_valid <= 1'b0;
            search_low <= line_write - POINTER_BITS'(floor_distance);
            search_first <= line_write - POINTER_BITS'(floor_distance);
            search_high <= line_write;
            search_capacity <= floor_at_capacity;
            step_search <= 1'b1;
            search_state <= SEARCH_ISSUE;
          end
        SEARCH_ISSUE:
          if (search_low == search_high) begin
            line_short_search <= search_capacity && search_low == search_first
                                 && search_first != line_write;
            read_pointer <= search_low;
            window_valid <= 1'b1;
            window_k <= current.k;
            window_generation <= current.generation;
            search_state <= SEARCH_IDLE;
          end else
            search_state <= SEARCH_WAIT;
        SEARCH_WAIT:
          search_state <= SEARCH_COMPARE;
        SEARCH_COMPARE: begin
          if (after(line_held.stamp, current.lower))
            search_high <= probe;
          else
            search_low <= probe + 1'b1;
          search_state <= SEARCH_ISSUE;
        end
        default: search_state <= SEARCH_IDLE;
      endcase
    end
  end

  assign line_shortfall = line_short_prefetch || line_short_search;

  // prefetch queue
  entry_t candidate;
  logic   candidate_valid;

  assign candidate = prefetched[0];
  assign candidate_valid = prefetched_count != 0;

  always_ff @(posedge clock) begin
    if (reset || search_needed) begin
      prefetched_count <= '0;
    end else begin
      if (prefetch_pop)
        for (int i = 0; i < PREFETCH - 1; i++)
          prefetched[i] <= prefetched[i + 1];
      if (prefetch_stage2)
        prefetched[2'(prefetched_count - 3'(prefetch_pop))] <= line_held;
      prefetched_count <= prefetched_count + 3'(prefetch_stage2) - 3'(prefetch_pop);
    end
  end

  // window of earlier singles, a ring of slots in line order
  logic [3:0]       slot_module [SLOTS];
  logic [31:0]      slot_stamp [SLOTS];
  logic [3:0]       window_head;
  logic [4:0]       window_count;
  logic [SLOTS-1:0] slot_valid;
  logic             leave;
  logic             enter;
  logic             overflow_drop;
  logic [31:0]      enter_bound;
  logic             candidate_inside;
  logic             candidate_due;
  logic             window_ready;

  always_comb
    for (int i = 0; i < SLOTS; i++)
      slot_valid[i] = 5'(4'(i) - window_head) < window_count;

  assign window_ready = current_valid && window_current && search_state == SEARCH_IDLE;
  assign enter_bound = (next_valid && next.k == current.k && next.generation == current.generation)
                       ? next.upper : current.upper;
  assign candidate_inside = !after(candidate.stamp, enter_bound);
  assign candidate_due = !after(candidate.stamp, current.upper);
  assign leave = window_ready && window_count != 0 && !after(slot_stamp[window_head], current.lower);
  assign enter = window_ready && candidate_valid && candidate_inside && window_count != 5'(SLOTS);
  assign overflow_drop = window_ready && candidate_valid && candidate_due
                         && window_count == 5'(SLOTS) && !leave;
  assign prefetch_pop = enter || overflow_drop;
  assign window_overflow = overflow_drop;

  always_ff @(posedge clock) begin
    if (reset || search_needed) begin
      window_head <= '0;
      window_count <= '0;
    end else begin
      if (enter) begin
        slot_module[4'(window_head + 4'(window_count))] <= candidate.module_id;
        slot_stamp[4'(window_head + 4'(window_count))] <= candidate.stamp;
      end
      if (leave)
        window_head <= window_head + 1'b1;
      window_count <= window_count + 5'(enter) - 5'(leave);
    end
  end

  // match: every slot against both bounds and the acceptance, once nothing due is unread
  logic [SLOTS-1:0] mask;
  logic             all_entered;
  logic             match;
  logic [SLOTS-1:0] pending_mask;
  logic [3:0]       pending_module [SLOTS];
  logic [3:0]       emit_module;
  logic             emit_half;
  logic [10:0]      emit_k;
  logic             emit_free;
  logic [SLOTS-1:0] emit_pick;
  logic [3:0]       emit_index;

  always_comb
    for (int i = 0; i < SLOTS; i++)
      mask[i] = slot_valid[i] && after(slot_stamp[i], current.lower)
                && !after(slot_stamp[i], current.upper)
                && accepted(current.module_id, slot_module[i], current.nfov);

  assign all_entered = candidate_valid ? !candidate_due
                                       : (prefetch_in_flight == 0 && read_pointer == line_write);
  assign match = window_ready && all_entered && emit_free;
  assign current_take = !current_valid || match;

  always_ff @(posedge clock) begin
    if (reset) begin
      current_valid <= 1'b0;
    end else if (current_take) begin
      current_valid <= next_valid;
    end
    if (current_take)
      current <= next;
  end

  // emitter: lowest slot first
  always_comb begin
    emit_pick = pending_mask & (~pending_mask + 1'b1);
    emit_index = '0;
    for (int i = 0; i < SLOTS; i++)
      if (emit_pick[i])
        emit_index = 4'(i);
  end

  assign increment_valid = pending_mask != '0;
  assign increment_bin = {emit_half, pair_index(emit_module, pending_module[emit_index]),
                          !first_is_i(emit_module, pending_module[emit_index]), emit_k};
  assign emit_free = (pending_mask & ~(increment_ready ? emit_pick : '0)) == '0;
  assign retire_emit = increment_valid && increment_ready && (pending_mask & ~emit_pick) == '0;
  assign retire_emit_half = emit_half;
  assign retire_match = match && mask == '0;
  assign retire_match_half = current.half;
  assign swept = match;

  always_ff @(posedge clock) begin
    if (reset) begin
      pending_mask <= '0;
    end else begin
      if (increment_valid && increment_ready)
        pending_mask <= pending_mask & ~emit_pick;
      if (match) begin
        pending_mask <= mask;
        pending_module <= slot_module;
        emit_module <= current.module_id;
        emit_half <= current.half;
        emit_k <= current.k;
      end
    end
  end

  assign idle = live_read == live_write && live_in_flight == 0 && fetched_count == 0
                && track_state == TRACK_RUN && !next_valid && !current_valid && pending_mask == '0;

endmodule

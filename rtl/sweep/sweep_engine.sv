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
  localparam int POINTER_BITS = LINE_LOG2 + 2;
  localparam int PREFETCH = 4;
  localparam int BOUNDED_LOG2 = 4;
  localparam int BOUNDED_CREDIT = 8;
  localparam int AHEAD_LOG2 = 12;

  typedef struct packed {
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

  // upper is the latest time inside the window, which is step long
  typedef struct packed {
    logic [2:0]  nfov;
    logic        half;
    logic [3:0]  module_id;
    logic [10:0] k;
    logic [31:0] upper;
  } bounded_t;

  // times modulo 2^32: reference - stamp is not negative when stamp is not after reference
  function automatic logic not_after(input logic [31:0] stamp, input logic [31:0] reference);
    logic [31:0] difference;
    difference = reference - stamp;
    return !difference[31];
  endfunction

  // line and live queue
  entry_t line [0:LINE_DEPTH-1];
  live_t  live [0:LIVE_DEPTH-1];

  logic [POINTER_BITS-1:0] line_write;
  logic [LIVE_LOG2:0]      live_write;
  logic [LIVE_LOG2:0]      live_read;
  logic [LIVE_LOG2:0]      live_head;
  logic [LIVE_LOG2:0]      eligible;

  assign live_level = live_write - live_head;
  assign live_room = live_level < (LIVE_LOG2 + 1)'(LIVE_DEPTH);

  always_ff @(posedge clock) begin
    if (single_take) begin
      line[line_write[LINE_LOG2-1:0]] <= '{single_module, item_stamp};
      live[live_write[LIVE_LOG2-1:0]] <= '{single_nfov, single_half, single_module, single_coarse_hi,
                                          item_stamp};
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
      for (int e = 0; e < 3; e++)
        epoch_distance[e] <= '0;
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
          for (int e = 0; e < 3; e++)
            epoch_distance[e] <= first_distance;
      end
    end
  end

  assign floor_distance = (generation_distance < epoch_distance[2]) ? generation_distance
                                                                    : epoch_distance[2];
  assign floor_at_capacity = generation_distance == CAPACITY && epoch_distance[2] == CAPACITY;

  // live reads: two stages straight into the step tracker. Reads are issued only against
  // credit in the bounded queue, so the tracker never waits on it. When a single needs a
  // division, the reads in flight are dropped and issued again from that single.
  typedef enum logic [2:0] {
    TRACK_RUN, TRACK_DIVIDE, TRACK_PRODUCT, TRACK_BASE, TRACK_START, TRACK_NEXT
  } track_e;

  track_e     track_state;
  logic       live_fetch;
  logic       live_stage1;
  logic       live_stage2;
  live_t      live_word;
  live_t      head;
  logic [3:0] credit_used;
  logic       decided_valid;
  logic [BOUNDED_LOG2:0] bounded_count;
  logic       head_pass;
  logic       head_stall;

  assign credit_used = 4'(live_stage1) + 4'(live_stage2) + 4'(decided_valid) + 4'(bounded_count);
  assign live_fetch = track_state == TRACK_RUN && !head_stall && live_read != eligible
                      && credit_used < 4'(BOUNDED_CREDIT);

  always_ff @(posedge clock) begin
    if (live_fetch)
      live_word <= live[live_read[LIVE_LOG2-1:0]];
    head <= live_word;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      live_read <= '0;
      live_head <= '0;
      live_stage1 <= 1'b0;
      live_stage2 <= 1'b0;
    end else begin
      live_stage1 <= live_fetch;
      live_stage2 <= live_stage1;
      if (live_fetch)
        live_read <= live_read + 1'b1;
      if (head_pass || retire_skip)
        live_head <= live_head + 1'b1;
      if (head_stall) begin
        live_stage1 <= 1'b0;
        live_stage2 <= 1'b0;
        live_read <= live_head;
      end
    end
  end

  // step tracker
  logic        track_valid;
  logic [10:0] k;
  logic [21:0] delay;
  logic [47:0] next_start;
  logic [47:0] next_next;
  logic [47:0] next_grown;
  logic [47:0] head_coarse;
  logic [47:0] captured_coarse;
  logic        before_origin;
  logic        in_dwell;
  logic        in_next_dwell;
  logic        last_step;
  logic [11:0] count_last;
  logic [10:0] k_next;
  logic [21:0] delay_next;

  assign head_coarse = {head.coarse_hi, head.stamp[31:8]};
  assign before_origin = head_coarse < origin;
  assign in_dwell = head_coarse < next_start;
  assign in_next_dwell = head_coarse < next_next;
  assign last_step = 12'(k) == count_last;
  assign next_grown = next_next + 48'(dwell);

  assign retire_skip = live_stage2 && track_state == TRACK_RUN && before_origin;
  assign retire_skip_half = head.half;
  assign head_pass = live_stage2 && track_state == TRACK_RUN && !before_origin
                     && track_valid && in_next_dwell;
  assign head_stall = live_stage2 && track_state == TRACK_RUN && !before_origin
                      && !(track_valid && in_next_dwell);

  always_comb begin
    k_next = k;
    delay_next = delay;
    if (!in_dwell) begin
      k_next = last_step ? '0 : k + 1'b1;
      delay_next = last_step ? 22'(start_delay) : delay + 22'(step);
    end
  end

  logic        divide_start;
  logic        divide_busy;
  logic        divide_done;
  logic [47:0] quotient;
  logic [31:0] remainder;
  logic        quotient_bit;
  logic        divide_stepping;
  logic [11:0] step_index;
  logic [12:0] index_doubled;
  logic [12:0] index_reduced;
  logic [31:0] dwell_remainder;
  logic [21:0] product;
  logic [3:0]  product_bit;
  logic [47:0] coarse_difference;

  sweep_divider #(.WIDTH(48), .DIVISOR_WIDTH(32)) divider (
    .clock, .reset, .start(divide_start), .dividend(coarse_difference), .divisor(dwell),
    .busy(divide_busy), .done(divide_done), .quotient, .remainder, .quotient_bit,
    .stepping(divide_stepping)
  );

  // the quotient (dwells since origin) is reduced modulo count as its bits appear, MSB first
  assign index_doubled = {step_index, quotient_bit};
  assign index_reduced = index_doubled - 13'(count);

  // one subtractor serves the dividend (time since origin) and the start of the dwell
  assign coarse_difference = captured_coarse - ((track_state == TRACK_BASE) ? 48'(dwell_remainder) : origin);

  always_ff @(posedge clock) begin
    divide_start <= 1'b0;
    if (reset || restart) begin
      track_state <= TRACK_RUN;
      track_valid <= 1'b0;
    end else begin
      case (track_state)
        TRACK_RUN:
          if (head_stall) begin
            // a gap of more than one dwell, or the first single: k by division
            divide_start <= 1'b1;
            track_state <= TRACK_DIVIDE;
          end
        TRACK_DIVIDE:
          if (divide_done)
            track_state <= TRACK_PRODUCT;
        TRACK_PRODUCT:
          if (product_bit == 4'd0)
            track_state <= TRACK_BASE;
        TRACK_BASE:
          track_state <= TRACK_START;
        TRACK_START:
          track_state <= TRACK_NEXT;
        TRACK_NEXT: begin
          track_valid <= 1'b1;
          track_state <= TRACK_RUN;
        end
        default: track_state <= TRACK_RUN;
      endcase
    end
  end

  // tracker data, left out of the reset so that its enables stay short
  always_ff @(posedge clock) begin
    count_last <= count - 1'b1;
    case (track_state)
      TRACK_RUN:
        if (head_pass && !in_dwell) begin
          k <= k_next;
          delay <= delay_next;
          next_start <= next_next;
          next_next <= next_grown;
        end else if (head_stall) begin
          captured_coarse <= head_coarse;
          step_index <= '0;
        end
      TRACK_DIVIDE: begin
        if (divide_stepping)
          step_index <= index_reduced[12] ? index_doubled[11:0] : index_reduced[11:0];
        if (divide_done) begin
          dwell_remainder <= remainder;
          k <= step_index[10:0];
          product <= '0;
          product_bit <= 4'd10;
        end
      end
      TRACK_PRODUCT: begin
        product <= (product << 1) + (k[product_bit] ? 22'(step) : 22'd0);
        product_bit <= product_bit - 1'b1;
      end
      TRACK_BASE: begin
        delay <= 22'(start_delay) + product;
        next_next <= coarse_difference;
      end
      TRACK_START: begin
        next_start <= next_grown;
        next_next <= next_grown;
      end
      TRACK_NEXT:
        next_next <= next_grown;
      default: ;
    endcase
  end

  // decided single, then its bounds into the bounded queue
  logic [2:0]  decided_nfov;
  logic        decided_half;
  logic [3:0]  decided_module;
  logic [10:0] decided_k;
  logic [31:0] decided_stamp;
  logic [21:0] decided_delay;

  always_ff @(posedge clock) begin
    if (reset)
      decided_valid <= 1'b0;
    else
      decided_valid <= head_pass;
    if (head_pass) begin
      decided_nfov <= head.nfov;
      decided_half <= head.half;
      decided_module <= head.module_id;
      decided_k <= k_next;
      decided_stamp <= head.stamp;
      decided_delay <= delay_next;
    end
  end

  bounded_t                bounded [0:(1 << BOUNDED_LOG2)-1];
  logic [BOUNDED_LOG2-1:0] bounded_write;
  logic [BOUNDED_LOG2-1:0] bounded_read;
  logic                    bounded_pop;
  bounded_t                bounded_head;
  logic [BOUNDED_LOG2:0]   bounded_more;
  logic [BOUNDED_LOG2:0]   bounded_less;

  always_ff @(posedge clock)
    if (decided_valid)
      bounded[bounded_write] <= '{decided_nfov, decided_half, decided_module, decided_k,
                                 decided_stamp - 32'(decided_delay)};

  assign bounded_head = bounded[bounded_read];
  assign bounded_more = bounded_count + 1'b1;
  assign bounded_less = bounded_count - 1'b1;

  always_ff @(posedge clock) begin
    if (reset) begin
      bounded_write <= '0;
      bounded_read <= '0;
      bounded_count <= '0;
    end else begin
      if (decided_valid)
        bounded_write <= bounded_write + 1'b1;
      if (bounded_pop)
        bounded_read <= bounded_read + 1'b1;
      // both counts are formed from registers and the pop only selects
      if (decided_valid && !bounded_pop)
        bounded_count <= bounded_more;
      else if (!decided_valid && bounded_pop)
        bounded_count <= bounded_less;
    end
  end

  // next and current live singles
  logic     next_valid;
  bounded_t next;
  logic     current_valid;
  bounded_t current;
  logic [31:0] current_lower;
  logic     current_take;
  logic     next_load;
  logic     next_valid_new;

  assign next_load = bounded_count != '0 && (!next_valid || current_take);
  assign bounded_pop = next_load;

  assign next_valid_new = next_load || (next_valid && !current_take);

  always_ff @(posedge clock) begin
    if (reset) begin
      next_valid <= 1'b0;
      current_valid <= 1'b0;
    end else begin
      next_valid <= next_valid_new;
      if (current_take)
        current_valid <= next_valid;
    end
    if (next_load)
      next <= bounded_head;
    if (current_take) begin
      current <= next;
      current_lower <= next.upper - 32'(step);
    end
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
  logic [1:0]              prefetched_write;
  logic [1:0]              prefetched_read;
  logic [2:0]              prefetched_count;
  logic [2:0]              prefetch_in_flight;
  logic                    prefetch_pop;
  logic                    window_valid;
  logic [10:0]             window_k;
  logic                    window_current;
  logic                    search_needed;
  logic [POINTER_BITS-1:0] unread;

  // window_current (the window holds the current single's step) is kept as a register. A
  // search sets it, and a new current single takes the compare of the window with next.
  // A new generation begins only with the engine idle, and it ends the window, so that the
  // first single of every generation searches the line.
  always_ff @(posedge clock) begin
    if (reset || search_needed || new_generation)
      window_current <= 1'b0;
    else if (search_state == SEARCH_ISSUE && search_low == search_high)
      window_current <= 1'b1;
    else if (current_take)
      window_current <= window_valid && window_k == next.k;
  end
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
            search_state <= SEARCH_IDLE;
          end else
            search_state <= SEARCH_WAIT;
        SEARCH_WAIT:
          search_state <= SEARCH_COMPARE;
        SEARCH_COMPARE: begin
          if (!not_after(line_held.stamp, current_lower))
            search_high <= probe;
          else
            search_low <= probe + 1'b1;
          search_state <= SEARCH_ISSUE;
        end
        default: search_state <= SEARCH_IDLE;
      endcase

      if (new_generation)
        window_valid <= 1'b0;
    end
  end

  assign line_shortfall = line_short_prefetch || line_short_search;

  // prefetch queue: a candidate register with LUT RAM behind it
  entry_t     candidate;
  logic       candidate_valid;
  logic       candidate_free;
  logic [2:0] queued;
  logic       queue_push;
  logic       queue_pop;

  assign candidate_free = !candidate_valid || prefetch_pop;
  assign queue_pop = candidate_free && queued != '0;
  assign queue_push = prefetch_stage2 && !(candidate_free && queued == '0);
  assign prefetched_count = queued + 3'(candidate_valid);

  always_ff @(posedge clock)
    if (queue_push)
      prefetched[prefetched_write] <= line_held;

  always_ff @(posedge clock) begin
    if (reset || search_needed) begin
      prefetched_write <= '0;
      prefetched_read <= '0;
      queued <= '0;
      candidate_valid <= 1'b0;
    end else begin
      if (candidate_free) begin
        candidate_valid <= queued != '0 || prefetch_stage2;
        candidate <= (queued != '0) ? prefetched[prefetched_read] : line_held;
      end
      if (queue_push)
        prefetched_write <= prefetched_write + 1'b1;
      if (queue_pop)
        prefetched_read <= prefetched_read + 1'b1;
      queued <= queued + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // window of earlier singles, a ring of slots in line order. The slots are in time order,
  // so a slot at or before lower is a head slot still to leave. Entries up to 2^12 fine
  // units after upper enter ahead of the live singles they belong to, which keeps the one
  // enter per cycle off the match. Such a slot is marked beyond, and the mark is kept at each
  // new live single by a 14-bit compare with its upper, which is exact because both lie
  // within 2^12 of the old upper or the marks are all cleared.
  logic [3:0]       slot_module [SLOTS];
  logic [31:0]      slot_stamp [SLOTS];
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_beyond;
  logic [SLOTS-1:0] slot_stale;
  logic [3:0]       window_head;
  logic [3:0]       window_tail;
  logic [4:0]       window_count;
  logic             leave;
  logic             enter;
  logic             overflow_drop;
  logic             candidate_inside;
  logic [31:0]      candidate_ahead;
  logic [31:0]      upper_advance;
  logic             advance_far;
  logic [SLOTS-1:0] beyond_kept;
  logic             candidate_due;
  logic             window_ready;
  logic             full_held;

  always_comb
    for (int i = 0; i < SLOTS; i++)
      slot_stale[i] = not_after(slot_stamp[i], current_lower);

  assign window_tail = window_head + window_count[3:0];
  assign window_ready = current_valid && window_current && search_state == SEARCH_IDLE;
  assign candidate_due = not_after(candidate.stamp, current.upper);
  assign candidate_ahead = candidate.stamp - current.upper;
  assign candidate_inside = candidate_due || candidate_ahead[31:AHEAD_LOG2] == '0;
  assign upper_advance = next.upper - current.upper;
  assign advance_far = upper_advance[31:AHEAD_LOG2] != '0;

  // the entering candidate takes its own compare, so the slots need no multiplexer
  logic [AHEAD_LOG2+1:0] candidate_below;
  logic                  candidate_kept;

  assign candidate_below = next.upper[AHEAD_LOG2+1:0] - candidate.stamp[AHEAD_LOG2+1:0];
  assign candidate_kept = !candidate_due && !advance_far && candidate_below[AHEAD_LOG2+1];

  always_comb
    for (int i = 0; i < SLOTS; i++) begin
      logic [AHEAD_LOG2+1:0] below;
      below = next.upper[AHEAD_LOG2+1:0] - slot_stamp[i][AHEAD_LOG2+1:0];
      beyond_kept[i] = (enter && window_tail == 4'(i)) ? candidate_kept
                                                        : slot_beyond[i] && !advance_far && below[AHEAD_LOG2+1];
    end

  assign leave = window_ready && window_count != 0 && slot_stale[window_head];
  assign enter = window_ready && candidate_valid && candidate_inside && window_count != 5'(SLOTS);
  assign overflow_drop = window_ready && candidate_valid && candidate_due && full_held;
  assign prefetch_pop = enter || overflow_drop;
  assign window_overflow = overflow_drop;

  // a due entry is dropped once the window has been full of slots inside the window for a
  // cycle, which is the same decision a cycle later, so the drop need not wait for leave
  always_ff @(posedge clock)
    full_held <= !reset && !search_needed && window_count == 5'(SLOTS) && !leave && !current_take;

  always_ff @(posedge clock) begin
    if (reset || search_needed) begin
      window_head <= '0;
      window_count <= '0;
      slot_valid <= '0;
    end else begin
      if (leave) begin
        slot_valid[window_head] <= 1'b0;
        window_head <= window_head + 1'b1;
      end
      if (enter)
        slot_valid[window_tail] <= 1'b1;
      window_count <= window_count + 5'(enter) - 5'(leave);
    end
    if (enter) begin
      slot_module[window_tail] <= candidate.module_id;
      slot_stamp[window_tail] <= candidate.stamp;
      slot_beyond[window_tail] <= !candidate_due;
    end
    if (current_take && next_valid)
      slot_beyond <= beyond_kept;
  end

  // match: the slots inside the window and accepted, once nothing due is unread
  logic [SLOTS-1:0] mask;
  logic             all_entered;
  logic             line_read_out;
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
      mask[i] = slot_valid[i] && !slot_stale[i] && !slot_beyond[i]
                && accepted(current.module_id, slot_module[i], current.nfov);

  // the line counts as read to its end a cycle late, which only delays a match at the end of
  // the line, where no later entry exists. A search moves the read pointer back, so the flag
  // stays low until the first compare of the pointer that the search leaves.
  always_ff @(posedge clock)
    line_read_out <= read_pointer == line_write && !single_take && search_state == SEARCH_IDLE;

  assign all_entered = candidate_valid ? !candidate_due : (prefetch_in_flight == 0 && line_read_out);
  assign match = window_ready && all_entered && emit_free;
  assign current_take = !current_valid || match;

  // emitter: lowest slot first into a pick stage, then the bin into a registered increment
  logic        emit_load;
  logic        pick_valid;
  logic        pick_load;
  logic        pick_half;
  logic [10:0] pick_k;
  logic [3:0]  pick_module;
  logic [3:0]  pick_other;
  logic        pick_last;
  logic        increment_last;

  always_comb begin
    emit_pick = pending_mask & (~pending_mask + 1'b1);
    emit_index = '0;
    for (int i = 0; i < SLOTS; i++)
      if (emit_pick[i])
        emit_index = 4'(i);
  end

  assign emit_load = pick_valid && (!increment_valid || increment_ready);
  // whether the pending mask is empty or holds one slot is kept in registers, so that the
  // match needs no priority pick of its own
  logic pending_empty;
  logic pending_last;

  function automatic logic at_most_one(input logic [SLOTS-1:0] bits);
    logic [3:0] any;
    logic [3:0] two;
    for (int g = 0; g < 4; g++) begin
      any[g] = |bits[4 * g +: 4];
      two[g] = (bits[4 * g] && |bits[4 * g + 1 +: 3]) || (bits[4 * g + 1] && |bits[4 * g + 2 +: 2])
               || (bits[4 * g + 2] && bits[4 * g + 3]);
    end
    return two == '0 && (any & (any - 1'b1)) == '0;
  endfunction

  assign pick_load = !pending_empty && (!pick_valid || emit_load);
  assign emit_free = pending_empty || (pick_load && pending_last);
  assign retire_emit = increment_valid && increment_ready && increment_last;
  assign retire_emit_half = increment_bin[19];
  assign retire_match = match && mask == '0;
  assign retire_match_half = current.half;
  assign swept = match;

  always_ff @(posedge clock) begin
    if (reset) begin
      pending_mask <= '0;
      pending_empty <= 1'b1;
      pending_last <= 1'b1;
      pick_valid <= 1'b0;
      increment_valid <= 1'b0;
    end else begin
      if (pick_load) begin
        pending_mask <= pending_mask & ~emit_pick;
        pending_empty <= pending_last;
        pending_last <= at_most_one(pending_mask & ~emit_pick);
      end
      if (match) begin
        pending_mask <= mask;
        pending_empty <= mask == '0;
        pending_last <= at_most_one(mask);
        pending_module <= slot_module;
        emit_module <= current.module_id;
        emit_half <= current.half;
        emit_k <= current.k;
      end
      if (pick_load)
        pick_valid <= 1'b1;
      else if (emit_load)
        pick_valid <= 1'b0;
      if (emit_load)
        increment_valid <= 1'b1;
      else if (increment_ready)
        increment_valid <= 1'b0;
    end
    if (pick_load) begin
      pick_half <= emit_half;
      pick_k <= emit_k;
      pick_module <= emit_module;
      pick_other <= pending_module[emit_index];
      pick_last <= (pending_mask & ~emit_pick) == '0;
    end
    if (emit_load) begin
      increment_bin <= {pick_half, pair_index(pick_module, pick_other), !first_is_i(pick_module, pick_other),
                        pick_k};
      increment_last <= pick_last;
    end
  end

  // idle is registered, and a single taken in this cycle clears it for the next; an
  // engine in reset holds nothing, so it reads idle from the reset on
  always_ff @(posedge clock)
    idle <= reset || (!single_take && live_head == live_write && !live_stage1 && !live_stage2
                      && !decided_valid && bounded_count == '0 && track_state == TRACK_RUN && !next_valid
                      && !current_valid && pending_mask == '0 && !pick_valid && !increment_valid);

endmodule

module estimator_core
  import pet_pkg::*;
  import estimator_pkg::*;
(
  input  logic        clock,
  input  logic        reset,

  input  logic        opener_valid,
  output logic        opener_ready,
  input  opener_t     opener,
  input  logic        opener_segment,

  input  logic        front_valid,
  input  logic [31:0] front_stamp,
  input  logic [3:0]  front_module,
  input  logic [23:0] front_coarse_hi,
  input  logic        front_segment,

  input  frame_bus_t  frame_bus,
  input  logic [55:0] boundary_time,

  input  logic        delayed_valid,
  output logic        delayed_ready,
  input  delayed_t    delayed_item,
  input  logic        watermark_valid,
  input  key_t        watermark,
  input  logic        watermark_late,
  input  logic        floor_valid,
  input  key_t        floor,
  input  key_t        live_key,
  input  logic        generation,
  input  logic        older_present,
  input  logic        crossed,
  input  logic [31:0] last_stamp,

  output logic        outcome_valid,
  input  logic        outcome_ready,
  output outcome_t    outcome,

  output logic        generation_clean,
  output logic        openers_passed
);

  localparam int SLOTS = 4;

  typedef struct packed {
    logic        generation;
    logic [23:0] coarse_hi;
    logic [31:0] stamp;
    logic [3:0]  module_id;
    logic [5:0]  block;
    logic        empty;
    logic        parity;
    logic [31:0] older_end;
    logic [31:0] newer_end;
    logic [2:0]  older_nfov;
    logic [2:0]  newer_nfov;
    logic        use_older;
  } marked_t;

  typedef struct packed {
    logic        generation;
    logic [23:0] coarse_hi;
    logic [31:0] stamp;
    logic [3:0]  module_id;
    logic [5:0]  block;
    logic        empty;
    logic [31:0] interval_end;
    logic [2:0]  nfov;
    logic        parity;
  } prepared_t;

  // where the prefix of slots before the opener will end, and the slots there, ready for the
  // evaluation of the next cycle
  typedef struct packed {
    logic [SLOTS:0] ends;
    logic           stop_valid;
    logic           first_stops;
    logic           second_valid;
    logic           second_stops;
    logic           second_inside;
    logic           covers_before;
    logic [1:0]     settled;
    logic [1:0]     quiet;
  } lookahead_t;

  // opener input; an opener of a segment the delay line has not reached yet waits
  logic    raw_valid;
  logic    raw_take;
  opener_t raw_opener;
  logic    raw_segment;
  logic    raw_ahead;

  estimator_skid #(.WIDTH($bits(opener_t) + 1)) opener_skid (
    .clock(clock),
    .reset(reset),
    .in_valid(opener_valid),
    .in_ready(opener_ready),
    .in_data({opener, opener_segment}),
    .out_valid(raw_valid),
    .out_ready(raw_take),
    .out_data({raw_opener, raw_segment})
  );

  assign raw_ahead = (raw_segment != generation) && !older_present;

  // settings of the opener's frame
  logic        marked_valid;
  marked_t     marked;
  logic        marked_take;
  logic [55:0] raw_from_boundary;

  assign raw_from_boundary = {raw_opener.coarse_hi, raw_opener.stamp} - boundary_time;
  assign raw_take = raw_valid && !raw_ahead && (!marked_valid || marked_take);

  always_ff @(posedge clock) begin
    if (reset)
      marked_valid <= 1'b0;
    else if (raw_take) begin
      marked_valid <= 1'b1;
      marked <= '{raw_segment, raw_opener.coarse_hi, raw_opener.stamp, raw_opener.module_id,
                  raw_opener.block, raw_opener.empty,
                  (!frame_bus.armed || raw_from_boundary[55]) ? frame_bus.parity_before
                                                              : !frame_bus.parity_before,
                  raw_opener.stamp + 32'(frame_bus.older.tau),
                  raw_opener.stamp + 32'(frame_bus.newer.tau), frame_bus.older.nfov,
                  frame_bus.newer.nfov, !frame_bus.armed || raw_from_boundary[55]};
    end else if (marked_take)
      marked_valid <= 1'b0;
  end

  // front: a lower bound on the key of every opener not yet taken
  logic        front_key_valid;
  key_t        front_key;
  logic [55:0] front_time;

  always_ff @(posedge clock) begin
    if (reset)
      front_key_valid <= 1'b0;
    else if ((!opener_valid || opener_ready) && front_valid
             && (front_segment == generation || older_present)) begin
      front_key_valid <= 1'b1;
      front_key <= key_of(front_segment, front_stamp, front_module);
      front_time <= {front_coarse_hi, front_stamp};
    end
  end

  logic      prepared_valid;
  prepared_t prepared;
  logic      prepared_take;

  assign marked_take = marked_valid && (!prepared_valid || prepared_take);

  always_ff @(posedge clock) begin
    if (reset)
      prepared_valid <= 1'b0;
    else if (marked_take) begin
      prepared_valid <= 1'b1;
      prepared <= '{marked.generation, marked.coarse_hi, marked.stamp, marked.module_id,
                    marked.block, marked.empty,
                    marked.use_older ? marked.older_end : marked.newer_end,
                    marked.use_older ? marked.older_nfov : marked.newer_nfov, marked.parity};
    end else if (prepared_take)
      prepared_valid <= 1'b0;
  end

  // opener queue, then the next opener in a register so that its relations are computed ahead
  localparam int QUEUE_LOG2 = 2;
  prepared_t [(1 << QUEUE_LOG2)-1:0] queue;
  logic [QUEUE_LOG2-1:0] queue_head;
  logic [QUEUE_LOG2-1:0] queue_tail;
  logic [QUEUE_LOG2:0]   queue_count;
  logic                  queue_pop;
  logic                  next_valid;
  prepared_t             next;
  logic                  next_take;
  logic                  held_advance;
  logic                  next_advance;
  prepared_t             queue_top;

  assign prepared_take = prepared_valid && (queue_count < (QUEUE_LOG2 + 1)'(1 << QUEUE_LOG2));
  assign queue_pop = (queue_count != 0) && (!next_valid || next_take);

  always_ff @(posedge clock) begin
    if (reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      next_valid <= 1'b0;
    end else begin
      if (prepared_take) begin
        queue[queue_tail] <= prepared;
        queue_tail <= queue_tail + 1'b1;
      end

      // the head entry is kept in its own register as well, so that its relations to the
      // slots start from flip-flops
      if (queue_pop)
        queue_top <= (queue_count == (QUEUE_LOG2 + 1)'(1)) ? prepared
                                                           : queue[queue_head + 1'b1];
      else if (queue_count == '0)
        queue_top <= prepared;
      if (next_advance)
        next <= queue_top;
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
        next_valid <= 1'b1;
      end else if (next_take)
        next_valid <= 1'b0;
      // both counts are formed ahead, and the pop, which follows the evaluation, only picks one
      queue_count <= queue_pop ? queue_count + {2'b0, prepared_take} - 1'b1
                               : queue_count + {2'b0, prepared_take};
    end
  end

  // delayed window process, in release order
  logic        stage_valid;
  delayed_t    stage_item;
  logic [31:0] stage_cover;
  logic        windowed_valid;
  windowed_t   windowed;
  logic        windowed_take;
  logic        stage_take;
  logic        window_valid;
  logic        window_generation;
  logic [31:0] window_end;
  logic        member;
  logic [31:0] delayed_tau;

  // the skid keeps the delay line's release off the slot logic
  logic     arrival_valid;
  logic     arrival_take;
  delayed_t arrival;

  estimator_skid #(.WIDTH($bits(delayed_t))) delayed_skid (
    .clock(clock),
    .reset(reset),
    .in_valid(delayed_valid),
    .in_ready(delayed_ready),
    .in_data(delayed_item),
    .out_valid(arrival_valid),
    .out_ready(arrival_take),
    .out_data(arrival)
  );

  assign stage_take = stage_valid && (!windowed_valid || windowed_take);
  assign arrival_take = !stage_valid || stage_take;
  assign delayed_tau = 32'((arrival.parity == frame_bus.parity_before) ? frame_bus.older.tau
                                                                        : frame_bus.newer.tau);
  assign member = window_valid && (window_generation == stage_item.generation)
                  && !time_before(window_end, stage_item.stamp);

  always_ff @(posedge clock) begin
    if (reset) begin
      stage_valid <= 1'b0;
      windowed_valid <= 1'b0;
      window_valid <= 1'b0;
    end else begin
      if (arrival_valid && arrival_take) begin
        stage_valid <= 1'b1;
        stage_item <= arrival;
        stage_cover <= arrival.stamp + delayed_tau;
      end else if (stage_take)
        stage_valid <= 1'b0;

      if (stage_take) begin
        windowed_valid <= 1'b1;
        windowed <= '{stage_item.generation, stage_item.stamp, stage_item.module_id,
                      stage_item.block, stage_item.parity, stage_item.late,
                      member ? window_end : stage_cover};
        window_valid <= 1'b1;
        window_generation <= stage_item.generation;
        window_end <= member ? window_end : stage_cover;
      end else begin
        if (windowed_take)
          windowed_valid <= 1'b0;
        // a window closes once nothing unwindowed can still fall inside it
        if (window_valid && !stage_valid && !arrival_valid && watermark_valid
            && (!floor_valid || time_before(window_end, floor.stamp)
                || floor.generation != window_generation)
            && ((watermark.generation != window_generation)
                || time_before(window_end, watermark.stamp)))
          window_valid <= 1'b0;
        if (window_valid && !older_present && window_generation != generation)
          window_valid <= 1'b0;
      end
    end
  end

  // the next delayed single not yet in the slots
  logic candidate_valid;
  key_t candidate;
  logic candidate_late;

  always_comb begin
    if (windowed_valid) begin
      candidate_valid = 1'b1;
      candidate = key_of(windowed.generation, windowed.stamp, windowed.module_id);
      candidate_late = windowed.late;
    end else if (stage_valid) begin
      candidate_valid = 1'b1;
      candidate = key_of(stage_item.generation, stage_item.stamp, stage_item.module_id);
      candidate_late = stage_item.late;
    end else if (arrival_valid) begin
      candidate_valid = 1'b1;
      candidate = key_of(arrival.generation, arrival.stamp, arrival.module_id);
      candidate_late = arrival.late;
    end else begin
      candidate_valid = watermark_valid;
      candidate = watermark;
      candidate_late = watermark_late;
    end
  end


  // slots, history and the opener under evaluation
  windowed_t [SLOTS-1:0] slot;
  logic [SLOTS-1:0] slot_valid;
  logic             history_valid;
  logic             history_generation;
  logic [31:0]      history_cover;

  logic      opener_held;
  prepared_t held;
  logic      clear_latched;
  logic      clear_value;
  logic [1:0] gathered;
  logic [3:0] gathered_module;
  logic [5:0] gathered_block;

  key_t held_key;
  assign held_key = key_of(held.generation, held.stamp, held.module_id);

  // an opener of the older frame whose window closed before the boundary was crossed never
  // sees the singles that the crossing released with the shorter delay
  function automatic logic early_of(input prepared_t opening);
    return frame_bus.armed && (opening.parity == frame_bus.parity_before)
           && (crossed ? time_before(opening.interval_end, last_stamp)
                       : (live_key.generation == opening.generation
                          && time_before(opening.interval_end, live_key.stamp)));
  endfunction

  function automatic logic past_end_of(input key_t key, input prepared_t opening);
    if (key.generation != opening.generation)
      return opening.generation != generation;
    return time_before(opening.interval_end, key.stamp);
  endfunction

  function automatic logic [1:0] place(input key_t key, input prepared_t opening);
    return {earlier(key, key_of(opening.generation, opening.stamp, opening.module_id), generation),
            past_end_of(key, opening)};
  endfunction

  // settled relations of the opener under evaluation, registered with it
  logic       held_early;
  logic       held_early_kept;
  logic       visible_early;
  logic       next_early;
  logic       history_covers_held;

  // relations of each slot to the opener under evaluation and to the next one, kept in
  // registers, so that the look-ahead of the prefix starts from flip-flops
  function automatic logic [1:0] order_of(input key_t single_key, input prepared_t opening);
    logic single_before;
    logic single_beyond;
    single_before = earlier(single_key, key_of(opening.generation, opening.stamp,
                                               opening.module_id), generation);
    if (single_key.generation != opening.generation)
      single_beyond = !single_before && (opening.generation != generation);
    else
      single_beyond = !single_before && time_before(opening.interval_end, single_key.stamp);
    return {single_before, single_beyond};
  endfunction

  function automatic logic covers_of(input logic single_generation, input logic [31:0] cover_end,
                                     input prepared_t opening);
    return (single_generation == opening.generation) && !time_before(cover_end, opening.stamp);
  endfunction

  function automatic logic [2:0] relate(input windowed_t single, input prepared_t opening);
    return {order_of(key_of(single.generation, single.stamp, single.module_id), opening),
            covers_of(single.generation, single.cover_end, opening)};
  endfunction

  assign held_early_kept = early_of(held);

  // the single entering the windowed register is related to the three openers that can be
  // held or next in the following cycle; its cover is chosen after the compares
  function automatic logic [2:0] relate_staged(input prepared_t opening);
    return {order_of(key_of(stage_item.generation, stage_item.stamp, stage_item.module_id),
                     opening),
            member ? covers_of(stage_item.generation, window_end, opening)
                   : covers_of(stage_item.generation, stage_cover, opening)};
  endfunction

  logic [2:0] staged_relation;
  logic [2:0] staged_relation_next;
  logic [2:0] staged_relation_queued;

  assign staged_relation = relate_staged(held);
  assign staged_relation_next = relate_staged(next);
  assign staged_relation_queued = relate_staged(queue_top);

  logic [2:0]       relation [0:SLOTS-1];
  logic [2:0]       relation_next [0:SLOTS-1];
  logic [2:0]       relation_queued [0:SLOTS-1];
  logic [2:0]       windowed_relation_queued;
  logic [2:0]       windowed_relation;
  logic [2:0]       windowed_relation_next;
  logic [SLOTS-1:0] slot_before;
  logic [SLOTS-1:0] slot_visible;
  logic [SLOTS-1:0] slot_beyond;
  logic [SLOTS-1:0] slot_covers;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      relation_queued[i] = relate(slot[i], queue_top);
      slot_before[i] = slot_valid[i] && relation[i][2];
      slot_beyond[i] = slot_valid[i] && relation[i][1];
      slot_covers[i] = relation[i][0];
      slot_visible[i] = !(slot[i].late && visible_early);
    end
    windowed_relation_queued = relate(windowed, queue_top);
  end

  logic history_covers;
  logic more_before;
  logic more_inside;
  logic [1:0] more_held;
  logic       incoming_known;
  logic       incoming_valid;
  logic       incoming_late;
  logic [1:0] incoming_at_held;
  logic [1:0] incoming_at_next;

  assign history_covers = history_valid && history_covers_held;

  // whether a single not yet in the slots can still fall before the opener or inside its
  // interval, judged a cycle ahead with the places of the incoming single and the late floor
  function automatic logic [1:0] more_of(input logic early, input logic [1:0] single_place,
                                         input logic [1:0] floor_at);
    logic floor_used;
    floor_used = floor_valid && !early;
    if (!incoming_known)
      return 2'b11;
    return {!(early && incoming_late)
            && (!incoming_valid || single_place[1] || (floor_used && floor_at[1])),
            !(early && incoming_late)
            && (!incoming_valid || !single_place[0] || (floor_used && !floor_at[0]))};
  endfunction

  // places of that single: the windowed one's come registered with it, the watermark is
  // compared here, and a single still in the stage or the skid is not placed yet, so the
  // opener waits for it to reach the windowed register

  always_comb begin
    if (windowed_valid) begin
      incoming_known = 1'b1;
      incoming_valid = 1'b1;
      incoming_late = windowed.late;
      incoming_at_held = windowed_relation[2:1];
      incoming_at_next = windowed_relation_next[2:1];
    end else begin
      incoming_known = !stage_valid && !arrival_valid;
      incoming_valid = watermark_valid;
      incoming_late = watermark_late;
      incoming_at_held = place(watermark, held);
      incoming_at_next = place(watermark, next);
    end
  end

  assign more_before = more_held[1];
  assign more_inside = more_held[0];

  // the model's order: the singles before the opener in release order set the delayed
  // window, then the scan counts the following ones up to the interval's end; the two slots
  // after that prefix decide in one cycle, a full prefix drains first, and a single before the
  // opener behind one inside its interval (only after a shrinking delay) is gathered a slot at
  // a time
  logic [SLOTS:0]   prefix_end;
  lookahead_t       ahead;
  logic             clear_ready;
  logic             clear_now;
  logic             interval_ready;
  logic             clear_settled;
  logic             interval_settled;
  logic             interval_quiet;
  logic [1:0]       interval_count;
  logic [3:0]       first_module;
  logic [5:0]       first_block;

  always_comb begin
    windowed_t first_slot;

    prefix_end = ahead.ends;
    first_slot = slot[0];
    for (int i = 0; i < SLOTS; i++)
      if (prefix_end[i])
        first_slot = slot[i];

    clear_ready = clear_settled || !more_before;
    clear_now = clear_latched ? clear_value
              : prefix_end[0] ? !history_covers : !ahead.covers_before;

    first_module = (gathered != 2'd0) ? gathered_module : first_slot.module_id;
    first_block = (gathered != 2'd0) ? gathered_block : first_slot.block;
    interval_ready = interval_settled || (interval_quiet && !more_inside);

    interval_count = gathered;
    if (gathered == 2'd2 || prefix_end[SLOTS] || !ahead.stop_valid || ahead.first_stops)
      interval_count = gathered;
    else if (gathered == 2'd1)
      interval_count = 2'd2;
    else if (!ahead.second_valid)
      interval_count = 2'd1;
    else
      interval_count = ahead.second_inside ? 2'd2 : 2'd1;
  end

  // openers still to be evaluated, oldest first; a cycle old, which keeps it a lower bound
  logic        pending_valid;
  key_t        pending_key;
  logic        pending_valid_now;
  key_t        pending_key_now;
  logic [55:0] pending_time_now;
  logic [55:0] pending_from_boundary;
  logic        pending_reached;

  always_comb begin
    pending_valid_now = 1'b1;
    if (opener_held) begin
      pending_key_now = held_key;
      pending_time_now = {held.coarse_hi, held.stamp};
    end else if (next_valid) begin
      pending_key_now = key_of(next.generation, next.stamp, next.module_id);
      pending_time_now = {next.coarse_hi, next.stamp};
    end else if (queue_count != 0) begin
      pending_key_now = key_of(queue_top.generation, queue_top.stamp, queue_top.module_id);
      pending_time_now = {queue_top.coarse_hi, queue_top.stamp};
    end else if (prepared_valid) begin
      pending_key_now = key_of(prepared.generation, prepared.stamp, prepared.module_id);
      pending_time_now = {prepared.coarse_hi, prepared.stamp};
    end else if (marked_valid) begin
      pending_key_now = key_of(marked.generation, marked.stamp, marked.module_id);
      pending_time_now = {marked.coarse_hi, marked.stamp};
    end else begin
      pending_valid_now = front_key_valid && !raw_valid;
      pending_key_now = front_key;
      pending_time_now = front_time;
    end
  end

  // the boundary compare takes the registered time, so the flag is two cycles old; it only
  // lets the fence out early when no opener is held, and a lower bound stays one
  logic [55:0] pending_time;

  assign pending_from_boundary = pending_time - boundary_time;

  always_ff @(posedge clock) begin
    if (reset) begin
      pending_valid <= 1'b0;
      pending_reached <= 1'b0;
    end else begin
      pending_valid <= pending_valid_now;
      pending_reached <= pending_valid && !pending_from_boundary[55];
    end
    pending_key <= pending_key_now;
    pending_time <= pending_time_now;
  end

  // boundary fence once every opener before the boundary is evaluated; the opener under
  // evaluation is judged by itself, so none past the boundary goes ahead of the fence
  logic fence_done;
  logic fence_due;
  logic fence_send;
  logic armed_settled;
  logic armed_settled_seen;
  logic fence_waiting;
  logic held_reached;
  logic held_fenced;
  logic openers_at_boundary;

  function automatic logic reached_of(input prepared_t opening);
    logic [55:0] distance;
    distance = {opening.coarse_hi, opening.stamp} - boundary_time;
    return !distance[55];
  endfunction

  assign openers_at_boundary = opener_held ? held_reached : pending_reached;
  assign fence_due = fence_waiting && openers_at_boundary;

  // evaluation
  logic out_free;
  logic evaluate;
  logic slot_shift;
  logic gather;
  logic slot_accept;
  logic front_drain;
  logic late_visible;

  assign out_free = !outcome_valid || outcome_ready;
  assign fence_send = fence_due && out_free;
  // the fence test of the held opener comes from one register, the two flags ANDed ahead
  assign evaluate = opener_held && !held_fenced && out_free && clear_ready && interval_ready;
  // the registers of the held and the next opener, and their relations, follow the advance
  // without regard to whether an opener moves in, because an empty place is never read
  assign held_advance = !opener_held || evaluate;
  assign next_advance = !next_valid || held_advance;
  assign next_take = next_valid && held_advance;

  // without an opener a late single leaves only once every later opener would see it
  assign late_visible = !(frame_bus.armed && crossed)
                        || (pending_key.generation == generation
                            && !time_before(pending_key.stamp, last_stamp));

  always_comb begin
    gather = opener_held && clear_latched && slot_valid[0] && slot_visible[0]
             && !slot_before[0] && !slot_beyond[0];
    if (opener_held)
      slot_shift = slot_valid[0] && slot_visible[0] && (slot_before[0] || gather);
    else
      slot_shift = slot_valid[0] && front_drain;
  end

  // without an opener the first slot leaves on a test made a cycle ahead for whichever single
  // will be first then
  function automatic logic drains(input windowed_t single);
    return pending_valid && (!single.late || late_visible)
           && earlier(key_of(single.generation, single.stamp,
                             single.module_id), pending_key, generation);
  endfunction

  always_ff @(posedge clock) begin
    if (slot_shift)
      front_drain <= slot_valid[1] ? drains(slot[1]) : drains(windowed);
    else
      front_drain <= slot_valid[0] ? drains(slot[0]) : drains(windowed);
  end

  assign slot_accept = windowed_valid && (!slot_valid[SLOTS-1] || slot_shift);
  assign windowed_take = slot_accept;

  // where the prefix will end next cycle, for each choice of shift and opener change, so that
  // the evaluation starts from a register
  function automatic lookahead_t prefix_after(input logic shift, input logic take);
    lookahead_t       result;
    logic [SLOTS-1:0] leading;
    logic [SLOTS-1:0] valid;
    logic [SLOTS-1:0] visible;
    logic [SLOTS-1:0] prior;
    logic [SLOTS-1:0] beyond;
    logic [SLOTS-1:0] covers;
    logic [SLOTS:0]   ends;
    logic             accept;
    logic             early;
    accept = windowed_valid && (!slot_valid[SLOTS-1] || shift);
    early = take ? next_early : held_early;
    for (int i = 0; i < SLOTS; i++) begin
      logic fill;
      logic late;
      logic [2:0] related;
      if (shift)
        fill = accept && slot_valid[i] && ((i == SLOTS - 1) || !slot_valid[(i + 1) % SLOTS]);
      else
        fill = accept && !slot_valid[i] && ((i == 0) || slot_valid[(i + SLOTS - 1) % SLOTS]);
      if (fill) begin
        valid[i] = 1'b1;
        late = windowed.late;
        related = take ? windowed_relation_next : windowed_relation;
      end else if (shift) begin
        valid[i] = (i < SLOTS - 1) && slot_valid[(i + 1) % SLOTS];
        late = slot[(i + 1) % SLOTS].late;
        related = take ? relation_next[(i + 1) % SLOTS] : relation[(i + 1) % SLOTS];
      end else begin
        valid[i] = slot_valid[i];
        late = slot[i].late;
        related = take ? relation_next[i] : relation[i];
      end
      visible[i] = !(late && early);
      prior[i] = valid[i] && related[2];
      beyond[i] = valid[i] && related[1];
      covers[i] = related[0];
      leading[i] = prior[i] && visible[i];
    end
    for (int i = 0; i <= SLOTS; i++) begin
      ends[i] = (i == SLOTS) || !leading[i % SLOTS];
      for (int j = 0; j < i; j++)
        ends[i] = ends[i] && leading[j];
    end

    // the slots at the end of the prefix and the one after it
    result = '0;
    result.ends = ends;
    result.covers_before = covers[SLOTS-1];
    for (int i = 0; i < SLOTS; i++)
      if (ends[i]) begin
        result.stop_valid = valid[i];
        result.first_stops = !visible[i] || beyond[i];
        if (i > 0)
          result.covers_before = covers[(i + SLOTS - 1) % SLOTS];
        if (i < SLOTS - 1) begin
          result.second_valid = valid[(i + 1) % SLOTS];
          result.second_stops = !visible[(i + 1) % SLOTS] || beyond[(i + 1) % SLOTS];
          result.second_inside = !result.second_stops && !prior[(i + 1) % SLOTS];
        end
      end

    // the interval's verdict by the number already gathered: settled, or settled once nothing
    // more can come inside
    result.settled[0] = !ends[SLOTS] && result.stop_valid
                        && (result.first_stops
                            || (result.second_valid
                                && (result.second_stops || result.second_inside)));
    result.quiet[0] = !ends[SLOTS] && (!result.stop_valid
                                       || (!result.first_stops && !result.second_valid));
    result.settled[1] = !ends[SLOTS] && result.stop_valid;
    result.quiet[1] = !ends[SLOTS] && !result.stop_valid;
    return result;
  endfunction

  lookahead_t prefix_choices [0:3];
  always_comb
    for (int c = 0; c < 4; c++)
      prefix_choices[c] = prefix_after(c[1], c[0]);

  // The parts of the clear and interval verdicts that do not wait on what can still come
  // are taken a cycle ahead, for an opener that moves in and for the one that stays, so that
  // the evaluation starts from registers.
  lookahead_t fresh;
  lookahead_t kept;
  logic [1:0] gathered_kept;

  assign fresh = prefix_choices[{slot_shift, 1'b1}];
  assign kept = prefix_choices[{slot_shift, 1'b0}];
  assign gathered_kept = gathered + 2'(gather);

  always_ff @(posedge clock) begin
    if (reset) begin
      slot_valid <= '0;
      ahead <= '0;
      ahead.ends <= (SLOTS + 1)'(1);
      history_valid <= 1'b0;
      opener_held <= 1'b0;
      clear_latched <= 1'b0;
      gathered <= 2'd0;
      outcome_valid <= 1'b0;
      fence_done <= 1'b0;
      fence_waiting <= 1'b0;
      held_fenced <= 1'b0;
      clear_settled <= 1'b0;
      interval_settled <= 1'b0;
      interval_quiet <= 1'b0;
    end else begin
      // slots shift toward 0, the new single fills the first free place
      for (int i = 0; i < SLOTS; i++) begin
        logic fill;
        if (slot_shift)
          fill = slot_accept && slot_valid[i] && ((i == SLOTS - 1) || !slot_valid[(i + 1) % SLOTS]);
        else
          fill = slot_accept && !slot_valid[i] && ((i == 0) || slot_valid[(i + SLOTS - 1) % SLOTS]);
        if (fill) begin
          slot[i] <= windowed;
          slot_valid[i] <= 1'b1;
          relation[i] <= held_advance ? windowed_relation_next : windowed_relation;
          relation_next[i] <= next_advance ? windowed_relation_queued : windowed_relation_next;
        end else if (slot_shift) begin
          if (i < SLOTS - 1) begin
            slot[i] <= slot[(i + 1) % SLOTS];
            slot_valid[i] <= slot_valid[(i + 1) % SLOTS];
            relation[i] <= held_advance ? relation_next[(i + 1) % SLOTS] : relation[(i + 1) % SLOTS];
            relation_next[i] <= next_advance ? relation_queued[(i + 1) % SLOTS]
                                          : relation_next[(i + 1) % SLOTS];
          end else
            slot_valid[i] <= 1'b0;
        end else begin
          if (held_advance)
            relation[i] <= relation_next[i];
          if (next_advance)
            relation_next[i] <= relation_queued[i];
        end
      end

      ahead <= prefix_choices[{slot_shift, held_advance}];

      // relations for the opener of the next cycle
      held_early <= held_advance ? next_early : held_early_kept;
      visible_early <= held_advance ? next_early : held_early;
      next_early <= next_advance ? early_of(queue_top) : early_of(next);
      held_reached <= held_advance ? reached_of(next) : reached_of(held);
      armed_settled <= frame_bus.armed && armed_settled_seen;
      fence_waiting <= frame_bus.armed && armed_settled_seen && !fence_done && !fence_send;
      held_fenced <= frame_bus.armed && armed_settled_seen && !fence_done && !fence_send
                     && (held_advance ? reached_of(next) : reached_of(held));
      armed_settled_seen <= frame_bus.armed;
      more_held <= held_advance ? more_of(next_early, incoming_at_next, place(floor, next))
                             : more_of(early_of(held), incoming_at_held,
                                       place(floor, held));
      if (held_advance) begin
        clear_settled <= fresh.stop_valid;
        interval_settled <= fresh.settled[0];
        interval_quiet <= fresh.quiet[0];
      end else begin
        clear_settled <= clear_latched || clear_ready || kept.stop_valid;
        interval_settled <= gathered_kept == 2'd2
                            || (gathered_kept[0] ? kept.settled[1] : kept.settled[0]);
        interval_quiet <= gathered_kept[0] ? kept.quiet[1] : kept.quiet[0];
      end
      if (slot_shift)
        history_covers_held <= held_advance ? relation_next[0][0] : relation[0][0];
      else if (held_advance)
        history_covers_held <= (history_generation == next.generation)
                               && !time_before(history_cover, next.stamp);

      // window state behind the slots
      if (slot_shift) begin
        history_valid <= 1'b1;
        history_generation <= slot[0].generation;
        history_cover <= slot[0].cover_end;
      end else if (history_valid) begin
        if (pending_valid && ((history_generation != pending_key.generation)
                              || time_before(history_cover, pending_key.stamp)))
          history_valid <= 1'b0;
        if (!older_present && history_generation != generation)
          history_valid <= 1'b0;
      end

      // opener under evaluation
      if (!opener_held || evaluate) begin
        opener_held <= next_valid;
        held <= next;
        clear_latched <= 1'b0;
        gathered <= 2'd0;
      end else begin
        if (clear_ready && !clear_latched) begin
          clear_latched <= 1'b1;
          clear_value <= clear_now;
        end
        if (gather) begin
          if (gathered == 2'd0) begin
            gathered_module <= slot[0].module_id;
            gathered_block <= slot[0].block;
          end
          gathered <= gathered + 2'd1;
        end
      end

      // outcome
      if (fence_send) begin
        outcome_valid <= 1'b1;
        outcome <= '{1'b1, frame_bus.parity_before, '0, '0, '0, '0, '0, '0, '0, '0};
        fence_done <= 1'b1;
      end else if (evaluate) begin
        outcome_valid <= 1'b1;
        outcome <= '{1'b0, held.parity, clear_now, interval_count, held.empty, held.module_id,
                     held.block, first_module, first_block, held.nfov};
      end else if (outcome_ready)
        outcome_valid <= 1'b0;

      if (!frame_bus.armed)
        fence_done <= 1'b0;
    end
  end

  // relations of the windowed single to the opener under evaluation and the next one, for the
  // openers that those will be in the following cycle
  always_ff @(posedge clock) begin
    if (stage_take) begin
      windowed_relation <= held_advance ? staged_relation_next : staged_relation;
      windowed_relation_next <= next_advance ? staged_relation_queued : staged_relation_next;
    end else begin
      if (held_advance)
        windowed_relation <= windowed_relation_next;
      if (next_advance)
        windowed_relation_next <= windowed_relation_queued;
    end
  end

  // the singles released late at the crossing must be gone before the settings move on
  logic late_present;
  always_comb begin
    late_present = (stage_valid && stage_item.late) || (windowed_valid && windowed.late);
    for (int i = 0; i < SLOTS; i++)
      if (slot_valid[i] && slot[i].late)
        late_present = 1'b1;
  end

  assign openers_passed = frame_bus.armed && fence_done && openers_at_boundary && !late_present;

  // nothing of the older generation left
  logic older_items;
  always_comb begin
    older_items = (opener_held && held.generation != generation)
                  || (next_valid && next.generation != generation)
                  || (raw_valid && raw_segment != generation)
                  || (marked_valid && marked.generation != generation)
                  || (prepared_valid && prepared.generation != generation)
                  || (stage_valid && stage_item.generation != generation)
                  || (windowed_valid && windowed.generation != generation)
                  || !front_key_valid || (front_key.generation != generation);
    for (int i = 0; i < (1 << QUEUE_LOG2); i++)
      if (3'(i) < queue_count && queue[QUEUE_LOG2'(queue_head + QUEUE_LOG2'(i))].generation != generation)
        older_items = 1'b1;
    for (int i = 0; i < SLOTS; i++)
      if (slot_valid[i] && slot[i].generation != generation)
        older_items = 1'b1;
  end

  always_ff @(posedge clock) begin
    if (reset)
      generation_clean <= 1'b0;
    else
      generation_clean <= !older_items;
  end

endmodule

module estimator_delay_line
  import pet_pkg::*;
  import estimator_pkg::*;
#(
  parameter int DEPTH_LOG2 = 13,
  parameter int LOW_BITS = 25
) (
  input  logic                clock,
  input  logic                reset,

  input  logic                merged_valid,
  output logic                merged_ready,
  input  merged_item_t        merged_item,
  input  logic                merged_flush,

  input  frame_bus_t          frame_bus,
  input  logic [55:0]         boundary_time,
  input  logic                generation_clean,

  output logic                delayed_valid,
  input  logic                delayed_ready,
  output delayed_t            delayed_item,

  output logic                watermark_valid,
  output key_t                watermark,
  output logic                watermark_late,
  output logic                floor_valid,
  output key_t                floor,
  output logic                older_present,
  output key_t                live_key,
  output logic                live_valid,
  output logic                generation,
  output logic                crossed,
  output logic [31:0]         last_stamp,
  output logic                boundary_passed,
  output logic [DEPTH_LOG2:0] occupancy,
  output logic                dropped,
  output logic                overflow
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int QUEUE_LOG2 = 4;
  localparam int QUEUE_DEPTH = 1 << QUEUE_LOG2;

  typedef struct packed {
    logic                generation;
    logic [3:0]          module_id;
    logic [5:0]          block;
    logic [LOW_BITS-1:0] low;
  } entry_t;

  typedef struct packed {
    logic        generation;
    logic [31:0] stamp;
    logic [3:0]  module_id;
    logic [5:0]  block;
  } restored_t;

  typedef struct packed {
    logic        generation;
    logic [31:0] stamp;
    logic [31:0] shifted_older;
    logic [31:0] shifted_newer;
    logic [3:0]  module_id;
    logic [5:0]  block;
  } shifted_t;

  // input register
  logic         input_valid;
  logic         input_accept;
  merged_item_t input_item;
  logic         input_flush;

  estimator_skid #(.WIDTH($bits(merged_item_t) + 1)) input_skid (
    .clock(clock),
    .reset(reset),
    .in_valid(merged_valid),
    .in_ready(merged_ready),
    .in_data({merged_item, merged_flush}),
    .out_valid(input_valid),
    .out_ready(input_accept),
    .out_data({input_item, input_flush})
  );

  // write side
  key_t                older_live;
  logic [DEPTH_LOG2:0] write_pointer;
  logic [DEPTH_LOG2:0] read_pointer;
  logic [DEPTH_LOG2:0] release_pointer;
  logic [DEPTH_LOG2:0] flush_pointer;
  logic                age_stall;
  logic [55:0]         input_time;
  logic [55:0]         from_boundary;
  logic                new_generation;
  logic                write_generation;
  logic                write_enable;
  entry_t              write_word;
  key_t                cross_key;
  key_t                last_key;
  logic                last_valid;

  assign input_time = {input_item.coarse_hi, input_item.stamp};
  assign from_boundary = input_time - boundary_time;
  assign new_generation = input_flush && live_valid;
  assign write_generation = new_generation ? !generation : generation;
  assign occupancy = write_pointer - release_pointer;

  // beyond the budgeted rate a full line drops new singles rather than stall the live stream
  assign input_accept = input_valid && !age_stall && !(new_generation && older_present);
  assign write_enable = input_accept && input_item.single
                        && (occupancy < (DEPTH_LOG2 + 1)'(DEPTH - 1));
  assign overflow = input_accept && input_item.single && !write_enable;
  assign write_word = '{write_generation, input_item.module_id, input_item.crystal[10:5],
                        input_item.stamp[LOW_BITS-1:0]};
  assign last_stamp = last_key.stamp;

  always_ff @(posedge clock) begin
    if (reset) begin
      live_valid <= 1'b0;
      generation <= 1'b0;
      write_pointer <= '0;
      crossed <= 1'b0;
    end else begin
      if (input_accept) begin
        live_key <= key_of(write_generation, input_item.stamp, input_item.module_id);
        live_valid <= 1'b1;
        if (new_generation) begin
          generation <= !generation;
          older_live <= live_key;
          flush_pointer <= write_pointer;
        end
        if (write_enable)
          write_pointer <= write_pointer + 1'b1;
        // the last live key before the boundary decides which delay every entry keeps
        if (frame_bus.armed && !crossed && !from_boundary[55]) begin
          crossed <= 1'b1;
          last_key <= live_key;
          last_valid <= live_valid;
          cross_key <= key_of(write_generation, input_item.stamp, input_item.module_id);
        end
      end
      if (!frame_bus.armed)
        crossed <= 1'b0;
    end
  end

  // block ram
  entry_t memory [0:DEPTH-1];
  entry_t read_word;
  logic   read_enable;

  always_ff @(posedge clock) begin
    if (write_enable)
      memory[write_pointer[DEPTH_LOG2-1:0]] <= write_word;
    if (read_enable)
      read_word <= memory[read_pointer[DEPTH_LOG2-1:0]];
  end

  // read pipeline: fetch, restore the full stamp, shift by both delays, classify
  typedef struct packed {
    logic        generation;
    logic        older_generation;
    logic [31:0] stamp;
    key_t        key;
    logic [31:0] shifted_newer;
    logic [3:0]  module_id;
    logic [5:0]  block;
    logic        older;
    logic        late;
    logic        parity;
  } classified_t;

  logic        fetch_valid;
  logic        word_valid;
  entry_t      word;
  logic        restore_valid;
  restored_t   restore_item;
  logic        shift_valid;
  shifted_t    shift_item;
  logic        class_valid;
  classified_t class_item;
  logic        refetch;

  logic [QUEUE_LOG2:0] queue_count;
  logic [QUEUE_LOG2:0] in_flight;
  logic                head_valid;
  classified_t         head;
  logic                head_pop;

  assign in_flight = (QUEUE_LOG2 + 1)'(fetch_valid) + (QUEUE_LOG2 + 1)'(word_valid)
                     + (QUEUE_LOG2 + 1)'(restore_valid) + (QUEUE_LOG2 + 1)'(shift_valid)
                     + (QUEUE_LOG2 + 1)'(class_valid) + (QUEUE_LOG2 + 1)'(head_valid);
  assign read_enable = !refetch && (read_pointer != write_pointer)
                       && (queue_count + in_flight < (QUEUE_LOG2 + 1)'(QUEUE_DEPTH));

  // any change that a classification depends on fetches the undecided entries again; the read
  // pipeline works with the frame bus of the previous cycle, so that a change of it is found
  // by a registered compare and still refetches in the first cycle that sees it
  logic        settings_changed;
  logic [20:0] older_delay;
  logic [20:0] newer_delay;
  logic        armed_seen;
  logic        crossed_seen;
  logic        generation_seen;
  logic        parity_seen;

  assign refetch = settings_changed || (crossed != crossed_seen) || (generation != generation_seen);

  logic [31:0]         reference;
  logic [LOW_BITS-1:0] reference_distance;

  assign reference = (word.generation == generation) ? live_key.stamp : older_live.stamp;
  assign reference_distance = reference[LOW_BITS-1:0] - word.low;

  // the delay of the live key that releases the entry: the older one if the last key before
  // the boundary released it, and for an entry from before a flush, that of its own last key
  key_t older_key;
  key_t newer_key;
  logic classify_older;

  assign older_key = key_of(shift_item.generation, shift_item.shifted_older, shift_item.module_id);
  assign newer_key = key_of(shift_item.generation, shift_item.shifted_newer, shift_item.module_id);

  always_comb begin
    if (!armed_seen || !crossed)
      classify_older = 1'b1;
    else if (cross_key.generation != shift_item.generation)
      classify_older = shift_item.generation != generation;
    else
      classify_older = last_valid && earlier(older_key, last_key, generation);
  end

  // release queue, classified entries in line order behind the head register
  classified_t           queue [0:QUEUE_DEPTH-1];
  logic [QUEUE_LOG2-1:0] queue_head;
  logic [QUEUE_LOG2-1:0] queue_tail;
  logic                  head_load;

  assign head_load = (!head_valid || head_pop) && (queue_count != 0);

  always_ff @(posedge clock) begin
    if (reset || refetch) begin
      read_pointer <= reset ? '0 : release_pointer;
      fetch_valid <= 1'b0;
      word_valid <= 1'b0;
      restore_valid <= 1'b0;
      shift_valid <= 1'b0;
      class_valid <= 1'b0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (read_enable)
        read_pointer <= read_pointer + 1'b1;
      fetch_valid <= read_enable;
      word_valid <= fetch_valid;
      restore_valid <= word_valid;
      shift_valid <= restore_valid;
      class_valid <= shift_valid;
      if (class_valid) begin
        queue[queue_tail] <= class_item;
        queue_tail <= queue_tail + 1'b1;
      end
      if (head_load) begin
        head <= queue[queue_head];
        queue_head <= queue_head + 1'b1;
      end
      if (head_load)
        head_valid <= 1'b1;
      else if (head_pop)
        head_valid <= 1'b0;
      queue_count <= queue_count + (QUEUE_LOG2 + 1)'(class_valid)
                     - (QUEUE_LOG2 + 1)'(head_load);
    end
    settings_changed <= (frame_bus.older.delay != older_delay)
                        || (frame_bus.newer.delay != newer_delay)
                        || (frame_bus.armed != armed_seen) || (frame_bus.parity_before != parity_seen);
    older_delay <= frame_bus.older.delay;
    newer_delay <= frame_bus.newer.delay;
    armed_seen <= frame_bus.armed;
    crossed_seen <= crossed;
    generation_seen <= generation;
    parity_seen <= frame_bus.parity_before;
    word <= read_word;
    restore_item <= '{word.generation, reference - {{(32 - LOW_BITS){1'b0}}, reference_distance},
                      word.module_id, word.block};
    shift_item <= '{restore_item.generation, restore_item.stamp,
                    restore_item.stamp + 32'(older_delay),
                    restore_item.stamp + 32'(newer_delay), restore_item.module_id,
                    restore_item.block};
    class_item <= '{shift_item.generation, shift_item.generation != generation, shift_item.stamp,
                    classify_older ? older_key : newer_key, shift_item.shifted_newer,
                    shift_item.module_id, shift_item.block, classify_older,
                    !classify_older && earlier(newer_key, cross_key, generation),
                    classify_older ? parity_seen : !parity_seen};
  end

  // release when the live key passes the entry's key; an entry from before a flush that its
  // own last key did not release is dropped
  logic head_due;
  logic head_drop;
  logic out_load;
  logic out_valid;
  delayed_t out_item;
  logic [31:0] out_original;

  // the release compare is made a cycle ahead, for the entry that will be the head and the
  // live key that will be in force, so that the head's enable starts from a register
  key_t        live_key_next;
  key_t        older_live_next;
  key_t        limit_next;
  classified_t head_next;

  assign live_key_next = input_accept ? key_of(write_generation, input_item.stamp,
                                               input_item.module_id)
                                      : live_key;
  assign older_live_next = (input_accept && new_generation) ? live_key : older_live;
  // a refetch empties the head anyway, so its compare may ignore it
  assign head_next = ((!head_valid || head_drop || (head_due && (!out_valid || delayed_ready)))
                      && queue_count != 0) ? queue[queue_head] : head;
  assign limit_next = head_next.older_generation ? older_live_next : live_key_next;

  always_ff @(posedge clock)
    head_due <= key_precedes(head_next.key.stamp, head_next.key.module_id, limit_next.stamp,
                             limit_next.module_id);

  assign head_drop = head.older_generation && !head_due;
  assign out_load = head_valid && !refetch && head_due && (!out_valid || delayed_ready);
  assign head_pop = head_valid && !refetch && (out_load || head_drop);

  always_ff @(posedge clock) begin
    dropped <= 1'b0;
    if (reset) begin
      release_pointer <= '0;
      out_valid <= 1'b0;
    end else begin
      if (head_pop) begin
        release_pointer <= release_pointer + 1'b1;
        dropped <= head_drop;
      end
      if (out_load) begin
        out_valid <= 1'b1;
        out_item <= '{head.generation, head.key.stamp, head.module_id, head.block, head.parity,
                      head.late};
        out_original <= head.stamp;
      end else if (delayed_ready)
        out_valid <= 1'b0;
    end
  end

  assign delayed_valid = out_valid;
  assign delayed_item = out_item;

  // lower bound on the key of every entry still to be released; after a shrinking delay the
  // entries that the first key past the boundary releases can lie below the live key
  logic pending;
  logic shrinking;
  logic late_possible;
  key_t late_bound;
  logic [31:0] oldest_stamp;
  logic oldest_valid;
  logic [31:0] oldest_age;

  assign pending = (read_pointer != write_pointer) || fetch_valid || word_valid || restore_valid
                   || shift_valid || class_valid || head_valid || (queue_count != 0);
  assign shrinking = armed_seen && (newer_delay < older_delay);
  assign late_possible = shrinking && !head.older_generation && (!crossed || head.older);
  assign late_bound = key_of(head.generation, head.shifted_newer, 4'd0);
  assign oldest_valid = out_valid ? (out_item.generation == generation)
                                  : (head_valid && head.generation == generation);
  assign oldest_stamp = out_valid ? out_original : head.stamp;
  assign oldest_age = live_key.stamp - oldest_stamp;

  always_ff @(posedge clock) begin
    if (reset) begin
      watermark_valid <= 1'b0;
      floor_valid <= 1'b0;
      age_stall <= 1'b0;
      older_present <= 1'b0;
      boundary_passed <= 1'b0;
    end else begin
      watermark_late <= 1'b0;
      if (out_valid) begin
        watermark_valid <= !shrinking || head_valid || !pending;
        watermark <= key_of(out_item.generation, out_item.stamp, out_item.module_id);
        watermark_late <= out_item.late;
      end else if (head_valid && !head.older_generation && !refetch) begin
        watermark_valid <= 1'b1;
        watermark <= head.key;
        watermark_late <= head.late;
      end else if (!pending && !refetch) begin
        watermark_valid <= live_valid;
        watermark <= live_key;
      end else
        watermark_valid <= 1'b0;

      floor_valid <= head_valid && late_possible;
      floor <= late_bound;

      age_stall <= oldest_valid && (oldest_age[31:AGE_LIMIT_LOG2] != '0);

      if (input_accept && new_generation)
        older_present <= 1'b1;
      else if (generation_clean && release_pointer == flush_pointer
               && !(out_valid && out_item.generation != generation))
        older_present <= 1'b0;

      if (!frame_bus.armed || !crossed)
        boundary_passed <= 1'b0;
      else if (out_valid)
        boundary_passed <= (out_item.parity != frame_bus.parity_before) && !out_item.late;
      else if (head_valid)
        boundary_passed <= !head.older && !head.late && !refetch;
      else
        boundary_passed <= !pending && !refetch;
    end
  end

endmodule

module coincidence
  import pet_pkg::*;
#(
  parameter int NFOV_MAX = 3
) (
  input  logic                      clock,
  input  logic                      reset,
  input  frame_bus_t                frame_bus,

  input  logic                      item_valid,
  output logic                      item_ready,
  input  merged_item_t              item,
  input  logic                      item_flush,

  output logic                      opener_valid,
  input  logic                      opener_ready,
  output opener_t                   opener,
  output logic                      opener_segment,

  output logic                      front_valid,
  output logic [31:0]               front_stamp,
  output logic [3:0]                front_module,
  output logic [23:0]               front_coarse_hi,
  output logic                      front_segment,

  output logic                      prompt_valid,
  output prompt_t                   prompt,
  output logic                      passed_valid,
  output logic [47:0]               passed_coarse,

  input  logic                      reg_valid,
  input  logic                      reg_write,
  input  logic [REG_ADDR_BITS-1:0]  reg_address,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ready,
  output logic [31:0]               reg_rdata
);

  // The opener queue rides out the estimator's wait at a large delay decrease (up to 50 us of
  // delayed singles at one per cycle), so the merged stream is not held. An entry keeps the low
  // 24 stamp bits and takes the rest from the newest item of its segment.
  localparam int QUEUE_LOG2 = 12;
  localparam int QUEUE_DEPTH = 1 << QUEUE_LOG2;
  localparam int LOW_BITS = 24;
  localparam int AGE_LIMIT_LOG2 = 22;

  function automatic logic older_than(input logic [31:0] stamp, input logic [31:0] reference);
    logic [31:0] difference;
    difference = stamp - reference;
    return difference[31];
  endfunction

  function automatic logic in_window(input logic [31:0] stamp, input logic [31:0] start,
                                  input logic [9:0] tau);
    logic [31:0] difference;
    difference = stamp - start;
    return (difference[31:10] == '0) && (difference[9:0] <= tau);
  endfunction

  logic advance;
  logic opener_full;
  logic flush_wait;
  logic age_hold;

  assign advance = !opener_full && !flush_wait && !age_hold;
  assign item_ready = !reset && advance;

  // input stage, with the settings of the item's own frame
  logic         a_valid;
  merged_item_t a_item;
  logic         a_flush;
  logic [9:0]   a_tau;
  logic [2:0]   a_nfov;
  logic         a_half;

  shadow_cfg_t input_cfg;
  logic [2:0]  input_nfov;
  logic        input_before;

  always_comb begin
    input_before = frame_bus.armed && older_than(item.stamp, frame_bus.boundary);
    input_cfg = input_before ? frame_bus.older : frame_bus.newer;
    input_nfov = (input_cfg.nfov > 3'(NFOV_MAX)) ? 3'(NFOV_MAX) : input_cfg.nfov;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      a_valid <= 1'b0;
    end else if (advance) begin
      a_valid <= item_valid;
    end
    if (advance) begin
      a_item <= item;
      a_flush <= item_flush;
      a_tau  <= input_cfg.tau;
      a_nfov <= input_nfov;
      a_half <= (frame_bus.armed && !input_before) ? !frame_bus.parity_before
                                                   : frame_bus.parity_before;
    end
  end

  // window state
  logic         segment;
  logic         window_open;
  logic [31:0]  open_stamp;
  logic [3:0]   open_module;
  logic [10:0]  open_crystal;
  logic [23:0]  open_coarse_hi;
  logic [9:0]   open_tau;
  logic [2:0]   open_nfov;
  logic         open_half;
  logic [1:0]   members;
  logic [3:0]   member_delta;
  logic [10:0]  member_crystal;
  logic [9:0]   member_dt;
  logic         member_accepted;

  // decision stage; both window tests are prepared one cycle ahead
  logic         b_valid;
  merged_item_t b_item;
  logic         b_flush;
  logic [9:0]   b_tau;
  logic [2:0]   b_nfov;
  logic         b_half;
  logic         b_within_kept;
  logic         b_within_new;
  logic         b_after_open;

  logic b_within;
  logic b_closes;
  logic b_opens;
  logic b_member;

  // a flushed item closes the open window whatever its time, because times on either
  // side of a flush are never compared
  always_comb begin
    b_within = window_open && !b_flush && (b_after_open ? b_within_new : b_within_kept);
    b_closes = b_valid && window_open && !b_within;
    b_opens  = b_valid && b_item.single && !b_within;
    b_member = b_valid && b_item.single && b_within;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      b_valid <= 1'b0;
    end else if (advance) begin
      b_valid <= a_valid;
    end
    if (advance) begin
      b_item        <= a_item;
      b_flush       <= a_flush;
      b_tau         <= a_tau;
      b_nfov        <= a_nfov;
      b_half        <= a_half;
      b_within_kept <= in_window(a_item.stamp, open_stamp, open_tau);
      b_within_new  <= in_window(a_item.stamp, b_item.stamp, b_tau);
      b_after_open  <= b_opens;
    end
  end

  // segment and last item; the first item after a reset starts segment 0 without a toggle,
  // as the delay line does
  logic         last_valid;
  logic [31:0]  last_stamp;
  logic [3:0]   last_module;
  logic [23:0]  last_coarse_hi;

  logic [55:0]  previous_last;

  // upper time bits less one, kept beside the last item so that the opener restore needs
  // no subtraction
  logic [55:LOW_BITS] last_upper_less;
  logic [55:LOW_BITS] previous_upper_less;

  always_ff @(posedge clock) begin
    if (reset) begin
      segment    <= 1'b0;
      last_valid <= 1'b0;
    end else if (advance && b_valid) begin
      if (b_flush && last_valid) segment <= !segment;
      last_valid <= 1'b1;
    end
    if (advance && b_valid && b_flush && last_valid) begin
      previous_last       <= {last_coarse_hi, last_stamp};
      previous_upper_less <= last_upper_less;
    end
    if (advance && b_valid) begin
      last_stamp      <= b_item.stamp;
      last_module     <= b_item.module_id;
      last_coarse_hi  <= b_item.coarse_hi;
      last_upper_less <= {b_item.coarse_hi, b_item.stamp[31:LOW_BITS]} - 1'b1;
    end
  end

  // window update
  always_ff @(posedge clock) begin
    if (reset) begin
      window_open <= 1'b0;
      members     <= 2'd0;
    end else if (advance) begin
      if (b_opens) begin
        window_open <= 1'b1;
        members     <= 2'd0;
      end else if (b_closes) begin
        window_open <= 1'b0;
        members     <= 2'd0;
      end else if (b_member && members != 2'd2) begin
        members <= members + 2'd1;
      end
    end
    if (advance && b_opens) begin
      open_stamp     <= b_item.stamp;
      open_module    <= b_item.module_id;
      open_crystal   <= b_item.crystal;
      open_coarse_hi <= b_item.coarse_hi;
      open_tau       <= b_tau;
      open_nfov      <= b_nfov;
      open_half      <= b_half;
    end
    if (advance && b_member && members == 2'd0) begin
      member_delta    <= b_item.module_id - open_module;
      member_crystal  <= b_item.crystal;
      member_dt       <= b_item.stamp[9:0] - open_stamp[9:0];
      member_accepted <= accepted(open_module, b_item.module_id, open_nfov);
    end
  end

  // outcomes
  logic    closed_valid;
  opener_t closed_opener;
  logic    closed_segment;
  logic    closed_half;
  logic    close_empty;
  logic    close_prompt;
  logic    close_reject;
  logic    close_multiple;

  always_ff @(posedge clock) begin
    if (reset) begin
      closed_valid   <= 1'b0;
      prompt_valid   <= 1'b0;
      passed_valid   <= 1'b0;
      close_empty    <= 1'b0;
      close_prompt   <= 1'b0;
      close_reject   <= 1'b0;
      close_multiple <= 1'b0;
    end else begin
      closed_valid   <= advance && b_closes;
      prompt_valid   <= advance && b_closes && members == 2'd1 && member_accepted;
      passed_valid   <= advance && b_valid;
      close_empty    <= advance && b_closes && members == 2'd0;
      close_prompt   <= advance && b_closes && members == 2'd1 && member_accepted;
      close_reject   <= advance && b_closes && members == 2'd1 && !member_accepted;
      close_multiple <= advance && b_closes && members == 2'd2;
    end
    if (advance && b_closes) begin
      closed_opener.stamp     <= open_stamp;
      closed_opener.module_id <= open_module;
      closed_opener.block     <= open_crystal[10:5];
      closed_opener.empty     <= members == 2'd0;
      closed_opener.coarse_hi <= open_coarse_hi;
      closed_segment          <= segment;
      closed_half             <= open_half;
      prompt.event_bits.module_a  <= open_module;
      prompt.event_bits.crystal_a <= open_crystal;
      prompt.event_bits.delta     <= member_delta;
      prompt.event_bits.crystal_b <= member_crystal;
      prompt.event_bits.dt        <= member_dt;
      prompt.coarse_time          <= {open_coarse_hi, open_stamp[31:8]};
    end
    if (advance && b_valid) begin
      passed_coarse <= {b_item.coarse_hi, b_item.stamp[31:8]};
    end
  end

  // opener queue towards the estimator; one place stays free for the record in flight
  typedef struct packed {
    logic                segment;
    logic                empty;
    logic [3:0]          module_id;
    logic [5:0]          block;
    logic [LOW_BITS-1:0] low;
  } queued_t;

  // A read never meets a write at its address, because the memory never holds all 4,096
  // entries while a head place is free, so synthesis is told to leave out the bypass.
  (* no_rw_check *)
  queued_t                 queue_memory [0:QUEUE_DEPTH-1];
  queued_t                 queue_word;
  queued_t                 fetched_word;
  logic [QUEUE_LOG2:0]     write_pointer;
  logic [QUEUE_LOG2:0]     read_pointer;
  logic [QUEUE_LOG2:0]     opener_count;
  logic                    openers_queued;
  logic                    next_full;
  logic                    next_queued;
  logic                    fetch;
  logic                    fetched;
  logic                    restoring;
  logic [1:0]              head_count;
  logic [1:0]              head_place;
  opener_t                 head [0:2];
  logic                    head_segment [0:2];
  logic                    opener_pop;

  // The memory output is registered in the fabric before the restore, because the EBR
  // output register is not used and its clock-to-output leaves no time for a carry chain.
  always_ff @(posedge clock) begin
    if (closed_valid)
      queue_memory[write_pointer[QUEUE_LOG2-1:0]] <= {closed_segment, closed_opener.empty,
                                                      closed_opener.module_id, closed_opener.block,
                                                      closed_opener.stamp[LOW_BITS-1:0]};
    if (fetch)
      queue_word <= queue_memory[read_pointer[QUEUE_LOG2-1:0]];
    if (fetched)
      fetched_word <= queue_word;
  end

  // Three head places cover the two read stages, so one opener can leave every cycle. A
  // read starts only when its entry will find a free place, so the stages never stop.
  assign opener_pop     = opener_valid && opener_ready;
  assign opener_valid   = head_count != 2'd0;
  assign opener         = head[0];
  assign opener_segment = head_segment[0];
  assign fetch = (read_pointer != write_pointer)
                 && (3'(head_count) + 3'(fetched) + 3'(restoring) - 3'(opener_pop) < 3'd3);
  assign head_place = head_count - 2'(opener_pop);

  // the stamp's upper bits and the coarse time come from the newest item of the entry's
  // segment, which is never older than the entry
  opener_t     restored_opener;
  logic        same_segment;
  logic [LOW_BITS-1:0] reference_low;
  logic [55:LOW_BITS]  reference_upper;
  logic [55:LOW_BITS]  reference_upper_less;

  always_comb begin
    same_segment = fetched_word.segment == segment;
    reference_low        = same_segment ? last_stamp[LOW_BITS-1:0] : previous_last[LOW_BITS-1:0];
    reference_upper      = same_segment ? {last_coarse_hi, last_stamp[31:LOW_BITS]}
                                        : previous_last[55:LOW_BITS];
    reference_upper_less = same_segment ? last_upper_less : previous_upper_less;
    {restored_opener.coarse_hi, restored_opener.stamp} =
        {(fetched_word.low > reference_low) ? reference_upper_less : reference_upper,
         fetched_word.low};
    restored_opener.module_id = fetched_word.module_id;
    restored_opener.block = fetched_word.block;
    restored_opener.empty = fetched_word.empty;
  end

  // The full and queued flags are registered from the count they will see, so that the
  // input ready, which the merge output waits on, comes from registers. The count is
  // compared before the pop is known, and the pop only selects the result.
  always_comb begin
    unique case ({closed_valid, opener_pop})
      2'b10: begin
        next_full   = opener_count >= (QUEUE_LOG2 + 1)'(QUEUE_DEPTH - 2);
        next_queued = 1'b1;
      end
      2'b01: begin
        next_full   = opener_count >= (QUEUE_LOG2 + 1)'(QUEUE_DEPTH);
        next_queued = opener_count != (QUEUE_LOG2 + 1)'(1);
      end
      default: begin
        next_full   = opener_count >= (QUEUE_LOG2 + 1)'(QUEUE_DEPTH - 1);
        next_queued = opener_count != '0;
      end
    endcase
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      opener_count  <= '0;
      opener_full   <= 1'b0;
      openers_queued <= 1'b0;
      fetched       <= 1'b0;
      restoring     <= 1'b0;
      head_count    <= 2'd0;
    end else begin
      if (closed_valid) write_pointer <= write_pointer + 1'b1;
      if (fetch) read_pointer <= read_pointer + 1'b1;
      fetched <= fetch;
      restoring <= fetched;
      opener_count <= opener_count + (QUEUE_LOG2 + 1)'(closed_valid)
                                   - (QUEUE_LOG2 + 1)'(opener_pop);
      opener_full <= next_full;
      openers_queued <= next_queued;
      head_count <= head_count + 2'(restoring) - 2'(opener_pop);
    end

    // head places, the first one presented
    if (opener_pop) begin
      for (int k = 0; k < 2; k++) begin
        head[k] <= head[k + 1];
        head_segment[k] <= head_segment[k + 1];
      end
    end
    for (int k = 0; k < 3; k++) begin
      if (restoring && head_place == 2'(k)) begin
        head[k] <= restored_opener;
        head_segment[k] <= fetched_word.segment;
      end
    end
  end

  // An opener that stays queued for 2^22 units holds the input, so that its time is always
  // restored without doubt. Only an estimator far behind its budget gets there.
  logic [31:0] head_age;

  assign head_age = last_stamp - opener.stamp;

  always_ff @(posedge clock) begin
    if (reset)
      age_hold <= 1'b0;
    else
      age_hold <= opener_valid && head_segment[0] == segment
                  && head_age[31:AGE_LIMIT_LOG2] != '0;
  end

  // A flushed item waits until every opener before it has left. The segment bit of the
  // front and of the queued openers then never spans more than two segments, so a segment
  // without openers cannot be skipped and alias the one after it.
  assign flush_wait = b_valid && b_flush && (openers_queued || closed_valid);

  // Front: the oldest opener not yet transferred, else the open window, else the last item.
  // Every later opener comes from an item at or after the last one, so the value stays a
  // lower bound in the cycle after it is registered. While queued openers are still on their
  // way to the head places the front holds, since it was taken from the oldest of them or
  // from an item before it.
  always_ff @(posedge clock) begin
    if (reset) begin
      front_valid <= 1'b0;
    end else begin
      front_valid <= last_valid;
    end
    if (opener_valid) begin
      front_stamp     <= opener.stamp;
      front_module    <= opener.module_id;
      front_coarse_hi <= opener.coarse_hi;
      front_segment   <= opener_segment;
    end else if (openers_queued) begin
    end else if (closed_valid) begin
      front_stamp     <= closed_opener.stamp;
      front_module    <= closed_opener.module_id;
      front_coarse_hi <= closed_opener.coarse_hi;
      front_segment   <= closed_segment;
    end else if (window_open) begin
      front_stamp     <= open_stamp;
      front_module    <= open_module;
      front_coarse_hi <= open_coarse_hi;
      front_segment   <= segment;
    end else begin
      front_stamp     <= last_stamp;
      front_module    <= last_module;
      front_coarse_hi <= last_coarse_hi;
      front_segment   <= segment;
    end
  end

  // counters
  logic [31:0] count_openers;
  logic [31:0] count_empty;
  logic [31:0] count_prompts;
  logic [31:0] count_multiples;
  logic [31:0] count_rejects;
  logic [31:0] count_items;
  logic [31:0] count_singles;

  always_ff @(posedge clock) begin
    if (reset) begin
      count_openers   <= '0;
      count_empty     <= '0;
      count_prompts   <= '0;
      count_multiples <= '0;
      count_rejects   <= '0;
      count_items     <= '0;
      count_singles   <= '0;
    end else begin
      if (closed_valid)   count_openers   <= count_openers + 1'b1;
      if (close_empty)    count_empty     <= count_empty + 1'b1;
      if (close_prompt)   count_prompts   <= count_prompts + 1'b1;
      if (close_multiple) count_multiples <= count_multiples + 1'b1;
      if (close_reject)   count_rejects   <= count_rejects + 1'b1;
      if (advance && b_valid) count_items <= count_items + 1'b1;
      if (advance && b_valid && b_item.single) count_singles <= count_singles + 1'b1;
    end
  end

  // Counters per frame half, in LUT RAM: openers in one word per half, the four outcomes in
  // {half, outcome} words in register order (empty, prompt, multiple, reject). A half is marked clear when a boundary commits into it, and its
  // first count after that starts from zero.
  logic [31:0] half_openers [0:1];
  logic [31:0] half_outcomes [0:7];
  logic [1:0]  openers_clear;
  logic [7:0]  outcomes_clear;
  logic [2:0]  outcome_index;
  logic        outcome_seen;
  logic        armed_previous;

  // The counts are taken a cycle after the close, so that the words' read, increment and
  // write start from registers beside them. A half is marked clear only at an armed edge,
  // when no close of that half can be in this stage, so the order against the mark is kept.
  logic opener_counted;
  logic opener_half;

  always_ff @(posedge clock) begin
    opener_counted <= closed_valid && !reset;
    opener_half <= closed_half;
    outcome_seen <= (close_empty || close_prompt || close_reject || close_multiple) && !reset;
    outcome_index <= {closed_half, close_reject ? 2'd3 : close_multiple ? 2'd2 : close_prompt ? 2'd1 : 2'd0};
  end

  always_ff @(posedge clock) begin
    if (opener_counted)
      half_openers[opener_half] <= (openers_clear[opener_half] ? 32'd0 : half_openers[opener_half])
                                   + 1'b1;
    if (outcome_seen)
      half_outcomes[outcome_index] <= (outcomes_clear[outcome_index] ? 32'd0
                                                                     : half_outcomes[outcome_index])
                                      + 1'b1;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      openers_clear  <= 2'b11;
      outcomes_clear <= 8'hFF;
      armed_previous <= 1'b0;
    end else begin
      armed_previous <= frame_bus.armed;
      if (opener_counted)
        openers_clear[opener_half] <= 1'b0;
      if (outcome_seen)
        outcomes_clear[outcome_index] <= 1'b0;
      if (frame_bus.armed && !armed_previous) begin
        openers_clear[!frame_bus.parity_before] <= 1'b1;
        for (int k = 0; k < 4; k++)
          outcomes_clear[{!frame_bus.parity_before, 2'(k)}] <= 1'b1;
      end
    end
  end

  // register bus, 0x04000 to 0x04fff
  logic       read_half;
  logic [2:0] read_index;

  assign read_half = reg_address[3];
  assign read_index = {read_half, 2'(reg_address[2:0] - 3'd1)};

  always_ff @(posedge clock) begin
    if (reset) begin
      reg_ready <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ready <= reg_valid && reg_address[19:12] == 8'h04 && !reg_ready;
      case (reg_address[11:0])
        12'h000: reg_rdata <= count_openers;
        12'h001: reg_rdata <= count_empty;
        12'h002: reg_rdata <= count_prompts;
        12'h003: reg_rdata <= count_multiples;
        12'h004: reg_rdata <= count_rejects;
        12'h005: reg_rdata <= count_items;
        12'h006: reg_rdata <= count_singles;
        12'h010, 12'h018:
          reg_rdata <= openers_clear[read_half] ? 32'd0 : half_openers[read_half];
        12'h011, 12'h012, 12'h013, 12'h014, 12'h019, 12'h01A, 12'h01B, 12'h01C:
          reg_rdata <= outcomes_clear[read_index] ? 32'd0 : half_outcomes[read_index];
        default: reg_rdata <= '0;
      endcase
    end
  end


endmodule

module merge_books
  import pet_pkg::*, merge_pkg::*;
#(
  parameter int LANES = MODULES,
  // a frame is closed once the output has passed its boundary by this many ticks
  parameter int HOLD_TICKS = 2048
) (
  input  logic                      clock,
  input  logic                      reset,
  input  logic                      board_reset,
  input  frame_bus_t                frame_bus,

  input  logic [LANES-1:0]          event_valid,
  input  logic [2:0]                event_code [LANES],
  input  logic [31:0]               event_stamp [LANES],
  output logic [LANES-1:0]          event_taken,

  input  logic                      complete_valid,
  input  logic [3:0]                complete_lane,
  input  logic [31:0]               complete_stamp,
  output logic                      complete_taken,

  input  logic                      late_step,
  input  logic [3:0]                late_lane,
  input  logic                      late_side,
  output logic                      late_hold,
  input  logic [LANES-1:0]          dead_drop,

  input  logic                      flush_request,
  input  logic [31:0]               flush_stamp,
  output logic                      idle,

  input  logic                      reference_valid,
  input  logic [23:0]               reference_hi,
  input  logic [23:0]               reference_lo,

  input  logic                      out_fire,
  input  logic [31:0]               out_stamp,
  input  logic [23:0]               out_hi,

  input  logic [LANES-1:0]          lane_live,
  input  logic                      front_valid,
  output logic                      boundary_valid,
  output logic [31:0]               boundary,
  output logic [18:0]               lag_limit,
  output logic                      frame_closed,

  input  logic                      reg_valid,
  input  logic                      reg_write,
  input  logic [REG_ADDR_BITS-1:0]  reg_address,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ready,
  output logic [31:0]               reg_rdata
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int LOG_BITS = 8;
  localparam logic [18:0] LAG_LIMIT_DEFAULT = 19'd320000;
  localparam logic [18:0] LAG_LIMIT_MAX = 19'd384000;

  // pending frame boundary, taken from the frame bus as it is committed
  logic        armed_seen;
  logic [31:0] armed_boundary;
  logic        boundary_extended;
  logic [31:0] boundary_coarse;
  logic        boundary_waiting;
  logic [31:0] waiting_boundary;
  logic        close_request;
  logic        closing;
  logic        close_done;
  logic [31:0] past_close;
  logic [31:0] close_stamp;
  logic        extend_boundary;
  logic [23:0] extend_coarse;
  logic [24:0] extend_difference;
  logic        extend_behind;
  logic        extend_wrapped;
  logic [23:0] extend_reference;
  logic        boundary_step;
  logic [23:0] extended_hi;

  // One extension for event times and the boundary, in two cycles: the side of the
  // reference marker that the time lies on, then the epoch. The close compares fine
  // times modulo 2^32, which the output and the boundary are well within.
  assign extend_difference = {1'b0, extend_coarse} - {1'b0, reference_lo};
  assign extended_hi = extend_reference + {{23{extend_behind && !extend_wrapped}}, extend_behind != extend_wrapped};
  assign past_close = out_stamp - close_stamp;

  always_ff @(posedge clock) begin
    extend_wrapped <= extend_difference[24];
    extend_behind <= extend_difference[23];
    extend_reference <= reference_hi;
    boundary_step <= extend_boundary && !close_done && !board_reset;
  end

  always_ff @(posedge clock) begin
    armed_seen <= frame_bus.armed;
    armed_boundary <= frame_bus.boundary;
    if (frame_bus.armed && (!armed_seen || frame_bus.boundary != armed_boundary)) begin
      if (!boundary_valid) begin
        boundary_valid <= 1'b1;
        boundary <= frame_bus.boundary;
      end else begin
        boundary_waiting <= 1'b1;
        waiting_boundary <= frame_bus.boundary;
      end
    end
    // extended once a reference exists, and compared only after that
    if (boundary_step) begin
      boundary_coarse <= {extended_hi[7:0], boundary[31:8]};
      close_stamp <= boundary + 32'(HOLD_TICKS * FINE_PER_COARSE);
      boundary_extended <= 1'b1;
    end
    if (close_done) begin
      boundary_extended <= 1'b0;
      boundary_valid <= boundary_waiting;
      boundary <= waiting_boundary;
      boundary_waiting <= 1'b0;
    end
    // held until the books take it, which may be a while after the output passed
    if (closing || close_done)
      close_request <= 1'b0;
    else if (boundary_extended && (boundary_waiting || (out_fire && !past_close[31])))
      close_request <= 1'b1;
    if (board_reset) begin
      boundary_valid <= 1'b0;
      boundary_extended <= 1'b0;
      boundary_waiting <= 1'b0;
      armed_seen <= 1'b0;
      close_request <= 1'b0;
    end
  end

  // late singles, at most one a cycle from the root, counted by bank in block RAM; the
  // bank of the frame before the pending boundary flips at each close, and the root holds
  // late singles back while a close runs so that none lands in the wrong bank
  logic              late_bank;
  logic [4:0]        late_address;
  logic              late_engine;
  logic [4:0]        late_engine_address;
  (* ram_style = "block" *)
  logic [31:0]       late_memory [32];
  logic [31:0]       late_q;
  logic [31:0]       late_total;
  logic              late_clear;
  logic              clearing;

  // A count is read in the cycle of its step and written back in the next; the root
  // sends no late single right behind another, so no step reads a count in flight.
  logic              count_valid;
  logic [4:0]        count_address;

  assign late_address = late_engine ? late_engine_address : {late_bank ^ late_side, late_lane};

  always_ff @(posedge clock) begin
    late_q <= late_memory[late_address];
    if (late_clear)
      late_memory[late_engine_address] <= 32'd0;
    else if (count_valid)
      late_memory[count_address] <= late_q + 32'd1;
    count_valid <= late_step && !late_engine;
    count_address <= late_address;
    if (late_step)
      late_total <= late_total + 1'b1;
    if (board_reset) begin
      late_total <= '0;
      count_valid <= 1'b0;
    end
  end

  logic [31:0] dead_drops;
  always_ff @(posedge clock)
    dead_drops <= board_reset ? '0 : dead_drops + 32'($countones(dead_drop));

  // events: a scan looks at one lane a cycle and takes its fields through one AND-OR
  logic [LANES-1:0] scan;
  logic             take;

  // The sequencer decides in IDLE from what was pending a cycle before. Every request
  // stays until the sequencer acts on it, and after each action the sequencer is busy
  // for several cycles. A core reset withdraws the lanes' events, the root's complete and
  // the reference marker that their times are extended with, so nothing is taken in a
  // reset cycle or on a snapshot of one.
  logic [31:0]      stamp_held [LANES];
  logic [2:0]       scanned_code;
  logic [LANES-1:0] scanned_lane;
  logic             scanned_event;
  logic             complete_ready;
  logic             flush_ready;
  logic             close_ready;

  // a lane's time is held for the lane under the scan, so that the selection is an OR
  // of registers; the head time does not change from the cycle a lane raises an event
  // until the event is taken
  always_ff @(posedge clock)
    for (int l = 0; l < LANES; l++)
      stamp_held[l] <= scan[l] ? event_stamp[l] : 32'd0;

  // code 0 to 3 leave with that cause, 4 join, 5 join that seeds the front, 6 leave for
  // lag at the lane's view
  logic [2:0]  fetched_code;
  logic [31:0] fetched_stamp;
  always_comb begin
    fetched_code = '0;
    fetched_stamp = '0;
    for (int l = 0; l < LANES; l++) begin
      fetched_code = fetched_code | ({3{scan[l]}} & event_code[l]);
      fetched_stamp = fetched_stamp | stamp_held[l];
    end
  end

  // accounts and frame results in one block RAM: two banks of dead ticks (the frame
  // before the pending boundary and the one after it), where each open interval
  // started, and the last closed frame's dead ticks and late singles
  localparam logic [2:0] SLOT_START = 3'd2;
  localparam logic [2:0] SLOT_DEAD_RESULT = 3'd4;
  localparam logic [2:0] SLOT_LATE_RESULT = 3'd5;

  logic [31:0] accounts [128];
  logic [6:0]  account_address;
  logic        account_write;
  logic [31:0] account_wdata;
  logic [31:0] account_q;
  logic [6:0]  result_address;
  logic [31:0] result_q;

  logic [31:0] account_read;
  always_ff @(posedge clock) begin
    if (account_write)
      accounts[account_address] <= account_wdata;
    account_read <= accounts[account_address];
    account_q <= account_read;
  end
  always_ff @(posedge clock)
    result_q <= accounts[result_address];

  // lane event log, two words an event
  logic [31:0]       log_memory [2 * 256];
  logic [LOG_BITS:0] log_write_pointer;
  logic [LOG_BITS:0] log_read_pointer;
  logic [LOG_BITS:0] log_count;
  logic              log_write;
  logic              log_second_word;
  logic [31:0]       log_wdata;
  logic [8:0]        log_read_address;
  logic [31:0]       log_q;
  logic              log_pop;
  logic              log_full;
  logic [31:0]       events_lost;

  assign log_count = log_write_pointer - log_read_pointer;
  assign log_full = log_count == (LOG_BITS+1)'(256);

  always_ff @(posedge clock) begin
    if (log_write && !log_full)
      log_memory[{log_write_pointer[LOG_BITS-1:0], log_second_word}] <= log_wdata;
    log_q <= log_memory[log_read_address];
  end

  // sequencer
  typedef enum logic [4:0] {
    BOOK_CLEAR,
    BOOK_IDLE,
    BOOK_EXTEND,
    BOOK_EXTEND_ADD,
    BOOK_LOG_TYPE,
    BOOK_LOG_STAMP,
    BOOK_DISPATCH,
    BOOK_START_READ,
    BOOK_START_WAIT,
    BOOK_START,
    BOOK_SPAN_WHOLE,
    BOOK_SPAN_BOUNDARY,
    BOOK_SPLIT,
    BOOK_ADD_NOW,
    BOOK_ADD_NOW_WAIT,
    BOOK_ADD_NOW_WRITE,
    BOOK_ADD_AFTER,
    BOOK_ADD_AFTER_WAIT,
    BOOK_ADD_AFTER_WRITE,
    BOOK_OPEN,
    BOOK_FLUSH_LANE,
    BOOK_FLUSH_NEXT,
    BOOK_DRAIN,
    BOOK_CLOSE_LANE,
    BOOK_CLOSE_SPAN,
    BOOK_CLOSE_READ,
    BOOK_CLOSE_WAIT,
    BOOK_CLOSE_DEAD,
    BOOK_CLOSE_LATE,
    BOOK_CLOSE_CLEAR
  } book_state_e;

  book_state_e          state;
  book_state_e          resume;
  event_type_e          current_type;
  logic                 current_seed;
  logic                 current_second;
  logic [LANE_BITS-1:0] lane;
  logic [1:0]           current_cause;
  logic [31:0]          current_stamp;
  logic [47:0]          current_coarse;
  logic [31:0]          start;
  logic [LANES-1:0]     dead_open;
  logic [LANES-1:0]     from_unjoined;
  logic                 unjoined_known;
  logic [47:0]          unjoined_start;
  logic                 acquisition_write;
  logic [15:0]          acquisition_high;
  logic [31:0]          acquisition_low;
  logic                 dead_bank;
  logic [31:0]          whole;
  logic [31:0]          span;
  logic [31:0]          add_now;
  logic [31:0]          add_after;
  logic [31:0]          span_end;
  logic [32:0]          span_difference;
  logic [31:0]          addend;
  logic [31:0]          frames_closed;
  logic [6:0]           clear_index;
  logic                 flush_pending;
  logic [31:0]          flush_pending_stamp;
  logic                 segment_active;
  logic                 reset_seen;

  assign extend_coarse = state == BOOK_EXTEND ? current_stamp[31:8] : boundary[31:8];
  assign extend_boundary = boundary_valid && reference_valid && !closing && state != BOOK_EXTEND;

  // a complete from the root is logged after the join of its lane and before anything
  // else; the lane raises nothing else in between
  always_ff @(posedge clock) begin
    complete_ready <= complete_valid && !(event_valid[complete_lane] && event_code[complete_lane][2:1] == 2'b10) && !reset;
    scanned_event <= (scan & event_valid) != '0 && !reset;
    scanned_lane <= scan;
    scanned_code <= fetched_code;
    flush_ready <= flush_pending && event_valid == '0 && !complete_valid;
    close_ready <= close_request;
    if (board_reset) begin
      complete_ready <= 1'b0;
      scanned_event <= 1'b0;
      flush_ready <= 1'b0;
      close_ready <= 1'b0;
    end
  end

  assign complete_taken = state == BOOK_IDLE && complete_ready && !reset;
  assign take = state == BOOK_IDLE && !complete_ready && scanned_event && !reset;
  assign event_taken = take ? scanned_lane : '0;
  assign late_hold = close_request || closing;

  // a lane that has not joined since the board reset is dead from the acquisition start,
  // or from the first seed when no start was written
  logic [31:0] unjoined_base;
  logic        base_known;
  assign unjoined_base = unjoined_start[31:0];
  assign base_known = unjoined_known;

  // one subtractor for every span; spans are taken on the low 32 bits of the coarse
  // time, and one that would pass 2^31 ticks counts as negative
  assign span_end = state == BOOK_SPAN_WHOLE ? current_coarse[31:0] : boundary_coarse;
  assign span_difference = {span_end[31], span_end} - {start[31], start};

  logic [32:0] remainder;
  assign remainder = {1'b0, whole} - {1'b0, span};

  // a close owns the late banks from its start, and the root sends no late single then
  assign late_engine = clearing || closing;
  assign late_clear = clearing || state == BOOK_CLOSE_LATE;
  assign late_engine_address = closing ? {late_bank, lane} : clear_index[4:0];

  logic add;
  always_comb begin
    account_address = {2'b00, dead_bank, lane};
    account_write = 1'b0;
    account_wdata = '0;
    add = 1'b0;
    addend = '0;
    log_write = 1'b0;
    log_second_word = 1'b0;
    log_wdata = {current_second ? EVENT_COMPLETE : current_type, 4'(lane), current_cause, current_coarse[47:24]};
    unique case (state)
      BOOK_CLEAR: begin
        account_address = clear_index;
        account_write = 1'b1;
      end
      BOOK_LOG_TYPE: log_write = 1'b1;
      BOOK_LOG_STAMP: begin
        log_write = 1'b1;
        log_second_word = 1'b1;
        log_wdata = current_stamp;
      end
      BOOK_START_READ: account_address = {SLOT_START, lane};
      BOOK_ADD_NOW: account_address = {1'b0, 1'b0, dead_bank, lane};
      BOOK_ADD_NOW_WRITE: begin
        account_address = {1'b0, 1'b0, dead_bank, lane};
        account_write = 1'b1;
        add = 1'b1;
        addend = add_now;
      end
      BOOK_ADD_AFTER: account_address = {1'b0, 1'b0, !dead_bank, lane};
      BOOK_ADD_AFTER_WRITE: begin
        account_address = {1'b0, 1'b0, !dead_bank, lane};
        account_write = 1'b1;
        add = 1'b1;
        addend = add_after;
      end
      BOOK_OPEN: begin
        account_address = {SLOT_START, lane};
        account_write = 1'b1;
        account_wdata = start;
      end
      BOOK_CLOSE_READ: account_address = {1'b0, 1'b0, dead_bank, lane};
      BOOK_CLOSE_DEAD: begin
        account_address = {SLOT_DEAD_RESULT, lane};
        account_write = 1'b1;
        add = 1'b1;
        addend = add_now;
      end
      BOOK_CLOSE_LATE: begin
        account_address = {SLOT_LATE_RESULT, lane};
        account_write = 1'b1;
        account_wdata = late_q;
      end
      BOOK_CLOSE_CLEAR: begin
        account_address = {1'b0, 1'b0, dead_bank, lane};
        account_write = 1'b1;
      end
      default: ;
    endcase
    if (add)
      account_wdata = account_q + addend;
  end

  // the lane's interval flags for DISPATCH, which follows two cycles that change
  // neither them nor the lane
  logic lane_open;
  logic lane_unjoined;

  always_ff @(posedge clock) begin
    lane_open <= dead_open[lane];
    lane_unjoined <= from_unjoined[lane];
  end

  always_ff @(posedge clock) begin
    close_done <= 1'b0;
    scan <= board_reset ? LANES'(1) : {scan[LANES-2:0], scan[LANES-1]};

    // a positive span, cut to 32 bits
    span <= span_difference[32] ? 32'd0 : span_difference[31:0];

    unique case (state)
      BOOK_CLEAR: begin
        clear_index <= clear_index + 1'b1;
        if (clear_index == 7'd127) begin
          clearing <= 1'b0;
          state <= BOOK_IDLE;
        end
      end

      // lane events first, then a flush once no lane raises one, then a close
      BOOK_IDLE:
        if (complete_taken) begin
          current_type <= EVENT_COMPLETE;
          current_seed <= 1'b0;
          current_second <= 1'b0;
          current_cause <= '0;
          current_stamp <= complete_stamp;
          lane <= complete_lane;
          state <= BOOK_EXTEND;
        end else if (take) begin
          current_type <= EVENT_LEAVE;
          if (scanned_code[2:1] == 2'b10)
            current_type <= EVENT_JOIN;
          current_seed <= scanned_code == 3'd5;
          current_second <= 1'b0;
          current_cause <= scanned_code[2:1] == 2'b10 ? 2'd0 : scanned_code[1:0];
          // a lane cut for lag with a head leaves just before it
          current_stamp <= fetched_stamp - 32'(scanned_code == {1'b0, LOSS_LATE_LANE});
          for (int l = 0; l < LANES; l++)
            if (scanned_lane[l])
              lane <= LANE_BITS'(l);
          state <= BOOK_EXTEND;
        end else if (flush_ready) begin
          current_type <= EVENT_FLUSH;
          current_seed <= 1'b0;
          current_second <= 1'b0;
          current_cause <= '0;
          current_stamp <= flush_pending_stamp;
          lane <= '0;
          flush_pending <= 1'b0;
          state <= BOOK_EXTEND;
        end else if (close_ready && !close_done) begin
          closing <= 1'b1;
          state <= BOOK_DRAIN;
        end

      // The time of a seed waits until its marker has set the reference. A core reset
      // takes that marker away, so the event is dropped unlogged like the withdrawn ones,
      // and the flush of the reset follows it.
      BOOK_EXTEND:
        if (reference_valid || current_type == EVENT_FLUSH)
          state <= BOOK_EXTEND_ADD;
        else if (reset)
          state <= BOOK_IDLE;
      BOOK_EXTEND_ADD: begin
        current_coarse <= {extended_hi, current_stamp[31:8]};
        state <= BOOK_LOG_TYPE;
      end

      BOOK_LOG_TYPE:
        state <= BOOK_LOG_STAMP;

      BOOK_LOG_STAMP: begin
        if (!log_full)
          log_write_pointer <= log_write_pointer + 1'b1;
        else
          events_lost <= events_lost + 1'b1;
        if (current_seed && !current_second) begin
          current_second <= 1'b1;
          state <= BOOK_LOG_TYPE;
        end else begin
          state <= BOOK_DISPATCH;
        end
        if (current_seed && !unjoined_known) begin
          unjoined_known <= 1'b1;
          unjoined_start <= current_coarse;
        end
      end

      // leave opens an interval, complete closes it, flush opens every closed one
      BOOK_DISPATCH: begin
        state <= BOOK_IDLE;
        start <= current_coarse[31:0];
        resume <= BOOK_IDLE;
        unique case (current_type)
          EVENT_LEAVE:
            if (!lane_open) begin
              dead_open[lane] <= 1'b1;
              from_unjoined[lane] <= 1'b0;
              state <= BOOK_OPEN;
            end
          EVENT_COMPLETE, EVENT_JOIN:
            if (lane_open && (current_seed || current_type == EVENT_COMPLETE)) begin
              if (lane_unjoined) begin
                start <= unjoined_base;
                state <= BOOK_SPAN_WHOLE;
              end else begin
                resume <= BOOK_SPAN_WHOLE;
                state <= BOOK_START_READ;
              end
            end
          default: begin
            lane <= '0;
            state <= BOOK_FLUSH_LANE;
          end
        endcase
      end

      BOOK_START_READ:
        state <= BOOK_START_WAIT;
      BOOK_START_WAIT:
        state <= BOOK_START;
      BOOK_START: begin
        start <= account_q;
        state <= resume;
      end

      // the part before a pending boundary is the smaller of the two spans
      BOOK_SPAN_WHOLE:
        state <= BOOK_SPAN_BOUNDARY;
      BOOK_SPAN_BOUNDARY: begin
        whole <= span;
        state <= BOOK_SPLIT;
      end
      BOOK_SPLIT: begin
        add_now <= whole;
        add_after <= '0;
        if (boundary_extended && !remainder[32]) begin
          add_now <= span;
          add_after <= remainder[31:0];
        end
        dead_open[lane] <= 1'b0;
        from_unjoined[lane] <= 1'b0;
        state <= BOOK_ADD_NOW;
      end
      BOOK_ADD_NOW:
        state <= BOOK_ADD_NOW_WAIT;
      BOOK_ADD_NOW_WAIT:
        state <= BOOK_ADD_NOW_WRITE;
      BOOK_ADD_NOW_WRITE:
        state <= BOOK_ADD_AFTER;
      BOOK_ADD_AFTER:
        state <= BOOK_ADD_AFTER_WAIT;
      BOOK_ADD_AFTER_WAIT:
        state <= BOOK_ADD_AFTER_WRITE;

      BOOK_OPEN:
        state <= resume;

      BOOK_FLUSH_LANE: begin
        resume <= BOOK_FLUSH_NEXT;
        state <= BOOK_FLUSH_NEXT;
        if (!dead_open[lane]) begin
          dead_open[lane] <= 1'b1;
          from_unjoined[lane] <= 1'b0;
          state <= BOOK_OPEN;
        end
      end
      BOOK_FLUSH_NEXT: begin
        lane <= lane + 1'b1;
        state <= BOOK_FLUSH_LANE;
        if (lane == LANE_BITS'(LANES - 1))
          state <= BOOK_IDLE;
      end

      // close: late drops raised before the hold are counted first
      BOOK_DRAIN:
        if (!late_step) begin
          lane <= '0;
          state <= BOOK_CLOSE_LANE;
        end

      // book the open part up to the boundary and move its start there, then hand the
      // bank of the closed frame to the results
      BOOK_CLOSE_LANE: begin
        add_now <= '0;
        start <= unjoined_base;
        resume <= BOOK_CLOSE_SPAN;
        state <= BOOK_CLOSE_READ;
        if (dead_open[lane] && base_known && from_unjoined[lane])
          state <= BOOK_CLOSE_SPAN;
        else if (dead_open[lane] && base_known)
          state <= BOOK_START_READ;
      end
      BOOK_CLOSE_SPAN: begin
        add_now <= span_difference[32] ? 32'd0 : span_difference[31:0];
        if (!span_difference[32])
          start <= boundary_coarse;
        from_unjoined[lane] <= 1'b0;
        resume <= BOOK_CLOSE_READ;
        state <= BOOK_OPEN;
      end
      BOOK_CLOSE_READ:
        state <= BOOK_CLOSE_WAIT;
      BOOK_CLOSE_WAIT:
        state <= BOOK_CLOSE_DEAD;
      BOOK_CLOSE_DEAD:
        state <= BOOK_CLOSE_LATE;
      BOOK_CLOSE_LATE:
        state <= BOOK_CLOSE_CLEAR;
      BOOK_CLOSE_CLEAR: begin
        lane <= lane + 1'b1;
        state <= BOOK_CLOSE_LANE;
        if (lane == LANE_BITS'(LANES - 1)) begin
          closing <= 1'b0;
          close_done <= 1'b1;
          frames_closed <= frames_closed + 1'b1;
          dead_bank <= !dead_bank;
          late_bank <= !late_bank;
          state <= BOOK_IDLE;
        end
      end

      default:
        state <= BOOK_IDLE;
    endcase

    // a core reset empties the merge like a full outage; a join can be logged ahead of
    // the seed that set the front, so a set front alone asks for the flush
    if (flush_request || (reset && !reset_seen && (segment_active || front_valid))) begin
      flush_pending <= 1'b1;
      flush_pending_stamp <= flush_stamp;
      segment_active <= 1'b0;
    end
    if (take && scanned_code == 3'd5)
      segment_active <= 1'b1;
    if (acquisition_write) begin
      unjoined_known <= 1'b1;
      unjoined_start <= {acquisition_high, acquisition_low};
    end
    reset_seen <= reset;

    if (board_reset) begin
      state <= BOOK_CLEAR;
      clearing <= 1'b1;
      clear_index <= '0;
      closing <= 1'b0;
      lane <= '0;
      dead_open <= '1;
      from_unjoined <= '1;
      unjoined_known <= 1'b0;
      dead_bank <= 1'b0;
      late_bank <= 1'b0;
      frames_closed <= '0;
      flush_pending <= 1'b0;
      segment_active <= 1'b0;
      log_write_pointer <= '0;
      events_lost <= '0;
    end
  end

  assign frame_closed = close_done;

  always_ff @(posedge clock)
    idle <= !take && !complete_valid && state == BOOK_IDLE && event_valid == '0 && !flush_pending && !flush_request;

  // Registers are answered in the third cycle. The block RAM words are read from the
  // address of the first cycle and registered once more, and a log word counts as
  // present only if its event was complete when it was read.
  logic        request_seen;
  logic        request_wait;
  logic [11:0] request_address;
  logic [31:0] result_held;
  logic [31:0] log_held;
  logic        log_read_present;
  logic        log_held_present;

  assign result_address = {reg_address[5] ? SLOT_DEAD_RESULT : SLOT_LATE_RESULT, reg_address[3:0]};
  assign log_read_address = {log_read_pointer[LOG_BITS-1:0], reg_address[2:0] == 3'd4};

  always_ff @(posedge clock) begin
    reg_ready <= 1'b0;
    acquisition_write <= 1'b0;
    request_seen <= reg_valid && !reg_ready && !request_seen && !request_wait;
    request_wait <= request_seen;
    request_address <= reg_address[11:0];
    result_held <= result_q;
    log_held <= log_q;
    log_read_present <= log_count != '0;
    log_held_present <= log_read_present;

    if (request_wait) begin
      reg_ready <= 1'b1;
      reg_rdata <= '0;
      if (reg_write) begin
        unique case (request_address)
          12'h000: lag_limit <= reg_wdata > 32'(LAG_LIMIT_MAX) ? LAG_LIMIT_MAX : reg_wdata[18:0];
          12'h009: acquisition_low <= reg_wdata;
          12'h00A: begin
            acquisition_high <= reg_wdata[15:0];
            acquisition_write <= 1'b1;
          end
          default: ;
        endcase
      end else begin
        casez (request_address)
          12'h000: reg_rdata <= 32'(lag_limit);
          12'h001: reg_rdata <= {16'(lane_live), 13'd0, idle, boundary_valid, front_valid};
          12'h002: reg_rdata <= 32'(log_count);
          12'h003: reg_rdata <= log_held_present ? log_held : 32'd0;
          12'h004: begin
            reg_rdata <= log_held_present ? log_held : 32'd0;
            if (log_held_present)
              log_read_pointer <= log_read_pointer + 1'b1;
          end
          12'h005: reg_rdata <= events_lost;
          12'h006: reg_rdata <= late_total;
          12'h007: reg_rdata <= dead_drops;
          12'h008: reg_rdata <= frames_closed;
          12'h009: reg_rdata <= unjoined_start[31:0];
          12'h00A: reg_rdata <= {15'd0, unjoined_known, unjoined_start[47:32]};
          12'h01?, 12'h02?: reg_rdata <= result_held;
          default: ;
        endcase
      end
    end

    if (board_reset) begin
      lag_limit <= LAG_LIMIT_DEFAULT;
      log_read_pointer <= '0;
      reg_ready <= 1'b0;
      request_seen <= 1'b0;
      request_wait <= 1'b0;
    end
  end

endmodule

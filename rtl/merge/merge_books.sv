module merge_books
  import pet_pkg::*, merge_pkg::*;
#(
  parameter int LANES = MODULES,
  parameter int LOG_DEPTH = 256,
  // a frame is closed once the output has passed its boundary by this many ticks
  parameter int HOLD_TICKS = 2048
) (
  input  logic                      clock,
  input  logic                      reset,
  input  logic                      board_reset,
  input  frame_bus_t                frame_bus,

  input  logic [LANES-1:0]          event_valid,
  input  event_type_e               event_type [LANES],
  input  logic [LANES-1:0]          event_seed,
  input  logic [1:0]                event_cause [LANES],
  input  logic [31:0]               event_stamp [LANES],
  input  logic [LANES-1:0]          event_before,
  output logic [LANES-1:0]          event_taken,

  input  logic                      flush_request,
  input  logic [31:0]               flush_stamp,
  output logic                      idle,

  input  logic                      reference_valid,
  input  logic [23:0]               reference_hi,
  input  logic [23:0]               reference_lo,

  input  logic                      out_fire,
  input  logic [31:0]               out_stamp,
  input  logic [23:0]               out_hi,

  input  logic [LANES-1:0]          late_drop,
  input  logic [LANES-1:0]          late_drop_next,
  input  logic [LANES-1:0]          dead_drop,

  input  logic [LANES-1:0]          lane_live,
  input  logic                      front_valid,
  output logic                      boundary_valid,
  output logic [23:0]               boundary_coarse_low,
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
  localparam int LOG_BITS = $clog2(LOG_DEPTH);
  localparam int QUEUE = 8;
  localparam logic [18:0] LAG_LIMIT_DEFAULT = 19'd320000;
  localparam logic [18:0] LAG_LIMIT_MAX = 19'd384000;

  // coarse_hi of a time near the reference marker, which may lie on either side of it
  function automatic logic [23:0] extend_hi(input logic [23:0] coarse, input logic [23:0] hi,
                                            input logic [23:0] lo);
    logic [23:0] difference;
    logic        wrapped;
    difference = coarse - lo;
    wrapped = coarse < lo;
    if (!difference[23] && wrapped)
      return hi + 24'd1;
    if (difference[23] && !wrapped)
      return hi - 24'd1;
    return hi;
  endfunction

  // event arbiter: one lane looked at per cycle, the flush only once every lane event is
  // out; events are rare and may wait a round
  logic [LANE_BITS-1:0] grant_lane;
  logic                 flush_pending;
  logic [31:0]          flush_pending_stamp;
  logic                 segment_active;
  logic                 reset_seen;
  logic [31:0]          last_out_stamp;
  logic                 queue_room;
  logic                 take;
  logic                 take_flush;

  // one event per cycle into the stage; a seed is logged as join and complete
  logic                 stage_valid;
  logic                 stage_second;
  event_type_e          stage_type;
  logic                 stage_seed;
  logic [LANE_BITS-1:0] stage_lane;
  logic [1:0]           stage_cause;
  logic [31:0]          stage_stamp;
  logic                 fetch_valid;
  logic [LANE_BITS-1:0] fetch_lane;
  logic                 stamp_valid;
  logic [LANE_BITS-1:0] stamp_lane;
  logic                 fetched_valid;
  logic [31:0]          fetched_stamp;
  logic                 fetched_before;

  // the books may be busy with a close or a clear, so the queue holds the arbiter back
  logic arbiter_busy;
  assign arbiter_busy = stage_valid || fetch_valid || stamp_valid || fetched_valid;
  assign take = !arbiter_busy && queue_room && event_valid[grant_lane];
  assign take_flush = !arbiter_busy && queue_room && event_valid == '0 && flush_pending;
  always_comb begin
    event_taken = '0;
    event_taken[grant_lane] = take;
  end
  always_ff @(posedge clock)
    idle <= !take && !arbiter_busy && event_valid == '0 && !flush_pending && !flush_request;

  // the granted lane's words are read in the next cycle and its time in the one after;
  // they hold still until then, because a lane raises no event in the cycle it is taken
  // and registers its event time
  always_ff @(posedge clock) begin
    fetch_valid <= take;
    fetch_lane <= grant_lane;
    if (!take)
      grant_lane <= grant_lane + 1'b1;

    if (stage_valid) begin
      if (stage_seed && !stage_second)
        stage_second <= 1'b1;
      else
        stage_valid <= 1'b0;
    end
    stamp_valid <= fetch_valid;
    stamp_lane <= fetch_lane;
    fetched_valid <= stamp_valid;
    fetched_stamp <= event_stamp[stamp_lane];
    fetched_before <= event_before[stamp_lane];
    if (fetch_valid) begin
      stage_type <= event_type[fetch_lane];
      stage_seed <= event_seed[fetch_lane];
      stage_lane <= fetch_lane;
      stage_cause <= event_cause[fetch_lane];
      if (event_seed[fetch_lane])
        segment_active <= 1'b1;
    end
    if (fetched_valid) begin
      stage_valid <= 1'b1;
      stage_second <= 1'b0;
      stage_stamp <= fetched_stamp - 32'(fetched_before);
    end else if (take_flush) begin
      stage_valid <= 1'b1;
      stage_second <= 1'b0;
      stage_type <= EVENT_FLUSH;
      stage_seed <= 1'b0;
      stage_lane <= '0;
      stage_cause <= '0;
      stage_stamp <= flush_pending_stamp;
      flush_pending <= 1'b0;
    end

    // a core reset empties the merge like a full outage
    if (flush_request || (reset && !reset_seen && segment_active)) begin
      flush_pending <= 1'b1;
      flush_pending_stamp <= flush_request ? flush_stamp : last_out_stamp;
      segment_active <= 1'b0;
    end
    reset_seen <= reset;
    if (out_fire)
      last_out_stamp <= out_stamp;

    if (board_reset) begin
      stage_valid <= 1'b0;
      fetch_valid <= 1'b0;
      stamp_valid <= 1'b0;
      fetched_valid <= 1'b0;
      flush_pending <= 1'b0;
      segment_active <= 1'b0;
      grant_lane <= '0;
    end
  end

  logic [23:0] stage_hi;
  logic [1:0]  stage_logged;
  assign stage_hi = extend_hi(stage_stamp[31:8], reference_hi, reference_lo);
  assign stage_logged = stage_seed && stage_second ? EVENT_COMPLETE : stage_type;

  // lane event log
  logic [63:0]       log_memory [LOG_DEPTH];
  logic [LOG_BITS:0] log_write_pointer;
  logic [LOG_BITS:0] log_read_pointer;
  logic [LOG_BITS:0] log_count;
  logic [63:0]       log_head;
  logic              log_pop;
  logic [31:0]       events_lost;

  assign log_count = log_write_pointer - log_read_pointer;

  always_ff @(posedge clock) begin
    if (stage_valid && log_count != (LOG_BITS+1)'(LOG_DEPTH)) begin
      log_memory[log_write_pointer[LOG_BITS-1:0]] <= {stage_logged, 4'(stage_lane), stage_cause, stage_hi,
                                                      stage_stamp};
      log_write_pointer <= log_write_pointer + 1'b1;
    end else if (stage_valid) begin
      events_lost <= events_lost + 1'b1;
    end
    log_head <= log_memory[log_read_pointer[LOG_BITS-1:0]];
    if (log_pop && log_count != '0)
      log_read_pointer <= log_read_pointer + 1'b1;
    if (board_reset) begin
      log_write_pointer <= '0;
      log_read_pointer <= '0;
      events_lost <= '0;
    end
  end

  // pending frame boundary, taken from the frame bus as it is committed
  logic        armed_seen;
  logic [31:0] armed_boundary;
  logic [31:0] boundary;
  logic        boundary_extended;
  logic [47:0] boundary_coarse;
  logic [47:0] close_point;
  logic        boundary_waiting;
  logic [31:0] waiting_boundary;
  logic        close_request;
  logic        closing;
  logic        close_done;
  logic [48:0] past_close;

  logic [47:0] boundary_extension;
  assign boundary_extension = {extend_hi(boundary[31:8], reference_hi, reference_lo), boundary[31:8]};
  assign boundary_coarse_low = boundary[31:8];
  assign past_close = {1'b0, out_hi, out_stamp[31:8]} - {1'b0, close_point};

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
    if (boundary_valid && reference_valid && !closing) begin
      boundary_coarse <= boundary_extension;
      close_point <= boundary_extension + 48'(HOLD_TICKS);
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
    else if (boundary_extended && (boundary_waiting || (out_fire && !past_close[48])))
      close_request <= 1'b1;
    if (board_reset) begin
      boundary_valid <= 1'b0;
      boundary_extended <= 1'b0;
      boundary_waiting <= 1'b0;
      armed_seen <= 1'b0;
      close_request <= 1'b0;
    end
  end

  // booked events wait in a short queue
  typedef struct packed {
    event_type_e          kind;
    logic                 seed;
    logic [LANE_BITS-1:0] lane;
    logic [47:0]          coarse;
  } book_event_t;

  book_event_t queue [QUEUE];
  logic [3:0]  queue_write;
  logic [3:0]  queue_read;
  logic        queue_push;

  assign queue_push = stage_valid && !stage_second && (stage_seed || stage_type != EVENT_JOIN);
  assign queue_room = 4'(queue_write - queue_read) < 4'(QUEUE - 1);

  always_ff @(posedge clock) begin
    if (queue_push) begin
      queue[queue_write[2:0]] <= '{kind: stage_seed ? EVENT_COMPLETE : stage_type, seed: stage_seed,
                                   lane: stage_lane, coarse: {stage_hi, stage_stamp[31:8]}};
      queue_write <= queue_write + 1'b1;
    end
    if (board_reset)
      queue_write <= '0;
  end

  // accounts in one block RAM: dead time and late singles of the frame before the pending
  // boundary, of the frame after it and of the last closed frame, and where each open
  // dead interval started
  localparam logic [2:0] DEAD_NOW = 3'd0;
  localparam logic [2:0] DEAD_AFTER = 3'd1;
  localparam logic [2:0] DEAD_RESULT = 3'd2;
  localparam logic [2:0] LATE_NOW = 3'd3;
  localparam logic [2:0] LATE_AFTER = 3'd4;
  localparam logic [2:0] LATE_RESULT = 3'd5;
  localparam logic [2:0] START_LOW = 3'd6;
  localparam logic [2:0] START_HIGH = 3'd7;

  logic [31:0] accounts [128];
  logic [6:0]  account_address;
  logic        account_write;
  logic        account_add;
  logic [31:0] account_addend;
  logic [31:0] account_wdata;
  logic [31:0] account_q;
  logic [31:0] account_data;
  logic [6:0]  read_address;
  logic [31:0] read_q;

  assign account_wdata = (account_add ? account_data : 32'd0) + account_addend;

  // the read data passes the block RAM output register
  always_ff @(posedge clock) begin
    if (account_write)
      accounts[account_address] <= account_wdata;
    account_q <= accounts[account_address];
    account_data <= account_q;
  end

  // block RAM outputs are registered once more for the register bus
  logic [31:0] read_answer;
  logic [63:0] log_answer;

  always_ff @(posedge clock) begin
    read_q <= accounts[read_address];
    read_answer <= read_q;
    log_answer <= log_head;
  end

  // booking sequencer; a step of three cycles reads a word in its first cycle and writes
  // in its last
  typedef enum logic [4:0] {
    BOOK_CLEAR,
    BOOK_IDLE,
    BOOK_EVENT,
    BOOK_START_LOW,
    BOOK_START_HIGH,
    BOOK_SPAN_TO,
    BOOK_SPAN_BOUNDARY,
    BOOK_ADD_NOW,
    BOOK_ADD_AFTER,
    BOOK_WRITE_START,
    BOOK_FLUSH_LANE,
    BOOK_FLUSH_STEP,
    BOOK_CLOSE_DEAD,
    BOOK_CLOSE_MOVE,
    BOOK_CLOSE_LATE,
    BOOK_CLOSE_LATE_MOVE,
    BOOK_CLOSE_CLEAR,
    BOOK_CLOSE_STEP,
    BOOK_LATE_NOW,
    BOOK_LATE_AFTER
  } book_state_e;

  book_state_e          state;
  book_state_e          resume;
  logic [1:0]           step;
  logic                 last;
  book_event_t          current;
  logic [LANE_BITS-1:0] lane;
  logic [LANES-1:0]     dead_open;
  logic [LANES-1:0]     from_unjoined;
  logic                 unjoined_known;
  logic [47:0]          unjoined_start;
  logic [47:0]          start;
  logic [47:0]          start_used;
  logic [47:0]          span_end;
  logic [48:0]          span_difference;
  logic [31:0]          span;
  logic [31:0]          whole;
  logic [31:0]          add_now;
  logic [31:0]          add_after;
  logic [7:0]           late_now_pending [LANES];
  logic [7:0]           late_after_pending [LANES];
  logic [LANES-1:0]     take_now;
  logic [LANES-1:0]     take_after;
  logic [31:0]          frames_closed;
  logic [31:0]          late_total;
  logic [31:0]          dead_drops;
  logic [7:0]           clear_index;

  assign last = step == 2'd2;

  // one subtractor for every span; a lane that has not joined since the board reset is
  // dead from the first seed
  assign start_used = from_unjoined[lane] ? (unjoined_known ? unjoined_start : current.coarse) : start;
  assign span_end = state == BOOK_SPAN_TO ? current.coarse : boundary_coarse;
  assign span_difference = {1'b0, span_end} - {1'b0, start_used};

  // registered; the span steps read it in their last cycle
  always_ff @(posedge clock)
    span <= span_difference[48] ? 32'd0 : span_difference[31:0];

  always_comb begin
    account_address = {DEAD_NOW, lane};
    account_write = 1'b0;
    account_add = 1'b1;
    account_addend = '0;
    take_now = '0;
    take_after = '0;
    unique case (state)
      BOOK_CLEAR: begin
        account_address = clear_index[6:0];
        account_write = 1'b1;
        account_add = 1'b0;
      end
      BOOK_START_LOW: account_address = {START_LOW, lane};
      BOOK_START_HIGH: account_address = {START_HIGH, lane};
      BOOK_ADD_NOW: begin
        account_write = last;
        account_addend = add_now;
      end
      BOOK_ADD_AFTER: begin
        account_address = {DEAD_AFTER, lane};
        account_write = last;
        account_addend = add_after;
      end
      BOOK_WRITE_START: begin
        account_address = last ? {START_HIGH, lane} : {START_LOW, lane};
        account_write = 1'b1;
        account_add = 1'b0;
        account_addend = last ? 32'(start[47:24]) : 32'(start[23:0]);
      end
      BOOK_CLOSE_DEAD: begin
        account_address = last ? {DEAD_RESULT, lane} : {DEAD_NOW, lane};
        account_write = last;
        account_addend = add_now;
      end
      BOOK_CLOSE_MOVE: begin
        account_address = last ? {DEAD_NOW, lane} : {DEAD_AFTER, lane};
        account_write = last;
      end
      BOOK_CLOSE_LATE: begin
        account_address = last ? {LATE_RESULT, lane} : {LATE_NOW, lane};
        account_write = last;
        account_addend = 32'(late_now_pending[lane]);
        take_now[lane] = last;
      end
      BOOK_CLOSE_LATE_MOVE: begin
        account_address = last ? {LATE_NOW, lane} : {LATE_AFTER, lane};
        account_write = last;
        account_addend = 32'(late_after_pending[lane]);
        take_after[lane] = last;
      end
      BOOK_CLOSE_CLEAR: begin
        account_address = last ? {LATE_AFTER, lane} : {DEAD_AFTER, lane};
        account_write = 1'b1;
        account_add = 1'b0;
      end
      BOOK_LATE_NOW: begin
        account_address = {LATE_NOW, lane};
        account_write = last;
        account_addend = 32'(late_now_pending[lane]);
        take_now[lane] = last;
      end
      BOOK_LATE_AFTER: begin
        account_address = {LATE_AFTER, lane};
        account_write = last;
        account_addend = 32'(late_after_pending[lane]);
        take_after[lane] = last;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clock) begin
    close_done <= 1'b0;
    step <= last ? 2'd0 : step + 2'd1;

    unique case (state)
      BOOK_CLEAR: begin
        step <= 2'd0;
        clear_index <= clear_index + 1'b1;
        if (clear_index == 8'd127)
          state <= BOOK_IDLE;
      end

      // events raised before a close request are booked first
      BOOK_IDLE: begin
        step <= 2'd0;
        if (queue_read != queue_write) begin
          current <= queue[queue_read[2:0]];
          lane <= queue[queue_read[2:0]].lane;
          queue_read <= queue_read + 1'b1;
          state <= BOOK_EVENT;
        end else if (close_request && !close_done) begin
          closing <= 1'b1;
          lane <= '0;
          state <= BOOK_START_LOW;
        end else begin
          lane <= lane + 1'b1;
          state <= BOOK_LATE_NOW;
        end
      end

      // leave opens an interval, complete closes it, flush opens every closed one
      BOOK_EVENT: begin
        step <= 2'd0;
        state <= BOOK_IDLE;
        resume <= BOOK_IDLE;
        start <= current.coarse;
        if (current.seed && !unjoined_known) begin
          unjoined_known <= 1'b1;
          unjoined_start <= current.coarse;
        end
        unique case (current.kind)
          EVENT_LEAVE:
            if (!dead_open[lane]) begin
              dead_open[lane] <= 1'b1;
              from_unjoined[lane] <= 1'b0;
              state <= BOOK_WRITE_START;
            end
          EVENT_FLUSH: begin
            lane <= '0;
            state <= BOOK_FLUSH_LANE;
          end
          EVENT_COMPLETE:
            if (dead_open[lane])
              state <= BOOK_START_LOW;
          default: ;
        endcase
      end

      BOOK_START_LOW:
        if (last) begin
          start[23:0] <= account_data[23:0];
          state <= BOOK_START_HIGH;
        end

      BOOK_START_HIGH:
        if (last) begin
          start[47:24] <= account_data[23:0];
          state <= closing ? BOOK_SPAN_BOUNDARY : BOOK_SPAN_TO;
        end

      // the part before a pending boundary is the smaller of the two spans
      BOOK_SPAN_TO:
        if (last) begin
          step <= 2'd0;
          whole <= span;
          add_now <= span;
          add_after <= '0;
          dead_open[lane] <= 1'b0;
          state <= boundary_extended ? BOOK_SPAN_BOUNDARY : BOOK_ADD_NOW;
        end

      BOOK_SPAN_BOUNDARY:
        if (last) begin
          step <= 2'd0;
          if (closing) begin
            add_now <= dead_open[lane] && unjoined_known ? span : 32'd0;
            state <= BOOK_CLOSE_DEAD;
          end else begin
            if (span < whole) begin
              add_now <= span;
              add_after <= whole - span;
            end
            state <= BOOK_ADD_NOW;
          end
        end

      BOOK_ADD_NOW:
        if (last)
          state <= BOOK_ADD_AFTER;

      BOOK_WRITE_START:
        if (last)
          state <= resume;

      BOOK_FLUSH_LANE: begin
        step <= 2'd0;
        state <= BOOK_FLUSH_STEP;
        if (!dead_open[lane]) begin
          dead_open[lane] <= 1'b1;
          from_unjoined[lane] <= 1'b0;
          resume <= BOOK_FLUSH_STEP;
          state <= BOOK_WRITE_START;
        end
      end

      BOOK_FLUSH_STEP: begin
        step <= 2'd0;
        lane <= lane + 1'b1;
        state <= lane == LANE_BITS'(LANES - 1) ? BOOK_IDLE : BOOK_FLUSH_LANE;
      end

      // close: book the open part up to the boundary, then shift the frame out
      BOOK_CLOSE_DEAD:
        if (last)
          state <= BOOK_CLOSE_MOVE;

      BOOK_CLOSE_MOVE:
        if (last) begin
          step <= 2'd0;
          state <= BOOK_CLOSE_LATE;
          if (dead_open[lane] && unjoined_known) begin
            from_unjoined[lane] <= 1'b0;
            start <= add_now != '0 ? boundary_coarse : start_used;
            resume <= BOOK_CLOSE_LATE;
            state <= BOOK_WRITE_START;
          end
        end

      BOOK_CLOSE_LATE:
        if (last)
          state <= BOOK_CLOSE_LATE_MOVE;

      BOOK_CLOSE_LATE_MOVE:
        if (last)
          state <= BOOK_CLOSE_CLEAR;

      BOOK_CLOSE_CLEAR:
        if (last)
          state <= BOOK_CLOSE_STEP;

      BOOK_CLOSE_STEP: begin
        step <= 2'd0;
        lane <= lane + 1'b1;
        state <= BOOK_START_LOW;
        if (lane == LANE_BITS'(LANES - 1)) begin
          closing <= 1'b0;
          close_done <= 1'b1;
          frames_closed <= frames_closed + 1'b1;
          state <= BOOK_IDLE;
        end
      end

      // idle steps drain the late tallies of one lane
      BOOK_LATE_NOW:
        if (last)
          state <= BOOK_LATE_AFTER;

      default:
        if (last)
          state <= BOOK_IDLE;
    endcase

    if (board_reset) begin
      state <= BOOK_CLEAR;
      clear_index <= '0;
      step <= 2'd0;
      closing <= 1'b0;
      queue_read <= '0;
      lane <= '0;
      dead_open <= '1;
      from_unjoined <= '1;
      unjoined_known <= 1'b0;
      frames_closed <= '0;
    end
  end

  assign frame_closed = close_done;

  // late tallies per lane, emptied in the step that books them; a lane that a close has
  // already shifted counts its singles after the boundary as singles of the new frame
  logic [LANES-1:0] after;
  always_comb
    for (int l = 0; l < LANES; l++)
      after[l] = late_drop_next[l] && !(closing && (LANE_BITS'(l) < lane || (LANE_BITS'(l) == lane
                 && (state == BOOK_CLOSE_CLEAR || state == BOOK_CLOSE_STEP))));

  always_ff @(posedge clock) begin
    for (int l = 0; l < LANES; l++) begin
      late_now_pending[l] <= (take_now[l] ? 8'd0 : late_now_pending[l]) + 8'(late_drop[l] && !after[l]);
      late_after_pending[l] <= (take_after[l] ? 8'd0 : late_after_pending[l]) + 8'(late_drop[l] && after[l]);
    end
    late_total <= late_total + 32'($countones(late_drop));
    dead_drops <= dead_drops + 32'($countones(dead_drop));
    if (board_reset) begin
      for (int l = 0; l < LANES; l++) begin
        late_now_pending[l] <= '0;
        late_after_pending[l] <= '0;
      end
      late_total <= '0;
      dead_drops <= '0;
    end
  end

  // registers, answered in the third cycle
  logic        request_seen;
  logic        request_wait;
  logic [11:0] request_address;

  assign read_address = {reg_address[5] ? DEAD_RESULT : LATE_RESULT, reg_address[3:0]};

  always_ff @(posedge clock) begin
    reg_ready <= 1'b0;
    log_pop <= 1'b0;
    request_seen <= reg_valid && !reg_ready && !request_seen && !request_wait;
    request_wait <= request_seen;
    request_address <= reg_address[11:0];

    if (request_wait) begin
      reg_ready <= 1'b1;
      reg_rdata <= '0;
      if (reg_write) begin
        if (request_address == 12'h000)
          lag_limit <= reg_wdata > 32'(LAG_LIMIT_MAX) ? LAG_LIMIT_MAX : reg_wdata[18:0];
      end else begin
        casez (request_address)
          12'h000: reg_rdata <= 32'(lag_limit);
          12'h001: reg_rdata <= {16'(lane_live), 13'd0, idle, boundary_valid, front_valid};
          12'h002: reg_rdata <= 32'(log_count);
          12'h003: reg_rdata <= log_count != '0 ? log_answer[63:32] : 32'd0;
          12'h004: begin
            reg_rdata <= log_count != '0 ? log_answer[31:0] : 32'd0;
            log_pop <= 1'b1;
          end
          12'h005: reg_rdata <= events_lost;
          12'h006: reg_rdata <= late_total;
          12'h007: reg_rdata <= dead_drops;
          12'h008: reg_rdata <= frames_closed;
          12'h01?, 12'h02?: reg_rdata <= read_answer;
          default: ;
        endcase
      end
    end

    if (board_reset) begin
      lag_limit <= LAG_LIMIT_DEFAULT;
      reg_ready <= 1'b0;
      request_seen <= 1'b0;
      request_wait <= 1'b0;
      log_pop <= 1'b0;
    end
  end

endmodule

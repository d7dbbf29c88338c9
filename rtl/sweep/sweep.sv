module sweep
  import pet_pkg::*;
  import eth_pkg::*;
#(
  parameter int          NFOV_MAX = 3,
  parameter logic [19:0] BASE = 20'h05000
) (
  input  logic             clock,
  input  logic             reset,
  input  logic             board_reset,

  input  logic             merged_valid,
  output logic             merged_ready,
  input  merged_item_t     merged_item,
  input  logic             merged_flush,

  input  frame_bus_t       frame_bus,
  input  logic [47:0]      boundary_coarse,
  input  logic [18:0]      frame_tag,
  input  logic             pending_fence_valid,
  input  logic             pending_fence_parity,
  input  logic [18:0]      pending_fence_tag,
  input  logic             sram_in_reset,
  output logic             fence_issued,
  output logic             boundary_passed,
  output logic             overflow,

  output logic [7:0]       bank_valid,
  input  logic [7:0]       bank_ready,
  output hist_cmd_t        bank_command [0:7],

  // readout requests of the Ethernet unit, and the histogram unit's readout port
  input  logic             eth_request_valid,
  output logic             eth_request_ready,
  input  readout_request_t eth_request,
  output logic             eth_data_valid,
  input  logic             eth_data_ready,
  output logic             hist_request_valid,
  input  logic             hist_request_ready,
  output readout_request_t hist_request,
  input  logic             hist_data_valid,
  output logic             hist_data_ready,
  input  readout_word_t    hist_data,

  // offsets in effect in conditioning
  input  logic [15:0]      offsets_in_effect [16],

  input  logic             reg_valid,
  input  logic             reg_write,
  input  logic [19:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ready,
  output logic [31:0]      reg_rdata,

  output logic             error_event
);

  // settings, kept through a core reset
  logic [20:0] start_delay;
  logic [20:0] step;
  logic [11:0] count;
  logic [31:0] dwell;
  logic [47:0] origin;
  logic        running;

  // input: every item is taken at once, except a flush while singles of the old generation remain
  logic         input_valid;
  logic         input_ready;
  logic         input_take;
  merged_item_t input_item;
  logic         input_flush;
  logic         live_room;
  logic         engine_idle;
  logic         started;
  logic         single_take;
  logic         single_drop;
  logic         input_before;
  logic         input_half;
  shadow_cfg_t  input_cfg;
  logic [2:0]   input_nfov;
  logic [31:0]  newest;
  logic         newest_valid;
  logic         later;

  estimator_skid #(.WIDTH($bits(merged_item_t) + 1)) input_skid (
    .clock, .reset,
    .in_valid(merged_valid && !reset), .in_ready(input_ready), .in_data({merged_item, merged_flush}),
    .out_valid(input_valid), .out_ready(input_take), .out_data({input_item, input_flush})
  );

  assign merged_ready = input_ready && !reset;

  always_comb begin
    input_before = frame_bus.armed && input_item.stamp - frame_bus.boundary >= 32'h8000_0000;
    input_cfg = input_before ? frame_bus.older : frame_bus.newer;
    input_nfov = (input_cfg.nfov > 3'(NFOV_MAX)) ? 3'(NFOV_MAX) : input_cfg.nfov;
    input_half = (frame_bus.armed && !input_before) ? !frame_bus.parity_before : frame_bus.parity_before;
  end

  assign input_take = input_valid && !(input_flush && !engine_idle);
  assign later = !newest_valid || input_item.stamp != newest;
  assign single_take = input_take && input_item.single && running && live_room;
  assign single_drop = input_take && input_item.single && running && !live_room;

  always_ff @(posedge clock) begin
    if (reset) begin
      newest_valid <= 1'b0;
    end else if (input_take) begin
      newest <= input_item.stamp;
      newest_valid <= 1'b1;
    end
  end

  // engine
  logic        increment_valid;
  logic        increment_ready;
  logic [19:0] increment_bin;
  logic        retire_skip;
  logic        retire_skip_half;
  logic        retire_match;
  logic        retire_match_half;
  logic        retire_emit;
  logic        retire_emit_half;
  logic        swept;
  logic        window_overflow;
  logic        line_shortfall;
  logic        step_search;
  logic [9:0]  live_level;

  sweep_engine engine (
    .clock, .reset,
    .start_delay, .step, .count, .dwell, .origin, .restart(started),
    .item_taken(input_take), .item_stamp(input_item.stamp),
    .release_all(input_valid && (input_flush || later)),
    .new_generation(started || (input_take && input_flush)),
    .single_take, .single_module(input_item.module_id), .single_coarse_hi(input_item.coarse_hi),
    .single_half(input_half), .single_nfov(input_nfov),
    .live_room, .idle(engine_idle), .live_level,
    .increment_valid, .increment_ready, .increment_bin,
    .retire_skip, .retire_skip_half, .retire_match, .retire_match_half, .retire_emit,
    .retire_emit_half, .swept, .window_overflow, .line_shortfall, .step_search
  );

  // singles of each half still in the unit, for the fence
  logic [10:0] pending [2];
  logic        crossed;
  logic        fence_valid;
  logic        fence_ready;
  logic        fence_sent;
  logic        fence_pushed;

  // retirements count a cycle late and the fence is offered from registers, which keeps the
  // match decision off the output's ready. A late decrement only holds the fence longer.
  logic [2:0] retired;
  logic [2:0] retired_half;
  logic [1:0] retiring [2];

  always_comb
    for (int h = 0; h < 2; h++)
      retiring[h] = 2'(retired[2] && retired_half[2] == 1'(h)) + 2'(retired[1] && retired_half[1] == 1'(h))
                    + 2'(retired[0] && retired_half[0] == 1'(h));

  always_ff @(posedge clock) begin
    retired <= {retire_skip, retire_match, retire_emit};
    retired_half <= {retire_skip_half, retire_match_half, retire_emit_half};
    if (reset) begin
      retired <= '0;
      for (int h = 0; h < 2; h++)
        pending[h] <= '0;
    end else begin
      for (int h = 0; h < 2; h++)
        pending[h] <= pending[h] + 11'(single_take && input_half == 1'(h))
                      - 11'(retiring[h]);
    end
  end


  always_ff @(posedge clock) begin
    if (reset) begin
      fence_valid <= 1'b0;
      crossed <= 1'b0;
      fence_sent <= 1'b0;
      fence_pushed <= 1'b0;
      boundary_passed <= 1'b0;
    end else begin
      if (input_take && frame_bus.armed && !input_before)
        crossed <= 1'b1;
      if (fence_valid && fence_ready)
        fence_sent <= 1'b1;
      fence_valid <= frame_bus.armed && crossed && !fence_sent && !(fence_valid && fence_ready)
                     && pending[frame_bus.parity_before] == '0;
      if (fence_issued)
        fence_pushed <= 1'b1;
      if (!frame_bus.armed) begin
        crossed <= 1'b0;
        fence_sent <= 1'b0;
        fence_pushed <= 1'b0;
      end
      boundary_passed <= frame_bus.armed && fence_pushed;
    end
  end

  logic [31:0] increments;
  logic [31:0] increments_dropped;
  logic [31:0] fences;

  sweep_output out (
    .clock, .reset,
    .increment_valid, .increment_ready, .increment_bin,
    .fence_valid, .fence_ready, .fence_parity(frame_bus.parity_before),
    .frame_tag, .pending_fence_valid, .pending_fence_parity, .pending_fence_tag, .sram_in_reset,
    .bank_valid, .bank_ready, .bank_command,
    .fence_issued, .increments, .increments_dropped, .fences
  );

  // analysis and the shared readout port
  logic             analysis_start;
  logic             analysis_half;
  logic [3:0]       significance;
  logic [3:0]       reference;
  logic             run_change;
  logic             analysis_busy;
  logic [2:0]       analysis_result;
  logic             analysis_converged;
  logic [12:0]      analysis_sweeps;
  logic [18:0]      analysis_frame;
  logic [3:0]       analysis_flags;
  logic [31:0]      analysis_cycles;
  logic             analysis_request_valid;
  logic             analysis_request_ready;
  readout_request_t analysis_request;
  logic             analysis_data_valid;
  logic             analysis_data_ready;
  logic             analysis_done;
  logic             analysis_read;
  logic [31:0]      analysis_rdata;

  sweep_readout_arbiter arbiter (
    .clock, .reset,
    .eth_request_valid, .eth_request_ready, .eth_request, .eth_data_valid, .eth_data_ready,
    .sweep_request_valid(analysis_request_valid), .sweep_request_ready(analysis_request_ready),
    .sweep_request(analysis_request), .sweep_data_valid(analysis_data_valid),
    .sweep_data_ready(analysis_data_ready), .sweep_done(analysis_done),
    .request_valid(hist_request_valid), .request_ready(hist_request_ready), .request(hist_request),
    .data_valid(hist_data_valid), .data_ready(hist_data_ready)
  );

  sweep_analysis #(.NFOV_MAX(NFOV_MAX)) analysis (
    .clock, .reset, .board_reset,
    .start_delay, .step, .count, .dwell, .origin, .running, .run_change,
    .frame_armed(frame_bus.armed), .frame_parity(frame_bus.parity_before),
    .frame_boundary(boundary_coarse), .offsets(offsets_in_effect), .loss(overflow),
    .start(analysis_start), .half(analysis_half), .significance, .reference,
    .busy(analysis_busy), .result(analysis_result), .converged(analysis_converged),
    .sweeps(analysis_sweeps), .frame(analysis_frame), .flags(analysis_flags),
    .cycles(analysis_cycles),
    .request_valid(analysis_request_valid), .request_ready(analysis_request_ready),
    .request(analysis_request), .data_valid(analysis_data_valid), .data_ready(analysis_data_ready),
    .data_word(hist_data), .request_done(analysis_done),
    .read_enable(analysis_read), .read_address(reg_addr[11:0]), .read_data(analysis_rdata)
  );

  // counters
  logic [31:0] swept_count;
  logic [31:0] ignored;
  logic [31:0] dropped;
  logic [31:0] overflows;
  logic [31:0] shortfalls;
  logic [31:0] searches;
  logic [31:0] flushes;
  logic [9:0]  level_peak;
  logic [5:0]  events;
  logic        level_clear;
  logic        write_ignored;
  logic        increments_dropped_seen;

  // the output stage counts increments dropped during an sram reset one at a time
  always_ff @(posedge clock)
    increments_dropped_seen <= increments_dropped[0];

  always_ff @(posedge clock) begin
    if (reset) begin
      swept_count <= '0;
      dropped <= '0;
      overflows <= '0;
      shortfalls <= '0;
      searches <= '0;
      flushes <= '0;
      level_peak <= '0;
      events <= '0;
      overflow <= 1'b0;
      ignored <= '0;
      error_event <= 1'b0;
    end else begin
      events <= {swept, single_drop, window_overflow, line_shortfall, step_search, input_take && input_flush};
      swept_count <= swept_count + 32'(events[5]);
      dropped <= dropped + 32'(events[4]);
      overflows <= overflows + 32'(events[3]);
      shortfalls <= shortfalls + 32'(events[2]);
      searches <= searches + 32'(events[1]);
      flushes <= flushes + 32'(events[0]);
      overflow <= events[4] || events[3] || events[2];
      if (write_ignored)
        ignored <= ignored + 1'b1;
      error_event <= events[4] || events[3] || events[2] || increments_dropped[0] != increments_dropped_seen;
      if (level_clear)
        level_peak <= live_level;
      else if (live_level > level_peak)
        level_peak <= live_level;
    end
  end

  // register bus
  logic        selected;
  logic        first;
  logic [11:0] offset;
  logic [1:0]  wait_count;
  logic        start_refused;
  logic        settings_write;
  logic        analysis_page;

  assign offset = reg_addr[11:0];
  assign selected = reg_valid && (reg_addr[19:12] == BASE[19:12]);
  // the engine reads idle through a core reset, so no access is taken while the unit is in it
  assign first = selected && !reg_ready && wait_count == 2'd0 && !reset;
  assign settings_write = first && reg_write && offset <= 12'h005;
  assign analysis_page = offset[11:8] != 4'h0;
  assign analysis_read = selected && analysis_page;
  assign level_clear = first && reg_write && offset == 12'h013;

  // start + (count - 1) x step, formed by shift and add over twelve cycles at each start
  logic [32:0] product;
  logic [11:0] multiplier;
  logic [3:0]  product_bit;
  logic        checking;
  logic        deciding;
  logic        settings_good;

  assign write_ignored = (settings_write && (running || checking || !engine_idle))
                         || (first && reg_write && offset == 12'h007 && analysis_busy);
  assign settings_good = count != '0 && count <= 12'd2048 && step != '0 && dwell != '0
                         && 33'(start_delay) + product <= 33'h1F_FFFF && engine_idle && !reset;

  assign run_change = started || (first && reg_write && offset == 12'h006 && !reg_wdata[0] && running);

  always_ff @(posedge clock) begin
    started <= 1'b0;
    analysis_start <= 1'b0;
    deciding <= 1'b0;
    if (board_reset) begin
      start_delay <= '0;
      step <= 21'd32;
      count <= 12'd64;
      dwell <= 32'd1250;
      origin <= '0;
      running <= 1'b0;
      significance <= 4'd8;
      reference <= 4'd0;
      analysis_half <= 1'b0;
      start_refused <= 1'b0;
      checking <= 1'b0;
    end else begin
      if (settings_write && !running && !checking && engine_idle) begin
        case (offset[2:0])
          3'd0: start_delay <= reg_wdata[20:0];
          3'd1: step <= reg_wdata[20:0];
          3'd2: count <= reg_wdata[11:0];
          3'd3: dwell <= reg_wdata;
          3'd4: origin[31:0] <= reg_wdata;
          default: origin[47:32] <= reg_wdata[15:0];
        endcase
      end

      if (first && reg_write && offset == 12'h006) begin
        if (!reg_wdata[0])
          running <= 1'b0;
        else if (!running && !checking) begin
          checking <= 1'b1;
          product <= '0;
          multiplier <= count - 1'b1;
          product_bit <= 4'd11;
        end
      end

      if (checking) begin
        product <= (product << 1) + (multiplier[product_bit] ? 33'(step) : 33'd0);
        product_bit <= product_bit - 1'b1;
        if (product_bit == 4'd0) begin
          checking <= 1'b0;
          deciding <= 1'b1;
        end
      end

      if (deciding) begin
        start_refused <= !settings_good;
        if (settings_good) begin
          running <= 1'b1;
          started <= 1'b1;
        end
      end

      if (first && reg_write && offset == 12'h015)
        significance <= reg_wdata[3:0];
      if (first && reg_write && offset == 12'h016)
        reference <= reg_wdata[3:0];

      if (first && reg_write && offset == 12'h007) begin
        if (!analysis_busy) begin
          analysis_half <= reg_wdata[0];
          analysis_start <= 1'b1;
        end
      end
    end
  end

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (offset[11:5] == '0)
      case (offset[4:0])
        5'h00: read_value = 32'(start_delay);
        5'h01: read_value = 32'(step);
        5'h02: read_value = 32'(count);
        5'h03: read_value = dwell;
        5'h04: read_value = origin[31:0];
        5'h05: read_value = 32'(origin[47:32]);
        5'h06: read_value = 32'(running);
        5'h07: read_value = 32'(analysis_half);
        5'h08: read_value = {3'd0, analysis_sweeps, 4'd0, analysis_flags, analysis_converged,
                             analysis_result, analysis_busy, start_refused, !engine_idle, running};
        5'h09: read_value = 32'(analysis_frame);
        5'h0A: read_value = ignored;
        5'h0B: read_value = swept_count;
        5'h0C: read_value = increments;
        5'h0D: read_value = increments_dropped;
        5'h0E: read_value = fences;
        5'h0F: read_value = dropped;
        5'h10: read_value = overflows;
        5'h11: read_value = shortfalls;
        5'h12: read_value = searches;
        5'h13: read_value = 32'(level_peak);
        5'h14: read_value = flushes;
        5'h15: read_value = 32'(significance);
        5'h16: read_value = 32'(reference);
        5'h17: read_value = analysis_cycles;
        default: read_value = '0;
      endcase
  end

  // answers come three cycles after the request, so that a peak store read has landed
  always_ff @(posedge clock) begin
    if (reset) begin
      reg_ready <= 1'b0;
      wait_count <= '0;
    end else begin
      reg_ready <= 1'b0;
      if (first)
        wait_count <= 2'd3;
      else if (wait_count != 2'd0 && !(wait_count == 2'd1 && (checking || deciding))) begin
        wait_count <= wait_count - 1'b1;
        if (wait_count == 2'd1) begin
          reg_ready <= 1'b1;
          reg_rdata <= reg_write ? '0 : (analysis_page ? analysis_rdata : read_value);
        end
      end
    end
  end

endmodule

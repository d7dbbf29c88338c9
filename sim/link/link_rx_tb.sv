`timescale 1ps/1ps
module link_rx_tb #(
  parameter int LINKS = 1
);
  localparam int SIDE_LINKS = 8;
  import pet_pkg::*;
  import link_tb_pkg::*;

  localparam int ENTRIES = (LINKS == 1) ? 524288 : 16384;
  localparam int KIND_SINGLE = 0;
  localparam int KIND_MARKER = 1;
  localparam int KIND_EVENT = 2;
  localparam int FLAW_NONE = 0;
  localparam int FLAW_CRC = 1;
  localparam int FLAW_CODE = 2;
  localparam int FLAW_DISPARITY = 3;
  localparam realtime RESYNC_LIMIT = 80.0e6;

  // run settings
  int unsigned seed = 1;
  int          run_us = 1000;
  int          drift_max = 4;
  int          jitter = 60;
  bit          wrap_run = 1'b0;
  int          ramp = 0;
  bit          wander_run = 1'b0;
  int          wander_ps_per_ms = 0;
  int          wander_span_ps = 4400;
  int          marker_us = 64;
  bit          reset_run = 1'b0;
  bit          verbose = 1'b0;
  bit          settings_ready = 1'b0;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30)
        $display("%0t ps FAIL: %s", $realtime, message);
    end
  endtask

  function automatic int unsigned step(input int unsigned state);
    int unsigned value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  // clocks from the 125 MHz reference, as on the board
  logic reference = 1'b0;
  logic link_pll_clock;
  logic link_pll_lock;
  logic edge_clock;
  logic link_clock;
  logic core_clock;
  logic core_pll_lock;

  always #4000 reference = ~reference;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(2), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .FEEDBK_PATH("CLKOP")
  ) link_pll (
    .CLKI(reference), .CLKFB(link_pll_clock), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(link_pll_clock), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(link_pll_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB());

  ECLKSYNCB edge_sync (.ECLKI(link_pll_clock), .STOP(1'b0), .ECLKO(edge_clock));

  CLKDIVF #(.DIV("2.0")) divider (.CLKI(edge_clock), .RST(!link_pll_lock), .ALIGNWD(1'b0), .CDIVX(link_clock));

  EHXPLLL #(
    .CLKI_DIV(25), .CLKFB_DIV(18), .CLKOP_DIV(8), .CLKOP_CPHASE(7), .FEEDBK_PATH("CLKOP")
  ) core_pll (
    .CLKI(reference), .CLKFB(core_clock), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(core_clock), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(core_pll_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB());

  // resets
  logic link_reset_request = 1'b0;
  logic core_reset_request = 1'b0;
  logic link_reset;
  logic core_reset;

  // the reset inputs rise a step after time zero, as the board's supply would, so that every
  // synchronizer sees the edge; a rise at time zero itself can pass before it is waited for
  logic powered = 1'b0;

  initial #1 powered = 1'b1;

  reset_sync link_reset_sync (.clock(link_clock), .reset_in(powered && (!link_pll_lock || link_reset_request)),
                              .reset_out(link_reset));
  reset_sync core_reset_sync (.clock(core_clock), .reset_in(powered && (!core_pll_lock || core_reset_request)),
                              .reset_out(core_reset));

  logic board_reset;

  reset_sync board_reset_sync (.clock(core_clock), .reset_in(powered && !core_pll_lock), .reset_out(board_reset));

  // lane_timeout as written by the run, and its range
  localparam int TIMEOUT_SETTING = 160;
  localparam int TIMEOUT_FLOOR = 88;
  localparam int TIMEOUT_LIMIT = 212;

  // register port, one access at a time
  logic        reg_valid = 1'b0;
  logic        reg_write = 1'b0;
  logic        reg_timeout = 1'b0;
  logic [2:0]  reg_link = '0;
  logic [3:0]  reg_index = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ready;
  logic [31:0] reg_rdata;
  bit          bus_busy = 1'b0;

  task automatic register_access(input bit write, input bit timeout, input int link, input int index,
                                 input int data, output logic [31:0] value);
    while (bus_busy)
      @(negedge core_clock);
    bus_busy = 1'b1;
    @(negedge core_clock);
    reg_valid = 1'b1;
    reg_write = write;
    reg_timeout = timeout;
    reg_link = 3'(link);
    reg_index = 4'(index);
    reg_wdata = data;
    forever begin
      @(negedge core_clock);
      if (reg_ready === 1'b1)
        break;
    end
    value = reg_rdata;
    reg_valid = 1'b0;
    bus_busy = 1'b0;
  endtask

  // the expected stream of every link, with loss events in place
  int          sent_count [LINKS];
  int          sent_kind [LINKS][ENTRIES];
  logic [55:0] sent_payload [LINKS][ENTRIES];
  int          sent_flaw [LINKS][ENTRIES];
  int          sent_cause [LINKS][ENTRIES];
  bit          sent_exact [LINKS][ENTRIES];
  realtime     sent_time [LINKS][ENTRIES];
  int          pending_event [LINKS];

  // scoreboard state, on the core side
  int          check_pointer [LINKS];
  bit          check_live [LINKS];
  bit          check_exact [LINKS];
  logic [31:0] check_last [LINKS];
  bit          check_last_valid [LINKS];
  realtime     resync_start [LINKS];
  realtime     resync_worst [LINKS];
  int          singles_checked [LINKS];
  int          markers_checked [LINKS];
  int          losses_checked [LINKS];
  int          skipped_crc [LINKS];
  int          skipped_code [LINKS];
  int          skipped_order [LINKS];
  int          planted_crc [LINKS];
  int          planted_code [LINKS];
  int          planted_order [LINKS];
  int          planted_cuts [LINKS];
  int          newest_interval_worst [LINKS];
  int          probe_violations [LINKS];
  int          wraps [LINKS];
  int          low_wraps [LINKS];
  int          received_before_read [LINKS];
  int          received_after_read [LINKS];
  int          unknown_outputs [LINKS];
  realtime     probe_slack [LINKS];
  int          surveys [LINKS];
  int          tap_low [LINKS];
  int          tap_high [LINKS];
  int          pending_mismatches [LINKS];
  longint      event_total [LINKS][7];
  int          lock_losses [LINKS];
  int          score_drops [LINKS];
  int          score_probes [LINKS];

  // a counter read returns at least the events before the request and at most those before
  // the answer, counted since the last link reset
  task automatic read_counter(input int link, input int counter, output logic [31:0] value);
    longint lower;
    longint upper;
    while (bus_busy)
      @(negedge core_clock);
    lower = event_total[link][counter];
    register_access(1'b0, 1'b0, link, counter, 0, value);
    upper = event_total[link][counter];
    check(longint'(value) >= lower && longint'(value) <= upper,
          $sformatf("link %0d: counter %0d reads %0d, %0d to %0d events since the link reset", link, counter,
                    value, lower, upper));
  endtask

  function automatic logic [31:0] entry_time(input int kind, input logic [55:0] payload);
    return (kind == KIND_MARKER) ? {payload[23:0], 8'h00} : payload[31:0];
  endfunction

  function automatic bit older(input logic [31:0] value, input logic [31:0] reference_time);
    logic [31:0] difference;
    difference = value - reference_time;
    return difference[31];
  endfunction

  function automatic int record(input int link, input int kind, input logic [55:0] payload,
                                input int flaw, input int cause, input bit exact);
    int index;
    index = sent_count[link];
    if (index >= ENTRIES)
      $fatal(1, "link %0d: more than %0d frames sent, the scoreboard is full", link, ENTRIES);
    sent_kind[link][index] = kind;
    sent_payload[link][index] = payload;
    sent_flaw[link][index] = flaw;
    sent_cause[link][index] = cause;
    sent_exact[link][index] = exact;
    sent_time[link][index] = $realtime;
    sent_count[link] = index + 1;
    return index;
  endfunction

  // one item out of the lane FIFO against the stream that was sent
  task automatic check_item(input int link, input logic [71:0] item);
    int          kind;
    int          j;
    bit          found;
    logic [31:0] time_value;
    kind = int'(item[71:70]);

    if (kind == int'(FIFO_LOSS)) begin
      check(check_live[link], $sformatf("link %0d: loss on a lane that is not live", link));
      j = check_pointer[link];
      while (j < sent_count[link] && sent_kind[link][j] != KIND_EVENT) begin
        if (sent_flaw[link][j] == FLAW_NONE && item[1:0] != LOSS_LINK_RESET
            && !(check_last_valid[link] && older(entry_time(sent_kind[link][j], sent_payload[link][j]), check_last[link]))) begin
          check(1'b0, $sformatf("link %0d: frame %0d missing before a loss", link, j));
          break;
        end
        j++;
      end
      check(j < sent_count[link], $sformatf("link %0d: loss with no cause", link));
      if (j < sent_count[link]) begin
        check(sent_cause[link][j] == int'(item[1:0]),
              $sformatf("link %0d: loss cause %0d, expected %0d", link, item[1:0], sent_cause[link][j]));
        check_exact[link] = sent_exact[link][j];
        if (sent_cause[link][j] != int'(LOSS_TIMEOUT))
          check_last_valid[link] = 1'b0;
        resync_start[link] = sent_time[link][j];
        check_pointer[link] = j + 1;
      end
      check_live[link] = 1'b0;
      losses_checked[link]++;
      return;
    end

    check(kind == int'(FIFO_SINGLE) || kind == int'(FIFO_MARKER), $sformatf("link %0d: item kind %0d", link, kind));
    time_value = (kind == int'(FIFO_MARKER)) ? {item[23:0], 8'h00} : item[31:0];

    if (!check_live[link]) begin
      check(kind == int'(FIFO_MARKER), $sformatf("link %0d: single before the rejoin marker", link));
      found = 1'b0;
      for (j = check_pointer[link]; j < sent_count[link]; j++) begin
        if (sent_kind[link][j] == KIND_EVENT) begin
          check_exact[link] = 1'b0;
          if (sent_cause[link][j] != int'(LOSS_TIMEOUT))
            check_last_valid[link] = 1'b0;
          continue;
        end
        if (sent_kind[link][j] != KIND_MARKER || sent_flaw[link][j] != FLAW_NONE)
          continue;
        if (check_last_valid[link] && older(entry_time(KIND_MARKER, sent_payload[link][j]), check_last[link]))
          continue;
        if (check_exact[link] || sent_payload[link][j][47:0] == item[47:0]) begin
          found = 1'b1;
          break;
        end
      end
      check(found && sent_payload[link][j][47:0] == item[47:0],
            $sformatf("link %0d: rejoin marker %h not found", link, item[47:0]));
      if (found) begin
        if (sent_time[link][j] - resync_start[link] > resync_worst[link])
          resync_worst[link] = sent_time[link][j] - resync_start[link];
        check(sent_time[link][j] - resync_start[link] < RESYNC_LIMIT,
              $sformatf("link %0d: rejoin took %0.1f us", link, (sent_time[link][j] - resync_start[link]) / 1.0e6));
        check_pointer[link] = j + 1;
      end
      check_live[link] = 1'b1;
      check_last[link] = time_value;
      check_last_valid[link] = 1'b1;
      markers_checked[link]++;
      return;
    end

    found = 1'b0;
    for (j = check_pointer[link]; j < sent_count[link]; j++) begin
      if (sent_kind[link][j] == KIND_EVENT) begin
        check(1'b0, $sformatf("link %0d: data past loss event %0d", link, j));
        break;
      end
      if (sent_flaw[link][j] == FLAW_CRC) begin
        skipped_crc[link]++;
        continue;
      end
      if (sent_flaw[link][j] != FLAW_NONE) begin
        skipped_code[link]++;
        continue;
      end
      if (check_last_valid[link] && older(entry_time(sent_kind[link][j], sent_payload[link][j]), check_last[link])) begin
        skipped_order[link]++;
        continue;
      end
      found = 1'b1;
      break;
    end
    if (found) begin
      check(sent_kind[link][j] == ((kind == int'(FIFO_MARKER)) ? KIND_MARKER : KIND_SINGLE)
            && (kind == int'(FIFO_MARKER) ? sent_payload[link][j][47:0] == item[47:0] : sent_payload[link][j] == item[55:0])
            && item[69:56] == '0 && (kind == int'(FIFO_SINGLE) || item[55:48] == '0),
            $sformatf("link %0d: item %h, expected entry %0d %h", link, item, j, sent_payload[link][j]));
      if (verbose && !(sent_kind[link][j] == ((kind == int'(FIFO_MARKER)) ? KIND_MARKER : KIND_SINGLE)
            && (kind == int'(FIFO_MARKER) ? sent_payload[link][j][47:0] == item[47:0] : sent_payload[link][j] == item[55:0])))
        for (int k = (j > 3 ? j - 3 : 0); k < j + 20 && k < sent_count[link]; k++)
          $display("  entry %0d kind %0d flaw %0d payload %h time %0.3f us", k, sent_kind[link][k], sent_flaw[link][k],
                   sent_payload[link][k], sent_time[link][k] / 1.0e6);
      check_pointer[link] = j + 1;
      check_last[link] = time_value;
      check_last_valid[link] = 1'b1;
      if (kind == int'(FIFO_MARKER))
        markers_checked[link]++;
      else
        singles_checked[link]++;
    end else begin
      check(1'b0, $sformatf("link %0d: item %h with nothing left to send", link, item));
    end
  endtask

  // links
  logic [SIDE_LINKS-1:0]   pins;
  logic [LINKS-1:0]        windows;
  logic [LINKS-1:0]        windows_delayed;
  logic [SIDE_LINKS-1:0]   lane_valid;
  logic [SIDE_LINKS-1:0]   lane_ready;
  logic [71:0]             lane_data [SIDE_LINKS];
  logic [SIDE_LINKS-1:0]   newest_update;
  logic [32:0]             newest [SIDE_LINKS];
  logic [LINKS-1:0]        locked;
  logic [LINKS-1:0]        live;
  logic [31:0]             crc_errors [LINKS];
  logic [31:0]             code_errors [LINKS];
  logic [31:0]             order_errors [LINKS];
  logic [31:0]             frames [LINKS];
  logic [31:0]             losses [LINKS];
  logic [31:0]             relocks [LINKS];
  logic [31:0]             drops [LINKS];
  bit                      counters_done [LINKS];
  event                    read_counters_now;
  logic [LINKS-1:0][6:0]   taps;
  logic [LINKS-1:0][8:0]   fifo_levels;
  int                      tap_mismatches [LINKS];
  realtime                 timeout_pipeline [LINKS];

  // one side of the device: eight receivers and their shared engine; links above LINKS stay quiet
  link_receiver #(.LINKS(SIDE_LINKS)) receiver (
    .clock(link_clock), .edge_clock(edge_clock), .reset(link_reset), .pins,
    .core_clock, .core_reset, .board_reset,
    .reg_valid, .reg_write, .reg_timeout, .reg_link, .reg_index, .reg_wdata, .reg_ready, .reg_rdata,
    .lane_valid, .lane_ready, .lane_data, .rx_newest_update(newest_update), .rx_newest(newest));

  for (genvar i = LINKS; i < SIDE_LINKS; i++) begin : unused
    assign pins[i] = 1'b0;
    assign lane_ready[i] = 1'b1;
  end

  generate
    for (genvar i = 0; i < LINKS; i++) begin : link

      link_driver driver (.pin(pins[i]), .window(windows[i]));

      logic       delay_loadn;
      logic       delay_move;
      logic [6:0] receiver_tap;
      logic       excursion;
      int         line_tap;

      assign delay_loadn = receiver.delay_loadn[i];
      assign delay_move = receiver.delay_move[i];
      assign locked[i] = receiver.side.lane[i].rx.locked;
      assign live[i] = receiver.side.lane[i].rx.live;
      assign taps[i] = receiver.side.lane[i].rx.tap;
      assign fifo_levels[i] = receiver.side.lane[i].rx.fifo_level;
      assign receiver_tap = receiver.side.lane[i].rx.tap;
      assign excursion = receiver.side.lane[i].rx.window.excursion;
      assign line_tap = receiver.pin[i].phy.delay.tap;

      // the idle window flag seen through the same delay as the data
      DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(40)) window_delay (
        .A(windows[i]), .LOADN(receiver.delay_loadn[i]), .MOVE(receiver.delay_move[i]),
        .DIRECTION(receiver.delay_direction[i]), .Z(windows_delayed[i]), .CFLAG());

      // no sample may be taken off the data-time tap outside an idle window
      int base_tap;
      always @(posedge excursion)
        base_tap = line_tap;

      // slack between the last displaced sample and the end of its idle window
      realtime displaced_last;
      initial displaced_last = 0.0;
      always @(negedge windows_delayed[i]) begin
        if (displaced_last > 0.0 && ($realtime - displaced_last) < probe_slack[i])
          probe_slack[i] = $realtime - displaced_last;
        displaced_last = 0.0;
      end

      always @(posedge edge_clock or negedge edge_clock) begin
        if (excursion === 1'b1 && line_tap != base_tap)
          displaced_last = $realtime;
        if (excursion === 1'b1 && line_tap != base_tap && windows_delayed[i] !== 1'b1) begin
          probe_violations[i]++;
          if (probe_violations[i] <= 3)
            $display("%0t ps link %0d: probe sample outside the idle window (tap %0d, base %0d)",
                     $realtime, i, line_tap, base_tap);
        end
      end

      logic loadn_before;
      always @(posedge link_clock) begin
        if (delay_loadn === 1'b0 && locked[i] === 1'b1) begin
          wraps[i]++;
          if (int'(receiver_tap) < 40)
            low_wraps[i]++;
          if (windows_delayed[i] !== 1'b1) begin
            probe_violations[i]++;
            $display("%0t ps link %0d: wrap outside the idle window", $realtime, i);
          end
        end
        if (receiver.side.lane[i].rx.window.view.verdict_ready && receiver.side.command_valid[i]
            && receiver.side.command.take_verdict && receiver.side.lane[i].rx.window.window_probe
            && receiver.side.lane[i].rx.window.window_bad)
          surveys[i]++;
        if (verbose && receiver.side.lane[i].rx.counted_error)
          $display("%0t ps link %0d: code error counted", $realtime, i);
        if (verbose && delay_loadn === 1'b0 && locked[i] === 1'b1)
          $display("%0t ps link %0d: wrap from tap %0d", $realtime, i, receiver_tap);
        if (verbose && receiver.side.command_valid[i] && receiver.side.command.move)
          $display("%0t ps link %0d: move %s %0d from tap %0d", $realtime, i, receiver.side.command.up ? "up" : "down",
                   receiver.side.command.count, receiver_tap);
        if (verbose && receiver.side.command_valid[i] && receiver.side.command.take_verdict)
          $display("%0t ps link %0d: verdict %s%s at tap %0d", $realtime, i,
                   receiver.side.lane[i].rx.window.window_wrap ? "wrap" : receiver.side.lane[i].rx.window.probe_up ? "up" : "down",
                   receiver.side.lane[i].rx.window.window_bad ? " bad" : "", receiver_tap);
        if (verbose && receiver.side.lane[i].rx.lock_lost)
          $display("%0t ps link %0d: lock lost, tap %0d", $realtime, i, receiver_tap);
        if (delay_loadn === 1'b1 && loadn_before === 1'b1 && int'(receiver_tap) != line_tap)
          tap_mismatches[i]++;
        loadn_before = delay_loadn;
        if (locked[i] === 1'b1) begin
          if (int'(receiver_tap) < tap_low[i])
            tap_low[i] = int'(receiver_tap);
          if (int'(receiver_tap) > tap_high[i])
            tap_high[i] = int'(receiver_tap);
        end
      end

      // the counter store's pending counts against unbounded copies, so that a count that
      // outgrows its width between two visits of its row is caught
      int pending_copy [7];
      int counted_errors;
      initial begin
        pending_mismatches[i] = 0;
        lock_losses[i] = 0;
        counted_errors = 0;
        for (int c = 0; c < 7; c++) begin
          pending_copy[c] = 0;
          event_total[i][c] = 0;
        end
      end
      always @(posedge link_clock) begin
        for (int c = 0; c < 7; c++) begin
          if (link_reset === 1'b0 && int'(receiver.side.counters.pending[i][c]) != pending_copy[c]) begin
            if (pending_mismatches[i] < 3)
              $display("%0t ps link %0d: counter %0d pending %0d, %0d events", $realtime, i, c,
                       receiver.side.counters.pending[i][c], pending_copy[c]);
            pending_mismatches[i]++;
          end
          if (link_reset !== 1'b0 || receiver.side.counters.turn[i * 2 + c / 4] === 1'b1)
            pending_copy[c] = 0;
          if (link_reset === 1'b0)
            pending_copy[c] += int'(receiver.side.events[i][c]);
          if (link_reset !== 1'b0)
            event_total[i][c] = 0;
          else
            event_total[i][c] += longint'(receiver.side.events[i][c]);
        end
        if (link_reset === 1'b0 && receiver.side.lane[i].rx.lock_lost === 1'b1)
          lock_losses[i]++;
        if (link_reset === 1'b0 && receiver.side.lane[i].rx.counted_error === 1'b1)
          counted_errors++;
      end

      // consumer with random stalls; ready is high in the first cycle after a core reset
      int unsigned consumer_state;
      int          stall_cycles;
      initial begin
        stall_cycles = 0;
        wait (settings_ready);
        consumer_state = seed * 7919 + i * 104729 + 1;
      end

      always @(posedge core_clock) begin
        if (core_reset) begin
          lane_ready[i] <= 1'b1;
          check_live[i] = 1'b0;
          check_exact[i] = 1'b0;
          resync_start[i] = $realtime;
        end else begin
          if (lane_valid[i] && lane_ready[i])
            check_item(i, lane_data[i]);
          if (stall_cycles > 0) begin
            stall_cycles--;
            lane_ready[i] <= 1'b0;
          end else begin
            consumer_state = step(consumer_state);
            if (consumer_state % 4000 == 0) begin
              stall_cycles = 100 + int'((consumer_state >> 12) % 300);
              lane_ready[i] <= 1'b0;
            end else begin
              lane_ready[i] <= (consumer_state % 100) < 75;
            end
          end
        end
      end

      // counters through the register port: CRC, code, order, frames, losses, relocks, drops
      initial counters_done[i] = 1'b0;
      always @(read_counters_now) begin
        logic [31:0] value [7];
        for (int c = 0; c < 7; c++) begin
          if (c == 3)
            received_before_read[i] = singles_checked[i] + markers_checked[i];
          read_counter(i, c, value[c]);
          if (c == 3)
            received_after_read[i] = singles_checked[i] + markers_checked[i];
        end
        crc_errors[i] = value[0];
        code_errors[i] = value[1];
        order_errors[i] = value[2];
        frames[i] = value[3];
        losses[i] = value[4];
        relocks[i] = value[5];
        drops[i] = value[6];
        counters_done[i] = 1'b1;
      end

      // no output is unknown from a few cycles after either reset
      int link_quiet;
      int core_quiet;
      initial begin
        link_quiet = 0;
        core_quiet = 0;
      end
      always @(posedge link_clock) begin
        link_quiet = link_reset ? 0 : link_quiet + 1;
        // a reduction over the outputs is unknown when any bit is
        if (link_quiet > 4 && (^{locked[i], live[i], taps[i], fifo_levels[i]}) === 1'bx) begin
          if (unknown_outputs[i] == 0)
            $display("%0t ps link %0d: unknown link output: locked %b live %b tap %b level %b",
                     $realtime, i, locked[i], live[i], taps[i], fifo_levels[i]);
          unknown_outputs[i]++;
        end
      end
      always @(posedge core_clock) begin
        core_quiet = core_reset ? 0 : core_quiet + 1;
        if (core_quiet > 4 && ((^{lane_valid[i], newest_update[i], newest[i][32]}) === 1'bx
                               || (lane_valid[i] === 1'b1 && (^lane_data[i]) === 1'bx))) begin
          if (unknown_outputs[i] == 0)
            $display("%0t ps link %0d: unknown core output: valid %b update %b newest %b data %h", $realtime, i,
                     lane_valid[i], newest_update[i], newest[i][32], lane_data[i]);
          unknown_outputs[i]++;
        end
      end

      // rx_newest refresh interval in link cycles
      realtime last_update;
      initial last_update = 0.0;
      always @(posedge core_clock) begin
        if (newest_update[i] && !core_reset && !link_reset) begin
          if (last_update > 0.0 && int'(($realtime - last_update) / 8000.0) > newest_interval_worst[i])
            newest_interval_worst[i] = int'(($realtime - last_update) / 8000.0);
          last_update = $realtime;
        end
        if (core_reset || link_reset)
          last_update = 0.0;
      end

      // from the end of the last clean frame at the pin to the live flag, less the timeout itself
      int  timeout_frame;
      bit  timeout_watch;
      initial timeout_watch = 1'b0;
      always @(negedge live[i]) begin
        realtime frame_end;
        if (timeout_watch) begin
          timeout_watch = 1'b0;
          frame_end = link[i].driver.tag_time[timeout_frame % 65536]
                    + ((sent_kind[i][timeout_frame] == KIND_MARKER) ? 9 : 10) * 20000.0 + link[i].driver.current_phase();
          timeout_pipeline[i] = $realtime - frame_end - real'(TIMEOUT_SETTING) * 8000.0;
        end
      end

      // traffic
      int unsigned generator_state;
      logic [31:0] stream_time;
      logic [31:0] time_base;
      realtime     time_origin;
      logic [23:0] marker_low;
      logic [23:0] epoch_high;
      realtime     last_frame;
      realtime     next_marker;

      task automatic wait_queue();
        while (link[i].driver.queued() > 24)
          #(10000);
      endtask

      // a flawed frame only follows a recent clean one, so no run of bad frames reaches the lane timeout
      int quiet_chars;

      task automatic idle_pairs(input int pairs, input logic window_flag);
        quiet_chars += 2 * pairs;
        for (int p = 0; p < pairs; p++) begin
          wait_queue();
          link[i].driver.push(char_entry(1'b1, K28_5, 1'b0, window_flag), -1);
          link[i].driver.push(char_entry(1'b0, D16_2, 1'b0, window_flag), -1);
        end
      endtask

      task automatic flush_event();
        if (pending_event[i] >= 0) begin
          void'(record(i, KIND_EVENT, '0, FLAW_NONE, pending_event[i], 1'b0));
          pending_event[i] = -1;
        end
      endtask

      task automatic send_frame(input bit marker, input logic [55:0] payload, input int flaw);
        logic [7:0]  frame_bytes [9];
        logic [15:0] crc;
        int          length;
        int          index;
        int          position;
        int unsigned draw;
        wait_queue();
        flush_event();
        if (quiet_chars > 10)
          flaw = FLAW_NONE;
        length = marker ? 6 : 7;
        crc = 16'hFFFF;
        for (int b = 0; b < length; b++) begin
          frame_bytes[b] = payload[8 * (length - 1 - b) +: 8];
          crc = crc_update(crc, frame_bytes[b]);
        end
        roll(draw);
        if (flaw == FLAW_CRC)
          crc = crc ^ (16'h0001 << (draw % 16));
        frame_bytes[length] = crc[15:8];
        frame_bytes[length + 1] = crc[7:0];
        index = record(i, marker ? KIND_MARKER : KIND_SINGLE, payload, flaw, 0, 1'b0);
        roll(draw);
        position = int'(draw % (length + 2));
        link[i].driver.push(char_entry(1'b1, marker ? K28_2 : K28_1, 1'b0, 1'b0), index);
        for (int b = 0; b < length + 2; b++) begin
          if (flaw == FLAW_CODE && b == position)
            link[i].driver.push(code_error_entry(), -1);
          else if (flaw == FLAW_DISPARITY && b == position)
            link[i].driver.push(char_entry(1'b0, 8'h00, 1'b1, 1'b0), -1);
          else
            link[i].driver.push(char_entry(1'b0, frame_bytes[b], 1'b0, 1'b0), -1);
        end
        if (flaw == FLAW_CRC)
          planted_crc[i]++;
        else if (flaw != FLAW_NONE)
          planted_code[i]++;
        if (verbose && flaw != FLAW_NONE)
          $display("%0t ps link %0d: planted flaw %0d in entry %0d", $realtime, i, flaw, index);
        quiet_chars = (flaw == FLAW_NONE) ? 0 : quiet_chars + length + 3;
        if (marker)
          idle_pairs(4, 1'b1);
        last_frame = $realtime;
      endtask

      // concentrator time follows simulation time; markers and singles never step back on their own
      function automatic logic [31:0] now_fine();
        return time_base + 32'(longint'(($realtime - time_origin) / 31.25));
      endfunction

      function automatic logic [31:0] later_of(input logic [31:0] a, input logic [31:0] b);
        logic [31:0] difference;
        difference = a - b;
        return difference[31] ? b : a;
      endfunction

      task automatic send_marker(input int flaw);
        logic [31:0] floor_time;
        logic [23:0] low;
        logic [47:0] coarse;
        int unsigned draw;
        floor_time = later_of(now_fine(), stream_time + 32'd255);
        low = floor_time[31:8];
        if (low < marker_low)
          epoch_high = epoch_high + 1'b1;
        marker_low = low;
        coarse = {epoch_high, low};
        stream_time = {low, 8'h00};
        send_frame(1'b1, {8'd0, coarse}, flaw);
        roll(draw);
        next_marker = $realtime + 1.0e6 * (1 + draw % 4);
      endtask

      task automatic send_single(input int flaw);
        logic [55:0] payload;
        logic [31:0] single_time;
        logic [31:0] previous;
        int unsigned draw;
        roll(draw);
        previous = stream_time;
        stream_time = later_of(stream_time, now_fine() - draw % 64);
        single_time = stream_time;
        roll(draw);
        if (draw % 50 == 0 && flaw == FLAW_NONE && !wander_run) begin
          single_time = previous - 1 - (draw >> 8) % 4000;
          stream_time = previous;
          planted_order[i]++;
        end
        roll(draw);
        payload = {draw[0], draw[11:1], draw[23:12], single_time};
        send_frame(1'b0, payload, flaw);
      endtask

      task automatic roll(output int unsigned value);
        generator_state = step(generator_state);
        value = generator_state;
      endtask

      task automatic pick_flaw(output int flaw);
        int unsigned draw;
        roll(draw);
        draw = draw % 200;
        if (wander_run)
          flaw = FLAW_NONE;
        else if (draw < 4)
          flaw = FLAW_CRC;
        else if (draw < 6)
          flaw = FLAW_CODE;
        else if (draw < 8)
          flaw = FLAW_DISPARITY;
        else
          flaw = FLAW_NONE;
      endtask

      // frames at a mean rate in singles per second; markers after 512 ns without a frame
      task automatic traffic(input realtime end_time, input int rate_per_ms);
        int gap_pairs;
        int mean_pairs;
        int flaw;
        int unsigned draw;
        mean_pairs = (1000000 / rate_per_ms - 200) / 40;
        if (mean_pairs < 1)
          mean_pairs = 1;
        while ($realtime < end_time) begin
          if ($realtime >= next_marker) begin
            pick_flaw(flaw);
            send_marker(flaw);
          end
          pick_flaw(flaw);
          send_single(flaw);
          roll(draw);
          gap_pairs = int'(draw % (2 * mean_pairs + 1));
          if (gap_pairs * 40 > 512) begin
            idle_pairs(13, 1'b0);
            send_marker(FLAW_NONE);
            gap_pairs = gap_pairs - 13 - 13;
            if (gap_pairs > 0)
              idle_pairs(gap_pairs, 1'b0);
          end else begin
            idle_pairs(gap_pairs, 1'b0);
          end
        end
      endtask

      // singles at 4 M/s with gaps below 512 ns, so that markers come only every marker_us, the
      // longest marker interval of the link format
      task automatic wander_traffic(input realtime end_time);
        realtime marker_due;
        int unsigned draw;
        marker_due = $realtime + real'(marker_us) * 1.0e6;
        while ($realtime < end_time) begin
          if ($realtime >= marker_due) begin
            send_marker(FLAW_NONE);
            marker_due = marker_due + real'(marker_us) * 1.0e6;
          end
          send_single(FLAW_NONE);
          roll(draw);
          idle_pairs(int'(draw % 3), 1'b0);
        end
      endtask

      // code errors between clean frames, outside the probe windows: C E E E E C takes the score
      // to 32 and must drop the lock, E E C C E E peaks at 30 and must not. The lane is made
      // live first, and the frames around the burst are clean.
      task automatic score_probe(input bit drop);
        int          losses_before;
        int          errors_before;
        logic [31:0] burst [];
        int unsigned draw;
        for (int k = 0; k < 200 && live[i] !== 1'b1; k++) begin
          send_marker(FLAW_NONE);
          roll(draw);
          idle_pairs(10 + int'(draw % 8), 1'b0);
        end
        for (int f = 0; f < 4; f++)
          send_single(FLAW_NONE);
        while (link[i].driver.queued() != 0)
          #(10000);
        #(200000);
        losses_before = lock_losses[i];
        errors_before = counted_errors;
        if (drop) begin
          pending_event[i] = int'(LOSS_CODE_ERRORS);
          flush_event();
          burst = '{char_entry(1'b0, D16_2, 1'b0, 1'b0), code_error_entry(), code_error_entry(),
                    code_error_entry(), code_error_entry(), char_entry(1'b1, K28_5, 1'b0, 1'b0),
                    char_entry(1'b0, D16_2, 1'b0, 1'b0)};
        end else begin
          burst = '{code_error_entry(), code_error_entry(), char_entry(1'b1, K28_5, 1'b0, 1'b0),
                    char_entry(1'b0, D16_2, 1'b0, 1'b0), code_error_entry(), code_error_entry(),
                    char_entry(1'b1, K28_5, 1'b0, 1'b0), char_entry(1'b0, D16_2, 1'b0, 1'b0)};
        end
        foreach (burst[k])
          link[i].driver.push(burst[k], -1);
        for (int f = 0; f < 8; f++)
          send_single(FLAW_NONE);
        check(live[i] === 1'b1 || drop, $sformatf("link %0d: lane not live after the burst", i));
        check(counted_errors - errors_before == 4,
              $sformatf("link %0d: %0d errors counted in a burst of 4", i, counted_errors - errors_before));
        check(lock_losses[i] - losses_before == int'(drop),
              $sformatf("link %0d: %0d lock losses after %s", i, lock_losses[i] - losses_before,
                        drop ? "C E E E E C" : "E E C C E E"));
        score_probes[i]++;
        if (drop)
          score_drops[i]++;
      endtask

      task automatic quiet(input realtime end_time);
        int unsigned draw;
        while ($realtime < end_time) begin
          send_marker(FLAW_NONE);
          roll(draw);
          idle_pairs(10 + int'(draw % 8), 1'b0);
        end
      endtask

      // traffic with flaws, a timeout, a cut and error bursts, or a ramp
      task automatic mixed_traffic(input realtime start);
        traffic(start + 0.3e6 * run_us, 2000);

        // a quiet link with idle only: the lane must time out
        if (!wrap_run) begin
          wait_queue();
          pending_event[i] = int'(LOSS_TIMEOUT);
          flush_event();
          sent_exact[i][sent_count[i] - 1] = 1'b1;
          timeout_frame = sent_count[i] - 2;
          while (timeout_frame > 0 && sent_flaw[i][timeout_frame] != FLAW_NONE)
            timeout_frame--;
          timeout_watch = 1'b1;
          idle_pairs(70, 1'b0);
        end

        traffic(start + 0.5e6 * run_us, 4000);

        // a cut link: lock is lost and taken again
        if (!wrap_run) begin
          wait_queue();
          pending_event[i] = int'(LOSS_CODE_ERRORS);
          flush_event();
          planted_cuts[i]++;
          link[i].driver.push(cut_entry(150, 1'(i)), -1);
        end

        traffic(start + 0.65e6 * run_us, 3000);

        if (!wrap_run) begin
          score_probe(1'b0);
          score_probe(1'b0);
          score_probe(1'b1);
        end

        traffic(start + 0.75e6 * run_us, 3000);
        traffic(start + real'(run_us - 80) * 1.0e6, 1000);

        // a ramp stops well before the end, so that a relock at the end of the delay line has
        // finished by then
        if (wrap_run) begin
          link[i].driver.phase_ps = link[i].driver.current_phase();
          link[i].driver.drift_ps_per_us = 0.0;
        end
        traffic(start + real'(run_us - 40) * 1.0e6, 1000);
        quiet(start + real'(run_us + 10) * 1.0e6);
      endtask

      initial begin
        real drift;
        realtime start;
        int unsigned draw;
        wait (settings_ready);
        quiet_chars = 0;
        generator_state = seed * 2654435761 + i * 40503 + 17;
        pending_event[i] = -1;
        sent_count[i] = 0;
        check_pointer[i] = 0;
        check_live[i] = 1'b0;
        check_exact[i] = 1'b0;
        check_last_valid[i] = 1'b0;
        resync_start[i] = 0.0;
        resync_worst[i] = 0.0;
        tap_low[i] = 127;
        tap_high[i] = 0;
        for (int k = 0; k < 16; k++)
          generator_state = step(generator_state);

        // phase, drift and jitter of this link
        roll(draw);
        driver.phase_ps = real'(draw % 2000);
        roll(draw);
        drift = real'(int'(draw % (2 * drift_max + 1)) - drift_max);
        if (wander_run) begin
          driver.drift_ps_per_us = real'(wander_ps_per_ms) / 1000.0;
          driver.drift_span_ps = real'(wander_span_ps);
        end else if (wrap_run) begin
          driver.drift_ps_per_us = real'(ramp);
          driver.drift_span_ps = 0.0;
        end else begin
          driver.drift_ps_per_us = drift;
          driver.drift_span_ps = 600.0;
        end
        driver.jitter_ps = jitter;
        roll(draw);
        time_base = 32'hFFFF_0000 + draw % 32'h8000;
        time_origin = $realtime;
        stream_time = time_base;
        marker_low = time_base[31:8];
        roll(draw);
        epoch_high = draw[23:0];
        next_marker = 0.0;
        $display("link %0d: phase %0.0f ps, drift %0.1f ps/us over %0.0f ps, jitter %0d ps", i,
                 driver.phase_ps, driver.drift_ps_per_us, driver.drift_span_ps, jitter);

        wait (link_pll_lock === 1'b1);
        #(1.0e6);
        driver.enable = 1'b1;
        start = $realtime;

        quiet(start + 20.0e6);

        // a wander up and back over the span from a live lane, then idle with markers to the end
        if (wander_run) begin
          while (live[i] !== 1'b1)
            quiet($realtime + 1.0e6);
          wander_traffic(start + 20.0e6 + 2.0e6 * real'(wander_span_ps) / (real'(wander_ps_per_ms) / 1000.0));
          quiet(start + real'(run_us + 10) * 1.0e6);
        end else begin
          mixed_traffic(start);
        end
      end
    end
  endgenerate

  // resets in mid-traffic, and the end of the run
  initial begin
    realtime start;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("run_us=%d", run_us));
    void'($value$plusargs("drift=%d", drift_max));
    void'($value$plusargs("jitter=%d", jitter));
    wrap_run = $value$plusargs("ramp=%d", ramp) && ramp != 0;
    wander_run = $value$plusargs("wander_ps_per_ms=%d", wander_ps_per_ms) && wander_ps_per_ms > 0;
    void'($value$plusargs("wander_span_ps=%d", wander_span_ps));
    void'($value$plusargs("marker_us=%d", marker_us));
    if (wander_run) begin
      wrap_run = 1'b1;
      run_us = 60 + int'(2.0e3 * real'(wander_span_ps) / real'(wander_ps_per_ms));
    end
    reset_run = $test$plusargs("resets");
    verbose = $test$plusargs("verbose");
    settings_ready = 1'b1;
    if ($test$plusargs("trace")) begin
      $dumpfile("link_rx_tb.vcd");
      $dumpvars(0, link_rx_tb);
    end
    for (int i = 0; i < LINKS; i++) begin
      planted_crc[i] = 0;
      planted_code[i] = 0;
      planted_order[i] = 0;
      planted_cuts[i] = 0;
      score_drops[i] = 0;
      score_probes[i] = 0;
      probe_violations[i] = 0;
      newest_interval_worst[i] = 0;
      wraps[i] = 0;
      low_wraps[i] = 0;
      unknown_outputs[i] = 0;
      probe_slack[i] = 1.0e9;
      surveys[i] = 0;
      tap_mismatches[i] = 0;
      singles_checked[i] = 0;
      markers_checked[i] = 0;
      losses_checked[i] = 0;
      skipped_crc[i] = 0;
      skipped_code[i] = 0;
      skipped_order[i] = 0;
    end
    $display("seed %0d, %0d links, %0d us%s%s", seed, LINKS, run_us,
             wander_run ? $sformatf(", wander %0d ps/ms over %0d ps, markers every %0d us", wander_ps_per_ms, wander_span_ps,
                                    marker_us)
                        : wrap_run ? $sformatf(", ramp %0d ps/us", ramp) : "",
             reset_run ? ", resets" : "");

    wait (link_pll_lock === 1'b1);
    wait (board_reset === 1'b0);
    timeout_settings();
    #(1.0e6);
    start = $realtime;

    if (reset_run) begin
      #(0.6e6 * run_us - ($realtime - start));
      @(posedge link_clock);
      for (int i = 0; i < LINKS; i++)
        void'(record(i, KIND_EVENT, '0, FLAW_NONE, int'(LOSS_LINK_RESET), 1'b0));
      link_reset_request <= 1'b1;
      #(200000);
      @(posedge link_clock);
      link_reset_request <= 1'b0;

      // every counter read in the first sweeps after the reset counts only what came after it
      @(negedge link_reset);
      for (int i = 0; i < LINKS; i++)
        for (int c = 0; c < 7; c++) begin
          logic [31:0] value;
          read_counter(i, c, value);
        end
      #(2.0e6);
      timeout_kept("link reset");

      #(0.85e6 * run_us - ($realtime - start));
      @(posedge core_clock);
      core_reset_request <= 1'b1;
      #(200000);
      @(posedge core_clock);
      core_reset_request <= 1'b0;
      #(2.0e6);
      timeout_kept("core reset");
    end

    #(real'(run_us) * 1.0e6 - ($realtime - start));
    finish_run();
  end

  // writes outside the range are clamped to it, and the setting reaches the link side
  task automatic timeout_settings();
    logic [31:0] value;
    int          written [13];
    int          expected;
    written = '{255, TIMEOUT_LIMIT + 1, TIMEOUT_LIMIT, TIMEOUT_FLOOR, TIMEOUT_FLOOR - 1, 50, 1, 0,
                256, 300, 343, 65536, 32'h200000};
    foreach (written[k]) begin
      expected = (written[k] > TIMEOUT_LIMIT) ? TIMEOUT_LIMIT : (written[k] < TIMEOUT_FLOOR) ? TIMEOUT_FLOOR : written[k];
      register_access(1'b1, 1'b1, 0, 0, written[k], value);
      check(value == expected, $sformatf("lane_timeout write of %0d answers %0d", written[k], value));
      register_access(1'b0, 1'b1, 0, 0, 0, value);
      check(value == expected, $sformatf("lane_timeout written %0d reads %0d", written[k], value));
    end
    register_access(1'b1, 1'b1, 0, 0, TIMEOUT_SETTING, value);
    register_access(1'b0, 1'b1, 0, 0, 0, value);
    check(value == TIMEOUT_SETTING, $sformatf("lane_timeout written %0d reads %0d", TIMEOUT_SETTING, value));
    #(1.0e6);
    check(receiver.side.lane_timeout == TIMEOUT_SETTING,
          $sformatf("link side uses lane_timeout %0d", receiver.side.lane_timeout));
  endtask

  task automatic timeout_kept(input string after);
    logic [31:0] value;
    register_access(1'b0, 1'b1, 0, 0, 0, value);
    check(value == TIMEOUT_SETTING, $sformatf("lane_timeout reads %0d after a %s", value, after));
    check(receiver.side.lane_timeout == TIMEOUT_SETTING,
          $sformatf("link side uses lane_timeout %0d after a %s", receiver.side.lane_timeout, after));
  endtask

  // link 0's high-water register against the levels seen meanwhile: at least the highest level
  // between the previous read's answer and this read's request, at most the highest between
  // the previous request and this answer
  int high_water_reads = 0;
  int high_water_highest = 0;
  int level_since_request = 0;
  int level_since_answer = 0;

  always @(posedge link_clock) begin
    if (int'(fifo_levels[0]) > level_since_request)
      level_since_request = int'(fifo_levels[0]);
    if (int'(fifo_levels[0]) > level_since_answer)
      level_since_answer = int'(fifo_levels[0]);
  end

  initial begin
    logic [31:0] value;
    int          upper;
    int          lower;
    wait (settings_ready);
    wait (link_pll_lock === 1'b1);
    #(30.0e6);
    register_access(1'b0, 1'b0, 0, 8, 0, value);
    level_since_answer = int'(fifo_levels[0]);
    while (!reset_run && $realtime < real'(run_us - 20) * 1.0e6) begin
      #(20.0e6);
      upper = level_since_request;
      lower = level_since_answer;
      level_since_request = int'(fifo_levels[0]);
      register_access(1'b0, 1'b0, 0, 8, 0, value);
      if (level_since_request > upper)
        upper = level_since_request;
      level_since_answer = int'(fifo_levels[0]);
      check(int'(value) >= lower && int'(value) <= upper,
            $sformatf("FIFO high water %0d, levels %0d to %0d seen", value, lower, upper));
      high_water_reads++;
      if (int'(value) > high_water_highest)
        high_water_highest = int'(value);
    end
  end

  task automatic finish_run();
    int j;
    -> read_counters_now;
    for (int i = 0; i < LINKS; i++)
      wait (counters_done[i]);
    for (int i = 0; i < LINKS; i++) begin
      // everything sent well before the end has arrived
      for (j = check_pointer[i]; j < sent_count[i]; j++) begin
        if (sent_time[i][j] > $realtime - 10.0e6)
          break;
        if (sent_kind[i][j] != KIND_EVENT && sent_flaw[i][j] == FLAW_NONE
            && !(check_last_valid[i] && older(entry_time(sent_kind[i][j], sent_payload[i][j]), check_last[i]))) begin
          check(1'b0, $sformatf("link %0d: entry %0d never arrived", i, j));
          break;
        end
      end
      check(check_live[i], $sformatf("link %0d: lane not live at the end", i));
      check(singles_checked[i] > run_us / 2, $sformatf("link %0d: only %0d singles checked", i, singles_checked[i]));
      check(unknown_outputs[i] == 0, $sformatf("link %0d: %0d cycles with an unknown output after reset", i, unknown_outputs[i]));
      check(tap_mismatches[i] == 0, $sformatf("link %0d: tap count differs from the delay line %0d times", i, tap_mismatches[i]));
      check(pending_mismatches[i] == 0, $sformatf("link %0d: pending counter counts differ from the events %0d times", i, pending_mismatches[i]));
      check(probe_violations[i] == 0, $sformatf("link %0d: %0d probe samples outside idle windows", i, probe_violations[i]));
      check(newest_interval_worst[i] <= 16, $sformatf("link %0d: rx_newest refresh %0d link cycles", i, newest_interval_worst[i]));
      if (!wrap_run)
        check(timeout_pipeline[i] > 0.0 && timeout_pipeline[i] <= 120000.0,
              $sformatf("link %0d: %0.1f ns from the last frame at the pin to the live flag, beyond the timeout",
                        i, timeout_pipeline[i] / 1000.0));
      if (ramp < 0)
        check(wraps[i] > low_wraps[i], $sformatf("link %0d: no wrap at the high end on a falling ramp", i));
      if (ramp > 0)
        check(low_wraps[i] > 0, $sformatf("link %0d: no wrap at the low end on a rising ramp", i));

      // a wander keeps its lock and loses, repeats or flags nothing, and wraps at both ends
      if (wander_run) begin
        check(lock_losses[i] == 0 && relocks[i] == 0 && losses[i] == 0 && losses_checked[i] == 0,
              $sformatf("link %0d: %0d lock losses, %0d relocks and %0d losses in a wander", i, lock_losses[i],
                        relocks[i], losses[i]));
        check(crc_errors[i] == 0 && code_errors[i] == 0 && order_errors[i] == 0 && drops[i] == 0,
              $sformatf("link %0d: %0d CRC, %0d code, %0d order errors and %0d drops in a wander", i, crc_errors[i],
                        code_errors[i], order_errors[i], drops[i]));
        check(skipped_crc[i] + skipped_code[i] + skipped_order[i] == 0,
              $sformatf("link %0d: %0d frames skipped in a wander", i, skipped_crc[i] + skipped_code[i] + skipped_order[i]));
        check(int'(frames[i]) >= received_before_read[i] && int'(frames[i]) <= received_after_read[i] + 4,
              $sformatf("link %0d: %0d frames counted, %0d to %0d received meanwhile", i, frames[i],
                        received_before_read[i], received_after_read[i]));
        check(low_wraps[i] > 0 && wraps[i] > low_wraps[i],
              $sformatf("link %0d: %0d wraps at the low end and %0d at the high end", i, low_wraps[i], wraps[i] - low_wraps[i]));
      end
      if (!reset_run) begin
        check(int'(crc_errors[i]) >= skipped_crc[i] && int'(crc_errors[i]) <= planted_crc[i],
              $sformatf("link %0d: %0d CRC errors counted, %0d to %0d expected", i, crc_errors[i], skipped_crc[i], planted_crc[i]));
        check(int'(code_errors[i]) >= skipped_code[i] + 4 * score_probes[i]
              && int'(code_errors[i]) <= planted_code[i] + 16 * planted_cuts[i] + 4 * score_probes[i],
              $sformatf("link %0d: %0d code errors counted, %0d to %0d expected", i, code_errors[i],
                        skipped_code[i] + 4 * score_probes[i], planted_code[i] + 16 * planted_cuts[i] + 4 * score_probes[i]));
        check(int'(order_errors[i]) >= skipped_order[i] && int'(order_errors[i]) <= planted_order[i],
              $sformatf("link %0d: %0d order errors counted, %0d to %0d expected", i, order_errors[i], skipped_order[i], planted_order[i]));
        check(int'(losses[i]) == losses_checked[i],
              $sformatf("link %0d: %0d losses counted, %0d seen", i, losses[i], losses_checked[i]));
        check(int'(relocks[i]) == planted_cuts[i] + score_drops[i],
              $sformatf("link %0d: %0d relocks counted, %0d cuts and %0d bursts", i, relocks[i], planted_cuts[i],
                        score_drops[i]));
        check(int'(frames[i]) >= received_before_read[i],
              $sformatf("link %0d: %0d frames counted, %0d received before the read", i, frames[i], received_before_read[i]));
        check(int'(drops[i]) == 0, $sformatf("link %0d: %0d drops", i, drops[i]));
      end
      $display("link %0d: %0d singles, %0d markers, %0d losses checked; skipped %0d CRC, %0d code, %0d order",
               i, singles_checked[i], markers_checked[i], losses_checked[i], skipped_crc[i], skipped_code[i], skipped_order[i]);
      $display("link %0d: counters crc %0d code %0d order %0d frames %0d losses %0d relocks %0d drops %0d",
               i, crc_errors[i], code_errors[i], order_errors[i], frames[i],
               losses[i], relocks[i], drops[i]);
      $display("link %0d: taps %0d to %0d, final %0d, %0d wraps (%0d low), %0d lock losses, %0d recentres, worst rejoin %0.1f us, rx_newest every %0d cycles at most, probe slack %0.1f ns",
               i, tap_low[i], tap_high[i], taps[i], wraps[i], low_wraps[i], lock_losses[i], surveys[i], resync_worst[i] / 1.0e6, newest_interval_worst[i],
               probe_slack[i] / 1000.0);
    end
    if (!reset_run) begin
      check(high_water_reads > 0 && high_water_highest > 0,
            $sformatf("FIFO high water read %0d times, at most %0d", high_water_reads, high_water_highest));
      $display("link 0: FIFO high water read %0d times, at most %0d", high_water_reads, high_water_highest);
    end
    for (int i = 0; i < LINKS; i++)
      $display("link %0d: timeout pipeline %0.1f ns", i, timeout_pipeline[i] / 1000.0);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "link receiver test failed");
    $finish;
  endtask

endmodule

`timescale 1ns/1ps

module tb_conditioning;
  import pet_pkg::*;

  localparam int LANES = 16;

  logic clock = 1'b0;
  logic reset = 1'b1;
  logic board_reset = 1'b1;
  always #5 clock = ~clock;

  frame_bus_t       frame_bus;
  logic             acquire;
  logic [LANES-1:0] lane_in_merge;
  logic [LANES-1:0] word_valid;
  logic [LANES-1:0] word_ready;
  fifo_word_t       word [LANES];
  logic [LANES-1:0] item_valid;
  logic [LANES-1:0] item_ready;
  lane_item_t       item [LANES];
  logic [LANES-1:0] single_seen;
  logic [1:0]       single_outcome [LANES];
  logic [LANES-1:0] single_half;
  logic             reg_valid;
  logic             reg_write;
  logic [19:0]      reg_address;
  logic [31:0]      reg_wdata;
  logic             reg_ready;
  logic [31:0]      reg_rdata;
  logic [15:0]      offset_in_effect [LANES];
  logic             newer_taken;
  logic [LANES-1:0] lane_reset;
  logic [LANES-1:0] lane_reset_alone;

  assign lane_reset = {LANES{reset}} | lane_reset_alone;

  conditioning_array #(.LANES(LANES)) dut (.*);

  longint unsigned rng_state;

  function automatic longint unsigned next_random();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return int'(next_random() % longint'(limit));
  endfunction

  int passed_count = 0;
  int failed_count = 0;
  int errors = 0;

  task automatic verdict(string name);
    if (errors == 0) passed_count++;
    else begin
      failed_count++;
      $display("FAIL %s (%0d errors)", name, errors);
    end
    errors = 0;
  endtask

  // register bus
  task automatic reg_access(input bit write, input logic [19:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    @(negedge clock);
    reg_address = address;
    reg_write = write;
    reg_wdata = data;
    reg_valid = 1'b1;
    do @(negedge clock); while (!reg_ready);
    result = reg_rdata;
    reg_valid = 1'b0;
  endtask

  task automatic reg_put(logic [19:0] address, logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_expect(string what, logic [19:0] address, logic [31:0] want);
    logic [31:0] got;
    reg_access(1'b0, address, '0, got);
    if (got !== want) begin
      $display("%s: register %h reads %h, expected %h", what, address, got, want);
      errors++;
    end
  endtask

  // model state
  logic [17:0]  gain [LANES][2048];
  logic [15:0]  offset [LANES];
  shadow_cfg_t  settings_before;
  shadow_cfg_t  settings_after;
  bit           committed;
  logic [31:0]  boundary;

  typedef struct packed {
    logic [31:0] singles;
    logic [31:0] pileup;
    logic [31:0] low;
    logic [31:0] high;
  } counts_t;
  counts_t expect_counts [LANES];
  counts_t seen_counts [LANES];

  // outcome and half reported for the monitors, waiting for their item
  typedef struct packed {
    logic [1:0] outcome;
    logic       half;
  } report_t;
  report_t reports [LANES][$];

  fifo_word_t  stimulus [LANES][$];
  fifo_word_t  sent [LANES][$];
  int          received [LANES];

  function automatic logic older_than(logic [31:0] stamp, logic [31:0] reference);
    logic [31:0] difference;
    difference = stamp - reference;
    return difference[31];
  endfunction

  function automatic logic [31:0] corrected_stamp(int lane, fifo_word_t w);
    logic [31:0] raw;
    raw = (w.kind == FIFO_MARKER) ? {w.payload[23:0], 8'h00} : w.payload[31:0];
    return raw + {{16{offset[lane][15]}}, offset[lane]};
  endfunction

  function automatic lane_item_t model_item(int lane, fifo_word_t w);
    lane_item_t m;
    logic [1:0] outcome;
    logic [63:0] product;
    logic [55:0] marker_time;
    shadow_cfg_t cfg;
    m = '0;
    m.module_id = 4'(lane);
    case (w.kind)
      FIFO_SINGLE: begin
        m.stamp = w.payload[31:0] + {{16{offset[lane][15]}}, offset[lane]};
        product = 64'(w.payload[43:32]) * 64'(gain[lane][w.payload[54:44]]);
        product = product >> 14;
        m.energy = product > 1023 ? 10'd1023 : product[9:0];
        cfg = (committed && !older_than(m.stamp, boundary)) ? settings_after : settings_before;
        if (committed && !older_than(m.stamp, boundary)) items_after++;
        else items_before++;
        expect_counts[lane].singles++;
        outcome = 2'd0;
        if (w.payload[55]) begin
          expect_counts[lane].pileup++;
          outcome = 2'd1;
        end else if (m.energy < cfg.energy_low) begin
          expect_counts[lane].low++;
          outcome = 2'd2;
        end else if (m.energy > cfg.energy_high) begin
          expect_counts[lane].high++;
          outcome = 2'd3;
        end
        if (reports[lane].size() == 0) begin
          $display("lane %0d: single at %h was not reported to the monitors", lane, m.stamp);
          errors++;
        end else begin
          report_t want;
          report_t got;
          want.outcome = outcome;
          want.half = frame_bus.parity_before ^ (committed && !older_than(m.stamp, boundary));
          got = reports[lane].pop_front();
          if (got != want) begin
            if (errors < 8) $display("lane %0d: single at %h reported as outcome %0d half %0d, expected %0d and %0d",
                                     lane, m.stamp, got.outcome, got.half, want.outcome, want.half);
            errors++;
          end
        end
        if (w.payload[55] || m.energy < cfg.energy_low || m.energy > cfg.energy_high) begin
          m.kind = ITEM_TOKEN;
          m.energy = '0;
        end else begin
          m.kind = ITEM_SINGLE;
          m.crystal = w.payload[54:44];
        end
      end
      FIFO_MARKER: begin
        marker_time = {w.payload[47:0], 8'h00} + {{40{offset[lane][15]}}, offset[lane]};
        m.kind = ITEM_MARKER;
        m.stamp = marker_time[31:0];
        m.epoch_hi = marker_time[55:32];
      end
      default: begin
        m.kind = ITEM_LOSS;
        m.crystal = {9'd0, w.payload[1:0]};
      end
    endcase
    return m;
  endfunction

  // drivers and monitors, one per lane
  int gap_percent;
  int stall_percent;
  int input_transfers [LANES];
  int first_transfer_cycle [LANES];
  int last_transfer_cycle [LANES];
  int cycle = 0;
  int held_cycles;
  int items_before;
  int items_after;

  always @(posedge clock) cycle <= cycle + 1;

  bit   taken [LANES];
  event preload;

  // lane resets and the registered ready
  int reset_permille;
  int lane_resets;
  int resets_on_spare;
  int first_cycle_offers;
  int reset_cycles;
  int reset_ready_errors;
  int ready_errors;
  int spare_cycles;
  int probes;
  int probe_errors;
  bit spare_full [LANES];
  bit ready_due [LANES];

  // the bus as the lanes must see it, one cycle late
  frame_bus_t bus_seen;
  int         view_errors;

  always @(posedge clock) bus_seen <= frame_bus;

  // registered frame decisions against the compares they replace
  int decision_checks;
  int decision_errors;
  int older_cycles;
  int reached_cycles;
  int held_bus_changes;

  // the array reports every single at or after an armed boundary within a few cycles of
  // its leaving a lane, and reports nothing while no lane has seen an armed bus
  int       newer_exits;
  int       newer_reports;
  int       newer_pending = -1;
  bit [3:0] armed_history;
  logic [LANES-1:0] newer_exit;
  logic [LANES-1:0] gate_hold;

  always @(posedge clock) begin
    armed_history <= {armed_history[2:0], bus_seen.armed};
    if (!reset) begin
      if (newer_taken) begin
        newer_reports++;
        newer_pending = -1;
        if (armed_history == '0) begin
          $display("newer_taken without an armed bus at cycle %0d", cycle);
          errors++;
        end
      end
      if (newer_exit != '0) begin
        newer_exits += $countones(newer_exit);
        if (newer_pending < 0) newer_pending = cycle;
      end
      if (newer_pending >= 0 && cycle - newer_pending > 4) begin
        $display("single at or after the boundary left at cycle %0d with no newer_taken", newer_pending);
        errors++;
        newer_pending = -1;
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    assign newer_exit[lane] = dut.lanes[lane].conditioning.s4_valid && dut.lanes[lane].conditioning.move
                              && dut.lanes[lane].conditioning.s4_kind == ITEM_SINGLE && bus_seen.armed
                              && !older_than(dut.lanes[lane].conditioning.s4_stamp, bus_seen.boundary);

    assign gate_hold[lane] = dut.lanes[lane].conditioning.s4_valid
                             && dut.lanes[lane].conditioning.s4_kind != ITEM_LOSS && bus_seen.gate_active
                             && !older_than(dut.lanes[lane].conditioning.s4_stamp, bus_seen.gate_stamp);

    // Stage 4 takes its boundary and gate decisions from registers loaded a cycle early.
    // Each must equal the full compare of its stamp against the bus the lane sees.
    always @(posedge clock) begin
      logic [31:0] stamp;
      logic        older_due;
      logic        reached_due;
      stamp = dut.lanes[lane].conditioning.s4_stamp;
      older_due = bus_seen.armed && older_than(stamp, bus_seen.boundary);
      reached_due = bus_seen.gate_active && !older_than(stamp, bus_seen.gate_stamp);
      decision_checks++;
      if (older_due) older_cycles++;
      if (reached_due) reached_cycles++;
      if (!dut.lanes[lane].conditioning.move && frame_bus != bus_seen) held_bus_changes++;
      if (dut.lanes[lane].conditioning.use_older !== older_due
          || dut.lanes[lane].conditioning.gate_reached !== reached_due) begin
        if (decision_errors < 8)
          $display("lane %0d: stamp %h at cycle %0d has use_older %b and gate_reached %b, expected %b and %b",
                   lane, stamp, cycle, dut.lanes[lane].conditioning.use_older,
                   dut.lanes[lane].conditioning.gate_reached, older_due, reached_due);
        decision_errors++;
        errors++;
      end
    end

    int reset_left = 0;
    bit reset_ended;

    always @(negedge clock) begin
      reset_ended = 1'b0;
      if (lane_reset_alone[lane]) begin
        reset_left--;
        reset_ended = reset_left == 0;
        if (reset_ended) lane_reset_alone[lane] = 1'b0;
      end else if (reset_permille != 0 && !reset && word_valid[lane]
                   && random_below(1000) < reset_permille) begin
        lane_reset_alone[lane] = 1'b1;
        reset_left = 1 + random_below(4);
        lane_resets++;
        if (spare_full[lane]) resets_on_spare++;
      end

      // lane_reset lags lane_reset_alone within this step, so both are read directly
      if (reset || lane_reset_alone[lane]) begin
        word_valid[lane] = 1'b0;
        taken[lane] = 1'b0;
      end else begin
        if (taken[lane]) begin
          word_valid[lane] = 1'b0;
          taken[lane] = 1'b0;
        end
        if (!word_valid[lane] && stimulus[lane].size() != 0
            && (reset_ended || random_below(100) >= gap_percent)) begin
          word[lane] = stimulus[lane].pop_front();
          word_valid[lane] = 1'b1;
          if (reset_ended) first_cycle_offers++;
        end
        item_ready[lane] = random_below(100) >= stall_percent;
      end
    end

    // ready held while item_ready and word_valid toggle
    always @(negedge clock) begin
      logic settled;
      logic driven;
      #1;
      settled = word_ready[lane];
      driven = item_ready[lane];
      item_ready[lane] = !driven;
      #1;
      if (word_ready[lane] !== settled) begin
        if (probe_errors < 8) $display("lane %0d: word_ready follows item_ready at cycle %0d", lane, cycle);
        probe_errors++;
        errors++;
      end
      item_ready[lane] = driven;
      driven = word_valid[lane];
      word_valid[lane] = !driven;
      #1;
      if (word_ready[lane] !== settled) begin
        if (probe_errors < 8) $display("lane %0d: word_ready follows word_valid at cycle %0d", lane, cycle);
        probe_errors++;
        errors++;
      end
      word_valid[lane] = driven;
      if (item_valid[lane] === 1'b1 && !lane_reset[lane]) probes++;
    end

    // The spare fills when a word is taken in a cycle that the pipeline stops, and empties
    // when the pipeline moves. The ready of each cycle follows from the spare and the reset
    // at the edge before it, so it is low in the first cycle after a reset.
    always @(posedge clock) begin
      bit    stopped;
      string spare_state;
      if (lane_reset[lane]) begin
        reset_cycles++;
        if (word_ready[lane] !== 1'b0) begin
          if (reset_ready_errors < 8) $display("lane %0d: word_ready high in reset at cycle %0d", lane, cycle);
          reset_ready_errors++;
          errors++;
        end
      end else if (word_ready[lane] !== ready_due[lane]) begin
        spare_state = spare_full[lane] ? "full" : "empty";
        if (ready_errors < 8) $display("lane %0d: word_ready %b at cycle %0d with the spare %s, expected %b",
                                       lane, word_ready[lane], cycle, spare_state, ready_due[lane]);
        ready_errors++;
        errors++;
      end
      stopped = (item_valid[lane] && !item_ready[lane]) || gate_hold[lane];
      spare_full[lane] = !lane_reset[lane] && stopped
                         && (spare_full[lane] || (word_valid[lane] && word_ready[lane]));
      ready_due[lane] = !lane_reset[lane] && !spare_full[lane];
      if (spare_full[lane]) spare_cycles++;
    end

    always @(preload)
      for (int crystal = 0; crystal < 2048; crystal++)
        dut.lanes[lane].conditioning.gain_table[crystal] = gain[lane][crystal];

    always @(posedge clock) begin
      if (lane_reset[lane]) begin
        sent[lane].delete();
        reports[lane].delete();
        received[lane] = 0;
        input_transfers[lane] = 0;
        expect_counts[lane] = '0;
        seen_counts[lane] = '0;
      end
      if (!lane_reset[lane] && word_valid[lane] && word_ready[lane]) begin
        taken[lane] = 1'b1;
        if (word[lane].kind != 2'd3) sent[lane].push_back(word[lane]);
        if (input_transfers[lane] == 0) first_transfer_cycle[lane] = cycle;
        last_transfer_cycle[lane] = cycle;
        input_transfers[lane]++;
      end
      if (!lane_reset[lane] && dut.lanes[lane].conditioning.held) held_cycles++;

      // every item leaves stage 4 against the bus of the cycle before, and never through
      // the gate of that bus
      if (!lane_reset[lane] && dut.lanes[lane].conditioning.s4_valid && dut.lanes[lane].conditioning.move) begin
        if (dut.lanes[lane].conditioning.frame_view !== bus_seen) begin
          if (view_errors < 8) $display("lane %0d: item at %h decided with bus %p, expected %p", lane,
                                        dut.lanes[lane].conditioning.s4_stamp,
                                        dut.lanes[lane].conditioning.frame_view, bus_seen);
          view_errors++;
          errors++;
        end
        if (bus_seen.gate_active && dut.lanes[lane].conditioning.s4_kind != ITEM_LOSS
            && !older_than(dut.lanes[lane].conditioning.s4_stamp, bus_seen.gate_stamp)) begin
          $display("lane %0d: item at %h passes the gate at %h", lane,
                   dut.lanes[lane].conditioning.s4_stamp, bus_seen.gate_stamp);
          errors++;
        end
      end
      if (!lane_reset[lane] && single_seen[lane]) begin
        reports[lane].push_back('{outcome: single_outcome[lane], half: single_half[lane]});
        seen_counts[lane].singles++;
        case (single_outcome[lane])
          2'd1: seen_counts[lane].pileup++;
          2'd2: seen_counts[lane].low++;
          2'd3: seen_counts[lane].high++;
          default: ;
        endcase
      end
      if (!lane_reset[lane] && item_valid[lane] && item_ready[lane]) begin
        lane_item_t want;
        if (sent[lane].size() == 0) begin
          $display("lane %0d: unexpected item %p", lane, item[lane]);
          errors++;
        end else begin
          want = model_item(lane, sent[lane].pop_front());
          if (item[lane] != want) begin
            if (errors < 8) $display("lane %0d item %0d: %p, expected %p", lane,
                                     received[lane], item[lane], want);
            errors++;
          end
        end
        received[lane]++;
      end
    end
  end

  task automatic apply_reset();
    @(negedge clock);
    reset = 1'b1;
    repeat (4) @(negedge clock);
    reset = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      sent[lane].delete();
      received[lane] = 0;
      input_transfers[lane] = 0;
      expect_counts[lane] = '0;
      seen_counts[lane] = '0;
      reports[lane].delete();
    end
  endtask

  task automatic wait_drained(int limit);
    int idle;
    idle = 0;
    while (idle < 20 && limit > 0) begin
      bit busy;
      @(negedge clock);
      busy = 0;
      for (int lane = 0; lane < LANES; lane++)
        if (stimulus[lane].size() != 0 || sent[lane].size() != 0 || word_valid[lane]) busy = 1;
      idle = busy ? 0 : idle + 1;
      limit--;
    end
    if (limit == 0) begin
      $display("timed out with items in flight");
      errors++;
    end
  endtask

  // every single is reported once to the monitors, and registers 2 to 5 no longer exist
  task automatic check_counters(string name);
    for (int lane = 0; lane < LANES; lane++) begin
      if (seen_counts[lane] != expect_counts[lane] || reports[lane].size() != 0) begin
        $display("%s: lane %0d reported %p with %0d unmatched, expected %p", name, lane, seen_counts[lane],
                 reports[lane].size(), expect_counts[lane]);
        errors++;
      end
      for (int register = 2; register < 6; register++)
        reg_expect(name, 20'h02000 + 20'(16 * lane) + 20'(register), 32'd0);
    end
  endtask

  function automatic fifo_word_t single_word(bit pileup, int crystal, int energy, logic [31:0] stamp);
    fifo_word_t w;
    w = '0;
    w.kind = FIFO_SINGLE;
    w.payload[55] = pileup;
    w.payload[54:44] = 11'(crystal);
    w.payload[43:32] = 12'(energy);
    w.payload[31:0] = stamp;
    return w;
  endfunction

  function automatic fifo_word_t marker_word(logic [47:0] coarse);
    fifo_word_t w;
    w = '0;
    w.kind = FIFO_MARKER;
    w.payload[47:0] = coarse;
    return w;
  endfunction

  function automatic fifo_word_t loss_word(int cause);
    fifo_word_t w;
    w = '0;
    w.kind = FIFO_LOSS;
    w.payload[1:0] = 2'(cause);
    return w;
  endfunction

  task automatic load_gains(bit unit_only);
    for (int lane = 0; lane < LANES; lane++)
      for (int crystal = 0; crystal < 2048; crystal++) begin
        int value;
        if (unit_only) value = 16384;
        else begin
          int choice;
          choice = random_below(100);
          if (choice < 5) value = 0;
          else if (choice < 10) value = 262143;
          else value = 8192 + random_below(24576);
        end
        gain[lane][crystal] = 18'(value);
      end
  endtask

  // the gain tables are written through the register bus for a few crystals and
  // preset directly for the rest, to keep the run short
  task automatic write_gains(int through_bus);
    @(negedge clock);
    -> preload;
    @(negedge clock);
    for (int count = 0; count < through_bus; count++) begin
      int lane;
      int crystal;
      lane = random_below(LANES);
      crystal = random_below(2048);
      gain[lane][crystal] = 18'(random_below(262144));
      reg_put(20'h10000 + 20'({lane[3:0], crystal[10:0]}), {14'h3FFF, gain[lane][crystal]});
      reg_expect("gain readback", 20'h10000 + 20'({lane[3:0], crystal[10:0]}),
                 {14'd0, gain[lane][crystal]});
    end
  endtask

  task automatic set_offsets(bit zero);
    for (int lane = 0; lane < LANES; lane++) begin
      offset[lane] = zero ? 16'd0 : 16'(random_below(65536));
      reg_put(20'h02000 + 20'(16 * lane), {16'hABCD, offset[lane]});
    end
    for (int lane = 0; lane < LANES; lane++) begin
      reg_expect("offset", 20'h02000 + 20'(16 * lane), {{16{offset[lane][15]}}, offset[lane]});
      reg_expect("offset in effect", 20'h02000 + 20'(16 * lane) + 20'd1,
                 {{16{offset[lane][15]}}, offset[lane]});
      if (offset_in_effect[lane] !== offset[lane]) begin
        $display("offset in effect port of lane %0d is %h, expected %h", lane, offset_in_effect[lane],
                 offset[lane]);
        errors++;
      end
    end
  endtask

  function automatic void make_stream(int lane, int count, logic [47:0] start_coarse);
    logic [55:0] now;
    now = {start_coarse, 8'h00};
    for (int index = 0; index < count; index++) begin
      int choice;
      choice = random_below(100);
      now += 56'(random_below(3000));
      if (choice < 8) stimulus[lane].push_back(marker_word(now[55:8]));
      else if (choice < 10) stimulus[lane].push_back(loss_word(random_below(4)));
      else if (choice < 11) begin
        fifo_word_t w;
        w = '0;
        w.kind = fifo_kind_e'(2'd3);
        w.payload = 70'(next_random());
        stimulus[lane].push_back(w);
      end else begin
        stimulus[lane].push_back(single_word(random_below(100) < 10, random_below(2048),
                                             random_below(4096), now[31:0]));
      end
    end
  endfunction

  // directed: energy arithmetic at the clamp and window edges, pile-up
  task automatic directed_energy();
    frame_bus = '0;
    frame_bus.newer.energy_low = 10'd100;
    frame_bus.newer.energy_high = 10'd900;
    settings_before = frame_bus.newer;
    committed = 0;
    gap_percent = 0;
    stall_percent = 0;
    load_gains(1);
    gain[3][5] = 18'd16384;
    gain[3][6] = 18'd262143;
    gain[3][7] = 18'd8192;
    write_gains(0);
    set_offsets(1);
    apply_reset();
    stimulus[3].push_back(single_word(0, 5, 100, 32'd1000));
    stimulus[3].push_back(single_word(0, 5, 99, 32'd1001));
    stimulus[3].push_back(single_word(0, 5, 900, 32'd1002));
    stimulus[3].push_back(single_word(0, 5, 901, 32'd1003));
    stimulus[3].push_back(single_word(0, 6, 4095, 32'd1004));
    stimulus[3].push_back(single_word(0, 6, 64, 32'd1005));
    stimulus[3].push_back(single_word(0, 7, 201, 32'd1006));
    stimulus[3].push_back(single_word(1, 5, 500, 32'd1007));
    stimulus[3].push_back(single_word(1, 5, 50, 32'd1008));
    wait_drained(2000);
    if (expect_counts[3] != {32'd9, 32'd2, 32'd1, 32'd3}) begin
      $display("energy edges: reference counts %p", expect_counts[3]);
      errors++;
    end
    check_counters("energy edges");
    verdict("energy window edges, clamp and pile-up");
  endtask

  // directed: an offset written during acquisition waits until the lane leaves the merge
  task automatic directed_offset();
    logic [15:0] old_offset;
    frame_bus = '0;
    frame_bus.newer.energy_high = 10'd1023;
    settings_before = frame_bus.newer;
    committed = 0;
    load_gains(1);
    write_gains(0);
    set_offsets(0);
    apply_reset();
    acquire = 1'b1;
    lane_in_merge = '1;
    old_offset = offset[9];
    reg_put(20'h02090, 32'h0000_8001);
    reg_expect("offset pending", 20'h02090, 32'hFFFF_8001);
    reg_expect("offset held", 20'h02091, {{16{old_offset[15]}}, old_offset});
    stimulus[9].push_back(single_word(0, 1, 1000, 32'h0000_1000));
    stimulus[9].push_back(marker_word(48'h0000_0100_0000));
    wait_drained(2000);
    lane_in_merge[9] = 1'b0;
    @(negedge clock);
    @(negedge clock);
    offset[9] = 16'h8001;
    reg_expect("offset applied", 20'h02091, 32'hFFFF_8001);
    stimulus[9].push_back(single_word(0, 1, 1000, 32'h0000_2000));
    stimulus[9].push_back(marker_word(48'h0000_0100_0000));
    wait_drained(2000);
    lane_in_merge = '1;
    acquire = 1'b0;
    verdict("offset change waits for the lane to leave the merge");
  endtask

  // directed: the gate holds markers and tokens as well as singles, and loss items
  // queue behind them
  task automatic directed_gate();
    frame_bus = '0;
    frame_bus.newer.energy_low = 10'd0;
    frame_bus.newer.energy_high = 10'd1023;
    settings_before = frame_bus.newer;
    settings_after = frame_bus.newer;
    settings_after.energy_low = 10'd600;
    committed = 0;
    gap_percent = 0;
    stall_percent = 0;
    load_gains(1);
    write_gains(0);
    set_offsets(1);
    apply_reset();
    frame_bus.gate_active = 1'b1;
    frame_bus.gate_stamp = 32'd2048;
    stimulus[2].push_back(single_word(0, 1, 500, 32'd1000));
    stimulus[2].push_back(marker_word(48'd8));
    stimulus[2].push_back(single_word(0, 2, 500, 32'd3000));
    stimulus[4].push_back(single_word(0, 1, 500, 32'd2047));
    stimulus[4].push_back(single_word(1, 3, 500, 32'd2048));
    stimulus[4].push_back(loss_word(1));
    stimulus[5].push_back(single_word(0, 1, 700, 32'd2049));
    repeat (40) @(negedge clock);
    if (received[2] != 1 || received[4] != 1 || received[5] != 0) begin
      $display("gate: %0d, %0d and %0d items passed, expected 1, 1 and 0", received[2],
               received[4], received[5]);
      errors++;
    end
    boundary = 32'd2048;
    frame_bus.older = settings_before;
    frame_bus.newer = settings_after;
    frame_bus.boundary = boundary;
    frame_bus.armed = 1'b1;
    frame_bus.gate_active = 1'b0;
    committed = 1;
    wait_drained(2000);
    if (received[2] != 3 || received[4] != 3 || received[5] != 1) begin
      $display("gate: %0d, %0d and %0d items after the commit", received[2], received[4],
               received[5]);
      errors++;
    end
    verdict("frame gate holds every timed item");
  endtask

  // directed: one word per cycle on every lane, markers, losses and reserved words included
  task automatic directed_rate();
    frame_bus = '0;
    frame_bus.newer.energy_high = 10'd1023;
    settings_before = frame_bus.newer;
    committed = 0;
    gap_percent = 0;
    stall_percent = 0;
    apply_reset();
    for (int lane = 0; lane < LANES; lane++) make_stream(lane, 300, 48'(lane * 4096));
    wait_drained(4000);
    for (int lane = 0; lane < LANES; lane++)
      if (input_transfers[lane] != 300 || last_transfer_cycle[lane] - first_transfer_cycle[lane] != 299) begin
        $display("rate: lane %0d took %0d words in %0d cycles", lane, input_transfers[lane],
                 last_transfer_cycle[lane] - first_transfer_cycle[lane] + 1);
        errors++;
      end
    verdict("one word per cycle on every lane");
  endtask

  // random traffic on all lanes, with a frame gate and a boundary commit
  task automatic random_run(int run, int seed, bit lane_resets_on);
    int gate_cycles;
    int start_cycle;
    bit gate_done;
    int resets_before;
    int spare_resets_before;
    int offers_before;
    frame_bus = '0;
    frame_bus.parity_before = 1'(random_below(2));
    settings_before.energy_low = 10'(random_below(300));
    settings_before.energy_high = 10'(600 + random_below(424));
    settings_after.energy_low = 10'(random_below(300));
    settings_after.energy_high = 10'(500 + random_below(524));
    frame_bus.newer = settings_before;
    committed = 0;
    gap_percent = random_below(4) * 20;
    stall_percent = lane_resets_on ? 20 + random_below(3) * 20 : random_below(4) * 20;
    load_gains(0);
    write_gains(8);
    set_offsets(0);
    apply_reset();
    held_cycles = 0;
    items_before = 0;
    items_after = 0;
    resets_before = lane_resets;
    spare_resets_before = resets_on_spare;
    offers_before = first_cycle_offers;
    reset_permille = lane_resets_on ? 4 : 0;
    for (int lane = 0; lane < LANES; lane++)
      make_stream(lane, 1500, 48'h00A0_FFFF_FF00 + 48'(random_below(2000)));
    gate_cycles = 100 + random_below(200);
    start_cycle = cycle;
    gate_done = 0;
    while (!gate_done) begin
      @(negedge clock);
      if (cycle - start_cycle == 200 && !frame_bus.gate_active) begin
        logic [31:0] newest;
        newest = 32'hFFFF_F000;
        for (int lane = 0; lane < LANES; lane++)
          if (item_valid[lane] && item[lane].kind != ITEM_LOSS
              && older_than(newest, item[lane].stamp)) newest = item[lane].stamp;
        for (int lane = 0; lane < LANES; lane++)
          foreach (sent[lane][index])
            if (sent[lane][index].kind != FIFO_LOSS)
              if (older_than(newest, corrected_stamp(lane, sent[lane][index])))
                newest = corrected_stamp(lane, sent[lane][index]);
        frame_bus.gate_active = 1'b1;
        frame_bus.gate_stamp = (newest + 32'd256 + 32'(random_below(4000))) & ~32'hFF;
      end
      if (cycle - start_cycle == 200 + gate_cycles) begin
        boundary = frame_bus.gate_stamp;
        frame_bus.older = settings_before;
        frame_bus.newer = settings_after;
        frame_bus.boundary = boundary;
        frame_bus.armed = 1'b1;
        frame_bus.gate_active = 1'b0;
        committed = 1;
        gate_done = 1;
      end
    end
    wait_drained(40000);
    reset_permille = 0;
    if (held_cycles == 0 || items_after == 0 || items_before == 0) begin
      $display("run %0d: gate held %0d lane cycles, %0d singles before and %0d after the boundary",
               run, held_cycles, items_before, items_after);
      errors++;
    end

    // every lane reset must have met traffic, some of it with a word in the spare
    if (lane_resets_on && (lane_resets - resets_before < LANES || resets_on_spare == spare_resets_before
                  || first_cycle_offers - offers_before < LANES)) begin
      $display("run %0d: %0d lane resets, %0d of them with a full spare, %0d words offered just after one",
               run, lane_resets - resets_before, resets_on_spare - spare_resets_before,
               first_cycle_offers - offers_before);
      errors++;
    end
    check_counters($sformatf("random seed %0d run %0d", seed, run));
    verdict($sformatf("random seed %0d run %0d (gaps %0d%%, stalls %0d%%, %0d lane resets)", seed, run,
                      gap_percent, stall_percent, lane_resets - resets_before));
  endtask

  int seed;
  int runs;

  initial begin
    frame_bus = '0;
    acquire = 1'b0;
    lane_in_merge = '1;
    lane_reset_alone = '0;
    reset_permille = 0;
    word_valid = '0;
    item_ready = '1;
    for (int lane = 0; lane < LANES; lane++) word[lane] = '0;
    reg_valid = 1'b0;
    reg_write = 1'b0;
    reg_address = '0;
    reg_wdata = '0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("runs=%d", runs)) runs = 6;
    rng_state = 64'h9E3779B97F4A7C15 ^ (longint'(seed) * 64'hD1B54A32D192ED03);
    repeat (3) void'(next_random());
    repeat (4) @(negedge clock);
    board_reset = 1'b0;
    reset = 1'b0;

    reg_expect("unused conditioning address", 20'h02F00, 32'd0);
    reg_expect("unused lane register", 20'h0203F, 32'd0);
    verdict("register map");

    directed_energy();
    directed_offset();
    directed_gate();
    directed_rate();
    for (int run = 0; run < runs; run++) random_run(run, seed, 1'b0);
    for (int run = runs; run < runs + 2; run++) random_run(run, seed, 1'b1);

    if (newer_exits == 0 || newer_reports == 0) begin
      $display("%0d singles of the armed frame left the lanes, %0d cycles reported", newer_exits, newer_reports);
      errors++;
    end
    verdict("newer_taken reports the singles of the armed frame");

    if (decision_errors != 0 || decision_checks == 0 || older_cycles == 0 || reached_cycles == 0
        || held_bus_changes == 0) begin
      $display("frame decisions: %0d of %0d lane cycles differ, boundary before in %0d, gate reached in %0d, bus moved under a held stage 4 in %0d",
               decision_errors, decision_checks, older_cycles, reached_cycles, held_bus_changes);
      errors++;
    end
    verdict("registered frame decisions equal the compares they replace");

    if (reset_ready_errors != 0 || reset_cycles == 0) begin
      $display("word_ready high in %0d of %0d lane reset cycles", reset_ready_errors, reset_cycles);
      errors++;
    end
    verdict("word_ready low while its lane is in reset");

    if (ready_errors != 0 || probe_errors != 0 || spare_cycles == 0 || probes == 0) begin
      $display("word_ready: %0d cycles off the spare, %0d moved within a cycle, spare full in %0d cycles, %0d probes",
               ready_errors, probe_errors, spare_cycles, probes);
      errors++;
    end
    verdict("word_ready registered and low while the spare is full");

    $display("%0d passed, %0d failed", passed_count, failed_count);
    if (failed_count != 0) $fatal(1);
    $finish;
  end

  initial begin
    #20ms;
    $display("timeout");
    $display("%0d passed, %0d failed", passed_count, failed_count + 1);
    $fatal(1);
  end

endmodule

`timescale 1ns/1ps

module tb_coincidence;
  import pet_pkg::*;

  parameter int NFOV_MAX = 3;

  logic clock = 1'b0;
  logic reset = 1'b1;
  always #5 clock = ~clock;

  frame_bus_t   frame_bus;
  logic         item_valid;
  logic         item_ready;
  merged_item_t item;
  logic         item_flush;
  logic         opener_valid;
  logic         opener_ready;
  opener_t      opener;
  logic         opener_segment;
  logic         front_valid;
  logic [31:0]  front_stamp;
  logic [3:0]   front_module;
  logic [23:0]  front_coarse_hi;
  logic         front_segment;
  logic         prompt_valid;
  prompt_t      prompt;
  logic         passed_valid;
  logic [47:0]  passed_coarse;
  logic         reg_valid;
  logic         reg_write;
  logic [19:0]  reg_address;
  logic [31:0]  reg_wdata;
  logic         reg_ready;
  logic [31:0]  reg_rdata;

  coincidence #(.NFOV_MAX(NFOV_MAX)) dut (.*);

  // random numbers
  longint unsigned rng_state = 64'h9E3779B97F4A7C15;

  function automatic longint unsigned next_random();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return int'(next_random() % longint'(limit));
  endfunction

  // reference
  typedef struct {
    longint unsigned ext;
    logic [3:0]      module_id;
    logic            single;
    logic [10:0]     crystal;
    logic            flush;
  } stimulus_t;

  typedef struct packed {
    logic [31:0] openers;
    logic [31:0] empty;
    logic [31:0] prompts;
    logic [31:0] multiples;
    logic [31:0] rejects;
    logic [31:0] items;
    logic [31:0] singles;
  } counts_t;

  stimulus_t   stimulus [$];
  opener_t     expect_openers [$];
  int          expect_opener_segment [$];
  int          expect_last_segment;
  logic [55:0] expect_front_time;
  logic [3:0]  expect_front_module;
  prompt_t     expect_prompts [$];
  logic [47:0] expect_passed [$];
  counts_t     expect_counts;
  int          expect_half [2][5];

  opener_t     got_openers [$];
  logic        got_opener_segment [$];
  prompt_t     got_prompts [$];
  logic [47:0] got_passed [$];

  function automatic merged_item_t to_item(stimulus_t s);
    merged_item_t m;
    m.single    = s.single;
    m.module_id = s.module_id;
    m.stamp     = s.ext[31:0];
    m.crystal   = s.single ? s.crystal : 11'd0;
    m.energy    = s.single ? 10'd300 : 10'd0;
    m.coarse_hi = s.ext[55:32];
    return m;
  endfunction

  function automatic shadow_cfg_t settings_of(logic [31:0] stamp);
    logic [31:0] difference;
    difference = stamp - frame_bus.boundary;
    return (frame_bus.armed && difference[31]) ? frame_bus.older : frame_bus.newer;
  endfunction

  // half of an opener: the older frame's before the boundary once it is armed
  function automatic bit half_of(logic [31:0] stamp);
    logic [31:0] difference;
    difference = stamp - frame_bus.boundary;
    if (!frame_bus.armed) return frame_bus.parity_before;
    return difference[31] ? frame_bus.parity_before : !frame_bus.parity_before;
  endfunction

  function automatic logic accepts(logic [3:0] module_i, logic [3:0] module_j, int nfov);
    int distance;
    distance = int'(4'(module_j - module_i));
    return distance >= 8 - nfov && distance <= 8 + nfov;
  endfunction

  task automatic reference();
    bit          open;
    merged_item_t opener_item;
    int          tau_open;
    int          nfov_open;
    merged_item_t members [$];
    int          segment;
    bit          have_last;
    bit          half_open;
    expect_openers.delete();
    expect_opener_segment.delete();
    expect_prompts.delete();
    expect_passed.delete();
    expect_counts = '0;
    foreach (expect_half[h, n]) expect_half[h][n] = 0;
    open = 0;
    segment = 0;
    have_last = 0;
    foreach (stimulus[index]) begin
      merged_item_t x;
      bit consumed;
      bit flushed;
      x = to_item(stimulus[index]);
      consumed = 0;
      flushed = stimulus[index].flush && have_last;
      if (open) begin
        logic [31:0] difference;
        difference = x.stamp - opener_item.stamp;
        if (!flushed && difference <= 32'(tau_open)) begin
          consumed = 1;
          if (x.single) members.push_back(x);
        end else begin
          opener_t record;
          record.stamp = opener_item.stamp;
          record.module_id = opener_item.module_id;
          record.block = opener_item.crystal[10:5];
          record.empty = members.size() == 0;
          record.coarse_hi = opener_item.coarse_hi;
          expect_openers.push_back(record);
          expect_opener_segment.push_back(segment);
          expect_counts.openers++;
          expect_half[half_open][0]++;
          if (members.size() == 0) expect_half[half_open][1]++;
          else if (members.size() > 1) expect_half[half_open][3]++;
          else if (accepts(opener_item.module_id, members[0].module_id, nfov_open))
            expect_half[half_open][2]++;
          else expect_half[half_open][4]++;
          if (members.size() == 0) expect_counts.empty++;
          else if (members.size() > 1) expect_counts.multiples++;
          else if (accepts(opener_item.module_id, members[0].module_id, nfov_open)) begin
            prompt_t p;
            p.event_bits.module_a = opener_item.module_id;
            p.event_bits.crystal_a = opener_item.crystal;
            p.event_bits.delta = members[0].module_id - opener_item.module_id;
            p.event_bits.crystal_b = members[0].crystal;
            p.event_bits.dt = 10'(members[0].stamp - opener_item.stamp);
            p.coarse_time = {opener_item.coarse_hi, opener_item.stamp[31:8]};
            expect_prompts.push_back(p);
            expect_counts.prompts++;
          end else begin
            expect_counts.rejects++;
          end
          open = 0;
        end
      end
      if (flushed) segment++;
      have_last = 1;
      if (!consumed && x.single) begin
        shadow_cfg_t cfg;
        cfg = settings_of(x.stamp);
        open = 1;
        opener_item = x;
        tau_open = int'(cfg.tau);
        half_open = half_of(x.stamp);
        nfov_open = cfg.nfov > NFOV_MAX ? NFOV_MAX : int'(cfg.nfov);
        members.delete();
      end
      expect_passed.push_back({x.coarse_hi, x.stamp[31:8]});
      expect_counts.items++;
      if (x.single) expect_counts.singles++;
    end
    expect_last_segment = segment;
    if (open) begin
      expect_front_time = {opener_item.coarse_hi, opener_item.stamp};
      expect_front_module = opener_item.module_id;
    end else if (stimulus.size() != 0) begin
      expect_front_time = stimulus[stimulus.size() - 1].ext[55:0];
      expect_front_module = stimulus[stimulus.size() - 1].module_id;
    end
  endtask

  // Openers are checked as they leave, so that a read stage that drops or repeats an entry
  // is named at its transfer. The queue's own count must equal the entries in the memory,
  // the two read stages and the head places, and a ready estimator must never find the head
  // empty while four or more entries wait in the memory.
  int transfer_errors;
  int accounting_errors;
  int drain_bubbles;
  int cover_stages_full = 0;
  int cover_heads_full = 0;
  int most_queued;
  int collisions;
  int transfers;
  opener_t last_transfer;

  function automatic string transfer_fault(int index);
    if (index >= expect_openers.size()) return "is one more than expected";
    if (index > 0 && opener == last_transfer) return "repeats the one before";
    for (int later = index + 1; later < expect_openers.size() && later < index + 8; later++)
      if (opener == expect_openers[later]) return $sformatf("skips %0d", later - index);
    return "differs";
  endfunction

  always @(posedge clock) begin
    if (!reset) begin
      logic [12:0] stored;
      int          held;
      stored = dut.write_pointer - dut.read_pointer;
      held = int'(stored) + int'(dut.fetched) + int'(dut.restoring) + int'(dut.head_count);
      if (held != int'(dut.opener_count) || int'(dut.head_count) + int'(dut.fetched)
                                            + int'(dut.restoring) > 3
          || dut.opener_full != (dut.opener_count >= 13'd4095)
          || dut.openers_queued != (dut.opener_count != 13'd0)) begin
        if (accounting_errors < 5)
          $display("queue count %0d, memory %0d, read stages %0d %0d, head places %0d, full %0d, queued %0d",
                   dut.opener_count, stored, dut.fetched, dut.restoring, dut.head_count,
                   dut.opener_full, dut.openers_queued);
        accounting_errors++;
      end
      if (dut.fetch && dut.closed_valid && dut.read_pointer[11:0] == dut.write_pointer[11:0]) begin
        if (collisions < 5) $display("queue read and write at address %0d", dut.read_pointer[11:0]);
        collisions++;
      end
      if (dut.opener_count > most_queued) most_queued = int'(dut.opener_count);
      if (opener_ready && !opener_valid && stored >= 13'd4) drain_bubbles++;
      if (dut.fetched && dut.restoring && opener_valid && opener_ready) cover_stages_full++;
      if (dut.head_count == 2'd3) cover_heads_full++;
      if (opener_valid && opener_ready) begin
        if (transfers >= expect_openers.size() || opener != expect_openers[transfers] ||
            opener_segment != expect_opener_segment[transfers][0]) begin
          if (transfer_errors < 5)
            $display("transfer %0d: opener %h %s", transfers, opener, transfer_fault(transfers));
          transfer_errors++;
        end
        last_transfer = opener;
        transfers++;
      end
    end
  end

  // monitors
  always @(posedge clock) begin
    if (!reset) begin
      if (opener_valid && opener_ready) begin
        got_openers.push_back(opener);
        got_opener_segment.push_back(opener_segment);
      end
      if (prompt_valid) got_prompts.push_back(prompt);
      if (passed_valid) got_passed.push_back(passed_coarse);
    end
  end

  // front: the segment of each presented front is counted from its bit changes, and every
  // opener must be at or after the newest front of its own segment seen up to its transfer
  function automatic bit key_older(logic [55:0] time_a, logic [3:0] module_a,
                                   logic [55:0] time_b, logic [3:0] module_b);
    return time_a < time_b || (time_a == time_b && module_a < module_b);
  endfunction

  int          front_epoch;
  bit          front_seen;
  logic [55:0] front_max_time [int];
  logic [3:0]  front_max_module [int];
  int          front_errors;
  int          cover_front_checked = 0;
  int          cover_flush_window = 0;
  int          cover_flush_wait = 0;

  task automatic clear_front_checks();
    front_epoch = 0;
    front_seen = 0;
    front_max_time.delete();
    front_max_module.delete();
    front_errors = 0;
  endtask

  always @(posedge clock) begin
    if (!reset) begin
      if (dut.b_valid && dut.b_flush && dut.window_open && dut.advance) cover_flush_window++;
      if (dut.flush_wait) cover_flush_wait++;
      if (front_valid) begin
        logic [55:0] presented;
        presented = {front_coarse_hi, front_stamp};
        if (front_seen && front_segment != front_epoch[0]) front_epoch++;
        if (!front_seen && front_segment != 1'b0) begin
          if (front_errors < 5) $display("first front of segment bit %0d", front_segment);
          front_errors++;
        end
        front_seen = 1;
        if (!front_max_time.exists(front_epoch) ||
            key_older(front_max_time[front_epoch], front_max_module[front_epoch],
                      presented, front_module)) begin
          front_max_time[front_epoch] = presented;
          front_max_module[front_epoch] = front_module;
        end
      end
      if (opener_valid && opener_ready && got_openers.size() < expect_opener_segment.size()) begin
        int segment;
        segment = expect_opener_segment[got_openers.size()];
        if (front_seen && segment < front_epoch) begin
          if (front_errors < 5)
            $display("opener %0d of segment %0d after a front of segment %0d",
                     got_openers.size(), segment, front_epoch);
          front_errors++;
        end else if (front_max_time.exists(segment)) begin
          cover_front_checked++;
          if (key_older({opener.coarse_hi, opener.stamp}, opener.module_id,
                        front_max_time[segment], front_max_module[segment])) begin
            if (front_errors < 5)
              $display("opener %0d at %h/%0d is older than the front %h/%0d of its segment %0d",
                       got_openers.size(), {opener.coarse_hi, opener.stamp}, opener.module_id,
                       front_max_time[segment], front_max_module[segment], segment);
            front_errors++;
          end
        end
      end
    end
  end

  // drivers
  int gap_percent;
  int stall_percent;
  int stalled_cycles;

  bit hold_openers = 0;

  always @(posedge clock) begin
    opener_ready <= !hold_openers && random_below(100) >= stall_percent;
  end

  // driven at the falling edge, so ready is stable when it is sampled
  task automatic drive_stimulus();
    int index;
    bit taken;
    index = 0;
    stalled_cycles = 0;
    while (index < stimulus.size()) begin
      if (!item_valid) begin
        if (random_below(100) >= gap_percent) begin
          item_valid = 1'b1;
          item = to_item(stimulus[index]);
          item_flush = stimulus[index].flush;
        end
      end
      #1 taken = item_valid && item_ready;
      if (item_valid && !item_ready) stalled_cycles++;
      @(negedge clock);
      if (taken) begin
        index++;
        item_valid = 1'b0;
        item_flush = 1'b0;
      end
    end
    repeat (20) @(negedge clock);
  endtask

  task automatic reg_read(input logic [19:0] address, output logic [31:0] data);
    @(negedge clock);
    reg_address = address;
    reg_write = 1'b0;
    reg_valid = 1'b1;
    do @(negedge clock); while (!reg_ready);
    data = reg_rdata;
    reg_valid = 1'b0;
    @(negedge clock);
  endtask

  task automatic apply_reset();
    @(negedge clock);
    reset = 1'b1;
    item_valid = 1'b0;
    repeat (4) @(negedge clock);
    reference();
    clear_front_checks();
    // the first item is offered in the first cycle after the reset ends
    reset = 1'b0;
    got_openers.delete();
    got_opener_segment.delete();
    got_prompts.delete();
    got_passed.delete();
    transfer_errors = 0;
    accounting_errors = 0;
    drain_bubbles = 0;
    most_queued = 0;
    collisions = 0;
    transfers = 0;
  endtask

  int passed_count = 0;
  int failed_count = 0;

  task automatic check_run(string name, int want_openers, int want_empty, int want_prompts,
                           int want_multiples, int want_rejects);
    counts_t got;
    int errors;
    errors = 0;
    reference();
    for (int wait_cycles = 0; opener_valid && wait_cycles < 20000; wait_cycles++)
      @(negedge clock);
    reg_read(20'h04000, got.openers);
    reg_read(20'h04001, got.empty);
    reg_read(20'h04002, got.prompts);
    reg_read(20'h04003, got.multiples);
    reg_read(20'h04004, got.rejects);
    reg_read(20'h04005, got.items);
    reg_read(20'h04006, got.singles);
    if (want_openers >= 0 && (expect_counts.openers != 32'(want_openers) ||
        expect_counts.empty != 32'(want_empty) || expect_counts.prompts != 32'(want_prompts) ||
        expect_counts.multiples != 32'(want_multiples) ||
        expect_counts.rejects != 32'(want_rejects))) begin
      $display("%s: reference disagrees with the case: %0d %0d %0d %0d %0d", name,
               expect_counts.openers, expect_counts.empty, expect_counts.prompts,
               expect_counts.multiples, expect_counts.rejects);
      errors++;
    end
    if (got != expect_counts) begin
      $display("%s: counters %p, expected %p", name, got, expect_counts);
      errors++;
    end
    for (int h = 0; h < 2; h++)
      for (int n = 0; n < 5; n++) begin
        logic [31:0] value;
        reg_read(20'h04010 + 20'(8 * h + n), value);
        if (value != 32'(expect_half[h][n])) begin
          $display("%s: half %0d counter %0d is %0d, expected %0d", name, h, n, value,
                   expect_half[h][n]);
          errors++;
        end
      end
    if (got_openers.size() != expect_openers.size()) begin
      $display("%s: %0d openers, expected %0d", name, got_openers.size(), expect_openers.size());
      errors++;
    end else begin
      foreach (expect_openers[index])
        if (got_openers[index] != expect_openers[index] ||
            got_opener_segment[index] != expect_opener_segment[index][0]) begin
          if (errors < 5) $display("%s: opener %0d is %p segment %0d, expected %p segment %0d",
                                   name, index, got_openers[index], got_opener_segment[index],
                                   expect_openers[index], expect_opener_segment[index]);
          errors++;
        end
    end
    if (front_errors != 0) begin
      $display("%s: %0d front errors", name, front_errors);
      errors++;
    end
    if (transfer_errors != 0 || accounting_errors != 0 || collisions != 0 || drain_bubbles != 0) begin
      $display("%s: %0d transfer errors, %0d accounting errors, %0d collisions, %0d cycles %0s",
               name, transfer_errors, accounting_errors, collisions, drain_bubbles,
               "without an opener while the memory held four or more");
      errors++;
    end
    if (!front_valid || opener_valid || front_epoch != expect_last_segment ||
        {front_coarse_hi, front_stamp} != expect_front_time || front_module != expect_front_module) begin
      $display("%s: final front %0d %h/%0d of segment %0d, expected %h/%0d of segment %0d", name,
               front_valid, {front_coarse_hi, front_stamp}, front_module, front_epoch,
               expect_front_time, expect_front_module, expect_last_segment);
      errors++;
    end
    if (got_prompts.size() != expect_prompts.size()) begin
      $display("%s: %0d prompts, expected %0d", name, got_prompts.size(), expect_prompts.size());
      errors++;
    end else begin
      foreach (expect_prompts[index])
        if (got_prompts[index] != expect_prompts[index]) begin
          if (errors < 5) $display("%s: prompt %0d is %h, expected %h", name, index,
                                   got_prompts[index], expect_prompts[index]);
          errors++;
        end
    end
    if (got_passed.size() != expect_passed.size()) begin
      $display("%s: %0d passed items, expected %0d", name, got_passed.size(), expect_passed.size());
      errors++;
    end else begin
      foreach (expect_passed[index])
        if (got_passed[index] != expect_passed[index]) begin
          if (errors < 5) $display("%s: passed item %0d is %h, expected %h", name, index,
                                   got_passed[index], expect_passed[index]);
          errors++;
        end
    end
    if (errors == 0) passed_count++;
    else begin
      failed_count++;
      $display("FAIL %s (gaps %0d%%, estimator stalls %0d%%, armed %0d)", name, gap_percent, stall_percent, frame_bus.armed);
    end
  endtask

  // directed cases
  longint unsigned base_time = 64'h0000_0012_FFFF_FFC0;

  task automatic add(int offset, int module_id, bit single = 1, int crystal = 100, bit flush = 0);
    stimulus_t s;
    s.ext = base_time + longint'(offset);
    s.module_id = 4'(module_id);
    s.single = single;
    s.crystal = 11'(crystal);
    s.flush = flush;
    stimulus.push_back(s);
  endtask

  task automatic add_flush(int offset, int module_id, bit single = 1, int crystal = 100);
    add(offset, module_id, single, crystal, 1);
  endtask

  task automatic set_settings(int tau, int nfov);
    frame_bus = '0;
    frame_bus.newer.tau = 10'(tau);
    frame_bus.newer.nfov = 3'(nfov);
    frame_bus.older = frame_bus.newer;
  endtask

  task automatic directed(string name, int want_openers, int want_empty, int want_prompts,
                          int want_multiples, int want_rejects);
    // a far token closes the last window
    add(100000, 0, 0);
    apply_reset();
    drive_stimulus();
    check_run(name, want_openers, want_empty, want_prompts, want_multiples, want_rejects);
    stimulus.delete();
  endtask

  task automatic run_directed();
    gap_percent = 0;
    stall_percent = 0;
    set_settings(128, 3);

    add(0, 2);
    directed("empty window", 1, 1, 0, 0, 0);

    add(0, 2, 1, 37); add(40, 10, 1, 1500);
    directed("one member accepted", 1, 0, 1, 0, 0);

    add(0, 2); add(40, 3);
    directed("one member rejected", 1, 0, 0, 0, 1);

    add(0, 2); add(40, 10); add(50, 11);
    directed("multiple", 1, 0, 0, 1, 0);

    add(0, 2); add(0, 9); add(0, 10);
    directed("equal stamps, module order", 1, 0, 0, 1, 0);

    add(500, 3); add(500, 11);
    directed("equal stamps, one member", 1, 0, 1, 0, 0);

    add(0, 2); add(128, 10);
    directed("exactly tau apart", 1, 0, 1, 0, 0);

    add(0, 2); add(129, 10);
    directed("tau plus one", 2, 2, 0, 0, 0);

    add(0, 2); add(129, 10, 0); add(130, 10);
    directed("token closes the window", 2, 2, 0, 0, 0);

    add(0, 2); add(100, 10, 0); add(128, 10);
    directed("token inside the window", 1, 0, 1, 0, 0);

    add(0, 2); add(60, 10); add(129, 4); add(200, 12);
    directed("back-to-back windows", 2, 0, 2, 0, 0);

    add(0, 2); add(60, 10); add(188, 4); add(189, 12);
    directed("closing single opens the next window", 2, 0, 2, 0, 0);

    add(0, 0); add(10, 5); add(300, 0); add(310, 11); add(600, 0); add(610, 4);
    add(900, 0); add(910, 12);
    directed("nfov 3 edges", 4, 0, 2, 0, 2);

    set_settings(128, 0);
    add(0, 0); add(10, 8); add(300, 0); add(310, 9);
    directed("nfov 0", 2, 0, 1, 0, 1);

    set_settings(128, 7);
    add(0, 0); add(10, 5); add(300, 0); add(310, 11); add(600, 0); add(610, 4);
    add(900, 0); add(910, 3); add(1200, 0); add(1210, 2);
    directed("nfov above the build limit", 5, 0, NFOV_MAX == 5 ? 4 : 2, 0, NFOV_MAX == 5 ? 1 : 3);

    set_settings(0, 3);
    add(0, 2); add(0, 10); add(1, 11);
    directed("tau zero", 2, 1, 1, 0, 0);

    set_settings(128, 3);
    add(-100, 2); add(-20, 10); add(50, 3); add(60, 12);
    directed("window across the 32-bit wrap", 2, 0, 2, 0, 0);

    // frame split: the opener's time selects the settings of the whole window
    frame_bus = '0;
    frame_bus.older.tau = 10'd50;
    frame_bus.older.nfov = 3'd3;
    frame_bus.newer.tau = 10'd200;
    frame_bus.newer.nfov = 3'd1;
    frame_bus.armed = 1'b1;
    frame_bus.boundary = 32'(base_time + 1000);
    add(900, 2); add(960, 10); add(1100, 5); add(1160, 13); add(1400, 2); add(1590, 12);
    directed("frame boundary settings", 4, 2, 1, 0, 1);

    // flushes
    set_settings(128, 3);
    add(0, 2); add(40, 10); add_flush(60, 11);
    directed("flush closes an open window", 2, 1, 1, 0, 0);

    add(0, 2); add(40, 10); add_flush(-3000, 5); add(-2950, 13);
    directed("flush with the time going back", 2, 0, 2, 0, 0);

    add(0, 2); add(200, 0, 0); add_flush(210, 9, 0); add(220, 3); add(230, 11);
    directed("flush with no window open", 2, 1, 1, 0, 0);

    add(0, 2); add_flush(0, 2);
    directed("flush at the opener's own key", 2, 2, 0, 0, 0);

    add_flush(0, 2); add(40, 10);
    directed("flush on the first item after reset", 1, 0, 1, 0, 0);

    // estimator stalls keep openers queued across the flushes; the token segment has no
    // opener, so a front that skipped it would alias the segment after it
    stall_percent = 80;
    add(0, 2); add(40, 10); add_flush(50, 3); add_flush(60, 11); add_flush(70, 4, 0);
    add_flush(80, 12); add(90, 4); add_flush(100, 6); add(110, 14);
    directed("back-to-back flushes", 5, 2, 3, 0, 0);

    add(0, 2); add(10, 10); add(20, 11); add_flush(30, 3, 0); add_flush(40, 5, 0);
    add_flush(50, 7, 0); add(60, 1); add(70, 9);
    directed("back-to-back flushed tokens", 2, 0, 1, 1, 0);
    stall_percent = 0;
  endtask

  // random streams against the reference
  // a flush comes alone or in a burst, and the time may jump either way across it
  task automatic random_stream(int count, int tau, int nfov, int boundary_at,
                               int flush_permille = 0);
    longint unsigned ext;
    int last_module;
    int burst;
    stimulus.delete();
    ext = base_time - longint'(random_below(200000));
    last_module = 0;
    burst = 0;
    for (int index = 0; index < count; index++) begin
      stimulus_t s;
      int gap;
      int choice;
      s.flush = 1'b0;
      if (burst > 0) begin
        s.flush = 1'b1;
        burst--;
      end else if (flush_permille > 0 && (index == 0 ? random_below(2) == 0
                                                      : random_below(1000) < flush_permille)) begin
        s.flush = 1'b1;
        burst = random_below(4) == 0 ? random_below(4) : 0;
      end
      choice = random_below(100);
      if (choice < 25) gap = 0;
      else if (choice < 70) gap = random_below(tau + 2);
      else gap = random_below(4 * tau + 600);
      if (s.flush && random_below(2) == 0) begin
        ext = base_time + longint'(random_below(4000000)) - 64'd2000000;
        gap = 1;
      end
      if (gap == 0 && last_module == 15) gap = 1;
      ext += longint'(gap);
      s.ext = ext;
      s.module_id = (gap == 0) ? 4'(last_module + 1 + random_below(15 - last_module))
                               : 4'(random_below(16));
      last_module = int'(s.module_id);
      s.single = random_below(100) < 85;
      s.crystal = 11'(random_below(2048));
      stimulus.push_back(s);
      if (index == boundary_at) frame_bus.boundary = s.ext[31:0] + 32'd1;
    end
    frame_bus.older.tau = 10'(tau);
    frame_bus.older.nfov = 3'(nfov);
    frame_bus.newer.tau = 10'(random_below(513));
    frame_bus.newer.nfov = 3'(random_below(8));
    frame_bus.armed = boundary_at >= 0;
  endtask

  int seed;
  int random_runs;
  int throughput_errors;

  initial begin
    frame_bus = '0;
    item_valid = 1'b0;
    item = '0;
    item_flush = 1'b0;
    reg_valid = 1'b0;
    reg_write = 1'b0;
    reg_address = '0;
    reg_wdata = '0;
    opener_ready = 1'b1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("runs=%d", random_runs)) random_runs = 12;
    rng_state = 64'h9E3779B97F4A7C15 ^ (longint'(seed) * 64'hD1B54A32D192ED03);
    repeat (3) void'(next_random());

    run_directed();

    // full rate with a ready estimator: no input stall at all
    gap_percent = 0;
    stall_percent = 0;
    frame_bus = '0;
    random_stream(4000, 128, 3, -1);
    apply_reset();
    drive_stimulus();
    throughput_errors = stalled_cycles;
    check_run("full rate", -1, 0, 0, 0, 0);
    if (throughput_errors != 0) begin
      $display("FAIL full rate: input stalled for %0d cycles", throughput_errors);
      failed_count++;
    end else passed_count++;

    // the estimator takes no opener for 50 us at a large delay decrease; the queue holds the
    // openers and the input never waits
    frame_bus = '0;
    random_stream(5000, 128, 3, -1);
    apply_reset();
    hold_openers = 1;
    fork
      begin
        repeat (4500) @(negedge clock);
        hold_openers = 0;
      end
      drive_stimulus();
    join
    throughput_errors = stalled_cycles;
    $display("openers held back: %0d", dut.opener_count);
    check_run("estimator away for 4500 cycles", -1, 0, 0, 0, 0);
    if (throughput_errors != 0) begin
      $display("FAIL estimator away: input stalled for %0d cycles", throughput_errors);
      failed_count++;
    end else passed_count++;

    // the estimator stays away until the queue is full and the input has waited; the input
    // is held at 4,095 and the record in flight takes the last place
    begin
      int errors;
      errors = 0;
      frame_bus = '0;
      set_settings(128, 3);
      stimulus.delete();
      for (int index = 0; index < 5000; index++) add(200 * index, index % 16);
      add(200 * 5000 + 100000, 0, 0);
      apply_reset();
      hold_openers = 1;
      fork
        begin
          wait (stalled_cycles >= 200);
          hold_openers = 0;
        end
        drive_stimulus();
      join
      check_run("queue full", 5000, 5000, 0, 0, 0);
      $display("most openers queued: %0d", most_queued);
      if (most_queued != 4096 || stalled_cycles < 200) begin
        $display("FAIL queue full: at most %0d openers queued, expected 4096", most_queued);
        errors++;
      end
      if (errors == 0) passed_count++;
      else failed_count++;
    end

    // a commit into half 1 clears it and keeps half 0
    begin
      logic [31:0] earlier_counts [2][5];
      logic [31:0] value;
      int errors;
      errors = 0;
      frame_bus.armed = 1'b0;
      frame_bus.parity_before = 1'b0;
      random_stream(2000, 128, 3, 1000);
      apply_reset();
      drive_stimulus();
      check_run("counts in both halves", -1, 0, 0, 0, 0);
      for (int h = 0; h < 2; h++)
        for (int n = 0; n < 5; n++)
          reg_read(20'h04010 + 20'(8 * h + n), earlier_counts[h][n]);
      @(negedge clock);
      frame_bus.armed = 1'b0;
      repeat (2) @(negedge clock);
      frame_bus.armed = 1'b1;
      repeat (2) @(negedge clock);
      for (int h = 0; h < 2; h++)
        for (int n = 0; n < 5; n++) begin
          reg_read(20'h04010 + 20'(8 * h + n), value);
          if (value != (h == 1 ? 32'd0 : earlier_counts[h][n])) begin
            $display("half %0d counter %0d reads %0d after a commit into half 1, %0d before", h, n,
                     value, earlier_counts[h][n]);
            errors++;
          end
        end
      if (earlier_counts[1][0] == 0 || earlier_counts[0][0] == 0) begin
        $display("a half had no openers before the commit");
        errors++;
      end
      if (errors == 0) passed_count++;
      else begin
        $display("FAIL commit clears its half");
        failed_count++;
      end
    end

    for (int run = 0; run < random_runs; run++) begin
      string name;
      frame_bus = '0;
      gap_percent = random_below(3) * 20;
      stall_percent = random_below(3) * 30;
      random_stream(3000, 1 + random_below(512), random_below(8),
                    random_below(2) ? int'(random_below(3000)) : -1, 4);
      apply_reset();
      drive_stimulus();
      name = $sformatf("random seed %0d run %0d", seed, run);
      check_run(name, -1, 0, 0, 0, 0);
    end

    $display("openers checked against a front %0d, flushes closing a window %0d, cycles waiting at a flush %0d",
             cover_front_checked, cover_flush_window, cover_flush_wait);
    $display("transfers with both read stages busy %0d, cycles with three head places taken %0d",
             cover_stages_full, cover_heads_full);
    if (cover_front_checked < 1000 || cover_flush_window == 0 || cover_flush_wait == 0 ||
        cover_stages_full < 1000 || cover_heads_full < 1000) begin
      $display("FAIL coverage of the flush and front checks");
      failed_count++;
    end else passed_count++;
    $display("%0d passed, %0d failed", passed_count, failed_count);
    if (failed_count != 0) $fatal(1);
    $finish;
  end

  initial begin
    #50ms;
    $display("timeout");
    $display("%0d passed, %0d failed", passed_count, failed_count + 1);
    $fatal(1);
  end

endmodule

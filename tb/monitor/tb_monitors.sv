`timescale 1ns/1ps

module tb_monitors;
  import pet_pkg::*;

  localparam int LANES = MODULES;
  localparam int SWEEP_CYCLES = 512;
  localparam int SETTLE_CYCLES = 530;
  localparam int TALLY_LIMIT = 1024;

  logic clock = 1'b0;
  logic reset = 1'b1;
  always #5 clock = ~clock;

  frame_bus_t       frame_bus;
  logic [18:0]      frame_tag;
  logic [LANES-1:0] single_seen;
  logic [1:0]       single_outcome [LANES];
  logic [LANES-1:0] single_half;
  logic             reg_valid;
  logic             reg_write;
  logic [19:0]      reg_address;
  logic [31:0]      reg_wdata;
  logic             reg_ready;
  logic [31:0]      reg_rdata;

  monitors dut (.*);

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

  task automatic complain(string text);
    if (errors < 10) $display("%s", text);
    errors++;
  endtask

  // reference counts: [module][outcome], outcome 0 passed, 1 pile-up, 2 low, 3 high
  typedef longint unsigned tally_t [LANES][4];
  tally_t half_counts [2];
  tally_t cumulative;

  function automatic void clear_tally(ref tally_t t);
    for (int m = 0; m < LANES; m++)
      for (int o = 0; o < 4; o++) t[m][o] = 0;
  endfunction

  // count k of the register map from the four outcomes
  function automatic longint unsigned register_count(tally_t t, int module_index, int k);
    case (k)
      0: return t[module_index][0] + t[module_index][1] + t[module_index][2] + t[module_index][3];
      1: return t[module_index][1] + t[module_index][2] + t[module_index][3];
      2: return t[module_index][1];
      3: return t[module_index][2];
      4: return t[module_index][3];
      default: return 0;
    endcase
  endfunction

  // frame bus model: the tb plays the frame controller and, for the events, conditioning
  bit   parity;
  bit   armed;
  int   frame_number;
  bit   crossed [LANES];
  int   cycle = 0;
  int   rate_percent;
  int   outcome_weights [4];
  bit   single_code;
  bit   traffic;
  int   commit_cycle [2];
  int   events_total;

  function automatic logic [1:0] pick_outcome();
    int total;
    int draw;
    total = outcome_weights[0] + outcome_weights[1] + outcome_weights[2] + outcome_weights[3];
    draw = random_below(total);
    for (int o = 0; o < 4; o++) begin
      if (draw < outcome_weights[o]) return 2'(o);
      draw -= outcome_weights[o];
    end
    return 2'd0;
  endfunction

  // events are decided with the frame bus of the cycle before they are presented, as
  // conditioning registers its outcome
  always @(negedge clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      single_seen[lane] = 1'b0;
      if (traffic && !reset && random_below(100) < rate_percent) begin
        single_seen[lane] = 1'b1;
        single_outcome[lane] = single_code ? 2'd2 : pick_outcome();
        if (!frame_bus.armed) single_half[lane] = frame_bus.parity_before;
        else begin
          // a lane crosses the boundary once, in its own time order
          if (!crossed[lane] && random_below(100) < 3) crossed[lane] = 1;
          single_half[lane] = frame_bus.parity_before ^ crossed[lane];
        end
      end
    end
    frame_bus.armed = armed;
    frame_bus.parity_before = parity;
    frame_tag = 19'(frame_number);
  end

  bit armed_seen;

  // reference update at the edge where the monitor samples
  always @(posedge clock) begin
    cycle <= cycle + 1;
    if (reset) begin
      clear_tally(half_counts[0]);
      clear_tally(half_counts[1]);
      clear_tally(cumulative);
    end else begin
      if (frame_bus.armed && !armed_seen) begin
        clear_tally(half_counts[!frame_bus.parity_before]);
        commit_cycle[!frame_bus.parity_before] = cycle;
      end
      for (int lane = 0; lane < LANES; lane++)
        if (single_seen[lane]) begin
          half_counts[single_half[lane]][lane][single_outcome[lane]]++;
          cumulative[lane][single_outcome[lane]]++;
          events_total++;
        end
    end
    armed_seen = frame_bus.armed;
  end

  // cumulative history, to bound reads taken during traffic
  localparam int HISTORY = 2048;
  tally_t history [HISTORY];

  always @(posedge clock) history[cycle % HISTORY] = cumulative;

  // pre-counter headroom: counts written to a tally between two reads by the sweep
  int since_read [LANES][16];
  int most_since_read;

  for (genvar lane = 0; lane < LANES; lane++) begin : headroom
    always @(posedge clock) begin
      bit read_now;
      int code;
      read_now = !dut.phase && dut.slot[7:4] == 4'(lane);
      code = int'(dut.slot[3:0]);
      if (read_now) begin
        if (since_read[lane][code] > most_since_read) most_since_read = since_read[lane][code];
        if (since_read[lane][code] >= TALLY_LIMIT)
          complain($sformatf("lane %0d tally %0d gained %0d counts between two sweep reads", lane, code,
                             since_read[lane][code]));
        since_read[lane][code] = 0;
      end
      if (dut.lanes[lane].event_valid && !dut.reset_previous)
        since_read[lane][dut.lanes[lane].event_code]++;
      if (reset)
        for (int c = 0; c < 16; c++) since_read[lane][c] = 0;
    end
  end

  // no register read may use a word that the sweep writes in the same cycle
  int collisions;
  bit collided;

  always @(posedge clock) begin
    if (collided && dut.data_include) complain("register read used a word written in the same cycle");
    collided = dut.state == dut.READ && !dut.step[4] && dut.write_enable
               && dut.write_address == dut.register_address;
    if (collided) collisions++;
  end

  // register bus
  int last_wait;

  task automatic reg_access(input bit write, input logic [19:0] address, output logic [31:0] result);
    int start;
    @(negedge clock);
    reg_address = address;
    reg_write = write;
    reg_wdata = 32'hA5A5_5A5A;
    reg_valid = 1'b1;
    start = cycle;
    do @(negedge clock); while (!reg_ready && cycle - start < 5000);
    if (!reg_ready) complain($sformatf("register %h not answered", address));
    last_wait = cycle - start;
    result = reg_rdata;
    reg_valid = 1'b0;
  endtask

  task automatic reg_expect(string what, logic [19:0] address, logic [31:0] want);
    logic [31:0] got;
    reg_access(1'b0, address, got);
    if (got !== want) complain($sformatf("%s: register %h reads %h, expected %h", what, address, got, want));
  endtask

  function automatic logic [19:0] half_address(int half, int module_index, int k);
    return 20'h09000 + 20'(256 * half) + 20'h10 + 20'(8 * module_index + k);
  endfunction

  function automatic logic [19:0] cumulative_address(int module_index, int k);
    return 20'h09200 + 20'(8 * module_index + k);
  endfunction

  task automatic check_cumulative_exact(string what);
    for (int m = 0; m < LANES; m++)
      for (int k = 0; k < 5; k++)
        reg_expect($sformatf("%s cumulative m%0d k%0d", what, m, k), cumulative_address(m, k),
                   32'(register_count(cumulative, m, k)));
  endtask

  task automatic check_half_exact(string what, int half, tally_t want);
    for (int m = 0; m < LANES; m++)
      for (int k = 0; k < 5; k++)
        reg_expect($sformatf("%s half %0d m%0d k%0d", what, half, m, k), half_address(half, m, k),
                   32'(register_count(want, m, k)));
  endtask

  function automatic logic [18:0] expected_frame(int half);
    if (half == int'(parity)) return 19'(frame_number);
    return armed ? 19'(frame_number + 1) : 19'(frame_number - 1);
  endfunction

  task automatic check_frame_words(string what);
    for (int h = 0; h < 2; h++)
      reg_expect($sformatf("%s frame word %0d", what, h), 20'h09000 + 20'(256 * h), {13'd0, expected_frame(h)});
  endtask

  // a read during traffic lies between the count one settle time before it and the count after it
  task automatic check_cumulative_live(int module_index, int k);
    logic [31:0] got;
    int start;
    longint unsigned low;
    longint unsigned high;
    start = cycle;
    reg_access(1'b0, cumulative_address(module_index, k), got);
    low = start - SETTLE_CYCLES < reset_end_cycle ? 0
          : register_count(history[(start - SETTLE_CYCLES + HISTORY) % HISTORY], module_index, k);
    high = register_count(cumulative, module_index, k);
    if (longint'(got) < low || longint'(got) > high)
      complain($sformatf("live cumulative m%0d k%0d reads %0d, expected %0d to %0d", module_index, k, got,
                         low, high));
  endtask

  int reset_end_cycle;

  task automatic apply_reset(int cycles);
    @(negedge clock);
    reset = 1'b1;
    repeat (cycles) @(negedge clock);
    reset = 1'b0;
    reset_end_cycle = cycle;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clock);
  endtask

  // frame steps: commit into the other half, then retire
  task automatic commit_boundary();
    @(negedge clock);
    for (int lane = 0; lane < LANES; lane++) crossed[lane] = 0;
    armed = 1;
  endtask

  task automatic retire_boundary();
    @(negedge clock);
    armed = 0;
    parity = !parity;
    frame_number++;
  endtask

  task automatic set_traffic(int rate, bit on);
    rate_percent = rate;
    traffic = on;
    single_code = 0;
    outcome_weights = '{4 + random_below(10), random_below(4), random_below(4), random_below(4)};
  endtask

  // directed: map, frame words, status, writes ignored, unused addresses zero
  task automatic directed_map();
    logic [31:0] got;
    apply_reset(20);
    reg_access(1'b0, 20'h09300, got);
    if (got[0] !== 1'b1) complain("status does not show the first sweep after reset");
    idle(SETTLE_CYCLES);
    reg_expect("status after the first sweep", 20'h09300, 32'd0);
    check_frame_words("idle");
    reg_expect("k = 5", half_address(0, 3, 5), 32'd0);
    reg_expect("k = 7", cumulative_address(15, 7), 32'd0);
    reg_expect("below the module words", 20'h0900F, 32'd0);
    reg_expect("above the module words", 20'h09090, 32'd0);
    reg_expect("above the cumulative words", 20'h09280, 32'd0);
    reg_expect("unused", 20'h09FFF, 32'd0);
    reg_access(1'b1, cumulative_address(2, 0), got);
    reg_expect("write ignored", cumulative_address(2, 0), 32'd0);
    check_cumulative_exact("empty");
    check_half_exact("empty", 0, half_counts[0]);
    check_half_exact("empty", 1, half_counts[1]);
    verdict("register map, frame words and status");
  endtask

  // directed: every lane at one count per cycle on one tally for several sweeps
  task automatic directed_full_rate();
    apply_reset(16);
    most_since_read = 0;
    rate_percent = 100;
    single_code = 1;
    traffic = 1;
    idle(5 * SWEEP_CYCLES + 37);
    traffic = 0;
    idle(SETTLE_CYCLES);
    check_cumulative_exact("full rate");
    check_half_exact("full rate", int'(parity), half_counts[parity]);
    if (most_since_read != SWEEP_CYCLES)
      complain($sformatf("most counts between sweep reads %0d, expected %0d", most_since_read, SWEEP_CYCLES));
    verdict("full rate on every lane, tallies within their range");
  endtask

  // random traffic with frames: short gaps between a retire and the next commit, long ones
  // in which the finished half is read while the other fills
  task automatic random_frames(int run);
    int finished_half;
    apply_reset(16 + random_below(8));
    set_traffic(random_below(2) ? 100 : 10 + random_below(80), 1);
    for (int frame = 0; frame < 8; frame++) begin
      int fill;
      fill = random_below(3) == 0 ? 2 + random_below(6) : 100 + random_below(300);
      // commits into one half must be a sweep apart
      if (cycle + fill - commit_cycle[!parity] < SETTLE_CYCLES)
        fill = commit_cycle[!parity] + SETTLE_CYCLES - cycle;
      idle(fill);
      commit_boundary();
      idle(150 + random_below(400));
      if (random_below(4) == 0) check_cumulative_live(random_below(LANES), random_below(5));
      retire_boundary();
      finished_half = !parity;
      if (random_below(2) == 0) begin
        // the finished half is final one settle time after the retire, while the other fills
        idle(SETTLE_CYCLES);
        for (int m = 0; m < LANES; m += 5)
          for (int k = 0; k < 5; k++)
            reg_expect($sformatf("run %0d frame %0d finished half m%0d k%0d", run, frame, m, k),
                       half_address(finished_half, m, k),
                       32'(register_count(half_counts[finished_half], m, k)));
        check_frame_words($sformatf("run %0d frame %0d", run, frame));
      end
    end
    traffic = 0;
    idle(SETTLE_CYCLES);
    check_cumulative_exact($sformatf("run %0d", run));
    check_half_exact($sformatf("run %0d", run), 0, half_counts[0]);
    check_half_exact($sformatf("run %0d", run), 1, half_counts[1]);
    verdict($sformatf("random frames run %0d (rate %0d%%)", run, rate_percent));
  endtask

  // directed: a commit lands while a read of that half waits or runs
  task automatic directed_commit_during_read();
    logic [31:0] got;
    apply_reset(16);
    set_traffic(50, 1);
    idle(SETTLE_CYCLES + 100);
    fork
      reg_access(1'b0, half_address(!parity, 4, 0), got);
      begin
        idle(3);
        commit_boundary();
      end
    join
    if (last_wait < SWEEP_CYCLES)
      complain($sformatf("read of the committed half answered after %0d cycles", last_wait));
    if (longint'(got) > register_count(half_counts[!parity], 4, 0))
      complain($sformatf("read during the commit gives %0d, the new frame holds %0d", got,
                         register_count(half_counts[!parity], 4, 0)));
    idle(200);
    retire_boundary();
    traffic = 0;
    idle(SETTLE_CYCLES);
    check_half_exact("commit during read", 0, half_counts[0]);
    check_half_exact("commit during read", 1, half_counts[1]);
    check_cumulative_exact("commit during read");
    verdict("commit into a half while it is read");
  endtask

  // directed: a reset in mid-traffic, and a read presented in the first cycle after it
  task automatic directed_reset();
    logic [31:0] got;
    apply_reset(16);
    set_traffic(100, 1);
    idle(700);
    commit_boundary();
    idle(100);
    @(negedge clock);
    reset = 1'b1;
    traffic = 0;
    repeat (16) @(negedge clock);
    reset = 1'b0;
    traffic = 1;
    reg_address = cumulative_address(7, 0);
    reg_write = 1'b0;
    reg_valid = 1'b1;
    begin
      int start;
      start = cycle;
      do @(negedge clock); while (!reg_ready && cycle - start < 5000);
      got = reg_rdata;
      reg_valid = 1'b0;
      if (cycle - start < SWEEP_CYCLES)
        complain($sformatf("read right after the reset answered after %0d cycles", cycle - start));
      if (longint'(got) > register_count(cumulative, 7, 0))
        complain($sformatf("read right after the reset gives %0d, at most %0d counted since", got,
                           register_count(cumulative, 7, 0)));
    end
    idle(300);
    retire_boundary();
    idle(50);
    traffic = 0;
    idle(SETTLE_CYCLES);
    check_cumulative_exact("after reset");
    check_half_exact("after reset", 0, half_counts[0]);
    check_half_exact("after reset", 1, half_counts[1]);
    verdict("reset in mid-traffic and a read in the first cycle after it");
  endtask

  int seed;
  int runs;

  initial begin
    frame_bus = '0;
    frame_tag = '0;
    single_seen = '0;
    single_half = '0;
    for (int lane = 0; lane < LANES; lane++) single_outcome[lane] = '0;
    reg_valid = 1'b0;
    reg_write = 1'b0;
    reg_address = '0;
    reg_wdata = '0;
    traffic = 0;
    parity = 0;
    armed = 0;
    frame_number = 0;
    commit_cycle = '{-100000, -100000};
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("runs=%d", runs)) runs = 4;
    rng_state = 64'h9E3779B97F4A7C15 ^ (longint'(seed) * 64'hD1B54A32D192ED03);
    repeat (3) void'(next_random());
    repeat (20) @(negedge clock);
    reset = 1'b0;

    directed_map();
    directed_full_rate();
    directed_commit_during_read();
    directed_reset();
    for (int run = 0; run < runs; run++) random_frames(run);

    $display("%0d events, most counts between sweep reads %0d, %0d read collisions", events_total,
             most_since_read, collisions);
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

module directed_tb;
  import pet_pkg::*;
  import eth_pkg::*;

  logic clock = 0;
  logic reset = 1;
  logic board_reset = 1;
  always #5 clock = !clock;

  logic             merged_valid = 0;
  logic             merged_ready;
  merged_item_t     merged_item = '0;
  logic             merged_flush = 0;
  frame_bus_t       frame_bus;
  logic             fence_issued, boundary_passed, overflow;
  logic [7:0]       bank_valid;
  hist_cmd_t        bank_command [0:7];
  logic             eth_request_valid = 0;
  logic             eth_request_ready;
  readout_request_t eth_request = '0;
  logic             eth_data_valid;
  logic             hist_request_valid;
  readout_request_t hist_request;
  logic             hist_data_valid = 0;
  logic             hist_data_ready;
  readout_word_t    hist_data;
  logic             reg_valid = 0, reg_write = 0, reg_ready;
  logic [19:0]      reg_addr = '0;
  logic [31:0]      reg_wdata = '0, reg_rdata;

  sweep #(.NFOV_MAX(3)) dut (
    .clock, .reset, .board_reset, .merged_valid, .merged_ready, .merged_item, .merged_flush,
    .frame_bus, .boundary_coarse('0), .frame_tag('0), .pending_fence_valid(1'b0), .pending_fence_parity(1'b0),
    .pending_fence_tag('0), .sram_in_reset(1'b0), .fence_issued, .boundary_passed, .overflow,
    .bank_valid, .bank_ready(8'hFF), .bank_command,
    .eth_request_valid, .eth_request_ready, .eth_request, .eth_data_valid,
    .eth_data_ready(1'b1), .hist_request_valid, .hist_request_ready(1'b0), .hist_request,
    .hist_data_valid, .hist_data_ready, .hist_data,
    .offsets_in_effect('{default: '0}),
    .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_ready, .reg_rdata
  );

  initial begin
    frame_bus = '0;
    frame_bus.older.nfov = 3'd3;
    frame_bus.newer.nfov = 3'd3;
    hist_data = '0;
  end

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      $display("- FAIL %s", message);
    end
  endtask

  task automatic register(input bit write, input logic [19:0] address, input logic [31:0] data,
                          output logic [31:0] answer);
    @(posedge clock);
    reg_valid <= 1; reg_write <= write; reg_addr <= address; reg_wdata <= data;
    do @(posedge clock); while (!reg_ready);
    answer = reg_rdata;
    reg_valid <= 0;
    @(posedge clock);
  endtask

  // increments as the banks take them, by global bin number
  int increments [int];
  int increment_total = 0;

  always @(posedge clock)
    for (int b = 0; b < 8; b++)
      if (bank_valid[b] && !bank_command[b].fence) begin
        logic [19:0] bin;
        bin[19:3] = bank_command[b].addr[18:2];
        bin[1:0] = bank_command[b].addr[1:0];
        bin[2] = 1'(b >> 2) ^ bin[8] ^ bin[14];
        if ((bin[2:0] ^ bin[8:6] ^ bin[14:12]) != 3'(b))
          check(0, $sformatf("bin %05h sent to bank %0d", bin, b));
        increments[int'(bin)] = increments.exists(int'(bin)) ? increments[int'(bin)] + 1 : 1;
        increment_total++;
      end

  function automatic int service_bin(input bit parity, input int module_a, input int module_d, input int k);
    return (int'(parity) << 19) | (int'(pair_index(4'(module_a), 4'(module_d))) << 12)
           | ((first_is_i(4'(module_a), 4'(module_d)) ? 0 : 1) << 11) | k;
  endfunction

  task automatic send(input longint time_fine, input int module_id, input bit single, input bit flush = 0);
    @(posedge clock);
    merged_item <= '0;
    merged_item.single <= single;
    merged_item.module_id <= 4'(module_id);
    merged_item.stamp <= 32'(time_fine);
    merged_item.coarse_hi <= 24'(time_fine >>> 32);
    merged_flush <= flush;
    merged_valid <= 1;
    do @(posedge clock); while (!merged_ready);
    merged_valid <= 0;
    merged_flush <= 0;
  endtask

  // every single taken is swept and its increments have left the unit
  task automatic settle();
    logic [31:0] answer;
    repeat (100) @(posedge clock);
    for (int i = 0; i < 100; i++) begin
      register(0, 20'h05008, 0, answer);
      if (!answer[1]) break;
    end
    check(!answer[1], "sweep idle after the last item");
    repeat (200) @(posedge clock);
  endtask

  task automatic board_restart();
    @(posedge clock);
    board_reset <= 1;
    reset <= 1;
    repeat (8) @(posedge clock);
    board_reset <= 0;
    reset <= 0;
    repeat (5) @(posedge clock);
    increments.delete();
    increment_total = 0;
  endtask

  task automatic configure(input int start, input int step, input int count, input int dwell, input int origin);
    logic [31:0] answer;
    register(1, 20'h05000, 32'(start), answer);
    register(1, 20'h05001, 32'(step), answer);
    register(1, 20'h05002, 32'(count), answer);
    register(1, 20'h05003, 32'(dwell), answer);
    register(1, 20'h05004, 32'(origin), answer);
    register(1, 20'h05005, 32'd0, answer);
  endtask

  task automatic run(input bit on, input string name);
    logic [31:0] answer;
    register(1, 20'h05006, 32'(on), answer);
    register(0, 20'h05008, 0, answer);
    check(answer[0] == on && !answer[2], $sformatf("%s: run bit %0d after a write of %0d, status %h", name,
                                                   answer[0], on, answer));
  endtask

  // the first live single at a new step: module 5 at T + 0xC6 (tick 2n, step 0) and
  // module 11 at T + 0x121 (tick 2n + 1, step 1, D = 61, window (T + 0xA8, T + 0xE4]),
  // one increment of {5, 11} at sign 1 and step 1 per round; rounds 0 to 3 each start
  // from a board reset with the line idle, rounds 4 to 7 follow round 3 in one run
  task automatic case_first_at_new_step();
    int  bin;
    bit  other;
    bin = service_bin(0, 11, 5, 1);
    for (int round = 0; round < 8; round++) begin
      longint base = 64'h0010_0000 + longint'(round) * 64'h0002_0000;
      if (round < 4) begin
        board_restart();
        configure(1, 60, 2, 1, 0);
        run(1, "first single at a new step");
      end
      increments.delete();
      increment_total = 0;
      send(base + 'hC6, 5, 1);
      send(base + 'h121, 11, 1);
      send(base + 'h400, 0, 0);
      settle();
      other = 0;
      foreach (increments[b])
        if (b != bin)
          other = 1;
      check(increments.exists(bin) && increments[bin] == 1 && !other,
            $sformatf("first single at a new step, round %0d: %0d increments of bin %05h, %0d in all", round,
                      increments.exists(bin) ? increments[bin] : 0, bin, increment_total));
    end
  endtask

  // flushes in quick succession: module 8 at T, n tokens each followed by a flush, then
  // module 0 at T + 1100, whose window holds T; the flushes part them
  task automatic case_flushes(input int n);
    board_restart();
    configure(1000, 512, 1, 1000, 0);
    run(1, $sformatf("%0d flushes", n));
    send(64'h0040_0000, 8, 1);
    for (int i = 1; i <= n; i++) begin
      send(64'h0040_0000 + 10 * i, 0, 0);
      send(64'h0040_0000 + 10 * i + 5, 0, 0, 1);
    end
    send(64'h0040_0000 + 100, 0, 0);
    send(64'h0040_0000 + 1100, 0, 1);
    send(64'h0040_0000 + 5000, 0, 0);
    settle();
    check(increment_total == 0, $sformatf("%0d flushes between the singles: %0d increments", n, increment_total));
  endtask

  // the same pairing across a stop and a start, with a run of no single in between or not
  task automatic case_restart(input bit middle_run);
    string name;
    name = middle_run ? "start, stop, start, stop, start" : "start, stop, start";
    board_restart();
    configure(1000, 512, 1, 1000, 0);
    run(1, name);
    send(64'h0040_0000, 8, 1);
    send(64'h0040_0000 + 10, 0, 0);
    run(0, name);
    settle();
    if (middle_run) begin
      run(1, name);
      send(64'h0040_0000 + 20, 0, 0);
      run(0, name);
      settle();
    end
    run(1, name);
    send(64'h0040_0000 + 100, 0, 0);
    send(64'h0040_0000 + 1100, 0, 1);
    send(64'h0040_0000 + 5000, 0, 0);
    settle();
    check(increment_total == 0, $sformatf("%s: %0d increments across the stop", name, increment_total));
  endtask

  // every ready output stays low while the sweep is in reset, with every valid input high
  task automatic held_reset(input bit board, input string name);
    int merged_seen, eth_seen, hist_seen, reg_seen;
    merged_seen = 0;
    eth_seen = 0;
    hist_seen = 0;
    reg_seen = 0;
    @(posedge clock);
    merged_item <= '0;
    merged_item.single <= 1;
    merged_item.stamp <= 32'h0080_0000;
    merged_valid <= 1;
    eth_request_valid <= 1;
    hist_data_valid <= 1;
    reg_valid <= 1;
    reg_write <= 0;
    reg_addr <= 20'h05008;
    reset <= 1;
    board_reset <= board;
    for (int i = 0; i < 8; i++) begin
      @(negedge clock);
      merged_seen += int'(merged_ready);
      eth_seen += int'(eth_request_ready);
      hist_seen += int'(hist_data_ready);
      reg_seen += int'(reg_ready);
    end
    @(posedge clock);
    merged_valid <= 0;
    eth_request_valid <= 0;
    hist_data_valid <= 0;
    reg_valid <= 0;
    reset <= 0;
    board_reset <= 0;
    check(merged_seen == 0, $sformatf("%s: merged_ready high in %0d of 8 reset cycles", name, merged_seen));
    check(eth_seen == 0, $sformatf("%s: eth_request_ready high in %0d of 8 reset cycles", name, eth_seen));
    check(hist_seen == 0, $sformatf("%s: hist_data_ready high in %0d of 8 reset cycles", name, hist_seen));
    check(reg_seen == 0, $sformatf("%s: reg_ready high in %0d of 8 reset cycles", name, reg_seen));
    repeat (20) @(posedge clock);
  endtask

  // counters after a core reset, the ignored writes among them
  task automatic case_counters_at_reset();
    logic [31:0] answer;
    board_restart();
    configure(1, 60, 2, 1, 0);
    run(1, "counters at a core reset");
    for (int i = 0; i < 6; i++)
      register(1, 20'h05000 + 20'(i % 6), 32'd3, answer);
    register(0, 20'h0500A, 0, answer);
    check(answer == 32'd6, $sformatf("counters at a core reset: 0x0500A reads %0d after six writes", answer));
    send(64'h0010_00C6, 5, 1);
    send(64'h0010_0121, 11, 1);
    send(64'h0010_0200, 0, 0, 1);
    send(64'h0010_0400, 0, 0);
    settle();
    register(0, 20'h0500B, 0, answer);
    check(answer != 0, "counters at a core reset: no single swept before the reset");
    core_reset();
    for (int address = 'h0500A; address <= 'h05014; address++) begin
      register(0, 20'(address), 0, answer);
      check(answer == 0, $sformatf("counters at a core reset: %05h reads %0d after the reset", address, answer));
    end
  endtask

  // settings widths and board reset values, 0x05000 to 0x05005
  localparam logic [31:0] SETTING_MASK [6] = '{32'h001F_FFFF, 32'h001F_FFFF, 32'h0000_0FFF, 32'hFFFF_FFFF,
                                               32'hFFFF_FFFF, 32'h0000_FFFF};
  localparam logic [31:0] SETTING_DEFAULT [6] = '{32'd0, 32'd32, 32'd64, 32'd1250, 32'd0, 32'd0};

  // a register access and a flush offered in the first cycle after a reset of `length` cycles,
  // with the sweep stopped and empty; `setting` 0 to 5 writes 0x05000 + setting, 6 reads 0x05008
  task automatic access_after_reset(input bit board, input int length, input int setting, input int round);
    string       name;
    logic [31:0] answer, previous, value;
    bit          write;
    int          flush_wait;
    write = setting < 6;
    if (write)
      name = $sformatf("write of %05h", 20'h05000 + 20'(setting));
    else
      name = "read of 05008";
    if (board)
      name = $sformatf("%0d-cycle board reset, %s in the first cycle after it", length, name);
    else
      name = $sformatf("%0d-cycle core reset, %s in the first cycle after it", length, name);

    previous = '0;
    value = '0;
    if (write) begin
      register(0, 20'h05000 + 20'(setting), 0, answer);
      previous = board ? SETTING_DEFAULT[setting] : answer;
      value = previous ^ (SETTING_MASK[setting] & (32'hCBB + 32'(round) * 32'h0101_0111));
    end

    // reset, then the accesses in the cycle after its last
    @(posedge clock);
    reset <= 1;
    board_reset <= board;
    repeat (length) @(posedge clock);
    reset <= 0;
    board_reset <= 0;
    reg_valid <= 1;
    reg_write <= write;
    reg_addr <= write ? 20'h05000 + 20'(setting) : 20'h05008;
    reg_wdata <= value;
    merged_item <= '0;
    merged_item.stamp <= 32'h0100_0000 + 32'(round);
    merged_flush <= 1;
    merged_valid <= 1;

    flush_wait = 0;
    while (1) begin
      @(negedge clock);
      if (merged_ready || flush_wait == 100)
        break;
      flush_wait++;
    end
    @(posedge clock);
    merged_valid <= 0;
    merged_flush <= 0;
    check(flush_wait == 0, $sformatf("%s: flush taken %0d cycles late", name, flush_wait));

    while (!reg_ready)
      @(posedge clock);
    answer = reg_rdata;
    reg_valid <= 0;
    if (!write)
      check(!answer[1], $sformatf("%s: status %h reads busy", name, answer));
    repeat (4) @(posedge clock);

    // the setting written, nothing ignored, the flush counted
    if (write) begin
      register(0, 20'h05000 + 20'(setting), 0, answer);
      check(answer == value, $sformatf("%s: reads %h, written %h, %h previous", name, answer, value, previous));
    end
    register(0, 20'h0500A, 0, answer);
    check(answer == 0, $sformatf("%s: 0x0500A reads %0d", name, answer));
    register(0, 20'h05014, 0, answer);
    check(answer == 1, $sformatf("%s: 0x05014 reads %0d flushes", name, answer));
    register(0, 20'h05008, 0, answer);
    check(answer[1:0] == 2'b00, $sformatf("%s: status %h afterwards", name, answer));
  endtask

  // every setting and the status, after core resets of several lengths and a board reset,
  // on a sweep that has run and stopped
  task automatic case_access_after_reset();
    int lengths [7] = '{1, 2, 3, 5, 12, 27, 40};
    int round = 0;
    board_restart();
    configure(1, 60, 2, 1, 0);
    run(1, "access after a reset");
    send(64'h0010_00C6, 5, 1);
    send(64'h0010_0121, 11, 1);
    send(64'h0010_0400, 0, 0);
    run(0, "access after a reset");
    settle();
    for (int setting = 0; setting <= 6; setting++) begin
      foreach (lengths[i]) begin
        access_after_reset(0, lengths[(i + setting) % 7], setting, round);
        round++;
      end
      access_after_reset(1, lengths[(3 * setting + 1) % 7], setting, round);
      round++;
    end
  endtask

  // an access offered from cycle `offset` of a core reset of `length` cycles, negative before
  // it, and held to the last cycle of the reset or, with `hold`, until answered. Outputs are
  // sampled at the falling edge, so each count belongs to the cycle that the unit saw.
  task automatic access_around_reset(input int length, input int offset, input bit hold, input bit write,
                                     input logic [19:0] address, input logic [31:0] data,
                                     output int ready_in_reset, output int answer_cycle);
    bit drop;
    drop = 0;
    ready_in_reset = 0;
    answer_cycle = -1;
    for (int cycle = offset < 0 ? offset : 0; cycle < length + 40; cycle++) begin
      @(posedge clock);
      reset <= cycle >= 0 && cycle < length;
      if (cycle == offset) begin
        reg_valid <= 1;
        reg_write <= write;
        reg_addr <= address;
        reg_wdata <= data;
      end
      if (drop || (!hold && cycle == length))
        reg_valid <= 0;
      @(negedge clock);
      if (reg_ready && cycle < length)
        ready_in_reset++;
      else if (reg_ready && answer_cycle < 0) begin
        answer_cycle = cycle;
        drop = 1;
      end
    end
    @(posedge clock);
    reg_valid <= 0;
    reset <= 0;
    repeat (2) @(posedge clock);
  endtask

  task automatic core_reset();
    @(posedge clock);
    reset <= 1;
    repeat (8) @(posedge clock);
    reset <= 0;
    repeat (2) @(posedge clock);
  endtask

  // 0 to 5 settings, 6 start, 7 analysis start, 8 level clear
  localparam logic [19:0] ACCESS_ADDRESS [9] = '{20'h05000, 20'h05001, 20'h05002, 20'h05003, 20'h05004,
                                                 20'h05005, 20'h05006, 20'h05007, 20'h05013};

  int access_latency [9] = '{default: -1};

  function automatic string reset_offset_name(input int length, input int offset);
    string place;
    if (offset < 0)
      place = "one cycle before";
    else if (offset == 0)
      place = "in the first cycle of";
    else
      place = "in the second cycle of";
    return $sformatf("%s a %0d-cycle core reset", place, length);
  endfunction

  // an access offered in a core reset and withdrawn at its end leaves no trace, and is taken
  // when offered again; held, it is taken in the first cycle after the reset and answered as
  // fast as out of reset. One offered in the cycle before the reset is taken there.
  task automatic access_in_reset(input int kind, input int length, input int offset, input bit hold, input int round);
    string       name, ending;
    logic [19:0] address;
    logic [31:0] answer, previous, value, status, half;
    int          ready_in_reset, answer_cycle;
    address = ACCESS_ADDRESS[kind];
    ending = "withdrawn at its end";
    if (hold)
      ending = "held";
    name = $sformatf("write of %05h %s, %s", address, reset_offset_name(length, offset), ending);

    // stopped and idle, no analysis, settings a start accepts
    core_reset();
    configure(1, 60, 2, 1, 0);
    previous = '0;
    if (kind < 6) begin
      register(0, address, 0, previous);
      value = previous ^ (SETTING_MASK[kind] & (32'h0A5C + 32'(round) * 32'h0103_0207));
    end else
      value = kind == 6 ? 32'd1 : '0;
    register(0, 20'h05008, 0, status);
    register(0, 20'h05007, 0, half);
    if (kind == 7)
      value = 32'(!half[0]);

    access_around_reset(length, offset, hold, 1, address, value, ready_in_reset, answer_cycle);
    check(ready_in_reset == 0, $sformatf("%s: reg_ready high in %0d reset cycles", name, ready_in_reset));

    // offered before the reset: taken there, and its answer lost
    if (offset < 0) begin
      check(answer_cycle < 0, $sformatf("%s: answered in cycle %0d after the reset", name, answer_cycle - length));
      if (kind < 6) begin
        register(0, address, 0, answer);
        check(answer == value, $sformatf("%s: reads %h, written %h, %h previous", name, answer, value, previous));
      end
      register(0, 20'h0500A, 0, answer);
      check(answer == 0, $sformatf("%s: 0x0500A reads %0d", name, answer));
      register(0, 20'h05008, 0, answer);
      check(!answer[0], $sformatf("%s: status %h", name, answer));
      return;
    end

    // withdrawn: nothing taken, then the same access offered again out of reset
    if (!hold) begin
      check(answer_cycle < 0, $sformatf("%s: answered in cycle %0d after the reset", name, answer_cycle - length));
      if (kind < 6) begin
        register(0, address, 0, answer);
        check(answer == previous, $sformatf("%s: reads %h after the reset, %h before, %h written", name, answer,
                                            previous, value));
      end
      register(0, 20'h05008, 0, answer);
      check(answer[0] == 0 && answer[3] == 0 && answer[6:4] == status[6:4],
            $sformatf("%s: status %h after the reset, %h before", name, answer, status));
      register(0, 20'h05007, 0, answer);
      check(answer == half, $sformatf("%s: 0x05007 reads %0d after the reset, %0d before", name, answer, half));
      register(0, 20'h0500A, 0, answer);
      check(answer == 0, $sformatf("%s: 0x0500A reads %0d after the reset", name, answer));

      access_around_reset(0, 0, 1, 1, address, value, ready_in_reset, answer_cycle);
      check(answer_cycle >= 0, $sformatf("%s: no answer when offered again", name));
      access_latency[kind] = answer_cycle;
    end else
      check(answer_cycle >= 0 && answer_cycle - length == access_latency[kind],
            $sformatf("%s: answered in cycle %0d after the reset, out of reset in cycle %0d", name,
                      answer_cycle - length, access_latency[kind]));

    // taken once
    if (kind < 6) begin
      register(0, address, 0, answer);
      check(answer == value, $sformatf("%s: reads %h when taken, written %h", name, answer, value));
    end
    register(0, 20'h05008, 0, answer);
    if (kind == 6)
      check(answer[0] && !answer[2], $sformatf("%s: status %h when the start is taken", name, answer));
    else if (kind == 7)
      check(!answer[0] && answer[3], $sformatf("%s: status %h when the analysis start is taken", name, answer));
    else
      check(!answer[0] && !answer[3], $sformatf("%s: status %h when taken", name, answer));
    register(0, 20'h05007, 0, answer);
    check(answer == (kind == 7 ? value : half),
          $sformatf("%s: 0x05007 reads %0d when taken, %0d before", name, answer, half));
    register(0, 20'h0500A, 0, answer);
    check(answer == 0, $sformatf("%s: 0x0500A reads %0d when taken", name, answer));
    if (kind == 6) begin
      run(0, name);
      settle();
    end
  endtask

  // the start's check is decided this many cycles after the start is taken
  localparam int START_DECIDE_CYCLES = 13;

  // a start taken before a core reset, with its check decided in the reset or after it. One
  // decided in the reset is refused; any start ends refused or running, and a sweep that reads
  // running sweeps the next singles.
  task automatic start_across_reset(input int length, input int offset, input int round);
    string       name;
    logic [31:0] answer, status;
    int          ready_in_reset, answer_cycle;
    longint      base;
    name = $sformatf("start %0d cycles before a %0d-cycle core reset", -offset, length);
    base = 64'h0100_0000 + longint'(round) * 64'h0002_0000;

    core_reset();
    configure(1, 60, 2, 1, 0);
    access_around_reset(length, offset, 0, 1, 20'h05006, 32'd1, ready_in_reset, answer_cycle);
    check(ready_in_reset == 0, $sformatf("%s: reg_ready high in %0d reset cycles", name, ready_in_reset));
    repeat (20) @(posedge clock);

    register(0, 20'h05008, 0, status);
    register(0, 20'h05006, 0, answer);
    check(answer[0] == status[0], $sformatf("%s: run bit %0d, status %h", name, answer[0], status));
    check(status[0] != status[2], $sformatf("%s: status %h, neither running nor refused", name, status));
    if (offset + START_DECIDE_CYCLES >= 0 && offset + START_DECIDE_CYCLES < length)
      check(status[2], $sformatf("%s: status %h, decided in the reset and not refused", name, status));
    if (status[0]) begin
      send(base + 'hC6, 5, 1);
      send(base + 'h121, 11, 1);
      send(base + 'h400, 0, 0);
      settle();
      register(0, 20'h0500B, 0, answer);
      check(answer == 2, $sformatf("%s: running, %0d of 2 singles swept", name, answer));
      run(0, name);
      settle();
    end
  endtask

  task automatic case_access_in_reset();
    int lengths [3] = '{1, 3, 16};
    int start_lengths [5] = '{1, 3, 12, 13, 40};
    int start_offsets [4] = '{-1, -6, -START_DECIDE_CYCLES, -START_DECIDE_CYCLES - 1};
    int round = 0;
    logic [31:0] answer;
    board_restart();

    // an analysis first, so that 0x05007 holds a half
    register(1, 20'h05007, 32'd1, answer);
    for (int kind = 0; kind < 9; kind++)
      foreach (lengths[i])
        for (int offset = -1; offset <= 1; offset++)
          for (int hold = 0; hold <= 1; hold++) begin
            if (offset >= lengths[i] || (offset < 0 && (hold || kind == 6)))
              continue;
            access_in_reset(kind, lengths[i], offset, 1'(hold), round);
            round++;
          end

    // starts whose check is decided before, at the start of, inside and after the reset
    foreach (start_lengths[i])
      foreach (start_offsets[j]) begin
        start_across_reset(start_lengths[i], start_offsets[j], round);
        round++;
      end
    core_reset();
  endtask

  initial begin
    repeat (20) @(posedge clock);
    reset <= 0;
    board_reset <= 0;
    repeat (5) @(posedge clock);

    case_first_at_new_step();
    for (int n = 1; n <= 4; n++)
      case_flushes(n);
    case_restart(0);
    case_restart(1);
    case_counters_at_reset();
    held_reset(0, "core reset");
    held_reset(1, "board reset");
    case_access_after_reset();
    case_access_in_reset();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

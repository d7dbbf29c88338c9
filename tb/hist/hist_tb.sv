`timescale 1ps/1ps
module hist_tb;
  import pet_pkg::*;
  import hist_pkg::*;
  import eth_pkg::*;

  localparam int BINS = 256;

  // clocks from the real PLLs, so the SRAM clock pins get the board's phase
  logic       reference_clock = 1'b0;
  wire        core_clock;
  wire        sram_clock;
  wire        sram_clock_shifted;
  wire [3:0]  pll_locked;

  always #4000 reference_clock = !reference_clock;

  clock_reset clocks (
    .ref_clock(reference_clock), .board_reset_n(1'b1), .eth_rx_clock(reference_clock), .reset_request(5'd0),
    .edge_clock_left(), .link_left_clock(), .edge_clock_right(), .link_right_clock(),
    .core_clock, .sram_clock, .sram_clock_shifted, .eth_tx_clock(), .eth_tx_clock_90(),
    .reset_link_left(), .reset_link_right(), .reset_core(), .reset_sram(), .reset_eth_tx(),
    .reset_eth_rx(), .board_reset_core(), .pll_locked
  );

  logic             board_reset_core = 1'b1;
  logic             reset_core = 1'b1;
  logic             reset_sram = 1'b1;

  logic             fence_issued = 1'b0;
  logic             fence_issued_parity = 1'b0;
  logic [18:0]      fence_issued_tag = '0;
  logic [7:0]       bank_valid;
  logic [7:0]       bank_ready;
  hist_cmd_t        bank_command [0:7];
  logic             pending_fence_valid;
  logic             pending_fence_parity;
  logic [18:0]      pending_fence_tag;
  logic             sram_in_reset;
  logic [47:0]      boundary_time = '0;
  logic             boundary_extended = 1'b0;
  logic             newer_exposed = 1'b0;
  logic             swap_ready;
  logic             current_half;
  logic             readout_request_valid = 1'b0;
  logic             readout_request_ready;
  readout_request_t readout_request;
  logic             readout_data_valid;
  logic             readout_data_ready;
  readout_word_t    readout_data;
  logic             readout_reset = 1'b0;
  logic             reg_valid = 1'b0;
  logic             reg_write = 1'b0;
  logic [19:0]      reg_addr = '0;
  logic [31:0]      reg_wdata = '0;
  logic             reg_ready;
  logic [31:0]      reg_rdata;
  access_t          port_access [2];
  logic [35:0]      port_read_data [2];
  logic             error_event;
  // every copy of the core reset follows the one reset of this testbench
  logic [RESET_COPIES-1:0] reset_copies;

  assign reset_copies = {RESET_COPIES{reset_core}};

  hist_unit #(.PAIRS(1)) dut (.*, .reset_core(reset_copies));

  // two SRAM devices behind their pins
  wire [18:0] sram_address [2];
  wire        sram_pin_clock [2];
  wire        sram_ce_n [2];
  wire        sram_we_n [2];
  wire        sram_oe_n [2];
  wire [35:0] sram_data_a;
  wire [35:0] sram_data_b;

  access_t access_a;
  access_t access_b;
  assign access_a = port_access[0];
  assign access_b = port_access[1];

  sram_interface interface_a (
    .clock(sram_clock), .clock_shifted(sram_clock_shifted), .reset(reset_sram),
    .access_valid(access_a.valid), .access_write(access_a.write),
    .access_address(access_a.address), .access_data(access_a.data),
    .read_data(port_read_data[0]),
    .sram_address(sram_address[0]), .sram_clock(sram_pin_clock[0]), .sram_ce_n(sram_ce_n[0]),
    .sram_we_n(sram_we_n[0]), .sram_oe_n(sram_oe_n[0]), .sram_data(sram_data_a)
  );

  sram_interface interface_b (
    .clock(sram_clock), .clock_shifted(sram_clock_shifted), .reset(reset_sram),
    .access_valid(access_b.valid), .access_write(access_b.write),
    .access_address(access_b.address), .access_data(access_b.data),
    .read_data(port_read_data[1]),
    .sram_address(sram_address[1]), .sram_clock(sram_pin_clock[1]), .sram_ce_n(sram_ce_n[1]),
    .sram_we_n(sram_we_n[1]), .sram_oe_n(sram_oe_n[1]), .sram_data(sram_data_b)
  );

  zbt_sram device_a (
    .clock(sram_pin_clock[0]), .ce_n(sram_ce_n[0]), .we_n(sram_we_n[0]), .oe_n(sram_oe_n[0]),
    .address(sram_address[0]), .data(sram_data_a)
  );

  zbt_sram device_b (
    .clock(sram_pin_clock[1]), .ce_n(sram_ce_n[1]), .we_n(sram_we_n[1]), .oe_n(sram_oe_n[1]),
    .address(sram_address[1]), .data(sram_data_b)
  );

  // every read that returns to a bank or the reader carries the word that the
  // device read for it: this checks the read latency against the pins and the model
  int          return_errors = 0;
  int          returns_checked = 0;
  logic [35:0] fetched_a [$];
  logic [35:0] fetched_b [$];

  int unsigned seen_a = 0;
  int unsigned seen_b = 0;

  task automatic check_return(input int p, input logic [35:0] word, input bit present,
                              input logic [35:0] expected_word);
    if (!present) begin
      return_errors++;
      if (return_errors <= 4)
        $display("FAIL at %0t ns: port %0d read returns before the device read it", $time / 1000, p);
    end else begin
      returns_checked++;
      if (word !== expected_word) begin
        return_errors++;
        if (return_errors <= 4)
          $display("FAIL at %0t ns: port %0d read returns %09x, device read %09x", $time / 1000, p,
                   word, expected_word);
      end
    end
  endtask

  always @(posedge sram_clock) begin
    bit          present;
    logic [35:0] word;
    while (seen_a != device_a.reads) begin
      fetched_a.push_back(device_a.read_history[seen_a % 16]);
      seen_a++;
    end
    while (seen_b != device_b.reads) begin
      fetched_b.push_back(device_b.read_history[seen_b % 16]);
      seen_b++;
    end
    if (reset_sram) begin
      fetched_a.delete();
      fetched_b.delete();
    end else begin
      if (dut.port[0].device.returning.valid) begin
        present = fetched_a.size() != 0;
        word = present ? fetched_a.pop_front() : 36'd0;
        check_return(0, dut.port[0].device.return_data, present, word);
      end
      if (dut.port[1].device.returning.valid) begin
        present = fetched_b.size() != 0;
        word = present ? fetched_b.pop_front() : 36'd0;
        check_return(1, dut.port[1].device.return_data, present, word);
      end
    end
  end

  // the data bus never turns within one cycle: a read and a write command at the pins
  // are always apart by an idle cycle
  int turnarounds = 0;
  bit last_command [2];
  bit last_we_n [2];

  always @(negedge sram_clock) begin
    for (int p = 0; p < 2; p++) begin
      if (!sram_ce_n[p] && last_command[p] && sram_we_n[p] != last_we_n[p]) begin
        turnarounds++;
        if (turnarounds <= 4)
          $display("FAIL at %0t ns: port %0d turns its data bus without an idle cycle", $time / 1000, p);
      end
      last_command[p] = !sram_ce_n[p];
      last_we_n[p] = sram_we_n[p];
    end
  end

  // an increment at the head of its queue never waits for a table entry, and the
  // write-back, the return entry and the free entry chosen a cycle ahead are those the
  // table holds in the write slot and the read slot
  int table_stalls = 0;
  int selection_errors = 0;

  for (genvar p = 0; p < 2; p++) begin : port_monitor
    for (genvar b = 0; b < 4; b++) begin : bank_monitor
      logic reset_before = 1'b1;

      always @(posedge sram_clock) begin
        if (dut.port[p].device.bank[b].unit.read_slot && !dut.port[p].device.bank[b].unit.reset && !reset_before
            && (dut.port[p].device.bank[b].unit.free_entry
                !== (!dut.port[p].device.bank[b].unit.entry_valid[0] || !dut.port[p].device.bank[b].unit.entry_valid[1]
                     || dut.port[p].device.bank[b].unit.leaving[0] || dut.port[p].device.bank[b].unit.leaving[1])
                || dut.port[p].device.bank[b].unit.free_index
                   !== (dut.port[p].device.bank[b].unit.entry_valid[0] && !dut.port[p].device.bank[b].unit.leaving[0])))
          selection_errors++;
        reset_before = dut.port[p].device.bank[b].unit.reset;
        if (dut.port[p].device.bank[b].unit.read_slot && dut.port[p].device.bank[b].unit.initialized
            && dut.port[p].device.bank[b].unit.head_increment && !dut.port[p].device.bank[b].unit.free_entry)
          table_stalls++;
        if (dut.port[p].device.bank[b].unit.write_slot && !reset_sram
            && (dut.port[p].device.bank[b].unit.write_ready !== dut.port[p].device.bank[b].unit.ready_now
                || (dut.port[p].device.bank[b].unit.ready_now
                    && (dut.port[p].device.bank[b].unit.write_index !== dut.port[p].device.bank[b].unit.index_now
                        || dut.port[p].device.bank[b].unit.write_value
                           !== dut.port[p].device.bank[b].unit.entry_value[
                                 dut.port[p].device.bank[b].unit.index_now]))))
          selection_errors++;
        if (dut.port[p].device.bank[b].unit.return_valid
            && (dut.port[p].device.bank[b].unit.return_index !== dut.port[p].device.bank[b].unit.return_index_now
                || dut.port[p].device.bank[b].unit.forward !== dut.port[p].device.bank[b].unit.forward_now
                || (dut.port[p].device.bank[b].unit.forward_now
                    && dut.port[p].device.bank[b].unit.forward_value
                       !== dut.port[p].device.bank[b].unit.entry_value[!dut.port[p].device.bank[b].unit.return_index_now])))
          selection_errors++;
      end
    end
  end

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t ns: %s", $time / 1000, message);
    end
  endtask

  // a wait that runs out leaves nothing useful to test after it
  task automatic check_fatal(input bit condition, input string message);
    check(condition, message);
    if (!condition) begin
      $display("%0d passed, %0d failed", passed, failed);
      $fatal(1, "hist_tb stopped");
    end
  endtask

  // sram_in_reset comes from a register; it must equal the or of the queues' own flags
  logic [7:0] queue_write_flushing;
  int         reset_flag_mismatches = 0;
  int         reset_flag_queue_cycles = 0;

  for (genvar k = 0; k < 8; k++) begin : queue_flag
    assign queue_write_flushing[k] = dut.queue[k].fifo.write_flushing;
  end

  // sampled just after the falling edge, so that a reset this testbench raises on that edge
  // is seen in its first cycle, where a reset copy out of step would show
  always @(negedge core_clock) begin
    #100;
    if (sram_in_reset !== (dut.sram_reset_core || |dut.queue_peer_reset || |queue_write_flushing)) begin
      if (reset_flag_mismatches < 5)
        $display("FAIL at %0t ns: sram_in_reset %b against its combinational form", $time / 1000, sram_in_reset);
      reset_flag_mismatches++;
    end
    if (|queue_write_flushing && !reset_core)
      reset_flag_queue_cycles++;
  end

  // estimator side: one command queue per bank, with the bin of each increment
  hist_cmd_t queue [8][0:1023];
  int        queue_bin [8][0:1023];
  int        queue_head [8];
  int        queue_tail [8];
  int        expected [2][BINS];
  int        received [BINS];
  bit        was_in_reset = 1'b0;

  initial
    for (int k = 0; k < 8; k++) begin
      queue_head[k] = 0;
      queue_tail[k] = 0;
    end

  always_comb
    for (int k = 0; k < 8; k++) begin
      bank_valid[k] = queue_head[k] != queue_tail[k];
      bank_command[k] = queue[k][queue_head[k] % 1024];
    end

  // increments are counted as the bank queue takes them; a reset of either side
  // loses the queued commands, and the open fence goes again before anything else
  always @(posedge core_clock) begin
    was_in_reset <= sram_in_reset || reset_core;
    for (int k = 0; k < 8; k++) begin
      if (bank_valid[k] && bank_ready[k]) begin
        hist_cmd_t taken;
        taken = bank_command[k];
        if (!taken.fence)
          expected[taken.parity][queue_bin[k][queue_head[k] % 1024]]++;
        queue_head[k] <= queue_head[k] + 1;
      end
      if (sram_in_reset || reset_core)
        queue_head[k] <= queue_tail[k];
      if (was_in_reset && !sram_in_reset && !reset_core && pending_fence_valid) begin
        queue[k][(queue_head[k] + 1023) % 1024] <= command_word(1'b1, pending_fence_parity, pending_fence_tag);
        queue_head[k] <= queue_head[k] - 1;
      end
    end
  end

  function automatic hist_cmd_t command_word(input logic fence, input logic parity, input logic [18:0] addr);
    hist_cmd_t word;
    word.fence = fence;
    word.parity = parity;
    word.addr = addr;
    return word;
  endfunction

  task automatic push(input int k, input hist_cmd_t command, input int bin);
    queue[k][queue_tail[k] % 1024] = command;
    queue_bin[k][queue_tail[k] % 1024] = bin;
    queue_tail[k] = queue_tail[k] + 1;
  endtask

  task automatic increment(input int bin);
    logic [19:0] g;
    g = {current_half, 19'(bin)};
    push(int'(bank_index(g)), command_word(1'b0, current_half, device_address(g)), bin);
  endtask

  function automatic bit queues_empty();
    for (int k = 0; k < 8; k++)
      if (queue_head[k] != queue_tail[k])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_queues_empty();
    int guard;
    guard = 0;
    while (!queues_empty() && guard < 100000) begin
      @(negedge core_clock);
      guard++;
    end
    check_fatal(queues_empty(), "bank queues drain");
  endtask

  logic readout_open;
  assign readout_open = dut.controller.control == 2'd2;

  task automatic wait_swap(input string what);
    int guard;
    guard = 0;
    while (!swap_ready && guard < 400000) begin
      @(negedge core_clock);
      guard++;
    end
    check_fatal(swap_ready, what);
  endtask

  task automatic wait_readout(input string what);
    int guard;
    guard = 0;
    while (!readout_open && guard < 200000) begin
      @(negedge core_clock);
      guard++;
    end
    check_fatal(readout_open, what);
  endtask

  // frame controller: wait until the next half is clear, then fence the current one
  int frame_number = 0;

  // every word of the cleared pair must be zero with its parity before the half is used again
  task automatic check_cleared(input bit half, input string name);
    int dirty;
    dirty = 0;
    for (int bin = 0; bin < 4096; bin++) begin
      logic [19:0] g;
      logic [2:0]  bank;
      logic [35:0] word;
      g = {half, 19'(bin)};
      bank = bank_index(g);
      word = bank[2] ? device_b.memory[device_address(g)] : device_a.memory[device_address(g)];
      if (word !== 36'd0)
        dirty++;
    end
    check(dirty == 0, $sformatf("%s: %0d words of half %0d not cleared", name, dirty, half));
  endtask

  task automatic close_frame(input bit extended);
    wait_swap("swap allowed");
    check_cleared(!current_half, $sformatf("before frame %0d", frame_number + 1));
    frame_number++;
    @(negedge core_clock);
    boundary_time = 48'h1000 + 48'(frame_number);
    boundary_extended = extended;
    fence_issued = 1'b1;
    fence_issued_parity = current_half;
    fence_issued_tag = 19'(frame_number);
    for (int k = 0; k < 8; k++)
      push(k, command_word(1'b1, current_half, 19'(frame_number)), 0);
    @(negedge core_clock);
    fence_issued = 1'b0;
  endtask

  // host: chunks of the old half and its acknowledge
  logic [3:0] host_tag = '0;
  int         stall_percent = 30;

  always @(negedge core_clock)
    readout_data_ready <= $urandom_range(99) >= stall_percent;

  task automatic receive(output readout_word_t word, output bit timed_out);
    int guard;
    guard = 0;
    timed_out = 1'b0;
    do begin
      @(posedge core_clock);
      guard++;
    end while (!(readout_data_valid && readout_data_ready) && guard < 20000);
    word = readout_data;
    timed_out = guard >= 20000;
  endtask

  task automatic request(input bit acknowledge, input bit half, input int first, input int count,
                         output logic [3:0] flags, inout int frame, output bit ok);
    readout_word_t word;
    bit            timed_out;
    ok = 1'b0;
    @(negedge core_clock);
    host_tag = host_tag + 4'd1;
    readout_request.acknowledge = acknowledge;
    readout_request.half = half;
    readout_request.tag = host_tag;
    readout_request.first = 19'(first);
    readout_request.count = 9'(count);
    readout_request.frame = 32'(frame);
    readout_request_valid = 1'b1;
    do @(posedge core_clock); while (!readout_request_ready);
    @(negedge core_clock);
    readout_request_valid = 1'b0;
    receive(word, timed_out);
    if (timed_out || word.kind != READOUT_HEADER || word.data[31:28] != host_tag) return;
    flags = word.data[27:24];
    receive(word, timed_out);
    if (timed_out || word.kind != READOUT_HEADER_MORE) return;
    frame = int'(word.data);
    receive(word, timed_out);
    if (timed_out || word.kind != READOUT_HEADER_MORE) return;
    if (!acknowledge && flags[FLAG_COMPLETE])
      for (int i = 0; i < count; i++) begin
        receive(word, timed_out);
        if (timed_out || word.kind != READOUT_BIN) return;
        received[first + i] = int'(word.data);
      end
    ok = 1'b1;
  endtask

  // read the whole old half and compare it with the counts sent, unless the frame is flagged
  task automatic read_frame(input bit expect_invalid, input string name);
    logic [3:0] flags;
    int         frame;
    bit         ok;
    bit         half;
    int         wrong;
    wait_readout({name, ": old half ready for readout"});
    half = !current_half;
    frame = 0;
    request(1'b0, half, 0, 100, flags, frame, ok);
    check(ok, {name, ": first chunk"});
    request(1'b0, half, 100, BINS - 100, flags, frame, ok);
    check(ok, {name, ": second chunk"});
    check(flags[FLAG_COMPLETE], {name, ": complete flag"});
    check(flags[FLAG_INVALID] == expect_invalid, $sformatf("%s: invalid flag %0d", name, flags[FLAG_INVALID]));
    check(frame == frame_number, $sformatf("%s: frame %0d", name, frame));
    if (!expect_invalid) begin
      wrong = 0;
      for (int g = 0; g < BINS; g++)
        if (received[g] != expected[half][g]) begin
          if (wrong < 4)
            $display("  %s: bin %0d count %0d expected %0d", name, g, received[g], expected[half][g]);
          wrong++;
        end
      check(wrong == 0, $sformatf("%s: %0d bins wrong", name, wrong));
    end
  endtask

  task automatic acknowledge_frame(input string name);
    logic [3:0] flags;
    int         frame;
    bit         ok;
    bit         half;
    half = !current_half;
    frame = frame_number;
    request(1'b1, half, 0, 0, flags, frame, ok);
    check(ok && flags[FLAG_RELEASED], {name, ": acknowledge released the half"});
    for (int g = 0; g < BINS; g++)
      expected[half][g] = 0;
  endtask

  // increments of one frame: a hot bin hit back to back, two bins of one bank in
  // alternation, and bins spread over every bank
  int hot_bin = 5;
  int other_bin = 0;

  task automatic traffic(input int rounds);
    for (int g = 0; g < BINS; g++)
      if (g != hot_bin && bank_index({1'b0, 19'(g)}) == bank_index({1'b0, 19'(hot_bin)}))
        other_bin = g;
    for (int r = 0; r < rounds; r++) begin
      for (int i = 0; i < 6; i++)
        increment(hot_bin);
      increment(other_bin);
      increment(hot_bin);
      increment(other_bin);
      increment(hot_bin);
      for (int i = 0; i < 12; i++)
        increment(int'($urandom_range(BINS - 1)));
      repeat ($urandom_range(40)) @(negedge core_clock);
    end
  endtask

  task automatic pulse_reset_sram(input int cycles);
    @(negedge sram_clock);
    reset_sram = 1'b1;
    repeat (cycles) @(negedge sram_clock);
    reset_sram = 1'b0;
  endtask

  task automatic pulse_reset_core(input int cycles);
    @(negedge core_clock);
    reset_core = 1'b1;
    repeat (cycles) @(negedge core_clock);
    reset_core = 1'b0;
  endtask

  task automatic sram_preload(input int bin, input logic [35:0] word);
    logic [19:0] g;
    logic [2:0]  bank;
    g = {current_half, 19'(bin)};
    bank = bank_index(g);
    if (bank[2])
      device_b.memory[device_address(g)] = word;
    else
      device_a.memory[device_address(g)] = word;
  endtask

  time clear_start;
  int  clear_cycles;

  initial begin
    readout_request = '0;
    for (int h = 0; h < 2; h++)
      for (int g = 0; g < BINS; g++)
        expected[h][g] = 0;

    // start-up clear
    wait (&pll_locked);
    repeat (20) @(negedge core_clock);
    board_reset_core = 1'b0;
    reset_core = 1'b0;
    @(negedge sram_clock);
    reset_sram = 1'b0;
    clear_start = $time;
    wait_swap("start-up clear of both halves");
    clear_cycles = int'(($time - clear_start) / 10000);
    check(!$isunknown({bank_ready, pending_fence_valid, sram_in_reset, swap_ready, current_half,
                       readout_request_ready, readout_data_valid, reg_ready, sram_ce_n[0], sram_we_n[0],
                       sram_oe_n[0], sram_ce_n[1], sram_we_n[1], sram_oe_n[1]}),
          "no unknown control output after the resets");
    // both halves of 2,048 words per device, one word per sram cycle when nothing else waits
    check(clear_cycles <= 2 * 2048 + 100, $sformatf("start-up clear took %0d sram cycles", clear_cycles));

    // frames without disturbance: half 0, half 1, then half 0 again after its clear
    for (int f = 0; f < 3; f++) begin
      traffic(12);
      wait_queues_empty();
      close_frame(1'b0);
      read_frame(1'b0, $sformatf("frame %0d", frame_number));
      acknowledge_frame($sformatf("frame %0d", frame_number));
    end

    // sram reset alone in mid-traffic
    traffic(4);
    fork
      traffic(6);
      begin repeat (60) @(negedge core_clock); pulse_reset_sram(12); end
    join
    // an increment in the first cycle after the reset ends
    increment(hot_bin);
    wait_queues_empty();
    close_frame(1'b0);
    read_frame(1'b1, "sram reset in traffic");
    acknowledge_frame("sram reset in traffic");

    // sram reset that flushes the fence from the queues: the fence goes again
    traffic(4);
    wait_queues_empty();
    close_frame(1'b0);
    repeat (2) @(negedge core_clock);
    pulse_reset_sram(6);
    read_frame(1'b1, "sram reset at the fence");
    acknowledge_frame("sram reset at the fence");

    // core reset alone in mid-traffic
    traffic(4);
    fork
      traffic(6);
      begin repeat (50) @(negedge core_clock); pulse_reset_core(8); end
    join
    increment(hot_bin);
    wait_queues_empty();
    close_frame(1'b0);
    read_frame(1'b1, "core reset in traffic");
    acknowledge_frame("core reset in traffic");

    // a clean frame after the resets, then resets during the clear that follows it
    traffic(8);
    wait_queues_empty();
    close_frame(1'b1);
    read_frame(1'b0, "frame after resets");
    acknowledge_frame("frame after resets");
    repeat (300) @(negedge core_clock);
    pulse_reset_core(8);

    traffic(8);
    wait_queues_empty();
    close_frame(1'b0);
    read_frame(1'b1, "frame with core reset during the previous clear");
    acknowledge_frame("frame with core reset during the previous clear");
    repeat (300) @(negedge core_clock);
    pulse_reset_sram(10);

    traffic(8);
    wait_queues_empty();
    close_frame(1'b0);
    read_frame(1'b1, "frame with sram reset during the previous clear");
    acknowledge_frame("frame with sram reset during the previous clear");

    // sram reset while the clear command crosses to the ports: the clear goes again
    pulse_reset_sram(4);
    traffic(8);
    wait_queues_empty();
    close_frame(1'b0);
    read_frame(1'b1, "frame with sram reset after the acknowledge");
    acknowledge_frame("frame with sram reset after the acknowledge");

    // the halves cleared across the resets start from zero

    traffic(8);
    wait_queues_empty();
    close_frame(1'b0);
    read_frame(1'b0, "clean frame after cleared halves");
    acknowledge_frame("clean frame after cleared halves");

    // Ethernet reset during a chunk: the chunk is dropped and the frame flagged
    traffic(4);
    wait_queues_empty();
    close_frame(1'b0);
    wait_readout("readout open for the ethernet reset");
    fork
      begin
        logic [3:0] flags;
        int frame;
        bit ok;
        frame = 0;
        request(1'b0, !current_half, 0, BINS, flags, frame, ok);
      end
      begin
        repeat (30) @(negedge core_clock);
        readout_reset = 1'b1;
        repeat (4) @(negedge core_clock);
        readout_reset = 1'b0;
      end
    join
    read_frame(1'b1, "ethernet reset during readout");
    acknowledge_frame("ethernet reset during readout");

    // saturation at 2^32 - 1 and a word with bad parity
    wait_swap("swap allowed before saturation");
    sram_preload(hot_bin, sram_word(32'hFFFF_FFFE));
    sram_preload(other_bin, {4'hF, 32'd7});
    expected[current_half][hot_bin] = 32'hFFFF_FFFE;
    expected[current_half][other_bin] = 7;
    for (int i = 0; i < 3; i++)
      increment(hot_bin);
    increment(other_bin);
    wait_queues_empty();
    expected[current_half][hot_bin] = 32'hFFFF_FFFF;
    close_frame(1'b0);
    read_frame(1'b0, "saturation");
    acknowledge_frame("saturation");
    check(dut.error_core[0] + dut.error_core[2] == 16'd1,
          $sformatf("one parity error counted, %0d", dut.error_core[0] + dut.error_core[2]));

    check(device_a.timing_violations == 0 && device_b.timing_violations == 0,
          $sformatf("setup and hold met at the SRAM pins, %0d violations",
                    device_a.timing_violations + device_b.timing_violations));
    check(return_errors == 0 && returns_checked > 0,
          $sformatf("every read returns the word that the device read, %0d of %0d wrong",
                    return_errors, returns_checked));
    check(device_a.coherence_reads == 0 && device_b.coherence_reads == 0,
          "no read of a word whose write data was still on its way");
    check(dut.controller.fence_violations == 0, "no fence against the swap state");
    check(selection_errors == 0, $sformatf("write-back, return and free entries chosen ahead match the table, %0d differ", selection_errors));
    check(table_stalls == 0, $sformatf("no increment waits for a table entry, %0d waited", table_stalls));
    check(turnarounds == 0, $sformatf("an idle cycle at every bus turnaround, %0d without", turnarounds));
    check(dut.error_core[1] == 0 && dut.error_core[3] == 0, "no increment behind a fence, no fence refused");

    check(reset_flag_mismatches == 0 && reset_flag_queue_cycles > 0,
          $sformatf("registered sram_in_reset equals its combinational form, %0d cycles differ, %0d cycles of queue flush",
                    reset_flag_mismatches, reset_flag_queue_cycles));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "hist_tb failed");
    $finish;
  end

  initial begin
    #60ms;
    $display("FAIL: time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "hist_tb timed out");
  end

endmodule

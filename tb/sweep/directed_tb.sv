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
  logic [47:0]      boundary_coarse = '0;
  logic             fence_issued, boundary_passed, overflow;
  logic [7:0]       bank_valid;
  hist_cmd_t        bank_command [0:7];
  logic             eth_request_valid = 0;
  logic             eth_request_ready, eth_data_valid;
  readout_request_t eth_request = '0;
  logic             hist_request_valid;
  logic             hist_request_ready;
  readout_request_t hist_request;
  logic             hist_data_valid;
  logic             hist_data_ready;
  readout_word_t    hist_data;
  logic             reg_valid = 0, reg_write = 0, reg_ready;
  logic [19:0]      reg_addr;
  logic [31:0]      reg_wdata, reg_rdata;

  sweep #(.NFOV_MAX(3)) dut (
    .clock, .reset, .board_reset, .merged_valid, .merged_ready, .merged_item, .merged_flush,
    .frame_bus, .boundary_coarse, .frame_tag(19'd3), .pending_fence_valid(1'b0), .pending_fence_parity(1'b0),
    .pending_fence_tag('0), .sram_in_reset(1'b0), .fence_issued, .boundary_passed, .overflow,
    .bank_valid, .bank_ready(8'hFF), .bank_command,
    .eth_request_valid, .eth_request_ready, .eth_request, .eth_data_valid,
    .eth_data_ready(1'b1), .hist_request_valid, .hist_request_ready, .hist_request,
    .hist_data_valid, .hist_data_ready, .hist_data, .offsets_in_effect('{default: '0}),
    .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_ready, .reg_rdata
  );

  initial begin
    frame_bus = '0;
    frame_bus.older.nfov = 3'd3;
    frame_bus.newer.nfov = 3'd3;
  end

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      if (failed < 40) $display("- FAIL %s", message);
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

  task automatic send(input longint time_fine, input int module_id, input bit single, input bit flush = 0);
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

  task automatic wait_idle(input string label);
    logic [31:0] answer;
    int          reads = 0;
    repeat (20) @(posedge clock);
    do begin
      register(0, 20'h05008, 0, answer);
      reads++;
    end while (answer[1] && reads < 1000);
    check(!answer[1], {label, ": the sweep goes idle"});
  endtask

  task automatic settings(input int start_delay, input int step, input int count, input int dwell);
    logic [31:0] answer;
    register(1, 20'h05006, 32'd0, answer);
    wait_idle("stop");
    register(1, 20'h05000, 32'(start_delay), answer);
    register(1, 20'h05001, 32'(step), answer);
    register(1, 20'h05002, 32'(count), answer);
    register(1, 20'h05003, 32'(dwell), answer);
    register(1, 20'h05004, 32'd0, answer);
    register(1, 20'h05005, 32'd0, answer);
    register(1, 20'h05006, 32'd1, answer);
    register(0, 20'h05008, 0, answer);
    check(answer[0], $sformatf("sweep runs at start %0d step %0d count %0d dwell %0d", start_delay, step, count,
                               dwell));
  endtask

  // increments as the engine hands them to the bank queues
  int increment_bins [$];

  always @(posedge clock)
    if (dut.engine.increment_valid && dut.engine.increment_ready)
      increment_bins.push_back(int'(dut.engine.increment_bin));

  // histogram readout: header, frame number, end boundary and bins, acted on at the falling edge
  bit          responder_on = 0;
  int unsigned histogram_bins [int];
  logic [47:0] header_end;

  initial begin
    readout_request_t held;
    hist_request_ready = 0;
    hist_data_valid = 0;
    hist_data = '0;
    forever begin
      @(negedge clock);
      if (!responder_on) continue;
      hist_request_ready = 1;
      if (hist_request_valid && hist_request_ready) begin
        held = hist_request;
        @(negedge clock);
        hist_request_ready = 0;
        for (int w = 0; w < 3 + int'(held.count); w++) begin
          hist_data_valid = 1;
          case (w)
            0: hist_data = '{READOUT_HEADER, {held.tag, 4'b0001, 8'd0, header_end[47:32]}};
            1: hist_data = '{READOUT_HEADER_MORE, 32'd11};
            2: hist_data = '{READOUT_HEADER_MORE, header_end[31:0]};
            default: hist_data = '{READOUT_BIN, histogram_bins[int'(held.first) + w - 3]};
          endcase
          while (!hist_data_ready) @(negedge clock);
          @(negedge clock);
        end
        hist_data_valid = 0;
        hist_request_ready = 1;
      end
    end
  end

  task automatic commit(input bit into, input logic [47:0] boundary);
    boundary_coarse <= boundary;
    frame_bus.parity_before <= !into;
    frame_bus.armed <= 1;
    repeat (5) @(posedge clock);
    frame_bus.armed <= 0;
    frame_bus.parity_before <= into;
    repeat (5) @(posedge clock);
  endtask

  task automatic analyse(input bit half, input string label);
    logic [31:0] answer;
    int          reads = 0;
    int          valid = 0;
    register(1, 20'h05007, 32'(half), answer);
    do begin
      register(0, 20'h05008, 0, answer);
      reads++;
    end while (answer[3] && reads < 1000000);
    check(!answer[3] && answer[6:4] == 3'd1, $sformatf("%s: analysis done with result 1, status %h", label, answer));
    for (int p = 0; p < 56; p++) begin
      register(0, 20'h05100 + 20'(p), 0, answer);
      valid += int'(answer[31]);
    end
    check(valid == 56, $sformatf("%s: %0d of 56 peaks valid", label, valid));
  endtask

  // peak, count and delta words, module words and the analysis registers
  function automatic bit result_word(int address);
    return (address >= 'h5100 && address < 'h5280) || (address >= 'h5300 && address < 'h5360)
           || address == 'h5007 || address == 'h5008 || address == 'h5009 || address == 'h5017;
  endfunction

  logic [31:0] power_up [int];

  task automatic read_results(output logic [31:0] words [int]);
    logic [31:0] answer;
    words.delete();
    for (int address = 'h5007; address < 'h5360; address++)
      if (result_word(address)) begin
        register(0, 20'(address), 0, answer);
        words[address] = answer;
      end
  endtask

  task automatic board_reset_check(input string label);
    logic [31:0] words [int];
    int          differ = 0;
    @(posedge clock);
    reset <= 1;
    board_reset <= 1;
    repeat (180) @(posedge clock);
    reset <= 0;
    board_reset <= 0;
    repeat (5) @(posedge clock);
    read_results(words);
    foreach (power_up[address])
      if (words[address] != power_up[address]) begin
        differ++;
        if (differ <= 6)
          $display("  %s: register %h reads %h after the board reset, %h at power-up", label, address,
                   words[address], power_up[address]);
      end
    check(differ == 0, $sformatf("%s: %0d result words differ from power-up after the board reset", label, differ));
  endtask

  initial begin
    logic [31:0] answer;
    longint      base;
    int          bin;
    int          mismatches;

    repeat (20) @(posedge clock);
    reset <= 0; board_reset <= 0;
    repeat (5) @(posedge clock);
    read_results(power_up);

    // no ready of the sweep is high in a core reset, with every input offered
    merged_item <= '0;
    merged_item.single <= 1;
    merged_valid <= 1;
    eth_request_valid <= 1;
    hist_request_ready = 1;
    hist_data_valid = 1;
    @(posedge clock);
    reset <= 1;
    for (int c = 0; c < 8; c++) begin
      @(negedge clock);
      check(!merged_ready, $sformatf("merged_ready low in reset cycle %0d", c));
      check(!eth_request_ready, $sformatf("eth_request_ready low in reset cycle %0d", c));
      check(!hist_data_ready, $sformatf("hist_data_ready low in reset cycle %0d", c));
      check(!hist_request_valid, $sformatf("no readout request passed on in reset cycle %0d", c));
    end
    @(posedge clock);
    reset <= 0;
    merged_valid <= 0;
    eth_request_valid <= 0;
    hist_request_ready = 0;
    hist_data_valid = 0;
    repeat (10) @(posedge clock);

    // every counter clears on a core reset
    settings(0, 32, 8, 1250);
    for (int i = 0; i < 6; i++)
      register(1, 20'h05000 + 20'(i), 32'd5, answer);
    register(0, 20'h0500A, 0, answer);
    check(answer == 32'd6, $sformatf("six settings writes while running ignored and counted, %0d", answer));
    base = 64'h20_0000;
    send(base, 0, 1);
    send(base + 5, 8, 1);
    send(base + 40000, 3, 0, 1);
    send(base + 50000, 3, 0);
    repeat (50) @(posedge clock);
    register(0, 20'h0500B, 0, answer);
    check(answer != 0, "singles swept before the core reset");
    @(posedge clock);
    reset <= 1;
    repeat (8) @(posedge clock);
    reset <= 0;
    repeat (5) @(posedge clock);
    for (int address = 'h500A; address <= 'h5014; address++) begin
      register(0, 20'(address), 0, answer);
      check(answer == 0, $sformatf("counter %h reads %0d after a core reset", address, answer));
    end

    // the first single of a new step after the line was read to its end: one pair per round
    settings(1, 60, 2, 1);
    increment_bins.delete();
    bin = {1'b0, pair_index(4'd11, 4'd5), !first_is_i(4'd11, 4'd5), 11'd1};
    for (int round = 0; round < 8; round++) begin
      base = 64'h100_0000 + longint'(round) * 64'h1_0000;
      send(base + 'hC6, 5, 1);
      repeat (300) @(posedge clock);
      send(base + 'h121, 11, 1);
      repeat (300) @(posedge clock);
      send(base + 'h400, 0, 0);
      repeat (300) @(posedge clock);
    end
    check(increment_bins.size() == 8, $sformatf("8 rounds, %0d increments", increment_bins.size()));
    mismatches = 0;
    foreach (increment_bins[i])
      mismatches += int'(increment_bins[i] != bin);
    check(mismatches == 0, $sformatf("%0d increments outside bin %h", mismatches, bin));
    for (int address = 'h500F; address <= 'h5011; address++) begin
      register(0, 20'(address), 0, answer);
      check(answer == 0, $sformatf("loss counter %h reads %0d", address, answer));
    end

    // no pair across flushes, whatever their number
    settings(1000, 512, 1, 1000);
    for (int n = 1; n <= 4; n++) begin
      increment_bins.delete();
      base = 64'h200_0000 + longint'(n) * 64'h10_0000;
      send(base, 8, 1);
      for (int f = 0; f < n; f++) begin
        send(base + 10, 0, 0);
        send(base + 20, 0, 0, 1);
      end
      send(base + 100, 0, 0);
      send(base + 1100, 0, 1);
      send(base + 3000, 0, 0);
      repeat (200) @(posedge clock);
      check(increment_bins.size() == 0, $sformatf("%0d flushes between the singles, %0d increments", n,
                                                  increment_bins.size()));
    end

    // nor across a start, a run without singles and another start
    increment_bins.delete();
    base = 64'h400_0000;
    send(base, 8, 1);
    send(base + 50, 0, 0);
    register(1, 20'h05006, 32'd0, answer);
    wait_idle("first run");
    register(1, 20'h05006, 32'd1, answer);
    register(1, 20'h05006, 32'd0, answer);
    wait_idle("empty run");
    register(1, 20'h05006, 32'd1, answer);
    send(base + 100, 0, 0);
    send(base + 1100, 0, 1);
    send(base + 3000, 0, 0);
    repeat (200) @(posedge clock);
    check(increment_bins.size() == 0, $sformatf("start, empty run and start between the singles, %0d increments",
                                                increment_bins.size()));

    // peak words return to power-up at the board reset, after an even and an odd number of analyses
    settings(0, 32, 8, 1250);
    for (int p = 0; p < 56; p++)
      for (int s = 0; s < 2; s++)
        for (int k = 0; k < 8; k++)
          histogram_bins[(p << 12) | (s << 11) | k] = (s == 1 && k == p % 8) ? 200 : 10;
    header_end = 48'd1_250_000;
    responder_on = 1;
    commit(1'b1, 48'd1_000_000);
    commit(1'b0, 48'd1_250_000);
    analyse(1'b1, "first analysis");
    analyse(1'b1, "second analysis");
    board_reset_check("two analyses");
    settings(0, 32, 8, 1250);
    commit(1'b1, 48'd1_000_000);
    commit(1'b0, 48'd1_250_000);
    analyse(1'b1, "third analysis");
    board_reset_check("one analysis");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

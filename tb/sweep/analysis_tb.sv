module analysis_tb;
  import pet_pkg::*;
  import eth_pkg::*;

  logic clock = 0;
  logic reset = 1;
  logic board_reset = 1;
  always #5 clock = !clock;

  logic             merged_valid = 0;
  logic             merged_ready;
  merged_item_t     merged_item = '0;
  frame_bus_t       frame_bus;
  logic [47:0]      boundary_coarse = '0;
  logic             pending_fence_valid = 0;
  logic             pending_fence_parity = 0;
  logic [18:0]      pending_fence_tag = '0;
  logic             fence_issued, boundary_passed, overflow;
  logic [7:0]       bank_valid;
  logic [7:0]       bank_ready = 8'hFF;
  hist_cmd_t        bank_command [0:7];
  logic             eth_request_ready, eth_data_valid;
  readout_request_t eth_request = '0;
  logic             hist_request_valid;
  logic             hist_request_ready;
  readout_request_t hist_request;
  logic             hist_data_valid;
  logic             hist_data_ready;
  readout_word_t    hist_data;
  logic [15:0]      offsets [16];
  logic             reg_valid = 0, reg_write = 0, reg_ready;
  logic [19:0]      reg_addr;
  logic [31:0]      reg_wdata, reg_rdata;

  sweep #(.NFOV_MAX(5)) dut (
    .clock, .reset, .board_reset, .merged_valid, .merged_ready, .merged_item, .merged_flush(1'b0),
    .frame_bus, .boundary_coarse, .frame_tag(19'd9), .pending_fence_valid, .pending_fence_parity,
    .pending_fence_tag, .sram_in_reset(1'b0), .fence_issued, .boundary_passed, .overflow,
    .bank_valid, .bank_ready, .bank_command,
    .eth_request_valid(1'b0), .eth_request_ready, .eth_request, .eth_data_valid,
    .eth_data_ready(1'b1), .hist_request_valid, .hist_request_ready, .hist_request,
    .hist_data_valid, .hist_data_ready, .hist_data, .offsets_in_effect(offsets),
    .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_ready, .reg_rdata
  );

  initial begin
    frame_bus = '0;
    frame_bus.older.nfov = 3'd5;
    frame_bus.newer.nfov = 3'd5;
    for (int m = 0; m < 16; m++)
      offsets[m] = '0;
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

  // the significance compare loads the square of its next trial from two squares registered
  // during the multiply; it must equal the square taken from that cycle's trial
  int squares_loaded = 0;

  always @(posedge clock)
    if (dut.analysis.state.name() == "COMPARE" && !dut.analysis.multiply_busy
        && dut.analysis.multiply_settled && dut.analysis.trial_bit != 3'd0) begin
      automatic logic [3:0] next_trial = dut.analysis.observed_next | (4'd1 << (dut.analysis.trial_bit - 3'd1));
      squares_loaded++;
      check(dut.analysis.trial_square == 8'(next_trial * next_trial),
            $sformatf("trial square %0d, next trial %0d", dut.analysis.trial_square, next_trial));
    end

  task automatic register(input bit write, input logic [19:0] address, input logic [31:0] data,
                          output logic [31:0] answer);
    @(posedge clock);
    reg_valid <= 1; reg_write <= write; reg_addr <= address; reg_wdata <= data;
    do @(posedge clock); while (!reg_ready);
    answer = reg_rdata;
    reg_valid <= 0;
    @(posedge clock);
  endtask

  // histogram readout: header, frame number, end boundary, then the bins, with stalls
  int unsigned histogram_bins [int];
  bit          header_invalid, header_extended;
  logic [47:0] header_end;
  logic [18:0] header_frame;
  int          requests = 0;

  // the model acts on the falling edge, where every handshake signal is settled
  initial begin
    readout_request_t held;
    int               address;
    hist_request_ready = 1;
    hist_data_valid = 0;
    hist_data = '0;
    forever begin
      @(negedge clock);
      if (hist_request_valid && hist_request_ready) begin
        held = hist_request;
        requests++;
        @(negedge clock);
        hist_request_ready = 0;
        repeat ($urandom_range(0, 3)) @(negedge clock);
        for (int w = 0; w < 3 + int'(held.count); w++) begin
          while ($urandom_range(0, 3) == 0) begin
            hist_data_valid = 0;
            @(negedge clock);
          end
          hist_data_valid = 1;
          case (w)
            0: hist_data = '{READOUT_HEADER, {held.tag, 1'b0, header_extended, header_invalid, 1'b1,
                                              8'd0, header_end[47:32]}};
            1: hist_data = '{READOUT_HEADER_MORE, {13'd0, header_frame}};
            2: hist_data = '{READOUT_HEADER_MORE, header_end[31:0]};
            default: begin
              address = int'(held.first) + w - 3;
              hist_data = '{READOUT_BIN, histogram_bins.exists(address) ? histogram_bins[address] : 0};
            end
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

  // one line of the case file
  typedef struct {
    string       name;
    longint      settings [5];
    longint      rewrite [5];
    bit          rewrite_valid;
    int          significance, reference, reset_after;
    longint      frame_start, frame_end;
    int          invalid, extended, frame_number, run;
    int          offsets [16];
    int          changes [$][2];
    int          expect_address [$];
    int unsigned expect_value [$];
  } case_t;

  function automatic bit read_case(input int file, ref case_t c);
    string keyword;
    int    a, b, k, value;
    c.changes.delete();
    c.expect_address.delete();
    c.expect_value.delete();
    c.rewrite_valid = 0;
    histogram_bins.delete();
    if ($fscanf(file, " %s", keyword) != 1 || keyword != "case" || $fgets(c.name, file) == 0)
      return 0;
    c.name = c.name.substr(1, c.name.len() - 2);
    forever begin
      if ($fscanf(file, " %s", keyword) != 1) begin
        $display("- FAIL case file ends inside case %s", c.name);
        failed++;
        return 0;
      end
      case (keyword)
        "settings": void'($fscanf(file, " %d %d %d %d %d", c.settings[0], c.settings[1], c.settings[2],
                                  c.settings[3], c.settings[4]));
        "rewrite": begin
          void'($fscanf(file, " %d %d %d %d %d", c.rewrite[0], c.rewrite[1], c.rewrite[2], c.rewrite[3],
                        c.rewrite[4]));
          c.rewrite_valid = 1;
        end
        "analysis": void'($fscanf(file, " %d %d %d", c.significance, c.reference, c.reset_after));
        "frame": void'($fscanf(file, " %d %d %d %d %d %d", c.frame_start, c.frame_end, c.invalid,
                               c.extended, c.frame_number, c.run));
        "offsets": for (int m = 0; m < 16; m++) void'($fscanf(file, " %d", c.offsets[m]));
        "change": begin
          void'($fscanf(file, " %d %d", a, value));
          c.changes.push_back('{a, value});
        end
        "bin": begin
          void'($fscanf(file, " %d %d %d %d", a, b, k, value));
          histogram_bins[(a << 12) | (b << 11) | k] = value;
        end
        "expect": begin
          void'($fscanf(file, " %h %h", a, value));
          c.expect_address.push_back(a);
          c.expect_value.push_back(value);
        end
        "end": return 1;
        default: begin
          $display("- FAIL unparsed word %s in case %s", keyword, c.name);
          failed++;
          return 0;
        end
      endcase
    end
  endfunction

  task automatic write_settings(input longint settings [5]);
    logic [31:0] answer;
    register(1, 20'h05000, 32'(settings[0]), answer);
    register(1, 20'h05001, 32'(settings[1]), answer);
    register(1, 20'h05002, 32'(settings[2]), answer);
    register(1, 20'h05003, 32'(settings[3]), answer);
    register(1, 20'h05004, 32'(settings[4]), answer);
    register(1, 20'h05005, 32'(settings[4] >> 32), answer);
  endtask

  task automatic run_case(ref case_t c, input bit analysed_half, input bit lose = 0);
    logic [31:0] answer;
    int          cycles;

    register(1, 20'h05006, 32'd0, answer);
    write_settings(c.settings);
    if (c.run != 2) begin
      register(1, 20'h05006, 32'd1, answer);
      register(0, 20'h05008, 0, answer);
      check(answer[0] && !answer[2], {c.name, ": sweep runs after its start"});
    end

    // frame in the analysed half, with its offset changes and a stop and start
    for (int m = 0; m < 16; m++)
      offsets[m] <= 16'(c.offsets[m]);
    repeat (3) @(posedge clock);
    commit(analysed_half, 48'(c.frame_start));
    foreach (c.changes[i]) begin
      offsets[c.changes[i][0]] <= 16'(c.changes[i][1]);
      @(posedge clock);
    end
    if (c.run == 1) begin
      register(1, 20'h05006, 32'd0, answer);
      register(1, 20'h05006, 32'd1, answer);
    end

    // singles of one time wait in the live queue for a later item, so 520 of them overflow it
    if (lose) begin
      for (int i = 0; i < 520; i++) begin
        merged_item.single <= 1;
        merged_item.module_id <= 4'(i);
        merged_item.stamp <= 32'd5000000;
        merged_valid <= 1;
        do @(posedge clock); while (!merged_ready);
      end
      merged_item.single <= 0;
      merged_item.stamp <= 32'd5000100;
      do @(posedge clock); while (!merged_ready);
      merged_valid <= 0;
      repeat (20) @(posedge clock);
    end
    commit(!analysed_half, 48'(c.frame_end));
    if (c.rewrite_valid) begin
      register(1, 20'h05006, 32'd0, answer);
      write_settings(c.rewrite);
    end

    header_invalid = c.invalid != 0;
    header_extended = c.extended != 0;
    header_end = 48'(c.frame_end);
    header_frame = 19'(c.frame_number);
    register(1, 20'h05015, 32'(c.significance), answer);
    register(1, 20'h05016, 32'(c.reference), answer);
    register(1, 20'h05007, 32'(analysed_half), answer);

    if (c.reset_after != 0) begin
      repeat (c.reset_after) @(posedge clock);
      register(0, 20'h05008, 0, answer);
      check(answer[3], {c.name, ": analysis still running when the reset comes"});
      reset <= 1;
      repeat (4) @(posedge clock);
      reset <= 0;
      repeat (4) @(posedge clock);
    end
    cycles = 0;
    do begin
      register(0, 20'h05008, 0, answer);
      cycles++;
    end while (answer[3] && cycles < 200000);
    check(!answer[3], {c.name, ": analysis ends"});

    foreach (c.expect_address[i]) begin
      logic [31:0] mask;
      mask = (c.expect_address[i] == 'h5008) ? 32'hFFFF_FFF0 : 32'hFFFF_FFFF;
      register(0, 20'(c.expect_address[i]), 0, answer);
      check((answer & mask) == (c.expect_value[i] & mask),
            $sformatf("%s: register %h reads %h, expected %h", c.name, c.expect_address[i], answer,
                      c.expect_value[i]));
    end
  endtask

  // peak, peak count and delta of every pair
  task automatic read_peaks(output logic [31:0] words [3][128]);
    logic [31:0] answer;
    for (int w = 0; w < 3; w++)
      for (int p = 0; p < 128; p++) begin
        register(0, 20'h05100 + 20'h80 * 20'(w) + 20'(p), 0, answer);
        words[w][p] = answer;
      end
  endtask

  initial begin
    logic [31:0] answer;
    string       path;
    int          file;
    int          index;
    case_t       c;
    case_t       clean;
    case_t       clean_expected;
    int unsigned clean_bins [int];
    logic [31:0] power_up [3][128];
    logic [31:0] peaks [3][128];
    int          valid_peaks;

    if (!$value$plusargs("cases=%s", path)) path = "analysis_cases.txt";
    repeat (20) @(posedge clock);
    reset <= 0; board_reset <= 0;
    repeat (5) @(posedge clock);
    read_peaks(power_up);

    // settings writes while running and while busy are ignored and counted
    register(1, 20'h05006, 32'd1, answer);
    register(1, 20'h05001, 32'd7, answer);
    register(0, 20'h05001, 0, answer);
    check(answer == 32'd32, "step kept while running");
    merged_item.single <= 1;
    merged_item.module_id <= 4'd3;
    merged_item.stamp <= 32'd100000;
    merged_valid <= 1;
    do @(posedge clock); while (!merged_ready);
    merged_valid <= 0;
    register(1, 20'h05006, 32'd0, answer);
    register(0, 20'h05008, 0, answer);
    check(answer[1:0] == 2'b10, $sformatf("busy after a stop with a single left, status %h", answer));
    register(1, 20'h05001, 32'd7, answer);
    register(0, 20'h05001, 0, answer);
    check(answer == 32'd32, "step kept while busy");
    register(0, 20'h0500A, 0, answer);
    check(answer == 32'd2, $sformatf("ignored writes counted, %0d", answer));
    merged_item.single <= 0;
    merged_item.stamp <= 32'd200000;
    merged_valid <= 1;
    do @(posedge clock); while (!merged_ready);
    merged_valid <= 0;
    for (int i = 0; i < 100; i++) begin
      register(0, 20'h05008, 0, answer);
      if (!answer[1]) break;
    end
    check(answer[1] == 1'b0, "idle once the single is swept");
    register(1, 20'h05001, 32'd64, answer);
    register(0, 20'h05001, 0, answer);
    check(answer == 32'd64, "step taken while stopped and idle");

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("- FAIL cannot open %s", path);
      $finish;
    end
    index = 0;
    while (read_case(file, c)) begin
      if (index == 0) begin
        clean = c;
        clean_expected = c;
        clean_bins = histogram_bins;
      end
      run_case(c, 1'(index));
      $display("case %0d %s: %0d passed, %0d failed so far", index, c.name, passed, failed);
      index++;
    end
    check(index >= 10, $sformatf("%0d cases read", index));

    // the clean case again with singles lost while its half is open: result 4, flag invalid
    clean.expect_address.delete();
    clean.expect_value.delete();
    histogram_bins = clean_bins;
    run_case(clean, 1'(index), 1);
    register(0, 20'h0500F, 0, answer);
    check(answer != 0, "singles dropped by the full live queue");
    register(0, 20'h05008, 0, answer);
    check(answer[6:4] == 3'd4 && answer[8], $sformatf("half with a sweep loss flagged invalid, status %h", answer));
    register(0, 20'h05312, 0, answer);
    check(answer == 32'd6, $sformatf("module status 6 after the loss, reads %0d", answer));

    // a core reset with a fence in a bank queue sends the pending fence again
    bank_ready <= '0;
    pending_fence_valid <= 1;
    pending_fence_parity <= 1;
    pending_fence_tag <= 19'd9;
    @(posedge clock);
    reset <= 1;
    repeat (4) @(posedge clock);
    reset <= 0;
    repeat (10) @(posedge clock);
    for (int b = 0; b < 8; b++)
      check(bank_valid[b] && bank_command[b] == {1'b1, 1'b1, 19'd9},
            $sformatf("bank %0d holds the pending fence after a core reset", b));
    bank_ready <= 8'hFF;
    repeat (10) @(posedge clock);

    // the clean case once more, then a board reset: every peak word back at its power-up value
    histogram_bins = clean_bins;
    run_case(clean_expected, 1'(index + 1));
    read_peaks(peaks);
    valid_peaks = 0;
    for (int p = 0; p < 128; p++)
      valid_peaks += int'(peaks[0][p][31]);
    check(valid_peaks > 0, "board reset: no valid peak before the reset");
    @(posedge clock);
    board_reset <= 1;
    reset <= 1;
    repeat (8) @(posedge clock);
    board_reset <= 0;
    reset <= 0;
    repeat (5) @(posedge clock);
    read_peaks(peaks);
    for (int w = 0; w < 3; w++)
      for (int p = 0; p < 128; p++)
        check(peaks[w][p] == power_up[w][p] && !peaks[0][p][31],
              $sformatf("board reset: %05h reads %h after %0d valid peaks, %h at power-up", 'h05100 + 'h80 * w + p,
                        peaks[w][p], valid_peaks, power_up[w][p]));

    check(squares_loaded > 0, "no significance compare loaded a square");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

module sweep_tb;
  import pet_pkg::*;
  import eth_pkg::*;

  logic clock = 0;
  logic reset = 1;
  logic board_reset = 1;
  always #5 clock = !clock;

  logic             merged_valid = 0;
  logic             merged_ready;
  merged_item_t     merged_item;
  logic             merged_flush = 0;
  frame_bus_t       frame_bus;
  logic             fence_issued, boundary_passed, overflow;
  logic [7:0]       bank_valid;
  hist_cmd_t        bank_command [0:7];
  logic             eth_request_ready, eth_data_valid;
  readout_request_t eth_request;
  logic             hist_request_valid;
  readout_request_t hist_request;
  logic             hist_data_ready;
  readout_word_t    hist_data;
  logic             reg_valid = 0, reg_write = 0, reg_ready;
  logic [19:0]      reg_addr;
  logic [31:0]      reg_wdata, reg_rdata;

  sweep #(.NFOV_MAX(3)) dut (
    .clock, .reset, .board_reset, .merged_valid, .merged_ready, .merged_item, .merged_flush,
    .frame_bus, .boundary_coarse('0), .frame_tag('0), .pending_fence_valid(1'b0), .pending_fence_parity(1'b0),
    .pending_fence_tag('0), .sram_in_reset(1'b0), .fence_issued, .boundary_passed, .overflow,
    .bank_valid, .bank_ready(8'hFF), .bank_command,
    .eth_request_valid(1'b0), .eth_request_ready, .eth_request, .eth_data_valid,
    .eth_data_ready(1'b1), .hist_request_valid, .hist_request_ready(1'b0), .hist_request,
    .hist_data_valid(1'b0), .hist_data_ready, .hist_data,
    .offsets_in_effect('{default: '0}),
    .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_ready, .reg_rdata
  );

  initial begin
    frame_bus = '0;
    frame_bus.older.nfov = 3'd3;
    frame_bus.newer.nfov = 3'd3;
    eth_request = '0;
    hist_data = '0;
  end

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      if (failed < 20 || message.substr(0, 2) == "no ") $display("- FAIL %s", message);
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

  // singles of the stream
  typedef struct {
    longint time_fine;
    int     module_id;
  } single_t;

  single_t singles [$];
  int      expected [int];
  int      seen [int];
  int      increments_seen = 0;
  int      bank_commands = 0;

  always @(posedge clock) begin
    if (dut.engine.increment_valid && dut.engine.increment_ready) begin
      seen[dut.engine.increment_bin] = seen.exists(dut.engine.increment_bin)
                                       ? seen[dut.engine.increment_bin] + 1 : 1;
      increments_seen++;
    end
    for (int b = 0; b < 8; b++)
      if (bank_valid[b] && !bank_command[b].fence)
        bank_commands++;
  end

  function automatic bit accepted_pair(int i, int j, int nfov);
    int d = (j - i + 16) % 16;
    return d >= 8 - nfov && d <= 8 + nfov;
  endfunction

  function automatic int pair_of(int i, int j);
    return int'(pair_index(4'(i), 4'(j)));
  endfunction

  longint sweep_start, sweep_step, sweep_count, sweep_dwell, sweep_origin;

  task automatic reference();
    foreach (singles[a]) begin
      longint coarse = singles[a].time_fine >>> 8;
      longint k, delay;
      if (coarse < sweep_origin) continue;
      k = ((coarse - sweep_origin) / sweep_dwell) % sweep_count;
      delay = sweep_start + k * sweep_step;
      foreach (singles[d]) begin
        longint gap = singles[a].time_fine - singles[d].time_fine - delay;
        if (gap < 0 || gap >= sweep_step) continue;
        if (!accepted_pair(singles[a].module_id, singles[d].module_id, 3)) continue;
        begin
          int sign = first_is_i(4'(singles[a].module_id), 4'(singles[d].module_id)) ? 0 : 1;
          int bin = (pair_of(singles[a].module_id, singles[d].module_id) << 12) | (sign << 11) | int'(k);
          expected[bin] = expected.exists(bin) ? expected[bin] + 1 : 1;
        end
      end
    end
  endtask

  task automatic send(input longint time_fine, input int module_id, input bit single);
    merged_item = '0;
    merged_item.single = single;
    merged_item.module_id = 4'(module_id);
    merged_item.stamp = 32'(time_fine);
    merged_item.coarse_hi = 24'(time_fine >>> 32);
    merged_valid <= 1;
    do @(posedge clock); while (!merged_ready);
    merged_valid <= 0;
    if (single) singles.push_back('{time_fine, module_id});
  endtask

  initial begin
    logic [31:0] answer;
    int seed;
    int items;
    longint t;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    sweep_start = $urandom_range(0, 64);
    sweep_step = 32 << $urandom_range(0, 4);
    sweep_count = $urandom_range(1, 24);
    sweep_dwell = $urandom_range(1250, 2500);
    sweep_origin = $urandom_range(0, 200);
    items = 3000;

    repeat (20) @(posedge clock);
    reset <= 0; board_reset <= 0;
    repeat (5) @(posedge clock);
    register(1, 20'h05000, 32'(sweep_start), answer);
    register(1, 20'h05001, 32'(sweep_step), answer);
    register(1, 20'h05002, 32'(sweep_count), answer);
    register(1, 20'h05003, 32'(sweep_dwell), answer);
    register(1, 20'h05004, 32'(sweep_origin), answer);
    register(1, 20'h05006, 32'd1, answer);
    register(0, 20'h05008, 0, answer);
    check(answer[0] == 1'b1, "sweep runs after its start");

    // a settings write during the sweep is ignored and counted
    register(1, 20'h05001, 32'd7, answer);
    register(0, 20'h05001, 0, answer);
    check(answer == 32'(sweep_step), "step kept while running");
    register(0, 20'h0500A, 0, answer);
    check(answer == 1, "ignored write counted");

    t = 1000;
    for (int i = 0; i < items; i++) begin
      // about 64 M singles/s (one per 488 fine units), with equal stamps and long gaps
      case ($urandom_range(0, 199))
        0, 1, 2, 3, 4, 5, 6, 7, 8, 9: t += 0;
        10: t += $urandom_range(20000, 400000);
        // now and then a gap of several dwells, so that the step is found by division past count
        11: t += ($urandom_range(0, 4) == 0) ? longint'($urandom_range(2, 9)) * sweep_dwell * 256 : 0;
        default: t += $urandom_range(1, 900);
      endcase
      send(t, $urandom_range(0, 15), $urandom_range(0, 9) != 0);
      // the stream goes no faster than data time, one core cycle being 356 fine units
      repeat ($urandom_range(0, 1)) @(posedge clock);
    end
    send(t + 100000, 0, 0);
    repeat (200) @(posedge clock);
    do begin
      register(0, 20'h05008, 0, answer);
    end while (answer[1]);

    reference();
    foreach (expected[bin])
      check(seen.exists(bin) && seen[bin] == expected[bin],
            $sformatf("bin %h expected %0d seen %0d", bin, expected[bin], seen.exists(bin) ? seen[bin] : 0));
    foreach (seen[bin])
      check(expected.exists(bin), $sformatf("bin %h not expected, seen %0d", bin, seen[bin]));
    register(0, 20'h0500F, 0, answer);
    check(answer == 0, $sformatf("no single dropped, %0d dropped", answer));
    check(bank_commands == increments_seen, $sformatf("bank commands %0d, increments %0d", bank_commands, increments_seen));
    register(0, 20'h05010, 0, answer);
    check(answer == 0, "no window overflow");
    register(0, 20'h05011, 0, answer);
    check(answer == 0, "no line shortfall");
    $display("settings start %0d step %0d count %0d dwell %0d origin %0d, %0d singles, %0d increments, %0d bins",
             sweep_start, sweep_step, sweep_count, sweep_dwell, sweep_origin, singles.size(),
             increments_seen, expected.size());
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

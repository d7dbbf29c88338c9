module analysis_tb;
  import pet_pkg::*;
  import eth_pkg::*;

  localparam int PAIRS = 56;

  logic clock = 0;
  logic reset = 1;
  logic board_reset = 1;
  always #5 clock = !clock;

  logic             merged_ready;
  merged_item_t     merged_item;
  frame_bus_t       frame_bus;
  logic             fence_issued, boundary_passed, overflow;
  logic [7:0]       bank_valid;
  hist_cmd_t        bank_command [0:7];
  logic             eth_request_valid = 0, eth_request_ready, eth_data_valid, eth_data_ready = 0;
  readout_request_t eth_request;
  logic             hist_request_valid, hist_request_ready, hist_data_valid = 0, hist_data_ready;
  readout_request_t hist_request;
  readout_word_t    hist_data;
  logic             offset_write = 0;
  logic [19:0]      offset_address;
  logic [31:0]      offset_wdata;
  logic             reg_valid = 0, reg_write = 0, reg_ready;
  logic [19:0]      reg_addr;
  logic [31:0]      reg_wdata, reg_rdata;

  sweep #(.NFOV_MAX(3)) dut (
    .clock, .reset, .board_reset, .merged_valid(1'b0), .merged_ready, .merged_item, .merged_flush(1'b0),
    .frame_bus, .frame_tag('0), .pending_fence_valid(1'b0), .pending_fence_parity(1'b0),
    .pending_fence_tag('0), .sram_in_reset(1'b0), .fence_issued, .boundary_passed, .overflow,
    .bank_valid, .bank_ready(8'hFF), .bank_command,
    .eth_request_valid, .eth_request_ready, .eth_request, .eth_data_valid, .eth_data_ready,
    .hist_request_valid, .hist_request_ready, .hist_request, .hist_data_valid, .hist_data_ready,
    .hist_data, .offset_write, .offset_address, .offset_wdata,
    .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_ready, .reg_rdata
  );

  initial begin
    merged_item = '0;
    frame_bus = '0;
    eth_request = '0;
  end

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  always @(posedge clock) begin
    cycle++;
    if (cycle == 20_000_000) $fatal(1, "time-out after %0d cycles, %0d passed, %0d failed", cycle, passed, failed);
  end

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      if (failed < 30) $display("- FAIL %s", message);
    end
  endtask

  // the testbench samples at the falling edge and drives just after the rising edge
  task automatic after_edge();
    @(posedge clock);
    #1;
  endtask

  // a write to a conditioning offset register, as the sweep sees it on the bus
  task automatic write_offset(input int module_id, input int value);
    offset_write = 1; offset_address = 20'h02000 + 20'(16 * module_id); offset_wdata = 32'(value);
    after_edge();
    offset_write = 0;
    after_edge();
  endtask

  task automatic register(input bit write, input logic [19:0] address, input logic [31:0] data,
                          output logic [31:0] answer);
    bit ready;
    reg_valid = 1; reg_write = write; reg_addr = address; reg_wdata = data;
    do begin
      @(negedge clock);
      ready = reg_ready;
      answer = reg_rdata;
      after_edge();
    end while (!ready);
    reg_valid = 0;
    after_edge();
  endtask

  // case file: settings, offsets, then per half its counts and the expected words
  typedef struct {
    longint valid, sign, step, count, delta;
  } peak_t;

  typedef struct {
    longint offset, status, delay, x, used;
  } solved_t;

  int       start_delay, step, count;
  int       offsets [16];
  logic [31:0] counts [int];
  peak_t    peaks [2][PAIRS];
  solved_t  modules [2][16];
  int       converged [2];
  int       sweeps [2];

  function automatic int bin_key(int half, int pair, int sign, int k);
    return (half << 20) | (pair << 12) | (sign << 11) | k;
  endfunction

  task automatic load(input string path);
    int file, n, pair, sign, k;
    longint value;
    longint v [5];
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "case file %s missing", path);
    n = $fscanf(file, "%d %d %d", start_delay, step, count);
    for (int m = 0; m < 16; m++) n = $fscanf(file, "%d", offsets[m]);
    for (int h = 0; h < 2; h++) begin
      int entries;
      n = $fscanf(file, "%d", entries);
      for (int i = 0; i < entries; i++) begin
        n = $fscanf(file, "%d %d %d %d", pair, sign, k, value);
        counts[bin_key(h, pair, sign, k)] = value[31:0];
      end
      for (int p = 0; p < PAIRS; p++) begin
        n = $fscanf(file, "%d %d %d %d %d", v[0], v[1], v[2], v[3], v[4]);
        peaks[h][p] = '{v[0], v[1], v[2], v[3], v[4]};
      end
      for (int m = 0; m < 16; m++) begin
        n = $fscanf(file, "%d %d %d %d %d", v[0], v[1], v[2], v[3], v[4]);
        modules[h][m] = '{v[0], v[1], v[2], v[3], v[4]};
      end
      n = $fscanf(file, "%d %d", converged[h], sweeps[h]);
      if (n != 2) $fatal(1, "case file %s cut short", path);
    end
    $fclose(file);
  endtask

  // histogram readout: three header words, then the counts of a complete half
  logic        complete [2] = '{1, 1};
  int          frames [2] = '{301, 302};
  logic        model_busy = 0;
  int          discard_at = -1;
  int          discards = 0;
  int          stall_percent = 30;
  int          sweep_pair = -1;
  int          sweep_requests = 0;
  int          eth_served = 0;
  int          last_bins_cycle = 0;

  assign hist_request_ready = !model_busy && !reset;

  initial begin
    readout_request_t held;
    int words;
    bit taken;
    bit sweep_owned;
    forever begin
      @(negedge clock);
      taken = hist_request_valid && hist_request_ready;
      sweep_owned = dut.arbiter.pick;
      held = hist_request;
      after_edge();
      if (taken) begin
        model_busy = 1;
        if (held.acknowledge && complete[held.half]) complete[held.half] = 0;
        if (sweep_owned) begin
          sweep_pair = int'(held.first[18:12]);
          sweep_requests++;
        end
        words = 3 + ((complete[held.half] && !held.acknowledge) ? int'(held.count) : 0);
        for (int i = 0; i < words && !reset; i++) begin
          if (i >= 3 && discard_at == sweep_requests && sweep_owned && i == 3 + int'(held.count) / 2) begin
            // an Ethernet reset drops the rest of the chunk
            discard_at = -1;
            discards++;
            break;
          end
          hist_data_valid = 1;
          if (i == 0) hist_data = '{READOUT_HEADER, {held.tag, 3'd0, complete[held.half], 24'd0}};
          else if (i == 1) hist_data = '{READOUT_HEADER_MORE, 32'(frames[held.half])};
          else if (i == 2) hist_data = '{READOUT_HEADER_MORE, 32'h1234};
          else begin
            int key;
            key = bin_key(held.half, int'(held.first[18:12]), int'(held.first[11]),
                              int'(held.first[10:0]) + i - 3);
            hist_data = '{READOUT_BIN, counts.exists(key) ? counts[key] : 32'd0};
          end
          do begin
            @(negedge clock);
            taken = hist_data_ready || reset;
            after_edge();
          end while (!taken);
          hist_data_valid = 0;
          if (sweep_owned) last_bins_cycle = cycle;
          while ($urandom_range(0, 99) < stall_percent && !reset) after_edge();
        end
        hist_data_valid = 0;
        model_busy = 0;
      end
    end
  end

  // Ethernet readouts of its own, checked word by word
  bit eth_enable = 0;
  bit eth_acknowledge = 0;
  int eth_words_wrong = 0;

  initial begin
    forever begin
      after_edge();
      if (eth_enable && !reset && $urandom_range(0, 99) == 0) begin
        readout_request_t request;
        int expected;
        bit taken;
        request = '0;
        request.acknowledge = eth_acknowledge;
        request.half = eth_acknowledge ? 1'b1 : 1'($urandom_range(0, 1));
        request.tag = 4'(9 + $urandom_range(0, 6));
        request.first = {7'($urandom_range(0, PAIRS - 1)), 1'($urandom_range(0, 1)), 11'($urandom_range(0, count - 1))};
        request.count = 9'($urandom_range(1, 40));
        eth_acknowledge = 0;
        eth_request = request;
        eth_request_valid = 1;
        do begin
          @(negedge clock);
          taken = eth_request_ready;
          after_edge();
        end while (!taken);
        eth_request_valid = 0;
        expected = 3 + ((complete[request.half] && !request.acknowledge) ? int'(request.count) : 0);
        for (int i = 0; i < expected && !reset; ) begin
          bit word;
          readout_word_t data;
          eth_data_ready = $urandom_range(0, 3) != 0;
          @(negedge clock);
          word = eth_data_valid && eth_data_ready;
          data = hist_data;
          after_edge();
          if (word) begin
            if (i == 0) begin
              if (data.kind != READOUT_HEADER || data.data[31:28] != request.tag) eth_words_wrong++;
            end else if (i >= 3) begin
              int key;
              key = bin_key(request.half, int'(request.first[18:12]), int'(request.first[11]),
                                int'(request.first[10:0]) + i - 3);
              if (data.kind != READOUT_BIN || data.data != (counts.exists(key) ? counts[key] : 32'd0))
                eth_words_wrong++;
            end
            i++;
          end
        end
        eth_data_ready = 0;
        if (!reset) eth_served++;
      end
    end
  end

  // status polls are dense enough to time the solve to within a few cycles
  task automatic wait_analysis(output logic [31:0] status, output int solve_cycles);
    int polls = 0;
    do begin
      register(0, 20'h05008, 0, status);
      polls++;
    end while (status[3] && polls < 2_000_000);
    solve_cycles = cycle - last_bins_cycle;
    check(!status[3], "analysis ends");
  endtask

  // every peak and solved word of the half, or of the old half for pairs after the cut
  task automatic check_words(input int half, input int old_half, input int cut_pair, input bit solved_new,
                             input string label);
    logic [31:0] answer;
    int h;
    for (int p = 0; p < 64; p++) begin
      h = (p < cut_pair) ? half : old_half;
      if (p == cut_pair) begin
        register(0, 20'h05100 + 20'(p), 0, answer);
        check(answer == {peaks[half][p].valid[0], 19'd0, peaks[half][p].sign[0], peaks[half][p].step[10:0]}
              || answer == {peaks[old_half][p].valid[0], 19'd0, peaks[old_half][p].sign[0], peaks[old_half][p].step[10:0]},
              $sformatf("%s: peak of the pair at the cut %0d, read %h", label, p, answer));
        continue;
      end
      register(0, 20'h05100 + 20'(p), 0, answer);
      if (p >= PAIRS) begin
        check(answer == 0, $sformatf("%s: unused peak %0d reads %h", label, p, answer));
        register(0, 20'h05180 + 20'(p), 0, answer);
        check(answer == 0, $sformatf("%s: unused count %0d reads %h", label, p, answer));
        continue;
      end
      check(answer == {peaks[h][p].valid[0], 19'd0, peaks[h][p].sign[0], peaks[h][p].step[10:0]},
            $sformatf("%s: peak of pair %0d read %h, expected valid %0d sign %0d step %0d", label, p, answer,
                      peaks[h][p].valid, peaks[h][p].sign, peaks[h][p].step));
      register(0, 20'h05180 + 20'(p), 0, answer);
      check(answer == 32'(peaks[h][p].count),
            $sformatf("%s: count of pair %0d read %0d, expected %0d", label, p, answer, peaks[h][p].count));
      register(0, 20'h05200 + 20'(p), 0, answer);
      check(answer == 32'(peaks[h][p].delta),
            $sformatf("%s: delta of pair %0d read %0d, expected %0d", label, p, $signed(answer), peaks[h][p].delta));
    end
    h = solved_new ? half : old_half;
    for (int m = 0; m < 16; m++) begin
      register(0, 20'h05300 + 20'(m), 0, answer);
      check(answer == 32'(modules[h][m].offset),
            $sformatf("%s: solved offset of module %0d read %0d, expected %0d", label, m, $signed(answer), modules[h][m].offset));
      register(0, 20'h05310 + 20'(m), 0, answer);
      check(answer == 32'(modules[h][m].status),
            $sformatf("%s: status of module %0d read %0d, expected %0d", label, m, answer, modules[h][m].status));
      register(0, 20'h05320 + 20'(m), 0, answer);
      check(answer == 32'(modules[h][m].delay),
            $sformatf("%s: delay of module %0d read %0d, expected %0d", label, m, $signed(answer), modules[h][m].delay));
      register(0, 20'h05330 + 20'(m), 0, answer);
      check(answer == modules[h][m].x[31:0],
            $sformatf("%s: x low of module %0d read %h, expected %h", label, m, answer, modules[h][m].x[31:0]));
      register(0, 20'h05340 + 20'(m), 0, answer);
      check(answer == 32'($signed(modules[h][m].x[35:32])),
            $sformatf("%s: x high of module %0d read %h", label, m, answer));
      register(0, 20'h05350 + 20'(m), 0, answer);
      check(answer == 32'(modules[h][m].used),
            $sformatf("%s: offset copy of module %0d read %0d, expected %0d", label, m, $signed(answer), modules[h][m].used));
    end
  endtask

  task automatic full_analysis(input int half, input string label);
    logic [31:0] status;
    logic [31:0] ignored_before;
    logic [31:0] answer;
    int start_cycle, cycles, solve_cycles;
    register(0, 20'h0500A, 0, ignored_before);
    register(1, 20'h05007, 32'(half), answer);
    start_cycle = cycle;
    // a second analyse write while busy is ignored and counted
    register(1, 20'h05007, 32'(!half), answer);
    register(0, 20'h0500A, 0, answer);
    check(answer == ignored_before + 1, $sformatf("%s: analyse write while analysing counted", label));
    wait_analysis(status, solve_cycles);
    cycles = cycle - start_cycle;
    check(status[5:4] == 2'd1, $sformatf("%s: result %0d, expected 1", label, status[5:4]));
    check(status[6] == 1'(converged[half]), $sformatf("%s: converged %0d, expected %0d", label, status[6], converged[half]));
    check(int'(status[26:16]) == sweeps[half], $sformatf("%s: %0d sweeps, expected %0d", label, status[26:16], sweeps[half]));
    register(0, 20'h05007, 0, answer);
    check(answer == 32'(half), $sformatf("%s: analysed half", label));
    register(0, 20'h05009, 0, answer);
    check(answer == 32'(frames[half]), $sformatf("%s: frame %0d, expected %0d", label, answer, frames[half]));
    check_words(half, half, 64, 1, label);
    $display("%s: %0d cycles, of which the solve took %0d for %0d sweeps", label, cycles,
             solve_cycles, status[26:16]);
  endtask

  initial begin
    logic [31:0] answer;
    logic [31:0] status;
    string path, scenario;
    int seed;
    int polls;
    if (!$value$plusargs("case=%s", path)) $fatal(1, "no +case");
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "full";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    load(path);

    repeat (20) after_edge();
    reset = 0; board_reset = 0;
    repeat (5) after_edge();
    for (int m = 0; m < 16; m++)
      write_offset(m, offsets[m]);
    register(1, 20'h05000, 32'(start_delay), answer);
    register(1, 20'h05001, 32'(step), answer);
    register(1, 20'h05002, 32'(count), answer);

    eth_enable = 1;
    discard_at = 7;
    full_analysis(0, {scenario, " half 0"});
    check(discards == 1, "a chunk of the analysis was cut short and sent again");

    case (scenario)
      "full": full_analysis(1, {scenario, " half 1"});

      "reset": begin
        write_offset(3, offsets[3] + 1000);
        register(1, 20'h05007, 32'd1, answer);
        wait (sweep_pair == 20);
        repeat ($urandom_range(0, 300)) after_edge();
        reset = 1;
        repeat (3) after_edge();
        reset = 0;
        // a status read in the first cycle after the reset
        register(0, 20'h05008, 0, status);
        check(!status[3] && status[5:4] == 2'd3, $sformatf("reset: result %0d, expected 3", status[5:4]));
        check_words(1, 0, sweep_pair, 0, "reset cut");
        write_offset(3, offsets[3]);
        full_analysis(1, "after reset half 1");
      end

      "acknowledge": begin
        write_offset(3, offsets[3] - 1000);
        register(1, 20'h05007, 32'd1, answer);
        wait (sweep_pair == 30);
        eth_acknowledge = 1;
        wait_analysis(status, polls);
        check(status[5:4] == 2'd2, $sformatf("acknowledge: result %0d, expected 2", status[5:4]));
        check(!complete[1], "acknowledge taken");
        check_words(1, 0, sweep_pair, 0, "acknowledge cut");
        register(1, 20'h05007, 32'd1, answer);
        wait_analysis(status, polls);
        check(status[5:4] == 2'd2, $sformatf("not ready: result %0d, expected 2", status[5:4]));
      end

      default: $fatal(1, "unknown scenario %s", scenario);
    endcase

    eth_enable = 0;
    repeat (2000) after_edge();
    check(eth_served > 10, $sformatf("Ethernet readouts served during analyses: %0d", eth_served));
    check(eth_words_wrong == 0, $sformatf("%0d Ethernet words wrong", eth_words_wrong));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

`timescale 1ps/1ps

module tb_listmode;
  import pet_pkg::*;
  import listmode_pkg::*;

  localparam int CORE_HALF_PS = 5556;
  localparam int EDGE_HALF_PS = 2000;

  logic core_clock = 1'b0;
  logic edge_clock = 1'b0;
  logic lane_clock;
  logic reset_core = 1'b1;
  logic reset_lane = 1'b1;

  always #(CORE_HALF_PS) core_clock = ~core_clock;
  always #(EDGE_HALF_PS) edge_clock = ~edge_clock;

  CLKDIVF #(.DIV("2.0")) divider (.CLKI(edge_clock), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(lane_clock));

  logic             prompt_valid;
  prompt_t          prompt;
  logic             passed_valid;
  logic [47:0]      passed_coarse;
  logic             reg_valid;
  logic             reg_write;
  logic [19:0]      reg_address;
  logic [31:0]      reg_wdata;
  logic             reg_ready;
  logic [31:0]      reg_rdata;
  logic [LANES-1:0] lane_pins;

  listmode_output dut (
    .core_clock, .reset_core, .lane_clock, .edge_clock, .reset_lane,
    .prompt_valid, .prompt, .passed_valid, .passed_coarse,
    .reg_valid, .reg_write, .reg_address, .reg_wdata, .reg_ready, .reg_rdata,
    .lane_pins);

  listmode_receiver #(.LANES(LANES)) receiver (.lane_pins);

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

  // the second of two closes in one cycle waits in pending; it must never meet a third,
  // and the descriptor queue is sized by reservation, so a write never finds it full
  always @(posedge core_clock)
    if (!reset_core) begin
      if (dut.framer.pending_valid && dut.framer.close_before) begin
        $display("framer: close while a packet descriptor is pending");
        errors++;
      end
      if (dut.framer.packet_write && !dut.framer.packet_queue.write_ready) begin
        $display("framer: packet descriptor written into a full queue");
        errors++;
      end
    end

  // the shared read port of the lane crossing loads a lane's output register only when it is
  // empty or being taken, and the framer never writes a lane that is not ready
  always @(posedge lane_clock)
    if (!reset_lane && dut.crossing.fetched
        && dut.crossing.read_valid[dut.crossing.fetched_lane]
        && !dut.crossing.read_ready[dut.crossing.fetched_lane]) begin
      $display("lane crossing: word loaded over an untaken word on lane %0d", dut.crossing.fetched_lane);
      errors++;
    end

  always @(posedge core_clock)
    if (|(dut.lane_valid & ~dut.lane_ready) && dut.framer.lane_accept) begin
      $display("framer: lane word taken without ready");
      errors++;
    end

  // resets last at least the specification's 16 cycles of their own clock
  int core_reset_cycles = 0;
  int lane_reset_cycles = 0;

  always @(posedge core_clock)
    if (reset_core) core_reset_cycles++;
    else begin
      if (core_reset_cycles != 0 && core_reset_cycles < 16) begin
        $display("testbench: core reset of %0d cycles", core_reset_cycles);
        errors++;
      end
      core_reset_cycles = 0;
    end

  always @(posedge lane_clock)
    if (reset_lane) lane_reset_cycles++;
    else begin
      if (lane_reset_cycles != 0 && lane_reset_cycles < 16) begin
        $display("testbench: lane reset of %0d cycles", lane_reset_cycles);
        errors++;
      end
      lane_reset_cycles = 0;
    end

  // A Gray pointer sampled by the other clock may change by more than one bit only while the
  // sampling side holds its synchronizer stopped, at the first two of its edges after the change.
  localparam int POINTER_BITS = 8;
  logic [POINTER_BITS-1:0] write_gray_sampled [LANES];
  logic [POINTER_BITS-1:0] read_gray_sampled [LANES];
  int                      write_jump_edges [LANES];
  int                      read_jump_edges [LANES];
  int                      pointer_jumps = 0;

  initial
    for (int lane = 0; lane < LANES; lane++) begin
      write_jump_edges[lane] = 0;
      read_jump_edges[lane] = 0;
    end

  always @(posedge lane_clock)
    for (int lane = 0; lane < LANES; lane++) begin
      logic [POINTER_BITS-1:0] now;
      now = dut.crossing.write_gray[lane];
      if ($countones(now ^ write_gray_sampled[lane]) > 1) begin
        write_jump_edges[lane] = 2;
        pointer_jumps++;
      end
      if (write_jump_edges[lane] != 0) begin
        if (!dut.crossing.read_stop) begin
          $display("lane crossing: write pointer of lane %0d jumps %h to %h while the lane side samples it",
                   lane, write_gray_sampled[lane], now);
          errors++;
        end
        write_jump_edges[lane]--;
      end
      write_gray_sampled[lane] = now;
    end

  always @(posedge core_clock)
    for (int lane = 0; lane < LANES; lane++) begin
      logic [POINTER_BITS-1:0] now;
      now = dut.crossing.read_gray[lane];
      if ($countones(now ^ read_gray_sampled[lane]) > 1) begin
        read_jump_edges[lane] = 2;
        pointer_jumps++;
      end
      if (read_jump_edges[lane] != 0) begin
        if (!dut.crossing.write_stop) begin
          $display("lane crossing: read pointer of lane %0d jumps %h to %h while the core side samples it",
                   lane, read_gray_sampled[lane], now);
          errors++;
        end
        read_jump_edges[lane]--;
      end
      read_gray_sampled[lane] = now;
    end

  // per lane: the cycles from the last fold of a data byte into the CRC to the choice of the
  // high CRC byte, by parity of the event count, and the epoch of each packet sent whole
  int          crc_gap_min [2] = '{1000, 1000};
  int          crc_gap_max [2] = '{0, 0};
  logic [2:0]  finished_epoch [LANES];

  for (genvar index = 0; index < LANES; index++) begin : lane_checks
    longint     cycle = 0;
    longint     folded_at = 0;
    logic [2:0] ending_epoch;

    always @(posedge lane_clock) begin
      cycle++;
      if (!reset_lane) begin
        if (dut.lanes[index].serializer.checked_slot && dut.lanes[index].serializer.byte_checked
            && !dut.lanes[index].serializer.byte_control)
          folded_at = cycle;
        if (dut.lanes[index].serializer.slot && int'(dut.lanes[index].serializer.state) == 5) begin
          int odd;
          odd = int'(dut.lanes[index].serializer.count_byte[0]);
          if (cycle - folded_at < crc_gap_min[odd]) crc_gap_min[odd] = int'(cycle - folded_at);
          if (cycle - folded_at > crc_gap_max[odd]) crc_gap_max[odd] = int'(cycle - folded_at);
        end
        if (dut.lanes[index].serializer.slot && int'(dut.lanes[index].serializer.state) == 6)
          ending_epoch = dut.lanes[index].serializer.count_byte[7:5];
        if (dut.lanes[index].serializer.ending[1]
            && (dut.lanes[index].serializer.ending_first ? dut.lanes[index].serializer.phase[2]
                                                         : dut.lanes[index].serializer.phase[4]))
          finished_epoch[index] = ending_epoch;
      end
    end
  end

  // At every restart the epoch advances if a packet of it was received whole. It may also
  // advance when a lane reset cut the last bits of a counted packet inside the gearing.
  int good_at_restart = 0;
  int epochs_skipped = 0;

  always @(posedge core_clock)
    if (dut.framer.restart_done) begin
      bit advanced;
      bit received;
      advanced = dut.framer.epoch_sent || dut.framer.sent_now;
      received = receiver.good_packets != good_at_restart;
      if (received && !advanced) begin
        $display("framer: epoch %0d kept after a packet of it was received whole", dut.framer.epoch);
        errors++;
      end
      if (advanced && !received) epochs_skipped++;
      good_at_restart = receiver.good_packets;
    end

  // latest edge of a packet sent whole after a restart began
  longint restart_began = 0;
  longint latest_old_edge = 0;
  bit     restart_before = 1'b0;

  always @(posedge core_clock) begin
    if (dut.framer.restart && !restart_before) restart_began = longint'($time);
    restart_before = dut.framer.restart;
    if (dut.framer.sent_now && dut.framer.restart && longint'($time) - restart_began > latest_old_edge)
      latest_old_edge = longint'($time) - restart_began;
  end

  // a packet sent whole outside a restart is one of the epoch in force
  always @(posedge core_clock)
    if (dut.framer.sent_now && !dut.framer.restart)
      for (int lane = 0; lane < LANES; lane++)
        if (dut.framer.lane_finished[lane] != dut.framer.finished_before[lane]
            && finished_epoch[lane] != dut.framer.epoch) begin
          $display("framer: lane %0d finished a packet of epoch %0d in epoch %0d", lane, finished_epoch[lane],
                   dut.framer.epoch);
          errors++;
        end

  // stimulus bundles, one per core cycle, and the reference packets
  typedef struct packed {
    logic        prompt_valid;
    prompt_t     prompt;
    logic        passed_valid;
    logic [47:0] passed_coarse;
  } bundle_t;

  typedef struct packed {
    logic [2:0]   epoch;
    logic         good;
    logic [1:0]   lane;
    logic [4:0]   count;
    logic [47:0]  coarse;
    logic [639:0] events;
  } packet_t;

  bundle_t bundles [$];
  packet_t expected [$];
  int      closed_at [$];
  longint  drive_start;
  longint  worst_latency;

  task automatic reference(input bundle_t list [$]);
    bit          open;
    logic [47:0] first;
    packet_t     packet;
    open = 0;
    foreach (list[index]) begin
      bundle_t b;
      b = list[index];
      if (b.prompt_valid) begin
        if (open && $signed(b.prompt.coarse_time - first) >= 48'sd125) begin
          expected.push_back(packet);
          closed_at.push_back(index);
          open = 0;
        end
        if (!open) begin
          open = 1;
          first = b.prompt.coarse_time;
          packet = '0;
          packet.good = 1'b1;
          packet.coarse = first;
        end
        packet.events[40 * packet.count +: 40] = b.prompt.event_bits;
        packet.count++;
        if (packet.count == 5'd16) begin
          expected.push_back(packet);
          closed_at.push_back(index);
          open = 0;
        end
      end
      if (b.passed_valid && open && $signed(b.passed_coarse - first) >= 48'sd125) begin
        expected.push_back(packet);
        closed_at.push_back(index);
        open = 0;
      end
    end
  endtask

  // data time runs at about ticks_per_cycle coarse ticks per core cycle, and a prompt
  // comes with an item at most every other cycle at the given rate
  logic [47:0] data_time;
  logic [47:0] last_opener;

  function automatic void generate_bundles(int cycles, int prompt_per_mille, int ticks_per_thousand,
                                           int idle_per_cent);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      bundle_t b;
      b = '0;
      if (random_below(100) >= idle_per_cent) begin
        data_time += 48'(random_below(2 * ticks_per_thousand + 1) / 1000);
        if (random_below(1000) < 5) data_time += 48'(random_below(400));
        b.passed_valid = 1'b1;
        b.passed_coarse = data_time;
        if (random_below(1000) < prompt_per_mille
            && !(bundles.size() != 0 && bundles[$].prompt_valid)) begin
          logic [47:0] opener;
          opener = data_time - 48'(random_below(2));
          if ($signed(opener - last_opener) < 0) opener = last_opener;
          last_opener = opener;
          b.prompt_valid = 1'b1;
          b.prompt.coarse_time = opener;
          b.prompt.event_bits = 40'(next_random());
        end
      end
      bundles.push_back(b);
    end
  endfunction

  // a trailing item far ahead closes the last packet
  function automatic void close_last();
    bundle_t b;
    b = '0;
    data_time += 48'd1000;
    b.passed_valid = 1'b1;
    b.passed_coarse = data_time;
    bundles.push_back(b);
  endfunction

  task automatic drive();
    @(negedge core_clock);
    drive_start = longint'($time) + CORE_HALF_PS;
    foreach (bundles[index]) begin
      if (index != 0) @(negedge core_clock);
      prompt_valid = bundles[index].prompt_valid;
      prompt = bundles[index].prompt;
      passed_valid = bundles[index].passed_valid;
      passed_coarse = bundles[index].passed_coarse;
    end
    @(negedge core_clock);
    prompt_valid = 1'b0;
    passed_valid = 1'b0;
  endtask

  task automatic reg_read(input logic [19:0] address, output logic [31:0] data);
    @(negedge core_clock);
    reg_address = address;
    reg_write = 1'b0;
    reg_valid = 1'b1;
    do @(negedge core_clock); while (!reg_ready);
    data = reg_rdata;
    reg_valid = 1'b0;
  endtask

  // compares what the receiver has against the reference, waiting up to timeout_ns
  logic [2:0] run_epoch;
  bit         skip_damaged = 0;

  task automatic collect(string name, int timeout_ns);
    int waited;
    int compared;
    waited = 0;
    compared = 0;
    while (compared < expected.size() && waited < timeout_ns) begin
      if (receiver.available() != 0) begin
        packet_t got;
        longint  latency;
        latency = receiver.next_time() - drive_start - 2 * CORE_HALF_PS * longint'(closed_at[compared]);
        if (latency > worst_latency) worst_latency = latency;
        got = receiver.next_packet();
        if (skip_damaged && !got.good) continue;
        if (compared == 0) run_epoch = got.epoch;
        if (got.epoch != run_epoch) begin
          if (errors < 6) $display("%s: packet %0d of epoch %0d in a run of epoch %0d", name, compared,
                                   got.epoch, run_epoch);
          errors++;
        end
        got.epoch = expected[compared].epoch;
        got.lane = expected[compared].lane;
        if (got != expected[compared]) begin
          if (errors < 6)
            $display("%s: packet %0d on lane %0d: good %0d count %0d time %h, expected count %0d time %h",
                     name, compared, got.lane, got.good, got.count, got.coarse,
                     expected[compared].count, expected[compared].coarse);
          errors++;
        end
        compared++;
      end else begin
        #1000;
        waited++;
      end
    end
    if (compared != expected.size()) begin
      $display("%s: %0d of %0d packets arrived", name, compared, expected.size());
      errors++;
    end
    #20000;
    if (receiver.available() != 0) begin
      $display("%s: %0d packets more than expected", name, receiver.available());
      errors++;
    end
  endtask

  task automatic check_clean_line(string name);
    if (receiver.crc_errors != 0 || receiver.code_errors != 0 || receiver.disparity_errors != 0
        || receiver.framing_errors != 0 || receiver.idle_errors != 0 || receiver.realignments != 0) begin
      $display("%s: line errors crc %0d code %0d disparity %0d framing %0d idle %0d realign %0d", name,
               receiver.crc_errors, receiver.code_errors, receiver.disparity_errors,
               receiver.framing_errors, receiver.idle_errors, receiver.realignments);
      errors++;
    end
  endtask

  task automatic check_no_drops(string name);
    logic [31:0] dropped;
    reg_read(20'h07001, dropped);
    if (dropped != 0) begin
      $display("%s: %0d prompts dropped", name, dropped);
      errors++;
    end
  endtask

  task automatic start_run();
    bundles.delete();
    expected.delete();
    closed_at.delete();
    last_opener = data_time;
    worst_latency = 0;
  endtask

  // data time at the real rate, 125 ticks per 90 core cycles, with per_90 prompts per 90 cycles
  function automatic void generate_rate(int cycles, int per_90);
    logic [47:0] origin;
    origin = data_time;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      bundle_t b;
      b = '0;
      data_time = origin + 48'((longint'(cycle) * 125) / 90);
      b.passed_valid = 1'b1;
      b.passed_coarse = data_time;
      if (((cycle + 1) * per_90) / 90 != (cycle * per_90) / 90) begin
        b.prompt_valid = 1'b1;
        b.prompt.coarse_time = data_time;
        b.prompt.event_bits = 40'(next_random());
      end
      bundles.push_back(b);
    end
  endfunction

  task automatic read_register(input logic [19:0] address, output logic [31:0] data);
    reg_read(address, data);
  endtask

  // 8b/10b and CRC against known values and the receiver's own decoder
  task automatic check_line_code();
    logic [10:0] result;
    logic [11:0] decoded;
    logic [7:0]  check_bytes [9] = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    logic [15:0] crc;
    struct packed { logic [7:0] value; logic control; logic disparity; logic [9:0] code; } known [12] = '{
      '{8'hBC, 1'b1, 1'b0, 10'b0011111010}, '{8'hBC, 1'b1, 1'b1, 10'b1100000101},
      '{8'h7C, 1'b1, 1'b0, 10'b0011110011}, '{8'h3C, 1'b1, 1'b0, 10'b0011111001},
      '{8'h50, 1'b0, 1'b0, 10'b0110110101}, '{8'h50, 1'b0, 1'b1, 10'b1001000101},
      '{8'h00, 1'b0, 1'b0, 10'b1001110100}, '{8'hB5, 1'b0, 1'b0, 10'b1010101010},
      '{8'hE7, 1'b0, 1'b0, 10'b1110001110}, '{8'hF1, 1'b0, 1'b0, 10'b1000110111},
      '{8'hEB, 1'b0, 1'b1, 10'b1101001000}, '{8'hF7, 1'b0, 1'b0, 10'b1110100001}};
    foreach (known[index]) begin
      result = encode_8b10b(known[index].value, known[index].control, known[index].disparity);
      if (result[9:0] != known[index].code) begin
        $display("8b/10b: %h control %0d disparity %0d gives %b, expected %b", known[index].value,
                 known[index].control, known[index].disparity, result[9:0], known[index].code);
        errors++;
      end
    end
    for (int disparity = 0; disparity < 2; disparity++)
      for (int value = 0; value < 264; value++) begin
        logic [7:0] data;
        logic       control;
        control = value >= 256;
        data = control ? 8'(8'h1C + 8'h20 * (value - 256)) : 8'(value);
        result = encode_8b10b(data, control, 1'(disparity));
        decoded = receiver.decode(result[9:0], 1'(disparity));
        if (decoded[10:9] != 2'b00 || decoded[8] != control || decoded[7:0] != data
            || decoded[11] != result[10] || $countones(result[9:0]) < 4
            || $countones(result[9:0]) > 6) begin
          $display("8b/10b: %h control %0d disparity %0d encodes to %b, decodes to %b", data, control,
                   disparity, result[9:0], decoded);
          errors++;
        end
      end
    crc = 16'hFFFF;
    foreach (check_bytes[index]) crc = crc16_byte(crc, check_bytes[index]);
    if (crc != 16'h29B1) begin
      $display("crc: check value %h, expected 29b1", crc);
      errors++;
    end
    verdict("8b/10b code groups and CRC-16");
  endtask

  task automatic drive_now();
    drive_start = longint'($time) + CORE_HALF_PS;
    foreach (bundles[index]) begin
      if (index != 0) @(negedge core_clock);
      prompt_valid = bundles[index].prompt_valid;
      prompt = bundles[index].prompt;
      passed_valid = bundles[index].passed_valid;
      passed_coarse = bundles[index].passed_coarse;
    end
    @(negedge core_clock);
    prompt_valid = 1'b0;
    passed_valid = 1'b0;
  endtask

  task automatic check_epochs(string name, int changes);
    if (receiver.epoch_errors != 0 || receiver.epoch_changes != changes) begin
      $display("%s: %0d epoch errors, %0d epoch changes, expected %0d", name, receiver.epoch_errors,
               receiver.epoch_changes, changes);
      errors++;
    end
    receiver.clear_counts();
  endtask

  // Across a reset the receiver's order must keep every event in the order it was driven:
  // the survivors of the old epoch, then the new epoch without a gap up to the last prompt.
  task automatic check_across_reset(string name);
    int         position [logic [39:0]];
    int         prompts;
    int         last;
    int         events;
    int         first_new;
    logic [2:0] old_epoch;
    prompts = 0;
    foreach (bundles[index])
      if (bundles[index].prompt_valid) position[bundles[index].prompt.event_bits] = prompts++;
    last = -1;
    events = 0;
    first_new = -1;
    void'(receiver.available());
    old_epoch = receiver.ordered.size() != 0 ? receiver.ordered[0].epoch : 3'd0;
    while (receiver.available() != 0) begin
      packet_t got;
      bit      new_epoch;
      got = receiver.next_packet();
      if (!got.good) continue;
      new_epoch = got.epoch != old_epoch;
      for (int e = 0; e < int'(got.count); e++) begin
        logic [39:0] bits;
        int          at;
        bits = got.events[40 * e +: 40];
        at = position.exists(bits) ? position[bits] : -1;
        if (new_epoch && first_new < 0) first_new = at;
        if (at <= last || (new_epoch && at != first_new && at != last + 1)) begin
          if (errors < 6) $display("%s: event %0d is prompt %0d after prompt %0d (epoch %0d, lane %0d)", name,
                                   events, at, last, got.epoch, got.lane);
          errors++;
        end
        if (at > last) last = at;
        events++;
      end
    end
    if (first_new < 0 || receiver.epoch_changes == 0 || receiver.epoch_errors != 0) begin
      $display("%s: new epoch from prompt %0d, %0d epoch changes, %0d epoch errors", name, first_new,
               receiver.epoch_changes, receiver.epoch_errors);
      errors++;
    end
    if (last != prompts - 1) begin
      $display("%s: the last event received is prompt %0d of %0d", name, last, prompts);
      errors++;
    end
    $display("%s: %0d events of %0d prompts received, the new epoch from prompt %0d, %0d lane slots lost",
             name, events, prompts, first_new, receiver.skipped_slots);
  endtask

  // with no reference to the framer's state, the next run must come out whole and in order
  task automatic after_reset_run(string name);
    start_run();
    generate_bundles(3000, 300, 1000, 10);
    close_last();
    reference(bundles);
    drive();
    collect(name, 5000);
    check_clean_line(name);
    check_no_drops(name);
    check_epochs(name, 0);
  endtask

  // one packet of one event, so that the receiver's rotation moves on by one lane
  task automatic one_packet_run(string name);
    bundle_t b;
    start_run();
    b = '0;
    b.passed_valid = 1'b1;
    b.passed_coarse = data_time;
    b.prompt_valid = 1'b1;
    b.prompt.coarse_time = data_time;
    b.prompt.event_bits = 40'(next_random());
    bundles.push_back(b);
    close_last();
    reference(bundles);
    drive();
    collect(name, 5000);
  endtask

  // a run that leaves the receiver waiting for its next packet on a lane other than 0
  task automatic run_to_open_rotation(string name);
    start_run();
    generate_bundles(1000, 300, 1000, 10);
    close_last();
    reference(bundles);
    drive();
    collect(name, 5000);
    check_clean_line(name);
    if (receiver.next_lane == 0) one_packet_run(name);
    if (receiver.next_lane == 0) begin
      $display("%s: the receiver's rotation is at lane 0", name);
      errors++;
    end
  endtask

  task automatic pulse_core_reset();
    @(negedge core_clock);
    reset_core = 1'b1;
    repeat (16) @(negedge core_clock);
    reset_core = 1'b0;
  endtask

  int seed;
  int cycle_count = 0;
  always @(posedge core_clock) cycle_count <= cycle_count + 1;

  initial begin
    logic [31:0] value;
    prompt_valid = 1'b0;
    prompt = '0;
    passed_valid = 1'b0;
    passed_coarse = '0;
    reg_valid = 1'b0;
    reg_write = 1'b0;
    reg_address = '0;
    reg_wdata = '0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_state = 64'h9E3779B97F4A7C15 ^ (longint'(seed) * 64'hD1B54A32D192ED03);
    repeat (3) void'(next_random());
    data_time = 48'h0000_12FF_FF00 + 48'(random_below(1 << 16));

    check_line_code();

    repeat (24) @(negedge core_clock);
    reset_core = 1'b0;
    reset_lane = 1'b0;
    #2us;

    // directed closes
    start_run();
    begin
      bundle_t b;
      logic [47:0] t;
      t = data_time;
      // sixteen prompts fill a packet, the seventeenth starts the next
      for (int index = 0; index < 17; index++) begin
        b = '0;
        b.passed_valid = 1'b1;
        b.passed_coarse = t + 48'(index);
        b.prompt_valid = 1'b1;
        b.prompt.coarse_time = t + 48'(index);
        b.prompt.event_bits = 40'(index);
        bundles.push_back(b);
        bundles.push_back('{default: '0});
      end
      // an item 124 ticks after the first event keeps the packet open, 125 closes it
      t = t + 48'd16;
      b = '0;
      b.passed_valid = 1'b1;
      b.passed_coarse = t + 48'd124;
      bundles.push_back(b);
      b.passed_coarse = t + 48'd125;
      bundles.push_back(b);
      // a prompt 125 ticks after the first closes the packet and opens the next; the item
      // that produced it closes that one at once
      t = t + 48'd200;
      b = '0;
      b.passed_valid = 1'b1;
      b.passed_coarse = t;
      b.prompt_valid = 1'b1;
      b.prompt.coarse_time = t;
      b.prompt.event_bits = 40'hA1;
      bundles.push_back(b);
      b.passed_coarse = t + 48'd300;
      b.prompt.coarse_time = t + 48'd125;
      b.prompt.event_bits = 40'hA2;
      bundles.push_back(b);
      // the same, in back-to-back cycles
      b.passed_coarse = t + 48'd600;
      b.prompt.coarse_time = t + 48'd450;
      b.prompt.event_bits = 40'hA3;
      bundles.push_back(b);
      b.passed_coarse = t + 48'd900;
      b.prompt.coarse_time = t + 48'd700;
      b.prompt.event_bits = 40'hA4;
      bundles.push_back(b);
      // a prompt 124 ticks after the first joins
      b.passed_coarse = t + 48'd1000;
      b.prompt.coarse_time = t + 48'd1000;
      b.prompt.event_bits = 40'hA5;
      bundles.push_back(b);
      b.passed_coarse = t + 48'd1124;
      b.prompt.coarse_time = t + 48'd1124;
      b.prompt.event_bits = 40'hA6;
      bundles.push_back(b);
      data_time = t + 48'd1124;
    end
    close_last();
    reference(bundles);
    if (expected.size() != 7) begin
      $display("directed closes: reference gives %0d packets, expected 7", expected.size());
      errors++;
    end
    drive();
    collect("directed closes", 5000);
    check_clean_line("directed closes");
    check_no_drops("directed closes");
    verdict("packet close rules");

    // random data densities
    for (int run = 0; run < 4; run++) begin
      start_run();
      generate_bundles(3000, 100 + random_below(400), 50 + random_below(3000), random_below(50));
      close_last();
      reference(bundles);
      drive();
      collect($sformatf("random seed %0d run %0d", seed, run), 5000);
      check_clean_line("random");
      check_no_drops("random");
      verdict($sformatf("random packets, seed %0d run %0d", seed, run));
    end

    // 32 M prompts/s sustained, and a burst at the 45 M/s ceiling before it
    begin
      logic [31:0] high_water;
      logic [31:0] value;
      start_run();
      generate_rate(1044, 45);
      generate_rate(13500, 32);
      close_last();
      reference(bundles);
      drive();
      collect("burst then sustained", 20000);
      check_clean_line("burst then sustained");
      check_no_drops("burst then sustained");
      reg_read(20'h07004, high_water);
      $display("burst of 11.6 us at 45 M/s then 150 us at 32 M/s: %0d packets, queue high water %0d events, worst close-to-arrival latency %0d ns",
               expected.size(), high_water, worst_latency / 1000);
      verdict("45 M/s burst and 32 M/s sustained without loss");
    end

    // overload: the lanes saturate and the queue overflows, and every drop is counted
    begin
      logic [31:0] prompts_in;
      logic [31:0] dropped;
      logic [31:0] sent;
      int          events_received;
      int          window_events;
      longint      window_start;
      longint      window_end;
      int          count_before;
      logic [31:0] prompts_before;
      logic [31:0] dropped_before;
      logic [31:0] sent_before;
      count_before = receiver.packets;
      reg_read(20'h07000, prompts_before);
      reg_read(20'h07001, dropped_before);
      reg_read(20'h07003, sent_before);
      start_run();
      generate_rate(13500, 45);
      close_last();
      drive();
      #40us;
      events_received = 0;
      window_events = 0;
      window_start = drive_start + 40_000_000;
      window_end = drive_start + 140_000_000;
      while (receiver.available() != 0) begin
        packet_t got;
        longint  at;
        at = receiver.next_time();
        got = receiver.next_packet();
        if (!got.good) errors++;
        events_received += int'(got.count);
        if (at > window_start && at <= window_end) window_events += int'(got.count);
      end
      reg_read(20'h07000, prompts_in);
      reg_read(20'h07001, dropped);
      reg_read(20'h07003, sent);
      prompts_in -= prompts_before;
      dropped -= dropped_before;
      sent -= sent_before;
      $display("overload at 45 M/s: %0d prompts, %0d dropped, %0d received, lanes carry %0d.%0d M events/s",
               prompts_in, dropped, events_received, window_events / 100, window_events % 100);
      if (dropped == 0 || 32'(events_received) + dropped != prompts_in || sent != 32'(events_received)) begin
        $display("overload: counts do not add up");
        errors++;
      end
      if (window_events < 3500) begin
        $display("overload: lanes carry less than 35.0 M events/s");
        errors++;
      end
      check_clean_line("overload");
      verdict("overload counts drops and saturates the lanes");
    end

    // core reset in mid-traffic: the packets cut are dropped, the rotation restarts at lane 0
    // in a new epoch, and the receiver restores the order on its own
    begin
      logic [31:0] underruns;
      start_run();
      generate_rate(4000, 40);
      close_last();
      fork
        drive();
        begin
          repeat (2500) @(negedge core_clock);
          reset_core = 1'b1;
          repeat (16) @(negedge core_clock);
          reset_core = 1'b0;
        end
      join
      #40us;
      reg_read(20'h07006, underruns);
      $display("core reset: %0d packets cut, underrun flags %b", receiver.framing_errors, underruns[3:0]);
      if (receiver.crc_errors != 0 || receiver.code_errors != 0 || receiver.disparity_errors != 0) errors++;
      check_across_reset("core reset");
      receiver.clear_counts();
      after_reset_run("after core reset");
      verdict("core reset in mid-traffic");

      // a prompt in the first cycle after the reset ends
      start_run();
      generate_bundles(600, 300, 1000, 10);
      bundles[0].prompt_valid = 1'b1;
      bundles[0].passed_valid = 1'b1;
      bundles[0].prompt.coarse_time = bundles[0].passed_coarse;
      close_last();
      reference(bundles);
      @(negedge core_clock);
      reset_core = 1'b1;
      repeat (16) @(negedge core_clock);
      reset_core = 1'b0;
      drive_now();
      collect("first cycle after core reset", 5000);
      check_clean_line("first cycle after core reset");
      check_no_drops("first cycle after core reset");
      check_epochs("first cycle after core reset", 1);
      verdict("prompt in the first cycle after a core reset");
    end

    // lane reset in mid-traffic: the lanes restart from idle, the framer drops the rest of the
    // packet it was handing over and restarts the rotation in a new epoch
    begin
      start_run();
      generate_rate(4000, 40);
      close_last();
      fork
        drive();
        begin
          repeat (2500) @(negedge core_clock);
          @(negedge lane_clock);
          reset_lane = 1'b1;
          repeat (16) @(negedge lane_clock);
          reset_lane = 1'b0;
        end
      join
      #40us;
      $display("lane reset: %0d packets cut, %0d code errors while the lanes restarted",
               receiver.framing_errors, receiver.code_errors);
      if (receiver.crc_errors != 0) errors++;
      check_across_reset("lane reset");
      receiver.clear_counts();
      after_reset_run("after lane reset");
      verdict("lane reset in mid-traffic");

      // packets waiting in the queue when the lane reset ends
      start_run();
      generate_rate(900, 40);
      close_last();
      reference(bundles);
      @(negedge lane_clock);
      reset_lane = 1'b1;
      fork
        drive();
        begin
          repeat (300) @(negedge lane_clock);
          reset_lane = 1'b0;
          // the line is low during the reset, which the receiver counts as code errors
          #100ns;
          receiver.clear_counts();
        end
      join
      collect("queue waiting for a lane reset", 8000);
      check_clean_line("queue waiting for a lane reset");
      check_no_drops("queue waiting for a lane reset");
      check_epochs("queue waiting for a lane reset", 1);
      verdict("packets queued through a lane reset");

      // both resets overlapping, and a second core reset before the new epoch has sent a packet
      start_run();
      generate_rate(3000, 40);
      close_last();
      fork
        drive();
        begin
          repeat (1500) @(negedge core_clock);
          reset_lane = 1'b1;
          repeat (4) @(negedge core_clock);
          reset_core = 1'b1;
          repeat (20) @(negedge core_clock);
          reset_lane = 1'b0;
          repeat (10) @(negedge core_clock);
          reset_core = 1'b0;
          repeat (20) @(negedge core_clock);
          reset_core = 1'b1;
          repeat (16) @(negedge core_clock);
          reset_core = 1'b0;
        end
      join
      #40us;
      check_across_reset("overlapping resets");
      receiver.clear_counts();
      after_reset_run("after overlapping resets");
      verdict("overlapping core and lane resets");
    end

    // Eight restarts with no packet between them: the epoch number must not come round to the
    // one of the receiver's current rotation, which waits on an empty lane.
    begin
      logic [31:0] status;
      run_to_open_rotation("before eight empty restarts");
      verdict("rotation left open before eight empty restarts");
      repeat (8) begin
        pulse_core_reset();
        repeat (120) @(negedge core_clock);
      end
      receiver.clear_counts();
      start_run();
      generate_bundles(3000, 300, 1000, 10);
      close_last();
      reference(bundles);
      drive();
      collect("after eight empty restarts", 5000);
      check_clean_line("after eight empty restarts");
      check_no_drops("after eight empty restarts");
      check_epochs("after eight empty restarts", 1);
      verdict("eight restarts without a packet keep the order");
    end

    // Eight restarts, each epoch's only packet cut by the next core reset: no packet of these
    // epochs is received whole, so they must not advance the number either.
    begin
      int cut;
      run_to_open_rotation("before eight cut epochs");
      verdict("rotation left open before eight cut epochs");
      receiver.clear_counts();
      pulse_core_reset();
      repeat (7) begin
        start_run();
        for (int index = 0; index < PACKET_EVENTS; index++) begin
          bundle_t b;
          b = '0;
          b.passed_valid = 1'b1;
          b.passed_coarse = data_time;
          b.prompt_valid = 1'b1;
          b.prompt.coarse_time = data_time;
          b.prompt.event_bits = 40'(next_random());
          bundles.push_back(b);
        end
        drive_now();
        wait (!dut.framer.restart);
        repeat (45) @(negedge core_clock);
        pulse_core_reset();
      end
      repeat (120) @(negedge core_clock);
      cut = receiver.framing_errors;
      if (cut < 7) begin
        $display("eight cut epochs: only %0d packets were cut", cut);
        errors++;
      end
      receiver.clear_counts();
      start_run();
      generate_bundles(3000, 300, 1000, 10);
      close_last();
      reference(bundles);
      skip_damaged = 1;
      drive();
      collect("after eight cut epochs", 5000);
      skip_damaged = 0;
      check_clean_line("after eight cut epochs");
      check_no_drops("after eight cut epochs");
      $display("eight cut epochs: %0d packets cut, then %0d packets in order", cut, expected.size());
      verdict("eight epochs without a whole packet keep the order");
    end

    // core resets swept across a packet of two events on lane 0: a packet whose last event
    // has reached the serializer ends whole after the reset and counts in the old epoch
    begin
      int          good_before;
      int          skipped_before;
      logic [39:0] sent_bits [$];
      int          last;
      pulse_core_reset();
      wait (!dut.framer.restart);
      good_before = receiver.good_packets;
      skipped_before = epochs_skipped;
      for (int step = 0; step < 32; step++) begin
        start_run();
        for (int index = 0; index < 2; index++) begin
          bundle_t b;
          b = '0;
          b.passed_valid = 1'b1;
          b.passed_coarse = data_time;
          b.prompt_valid = 1'b1;
          b.prompt.coarse_time = data_time;
          b.prompt.event_bits = 40'(next_random());
          if (index == 0) sent_bits.push_back(b.prompt.event_bits);
          bundles.push_back(b);
          bundles.push_back('{default: '0});
        end
        close_last();
        drive();
        do @(posedge lane_clock);
        while (!(dut.lanes[0].serializer.slot && dut.lanes[0].serializer.start_packet));
        repeat (2 * step) @(posedge lane_clock);
        pulse_core_reset();
        wait (!dut.framer.restart);
      end
      last = -1;
      void'(receiver.available());
      while (receiver.available() != 0) begin
        packet_t got;
        int      at;
        got = receiver.next_packet();
        if (!got.good) continue;
        at = -1;
        foreach (sent_bits[index]) if (sent_bits[index] == got.events[39:0]) at = index;
        if (at <= last) begin
          $display("core reset sweep: packet of step %0d after step %0d", at, last);
          errors++;
        end
        last = at;
      end
      $display("core reset sweep: %0d of 32 packets received whole, %0d epochs advanced without one, latest edge %0d ns into a restart",
               receiver.good_packets - good_before, epochs_skipped - skipped_before, latest_old_edge / 1000);
      if (epochs_skipped != skipped_before) errors++;
      receiver.clear_counts();
      start_run();
      generate_bundles(3000, 300, 1000, 10);
      close_last();
      reference(bundles);
      skip_damaged = 1;
      drive();
      collect("after the core reset sweep", 5000);
      skip_damaged = 0;
      check_clean_line("after the core reset sweep");
      verdict("core resets across a packet");
    end

    // lane resets swept across the end of a packet on lane 0, of one event and of two
    begin
      int skipped_before;
      int skipped;
      int good_before;
      logic [39:0] sent_bits [$];
      int          last;
      pulse_core_reset();
      wait (!dut.framer.restart);
      skipped_before = epochs_skipped;
      good_before = receiver.good_packets;
      for (int step = 0; step < 48; step++) begin
        start_run();
        for (int index = 0; index <= step / 24; index++) begin
          bundle_t b;
          b = '0;
          b.passed_valid = 1'b1;
          b.passed_coarse = data_time;
          b.prompt_valid = 1'b1;
          b.prompt.coarse_time = data_time;
          b.prompt.event_bits = 40'(next_random());
          if (index == 0) sent_bits.push_back(b.prompt.event_bits);
          bundles.push_back(b);
          bundles.push_back('{default: '0});
        end
        close_last();
        drive();
        do @(posedge lane_clock);
        while (!(dut.lanes[0].serializer.slot && int'(dut.lanes[0].serializer.state) == 6));
        repeat (step % 24) @(posedge lane_clock);
        @(negedge lane_clock);
        reset_lane = 1'b1;
        repeat (16) @(negedge lane_clock);
        reset_lane = 1'b0;
        wait (dut.framer.restart);
        wait (!dut.framer.restart);
      end
      skipped = epochs_skipped - skipped_before;
      last = -1;
      void'(receiver.available());
      while (receiver.available() != 0) begin
        packet_t got;
        int      at;
        got = receiver.next_packet();
        if (!got.good) continue;
        at = -1;
        foreach (sent_bits[index]) if (sent_bits[index] == got.events[39:0]) at = index;
        if (at <= last) begin
          $display("lane reset sweep: packet of step %0d after step %0d", at, last);
          errors++;
        end
        last = at;
      end
      $display("lane reset sweep: %0d of 48 packets received whole, %0d epochs advanced without one",
               receiver.good_packets - good_before, skipped);
      if (skipped > 6) errors++;
      receiver.clear_counts();
      start_run();
      generate_bundles(3000, 300, 1000, 10);
      close_last();
      reference(bundles);
      drive();
      collect("after the lane reset sweep", 5000);
      check_clean_line("after the lane reset sweep");
      check_epochs("after the lane reset sweep", 1);
      verdict("lane resets across the end of a packet");
    end

    // the CRC register is complete one cycle before the high CRC byte is chosen for an odd
    // count and two cycles before for an even count
    $display("CRC fold to high CRC byte: odd count %0d to %0d cycles, even count %0d to %0d cycles",
             crc_gap_min[1], crc_gap_max[1], crc_gap_min[0], crc_gap_max[0]);
    if (crc_gap_min[1] != 1 || crc_gap_max[1] != 1 || crc_gap_min[0] != 2 || crc_gap_max[0] != 2) errors++;
    $display("lane crossing: %0d pointer jumps, each while the sampling side was stopped", pointer_jumps);
    if (pointer_jumps == 0) errors++;
    verdict("CRC timing by count parity and pointer jumps at resets");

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

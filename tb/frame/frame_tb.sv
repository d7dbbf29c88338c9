module frame_tb;
  import pet_pkg::*;

  localparam logic [19:0] BASE = 20'h00100;

  int passed = 0;
  int failed = 0;
  int seed = 1;

  task automatic check(input bit condition, input string message);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("FAIL: %s", message);
    end
  endtask

  logic         clock = 0;
  logic         reset = 1;
  logic         core_in_reset = 0;
  logic         sram_reset = 0;
  logic         eth_reset = 0;
  logic [1:0]   half_cleared = 0;
  logic [1:0]   clear_request;
  logic         merged_valid = 0;
  logic         merged_ready = 1;
  merged_item_t merged_item;
  logic         fence_issued = 0;
  logic         boundary_passed = 0;
  logic         estimator_overflow = 0;
  frame_bus_t   frame_bus;
  logic [55:0]  boundary_time;
  logic [18:0]  frame_tag;
  logic         pending_fence_valid;
  logic         pending_fence_parity;
  logic [18:0]  pending_fence_tag;
  logic         sram_in_reset;
  logic         frame_pulse;
  logic         reg_valid = 0;
  logic         reg_write = 0;
  logic [19:0]  reg_addr = 0;
  logic [31:0]  reg_wdata = 0;
  logic         reg_ready;
  logic [31:0]  reg_rdata;

  frame_controller #(.NFOV_MAX(3), .BASE(BASE), .PULSE_CYCLES(90),
                     .GATE_TIMEOUT_LOG2(10)) dut (.*);

  always #5 clock = !clock;

  // sram side: clears a half on request and answers with a level, four-phase
  int clear_delay = 20;
  bit clear_enabled = 1;
  always @(posedge clock)
    for (int h = 0; h < 2; h++) begin
      static int wait_count [2] = '{0, 0};
      if (clear_request[h] && !half_cleared[h] && clear_enabled) begin
        wait_count[h]++;
        if (wait_count[h] >= clear_delay) begin
          half_cleared[h] <= 1;
          wait_count[h] = 0;
        end
      end else if (!clear_request[h])
        half_cleared[h] <= 0;
    end

  // estimator: issues the fence once the stream is past the boundary, then passes it
  int fences = 0;
  longint newest = 0;
  bit fenced = 0;
  always @(posedge clock) begin
    fence_issued <= 0;
    if (!frame_bus.armed) begin
      boundary_passed <= 0;
      fenced = 0;
    end else if (newest >= longint'(boundary_time) + 5000) begin
      if (!fenced) begin
        fence_issued <= 1;
        fenced = 1;
        fences++;
      end else
        boundary_passed <= 1;
    end
  end

  // live stream
  task automatic send(input longint stamp);
    @(negedge clock);
    merged_valid <= 1;
    merged_item.single <= 1;
    merged_item.module_id <= 4'd3;
    merged_item.stamp <= stamp[31:0];
    merged_item.crystal <= 0;
    merged_item.energy <= 0;
    merged_item.coarse_hi <= stamp[55:32];
    @(posedge clock);
    newest = stamp;
    @(negedge clock);
    merged_valid <= 0;
  endtask

  task automatic run_to(input longint target, input longint step);
    while (newest < target)
      send((newest + step > target) ? target : newest + step);
  endtask

  task automatic write_register(input int offset, input logic [31:0] value);
    @(negedge clock);
    reg_valid <= 1;
    reg_write <= 1;
    reg_addr <= BASE + 20'(offset);
    reg_wdata <= value;
    do @(posedge clock); while (!reg_ready);
    @(negedge clock);
    reg_valid <= 0;
  endtask

  task automatic read_register(input int offset, output logic [31:0] value);
    @(negedge clock);
    reg_valid <= 1;
    reg_write <= 0;
    reg_addr <= BASE + 20'(offset);
    do @(posedge clock); while (!reg_ready);
    value = reg_rdata;
    @(negedge clock);
    reg_valid <= 0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clock);
  endtask

  task automatic acknowledge(input int half);
    write_register(8'h08, 32'(1 << half));
  endtask

  function automatic logic [1:0] half_state(input logic [31:0] status, input int half);
    return half ? status[9:8] : status[7:6];
  endfunction

  task automatic acknowledge_waiting();
    logic [31:0] status;
    read_register(8'h09, status);
    for (int h = 0; h < 2; h++)
      if (half_state(status, h) == 2'd2)
        acknowledge(h);
    idle(40);
  endtask

  // pulse of a frame boundary crossing
  int pulses = 0;
  int pulse_length = 0;
  always @(posedge clock)
    if (frame_pulse) begin
      if (pulse_length == 0) pulses++;
      pulse_length++;
    end else if (pulse_length != 0) begin
      check(pulse_length == 90, $sformatf("frame pulse lasted %0d cycles", pulse_length));
      pulse_length = 0;
    end

  longint length_fine = 0;

  initial begin
    logic [31:0] value;
    logic [31:0] status;
    longint start;
    longint boundary;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    idle(5);
    @(negedge clock);
    reset = 0;

    // the power-up clear of half 1, and registers held at their limits
    idle(60);
    read_register(8'h09, status);
    check(half_state(status, 0) == 2'd1 && half_state(status, 1) == 2'd0,
          $sformatf("halves after power-up %0d %0d", half_state(status, 0), half_state(status, 1)));
    write_register(8'h03, 5000);
    read_register(8'h03, value);
    check(value == 512, $sformatf("tau held at %0d", value));
    write_register(8'h04, 32'h00FFFFFF);
    read_register(8'h04, value);
    check(value == 1600000, $sformatf("delay held at %0d", value));
    write_register(8'h05, 9);
    read_register(8'h05, value);
    check(value == 3, $sformatf("nfov held at %0d", value));
    read_register(8'hFE, value);
    check(value == 0, "unused address reads zero");

    // frames of 100,000 coarse ticks from the first item
    write_register(8'h00, 100000);
    write_register(8'h03, 100);
    write_register(8'h04, 20000);
    write_register(8'h05, 2);
    length_fine = 100000 * 256;
    start = (64'd3 << 40) + 77 * 256 + 13;
    send(start);
    idle(3);
    read_register(8'h0C, value);
    boundary = {16'd0, value} * 256 + ((start >> 8) & ~64'hFFFF_FFFF) * 256;
    boundary = ((start >> 8) + 100000) * 256;
    check(value == 32'(((start >> 8) + 100000)), $sformatf("first boundary %0d", value));

    // commit: armed with the boundary, the pending settings become the newer copy
    run_to(boundary - (64'd1 << 24), 20000);
    idle(5);
    check(frame_bus.armed, "boundary not committed ahead of the stream");
    check(boundary_time == 56'(boundary), $sformatf("boundary time %0d expected %0d",
                                                    boundary_time, boundary));
    check(frame_bus.boundary == boundary[31:0], "32-bit boundary");
    check(frame_bus.newer.tau == 100 && frame_bus.newer.delay == 20000 && frame_bus.newer.nfov == 2,
          "newer settings are the pending ones at commit");
    check(frame_bus.older.tau == 128, $sformatf("older tau %0d before the boundary",
                                                frame_bus.older.tau));
    check(!frame_bus.gate_active, "gate falls at commit");

    // a write after the commit waits for the boundary after
    write_register(8'h03, 200);
    idle(2);
    check(frame_bus.newer.tau == 100, "write after commit changed the committed boundary");

    // the stream passes the boundary; the estimator fences and passes it
    run_to(boundary + 20000, 20000);
    idle(10);
    check(!frame_bus.armed, "boundary not retired after it passed");
    check(frame_bus.older.tau == 100 && frame_bus.parity_before == 1,
          "older settings and half after the boundary");
    check(pulses == 1, $sformatf("%0d frame pulses", pulses));
    read_register(8'h09, status);
    check(half_state(status, 0) == 2'd2 && half_state(status, 1) == 2'd1,
          $sformatf("halves after the boundary %0d %0d", half_state(status, 0),
                    half_state(status, 1)));
    check(pending_fence_valid && pending_fence_parity == 0 && pending_fence_tag == 0,
          "pending fence of half 0");
    read_register(8'h15, value);
    check(value[2] && value[1], "frame 0 closed and invalid (power-up contents)");
    read_register(8'h13, value);
    check(value == 32'(boundary >> 8), "frame 0 finish");
    read_register(8'h19, value);
    check(value == 32'(boundary >> 8), "frame 1 start");

    // the next boundary cannot commit: half 0 waits for the host, so the gate stays up, drops
    // when the stream goes quiet, and at the margin the frame is extended
    boundary = boundary + length_fine;
    check(frame_bus.newer == frame_bus.older, "newer differs from older while not armed");
    check(frame_tag == 1, $sformatf("frame tag %0d", frame_tag));
    run_to(boundary - (64'd1 << 24), 20000);
    idle(3);
    check(frame_bus.gate_active && !frame_bus.armed && frame_bus.gate_stamp == boundary[31:0],
          "gate not held for the undecided boundary");
    idle(1100);
    check(!frame_bus.gate_active, "gate held through a quiet stream");
    send(newest + 20000);
    idle(3);
    check(frame_bus.gate_active, "gate not raised again");
    run_to(boundary - (64'd1 << 23) + 20000, 20000);
    idle(5);
    check(!frame_bus.armed, "committed into a half that is not clear");
    read_register(8'h0C, value);
    check(value == 32'((boundary + length_fine) >> 8), $sformatf("postponed boundary %0d", value));
    read_register(8'h1D, value);
    check(value[0], "frame 1 not flagged extended");

    // an acknowledge of a half that is not waiting is refused
    acknowledge(1);
    read_register(8'h09, status);
    check(status[12], "acknowledge of the accumulating half not refused");
    write_register(8'h09, 32'h1000);

    // the host reads half 0 and acknowledges; an eth reset during the readout marks it
    @(negedge clock);
    eth_reset = 1;
    idle(4);
    @(negedge clock);
    eth_reset = 0;
    acknowledge(0);
    idle(40);
    check(!pending_fence_valid, "fence still pending after the clear");
    check(frame_bus.armed && boundary_time == 56'(boundary + length_fine),
          "postponed boundary not committed once the half was clear");
    read_register(8'h1D, value);
    check(!value[1], "an eth reset marked the accumulating frame");

    // the postponed boundary commits once the half is clear
    boundary = boundary + length_fine;
    run_to(boundary + 20000, 20000);
    idle(10);
    check(frame_bus.parity_before == 0 && frame_bus.older.tau == 200,
          "postponed boundary passed with the later setting");
    read_register(8'h1B, value);
    check(value == 32'(boundary >> 8), "extended frame keeps its true boundary");
    read_register(8'h10, value);
    check(value == 2, $sformatf("frame in half 0 is number %0d", value));

    // a core reset during accumulation marks the frame in progress
    @(negedge clock);
    core_in_reset = 1;
    idle(3);
    @(negedge clock);
    core_in_reset = 0;
    read_register(8'h15, value);
    check(value[1], "core reset did not mark the frame in progress");

    // an sram reset during a readout marks the frame being read
    read_register(8'h09, status);
    check(half_state(status, 1) == 2'd2, "half 1 not waiting for the host");
    read_register(8'h1D, value);
    check(!value[1], "frame 1 already marked");
    @(negedge clock);
    sram_reset = 1;
    idle(4);
    @(negedge clock);
    sram_reset = 0;
    read_register(8'h1D, value);
    check(value[1], "sram reset did not mark the frame being read");
    check(sram_in_reset == 0, "sram reset level");

    // explicit boundary with no frame length: one boundary, then none
    acknowledge(1);
    idle(40);
    write_register(8'h00, 0);
    run_to(newest + 2 * length_fine, 40000);
    idle(10);
    read_register(8'h09, status);
    check(status[4:3] == 2'd0 && !frame_bus.armed, "boundaries go on without a frame length");
    acknowledge_waiting();
    boundary = ((newest >> 8) + 300000) * 256;
    write_register(8'h01, 32'(boundary >> 8));
    write_register(8'h02, 32'(boundary >> 40));
    idle(5);
    read_register(8'h0C, value);
    check(value == 32'(boundary >> 8), "explicit boundary scheduled");
    value[0] = frame_bus.parity_before;
    run_to(boundary + 40000, 40000);
    idle(10);
    check(frame_bus.parity_before != value[0], "explicit boundary passed");
    read_register(8'h09, status);
    check(status[4:3] == 2'd0, "no boundary after an explicit one without a length");

    // a late explicit boundary is refused
    write_register(8'h01, 32'(newest >> 8));
    write_register(8'h02, 32'(newest >> 40));
    idle(5);
    run_to(newest + 200000, 20000);
    read_register(8'h09, status);
    check(status[13], "late explicit boundary not flagged");

    // a frame longer than 2^30 units is armed only within 2^30 of the newest time
    acknowledge_waiting();
    write_register(8'h09, 32'h2000);
    write_register(8'h00, 32'd40000000);
    boundary = ((newest >> 8) + 40000000) * 256;
    write_register(8'h01, 32'(boundary >> 8));
    write_register(8'h02, 32'(boundary >> 40));
    idle(5);
    run_to(boundary - (64'd1 << 30) - 100000, 5000000);
    idle(5);
    check(!frame_bus.gate_active && !frame_bus.armed, "armed beyond 2^30 of the newest time");
    run_to(boundary - (64'd1 << 29), 5000000);
    idle(5);
    check(frame_bus.armed, "not armed within 2^30 of the newest time");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "frame controller seed %0d failed", seed);
    $finish;
  end

endmodule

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
  logic         acquire = 0;
  logic         swap_ready;
  logic         current_half;
  logic         merged_valid = 0;
  logic         merged_ready = 1;
  merged_item_t merged_item;
  logic         boundary_passed = 0;
  logic         estimator_overflow = 0;
  logic         newer_taken = 0;
  frame_bus_t   frame_bus;
  logic [55:0]  boundary_time;
  logic         boundary_extended;
  logic         newer_exposed;
  logic [18:0]  frame_tag;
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

  // estimator: issues the fence once the stream is past the boundary, then reports the
  // boundary passed, as a level or as a single cycle
  logic        fence_issued = 0;
  logic        fence_issued_parity = 0;
  logic [18:0] fence_issued_tag = 0;
  int          fences = 0;
  longint      newest = 0;
  bit          fenced = 0;
  bit          passed_once = 0;
  bit          passed_pulse = 0;

  always @(posedge clock) begin
    fence_issued <= 0;
    if (!frame_bus.armed) begin
      boundary_passed <= 0;
      fenced = 0;
      passed_once = 0;
    end else if (newest >= longint'(boundary_time) + 5000) begin
      if (!fenced) begin
        fence_issued <= 1;
        fence_issued_parity <= frame_bus.parity_before;
        fence_issued_tag <= frame_tag;
        fenced = 1;
        fences++;
      end else if (passed_pulse) begin
        boundary_passed <= !passed_once;
        passed_once = 1;
      end else
        boundary_passed <= 1;
    end
  end

  // histogram side: the swap state as the histogram unit keeps it
  typedef enum logic [1:0] {FREE, FENCING, READOUT, CLEARING} control_e;

  control_e    control = FREE;
  bit          current = 0;
  bit          initialized = 0;
  int          init_count = 0;
  int          fence_latency = 3;
  bit          latency_random = 1;
  int          drain_delay = 5;
  int          clear_delay = 20;
  bit          clear_hold = 0;
  bit          acknowledge_request = 0;
  bit          acknowledge_refused = 0;
  bit          side_reset_request = 0;
  bit          agreement_checked = 1;

  int          delivery = 0;
  bit          delivering = 0;
  bit          delivery_parity;
  logic [18:0] delivery_tag;
  int          drain_count = 0;
  int          clear_count = 0;
  bit          taken = 0;
  bit          armed_previous = 0;
  longint      committed_boundary = 0;
  int          fences_taken = 0;
  int          fence_violations = 0;
  int          disagreements = 0;
  int          bad_commits = 0;
  int          moved_boundaries = 0;
  longint      taken_boundary = 0;
  bit          taken_extended = 0;
  logic [18:0] taken_tag = 0;
  int          armed_at_take = 0;

  assign swap_ready = control == FREE && initialized;
  assign current_half = current;

  always @(posedge clock) begin
    // the two units agree on the half: the current half is the one before an armed
    // boundary until the histogram unit takes its fence, and the newer one after
    if (agreement_checked && !reset) begin
      if (frame_bus.armed && taken ? current == frame_bus.parity_before
                                   : current != frame_bus.parity_before) begin
        disagreements++;
        if (disagreements <= 5)
          $display("FAIL: halves disagree at %0t: current %0d, parity before %0d, armed %0d",
                   $time, current, frame_bus.parity_before, frame_bus.armed);
      end
    end

    // a commit goes only into the half reported clear
    armed_previous <= frame_bus.armed;
    if (frame_bus.armed && !armed_previous) begin
      committed_boundary = longint'(boundary_time);
      if (!(control == FREE && initialized && !taken && current == frame_bus.parity_before)) begin
        bad_commits++;
        $display("FAIL: commit at %0t with the next half not clear", $time);
      end
    end
    if (!frame_bus.armed)
      taken = 0;

    // fences reach the controller a few cycles after the estimator issues them
    if (fence_issued) begin
      delivering = 1;
      delivery = latency_random ? $urandom_range(1, 8) : fence_latency;
      delivery_parity = fence_issued_parity;
      delivery_tag = fence_issued_tag;
    end
    if (delivering) begin
      if (delivery > 1)
        delivery--;
      else begin
        delivering = 0;
        taken_boundary = longint'(boundary_time[55:8]);
        taken_extended = boundary_extended;
        taken_tag = delivery_tag;
        if (frame_bus.armed)
          armed_at_take++;
        if (longint'(boundary_time) != committed_boundary)
          moved_boundaries++;
        if (control == FREE && delivery_parity == current) begin
          control <= FENCING;
          current <= !delivery_parity;
          drain_count = drain_delay;
          taken = 1;
          fences_taken++;
        end else begin
          fence_violations++;
          $display("FAIL: fence of half %0d refused at %0t", delivery_parity, $time);
        end
      end
    end

    // drain, host acknowledge and clear
    acknowledge_refused <= 0;
    if (control == FENCING) begin
      if (drain_count > 1)
        drain_count--;
      else
        control <= READOUT;
    end
    if (acknowledge_request) begin
      acknowledge_request = 0;
      if (control == READOUT) begin
        control <= CLEARING;
        clear_count = clear_delay;
      end else
        acknowledge_refused <= 1;
    end
    if (control == CLEARING) begin
      if (clear_count > 1)
        clear_count--;
      else if (!clear_hold)
        control <= FREE;
    end

    // the banks clear both halves after power-up
    if (reset) begin
      initialized <= 0;
      init_count = 0;
    end else if (init_count < 50)
      init_count++;
    else
      initialized <= 1;

    if (side_reset_request) begin
      side_reset_request = 0;
      control <= FREE;
      current <= 0;
    end
  end

  // A lane decides its items against the bus of the cycle before. Across every change of
  // the bus that view must give each item the decision of the present bus, except the
  // two cases that the distance between the stream and the boundary covers (an item not
  // older than the stamp as the gate rises, and an item older than the boundary after
  // the retire) and the half before a commit, which follows the histogram unit's current
  // half through a sampling register anyway.
  typedef struct packed {
    logic        held;
    logic        half;
    shadow_cfg_t settings;
  } decision_t;

  frame_bus_t lane_view;
  bit         lane_view_valid = 0;
  int         view_faults = 0;
  int         view_commits = 0;
  int         view_retires = 0;

  function automatic decision_t decide(frame_bus_t bus, logic [31:0] stamp);
    logic [31:0] from_gate;
    logic [31:0] from_boundary;
    logic        after;
    from_gate = stamp - bus.gate_stamp;
    from_boundary = stamp - bus.boundary;
    after = bus.armed && !from_boundary[31];
    decide.held = bus.gate_active && !from_gate[31];
    decide.half = bus.parity_before ^ after;
    decide.settings = after ? bus.newer : bus.older;
    if (decide.held) begin
      decide.half = 0;
      decide.settings = '0;
    end
  endfunction

  always @(posedge clock) begin
    if (reset || !acquire)
      lane_view_valid <= 0;
    else begin
      if (lane_view_valid && lane_view != frame_bus
          && !(!lane_view.armed && !frame_bus.armed && lane_view.parity_before != frame_bus.parity_before)) begin
        logic [31:0] edge_stamp;
        bit          rising_gate;
        bit          retire;
        rising_gate = frame_bus.gate_active && !lane_view.gate_active;
        retire = lane_view.armed && !frame_bus.armed;
        edge_stamp = rising_gate ? frame_bus.gate_stamp : lane_view.boundary;
        if (frame_bus.armed && !lane_view.armed) view_commits++;
        if (retire) view_retires++;
        for (int step = -3; step <= 3; step++) begin
          logic [31:0] stamp;
          stamp = edge_stamp + 32'(step);
          if (rising_gate && step >= 0) continue;
          if (retire && step < 0) continue;
          if (decide(lane_view, stamp) != decide(frame_bus, stamp) && !decide(lane_view, stamp).held) begin
            view_faults++;
            if (view_faults <= 5)
              $display("FAIL: lane view differs for stamp %h at %0t: %p against %p (%p, %p)", stamp, $time,
                       decide(lane_view, stamp), decide(frame_bus, stamp), lane_view, frame_bus);
          end
        end
      end
      lane_view_valid <= 1;
    end
    lane_view <= frame_bus;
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

  // the host acknowledges the half it has read, as the readout request does
  task automatic acknowledge();
    for (int i = 0; i < 40 && control == FENCING; i++)
      @(negedge clock);
    @(negedge clock);
    acknowledge_request = 1;
    idle(2);
  endtask

  task automatic acknowledge_waiting();
    if (control == FENCING || control == READOUT)
      acknowledge();
    idle(clear_delay + 20);
  endtask

  task automatic check_fence(input longint boundary, input bit extended, input int tag,
                             input string name);
    check(taken_boundary == (boundary >> 8) && taken_extended == extended && taken_tag == 19'(tag),
          $sformatf("%s: fence took boundary %0d extended %0d tag %0d, expected %0d %0d %0d", name,
                    taken_boundary, taken_extended, taken_tag, boundary >> 8, extended, tag));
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

  // the registered settled flag against the compare of the boundary with its value one
  // cycle before, which it replaces
  logic [47:0] boundary_before;
  int          settled_faults = 0;
  int          settled_checks = 0;

  always @(posedge clock)
    if (!reset) begin
      if (dut.first_seen) begin
        settled_checks++;
        if (dut.settled !== (boundary_before == dut.next_boundary))
          settled_faults++;
      end
      boundary_before <= dut.next_boundary;
    end

  longint length_fine = 0;

  initial begin
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] energy_written [4] = '{1024, 2000, 32'h200000, 32'hFFFFFFFF};
    longint start;
    longint boundary;
    int fences_before;
    bit half_before;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    idle(5);
    @(negedge clock);
    reset = 0;

    // no swap before the banks are initialized, and registers held at their limits
    idle(10);
    read_register(8'h09, status);
    check(!status[15] && !status[16] && !frame_bus.parity_before,
          $sformatf("status before initialization %08h", status));
    idle(60);
    read_register(8'h09, status);
    check(status[15] && !status[16], $sformatf("status after initialization %08h", status));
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

    // the acknowledge register is gone: it reads zero and a write changes nothing
    write_register(8'h08, 3);
    read_register(8'h08, value);
    check(value == 0 && control == FREE, "offset 0x08 not inert");

    // the scanner sends before the host writes: an item with acquire low starts no frame,
    // and settings written after it are still in force at once
    send((64'd3 << 40) + 5 * 256);
    idle(3);
    read_register(8'h09, status);
    check(status[4:3] == 2'd0 && !frame_bus.armed && !frame_bus.gate_active,
          $sformatf("an item before acquire started a frame (status %08h)", status));

    // frames of 100,000 coarse ticks from the first item after acquire is set; settings
    // written before are in force for frame 0
    write_register(8'h00, 100000);
    write_register(8'h03, 90);
    write_register(8'h04, 20000);
    write_register(8'h05, 2);
    write_register(8'h06, 300);
    write_register(8'h07, 800);
    idle(2);
    check(frame_bus.older.tau == 90 && frame_bus.older.delay == 20000 && frame_bus.older.nfov == 2
          && frame_bus.older.energy_low == 300 && frame_bus.older.energy_high == 800
          && frame_bus.newer == frame_bus.older,
          $sformatf("settings written before the first item not in force: tau %0d delay %0d",
                    frame_bus.older.tau, frame_bus.older.delay));
    read_register(8'h20, value);
    check(value == 90, $sformatf("tau in force reads %0d before the first item", value));
    read_register(8'h21, value);
    check(value == 20000, $sformatf("delay in force reads %0d before the first item", value));

    // energy limits above 1023 are held at 1023, pending and in force
    foreach (energy_written[k]) begin
      write_register(8'h06, energy_written[k]);
      write_register(8'h07, energy_written[k]);
      read_register(8'h06, value);
      check(value == 1023, $sformatf("e_low written %0h reads %0d", energy_written[k], value));
      read_register(8'h07, value);
      check(value == 1023, $sformatf("e_high written %0h reads %0d", energy_written[k], value));
      read_register(8'h23, value);
      check(value == 1023, $sformatf("e_low written %0h in force %0d", energy_written[k], value));
      read_register(8'h24, value);
      check(value == 1023, $sformatf("e_high written %0h in force %0d", energy_written[k], value));
    end
    write_register(8'h06, 300);
    write_register(8'h07, 800);

    // once acquiring, a write waits for the next committed boundary even before frame 0
    @(negedge clock);
    acquire = 1;
    write_register(8'h06, 310);
    idle(2);
    check(frame_bus.older.energy_low == 300 && frame_bus.newer.energy_low == 300,
          $sformatf("write during acquisition in force at once: e_low %0d",
                    frame_bus.older.energy_low));
    read_register(8'h06, value);
    check(value == 310, $sformatf("pending e_low reads %0d", value));
    length_fine = 100000 * 256;
    start = (64'd3 << 40) + 77 * 256 + 13;
    send(start);
    idle(3);

    read_register(8'h0C, value);
    boundary = ((start >> 8) + 100000) * 256;
    check(value == 32'(((start >> 8) + 100000)), $sformatf("first boundary %0d", value));

    // commit: armed with the boundary, the pending settings become the newer copy
    run_to(boundary - (64'd1 << 24), 20000);
    idle(5);
    check(frame_bus.armed, "boundary not committed ahead of the stream");
    check(boundary_time == 56'(boundary), $sformatf("boundary time %0d expected %0d",
                                                    boundary_time, boundary));
    check(frame_bus.boundary == boundary[31:0], "32-bit boundary");
    check(frame_bus.newer.tau == 90 && frame_bus.newer.delay == 20000 && frame_bus.newer.nfov == 2
          && frame_bus.newer.energy_low == 310,
          "newer settings are the pending ones at commit");
    check(frame_bus.older.energy_low == 300, "frame 0 lost the settings written before acquire");
    check(frame_bus.older.tau == 90, $sformatf("older tau %0d before the boundary",
                                               frame_bus.older.tau));
    check(!frame_bus.gate_active, "gate falls at commit");
    check(!boundary_extended, "first boundary flagged extended");

    // a write in the middle of frame 0, after the commit, waits for the boundary after
    write_register(8'h03, 200);
    idle(2);
    check(frame_bus.newer.tau == 90 && frame_bus.older.tau == 90,
          "write after commit changed the settings of the frame or of the committed boundary");

    // the stream passes the boundary; the histogram unit takes the fence
    run_to(boundary + 20000, 20000);
    idle(20);
    check(!frame_bus.armed, "boundary not retired after it passed");
    check(frame_bus.older.tau == 90 && frame_bus.parity_before == 1,
          "older settings and half after the boundary");
    check(pulses == 1, $sformatf("%0d frame pulses", pulses));
    check(fences_taken == 1 && current == 1 && control == READOUT,
          $sformatf("histogram side after the boundary: %0d fences, half %0d, state %s",
                    fences_taken, current, control.name()));
    check_fence(boundary, 0, 0, "first boundary");
    read_register(8'h15, value);
    check(value[2] && !value[1] && !value[0], $sformatf("frame 0 record flags %0h", value));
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
    check(boundary_extended, "extended flag not offered to the histogram unit");
    read_register(8'h09, status);
    check(!status[15] && status[16] && status[12:5] == 0,
          $sformatf("status while half 0 waits %08h", status));

    // the host acknowledges half 0; the postponed boundary commits once it is clear and its
    // fence carries the extended flag
    acknowledge();
    idle(clear_delay + 10);
    check(frame_bus.armed && boundary_time == 56'(boundary + length_fine),
          "postponed boundary not committed once the half was clear");
    boundary = boundary + length_fine;
    run_to(boundary + 20000, 20000);
    idle(20);
    check(frame_bus.parity_before == 0 && frame_bus.older.tau == 200,
          "postponed boundary passed with the later setting");
    check_fence(boundary, 1, 1, "postponed boundary");
    check(!boundary_extended, "extended flag kept into the next frame");
    read_register(8'h1B, value);
    check(value == 32'(boundary >> 8), "extended frame keeps its true boundary");
    read_register(8'h10, value);
    check(value == 2, $sformatf("frame in half 0 is number %0d", value));

    // a core reset during accumulation marks the frame in progress only
    @(negedge clock);
    core_in_reset = 1;
    idle(3);
    @(negedge clock);
    core_in_reset = 0;
    read_register(8'h15, value);
    check(value[1], "core reset did not mark the frame in progress");
    read_register(8'h1D, value);
    check(!value[1], "core reset marked the closed frame");

    // swap_ready stays low past the boundary because the clear is slow: the boundary is
    // postponed, then committed when the clear ends, and the fence carries the flag
    boundary = boundary + length_fine;
    clear_hold = 1;
    acknowledge();
    check(control == CLEARING, "acknowledge of half 1 refused");
    run_to(boundary - (64'd1 << 23) + 20000, 20000);
    idle(5);
    check(!frame_bus.armed && !swap_ready, "committed while the clear was running");
    read_register(8'h0C, value);
    check(value == 32'((boundary + length_fine) >> 8), $sformatf("slow clear: boundary %0d", value));
    read_register(8'h15, value);
    check(value[0] && value[1], $sformatf("slow clear: frame 2 flags %0h", value));
    check(boundary_extended, "slow clear: extended flag not offered");
    run_to(boundary + 20000, 20000);
    idle(5);
    check(!frame_bus.armed && frame_bus.parity_before == 0 && fences_taken == 2,
          "slow clear: the stream passed the old boundary into a new frame");
    clear_hold = 0;
    idle(10);
    check(frame_bus.armed && boundary_time == 56'(boundary + length_fine),
          "slow clear: postponed boundary not committed when the clear ended");
    boundary = boundary + length_fine;
    run_to(boundary + 20000, 20000);
    idle(20);
    check_fence(boundary, 1, 2, "slow clear");
    check(frame_bus.parity_before == 1 && frame_tag == 3, "slow clear: frame 3 not in half 1");

    // a late fence and a one-cycle boundary_passed: the controller stays armed on the older
    // half, with the boundary held, until the histogram unit has taken the fence
    acknowledge();
    idle(clear_delay + 10);
    boundary = boundary + length_fine;
    latency_random = 0;
    fence_latency = 40;
    passed_pulse = 1;
    fences_before = fences;
    run_to(boundary - 20000, 20000);
    check(frame_bus.armed, "late fence: boundary not committed");
    for (int i = 0; i < 100 && fences == fences_before; i++)
      send(newest + 1000);
    idle(20);
    read_register(8'h09, status);
    check(frame_bus.armed && frame_bus.parity_before == 1 && current == 1 && status[17]
          && boundary_time == 56'(boundary),
          $sformatf("late fence: retired early (status %08h)", status));
    idle(30);
    check(!frame_bus.armed && frame_bus.parity_before == 0 && current == 0,
          "late fence: not retired after the fence was taken");
    check_fence(boundary, 0, 3, "late fence");
    latency_random = 1;
    passed_pulse = 0;

    // an estimator overflow marks the frame in progress only
    read_register(8'h15, value);
    check(!value[1], "frame 4 marked before the overflow");
    @(negedge clock);
    estimator_overflow = 1;
    @(negedge clock);
    estimator_overflow = 0;
    read_register(8'h15, value);
    check(value[1], "overflow did not mark the frame in progress");
    read_register(8'h1D, value);
    check(!value[1], "overflow marked the closed frame");

    // explicit boundary with no frame length: one boundary, then none
    acknowledge();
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
    idle(20);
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
    write_register(8'h09, 32'h2000);
    read_register(8'h09, status);
    check(!status[13], "late flag not cleared");

    // the histogram unit is the authority on the current half: when it restarts in half 0
    // while a boundary waits at the gate, the bus follows it before the commit
    acknowledge_waiting();
    fences_before = fences_taken;
    boundary = ((newest >> 8) + 100000) * 256;
    write_register(8'h01, 32'(boundary >> 8));
    write_register(8'h02, 32'(boundary >> 40));
    run_to(boundary + 20000, 20000);
    idle(20);
    check(frame_bus.parity_before == 1 && current == 1 && control == READOUT,
          $sformatf("restart: frame not in half 1 (parity %0d, half %0d, state %s)",
                    frame_bus.parity_before, current, control.name()));
    boundary = ((newest >> 8) + 100000) * 256;
    write_register(8'h01, 32'(boundary >> 8));
    write_register(8'h02, 32'(boundary >> 40));
    idle(5);
    check(frame_bus.gate_active && !frame_bus.armed, "restart: boundary not at the gate");
    agreement_checked = 0;
    @(negedge clock);
    side_reset_request = 1;
    idle(4);
    agreement_checked = 1;
    idle(2);
    check(frame_bus.parity_before == 0 && frame_bus.armed,
          $sformatf("restart: bus did not follow the histogram unit's half (parity %0d, armed %0d)",
                    frame_bus.parity_before, frame_bus.armed));
    read_register(8'h19, value);
    check(value == 32'(boundary >> 8), "restart: newer frame not logged in half 1");
    run_to(boundary + 20000, 20000);
    idle(20);
    check(fences_taken == fences_before + 2 && frame_bus.parity_before == 1 && current == 1,
          "restart: boundary not fenced from half 0");

    // a frame longer than 2^30 units is armed only within 2^30 of the newest time
    acknowledge_waiting();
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

    // while armed, a core reset or an overflow marks the next frame only once an item of it
    // has reached conditioning
    half_before = frame_bus.parity_before;
    @(negedge clock);
    core_in_reset = 1;
    idle(3);
    @(negedge clock);
    core_in_reset = 0;
    @(negedge clock);
    estimator_overflow = 1;
    @(negedge clock);
    estimator_overflow = 0;
    read_register(half_before ? 8'h1D : 8'h15, value);
    check(value[1], $sformatf("armed: core reset did not mark the frame in progress (flags %0h)", value));
    read_register(half_before ? 8'h15 : 8'h1D, value);
    check(!value[1], $sformatf("armed: core reset marked the next frame before any of its items (flags %0h)", value));
    @(negedge clock);
    newer_taken = 1;
    @(negedge clock);
    newer_taken = 0;
    idle(5);
    read_register(half_before ? 8'h15 : 8'h1D, value);
    check(!value[1], $sformatf("armed: an item of the next frame alone marked it (flags %0h)", value));
    @(negedge clock);
    core_in_reset = 1;
    idle(3);
    @(negedge clock);
    core_in_reset = 0;
    read_register(half_before ? 8'h15 : 8'h1D, value);
    check(value[1], $sformatf("armed: core reset after an item of the next frame did not mark it (flags %0h)", value));

    // with acquisition stopped again a write is in force at once, armed or not
    @(negedge clock);
    acquire = 0;
    write_register(8'h03, 77);
    idle(2);
    check(frame_bus.armed && frame_bus.older.tau == 77 && frame_bus.newer.tau == 77,
          $sformatf("write while stopped: tau %0d before and %0d after the boundary",
                    frame_bus.older.tau, frame_bus.newer.tau));
    read_register(8'h20, value);
    check(value == 77, $sformatf("tau in force reads %0d while stopped", value));
    @(negedge clock);
    acquire = 1;

    // invariants kept over the whole run
    check(view_faults == 0 && view_commits > 0 && view_retires > 0,
          $sformatf("lane view differed on %0d stamps over %0d commits and %0d retires", view_faults,
                    view_commits, view_retires));
    check(disagreements == 0, $sformatf("halves disagreed on %0d cycles", disagreements));
    check(settled_faults == 0 && settled_checks > 0,
          $sformatf("settled differed from the boundary compare on %0d of %0d cycles", settled_faults,
                    settled_checks));
    check(bad_commits == 0, $sformatf("%0d commits into a half not clear", bad_commits));
    check(fence_violations == 0, $sformatf("%0d fences refused", fence_violations));
    check(moved_boundaries == 0, $sformatf("boundary moved before %0d fences were taken",
                                           moved_boundaries));
    check(armed_at_take == fences_taken && fences_taken == fences,
          $sformatf("%0d fences issued, %0d taken, %0d while armed", fences, fences_taken,
                    armed_at_take));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "frame controller seed %0d failed", seed);
    $finish;
  end

endmodule

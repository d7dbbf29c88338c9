`timescale 1ps/1ps
module mdio_tb;

  localparam int HALF = 32;
  localparam logic [15:0] MASK = 16'h0082;
  localparam logic [15:0] VALUE = 16'h0080;
  localparam logic [4:0] DELAY_REGISTER = 5'd20;
  localparam int POLL_BITS = 3;

  logic        clock = 1'b0;
  logic        reset = 1'b1;
  logic        request_valid = 1'b0;
  logic        request_write = 1'b0;
  logic [4:0]  request_phy = 5'd0;
  logic [4:0]  request_register = 5'd0;
  logic [15:0] request_data = '0;
  logic        busy;
  logic [15:0] read_data;
  logic        startup_done;
  logic        startup_no_phy;
  logic        startup_delay_failed;
  logic        mdc;
  logic        mdio_out;
  logic        mdio_drive;
  logic        bus;
  logic        phy_drive;
  logic        phy_out;

  logic        absent = 1'b0;
  logic [15:0] silent_polls = 16'd3;
  logic [15:0] fixed_bits = '0;
  int          frames;
  int          reads;
  int          writes;
  int          errors;
  logic [63:0] last_frame;
  logic [4:0]  last_register;
  logic [4:0]  peek_register = DELAY_REGISTER;
  logic [15:0] peek_value;

  always #4000 clock = ~clock;

  eth_mdio #(
    .HALF_PERIOD(HALF), .PHY_ADDRESS(5'd0), .DELAY_REGISTER(DELAY_REGISTER), .DELAY_MASK(MASK),
    .DELAY_VALUE(VALUE), .POLL_BITS(POLL_BITS)
  ) dut (
    .clock, .reset, .request_valid, .request_write, .request_phy, .request_register, .request_data,
    .busy, .read_data, .startup_done, .startup_no_phy, .startup_delay_failed,
    .mdc, .mdio_out, .mdio_drive, .mdio_in(bus)
  );

  // open-drain style bus with a pull-up
  assign bus = mdio_drive ? mdio_out : phy_drive ? phy_out : 1'b1;

  mdio_phy #(.ADDRESS(5'd0), .DELAY_REGISTER(DELAY_REGISTER)) phy (
    .mdc, .mdio(bus), .drive(phy_drive), .out(phy_out), .absent, .silent_polls, .fixed_bits,
    .frames, .reads, .writes, .errors, .last_frame, .last_register, .peek_register, .peek_value
  );

  // bus monitor: the level and the station's drive at every rising edge of mdc, both drivers
  // at once, and the spacing of every output change from the mdc edges
  logic [63:0] seen_bits;
  logic [63:0] seen_drive;
  int          contention = 0;
  int          spacing_errors = 0;
  int          high_cycles = 0;
  int          low_cycles = 0;
  int          shortest_high = 1 << 30;
  int          shortest_low = 1 << 30;
  int          longest_high = 0;
  int          since_rise = 1 << 20;
  int          since_change = 1 << 20;
  logic        last_mdc = 1'b0;
  logic        last_out = 1'b1;
  logic        last_drive = 1'b0;

  always @(posedge mdc) begin
    seen_bits = {seen_bits[62:0], bus};
    seen_drive = {seen_drive[62:0], mdio_drive};
  end

  always @(negedge clock) begin
    if (mdio_drive && phy_drive)
      contention++;
    if ((mdio_out !== last_out && mdio_drive) || mdio_drive !== last_drive) begin
      if (mdc || since_rise + 1 < HALF)
        spacing_errors++;
      since_change = 0;
    end else begin
      since_change++;
    end
    if (mdc && !last_mdc) begin
      if (since_change + 1 < HALF)
        spacing_errors++;
      since_rise = 0;
      if (low_cycles > 0 && low_cycles < shortest_low)
        shortest_low = low_cycles;
    end else begin
      since_rise++;
    end
    if (!mdc && last_mdc) begin
      shortest_high = high_cycles < shortest_high ? high_cycles : shortest_high;
      longest_high = high_cycles > longest_high ? high_cycles : longest_high;
    end
    high_cycles = mdc ? (last_mdc ? high_cycles + 1 : 1) : 0;
    low_cycles = !mdc ? (!last_mdc ? low_cycles + 1 : 1) : low_cycles;
    last_mdc = mdc;
    last_out = mdio_out;
    last_drive = mdio_drive;
  end

  int passed = 0;
  int failed = 0;
  string why;

  task automatic check(input bit condition, input string message);
    if (!condition && why == "")
      why = message;
  endtask

  task automatic finish_test(input string name);
    if (why == "") begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, why);
    end
    why = "";
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clock);
  endtask

  task automatic wait_idle(input int limit);
    int waited = 0;
    while (busy && waited < limit) begin
      @(posedge clock);
      waited++;
    end
  endtask

  task automatic request(input bit write, input logic [4:0] number, input logic [15:0] data);
    @(negedge clock);
    request_valid = 1'b1;
    request_write = write;
    request_register = number;
    request_data = data;
    @(negedge clock);
    request_valid = 1'b0;
  endtask

  task automatic pulse_reset(input int length);
    @(negedge clock);
    reset = 1'b1;
    cycles(length);
    @(negedge clock);
    reset = 1'b0;
  endtask

  function automatic logic [63:0] write_bits(input logic [4:0] number, input logic [15:0] data);
    return {32'hFFFF_FFFF, 2'b01, 2'b01, 5'd0, number, 2'b10, data};
  endfunction

  function automatic logic [63:0] read_bits(input logic [4:0] number, input logic [15:0] data);
    return {32'hFFFF_FFFF, 2'b01, 2'b10, 5'd0, number, 2'b10, data};
  endfunction

  localparam int FRAME = 64 * 2 * HALF;

  initial begin
    int earlier;
    int errors_before;
    bit refused;
    int polls_before;

    why = "";
    cycles(20);
    @(negedge clock);
    reset = 1'b0;

    // start-up: three polls find the phy silent, the fourth answers; then read, write, read back
    check(busy, "not busy in the first cycle after reset");
    wait_idle(20 * FRAME);
    check(startup_done && !startup_no_phy && !startup_delay_failed, "start-up status");
    check(reads == 6 && writes == 1, $sformatf("start-up frames: %0d reads, %0d writes", reads, writes));
    check(peek_value == ((16'h0102 & ~MASK) | VALUE), $sformatf("delay register holds %h", peek_value));
    check(errors == 0 && contention == 0, $sformatf("bus errors %0d, contention %0d", errors, contention));
    finish_test("startup");

    // a write frame, bit for bit
    earlier = frames;
    request(1'b1, 5'd9, 16'hA5C3);
    check(busy, "not busy after a request");
    wait_idle(2 * FRAME);
    cycles(4);
    check(frames == earlier + 1, "write frame not seen by the phy");
    check(seen_bits == write_bits(5'd9, 16'hA5C3), $sformatf("write frame %h", seen_bits));
    check(&seen_drive, $sformatf("station released the bus in a write: %h", seen_drive));
    peek_register = 5'd9;
    cycles(1);
    check(peek_value == 16'hA5C3 && errors == 0, $sformatf("phy register 9 holds %h", peek_value));
    finish_test("write_frame");

    // a read frame: the station drives up to the turnaround, the phy answers
    request(1'b0, 5'd9, 16'h0000);
    wait_idle(2 * FRAME);
    cycles(4);
    check(seen_bits == read_bits(5'd9, 16'hA5C3), $sformatf("read frame %h", seen_bits));
    check(seen_drive == 64'hFFFF_FFFF_FFFC_0000, $sformatf("station drive %h", seen_drive));
    check(read_data == 16'hA5C3, $sformatf("read data %h", read_data));
    check(errors == 0 && contention == 0, $sformatf("bus errors %0d, contention %0d", errors, contention));
    finish_test("read_frame");

    // mdc at most 2.5 MHz, high and low at least 160 ns, output half a period from each rising edge
    check(shortest_high >= 20 && shortest_low >= 20 && shortest_high + shortest_low >= 50,
           $sformatf("mdc high %0d, low %0d cycles", shortest_high, shortest_low));
    check(longest_high == HALF && shortest_high == HALF, "mdc high time varies");
    check(spacing_errors == 0, $sformatf("%0d output changes within half a period of mdc rising", spacing_errors));
    finish_test("mdc_timing");

    // a request while busy is ignored, and busy holds to the end of the frame
    earlier = frames;
    request(1'b1, 5'd10, 16'h1111);
    cycles(100);
    request(1'b0, 5'd3, 16'h0000);
    for (int i = 0; i < FRAME - 200; i++) begin
      @(posedge clock);
      check(busy, "busy fell inside the frame");
    end
    wait_idle(2 * FRAME);
    cycles(2 * FRAME);
    check(frames == earlier + 1, $sformatf("%0d frames for a request and one made while busy", frames - earlier));
    check(seen_bits == write_bits(5'd10, 16'h1111), "the frame in progress changed");
    finish_test("request_while_busy");

    // a reset in mid-frame: the frame runs to its end, then the start-up sequence runs again,
    // and a request in the first cycle after the reset is not taken
    earlier = writes;
    errors_before = errors;
    request(1'b1, 5'd11, 16'h2222);
    cycles(40 * 2 * HALF);
    pulse_reset(40);
    refused = busy;
    request_valid = 1'b1;
    request_write = 1'b1;
    request_register = 5'd12;
    request_data = 16'h3333;
    @(negedge clock);
    request_valid = 1'b0;
    check(refused, "not busy in the first cycle after the reset");
    wait_idle(20 * FRAME);
    peek_register = 5'd11;
    cycles(1);
    check(peek_value == 16'h2222, $sformatf("frame cut by the reset: register 11 holds %h", peek_value));
    peek_register = 5'd12;
    cycles(1);
    check(peek_value == 16'h0000, "the request in the first cycle after the reset was taken");
    check(writes == earlier + 2, $sformatf("%0d writes, expected the cut frame and the start-up one",
                                           writes - earlier));
    check(errors == errors_before && contention == 0, "bus errors after the reset");
    check(startup_done && !startup_delay_failed, "start-up after the reset");
    finish_test("reset_mid_frame");

    // the frame that runs on through a reset is no answer to the identifier poll, which
    // must still find the phy silent twice before the delay steps run
    earlier = reads;
    polls_before = phy.polls;
    silent_polls = 16'(phy.polls + 2);
    request(1'b1, 5'd25, 16'h4C1D);
    cycles(60 * 2 * HALF);
    pulse_reset(40);
    wait_idle(20 * FRAME);
    check(phy.polls == polls_before + 2, $sformatf("%0d silent polls after the reset, expected 2",
                                                   phy.polls - polls_before));
    check(reads == earlier + 5, $sformatf("%0d reads after the reset, expected 3 polls and 2 of the delay",
                                          reads - earlier));
    check(startup_done && !startup_no_phy && !startup_delay_failed, "start-up after the reset");
    finish_test("reset_in_host_frame");

    // no phy on the bus: the start-up gives up after its polls
    absent = 1'b1;
    earlier = reads;
    pulse_reset(4);
    wait_idle(40 * FRAME);
    check(startup_done && startup_no_phy, "no phy not reported");
    check(reads - earlier == (1 << POLL_BITS), $sformatf("%0d polls", reads - earlier));
    absent = 1'b0;
    finish_test("no_phy");

    // delay controls that ignore writes are reported by the read back
    fixed_bits = 16'h0080;
    silent_polls = 16'd0;
    phy.registers[DELAY_REGISTER] = 16'h0102;
    pulse_reset(4);
    wait_idle(20 * FRAME);
    check(startup_done && !startup_no_phy && startup_delay_failed, "failed delay check not reported");
    fixed_bits = 16'h0000;
    pulse_reset(4);
    wait_idle(20 * FRAME);
    check(startup_done && !startup_delay_failed, "delay check after a good write");
    finish_test("delay_check");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

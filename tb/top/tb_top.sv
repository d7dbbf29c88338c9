`timescale 1ps/1ps
`ifndef PET_GAIN_TABLE
`define PET_GAIN_TABLE(m) dut.conditioning.lanes[m].conditioning.gain_table
`endif

module tb_top
  import link_tb_pkg::*;
#(
  parameter int IMAGE = 0,
  parameter int NFOV_MAX = 3
) (
  input  logic        board_reset_n,

  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,

  output logic        frame_pulse,
  output logic        error_led,
  output logic [15:0] link_led
);

  // scanner reference
  logic ref_clock = 1'b0;

  always #4000 ref_clock = ~ref_clock;

  // pins
  logic [15:0] link_in;
  logic [15:0] link_window;
  logic [3:0]  lane_out;
  logic        sram_a_clock, sram_a_ce_n, sram_a_we_n, sram_a_oe_n;
  logic        sram_b_clock, sram_b_ce_n, sram_b_we_n, sram_b_oe_n;
  logic [18:0] sram_a_address, sram_b_address;
  wire  [35:0] sram_a_data, sram_b_data;
  logic        phy_mdc, phy_reset_n;
  wire         phy_mdio;

  pullup (phy_mdio);

  // phy management slave with the identifier, status and delay registers
  logic        phy_drive;
  logic        phy_out;
  int          phy_frames;
  int          phy_reads;
  int          phy_writes;
  int          phy_errors;
  logic [63:0] phy_last_frame;
  logic [4:0]  phy_last_register;
  logic [15:0] phy_delay;

  assign phy_mdio = phy_drive ? phy_out : 1'bz;

  int          phy_reset_hold_ns = 0;
  int          phy_resets;

  mdio_phy phy_management (
    .mdc(phy_mdc), .mdio(phy_mdio), .drive(phy_drive), .out(phy_out), .absent(1'b0), .silent_polls(16'd1),
    .fixed_bits(16'd0), .reset_n(phy_reset_n), .reset_hold_ns(phy_reset_hold_ns), .resets(phy_resets),
    .frames(phy_frames), .reads(phy_reads), .writes(phy_writes), .errors(phy_errors),
    .last_frame(phy_last_frame), .last_register(phy_last_register), .peek_register(5'd20), .peek_value(phy_delay)
  );

  // a management frame starts at the first mdc rise after a quiet bus
  realtime     mdc_last_rise = -1.0e9;
  realtime     mdc_frame_start = -1.0;

  always @(posedge phy_mdc) begin
    if ($realtime - mdc_last_rise > 2.0e6)
      mdc_frame_start = $realtime;
    mdc_last_rise = $realtime;
  end

  export "DPI-C" function tb_phy_reset_hold;
  export "DPI-C" function tb_phy_state;
  export "DPI-C" function tb_mdio_frame_start_ps;

  function void tb_phy_reset_hold(input int ns);
    phy_reset_hold_ns = ns;
  endfunction

  // 0 in its own reset, 1 resets seen, 2 delay register, 3 phy_reset_n, 4 frames, 5 errors
  function int tb_phy_state(input int which);
    case (which)
      0: return int'(phy_management.in_reset());
      1: return phy_resets;
      2: return int'(phy_delay);
      3: return int'(phy_reset_n);
      4: return phy_frames;
      default: return phy_errors;
    endcase
  endfunction

  function real tb_mdio_frame_start_ps();
    return mdc_frame_start;
  endfunction

  // a synthesized netlist has its parameters fixed
`ifdef PET_NETLIST
  pet_top dut (
`else
  pet_top #(.IMAGE(IMAGE), .NFOV_MAX(NFOV_MAX)) dut (
`endif
    .ref_clock, .board_reset_n, .link_in, .lane_out,
    .sram_a_clock, .sram_a_ce_n, .sram_a_we_n, .sram_a_oe_n, .sram_a_address, .sram_a_data,
    .sram_b_clock, .sram_b_ce_n, .sram_b_we_n, .sram_b_oe_n, .sram_b_address, .sram_b_data,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .phy_mdc, .phy_mdio, .phy_reset_n,
    .frame_pulse, .error_led, .link_led);

  // memories
  zbt_sram sram_a (
    .clock(sram_a_clock), .ce_n(sram_a_ce_n), .we_n(sram_a_we_n), .oe_n(sram_a_oe_n),
    .address(sram_a_address), .data(sram_a_data));

  zbt_sram sram_b (
    .clock(sram_b_clock), .ce_n(sram_b_ce_n), .we_n(sram_b_we_n), .oe_n(sram_b_oe_n),
    .address(sram_b_address), .data(sram_b_data));

  // list-mode lanes
  listmode_receiver #(.LANES(4)) lanes (.lane_pins(lane_out));

  // link streams, loaded from the host side before the start
  logic [9:0]  stream [16][$];
  real         link_phase [16];
  real         link_drift [16];
  real         link_span [16];
  int          link_jitter [16];
  bit          links_on = 1'b0;
  realtime     stream_first [16];
  realtime     stream_last [16];

  for (genvar link = 0; link < 16; link++) begin : links
    link_driver #(.QUEUE_DEPTH(4096)) driver (.pin(link_in[link]), .window(link_window[link]));

    // The line stays low until the host turns the links on, and then sends the stream from
    // its first character, so the phase drifts from the first marker of the preamble on. The
    // first character is queued before the driver starts, which would otherwise open with
    // an idle pair of its own. The first and last characters carry tags that time their
    // departure.
    initial begin
      stream_first[link] = -1.0;
      stream_last[link] = -1.0;
      wait (links_on);
      driver.phase_ps = link_phase[link];
      driver.drift_ps_per_us = link_drift[link];
      driver.drift_span_ps = link_span[link];
      driver.jitter_ps = link_jitter[link];
      driver.push(raw_entry(stream[link][0], 1'b0), link);
      driver.enable = 1'b1;
      for (int index = 1; index < stream[link].size(); index++)
        driver.push(raw_entry(stream[link][index], 1'b0), index == stream[link].size() - 1 ? 16 + link : -1);
      wait (driver.head == driver.tail);
      stream_first[link] = driver.tag_time[link];
      stream_last[link] = driver.tag_time[16 + link];

      // without markers the receiver cannot follow the phase, so it stops where it is
      driver.phase_ps = driver.current_phase();
      driver.drift_ps_per_us = 0.0;
    end
  end

  // host interface, called from the C++ side
  export "DPI-C" function tb_stream_push;
  export "DPI-C" function tb_link_setup;
  export "DPI-C" function tb_links_enable;
  export "DPI-C" function tb_link_phase_ps;
  export "DPI-C" function tb_stream_time_ps;
  export "DPI-C" function tb_sram_fill;
  export "DPI-C" function tb_sram_dump;
  export "DPI-C" function tb_sram_coherence_reads;
  export "DPI-C" function tb_sram_timing_violations;
  export "DPI-C" function tb_sram_reset_flag_errors;
  export "DPI-C" function tb_packets_drain;
  export "DPI-C" function tb_lane_errors;
  export "DPI-C" function tb_gain_backdoor;

  function void tb_stream_push(input int link, input int code);
    stream[link].push_back(10'(code));
  endfunction

  function void tb_link_setup(input int link, input real phase_ps, input real drift_ps_per_us,
                              input real drift_span_ps, input int jitter_ps);
    link_phase[link] = phase_ps;
    link_drift[link] = drift_ps_per_us;
    link_span[link] = drift_span_ps;
    link_jitter[link] = jitter_ps;
  endfunction

  function void tb_links_enable();
    links_on = 1'b1;
  endfunction

  // phase of the link's bit edges now, against the time at which it was turned on
  function real tb_link_phase_ps(input int link);
    case (link)
      0: return links[0].driver.current_phase();
      1: return links[1].driver.current_phase();
      2: return links[2].driver.current_phase();
      3: return links[3].driver.current_phase();
      4: return links[4].driver.current_phase();
      5: return links[5].driver.current_phase();
      6: return links[6].driver.current_phase();
      7: return links[7].driver.current_phase();
      8: return links[8].driver.current_phase();
      9: return links[9].driver.current_phase();
      10: return links[10].driver.current_phase();
      11: return links[11].driver.current_phase();
      12: return links[12].driver.current_phase();
      13: return links[13].driver.current_phase();
      14: return links[14].driver.current_phase();
      default: return links[15].driver.current_phase();
    endcase
  endfunction

  // departure of the first (which 0) or last (which 1) stream character, -1 until every
  // character of the link has left
  function real tb_stream_time_ps(input int link, input int which);
    return which == 0 ? stream_first[link] : stream_last[link];
  endfunction

  // power-up contents: random counts with good parity, so a missed clear shows as a wrong bin
  function automatic logic [35:0] sram_word(input logic [31:0] count);
    return {^count[31:24], ^count[23:16], ^count[15:8], ^count[7:0], count};
  endfunction

  function void tb_sram_fill(input int seed);
    int unsigned state;
    state = 32'(seed) | 32'h1;
    for (int address = 0; address < (1 << 19); address++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      sram_a.memory[address] = sram_word(state);
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      sram_b.memory[address] = sram_word(state);
    end
  endfunction

  // one half of both devices: "port address count parity_ok" for every word that is not zero
  function int tb_sram_dump(input string path, input int half);
    int file;
    int words;
    logic [35:0] word;
    words = 0;
    file = $fopen(path, "w");
    if (file == 0)
      return -1;
    for (int low = 0; low < (1 << 18); low++) begin
      word = sram_a.memory[{1'(half), 18'(low)}];
      if (word[31:0] !== 32'd0) begin
        $fwrite(file, "0 %05x %0d %0d\n", {1'(half), 18'(low)}, word[31:0], word == sram_word(word[31:0]));
        words++;
      end
      word = sram_b.memory[{1'(half), 18'(low)}];
      if (word[31:0] !== 32'd0) begin
        $fwrite(file, "1 %05x %0d %0d\n", {1'(half), 18'(low)}, word[31:0], word == sram_word(word[31:0]));
        words++;
      end
    end
    $fclose(file);
    return words;
  endfunction

  function int tb_sram_coherence_reads();
    return int'(sram_a.coherence_reads + sram_b.coherence_reads);
  endfunction

  // sram_in_reset comes from a register in the histogram unit; it must equal the or of its terms
  int         sram_reset_flag_errors = 0;
`ifndef PET_NETLIST
  logic [7:0] queue_write_flushing;

  for (genvar k = 0; k < 8; k++) begin : queue_flag
    assign queue_write_flushing[k] = dut.histogram.queue[k].fifo.write_flushing;
  end

  always @(negedge dut.core_clock)
    if (dut.sram_in_reset !== (dut.histogram.sram_reset_core || |dut.histogram.queue_peer_reset
                               || |queue_write_flushing))
      sram_reset_flag_errors++;
`endif

  function int tb_sram_reset_flag_errors();
    return sram_reset_flag_errors;
  endfunction

  function int tb_sram_timing_violations();
    return int'(sram_a.timing_violations + sram_b.timing_violations);
  endfunction

  // packets as each lane received them: "lane good count coarse end_ps event..." appended to
  // path; the host restores their order, which survives a reset that restarts the rotation
  function int tb_packets_drain(input string path);
    int file;
    int count;
    longint ended;
    logic [698:0] packet;
    count = 0;
    file = $fopen(path, "a");
    if (file == 0)
      return -1;
    for (int lane = 0; lane < 4; lane++)
      while (lanes.lane_packets[lane].size() != 0) begin
        packet = lanes.lane_packets[lane].pop_front();
        ended = lanes.lane_times[lane].pop_front();
        // {epoch, good, lane, count, coarse, events}
        $fwrite(file, "%0d %0d %0d %012x %0d %0d", packet[694:693], packet[695], packet[692:688], packet[687:640],
                ended, packet[698:696]);
        for (int index = 0; index < int'(packet[692:688]) && index < 16; index++)
          $fwrite(file, " %010x", packet[40 * index +: 40]);
        $fwrite(file, "\n");
        count++;
      end
    $fclose(file);
    return count;
  endfunction

  // receiver error counts: crc, code, disparity, framing, idle, realignments
  function int tb_lane_errors(input int which);
    case (which)
      0: return lanes.crc_errors;
      1: return lanes.code_errors;
      2: return lanes.disparity_errors;
      3: return lanes.framing_errors;
      4: return lanes.idle_errors;
      5: return lanes.realignments;
      default: return lanes.packets;
    endcase
  endfunction

`ifndef PET_NETLIST
  // debugging aid: +merged_dump=FILE writes every item that leaves the merge, in the format
  // of the model's merged.txt
  int merged_file = 0;

  initial begin
    string path;
    if ($value$plusargs("merged_dump=%s", path))
      merged_file = $fopen(path, "w");
  end

  // +stall_watch reports every stretch of more than 1 us in which the merged stream waits
  bit      stall_watch = 1'b0;
  realtime stall_start = -1.0;
  logic    stall_coincidence;
  logic    stall_estimator;

  logic    line_ready;
  int      line_occupancy;

  initial stall_watch = $test$plusargs("stall_watch");

  // the delay line exists in the clinical image only
  if (IMAGE == 0) begin : clinical_line
    assign line_ready = dut.clinical.delayed_window.line_ready;
    assign line_occupancy = int'(dut.clinical.delayed_window.occupancy);
  end else begin : service_line
    assign line_ready = 1'b1;
    assign line_occupancy = 0;
  end

  always @(posedge dut.core_clock)
    if (stall_watch) begin
      if (dut.merged_valid && !dut.merged_ready) begin
        if (stall_start < 0) begin
          stall_start = $realtime;
          stall_coincidence = dut.coincidence_ready;
          stall_estimator = dut.estimator_merged_ready;
        end
      end else if (stall_start >= 0) begin
        if ($realtime - stall_start > 1.0e6)
          $display("%0t merged stream waited %0.2f us from %0t, at its start coincidence ready %0d, estimator ready %0d, delay line ready %0d, occupancy %0d",
                   $realtime, ($realtime - stall_start) / 1.0e6, stall_start, stall_coincidence, stall_estimator,
                   line_ready, line_occupancy);
        stall_start = -1.0;
      end
    end

  // +sram_watch=PORT_ADDRESS (port in bit 19) reports every command at that word and every
  // change of its contents
  int          watch = -1;
  logic [35:0] watch_value;
  int          watch_follow = 0;

  initial begin
    if (!$value$plusargs("sram_watch=%h", watch))
      watch = -1;
  end

  always @(posedge sram_a_clock)
    if (watch >= 0) begin
      if (watch[19] == 1'b0 && !sram_a_ce_n && sram_a_address == watch[18:0])
        $display("%0t sram a %s %05x", $realtime, sram_a_we_n ? "read" : "write", watch[18:0]);
      if (watch[19] == 1'b1 && !sram_b_ce_n && sram_b_address == watch[18:0]) begin
        $display("%0t sram b %s %05x", $realtime, sram_b_we_n ? "read" : "write", watch[18:0]);
        watch_follow = 5;
      end
      if (watch_follow > 0) begin
        watch_follow--;
        $display("%0t   sram b pins: ce_n %0d we_n %0d address %05x data %09x, port read_data %09x", $realtime,
                 sram_b_ce_n, sram_b_we_n, sram_b_address, sram_b_data, dut.sram_b.read_data);
      end
      if ((watch[19] ? sram_b.memory[watch[18:0]] : sram_a.memory[watch[18:0]]) !== watch_value) begin
        watch_value = watch[19] ? sram_b.memory[watch[18:0]] : sram_a.memory[watch[18:0]];
        $display("%0t sram word %05x now %0d", $realtime, watch[18:0], watch_value[31:0]);
      end
    end

  always @(posedge dut.core_clock)
    if (merged_file != 0 && dut.merged_valid && dut.merged_ready)
      $fwrite(merged_file, "%0d %0d %08x %0d %0d %06x\n", dut.merged.single, dut.merged.module_id,
              dut.merged.stamp, dut.merged.crystal, dut.merged.energy, dut.merged.coarse_hi);
`endif

  // time at which each domain's reset last ended, to tell whether a request was waiting then
  realtime reset_released [5];

  initial for (int domain = 0; domain < 5; domain++) reset_released[domain] = -1.0;

`ifndef PET_NETLIST
  always @(negedge dut.reset_link_left) reset_released[0] = $realtime;
  always @(negedge dut.reset_link_right) reset_released[1] = $realtime;
  always @(negedge dut.reset_core) reset_released[2] = $realtime;
  always @(negedge dut.reset_sram) reset_released[3] = $realtime;
  always @(negedge dut.reset_eth_rx) reset_released[4] = $realtime;
`endif

  export "DPI-C" function tb_reset_released_ps;

  function real tb_reset_released_ps(input int domain);
    return reset_released[domain];
  endfunction

  // Testbench only: loads a gain table entry straight into the conditioning memory.
  // Single-register writes over Ethernet would take tens of milliseconds of
  // simulated time for all 32,768 entries.
  function void tb_gain_backdoor(input int module_id, input int crystal, input int value);
`ifdef PET_NETLIST
    $fatal(1, "the gain backdoor needs the RTL");
`else
    case (module_id)
      0: `PET_GAIN_TABLE(0)[crystal] = 18'(value);
      1: `PET_GAIN_TABLE(1)[crystal] = 18'(value);
      2: `PET_GAIN_TABLE(2)[crystal] = 18'(value);
      3: `PET_GAIN_TABLE(3)[crystal] = 18'(value);
      4: `PET_GAIN_TABLE(4)[crystal] = 18'(value);
      5: `PET_GAIN_TABLE(5)[crystal] = 18'(value);
      6: `PET_GAIN_TABLE(6)[crystal] = 18'(value);
      7: `PET_GAIN_TABLE(7)[crystal] = 18'(value);
      8: `PET_GAIN_TABLE(8)[crystal] = 18'(value);
      9: `PET_GAIN_TABLE(9)[crystal] = 18'(value);
      10: `PET_GAIN_TABLE(10)[crystal] = 18'(value);
      11: `PET_GAIN_TABLE(11)[crystal] = 18'(value);
      12: `PET_GAIN_TABLE(12)[crystal] = 18'(value);
      13: `PET_GAIN_TABLE(13)[crystal] = 18'(value);
      14: `PET_GAIN_TABLE(14)[crystal] = 18'(value);
      default: `PET_GAIN_TABLE(15)[crystal] = 18'(value);
    endcase
`endif
  endfunction

endmodule

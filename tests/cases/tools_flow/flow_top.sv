module flow_top (
  input  logic        ref_clock,
  input  logic        reset_in,
  input  logic        serial_in,
  input  logic [3:0]  gain,
  output logic [15:0] total,
  output logic        total_valid,
  output logic        busy
);

  // clocks: 250 MHz edge clock, 125 MHz link clock and 100 MHz core clock from one PLL
  logic fast_clock, core_clock, locked, edge_clock, link_clock;

  (* FREQUENCY_PIN_CLKI="125" *) (* FREQUENCY_PIN_CLKOP="250" *) (* FREQUENCY_PIN_CLKOS="100" *)
  EHXPLLL #(
    .CLKI_DIV(25), .CLKFB_DIV(50), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(1), .CLKOS_FPHASE(0)
  ) pll (
    .CLKI(ref_clock), .CLKFB(fast_clock), .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0),
    .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0),
    .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .CLKOP(fast_clock), .CLKOS(core_clock), .CLKOS2(),
    .CLKOS3(), .LOCK(locked), .INTLOCK(), .REFCLK(), .CLKINTFB());
  ECLKSYNCB edge_sync (.ECLKI(fast_clock), .STOP(1'b0), .ECLKO(edge_clock));
  CLKDIVF #(.DIV("2.0")) divider (.CLKI(edge_clock), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(link_clock));

  // resets, asserted at once and released on each clock
  (* async_reg = "true" *) logic [2:0] link_release;
  (* async_reg = "true" *) logic [2:0] core_release;
  logic reset_link, reset_core;

  always_ff @(posedge link_clock or posedge reset_in)
    if (reset_in) link_release <= '1;
    else link_release <= {link_release[1:0], !locked};
  always_ff @(posedge core_clock or posedge reset_in)
    if (reset_in) core_release <= '1;
    else core_release <= {core_release[1:0], !locked};
  assign reset_link = link_release[2];
  assign reset_core = core_release[2];

  // link side: 4:1 input gearing into 16-bit words
  logic [3:0]  sampled;
  logic [15:0] word;
  logic [1:0]  phase;
  logic        word_valid;

  IDDRX2F sampler (.D(serial_in), .SCLK(link_clock), .ECLK(edge_clock), .RST(reset_link), .ALIGNWD(1'b0),
    .Q0(sampled[0]), .Q1(sampled[1]), .Q2(sampled[2]), .Q3(sampled[3]));

  always_ff @(posedge link_clock) begin
    word <= {word[11:0], sampled};
    phase <= reset_link ? 2'd0 : phase + 2'd1;
    word_valid <= !reset_link && phase == 2'd3;
  end

  // 16-entry async FIFO with Gray pointers
  logic [15:0] storage [16];
  logic [4:0]  write_pointer, write_gray, read_pointer, read_gray;
  (* async_reg = "true" *) logic [4:0] read_gray_meta, read_gray_at_write;
  (* async_reg = "true" *) logic [4:0] write_gray_meta, write_gray_at_read;
  logic        full, empty;

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  assign full = write_gray == {~read_gray_at_write[4:3], read_gray_at_write[2:0]};

  always_ff @(posedge link_clock) begin
    read_gray_meta <= read_gray;
    read_gray_at_write <= read_gray_meta;
    if (reset_link) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (word_valid && !full) begin
      storage[write_pointer[3:0]] <= word;
      write_pointer <= write_pointer + 5'd1;
      write_gray <= to_gray(write_pointer + 5'd1);
    end
  end

  assign empty = read_gray == write_gray_at_read;

  logic [15:0] sample;
  logic        sample_valid;

  always_ff @(posedge core_clock) begin
    write_gray_meta <= write_gray;
    write_gray_at_read <= write_gray_meta;
    sample_valid <= 1'b0;
    if (reset_core) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (!empty) begin
      sample <= storage[read_pointer[3:0]];
      sample_valid <= 1'b1;
      read_pointer <= read_pointer + 5'd1;
      read_gray <= to_gray(read_pointer + 5'd1);
    end
  end

  // core side: scale, accumulate, keep a history in block RAM
  logic [17:0] scaled_a, scaled_b;
  logic [35:0] product;
  logic [35:0] history [512];
  logic [8:0]  history_address;
  logic [35:0] history_word;
  logic [1:0]  stage_valid;

  always_ff @(posedge core_clock) begin
    scaled_a <= {2'b00, sample};
    scaled_b <= {14'd0, gain};
    product <= scaled_a * scaled_b;
    stage_valid <= {stage_valid[0], sample_valid};
    if (stage_valid[1]) begin
      history[history_address] <= product;
      history_address <= history_address + 9'd1;
    end
    history_word <= history[history_address - 9'd7];
    if (reset_core) begin
      total <= '0;
      total_valid <= 1'b0;
    end else begin
      total <= total + product[15:0] + history_word[17:2];
      total_valid <= stage_valid[1];
    end
  end

  // a core level seen by the link side through two flip-flops
  logic core_busy;
  (* async_reg = "true" *) logic [1:0] busy_at_link;

  always_ff @(posedge core_clock) core_busy <= !empty;
  always_ff @(posedge link_clock) busy_at_link <= {busy_at_link[0], core_busy};
  assign busy = busy_at_link[1];

endmodule

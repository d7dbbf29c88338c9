module sync_top (
  input  logic       clock_a,
  input  logic       reset_in,
  input  logic       level_in,
  output logic [6:0] status
);

  logic       clock_b;
  logic       locked;
  logic       reset_a;
  logic       reset_b;

  (* keep *) EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(2), .CLKOP_DIV(4), .CLKOP_CPHASE(3)) pll (
    .CLKI(clock_a), .CLKFB(clock_b), .CLKOP(clock_b), .LOCK(locked), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0));

  reset_sync release_a (.clock(clock_a), .reset_in, .reset_out(reset_a));
  reset_sync release_b (.clock(clock_b), .reset_in, .reset_out(reset_b));

  // clock_b side
  logic       toggle_b;
  logic [3:0] count_b;
  logic       count_ready;

  always_ff @(posedge clock_b)
    if (reset_b) begin
      toggle_b <= 1'b0;
      count_b <= '0;
    end else begin
      toggle_b <= !toggle_b;
      if (count_ready)
        count_b <= count_b + 1'b1;
    end

  // levels into clock_a
  logic lock_synced, toggle_synced, pin_synced;
  logic lock_level, toggle_level, pin_level;

  sync_bits lock_sync (.clock(clock_a), .reset(reset_a), .data_in(locked), .data_out(lock_synced));
  sync_bits toggle_sync (.clock(clock_a), .reset(reset_a), .data_in(toggle_b), .data_out(toggle_synced));
  sync_bits pin_sync (.clock(clock_a), .reset(reset_a), .data_in(level_in), .data_out(pin_synced));

  assign lock_level = lock_synced;
  assign toggle_level = toggle_synced;
  assign pin_level = pin_synced;

  // a count through the handshake
  logic       count_valid;
  logic [3:0] count_a;

  handshake_word #(.WIDTH(4)) count_crossing (
    .source_clock(clock_b), .source_reset(reset_b), .source_valid(1'b1), .source_ready(count_ready),
    .source_data(count_b), .destination_clock(clock_a), .destination_reset(reset_a),
    .destination_valid(count_valid), .destination_data(count_a));

  always_ff @(posedge clock_a)
    if (reset_a)
      status <= '0;
    else begin
      status[0] <= lock_level;
      status[1] <= toggle_level;
      status[2] <= pin_level;
      if (count_valid)
        status[6:3] <= count_a;
    end

endmodule

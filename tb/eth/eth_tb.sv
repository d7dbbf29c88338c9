module eth_tb
  import eth_pkg::*;
#(
  parameter int TIMEOUT_BITS = 16
) (
  input  logic        eth_tx_clock,
  input  logic        eth_tx_clock_90,
  input  logic        core_clock,
  input  logic        reset_eth_tx,
  input  logic        reset_eth_rx,
  input  logic        reset_core,

  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,

  // core-side model controls
  input  logic [7:0]  register_latency,
  input  logic [2:0]  stall_level,
  input  logic        readout_freeze,
  input  logic [7:0]  debug_address,
  output logic [31:0] debug_data,
  output logic [31:0] bus_writes,
  output logic [31:0] bus_reads,
  output logic [19:0] last_write_address,
  output logic [31:0] last_write_data,
  output logic [31:0] protocol_errors,

  input  logic        half_load,
  input  logic        half_load_index,
  input  logic        half_load_complete,
  input  logic [31:0] half_load_frame,
  input  logic [1:0]  half_load_flags,
  input  logic [47:0] half_load_boundary,
  output logic [1:0]  half_complete,
  output logic [1:0]  half_invalid,
  output logic [31:0] readout_requests,
  output logic [31:0] acknowledges,
  output logic [31:0] chunk_flag_errors,

  // phy model
  output int          mdio_frames,
  output int          mdio_errors,
  output int          mdio_contention,
  input  logic [4:0]  mdio_peek_register,
  output logic [15:0] mdio_peek_value
);

  logic             eth_rx_clock;
  logic [7:0]       rx_data;
  logic             rx_valid;
  logic             rx_error;
  logic [7:0]       tx_data;
  logic             tx_valid;

  logic             reg_valid;
  logic             reg_write;
  logic [19:0]      reg_address;
  logic [31:0]      reg_wdata;
  logic             reg_ready;
  logic [31:0]      reg_rdata;

  logic             readout_request_valid;
  readout_request_t readout_request;
  logic             readout_request_ready;
  logic             readout_data_valid;
  logic             readout_data_ready;
  readout_word_t    readout_data;
  logic             readout_reset;

  eth_rgmii rgmii (
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .eth_rx_clock, .rx_data, .rx_valid, .rx_error,
    .eth_tx_clock, .eth_tx_clock_90, .tx_data, .tx_valid
  );

  logic             mdc;
  logic             mdio_out;
  logic             mdio_drive;
  logic             mdio_bus;
  logic             phy_drive;
  logic             phy_out;
  int               unused_reads;
  int               unused_writes;
  logic [63:0]      unused_frame;
  logic [4:0]       unused_register;

  eth_unit #(.TIMEOUT_BITS(TIMEOUT_BITS)) unit (
    .eth_rx_clock, .reset_eth_rx, .rx_data, .rx_valid, .rx_error,
    .eth_tx_clock, .reset_eth_tx, .tx_data, .tx_valid,
    .mdc, .mdio_out, .mdio_drive, .mdio_in(mdio_bus),
    .core_clock, .reset_core,
    .reg_valid, .reg_write, .reg_address, .reg_wdata, .reg_ready, .reg_rdata,
    .readout_request_valid, .readout_request, .readout_request_ready,
    .readout_data_valid, .readout_data_ready, .readout_data, .readout_reset
  );

  // phy management bus with its pull-up
  assign mdio_bus = mdio_drive ? mdio_out : phy_drive ? phy_out : 1'b1;

  mdio_phy phy (
    .mdc, .mdio(mdio_bus), .drive(phy_drive), .out(phy_out), .absent(1'b0), .silent_polls(16'd2),
    .fixed_bits(16'd0), .frames(mdio_frames), .reads(unused_reads), .writes(unused_writes), .errors(mdio_errors),
    .last_frame(unused_frame), .last_register(unused_register), .peek_register(mdio_peek_register),
    .peek_value(mdio_peek_value)
  );

  initial mdio_contention = 0;
  always_ff @(posedge eth_tx_clock)
    if (mdio_drive && phy_drive)
      mdio_contention <= mdio_contention + 1;

  // the readout's registered flag of chunks still to issue against its count
  always_ff @(posedge eth_tx_clock)
    if (!reset_eth_tx && unit.readout.fetch_active && unit.readout.chunks_left != (unit.readout.fetch_left != 20'd0))
      chunk_flag_errors <= chunk_flag_errors + 1'b1;

  // register space: 256 words, aliased over every address outside the ethernet page
  logic [31:0] space [256];
  logic [7:0]  wait_count;
  logic        held;
  logic        held_write;
  logic [19:0] held_address;
  logic [31:0] held_wdata;
  logic        reset_core_seen;

  assign debug_data = space[debug_address];

  initial for (int i = 0; i < 256; i++) space[i] = 32'hA5000000 | i;

  always_ff @(posedge core_clock) begin
    reg_ready <= 1'b0;
    reset_core_seen <= reset_core;
    if (reset_core) begin
      held <= 1'b0;
      wait_count <= '0;
      if (reg_valid && reset_core_seen)
        protocol_errors <= protocol_errors + 1'b1;
    end else if (reg_valid && !reg_ready) begin
      if (held && (reg_write != held_write || reg_address != held_address || reg_wdata != held_wdata))
        protocol_errors <= protocol_errors + 1'b1;
      if (reg_address[19:12] == REGISTER_PAGE)
        protocol_errors <= protocol_errors + 1'b1;
      held <= 1'b1;
      held_write <= reg_write;
      held_address <= reg_address;
      held_wdata <= reg_wdata;
      if (wait_count >= register_latency) begin
        reg_ready <= 1'b1;
        wait_count <= '0;
        held <= 1'b0;
        reg_rdata <= space[reg_address[7:0]];
        if (reg_write) begin
          space[reg_address[7:0]] <= reg_wdata;
          bus_writes <= bus_writes + 1'b1;
          last_write_address <= reg_address;
          last_write_data <= reg_wdata;
        end else begin
          bus_reads <= bus_reads + 1'b1;
        end
      end else begin
        wait_count <= wait_count + 1'b1;
      end
    end else begin
      if (held && !reg_ready)
        protocol_errors <= protocol_errors + 1'b1;
      held <= 1'b0;
    end
  end


  // histogram side: two halves, each with a frame, flags and end boundary
  logic [31:0] frame_number [2];
  logic [1:0]  extra_flags [2];
  logic [47:0] boundary [2];
  logic [1:0]  being_read;
  logic [15:0] lfsr;
  logic        streaming;
  readout_request_t active;
  logic [9:0]  word_index;
  logic [9:0]  word_count;
  logic [3:0]  header_flags;

  function automatic logic [31:0] bin_value(input logic half, input logic [31:0] frame, input logic [18:0] bin);
    return ({13'd0, bin} * 32'h9E3779B1) ^ {frame[11:0], half, bin};
  endfunction

  assign half_invalid = {extra_flags[1][0], extra_flags[0][0]};

  always_comb begin
    readout_data.kind = READOUT_BIN;
    readout_data.data = bin_value(active.half, frame_number[active.half], active.first + 19'(word_index - 10'd3));
    if (word_index == 10'd0) begin
      readout_data.kind = READOUT_HEADER;
      readout_data.data = {active.tag, header_flags, 8'd0, boundary[active.half][47:32]};
    end else if (word_index == 10'd1) begin
      readout_data.kind = READOUT_HEADER_MORE;
      readout_data.data = frame_number[active.half];
    end else if (word_index == 10'd2) begin
      readout_data.kind = READOUT_HEADER_MORE;
      readout_data.data = boundary[active.half][31:0];
    end
  end

  always_ff @(posedge core_clock) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    readout_request_ready <= 1'b0;

    if (half_load) begin
      half_complete[half_load_index] <= half_load_complete;
      frame_number[half_load_index] <= half_load_frame;
      extra_flags[half_load_index] <= half_load_flags;
      boundary[half_load_index] <= half_load_boundary;
      being_read[half_load_index] <= 1'b0;
    end

    // a frame whose readout overlaps an ethernet or core reset is flagged invalid
    if (readout_reset || reset_core)
      for (int i = 0; i < 2; i++)
        if (being_read[i])
          extra_flags[i][0] <= 1'b1;

    if (reset_core) begin
      streaming <= 1'b0;
      readout_data_valid <= 1'b0;
    end else if (!streaming) begin
      readout_data_valid <= 1'b0;
      if (readout_request_valid && !readout_request_ready) begin
        readout_request_ready <= 1'b1;
        active <= readout_request;
        streaming <= 1'b1;
        word_index <= '0;
        header_flags <= {1'b0, extra_flags[readout_request.half], half_complete[readout_request.half]};
        if (readout_request.acknowledge) begin
          acknowledges <= acknowledges + 1'b1;
          word_count <= 10'd3;
          if (half_complete[readout_request.half] && frame_number[readout_request.half] == readout_request.frame) begin
            header_flags[FLAG_RELEASED] <= 1'b1;
            half_complete[readout_request.half] <= 1'b0;
            being_read[readout_request.half] <= 1'b0;
          end
        end else begin
          readout_requests <= readout_requests + 1'b1;
          if (readout_request.count == 9'd0 || readout_request.count > 9'd256
              || {1'b0, readout_request.first} + 20'(readout_request.count) > 20'h80000)
            protocol_errors <= protocol_errors + 1'b1;
          word_count <= half_complete[readout_request.half] ? 10'd3 + 10'(readout_request.count) : 10'd3;
          if (half_complete[readout_request.half])
            being_read[readout_request.half] <= 1'b1;
        end
      end
    end else begin
      // the word is held while ready is low; a stall only starts between words
      if (readout_freeze && !readout_data_valid) begin
        readout_data_valid <= 1'b0;
      end else if (readout_data_valid && readout_data_ready) begin
        word_index <= word_index + 1'b1;
        readout_data_valid <= 1'b0;
        if (word_index + 1'b1 == word_count)
          streaming <= 1'b0;
        else if (lfsr[2:0] >= stall_level)
          readout_data_valid <= 1'b1;
      end else if (!readout_data_valid) begin
        if (lfsr[2:0] >= stall_level)
          readout_data_valid <= 1'b1;
      end
    end
  end

  initial begin
    lfsr = 16'hACE1;
    protocol_errors = '0;
    bus_writes = '0;
    bus_reads = '0;
    readout_requests = '0;
    acknowledges = '0;
    chunk_flag_errors = '0;
    half_complete = '0;
    being_read = '0;
    extra_flags[0] = '0;
    extra_flags[1] = '0;
  end

endmodule

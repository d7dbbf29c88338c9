`timescale 1ps / 1ps

module eth_fourstate;
  import eth_pkg::*;

  logic             eth_tx_clock = 1'b0;
  logic             eth_tx_clock_90 = 1'b0;
  logic             core_clock = 1'b0;
  logic             reset_eth_tx = 1'b1;
  logic             reset_eth_rx = 1'b1;
  logic             reset_core = 1'b1;

  logic             rgmii_rxc = 1'b0;
  logic             rgmii_rx_ctl = 1'b0;
  logic [3:0]       rgmii_rxd = 4'd0;
  logic             rgmii_txc;
  logic             rgmii_tx_ctl;
  logic [3:0]       rgmii_txd;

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
  logic             readout_request_valid;
  readout_request_t readout_request;
  logic             readout_data_ready;
  logic             readout_reset;

  int               errors = 0;
  int               reply_bytes = 0;
  logic [7:0]       frame [$];

  always #4000 eth_tx_clock = !eth_tx_clock;
  initial begin
    #2000;
    forever #4000 eth_tx_clock_90 = !eth_tx_clock_90;
  end
  always #5556 core_clock = !core_clock;

  eth_rgmii rgmii (
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .eth_rx_clock, .rx_data, .rx_valid, .rx_error,
    .eth_tx_clock, .eth_tx_clock_90, .tx_data, .tx_valid
  );

  eth_unit unit (
    .eth_rx_clock, .reset_eth_rx, .rx_data, .rx_valid, .rx_error,
    .eth_tx_clock, .reset_eth_tx, .tx_data, .tx_valid,
    .core_clock, .reset_core,
    .reg_valid, .reg_write, .reg_address, .reg_wdata, .reg_ready(1'b0), .reg_rdata(32'd0),
    .readout_request_valid, .readout_request, .readout_request_ready(1'b0),
    .readout_data_valid(1'b0), .readout_data_ready, .readout_data('0), .readout_reset
  );

  // free-running phy clock, one queued byte per cycle, data a quarter period ahead of each rxc edge
  logic [8:0] line [$];

  initial begin
    logic [8:0] symbol;
    #1000;
    forever begin
      symbol = (line.size() != 0) ? line.pop_front() : 9'd0;
      rgmii_rxd = symbol[3:0];
      rgmii_rx_ctl = symbol[8];
      #2000 rgmii_rxc = 1'b1;
      #2000 rgmii_rxd = symbol[7:4];
      #2000 rgmii_rxc = 1'b0;
      #2000;
    end
  end

  function automatic void send_byte(input logic [7:0] value, input logic valid);
    line.push_back({valid, value});
  endfunction

  function automatic void send_arp_request();
    logic [7:0] bytes [60];
    logic [31:0] crc;
    for (int i = 0; i < 60; i++) bytes[i] = 8'h00;
    for (int i = 0; i < 6; i++) begin
      bytes[i] = 8'hFF;
      bytes[6 + i] = 8'h02;
      bytes[22 + i] = 8'h02;
    end
    {bytes[12], bytes[13], bytes[14], bytes[15], bytes[16], bytes[17]} = 48'h0806_0001_0800;
    {bytes[18], bytes[19], bytes[20], bytes[21]} = 32'h0604_0001;
    {bytes[28], bytes[29], bytes[30], bytes[31]} = 32'hC0A8_0101;
    {bytes[38], bytes[39], bytes[40], bytes[41]} = 32'hC0A8_0132;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < 7; i++) send_byte(8'h55, 1'b1);
    send_byte(8'hD5, 1'b1);
    for (int i = 0; i < 60; i++) begin
      crc = crc32_byte(crc, bytes[i]);
      send_byte(bytes[i], 1'b1);
    end
    crc = ~crc;
    for (int i = 0; i < 4; i++) send_byte(crc[8 * i +: 8], 1'b1);
    for (int i = 0; i < 12; i++) send_byte(8'h00, 1'b0);
  endfunction

  // outputs must be known from the end of every reset on; sampled away from the edges
  always @(negedge eth_tx_clock)
    if (!reset_eth_tx && (^{rgmii_tx_ctl, rgmii_txc, rgmii_txd}) === 1'bx) begin
      if (errors < 5) $display("unknown rgmii output at %0t: %b %b %b %b %b", $time, rgmii_tx_ctl, rgmii_txc, rgmii_txd, tx_data, tx_valid);
      errors++;
    end

  always @(negedge core_clock)
    if (!reset_core && (^{reg_valid, readout_request_valid, readout_data_ready, readout_reset}) === 1'bx) begin
      if (errors < 5) $display("unknown core output at %0t: %b %b %b %b", $time, reg_valid, readout_request_valid, readout_data_ready, readout_reset);
      errors++;
    end

  always @(posedge rgmii_txc)
    if (rgmii_tx_ctl)
      reply_bytes++;

  initial begin
    repeat (40) @(posedge eth_tx_clock);
    reset_core = 1'b0;
    reset_eth_rx = 1'b0;
    reset_eth_tx = 1'b0;
    repeat (20) @(posedge eth_tx_clock);
    send_arp_request();
    repeat (400) @(posedge eth_tx_clock);
    if (reply_bytes != 72) begin
      $display("arp reply of %0d bytes on the wire, expected 72", reply_bytes);
      errors++;
    end
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish(errors != 0);
  end

endmodule

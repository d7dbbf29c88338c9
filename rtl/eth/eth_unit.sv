module eth_unit
  import eth_pkg::*;
#(
  parameter logic [47:0] DEFAULT_MAC = 48'h02_50_45_54_00_01,
  parameter logic [31:0] DEFAULT_IP = 32'hC0A8_0132,
  parameter logic [15:0] DEFAULT_PORT = 16'h5045,
  parameter int          TIMEOUT_BITS = 16,

  // phy management; the phy address and the rgmii delay controls are assumed, no phy part is fixed
  parameter int          MDIO_HALF_PERIOD = 32,
  parameter logic [4:0]  PHY_ADDRESS = 5'd0,
  parameter bit          PHY_USE_PAGE = 1'b0,
  parameter logic [4:0]  PHY_PAGE_REGISTER = 5'd31,
  parameter logic [15:0] PHY_DELAY_PAGE = 16'd0,
  parameter logic [4:0]  PHY_DELAY_REGISTER = 5'd20,
  parameter logic [15:0] PHY_DELAY_MASK = 16'h0082,
  parameter logic [15:0] PHY_DELAY_VALUE = 16'h0080,
  parameter int          PHY_POLL_BITS = 12
) (
  // eth_rx: bytes from the rgmii layer
  input  logic             eth_rx_clock,
  input  logic             reset_eth_rx,
  input  logic [7:0]       rx_data,
  input  logic             rx_valid,
  input  logic             rx_error,

  // eth_tx: bytes to the rgmii layer
  input  logic             eth_tx_clock,
  input  logic             reset_eth_tx,
  output logic [7:0]       tx_data,
  output logic             tx_valid,

  // eth_tx: phy management pins
  output logic             mdc,
  output logic             mdio_out,
  output logic             mdio_drive,
  input  logic             mdio_in,

  // core: register bus master
  input  logic             core_clock,
  input  logic             reset_core,
  output logic             reg_valid,
  output logic             reg_write,
  output logic [19:0]      reg_address,
  output logic [31:0]      reg_wdata,
  input  logic             reg_ready,
  input  logic [31:0]      reg_rdata,

  // core: histogram readout
  output logic             readout_request_valid,
  output readout_request_t readout_request,
  input  logic             readout_request_ready,
  input  logic             readout_data_valid,
  output logic             readout_data_ready,
  input  readout_word_t    readout_data,
  output logic             readout_reset
);

  // receive path
  logic             mac_valid;
  logic             mac_ready;
  rx_word_t         mac_word;
  logic             parser_valid;
  logic             parser_ready;
  rx_word_t         parser_word;

  // control
  logic             command_valid;
  command_t         command;
  logic             count_frame;
  logic             count_crc_error;
  logic             count_drop;
  logic [47:0]      our_mac;
  logic [31:0]      our_ip;
  logic [15:0]      our_port;
  logic             bus_valid;
  bus_request_t     bus_request;
  bus_request_t     core_request;
  logic             bus_ready;
  logic             bus_aborted;
  logic [31:0]      bus_rdata;

  // readout
  logic             job_start;
  logic             job_half;
  logic [18:0]      job_first;
  logic [19:0]      job_count;
  logic             acknowledge_start;
  logic             acknowledge_half;
  logic [31:0]      acknowledge_frame;
  logic             acknowledge_done;
  logic [7:0]       acknowledge_status;
  logic [31:0]      header_frame;
  logic [3:0]       header_flags;
  logic [47:0]      header_boundary;
  logic             datagram_ready;
  logic             datagram_select;
  logic [18:0]      datagram_first;
  logic [8:0]       datagram_bins;
  logic [7:0]       datagram_status;
  logic [31:0]      datagram_frame;
  logic [3:0]       datagram_flags;
  logic [47:0]      datagram_boundary;
  logic             datagram_taken;
  logic             datagram_sent;
  logic [8:0]       buffer_address;
  logic [31:0]      buffer_data;
  logic             request_valid;
  readout_request_t request;
  logic             request_ready;
  logic             stream_valid;
  logic             stream_ready;
  readout_word_t    stream_word;
  logic             request_aborted;
  logic             unused_response;
  logic [4:0]       unused_readout_count;
  logic             unused_readout_write_flushing;
  logic             unused_readout_flushing_next;
  logic             unused_readout_read_flushing;
  logic             unused_readout_peer_reset;
  logic [5:0]       unused_receive_count;
  logic             unused_receive_write_flushing;
  logic             unused_receive_flushing_next;
  logic             unused_receive_write_peer_reset;
  logic             unused_receive_read_flushing;
  logic             unused_receive_read_peer_reset;

  // transmitter
  logic             tx_start;
  logic             tx_arp;
  logic [47:0]      tx_host_mac;
  logic [31:0]      tx_host_ip;
  logic [15:0]      tx_host_port;
  logic [7:0]       tx_opcode;
  logic [7:0]       tx_status;
  logic [15:0]      tx_sequence;
  logic [31:0]      tx_argument0;
  logic [31:0]      tx_argument1;
  logic [31:0]      tx_frame;
  logic [7:0]       tx_half;
  logic [7:0]       tx_flags;
  logic [47:0]      tx_boundary;
  logic [8:0]       tx_bins;
  logic             tx_buffer_select;
  logic             tx_busy;
  logic             tx_count_frame;

  // phy management
  logic             mdio_request;
  logic             mdio_write;
  logic [4:0]       mdio_phy;
  logic [4:0]       mdio_number;
  logic [15:0]      mdio_data;
  logic             mdio_busy;
  logic [15:0]      mdio_read_data;
  logic             mdio_startup_done;
  logic             mdio_no_phy;
  logic             mdio_delay_failed;

  // each eth_tx block takes its own copy of the reset, so that none spans the unit
  localparam int TX_RECEIVE = 0;
  localparam int TX_PARSER = 1;
  localparam int TX_CONTROL = 2;
  localparam int TX_READOUT = 3;
  localparam int TX_TRANSMITTER = 4;
  localparam int TX_REGISTER_BRIDGE = 5;
  localparam int TX_READOUT_BRIDGE = 6;
  localparam int TX_READOUT_FIFO = 7;
  localparam int TX_MDIO = 8;

  logic [8:0] tx_reset;

  for (genvar copy = 0; copy < 9; copy++) begin : tx_resets
    reset_copy tx (.clock(eth_tx_clock), .reset_in(reset_eth_tx), .reset_out(tx_reset[copy]));
  end

  // eth_rx
  eth_rx_mac rx_mac (
    .clock(eth_rx_clock), .reset(reset_eth_rx),
    .rx_data, .rx_valid, .rx_error,
    .out_valid(mac_valid), .out_ready(mac_ready), .out_word(mac_word)
  );

  async_fifo #(.WIDTH($bits(rx_word_t)), .DEPTH_LOG2(5)) receive_fifo (
    .write_clock(eth_rx_clock), .write_reset(reset_eth_rx),
    .write_valid(mac_valid), .write_ready(mac_ready), .write_data(mac_word),
    .write_count(unused_receive_count), .write_flushing(unused_receive_write_flushing),
    .write_peer_reset(unused_receive_write_peer_reset), .write_flushing_next(unused_receive_flushing_next),
    .read_clock(eth_tx_clock), .read_reset(tx_reset[TX_RECEIVE]),
    .read_valid(parser_valid), .read_ready(parser_ready), .read_pause(1'b0), .read_data(parser_word),
    .read_flushing(unused_receive_read_flushing), .read_peer_reset(unused_receive_read_peer_reset)
  );

  // eth_tx
  eth_rx_parser parser (
    .clock(eth_tx_clock), .reset(tx_reset[TX_PARSER]),
    .in_valid(parser_valid), .in_ready(parser_ready), .in_word(parser_word),
    .our_mac, .our_ip, .our_port,
    .command_valid, .command, .count_frame, .count_crc_error, .count_drop
  );

  eth_control #(
    .DEFAULT_MAC(DEFAULT_MAC), .DEFAULT_IP(DEFAULT_IP), .DEFAULT_PORT(DEFAULT_PORT), .DEFAULT_PHY(PHY_ADDRESS)
  ) control (
    .clock(eth_tx_clock), .reset(tx_reset[TX_CONTROL]),
    .command_valid, .command, .count_frame, .count_crc_error, .count_drop,
    .our_mac, .our_ip, .our_port,
    .bus_valid, .bus_request, .bus_ready, .bus_aborted, .bus_rdata,
    .job_start, .job_half, .job_first, .job_count,
    .acknowledge_start, .acknowledge_half, .acknowledge_frame, .acknowledge_done, .acknowledge_status,
    .header_frame, .header_flags, .header_boundary,
    .datagram_ready, .datagram_select, .datagram_first, .datagram_bins, .datagram_status, .datagram_frame,
    .datagram_flags, .datagram_boundary, .datagram_taken, .datagram_sent,
    .tx_start, .tx_arp, .tx_host_mac, .tx_host_ip, .tx_host_port, .tx_opcode, .tx_status, .tx_sequence,
    .tx_argument0, .tx_argument1, .tx_frame, .tx_half, .tx_flags, .tx_boundary, .tx_bins, .tx_buffer_select,
    .tx_busy, .tx_count_frame,
    .mdio_request, .mdio_write, .mdio_phy, .mdio_number, .mdio_data, .mdio_busy, .mdio_read_data,
    .mdio_startup_done, .mdio_no_phy, .mdio_delay_failed
  );

  eth_mdio #(
    .HALF_PERIOD(MDIO_HALF_PERIOD), .PHY_ADDRESS(PHY_ADDRESS), .USE_PAGE(PHY_USE_PAGE),
    .PAGE_REGISTER(PHY_PAGE_REGISTER), .DELAY_PAGE(PHY_DELAY_PAGE), .DELAY_REGISTER(PHY_DELAY_REGISTER),
    .DELAY_MASK(PHY_DELAY_MASK), .DELAY_VALUE(PHY_DELAY_VALUE), .POLL_BITS(PHY_POLL_BITS)
  ) management (
    .clock(eth_tx_clock), .reset(tx_reset[TX_MDIO]),
    .request_valid(mdio_request), .request_write(mdio_write), .request_phy(mdio_phy),
    .request_register(mdio_number), .request_data(mdio_data), .busy(mdio_busy), .read_data(mdio_read_data),
    .startup_done(mdio_startup_done), .startup_no_phy(mdio_no_phy), .startup_delay_failed(mdio_delay_failed),
    .mdc, .mdio_out, .mdio_drive, .mdio_in
  );

  eth_readout #(.TIMEOUT_BITS(TIMEOUT_BITS)) readout (
    .clock(eth_tx_clock), .reset(tx_reset[TX_READOUT]),
    .job_start, .job_half, .job_first, .job_count,
    .acknowledge_start, .acknowledge_half, .acknowledge_frame, .acknowledge_done, .acknowledge_status,
    .header_frame, .header_flags, .header_boundary,
    .datagram_ready, .datagram_select, .datagram_first, .datagram_bins, .datagram_status, .datagram_frame,
    .datagram_flags, .datagram_boundary, .datagram_taken, .datagram_sent,
    .buffer_address, .buffer_data,
    .request_valid, .request, .request_ready, .request_aborted,
    .data_valid(stream_valid), .data_ready(stream_ready), .data_word(stream_word)
  );

  eth_tx_frame transmitter (
    .clock(eth_tx_clock), .reset(tx_reset[TX_TRANSMITTER]),
    .start(tx_start), .arp(tx_arp), .our_mac, .our_ip, .our_port,
    .host_mac(tx_host_mac), .host_ip(tx_host_ip), .host_port(tx_host_port),
    .opcode(tx_opcode), .status(tx_status), .sequence_number(tx_sequence),
    .argument0(tx_argument0), .argument1(tx_argument1), .frame(tx_frame), .half(tx_half),
    .flags(tx_flags), .boundary(tx_boundary), .bin_count(tx_bins), .buffer_select(tx_buffer_select),
    .busy(tx_busy), .buffer_address, .buffer_data,
    .tx_data, .tx_valid, .count_frame(tx_count_frame)
  );

  // crossings into the core domain
  eth_bridge #(.REQUEST_WIDTH($bits(bus_request_t)), .RESPONSE_WIDTH(32)) register_bridge (
    .source_clock(eth_tx_clock), .source_reset(tx_reset[TX_REGISTER_BRIDGE]),
    .source_valid(bus_valid), .source_ready(bus_ready), .source_aborted(bus_aborted),
    .source_request(bus_request), .source_response(bus_rdata),
    .destination_clock(core_clock), .destination_reset(reset_core),
    .destination_valid(reg_valid), .destination_ready(reg_ready), .destination_request(core_request),
    .destination_response(reg_rdata)
  );

  assign reg_write = core_request.write;
  assign reg_address = core_request.address;
  assign reg_wdata = core_request.data;

  eth_bridge #(.REQUEST_WIDTH($bits(readout_request_t)), .RESPONSE_WIDTH(1)) readout_bridge (
    .source_clock(eth_tx_clock), .source_reset(tx_reset[TX_READOUT_BRIDGE]),
    .source_valid(request_valid), .source_ready(request_ready), .source_aborted(request_aborted),
    .source_request(request), .source_response(unused_response),
    .destination_clock(core_clock), .destination_reset(reset_core),
    .destination_valid(readout_request_valid), .destination_ready(readout_request_ready),
    .destination_request(readout_request), .destination_response(1'b0)
  );

  // the write side reports the ethernet reset to the histogram side, which flags the frame it reads
  async_fifo #(.WIDTH($bits(readout_word_t)), .DEPTH_LOG2(4)) readout_fifo (
    .write_clock(core_clock), .write_reset(reset_core),
    .write_valid(readout_data_valid), .write_ready(readout_data_ready), .write_data(readout_data),
    .write_count(unused_readout_count), .write_flushing(unused_readout_write_flushing),
    .write_peer_reset(readout_reset), .write_flushing_next(unused_readout_flushing_next),
    .read_clock(eth_tx_clock), .read_reset(tx_reset[TX_READOUT_FIFO]),
    .read_valid(stream_valid), .read_ready(stream_ready), .read_pause(1'b0), .read_data(stream_word),
    .read_flushing(unused_readout_read_flushing), .read_peer_reset(unused_readout_peer_reset)
  );

endmodule

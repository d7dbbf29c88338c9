package eth_pkg;

  // rx stream from the mac (eth_rx) to the parser (eth_tx)
  typedef enum logic [1:0] {
    RX_BYTE  = 2'd0,
    RX_FIRST = 2'd1,
    RX_END   = 2'd2
  } rx_kind_e;

  typedef enum logic [1:0] {
    RX_GOOD    = 2'd0,
    RX_BAD     = 2'd1,
    RX_DROPPED = 2'd2
  } rx_status_e;

  typedef struct packed {
    rx_kind_e   kind;
    logic [7:0] data;
  } rx_word_t;

  // udp protocol
  localparam logic [7:0] OPCODE_READ        = 8'h01;
  localparam logic [7:0] OPCODE_WRITE       = 8'h02;
  localparam logic [7:0] OPCODE_READOUT     = 8'h03;
  localparam logic [7:0] OPCODE_ACKNOWLEDGE = 8'h04;
  localparam logic [7:0] OPCODE_RESPONSE    = 8'h80;

  localparam logic [7:0] STATUS_OK          = 8'd0;
  localparam logic [7:0] STATUS_NOT_READY   = 8'd1;
  localparam logic [7:0] STATUS_BAD_REQUEST = 8'd2;
  localparam logic [7:0] STATUS_INCOMPLETE  = 8'd3;
  localparam logic [7:0] STATUS_BUSY        = 8'd4;

  localparam int BINS_PER_HALF = 1 << 19;

  typedef enum logic [2:0] {
    COMMAND_ARP,
    COMMAND_READ,
    COMMAND_WRITE,
    COMMAND_READOUT,
    COMMAND_ACKNOWLEDGE,
    COMMAND_UNKNOWN
  } command_kind_e;

  typedef struct packed {
    command_kind_e kind;
    logic [7:0]    opcode;
    logic [7:0]    half;
    logic [15:0]   sequence_number;
    logic [31:0]   argument0;
    logic [31:0]   argument1;
    logic [47:0]   host_mac;
    logic [31:0]   host_ip;
    logic [15:0]   host_port;
  } command_t;

  // register bus request carried by the bridge
  typedef struct packed {
    logic        write;
    logic [19:0] address;
    logic [31:0] data;
  } bus_request_t;

  // readout interface to the histogram side (core domain)
  typedef struct packed {
    logic        acknowledge;
    logic        half;
    logic [3:0]  tag;
    logic [18:0] first;
    logic [8:0]  count;
    logic [31:0] frame;
  } readout_request_t;

  typedef enum logic [1:0] {
    READOUT_BIN         = 2'd0,
    READOUT_HEADER      = 2'd1,
    READOUT_HEADER_MORE = 2'd2
  } readout_kind_e;

  typedef struct packed {
    readout_kind_e kind;
    logic [31:0]   data;
  } readout_word_t;

  localparam int FLAG_COMPLETE = 0;
  localparam int FLAG_INVALID  = 1;
  localparam int FLAG_EXTENDED = 2;
  localparam int FLAG_RELEASED = 3;

  // own registers, word offsets in 0x08000 to 0x08fff
  localparam logic [11:0] REGISTER_MAC_HIGH     = 12'h000;
  localparam logic [11:0] REGISTER_MAC_LOW      = 12'h001;
  localparam logic [11:0] REGISTER_IP           = 12'h002;
  localparam logic [11:0] REGISTER_PORT         = 12'h003;
  localparam logic [11:0] REGISTER_RX_FRAMES    = 12'h004;
  localparam logic [11:0] REGISTER_RX_CRC       = 12'h005;
  localparam logic [11:0] REGISTER_RX_DROPS     = 12'h006;
  localparam logic [11:0] REGISTER_TX_FRAMES    = 12'h007;
  localparam logic [11:0] REGISTER_MDIO_PHY     = 12'h008;
  localparam logic [11:0] REGISTER_MDIO_NUMBER  = 12'h009;
  localparam logic [11:0] REGISTER_MDIO_DATA    = 12'h00A;
  localparam logic [11:0] REGISTER_MDIO_COMMAND = 12'h00B;
  localparam logic [11:0] REGISTER_MDIO_READ    = 12'h00C;

  localparam logic [31:0] MDIO_READ  = 32'd1;
  localparam logic [31:0] MDIO_WRITE = 32'd2;
  localparam logic [7:0]  REGISTER_PAGE         = 8'h08;

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  // ieee 802.3 crc, reflected, one byte
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++)
      value = (value[0] ^ data[i]) ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
    return value;
  endfunction

endpackage

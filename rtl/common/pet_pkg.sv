package pet_pkg;

  // scanner
  localparam int MODULES = 16;
  localparam int BLOCKS = 64;
  localparam int CRYSTAL_BITS = 11;
  localparam int TIME_BITS = 32;
  localparam int FINE_PER_COARSE = 256;

  // link characters (10-bit code groups are handled in the decoder)
  localparam logic [7:0] K28_1 = 8'h3C;
  localparam logic [7:0] K28_2 = 8'h5C;
  localparam logic [7:0] K28_3 = 8'h7C;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] D16_2 = 8'h50;
  localparam int SINGLE_PAYLOAD_BYTES = 7;
  localparam int MARKER_PAYLOAD_BYTES = 6;

  // lane fifo word
  typedef enum logic [1:0] {
    FIFO_SINGLE = 2'd0,
    FIFO_MARKER = 2'd1,
    FIFO_LOSS   = 2'd2
  } fifo_kind_e;

  typedef enum logic [1:0] {
    LOSS_TIMEOUT     = 2'd0,
    LOSS_LINK_RESET  = 2'd1,
    LOSS_LATE_LANE   = 2'd2,
    LOSS_CODE_ERRORS = 2'd3
  } loss_cause_e;

  typedef struct packed {
    fifo_kind_e  kind;
    logic [69:0] payload;
  } fifo_word_t;

  typedef struct packed {
    logic        pileup;
    logic [10:0] crystal;
    logic [11:0] energy;
    logic [31:0] stamp;
  } link_single_t;

  // conditioned lane item
  typedef enum logic [1:0] {
    ITEM_SINGLE = 2'd0,
    ITEM_TOKEN  = 2'd1,
    ITEM_MARKER = 2'd2,
    ITEM_LOSS   = 2'd3
  } item_kind_e;

  typedef struct packed {
    item_kind_e  kind;
    logic [3:0]  module_id;
    logic [31:0] stamp;
    logic [10:0] crystal;
    logic [9:0]  energy;
    logic [23:0] epoch_hi;
  } lane_item_t;

  // merged stream
  typedef struct packed {
    logic        single;
    logic [3:0]  module_id;
    logic [31:0] stamp;
    logic [10:0] crystal;
    logic [9:0]  energy;
    logic [23:0] coarse_hi;
  } merged_item_t;

  // opener record for the estimator
  typedef struct packed {
    logic [31:0] stamp;
    logic [3:0]  module_id;
    logic [5:0]  block;
    logic        empty;
    logic [23:0] coarse_hi;
  } opener_t;

  // list-mode event
  typedef struct packed {
    logic [3:0]  module_a;
    logic [10:0] crystal_a;
    logic [3:0]  delta;
    logic [10:0] crystal_b;
    logic [9:0]  dt;
  } prompt_event_t;

  typedef struct packed {
    prompt_event_t event_bits;
    logic [47:0]   coarse_time;
  } prompt_t;

  // histogram command
  typedef struct packed {
    logic        fence;
    logic        parity;
    logic [18:0] addr;
  } hist_cmd_t;

  localparam int BIN_BITS = 20;
  localparam int SRAM_ADDR_BITS = 19;
  localparam int SRAM_WORD_BITS = 36;

  // key order: older when the modulo difference is negative, module breaks ties
  function automatic logic key_before(input logic [31:0] time_a, input logic [3:0] module_a,
                                      input logic [31:0] time_b, input logic [3:0] module_b);
    logic [31:0] difference;
    difference = time_a - time_b;
    if (difference == 32'd0)
      return module_a < module_b;
    return difference[31];
  endfunction

  function automatic logic [2:0] bank_index(input logic [19:0] bin);
    return bin[2:0] ^ bin[8:6] ^ bin[14:12];
  endfunction

  function automatic logic [18:0] device_address(input logic [19:0] bin);
    return {bin[19:3], bin[1:0]};
  endfunction

  // pair acceptance and index
  function automatic logic accepted(input logic [3:0] module_i, input logic [3:0] module_j,
                                    input logic [2:0] nfov);
    logic [3:0] distance;
    distance = module_j - module_i;
    return (distance >= 4'(8 - nfov)) && (distance <= 4'(8 + nfov));
  endfunction

  function automatic logic [6:0] pair_index(input logic [3:0] module_i, input logic [3:0] module_j);
    logic [3:0] distance;
    logic [3:0] first;
    logic [3:0] span;
    distance = module_j - module_i;
    if (distance < 4'd8) begin
      first = module_i;
      span = distance;
    end else if (distance > 4'd8) begin
      first = module_j;
      span = 4'd0 - distance;
    end else begin
      first = (module_i < module_j) ? module_i : module_j;
      span = 4'd8;
    end
    if (span == 4'd8)
      return {3'd0, first};
    return 7'd8 + 7'd16 * 7'(4'd7 - span) + 7'(first);
  endfunction

  function automatic logic first_is_i(input logic [3:0] module_i, input logic [3:0] module_j);
    logic [3:0] distance;
    distance = module_j - module_i;
    if (distance == 4'd8)
      return module_i < module_j;
    return distance < 4'd8;
  endfunction

  // frame settings that change only at a frame boundary
  typedef struct packed {
    logic [9:0]  tau;
    logic [20:0] delay;
    logic [2:0]  nfov;
    logic [9:0]  energy_low;
    logic [9:0]  energy_high;
  } shadow_cfg_t;

  // an item older than boundary uses older and parity_before, any other item newer
  typedef struct packed {
    shadow_cfg_t older;
    shadow_cfg_t newer;
    logic        armed;
    logic [31:0] boundary;
    logic        parity_before;
    logic        gate_active;
    logic [31:0] gate_stamp;
  } frame_bus_t;

  localparam int REG_ADDR_BITS = 20;

endpackage

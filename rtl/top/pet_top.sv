module pet_top #(
  parameter int IMAGE = 0,
  parameter int NFOV_MAX = 3
) (
  input  logic        ref_clock,
  input  logic        board_reset_n,
  input  logic [15:0] link_in,
  output logic [3:0]  lane_out,

  output logic        sram_a_clock,
  output logic        sram_a_ce_n,
  output logic        sram_a_we_n,
  output logic        sram_a_oe_n,
  output logic [18:0] sram_a_address,
  inout  wire  [35:0] sram_a_data,

  output logic        sram_b_clock,
  output logic        sram_b_ce_n,
  output logic        sram_b_we_n,
  output logic        sram_b_oe_n,
  output logic [18:0] sram_b_address,
  inout  wire  [35:0] sram_b_data,

  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,

  output logic        frame_pulse,
  output logic        error_led,
  output logic [15:0] link_led
);

  import pet_pkg::*;

  localparam int LINKS = 16;
  localparam int SIDE_LINKS = 8;

  // clocks and resets
  logic       edge_clock_left;
  logic       link_left_clock;
  logic       edge_clock_right;
  logic       link_right_clock;
  logic       core_clock;
  logic       sram_clock;
  logic       sram_clock_shifted;
  logic       eth_tx_clock;
  logic       eth_tx_clock_90;
  logic       eth_rx_clock;
  logic       reset_link_left;
  logic       reset_link_right;
  logic       reset_core;
  logic       reset_sram;
  logic       reset_eth_tx;
  logic       reset_eth_rx;
  logic       board_reset_core;
  logic [3:0] pll_locked;
  logic [4:0] reset_request;
  logic       acquire;

  clock_reset clocks (
    .ref_clock, .board_reset_n, .eth_rx_clock, .reset_request,
    .edge_clock_left, .link_left_clock, .edge_clock_right, .link_right_clock,
    .core_clock, .sram_clock, .sram_clock_shifted, .eth_tx_clock, .eth_tx_clock_90,
    .reset_link_left, .reset_link_right, .reset_core, .reset_sram, .reset_eth_tx,
    .reset_eth_rx, .board_reset_core, .pll_locked
  );

  // each unit takes its own registered copy of a domain reset, so that no reset net spans
  // the die; every unit of a domain sees its reset one cycle after the domain reset
  localparam int COPY_FABRIC = 0;
  localparam int COPY_LINK_LEFT = 1;
  localparam int COPY_LINK_RIGHT = 2;
  localparam int COPY_CONDITIONING = 3;
  localparam int COPY_MERGE = 4;
  localparam int COPY_COINCIDENCE = 5;
  localparam int COPY_LISTMODE = 6;
  localparam int COPY_ETHERNET = 7;
  localparam int COPY_FRAME = 8;
  localparam int COPY_MONITORS = 9;
  localparam int COPY_ESTIMATOR = 10;
  localparam int COPY_HISTOGRAM = 11;
  localparam int COPY_CONTROL = 12;
  localparam int COPY_STATUS = 13;
  localparam int CORE_COPIES = 14;

  // the conditioning and merge lanes reach their lane FIFOs and each other within a cycle,
  // so each lane takes copies of its own, loaded in the same cycle as the unit copies, and
  // so do the parts of the histogram unit, which spans both SRAM sides
  logic [LINKS-1:0]                  conditioning_reset;
  logic [LINKS-1:0]                  merge_lane_reset;
  logic [hist_pkg::RESET_COPIES-1:0] histogram_reset;

  logic [CORE_COPIES-1:0] core_reset;
  logic [CORE_COPIES-1:0] board_reset;
  logic [2:0]             sram_reset;
  logic [1:0]             link_left_reset;
  logic [1:0]             link_right_reset;
  logic                   eth_tx_reset;
  logic                   eth_rx_reset;

  for (genvar copy = 0; copy < CORE_COPIES; copy++) begin : core_resets
    if (copy != COPY_CONDITIONING && copy != COPY_HISTOGRAM) begin : unit
      reset_copy core (.clock(core_clock), .reset_in(reset_core), .reset_out(core_reset[copy]));
    end
    reset_copy board (.clock(core_clock), .reset_in(board_reset_core), .reset_out(board_reset[copy]));
  end

  for (genvar lane = 0; lane < LINKS; lane++) begin : lane_resets
    reset_copy conditioning (.clock(core_clock), .reset_in(reset_core), .reset_out(conditioning_reset[lane]));
    reset_copy merge (.clock(core_clock), .reset_in(reset_core), .reset_out(merge_lane_reset[lane]));
  end

  for (genvar copy = 0; copy < hist_pkg::RESET_COPIES; copy++) begin : histogram_resets
    reset_copy histogram (.clock(core_clock), .reset_in(reset_core), .reset_out(histogram_reset[copy]));
  end

  for (genvar copy = 0; copy < 3; copy++) begin : sram_resets
    reset_copy sram (.clock(sram_clock), .reset_in(reset_sram), .reset_out(sram_reset[copy]));
  end

  for (genvar copy = 0; copy < 2; copy++) begin : link_resets
    reset_copy left (.clock(link_left_clock), .reset_in(reset_link_left), .reset_out(link_left_reset[copy]));
    reset_copy right (.clock(link_right_clock), .reset_in(reset_link_right), .reset_out(link_right_reset[copy]));
  end

  reset_copy eth_tx_copy (.clock(eth_tx_clock), .reset_in(reset_eth_tx), .reset_out(eth_tx_reset));
  reset_copy eth_rx_copy (.clock(eth_rx_clock), .reset_in(reset_eth_rx), .reset_out(eth_rx_reset));

  // register bus
  localparam int TARGET_CONTROL = 0;
  localparam int TARGET_FRAME = 1;
  localparam int TARGET_LINK_LEFT = 2;
  localparam int TARGET_LINK_RIGHT = 3;
  localparam int TARGET_CONDITIONING = 4;
  localparam int TARGET_MERGE = 5;
  localparam int TARGET_COINCIDENCE = 6;
  localparam int TARGET_ESTIMATOR = 7;
  localparam int TARGET_HISTOGRAM = 8;
  localparam int TARGET_LISTMODE = 9;
  localparam int TARGET_MONITORS = 10;
  localparam int TARGETS = 11;

  logic                bus_valid;
  logic                bus_write;
  logic [19:0]         bus_address;
  logic [31:0]         bus_wdata;
  logic                bus_ready;
  logic [31:0]         bus_rdata;
  logic [TARGETS-1:0]  target_select;
  logic [TARGETS-1:0]  target_valid;
  logic [TARGETS-1:0] target_write;
  logic [19:0]         target_address [TARGETS];
  logic [31:0]         target_wdata;
  logic [TARGETS-1:0]  target_ready;
  logic [31:0]         target_rdata [TARGETS];

  // An address that no unit answers is answered with zero by the fabric, so a unit is
  // selected only within the range that it decodes in full.
  logic link_page_used;

  assign link_page_used = bus_address[11:9] == 3'd0 && (!bus_address[8] || bus_address[6:0] == 7'd0);

  always_comb begin
    target_select = '0;
    if (bus_address[19:15] == 5'b00010)
      target_select[TARGET_CONDITIONING] = 1'b1;
    else if (bus_address[19:16] == 4'h0)
      case (bus_address[15:12])
        4'h0:
          if (bus_address[11:8] == 4'h0)
            target_select[TARGET_CONTROL] = 1'b1;
          else if (bus_address[11:8] == 4'h1)
            target_select[TARGET_FRAME] = 1'b1;
        4'h1:
          if (link_page_used)
            target_select[bus_address[7] ? TARGET_LINK_RIGHT : TARGET_LINK_LEFT] = 1'b1;
        4'h2: target_select[TARGET_CONDITIONING] = 1'b1;
        4'h3: target_select[TARGET_MERGE] = 1'b1;
        4'h4: target_select[TARGET_COINCIDENCE] = 1'b1;
        4'h5: target_select[TARGET_ESTIMATOR] = 1'b1;
        4'h6: target_select[TARGET_HISTOGRAM] = 1'b1;
        4'h7: target_select[TARGET_LISTMODE] = 1'b1;
        4'h9: target_select[TARGET_MONITORS] = 1'b1;
        default: ;
      endcase
  end

  register_fabric #(.TARGETS(TARGETS)) fabric (
    .clock(core_clock), .reset(core_reset[COPY_FABRIC]),
    .master_valid(bus_valid), .master_write(bus_write), .master_address(bus_address),
    .master_wdata(bus_wdata), .master_ready(bus_ready), .master_rdata(bus_rdata),
    .target_select, .target_valid, .target_write, .target_address, .target_wdata,
    .target_ready, .target_rdata
  );

  control_regs #(.IMAGE(IMAGE), .NFOV_MAX(NFOV_MAX)) control (
    .clock(core_clock), .board_reset(board_reset[COPY_CONTROL]),
    .reg_valid(target_valid[TARGET_CONTROL]), .reg_write(target_write[TARGET_CONTROL]),
    .reg_address(target_address[TARGET_CONTROL][7:0]), .reg_wdata(target_wdata),
    .reg_ready(target_ready[TARGET_CONTROL]), .reg_rdata(target_rdata[TARGET_CONTROL]),
    .pll_locked, .acquire, .reset_request
  );

  // link receivers, eight on each side with one shared tracker engine and counter store each
  logic [LINKS-1:0] lane_valid;
  logic [LINKS-1:0] lane_ready;
  fifo_word_t       lane_word [LINKS];
  logic [LINKS-1:0] rx_newest_update;
  logic [32:0]      rx_newest [LINKS];
  logic [1:0]       link_error_event;

  for (genvar side = 0; side < 2; side++) begin : link_bus
    localparam int FIRST = side * SIDE_LINKS;
    localparam int TARGET = TARGET_LINK_LEFT + side;
    logic [71:0] data [SIDE_LINKS];
    logic [32:0] newest [SIDE_LINKS];
    logic        error_event;

    link_receiver #(.LINKS(SIDE_LINKS)) receiver (
      .clock(side == 0 ? link_left_clock : link_right_clock),
      .edge_clock(side == 0 ? edge_clock_left : edge_clock_right),
      .reset(side == 0 ? link_left_reset[0] : link_right_reset[0]),
      .pins(link_in[FIRST +: SIDE_LINKS]),
      .core_clock, .core_reset(core_reset[COPY_LINK_LEFT + side]),
      .board_reset(board_reset[COPY_LINK_LEFT + side]),
      .reg_valid(target_valid[TARGET]), .reg_write(target_write[TARGET]),
      .reg_timeout(target_address[TARGET][8]), .reg_link(target_address[TARGET][6:4]),
      .reg_index(target_address[TARGET][3:0]), .reg_wdata(target_wdata),
      .reg_ready(target_ready[TARGET]),
      .reg_rdata(target_rdata[TARGET]),
      .lane_valid(lane_valid[FIRST +: SIDE_LINKS]), .lane_ready(lane_ready[FIRST +: SIDE_LINKS]),
      .lane_data(data), .rx_newest_update(rx_newest_update[FIRST +: SIDE_LINKS]), .rx_newest(newest),
      .error_event
    );

    for (genvar index = 0; index < SIDE_LINKS; index++) begin : slice
      assign lane_word[FIRST + index] = fifo_word_t'(data[index]);
      assign rx_newest[FIRST + index] = newest[index];
    end
  end

  assign link_error_event = {link_bus[1].error_event, link_bus[0].error_event};

  // conditioning
  frame_bus_t       frame_bus;
  logic [LINKS-1:0] lane_in_merge;
  logic [LINKS-1:0] item_valid;
  logic [LINKS-1:0] item_ready;
  lane_item_t       item [LINKS];
  logic [LINKS-1:0] single_seen;
  logic [1:0]       single_outcome [LINKS];
  logic [LINKS-1:0] single_half;
  logic [15:0]      offset_in_effect [LINKS];
  logic             newer_taken;

  conditioning_array conditioning (
    .clock(core_clock), .lane_reset(conditioning_reset),
    .board_reset(board_reset[COPY_CONDITIONING]), .frame_bus, .acquire, .lane_in_merge,
    .word_valid(lane_valid), .word_ready(lane_ready), .word(lane_word),
    .item_valid, .item_ready, .item,
    .single_seen, .single_outcome, .single_half, .offset_in_effect, .newer_taken,
    .reg_valid(target_valid[TARGET_CONDITIONING]), .reg_write(target_write[TARGET_CONDITIONING]),
    .reg_address(target_address[TARGET_CONDITIONING]), .reg_wdata(target_wdata),
    .reg_ready(target_ready[TARGET_CONDITIONING]), .reg_rdata(target_rdata[TARGET_CONDITIONING])
  );

  // merge
  logic         merged_valid;
  logic         merged_ready;
  merged_item_t merged;
  logic         merged_flush;
  logic         merge_frame_closed;
  logic [LINKS-1:0] link_in_merge;
  logic         merge_error_event;
  logic [31:0]      rx_newest_time [LINKS];
  logic [LINKS-1:0] rx_newest_valid;

  for (genvar link = 0; link < LINKS; link++) begin : newest
    assign rx_newest_time[link] = rx_newest[link][31:0];
    assign rx_newest_valid[link] = rx_newest[link][32];
  end

  merge merge_tree (
    .clock(core_clock), .reset(core_reset[COPY_MERGE]), .lane_reset(merge_lane_reset), .board_reset(board_reset[COPY_MERGE]),
    .frame_bus, .item_valid, .item_ready, .item,
    .rx_valid(rx_newest_valid), .rx_newest(rx_newest_time),
    .merged_valid, .merged_ready, .merged, .merged_flush,
    .lane_in_merge, .link_in_merge, .frame_closed(merge_frame_closed), .error_event(merge_error_event),
    .reg_valid(target_valid[TARGET_MERGE]), .reg_write(target_write[TARGET_MERGE]),
    .reg_address(target_address[TARGET_MERGE]), .reg_wdata(target_wdata),
    .reg_ready(target_ready[TARGET_MERGE]), .reg_rdata(target_rdata[TARGET_MERGE])
  );

  assign link_led = link_in_merge;

  // prompt coincidence
  logic        front_valid;
  logic [31:0] front_stamp;
  logic [3:0]  front_module;
  logic [23:0] front_coarse_hi;
  logic        front_segment;
  logic        opener_segment;
  logic         coincidence_ready;
  logic         estimator_merged_ready;
  logic         opener_valid;
  logic         opener_ready;
  opener_t      opener;
  logic         prompt_valid;
  prompt_t      prompt;
  logic         passed_valid;
  logic [47:0]  passed_coarse;

  // the merged stream goes to coincidence and the delay line together
  assign merged_ready = coincidence_ready && estimator_merged_ready;

  coincidence #(.NFOV_MAX(NFOV_MAX)) coincidence_unit (
    .clock(core_clock), .reset(core_reset[COPY_COINCIDENCE]), .frame_bus,
    .item_valid(merged_valid && estimator_merged_ready), .item_ready(coincidence_ready), .item(merged),
    .item_flush(merged_flush),
    .opener_valid, .opener_ready, .opener, .opener_segment,
    .front_valid, .front_stamp, .front_module, .front_coarse_hi, .front_segment,
    .prompt_valid, .prompt, .passed_valid, .passed_coarse,
    .reg_valid(target_valid[TARGET_COINCIDENCE]), .reg_write(target_write[TARGET_COINCIDENCE]),
    .reg_address(target_address[TARGET_COINCIDENCE]), .reg_wdata(target_wdata),
    .reg_ready(target_ready[TARGET_COINCIDENCE]), .reg_rdata(target_rdata[TARGET_COINCIDENCE])
  );

  // list mode, on the right edge clock
  logic listmode_error_event;

  listmode_output listmode (
    .core_clock, .reset_core(core_reset[COPY_LISTMODE]), .lane_clock(link_right_clock),
    .edge_clock(edge_clock_right), .reset_lane(link_right_reset[1]),
    .prompt_valid, .prompt, .passed_valid, .passed_coarse,
    .reg_valid(target_valid[TARGET_LISTMODE]), .reg_write(target_write[TARGET_LISTMODE]),
    .reg_address(target_address[TARGET_LISTMODE]), .reg_wdata(target_wdata),
    .reg_ready(target_ready[TARGET_LISTMODE]), .reg_rdata(target_rdata[TARGET_LISTMODE]),
    .lane_pins(lane_out), .error_event(listmode_error_event)
  );

  // ethernet
  logic [7:0] rx_data;
  logic       rx_valid;
  logic       rx_error;
  logic [7:0] tx_data;
  logic       tx_valid;
  logic                       readout_request_valid;
  logic                       readout_request_ready;
  eth_pkg::readout_request_t  readout_request;
  logic                       readout_data_valid;
  logic                       readout_data_ready;
  eth_pkg::readout_word_t     readout_data;
  logic                       readout_reset;
  logic                       mdio_out;
  logic                       mdio_drive;
  logic                       mdio_in;

  eth_rgmii rgmii (
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .eth_rx_clock, .rx_data, .rx_valid, .rx_error,
    .eth_tx_clock, .eth_tx_clock_90, .tx_data, .tx_valid
  );

  eth_unit ethernet (
    .eth_rx_clock, .reset_eth_rx(eth_rx_reset), .rx_data, .rx_valid, .rx_error,
    .eth_tx_clock, .reset_eth_tx(eth_tx_reset), .tx_data, .tx_valid,
    .mdc(phy_mdc), .mdio_out, .mdio_drive, .mdio_in,
    .core_clock, .reset_core(core_reset[COPY_ETHERNET]),
    .reg_valid(bus_valid), .reg_write(bus_write), .reg_address(bus_address), .reg_wdata(bus_wdata),
    .reg_ready(bus_ready), .reg_rdata(bus_rdata),
    .readout_request_valid, .readout_request, .readout_request_ready,
    .readout_data_valid, .readout_data_ready, .readout_data, .readout_reset
  );

  TRELLIS_IO #(.DIR("BIDIR")) mdio_buffer (.B(phy_mdio), .I(mdio_out), .T(!mdio_drive), .O(mdio_in));

  // the phy leaves reset with the board
  assign phy_reset_n = board_reset_n;

  // frame controller
  logic         swap_ready;
  logic         current_half;
  logic [55:0]  boundary_time;
  logic         boundary_extended;
  logic         newer_exposed;
  logic [18:0]  frame_tag;
  logic         pending_fence_valid;
  logic         pending_fence_parity;
  logic [18:0]  pending_fence_tag;
  logic         sram_in_reset;
  logic         fence_issued;
  logic         boundary_passed;
  logic         estimator_overflow;
  logic         estimator_error_event;

  // the frame controller follows the histogram unit's swap state, which only the board reset clears
  frame_controller #(.NFOV_MAX(NFOV_MAX)) frames (
    .clock(core_clock), .reset(board_reset[COPY_FRAME]),
    .core_in_reset(core_reset[COPY_FRAME]), .acquire, .swap_ready, .current_half,
    .merged_valid, .merged_ready, .merged_item(merged),
    .boundary_passed, .estimator_overflow, .newer_taken,
    .frame_bus, .boundary_time, .boundary_extended, .newer_exposed, .frame_tag, .frame_pulse,
    .reg_valid(target_valid[TARGET_FRAME]), .reg_write(target_write[TARGET_FRAME]),
    .reg_addr(target_address[TARGET_FRAME]), .reg_wdata(target_wdata),
    .reg_ready(target_ready[TARGET_FRAME]), .reg_rdata(target_rdata[TARGET_FRAME])
  );

  // per-module counts
  monitors monitors (
    .clock(core_clock), .reset(core_reset[COPY_MONITORS]), .frame_bus, .frame_tag,
    .single_seen, .single_outcome, .single_half,
    .reg_valid(target_valid[TARGET_MONITORS]), .reg_write(target_write[TARGET_MONITORS]),
    .reg_address(target_address[TARGET_MONITORS]), .reg_wdata(target_wdata),
    .reg_ready(target_ready[TARGET_MONITORS]), .reg_rdata(target_rdata[TARGET_MONITORS])
  );

  // delay line and estimator in the clinical image, delay sweep in the service image
  logic [7:0]  bank_valid;
  logic [7:0]  bank_ready;
  hist_cmd_t   bank_command [0:7];

  logic                       hist_request_valid;
  logic                       hist_request_ready;
  eth_pkg::readout_request_t  hist_request;
  logic                       hist_data_valid;
  logic                       hist_data_ready;

  if (IMAGE == 0) begin : clinical
    estimator delayed_window (
      .clock(core_clock), .reset(core_reset[COPY_ESTIMATOR]),
      .merged_valid(merged_valid && coincidence_ready), .merged_ready(estimator_merged_ready),
      .merged_item(merged), .merged_flush,
      .opener_valid, .opener_ready, .opener, .opener_segment,
      .front_valid, .front_stamp, .front_module, .front_coarse_hi, .front_segment,
      .frame_bus, .boundary_time, .frame_tag,
      .pending_fence_valid, .pending_fence_parity, .pending_fence_tag, .sram_in_reset,
      .fence_issued, .boundary_passed, .overflow(estimator_overflow),
      .bank_valid, .bank_ready, .bank_command,
      .reg_valid(target_valid[TARGET_ESTIMATOR]), .reg_write(target_write[TARGET_ESTIMATOR]),
      .reg_addr(target_address[TARGET_ESTIMATOR]), .reg_wdata(target_wdata),
      .reg_ready(target_ready[TARGET_ESTIMATOR]), .reg_rdata(target_rdata[TARGET_ESTIMATOR]),
      .error_event(estimator_error_event)
    );

    assign hist_request_valid = readout_request_valid;
    assign readout_request_ready = hist_request_ready;
    assign hist_request = readout_request;
    assign readout_data_valid = hist_data_valid;
    assign hist_data_ready = readout_data_ready;
  end else begin : service
    logic unused_service;
    assign unused_service = front_valid ^ ^front_stamp ^ ^front_module ^ ^front_coarse_hi
                            ^ front_segment ^ opener_segment ^ opener_valid ^ ^opener ^ ^boundary_time[7:0];

    // openers are not used here and leave coincidence at once
    assign opener_ready = 1'b1;

    sweep #(.NFOV_MAX(NFOV_MAX)) sweep_unit (
      .clock(core_clock), .reset(core_reset[COPY_ESTIMATOR]), .board_reset(board_reset[COPY_ESTIMATOR]),
      .merged_valid(merged_valid && coincidence_ready), .merged_ready(estimator_merged_ready),
      .merged_item(merged), .merged_flush,
      .frame_bus, .boundary_coarse(boundary_time[55:8]), .frame_tag,
      .pending_fence_valid, .pending_fence_parity, .pending_fence_tag, .sram_in_reset,
      .fence_issued, .boundary_passed, .overflow(estimator_overflow),
      .bank_valid, .bank_ready, .bank_command,
      .eth_request_valid(readout_request_valid), .eth_request_ready(readout_request_ready),
      .eth_request(readout_request), .eth_data_valid(readout_data_valid),
      .eth_data_ready(readout_data_ready),
      .hist_request_valid, .hist_request_ready, .hist_request,
      .hist_data_valid, .hist_data_ready, .hist_data(readout_data),
      .offsets_in_effect(offset_in_effect),
      .reg_valid(target_valid[TARGET_ESTIMATOR]), .reg_write(target_write[TARGET_ESTIMATOR]),
      .reg_addr(target_address[TARGET_ESTIMATOR]), .reg_wdata(target_wdata),
      .reg_ready(target_ready[TARGET_ESTIMATOR]), .reg_rdata(target_rdata[TARGET_ESTIMATOR]),
      .error_event(estimator_error_event)
    );
  end

  // histogram banks and sram ports
  hist_pkg::access_t port_access [2];
  logic [35:0]       port_read_data [2];
  logic              histogram_error_event;

  // whole elements only, for simulators without member selects of unpacked struct arrays
  hist_pkg::access_t access_a;
  hist_pkg::access_t access_b;

  assign access_a = port_access[0];
  assign access_b = port_access[1];

  hist_unit #(.NFOV_MAX(NFOV_MAX)) histogram (
    .core_clock, .reset_core(histogram_reset),
    .board_reset_core(board_reset[COPY_HISTOGRAM]), .sram_clock, .reset_sram(sram_reset[0]),
    .fence_issued, .fence_issued_parity(frame_bus.parity_before), .fence_issued_tag(frame_tag),
    .bank_valid, .bank_ready, .bank_command,
    .pending_fence_valid, .pending_fence_parity, .pending_fence_tag, .sram_in_reset,
    .boundary_time(boundary_time[55:8]), .boundary_extended, .newer_exposed, .swap_ready, .current_half,
    .readout_request_valid(hist_request_valid), .readout_request_ready(hist_request_ready),
    .readout_request(hist_request), .readout_data_valid(hist_data_valid),
    .readout_data_ready(hist_data_ready), .readout_data, .readout_reset,
    .reg_valid(target_valid[TARGET_HISTOGRAM]), .reg_write(target_write[TARGET_HISTOGRAM]),
    .reg_addr(target_address[TARGET_HISTOGRAM]), .reg_wdata(target_wdata),
    .reg_ready(target_ready[TARGET_HISTOGRAM]), .reg_rdata(target_rdata[TARGET_HISTOGRAM]),
    .port_access, .port_read_data, .error_event(histogram_error_event)
  );

  sram_interface sram_a (
    .clock(sram_clock), .clock_shifted(sram_clock_shifted), .reset(sram_reset[1]),
    .access_valid(access_a.valid), .access_write(access_a.write),
    .access_address(access_a.address), .access_data(access_a.data),
    .read_data(port_read_data[0]),
    .sram_address(sram_a_address), .sram_clock(sram_a_clock), .sram_ce_n(sram_a_ce_n),
    .sram_we_n(sram_a_we_n), .sram_oe_n(sram_a_oe_n), .sram_data(sram_a_data)
  );

  sram_interface sram_b (
    .clock(sram_clock), .clock_shifted(sram_clock_shifted), .reset(sram_reset[2]),
    .access_valid(access_b.valid), .access_write(access_b.write),
    .access_address(access_b.address), .access_data(access_b.data),
    .read_data(port_read_data[1]),
    .sram_address(sram_b_address), .sram_clock(sram_b_clock), .sram_ce_n(sram_b_ce_n),
    .sram_we_n(sram_b_we_n), .sram_oe_n(sram_b_oe_n), .sram_data(sram_b_data)
  );

  // status pins; the error LED holds any counted loss, overflow or parity error until the next
  // board or core reset
  logic error_seen;

  always_ff @(posedge core_clock)
    if (board_reset[COPY_STATUS] || core_reset[COPY_STATUS])
      error_seen <= 1'b0;
    else if (link_error_event != '0 || merge_error_event || listmode_error_event || estimator_error_event
             || histogram_error_event)
      error_seen <= 1'b1;

  assign error_led = error_seen;

endmodule

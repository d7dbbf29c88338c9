module eth_control
  import eth_pkg::*;
#(
  parameter logic [47:0] DEFAULT_MAC = 48'h02_50_45_54_00_01,
  parameter logic [31:0] DEFAULT_IP = 32'hC0A8_0132,
  parameter logic [15:0] DEFAULT_PORT = 16'h5045,
  parameter logic [4:0]  DEFAULT_PHY = 5'd0
) (
  input  logic         clock,
  input  logic         reset,

  // parser
  input  logic         command_valid,
  input  command_t     command,
  input  logic         count_frame,
  input  logic         count_crc_error,
  input  logic         count_drop,
  output logic [47:0]  our_mac,
  output logic [31:0]  our_ip,
  output logic [15:0]  our_port,

  // register bus master
  output logic         bus_valid,
  output bus_request_t bus_request,
  input  logic         bus_ready,
  input  logic         bus_aborted,
  input  logic [31:0]  bus_rdata,

  // readout
  output logic         job_start,
  output logic         job_half,
  output logic [18:0]  job_first,
  output logic [19:0]  job_count,
  output logic         acknowledge_start,
  output logic         acknowledge_half,
  output logic [31:0]  acknowledge_frame,
  input  logic         acknowledge_done,
  input  logic [7:0]   acknowledge_status,
  input  logic [31:0]  header_frame,
  input  logic [3:0]   header_flags,
  input  logic [47:0]  header_boundary,
  input  logic         datagram_ready,
  input  logic         datagram_select,
  input  logic [18:0]  datagram_first,
  input  logic [8:0]   datagram_bins,
  input  logic [7:0]   datagram_status,
  input  logic [31:0]  datagram_frame,
  input  logic [3:0]   datagram_flags,
  input  logic [47:0]  datagram_boundary,
  output logic         datagram_taken,
  output logic         datagram_sent,

  // transmitter
  output logic         tx_start,
  output logic         tx_arp,
  output logic [47:0]  tx_host_mac,
  output logic [31:0]  tx_host_ip,
  output logic [15:0]  tx_host_port,
  output logic [7:0]   tx_opcode,
  output logic [7:0]   tx_status,
  output logic [15:0]  tx_sequence,
  output logic [31:0]  tx_argument0,
  output logic [31:0]  tx_argument1,
  output logic [31:0]  tx_frame,
  output logic [7:0]   tx_half,
  output logic [7:0]   tx_flags,
  output logic [47:0]  tx_boundary,
  output logic [8:0]   tx_bins,
  output logic         tx_buffer_select,
  input  logic         tx_busy,
  input  logic         tx_count_frame,

  // phy management
  output logic         mdio_request,
  output logic         mdio_write,
  output logic [4:0]   mdio_phy,
  output logic [4:0]   mdio_number,
  output logic [15:0]  mdio_data,
  input  logic         mdio_busy,
  input  logic [15:0]  mdio_read_data,
  input  logic         mdio_startup_done,
  input  logic         mdio_no_phy,
  input  logic         mdio_delay_failed
);

  typedef enum logic [3:0] {
    ENGINE_IDLE, ENGINE_DECODE, ENGINE_CHECK, ENGINE_EXECUTE, ENGINE_BUS, ENGINE_ACKNOWLEDGE, ENGINE_RESPOND,
    ENGINE_DATAGRAM, ENGINE_TRANSMIT
  } engine_e;

  engine_e     engine;
  logic        slot_full;
  command_t    slot;
  command_t    work;
  logic        take_slot;
  logic        sending_datagram;

  // decoded request
  logic        address_ok;
  logic        local_page;
  logic        match_request;
  logic        match_address;
  logic        match_data;
  logic        range_fields_ok;
  logic [20:0] range_end;
  logic [31:0] local_value;

  typedef enum logic [2:0] {
    ACTION_RESPOND, ACTION_LOCAL_WRITE, ACTION_BUS, ACTION_READOUT, ACTION_ACKNOWLEDGE
  } action_e;

  action_e     action;
  logic [7:0]  prepared_status;
  logic [31:0] prepared_data;
  logic        prepared_remember;
  logic        remember;

  // response under construction
  logic [7:0]  response_status;
  logic [31:0] response_data;
  logic [31:0] response_frame;
  logic [7:0]  response_flags;
  logic [47:0] response_boundary;

  // last register request, answered again without a second access
  logic        last_valid;
  logic [15:0] last_sequence;
  logic [7:0]  last_opcode;
  logic [19:0] last_address;
  logic [31:0] last_data;
  logic [31:0] last_response;

  // readout job
  logic [15:0] job_sequence;
  logic [47:0] job_host_mac;
  logic [31:0] job_host_ip;
  logic [15:0] job_host_port;

  // own registers, kept through an ethernet reset
  logic [47:0] mac_address;
  logic [31:0] ip_address;
  logic [15:0] udp_port;
  logic [31:0] rx_frames;
  logic [31:0] rx_crc_errors;
  logic [31:0] rx_drops;
  logic [31:0] tx_frames;
  logic [31:0] local_data;
  logic [3:0]  local_index;
  logic        local_bottom;
  logic        mdio_refused;
  logic        mdio_start;

  initial begin
    mac_address = DEFAULT_MAC;
    ip_address = DEFAULT_IP;
    udp_port = DEFAULT_PORT;
    mdio_phy = DEFAULT_PHY;
    mdio_number = '0;
    mdio_data = '0;
  end

  assign our_mac = mac_address;
  assign our_ip = ip_address;
  assign our_port = udp_port;
  assign take_slot = engine == ENGINE_IDLE && slot_full;

  // the registers sit at the bottom of the page, decoded as the request is taken
  always_comb begin
    case ({8'd0, local_index})
      REGISTER_MAC_HIGH:     local_data = {16'd0, mac_address[47:32]};
      REGISTER_MAC_LOW:      local_data = mac_address[31:0];
      REGISTER_IP:           local_data = ip_address;
      REGISTER_PORT:         local_data = {16'd0, udp_port};
      REGISTER_RX_FRAMES:    local_data = rx_frames;
      REGISTER_RX_CRC:       local_data = rx_crc_errors;
      REGISTER_RX_DROPS:     local_data = rx_drops;
      REGISTER_TX_FRAMES:    local_data = tx_frames;
      REGISTER_MDIO_PHY:     local_data = {27'd0, mdio_phy};
      REGISTER_MDIO_NUMBER:  local_data = {27'd0, mdio_number};
      REGISTER_MDIO_DATA:    local_data = {16'd0, mdio_data};
      REGISTER_MDIO_COMMAND: local_data = {21'd0, mdio_delay_failed, mdio_no_phy, mdio_startup_done, 6'd0,
                                           mdio_refused, mdio_busy};
      REGISTER_MDIO_READ:    local_data = {16'd0, mdio_read_data};
      default:               local_data = '0;
    endcase
    if (!local_bottom)
      local_data = '0;
  end

  // counters
  always_ff @(posedge clock) begin
    if (reset) begin
      rx_frames <= '0;
      rx_crc_errors <= '0;
      rx_drops <= '0;
      tx_frames <= '0;
    end else begin
      if (count_frame)
        rx_frames <= rx_frames + 1'b1;
      if (count_crc_error)
        rx_crc_errors <= rx_crc_errors + 1'b1;
      if (count_drop || (command_valid && slot_full && !take_slot))
        rx_drops <= rx_drops + 1'b1;
      if (tx_count_frame)
        tx_frames <= tx_frames + 1'b1;
    end
  end

  // one command waits while the engine works on another
  always_ff @(posedge clock) begin
    if (reset) begin
      slot_full <= 1'b0;
    end else if (command_valid && (!slot_full || take_slot)) begin
      slot_full <= 1'b1;
      slot <= command;
    end else if (take_slot) begin
      slot_full <= 1'b0;
    end
  end

  task automatic respond(input logic [7:0] status, input logic [31:0] data);
    remember <= 1'b0;
    response_status <= status;
    response_data <= data;
    engine <= ENGINE_RESPOND;
  endtask

  always_ff @(posedge clock) begin
    tx_start <= 1'b0;
    job_start <= 1'b0;
    acknowledge_start <= 1'b0;
    datagram_taken <= 1'b0;
    datagram_sent <= 1'b0;
    mdio_request <= 1'b0;

    if (reset) begin
      mdio_refused <= 1'b0;
      engine <= ENGINE_IDLE;
      bus_valid <= 1'b0;
      last_valid <= 1'b0;
      sending_datagram <= 1'b0;
    end else begin
      case (engine)
        ENGINE_IDLE:
          if (slot_full) begin
            work <= slot;
            local_index <= slot.argument0[3:0];
            local_bottom <= slot.argument0[11:4] == 8'd0;
            engine <= ENGINE_DECODE;
          end else if (datagram_ready && !job_start) begin
            engine <= ENGINE_DATAGRAM;
          end

        // the datagram is loaded a cycle after the decision, so the loads take their enable from
        // the engine alone
        ENGINE_DATAGRAM: begin
          tx_start <= 1'b1;
          tx_arp <= 1'b0;
          tx_host_mac <= job_host_mac;
          tx_host_ip <= job_host_ip;
          tx_host_port <= job_host_port;
          tx_opcode <= OPCODE_READOUT | OPCODE_RESPONSE;
          tx_status <= datagram_status;
          tx_sequence <= job_sequence;
          tx_argument0 <= {13'd0, datagram_first};
          tx_argument1 <= {23'd0, datagram_bins};
          tx_frame <= datagram_frame;
          tx_half <= {7'd0, job_half};
          tx_flags <= {5'd0, datagram_flags[FLAG_EXTENDED], datagram_flags[FLAG_INVALID],
                       datagram_flags[FLAG_COMPLETE]};
          tx_boundary <= datagram_boundary;
          tx_bins <= datagram_bins;
          tx_buffer_select <= datagram_select;
          datagram_taken <= 1'b1;
          sending_datagram <= 1'b1;
          engine <= ENGINE_TRANSMIT;
        end

        ENGINE_DECODE: begin
          address_ok <= work.argument0[31:20] == 12'd0;
          local_page <= work.argument0[19:12] == REGISTER_PAGE;
          local_value <= local_data;
          match_request <= last_valid && last_sequence == work.sequence_number && last_opcode == work.opcode;
          match_address <= last_address == work.argument0[19:0];
          match_data <= work.kind != COMMAND_WRITE || last_data == work.argument1;
          range_fields_ok <= work.argument0[31:19] == 13'd0 && work.argument1 != 32'd0
                             && work.argument1[31:20] == 12'd0 && work.half[7:1] == 7'd0;
          range_end <= {2'b0, work.argument0[18:0]} + {1'b0, work.argument1[19:0]};
          mdio_start <= work.argument0[11:0] == REGISTER_MDIO_COMMAND
                        && (work.argument1 == MDIO_READ || work.argument1 == MDIO_WRITE);
          response_frame <= '0;
          response_flags <= '0;
          response_boundary <= '0;
          engine <= ENGINE_CHECK;
        end

        ENGINE_CHECK: begin
          prepared_status <= STATUS_BAD_REQUEST;
          prepared_data <= '0;
          prepared_remember <= 1'b0;
          action <= ACTION_RESPOND;
          case (work.kind)
            COMMAND_ARP:
              prepared_status <= STATUS_OK;
            COMMAND_READ, COMMAND_WRITE:
              if (address_ok && match_request && match_address && match_data) begin
                prepared_status <= STATUS_OK;
                prepared_data <= last_response;
              end else if (address_ok && local_page) begin
                prepared_status <= STATUS_OK;
                prepared_remember <= 1'b1;
                prepared_data <= local_value;
                if (work.kind == COMMAND_WRITE) begin
                  prepared_data <= work.argument1;
                  action <= ACTION_LOCAL_WRITE;
                end
              end else if (address_ok) begin
                action <= ACTION_BUS;
              end
            COMMAND_READOUT:
              if (range_fields_ok && range_end <= 21'(BINS_PER_HALF))
                action <= ACTION_READOUT;
            COMMAND_ACKNOWLEDGE:
              if (work.half[7:1] == 7'd0)
                action <= ACTION_ACKNOWLEDGE;
            default: ;
          endcase
          engine <= ENGINE_EXECUTE;
        end

        ENGINE_EXECUTE:
          case (action)
            ACTION_LOCAL_WRITE: begin
              case (work.argument0[11:0])
                REGISTER_MAC_HIGH: mac_address[47:32] <= work.argument1[15:0];
                REGISTER_MAC_LOW:  mac_address[31:0] <= work.argument1;
                REGISTER_IP:       ip_address <= work.argument1;
                REGISTER_PORT:     udp_port <= work.argument1[15:0];
                REGISTER_MDIO_PHY:    mdio_phy <= work.argument1[4:0];
                REGISTER_MDIO_NUMBER: mdio_number <= work.argument1[4:0];
                REGISTER_MDIO_DATA:   mdio_data <= work.argument1[15:0];
                default: ;
              endcase
              if (mdio_start) begin
                mdio_refused <= mdio_busy;
                mdio_request <= !mdio_busy;
                mdio_write <= work.argument1[1];
              end
              respond(prepared_status, prepared_data);
              remember <= 1'b1;
            end
            ACTION_BUS: begin
              bus_valid <= 1'b1;
              bus_request.write <= work.kind == COMMAND_WRITE;
              bus_request.address <= work.argument0[19:0];
              bus_request.data <= work.argument1;
              engine <= ENGINE_BUS;
            end
            ACTION_READOUT: begin
              job_start <= 1'b1;
              job_half <= work.half[0];
              job_first <= work.argument0[18:0];
              job_count <= work.argument1[19:0];
              job_sequence <= work.sequence_number;
              job_host_mac <= work.host_mac;
              job_host_ip <= work.host_ip;
              job_host_port <= work.host_port;
              engine <= ENGINE_IDLE;
            end
            ACTION_ACKNOWLEDGE: begin
              acknowledge_start <= 1'b1;
              acknowledge_half <= work.half[0];
              acknowledge_frame <= work.argument0;
              engine <= ENGINE_ACKNOWLEDGE;
            end
            default: begin
              respond(prepared_status, prepared_data);
              remember <= prepared_remember;
            end
          endcase

        // a core reset ends the access with no answer, and it may or may not have happened
        ENGINE_BUS:
          if (bus_ready) begin
            bus_valid <= 1'b0;
            respond(STATUS_OK, bus_request.write ? bus_request.data : bus_rdata);
            remember <= 1'b1;
          end else if (bus_aborted) begin
            bus_valid <= 1'b0;
            respond(STATUS_INCOMPLETE, '0);
          end

        ENGINE_ACKNOWLEDGE:
          if (acknowledge_done) begin
            respond(acknowledge_status, '0);
            response_frame <= header_frame;
            response_flags <= {5'd0, header_flags[FLAG_EXTENDED], header_flags[FLAG_INVALID],
                               header_flags[FLAG_COMPLETE]};
            response_boundary <= header_boundary;
          end

        ENGINE_RESPOND: begin
          tx_start <= 1'b1;
          tx_arp <= work.kind == COMMAND_ARP;
          tx_host_mac <= work.host_mac;
          tx_host_ip <= work.host_ip;
          tx_host_port <= work.host_port;
          tx_opcode <= work.opcode | OPCODE_RESPONSE;
          tx_status <= response_status;
          tx_sequence <= work.sequence_number;
          tx_argument0 <= work.argument0;
          tx_argument1 <= response_data;
          tx_frame <= response_frame;
          tx_half <= work.half;
          tx_flags <= response_flags;
          tx_boundary <= response_boundary;
          tx_bins <= '0;
          if (remember) begin
            last_valid <= 1'b1;
            last_sequence <= work.sequence_number;
            last_opcode <= work.opcode;
            last_address <= work.argument0[19:0];
            last_data <= work.argument1;
            last_response <= response_data;
          end
          engine <= ENGINE_TRANSMIT;
        end

        default:
          if (!tx_busy && !tx_start) begin
            datagram_sent <= sending_datagram;
            sending_datagram <= 1'b0;
            engine <= ENGINE_IDLE;
          end
      endcase
    end
  end

endmodule

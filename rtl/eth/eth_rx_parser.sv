module eth_rx_parser
  import eth_pkg::*;
(
  input  logic        clock,
  input  logic        reset,

  input  logic        in_valid,
  output logic        in_ready,
  input  rx_word_t    in_word,

  input  logic [47:0] our_mac,
  input  logic [31:0] our_ip,
  input  logic [15:0] our_port,

  output logic        command_valid,
  output command_t    command,
  output logic        count_frame,
  output logic        count_crc_error,
  output logic        count_drop
);

  localparam int PAYLOAD = 42;

  // byte offsets that select a field, decoded one stage ahead
  typedef struct packed {
    logic destination_mac;
    logic check_mac;
    logic source_mac;
    logic ethertype;
    logic check_type;
    logic arp_fixed;
    logic arp_sender_mac;
    logic arp_sender_ip;
    logic arp_target_ip;
    logic ip_header;
    logic version;
    logic fragment_high;
    logic fragment_low;
    logic protocol;
    logic total_length;
    logic required_length;
    logic ip_source;
    logic ip_destination;
    logic check_ip;
    logic check_sum;
    logic source_port;
    logic destination_port;
    logic check_port;
    logic udp_length;
    logic opcode;
    logic half;
    logic sequence_number;
    logic argument0;
    logic argument1;
  } fields_t;

  function automatic fields_t decode(input logic [10:0] index);
    fields_t f;
    logic [5:0] p;
    p = index[5:0];
    f = '0;
    if (index[10:6] == 5'd0) begin
      f.destination_mac = p < 6'd6;
      f.check_mac = p == 6'd6;
      f.source_mac = p >= 6'd6 && p < 6'd12;
      f.ethertype = p == 6'd12 || p == 6'd13;
      f.check_type = p == 6'd14;
      f.arp_fixed = p >= 6'd14 && p < 6'd22;
      f.arp_sender_mac = p >= 6'd22 && p < 6'd28;
      f.arp_sender_ip = p >= 6'd28 && p < 6'd32;
      f.arp_target_ip = p >= 6'd38 && p < 6'd42;
      f.ip_header = p >= 6'd14 && p < 6'd34;
      f.version = p == 6'd14;
      f.fragment_high = p == 6'd20;
      f.fragment_low = p == 6'd21;
      f.protocol = p == 6'd23;
      f.total_length = p == 6'd16 || p == 6'd17;
      f.required_length = p == 6'd18;
      f.ip_source = p >= 6'd26 && p < 6'd30;
      f.ip_destination = p >= 6'd30 && p < 6'd34;
      f.check_ip = p == 6'd34;
      f.check_sum = p == 6'd35;
      f.source_port = p == 6'd34 || p == 6'd35;
      f.destination_port = p == 6'd36 || p == 6'd37;
      f.check_port = p == 6'd38;
      f.udp_length = p == 6'd38 || p == 6'd39;
      f.opcode = p == 6'(PAYLOAD);
      f.half = p == 6'(PAYLOAD + 1);
      f.sequence_number = p == 6'(PAYLOAD + 2) || p == 6'(PAYLOAD + 3);
      f.argument0 = p >= 6'(PAYLOAD + 4) && p < 6'(PAYLOAD + 8);
      f.argument1 = p >= 6'(PAYLOAD + 8) && p < 6'(PAYLOAD + 12);
    end
    return f;
  endfunction

  // fixed arp request fields: ethernet, ipv4, lengths 6 and 4, operation request
  function automatic logic [7:0] arp_expected(input logic [2:0] offset);
    case (offset)
      3'd1: return 8'h01;
      3'd2: return 8'h08;
      3'd4: return 8'h06;
      3'd5: return 8'h04;
      3'd7: return 8'h01;
      default: return 8'h00;
    endcase
  endfunction

  // pipeline: input register, byte index, field decode and byte checks
  logic        input_take;
  rx_word_t    input_word;
  logic        index_take;
  rx_word_t    index_word;
  logic [10:0] index;
  fields_t     index_fields;
  logic        take_first;
  logic        take_byte;
  logic        take_end;
  logic [7:0]  value;
  logic        odd_byte;
  fields_t     at;
  logic        arp_byte_bad;
  logic        ip_byte_bad;
  logic        arp_long_enough;
  logic        udp_long_enough;

  logic        in_frame;

  // captured fields
  logic [47:0] destination_mac;
  logic [15:0] ethertype;
  logic [31:0] target_ip;
  logic [15:0] total_length;
  logic [15:0] destination_port;
  logic [15:0] udp_length;
  logic [11:0] sum_high;
  logic [11:0] sum_low;
  logic [16:0] sum_folded;
  logic [16:0] length_margin;
  logic        udp_length_ok;
  logic [16:0] required_index;
  logic [47:0] host_mac;
  logic [31:0] host_ip;
  logic [15:0] host_port;
  logic [7:0]  opcode;
  logic [7:0]  half;
  logic [15:0] sequence_number;
  logic [31:0] argument0;
  logic [31:0] argument1;
  command_kind_e kind;

  // running checks
  logic        mac_ours;
  logic        mac_broadcast;
  logic        is_arp;
  logic        is_ip;
  logic        arp_fields_ok;
  logic        arp_target_ok;
  logic        ip_fields_ok;
  logic        ip_target_ok;
  logic        checksum_ok;
  logic        port_ok;
  logic        lengths_ok;
  logic        arp_request;
  logic        udp_request;

  assign in_ready = !reset;
  assign index_fields = decode(index);

  always_ff @(posedge clock) begin
    input_take <= in_valid && in_ready;
    input_word <= in_word;

    index_take <= input_take;
    index_word <= input_word;
    if (input_take && input_word.kind == RX_FIRST)
      index <= '0;
    else if (input_take && input_word.kind == RX_BYTE && index != 11'h7FF)
      index <= index + 1'b1;

    // byte checks are made here, so that the wide fan-out of value feeds only registers
    take_first <= index_take && index_word.kind == RX_FIRST;
    take_byte <= index_take && index_word.kind == RX_BYTE;
    take_end <= index_take && index_word.kind == RX_END;
    value <= index_word.data;
    odd_byte <= index[0];
    at <= index_fields;
    arp_byte_bad <= index_fields.arp_fixed && index_word.data != arp_expected(index[2:0] - 3'd6);
    ip_byte_bad <= (index_fields.version && index_word.data != 8'h45)
                   || (index_fields.fragment_high && index_word.data[5:0] != 6'd0)
                   || (index_fields.fragment_low && index_word.data != 8'd0)
                   || (index_fields.protocol && index_word.data != 8'd17);
    arp_long_enough <= index[10:6] != 5'd0 || index[5:0] >= 6'd42;
    udp_long_enough <= {6'd0, index} >= required_index;
  end

  // the lengths settle by byte 40 and are only read at the end of the frame, so they are
  // compared in two free-running steps
  always_ff @(posedge clock) begin
    length_margin <= {1'b0, total_length} - {1'b0, udp_length};
    udp_length_ok <= udp_length[15:5] != 11'd0 || udp_length[4:0] >= 5'd20;
    lengths_ok <= udp_length_ok && !length_margin[16]
                  && (length_margin[15:5] != 11'd0 || length_margin[4:0] >= 5'd20);
  end

  // verdict at the end of the frame
  assign arp_request = is_arp && (mac_ours || mac_broadcast) && arp_fields_ok && arp_target_ok && arp_long_enough;
  assign udp_request = is_ip && mac_ours && ip_fields_ok && ip_target_ok && checksum_ok && port_ok
                       && lengths_ok && udp_long_enough;

  always_ff @(posedge clock) begin
    command_valid <= 1'b0;
    count_frame <= 1'b0;
    count_crc_error <= 1'b0;
    count_drop <= 1'b0;

    if (reset) begin
      in_frame <= 1'b0;
    end else if (take_first) begin
      in_frame <= 1'b1;
    end else if (take_end && in_frame) begin
      in_frame <= 1'b0;
      case (rx_status_e'(value[1:0]))
        RX_GOOD: begin
          count_frame <= 1'b1;
          command_valid <= arp_request || udp_request;
        end
        RX_BAD: count_crc_error <= 1'b1;
        default: count_drop <= 1'b1;
      endcase
    end
  end

  // field capture and checks, one byte per accepted word
  always_ff @(posedge clock) begin
    if (take_first) begin
      destination_mac <= {40'd0, value};
      arp_fields_ok <= 1'b1;
      ip_fields_ok <= 1'b1;
      sum_high <= '0;
      sum_low <= '0;
    end else if (take_byte) begin
      // ethernet header
      if (at.destination_mac)
        destination_mac <= {destination_mac[39:0], value};
      if (at.check_mac) begin
        mac_ours <= destination_mac == our_mac;
        mac_broadcast <= destination_mac == 48'hFFFF_FFFF_FFFF;
      end
      if (at.source_mac || (is_arp && at.arp_sender_mac))
        host_mac <= {host_mac[39:0], value};
      if (at.ethertype)
        ethertype <= {ethertype[7:0], value};
      if (at.check_type) begin
        is_arp <= ethertype == 16'h0806;
        is_ip <= ethertype == 16'h0800;
      end

      // arp request
      if (arp_byte_bad)
        arp_fields_ok <= 1'b0;
      if (at.arp_target_ip || at.ip_destination)
        target_ip <= {target_ip[23:0], value};
      if (at.opcode)
        arp_target_ok <= target_ip == our_ip;

      // ipv4 header without options or fragments, protocol udp
      if (at.ip_header) begin
        if (odd_byte)
          sum_low <= sum_low + 12'(value);
        else
          sum_high <= sum_high + 12'(value);
      end
      if (ip_byte_bad)
        ip_fields_ok <= 1'b0;
      if (at.total_length)
        total_length <= {total_length[7:0], value};
      if (at.required_length)
        required_index <= {1'b0, total_length} + 17'd17;
      if ((is_arp && at.arp_sender_ip) || (!is_arp && at.ip_source))
        host_ip <= {host_ip[23:0], value};
      if (at.check_ip) begin
        ip_target_ok <= target_ip == our_ip;
        sum_folded <= {1'b0, sum_high[7:0], sum_low[7:0]} + {5'd0, sum_low[11:8], 8'd0}
                      + {13'd0, sum_high[11:8]};
      end
      if (at.check_sum)
        checksum_ok <= sum_folded[15:1] == 15'h7FFF && sum_folded[0] != sum_folded[16];

      // udp header
      if (at.source_port)
        host_port <= {host_port[7:0], value};
      if (at.destination_port)
        destination_port <= {destination_port[7:0], value};
      if (at.check_port)
        port_ok <= destination_port == our_port;
      if (at.udp_length)
        udp_length <= {udp_length[7:0], value};

      // request
      if (at.opcode)
        opcode <= value;
      if (at.half)
        half <= value;
      if (at.sequence_number)
        sequence_number <= {sequence_number[7:0], value};
      if (at.argument0)
        argument0 <= {argument0[23:0], value};
      if (at.argument1)
        argument1 <= {argument1[23:0], value};
    end
  end

  always_comb begin
    if (is_arp)
      kind = COMMAND_ARP;
    else
      case (opcode)
        OPCODE_READ:        kind = COMMAND_READ;
        OPCODE_WRITE:       kind = COMMAND_WRITE;
        OPCODE_READOUT:     kind = COMMAND_READOUT;
        OPCODE_ACKNOWLEDGE: kind = COMMAND_ACKNOWLEDGE;
        default:            kind = COMMAND_UNKNOWN;
      endcase
  end

  always_comb begin
    command.kind = kind;
    command.opcode = opcode;
    command.half = half;
    command.sequence_number = sequence_number;
    command.argument0 = argument0;
    command.argument1 = argument1;
    command.host_mac = host_mac;
    command.host_ip = host_ip;
    command.host_port = host_port;
  end

endmodule

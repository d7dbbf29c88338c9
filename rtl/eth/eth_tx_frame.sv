module eth_tx_frame
  import eth_pkg::*;
(
  input  logic        clock,
  input  logic        reset,

  // frame description, held from start until busy falls
  input  logic        start,
  input  logic        arp,
  input  logic [47:0] our_mac,
  input  logic [31:0] our_ip,
  input  logic [15:0] our_port,
  input  logic [47:0] host_mac,
  input  logic [31:0] host_ip,
  input  logic [15:0] host_port,
  input  logic [7:0]  opcode,
  input  logic [7:0]  status,
  input  logic [15:0] sequence_number,
  input  logic [31:0] argument0,
  input  logic [31:0] argument1,
  input  logic [31:0] frame,
  input  logic [7:0]  half,
  input  logic [7:0]  flags,
  input  logic [47:0] boundary,
  input  logic [8:0]  bin_count,
  input  logic        buffer_select,
  output logic        busy,

  output logic [8:0]  buffer_address,
  input  logic [31:0] buffer_data,

  output logic [7:0]  tx_data,
  output logic        tx_valid,
  output logic        count_frame
);

  typedef enum logic [2:0] {IDLE, PREAMBLE, HEADER, PAYLOAD, PAD, FCS, GAP} phase_e;

  localparam int UDP_HEADER_END = 65;
  localparam int ARP_HEADER_END = 41;
  localparam int MINIMUM_END = 59;
  localparam int GAP_BYTES = 12;
  localparam int GROUPS = 17;

  phase_e      phase;
  logic [3:0]  count;
  logic [6:0]  position;
  logic [1:0]  byte_index;
  logic [8:0]  words_loaded;
  logic [7:0]  word_address;
  logic [31:0] payload_word;
  logic [15:0] identification;
  logic [15:0] total_length;
  logic [15:0] udp_length;
  logic [17:0] checksum_fixed;
  logic [17:0] checksum_addresses;
  logic [18:0] checksum_sum;
  logic [16:0] checksum_fold;
  logic [15:0] checksum;
  logic [7:0]  header_byte;
  logic [31:0] header_group;
  logic [31:0] group_value;
  logic [GROUPS-1:0] group_hot;
  logic [31:0] groups [GROUPS];
  logic        header_done;

  // first pipeline stage
  logic [7:0]  stage_byte;
  logic        stage_valid;
  logic        stage_crc;
  logic        stage_fcs;

  logic [31:0] crc;

  assign buffer_address = {buffer_select, word_address};

  // The buffer's block RAM is mapped without its output register, and its clock-to-output
  // leaves little of the cycle. A register here lets the one behind the RAM sit next to it.
  logic [31:0] buffer_word;

  always_ff @(posedge clock)
    buffer_word <= buffer_data;
  assign header_done = position == 7'(arp ? ARP_HEADER_END : UDP_HEADER_END);

  // header in 32-bit groups: ethernet, then ipv4 and udp or the arp reply, then the response header
  always_comb begin
    groups[0] = host_mac[47:16];
    groups[1] = {host_mac[15:0], our_mac[47:32]};
    groups[2] = our_mac[31:0];
    groups[3] = arp ? 32'h0806_0001 : 32'h0800_4500;
    groups[4] = arp ? 32'h0800_0604 : {total_length, identification};
    groups[5] = arp ? {16'h0002, our_mac[47:32]} : 32'h4000_4011;
    groups[6] = arp ? our_mac[31:0] : {checksum, our_ip[31:16]};
    groups[7] = arp ? our_ip : {our_ip[15:0], host_ip[31:16]};
    groups[8] = arp ? host_mac[47:16] : {host_ip[15:0], our_port};
    groups[9] = arp ? {host_mac[15:0], host_ip[31:16]} : {host_port, udp_length};
    groups[10] = arp ? {host_ip[15:0], 16'h0000} : {16'h0000, opcode, status};
    groups[11] = {sequence_number, argument0[31:16]};
    groups[12] = {argument0[15:0], argument1[31:16]};
    groups[13] = {argument1[15:0], frame[31:16]};
    groups[14] = {frame[15:0], half, flags};
    groups[15] = boundary[47:16];
    groups[16] = {boundary[15:0], 16'h0000};

    // one-hot select keeps this an and-or tree
    group_value = '0;
    for (int g = 0; g < GROUPS; g++)
      if (group_hot[g])
        group_value = group_value | groups[g];

    case (position[1:0])
      2'd0: header_byte = header_group[31:24];
      2'd1: header_byte = header_group[23:16];
      2'd2: header_byte = header_group[15:8];
      default: header_byte = header_group[7:0];
    endcase
  end

  // the next group is fetched while the last byte of the current one goes out
  always_ff @(posedge clock) begin
    if ((phase == PREAMBLE && count == 4'd7) || (phase == HEADER && position[1:0] == 2'd3)) begin
      header_group <= group_value;
      group_hot <= group_hot << 1;
    end
    if (phase == IDLE)
      group_hot <= GROUPS'(1);
  end

  always_ff @(posedge clock) begin
    count_frame <= 1'b0;
    stage_crc <= 1'b0;
    stage_fcs <= 1'b0;

    if (reset) begin
      phase <= IDLE;
      busy <= 1'b0;
      stage_valid <= 1'b0;
      identification <= '0;
    end else begin
      case (phase)
        IDLE: begin
          stage_valid <= 1'b0;
          count <= '0;
          if (start) begin
            phase <= PREAMBLE;
            busy <= 1'b1;
          end
        end

        PREAMBLE: begin
          stage_valid <= 1'b1;
          stage_byte <= (count == 4'd7) ? 8'hD5 : 8'h55;
          count <= count + 1'b1;
          position <= '0;
          word_address <= '0;
          if (count == 4'd7)
            phase <= HEADER;
        end

        HEADER: begin
          stage_byte <= header_byte;
          stage_crc <= 1'b1;
          position <= position + 1'b1;
          if (header_done) begin
            payload_word <= buffer_word;
            word_address <= 8'd1;
            words_loaded <= 9'd1;
            byte_index <= '0;
            if (!arp && bin_count != 9'd0)
              phase <= PAYLOAD;
            else if (position < 7'(MINIMUM_END))
              phase <= PAD;
            else
              phase <= FCS;
            count <= '0;
          end
        end

        PAYLOAD: begin
          case (byte_index)
            2'd0: stage_byte <= payload_word[31:24];
            2'd1: stage_byte <= payload_word[23:16];
            2'd2: stage_byte <= payload_word[15:8];
            default: stage_byte <= payload_word[7:0];
          endcase
          stage_crc <= 1'b1;
          byte_index <= byte_index + 1'b1;
          // three cycles from address to buffer_word, so the next address goes out with the
          // last byte of a word
          if (byte_index == 2'd3) begin
            word_address <= word_address + 1'b1;
            if (words_loaded == bin_count)
              phase <= FCS;
            payload_word <= buffer_word;
            words_loaded <= words_loaded + 1'b1;
          end
        end

        PAD: begin
          stage_byte <= 8'h00;
          stage_crc <= 1'b1;
          position <= position + 1'b1;
          if (position == 7'(MINIMUM_END))
            phase <= FCS;
        end

        FCS: begin
          stage_fcs <= 1'b1;
          count <= count + 1'b1;
          if (count == 4'd3) begin
            phase <= GAP;
            count <= '0;
            count_frame <= 1'b1;
            if (!arp)
              identification <= identification + 1'b1;
          end
        end

        default: begin
          stage_valid <= 1'b0;
          count <= count + 1'b1;
          if (count == 4'(GAP_BYTES - 1)) begin
            phase <= IDLE;
            busy <= 1'b0;
          end
        end
      endcase
    end
  end

  // lengths and ipv4 header checksum, settled long before byte 24
  always_ff @(posedge clock) begin
    total_length <= 16'd52 + {5'd0, bin_count, 2'd0};
    udp_length <= 16'd32 + {5'd0, bin_count, 2'd0};
    checksum_fixed <= 18'h0C511 + 18'(total_length) + 18'(identification);
    checksum_addresses <= 18'(our_ip[31:16]) + 18'(our_ip[15:0]) + 18'(host_ip[31:16]) + 18'(host_ip[15:0]);
    checksum_sum <= 19'(checksum_fixed) + 19'(checksum_addresses);
    checksum_fold <= {14'd0, checksum_sum[18:16]} + {1'b0, checksum_sum[15:0]};
    checksum <= ~(checksum_fold[15:0] + 16'(checksum_fold[16]));
  end

  // second stage: crc and output
  always_ff @(posedge clock) begin
    if (reset) begin
      tx_valid <= 1'b0;
      tx_data <= 8'h00;
    end else begin
      tx_valid <= stage_valid;
      if (!stage_valid)
        tx_data <= 8'h00;
      else if (stage_fcs)
        tx_data <= ~crc[7:0];
      else
        tx_data <= stage_byte;
    end

    if (stage_fcs)
      crc <= {8'hFF, crc[31:8]};
    else if (stage_crc)
      crc <= crc32_byte(crc, stage_byte);
    else
      crc <= 32'hFFFFFFFF;
  end

endmodule

`timescale 1ps/1ps

module listmode_receiver #(
  parameter int LANES = 4,
  parameter int BIT_PS = 2000
) (
  input logic [LANES-1:0] lane_pins
);

  localparam logic [7:0] K28_3 = 8'h7C;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] D16_2 = 8'h50;

  // the epoch leads so that the fields below keep their bit positions for readers of them
  typedef struct packed {
    logic [2:0]   epoch;
    logic         good;
    logic [1:0]   lane;
    logic [4:0]   count;
    logic [47:0]  coarse;
    logic [639:0] events;
  } packet_t;

  packet_t lane_packets [LANES][$];
  longint  lane_times [LANES][$];
  packet_t ordered [$];
  longint  ordered_times [$];
  int      next_lane = 0;

  // order restoration: packets of one epoch follow the lane rotation from lane 0, and every
  // packet of an epoch has ended before the first packet of a later epoch ends
  int           epoch = -1;
  bit [LANES-1:0] lane_done = '0;
  int           newest_epoch = -1;
  int           epoch_errors = 0;
  int           epoch_changes = 0;
  int           skipped_slots = 0;

  int good_packets = 0;
  int characters [LANES];
  int idle_pairs [LANES];
  int packets = 0;
  int crc_errors = 0;
  int code_errors = 0;
  int disparity_errors = 0;
  int framing_errors = 0;
  int idle_errors = 0;
  int realignments = 0;

  function automatic logic [15:0] crc16(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] value;
    value = crc ^ {data, 8'h00};
    repeat (8) value = value[15] ? ((value << 1) ^ 16'h1021) : (value << 1);
    return value;
  endfunction

  // decode one code group, bit a in bit 9, against the running disparity before it;
  // returns {disparity after, code error, disparity error, control, data}
  function automatic logic [11:0] decode(input logic [9:0] code, input logic disparity);
    logic [5:0] six;
    logic [3:0] four;
    logic [4:0] x;
    logic [2:0] y;
    logic       control;
    logic       code_error;
    logic       disparity_error;
    logic       middle;
    six = code[9:4];
    four = code[3:0];
    code_error = 1'b0;
    disparity_error = 1'b0;
    control = 1'b0;
    x = 5'd0;
    y = 3'd0;

    case (six)
      6'b100111, 6'b011000: x = 5'd0;
      6'b011101, 6'b100010: x = 5'd1;
      6'b101101, 6'b010010: x = 5'd2;
      6'b110001:            x = 5'd3;
      6'b110101, 6'b001010: x = 5'd4;
      6'b101001:            x = 5'd5;
      6'b011001:            x = 5'd6;
      6'b111000, 6'b000111: x = 5'd7;
      6'b111001, 6'b000110: x = 5'd8;
      6'b100101:            x = 5'd9;
      6'b010101:            x = 5'd10;
      6'b110100:            x = 5'd11;
      6'b001101:            x = 5'd12;
      6'b101100:            x = 5'd13;
      6'b011100:            x = 5'd14;
      6'b010111, 6'b101000: x = 5'd15;
      6'b011011, 6'b100100: x = 5'd16;
      6'b100011:            x = 5'd17;
      6'b010011:            x = 5'd18;
      6'b110010:            x = 5'd19;
      6'b001011:            x = 5'd20;
      6'b101010:            x = 5'd21;
      6'b011010:            x = 5'd22;
      6'b111010, 6'b000101: x = 5'd23;
      6'b110011, 6'b001100: x = 5'd24;
      6'b100110:            x = 5'd25;
      6'b010110:            x = 5'd26;
      6'b110110, 6'b001001: x = 5'd27;
      6'b001110:            x = 5'd28;
      6'b101110, 6'b010001: x = 5'd29;
      6'b011110, 6'b100001: x = 5'd30;
      6'b101011, 6'b010100: x = 5'd31;
      6'b001111, 6'b110000: begin x = 5'd28; control = 1'b1; end
      default: code_error = 1'b1;
    endcase

    if ($countones(six) == 4 || six == 6'b111000) begin
      if (disparity) disparity_error = 1'b1;
    end else if ($countones(six) == 2 || six == 6'b000111) begin
      if (!disparity) disparity_error = 1'b1;
    end
    middle = ($countones(six) == 3) ? disparity : ($countones(six) == 4);

    if (control) begin
      case (six == 6'b001111 ? four : ~four)
        4'b0100: y = 3'd0;
        4'b1001: y = 3'd1;
        4'b0101: y = 3'd2;
        4'b0011: y = 3'd3;
        4'b0010: y = 3'd4;
        4'b1010: y = 3'd5;
        4'b0110: y = 3'd6;
        4'b1000: y = 3'd7;
        default: code_error = 1'b1;
      endcase
    end else begin
      case (four)
        4'b1011, 4'b0100: y = 3'd0;
        4'b1001:          y = 3'd1;
        4'b0101:          y = 3'd2;
        4'b1100, 4'b0011: y = 3'd3;
        4'b1101, 4'b0010: y = 3'd4;
        4'b1010:          y = 3'd5;
        4'b0110:          y = 3'd6;
        4'b1110, 4'b0001: begin
          y = 3'd7;
          if ((!middle && (x == 5'd17 || x == 5'd18 || x == 5'd20))
              || (middle && (x == 5'd11 || x == 5'd13 || x == 5'd14))) code_error = 1'b1;
        end
        4'b0111, 4'b1000: begin
          y = 3'd7;
          if (!((!middle && (x == 5'd17 || x == 5'd18 || x == 5'd20))
                || (middle && (x == 5'd11 || x == 5'd13 || x == 5'd14)))) code_error = 1'b1;
        end
        default: code_error = 1'b1;
      endcase
    end

    if ($countones(four) == 3 || four == 4'b1100) begin
      if (middle) disparity_error = 1'b1;
    end else if ($countones(four) == 1 || four == 4'b0011) begin
      if (!middle) disparity_error = 1'b1;
    end
    return {($countones(four) == 2) ? middle : ($countones(four) == 3), code_error, disparity_error,
            control, y, x};
  endfunction

  // how far epoch b lies after epoch a, 0 to 7
  function automatic int epoch_distance(int a, int b);
    return (b - a + 8) % 8;
  endfunction

  function automatic bit other_epoch_waiting();
    for (int lane = 0; lane < LANES; lane++)
      foreach (lane_packets[lane][index])
        if (lane_packets[lane][index].good && int'(lane_packets[lane][index].epoch) != epoch)
          return 1;
    return 0;
  endfunction

  // rotation order within an epoch; a lane whose head is of another epoch, or that is empty
  // once another epoch has begun, has no more packets of this one
  function automatic int available();
    forever begin
      packet_t head;
      bit      closed;
      if (epoch < 0) begin
        if (lane_packets[0].size() == 0) break;
        epoch = int'(lane_packets[0][0].epoch);
        next_lane = 0;
        lane_done = '0;
      end
      if (&lane_done) begin
        int nearest;
        nearest = 8;
        for (int lane = 0; lane < LANES; lane++)
          if (lane_packets[lane].size() != 0 && lane_packets[lane][0].good
              && epoch_distance(epoch, int'(lane_packets[lane][0].epoch)) != 0
              && epoch_distance(epoch, int'(lane_packets[lane][0].epoch)) < nearest)
            nearest = epoch_distance(epoch, int'(lane_packets[lane][0].epoch));
        if (nearest == 8) break;
        epoch = (epoch + nearest) % 8;
        epoch_changes++;
        next_lane = 0;
        lane_done = '0;
      end
      if (lane_done[next_lane]) begin
        next_lane = (next_lane + 1) % LANES;
        continue;
      end
      closed = other_epoch_waiting();
      if (lane_packets[next_lane].size() == 0) begin
        if (!closed) break;
        lane_done[next_lane] = 1'b1;
        if (!(&lane_done)) skipped_slots++;
        next_lane = (next_lane + 1) % LANES;
        continue;
      end
      head = lane_packets[next_lane][0];
      // a good packet of another epoch ends this lane's share, and a damaged one takes its turn
      if (head.good && int'(head.epoch) != epoch) begin
        lane_done[next_lane] = 1'b1;
        if (!(&lane_done)) skipped_slots++;
        next_lane = (next_lane + 1) % LANES;
        continue;
      end
      ordered.push_back(lane_packets[next_lane].pop_front());
      ordered_times.push_back(lane_times[next_lane].pop_front());
      next_lane = (next_lane + 1) % LANES;
    end
    return ordered.size();
  endfunction

  // time in ps at which the packet returned by the next call of next_packet ended
  function automatic longint next_time();
    return ordered_times[0];
  endfunction

  function automatic packet_t next_packet();
    void'(ordered_times.pop_front());
    return ordered.pop_front();
  endfunction

  function automatic void clear_counts();
    packets = 0;
    crc_errors = 0;
    code_errors = 0;
    disparity_errors = 0;
    framing_errors = 0;
    idle_errors = 0;
    realignments = 0;
    epoch_errors = 0;
    epoch_changes = 0;
    skipped_slots = 0;
  endfunction

  // each lane recovers its own bit phase from the transitions, four samples a bit
  logic sample_clock = 1'b0;

  initial begin
    #(BIT_PS / 16);
    forever #(BIT_PS / 8) sample_clock = ~sample_clock;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    typedef enum int {
      HUNT,
      IDLE_SECOND,
      COUNT,
      STAMP,
      EVENTS,
      CRC_HIGH,
      CRC_LOW
    } parse_e;

    logic       previous = 1'b0;
    int         phase = 0;
    logic [9:0] window = '0;
    bit         aligned = 0;
    bit         pair_known = 0;
    bit         second = 0;
    int         bits_in_character = 0;
    logic       disparity = 1'b0;
    parse_e     state = HUNT;
    packet_t    packet;
    int         remaining;
    logic [15:0] crc;
    logic [15:0] received_crc;

    function automatic void finish_packet(bit complete);
      packet.good = complete && crc == received_crc;
      packet.lane = 2'(lane);
      if (complete && crc != received_crc) crc_errors++;
      // a packet may not end after one of a later epoch has ended
      if (packet.good) begin
        good_packets++;
        if (newest_epoch >= 0 && epoch_distance(int'(packet.epoch), newest_epoch) inside {[1:3]})
          epoch_errors++;
        else
          newest_epoch = int'(packet.epoch);
      end
      packets++;
      lane_packets[lane].push_back(packet);
      lane_times[lane].push_back(longint'($time));
    endfunction

    // Idle pairs and packets start in the first character of a pair. The pair boundary is
    // taken from the first idle pair after the lane was aligned or hit a code error, and a
    // D16.2 in the second character between packets is the filler after a packet of odd length.
    function automatic void character(logic [10:0] decoded);
      logic       control;
      logic [7:0] value;
      bit         in_second;
      control = decoded[8];
      value = decoded[7:0];
      characters[lane]++;
      if (decoded[10]) code_errors++;
      if (decoded[9]) disparity_errors++;
      if (!pair_known && !decoded[10] && !control && value == D16_2 && state == IDLE_SECOND) begin
        pair_known = 1;
        second = 1;
      end
      in_second = second;
      second = !second;

      if (decoded[10]) begin
        if (state != HUNT && state != IDLE_SECOND) begin
          framing_errors++;
          finish_packet(0);
        end
        state = HUNT;
        pair_known = 0;
        return;
      end

      if (control && state != HUNT && state != IDLE_SECOND) begin
        framing_errors++;
        finish_packet(0);
        state = HUNT;
      end else if (control && pair_known && in_second) begin
        idle_errors++;
      end else if (!control && state == HUNT && !(pair_known && in_second && value == D16_2)) begin
        idle_errors++;
      end

      if (control) begin
        if (value == K28_3) begin
          state = COUNT;
          packet = '0;
          crc = 16'hFFFF;
        end else if (value == K28_5) begin
          if (state == IDLE_SECOND) idle_errors++;
          state = IDLE_SECOND;
        end else begin
          idle_errors++;
          state = HUNT;
        end
        return;
      end

      case (state)
        IDLE_SECOND: begin
          if (value != D16_2) idle_errors++;
          else idle_pairs[lane]++;
          state = HUNT;
        end
        COUNT: begin
          crc = crc16(crc, value);
          if (value[4:0] == 5'd0 || value[4:0] > 5'd16) begin
            framing_errors++;
            finish_packet(0);
            state = HUNT;
          end else begin
            packet.epoch = value[7:5];
            packet.count = value[4:0];
            remaining = 6;
            state = STAMP;
          end
        end
        STAMP: begin
          crc = crc16(crc, value);
          packet.coarse = {packet.coarse[39:0], value};
          remaining--;
          if (remaining == 0) begin
            remaining = 5 * int'(packet.count);
            state = EVENTS;
          end
        end
        EVENTS: begin
          int index;
          crc = crc16(crc, value);
          index = 5 * int'(packet.count) - remaining;
          packet.events[40 * (index / 5) + 8 * (4 - index % 5) +: 8] = value;
          remaining--;
          if (remaining == 0) state = CRC_HIGH;
        end
        CRC_HIGH: begin
          received_crc[15:8] = value;
          state = CRC_LOW;
        end
        CRC_LOW: begin
          received_crc[7:0] = value;
          finish_packet(1);
          state = HUNT;
        end
        default: ;
      endcase
    endfunction

    always @(posedge sample_clock) begin
      logic bit_value;
      bit_value = lane_pins[lane];
      if (bit_value !== previous) phase = 0;
      else phase = (phase + 1) % 4;
      previous = bit_value;
      if (phase == 2) begin
        window = {window[8:0], bit_value === 1'b1};
        bits_in_character++;
        if (window[9:3] == 7'b0011111 || window[9:3] == 7'b1100000) begin
          if (aligned && bits_in_character != 10) realignments++;
          if (!aligned) disparity = window[9];
          aligned = 1;
          bits_in_character = 10;
        end
        if (aligned && bits_in_character == 10) begin
          logic [11:0] decoded;
          decoded = decode(window, disparity);
          disparity = decoded[11];
          character(decoded[10:0]);
          bits_in_character = 0;
        end
      end
    end
  end

endmodule

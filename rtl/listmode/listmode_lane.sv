module listmode_lane
  import pet_pkg::*;
  import listmode_pkg::*;
(
  input  logic       clock,
  input  logic       reset,

  input  logic       word_valid,
  output logic       word_ready,
  input  lane_word_t word,

  output logic [3:0] serial,
  output logic       underrun
);

  typedef enum logic [2:0] {
    PAIR_START,
    PAIR_END,
    COUNT,
    STAMP,
    EVENT,
    CRC_HIGH,
    CRC_LOW
  } sequence_e;

  typedef enum logic [1:0] {
    PLAIN,
    CHECKED,
    CRC_FIRST,
    CRC_SECOND
  } byte_kind_e;

  // character stage
  logic       byte_valid;
  logic [7:0] byte_data;
  logic       byte_control;
  byte_kind_e byte_kind;
  logic       byte_take;

  // precode stage, where the CRC is folded in and its two bytes are filled
  logic       precode_valid;
  precode_t   precoded;
  logic       precode_take;
  logic [15:0] crc;

  // code stage
  logic       code_valid;
  logic [9:0] code;
  logic       disparity;
  logic       code_take;

  // byte sequence of a packet
  sequence_e   state;
  logic [4:0]  events_left;
  logic [2:0]  byte_index;
  logic [47:0] stamp;
  logic [39:0] event_bits;
  logic [4:0]  packet_count;

  logic       next_control;
  logic [7:0] next_data;
  byte_kind_e next_kind;
  logic       pop;
  logic       start_packet;
  logic       event_missing;

  always_comb begin
    next_control = 1'b0;
    next_data = 8'h00;
    next_kind = PLAIN;
    pop = 1'b0;
    start_packet = 1'b0;
    event_missing = 1'b0;
    unique case (state)
      PAIR_START: begin
        next_control = 1'b1;
        if (word_valid && word.header) begin
          next_data = K28_3;
          pop = 1'b1;
          start_packet = 1'b1;
        end else begin
          next_data = K28_5;
          pop = word_valid;
        end
      end
      PAIR_END: next_data = D16_2;
      COUNT: begin
        next_data = {3'd0, packet_count};
        next_kind = CHECKED;
      end
      STAMP: begin
        next_data = stamp[8 * byte_index +: 8];
        next_kind = CHECKED;
      end
      EVENT: begin
        if (byte_index == 3'd4) begin
          if (word_valid && !word.header) begin
            next_data = word.data[39:32];
            next_kind = CHECKED;
            pop = 1'b1;
          end else begin
            next_control = 1'b1;
            next_data = K28_5;
            event_missing = 1'b1;
          end
        end else begin
          next_data = event_bits[8 * byte_index +: 8];
          next_kind = CHECKED;
        end
      end
      CRC_HIGH: next_kind = CRC_FIRST;
      default:  next_kind = CRC_SECOND;
    endcase
  end

  assign word_ready = !reset && byte_take && pop;

  // a missing event can only follow a reset on the core side: the packet is cut by an idle
  // pair, and the receiver drops it on the control character
  always_ff @(posedge clock) begin
    if (reset) begin
      state <= PAIR_START;
      underrun <= 1'b0;
    end else if (byte_take) begin
      unique case (state)
        PAIR_START: begin
          if (start_packet) begin
            state <= COUNT;
            packet_count <= word.count;
            stamp <= word.data;
          end else begin
            state <= PAIR_END;
          end
        end
        PAIR_END: state <= PAIR_START;
        COUNT: begin
          state <= STAMP;
          byte_index <= 3'd5;
          events_left <= packet_count;
        end
        STAMP: begin
          if (byte_index == 3'd0) begin
            state <= EVENT;
            byte_index <= 3'd4;
          end else begin
            byte_index <= byte_index - 1'b1;
          end
        end
        EVENT: begin
          if (event_missing) begin
            state <= PAIR_END;
            underrun <= 1'b1;
          end else begin
            if (byte_index == 3'd4) event_bits <= word.data[39:0];
            if (byte_index == 3'd0) begin
              byte_index <= 3'd4;
              events_left <= events_left - 1'b1;
              if (events_left == 5'd1) state <= CRC_HIGH;
            end else begin
              byte_index <= byte_index - 1'b1;
            end
          end
        end
        CRC_HIGH: state <= CRC_LOW;
        default:  state <= PAIR_START;
      endcase
    end
  end

  assign byte_take = !byte_valid || precode_take;

  always_ff @(posedge clock) begin
    if (reset) begin
      byte_valid <= 1'b0;
    end else if (byte_take) begin
      byte_valid   <= 1'b1;
      byte_data    <= next_data;
      byte_control <= next_control;
      byte_kind    <= next_kind;
    end
  end

  // The CRC bytes are precoded from the CRC register a cycle after it changes. The last
  // data byte and the first CRC byte are at least two cycles apart, because the gearbox
  // takes a character at most every other cycle once the stages are full.
  precode_t crc_high_precode;
  precode_t crc_low_precode;
  precode_t next_precode;

  always_ff @(posedge clock) begin
    crc_high_precode <= precode_8b10b(crc[15:8], 1'b0);
    crc_low_precode  <= precode_8b10b(crc[7:0], 1'b0);
  end

  always_comb begin
    unique case (byte_kind)
      CRC_FIRST:  next_precode = crc_high_precode;
      CRC_SECOND: next_precode = crc_low_precode;
      default:    next_precode = precode_8b10b(byte_data, byte_control);
    endcase
  end

  assign precode_take = !precode_valid || code_take || !code_valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      precode_valid <= 1'b0;
    end else if (precode_take) begin
      precode_valid <= byte_valid;
      if (byte_valid) begin
        precoded <= next_precode;
        // every control character clears the CRC, so a packet starts from its K28.3
        if (byte_control) crc <= 16'hFFFF;
        else if (byte_kind == CHECKED) crc <= crc16_byte(crc, byte_data);
      end
    end
  end

  // encoder
  logic [10:0] encoded;

  assign encoded = finish_8b10b(precoded, disparity);

  always_ff @(posedge clock) begin
    if (reset) begin
      code_valid <= 1'b0;
      disparity  <= 1'b0;
    end else if (!code_valid || code_take) begin
      code_valid <= precode_valid;
      if (precode_valid) begin
        code      <= encoded[9:0];
        disparity <= encoded[10];
      end
    end
  end

  // 10-to-4 gearbox, bit a first
  logic [12:0] buffer;
  logic [3:0]  filled;
  logic [12:0] merged;
  logic [4:0]  total;
  logic [9:0]  line_order;

  always_comb begin
    for (int index = 0; index < 10; index++)
      line_order[index] = code[9 - index];
    code_take = filled < 4'd4 && code_valid;
    merged = code_take ? (buffer | (13'(line_order) << filled)) : buffer;
    total = code_take ? 5'(filled) + 5'd10 : 5'(filled);
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      buffer <= '0;
      filled <= '0;
      serial <= '0;
    end else if (total >= 5'd4) begin
      serial <= merged[3:0];
      buffer <= merged >> 4;
      filled <= 4'(total - 5'd4);
    end else begin
      serial <= '0;
    end
  end

endmodule

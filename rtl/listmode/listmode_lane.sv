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
  output logic       underrun,
  output logic       finished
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

  // Two characters leave in every five cycles. Bytes are chosen at the ends of phases 4
  // and 1, looked up in the code tables in the next cycle, precoded in the one after, and
  // finished at the ends of phases 2 and 4, when the pair also enters the output register.
  // Each lane keeps its own one-hot phase, which keeps the enables local. Packets and idle
  // pairs start only in the first slot of a pair, so a packet of odd length is followed by
  // one D16.2 filler in the second slot.
  logic [4:0] phase;
  logic       slot;
  logic       checked_slot;
  logic       precode_slot;

  always_ff @(posedge clock) begin
    if (reset)
      phase <= 5'b10000;
    else
      phase <= {phase[3:0], phase[4]};
  end

  assign slot = phase[4] || phase[1];
  assign checked_slot = phase[0] || phase[2];
  assign precode_slot = phase[1] || phase[3];

  // byte sequence of a packet
  sequence_e   state;
  logic [47:0] hold;
  logic [7:0]  count_byte;
  logic [4:0]  events_left;
  logic [2:0]  byte_index;
  logic [15:0] crc;

  logic       next_control;
  logic       next_checked;
  logic [7:0] next_data;
  logic       pop;
  logic       start_packet;
  logic       event_missing;

  always_comb begin
    next_control = 1'b0;
    next_checked = 1'b1;
    next_data = hold[8 * byte_index +: 8];
    pop = 1'b0;
    start_packet = 1'b0;
    event_missing = 1'b0;
    unique case (state)
      PAIR_START: begin
        next_control = 1'b1;
        next_checked = 1'b0;
        if (phase[1]) begin
          next_control = 1'b0;
          next_data = D16_2;
        end else if (word_valid && word.header) begin
          next_data = K28_3;
          pop = 1'b1;
          start_packet = 1'b1;
        end else begin
          next_data = K28_5;
          pop = word_valid;
        end
      end
      PAIR_END: begin
        next_checked = 1'b0;
        next_data = D16_2;
      end
      COUNT: next_data = count_byte;
      STAMP: ;
      EVENT: begin
        if (byte_index == 3'd4) begin
          if (word_valid && !word.header) begin
            next_data = word.data[39:32];
            pop = 1'b1;
          end else begin
            next_control = 1'b1;
            next_checked = 1'b0;
            next_data = K28_5;
            event_missing = 1'b1;
          end
        end
      end
      CRC_HIGH: begin
        next_checked = 1'b0;
        next_data = crc[15:8];
      end
      default: begin
        next_checked = 1'b0;
        next_data = crc[7:0];
      end
    endcase
  end

  assign word_ready = !reset && slot && pop;

  // a missing event can only follow a reset on the core side: the packet is cut by an idle
  // pair, and the receiver drops it on the control character
  always_ff @(posedge clock) begin
    if (reset) begin
      state <= PAIR_START;
      underrun <= 1'b0;
    end else if (slot) begin
      unique case (state)
        PAIR_START: begin
          if (start_packet) begin
            state <= COUNT;
            count_byte <= {word.epoch, word.count};
            hold <= word.data;
          end else if (!phase[1]) begin
            state <= PAIR_END;
          end
        end
        PAIR_END: state <= PAIR_START;
        COUNT: begin
          state <= STAMP;
          byte_index <= 3'd5;
          events_left <= count_byte[4:0];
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
            if (byte_index == 3'd4) hold[39:0] <= word.data[39:0];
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

  // character register; the CRC takes each checked byte in the cycle after it is chosen, one
  // cycle before the next slot at the earliest
  logic       byte_control;
  logic       byte_checked;
  logic [7:0] byte_data;

  always_ff @(posedge clock) begin
    if (slot) begin
      byte_control <= next_control;
      byte_checked <= next_checked;
      byte_data <= next_data;
    end

    if (checked_slot) begin
      if (byte_control) crc <= 16'hFFFF;
      else if (byte_checked) crc <= crc16_byte(crc, byte_data);
    end
  end

  // code tables in two steps: the six-bit group and the alternate-x.7 conditions, then the
  // four-bit group
  logic [7:0] table_six;
  logic [2:0] table_y;
  logic       table_control;
  logic [4:0] table_x;
  precode_t   precoded;

  always_ff @(posedge clock) begin
    if (checked_slot) begin
      table_six <= six_bits(byte_data[4:0], byte_control);
      table_y <= byte_data[7:5];
      table_control <= byte_control;
      // stands for x in the four-bit table, which only tests it against these six values
      if (byte_data[4:0] == 5'd17 || byte_data[4:0] == 5'd18 || byte_data[4:0] == 5'd20)
        table_x <= 5'd17;
      else if (byte_data[4:0] == 5'd11 || byte_data[4:0] == 5'd13 || byte_data[4:0] == 5'd14)
        table_x <= 5'd11;
      else
        table_x <= 5'd0;
    end

    if (precode_slot) begin
      precoded.six <= table_six[7:2];
      precoded.odd_six <= table_six[1];
      precoded.flip_six <= table_six[0];
      {precoded.four_negative, precoded.four_positive, precoded.odd_four}
        <= four_bits(table_y, table_x, table_control);
    end
  end

  // encoder and output pair, bit a first
  logic [10:0] encoded;
  logic [9:0]  first_code;
  logic        disparity;
  logic [19:0] pair;

  function automatic logic [9:0] line_order(input logic [9:0] code);
    for (int index = 0; index < 10; index++)
      line_order[index] = code[9 - index];
  endfunction

  assign encoded = finish_8b10b(precoded, disparity);

  // the line shows an idle pair (K28.5 D16.2 from negative disparity) until the first chosen
  // pair has been coded
  logic primed;

  always_ff @(posedge clock) begin
    if (reset) begin
      primed <= 1'b0;
      disparity <= 1'b0;
      pair <= {line_order(10'b1001000101), line_order(10'b0011111010)};
      serial <= '0;
    end else begin
      if (phase[2]) begin
        primed <= 1'b1;
        first_code <= encoded[9:0];
        disparity <= encoded[10];
      end
      if (phase[4] && primed) begin
        pair <= {line_order(encoded[9:0]), line_order(first_code)};
        disparity <= encoded[10];
      end
      serial <= ({4{phase[0]}} & pair[3:0]) | ({4{phase[1]}} & pair[7:4]) | ({4{phase[2]}} & pair[11:8])
                | ({4{phase[3]}} & pair[15:12]) | ({4{phase[4]}} & pair[19:16]);
    end
  end

  // Packet sent whole: the toggle moves in the cycle that the last bits of the second CRC byte
  // enter the serial register, two cycles after its pair was loaded if it is the first
  // character of the pair and four if it is the second. A later reset can only cut bits inside
  // the gearing. The toggle is kept through a reset, so that a reset gives the core side no
  // false edge.
  logic [1:0] ending;
  logic       ending_first;

  /* verilator lint_off PROCASSINIT */
  logic sent = 1'b0;
  /* verilator lint_on PROCASSINIT */

  assign finished = sent;

  always_ff @(posedge clock) begin
    if (reset) begin
      ending <= '0;
    end else if (slot && state == CRC_LOW) begin
      ending <= 2'b01;
      ending_first <= phase[4];
    end else if (phase[4]) begin
      ending <= {ending[0], 1'b0};
    end

    if (!reset && ending[1] && (ending_first ? phase[2] : phase[4]))
      sent <= !sent;
  end

endmodule

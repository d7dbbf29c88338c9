module eth_rx_mac
  import eth_pkg::*;
(
  input  logic       clock,
  input  logic       reset,

  input  logic [7:0] rx_data,
  input  logic       rx_valid,
  input  logic       rx_error,

  output logic       out_valid,
  input  logic       out_ready,
  output rx_word_t   out_word
);

  typedef enum logic [1:0] {IDLE, PREAMBLE, DATA, DISCARD} state_e;

  localparam int MINIMUM_FRAME = 64;

  state_e      state;
  logic [31:0] crc;
  logic [6:0]  length;
  logic        started;
  logic        overflow;
  logic        errored;
  logic        end_pending;
  rx_status_e  end_status;
  logic        slot_free;
  logic        byte_wanted;
  logic        frame_ends;
  rx_status_e  frame_status;

  assign slot_free = !out_valid || out_ready;
  assign byte_wanted = (state == DATA) && rx_valid && !overflow;
  assign frame_ends = (state == DATA) && !rx_valid;

  always_comb begin
    if (overflow)
      frame_status = RX_DROPPED;
    else if (errored || crc != CRC_RESIDUE || length < 7'(MINIMUM_FRAME))
      frame_status = RX_BAD;
    else
      frame_status = RX_GOOD;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= IDLE;
      out_valid <= 1'b0;
      end_pending <= 1'b0;
      started <= 1'b0;
      overflow <= 1'b0;
      errored <= 1'b0;
      length <= '0;
    end else begin
      // framing
      case (state)
        IDLE:
          if (rx_valid && rx_data == 8'h55)
            state <= PREAMBLE;
          else if (rx_valid && rx_data == 8'hD5)
            state <= DATA;
          else if (rx_valid)
            state <= DISCARD;
        PREAMBLE:
          if (!rx_valid)
            state <= IDLE;
          else if (rx_data == 8'hD5)
            state <= DATA;
          else if (rx_data != 8'h55)
            state <= DISCARD;
        DATA:
          if (!rx_valid)
            state <= IDLE;
        DISCARD:
          if (!rx_valid)
            state <= IDLE;
      endcase

      if (state != DATA) begin
        crc <= 32'hFFFFFFFF;
        length <= '0;
        started <= 1'b0;
        overflow <= 1'b0;
        errored <= 1'b0;
      end else if (rx_valid) begin
        crc <= crc32_byte(crc, rx_data);
        if (length != 7'h7F)
          length <= length + 1'b1;
        if (rx_error)
          errored <= 1'b1;
      end

      // a pending end marker goes out first
      if (slot_free) begin
        if (end_pending) begin
          out_valid <= 1'b1;
          out_word.kind <= RX_END;
          out_word.data <= {6'd0, end_status};
          end_pending <= 1'b0;
        end else if (byte_wanted) begin
          out_valid <= 1'b1;
          out_word.kind <= RX_FIRST;
          if (started)
            out_word.kind <= RX_BYTE;
          out_word.data <= rx_data;
          started <= 1'b1;
        end else begin
          out_valid <= 1'b0;
        end
      end

      // a byte that finds no room drops the rest of its frame
      if (byte_wanted && (!slot_free || end_pending))
        overflow <= 1'b1;

      // a frame that never got its first byte out needs no end marker
      if (frame_ends && started) begin
        end_pending <= 1'b1;
        end_status <= frame_status;
      end
    end
  end

endmodule

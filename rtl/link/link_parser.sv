module link_parser
  import pet_pkg::*;
(
  input  logic        clock,
  input  logic        reset,
  input  logic        enable,
  input  logic        char_valid,
  input  logic [7:0]  char_data,
  input  logic        char_k,
  input  logic        char_error,
  input  logic        char_single_start,
  input  logic        char_marker_start,
  output logic        frame_valid,
  output logic        frame_marker,
  output logic [55:0] frame_payload,
  output logic [31:0] frame_time,
  output logic        frame_crc_error,
  output logic        marker_end
);

  function automatic logic [15:0] crc_update(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] value;
    value = crc;
    for (int i = 7; i >= 0; i--)
      value = {value[14:0], 1'b0} ^ ((value[15] ^ data[i]) ? 16'h1021 : 16'h0000);
    return value;
  endfunction

  logic        in_frame;
  logic [3:0]  remaining;
  logic        bad;
  logic [15:0] crc;
  logic        done;
  logic        start;
  logic        shift;
  logic        body;

  assign start = enable && char_valid && !char_error && (char_single_start || char_marker_start);
  assign shift = char_valid && in_frame && !(char_k && !char_error);
  assign body = enable && shift;

  // the wide registers follow every body character without the enable, because a frame that
  // the enable cuts is abandoned anyway
  always_ff @(posedge clock) begin
    if (start)
      crc <= 16'hFFFF;
    else if (shift)
      crc <= crc_update(crc, char_data);

    if (shift && remaining > 4'd2) begin
      frame_payload <= {frame_payload[47:0], char_data};
      frame_time <= {frame_time[23:0], char_data};
    end else if (shift && remaining == 4'd2 && frame_marker) begin
      // a marker's time is its coarse time times 256, so a byte of zeros goes in
      frame_time <= {frame_time[23:0], 8'h00};
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      in_frame <= 1'b0;
      done <= 1'b0;
      frame_valid <= 1'b0;
      frame_crc_error <= 1'b0;
      marker_end <= 1'b0;
    end else begin
      done <= 1'b0;
      marker_end <= 1'b0;
      frame_valid <= 1'b0;
      frame_crc_error <= 1'b0;

      // a K character inside a frame cuts it short, and the cut frame counts as a CRC
      // error; a frame start restarts at once
      if (start) begin
        frame_crc_error <= in_frame;
        in_frame <= 1'b1;
        frame_marker <= char_marker_start;
        remaining <= char_marker_start ? 4'd8 : 4'd9;
        bad <= 1'b0;
      end else if (!enable) begin
        in_frame <= 1'b0;
      end else if (char_valid && in_frame && char_k && !char_error) begin
        in_frame <= 1'b0;
        frame_crc_error <= 1'b1;
      end else if (body) begin
        bad <= bad || char_error;
        remaining <= remaining - 1'b1;
        if (remaining == 4'd1) begin
          in_frame <= 1'b0;
          done <= 1'b1;
          marker_end <= frame_marker && !bad && !char_error;
        end
      end

      // the residue over payload and CRC is zero for a good frame
      if (done && !bad) begin
        frame_valid <= crc == 16'h0000;
        frame_crc_error <= crc != 16'h0000;
      end
    end
  end

endmodule

`timescale 1ps/1ps
module link_driver
  import link_tb_pkg::*;
#(
  parameter int QUEUE_DEPTH = 4096
) (
  output logic pin,
  output logic window
);

  localparam real BIT_PS = 2000.0;

  // settings, written by the testbench before enable
  real  phase_ps = 0.0;
  real  drift_ps_per_us = 0.0;
  real  drift_span_ps = 0.0;
  int   jitter_ps = 0;
  bit   enable = 1'b0;

  // character queue and the tags that report when a frame left the pin
  logic [31:0] entries [QUEUE_DEPTH];
  int          tags [QUEUE_DEPTH];
  int          head = 0;
  int          tail = 0;
  realtime     tag_time [65536];

  logic        positive = 1'b0;
  logic        idle_second = 1'b0;
  longint      bit_index = 0;
  realtime     origin;

  function automatic int queued();
    return (tail - head + QUEUE_DEPTH) % QUEUE_DEPTH;
  endfunction

  task automatic push(input logic [31:0] entry, input int tag);
    while (queued() >= QUEUE_DEPTH - 1)
      #(20000);
    entries[tail] = entry;
    tags[tail] = tag;
    tail = (tail + 1) % QUEUE_DEPTH;
  endtask

  // phase follows a triangle of the given slope and span around its start, or a ramp when the span is 0
  function automatic real phase_at(input real elapsed_ps);
    real travel;
    real period;
    real position;
    travel = drift_ps_per_us * elapsed_ps / 1.0e6;
    if (drift_span_ps <= 0.0)
      return phase_ps + travel;
    period = 2.0 * drift_span_ps;
    position = travel - period * $floor(travel / period);
    if (position > drift_span_ps)
      position = period - position;
    return phase_ps + position;
  endfunction

  function automatic real current_phase();
    return phase_at($realtime - origin);
  endfunction

  task automatic send_bits(input logic [9:0] code, input logic window_flag, input logic noise);
    realtime edge_time;
    real     nominal;
    logic    value;
    for (int i = 9; i >= 0; i--) begin
      nominal = origin + bit_index * BIT_PS;
      edge_time = nominal + phase_at(nominal - origin);
      value = noise ? 1'($urandom) : code[i];
      if (value != pin && jitter_ps > 0)
        edge_time = edge_time + ($urandom % (2 * jitter_ps + 1)) - jitter_ps;
      if (edge_time > $realtime)
        #(edge_time - $realtime);
      if (i == 9)
        window = window_flag;
      pin = value;
      bit_index++;
    end
  endtask

  task automatic send_character(input logic [7:0] data, input logic k, input logic wrong,
                                input logic window_flag);
    logic [10:0] coded;
    coded = encode(data, k, wrong ? !positive : positive);
    positive = coded[10];
    send_bits(coded[9:0], window_flag, 1'b0);
  endtask

  initial begin
    logic [31:0] entry;
    int          tag;
    int          count;
    pin = 1'b0;
    window = 1'b0;
    wait (enable);
    origin = $realtime;
    forever begin
      // idle goes out in whole K28.5 D16.2 pairs
      if (head == tail || idle_second) begin
        send_character(idle_second ? 8'h50 : 8'hBC, !idle_second, 1'b0, 1'b0);
        idle_second = !idle_second;
      end else begin
        entry = entries[head];
        tag = tags[head];
        head = (head + 1) % QUEUE_DEPTH;
        if (tag >= 0)
          tag_time[tag % 65536] = $realtime;
        case (int'(entry[31:29]))
          ENTRY_CHAR: send_character(entry[7:0], entry[8], entry[9], entry[12]);
          ENTRY_RAW: send_bits(entry[9:0], entry[12], 1'b0);
          // an invalid group whose ones count leaves the disparity where the encoder has it
          ENTRY_CODE_ERROR: send_bits(positive ? 10'b1101111011 : 10'b0010000100, 1'b0, 1'b0);
          ENTRY_CUT: begin
            count = int'(entry[15:0]);
            for (int i = 0; i < count; i++)
              send_bits({10{entry[16]}}, 1'b0, 1'b0);
          end
          default: begin
            count = int'(entry[15:0]);
            for (int i = 0; i < count; i++)
              send_bits(10'd0, 1'b0, 1'b1);
          end
        endcase
      end
    end
  end

endmodule

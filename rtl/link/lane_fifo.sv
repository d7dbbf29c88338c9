module lane_fifo
  import pet_pkg::*;
(
  input  logic        write_clock,
  input  logic        write_reset,
  input  logic        write_valid,
  output logic        write_ready,
  input  logic [71:0] write_data,
  output logic [8:0]  write_count,
  output logic        write_flushing,

  input  logic        read_clock,
  input  logic        read_reset,
  output logic        read_valid,
  input  logic        read_ready,
  output logic [71:0] read_data
);

  logic        fifo_valid;
  logic        fifo_ready;
  logic [71:0] fifo_data;
  logic [71:0] stored_data;
  logic        peer_reset;
  logic        peer_reset_seen;
  logic        loss_pending;
  logic        lane_live;
  logic        present_loss;
  fifo_kind_e  fifo_kind;

  // payload bits 69:56 are always zero, so their place in the second word repeats bits 33:20 of
  // the first; the two halves then need no multiplexer there, and the zeros are restored on reading
  assign stored_data = {write_data[71:70], write_data[33:20], write_data[55:0]};

  async_fifo #(.WIDTH(72), .DEPTH_LOG2(8), .SPLIT(2)) fifo (
    .write_clock(write_clock),
    .write_reset(write_reset),
    .write_valid(write_valid),
    .write_ready(write_ready),
    .write_data(stored_data),
    .write_count(write_count),
    .write_flushing(write_flushing),
    .write_peer_reset(),
    .write_flushing_next(),
    .read_clock(read_clock),
    .read_reset(read_reset),
    .read_valid(fifo_valid),
    .read_ready(fifo_ready),
    .read_pause(loss_pending),
    .read_data(fifo_data),
    .read_flushing(),
    .read_peer_reset(peer_reset));

  // the write side cannot report its own reset, so the loss is made here, behind whatever
  // item was already presented and ahead of anything written after the flush
  assign fifo_kind = fifo_kind_e'(fifo_data[71:70]);
  assign present_loss = loss_pending && lane_live && !fifo_valid;
  assign read_valid = fifo_valid || present_loss;
  assign read_data = fifo_valid ? {fifo_data[71:70], 14'd0, fifo_data[55:0]}
                                : {FIFO_LOSS, 14'd0, fifo_data[55:2], LOSS_LINK_RESET};
  assign fifo_ready = read_ready;

  always_ff @(posedge read_clock) begin
    if (read_reset) begin
      peer_reset_seen <= 1'b0;
      loss_pending <= 1'b0;
      lane_live <= 1'b0;
    end else begin
      peer_reset_seen <= peer_reset;
      if (peer_reset && !peer_reset_seen)
        loss_pending <= 1'b1;
      else if (loss_pending && !fifo_valid && (!lane_live || read_ready))
        loss_pending <= 1'b0;

      if (fifo_valid && read_ready) begin
        if (fifo_kind == FIFO_MARKER)
          lane_live <= 1'b1;
        else if (fifo_kind == FIFO_LOSS)
          lane_live <= 1'b0;
      end else if (present_loss && read_ready) begin
        lane_live <= 1'b0;
      end
    end
  end

endmodule

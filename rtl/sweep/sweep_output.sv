module sweep_output
  import pet_pkg::*;
#(
  parameter int QUEUE_LOG2 = 4
) (
  input  logic         clock,
  input  logic         reset,

  // increments of the emitter and the fence of the closing half
  input  logic         increment_valid,
  output logic         increment_ready,
  input  logic [19:0]  increment_bin,
  input  logic         fence_valid,
  output logic         fence_ready,
  input  logic         fence_parity,

  input  logic [18:0]  frame_tag,
  input  logic         pending_fence_valid,
  input  logic         pending_fence_parity,
  input  logic [18:0]  pending_fence_tag,
  input  logic         sram_in_reset,

  output logic [7:0]   bank_valid,
  input  logic [7:0]   bank_ready,
  output hist_cmd_t    bank_command [0:7],

  output logic         fence_issued,
  output logic [31:0]  increments,
  output logic [31:0]  increments_dropped,
  output logic [31:0]  fences
);

  // staged command
  logic       staged_valid;
  logic       staged_fence;
  hist_cmd_t  staged_command;
  logic [2:0] staged_bank;
  logic [7:0] staged_select;
  logic [7:0] room;
  logic [7:0] room_next;
  logic [7:0] new_select;
  logic       staged_room;
  logic       all_room;
  logic       resend_pending;
  logic       push_ready;
  logic       staged_done;
  logic       resend_now;
  logic       in_reset_previous;
  logic       take;
  logic       take_fence;

  assign all_room = &room;
  assign resend_now = resend_pending && !sram_in_reset && pending_fence_valid && all_room;
  assign push_ready = sram_in_reset || (!resend_pending && staged_room);
  assign staged_done = staged_valid && push_ready;
  assign take = !staged_valid || staged_done;
  assign take_fence = fence_valid;
  assign fence_ready = take;
  assign increment_ready = take && !fence_valid;
  assign new_select = take_fence ? 8'hFF : 8'(1) << bank_index(increment_bin);

  logic [7:0] push;
  hist_cmd_t  push_command;

  always_comb begin
    push = '0;
    push_command = staged_command;
    if (resend_now) begin
      push = 8'hFF;
      push_command = {1'b1, pending_fence_parity, pending_fence_tag};
    end else if (staged_done && !sram_in_reset) begin
      if (staged_fence)
        push = 8'hFF;
      else
        push[staged_bank] = 1'b1;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : bank
    estimator_queue #(.WIDTH($bits(hist_cmd_t)), .DEPTH_LOG2(QUEUE_LOG2)) queue (
      .clock(clock),
      .reset(reset),
      .flush(sram_in_reset),
      .in_valid(push[b]),
      .in_data(push_command),
      .has_room(room[b]),
      .room_next(room_next[b]),
      .out_valid(bank_valid[b]),
      .out_ready(bank_ready[b]),
      .out_data(bank_command[b])
    );
  end

  logic taken;
  logic done_fence;
  logic done_dropped;
  logic done_increment;

  assign taken = take && (increment_valid || fence_valid);

  // room in the staged command's banks, judged a cycle ahead for the command staged then
  always_ff @(posedge clock)
    staged_room <= taken ? &(room_next | ~new_select) : &(room_next | ~staged_select);

  always_ff @(posedge clock) begin
    fence_issued <= 1'b0;
    if (reset) begin
      staged_valid <= 1'b0;
      resend_pending <= 1'b1;
      in_reset_previous <= 1'b0;
      done_fence <= 1'b0;
      done_dropped <= 1'b0;
      done_increment <= 1'b0;
      increments <= '0;
      increments_dropped <= '0;
      fences <= '0;
    end else begin
      // a reset of either side may have lost the last fence, so it goes again first
      in_reset_previous <= sram_in_reset;
      if (sram_in_reset && !in_reset_previous)
        resend_pending <= 1'b1;
      else if (resend_pending && !sram_in_reset && (!pending_fence_valid || all_room))
        resend_pending <= 1'b0;

      if (taken) begin
        staged_valid <= 1'b1;
        staged_fence <= take_fence;
        staged_command <= take_fence ? {1'b1, fence_parity, frame_tag}
                                     : {1'b0, increment_bin[19], device_address(increment_bin)};
        staged_bank <= bank_index(increment_bin);
        staged_select <= new_select;
      end else if (staged_done)
        staged_valid <= 1'b0;

      if (staged_done && staged_fence)
        fence_issued <= 1'b1;

      // counters count a cycle after the handshakes, which keeps them off the bank room
      done_fence <= staged_done && staged_fence;
      done_dropped <= staged_done && !staged_fence && sram_in_reset;
      done_increment <= staged_done && !staged_fence && !sram_in_reset;
      if (done_fence)
        fences <= fences + 1'b1;
      if (done_dropped)
        increments_dropped <= increments_dropped + 1'b1;
      if (done_increment)
        increments <= increments + 1'b1;
    end
  end

endmodule

module estimator_output
  import pet_pkg::*;
  import estimator_pkg::*;
#(
  parameter int QUEUE_LOG2 = 4
) (
  input  logic             clock,
  input  logic             reset,

  input  logic             outcome_valid,
  output logic             outcome_ready,
  input  outcome_t         outcome,

  input  frame_bus_t       frame_bus,
  input  logic [18:0]      frame_tag,
  input  logic             pending_fence_valid,
  input  logic             pending_fence_parity,
  input  logic [18:0]      pending_fence_tag,
  input  logic             sram_in_reset,

  output logic [7:0]       bank_valid,
  input  logic [7:0]       bank_ready,
  output hist_cmd_t        bank_command [0:7],

  output logic             fence_issued,
  output logic             fence_pushed,
  output logic [31:0]      openers [0:1],
  output logic [31:0]      openers_empty_delayed [0:1],
  output logic [31:0]      increments_half [0:1],
  output logic [31:0]      increments,
  output logic [31:0]      increments_dropped,
  output logic [31:0]      fences
);

  // bin of an accepted delayed coincidence
  logic        accepted_pair;
  logic        opener_first;
  logic [6:0]  pair;
  logic [19:0] bin;
  logic        increment;

  assign accepted_pair = accepted(outcome.opener_module, outcome.delayed_module, outcome.nfov);
  assign opener_first = first_is_i(outcome.opener_module, outcome.delayed_module);
  assign pair = pair_index(outcome.opener_module, outcome.delayed_module);
  assign bin = {outcome.parity, pair,
                opener_first ? outcome.opener_block : outcome.delayed_block,
                opener_first ? outcome.delayed_block : outcome.opener_block};
  assign increment = !outcome.fence && outcome.clear
                     && outcome.count == 2'd1 && outcome.empty && accepted_pair;

  // staged command
  logic      staged_valid;
  logic      staged_fence;
  hist_cmd_t staged_command;
  logic [2:0] staged_bank;
  logic [7:0] staged_select;
  logic [7:0] room;
  logic [7:0] room_next;
  logic [7:0] new_select;
  logic       staged_room;
  logic      all_room;
  logic      resend_pending;
  logic      push_ready;
  logic      staged_done;
  logic      resend_now;
  logic      in_reset_previous;

  assign all_room = &room;
  assign resend_now = resend_pending && !sram_in_reset && pending_fence_valid && all_room;
  assign push_ready = sram_in_reset || (!resend_pending && staged_room);
  assign new_select = outcome.fence ? 8'hFF : 8'(1) << bank_index(bin);
  assign staged_done = staged_valid && push_ready;
  assign outcome_ready = !staged_valid || staged_done;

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

  logic armed_previous;
  logic done_fence;
  logic done_dropped;
  logic done_increment;
  logic done_parity;
  logic taken;
  logic taken_parity;
  logic taken_empty;

  // room in the staged command's banks, judged a cycle ahead for the command staged then
  always_ff @(posedge clock)
    staged_room <= (outcome_valid && outcome_ready) ? &(room_next | ~new_select)
                                                    : &(room_next | ~staged_select);

  always_ff @(posedge clock) begin
    fence_issued <= 1'b0;
    if (reset) begin
      staged_valid <= 1'b0;
      resend_pending <= 1'b1;
      in_reset_previous <= 1'b0;
      armed_previous <= 1'b0;
      fence_pushed <= 1'b0;
      done_fence <= 1'b0;
      done_dropped <= 1'b0;
      done_increment <= 1'b0;
      taken <= 1'b0;
      for (int h = 0; h < 2; h++) begin
        openers[h] <= '0;
        openers_empty_delayed[h] <= '0;
        increments_half[h] <= '0;
      end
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

      if (outcome_valid && outcome_ready) begin
        staged_valid <= outcome.fence || increment;
        staged_fence <= outcome.fence;
        staged_command <= outcome.fence
                          ? {1'b1, outcome.parity, frame_tag}
                          : {1'b0, outcome.parity, device_address(bin)};
        staged_bank <= bank_index(bin);
        staged_select <= new_select;
      end else if (staged_done)
        staged_valid <= 1'b0;

      if (staged_done && staged_fence) begin
        fence_issued <= 1'b1;
        fence_pushed <= 1'b1;
      end
      if (!frame_bus.armed)
        fence_pushed <= 1'b0;

      // counters count a cycle after the handshakes, which keeps them off the bank room
      done_fence <= staged_done && staged_fence;
      done_dropped <= staged_done && !staged_fence && sram_in_reset;
      done_increment <= staged_done && !staged_fence && !sram_in_reset;
      done_parity <= staged_command.parity;
      taken <= outcome_valid && outcome_ready && !outcome.fence;
      taken_parity <= outcome.parity;
      taken_empty <= outcome.clear && outcome.count == 2'd0;

      if (done_fence)
        fences <= fences + 1'b1;
      if (done_dropped)
        increments_dropped <= increments_dropped + 1'b1;
      if (done_increment) begin
        increments <= increments + 1'b1;
        increments_half[done_parity] <= increments_half[done_parity] + 1'b1;
      end

      // per-frame counters, cleared when a boundary commits into their half
      armed_previous <= frame_bus.armed;
      if (taken) begin
        openers[taken_parity] <= openers[taken_parity] + 1'b1;
        if (taken_empty)
          openers_empty_delayed[taken_parity] <= openers_empty_delayed[taken_parity] + 1'b1;
      end
      if (frame_bus.armed && !armed_previous) begin
        openers[!frame_bus.parity_before] <= '0;
        openers_empty_delayed[!frame_bus.parity_before] <= '0;
        increments_half[!frame_bus.parity_before] <= '0;
      end
    end
  end

endmodule

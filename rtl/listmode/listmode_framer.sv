module listmode_framer
  import pet_pkg::*;
  import listmode_pkg::*;
#(
  parameter int EVENT_DEPTH_LOG2 = 9,
  parameter int PACKET_DEPTH_LOG2 = 6,
  parameter int RESTART_WAIT_LOG2 = 6
) (
  input  logic                      clock,
  input  logic                      reset,

  input  logic                      prompt_valid,
  input  prompt_t                   prompt,
  input  logic                      passed_valid,
  input  logic [47:0]               passed_coarse,

  output logic [LANES-1:0]          lane_valid,
  input  logic [LANES-1:0]          lane_ready,
  output lane_word_t                lane_word,
  input  logic                      lane_clearing,
  input  logic [LANES-1:0]          lane_underrun,
  input  logic [LANES-1:0]          lane_finished,

  input  logic                      reg_valid,
  input  logic                      reg_write,
  input  logic [REG_ADDR_BITS-1:0]  reg_address,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ready,
  output logic [31:0]               reg_rdata,

  output logic                      error_event
);

  localparam int PACKET_DEPTH = 1 << PACKET_DEPTH_LOG2;

  typedef struct packed {
    logic [4:0]  count;
    logic [47:0] coarse;
  } packet_t;

  // input register
  logic        in_prompt_valid;
  prompt_t     in_prompt;
  logic        in_passed_valid;
  logic [47:0] in_passed;

  always_ff @(posedge clock) begin
    if (reset) begin
      in_prompt_valid <= 1'b0;
      in_passed_valid <= 1'b0;
    end else begin
      in_prompt_valid <= prompt_valid;
      in_passed_valid <= passed_valid;
    end
    in_prompt <= prompt;
    in_passed <= passed_coarse;
  end

  // prepared stage; the tests against the first event are made a cycle ahead, against
  // both the packet held now and the one that the bundle ahead may start
  logic        b_prompt_valid;
  prompt_t     b_prompt;
  logic        b_passed_valid;
  logic        b_prompt_late_kept;
  logic        b_prompt_late_new;
  logic        b_passed_late_kept;
  logic        b_passed_late_new;
  logic        b_passed_late_own;
  logic        b_after_new;

  // queues
  logic                      event_write;
  logic                      event_space;
  logic                      event_valid;
  logic                      event_pop;
  logic [39:0]               event_data;
  logic [EVENT_DEPTH_LOG2:0] events_stored;
  logic                      packet_write;
  packet_t                   packet_in;
  logic                      packet_valid;
  logic                      packet_pop;
  packet_t                   packet_out;
  logic [PACKET_DEPTH_LOG2:0] packets_stored;

  listmode_fifo #(.WIDTH(40), .DEPTH_LOG2(EVENT_DEPTH_LOG2)) event_queue (
    .clock, .reset,
    .write_valid(event_write), .write_ready(event_space), .write_data(b_prompt.event_bits),
    .read_valid(event_valid), .read_ready(event_pop), .read_data(event_data),
    .stored(events_stored));

  listmode_fifo #(.WIDTH(53), .DEPTH_LOG2(PACKET_DEPTH_LOG2)) packet_queue (
    .clock, .reset,
    .write_valid(packet_write), .write_ready(), .write_data(packet_in),
    .read_valid(packet_valid), .read_ready(packet_pop), .read_data(packet_out),
    .stored(packets_stored));

  // packet builder, in data order: a prompt may close the open packet before it joins,
  // and the item that produced it may close the packet after it joins
  logic        packet_open;
  logic [4:0]  packet_events;
  logic [47:0] packet_first;
  logic        pending_valid;
  logic        packet_room;

  // signed difference of at least 125, tested on its bits so that only the subtraction
  // takes a carry chain
  function automatic logic late(input logic [47:0] coarse, input logic [47:0] first);
    logic [47:0] difference;
    difference = coarse - first;
    return !difference[47] && (|difference[46:7] || difference[6:0] >= 7'd125);
  endfunction

  logic        starts_new;
  logic        take_prompt;
  logic        drop_prompt;
  logic        close_before;
  logic        open_after_prompt;
  logic [4:0]  events_after_prompt;
  logic [47:0] first_after_prompt;
  logic        close_after;
  logic        prompt_late;
  logic        passed_late;

  always_ff @(posedge clock) begin
    if (reset) begin
      b_prompt_valid <= 1'b0;
      b_passed_valid <= 1'b0;
    end else begin
      b_prompt_valid <= in_prompt_valid;
      b_passed_valid <= in_passed_valid;
    end
    b_prompt           <= in_prompt;
    b_prompt_late_kept <= late(in_prompt.coarse_time, packet_first);
    b_prompt_late_new  <= late(in_prompt.coarse_time, b_prompt.coarse_time);
    b_passed_late_kept <= late(in_passed, packet_first);
    b_passed_late_new  <= late(in_passed, b_prompt.coarse_time);
    b_passed_late_own  <= late(in_passed, in_prompt.coarse_time);
    b_after_new        <= take_prompt && starts_new;
  end

  always_comb begin
    prompt_late  = packet_open && (b_after_new ? b_prompt_late_new : b_prompt_late_kept);
    starts_new   = !packet_open || prompt_late;
    take_prompt  = b_prompt_valid && event_space && (!starts_new || packet_room);
    drop_prompt  = b_prompt_valid && !take_prompt;
    close_before = b_prompt_valid && prompt_late;

    if (take_prompt) begin
      open_after_prompt   = 1'b1;
      events_after_prompt = starts_new ? 5'd1 : packet_events + 5'd1;
      first_after_prompt  = starts_new ? b_prompt.coarse_time : packet_first;
      passed_late         = starts_new ? b_passed_late_own
                                       : (b_after_new ? b_passed_late_new : b_passed_late_kept);
    end else begin
      open_after_prompt   = packet_open && !close_before;
      events_after_prompt = packet_events;
      first_after_prompt  = packet_first;
      passed_late         = b_after_new ? b_passed_late_new : b_passed_late_kept;
    end

    close_after = open_after_prompt
                  && ((take_prompt && !starts_new && packet_events == 5'(PACKET_EVENTS - 1))
                      || (b_passed_valid && passed_late));
  end

  assign event_write = take_prompt;

  // Two closes in one cycle leave no packet open, so the second waits a cycle (pending_valid)
  // and is then taken from the packet state. The descriptor is picked a cycle after the close:
  // a packet closed ahead of its prompt or left pending comes from held, and one closed after
  // its prompt is the packet state by then, so the late close decision drives three registers
  // instead of the descriptor's 53.
  logic    close_write;
  logic    write_held;
  packet_t held;

  assign close_write = pending_valid || close_before || close_after;
  assign packet_in = write_held ? held : {packet_events, packet_first};

  // the descriptor is written a cycle after its events, and room is counted with margin
  // for that cycle, the pending close and the open packet
  always_ff @(posedge clock) begin
    if (reset) begin
      packet_open   <= 1'b0;
      pending_valid <= 1'b0;
      packet_write  <= 1'b0;
      packet_room   <= 1'b0;
    end else begin
      packet_open   <= open_after_prompt && !close_after;
      pending_valid <= close_after && (pending_valid || close_before);
      packet_write  <= close_write;
      packet_room   <= 32'(packets_stored) < PACKET_DEPTH - 6;
    end
    packet_events <= events_after_prompt;
    packet_first  <= first_after_prompt;
    write_held    <= pending_valid || close_before;
    held          <= {packet_events, packet_first};
  end

  // distributor: whole packets to lanes 0, 1, 2, 3 in turn, numbered by epoch
  logic [1:0] lane;
  logic       sending_events;
  logic [4:0] events_to_send;
  logic       lane_accept;
  logic       restart;
  logic [RESTART_WAIT_LOG2-1:0] restart_wait;
  logic       discarding;
  logic       event_taken;

  // The epoch numbers the restarts of the rotation and is kept through a core reset, so a
  // receiver can tell the packets on either side of one. A restart waits until every lane has
  // been quiet for the restart time, so each packet of an epoch ends before the next epoch
  // begins. The number advances only past an epoch of which some packet has left a lane whole,
  // so a receiver sees every number in turn however many restarts pass without a packet.
  /* verilator lint_off PROCASSINIT */
  logic [2:0]       epoch = 3'd0;
  logic             epoch_sent = 1'b0;
  logic [LANES-1:0] finished_before = '0;
  /* verilator lint_on PROCASSINIT */
  logic             sent_now;
  logic             restart_done;

  always_comb begin
    lane_word = '0;
    if (sending_events) begin
      lane_word.data[39:0] = event_data;
    end else begin
      lane_word.header = 1'b1;
      lane_word.epoch  = epoch;
      lane_word.count  = packet_out.count;
      lane_word.data   = packet_out.coarse;
    end
    discarding = sending_events && restart;
    lane_valid = '0;
    if (!discarding)
      lane_valid[lane] = sending_events ? event_valid : packet_valid && !restart;
    lane_accept = lane_valid[lane] && lane_ready[lane];
    event_taken = sending_events && (lane_accept || (discarding && event_valid));
    packet_pop = !sending_events && lane_accept;
    event_pop  = event_taken;
  end

  // a packet that ends during a restart belongs to the epoch being closed
  assign sent_now = |(lane_finished ^ finished_before);
  assign restart_done = !reset && !lane_clearing && restart && !sending_events && restart_wait == '0;

  always_ff @(posedge clock) begin
    finished_before <= lane_finished;
    if (restart_done)
      epoch_sent <= 1'b0;
    else if (sent_now)
      epoch_sent <= 1'b1;
    if (restart_done && (epoch_sent || sent_now))
      epoch <= epoch + 1'b1;
  end

  always_ff @(posedge clock) begin
    if (reset || lane_clearing) begin
      restart <= 1'b1;
      restart_wait <= '1;
    end else if (restart && !sending_events) begin
      restart_wait <= restart_wait - 1'b1;
      if (restart_wait == '0)
        restart <= 1'b0;
    end

    if (reset) begin
      lane <= '0;
      sending_events <= 1'b0;
    end else begin
      if (restart)
        lane <= '0;
      if (packet_pop) begin
        sending_events <= 1'b1;
        events_to_send <= packet_out.count;
      end else if (event_taken) begin
        events_to_send <= events_to_send - 1'b1;
        if (events_to_send == 5'd1) begin
          sending_events <= 1'b0;
          if (!restart)
            lane <= lane + 1'b1;
        end
      end
    end
  end

  // counters
  logic [31:0] prompts_in;
  logic [31:0] prompts_dropped;
  logic [31:0] packets_sent;
  logic [31:0] events_sent;
  logic [EVENT_DEPTH_LOG2:0] events_high_water;
  logic [PACKET_DEPTH_LOG2:0] packets_high_water;

  always_ff @(posedge clock) begin
    if (reset) begin
      prompts_in         <= '0;
      prompts_dropped    <= '0;
      error_event        <= 1'b0;
      packets_sent       <= '0;
      events_sent        <= '0;
      events_high_water  <= '0;
      packets_high_water <= '0;
    end else begin
      if (in_prompt_valid) prompts_in <= prompts_in + 1'b1;
      if (drop_prompt) prompts_dropped <= prompts_dropped + 1'b1;
      error_event <= drop_prompt;
      if (packet_pop) packets_sent <= packets_sent + 1'b1;
      if (event_pop && !discarding) events_sent <= events_sent + 1'b1;
      if (events_stored > events_high_water) events_high_water <= events_stored;
      if (packets_stored > packets_high_water) packets_high_water <= packets_stored;
    end
  end

  // register bus, 0x07000 to 0x07fff
  always_ff @(posedge clock) begin
    if (reset) begin
      reg_ready <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ready <= reg_valid && reg_address[19:12] == 8'h07 && !reg_ready;
      case (reg_address[11:0])
        12'h000: reg_rdata <= prompts_in;
        12'h001: reg_rdata <= prompts_dropped;
        12'h002: reg_rdata <= packets_sent;
        12'h003: reg_rdata <= events_sent;
        12'h004: reg_rdata <= 32'(events_high_water);
        12'h005: reg_rdata <= 32'(packets_high_water);
        12'h006: reg_rdata <= {28'd0, lane_underrun};
        12'h007: reg_rdata <= {28'd0, restart, epoch + 3'(restart && epoch_sent)};
        default: reg_rdata <= '0;
      endcase
    end
  end

endmodule

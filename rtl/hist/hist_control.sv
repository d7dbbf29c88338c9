module hist_control
  import pet_pkg::*;
  import hist_pkg::*;
  import eth_pkg::*;
(
  input  logic             clock,
  input  logic             reset,
  input  logic             keep_reset,

  // fences as they enter the increment queues, and the boundary they close
  input  logic             fence_valid,
  input  logic             fence_parity,
  input  logic [18:0]      fence_tag_in,
  input  logic [47:0]      boundary_time,
  input  logic             boundary_extended,
  input  logic             newer_exposed,

  input  logic             sram_in_reset,
  input  logic [31:0]      bank_half,
  input  logic [7:0]       bank_initialized,

  output logic             pending_fence_valid,
  output logic             pending_fence_parity,
  output logic [18:0]      pending_fence_tag,
  output logic             swap_ready,
  output logic             current_half,

  // readout requests and data of the Ethernet unit
  input  logic             request_valid,
  output logic             request_ready,
  input  readout_request_t request,
  output logic             data_valid,
  input  logic             data_ready,
  output readout_word_t    data_word,
  input  logic             readout_reset,

  // commands to the two ports
  output logic [1:0]       command_valid,
  input  logic [1:0]       command_ready,
  output port_command_t    command,

  // readout data of the two ports
  input  logic [1:0]       port_valid,
  output logic [1:0]       port_ready,
  input  readout_data_t    port_data [2],

  output logic [1:0]       control_state,
  output logic [1:0]       frame_invalid,
  output logic [1:0]       frame_extended,
  output logic             clear_owed,
  output logic [31:0]      readout_parity_errors,
  output logic [31:0]      fence_violations
);

  typedef enum logic [1:0] {FREE, FENCING, READOUT_OPEN, CLEARING_OPEN} control_e;
  typedef enum logic [2:0] {
    ENGINE_IDLE, ENGINE_HEADER, ENGINE_FRAME, ENGINE_BOUNDARY, ENGINE_COMMAND, ENGINE_BINS, ENGINE_CLEAR
  } engine_e;

  // swap state, kept through the core and sram resets
  control_e    control;
  logic        current;
  logic        fence_known;
  logic [18:0] fence_tag;
  logic [18:0] frame_tag [2];
  logic [47:0] boundary [2];
  logic        invalid [2];
  logic        extended [2];
  logic        sram_reset_seen;
  logic        reset_event;
  logic        newer_lost;
  logic        newer_hit;
  logic        all_ready;
  logic        all_idle;
  logic        all_initialized;
  logic        new_fence;
  logic        new_parity;
  logic [18:0] new_tag;
  logic [47:0] new_boundary;
  logic        new_extended;
  logic        acknowledge_accept;

  // readout engine
  engine_e          engine;
  readout_request_t held;
  logic [3:0]       flags;
  logic [3:0]       chunk;
  logic             advance;
  logic [18:0]      position;
  logic [8:0]       left;
  logic [1:0]       sent;
  logic             discard;
  logic             bin_port;
  logic             word_here;
  logic             word_current;

  // output spare
  // The Ethernet side's ready reaches only the output register and its spare. The engine
  // pushes a word while the spare is empty, which is known at the clock edge before.
  logic             room;
  logic             push;
  readout_word_t    push_word;
  logic             spare_valid;
  readout_word_t    spare_word;

  assign room = !spare_valid;

  assign current_half = current;
  assign control_state = control;
  assign frame_invalid = {invalid[1], invalid[0]};
  assign frame_extended = {extended[1], extended[0]};

  always_comb begin
    all_ready = 1'b1;
    all_idle = 1'b1;
    for (int b = 0; b < 8; b++) begin
      all_ready &= bank_half[4 * b + 2 * 32'(!current) +: 2] == HALF_READY;
      all_idle &= bank_half[4 * b + 2 * 32'(!current) +: 2] == HALF_IDLE;
    end
  end
  assign all_initialized = &bank_initialized;

  assign pending_fence_valid = control == FENCING;
  assign pending_fence_parity = !current;
  assign pending_fence_tag = fence_tag;
  assign swap_ready = control == FREE && all_initialized && !clear_owed;

  // a fence with the tag already taken is a resend and changes nothing; the copies
  // that arrive from the other queues right behind it are dropped here too
  always_ff @(posedge clock) begin
    new_fence <= fence_valid && !keep_reset && !(fence_known && fence_tag_in == fence_tag)
                 && !(new_fence && fence_tag_in == new_tag);
    new_parity <= fence_parity;
    new_tag <= fence_tag_in;
    new_boundary <= boundary_time;
    new_extended <= boundary_extended;
  end

  assign reset_event = reset || (sram_in_reset && !sram_reset_seen);

  // The frame that a committed boundary starts is taken at its fence, but a core reset before
  // the fence loses its singles once the frame controller has seen one enter conditioning.
  // The frame controller stays armed for a few cycles after the fence, so only the free state
  // counts here.
  assign newer_hit = newer_lost || (reset && newer_exposed && control == FREE);

  always_ff @(posedge clock) begin
    if (keep_reset) begin
      control <= FREE;
      current <= 1'b0;
      fence_known <= 1'b0;
      fence_tag <= '0;
      clear_owed <= 1'b0;
      sram_reset_seen <= 1'b1;
      newer_lost <= 1'b0;
      fence_violations <= '0;
      for (int h = 0; h < 2; h++) begin
        frame_tag[h] <= '0;
        boundary[h] <= '0;
        invalid[h] <= 1'b0;
        extended[h] <= 1'b0;
      end
    end else begin
      sram_reset_seen <= sram_in_reset;
      newer_lost <= newer_hit;

      if (new_fence) begin
        if (control == FREE && new_parity == current) begin
          control <= FENCING;
          current <= !new_parity;
          fence_known <= 1'b1;
          fence_tag <= new_tag;
          frame_tag[new_parity] <= new_tag;
          boundary[new_parity] <= new_boundary;
          extended[new_parity] <= new_extended;
          invalid[!new_parity] <= newer_hit;
          extended[!new_parity] <= 1'b0;
          newer_lost <= 1'b0;
        end else begin
          fence_violations <= fence_violations + 32'd1;
        end
      end

      if (control == FENCING && all_ready)
        control <= READOUT_OPEN;
      if (acknowledge_accept) begin
        control <= CLEARING_OPEN;
        clear_owed <= 1'b1;
      end
      if (engine == ENGINE_CLEAR && &sent)
        clear_owed <= 1'b0;
      if (control == CLEARING_OPEN && !clear_owed && engine != ENGINE_CLEAR && &command_ready && all_idle)
        control <= FREE;

      // every frame that a reset overlaps is flagged, and an open clear goes again
      if (reset_event) begin
        invalid[current] <= 1'b1;
        if (control == FENCING || control == READOUT_OPEN)
          invalid[!current] <= 1'b1;
        if (control == CLEARING_OPEN)
          clear_owed <= 1'b1;
      end
      if (readout_reset && control == READOUT_OPEN)
        invalid[!current] <= 1'b1;
    end
  end

  // readout engine: header words, then the bins merged from the two ports in bin order
  // the port of the bin's bank is kept in a register beside the bin
  logic [18:0] position_next;
  assign position_next = position + 19'd1;

  readout_data_t port_word;
  readout_data_t other_word;
  assign port_word = port_data[bin_port];
  assign other_word = port_data[!bin_port];
  assign word_here = port_valid[bin_port];
  assign word_current = port_word.tag == chunk;
  assign request_ready = engine == ENGINE_IDLE && !reset && !sram_in_reset && !clear_owed;

  always_comb begin
    port_ready = '0;
    if (engine == ENGINE_BINS && word_here && (!word_current || discard || room))
      port_ready[bin_port] = 1'b1;
    // words of an abandoned chunk still waiting in the other port
    if (engine == ENGINE_BINS && port_valid[!bin_port] && other_word.tag != chunk)
      port_ready[!bin_port] = 1'b1;
    if (engine == ENGINE_IDLE)
      port_ready = port_valid;
  end

  always_comb begin
    acknowledge_accept = 1'b0;
    if (engine == ENGINE_IDLE && request_valid && request_ready && request.acknowledge
        && control == READOUT_OPEN && request.half == !current && request.frame == {13'd0, fence_tag})
      acknowledge_accept = 1'b1;
  end

  logic unused;
  assign unused = held.acknowledge ^ ^held.frame ^ other_word.parity_error ^ ^other_word.count;

  // the chunk tag is left alone by the core reset, so words of an older chunk never match
  initial chunk = '0;
  initial advance = 1'b0;

  always_comb begin
    push = 1'b0;
    push_word = '0;
    case (engine)
      ENGINE_HEADER: begin
        push = room;
        push_word.kind = READOUT_HEADER;
        push_word.data = {held.tag, flags, 8'd0, boundary[held.half][47:32]};
      end
      ENGINE_FRAME: begin
        push = room;
        push_word.kind = READOUT_HEADER_MORE;
        push_word.data = {13'd0, frame_tag[held.half]};
      end
      ENGINE_BOUNDARY: begin
        push = room;
        push_word.kind = READOUT_HEADER_MORE;
        push_word.data = boundary[held.half][31:0];
      end
      ENGINE_BINS: begin
        push = port_ready[bin_port] && word_current && !discard;
        push_word.kind = READOUT_BIN;
        push_word.data = port_word.count;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clock) begin
    if (!data_valid || data_ready) begin
      data_valid <= spare_valid || push;
      if (spare_valid)
        data_word <= spare_word;
      else if (push)
        data_word <= push_word;
      spare_valid <= 1'b0;
    end else if (push) begin
      spare_valid <= 1'b1;
    end
    if (!spare_valid)
      spare_word <= push_word;

    // an Ethernet reset leaves the chunk to be drained without sending it, and the ports
    // drop their chunk in an sram reset
    if (readout_reset || reset || sram_in_reset) begin
      data_valid <= 1'b0;
      spare_valid <= 1'b0;
    end
  end

  // the chunk tag moves in the cycle after the request is taken, so that its enable starts
  // from a register; no state before ENGINE_BOUNDARY reads it
  always_ff @(posedge clock) begin
    if (advance)
      chunk <= chunk + 4'd1;
    advance <= 1'b0;

    case (engine)
      ENGINE_IDLE: begin
        discard <= 1'b0;
        sent <= '0;
        if (clear_owed && !sram_in_reset) begin
          command.clear <= 1'b1;
          command.half <= !current;
          command.frame_tag <= fence_tag;
          engine <= ENGINE_CLEAR;
        end else if (request_valid && request_ready) begin
          held <= request;
          flags[FLAG_INVALID] <= invalid[request.half];
          flags[FLAG_EXTENDED] <= extended[request.half];
          flags[FLAG_COMPLETE] <= !request.acknowledge && control == READOUT_OPEN && request.half == !current;
          flags[FLAG_RELEASED] <= request.acknowledge && request.half == !current
                                  && (acknowledge_accept
                                      || ((control == CLEARING_OPEN || control == FREE)
                                          && request.frame == {13'd0, frame_tag[request.half]}));
          advance <= !request.acknowledge;
          engine <= ENGINE_HEADER;
        end
      end

      ENGINE_HEADER:
        if (room)
          engine <= ENGINE_FRAME;

      ENGINE_FRAME:
        if (room)
          engine <= ENGINE_BOUNDARY;

      ENGINE_BOUNDARY:
        if (room) begin
          command.clear <= 1'b0;
          command.half <= held.half;
          command.tag <= chunk;
          command.first <= held.first;
          command.count <= held.count;
          position <= held.first;
          bin_port <= held.first[2] ^ held.first[8] ^ held.first[14];
          left <= held.count;
          if (flags[FLAG_COMPLETE] && held.count != '0)
            engine <= ENGINE_COMMAND;
          else
            engine <= ENGINE_IDLE;
        end

      ENGINE_COMMAND: begin
        for (int p = 0; p < 2; p++)
          if (command_valid[p] && command_ready[p])
            sent[p] <= 1'b1;
        if (&sent)
          engine <= ENGINE_BINS;
      end

      ENGINE_CLEAR: begin
        for (int p = 0; p < 2; p++)
          if (command_valid[p] && command_ready[p])
            sent[p] <= 1'b1;
        if (&sent)
          engine <= ENGINE_IDLE;
      end

      ENGINE_BINS:
        if (port_ready[bin_port] && word_current) begin
          position <= position_next;
          bin_port <= position_next[2] ^ position_next[8] ^ position_next[14];
          left <= left - 9'd1;
          if (left == 9'd1)
            engine <= ENGINE_IDLE;
        end

      default:
        engine <= ENGINE_IDLE;
    endcase

    if (readout_reset) begin
      discard <= 1'b1;
      if (engine == ENGINE_HEADER || engine == ENGINE_FRAME || engine == ENGINE_BOUNDARY)
        engine <= ENGINE_IDLE;
    end

    if (reset || sram_in_reset)
      engine <= ENGINE_IDLE;
  end

  always_comb
    for (int p = 0; p < 2; p++)
      command_valid[p] = (engine == ENGINE_COMMAND || engine == ENGINE_CLEAR) && !sent[p];

  logic parity_error_taken;

  always_ff @(posedge clock) begin
    parity_error_taken <= engine == ENGINE_BINS && port_ready[bin_port] && word_current && port_word.parity_error;
    if (keep_reset)
      readout_parity_errors <= '0;
    else if (parity_error_taken)
      readout_parity_errors <= readout_parity_errors + 32'd1;
  end

endmodule

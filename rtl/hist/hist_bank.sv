module hist_bank
  import pet_pkg::*;
  import hist_pkg::*;
#(
  parameter logic [1:0] LOCAL = 2'd0,
  parameter int         PAIRS = 88
) (
  input  logic        clock,
  input  logic        reset,
  input  logic        keep_reset,

  input  logic        return_next,
  input  logic        read_slot,
  input  logic        select_slot,
  input  logic        write_slot,
  input  logic        spare_slot,
  // the read slots and spares of this round carry writes only
  input  logic        group_write,

  // increment queue head
  input  logic        queue_valid,
  input  hist_cmd_t   queue_command,
  output logic        queue_pop,
  output logic        increment_waiting,

  // clear of a half, one cycle
  input  logic        clear_valid,
  input  logic        clear_half,
  input  logic [18:0] clear_tag,

  output access_t     access,

  // read data of this bank's read-modify-write reads
  input  logic        return_valid,
  input  logic [35:0] return_data,

  output logic [3:0]  half_states,
  output logic        initialized,
  output logic        parity_error,
  output logic        increment_dropped,
  output logic        fence_refused
);

  typedef enum logic [1:0] {ENTRY_WAIT, ENTRY_DATA, ENTRY_WRITTEN} entry_state_e;

  // in-flight table of two entries; older points at the older one
  logic         entry_valid [2];
  entry_state_e entry_state [2];
  logic [18:0]  entry_address [2];
  logic [31:0]  entry_value [2];
  logic [2:0]   entry_hold [2];
  logic         older;

  half_state_e  half_state [2];
  logic        same_bin;

  // swap state, kept through the sram reset
  logic        fence_seen;
  logic [18:0] fence_tag;
  logic        clear_half_selected;

  // clear pass over the pairs in use
  logic [16:0] clear_position;
  logic        clear_done;
  logic        clearing;
  logic        clear_start;
  logic [18:0] clear_address;
  logic [WRITE_LANDING-2:0] writes_in_flight;

  // read slot
  logic        head_fence;
  logic        head_increment;
  logic        leaving [2];
  logic        free_entry;
  logic        free_index;
  logic        increment_allowed;
  logic        take_increment;
  logic        clear_in_read_slot;
  logic        clear_in_spare_slot;

  // write slot, chosen a cycle ahead
  logic        ready_now;
  logic        index_now;
  logic        write_ready;
  logic        write_index;
  logic [18:0] write_address;
  logic [31:0] write_value;
  logic        write_back;
  logic        clear_in_write_slot;
  logic        write_issued;

  // read return, decoded a cycle ahead
  logic        return_index_now;
  logic        forward_now;
  logic        return_index;
  logic        forward;
  logic [31:0] forward_value;
  logic [31:0] base;
  logic [31:0] incremented;

  assign half_states = {half_state[1], half_state[0]};

  // every address of the half whose bank bits select this bank
  always_comb begin
    clear_address[18] = clear_half_selected;
    clear_address[17:2] = clear_position[15:0];
    clear_address[1:0] = LOCAL ^ clear_address[6:5] ^ clear_address[12:11];
  end

  assign clear_done = clear_position[16:9] == 8'(PAIRS);
  assign clearing = !initialized || half_state[0] == HALF_CLEARING || half_state[1] == HALF_CLEARING;
  assign clear_start = clear_valid && half_state[clear_half] == HALF_READY && fence_seen && clear_tag == fence_tag;

  // read slot: queue head, then a clear address
  assign head_fence = queue_valid && queue_command.fence;
  assign head_increment = queue_valid && !queue_command.fence;
  // an entry that leaves in this cycle counts as free
  always_comb
    for (int i = 0; i < 2; i++)
      leaving[i] = entry_valid[i] && entry_state[i] == ENTRY_WRITTEN && entry_hold[i] == 3'd0;

  // The table holds still in the cycle before the read slot but for its hold counts, so the
  // free entry of the read slot is chosen there from the counts as they will be. A reset in
  // between only frees entries, and the pop waits out a reset anyway.
  logic gone [2];

  always_comb
    for (int i = 0; i < 2; i++)
      gone[i] = !entry_valid[i] || (entry_state[i] == ENTRY_WRITTEN && entry_hold[i] <= 3'd1);

  always_ff @(posedge clock)
    if (return_next) begin
      free_entry <= gone[0] || gone[1];
      free_index <= !gone[0];
    end
  assign increment_allowed = half_state[queue_command.parity] == HALF_IDLE;
  assign increment_waiting = head_increment && initialized;
  assign queue_pop = read_slot && !reset && initialized && queue_valid
                     && (head_fence || (free_entry && !group_write));
  assign take_increment = queue_pop && head_increment && increment_allowed;
  assign clear_in_read_slot = read_slot && !reset && group_write && clearing && !clear_done;
  assign clear_in_spare_slot = spare_slot && !reset && group_write && clearing && !clear_done;

  // write slot: oldest entry with data, else a clear address
  always_comb begin
    ready_now = 1'b0;
    index_now = older;
    if (entry_valid[older] && entry_state[older] == ENTRY_DATA) begin
      ready_now = 1'b1;
    end else if (entry_valid[!older] && entry_state[!older] == ENTRY_DATA
                 && !(entry_valid[older] && entry_state[older] == ENTRY_WAIT)) begin
      ready_now = 1'b1;
      index_now = !older;
    end
  end

  // The write-back is chosen in the cycle before the write slot and registered.
  // The table cannot change between the two cycles, because read data returns and
  // entries are taken and retired only in the bank's read slot, five cycles away.
  always_ff @(posedge clock)
    if (select_slot) begin
      write_ready <= ready_now && !reset;
      write_index <= index_now;
      write_address <= entry_address[index_now];
      write_value <= entry_value[index_now];
    end

  assign write_back = write_slot && !reset && write_ready;
  assign clear_in_write_slot = write_slot && !reset && !write_ready && clearing && !clear_done;
  assign write_issued = write_back || clear_in_write_slot || clear_in_read_slot || clear_in_spare_slot;

  // bank access register, read by the port in the next cycle
  always_ff @(posedge clock) begin
    access.valid <= !reset && (take_increment || clear_in_read_slot || write_back || clear_in_write_slot
                               || clear_in_spare_slot);
    access.write <= !take_increment;
    access.readout <= 1'b0;
    access.data <= '0;
    if (take_increment) begin
      access.address <= queue_command.addr;
    end else if (write_back) begin
      access.address <= write_address;
      access.data <= sram_word(write_value);
    end else begin
      access.address <= clear_address;
    end
  end

  // read return: the waiting entry takes the older entry's value for the same bin
  // in place of the SRAM data; the bins were compared when the entry was allocated.
  // Data returns only in the read slot and the table holds still in the cycle before,
  // so the entry and the forwarding are chosen there.
  assign return_index_now = !(entry_valid[0] && entry_state[0] == ENTRY_WAIT);
  assign forward_now = same_bin && entry_valid[!return_index_now] && entry_state[!return_index_now] != ENTRY_WAIT;

  always_ff @(posedge clock)
    if (return_next) begin
      return_index <= return_index_now;
      forward <= forward_now;
      forward_value <= entry_value[!return_index_now];
    end

  assign base = forward ? forward_value : return_data[31:0];
  assign incremented = &base ? base : base + 32'd1;

  always_ff @(posedge clock) begin
    parity_error <= return_valid && return_data[35:32] != byte_parity(return_data[31:0]);
    increment_dropped <= queue_pop && head_increment && !increment_allowed;

    // a written entry leaves HOLD cycles after its write
    for (int i = 0; i < 2; i++)
      if (entry_valid[i] && entry_state[i] == ENTRY_WRITTEN) begin
        if (entry_hold[i] == 3'd0)
          entry_valid[i] <= 1'b0;
        else
          entry_hold[i] <= entry_hold[i] - 3'd1;
      end
    if (leaving[older])
      older <= !older;

    if (return_valid) begin
      entry_value[return_index] <= incremented;
      entry_state[return_index] <= ENTRY_DATA;
    end

    if (write_back) begin
      entry_state[write_index] <= ENTRY_WRITTEN;
      entry_hold[write_index] <= 3'(HOLD - 1);
    end

    if (take_increment) begin
      entry_valid[free_index] <= 1'b1;
      entry_state[free_index] <= ENTRY_WAIT;
      entry_address[free_index] <= queue_command.addr;
      if (!entry_valid[!free_index] || leaving[!free_index])
        older <= free_index;
      same_bin <= entry_valid[!free_index] && !leaving[!free_index]
                  && entry_address[!free_index] == queue_command.addr;
    end

    if (reset) begin
      entry_valid[0] <= 1'b0;
      entry_valid[1] <= 1'b0;
    end
  end

  // an interrupted clear restarts from its first address
  always_ff @(posedge clock) begin
    if (reset || keep_reset || clear_start || (!initialized && clear_done && !clear_half_selected))
      clear_position <= '0;
    else if (clear_in_read_slot || clear_in_write_slot || clear_in_spare_slot)
      clear_position <= clear_position + 17'd1;
  end

  // the device completes a write that was issued before a reset, so the count runs on
  always_ff @(posedge clock)
    writes_in_flight <= keep_reset ? '0 : {writes_in_flight[WRITE_LANDING-3:0], write_issued};

  // the swap state survives the sram reset; only the board reset clears it
  always_ff @(posedge clock) begin
    fence_refused <= 1'b0;
    if (keep_reset) begin
      half_state[0] <= HALF_IDLE;
      half_state[1] <= HALF_IDLE;
      initialized <= 1'b0;
      fence_seen <= 1'b0;
      fence_tag <= '0;
      clear_half_selected <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (half_state[h] == HALF_DRAIN
            && !(entry_valid[0] && entry_address[0][18] == h[0])
            && !(entry_valid[1] && entry_address[1][18] == h[0]))
          half_state[h] <= HALF_READY;
        if (half_state[h] == HALF_CLEARING && clear_done && writes_in_flight == '0)
          half_state[h] <= HALF_IDLE;
      end

      // start-up clear of both halves before the first increment
      if (!initialized && clear_done) begin
        if (!clear_half_selected)
          clear_half_selected <= 1'b1;
        else if (writes_in_flight == '0)
          initialized <= 1'b1;
      end

      // a fence that this bank has taken comes again after a reset and is ignored
      if (queue_pop && head_fence && !(fence_seen && queue_command.addr == fence_tag)) begin
        if (half_state[queue_command.parity] == HALF_IDLE) begin
          half_state[queue_command.parity] <= HALF_DRAIN;
          fence_seen <= 1'b1;
          fence_tag <= queue_command.addr;
        end else begin
          fence_refused <= 1'b1;
        end
      end

      if (clear_start) begin
        half_state[clear_half] <= HALF_CLEARING;
        clear_half_selected <= clear_half;
      end
    end
  end

endmodule

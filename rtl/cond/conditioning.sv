module conditioning
  import pet_pkg::*;
#(
  parameter logic [3:0] MODULE_ID = 4'd0
) (
  input  logic        clock,
  input  logic        reset,
  input  logic        board_reset,
  input  frame_bus_t  frame_bus,
  input  logic        acquire,
  input  logic        lane_in_merge,

  input  logic        word_valid,
  output logic        word_ready,
  input  fifo_word_t  word,

  output logic        item_valid,
  input  logic        item_ready,
  output lane_item_t  item,

  output logic        single_seen,
  output logic [1:0]  single_outcome,
  output logic        single_half,
  output logic [15:0] offset_in_effect,
  output logic        newer_taken,

  input  logic        config_valid,
  input  logic        config_write,
  input  logic        config_table,
  input  logic [10:0] config_index,
  input  logic [31:0] config_wdata,
  output logic [17:0] config_rdata
);

  logic move;

  // The frame bus spans the die, so every lane decides its items against its own copy
  // taken one cycle earlier. The copies are kept, because merged into one they would span
  // the die again. A view one cycle late decides every item as the bus would, as long as
  // the stream stays the commit margin ahead of the boundary.
  frame_bus_t frame_view;

  (* keep *) always_ff @(posedge clock)
    frame_view <= frame_bus;

  // time offset, applied only while the lane is out of the merge or acquisition is stopped
  logic [15:0] offset_written;
  logic [15:0] offset;

  always_ff @(posedge clock) begin
    if (config_valid && config_write && !config_table && config_index[3:0] == 4'd0)
      offset_written <= config_wdata[15:0];
    if (!acquire || !lane_in_merge)
      offset <= offset_written;
    if (board_reset) begin
      offset_written <= '0;
      offset <= '0;
    end
  end

  assign offset_in_effect = offset;

  // gain table: port a for the register bus, port b for the datapath. A gain written
  // while its crystal is being read may give either value, which saves a second pair of EBR.
  (* no_rw_check *) logic [17:0] gain_table [2048];
  logic [17:0] gain_read;
  logic [17:0] config_gain;

  initial for (int index = 0; index < 2048; index++) gain_table[index] = '0;

  always_ff @(posedge clock) begin
    if (config_valid && config_write && config_table)
      gain_table[config_index] <= config_wdata[17:0];
    config_gain <= gain_table[config_index];
  end

  // input spare
  // The lane FIFO sits by the pins, so it reads on a registered ready. A word taken in the
  // cycle that the pipeline stops waits in the spare, and the ready drops behind it.
  logic       input_open;
  logic       spare_valid;
  fifo_word_t spare;
  logic       taken;
  logic       source_valid;
  fifo_word_t source;

  assign word_ready = input_open && !reset;
  assign taken = word_valid && word_ready;
  assign source_valid = spare_valid || taken;
  assign source = spare_valid ? spare : word;

  always_ff @(posedge clock) begin
    if (reset) spare_valid <= 1'b0;
    else spare_valid <= source_valid && !move;
    if (!spare_valid) spare <= word;
    input_open <= !reset && !(source_valid && !move);
  end

  always_ff @(posedge clock)
    if (move) gain_read <= gain_table[source.payload[54:44]];

  // stage 1: word fields, gain being read
  logic        s1_valid;
  fifo_kind_e  s1_kind;
  logic [69:0] s1_payload;

  always_ff @(posedge clock) begin
    if (reset) s1_valid <= 1'b0;
    else if (move) s1_valid <= source_valid && source.kind != 2'd3;
    if (move) begin
      s1_kind    <= fifo_kind_e'(source.kind);
      s1_payload <= source.payload;
    end
  end

  // stage 2: corrected time
  logic        s2_valid;
  item_kind_e  s2_kind;
  logic        s2_pileup;
  logic [10:0] s2_crystal;
  logic [11:0] s2_raw;
  logic [17:0] s2_gain;
  logic [31:0] s2_stamp;
  logic [23:0] s2_epoch_hi;
  logic [55:0] marker_time;

  assign marker_time = {s1_payload[47:0], 8'h00} + {{40{offset[15]}}, offset};

  always_ff @(posedge clock) begin
    if (reset) s2_valid <= 1'b0;
    else if (move) s2_valid <= s1_valid;
    if (move) begin
      s2_pileup   <= s1_payload[55];
      s2_crystal  <= (s1_kind == FIFO_SINGLE) ? s1_payload[54:44] : {9'd0, s1_payload[1:0]};
      s2_raw      <= s1_payload[43:32];
      s2_gain     <= gain_read;
      s2_epoch_hi <= marker_time[55:32];
      unique case (s1_kind)
        FIFO_SINGLE: begin
          s2_kind  <= ITEM_SINGLE;
          s2_stamp <= s1_payload[31:0] + {{16{offset[15]}}, offset};
        end
        FIFO_MARKER: begin
          s2_kind  <= ITEM_MARKER;
          s2_stamp <= marker_time[31:0];
        end
        default: begin
          s2_kind  <= ITEM_LOSS;
          s2_stamp <= '0;
        end
      endcase
    end
  end

  // stage 3: product
  logic        s3_valid;
  item_kind_e  s3_kind;
  logic        s3_pileup;
  logic [10:0] s3_crystal;
  logic [29:0] s3_product;
  logic [31:0] s3_stamp;
  logic [23:0] s3_epoch_hi;

  always_ff @(posedge clock) begin
    if (reset) s3_valid <= 1'b0;
    else if (move) s3_valid <= s2_valid;
    if (move) begin
      s3_kind     <= s2_kind;
      s3_pileup   <= s2_pileup;
      s3_crystal  <= s2_crystal;
      s3_product  <= s2_raw * s2_gain;
      s3_stamp    <= s2_stamp;
      s3_epoch_hi <= s2_epoch_hi;
    end
  end

  // stage 4: corrected energy
  logic        s4_valid;
  item_kind_e  s4_kind;
  logic        s4_pileup;
  logic [10:0] s4_crystal;
  logic [9:0]  s4_energy;
  logic [31:0] s4_stamp;
  logic [23:0] s4_epoch_hi;

  always_ff @(posedge clock) begin
    if (reset) s4_valid <= 1'b0;
    else if (move) s4_valid <= s3_valid;
    if (move) begin
      s4_kind     <= s3_kind;
      s4_pileup   <= s3_pileup;
      s4_crystal  <= s3_crystal;
      s4_energy   <= (s3_product[29:24] != '0) ? 10'd1023 : s3_product[23:14];
      s4_stamp    <= s3_stamp;
      s4_epoch_hi <= s3_epoch_hi;
    end
  end

  // frame decisions for the item that stage 4 will hold
  // Both are registered a cycle ahead from the bus and the stamp of that item, which is
  // the frame view and the stamp of the next cycle, so the 32-bit compares stay out of
  // the paths into move and the item register. The frame controller sends whole coarse
  // ticks for the boundary and the gate, so the coarse bits decide.
  logic [23:0] moved_to_boundary;
  logic [23:0] kept_to_boundary;
  logic [23:0] moved_to_gate;
  logic [23:0] kept_to_gate;
  logic        use_older;
  logic        gate_reached;

  assign moved_to_boundary = s3_stamp[31:8] - frame_bus.boundary[31:8];
  assign kept_to_boundary  = s4_stamp[31:8] - frame_bus.boundary[31:8];
  assign moved_to_gate     = s3_stamp[31:8] - frame_bus.gate_stamp[31:8];
  assign kept_to_gate      = s4_stamp[31:8] - frame_bus.gate_stamp[31:8];

  always_ff @(posedge clock) begin
    use_older    <= frame_bus.armed && (move ? moved_to_boundary[23] : kept_to_boundary[23]);
    gate_reached <= frame_bus.gate_active && !(move ? moved_to_gate[23] : kept_to_gate[23]);
  end

  // frame gate and energy window, applied as the item enters the output register
  logic held;
  logic output_free;
  logic below_window;
  logic above_window;
  logic dropped;

  always_comb begin
    held = s4_valid && s4_kind != ITEM_LOSS && gate_reached;
    output_free = !item_valid || item_ready;
    move = output_free && !held;
    below_window = use_older ? s4_energy < frame_view.older.energy_low
                             : s4_energy < frame_view.newer.energy_low;
    above_window = use_older ? s4_energy > frame_view.older.energy_high
                             : s4_energy > frame_view.newer.energy_high;
    dropped = s4_pileup || below_window || above_window;
  end

  // A single at or after the armed boundary has entered the lane. The boundary is a whole
  // coarse tick, so the coarse bits decide. Stage 4 is watched as well, because a single
  // held there by the gate meets the commit already inside the lane.
  logic [31:0] s1_stamp;
  logic [23:0] s1_ahead;

  assign s1_stamp = s1_payload[31:0] + {{16{offset[15]}}, offset};
  assign s1_ahead = s1_stamp[31:8] - frame_view.boundary[31:8];

  always_ff @(posedge clock)
    newer_taken <= frame_view.armed
                   && ((s1_valid && s1_kind == FIFO_SINGLE && !s1_ahead[23])
                       || (s4_valid && s4_kind == ITEM_SINGLE && !use_older));

  always_ff @(posedge clock) begin
    if (reset) begin
      item_valid  <= 1'b0;
      single_seen <= 1'b0;
    end else begin
      if (output_free) item_valid <= s4_valid && !held;
      single_seen <= move && s4_valid && s4_kind == ITEM_SINGLE;
    end
    if (move) begin
      item.module_id <= MODULE_ID;
      item.stamp     <= s4_stamp;
      item.epoch_hi  <= (s4_kind == ITEM_MARKER) ? s4_epoch_hi : '0;
      if (s4_kind == ITEM_SINGLE && dropped) begin
        item.kind    <= ITEM_TOKEN;
        item.crystal <= '0;
        item.energy  <= '0;
      end else begin
        item.kind    <= s4_kind;
        item.crystal <= (s4_kind == ITEM_SINGLE || s4_kind == ITEM_LOSS) ? s4_crystal : '0;
        item.energy  <= (s4_kind == ITEM_SINGLE) ? s4_energy : '0;
      end
    end

    // outcome for the monitors; pile-up is reported ahead of the energy window
    single_outcome <= s4_pileup ? 2'd1 : below_window ? 2'd2 : above_window ? 2'd3 : 2'd0;
    single_half    <= frame_view.parity_before ^ (frame_view.armed && !use_older);
  end

  // configuration read, two cycles after the request
  logic config_was_table;
  logic config_register;

  always_ff @(posedge clock) begin
    config_was_table <= config_table;
    config_register  <= config_index[0];
    if (config_was_table) config_rdata <= config_gain;
    else config_rdata <= {2'd0, config_register ? offset : offset_written};
  end

endmodule

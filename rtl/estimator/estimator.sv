module estimator
  import pet_pkg::*;
  import estimator_pkg::*;
#(
  parameter int          DEPTH_LOG2 = 13,
  parameter logic [19:0] BASE = 20'h05000
) (
  input  logic         clock,
  input  logic         reset,

  input  logic         merged_valid,
  output logic         merged_ready,
  input  merged_item_t merged_item,
  input  logic         merged_flush,

  input  logic         opener_valid,
  output logic         opener_ready,
  input  opener_t      opener,
  input  logic         opener_segment,

  input  logic         front_valid,
  input  logic [31:0]  front_stamp,
  input  logic [3:0]   front_module,
  input  logic [23:0]  front_coarse_hi,
  input  logic         front_segment,

  input  frame_bus_t   frame_bus,
  input  logic [55:0]  boundary_time,
  input  logic [18:0]  frame_tag,
  input  logic         pending_fence_valid,
  input  logic         pending_fence_parity,
  input  logic [18:0]  pending_fence_tag,
  input  logic         sram_in_reset,
  output logic         fence_issued,
  output logic         boundary_passed,
  output logic         overflow,

  output logic [7:0]   bank_valid,
  input  logic [7:0]   bank_ready,
  output hist_cmd_t    bank_command [0:7],

  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [19:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ready,
  output logic [31:0]  reg_rdata,

  output logic         error_event
);

  logic                line_ready;
  logic                core_opener_ready;
  logic                delayed_valid;
  logic                delayed_ready;
  delayed_t            delayed_item;
  logic                watermark_valid;
  key_t                watermark;
  logic                watermark_late;
  logic                floor_valid;
  key_t                floor;
  logic                older_present;
  key_t                live_key;
  logic                live_valid;
  logic                generation;
  logic                crossed;
  logic [31:0]         last_stamp;
  logic                line_passed;
  logic [DEPTH_LOG2:0] occupancy;
  logic                dropped;
  logic                line_overflow;
  logic                generation_clean;
  logic                openers_passed;
  logic                outcome_valid;
  logic                outcome_ready;
  outcome_t            outcome;
  logic                fence_pushed;

  // no transfer is accepted while in reset
  assign merged_ready = line_ready && !reset;
  assign opener_ready = core_opener_ready && !reset;

  estimator_delay_line #(.DEPTH_LOG2(DEPTH_LOG2)) line (
    .clock(clock),
    .reset(reset),
    .merged_valid(merged_valid && !reset),
    .merged_ready(line_ready),
    .merged_item(merged_item),
    .merged_flush(merged_flush),
    .frame_bus(frame_bus),
    .boundary_time(boundary_time),
    .generation_clean(generation_clean),
    .delayed_valid(delayed_valid),
    .delayed_ready(delayed_ready),
    .delayed_item(delayed_item),
    .watermark_valid(watermark_valid),
    .watermark(watermark),
    .watermark_late(watermark_late),
    .floor_valid(floor_valid),
    .floor(floor),
    .older_present(older_present),
    .live_key(live_key),
    .live_valid(live_valid),
    .generation(generation),
    .crossed(crossed),
    .last_stamp(last_stamp),
    .boundary_passed(line_passed),
    .occupancy(occupancy),
    .dropped(dropped),
    .overflow(line_overflow)
  );

  estimator_core core (
    .clock(clock),
    .reset(reset),
    .opener_valid(opener_valid && !reset),
    .opener_ready(core_opener_ready),
    .opener(opener),
    .opener_segment(opener_segment),
    .front_valid(front_valid),
    .front_stamp(front_stamp),
    .front_module(front_module),
    .front_coarse_hi(front_coarse_hi),
    .front_segment(front_segment),
    .frame_bus(frame_bus),
    .boundary_time(boundary_time),
    .delayed_valid(delayed_valid),
    .delayed_ready(delayed_ready),
    .delayed_item(delayed_item),
    .watermark_valid(watermark_valid),
    .watermark(watermark),
    .watermark_late(watermark_late),
    .floor_valid(floor_valid),
    .floor(floor),
    .live_key(live_key),
    .generation(generation),
    .older_present(older_present),
    .crossed(crossed),
    .last_stamp(last_stamp),
    .outcome_valid(outcome_valid),
    .outcome_ready(outcome_ready),
    .outcome(outcome),
    .generation_clean(generation_clean),
    .openers_passed(openers_passed)
  );

  logic [31:0] openers [0:1];
  logic [31:0] openers_empty_delayed [0:1];
  logic [31:0] increments_half [0:1];
  logic [31:0] increments;
  logic [31:0] increments_dropped;
  logic [31:0] fences;

  // a skid keeps the bank queues' room off the evaluation
  logic     staged_valid;
  logic     staged_ready;
  outcome_t staged;

  estimator_skid #(.WIDTH($bits(outcome_t))) outcome_skid (
    .clock(clock),
    .reset(reset),
    .in_valid(outcome_valid),
    .in_ready(outcome_ready),
    .in_data(outcome),
    .out_valid(staged_valid),
    .out_ready(staged_ready),
    .out_data(staged)
  );

  estimator_output out (
    .clock(clock),
    .reset(reset),
    .outcome_valid(staged_valid),
    .outcome_ready(staged_ready),
    .outcome(staged),
    .frame_bus(frame_bus),
    .frame_tag(frame_tag),
    .pending_fence_valid(pending_fence_valid),
    .pending_fence_parity(pending_fence_parity),
    .pending_fence_tag(pending_fence_tag),
    .sram_in_reset(sram_in_reset),
    .bank_valid(bank_valid),
    .bank_ready(bank_ready),
    .bank_command(bank_command),
    .fence_issued(fence_issued),
    .fence_pushed(fence_pushed),
    .openers(openers),
    .openers_empty_delayed(openers_empty_delayed),
    .increments_half(increments_half),
    .increments(increments),
    .increments_dropped(increments_dropped),
    .fences(fences)
  );

  always_ff @(posedge clock) begin
    if (reset)
      boundary_passed <= 1'b0;
    else
      boundary_passed <= line_passed && openers_passed && fence_pushed;
  end

  // statistics
  logic [31:0]         dropped_count;
  logic [31:0]         input_stalls;
  logic [31:0]         flushes;
  logic [31:0]         overflows;
  logic [DEPTH_LOG2:0] occupancy_peak;
  logic                generation_previous;
  logic                peak_clear;

  // singles dropped at a flush or with the line full, and increments dropped during an sram
  // reset, which the output stage counts one at a time
  logic increments_dropped_seen;

  always_ff @(posedge clock) begin
    increments_dropped_seen <= increments_dropped[0];
    error_event <= !reset && (dropped || line_overflow || increments_dropped[0] != increments_dropped_seen);
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      dropped_count <= '0;
      input_stalls <= '0;
      flushes <= '0;
      overflows <= '0;
      overflow <= 1'b0;
      occupancy_peak <= '0;
      generation_previous <= 1'b0;
    end else begin
      generation_previous <= generation;
      if (dropped)
        dropped_count <= dropped_count + 1'b1;
      overflow <= line_overflow;
      if (line_overflow)
        overflows <= overflows + 1'b1;
      if (merged_valid && !merged_ready)
        input_stalls <= input_stalls + 1'b1;
      if (generation != generation_previous)
        flushes <= flushes + 1'b1;
      if (peak_clear)
        occupancy_peak <= occupancy;
      else if (occupancy > occupancy_peak)
        occupancy_peak <= occupancy;
    end
  end

  // register bus
  logic        selected;
  logic [11:0] offset;
  logic [31:0] read_value;

  // The request is registered before the read decode, and the answer comes a cycle later,
  // because the fabric's address register feeds every target across the die.
  logic        selected_kept;
  logic        write_kept;
  logic [11:0] offset_kept;

  assign offset = reg_addr[11:0];
  assign selected = reg_valid && (reg_addr[19:12] == BASE[19:12]);
  assign peak_clear = selected && reg_write && !reg_ready && (offset == 12'h00C);

  always_ff @(posedge clock) begin
    selected_kept <= selected && !reset;
    write_kept <= reg_write;
    offset_kept <= offset;
  end

  always_comb begin
    case (offset_kept)
      12'h000: read_value = openers[0];
      12'h001: read_value = openers_empty_delayed[0];
      12'h002: read_value = increments_half[0];
      12'h004: read_value = openers[1];
      12'h005: read_value = openers_empty_delayed[1];
      12'h006: read_value = increments_half[1];
      12'h008: read_value = increments;
      12'h009: read_value = increments_dropped;
      12'h00A: read_value = fences;
      12'h00B: read_value = dropped_count;
      12'h00C: read_value = 32'(occupancy_peak);
      12'h00D: read_value = input_stalls;
      12'h00E: read_value = {16'(occupancy), 11'd0, crossed, live_valid, fence_pushed,
                             boundary_passed, generation};
      12'h00F: read_value = flushes;
      12'h010: read_value = overflows;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clock) begin
    if (reset)
      reg_ready <= 1'b0;
    else begin
      reg_ready <= selected_kept && selected && !reg_ready;
      if (selected_kept && !reg_ready)
        reg_rdata <= write_kept ? '0 : read_value;
    end
  end

endmodule

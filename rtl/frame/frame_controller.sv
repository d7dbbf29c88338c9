module frame_controller
  import pet_pkg::*;
#(
  parameter int          NFOV_MAX = 3,
  parameter logic [19:0] BASE = 20'h00100,
  parameter int          PULSE_CYCLES = 90,
  parameter int          GATE_TIMEOUT_LOG2 = 16
) (
  input  logic         clock,
  input  logic         reset,

  input  logic         core_in_reset,
  input  logic         acquire,

  // swap state of the histogram unit
  input  logic         swap_ready,
  input  logic         current_half,

  input  logic         merged_valid,
  input  logic         merged_ready,
  input  merged_item_t merged_item,

  input  logic         boundary_passed,
  input  logic         estimator_overflow,
  input  logic         newer_taken,

  output frame_bus_t   frame_bus,
  output logic [55:0]  boundary_time,
  output logic         boundary_extended,
  output logic         newer_exposed,
  output logic [18:0]  frame_tag,
  output logic         frame_pulse,

  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [19:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ready,
  output logic [31:0]  reg_rdata
);

  localparam logic [20:0] DELAY_LIMIT = 21'd1600000;
  localparam logic [9:0]  TAU_LIMIT = 10'd512;
  localparam logic [9:0]  ENERGY_LIMIT = 10'd1023;
  localparam logic [55:0] ARM_WINDOW = 56'd1 << 30;
  localparam logic [55:0] COMMIT_MARGIN = 56'd1 << 23;

  // tau, delay, nfov, e_low, e_high
  localparam shadow_cfg_t DEFAULTS = {10'd128, 21'd1600000, 3'(NFOV_MAX), 10'd0, 10'd1023};

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    WAIT  = 2'd1,
    GATE  = 2'd2,
    ARMED = 2'd3
  } boundary_state_e;

  // swap state, sampled together so that the pair is always one snapshot
  logic swap_seen;
  logic current_seen;

  always_ff @(posedge clock) begin
    swap_seen <= swap_ready;
    current_seen <= current_half;
  end

  // settings: pending copy written by the host, newer latched at commit, older in force
  shadow_cfg_t pending;
  shadow_cfg_t older;
  shadow_cfg_t newer;
  shadow_cfg_t written;

  // newest time of the live stream
  logic        newest_valid;
  logic [55:0] newest;
  logic [55:0] item_time;
  logic        item_seen;

  // The stream is observed a cycle late, from registers, because the handshake that takes
  // an item comes late in the cycle from the far side of the die. The boundary schedule
  // judges distances of milliseconds, and the first item keeps its own acquire bit.
  logic item_acquire;

  always_ff @(posedge clock) begin
    item_seen <= merged_valid && merged_ready && !reset;
    item_time <= {merged_item.coarse_hi, merged_item.stamp};
    item_acquire <= acquire;
  end

  always_ff @(posedge clock) begin
    if (reset)
      newest_valid <= 1'b0;
    else if (item_seen) begin
      newest_valid <= 1'b1;
      newest <= item_time;
    end
  end

  // boundary schedule
  boundary_state_e state;
  logic [47:0]     next_boundary;
  logic [47:0]     explicit_boundary;
  logic            explicit_valid;
  logic [31:0]     frame_length;
  logic            armed;
  logic            passed;
  logic            parity;
  logic            gate_active;
  logic [31:0]     frame_number;
  logic            first_seen;
  logic [GATE_TIMEOUT_LOG2:0] quiet;
  logic            late_sticky;
  logic            newer_entered;

  logic [55:0] boundary_fine;
  logic [55:0] ahead;
  logic        within_arm;
  logic        too_close;
  logic        reached;
  logic        settled;

  // The distance to the boundary is judged a cycle late, and not in the cycle after the
  // boundary moves. Whether it moved is registered where it is written, so the commit
  // decision never waits on a compare of the boundary itself.
  assign boundary_fine = {next_boundary, 8'h00};
  assign ahead = boundary_fine - newest;

  always_ff @(posedge clock) begin
    within_arm <= !ahead[55] && (ahead <= ARM_WINDOW);
    too_close <= ahead[55] || (ahead <= COMMIT_MARGIN);
    reached <= ahead[55] || (ahead == 0);
  end

  // frame log, one record per half
  logic [31:0] record_number [0:1];
  logic [47:0] record_start [0:1];
  logic [47:0] record_finish [0:1];
  logic        record_extended [0:1];
  logic        record_invalid [0:1];
  logic        record_closed [0:1];
  logic        boundary_crossed;
  logic [$clog2(PULSE_CYCLES + 1)-1:0] pulse_count;

  // register writes
  logic        write_strobe;
  logic [11:0] offset;

  assign offset = reg_addr[11:0];
  assign write_strobe = reg_valid && reg_write && !reg_ready && (reg_addr[19:8] == BASE[19:8]);

  // values beyond the specification's limits are held at the limit
  always_comb begin
    written = pending;
    if (write_strobe)
      case (offset[7:0])
        8'h03: written.tau = (reg_wdata > 32'(TAU_LIMIT)) ? TAU_LIMIT : reg_wdata[9:0];
        8'h04: written.delay = (reg_wdata > 32'(DELAY_LIMIT)) ? DELAY_LIMIT : reg_wdata[20:0];
        8'h05: written.nfov = (reg_wdata > 32'(NFOV_MAX)) ? 3'(NFOV_MAX) : reg_wdata[2:0];
        8'h06: written.energy_low = (reg_wdata > 32'(ENERGY_LIMIT)) ? ENERGY_LIMIT : reg_wdata[9:0];
        8'h07: written.energy_high = (reg_wdata > 32'(ENERGY_LIMIT)) ? ENERGY_LIMIT : reg_wdata[9:0];
        default: ;
      endcase
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      pending <= DEFAULTS;
      older <= DEFAULTS;
      newer <= DEFAULTS;
      state <= IDLE;
      frame_length <= 32'd2500000;
      explicit_valid <= 1'b0;
      armed <= 1'b0;
      passed <= 1'b0;
      parity <= 1'b0;
      gate_active <= 1'b0;
      frame_number <= '0;
      first_seen <= 1'b0;
      quiet <= '0;
      late_sticky <= 1'b0;
      newer_entered <= 1'b0;
      for (int h = 0; h < 2; h++) begin
        record_number[h] <= '0;
        record_start[h] <= '0;
        record_finish[h] <= '0;
        record_extended[h] <= 1'b0;
        record_invalid[h] <= 1'b0;
        record_closed[h] <= 1'b0;
      end
      boundary_crossed <= 1'b0;
      pulse_count <= '0;
    end else begin
      // host writes
      if (write_strobe) begin
        case (offset[7:0])
          8'h00: frame_length <= reg_wdata;
          8'h01: explicit_boundary[31:0] <= reg_wdata;
          8'h02: begin
            explicit_boundary[47:32] <= reg_wdata[15:0];
            explicit_valid <= 1'b1;
          end
          8'h09: if (reg_wdata[13]) late_sticky <= 1'b0;
          default: ;
        endcase
      end

      // during acquisition a write waits for the next committed boundary
      pending <= written;

      // the histogram unit decides the half of the frame in progress
      if (!armed)
        parity <= current_seen;

      settled <= 1'b1;

      // the first item with acquire set starts frame 0
      if (item_seen && item_acquire && !first_seen) begin
        first_seen <= 1'b1;
        record_start[parity] <= item_time[55:8];
        if (frame_length != 0) begin
          next_boundary <= item_time[55:8] + 48'(frame_length);
          settled <= 1'b0;
          state <= WAIT;
        end
      end

      quiet <= item_seen ? '0 : (quiet[GATE_TIMEOUT_LOG2] ? quiet : quiet + 1'b1);

      case (state)
        IDLE:
          if (explicit_valid && first_seen) begin
            next_boundary <= explicit_boundary;
            settled <= explicit_boundary == next_boundary;
            explicit_valid <= 1'b0;
            state <= WAIT;
          end
        WAIT:
          if (explicit_valid) begin
            next_boundary <= explicit_boundary;
            settled <= explicit_boundary == next_boundary;
            explicit_valid <= 1'b0;
          end else if (!settled) begin
          end else if (newest_valid && too_close) begin
            if (frame_length != 0) begin
              next_boundary <= next_boundary + 48'(frame_length);
              settled <= 1'b0;
              record_extended[parity] <= 1'b1;
            end else begin
              late_sticky <= 1'b1;
              state <= IDLE;
            end
          end else if (newest_valid && within_arm && !quiet[GATE_TIMEOUT_LOG2]) begin
            // after a time-out the gate stays down until the stream moves again
            gate_active <= 1'b1;
            state <= GATE;
          end
        GATE:
          if (explicit_valid) begin
            next_boundary <= explicit_boundary;
            settled <= explicit_boundary == next_boundary;
            explicit_valid <= 1'b0;
            gate_active <= 1'b0;
            state <= WAIT;
          end else if (!settled) begin
          end else if (!too_close && swap_seen && current_seen == parity) begin
            // commit into the half that the histogram unit reports clear
            armed <= 1'b1;
            gate_active <= 1'b0;
            newer <= pending;
            record_number[!parity] <= frame_number + 1'b1;
            record_start[!parity] <= next_boundary;
            record_finish[!parity] <= 48'd0;
            record_extended[!parity] <= 1'b0;
            record_invalid[!parity] <= 1'b0;
            record_closed[!parity] <= 1'b0;
            boundary_crossed <= 1'b0;
            newer_entered <= 1'b0;
            state <= ARMED;
          end else if (too_close || quiet[GATE_TIMEOUT_LOG2]) begin
            // no swap in time: the frame goes on and the gate lets the stream pass
            gate_active <= 1'b0;
            state <= WAIT;
          end
        ARMED: begin
          if (boundary_passed)
            passed <= 1'b1;

          // the boundary retires only once the histogram unit has taken the fence and moved
          // to the newer half, which also holds boundary_time and boundary_extended for as
          // long as that unit samples them
          if ((boundary_passed || passed) && current_seen != parity) begin
            armed <= 1'b0;
            passed <= 1'b0;
            older <= newer;
            parity <= current_seen;
            frame_number <= frame_number + 1'b1;
            record_finish[parity] <= next_boundary;
            record_closed[parity] <= 1'b1;
            if (explicit_valid) begin
              next_boundary <= explicit_boundary;
              settled <= explicit_boundary == next_boundary;
              explicit_valid <= 1'b0;
              state <= WAIT;
            end else if (frame_length != 0) begin
              next_boundary <= next_boundary + 48'(frame_length);
              settled <= 1'b0;
              state <= WAIT;
            end else
              state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase

      // While acquisition is stopped a setting is in force at once, because the scanner
      // sends long before the host can write. This overrides a commit or retire in the
      // same cycle.
      if (!acquire) begin
        older <= written;
        newer <= written;
      end

      if (newer_taken)
        newer_entered <= 1'b1;

      // A core reset or an estimator overflow marks the frame in progress, and the next frame
      // only once one of its items has reached conditioning, since until then none can be lost.
      if (first_seen && (core_in_reset || estimator_overflow)) begin
        record_invalid[parity] <= 1'b1;
        if (newer_exposed)
          record_invalid[!parity] <= 1'b1;
      end

      // a pulse as the live stream crosses the committed boundary
      if (pulse_count != 0)
        pulse_count <= pulse_count - 1'b1;
      if (armed && settled && !boundary_crossed && newest_valid && reached) begin
        boundary_crossed <= 1'b1;
        pulse_count <= ($bits(pulse_count))'(PULSE_CYCLES);
      end
    end
  end

  assign frame_pulse = pulse_count != 0;
  assign newer_exposed = armed && (newer_entered || newer_taken);

  // frame bus
  always_comb begin
    frame_bus.older = older;
    frame_bus.newer = armed ? newer : older;
    frame_bus.armed = armed;
    frame_bus.boundary = boundary_fine[31:0];
    frame_bus.parity_before = parity;
    frame_bus.gate_active = gate_active;
    frame_bus.gate_stamp = boundary_fine[31:0];
  end

  assign boundary_time = boundary_fine;
  assign boundary_extended = record_extended[parity];
  assign frame_tag = frame_number[18:0];

  // register reads
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (offset[7:0])
      8'h00: read_value = frame_length;
      8'h01: read_value = explicit_boundary[31:0];
      8'h02: read_value = {16'd0, explicit_boundary[47:32]};
      8'h03: read_value = 32'(pending.tau);
      8'h04: read_value = 32'(pending.delay);
      8'h05: read_value = 32'(pending.nfov);
      8'h06: read_value = 32'(pending.energy_low);
      8'h07: read_value = 32'(pending.energy_high);
      8'h09: read_value = {14'd0, passed, current_seen, swap_seen, explicit_valid, late_sticky,
                           8'd0, state, gate_active, armed, parity};
      8'h0A: read_value = newest[39:8];
      8'h0B: read_value = {16'd0, newest[55:40]};
      8'h0C: read_value = next_boundary[31:0];
      8'h0D: read_value = {16'd0, next_boundary[47:32]};
      8'h0E: read_value = frame_number;
      8'h10, 8'h18: read_value = record_number[offset[3]];
      8'h11, 8'h19: read_value = record_start[offset[3]][31:0];
      8'h12, 8'h1A: read_value = {16'd0, record_start[offset[3]][47:32]};
      8'h13, 8'h1B: read_value = record_finish[offset[3]][31:0];
      8'h14, 8'h1C: read_value = {16'd0, record_finish[offset[3]][47:32]};
      8'h15, 8'h1D: read_value = {29'd0, record_closed[offset[3]], record_invalid[offset[3]],
                                  record_extended[offset[3]]};
      8'h20: read_value = 32'(older.tau);
      8'h21: read_value = 32'(older.delay);
      8'h22: read_value = 32'(older.nfov);
      8'h23: read_value = 32'(older.energy_low);
      8'h24: read_value = 32'(older.energy_high);
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clock) begin
    if (reset)
      reg_ready <= 1'b0;
    else begin
      reg_ready <= reg_valid && !reg_ready && (reg_addr[19:8] == BASE[19:8]);
      if (reg_valid && !reg_ready)
        reg_rdata <= reg_write ? '0 : read_value;
    end
  end

endmodule

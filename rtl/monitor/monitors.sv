module monitors
  import pet_pkg::*;
#(
  parameter logic [19:0] BASE = 20'h09000
) (
  input  logic               clock,
  input  logic               reset,
  input  frame_bus_t         frame_bus,
  input  logic [18:0]        frame_tag,

  input  logic [MODULES-1:0] single_seen,
  input  logic [1:0]         single_outcome [MODULES],
  input  logic [MODULES-1:0] single_half,

  input  logic               reg_valid,
  input  logic               reg_write,
  input  logic [19:0]        reg_address,
  input  logic [31:0]        reg_wdata,
  output logic               reg_ready,
  output logic [31:0]        reg_rdata
);

  localparam int TALLY_BITS = 10;
  localparam int SWEEP_CYCLES = 512;
  localparam int PIPELINE_CYCLES = 8;
  localparam int WINDOW_CYCLES = SWEEP_CYCLES + PIPELINE_CYCLES;

  // a commit into a half starts a new generation of its tallies
  logic       armed_previous;
  logic       commit;
  logic       commit_half;
  logic [1:0] generation;

  assign commit = frame_bus.armed && !armed_previous;
  assign commit_half = !frame_bus.parity_before;

  // a window of one sweep in which every slot reads its old count as zero, and the
  // pipeline behind it; reads wait for the whole window
  logic [9:0] fresh_left;
  logic [9:0] clear_left [2];

  always_ff @(posedge clock) begin
    armed_previous <= frame_bus.armed;
    if (fresh_left != 0)
      fresh_left <= fresh_left - 1'b1;
    for (int h = 0; h < 2; h++)
      if (commit && commit_half == 1'(h)) begin
        generation[h] <= !generation[h];
        clear_left[h] <= 10'(WINDOW_CYCLES);
      end else if (clear_left[h] != 0)
        clear_left[h] <= clear_left[h] - 1'b1;
    if (reset) begin
      fresh_left <= 10'(WINDOW_CYCLES);
      generation <= '0;
      clear_left[0] <= '0;
      clear_left[1] <= '0;
    end
  end

  // the tallies are cleared one address per cycle during the reset, which therefore
  // lasts at least 16 cycles
  logic       reset_previous;
  logic [3:0] clear_index;

  initial clear_index = '0;

  always_ff @(posedge clock) begin
    reset_previous <= reset;
    clear_index <= reset ? clear_index + 1'b1 : '0;
  end

  // tallies: per lane a 10-bit count of every {half, generation, outcome}, in LUT RAM
  logic [3:0]            scan_code;
  logic [TALLY_BITS-1:0] scan_value [MODULES];

  for (genvar lane = 0; lane < MODULES; lane++) begin : lanes
    logic                  event_valid;
    logic [3:0]            event_code;
    logic [TALLY_BITS-1:0] tally [16];

    always_ff @(posedge clock) begin
      event_valid <= reset || single_seen[lane];
      event_code <= reset ? clear_index
                          : {single_half[lane], generation[single_half[lane]], single_outcome[lane]};
    end

    always_ff @(posedge clock)
      if (event_valid)
        tally[event_code] <= reset_previous ? '0 : tally[event_code] + 1'b1;

    assign scan_value[lane] = tally[scan_code];
  end

  // count memory, one write port and two read ports (sweep and registers), so two EBR.
  // Word {1, slot} is the cumulative count of one tally slot, word {00, half, module,
  // outcome} the count of the frame the half holds.
  logic [31:0] counts [512];
  logic [8:0]  sweep_address;
  logic [31:0] sweep_data;
  logic        write_enable;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic [8:0]  register_address;
  logic [31:0] register_data;

  always_ff @(posedge clock) begin
    if (write_enable)
      counts[write_address] <= write_data;
    sweep_data <= counts[sweep_address];
    register_data <= counts[register_address];
  end

  // sweep: slot {module, half, generation, outcome}, two cycles each, 512 cycles in all.
  // A tally gains at most one count per cycle and is read once per sweep, so it never
  // moves by more than 512 between two reads, well inside its 10 bits.
  logic [8:0] sweep;
  logic       phase;
  logic [7:0] slot;

  assign phase = sweep[0];
  assign slot = sweep[8:1];
  assign scan_code = slot[3:0];
  assign sweep_address = phase ? {2'b00, slot[3], slot[7:4], slot[1:0]} : {1'b1, slot};

  always_ff @(posedge clock)
    sweep <= reset ? '0 : sweep + 1'b1;

  // slot taken
  logic                  a_live;
  logic [7:0]            a_slot;
  logic [TALLY_BITS-1:0] a_value;
  logic                  a_zero_cumulative;
  logic                  a_zero_half;
  logic                  a_write_half;

  // cumulative count read
  logic [31:0]           b_cumulative;

  // frame count read, difference
  logic                  c_live;
  logic [7:0]            c_slot;
  logic                  c_write_half;
  logic [31:0]           c_cumulative;
  logic [31:0]           c_half;
  logic [TALLY_BITS-1:0] c_delta;

  // sums, written back in the next two cycles
  logic                  d_live;
  logic [7:0]            d_slot;
  logic                  d_write_half;
  logic [31:0]           d_cumulative;
  logic [31:0]           d_half;

  always_ff @(posedge clock) begin
    if (!phase) begin
      a_live <= 1'b1;
      a_slot <= slot;
      a_value <= scan_value[slot[7:4]];
      a_zero_cumulative <= fresh_left > 10'(PIPELINE_CYCLES);
      a_zero_half <= fresh_left > 10'(PIPELINE_CYCLES) || clear_left[slot[3]] > 10'(PIPELINE_CYCLES);
      a_write_half <= slot[2] == generation[slot[3]];

      c_live <= a_live;
      c_slot <= a_slot;
      c_write_half <= a_write_half;
      c_cumulative <= b_cumulative;
      c_half <= a_zero_half ? '0 : sweep_data;
      c_delta <= a_value - b_cumulative[TALLY_BITS-1:0];
    end else begin
      b_cumulative <= a_zero_cumulative ? '0 : sweep_data;

      d_live <= c_live;
      d_slot <= c_slot;
      d_write_half <= c_write_half;
      d_cumulative <= c_cumulative + 32'(c_delta);
      d_half <= c_half + 32'(c_delta);
    end
    if (reset) begin
      a_live <= 1'b0;
      c_live <= 1'b0;
      d_live <= 1'b0;
    end
  end

  always_comb begin
    if (!phase) begin
      write_enable = d_live;
      write_address = {1'b1, d_slot};
      write_data = d_cumulative;
    end else begin
      write_enable = d_live && d_write_half;
      write_address = {2'b00, d_slot[3], d_slot[7:4], d_slot[1:0]};
      write_data = d_half;
    end
  end

  // register reads: a count is the sum of up to 16 memory words, read one per cycle
  typedef enum logic [1:0] {
    IDLE = 2'd0,
    HOLD = 2'd1,
    READ = 2'd2
  } read_state_e;

  read_state_e state;
  logic        read_cumulative;
  logic        read_half;
  logic [3:0]  read_module;
  logic [3:0]  read_mask;
  logic [4:0]  step;
  logic        step_include;
  logic        collision;
  logic        data_include;
  logic        data_last;
  logic [31:0] word;
  logic [31:0] sum;

  logic        request;
  logic [11:0] offset;
  logic        half_counts;
  logic        cumulative_counts;
  logic [3:0]  mask;
  logic [18:0] frame_number;
  logic [31:0] direct_value;
  logic        settling;

  assign offset = reg_address[11:0];
  assign request = reg_valid && !reg_ready && state == IDLE && reg_address[19:12] == BASE[19:12];
  assign half_counts = offset[11:9] == 3'd0 && offset[7:3] >= 5'd2 && offset[7:3] <= 5'd17;
  assign cumulative_counts = offset[11:7] == 5'b00100;

  // the frame of a half: the one in progress before the boundary, the one after it once
  // armed, else the one before
  assign frame_number = offset[8] == frame_bus.parity_before ? frame_tag
                        : frame_bus.armed ? frame_tag + 1'b1 : frame_tag - 1'b1;

  // outcome 0 passed, 1 pile-up, 2 below the window, 3 above it
  always_comb begin
    unique case (offset[2:0])
      3'd0:    mask = 4'b1111;
      3'd1:    mask = 4'b1110;
      3'd2:    mask = 4'b0010;
      3'd3:    mask = 4'b0100;
      3'd4:    mask = 4'b1000;
      default: mask = 4'b0000;
    endcase

    direct_value = '0;
    if (offset == 12'h000 || offset == 12'h100)
      direct_value = {13'd0, frame_number};
    else if (offset == 12'h300)
      direct_value = {29'd0, clear_left[1] != 0, clear_left[0] != 0, fresh_left != 0};
  end

  assign settling = fresh_left != 0
                    || (!read_cumulative && (clear_left[read_half] != 0
                                             || (commit && commit_half == read_half)));

  assign register_address = read_cumulative ? {1'b1, read_module, step[3:0]}
                                            : {2'b00, read_half, read_module, step[1:0]};
  assign step_include = read_mask[step[1:0]] && (read_cumulative || step[3:2] == 2'd0);

  // an EBR read of the word that the other port writes in the same cycle is undefined, so
  // that read is issued again; the write after it goes to a word of the other kind
  assign collision = write_enable && write_address == register_address && !step[4];

  always_ff @(posedge clock) begin
    reg_ready <= 1'b0;
    data_include <= 1'b0;
    data_last <= 1'b0;
    unique case (state)
      IDLE:
        if (request) begin
          read_cumulative <= offset[9];
          read_half <= offset[8];
          read_module <= offset[9] ? offset[6:3] : 4'(offset[7:3] - 5'd2);
          read_mask <= mask;
          if (!reg_write && mask != '0 && (half_counts || cumulative_counts))
            state <= HOLD;
          else begin
            reg_ready <= 1'b1;
            reg_rdata <= reg_write ? '0 : direct_value;
          end
        end
      HOLD:
        if (!settling) begin
          state <= READ;
          step <= '0;
          word <= '0;
          sum <= '0;
        end
      READ: begin
        if (!collision)
          step <= step + 1'b1;
        data_include <= step_include && !step[4] && !collision;
        data_last <= step == 5'd17;
        word <= data_include ? register_data : '0;
        sum <= sum + word;
        if (data_last) begin
          state <= IDLE;
          reg_ready <= 1'b1;
          reg_rdata <= sum;
        end
        // a commit into the half being read starts the read again
        if (commit && !read_cumulative && commit_half == read_half && !data_last)
          state <= HOLD;
      end
      default: state <= IDLE;
    endcase
    if (reset) begin
      state <= IDLE;
      reg_ready <= 1'b0;
    end
  end

endmodule

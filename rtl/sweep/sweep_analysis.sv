module sweep_analysis
  import pet_pkg::*;
  import eth_pkg::*;
#(
  parameter int NFOV_MAX = 3
) (
  input  logic             clock,
  input  logic             reset,

  input  logic             start,
  input  logic             half,
  input  logic [20:0]      start_delay,
  input  logic [20:0]      step,
  input  logic [11:0]      count,
  output logic [3:0]       offset_module,
  input  logic [15:0]      offset_value,

  output logic             busy,
  output logic             finished,
  output logic [1:0]       result,
  output logic             converged,
  output logic [10:0]      sweeps,
  output logic [18:0]      frame,

  // readout port, through the arbiter
  output logic             request_valid,
  input  logic             request_ready,
  output readout_request_t request,
  input  logic             data_valid,
  output logic             data_ready,
  input  readout_word_t    data_word,
  input  logic             request_done,

  // register reads: peak words by pair, solved words by module
  input  logic             read_enable,
  input  logic [11:0]      read_address,
  output logic [31:0]      read_data
);

  localparam int PAIRS = 8 + 16 * NFOV_MAX;
  localparam int PARTNERS = 2 * NFOV_MAX + 1;

  typedef struct packed {
    logic        valid;
    logic        sign;
    logic [10:0] step;
    logic [31:0] count;
    logic [22:0] delta;
  } peak_t;

  localparam int RESULT_NONE = 0;
  localparam int RESULT_DONE = 1;
  localparam int RESULT_NOT_READY = 2;
  localparam int RESULT_INCOMPLETE = 3;

  typedef enum logic [3:0] {
    IDLE, REQUEST, HEADER, HEADER_FRAME, HEADER_BOUNDARY, BINS, CHUNK_END, STORE,
    REACH, MODULE, PAIR_WAIT, PAIR_ADD, DIVIDE, UPDATE, SWEEP_END
  } state_e;

  state_e      state;
  logic        analysis_half;
  logic [21:0] analysis_start;
  logic [20:0] analysis_step;
  logic [11:0] analysis_count;
  logic [6:0]  pair;
  logic        sign;
  logic [11:0] chunk_first;
  logic [8:0]  chunk_count;
  logic [8:0]  received;
  logic [11:0] k;
  logic [21:0] delay;
  // delay holds the middle of the bin, start + k x step + step / 2
  peak_t       best;
  logic [3:0]  tag;

  // peak store, one word per pair
  peak_t store [0:127];
  logic  store_write;
  peak_t store_word;
  logic [6:0] store_address;
  logic [127:0] pair_valid;
  logic [21:0] chunk_delay;
  logic        last_chunk;
  logic [11:0] chunk_left;

  assign chunk_left = analysis_count - chunk_first;
  assign store_write = state == STORE && sign && last_chunk;

  always_ff @(posedge clock) begin
    if (store_write)
      store[pair] <= best;
    store_word <= store[store_address];
  end

  // module delays in 2^-8 fine units, in LUT RAM with one read port that the solver takes
  // only while no register read is in progress. The connectivity pass writes them to zero.
  logic signed [35:0] x [16];
  logic [3:0]         x_address;
  logic signed [35:0] x_value;
  logic               x_write;
  logic signed [35:0] x_partner;
  logic signed [35:0] x_old;
  logic [15:0]        reach;
  logic [15:0]        no_pair;
  logic [15:0]        no_pair_solved;
  logic [15:0]        used_offset [16];
  logic [15:0]        word_used_read;

  initial begin
    result = '0;
    converged = 1'b0;
    sweeps = '0;
    frame = '0;
    reach = '0;
    no_pair_solved = '1;
    pair_valid = '0;
    for (int m = 0; m < 16; m++) begin
      x[m] = '0;
      used_offset[m] = '0;
    end
  end

  // connectivity: one more hop per cycle
  logic [15:0] reach_next;

  always_comb begin
    reach_next = reach;
    for (int m = 0; m < 16; m++)
      for (int j = 8 - NFOV_MAX; j <= 8 + NFOV_MAX; j++)
        if (pair_valid[pair_index(4'(m), 4'(m + j))] && reach[(m + j) % 16])
          reach_next[m] = 1'b1;
  end

  // solver datapath
  logic [3:0]         module_id;
  logic [3:0]         partner_index;
  logic [3:0]         partner;
  logic [6:0]         partner_pair;
  logic [3:0]         degree;
  logic signed [39:0] sum;
  logic               changed;
  logic [45:0]        dividend;
  logic [4:0]         divisor;
  logic [4:0]         remainder;
  logic [5:0]         divide_left;
  logic [5:0]         partial;
  logic [5:0]         difference;
  logic signed [35:0] x_new;
  logic signed [41:0] twice_sum;
  logic signed [36:0] x_change;

  assign offset_module = module_id;
  assign partner = module_id + 4'(8 - NFOV_MAX) + partner_index;
  assign partner_pair = pair_index(module_id, partner);
  assign store_address = (state == PAIR_WAIT && !read_enable) ? partner_pair : read_address[6:0];
  assign x_new = dividend[35:0];
  // 2 s + deg, and deg x 2^41 on top keeps the dividend positive for the unsigned divider
  assign twice_sum = {sum[39], sum, 1'b0} + 42'(degree);
  assign x_change = 37'(x_new) - 37'(x_old);
  assign x_write = state == REACH || (state == UPDATE && divide_left == '0);

  always_comb begin
    x_address = read_address[3:0];
    if (!read_enable && state == PAIR_WAIT)
      x_address = partner;
    else if (!read_enable && state == DIVIDE)
      x_address = module_id;
  end

  assign x_value = x[x_address];

  always_ff @(posedge clock) begin
    if (x_write)
      x[module_id] <= x_new;
    if (state == PAIR_WAIT && !read_enable)
      x_partner <= x_value;
    if (state == DIVIDE && !read_enable)
      x_old <= x_value;
  end

  // restoring division in place: the dividend shifts out as the quotient shifts in
  assign partial = {remainder, dividend[45]};
  assign difference = partial - {1'b0, divisor};

  logic unused;
  assign unused = ^data_word.data[23:19];

  assign data_ready = 1'b1;
  assign busy = state != IDLE;

  logic bin_taken;
  logic better;
  assign bin_taken = state == BINS && data_valid && data_word.kind == READOUT_BIN;

  // the chunk's end is compared from registers, and the bin of this cycle only selects
  logic received_last;
  logic received_all;
  assign received_last = received + 1'b1 == chunk_count;
  assign received_all = received == chunk_count;
  logic not_below;
  assign not_below = data_word.data >= best.count;
  assign better = sign ? not_below && data_word.data != best.count
                       : data_word.data != 0 && not_below;

  always_ff @(posedge clock) begin
    finished <= 1'b0;
    if (reset) begin
      if (state != IDLE) begin
        result <= 2'(RESULT_INCOMPLETE);
        finished <= 1'b1;
      end
      state <= IDLE;
      request_valid <= 1'b0;
    end else begin
      if (request_valid && request_ready)
        request_valid <= 1'b0;

      case (state)
        IDLE:
          if (start) begin
            analysis_half <= half;
            analysis_start <= 22'(start_delay) + 22'(step >> 1);
            analysis_step <= step;
            analysis_count <= count;
            pair <= '0;
            sign <= 1'b0;
            chunk_first <= '0;
            chunk_delay <= 22'(start_delay) + 22'(step >> 1);
            best <= '0;
            tag <= tag + 1'b1;
            state <= REQUEST;
          end

        // readout of one chunk of a pair's bins
        REQUEST: begin
          chunk_count <= (chunk_left > 12'd256) ? 9'd256 : 9'(chunk_left);
          last_chunk <= chunk_left <= 12'd256;
          request_valid <= 1'b1;
          request.acknowledge <= 1'b0;
          request.half <= analysis_half;
          request.tag <= tag;
          request.first <= {pair, sign, chunk_first[10:0]};
          request.count <= (chunk_left > 12'd256) ? 9'd256 : 9'(chunk_left);
          request.frame <= '0;
          received <= '0;
          k <= chunk_first;
          delay <= chunk_delay;
          state <= HEADER;
        end
        HEADER:
          if (data_valid && data_word.kind == READOUT_HEADER) begin
            if (!data_word.data[24 + FLAG_COMPLETE])
              state <= CHUNK_END;
            else
              state <= HEADER_FRAME;
          end else if (request_done)
            state <= REQUEST;
        HEADER_FRAME:
          if (data_valid) begin
            frame <= data_word.data[18:0];
            state <= HEADER_BOUNDARY;
          end else if (request_done)
            state <= REQUEST;
        HEADER_BOUNDARY:
          if (data_valid)
            state <= BINS;
          else if (request_done)
            state <= REQUEST;
        BINS: begin
          if (bin_taken) begin
            if (better) begin
              best.valid <= 1'b1;
              best.sign <= sign;
              best.step <= k[10:0];
              best.count <= data_word.data;
              best.delta <= sign ? 23'(delay) : -23'(delay);
            end
            k <= k + 1'b1;
            delay <= delay + 22'(analysis_step);
            received <= received + 1'b1;
          end
          if (request_done)
            state <= (bin_taken ? received_last : received_all) ? STORE : REQUEST;
        end
        CHUNK_END:
          if (request_done) begin
            result <= 2'(RESULT_NOT_READY);
            finished <= 1'b1;
            state <= IDLE;
          end

        // next chunk, sign or pair
        STORE:
          if (!last_chunk) begin
            chunk_first <= chunk_first + 12'(chunk_count);
            chunk_delay <= delay;
            state <= REQUEST;
          end else if (!sign) begin
            sign <= 1'b1;
            chunk_first <= '0;
            chunk_delay <= analysis_start;
            state <= REQUEST;
          end else begin
            pair_valid[pair] <= best.valid;
            best <= '0;
            if (32'(pair) == PAIRS - 1) begin
              // the solved words change only when a solve starts, so a cut analysis leaves them
              reach <= 16'd1;
              dividend <= '0;
              module_id <= '0;
              state <= REACH;
            end else begin
              pair <= pair + 1'b1;
              sign <= 1'b0;
              chunk_first <= '0;
              chunk_delay <= analysis_start;
              state <= REQUEST;
            end
          end

        // solver
        REACH: begin
          // sixteen hops reach every connected module, and no_pair is gathered meanwhile
          reach <= reach_next;
          used_offset[module_id] <= offset_value;
          module_id <= module_id + 1'b1;
          no_pair_solved <= no_pair;
          if (module_id == 4'd15) begin
            sweeps <= '0;
            module_id <= 4'd1;
            partner_index <= '0;
            changed <= 1'b0;
            state <= (reach_next[15:1] == '0) ? SWEEP_END : MODULE;
            converged <= reach_next[15:1] == '0;
          end
        end
        MODULE:
          if (!reach[module_id]) begin
            module_id <= module_id + 1'b1;
            if (module_id == 4'd15)
              state <= SWEEP_END;
          end else begin
            sum <= '0;
            degree <= '0;
            partner_index <= '0;
            state <= PAIR_WAIT;
          end
        PAIR_WAIT:
          if (!read_enable)
            state <= PAIR_ADD;
        PAIR_ADD: begin
          if (store_word.valid) begin
            degree <= degree + 1'b1;
            if (first_is_i(module_id, partner))
              sum <= sum + 40'(x_partner) - 40'({{9{store_word.delta[22]}}, store_word.delta, 8'd0});
            else
              sum <= sum + 40'(x_partner) + 40'({{9{store_word.delta[22]}}, store_word.delta, 8'd0});
          end
          partner_index <= partner_index + 1'b1;
          if (32'(partner_index) == PARTNERS - 1)
            state <= DIVIDE;
          else
            state <= PAIR_WAIT;
        end
        DIVIDE:
          if (!read_enable) begin
            dividend <= {5'({5{twice_sum[41]}}) + 5'(degree), twice_sum[40:0]};
            divisor <= {degree, 1'b0};
            remainder <= '0;
            divide_left <= 6'd46;
            state <= UPDATE;
          end
        UPDATE:
          if (divide_left != '0) begin
            remainder <= difference[5] ? partial[4:0] : difference[4:0];
            dividend <= {dividend[44:0], !difference[5]};
            divide_left <= divide_left - 1'b1;
          end else begin
            if (x_change[36:1] != '0 && !(&x_change))
              changed <= 1'b1;
            module_id <= module_id + 1'b1;
            state <= (module_id == 4'd15) ? SWEEP_END : MODULE;
          end
        SWEEP_END:
          if (converged || reach[15:1] == '0) begin
            result <= 2'(RESULT_DONE);
            finished <= 1'b1;
            state <= IDLE;
          end else begin
            sweeps <= sweeps + 1'b1;
            if (!changed || sweeps + 1'b1 == 11'd1024) begin
              converged <= !changed;
              result <= 2'(RESULT_DONE);
              finished <= 1'b1;
              state <= IDLE;
            end else begin
              module_id <= 4'd1;
              changed <= 1'b0;
              state <= MODULE;
            end
          end
        default: state <= IDLE;
      endcase
    end
  end

  // no pair: a module whose partners are all invalid
  always_comb
    for (int m = 0; m < 16; m++) begin
      no_pair[m] = 1'b1;
      for (int j = 8 - NFOV_MAX; j <= 8 + NFOV_MAX; j++)
        if (pair_valid[pair_index(4'(m), 4'(m + j))])
          no_pair[m] = 1'b0;
    end

  // register words: the address is held for three cycles, so the module words take a
  // stage more than the peak words
  logic [11:0]        held_address;
  logic [11:0]        word_address;
  logic signed [35:0] read_x;
  logic [28:0]        read_x_scaled;
  logic signed [27:0] rounded;
  logic signed [27:0] word_rounded;
  logic [15:0]        word_used;
  logic               word_connected;
  logic               word_no_pair;
  logic signed [28:0] solved_offset;
  logic               in_range;
  logic               solved;

  assign word_used_read = used_offset[held_address[3:0]];
  assign read_x_scaled = 29'(read_x[35:7] + 1'b1);
  assign rounded = reach[held_address[3:0]] ? read_x_scaled[28:1] : 28'sd0;
  assign solved_offset = 29'($signed(word_used)) - 29'(word_rounded);
  assign in_range = solved_offset[28:15] == '0 || solved_offset[28:15] == '1;
  assign solved = word_connected && converged && in_range;

  always_ff @(posedge clock) begin
    held_address <= read_address;
    read_x <= x_value;
    word_address <= held_address;
    word_rounded <= rounded;
    word_used <= word_used_read;
    word_connected <= reach[held_address[3:0]];
    word_no_pair <= no_pair_solved[held_address[3:0]];

    case (word_address[11:4])
      8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17:
        read_data <= (word_address[7] || 32'(word_address[6:0]) >= PAIRS) ? '0
                     : {store_word.valid, 19'd0, store_word.sign, store_word.step};
      8'h18, 8'h19, 8'h1A, 8'h1B, 8'h1C, 8'h1D, 8'h1E, 8'h1F:
        read_data <= (32'(word_address[6:0]) >= PAIRS) ? '0 : store_word.count;
      8'h20, 8'h21, 8'h22, 8'h23, 8'h24, 8'h25, 8'h26, 8'h27:
        read_data <= (word_address[7] || 32'(word_address[6:0]) >= PAIRS) ? '0
                     : 32'($signed(store_word.delta));
      8'h30: read_data <= solved ? 32'($signed(solved_offset[15:0])) : 32'($signed(word_used));
      8'h31: read_data <= solved ? 32'd0 : word_no_pair ? 32'd1 : !word_connected ? 32'd2
                          : !converged ? 32'd3 : 32'd4;
      8'h32: read_data <= 32'(word_rounded);
      8'h33: read_data <= read_x[31:0];
      8'h34: read_data <= 32'($signed(read_x[35:32]));
      8'h35: read_data <= 32'($signed(word_used));
      default: read_data <= '0;
    endcase
  end

endmodule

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
  input  logic [15:0]      offsets [16],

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
  logic [20:0] analysis_start;
  logic [20:0] analysis_step;
  logic [11:0] analysis_count;
  logic [6:0]  pair;
  logic        sign;
  logic [11:0] chunk_first;
  logic [8:0]  chunk_count;
  logic [8:0]  received;
  logic [11:0] k;
  logic [21:0] delay;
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

  assign last_chunk = 12'(chunk_first) + 12'(chunk_count) >= analysis_count;
  assign store_write = state == STORE && sign && last_chunk;

  always_ff @(posedge clock) begin
    if (store_write)
      store[pair] <= best;
    store_word <= store[store_address];
  end

  initial begin
    result = '0;
    converged = 1'b0;
    sweeps = '0;
    frame = '0;
    reach = '0;
    pair_valid = '0;
    for (int m = 0; m < 16; m++) begin
      x[m] = '0;
      used_offset[m] = '0;
    end
  end

  // module delays in 2^-8 fine units
  logic signed [35:0] x [16];
  logic [15:0]        reach;
  logic [15:0]        no_pair;
  logic [15:0]        used_offset [16];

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
  logic               divide_start;
  logic [45:0]        dividend;
  logic [4:0]         divisor;
  logic               divide_busy;
  logic               divide_done;
  logic [45:0]        quotient;
  logic [4:0]         remainder;
  logic signed [35:0] x_new;
  logic signed [36:0] x_change;

  assign partner = module_id + 4'(8 - NFOV_MAX) + partner_index;
  assign partner_pair = pair_index(module_id, partner);
  assign store_address = (state == PAIR_WAIT && !read_enable) ? partner_pair : read_address[6:0];
  assign x_new = quotient[35:0];
  assign x_change = 37'(x_new) - 37'(x[module_id]);

  sweep_divider #(.WIDTH(46), .DIVISOR_WIDTH(5)) divider (
    .clock, .reset, .start(divide_start), .dividend, .divisor,
    .busy(divide_busy), .done(divide_done), .quotient, .remainder
  );

  logic unused;
  assign unused = ^remainder ^ divide_busy ^ ^data_word.data[23:19];

  assign data_ready = 1'b1;
  assign busy = state != IDLE;

  logic bin_taken;
  logic better;
  assign bin_taken = state == BINS && data_valid && data_word.kind == READOUT_BIN;
  assign better = sign ? data_word.data > best.count
                       : (data_word.data != 0 && data_word.data >= best.count);

  always_ff @(posedge clock) begin
    finished <= 1'b0;
    divide_start <= 1'b0;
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
            analysis_start <= start_delay;
            analysis_step <= step;
            analysis_count <= count;
            used_offset <= offsets;
            pair <= '0;
            sign <= 1'b0;
            chunk_first <= '0;
            chunk_delay <= 22'(start_delay);
            best <= '0;
            tag <= tag + 1'b1;
            state <= REQUEST;
          end

        // readout of one chunk of a pair's bins
        REQUEST: begin
          chunk_count <= (analysis_count - chunk_first > 12'd256) ? 9'd256
                                                                   : 9'(analysis_count - chunk_first);
          request_valid <= 1'b1;
          request.acknowledge <= 1'b0;
          request.half <= analysis_half;
          request.tag <= tag;
          request.first <= {pair, sign, chunk_first[10:0]};
          request.count <= (analysis_count - chunk_first > 12'd256) ? 9'd256
                                                                     : 9'(analysis_count - chunk_first);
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
              best.delta <= sign ? 23'(delay) + 23'(analysis_step >> 1)
                                 : -(23'(delay) + 23'(analysis_step >> 1));
            end
            k <= k + 1'b1;
            delay <= delay + 22'(analysis_step);
            received <= received + 1'b1;
          end
          if (request_done)
            state <= (received + 9'(bin_taken) == chunk_count) ? STORE : REQUEST;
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
            chunk_delay <= 22'(analysis_start);
            state <= REQUEST;
          end else begin
            pair_valid[pair] <= best.valid;
            best <= '0;
            if (32'(pair) == PAIRS - 1) begin
              reach <= 16'd1;
              module_id <= '0;
              state <= REACH;
            end else begin
              pair <= pair + 1'b1;
              sign <= 1'b0;
              chunk_first <= '0;
              chunk_delay <= 22'(analysis_start);
              state <= REQUEST;
            end
          end

        // solver
        REACH: begin
          // sixteen hops reach every connected module, and no_pair is gathered meanwhile
          reach <= reach_next;
          module_id <= module_id + 1'b1;
          if (module_id == 4'd15) begin
            for (int m = 0; m < 16; m++)
              x[m] <= '0;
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
              sum <= sum + 40'(x[partner]) - 40'({{9{store_word.delta[22]}}, store_word.delta, 8'd0});
            else
              sum <= sum + 40'(x[partner]) + 40'({{9{store_word.delta[22]}}, store_word.delta, 8'd0});
          end
          partner_index <= partner_index + 1'b1;
          if (32'(partner_index) == PARTNERS - 1)
            state <= DIVIDE;
          else
            state <= PAIR_WAIT;
        end
        DIVIDE: begin
          divide_start <= 1'b1;
          dividend <= {{5{sum[39]}}, sum, 1'b0} + 46'(degree) + 46'({degree, 1'b0, 40'd0});
          divisor <= {degree, 1'b0};
          state <= UPDATE;
        end
        UPDATE:
          if (divide_done) begin
            if (x_change > 37'sd1 || x_change < -37'sd1)
              changed <= 1'b1;
            x[module_id] <= x_new;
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

  // register words
  logic [3:0]         read_module;
  logic signed [35:0] read_x;
  logic signed [27:0] rounded;
  logic signed [28:0] solved_offset;
  logic               connected;
  logic               in_range;
  logic               solved;
  logic [11:0]        held_address;

  assign read_module = held_address[3:0];
  assign read_x = x[read_module];
  assign connected = reach[read_module];
  assign rounded = connected ? 28'((read_x + 36'sd128) >>> 8) : 28'sd0;
  assign solved_offset = 29'($signed(used_offset[read_module])) - 29'(rounded);
  assign in_range = solved_offset >= -29'sd32768 && solved_offset <= 29'sd32767;
  assign solved = connected && converged && in_range;

  always_ff @(posedge clock) begin
    held_address <= read_address;
    begin
      case (held_address[11:4])
        8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17:
          read_data <= (held_address[7] || 32'(held_address[6:0]) >= PAIRS) ? '0
                       : {store_word.valid, 19'd0, store_word.sign, store_word.step};
        8'h18, 8'h19, 8'h1A, 8'h1B, 8'h1C, 8'h1D, 8'h1E, 8'h1F:
          read_data <= (32'(held_address[6:0]) >= PAIRS) ? '0 : store_word.count;
        8'h20, 8'h21, 8'h22, 8'h23, 8'h24, 8'h25, 8'h26, 8'h27:
          read_data <= (held_address[7] || 32'(held_address[6:0]) >= PAIRS) ? '0
                       : 32'($signed(store_word.delta));
        8'h30: read_data <= solved ? 32'($signed(solved_offset[15:0]))
                                   : 32'($signed(used_offset[read_module]));
        8'h31: read_data <= {27'd0, connected && converged && !in_range,
                             connected && !converged, !connected, no_pair[read_module], solved};
        8'h32: read_data <= 32'(rounded);
        8'h33: read_data <= read_x[31:0];
        8'h34: read_data <= 32'($signed(read_x[35:32]));
        8'h35: read_data <= 32'($signed(used_offset[read_module]));
        default: read_data <= '0;
      endcase
    end
  end

endmodule

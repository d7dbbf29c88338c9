module link_counters #(
  parameter int LINKS = 8,
  parameter int COUNTERS = 7,
  parameter int WIDTH = 32,
  parameter int ERROR_COUNTER = 1
) (
  input  logic                     clock,
  input  logic                     reset,
  input  logic [COUNTERS-1:0]      events [LINKS],
  input  logic                     read_request,
  input  logic [$clog2(LINKS)-1:0] read_link,
  input  logic [2:0]               read_select,
  output logic                     read_valid,
  output logic [WIDTH-1:0]         read_value
);

  localparam int LINK_BITS = $clog2(LINKS);
  localparam int SLOTS = LINKS * 8;

  // every link's counts live in one distributed RAM behind one adder, eight slots a link; a
  // scan visits each slot every SLOTS cycles, plus one cycle for each register read, which
  // comes at most every eight cycles, so at most 74 cycles pass between two visits. Events
  // wait meanwhile in a small count per link and counter: code errors can come every cycle
  // and take 7 bits, the others come at most once a frame (18 cycles) and take 3.
  logic [WIDTH-1:0] bank [SLOTS];
  logic [6:0]       pending_errors [LINKS];
  logic [2:0]       pending [LINKS][COUNTERS];
  logic [SLOTS-1:0] turn;

  logic [LINK_BITS+2:0] slot;
  logic                 fold_valid;
  logic [LINK_BITS+2:0] fold_slot;
  logic [WIDTH-1:0]     fold_value;
  logic [6:0]           fold_amount;
  logic                 clearing;
  logic                 read_turn;
  logic                 read_waiting;
  logic [LINK_BITS+2:0] read_address;
  logic [LINK_BITS+2:0] port_address;
  logic [WIDTH-1:0]     port_data;
  logic                 advance;

  assign read_turn = (read_request || read_waiting) && !clearing;
  assign advance = !read_turn;
  assign read_address = {read_link, read_select};
  assign port_address = read_turn ? read_address : slot;
  assign port_data = bank[port_address];

  always_ff @(posedge clock) begin
    if (clearing)
      bank[slot] <= '0;
    else if (fold_valid)
      bank[fold_slot] <= fold_value + WIDTH'(fold_amount);
  end

  // the pending count of the slot in turn, picked by a one-hot ring
  logic [6:0] picked;

  always_comb begin
    picked = '0;
    for (int l = 0; l < LINKS; l++)
      for (int c = 0; c < COUNTERS; c++)
        if (turn[l * 8 + c])
          picked = picked | ((c == ERROR_COUNTER) ? pending_errors[l] : 7'(pending[l][c]));
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      clearing <= 1'b1;
      slot <= '0;
      turn <= SLOTS'(1);
      fold_valid <= 1'b0;
      read_waiting <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= 1'b0;
      fold_valid <= 1'b0;

      // a register read takes the RAM's read port for a cycle and holds the scan
      if (read_turn) begin
        read_value <= port_data;
        read_valid <= 1'b1;
        read_waiting <= 1'b0;
      end else begin
        if (read_request)
          read_waiting <= 1'b1;
        slot <= slot + 1'b1;
        turn <= {turn[SLOTS-2:0], turn[SLOTS-1]};
        if (clearing && slot == (LINK_BITS + 3)'(SLOTS - 1))
          clearing <= 1'b0;
        fold_valid <= !clearing && slot[2:0] != 3'd7;
        fold_slot <= slot;
        fold_value <= port_data;
        fold_amount <= picked;
      end
    end
  end

  // a count starts again from the event of the cycle in which it is folded
  always_ff @(posedge clock) begin
    for (int l = 0; l < LINKS; l++) begin
      for (int c = 0; c < COUNTERS; c++) begin
        if (c == ERROR_COUNTER) begin
          if (reset)
            pending_errors[l] <= '0;
          else if (turn[l * 8 + c] && advance)
            pending_errors[l] <= 7'(events[l][c]);
          else
            pending_errors[l] <= pending_errors[l] + 7'(events[l][c]);
        end else begin
          if (reset)
            pending[l][c] <= '0;
          else if (turn[l * 8 + c] && advance)
            pending[l][c] <= 3'(events[l][c]);
          else
            pending[l][c] <= pending[l][c] + 3'(events[l][c]);
        end
      end
    end
  end

endmodule

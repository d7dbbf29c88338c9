module link_counters #(
  parameter int LINKS = 8,
  parameter int COUNTERS = 7,
  parameter int WIDTH = 32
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

  localparam int COLUMNS = 4;
  localparam int ROWS = LINKS * 2;
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int PENDING_BITS = 5;

  // a row holds four counters of one link, counters 0 to 3 or 4 to 6, and the sweep folds one
  // row per cycle through four adders, so every counter is visited exactly every 16 cycles.
  // Events wait meanwhile in a count per link and counter, as wide as 16 cycles need: code
  // errors come at most one a cycle, CRC errors one a character (2.5 cycles), losses two at most
  // (a rejoin, a whole frame, lies between two), and the others at most one a frame (18 cycles).
  function automatic int pending_width(input int counter);
    case (counter)
      0:       return 3;
      1:       return 5;
      4:       return 2;
      default: return 1;
    endcase
  endfunction

  logic [COLUMNS*WIDTH-1:0] bank [ROWS];
  logic [PENDING_BITS-1:0]  pending [LINKS][COUNTERS];
  logic [ROWS-1:0]          turn;
  logic [ROW_BITS-1:0]      row;
  logic                     clearing;

  // the pending counts of the row in turn, picked by the one-hot ring
  logic [COLUMNS-1:0][PENDING_BITS-1:0] picked;

  always_comb begin
    for (int k = 0; k < COLUMNS; k++) begin
      picked[k] = '0;
      for (int l = 0; l < LINKS; l++)
        for (int h = 0; h < 2; h++)
          if (h * COLUMNS + k < COUNTERS)
            picked[k] = picked[k] | ({PENDING_BITS{turn[l * 2 + h]}} & pending[l][h * COLUMNS + k]);
    end
  end

  // a count starts again from the event of the cycle in which it is picked
  always_ff @(posedge clock) begin
    for (int l = 0; l < LINKS; l++) begin
      for (int c = 0; c < COUNTERS; c++) begin
        logic [PENDING_BITS-1:0] count;
        count = turn[l * 2 + c / COLUMNS] ? '0 : pending[l][c];
        count = count + PENDING_BITS'(events[l][c]);
        if (reset)
          pending[l][c] <= '0;
        else
          pending[l][c] <= count & PENDING_BITS'((1 << pending_width(c)) - 1);
      end
    end
  end

  // sweep: read a row and its pending counts, then add and write back; the row is read again
  // only 16 cycles later. The first sweep after a reset writes zeros plus the counts.
  logic                     fold_valid;
  logic [ROW_BITS-1:0]      fold_row;
  logic [COLUMNS*WIDTH-1:0] fold_data;
  logic [COLUMNS-1:0][PENDING_BITS-1:0] fold_amount;
  logic [COLUMNS*WIDTH-1:0] sums;

  always_ff @(posedge clock) begin
    if (reset) begin
      row <= '0;
      turn <= ROWS'(1);
      clearing <= 1'b1;
      fold_valid <= 1'b0;
    end else begin
      row <= row + 1'b1;
      turn <= {turn[ROWS-2:0], turn[ROWS-1]};
      if (row == ROW_BITS'(ROWS - 1))
        clearing <= 1'b0;
      fold_valid <= 1'b1;
    end
    fold_row <= row;
    fold_data <= clearing ? '0 : bank[row];
    fold_amount <= picked;
  end

  always_comb
    for (int k = 0; k < COLUMNS; k++)
      sums[k * WIDTH +: WIDTH] = fold_data[k * WIDTH +: WIDTH] + WIDTH'(fold_amount[k]);

  always_ff @(posedge clock)
    if (fold_valid)
      bank[fold_row] <= sums;

  // a register read waits for its row and takes the sum as it is written
  logic                     waiting;
  logic [ROW_BITS-1:0]      wanted_row;
  logic [1:0]               wanted_column;

  always_ff @(posedge clock) begin
    read_valid <= 1'b0;
    if (reset) begin
      waiting <= 1'b0;
    end else begin
      if (read_request) begin
        waiting <= 1'b1;
        wanted_row <= {read_link, read_select[2]};
        wanted_column <= read_select[1:0];
      end else if (waiting && fold_valid && fold_row == wanted_row) begin
        waiting <= 1'b0;
        read_valid <= 1'b1;
        read_value <= sums[wanted_column * WIDTH +: WIDTH];
      end
    end
  end

endmodule

module link_counters #(
  parameter int COUNTERS = 7,
  parameter int WIDTH = 32
) (
  input  logic                clock,
  input  logic                reset,
  input  logic [COUNTERS-1:0] events,
  input  logic [2:0]          read_select,
  input  logic                read_request,
  output logic                read_valid,
  output logic [WIDTH-1:0]    read_value
);

  // counts live in LUT RAM behind one adder; each event waits in a pending count until a
  // round-robin pick reaches its counter, at most COUNTERS cycles later, and three bits hold
  // the most events one counter can take in that time
  logic [WIDTH-1:0] bank [8];
  logic [2:0]       pending [COUNTERS];
  logic [COUNTERS-1:0] events_held;
  logic [2:0]       pick;
  logic             pick_valid;
  logic             update_valid;
  logic [2:0]       update_amount;
  logic [2:0]       address;
  logic [WIDTH-1:0] current;
  logic             clearing;
  logic [2:0]       clear_index;
  logic             read_waiting;
  logic             read_armed;

  // the pick is kept one-hot as well, so each pending count sees its own turn in one gate
  logic [COUNTERS-1:0] turn;
  logic [COUNTERS-1:0] serve;

  always_comb begin
    for (int i = 0; i < COUNTERS; i++)
      serve[i] = turn[i] && pending[i] != '0;
  end

  assign pick_valid = |serve;
  assign current = bank[address];

  always_ff @(posedge clock) begin
    if (clearing)
      bank[address] <= '0;
    else if (update_valid)
      bank[address] <= current + WIDTH'(update_amount);
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      clearing <= 1'b1;
      clear_index <= '0;
      address <= '0;
      pick <= '0;
      turn <= COUNTERS'(1);
      events_held <= '0;
      update_valid <= 1'b0;
      read_waiting <= 1'b0;
      read_armed <= 1'b0;
      read_valid <= 1'b0;
      for (int i = 0; i < COUNTERS; i++)
        pending[i] <= '0;
    end else begin
      read_valid <= 1'b0;
      if (clearing) begin
        clear_index <= clear_index + 1'b1;
        if (clear_index == 3'(COUNTERS - 1))
          clearing <= 1'b0;
      end

      // the bank address is registered with the pick
      update_valid <= !clearing && pick_valid;
      update_amount <= pending[pick];
      if (clearing)
        address <= (clear_index == 3'(COUNTERS - 1)) ? pick : clear_index + 1'b1;
      else
        address <= pick_valid ? pick : read_select;
      pick <= (pick == 3'(COUNTERS - 1)) ? '0 : pick + 1'b1;
      turn <= {turn[COUNTERS-2:0], turn[COUNTERS-1]};
      events_held <= events;
      for (int i = 0; i < COUNTERS; i++) begin
        if (!clearing && serve[i])
          pending[i] <= events_held[i] ? 3'd1 : 3'd0;
        else if (events_held[i] && pending[i] != 3'd7)
          pending[i] <= pending[i] + 1'b1;
      end

      // a read takes a cycle in which nothing is picked: the address is loaded, then the value
      if (read_request)
        read_waiting <= 1'b1;
      read_armed <= (read_request || read_waiting) && !read_armed && !clearing && !pick_valid;
      if (read_armed) begin
        read_value <= current;
        read_valid <= 1'b1;
        read_waiting <= 1'b0;
      end
    end
  end

endmodule

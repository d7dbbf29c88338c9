module merge_node
  import pet_pkg::*, merge_pkg::*;
#(
  parameter int DEPTH = 2,
  // a first-level node tells its lanes of a pop from a register and masks the taken head
  // meanwhile
  parameter bit FIRST_LEVEL = 1'b0
) (
  input  logic       clock,
  input  logic       reset,

  input  logic       a_valid,
  input  tree_item_t a_item,
  input  view_t      a_view,
  output logic       a_pop,

  input  logic       b_valid,
  input  tree_item_t b_item,
  input  view_t      b_view,
  output logic       b_pop,

  output logic       out_valid,
  output tree_item_t out_item,
  output view_t      out_view,
  input  logic       out_pop,

  output logic       push,
  output tree_item_t push_item
);

  tree_item_t buffer [DEPTH];
  logic [1:0] count;
  logic       a_first;
  view_t      older;
  logic       take_a;
  logic       take_b;
  logic       taken_a;
  logic       taken_b;

  // one compare decides both the pop and the bound: the older view is either a head to
  // take or the watermark that holds the other input; a taken head keeps its view, which
  // is still a bound on what its input sends next
  assign a_first = view_older(a_view, b_view);
  assign older = a_first ? a_view : b_view;
  assign push = count != 2'(DEPTH) && (a_first ? a_valid && !taken_a : b_valid && !taken_b);
  assign take_a = push && a_first;
  assign take_b = push && !a_first;
  assign push_item = a_first ? a_item : b_item;

  if (FIRST_LEVEL) begin : first_level
    always_ff @(posedge clock) begin
      taken_a <= take_a && !reset;
      taken_b <= take_b && !reset;
    end
    assign a_pop = taken_a;
    assign b_pop = taken_b;
  end else begin : upper_level
    assign taken_a = 1'b0;
    assign taken_b = 1'b0;
    assign a_pop = take_a;
    assign b_pop = take_b;
  end

  assign out_valid = count != 2'd0;
  assign out_item = buffer[0];

  // the view for the parent is kept in a register: the next head's key, else the older
  // input's view, which is the key of a pushed item as well
  if (DEPTH == 1) begin : single
    // the entry takes the chosen input whenever it is empty, so the enable of its item
    // bits does not wait for the compare
    always_ff @(posedge clock) begin
      if (count == 2'd0)
        buffer[0] <= push_item;
      if (push)
        count <= 2'd1;
      else if (out_pop)
        count <= 2'd0;
      out_view <= out_valid && !out_pop ? item_view(buffer[0]) : older;
      if (reset) begin
        count <= 2'd0;
        out_view <= '{empty: 1'b1, default: '0};
      end
    end
  end else begin : double
    // two entries in a ring: the free entry takes the chosen input every cycle, and a pop
    // moves the read side only, so the item bits are enabled by the count alone
    logic read_side;
    logic write_side;
    tree_item_t ring [2];

    assign buffer[0] = ring[read_side];
    assign buffer[1] = ring[!read_side];
    assign write_side = read_side ^ count[0];

    always_ff @(posedge clock) begin
      if (count != 2'd2)
        ring[write_side] <= push_item;
      if (out_pop)
        read_side <= !read_side;
      count <= count + 2'(push) - 2'(out_pop);
      if (out_pop)
        out_view <= count == 2'd2 ? item_view(buffer[1]) : older;
      else
        out_view <= count != 2'd0 ? item_view(buffer[0]) : older;
      if (reset) begin
        count <= 2'd0;
        read_side <= 1'b0;
        out_view <= '{empty: 1'b1, default: '0};
      end
    end
  end

endmodule

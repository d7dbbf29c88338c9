module merge_node
  import pet_pkg::*, merge_pkg::*;
#(
  parameter int DEPTH = 2,
  // a first-level node tells its lanes of a pop from a register and masks the taken head
  // meanwhile
  parameter bit FIRST_LEVEL = 1'b0,
  // a one-item node may take an item in the cycle its own leaves, where out_pop comes
  // early enough in the cycle
  parameter bit REFILL = 1'b0
) (
  input  logic       clock,
  input  logic       reset,

  input  logic       a_valid,
  input  logic       a_empty,
  input  tree_item_t a_item,
  output logic       a_pop,

  input  logic       b_valid,
  input  logic       b_empty,
  input  tree_item_t b_item,
  output logic       b_pop,

  output logic       out_valid,
  output logic       out_empty,
  output tree_item_t out_item,
  input  logic       out_pop,

  output logic       push,
  output tree_item_t push_item
);

  // An input's view is the key of its item register, which holds its head or, with no
  // head, the bound it last handed up; empty marks an input with no lane in the tree.
  // One compare picks the input to take and the bound to pass on, so the chosen item
  // register is loaded with push_item even when nothing is pushed.
  logic a_first;
  logic taken_a;
  logic taken_b;
  logic older_empty;

  assign a_first = !a_empty && (b_empty || key_older(a_item.stamp, a_item.module_id,
                                                     b_item.stamp, b_item.module_id));
  assign older_empty = a_empty && b_empty;
  assign push_item = a_first ? a_item : b_item;

  if (FIRST_LEVEL) begin : first_level
    always_ff @(posedge clock) begin
      taken_a <= push && a_first && !reset;
      taken_b <= push && !a_first && !reset;
    end
    assign a_pop = taken_a;
    assign b_pop = taken_b;
  end else begin : upper_level
    assign taken_a = 1'b0;
    assign taken_b = 1'b0;
    assign a_pop = push && a_first;
    assign b_pop = push && !a_first;
  end

  if (DEPTH == 1) begin : single
    logic full;

    assign push = (!full || (REFILL && out_pop)) && (a_first ? a_valid && !taken_a : b_valid && !taken_b);
    assign out_valid = full;

    always_ff @(posedge clock) begin
      if (!full || out_pop)
        out_item <= push_item;
      if (push)
        full <= 1'b1;
      else if (out_pop)
        full <= 1'b0;
      out_empty <= !push && (!full || out_pop) && older_empty;
      if (reset) begin
        full <= 1'b0;
        out_empty <= 1'b1;
      end
    end
  end else begin : double
    // the head register is the view; a second register takes a push behind it
    logic [1:0] count;
    tree_item_t behind;
    logic       drained;

    assign push = count != 2'd2 && (a_first ? a_valid && !taken_a : b_valid && !taken_b);
    assign out_valid = count != 2'd0;
    assign drained = !push && (count == 2'd0 || (count == 2'd1 && out_pop));

    always_ff @(posedge clock) begin
      if (count == 2'd0 || out_pop)
        out_item <= count == 2'd2 ? behind : push_item;
      if (count != 2'd2)
        behind <= push_item;
      count <= count + 2'(push) - 2'(out_pop);
      out_empty <= drained && older_empty;
      if (reset) begin
        count <= 2'd0;
        out_empty <= 1'b1;
      end
    end
  end

endmodule

package merge_pkg;
  import pet_pkg::*;

  // payload: crystal and energy of a single, epoch of a marker
  typedef struct packed {
    item_kind_e  kind;
    logic [3:0]  module_id;
    logic [31:0] stamp;
    logic [23:0] payload;
  } tree_item_t;

  // lower bound on the next key an input can deliver; empty is an input out of the tree
  typedef struct packed {
    logic        empty;
    logic [31:0] stamp;
    logic [3:0]  module_id;
  } view_t;

  typedef enum logic [1:0] {
    EVENT_LEAVE    = 2'd0,
    EVENT_JOIN     = 2'd1,
    EVENT_COMPLETE = 2'd2,
    EVENT_FLUSH    = 2'd3
  } event_type_e;

  // key order with a single 36-bit subtraction: exact while the two times differ by less
  // than 2^31, which the front and the lag limit guarantee
  function automatic logic key_older(input logic [31:0] stamp_a, input logic [3:0] module_a,
                                     input logic [31:0] stamp_b, input logic [3:0] module_b);
    logic [35:0] difference;
    difference = {stamp_a, module_a} - {stamp_b, module_b};
    return difference[35];
  endfunction

  function automatic logic view_older(input view_t a, input view_t b);
    if (a.empty)
      return 1'b0;
    if (b.empty)
      return 1'b1;
    return key_older(a.stamp, a.module_id, b.stamp, b.module_id);
  endfunction

  function automatic view_t item_view(input tree_item_t item);
    return '{empty: 1'b0, stamp: item.stamp, module_id: item.module_id};
  endfunction

endpackage

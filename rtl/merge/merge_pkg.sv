package merge_pkg;
  import pet_pkg::*;

  // payload: crystal and energy of a single, epoch of a marker; rejoining marks the
  // items of a lane that has not yet completed its rejoin, first its join marker
  typedef struct packed {
    logic        rejoining;
    logic        first;
    item_kind_e  kind;
    logic [3:0]  module_id;
    logic [31:0] stamp;
    logic [23:0] payload;
  } tree_item_t;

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

endpackage

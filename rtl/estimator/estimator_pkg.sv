package estimator_pkg;

  // a flush of the merge starts a new generation; at most two coexist
  typedef struct packed {
    logic        generation;
    logic [31:0] stamp;
    logic [3:0]  module_id;
  } key_t;

  typedef struct packed {
    logic        generation;
    logic [31:0] stamp;
    logic [3:0]  module_id;
    logic [5:0]  block;
    logic        parity;
    logic        late;
  } delayed_t;

  typedef struct packed {
    logic        generation;
    logic [31:0] stamp;
    logic [3:0]  module_id;
    logic [5:0]  block;
    logic        parity;
    logic        late;
    logic [31:0] cover_end;
  } windowed_t;

  typedef struct packed {
    logic       fence;
    logic       parity;
    logic       clear;
    logic [1:0] count;
    logic       empty;
    logic [3:0] opener_module;
    logic [5:0] opener_block;
    logic [3:0] delayed_module;
    logic [5:0] delayed_block;
    logic [2:0] nfov;
  } outcome_t;

  localparam int AGE_LIMIT_LOG2 = 23;

  function automatic key_t key_of(input logic generation, input logic [31:0] stamp,
                                  input logic [3:0] module_id);
    key_t key;
    key.generation = generation;
    key.stamp = stamp;
    key.module_id = module_id;
    return key;
  endfunction

  function automatic logic time_before(input logic [31:0] time_a, input logic [31:0] time_b);
    logic [31:0] difference;
    difference = time_a - time_b;
    return difference[31];
  endfunction

  // key order in one carry chain; it differs from pet_pkg::key_before only for stamps exactly
  // 2^31 apart, which never meet in one compare
  function automatic logic key_precedes(input logic [31:0] time_a, input logic [3:0] module_a,
                                        input logic [31:0] time_b, input logic [3:0] module_b);
    logic [35:0] difference;
    difference = {time_a, module_a} - {time_b, module_b};
    return difference[35];
  endfunction

  // generation-aware key order; the generation that differs from current is the older one
  function automatic logic earlier(input key_t a, input key_t b, input logic current);
    if (a.generation != b.generation)
      return a.generation != current;
    return key_precedes(a.stamp, a.module_id, b.stamp, b.module_id);
  endfunction

endpackage

module merge
  import pet_pkg::*, merge_pkg::*;
#(
  parameter int LANES = MODULES,
  // a rejoining lane compares with the front only once every key that entered before it
  // joined has reached the front, which takes up to LANES / 2 + 3 cycles; two to spare
  parameter int GUARD = LANES / 2 + 5
) (
  input  logic                      clock,
  input  logic                      reset,
  input  logic                      board_reset,
  input  frame_bus_t                frame_bus,

  input  logic [LANES-1:0]          item_valid,
  output logic [LANES-1:0]          item_ready,
  input  lane_item_t                item [LANES],

  input  logic [LANES-1:0]          rx_valid,
  input  logic [31:0]               rx_newest [LANES],

  output logic                      merged_valid,
  input  logic                      merged_ready,
  output merged_item_t              merged,
  output logic                      merged_flush,

  output logic [LANES-1:0]          lane_in_merge,
  output logic                      frame_closed,

  input  logic                      reg_valid,
  input  logic                      reg_write,
  input  logic [REG_ADDR_BITS-1:0]  reg_address,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ready,
  output logic [31:0]               reg_rdata
);

  localparam int ENTRIES = LANES / 2;

  // heap-numbered tree: node n takes 2n and 2n+1, lane l sits at LANES + l, the root is 1
  logic       valid [2*LANES];
  tree_item_t node_item [2*LANES];
  view_t      view [2*LANES];
  logic       pop [2*LANES];
  logic       push [LANES];
  tree_item_t push_item [LANES];

  logic        front_valid;
  logic [31:0] front_stamp;
  logic [3:0]  front_module;
  logic        front_busy;
  logic        boundary_valid;
  logic [23:0] boundary_coarse;
  logic [18:0] lag_limit;
  logic        events_idle;
  logic        unset;

  logic [LANES-1:0] late;
  logic [LANES-1:0] live;
  logic [LANES-1:0] in_tree;
  logic [LANES-1:0] seed_request;
  logic [LANES-1:0] seed_grant;
  logic [LANES-1:0] joining;
  logic [LANES-1:0] event_valid;
  event_type_e      event_type [LANES];
  logic [LANES-1:0] event_seed;
  logic [1:0]       event_cause [LANES];
  logic [31:0]      event_stamp [LANES];
  logic [LANES-1:0] event_before;
  logic [LANES-1:0] event_taken;
  logic [LANES-1:0] late_drop;
  logic [LANES-1:0] late_drop_next;
  logic [LANES-1:0] dead_drop;

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : lanes
    merge_lane #(.MODULE_ID(4'(l)), .GUARD(GUARD)) lane (
      .clock, .reset,
      .in_valid(item_valid[l]), .in_ready(item_ready[l]), .in_item(item[l]),
      .late(late[l]),
      .front_valid(front_valid && !unset), .front_stamp, .front_module,
      .boundary_valid, .boundary_coarse,
      .seed_allowed(events_idle),
      .seed_request(seed_request[l]), .seed_grant(seed_grant[l]),
      .head_valid(valid[LANES + l]), .head_item(node_item[LANES + l]), .head_view(view[LANES + l]),
      .head_pop(pop[LANES + l]),
      .in_tree(in_tree[l]), .live(live[l]), .joining(joining[l]),
      .event_valid(event_valid[l]), .event_type(event_type[l]), .event_seed(event_seed[l]),
      .event_cause(event_cause[l]), .event_stamp(event_stamp[l]), .event_before(event_before[l]),
      .event_taken(event_taken[l]),
      .late_drop(late_drop[l]), .late_drop_next(late_drop_next[l]), .dead_drop(dead_drop[l])
    );
  end

  assign lane_in_merge = in_tree;

  // tree: the two lower levels carry at most a quarter of the rate and hold one item; the
  // first level tells its lanes of a pop a cycle late, which a lane at 5 M items/s allows
  for (genvar n = 1; n < LANES; n++) begin : nodes
    merge_node #(.DEPTH(n < LANES / 4 ? 2 : 1), .FIRST_LEVEL(n >= LANES / 2)) node (
      .clock, .reset,
      .a_valid(valid[2*n]), .a_item(node_item[2*n]), .a_view(view[2*n]), .a_pop(pop[2*n]),
      .b_valid(valid[2*n+1]), .b_item(node_item[2*n+1]), .b_view(view[2*n+1]), .b_pop(pop[2*n+1]),
      .out_valid(valid[n]), .out_item(node_item[n]), .out_view(view[n]), .out_pop(pop[n]),
      .push(push[n]), .push_item(push_item[n])
    );
  end

  // front over the keys that enter the first level
  logic [ENTRIES-1:0] entry_valid;
  view_t              entry_view [ENTRIES];
  logic               tree_empty;
  logic               seed;
  logic [3:0]         seed_module;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_valid[i] = push[ENTRIES + i];
      entry_view[i] = item_view(push_item[ENTRIES + i]);
    end
    tree_empty = 1'b1;
    for (int n = 1; n < LANES; n++)
      tree_empty = tree_empty && !valid[n];
    seed = (seed_grant & seed_request) != '0;
  end

  // the seed grant is registered; a lane that joined meanwhile ignores it, because the
  // front is valid by then
  always_ff @(posedge clock)
    seed_grant <= reset ? '0 : seed_request & (~seed_request + 1'b1);

  // with no lane in the tree and the tree drained the front is unset; unset any earlier,
  // a lane could seed it behind items still in the tree. The decision is registered, and
  // no lane joins in the cycle it takes effect.
  always_ff @(posedge clock)
    unset <= !reset && !unset && front_valid && in_tree == '0 && joining == '0 && tree_empty && !front_busy;

  // the seed's value is taken in the cycle of the grant and reaches the front two cycles
  // later, long before anything compares with it
  localparam int GROUPS = LANES / 4;
  logic        seed_step;
  logic        seed_taken;
  logic [55:0] seed_group [GROUPS];
  logic [55:0] seed_value;
  logic [31:0] seed_stamp_held;
  logic [23:0] seed_epoch_held;
  logic [3:0]  seed_module_held;

  always_ff @(posedge clock) begin
    seed_step <= seed && !reset;
    seed_taken <= seed_step && !reset;
    for (int g = 0; g < GROUPS; g++) begin
      seed_group[g] <= '0;
      for (int l = 4 * g; l < 4 * g + 4; l++)
        if (seed_grant[l])
          seed_group[g] <= {node_item[LANES + l].payload, node_item[LANES + l].stamp};
    end
    if (seed)
      seed_module_held <= seed_module;
    if (seed_step)
      {seed_epoch_held, seed_stamp_held} <= seed_value;
  end

  always_comb begin
    seed_value = '0;
    for (int g = 0; g < GROUPS; g++)
      seed_value = seed_value | seed_group[g];
    seed_module = '0;
    for (int l = 0; l < LANES; l++)
      if (seed_grant[l])
        seed_module = 4'(l);
  end

  merge_front #(.ENTRIES(ENTRIES)) front (
    .clock, .reset,
    .entry_valid, .entry_view,
    .seed, .seed_taken, .seed_stamp(seed_stamp_held), .seed_module(seed_module_held),
    .unset,
    .front_valid, .front_stamp, .front_module, .busy(front_busy)
  );

  merge_lag #(.LANES(LANES)) lag (
    .clock, .reset,
    .rx_valid, .rx_newest, .live, .lag_limit,
    .late
  );

  // root output, with the coarse time of the newest marker that has left the root
  logic        out_accept;
  tree_item_t  root;
  logic        epoch_valid;
  logic [23:0] epoch_hi;
  logic [23:0] epoch_lo;
  logic [23:0] root_hi;
  logic        flush_next;
  logic [31:0] last_stamp;

  assign root = node_item[1];
  assign out_accept = !merged_valid || merged_ready;
  assign pop[1] = valid[1] && out_accept;
  assign root_hi = root.kind == ITEM_MARKER ? root.payload
                 : epoch_hi + 24'(root.stamp[31:8] < epoch_lo);

  always_ff @(posedge clock) begin
    if (out_accept) begin
      merged_valid <= valid[1];
      merged_flush <= flush_next;
      merged.single <= root.kind == ITEM_SINGLE;
      merged.module_id <= root.module_id;
      merged.stamp <= root.stamp;
      merged.crystal <= root.kind == ITEM_SINGLE ? root.payload[20:10] : 11'd0;
      merged.energy <= root.kind == ITEM_SINGLE ? root.payload[9:0] : 10'd0;
      merged.coarse_hi <= root_hi;
    end
    if (pop[1]) begin
      flush_next <= 1'b0;
      last_stamp <= root.stamp;
    end

    // the tree is empty at a seed: its marker is the first item out and the reference
    // until it leaves the root
    if (seed)
      flush_next <= 1'b1;
    if (seed_taken) begin
      epoch_valid <= 1'b1;
      epoch_hi <= seed_epoch_held;
      epoch_lo <= seed_stamp_held[31:8];
    end else if (pop[1] && root.kind == ITEM_MARKER) begin
      epoch_valid <= 1'b1;
      epoch_hi <= root.payload;
      epoch_lo <= root.stamp[31:8];
    end
    if (reset) begin
      merged_valid <= 1'b0;
      flush_next <= 1'b0;
      epoch_valid <= 1'b0;
    end
  end

  merge_books #(.LANES(LANES)) books (
    .clock, .reset, .board_reset, .frame_bus,
    .event_valid, .event_type, .event_seed, .event_cause, .event_stamp, .event_before,
    .event_taken,
    .flush_request(unset), .flush_stamp(last_stamp), .idle(events_idle),
    .reference_valid(epoch_valid), .reference_hi(epoch_hi), .reference_lo(epoch_lo),
    .out_fire(merged_valid && merged_ready), .out_stamp(merged.stamp), .out_hi(merged.coarse_hi),
    .late_drop, .late_drop_next, .dead_drop,
    .lane_live(live), .front_valid,
    .boundary_valid, .boundary_coarse_low(boundary_coarse), .lag_limit, .frame_closed,
    .reg_valid, .reg_write, .reg_address, .reg_wdata, .reg_ready, .reg_rdata
  );

endmodule

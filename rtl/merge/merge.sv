module merge
  import pet_pkg::*, merge_pkg::*;
#(
  parameter int LANES = MODULES
) (
  input  logic                      clock,
  input  logic                      reset,
  input  logic [LANES-1:0]          lane_reset,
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
  output logic [LANES-1:0]          link_in_merge,
  output logic                      frame_closed,
  output logic                      error_event,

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
  logic       empty [2*LANES];
  tree_item_t node_item [2*LANES];
  logic       pop [2*LANES];
  logic       push [LANES];
  tree_item_t push_item [LANES];

  logic        front_valid;
  logic        boundary_valid;
  logic [31:0] boundary;
  logic        late_hold;
  logic [18:0] lag_limit;
  logic        events_idle;
  logic        unset;

  logic [LANES-1:0] late;
  logic [LANES-1:0] cut_request;
  logic [LANES-1:0] live;
  logic [LANES-1:0] in_tree;
  logic [LANES-1:0] seed_request;
  logic [LANES-1:0] seed_grant;
  logic [LANES-1:0] trailing;
  logic [LANES-1:0] joining;
  logic [LANES-1:0] rejoin_lost;
  logic [LANES-1:0] complete;
  logic             marker_pending [LANES];
  logic [LANES-1:0] event_valid;
  logic [2:0]       event_code [LANES];
  logic [31:0]      event_stamp [LANES];
  logic [LANES-1:0] event_taken;
  logic [LANES-1:0] dead_drop;

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : lanes
    merge_lane #(.MODULE_ID(4'(l))) lane (
      .clock, .reset(lane_reset[l]),
      .in_valid(item_valid[l]), .in_ready(item_ready[l]), .in_item(item[l]),
      .late(late[l]), .cut_request(cut_request[l]),
      .front_valid(front_valid && !unset),
      .seed_allowed(events_idle),
      .seed_request(seed_request[l]), .seed_grant(seed_grant[l]), .trailing(trailing[l]),
      .complete(complete[l]),
      .marker_in_flight(marker_pending[l]),
      .head_valid(valid[LANES + l]), .head_empty(empty[LANES + l]), .head_item(node_item[LANES + l]),
      .head_pop(pop[LANES + l]),
      .in_tree(in_tree[l]), .live(live[l]), .joining(joining[l]), .rejoin_lost(rejoin_lost[l]),
      .event_valid(event_valid[l]), .event_code(event_code[l]), .event_taken(event_taken[l]),
      .dead_drop(dead_drop[l])
    );
    tree_item_t lane_head;
    assign lane_head = node_item[LANES + l];
    assign event_stamp[l] = lane_head.stamp;
  end

  assign lane_in_merge = in_tree;

  // A lost link is shown out of the merge as soon as its receiver reports the loss,
  // while the items it delivered before still drain through the tree in key order and
  // its loss item, behind them, takes the lane out.
  logic [LANES-1:0] link_valid;

  always_ff @(posedge clock)
    link_valid <= reset ? '0 : rx_valid;

  assign link_in_merge = in_tree & link_valid;

  // tree: the two lower levels carry at most a quarter of the rate and hold one item; the
  // first level tells its lanes of a pop a cycle late, which a lane at 5 M items/s allows;
  // node 1 holds one item and refills as the root register takes it
  for (genvar n = 1; n < LANES; n++) begin : nodes
    merge_node #(.DEPTH(n > 1 && n < LANES / 4 ? 2 : 1), .FIRST_LEVEL(n >= LANES / 2), .REFILL(n == 1)) node (
      .clock, .reset,
      .a_valid(valid[2*n]), .a_empty(empty[2*n]), .a_item(node_item[2*n]), .a_pop(pop[2*n]),
      .b_valid(valid[2*n+1]), .b_empty(empty[2*n+1]), .b_item(node_item[2*n+1]), .b_pop(pop[2*n+1]),
      .out_valid(valid[n]), .out_empty(empty[n]), .out_item(node_item[n]), .out_pop(pop[n]),
      .push(push[n]), .push_item(push_item[n])
    );
  end

  logic tree_empty;
  logic seed;
  logic root_valid;

  always_comb begin
    tree_empty = 1'b1;
    for (int n = 1; n < LANES; n++)
      tree_empty = tree_empty && !valid[n];
    tree_empty = tree_empty && !root_valid;

    // A grant goes to a lane that asked in the cycle before, and that lane is still out
    // with its marker at the head. Its request stands unless the lane now trails, the
    // front was set or the books left idle, so the seed is decided from those alone,
    // which keeps the request logic off this path. The testbench checks it against the
    // requests in every cycle with a grant.
    seed = (seed_grant & ~trailing) != '0 && !(front_valid && !unset) && events_idle;
  end

  // the seed grant is registered; a lane that joined meanwhile ignores it, because the
  // front is valid by then
  always_ff @(posedge clock)
    seed_grant <= reset ? '0 : seed_request & (~seed_request + 1'b1);

  // With no lane in the tree and the tree drained the merge is unset; unset any earlier,
  // a lane could seed it behind items still in the tree. The decision is registered, and
  // no lane joins in the cycle it takes effect.
  always_ff @(posedge clock) begin
    unset <= !reset && !unset && front_valid && in_tree == '0 && joining == '0 && tree_empty;
    if (seed)
      front_valid <= 1'b1;
    else if (unset)
      front_valid <= 1'b0;
    if (reset)
      front_valid <= 1'b0;
  end

  merge_lag #(.LANES(LANES)) lag (
    .clock, .reset,
    .rx_valid, .rx_newest, .in_tree, .lag_limit,
    .late, .cut_request
  );

  // The root emits in key order. A rejoining lane's item that would leave behind the
  // last key emitted is dropped, a single counted as late; its first item that does not
  // completes the rejoin. A lane's state here follows its own items through the tree:
  // the join marker starts the rejoin, and a loss before completion abandons it.
  typedef enum logic [1:0] {
    ROOT_DONE      = 2'd0,
    ROOT_REJOINING = 2'd1,
    ROOT_ABANDONED = 2'd2
  } root_state_e;

  root_state_e root_state [LANES];
  logic        abandon_pending [LANES];

  // The root register takes node 1's head together with its lane's state and its order
  // against the last key emitted, so that the pop reads only registers. Both are taken
  // as they will stand when the item is first at the root: a pop of the same lane in
  // the load cycle is passed straight on, and a loss is not, so the cycle after a
  // rejoining lane's loss a rejoining item waits while its state catches up.
  tree_item_t       head;
  tree_item_t       root;
  root_state_e      root_view;
  logic             root_behind;
  logic             root_drop;
  logic             root_completes;
  logic [LANES-1:0] root_lane;
  logic [LANES-1:0] lost;
  logic             lost_any;
  logic             root_take;
  logic             root_pop;

  logic        last_valid;
  logic [31:0] last_stamp;
  logic [3:0]  last_module;
  logic        drop;
  logic        completes;
  logic        blocked;
  logic        emit;
  logic        out_accept;
  logic        spare_valid;
  logic        complete_valid;
  logic [3:0]  complete_lane;
  logic [31:0] complete_stamp;
  logic        complete_taken;
  logic        late_step;
  logic [3:0]  late_lane;
  logic        late_side;

  assign head = node_item[1];
  assign drop = root_drop;
  assign completes = root_completes;

  // a complete waits until the books have taken the one before, and a late single waits
  // while a close moves the late banks and for a cycle after another
  assign blocked = (lost_any && root.rejoining) || (completes && complete_valid)
                || (drop && root.kind == ITEM_SINGLE && (late_hold || late_step));
  assign out_accept = !spare_valid;
  assign root_pop = root_valid && !blocked && (drop || out_accept);
  assign root_take = !root_valid || root_pop;
  assign pop[1] = valid[1] && root_take;
  assign emit = root_pop && !drop;

  // state of the head's lane once it reaches the root, and of the held item after a loss
  root_state_e head_view;
  logic        next_rejoining;
  root_state_e next_view;
  logic        head_behind_root;
  logic        head_behind_last;
  logic        next_behind;

  assign head_behind_root = key_older(head.stamp, head.module_id, root.stamp, root.module_id);
  assign head_behind_last = key_older(head.stamp, head.module_id, last_stamp, last_module);

  always_comb begin
    if (head.first && abandon_pending[head.module_id])
      head_view = ROOT_ABANDONED;
    else if (head.first)
      head_view = ROOT_REJOINING;
    else
      head_view = root_state[head.module_id];
    if (root_pop && root.rejoining && !head.first && root.module_id == head.module_id) begin
      if (completes)
        head_view = ROOT_DONE;
      else
        head_view = root_view;
    end

    if (root_take) begin
      next_rejoining = head.rejoining;
      next_view = head_view;
      next_behind = emit ? head_behind_root : last_valid && head_behind_last;
    end else begin
      next_rejoining = root.rejoining;
      next_view = root_view;
      if (lost_any && (lost & root_lane) != '0 && root_view == ROOT_REJOINING)
        next_view = ROOT_ABANDONED;
      next_behind = root_behind;
    end
    if (seed)
      next_behind = 1'b0;
  end

  always_ff @(posedge clock) begin
    if (root_take) begin
      root_valid <= valid[1];
      root <= head;
      root_lane <= LANES'(1) << head.module_id;
    end
    root_view <= next_view;
    root_behind <= next_behind;
    root_drop <= next_rejoining && (next_view == ROOT_ABANDONED || (next_view == ROOT_REJOINING && next_behind));
    root_completes <= next_rejoining && next_view == ROOT_REJOINING && !next_behind;
    lost <= rejoin_lost;
    lost_any <= rejoin_lost != '0;
    if (reset) begin
      root_valid <= 1'b0;
      lost_any <= 1'b0;
    end
  end

  logic       complete_step;
  logic [3:0] completed_lane;

  for (genvar l = 0; l < LANES; l++) begin : completes_to_lanes
    assign complete[l] = complete_step && completed_lane == 4'(l);
  end

  always_ff @(posedge clock) begin
    complete_step <= root_pop && completes;
    completed_lane <= root.module_id;
    late_step <= root_pop && drop && root.kind == ITEM_SINGLE;
    late_lane <= root.module_id;
    late_side <= boundary_valid && !key_older(root.stamp, root.module_id, boundary, 4'd0);
    if (complete_taken)
      complete_valid <= 1'b0;
    if (root_pop && completes) begin
      complete_valid <= 1'b1;
      complete_lane <= root.module_id;
      complete_stamp <= root.stamp;
    end
    if (reset) begin
      complete_valid <= 1'b0;
      complete_step <= 1'b0;
      late_step <= 1'b0;
    end
  end

  // singles dropped as late or while their lane was out
  always_ff @(posedge clock)
    error_event <= !reset && (late_step || dead_drop != '0);

  // each lane's rejoin state, moved by its marked items at the root and by its loss
  for (genvar l = 0; l < LANES; l++) begin : rejoin_states
    root_state_e next_state;
    logic        next_marker;
    logic        next_abandon;

    always_comb begin
      next_state = root_state[l];
      next_marker = marker_pending[l];
      next_abandon = abandon_pending[l];
      if (root_pop && root.rejoining && root_lane[l]) begin
        if (completes)
          next_state = ROOT_DONE;
        else
          next_state = root_view;
        if (root.first) begin
          next_marker = 1'b0;
          next_abandon = 1'b0;
        end
      end
      if (rejoin_lost[l]) begin
        if (next_marker)
          next_abandon = 1'b1;
        else if (next_state == ROOT_REJOINING)
          next_state = ROOT_ABANDONED;
      end
      if (joining[l])
        next_marker = 1'b1;
    end

    always_ff @(posedge clock) begin
      if (reset)
        root_state[l] <= ROOT_DONE;
      else
        root_state[l] <= next_state;
      marker_pending[l] <= !reset && next_marker;
      abandon_pending[l] <= !reset && next_abandon;
    end
  end

  // output, with the coarse time of the newest marker that has left the root, dropped
  // or not; a seed starts a segment whose first item out is a marker
  logic        epoch_valid;
  logic [23:0] epoch_hi;
  logic [23:0] epoch_lo;
  logic [23:0] root_hi;
  logic        flush_next;

  assign root_hi = root.kind == ITEM_MARKER ? root.payload
                 : epoch_hi + 24'(root.stamp[31:8] < epoch_lo);

  // The output holds two items, and the root sees only whether the spare is free, so
  // that the consumers' ready never reaches the pop. The spare fills only while the head
  // waits, and refills the head before the root may emit again.
  merged_item_t out_item;
  merged_item_t spare;
  logic         spare_flush;
  logic         head_load;

  always_comb begin
    out_item.single = root.kind == ITEM_SINGLE;
    out_item.module_id = root.module_id;
    out_item.stamp = root.stamp;
    out_item.crystal = root.kind == ITEM_SINGLE ? root.payload[20:10] : 11'd0;
    out_item.energy = root.kind == ITEM_SINGLE ? root.payload[9:0] : 10'd0;
    out_item.coarse_hi = root_hi;
  end
  assign head_load = !merged_valid || merged_ready;

  always_ff @(posedge clock) begin
    if (head_load) begin
      merged_valid <= spare_valid || emit;
      merged_flush <= spare_valid ? spare_flush : flush_next;
      merged <= spare_valid ? spare : out_item;
    end
    if (head_load)
      spare_valid <= 1'b0;
    else if (emit)
      spare_valid <= 1'b1;
    if (!spare_valid) begin
      spare_flush <= flush_next;
      spare <= out_item;
    end
    if (reset) begin
      merged_valid <= 1'b0;
      spare_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (emit) begin
      flush_next <= 1'b0;
      last_valid <= 1'b1;
      last_stamp <= root.stamp;
      last_module <= root.module_id;
    end
    if (root_pop && root.kind == ITEM_MARKER) begin
      epoch_valid <= 1'b1;
      epoch_hi <= root.payload;
      epoch_lo <= root.stamp[31:8];
    end
    if (seed) begin
      flush_next <= 1'b1;
      epoch_valid <= 1'b0;
      last_valid <= 1'b0;
    end
    if (reset) begin
      flush_next <= 1'b0;
      epoch_valid <= 1'b0;
      last_valid <= 1'b0;
    end
  end

  merge_books #(.LANES(LANES)) books (
    .clock, .reset, .board_reset, .frame_bus,
    .event_valid, .event_code, .event_stamp, .event_taken,
    .complete_valid, .complete_lane, .complete_stamp, .complete_taken,
    .late_step, .late_lane, .late_side, .late_hold, .dead_drop,
    .flush_request(unset), .flush_stamp(last_stamp), .idle(events_idle),
    .reference_valid(epoch_valid), .reference_hi(epoch_hi), .reference_lo(epoch_lo),
    .out_fire(merged_valid && merged_ready), .out_stamp(merged.stamp), .out_hi(merged.coarse_hi),
    .lane_live(live & link_valid), .front_valid,
    .boundary_valid, .boundary, .lag_limit, .frame_closed,
    .reg_valid, .reg_write, .reg_address, .reg_wdata, .reg_ready, .reg_rdata
  );

endmodule

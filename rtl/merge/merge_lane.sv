module merge_lane
  import pet_pkg::*, merge_pkg::*;
#(
  parameter logic [3:0] MODULE_ID = 4'd0
) (
  input  logic        clock,
  input  logic        reset,

  input  logic        in_valid,
  output logic        in_ready,
  input  lane_item_t  in_item,

  input  logic        late,
  input  logic        cut_request,
  input  logic        front_valid,
  input  logic        seed_allowed,
  output logic        seed_request,
  input  logic        seed_grant,
  output logic        trailing,
  input  logic        complete,
  input  logic        marker_in_flight,

  output logic        head_valid,
  output logic        head_empty,
  output tree_item_t  head_item,
  input  logic        head_pop,

  output logic        in_tree,
  output logic        live,
  output logic        joining,
  output logic        rejoin_lost,

  // code 0 to 3 leave with that cause, 4 join, 5 join that seeds the front, 6 leave for
  // lag at the lane's view
  output logic        event_valid,
  output logic [2:0]  event_code,
  input  logic        event_taken,

  output logic        dead_drop
);

  typedef enum logic [1:0] {
    OUT    = 2'd0,
    REJOIN = 2'd1,
    LIVE   = 2'd2
  } mode_e;

  // The head register holds only timed items, and its time stays after the head has
  // gone: it is the lane's view and the time of every lane event, so nothing is loaded
  // while an event waits for the books. A loss is acted on at the input, so it never
  // waits behind a head.
  logic        head_present;
  item_kind_e  head_kind;
  logic        head_first;
  logic [31:0] head_stamp;
  logic [20:0] head_single;
  logic [23:0] head_epoch;
  logic       tie;
  logic       repeat_marker;
  mode_e      mode;
  logic       late_cut;
  logic       cutting;

  logic event_free;
  logic loss_in;
  logic load;
  logic head_marker;
  logic drop_repeat;

  // while a late cut waits the lane takes only a loss, so that the cut comes at the
  // latest once the head has left
  assign event_free = !event_valid;
  assign in_ready = !reset && event_free && (!head_present || head_pop) && (!cutting || in_item.kind == ITEM_LOSS);
  assign loss_in = in_valid && in_ready && in_item.kind == ITEM_LOSS;
  assign load = in_valid && in_ready && in_item.kind != ITEM_LOSS;
  assign head_marker = head_present && head_kind == ITEM_MARKER;

  assign in_tree = mode != OUT;
  assign live = mode == LIVE;
  assign head_empty = mode == OUT;
  // the fields that an item's kind does not use are zero, so the payload is an OR,
  // which folds into the first tree level's select
  assign head_item = {mode == REJOIN, head_first, head_kind, MODULE_ID, head_stamp, head_epoch | {3'd0, head_single}};

  // a rejoining lane sends its items like a live one, marked, and the root drops those
  // that would leave out of key order; a late cut takes the head back from the tree
  // before it decides, so that no take is in flight, and a head of the same time as the
  // last one passed goes first. A marker of the same time as the item before it in the
  // tree promises nothing new and is dropped at the head.
  assign head_valid = mode != OUT && head_present && !repeat_marker && !(cutting && !tie);
  assign drop_repeat = mode != OUT && head_present && repeat_marker;

  // a lane cut for lag comes back only at a marker that no longer trails and is newer
  // than the item before it, and a lane joins only once the marker of its last join has
  // reached the root; a grant seeds only while the request stands, because the unset
  // flush can clear seed_allowed in the cycle between the request and its grant
  logic marker_joins;
  logic join_held;
  assign trailing = late_cut && late;
  assign marker_joins = head_marker && !trailing && !(late_cut && tie);
  assign join_held = marker_in_flight;
  assign seed_request = mode == OUT && marker_joins && event_free && !front_valid && seed_allowed;

  logic        consume;
  logic        go_out;
  logic        go_rejoin;
  logic        go_live;
  logic        cut;
  logic        raise_event;
  logic        next_join;
  logic [1:0]  next_cause;

  always_comb begin
    consume = 1'b0;
    go_out = 1'b0;
    go_rejoin = 1'b0;
    go_live = 1'b0;
    cut = 1'b0;
    raise_event = 1'b0;
    next_join = 1'b0;
    next_cause = in_item.crystal[1:0];

    if (loss_in) begin
      go_out = mode != OUT;
      raise_event = mode != OUT;
    end else if (mode != OUT) begin
      // a late cut leaves before a newer head, or at the view once the head has gone
      if (cutting && (!head_present || !tie) && !head_pop && event_free) begin
        go_out = 1'b1;
        cut = 1'b1;
        raise_event = 1'b1;
        next_cause = LOSS_LATE_LANE;
      end
    end else if (mode == OUT && head_present && event_free) begin
      if (!marker_joins) begin
        consume = 1'b1;
      end else if ((front_valid && !join_held) || (seed_grant && seed_request)) begin
        raise_event = 1'b1;
        next_join = 1'b1;
        go_rejoin = front_valid;
        go_live = !front_valid;
      end
    end
  end

  assign joining = go_rejoin;
  assign rejoin_lost = go_out && mode == REJOIN;

  always_ff @(posedge clock) begin
    if (load) begin
      head_present <= 1'b1;
      head_first <= 1'b0;
      head_kind <= in_item.kind;
      head_stamp <= in_item.stamp;
      head_single <= {in_item.crystal, in_item.energy};
      head_epoch <= in_item.epoch_hi;
      tie <= in_item.stamp == head_stamp;
      repeat_marker <= in_item.kind == ITEM_MARKER && mode != OUT && in_item.stamp == head_stamp;
    end else if (head_pop || consume || drop_repeat) begin
      head_present <= 1'b0;
    end
    // A late cut waits until the join marker has left, as for a head of the time before
    // it, because the root follows the rejoin by that marker and the lane joins again
    // only once it has arrived.
    if (go_rejoin) begin
      head_first <= 1'b1;
      tie <= 1'b1;
    end

    cutting <= in_tree && cut_request && !cut;

    if (go_out) begin
      mode <= OUT;
      late_cut <= cut;
    end else if (go_rejoin) begin
      mode <= REJOIN;
    end else if (go_live || (complete && mode == REJOIN)) begin
      mode <= LIVE;
    end

    if (event_taken)
      event_valid <= 1'b0;
    if (raise_event) begin
      event_valid <= 1'b1;
      event_code <= next_join ? {2'b10, go_live} : {cut && !head_present, next_cause};
    end

    dead_drop <= consume && head_kind == ITEM_SINGLE;

    if (reset) begin
      head_present <= 1'b0;
      mode <= OUT;
      late_cut <= 1'b0;
      cutting <= 1'b0;
      event_valid <= 1'b0;
      dead_drop <= 1'b0;
    end
  end

endmodule

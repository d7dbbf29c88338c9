module merge_lane
  import pet_pkg::*, merge_pkg::*;
#(
  parameter logic [3:0] MODULE_ID = 4'd0,
  parameter int GUARD = 12
) (
  input  logic        clock,
  input  logic        reset,

  input  logic        in_valid,
  output logic        in_ready,
  input  lane_item_t  in_item,

  input  logic        late,
  input  logic        front_valid,
  input  logic [31:0] front_stamp,
  input  logic [3:0]  front_module,
  input  logic        boundary_valid,
  input  logic [23:0] boundary_coarse,
  input  logic        seed_allowed,
  output logic        seed_request,
  input  logic        seed_grant,

  output logic        head_valid,
  output tree_item_t  head_item,
  output view_t       head_view,
  input  logic        head_pop,

  output logic        in_tree,
  output logic        live,
  output logic        joining,

  output logic        event_valid,
  output event_type_e event_type,
  output logic        event_seed,
  output logic [1:0]  event_cause,
  output logic [31:0] event_stamp,
  output logic        event_before,
  input  logic        event_taken,

  output logic        late_drop,
  output logic        late_drop_next,
  output logic        dead_drop
);

  typedef enum logic [1:0] {
    OUT    = 2'd0,
    REJOIN = 2'd1,
    LIVE   = 2'd2
  } mode_e;

  localparam int GUARD_BITS = $clog2(GUARD + 1);

  // one item deep: a lane carries at most 5 M items/s, and a head here can turn over every
  // third cycle, 30 M/s
  logic                  head_present;
  item_kind_e            head_kind;
  logic [31:0]           head_stamp;
  logic [23:0]           head_payload;
  mode_e                 mode;
  logic [GUARD_BITS-1:0] guard;
  logic [31:0]           view_stamp;
  logic [31:0]           previous_stamp;
  logic                  event_item;
  logic                  tie;
  logic                  late_cut;

  logic head_timed;
  logic head_loss;
  logic head_marker;
  logic head_single;
  logic behind_front;
  logic event_free;
  logic held;

  assign head_loss = head_present && head_kind == ITEM_LOSS;
  assign head_timed = head_present && head_kind != ITEM_LOSS;
  assign head_marker = head_present && head_kind == ITEM_MARKER;
  assign head_single = head_present && head_kind == ITEM_SINGLE;

  // the input is registered once before the head; no load into the head while an event
  // waits, so its time stays put
  logic        held_valid;
  item_kind_e  held_kind;
  logic [31:0] held_stamp;
  logic [23:0] held_payload;
  logic        load;

  assign load = held_valid && !head_present && !event_valid;

  // the compare with the front is registered: it is a cycle old, and a head is compared
  // only once it has been loaded for a cycle; the front only grows, and the guard has a
  // cycle to spare for the older front
  logic compared;
  always_ff @(posedge clock) begin
    behind_front <= key_older(head_stamp, MODULE_ID, front_stamp, front_module);
    compared <= head_present && !load;
  end

  assign event_free = !event_valid;

  // the head names the time of a join or complete until the books have taken it
  assign held = event_valid && event_type != EVENT_LEAVE;

  assign in_ready = !reset && !held_valid;
  assign in_tree = mode != OUT;
  assign live = mode == LIVE;

  assign head_valid = mode == LIVE && head_timed && !held;
  assign head_item = '{kind: head_kind, module_id: MODULE_ID, stamp: head_stamp, payload: head_payload};

  // the view is a register: a head that leaves has the time that the view already shows,
  // so only a load changes it
  assign head_view = '{empty: mode == OUT, stamp: view_stamp, module_id: MODULE_ID};

  // a cut leaves the lane after its last item that passed, and is told by that item's
  // time, so it waits for a head that is newer; items of the same time pass first
  logic cut_ready;
  assign cut_ready = head_timed && (event_item || !tie);

  // a lane cut for lag comes back only at a marker that no longer trails
  logic marker_joins;
  assign marker_joins = head_marker && !(late_cut && late);
  assign seed_request = mode == OUT && marker_joins && event_free && !front_valid && seed_allowed;

  logic        consume;
  logic        go_out;
  logic        go_rejoin;
  logic        go_live;
  logic        cut;
  logic        drop_late;
  logic        drop_dead;
  logic        raise_event;
  event_type_e next_type;
  logic [1:0]  next_cause;

  always_comb begin
    consume = 1'b0;
    go_out = 1'b0;
    go_rejoin = 1'b0;
    go_live = 1'b0;
    cut = 1'b0;
    drop_late = 1'b0;
    drop_dead = 1'b0;
    raise_event = 1'b0;
    next_type = EVENT_LEAVE;
    next_cause = 2'd0;

    unique case (mode)
      LIVE, REJOIN:
        if (late && event_free && cut_ready) begin
          go_out = 1'b1;
          cut = 1'b1;
          raise_event = 1'b1;
          next_cause = LOSS_LATE_LANE;
        end else if (head_loss && event_free) begin
          consume = 1'b1;
          go_out = 1'b1;
          raise_event = 1'b1;
          next_cause = head_payload[1:0];
        end else if (mode == REJOIN && guard == '0 && head_timed && compared && event_free) begin
          if (behind_front) begin
            consume = 1'b1;
            drop_late = head_single;
          end else begin
            go_live = 1'b1;
            raise_event = 1'b1;
            next_type = EVENT_COMPLETE;
          end
        end
      default:
        // the head stays while a leave event still needs it
        if (event_free) begin
          if (head_loss) begin
            consume = 1'b1;
          end else if (marker_joins) begin
            if (front_valid || seed_grant) begin
              raise_event = 1'b1;
              next_type = EVENT_JOIN;
              go_rejoin = front_valid;
              go_live = !front_valid;
            end
          end else if (head_timed) begin
            consume = 1'b1;
            drop_dead = head_single;
          end
        end
    endcase
  end

  assign joining = go_rejoin;

  // times for the books, from registers that hold still while an event waits: the view
  // holds the newest timed item loaded, the previous one is the last to pass while a head
  // waits; a lane that leaves before its join or complete item passed leaves just before
  // it, so the books take one off
  always_ff @(posedge clock) begin
    event_before <= event_type == EVENT_LEAVE && head_present && event_item;
    event_stamp <= event_type == EVENT_LEAVE && head_timed && !event_item ? previous_stamp : view_stamp;
  end

  always_ff @(posedge clock) begin
    if (in_valid && in_ready) begin
      held_valid <= 1'b1;
      held_kind <= in_item.kind;
      held_stamp <= in_item.stamp;
      held_payload <= in_item.kind == ITEM_SINGLE ? {3'd0, in_item.crystal, in_item.energy} : in_item.epoch_hi;
    end else if (load) begin
      held_valid <= 1'b0;
    end

    if (load) begin
      if (held_kind != ITEM_LOSS) begin
        view_stamp <= held_stamp;
        previous_stamp <= view_stamp;
        tie <= held_stamp == view_stamp;
      end
      event_item <= 1'b0;
      head_present <= 1'b1;
      head_kind <= held_kind;
      head_stamp <= held_stamp;
      head_payload <= held_payload;
    end else if (head_pop || consume) begin
      head_present <= 1'b0;
    end

    if (mode == REJOIN && guard != '0)
      guard <= guard - 1'b1;

    if (go_out) begin
      mode <= OUT;
      if (cut)
        late_cut <= 1'b1;
    end else if (go_rejoin || go_live) begin
      mode <= go_rejoin ? REJOIN : LIVE;
      if (mode == OUT) begin
        guard <= GUARD_BITS'(GUARD);
        late_cut <= 1'b0;
      end
    end

    if (event_taken)
      event_valid <= 1'b0;
    if (raise_event) begin
      event_valid <= 1'b1;
      event_type <= next_type;
      event_seed <= go_live && mode == OUT;
      event_cause <= next_cause;
      if (next_type != EVENT_LEAVE)
        event_item <= 1'b1;
    end

    late_drop <= drop_late;
    late_drop_next <= drop_late && boundary_valid && !coarse_older(head_stamp[31:8], boundary_coarse);
    dead_drop <= drop_dead;

    if (reset) begin
      held_valid <= 1'b0;
      head_present <= 1'b0;
      mode <= OUT;
      late_cut <= 1'b0;
      event_valid <= 1'b0;
      late_drop <= 1'b0;
      late_drop_next <= 1'b0;
      dead_drop <= 1'b0;
    end
  end

  // a boundary is aligned to a coarse tick, so the coarse bits decide the frame
  function automatic logic coarse_older(input logic [23:0] a, input logic [23:0] b);
    logic [23:0] difference;
    difference = a - b;
    return difference[23];
  endfunction

endmodule

`timescale 1ns/1ps

module tb_merge;
  import pet_pkg::*, merge_pkg::*;

  localparam int LANES = MODULES;
  localparam longint FINE_PER_CYCLE = 356;
  localparam int LAG_LIMIT = 64000;

  logic clock = 1'b0;
  logic reset = 1'b1;
  logic board_reset = 1'b1;
  always #5 clock = ~clock;

  frame_bus_t       frame_bus;
  logic [LANES-1:0] item_valid;
  logic [LANES-1:0] item_ready;
  lane_item_t       item [LANES];
  logic [LANES-1:0] rx_valid;
  logic [31:0]      rx_newest [LANES];
  logic             merged_valid;
  logic             merged_ready;
  merged_item_t     merged;
  logic             merged_flush;
  logic             error_event;
  logic [LANES-1:0] lane_in_merge;
  logic [LANES-1:0] link_in_merge;
  logic             frame_closed;
  logic             reg_valid = 1'b0;
  logic             reg_write = 1'b0;
  logic [19:0]      reg_address = '0;
  logic [31:0]      reg_wdata = '0;
  logic             reg_ready;
  logic [31:0]      reg_rdata;
  logic [LANES-1:0] lane_reset;

  assign lane_reset = {LANES{reset}};

  merge dut (.*);

  // random numbers
  longint unsigned rng_state;
  int unsigned     seed = 1;
  int              cycles = 120000;

  function automatic longint unsigned next_random();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return int'(next_random() % longint'(limit));
  endfunction

  // checks
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  // data time of the scanner, started close to a wrap of the 32-bit time
  longint now = 64'h0000_0000_FFC0_0000;
  int     cycle = 0;

  // one concentrator, its link and its lane fifo per lane
  typedef struct {
    bit     up;
    int     down_cycles;
    longint latency;
    longint extra;
    longint last_time;
    int     quiet;
    bit     need_marker;
    int     next_id;
    int     last_emitted_id;
    int     accepted;
    int     emitted;
    int     late;
    int     dead;
    int     before_loss;
    bit     rx_kept;
    logic [31:0] rx_shown;
  } lane_model_t;

  lane_model_t lanes [LANES];
  int          stuck_lane = -1;
  bit          streaming = 1'b0;
  int          loss_causes [3] = '{0, 1, 3};
  lane_item_t  fifo [LANES][$];
  bit          running = 1'b1;
  int          slow_lane;
  int          slowest_lane = 0;
  longint      slow_extra = 0;
  int          resets = 0;

  function automatic longint extend(input logic [31:0] stamp);
    longint candidate;
    candidate = {now[63:32], stamp};
    if (candidate - now > 64'sh8000_0000)
      candidate -= 64'h1_0000_0000;
    else if (now - candidate > 64'sh8000_0000)
      candidate += 64'h1_0000_0000;
    return candidate;
  endfunction

  function automatic lane_item_t make_item(input int lane, input item_kind_e kind, input longint t);
    lane_item_t made;
    made = '0;
    made.kind = kind;
    made.module_id = 4'(lane);
    made.stamp = kind == ITEM_LOSS ? 32'd0 : t[31:0];
    if (kind == ITEM_LOSS) begin
      made.crystal = 11'(loss_causes[random_below(3)]);
      lanes[lane].rx_kept = made.crystal[1:0] == LOSS_TIMEOUT;
    end
    if (kind == ITEM_MARKER)
      made.epoch_hi = t[55:32];
    if (kind == ITEM_SINGLE) begin
      made.crystal = 11'(lanes[lane].next_id >> 10);
      made.energy = 10'(lanes[lane].next_id);
      lanes[lane].next_id++;
    end
    return made;
  endfunction

  task automatic generate_lane(input int lane);
    longint t;
    longint latency;
    if (manual) begin
      manual_lane(lane);
      return;
    end
    latency = lanes[lane].latency + lanes[lane].extra + (lane == slow_lane ? slow_extra : 0);
    if (lanes[lane].extra > 0)
      lanes[lane].extra -= 40;
    if (!lanes[lane].up) begin
      if (--lanes[lane].down_cycles <= 0) begin
        lanes[lane].up = 1'b1;
        lanes[lane].rx_kept = 1'b0;
        lanes[lane].need_marker = 1'b1;
      end
      return;
    end
    // long outages, and short ones that rejoin right at the front, most often on the
    // slowest lanes, whose data is what the merge holds out for; the latencies come in
    // three groups, so lanes of the slowest group see each other's data within a few
    // cycles
    if (running && random_below(60000) == 0) begin
      fifo[lane].push_back(make_item(lane, ITEM_LOSS, lanes[lane].last_time));
      lanes[lane].up = 1'b0;
      lanes[lane].down_cycles = 50 + random_below(4000);
      return;
    end
    if (running && random_below(lanes[lane].latency >= lanes[slowest_lane].latency - 1000 ? 1500 : 15000) == 0) begin
      fifo[lane].push_back(make_item(lane, ITEM_LOSS, lanes[lane].last_time));
      lanes[lane].up = 1'b0;
      lanes[lane].down_cycles = 2 + random_below(30);
      return;
    end
    if (directed && lane != 2)
      return;
    if (lane == stuck_lane) begin
      if (cycle % 60 == 0)
        fifo[lane].push_back(make_item(lane, ITEM_MARKER, lanes[lane].last_time));
      return;
    end
    t = now - latency - longint'(random_below(200));
    if (t < lanes[lane].last_time)
      t = lanes[lane].last_time;
    lanes[lane].quiet++;
    if (lanes[lane].need_marker || lanes[lane].quiet >= 46) begin
      t -= 300;
      if (t < lanes[lane].last_time)
        t = lanes[lane].last_time;
      fifo[lane].push_back(make_item(lane, ITEM_MARKER, t));
      lanes[lane].need_marker = 1'b0;
      lanes[lane].quiet = 0;
      lanes[lane].last_time = t;
    end else if (((running || streaming) && random_below(22) == 0) || (directed && random_below(2) == 0)) begin
      fifo[lane].push_back(make_item(lane, random_below(4) == 0 ? ITEM_TOKEN : ITEM_SINGLE, t));
      lanes[lane].quiet = 0;
      lanes[lane].last_time = t;
    end
  endtask

  // directed traffic of the late cases: every lane at 1 M singles/s with a marker after
  // 512 ns without a frame, or one lane held in one of the modes below
  typedef enum int {MANUAL_NORMAL, MANUAL_FROZEN, MANUAL_SLOW, MANUAL_SILENT} manual_mode_e;

  bit           manual = 1'b0;
  manual_mode_e manual_mode [LANES];

  task automatic manual_lane(input int lane);
    longint t;
    if (!lanes[lane].up || manual_mode[lane] == MANUAL_SILENT)
      return;
    lanes[lane].quiet++;
    unique case (manual_mode[lane])
      // markers every 660 ns, each at the time of the one before
      MANUAL_FROZEN: if (lanes[lane].quiet >= 59) begin
        fifo[lane].push_back(make_item(lane, ITEM_MARKER, lanes[lane].last_time));
        lanes[lane].quiet = 0;
      end
      // markers every 660 ns, 12.5 ns apart in data time
      MANUAL_SLOW: if (lanes[lane].quiet >= 59) begin
        lanes[lane].last_time += 400;
        fifo[lane].push_back(make_item(lane, ITEM_MARKER, lanes[lane].last_time));
        lanes[lane].quiet = 0;
      end
      default: begin
        t = now - lanes[lane].latency - longint'(random_below(200));
        if (t < lanes[lane].last_time)
          t = lanes[lane].last_time;
        if (lanes[lane].need_marker || lanes[lane].quiet >= 46) begin
          t -= 300;
          if (t < lanes[lane].last_time)
            t = lanes[lane].last_time;
          fifo[lane].push_back(make_item(lane, ITEM_MARKER, t));
          lanes[lane].need_marker = 1'b0;
          lanes[lane].quiet = 0;
          lanes[lane].last_time = t;
        end else if (random_below(90) == 0) begin
          fifo[lane].push_back(make_item(lane, ITEM_SINGLE, t));
          lanes[lane].quiet = 0;
          lanes[lane].last_time = t;
        end
      end
    endcase
  endtask

  // every lane up, in normal mode at the given base latency, continuing from the newest
  // time any lane has sent, and every lane in the merge again
  task automatic start_directed_traffic(input longint latency);
    longint newest;
    @(negedge clock);
    manual = 1'b1;
    newest = now - latency - 20000;
    for (int l = 0; l < LANES; l++)
      if (lanes[l].last_time > newest)
        newest = lanes[l].last_time;
    for (int l = 0; l < LANES; l++) begin
      if (!lanes[l].up)
        lanes[l].need_marker = 1'b1;
      lanes[l].up = 1'b1;
      lanes[l].rx_kept = 1'b0;
      lanes[l].latency = latency + longint'(random_below(400));
      lanes[l].last_time = newest;
      manual_mode[l] = MANUAL_NORMAL;
    end
    for (int i = 0; i < 5000 && lane_in_merge != '1; i++) @(posedge clock);
    check(lane_in_merge == '1, $sformatf("directed traffic: lanes %04x in the merge", lane_in_merge));
  endtask

  // stimulus, driven away from the clock edge
  int stall = 0;
  bit configuring = 1'b1;
  bit hold_done = 1'b0;
  bit directed = 1'b0;
  int directed_cycle = 0;
  int hazard_step = 0;
  int hazard_wait = 0;
  int hazards = 0;
  bit hold_output = 1'b0;
  bit release_output = 1'b0;
  bit reset_held = 1'b0;
  int early_lane = 0;
  longint boundary_next;

  always @(negedge clock) begin
    cycle++;
    now += FINE_PER_CYCLE;

    // one lane falls behind now and then, far enough for the late-lane rule
    if (cycle % 30000 == 5000)
      slow_lane = random_below(LANES);
    if (running && cycle % 30000 >= 5000 && cycle % 30000 < 8000)
      slow_extra += 80;
    else if (slow_extra > 0)
      slow_extra = slow_extra > 80 ? slow_extra - 80 : 0;

    // every link lost at once, one relocking early with old data; every other time with
    // the output held from the cycle the last lane leaves, while the tree still holds items
    if (running && cycle % 80000 > 20000 && cycle % 80000 < 21000 && dut.in_tree == '0 && !hold_done) begin
      stall = 400;
      hold_done = 1'b1;
      lanes[early_lane].down_cycles = 3;
    end
    if (running && cycle % 40000 == 20000) begin
      for (int l = 0; l < LANES; l++)
        if (lanes[l].up) begin
          fifo[l].push_back(make_item(l, ITEM_LOSS, lanes[l].last_time));
          lanes[l].up = 1'b0;
          lanes[l].down_cycles = 400 + random_below(400);
        end
      early_lane = random_below(LANES);
      lanes[early_lane].down_cycles = cycle % 80000 == 20000 ? 2000 : 150 + random_below(150);
      lanes[early_lane].extra = 120000;
      if (cycle % 80000 != 20000)
        stall = random_below(2) * 400;
      hold_done = 1'b0;
    end

    // rejoin at the front: lane 2 alone streams, and lane 0 relocks again and again with
    // a marker just older than lane 2's newest items, which are still on their way into
    // the front
    // a rejoining lane lost in the cycle before its completing item would leave the
    // root: while lane 0's join marker is on its way the output takes an item only when
    // the root register holds the next, so that the marker arrives behind a full output;
    // there it is held until the books have taken the join, the lane takes its loss,
    // and the output is released a cycle later
    unique case (hazard_step)
      1: if (fifo[0].size() == 0 && !dut.in_tree[0] && !dut.event_valid[0] && !dut.marker_pending[0]) begin
        // just ahead of lane 2's view, so that the marker is next to leave
        lanes[0].last_time = extend(dut.node_item[LANES + 2].stamp) + 2000;
        fifo[0].push_back(make_item(0, ITEM_MARKER, lanes[0].last_time));
        lanes[0].up = 1'b1;
        lanes[0].down_cycles = 1000000;
        hazard_wait = 0;
        hazard_step = 2;
      end
      2: begin
        if (dut.root_valid && dut.root.module_id == 4'd0 && dut.root.first && dut.in_tree[0] && !dut.live[0]) begin
          hold_output = merged_valid;
          if (merged_valid && !dut.event_valid[0]) begin
            fifo[0].push_back(make_item(0, ITEM_LOSS, lanes[0].last_time));
            lanes[0].up = 1'b0;
            hazard_step = 3;
          end
        end else if (dut.valid[1] && dut.node_item[1].module_id == 4'd0 && dut.node_item[1].first) begin
          // the marker is next: a full spare is moved on first, so that the root takes the
          // marker in the cycle the spare fills again
          hold_output = !dut.spare_valid;
          release_output = dut.spare_valid;
        end else begin
          hold_output = dut.marker_pending[0] && !(merged_valid && dut.root_valid);
        end
        hazard_wait++;
        if (hazard_step == 2 && hazard_wait > 300) begin
          hold_output = 1'b0;
          fifo[0].push_back(make_item(0, ITEM_LOSS, lanes[0].last_time));
          lanes[0].up = 1'b0;
          hazard_step = 4;
        end
      end
      3: if (fifo[0].size() == 0) begin
        hold_output = 1'b0;
        hazard_step = 4;
      end
      4: hazard_step = dut.in_tree[0] ? 4 : 1;
      default: ;
    endcase

    if (directed && hazard_step == 0) begin
      directed_cycle++;
      if (directed_cycle % 200 == 100 && fifo[0].size() == 0) begin
        lanes[0].last_time = lanes[2].last_time - 1;
        fifo[0].push_back(make_item(0, ITEM_MARKER, lanes[0].last_time));
        lanes[0].up = 1'b1;
        lanes[0].down_cycles = 0;
      end else if (directed_cycle % 200 == 160 && lanes[0].up) begin
        fifo[0].push_back(make_item(0, ITEM_LOSS, lanes[0].last_time));
        lanes[0].up = 1'b0;
        lanes[0].down_cycles = 1000000;
      end
    end

    for (int l = 0; l < LANES; l++)
      if (!(directed && l == 0))
        generate_lane(l);

    // core reset in mid-traffic; the lane fifos are flushed with it
    if (running && cycle > 1000 && random_below(40000) == 0) begin
      reset = 1'b1;
      resets++;
    end else if (reset && !board_reset && !configuring && !reset_held && random_below(16) == 0) begin
      reset = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        lanes[l].accepted = 0;
        lanes[l].emitted = 0;
        lanes[l].late = 0;
        lanes[l].dead = 0;
        lanes[l].before_loss = 0;
        lanes[l].last_emitted_id = -1;
      end
    end
    if (reset)
      for (int l = 0; l < LANES; l++)
        fifo[l].delete();

    for (int l = 0; l < LANES; l++) begin
      item_valid[l] = fifo[l].size() != 0;
      item[l] = fifo[l].size() != 0 ? fifo[l][0] : '0;
      // lane 0 sends nothing after its join marker, and a link that stands still for
      // longer than the lag limit is cut, so its link reports lane 2's time meanwhile
      if ((cycle + l) % 16 == 0)
        lanes[l].rx_shown = hazard_step != 0 && l == 0 ? lanes[2].last_time[31:0] : lanes[l].last_time[31:0];
      rx_valid[l] = lanes[l].up || lanes[l].rx_kept;
      rx_newest[l] = lanes[l].rx_shown;
    end

    if (release_output) begin
      merged_ready = 1'b1;
      release_output = 1'b0;
    end else if (hold_output) begin
      merged_ready = 1'b0;
    end else if (stall > 0) begin
      stall--;
      merged_ready = 1'b0;
    end else begin
      merged_ready = random_below(10) != 0;
      if (random_below(3000) == 0)
        stall = random_below(60);
    end

    // frame boundaries ahead of every generated item
    if (cycle == 100 || (running && cycle % 25000 == 0)) begin
      boundary_next = (now + 50000) & ~64'hFF;
      frame_bus.armed = 1'b1;
      frame_bus.boundary = boundary_next[31:0];
      boundaries.push_back(boundary_next);
    end
  end

  // the lane fifo hands over on the clock edge
  always @(posedge clock) begin
    for (int l = 0; l < LANES; l++)
      if (item_valid[l] && item_ready[l]) begin
        if (fifo[l][0].kind == ITEM_SINGLE) begin
          lanes[l].accepted++;
          accepted_singles[l].push_back('{t: extend(fifo[l][0].stamp), id: {fifo[l][0].crystal, fifo[l][0].energy},
                                          epoch: resets});
        end
        if (fifo[l][0].kind == ITEM_LOSS)
          lanes[l].before_loss = lanes[l].accepted;
        void'(fifo[l].pop_front());
      end
    if (late_now && !reset)
      lanes[dut.root.module_id].late++;
    for (int l = 0; l < LANES; l++)
      if (dut.dead_drop[l]) lanes[l].dead++;
  end

  // late singles by module and extended time, seen as the lane drops them
  typedef struct {
    int     module_id;
    longint t;
  } late_record_t;

  late_record_t late_singles [$];
  logic         late_now;

  assign late_now = dut.root_pop && dut.drop && dut.root.kind == ITEM_SINGLE;


  // a frame closes only after the output has passed its boundary by the hold
  longint last_out_ext = 0;
  int     closes_seen = 0;

  localparam longint HOLD_FINE = 2048 * 256;

  always @(posedge clock)
    if (frame_closed) begin
      check(last_out_ext >= boundaries[closes_seen] + HOLD_FINE,
            $sformatf("frame %0d closed at output %016x, before %016x and the hold", closes_seen, last_out_ext,
                      boundaries[closes_seen]));
      closes_seen++;
    end

  // output checks: key order inside a segment, each single once and in lane order, epoch
  longint      emitted_times [LANES][$];
  bit          emitted_ids [LANES][int];

  typedef struct {
    longint t;
    int     id;
    int     epoch;
  } accepted_t;

  accepted_t   accepted_singles [LANES][$];
  bit          have_last = 1'b0;
  logic [31:0] last_stamp;
  logic [3:0]  last_module;
  int          singles_out = 0;
  int          flushes = 0;

  always @(posedge clock)
    if (merged_valid && merged_ready && !reset) begin
      longint ext;
      int     id;
      // nothing from before the outage may follow the flush
      if (merged_flush) begin
        have_last = 1'b0;
        flushes++;
        for (int l = 0; l < LANES; l++)
          check(lanes[l].emitted + lanes[l].late + lanes[l].dead >= lanes[l].before_loss,
                $sformatf("flush with singles of lane %0d from before its loss still in the merge", l));
      end
      if (have_last)
        check(!key_older(merged.stamp, merged.module_id, last_stamp, last_module),
              $sformatf("output %08x.%0d after %08x.%0d", merged.stamp, merged.module_id,
                        last_stamp, last_module));
      have_last = 1'b1;
      last_stamp = merged.stamp;
      last_module = merged.module_id;
      ext = extend(merged.stamp);
      last_out_ext = ext;
      check(merged.coarse_hi == ext[55:32], $sformatf("coarse_hi %06x for time %016x", merged.coarse_hi, ext));
      if (merged.single) begin
        id = {merged.crystal, merged.energy};
        check(id > lanes[merged.module_id].last_emitted_id,
              $sformatf("lane %0d single %0d after %0d", merged.module_id, id,
                        lanes[merged.module_id].last_emitted_id));
        lanes[merged.module_id].last_emitted_id = id;
        emitted_times[merged.module_id].push_back(ext);
        emitted_ids[merged.module_id][id] = 1'b1;
        lanes[merged.module_id].emitted++;
        singles_out++;
      end
    end

  // the spare fills only behind a head that waited, so a ready output never holds the root
  bit head_waited = 1'b0;

  always @(posedge clock) begin
    if (!reset)
      check(!dut.spare_valid || head_waited, "output spare full without a wait at the head");
    head_waited = merged_valid && !merged_ready;
  end

  // A single is dropped as late only if it would leave behind a key that has already
  // left the merge, the one in the output register included; a front that runs ahead of
  // the output drops more than that.
  // A lane that leaves before its rejoin completes has every single of the rejoin
  // counted as late, as the model does between a join and a leave.
  bit [LANES-1:0] rejoin_left = '0;

  always @(posedge clock) begin
    if (late_now && !reset) begin
      late_singles.push_back('{module_id: int'(dut.root.module_id), t: extend(dut.root.stamp)});
      check(rejoin_left[dut.root.module_id]
            || (dut.spare_valid ? key_older(dut.root.stamp, dut.root.module_id, dut.spare.stamp, dut.spare.module_id)
                : merged_valid ? key_older(dut.root.stamp, dut.root.module_id, merged.stamp, merged.module_id)
                : have_last && key_older(dut.root.stamp, dut.root.module_id, last_stamp, last_module)),
            $sformatf("lane %0d single at %08x dropped as late with nothing newer out", dut.root.module_id,
                      dut.root.stamp));
    end
    for (int l = 0; l < LANES; l++)
      if (dut.live[l])
        rejoin_left[l] = 1'b0;
      else if (dut.rejoin_lost[l])
        rejoin_left[l] = 1'b1;
  end

  // The root decides a cycle ahead, from the state its item's lane will have on
  // arrival. Whenever that decision is in force, and at every pop, it must equal the
  // one taken from the state and last key of the current cycle.
  int decisions = 0;

  always @(posedge clock) begin
    if (!reset && dut.root_valid && dut.root.rejoining && dut.lost_any && dut.lost[dut.root.module_id])
      hazards++;
    if (!reset && dut.root_valid && (dut.root_pop || !(dut.lost_any && dut.root.rejoining))) begin
      logic [1:0] state;
      logic       behind;
      logic       drop_now;
      logic       complete_now;
      state = dut.root.first ? (dut.abandon_pending[dut.root.module_id] ? 2'd2 : 2'd1)
                             : 2'(dut.root_state[dut.root.module_id]);
      behind = dut.last_valid && key_older(dut.root.stamp, dut.root.module_id, dut.last_stamp, dut.last_module);
      drop_now = dut.root.rejoining && (state == 2'd2 || (state == 2'd1 && behind));
      complete_now = dut.root.rejoining && state == 2'd1 && !behind;
      if (dut.root.rejoining) begin
        check(dut.drop == drop_now && dut.completes == complete_now,
              $sformatf("root lane %0d decided drop %0d complete %0d, state gives %0d %0d", dut.root.module_id,
                        dut.drop, dut.completes, drop_now, complete_now));
        decisions++;
      end else begin
        check(!dut.drop && !dut.completes, "root decision on an unmarked item");
      end
    end
  end

  // the seed is decided without the requests, which must agree
  always @(posedge clock)
    if (!reset && dut.seed_grant != '0)
      check(dut.seed == ((dut.seed_grant & dut.seed_request) != '0),
            $sformatf("seed %0d with grant %04x and requests %04x", dut.seed, dut.seed_grant, dut.seed_request));

  // loss causes: every loss that takes a lane out is logged with its cause, in order; a
  // leave still waiting in a lane when a core reset comes is lost with it
  int  expected_cause [LANES][$];
  bit  reset_before = 1'b0;

  always @(posedge clock) begin
    for (int l = 0; l < LANES; l++)
      if (item_valid[l] && item_ready[l] && fifo[l][0].kind == ITEM_LOSS && dut.in_tree[l])
        expected_cause[l].push_back(int'(fifo[l][0].crystal[1:0]));
    if (reset && !reset_before)
      for (int l = 0; l < LANES; l++)
        if (dut.event_valid[l] && !dut.event_taken[l] && dut.event_code[l][2] == 1'b0
            && dut.event_code[l][1:0] != LOSS_LATE_LANE && expected_cause[l].size() != 0)
          void'(expected_cause[l].pop_back());
    reset_before = reset;
  end

  // a lane is cut for lag only while it really trails: by its own newest time, against the
  // newest of the lanes in the merge, within what the refresh and the scan can lag behind
  localparam longint LAG_SLACK = 16000;

  // a lane whose link is down, or whose loss has not reached the merge, keeps showing the
  // time it had, as a receiver does through a timeout
  function automatic bit loss_waiting(input int l);
    foreach (fifo[l][i])
      if (fifo[l][i].kind == ITEM_LOSS)
        return 1'b1;
    return 1'b0;
  endfunction
  int cuts = 0;
  int rejoining_cuts = 0;

  logic [LANES-1:0] cut_now;
  for (genvar l = 0; l < LANES; l++) begin : watch
    assign cut_now[l] = dut.lanes[l].lane.cut;
  end

  // the bound comes from the scan before, so a lane that set it may have left since
  int in_tree_seen [LANES];

  always @(posedge clock) begin
    for (int k = 0; k < LANES; k++)
      if (dut.in_tree[k])
        in_tree_seen[k] = cycle;
    for (int l = 0; l < LANES; l++)
      if (cut_now[l] && !reset && lanes[l].up && !loss_waiting(l)) begin
        longint newest;
        newest = lanes[l].last_time;
        for (int k = 0; k < LANES; k++)
          if (cycle - in_tree_seen[k] <= 2 * LANES + 4 && lanes[k].last_time > newest)
            newest = lanes[k].last_time;
        check(newest - lanes[l].last_time > LAG_LIMIT - LAG_SLACK,
              $sformatf("lane %0d cut for lag while it trails by %0d", l, newest - lanes[l].last_time));
        cuts++;
        if (!dut.live[l])
          rejoining_cuts++;
      end
  end

  // register bus
  task automatic bus(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] answer);
    @(negedge clock);
    reg_valid = 1'b1;
    reg_write = write;
    reg_address = 20'h03000 | 20'(address);
    reg_wdata = data;
    do @(negedge clock); while (!reg_ready);
    answer = reg_rdata;
    reg_valid = 1'b0;
  endtask

  // lane events: per lane leave, join, complete in turn, except that a rejoin lost or cut for
  // lag before it completes is followed by its leave; every time near the scanner's
  typedef struct {
    event_type_e kind;
    int          lane;
    int          cause;
    longint      t;
  } event_record_t;

  event_record_t events [$];
  int            causes_seen [4] = '{0, 0, 0, 0};
  longint        boundaries [$];
  int            lane_state [LANES];

  task automatic read_events();
    logic [31:0] count;
    logic [31:0] word0;
    logic [31:0] word1;
    event_record_t record;
    bus(1'b0, 12'h002, '0, count);
    for (int i = 0; i < int'(count); i++) begin
      bus(1'b0, 12'h003, '0, word0);
      bus(1'b0, 12'h004, '0, word1);
      record.kind = event_type_e'(word0[31:30]);
      record.lane = int'(word0[29:26]);
      record.cause = int'(word0[25:24]);
      record.t = longint'({word0[23:0], word1});
      if (record.kind == EVENT_LEAVE && word0[25:24] != LOSS_LATE_LANE) begin
        if (expected_cause[record.lane].size() == 0)
          check(1'b0, $sformatf("lane %0d leaves with cause %0d, no loss expected", record.lane, word0[25:24]));
        else
          check(int'(word0[25:24]) == expected_cause[record.lane].pop_front(),
                $sformatf("lane %0d leaves with cause %0d, not its loss's", record.lane, word0[25:24]));
        causes_seen[word0[25:24]]++;
      end
      check(record.t - now < 64'sh4000_0000 && now - record.t < 64'sh4000_0000,
            $sformatf("event time %016x far from %016x", record.t, now));
      unique case (record.kind)
        EVENT_LEAVE: check(lane_state[record.lane] != 0, $sformatf("lane %0d leaves while out", record.lane));
        EVENT_JOIN: check(lane_state[record.lane] == 0, $sformatf("lane %0d joins while in", record.lane));
        EVENT_COMPLETE: check(lane_state[record.lane] == 1, $sformatf("lane %0d completes without a join",
                                                                      record.lane));
        default: ;
      endcase
      unique case (record.kind)
        EVENT_LEAVE: lane_state[record.lane] = 0;
        EVENT_JOIN: lane_state[record.lane] = 1;
        EVENT_COMPLETE: lane_state[record.lane] = 2;
        // a flush after a core reset finds lanes that never left
        default: for (int l = 0; l < LANES; l++) lane_state[l] = 0;
      endcase
      events.push_back(record);
    end
  endtask

  // dead ticks of one module inside [from, to), from the event log
  // every lane is dead from the acquisition start until its first complete
  longint acquisition_coarse;

  function automatic longint dead_ticks(input int module_id, input longint from, input longint to);
    longint total;
    longint start;
    bit     open;
    total = 0;
    open = 1'b1;
    start = acquisition_coarse;
    foreach (events[i]) begin
      longint c;
      c = events[i].t >>> 8;
      if (events[i].kind == EVENT_FLUSH) begin
        if (!open) begin
          open = 1'b1;
          start = c;
        end
      end else if (events[i].lane == module_id) begin
        if (events[i].kind == EVENT_LEAVE && !open) begin
          open = 1'b1;
          start = c;
        end else if (events[i].kind == EVENT_COMPLETE && open) begin
          total += overlap(start, c, from, to);
          open = 1'b0;
        end
      end
    end
    if (open)
      total += overlap(start, to, from, to);
    return total;
  endfunction

  function automatic longint overlap(input longint a, input longint b, input longint from, input longint to);
    longint low;
    longint high;
    low = a > from ? a : from;
    high = b < to ? b : to;
    return high > low ? high - low : 0;
  endfunction

  // frame results, read as each frame closes
  typedef struct {
    longint from;
    longint to;
    int     resets;
    longint dead [LANES];
    longint late [LANES];
  } frame_record_t;

  frame_record_t frames [$];
  int            frames_closed = 0;

  task automatic read_frame();
    frame_record_t record;
    logic [31:0]   value;
    record.from = frames_closed == 0 ? 0 : boundaries[frames_closed - 1] >>> 8;
    record.to = boundaries[frames_closed] >>> 8;
    record.resets = resets;
    for (int m = 0; m < LANES; m++) begin
      bus(1'b0, 12'h020 + 12'(m), '0, value);
      record.dead[m] = longint'(value);
      bus(1'b0, 12'h010 + 12'(m), '0, value);
      record.late[m] = longint'(value);
    end
    frames.push_back(record);
    frames_closed++;
  endtask

  bit frame_waiting = 1'b0;
  always @(posedge clock)
    if (frame_closed)
      frame_waiting = 1'b1;

  // a directed core reset reaches the merge for at least one edge, then ends at random
  task automatic core_reset();
    reset_held = 1'b1;
    reset = 1'b1;
    resets++;
    @(posedge clock);
    @(negedge clock);
    reset_held = 1'b0;
  endtask

  `include "case_seed_at_unset.svh"
  `include "case_reset_at_seed.svh"
  `include "case_join_before_seed.svh"
  `include "case_lag_frozen.svh"
  `include "case_rejoin_behind.svh"
  `include "case_lead_timeout.svh"
  `include "case_stuck_lane.svh"

  initial begin
    logic [31:0] value;
    int          total_late;
    int          reset_at_close;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("cycles=%d", cycles));
    rng_state = 64'h9E3779B97F4A7C15 ^ (longint'(seed) << 17);
    frame_bus = '0;
    slow_lane = 0;
    for (int l = 0; l < LANES; l++) begin
      lanes[l] = '{up: 1'b1, down_cycles: 0, latency: longint'(20000 * random_below(3) + random_below(400)), extra: 0,
                   last_time: 0, quiet: 0, need_marker: 1'b1, next_id: 0, last_emitted_id: -1,
                   accepted: 0, emitted: 0, late: 0, dead: 0, before_loss: 0, rx_kept: 1'b0, rx_shown: '0};
      lane_state[l] = 0;
      in_tree_seen[l] = -1000;
      if (lanes[l].latency > lanes[slowest_lane].latency)
        slowest_lane = l;
    end

    repeat (20) @(posedge clock);
    @(negedge clock);
    board_reset = 1'b0;
    acquisition_coarse = now >>> 8;
    bus(1'b1, 12'h009, acquisition_coarse[31:0], value);
    bus(1'b1, 12'h00A, 32'(acquisition_coarse[47:32]), value);
    bus(1'b0, 12'h00A, '0, value);
    check(value == {15'd0, 1'b1, acquisition_coarse[47:32]}, "acquisition start reads back");
    @(negedge clock);
    configuring = 1'b0;
    reset = 1'b0;
    bus(1'b1, 12'h000, LAG_LIMIT, value);
    bus(1'b0, 12'h000, '0, value);
    check(value == LAG_LIMIT, "lag_limit reads back");
    bus(1'b1, 12'h000, 32'd999999, value);
    bus(1'b0, 12'h000, '0, value);
    check(value == 32'd384000, "lag_limit is capped at 12 us");
    bus(1'b1, 12'h000, LAG_LIMIT, value);

    while (cycle < cycles) begin
      repeat (500) @(posedge clock);
      read_events();
      if (frame_waiting) begin
        frame_waiting = 1'b0;
        read_frame();
      end
    end

    // directed rejoins at the front, with every lane but lane 2 lost
    for (int l = 0; l < LANES; l++)
      if (l != 2 && lanes[l].up) begin
        fifo[l].push_back(make_item(l, ITEM_LOSS, lanes[l].last_time));
        lanes[l].up = 1'b0;
      end
    for (int l = 0; l < LANES; l++)
      lanes[l].down_cycles = 1000000;
    lanes[0].latency = lanes[2].latency;
    running = 1'b0;
    directed = 1'b1;
    repeat (4000) @(posedge clock);
    read_events();
    hazard_step = 1;
    repeat (3000) @(posedge clock);
    @(negedge clock);
    if (hazard_step == 2 || hazard_step == 3) begin
      hold_output = 1'b0;
      if (hazard_step == 2)
        fifo[0].push_back(make_item(0, ITEM_LOSS, lanes[0].last_time));
      lanes[0].up = 1'b0;
    end
    hazard_step = 0;
    repeat (200) @(posedge clock);
    read_events();
    check(hazards > 0, "no rejoining item at the root the cycle after its lane was lost");
    directed = 1'b0;
    for (int l = 0; l < LANES; l++)
      if (!lanes[l].up)
        lanes[l].down_cycles = 1 + random_below(100);

    // drain: every lane comes up and sends markers well ahead of its items
    repeat (6000) @(posedge clock);
    read_events();
    if (frame_waiting) begin
      frame_waiting = 1'b0;
      read_frame();
    end

    check(lane_in_merge == '1, $sformatf("lanes in the merge at the end: %04x, late %04x", lane_in_merge, dut.late));
    for (int l = 0; l < LANES; l++)
      if (!lane_in_merge[l])
        $display("lane %0d: up %0d, fifo %0d, last %016x, latency %0d", l, lanes[l].up, fifo[l].size(),
                 lanes[l].last_time, lanes[l].latency + (l == slow_lane ? slow_extra : 0));
    for (int l = 0; l < LANES; l++)
      check(lanes[l].accepted == lanes[l].emitted + lanes[l].late + lanes[l].dead,
            $sformatf("lane %0d: %0d singles in, %0d out, %0d late, %0d dead", l, lanes[l].accepted,
                      lanes[l].emitted, lanes[l].late, lanes[l].dead));
    check(singles_out > cycles / 3, $sformatf("only %0d singles out", singles_out));

    // dead time of every closed frame that no core reset touched
    reset_at_close = 0;
    foreach (frames[f]) begin
      if (frames[f].resets == reset_at_close)
        for (int m = 0; m < LANES; m++)
          begin
            longint from;
            longint late_expected;
            from = f == 0 ? -64'sd1 << 60 : frames[f].from;
            check(frames[f].dead[m] == dead_ticks(m, from, frames[f].to),
                  $sformatf("frame %0d module %0d dead %0d, events give %0d", f, m, frames[f].dead[m],
                            dead_ticks(m, from, frames[f].to)));
            late_expected = 0;
            foreach (late_singles[i])
              if (late_singles[i].module_id == m && (late_singles[i].t >>> 8) >= from
                  && (late_singles[i].t >>> 8) < frames[f].to)
                late_expected++;
            check(frames[f].late[m] == late_expected, $sformatf("frame %0d module %0d late %0d, expected %0d", f, m,
                                                                frames[f].late[m], late_expected));
          end
      reset_at_close = frames[f].resets;
    end
    // every single out lies in a live span of its lane, from a complete to a leave or flush
    for (int l = 0; l < LANES; l++) begin
      longint span_from [$];
      longint span_to [$];
      bit     open;
      span_from.delete();
      span_to.delete();
      open = 1'b0;
      foreach (events[i]) begin
        if (events[i].kind == EVENT_COMPLETE && events[i].lane == l) begin
          span_from.push_back(events[i].t);
          open = 1'b1;
        end else if (open && (events[i].kind == EVENT_FLUSH || (events[i].kind == EVENT_LEAVE
                                                              && events[i].lane == l))) begin
          span_to.push_back(events[i].t);
          open = 1'b0;
        end
      end
      if (open)
        span_to.push_back(64'sh7FFF_FFFF_FFFF_FFFF);
      // and every single of the last reset epoch inside a live span came out; a single at
      // the very leave time may also belong to the next stretch of the lane
      foreach (accepted_singles[l][i])
        if (accepted_singles[l][i].epoch == resets)
          foreach (span_from[k])
            if (accepted_singles[l][i].t >= span_from[k] && accepted_singles[l][i].t < span_to[k])
              check(emitted_ids[l].exists(accepted_singles[l][i].id),
                    $sformatf("lane %0d single at %016x inside a live span is missing", l, accepted_singles[l][i].t));
      foreach (emitted_times[l][i]) begin
        bit covered;
        covered = 1'b0;
        foreach (span_from[k])
          if (emitted_times[l][i] >= span_from[k] && emitted_times[l][i] <= span_to[k])
            covered = 1'b1;
        if (!covered)
          check(1'b0, $sformatf("lane %0d single at %016x outside the lane's live spans", l, emitted_times[l][i]));
      end
    end

    total_late = 0;
    for (int l = 0; l < LANES; l++)
      total_late += lanes[l].late;
    bus(1'b0, 12'h006, '0, value);
    check(int'(value) >= total_late, "late total register");

    begin
      int kinds [4];
      int late_singles;
      int dead_singles;
      kinds = '{0, 0, 0, 0};
      foreach (events[i]) kinds[events[i].kind]++;
      late_singles = 0;
      dead_singles = 0;
      for (int l = 0; l < LANES; l++) begin
        late_singles += lanes[l].late;
        dead_singles += lanes[l].dead;
      end
      $display("seed %0d: %0d cycles, %0d singles out, %0d late, %0d dead, %0d frames, %0d resets, %0d flushes",
               seed, cycle, singles_out, late_singles, dead_singles, frames.size(), resets, flushes);
      $display("events: %0d leave, %0d join, %0d complete, %0d flush", kinds[0], kinds[1], kinds[2], kinds[3]);
      $display("leave causes: %0d timeout, %0d link reset, %0d code errors; %0d cuts for lag, %0d of them rejoining",
               causes_seen[0], causes_seen[1], causes_seen[3], cuts, rejoining_cuts);
      $display("root decisions on rejoining items checked: %0d, %0d right after a loss of their lane", decisions,
               hazards);
    end
    case_seed_at_unset();
    case_reset_at_seed();
    read_events();
    case_join_before_seed();
    case_stuck_lane();
    read_events();
    case_lag_frozen();
    case_rejoin_behind();
    case_lead_timeout(3, 88);
    case_lead_timeout(9, 188);
    case_lead_timeout(14, 212);
    read_events();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "merge testbench failed");
    $finish;
  end

endmodule

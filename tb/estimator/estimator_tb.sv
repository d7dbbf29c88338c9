module estimator_tb;
  import pet_pkg::*;

  localparam longint NEVER = -(64'sd1 <<< 60);
  localparam int SLOTS_CHECKED = 4;

  typedef struct {
    longint    stamp;
    bit        single;
    bit        flush;
    bit [3:0]  module_id;
    bit [10:0] crystal;
  } item_s;

  typedef struct {
    longint boundary;
    int     tau;
    int     delay;
    int     nfov;
  } frame_s;

  typedef struct {
    longint   stamp;
    bit [3:0] module_id;
    bit [5:0] block;
    bit       empty;
    bit       segment;
    int       close_index;
  } opener_s;

  typedef struct {
    longint   stamp;
    bit [3:0] module_id;
    bit [5:0] block;
    longint   delay;
    int       tau;
  } entry_s;

  typedef struct {
    longint   shifted;
    bit [3:0] module_id;
  } release_s;

  typedef struct {
    bit        fence;
    bit        parity;
    bit [18:0] addr;
  } command_s;

  typedef struct {
    bit clear;
    int count;
    int first_module;
    bit parity;
  } verdict_s;

  item_s    items[$];
  frame_s   frames[$];
  opener_s  openers[$];
  release_s releases[$];
  verdict_s verdicts[$];
  longint   front_after[$];
  int       front_module_after[$];
  bit       front_segment_after[$];
  command_s expected[8][$];
  command_s observed[8][$];
  int       expected_openers[$];
  int       expected_empty[$];
  int       expected_increments;
  int       expected_frame_increments[$];
  int       expected_dropped;
  int       verdict_next;
  int       release_next;

  int passed = 0;
  int failed = 0;
  int seed = 1;
  string test_name = "random";
  int errors_shown = 0;

  task automatic check(input bit condition, input string message);
    if (condition)
      passed++;
    else begin
      failed++;
      if (errors_shown < 20)
        $display("FAIL %s: %s", test_name, message);
      errors_shown++;
    end
  endtask

  function automatic int random_below(input int limit);
    return (limit <= 1) ? 0 : int'($urandom % limit);
  endfunction

  // reference: scanner rules written from the data-format chapter
  function automatic bit ref_accepted(input int i, input int j, input int nfov);
    int d;
    d = (j - i + 16) % 16;
    return (d >= 8 - nfov) && (d <= 8 + nfov);
  endfunction

  function automatic int ref_first(input int i, input int j);
    int d;
    d = (j - i + 16) % 16;
    if (d < 8) return i;
    if (d > 8) return j;
    return (i < j) ? i : j;
  endfunction

  function automatic int ref_pair(input int i, input int j);
    int d;
    int first;
    int span;
    d = (j - i + 16) % 16;
    first = ref_first(i, j);
    span = (d <= 8) ? d : 16 - d;
    if (span == 8) return first;
    return 8 + 16 * (8 - span - 1) + first;
  endfunction

  function automatic int frame_of(input longint stamp);
    int f;
    f = 0;
    while (f + 1 < frames.size() && frames[f + 1].boundary <= stamp)
      f++;
    return f;
  endfunction

  function automatic bit key_less(input longint a, input int ma, input longint b, input int mb);
    return (a < b) || (a == b && ma < mb);
  endfunction

  // reference model: live items in order; each releases the singles due under its own frame's
  // delay, then closes and opens windows; an opener sees the delayed singles in release order
  entry_s line[$];
  int     line_released;
  int     line_consumed;
  bit     delayed_have;
  longint delayed_open;
  int     delayed_tau;

  int fence_frame;

  function automatic void reference_fences(input int f);
    while (fence_frame < f) begin
      fence_frame++;
      for (int b = 0; b < 8; b++)
        expected[b].push_back('{fence: 1, parity: 1'((fence_frame - 1) % 2),
                                addr: 19'(fence_frame - 1)});
    end
  endfunction

  function automatic void reference_opener(input opener_s a, input int f);
    bit clear;
    int count;
    int partner;
    int n;
    reference_fences(f);
    while (line_consumed < line_released
           && key_less(line[line_consumed].stamp + line[line_consumed].delay,
                       line[line_consumed].module_id, a.stamp, a.module_id)) begin
      longint shifted;
      shifted = line[line_consumed].stamp + line[line_consumed].delay;
      if (!delayed_have || shifted - delayed_open > delayed_tau) begin
        delayed_have = 1;
        delayed_open = shifted;
        delayed_tau = line[line_consumed].tau;
      end
      line_consumed++;
    end
    clear = !(delayed_have && a.stamp - delayed_open <= delayed_tau);
    count = 0;
    partner = -1;
    for (n = line_consumed; count < 2 && n < line_released; n++) begin
      longint shifted;
      shifted = line[n].stamp + line[n].delay;
      if (shifted - a.stamp > frames[f].tau) break;
      if (key_less(shifted, line[n].module_id, a.stamp, a.module_id)) continue;
      count++;
      if (count == 1) partner = n;
    end
    verdicts.push_back('{clear: clear, count: count, parity: 1'(f % 2),
                         first_module: (partner >= 0) ? int'(line[partner].module_id) : -1});
    expected_openers[f]++;
    if (clear && count == 0)
      expected_empty[f]++;
    if (a.empty && clear && count == 1
        && ref_accepted(a.module_id, line[partner].module_id, frames[f].nfov)) begin
      int first;
      int bin;
      int bank;
      first = ref_first(a.module_id, line[partner].module_id);
      bin = ((f % 2) << 19) | (ref_pair(a.module_id, line[partner].module_id) << 12);
      if (first == a.module_id)
        bin |= (int'(a.block) << 6) | int'(line[partner].block);
      else
        bin |= (int'(line[partner].block) << 6) | int'(a.block);
      bank = (bin & 7) ^ ((bin >> 6) & 7) ^ ((bin >> 12) & 7);
      if (debug_level > 0)
        $display("reference increment: opener %0d module %0d block %0d, delayed module %0d block %0d, bank %0d",
                 a.stamp, a.module_id, a.block, line[partner].module_id, line[partner].block, bank);
      expected[bank].push_back('{fence: 0, parity: 1'(f % 2),
                                 addr: 19'(((bin >> 3) << 2) | (bin & 3))});
      expected_increments++;
      expected_frame_increments[f]++;
    end
  endfunction

  function automatic void reference();
    bit      open;
    opener_s window;
    int      window_tau;
    int      window_frame;
    int      members;
    bit      segment;
    bit      have_last;
    foreach (expected[b]) expected[b].delete();
    openers.delete();
    releases.delete();
    verdicts.delete();
    front_after.delete();
    front_module_after.delete();
    front_segment_after.delete();
    expected_openers.delete();
    expected_empty.delete();
    expected_frame_increments.delete();
    foreach (frames[f]) begin
      expected_openers.push_back(0);
      expected_empty.push_back(0);
      expected_frame_increments.push_back(0);
    end
    expected_increments = 0;
    expected_dropped = 0;
    line.delete();
    line_released = 0;
    line_consumed = 0;
    delayed_have = 0;
    open = 0;
    fence_frame = 0;
    segment = 0;
    have_last = 0;
    for (int i = 0; i < items.size(); i++) begin
      int f;
      f = frame_of(items[i].stamp);
      if (items[i].flush && have_last) begin
        if (open) begin
          window.empty = members == 0;
          window.close_index = i;
          openers.push_back(window);
          reference_opener(window, window_frame);
          open = 0;
        end
        expected_dropped += line.size() - line_released;
        line.delete();
        line_released = 0;
        line_consumed = 0;
        delayed_have = 0;
        segment = !segment;
      end
      have_last = 1;
      while (line_released < line.size()
             && key_less(line[line_released].stamp + frames[f].delay,
                         line[line_released].module_id, items[i].stamp, items[i].module_id)) begin
        line[line_released].delay = frames[f].delay;
        line[line_released].tau = frames[f].tau;
        releases.push_back('{shifted: line[line_released].stamp + frames[f].delay,
                             module_id: line[line_released].module_id});
        line_released++;
      end
      if (open && items[i].stamp - window.stamp > window_tau) begin
        window.empty = members == 0;
        window.close_index = i;
        openers.push_back(window);
        reference_opener(window, window_frame);
        open = 0;
      end
      if (items[i].single) begin
        if (open)
          members++;
        else begin
          open = 1;
          window.stamp = items[i].stamp;
          window.module_id = items[i].module_id;
          window.block = items[i].crystal[10:5];
          window.segment = segment;
          window_tau = frames[f].tau;
          window_frame = f;
          members = 0;
        end
        line.push_back('{stamp: items[i].stamp, module_id: items[i].module_id,
                         block: items[i].crystal[10:5], delay: 0, tau: 0});
      end
      front_after.push_back(open ? window.stamp : items[i].stamp);
      front_module_after.push_back(open ? int'(window.module_id) : int'(items[i].module_id));
      front_segment_after.push_back(segment);
    end
    // the live stream's end passes the remaining boundaries too
    reference_fences(frame_of(items[items.size() - 1].stamp));
  endfunction

  // scenario builders
  function automatic void add_item(input longint stamp, input bit single, input int module_id,
                                   input int block);
    item_s item;
    item.stamp = stamp;
    item.single = single;
    item.flush = 0;
    item.module_id = 4'(module_id);
    item.crystal = {6'(block), 5'(random_below(32))};
    items.push_back(item);
  endfunction

  function automatic void random_stream(input longint start, input int count, input int mean_gap,
                                        input int single_percent, input int tie_percent,
                                        input int module_span);
    longint stamp;
    int previous_module;
    stamp = start;
    previous_module = 0;
    for (int i = 0; i < count; i++) begin
      int module_id;
      if (i > 0 && random_below(100) < tie_percent && previous_module < 15) begin
        module_id = previous_module + random_below(16 - previous_module);
      end else begin
        stamp += 1 + random_below(2 * mean_gap);
        module_id = random_below(module_span);
      end
      add_item(stamp, random_below(100) < single_percent, module_id, random_below(64));
      previous_module = module_id;
    end
  endfunction

  function automatic void tail(input longint span);
    longint last;
    last = items[items.size() - 1].stamp;
    add_item(last + span / 2, 0, 0, 0);
    add_item(last + span, 0, 0, 0);
  endfunction

  // device under test
  logic         clock = 0;
  logic         reset = 1;
  logic         merged_valid = 0;
  logic         merged_ready;
  merged_item_t merged_item;
  logic         merged_flush = 0;
  logic         opener_valid = 0;
  logic         opener_ready;
  opener_t      opener;
  logic         opener_segment = 0;
  logic         front_valid = 0;
  logic [31:0]  front_stamp = 0;
  logic [3:0]   front_module = 0;
  logic [23:0]  front_coarse_hi = 0;
  logic         front_segment = 0;
  frame_bus_t   frame_bus;
  logic [55:0]  boundary_time;
  logic [18:0]  frame_tag;
  logic         pending_fence_valid = 0;
  logic         pending_fence_parity = 0;
  logic [18:0]  pending_fence_tag = 0;
  logic         sram_in_reset = 0;
  logic         fence_issued;
  logic         boundary_passed;
  logic         overflow;
  logic         error_event;
  logic [7:0]   bank_valid;
  logic [7:0]   bank_ready = '1;
  hist_cmd_t    bank_command [0:7];
  logic         reg_valid = 0;
  logic         reg_write = 0;
  logic [19:0]  reg_addr = 0;
  logic [31:0]  reg_wdata = 0;
  logic         reg_ready;
  logic [31:0]  reg_rdata;

  estimator dut (.*);

  always #5 clock = !clock;

  // frame bus driven from the scenario's frame list
  int  frame_current = 0;
  bit  armed = 0;
  longint commit_margin = 65536;
  int  counter_checks = 0;

  function automatic shadow_cfg_t settings(input int f);
    shadow_cfg_t s;
    s.tau = 10'(frames[f].tau);
    s.delay = 21'(frames[f].delay);
    s.nfov = 3'(frames[f].nfov);
    s.energy_low = 0;
    s.energy_high = 10'h3FF;
    return s;
  endfunction

  always_comb begin
    frame_bus.older = settings(frame_current);
    frame_bus.newer = armed ? settings(frame_current + 1) : settings(frame_current);
    frame_bus.armed = armed;
    frame_bus.boundary = armed ? 32'(frames[frame_current + 1].boundary) : 32'd0;
    boundary_time = armed ? 56'(frames[frame_current + 1].boundary) : 56'd0;
    frame_bus.parity_before = 1'(frame_current % 2);
    frame_bus.gate_active = 0;
    frame_bus.gate_stamp = 0;
    frame_tag = 19'(frame_current);
  end

  // stimulus state
  int item_next = 0;
  int opener_next = 0;
  int emit_next = 0;
  int cycle = 0;
  int ready_cycle[$];
  int stall_percent = 20;
  int opener_stall_percent = 20;
  int bank_stall_percent = 20;
  int front_lag = 0;
  bit disturbed = 0;
  bit exact = 1;
  int latency_spread = 7;
  longint newest = NEVER;
  longint presented_front [0:7];
  int presented_front_module [0:7];
  bit presented_front_segment [0:7];
  bit presented_front_valid [0:7];

  // a boundary is committed before the stream comes within the commit margin of it
  function automatic bit item_allowed(input int index);
    int pending;
    if (index >= items.size()) return 0;
    // the coincidence unit stops taking items while its opener output is backed up
    if (emit_next - opener_next >= 8) return 0;
    pending = armed ? frame_current + 2 : frame_current + 1;
    if (pending < frames.size() && items[index].stamp >= frames[pending].boundary - commit_margin)
      return 0;
    return 1;
  endfunction

  task automatic sample_counters(input int f, input int half);
    if (!exact) return;
    check(dut.out.openers[half] == 32'(expected_openers[f]),
          $sformatf("frame %0d openers %0d expected %0d", f, dut.out.openers[half],
                    expected_openers[f]));
    check(dut.out.openers_empty_delayed[half] == 32'(expected_empty[f]),
          $sformatf("frame %0d empty-delayed %0d expected %0d", f,
                    dut.out.openers_empty_delayed[half], expected_empty[f]));
    check(dut.out.increments_half[half] == 32'(expected_frame_increments[f]),
          $sformatf("frame %0d increments %0d expected %0d", f, dut.out.increments_half[half],
                    expected_frame_increments[f]));
    counter_checks++;
  endtask

  // The evaluation takes the parts of its clear and interval verdicts that do not wait on
  // what can still come from registers set a cycle ahead; the verdicts must equal the ones
  // formed in the cycle itself from the look-ahead, the latch and the gathered count.
  always @(posedge clock)
    if (!dut.core.reset && dut.core.opener_held) begin
      bit clear_reference;
      bit interval_reference;
      clear_reference = dut.core.clear_latched || dut.core.ahead.stop_valid || !dut.core.more_before;
      interval_reference = dut.core.gathered == 2'd2
                           || (dut.core.gathered[0] ? dut.core.ahead.settled[1] : dut.core.ahead.settled[0])
                           || ((dut.core.gathered[0] ? dut.core.ahead.quiet[1] : dut.core.ahead.quiet[0])
                               && !dut.core.more_inside);
      check(dut.core.held_fenced == (dut.core.fence_waiting && dut.core.held_reached),
            $sformatf("cycle %0d: held opener's fence test %0d, flags %0d and %0d", cycle,
                      dut.core.held_fenced, dut.core.fence_waiting, dut.core.held_reached));
      check(dut.core.clear_ready == clear_reference && dut.core.interval_ready == interval_reference,
            $sformatf("cycle %0d: clear verdict %0d, interval verdict %0d, formed in the cycle %0d and %0d",
                      cycle, dut.core.clear_ready, dut.core.interval_ready, clear_reference,
                      interval_reference));
    end

  always @(posedge clock) begin
    cycle <= cycle + 1;
    if (!reset && !disturbed) begin
      if (merged_valid && merged_ready) begin
        if (debug_level > 0 && items[item_next].flush)
          $display("cycle %0d: flush before item %0d at %0d, line occupancy %0d", cycle, item_next,
                   items[item_next].stamp, dut.line.occupancy);
        newest = items[item_next].stamp;
        item_next++;
        while (emit_next < openers.size() && openers[emit_next].close_index < item_next) begin
          ready_cycle[emit_next] = cycle + 1 + random_below(latency_spread);
          emit_next++;
        end
      end
      if (opener_valid && opener_ready)
        opener_next++;
      if (exact && dut.line.delayed_valid && dut.line.delayed_ready) begin
        if (release_next < releases.size()
            && (dut.line.delayed_item.stamp != releases[release_next].shifted[31:0]
                || dut.line.delayed_item.module_id != releases[release_next].module_id)) begin
          if (errors_shown < 20)
            $display("release %0d: stamp %0d module %0d, expected %0d (%0d) module %0d",
                     release_next, dut.line.delayed_item.stamp, dut.line.delayed_item.module_id,
                     releases[release_next].shifted[31:0], releases[release_next].shifted,
                     releases[release_next].module_id);
          check(0, "release stream");
        end else
          passed++;
        release_next++;
      end
      if (exact && dut.core.outcome_valid && dut.core.outcome_ready
          && !dut.core.outcome.fence) begin
        if (verdict_next < verdicts.size()) begin
          verdict_s v;
          v = verdicts[verdict_next];
          if (v.clear != dut.core.outcome.clear || v.count != int'(dut.core.outcome.count)
              || v.parity != dut.core.outcome.parity
              || (v.count > 0 && v.first_module != int'(dut.core.outcome.delayed_module))) begin
            if (errors_shown < 20)
              $display("cycle %0d opener %0d at %0d module %0d: clear %0d count %0d first %0d parity %0d, expected %0d %0d %0d %0d", cycle,
                       verdict_next, openers[verdict_next].stamp, openers[verdict_next].module_id,
                       dut.core.outcome.clear, dut.core.outcome.count,
                       dut.core.outcome.delayed_module, dut.core.outcome.parity, v.clear, v.count,
                       v.first_module, v.parity);
            check(0, "opener verdict");
          end else
            passed++;
        end
        verdict_next++;
      end
      for (int b = 0; b < 8; b++)
        if (bank_valid[b] && bank_ready[b])
          observed[b].push_back('{fence: bank_command[b].fence, parity: bank_command[b].parity,
                                  addr: bank_command[b].addr});
      if (armed && boundary_passed) begin
        sample_counters(frame_current, frame_current % 2);
        frame_current++;
        armed = 0;
      end else if (!armed && frame_current + 1 < frames.size() && newest != NEVER
                   && (frames[frame_current + 1].boundary - newest <= (64'sd1 << 29)
                       || (item_next < items.size() && items[item_next].stamp
                           >= frames[frame_current + 1].boundary - commit_margin)))
        armed = 1;
    end
  end

  int debug_level = 0;
  int debug_from = 0;
  always @(posedge clock)
    if (debug_level > 0 && !reset && dut.line.occupancy > 3000 && cycle % 200 == 0)
      $display("cycle %0d occupancy %0d live %0d head %0d valid %0d discard %0d due %0d parity %0d out %0d armed %0d frame %0d item %0d stamp %0d allowed %0d",
               cycle, dut.line.occupancy, dut.line.live_key.stamp, dut.line.head.stamp,
               dut.line.head_valid, dut.line.head_drop, dut.line.head_due, dut.line.head.older,
               dut.line.out_valid, armed, frame_current, item_next, items[item_next].stamp,
               item_allowed(item_next));

  always @(posedge clock)
    if (debug_level == 4 && !reset && cycle >= debug_from && cycle < debug_from + 40)
      $display("c %0d fetch %0d rd %0d wr %0d rel %0d word gen %0d low %0d ref %0d gen %0d live %0d older %0d restore %0d/%0d refetch %0d",
               cycle, dut.line.fetch_valid, dut.line.read_pointer, dut.line.write_pointer,
               dut.line.release_pointer, dut.line.read_word.generation, dut.line.read_word.low,
               dut.line.reference, dut.line.generation, dut.line.live_key.stamp,
               dut.line.older_live.stamp, dut.line.restore_valid, dut.line.restore_item.stamp,
               dut.line.refetch);

  always @(posedge clock)
    if (debug_level > 2 && debug_level < 4 && !reset && cycle >= debug_from && cycle < debug_from + 30) begin
      $display("  held %0d end %0d early %0d prefix %0d vis %b beyond %b gathered %0d more_in %0d more_bef %0d inc %0d/%0d late %0d floor %0d/%0d crossed %0d last %0d",
               dut.core.held.stamp, dut.core.held.interval_end, dut.core.held_early, dut.core.prefix_end,
               dut.core.slot_visible, dut.core.slot_beyond, dut.core.gathered, dut.core.more_inside,
               dut.core.more_before, dut.core.candidate_valid, dut.core.candidate.stamp,
               dut.core.candidate_late, dut.core.floor_valid, dut.core.floor.stamp,
               dut.core.crossed, dut.core.last_stamp);
      for (int i = 0; i < 4; i++)
        $display("    slot %0d: valid %0d stamp %0d module %0d late %0d", i, dut.core.slot_valid[i],
                 dut.core.slot[i].stamp, dut.core.slot[i].module_id, dut.core.slot[i].late);
    end

  always @(posedge clock)
    if (debug_level > 1 && !reset && cycle >= debug_from && cycle < debug_from + 30)
      $display("c %0d dl_out %0d rdy %0d stage %0d win %0d slots %b held %0d %0d before %b beyond %b clr_rdy %0d int_rdy %0d eval %0d shift %0d inc %0d/%0d held_end %0d fence_due %0d q %0d",
               cycle, dut.line.out_valid, dut.core.delayed_ready, dut.core.stage_valid,
               dut.core.windowed_valid, dut.core.slot_valid, dut.core.opener_held,
               dut.core.held.stamp, dut.core.slot_before, dut.core.slot_beyond,
               dut.core.clear_ready, dut.core.interval_ready, dut.core.evaluate,
               dut.core.slot_shift, dut.core.candidate_valid, dut.core.candidate.stamp,
               dut.core.held.interval_end, dut.core.fence_due, dut.core.queue_count);

  // relations that the design computes a cycle ahead must equal the ones recomputed here, in the
  // cycle that uses them
  int lookahead_checks = 0;

  function automatic bit stamp_before(input bit [31:0] a, input bit [31:0] b);
    bit [31:0] d;
    d = a - b;
    return d[31];
  endfunction

  function automatic bit key_order(input bit generation_a, input bit [31:0] stamp_a,
                                   input bit [3:0] module_a, input bit generation_b,
                                   input bit [31:0] stamp_b, input bit [3:0] module_b,
                                   input bit current);
    if (generation_a != generation_b) return generation_a != current;
    if (stamp_a == stamp_b) return module_a < module_b;
    return stamp_before(stamp_a, stamp_b);
  endfunction

  function automatic bit [2:0] recompute_relation(input estimator_pkg::windowed_t single,
                                                  input bit opener_generation,
                                                  input bit [31:0] opener_stamp,
                                                  input bit [3:0] opener_module,
                                                  input bit [31:0] opener_end);
    bit current;
    bit earlier_single;
    bit beyond;
    bit covers;
    current = dut.core.generation;
    earlier_single = key_order(single.generation, single.stamp, single.module_id, opener_generation,
                       opener_stamp, opener_module, current);
    if (single.generation != opener_generation)
      beyond = !earlier_single && (opener_generation != current);
    else
      beyond = !earlier_single && stamp_before(opener_end, single.stamp);
    covers = (single.generation == opener_generation) && !stamp_before(single.cover_end,
                                                                       opener_stamp);
    return {earlier_single, beyond, covers};
  endfunction

  function automatic bit recompute_early(input bit opener_generation, input bit opener_parity,
                                         input bit [31:0] opener_end);
    return frame_bus.armed && (opener_parity == frame_bus.parity_before)
           && (dut.core.crossed ? stamp_before(opener_end, dut.core.last_stamp)
                                : (dut.core.live_key.generation == opener_generation
                                   && stamp_before(opener_end, dut.core.live_key.stamp)));
  endfunction

  task automatic lookahead_check(input bit same, input string message);
    if (same)
      lookahead_checks++;
    else
      check(0, $sformatf("cycle %0d: %s", cycle, message));
  endtask

  bit                   late_held;
  bit [SLOTS_CHECKED:0] leading;
  bit [SLOTS_CHECKED:0] prefix_ends;

  always @(posedge clock)
    if (!reset) begin
      for (int i = 0; i < SLOTS_CHECKED; i++) begin
        if (dut.core.slot_valid[i] && dut.core.opener_held)
          lookahead_check(dut.core.relation[i] == recompute_relation(dut.core.slot[i],
                            dut.core.held.generation, dut.core.held.stamp,
                            dut.core.held.module_id, dut.core.held.interval_end),
                          $sformatf("slot %0d relation to the held opener", i));
        if (dut.core.slot_valid[i] && dut.core.next_valid)
          lookahead_check(dut.core.relation_next[i] == recompute_relation(dut.core.slot[i],
                            dut.core.next.generation, dut.core.next.stamp,
                            dut.core.next.module_id, dut.core.next.interval_end),
                          $sformatf("slot %0d relation to the next opener", i));
      end
      if (dut.core.windowed_valid && dut.core.opener_held)
        lookahead_check(dut.core.windowed_relation == recompute_relation(dut.core.windowed,
                          dut.core.held.generation, dut.core.held.stamp,
                          dut.core.held.module_id, dut.core.held.interval_end),
                        "windowed relation to the held opener");
      if (dut.core.windowed_valid && dut.core.next_valid)
        lookahead_check(dut.core.windowed_relation_next == recompute_relation(dut.core.windowed,
                          dut.core.next.generation, dut.core.next.stamp,
                          dut.core.next.module_id, dut.core.next.interval_end),
                        "windowed relation to the next opener");
      if (dut.core.queue_count != 0)
        lookahead_check(dut.core.queue_top == dut.core.queue[dut.core.queue_head],
                        "queue head register");

      // late singles are hidden with an early flag two cycles old
      late_held = 0;
      for (int i = 0; i < SLOTS_CHECKED; i++)
        if (dut.core.slot_valid[i] && dut.core.slot[i].late) late_held = 1;
      if (dut.core.opener_held && late_held)
        lookahead_check(dut.core.visible_early == recompute_early(dut.core.held.generation,
                          dut.core.held.parity, dut.core.held.interval_end),
                        "early flag of the held opener");

      // the prefix of slots before the held opener
      if (dut.core.opener_held) begin
        for (int i = 0; i < SLOTS_CHECKED; i++)
          leading[i] = dut.core.slot_valid[i] && dut.core.relation[i][2]
                       && !(dut.core.slot[i].late && dut.core.visible_early);
        leading[SLOTS_CHECKED] = 0;
        for (int i = 0; i <= SLOTS_CHECKED; i++) begin
          prefix_ends[i] = !leading[i];
          for (int j = 0; j < i; j++) prefix_ends[i] &= leading[j];
        end
        lookahead_check(dut.core.ahead.ends == prefix_ends, "end of the prefix before the held opener");
      end

      // room for the staged command
      if (dut.out.staged_valid)
        lookahead_check(dut.out.staged_room == &(dut.out.room | ~dut.out.staged_select),
                        "room for the staged command");

      // release compare of the delay line's head
      if (dut.line.head_valid && !dut.line.refetch)
        lookahead_check(dut.line.head_due == key_order(0, dut.line.head.key.stamp,
                          dut.line.head.key.module_id, 0,
                          dut.line.head.older_generation ? dut.line.older_live.stamp
                                                         : dut.line.live_key.stamp,
                          dut.line.head.older_generation ? dut.line.older_live.module_id
                                                         : dut.line.live_key.module_id, 0),
                        "release compare of the head");
    end

  // coverage of the rare paths
  int cover_gather = 0;
  int cover_hidden = 0;
  int cover_skip = 0;
  int cover_late = 0;
  always @(posedge clock)
    if (!reset) begin
      if (dut.core.gather) cover_gather++;
      if (dut.core.evaluate && dut.core.held_early && (dut.core.slot_valid & {dut.core.slot[3].late,
          dut.core.slot[2].late, dut.core.slot[1].late, dut.core.slot[0].late}) != 0)
        cover_hidden++;
      if (dut.core.evaluate && dut.core.interval_count != 0
          && (dut.core.slot_valid & dut.core.slot_before & ~(dut.core.prefix_end - 5'd1)) != 0)
        cover_skip++;
      if (dut.line.out_load && dut.line.head.late) cover_late++;
    end

  always @(negedge clock) begin
    longint front;
    int front_module_now;
    bit front_segment_now;
    bit front_now_valid;
    if (reset) begin
      merged_valid <= 0;
      opener_valid <= 0;
      front_valid <= 0;
    end else begin
      if (item_allowed(item_next) && random_below(100) >= stall_percent) begin
        merged_valid <= 1;
        merged_item.single <= items[item_next].single;
        merged_item.module_id <= items[item_next].module_id;
        merged_item.stamp <= items[item_next].stamp[31:0];
        merged_item.crystal <= items[item_next].crystal;
        merged_item.energy <= 10'd500;
        merged_item.coarse_hi <= items[item_next].stamp[55:32];
        merged_flush <= items[item_next].flush;
      end else
        merged_valid <= 0;

      if (opener_next < openers.size() && ready_cycle[opener_next] != 0
          && cycle >= ready_cycle[opener_next] && random_below(100) >= opener_stall_percent) begin
        opener_valid <= 1;
        opener.stamp <= openers[opener_next].stamp[31:0];
        opener.coarse_hi <= openers[opener_next].stamp[55:32];
        opener.module_id <= openers[opener_next].module_id;
        opener.block <= openers[opener_next].block;
        opener.empty <= openers[opener_next].empty;
        opener_segment <= openers[opener_next].segment;
      end else
        opener_valid <= 0;

      // front: the oldest opener not yet taken, else the window or the last item
      front_now_valid = item_next > 0;
      if (opener_next < openers.size() && ready_cycle[opener_next] != 0) begin
        front = openers[opener_next].stamp;
        front_module_now = openers[opener_next].module_id;
        front_segment_now = openers[opener_next].segment;
      end else if (item_next > 0) begin
        front = front_after[item_next - 1];
        front_module_now = front_module_after[item_next - 1];
        front_segment_now = front_segment_after[item_next - 1];
      end
      for (int k = 7; k > 0; k--) begin
        presented_front[k] = presented_front[k - 1];
        presented_front_module[k] = presented_front_module[k - 1];
        presented_front_segment[k] = presented_front_segment[k - 1];
        presented_front_valid[k] = presented_front_valid[k - 1];
      end
      presented_front[0] = front;
      presented_front_module[0] = front_module_now;
      presented_front_segment[0] = front_segment_now;
      presented_front_valid[0] = front_now_valid;
      front_valid <= presented_front_valid[front_lag];
      front_stamp <= presented_front[front_lag][31:0];
      front_coarse_hi <= presented_front[front_lag][55:32];
      front_module <= 4'(presented_front_module[front_lag]);
      front_segment <= presented_front_segment[front_lag];

      for (int b = 0; b < 8; b++)
        bank_ready[b] <= random_below(100) >= bank_stall_percent;
    end
  end

  // register read over the bus
  task automatic read_register(input logic [19:0] address, output logic [31:0] value);
    @(negedge clock);
    reg_valid <= 1;
    reg_write <= 0;
    reg_addr <= address;
    do @(posedge clock); while (!reg_ready);
    value = reg_rdata;
    @(negedge clock);
    reg_valid <= 0;
  endtask

  task automatic run_scenario(input int cycle_limit);
    int quiet;
    reference();
    ready_cycle.delete();
    foreach (openers[k]) ready_cycle.push_back(0);
    foreach (observed[b]) observed[b].delete();
    item_next = 0;
    opener_next = 0;
    emit_next = 0;
    verdict_next = 0;
    release_next = 0;
    frame_current = 0;
    armed = 0;
    newest = NEVER;
    counter_checks = 0;
    for (int k = 0; k < 8; k++) presented_front_valid[k] = 0;
    reset = 1;
    repeat (4) @(posedge clock);
    @(negedge clock);
    reset = 0;
    quiet = 0;
    for (int c = 0; c < cycle_limit; c++) begin
      @(posedge clock);
      if (item_next >= items.size() && opener_next >= openers.size() && bank_valid == 0
          && (!exact || verdict_next >= verdicts.size()))
        quiet++;
      else
        quiet = 0;
      if (quiet > 400) break;
    end
    if (item_next < items.size() || opener_next < openers.size())
      $display("state: allowed %0d armed %0d frame %0d merged_ready %0d occupancy %0d age_stall %0d older_present %0d input_valid %0d held %0d slots %b incoming %0d queue %0d out %0d dl_out %0d",
               item_allowed(item_next), armed, frame_current, merged_ready, dut.line.occupancy,
               dut.line.age_stall, dut.line.older_present, dut.line.input_valid,
               dut.core.opener_held, dut.core.slot_valid, dut.core.candidate_valid,
               dut.line.queue_count, dut.core.outcome_valid, dut.line.out_valid);
    if (failed != 0)
      $display("line: overflows %0d dropped %0d flushes %0d peak %0d", dut.overflows,
               dut.dropped_count, dut.flushes, dut.occupancy_peak);
    if (opener_next < openers.size())
      $display("next opener %0d at %0d closes at item %0d (%0d), item %0d at %0d flush %0d",
               opener_next, openers[opener_next].stamp, openers[opener_next].close_index,
               items[openers[opener_next].close_index].stamp, item_next,
               items[item_next].stamp, items[item_next].flush);
    if (armed)
      $display("armed at end: line_passed %0d openers_passed %0d fence_pushed %0d fence_done %0d pending %0d/%h",
               dut.line_passed, dut.openers_passed, dut.fence_pushed, dut.core.fence_done,
               dut.core.pending_valid, dut.core.pending_key);
    check(!exact || dut.overflows == 0, $sformatf("delay line overflowed %0d times", dut.overflows));
    check(!exact || dut.dropped_count == 32'(expected_dropped),
          $sformatf("%0d singles dropped at flushes, expected %0d", dut.dropped_count,
                    expected_dropped));
    check(item_next >= items.size(), $sformatf("stream stalled at item %0d of %0d", item_next,
                                               items.size()));
    check(opener_next >= openers.size(), $sformatf("openers stalled at %0d of %0d", opener_next,
                                                   openers.size()));
    if (!exact) return;
    if (verdict_next != verdicts.size())
      $display("end: held %0d stamp %0d end %0d clear_ready %0d interval_ready %0d slots %b prefix %0d incoming %0d/%0d/%0d floor %0d wm %0d/%0d late %0d pending %0d fence_due %0d out %0d",
               dut.core.opener_held, dut.core.held.stamp, dut.core.held.interval_end,
               dut.core.clear_ready, dut.core.interval_ready, dut.core.slot_valid, dut.core.prefix_end,
               dut.core.candidate_valid, dut.core.candidate.generation, dut.core.candidate.stamp,
               dut.core.floor_valid, dut.core.watermark_valid, dut.core.watermark.stamp,
               dut.core.candidate_late, dut.line.pending, dut.core.fence_due, dut.core.outcome_valid);
    if (verdict_next != verdicts.size())
      $display("line: head %0d gen %0d stamp %0d older %0d/%0d due %0d drop %0d older %0d refetch %0d rd %0d wr %0d rel %0d q %0d out %0d live %0d/%0d olive %0d/%0d gen %0d crossed %0d armed %0d age %0d",
               dut.line.head_valid, dut.line.head.generation, dut.line.head.stamp,
               dut.line.head.key.stamp, dut.line.head.shifted_newer, dut.line.head_due,
               dut.line.head_drop, dut.line.head.older, dut.line.refetch, dut.line.read_pointer,
               dut.line.write_pointer, dut.line.release_pointer, dut.line.queue_count,
               dut.line.out_valid, dut.line.live_key.generation, dut.line.live_key.stamp,
               dut.line.older_live.generation, dut.line.older_live.stamp, dut.line.generation,
               dut.line.crossed, armed, dut.line.age_stall);
    if (verdict_next != verdicts.size())
      $display("core: stage %0d windowed %0d take %0d accept %0d ready %0d shift %0d slot0 %0d slot1 %0d",
               dut.core.stage_valid, dut.core.windowed_valid, dut.core.windowed_take,
               dut.core.slot_accept, dut.core.delayed_ready, dut.core.slot_shift,
               dut.core.slot[0].stamp, dut.core.slot[1].stamp);
    check(verdict_next == verdicts.size(), $sformatf("%0d openers evaluated of %0d", verdict_next,
                                                     verdicts.size()));
    sample_counters(frame_current, frame_current % 2);
    check(counter_checks == frames.size(), $sformatf("%0d frames closed of %0d", counter_checks,
                                                     frames.size()));
    for (int b = 0; b < 8; b++) begin
      int n;
      n = (expected[b].size() < observed[b].size()) ? expected[b].size() : observed[b].size();
      check(expected[b].size() == observed[b].size(),
            $sformatf("bank %0d: %0d commands, expected %0d", b, observed[b].size(),
                      expected[b].size()));
      for (int k = 0; k < n; k++)
        check(expected[b][k] == observed[b][k],
              $sformatf("bank %0d command %0d: fence %0d parity %0d addr %h, expected %0d %0d %h",
                        b, k, observed[b][k].fence, observed[b][k].parity, observed[b][k].addr,
                        expected[b][k].fence, expected[b][k].parity, expected[b][k].addr));
    end
  endtask

  function automatic void single_frame(input int tau, input int delay, input int nfov);
    frames.delete();
    frames.push_back('{boundary: NEVER, tau: tau, delay: delay, nfov: nfov});
  endfunction

  function automatic void add_frame(input longint boundary, input int tau, input int delay,
                                    input int nfov);
    frames.push_back('{boundary: boundary, tau: tau, delay: delay, nfov: nfov});
  endfunction

  `include "estimator_cases.svh"

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("debug=%d", debug_level));
    void'($value$plusargs("from=%d", debug_from));
    void'($urandom(seed));
    run_case(test_name);
    $display("cover: %0d gathered, %0d late hidden, %0d skipped, %0d released late", cover_gather,
             cover_hidden, cover_skip, cover_late);
    $display("look-ahead: %0d relations checked", lookahead_checks);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "%s seed %0d failed", test_name, seed);
    $finish;
  end

endmodule

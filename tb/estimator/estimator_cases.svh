  function automatic longint random_start();
    case (random_below(4))
      0: return 64'd5000;
      1: return (64'sd1 << 32) - 64'sd4000000 + random_below(1000000);
      2: return 64'(random_below(1 << 30)) << 20;
      default: return 64'(random_below(1 << 30)) + (64'sd77 << 32);
    endcase
  endfunction

  function automatic int pick(input int choices[]);
    return choices[random_below(choices.size())];
  endfunction

  // random stream, two to four frames whose settings differ
  task automatic random_case();
    int taus[] = '{0, 8, 64, 128, 300, 512};
    int delays[] = '{0, 37, 800, 5000, 40000, 120000};
    longint start;
    longint span;
    int count;
    int tau;
    int gap;
    int frame_count;
    int flush_index;
    int largest_delay;
    start = random_start();
    tau = pick(taus);
    gap = (tau == 0) ? 1 + random_below(8) : 1 + tau / 4 + random_below(tau);
    count = 20000 + random_below(20000);
    frames.delete();
    // keep the line within its budget: about 3,000 singles over the longest delay
    for (int k = 0; k < 6; k++)
      if (delays[k] > gap * 3000) delays[k] = gap * 3000;
    frames.push_back('{boundary: NEVER, tau: tau, delay: pick(delays), nfov: random_below(4)});
    random_stream(start, count, gap, 60 + random_below(41), random_below(15), 16);
    // an outage of every lane in some runs
    flush_index = -1000;
    if (random_below(4) == 0) begin
      longint jump;
      flush_index = count / 3 + random_below(count / 3);
      jump = pick('{100, 3000000, 1 << 30});
      items[flush_index].flush = 1;
      for (int i = flush_index; i < items.size(); i++)
        items[i].stamp += jump;
    end
    // boundaries fall on the stream, clear of the outage
    frame_count = 1 + random_below(3);
    for (int f = 1; f <= frame_count; f++) begin
      int index;
      index = count * f / (frame_count + 1);
      if (index > flush_index - 100 && index < flush_index + 100) continue;
      add_frame(items[index].stamp & ~64'hFF, (random_below(3) == 0) ? pick(taus) : tau,
                pick(delays), random_below(4));
    end
    largest_delay = 0;
    foreach (frames[f]) if (frames[f].delay > largest_delay) largest_delay = frames[f].delay;
    commit_margin = largest_delay + 16384;
    while (frames.size() > 1 && frames[1].boundary < start + commit_margin + 4096)
      frames.delete(1);
    // a frame shorter than the commit margin would be postponed by the frame controller
    for (int f = frames.size() - 1; f >= 2; f--)
      if (frames[f].boundary - frames[f - 1].boundary < commit_margin + largest_delay + 8192)
        frames.delete(f);
    tail(largest_delay + 20000);
    stall_percent = pick('{0, 10, 40});
    opener_stall_percent = pick('{0, 10, 50});
    bank_stall_percent = pick('{0, 20, 70});
    front_lag = random_below(8);
    $display("%s seed %0d: %0d items, gap %0d, stalls %0d %0d %0d, front lag %0d", test_name, seed,
             items.size(), gap, stall_percent, opener_stall_percent, bank_stall_percent, front_lag);
    foreach (frames[f])
      $display("  frame %0d from %0d: tau %0d delay %0d nfov %0d", f, frames[f].boundary,
               frames[f].tau, frames[f].delay, frames[f].nfov);
    run_scenario(40 * items.size() + 20000);
    $display("%s seed %0d: %0d increments expected", test_name, seed, expected_increments);
  endtask


  // directed scenes: an opener at base + offset, delayed singles placed at base + shift
  longint scene_base;
  int     scene_delay;

  function automatic void live_single(input longint offset, input int module_id, input int block);
    add_item(scene_base + offset, 1, module_id, block);
  endfunction

  function automatic void delayed_single(input longint shift, input int module_id, input int block);
    add_item(scene_base + shift - scene_delay, 1, module_id, block);
  endfunction

  function automatic void sort_items();
    items.sort() with (item.stamp * 16 + item.module_id);
  endfunction

  typedef struct {
    int opener_module;
    int opener_block;
    int delayed_module;
    int delayed_block;
    int parity;
  } pairing_s;

  pairing_s wanted[$];

  function automatic command_s pairing_command(input pairing_s p);
    int first;
    int bin;
    first = ref_first(p.opener_module, p.delayed_module);
    bin = (p.parity << 19) | (ref_pair(p.opener_module, p.delayed_module) << 12);
    if (first == p.opener_module)
      bin |= (p.opener_block << 6) | p.delayed_block;
    else
      bin |= (p.delayed_block << 6) | p.opener_block;
    return '{fence: 0, parity: 1'(p.parity), addr: 19'(((bin >> 3) << 2) | (bin & 3))};
  endfunction

  function automatic int pairing_bank(input pairing_s p);
    int first;
    int bin;
    first = ref_first(p.opener_module, p.delayed_module);
    bin = (p.parity << 19) | (ref_pair(p.opener_module, p.delayed_module) << 12);
    if (first == p.opener_module)
      bin |= (p.opener_block << 6) | p.delayed_block;
    else
      bin |= (p.delayed_block << 6) | p.opener_block;
    return (bin & 7) ^ ((bin >> 6) & 7) ^ ((bin >> 12) & 7);
  endfunction

  task automatic check_wanted();
    int found[8];
    foreach (found[b]) found[b] = 0;
    foreach (wanted[k]) begin
      int b;
      command_s c;
      bit seen;
      b = pairing_bank(wanted[k]);
      c = pairing_command(wanted[k]);
      seen = 0;
      foreach (observed[b][n])
        if (observed[b][n] == c) seen = 1;
      check(seen, $sformatf("increment %0d (module %0d block %0d with module %0d block %0d) missing",
                            k, wanted[k].opener_module, wanted[k].opener_block,
                            wanted[k].delayed_module, wanted[k].delayed_block));
      found[b]++;
    end
    for (int b = 0; b < 8; b++) begin
      int increments_seen;
      increments_seen = 0;
      foreach (observed[b][n]) if (!observed[b][n].fence) increments_seen++;
      check(increments_seen == found[b], $sformatf("bank %0d holds %0d increments, %0d wanted", b,
                                                   increments_seen, found[b]));
    end
  endtask

  function automatic void want(input int opener_module, input int opener_block,
                               input int delayed_module, input int delayed_block);
    wanted.push_back('{opener_module: opener_module, opener_block: opener_block,
                       delayed_module: delayed_module, delayed_block: delayed_block, parity: 0});
  endfunction

  function automatic void next_scene();
    scene_base += 100000;
  endfunction

  task automatic directed_case();
    longint start;
    start = 64'd1 << 33;
    scene_delay = 20000;
    single_frame(64, scene_delay, 3);
    commit_margin = 65536;
    wanted.delete();
    add_item(start, 0, 0, 0);
    scene_base = start + 100000;

    // one accepted delayed single in the interval
    live_single(0, 0, 5);
    delayed_single(30, 8, 9);
    want(0, 5, 8, 9);
    next_scene();

    // two in the interval: a multiple, no increment
    live_single(0, 1, 5);
    delayed_single(10, 9, 1);
    delayed_single(20, 10, 2);
    next_scene();

    // none in the interval
    live_single(0, 2, 7);
    next_scene();

    // a delayed window open at the opener: not clear
    delayed_single(-30, 5, 3);
    live_single(0, 13, 4);
    delayed_single(10, 5, 6);
    next_scene();

    // the delayed window closed before the opener: clear
    delayed_single(-100, 5, 3);
    live_single(0, 13, 4);
    delayed_single(10, 5, 6);
    want(13, 4, 5, 6);
    next_scene();

    // closed bound: exactly tau after the opener is inside, one more is outside
    live_single(0, 4, 10);
    delayed_single(64, 12, 11);
    want(4, 10, 12, 11);
    next_scene();
    live_single(0, 4, 12);
    delayed_single(65, 12, 13);
    next_scene();

    // acceptance at nfov 3: distance 1 is rejected, 5 and 11 are accepted
    live_single(0, 0, 20);
    delayed_single(5, 1, 21);
    next_scene();
    live_single(0, 0, 22);
    delayed_single(5, 5, 23);
    want(0, 22, 5, 23);
    next_scene();
    live_single(0, 0, 24);
    delayed_single(5, 11, 25);
    want(0, 24, 11, 25);
    next_scene();

    // equal stamps: a higher module follows the opener and is in its interval
    live_single(0, 3, 30);
    delayed_single(0, 11, 31);
    want(3, 30, 11, 31);
    next_scene();

    // equal stamps: a lower module precedes the opener and its window covers it
    live_single(0, 11, 32);
    delayed_single(0, 3, 33);
    delayed_single(5, 3, 34);
    next_scene();

    // equal key: follows the opener, so with a second single the interval holds two
    live_single(0, 6, 35);
    delayed_single(0, 6, 36);
    delayed_single(5, 14, 37);
    next_scene();

    // equal key alone: the one single of the interval
    live_single(0, 6, 38);
    delayed_single(0, 14, 39);
    want(6, 38, 14, 39);
    next_scene();

    // block order follows the pair's first module, whichever single opened the window
    live_single(0, 13, 1);
    delayed_single(10, 6, 2);
    want(13, 1, 6, 2);
    next_scene();
    live_single(0, 8, 40);
    delayed_single(10, 0, 41);
    want(8, 40, 0, 41);
    next_scene();
    live_single(0, 0, 42);
    delayed_single(10, 8, 43);
    want(0, 42, 8, 43);
    next_scene();

    // a live member makes the window non-empty: no increment
    live_single(0, 2, 44);
    live_single(20, 7, 45);
    delayed_single(10, 10, 46);
    next_scene();

    sort_items();
    tail(scene_delay + 20000);
    stall_percent = 20;
    opener_stall_percent = 20;
    bank_stall_percent = 20;
    front_lag = 2;
    run_scenario(200000);
    check_wanted();
  endtask

  // delay grows at one boundary and shrinks at the next: every single leaves once, with the
  // delay of the live key that releases it
  task automatic delay_change_case();
    longint start;
    longint first_boundary;
    longint second_boundary;
    start = 64'd3 << 32;
    single_frame(64, 20000, 3);
    commit_margin = 150000;
    wanted.delete();
    add_item(start, 0, 0, 0);
    first_boundary = start + 400000;
    second_boundary = first_boundary + 800000;
    add_frame(first_boundary, 64, 60000, 3);
    add_frame(second_boundary, 64, 30000, 3);

    // before the growth, with the old delay
    scene_delay = 20000;
    scene_base = first_boundary - 200000;
    live_single(0, 0, 1);
    delayed_single(30, 8, 2);
    want(0, 1, 8, 2);

    // around the growth the releasing live key decides: the first single is released by the
    // token before the boundary with the old delay, the second only after it with the new one
    scene_delay = 60000;
    add_item(first_boundary - 15000, 0, 7, 0);
    scene_base = first_boundary + 20000;
    live_single(0, 0, 3);
    delayed_single(30, 8, 4);
    scene_base = first_boundary + 30000;
    live_single(0, 1, 13);
    delayed_single(30, 9, 14);
    want(1, 13, 9, 14);
    wanted[$].parity = 1;

    // after the growth, with the new delay
    scene_base = first_boundary + 200000;
    live_single(0, 1, 5);
    delayed_single(30, 9, 6);
    want(1, 5, 9, 6);
    wanted[$].parity = 1;

    // the shrink releases a burst at the first key past the boundary; the opener whose window
    // is still open there sees it, one closed before does not
    scene_base = second_boundary;
    scene_delay = 30000;
    live_single(-400, 3, 7);
    live_single(-40, 4, 8);
    add_item(second_boundary - 10, 0, 5, 0);
    delayed_single(-380, 11, 9);
    delayed_single(-30, 12, 10);
    want(4, 8, 12, 10);
    wanted[$].parity = 1;
    for (int k = 0; k < 20; k++)
      live_single(-29000 + k * 1000, k % 16, 20 + k);

    // after the second boundary, with the shorter delay
    scene_base = second_boundary + 200000;
    live_single(0, 2, 7);
    delayed_single(30, 10, 8);
    want(2, 7, 10, 8);

    sort_items();
    tail(80000);
    stall_percent = 10;
    opener_stall_percent = 10;
    bank_stall_percent = 10;
    front_lag = 1;
    run_scenario(400000);
    check_wanted();
  endtask

  // every lane lost: the first item after the merge front is seeded again comes with a flush
  task automatic flush_case();
    longint start;
    longint jump;
    longint boundaries[$];
    int tau;
    int flush_index;
    tau = pick('{16, 128, 512});
    single_frame(tau, pick('{0, 3000, 30000}), 3);
    commit_margin = 200000;
    start = (64'd5 << 32) - 3000000 + random_below(1000);
    add_item(start, 0, 0, 0);
    random_stream(start + 100, 15000 + random_below(10000), 150, 80, 5, 16);
    boundaries.push_back((items[items.size() - 1].stamp - 400000 - random_below(100000)) & ~64'hFF);
    case (random_below(4))
      0: jump = 50 + random_below(1000);
      1: jump = (64'sd1 << 31) + random_below(100000);
      2: jump = (64'sd1 << 32) - random_below(100000);
      default: jump = (64'sd1 << 40) + random_below(100000);
    endcase
    case (random_below(3))
      0: boundaries.push_back((items[items.size() - 1].stamp + 100000 + random_below(200000))
                              & ~64'hFF);
      1: boundaries.push_back((items[items.size() - 1].stamp + jump + 300000) & ~64'hFF);
      default: ;
    endcase
    flush_index = items.size();
    random_stream(items[items.size() - 1].stamp + jump, 15000 + random_below(10000), 150, 80, 5, 16);
    items[flush_index].flush = 1;
    boundaries.push_back((items[items.size() - 1].stamp - 500000) & ~64'hFF);
    foreach (boundaries[k])
      add_frame(boundaries[k], pick('{16, 128, 512}), pick('{0, 3000, 30000}), random_below(4));
    tail(60000);
    stall_percent = pick('{0, 10, 40});
    opener_stall_percent = pick('{0, 10, 40});
    bank_stall_percent = pick('{0, 30});
    front_lag = random_below(8);
    $display("%s seed %0d: jump %0d, %0d frames", test_name, seed, jump, frames.size());
    run_scenario(2000000);
    check(dut.flushes == 1, $sformatf("%0d flushes counted, expected 1", dut.flushes));
  endtask

  // sustained rate: singles offered on 64 of every 90 core cycles, 64 M/s in data time, with the
  // longest delay; every single opens a window at tau 16, so openers and delayed singles both
  // run at the full rate
  task automatic rate_case();
    longint start;
    int offered;
    int refused;
    int held_back;
    single_frame(16, 1600000, 3);
    commit_margin = 1700000;
    start = 64'd7 << 32;
    add_item(start, 0, 0, 0);
    for (int i = 0; i < 60000; i++)
      add_item(items[items.size() - 1].stamp + 1 + random_below(999), 1, random_below(16),
               random_below(64));
    tail(1650000);
    stall_percent = 29;
    opener_stall_percent = 0;
    bank_stall_percent = 0;
    front_lag = 1;
    latency_spread = 3;
    fork
      run_scenario(400000);
      begin
        offered = 0;
        refused = 0;
        held_back = 0;
        @(negedge reset);
        while (item_next < items.size() - 2) begin
          @(posedge clock);
          if (merged_valid) offered++;
          if (merged_valid && !merged_ready) refused++;
          if (!merged_valid && emit_next - opener_next >= 8) held_back++;
        end
      end
    join
    $display("rate: %0d items offered, %0d refused, %0d cycles held by the opener backlog, line peak %0d",
             offered, refused, held_back, dut.occupancy_peak);
    check(refused == 0 && held_back == 0, "the estimator held back the live stream");
  endtask

  // the fence goes behind the last increment of the older half and ahead of the first of the
  // newer, even when the first opener past the boundary follows at once
  task automatic fence_order_case();
    longint start;
    longint boundary;
    start = 64'd11 << 32;
    single_frame(64, 20000, 3);
    commit_margin = 65536;
    wanted.delete();
    add_item(start, 0, 0, 0);
    boundary = start + 400000;
    add_frame(boundary, 64, 20000, 3);
    scene_delay = 20000;
    for (int k = 0; k < 8; k++) begin
      scene_base = boundary - 300 + k * 100;
      live_single(0, k % 4, 20 + k);
      delayed_single(10, 8 + k % 4, 40 + k);
      want(k % 4, 20 + k, 8 + k % 4, 40 + k);
      wanted[$].parity = (scene_base >= boundary) ? 1 : 0;
    end
    sort_items();
    tail(60000);
    stall_percent = 0;
    opener_stall_percent = 0;
    bank_stall_percent = 0;
    front_lag = 0;
    latency_spread = 1;
    run_scenario(300000);
    check_wanted();
  endtask

  // a core or sram reset in mid-traffic: the pending fence goes to every bank before anything
  // else, no port takes a transfer during the reset, and the first cycle after it accepts one
  task automatic reset_case(input bit core);
    int resets;
    int first_after [8];
    int checked;
    bit taken_first;
    exact = 0;
    single_frame(128, 5000, 3);
    commit_margin = 30000;
    add_item(64'd9 << 32, 0, 0, 0);
    random_stream((64'd9 << 32) + 1000, 30000, 120, 80, 5, 16);
    tail(40000);
    pending_fence_valid = 1;
    pending_fence_parity = 1;
    pending_fence_tag = 19'h1234;
    stall_percent = 10;
    opener_stall_percent = 10;
    bank_stall_percent = 30;
    resets = 0;
    fork
      run_scenario(200000);
      begin
        @(negedge reset);
        for (int r = 0; r < 3; r++) begin
          repeat (3000 + random_below(3000)) @(posedge clock);
          @(negedge clock);
          if (core) begin
            reset = 1;
            disturbed = 1;
          end else
            sram_in_reset = 1;
          for (int c = 0; c < 20; c++) begin
            @(posedge clock);
            if (core)
              check(!merged_ready && !opener_ready && !reg_ready, "port ready during reset");
            check(bank_valid == 0, "bank output valid during reset");
          end
          foreach (first_after[b]) first_after[b] = observed[b].size();
          @(negedge clock);
          if (core) begin
            reset = 0;
            disturbed = 0;
          end else
            sram_in_reset = 0;
          // an access in the first cycle after the reset
          @(posedge clock);
          if (core)
            check(merged_ready && opener_ready, "ports not ready in the first cycle after reset");
          resets++;
          repeat (200) @(posedge clock);
          for (int b = 0; b < 8; b++)
            if (observed[b].size() > first_after[b])
              check(observed[b][first_after[b]].fence && observed[b][first_after[b]].parity
                    && observed[b][first_after[b]].addr == 19'h1234,
                    $sformatf("bank %0d: first command after reset %0d is not the pending fence",
                              b, r));
            else
              check(0, $sformatf("bank %0d: nothing sent after reset %0d", b, r));
        end
      end
    join
    check(resets == 3, "resets not all applied");
    pending_fence_valid = 0;
    exact = 1;
  endtask

  // readback of the per-frame counters over the register bus
  task automatic register_case();
    logic [31:0] value;
    directed_case();
    for (int h = 0; h < 2; h++) begin
      read_register(20'h05000 + 20'(4 * h), value);
      check(value == dut.out.openers[h], $sformatf("openers[%0d] read %0d", h, value));
      read_register(20'h05001 + 20'(4 * h), value);
      check(value == dut.out.openers_empty_delayed[h], $sformatf("empty[%0d] read %0d", h, value));
      read_register(20'h05002 + 20'(4 * h), value);
      check(value == dut.out.increments_half[h], $sformatf("increments[%0d] read %0d", h, value));
    end
    read_register(20'h05008, value);
    check(value == 32'(expected_increments), $sformatf("increments read %0d", value));
    read_register(20'h05FFF, value);
    check(value == 0, "unused address reads zero");
  endtask

  task automatic run_case(input string name);
    items.delete();
    case (name)
      "random": random_case();
      "directed": directed_case();
      "delay_change": delay_change_case();
      "fence_order": fence_order_case();
      "flush": flush_case();
      "rate": rate_case();
      "registers": register_case();
      "core_reset": reset_case(1);
      "sram_reset": reset_case(0);
      default: begin
        $display("unknown test %s", name);
        failed++;
      end
    endcase
  endtask

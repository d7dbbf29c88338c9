#!/usr/bin/env python3
"""Build the merge testbench on copies of the RTL with one planted fault each; every copy must fail."""
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
BUILD = os.path.join(os.environ.get('BUILD', os.path.join(ROOT, 'build', 'merge')), 'planted')
SEEDS = ['1', '2']

FAULTS = {
    'node_skips_second': ('merge_node.sv', "out_item <= count == 2'd2 ? behind : push_item;", "out_item <= push_item;"),
    'lane_view_ahead': ('merge_lane.sv', "MODULE_ID, head_stamp, head_epoch",
                        "MODULE_ID, head_stamp + 32'd256, head_epoch"),
    'no_order_check': ('merge.sv', "next_behind = emit ? head_behind_root : last_valid && head_behind_last;",
                       "next_behind = 1'b0;"),
    'unset_with_items': ('merge.sv', "joining == '0 && tree_empty;", "joining == '0;"),
    'late_frame': ('merge.sv', "late_side <= boundary_valid && !key_older(", "late_side <= boundary_valid && key_older("),
    'dead_split': ('merge_books.sv', "add_after <= remainder[31:0];", "add_after <= whole;"),
    'early_close': ('merge_books.sv', "close_stamp <= boundary + 32'(HOLD_TICKS * FINE_PER_COARSE);",
                    "close_stamp <= boundary;"),
    'cause_from_epoch': ('merge_lane.sv', "next_cause = in_item.crystal[1:0];", "next_cause = in_item.epoch_hi[1:0];"),
    'cut_without_fresh_sample': ('merge_lag.sv', "({LANES{trailing && sample_fresh}} & sample_lane)) & in_tree;",
                                 "({LANES{trailing}} & sample_lane)) & in_tree;"),
    'rejoining_lane_never_cut': ('merge_lane.sv', "cutting <= in_tree && cut_request && !cut;",
                                 "cutting <= mode == LIVE && cut_request && !cut;"),
    'cut_takes_join_marker': ('merge_lane.sv', "      head_first <= 1'b1;\n      tie <= 1'b1;\n",
                              "      head_first <= 1'b1;\n"),
    'dead_from_seed': ('merge_books.sv', "        if (current_seed && !unjoined_known) begin",
                       "        if (current_seed) begin"),
    'late_ahead_of_output': [('merge.sv', "key_older(head.stamp, head.module_id, last_stamp, last_module);",
                              "key_older(head.stamp, head.module_id, last_stamp + 32'd4096, last_module);"),
                             ('merge.sv', "key_older(head.stamp, head.module_id, root.stamp, root.module_id);",
                              "key_older(head.stamp, head.module_id, root.stamp + 32'd4096, root.module_id);")],
    'root_no_bypass': ('merge.sv', "if (root_pop && root.rejoining && !head.first && root.module_id == head.module_id)",
                       "if (1'b0 && root.rejoining && !head.first && root.module_id == head.module_id)"),
    'root_no_loss_hold': ('merge.sv', "assign blocked = (lost_any && root.rejoining) ||",
                          "assign blocked = (1'b0 && root.rejoining) ||"),
    'complete_before_join': ('merge_books.sv', "complete_valid && !(event_valid[complete_lane] && event_code[complete_lane][2:1] == 2'b10) && !reset;",
                             "complete_valid && !reset;"),
    'event_time_of_next_lane': ('merge_books.sv', "stamp_held[l] <= scan[l] ? event_stamp[l] : 32'd0;",
                                "stamp_held[l] <= scan[(l + 1) % LANES] ? event_stamp[l] : 32'd0;"),
    'late_steps_back_to_back': ('merge.sv', "(late_hold || late_step));", "late_hold);"),
    'live_on_grant_alone': ('merge_lane.sv', "|| (seed_grant && seed_request)) begin", "|| seed_grant) begin"),
    'seed_without_idle': ('merge.sv', "&& !(front_valid && !unset) && events_idle;", "&& !(front_valid && !unset);"),
    'books_wait_through_reset': ('merge_books.sv', "        else if (reset)\n          state <= BOOK_IDLE;\n", ""),
    'flush_only_after_seed': ('merge_books.sv', "(segment_active || front_valid)", "segment_active"),
    'spare_not_drained': ('merge.sv', "merged <= spare_valid ? spare : out_item;", "merged <= out_item;"),
    'spare_on_every_emit': ('merge.sv', "    if (head_load)\n      spare_valid <= 1'b0;",
                            "    if (head_load && !emit)\n      spare_valid <= 1'b0;"),
    'cut_waits_for_head': ('merge_lane.sv', "if (cutting && (!head_present || !tie) && !head_pop && event_free) begin",
                           "if (cutting && head_present && !tie && !head_pop && event_free) begin"),
    'led_follows_tree': ('merge.sv', "assign link_in_merge = in_tree & link_valid;", "assign link_in_merge = in_tree;"),
}

sources = ['merge_pkg.sv', 'merge_node.sv', 'merge_lane.sv', 'merge_lag.sv',
           'merge_books.sv', 'merge.sv']
status = 0
for name, edits in FAULTS.items():
    if isinstance(edits, tuple):
        edits = [edits]
    folder = os.path.join(BUILD, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for source in sources:
        text = open(os.path.join(ROOT, 'rtl', 'merge', source)).read()
        for file_name, old, new in edits:
            if source != file_name:
                continue
            if text.count(old) != 1:
                print(f'{name}: the line to change is not in {file_name} exactly once')
                status = 1
                continue
            text = text.replace(old, new)
        open(os.path.join(folder, source), 'w').write(text)
    files = [os.path.join(ROOT, 'rtl', 'common', 'pet_pkg.sv')] + [os.path.join(folder, s) for s in sources]
    files.append(os.path.join(ROOT, 'tb', 'merge', 'tb_merge.sv'))
    build = subprocess.run(['verilator', '--binary', '--timing', '--timescale', '1ns/1ps', '-j', '0',
                            '-Wno-fatal', '-Wno-lint', '-Wno-style', '-O2', '-CFLAGS', '-O2',
                            '-I' + os.path.join(ROOT, 'tb', 'merge'),
                            '--top-module', 'tb_merge', '--Mdir', os.path.join(folder, 'obj'),
                            '-o', '../Vtb_merge'] + files, capture_output=True, text=True)
    if build.returncode != 0:
        print(f'{name}: does not build')
        status = 1
        continue
    caught = []
    for seed in SEEDS:
        run = subprocess.run([os.path.join(folder, 'Vtb_merge'), f'+seed={seed}', '+cycles=110000'],
                             capture_output=True, text=True, timeout=600)
        caught.append(run.returncode != 0 or '0 failed' not in run.stdout)
        first = next((line for line in run.stdout.splitlines() if line.startswith('FAIL')), 'no failure')
        print(f'{name} seed {seed}: {first}')
    if not any(caught):
        print(f'{name}: NOT caught')
        status = 1
sys.exit(status)

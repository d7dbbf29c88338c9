#!/usr/bin/env python3
"""Build the merge testbench on copies of the RTL with one planted fault each; every copy must fail."""
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
BUILD = os.path.join(ROOT, 'build', 'merge', 'planted')
SEEDS = ['1', '2']

FAULTS = {
    'node_view_newest': ('merge_node.sv', "out_view <= count != 2'd0 ? item_view(buffer[0]) : older;",
                         "out_view <= count == 2'd2 ? item_view(buffer[1]) : count != 2'd0 ? item_view(buffer[0]) : older;"),
    'lane_view_ahead': ('merge_lane.sv', 'stamp: view_stamp, module_id: MODULE_ID};',
                        "stamp: view_stamp + 32'd256, module_id: MODULE_ID};"),
    'no_front_check': ('merge_lane.sv', 'if (behind_front) begin', "if (1'b0) begin"),
    'unset_with_items': ('merge.sv', "joining == '0 && tree_empty && !front_busy;", "joining == '0 && !front_busy;"),
    'late_frame': ('merge_lane.sv', '!coarse_older(head_stamp[31:8], boundary_coarse)',
                   'coarse_older(head_stamp[31:8], boundary_coarse)'),
    'dead_split': ('merge_books.sv', 'add_after <= whole - span;', 'add_after <= whole;'),
    'early_close': ('merge_books.sv', "close_point <= boundary_extension + 48'(HOLD_TICKS);",
                    "close_point <= boundary_coarse + 48'(HOLD_TICKS);"),
}

sources = ['merge_pkg.sv', 'merge_node.sv', 'merge_lane.sv', 'merge_front.sv', 'merge_lag.sv',
           'merge_books.sv', 'merge.sv']
status = 0
for name, (file_name, old, new) in FAULTS.items():
    folder = os.path.join(BUILD, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for source in sources:
        text = open(os.path.join(ROOT, 'rtl', 'merge', source)).read()
        if source == file_name:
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

#!/usr/bin/env python3
"""Build the conditioning testbench on copies of the RTL with one planted fault each; every copy must fail."""
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
BUILD = os.path.join(os.environ.get('BUILD', os.path.join(ROOT, 'build', 'cond', 'tb')), 'planted')
SEED = '1'

# fault: (line to change, replacement, verdict that must fail or None for any)
FAULTS = {
    'older_ignores_hold': ("use_older    <= frame_bus.armed && (move ? moved_to_boundary[23] : kept_to_boundary[23]);",
                           "use_older    <= frame_bus.armed && moved_to_boundary[23];",
                           'registered frame decisions'),
    'gate_from_view': ("moved_to_gate     = s3_stamp[31:8] - frame_bus.gate_stamp[31:8];\n"
                       "  assign kept_to_gate      = s4_stamp[31:8] - frame_bus.gate_stamp[31:8];",
                       "moved_to_gate     = s3_stamp[31:8] - frame_view.gate_stamp[31:8];\n"
                       "  assign kept_to_gate      = s4_stamp[31:8] - frame_view.gate_stamp[31:8];",
                       'registered frame decisions'),
}

status = 0
for name, (old, new, verdict) in FAULTS.items():
    folder = os.path.join(BUILD, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    text = open(os.path.join(ROOT, 'rtl', 'cond', 'conditioning.sv')).read()
    if text.count(old) != 1:
        print(f'{name}: the line to change is not in conditioning.sv exactly once')
        status = 1
        continue
    open(os.path.join(folder, 'conditioning.sv'), 'w').write(text.replace(old, new))
    files = [os.path.join(ROOT, 'rtl', 'common', 'pet_pkg.sv'), os.path.join(folder, 'conditioning.sv'),
             os.path.join(ROOT, 'rtl', 'cond', 'conditioning_array.sv'),
             os.path.join(ROOT, 'tb', 'cond', 'tb_conditioning.sv')]
    build = subprocess.run(['verilator', '--binary', '--timing', '--timescale', '1ns/1ps', '-j', '3',
                            '-Wno-fatal', '-Wno-lint', '-Wno-style', '-O2', '-CFLAGS', '-O2',
                            '--top-module', 'tb_conditioning', '--Mdir', os.path.join(folder, 'obj'),
                            '-o', '../Vtb_conditioning'] + files, capture_output=True, text=True)
    if build.returncode != 0:
        print(f'{name}: does not build')
        status = 1
        continue
    run = subprocess.run([os.path.join(folder, 'Vtb_conditioning'), f'+seed={SEED}', '+runs=2'],
                         capture_output=True, text=True, timeout=900)
    failures = [line for line in run.stdout.splitlines() if line.startswith('FAIL')]
    print(f'{name}: ' + ('; '.join(failures) if failures else 'no failure'))
    if verdict is None:
        caught = run.returncode != 0 or bool(failures)
    else:
        caught = any(verdict in line for line in failures)
    if not caught:
        print(f'{name}: NOT caught' + (f' by "{verdict}"' if verdict else ''))
        status = 1
sys.exit(status)

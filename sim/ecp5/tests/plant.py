#!/usr/bin/env python3
import pathlib
import re
import subprocess
import sys

here = pathlib.Path(__file__).resolve().parent
models = here.parent
build = pathlib.Path(sys.argv[1])
build.mkdir(parents=True, exist_ok=True)
benches = {"tb_dp16kd": ["dp16kd_vector.sv", "tb_dp16kd.sv"], "tb_mult18x18d": ["tb_mult18x18d.sv"]}

caught = 0
missed = 0
rows = [line.split("\t") for line in (here / "planted.txt").read_text().splitlines()
        if line.strip() and not line.startswith("#")]
for number, (model, bench, text, replacement) in enumerate(rows):
    source = (models / model).read_text()
    if source.count(text) < 1:
        print(f"FAIL fault {number}: '{text}' is not in {model}")
        missed += 1
        continue
    planted = build / f"fault{number}_{model}"
    planted.write_text(source.replace(text, replacement))
    binary = build / f"fault{number}.vvp"
    files = [str(planted)] + [str(here / name) for name in benches[bench]]
    compiled = subprocess.run(["iverilog", "-g2012", "-s", bench, "-o", str(binary)] + files,
                              capture_output=True, text=True)
    if compiled.returncode != 0:
        print(f"FAIL fault {number}: does not compile\n{compiled.stderr}")
        missed += 1
        continue
    run = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=600)
    summary = [line for line in run.stdout.splitlines() if re.fullmatch(r"\d+ passed, \d+ failed", line)]
    clean = run.returncode == 0 and summary and summary[-1].endswith(" 0 failed")
    if clean:
        print(f"FAIL fault {number} in {model} not caught: {text} -> {replacement}")
        missed += 1
    else:
        print(f"fault {number} in {model} caught: {summary[-1] if summary else 'no summary'}")
        caught += 1

print(f"{caught} passed, {missed} failed")
sys.exit(1 if missed else 0)

#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
case_dir=$root/tests/cases/tools_flow
step=${1:?synth or check}
out=${2:?output folder}
mkdir -p "$out"

if [ "$step" = synth ]; then
  yosys -q -l "$out/synth.log" -p "read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v \
    $case_dir/flow_top.sv --top flow_top; synth_ecp5 -nowidelut -json $out/flow.json"
  exit 0
fi

status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$out/flow.json" \
  --lpf "$case_dir/pins.lpf" --lpf "$case_dir/clocks.lpf" --placer static --seed 1 \
  --report "$out/report.json" --detailed-timing-report --write "$out/routed.json" -l "$out/pnr.log" -q || status=1

python3 "$root/tools/io_check.py" "$out/flow.json" "$case_dir/pins.lpf" "$case_dir/clocks.lpf" || status=1
python3 "$root/tools/timing_summary.py" --report "$out/report.json" --log "$out/pnr.log" --routed "$out/routed.json" \
  --clock link=125 --clock core=100 --output "$out/timing.md" > /dev/null || status=1
python3 "$root/tools/crossings.py" --list "$case_dir/crossings.txt" --routed "$out/routed.json" \
  --report "$out/report.json" --output "$out/crossings.md" > /dev/null || status=1
python3 "$root/tools/placement_png.py" "$out/routed.json" "$out/placement.png" --units "$case_dir/units.txt" \
  --title "flow_top seed 1" || status=1
exit $status

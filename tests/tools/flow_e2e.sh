#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
case_dir=$root/tests/cases/tools_flow
out=${1:-$root/build/tools/e2e}
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

outcome() {
  local want=$1 name=$2
  shift 2
  if "$@" > "$out/$name.log" 2>&1; then got=pass; else got=fail; fi
  if [ "$got" = "$want" ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name: expected $want, see $out/$name.log"
  fi
}

# the unmodified design passes every check
outcome pass synth "$root/tests/tools/flow_check.sh" synth "$out/flow"
outcome pass checks "$root/tests/tools/flow_check.sh" check "$out/flow"

# planted faults in the inputs of each tool
grep -v busy_level "$case_dir/crossings.txt" > "$out/unlisted.txt"
outcome fail unlisted_crossing python3 "$root/tools/crossings.py" --list "$out/unlisted.txt" \
  --routed "$out/flow/routed.json" --report "$out/flow/report.json"
sed 's/write_gray_meta  3.0/write_gray_meta  0.5/' "$case_dir/crossings.txt" > "$out/tight.txt"
outcome fail crossing_bound python3 "$root/tools/crossings.py" --list "$out/tight.txt" \
  --routed "$out/flow/routed.json" --report "$out/flow/report.json"
outcome fail core_target python3 "$root/tools/timing_summary.py" --report "$out/flow/report.json" \
  --log "$out/flow/pnr.log" --routed "$out/flow/routed.json" --clock link=125 --clock core=160
grep -v '"gain\[0\]"' "$case_dir/pins.lpf" > "$out/short.lpf"
outcome fail missing_pin python3 "$root/tools/io_check.py" "$out/flow/flow.json" "$out/short.lpf" \
  "$case_dir/clocks.lpf"

# the drawn faults of this design's table, each in a copy of the repository
outcome pass mutations python3 "$root/tools/mutate.py" --table "$case_dir/mutations.tsv" \
  --scratch "$out/mutations" ci

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

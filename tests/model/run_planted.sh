#!/bin/sh
# Builds the directed tests against copies of the reference model, each with one
# planted fault, and passes only if every copy fails a test that the unplanted
# model passes.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${BUILD:-$root/build/stats}/model_planted
rm -rf "$out"
mkdir -p "$out"

# name @ file @ original text @ planted text
cat > "$out/faults" <<'EOF'
window_closes_at_tau@model.cpp@time - window.time > window.tau@time - window.time >= window.tau
interval_open_at_tau@model.cpp@if (entry.shifted() - time_a > s.tau) break;@if (entry.shifted() - time_a >= s.tau) break;
no_clear_rule@model.cpp@bool clear = !(delayed_have && time_a - delayed_open <= delayed_tau);@bool clear = true;
bin_keyed_by_opener@model.cpp@uint32_t bin = first_is_i(module_a, partner->module)@uint32_t bin = true
packet_timeout_126@model.cpp@coarse >= packet.coarse_time + kPacketTimeoutTicks@coarse > packet.coarse_time + kPacketTimeoutTicks
energy_low_exclusive@model.cpp@energy < s.energy_low@energy <= s.energy_low
acceptance_short@formats.cpp@distance <= 8 + nfov@distance < 8 + nfov
dead_time_unsplit@model.cpp@int64_t frame_start = std::max(begin, clock.start(f));@int64_t frame_start = begin;
offset_zero_extended@model.cpp@ExtTime corrected = raw_time + s.config.offsets[module];@ExtTime corrected = raw_time + static_cast<uint16_t>(s.config.offsets[module]);
gain_rounded@formats.h@(static_cast<uint64_t>(raw) * gain) >> 14@(static_cast<uint64_t>(raw) * gain + 8192) >> 14
lane_rotation_shifted@model.cpp@packet_sequence % kListLanes@(packet_sequence + 1) % kListLanes
crc_initial_zero@formats.h@uint16_t crc = 0xFFFF@uint16_t crc = 0x0000
EOF

plant() {
  name=$1; file=$2; original=$3; planted=$4
  dir=$out/$name
  mkdir -p "$dir/refmodel"
  cp "$root"/refmodel/*.cpp "$root"/refmodel/*.h "$root/refmodel/Makefile" "$dir/refmodel/"
  if ! python3 - "$dir/refmodel/$file" "$original" "$planted" <<'PY'
import sys
path, original, planted = sys.argv[1:4]
text = open(path).read()
if text.count(original) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(original, planted))
PY
  then
    echo "$name: fault text not found once in $file" > "$dir/result"
    return
  fi
  if ! make -s -C "$here" BUILD="$dir/build" REFMODEL="$dir/refmodel" > "$dir/build.log" 2>&1; then
    echo "$name: build failed" > "$dir/result"
    return
  fi
  "$dir/build/model_tests" > "$dir/test.log" 2>&1
  status=$?
  closing=$(tail -n 1 "$dir/test.log")
  first=$(grep '^FAIL ' "$dir/test.log" | grep -vxF -f "$out/baseline.fails" | head -n 1)
  if [ "$status" != 0 ] && [ -n "$first" ]; then
    echo "caught $name: $closing; $first" > "$dir/result"
  else
    echo "NOT CAUGHT $name: $closing" > "$dir/result"
  fi
}

# failures of the unplanted model, which a fault must add to
make -s -C "$here" > "$out/baseline.build.log" 2>&1 || { echo "baseline build failed"; echo "0 passed, 1 failed"; exit 1; }
"${BUILD:-$root/build/stats}/model_tests" > "$out/baseline.log" 2>&1
grep '^FAIL ' "$out/baseline.log" > "$out/baseline.fails"
echo "baseline: $(tail -n 1 "$out/baseline.log")"

while IFS=@ read -r name file original planted; do
  echo "$name"
done < "$out/faults" > "$out/names"

# one background shell per fault
while IFS=@ read -r name file original planted; do
  (plant "$name" "$file" "$original" "$planted") &
done < "$out/faults"
wait

caught=0
missed=0
while read -r name; do
  line=$(cat "$out/$name/result" 2>/dev/null || echo "NOT CAUGHT $name: no result")
  echo "$line"
  case $line in
    caught*) caught=$((caught + 1)) ;;
    *) missed=$((missed + 1)) ;;
  esac
done < "$out/names"
echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]

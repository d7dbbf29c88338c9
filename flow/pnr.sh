#!/usr/bin/env bash
# usage: flow/pnr.sh SYNTH_DIRECTORY SEED OUTPUT_DIRECTORY
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
synth=$1
seed=$2
output=$3
mkdir -p "$output"

# heap placer, because the static placer's placements of this image did not route
nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$synth/pet_top.json" \
  --lpf "$root/constraints/pins.lpf" --lpf "$root/constraints/clocks.lpf" \
  --pre-place "$root/flow/regions.py" \
  --placer heap --seed "$seed" \
  --report "$output/report.json" --detailed-timing-report \
  --write "$output/routed.json" --textcfg "$output/pet_top.config" \
  --log "$output/pnr.log"

ecppack --compress "$output/pet_top.config" "$output/pet_top.bit"

#!/usr/bin/env bash
# usage: flow/pnr.sh SYNTH_DIRECTORY SEED OUTPUT_DIRECTORY [lock|regions]
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
synth=$1
seed=$2
output=$3
placement=${4:-lock}
mkdir -p "$output"

# the shell is bound to the sites of flow/shell_lock.tsv before placement (lock), or placed
# into its regions for a new lock, which needs no routes (regions)
results=(--report "$output/report.json" --detailed-timing-report --write "$output/routed.json"
         --textcfg "$output/pet_top.config")
if [ "$placement" = regions ]; then
  # placed alone, the shell would spread over its whole regions and leave the core no free
  # tile, so it is spread to a higher density than the default of 0.75
  results=(--placer-heap-beta 0.9 --no-route --write "$output/placed.json")
fi

# heap placer, because the static placer's placements of this image did not route. The
# legaliser's limit of attempts per cell is meant to be the square of the cell count over 8,
# but the product overflows at this size and leaves the floor of 10,000, which a free core
# cell inside the locked shell can exceed; 0 removes the limit. A cell placed within the
# limit is placed alike.
nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$synth/pet_top.json" \
  --lpf "$root/constraints/pins.lpf" --lpf "$root/constraints/clocks.lpf" \
  --pre-place "$root/flow/$placement.py" \
  --placer heap --placer-heap-cell-placement-timeout 0 --seed "$seed" \
  "${results[@]}" --log "$output/pnr.log"

if [ "$placement" = lock ]; then
  ecppack --compress "$output/pet_top.config" "$output/pet_top.bit"
fi

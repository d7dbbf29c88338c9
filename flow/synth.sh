#!/usr/bin/env bash
# usage: flow/synth.sh IMAGE NFOV_MAX OUTPUT_DIRECTORY
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
image=$1
nfov=$2
output=$3
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
mkdir -p "$output"
sources=$(sed "s|^|$root/|" "$root/flow/sources.f" | tr '\n' ' ')

yosys -l "$output/synth.log" -q -p "
  read_slang -v $cells -v $root/flow/ecp5_io_cells.v $sources --top pet_top -G IMAGE=$image -G NFOV_MAX=$nfov;
  synth_ecp5 -top pet_top -nowidelut -json $output/pet_top.json;
  tee -o $output/utilization.txt stat"

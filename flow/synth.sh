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
  synth_ecp5 -top pet_top -nowidelut -run begin:map_ffs;
  # a sync reset shared by fewer than eight flip-flops goes into LUT logic, because the eight
  # flip-flops of a logic tile share one LSR net and a small reset set locks a whole tile
  dfflegalize -minsrst 8 -cell \$_DFF_?_ 01 -cell \$_DFF_?P?_ r -cell \$_SDFF_?P?_ r -cell \$_DFFE_??_ 01 \
    -cell \$_DFFE_?P??_ r -cell \$_SDFFE_?P??_ r -cell \$_DLATCH_?_ x;
  synth_ecp5 -top pet_top -nowidelut -run map_ffs: -json $output/pet_top.json;
  tee -o $output/utilization.txt stat"

#!/usr/bin/env bash
# usage: flow/synth_shell.sh NFOV_MAX OUTPUT_DIRECTORY
# Each shell module is mapped on its own, with nothing of the core in the same run, so that its
# netlist and cell names depend on its own source alone. Both images take these netlists.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
nfov=$1
output=$2
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
mkdir -p "$output"
sources=$(sed "s|^|$root/|" "$root/flow/sources.f" | tr '\n' ' ')

script="read_slang --best-effort-hierarchy -v $cells -v $root/flow/ecp5_io_cells.v $sources --top pet_top \
  -G IMAGE=0 -G NFOV_MAX=$nfov; hierarchy -top pet_top; design -save elaborated;"
index=0
while read -r module; do
  script+="
  design -load elaborated;
  hierarchy -top $module;
  synth_ecp5 -top $module -nowidelut -run begin:map_ffs;
  dfflegalize -minsrst 8 -cell \$_DFF_?_ 01 -cell \$_DFF_?P?_ r -cell \$_SDFF_?P?_ r -cell \$_DFFE_??_ 01 \
    -cell \$_DFFE_?P??_ r -cell \$_SDFFE_?P??_ r -cell \$_DLATCH_?_ x;
  synth_ecp5 -top $module -nowidelut -run map_ffs: -json $output/module-$index.json;
  tee -a $output/utilization.txt stat;"
  index=$((index + 1))
done < "$root/flow/shell_modules.txt"

rm -f "$output/utilization.txt" "$output"/module-*.json
yosys -l "$output/synth.log" -q -p "$script"

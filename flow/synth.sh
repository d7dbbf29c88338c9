#!/usr/bin/env bash
# usage: flow/synth.sh IMAGE NFOV_MAX OUTPUT_DIRECTORY [SHELL_DIRECTORY|none]
# The shell modules are left as black boxes in core.json and filled in from the netlists of
# flow/synth_shell.sh, which are made into OUTPUT_DIRECTORY/shell unless given (none leaves
# core.json alone).
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
image=$1
nfov=$2
output=$3
shell=${4:-$output/shell}
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
mkdir -p "$output"
sources=$(sed "s|^|$root/|" "$root/flow/sources.f" | tr '\n' ' ')
shell_modules=$(sed 's/\$.*/$*/' "$root/flow/shell_modules.txt" | sort -u | tr '\n' ' ')

yosys -l "$output/synth.log" -q -p "
  read_slang --best-effort-hierarchy -v $cells -v $root/flow/ecp5_io_cells.v $sources --top pet_top \
    -G IMAGE=$image -G NFOV_MAX=$nfov;
  hierarchy -top pet_top;
  blackbox $shell_modules;
  synth_ecp5 -top pet_top -nowidelut -run begin:map_ffs;
  # a sync reset shared by fewer than eight flip-flops goes into LUT logic, because the eight
  # flip-flops of a logic tile share one LSR net and a small reset set locks a whole tile
  dfflegalize -minsrst 8 -cell \$_DFF_?_ 01 -cell \$_DFF_?P?_ r -cell \$_SDFF_?P?_ r -cell \$_DFFE_??_ 01 \
    -cell \$_DFFE_?P??_ r -cell \$_SDFFE_?P??_ r -cell \$_DLATCH_?_ x;
  synth_ecp5 -top pet_top -nowidelut -run map_ffs: -json $output/core.json;
  tee -o $output/utilization.txt stat"

if [ "$shell" != none ]; then
  [ -n "${4:-}" ] || "$root/flow/synth_shell.sh" "$nfov" "$shell"
  python3 "$root/flow/stitch_shell.py" "$output/core.json" "$output/pet_top.json" "$shell"/module-*.json
fi

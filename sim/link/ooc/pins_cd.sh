#!/bin/sh
# LVDS input with DELAYF and IDDRX2F on a C pin (D as complement) of the left and right banks,
# an A pin for comparison, a D pin used as the true input, which must be refused, and the
# LVDS25 name, which nextpnr takes but ecppack refuses, so the constraints must say LVDS
set -u
here=$(cd "$(dirname "$0")" && pwd)
out=$1
mkdir -p "$out"
cd "$out"
yosys -q -p "read_verilog $here/pins_cd.v; synth_ecp5 -nowidelut -top pins_cd -json pins_cd.json" > pins_cd.yosys.log 2>&1 || { echo "FAIL: synthesis"; exit 1; }
failed=0
for case in "bank7_c C2 C4 D4 pass LVDS C" "bank7_a C2 D4 B1 pass LVDS A" "bank2_c C25 C23 D23 pass LVDS C" \
            "bank2_c17 C25 E24 D23 pass LVDS C" "bank7_d_as_true C2 C3 D4 fail LVDS D" "bank7_c_lvds25 C2 C4 D4 fail LVDS25 C"; do
  set -- $case
  name=$1
  cat > $name.lpf <<LPF
LOCATE COMP "ref_clock" SITE "$2";
IOBUF PORT "ref_clock" IO_TYPE=LVDS;
LOCATE COMP "link_in" SITE "$3";
IOBUF PORT "link_in" IO_TYPE=$6;
LOCATE COMP "result" SITE "$4";
IOBUF PORT "result" IO_TYPE=LVCMOS25;
FREQUENCY PORT "ref_clock" 125 MHZ;
LPF
  result=fail
  if nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json pins_cd.json --lpf $name.lpf --textcfg $name.config > $name.pnr.log 2>&1 \
     && ecppack --compress $name.config $name.bit > $name.pack.log 2>&1 \
     && grep -q "IDDRXN.MODE IDDRX2" $name.config && grep -q "PIO$7\.BASE_TYPE INPUT_LVDS" $name.config; then
    result=pass
  fi
  echo "$name: link_in on $3, expected $5, got $result"
  [ "$result" = "$5" ] || failed=$((failed + 1))
done
echo "$((6 - failed)) passed, $failed failed"
[ $failed -eq 0 ]

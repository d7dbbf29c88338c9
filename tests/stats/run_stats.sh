#!/bin/sh
# usage: run_stats.sh short|long|planted [jobs]
#        DURATION_US overrides every case's data time
#        run_stats.sh seeds CASE [count] [jobs]   (long runs of one case over seeds 3001 on)
set -u
variant=${1:-short}
jobs=${2:-15}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD:-$root/build/stats}
program=$build/stats_check
cases=$root/tests/cases

case $variant in
  short|long|planted) ;;
  seeds) name=${2:?case name}; count=${3:-14}; jobs=${4:-15} ;;
  *) echo "usage: $0 short|long|planted [jobs] | seeds CASE [count] [jobs]"; exit 2 ;;
esac
if [ ! -x "$program" ]; then
  echo "missing $program"
  echo "0 passed, 1 failed"
  exit 1
fi

out=$build/$variant
rm -rf "$out"
mkdir -p "$out"

# one line per run: name, variant, case file, fault
if [ "$variant" = seeds ]; then
  seq 3001 $((3000 + count)) | while read -r seed; do
    echo "${name}_seed$seed long $cases/$name.cfg - $seed"
  done > "$out/runs"
elif [ "$variant" = planted ]; then
  {
    echo "randoms_scale short $cases/stats_randoms_a_tau4.cfg scale"
    echo "randoms_scale_pairs short $cases/stats_randoms_c_tau4.cfg scale"
    echo "hotblock_mirror short $cases/stats_hotblock.cfg mirror"
    echo "sweep_shift short $cases/stats_sweep.cfg shift"
  } > "$out/runs"
else
  for file in "$cases"/stats_*.cfg; do
    name=$(basename "$file" .cfg)
    echo "$name $variant $file -"
  done > "$out/runs"
fi

start=$(date +%s)
xargs -P "$jobs" -L 1 sh -c '
  out=$1; program=$2; name=$3; variant=$4; file=$5; fault=$6; seed=${7:-}
  set -- "$variant" "$file" --summary "$out/$name.txt"
  [ "$fault" != - ] && set -- "$@" --fault "$fault"
  [ -n "$seed" ] && set -- "$@" --seed "$seed"
  [ -n "${DURATION_US:-}" ] && set -- "$@" --duration-us "$DURATION_US"
  begin=$(date +%s)
  timeout 3600 "$program" "$@" > "$out/$name.log" 2>&1
  echo $? > "$out/$name.status"
  echo $(( $(date +%s) - begin )) > "$out/$name.seconds"
' sh "$out" "$program" < "$out/runs"
elapsed=$(( $(date +%s) - start ))

passed=0
failed=0
while read -r name run_variant file fault seed; do
  status=$(cat "$out/$name.status" 2>/dev/null || echo 99)
  seconds=$(cat "$out/$name.seconds" 2>/dev/null || echo ?)
  closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$name.log" 2>/dev/null | tail -n 1)
  if [ "$variant" = planted ]; then
    # the planted fault must make the check fail
    if [ "$status" != 0 ] && grep -q '^FAIL ' "$out/$name.log"; then
      passed=$((passed + 1)); verdict="caught"
    else
      failed=$((failed + 1)); verdict="NOT CAUGHT"
    fi
    printf '%-24s %-10s %6ss  %s\n' "$name" "$verdict" "$seconds" "${closing:-no closing line}"
    grep '^FAIL ' "$out/$name.log" | head -n 3 | sed 's/^/    /'
    continue
  fi
  if [ -n "$closing" ]; then
    set -- $closing
    passed=$((passed + $1))
    failed=$((failed + $3))
  else
    failed=$((failed + 1))
    closing="no closing line"
  fi
  if [ "$status" != 0 ] && [ "${closing#*, }" = "0 failed" ]; then
    failed=$((failed + 1))
    closing="$closing, exit $status"
  fi
  printf '%-28s %6ss  %s\n' "$name" "$seconds" "$closing"
done < "$out/runs"
if [ "$variant" = seeds ]; then
  # spread of E/R - 1 over the seeds, clear rule and legacy rule
  cat "$out"/*.log | awk '
    /^clear rule: E\/R - 1 = / { v = $7; sub("%", "", v); n++; s += v; q += v * v }
    /^legacy rule: E\/R - 1 = / { v = $7; sub("%", "", v); m++; t += v; r += v * v }
    END {
      if (n) printf "clear rule E/R - 1 over %d seeds: mean %+.4f%%, sd %.4f%%, mean error %.4f%%\n", n, s / n, sqrt(q / n - (s / n) ^ 2), sqrt((q / n - (s / n) ^ 2) / n)
      if (m) printf "legacy rule E/R - 1 over %d seeds: mean %+.4f%%, sd %.4f%%\n", m, t / m, sqrt(r / m - (t / m) ^ 2)
    }'
fi
echo "summaries in $out, $elapsed s wall"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]

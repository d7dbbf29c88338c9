#!/bin/sh
# usage: run_cases.sh BUILD_DIRECTORY CASE.cfg...
# Each case is generated, modelled with predicted lane events, and modelled again
# with the events and boundaries it reported, which must give the same outputs.
build=$1
shift
passed=0
failed=0
for path in "$@"; do
  name=$(basename "$path" .cfg)
  directory=$build/cases/$name
  rm -rf "$directory"
  mkdir -p "$directory"
  if "$build/pet_gen" "$path" "$directory/streams" > "$directory/gen.log" 2>&1 &&
     "$build/pet_model" "$path" "$directory/streams" "$directory/out" --merged > "$directory/model.log" 2>&1 &&
     "$build/pet_model" "$path" "$directory/streams" "$directory/replay" --merged \
       --events "$directory/out/events.txt" --boundaries "$directory/out/boundaries.txt" \
       > "$directory/replay.log" 2>&1 &&
     diff -r "$directory/out" "$directory/replay" > "$directory/replay.diff"; then
    echo "pass  $name: $(cat "$directory/model.log")"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: see $directory"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]

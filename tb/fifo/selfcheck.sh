#!/usr/bin/env bash
# Run the bench on a copy of the FIFO sources for every planted fault in mutants.tsv
# usage: selfcheck.sh RTL_DIR WORK_DIR [SEED]
set -u
rtl=$1
work=$2
seed=${3:-1}
bench=$(cd "$(dirname "$0")" && pwd)

passed=0
failed=0

while IFS=$'\t' read -r name file from to expected; do
  case "$name" in ''|'#'*) continue ;; esac
  copy="$work/$name"
  rm -rf "$copy"
  mkdir -p "$copy/rtl"
  cp "$rtl/async_fifo.sv" "$rtl/sync_level.sv" "$rtl/sync_reset_handshake.sv" "$rtl/reset_sync.sv" "$copy/rtl/"

  # the text must occur exactly once, or the fault has lost its line
  if ! python3 - "$copy/rtl/$file" "$from" "$to" <<'PLANT'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"{path}: '{old}' found {text.count(old)} times")
open(path, "w").write(text.replace(old, new))
PLANT
  then
    echo "FAIL  $name: could not be planted"
    failed=$((failed + 1))
    continue
  fi

  bash "$bench/run.sh" "$copy/rtl" "$copy/obj" "$seed" > "$copy/result.log" 2>&1
  status=$?
  closing=$(tail -1 "$copy/result.log")
  if ! [[ "$closing" =~ ^[0-9]+\ passed,\ [0-9]+\ failed$ ]] || grep -q '^build failed' "$copy/result.log"; then
    echo "FAIL  $name: bench did not run ($closing)"
    failed=$((failed + 1))
  elif [ "$expected" = caught ] && [ $status -ne 0 ]; then
    echo "pass  $name caught ($closing)"
    passed=$((passed + 1))
  elif [ "$expected" = "not shown" ] && [ $status -eq 0 ]; then
    echo "pass  $name not shown, as listed ($closing)"
    passed=$((passed + 1))
  else
    echo "FAIL  $name expected $expected, bench gave $closing"
    failed=$((failed + 1))
  fi
done < "$bench/mutants.tsv"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/usr/bin/env bash
# Planted faults of the camera bench: every row of faults.tsv must make its check fail, and that check must
# pass on the same test without the fault
set -u
BENCH=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$BENCH/../.." && pwd)
RTL_DIR=${RTL_DIR:-$ROOT/rtl}
WORK=${WORK:-$ROOT/build/tb_camera/selfcheck}
ONLY=${ONLY:-}
BINARY=Vcam_capture
mkdir -p "$WORK"

# clean runs are made afresh for the RTL under test
rm -f "$WORK"/clean-*.log

make -C "$BENCH" build RTL_DIR="$RTL_DIR" OBJ="$WORK/base" > "$WORK/build.log" 2>&1 ||
  { echo "the bench does not build, see $WORK/build.log"; exit 1; }
BASE=$WORK/base/$BINARY

caught=0
missed=0
summary=$WORK/summary.txt
: > "$summary"

while IFS=$'\t' read -r id kind check test file original replacement; do
  case "$id" in ''|'#'*) continue ;; esac
  if [ -n "$ONLY" ] && [ "$id" != "$ONLY" ]; then continue; fi
  log=$WORK/$id.log
  binary=$BASE
  arguments="--only=$test"
  status=run

  # the check must hold on this test before the fault is planted
  clean=$WORK/clean-$test.log
  [ -f "$clean" ] || timeout 600 "$BASE" --only="$test" > "$clean" 2>&1
  if grep -q "^FAIL $check:" "$clean"; then status=unclean; fi

  if [ "$status" = run ] && [ "$kind" = rtl ]; then
    copy=$WORK/$id
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r "$RTL_DIR" "$copy/rtl"
    if ! python3 - "$copy/rtl/$file" "$original" "$replacement" <<'PLANT'
import sys
path, original, replacement = (argument.replace("\\n", "\n") for argument in sys.argv[1:4])
text = open(path).read()
if text.count(original) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(original, replacement))
PLANT
    then
      status=stale
    elif ! make -C "$BENCH" build RTL_DIR="$copy/rtl" OBJ="$copy/obj" > "$copy/build.log" 2>&1; then
      status=unbuilt
    else
      binary=$copy/obj/$BINARY
    fi
  elif [ "$status" = run ]; then
    arguments="$arguments --corrupt=$check"
  fi

  if [ "$status" = run ]; then
    timeout 600 "$binary" $arguments > "$log" 2>&1
    code=$?
    if [ $code -ne 0 ] && grep -q "^FAIL $check:" "$log"; then status=caught; else status=missed; fi
  fi
  if [ "$kind" = rtl ]; then rm -rf "$WORK/$id/obj" "$WORK/$id/rtl"; fi
  if [ "$status" = caught ]; then caught=$((caught + 1)); else missed=$((missed + 1)); fi
  printf '%-4s %-6s %-20s %-16s %s\n' "$id" "$kind" "$check" "$test" "$status" | tee -a "$summary"
done < "$BENCH/faults.tsv"

echo "$caught caught, $missed not caught" | tee -a "$summary"
[ "$missed" -eq 0 ]

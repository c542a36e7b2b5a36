#!/usr/bin/env bash
# Builds the bench and runs it with one closing count; a bench that cannot build or run counts as failed
make_command=$1
build=$2
bench_args=$3
limit=${4:-600}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
mkdir -p "$build"

start=$(date +%s)
if ! $make_command -C "$here" --no-print-directory build BUILD="$build" >"$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "FAIL bench.build: the top-level bench did not build"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "build $(( $(date +%s) - start )) s"

# shellcheck disable=SC2086
(cd "$root" && timeout "$limit" "$build/obj/Vtb_top" $bench_args) >"$build/bench.log" 2>&1
status=$?
cat "$build/bench.log"
line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/bench.log" | tail -n 1)
if [ -z "$line" ]; then
  [ $status -eq 124 ] && echo "FAIL bench.timeout: the bench ran past $limit s"
  echo "FAIL bench.count: no closing count (exit $status)"
  echo "0 passed, 1 failed"
  exit 1
fi
passed=$(echo "$line" | cut -d' ' -f1)
failed=$(echo "$line" | cut -d' ' -f3)
if [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; then
  echo "FAIL bench.exit: exit status $status with no failed check"
  failed=1
fi
echo "total $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

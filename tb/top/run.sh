#!/usr/bin/env bash
# Builds the bench and runs it in parallel shards with one closing count; a bench that cannot build or run counts as failed
make_command=$1
build=$2
bench_args=$3
limit=${4:-600}
# one shard a core, leaving three for place and route and the rest of CI
cores=$(nproc)
default_shards=$((cores - 3 < 4 ? 4 : (cores - 3 > 12 ? 12 : cores - 3)))
shards=${SHARDS:-$default_shards}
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

pids=()
for ((shard = 0; shard < shards; shard++)); do
  # shellcheck disable=SC2086
  (cd "$root" && exec timeout "$limit" "$build/obj/Vtb_top" $bench_args --shard=$shard/$shards) \
    >"$build/bench.$shard.log" 2>&1 &
  pids+=($!)
done

passed=0
failed=0
for ((shard = 0; shard < shards; shard++)); do
  wait "${pids[$shard]}"
  status=$?
  log="$build/bench.$shard.log"
  grep -v '^[0-9]* passed, [0-9]* failed$' "$log"
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ -z "$line" ]; then
    [ $status -eq 124 ] && echo "FAIL bench.timeout: shard $shard ran past $limit s"
    echo "FAIL bench.count: shard $shard gave no closing count (exit $status)"
    failed=$((failed + 1))
    continue
  fi
  shard_passed=$(echo "$line" | cut -d' ' -f1)
  shard_failed=$(echo "$line" | cut -d' ' -f3)
  if [ "$status" -ne 0 ] && [ "$shard_failed" -eq 0 ]; then
    echo "FAIL bench.exit: shard $shard exited with $status and no failed check"
    shard_failed=1
  fi
  passed=$((passed + shard_passed))
  failed=$((failed + shard_failed))
done
echo "total $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Builds the covered bench and runs the suite in parallel shards, each test writing its counts to the data folder
make_command=$1
build=$2
data=$3
bench_args=$4
limit=${5:-5400}
shards=${SHARDS:-2}
mkdir -p "$build"
rm -rf "$data"
mkdir -p "$data"
results=$(dirname "$data")

start=$(date +%s)
if ! $make_command --no-print-directory build >"$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "FAIL coverage.build: the covered bench did not build"
  exit 1
fi
echo "build $(( $(date +%s) - start )) s"

pids=()
for ((shard = 0; shard < shards; shard++)); do
  # shellcheck disable=SC2086
  (cd "$build" && COVERAGE_DIR="$data" exec timeout "$limit" "$build/obj/Vtb_top" $bench_args --shard=$shard/$shards) \
    >"$results/bench.$shard.log" 2>&1 &
  pids+=($!)
done

status=0
for ((shard = 0; shard < shards; shard++)); do
  wait "${pids[$shard]}"
  code=$?
  log="$results/bench.$shard.log"
  grep -E '^(PASS|FAIL) ' "$log"
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ -z "$line" ]; then
    [ $code -eq 124 ] && echo "FAIL coverage.timeout: shard $shard ran past $limit s"
    echo "FAIL coverage.shard: shard $shard gave no closing count (exit $code), its coverage is incomplete"
    status=1
    continue
  fi
  echo "shard $shard: $line"
done
echo "run $(( $(date +%s) - start )) s, $(ls "$data"/*.dat 2>/dev/null | wc -l) coverage files"
exit $status

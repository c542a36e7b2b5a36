#!/usr/bin/env bash
# Builds the network bench and runs it twice (RXC a little fast, then a little slow), with one closing count
make_command=$1
build=$2
bench_args=$3
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$build"

if ! $make_command -C "$here" --no-print-directory build BUILD="$build" OBJ="$build/obj" >"$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "FAIL bench.build: the network bench did not build"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
run() {
  local name=$1 args=$2 log="$build/bench_$1.log"
  echo "== run $name: $args"
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/Vtb_network_top" $args >"$log" 2>&1
  local status=$? line
  cat "$log"
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ -z "$line" ]; then
    [ $status -eq 124 ] && echo "FAIL bench.timeout: run $name ran past 300 s"
    echo "FAIL bench.count: run $name gave no closing count (exit $status)"
    failed=$((failed + 1))
    return
  fi
  passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
  if [ "$status" -ne 0 ] && [ "$(echo "$line" | cut -d' ' -f3)" -eq 0 ]; then
    echo "FAIL bench.exit: run $name exited with $status and no failed check"
    failed=$((failed + 1))
  fi
}

run rx_fast "$bench_args --rx-period=7999"
run rx_slow "$bench_args --rx-period=8001 --seed=2"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

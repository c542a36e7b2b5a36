#!/usr/bin/env bash
# Runs each smoke test of the netlist bench in its own process and requires every one to pass
binary=$1
build=$2
bench_args=$3
shift 3
tests=("$@")
parallel=${SMOKE_JOBS:-3}
limit=${SMOKE_LIMIT:-14400}

if [ ${#tests[@]} -eq 0 ] || [ ! -x "$binary" ]; then
  echo "FAIL gate.setup: no tests named or no bench at $binary"
  echo "0 passed, 1 failed"
  exit 1
fi

start=$(date +%s)
pids=()
running=0
for test in "${tests[@]}"; do
  # shellcheck disable=SC2086
  ( begin=$(date +%s)
    timeout "$limit" "$binary" $bench_args --only="$test" > "$build/smoke.$test.log" 2>&1
    echo "exit $? after $(( $(date +%s) - begin )) s" >> "$build/smoke.$test.log" ) &
  pids+=($!)
  running=$((running + 1))
  if [ $running -ge "$parallel" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

passed=0
failed=0
for test in "${tests[@]}"; do
  log="$build/smoke.$test.log"
  grep -E '^(PASS|FAIL) |^  [a-z_.]+: [0-9.]+ s|^exit |^    ' "$log" | sed "s/^/[$test] /"
  # reads that met a write of the other port, which the block RAM model
  # returns inverted
  grep -E '^DP16KD model .* reads met a write' "$log" |
    awk -v test="$test" '{ count += $4; blocks++ }
      END { if (blocks) printf "[%s] %d reads met a write of the other port, in %d block RAMs\n", test, count, blocks }'
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  ran=$(grep -cE "^PASS $test:" "$log")
  if [ -z "$line" ] || [ "$ran" -ne 1 ] || [ "${line#* passed, }" != "0 failed" ] || ! grep -q '^exit 0 ' "$log"; then
    echo "FAIL gate.$test: see $log"
    failed=$((failed + 1))
  else
    passed=$((passed + 1))
  fi
done
echo "smoke $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Builds and runs every model unit test, with one closing count; a test that cannot build or run counts as failed
make_command=$1
build=$2
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$build"

passed=0
failed=0
for test in camera_model_test flash_model_test phy_host_model_test; do
  echo "== $test"
  if ! $make_command -C "$here" --no-print-directory "$build/$test" BUILD="$build" >"$build/build_$test.log" 2>&1; then
    tail -n 20 "$build/build_$test.log"
    echo "FAIL $test did not build"
    failed=$((failed + 1))
    continue
  fi
  TEST_SCRATCH="$build" timeout 300 "$build/$test" >"$build/$test.log" 2>&1
  status=$?
  cat "$build/$test.log"
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/$test.log" | tail -n 1)
  if [ -z "$line" ]; then
    echo "FAIL $test gave no closing count (exit $status)"
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
  if [ "$status" -ne 0 ] && [ "$(echo "$line" | cut -d' ' -f3)" -eq 0 ]; then
    echo "FAIL $test exited with $status"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

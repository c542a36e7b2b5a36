#!/usr/bin/env bash
# Model tests and bench runs, with one closing count; a part that cannot build or run counts as failed
make_command=$1
build=$2
bench_args=$3
here=$(dirname "$0")
mkdir -p "$build"

passed=0
failed=0

count() {
  local log=$1 status=$2 line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ -z "$line" ]; then
    echo "FAIL no closing count in $log"
    failed=$((failed + 1))
    return
  fi
  passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
  if [ "$status" -ne 0 ] && [ "$(echo "$line" | cut -d' ' -f3)" -eq 0 ]; then
    failed=$((failed + 1))
  fi
}

# bench NAME PARAMETERS ARGS
bench() {
  local name=$1 parameters=$2 args=$3 obj="$build/obj_$1"
  echo "== bench $name: $parameters $args"
  if $make_command -C "$here" --no-print-directory build BUILD="$build" OBJ="$obj" \
       VERILATOR_PARAMETERS="$parameters" >"$build/build_$name.log" 2>&1; then
    # shellcheck disable=SC2086
    timeout 600 "$obj/Vtb_sdram_top" $args >"$build/bench_$name.log" 2>&1
    local status=$?
    cat "$build/bench_$name.log"
    [ $status -eq 124 ] && echo "FAIL bench $name timed out"
    count "$build/bench_$name.log" $status
  else
    tail -n 30 "$build/build_$name.log"
    echo "FAIL bench $name did not build"
    failed=$((failed + 1))
  fi
}

echo "== model tests"
if $make_command -C "$here" --no-print-directory model-test BUILD="$build" >"$build/build_model.log" 2>&1; then
  "$build/model_test" >"$build/model_test.log" 2>&1
  status=$?
  cat "$build/model_test.log"
  count "$build/model_test.log" $status
else
  cat "$build/build_model.log"
  echo "FAIL model tests did not build"
  failed=$((failed + 1))
fi

bench nominal "" "$bench_args"

# Read capture one clock later in the controller, and one clock more on the board
bench capture1 "-GREAD_CAPTURE_DELAY=1" "$bench_args --read-delay=1 --requests=2000"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Build fifo_tb against the FIFO sources in $1 and run every clock ratio
# usage: run.sh RTL_DIR OBJ_DIR [SEED]
set -u
rtl=$1
obj=$2
seed=${3:-1}
bench=$(cd "$(dirname "$0")" && pwd)

# write and read half periods in ps: clk_sys to clk_eng and back, nearly
# equal clocks that drift, equal clocks, and both ends of a wide ratio
ratios=("4000 6667" "6667 4000" "4000 4100" "8000 8000" "3000 17000" "17000 3000")

passed=0
failed=0

mkdir -p "$obj"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module fifo_tb -Mdir "$obj" \
     "$rtl/async_fifo.sv" "$rtl/sync_level.sv" "$rtl/sync_reset_handshake.sv" "$rtl/reset_sync.sv" "$bench/fifo_tb.sv" \
     > "$obj/build.log" 2>&1; then
  tail -20 "$obj/build.log"
  echo "build failed"
  echo "0 passed, ${#ratios[@]} failed"
  exit 1
fi

for ratio in "${ratios[@]}"; do
  set -- $ratio
  log="$obj/run-$1-$2.log"
  "$obj/Vfifo_tb" "+wr_half_ps=$1" "+rd_half_ps=$2" "+seed=$seed" > "$log" 2>&1
  status=$?
  summary=$(grep -E '^fifo_tb .* errors$' "$log" | tail -1)
  if [ $status -eq 0 ] && [ -n "$summary" ] && [[ "$summary" == *", 0 errors" ]] && ! grep -q '^ERROR' "$log"; then
    echo "pass  $summary"
    passed=$((passed + 1))
  else
    echo "FAIL  write $1 ps, read $2 ps: ${summary:-no closing line}"
    grep '^ERROR' "$log" | head -5
    failed=$((failed + 1))
  fi
done

# Power-up with one clock stopped: two-state from random flop values, one
# run a seed, and four-state from unknown values in Icarus
seeds=${STOPPED_SEEDS:-96}
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique --x-initial-edge \
     --top-module stopped_tb -Mdir "$obj/stopped" \
     "$rtl/async_fifo.sv" "$rtl/sync_level.sv" "$rtl/sync_reset_handshake.sv" "$rtl/reset_sync.sv" \
     "$bench/stopped_tb.sv" > "$obj/stopped-build.log" 2>&1; then
  tail -20 "$obj/stopped-build.log"
  echo "build failed"
  failed=$((failed + 2 * ${#ratios[@]}))
fi
if ! iverilog -g2012 -o "$obj/stopped.vvp" \
     "$rtl/async_fifo.sv" "$rtl/sync_level.sv" "$rtl/sync_reset_handshake.sv" "$rtl/reset_sync.sv" \
     "$bench/stopped_tb.sv" > "$obj/stopped-icarus.log" 2>&1; then
  tail -20 "$obj/stopped-icarus.log"
  echo "build failed"
  failed=$((failed + 2 * ${#ratios[@]}))
fi

# a run passes with its closing line, no ERROR line and exit status 0
stopped_run() {
  local log=$1
  shift
  "$@" > "$log" 2>&1
  local status=$?
  [ $status -eq 0 ] && grep -q '^stopped_tb .*, 0 errors$' "$log" && ! grep -q '^ERROR' "$log"
}

for ratio in "${ratios[@]}"; do
  set -- $ratio
  for stop_read in 0 1; do
    [ $stop_read -eq 1 ] && which=read || which=write
    if [ -x "$obj/stopped/Vstopped_tb" ]; then
      bad=""
      for seed_run in $(seq 1 "$seeds"); do
        log="$obj/stopped-$1-$2-$which-$seed_run.log"
        stopped_run "$log" "$obj/stopped/Vstopped_tb" "+wr_half_ps=$1" "+rd_half_ps=$2" "+stop_read=$stop_read" \
          "+verilator+seed+$seed_run" "+verilator+rand+reset+2" || bad="$bad $seed_run"
      done
      if [ -z "$bad" ]; then
        echo "pass  stopped_tb $1/$2 ps, $which clock stopped, random start: $seeds of $seeds seeds"
        passed=$((passed + 1))
      else
        first=${bad%% *}; first=${bad# }; first=${first%% *}
        echo "FAIL  stopped_tb $1/$2 ps, $which clock stopped, random start: seeds$bad"
        grep '^ERROR' "$obj/stopped-$1-$2-$which-$first.log" | head -3
        failed=$((failed + 1))
      fi
    fi
    if [ -f "$obj/stopped.vvp" ]; then
      log="$obj/stopped-$1-$2-$which-x.log"
      if stopped_run "$log" vvp -n "$obj/stopped.vvp" "+wr_half_ps=$1" "+rd_half_ps=$2" "+stop_read=$stop_read"; then
        echo "pass  stopped_tb $1/$2 ps, $which clock stopped, unknown start"
        passed=$((passed + 1))
      else
        echo "FAIL  stopped_tb $1/$2 ps, $which clock stopped, unknown start"
        grep '^ERROR' "$log" | head -3
        failed=$((failed + 1))
      fi
    fi
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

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
     "$rtl/async_fifo.sv" "$rtl/sync_level.sv" "$rtl/sync_reset_handshake.sv" "$bench/fifo_tb.sv" \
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

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/usr/bin/env bash
# Out-of-context place and route of one reconstruction engine at 100 MHz, seeds side by side
set -u
cd "$(dirname "$0")/.."
out=build/engine/ooc
seeds=${*:-1 2 3}
mkdir -p "$out"

yosys -q -l "$out/synth.log" -s flow/ooc_engine.ys || exit 1

for seed in $seeds; do
  nextpnr-ecp5 --out-of-context --85k --speed 7 --package CABGA554 \
    --json "$out/recon_engine.json" --freq 100 --placer static --seed "$seed" \
    --report "$out/report_$seed.json" -l "$out/pnr_$seed.log" > /dev/null 2>&1 &
done
wait

status=0
for seed in $seeds; do
  line=$(grep -E "Max frequency for clock" "$out/pnr_$seed.log" | tail -n 1)
  if [ -z "$line" ]; then
    echo "seed $seed: no timing result, see $out/pnr_$seed.log"
    status=1
    continue
  fi
  echo "seed $seed: ${line#*: }"
  case "$line" in *PASS*) ;; *) status=1 ;; esac
done
exit $status

#!/usr/bin/env bash
# Out-of-context place and route of one reconstruction engine, seeds side by side.
# Usage: flow/ooc_engine.sh [seed ...]   (FREQ overrides the 100 MHz target, OUT the output folder)
set -u
cd "$(dirname "$0")/.."
out=${OUT:-build/engine/ooc}
seeds=${*:-1 2 3}
freq=${FREQ:-100}
mkdir -p "$out"

yosys -q -l "$out/synth.log" -p "script flow/ooc_engine.ys;
  tee -q -o $out/synth_stat.txt stat;
  tee -q -o $out/synth_check.txt check -assert;
  write_json $out/recon_engine.json" || exit 1

for seed in $seeds; do
  rm -f "$out/pnr_$seed.log" "$out/report_$seed.json"
  nextpnr-ecp5 --out-of-context --85k --speed 7 --package CABGA554 \
    --json "$out/recon_engine.json" --freq "$freq" --placer static --seed "$seed" \
    --report "$out/report_$seed.json" -l "$out/pnr_$seed.log" > /dev/null 2>&1 &
done
wait

status=0
for seed in $seeds; do
  line=$(grep -E "Max frequency for clock" "$out/pnr_$seed.log" 2>/dev/null | tail -n 1)
  if [ -z "$line" ]; then
    echo "seed $seed: no timing result, see $out/pnr_$seed.log"
    status=1
    continue
  fi
  cells=$(grep -E "(TRELLIS_COMB|TRELLIS_FF|DP16KD):" "$out/pnr_$seed.log" | sort -u |
          sed -E 's/.*(TRELLIS_COMB|TRELLIS_FF|DP16KD): *([0-9]+).*/ \1 \2/' | tr -d '\n')
  echo "seed $seed: ${line#*: },$cells"
  case "$line" in *PASS*) ;; *) status=1 ;; esac
done
exit $status

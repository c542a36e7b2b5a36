#!/bin/sh
# Place and route mr_top on the LFE5U-85F-7 CABGA554 with one seed
# usage: flow/pnr.sh [seed], after synthesis (flow/synth.tcl)
# exit status 2 when nextpnr fails or a pin register is not in its I/O cell,
# 1 when only the timing report or the crossing check fails
set -eu
cd "$(dirname "$0")/.."

seed=${1:-1}
impl=build/impl
status=0

# nextpnr stops with an error when a clock misses its target, after writing
# its report, so the summary below runs in either case.
nextpnr-ecp5 -q --85k --speed 7 --package CABGA554 \
  --json $impl/mr_top.json --lpf constraints/mr_top.lpf \
  --pre-place flow/floorplan.py \
  --placer static --seed "$seed" \
  --textcfg $impl/mr_top-seed$seed.config \
  --report $impl/report-seed$seed.json \
  --write $impl/mr_top-routed-seed$seed.json \
  --sdf $impl/mr_top-routed-seed$seed.sdf \
  --log $impl/pnr-seed$seed.log || status=2

# A run whose only errors are missed clock targets has still routed and
# written its configuration; the timing report below fails it on its own.
if [ $status -eq 2 ] && [ -s $impl/mr_top-seed$seed.config ] &&
   grep -q "Program finished normally" $impl/pnr-seed$seed.log &&
   ! grep "^ERROR" $impl/pnr-seed$seed.log | grep -qv "Max frequency for clock"; then
  status=1
fi

python3 tools/report_timing.py $impl/report-seed$seed.json --log $impl/pnr-seed$seed.log \
  --stat $impl/synth_stat.txt --lpf constraints/mr_top.lpf > $impl/timing-seed$seed.txt || [ $status -ne 0 ] || status=1
cat $impl/timing-seed$seed.txt

python3 tools/check_crossings.py $impl/mr_top-routed-seed$seed.json $impl/mr_top-routed-seed$seed.sdf \
  > $impl/crossings-seed$seed.txt || [ $status -ne 0 ] || status=1
tail -n 1 $impl/crossings-seed$seed.txt

python3 tools/check_iologic.py $impl/mr_top-routed-seed$seed.json || status=2

exit $status

#!/bin/sh
# Build and run one configuration of a Murphi model with rumur.
# usage: check_model.sh OUT NAME MODEL DEADLOCK THREADS EXPECT [CONST=VALUE ...]
# EXPECT is "pass", or the error text that a broken variant must report.
set -u

out=$1 name=$2 model=$3 deadlock=$4 threads=$5 expect=$6
shift 6
limit=${LIMIT:-300}
mkdir -p "$out"
log=$out/$name.log
summary=$out/summary.txt

report() {
  printf '%-24s %-5s %10s %8s  %s\n' "$name" "$1" "${states:--}" "${seconds:--}" "$2" | tee -a "$summary"
}

# constant overrides, each must match exactly one line
cp "$model" "$out/$name.m"
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  if [ "$(grep -c "^  $key: [^;]*;" "$out/$name.m")" != 1 ]; then
    report FAIL "constant $key not found once in $model"
    exit 1
  fi
  sed -i "s/^  $key: [^;]*;/  $key: $value;/" "$out/$name.m"
done

if ! rumur --threads "$threads" --deadlock-detection "$deadlock" \
       "$out/$name.m" --output "$out/$name.c" > "$out/$name.rumur.log" 2>&1; then
  report FAIL "rumur failed, see $out/$name.rumur.log"
  exit 1
fi
if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread 2> "$out/$name.cc.log"; then
  report FAIL "cc failed, see $out/$name.cc.log"
  exit 1
fi

start=$(date +%s.%N)
timeout "$limit" "$out/$name" > "$log" 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc | xargs printf '%.1f')
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, [0-9]* rules fired.*/\1/p' "$log" | tail -1)
found=$(grep -A2 'error trace for the error' "$log" | sed -n '3p' | sed 's/^[[:space:]]*//')
[ -n "$found" ] || found=$(grep -m1 'liveness property .* violated' "$log" | sed 's/^[[:space:]]*//; s/:$//')

if [ "$status" = 124 ]; then
  report FAIL "no result within $limit s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ "$status" = 0 ] && grep -q 'No error found' "$log"; then
    report PASS "no error found"
    exit 0
  fi
  report FAIL "exit $status: ${found:-no verdict}"
  exit 1
fi
if [ "$status" = 1 ] && grep -qF -- "$expect" "$log"; then
  report PASS "rejected as expected: $found"
  exit 0
fi
report FAIL "exit $status, expected \"$expect\": ${found:-no verdict}"
exit 1

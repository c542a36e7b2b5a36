#!/usr/bin/env bash
# Plants every fault of faults.tsv in a copy of the tree (or feeds the bad input) and requires its checks to fail
make_command=${1:-make}
build=${2:-$(cd "$(dirname "$0")/../.." && pwd)/build/tb_top}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
source_tree=${SOURCE:-$root}
only=${FAULTS:-}
work="$build/selfcheck"
mkdir -p "$work"
results="$work/results.txt"
: >"$results"

# the unchanged bench, for bad inputs fed through options
if ! $make_command -C "$here" --no-print-directory build BUILD="$build" >"$work/build.log" 2>&1; then
  tail -n 20 "$work/build.log"
  echo "FAIL selfcheck.build: the unchanged bench did not build"
  echo "0 passed, 1 failed"
  exit 1
fi

caught=0
missed=0
while IFS=$'\t' read -r id kind target expression tests checks; do
  case "$id" in ''|'#'*) continue ;; esac
  # every field is filled, because read merges empty tab-separated fields
  if [ -z "$checks" ]; then
    missed=$((missed + 1))
    printf 'MISSED\t%s\t-\tmalformed row\n' "$id" | tee -a "$results"
    continue
  fi
  if [ -n "$only" ] && ! echo ",$only," | grep -q ",$id,"; then continue; fi
  log="$work/$id.log"
  binary="$build/obj/Vtb_top"
  cases="$source_tree/tests/cases"
  corrupt=""
  problem=""
  case "$kind" in
    source)
      tree="$work/tree-$id"
      rm -rf "$tree"
      mkdir -p "$tree/tb"
      (cd "$source_tree" && cp -r rtl refmodel tests "$tree/") && cp -r "$source_tree/tb/models" "$source_tree/tb/primitives" "$tree/tb/" \
        && cp -r "$here" "$tree/tb/top"
      cp "$tree/$target" "$tree/$target.orig"
      sed -i -e "$expression" "$tree/$target"
      if cmp -s "$tree/$target" "$tree/$target.orig"; then
        problem="the planted line is no longer found"
      elif ! $make_command -C "$tree/tb/top" --no-print-directory build BUILD="$tree/build" SOURCE="$tree" >"$work/$id.build.log" 2>&1; then
        problem="the planted copy does not build"
      fi
      rm -f "$tree/$target.orig"
      binary="$tree/build/obj/Vtb_top"
      cases="$tree/tests/cases"
      ;;
    cases)
      cases="$work/cases-$id"
      rm -rf "$cases"
      cp -r "$source_tree/tests/cases" "$cases"
      cp "$cases/$target" "$cases/$target.orig"
      sed -i -e "$expression" "$cases/$target"
      cmp -s "$cases/$target" "$cases/$target.orig" && problem="the planted line is no longer found"
      rm -f "$cases/$target.orig"
      ;;
    option)
      corrupt="--corrupt=$target"
      ;;
    *)
      problem="unknown kind $kind"
      ;;
  esac

  if [ -z "$problem" ]; then
    (cd "$root" && timeout 600 "$binary" --suite=all --only="$tests" --cases="$cases" $corrupt) >"$log" 2>&1
    status=$?
    if [ $status -eq 0 ]; then
      problem="the bench passed"
    else
      for check in ${checks//,/ }; do
        grep -q "^FAIL [^ ]*\.$check: " "$log" || problem="${problem:+$problem, }$check did not fail"
      done
    fi
  fi
  if [ -z "$problem" ]; then
    caught=$((caught + 1))
    line=$(grep -m1 "^FAIL [^ ]*\.${checks%%,*}: " "$log")
    printf 'caught\t%s\t%s\t%s\n' "$id" "$checks" "$line" | tee -a "$results"
  else
    missed=$((missed + 1))
    printf 'MISSED\t%s\t%s\t%s\n' "$id" "$checks" "$problem" | tee -a "$results"
  fi
  [ "$kind" = source ] && rm -rf "$work/tree-$id/build/obj"
done <"$here/faults.tsv"

echo "$caught caught, $missed missed (results in $results)"
echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]

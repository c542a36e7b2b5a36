#!/usr/bin/env bash
# Planted errors that every check of the engine bench must catch
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=$root/build/tb_engine
obj=${OBJ:-$build/obj}
bench=$obj/Vrecon_engine
rtl=${RTL_DIR:-$root/rtl}
mutants=${MUTANTS:-$here/mutants.txt}
work=$build/selfcheck
rm -rf "$work"
mkdir -p "$work"
caught=0
missed=0

if [ ! -x "$bench" ]; then
    echo "missing $bench, run make build first"
    echo "0 passed, 1 failed"
    exit 1
fi

# failed count of one check in a bench log's summary table
failed_count() {
    awk -v check="$2" '$1 == check && NF == 3 { print $3; found = 1 } END { if (!found) print -1 }' "$1"
}

result() {
    if [ "$1" = caught ]; then
        caught=$((caught + 1))
        echo "caught  $2"
    else
        missed=$((missed + 1))
        echo "MISSED  $2"
    fi
}

# baseline
"$bench" --short > "$work/baseline.log" 2>&1
echo "baseline --short: $(tail -n 1 "$work/baseline.log")"

# planted run: the named check must fail more often than in the baseline
planted() {
    local name=$1 check=$2
    shift 2
    "$bench" --short "$@" > "$work/$name.log" 2>&1
    local status=$? before after
    before=$(failed_count "$work/baseline.log" "$check")
    after=$(failed_count "$work/$name.log" "$check")
    if [ "$status" -ne 0 ] && [ "$after" -gt "$before" ] && [ "$before" -ge 0 ]; then
        result caught "$name: $check failed $after times (baseline $before)"
    else
        result missed "$name: $check failed $after times (baseline $before), exit $status"
    fi
}

planted corrupt-model model.j_oracle --corrupt=model
planted corrupt-model-raised model.raised --corrupt=model_raised
planted corrupt-model-flags model.flags_rule --corrupt=model_flags
planted corrupt-scenario-model model.scenario --corrupt=scenario
planted corrupt-scenario-rtl rtl.scenario --corrupt=scenario
planted corrupt-j rtl.j --corrupt=j
planted corrupt-flags rtl.flags --corrupt=flags
planted corrupt-passes rtl.passes --corrupt=passes
planted corrupt-overflows rtl.overflows --corrupt=overflows
planted corrupt-id rtl.id --corrupt=id
planted tamper-ready-in-reset assert.ready_in_reset --tamper=ready_in_reset
planted tamper-valid-in-reset assert.valid_in_reset --tamper=valid_in_reset
planted tamper-store-without-job assert.store_without_job --tamper=store_without_job
planted tamper-done-without-job assert.done_without_job --tamper=done_without_job
planted tamper-early-done assert.done_after_store --tamper=early_done
planted tamper-hold assert.hold --tamper=hold
planted tamper-third-job assert.two_jobs --tamper=third_job
planted tamper-early-load assert.load_without_job --tamper=early_load
planted tamper-assertion rtl.assertion --tamper=assertion
planted tamper-stall-progress rtl.progress --tamper=stall
planted tamper-stall-completed rtl.completed --tamper=stall
planted empty-run bench.ran --empty
planted no-reset coverage.reset --tamper=no_reset
planted no-overlap coverage.overlap --tamper=no_overlap
planted no-stall coverage.stall --tamper=no_stall
planted no-eager-load coverage.eager_load --tamper=no_eager

# missing inputs must stop the build
passthrough=(${RTL_DIR:+RTL_DIR="$RTL_DIR"} ${MODEL_DIR:+MODEL_DIR="$MODEL_DIR"} ${MODEL_BUILD:+MODEL_BUILD="$MODEL_BUILD"}
             ${EXTRA_SOURCES:+EXTRA_SOURCES="$EXTRA_SOURCES"})
for missing in RTL_DIR MODEL_DIR; do
    make -s -C "$here" build "${passthrough[@]}" "$missing=$work/none" OBJ="$work/obj-missing" \
        > "$work/missing-$missing.log" 2>&1
    status=$?
    if [ "$status" -ne 0 ] && grep -q "missing $work/none" "$work/missing-$missing.log"; then
        result caught "missing $missing: $(grep -m 1 "missing $work/none" "$work/missing-$missing.log")"
    else
        result missed "missing $missing: exit $status"
    fi
done

# Mutants of the RTL. Each line: name, file, a fixed string locating the line,
# the fixed string to replace on it and its replacement, separated by " | ".
if [ ! -f "$mutants" ]; then
    result missed "mutant table $mutants not found"
else
    while IFS= read -r line; do
        case "$line" in '' | '#'*) continue ;; esac
        echo "$line" >> "$work/mutants-seen"
        name=$(echo "$line" | awk -F ' [|] ' '{ print $1 }')
        copy=$work/mutant-$name
        mkdir -p "$copy"
        cp -r "$rtl" "$copy/rtl"
        if ! python3 - "$copy/rtl" "$line" > "$copy/apply.log" 2>&1 <<'PYTHON'
import sys
folder, line = sys.argv[1], sys.argv[2] + " "
name, file, locate, old, new = [field.strip() for field in line.split(" | ")]
path = folder + "/" + file
text = open(path).read().split("\n")
hits = [k for k, row in enumerate(text) if locate in row]
if len(hits) != 1 or old not in text[hits[0]]:
    sys.exit("%s: %d lines contain the locator, or the line lacks the text to replace" % (name, len(hits)))
text[hits[0]] = text[hits[0]].replace(old, new, 1)
open(path, "w").write("\n".join(text))
print("%s:%d: %s" % (file, hits[0] + 1, text[hits[0]].strip()))
PYTHON
        then
            result missed "mutant $name: not applied ($(tail -n 1 "$copy/apply.log"))"
            continue
        fi
        if ! make -s -C "$here" build "${passthrough[@]}" RTL_DIR="$copy/rtl" OBJ="$copy/obj" > "$copy/build.log" 2>&1; then
            result missed "mutant $name: does not build"
            continue
        fi
        "$copy/obj/Vrecon_engine" > "$copy/run.log" 2>&1
        status=$?
        if [ "$status" -ne 0 ]; then
            result caught "mutant $name ($(cat "$copy/apply.log")): $(grep '^FAIL' "$copy/run.log" | awk '{ print $2 }' | sort -u | tr '\n' ' ')"
        else
            result missed "mutant $name ($(cat "$copy/apply.log")): bench passed"
        fi
    done < "$mutants"
    [ -s "$work/mutants-seen" ] || result missed "mutant table $mutants has no mutant"
fi

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]

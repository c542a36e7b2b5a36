#!/usr/bin/env bash
# Plants one fault at a time in copies of the controller, the part model or the
# bench inputs, and requires the named check to report it and to pass without the fault.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work="$root/build/tb_sdram/selfcheck"
rm -rf "$work"
mkdir -p "$work"

caught=0
missed=0
table="$work/table.txt"
: >"$table"

record() {
  local name=$1 outcome=$2 wanted=$3 detail=$4
  printf '%-22s %-7s %-40s %s\n' "$name" "$outcome" "$wanted" "$detail" | tee -a "$table"
  if [ "$outcome" = caught ]; then caught=$((caught + 1)); else missed=$((missed + 1)); fi
}

# The run must fail and every wanted pattern must be in its log, and none may be among the failures of the
# same run without the fault (CLEAN_LOG).
judge() {
  local name=$1 status=$2 log=$3 wanted=$4 clean=${5:-} pattern missing=""
  if [ -n "$clean" ]; then
    for pattern in $wanted; do
      grep -E '^ *ERROR |^FAIL |^errors by kind' "$clean" | grep -q -- "$pattern" && missing="$missing $pattern"
    done
    if [ -n "$missing" ]; then
      record "$name" MISSED "$wanted" "fails without the fault:$missing"
      return
    fi
  fi
  if [ "$status" -eq 0 ]; then
    record "$name" MISSED "$wanted" "run passed"
    return
  fi
  for pattern in $wanted; do
    grep -q -- "$pattern" "$log" || missing="$missing $pattern"
  done
  if [ -n "$missing" ]; then
    record "$name" MISSED "$wanted" "not reported:$missing"
  else
    record "$name" caught "$wanted" "$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)"
  fi
}

# build_bench DIR RTL_DIR MODEL_DIR
build_bench() {
  make -C "$here" --no-print-directory build BUILD="$1" OBJ="$1/obj" RTL_DIR="$2" \
    RTL_FILES="$2/mr_pkg.sv $2/sdram_ctrl.sv" MODELS="$3" >"$1/build.log" 2>&1
}

# clean_log ARGS: the log of the unchanged controller run with ARGS, run once for each set of arguments
clean_log() {
  local key log
  key=$(printf '%s' "$1" | md5sum | cut -c1-12)
  log="$work/clean/run-$key.log"
  # shellcheck disable=SC2086
  [ -f "$log" ] || timeout 600 "$work/clean/obj/Vtb_sdram_top" $1 >"$log" 2>&1
  echo "$log"
}

# rtl_fault NAME SED_SCRIPT WANTED [BENCH_ARGS]
rtl_fault() {
  local name=$1 script=$2 wanted=$3 args=${4:-}
  local dir="$work/$name"
  mkdir -p "$dir/rtl"
  cp "$base"/*.sv "$dir/rtl/"
  sed -e "$script" "$base/sdram_ctrl.sv" >"$dir/rtl/sdram_ctrl.sv"
  if cmp -s "$base/sdram_ctrl.sv" "$dir/rtl/sdram_ctrl.sv"; then
    record "$name" MISSED "$wanted" "fault could not be planted, the line changed"
    return
  fi
  if ! build_bench "$dir" "$dir/rtl" "$root/tb/models"; then
    record "$name" MISSED "$wanted" "faulty copy did not build"
    return
  fi
  # shellcheck disable=SC2086
  timeout 600 "$dir/obj/Vtb_sdram_top" --requests=2000 $args >"$dir/run.log" 2>&1
  judge "$name" $? "$dir/run.log" "$wanted" "$(clean_log "--requests=2000 $args")"
}

# bench_fault NAME BENCH_ARGS WANTED, on the unchanged controller
bench_fault() {
  local name=$1 args=$2 wanted=$3
  local dir="$work/$name"
  mkdir -p "$dir"
  # shellcheck disable=SC2086
  timeout 600 "$work/clean/obj/Vtb_sdram_top" $args >"$dir/run.log" 2>&1
  judge "$name" $? "$dir/run.log" "$wanted" "$(clean_log "")"
}

# model_fault NAME SED_SCRIPT WANTED_MODEL_TEST WANTED_BENCH
model_fault() {
  local name=$1 script=$2 wanted_test=$3 wanted_bench=$4
  local dir="$work/$name"
  mkdir -p "$dir/models"
  cp "$root/tb/models/sdram_model.h" "$dir/models/"
  sed -e "$script" "$root/tb/models/sdram_model.cpp" >"$dir/models/sdram_model.cpp"
  if cmp -s "$root/tb/models/sdram_model.cpp" "$dir/models/sdram_model.cpp"; then
    record "$name" MISSED "$wanted_test" "fault could not be planted, the line changed"
    return
  fi
  if ! g++ -O2 -std=c++17 -I"$dir/models" "$here/model_test.cpp" "$dir/models/sdram_model.cpp" \
       -o "$dir/model_test" >"$dir/build.log" 2>&1; then
    record "$name" MISSED "$wanted_test" "faulty model did not build"
    return
  fi
  "$dir/model_test" >"$dir/model_test.log" 2>&1
  judge "$name/tests" $? "$dir/model_test.log" "$wanted_test" "$work/clean/model_test.log"
  if [ -n "$wanted_bench" ]; then
    if ! build_bench "$dir" "$base" "$dir/models"; then
      record "$name/bench" MISSED "$wanted_bench" "bench with the faulty model did not build"
      return
    fi
    "$dir/obj/Vtb_sdram_top" >"$dir/run.log" 2>&1
    judge "$name/bench" $? "$dir/run.log" "$wanted_bench" "$(clean_log "")"
  fi
}

# the controller and the modules it instantiates
sources="mr_pkg.sv sdram_ctrl.sv late_select.sv"
for file in $sources; do
  file="$root/rtl/$file"
  [ -f "$file" ] || { echo "missing $file, the self-check cannot run"; echo "0 passed, 1 failed"; exit 1; }
done

# Every fault is planted in one snapshot of the controller, taken now.
base="$work/base"
mkdir -p "$base"
for file in $sources; do cp "$root/rtl/$file" "$base/"; done
state=$(cd "$root" && git log -1 --format=%h -- rtl/sdram_ctrl.sv 2>/dev/null)
(cd "$root" && git diff --quiet -- rtl/sdram_ctrl.sv 2>/dev/null) || state="$state with local changes"
echo "controller snapshot: rtl/sdram_ctrl.sv at $state" | tee -a "$table"

mkdir -p "$work/clean"
if ! build_bench "$work/clean" "$base" "$root/tb/models"; then
  echo "the bench does not build"; echo "0 passed, 1 failed"; exit 1
fi

make -C "$here" --no-print-directory model-test BUILD="$work/clean" >"$work/clean/model_build.log" 2>&1 &&
  "$work/clean/model_test" >"$work/clean/model_test.log" 2>&1 ||
  { echo "the model tests do not pass without a fault"; echo "0 passed, 1 failed"; exit 1; }

echo "fault                  outcome wanted                                   detail" | tee -a "$table"

# part timing and command rules, seen by the model on the controller's pins.
# T_RCD, T_MRD and T_RC alone are hidden by the clock that a new row compare
# or the command plan adds, so those faults cut that clock as well.
q="'"
rtl_fault trcd_short "s/localparam int T_RCD *= *3;/localparam int T_RCD = 1;/; s/entry_known\[0\] *<= *entry_valid\[0\] *\&\& *!(activate_bank\[entry\[0\]\.bank\] *||/entry_known[0] <= entry_valid[0] \&\& !(1${q}b0 ||/" "model.trcd"
rtl_fault trp_short "s/localparam int T_RP *= *3;/localparam int T_RP = 2;/" "model.trp"
rtl_fault tras_short "s/localparam int T_RAS *= *6;/localparam int T_RAS = 4;/" "model.tras"
rtl_fault trfc_short "s/localparam int T_RFC *= *9;/localparam int T_RFC = 7;/" "model.trfc"
rtl_fault tmrd_short "s/localparam int T_MRD *= *2;/localparam int T_MRD = 1;/; /if (issue_mode) begin/{n;s/state *<= *RUN;/state <= REFRESH;/}" "model.tmrd"
rtl_fault prepare_back_to_back "s/prepare_valid_next *= *running_next *\&\& *gap_soon *\&\& *!issue_prepare *\&\&/prepare_valid_next = running_next \&\& gap_soon \&\&/" "model.trrd"
rtl_fault precharge_in_burst "s/^\( *\)!(burst_continues *\&\& *burst_bank *== *entry\[0\]\.bank);/\11${q}b1;/" "model.twr"
rtl_fault mode_burst8 "s/MODE_WORD *= *13'h037;/MODE_WORD = 13'h033;/" "model.mode_register"
rtl_fault power_up_short "s/POWER_UP_CYCLES *= *25000/POWER_UP_CYCLES = 20000/" "model.power_up"
rtl_fault refresh_slow "s/10'(REFRESH_LATE)/10'(REFRESH_LATE + 120)/; s/10'(REFRESH_EARLY)/10'(REFRESH_LATE + 120)/" "model.refresh_rate"
rtl_fault refresh_open_bank "/refresh_late *|| *(refresh_early *\&\& *idle)/{n;s/PRECHARGE_ALL/REFRESH/}" "model.refresh_open_bank"
rtl_fault turnaround_short "s/READ_TO_WRITE *= *CAS_LATENCY *+ *2/READ_TO_WRITE = CAS_LATENCY + 1/" "model.contention"
rtl_fault activate_open_bank "s/stay_head_activate *= *head_closed *\&\&/stay_head_activate = (head_closed || head_miss) \&\&/" "model.act_open_bank"
rtl_fault column_closed_bank "s/head_hit *= *entry_valid\[0\] *\&\& *entry_known\[0\] *\&\& *bank_open\[entry\[0\]\.bank\] *\&\&/head_hit = entry_valid[0] \&\& entry_known[0] \&\&/" "model.closed_bank"
rtl_fault column_wrong_row "s/^\( *\)entry_match\[0\]\[entry\[0\]\.bank\];/\11${q}b1;/" "access_address rd_data"
rtl_fault write_not_driven "s/staged_release\[lane\] *<= *!issue_write_beat;/staged_release[lane] <= 1${q}b1;/" "model.write_undriven"
rtl_fault dqm_inverted "s/issue_write_beat *? *~wr_enable/issue_write_beat ? wr_enable/" "access_mask"

# request port, read return and acknowledge
rtl_fault ack_early "s/wr_done *<= *!rst_local *\&\& *staged_write_beat *\&\& *staged_last;/wr_done <= !rst_local \&\& beat \&\& beat_write \&\& beat_last;/" "wr_done_early"
rtl_fault ack_missing "s/wr_done *<= *!rst_local *\&\& *staged_write_beat *\&\& *staged_last;/wr_done <= 1${q}b0;/" "timeout drain_timeout"
rtl_fault tag_stage "s/assign rd_tag *= *read_tag\[CAPTURE_STAGE\];/assign rd_tag = read_tag[CAPTURE_STAGE-1];/" "rd_tag"
rtl_fault last_stage "s/assign rd_last *= *read_last\[CAPTURE_STAGE\];/assign rd_last = read_last[CAPTURE_STAGE-1];/" "rd_last"
rtl_fault ack_every_word "s/wr_done *<= *!rst_local *\&\& *staged_write_beat *\&\& *staged_last;/wr_done <= !rst_local \&\& staged_write_beat;/" "wr_done_unexpected"
rtl_fault accept_on_reads "s/assign wr_accept *= *issue_write_beat;/assign wr_accept = issue_write_beat || issue_read_beat;/" "wr_accept_extra"
rtl_fault accept_before_request "s/assign wr_accept *= *issue_write_beat;/assign wr_accept = issue_write_beat || request_valid;/" "wr_accept_early"
rtl_fault writes_refused "s/request_ready *<= *queue_next\.ready;/request_ready <= queue_next.ready \&\& !request.write;/" "request_stalled"
rtl_fault read_beat_doubled "s/rd_valid *<= *!rst_local *\&\& *read_valid\[CAPTURE_STAGE-1\];/rd_valid <= !rst_local \&\& (read_valid[CAPTURE_STAGE-1] || read_valid[CAPTURE_STAGE-2]);/" "rd_unexpected"
rtl_fault burst_not_terminated "s/issue_terminate *= *end_clock *\&\& *!column_ready;/issue_terminate = 1${q}b0;/" "access_unexpected"
rtl_fault write_data_flipped "s/sdram_dq_out *<= *staged_data;/sdram_dq_out <= staged_data ^ 32${q}h1;/" "access_data rd_data"
rtl_fault capture_early "s/assign rd_data *= *dq_capture;/assign rd_data = sdram_dq_in;/" "rd_data"

# resets
rtl_fault ready_in_reset "s/request_ready *<= *1${q}b0;/request_ready <= queue_next.ready;/" "accepted_in_reset"
rtl_fault accept_in_reset "s/issue_write_beat *<= *1${q}b0;/issue_write_beat <= beat \&\& beat_write;/" "wr_accept_in_reset"
rtl_fault skip_reinit "s/state *<= *POWER_UP;/state <= initialized ? RUN : POWER_UP;/; s/initialized *<= *1${q}b0;/initialized <= initialized;/" "model.power_up"
rtl_fault ack_in_reset "/if (rst) begin/,/end else begin/s/wr_done *<= *1${q}b0;/wr_done <= 1${q}b1;/" "wr_done_in_reset"
# rd_valid now leaves a register that the reset clears, so read beats kept through a reset show after it
rtl_fault read_valid_kept "s/read_valid\[s\] *<= *1${q}b0;/read_valid[s] <= read_valid[s];/" "rd_unexpected"
rtl_fault read_valid_in_reset "/if (rst) begin/,/end else begin/s/rd_valid *<= *1${q}b0;/rd_valid <= 1${q}b1;/" "rd_valid_in_reset"

# bench inputs on the unchanged controller
bench_fault read_delay_board "--read-delay=1" "rd_data"
bench_fault scoreboard_data "--corrupt=data" "rd_data"
bench_fault scoreboard_tag "--corrupt=tag" "rd_tag"
bench_fault scoreboard_last "--corrupt=last" "rd_last"
bench_fault scoreboard_ack "--corrupt=ack" "wr_done_tag"
bench_fault expected_row "--corrupt=row" "access_address"
bench_fault expected_mask "--corrupt=mask" "access_mask"
bench_fault claimed_mode "--mode=0x0033" "model.mode_register"
bench_fault part_twr "--twr=3" "model.twr"
# ACTIVE to ACTIVE of one bank is ten clocks by construction, so the part is made stricter
bench_fault part_trc "--trc=78" "model.trc"
bench_fault part_turnaround "--turnaround=2" "model.contention"
bench_fault part_refresh_window "--refresh-window=100000" "model.refresh_window"
bench_fault efficiency_target "--efficiency=99.5" "FAIL.sdram:.efficiency"
bench_fault coverage_short "--only=coverage" "FAIL.sdram:.coverage"

# the model and its own tests
model_fault model_latency 's/output_pipe\[(now + latency()) % PIPE\]/output_pipe[(now + latency() + 1) % PIPE]/' \
  "FAIL.model:.write.then.read" "rd_data"
model_fault model_read_mask 's/dqm_history\[(now - 2) % PIPE\]/dqm_history[(now - 1) % PIPE]/' \
  "FAIL.model:.read.DQM" ""
model_fault model_trcd_unchecked 's/check_spacing(bank.activated, trcd, "trcd"/check_spacing(bank.activated, 0, "trcd"/' \
  "FAIL.model:.tRCD" ""
dir="$work/model_expect_none"
mkdir -p "$dir"
make -C "$here" --no-print-directory model-test BUILD="$work/clean" >"$dir/build.log" 2>&1
"$work/clean/model_test" --expect-none >"$dir/model_test.log" 2>&1
judge model_expect_none $? "$dir/model_test.log" "FAIL.model:.tRCD FAIL.model:.FPGA.drives.DQ.during" \
  "$work/clean/model_test.log"

echo "$caught caught, $missed missed (table in $table)"
echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]

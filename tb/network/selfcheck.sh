#!/usr/bin/env bash
# Plants one fault at a time in copies of the network RTL, in the bench's stimulus or in its expectations,
# and requires the named checks to fail there and to pass in the clean run. Every check of a clean run must
# fail in at least one row.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work="${SELFCHECK_DIR:-$root/build/tb_network/selfcheck}"
rm -rf "$work"
mkdir -p "$work"

files="eth_mac.sv eth_rx.sv eth_tx.sv mdio_master.sv reg_bus.sv udp_core.sv udp_receive.sv udp_execute.sv
       udp_transmit.sv udp_buffer.sv async_fifo.sv sync_reset_handshake.sv sync_level.sv reset_sync.sv"

caught=0
missed=0
table="$work/table.txt"
seen="$work/seen.txt"
: >"$table"
: >"$seen"

record() {
  local name=$1 outcome=$2 wanted=$3 detail=$4
  printf '%-26s %-7s %-58s %s\n' "$name" "$outcome" "$wanted" "$detail" | tee -a "$table"
  if [ "$outcome" = caught ]; then caught=$((caught + 1)); else missed=$((missed + 1)); fi
}

# The run must fail and every wanted check must be reported as failed
judge() {
  local name=$1 status=$2 log=$3 wanted=$4 check present missing=""
  grep -E '^FAIL [a-z_.0-9]+:' "$log" | sed -E 's/^FAIL ([^:]+):.*/\1/' | sort -u >>"$seen"
  # every wanted check must pass in the clean run; the model's phy.<kind> checks show only as failures there,
  # so phy.clean stands for them
  for check in $wanted; do
    case "$check" in phy.*) present=phy.clean ;; *) present=$check ;; esac
    grep -qxF -- "$present" "$work/checks.txt" || missing="$missing $check"
    grep -qxF -- "$check" "$work/baseline_failures.txt" && missing="$missing $check"
  done
  if [ -n "$missing" ]; then
    record "$name" MISSED "$wanted" "not passing in the clean run:$missing"
    return
  fi
  if [ "$status" -eq 0 ]; then
    record "$name" MISSED "$wanted" "run passed"
    return
  fi
  for check in $wanted; do
    grep -q -- "^FAIL $check:" "$log" || missing="$missing $check"
  done
  if [ -n "$missing" ]; then
    record "$name" MISSED "$wanted" "not reported:$missing"
  else
    record "$name" caught "$wanted" "$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)"
  fi
}

# build_bench DIR RTL_DIR [VERILATOR_PARAMETERS]
build_bench() {
  make -C "$here" --no-print-directory build BUILD="$1" OBJ="$1/obj" RTL_DIR="$2" \
    VERILATOR_PARAMETERS="${3:-}" >"$1/build.log" 2>&1
}

run_bench() {
  timeout 300 "$1/obj/Vtb_network_top" "${@:2}" >"$1/run.log" 2>&1
}

# ONLY=name,name runs a subset (the coverage row then fails, as it should for a partial run)
selected() {
  [ -z "${ONLY:-}" ] && return 0
  case ",$ONLY," in *",$1,"*) return 0 ;; esac
  return 1
}

# rtl_fault NAME FILE SED_SCRIPT WANTED [BENCH_ARGUMENTS]
rtl_fault() {
  local name=$1 file=$2 script=$3 wanted=$4 arguments=${5:-}
  selected "$name" || return 0
  local dir="$work/$name"
  mkdir -p "$dir/rtl"
  cp "$base"/*.sv "$dir/rtl/"
  sed -e "$script" "$base/$file" >"$dir/rtl/$file"
  if cmp -s "$base/$file" "$dir/rtl/$file"; then
    record "$name" MISSED "$wanted" "fault could not be planted, the line changed"
    return
  fi
  if [ -n "${DRY:-}" ]; then
    record "$name" caught "$wanted" "planted (dry run, not built)"
    return
  fi
  if ! build_bench "$dir" "$dir/rtl"; then
    record "$name" MISSED "$wanted" "faulty copy did not build"
    return
  fi
  # shellcheck disable=SC2086
  run_bench "$dir" $arguments
  judge "$name" $? "$dir/run.log" "$wanted"
}

# parameter_fault NAME VERILATOR_PARAMETERS WANTED, a setting of the bench top
parameter_fault() {
  local name=$1 parameters=$2 wanted=$3
  selected "$name" || return 0
  local dir="$work/$name"
  mkdir -p "$dir"
  if ! build_bench "$dir" "$base" "$parameters"; then
    record "$name" MISSED "$wanted" "did not build"
    return
  fi
  run_bench "$dir"
  judge "$name" $? "$dir/run.log" "$wanted"
}

# bench_fault NAME ARGUMENTS WANTED, on the unchanged RTL
bench_fault() {
  local name=$1 arguments=$2 wanted=$3
  selected "$name" || return 0
  local dir="$work/$name"
  mkdir -p "$dir/obj"
  ln -sf "$work/clean/obj/Vtb_network_top" "$dir/obj/Vtb_network_top"
  # shellcheck disable=SC2086
  run_bench "$dir" $arguments
  judge "$name" $? "$dir/run.log" "$wanted"
}

for file in $files; do
  [ -f "$root/rtl/$file" ] || { echo "missing rtl/$file, the self-check cannot run"; echo "0 passed, 1 failed"; exit 1; }
done

# Every fault is planted in one snapshot of the RTL: the working tree, or RTL_COMMIT if given
base="$work/base"
mkdir -p "$base"
if [ -n "${RTL_COMMIT:-}" ]; then
  for file in $files; do
    (cd "$root" && git show "$RTL_COMMIT:rtl/$file") >"$base/$file" 2>/dev/null ||
      { echo "rtl/$file not in $RTL_COMMIT"; echo "0 passed, 1 failed"; exit 1; }
  done
  state="commit $(cd "$root" && git rev-parse --short "$RTL_COMMIT")"
else
  for file in $files; do cp "$root/rtl/$file" "$base/"; done
  state="working tree over commit $(cd "$root" && git log -1 --format=%h)"
  (cd "$root" && git diff --quiet HEAD -- rtl/ 2>/dev/null) || state="$state, with local changes"
fi
echo "RTL snapshot: $state, $(date -u +%Y-%m-%d)" | tee -a "$table"

mkdir -p "$work/clean"
if ! build_bench "$work/clean" "$base"; then
  echo "the bench does not build"; echo "0 passed, 1 failed"; exit 1
fi
timeout 300 "$work/clean/obj/Vtb_network_top" --verbose >"$work/clean/run.log" 2>&1
grep -E '^(PASS|FAIL) [a-z_.0-9]+[: ]' "$work/clean/run.log" | grep -v ' checks, ' |
  sed -E 's/^(PASS|FAIL) ([^: ]+).*/\2/' | sort -u >"$work/checks.txt"
grep -E '^FAIL [a-z_.0-9]+:' "$work/clean/run.log" | sed -E 's/^FAIL ([^:]+):.*/\1/' | sort -u >"$work/baseline_failures.txt"
echo "clean run: $(tail -n 1 "$work/clean/run.log"), $(wc -l <"$work/checks.txt") checks," \
  "failing already: $(tr '\n' ' ' <"$work/baseline_failures.txt")" | tee -a "$table"

printf '%-26s %-7s %-58s %s\n' fault outcome wanted detail | tee -a "$table"

# MAC framing
q="'"
rtl_fault fcs_byte_flipped eth_tx.sv "s/line_data   = ~crc\[7:0\];/line_data   = crc[7:0];/" \
  "phy.rgmii.fcs phy.clean reply.received"
rtl_fault rx_crc_residue eth_rx.sv "s/CRC_RESIDUE  = 32${q}hDEBB20E3/CRC_RESIDUE  = 32${q}hDEBB20E2/" \
  "reply.received arp.reply bad_frame.counted"
rtl_fault rx_fcs_ignored eth_rx.sv "s/rx_good  <= crc == CRC_RESIDUE \&\& /rx_good  <= /" \
  "bad_frame.no_reply bad_frame.not_executed"
rtl_fault rx_error_sticky eth_rx.sv "/errored  <= 1${q}b0;/d" "bad_frame.recovery"
rtl_fault preamble_short eth_tx.sv "s/PREAMBLE_BYTES = 8;/PREAMBLE_BYTES = 7;/" "phy.rgmii.preamble"
rtl_fault gap_short eth_tx.sv "s/GAP_BYTES      = 12;/GAP_BYTES      = 11;/" "phy.rgmii.gap result.gap"
rtl_fault gap_long eth_tx.sv "s/GAP_BYTES      = 12;/GAP_BYTES      = 13;/" "result.gap result.occupancy"
rtl_fault rx_wait_idle_stuck eth_rx.sv "/WAIT_IDLE:/{n;s/if (!line_valid)/if (1${q}b0)/}" \
  "rx_reset.recovers soft_reset.rx_recovers"

# IPv4, UDP and ARP framing
rtl_fault ip_checksum udp_transmit.sv "s/+ 19${q}h0C511;/+ 19${q}h0C510;/" "phy.ipv4.checksum"
rtl_fault udp_length udp_transmit.sv "s/udp_length      <= 16${q}(length) + 16${q}d24;/udp_length      <= 16${q}(length) + 16${q}d25;/" \
  "phy.udp.length"
rtl_fault arp_operation udp_transmit.sv "s/6${q}d21: byte_value = arp_frame ? 8${q}h02 : 8${q}h00;/6${q}d21: byte_value = arp_frame ? 8${q}h01 : 8${q}h00;/" \
  "arp.reply"
rtl_fault arp_any_address udp_receive.sv "s/arp_for_us = is_arp \&\& arp_header_ok \&\& ip_match \&\& mac_match/arp_for_us = is_arp \&\& arp_header_ok \&\& mac_match/" \
  "arp.ignored identity.arp"
rtl_fault result_data_flipped udp_transmit.sv "s/assign push_word = fetch_pending\[1\] ? reply_data : data_entry\[data_read_slot\];/assign push_word = fetch_pending[1] ? reply_data : data_entry[data_read_slot] ^ 32${q}h0100_0000;/" \
  "result.data result.status"
rtl_fault source_port udp_transmit.sv "s/source_port      <= device_port;/source_port      <= device_port + 16${q}d1;/" \
  "reply.routing result.routing"
rtl_fault results_to_requester udp_transmit.sv "s/destination_mac  <= take_reply ? reply_mac : host_mac;/destination_mac  <= reply_mac;/" \
  "result.routing"
rtl_fault results_first udp_transmit.sv "s/prefer_result <= take_reply;/prefer_result <= 1${q}b1;/" \
  "result.replies_interleaved"
rtl_fault status_never_taken udp_transmit.sv "s/assign take_result  = !sending \&\& result_held \&\& !take_reply;/assign take_result  = !sending \&\& result_held \&\& !take_reply \&\& held_type != 8${q}h21;/" \
  "result.handed result.complete"
rtl_fault result_taken_in_reset udp_transmit.sv "s/^      result_ready      <= 1${q}b0;/      result_ready      <= 1${q}b1;/" \
  "assert.ready_in_reset"
# A header is taken into the transmitter's holding register whatever sending says, so this fault shows as the
# frame behind the reset never completing rather than at the result port.
rtl_fault sending_after_reset udp_transmit.sv "s/      sending       <= 1${q}b0;/      sending       <= 1${q}b1;/" \
  "result.complete sys_reset.first_cycle_request"
rtl_fault reply_sent_any udp_transmit.sv "s/flash_reply_sent <= tx_valid \&\& tx_ready \&\& tx_last \&\& out_flash;/flash_reply_sent <= tx_valid \&\& tx_ready \&\& tx_last;/" \
  "flash.reply_sent"

# request parsing
rtl_fault magic_code udp_receive.sv "s/ERROR_MAGIC  = 3${q}d1;/ERROR_MAGIC  = 3${q}d3;/" "error.magic"
rtl_fault type_code udp_receive.sv "s/ERROR_TYPE   = 3${q}d2;/ERROR_TYPE   = 3${q}d1;/" "error.type"
rtl_fault write_limit udp_receive.sv "s/request_length <= 16${q}d512;/request_length <= 16${q}d520;/" \
  "error.length error.not_executed"
rtl_fault write_limit_low udp_receive.sv "s/request_length <= 16${q}d512;/request_length <= 16${q}d504;/" \
  "reg.max_entries"
rtl_fault errors_uncounted udp_receive.sv "s/(park \&\& judged_kind == KIND_ERROR)/1${q}b0/" \
  "error.counted"
rtl_fault bad_ip_uncounted udp_receive.sv "s/(!judged_good || (judged_udp \&\& !judged_ip) ||/(!judged_good ||/" \
  "bad_frame.counted"
rtl_fault default_ip_only udp_receive.sv "s/ip_high <= last_word16 == device_ip\[31:16\];/ip_high <= last_word16 == 16${q}h0A00;/; s/ip_low <= last_word16 == device_ip\[15:0\];/ip_low <= last_word16 == 16${q}h0002;/" \
  "identity.reply identity.arp identity.restored"
rtl_fault default_port_only udp_receive.sv "s/port_match <= last_word16 == device_port;/port_match <= last_word16 == 16${q}h4D52;/" \
  "identity.old_ignored"
rtl_fault markers_uncounted udp_receive.sv "s/rx_packet <= park \&\& judged_kind != KIND_ERROR;/rx_packet <= park \&\& judged_kind != KIND_ERROR \&\& request_type != 8${q}h10;/" \
  "marker.counted"
rtl_fault drop_when_busy udp_receive.sv "s/dropping <= parked \&\& !transfer;/dropping <= parked || packet_valid;/" \
  "marker.line_rate_equal"
rtl_fault command_twice udp_execute.sv "s/flash_command_valid <= state == FLASH_ISSUE ||/flash_command_valid <= state == FLASH_ISSUE || state == FLASH_DATA_FETCH ||/" \
  "rx_reset.once flash.command"
# the earlier clk_sys reset tests leave this fault's executor stuck, so the row runs the first-cycle tests alone
rtl_fault handover_at_first_cycle udp_receive.sv "/^    if (rst) begin\$/{n;s/^      packet_valid <= 1${q}b0;\$/      packet_valid <= packet_valid;/}" \
  "sys_reset.marker_dropped" "--only=cycle"
rtl_fault handover_not_reset udp_receive.sv "/^    if (rst) begin\$/{n;s/^      packet_valid <= 1${q}b0;\$/      packet_valid <= packet_valid;/}" \
  "sys_reset.once"

# request execution
rtl_fault learn_on_read udp_execute.sv "s/^                    state <= READ_FETCH;/                    begin host_learn <= 1${q}b1; state <= READ_FETCH; end/" \
  "host.learned"
rtl_fault skip_after_failure udp_execute.sv "s/assign bus_skip    = bus_outside;/assign bus_skip    = bus_outside || (failed \&\& state == WRITE_ISSUE);/" \
  "reg.unmapped_write_others"
rtl_fault write_reply_type udp_execute.sv "/WRITE_POST: begin/,/end/s/reply_type   <= packet_type | 8${q}h80;/reply_type   <= packet_type | 8${q}hC0;/" \
  "reply.type phy.message.type"
rtl_fault read_echo_swapped udp_execute.sv "s/READ_BUS:    reply_data <= echo_word;/READ_BUS:    reply_data <= swap(echo_word);/" \
  "reply.address_echo"
rtl_fault read_reply_not_waited udp_execute.sv "/REGISTER_READ:\$/{n;s/if (!reply_valid)/if (1${q}b1)/}" \
  "order.during_results"
rtl_fault marker_unknown udp_receive.sv "s/MARKER_LINE    = 8${q}h10;/MARKER_LINE    = 8${q}h11;/" \
  "marker.no_reply marker.delivered reply.unexpected"
rtl_fault marker_data_swapped udp_execute.sv "s/{final_entry, buffer_data}/{final_entry, swap(buffer_data)}/g" \
  "marker.data"
rtl_fault marker_last_early udp_execute.sv "s/{final_entry, buffer_data}/{final_entry || (index == 8${q}d1 \&\& last_index > 8${q}d3), buffer_data}/g" \
  "marker.whole marker.dropped_whole"
rtl_fault marker_ready_ignored udp_execute.sv "s/assign stage_pop  = marker_valid \&\& marker_ready;/assign stage_pop  = marker_valid;/" \
  "assert.hold marker.blocked_holds"
rtl_fault marker_valid_in_reset udp_execute.sv "s/^      marker_valid        <= 1${q}b0;/      marker_valid        <= 1${q}b1;/" \
  "assert.valid_in_reset"
rtl_fault flash_command_field udp_execute.sv "s/assign flash_command       = packet_type\[1:0\];/assign flash_command       = packet_type[2:1];/" \
  "flash.command"
rtl_fault flash_data_swapped udp_execute.sv "s/      flash_data      <= buffer_data;/      flash_data      <= swap(buffer_data);/" \
  "flash.data rx_reset.whole"
rtl_fault flash_reply_type udp_execute.sv "s/{6${q}b1011_00, flash_type}/{6${q}b1010_00, flash_type}/" "flash.reply"
rtl_fault reboot_key udp_execute.sv "s/REBOOT_KEY    = 32${q}h5245_424F;/REBOOT_KEY    = 32${q}h5245_424E;/" \
  "flash.reboot_key"
rtl_fault refused_code udp_execute.sv "s/ERROR_REFUSED = 32${q}d4;/ERROR_REFUSED = 32${q}d2;/" "flash.refused flash.busy"
rtl_fault flash_not_exclusive udp_execute.sv "s/state   <= flash_outstanding ? ERROR_POST : FLASH_FETCH;/state   <= FLASH_FETCH;/" \
  "flash.busy"
rtl_fault flash_blocks_all udp_execute.sv "s/assign starting          = state == IDLE \&\& packet_valid \&\& !packet_done \&\& !flash_reply_first;/assign starting          = state == IDLE \&\& packet_valid \&\& !packet_done \&\& !flash_reply_first \&\& !flash_outstanding;/" \
  "flash.busy_registers"
rtl_fault write_status_wrong udp_execute.sv "s/WRITE_POST:  reply_data <= swap(failed ? ERROR_ADDRESS : ${q}0);/WRITE_POST:  reply_data <= swap(failed ? ERROR_ADDRESS : 32${q}d1);/" \
  "reg.write_status"

# register file
rtl_fault reset_width reg_bus.sv "s/frame_width    <= 12${q}d2048;/frame_width    <= 12${q}d2047;/" \
  "reg.reset_value sys_reset.registers"
rtl_fault offset_not_reset reg_bus.sv "/^      marker_offset  <= 8${q}d0;/d" "sys_reset.registers sys_reset.soft_back"
rtl_fault tx_count_not_reset reg_bus.sv "/tx_packets     <= ${q}0;/d" "sys_reset.counters"
rtl_fault overdue_plus_one reg_bus.sv "s/if (select\[OVERDUE_BOUND\])   overdue_bound     <= write_data;/if (select[OVERDUE_BOUND])   overdue_bound     <= write_data + 1;/" \
  "reg.readback reg.outputs"
rtl_fault status_writable reg_bus.sv "s/if (select\[CONTROL\])         capture_enable    <= write_data\[0\];/if (select[CONTROL] || select[STATUS]) capture_enable <= write_data[0];/" \
  "reg.ro_ignored"
rtl_fault counter_write_error reg_bus.sv "s/reg_error     <= merging \&\& select == ${q}0;/reg_error     <= merging \&\& (select == ${q}0 || (access_write \&\& address[8]));/" \
  "reg.ro_write_status"
rtl_fault soft_reset_reads_one reg_bus.sv "s/    value\[ID\]              = DESIGN_ID;/    value[ID]              = DESIGN_ID;\n    value[SOFT_RESET]      = 32${q}d1;/" \
  "reg.wo_reads_zero"
rtl_fault all_mapped reg_bus.sv "s/reg_error     <= merging \&\& select == ${q}0;/reg_error     <= 1${q}b0;/" \
  "reg.unmapped_read reg.unmapped_write"
rtl_fault unmapped_counted reg_bus.sv "s/+ 32${q}(rx_error) + 32${q}(marker_error);/+ 32${q}(rx_error) + 32${q}(marker_error) + 32${q}(reg_error);/" \
  "reg.unmapped_not_counted"
rtl_fault status_capture_lost reg_bus.sv "s/2${q}d0, capture_enable, pll_locked}/2${q}d0, 1${q}b0, pll_locked}/" \
  "reg.status_capture"
rtl_fault status_fields_swapped reg_bus.sv "s/{20${q}d0, context_overdue, context_busy,/{20${q}d0, context_busy, context_overdue,/" \
  "reg.status_inputs"
rtl_fault sent_counts_flagged reg_bus.sv "s/frames_sent    <= frames_sent + 32${q}(frame_sent);/frames_sent    <= frames_sent + 32${q}(frame_flagged);/" \
  "reg.counters"
rtl_fault tx_counted_twice reg_bus.sv "s/tx_packets     <= tx_packets + 32${q}(tx_packet);/tx_packets     <= tx_packets + 32${q}(tx_packet) + 32${q}(tx_packet);/" \
  "counters.packets"
rtl_fault counter_carry_lost reg_bus.sv "s/frames_started <= frames_started + 32${q}(frame_started);/frames_started <= {frames_started[31:16], frames_started[15:0] + 16${q}(frame_started)};/" \
  "counters.reads"
soft="soft_reset <= write \&\& select\[SOFT_RESET\] ? write_data\[3:0\] : ${q}0;"
rtl_fault soft_reset_bits_1_2_lost reg_bus.sv "s/$soft/soft_reset <= write \&\& select[SOFT_RESET] ? write_data[3:0] \& 4${q}b1001 : ${q}0;/" \
  "soft_reset.pulse"
rtl_fault soft_reset_sticky reg_bus.sv "s/$soft/soft_reset <= write \&\& select[SOFT_RESET] ? write_data[3:0] : soft_reset;/" \
  "soft_reset.self_clearing"
rtl_fault soft_reset_eng_resets_sys reg_bus.sv "s/$soft/soft_reset <= write \&\& select[SOFT_RESET] ? write_data[3:0] | {3${q}b0, write_data[1]} : ${q}0;/" \
  "soft_reset.reply"
rtl_fault soft_reset_rx_lost reg_bus.sv "s/$soft/soft_reset <= write \&\& select[SOFT_RESET] ? write_data[3:0] \& 4${q}b0111 : ${q}0;/" \
  "soft_reset.rx_pulse soft_reset.rx_cut"
rtl_fault soft_reset_sys_lost reg_bus.sv "s/$soft/soft_reset <= write \&\& select[SOFT_RESET] ? write_data[3:0] \& 4${q}b1110 : ${q}0;/" \
  "sys_reset.soft_pulse sys_reset.soft_no_reply sys_reset.soft_back"

# crossing and resets
rtl_fault far_end_not_cleared sync_reset_handshake.sv "s/assign clear = far_requesting || (requesting \&\& answered);/assign clear = requesting \&\& answered;/" \
  "crossing.order"

# PHY management
rtl_fault mdio_address mdio_master.sv "s/5${q}(PHY_ADDRESS), STATUS_REGISTER/5${q}(PHY_ADDRESS + 1), STATUS_REGISTER/; s/5${q}(PHY_ADDRESS), SETUP/5${q}(PHY_ADDRESS + 1), SETUP/" \
  "mdio.address link.down"
rtl_fault mdio_half_duplex mdio_master.sv "s/{5${q}d9, 16${q}h0200}/{5${q}d9, 16${q}h0300}/" "mdio.advertisement"
rtl_fault mdio_hundred mdio_master.sv "s/{5${q}d9, 16${q}h0200}/{5${q}d9, 16${q}h0000}/; s/{5${q}d4, 16${q}h0001}/{5${q}d4, 16${q}h0101}/" \
  "mdio.resolved mdio.advertisement phy.phy.mode"
rtl_fault mdio_no_restart mdio_master.sv "s/{5${q}d0, 16${q}h1340}/{5${q}d0, 16${q}h1140}/" "mdio.restart"
rtl_fault phy_never_reset mdio_master.sv "/if (rst_local) begin/,/end else/s/phy_rst_n <= 1${q}b0;/phy_rst_n <= 1${q}b1;/" \
  "mdio.reset_pulse"
rtl_fault status_register mdio_master.sv "s/STATUS_REGISTER = 5${q}d1;/STATUS_REGISTER = 5${q}d2;/" "mdio.status_polled link.down"
rtl_fault link_bit mdio_master.sv "s/LINK_BIT        = 2;/LINK_BIT        = 4;/" "link.up sys_reset.link_back"
rtl_fault mdio_preamble mdio_master.sv "s/bit_index < 6${q}d32 ? 1${q}b1/bit_index < 6${q}d31 ? 1${q}b1/" \
  "phy.mdio.preamble"
rtl_fault mdio_turnaround mdio_master.sv "s/mdio_oe  <= !(reading \&\& bit_index >= 6${q}d46);/mdio_oe  <= !(reading \&\& bit_index >= 6${q}d47);/" \
  "phy.mdio.turnaround phy.mdio.contention"
parameter_fault mdc_fast "-GMDIO_HALF_PERIOD=16" "phy.mdio.mdc_period phy.mdio.mdc_high phy.mdio.mdc_low"

# stimulus faults on the unchanged RTL
bench_fault stray_arp "--fault=stray_arp" "arp.unexpected"
bench_fault first_request_broken "--fault=first_request_bad_fcs" \
  "rx_reset.first_cycle sys_reset.first_cycle_request"
bench_fault first_request_late "--fault=late_first_request" \
  "rx_reset.first_cycle_stimulus sys_reset.first_cycle_stimulus"
bench_fault formatter_not_reset "--fault=results_survive_reset" "sys_reset.result_lost"
bench_fault partner_gone "--fault=no_partner_after_reset" "sys_reset.link_back"

# corrupted expectations on the unchanged RTL
for check in reg.reset_value reg.readback arp.reply reg.ro_write_status reg.counters reg.unmapped_read \
             error.magic host.learned counters.packets counters.reads order.replies order.during_results \
             result.data result.gap result.occupancy result.replies_interleaved marker.data flash.data \
             rx_reset.first_cycle rx_reset.cut_discarded mdio.advertisement link.down bad_frame.counted \
             sys_reset.first_cycle_result; do
  bench_fault "expect:$check" "--corrupt=$check" "$check"
done

# every check of the clean run must have failed somewhere above
sort -u "$seen" -o "$seen"
uncovered=$(comm -23 "$work/checks.txt" "$seen" | comm -23 - "$work/baseline_failures.txt" | tr '\n' ' ')
if [ -n "$uncovered" ]; then
  record "coverage" MISSED "every check fails once" "never seen to fail: $uncovered"
else
  record "coverage" caught "every check fails once" "$(wc -l <"$work/checks.txt") checks"
fi

echo "$caught caught, $missed missed (table in $table)"
echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]

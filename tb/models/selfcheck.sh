#!/usr/bin/env bash
# Plants one fault at a time in copies of the camera, flash and PHY/host models and requires the named unit
# tests to fail. Every unit test of a clean run must fail in at least one row.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work="${SELFCHECK_DIR:-$root/build/tb_models/selfcheck}"
rm -rf "$work"
mkdir -p "$work"

caught=0
missed=0
table="$work/table.txt"
seen="$work/seen.txt"
: >"$table"
: >"$seen"

record() {
  local name=$1 outcome=$2 wanted=$3 detail=$4
  printf '%-24s %-7s %-60s %s\n' "$name" "$outcome" "$wanted" "$detail" | tee -a "$table"
  if [ "$outcome" = caught ]; then caught=$((caught + 1)); else missed=$((missed + 1)); fi
}

# model_fault NAME MODEL SED_SCRIPT WANTED, wanted tests given as "model: test name" fragments separated by ;
model_fault() {
  local name=$1 model=$2 script=$3 wanted=$4
  local dir="$work/$name" missing="" pattern
  mkdir -p "$dir"
  cp "$here/$model.h" "$dir/"
  sed -e "$script" "$here/$model.cpp" >"$dir/$model.cpp"
  if cmp -s "$here/$model.cpp" "$dir/$model.cpp"; then
    record "$name" MISSED "$wanted" "fault could not be planted, the line changed"
    return
  fi
  if ! g++ -O2 -std=c++17 -I"$dir" "$here/${model}_test.cpp" "$dir/$model.cpp" -o "$dir/test" >"$dir/build.log" 2>&1; then
    record "$name" MISSED "$wanted" "faulty model did not build"
    return
  fi
  TEST_SCRATCH="$dir" timeout 120 "$dir/test" >"$dir/run.log" 2>&1
  local status=$?
  grep -E '^FAIL ' "$dir/run.log" | sed -E 's/^FAIL //' >>"$seen"
  if [ "$status" -eq 0 ]; then
    record "$name" MISSED "$wanted" "tests passed"
    return
  fi
  IFS=';' read -ra patterns <<<"$wanted"
  for pattern in "${patterns[@]}"; do
    pattern=$(echo "$pattern" | sed -E 's/^ +| +$//g')
    grep -qF -- "FAIL $pattern" "$dir/run.log" || missing="$missing [$pattern]"
  done
  if [ -n "$missing" ]; then
    record "$name" MISSED "$wanted" "not failed:$missing"
  else
    record "$name" caught "$wanted" "$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$dir/run.log" | tail -n 1)"
  fi
}

# clean run, for the list of tests
mkdir -p "$work/clean"
: >"$work/tests.txt"
for model in camera_model flash_model phy_host_model; do
  if ! g++ -O2 -std=c++17 -I"$here" "$here/${model}_test.cpp" "$here/$model.cpp" -o "$work/clean/$model" \
       >"$work/clean/build_$model.log" 2>&1; then
    echo "$model tests do not build"; echo "0 passed, 1 failed"; exit 1
  fi
  TEST_SCRATCH="$work/clean" "$work/clean/$model" >"$work/clean/$model.log" 2>&1
  grep -E '^(PASS|FAIL) ' "$work/clean/$model.log" | sed -E 's/^(PASS|FAIL) //' >>"$work/tests.txt"
  if grep -q '^FAIL ' "$work/clean/$model.log"; then
    echo "the clean $model tests fail already, the self-check cannot judge"; echo "0 passed, 1 failed"; exit 1
  fi
done
echo "clean run: $(wc -l <"$work/tests.txt") unit tests pass" | tee -a "$table"
printf '%-24s %-7s %-60s %s\n' fault outcome wanted detail | tee -a "$table"

# camera
model_fault camera_lanes camera_model "s/? static_cast<uint16_t>(even | odd << 8)/? static_cast<uint16_t>(odd | even << 8)/" \
  "camera: frame timing and pixel order"
model_fault camera_line_blank camera_model "s/count = timing.line_blank;/count = timing.line_blank + 1;/" \
  "camera: frame timing and pixel order"
model_fault camera_odd_order camera_model "s/out.data = timing.even_pixel_low ?/out.data = true ?/" \
  "camera: odd pixel in the low byte when configured"
model_fault camera_half_drift camera_model "s/return timing.period_ps \* (1.0 + timing.drift \* wave);/return timing.period_ps * (1.0 + 0.5 * timing.drift * wave);/" \
  "camera: clock drift of 1 percent"
model_fault camera_no_stop camera_model "/if (faults.stop_at_line == line/,/return false;/s/stop_clock(faults.stop_ps);//" \
  "camera: clock stops for 3 us inside a frame and resumes; camera: lost clock abandons the frame"
model_fault camera_no_abandon camera_model "s/abandon_pending = faults.abandon_after_stop;/abandon_pending = false;/" \
  "camera: lost clock abandons the frame"
model_fault camera_full_frames camera_model "s/lines_to_send = frame.faults.lines >= 0 ? frame.faults.lines : frame.image.height;/lines_to_send = frame.image.height;/" \
  "camera: short frame"
model_fault camera_even_lines camera_model "s/line_length = custom != faults.line_pixels.end() ? custom->second : frame.image.width;/line_length = frame.image.width;/" \
  "camera: lines of the wrong length"
model_fault camera_idle_fv camera_model "/if (queue.empty()) {/{n;s/set(false, false);/set(true, false);/}" \
  "camera: idle camera keeps FV low and PCLK running"
model_fault camera_late_edge_stop camera_model "s/counted_stops.push_back({edges, /counted_stops.push_back({edges + 1, /" \
  "camera: clock stops next to FV edges"
model_fault camera_one_counted_stop camera_model "s/counted_stops.push_back({edges, /counted_stops.clear(); counted_stops.push_back({edges, /" \
  "camera: two stops around a short burst"
model_fault camera_blank_after camera_model "s/count = frame.faults.blank_after >= 1 ? frame.faults.blank_after : timing.frame_blank;/count = timing.frame_blank;/" \
  "camera: clock stops next to FV edges"
model_fault camera_pgm_offset camera_model "s/position++;   \/\/ the single whitespace after the maximum//" "camera: PGM files"

# flash
model_fault flash_no_protect flash_model "0,/if (address >= config.protect_from) {/s/if (address >= config.protect_from) {/if (false) {/" \
  "flash: protected range refuses erase and program"
model_fault flash_program_sets flash_model "s/memory\[base + i\] &= latch\[i\];/memory[base + i] = latch[i];/" \
  "flash: program only clears bits"
model_fault flash_no_erase_time flash_model "s/busy_until = time + config.erase_ps;/busy_until = time;/" \
  "flash: sector erase with its busy time; flash: command while busy"
model_fault flash_no_wel_needed flash_model "s/    if (!write_enable) {/    if (false) {/" \
  "flash: program without write enable is ignored"
model_fault flash_no_wrap flash_model "s/latch\[(address + i) % PAGE\] = page_data\[i\];/latch[std::min<size_t>(address % PAGE + i, PAGE - 1)] = page_data[i];/" \
  "flash: page program wraps inside its page"
model_fault flash_mode_unchecked flash_model "s/if ((config.spi_mode == 0 \&\& high) || (config.spi_mode == 3 \&\& !high))/if (false)/; s/if (config.spi_mode == 0 \&\& last.sck)/if (false)/; s/if (config.spi_mode == 3 \&\& !last.sck)/if (false)/" \
  "flash: SPI mode 3 accepted, mode 1 and mode 3 on a mode 0 part reported"
model_fault flash_hold_unchecked flash_model "s/if (selected \&\& rose \&\& time - last_rise_time < config.data_hold_ps/if (false \&\& selected \&\& rose \&\& time - last_rise_time < config.data_hold_ps/" \
  "flash: SPI mode 3 accepted, mode 1 and mode 3 on a mode 0 part reported"
model_fault flash_setup_unchecked flash_model "s/if (time - select_time < config.cs_setup_ps)/if (false)/" \
  "flash: chip select and clock timing"
model_fault flash_rate_halved flash_model "s/< limit_ps - 0.5/< limit_ps \/ 2/" "flash: chip select and clock timing"
model_fault flash_quad_nibble flash_model "s/pending_value = bits_out;/pending_value = static_cast<uint8_t>(bits_out ^ 1);/" \
  "flash: quad output read"
model_fault flash_partial_taken flash_model "/auto whole = /,/return true;/s/      return false;/      return true;/" \
  "flash: incomplete commands are ignored"
model_fault flash_status_wel flash_model "s/(working || write_enable ? 2 : 0)/(write_enable ? 2 : 0)/" \
  "flash: sector erase with its busy time"
model_fault flash_jedec_order flash_model "s/out_byte = config.jedec_id\[read_bytes % 3\];/out_byte = config.jedec_id[(read_bytes + 1) % 3];/" \
  "flash: identification and status"
model_fault flash_read_skips flash_model "s/address = (address + 1) % SIZE;/address = (address + 2) % SIZE;/" \
  "flash: page program and read back"
model_fault flash_crc_init flash_model "0,/uint32_t crc = 0xFFFFFFFFu;/s/uint32_t crc = 0xFFFFFFFFu;/uint32_t crc = 0;/" \
  "flash: CRC-32 of a range"

# PHY and host
model_fault phy_crc_polynomial phy_host_model "s/(crc >> 1) ^ (0xEDB88320u/(crc >> 1) ^ (0xEDB88321u/" \
  "phy: CRC-32 and checksum reference values"
model_fault phy_checksum_carry phy_host_model "s/while (sum >> 16) sum = (sum \& 0xFFFF) + (sum >> 16);/sum \&= 0xFFFF;/" \
  "phy: CRC-32 and checksum reference values"
model_fault phy_arp_sender phy_host_model "s/arp.sender_ip = get32(bytes, 28);/arp.sender_ip = get32(bytes, 26);/" \
  "phy: device frames: ARP reply, replies, statistics"
model_fault phy_no_rx_delay phy_host_model "s/rxc_edges.push_back({now + config.rx_delay_ps, true});/rxc_edges.push_back({now, true});/" \
  "phy: host frames on RXD with preamble, FCS and receive delay"
model_fault phy_truncate_late phy_host_model "s/body + static_cast<size_t>(options.truncate_after)/body + 1 + static_cast<size_t>(options.truncate_after)/" \
  "phy: line faults: FCS, truncation, RX_ER, drop, link down"
model_fault phy_send_without_link phy_host_model "/if (!link) return;/d" "phy: line faults: FCS, truncation, RX_ER, drop, link down"
model_fault phy_preamble_loose phy_host_model "s/if (preamble != 7 || /if (preamble < 6 || /" "phy: device framing faults"
model_fault phy_gap_loose phy_host_model "s/frame.gap_before < config.minimum_gap)/frame.gap_before < config.minimum_gap - 2)/" \
  "phy: device framing faults"
model_fault phy_ip_checksum_unchecked phy_host_model "s/if (internet_checksum(\&bytes\[14\], 20) != 0)/if (false)/" \
  "phy: device framing faults"
model_fault phy_udp_length_unchecked phy_host_model "s/if (udp_length != total - 20) {/if (false) {/" "phy: device framing faults"
model_fault phy_timing_unchecked phy_host_model "s/if (sample.first >= time \&\& sample.first - time < config.tx_setup_ps)/if (false)/" \
  "phy: device framing faults"
model_fault phy_cut_window_ignored phy_host_model "s/        in_window = true;//" "phy: device framing faults"
model_fault phy_duplicates_kept phy_host_model "s/if (frame.packets.count(message.header.sequence)) {/if (false) {/" \
  "phy: result frame faults"
model_fault phy_last_flag phy_host_model "s/bool last_packet = static_cast<size_t>(sequence) == expected - 1;/bool last_packet = static_cast<size_t>(sequence) == expected;/" \
  "phy: result frames reassembled by number and sequence"
model_fault phy_result_lines phy_host_model "s/frame.pixels\[index\] = packet.payload\[static_cast<size_t>(i)\];/frame.pixels[index] = static_cast<uint8_t>(packet.payload[static_cast<size_t>(i)] + 1);/" \
  "phy: result frames reassembled by number and sequence"
model_fault phy_mdio_preamble phy_host_model "s/    if (ones < 32) {/    if (ones < 31) {/" "phy: MDIO protocol faults"
model_fault phy_mdio_bit_order phy_host_model "s/(read_value >> (31 - frame_bit)) \& 1/(read_value >> (frame_bit - 16)) \& 1/" \
  "phy: MDIO reads, writes and link"
model_fault phy_mdio_mode_unchecked phy_host_model "s/if (resolved != \"1000FD\")/if (false)/" "phy: MDIO reads, writes and link"
model_fault phy_mdio_turnaround phy_host_model "s/if (last.mdio_oe) report(\"mdio.turnaround\"/if (false) report(\"mdio.turnaround\"/" \
  "phy: MDIO protocol faults"

# every unit test of the clean run must have failed above
sort -u "$seen" -o "$seen"
sort -u "$work/tests.txt" -o "$work/tests.txt"
uncovered=$(comm -23 "$work/tests.txt" "$seen" | tr '\n' ';')
if [ -n "$uncovered" ]; then
  record "coverage" MISSED "every unit test fails once" "never seen to fail: $uncovered"
else
  record "coverage" caught "every unit test fails once" "$(wc -l <"$work/tests.txt") tests"
fi

echo "$caught caught, $missed missed (table in $table)"
echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]

// Tests of the top-level bench and its command line
#include "bench.h"

#include "Vtb_top.h"
#include "mr_model.h"
#include <verilated.h>

#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <filesystem>
#include <fstream>
#include <functional>
#include <sstream>

using namespace ethernet;

namespace {

// units each group of tests needs under mr_core
const std::vector<std::string> NETWORK = {"eth_mac", "udp_core", "reg_bus", "mdio_master"};
const std::vector<std::string> FRAME_PATH = {"eth_mac",   "udp_core",  "reg_bus",        "mdio_master",
                                             "cam_capture", "mem_arbiter", "frame_dma", "tile_scheduler",
                                             "result_fmt"};
const std::vector<std::string> HOST_PATH = {"eth_mac",     "udp_core",  "reg_bus",        "mdio_master",
                                            "cam_capture", "mem_arbiter", "frame_dma",      "tile_scheduler",
                                            "result_fmt",  "marker_writer"};
const std::vector<std::string> FLASH_PATH = {"eth_mac", "udp_core", "reg_bus", "mdio_master", "flash_ctrl"};

struct Test {
  std::string name;
  std::string suite;
  std::vector<std::string> needs;
  std::function<void(Bench&)> body;
  bool simulated = true;
};

CameraTiming camera_timing(const Options& options) {
  CameraTiming timing;
  timing.period_ps = options.camera_period_ps;
  return timing;
}

PhyConfig phy_config(const Options& options) {
  PhyConfig config;
  config.rx_period_ps = options.rx_period_ps;
  return config;
}

// A planted fault of the self-check: the value a check compares against, off by one
uint32_t planted(const Bench& bench, const char* name, uint32_t value) { return bench.corrupt(name) ? value + 1 : value; }

FrameRun plain(Bench& bench, FrameCase* frame_case) {
  FrameRun run;
  run.frame_case = frame_case;
  if (frame_case) run.expected = bench.expect_of(frame_case);
  return run;
}

// Simulated time a small frame may take from its last pixel to its status
uint64_t frame_limit(const std::vector<FrameRun>& runs) {
  uint64_t limit = 3 * MS;
  for (const FrameRun& run : runs) {
    if (!run.frame_case) continue;
    const GrayImage& mask = run.frame_case->mask;
    limit += static_cast<uint64_t>(mask.width) * static_cast<uint64_t>(mask.height) * 60 * NS / 1000;
    if (run.expected) limit += static_cast<uint64_t>(4 * run.expected->time_us[0]) * US;
  }
  return limit;
}

bool run_cases(Bench& bench, const std::vector<std::string>& names) {
  std::vector<FrameRun> runs;
  for (const std::string& name : names) {
    FrameCase* frame_case = bench.load_case(name);
    if (!frame_case) return false;
    runs.push_back(plain(bench, frame_case));
  }
  return bench.run_frames(runs, frame_limit(runs));
}

FrameCase* with_output(Bench& bench, const std::string& name, bool residue) {
  FrameCase* original = bench.load_case(name);
  if (!original) return nullptr;
  if (original->residue == residue) return original;
  return bench.make_case(name + (residue ? "_residue" : "_reconstruction"), original->mask, original->marker_mode,
                         original->offset, residue,
                         original->marker_mode == MarkerMode::host ? &original->host_marker : nullptr);
}

void check_counters(Bench& bench, uint32_t started, uint32_t sent, uint32_t flagged, uint32_t dropped) {
  std::vector<uint32_t> values;
  if (!bench.read_registers({reg::FRAMES_STARTED, reg::FRAMES_SENT, reg::FRAMES_FLAGGED, reg::FRAMES_DROPPED},
                            values) ||
      values.size() != 4)
    return;
  bench.check("register.frame_counters",
              values[0] == planted(bench, "counters", started) && values[1] == sent && values[2] == flagged &&
                  values[3] == dropped,
              "FRAMES_STARTED %u SENT %u FLAGGED %u DROPPED %u, expected %u %u %u %u", values[0], values[1],
              values[2], values[3], started, sent, flagged, dropped);
}

// Reads back every register of the map that has a reset value
struct RegisterInfo {
  uint32_t address;
  const char* name;
  bool writable;
  uint32_t reset;
  uint32_t probe;
};

const std::vector<RegisterInfo>& register_map() {
  static const std::vector<RegisterInfo> map = {
      {reg::ID, "ID", false, 0x4D520001, 0},
      {reg::CONTROL, "CONTROL", true, 0, 1},
      {reg::FRAME_WIDTH, "FRAME_WIDTH", true, 2048, 1000},
      {reg::FRAME_HEIGHT, "FRAME_HEIGHT", true, 2048, 999},
      {reg::MARKER_MODE, "MARKER_MODE", true, 0, 2},
      {reg::MARKER_OFFSET, "MARKER_OFFSET", true, 0, 0xA5},
      {reg::OUTPUT_MODE, "OUTPUT_MODE", true, 0, 1},
      {reg::NEXT_FRAME, "NEXT_FRAME", false, 0, 0},
      {reg::MARKER_TIMEOUT, "MARKER_TIMEOUT", true, 20000, 12345},
      {reg::OVERDUE_BOUND, "OVERDUE_BOUND", true, 80000, 54321},
      {reg::DEVICE_MAC_HIGH, "DEVICE_MAC_HIGH", true, 0x0200, 0x0200},
      {reg::DEVICE_MAC_LOW, "DEVICE_MAC_LOW", true, 0x00004D52, 0x00004D52},
      {reg::DEVICE_IP, "DEVICE_IP", true, 0x0A000002, 0x0A000002},
      {reg::DEVICE_PORT, "DEVICE_PORT", true, 0x4D52, 0x4D52},
      {reg::FRAMES_STARTED, "FRAMES_STARTED", false, 0, 0},
      {reg::FRAMES_SENT, "FRAMES_SENT", false, 0, 0},
      {reg::FRAMES_FLAGGED, "FRAMES_FLAGGED", false, 0, 0},
      {reg::FRAMES_DROPPED, "FRAMES_DROPPED", false, 0, 0},
      {reg::FLASH_STATUS, "FLASH_STATUS", false, 0, 0},
  };
  return map;
}

// harness tests, no simulation

void harness_compare(Bench& bench) {
  std::vector<uint8_t> frame(64 * 32);
  for (size_t i = 0; i < frame.size(); i++) frame[i] = static_cast<uint8_t>(i * 7);
  size_t mismatches = 99;
  compare_pixels(frame, frame, 64, 32, &mismatches);
  bench.check("compare.equal", mismatches == 0, "identical frames give %zu mismatches", mismatches);
  std::vector<uint8_t> bad = frame;
  bad[5 * 64 + 9] ^= 0x10;
  std::string text = compare_pixels(bad, frame, 64, 32, &mismatches);
  bench.check("compare.one_pixel", mismatches == 1 && text.find("x 9 y 5") != std::string::npos,
              "one flipped pixel gives %zu mismatches (%s)", mismatches, text.c_str());
  bad.pop_back();
  compare_pixels(bad, frame, 64, 32, &mismatches);
  bench.check("compare.size", mismatches == frame.size(), "a short frame gives %zu mismatches", mismatches);
}

void harness_reference(Bench& bench) {
  FrameCase* frame_case = bench.load_case("noise_200x100_s1");
  if (!frame_case) return;
  auto expected = bench.expect_of(frame_case);
  mr_image mask{}, j{};
  mr_image_alloc(&mask, 200, 100);
  mr_image_alloc(&j, 200, 100);
  std::memcpy(mask.data, frame_case->mask.pixels.data(), 200 * 100);
  mr_marker_subtract(&mask, frame_case->offset, &j);
  mr_reconstruct_iterate(&mask, &j);
  std::vector<uint8_t> iterated(j.data, j.data + 200 * 100);
  mr_image_free(&mask);
  mr_image_free(&j);
  size_t mismatches = 0;
  std::string first = compare_pixels(expected->pixels, iterated, 200, 100, &mismatches);
  bench.check("reference.iterate", mismatches == 0, "hybrid and plain iteration differ in %zu pixels, %s",
              mismatches, first.c_str());
  bench.check("reference.tiles", expected->tiles == 4, "tile-level mode counts %d tiles of 200 x 100",
              expected->tiles);
}

void harness_manifest(Bench& bench) {
  std::ifstream file(bench.cases_dir + "/cases.tsv");
  if (!bench.check("manifest.open", static_cast<bool>(file), "cannot read %s/cases.tsv", bench.cases_dir.c_str()))
    return;
  std::string line;
  int rows = 0;
  while (std::getline(file, line)) {
    if (line.empty() || line[0] == '#' || line.rfind("name\t", 0) == 0) continue;
    std::string name = line.substr(0, line.find('\t'));
    std::string size = line.substr(0, line.rfind('\t'));
    size = size.substr(size.rfind('\t') + 1);
    FrameCase* frame_case = bench.load_case(name);
    if (!frame_case) continue;
    char text[32];
    std::snprintf(text, sizeof text, "%dx%d", frame_case->mask.width, frame_case->mask.height);
    bench.check("manifest.size", size == text, "case %s is %s, the manifest says %s", name.c_str(), text,
                size.c_str());
    bench.check("manifest.geometry",
                frame_case->mask.width % 4 == 0 && frame_case->mask.width >= 8 && frame_case->mask.width <= 2048 &&
                    frame_case->mask.height >= 2 && frame_case->mask.height <= 2048,
                "case %s has a size the device does not take", name.c_str());
    rows++;
  }
  int masks = 0;
  for (const auto& entry : std::filesystem::directory_iterator(bench.cases_dir)) {
    std::string file = entry.path().filename().string();
    if (file.size() > 4 && file.compare(file.size() - 4, 4, ".pgm") == 0 && file.find("_marker.pgm") == std::string::npos)
      masks++;
  }
  bench.check("manifest.rows", rows == masks && rows > 0, "%d cases in the manifest, %d mask files", rows, masks);
}

// clocks, resets and SDRAM, runnable on mr_top as it is

void boot_clocks(Bench& bench) {
  // RESET_N is held low across PLL lock, as the board's supervisor does. A
  // start with RESET_N high is left out, because a simulator starts the
  // reset synchronizers at random values where the device starts them set.
  bench.reset_n = false;
  if (!bench.run_until([&] { return bench.top->pll_locked; }, 5 * US, "pll_lock")) return;
  uint64_t lock = bench.now;
  bench.check("pll.lock_time", lock >= 16 * bench.options.ref_period_ps && lock <= 2 * US,
              "PLL locked at %.3f us", lock / 1e6);
  bench.run_for(1 * US);
  bench.check("reset.held", bench.top->rst_sys && bench.top->rst_eng && bench.top->rst_cam && bench.top->rst_rx,
              "with RESET_N low and the PLL locked: resets sys %d eng %d cam %d rx %d", bench.top->rst_sys,
              bench.top->rst_eng, bench.top->rst_cam, bench.top->rst_rx);
  std::array<uint64_t, 4> falls = bench.reset_falls;
  uint64_t release = bench.now;
  bench.reset_n = true;
  bench.run_for(1 * US);
  for (int domain = 0; domain < 4; domain++)
    bench.check("reset.release", bench.reset_falls[domain] == falls[domain] + 1 &&
                                     bench.reset_fall_time[domain] > release &&
                                     bench.reset_fall_time[domain] < release + (domain == 1 ? 200 : 100) * NS,
                "domain %d released %llu times, last %.1f ns after RESET_N rose", domain,
                (unsigned long long)(bench.reset_falls[domain] - falls[domain]),
                (static_cast<double>(bench.reset_fall_time[domain]) - release) / 1e3);
  bench.check("reset.eng_after_sys", bench.reset_fall_time[1] > bench.reset_fall_time[0],
              "clk_eng reset released at %.3f us, clk_sys at %.3f us", bench.reset_fall_time[1] / 1e6,
              bench.reset_fall_time[0] / 1e6);

  // frequencies over 100 us
  uint64_t sys = bench.sys_cycles, eng = bench.eng_cycles, cam = bench.cam_cycles, rx = bench.rx_cycles;
  uint64_t sdram_a = bench.sdram_clocks[0], sdram_b = bench.sdram_clocks[1];
  bench.run_for(100 * US);
  auto near = [](uint64_t count, double expected) { return std::fabs(count - expected) <= 1.0 + expected * 1e-4; };
  uint64_t sys_count = bench.sys_cycles - sys, eng_count = bench.eng_cycles - eng;
  bench.check("clock.sys", near(sys_count, 12500), "%llu clk_sys cycles in 100 us", (unsigned long long)sys_count);
  bench.check("clock.eng", near(eng_count, 7500), "%llu clk_eng cycles in 100 us", (unsigned long long)eng_count);
  bench.check("clock.sdram", bench.sdram_clocks[0] - sdram_a == sys_count && bench.sdram_clocks[1] - sdram_b == sys_count,
              "SDRAM clock pins gave %llu and %llu edges against %llu clk_sys cycles",
              (unsigned long long)(bench.sdram_clocks[0] - sdram_a), (unsigned long long)(bench.sdram_clocks[1] - sdram_b),
              (unsigned long long)sys_count);
  bench.check("clock.cam", near(bench.cam_cycles - cam, 1e8 / bench.options.camera_period_ps * 1000 / 1000),
              "%llu camera clocks in 100 us", (unsigned long long)(bench.cam_cycles - cam));
  bench.check("clock.rx", near(bench.rx_cycles - rx, 1e8 / bench.options.rx_period_ps),
              "%llu RXC cycles in 100 us", (unsigned long long)(bench.rx_cycles - rx));

  // The parts take the command pins at the rising edge of their clock pin,
  // so that edge must keep one place well inside the clk_sys period.
  for (int channel = 0; channel < 2; channel++) {
    bool steady = bench.sdram_phase_max[channel] - bench.sdram_phase_min[channel] <= 10;
    if (bench.check("clock.sdram_phase",
                    steady && bench.sdram_phase_min[channel] >= 1000 && bench.sdram_phase_max[channel] <= 7000,
                    "channel %c clock pin rises %.3f to %.3f ns after clk_sys", channel ? 'B' : 'A',
                    bench.sdram_phase_min[channel] / 1e3, bench.sdram_phase_max[channel] / 1e3))
      bench.note("channel %c clock pin rises %.3f ns after clk_sys", channel ? 'B' : 'A',
                 bench.sdram_phase_min[channel] / 1e3);
  }
}

void boot_reset_n(Bench& bench) {
  if (!bench.boot(false)) return;
  bench.run_for(300 * US);
  // RESET_N low in mid-operation asserts every domain at once
  std::array<uint64_t, 4> rises = bench.reset_rises;
  bench.reset_n = false;
  bench.step();
  bench.check("reset.async_assert", bench.top->rst_sys && bench.top->rst_eng && bench.top->rst_cam && bench.top->rst_rx,
              "one evaluation after RESET_N fell: sys %d eng %d cam %d rx %d", bench.top->rst_sys,
              bench.top->rst_eng, bench.top->rst_cam, bench.top->rst_rx);
  bench.run_for(1 * US);
  for (int domain = 0; domain < 4; domain++)
    bench.check("reset.held", bench.reset_rises[domain] == rises[domain] + 1 && bench.reset_falls[domain] == rises[domain],
                "domain %d: %llu assertions, %llu releases during RESET_N", domain,
                (unsigned long long)(bench.reset_rises[domain] - rises[domain]),
                (unsigned long long)(bench.reset_falls[domain] - rises[domain]));
  uint64_t release = bench.now;
  bench.reset_n = true;
  bench.run_for(1 * US);
  for (int domain = 0; domain < 4; domain++)
    bench.check("reset.release_time", bench.reset_fall_time[domain] > release &&
                                          bench.reset_fall_time[domain] < release + (domain == 1 ? 200 : 100) * NS,
                "domain %d released %.1f ns after RESET_N rose", domain,
                (static_cast<double>(bench.reset_fall_time[domain]) - release) / 1e3);
  // both controllers start the power-up of their parts again
  if (!bench.wait_sdram_ready()) return;
  for (int channel = 0; channel < 2; channel++)
    bench.check("sdram.reinit", bench.sdram[channel]->statistics().initialisations == 2,
                "channel %c initialised %llu times", channel ? 'B' : 'A',
                (unsigned long long)bench.sdram[channel]->statistics().initialisations);
  bench.run_for(100 * US);
}

void sdram_power_up(Bench& bench) {
  if (!bench.boot(false)) return;
  uint64_t ready = bench.now;
  double from_release = (ready - bench.reset_fall_time[0]) / 1e6;
  bench.check("sdram.init_time", from_release >= 200.0 && from_release <= 210.0,
              "both parts ready %.1f us after the clk_sys reset ended", from_release);
  for (int channel = 0; channel < 2; channel++) {
    bench.check("sdram.mode", bench.sdram[channel]->mode_register() == 0x0037, "channel %c mode register 0x%04X",
                channel ? 'B' : 'A', bench.sdram[channel]->mode_register());
    bench.check("sdram.init_count",
                bench.sdram[channel]->statistics().initialisations == (bench.corrupt("sdram_init_count") ? 2u : 1u),
                "channel %c initialised %llu times", channel ? 'B' : 'A',
                (unsigned long long)bench.sdram[channel]->statistics().initialisations);
  }
  std::array<uint64_t, 2> before = {bench.sdram[0]->statistics().refreshes, bench.sdram[1]->statistics().refreshes};
  bench.run_for(1 * MS);
  for (int channel = 0; channel < 2; channel++) {
    uint64_t count = bench.sdram[channel]->statistics().refreshes - before[channel];
    bench.check("sdram.refresh", count >= 128, "channel %c: %llu refreshes in 1 ms idle",
                channel ? 'B' : 'A', (unsigned long long)count);
    bench.check("sdram.idle", bench.sdram[channel]->statistics().reads == 0 &&
                                  bench.sdram[channel]->statistics().writes == 0,
                "channel %c: accesses while nothing asks for memory", channel ? 'B' : 'A');
  }
}

// network

bool boot_network(Bench& bench) {
  if (!bench.boot(true)) return false;
  uint32_t status = 1;
  bool ok = bench.write_registers({{bench.corrupt("first_write") ? 0x304u : reg::CONTROL, 0}}, &status);
  return bench.check("host.first_write", ok && status == 0, "first register write: status %u", status);
}

void net_link(Bench& bench) {
  // the real start: PHY reset, settling, set-up writes, negotiation
  bench.real_link_start = true;
  bench.boot(false);
  uint64_t released = 0;
  if (!bench.run_until([&] { return bench.top->phy_rst_n; }, 30 * MS, "phy_reset")) return;
  released = bench.now;
  bench.check("phy.reset_pulse", bench.phy.phy_resets() >= planted(bench, "phy_resets", 1), "PHY_RST_N never went low");
  auto configured = [&] {
    int writes = 0;
    for (const MdioAccess& access : bench.phy.mdio_log) writes += access.write;
    return writes >= 3;
  };
  if (!bench.run_until(configured, 100 * MS, "mdio_setup")) return;
  uint64_t setup = bench.now;
  if (!bench.run_until([&] { return bench.phy.link_up(); }, 1 * MS, "link_up")) return;
  bench.check("phy.mode", bench.phy.resolved_mode() == (bench.corrupt("phy_mode") ? "100FD" : "1000FD"),
              "link resolved to '%s'", bench.phy.resolved_mode().c_str());
  bench.note("PHY_RST_N released at %.2f ms, set-up written at %.2f ms, link at %.2f ms", released / 1e9,
             setup / 1e9, bench.now / 1e9);
  uint32_t status = 1;
  bool ok = bench.write_registers({{bench.corrupt("phy_traffic") ? 0x304u : reg::CONTROL, 0}}, &status);
  bench.check("phy.traffic", ok && status == 0, "register write after the link came up: status %u", status);
}

void net_registers(Bench& bench) {
  if (!bench.boot(true)) return;
  // reset values, read before any write
  std::vector<uint32_t> addresses, values;
  for (const RegisterInfo& info : register_map()) addresses.push_back(info.address);
  addresses.push_back(reg::HOST_IP);
  addresses.push_back(reg::STATUS);
  if (bench.read_registers(addresses, values) && values.size() == addresses.size()) {
    for (size_t i = 0; i < register_map().size(); i++) {
      const RegisterInfo& info = register_map()[i];
      uint32_t expected = info.reset;
      if (bench.corrupt("register_reset") && info.address == reg::FRAME_WIDTH) expected++;
      bench.check("register.reset_value", values[i] == expected, "%s reads 0x%X, reset value 0x%X", info.name,
                  values[i], expected);
    }
    bench.check("register.host_before_write", values[register_map().size()] == planted(bench, "host_before", 0),
                "HOST_IP 0x%08X before any write",
                values[register_map().size()]);
    uint32_t status_value = bench.corrupt("status_lock") ? values.back() & ~1u : values.back();
    bench.check("register.status_lock", status_value & 1, "STATUS 0x%X without the PLL lock bit", status_value);
  }

  // write and read back
  std::vector<std::pair<uint32_t, uint32_t>> writes;
  for (const RegisterInfo& info : register_map())
    if (info.writable) writes.push_back({info.address, info.probe});
  writes.push_back({reg::ID, 0x12345678});
  uint32_t status = 1;
  if (bench.write_registers(writes, &status))
    bench.check("register.write_status", status == planted(bench, "write_status", 0),
                "write of every RW register and ID: status %u", status);
  if (bench.read_registers(addresses, values) && values.size() == addresses.size()) {
    for (size_t i = 0; i < register_map().size(); i++) {
      const RegisterInfo& info = register_map()[i];
      uint32_t expected = planted(bench, "readback", info.writable ? info.probe : info.reset);
      bench.check("register.readback", values[i] == expected, "%s reads 0x%X after writing, 0x%X expected", info.name,
                  values[i], expected);
    }
  }
  std::vector<uint32_t> host;
  if (bench.read_registers({reg::HOST_IP, reg::HOST_PORT, reg::HOST_MAC_HIGH, reg::HOST_MAC_LOW}, host) &&
      host.size() == 4)
    bench.check("register.host",
                host[0] == planted(bench, "host_address", bench.host.ip) && host[1] == bench.host.port && host[2] == (bench.host.mac >> 32) &&
                    host[3] == static_cast<uint32_t>(bench.host.mac),
                "HOST_IP 0x%08X PORT %u MAC %04X%08X", host[0], host[1], host[2], host[3]);

  // unmapped address
  uint32_t error = 0;
  if (bench.read_registers({0x300}, values, &error))
    bench.check("register.unmapped_read", error == planted(bench, "unmapped", 2) && (values.empty() || values[0] == 0),
                "read of 0x300 gave error %u, value 0x%X", error, values.empty() ? 0 : values[0]);
  status = 0;
  if (bench.write_registers({{0x304, 1}}, &status))
    bench.check("register.unmapped_write", status == planted(bench, "unmapped", 2), "write of 0x304 gave status %u",
                status);

  // later write of two to one register wins
  if (bench.write_registers({{reg::MARKER_OFFSET, 3}, {reg::MARKER_OFFSET, 4}}, &status)) {
    uint32_t value = 0;
    if (bench.read_register(reg::MARKER_OFFSET, value))
      bench.check("register.payload_order", value == planted(bench, "payload_order", 4),
                  "MARKER_OFFSET %u after writing 3 then 4", value);
  }
}

void net_arp(Bench& bench) {
  if (!bench.boot(true)) return;
  bench.phy.send(build_arp(bench.host, bench.device.ip));
  bench.phy.send(build_arp(bench.host, bench.device.ip + 1));
  bench.run_until([&] { return !bench.phy.arp_messages.empty(); }, 100 * US, "arp_reply");
  bench.run_for(50 * US);
  bench.check("arp.count", bench.phy.arp_messages.size() == planted(bench, "arp_count", 1), "%zu ARP replies to two requests, one for us",
              bench.phy.arp_messages.size());
  if (!bench.phy.arp_messages.empty()) {
    const ArpMessage& arp = bench.phy.arp_messages.front();
    bench.check("arp.reply", arp.operation == planted(bench, "arp_reply", 2) && arp.sender_mac == bench.device.mac &&
                                 arp.sender_ip == bench.device.ip && arp.target_mac == bench.host.mac &&
                                 arp.target_ip == bench.host.ip && arp.destination_mac == bench.host.mac,
                "ARP reply op %u from %s %s to %s", arp.operation, mac_text(arp.sender_mac).c_str(),
                ip_text(arp.sender_ip).c_str(), mac_text(arp.destination_mac).c_str());
  }
  bench.phy.arp_messages.clear();
}

void net_errors(Bench& bench) {
  if (!boot_network(bench)) return;
  uint32_t before = 0, after = 0;
  if (!bench.read_register(reg::RX_ERRORS, before)) return;

  // bad magic, unknown type, bad length
  struct Bad {
    const char* what;
    MessageHeader header;
    std::vector<uint8_t> body;
    int length_field;
    uint32_t code;
  };
  std::vector<Bad> bad;
  Bad magic{"bad magic", MessageHeader(), register_read_body({reg::ID}), -1, 1};
  magic.header.magic = 0x4D53;
  magic.header.type = message_type::REGISTER_READ;
  bad.push_back(magic);
  Bad type{"unknown type", MessageHeader(), register_read_body({reg::ID}), -1, 2};
  type.header.type = 0x55;
  bad.push_back(type);
  Bad length{"bad length", MessageHeader(), register_read_body({reg::ID}), 12, 3};
  length.header.type = message_type::REGISTER_READ;
  bad.push_back(length);
  for (Bad& item : bad) {
    item.header.sequence = bench.next_sequence++;
    bench.phy.send(build_udp(bench.host, bench.device, build_message(item.header, item.body, item.length_field)));
    DeviceMessage reply;
    if (!bench.wait_reply(item.header.sequence, reply)) continue;
    bench.check("error.reply", reply.header.type == message_type::ERROR && reply.word(0) == planted(bench, "error_code", item.code),
                "%s answered with type 0x%02X code %u, 0xFF code %u expected", item.what, reply.header.type,
                reply.word(0), item.code);
  }

  // a frame with a bad FCS is dropped and counted
  LineOptions fcs;
  fcs.corrupt_fcs = true;
  bench.send_message(message_type::REGISTER_READ, register_read_body({reg::ID}), fcs);
  bench.run_for(30 * US);
  if (bench.read_register(reg::RX_ERRORS, after))
    bench.check("error.count", after == planted(bench, "error_count", before + 4), "RX_ERRORS went from %u to %u after four bad requests", before,
                after);
}

// A domain reset through SOFT_RESET, with the domain index
bool soft_reset(Bench& bench, int domain, bool expect_reply = true) {
  uint64_t rises = bench.reset_rises[domain];
  if (expect_reply) {
    uint32_t status = 1;
    if (!bench.write_registers({{reg::SOFT_RESET, 1u << domain}}, &status)) return false;
    bench.check("reset.soft_status", status == planted(bench, "soft_status", 0), "SOFT_RESET write: status %u", status);
  } else {
    bench.send_message(message_type::REGISTER_WRITE, register_write_body({{reg::SOFT_RESET, 1u << domain}}));
  }
  return bench.run_until([&] { return bench.reset_rises[domain] > rises; }, 100 * US, "soft_reset");
}

// A register read whose preamble meets the first clk_rx or clk_sys cycle after a reset ends
void access_after_release(Bench& bench, int domain) {
  uint16_t sequence = 0;
  uint64_t release = 0, packet = 0;
  bench.on_reset_release = [&](int released) {
    if (released != domain || sequence) return;
    release = bench.now;
    auto send = [&] {
      sequence = bench.send_message(message_type::REGISTER_READ, register_read_body({reg::ID}));
      packet = bench.last_packet_id;
    };
    if (bench.corrupt("late_access"))
      bench.at(bench.now + 20 * NS, send);
    else
      send();
  };
  if (!soft_reset(bench, domain, domain != 0)) return;
  if (!bench.run_until([&] { return sequence != 0; }, 100 * US, "reset_release")) return;
  bench.on_reset_release = nullptr;
  DeviceMessage reply;
  if (!bench.wait_reply(sequence, reply)) return;
  bench.check("reset.first_access", reply.header.type == 0x82 && reply.word(1) == planted(bench, "access_id", 0x4D520001),
              "read sent at the release answered with type 0x%02X, ID 0x%08X", reply.header.type, reply.word(1));
  const LinePacket* line = bench.phy.packet(packet);
  if (bench.check("reset.first_access_time", line && line->start_time >= release &&
                                                 line->start_time - release <= bench.options.rx_period_ps,
                  "the read started on the line %.1f ns after the reset ended",
                  line ? (static_cast<double>(line->start_time) - release) / 1e3 : -1.0))
    bench.note("read started on the line %.1f ns after the reset ended", (line->start_time - release) / 1e3);
}

void reset_rx(Bench& bench) {
  if (!boot_network(bench)) return;
  // mid-traffic: reads on the line behind the reset
  std::vector<uint16_t> sequences;
  uint16_t reset_sequence =
      bench.send_message(message_type::REGISTER_WRITE, register_write_body({{reg::SOFT_RESET, 1u << 3}}));
  for (int i = 0; i < 12; i++)
    sequences.push_back(bench.send_message(message_type::REGISTER_READ, register_read_body({reg::ID})));
  DeviceMessage reply;
  if (bench.wait_reply(reset_sequence, reply))
    bench.check("reset.soft_status", reply.header.type == 0x81 && reply.word(0) == 0, "SOFT_RESET rx answered 0x%02X %u",
                reply.header.type, reply.word(0));
  bench.run_until([&] { return bench.phy.line_idle(); }, 200 * US, "line_idle");
  bench.run_for(50 * US);
  bench.check("reset.pulse", bench.reset_rises[3] == planted(bench, "reset_pulse", 2), "clk_rx reset asserted %llu times (boot included)",
              (unsigned long long)bench.reset_rises[3]);
  int answered = 0;
  for (uint16_t sequence : sequences)
    for (auto it = bench.phy.messages.begin(); it != bench.phy.messages.end(); ++it)
      if (it->header.sequence == sequence) {
        bench.check("reset.reply_intact", it->header.type == 0x82 && it->word(1) == planted(bench, "reply_intact", 0x4D520001),
                    "read %u answered 0x%02X 0x%08X", sequence, it->header.type, it->word(1));
        bench.phy.messages.erase(it);
        answered++;
        break;
      }
  bench.note("%d of 12 reads behind the clk_rx reset were answered", answered);

  // then a reset with a read arriving in the first clk_rx cycle after it
  access_after_release(bench, 3);
}

void reset_sys_network(Bench& bench) {
  if (!boot_network(bench)) return;
  uint32_t status = 1;
  bench.write_registers({{reg::MARKER_OFFSET, 77}, {reg::OUTPUT_MODE, 1}}, &status);
  bench.phy.set_keep_link(true);
  bench.phy.allow_cut(bench.now, bench.now + 100 * US);
  access_after_release(bench, 0);
  std::vector<uint32_t> values;
  if (bench.read_registers({reg::MARKER_OFFSET, reg::OUTPUT_MODE, reg::FRAMES_STARTED}, values) && values.size() == 3)
    bench.check("reset.register_values", values[0] == planted(bench, "reset_values", 0) && values[1] == 0 && values[2] == 0,
                "after the clk_sys reset MARKER_OFFSET %u OUTPUT_MODE %u FRAMES_STARTED %u", values[0], values[1],
                values[2]);
  if (!bench.wait_sdram_ready()) return;
  for (int channel = 0; channel < 2; channel++)
    bench.check("sdram.reinit", bench.sdram[channel]->statistics().initialisations == 2,
                "channel %c initialised %llu times", channel ? 'B' : 'A',
                (unsigned long long)bench.sdram[channel]->statistics().initialisations);
  bench.run_for(50 * US);
}

// frames

void frame_modes(Bench& bench) {
  if (!boot_network(bench)) return;
  std::vector<FrameRun> runs;
  runs.push_back(plain(bench, with_output(bench, "blobs_384x192_s3", false)));           // subtract, J
  runs.push_back(plain(bench, with_output(bench, "blobs_260x130_s2", true)));            // subtract, residue
  runs.push_back(plain(bench, with_output(bench, "border_objects_260x130_s8", false)));  // border, J
  runs.push_back(plain(bench, with_output(bench, "border_objects_384x192_s9", true)));   // border, residue
  runs.push_back(plain(bench, with_output(bench, "host_clamp_200x100_s11", false)));     // host, J
  runs.push_back(plain(bench, with_output(bench, "checker8_384x192", true)));            // host, residue
  for (const FrameRun& run : runs)
    if (!run.frame_case) return;

  // Refresh keeps its rate under this traffic, which the part models check
  // clock by clock. Here the count shows that refreshes met the traffic.
  uint64_t refreshes = bench.refreshes(), start = bench.now;
  bench.run_frames(runs, frame_limit(runs));
  double span_us = (bench.now - start) / 1e6;
  uint64_t count = bench.refreshes() - refreshes;
  bench.check("stall.refreshes", count + 4 >= static_cast<uint64_t>((bench.corrupt("refreshes") ? 20 : 2) * span_us / 7.8),
              "%llu refreshes over both parts in %.0f us of traffic", (unsigned long long)count, span_us);
}

void frame_small(Bench& bench) {
  if (!boot_network(bench)) return;
  run_cases(bench, {"noise_8x2_s6", "blobs_132x65_s5", "noise_200x100_s1"});
}

const std::set<std::string>& cases_elsewhere() {
  static const std::set<std::string> names = {
      "blobs_384x192_s3",        "blobs_260x130_s2",     "border_objects_384x192_s9",
      "host_clamp_200x100_s11",  "noise_8x2_s6",           "blobs_132x65_s5",
      "noise_200x100_s1",        "r1_bright_above_dark_200x100", "r2_no_rise_256x128", "r3_dome_per_tile_512x256",
      "r4_hooks_256x128",        "r6_border_flat_384x192", "border_objects_260x130_s8", "checker8_384x192",
      "domes_384x192_s7"};
  return names;
}

void frame_cases(Bench& bench) {
  if (!boot_network(bench)) return;
  std::ifstream file(bench.cases_dir + "/cases.tsv");
  std::string line;
  std::vector<std::string> names;
  while (std::getline(file, line)) {
    if (line.empty() || line[0] == '#' || line.rfind("name\t", 0) == 0) continue;
    std::string name = line.substr(0, line.find('\t'));
    if (!cases_elsewhere().count(name) && !bench.corrupt("no_cases")) names.push_back(name);
  }
  bench.check("case.list", !names.empty(), "no case left for this test");
  // in groups of three, so a broken frame does not hide the rest
  for (size_t i = 0; i < names.size(); i += 3) {
    std::vector<std::string> group(names.begin() + static_cast<long>(i),
                                   names.begin() + static_cast<long>(std::min(names.size(), i + 3)));
    run_cases(bench, group);
  }
}

void review_case(Bench& bench, const std::string& name) {
  if (!boot_network(bench)) return;
  FrameCase* frame_case = bench.load_case(bench.corrupt("review_case") ? "noise_200x100_s1" : name);
  if (!frame_case) return;
  std::vector<FrameRun> runs = {plain(bench, frame_case)};
  runs[0].counts_exact = true;
  bench.check("review.model_order_free", runs[0].expected->counts[0][0] == 0,
              "%s: the tile-level mode revisits %lu tiles in wavefront order, so its counts are not fixed",
              name.c_str(), runs[0].expected->counts[0][0]);
  bench.run_frames(runs, frame_limit(runs));
}

void review_r5(Bench& bench) {
  if (!boot_network(bench)) return;
  // Slow lines leave engines idle while a frame arrives. A tile taken before
  // its lines were written reads the previous frame's mask from the buffer.
  FrameCase* first = bench.load_case("noise_256x128_s4");
  FrameCase* second = bench.load_case("r2_no_rise_256x128");
  if (!first || !second) return;
  std::vector<FrameRun> runs = {plain(bench, first), plain(bench, second)};
  bench.run_frames(runs, frame_limit(runs) + 4 * MS);
}

void review_r11(Bench& bench) {
  if (!boot_network(bench)) return;
  run_cases(bench, {"domes_384x192_s7", "checker8_384x192"});
}

void frame_back_to_back(Bench& bench) {
  if (!boot_network(bench)) return;
  // consecutive frames with other settings, each written while the frame before is captured (R8)
  FrameCase* a = bench.load_case("domes_260x130_s14");
  FrameCase* b = bench.load_case("border_objects_260x130_s8");
  if (!a || !b) return;
  FrameCase* c = bench.make_case("domes_260x130_offset5", a->mask, MarkerMode::subtract, 5, false);
  std::vector<FrameRun> runs = {plain(bench, a), plain(bench, b), plain(bench, c)};
  bench.run_frames(runs, frame_limit(runs));
}

void stall_link(Bench& bench) {
  if (!boot_network(bench)) return;
  FrameCase* frame_case = bench.load_case("blobs_384x192_s3");
  if (!frame_case) return;
  std::vector<FrameRun> runs = {plain(bench, frame_case)};
  if (!bench.start_frame(runs[0])) return;
  // While results go out the host keeps one register read outstanding, so
  // replies and result packets compete for the transmitter.
  bench.run_until([&] { return !bench.phy.open_frames.empty(); }, frame_limit(runs), "first_result");
  int asked = 0, answered = 0;
  uint64_t longest = 0;
  while (!bench.aborted) {
    bench.collect_frames();
    if (bench.received.count(runs[0].number)) break;
    uint64_t sent = bench.now;
    uint16_t sequence =
        bench.send_message(message_type::REGISTER_READ, register_read_body({reg::ID, reg::FRAMES_STARTED}));
    asked++;
    DeviceMessage reply;
    if (!bench.wait_reply(sequence, reply)) break;
    if (reply.header.type == 0x82 && reply.word(1) == 0x4D520001) answered++;
    longest = std::max(longest, bench.now - sent);
  }
  bench.finish_frames(runs, frame_limit(runs));
  bench.check("stall.replies", asked > 20 && answered == static_cast<int>(planted(bench, "replies", static_cast<uint32_t>(asked))), "%d of %d reads answered while results were sent",
              answered, asked);
  bench.note("%d reads during the results, longest reply %.1f us", asked, longest / 1e6);
}

void error_dropped(Bench& bench) {
  if (!boot_network(bench)) return;
  // Frames back to back, faster than small frames settle, until no context is free
  FrameCase* frame_case = bench.load_case("noise_200x100_s1");
  if (!frame_case) return;
  std::vector<FrameRun> runs;
  for (int i = 0; i < 6; i++) {
    runs.push_back(plain(bench, frame_case));
    runs.back().may_be_dropped = true;
  }
  bench.in_flight = bench.corrupt("no_overrun") ? 1 : 0;
  bench.run_frames(runs, frame_limit(runs));
  bench.check("error.some_dropped", bench.dropped_frames > 0, "no frame of six back to back was dropped");
  bench.in_flight = 3;
  std::vector<FrameRun> next = {plain(bench, frame_case)};
  bench.run_frames(next, frame_limit(next));
  check_counters(bench, 7, 7 - bench.dropped_frames, bench.dropped_frames, bench.dropped_frames);
}

void error_frame(Bench& bench, const std::string& name, const FrameFaults& faults, uint32_t required,
                 uint32_t allowed) {
  if (!boot_network(bench)) return;
  FrameCase* frame_case = bench.load_case(name);
  if (!frame_case) return;
  std::vector<FrameRun> runs = {plain(bench, frame_case), plain(bench, frame_case)};
  runs[0].faults = faults;
  runs[0].flags_required = required;
  runs[0].flags_allowed = allowed;
  bench.run_frames(runs, frame_limit(runs) + faults.stop_ps);
  check_counters(bench, 2, 1, 1, 0);
}

void error_geometry(Bench& bench) {
  if (!boot_network(bench)) return;
  // 202 is not a multiple of 4
  FrameCase* bad = bench.make_case("pattern_202x100", GrayImage::pattern(202, 100, 7), MarkerMode::subtract, 20, false);
  FrameCase* good = bench.load_case("noise_200x100_s1");
  if (!good) return;
  std::vector<FrameRun> runs = {plain(bench, bad), plain(bench, good)};
  runs[0].flags_required = flag::LINE_LENGTH;
  bench.run_frames(runs, frame_limit(runs));
  check_counters(bench, 2, 1, 1, 0);
}

void error_marker(Bench& bench, int drop, int repeat) {
  if (!boot_network(bench)) return;
  FrameCase* frame_case = bench.load_case("host_clamp_200x100_s11");
  if (!frame_case) return;
  std::vector<FrameRun> runs = {plain(bench, frame_case), plain(bench, frame_case)};
  runs[0].marker_drop_packet = drop;
  runs[0].marker_repeat_packet = repeat;
  runs[0].flags_required = flag::MARKER;
  bench.run_frames(runs, frame_limit(runs) + 2 * MS);
  check_counters(bench, 2, 1, 1, 0);
}

void error_marker_late(Bench& bench) {
  if (!boot_network(bench)) return;
  FrameCase* frame_case = bench.load_case("host_clamp_200x100_s11");
  if (!frame_case) return;
  uint32_t status = 1;
  bench.write_registers({{reg::MARKER_TIMEOUT, 100}}, &status);
  std::vector<FrameRun> runs = {plain(bench, frame_case)};
  runs[0].marker_late = true;
  runs[0].flags_required = flag::MARKER;
  if (!bench.start_frame(runs[0])) return;
  bench.run_until([&] { return bench.last_pixel_time(runs[0]) != 0; }, 2 * MS, "frame_end");
  bench.run_for(300 * US);
  bench.send_host_marker(runs[0]);   // too late, discarded
  bench.finish_frames(runs, frame_limit(runs));
  bench.write_registers({{reg::MARKER_TIMEOUT, 20000}}, &status);
  std::vector<FrameRun> next = {plain(bench, frame_case)};
  bench.run_frames(next, frame_limit(next));
  check_counters(bench, 2, 1, 1, 0);
}

void reset_eng(Bench& bench) {
  if (!boot_network(bench)) return;
  FrameCase* slow = bench.load_case("blobs_260x130_s2");
  FrameCase* next = bench.load_case("noise_200x100_s1");
  if (!slow || !next) return;
  std::vector<FrameRun> runs = {plain(bench, slow), plain(bench, next)};
  runs[0].flags_required = flag::ABANDONED;
  runs[1].may_be_abandoned = true;
  for (FrameRun& run : runs)
    if (!bench.start_frame(run) || bench.corrupt("reset_early")) break;
  // the last tile row of the first frame is processed after its last pixel
  if (!bench.corrupt("reset_early")) {
    bench.run_until([&] { return bench.last_pixel_time(runs[0]) != 0; }, 4 * MS, "frame_end");
    bench.run_for(20 * US);
  }
  // The scheduler clears the counts as it handles a clk_eng reset, so they are read as the reset is asked for.
  int jobs = bench.jobs_of(runs[0].number);
  soft_reset(bench, 1);
  bench.check("reset.jobs", jobs > 0, "clk_eng reset asked for with %d jobs of frame %u in flight", jobs,
              runs[0].number);
  bench.note("clk_eng reset asked for with %d jobs of frame %u in flight", jobs, runs[0].number);
  bench.finish_frames(runs, frame_limit(runs));
  std::vector<FrameRun> after = {plain(bench, next)};
  bench.run_frames(after, frame_limit(after));
}

void reset_cam(Bench& bench) {
  if (!boot_network(bench)) return;
  FrameCase* frame_case = bench.load_case("noise_200x100_s1");
  if (!frame_case) return;
  // mid-capture: the rest of the frame arrives without a start of frame
  std::vector<FrameRun> runs = {plain(bench, frame_case)};
  runs[0].flags_required = flag::ABANDONED;
  runs[0].flags_allowed = flag::SHORT | flag::LINE_LENGTH;
  if (!bench.start_frame(runs[0])) return;
  bench.run_for(100 * (100 + 16) * 16 * NS / 2);
  soft_reset(bench, 2);
  bench.finish_frames(runs, frame_limit(runs));
  bench.run_until([&] { return bench.camera.idle(); }, 2 * MS, "camera_idle");

  // camera idle: the next frame starts in the first clk_cam cycle after the reset ends
  FrameRun next = plain(bench, frame_case);
  if (!bench.configure(*frame_case)) return;
  uint32_t number = 0;
  if (!bench.read_register(reg::NEXT_FRAME, number)) return;
  bench.check("frame.number", number == bench.expected_frame_number,
              "NEXT_FRAME %u after an abandoned frame, %u expected", number, bench.expected_frame_number);
  next.number = static_cast<uint16_t>(number);
  bench.expected_frame_number = static_cast<uint16_t>(number + 1);
  bool queued = false;
  bench.on_reset_release = [&](int domain) {
    if (domain != 2 || queued) return;
    next.camera_index = bench.camera.sent.size();
    bench.camera.queue_frame(frame_case->mask);
    queued = true;
  };
  soft_reset(bench, 2);
  bench.run_until([&] { return queued && bench.camera.sent.size() > next.camera_index; }, 200 * US, "frame_start");
  bench.on_reset_release = nullptr;
  if (!queued) return;
  double delay = (bench.camera.sent[next.camera_index].start_time - bench.reset_fall_time[2]) / 1e3;
  bench.check("reset.first_access", delay <= bench.options.camera_period_ps / 1e3,
              "FV rose %.1f ns after the clk_cam reset ended", delay);
  next.started = true;
  bench.claimed_frames.insert(next.number);
  std::vector<FrameRun> after = {next};
  bench.finish_frames(after, 3 * MS);

  // and a frame started the ordinary way
  std::vector<FrameRun> last = {plain(bench, frame_case)};
  bench.run_frames(last, frame_limit(last));
}

void reset_rx_marker(Bench& bench) {
  if (!boot_network(bench)) return;
  FrameCase* frame_case = bench.load_case("host_clamp_200x100_s11");
  if (!frame_case) return;
  // the reset write goes on the line among the marker packets
  std::vector<FrameRun> runs = {plain(bench, frame_case)};
  runs[0].flags_required = flag::ABANDONED;
  runs[0].flags_allowed = flag::MARKER;
  runs[0].marker_late = true;
  if (!bench.start_frame(runs[0])) return;
  FrameCase half = *frame_case;
  half.host_marker.height = 40;
  half.host_marker.pixels.resize(static_cast<size_t>(40 * half.host_marker.width));
  FrameRun first_part = runs[0];
  first_part.frame_case = &half;
  bench.send_host_marker(first_part);
  uint16_t reset_sequence =
      bench.send_message(message_type::REGISTER_WRITE, register_write_body({{reg::SOFT_RESET, 1u << 3}}));
  DeviceMessage reply;
  bench.wait_reply(reset_sequence, reply, 2 * MS);
  bench.finish_frames(runs, frame_limit(runs) + 20 * MS);

  // next frame, its first marker packet in the first clk_rx cycle after another reset
  FrameRun next = plain(bench, frame_case);
  if (!bench.configure(*frame_case)) return;
  uint32_t number = 0;
  if (!bench.read_register(reg::NEXT_FRAME, number)) return;
  next.number = static_cast<uint16_t>(number);
  bench.expected_frame_number = static_cast<uint16_t>(number + 1);
  bool sent = false;
  bench.on_reset_release = [&](int domain) {
    if (domain != 3 || sent) return;
    bench.send_host_marker(next);
    sent = true;
  };
  soft_reset(bench, 3);
  bench.run_until([&] { return sent; }, 100 * US, "reset_release");
  bench.on_reset_release = nullptr;
  next.camera_index = bench.camera.sent.size();
  bench.camera.queue_frame(frame_case->mask);
  bench.run_until([&] { return bench.camera.sent.size() > next.camera_index; }, 2 * MS, "frame_start");
  next.started = true;
  bench.claimed_frames.insert(next.number);
  std::vector<FrameRun> after = {next};
  bench.finish_frames(after, frame_limit(after));

  // and a frame with nothing to do with the reset
  std::vector<FrameRun> last = {plain(bench, frame_case)};
  bench.run_frames(last, frame_limit(last));
}

void reset_sys_traffic(Bench& bench) {
  if (!boot_network(bench)) return;
  FrameCase* frame_case = bench.load_case("blobs_260x130_s2");
  if (!frame_case) return;
  std::vector<FrameRun> runs = {plain(bench, frame_case)};
  runs[0].no_status = true;
  if (!bench.start_frame(runs[0])) return;
  if (!bench.run_until([&] { return !bench.phy.open_frames.empty(); }, frame_limit(runs), "first_result")) return;
  bench.phy.set_keep_link(true);
  bench.phy.allow_cut(bench.now, bench.now + 100 * US);
  soft_reset(bench, 0, false);
  bench.run_for(500 * US);
  bench.finish_frames(runs, 1);
  bench.phy.open_frames.erase(runs[0].number);
  bench.claimed_frames.insert(runs[0].number);
  bench.check("reset.pulse", bench.reset_rises[0] == 2, "clk_sys reset asserted %llu times (boot included)",
              (unsigned long long)bench.reset_rises[0]);
  if (!bench.wait_sdram_ready()) return;

  // back from zero, configured again
  bench.expected_frame_number = 0;
  check_counters(bench, 0, 0, 0, 0);
  std::vector<FrameRun> after = {plain(bench, frame_case)};
  bench.run_frames(after, frame_limit(after));
  check_counters(bench, 1, 1, 0, 0);
}

void clock_drift(Bench& bench) {
  if (!boot_network(bench)) return;
  std::vector<FrameRun> runs;
  for (const char* name : {"domes_260x130_s14", "host_clamp_200x100_s11"}) {
    FrameCase* frame_case = bench.load_case(name);
    if (!frame_case) return;
    runs.push_back(plain(bench, frame_case));
  }
  bench.run_frames(runs, frame_limit(runs));
  double shortest = bench.camera.shortest_period_ps(), longest = bench.camera.longest_period_ps();
  bench.check("drift.range", shortest < 0.97 * bench.options.camera_period_ps &&
                                 longest > 1.03 * bench.options.camera_period_ps,
              "camera period only from %.0f to %.0f ps", shortest, longest);
}

// Cases of the second review of the plan (S1, S3, S4), scaled down. The
// camera sends a small frame in about 300 us, the rated frames here settle
// in 1.2 to 1.8 ms and the maze frame in about 9 ms. OVERDUE_BOUND is scaled
// to 2.5 ms, so a rated frame takes half to three quarters of it (42 of
// 80 ms at full size), and the frame period keeps its ratio of 50 to 80 ms.

constexpr uint32_t SLOW_BOUND_US = 2500;
constexpr uint64_t FRAME_PERIOD = SLOW_BOUND_US * US * 50 / 80;

// Wire time of a result packet at 1000 Mb/s: preamble 8, Ethernet 14, IPv4
// 20, UDP 8, our header 16, the pixels, FCS 4 and gap 12, 8 ns a byte.
uint64_t packet_ps(int pixels) { return static_cast<uint64_t>(82 + pixels) * 8 * NS; }

uint64_t send_ps(const FrameCase& frame_case) {
  const GrayImage& mask = frame_case.mask;
  uint64_t total = packet_ps(48);
  for (int x = 0; x < mask.width; x += 1024)
    total += static_cast<uint64_t>(mask.height) * packet_ps(std::min(1024, mask.width - x));
  return total;
}

// The 120 ms limit scaled: the bound, the frame's own sending, and the
// 3.8 ms left for its status and a packet of another frame, in proportion
// to the bound.
uint64_t latency_limit(uint32_t bound_us, const FrameCase& frame_case) {
  return bound_us * US + send_ps(frame_case) + bound_us * US * 38 / 800;
}

// Packets of another frame that can go out after a frame is handed to the
// result formatter and before its own first packet: those already read into
// the formatter's ring of 448 words (480 before 3ca3f60, which gives the
// same count for the 256-word packets used here), one on the wire and a
// part-read one, and 10 us for the hand-off and the first read.
uint64_t readahead_ps(const FrameCase& other) {
  int pixels = std::min(1024, other.mask.width);
  int words = (pixels + 3) / 4;
  return static_cast<uint64_t>(448 / words + 2) * packet_ps(pixels) + 10 * US;
}

// A case cut from or padded out of a manifest case, at its top left corner with zeros elsewhere
FrameCase* resized(Bench& bench, const std::string& name, int width, int height) {
  FrameCase* base = bench.load_case(name);
  if (!base) return nullptr;
  auto cut = [&](const GrayImage& image) {
    GrayImage out;
    out.width = width;
    out.height = height;
    out.pixels.assign(static_cast<size_t>(width) * static_cast<size_t>(height), 0);
    for (int y = 0; y < std::min(height, image.height); y++)
      for (int x = 0; x < std::min(width, image.width); x++)
        out.pixels[static_cast<size_t>(y) * width + x] = image.at(x, y);
    return out;
  };
  GrayImage marker = cut(base->host_marker);
  std::string sized = name + "_at_" + std::to_string(width) + "x" + std::to_string(height);
  return bench.make_case(sized, cut(base->mask), base->marker_mode, base->offset, base->residue,
                         base->marker_mode == MarkerMode::host ? &marker : nullptr);
}

bool set_bound(Bench& bench, uint32_t bound_us) {
  uint32_t status = 1;
  return bench.check("host.configure", bench.write_registers({{reg::OVERDUE_BOUND, bound_us}}, &status) && status == 0,
                     "OVERDUE_BOUND write: status %u", status);
}

// STATUS bits 7:4 and 11:8: contexts held and contexts overdue
bool read_contexts(Bench& bench, int& busy, int& overdue) {
  uint32_t status = 0;
  if (!bench.read_register(reg::STATUS, status)) return false;
  busy = __builtin_popcount((status >> 4) & 15);
  overdue = __builtin_popcount((status >> 8) & 15);
  return true;
}

// Starts frame k of runs at start + k x period, as a camera at a fixed rate,
// and calls after(k) once it has started
void start_paced(Bench& bench, std::vector<FrameRun>& runs, size_t first, size_t end, uint64_t period,
                 const std::function<void(size_t)>& after = nullptr) {
  uint64_t start = bench.now;
  for (size_t k = first; k < end && !bench.aborted; k++) {
    uint64_t at = start + (k - first) * period;
    if (bench.now < at) bench.run_for(at - bench.now);
    if (!bench.start_frame(runs[k])) return;
    bench.note("frame %u (%s) started at %.1f us", runs[k].number, runs[k].frame_case->name.c_str(),
               bench.camera.sent[runs[k].camera_index].start_time / 1e6);
    if (after) after(k);
  }
}

// a slow frame took at least three bounds from its last pixel to convergence
void check_slow(Bench& bench, const FrameRun& run, uint32_t bound_us) {
  auto found = bench.received.find(run.number);
  if (found == bench.received.end()) return;
  bench.check("slow.processing", found->second.status[10] >= 3 * bound_us,
              "frame %u (%s) converged %u us after its last pixel, a bound of %u us", run.number,
              run.frame_case->name.c_str(), found->second.status[10], bound_us);
}

FrameRun quick(Bench& bench, FrameCase* frame_case, uint32_t bound_us) {
  FrameRun run = plain(bench, frame_case);
  run.timely = true;
  if (frame_case) run.latency_limit_ps = latency_limit(bound_us, *frame_case);
  return run;
}

uint32_t s1_bound(Bench& bench) {
  return bench.corrupt("no_overdue") ? 80000 : bench.corrupt("overdue_early") ? 1 : SLOW_BOUND_US;
}

// S1: a maze frame far past the bound, then three rated frames at the frame
// period. With two contexts the third frame found none and was dropped.
void review_s1_maze(Bench& bench) {
  if (!boot_network(bench)) return;
  FrameCase* maze = bench.load_case("maze_border_260x130_s13");
  FrameCase* first = bench.load_case("host_clamp_200x100_s11");
  FrameCase* second = bench.load_case("r2_no_rise_256x128");
  FrameCase* third = bench.load_case("flat_200x100");
  if (!maze || !first || !second || !third) return;
  uint32_t bound = s1_bound(bench);
  if (!set_bound(bench, bound)) return;
  std::vector<FrameRun> runs = {plain(bench, maze), quick(bench, first, bound), quick(bench, second, bound),
                                quick(bench, third, bound)};
  runs[0].overdue = true;
  start_paced(bench, runs, 0, runs.size(), FRAME_PERIOD, [&](size_t k) {
    int busy = 0, overdue = 0;
    if (k == 2 && read_contexts(bench, busy, overdue))
      bench.check("contexts.busy", busy >= 3, "%d contexts held once the third frame started", busy);
  });
  bench.finish_frames(runs, 30 * MS);
  check_slow(bench, runs[0], bound);
}

// S1: three maze frames overlapping. The third to go overdue is abandoned
// with the overrun flag, and rated frames after it find timely contexts.
void review_s1_overrun(Bench& bench) {
  if (!boot_network(bench)) return;
  FrameCase* maze = bench.load_case("maze_border_260x130_s13");
  FrameCase* first = bench.load_case("r2_no_rise_256x128");
  FrameCase* second = bench.load_case("flat_200x100");
  if (!maze || !first || !second) return;
  uint32_t bound = SLOW_BOUND_US;
  if (!set_bound(bench, bound)) return;
  std::vector<FrameRun> runs = {plain(bench, maze), plain(bench, maze), plain(bench, maze),
                                quick(bench, first, bound), quick(bench, second, bound)};
  runs[0].overdue = runs[1].overdue = true;
  runs[2].flags_required = flag::OVERRUN;
  runs[2].flags_allowed = flag::OVERDUE;
  start_paced(bench, runs, 0, 3, FRAME_PERIOD);
  if (!bench.run_until([&] { return bench.last_pixel_time(runs[2]) != 0; }, 2 * MS, "frame_end")) return;
  uint64_t overdue_time = bench.last_pixel_time(runs[2]) + (bound + 200) * US;
  bench.run_until([&] { bench.collect_frames(); return bench.received.count(runs[2].number) || bench.now >= overdue_time; },
                  3 * MS, "overrun");
  int busy = 0, overdue = 0;
  if (read_contexts(bench, busy, overdue))
    bench.check("contexts.overdue", overdue == 2, "%d contexts overdue once the third maze frame was abandoned",
                overdue);
  start_paced(bench, runs, 3, runs.size(), FRAME_PERIOD);
  bench.finish_frames(runs, 30 * MS);
  check_slow(bench, runs[0], bound);
  check_slow(bench, runs[1], bound);
}

// S1: two maze frames in a row, then rated frames at the frame period
void review_s1_two_mazes(Bench& bench) {
  if (!boot_network(bench)) return;
  FrameCase* maze = bench.load_case("maze_border_260x130_s13");
  FrameCase* first = bench.load_case("r2_no_rise_256x128");
  FrameCase* second = bench.load_case("flat_200x100");
  FrameCase* third = bench.load_case("host_clamp_200x100_s11");
  if (!maze || !first || !second || !third) return;
  uint32_t bound = SLOW_BOUND_US;
  if (!set_bound(bench, bound)) return;
  std::vector<FrameRun> runs = {plain(bench, maze), plain(bench, maze), quick(bench, first, bound),
                                quick(bench, second, bound), quick(bench, third, bound)};
  runs[0].overdue = runs[1].overdue = true;
  // The last rated frame starts while both maze frames hold their contexts overdue.
  start_paced(bench, runs, 0, runs.size(), FRAME_PERIOD, [&](size_t k) {
    int busy = 0, overdue = 0;
    if (k == runs.size() - 1 && read_contexts(bench, busy, overdue))
      bench.check("contexts.overdue", overdue == 2 && busy >= 3,
                  "%d contexts held and %d overdue once the last rated frame started", busy, overdue);
  });
  bench.finish_frames(runs, 30 * MS);
  check_slow(bench, runs[0], bound);
  check_slow(bench, runs[1], bound);
}

// Three host-marker frames whose marker never comes hold three contexts
// until MARKER_TIMEOUT, so the frame behind a reset finds no other context.
std::vector<FrameRun> hold_contexts(Bench& bench, uint32_t timeout_us) {
  std::vector<FrameRun> holders;
  FrameCase* frame_case = bench.load_case("host_clamp_200x100_s11");
  uint32_t status = 1;
  if (!frame_case || !bench.write_registers({{reg::MARKER_TIMEOUT, timeout_us}}, &status) || status) return holders;
  if (bench.corrupt("no_holders")) return holders;
  for (int i = 0; i < 3; i++) {
    holders.push_back(plain(bench, frame_case));
    holders.back().marker_late = true;
    holders.back().flags_required = flag::MARKER;
  }
  for (FrameRun& run : holders)
    if (!bench.start_frame(run)) break;
  return holders;
}

// After the reset: the frame queued behind it is exact or dropped, and once
// the abandoned frame's context is free, a frame started at once takes it
// and is exact.
void after_reset(Bench& bench, std::vector<FrameRun>& runs, FrameRun& next, int context, FrameCase* frame_case) {
  if (!bench.check("reset.same_context", context >= 0, "the abandoned frame held no context at the reset")) return;
  if (!bench.run_until([&] { return bench.camera.sent.size() > next.camera_index; }, 1 * MS, "frame_start")) return;
  next.started = true;
  bench.claimed_frames.insert(next.number);
  bench.run_for(20 * US);
  int next_context = bench.context_of(next.number);
  bench.note("frame %u behind the reset %s", next.number,
             next_context < 0 ? "found no context" : ("took context " + std::to_string(next_context)).c_str());

  FrameRun reuse = plain(bench, frame_case);
  if (next_context != context) {
    if (!bench.run_until([&] { return !((bench.top->context_busy >> context) & 1); }, 3 * MS, "context_free")) return;
    if (!bench.start_frame(reuse)) return;
    bench.run_for(20 * US);
    next_context = bench.context_of(reuse.number);
  }
  bench.check("reset.same_context", next_context == context,
              "the next frame in a context took context %d, the abandoned frame had %d", next_context, context);
  runs.push_back(next);
  if (reuse.started) runs.push_back(reuse);
  bench.finish_frames(runs, 12 * MS);
}

// S3: a clk_cam reset while the engines work on tiles of the frame being
// captured (a maze frame past its first tile row), then frames that need
// that context at once
void review_s3_cam(Bench& bench) {
  if (!boot_network(bench)) return;
  FrameCase* maze = bench.load_case("maze_border_260x130_s13");
  FrameCase* next_case = bench.load_case("noise_200x100_s1");
  if (!maze || !next_case) return;
  std::vector<FrameRun> runs = hold_contexts(bench, 4000);
  FrameRun abandoned = plain(bench, maze);
  abandoned.flags_required = flag::ABANDONED;
  abandoned.flags_allowed = flag::SHORT | flag::LINE_LENGTH;
  if (!bench.start_frame(abandoned)) return;

  // the next frame's FV rises as soon as the camera has sent the rest of this one
  FrameRun next = plain(bench, next_case);
  next.may_be_dropped = true;
  if (!bench.queue_frame(next)) return;

  // line 110 of 130: tile row 0 is in the engines, the rest is not captured
  double line_ps = (maze->mask.width / 2 + 16) * bench.options.camera_period_ps;
  uint64_t fv = bench.camera.sent[abandoned.camera_index].start_time;
  uint64_t at = fv + static_cast<uint64_t>((bench.corrupt("reset_early") ? 8 : 110) * line_ps);
  if (bench.now < at) bench.run_for(at - bench.now);
  if (!soft_reset(bench, 2)) return;
  int context = bench.context_of(abandoned.number);
  int jobs = bench.jobs_of(abandoned.number);
  bench.check("reset.jobs", jobs > 0 && bench.camera.sent[abandoned.camera_index].end_time == 0,
              "clk_cam reset with %d jobs of frame %u in flight", jobs, abandoned.number);
  bench.note("clk_cam reset with %d jobs of frame %u (context %d) in flight", jobs, abandoned.number, context);
  runs.push_back(abandoned);
  after_reset(bench, runs, next, context, next_case);
}

// S3: a clk_rx reset while the engines work on the first tile row of a
// host-marker maze frame whose marker is still arriving
void review_s3_rx(Bench& bench) {
  if (!boot_network(bench)) return;
  FrameCase* maze = bench.load_case("maze_384x192_s12");
  FrameCase* next_case = bench.load_case("noise_200x100_s1");
  if (!maze || !next_case) return;
  std::vector<FrameRun> runs = hold_contexts(bench, 4000);
  FrameRun abandoned = plain(bench, maze);
  abandoned.flags_required = flag::ABANDONED;
  abandoned.flags_allowed = flag::MARKER;
  abandoned.marker_late = true;
  if (!bench.start_frame(abandoned)) return;
  bool early = bench.corrupt("reset_early");
  if (!early) bench.send_host_marker(abandoned, 0, 100);
  if (!early && (!bench.run_until([&] { return bench.last_pixel_time(abandoned) != 0; }, 2 * MS, "frame_end") ||
                 !bench.run_until([&] { return bench.jobs_of(abandoned.number) > 0; }, 2 * MS, "reset_jobs")))
    return;

  // the next frame starts in the first PCLK cycles after the release
  FrameRun next = plain(bench, next_case);
  next.may_be_dropped = true;
  if (!bench.configure(*next_case)) return;
  uint32_t number = 0;
  if (!bench.read_register(reg::NEXT_FRAME, number)) return;
  next.number = static_cast<uint16_t>(number);
  next.expected = bench.expect_of(next_case);
  bench.expected_frame_number = static_cast<uint16_t>(number + 1);
  bench.on_reset_release = [&](int domain) {
    if (domain != 3 || next.camera_index) return;
    next.camera_index = bench.camera.sent.size();
    bench.camera.queue_frame(next_case->mask);
  };
  if (!soft_reset(bench, 3)) return;
  int context = bench.context_of(abandoned.number);
  int jobs = bench.jobs_of(abandoned.number);
  bench.check("reset.jobs", jobs > 0, "clk_rx reset with %d jobs of frame %u in flight", jobs, abandoned.number);
  bench.note("clk_rx reset with %d jobs of frame %u (context %d) in flight", jobs, abandoned.number, context);
  if (!bench.run_until([&] { return next.camera_index != 0; }, 100 * US, "reset_release")) return;
  bench.on_reset_release = nullptr;
  runs.push_back(abandoned);
  after_reset(bench, runs, next, context, next_case);
}

// S3: a clk_sys reset while the engines work on a maze frame, which resets
// clk_eng with it, then a frame at once, in the same context
void review_s3_sys(Bench& bench) {
  if (!boot_network(bench)) return;
  FrameCase* maze = bench.load_case("maze_border_260x130_s13");
  FrameCase* next_case = bench.load_case("noise_200x100_s1");
  if (!maze || !next_case) return;
  std::vector<FrameRun> runs = {plain(bench, maze)};
  runs[0].no_status = true;
  if (!bench.start_frame(runs[0])) return;
  if (!bench.corrupt("reset_early")) {
    if (!bench.run_until([&] { return bench.last_pixel_time(runs[0]) != 0; }, 2 * MS, "frame_end")) return;
    bench.run_for(200 * US);
  }
  int context = bench.context_of(runs[0].number);
  int jobs = bench.jobs_of(runs[0].number);
  uint64_t engine_resets = bench.reset_rises[1];
  bench.phy.set_keep_link(true);
  bench.phy.allow_cut(bench.now, bench.now + 100 * US);
  if (!soft_reset(bench, 0, false)) return;
  bench.check("reset.jobs", jobs > 0, "clk_sys reset with %d jobs of frame %u in flight", jobs, runs[0].number);
  bench.note("clk_sys reset with %d jobs of frame %u (context %d) in flight", jobs, runs[0].number, context);
  bench.run_for(2 * US);
  bench.check("reset.eng_with_sys", bench.reset_rises[1] > engine_resets, "clk_eng not reset with clk_sys");
  bench.run_for(50 * US);
  bench.finish_frames(runs, 1);
  bench.phy.open_frames.erase(runs[0].number);
  if (!bench.wait_sdram_ready()) return;

  // back from zero, and a frame at once
  bench.expected_frame_number = 0;
  check_counters(bench, 0, 0, 0, 0);
  std::vector<FrameRun> after = {plain(bench, next_case)};
  if (!bench.start_frame(after[0])) return;
  bench.run_for(20 * US);
  int next_context = bench.context_of(after[0].number);
  bench.check("reset.same_context", next_context == context,
              "the frame after the reset took context %d, the maze frame had %d", next_context, context);
  bench.finish_frames(after, frame_limit(after));
  check_counters(bench, 1, 1, 0, 0);
}

// Result packets of the named frames in the order they went on the wire
struct WirePacket {
  uint64_t time;
  uint16_t frame;
};

std::vector<WirePacket> wire_packets(Bench& bench, const std::vector<uint16_t>& frames) {
  std::vector<WirePacket> packets;
  for (uint16_t number : frames) {
    auto found = bench.received.find(number);
    if (found == bench.received.end()) continue;
    for (const auto& entry : found->second.packets) packets.push_back({entry.second.start_time, number});
  }
  std::sort(packets.begin(), packets.end(), [](const WirePacket& a, const WirePacket& b) { return a.time < b.time; });
  return packets;
}

std::string wire_runs(const std::vector<WirePacket>& packets) {
  std::string text;
  for (size_t i = 0; i < packets.size();) {
    size_t j = i;
    while (j < packets.size() && packets[j].frame == packets[i].frame) j++;
    text += (text.empty() ? "" : ", ") + std::to_string(j - i) + " of frame " + std::to_string(packets[i].frame);
    i = j;
  }
  return text;
}

// A frame handed to the result formatter while others are sending goes
// ahead of them. ready names the frame that must go first, others the
// frames it may only follow by the formatter's read-ahead.
void check_ahead(Bench& bench, const FrameRun& ready, const std::vector<const FrameRun*>& others) {
  auto found = bench.received.find(ready.number);
  if (found == bench.received.end() || found->second.packets.empty()) return;
  const ResultFrame& result = found->second;
  uint64_t converged = bench.last_pixel_time(ready) + result.status[10] * US;
  uint64_t first = UINT64_MAX, last = 0;
  for (const auto& entry : result.packets) {
    first = std::min(first, entry.second.start_time);
    last = std::max(last, entry.second.start_time);
  }
  std::vector<uint16_t> numbers = {ready.number};
  uint64_t allowance = 0;
  for (const FrameRun* other : others) {
    numbers.push_back(other->number);
    allowance = std::max(allowance, readahead_ps(*other->frame_case));
  }
  std::vector<WirePacket> packets = wire_packets(bench, numbers);
  int after = 0, between = 0;
  for (const WirePacket& packet : packets) {
    if (packet.frame == ready.number) continue;
    if (packet.time > converged + allowance) after++;
    if (packet.time > first && packet.time < last) between++;
  }
  bench.note("on the wire: %s; frame %u converged at %.1f us, first packet %.1f us, last %.1f us",
             wire_runs(packets).c_str(), ready.number, converged / 1e6, first / 1e6, last / 1e6);
  bench.check("result.overlap", after > 0, "frame %u converged at %.1f us, when no other frame had packets left",
              ready.number, converged / 1e6);
  bench.check("result.order", between == 0, "%d packets of other frames went out among those of frame %u", between,
              ready.number);
  bench.check("result.first_packet", first <= converged + allowance,
              "frame %u sent its first packet %.1f us after converging, %.1f us allowed", ready.number,
              (static_cast<double>(first) - converged) / 1e6, allowance / 1e6);
  uint64_t limit = send_ps(*ready.frame_case) + allowance;
  bench.check("result.latency", last <= converged + limit,
              "frame %u sent its last packet %.1f us after converging, %.1f us allowed", ready.number,
              (static_cast<double>(last) - converged) / 1e6, limit / 1e6);
}

// S4: a slow frame, overdue by then, has begun to send when a rated frame
// converges. The rated frame's packets go ahead of the rest.
void review_s4_slow(Bench& bench) {
  if (!boot_network(bench)) return;
  FrameCase* slow = resized(bench, "maze_border_260x130_s13", 1024, 130);
  FrameCase* rated = resized(bench, "noise_200x100_s1", 128, 64);
  if (!slow || !rated || !set_bound(bench, SLOW_BOUND_US)) return;
  std::vector<FrameRun> runs = {plain(bench, slow), plain(bench, rated)};
  runs[0].overdue = true;
  runs[1].timely = true;
  if (!bench.start_frame(runs[0])) return;
  if (!bench.run_until([&] { return bench.phy.open_frames.count(runs[0].number) != 0; }, 30 * MS, "first_result"))
    return;
  if (bench.corrupt("late_rated"))
    bench.run_until([&] { bench.collect_frames(); return bench.received.count(runs[0].number) != 0; }, 5 * MS,
                    "frame_status");
  if (!bench.start_frame(runs[1])) return;
  bench.finish_frames(runs, 10 * MS);
  check_slow(bench, runs[0], SLOW_BOUND_US);
  check_ahead(bench, runs[1], {&runs[0]});
}

// S4: two timely frames in the formatter together. The newer one has begun
// to send when the older one, with the earlier deadline, converges.
void review_s4_deadline(Bench& bench) {
  if (!boot_network(bench)) return;
  FrameCase* older = resized(bench, "host_clamp_200x100_s11", 128, 100);
  FrameCase* newer = resized(bench, "r2_no_rise_256x128", 1024, 128);
  if (!older || !newer || !set_bound(bench, 10000)) return;
  std::vector<FrameRun> runs = {plain(bench, older), plain(bench, newer)};
  runs[0].timely = runs[1].timely = true;
  // The older frame's second tile row waits for the rest of its marker.
  runs[0].marker_late = true;
  if (!bench.start_frame(runs[0])) return;
  bench.send_host_marker(runs[0], 0, 65);
  if (!bench.start_frame(runs[1])) return;
  if (!bench.run_until([&] { return bench.phy.open_frames.count(runs[1].number) != 0; }, 10 * MS, "first_result"))
    return;
  bench.send_host_marker(runs[0], 65);
  bench.finish_frames(runs, 10 * MS);
  check_ahead(bench, runs[0], {&runs[1]});
}

// S4: two overdue frames in the formatter when a rated frame converges
void review_s4_two_slow(Bench& bench) {
  if (!boot_network(bench)) return;
  FrameCase* slow = resized(bench, "host_clamp_200x100_s11", 1024, 128);
  FrameCase* rated = resized(bench, "noise_200x100_s1", 128, 64);
  if (!slow || !rated || !set_bound(bench, SLOW_BOUND_US)) return;
  std::vector<FrameRun> runs = {plain(bench, slow), plain(bench, slow), plain(bench, rated)};
  runs[0].overdue = runs[1].overdue = true;
  runs[0].marker_late = runs[1].marker_late = true;
  runs[2].timely = true;
  if (!bench.start_frame(runs[0]) || !bench.start_frame(runs[1])) return;
  if (!bench.run_until([&] { return bench.last_pixel_time(runs[1]) != 0; }, 3 * MS, "frame_end")) return;
  bench.run_for((SLOW_BOUND_US + 100) * US);

  if (bench.corrupt("early_rated") && !bench.start_frame(runs[2])) return;

  // Both markers line by line, so the two frames converge together.
  for (int line = 0; line < slow->mask.height; line++) {
    bench.send_host_marker(runs[0], line, line + 1);
    bench.send_host_marker(runs[1], line, line + 1);
  }
  if (!bench.run_until([&] { return bench.phy.open_frames.count(runs[0].number) != 0; }, 10 * MS, "first_result"))
    return;
  if (!runs[2].started && !bench.start_frame(runs[2])) return;
  bench.finish_frames(runs, 10 * MS);
  auto status = [&](const FrameRun& run) {
    auto found = bench.received.find(run.number);
    return found == bench.received.end() ? 0u : found->second.status[10];
  };
  uint64_t second_ready = bench.last_pixel_time(runs[1]) + status(runs[1]) * US;
  uint64_t rated_ready = bench.last_pixel_time(runs[2]) + status(runs[2]) * US;
  bench.check("result.both_ready", second_ready < rated_ready,
              "the second overdue frame converged at %.1f us, the rated frame at %.1f us", second_ready / 1e6,
              rated_ready / 1e6);
  check_ahead(bench, runs[2], {&runs[0], &runs[1]});
}

// Host markers sent one frame ahead, and the order of overruns

// A host-marker case of the given size, mask and marker from the bench's pattern
FrameCase* pattern_host(Bench& bench, int width, int height, uint64_t seed) {
  std::string name = "pattern_host_" + std::to_string(width) + "x" + std::to_string(height) + "_" + std::to_string(seed);
  auto found = bench.cases.find(name);
  if (found != bench.cases.end()) return found->second.get();
  GrayImage marker = GrayImage::pattern(width, height, seed + 1);
  return bench.make_case(name, GrayImage::pattern(width, height, seed), MarkerMode::host, 0, false, &marker);
}

// The frame whose marker went ahead: the camera sends it with the number
// NEXT_FRAME gave when the marker was sent.
bool start_ahead(Bench& bench, FrameRun& run, uint16_t number) {
  run.marker_late = true;
  if (!bench.start_frame(run, false)) return false;
  bench.check("frame.number", run.number == number, "frame started as %u, its marker was sent for %u", run.number,
              number);
  return true;
}

void check_rx_errors(Bench& bench, const char* check, uint32_t before, const char* what) {
  uint32_t after = 0;
  if (!bench.read_register(reg::RX_ERRORS, after)) return;
  uint32_t expected = planted(bench, "ahead_errors", before);
  bench.check(check, after == expected, "RX_ERRORS went from %u to %u %s", before, after, what);
}

// Four frames wait for their markers in all four contexts when the whole
// marker of the next frame arrives.
void marker_ahead_no_context(Bench& bench) {
  if (!boot_network(bench)) return;
  FrameCase* holder = pattern_host(bench, 8, 2, 31);
  FrameCase* ahead = resized(bench, "host_clamp_200x100_s11", 128, 64);
  if (!holder || !ahead) return;
  uint32_t status = 1;
  if (!bench.check("host.configure", bench.write_registers({{reg::MARKER_TIMEOUT, 1000}}, &status) && status == 0,
                   "MARKER_TIMEOUT write: status %u", status) ||
      !bench.configure(*holder))
    return;
  std::vector<FrameRun> holders;
  for (int i = 0; i < 4; i++) {
    holders.push_back(plain(bench, holder));
    holders.back().marker_late = true;
  }
  for (FrameRun& run : holders)
    if (!bench.start_frame(run, false)) return;
  bench.run_for(5 * US);
  uint32_t contexts = 0;
  if (bench.read_register(reg::STATUS, contexts))
    bench.check("premise.contexts", contexts == planted(bench, "ahead_contexts", 0x0F3),
                "STATUS 0x%03X with four frames waiting for their markers", contexts);

  if (!bench.configure(*ahead)) return;
  uint32_t before = 0, next = 0;
  if (!bench.read_register(reg::RX_ERRORS, before) || !bench.read_register(reg::NEXT_FRAME, next)) return;
  FrameRun run = plain(bench, ahead);
  run.number = static_cast<uint16_t>(next);
  bench.send_host_marker(run);
  for (FrameRun& holding : holders) bench.send_host_marker(holding);
  if (!bench.finish_frames(holders, 3 * MS)) return;
  if (!start_ahead(bench, run, static_cast<uint16_t>(next))) return;
  std::vector<FrameRun> runs = {run};
  bench.finish_frames(runs, frame_limit(runs));
  check_rx_errors(bench, "marker.rx_errors", before, "over a marker sent ahead while no context was free");
}

// Markers of NEXT_FRAME sent ahead are checked against the geometry in the
// registers at their first packet. With 128 x 64 written first, a marker
// sent in mode 0 whose frame starts after a write of mode 2 is exact. Sent
// while the registers still hold the 8 x 2 of the frame before, or 128 x
// 128, it flags its frame with bit 3 alone. Then one arrives in mode 2, and
// 0 and 2 again are written before its frame starts.
void marker_ahead_mode_change(Bench& bench) {
  if (!boot_network(bench)) return;
  FrameCase* before_case = bench.load_case("noise_8x2_s6");
  FrameCase* ahead = resized(bench, "host_clamp_200x100_s11", 128, 64);
  if (!before_case || !ahead) return;
  uint32_t status = 1;
  if (!bench.check("host.configure", bench.write_registers({{reg::MARKER_TIMEOUT, 1000}}, &status) && status == 0,
                   "MARKER_TIMEOUT write: status %u", status))
    return;
  auto write = [&](std::vector<std::pair<uint32_t, uint32_t>> writes, const char* what) {
    return bench.check("host.configure", bench.write_registers(writes, &status) && status == 0, "%s write: status %u",
                       what, status);
  };
  std::vector<FrameRun> first = {plain(bench, before_case)};
  bench.run_frames(first, frame_limit(first));

  // geometry first, marker in mode 0, then mode 2
  uint32_t before = 0, next = 0;
  if (!write({{reg::FRAME_WIDTH, 128}, {reg::FRAME_HEIGHT, 64}}, "geometry")) return;
  if (!bench.read_register(reg::RX_ERRORS, before) || !bench.read_register(reg::NEXT_FRAME, next)) return;
  std::vector<FrameRun> runs = {plain(bench, ahead)};
  runs[0].number = static_cast<uint16_t>(next);
  bench.send_host_marker(runs[0]);
  if (!bench.configure(*ahead)) return;
  if (!start_ahead(bench, runs[0], static_cast<uint16_t>(next))) return;
  if (!bench.finish_frames(runs, frame_limit(runs))) return;
  check_rx_errors(bench, "marker.rx_errors", before, "over a marker sent ahead in marker mode 0");

  // the marker under the 8 x 2 of the frame before, its geometry written after it
  struct Stale {
    FrameCase* frame_case;
    int width, height;
    const char* check;
    const char* what;
  };
  const Stale stales[] = {
      {before_case, 8, 2, "marker.rx_errors_geometry_after", "over a marker sent under the 8 x 2 geometry"},
      {nullptr, 128, 128, "marker.rx_errors_geometry_taller", "over a marker sent under 128 x 128, every packet fitting"},
  };
  for (const Stale& stale : stales) {
    if (stale.frame_case) {
      std::vector<FrameRun> previous = {plain(bench, stale.frame_case)};
      if (!bench.run_frames(previous, frame_limit(previous))) return;
    } else if (!write({{reg::FRAME_WIDTH, static_cast<uint32_t>(stale.width)},
                       {reg::FRAME_HEIGHT, static_cast<uint32_t>(stale.height)}},
                      "geometry")) {
      return;
    }
    if (!bench.read_register(reg::RX_ERRORS, before) || !bench.read_register(reg::NEXT_FRAME, next)) return;
    std::vector<FrameRun> flagged = {plain(bench, ahead)};
    flagged[0].number = static_cast<uint16_t>(next);
    flagged[0].flags_required = flag::MARKER;
    bench.send_host_marker(flagged[0]);
    if (!bench.configure(*ahead)) return;
    if (!start_ahead(bench, flagged[0], static_cast<uint16_t>(next))) return;
    if (!bench.finish_frames(flagged, frame_limit(flagged))) return;
    check_rx_errors(bench, stale.check, before, stale.what);

    std::vector<FrameRun> after = {plain(bench, ahead)};
    if (!bench.run_frames(after, frame_limit(after))) return;
  }

  // mode 0 and back to 2 between the marker and its frame
  if (!bench.read_register(reg::RX_ERRORS, before) || !bench.read_register(reg::NEXT_FRAME, next)) return;
  std::vector<FrameRun> again = {plain(bench, ahead)};
  again[0].number = static_cast<uint16_t>(next);
  bench.send_host_marker(again[0]);
  for (uint32_t mode : {0u, 2u})
    if (!bench.check("host.configure", bench.write_registers({{reg::MARKER_MODE, mode}}, &status) && status == 0,
                     "MARKER_MODE write: status %u", status))
      return;
  if (!start_ahead(bench, again[0], static_cast<uint16_t>(next))) return;
  bench.finish_frames(again, frame_limit(again));
  check_rx_errors(bench, "marker.rx_errors_mode_round_trip", before,
                  "over a marker sent ahead in mode 2, then 0 and 2");
}

// Markers taken ahead for frames that start in another marker mode are
// dropped without a count, and those frames are exact in their own mode.
void marker_ahead_other_mode(Bench& bench) {
  if (!boot_network(bench)) return;
  FrameCase* marker_case = resized(bench, "host_clamp_200x100_s11", 128, 64);
  FrameCase* subtract = resized(bench, "noise_200x100_s1", 128, 64);
  FrameCase* border = resized(bench, "border_objects_260x130_s8", 128, 64);
  FrameCase* host = pattern_host(bench, 128, 64, 33);
  if (!marker_case || !subtract || !border || !host) return;
  uint32_t status = 1;
  if (!bench.check("host.configure", bench.write_registers({{reg::MARKER_TIMEOUT, 1000}}, &status) && status == 0,
                   "MARKER_TIMEOUT write: status %u", status))
    return;

  struct Change {
    FrameCase* during;
    FrameCase* starts;
    const char* check;
    const char* what;
  };
  const Change changes[] = {
      {marker_case, subtract, "marker.rx_errors_host_to_subtract", "over a marker sent in mode 2 for a mode 0 frame"},
      {subtract, border, "marker.rx_errors_subtract_to_border", "over a marker sent in mode 0 for a mode 1 frame"},
  };
  std::vector<FrameRun> runs;
  for (const Change& change : changes) {
    if (!bench.configure(*change.during)) return;
    uint32_t before = 0, next = 0;
    if (!bench.read_register(reg::RX_ERRORS, before) || !bench.read_register(reg::NEXT_FRAME, next)) return;
    FrameRun marker = plain(bench, marker_case);
    marker.number = static_cast<uint16_t>(next);
    bench.send_host_marker(marker);
    if (!bench.configure(*change.starts)) return;
    runs.push_back(plain(bench, change.starts));
    if (!start_ahead(bench, runs.back(), static_cast<uint16_t>(next))) return;
    if (!bench.finish_frames(runs, frame_limit(runs))) return;
    check_rx_errors(bench, change.check, before, change.what);
  }

  // a host-marker frame after both, its marker sent ahead as usual
  runs.push_back(plain(bench, host));
  if (!bench.start_frame(runs.back())) return;
  bench.finish_frames(runs, frame_limit(runs));
}

// A host working one frame ahead sends the marker of frame N + 1 as soon as
// frame N has started. Each round starts the next frame of a chain of 8 x 2
// host-marker frames and aims the first marker packet of the frame after it
// at a small delay after NEXT_FRAME moves on. Times are the clk_sys edges at
// which the bench sees NEXT_FRAME change and udp_receive take the packet's
// last byte (the packet has arrived) or its first byte (all of it arrived
// after the start). Each round aims at the lowest 16 ns bin of 0 to 400 ns
// not yet hit, last bytes first, from the latencies of the round before.
constexpr int WINDOW_BINS = 25;
constexpr int64_t WINDOW_BIN = 16 * NS;
constexpr int WINDOW_ROUNDS = 70;

void marker_ahead_at_start(Bench& bench) {
  if (!boot_network(bench)) return;
  FrameCase* frame_case = pattern_host(bench, 8, 2, 51);
  if (!frame_case) return;
  uint32_t status = 1;
  if (!bench.check("host.configure", bench.write_registers({{reg::MARKER_TIMEOUT, 1000}}, &status) && status == 0,
                   "MARKER_TIMEOUT write: status %u", status) ||
      !bench.configure(*frame_case))
    return;

  std::vector<FrameRun> runs;
  runs.reserve(WINDOW_ROUNDS + 2);
  uint32_t next = 0;
  if (!bench.read_register(reg::NEXT_FRAME, next)) return;
  runs.push_back(plain(bench, frame_case));
  runs[0].number = static_cast<uint16_t>(next);
  bench.expected_frame_number = static_cast<uint16_t>(next + 1);
  bench.send_host_marker(runs[0]);
  if (!bench.run_until([&] { return bench.phy.line_idle(); }, 100 * US, "marker_sent")) return;

  // bins of the last byte, then of the first; the first round only measures
  std::array<std::array<int, WINDOW_BINS>, 2> hits{};
  const char* const sweep_names[2] = {"last byte", "first byte"};
  int early = 0, failed_rounds = 0;
  int64_t queue_to_start = 0, send_to_first = 0, packet = 0;
  int64_t aim = 1 * US;   // first byte after NEXT_FRAME
  for (int round = 0; round <= WINDOW_ROUNDS; round++) {
    FrameRun& frame = runs.back();
    auto waiting = [&] {
      bench.collect_frames();
      int count = 0;
      for (const FrameRun& run : runs)
        if (run.started && !bench.received.count(run.number)) count++;
      return count;
    };
    if (!bench.run_until([&] { return waiting() < 3 && bench.camera.idle(); }, 3 * MS, "frame_status")) break;
    uint32_t before = 0;
    if (!bench.read_register(reg::RX_ERRORS, before) || !bench.read_register(reg::NEXT_FRAME, next)) break;
    bench.check("frame.number", next == frame.number, "NEXT_FRAME %u, %u expected", next, frame.number);
    if (!bench.run_until([&] { return bench.phy.line_idle(); }, 100 * US, "line_idle")) break;

    runs.push_back(plain(bench, frame_case));
    FrameRun &current = runs[runs.size() - 2], &ahead = runs.back();
    ahead.number = static_cast<uint16_t>(current.number + 1);
    uint64_t queued = bench.now + 4 * US;
    uint64_t send = static_cast<uint64_t>(static_cast<int64_t>(queued) + queue_to_start - send_to_first + aim);
    if (round == 0) send = queued + aim;
    bench.at(queued, [&bench, &current, frame_case] {
      current.camera_index = bench.camera.sent.size();
      bench.camera.queue_frame(frame_case->mask);
    });
    bench.at(send, [&bench, &ahead] { bench.send_host_marker(ahead); });
    current.started = true;
    bench.claimed_frames.insert(current.number);
    bench.expected_frame_number = ahead.number;

    uint64_t started = 0, taken = 0, first = 0, last = 0, firsts = bench.rx_packets_read, lasts = bench.rx_packets_ended;
    if (!bench.run_until(
            [&] {
              if (!started && bench.top->next_frame == ahead.number) started = bench.sys_rise_time;
              if (!taken && bench.context_of(current.number) >= 0) taken = bench.sys_rise_time;
              if (!first && bench.now > send && bench.rx_packets_read > firsts) first = bench.rx_first_time;
              if (!last && bench.now > send && bench.rx_packets_ended > lasts) last = bench.rx_last_time;
              return started && taken && last;
            },
            100 * US, "window"))
      break;
    std::array<int64_t, 2> offsets = {static_cast<int64_t>(last - started), static_cast<int64_t>(first - started)};
    queue_to_start = static_cast<int64_t>(started - queued);
    send_to_first = static_cast<int64_t>(first - send);
    packet = static_cast<int64_t>(last - first);
    if (round > 0 && offsets[0] < 0) early++;
    for (int sweep = 0; sweep < 2; sweep++)
      if (round > 0 && offsets[sweep] >= 0 && offsets[sweep] < WINDOW_BINS * WINDOW_BIN)
        hits[sweep][offsets[sweep] / WINDOW_BIN]++;

    if (!bench.run_until([&] { return bench.phy.line_idle() && bench.rx_packets_ended >= lasts + 2; }, 100 * US,
                         "marker_taken"))
      break;
    bench.run_for(1 * US);
    uint32_t after = 0;
    if (!bench.read_register(reg::RX_ERRORS, after)) break;
    bool kept = bench.check("marker.rx_errors_at_start", after == planted(bench, "window_errors", before),
                            "round %d: RX_ERRORS went from %u to %u over the marker of frame %u, its first packet "
                            "taken from %.3f to %.3f us after NEXT_FRAME moved to it",
                            round, before, after, ahead.number, offsets[1] / 1e6, offsets[0] / 1e6);
    if (!kept) failed_rounds++;
    bench.note("round %d: frame %u in its context %lld ns after NEXT_FRAME, first packet of frame %u taken %lld to "
               "%lld ns after it, RX_ERRORS %u to %u",
               round, current.number, static_cast<long long>((taken - started) / 1000), ahead.number,
               static_cast<long long>(offsets[1] / 1000), static_cast<long long>(offsets[0] / 1000), before, after);

    int sweep = 0, bin = 0;
    for (; sweep < 2; sweep++) {
      for (bin = 0; bin < WINDOW_BINS && hits[sweep][bin]; bin++) {
      }
      if (bin < WINDOW_BINS) break;
    }
    if (sweep == 2) break;
    aim = bin * WINDOW_BIN + WINDOW_BIN / 2 - (sweep == 0 ? packet : 0);
  }

  // the last frame of the chain, then every status
  FrameRun& last = runs.back();
  last.marker_late = true;
  if (!bench.aborted && bench.run_until([&] { return bench.camera.idle(); }, 1 * MS, "camera_idle"))
    bench.start_frame(last, false);
  bench.finish_frames(runs, 3 * MS);
  bench.note("%zu frames, %d rounds with RX_ERRORS changed", runs.size(), failed_rounds);

  std::string missed;
  for (int sweep = 0; sweep < 2; sweep++) {
    std::string bins;
    for (int bin = 0; bin < WINDOW_BINS; bin++)
      if (!hits[sweep][bin] || bench.corrupt("window_bins")) bins += " " + std::to_string(bin * WINDOW_BIN / NS);
    if (!bins.empty()) missed += std::string(missed.empty() ? "" : ", ") + sweep_names[sweep] + bins;
  }
  bench.check("premise.window", missed.empty() && early == 0,
              "16 ns bins not hit (ns from NEXT_FRAME): %s; %d packets ended before NEXT_FRAME moved",
              missed.empty() ? "none" : missed.c_str(), early);
}

// Two frames pass OVERDUE_BOUND 1.2 to 1.7 us apart, close enough to share
// one check pass of the scheduler, while an older frame is overdue already.
// The one with the later deadline must be overrun. Each round leaves the
// contexts free in another order, so the pair lands in other contexts.
constexpr uint32_t ORDER_BOUND_US = 1000;

void overrun_order(Bench& bench) {
  if (!boot_network(bench)) return;
  FrameCase* frame_case = pattern_host(bench, 8, 2, 41);
  if (!frame_case || !set_bound(bench, ORDER_BOUND_US) || !bench.configure(*frame_case)) return;
  double period = bench.options.camera_period_ps;
  const double spacings_us[] = {1.22, 1.36, 1.50, 1.68};
  int round = 0;
  for (double spacing_us : spacings_us) {
    round++;
    std::vector<FrameRun> runs = {plain(bench, frame_case), plain(bench, frame_case), plain(bench, frame_case)};
    FrameRun &first = runs[0], &earlier = runs[1], &later = runs[2];
    for (FrameRun& run : runs) run.marker_late = true;
    first.overdue = earlier.overdue = true;
    later.flags_required = flag::OVERRUN;

    if (!bench.start_frame(first, false)) return;
    if (!bench.run_until([&] { return bench.last_pixel_time(first) != 0; }, 1 * MS, "frame_end")) return;
    bench.run_for(100 * US);
    if (!bench.start_frame(earlier, false)) return;
    if (!bench.run_until([&] { return bench.last_pixel_time(earlier) != 0; }, 1 * MS, "frame_end")) return;

    // its FV rises on the first falling PCLK edge after it is queued
    const SentFrame& sent = bench.camera.sent[earlier.camera_index];
    uint64_t length = sent.end_time - sent.start_time;
    uint64_t gap = static_cast<uint64_t>(spacing_us * US) - length;
    later.number = bench.expected_frame_number++;
    bench.at(sent.end_time + gap - static_cast<uint64_t>(period), [&bench, &later, frame_case] {
      later.camera_index = bench.camera.sent.size();
      bench.camera.queue_frame(frame_case->mask);
    });
    if (!bench.run_until([&] { return bench.last_pixel_time(later) != 0 && later.camera_index; }, 1 * MS,
                         "frame_end"))
      return;
    later.started = true;
    bench.claimed_frames.insert(later.number);
    bench.run_for(5 * US);
    int earlier_context = bench.context_of(earlier.number), later_context = bench.context_of(later.number);
    double apart = (static_cast<double>(bench.last_pixel_time(later)) - bench.last_pixel_time(earlier)) / 1e6 +
                   (bench.corrupt("order_spacing") ? 1.0 : 0.0);
    bench.check("overrun.spacing", apart >= 1.2 && apart <= 1.7,
                "round %d: last pixels of frames %u and %u %.3f us apart", round, earlier.number, later.number, apart);

    // Every marker goes out once both deadlines have passed, so whichever
    // frame was kept converges.
    uint64_t deadline = bench.last_pixel_time(later) + (ORDER_BOUND_US + 30) * US;
    bench.run_until([&] { bench.collect_frames(); return bench.now >= deadline; }, 2 * MS, "overdue");
    bench.collect_frames();
    bool later_overrun = bench.received.count(later.number) &&
                         (bench.received[later.number].status[0] & flag::OVERRUN) != 0;
    bool earlier_overrun = bench.received.count(earlier.number) &&
                           (bench.received[earlier.number].status[0] & flag::OVERRUN) != 0;
    bench.check("overrun.later_deadline", later_overrun && !earlier_overrun,
                "round %d: frame %u (context %d, deadline %.1f us) %s, frame %u (context %d, deadline %.3f us "
                "later) %s",
                round, earlier.number, earlier_context, (bench.last_pixel_time(earlier) + ORDER_BOUND_US * US) / 1e6,
                earlier_overrun ? "overrun" : "kept", later.number, later_context, apart,
                later_overrun ? "overrun" : "kept");
    bench.note("round %d: frames %u, %u, %u in contexts %d, %d, %d, last pixels of the pair %.3f us apart", round,
               first.number, earlier.number, later.number, bench.context_of(first.number), earlier_context,
               later_context, apart);
    for (FrameRun& run : runs) bench.send_host_marker(run);
    bench.finish_frames(runs, 3 * MS);
  }
}

// flash

void flash_update(Bench& bench) {
  if (!boot_network(bench)) return;
  std::vector<uint8_t> page(256);
  for (size_t i = 0; i < page.size(); i++) page[i] = static_cast<uint8_t>(i * 13 + 5);
  std::vector<uint8_t> body;
  put32(body, 0x010000);
  uint16_t sequence = bench.send_message(message_type::FLASH_ERASE, body);
  DeviceMessage reply;
  if (bench.wait_reply(sequence, reply, 5 * MS))
    bench.check("flash.erase", reply.header.type == 0xB0 && reply.word(0) == planted(bench, "flash_erase", 0), "erase answered 0x%02X status %u",
                reply.header.type, reply.word(0));
  body.clear();
  put32(body, 0x010100);
  body.insert(body.end(), page.begin(), page.end());
  sequence = bench.send_message(message_type::FLASH_PROGRAM, body);
  if (bench.wait_reply(sequence, reply, 5 * MS))
    bench.check("flash.program", reply.header.type == 0xB1 && reply.word(0) == planted(bench, "flash_program", 0), "program answered 0x%02X status %u",
                reply.header.type, reply.word(0));
  bool stored = true;
  for (size_t i = 0; i < page.size(); i++)
    stored = stored && bench.flash.peek(0x010100 + i) == static_cast<uint8_t>(planted(bench, "flash_page", page[i]));
  bench.check("flash.content", stored, "the flash does not hold the programmed page");
  uint32_t crc = planted(bench, "flash_crc", crc32(page));
  body.clear();
  put32(body, 0x010100);
  put32(body, 256);
  put32(body, crc);
  sequence = bench.send_message(message_type::FLASH_CHECK, body);
  if (bench.wait_reply(sequence, reply, 5 * MS))
    bench.check("flash.check", reply.header.type == 0xB2 && reply.word(0) == 0 && reply.word(1) == crc,
                "check answered 0x%02X status %u crc 0x%08X, 0x%08X expected", reply.header.type, reply.word(0),
                reply.word(1), crc);
  uint32_t status = 0;
  if (bench.read_register(reg::FLASH_STATUS, status))
    bench.check("flash.status", (status & 3) == planted(bench, "flash_status", 2), "FLASH_STATUS 0x%X after a good check",
                status);
}

void flash_protect(Bench& bench) {
  if (!boot_network(bench)) return;
  for (uint32_t address : {0x800000u, 0xFF0000u}) {
    if (bench.corrupt("flash_unprotected")) address -= 0x400000;
    std::vector<uint8_t> body;
    put32(body, address);
    uint16_t sequence = bench.send_message(message_type::FLASH_ERASE, body);
    DeviceMessage reply;
    if (bench.wait_reply(sequence, reply, 5 * MS))
      bench.check("flash.refused",
                  (reply.header.type == message_type::ERROR || reply.header.type == 0xB0) && reply.word(0) == 4,
                  "erase at 0x%06X answered 0x%02X code %u", address, reply.header.type, reply.word(0));
  }
  uint32_t status = 0;
  if (bench.read_register(reg::FLASH_STATUS, status))
    bench.check("flash.status", (status & 4) != planted(bench, "flash_status", 0), "FLASH_STATUS 0x%X after a refused command", status);
}

void flash_reboot(Bench& bench) {
  if (!boot_network(bench)) return;
  std::vector<uint8_t> body;
  put32(body, bench.corrupt("flash_key") ? 0x5245424F : 0x5245424E);
  uint16_t sequence = bench.send_message(message_type::FLASH_REBOOT, body);
  DeviceMessage reply;
  if (bench.wait_reply(sequence, reply))
    bench.check("flash.wrong_key", reply.header.type == message_type::ERROR && reply.word(0) == 3,
                "wrong key answered 0x%02X code %u", reply.header.type, reply.word(0));
  bench.run_for(20 * US);
  bench.check("flash.no_reboot", bench.program_low_time == 0, "PROGRAM_N driven low after a wrong key");
  bench.allow_reconfigure = true;
  body.clear();
  put32(body, bench.corrupt("reboot_key") ? 0x5245424E : 0x5245424F);
  sequence = bench.send_message(message_type::FLASH_REBOOT, body);
  uint64_t asked = bench.now;
  if (bench.wait_reply(sequence, reply))
    bench.check("flash.reboot_reply", reply.header.type == 0xB3, "reboot answered 0x%02X", reply.header.type);
  bench.run_until([&] { return bench.program_low_time != 0; }, 1 * MS, "program_n");
  bench.check("flash.reboot", bench.program_low_time > asked, "PROGRAM_N not driven low after the reboot command");
}

// full-size frames

void full_frame(Bench& bench, std::string name, double plan_mb) {
  double latency_bound_ms = 120.0;
  if (bench.options.full_case.empty()) {
    bench.cases_dir = bench.options.full_dir;
  } else {
    name = bench.options.full_case;   // a small case, to try the checks
  }
  if (bench.corrupt("full_bounds")) {
    plan_mb = -1.0;
    latency_bound_ms = 0.0;
  }
  if (!boot_network(bench)) return;
  FrameCase* frame_case = bench.load_case(name);
  if (!frame_case) return;
  std::vector<FrameRun> runs = {plain(bench, frame_case)};
  uint64_t read = bench.words_read(), written = bench.words_written(), start = bench.now;
  auto wall = std::chrono::steady_clock::now();
  uint64_t cycles = bench.sys_cycles;
  bench.run_frames(runs, 400 * MS);
  double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall).count();
  auto found = bench.received.find(runs[0].number);
  if (found == bench.received.end()) return;
  const ResultFrame& result = found->second;
  uint64_t last_pixel = bench.last_pixel_time(runs[0]);
  double latency_ms = (result.last_packet_time - last_pixel) / 1e9;
  double megabytes = 4.0 * ((bench.words_read() - read) + (bench.words_written() - written)) / 1e6;
  // The latency limit and the plan's traffic hold for rated frames. The
  // plan's table leaves out about 0.2 MB of halo read from result buffers.
  if (runs[0].expected->rated || bench.corrupt("full_bounds")) {
    bench.check("full.latency", latency_ms <= latency_bound_ms, "%s: last result packet %.2f ms after the last pixel",
                name.c_str(), latency_ms);
    bench.check("full.traffic", megabytes <= plan_mb + 0.25, "%s moved %.2f MB through memory, the plan has %.1f MB",
                name.c_str(), megabytes, plan_mb);
  } else {
    bench.note("%s is not rated (the tile-level mode revisits %lu tiles), so its latency and traffic are only recorded",
               name.c_str(), runs[0].expected->counts[0][0]);
  }
  char line[512];
  std::snprintf(line, sizeof line,
                "%s: rated=%d latency_ms=%.3f traffic_mb=%.3f plan_mb=%.1f read_words=%llu written_words=%llu "
                "revisits=%u passes=%u overflows=%u processing_us=%u status_latency_us=%u simulated_ms=%.3f "
                "wall_s=%.1f sys_cycles_per_s=%.0f",
                name.c_str(), runs[0].expected->rated ? 1 : 0, latency_ms, megabytes, plan_mb,
                (unsigned long long)(bench.words_read() - read), (unsigned long long)(bench.words_written() - written),
                result.status[8], result.status[5], result.status[9], result.status[10], result.status[11],
                (bench.now - start) / 1e9, seconds, (bench.sys_cycles - cycles) / seconds);
  bench.note("%s", line);
  if (!bench.options.report_path.empty()) {
    std::ofstream report(bench.options.report_path, std::ios::app);
    report << line << "\n";
  }
}

// Camera clock stopped next to an FV edge, 32 x 4 frames in marker mode 0
// at 62.5 MHz. Each case is a pair of frames queued together, so the FV-low
// clocks between them are exactly as set, and both are sent whole.

constexpr uint64_t STOP_STATUS_LIMIT = 1 * MS;

FrameCase* stop_case(Bench& bench, int index) {
  std::string name = "pattern_32x4_" + std::to_string(index % 4);
  auto found = bench.cases.find(name);
  if (found != bench.cases.end()) return found->second.get();
  return bench.make_case(name, GrayImage::pattern(32, 4, 40 + static_cast<uint64_t>(index % 4)), MarkerMode::subtract,
                         20, false);
}

// 2 to 4.9 us in steps that move the restart by 0.5 ns against clk_sys
uint64_t stop_time(int step) { return 2 * US + 37 + static_cast<uint64_t>(step) * 190500; }

bool stop_boot(Bench& bench) { return boot_network(bench) && bench.configure(*stop_case(bench, 0)); }

// Both frames of a pair queued at once, numbered on from NEXT_FRAME as read before them
std::vector<FrameRun> queue_pair(Bench& bench, int index, const FrameFaults& faults, uint32_t required,
                                 uint32_t allowed, uint32_t next_frame) {
  std::vector<FrameRun> runs = {plain(bench, stop_case(bench, 2 * index)), plain(bench, stop_case(bench, 2 * index + 1))};
  runs[0].faults = faults;
  runs[0].flags_required = required;
  runs[0].flags_allowed = allowed;
  for (size_t i = 0; i < runs.size(); i++) {
    runs[i].number = static_cast<uint16_t>(next_frame + i);
    runs[i].camera_index = bench.camera.sent.size() + i;
    runs[i].started = true;
    bench.claimed_frames.insert(runs[i].number);
  }
  for (const FrameRun& run : runs) bench.camera.queue_frame(run.frame_case->mask, run.faults);
  return runs;
}

void finish_pair(Bench& bench, int index, std::vector<FrameRun>& runs, const std::vector<uint32_t>& before) {
  size_t sent = runs.back().camera_index + 1;
  if (!bench.run_until([&] { return bench.camera.idle() && bench.camera.sent.size() == sent && !bench.camera.pins().fv; },
                       100 * US, "camera_idle"))
    return;
  bench.finish_frames(runs, STOP_STATUS_LIMIT);

  std::vector<uint32_t> after;
  if (!bench.read_registers({reg::NEXT_FRAME, reg::FRAMES_STARTED}, after) || after.size() != 2) return;
  uint32_t count = static_cast<uint32_t>(runs.size());
  bench.check("frame.started", after[0] == before[0] + count && after[1] == before[1] + count,
              "case %d: NEXT_FRAME went from %u to %u and FRAMES_STARTED from %u to %u over %u frames", index,
              before[0], after[0], before[1], after[1], count);
  bench.expected_frame_number = static_cast<uint16_t>(after[0]);
}

void stop_pair(Bench& bench, int index, const FrameFaults& faults, uint32_t required, uint32_t allowed) {
  std::vector<uint32_t> before;
  if (!bench.read_registers({reg::NEXT_FRAME, reg::FRAMES_STARTED}, before) || before.size() != 2) return;
  std::vector<FrameRun> runs = queue_pair(bench, index, faults, required, allowed, before[0]);
  finish_pair(bench, index, runs, before);
}

// A frame ends, FV is low for 8 clocks, PCLK stops, and FV is high at the
// second rising edge after the restart (16 restart phases), then at the first (8)
void clock_stop_before_rise(Bench& bench) {
  if (!stop_boot(bench)) return;
  for (int i = 0; i < 24 && !bench.aborted; i++) {
    FrameFaults faults;
    faults.stop_after_end = 8;
    faults.blank_after = i < 16 ? 9 : 8;
    faults.stop_ps = stop_time(i < 16 ? i : 2 * (i - 16));
    stop_pair(bench, i, faults, 0, 0);
  }
}

// FV high at one rising edge, then PCLK stops for 5 us: the frame was open, so it carries flag 2
void clock_stop_after_rise(Bench& bench) {
  if (!stop_boot(bench)) return;
  for (int i = 0; i < 4 && !bench.aborted; i++) {
    FrameFaults faults;
    faults.stop_after_start = 1;
    faults.stop_ps = 5 * US + 37 + static_cast<uint64_t>(i) * 2000;
    stop_pair(bench, i, faults, flag::CLOCK_LOST, flag::SHORT);
  }
}

// A whole frame, FV low at one or two rising edges, then PCLK stops for 5 us: the frame had ended and is exact
void clock_stop_after_fall(Bench& bench) {
  if (!stop_boot(bench)) return;
  for (int i = 0; i < 4 && !bench.aborted; i++) {
    FrameFaults faults;
    faults.stop_after_end = 1 + i % 2;
    faults.stop_ps = 5 * US + 37 + static_cast<uint64_t>(i) * 3000;
    stop_pair(bench, i, faults, 0, 0);
  }
}

// PCLK stopped for 2 ms next to an FV edge of the first frame of a pair.
// The watchdog must close that frame without the clock, so its status has
// left and the frame has its number before PCLK runs again.

constexpr uint64_t LONG_STOP = 2 * MS;

// Word 11 of a frame whose clock stopped after FV fell may sit this far
// below the time the host sees. Unstopped 32 x 4 frames give 1.1 to 2.2 us
// (the last packet's 0.9 us on the wire and whole microseconds), and a close
// at the watchdog can add 1.024 us and up to four PCLK periods. A frame
// closed only at the restart is off by the whole stop.
constexpr uint32_t LONG_STOP_LATENCY_US = 5;

// Frame `number` is closed at the stop that began at `stopped`: NEXT_FRAME and
// FRAMES_STARTED must count it while PCLK is stopped, read once its status is
// in or 300 us before the restart, and its status must reach the host before
// the restart. Returns once PCLK runs again.
bool stopped_frame(Bench& bench, int index, uint16_t number, uint32_t next_frame, uint32_t started,
                   uint64_t stopped) {
  uint64_t restart = bench.camera.next_event();
  auto status_in = [&] {
    bench.collect_frames();
    return bench.received.count(number) != 0;
  };

  // numbering while stopped
  uint64_t left = restart > bench.now ? restart - bench.now : 0;
  bench.run_until([&] { return status_in() || bench.now + 300 * US >= restart; }, left, "status_or_read");
  std::vector<uint32_t> during;
  bool answered = bench.read_registers({reg::NEXT_FRAME, reg::FRAMES_STARTED}, during) && during.size() == 2;
  if (!answered || bench.camera.clock_running())
    bench.check("stop.numbered", false, "case %d: %s", index,
                answered ? "the read came back after PCLK restarted" : "no reply to the read while PCLK was stopped");
  else
    bench.check("stop.numbered", during[0] == next_frame && during[1] == started,
                "case %d: NEXT_FRAME %u and FRAMES_STARTED %u %.1f us into the stop, %u and %u expected", index,
                during[0], during[1], (bench.now - stopped) / 1e6, next_frame, started);

  // status while stopped
  left = restart > bench.now ? restart - bench.now : 0;
  bench.run_until([&] { return status_in() || bench.camera.clock_running(); }, left + US, "restart");
  auto found = bench.received.find(number);
  if (found == bench.received.end()) {
    bench.check("stop.status_while_stopped", false, "case %d: no status of frame %u within the stop of %.1f us",
                index, number, (restart - stopped) / 1e6);
  } else {
    const ResultFrame& result = found->second;
    bench.check("stop.status_while_stopped", result.status_message.time < restart,
                "case %d: status of frame %u (flags 0x%X, %zu result packets) %.1f us into the stop of %.1f us",
                index, number, result.status[0], result.packets.size(), (result.status_message.time - stopped) / 1e6,
                (restart - stopped) / 1e6);
    if (bench.options.verbose)
      std::printf("    case %d: PCLK stopped at %.3f us until %.3f us, status of frame %u at %.3f us\n", index,
                  stopped / 1e6, restart / 1e6, number, result.status_message.time / 1e6);
  }

  // the rest of the stop
  left = restart > bench.now ? restart - bench.now : 0;
  return bench.run_until([&] { return bench.camera.clock_running(); }, left + US, "restart");
}

void long_stop_pair(Bench& bench, int index, FrameFaults faults, uint32_t required, uint32_t allowed) {
  std::vector<uint32_t> before;
  if (!bench.read_registers({reg::NEXT_FRAME, reg::FRAMES_STARTED}, before) || before.size() != 2) return;
  faults.stop_ps = LONG_STOP + 37 + static_cast<uint64_t>(index) * 2500;
  std::vector<FrameRun> runs = queue_pair(bench, index, faults, required, allowed, before[0]);
  uint16_t number = runs[0].number;
  if (!bench.run_until([&] { return !bench.camera.clock_running(); }, 100 * US, "camera_stop")) return;
  if (!stopped_frame(bench, index, number, before[0] + 1, before[1] + 1, bench.now)) return;
  finish_pair(bench, index, runs, before);

  // latency of a frame that had ended
  if (required) return;
  auto found = bench.received.find(number);
  uint64_t last_pixel = bench.last_pixel_time(runs[0]);
  if (found == bench.received.end() || found->second.packets.empty() || !last_pixel ||
      found->second.last_packet_time <= last_pixel) {
    bench.check("stop.latency", false, "case %d: no result packet of frame %u to time", index, number);
    return;
  }
  double measured_us = (found->second.last_packet_time - last_pixel) / 1e6;
  uint32_t latency = found->second.status[11];
  bench.check("stop.latency", latency <= measured_us + 2 && latency + LONG_STOP_LATENCY_US >= measured_us,
              "case %d: frame %u status latency %u us, host saw the last packet %.1f us after the last pixel", index,
              number, latency, measured_us);
}

// A whole frame, FV low at one, two or three rising edges, then PCLK stops for 2 ms
void clock_long_stop_after_fall(Bench& bench) {
  if (!stop_boot(bench)) return;
  for (int i = 0; i < 3 && !bench.aborted; i++) {
    FrameFaults faults;
    faults.stop_after_end = 1 + i;
    long_stop_pair(bench, i, faults, 0, 0);
  }
}

// LV falls with FV or one clock before it, and PCLK stops for 2 ms one or two
// edges later. With a beat at one of the two samples before the last edge,
// the frame's last beats are still in the front end and it is flagged 2.
// LV one clock ahead with the stop two edges after the fall leaves only the
// end of line and the end of frame there, so that frame is exact.
void clock_long_stop_after_fall_lv(Bench& bench) {
  if (!stop_boot(bench)) return;
  for (int i = 0; i < 4 && !bench.aborted; i++) {
    FrameFaults faults;
    faults.back = i / 2;
    faults.stop_after_end = 1 + i % 2;
    bool exact = faults.back == 1 && faults.stop_after_end == 2;
    if (exact)
      long_stop_pair(bench, i, faults, 0, 0);
    else
      long_stop_pair(bench, i, faults, flag::CLOCK_LOST, flag::SHORT | flag::LINE_LENGTH);
  }
}

// FV high at one or two rising edges, then PCLK stops for 2 ms
void clock_long_stop_after_rise(Bench& bench) {
  if (!stop_boot(bench)) return;
  for (int i = 0; i < 2 && !bench.aborted; i++) {
    FrameFaults faults;
    faults.stop_after_start = 1 + i;
    long_stop_pair(bench, i, faults, flag::CLOCK_LOST, flag::SHORT);
  }
}

// A whole frame, FV low at 8 edges, PCLK stopped for 2 to 4.9 us, then a
// burst of a few edges and a second stop of 1 ms. The next frame's FV is high
// at the last edges of the burst, or for a burst of one already during the
// first stop, so that frame must be closed at the second stop with flags 2
// and 0 and send its status before PCLK runs again. Each burst length is run
// with four first stops and four values of the camera's edge count modulo 8
// at the queue, which is where the burst leaves the clk_cam/4 divider, up to
// an offset the bench cannot see.

constexpr uint64_t BURST_STOP = 1 * MS;

// 2 us and 150.5 ns steps, which move the restart by 1.5 ns against clk_sys
uint64_t first_stop(int step) { return 2 * US + 37 + static_cast<uint64_t>(step) * 150500; }

void burst_case(Bench& bench, int index, int burst, uint64_t first, int phase) {
  std::vector<uint32_t> before;
  if (!bench.read_registers({reg::NEXT_FRAME, reg::FRAMES_STARTED}, before) || before.size() != 2) return;
  if (!bench.run_until([&] { return static_cast<int>(bench.camera.clocks() % 8) == phase; }, US, "divider_phase"))
    return;
  std::vector<FrameRun> runs;
  for (int i = 0; i < 3; i++) {
    runs.push_back(plain(bench, stop_case(bench, 3 * index + i)));
    runs[i].number = static_cast<uint16_t>(before[0] + i);
    runs[i].camera_index = bench.camera.sent.size() + i;
    runs[i].started = true;
    bench.claimed_frames.insert(runs[i].number);
  }
  runs[0].faults.stop_after_end = 8;
  runs[0].faults.blank_after = burst == 1 ? 8 : 9;
  runs[0].faults.stop_ps = first;
  runs[1].faults.stop_after_start = burst == 1 ? 1 : burst - 1;
  runs[1].faults.stop_ps = BURST_STOP + 37 + static_cast<uint64_t>(index) * 2500;
  runs[1].flags_required = flag::CLOCK_LOST | flag::SHORT;
  for (const FrameRun& run : runs) bench.camera.queue_frame(run.frame_case->mask, run.faults);

  // the first stop and the burst
  if (!bench.run_until([&] { return !bench.camera.clock_running(); }, 100 * US, "camera_stop")) return;
  uint64_t edges = bench.camera.clocks();
  if (!bench.run_until([&] { return bench.camera.clock_running(); }, first + US, "restart")) return;
  if (!bench.run_until([&] { return !bench.camera.clock_running(); }, US, "camera_stop")) return;
  uint64_t counted = bench.camera.clocks() - edges;
  uint32_t intended = planted(bench, "burst_edges", burst);
  bench.check("premise.burst", counted == intended, "case %d: %llu rising edges between the stops, %u intended",
              index, static_cast<unsigned long long>(counted), intended);

  if (!stopped_frame(bench, index, runs[1].number, before[0] + 2, before[1] + 2, bench.now)) return;
  finish_pair(bench, index, runs, before);
}

// Bursts of 1 to 5 edges, each twice, with the first stops and edge counts from `step` on
void clock_stop_burst(Bench& bench, int step) {
  if (!stop_boot(bench)) return;
  for (int i = 0; i < 10 && !bench.aborted; i++)
    burst_case(bench, i, 1 + i % 5, first_stop(step + i), (step / 10 * 4 + i) % 8);
}

// PCLK stopped for 1 ms one or two edges after FV rose, with a clk_sys reset
// a few hundred ns or 30 us into the stop. Before each case PCLK stops once
// or twice for 5 us with the camera idle and runs again for 20 us, so that
// the lost-clock toggle meets the reset at either value. The reset restarts
// the numbering at 0, and the frame, whose start is still in the front end,
// must be started again as frame 0, closed with flags 2 and 0, and send its
// status before the restart. The frame after it must be exact.
//
// The reset also clears CONTROL, and a start seen while capture is off is
// skipped. The host therefore writes CONTROL as the reset ends, and that
// write must be in before the watchdog can fire again, 1.024 us later.

constexpr uint64_t RESET_STOP = 1 * MS;
constexpr uint64_t LATE_RESET = 30 * US;
constexpr uint64_t EARLY_RESET = 300 * NS;
constexpr uint64_t CAPTURE_LIMIT = 900 * NS;

struct ResetCase {
  bool late;
  int earlier_stops;
  int edges_high;
};

void reset_case(Bench& bench, int index, const ResetCase& item, uint64_t& reset_latency) {
  // ordinary stops
  for (int i = 0; i < item.earlier_stops; i++) {
    bench.camera.stop_clock(5 * US + 37 + static_cast<uint64_t>(index) * 1500);
    if (!bench.run_until([&] { return !bench.camera.clock_running(); }, US, "camera_stop")) return;
    if (!bench.run_until([&] { return bench.camera.clock_running(); }, 6 * US, "restart")) return;
    bench.run_for(20 * US);
  }

  std::vector<uint32_t> before;
  if (!bench.read_registers({reg::NEXT_FRAME, reg::FRAMES_STARTED}, before) || before.size() != 2) return;
  std::vector<FrameRun> runs;
  for (int i = 0; i < 2; i++) {
    runs.push_back(plain(bench, stop_case(bench, 2 * index + i)));
    runs[i].number = static_cast<uint16_t>(i);
    runs[i].camera_index = bench.camera.sent.size() + i;
    runs[i].started = true;
  }
  runs[0].faults.stop_after_start = item.edges_high;
  runs[0].faults.stop_ps = RESET_STOP + 37 + static_cast<uint64_t>(index) * 2500;
  runs[0].flags_required = flag::CLOCK_LOST | flag::SHORT;
  auto queue = [&bench, &runs] {
    for (const FrameRun& run : runs) bench.camera.queue_frame(run.frame_case->mask, run.faults);
  };

  // capture on again at the release
  uint16_t capture_write = 0;
  uint64_t release = 0;
  bench.on_reset_release = [&](int domain) {
    if (domain != 0 || capture_write) return;
    release = bench.now;
    capture_write = bench.send_message(message_type::REGISTER_WRITE, register_write_body({{reg::CONTROL, 1}}));
  };
  auto send_reset = [&bench] {
    bench.phy.allow_cut(bench.now, bench.now + 100 * US);
    bench.send_message(message_type::REGISTER_WRITE, register_write_body({{reg::SOFT_RESET, 1}}));
  };
  uint64_t rises = bench.reset_rises[0];
  auto reset_seen = [&] { return bench.reset_rises[0] > rises; };
  uint64_t stopped = 0, sent = 0;

  if (item.late) {
    // closed in the old numbering first
    FrameRun old = runs[0];
    old.number = static_cast<uint16_t>(before[0]);
    bench.claimed_frames.insert(old.number);
    queue();
    if (!bench.run_until([&] { return !bench.camera.clock_running(); }, 100 * US, "camera_stop")) return;
    stopped = bench.now;
    std::vector<FrameRun> closed = {old};
    bench.finish_frames(closed, LATE_RESET - US);
    bench.run_until([&] { return bench.now >= stopped + LATE_RESET; }, LATE_RESET, "reset_time");
    sent = bench.now;
    send_reset();
  } else {
    // queued so that PCLK stops EARLY_RESET ahead of the reset
    if (!reset_latency) {
      bench.check("premise.reset_time", false, "case %d: no late case has measured the reset latency", index);
      return;
    }
    sent = bench.now;
    send_reset();
    uint64_t lead = EARLY_RESET + static_cast<uint64_t>(item.edges_high) * 16 * NS + 8 * NS;
    bench.at(sent + reset_latency - lead, queue);
    if (!bench.run_until([&] { return !bench.camera.clock_running(); }, reset_latency + 100 * US, "camera_stop"))
      return;
    stopped = bench.now;
  }
  if (!bench.run_until(reset_seen, 100 * US, "soft_reset")) return;
  if (item.late) reset_latency = bench.now - sent;
  uint64_t into = bench.now - stopped;
  uint64_t planted_into = bench.corrupt("reset_time") ? into + 2 * US : into;
  bench.check("premise.reset_time",
              !bench.camera.clock_running() &&
                  (item.late ? planted_into >= LATE_RESET : planted_into >= 100 * NS && planted_into <= 800 * NS),
              "case %d: clk_sys reset %.3f us into the stop, %s", index, planted_into / 1e6,
              item.late ? "30 us or more intended" : "0.1 to 0.8 us intended");

  // new numbering, every frame before the reset accounted for
  bench.received.clear();
  for (const FrameRun& run : runs) bench.claimed_frames.insert(run.number);
  bench.expected_frame_number = 0;
  if (!bench.run_until([&] { return capture_write != 0; }, 10 * US, "reset_release")) return;
  bench.on_reset_release = nullptr;
  DeviceMessage reply;
  if (!bench.wait_reply(capture_write, reply)) return;
  uint64_t taken = bench.rx_last_time > release ? bench.rx_last_time - release : 0;
  uint64_t planted_taken = bench.corrupt("capture_time") ? taken + US : taken;
  uint32_t status = reply.word(0) ? reply.word(0) : reply.header.flags;
  bench.check("premise.capture_on",
              reply.header.type == 0x81 && status == 0 && planted_taken && planted_taken <= CAPTURE_LIMIT,
              "case %d: CONTROL write taken %.3f us after the release (type 0x%02X, status %u), %.1f us allowed",
              index, planted_taken / 1e6, reply.header.type, status, CAPTURE_LIMIT / 1e6);
  if (bench.options.verbose)
    std::printf("    case %d: PCLK stopped at %.3f us, reset %.3f us into the stop, CONTROL written %.3f us after the "
                "release\n", index, stopped / 1e6, into / 1e6, taken / 1e6);
  if (!bench.configure(*runs[1].frame_case)) return;
  if (!stopped_frame(bench, index, runs[0].number, 1, 1, stopped)) return;
  finish_pair(bench, index, runs, {0, 0});
}

void clock_stop_after_reset(Bench& bench) {
  if (!stop_boot(bench)) return;
  const ResetCase cases[] = {{true, 1, 1},  {true, 2, 2},  {true, 1, 2},  {true, 2, 1},
                             {false, 1, 1}, {false, 2, 2}, {false, 1, 2}, {false, 2, 1}};
  uint64_t reset_latency = 0;
  int index = 0;
  for (const ResetCase& item : cases) {
    if (bench.aborted) break;
    reset_case(bench, index++, item, reset_latency);
  }
}

// Receive crossing at power-up: the flops start at random values and RXC
// stays low at its pin through the power-up reset, as from a PHY held in
// reset. RXC then runs for 2 us, as a PHY's clock does well before its link
// is up, and the host sends one REGISTER_READ of RX_ERRORS and RX_PACKETS.

constexpr uint64_t RXC_START = 6 * US;   // after RESET_N rises, where the PHY reset is not waited for

void rx_power_up_once(Bench& bench, bool after_phy_reset) {
  bench.phy.set_keep_link(true);
  bench.rxc_stopped = true;
  bench.power_on();
  uint64_t released = bench.now;
  if (!bench.run_until([&] { return bench.top->pll_locked && !bench.top->rst_sys; }, 20 * US, "pll_lock")) return;
  if (after_phy_reset) {
    if (!bench.run_until([&] { return bench.settled && bench.top->phy_rst_n; }, 12 * MS, "phy_reset")) return;
    bench.run_for(2 * US);
  } else {
    bench.run_for(released + RXC_START - bench.now);
  }
  bench.rxc_stopped = false;
  uint64_t start = bench.now;
  if (!bench.corrupt("rx_early_read")) bench.run_for(2 * US);
  if (bench.corrupt("rx_extra_requests"))
    for (int i = 0; i < 2; i++) {
      std::vector<uint32_t> id;
      bench.read_registers({reg::ID}, id);
    }

  std::vector<uint32_t> values;
  uint32_t error = 0;
  bool answered = bench.read_registers({reg::RX_ERRORS, reg::RX_PACKETS}, values, &error, 200 * US);
  if (bench.check("rx.read_answered", answered && values.size() == 2 && error == 0,
                  "read of RX_ERRORS and RX_PACKETS, RXC running from %.2f us: %s", start / 1e6,
                  answered ? "error reply" : "no reply")) {
    bench.check("rx.errors", values[0] == planted(bench, "rx_errors", 0), "RX_ERRORS %u after a single request",
                values[0]);
    bench.check("rx.packets", values[1] <= 1, "RX_PACKETS %u after a single request", values[1]);
  }
  bench.run_for(5 * US);
  bench.check("rx.phantom_words",
              bench.rx_words_before_traffic == 0 && bench.rx_packets_read <= bench.phy.packets_sent(),
              "%llu receive FIFO words before the host sent anything, %llu packets read out for %llu sent",
              static_cast<unsigned long long>(bench.rx_words_before_traffic),
              static_cast<unsigned long long>(bench.rx_packets_read),
              static_cast<unsigned long long>(bench.phy.packets_sent()));
}

// Power-ups first to end - 1, each with its own random start. Power-up 0
// runs in the test's own bench, the others in fresh ones named after
// rx.power_up, so both tests start a power-up of one number alike.
void reset_rx_power_up(Bench& bench, int first, int end, bool after_phy_reset) {
  auto start = std::chrono::steady_clock::now();
  std::string failing;
  auto record = [&](const Bench& run, int index) {
    for (const auto& entry : run.tallies)
      if (entry.second.bad) {
        failing += " " + std::to_string(index);
        return;
      }
  };
  int done = 0;
  for (int k = first; k < end && !bench.aborted; k++) {
    if (k == 0) {
      rx_power_up_once(bench, after_phy_reset);
      record(bench, 0);
      done++;
      continue;
    }
    double left = bench.wall_limit_s -
                  std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    if (bench.wall_limit_s > 0 && left <= 0) {
      bench.check("timeout.wall", false, "%d of %d power-ups within %.0f s of wall-clock time", done, end - first,
                  bench.wall_limit_s);
      break;
    }
    Bench again(bench.options, "rx.power_up#" + std::to_string(k), camera_timing(bench.options),
                phy_config(bench.options));
    again.wall_limit_s = bench.wall_limit_s > 0 ? left : 0;
    rx_power_up_once(again, after_phy_reset);
    again.merge_into(bench, "power-up " + std::to_string(k));
    record(again, k);
    done++;
  }
  bench.note("%d power-ups, checks failed in power-ups:%s", done, failing.empty() ? " none" : failing.c_str());
}

std::vector<Test> catalogue() {
  std::vector<Test> tests;
  auto add = [&](const std::string& name, const std::string& suite, const std::vector<std::string>& needs,
                 std::function<void(Bench&)> body, bool simulated = true) {
    tests.push_back({name, suite, needs, std::move(body), simulated});
  };

  add("harness.compare", "ci", {}, harness_compare, false);
  add("harness.reference", "ci", {}, harness_reference, false);
  add("harness.manifest", "ci", {}, harness_manifest, false);

  add("boot.clocks", "ci", {"sdram_ctrl"}, boot_clocks);
  add("boot.reset_n", "ci", {"sdram_ctrl"}, boot_reset_n);
  add("sdram.power_up", "ci", {"sdram_ctrl"}, sdram_power_up);

  add("net.link", "full", NETWORK, net_link);
  add("net.registers", "ci", NETWORK, net_registers);
  add("net.arp", "ci", NETWORK, net_arp);
  add("net.errors", "ci", NETWORK, net_errors);
  add("reset.rx", "ci", NETWORK, reset_rx);
  add("reset.sys", "ci", NETWORK, reset_sys_network);

  add("frame.modes", "ci", HOST_PATH, frame_modes);
  add("frame.small", "ci", FRAME_PATH, frame_small);
  add("frame.cases", "full", HOST_PATH, frame_cases);
  add("frame.back_to_back", "ci", FRAME_PATH, frame_back_to_back);
  add("review.r1", "ci", FRAME_PATH, [](Bench& b) { review_case(b, "r1_bright_above_dark_200x100"); });
  add("review.r2", "ci", FRAME_PATH, [](Bench& b) { review_case(b, "r2_no_rise_256x128"); });
  add("review.r3", "ci", FRAME_PATH, [](Bench& b) { review_case(b, "r3_dome_per_tile_512x256"); });
  add("review.r4", "ci", FRAME_PATH, [](Bench& b) { review_case(b, "r4_hooks_256x128"); });
  add("review.r5", "ci", FRAME_PATH, review_r5);
  add("review.r6", "ci", FRAME_PATH, [](Bench& b) { review_case(b, "r6_border_flat_384x192"); });
  add("review.r11", "ci", HOST_PATH, review_r11);
  add("stall.link", "ci", FRAME_PATH, stall_link);
  // in an order that shares the long ones between the two CI shards
  add("review.s1_maze", "ci", HOST_PATH, review_s1_maze);
  add("review.s1_overrun", "ci", FRAME_PATH, review_s1_overrun);
  add("review.s1_two_mazes", "ci", FRAME_PATH, review_s1_two_mazes);
  add("review.s3_rx", "ci", HOST_PATH, review_s3_rx);
  add("review.s3_cam", "ci", HOST_PATH, review_s3_cam);
  add("review.s4_two_slow", "ci", HOST_PATH, review_s4_two_slow);
  add("review.s3_sys", "ci", FRAME_PATH, review_s3_sys);
  add("review.s4_deadline", "ci", HOST_PATH, review_s4_deadline);
  add("review.s4_slow", "ci", FRAME_PATH, review_s4_slow);
  add("marker.ahead_no_context", "ci", HOST_PATH, marker_ahead_no_context);
  add("marker.ahead_mode_change", "ci", HOST_PATH, marker_ahead_mode_change);
  add("marker.ahead_other_mode", "ci", HOST_PATH, marker_ahead_other_mode);
  add("marker.ahead_at_start", "ci", HOST_PATH, marker_ahead_at_start);
  add("overrun.order", "ci", HOST_PATH, overrun_order);

  FrameFaults short_frame;
  short_frame.lines = 60;
  add("error.short_frame", "ci", FRAME_PATH,
      [short_frame](Bench& b) { error_frame(b, "noise_200x100_s1", short_frame, flag::SHORT, 0); });
  FrameFaults long_line;
  long_line.line_pixels[30] = 150;
  add("error.line_length", "ci", FRAME_PATH,
      [long_line](Bench& b) { error_frame(b, "noise_200x100_s1", long_line, flag::LINE_LENGTH, 0); });
  add("error.geometry", "ci", FRAME_PATH, error_geometry);
  add("error.dropped", "ci", FRAME_PATH, error_dropped);
  FrameFaults clock_lost;
  clock_lost.stop_at_line = 40;
  clock_lost.stop_ps = 500 * US;
  clock_lost.abandon_after_stop = true;
  add("error.clock_lost", "ci", FRAME_PATH, [clock_lost](Bench& b) {
    error_frame(b, "noise_200x100_s1", clock_lost, flag::CLOCK_LOST, flag::SHORT);
  });
  add("error.marker_dropped", "ci", HOST_PATH, [](Bench& b) { error_marker(b, 50, -1); });
  add("error.marker_repeated", "ci", HOST_PATH, [](Bench& b) { error_marker(b, -1, 20); });
  add("error.marker_late", "ci", HOST_PATH, error_marker_late);

  add("reset.eng", "ci", HOST_PATH, reset_eng);
  add("reset.cam", "ci", FRAME_PATH, reset_cam);
  add("reset.rx_marker", "ci", HOST_PATH, reset_rx_marker);
  add("reset.sys_traffic", "ci", FRAME_PATH, reset_sys_traffic);
  add("clock.drift", "ci", HOST_PATH, clock_drift);

  add("flash.update", "ci", FLASH_PATH, flash_update);
  add("flash.protect", "ci", FLASH_PATH, flash_protect);
  add("flash.reboot", "ci", FLASH_PATH, flash_reboot);

  add("clock.stop_before_rise", "ci", FRAME_PATH, clock_stop_before_rise);
  add("clock.stop_after_rise", "ci", FRAME_PATH, clock_stop_after_rise);
  add("clock.stop_after_fall", "ci", FRAME_PATH, clock_stop_after_fall);
  add("clock.long_stop_after_fall", "ci", FRAME_PATH, clock_long_stop_after_fall);
  add("clock.long_stop_after_fall_lv", "ci", FRAME_PATH, clock_long_stop_after_fall_lv);
  add("clock.long_stop_after_rise", "ci", FRAME_PATH, clock_long_stop_after_rise);
  add("clock.stop_burst", "ci", FRAME_PATH, [](Bench& b) { clock_stop_burst(b, 0); });
  add("clock.stop_burst_later", "ci", FRAME_PATH, [](Bench& b) { clock_stop_burst(b, 10); });
  add("clock.stop_after_reset", "ci", FRAME_PATH, clock_stop_after_reset);
  add("rx.power_up", "ci", NETWORK, [](Bench& b) { reset_rx_power_up(b, 0, 300, false); });
  add("rx.after_phy_reset", "full", NETWORK, [](Bench& b) { reset_rx_power_up(b, 70, 90, true); });

  add("full.rated", "full", FRAME_PATH, [](Bench& b) { full_frame(b, "full_domes_2048x2048", 20.5); });
  add("full.host", "full", HOST_PATH, [](Bench& b) { full_frame(b, "full_band_2048x2048", 29.3); });
  add("full.host_seeds", "full", HOST_PATH, [](Bench& b) { full_frame(b, "full_host_seeds_2048x2048", 29.3); });
  return tests;
}

CameraTiming timing_for(const std::string& name, const Options& options) {
  CameraTiming timing = camera_timing(options);
  if (name == "review.r5") timing.line_blank = 400;
  if (name == "reset.cam") timing.frame_blank = 1;
  if (name == "overrun.order") timing.frame_blank = 16;
  if (name == "clock.drift" && !options.corrupt.count("no_drift")) {
    timing.drift = 0.04;
    timing.drift_clocks = 5000;
  }
  if (name.rfind("clock.stop", 0) == 0 || name.rfind("clock.long_stop", 0) == 0) {
    // 62.5 MHz, and LV rising every 161 clocks, the least line time
    timing.period_ps = 16000.0;
    timing.line_blank = 145;
  }
  if (name.rfind("full.", 0) == 0) timing.line_blank = 226;   // 20 us lines, 20 frames a second
  return timing;
}

PhyConfig phy_for(const std::string& name, const Options& options) {
  PhyConfig config = phy_config(options);
  if (name == "clock.drift") config.rx_period_ps = 7992;
  return config;
}

bool parse(int argc, char** argv, Options& options) {
  for (int i = 1; i < argc; i++) {
    std::string argument = argv[i];
    auto value = [&](const char* key) -> const char* {
      size_t length = std::strlen(key);
      if (argument.compare(0, length, key) == 0 && argument.size() > length && argument[length] == '=')
        return argv[i] + length + 1;
      return nullptr;
    };
    if (const char* v = value("--seed")) {
      options.seed = std::strtoull(v, nullptr, 0);
    } else if (const char* v = value("--only")) {
      options.only = v;
    } else if (const char* v = value("--suite")) {
      options.suite = v;
    } else if (const char* v = value("--corrupt")) {
      std::stringstream list(v);
      std::string item;
      while (std::getline(list, item, ',')) options.corrupt.insert(item);
    } else if (const char* v = value("--cases")) {
      options.cases_dir = v;
    } else if (const char* v = value("--full-cases")) {
      options.full_dir = v;
    } else if (const char* v = value("--full-case")) {
      options.full_case = v;
    } else if (const char* v = value("--report")) {
      options.report_path = v;
    } else if (const char* v = value("--camera-period")) {
      options.camera_period_ps = std::atof(v);
    } else if (const char* v = value("--rx-period")) {
      options.rx_period_ps = std::strtoull(v, nullptr, 0);
    } else if (const char* v = value("--test-limit")) {
      options.test_limit_s = std::atof(v);
    } else if (const char* v = value("--ref-period")) {
      options.ref_period_ps = std::strtoull(v, nullptr, 0);
    } else if (const char* v = value("--shard")) {
      if (std::sscanf(v, "%d/%d", &options.shard, &options.shards) != 2 || options.shards < 1 || options.shard < 0 ||
          options.shard >= options.shards) {
        std::fprintf(stderr, "--shard takes K/N with 0 <= K < N\n");
        return false;
      }
    } else if (argument == "--verbose") {
      options.verbose = true;
    } else if (argument == "--list") {
      options.list = true;
    } else if (argument.rfind("+verilator", 0) == 0) {
    } else {
      std::fprintf(stderr, "unknown argument %s\n", argv[i]);
      return false;
    }
  }
  return true;
}

}  // namespace

int main(int argc, char** argv) {
  Options options;
  if (!parse(argc, argv, options)) {
    std::printf("0 passed, 1 failed\n");
    return 2;
  }
  if (options.cases_dir.empty()) options.cases_dir = "tests/cases";

  std::vector<Test> tests = catalogue();
  if (options.list) {
    for (const Test& test : tests) {
      std::string missing = units_missing(test.needs);
      std::printf("%-22s %-5s %s\n", test.name.c_str(), test.suite.c_str(),
                  missing.empty() ? "runnable" : ("waits for " + missing).c_str());
    }
    return 0;
  }

  std::printf("mr_top bench: suite %s, seed %llu, clk_ref %llu ps, RXC %llu ps, camera %.0f ps%s%s\n",
              options.suite.c_str(), static_cast<unsigned long long>(options.seed),
              static_cast<unsigned long long>(options.ref_period_ps),
              static_cast<unsigned long long>(options.rx_period_ps), options.camera_period_ps,
              options.only.empty() ? "" : ", only ", options.only.c_str());
  int passed = 0, failed = 0, selected = 0, matching = 0;
  auto start = std::chrono::steady_clock::now();
  for (const Test& test : tests) {
    if (test.suite != options.suite && options.suite != "all") continue;
    if (!options.only.empty() && test.name.find(options.only) == std::string::npos) continue;
    if (matching++ % options.shards != options.shard) continue;
    selected++;
    std::string missing = units_missing(test.needs);
    if (!missing.empty()) {
      std::printf("FAIL %s.runnable: not yet runnable, mr_core does not instantiate %s\n", test.name.c_str(),
                  missing.c_str());
      failed++;
      continue;
    }
    auto test_start = std::chrono::steady_clock::now();
    Bench bench(options, test.name, timing_for(test.name, options), phy_for(test.name, options));
    if (test.suite == "full") bench.wall_limit_s = 0;
    test.body(bench);
    bench.finish(passed, failed, test.simulated);
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - test_start).count();
    if (test.simulated && seconds > 0)
      std::printf("  %s: %.1f s, %.0f clk_sys cycles/s, %.1f evaluations a cycle\n", test.name.c_str(), seconds,
                  bench.sys_cycles / seconds, static_cast<double>(bench.evaluations) / std::max<uint64_t>(bench.sys_cycles, 1));
  }
  if (matching == 0) {
    std::printf("FAIL bench.selection: no test of suite %s matches '%s'\n", options.suite.c_str(),
                options.only.c_str());
    failed++;
  }
  double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
  std::printf("bench time %.1f s\n", seconds);
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}

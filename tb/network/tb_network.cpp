// Self-checking testbench of the network side against the PHY/host model
#include <verilated.h>

#include "Vtb_network_top.h"
#include "phy_host_model.h"

#include <algorithm>
#include <array>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <set>
#include <string>
#include <vector>

using namespace ethernet;

namespace {

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* pattern, ...) {
  char text[1024];
  va_list arguments;
  va_start(arguments, pattern);
  vsnprintf(text, sizeof text, pattern, arguments);
  va_end(arguments);
  return text;
}

uint64_t mix(uint64_t x) {
  x ^= x >> 31;
  x *= 0x7FB5D329728EA185ull;
  x ^= x >> 27;
  x *= 0x81DADEF4BC2DD44Dull;
  x ^= x >> 33;
  return x;
}

class Random {
public:
  explicit Random(uint64_t seed) : state(mix(seed + 0x5151)) {}
  uint64_t next() {
    state += 0x9E3779B97F4A7C15ull;
    return mix(state);
  }
  int below(int limit) { return static_cast<int>(next() % static_cast<uint64_t>(limit)); }
  bool chance(int percent) { return below(100) < percent; }

private:
  uint64_t state;
};

constexpr uint64_t SYS_HALF_PS = 4000;
constexpr uint64_t SYMBOL_PS = 8000;

// register map of the interface specification
namespace address {
constexpr uint32_t ID = 0x000, STATUS = 0x004, SOFT_RESET = 0x008, CONTROL = 0x00C, FRAME_WIDTH = 0x010,
                   FRAME_HEIGHT = 0x014, MARKER_MODE = 0x018, MARKER_OFFSET = 0x01C, OUTPUT_MODE = 0x020,
                   NEXT_FRAME = 0x024, MARKER_TIMEOUT = 0x028, OVERDUE_BOUND = 0x02C, DEVICE_MAC_HIGH = 0x040,
                   DEVICE_MAC_LOW = 0x044, DEVICE_IP = 0x048, DEVICE_PORT = 0x04C, HOST_IP = 0x050,
                   HOST_PORT = 0x054, HOST_MAC_HIGH = 0x058, HOST_MAC_LOW = 0x05C, FRAMES_STARTED = 0x100,
                   FRAMES_SENT = 0x104, FRAMES_FLAGGED = 0x108, FRAMES_DROPPED = 0x10C, RX_PACKETS = 0x110,
                   RX_ERRORS = 0x114, TX_PACKETS = 0x118, FLASH_STATUS = 0x200;
}

enum class Access { RO, RW, WO };

struct RegisterInfo {
  uint32_t address;
  const char* name;
  Access access;
  uint32_t reset;
  std::vector<uint32_t> values;   // legal values written and read back
};

const std::vector<RegisterInfo>& register_map() {
  static const std::vector<RegisterInfo> map = {
      {address::ID, "ID", Access::RO, 0x4D520001, {}},
      {address::STATUS, "STATUS", Access::RO, 0x00000001, {}},
      {address::SOFT_RESET, "SOFT_RESET", Access::WO, 0, {}},
      {address::CONTROL, "CONTROL", Access::RW, 0, {1, 0}},
      {address::FRAME_WIDTH, "FRAME_WIDTH", Access::RW, 2048, {8, 1024, 2044, 2048}},
      {address::FRAME_HEIGHT, "FRAME_HEIGHT", Access::RW, 2048, {2, 1000, 2047, 2048}},
      {address::MARKER_MODE, "MARKER_MODE", Access::RW, 0, {1, 2, 0}},
      {address::MARKER_OFFSET, "MARKER_OFFSET", Access::RW, 0, {0xFF, 0x5A, 0}},
      {address::OUTPUT_MODE, "OUTPUT_MODE", Access::RW, 0, {1, 0}},
      {address::NEXT_FRAME, "NEXT_FRAME", Access::RO, 0, {}},
      {address::MARKER_TIMEOUT, "MARKER_TIMEOUT", Access::RW, 20000, {0xFFFFFFFF, 1, 0, 20000}},
      {address::OVERDUE_BOUND, "OVERDUE_BOUND", Access::RW, 80000, {0xFFFFFFFF, 123456, 0, 80000}},
      {address::DEVICE_MAC_HIGH, "DEVICE_MAC_HIGH", Access::RW, 0x0200, {}},
      {address::DEVICE_MAC_LOW, "DEVICE_MAC_LOW", Access::RW, 0x00004D52, {}},
      {address::DEVICE_IP, "DEVICE_IP", Access::RW, 0x0A000002, {}},
      {address::DEVICE_PORT, "DEVICE_PORT", Access::RW, 0x4D52, {}},
      {address::HOST_IP, "HOST_IP", Access::RO, 0, {}},
      {address::HOST_PORT, "HOST_PORT", Access::RO, 0, {}},
      {address::HOST_MAC_HIGH, "HOST_MAC_HIGH", Access::RO, 0, {}},
      {address::HOST_MAC_LOW, "HOST_MAC_LOW", Access::RO, 0, {}},
      {address::FRAMES_STARTED, "FRAMES_STARTED", Access::RO, 0, {}},
      {address::FRAMES_SENT, "FRAMES_SENT", Access::RO, 0, {}},
      {address::FRAMES_FLAGGED, "FRAMES_FLAGGED", Access::RO, 0, {}},
      {address::FRAMES_DROPPED, "FRAMES_DROPPED", Access::RO, 0, {}},
      {address::RX_PACKETS, "RX_PACKETS", Access::RO, 0, {}},
      {address::RX_ERRORS, "RX_ERRORS", Access::RO, 0, {}},
      {address::TX_PACKETS, "TX_PACKETS", Access::RO, 0, {}},
      {address::FLASH_STATUS, "FLASH_STATUS", Access::RO, 0, {}},
  };
  return map;
}

const RegisterInfo* find_register(uint32_t where) {
  for (const RegisterInfo& info : register_map())
    if (info.address == where) return &info;
  return nullptr;
}

const Endpoint DEFAULT_DEVICE = {0x020000004D52ull, 0x0A000002, 0x4D52};
const Endpoint HOST_A = {0x020000000A01ull, 0x0A00000A, 50000};
const Endpoint HOST_B = {0x020000000B02ull, 0x0A00000B, 50001};

struct Options {
  uint64_t seed = 1;
  std::string only;
  std::set<std::string> corrupt;
  std::set<std::string> faults;
  uint64_t rx_period_ps = 7999;
  bool verbose = false;
};

struct MarkerPacket {
  uint16_t tag = 0, line = 0, x = 0, sequence = 0, length = 0;
  std::vector<uint32_t> words;
  bool fields_changed = false;
  bool last_early = false;
};

struct FlashCommand {
  int command = 0;
  uint32_t address = 0, length = 0, crc = 0;
  std::vector<uint32_t> data;
  bool last_seen = false;
  bool last_misplaced = false;
  uint64_t cycle = 0;
};

struct FlashDecision {
  bool refused = false;
  uint32_t status = 0;
  uint32_t crc = 0;
  int delay = 200;
};

struct ResultPacket {
  uint8_t type = 0x20;
  uint16_t frame = 0, sequence = 0, line = 0, x = 0, length = 0, flags = 0;
  std::vector<uint8_t> bytes;
};

struct ExpectedFrame {
  int width = 0, height = 0;
  bool residue = false;
  std::vector<uint8_t> pixels;
  std::array<uint32_t, 12> status{};
};

// One named check result within a test
struct Tally {
  int good = 0, bad = 0;
  std::string first;
};

class Bench {
public:
  Bench(const Options& options_in, VerilatedContext* context)
      : options(options_in), top(new Vtb_network_top(context)), phy(phy_config(options_in)), random(options_in.seed) {
    device = DEFAULT_DEVICE;
  }

  ~Bench() { top->final(); }

  static PhyConfig phy_config(const Options& options) {
    PhyConfig config;
    config.rx_period_ps = options.rx_period_ps;
    config.autoneg_ps = 20000000;
    config.reset_min_ps = 200 * 2 * SYS_HALF_PS;
    return config;
  }

  // checks

  bool corrupt(const char* name) const { return options.corrupt.count(name) != 0; }
  bool fault(const char* name) const { return options.faults.count(name) != 0; }

  bool expect(const std::string& name, bool ok, const char* pattern, ...) __attribute__((format(printf, 4, 5))) {
    Tally& tally = tallies[name];
    if (ok) {
      tally.good++;
      return true;
    }
    char text[1024];
    va_list arguments;
    va_start(arguments, pattern);
    vsnprintf(text, sizeof text, pattern, arguments);
    va_end(arguments);
    if (tally.bad == 0) tally.first = text;
    tally.bad++;
    if (options.verbose) std::printf("    %s: %s\n", name.c_str(), text);
    return false;
  }

  void begin_test(const std::string& name) {
    test_name = name;
    tallies.clear();
    phy_errors_before = phy.error_counts();
    violations_ready = violations_valid = violations_hold = violations_crossing = 0;
    test_start_cycle = cycle;
  }

  void end_test() {
    // model findings of this test
    std::string kinds;
    for (const auto& entry : phy.error_counts()) {
      uint64_t before = phy_errors_before.count(entry.first) ? phy_errors_before.at(entry.first) : 0;
      if (entry.second > before) kinds += " " + entry.first;
    }
    expect("phy.clean", kinds.empty(), "the PHY/host model reported%s", kinds.c_str());
    for (const auto& entry : phy.error_counts()) {
      uint64_t before = phy_errors_before.count(entry.first) ? phy_errors_before.at(entry.first) : 0;
      if (entry.second > before) {
        std::string text;
        for (const auto& error : phy.errors())
          if (error.kind == entry.first) text = error.text;
        expect("phy." + entry.first, false, "%llu times, e.g. %s",
               static_cast<unsigned long long>(entry.second - before), text.c_str());
      }
    }
    expect("assert.ready_in_reset", violations_ready == 0, "%llu cycles with a ready high during rst_sys (%s)",
           static_cast<unsigned long long>(violations_ready), first_ready_violation.c_str());
    expect("assert.valid_in_reset", violations_valid == 0, "%llu cycles with a valid high during rst_sys (%s)",
           static_cast<unsigned long long>(violations_valid), first_valid_violation.c_str());
    expect("assert.hold", violations_hold == 0, "%llu stalled transfers changed (%s)",
           static_cast<unsigned long long>(violations_hold), first_hold_violation.c_str());
    expect("crossing.order", violations_crossing == 0,
           "%llu words read from the receive crossing out of order, twice or never written (%s)",
           static_cast<unsigned long long>(violations_crossing), first_crossing_violation.c_str());
    std::string leftover;
    for (const DeviceMessage& message : phy.messages)
      leftover += format(" type 0x%02X seq %u to %s;", message.header.type, message.header.sequence,
                         ip_text(message.destination_ip).c_str());
    expect("reply.unexpected", phy.messages.empty(), "%zu messages nobody asked for:%s", phy.messages.size(),
           leftover.c_str());
    phy.messages.clear();
    expect("arp.unexpected", phy.arp_messages.empty(), "%zu ARP messages nobody asked for", phy.arp_messages.size());
    phy.arp_messages.clear();

    int test_passed = 0, test_failed = 0;
    for (const auto& entry : tallies) {
      if (entry.second.bad) {
        std::printf("FAIL %s: %s (%d of %d) [%s]\n", entry.first.c_str(), entry.second.first.c_str(), entry.second.bad,
                    entry.second.bad + entry.second.good, test_name.c_str());
        test_failed++;
      } else {
        if (options.verbose) std::printf("PASS %s [%s]\n", entry.first.c_str(), test_name.c_str());
        test_passed++;
      }
    }
    std::printf("%s %s: %d checks, %d failed, %llu clocks\n", test_failed ? "FAIL" : "PASS", test_name.c_str(),
                test_passed + test_failed, test_failed, static_cast<unsigned long long>(cycle - test_start_cycle));
    passed += test_passed;
    failed += test_failed;
  }

  // time

  void step() {
    uint64_t time = std::min(next_sys_edge, phy.next_event());
    phy.advance(time);
    now = time;
    const PhyPins& pins = phy.pins();
    bool rx_clock = pins.rxc != static_cast<bool>(top->rgmii_rxc);
    top->rgmii_rxc = pins.rxc;
    top->rgmii_rxd = pins.rxd;
    top->rgmii_rx_ctl = pins.rx_ctl;
    top->mdio_in = pins.mdio;
    bool sys_edge = time == next_sys_edge;
    if (!sys_edge && !rx_clock) return;
    if (rx_clock && pins.rxc) crossing_write();
    if (sys_edge) {
      next_sys_edge += SYS_HALF_PS;
      sys_high = !sys_high;
      if (sys_high) before_rising();
      top->clk_sys = sys_high;
    }
    top->eval();
    if (sys_edge && sys_high) {
      after_rising();
      top->eval();
    }
    if (rx_clock && pins.rxc) watch_rx_reset();
    PhyDevicePins device_pins;
    device_pins.txc = top->rgmii_txc;
    device_pins.txd = top->rgmii_txd;
    device_pins.tx_ctl = top->rgmii_tx_ctl;
    device_pins.mdc = top->mdc;
    device_pins.mdio_out = top->mdio_out;
    device_pins.mdio_oe = top->mdio_oe;
    device_pins.phy_rst_n = top->phy_rst_n;
    phy.observe(now, device_pins);
  }

  void tick() {
    uint64_t target = cycle + 1;
    while (cycle < target) step();
  }

  void run(uint64_t cycles) {
    uint64_t target = cycle + cycles;
    while (cycle < target) step();
  }

  bool run_until(const std::function<bool()>& condition, uint64_t limit) {
    uint64_t start = cycle;
    while (!condition()) {
      if (cycle - start > limit) return false;
      step();
    }
    return true;
  }

  // Every word read from the receive crossing was written, in order, once; a reset may lose words
  void crossing_write() {
    if (top->rst_rx) return;
    if (top->rx_write) crossing_queue.push_back({static_cast<uint16_t>(top->rx_write_word), crossing_epoch});
  }

  void crossing_read() {
    if (!top->rx_read || top->rst_sys) return;
    uint16_t word = top->rx_read_word;
    if (!crossing_queue.empty() && crossing_queue.front().first != word &&
        crossing_queue.front().second < crossing_epoch)
      while (!crossing_queue.empty() && crossing_queue.front().second < crossing_epoch) crossing_queue.pop_front();
    if (crossing_queue.empty() || crossing_queue.front().first != word) {
      if (!violations_crossing)
        first_crossing_violation = format("read 0x%03X at clock %llu, %s", word, static_cast<unsigned long long>(cycle),
                                          crossing_queue.empty() ? "nothing written"
                                                                 : format("0x%03X expected", crossing_queue.front().first).c_str());
      violations_crossing++;
      return;
    }
    crossing_queue.pop_front();
  }

  void watch_rx_reset() {
    bool reset = top->rst_rx;
    if (reset && !rx_reset_seen) {
      rx_reset_pulses++;
      crossing_epoch++;
    }
    if (!reset && rx_reset_seen) {
      rx_release_time = now;
      if (on_rx_release) {
        auto action = on_rx_release;
        on_rx_release = nullptr;
        action();
      }
    }
    rx_reset_seen = reset;
  }

  // clk_sys rising edge: transfers and checks on the values of the cycle that ends
  void before_rising() {
    cycle++;
    bool reset = top->rst_sys;
    if (reset && !sys_reset_seen) crossing_epoch++;
    crossing_read();

    if (reset) {
      std::string ready, valid;
      if (top->result_ready) ready += " result_ready";
      if (top->result_data_ready) ready += " result_data_ready";
      if (top->flash_reply_ready) ready += " flash_reply_ready";
      if (top->marker_valid) valid += " marker_valid";
      if (top->flash_command_valid) valid += " flash_command_valid";
      if (top->flash_data_valid) valid += " flash_data_valid";
      if (top->reg_valid) valid += " reg_valid";
      if (!ready.empty()) {
        if (!violations_ready) first_ready_violation = ready;
        violations_ready++;
      }
      if (!valid.empty()) {
        if (!violations_valid) first_valid_violation = valid;
        violations_valid++;
      }
    }

    // marker port
    if (marker_stalled && !reset) {
      if (!top->marker_valid) {
        if (!violations_hold) first_hold_violation = "marker_valid fell before its beat was taken";
        violations_hold++;
      } else if (top->marker_tag != held_marker.tag || top->marker_line != held_marker.line ||
                 top->marker_sequence != held_marker.sequence || top->marker_data != held_marker.words[0] ||
                 top->marker_last != held_marker_last) {
        if (!violations_hold) first_hold_violation = "marker beat changed while stalled";
        violations_hold++;
      }
    }
    marker_stalled = false;
    if (top->marker_valid && top->marker_ready && !reset) {
      marker_beat();
    } else if (top->marker_valid) {
      marker_stalled = true;
      held_marker.tag = top->marker_tag;
      held_marker.line = top->marker_line;
      held_marker.sequence = top->marker_sequence;
      held_marker.words = {top->marker_data};
      held_marker_last = top->marker_last;
    }

    // flash port
    if (top->flash_command_valid && top->flash_command_ready && !reset) {
      FlashCommand command;
      command.command = top->flash_command;
      command.address = top->flash_address;
      command.length = top->flash_length;
      command.crc = top->flash_crc;
      command.cycle = cycle;
      flash_commands.push_back(command);
      if (command.command != 1) flash_complete();
    }
    if (top->flash_data_valid && top->flash_data_ready && !reset) {
      if (flash_commands.empty() || flash_commands.back().command != 1 || flash_commands.back().last_seen) {
        flash_stray_beats++;
      } else {
        FlashCommand& command = flash_commands.back();
        command.data.push_back(top->flash_data);
        bool last = top->flash_data_last;
        if (last != (command.data.size() == 64)) command.last_misplaced = true;
        if (last || command.data.size() == 64) {
          command.last_seen = true;
          flash_complete();
        }
      }
    }
    if (top->flash_reply_valid && top->flash_reply_ready && !reset) {
      flash_reply_pending = false;
    }
    if (top->flash_reply_sent) flash_reply_sent_pulses++;

    // result port
    if (top->result_valid && top->result_ready && !reset) {
      result_taken_cycles.push_back(cycle);
      result_active = true;
      result_word = 0;
    }
    if (top->result_data_valid && top->result_data_ready && !reset && result_active) {
      result_word++;
      if (result_word * 4 >= result_queue.front().bytes.size()) {
        result_active = false;
        result_queue.pop_front();
        results_handed++;
      }
    }

    // register bus, an access counted when reg_ready ends it
    if (top->reg_valid && top->reg_ready && !reset) {
      if (top->reg_write) register_writes.push_back({top->reg_address, top->reg_write_data});
      register_accesses.push_back({top->reg_write != 0, top->reg_address, top->reg_write_data, cycle,
                                   started_driven});
    }
    if (top->frame_started && !reset) started_driven++;

    for (int bit = 0; bit < 4; bit++)
      if (top->soft_reset >> bit & 1) soft_reset_pulses[bit]++;

    if (reset && !sys_reset_seen) sys_reset_pulses++;
    sys_release_edge = !reset && sys_reset_seen;
    sys_reset_seen = reset;
  }

  // new inputs for the next cycle
  void after_rising() {
    bool reset = top->rst_sys;

    top->marker_ready = marker_blocked ? 0 : (random.below(100) < marker_ready_percent);

    top->flash_command_ready = flash_command_ready;
    top->flash_data_ready = flash_data_percent >= 100 || random.below(100) < flash_data_percent;
    if (reset && flash_cleared_by_reset) {
      flash_reply_pending = false;
    }
    if (flash_reply_pending && cycle >= flash_reply_cycle) {
      top->flash_reply_valid = 1;
      top->flash_reply_refused = flash_reply.refused;
      top->flash_reply_status = flash_reply.status;
      top->flash_reply_crc = flash_reply.crc;
    } else {
      top->flash_reply_valid = 0;
    }

    if (reset && results_cleared_by_reset) {
      result_queue.clear();
      result_active = false;
    } else if (reset) {
      // a source that keeps its packets offers the interrupted one again from its header
      result_active = false;
      result_word = 0;
    }
    if (!result_active && !result_queue.empty() && result_enable) {
      const ResultPacket& packet = result_queue.front();
      top->result_valid = 1;
      top->result_type = packet.type;
      top->result_frame = packet.frame;
      top->result_sequence = packet.sequence;
      top->result_line = packet.line;
      top->result_x = packet.x;
      top->result_length = packet.length;
      top->result_flags = packet.flags;
    } else {
      top->result_valid = 0;
    }
    if (result_active && !result_queue.empty()) {
      const std::vector<uint8_t>& bytes = result_queue.front().bytes;
      uint32_t word = 0;
      for (size_t i = 0; i < 4; i++) {
        size_t index = result_word * 4 + i;
        if (index < bytes.size()) word |= static_cast<uint32_t>(bytes[index]) << (8 * i);
      }
      top->result_data = word;
      top->result_data_valid = 1;
    } else {
      top->result_data_valid = 0;
    }

    top->frame_started = pulses_started > 0;
    top->frame_sent = pulses_sent > 0;
    top->frame_flagged = pulses_flagged > 0;
    top->frame_dropped = pulses_dropped > 0;
    top->marker_error = pulses_marker_error > 0;
    if (pulses_started > 0) pulses_started--;
    if (pulses_sent > 0) pulses_sent--;
    if (pulses_flagged > 0) pulses_flagged--;
    if (pulses_dropped > 0) pulses_dropped--;
    if (pulses_marker_error > 0) pulses_marker_error--;

    if (sys_release_edge && on_sys_release) {
      auto action = on_sys_release;
      on_sys_release = nullptr;
      action();
    }
  }

  void marker_beat() {
    if (!marker_building) {
      marker_building = true;
      building = MarkerPacket();
      building.tag = top->marker_tag;
      building.line = top->marker_line;
      building.x = top->marker_x;
      building.sequence = top->marker_sequence;
      building.length = top->marker_length;
    } else if (building.tag != top->marker_tag || building.line != top->marker_line || building.x != top->marker_x ||
               building.sequence != top->marker_sequence || building.length != top->marker_length) {
      building.fields_changed = true;
    }
    building.words.push_back(top->marker_data);
    if (top->marker_last) {
      if (building.words.size() * 4 != building.length) building.last_early = true;
      markers.push_back(building);
      marker_building = false;
    } else if (building.words.size() * 4 >= building.length + 64u) {
      // a runaway packet without its last beat
      building.last_early = true;
      markers.push_back(building);
      marker_building = false;
    }
  }

  void flash_complete() {
    FlashDecision decision = flash_policy ? flash_policy(flash_commands.back()) : FlashDecision();
    flash_reply = decision;
    flash_reply_pending = true;
    flash_reply_cycle = cycle + static_cast<uint64_t>(decision.delay);
  }

  void start() {
    top->clk_sys = 0;
    top->reset_n = 0;
    top->pll_locked = 1;
    top->force_sys_reset = 0;
    top->force_rx_reset = 0;
    top->marker_ready = 1;
    top->flash_command_ready = 1;
    top->flash_data_ready = 1;
    top->flash_reply_valid = 0;
    top->result_valid = 0;
    top->result_data_valid = 0;
    top->context_busy = 0;
    top->context_overdue = 0;
    top->next_frame = 0;
    top->flash_status = 0;
    top->frame_started = 0;
    top->frame_sent = 0;
    top->frame_flagged = 0;
    top->frame_dropped = 0;
    top->marker_error = 0;
    top->eval();
    next_sys_edge = SYS_HALF_PS;
    run(20);
    top->reset_n = 1;
    board_release_time = now;
    run(10);
  }

  // requests

  uint16_t next_sequence() { return sequence_counter++; }

  uint64_t send_message(const Endpoint& from, MessageHeader header, const std::vector<uint8_t>& body,
                        const LineOptions& line = LineOptions(), const UdpFaults& faults = UdpFaults(),
                        int length_field = -1, const Endpoint* to = nullptr) {
    Endpoint target = to ? *to : device;
    return phy.send(build_udp(from, target, build_message(header, body, length_field), faults), line);
  }

  // Waits for the message to `host` with this sequence number and takes it out of the list
  bool await_message(const Endpoint& host, uint16_t sequence, DeviceMessage& message, uint64_t limit = 20000) {
    auto find = [&]() {
      for (auto it = phy.messages.begin(); it != phy.messages.end(); ++it)
        if (it->destination_ip == host.ip && it->destination_port == host.port && it->header.sequence == sequence) {
          message = *it;
          phy.messages.erase(it);
          return true;
        }
      return false;
    };
    if (!run_until(find, limit)) return false;
    expect("reply.routing",
           message.destination_mac == host.mac && message.source_mac == device.mac && message.source_ip == device.ip &&
               message.source_port == device.port,
           "reply to %s from %s %s:%u, device is %s %s:%u", mac_text(message.destination_mac).c_str(),
           mac_text(message.source_mac).c_str(), ip_text(message.source_ip).c_str(), message.source_port,
           mac_text(device.mac).c_str(), ip_text(device.ip).c_str(), device.port);
    return true;
  }

  // Sends a request and returns its reply; a missing reply fails reply.received
  bool transact(const Endpoint& from, uint8_t type, const std::vector<uint8_t>& body, DeviceMessage& reply,
                const std::string& what, int length_field = -1, MessageHeader header = MessageHeader(),
                uint64_t limit = 20000) {
    header.type = type;
    header.sequence = next_sequence();
    send_message(from, header, body, LineOptions(), UdpFaults(), length_field);
    bool got = await_message(from, header.sequence, reply, limit);
    expect("reply.received", got, "no reply to %s (type 0x%02X sequence %u) within %llu clocks", what.c_str(), type,
           header.sequence, static_cast<unsigned long long>(limit));
    return got;
  }

  bool write_registers(const Endpoint& from, const std::vector<std::pair<uint32_t, uint32_t>>& writes,
                       uint32_t* status = nullptr, const std::string& what = "register write") {
    DeviceMessage reply;
    if (!transact(from, message_type::REGISTER_WRITE, register_write_body(writes), reply, what)) return false;
    bool shape = reply.header.type == 0x81 && reply.payload.size() == 4;
    expect("reply.type", shape, "%s answered with type 0x%02X and %zu bytes, 0x81 with a status expected",
           what.c_str(), reply.header.type, reply.payload.size());
    if (status) *status = shape ? reply.word(0) : 0xFFFFFFFF;
    return shape;
  }

  bool read_registers(const Endpoint& from, const std::vector<uint32_t>& addresses, std::vector<uint32_t>& values,
                      uint16_t* flags = nullptr, const std::string& what = "register read") {
    DeviceMessage reply;
    values.clear();
    if (!transact(from, message_type::REGISTER_READ, register_read_body(addresses), reply, what)) return false;
    bool shape = reply.header.type == 0x82 && reply.payload.size() == 8 * addresses.size();
    expect("reply.type", shape, "%s answered with type 0x%02X and %zu bytes, 0x82 with %zu bytes expected",
           what.c_str(), reply.header.type, reply.payload.size(), 8 * addresses.size());
    if (!shape) return false;
    bool echoed = true;
    for (size_t i = 0; i < addresses.size(); i++) {
      if (reply.word(2 * i) != addresses[i]) echoed = false;
      values.push_back(reply.word(2 * i + 1));
    }
    expect("reply.address_echo", echoed, "%s reply does not echo the addresses in order", what.c_str());
    if (flags) *flags = reply.header.flags;
    return true;
  }

  uint32_t read_one(uint32_t where, const Endpoint& from = HOST_A) {
    std::vector<uint32_t> values;
    if (!read_registers(from, {where}, values)) return 0xDEADDEAD;
    return values[0];
  }

  bool write_one(uint32_t where, uint32_t value, const Endpoint& from = HOST_A) {
    uint32_t status = 0;
    bool ok = write_registers(from, {{where, value}}, &status);
    expect("reg.write_status", !ok || status == 0, "write of 0x%08X to 0x%03X answered status %u", value, where,
           status);
    return ok && status == 0;
  }

  // Runs for `cycles` and reports whether any message reached `host`
  bool quiet_for(const Endpoint& host, uint64_t cycles) {
    size_t before = 0;
    for (const DeviceMessage& message : phy.messages)
      if (message.destination_ip == host.ip) before++;
    run(cycles);
    size_t after = 0;
    for (const DeviceMessage& message : phy.messages)
      if (message.destination_ip == host.ip) after++;
    return after == before;
  }

  void drain_line(uint64_t limit = 50000) {
    run_until([&] { return phy.line_idle(); }, limit);
    run(200);
  }

  bool wait_link(uint64_t limit = 200000) {
    return run_until([&] { return phy.link_up() && top->link_up; }, limit);
  }

  // result source

  void queue_result_frame(uint16_t number, int width, int height, bool residue, uint32_t flags = 0) {
    ExpectedFrame expected;
    expected.width = width;
    expected.height = height;
    expected.residue = residue;
    expected.pixels.resize(static_cast<size_t>(width * height));
    for (uint8_t& pixel : expected.pixels) pixel = static_cast<uint8_t>(random.next());
    bool flagged = (flags & ~0x40u) != 0;
    int parts = width <= 1024 ? 1 : 2;
    uint16_t sequence = 0;
    if (!flagged)
      for (int line = 0; line < height; line++)
        for (int part = 0; part < parts; part++) {
          ResultPacket packet;
          packet.frame = number;
          packet.sequence = sequence++;
          packet.line = static_cast<uint16_t>(line);
          packet.x = static_cast<uint16_t>(part * 1024);
          packet.length = static_cast<uint16_t>(parts == 1 ? width : (part == 0 ? 1024 : width - 1024));
          packet.flags = static_cast<uint16_t>((residue ? 1 : 0) | (line == height - 1 && part == parts - 1 ? 2 : 0));
          packet.bytes.assign(expected.pixels.begin() + line * width + packet.x,
                              expected.pixels.begin() + line * width + packet.x + packet.length);
          result_queue.push_back(packet);
        }
    ResultPacket status;
    status.type = message_type::FRAME_STATUS;
    status.frame = number;
    status.sequence = sequence;
    status.length = 48;
    expected.status = {flags, static_cast<uint32_t>(width), static_cast<uint32_t>(height), 0, residue ? 1u : 0u,
                       static_cast<uint32_t>(2 * height), 8, 9, 1, 0, 1234, 5678};
    for (uint32_t word : expected.status) put32(status.bytes, word);
    result_queue.push_back(status);
    expected_frames[number] = expected;
  }

  // Compares a completed frame with what the stub sent
  void check_result_frame(uint16_t number, const Endpoint& host) {
    const ResultFrame* found = nullptr;
    for (const ResultFrame& frame : phy.completed_frames)
      if (frame.number == number) found = &frame;
    if (!expect("result.complete", found != nullptr, "frame %u never completed (%zu packets open)", number,
                phy.open_frames.count(number) ? phy.open_frames[number].packets.size() : 0))
      return;
    const ExpectedFrame& expected = expected_frames[number];
    std::vector<uint8_t> pixels = expected.pixels;
    if (corrupt("result.data") && !pixels.empty()) pixels[pixels.size() / 2] ^= 1;
    bool flagged = (expected.status[0] & ~0x40u) != 0;
    if (!flagged)
      expect("result.data", found->pixels == pixels && found->width == expected.width,
             "frame %u pixels differ from the stub's", number);
    bool status_same = true;
    for (size_t i = 0; i < 12; i++) status_same = status_same && found->status[i] == expected.status[i];
    expect("result.status", status_same, "frame %u status fields differ", number);
    bool routed = true;
    std::vector<const DeviceMessage*> packets;
    for (const auto& entry : found->packets) packets.push_back(&entry.second);
    packets.push_back(&found->status_message);
    for (const DeviceMessage* packet : packets)
      routed = routed && packet->destination_mac == host.mac && packet->destination_ip == host.ip &&
               packet->destination_port == host.port && packet->source_ip == device.ip &&
               packet->source_port == device.port && packet->source_mac == device.mac;
    expect("result.routing", routed, "frame %u not sent from the device to %s:%u", number, ip_text(host.ip).c_str(),
           host.port);
  }

  // state

  Options options;
  std::unique_ptr<Vtb_network_top> top;
  PhyHostModel phy;
  Random random;
  Endpoint device;
  uint16_t sequence_counter = 1;

  uint64_t now = 0;
  uint64_t board_release_time = 0;
  uint64_t next_sys_edge = 0;
  bool sys_high = false;
  uint64_t cycle = 0;

  std::string test_name;
  std::map<std::string, Tally> tallies;
  std::map<std::string, uint64_t> phy_errors_before;
  int passed = 0, failed = 0;
  uint64_t test_start_cycle = 0;
  uint64_t violations_ready = 0, violations_valid = 0, violations_hold = 0, violations_crossing = 0;
  std::string first_ready_violation, first_valid_violation, first_hold_violation, first_crossing_violation;
  std::deque<std::pair<uint16_t, uint64_t>> crossing_queue;   // word, reset epoch when written
  uint64_t crossing_epoch = 0;

  // marker sink
  int marker_ready_percent = 100;
  bool marker_blocked = false;
  bool marker_building = false;
  MarkerPacket building;
  std::vector<MarkerPacket> markers;
  bool marker_stalled = false;
  MarkerPacket held_marker;
  bool held_marker_last = false;

  // flash stand-in
  bool flash_command_ready = true;
  int flash_data_percent = 100;
  std::function<FlashDecision(const FlashCommand&)> flash_policy;
  std::vector<FlashCommand> flash_commands;
  bool flash_reply_pending = false;
  uint64_t flash_reply_cycle = 0;
  FlashDecision flash_reply;
  uint64_t flash_reply_sent_pulses = 0;
  uint64_t flash_stray_beats = 0;
  bool flash_cleared_by_reset = true;

  // result source
  std::deque<ResultPacket> result_queue;
  std::map<uint16_t, ExpectedFrame> expected_frames;
  bool result_enable = true;
  bool result_active = false;
  size_t result_word = 0;
  uint64_t results_handed = 0;
  std::vector<uint64_t> result_taken_cycles;
  bool results_cleared_by_reset = true;

  // register bus and resets
  struct RegisterAccess {
    bool write;
    uint32_t address, data;
    uint64_t cycle;
    uint64_t started;   // frame_started pulses counted before the access ended
  };
  std::vector<std::pair<uint32_t, uint32_t>> register_writes;
  std::vector<RegisterAccess> register_accesses;
  uint64_t started_driven = 0;
  uint64_t soft_reset_pulses[4] = {0, 0, 0, 0};
  int pulses_started = 0, pulses_sent = 0, pulses_flagged = 0, pulses_dropped = 0, pulses_marker_error = 0;
  bool sys_reset_seen = true, rx_reset_seen = true;
  bool sys_release_edge = false;
  uint64_t sys_reset_pulses = 0, rx_reset_pulses = 0;
  uint64_t rx_release_time = 0;
  std::function<void()> on_rx_release, on_sys_release;
};

// tests

struct Test {
  std::string name;
  std::function<void(Bench&)> body;
};

void startup(Bench& bench) {
  bool up = bench.wait_link(200000);
  bench.expect("link.up", up, "link_up not high within 200000 clocks (model link %d, mode %s)", bench.phy.link_up(),
               bench.phy.resolved_mode().c_str());
  bool pulsed = false;
  for (const auto& pulse : bench.phy.reset_log)
    pulsed = pulsed || (pulse.second > bench.board_release_time && pulse.second - pulse.first >= 200 * 8000);
  bench.expect("mdio.reset_pulse", pulsed, "PHY_RST_N not held low for 200 clocks after the board reset");
  bench.expect("mdio.resolved", bench.phy.resolved_mode() == "1000FD", "link resolved to %s",
               bench.phy.resolved_mode().c_str());

  // set-up writes: 1000BASE-T full duplex only, then a restart of autonegotiation
  int last_advertisement = -1, restart = -1, status_reads = 0;
  uint16_t advertisement = 0xFFFF, gigabit = 0xFFFF;
  for (size_t i = 0; i < bench.phy.mdio_log.size(); i++) {
    const MdioAccess& access = bench.phy.mdio_log[i];
    bench.expect("mdio.address", access.phy == 0, "access to PHY address %d", access.phy);
    if (access.write && access.reg == 4) {
      advertisement = access.data;
      last_advertisement = static_cast<int>(i);
    }
    if (access.write && access.reg == 9) {
      gigabit = access.data;
      last_advertisement = static_cast<int>(i);
    }
    if (access.write && access.reg == 0 && (access.data & 0x1200) == 0x1200) restart = static_cast<int>(i);
    if (!access.write && access.reg == 1) status_reads++;
  }
  uint16_t want_gigabit = bench.corrupt("mdio.advertisement") ? 0x0300 : 0x0200;
  bench.expect("mdio.advertisement",
               (gigabit & 0x0300) == want_gigabit && advertisement != 0xFFFF && (advertisement & 0x01E0) == 0,
               "1000BASE-T control 0x%04X, advertisement 0x%04X: 1000 full duplex alone expected", gigabit,
               advertisement);
  bench.expect("mdio.restart", restart > last_advertisement && last_advertisement >= 0,
               "autonegotiation not restarted after the advertisement was written");
  bench.expect("mdio.status_polled", status_reads >= 1, "status register never read");

  // link_up follows the PHY through the status polling
  bench.phy.set_partner(false);
  bool down = bench.run_until([&] { return !bench.top->link_up; }, 3 * 20000 + 10000);
  bench.expect("link.down", down != bench.corrupt("link.down"), "link_up still high 70000 clocks after the link fell");
  bench.phy.set_partner(true);
  up = bench.wait_link(3 * 20000 + 10000);
  bench.expect("link.up", up, "link_up not back after the link returned");
}

void reset_values(Bench& bench) {
  if (bench.fault("stray_arp")) bench.phy.send(build_arp(HOST_B, bench.device.ip));
  std::vector<uint32_t> addresses, values;
  for (const RegisterInfo& info : register_map()) addresses.push_back(info.address);
  if (!bench.read_registers(HOST_A, addresses, values)) return;
  for (size_t i = 0; i < addresses.size(); i++) {
    const RegisterInfo& info = register_map()[i];
    uint32_t expected = info.reset;
    if (bench.corrupt("reg.reset_value") && info.address == address::ID) expected ^= 0x100;
    if (info.address == address::RX_PACKETS) {
      // the read itself may already be counted
      bench.expect("reg.reset_value", values[i] <= 1, "RX_PACKETS %u at the first read", values[i]);
      continue;
    }
    bench.expect("reg.reset_value", values[i] == expected, "%s reads 0x%08X, reset value 0x%08X", info.name, values[i],
                 expected);
  }
}

void arp(Bench& bench) {
  // request for DEVICE_IP, broadcast and unicast
  for (uint64_t destination : {BROADCAST, bench.device.mac}) {
    bench.phy.send(build_arp(HOST_A, bench.device.ip, 1, destination));
    bool got = bench.run_until([&] { return !bench.phy.arp_messages.empty(); }, 5000);
    if (!bench.expect("arp.reply", got, "no ARP reply to a request sent to %s", mac_text(destination).c_str())) continue;
    ArpMessage reply = bench.phy.arp_messages.front();
    bench.phy.arp_messages.pop_front();
    uint64_t device_mac = bench.device.mac ^ (bench.corrupt("arp.reply") ? 1 : 0);
    bench.expect("arp.reply",
                 reply.operation == 2 && reply.sender_mac == device_mac && reply.sender_ip == bench.device.ip &&
                     reply.target_mac == HOST_A.mac && reply.target_ip == HOST_A.ip &&
                     reply.destination_mac == HOST_A.mac && reply.source_mac == device_mac,
                 "ARP reply op %u sender %s %s target %s %s to %s", reply.operation,
                 mac_text(reply.sender_mac).c_str(), ip_text(reply.sender_ip).c_str(),
                 mac_text(reply.target_mac).c_str(), ip_text(reply.target_ip).c_str(),
                 mac_text(reply.destination_mac).c_str());
  }

  // requests for another address, and replies, are not answered
  bench.phy.send(build_arp(HOST_A, 0x0A000003));
  bench.phy.send(build_arp(HOST_B, bench.device.ip, 2, bench.device.mac, bench.device.mac));
  bench.phy.send(build_arp(HOST_B, bench.device.ip, 1, 0x020000009999ull));
  bench.run(4000);
  bench.expect("arp.ignored", bench.phy.arp_messages.empty(), "%zu ARP replies to requests not for us",
               bench.phy.arp_messages.size());
  bench.phy.arp_messages.clear();
}

void register_readback(Bench& bench) {
  for (const RegisterInfo& info : register_map()) {
    if (info.access != Access::RW || info.values.empty()) continue;
    for (uint32_t value : info.values) {
      if (!bench.write_one(info.address, value)) continue;
      uint32_t got = bench.read_one(info.address);
      uint32_t expected = value ^ (bench.corrupt("reg.readback") ? 2u : 0u);
      bench.expect("reg.readback", got == expected, "%s wrote 0x%08X, read 0x%08X", info.name, expected, got);
    }
  }

  // CONTROL bit 0 is shown in STATUS bit 1
  bench.write_one(address::CONTROL, 1);
  uint32_t status = bench.read_one(address::STATUS);
  bench.expect("reg.status_capture", (status & 2) != 0, "STATUS 0x%08X with capture enabled", status);
  bench.write_one(address::CONTROL, 0);
  status = bench.read_one(address::STATUS);
  bench.expect("reg.status_capture", (status & 2) == 0, "STATUS 0x%08X with capture disabled", status);

  // the outputs of the register file follow
  bench.write_registers(HOST_A, {{address::FRAME_WIDTH, 1000}, {address::MARKER_OFFSET, 0x21},
                                 {address::OVERDUE_BOUND, 4242}});
  bench.expect("reg.outputs",
               bench.top->frame_width == 1000 && bench.top->marker_offset == 0x21 && bench.top->overdue_bound == 4242,
               "register outputs %u %u %u", bench.top->frame_width, bench.top->marker_offset, bench.top->overdue_bound);
  bench.write_registers(HOST_A, {{address::FRAME_WIDTH, 2048}, {address::MARKER_OFFSET, 0},
                                 {address::OVERDUE_BOUND, 80000}});
}

void identity(Bench& bench) {
  Endpoint moved = {0x02AB00001234ull, 0x0A000042, 0x6000};
  uint32_t status = 0;
  DeviceMessage reply;
  MessageHeader header;
  header.type = message_type::REGISTER_WRITE;
  header.sequence = bench.next_sequence();
  bench.send_message(HOST_A, header,
                     register_write_body({{address::DEVICE_MAC_HIGH, static_cast<uint32_t>(moved.mac >> 32)},
                                          {address::DEVICE_MAC_LOW, static_cast<uint32_t>(moved.mac)},
                                          {address::DEVICE_IP, moved.ip},
                                          {address::DEVICE_PORT, moved.port}}));
  Endpoint old = bench.device;
  bench.device = moved;
  bool got = bench.await_message(HOST_A, header.sequence, reply, 20000);
  bench.expect("identity.reply", got && reply.header.type == 0x81 && reply.word(0) == 0,
               "write of the device identity not answered from the new identity");

  std::vector<uint32_t> values;
  bench.read_registers(HOST_A, {address::DEVICE_MAC_HIGH, address::DEVICE_MAC_LOW, address::DEVICE_IP,
                                address::DEVICE_PORT},
                       values);
  bench.expect("identity.readback",
               values.size() == 4 && values[0] == (moved.mac >> 32) && values[1] == static_cast<uint32_t>(moved.mac) &&
                   values[2] == moved.ip && values[3] == moved.port,
               "identity registers read back differently");

  bench.phy.send(build_arp(HOST_B, moved.ip));
  bool answered = bench.run_until([&] { return !bench.phy.arp_messages.empty(); }, 5000);
  bench.expect("identity.arp", answered && bench.phy.arp_messages.front().sender_mac == moved.mac,
               "ARP for the new address not answered with the new MAC");
  bench.phy.arp_messages.clear();
  bench.phy.send(build_arp(HOST_B, old.ip));
  bench.run(3000);
  bench.expect("identity.arp", bench.phy.arp_messages.empty(), "ARP for the old address answered");
  bench.phy.arp_messages.clear();

  // the old address and port are ignored and not counted
  uint32_t errors_before = bench.read_one(address::RX_ERRORS);
  header.type = message_type::REGISTER_READ;
  header.sequence = bench.next_sequence();
  bench.send_message(HOST_A, header, register_read_body({address::ID}), LineOptions(), UdpFaults(), -1, &old);
  Endpoint old_port = moved;
  old_port.port = old.port;
  header.sequence = bench.next_sequence();
  bench.send_message(HOST_A, header, register_read_body({address::ID}), LineOptions(), UdpFaults(), -1, &old_port);
  bench.expect("identity.old_ignored", bench.quiet_for(HOST_A, 4000), "request to the old address answered");
  uint32_t errors_after = bench.read_one(address::RX_ERRORS);
  bench.expect("identity.old_ignored", errors_after == errors_before, "RX_ERRORS %u to %u for traffic to another port",
               errors_before, errors_after);

  header.type = message_type::REGISTER_WRITE;
  header.sequence = bench.next_sequence();
  bench.send_message(HOST_A, header,
                     register_write_body({{address::DEVICE_MAC_HIGH, static_cast<uint32_t>(old.mac >> 32)},
                                          {address::DEVICE_MAC_LOW, static_cast<uint32_t>(old.mac)},
                                          {address::DEVICE_IP, old.ip},
                                          {address::DEVICE_PORT, old.port}}));
  bench.device = old;
  got = bench.await_message(HOST_A, header.sequence, reply, 20000);
  bench.expect("identity.reply", got && reply.header.type == 0x81 && reply.word(0) == 0,
               "write restoring the identity not answered from the old identity");
  (void)status;
  bench.expect("identity.restored", bench.read_one(address::ID) == 0x4D520001, "device not back at its old identity");
}

void read_only(Bench& bench) {
  std::vector<uint32_t> addresses, before, after;
  for (const RegisterInfo& info : register_map())
    if (info.access == Access::RO && info.address != address::RX_PACKETS && info.address != address::TX_PACKETS)
      addresses.push_back(info.address);
  bench.read_registers(HOST_B, addresses, before);

  std::vector<std::pair<uint32_t, uint32_t>> writes;
  for (uint32_t where : addresses) writes.push_back({where, 0xA5A5A5A5});
  uint32_t status = 1;
  bench.write_registers(HOST_A, writes, &status);
  bench.expect("reg.ro_write_status", status == (bench.corrupt("reg.ro_write_status") ? 2u : 0u),
               "write to read-only registers answered status %u, 0 expected", status);
  bench.read_registers(HOST_B, addresses, after);
  for (size_t i = 0; i < addresses.size() && i < after.size() && i < before.size(); i++) {
    const RegisterInfo* info = find_register(addresses[i]);
    uint32_t expected = before[i];
    // the write itself teaches the host registers its sender
    if (addresses[i] == address::HOST_IP) expected = HOST_A.ip;
    if (addresses[i] == address::HOST_PORT) expected = HOST_A.port;
    if (addresses[i] == address::HOST_MAC_HIGH) expected = static_cast<uint32_t>(HOST_A.mac >> 32);
    if (addresses[i] == address::HOST_MAC_LOW) expected = static_cast<uint32_t>(HOST_A.mac);
    bench.expect("reg.ro_ignored", after[i] == expected, "%s 0x%08X after a write, 0x%08X expected", info->name,
                 after[i], expected);
  }

  // SOFT_RESET reads 0 and a write of 0 does nothing
  bench.expect("reg.wo_reads_zero", bench.read_one(address::SOFT_RESET) == 0, "SOFT_RESET reads non-zero");
  uint64_t pulses = bench.sys_reset_pulses + bench.rx_reset_pulses;
  bench.write_one(address::SOFT_RESET, 0);
  bench.expect("reg.wo_reads_zero", bench.sys_reset_pulses + bench.rx_reset_pulses == pulses,
               "writing 0 to SOFT_RESET reset a domain");
}

void status_inputs(Bench& bench) {
  std::vector<uint32_t> addresses = {address::FRAMES_STARTED, address::FRAMES_SENT, address::FRAMES_FLAGGED,
                                     address::FRAMES_DROPPED, address::RX_ERRORS};
  std::vector<uint32_t> before, after;
  bench.read_registers(HOST_A, addresses, before);
  bench.top->context_busy = 0xA;
  bench.top->context_overdue = 0x5;
  bench.top->next_frame = 0x1234;
  bench.top->flash_status = 5;
  bench.pulses_started = 3;
  bench.pulses_sent = 2;
  bench.pulses_flagged = 1;
  bench.pulses_dropped = 4;
  bench.pulses_marker_error = 2;
  bench.run(20);
  std::vector<uint32_t> values;
  bench.read_registers(HOST_A, {address::STATUS, address::NEXT_FRAME, address::FLASH_STATUS}, values);
  if (values.size() == 3) {
    bench.expect("reg.status_inputs", values[0] == (1u | 0xA0u | 0x500u), "STATUS 0x%08X, 0x5A1 expected", values[0]);
    bench.expect("reg.status_inputs", values[1] == 0x1234, "NEXT_FRAME 0x%08X", values[1]);
    bench.expect("reg.status_inputs", values[2] == 5, "FLASH_STATUS 0x%08X", values[2]);
  }
  bench.read_registers(HOST_A, addresses, after);
  uint32_t counts[5] = {3, 2, 1, 4, 2};
  if (bench.corrupt("reg.counters")) counts[0]++;
  for (size_t i = 0; i < after.size() && i < before.size(); i++)
    bench.expect("reg.counters", after[i] - before[i] == counts[i], "%s rose by %u, %u pulses",
                 find_register(addresses[i])->name, after[i] - before[i], counts[i]);
  bench.top->context_busy = 0;
  bench.top->context_overdue = 0;
  bench.top->next_frame = 0;
  bench.top->flash_status = 0;
}

void unmapped(Bench& bench) {
  uint32_t errors_before = bench.read_one(address::RX_ERRORS);
  for (uint32_t where : {0x030u, 0x03Cu, 0x060u, 0x0FCu, 0x11Cu, 0x1FCu, 0x204u, 0x011u, 0xFFFCu, 0x00010000u}) {
    std::vector<uint32_t> values;
    uint16_t flags = 0;
    if (!bench.read_registers(HOST_A, {where}, values, &flags, format("read of 0x%X", where))) continue;
    uint16_t expected_flags = bench.corrupt("reg.unmapped_read") ? 0 : 2;
    bench.expect("reg.unmapped_read", values[0] == 0 && flags == expected_flags,
                 "read of unmapped 0x%X gave 0x%08X with flags %u (error code 2 expected)", where, values[0], flags);
  }
  std::vector<uint32_t> values;
  uint16_t flags = 0;
  bench.read_registers(HOST_A, {address::ID, 0x030, address::FRAME_WIDTH}, values, &flags);
  bench.expect("reg.unmapped_read", values.size() == 3 && values[0] == 0x4D520001 && values[1] == 0 &&
                                        values[2] == 2048 && flags == 2,
               "mixed read gave flags %u", flags);

  uint32_t status = 0;
  bench.write_registers(HOST_A, {{0x030, 5}, {0x10000 | address::MARKER_OFFSET, 9}}, &status);
  bench.expect("reg.unmapped_write", status == 2, "write to unmapped addresses answered status %u", status);
  bench.expect("reg.unmapped_write", bench.read_one(address::MARKER_OFFSET) == 0,
               "a write to 0x1001C reached MARKER_OFFSET");
  bench.write_registers(HOST_A, {{address::CONTROL, 1}, {0x034, 5}, {address::MARKER_OFFSET, 7}}, &status);
  bench.expect("reg.unmapped_write", status == 2, "mixed write answered status %u", status);
  uint32_t control = bench.read_one(address::CONTROL), offset = bench.read_one(address::MARKER_OFFSET);
  bench.expect("reg.unmapped_write_others", control == 1 && offset == 7,
               "mapped writes beside an unmapped one: CONTROL %u, MARKER_OFFSET %u", control, offset);
  bench.write_registers(HOST_A, {{address::CONTROL, 0}, {address::MARKER_OFFSET, 0}});
  uint32_t errors_after = bench.read_one(address::RX_ERRORS);
  bench.expect("reg.unmapped_not_counted", errors_after == errors_before,
               "RX_ERRORS rose from %u to %u for well-formed requests with unmapped addresses", errors_before,
               errors_after);
}

void payload_order(Bench& bench) {
  bench.write_registers(HOST_A, {{address::MARKER_OFFSET, 1}, {address::MARKER_OFFSET, 2}});
  bench.expect("reg.payload_order", bench.read_one(address::MARKER_OFFSET) == 2,
               "two writes to one register in one packet: the later one did not stay");
  bench.write_one(address::MARKER_OFFSET, 0);

  // 64 entries, the most a packet may carry
  std::vector<std::pair<uint32_t, uint32_t>> writes;
  for (int i = 0; i < 64; i++) writes.push_back({address::MARKER_TIMEOUT, static_cast<uint32_t>(1000 + i)});
  uint32_t status = 1;
  bench.write_registers(HOST_A, writes, &status);
  bench.expect("reg.max_entries", status == 0 && bench.read_one(address::MARKER_TIMEOUT) == 1063,
               "64 writes: status %u", status);
  std::vector<uint32_t> addresses, values;
  for (int i = 0; i < 64; i++) {
    const RegisterInfo& info = register_map()[static_cast<size_t>(i) % register_map().size()];
    addresses.push_back(info.address);
  }
  bench.read_registers(HOST_A, addresses, values);
  bool same = values.size() == 64;
  for (size_t i = 0; same && i < 64; i++)
    if (addresses[i] == address::ID && values[i] != 0x4D520001) same = false;
  bench.expect("reg.max_entries", same, "64 reads gave %zu values", values.size());
  bench.write_one(address::MARKER_TIMEOUT, 20000);
}

void malformed(Bench& bench) {
  uint32_t errors_before = bench.read_one(address::RX_ERRORS);
  uint32_t offset_before = bench.read_one(address::MARKER_OFFSET);
  int error_replies = 0;
  struct Case {
    const char* check;
    const char* what;
    uint16_t magic;
    uint8_t version;
    uint8_t type;
    std::vector<uint8_t> body;
    int length_field;
    uint32_t code;
  };
  std::vector<uint8_t> poke = register_write_body({{address::MARKER_OFFSET, 0x99}});
  std::vector<uint8_t> twelve = poke;
  twelve.insert(twelve.end(), {0, 0, 0, 0});
  std::vector<uint8_t> big_write, big_read, page(256, 0x11);
  for (int i = 0; i < 65; i++) {
    put32(big_write, address::MARKER_OFFSET);
    put32(big_write, 0x99);
    put32(big_read, address::ID);
  }
  std::vector<uint8_t> program_short = {0, 0x01, 0, 0};
  program_short.insert(program_short.end(), page.begin(), page.end() - 4);
  uint32_t magic_code = bench.corrupt("error.magic") ? 2 : 1;
  std::vector<Case> cases = {
      {"error.magic", "bad magic", 0x4D53, 1, 0x01, poke, -1, magic_code},
      {"error.magic", "bad version", 0x4D52, 2, 0x01, poke, -1, 1},
      {"error.magic", "version 0", 0x4D52, 0, 0x01, poke, -1, 1},
      {"error.type", "unknown type 0x05", 0x4D52, 1, 0x05, poke, -1, 2},
      {"error.type", "RESULT_LINE from the host", 0x4D52, 1, 0x20, poke, -1, 2},
      {"error.type", "a reply type", 0x4D52, 1, 0x81, poke, -1, 2},
      {"error.type", "type 0xFF", 0x4D52, 1, 0xFF, poke, -1, 2},
      {"error.length", "length field short of the payload", 0x4D52, 1, 0x01, poke, 4, 3},
      {"error.length", "length field beyond the payload", 0x4D52, 1, 0x01, poke, 16, 3},
      {"error.length", "write of 12 bytes", 0x4D52, 1, 0x01, twelve, -1, 3},
      {"error.length", "write with no entry", 0x4D52, 1, 0x01, {}, -1, 3},
      {"error.length", "65 writes", 0x4D52, 1, 0x01, big_write, -1, 3},
      {"error.length", "read with no entry", 0x4D52, 1, 0x02, {}, -1, 3},
      {"error.length", "65 reads", 0x4D52, 1, 0x02, big_read, -1, 3},
      {"error.length", "read of 6 bytes", 0x4D52, 1, 0x02, {0, 0, 0, 0, 0, 0}, -1, 3},
      {"error.length", "marker line of 2 bytes", 0x4D52, 1, 0x10, {1, 2}, -1, 3},
      {"error.length", "flash erase of 8 bytes", 0x4D52, 1, 0x30, {0, 1, 0, 0, 0, 0, 0, 0}, -1, 3},
      {"error.length", "flash program of 256 bytes", 0x4D52, 1, 0x31, program_short, -1, 3},
      {"error.length", "flash check of 8 bytes", 0x4D52, 1, 0x32, {0, 0, 0, 0, 0, 0, 1, 0}, -1, 3},
  };
  for (const Case& entry : cases) {
    MessageHeader header;
    header.magic = entry.magic;
    header.version = entry.version;
    DeviceMessage reply;
    if (!bench.transact(HOST_A, entry.type, entry.body, reply, entry.what, entry.length_field, header)) continue;
    error_replies++;
    bench.expect(entry.check,
                 reply.header.type == 0xFF && reply.payload.size() == 4 && reply.word(0) == entry.code,
                 "%s answered type 0x%02X code %u, 0xFF with code %u expected", entry.what, reply.header.type,
                 reply.payload.size() == 4 ? reply.word(0) : 0xFFFFFFFF, entry.code);
  }

  // a UDP payload shorter than our header
  MessageHeader header;
  header.type = message_type::REGISTER_READ;
  header.sequence = bench.next_sequence();
  std::vector<uint8_t> stub = {0x4D, 0x52, 0x01, 0x02, 0x00, 0x00, static_cast<uint8_t>(header.sequence >> 8),
                               static_cast<uint8_t>(header.sequence)};
  bench.phy.send(build_udp(HOST_A, bench.device, stub));
  DeviceMessage reply;
  bool answered = bench.await_message(HOST_A, header.sequence, reply, 5000);
  if (answered) error_replies++;
  bench.expect("error.length", !answered || (reply.header.type == 0xFF && reply.word(0) == 3),
               "8-byte payload answered type 0x%02X", answered ? reply.header.type : 0);
  bench.phy.messages.clear();

  uint32_t offset_after = bench.read_one(address::MARKER_OFFSET);
  bench.expect("error.not_executed", offset_after == offset_before,
               "MARKER_OFFSET went from 0x%X to 0x%X over malformed writes", offset_before, offset_after);
  uint32_t errors_after = bench.read_one(address::RX_ERRORS);
  bench.expect("error.counted", errors_after - errors_before == static_cast<uint32_t>(error_replies),
               "RX_ERRORS rose by %u for %d error replies", errors_after - errors_before, error_replies);
}

void host_learning(Bench& bench) {
  std::vector<uint32_t> host;
  auto read_host = [&](const Endpoint& from) {
    bench.read_registers(from, {address::HOST_IP, address::HOST_PORT, address::HOST_MAC_HIGH, address::HOST_MAC_LOW},
                         host);
  };
  auto is = [&](const Endpoint& who) {
    return host.size() == 4 && host[0] == who.ip && host[1] == who.port && host[2] == (who.mac >> 32) &&
           host[3] == static_cast<uint32_t>(who.mac);
  };
  bench.write_one(address::MARKER_MODE, 0, HOST_A);
  read_host(HOST_B);
  bench.expect("host.learned", is(HOST_A), "HOST_* not the sender of the latest write (A)");
  bench.write_one(address::MARKER_MODE, 0, HOST_B);
  read_host(HOST_A);
  const Endpoint& expected = bench.corrupt("host.learned") ? HOST_A : HOST_B;
  bench.expect("host.learned", is(expected), "HOST_* not the sender of the latest write (B)");

  // a read or an error does not move it
  DeviceMessage reply;
  MessageHeader header;
  header.magic = 0x1234;
  bench.transact(HOST_A, message_type::REGISTER_WRITE, register_write_body({{address::CONTROL, 0}}), reply,
                 "malformed write", -1, header);
  read_host(HOST_A);
  bench.expect("host.learned", is(HOST_B), "HOST_* moved on a read or a malformed write");

  // results go to the learned host, replies to the requester
  bench.queue_result_frame(10, 64, 4, false);
  bench.run_until([&] { return bench.result_queue.empty(); }, 50000);
  bench.drain_line();
  bench.check_result_frame(10, HOST_B);
}

void packet_counters(Bench& bench) {
  bench.drain_line();
  std::vector<uint32_t> first, second;
  bench.read_registers(HOST_A, {address::RX_PACKETS, address::TX_PACKETS}, first);
  const int writes = 5;
  for (int i = 0; i < writes; i++) bench.write_one(address::MARKER_OFFSET, static_cast<uint32_t>(i));
  bench.drain_line();
  bench.read_registers(HOST_A, {address::RX_PACKETS, address::TX_PACKETS}, second);
  if (first.size() != 2 || second.size() != 2) return;
  uint32_t extra = bench.corrupt("counters.packets") ? 1 : 0;
  bench.expect("counters.packets", second[0] - first[0] == writes + 1 + extra,
               "RX_PACKETS rose by %u over %d writes and one read", second[0] - first[0], writes);
  bench.expect("counters.packets", second[1] - first[1] == writes + 1 + extra,
               "TX_PACKETS rose by %u over %d write replies and one read reply", second[1] - first[1], writes);
  bench.write_one(address::MARKER_OFFSET, 0);
}

// Requests sent back to back: carried out in arrival order, each reply on its way before the next starts
void request_order(Bench& bench) {
  bench.drain_line();
  std::vector<uint16_t> sequences;
  size_t first_access = bench.register_accesses.size();
  for (uint32_t value : {0x11u, 0x22u, 0x33u, 0x44u, 0x55u}) {
    MessageHeader header;
    header.type = message_type::REGISTER_WRITE;
    header.sequence = bench.next_sequence();
    sequences.push_back(header.sequence);
    bench.send_message(HOST_A, header, register_write_body({{address::MARKER_OFFSET, value}}));
  }
  std::vector<DeviceMessage> replies;
  for (uint16_t sequence : sequences) {
    DeviceMessage reply;
    if (bench.await_message(HOST_A, sequence, reply, 20000)) replies.push_back(reply);
  }
  bench.expect("order.replies", replies.size() == sequences.size(), "%zu of %zu back-to-back writes answered",
               replies.size(), sequences.size());
  std::vector<uint64_t> executed;
  for (size_t i = first_access; i < bench.register_accesses.size(); i++)
    if (bench.register_accesses[i].write && bench.register_accesses[i].address == address::MARKER_OFFSET)
      executed.push_back(bench.register_accesses[i].cycle);
  bool in_order = replies.size() == sequences.size() && executed.size() == sequences.size();
  for (size_t i = 1; in_order && i < replies.size(); i++) {
    in_order = replies[i].start_time > replies[i - 1].start_time;
    // the reply to request i - 1 has started before request i is carried out
    uint64_t reply_start_cycle = replies[i - 1].start_time / (2 * SYS_HALF_PS);
    if (reply_start_cycle + (bench.corrupt("order.replies") ? 1000 : 0) > executed[i] + 40) in_order = false;
  }
  bench.expect("order.replies", in_order, "replies out of order, or a request carried out before the reply to the "
                                          "one ahead of it was on its way");
  bench.expect("order.replies", bench.read_one(address::MARKER_OFFSET) == 0x55, "the last write did not stay");
  bench.write_one(address::MARKER_OFFSET, 0);
}

// Counter reads while the counter counts every clock, across a carry into bit 16
void counter_reads(Bench& bench) {
  uint32_t base = bench.read_one(address::FRAMES_STARTED);
  uint64_t driven_base = bench.started_driven;
  bench.pulses_started = 70000;
  size_t first_access = bench.register_accesses.size();
  std::vector<uint32_t> values;
  int reads = 0;
  while (bench.pulses_started > 0 && reads < 40) {
    uint64_t left = static_cast<uint64_t>(bench.pulses_started);
    // read densely around the carry out of the low half
    uint64_t counted = bench.started_driven - driven_base + base;
    bool near_carry = counted < 65536 && counted + 3000 > 65536;
    bench.run(near_carry ? 50 : (left > 4000 ? 3000 : 100));
    values.push_back(bench.read_one(address::FRAMES_STARTED));
    reads++;
  }
  bench.run(100);
  std::vector<uint64_t> counted;
  for (size_t i = first_access; i < bench.register_accesses.size(); i++)
    if (!bench.register_accesses[i].write && bench.register_accesses[i].address == address::FRAMES_STARTED)
      counted.push_back(base + bench.register_accesses[i].started - driven_base);
  bool consistent = counted.size() == values.size();
  bool crossed = false;
  std::string worst;
  for (size_t i = 0; consistent && i < values.size(); i++) {
    // the value before or after an increment close to the access, which takes a few clocks
    if (values[i] + 3 < counted[i] || values[i] > counted[i] + 1) {
      consistent = false;
      worst = format("read %zu gave 0x%08X with 0x%08X pulses counted", i, values[i],
                     static_cast<uint32_t>(counted[i]));
    }
    if (values[i] >= 65536 && i && values[i - 1] < 65536) crossed = true;
  }
  uint32_t final_value = bench.read_one(address::FRAMES_STARTED);
  uint32_t expected = static_cast<uint32_t>(base + bench.started_driven - driven_base) +
                      (bench.corrupt("counters.reads") ? 1 : 0);
  bench.expect("counters.reads", consistent && crossed && final_value == expected,
               "%zu reads, carry %s, final 0x%08X for 0x%08X pulses%s%s", values.size(), crossed ? "seen" : "missed",
               final_value, expected, worst.empty() ? "" : ": ", worst.c_str());
}

void bad_frames(Bench& bench) {
  struct Case {
    const char* what;
    LineOptions line;
    UdpFaults faults;
    bool counted;
    uint64_t mac;
    uint32_t ip;
    uint16_t port;
  };
  auto line = [](bool fcs, int truncate, int error, bool drop) {
    LineOptions options;
    options.corrupt_fcs = fcs;
    options.truncate_after = truncate;
    options.error_at = error;
    options.drop = drop;
    return options;
  };
  UdpFaults checksum, fragment, options_present, udp_long, udp_short, not_udp, ipv6;
  checksum.bad_ip_checksum = true;
  fragment.fragment = 0x2000;
  options_present.ip_version_ihl = 0x46;
  udp_long.udp_length_adjust = 8;
  udp_short.udp_length_adjust = -4;
  not_udp.protocol = 6;
  ipv6.ethertype = 0x86DD;
  const Endpoint& d = bench.device;
  std::vector<Case> cases = {
      {"corrupted FCS", line(true, -1, -1, false), UdpFaults(), true, d.mac, d.ip, d.port},
      {"frame cut after 40 bytes", line(false, 40, -1, false), UdpFaults(), true, d.mac, d.ip, d.port},
      {"RX_ER on byte 30", line(false, -1, 30, false), UdpFaults(), true, d.mac, d.ip, d.port},
      {"frame lost on the way", line(false, -1, -1, true), UdpFaults(), false, d.mac, d.ip, d.port},
      {"bad IPv4 header checksum", LineOptions(), checksum, true, d.mac, d.ip, d.port},
      {"IPv4 fragment", LineOptions(), fragment, true, d.mac, d.ip, d.port},
      {"IPv4 options", LineOptions(), options_present, true, d.mac, d.ip, d.port},
      {"UDP length beyond the IPv4 length", LineOptions(), udp_long, true, d.mac, d.ip, d.port},
      {"UDP length short of the IPv4 length", LineOptions(), udp_short, true, d.mac, d.ip, d.port},
      {"TCP to our port", LineOptions(), not_udp, false, d.mac, d.ip, d.port},
      {"IPv6 EtherType", LineOptions(), ipv6, false, d.mac, d.ip, d.port},
      {"another MAC", LineOptions(), UdpFaults(), false, 0x020000005555ull, d.ip, d.port},
      {"another IP", LineOptions(), UdpFaults(), false, d.mac, 0x0A000099, d.port},
      {"another port", LineOptions(), UdpFaults(), false, d.mac, d.ip, 0x4D53},
  };
  for (const Case& entry : cases) {
    uint32_t errors_before = bench.read_one(address::RX_ERRORS);
    uint32_t value = 0x40 + static_cast<uint32_t>(&entry - &cases[0]);
    MessageHeader header;
    header.type = message_type::REGISTER_WRITE;
    header.sequence = bench.next_sequence();
    Endpoint target = {entry.mac, entry.ip, entry.port};
    size_t writes_before = bench.register_writes.size();
    bench.send_message(HOST_A, header, register_write_body({{address::MARKER_OFFSET, value}}), entry.line,
                       entry.faults, -1, &target);
    bench.expect("bad_frame.no_reply", bench.quiet_for(HOST_A, 4000), "%s answered", entry.what);
    bench.expect("bad_frame.not_executed",
                 bench.register_writes.size() == writes_before && bench.read_one(address::MARKER_OFFSET) == 0,
                 "%s executed", entry.what);
    uint32_t errors_after = bench.read_one(address::RX_ERRORS);
    uint32_t expected = entry.counted ? 1 : 0;
    if (bench.corrupt("bad_frame.counted") && entry.counted) expected = 0;
    bench.expect("bad_frame.counted", errors_after - errors_before == expected,
                 "%s: RX_ERRORS rose by %u, %u expected", entry.what, errors_after - errors_before, expected);
  }

  // the next good request after a lost one is carried out
  uint32_t status = 1;
  bench.write_registers(HOST_A, {{address::MARKER_OFFSET, 0x77}}, &status);
  bench.expect("bad_frame.recovery", status == 0 && bench.read_one(address::MARKER_OFFSET) == 0x77,
               "write after the bad frames not carried out");
  bench.write_one(address::MARKER_OFFSET, 0);
}

std::vector<uint8_t> marker_pixels(int count, int seed) {
  std::vector<uint8_t> pixels(static_cast<size_t>(count));
  for (int i = 0; i < count; i++) pixels[static_cast<size_t>(i)] = static_cast<uint8_t>(i * 5 + seed * 17 + 3);
  return pixels;
}

struct SentMarker {
  uint16_t tag, sequence, line, x;
  std::vector<uint8_t> pixels;
};

uint64_t send_marker(Bench& bench, const SentMarker& marker, const LineOptions& line = LineOptions()) {
  MessageHeader header;
  header.type = message_type::MARKER_LINE;
  header.frame = marker.tag;
  header.sequence = marker.sequence;
  header.line = marker.line;
  header.x = marker.x;
  return bench.send_message(HOST_A, header, marker.pixels, line);
}

bool same_marker(const MarkerPacket& got, const SentMarker& sent) {
  if (got.tag != sent.tag || got.sequence != sent.sequence || got.line != sent.line || got.x != sent.x ||
      got.length != sent.pixels.size() || got.words.size() * 4 != sent.pixels.size())
    return false;
  for (size_t i = 0; i < sent.pixels.size(); i++)
    if ((got.words[i / 4] >> (8 * (i % 4)) & 0xFF) != sent.pixels[i]) return false;
  return true;
}

void marker_lines(Bench& bench) {
  bench.markers.clear();
  bench.marker_ready_percent = 60;
  std::vector<SentMarker> sent;
  int lengths[] = {4, 8, 64, 256, 1020, 1024, 12, 1024};
  for (int i = 0; i < 8; i++)
    sent.push_back({7, static_cast<uint16_t>(i), static_cast<uint16_t>(i / 2), static_cast<uint16_t>((i % 2) * 1024),
                    marker_pixels(lengths[i], i)});
  uint32_t packets_before = bench.read_one(address::RX_PACKETS);
  // spaced so that a stalled port never holds a packet back (line rate is tested on its own)
  LineOptions spaced;
  spaced.gap = 1400;
  for (const SentMarker& marker : sent) send_marker(bench, marker, spaced);
  bench.drain_line();
  bench.run_until([&] { return bench.markers.size() >= sent.size(); }, 40000);
  bench.run(2000);
  bench.expect("marker.delivered", bench.markers.size() == sent.size(), "%zu of %zu marker packets delivered",
               bench.markers.size(), sent.size());
  for (size_t i = 0; i < bench.markers.size() && i < sent.size(); i++) {
    SentMarker expected = sent[i];
    if (bench.corrupt("marker.data") && i == 3) expected.pixels[5] ^= 0x10;
    bench.expect("marker.data", same_marker(bench.markers[i], expected),
                 "marker packet %zu (tag %u sequence %u, %zu pixels) differs", i, expected.tag, expected.sequence,
                 expected.pixels.size());
    bench.expect("marker.whole", !bench.markers[i].fields_changed && !bench.markers[i].last_early,
                 "marker packet %zu: fields changed or last beat misplaced", i);
  }
  bench.expect("marker.no_reply", bench.phy.messages.empty(), "%zu replies to marker packets",
               bench.phy.messages.size());
  uint32_t packets_after = bench.read_one(address::RX_PACKETS);
  bench.expect("marker.counted", packets_after - packets_before == sent.size() + 1,
               "RX_PACKETS rose by %u for %zu marker packets and one read", packets_after - packets_before,
               sent.size());
  bench.marker_ready_percent = 100;
}

// Marker packets back to back at line rate into a port that is always ready
void marker_line_rate(Bench& bench) {
  auto deliver = [&](const std::vector<SentMarker>& sent, const char* check, const char* what) {
    bench.markers.clear();
    bench.drain_line();
    uint32_t errors_before = bench.read_one(address::RX_ERRORS);
    for (const SentMarker& marker : sent) send_marker(bench, marker);
    bench.drain_line();
    bench.run(3000);
    std::string missing;
    for (const SentMarker& marker : sent) {
      bool found = false;
      for (const MarkerPacket& got : bench.markers) found = found || same_marker(got, marker);
      if (!found) missing += format(" %u (%zu pixels)", marker.sequence, marker.pixels.size());
    }
    uint32_t errors_after = bench.read_one(address::RX_ERRORS);
    bench.expect(check, missing.empty() && bench.markers.size() == sent.size(),
                 "%s: %zu of %zu packets delivered, missing sequence%s, RX_ERRORS rose by %u", what,
                 bench.markers.size(), sent.size(), missing.c_str(), errors_after - errors_before);
    std::printf("  %s: %zu of %zu marker packets delivered\n", what, bench.markers.size(), sent.size());
  };

  // the smallest case: a long packet, a short one and a long one
  deliver({{14, 0, 0, 0, marker_pixels(1024, 60)}, {14, 1, 0, 1024, marker_pixels(4, 61)},
           {14, 2, 1, 0, marker_pixels(1024, 62)}},
          "marker.line_rate", "1024, 4 and 1024 pixels back to back");

  // the lines of a 1100-pixel frame, two packets a line
  std::vector<SentMarker> frame;
  for (int line = 0; line < 4; line++) {
    frame.push_back({15, static_cast<uint16_t>(2 * line), static_cast<uint16_t>(line), 0, marker_pixels(1024, line)});
    frame.push_back({15, static_cast<uint16_t>(2 * line + 1), static_cast<uint16_t>(line), 1024,
                     marker_pixels(76, 10 + line)});
  }
  deliver(frame, "marker.line_rate", "four lines of a 1100-pixel marker");

  // equal packets, as for a 2048-pixel frame
  std::vector<SentMarker> wide;
  for (int i = 0; i < 6; i++)
    wide.push_back({16, static_cast<uint16_t>(i), static_cast<uint16_t>(i / 2), static_cast<uint16_t>((i % 2) * 1024),
                    marker_pixels(1024, 70 + i)});
  deliver(wide, "marker.line_rate_equal", "three lines of a 2048-pixel marker");
  bench.markers.clear();
}

void marker_blocked(Bench& bench) {
  bench.markers.clear();
  bench.marker_blocked = true;
  std::vector<SentMarker> sent;
  for (int i = 0; i < 5; i++)
    sent.push_back({9, static_cast<uint16_t>(i), static_cast<uint16_t>(i), 0, marker_pixels(1024, 20 + i)});
  for (const SentMarker& marker : sent) send_marker(bench, marker);
  bench.drain_line();
  bench.run(3000);
  bench.expect("marker.blocked_holds",
               bench.markers.empty() && bench.top->marker_valid && bench.top->marker_sequence == 0 &&
                   bench.top->marker_data == (sent[0].pixels[0] | sent[0].pixels[1] << 8 | sent[0].pixels[2] << 16 |
                                              static_cast<uint32_t>(sent[0].pixels[3]) << 24),
               "the first beat of the first packet is not waiting on the blocked port");
  bench.marker_blocked = false;
  bench.run(20000);

  // every packet arrives whole, in order, or not at all
  size_t next = 0;
  bool whole = true;
  for (const MarkerPacket& got : bench.markers) {
    while (next < sent.size() && got.sequence != sent[next].sequence) next++;
    if (next == sent.size() || !same_marker(got, sent[next]) || got.fields_changed || got.last_early) whole = false;
    next++;
  }
  bench.expect("marker.dropped_whole", whole, "a packet that could not be taken arrived in part or out of order");
  bench.expect("marker.blocked_delivers", !bench.markers.empty() && bench.markers[0].sequence == 0,
               "the packet in progress was not delivered after the port freed (%zu delivered)", bench.markers.size());
  std::printf("  marker port blocked: %zu of %zu packets delivered after the port freed\n", bench.markers.size(),
              sent.size());

  // afterwards the port works again
  bench.markers.clear();
  SentMarker again = {9, 5, 5, 0, marker_pixels(256, 30)};
  send_marker(bench, again);
  bench.run_until([&] { return !bench.markers.empty(); }, 20000);
  bench.expect("marker.delivered", bench.markers.size() == 1 && same_marker(bench.markers[0], again),
               "marker packet after the blocked period not delivered");
  bench.markers.clear();
}

void result_stream(Bench& bench) {
  bench.write_one(address::MARKER_MODE, 0, HOST_B);
  bench.drain_line();
  size_t first = bench.phy.frames.size();
  uint64_t handed = bench.results_handed;
  bench.queue_result_frame(20, 1024, 16, false);
  bench.queue_result_frame(21, 2048, 8, true);
  bench.queue_result_frame(22, 8, 2, false, 0x10);
  size_t packets = bench.result_queue.size();
  bench.run_until([&] { return bench.result_queue.empty(); }, 200000);
  bench.drain_line();
  bench.expect("result.handed", bench.results_handed - handed == packets, "%llu of %zu packets taken",
               static_cast<unsigned long long>(bench.results_handed - handed), packets);
  for (uint16_t number : {20, 21, 22}) bench.check_result_frame(number, HOST_B);

  // line rate: back to back with the least gap, occupancy as the ideal
  size_t start = first;
  while (start < bench.phy.frames.size() && bench.phy.frames[start].bytes.size() <= 1000) start++;
  LineUse use = bench.phy.line_use(start, bench.phy.frames.size());
  if (!bench.expect("result.gap", use.frames == 35, "%zu result and status packets on the line, 35 sent", use.frames))
    return;
  int64_t wanted_gap = bench.corrupt("result.gap") ? 11 : 12;
  bench.expect("result.gap", use.largest_gap == wanted_gap, "largest gap inside the burst %lld bytes, %lld expected",
               static_cast<long long>(use.largest_gap), static_cast<long long>(wanted_gap));
  double occupancy = use.occupancy, ideal = bench.corrupt("result.occupancy") ? 1.0 : use.ideal;
  std::printf("  result burst: %zu packets, %llu bytes with preamble and FCS in %.0f byte times, occupancy %.4f "
              "(ideal %.4f), %.1f Mb/s of pixels\n",
              use.frames, static_cast<unsigned long long>(use.busy_bytes), use.span_bytes, occupancy, use.ideal,
              (1024.0 * 16 + 2048.0 * 8) * 8 / (use.span_bytes * 8.0) * 1000.0);
  bench.expect("result.occupancy", occupancy >= ideal - 0.0005, "occupancy %.4f, ideal %.4f", occupancy, ideal);
}

void results_with_replies(Bench& bench) {
  bench.drain_line();
  bench.queue_result_frame(30, 1024, 20, false);
  int answered = 0;
  uint64_t worst = 0;
  for (int i = 0; i < 6; i++) {
    bench.run(1500);
    MessageHeader header;
    header.type = message_type::REGISTER_READ;
    header.sequence = bench.next_sequence();
    uint64_t sent_at = bench.cycle;
    bench.send_message(HOST_A, header, register_read_body({address::ID}));
    DeviceMessage reply;
    if (bench.await_message(HOST_A, header.sequence, reply, 20000)) {
      answered++;
      worst = std::max(worst, bench.cycle - sent_at);
    }
  }
  // three reads back to back while results stream
  std::vector<uint16_t> burst;
  for (int i = 0; i < 3; i++) {
    MessageHeader header;
    header.type = message_type::REGISTER_READ;
    header.sequence = bench.next_sequence();
    burst.push_back(header.sequence);
    bench.send_message(HOST_A, header, register_read_body({address::ID}));
  }
  int burst_answered = 0;
  for (uint16_t sequence : burst) {
    DeviceMessage reply;
    if (bench.await_message(HOST_A, sequence, reply, 20000)) burst_answered++;
  }
  bench.expect("order.during_results", burst_answered == 3 + (bench.corrupt("order.during_results") ? 1 : 0),
               "%d of 3 reads sent back to back during a result stream answered", burst_answered);

  // capacity only measured: how many of six back-to-back reads are answered
  burst.clear();
  for (int i = 0; i < 6; i++) {
    MessageHeader header;
    header.type = message_type::REGISTER_READ;
    header.sequence = bench.next_sequence();
    burst.push_back(header.sequence);
    bench.send_message(HOST_A, header, register_read_body({address::ID}));
  }
  burst_answered = 0;
  for (uint16_t sequence : burst) {
    DeviceMessage reply;
    if (bench.await_message(HOST_A, sequence, reply, 6000)) burst_answered++;
  }
  std::printf("  six reads back to back during a result stream: %d answered\n", burst_answered);
  bench.run_until([&] { return bench.result_queue.empty(); }, 100000);
  bench.drain_line();
  bench.check_result_frame(30, HOST_B);
  bench.expect("result.replies_interleaved", answered == 6, "%d of 6 reads answered during the stream", answered);
  // one result packet on the wire ahead of the reply at most, plus the request and its reply
  uint64_t bound = bench.corrupt("result.replies_interleaved") ? 100 : 1106 + 2 * 200 + 300;
  bench.expect("result.replies_interleaved", worst <= bound, "a read waited %llu clocks for its reply, bound %llu",
               static_cast<unsigned long long>(worst), static_cast<unsigned long long>(bound));
}

std::vector<uint8_t> flash_body(std::initializer_list<uint32_t> words) {
  std::vector<uint8_t> body;
  for (uint32_t word : words) put32(body, word);
  return body;
}

void flash_routing(Bench& bench) {
  bench.flash_commands.clear();
  uint64_t sent_pulses = bench.flash_reply_sent_pulses;
  bench.flash_policy = [](const FlashCommand& command) {
    FlashDecision decision;
    decision.delay = 500;
    if (command.command == 2) {
      decision.status = command.crc == 0xCAFEF00D ? 0 : 1;
      decision.crc = 0x12345678;
    }
    return decision;
  };
  DeviceMessage reply;

  // erase, with the controller not ready for 500 clocks
  MessageHeader header;
  header.type = message_type::FLASH_ERASE;
  header.sequence = bench.next_sequence();
  bench.flash_command_ready = false;
  bench.send_message(HOST_A, header, flash_body({0x010000}));
  bench.run(500);
  bench.expect("flash.command", bench.flash_commands.empty(), "command taken while the controller was not ready");
  bench.flash_command_ready = true;
  bool got = bench.await_message(HOST_A, header.sequence, reply, 20000);
  bench.expect("flash.reply", got && reply.header.type == 0xB0 && reply.payload.size() == 4 && reply.word(0) == 0,
               "erase answered type 0x%02X status %u", got ? reply.header.type : 0, got ? reply.word(0) : 0);
  bench.expect("flash.command", bench.flash_commands.size() == 1 && bench.flash_commands[0].command == 0 &&
                                    bench.flash_commands[0].address == 0x010000,
               "erase reached the controller as command %d at 0x%X",
               bench.flash_commands.empty() ? -1 : bench.flash_commands[0].command,
               bench.flash_commands.empty() ? 0 : bench.flash_commands[0].address);

  // program, page bytes first byte first
  std::vector<uint8_t> page(256);
  for (size_t i = 0; i < 256; i++) page[i] = static_cast<uint8_t>(i * 3 + 1);
  std::vector<uint8_t> body = flash_body({0x010100});
  body.insert(body.end(), page.begin(), page.end());
  bench.flash_data_percent = 40;
  bool programmed = bench.transact(HOST_B, message_type::FLASH_PROGRAM, body, reply, "flash program");
  bench.flash_data_percent = 100;
  if (programmed) {
    bench.expect("flash.reply", reply.header.type == 0xB1 && reply.word(0) == 0, "program answered type 0x%02X",
                 reply.header.type);
  }
  if (bench.expect("flash.command", bench.flash_commands.size() == 2 && bench.flash_commands[1].command == 1 &&
                                        bench.flash_commands[1].address == 0x010100,
                   "program did not reach the controller")) {
    const FlashCommand& command = bench.flash_commands[1];
    bool same = command.data.size() == 64;
    for (size_t i = 0; same && i < 256; i++) {
      uint8_t expected = page[i] ^ (bench.corrupt("flash.data") && i == 100 ? 1 : 0);
      same = (command.data[i / 4] >> (8 * (i % 4)) & 0xFF) == expected;
    }
    bench.expect("flash.data", same && !command.last_misplaced && bench.flash_stray_beats == 0,
                 "page data differ, flash_data_last misplaced or %llu page words without a program",
                 static_cast<unsigned long long>(bench.flash_stray_beats));
  }

  // check, with the controller's verdict and CRC in the reply
  if (bench.transact(HOST_A, message_type::FLASH_CHECK, flash_body({0x000000, 0x20000, 0xCAFEF00D}), reply,
                     "flash check")) {
    bench.expect("flash.reply",
                 reply.header.type == 0xB2 && reply.payload.size() == 8 && reply.word(0) == 0 &&
                     reply.word(1) == 0x12345678,
                 "check answered type 0x%02X %zu bytes %08X %08X", reply.header.type, reply.payload.size(),
                 reply.word(0), reply.word(1));
  }
  bench.expect("flash.command", bench.flash_commands.size() == 3 && bench.flash_commands[2].command == 2 &&
                                    bench.flash_commands[2].address == 0 && bench.flash_commands[2].length == 0x20000 &&
                                    bench.flash_commands[2].crc == 0xCAFEF00D,
               "check fields wrong at the controller");

  // reboot, right and wrong key
  if (bench.transact(HOST_A, message_type::FLASH_REBOOT, flash_body({0x5245424F}), reply, "flash reboot"))
    bench.expect("flash.reply", reply.header.type == 0xB3, "reboot answered type 0x%02X", reply.header.type);
  bench.expect("flash.command", bench.flash_commands.size() == 4 && bench.flash_commands[3].command == 3,
               "reboot did not reach the controller");
  if (bench.transact(HOST_A, message_type::FLASH_REBOOT, flash_body({0x5245424E}), reply, "reboot, wrong key"))
    bench.expect("flash.reboot_key", reply.header.type == 0xFF && reply.word(0) == 3,
                 "wrong key answered type 0x%02X code %u", reply.header.type, reply.word(0));
  bench.expect("flash.reboot_key", bench.flash_commands.size() == 4, "reboot with a wrong key reached the controller");
  bench.drain_line();
  bench.expect("flash.reply_sent", bench.flash_reply_sent_pulses - sent_pulses == 4,
               "flash_reply_sent pulsed %llu times for 4 flash replies",
               static_cast<unsigned long long>(bench.flash_reply_sent_pulses - sent_pulses));
  bench.flash_policy = nullptr;
}

void flash_refusals(Bench& bench) {
  bench.flash_commands.clear();
  DeviceMessage reply;

  // the controller refuses the protected range
  bench.flash_policy = [](const FlashCommand& command) {
    FlashDecision decision;
    decision.refused = command.address >= 0x800000;
    decision.delay = 100;
    return decision;
  };
  if (bench.transact(HOST_A, message_type::FLASH_ERASE, flash_body({0x800000}), reply, "protected erase"))
    bench.expect("flash.refused", reply.header.type == 0xFF && reply.word(0) == 4,
                 "refused erase answered type 0x%02X code %u", reply.header.type, reply.word(0));

  // a second command while one runs
  bench.flash_policy = [](const FlashCommand&) {
    FlashDecision decision;
    decision.delay = 30000;
    return decision;
  };
  MessageHeader header;
  header.type = message_type::FLASH_ERASE;
  header.sequence = bench.next_sequence();
  uint16_t long_erase = header.sequence;
  bench.send_message(HOST_A, header, flash_body({0x020000}));
  bench.run(3000);
  std::vector<uint8_t> body = flash_body({0x030000});
  std::vector<uint8_t> page(256, 0x5A);
  body.insert(body.end(), page.begin(), page.end());
  if (bench.transact(HOST_B, message_type::FLASH_PROGRAM, body, reply, "program while busy", -1, MessageHeader(),
                     10000))
    bench.expect("flash.busy", reply.header.type == 0xFF && reply.word(0) == 4,
                 "command while busy answered type 0x%02X code %u", reply.header.type, reply.word(0));
  bench.expect("flash.busy", bench.flash_commands.size() == 2, "%zu commands reached the controller, 2 expected",
               bench.flash_commands.size());
  uint32_t id = bench.read_one(address::ID);
  bench.expect("flash.busy_registers", id == 0x4D520001, "register read blocked while the flash is busy");
  bool got = bench.await_message(HOST_A, long_erase, reply, 40000);
  bench.expect("flash.reply", got && reply.header.type == 0xB0, "long erase not answered to its requester");
  bench.flash_policy = nullptr;
}

// A long FLASH_PROGRAM cut by a clk_rx reset at a symbol offset
void rx_reset_sweep(Bench& bench) {
  std::vector<int> offsets = {2, 8, 30, 60, 120, 250, 320, 328, 330, 334, 338, 342, 346, 350, 356, 364, 380};
  std::string executed_at;
  for (int offset : offsets) {
    bench.flash_commands.clear();
    bench.phy.messages.clear();
    std::vector<uint8_t> body = flash_body({static_cast<uint32_t>(0x100000 + offset * 256)});
    for (int i = 0; i < 256; i++) body.push_back(static_cast<uint8_t>(i ^ offset));
    MessageHeader header;
    header.type = message_type::FLASH_PROGRAM;
    header.sequence = bench.next_sequence();
    uint64_t id = bench.send_message(HOST_A, header, body);
    const LinePacket* packet = bench.phy.packet(id);
    size_t length = 8 + 14 + 20 + 8 + 16 + body.size() + 4;
    bench.run_until([&] {
      packet = bench.phy.packet(id);
      return packet && (packet->done || packet->sent >= static_cast<size_t>(std::min<int>(offset, static_cast<int>(length))));
    }, 20000);
    if (static_cast<size_t>(offset) > length) {
      uint64_t end = bench.now + static_cast<uint64_t>(offset - static_cast<int>(length)) * SYMBOL_PS;
      while (bench.now < end) bench.step();
    }
    uint64_t pulses = bench.rx_reset_pulses;
    bench.top->force_rx_reset = 1;
    bench.run(3);
    bench.top->force_rx_reset = 0;
    bench.run_until([&] { return !bench.top->rst_rx && bench.rx_reset_pulses > pulses; }, 1000);
    bench.drain_line();
    bench.run(4000);

    size_t commands = bench.flash_commands.size();
    bench.expect("rx_reset.once", commands <= 1, "offset %d: %zu program commands from one packet", offset, commands);
    DeviceMessage reply;
    bool replied = bench.await_message(HOST_A, header.sequence, reply, 100);
    if (commands == 1) {
      const FlashCommand& command = bench.flash_commands[0];
      bool same = command.data.size() == 64 && command.address == static_cast<uint32_t>(0x100000 + offset * 256);
      for (size_t i = 0; same && i < 256; i++)
        same = (command.data[i / 4] >> (8 * (i % 4)) & 0xFF) == static_cast<uint32_t>(body[4 + i]);
      bench.expect("rx_reset.whole", same, "offset %d: program executed with wrong data", offset);
      bench.expect("rx_reset.reply", replied, "offset %d: executed without a reply", offset);
      executed_at += format(" %d", offset);
    } else {
      bench.expect("rx_reset.reply", !replied, "offset %d: reply without a command", offset);
    }
    size_t threshold = bench.corrupt("rx_reset.cut_discarded") ? SIZE_MAX : length - 4;
    bench.expect("rx_reset.cut_discarded", static_cast<size_t>(offset) >= threshold || commands == 0,
                 "offset %d of %zu: a packet cut on the line was executed", offset, length);
    uint32_t id_value = bench.read_one(address::ID);
    bench.expect("rx_reset.recovers", id_value == 0x4D520001, "offset %d: no register access after the reset",
                 offset);
  }
  std::printf("  clk_rx reset sweep: the program ran for offsets%s (packet of %d symbols)\n", executed_at.c_str(),
              8 + 14 + 20 + 8 + 16 + 260 + 4);
  bench.phy.messages.clear();
}

// A clk_rx reset held over the rest of a packet, then a request in the first cycle after it ends
void rx_reset_first_cycle(Bench& bench) {
  for (int offset : {40, 200}) {
    bench.markers.clear();
    SentMarker cut = {11, static_cast<uint16_t>(offset), 0, 0, marker_pixels(512, offset)};
    uint64_t id = send_marker(bench, cut);
    bench.run_until([&] {
      const LinePacket* packet = bench.phy.packet(id);
      return packet && packet->sent >= static_cast<size_t>(offset);
    }, 20000);
    bench.top->force_rx_reset = 1;
    bench.run_until([&] { return bench.phy.packet(id)->done; }, 20000);
    bench.run(16);

    uint32_t value = 0x80 + static_cast<uint32_t>(offset & 0x3F);
    MessageHeader header;
    header.type = message_type::REGISTER_WRITE;
    header.sequence = bench.next_sequence();
    uint64_t request = 0;
    LineOptions first_line;
    first_line.corrupt_fcs = bench.fault("first_request_bad_fcs");
    first_line.gap = bench.fault("late_first_request") ? 40 : 12;
    bench.on_rx_release = [&] {
      request = bench.send_message(HOST_A, header, register_write_body({{address::MARKER_OFFSET, value}}), first_line);
    };
    size_t writes_before = bench.register_writes.size();
    bench.top->force_rx_reset = 0;
    bench.run_until([&] { return request != 0; }, 1000);
    DeviceMessage reply;
    bool got = bench.await_message(HOST_A, header.sequence, reply, 20000);
    bench.expect("rx_reset.first_cycle", got && reply.header.type == 0x81 && reply.word(0) == 0,
                 "offset %d: request in the first cycle after the reset not answered", offset);
    size_t executions = 0;
    for (size_t i = writes_before; i < bench.register_writes.size(); i++)
      if (bench.register_writes[i].first == address::MARKER_OFFSET) executions++;
    size_t wanted = bench.corrupt("rx_reset.first_cycle") ? 2 : 1;
    bench.expect("rx_reset.first_cycle", executions == wanted, "offset %d: write executed %zu times", offset,
                 executions);
    const LinePacket* packet = bench.phy.packet(request);
    if (packet) {
      // RXC edges from the release of the reset to the first preamble sample
      double edges = (static_cast<double>(packet->start_time) + 2000.0 - static_cast<double>(bench.rx_release_time)) /
                     static_cast<double>(bench.options.rx_period_ps);
      // the PHY puts the first preamble byte out at its first clock after the release
      bench.expect("rx_reset.first_cycle_stimulus",
                   packet->start_time > bench.rx_release_time &&
                       packet->start_time - bench.rx_release_time < bench.options.rx_period_ps,
                   "first preamble byte sampled %.2f clk_rx cycles after the reset ended", edges);
    }
    bench.expect("rx_reset.cut_discarded", bench.markers.empty(), "offset %d: the cut marker packet was delivered",
                 offset);
  }
  bench.write_one(address::MARKER_OFFSET, 0);

  // a burst of marker packets cut in its third packet: nothing twice
  bench.markers.clear();
  std::vector<SentMarker> sent;
  std::vector<uint64_t> ids;
  for (int i = 0; i < 6; i++) {
    sent.push_back({12, static_cast<uint16_t>(i), static_cast<uint16_t>(i), 0, marker_pixels(256, 40 + i)});
    ids.push_back(send_marker(bench, sent.back()));
  }
  bench.run_until([&] {
    const LinePacket* packet = bench.phy.packet(ids[2]);
    return packet && packet->sent >= 100;
  }, 20000);
  bench.top->force_rx_reset = 1;
  bench.run(2);
  bench.top->force_rx_reset = 0;
  bench.drain_line();
  bench.run(5000);
  std::map<uint16_t, int> seen;
  bool whole = true;
  for (const MarkerPacket& got : bench.markers) {
    seen[got.sequence]++;
    if (got.sequence >= sent.size() || !same_marker(got, sent[got.sequence])) whole = false;
  }
  bool once = true;
  for (const auto& entry : seen) once = once && entry.second == 1;
  bench.expect("rx_reset.once", once, "a marker packet was delivered twice after a clk_rx reset");
  bench.expect("rx_reset.whole", whole, "a marker packet was delivered in part after a clk_rx reset");
  bench.expect("rx_reset.cut_discarded", seen.count(2) == 0, "the cut marker packet was delivered");
  bench.expect("rx_reset.recovers", seen.count(4) && seen.count(5), "packets after the reset were lost");
  bench.markers.clear();
}

void soft_resets(Bench& bench) {
  // clk_eng and clk_cam: the reply comes, the pulse leaves the register file
  for (int bit : {1, 2}) {
    uint64_t before = bench.soft_reset_pulses[bit];
    uint32_t status = 1;
    bench.write_registers(HOST_A, {{address::SOFT_RESET, 1u << bit}}, &status);
    bench.expect("soft_reset.reply", status == 0, "SOFT_RESET bit %d answered status %u", bit, status);
    bench.expect("soft_reset.pulse", bench.soft_reset_pulses[bit] - before == 1,
                 "SOFT_RESET bit %d gave %llu pulses", bit,
                 static_cast<unsigned long long>(bench.soft_reset_pulses[bit] - before));
    bench.expect("soft_reset.self_clearing", bench.read_one(address::SOFT_RESET) == 0 && bench.top->soft_reset == 0,
                 "SOFT_RESET reads 0x%X, soft_reset output 0x%X after the write", bench.read_one(address::SOFT_RESET),
                 bench.top->soft_reset);
  }

  // clk_rx: the reply comes, and a packet right behind the request is cut
  bench.markers.clear();
  uint64_t rx_pulses = bench.rx_reset_pulses;
  MessageHeader header;
  header.type = message_type::REGISTER_WRITE;
  header.sequence = bench.next_sequence();
  bench.send_message(HOST_A, header, register_write_body({{address::SOFT_RESET, 8}}));
  SentMarker behind = {13, 0, 0, 0, marker_pixels(1024, 50)};
  send_marker(bench, behind);
  DeviceMessage reply;
  bool got = bench.await_message(HOST_A, header.sequence, reply, 20000);
  bench.expect("soft_reset.reply", got && reply.header.type == 0x81 && reply.word(0) == 0,
               "SOFT_RESET bit 3 not answered");
  bench.drain_line();
  bench.run(3000);
  bench.expect("soft_reset.rx_pulse", bench.rx_reset_pulses - rx_pulses == 1, "clk_rx reset %llu times",
               static_cast<unsigned long long>(bench.rx_reset_pulses - rx_pulses));
  bench.expect("soft_reset.rx_cut", bench.markers.empty(), "the packet behind SOFT_RESET bit 3 was delivered");
  SentMarker after = {13, 1, 1, 0, marker_pixels(64, 51)};
  send_marker(bench, after);
  bench.run_until([&] { return !bench.markers.empty(); }, 20000);
  bench.expect("soft_reset.rx_recovers", bench.markers.size() == 1 && same_marker(bench.markers[0], after),
               "marker packet after the clk_rx reset not delivered");
  bench.markers.clear();
}

void sys_reset_traffic(Bench& bench) {
  bench.write_registers(HOST_B, {{address::MARKER_OFFSET, 0x33}, {address::FRAME_WIDTH, 1000},
                                 {address::CONTROL, 1}});
  bench.pulses_started = 2;
  bench.drain_line();

  // results streaming and a 64-entry write half done when clk_sys is reset
  bench.results_cleared_by_reset = true;
  bench.queue_result_frame(40, 1024, 24, false);
  bench.run(3000);
  std::vector<std::pair<uint32_t, uint32_t>> entries;
  for (uint32_t i = 0; i < 64; i++) entries.push_back({address::OVERDUE_BOUND, 900 + i});
  MessageHeader header;
  header.type = message_type::REGISTER_WRITE;
  header.sequence = bench.next_sequence();
  size_t writes_before = bench.register_writes.size();
  bench.send_message(HOST_A, header, register_write_body(entries));
  bool half = bench.run_until([&] { return bench.register_writes.size() >= writes_before + 10; }, 20000);
  bench.expect("sys_reset.mid_write", half, "the 64-entry write never started");

  if (bench.fault("results_survive_reset")) bench.results_cleared_by_reset = false;
  if (bench.fault("no_partner_after_reset")) bench.phy.set_partner(false);
  uint64_t reset_time = bench.now;
  bench.phy.allow_cut(reset_time - 2 * SYMBOL_PS, reset_time + 400 * SYMBOL_PS);
  bench.top->force_sys_reset = 1;
  bench.run(4);
  bench.top->force_sys_reset = 0;

  bool back = bench.wait_link(200000);
  bench.expect("sys_reset.link_back", back, "link not back after the clk_sys reset");
  if (!back) {
    bench.phy.set_partner(true);
    bench.wait_link(200000);
  }
  bench.results_cleared_by_reset = true;
  bench.drain_line();
  bench.run(2000);
  bench.phy.messages.clear();
  std::map<uint32_t, int> executed;
  for (size_t i = writes_before; i < bench.register_writes.size(); i++)
    if (bench.register_writes[i].first == address::OVERDUE_BOUND) executed[bench.register_writes[i].second]++;
  int twice = 0;
  for (const auto& entry : executed) twice += entry.second > 1;
  bench.expect("sys_reset.once", twice == 0 && executed.size() >= 10 && executed.size() < 64,
               "%d of the %zu entries carried out before the reset ran again after it", twice, executed.size());

  // every register back at its reset value, counters restarted, no host
  std::vector<uint32_t> addresses, values;
  for (const RegisterInfo& info : register_map()) addresses.push_back(info.address);
  if (bench.read_registers(HOST_A, addresses, values)) {
    for (size_t i = 0; i < addresses.size(); i++) {
      const RegisterInfo& info = register_map()[i];
      if (info.address == address::RX_PACKETS || info.address == address::TX_PACKETS ||
          info.address == address::OVERDUE_BOUND) {
        bench.expect("sys_reset.counters", values[i] < 8 || info.address == address::OVERDUE_BOUND,
                     "%s is %u after the reset", info.name, values[i]);
        continue;
      }
      bench.expect("sys_reset.registers", values[i] == info.reset, "%s 0x%08X after the clk_sys reset, 0x%08X",
                   info.name, values[i], info.reset);
    }
  }
  bool frame_closed = false;
  for (const ResultFrame& frame : bench.phy.completed_frames) frame_closed = frame_closed || frame.number == 40;
  bench.expect("sys_reset.result_lost", !frame_closed, "frame 40 completed although its formatter was reset");
  bench.phy.open_frames.erase(40);

  // results flow again to a host learned after the reset
  bench.write_one(address::MARKER_MODE, 0, HOST_B);
  bench.queue_result_frame(41, 512, 4, false);
  bench.run_until([&] { return bench.result_queue.empty(); }, 50000);
  bench.drain_line();
  bench.check_result_frame(41, HOST_B);
}

void sys_soft_reset(Bench& bench) {
  uint64_t pulses = bench.sys_reset_pulses;
  MessageHeader header;
  header.type = message_type::REGISTER_WRITE;
  header.sequence = bench.next_sequence();
  bench.write_one(address::MARKER_OFFSET, 0x44);
  bench.send_message(HOST_A, header, register_write_body({{address::SOFT_RESET, 1}}));
  bench.run_until([&] { return bench.sys_reset_pulses > pulses; }, 20000);
  bench.phy.allow_cut(bench.now - 2 * SYMBOL_PS, bench.now + 200 * SYMBOL_PS);
  bench.expect("sys_reset.soft_pulse", bench.sys_reset_pulses - pulses == 1, "clk_sys reset %llu times",
               static_cast<unsigned long long>(bench.sys_reset_pulses - pulses));
  bench.wait_link(200000);
  bench.drain_line();
  DeviceMessage reply;
  bool answered = bench.await_message(HOST_A, header.sequence, reply, 100);
  bench.expect("sys_reset.soft_no_reply", !answered, "SOFT_RESET bit 0 was answered");
  uint32_t id = bench.read_one(address::ID), offset = bench.read_one(address::MARKER_OFFSET);
  bench.expect("sys_reset.soft_back", id == 0x4D520001 && offset == 0, "after the soft reset: ID 0x%08X, offset %u", id,
               offset);
}

// Port accesses in the first clk_sys cycle after a reset, with the link held up
void sys_reset_first_cycle(Bench& bench) {
  bench.phy.set_keep_link(true);
  bench.drain_line();
  bench.results_cleared_by_reset = false;
  bench.result_enable = false;
  bench.queue_result_frame(50, 8, 2, false);
  uint64_t taken_before = bench.result_taken_cycles.size();

  MessageHeader header;
  header.type = message_type::REGISTER_READ;
  header.sequence = bench.next_sequence();
  uint64_t request = 0;
  uint64_t release_cycle = 0;
  uint64_t release_time = 0;
  bench.on_sys_release = [&] {
    release_cycle = bench.cycle;
    release_time = bench.now;
    LineOptions first_line;
    first_line.corrupt_fcs = bench.fault("first_request_bad_fcs");
    first_line.gap = bench.fault("late_first_request") ? 4000 : 12;
    request = bench.send_message(HOST_A, header, register_read_body({address::ID, address::MARKER_OFFSET}), first_line);
  };
  // the executor waits on a marker beat when the reset comes
  bench.markers.clear();
  bench.marker_blocked = true;
  send_marker(bench, {17, 0, 0, 0, marker_pixels(64, 80)});
  bench.run_until([&] { return static_cast<bool>(bench.top->marker_valid); }, 5000);
  bench.expect("sys_reset.marker_waiting", bench.top->marker_valid, "no marker beat waiting when the reset came");

  bench.top->force_sys_reset = 1;
  bench.run(2);
  bench.result_enable = true;
  bench.marker_building = false;
  bench.marker_blocked = false;
  bench.run(3);
  bench.top->force_sys_reset = 0;
  bench.run_until([&] { return request != 0; }, 1000);
  bool taken = bench.run_until([&] { return bench.result_taken_cycles.size() > taken_before; }, 1000);
  if (bench.expect("sys_reset.first_cycle_result", taken != bench.corrupt("sys_reset.first_cycle_result"),
                   "result offered through the reset never taken") && taken) {
    uint64_t wait = bench.result_taken_cycles[taken_before] - release_cycle;
    std::printf("  result offered through a clk_sys reset taken %llu clocks after the release\n",
                static_cast<unsigned long long>(wait));
  }
  bench.run_until([&] { return bench.result_queue.empty(); }, 20000);
  DeviceMessage reply;
  bool got = bench.await_message(HOST_A, header.sequence, reply, 20000);
  bench.expect("sys_reset.first_cycle_request", got && reply.header.type == 0x82 && reply.word(1) == 0x4D520001,
               "read arriving in the first cycle after the reset not answered");
  const LinePacket* packet = bench.phy.packet(request);
  if (packet) {
    double edges = (static_cast<double>(packet->start_time) + 2000.0 - static_cast<double>(release_time)) /
                   static_cast<double>(bench.options.rx_period_ps);
    bench.expect("sys_reset.first_cycle_stimulus",
                 packet->start_time > release_time && packet->start_time - release_time < bench.options.rx_period_ps,
                 "first preamble byte sampled %.2f clk_rx cycles after the clk_sys reset ended", edges);
  }
  bench.drain_line();
  bench.check_result_frame(50, Endpoint{0, 0, 0});
  bench.expect("sys_reset.marker_dropped", bench.markers.empty(), "the marker packet held at the reset was delivered");
  bench.markers.clear();
  bench.results_cleared_by_reset = true;
  bench.phy.set_keep_link(false);
  bench.wait_link(200000);
  bench.drain_line();
}

std::vector<Test> tests() {
  return {
      {"startup and PHY management", startup},
      {"register reset values", reset_values},
      {"ARP", arp},
      {"register write and read back", register_readback},
      {"device identity", identity},
      {"read-only and write-only registers", read_only},
      {"status inputs and counters", status_inputs},
      {"unmapped addresses", unmapped},
      {"payload order and size", payload_order},
      {"malformed requests", malformed},
      {"host learned from the latest write", host_learning},
      {"packet counters", packet_counters},
      {"requests back to back", request_order},
      {"counter reads while counting", counter_reads},
      {"bad and foreign frames", bad_frames},
      {"marker lines", marker_lines},
      {"marker lines at line rate", marker_line_rate},
      {"marker port blocked", marker_blocked},
      {"result stream at line rate", result_stream},
      {"replies between results", results_with_replies},
      {"flash command routing", flash_routing},
      {"flash refused and busy", flash_refusals},
      {"clk_rx reset sweep", rx_reset_sweep},
      {"clk_rx reset and first cycle", rx_reset_first_cycle},
      {"soft resets", soft_resets},
      {"clk_sys reset in mid-traffic", sys_reset_traffic},
      {"SOFT_RESET of clk_sys", sys_soft_reset},
      {"clk_sys reset and first cycle", sys_reset_first_cycle},
  };
}

bool parse(int argc, char** argv, Options& options) {
  for (int i = 1; i < argc; i++) {
    std::string argument = argv[i];
    auto value = [&](const char* prefix) -> const char* {
      size_t length = std::strlen(prefix);
      return argument.compare(0, length, prefix) == 0 ? argv[i] + length : nullptr;
    };
    if (const char* text = value("--seed=")) {
      options.seed = std::strtoull(text, nullptr, 0);
    } else if (const char* text = value("--only=")) {
      options.only = text;
    } else if (const char* text = value("--corrupt=")) {
      options.corrupt.insert(text);
    } else if (const char* text = value("--fault=")) {
      options.faults.insert(text);
    } else if (const char* text = value("--rx-period=")) {
      options.rx_period_ps = std::strtoull(text, nullptr, 0);
    } else if (argument == "--verbose") {
      options.verbose = true;
    } else if (argument.compare(0, 1, "+") == 0) {
      // Verilator plusargs
    } else {
      std::printf("unknown option %s\n", argv[i]);
      return false;
    }
  }
  return true;
}

}  // namespace

int main(int argc, char** argv) {
  std::setvbuf(stdout, nullptr, _IOLBF, 0);
  Options options;
  if (!parse(argc, argv, options)) {
    std::printf("0 passed, 1 failed\n");
    return 2;
  }
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->randSeed(static_cast<int>(options.seed));
  Bench bench(options, context.get());
  std::printf("network bench, seed %llu, RXC period %llu ps against 8000 ps for clk_sys\n",
              static_cast<unsigned long long>(options.seed), static_cast<unsigned long long>(options.rx_period_ps));
  for (const std::string& name : options.corrupt) std::printf("corrupted expectation: %s\n", name.c_str());
  for (const std::string& name : options.faults) std::printf("planted stimulus fault: %s\n", name.c_str());

  bench.start();
  int ran = 0;
  for (const Test& test : tests()) {
    bool wanted = options.only.empty() || test.name.find(options.only) != std::string::npos ||
                  test.name == "startup and PHY management";
    if (!wanted) continue;
    bench.begin_test(test.name);
    test.body(bench);
    bench.end_test();
    ran++;
  }
  if (ran == 0) {
    std::printf("FAIL bench.ran: no test matched --only=%s\n", options.only.c_str());
    bench.failed++;
  }
  std::printf("%llu clk_sys cycles, %.1f ms simulated\n", static_cast<unsigned long long>(bench.cycle),
              bench.now / 1e9);
  std::printf("%d passed, %d failed\n", bench.passed, bench.failed);
  return bench.failed ? 1 : 0;
}

// Top-level testbench of mr_top: time loop, pins, host and frame helpers
#include "bench.h"

#include "Vtb_top.h"
#include <verilated.h>

#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <fstream>
#include <sstream>

using namespace ethernet;

namespace {

std::string vformat(const char* pattern, va_list arguments) {
  char text[2048];
  vsnprintf(text, sizeof text, pattern, arguments);
  return text;
}

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* pattern, ...) {
  va_list arguments;
  va_start(arguments, pattern);
  std::string text = vformat(pattern, arguments);
  va_end(arguments);
  return text;
}

}  // namespace

Bench::Bench(const Options& options_in, const std::string& name, const CameraTiming& camera_timing,
             const PhyConfig& phy_config)
    : options(options_in),
      test_name(name),
      context(new VerilatedContext),
      camera(camera_timing, 3100),
      phy(phy_config),
      flash(FlashConfig()) {
  uint64_t seed = options.seed;
  for (char c : name) seed = seed * 131 + static_cast<unsigned char>(c);
  context->randReset(2);
  // RTL assertions are counted as a failed check instead of ending the run
  context->fatalOnError(false);
  context->errorLimit(1000000);
  context->assertOn(false);
  context->randSeed(static_cast<int>(seed & 0x7FFFFFFF));
  top.reset(new Vtb_top(context.get(), "tb_top"));
  for (int channel = 0; channel < 2; channel++) {
    SdramConfig config;
    config.expected_mode = 0x0037;
    config.seed = seed * 2 + static_cast<uint64_t>(channel);
    sdram[channel].reset(new SdramModel(config));
  }
  cases_dir = options.cases_dir;
  wall_limit_s = options.test_limit_s;
  wall_start = std::chrono::steady_clock::now();
  top->reset_n = 0;
  top->clk_ref = 0;
  top->program_n = 1;
  next_ref_edge = options.ref_period_ps / 2;
  top->eval();
}

Bench::~Bench() { top->final(); }

// checks

bool Bench::check(const std::string& name, bool ok, const char* pattern, ...) {
  Tally& tally = tallies[name];
  if (ok) {
    tally.good++;
    return true;
  }
  va_list arguments;
  va_start(arguments, pattern);
  std::string text = vformat(pattern, arguments);
  va_end(arguments);
  if (tally.bad == 0) tally.first = text;
  tally.bad++;
  if (options.verbose) std::printf("    %s at %.3f us: %s\n", name.c_str(), now / 1e6, text.c_str());
  return false;
}

void Bench::note(const char* pattern, ...) {
  va_list arguments;
  va_start(arguments, pattern);
  notes.push_back(vformat(pattern, arguments));
  va_end(arguments);
  if (options.verbose) std::printf("    note: %s\n", notes.back().c_str());
}

// time

void Bench::at(uint64_t time, std::function<void()> action) {
  actions.push_back({time, std::move(action)});
  std::stable_sort(actions.begin(), actions.end(),
                   [](const TimedAction& a, const TimedAction& b) { return a.time < b.time; });
}

void Bench::step() {
  uint64_t next = next_ref_edge;
  next = std::min(next, camera.next_event());
  next = std::min(next, phy.next_event());
  next = std::min(next, flash.next_event());
  if (!actions.empty()) next = std::min(next, actions.front().time);
  bool design_event = false;
  if (top->eventsPending()) {
    uint64_t slot = top->nextTimeSlot();
    design_event = slot <= next;
    next = std::min(next, slot);
  }
  if (next < now) next = now;

  camera.advance(next);
  phy.advance(next);
  flash.advance(next);
  now = next;
  context->time(now);
  if ((++steps & 0xFFFF) == 0 && !aborted && wall_limit_s > 0 &&
      std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count() > wall_limit_s) {
    aborted = true;
    check("timeout.wall", false, "the test ran past %.0f s of wall-clock time at %.3f ms simulated", wall_limit_s,
          now / 1e9);
  }

  bool changed = design_event;
  auto apply = [&changed](auto& input, auto value) {
    if (input != value) {
      input = value;
      changed = true;
    }
  };
  if (now == next_ref_edge) {
    ref_level = !ref_level;
    uint64_t high = options.ref_period_ps / 2;
    next_ref_edge += ref_level ? high : options.ref_period_ps - high;
  }
  apply(top->clk_ref, static_cast<uint8_t>(ref_level));
  const CameraPins& camera_pins = camera.pins();
  apply(top->cam_pclk, static_cast<uint8_t>(camera_pins.pclk));
  apply(top->cam_d, static_cast<uint16_t>(camera_pins.data));
  apply(top->cam_fv, static_cast<uint8_t>(camera_pins.fv));
  apply(top->cam_lv, static_cast<uint8_t>(camera_pins.lv));
  const PhyPins& phy_pins = phy.pins();
  apply(top->rgmii_rxc, static_cast<uint8_t>(phy_pins.rxc && !rxc_stopped));
  apply(top->rgmii_rxd, static_cast<uint8_t>(phy_pins.rxd));
  apply(top->rgmii_rx_ctl, static_cast<uint8_t>(phy_pins.rx_ctl));
  apply(top->mdio, static_cast<uint8_t>(phy_pins.mdio));
  apply(top->flash_d, static_cast<uint8_t>(flash.lines()));

  while (!actions.empty() && actions.front().time <= now) {
    auto action = std::move(actions.front().action);
    actions.erase(actions.begin());
    action();
    changed = true;
  }
  apply(top->reset_n, static_cast<uint8_t>(reset_n));

  // A model event that moves no pin needs no evaluation.
  if (!changed) return;
  top->eval();
  observe();
  evaluations++;
}

void Bench::observe() {
  bool again = false;

  // clocks
  bool sys = top->clk_sys, eng = top->clk_eng, cam = top->cam_pclk, rx = top->rgmii_rxc;
  if (sys && !last_sys) {
    sys_cycles++;
    sys_rise_time = now;
    // A simulator starts every flop at a random value, where the device
    // starts them at their configured state. The models see the pins, and
    // RTL assertions are enabled, from the eighth clk_sys edge on, when the
    // reset has passed its local copies and the output registers.
    if (!settled && ++reset_edges >= 8) {
      settled = true;
      context->assertOn(true);
      power_up_messages = context->errorCount();
    }
    if (settled && top->rx_word) {
      rx_words++;
      if (top->rx_first) {
        rx_packets_read++;
        rx_first_time = now;
      }
      if (top->rx_last) {
        rx_packets_ended++;
        rx_last_time = now;
      }
      if (phy.packets_sent() == 0 && phy.line_idle()) rx_words_before_traffic++;
    }
  }
  if (eng && !last_eng) eng_cycles++;
  if (cam && !last_cam) cam_cycles++;
  if (rx && !last_rx) rx_cycles++;
  last_sys = sys;
  last_eng = eng;
  last_cam = cam;
  last_rx = rx;
  if (!lock_time && top->pll_locked) lock_time = now;

  // domain resets
  std::array<bool, 4> resets = {static_cast<bool>(top->rst_sys), static_cast<bool>(top->rst_eng),
                                static_cast<bool>(top->rst_cam), static_cast<bool>(top->rst_rx)};
  for (int domain = 0; domain < 4; domain++) {
    if (resets[domain] == last_reset[domain] && !first_observe) continue;
    if (resets[domain]) {
      reset_rises[domain]++;
      // a clk_sys reset sends both parts through their power-up again
      if (domain == 0 && !first_observe)
        for (auto& part : sdram)
          if (part->initialised() || part->statistics().initialisations) part->expect_reinit();
    } else if (!first_observe) {
      reset_falls[domain]++;
      reset_fall_time[domain] = now;
      if (on_reset_release) on_reset_release(domain);
    }
    last_reset[domain] = resets[domain];
  }

  // SDRAM parts, each on the rising edge of its own clock pin
  bool sdram_clock[2] = {static_cast<bool>(top->sdram_a_clk), static_cast<bool>(top->sdram_b_clk)};
  for (int channel = 0; channel < 2; channel++) {
    // The new DQ value is evaluated with the next time slot, which comes
    // before the clk_sys edge that samples it.
    if (sdram_clock[channel] && !last_sdram_clk[channel] && settled) sdram_edge(channel);
    last_sdram_clk[channel] = sdram_clock[channel];
  }

  // PHY and host
  PhyDevicePins device_pins;
  device_pins.txc = top->rgmii_txc;
  device_pins.txd = top->rgmii_txd;
  device_pins.tx_ctl = top->rgmii_tx_ctl;
  device_pins.mdc = top->mdc;
  device_pins.mdio_out = top->mdio__out;
  device_pins.mdio_oe = top->mdio__en;
  device_pins.phy_rst_n = top->phy_rst_n;
  bool first_pins = settled && !pins_seen;
  if (first_pins || (settled && (device_pins.txc != last_phy_pins.txc || device_pins.txd != last_phy_pins.txd ||
      device_pins.tx_ctl != last_phy_pins.tx_ctl || device_pins.mdc != last_phy_pins.mdc ||
      device_pins.mdio_out != last_phy_pins.mdio_out || device_pins.mdio_oe != last_phy_pins.mdio_oe ||
      device_pins.phy_rst_n != last_phy_pins.phy_rst_n))) {
    phy.observe(now, device_pins);
    last_phy_pins = device_pins;
    if (phy.pins().mdio != static_cast<bool>(top->mdio)) {
      top->mdio = phy.pins().mdio;
      again = true;
    }
  }

  // flash
  FlashPins flash_pins;
  flash_pins.cs_n = top->flash_cs_n;
  flash_pins.sck = top->flash_sck;
  flash_pins.d_out = top->flash_d__out;
  flash_pins.d_oe = top->flash_d__en;
  if (first_pins || (settled && (flash_pins.cs_n != last_flash_pins.cs_n || flash_pins.sck != last_flash_pins.sck ||
                                 flash_pins.d_out != last_flash_pins.d_out || flash_pins.d_oe != last_flash_pins.d_oe))) {
    flash.observe(now, flash_pins);
    last_flash_pins = flash_pins;
    if (flash.lines() != top->flash_d) {
      top->flash_d = flash.lines();
      again = true;
    }
  }

  // PROGRAM_N is pulled up on the board and may only be driven low
  bool program_enable = top->program_n__en, program_out = top->program_n__out;
  if (settled && program_enable && !program_out && !program_low_time) program_low_time = now;
  if (settled && program_enable && program_out) program_driven_high++;
  bool program_level = program_enable ? program_out : true;
  if (program_level != static_cast<bool>(top->program_n)) {
    top->program_n = program_level;
    again = true;
  }

  first_observe = false;
  if (settled) pins_seen = true;
  if (again) top->eval();
}

void Bench::sdram_edge(int channel) {
  SdramPins pins;
  uint32_t enable, out;
  if (channel == 0) {
    pins.a = top->sdram_a_a;
    pins.ba = top->sdram_a_ba;
    pins.cs_n = top->sdram_a_cs_n;
    pins.ras_n = top->sdram_a_ras_n;
    pins.cas_n = top->sdram_a_cas_n;
    pins.we_n = top->sdram_a_we_n;
    pins.cke = top->sdram_a_cke;
    pins.dqm = top->sdram_a_dqm;
    enable = top->sdram_a_dq__en;
    out = top->sdram_a_dq__out;
  } else {
    pins.a = top->sdram_b_a;
    pins.ba = top->sdram_b_ba;
    pins.cs_n = top->sdram_b_cs_n;
    pins.ras_n = top->sdram_b_ras_n;
    pins.cas_n = top->sdram_b_cas_n;
    pins.we_n = top->sdram_b_we_n;
    pins.cke = top->sdram_b_cke;
    pins.dqm = top->sdram_b_dqm;
    enable = top->sdram_b_dq__en;
    out = top->sdram_b_dq__out;
  }
  if (enable != 0 && enable != 0xFFFFFFFFu) dq_partial[channel]++;
  pins.dq_oe = enable != 0;
  pins.dq_out = out;
  if (sys_rise_time) {
    uint64_t phase = now - sys_rise_time;
    if (phase < sdram_phase_min[channel] && options.verbose)
      std::printf("    sdram %c clock pin %.3f ns after clk_sys at %.3f us, clock %llu\n", channel ? 'B' : 'A',
                  phase / 1e3, now / 1e6, static_cast<unsigned long long>(sdram_clocks[channel]));
    sdram_phase_min[channel] = std::min(sdram_phase_min[channel], phase);
    sdram_phase_max[channel] = std::max(sdram_phase_max[channel], phase);
  }
  uint32_t seen = sdram[channel]->step(pins);
  uint32_t bus = (out & enable) | (seen & ~enable);
  if (channel == 0)
    top->sdram_a_dq = bus;
  else
    top->sdram_b_dq = bus;
  sdram_clocks[channel]++;
}

void Bench::run_for(uint64_t ps) {
  uint64_t end = now + ps;
  while (now < end && !aborted) {
    if (!top->eventsPending() || top->nextTimeSlot() > end) {
      // make sure the loop stops exactly at the end
      bool have_action = false;
      for (const TimedAction& action : actions)
        if (action.time == end) have_action = true;
      if (!have_action) at(end, [] {});
    }
    step();
  }
}

bool Bench::run_until(const std::function<bool()>& condition, uint64_t limit_ps, const std::string& what) {
  uint64_t end = now + limit_ps;
  while (!condition()) {
    if (aborted) return false;
    if (now >= end) {
      check("timeout." + what, false, "not reached within %.1f us", limit_ps / 1e6);
      return false;
    }
    step();
  }
  return true;
}

uint64_t Bench::words_read() const { return sdram[0]->statistics().read_beats + sdram[1]->statistics().read_beats; }

uint64_t Bench::words_written() const {
  return sdram[0]->statistics().write_beats + sdram[1]->statistics().write_beats;
}

uint64_t Bench::refreshes() const { return sdram[0]->statistics().refreshes + sdram[1]->statistics().refreshes; }

// boot

void Bench::power_on(uint64_t hold_ps) {
  reset_n = false;
  run_for(hold_ps);
  reset_n = true;
}

bool Bench::wait_sdram_ready(uint64_t limit_ps) {
  return run_until([&] { return sdram[0]->initialised() && sdram[1]->initialised(); }, limit_ps, "sdram_init");
}

bool Bench::wait_link(uint64_t limit_ps) { return run_until([&] { return phy.link_up(); }, limit_ps, "link_up"); }

bool Bench::boot(bool network) {
  // The PHY keeps its link whatever PHY_RST_N and MDIO do, so tests need not
  // wait out the PHY reset and settling time of the management unit.
  // net.link runs the real start.
  if (network && !real_link_start) phy.set_keep_link(true);
  power_on();
  if (!run_until([&] { return top->pll_locked && !top->rst_sys; }, 20 * US, "pll_lock")) return false;
  if (!wait_sdram_ready()) return false;
  if (network && !wait_link()) return false;
  return true;
}

// host requests

uint16_t Bench::send_message(uint8_t type, const std::vector<uint8_t>& body, const LineOptions& line, uint16_t frame,
                             uint16_t line_number, uint16_t x) {
  MessageHeader header;
  header.type = type;
  header.frame = frame;
  header.line = line_number;
  header.x = x;
  header.sequence = next_sequence++;
  last_packet_id = phy.send(build_udp(host, device, build_message(header, body)), line);
  return header.sequence;
}

bool Bench::wait_reply(uint16_t sequence, DeviceMessage& reply, uint64_t limit_ps) {
  if (!limit_ps) limit_ps = reply_limit_ps;
  if (corrupt("reply_sequence")) sequence += 1000;
  uint64_t end = now + limit_ps;
  for (;;) {
    for (auto it = phy.messages.begin(); it != phy.messages.end(); ++it) {
      if (it->header.sequence != sequence) continue;
      reply = *it;
      phy.messages.erase(it);
      check("host.reply_address",
            reply.destination_ip == host.ip && reply.destination_port == host.port &&
                reply.destination_mac == host.mac && reply.source_ip == device.ip &&
                reply.source_port == device.port + (corrupt("reply_port") ? 1 : 0),
            "reply to sequence %u went from %s:%u to %s:%u", sequence, ip_text(reply.source_ip).c_str(),
            reply.source_port, ip_text(reply.destination_ip).c_str(), reply.destination_port);
      return true;
    }
    if (aborted) return false;
    if (now >= end) {
      check("host.reply", false, "no reply to sequence %u within %.1f us", sequence, limit_ps / 1e6);
      return false;
    }
    step();
  }
}

bool Bench::write_registers(const std::vector<std::pair<uint32_t, uint32_t>>& writes, uint32_t* status,
                            uint64_t limit_ps) {
  uint8_t type = corrupt("write_type") ? message_type::REGISTER_READ : message_type::REGISTER_WRITE;
  uint16_t sequence = send_message(type, register_write_body(writes));
  DeviceMessage reply;
  if (!wait_reply(sequence, reply, limit_ps)) return false;
  // the status is in the payload and in the header flags
  uint32_t value = reply.word(0) ? reply.word(0) : reply.header.flags;
  if (status) *status = value;
  if (reply.header.type == 0x81) return true;
  if (reply.header.type == message_type::ERROR) return true;
  check("host.reply_type", false, "register write answered with type 0x%02X", reply.header.type);
  return false;
}

bool Bench::read_registers(const std::vector<uint32_t>& addresses, std::vector<uint32_t>& values, uint32_t* error,
                           uint64_t limit_ps) {
  std::vector<uint32_t> asked = addresses;
  if (corrupt("read_length")) asked.push_back(reg::ID);
  uint16_t sequence = send_message(message_type::REGISTER_READ, register_read_body(asked));
  DeviceMessage reply;
  values.clear();
  if (!wait_reply(sequence, reply, limit_ps)) return false;
  if (error) *error = 0;
  if (reply.header.type == message_type::ERROR) {
    if (error) *error = reply.word(0);
    return true;
  }
  if (!check("host.reply_type", reply.header.type == 0x82, "register read answered with type 0x%02X",
             reply.header.type))
    return false;
  if (!check("host.read_length", reply.payload.size() == 8 * addresses.size(),
             "read of %zu registers answered with %zu bytes", addresses.size(), reply.payload.size()))
    return false;
  // A read that meets an unmapped address is answered in full, with the
  // error code in the header flags.
  if (error) *error = reply.header.flags;
  for (size_t i = 0; i < addresses.size(); i++) {
    check("host.read_address", reply.word(2 * i) == addresses[i] + (corrupt("read_address") ? 4 : 0),
          "reply names 0x%03X for 0x%03X",
          reply.word(2 * i), addresses[i]);
    values.push_back(reply.word(2 * i + 1));
  }
  return true;
}

bool Bench::read_register(uint32_t address, uint32_t& value) {
  std::vector<uint32_t> values;
  uint32_t error = 0;
  if (corrupt("read_unmapped")) address = 0x300;
  if (!read_registers({address}, values, &error) || error || values.size() != 1) {
    check("host.read", false, "read of 0x%03X failed (error %u)", address, error);
    return false;
  }
  value = values[0];
  return true;
}

// frames

namespace {

MarkerMode marker_mode_of(const std::string& text, bool& ok) {
  ok = true;
  if (text == "subtract") return MarkerMode::subtract;
  if (text == "border") return MarkerMode::border;
  if (text == "host") return MarkerMode::host;
  ok = false;
  return MarkerMode::subtract;
}

std::vector<std::string> split(const std::string& line, char separator) {
  std::vector<std::string> fields;
  std::stringstream stream(line);
  std::string field;
  while (std::getline(stream, field, separator)) fields.push_back(field);
  return fields;
}

}  // namespace

FrameCase* Bench::load_case(const std::string& name) {
  auto found = cases.find(name);
  if (found != cases.end()) return found->second.get();
  std::string manifest = cases_dir + "/cases.tsv";
  std::ifstream file(manifest);
  if (!check("case.manifest", static_cast<bool>(file), "cannot read %s", manifest.c_str())) return nullptr;
  std::string line;
  while (std::getline(file, line)) {
    if (line.empty() || line[0] == '#') continue;
    std::vector<std::string> fields = split(line, '\t');
    if (fields.size() < 8 || fields[0] != name) continue;
    auto frame_case = std::make_unique<FrameCase>();
    frame_case->name = name;
    std::string error;
    bool loaded = GrayImage::load_pgm(cases_dir + "/" + fields[1], frame_case->mask, &error);
    if (!check("case.file", loaded, "case %s: %s", name.c_str(), error.c_str())) return nullptr;
    bool ok;
    frame_case->marker_mode = marker_mode_of(fields[2], ok);
    if (!check("case.manifest", ok, "case %s: marker mode '%s'", name.c_str(), fields[2].c_str())) return nullptr;
    frame_case->offset = std::atoi(fields[3].c_str());
    if (fields[4] != "-") {
      loaded = GrayImage::load_pgm(cases_dir + "/" + fields[4], frame_case->host_marker, &error);
      if (!check("case.file", loaded, "case %s: %s", name.c_str(), error.c_str())) return nullptr;
    }
    if (frame_case->marker_mode == MarkerMode::host &&
        !check("case.manifest",
               frame_case->host_marker.width == frame_case->mask.width &&
                   frame_case->host_marker.height == frame_case->mask.height,
               "case %s: host marker of another size", name.c_str()))
      return nullptr;
    frame_case->residue = fields[5] == "residue";
    if (!check("case.manifest", fields[5] == "residue" || fields[5] == "reconstruction", "case %s: output '%s'",
               name.c_str(), fields[5].c_str()))
      return nullptr;
    FrameCase* pointer = frame_case.get();
    cases[name] = std::move(frame_case);
    return pointer;
  }
  check("case.manifest", false, "no case %s in %s", name.c_str(), manifest.c_str());
  return nullptr;
}

FrameCase* Bench::make_case(const std::string& name, const GrayImage& mask, MarkerMode mode, int offset, bool residue,
                            const GrayImage* host_marker) {
  auto frame_case = std::make_unique<FrameCase>();
  frame_case->name = name;
  frame_case->mask = mask;
  frame_case->marker_mode = mode;
  frame_case->offset = offset;
  frame_case->residue = residue;
  if (host_marker) frame_case->host_marker = *host_marker;
  FrameCase* pointer = frame_case.get();
  cases[name] = std::move(frame_case);
  return pointer;
}

std::shared_ptr<Expected> Bench::expect_of(FrameCase* frame_case) {
  auto found = expected_cache.find(frame_case->name);
  if (found != expected_cache.end()) return found->second;
  // the camera line period, which the tile-level mode uses for first visits
  double line_us = (frame_case->mask.width / 2 + 16) * options.camera_period_ps / 1e6;
  auto expected = reference_frame(*frame_case, line_us);
  check("reference.self", !expected->model_disagrees, "tile-level and whole-frame model differ on %s",
        frame_case->name.c_str());
  expected_cache[frame_case->name] = expected;
  return expected;
}

bool Bench::configure(const FrameCase& frame_case, bool capture) {
  uint32_t status = 1;
  bool ok = write_registers({{reg::FRAME_WIDTH, static_cast<uint32_t>(frame_case.mask.width)},
                             {reg::FRAME_HEIGHT, static_cast<uint32_t>(frame_case.mask.height)},
                             {reg::MARKER_MODE, static_cast<uint32_t>(frame_case.marker_mode)},
                             {reg::MARKER_OFFSET, static_cast<uint32_t>(frame_case.offset)},
                             {reg::OUTPUT_MODE, frame_case.residue ? 1u : 0u},
                             {corrupt("configure") ? 0x304u : reg::CONTROL, capture ? 1u : 0u}},
                            &status);
  return check("host.configure", ok && status == 0, "configuration write for %s: status %u",
               frame_case.name.c_str(), status);
}

// Marker lines go out as fast as the link takes them, one packet per line
// up to 1024 pixels and two above, sequence numbers from 0 for the tag.
void Bench::send_host_marker(FrameRun& run, int first_line, int end_line) {
  const FrameCase& frame_case = *run.frame_case;
  const GrayImage& marker = frame_case.host_marker;
  if (end_line < 0 || end_line > marker.height) end_line = marker.height;
  int per_line = (marker.width + 1023) / 1024;
  uint16_t sequence = static_cast<uint16_t>(first_line * per_line);
  int packet = first_line * per_line;
  for (int y = first_line; y < end_line; y++) {
    for (int x = 0; x < marker.width; x += 1024) {
      int length = std::min(1024, marker.width - x);
      std::vector<uint8_t> body(marker.pixels.begin() + y * marker.width + x,
                                marker.pixels.begin() + y * marker.width + x + length);
      MessageHeader header;
      header.type = message_type::MARKER_LINE;
      header.frame = run.number;
      header.sequence = sequence++;
      header.line = static_cast<uint16_t>(y);
      header.x = static_cast<uint16_t>(x);
      if (corrupt("marker_pixel") && y == marker.height / 2 && x == 0) std::fill(body.begin(), body.end(), 0xFF);
      LineOptions line;
      line.drop = packet == run.marker_drop_packet;
      std::vector<uint8_t> frame = build_udp(host, device, build_message(header, body));
      phy.send(frame, line);
      if (packet == run.marker_repeat_packet) phy.send(frame);
      packet++;
    }
  }
}

bool Bench::start_frame(FrameRun& run, bool configure_first) {
  if (!queue_frame(run, configure_first)) return false;
  if (!run_until([&] { return camera.sent.size() > run.camera_index; }, 2 * MS, "frame_start")) return false;
  run.started = true;
  claimed_frames.insert(run.number);
  return true;
}

bool Bench::queue_frame(FrameRun& run, bool configure_first) {
  FrameCase& frame_case = *run.frame_case;
  if (!run.expected) run.expected = expect_of(&frame_case);
  if (configure_first && !configure(frame_case)) return false;
  uint32_t next = 0;
  if (!read_register(reg::NEXT_FRAME, next)) return false;
  uint32_t number_expected = expected_frame_number + (corrupt("frame_number") ? 1u : 0u);
  check("frame.number", next == number_expected, "NEXT_FRAME %u, %u expected", next, number_expected);
  run.number = static_cast<uint16_t>(next);
  expected_frame_number = static_cast<uint16_t>(next + 1);

  if (frame_case.marker_mode == MarkerMode::host && !run.marker_late) send_host_marker(run);
  // the camera holds no other frame that has not started
  run.camera_index = camera.sent.size();
  camera.queue_frame(frame_case.mask, run.faults);
  return true;
}

void Bench::collect_frames() {
  while (!phy.completed_frames.empty()) {
    ResultFrame frame = phy.completed_frames.front();
    phy.completed_frames.pop_front();
    if (corrupt("lose_status") && !status_lost) {
      status_lost = true;
      continue;
    }
    if (corrupt("duplicate_status") && !received.count(frame.number)) phy.completed_frames.push_back(frame);
    if (!check("frame.duplicate", received.count(frame.number) == 0, "status of frame %u received twice",
               frame.number))
      continue;
    received[frame.number] = frame;
  }
}

uint64_t Bench::last_pixel_time(const FrameRun& run) const {
  if (run.camera_index >= camera.sent.size()) return 0;
  const SentFrame& sent = camera.sent[run.camera_index];
  if (!sent.end_time) return 0;
  int back_clocks = run.faults.back >= 0 ? run.faults.back : CameraTiming().frame_back;
  uint64_t back = static_cast<uint64_t>((back_clocks + 1) * options.camera_period_ps);
  return sent.end_time > back ? sent.end_time - back : sent.end_time;
}

int Bench::context_of(uint16_t frame) const {
  for (int c = 0; c < 4; c++)
    if (((top->context_busy >> c) & 1) && static_cast<uint16_t>(top->context_frames >> (16 * c)) == frame) return c;
  return -1;
}

int Bench::jobs_of(uint16_t frame) const {
  int c = context_of(frame);
  return c < 0 ? -1 : static_cast<int>((top->context_jobs >> (4 * c)) & 15);
}

bool Bench::finish_frames(std::vector<FrameRun>& runs, uint64_t limit_ps) {
  auto all_in = [&] {
    collect_frames();
    for (const FrameRun& run : runs)
      if (run.started && !run.no_status && !received.count(run.number)) return false;
    return true;
  };
  bool ok = run_until(all_in, limit_ps, "frame_status");
  if (!ok && !aborted) {
    std::vector<uint32_t> values;
    if (read_registers({reg::NEXT_FRAME, reg::FRAMES_STARTED, reg::FRAMES_SENT, reg::FRAMES_FLAGGED,
                        reg::FRAMES_DROPPED, reg::STATUS},
                       values) &&
        values.size() == 6)
      note("after the wait: NEXT_FRAME %u, started %u, sent %u, flagged %u, dropped %u, STATUS 0x%X", values[0],
           values[1], values[2], values[3], values[4], values[5]);
  }
  for (FrameRun& run : runs) {
    if (!run.started) continue;
    auto found = received.find(run.number);
    check_frame(run, found == received.end() ? nullptr : &found->second);
  }
  return ok;
}

bool Bench::run_frames(std::vector<FrameRun>& runs, uint64_t limit_ps) {
  for (size_t i = 0; i < runs.size(); i++) {
    auto waiting = [&] {
      collect_frames();
      int count = 0;
      for (size_t j = 0; j < i; j++)
        if (runs[j].started && !runs[j].no_status && !received.count(runs[j].number)) count++;
      return count;
    };
    if (in_flight > 0 && !run_until([&] { return waiting() < in_flight; }, limit_ps, "frame_status")) break;
    if (!start_frame(runs[i])) return false;
  }
  return finish_frames(runs, limit_ps);
}

void Bench::check_frame(FrameRun& run, const ResultFrame* result) {
  const FrameCase& frame_case = *run.frame_case;
  const char* name = frame_case.name.c_str();
  if (run.no_status) {
    if (corrupt("ghost_status")) result = &run.frame_case->ghost;
    check("frame.lost_silently", result == nullptr, "frame %u (%s) sent a status with flags 0x%X after a reset",
          run.number, name, result ? result->status[0] : 0);
    return;
  }
  if (!check("frame.status", result != nullptr, "no status for frame %u (%s)", run.number, name)) return;
  std::array<uint32_t, 12> w = result->status;
  if (options.verbose)
    std::printf("    frame %u (%s): flags 0x%X, processing %u us, latency %u us, last pixel %.3f us, %zu packets, "
                "first %.3f us, last %.3f us\n",
                run.number, name, w[0], w[10], w[11], last_pixel_time(run) / 1e6, result->packets.size(),
                result->packets.empty() ? 0.0 : result->packets.begin()->second.start_time / 1e6,
                result->last_packet_time / 1e6);
  if (corrupt("status_flags") && !run.flags_required) w[0] |= 2;
  if (corrupt("status_geometry")) w[1]++;
  if (corrupt("status_modes")) w[4] ^= 1;
  if (corrupt("status_tiles")) w[6]++;
  if (corrupt("status_visits")) w[7] += 2;
  if (corrupt("status_counts")) w[9]++;
  if (corrupt("status_latency")) w[11] += 1000;
  if (corrupt("status_time")) w[10] = w[11] + 1;
  size_t packets = result->packets.size() + (corrupt("flagged_lines") ? 1 : 0);
  uint32_t flags = w[0] & ~flag::OVERDUE;

  if (run.flags_required) {
    check("status.flags", (flags & run.flags_required) == run.flags_required &&
                              (flags & ~(run.flags_required | run.flags_allowed)) == 0,
          "frame %u (%s) flags 0x%X, 0x%X required, 0x%X allowed", run.number, name, w[0], run.flags_required,
          run.flags_allowed);
    check("frame.flagged_alone", packets == 0, "flagged frame %u sent %zu result packets", run.number, packets);
    return;
  }
  if (run.may_be_abandoned && flags == flag::ABANDONED) {
    note("frame %u (%s) was abandoned by the reset as well", run.number, name);
    return;
  }
  if (run.may_be_dropped && flags == flag::DROPPED) {
    check("frame.flagged_alone", result->packets.empty(), "dropped frame %u sent %zu result packets", run.number,
          result->packets.size());
    dropped_frames++;
    return;
  }

  int width = frame_case.mask.width, height = frame_case.mask.height;
  bool clean = check("status.flags", flags == 0, "frame %u (%s) flags 0x%X", run.number, name, w[0]);
  if (run.overdue)
    check("status.overdue", (w[0] & flag::OVERDUE) != 0, "frame %u (%s) flags 0x%X, not overdue", run.number, name,
          w[0]);
  if (run.timely)
    check("status.timely", (w[0] & flag::OVERDUE) == 0, "frame %u (%s) flags 0x%X, overdue", run.number, name, w[0]);
  check("status.geometry", w[1] == static_cast<uint32_t>(width) && w[2] == static_cast<uint32_t>(height),
        "frame %u status gives %u x %u, %d x %d sent", run.number, w[1], w[2], width, height);
  check("status.modes",
        w[3] == static_cast<uint32_t>(frame_case.marker_mode) && w[4] == (frame_case.residue ? 1u : 0u),
        "frame %u status gives marker mode %u output mode %u", run.number, w[3], w[4]);

  // pixels
  std::vector<uint8_t> expected = run.expected->pixels;
  if (corrupt("expected_pixel") && !expected.empty()) expected[expected.size() / 3] ^= 1;
  size_t mismatches = 0;
  std::string first = compare_pixels(result->pixels, expected, width, height, &mismatches);
  check("frame.pixels", mismatches == 0, "frame %u (%s): %zu pixels differ, %s", run.number, name, mismatches,
        first.c_str());
  // a frame sent as its status alone has no counts or times to check
  if (!clean && result->packets.empty()) return;

  // counts
  const Expected& model = *run.expected;
  uint32_t tiles = static_cast<uint32_t>(((width + 127) / 128) * ((height + 63) / 64));
  uint32_t passes = w[5], visits = w[7], revisited = w[8], overflows = w[9];
  if (corrupt("status_passes")) passes++;
  check("status.tiles", w[6] == tiles && static_cast<int>(tiles) == model.tiles, "frame %u: %u tiles, %u expected",
        run.number, w[6], tiles);
  check("status.visits", visits == w[6] + revisited, "frame %u: %u visits, %u tiles and %u revisits", run.number,
        visits, w[6], revisited);
  if (overflows == 0)
    check("status.passes", passes == 2 * visits, "frame %u: %u passes for %u visits without overflow", run.number,
          passes, visits);
  else
    check("status.passes", passes > 2 * visits, "frame %u: %u passes for %u visits with %u overflows", run.number,
          passes, visits, overflows);
  bool exact = model.counts[0][0] == 0 || run.counts_exact;
  if (exact) {
    // With no revisit in wavefront order every first visit sees the same halo in any legal schedule.
    check("status.model_counts",
          revisited == model.counts[0][0] && passes == model.counts[0][1] && overflows == model.counts[0][2],
          "frame %u (%s): revisits %u passes %u overflows %u, tile-level mode %lu %lu %lu", run.number, name,
          revisited, passes, overflows, model.counts[0][0], model.counts[0][1], model.counts[0][2]);
  } else if (model.rated) {
    uint32_t counted = corrupt("status_rated") ? tiles : revisited;
    check("status.rated", counted * 4 <= tiles, "frame %u (%s): %u revisits of %u tiles, the model rates it",
          run.number, name, counted, tiles);
  }

  // times
  uint64_t last_pixel = last_pixel_time(run);
  if (check("status.time", last_pixel && result->last_packet_time > last_pixel,
            "frame %u: last pixel at %.3f us, last packet at %.3f us", run.number, last_pixel / 1e6,
            result->last_packet_time / 1e6)) {
    double measured_us = (result->last_packet_time - last_pixel) / 1e6;
    check("status.time", w[10] <= w[11], "frame %u: processing %u us after a latency of %u us", run.number, w[10],
          w[11]);
    check("status.latency", w[11] <= measured_us + 2 && w[11] + 50 >= measured_us,
          "frame %u: status latency %u us, host saw the last packet %.1f us after the last pixel", run.number, w[11],
          measured_us);
    if (run.latency_limit_ps) {
      uint64_t limit = corrupt("latency_limit") ? run.latency_limit_ps / 4 : run.latency_limit_ps;
      check("frame.latency", result->last_packet_time - last_pixel <= limit,
            "frame %u (%s): last result packet %.1f us after the last pixel, limit %.1f us", run.number, name,
            measured_us, limit / 1e6);
    }
  }
}

// end of a test

void Bench::end_checks() {
  // planted faults of the self-check, each a bad input to one check below
  if (corrupt("phantom_reply")) phy.messages.push_back(DeviceMessage());
  if (corrupt("phantom_frame")) {
    ResultFrame frame;
    frame.number = 999;
    phy.completed_frames.push_back(frame);
  }
  if (corrupt("phantom_open")) phy.open_frames[998].packets[0] = DeviceMessage();
  if (corrupt("phantom_violation")) flash.violations.push_back(FlashOperation());

  check("rtl.assertions", context->errorCount() == power_up_messages,
        "%d assertion or $error messages from the RTL (above)", context->errorCount() - power_up_messages);
  if (power_up_messages)
    note("%d RTL assertion messages before the power-up reset reached every unit (not counted)", power_up_messages);
  for (int channel = 0; channel < 2; channel++) {
    SdramModel& part = *sdram[channel];
    part.finish();
    std::string kinds;
    for (const auto& entry : part.error_counts()) kinds += format(" %s x%llu", entry.first.c_str(),
                                                                  static_cast<unsigned long long>(entry.second));
    std::string first = part.errors().empty() ? "" : part.errors().front().text;
    if (options.verbose)
      for (size_t i = 0; i < part.errors().size() && i < 8; i++)
        std::printf("    sdram %c clock %llu: %s: %s\n", channel ? 'B' : 'A',
                    static_cast<unsigned long long>(part.errors()[i].cycle), part.errors()[i].kind.c_str(),
                    part.errors()[i].text.c_str());
    check(channel ? "sdram.b_clean" : "sdram.a_clean", part.error_total() <= sdram_errors_allowed[channel],
          "part model reported%s (%s)", kinds.c_str(), first.c_str());
    check("sdram.dq_drive", dq_partial[channel] == 0, "channel %c: DQ driven on some lanes only in %llu clocks",
          channel ? 'B' : 'A', static_cast<unsigned long long>(dq_partial[channel]));
  }
  std::string phy_kinds, phy_first;
  for (const auto& entry : phy.error_counts()) {
    if (phy_errors_allowed.count(entry.first)) continue;
    phy_kinds += format(" %s x%llu", entry.first.c_str(), static_cast<unsigned long long>(entry.second));
    for (const auto& error : phy.errors())
      if (error.kind == entry.first && phy_first.empty()) phy_first = error.text;
  }
  check("phy.clean", phy_kinds.empty(), "PHY/host model reported%s (%s)", phy_kinds.c_str(), phy_first.c_str());
  std::string flash_kinds;
  for (const auto& entry : flash.error_counts()) flash_kinds += " " + entry.first;
  check("flash.clean", flash.error_total() == 0, "flash model reported%s", flash_kinds.c_str());
  check("flash.protected", flash.violations.empty(), "%zu erase or program operations in the protected range",
        flash.violations.size());
  check("pins.program_n", allow_reconfigure || program_low_time == 0, "PROGRAM_N driven low at %.3f us",
        program_low_time / 1e6);
  check("pins.program_n_high", program_driven_high == 0, "PROGRAM_N driven high in %llu evaluations",
        static_cast<unsigned long long>(program_driven_high));

  std::string leftover;
  for (const DeviceMessage& message : phy.messages)
    leftover += format(" type 0x%02X seq %u;", message.header.type, message.header.sequence);
  check("host.unexpected", phy.messages.empty(), "%zu messages nobody asked for:%s", phy.messages.size(),
        leftover.c_str());
  collect_frames();
  std::string stray;
  for (const auto& entry : received)
    if (!claimed_frames.count(entry.first)) stray += format(" %u", entry.first);
  check("frame.unexpected", stray.empty(), "status of frames nobody started:%s", stray.c_str());
  std::string open;
  for (const auto& entry : phy.open_frames)
    if (!entry.second.packets.empty()) open += format(" %u", entry.first);
  check("frame.unclosed", open.empty(), "result packets without a status for frames%s", open.c_str());

}


void Bench::finish(int& passed, int& failed, bool simulated) {
  if (simulated) end_checks();
  int test_passed = 0, test_failed = 0;
  for (const auto& entry : tallies) {
    if (entry.second.bad) {
      std::printf("FAIL %s.%s: %s (%d of %d)\n", test_name.c_str(), entry.first.c_str(), entry.second.first.c_str(),
                  entry.second.bad, entry.second.bad + entry.second.good);
      test_failed++;
    } else {
      if (options.verbose) std::printf("PASS %s.%s (%d)\n", test_name.c_str(), entry.first.c_str(), entry.second.good);
      test_passed++;
    }
  }
  for (const std::string& text : notes) std::printf("  %s: %s\n", test_name.c_str(), text.c_str());
  std::printf("%s %s: %d checks, %d failed, %.3f ms simulated, %llu clk_sys cycles\n", test_failed ? "FAIL" : "PASS",
              test_name.c_str(), test_passed + test_failed, test_failed, now / 1e9,
              static_cast<unsigned long long>(sys_cycles));
  std::fflush(stdout);
  passed += test_passed;
  failed += test_failed;
}

void Bench::merge_into(Bench& into, const std::string& label) {
  end_checks();
  for (const auto& entry : tallies) {
    Tally& tally = into.tallies[entry.first];
    if (entry.second.bad && !tally.bad) tally.first = label + ": " + entry.second.first;
    tally.good += entry.second.good;
    tally.bad += entry.second.bad;
  }
  for (const std::string& text : notes) into.notes.push_back(label + ": " + text);
  if (aborted) into.aborted = true;
}

// wired units

#include "wired_units.inc"

bool unit_wired(const std::string& module) {
  for (const char* name : WIRED_UNITS)
    if (module == name) return true;
  return false;
}

std::string units_missing(const std::vector<std::string>& modules) {
  std::string missing;
  for (const std::string& module : modules)
    if (!unit_wired(module)) missing += (missing.empty() ? "" : ", ") + module;
  return missing;
}

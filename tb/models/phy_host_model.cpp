// RGMII PHY at 1000 Mb/s with a host behind it, and the PHY's MDIO slave
#include "phy_host_model.h"

#include <algorithm>
#include <cstdarg>
#include <cstdio>

namespace {

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* pattern, ...) {
  char text[512];
  va_list arguments;
  va_start(arguments, pattern);
  vsnprintf(text, sizeof text, pattern, arguments);
  va_end(arguments);
  return text;
}

constexpr uint64_t NEVER = UINT64_MAX;

}  // namespace

// byte helpers

namespace ethernet {

uint32_t crc32(const uint8_t* data, size_t length) {
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < length; i++) {
    crc ^= data[i];
    for (int bit = 0; bit < 8; bit++) crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1u)));
  }
  return ~crc;
}

uint16_t internet_checksum(const uint8_t* data, size_t length) {
  uint32_t sum = 0;
  for (size_t i = 0; i + 1 < length; i += 2) sum += static_cast<uint32_t>(data[i] << 8 | data[i + 1]);
  if (length & 1) sum += static_cast<uint32_t>(data[length - 1] << 8);
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  return static_cast<uint16_t>(~sum);
}

void put16(std::vector<uint8_t>& bytes, uint16_t value) {
  bytes.push_back(static_cast<uint8_t>(value >> 8));
  bytes.push_back(static_cast<uint8_t>(value));
}

void put32(std::vector<uint8_t>& bytes, uint32_t value) {
  put16(bytes, static_cast<uint16_t>(value >> 16));
  put16(bytes, static_cast<uint16_t>(value));
}

void put48(std::vector<uint8_t>& bytes, uint64_t value) {
  put16(bytes, static_cast<uint16_t>(value >> 32));
  put32(bytes, static_cast<uint32_t>(value));
}

uint16_t get16(const std::vector<uint8_t>& bytes, size_t offset) {
  if (offset + 2 > bytes.size()) return 0;
  return static_cast<uint16_t>(bytes[offset] << 8 | bytes[offset + 1]);
}

uint32_t get32(const std::vector<uint8_t>& bytes, size_t offset) {
  return static_cast<uint32_t>(get16(bytes, offset)) << 16 | get16(bytes, offset + 2);
}

uint64_t get48(const std::vector<uint8_t>& bytes, size_t offset) {
  return static_cast<uint64_t>(get16(bytes, offset)) << 32 | get32(bytes, offset + 2);
}

std::string mac_text(uint64_t mac) {
  return format("%02X:%02X:%02X:%02X:%02X:%02X", static_cast<unsigned>(mac >> 40 & 255),
                static_cast<unsigned>(mac >> 32 & 255), static_cast<unsigned>(mac >> 24 & 255),
                static_cast<unsigned>(mac >> 16 & 255), static_cast<unsigned>(mac >> 8 & 255),
                static_cast<unsigned>(mac & 255));
}

std::string ip_text(uint32_t ip) {
  return format("%u.%u.%u.%u", ip >> 24, ip >> 16 & 255, ip >> 8 & 255, ip & 255);
}

}  // namespace ethernet

using namespace ethernet;

uint32_t DeviceMessage::word(size_t index) const { return get32(payload, 4 * index); }

// frame builders

namespace {

void pad(std::vector<uint8_t>& frame) {
  while (frame.size() < 60) frame.push_back(0);
}

}  // namespace

std::vector<uint8_t> build_arp(const Endpoint& from, uint32_t target_ip, uint16_t operation,
                               uint64_t destination_mac, uint64_t target_mac) {
  std::vector<uint8_t> frame;
  put48(frame, destination_mac);
  put48(frame, from.mac);
  put16(frame, 0x0806);
  put16(frame, 1);
  put16(frame, 0x0800);
  frame.push_back(6);
  frame.push_back(4);
  put16(frame, operation);
  put48(frame, from.mac);
  put32(frame, from.ip);
  put48(frame, target_mac);
  put32(frame, target_ip);
  pad(frame);
  return frame;
}

std::vector<uint8_t> build_udp(const Endpoint& from, const Endpoint& to, const std::vector<uint8_t>& payload,
                               const UdpFaults& faults) {
  std::vector<uint8_t> frame;
  put48(frame, to.mac);
  put48(frame, from.mac);
  put16(frame, faults.ethertype);

  // IPv4 header
  size_t ip = frame.size();
  uint16_t total = static_cast<uint16_t>(20 + 8 + payload.size() + faults.ip_total_adjust);
  frame.push_back(faults.ip_version_ihl);
  frame.push_back(0);
  put16(frame, total);
  put16(frame, 0x1234);
  put16(frame, faults.fragment);
  frame.push_back(64);
  frame.push_back(faults.protocol);
  put16(frame, 0);
  put32(frame, from.ip);
  put32(frame, to.ip);
  uint16_t checksum = internet_checksum(&frame[ip], 20);
  if (faults.bad_ip_checksum) checksum ^= 0x0100;
  frame[ip + 10] = static_cast<uint8_t>(checksum >> 8);
  frame[ip + 11] = static_cast<uint8_t>(checksum);

  // UDP header, checksum over the pseudo header
  uint16_t udp_length = static_cast<uint16_t>(8 + payload.size() + faults.udp_length_adjust);
  size_t udp = frame.size();
  put16(frame, from.port);
  put16(frame, to.port);
  put16(frame, udp_length);
  put16(frame, 0);
  frame.insert(frame.end(), payload.begin(), payload.end());

  std::vector<uint8_t> pseudo;
  put32(pseudo, from.ip);
  put32(pseudo, to.ip);
  put16(pseudo, 17);
  put16(pseudo, static_cast<uint16_t>(8 + payload.size()));
  pseudo.insert(pseudo.end(), frame.begin() + static_cast<long>(udp), frame.end());
  uint16_t udp_checksum = internet_checksum(pseudo.data(), pseudo.size());
  if (udp_checksum == 0) udp_checksum = 0xFFFF;
  frame[udp + 6] = static_cast<uint8_t>(udp_checksum >> 8);
  frame[udp + 7] = static_cast<uint8_t>(udp_checksum);

  pad(frame);
  return frame;
}

std::vector<uint8_t> build_message(MessageHeader header, const std::vector<uint8_t>& body, int length_field) {
  std::vector<uint8_t> bytes;
  header.length = static_cast<uint16_t>(length_field < 0 ? body.size() : static_cast<size_t>(length_field));
  put16(bytes, header.magic);
  bytes.push_back(header.version);
  bytes.push_back(header.type);
  put16(bytes, header.frame);
  put16(bytes, header.sequence);
  put16(bytes, header.line);
  put16(bytes, header.x);
  put16(bytes, header.length);
  put16(bytes, header.flags);
  bytes.insert(bytes.end(), body.begin(), body.end());
  return bytes;
}

std::vector<uint8_t> register_write_body(const std::vector<std::pair<uint32_t, uint32_t>>& writes) {
  std::vector<uint8_t> body;
  for (const auto& write : writes) {
    put32(body, write.first);
    put32(body, write.second);
  }
  return body;
}

std::vector<uint8_t> register_read_body(const std::vector<uint32_t>& addresses) {
  std::vector<uint8_t> body;
  for (uint32_t address : addresses) put32(body, address);
  return body;
}

// model

PhyHostModel::PhyHostModel(const PhyConfig& config_in) : config(config_in) {
  next_rise = config.rx_phase_ps;
  next_fall = config.rx_phase_ps + config.rx_period_ps / 2;
  reset_registers();
  if (config.keep_link) {
    link = true;
    link_latched_low = false;
    resolved = "1000FD";
  }
}

uint64_t PhyHostModel::errors_of(const std::string& kind) const {
  auto found = counts_by_kind.find(kind);
  return found == counts_by_kind.end() ? 0 : found->second;
}

void PhyHostModel::clear_errors() {
  error_records.clear();
  counts_by_kind.clear();
  total_errors = 0;
}

void PhyHostModel::report(const std::string& kind, const std::string& text) {
  total_errors++;
  counts_by_kind[kind]++;
  if (error_records.size() < config.max_error_records) error_records.push_back({now, kind, text});
}

uint64_t PhyHostModel::next_event() const {
  uint64_t next = std::min(next_rise, next_fall);
  if (!rxc_edges.empty()) next = std::min(next, rxc_edges.front().first);
  if (!tx_samples.empty()) next = std::min(next, tx_samples.front().first);
  if (!mdio_plan.empty()) next = std::min(next, std::get<0>(mdio_plan.front()));
  next = std::min(next, link_at);
  return next;
}

void PhyHostModel::advance(uint64_t time) {
  for (;;) {
    uint64_t next = next_event();
    if (next > time) break;
    now = next;
    if (next == link_at) {
      link_event(next);
    } else if (!mdio_plan.empty() && std::get<0>(mdio_plan.front()) == next) {
      phy_drive = std::get<1>(mdio_plan.front());
      phy_value = std::get<2>(mdio_plan.front());
      mdio_plan.pop_front();
      if (phy_drive && last.mdio_oe && !contention_flagged) {
        contention_flagged = true;
        report("mdio.contention", "PHY starts driving MDIO while the device drives it");
      }
      bool value = last.mdio_oe ? last.mdio_out : (phy_drive ? phy_value : true);
      if (value != line_value) {
        line_value = value;
        line_change = next;
      }
      out.mdio = value;
    } else if (!tx_samples.empty() && tx_samples.front().first == next) {
      bool rising = tx_samples.front().second;
      tx_samples.pop_front();
      last_tx_sample = next;
      tx_sample(rising);
    } else if (!rxc_edges.empty() && rxc_edges.front().first == next) {
      out.rxc = rxc_edges.front().second;
      rxc_edges.pop_front();
    } else if (next == next_rise) {
      rx_edge(true);
      next_rise += config.rx_period_ps;
    } else {
      rx_edge(false);
      next_fall += config.rx_period_ps;
    }
  }
  now = time;
}

// receive line, PHY to device

uint64_t PhyHostModel::send(const std::vector<uint8_t>& frame, const LineOptions& options) {
  LinePacket packet;
  packet.id = next_id++;
  for (int i = 0; i < options.preamble; i++) packet.symbols.push_back(0x55);
  packet.symbols.push_back(0xD5);
  size_t body = packet.symbols.size();
  packet.symbols.insert(packet.symbols.end(), frame.begin(), frame.end());
  uint32_t fcs = crc32(frame);
  if (options.corrupt_fcs) fcs ^= 0x00010000u;
  for (int i = 0; i < 4; i++) packet.symbols.push_back(static_cast<uint8_t>(fcs >> (8 * i)));
  if (options.truncate_after >= 0)
    packet.symbols.resize(std::min(packet.symbols.size(), body + static_cast<size_t>(options.truncate_after)));
  if (options.error_at >= 0) packet.error_at = static_cast<int>(body) + options.error_at;
  packet.dropped = options.drop;
  if (packet.dropped) {
    packet.done = true;
    packet.symbols.clear();
    history[packet.id] = packet;
    return packet.id;
  }
  // the gap travels with the packet in the otherwise unused end_time field until it starts
  packet.end_time = static_cast<uint64_t>(std::max(options.gap, 0));
  queue.push_back(packet);
  return packet.id;
}

const LinePacket* PhyHostModel::packet(uint64_t id) const {
  if (on_line && active.id == id) return &active;
  auto found = history.find(id);
  if (found != history.end()) return &found->second;
  for (const LinePacket& waiting : queue)
    if (waiting.id == id) return &waiting;
  return nullptr;
}

void PhyHostModel::start_next_packet() {
  while (!queue.empty()) {
    if (!link && !config.hold_while_down) {
      LinePacket lost = queue.front();
      queue.pop_front();
      lost.dropped = true;
      lost.done = true;
      lost.symbols.clear();
      history[lost.id] = lost;
      continue;
    }
    if (!link) return;
    if (idle_symbols < queue.front().end_time) return;
    active = queue.front();
    queue.pop_front();
    active.end_time = 0;
    active.sent = 0;
    on_line = true;
    return;
  }
}

PhyHostModel::Symbol PhyHostModel::next_symbol() {
  Symbol symbol;
  if (on_line && !link) {
    // the link dropped under the packet, which ends where it is
    active.done = true;
    active.end_time = now;
    active.symbols.clear();
    history[active.id] = active;
    on_line = false;
    idle_symbols = 0;
  }
  if (!on_line) start_next_packet();
  if (!on_line) {
    idle_symbols++;
    return symbol;
  }
  if (active.sent == 0) active.start_time = now;
  symbol.data = active.symbols[active.sent];
  symbol.valid = true;
  symbol.error = static_cast<int>(active.sent) == active.error_at;
  active.sent++;
  if (active.sent == active.symbols.size()) {
    active.done = true;
    active.end_time = now;
    active.symbols.clear();
    history[active.id] = active;
    on_line = false;
    idle_symbols = 0;
    sent_count++;
  }
  return symbol;
}

// RXD and RX_CTL change at the PHY clock, RXC follows after the receive delay
void PhyHostModel::rx_edge(bool rising) {
  if (rising) {
    current = next_symbol();
    out.rxd = current.data & 0xF;
    out.rx_ctl = current.valid;
    rxc_edges.push_back({now + config.rx_delay_ps, true});
  } else {
    out.rxd = current.data >> 4;
    out.rx_ctl = current.valid != current.error;
    rxc_edges.push_back({now + config.rx_delay_ps, false});
  }
}

// transmit line, device to PHY

void PhyHostModel::observe(uint64_t time, const PhyDevicePins& device) {
  now = time;
  if (!seen_first) {
    seen_first = true;
    last = device;
    phy_reset = !device.phy_rst_n;
    if (phy_reset) {
      reset_fall = time;
      reset_count++;
    } else {
      restart_autoneg(time);
    }
    line_value = device.mdio_oe ? device.mdio_out : true;
    out.mdio = line_value;
    return;
  }

  // TXD and TX_CTL against the sample points around them
  if (device.txd != last.txd || device.tx_ctl != last.tx_ctl) {
    if (last_tx_sample && time >= last_tx_sample && time - last_tx_sample < config.tx_hold_ps)
      report("rgmii.timing", format("TXD changed %llu ps after the sample point, hold is %llu ps",
                                    static_cast<unsigned long long>(time - last_tx_sample),
                                    static_cast<unsigned long long>(config.tx_hold_ps)));
    for (const auto& sample : tx_samples)
      if (sample.first >= time && sample.first - time < config.tx_setup_ps)
        report("rgmii.timing", format("TXD changed %llu ps before the sample point, setup is %llu ps",
                                      static_cast<unsigned long long>(sample.first - time),
                                      static_cast<unsigned long long>(config.tx_setup_ps)));
    last_tx_change = time;
  }
  if (device.txc != last.txc) tx_samples.push_back({time + config.tx_delay_ps, device.txc});

  // PHY reset pin
  if (device.phy_rst_n != last.phy_rst_n) {
    if (!device.phy_rst_n) {
      phy_reset = true;
      reset_fall = time;
      reset_count++;
      reset_registers();
      mdio_plan.clear();
      phy_drive = false;
      frame_bit = -1;
      ones = 0;
      if (!config.keep_link) {
        if (link) link_latched_low = true;
        link = false;
        link_at = NEVER;
        resolved.clear();
      }
    } else {
      phy_reset = false;
      reset_rise = time;
      reset_log.push_back({reset_fall, time});
      reset_flagged = false;
      if (time - reset_fall < config.reset_min_ps)
        report("phy.reset_pulse", format("PHY_RST_N low for %llu ns, the PHY needs %llu ns",
                                         static_cast<unsigned long long>((time - reset_fall) / 1000),
                                         static_cast<unsigned long long>(config.reset_min_ps / 1000)));
      restart_autoneg(time);
    }
  }

  // MDC, with the MDIO line as it was before this instant
  if (device.mdc != last.mdc) {
    if (device.mdc) {
      if (have_rise && time - last_rise < config.mdc_min_period_ps)
        report("mdio.mdc_period", format("MDC period %llu ns, at least %llu ns",
                                         static_cast<unsigned long long>((time - last_rise) / 1000),
                                         static_cast<unsigned long long>(config.mdc_min_period_ps / 1000)));
      if (have_fall && last_fall > last_rise && time - last_fall < config.mdc_min_low_ps)
        report("mdio.mdc_low", format("MDC low for %llu ns, at least %llu ns",
                                      static_cast<unsigned long long>((time - last_fall) / 1000),
                                      static_cast<unsigned long long>(config.mdc_min_low_ps / 1000)));
      if (last.mdio_oe && time - line_change < config.mdio_setup_ps)
        report("mdio.setup", format("MDIO changed %llu ns before MDC rose, setup is %llu ns",
                                    static_cast<unsigned long long>((time - line_change) / 1000),
                                    static_cast<unsigned long long>(config.mdio_setup_ps / 1000)));
      last_rise = time;
      have_rise = true;
      mdio_rising(time);
    } else {
      if (have_rise && time - last_rise < config.mdc_min_high_ps)
        report("mdio.mdc_high", format("MDC high for %llu ns, at least %llu ns",
                                       static_cast<unsigned long long>((time - last_rise) / 1000),
                                       static_cast<unsigned long long>(config.mdc_min_high_ps / 1000)));
      last_fall = time;
      have_fall = true;
    }
  }

  // MDIO line
  if (device.mdio_oe && phy_drive && !contention_flagged) {
    contention_flagged = true;
    report("mdio.contention", "device drives MDIO while the PHY drives it");
  }
  bool value = device.mdio_oe ? device.mdio_out : (phy_drive ? phy_value : true);
  bool device_involved = device.mdio_oe || last.mdio_oe;
  if (value != line_value || device.mdio_oe != last.mdio_oe) {
    if (device_involved && value != line_value && have_rise && time - last_rise < config.mdio_hold_ps)
      report("mdio.hold", format("MDIO changed %llu ns after MDC rose, hold is %llu ns",
                                 static_cast<unsigned long long>((time - last_rise) / 1000),
                                 static_cast<unsigned long long>(config.mdio_hold_ps / 1000)));
    if (value != line_value) line_change = time;
    line_value = value;
  }
  out.mdio = value;

  last = device;
}

void PhyHostModel::tx_sample(bool rising) {
  if (rising) {
    tx_half.data = last.txd & 0xF;
    tx_half.valid = last.tx_ctl;
    have_half = true;
    return;
  }
  if (!have_half) return;
  have_half = false;
  Symbol symbol;
  symbol.data = static_cast<uint8_t>(tx_half.data | (last.txd & 0xF) << 4);
  symbol.valid = tx_half.valid;
  symbol.error = last.tx_ctl != tx_half.valid;
  tx_symbol(symbol);
}

void PhyHostModel::tx_symbol(const Symbol& symbol) {
  if (symbol.valid) {
    if (!in_frame) {
      in_frame = true;
      building = DeviceFrame();
      building.start_time = now;
      building.gap_before = tx_idle;
      building.link_down = !link;
      raw.clear();
      frame_error = false;
    }
    raw.push_back(symbol.data);
    if (symbol.error) frame_error = true;
    building.end_time = now;
    return;
  }
  if (in_frame) {
    in_frame = false;
    finish_frame();
    tx_idle = 1;
  } else if (tx_idle >= 0) {
    tx_idle++;
  }
  if (symbol.error) report("rgmii.tx_er", "TX_ER asserted outside a frame (carrier extension is not used at full duplex)");
}

void PhyHostModel::finish_frame() {
  DeviceFrame frame = building;
  frame.symbols = raw.size();
  std::string kind, text;

  size_t preamble = 0;
  while (preamble < raw.size() && raw[preamble] == 0x55) preamble++;
  if (preamble != 7 || preamble >= raw.size() || raw[preamble] != 0xD5) {
    kind = "rgmii.preamble";
    text = format("%zu preamble bytes then 0x%02X, 7 then 0xD5 expected", preamble,
                  preamble < raw.size() ? raw[preamble] : 0);
  }
  size_t start = std::min(raw.size(), preamble + 1);
  std::vector<uint8_t> body(raw.begin() + static_cast<long>(start), raw.end());
  if (kind.empty() && frame_error) {
    kind = "rgmii.tx_er";
    text = "TX_ER asserted inside the frame";
  }
  if (kind.empty() && body.size() < 64) {
    kind = "rgmii.short";
    text = format("frame of %zu bytes with FCS, at least 64", body.size());
  }
  if (kind.empty()) {
    uint32_t fcs = static_cast<uint32_t>(body[body.size() - 4]) | static_cast<uint32_t>(body[body.size() - 3]) << 8 |
                   static_cast<uint32_t>(body[body.size() - 2]) << 16 |
                   static_cast<uint32_t>(body[body.size() - 1]) << 24;
    uint32_t computed = crc32(body.data(), body.size() - 4);
    if (fcs != computed) {
      kind = "rgmii.fcs";
      text = format("FCS 0x%08X, computed 0x%08X, frame of %zu bytes", fcs, computed, body.size());
    }
  }
  if (kind.empty() && frame.gap_before >= 0 && frame.gap_before < config.minimum_gap) {
    kind = "rgmii.gap";
    text = format("inter-frame gap of %lld bytes, at least %d", static_cast<long long>(frame.gap_before),
                  config.minimum_gap);
  }

  frame.good = kind.empty();
  if (body.size() >= 4) body.resize(body.size() - 4);
  frame.bytes = body;
  line_stats.frames++;
  line_stats.symbols += frame.symbols;
  if (frame.gap_before >= 0 && (line_stats.minimum_gap < 0 || frame.gap_before < line_stats.minimum_gap))
    line_stats.minimum_gap = frame.gap_before;

  if (!frame.good) {
    frame.problem = kind + ": " + text;
    bool in_window = false;
    for (const auto& window : cut_windows)
      if (frame.start_time <= window.second && frame.end_time + 8 * config.rx_period_ps >= window.first)
        in_window = true;
    if (in_window) {
      frame.cut = true;
      line_stats.cut++;
    } else {
      line_stats.bad++;
      report(kind, text);
    }
  } else {
    line_stats.good++;
    if (frame.link_down || !link)
      line_stats.dropped_link_down++;
    else
      decode(frame);
  }
  frames.push_back(frame);
  while (frames.size() > config.frame_history) frames.pop_front();
}

LineUse PhyHostModel::line_use(size_t first, size_t end) const {
  LineUse use;
  end = std::min(end, frames.size());
  if (first >= end) return use;
  use.frames = end - first;
  for (size_t i = first; i < end; i++) {
    use.busy_bytes += frames[i].symbols;
    if (i == first) continue;
    int64_t gap = frames[i].gap_before;
    if (use.smallest_gap < 0 || gap < use.smallest_gap) use.smallest_gap = gap;
    if (gap > use.largest_gap) use.largest_gap = gap;
  }
  // a byte takes 8 ns at 1000 Mb/s
  use.span_bytes = static_cast<double>(frames[end - 1].end_time - frames[first].start_time) / 8000.0 + 1;
  use.occupancy = static_cast<double>(use.busy_bytes) / use.span_bytes;
  use.ideal = static_cast<double>(use.busy_bytes) /
              static_cast<double>(use.busy_bytes + static_cast<uint64_t>(config.minimum_gap) * (use.frames - 1));
  return use;
}

void PhyHostModel::decode(DeviceFrame& frame) {
  const std::vector<uint8_t>& bytes = frame.bytes;
  uint16_t type = get16(bytes, 12);
  if (type == 0x0806) {
    ArpMessage arp;
    arp.time = frame.end_time;
    arp.destination_mac = get48(bytes, 0);
    arp.source_mac = get48(bytes, 6);
    if (get16(bytes, 14) != 1 || get16(bytes, 16) != 0x0800 || bytes[18] != 6 || bytes[19] != 4)
      report("arp.format", format("ARP hardware/protocol fields %04X %04X %u %u", get16(bytes, 14),
                                  get16(bytes, 16), bytes[18], bytes[19]));
    arp.operation = get16(bytes, 20);
    arp.sender_mac = get48(bytes, 22);
    arp.sender_ip = get32(bytes, 28);
    arp.target_mac = get48(bytes, 32);
    arp.target_ip = get32(bytes, 38);
    arp_messages.push_back(arp);
    return;
  }
  if (type != 0x0800) {
    report("ethernet.type", format("EtherType 0x%04X, the device sends only ARP and IPv4", type));
    return;
  }
  decode_udp(frame);
}

void PhyHostModel::decode_udp(const DeviceFrame& frame) {
  const std::vector<uint8_t>& bytes = frame.bytes;
  if (bytes[14] != 0x45) {
    report("ipv4.header", format("version and IHL 0x%02X, 0x45 expected", bytes[14]));
    return;
  }
  uint16_t total = get16(bytes, 16);
  if (total < 28 || 14u + total > bytes.size() || (bytes.size() > 60 && 14u + total != bytes.size())) {
    report("ipv4.length", format("IPv4 total length %u in a frame of %zu bytes", total, bytes.size()));
    return;
  }
  if (internet_checksum(&bytes[14], 20) != 0)
    report("ipv4.checksum", format("IPv4 header checksum 0x%04X does not verify", get16(bytes, 24)));
  if ((get16(bytes, 20) & 0x3FFF) != 0) report("ipv4.fragment", "fragment offset or more-fragments set");
  if (bytes[22] == 0) report("ipv4.ttl", "TTL 0");
  if (bytes[23] != 17) {
    report("ipv4.protocol", format("protocol %u, the device sends only UDP", bytes[23]));
    return;
  }

  DeviceMessage message;
  message.start_time = frame.start_time;
  message.time = frame.end_time;
  message.destination_mac = get48(bytes, 0);
  message.source_mac = get48(bytes, 6);
  message.source_ip = get32(bytes, 26);
  message.destination_ip = get32(bytes, 30);
  message.source_port = get16(bytes, 34);
  message.destination_port = get16(bytes, 36);
  uint16_t udp_length = get16(bytes, 38);
  message.udp_checksum = get16(bytes, 40);
  if (udp_length != total - 20) {
    report("udp.length", format("UDP length %u, IPv4 total length %u", udp_length, total));
    return;
  }
  if (message.udp_checksum != 0) {
    std::vector<uint8_t> pseudo;
    put32(pseudo, message.source_ip);
    put32(pseudo, message.destination_ip);
    put16(pseudo, 17);
    put16(pseudo, udp_length);
    pseudo.insert(pseudo.end(), bytes.begin() + 34, bytes.begin() + 34 + udp_length);
    if (internet_checksum(pseudo.data(), pseudo.size()) != 0)
      report("udp.checksum", format("UDP checksum 0x%04X does not verify", message.udp_checksum));
  }
  message.payload.assign(bytes.begin() + 42, bytes.begin() + 34 + udp_length);
  if (message.payload.size() < 16) {
    report("message.short", format("UDP payload of %zu bytes, the header alone is 16", message.payload.size()));
    return;
  }
  const std::vector<uint8_t>& p = message.payload;
  message.header.magic = get16(p, 0);
  message.header.version = p[2];
  message.header.type = p[3];
  message.header.frame = get16(p, 4);
  message.header.sequence = get16(p, 6);
  message.header.line = get16(p, 8);
  message.header.x = get16(p, 10);
  message.header.length = get16(p, 12);
  message.header.flags = get16(p, 14);
  message.payload.erase(message.payload.begin(), message.payload.begin() + 16);
  if (message.header.magic != 0x4D52 || message.header.version != 1)
    report("message.magic", format("magic 0x%04X version %u", message.header.magic, message.header.version));
  if (message.header.length != message.payload.size())
    report("message.length", format("header length %u, %zu bytes follow the header", message.header.length,
                                    message.payload.size()));

  switch (message.header.type) {
    case message_type::RESULT_LINE:
      add_result(message);
      return;
    case message_type::FRAME_STATUS:
      add_status(message);
      return;
    case 0x81:
    case 0x82:
    case 0xB0:
    case 0xB1:
    case 0xB2:
    case 0xB3:
    case message_type::ERROR:
      break;
    default:
      report("message.type", format("type 0x%02X is not sent by the device", message.header.type));
  }
  messages.push_back(message);
}

// result frames

void PhyHostModel::add_result(const DeviceMessage& message) {
  // a packet for a frame closed less than a millisecond ago came after its status
  auto closed = closed_frames.find(message.header.frame);
  if (closed != closed_frames.end() && message.time - closed->second < 1000000000ull) {
    report("result.after_status", format("frame %u sequence %u came after the frame's status", message.header.frame,
                                         message.header.sequence));
    return;
  }
  ResultFrame& frame = open_frames[message.header.frame];
  frame.number = message.header.frame;
  if (message.header.length == 0 || message.header.length > 1024 || (message.header.length & 3))
    report("result.length", format("frame %u sequence %u carries %u pixels", frame.number, message.header.sequence,
                                   message.header.length));
  if (frame.packets.count(message.header.sequence)) {
    report("result.duplicate", format("frame %u sequence %u received twice", frame.number, message.header.sequence));
    return;
  }
  frame.packets[message.header.sequence] = message;
  frame.last_packet_time = message.time;
}

void PhyHostModel::add_status(const DeviceMessage& message) {
  ResultFrame& frame = open_frames[message.header.frame];
  frame.number = message.header.frame;
  if (message.payload.size() != 48) {
    report("status.length", format("frame %u status payload of %zu bytes, 48 expected", frame.number,
                                   message.payload.size()));
  }
  frame.has_status = true;
  frame.status_message = message;
  for (size_t i = 0; i < frame.status.size(); i++) frame.status[i] = message.word(i);
  close_frame(frame);
  completed_frames.push_back(frame);
  closed_frames[message.header.frame] = message.time;
  open_frames.erase(message.header.frame);
}

void PhyHostModel::close_frame(ResultFrame& frame) {
  auto problem = [&](const std::string& kind, const std::string& text) {
    frame.problems.push_back(kind + ": " + text);
    report(kind, text);
  };
  uint32_t flags = frame.status[0];
  frame.width = static_cast<int>(frame.status[1]);
  frame.height = static_cast<int>(frame.status[2]);
  bool residue = frame.status[4] != 0;
  bool flagged = (flags & ~0x40u) != 0;
  if (flagged) {
    if (!frame.packets.empty())
      problem("result.flagged_with_lines", format("frame %u has flags 0x%X and %zu result packets", frame.number,
                                                  flags, frame.packets.size()));
    return;
  }
  if (frame.width < 1 || frame.width > 2048 || frame.height < 1 || frame.height > 2048) {
    problem("status.geometry", format("frame %u status gives %d x %d", frame.number, frame.width, frame.height));
    return;
  }
  int parts = frame.width <= 1024 ? 1 : 2;
  size_t expected = static_cast<size_t>(frame.height * parts);
  frame.pixels.assign(static_cast<size_t>(frame.width) * static_cast<size_t>(frame.height), 0);
  std::vector<uint8_t> covered(frame.pixels.size(), 0);
  if (frame.packets.size() != expected || (!frame.packets.empty() && frame.packets.rbegin()->first != expected - 1))
    problem("result.missing", format("frame %u has %zu result packets (sequence %u to %u), %zu expected", frame.number,
                                     frame.packets.size(), frame.packets.empty() ? 0 : frame.packets.begin()->first,
                                     frame.packets.empty() ? 0 : frame.packets.rbegin()->first, expected));
  for (const auto& entry : frame.packets) {
    const DeviceMessage& packet = entry.second;
    int sequence = entry.first;
    int line = packet.header.line, x = packet.header.x, length = packet.header.length;
    if (config.strict_result_order) {
      int expected_line = sequence / parts, part = sequence % parts;
      int expected_x = part * 1024;
      int expected_length = parts == 1 ? frame.width : (part == 0 ? 1024 : frame.width - 1024);
      if (line != expected_line || x != expected_x || length != expected_length)
        problem("result.geometry", format("frame %u sequence %d: line %d x %d length %d, expected %d %d %d",
                                          frame.number, sequence, line, x, length, expected_line, expected_x,
                                          expected_length));
    }
    if (((packet.header.flags & 1) != 0) != residue)
      problem("result.residue_flag", format("frame %u sequence %d flags 0x%X, output mode %d", frame.number, sequence,
                                            packet.header.flags, residue));
    bool last_packet = static_cast<size_t>(sequence) == expected - 1;
    if (((packet.header.flags & 2) != 0) != last_packet)
      problem("result.last_flag", format("frame %u sequence %d flags 0x%X", frame.number, sequence, packet.header.flags));
    if (line >= frame.height || x + length > frame.width) {
      problem("result.geometry", format("frame %u sequence %d outside %d x %d", frame.number, sequence, frame.width,
                                        frame.height));
      continue;
    }
    for (int i = 0; i < length && static_cast<size_t>(i) < packet.payload.size(); i++) {
      size_t index = static_cast<size_t>(line) * static_cast<size_t>(frame.width) + static_cast<size_t>(x + i);
      frame.pixels[index] = packet.payload[static_cast<size_t>(i)];
      covered[index]++;
    }
  }
  size_t uncovered = 0, twice = 0;
  for (uint8_t count : covered) {
    if (count == 0) uncovered++;
    if (count > 1) twice++;
  }
  if (uncovered || twice)
    problem("result.coverage", format("frame %u: %zu pixels missing, %zu sent twice", frame.number, uncovered, twice));
}

// management

void PhyHostModel::reset_registers() {
  registers.fill(0);
  registers[0] = 0x1140;
  registers[1] = 0x7909;
  registers[2] = config.phy_id[0];
  registers[3] = config.phy_id[1];
  registers[4] = 0x01E1;
  registers[9] = 0x0300;
  registers[15] = 0x3000;
}

uint16_t PhyHostModel::phy_register(int reg) const {
  if (reg == 1) return static_cast<uint16_t>(registers[1] | (link ? 0x0024 : 0));
  return registers[static_cast<size_t>(reg & 31)];
}

void PhyHostModel::set_partner(bool present) {
  config.partner = present;
  if (config.keep_link) return;
  if (!present) {
    if (link) link_latched_low = true;
    link = false;
    link_at = NEVER;
    resolved.clear();
  } else if (!link && !phy_reset) {
    link_at = now + config.autoneg_ps;
  }
}

void PhyHostModel::set_keep_link(bool keep) {
  config.keep_link = keep;
  if (keep) {
    link = true;
    link_at = NEVER;
    resolved = "1000FD";
  }
}

void PhyHostModel::restart_autoneg(uint64_t time) {
  if (config.keep_link) return;
  if (link) link_latched_low = true;
  link = false;
  resolved.clear();
  link_at = config.partner ? time + config.autoneg_ps : NEVER;
}

// The link partner offers every mode, so the result is the best mode we advertise
void PhyHostModel::link_event(uint64_t time) {
  link_at = NEVER;
  uint16_t control = registers[0];
  if (control & 0x1000) {
    uint16_t advertised = registers[4], gigabit = registers[9];
    if (gigabit & 0x0200)
      resolved = "1000FD";
    else if (gigabit & 0x0100)
      resolved = "1000HD";
    else if (advertised & 0x0100)
      resolved = "100FD";
    else if (advertised & 0x0080)
      resolved = "100HD";
    else if (advertised & 0x0040)
      resolved = "10FD";
    else if (advertised & 0x0020)
      resolved = "10HD";
    else
      resolved.clear();
    registers[5] = 0xC1E1;
    registers[10] = 0x3C00;
  } else {
    bool speed1000 = (control & 0x0040) && !(control & 0x2000);
    bool speed100 = !(control & 0x0040) && (control & 0x2000);
    resolved = std::string(speed1000 ? "1000" : speed100 ? "100" : "10") + (control & 0x0100 ? "FD" : "HD");
  }
  if (resolved.empty()) {
    report("phy.mode", "no mode in common with the link partner, the link stays down");
    return;
  }
  if (resolved != "1000FD")
    report("phy.mode", "link resolved to " + resolved + ", the RGMII side of this PHY runs at 1000 Mb/s full duplex");
  link = true;
  (void)time;
}

uint16_t PhyHostModel::mdio_read(int reg) {
  if (reg == 1) {
    // link status latches low until it is read
    uint16_t value = static_cast<uint16_t>(registers[1] | (link ? 0x0020 : 0) | (link && !link_latched_low ? 0x0004 : 0));
    link_latched_low = false;
    return value;
  }
  return registers[static_cast<size_t>(reg)];
}

void PhyHostModel::mdio_write(int reg, uint16_t data) {
  switch (reg) {
    case 0:
      if (data & 0x8000) {
        reset_registers();
        restart_autoneg(now);
        return;
      }
      registers[0] = static_cast<uint16_t>(data & ~0x0200);
      if ((data & 0x0200) || !(data & 0x1000)) restart_autoneg(now);
      return;
    case 1:
    case 2:
    case 3:
    case 5:
    case 10:
    case 15:
      return;
    default:
      registers[static_cast<size_t>(reg)] = data;
  }
}

void PhyHostModel::mdio_schedule(uint64_t time, bool drive, bool value) { mdio_plan.emplace_back(time, drive, value); }

// One rising edge of MDC. Bits are counted from the first start bit:
// ST 1-2, OP 3-4, PHYAD 5-9, REGAD 10-14, TA 15-16, data 17-32.
void PhyHostModel::mdio_rising(uint64_t time) {
  if (phy_reset || time < reset_rise + config.reset_recovery_ps) {
    if (!reset_flagged)
      report("mdio.during_reset", phy_reset ? "MDC clocked while PHY_RST_N is low"
                                            : "MDC clocked before the PHY has recovered from reset");
    reset_flagged = true;
    return;
  }
  bool bit = line_value;
  if (frame_bit < 0) {
    // after a broken frame the rest of it is ignored until a whole preamble
    if (bit) {
      ones++;
      if (ones >= 32) resync = false;
      return;
    }
    if (ones < 32) {
      if (!resync) report("mdio.preamble", format("start bit after %d preamble ones, 32 needed", ones));
      resync = true;
      ones = 0;
      return;
    }
    ones = 0;
    frame_bit = 1;
    frame_bits = 0;
    contention_flagged = false;
    return;
  }

  frame_bits = frame_bits << 1 | (bit ? 1u : 0u);
  frame_bit++;
  if (frame_bit == 2 && (frame_bits & 3) != 1) {
    report("mdio.start", format("start field %u%u, 01 expected", frame_bits >> 1 & 1, frame_bits & 1));
    frame_bit = -1;
    resync = true;
    return;
  }
  if (frame_bit == 4) {
    unsigned opcode = frame_bits & 3;
    if (opcode != 1 && opcode != 2) {
      report("mdio.opcode", format("opcode %u%u, clause 22 has 01 and 10", opcode >> 1, opcode & 1));
      frame_bit = -1;
      resync = true;
      return;
    }
    frame_read = opcode == 2;
  }
  if (frame_bit == 9) frame_phy = frame_bits & 31;
  if (frame_bit == 14) {
    frame_register = frame_bits & 31;
    frame_ours = frame_phy == config.phy_address;
    if (frame_read && frame_ours) read_value = mdio_read(frame_register);
  }
  if (frame_bit == 15 && frame_read) {
    if (last.mdio_oe) report("mdio.turnaround", "device still drives MDIO in the first turnaround bit of a read");
    if (frame_ours) mdio_schedule(time + config.mdio_output_delay_ps, true, false);
  }
  if (frame_bit == 16 && !frame_read && ((frame_bits & 3) != 2 || !last.mdio_oe))
    report("mdio.turnaround", format("write turnaround %u%u%s, 10 driven by the device expected", frame_bits >> 1 & 1,
                                     frame_bits & 1, last.mdio_oe ? "" : " (not driven)"));
  if (frame_read && frame_ours && frame_bit >= 16 && frame_bit <= 31)
    mdio_schedule(time + config.mdio_output_delay_ps, true, (read_value >> (31 - frame_bit)) & 1);
  if (frame_bit == 32) {
    MdioAccess access;
    access.time = time;
    access.write = !frame_read;
    access.phy = frame_phy;
    access.reg = frame_register;
    access.data = frame_read ? (frame_ours ? read_value : 0xFFFF) : static_cast<uint16_t>(frame_bits & 0xFFFF);
    mdio_log.push_back(access);
    if (frame_read && frame_ours) mdio_schedule(time + config.mdio_output_delay_ps, false, true);
    if (!frame_read && frame_ours) mdio_write(frame_register, static_cast<uint16_t>(frame_bits & 0xFFFF));
    frame_bit = -1;
    ones = 0;
  }
}

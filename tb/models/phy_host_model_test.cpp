// Unit tests of the PHY and host model, driven from a C++ stand-in for the device
#include "phy_host_model.h"

#include <cstdarg>
#include <cstdio>
#include <functional>
#include <string>
#include <vector>

using namespace ethernet;

namespace {

int passed = 0, failed = 0;
bool current_ok = true;

void expect(bool condition, const char* pattern, ...) __attribute__((format(printf, 2, 3)));
void expect(bool condition, const char* pattern, ...) {
  if (condition) return;
  current_ok = false;
  char text[512];
  va_list arguments;
  va_start(arguments, pattern);
  vsnprintf(text, sizeof text, pattern, arguments);
  va_end(arguments);
  std::printf("  %s\n", text);
}

void run(const char* name, const std::function<void()>& body) {
  current_ok = true;
  body();
  std::printf("%s phy: %s\n", current_ok ? "PASS" : "FAIL", name);
  (current_ok ? passed : failed)++;
}

const Endpoint HOST = {0x020000000A01ull, 0x0A00000A, 50000};
const Endpoint DEVICE = {0x020000004D52ull, 0x0A000002, 0x4D52};

struct TxSymbol {
  uint8_t data;
  bool enable;
  bool error;
};

struct Harness {
  PhyHostModel model;
  uint64_t now = 0;
  PhyDevicePins device;

  // receive side as the device's input registers see it
  PhyPins last;
  uint64_t last_change = 0;
  uint64_t smallest_margin = UINT64_MAX;
  uint8_t low = 0;
  bool low_valid = false;
  std::vector<std::vector<uint8_t>> received;
  std::vector<std::vector<int>> received_errors;
  std::vector<uint64_t> gaps;
  bool receiving = false;
  uint64_t idle = 0;

  explicit Harness(const PhyConfig& config) : model(config) {
    device.phy_rst_n = true;
    model.observe(0, device);
    last = model.pins();
  }

  void watch() {
    const PhyPins& pins = model.pins();
    if (pins.rxd != last.rxd || pins.rx_ctl != last.rx_ctl) last_change = now;
    if (pins.rxc != last.rxc) {
      if (now - last_change < smallest_margin && now > 20000) smallest_margin = now - last_change;
      if (pins.rxc) {
        low = pins.rxd;
        low_valid = pins.rx_ctl;
      } else {
        bool error = pins.rx_ctl != low_valid;
        if (low_valid) {
          if (!receiving) {
            received.emplace_back();
            received_errors.emplace_back();
            gaps.push_back(idle);
            receiving = true;
          }
          if (error) received_errors.back().push_back(static_cast<int>(received.back().size()));
          received.back().push_back(static_cast<uint8_t>(low | pins.rxd << 4));
        } else {
          if (receiving) idle = 0;
          receiving = false;
          idle++;
        }
      }
    }
    last = pins;
  }

  void step_to(uint64_t time) {
    while (model.next_event() <= time) {
      uint64_t next = model.next_event();
      model.advance(next);
      now = next;
      watch();
    }
    model.advance(time);
    now = time;
    watch();
  }

  void apply() { model.observe(now, device); }

  // device transmit, one symbol per 8 ns, data optionally late against TXC
  void transmit(const std::vector<TxSymbol>& symbols, uint64_t data_delay = 0) {
    for (const TxSymbol& symbol : symbols) {
      uint64_t edge = (now / 8000 + 1) * 8000;
      step_to(edge);
      device.txc = true;
      if (!data_delay) {
        device.txd = symbol.data & 0xF;
        device.tx_ctl = symbol.enable;
      }
      apply();
      if (data_delay) {
        step_to(edge + data_delay);
        device.txd = symbol.data & 0xF;
        device.tx_ctl = symbol.enable;
        apply();
      }
      step_to(edge + 4000);
      device.txc = false;
      device.txd = symbol.data >> 4;
      device.tx_ctl = symbol.enable != symbol.error;
      apply();
    }
  }

  void idle_symbols(int count) {
    std::vector<TxSymbol> symbols(static_cast<size_t>(count), TxSymbol{0, false, false});
    transmit(symbols);
  }

  void run_for(uint64_t duration) { step_to(now + duration); }
};

struct FrameShape {
  int preamble = 7;
  bool bad_fcs = false;
  int error_at = -1;
  int gap = 12;
};

void send_frame(Harness& harness, const std::vector<uint8_t>& frame, const FrameShape& shape = FrameShape()) {
  std::vector<TxSymbol> symbols;
  for (int i = 0; i < shape.preamble; i++) symbols.push_back({0x55, true, false});
  symbols.push_back({0xD5, true, false});
  std::vector<uint8_t> bytes = frame;
  uint32_t fcs = crc32(frame);
  if (shape.bad_fcs) fcs ^= 1;
  for (int i = 0; i < 4; i++) bytes.push_back(static_cast<uint8_t>(fcs >> (8 * i)));
  for (size_t i = 0; i < bytes.size(); i++)
    symbols.push_back({bytes[i], true, static_cast<int>(i) == shape.error_at});
  for (int i = 0; i < shape.gap; i++) symbols.push_back({0, false, false});
  harness.transmit(symbols);
}

std::vector<uint8_t> device_message(uint8_t type, uint16_t frame, uint16_t sequence, uint16_t line, uint16_t x,
                                    uint16_t flags, const std::vector<uint8_t>& body, int length_field = -1) {
  MessageHeader header;
  header.type = type;
  header.frame = frame;
  header.sequence = sequence;
  header.line = line;
  header.x = x;
  header.flags = flags;
  return build_message(header, body, length_field);
}

std::vector<uint8_t> status_body(uint32_t flags, uint32_t width, uint32_t height, uint32_t output_mode) {
  std::vector<uint8_t> body;
  uint32_t words[12] = {flags, width, height, 0, output_mode, 2, 1, 1, 0, 0, 10, 20};
  for (uint32_t word : words) put32(body, word);
  return body;
}

std::vector<uint8_t> line_pixels(int line, int x, int count) {
  std::vector<uint8_t> pixels;
  for (int i = 0; i < count; i++) pixels.push_back(static_cast<uint8_t>(line * 13 + (x + i) * 3));
  return pixels;
}

void send_result_frame(Harness& harness, uint16_t number, int width, int height, bool residue) {
  int parts = width <= 1024 ? 1 : 2;
  for (int line = 0; line < height; line++)
    for (int part = 0; part < parts; part++) {
      int x = part * 1024, count = parts == 1 ? width : (part == 0 ? 1024 : width - 1024);
      int sequence = line * parts + part;
      uint16_t flags = static_cast<uint16_t>((residue ? 1 : 0) | (sequence == height * parts - 1 ? 2 : 0));
      send_frame(harness, build_udp(DEVICE, HOST,
                                    device_message(0x20, number, static_cast<uint16_t>(sequence),
                                                   static_cast<uint16_t>(line), static_cast<uint16_t>(x), flags,
                                                   line_pixels(line, x, count))));
    }
  send_frame(harness, build_udp(DEVICE, HOST,
                                device_message(0x21, number, 0, 0, 0, 0,
                                               status_body(0, static_cast<uint32_t>(width),
                                                           static_cast<uint32_t>(height), residue ? 1 : 0))));
}

PhyConfig quick() {
  PhyConfig config;
  config.autoneg_ps = 1000000;
  return config;
}

// MDIO master bit-banged by the test
struct MdioOptions {
  int preamble = 32;
  uint64_t half_ps = 200000;
  int opcode = -1;
  bool drive_turnaround = false;    // keep driving in a read turnaround
  int write_turnaround = 2;         // the two bits sent, 10 normally
  uint64_t data_late_ps = 0;        // change MDIO this long after MDC falls
  uint64_t data_early_ps = 0;       // or this long before MDC rises
};

uint16_t mdio_frame(Harness& harness, bool read, int phy, int reg, uint16_t data, const MdioOptions& options = MdioOptions()) {
  std::vector<int> bits(static_cast<size_t>(options.preamble), 1);
  int opcode = options.opcode >= 0 ? options.opcode : read ? 2 : 1;
  std::vector<int> fields = {0, 1, opcode >> 1 & 1, opcode & 1};
  for (int i = 4; i >= 0; i--) fields.push_back(phy >> i & 1);
  for (int i = 4; i >= 0; i--) fields.push_back(reg >> i & 1);
  if (read) {
    fields.push_back(-1);
    fields.push_back(-1);
    for (int i = 0; i < 16; i++) fields.push_back(-1);
  } else {
    fields.push_back(options.write_turnaround >> 1 & 1);
    fields.push_back(options.write_turnaround & 1);
    for (int i = 15; i >= 0; i--) fields.push_back(data >> i & 1);
  }
  bits.insert(bits.end(), fields.begin(), fields.end());

  uint16_t value = 0;
  size_t first_data = static_cast<size_t>(options.preamble) + 16;
  for (size_t k = 0; k < bits.size(); k++) {
    harness.device.mdc = false;
    if (options.data_early_ps) {
      harness.apply();
      harness.run_for(options.half_ps - options.data_early_ps);
    } else if (options.data_late_ps) {
      harness.apply();
      harness.run_for(options.data_late_ps);
    }
    bool driven = bits[k] >= 0 || (options.drive_turnaround && k < first_data);
    harness.device.mdio_oe = driven;
    harness.device.mdio_out = bits[k] != 0;
    harness.apply();
    if (options.data_early_ps)
      harness.run_for(options.data_early_ps);
    else
      harness.run_for(options.half_ps - options.data_late_ps);
    if (read && k >= first_data) value = static_cast<uint16_t>(value << 1 | (harness.model.pins().mdio ? 1 : 0));
    harness.device.mdc = true;
    harness.apply();
    harness.run_for(options.half_ps);
  }
  harness.device.mdc = false;
  harness.device.mdio_oe = false;
  harness.apply();
  harness.run_for(options.half_ps);
  return value;
}

}  // namespace

int main() {
  run("CRC-32 and checksum reference values", [] {
    const char* digits = "123456789";
    uint32_t crc = crc32(reinterpret_cast<const uint8_t*>(digits), 9);
    expect(crc == 0xCBF43926u, "CRC-32 of 123456789 is 0x%08X, 0xCBF43926 expected", crc);
    // a sample IPv4 header with its checksum field cleared
    const uint8_t header[20] = {0x45, 0x00, 0x00, 0x73, 0x00, 0x00, 0x40, 0x00, 0x40, 0x11,
                                0x00, 0x00, 0xC0, 0xA8, 0x00, 0x01, 0xC0, 0xA8, 0x00, 0xC7};
    uint16_t sum = internet_checksum(header, 20);
    expect(sum == 0xB861, "header checksum 0x%04X, 0xB861 expected", sum);
  });

  run("host frames on RXD with preamble, FCS and receive delay", [] {
    Harness harness(quick());
    harness.run_for(2000000);
    std::vector<uint8_t> arp = build_arp(HOST, DEVICE.ip);
    std::vector<uint8_t> request = build_udp(HOST, DEVICE, build_message(MessageHeader(), register_read_body({0, 4})));
    harness.model.send(arp);
    harness.model.send(request);
    LineOptions spaced;
    spaced.gap = 30;
    harness.model.send(arp, spaced);
    harness.run_for(3000000);
    expect(harness.received.size() == 3, "%zu frames received", harness.received.size());
    if (harness.received.size() != 3) return;
    const std::vector<uint8_t>& first = harness.received[0];
    expect(first.size() == 8 + 60 + 4, "ARP frame of %zu bytes on the line", first.size());
    bool preamble = true;
    for (int i = 0; i < 7; i++) preamble = preamble && first[static_cast<size_t>(i)] == 0x55;
    expect(preamble && first[7] == 0xD5, "preamble and SFD");
    std::vector<uint8_t> body(first.begin() + 8, first.end() - 4);
    expect(body == arp, "ARP bytes differ");
    uint32_t fcs = first[first.size() - 4] | first[first.size() - 3] << 8 | first[first.size() - 2] << 16 |
                   static_cast<uint32_t>(first[first.size() - 1]) << 24;
    expect(fcs == crc32(body), "FCS 0x%08X", fcs);
    std::vector<uint8_t> second(harness.received[1].begin() + 8, harness.received[1].end() - 4);
    expect(second == request, "UDP frame differs");
    expect(internet_checksum(&second[14], 20) == 0, "IPv4 header checksum does not verify");
    expect(harness.gaps[1] == 12 && harness.gaps[2] == 30, "gaps %llu and %llu bytes",
           static_cast<unsigned long long>(harness.gaps[1]), static_cast<unsigned long long>(harness.gaps[2]));
    expect(harness.smallest_margin >= 1900, "RXC edge %llu ps after a data change, 2000 set",
           static_cast<unsigned long long>(harness.smallest_margin));
    expect(harness.model.packets_sent() == 3, "sent count %llu", static_cast<unsigned long long>(harness.model.packets_sent()));
  });

  run("line faults: FCS, truncation, RX_ER, drop, link down", [] {
    Harness harness(quick());
    harness.run_for(2000000);
    std::vector<uint8_t> arp = build_arp(HOST, DEVICE.ip);
    LineOptions bad_fcs, cut, errored, dropped;
    bad_fcs.corrupt_fcs = true;
    cut.truncate_after = 30;
    errored.error_at = 10;
    dropped.drop = true;
    harness.model.send(arp, bad_fcs);
    harness.model.send(arp, cut);
    harness.model.send(arp, errored);
    uint64_t lost = harness.model.send(arp, dropped);
    harness.run_for(3000000);
    expect(harness.received.size() == 3, "%zu frames on the line", harness.received.size());
    if (harness.received.size() != 3) return;
    std::vector<uint8_t> body(harness.received[0].begin() + 8, harness.received[0].end() - 4);
    const auto& bytes = harness.received[0];
    uint32_t fcs = bytes[bytes.size() - 4] | bytes[bytes.size() - 3] << 8 | bytes[bytes.size() - 2] << 16 |
                   static_cast<uint32_t>(bytes[bytes.size() - 1]) << 24;
    expect(fcs != crc32(body), "corrupted FCS verifies");
    expect(harness.received[1].size() == 8 + 30, "truncated frame of %zu bytes", harness.received[1].size());
    expect(harness.received_errors[2] == std::vector<int>({18}), "RX_ER positions differ");
    const LinePacket* packet = harness.model.packet(lost);
    expect(packet && packet->dropped, "dropped packet not marked");

    harness.model.set_partner(false);
    harness.model.send(arp);
    harness.run_for(1000000);
    expect(harness.received.size() == 3, "frame sent without a link");
    harness.model.set_partner(true);
    harness.run_for(2000000);
    expect(harness.received.size() == 4, "held frame not sent after the link came up");
  });

  run("device frames: ARP reply, replies, statistics", [] {
    Harness harness(quick());
    harness.run_for(2000000);
    harness.idle_symbols(20);
    send_frame(harness, build_arp(DEVICE, HOST.ip, 2, HOST.mac, HOST.mac));
    std::vector<uint8_t> body;
    put32(body, 0x10);
    put32(body, 2048);
    send_frame(harness, build_udp(DEVICE, HOST, device_message(0x82, 0, 7, 0, 0, 0, body)));
    harness.idle_symbols(4);
    expect(harness.model.error_total() == 0, "%llu errors, first %s", static_cast<unsigned long long>(harness.model.error_total()),
           harness.model.errors().empty() ? "" : harness.model.errors()[0].text.c_str());
    expect(harness.model.arp_messages.size() == 1, "%zu ARP messages", harness.model.arp_messages.size());
    if (!harness.model.arp_messages.empty()) {
      const ArpMessage& arp = harness.model.arp_messages[0];
      expect(arp.operation == 2 && arp.sender_mac == DEVICE.mac && arp.sender_ip == DEVICE.ip &&
                 arp.target_mac == HOST.mac && arp.target_ip == HOST.ip && arp.destination_mac == HOST.mac,
             "ARP fields");
    }
    expect(harness.model.messages.size() == 1, "%zu messages", harness.model.messages.size());
    if (!harness.model.messages.empty()) {
      const DeviceMessage& message = harness.model.messages[0];
      expect(message.header.type == 0x82 && message.header.sequence == 7 && message.word(0) == 0x10 &&
                 message.word(1) == 2048 && message.source_port == DEVICE.port && message.destination_ip == HOST.ip,
             "reply fields");
    }
    expect(harness.model.statistics().good == 2 && harness.model.statistics().minimum_gap == 12,
           "statistics: %llu good, gap %lld", static_cast<unsigned long long>(harness.model.statistics().good),
           static_cast<long long>(harness.model.statistics().minimum_gap));
    LineUse use = harness.model.line_use(0, 2);
    expect(use.frames == 2 && use.busy_bytes == 72 + 78 && use.smallest_gap == 12 &&
               use.occupancy > use.ideal - 1e-9 && use.occupancy < use.ideal + 1e-9,
           "line use: %zu frames, %llu bytes, gap %lld, occupancy %.4f, ideal %.4f", use.frames,
           static_cast<unsigned long long>(use.busy_bytes), static_cast<long long>(use.smallest_gap), use.occupancy,
           use.ideal);
    FrameShape spaced;
    spaced.gap = 30;
    size_t first = harness.model.frames.size();
    send_frame(harness, build_arp(DEVICE, HOST.ip, 2, HOST.mac, HOST.mac), spaced);
    send_frame(harness, build_arp(DEVICE, HOST.ip, 2, HOST.mac, HOST.mac));
    harness.idle_symbols(4);
    use = harness.model.line_use(first, first + 2);
    expect(use.largest_gap == 30 && use.occupancy < use.ideal - 0.05, "spaced frames: gap %lld, occupancy %.4f",
           static_cast<long long>(use.largest_gap), use.occupancy);
    harness.model.arp_messages.clear();
  });

  run("result frames reassembled by number and sequence", [] {
    Harness harness(quick());
    harness.run_for(2000000);
    harness.idle_symbols(20);
    send_result_frame(harness, 5, 8, 3, false);
    send_result_frame(harness, 6, 1100, 2, true);
    harness.idle_symbols(4);
    expect(harness.model.error_total() == 0, "%llu errors, first %s", static_cast<unsigned long long>(harness.model.error_total()),
           harness.model.errors().empty() ? "" : harness.model.errors()[0].text.c_str());
    expect(harness.model.completed_frames.size() == 2, "%zu frames completed", harness.model.completed_frames.size());
    if (harness.model.completed_frames.size() != 2) return;
    for (const ResultFrame& frame : harness.model.completed_frames) {
      bool same = true;
      for (int y = 0; y < frame.height; y++)
        for (int x = 0; x < frame.width; x++)
          same = same && frame.pixels[static_cast<size_t>(y * frame.width + x)] == line_pixels(y, x, 1)[0];
      expect(same && frame.problems.empty(), "frame %u pixels or problems", frame.number);
    }
    expect(harness.model.completed_frames[1].width == 1100 && harness.model.completed_frames[1].packets.size() == 4,
           "wide frame geometry");
  });

  run("result frame faults", [] {
    Harness harness(quick());
    harness.run_for(2000000);
    harness.idle_symbols(20);
    auto result = [&](uint16_t number, int sequence, int line, uint16_t flags) {
      send_frame(harness, build_udp(DEVICE, HOST,
                                    device_message(0x20, number, static_cast<uint16_t>(sequence),
                                                   static_cast<uint16_t>(line), 0, flags, line_pixels(line, 0, 8))));
    };
    auto status = [&](uint16_t number, uint32_t flags, int height) {
      send_frame(harness, build_udp(DEVICE, HOST,
                                    device_message(0x21, number, 0, 0, 0, 0,
                                                   status_body(flags, 8, static_cast<uint32_t>(height), 0))));
    };
    result(1, 0, 0, 0);
    result(1, 2, 2, 2);
    status(1, 0, 3);
    expect(harness.model.errors_of("result.missing") == 1, "missing packet not reported");
    result(2, 0, 0, 0);
    result(2, 0, 0, 0);
    result(2, 1, 1, 2);
    status(2, 0, 2);
    expect(harness.model.errors_of("result.duplicate") == 1, "duplicate not reported");
    result(3, 0, 0, 2);
    result(3, 1, 1, 2);
    status(3, 0, 2);
    expect(harness.model.errors_of("result.last_flag") == 1, "last flag on two packets not reported");
    result(4, 0, 0, 2);
    status(4, 0x01, 1);
    expect(harness.model.errors_of("result.flagged_with_lines") == 1, "flagged frame with lines not reported");
    result(5, 0, 0, 1);
    status(5, 0, 1);
    expect(harness.model.errors_of("result.residue_flag") >= 1, "residue flag in reconstruction mode not reported");
    result(6, 0, 0, 2);
    status(6, 0, 1);
    result(6, 0, 0, 2);
    expect(harness.model.errors_of("result.after_status") == 1, "packet after status not reported");
    result(7, 0, 1, 0);
    result(7, 1, 0, 2);
    status(7, 0, 2);
    expect(harness.model.errors_of("result.geometry") >= 1, "lines out of order not reported");
  });

  run("device framing faults", [] {
    Harness harness(quick());
    harness.run_for(2000000);
    harness.idle_symbols(20);
    std::vector<uint8_t> reply = build_udp(DEVICE, HOST, device_message(0x81, 0, 1, 0, 0, 0, {0, 0, 0, 0}));
    FrameShape shape;
    shape.bad_fcs = true;
    send_frame(harness, reply, shape);
    expect(harness.model.errors_of("rgmii.fcs") == 1, "bad FCS not reported");
    shape = FrameShape();
    shape.preamble = 6;
    send_frame(harness, reply, shape);
    expect(harness.model.errors_of("rgmii.preamble") == 1, "short preamble not reported");
    shape = FrameShape();
    shape.error_at = 20;
    send_frame(harness, reply, shape);
    expect(harness.model.errors_of("rgmii.tx_er") == 1, "TX_ER not reported");
    shape = FrameShape();
    shape.gap = 10;
    send_frame(harness, reply, shape);
    send_frame(harness, reply);
    expect(harness.model.errors_of("rgmii.gap") == 1, "gap of 10 not reported");
    std::vector<uint8_t> runt(reply.begin(), reply.begin() + 50);
    send_frame(harness, runt);
    expect(harness.model.errors_of("rgmii.short") == 1, "short frame not reported");
    UdpFaults faults;
    faults.bad_ip_checksum = true;
    send_frame(harness, build_udp(DEVICE, HOST, device_message(0x81, 0, 1, 0, 0, 0, {0, 0, 0, 0}), faults));
    expect(harness.model.errors_of("ipv4.checksum") == 1, "bad IPv4 checksum not reported");
    faults = UdpFaults();
    faults.udp_length_adjust = 4;
    send_frame(harness, build_udp(DEVICE, HOST, device_message(0x81, 0, 1, 0, 0, 0, {0, 0, 0, 0}), faults));
    expect(harness.model.errors_of("udp.length") == 1, "UDP length not reported");
    send_frame(harness, build_udp(DEVICE, HOST, device_message(0x81, 0, 1, 0, 0, 0, {0, 0, 0, 0}, 8)));
    expect(harness.model.errors_of("message.length") == 1, "header length not reported");
    MessageHeader header;
    header.magic = 0x4D53;
    header.type = 0x81;
    send_frame(harness, build_udp(DEVICE, HOST, build_message(header, {0, 0, 0, 0})));
    expect(harness.model.errors_of("message.magic") == 1, "bad magic not reported");

    std::vector<TxSymbol> symbols;
    for (int i = 0; i < 7; i++) symbols.push_back({0x55, true, false});
    symbols.push_back({0xD5, true, false});
    symbols.push_back({0x00, true, false});
    symbols.push_back({0, false, false});
    harness.transmit(symbols, 1500);
    expect(harness.model.errors_of("rgmii.timing") >= 1, "TXD changing 0.5 ns before the sample point not reported");

    harness.idle_symbols(4);
    uint64_t before = harness.model.error_total();
    uint64_t cut_before = harness.model.statistics().cut;
    harness.model.allow_cut(harness.now, harness.now + 2000000);
    harness.idle_symbols(20);
    send_frame(harness, reply, FrameShape{7, true, -1, 12});
    expect(harness.model.error_total() == before && harness.model.statistics().cut == cut_before + 1,
           "bad frame in a cut window reported");
  });

  run("MDIO reads, writes and link", [] {
    PhyConfig config = quick();
    Harness harness(config);
    harness.run_for(100000);
    expect(!harness.model.link_up(), "link up before autonegotiation");
    harness.run_for(1000000);
    expect(harness.model.link_up() && harness.model.resolved_mode() == "1000FD", "link %d mode %s",
           harness.model.link_up(), harness.model.resolved_mode().c_str());
    uint16_t id1 = mdio_frame(harness, true, 0, 2, 0), id2 = mdio_frame(harness, true, 0, 3, 0);
    expect(id1 == 0x004D && id2 == 0x5201, "PHY id %04X %04X", id1, id2);
    mdio_frame(harness, false, 0, 4, 0x0101);
    expect(mdio_frame(harness, true, 0, 4, 0) == 0x0101, "advertisement not written");
    uint16_t status = mdio_frame(harness, true, 0, 1, 0);
    expect((status & 0x0004) == 0, "first status read shows the latched-low link bit set: %04X", status);
    status = mdio_frame(harness, true, 0, 1, 0);
    expect((status & 0x0024) == 0x0024, "status %04X with link up", status);
    expect(mdio_frame(harness, true, 5, 1, 0) == 0xFFFF, "another PHY address answered");
    expect(harness.model.error_total() == 0, "%llu errors, first %s", static_cast<unsigned long long>(harness.model.error_total()),
           harness.model.errors().empty() ? "" : harness.model.errors()[0].text.c_str());
    expect(harness.model.mdio_log.size() == 7, "%zu accesses logged", harness.model.mdio_log.size());

    harness.model.set_partner(false);
    expect((mdio_frame(harness, true, 0, 1, 0) & 4) == 0, "link bit set without a partner");
    harness.model.set_partner(true);
    harness.run_for(1200000);
    mdio_frame(harness, true, 0, 1, 0);
    expect((mdio_frame(harness, true, 0, 1, 0) & 4) != 0, "link bit clear after the partner came back");

    mdio_frame(harness, false, 0, 9, 0x0000);
    mdio_frame(harness, false, 0, 4, 0x0101);
    mdio_frame(harness, false, 0, 0, 0x1340);
    harness.run_for(1200000);
    expect(harness.model.resolved_mode() == "100FD" && harness.model.errors_of("phy.mode") == 1,
           "100 Mb/s link not reported (%s)", harness.model.resolved_mode().c_str());
  });

  run("MDIO protocol faults", [] {
    Harness harness(quick());
    harness.run_for(2000000);
    MdioOptions options;
    options.preamble = 31;
    mdio_frame(harness, false, 0, 4, 0x0000, options);
    expect(harness.model.errors_of("mdio.preamble") == 1, "31-bit preamble not reported");
    expect(harness.model.phy_register(4) == 0x01E1, "write with a short preamble taken");
    options = MdioOptions();
    options.half_ps = 100000;
    mdio_frame(harness, true, 0, 1, 0, options);
    expect(harness.model.errors_of("mdio.mdc_period") >= 1 && harness.model.errors_of("mdio.mdc_high") >= 1 &&
               harness.model.errors_of("mdio.mdc_low") >= 1,
           "5 MHz MDC not reported");
    options = MdioOptions();
    options.write_turnaround = 3;
    mdio_frame(harness, false, 0, 4, 0x0000, options);
    expect(harness.model.errors_of("mdio.turnaround") == 1, "write turnaround 11 not reported");
    options = MdioOptions();
    options.drive_turnaround = true;
    mdio_frame(harness, true, 0, 2, 0, options);
    expect(harness.model.errors_of("mdio.turnaround") == 2 && harness.model.errors_of("mdio.contention") == 1,
           "driving in a read turnaround not reported");
    options = MdioOptions();
    options.opcode = 3;
    mdio_frame(harness, true, 0, 2, 0, options);
    expect(harness.model.errors_of("mdio.opcode") == 1, "opcode 11 not reported");
    options = MdioOptions();
    options.data_early_ps = 5000;
    mdio_frame(harness, false, 0, 4, 0x0101, options);
    expect(harness.model.errors_of("mdio.setup") >= 1, "MDIO 5 ns before MDC not reported");
    options = MdioOptions();
    options.data_late_ps = 195000;
    options.half_ps = 200000;
    options.data_early_ps = 0;
    harness.model.clear_errors();
    harness.device.phy_rst_n = false;
    harness.apply();
    mdio_frame(harness, true, 0, 2, 0);
    expect(harness.model.errors_of("mdio.during_reset") == 1, "access during PHY reset not reported");
    harness.device.phy_rst_n = true;
    harness.apply();
  });

  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}

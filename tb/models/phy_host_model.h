// RGMII PHY at 1000 Mb/s with a host behind it, and the PHY's MDIO slave
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <map>
#include <string>
#include <tuple>
#include <utility>
#include <vector>

namespace ethernet {

constexpr uint64_t BROADCAST = 0xFFFFFFFFFFFFull;

// IEEE 802.3 CRC-32, reflected, initial and final value 0xFFFFFFFF
uint32_t crc32(const uint8_t* data, size_t length);
inline uint32_t crc32(const std::vector<uint8_t>& data) { return crc32(data.data(), data.size()); }

// Ones' complement of the ones' complement sum of 16-bit big-endian words
uint16_t internet_checksum(const uint8_t* data, size_t length);

void put16(std::vector<uint8_t>& bytes, uint16_t value);
void put32(std::vector<uint8_t>& bytes, uint32_t value);
void put48(std::vector<uint8_t>& bytes, uint64_t value);
uint16_t get16(const std::vector<uint8_t>& bytes, size_t offset);
uint32_t get32(const std::vector<uint8_t>& bytes, size_t offset);
uint64_t get48(const std::vector<uint8_t>& bytes, size_t offset);

std::string mac_text(uint64_t mac);
std::string ip_text(uint32_t ip);

}  // namespace ethernet

namespace message_type {
constexpr uint8_t REGISTER_WRITE = 0x01;
constexpr uint8_t REGISTER_READ = 0x02;
constexpr uint8_t MARKER_LINE = 0x10;
constexpr uint8_t RESULT_LINE = 0x20;
constexpr uint8_t FRAME_STATUS = 0x21;
constexpr uint8_t FLASH_ERASE = 0x30;
constexpr uint8_t FLASH_PROGRAM = 0x31;
constexpr uint8_t FLASH_CHECK = 0x32;
constexpr uint8_t FLASH_REBOOT = 0x33;
constexpr uint8_t ERROR = 0xFF;
}  // namespace message_type

struct Endpoint {
  uint64_t mac = 0;
  uint32_t ip = 0;
  uint16_t port = 0;
};

// The 16-byte header that starts every payload of the project's format
struct MessageHeader {
  uint16_t magic = 0x4D52;
  uint8_t version = 1;
  uint8_t type = 0;
  uint16_t frame = 0;
  uint16_t sequence = 0;
  uint16_t line = 0;
  uint16_t x = 0;
  uint16_t length = 0;
  uint16_t flags = 0;
};

// Deliberate faults in the IPv4 and UDP headers of a built frame
struct UdpFaults {
  bool bad_ip_checksum = false;
  int ip_total_adjust = 0;
  int udp_length_adjust = 0;
  uint8_t ip_version_ihl = 0x45;
  uint16_t fragment = 0x4000;
  uint8_t protocol = 17;
  uint16_t ethertype = 0x0800;
};

// Frame builders. Frames are returned without FCS and padded to 60 bytes.
std::vector<uint8_t> build_arp(const Endpoint& from, uint32_t target_ip, uint16_t operation = 1,
                               uint64_t destination_mac = ethernet::BROADCAST, uint64_t target_mac = 0);
std::vector<uint8_t> build_udp(const Endpoint& from, const Endpoint& to, const std::vector<uint8_t>& payload,
                               const UdpFaults& faults = UdpFaults());
// Header plus body; the length field is the body size unless length_field is given
std::vector<uint8_t> build_message(MessageHeader header, const std::vector<uint8_t>& body, int length_field = -1);
std::vector<uint8_t> register_write_body(const std::vector<std::pair<uint32_t, uint32_t>>& writes);
std::vector<uint8_t> register_read_body(const std::vector<uint32_t>& addresses);

// How a frame from the host is put on the line
struct LineOptions {
  bool corrupt_fcs = false;
  bool drop = false;            // never sent, as if lost on the way
  int truncate_after = -1;      // bytes after the SFD sent before RX_DV falls (FCS counts)
  int error_at = -1;            // byte after the SFD sent with RX_ER
  int gap = 12;                 // least idle bytes before the preamble
  int preamble = 7;             // 0x55 bytes before the SFD
};

// One frame from the host, as it went on the line
struct LinePacket {
  uint64_t id = 0;
  std::vector<uint8_t> symbols;   // preamble, SFD, frame and FCS as sent
  int error_at = -1;              // symbol index sent with RX_ER
  size_t sent = 0;                // symbols already on the line
  uint64_t start_time = 0;
  uint64_t end_time = 0;
  bool dropped = false;
  bool done = false;
};

// A frame sent by the device, decoded from TXD and TX_CTL
struct DeviceFrame {
  uint64_t start_time = 0;        // first preamble byte
  uint64_t end_time = 0;          // last byte
  int64_t gap_before = -1;        // idle bytes since the previous frame
  size_t symbols = 0;             // bytes with TX_EN, preamble and FCS included
  std::vector<uint8_t> bytes;     // after the SFD, without the FCS
  bool good = false;
  bool cut = false;               // bad, but inside a window where a reset may cut frames
  bool link_down = false;         // sent while the PHY had no link, so it never left
  std::string problem;
};

// A UDP message of the project's format sent by the device
struct DeviceMessage {
  uint64_t start_time = 0;   // first preamble byte
  uint64_t time = 0;         // last byte
  uint64_t destination_mac = 0, source_mac = 0;
  uint32_t source_ip = 0, destination_ip = 0;
  uint16_t source_port = 0, destination_port = 0;
  uint16_t udp_checksum = 0;
  MessageHeader header;
  std::vector<uint8_t> payload;
  uint32_t word(size_t index) const;   // big-endian u32 at 4 x index, 0 past the end
};

struct ArpMessage {
  uint64_t time = 0;
  uint64_t destination_mac = 0, source_mac = 0;
  uint16_t operation = 0;
  uint64_t sender_mac = 0, target_mac = 0;
  uint32_t sender_ip = 0, target_ip = 0;
};

// RESULT_LINE packets gathered by frame number, closed by FRAME_STATUS
struct ResultFrame {
  uint16_t number = 0;
  std::map<uint16_t, DeviceMessage> packets;   // by sequence number
  bool has_status = false;
  DeviceMessage status_message;
  std::array<uint32_t, 12> status{};
  int width = 0, height = 0;
  std::vector<uint8_t> pixels;                 // width x height, filled from the packets
  uint64_t last_packet_time = 0;
  std::vector<std::string> problems;
};

// Use of the line by a run of device frames
struct LineUse {
  size_t frames = 0;
  uint64_t busy_bytes = 0;          // bytes with TX_EN, preamble and FCS included
  double span_bytes = 0;            // first byte of the first frame to the last byte of the last
  int64_t smallest_gap = -1, largest_gap = -1;
  double occupancy = 0;             // busy_bytes / span_bytes
  double ideal = 0;                 // busy_bytes / (busy_bytes + least gap x (frames - 1))
};

struct PhyConfig {
  // receive side: the PHY clock, and RXC delayed against RXD and RX_CTL
  uint64_t rx_period_ps = 8000;
  uint64_t rx_phase_ps = 1300;
  uint64_t rx_delay_ps = 2000;

  // transmit side: the PHY samples this long after each TXC edge
  uint64_t tx_delay_ps = 2000;
  uint64_t tx_setup_ps = 1000;
  uint64_t tx_hold_ps = 1000;
  int minimum_gap = 12;

  // link
  bool partner = true;             // a link partner is connected
  bool keep_link = false;          // link up whatever PHY_RST_N and MDIO do (tests around a clk_sys reset)
  uint64_t autoneg_ps = 20000000;  // from restart to link up
  bool hold_while_down = true;     // host frames wait for the link instead of being lost

  // management
  int phy_address = 0;
  uint64_t mdc_min_period_ps = 400000;
  uint64_t mdc_min_high_ps = 160000;
  uint64_t mdc_min_low_ps = 160000;
  uint64_t mdio_setup_ps = 10000;
  uint64_t mdio_hold_ps = 10000;
  uint64_t mdio_output_delay_ps = 100000;   // PHY drives MDIO this long after MDC rises
  uint64_t reset_min_ps = 0;                // shortest PHY_RST_N pulse
  uint64_t reset_recovery_ps = 0;           // no MDC edge this long after PHY_RST_N rises
  std::array<uint16_t, 2> phy_id = {0x004D, 0x5201};

  // result frames: sequence must be the packet index in line order
  bool strict_result_order = true;

  size_t max_error_records = 200;
  size_t frame_history = 20000;
};

// Pins driven by the device
struct PhyDevicePins {
  bool txc = false;
  uint8_t txd = 0;
  bool tx_ctl = false;
  bool mdc = false;
  bool mdio_out = true;
  bool mdio_oe = false;
  bool phy_rst_n = true;
};

// Pins driven by the PHY
struct PhyPins {
  bool rxc = false;
  uint8_t rxd = 0;
  bool rx_ctl = false;
  bool mdio = true;   // the resolved MDIO line, pulled up when nobody drives it
};

struct MdioAccess {
  uint64_t time = 0;
  bool write = false;
  int phy = 0;
  int reg = 0;
  uint16_t data = 0;
};

class PhyHostModel {
public:
  explicit PhyHostModel(const PhyConfig& config = PhyConfig());

  // Time stepping, in picoseconds. The bench calls advance() for every
  // time it evaluates, then applies pins(), evaluates the device and hands
  // its outputs to observe(). next_event() is the next time the model must
  // be called even if nothing else happens.
  uint64_t next_event() const;
  void advance(uint64_t time);
  const PhyPins& pins() const { return out; }
  void observe(uint64_t time, const PhyDevicePins& device);

  // host transmit
  uint64_t send(const std::vector<uint8_t>& frame, const LineOptions& options = LineOptions());
  const LinePacket* packet(uint64_t id) const;
  bool line_idle() const { return queue.empty() && !on_line; }
  uint64_t packets_sent() const { return sent_count; }

  // host receive
  std::deque<DeviceFrame> frames;            // every frame seen, oldest first
  std::deque<DeviceMessage> messages;        // replies and any other message except results and status
  std::deque<ArpMessage> arp_messages;
  std::deque<ResultFrame> completed_frames;  // closed by their status packet
  std::map<uint16_t, ResultFrame> open_frames;
  std::map<uint16_t, uint64_t> closed_frames;   // frame number to the time of its status
  void allow_cut(uint64_t from, uint64_t to) { cut_windows.push_back({from, to}); }

  struct LineStatistics {
    uint64_t frames = 0, good = 0, bad = 0, cut = 0, dropped_link_down = 0;
    uint64_t symbols = 0;
    int64_t minimum_gap = -1;
  };
  const LineStatistics& statistics() const { return line_stats; }
  LineUse line_use(size_t first, size_t end) const;   // frames[first, end)

  // link and management
  void set_partner(bool present);
  void set_keep_link(bool keep);
  bool link_up() const { return link; }
  bool autoneg_complete() const { return link; }
  bool in_reset() const { return phy_reset; }
  std::string resolved_mode() const { return resolved; }
  uint16_t phy_register(int reg) const;
  std::vector<MdioAccess> mdio_log;
  uint64_t phy_resets() const { return reset_count; }
  std::vector<std::pair<uint64_t, uint64_t>> reset_log;   // PHY_RST_N fell, rose

  // errors, stored with their text; later ones only counted
  struct Error {
    uint64_t time;
    std::string kind;
    std::string text;
  };
  const std::vector<Error>& errors() const { return error_records; }
  const std::map<std::string, uint64_t>& error_counts() const { return counts_by_kind; }
  uint64_t error_total() const { return total_errors; }
  uint64_t errors_of(const std::string& kind) const;
  void clear_errors();
  void report(const std::string& kind, const std::string& text);

private:
  struct Symbol {
    uint8_t data = 0;
    bool valid = false;
    bool error = false;
  };

  // receive line
  void rx_edge(bool rising);
  Symbol next_symbol();
  void start_next_packet();

  // transmit line
  void tx_sample(bool rising);
  void tx_symbol(const Symbol& symbol);
  void finish_frame();
  void decode(DeviceFrame& frame);
  void decode_udp(const DeviceFrame& frame);
  void add_result(const DeviceMessage& message);
  void add_status(const DeviceMessage& message);
  void close_frame(ResultFrame& frame);

  // management
  void mdio_rising(uint64_t time);
  void mdio_schedule(uint64_t time, bool drive, bool value);
  void mdio_write(int reg, uint16_t data);
  uint16_t mdio_read(int reg);
  void reset_registers();
  void restart_autoneg(uint64_t time);
  void link_event(uint64_t time);

  PhyConfig config;
  uint64_t now = 0;
  PhyPins out;

  // receive line state
  uint64_t next_rise;
  uint64_t next_fall;
  std::deque<std::pair<uint64_t, bool>> rxc_edges;
  Symbol current;
  std::deque<LinePacket> queue;
  std::map<uint64_t, LinePacket> history;
  LinePacket active;
  bool on_line = false;
  uint64_t idle_symbols = 1000;
  int gap_needed = 0;
  uint64_t next_id = 1;
  uint64_t sent_count = 0;

  // transmit line state
  PhyDevicePins last;
  bool seen_first = false;
  std::deque<std::pair<uint64_t, bool>> tx_samples;   // time, rising
  uint64_t last_tx_change = 0;
  uint64_t last_tx_sample = 0;
  Symbol tx_half;
  bool have_half = false;
  bool in_frame = false;
  DeviceFrame building;
  std::vector<uint8_t> raw;
  bool frame_error = false;
  int64_t tx_idle = -1;
  std::vector<std::pair<uint64_t, uint64_t>> cut_windows;
  LineStatistics line_stats;

  // link
  bool link = false;
  bool phy_reset = false;
  uint64_t reset_fall = 0;
  uint64_t reset_rise = 0;
  bool reset_seen_rise = true;
  uint64_t link_at = UINT64_MAX;
  bool link_latched_low = true;
  bool reset_flagged = false;
  std::string resolved;
  uint64_t reset_count = 0;
  std::array<uint16_t, 32> registers{};

  // MDIO line state
  bool phy_drive = false;
  bool phy_value = true;
  std::deque<std::tuple<uint64_t, bool, bool>> mdio_plan;
  bool line_value = true;
  uint64_t line_change = 0;
  bool contention_flagged = false;
  uint64_t last_rise = 0, last_fall = 0;
  bool have_rise = false, have_fall = false;
  int ones = 0;
  bool resync = false;
  int frame_bit = -1;
  uint32_t frame_bits = 0;
  bool frame_read = false;
  bool frame_ours = false;
  int frame_phy = 0;
  int frame_register = 0;
  uint16_t read_value = 0;

  std::vector<Error> error_records;
  std::map<std::string, uint64_t> counts_by_kind;
  uint64_t total_errors = 0;
};

// Unit testbench of result_fmt: scheduler hand-off, arbiter result ports and the link
#include "Vresult_fmt.h"
#include "verilated.h"

#include <chrono>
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

namespace {

constexpr int CYCLES_PER_US = 125;
constexpr int STATUS_BEATS = 11;

// The formatter reads packets ahead of the link, so a packet chosen before
// a better frame arrived may still leave after it. The allowance is its
// packet queue (16) and ring (480 words) plus the packet on the link.
constexpr int AHEAD_PACKETS = 18;
constexpr int AHEAD_WORDS = 480 + 256;

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* pattern, ...) {
  char buffer[512];
  va_list arguments;
  va_start(arguments, pattern);
  std::vsnprintf(buffer, sizeof buffer, pattern, arguments);
  va_end(arguments);
  return buffer;
}

class Random {
public:
  explicit Random(uint64_t seed) : state(seed * 0x9E3779B97F4A7C15ull + 0x51ED27) {}
  uint64_t next() {
    state += 0x9E3779B97F4A7C15ull;
    uint64_t z = state;
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
  }
  int below(int limit) { return static_cast<int>(next() % static_cast<uint64_t>(limit)); }
  bool chance(int percent) { return below(100) < percent; }

private:
  uint64_t state;
};

struct Options {
  uint64_t seed = 1;
  std::string only;
  std::set<std::string> corrupt;
  bool list = false;
  bool verbose = false;
};

class CheckBook {
public:
  void pass(const std::string& check) { counts[check].passed++; }
  void fail(const std::string& check, const std::string& message) {
    Counts& entry = counts[check];
    entry.failed++;
    total_failures++;
    if (entry.failed <= 5)
      std::printf("FAIL %s: %s [clk_sys %llu]\n", check.c_str(), message.c_str(),
                  static_cast<unsigned long long>(clock ? *clock : 0));
    if (entry.failed == 6) std::printf("FAIL %s: further failures of this check not shown\n", check.c_str());
  }
  void expect(const std::string& check, bool good, const std::string& message) {
    if (good) pass(check);
    else fail(check, message);
  }
  uint64_t failures() const { return total_failures; }
  void report() const {
    std::printf("\n%-24s %10s %8s\n", "check", "passed", "failed");
    for (const auto& [name, entry] : counts)
      std::printf("%-24s %10llu %8llu\n", name.c_str(), static_cast<unsigned long long>(entry.passed),
                  static_cast<unsigned long long>(entry.failed));
  }
  const uint64_t* clock = nullptr;

private:
  struct Counts {
    uint64_t passed = 0, failed = 0;
  };
  std::map<std::string, Counts> counts;
  uint64_t total_failures = 0;
};

// A converged frame as the scheduler hands it over
struct Frame {
  int id = 0;
  uint16_t number = 0;
  int buffer = 0;
  int width = 0, height = 0;
  bool residue = false;
  bool status_only = false;
  uint32_t last_pixel_time = 0;
  uint32_t words[STATUS_BEATS] = {};
  uint32_t salt = 0;

  int beats_taken = 0;
  bool accepted = false;
  uint64_t accepted_cycle = 0;
  uint32_t accepted_time = 0;

  int packets_per_line() const { return width > 1024 ? 2 : 1; }
  int packets() const { return status_only ? 0 : height * packets_per_line(); }
  int next_sequence = 0;
  std::vector<uint8_t> packet_seen;
  bool status_seen = false;
  uint32_t last_result_time = 0;
  uint64_t last_read_cycle = 0;
  int reads_outstanding = 0;
  bool released = false;
  bool retired = false;           // finished and judged, off the books
  long words_landed = 0;
  bool sent_pulse = false, flagged_pulse = false;
  bool lost = false;
  bool done() const { return status_seen; }
};

struct Packet {
  int type = 0;
  uint16_t frame = 0, sequence = 0, line = 0, x = 0, flags = 0;
  int length = 0;
  std::vector<uint32_t> data;
  uint64_t header_cycle = 0;
  uint32_t header_time = 0;
};

struct Read {
  int buffer = 0, line = 0, word = 0, last = 0;
  int frame = -1;        // index into frames, -1 if no frame owns the buffer
  uint64_t due = 0;
  int returned = 0;
};

class Bench {
public:
  explicit Bench(const Options& bench_options) : options(bench_options), random(bench_options.seed), top(new Vresult_fmt) {
    checks.clock = &cycle;
    top->clk = 0;
    top->rst = 1;
    top->frame_valid = 0;
    top->result_ready = 0;
    top->result_data_ready = 0;
    for (int channel = 0; channel < 2; channel++) {
      top->req_ready[channel] = 0;
      top->rd_valid[channel] = 0;
      top->rd_last[channel] = 0;
      top->wr_accept[channel] = 0;
      top->wr_done[channel] = 0;
    }
    top->overdue_bound = overdue_bound;
    top->time_us = time_us;
    top->eval();
  }

  Options options;
  CheckBook checks;
  Random random;
  std::unique_ptr<Vresult_fmt> top;
  uint64_t cycle = 0;

  // time
  // starts near the wrap of the 16-bit frame numbers
  uint32_t time_us = 65000;
  int sub_us = 0;
  uint32_t overdue_bound = 80000;

  // scheduler side
  std::vector<Frame> frames;
  std::deque<int> to_hand;
  int hand_gap_percent = 30;

  // link
  int link_ready_percent = 80;
  int data_ready_percent = 90;
  uint64_t stall_until = 0;
  bool packet_open = false;
  Packet open;
  std::vector<Packet> packets;

  // arbiter result ports
  int request_ready_percent = 70;
  int latency_low = 6, latency_high = 30, slow_percent = 0;
  std::deque<Read> reads[2];

  // arbitration bookkeeping: packets and words of frame a sent while frame b was preferred
  std::map<std::pair<int, int>, std::pair<int, int>> ahead;
  uint64_t contests = 0, overdue_contests = 0;

  bool rst = true;
  int reset_age = 0;
  uint64_t reset_release = 0;
  int next_id = 0;
  bool lost_next = false;

  bool corrupt(const char* name) const { return options.corrupt.count(name) != 0; }

  void tick();
  void run(uint64_t cycles) {
    for (uint64_t k = 0; k < cycles; k++) tick();
  }
  bool run_until(const std::function<bool()>& done, uint64_t limit, const std::string& what) {
    for (uint64_t k = 0; k < limit; k++) {
      if (done()) return true;
      tick();
    }
    if (done()) return true;
    checks.fail("bench.progress", "waited " + std::to_string(limit) + " cycles for " + what);
    return false;
  }

  int hand(int width, int height, bool residue, bool status_only, int32_t age_us, int buffer = -1);
  void wait_frames(uint64_t limit = 2000000);
  void reset(int cycles);
  void end_of_test();

  static uint8_t pixel(uint32_t salt, int x, int y) {
    uint32_t value = salt ^ (static_cast<uint32_t>(x) * 0x9E3779B1u) ^ (static_cast<uint32_t>(y) * 0x85EBCA77u);
    value ^= value >> 15;
    value *= 0x2C1B3C6Du;
    value ^= value >> 12;
    return static_cast<uint8_t>(value);
  }

private:
  int owner_of(int buffer) const {
    for (size_t k = 0; k < frames.size(); k++)
      if (frames[k].accepted && !frames[k].lost && !frames[k].retired && !frames[k].released &&
          !frames[k].status_only && frames[k].buffer == buffer)
        return static_cast<int>(k);
    return -1;
  }
  // the newest frame of that number, so a number used again names the new frame
  int frame_of(uint16_t number) const {
    for (size_t k = frames.size(); k-- > 0;)
      if (frames[k].number == number && frames[k].beats_taken > 0) return static_cast<int>(k);
    return -1;
  }
  bool overdue(const Frame& frame, int slack) const {
    return static_cast<int64_t>(time_us) - frame.last_pixel_time > static_cast<int64_t>(overdue_bound) + slack;
  }
  bool timely(const Frame& frame, int slack) const {
    return static_cast<int64_t>(time_us) - frame.last_pixel_time < static_cast<int64_t>(overdue_bound) - slack;
  }
  void on_request(int channel);
  void on_header();
  void on_packet();
  void on_release(int buffer);
  void judge_arbitration();
  int preferred(const Frame& a, const Frame& b, bool* overdue_case) const;
  std::vector<int> live_frames() const;
  void count_arbitration(int a, const Packet& packet);
};

int Bench::hand(int width, int height, bool residue, bool status_only, int32_t age_us, int buffer) {
  Frame frame;
  frame.id = next_id++;
  frame.width = width;
  frame.height = height;
  frame.residue = residue;
  frame.status_only = status_only;
  if (buffer < 0) {
    // a buffer no live frame holds
    std::set<int> used;
    for (const Frame& other : frames)
      if (!other.lost && !other.retired && !other.released && !other.status_only) used.insert(other.buffer);
    do buffer = random.below(32);
    while (used.count(buffer));
  }
  frame.buffer = buffer;
  frame.last_pixel_time = time_us - static_cast<uint32_t>(age_us);
  // The camera numbers frames in capture order, so numbers rise with the
  // last-pixel time; taking the number from that time keeps it so.
  for (bool clash = true; clash;) {
    clash = false;
    for (const Frame& other : frames)
      if (!other.retired && other.last_pixel_time == frame.last_pixel_time) {
        frame.last_pixel_time--;
        clash = true;
      }
  }
  frame.number = static_cast<uint16_t>(frame.last_pixel_time);
  frame.salt = static_cast<uint32_t>(random.next());
  uint32_t flags = status_only ? (1u << random.below(6)) | (random.chance(30) ? 0x40 : 0) : (random.chance(20) ? 0x40 : 0);
  if (status_only && flags == 0x40) flags |= 1;
  frame.words[0] = flags;
  frame.words[1] = static_cast<uint32_t>(width);
  frame.words[2] = static_cast<uint32_t>(height);
  frame.words[3] = static_cast<uint32_t>(random.below(3));
  frame.words[4] = residue;
  for (int word = 5; word < STATUS_BEATS; word++) frame.words[word] = static_cast<uint32_t>(random.next());
  frame.packet_seen.assign(static_cast<size_t>(frame.packets()), 0);
  // the planted fault of the self-check takes the first frame after a reset as lost
  frame.lost = lost_next;
  lost_next = false;
  frames.push_back(frame);
  to_hand.push_back(static_cast<int>(frames.size()) - 1);
  if (options.verbose)
    std::printf("  frame %u: %d x %d%s%s, buffer %d, last pixel %u us ago\n", frame.number, width, height,
                residue ? " residue" : "", status_only ? " status only" : "", buffer, age_us);
  return static_cast<int>(frames.size()) - 1;
}

void Bench::tick() {
  // time
  if (++sub_us == CYCLES_PER_US) {
    sub_us = 0;
    time_us++;
  }
  top->time_us = time_us;
  top->overdue_bound = overdue_bound;
  top->rst = rst;

  // scheduler hand-off, one status word a beat
  bool offering = !to_hand.empty() && !rst && !random.chance(hand_gap_percent);
  if (offering) {
    const Frame& frame = frames[static_cast<size_t>(to_hand.front())];
    top->frame_valid = 1;
    top->frame_number = frame.number;
    top->frame_buffer = frame.buffer;
    top->frame_width = frame.width;
    top->frame_height = frame.height;
    top->frame_residue = frame.residue;
    top->frame_status_only = frame.status_only;
    top->frame_last_pixel_time = frame.last_pixel_time;
    top->frame_status_word = frame.words[frame.beats_taken];
    top->frame_status_last = frame.beats_taken == STATUS_BEATS - 1;
  } else {
    top->frame_valid = 0;
    top->frame_status_word = static_cast<uint32_t>(random.next());
    top->frame_status_last = random.chance(50);
  }

  // link: a header only when no packet is open, as udp_core takes them
  bool stalled = cycle < stall_until;
  top->result_ready = !rst && !packet_open && !stalled && random.chance(link_ready_percent);
  top->result_data_ready = !rst && packet_open && !stalled && random.chance(data_ready_percent);

  // arbiter: requests taken at random, read words in request order without back-pressure
  bool read_beat[2] = {false, false};
  for (int channel = 0; channel < 2; channel++) {
    top->req_ready[channel] = !rst && random.chance(request_ready_percent);
    top->wr_accept[channel] = 0;
    top->wr_done[channel] = 0;
    top->rd_valid[channel] = 0;
    top->rd_last[channel] = 0;
    top->rd_data[channel] = static_cast<uint32_t>(random.next());
    if (!reads[channel].empty() && reads[channel].front().due <= cycle && !rst) {
      Read& read = reads[channel].front();
      int word = read.word + read.returned;
      uint32_t salt = read.frame >= 0 ? frames[static_cast<size_t>(read.frame)].salt : 0xDEAD;
      uint32_t data = 0;
      for (int lane = 0; lane < 4; lane++) data |= uint32_t(pixel(salt, word * 4 + lane, read.line)) << (8 * lane);
      top->rd_valid[channel] = 1;
      top->rd_data[channel] = data;
      top->rd_last[channel] = read.returned == read.last;
      read_beat[channel] = true;
    }
  }

  top->clk = 0;
  top->eval();

  bool frame_taken = offering && top->frame_ready;
  bool header_taken = top->result_valid && top->result_ready;
  bool data_taken = top->result_data_valid && top->result_data_ready;
  bool requested[2];
  for (int channel = 0; channel < 2; channel++) requested[channel] = top->req_valid[channel] && top->req_ready[channel];
  if (header_taken) {
    open = Packet();
    open.type = top->result_type;
    open.frame = top->result_frame;
    open.sequence = top->result_sequence;
    open.line = top->result_line;
    open.x = top->result_x;
    open.length = top->result_length;
    open.flags = top->result_flags;
    open.header_cycle = cycle;
    open.header_time = time_us;
  }
  uint32_t data_word = top->result_data;
  bool release = top->buffer_release;
  int release_id = top->buffer_release_id;
  bool sent = top->frame_sent;
  bool flagged = top->frame_flagged;

  if (rst && reset_age > 0) {
    bool quiet = !top->frame_ready && !top->result_valid && !top->result_data_valid && !top->req_valid[0] &&
                 !top->req_valid[1] && !release && !sent && !flagged;
    checks.expect("reset.ready", quiet != corrupt("reset.ready"), "a ready, valid or pulse output is high during reset");
  }

  // the requests of this edge, before the edge changes them
  Read taken[2];
  for (int channel = 0; channel < 2; channel++)
    if (requested[channel]) {
      taken[channel].buffer = top->req_buffer[channel];
      taken[channel].line = top->req_line[channel];
      taken[channel].word = top->req_word[channel];
      taken[channel].last = top->req_last[channel];
      if (top->req_write[channel]) checks.fail("memory.request", format("channel %d: a write request", channel));
    }

  top->clk = 1;
  top->eval();
  cycle++;
  if (rst) reset_age++;
  else reset_age = 0;

  if (frame_taken) {
    Frame& frame = frames[static_cast<size_t>(to_hand.front())];
    frame.beats_taken++;
    if (frame.beats_taken == STATUS_BEATS) {
      frame.accepted = true;
      frame.accepted_cycle = cycle;
      frame.accepted_time = time_us;
      to_hand.pop_front();
    }
  }
  for (int channel = 0; channel < 2; channel++) {
    if (read_beat[channel]) {
      Read& read = reads[channel].front();
      if (read.frame >= 0) {
        frames[static_cast<size_t>(read.frame)].last_read_cycle = cycle;
        frames[static_cast<size_t>(read.frame)].words_landed++;
      }
      if (read.returned++ == read.last) {
        if (read.frame >= 0) frames[static_cast<size_t>(read.frame)].reads_outstanding--;
        reads[channel].pop_front();
      }
    }
    if (requested[channel]) {
      taken[channel].due = cycle + static_cast<uint64_t>(random.chance(slow_percent) ? 200 + random.below(2000)
                                                         : latency_low + random.below(latency_high - latency_low + 1));
      reads[channel].push_back(taken[channel]);
      on_request(channel);
    }
  }
  if (header_taken) {
    packet_open = true;
    on_header();
    if (open.length == 0) {
      packet_open = false;
      on_packet();
    }
  }
  if (data_taken) {
    if (!packet_open) {
      checks.fail("packet.header", "a data beat taken with no packet open");
    } else {
      open.data.push_back(data_word);
      if (static_cast<int>(open.data.size()) * 4 >= open.length) {
        packet_open = false;
        on_packet();
      }
    }
  }
  // the first edge of a reset may still carry a pulse from before it
  if (rst && reset_age == 1) release = sent = flagged = false;
  if (release) on_release(release_id);
  if (sent || flagged) {
    // the pulse names no frame, so it goes to the oldest finished frame still owed one
    bool matched = false;
    for (Frame& frame : frames) {
      if (frame.lost || frame.retired || !frame.status_seen) continue;
      if (sent && !frame.status_only && !frame.sent_pulse) {
        frame.sent_pulse = matched = true;
        break;
      }
      if (flagged && frame.status_only && !frame.flagged_pulse) {
        frame.flagged_pulse = matched = true;
        break;
      }
    }
    // a pulse may come with the last result packet, before the status packet
    if (!matched)
      for (Frame& frame : frames) {
        if (frame.lost || frame.retired || !frame.accepted || frame.status_seen) continue;
        if (sent && !frame.status_only && !frame.sent_pulse && frame.next_sequence == frame.packets()) {
          frame.sent_pulse = matched = true;
          break;
        }
        if (flagged && frame.status_only && !frame.flagged_pulse) {
          frame.flagged_pulse = matched = true;
          break;
        }
      }
    checks.expect("frame.count", matched, format("frame_%s pulse with no frame owed one", sent ? "sent" : "flagged"));
  }
  judge_arbitration();
}

void Bench::on_request(int channel) {
  Read& read = reads[channel].back();
  int owner = owner_of(read.buffer);
  read.frame = owner;
  if (owner < 0) {
    checks.fail("memory.request", format("channel %d: read of buffer %d, which no frame being sent holds", channel, read.buffer));
    return;
  }
  Frame& frame = frames[static_cast<size_t>(owner)];
  frame.reads_outstanding++;
  int words = frame.width / 4;
  bool good = read.line < frame.height && read.line % 2 == channel && read.word + read.last < words &&
              read.word + read.last < 512;
  if (corrupt("memory.request") && read.line == 0) good = false;
  checks.expect("memory.request", good,
                format("channel %d: buffer %d line %d words %d to %d, frame %d x %d", channel, read.buffer, read.line,
                       read.word, read.word + read.last, frame.width, frame.height));
}

void Bench::on_header() {
  int index = frame_of(open.frame);
  if (index < 0 || frames[static_cast<size_t>(index)].lost || frames[static_cast<size_t>(index)].retired) {
    bool lost = index >= 0 && frames[static_cast<size_t>(index)].lost;
    checks.fail(lost ? "reset.lost" : "packet.header",
                format("packet type %02x of frame %u, which %s", open.type, open.frame,
                       lost ? "a reset has lost" : index < 0 ? "was never handed over" : "has finished"));
    return;
  }
  Frame& frame = frames[static_cast<size_t>(index)];
  if (!frame.accepted)
    checks.fail("packet.header", format("packet of frame %u before all its status words were taken", frame.number));
  if (open.type == 0x20 && frame.status_only)
    checks.fail("status.order", format("result packet of frame %u, which is status only", frame.number));
  if (open.type == 0x21) {
    if (frame.status_seen) checks.fail("status.order", format("second status packet of frame %u", frame.number));
    bool complete = frame.next_sequence == frame.packets();
    checks.expect("status.order", complete && !corrupt("status.order"),
                  format("status of frame %u after %d of its %d result packets", frame.number, frame.next_sequence,
                         frame.packets()));
    checks.expect("packet.header", open.length == 48, format("status packet of %d bytes", open.length));
    return;
  }
  if (open.type != 0x20) {
    checks.fail("packet.header", format("packet type %02x", open.type));
    return;
  }
  // sequence, line and x in raster order, the last flag on the last packet
  int sequence = frame.next_sequence++;
  if (sequence < frame.packets()) frame.packet_seen[static_cast<size_t>(sequence)]++;
  int per_line = frame.packets_per_line();
  int line = sequence / per_line;
  int x = (sequence % per_line) * 1024;
  int length = std::min(frame.width - x, 1024);
  bool last = sequence == frame.packets() - 1;
  uint16_t flags = static_cast<uint16_t>((frame.residue ? 1 : 0) | (last ? 2 : 0));
  if (corrupt("packet.order") && sequence == 3) line++;
  checks.expect("packet.order", open.sequence == sequence && open.line == line && open.x == x,
                format("frame %u packet %d: sequence %u line %u x %u, expected sequence %d line %d x %d", frame.number,
                       sequence, open.sequence, open.line, open.x, sequence, line, x));
  bool header_good = open.length == length && open.flags == flags;
  if (corrupt("packet.header") && sequence == 1) header_good = false;
  checks.expect("packet.header", header_good,
                format("frame %u packet %d: length %d flags %x, expected %d and %x", frame.number, sequence, open.length,
                       open.flags, length, flags));
  if (last) frame.last_result_time = time_us;
  if (options.verbose)
    std::printf("  packet %u of frame %u at %u us%s\n", open.sequence, frame.number, time_us,
                overdue(frame, 0) ? ", overdue" : "");
  count_arbitration(index, open);
}

void Bench::on_packet() {
  Packet packet = open;
  packets.push_back(packet);
  int index = frame_of(packet.frame);
  if (index < 0 || frames[static_cast<size_t>(index)].lost || frames[static_cast<size_t>(index)].retired) return;
  Frame& frame = frames[static_cast<size_t>(index)];
  if (packet.type == 0x21) {
    // status words are big-endian u32, the first byte on the wire in bits 7:0
    bool good = packet.data.size() == 12;
    std::string wrong;
    for (int word = 0; word < 12 && good; word++) {
      uint32_t beat = packet.data[static_cast<size_t>(word)];
      uint32_t value = (beat >> 24) | ((beat >> 8) & 0xFF00) | ((beat << 8) & 0xFF0000) | (beat << 24);
      if (word < STATUS_BEATS) {
        uint32_t expected = frame.words[word] ^ (corrupt("status.payload") && word == 5 ? 1 : 0);
        if (value != expected) {
          good = false;
          wrong = format("word %d is %08x, expected %08x", word, value, expected);
        }
      } else {
        // latency: last pixel to the last result packet being queued, which
        // lies between the hand-off and the status packet
        uint32_t low = frame.accepted_time - frame.last_pixel_time;
        uint32_t high = packet.header_time - frame.last_pixel_time + 1;
        bool in_window = value >= low && value <= high;
        if (corrupt("status.latency")) in_window = !in_window;
        checks.expect("status.latency", in_window,
                      format("frame %u latency %u us, expected %u to %u", frame.number, value, low, high));
      }
    }
    checks.expect("status.payload", good, format("frame %u status: %s", frame.number,
                                                 packet.data.size() == 12 ? wrong.c_str() : "not 12 words"));
    frame.status_seen = true;
    return;
  }
  int sequence = frame.next_sequence - 1;
  int per_line = frame.packets_per_line();
  int line = sequence / per_line;
  int x = (sequence % per_line) * 1024;
  int differences = 0, first = -1;
  for (size_t beat = 0; beat < packet.data.size(); beat++)
    for (int lane = 0; lane < 4; lane++) {
      int pixel_x = x + static_cast<int>(beat) * 4 + lane;
      uint8_t got = static_cast<uint8_t>(packet.data[beat] >> (8 * lane));
      uint8_t want = pixel(frame.salt, pixel_x, line);
      if (corrupt("packet.data") && sequence == 2 && beat == 0 && lane == 0) want ^= 1;
      if (got != want) {
        if (first < 0) first = pixel_x;
        differences++;
      }
    }
  checks.expect("packet.data", differences == 0,
                format("frame %u line %d: %d pixels differ, the first at x %d", frame.number, line, differences, first));
}

void Bench::on_release(int buffer) {
  int owner = -1;
  for (size_t k = 0; k < frames.size(); k++)
    if (frames[k].accepted && !frames[k].released && frames[k].buffer == buffer && !frames[k].lost && !frames[k].retired)
      owner = static_cast<int>(k);
  if (owner < 0) {
    checks.fail("buffer.release", format("buffer %d released, which no frame being sent holds", buffer));
    return;
  }
  Frame& frame = frames[static_cast<size_t>(owner)];
  frame.released = true;
  // every word of the frame must have landed before its buffer goes back
  long words = static_cast<long>(frame.width / 4) * frame.height;
  bool good = !frame.status_only && frame.reads_outstanding == 0 && frame.words_landed >= words;
  if (corrupt("buffer.release")) good = false;
  checks.expect("buffer.release", good,
                format("buffer %d of frame %u released %s", buffer, frame.number,
                       frame.status_only ? "for a status-only frame" : "with reads outstanding"));
}

// Which of two frames with packets left must go first: 1 for b, 0 for
// neither, -1 while either is within a microsecond of its bound.
int Bench::preferred(const Frame& a, const Frame& b, bool* overdue_case) const {
  bool a_timely = timely(a, 1), a_overdue = overdue(a, 1);
  bool b_timely = timely(b, 1), b_overdue = overdue(b, 1);
  if ((!a_timely && !a_overdue) || (!b_timely && !b_overdue)) return -1;
  *overdue_case = b_timely && a_overdue;
  if (*overdue_case) return 1;
  if (b_timely && a_timely && b.last_pixel_time + 1 < a.last_pixel_time) return 1;
  return 0;
}

std::vector<int> Bench::live_frames() const {
  std::vector<int> live;
  for (size_t k = 0; k < frames.size(); k++) {
    const Frame& frame = frames[k];
    if (frame.accepted && !frame.lost && !frame.retired && !frame.status_only && frame.next_sequence < frame.packets())
      live.push_back(static_cast<int>(k));
  }
  return live;
}

// A pair's count starts again whenever the waiting frame is not preferred.
void Bench::judge_arbitration() {
  std::vector<int> live = live_frames();
  for (int a : live)
    for (int b : live) {
      bool overdue_case = false;
      if (a != b && preferred(frames[static_cast<size_t>(a)], frames[static_cast<size_t>(b)], &overdue_case) == 0)
        ahead[{a, b}] = {0, 0};
    }
}

void Bench::count_arbitration(int a, const Packet& packet) {
  for (int b : live_frames()) {
    if (b == a) continue;
    const Frame& fa = frames[static_cast<size_t>(a)];
    const Frame& fb = frames[static_cast<size_t>(b)];
    bool overdue_case = false;
    if (preferred(fa, fb, &overdue_case) != 1) continue;
    auto& entry = ahead[{a, b}];
    entry.first++;
    entry.second += (packet.length + 3) / 4;
    if (entry.first == 1) (overdue_case ? overdue_contests : contests)++;
    const char* check = overdue_case ? "arbitration.overdue" : "arbitration.deadline";
    bool within = entry.first <= AHEAD_PACKETS && entry.second <= AHEAD_WORDS;
    if (corrupt(check) && entry.first == 1) within = false;
    checks.expect(check, within,
                  format("frame %u (%s, last pixel %u us) sent packet %u while frame %u (timely, last pixel %u us) "
                         "waited, %d packets and %d words since it was preferred",
                         fa.number, overdue_case ? "overdue" : "timely", fa.last_pixel_time, packet.sequence, fb.number,
                         fb.last_pixel_time, entry.first, entry.second));
  }
}

void Bench::wait_frames(uint64_t limit) {
  run_until([&] {
    for (const Frame& frame : frames)
      if (!frame.lost && !frame.retired && !frame.done()) return false;
    return to_hand.empty() && !packet_open;
  }, limit, "every frame's status packet");
  run(200);
}

void Bench::reset(int cycles) {
  rst = true;
  for (Frame& frame : frames)
    if (!frame.done() && !frame.retired) frame.lost = true;
  lost_next = corrupt("reset.lost");
  to_hand.clear();
  packet_open = false;
  for (auto& channel : reads) channel.clear();
  ahead.clear();
  run(static_cast<uint64_t>(cycles));
  rst = false;
  reset_release = cycle;
}

void Bench::end_of_test() {
  wait_frames();
  for (const Frame& frame : frames) {
    if (frame.lost || frame.retired) continue;
    int missing = 0, repeated = 0;
    for (uint8_t seen : frame.packet_seen) {
      missing += seen == 0;
      repeated += seen > 1;
    }
    checks.expect("packet.order", missing == 0 && repeated == 0 && frame.next_sequence == frame.packets(),
                  format("frame %u: %d packets missing, %d repeated, %d sent of %d", frame.number, missing, repeated,
                         frame.next_sequence, frame.packets()));
    checks.expect("status.order", frame.status_seen, format("frame %u has no status packet", frame.number));
    checks.expect("buffer.release", frame.status_only ? !frame.released : frame.released,
                  format("frame %u (%s) buffer %d %s", frame.number, frame.status_only ? "status only" : "with results",
                         frame.buffer, frame.released ? "released" : "never released"));
    bool pulse = frame.status_only ? frame.flagged_pulse && !frame.sent_pulse : frame.sent_pulse && !frame.flagged_pulse;
    checks.expect("frame.count", pulse != corrupt("frame.count"),
                  format("frame %u (%s): frame_sent %d, frame_flagged %d", frame.number,
                         frame.status_only ? "status only" : "with results", frame.sent_pulse, frame.flagged_pulse));
  }
  // finished frames leave the books, so buffers can be reused
  for (Frame& frame : frames) frame.retired = true;
}

// tests

void power_up(Bench& bench) {
  bench.reset(20);
  bench.run(50);
}

void one_frame(Bench& bench) {
  struct Shape {
    int width, height;
    bool residue;
  };
  for (const Shape& shape : {Shape{200, 5, false}, Shape{1100, 3, true}, Shape{2048, 2, false}, Shape{8, 2, true},
                             Shape{1024, 3, false}, Shape{1028, 2, true}, Shape{4, 2, false}}) {
    bench.hand(shape.width, shape.height, shape.residue, false, 50);
    bench.wait_frames();
  }
  bench.end_of_test();
}

void status_only(Bench& bench) {
  bench.hand(384, 192, false, true, 10);
  bench.wait_frames();
  bench.hand(300, 4, true, false, 10);
  bench.hand(2048, 2048, false, true, 10);
  bench.hand(64, 3, false, false, 10);
  bench.wait_frames();
  bench.end_of_test();
}

// Two or three frames waiting together: the earlier deadline first, timely before overdue.
void arbitration(Bench& bench) {
  bench.overdue_bound = 5000;
  // the newer frame has the earlier last pixel, so it must overtake
  bench.hand(2048, 24, false, false, 100);
  bench.run(300);
  bench.hand(1500, 20, true, false, 400);
  bench.wait_frames();

  // three together: the third waits for a slot and then goes by its deadline
  bench.hand(2048, 16, false, false, 50);
  bench.hand(1024, 30, false, false, 700);
  bench.hand(800, 30, true, false, 900);
  bench.wait_frames();

  // two timely frames on either side of the wrap of the 16-bit frame numbers
  if (bench.time_us < 65536 + 20) bench.run((65536 + 20 - bench.time_us) * CYCLES_PER_US);
  bench.hand(2048, 16, false, false, 10);
  bench.run(300);
  int32_t before_wrap = static_cast<int32_t>(bench.time_us - 65530);
  bench.checks.expect("bench.progress", before_wrap > 0 && before_wrap < 4000, "the wrap of frame numbers not reached");
  bench.hand(1500, 12, true, false, before_wrap);
  bench.wait_frames();

  // an overdue frame behind a timely one, older or not
  bench.hand(2048, 20, false, false, 6000);
  bench.run(200);
  bench.hand(2048, 20, true, false, 10);
  bench.wait_frames();

  // a frame turning overdue while it is sent gives way to a timely one
  bench.hand(2048, 40, false, false, 4900);
  bench.run(400);
  bench.hand(2048, 20, false, false, 3000);
  bench.wait_frames();

  // both overdue, and a status-only frame among them
  bench.hand(1200, 10, false, false, 9000);
  bench.hand(256, 6, false, true, 7000);
  bench.hand(1200, 10, false, false, 8000);
  bench.wait_frames();
  bench.overdue_bound = 80000;
  bench.end_of_test();
  std::printf("  %llu deadline contests, %llu overdue contests\n", static_cast<unsigned long long>(bench.contests),
              static_cast<unsigned long long>(bench.overdue_contests));
}

void link_stall(Bench& bench) {
  bench.hand(2048, 8, true, false, 20);
  bench.run(3000);
  bench.stall_until = bench.cycle + 40000;
  bench.hand(640, 12, false, false, 10);
  bench.run_until([&] { return bench.cycle >= bench.stall_until; }, 50000, "the stall to end");
  bench.link_ready_percent = 10;
  bench.data_ready_percent = 15;
  bench.hand(1100, 6, false, false, 10);
  bench.hand(12, 40, true, false, 10);
  bench.wait_frames(4000000);
  bench.link_ready_percent = 80;
  bench.data_ready_percent = 90;

  // slow memory with the link stalled in bursts
  bench.slow_percent = 20;
  bench.request_ready_percent = 30;
  for (int k = 0; k < 3; k++) {
    bench.hand(8 + 4 * bench.random.below(511), 2 + bench.random.below(8), bench.random.chance(50), false, 5);
    bench.stall_until = bench.cycle + static_cast<uint64_t>(bench.random.below(5000));
  }
  bench.wait_frames(4000000);
  bench.slow_percent = 0;
  bench.request_ready_percent = 70;
  bench.end_of_test();
}

void reset_mid_packet(Bench& bench) {
  for (int round = 0; round < 6; round++) {
    bench.hand(2048, 10, round % 2, false, 30);
    bench.hand(700, 10, false, round == 4, 20);
    // inside a result packet's data beats, inside a status packet, or with
    // a header offered on a stalled link
    size_t start = bench.packets.size();
    size_t wanted = start + 1 + static_cast<size_t>(bench.random.below(12));
    if (round == 4) {
      bench.run_until([&] { return bench.packet_open && bench.open.type == 0x21 && bench.open.data.size() > 2; },
                      400000, "a status packet in progress");
    } else if (round == 5) {
      bench.run_until([&] { return bench.packets.size() > wanted; }, 400000, "packets before the stall");
      bench.stall_until = bench.cycle + 100000;
      bench.run_until([&] { return bench.top->result_valid && !bench.packet_open; }, 400000, "a header on the stalled link");
    } else {
      bench.run_until([&] { return bench.packet_open && bench.packets.size() >= wanted && bench.open.data.size() > 3; },
                      400000, "a packet in progress");
      bench.run(static_cast<uint64_t>(bench.random.below(20)));
    }
    if (bench.options.verbose)
      std::printf("  reset with %s packet %u of frame %u open, %zu words in\n", bench.open.type == 0x21 ? "status" : "result",
                  bench.open.sequence, bench.open.frame, bench.open.data.size());
    // reset_sync holds a domain reset for at least three clocks
    bench.reset(3 + bench.random.below(8));
    bench.stall_until = 0;

    // a frame in the first cycle after the release
    bench.hand_gap_percent = 0;
    bench.hand(1100, 4, true, false, 10);
    bench.tick();
    bench.hand_gap_percent = 30;
    bench.hand(96, 3, false, round == 2, 10);
    bench.wait_frames();
    bench.end_of_test();
  }
}

void random_traffic(Bench& bench) {
  bench.overdue_bound = 3000;
  for (int k = 0; k < 40; k++) {
    int width = 4 * (1 + bench.random.below(512));
    int height = 2 + bench.random.below(k % 5 == 0 ? 40 : 8);
    bench.link_ready_percent = 30 + bench.random.below(71);
    bench.data_ready_percent = 30 + bench.random.below(71);
    bench.hand(width, height, bench.random.chance(50), bench.random.chance(15), bench.random.below(5000));
    if (bench.random.chance(40)) bench.run(static_cast<uint64_t>(bench.random.below(20000)));
    if (bench.to_hand.size() > 2) bench.run_until([&] { return bench.to_hand.size() <= 1; }, 2000000, "a hand-off");
  }
  bench.wait_frames(8000000);
  bench.link_ready_percent = 80;
  bench.data_ready_percent = 90;
  bench.overdue_bound = 80000;
  bench.end_of_test();
  std::printf("  %llu deadline contests, %llu overdue contests\n", static_cast<unsigned long long>(bench.contests),
              static_cast<unsigned long long>(bench.overdue_contests));
}

struct Test {
  const char* name;
  void (*run)(Bench&);
};

const Test TESTS[] = {
    {"one_frame", one_frame},
    {"status_only", status_only},
    {"arbitration", arbitration},
    {"link_stall", link_stall},
    {"reset_mid_packet", reset_mid_packet},
    {"random_traffic", random_traffic},
};

}  // namespace

int main(int argc, char** argv) {
  Options options;
  for (int k = 1; k < argc; k++) {
    std::string argument = argv[k];
    auto value = [&](const char* key) -> const char* {
      size_t length = std::strlen(key);
      return argument.compare(0, length, key) == 0 ? argument.c_str() + length : nullptr;
    };
    if (const char* text = value("--seed=")) options.seed = std::strtoull(text, nullptr, 0);
    else if (const char* text = value("--only=")) options.only = text;
    else if (const char* text = value("--corrupt=")) {
      std::string list = text;
      size_t start = 0;
      while (start <= list.size()) {
        size_t end = list.find(',', start);
        if (end == std::string::npos) end = list.size();
        if (end > start) options.corrupt.insert(list.substr(start, end - start));
        start = end + 1;
      }
    } else if (argument == "--verbose") options.verbose = true;
    else if (argument == "--list") options.list = true;
    else if (argument.compare(0, 1, "+") == 0) continue;
    else {
      std::fprintf(stderr, "unknown argument %s\n", argument.c_str());
      return 2;
    }
  }
  if (options.list) {
    for (const Test& test : TESTS) std::printf("%s\n", test.name);
    return 0;
  }

  // flops the reset does not reach start at random values
  Verilated::randReset(2);
  Verilated::randSeed(static_cast<int>(options.seed));

  auto clock_start = std::chrono::steady_clock::now();
  Bench bench(options);
  std::printf("result bench, seed %llu%s%s\n", static_cast<unsigned long long>(options.seed),
              options.only.empty() ? "" : ", only ", options.only.c_str());
  int passed = 0, failed = 0;
  power_up(bench);
  bool powered = bench.checks.failures() == 0;
  std::printf("%s power_up (%llu clk_sys cycles)\n", powered ? "PASS" : "FAIL",
              static_cast<unsigned long long>(bench.cycle));
  (powered ? passed : failed)++;

  bool ran_any = false;
  for (const Test& test : TESTS) {
    if (!options.only.empty() && std::string(test.name).find(options.only) == std::string::npos) continue;
    ran_any = true;
    uint64_t failures = bench.checks.failures();
    uint64_t start = bench.cycle;
    auto wall = std::chrono::steady_clock::now();
    test.run(bench);
    bool ok = bench.checks.failures() == failures;
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall).count();
    std::printf("%s %s (%llu clk_sys cycles, %.1f s)\n", ok ? "PASS" : "FAIL", test.name,
                static_cast<unsigned long long>(bench.cycle - start), seconds);
    std::fflush(stdout);
    (ok ? passed : failed)++;
  }
  if (!ran_any) {
    std::printf("FAIL no test matches --only=%s\n", options.only.c_str());
    failed++;
  }

  bench.checks.report();
  double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - clock_start).count();
  std::printf("\n%llu clk_sys cycles, %zu frames, %zu packets, %.1f s\n", static_cast<unsigned long long>(bench.cycle),
              bench.frames.size(), bench.packets.size(), seconds);
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}

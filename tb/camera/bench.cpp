// Unit testbench of cam_capture: camera pins on clk_cam, scheduler and arbiter camera ports on clk_sys
#include "Vcam_capture.h"
#include "verilated.h"

#include <algorithm>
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

constexpr uint64_t SYS_HALF_PS = 4000;
constexpr int CONTEXTS = 4;

// frame_end_flags bits, as the status flags
constexpr unsigned FLAG_SHORT = 1u << 0;
constexpr unsigned FLAG_LENGTH = 1u << 1;
constexpr unsigned FLAG_LOST = 1u << 2;
constexpr unsigned FLAG_RESET = 1u << 5;
constexpr unsigned FLAG_OVERFLOW = 1u << 8;

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* pattern, ...) {
  char buffer[512];
  va_list arguments;
  va_start(arguments, pattern);
  std::vsnprintf(buffer, sizeof buffer, pattern, arguments);
  va_end(arguments);
  return buffer;
}

// The seed is mixed once before use. Unmixed, seed s + 1 gave the stream
// of seed s one draw later, and some pairs of seeds ran the same tests.
// Every test draws from a stream of its own, from the seed and its name,
// so that a test added or changed ahead of it leaves its draws alone.
class Random {
public:
  explicit Random(uint64_t seed, const std::string& name = "") : state(seed * 0x9E3779B97F4A7C15ull + 0x51ED27) {
    // FNV-1a of the name
    uint64_t hash = 0xCBF29CE484222325ull;
    for (char letter : name) hash = (hash ^ static_cast<unsigned char>(letter)) * 0x100000001B3ull;
    state ^= hash;
    state = next();
  }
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
    std::fflush(stdout);
  }
  void expect(const std::string& check, bool good, const std::string& message) {
    if (good) pass(check);
    else fail(check, message);
  }
  uint64_t failures() const { return total_failures; }
  void report() const {
    std::printf("\n%-20s %10s %8s\n", "check", "passed", "failed");
    for (const auto& [name, entry] : counts)
      std::printf("%-20s %10llu %8llu\n", name.c_str(), static_cast<unsigned long long>(entry.passed),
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

uint8_t pixel(uint32_t salt, int x, int y) {
  uint32_t value = salt ^ (static_cast<uint32_t>(x) * 0x9E3779B1u) ^ (static_cast<uint32_t>(y) * 0x85EBCA77u);
  value ^= value >> 15;
  value *= 0x2C1B3C6Du;
  value ^= value >> 12;
  return static_cast<uint8_t>(value);
}

// The arbiter's and the scheduler's pace: percentages of clocks with
// req_ready and with a word taken, the latest acknowledge and the latest
// answer in clk_sys cycles
struct Pace {
  int ready = 60, accept = 80, done_delay = 16, answer = 120;
};

// One frame as the camera sends it: beats per line and blanking in clk_cam cycles
struct Shot {
  int id = 0;
  uint32_t salt = 0;
  std::vector<int> beats;        // beats of each line sent
  int front = 6, gap = 12, back = 6, idle = 24;

  // what the frame must give
  int width = 0, height = 0;     // context geometry
  bool start_expected = true;    // capture enabled at FV rise
  bool drop = false;             // the scheduler answers frame_drop
  unsigned required = 0;         // flags that must be set
  unsigned allowed = 0;          // flags that may be set besides them
  bool exact = true;             // every pixel must land
  bool paced = false;            // pace taken up when the frame starts
  Pace pace;

  // outcome
  int frame = -1;                // index of the frame record, once started
  uint64_t rise_cycle = 0;       // clk_cam cycle of the FV rise
  bool sent = false;             // FV has fallen
};

// The camera pins, one clk_cam cycle at a time
class Camera {
public:
  std::deque<Shot*> queue;
  Shot* current = nullptr;
  bool fv = false, lv = false;
  uint16_t data = 0;
  int line = 0, beat = 0;
  uint64_t cycles = 0;
  uint32_t fv_history = 0, lv_history = 0;   // newest sample in bit 0
  std::function<void(Shot&)> on_rise;

  enum Phase { IDLE, FRONT, LINE, GAP, BACK } phase = IDLE;
  int left = 0;

  bool busy() const { return current != nullptr || !queue.empty(); }

  // outputs for the next rising edge
  void step() {
    advance();
    fv_history = fv_history << 1 | fv;
    lv_history = lv_history << 1 | lv;
  }

private:
  void advance() {
    cycles++;
    if (!current) {
      fv = lv = false;
      if (queue.empty()) return;
      current = queue.front();
      queue.pop_front();
      phase = IDLE;
      line = 0;
      beat = 0;
      left = current->idle;
    }
    Shot& shot = *current;
    switch (phase) {
      case IDLE:
        fv = lv = false;
        if (--left <= 0) {
          phase = FRONT;
          left = shot.front;
          fv = true;
          shot.rise_cycle = cycles;
          if (on_rise) on_rise(shot);
          // no front porch: LV rises with FV
          if (shot.front == 0 && !shot.beats.empty()) {
            start_line();
            if (phase == LINE) send_beat();
          }
        }
        break;
      case FRONT:
        fv = true;
        lv = false;
        if (--left <= 0) {
          if (shot.beats.empty()) {
            phase = BACK;
            left = shot.back;
          } else {
            start_line();
          }
        }
        break;
      case LINE:
        send_beat();
        break;
      case GAP:
        fv = true;
        lv = false;
        if (--left <= 0) {
          if (++line < static_cast<int>(shot.beats.size())) start_line();
          else {
            phase = BACK;
            left = shot.back;
          }
        }
        break;
      case BACK:
        fv = true;
        lv = false;
        if (--left <= 0) {
          fv = false;
          shot.sent = true;
          current = nullptr;
        }
        break;
    }
    if (!lv) data = static_cast<uint16_t>(cycles * 0x9E37);
  }

  // no back porch: LV falls with FV after the last line
  void send_beat() {
    Shot& shot = *current;
    fv = lv = true;
    int x = 2 * beat;
    data = static_cast<uint16_t>(pixel(shot.salt, x, line) | (pixel(shot.salt, x + 1, line) << 8));
    if (++beat >= shot.beats[static_cast<size_t>(line)]) {
      bool last = line + 1 == static_cast<int>(shot.beats.size());
      phase = last && shot.back == 0 ? BACK : GAP;
      left = phase == BACK ? 0 : shot.gap;
    }
  }

  void start_line() {
    phase = LINE;
    beat = 0;
    if (current->beats[static_cast<size_t>(line)] == 0) {
      phase = GAP;
      left = current->gap;
    }
  }
};

// A frame as the scheduler sees it
struct FrameRecord {
  int shot = -1;
  uint16_t number = 0;
  uint64_t start_cycle = 0;
  bool answered = false, accepted = false, dropped = false;
  int context = 0, buffer = 0;
  int width = 0, height = 0;
  int lines_done = 0;
  bool ended = false;
  unsigned flags = 0;
  bool lost = false;             // cut by a clk_sys reset
  bool started_stopped = false, ended_stopped = false;   // while clk_cam was stopped
  std::map<std::pair<int, int>, uint32_t> words;   // (line, word) -> value written
  std::vector<int> line_bursts_open;               // bursts not yet acknowledged, per line
  uint64_t writes = 0;
};

struct Burst {
  int frame = -1;
  int buffer = 0, line = 0, word = 0, last = 0;
  int taken = 0;
  uint64_t accept_after = 0;     // first clock a word may be taken
  bool done = false;
};

class Bench {
public:
  explicit Bench(const Options& bench_options) : options(bench_options), random(bench_options.seed), top(new Vcam_capture) {
    checks.clock = &sys_cycle;
    top->clk = 0;
    top->clk_cam = 0;
    top->rst = 1;
    top->rst_cam = 1;
    top->capture_enable = 1;
    top->frame_accept = 0;
    top->frame_drop = 0;
    for (int channel = 0; channel < 2; channel++) {
      top->req_ready[channel] = 0;
      top->wr_accept[channel] = 0;
      top->wr_done[channel] = 0;
    }
    for (int context = 0; context < CONTEXTS; context++) {
      top->context_width[context] = 8;
      top->context_height[context] = 2;
    }
    top->eval();
    camera.on_rise = [this](Shot& shot) {
      if (!capture_enabled) shot.start_expected = false;
      if (options.verbose)
        std::printf("  shot %d: FV rises at clk_sys %llu%s\n", shot.id, static_cast<unsigned long long>(sys_cycle),
                    shot.start_expected ? "" : ", capture disabled");
    };
  }

  Options options;
  CheckBook checks;
  Random random;
  std::unique_ptr<Vcam_capture> top;
  Camera camera;
  std::deque<Shot> shots;        // stable addresses
  std::vector<FrameRecord> frames;
  // shots and frames below these have left the books
  size_t shots_from = 0, frames_from = 0;

  // time
  uint64_t now = 0;
  uint64_t sys_next = SYS_HALF_PS, cam_next = 0;
  bool sys_level = false, cam_level = false;
  uint64_t cam_half_ps = 8000;   // 62.5 MHz
  int cam_drift_ppm = 0;
  uint64_t cam_stop_until = 0;
  uint64_t sys_cycle = 0, cam_cycle = 0;

  // clk_sys side drivers
  bool rst = true, rst_cam = true;
  int sys_reset_age = 0;
  bool capture_enabled = true;
  int answer_low = 2;
  std::deque<int> starts_waiting;       // frames waiting for an answer
  uint64_t answer_at = 0;
  Pace pace;
  uint64_t request_stall_until = 0;
  std::deque<Burst> bursts[2];
  struct Acknowledge {
    uint64_t due = 0;
    int frame = -1, line = 0;
  };
  std::deque<Acknowledge> done_due[2];
  uint16_t next_number = 0;
  bool number_known = false;
  int context_owner[CONTEXTS] = {-1, -1, -1, -1};

  // watchdog
  uint64_t stop_started_ps = 0, stop_ended_ps = 0;
  uint64_t sys_reset_end = 0;
  uint64_t release_cam_cycle = 0;   // camera's cycle count at the latest reset release
  int last_reset_cycles = 0;
  bool clock_was_stopped = false;

  bool corrupt(const char* name) const { return options.corrupt.count(name) != 0; }

  void step();
  void run_sys(uint64_t cycles) {
    uint64_t end = sys_cycle + cycles;
    while (sys_cycle < end) step();
  }
  bool run_until(const std::function<bool()>& done, uint64_t limit, const std::string& what) {
    uint64_t end = sys_cycle + limit;
    while (sys_cycle < end) {
      if (done()) return true;
      step();
    }
    if (done()) return true;
    checks.fail("bench.progress", "waited " + std::to_string(limit) + " clk_sys cycles for " + what);
    return false;
  }

  Shot& shoot(int width, int height, int beats_per_line = -1, int lines = -1);
  void wait_camera(uint64_t limit = 3000000) {
    run_until([&] { return !camera.busy(); }, limit, "the camera to send its frames");
  }
  void settle(uint64_t limit = 3000000);
  void reset_sys(int cycles);
  void reset_cam(int cycles);
  void stop_clock(uint64_t ps) {
    cam_stop_until = now + ps;
  }
  bool stopped() const { return now < cam_stop_until; }
  uint16_t next_frame() const { return sample.next_frame; }
  void end_of_test(uint64_t limit = 3000000);
  void expect_end_in_stop(Shot& shot, const std::string& what);
  void expect_start(Shot& shot, const char* after);

private:
  void sys_rise();
  void sys_fall();
  void cam_fall();
  void on_start(uint16_t number);
  void on_line_done(int context);
  void on_frame_end(int context, unsigned flags);
  void judge_frame(FrameRecord& frame);
  int frame_in_context(int context) const {
    for (size_t k = frames.size(); k-- > frames_from;)
      if (frames[k].accepted && !frames[k].ended && !frames[k].lost && frames[k].context == context)
        return static_cast<int>(k);
    return -1;
  }

  // handshakes sampled before the clk_sys edge
  struct Sample {
    bool start = false, line_done = false, frame_end = false;
    uint16_t number = 0;
    int line_context = 0, end_context = 0;
    unsigned flags = 0;
    bool requested[2] = {false, false};
    Burst request[2];
    bool write_enable_full[2] = {true, true};
    bool accepted_word[2] = {false, false};
    uint32_t word[2] = {0, 0};
    bool done[2] = {false, false};
    uint16_t next_frame = 0;
    bool clock_lost = false;
  } sample;
};

Shot& Bench::shoot(int width, int height, int beats_per_line, int lines) {
  shots.emplace_back();
  Shot& shot = shots.back();
  shot.id = static_cast<int>(shots.size()) - 1;
  shot.salt = static_cast<uint32_t>(random.next());
  shot.width = width;
  shot.height = height;
  int sent_lines = lines < 0 ? height : lines;
  shot.beats.assign(static_cast<size_t>(sent_lines), beats_per_line < 0 ? width / 2 : beats_per_line);
  shot.gap = 6 + random.below(30);
  shot.idle = 16 + random.below(40);
  camera.queue.push_back(&shot);
  return shot;
}

// time steps: the earliest of the next clk_sys and clk_cam edges
void Bench::step() {
  bool cam_running = now >= cam_stop_until;
  uint64_t cam_time = cam_running ? cam_next : std::max(cam_next, cam_stop_until);
  if (!cam_running && cam_next < cam_stop_until) {
    // the camera clock holds its level while stopped
    cam_next = cam_stop_until;
    cam_time = cam_next;
  }
  now = std::min(sys_next, cam_time);
  bool sys_edge = now == sys_next;
  bool cam_edge = now == cam_next;
  bool stopped_now = now < cam_stop_until;
  if (stopped_now && !clock_was_stopped) stop_started_ps = now;
  if (!stopped_now && clock_was_stopped) stop_ended_ps = now;
  clock_was_stopped = stopped_now;

  if (sys_edge && !sys_level) {
    top->eval();
    sys_rise();
  }
  if (sys_edge) sys_level = !sys_level;
  if (cam_edge) cam_level = !cam_level;
  top->clk = sys_level;
  top->clk_cam = cam_level;
  top->eval();

  if (sys_edge && sys_level) {
    sys_cycle++;
    if (rst) sys_reset_age++;
    else sys_reset_age = 0;
    // after the edge: act on what was sampled
    if (!(rst && sys_reset_age <= 1)) {
      if (sample.start) on_start(sample.number);
      if (sample.line_done) on_line_done(sample.line_context);
      if (sample.frame_end) on_frame_end(sample.end_context, sample.flags);
    }
    for (int channel = 0; channel < 2; channel++) {
      if (sample.requested[channel]) {
        Burst burst = sample.request[channel];
        burst.accept_after = sys_cycle + 1 + static_cast<uint64_t>(random.below(6));
        int frame_index = -1;
        for (size_t k = frames.size(); k-- > frames_from;)
          if (frames[k].accepted && !frames[k].lost && !frames[k].ended && frames[k].buffer == burst.buffer) {
            frame_index = static_cast<int>(k);
            break;
          }
        burst.frame = frame_index;
        bool good = frame_index >= 0 && sample.write_enable_full[channel];
        std::string problem = frame_index < 0 ? "to a buffer of no open frame" : "";
        if (frame_index >= 0) {
          FrameRecord& frame = frames[static_cast<size_t>(frame_index)];
          int words = frame.width / 4;
          if (burst.line >= frame.height || burst.line % 2 != channel || burst.word + burst.last >= words ||
              burst.word + burst.last >= 512) {
            good = false;
            problem = format("line %d words %d to %d of a %d x %d frame on channel %d", burst.line, burst.word,
                             burst.word + burst.last, frame.width, frame.height, channel);
          }
          if (static_cast<int>(frame.line_bursts_open.size()) <= burst.line)
            frame.line_bursts_open.resize(static_cast<size_t>(burst.line) + 1, 0);
          frame.line_bursts_open[static_cast<size_t>(burst.line)]++;
        }
        if (corrupt("memory.write") && burst.line == 1) good = false;
        checks.expect("memory.write", good, "write request " + problem);
        bursts[channel].push_back(burst);
      }
      if (sample.accepted_word[channel]) {
        Burst& burst = bursts[channel].front();
        int word = burst.word + burst.taken;
        if (burst.frame >= 0) {
          FrameRecord& frame = frames[static_cast<size_t>(burst.frame)];
          frame.words[{burst.line, word}] = sample.word[channel];
          frame.writes++;
        }
        // the line's bursts are counted open until the acknowledge, which comes in order
        if (burst.taken++ == burst.last) {
          uint64_t due = sys_cycle + 1 + static_cast<uint64_t>(random.below(pace.done_delay));
          if (!done_due[channel].empty()) due = std::max(due, done_due[channel].back().due + 1);
          done_due[channel].push_back({due, burst.frame, burst.line});
          bursts[channel].pop_front();
        }
      }
      if (sample.done[channel] && !done_due[channel].empty()) {
        Acknowledge acknowledge = done_due[channel].front();
        done_due[channel].pop_front();
        if (acknowledge.frame >= 0)
          frames[static_cast<size_t>(acknowledge.frame)].line_bursts_open[static_cast<size_t>(acknowledge.line)]--;
      }
    }

    // the watchdog: lost after 1.024 us without the clk_cam divider, so
    // judged 1.5 us into a stop or into running again
    if (!rst && sys_cycle - sys_reset_end > 200) {
      bool stopped = now < cam_stop_until;
      bool stopped_long = stopped && now - stop_started_ps > 1500000;
      bool running_long = !stopped && now - stop_ended_ps > 1500000 && cam_half_ps <= 100000 && !rst_cam;
      bool lost = sample.clock_lost != corrupt("clock.lost");
      if (stopped_long) checks.expect("clock.lost", lost, format("clock_lost low with the camera clock stopped for %.2f us (now %llu, stop %llu to %llu)", (now - stop_started_ps) / 1e6, (unsigned long long)now, (unsigned long long)stop_started_ps, (unsigned long long)cam_stop_until));
      else if (running_long)
        checks.expect("clock.lost", !lost, format("clock_lost high with the camera clock running at %.1f MHz",
                                                  1e6 / (2.0 * static_cast<double>(cam_half_ps))));
    }
  }
  if (sys_edge && !sys_level) sys_fall();
  if (cam_edge && !cam_level) cam_fall();
  if (cam_edge && cam_level) cam_cycle++;

  // next edges
  if (sys_edge) sys_next = now + SYS_HALF_PS;
  if (cam_edge) {
    uint64_t half = cam_half_ps;
    if (cam_drift_ppm) half = half + half * static_cast<uint64_t>(random.below(2 * cam_drift_ppm + 1)) / 1000000 -
                                  half * static_cast<uint64_t>(cam_drift_ppm) / 1000000;
    cam_next = now + half;
  }
}

void Bench::sys_rise() {
  // outputs and handshakes of this edge
  sample = Sample();
  sample.start = top->frame_start;
  sample.number = top->frame_number;
  sample.line_done = top->line_done;
  sample.line_context = top->line_done_context;
  sample.frame_end = top->frame_end;
  sample.end_context = top->frame_end_context;
  sample.flags = top->frame_end_flags;
  sample.next_frame = top->next_frame;
  sample.clock_lost = top->clock_lost;
  for (int channel = 0; channel < 2; channel++) {
    sample.requested[channel] = top->req_valid[channel] && top->req_ready[channel];
    if (sample.requested[channel]) {
      sample.request[channel].buffer = top->req_buffer[channel];
      sample.request[channel].line = top->req_line[channel];
      sample.request[channel].word = top->req_word[channel];
      sample.request[channel].last = top->req_last[channel];
      sample.write_enable_full[channel] = top->req_write[channel] && top->wr_enable[channel] == 0xF;
    }
    sample.accepted_word[channel] = top->wr_accept[channel];
    sample.word[channel] = top->wr_data[channel];
    sample.done[channel] = top->wr_done[channel];
  }
  if (rst && sys_reset_age > 0) {
    bool quiet = !top->req_valid[0] && !top->req_valid[1] && !top->frame_start && !top->line_done && !top->frame_end;
    checks.expect("reset.ready", quiet != corrupt("reset.ready"), "a valid or pulse output is high during a clk_sys reset");
  }
}

// inputs for the next clk_sys edge
void Bench::sys_fall() {
  top->rst = rst;
  top->rst_cam = rst_cam;
  top->capture_enable = capture_enabled;

  // scheduler: answer each start after a while
  top->frame_accept = 0;
  top->frame_drop = 0;
  if (!starts_waiting.empty() && sys_cycle >= answer_at && !rst) {
    FrameRecord& frame = frames[static_cast<size_t>(starts_waiting.front())];
    Shot* shot = frame.shot >= 0 ? &shots[static_cast<size_t>(frame.shot)] : nullptr;
    if (shot && shot->drop) {
      top->frame_drop = 1;
      frame.dropped = true;
    } else {
      // a context no open frame holds
      int context = random.below(CONTEXTS);
      for (int tries = 0; tries < 8 && frame_in_context(context) >= 0; tries++) context = random.below(CONTEXTS);
      frame.accepted = true;
      frame.context = context;
      frame.buffer = random.below(32);
      frame.width = shot ? shot->width : 8;
      frame.height = shot ? shot->height : 2;
      top->frame_accept = 1;
      top->accept_context = context;
      top->accept_buffer = frame.buffer;
      top->context_width[context] = frame.width;
      top->context_height[context] = frame.height;
      context_owner[context] = starts_waiting.front();
    }
    frame.answered = true;
    starts_waiting.pop_front();
    answer_at = sys_cycle + static_cast<uint64_t>(answer_low + random.below(pace.answer - answer_low + 1));
  } else {
    top->accept_context = random.below(CONTEXTS);
    top->accept_buffer = random.below(32);
  }
  // the other contexts' entries change under the running frame
  for (int context = 0; context < CONTEXTS; context++)
    if (frame_in_context(context) < 0 && !(top->frame_accept && top->accept_context == context) && random.chance(2)) {
      top->context_width[context] = 4 * (2 + random.below(511));
      top->context_height[context] = 2 + random.below(2047);
    }

  // arbiter: requests taken at random, words taken in order with gaps, acknowledges in order
  bool stalled = sys_cycle < request_stall_until;
  for (int channel = 0; channel < 2; channel++) {
    top->req_ready[channel] = !rst && !stalled && bursts[channel].size() < 2 && random.chance(pace.ready);
    bool take = !bursts[channel].empty() && bursts[channel].front().accept_after <= sys_cycle && !rst && !stalled &&
                random.chance(pace.accept);
    top->wr_accept[channel] = take;
    top->wr_done[channel] = !done_due[channel].empty() && done_due[channel].front().due <= sys_cycle && !rst;
  }
}

void Bench::cam_fall() {
  top->rst_cam = rst_cam;
  camera.step();
  top->cam_fv = camera.fv;
  top->cam_lv = camera.lv;
  top->cam_data = camera.data;
}

void Bench::on_start(uint16_t number) {
  // the oldest shot whose FV rose with capture enabled and has no frame yet
  int shot_index = -1;
  for (size_t k = shots_from; k < shots.size(); k++)
    if (shots[k].frame < 0 && shots[k].start_expected && shots[k].rise_cycle != 0) {
      shot_index = static_cast<int>(k);
      break;
    }
  FrameRecord frame;
  frame.shot = shot_index;
  frame.number = number;
  frame.start_cycle = sys_cycle;
  frame.started_stopped = stopped();
  frames.push_back(frame);
  int index = static_cast<int>(frames.size()) - 1;
  if (shot_index < 0) checks.fail("frame.start", format("frame_start %u with no frame valid rise", number));
  else shots[static_cast<size_t>(shot_index)].frame = index;
  // the writer turns to this frame now, so its pace starts here
  if (shot_index >= 0 && shots[static_cast<size_t>(shot_index)].paced) pace = shots[static_cast<size_t>(shot_index)].pace;
  bool numbered = !number_known || number == next_number;
  if (corrupt("frame.start") && number == 2) numbered = false;
  checks.expect("frame.start", numbered, format("frame number %u, expected %u", number, next_number));
  number_known = true;
  next_number = static_cast<uint16_t>(number + 1);
  if (answer_at < sys_cycle) answer_at = sys_cycle + static_cast<uint64_t>(answer_low + random.below(pace.answer - answer_low + 1));
  starts_waiting.push_back(index);
  if (options.verbose) std::printf("  frame %u starts for shot %d\n", number, shot_index);
}

void Bench::on_line_done(int context) {
  int index = frame_in_context(context);
  if (index < 0) {
    checks.fail("line.done", format("line_done for context %d, which has no open frame", context));
    return;
  }
  FrameRecord& frame = frames[static_cast<size_t>(index)];
  int line = frame.lines_done++;
  // every burst of this line and the ones before it acknowledged
  bool acknowledged = true;
  for (int earlier = 0; earlier <= line && earlier < static_cast<int>(frame.line_bursts_open.size()); earlier++)
    if (frame.line_bursts_open[static_cast<size_t>(earlier)] != 0) acknowledged = false;
  bool written = frame.words.count({line, 0}) != 0;
  bool good = acknowledged && written && line < frame.height;
  if (corrupt("line.done") && line == 1) good = false;
  checks.expect("line.done", good,
                format("frame %u line %d reported %s", frame.number, line,
                       line >= frame.height ? "beyond the height"
                       : !written           ? "before any of it was written"
                                            : "before all its bursts were acknowledged"));
}

void Bench::on_frame_end(int context, unsigned flags) {
  int index = frame_in_context(context);
  if (index < 0) {
    checks.fail("frame.end", format("frame_end for context %d, which has no open frame", context));
    return;
  }
  FrameRecord& frame = frames[static_cast<size_t>(index)];
  frame.ended = true;
  frame.ended_stopped = stopped();
  frame.flags = flags;
  int open_bursts = 0;
  for (int count : frame.line_bursts_open) open_bursts += count;
  for (int channel = 0; channel < 2; channel++)
    for (const Burst& burst : bursts[channel])
      if (burst.frame == index) open_bursts++;
  checks.expect("frame.end", open_bursts == 0 && !corrupt("frame.end"),
                format("frame %u ended with %d bursts not acknowledged", frame.number, open_bursts));
  judge_frame(frame);
}

void Bench::judge_frame(FrameRecord& frame) {
  if (frame.shot < 0) return;
  const Shot& shot = shots[static_cast<size_t>(frame.shot)];
  unsigned required = shot.required;
  unsigned allowed = shot.required | shot.allowed;
  bool good = (frame.flags & required) == required && (frame.flags & ~allowed) == 0;
  if (corrupt("frame.flags") && shot.required == 0) good = false;
  checks.expect("frame.flags", good,
                format("frame %u (shot %d) flags 0x%03x, required 0x%03x, allowed 0x%03x", frame.number, shot.id,
                       frame.flags, required, allowed));
  if (options.verbose)
    std::printf("  frame %u ends, flags 0x%03x, %d lines reported\n", frame.number, frame.flags, frame.lines_done);
  // a frame that ends with no flag must be exact whatever its shot allowed
  if (!shot.exact && frame.flags != 0) return;
  int differences = 0, missing = 0;
  std::string first;
  for (int y = 0; y < frame.height; y++)
    for (int word = 0; word < frame.width / 4; word++) {
      uint32_t want = 0;
      for (int lane = 0; lane < 4; lane++) want |= uint32_t(pixel(shot.salt, 4 * word + lane, y)) << (8 * lane);
      if (corrupt("frame.exact") && y == 1 && word == 0) want ^= 1;
      auto it = frame.words.find({y, word});
      if (it == frame.words.end()) missing++;
      else if (it->second != want) {
        if (!differences) first = format("line %d word %d is %08x, expected %08x", y, word, it->second, want);
        differences++;
      }
    }
  checks.expect("frame.exact", differences == 0 && missing == 0,
                format("frame %u: %d words differ (%s), %d never written", frame.number, differences, first.c_str(),
                       missing));
  checks.expect("line.done", frame.lines_done == frame.height,
                format("frame %u: %d lines reported of %d", frame.number, frame.lines_done, frame.height));
}

void Bench::settle(uint64_t limit) {
  wait_camera(limit);
  run_until([&] {
    for (size_t k = shots_from; k < shots.size(); k++) {
      const Shot& shot = shots[k];
      if (!shot.start_expected || shot.rise_cycle == 0) continue;
      if (shot.frame < 0) return false;
      const FrameRecord& frame = frames[static_cast<size_t>(shot.frame)];
      if (frame.lost) continue;
      if (!frame.answered) return false;
      if (frame.accepted && !frame.ended) return false;
    }
    return true;
  }, limit, "every frame to end");
  run_sys(400);
}

void Bench::reset_sys(int cycles) {
  // rst reaches the unit at the next falling edge of clk, so a handshake
  // at a rising edge before that still belongs to the open frames
  uint64_t end = sys_cycle + static_cast<uint64_t>(cycles);
  rst = true;
  run_until([&] { return top->rst != 0; }, 2, "the clk_sys reset");
  for (FrameRecord& frame : frames)
    if (!frame.ended) frame.lost = true;

  // The reset releases the claim of the frame the camera is sending. Its
  // start marker may still be in the front end, and then the frame is
  // started again after the reset in the new numbering. A test that expects
  // that sets start_expected again; otherwise a second start fails.
  Shot* sending = camera.current;
  if (sending && sending->rise_cycle != 0 && !sending->sent) sending->frame = -1;
  for (Shot& shot : shots)
    if (shot.frame < 0 && shot.rise_cycle != 0) shot.start_expected = false;
  starts_waiting.clear();
  for (int channel = 0; channel < 2; channel++) {
    bursts[channel].clear();
    done_due[channel].clear();
  }
  number_known = true;
  next_number = 0;
  while (sys_cycle < end) step();
  rst = false;
  last_reset_cycles = cycles;
  sys_reset_end = sys_cycle;
  release_cam_cycle = camera.cycles;
}

void Bench::reset_cam(int cycles) {
  rst_cam = true;
  uint64_t end = cam_cycle + static_cast<uint64_t>(cycles);
  run_until([&] { return cam_cycle >= end; }, 100000, "the camera reset");
  rst_cam = false;
  last_reset_cycles = cycles;
  release_cam_cycle = camera.cycles;
}

void Bench::end_of_test(uint64_t limit) {
  settle(limit);
  for (const Shot& shot : shots) {
    if (shot.rise_cycle == 0) continue;
    if (shot.start_expected && shot.frame < 0)
      checks.fail("frame.start", format("shot %d rose with capture enabled and never started", shot.id));
    if (!shot.start_expected && shot.frame >= 0)
      checks.fail("frame.start", format("shot %d started with capture disabled", shot.id));
    if (shot.frame < 0) continue;
    const FrameRecord& frame = frames[static_cast<size_t>(shot.frame)];
    if (frame.lost) continue;
    if (frame.dropped)
      checks.expect("frame.end", !frame.ended && frame.writes == 0 && frame.lines_done == 0,
                    format("dropped frame %u wrote %llu words, reported %d lines%s", frame.number,
                           static_cast<unsigned long long>(frame.writes), frame.lines_done, frame.ended ? " and ended" : ""));
    else
      checks.expect("frame.end", frame.ended, format("frame %u never ended", frame.number));
  }
  checks.expect("frame.start", sample.next_frame == next_number || !number_known,
                format("next_frame %u after frame %u", sample.next_frame, static_cast<uint16_t>(next_number - 1)));
  // finished shots leave the books
  for (Shot& shot : shots) shot.rise_cycle = 0;
  for (FrameRecord& frame : frames) frame.lost = true;
  shots_from = shots.size();
  frames_from = frames.size();
}

void Bench::expect_end_in_stop(Shot& shot, const std::string& what) {
  auto ended = [&] { return shot.frame >= 0 && frames[static_cast<size_t>(shot.frame)].ended; };
  run_until([&] { return !stopped() || ended(); }, 2000000, "the end of the frame");
  checks.expect("frame.end", ended(), format("shot %d, %s, did not end while PCLK was stopped", shot.id, what.c_str()));
}

// A frame rising just after a reset must start; if it does not, it is
// taken off the books so that the frames after it pair up again.
void Bench::expect_start(Shot& shot, const char* after) {
  run_until([&] { return shot.frame >= 0 || shot.sent; }, 400000, "the frame after the reset");
  uint64_t end = sys_cycle + 4000;
  run_until([&] { return shot.frame >= 0 || sys_cycle >= end; }, 5000, "its start");
  bool started = shot.frame >= 0 && !corrupt("reset.first_frame");
  checks.expect("reset.first_frame", started,
                format("shot %d, whose FV rose %llu clk_cam cycles after %s of %d clocks, never started", shot.id,
                       static_cast<unsigned long long>(shot.rise_cycle - release_cam_cycle), after, last_reset_cycles));
  if (shot.frame < 0) shot.start_expected = false;
}

// tests

void power_up(Bench& bench) {
  bench.rst = bench.rst_cam = true;
  bench.run_sys(20);
  bench.rst_cam = false;
  bench.run_sys(4);
  bench.rst = false;
  bench.run_sys(200);
}

void good_frames(Bench& bench) {
  struct Size {
    int width, height;
  };
  for (const Size& size : {Size{8, 2}, Size{200, 5}, Size{512, 9}, Size{1028, 3}, Size{2048, 2}, Size{64, 40}})
    bench.shoot(size.width, size.height);
  bench.settle();
  // back to back with short blanking, and a camera drifting 2 % either way
  bench.cam_drift_ppm = 20000;
  for (int k = 0; k < 4; k++) {
    Shot& shot = bench.shoot(4 * (2 + bench.random.below(160)), 2 + bench.random.below(12));
    shot.gap = 2;
    shot.idle = 2;
  }
  bench.settle();
  bench.cam_drift_ppm = 0;
  bench.end_of_test();
}

// Every flag the capture gives, each followed by a good frame
void frame_errors(Bench& bench) {
  Shot& short_frame = bench.shoot(200, 10, -1, 6);
  short_frame.required = FLAG_SHORT;
  short_frame.exact = false;
  bench.shoot(200, 10);

  Shot& long_lines = bench.shoot(200, 6, 104);
  long_lines.required = FLAG_LENGTH;
  long_lines.exact = false;
  bench.shoot(200, 6);

  Shot& short_line = bench.shoot(200, 6);
  short_line.beats[3] = 60;
  short_line.required = FLAG_LENGTH;
  short_line.exact = false;
  bench.shoot(200, 6);

  Shot& odd_line = bench.shoot(200, 6);
  odd_line.beats[2] = 99;
  odd_line.required = FLAG_LENGTH;
  odd_line.exact = false;
  bench.shoot(256, 4);

  Shot& extra_lines = bench.shoot(128, 5, -1, 9);
  extra_lines.required = FLAG_LENGTH;
  extra_lines.exact = false;
  bench.shoot(128, 5);

  // a frame with no lines at all
  Shot& empty = bench.shoot(64, 4, -1, 0);
  empty.required = FLAG_SHORT;
  empty.exact = false;
  bench.shoot(64, 4);
  bench.settle();

  // the scheduler drops a frame, and capture is switched off for one
  Shot& dropped = bench.shoot(300, 8);
  dropped.drop = true;
  bench.shoot(300, 8);
  bench.settle();
  bench.capture_enabled = false;
  bench.shoot(100, 4);
  bench.settle();
  bench.capture_enabled = true;
  bench.shoot(100, 4);
  bench.settle();

  // the arbiter stalls until the ring overflows
  Shot& overflow = bench.shoot(2048, 24);
  overflow.required = FLAG_OVERFLOW;
  overflow.allowed = FLAG_LENGTH | FLAG_SHORT;
  overflow.exact = false;
  bench.run_until([&] { return bench.camera.line >= 2 && bench.camera.current == &overflow; }, 200000, "line 2");
  bench.request_stall_until = bench.sys_cycle + 12000;
  bench.shoot(2048, 4);
  bench.settle();
  bench.end_of_test();
}

void lost_clock(Bench& bench) {
  // stopped for 3 us in mid-line, then the rest of the frame comes
  Shot& lost = bench.shoot(400, 12);
  lost.required = FLAG_LOST;
  lost.allowed = FLAG_SHORT | FLAG_LENGTH;
  lost.exact = false;
  bench.shoot(400, 12);
  bench.run_until([&] { return bench.camera.current == &lost && bench.camera.line == 5 && bench.camera.beat == 50; },
                  200000, "line 5 of the frame");
  bench.stop_clock(3000000);
  bench.expect_end_in_stop(lost, "stopped in mid-line");
  bench.settle();

  // stopped in the blanking between lines, and a pause too short to count
  Shot& gap = bench.shoot(256, 8);
  gap.required = FLAG_LOST;
  gap.allowed = FLAG_SHORT | FLAG_LENGTH;
  gap.exact = false;
  bench.shoot(256, 8);
  bench.run_until([&] { return bench.camera.current == &gap && bench.camera.line == 3 && bench.camera.phase == Camera::GAP; },
                  200000, "the gap after line 3");
  bench.stop_clock(5000000);
  bench.expect_end_in_stop(gap, "stopped between lines");
  bench.settle();
  Shot& paused = bench.shoot(256, 8);
  bench.run_until([&] { return bench.camera.current == &paused && bench.camera.line == 2; }, 200000, "line 2");
  bench.stop_clock(500000);
  bench.settle();

  // a slow camera, 5 MHz, is not lost
  bench.cam_half_ps = 100000;
  bench.shoot(64, 4);
  bench.settle(4000000);
  bench.cam_half_ps = 8000;
  bench.shoot(64, 4);
  bench.settle();
  bench.end_of_test();
}

// The least camera timing: FV low for one cycle between frames, LV rising
// and falling with FV, one cycle between lines
void tight_frames(Bench& bench) {
  for (int k = 0; k < 6; k++) {
    Shot& shot = bench.shoot(k % 2 ? 32 : 200, 4 + k);
    shot.front = 0;
    shot.back = 0;
    shot.gap = 1;
    shot.idle = 1;
  }
  bench.settle();
  bench.end_of_test();
}

void camera_reset(Bench& bench) {
  for (int round = 0; round < 3; round++) {
    Shot& cut = bench.shoot(320, 10);
    cut.required = FLAG_RESET;
    cut.allowed = FLAG_SHORT | FLAG_LENGTH;
    cut.exact = false;
    int line = 1 + bench.random.below(8);
    bench.run_until([&] { return bench.camera.current == &cut && bench.camera.line == line; }, 200000, "the reset line");
    bench.run_sys(static_cast<uint64_t>(bench.random.below(200)));
    // the camera's own frame goes on after the reset; the capture drops it
    bench.reset_cam(3 + bench.random.below(6));
    bench.wait_camera();
    // the next frame rises in the first clk_cam cycles after a release
    bench.reset_cam(4);
    Shot& first = bench.shoot(320, 6);
    first.idle = 1 + round;
    bench.expect_start(first, "a clk_cam reset");
    bench.settle();
    bench.shoot(320, 6);
    bench.settle();
  }
  bench.end_of_test();
}

void sys_reset(Bench& bench) {
  for (int round = 0; round < 3; round++) {
    Shot& cut = bench.shoot(480, 12);
    cut.exact = false;
    int line = 2 + bench.random.below(8);
    bench.run_until([&] { return bench.camera.current == &cut && bench.camera.line == line; }, 200000, "the reset line");
    bench.reset_sys(3 + bench.random.below(8));
    bench.wait_camera();
    // the next frame a little later; sys_reset_start has the first clocks
    bench.reset_sys(3 + round);
    Shot& next = bench.shoot(480, 6);
    next.idle = 8 + 8 * round;
    bench.expect_start(next, "a clk_sys reset");
    bench.settle();
    bench.shoot(480, 6);
    bench.settle();
  }
  bench.end_of_test();
}

// A frame whose FV rises in the first clk_cam cycles after a clk_sys reset,
// at four phases of the two clocks and three reset lengths.
void sys_reset_start(Bench& bench) {
  bench.shoot(64, 2);
  bench.settle();
  int lost = 0, cases = 0;
  for (int idle = 1; idle <= 3; idle++)
    for (int phase = 0; phase < 4; phase++) {
      bench.run_sys(static_cast<uint64_t>(phase));
      bench.reset_sys(3 + (phase + idle) % 3);
      Shot& first = bench.shoot(64, 2);
      first.idle = idle;
      bench.expect_start(first, "a clk_sys reset");
      lost += first.frame < 0;
      cases++;
      bench.settle();
    }
  bench.end_of_test();
  std::printf("  %d of %d frames rising after a clk_sys reset never started\n", lost, cases);
}

// Expected clk_sys cycles the writer spends on a shot at a pace. A burst
// costs 9 clocks of the writer's own steps, 2.5 on average before the
// arbiter's first word, and the waits for req_ready and every word. A line
// ends only once the line two before it is acknowledged and reported, and a
// frame waits for the answer and for its last acknowledge, both counted at
// their longest.
double writer_cycles(const Shot& shot, const Pace& pace) {
  double total = 24 + pace.answer + pace.done_delay;
  for (int beats : shot.beats) {
    int words = (beats + 1) / 2;
    double line = words % 64 == 0 ? 5 : 0;
    for (int left = words; left > 0; left -= 64)
      line += 11.5 + 100.0 / pace.ready + 100.0 * std::min(left, 64) / pace.accept;
    total += std::max(line, (pace.done_delay + 4) / 2.0);
  }
  return total;
}

// clk_cam at 62.5 MHz and no drift, blanking included
double camera_cycles(const Shot& shot) {
  int cycles = shot.idle + shot.front + shot.back;
  for (int beats : shot.beats) cycles += beats + shot.gap;
  return 2.0 * cycles;
}

// Each frame's pace is drawn until the writer's expected time for the
// frame is within the camera's, and holds from the frame's start at the
// writer. A frame that no draw fits gets the fastest pace.
void random_frames(Bench& bench) {
  const Pace fastest{100, 100, 2, 2};
  int slow = 0, fastest_frames = 0, beyond = 0;
  for (int k = 0; k < 24; k++) {
    int width = 4 * (2 + bench.random.below(200));
    int height = 2 + bench.random.below(20);
    Shot& shot = bench.shoot(width, height);
    shot.gap = 1 + bench.random.below(20);
    shot.idle = 1 + bench.random.below(20);
    int choice = bench.random.below(10);
    if (choice == 0) {
      shot.beats[static_cast<size_t>(bench.random.below(height))] += 1 + bench.random.below(8);
      shot.required = FLAG_LENGTH;
      shot.exact = false;
    } else if (choice == 1 && height > 2) {
      shot.beats.resize(static_cast<size_t>(bench.random.below(height)));
      shot.required = FLAG_SHORT;
      shot.exact = false;
    } else if (choice == 2) {
      shot.drop = true;
    }

    shot.paced = true;
    shot.pace = fastest;
    bool fits = false;
    for (int tries = 0; tries < 1000 && !fits; tries++) {
      Pace pace{10 + bench.random.below(90), 20 + bench.random.below(81), 2 + bench.random.below(60),
                2 + bench.random.below(400)};
      fits = writer_cycles(shot, pace) <= camera_cycles(shot);
      if (fits) shot.pace = pace;
      else slow++;
    }
    if (!fits) fastest_frames++;
    if (!fits && writer_cycles(shot, fastest) > camera_cycles(shot)) beyond++;
  }
  std::printf("  %d paces drawn too slow, %d frames at the fastest pace, %d of them beyond it\n", slow, fastest_frames,
              beyond);
  bench.settle(8000000);
  bench.pace = Pace();
  bench.end_of_test();
}

// PCLK stopped next to FV edges, always after a falling edge, so the FV
// the unit holds through the stop is the last one it samples before it. A
// frame open at the stop carries flag 2, and a frame that ended before the
// stop is exact. Both end before PCLK runs again, and one rising after the
// stop must be exact. The stop lengths move the restart across the phases
// of clk_sys. The shortest is 2.5 us, because a frame numbered at the
// watchdog can end only after the scheduler's answer, up to 120 clocks later.
void clock_stop_edges(Bench& bench) {
  const uint64_t stops[] = {2504000, 3004000, 4006000, 5010000};
  int round = 0;
  auto stop_after = [&](uint64_t cycle, uint64_t length = 0) {
    bench.run_until([&] { return bench.camera.cycles >= cycle && !bench.cam_level; }, 20000, "the stop");
    bench.stop_clock(length ? length : stops[round++ % 4]);
  };

  // FV high at the last samples. Rising at one of the last two, the frame
  // is numbered while PCLK is stopped.
  auto open_stop = [&](int samples) {
    Shot& open = bench.shoot(32, 4);
    open.required = FLAG_LOST;
    open.allowed = FLAG_SHORT;
    open.exact = false;
    bench.shoot(32, 4);
    bench.run_until([&] { return open.rise_cycle != 0; }, 200000, "the FV rise");
    stop_after(open.rise_cycle + static_cast<uint64_t>(samples - 1));
    bench.expect_end_in_stop(open, format("open with FV high for %d samples", samples));
    if (samples <= 2)
      bench.checks.expect("frame.start", open.frame >= 0 && bench.frames[static_cast<size_t>(open.frame)].started_stopped,
                          format("shot %d, rising %d samples before the stop, not started while PCLK was stopped",
                                 open.id, samples));
    bench.settle();
  };
  for (int samples = 1; samples <= 4; samples++)
    for (int repeat = 0; repeat < 2; repeat++) open_stop(samples);

  // A clk_sys reset inside a stop, then a stop with a frame open. The
  // frame of the stop is numbered and closed with flag 2 at the watchdog,
  // before the reset. If its FV rose at the last sample, its start marker
  // is still in the front end at the reset, so it is started once more
  // after the reset, in the new numbering, and closed with flag 2 again.
  // Every stop flips the toggle of the lost marker once and the reset
  // clears it, so the one extra stop makes the last two rounds start with
  // the toggle at 1, where the reset leaves clk_cam a change to take.
  for (int repeat = 0; repeat < 4; repeat++) {
    bool held = repeat % 2 == 0;
    if (repeat == 2) open_stop(3);
    Shot& cut = bench.shoot(32, 4);
    cut.required = FLAG_LOST;
    cut.allowed = FLAG_SHORT;
    cut.exact = false;
    bench.shoot(32, 4);
    bench.run_until([&] { return cut.rise_cycle != 0; }, 200000, "the FV rise");
    stop_after(cut.rise_cycle + (held ? 0 : 3), 5000000);
    bench.run_sys(300);
    bench.checks.expect("frame.start", cut.frame >= 0,
                        format("shot %d, open at the stop, not started 2.4 us into it", cut.id));
    bench.reset_sys(5);
    if (held) cut.start_expected = true;
    bench.settle();
    open_stop(3);
  }

  // A frame rising one to three samples into a clk_sys reset, the toggle of
  // the lost marker at 1, so the reset leaves clk_cam a change that no stop
  // asked for. Its first line comes after the FIFO has reopened, so the
  // frame must be exact.
  bench.reset_sys(3);
  bench.settle();
  for (int into = 1; into <= 3; into++)
    for (int repeat = 0; repeat < 2; repeat++) {
      open_stop(3);
      Shot& rising = bench.shoot(32, 4);
      rising.idle = 8;
      rising.front = 32;
      bench.run_until([&] { return bench.camera.current == &rising; }, 200000, "the next frame");
      uint64_t rise = bench.camera.cycles + 7;
      bench.run_until([&] { return bench.camera.cycles >= rise - into && !bench.cam_level; }, 20000, "the reset");
      bench.reset_sys(4 + 2 * repeat);
      bench.settle();
    }

  // FV low at the last samples, LV low for at least the frame's last six
  for (int samples = 1; samples <= 3; samples++)
    for (int repeat = 0; repeat < 2; repeat++) {
      Shot& closed = bench.shoot(32, 4);
      Shot& next = bench.shoot(32, 4);
      next.idle = 12;
      bench.run_until([&] { return closed.sent; }, 200000, "the FV fall");
      stop_after(bench.camera.cycles + static_cast<uint64_t>(samples - 1));
      bench.expect_end_in_stop(closed, format("with FV low for the last %d samples", samples));
      bench.settle();
    }

  // Stops about as long as the watchdog time next to either FV edge. The
  // watchdog may fire after the restart, so the frame of the stop and the
  // one after it may be flagged 2 or not, and the third must be exact.
  const uint64_t near[] = {980000, 1020000, 1060000, 1100000};
  for (uint64_t length : near)
    for (int position = 0; position < 7; position++) {
      Shot& first = bench.shoot(32, 4);
      Shot& second = bench.shoot(32, 4);
      second.idle = 10;
      bench.shoot(32, 4);
      for (Shot* shot : {&first, &second}) {
        shot->allowed = FLAG_LOST | FLAG_SHORT | FLAG_LENGTH;
        shot->exact = false;
      }
      if (position < 4) {
        bench.run_until([&] { return first.rise_cycle != 0; }, 200000, "the FV rise");
        bench.run_until([&] { return bench.camera.cycles >= first.rise_cycle + position && !bench.cam_level; }, 20000,
                        "the stop");
      } else {
        bench.run_until([&] { return first.sent; }, 200000, "the FV fall");
        uint64_t fall = bench.camera.cycles;
        bench.run_until([&] { return bench.camera.cycles >= fall + position - 4 && !bench.cam_level; }, 20000,
                        "the stop");
      }
      bench.stop_clock(length);
      bench.settle();
    }
  bench.end_of_test();
}

// Stops of 20 us or more next to either FV edge, so PCLK plainly does not
// run again before the close. What each frame must give is worked out from
// the samples before the stop, by the table of the lost camera clock. A
// frame open at the last sample is numbered and closed with flag 2. A frame
// whose FV fell at one of the last three samples is exact unless a beat of
// it is among those three, because a beat is written three edges after its
// sample and such a beat is still in the front end. Both must be started
// and ended while PCLK is stopped. The frame after the stop, rising one to
// three samples after the restart where it can, must be exact.
void clock_stop_close(Bench& bench) {
  enum Ending { NONE, EXACT, CUT };
  int open_count = 0, rising_count = 0, exact_count = 0, cut_count = 0, failed = 0, cases = 0;
  std::string stop_case;
  uint64_t case_failures = 0;

  auto wait_sample = [&](uint64_t cycle) {
    bench.run_until([&] { return bench.camera.cycles >= cycle && !bench.cam_level; }, 20000, "the stop");
  };
  auto frame_of = [&](Shot* shot) -> FrameRecord* {
    return shot && shot->frame >= 0 ? &bench.frames[static_cast<size_t>(shot->frame)] : nullptr;
  };

  // stop after the newest sample; meant says what the case aimed at
  auto stop_here = [&](const char* what, Shot* ending, Ending meant, Shot* open, bool meant_rising, uint64_t length) {
    stop_case = what;
    case_failures = bench.checks.failures();
    uint32_t fv = bench.camera.fv_history, lv = bench.camera.lv_history;
    auto high = [](uint32_t history, int sample) { return (history >> sample & 1u) != 0; };
    int fall = -1;
    for (int sample = 0; sample <= 2 && fall < 0; sample++)
      if (!high(fv, sample) && high(fv, sample + 1)) fall = sample;
    bool beats_left = false;
    for (int sample = fall + 1; fall >= 0 && sample <= 2; sample++)
      beats_left = beats_left || (high(fv, sample) && high(lv, sample));
    bool rising = high(fv, 0) && (!high(fv, 1) || !high(fv, 2));
    Ending ending_row = fall < 0 ? NONE : beats_left ? CUT : EXACT;
    bench.checks.expect("bench.progress",
                        ending_row == meant && high(fv, 0) == (open != nullptr) && rising == meant_rising,
                        format("%s: the stop came after FV %x LV %x (newest in bit 0)", what, fv & 0xFu, lv & 0xFu));

    if (open) {
      open->required = FLAG_LOST;
      open->allowed = FLAG_SHORT;
      open->exact = false;
      (rising ? rising_count : open_count)++;
    }
    if (ending && ending_row == CUT) {
      ending->required = FLAG_LOST;
      ending->allowed = FLAG_SHORT;
      ending->exact = false;
    }
    if (ending) (ending_row == CUT ? cut_count : exact_count)++;

    bench.stop_clock(length);
    auto done = [&](Shot* shot) { return !shot || (frame_of(shot) && frame_of(shot)->ended); };
    bench.run_until([&] { return !bench.stopped() || (done(ending) && done(open)); }, length / 8000 + 100,
                    "the frames of the stop");
    for (Shot* shot : {ending, open}) {
      if (!shot) continue;
      FrameRecord* frame = frame_of(shot);
      bench.checks.expect("frame.end", frame && frame->ended && frame->ended_stopped,
                          format("%s: shot %d did not end while PCLK was stopped", what, shot->id));
    }
    if (open && rising)
      bench.checks.expect("frame.start", frame_of(open) && frame_of(open)->started_stopped,
                          format("%s: shot %d, rising at one of the last two samples, was not started while PCLK "
                                 "was stopped", what, open->id));
  };

  // The frame after the stop is judged here. Each stop is closed on its
  // own, so that a frame lost at one stop does not pair the frames of the
  // next with the wrong shots.
  auto settle_case = [&] {
    bench.end_of_test(100000);
    cases++;
    if (bench.checks.failures() != case_failures && ++failed <= 10)
      std::printf("  failed: %s\n", stop_case.c_str());
  };

  for (int repeat = 0; repeat < 2; repeat++) {
    uint64_t length = 20000000 + 6000 * static_cast<uint64_t>(repeat);

    // FV low at the last one to three samples, LV low for at least the
    // frame's last six, then LV falling with FV, then LV falling one sample
    // before FV
    for (int back : {6, 0, 1})
      for (int low = 1; low <= 3; low++) {
        Shot& closed = bench.shoot(64, 4);
        closed.back = back;
        if (back == 1) closed.gap = 1;
        Shot& next = bench.shoot(64, 4);
        next.idle = low + bench.random.below(3);
        bench.run_until([&] { return closed.sent; }, 200000, "the FV fall");
        wait_sample(bench.camera.cycles + static_cast<uint64_t>(low - 1));
        bool cut = (back == 0 && low <= 2) || (back == 1 && low == 1);
        stop_here(format("FV low for %d samples, back porch %d", low, back).c_str(), &closed, cut ? CUT : EXACT,
                  nullptr, false, length);
        settle_case();
      }

    // FV high at the last one to four samples, and in mid-line
    for (int high = 1; high <= 5; high++) {
      Shot& open = bench.shoot(64, 4);
      bench.shoot(64, 4);
      if (high <= 4) {
        bench.run_until([&] { return open.rise_cycle != 0; }, 200000, "the FV rise");
        wait_sample(open.rise_cycle + static_cast<uint64_t>(high - 1));
      } else {
        bench.run_until([&] { return bench.camera.current == &open && bench.camera.line == 2 &&
                                     bench.camera.beat == 5 && !bench.cam_level; },
                        200000, "line 2 of the frame");
      }
      stop_here(high <= 4 ? format("FV high for %d samples", high).c_str() : "in mid-line", nullptr, NONE, &open,
                high <= 2, length);
      settle_case();
    }

    // FV low for one sample between two frames, the second rising at the
    // last or the second last sample
    for (int back : {0, 6})
      for (int after = 0; after <= 1; after++) {
        Shot& first = bench.shoot(64, 4);
        first.back = back;
        Shot& second = bench.shoot(64, 4);
        second.idle = 1;
        bench.shoot(64, 4);
        bench.run_until([&] { return second.rise_cycle != 0; }, 200000, "the second FV rise");
        wait_sample(second.rise_cycle + static_cast<uint64_t>(after));
        stop_here(format("FV low for one sample, back porch %d, second frame high for %d samples", back, after + 1)
                      .c_str(),
                  &first, back == 0 && after == 0 ? CUT : EXACT, &second, true, length);
        settle_case();
      }
  }

  // A stop that outlasts every check of its frames. PCLK runs again only
  // to hand the next test a running clock.
  Shot& last = bench.shoot(64, 4);
  bench.shoot(64, 4);
  bench.run_until([&] { return last.rise_cycle != 0; }, 200000, "the FV rise");
  wait_sample(last.rise_cycle);
  stop_here("the last stop", nullptr, NONE, &last, true, 200000000);
  bench.run_sys(5000);
  bench.checks.expect("frame.start", bench.next_frame() == bench.next_number,
                      format("next_frame %u after frame %u, with PCLK stopped", bench.next_frame(),
                             static_cast<uint16_t>(bench.next_number - 1)));
  bench.checks.expect("bench.progress", bench.stopped(), "the last stop ended before its checks");
  settle_case();
  std::printf("  frames open at a stop %d, rising at one of the last two samples %d, ended exact %d, ended with beats "
              "left %d, %d of %d stops failed\n", open_count, rising_count, exact_count, cut_count, failed, cases);
}

// Stops with nothing left in the front end, FV low for eight samples or
// more, and the next frame rising at the first to fourth sample after the
// restart, which must be numbered once and exact. Each rise is met with
// the stop at each of four PCLK cycles, so that the clk_cam divider of the
// watchdog is at each of its phases, once in a stop of 2.5 to 5 us and once
// in one of 20 us.
void clock_stop_restart(Bench& bench) {
  const uint64_t stops[] = {2504000, 3004000, 4006000, 5010000};
  int failed = 0, cases = 0;
  for (int after = 1; after <= 4; after++)
    for (int phase = 0; phase < 4; phase++)
      for (uint64_t length : {stops[phase], uint64_t{20000000}}) {
        uint64_t failures = bench.checks.failures();
        Shot& closed = bench.shoot(32, 4);
        Shot& next = bench.shoot(32, 4);
        bench.run_until([&] { return closed.sent; }, 200000, "the FV fall");
        uint64_t fall = bench.camera.cycles;
        uint64_t last = fall + 7;
        while (last % 4 != static_cast<uint64_t>(phase)) last++;
        next.idle = static_cast<int>(last - fall) + after;
        bench.run_until([&] { return bench.camera.cycles >= last && !bench.cam_level; }, 20000, "the stop");
        bench.stop_clock(length);
        bench.end_of_test(100000);
        cases++;
        if (bench.checks.failures() != failures && ++failed <= 10)
          std::printf("  failed: a stop of %.3f us after %d samples of FV low, the next frame rising at the %d%s "
                      "sample after the restart (shots %d and %d)\n", length / 1e6, static_cast<int>(last - fall) + 1,
                      after, after == 1 ? "st" : after == 2 ? "nd" : after == 3 ? "rd" : "th", closed.id, next.id);
      }
  std::printf("  %d of %d stops failed\n", failed, cases);
}

// Stops of 0.95 to 1.15 us in steps of 2.5 ns, so the watchdog fires just
// before or just after the restart, at every phase of clk_sys, with FV
// rising or falling at one of the last five samples. Whatever the race,
// every frame is numbered once, a frame with no flag is exact, and the
// third frame of each stop is exact.
void clock_stop_sweep(Bench& bench) {
  int flagged = 0, frames = 0, failed = 0, cases = 0;
  for (int step = 0; step <= 80; step++)
    for (int position = 0; position < 10; position++) {
      uint64_t failures = bench.checks.failures();
      uint64_t length = 950000 + 2500 * static_cast<uint64_t>(step);
      Shot& first = bench.shoot(16, 2);
      Shot& second = bench.shoot(16, 2);
      Shot& third = bench.shoot(16, 2);
      first.idle = 4;
      third.idle = 4;
      first.back = bench.random.below(3) == 0 ? 0 : 1 + bench.random.below(6);
      for (Shot* shot : {&first, &second}) {
        shot->allowed = FLAG_LOST | FLAG_SHORT | FLAG_LENGTH;
        shot->exact = false;
      }
      int edge = position % 5;
      if (position < 5) {
        second.idle = 1 + bench.random.below(8);
        bench.run_until([&] { return first.rise_cycle != 0; }, 200000, "the FV rise");
        bench.run_until([&] { return bench.camera.cycles >= first.rise_cycle + edge && !bench.cam_level; }, 20000,
                        "the stop");
      } else {
        // the second frame rises one to three samples after the restart
        second.idle = edge + 1 + bench.random.below(3);
        bench.run_until([&] { return first.sent; }, 200000, "the FV fall");
        uint64_t fall = bench.camera.cycles;
        bench.run_until([&] { return bench.camera.cycles >= fall + edge && !bench.cam_level; }, 20000, "the stop");
      }
      bench.stop_clock(length);

      // Each stop is closed on its own, so that a frame lost at one stop
      // does not pair the frames of the next with the wrong shots.
      bench.end_of_test(20000);
      cases++;
      for (Shot* shot : {&first, &second})
        if (shot->frame >= 0) {
          frames++;
          flagged += bench.frames[static_cast<size_t>(shot->frame)].flags != 0;
        }
      if (bench.checks.failures() != failures && ++failed <= 10)
        std::printf("  failed: a stop of %.4f us after FV %s for the last %d samples (shots %d to %d)\n", length / 1e6,
                    position < 5 ? "high" : "low", edge + 1, first.id, third.id);
    }
  std::printf("  %d of %d frames next to a stop flagged, %d of %d stops failed\n", flagged, frames, failed, cases);
}

// FV (bit 0) and LV (bit 1) of the next samples of an idle camera, from a
// copy of its queue
std::vector<uint8_t> preview(const Bench& bench, size_t count) {
  std::deque<Shot> copies;
  Camera dry;
  for (Shot* shot : bench.camera.queue) {
    copies.push_back(*shot);
    dry.queue.push_back(&copies.back());
  }
  std::vector<uint8_t> samples;
  while (samples.size() < count) {
    dry.step();
    samples.push_back(static_cast<uint8_t>(dry.fv | dry.lv << 1));
  }
  return samples;
}

// Stops judged one at a time by the table of the lost camera clock, from
// the samples before each, those of the bursts before it included. A frame
// closed at one stop is not judged again at a later one, because the rest
// of it after that restart is dropped. Every stop must be 2.5 us or more.
class StopBook {
public:
  explicit StopBook(Bench& bench_under_test) : bench(bench_under_test) {}

  // PCLK stops after the newest sample
  void stop(uint64_t length, const std::string& what) {
    uint32_t fv = bench.camera.fv_history, lv = bench.camera.lv_history;
    auto high = [](uint32_t history, int sample) { return (history >> sample & 1u) != 0; };
    Shot* open = high(fv, 0) ? bench.camera.current : nullptr;
    bool rising = high(fv, 0) && (!high(fv, 1) || !high(fv, 2));
    int fall = -1;
    for (int sample = 0; sample <= 2 && fall < 0; sample++)
      if (!high(fv, sample) && high(fv, sample + 1)) fall = sample;
    bool beats_left = false;
    for (int sample = fall + 1; fall >= 0 && sample <= 2; sample++)
      beats_left = beats_left || (high(fv, sample) && high(lv, sample));
    Shot* ending = nullptr;
    for (size_t k = bench.shots.size(); fall >= 0 && k-- > bench.shots_from;)
      if (bench.shots[k].sent) {
        ending = &bench.shots[k];
        break;
      }
    if (open && settled.count(open->id)) open = nullptr;
    if (ending && settled.count(ending->id)) ending = nullptr;
    for (Shot* shot : {open, beats_left ? ending : nullptr})
      if (shot) {
        shot->required = FLAG_LOST;
        shot->allowed = FLAG_SHORT;
        shot->exact = false;
      }

    stopped_after = bench.camera.cycles;
    edges = bench.cam_cycle;
    bench.stop_clock(length);
    bench.run_sys(300);
    if (open)
      bench.checks.expect("frame.start", open->frame >= 0,
                          format("%s: shot %d, open at the stop, not started 2.4 us into it", what.c_str(), open->id));
    auto frame_of = [&](Shot* shot) -> FrameRecord* {
      return shot && shot->frame >= 0 ? &bench.frames[static_cast<size_t>(shot->frame)] : nullptr;
    };
    auto done = [&](Shot* shot) { return !shot || (frame_of(shot) && frame_of(shot)->ended); };
    bench.run_until([&] { return !bench.stopped() || (done(open) && done(ending)); }, length / 8000 + 100,
                    "the frames of the stop");
    for (Shot* shot : {ending, open}) {
      if (!shot) continue;
      FrameRecord* frame = frame_of(shot);
      bench.checks.expect("frame.end", frame && frame->ended && frame->ended_stopped,
                          format("%s: shot %d, %s at the stop, did not end while PCLK was stopped", what.c_str(),
                                 shot->id, shot == open ? "open" : "falling"));
      settled.insert(shot->id);
    }
    if (open && rising)
      bench.checks.expect("frame.start", frame_of(open) && frame_of(open)->started_stopped,
                          format("%s: shot %d, rising at one of the last two samples, was not started while PCLK "
                                 "was stopped", what.c_str(), open->id));
    if (bench.stopped() && bench.number_known)
      bench.checks.expect("frame.start", bench.next_frame() == bench.next_number,
                          format("%s: next_frame %u after frame %u, with PCLK stopped", what.c_str(),
                                 bench.next_frame(), static_cast<uint16_t>(bench.next_number - 1)));
  }

  // a burst of PCLK edges after the stop, up to the sample after which
  // the next stop comes
  void burst(uint64_t last, const std::string& what) {
    bench.run_until([&] { return !bench.stopped(); }, 20000000, "the restart");
    bench.run_until([&] { return bench.camera.cycles >= last && !bench.cam_level; }, 20000, "the burst");
    uint64_t samples = last - stopped_after;
    bench.checks.expect("bench.progress", bench.camera.cycles == last && bench.cam_cycle - edges == samples,
                        format("%s: a burst of %llu PCLK edges and %llu samples, meant %llu", what.c_str(),
                               static_cast<unsigned long long>(bench.cam_cycle - edges),
                               static_cast<unsigned long long>(bench.camera.cycles - stopped_after),
                               static_cast<unsigned long long>(samples)));
  }

private:
  Bench& bench;
  std::set<int> settled;
  uint64_t stopped_after = 0, edges = 0;
};

// A long stop, a burst of 1 to 8 PCLK edges, and a stop of 20 us, so the
// close at the second stop must come before PCLK runs again. The first stop
// is moved over four PCLK cycles, so the burst starts at each phase of the
// watchdog's clk_cam divider. Around the burst there is nothing, a frame
// rising at each of its samples, or one falling at each of them (its last
// beats in the burst, or a back porch of 12); or else a frame open through
// it, rising 1, 2 or 3 samples before the first stop or long before.
void burst_sequences(Bench& bench, bool open_through) {
  const uint64_t first_stops[] = {2504000, 3004000, 4006000, 5010000};
  const uint64_t last_stop = 20000000;
  int failed = 0, cases = 0, round = 0;
  uint64_t case_failures = 0;
  std::string what;

  auto wait_sample = [&](uint64_t cycle) {
    bench.run_until([&] { return bench.camera.cycles >= cycle && !bench.cam_level; }, 200000, "the stop");
  };
  auto settle_case = [&] {
    bench.end_of_test(100000);
    cases++;
    if (bench.checks.failures() != case_failures && ++failed <= 10) std::printf("  failed: %s\n", what.c_str());
  };

  enum Place { NOTHING, RISE, FALL_BEATS, FALL_BLANK, OPEN };
  for (int phase = 0; phase < 4; phase++)
    for (int edges = 1; edges <= 8; edges++) {
      std::vector<std::pair<Place, int>> places;
      if (open_through) {
        for (int high : {1, 2, 3, 40}) places.push_back({OPEN, high});
      } else {
        places.push_back({NOTHING, 1 + (phase + edges) % 3});
        for (int sample = 1; sample <= edges; sample++) places.push_back({RISE, sample});
        for (int sample = 1; sample <= edges; sample++) {
          places.push_back({FALL_BEATS, sample});
          places.push_back({FALL_BLANK, sample});
        }
      }

      for (const auto& [place, position] : places) {
        case_failures = bench.checks.failures();
        bench.wait_camera();
        uint64_t base = bench.camera.cycles;
        auto align = [&](uint64_t sample) { return (static_cast<uint64_t>(phase) + 4 - sample % 4) % 4; };
        uint64_t first_stop = 0;
        Shot& shot = bench.shoot(64, 4);
        if (place == NOTHING) {
          first_stop = base + 8 + align(base + 8);
          shot.idle = static_cast<int>(first_stop + static_cast<uint64_t>(edges + position) - base);
          what = format("nothing at the stops, the frame rising %d samples after the restart", position);
        } else if (place == RISE) {
          first_stop = base + 8 + align(base + 8);
          shot.idle = static_cast<int>(first_stop + static_cast<uint64_t>(position) - base);
          bench.shoot(64, 4);
          what = format("the frame rising at sample %d of the burst", position);
        } else if (place == OPEN) {
          first_stop = base + 8 + static_cast<uint64_t>(position - 1);
          first_stop += align(first_stop);
          shot.idle = static_cast<int>(first_stop - static_cast<uint64_t>(position - 1) - base);
          bench.shoot(64, 4);
          what = position <= 3 ? format("the frame open through the burst, rising %d samples before the first stop",
                                        position)
                               : std::string("the frame open through the burst, rising long before the first stop");
        } else {
          // the fall placed from a preview, then the next frame rising 1 to 3 samples after the restart
          shot.back = place == FALL_BEATS ? 0 : 12;
          shot.idle = 1;
          Shot& next = bench.shoot(64, 4);
          std::vector<uint8_t> early = preview(bench, 400);
          size_t index = 1;
          while (index < early.size() && !((early[index - 1] & 1) && !(early[index] & 1))) index++;
          uint64_t fall = base + 1 + index;
          uint64_t shift = align(fall - static_cast<uint64_t>(position));
          shot.idle += static_cast<int>(shift);
          fall += shift;
          first_stop = fall - static_cast<uint64_t>(position);
          int after = 1 + (position + phase) % 3;
          next.idle = static_cast<int>(first_stop + static_cast<uint64_t>(edges + after) - fall);
          what = format("the frame falling at sample %d of the burst, %s, the next rising %d samples after the "
                        "restart", position, place == FALL_BEATS ? "its last beats in the burst" : "back porch 12",
                        after);
        }
        uint64_t second_stop = first_stop + static_cast<uint64_t>(edges);
        uint64_t length = first_stops[round++ % 4];
        what = format("a stop of %.3f us after a sample numbered %llu modulo 4, a burst of %d, ", length / 1e6,
                      static_cast<unsigned long long>(first_stop % 4), edges) + what;

        // the plan, and the case it was meant to give
        std::vector<uint8_t> plan = preview(bench, static_cast<size_t>(second_stop + 8 - base));
        auto fv_at = [&](uint64_t sample) { return sample > base && (plan[sample - base - 1] & 1) != 0; };
        bool aimed = false;
        uint64_t event = first_stop + static_cast<uint64_t>(position);
        if (place == NOTHING) {
          aimed = !fv_at(second_stop) && fv_at(second_stop + static_cast<uint64_t>(position)) &&
                  !fv_at(second_stop + static_cast<uint64_t>(position) - 1);
          for (uint64_t sample = base + 1; sample <= second_stop; sample++) aimed = aimed && !fv_at(sample);
        } else if (place == RISE) {
          aimed = !fv_at(event - 1);
          for (uint64_t sample = event; sample <= second_stop; sample++) aimed = aimed && fv_at(sample);
        } else if (place == OPEN) {
          event = first_stop + 1 - static_cast<uint64_t>(position);
          aimed = !fv_at(event - 1);
          for (uint64_t sample = event; sample <= second_stop; sample++) aimed = aimed && fv_at(sample);
        } else {
          aimed = fv_at(first_stop) && fv_at(event - 1) && !fv_at(event) &&
                  ((plan[event - base - 2] & 2) != 0) == (place == FALL_BEATS);
        }
        bench.checks.expect("bench.progress", aimed, what + ": the case is not where it was meant");
        auto on_plan = [&](const char* stop) {
          bool same = true;
          for (uint64_t sample = bench.camera.cycles; sample > base && sample + 8 > bench.camera.cycles; sample--) {
            int age = static_cast<int>(bench.camera.cycles - sample);
            same = same && (bench.camera.fv_history >> age & 1u) == (plan[sample - base - 1] & 1u) &&
                   (bench.camera.lv_history >> age & 1u) == (plan[sample - base - 1] >> 1 & 1u);
          }
          bench.checks.expect("bench.progress", same, format("%s: the %s stop came after other samples than planned",
                                                             what.c_str(), stop));
        };

        StopBook book(bench);
        wait_sample(first_stop);
        on_plan("first");
        book.stop(length, what + ", first stop");
        book.burst(second_stop, what);
        on_plan("second");
        book.stop(last_stop, what + ", second stop");
        settle_case();
      }
    }
  std::printf("  %d of %d stop sequences failed\n", failed, cases);
}

void clock_stop_burst(Bench& bench) { burst_sequences(bench, false); }

void clock_stop_open_burst(Bench& bench) { burst_sequences(bench, true); }

// Two and three bursts in a row, the first of 1 to 8 PCLK edges and the
// others of 1 to 4, between stops of 4 or 5 us, over a chain of short
// frames, so the stops fall at random places in them
void clock_stop_chains(Bench& bench) {
  const uint64_t first_stops[] = {2504000, 3004000, 4006000, 5010000};
  const uint64_t between_stops[] = {4006000, 5010000};
  const uint64_t last_stop = 20000000;
  int failed = 0, cases = 0;
  uint64_t case_failures = 0;
  std::string what;

  auto wait_sample = [&](uint64_t cycle) {
    bench.run_until([&] { return bench.camera.cycles >= cycle && !bench.cam_level; }, 200000, "the stop");
  };

  for (int bursts = 2; bursts <= 3; bursts++)
    for (int chain = 0; chain < 24; chain++) {
      case_failures = bench.checks.failures();
      bench.wait_camera();
      uint64_t base = bench.camera.cycles;
      for (int k = 0; k < 8; k++) {
        Shot& shot = bench.shoot(4 * (4 + bench.random.below(5)), 2);
        shot.front = 1 + bench.random.below(3);
        shot.gap = 1 + bench.random.below(3);
        shot.back = bench.random.below(4);
        shot.idle = 1 + bench.random.below(6);
      }
      uint64_t at = base + 24 + static_cast<uint64_t>(bench.random.below(40));
      std::vector<int> sizes;
      for (int burst = 0; burst < bursts; burst++) sizes.push_back(1 + bench.random.below(burst == 0 ? 8 : 4));
      what = format("%d bursts of", bursts);
      for (int size : sizes) what += format(" %d", size);
      what += format(" after sample %llu (shots %d to %d)", static_cast<unsigned long long>(at),
                     bench.shots[bench.shots.size() - 8].id, bench.shots.back().id);

      StopBook book(bench);
      wait_sample(at);
      book.stop(first_stops[bench.random.below(4)], what + ", first stop");
      for (int burst = 0; burst < bursts; burst++) {
        at += static_cast<uint64_t>(sizes[static_cast<size_t>(burst)]);
        book.burst(at, what);
        bool last = burst + 1 == bursts;
        book.stop(last ? last_stop : between_stops[bench.random.below(2)],
                  what + format(", stop %d", burst + 2));
      }
      bench.end_of_test(100000);
      cases++;
      if (bench.checks.failures() != case_failures && ++failed <= 10) std::printf("  failed: %s\n", what.c_str());
    }
  std::printf("  %d of %d stop sequences failed\n", failed, cases);
}

// A clk_sys reset during a stop, after none to three ordinary stops since
// the last reset, each followed by a whole frame. The reset comes before
// the watchdog fires or after the close, four times in one stop, or three
// times each after a close, so that clock_lost rises four times in the stop
// with no PCLK edge between. A frame whose FV rose at one of the last two
// samples has its start in the front end, so after every reset it is
// started again, numbered from 0, and closed with flag 2 while PCLK is
// still stopped. One that rose three samples before the stop had its start
// in the FIFO, which the reset clears, so it is not started again. The next
// frame must be exact.
void clock_stop_after_reset(Bench& bench) {
  enum Reset { BEFORE_WATCHDOG, AFTER_CLOSE };
  const std::vector<std::vector<Reset>> schedules = {{BEFORE_WATCHDOG},
                                                     {AFTER_CLOSE},
                                                     {BEFORE_WATCHDOG, AFTER_CLOSE, BEFORE_WATCHDOG, AFTER_CLOSE},
                                                     {AFTER_CLOSE, AFTER_CLOSE, AFTER_CLOSE}};
  const char* schedule_names[] = {"a reset before the watchdog", "a reset after the close", "four resets",
                                  "three resets after closes"};
  int failed = 0, cases = 0;
  for (int earlier = 0; earlier <= 3; earlier++)
    for (size_t schedule = 0; schedule < schedules.size(); schedule++)
      for (int samples = 1; samples <= 3; samples++) {
        uint64_t failures = bench.checks.failures();
        std::string what = format("%d earlier stops, %s, FV high for %d samples", earlier, schedule_names[schedule],
                                  samples);
        bench.wait_camera();
        bench.reset_sys(4);
        bench.settle();

        // ordinary stops in mid-line, each followed by a whole frame
        for (int stop = 0; stop < earlier; stop++) {
          Shot& cut = bench.shoot(64, 4);
          cut.required = FLAG_LOST;
          cut.allowed = FLAG_SHORT;
          cut.exact = false;
          bench.shoot(64, 4);
          bench.run_until([&] { return bench.camera.current == &cut && bench.camera.line == 1 &&
                                       bench.camera.beat == 5 && !bench.cam_level; },
                          200000, "line 1 of the frame");
          bench.stop_clock(3004000);
          bench.expect_end_in_stop(cut, "stopped in mid-line");
          bench.settle();
        }

        Shot& open = bench.shoot(64, 4);
        open.required = FLAG_LOST;
        open.allowed = FLAG_SHORT;
        open.exact = false;
        bench.shoot(64, 4);
        bench.run_until([&] { return open.rise_cycle != 0; }, 200000, "the FV rise");
        bench.run_until([&] { return bench.camera.cycles >= open.rise_cycle + static_cast<uint64_t>(samples - 1) &&
                                     !bench.cam_level; }, 20000, "the stop");
        bench.stop_clock(40000000);

        auto ended = [&] { return open.frame >= 0 && bench.frames[static_cast<size_t>(open.frame)].ended; };
        auto closed = [&](const std::string& when, bool restarted) {
          // A close comes about 2.5 us after a reset, so a wait of 12 us
          // leaves the stop running for the checks after it.
          uint64_t end = bench.sys_cycle + 1500;
          while (bench.stopped() && !ended() && bench.sys_cycle < end) bench.step();
          bench.checks.expect("frame.end", ended() && bench.frames[static_cast<size_t>(open.frame)].ended_stopped,
                              format("%s: shot %d not closed while PCLK was stopped %s", what.c_str(), open.id,
                                     when.c_str()));
          if (restarted || samples <= 2)
            bench.checks.expect("frame.start", open.frame >= 0 &&
                                                   bench.frames[static_cast<size_t>(open.frame)].started_stopped,
                                format("%s: shot %d not started while PCLK was stopped %s", what.c_str(), open.id,
                                       when.c_str()));
          bench.checks.expect("frame.start", !bench.stopped() || bench.next_frame() == bench.next_number,
                              format("%s: next_frame %u after frame %u, with PCLK stopped", what.c_str(),
                                     bench.next_frame(), static_cast<uint16_t>(bench.next_number - 1)));
        };

        const std::vector<Reset>& resets = schedules[schedule];
        for (size_t k = 0; k < resets.size(); k++) {
          if (resets[k] == BEFORE_WATCHDOG) {
            bench.run_sys(40);
          } else {
            if (k == 0) closed("before the reset", false);
            bench.run_sys(20);
          }
          bench.reset_sys(5);
          std::string when = format("after reset %zu", k + 1);
          bool soon = k + 1 < resets.size() && resets[k + 1] == BEFORE_WATCHDOG;
          if (samples <= 2) {
            open.start_expected = true;
            if (!soon) closed(when, true);
          } else {
            // nothing of the frame may start; a start would find no rise to pair with
            bench.run_sys(soon ? 0 : 600);
          }
        }
        bench.checks.expect("bench.progress", bench.stopped(), what + ": the stop ended before its checks");
        bench.run_until([&] { return !bench.stopped(); }, 6000, "the restart");
        bench.end_of_test(100000);
        cases++;
        if (bench.checks.failures() != failures && ++failed <= 10) std::printf("  failed: %s\n", what.c_str());
      }
  std::printf("  %d of %d stops failed\n", failed, cases);
}

struct Test {
  const char* name;
  void (*run)(Bench&);
};

const Test TESTS[] = {
    {"good_frames", good_frames},
    {"frame_errors", frame_errors},
    {"lost_clock", lost_clock},
    {"clock_stop_edges", clock_stop_edges},
    {"clock_stop_close", clock_stop_close},
    {"clock_stop_restart", clock_stop_restart},
    {"clock_stop_sweep", clock_stop_sweep},
    {"clock_stop_burst", clock_stop_burst},
    {"clock_stop_open_burst", clock_stop_open_burst},
    {"clock_stop_chains", clock_stop_chains},
    {"clock_stop_after_reset", clock_stop_after_reset},
    {"tight_frames", tight_frames},
    {"camera_reset", camera_reset},
    {"sys_reset", sys_reset},
    {"sys_reset_start", sys_reset_start},
    {"random_frames", random_frames},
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

  Verilated::randReset(2);
  Verilated::randSeed(static_cast<int>(options.seed));

  auto clock_start = std::chrono::steady_clock::now();
  Bench bench(options);
  std::printf("camera bench, seed %llu%s%s\n", static_cast<unsigned long long>(options.seed),
              options.only.empty() ? "" : ", only ", options.only.c_str());
  int passed = 0, failed = 0;
  bench.random = Random(options.seed, "power_up");
  power_up(bench);
  bool powered = bench.checks.failures() == 0;
  std::printf("%s power_up (%llu clk_sys cycles)\n", powered ? "PASS" : "FAIL",
              static_cast<unsigned long long>(bench.sys_cycle));
  (powered ? passed : failed)++;

  bool ran_any = false;
  for (const Test& test : TESTS) {
    if (!options.only.empty() && std::string(test.name).find(options.only) == std::string::npos) continue;
    ran_any = true;
    uint64_t failures = bench.checks.failures();
    uint64_t start = bench.sys_cycle;
    auto wall = std::chrono::steady_clock::now();
    bench.random = Random(options.seed, test.name);
    test.run(bench);
    bool ok = bench.checks.failures() == failures;
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall).count();
    std::printf("%s %s (%llu clk_sys cycles, %.1f s)\n", ok ? "PASS" : "FAIL", test.name,
                static_cast<unsigned long long>(bench.sys_cycle - start), seconds);
    std::fflush(stdout);
    (ok ? passed : failed)++;
  }
  if (!ran_any) {
    std::printf("FAIL no test matches --only=%s\n", options.only.c_str());
    failed++;
  }

  bench.checks.report();
  double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - clock_start).count();
  std::printf("\n%llu clk_sys cycles, %zu frames started, %.1f s\n", static_cast<unsigned long long>(bench.sys_cycle),
              bench.frames.size(), seconds);
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}

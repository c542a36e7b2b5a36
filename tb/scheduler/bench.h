// Unit testbench of tile_scheduler: camera, host-marker writer, frame DMA with engines and result formatter roles
#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <set>
#include <string>
#include <vector>

class Vtile_scheduler;

constexpr int ENGINES = 6;
constexpr int CONTEXTS = 4;
constexpr int STATUS_BEATS = 11;

// status flag bits
constexpr unsigned FLAG_SHORT = 1u << 0;
constexpr unsigned FLAG_GEOMETRY = 1u << 1;
constexpr unsigned FLAG_LOST = 1u << 2;
constexpr unsigned FLAG_MARKER = 1u << 3;
constexpr unsigned FLAG_DROPPED = 1u << 4;
constexpr unsigned FLAG_RESET = 1u << 5;
constexpr unsigned FLAG_OVERDUE = 1u << 6;
constexpr unsigned FLAG_OVERRUN = 1u << 7;
constexpr unsigned FLAG_OVERFLOW = 1u << 8;

// The scheduler applies a commit, a line count or an abandonment some
// clocks after the bench sees it, and plans a dispatch some clocks before
// the job is taken. Rules that depend on that order allow this many clocks.
constexpr uint64_t WINDOW = 1000;
// The specification gives no time from the commit handshake to the commit's
// effect on the tile bits. The scheduler holds a taken commit in a register
// until its sequencer applies it, so the bench requires that register to be
// empty again (dma_commit_ready) within this many clocks of the handshake,
// not counting clocks in which a job or a hand-off beat waits for its ready,
// because the sequencer waits with it. WINDOW and PATIENCE, which cover the
// rest of the lag, are larger.
constexpr uint64_t COMMIT_BOUND = 250;
// A dispatch policy is judged only against a candidate that has waited
// this long. In clean runs such a candidate waited at most a few tens of
// clocks while another tile was dispatched.
constexpr uint64_t PATIENCE = 500;
// The scheduler looks at ages in a check pass, so a frame counts as
// overdue for the policy once it has been overdue this long.
constexpr int64_t AGE_MARGIN_US = 24;
// The next frame's slot follows the registers through two flops until its
// first packet, so the host sends that packet only once the geometry has
// stood this long, and a write this close to it may go either way.
constexpr uint64_t GEOMETRY_SETTLE = 8;

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));

class Random {
public:
  explicit Random(uint64_t seed) : state(seed * 0x9E3779B97F4A7C15ull + 0x51ED27) {}
  uint64_t next();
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
  void fail(const std::string& check, const std::string& message);
  void expect(const std::string& check, bool good, const std::string& message) {
    if (good) pass(check);
    else fail(check, message);
  }
  uint64_t failures() const { return total_failures; }
  void report() const;
  const uint64_t* clock = nullptr;

private:
  struct Counts {
    uint64_t passed = 0, failed = 0;
  };
  std::map<std::string, Counts> counts;
  uint64_t total_failures = 0;
};

struct Tile {
  bool visited = false, dirty = true, busy = false;
  uint64_t first_commit = 0;     // cycle of the first commit taken
  uint64_t last_mark = 0;        // cycle of the latest dirty mark taken
  uint64_t last_dispatch = 0;
  int visits = 0;
  int flag_budget = 2;           // revisits that may still flag neighbours
  uint64_t candidate_since = 0;  // 0 when not a candidate
  uint64_t calm_since = 0;       // candidate with no busy neighbour, 0 otherwise
  bool first_candidate = false;  // the candidacy is a first visit
};

// What the camera, the registers and the host do for one frame
struct Plan {
  int width = 256, height = 128;
  int marker_mode = 0, offset = 0, output = 0;
  int lines = -1;                // lines sent, -1 for height
  int line_interval = 40;        // clk_sys clocks between line_done pulses
  unsigned end_flags = 0;        // flags the camera gives at frame_end
  int marker_interval = 40;      // host marker: clocks per line
  int marker_lines = -1;         // host marker lines sent, -1 for height
  int marker_gap_at = -1;        // host marker: line at which a gap is reported
  int marker_delay = 0;          // host marker: clocks before the first line
  bool marker_before_geometry = false;  // host marker: sent ahead before the frame's geometry is written
};

struct Frame {
  int id = 0;
  Plan plan;
  uint16_t number = 0;
  bool answered = false, accepted = false, dropped = false, lost = false;
  int context = -1;
  int mask_buffer = -1, result_buffer = -1, host_buffer = -1;
  int width = 0, height = 0, marker_mode = 0, offset = 0, output = 0;
  bool geometry_bad = false;
  int rows = 0, columns = 0;
  std::vector<Tile> tiles;

  uint64_t start_cycle = 0, accept_cycle = 0;
  int lines = 0;
  int marker_lines = 0;          // as driven to the scheduler
  // registers at the first line taken ahead in the next frame's slot
  uint64_t ahead_cycle = 0;
  int ahead_width = 0, ahead_height = 0;
  bool ahead_settled = true;     // no geometry write within GEOMETRY_SETTLE of that line
  bool marker_gap = false;
  bool ended = false;
  uint64_t end_cycle = 0;
  uint32_t last_pixel_time = 0;

  // counts of commits applied
  uint64_t passes = 0, overflows = 0;
  int visits = 0;
  uint64_t last_commit_cycle = 0;
  uint32_t last_commit_time = 0;

  // outcome
  unsigned required = 0, allowed = 0;
  bool must_abandon = false;     // known to need abandonment, from this cycle
  uint64_t abandon_cycle = 0;
  bool converged = false;        // every tile visited, none dirty or busy
  uint64_t converged_cycle = 0;
  uint32_t converged_time = 0;
  bool overdue = false;
  uint64_t overdue_cycle = 0;
  uint32_t overdue_time = 0;
  int overdue_others = 0;        // frames already overdue when it became overdue
  int jobs_held = 0;             // jobs at the DMA, commits not yet taken
  bool reported = false;
  uint64_t report_cycle = 0;
  uint32_t report_time = 0;
  uint32_t words[STATUS_BEATS] = {};
  int beats = 0;
  bool status_only = false;
  bool released = false;         // result buffer given back by the formatter
  bool retired = false;          // off the books at the end of a test

  int tile_index(int row, int column) const { return row * columns + column; }
  bool exists(int row, int column) const { return row >= 0 && column >= 0 && row < rows && column < columns; }
  bool live() const { return accepted && !lost && !reported && !retired; }
};

struct Job {
  int id = 0;
  int frame = -1;
  int engine = 0, context = 0, tile = 0;
  unsigned from_result = 0;
  uint64_t taken = 0, done_at = 0;
  bool finished = false, presented = false, committed = false, flushed = false;
  uint64_t record = 0;           // completion record
};

class Bench {
public:
  explicit Bench(const Options& options);
  ~Bench();

  Options options;
  CheckBook checks;
  Random random;
  std::unique_ptr<Vtile_scheduler> top;
  uint64_t cycle = 0;
  uint32_t time_us = 0;

  // registers
  int reg_width = 256, reg_height = 128, reg_mode = 0, reg_offset = 0, reg_output = 0;
  uint64_t geometry_cycle = 0;   // latest change of reg_width or reg_height
  uint32_t marker_timeout = 20000, overdue_bound = 80000;

  // camera
  std::deque<int> plans;         // frames waiting to be captured
  int capturing = -1;            // frame being captured
  int waiting_answer = -1;
  uint64_t next_event = 0;
  uint16_t next_number = 0;
  int frame_gap = 200;
  bool hold_camera = false;

  // host-marker writer: a slot for each context and one for the next frame
  static constexpr int MARKER_SLOTS = CONTEXTS + 1;
  uint64_t marker_next[MARKER_SLOTS] = {};
  bool marker_busy[MARKER_SLOTS] = {};
  int marker_owner[MARKER_SLOTS] = {-1, -1, -1, -1, -1};

  // DMA and engines
  std::vector<Job> jobs;
  std::deque<int> engine_queue[ENGINES];
  int job_ready_percent = 80;
  int latency_low = 400, latency_high = 3000, slow_percent = 5;
  int commit_hold_percent = 10;
  int presented = -1;            // job whose commit is offered
  uint64_t flush_until = 0;
  int first_flag_percent = 35, revisit_flag_percent = 15;

  // domain resets as clk_sys levels
  bool rst = true;
  int reset_age = 0;
  bool engine_reset = false, camera_reset = false, receive_reset = false;

  // result formatter
  int report_ready_percent = 70;
  std::deque<std::pair<uint64_t, int>> releases;   // cycle, frame
  int formatter_held = 0;
  int hand_frame = -1;           // frame whose beats are being taken

  std::vector<Frame> frames;
  int context_owner[CONTEXTS] = {-1, -1, -1, -1};
  uint64_t dispatches = 0, revisits = 0, overruns = 0, policy_judged = 0;
  // longest wait of a candidate the policy puts first, when another tile was dispatched
  uint64_t longest_order_wait = 0, longest_calm_wait = 0, longest_priority_wait = 0;
  uint64_t longest_commit_wait = 0;

  bool corrupt(const char* name) const { return options.corrupt.count(name) != 0; }

  // time
  void tick();
  void run(uint64_t cycles) {
    for (uint64_t k = 0; k < cycles; k++) tick();
  }
  bool run_until(const std::function<bool()>& done, uint64_t limit, const std::string& what);

  // stimulus
  int capture(const Plan& plan);
  void settle(uint64_t limit = 3000000);
  void reset(int cycles);
  void pulse_engine_reset(int cycles);
  void pulse_camera_reset(int cycles);
  void pulse_receive_reset(int cycles);
  void end_of_test();

private:
  struct Sample {
    bool accept = false, drop = false;
    int accept_context = 0, accept_buffer = 0;
    bool job = false;
    int job_engine = 0, job_context = 0, job_tile = 0;
    unsigned job_from_result = 0;
    bool job_valid = false;
    bool commit = false;
    bool report = false;
    uint32_t report_word = 0;
    bool report_last = false;
    uint16_t report_number = 0;
    int report_buffer = 0, report_width = 0, report_height = 0;
    bool report_residue = false, report_status_only = false;
    uint32_t report_last_pixel_time = 0;
    bool started = false, dropped_pulse = false;
  } sample;

  uint64_t job_valid_since = 0;
  bool assertions_on = false;
  bool commit_waiting = false;       // a taken commit is in the holding register
  uint64_t commit_wait = 0;          // its clocks there, less those spent on another unit's ready

  void drive();
  void stop_on_assertion();
  void camera_step();
  void write_geometry(int width, int height);
  void marker_step();
  void dma_step();
  void on_accept();
  void on_job();
  void on_commit();
  void on_report_beat();
  void on_release(int frame);
  void judge_time();
  void judge_commit();
  void judge_overdue();
  void refresh(Frame& frame);
  bool gate_open(const Frame& frame, int row) const;
  bool wavefront_open(const Frame& frame, int row, int column) const;
  bool preferred(const Frame& better, const Frame& other) const;
  uint64_t make_record(Job& job);
  void abandon(Frame& frame, unsigned flags, bool must);
  int frame_in_context(int context) const;
};

// Memory-side testbench: clocks, part models, scheduler and camera roles, monitors
#pragma once

#include "mr_model.h"
#include "sdram_model.h"

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <set>
#include <string>
#include <vector>

class Vtb_memory_top;

constexpr int ENGINES = 6;
constexpr int CONTEXTS = 4;
constexpr int TILE_W = 128;
constexpr int TILE_H = 64;
constexpr int REGION_W = 130;
constexpr int REGION_H = 66;
constexpr int LOAD_BEATS = REGION_W * REGION_H / 2;
constexpr int STORE_BEATS = TILE_W * TILE_H / 2;

// client numbers of the arbiter
constexpr int CLIENT_CAMERA = 0;
constexpr int CLIENT_MARKER = 1;
constexpr int CLIENT_RESULT = 2;
constexpr int CLIENT_DMA = 3;

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));

class Random {
public:
  explicit Random(uint64_t seed);
  uint64_t next();
  int below(int limit) { return static_cast<int>(next() % static_cast<uint64_t>(limit)); }
  bool chance(int percent) { return below(100) < percent; }

private:
  uint64_t state;
};

struct Options {
  uint64_t seed = 1;
  std::string only;
  std::set<std::string> corrupt;   // planted expectation faults of the self-check
  int power_up_cycles = 25000;     // must match the POWER_UP_CYCLES the top was built with
  bool verbose = false;
  bool list = false;
  bool judge_coverage = false;     // judge coverage even when --only runs part of the list
};

// Pass and fail counts per check, with the first messages of each failure
class CheckBook {
public:
  void pass(const std::string& check, uint64_t count = 1);
  void fail(const std::string& check, const std::string& message);
  uint64_t failures() const { return total_failures; }
  void report() const;
  void quiet(bool on) { silent = on; }
  const uint64_t* clock = nullptr;

private:
  struct Counts {
    uint64_t passed = 0;
    uint64_t failed = 0;
  };
  std::map<std::string, Counts> counts;
  uint64_t total_failures = 0;
  bool silent = false;
};

// One frame context as the scheduler fills the table, with the bench's own
// view of what its buffers hold
struct Context {
  bool in_use = false;
  int id = 0;
  int width = 0, height = 0, mode = 0, offset = 0, output = 0;
  int mask_buffer = 0, result_buffer = 0, host_buffer = 0;
  int rows = 0, columns = 0;
  uint16_t frame = 0;
  bool marker_open = false;

  std::vector<uint8_t> mask;     // width x height
  std::vector<uint8_t> host;     // host marker as written
  std::vector<uint8_t> marker;   // initial J from the reference model
  std::vector<uint8_t> view;     // result buffer as committed, stored form, over the whole tile grid

  // scheduler state per tile
  std::vector<uint8_t> visited, dirty, busy;
  bool scheduled = false;        // the bench's scheduler dispatches its tiles
  bool first_visit_wavefront = true;
  bool abandoned = false;
  int live_jobs = 0;
  uint64_t last_commit = 0;

  int grid_width() const { return columns * TILE_W; }
  int tile_index(int row, int column) const { return row * columns + column; }
  uint8_t mask_at(int x, int y) const { return mask[static_cast<size_t>(y) * width + x]; }
};

struct Job {
  int id = 0;
  int context = 0;
  int row = 0, column = 0;
  unsigned from_result = 0;
  int engine = 0;
  bool cancelled = false;
  bool committed = false;

  uint64_t dispatched = 0;       // clk_sys cycle of acceptance

  // region as the specification builds it at dispatch
  std::vector<uint8_t> expected_j, expected_i;
  std::vector<uint8_t> from_view;    // pixel taken from the result buffer
  std::vector<uint32_t> received;    // region words taken by the engine
  int load_beats = 0;
  bool engine_took_job = false;

  // engine output
  std::vector<uint8_t> store_j, store_i;
  int store_beats = 0;
  bool done_seen = false;
  uint64_t done_record = 0;

  // reference model of the visit on the region as received
  bool model_run = false;
  std::vector<uint8_t> model_j;
  mr_visit_stats model_stats{};

  // write-back
  int lines_expected[2] = {0, 0};
  int lines_acked[2] = {0, 0};
  uint64_t last_ack = 0;          // clk_sys cycle of the latest controller acknowledge
  std::set<uint64_t> words_written;

  // timing in clk_sys cycles
  uint64_t load_first = 0, load_last = 0, store_first = 0, store_last = 0, commit_cycle = 0;
  bool commit_presented = false;

  // result buffer over this tile before its commit
  std::vector<uint8_t> prior_view;

  // a neighbour committed in the cycle before this job was dispatched
  bool raw_dispatch = false;
  uint64_t raw_commit_cycle = 0;
  int raw_changed_pixels = 0;
  bool retired = false;          // cancelled, and the DMA has dropped it
};

// Requests of a bench client (camera on client 0, result reader on client 2)
struct ClientRequest {
  bool write = false;
  int buffer = 0, line = 0, word = 0, last = 0;
  std::vector<uint32_t> data;
  std::vector<uint8_t> enable;
  uint64_t issued = 0;
};

struct MarkerPacket {
  uint16_t tag = 0, line = 0, x = 0, sequence = 0;
  std::vector<uint32_t> words;
  int context = -1;        // context that should take it, or -1 if it must be dropped
};

class Bench {
public:
  explicit Bench(const Options& options);
  ~Bench();

  Options options;
  CheckBook checks;
  Random random;
  std::unique_ptr<Vtb_memory_top> top;
  SdramModel sdram[2];

  // time
  uint64_t sys_cycle = 0;
  uint64_t eng_cycle = 0;
  uint64_t eng_loads = 0;
  void tick();                                   // to the next rising clk_sys edge
  void run(uint64_t cycles);
  bool run_until(const std::function<bool()>& done, uint64_t limit, const std::string& what);

  // set-up
  void power_up();
  Context& open_context(int id, int width, int height, int mode, int offset, int output);
  void close_context(int id);
  void fill_mask(Context& context, const std::vector<uint8_t>& mask);
  void fill_host(Context& context, const std::vector<uint8_t>& host);
  void make_marker(Context& context);
  void poke_pixel(int buffer, int x, int y, uint8_t value);
  uint8_t peek_pixel(int buffer, int x, int y);
  void canary_result(Context& context);
  void preload_result(Context& context, const std::vector<uint8_t>& stored);
  int allocate_buffer();

  Context contexts[CONTEXTS];

  // scheduler role
  bool dispatch(int context, int row, int column, unsigned from_result, int engine = -1);
  unsigned visited_pattern(const Context& context, int row, int column) const;
  void schedule(int context);
  bool converged(int context) const;
  bool run_to_convergence(const std::vector<int>& context_ids, uint64_t limit);
  void check_frame(int context);
  void check_result_buffer(int context);
  bool idle() const;
  bool drain(uint64_t limit);
  int free_engine();
  int engine_turn = 0;
  int held_jobs(int engine) const;
  int commit_stall_percent = 0;
  bool dispatch_adjacent = false;    // allow a tile next to a busy one even with other candidates

  std::deque<std::unique_ptr<Job>> jobs;
  std::deque<Job*> pending_dispatch;
  std::deque<Job*> engine_jobs[ENGINES];        // accepted, not committed or cancelled
  std::vector<Job*> cancelled_jobs;
  int next_job_id = 0;
  std::function<void(Job&)> on_commit;

  // host markers and camera
  void send_marker_line(int context, int line, uint16_t sequence, bool expect_taken);
  void send_marker_packet(const MarkerPacket& packet);
  void camera_write_frame(Context& context);
  void result_read_frame(Context& context);
  void read_buffer(int buffer, int width, int height);
  std::deque<MarkerPacket> marker_queue;
  std::vector<uint8_t> host_expected_written[CONTEXTS];
  int marker_lines_expected[CONTEXTS] = {0, 0, 0, 0};
  bool marker_gap_expected[CONTEXTS] = {false, false, false, false};
  std::deque<ClientRequest> port_requests[4];
  std::deque<ClientRequest> port_waiting[4];     // granted, words or data still due
  std::deque<std::pair<uint32_t, uint8_t>> port_words[4];
  uint64_t camera_acks = 0, camera_bursts = 0, result_words_read = 0;

  // resets
  void engine_reset(int eng_clocks);
  bool settle_reset(uint64_t limit);
  void present_now();
  bool rst_eng_high = false;
  uint64_t rst_eng_since_sys = 0;
  int rst_eng_edges = 0;
  int engine_reset_samples = 0;
  uint64_t engine_reset_last = 0;

  // measurement and coverage
  uint64_t busy_cycles[2] = {0, 0};
  int max_engines_held = 0, max_engines_processing = 0;
  int max_contexts_live = 0;
  uint64_t coverage_bits_seen[2] = {0, 0};     // from_result bit positions seen at 0 and at 1
  uint64_t raw_jobs = 0, raw_pixels = 0;
  uint64_t late_cancelled_commits = 0;
  uint64_t commit_stalls = 0;
  unsigned modes_seen = 0;         // bit 2 x marker mode + output mode, per job
  uint64_t priority_contests = 0;

private:
  void clock_edge(bool sys, bool eng);
  void sample_sys();
  void sample_eng();
  void drive_sys();
  void step_sdram();
  void monitor_accesses(int channel);
  void on_write_access(int channel, const SdramAccess& access, int tag);
  void on_read_access(int channel, const SdramAccess& access, int tag);
  void on_write_done(int channel);
  void on_grant(int channel, uint64_t bits);
  void on_commit_presented(Job& job);
  void commit(Job& job, uint64_t record, int engine);
  void finish_load(Job& job);
  void finish_store(Job& job);
  void check_counts();
  void check_marker_outputs();
  void drive_context_table();
  void drive_marker();
  void drive_ports();
  void drive_job();
  int schedule_turn = 0;
  void build_expected_region(Job& job);
  bool in_reset_grace() const;
  Job* engine_job(int engine, const std::function<bool(const Job&)>& wanted);
  Context* context_of_buffer(int buffer, int Context::*field);

  uint64_t next_sys_edge = 0, next_eng_edge = 0, eng_edges = 0;
  bool job_presenting = false;
  Job* presented_job = nullptr;

  // controller requests per channel awaiting their column accesses and wr_done
  struct ControllerRequest {
    int tag;
    bool write;
    int bank, row, column, last;
    int accessed = 0;
  };
  std::deque<ControllerRequest> access_queue[2];
  std::deque<ControllerRequest> done_queue[2];
  // Client requests the arbiter has taken and not yet granted, with the
  // cycle of their handshake. A request is eligible from the cycle after it,
  // when it sits in the client's request register.
  struct ClientGrant {
    uint64_t fields;
    uint64_t taken;
  };
  std::deque<ClientGrant> taken_requests[2][4];
  bool holding_free[2] = {true, true};
  std::deque<std::pair<int, std::vector<uint32_t>>> read_expect[4];

  // commit port
  bool commit_was_stalled = false;
  bool commit_ignored = false;
  uint64_t commit_last_payload = 0;
  int commit_last_engine = 0;
  bool commit_ready_now = true;

  // marker stream
  bool marker_active = false;
  size_t marker_beat = 0;
  int marker_idle = 0;
  std::vector<std::vector<int>> host_words_written;  // per context: words written per line

  // counts seen from the DMA
  int live_last[CONTEXTS] = {0, 0, 0, 0};
  uint64_t live_changed[CONTEXTS] = {0, 0, 0, 0};

  int buffer_next = 0;
  uint64_t marker_open_since[CONTEXTS] = {0, 0, 0, 0};
};

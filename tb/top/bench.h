// Top-level testbench of mr_top: clocks, part models, host and frame helpers
#pragma once

#include "camera_model.h"
#include "flash_model.h"
#include "phy_host_model.h"
#include "sdram_model.h"

#include <array>
#include <chrono>
#include <cstdint>
#include <functional>
#include <map>
#include <memory>
#include <set>
#include <string>
#include <vector>

class Vtb_top;
class VerilatedContext;

constexpr uint64_t NS = 1000;
constexpr uint64_t US = 1000 * NS;
constexpr uint64_t MS = 1000 * US;

// register map of the interface specification
namespace reg {
constexpr uint32_t ID = 0x000, STATUS = 0x004, SOFT_RESET = 0x008, CONTROL = 0x00C, FRAME_WIDTH = 0x010,
                   FRAME_HEIGHT = 0x014, MARKER_MODE = 0x018, MARKER_OFFSET = 0x01C, OUTPUT_MODE = 0x020,
                   NEXT_FRAME = 0x024, MARKER_TIMEOUT = 0x028, OVERDUE_BOUND = 0x02C, DEVICE_MAC_HIGH = 0x040,
                   DEVICE_MAC_LOW = 0x044, DEVICE_IP = 0x048, DEVICE_PORT = 0x04C, HOST_IP = 0x050,
                   HOST_PORT = 0x054, HOST_MAC_HIGH = 0x058, HOST_MAC_LOW = 0x05C, FRAMES_STARTED = 0x100,
                   FRAMES_SENT = 0x104, FRAMES_FLAGGED = 0x108, FRAMES_DROPPED = 0x10C, RX_PACKETS = 0x110,
                   RX_ERRORS = 0x114, TX_PACKETS = 0x118, FLASH_STATUS = 0x200;
}

// frame status flag bits
namespace flag {
constexpr uint32_t SHORT = 1u << 0, LINE_LENGTH = 1u << 1, CLOCK_LOST = 1u << 2, MARKER = 1u << 3,
                   DROPPED = 1u << 4, ABANDONED = 1u << 5, OVERDUE = 1u << 6, OVERRUN = 1u << 7,
                   FIFO_OVERFLOW = 1u << 8;
}

enum class MarkerMode { subtract = 0, border = 1, host = 2 };

struct Options {
  uint64_t seed = 1;
  std::string only;                  // tests whose name contains this
  std::string suite = "ci";          // ci, full or harness
  std::set<std::string> corrupt;     // planted faults of the self-check
  std::string cases_dir;             // tests/cases
  std::string full_dir;              // 2048 x 2048 frames of generate.py --full
  std::string report_path;           // key=value figures of the full runs
  std::string full_case;             // a case of --cases in place of the full-size frame
  bool verbose = false;
  bool list = false;
  uint64_t ref_period_ps = 40000;
  uint64_t rx_period_ps = 7999;
  double camera_period_ps = 16001.0;
  double test_limit_s = 300.0;      // wall-clock time a CI test may take
  int shard = 0, shards = 1;         // run every shards-th test from this one
};

// One frame to send: mask, marker and output settings
struct FrameCase {
  std::string name;
  GrayImage mask;
  MarkerMode marker_mode = MarkerMode::subtract;
  int offset = 0;
  GrayImage host_marker;
  bool residue = false;
  ResultFrame ghost;   // a status that never came, for the self-check
};

// What the reference model says about a case
struct Expected {
  std::vector<uint8_t> pixels;
  int tiles = 0;
  // tile-level mode in the three dispatch orders: revisits, passes, overflows
  std::array<std::array<unsigned long, 3>, 3> counts{};
  std::array<double, 3> time_us{};
  bool order_free = false;   // all three orders agree, so the device must match
  bool rated = false;
  bool model_disagrees = false;   // tile mode and whole-frame hybrid differ
};

// A frame as the bench sent it and what it expects back
struct FrameRun {
  FrameCase* frame_case = nullptr;
  std::shared_ptr<Expected> expected;
  FrameFaults faults;
  uint32_t flags_required = 0;     // a flagged frame: these bits must be set
  uint32_t flags_allowed = 0;      // and only these (plus the required ones)
  bool may_be_abandoned = false;   // exact, or flagged with bit 5 alone
  bool may_be_dropped = false;     // exact, or flagged with bit 4 alone
  bool no_status = false;          // lost in a clk_sys reset
  int marker_drop_packet = -1;     // host-marker packet left off the line
  int marker_repeat_packet = -1;   // host-marker packet sent twice
  bool marker_late = false;        // host marker held back past MARKER_TIMEOUT
  bool counts_exact = false;       // status counts must equal the tile-level mode
  bool overdue = false;            // must carry flag bit 6
  bool timely = false;             // must not carry flag bit 6
  uint64_t latency_limit_ps = 0;   // last pixel to last result packet at the host
  uint16_t number = 0;
  size_t camera_index = 0;
  bool started = false;
};

struct Tally {
  int good = 0, bad = 0;
  std::string first;
};

struct TimedAction {
  uint64_t time;
  std::function<void()> action;
};

class Bench {
public:
  Bench(const Options& options, const std::string& test_name, const CameraTiming& camera_timing = CameraTiming(),
        const PhyConfig& phy_config = PhyConfig());
  ~Bench();

  const Options& options;
  std::string test_name;
  std::unique_ptr<VerilatedContext> context;
  std::unique_ptr<Vtb_top> top;
  std::array<std::unique_ptr<SdramModel>, 2> sdram;
  CameraModel camera;
  PhyHostModel phy;
  FlashModel flash;

  // checks
  bool check(const std::string& name, bool ok, const char* pattern, ...) __attribute__((format(printf, 4, 5)));
  bool corrupt(const char* name) const { return options.corrupt.count(name) != 0; }
  std::map<std::string, Tally> tallies;
  void note(const char* pattern, ...) __attribute__((format(printf, 2, 3)));
  std::vector<std::string> notes;

  // time
  uint64_t now = 0;
  uint64_t evaluations = 0;
  bool aborted = false;              // the test ran past its wall-clock limit
  double wall_limit_s = 0;
  void step();
  void run_for(uint64_t ps);
  bool run_until(const std::function<bool()>& condition, uint64_t limit_ps, const std::string& what);
  void at(uint64_t time, std::function<void()> action);

  // clock and reset observation
  uint64_t sys_cycles = 0, eng_cycles = 0, cam_cycles = 0, rx_cycles = 0;
  uint64_t sys_rise_time = 0;
  std::array<uint64_t, 4> reset_rises{}, reset_falls{};      // sys, eng, cam, rx
  std::array<uint64_t, 4> reset_fall_time{};
  std::function<void(int)> on_reset_release;                 // domain index
  uint64_t lock_time = 0;
  bool settled = false;             // the power-up reset has reached every unit
  int power_up_messages = 0;
  bool reset_n = false;

  // SDRAM
  std::array<uint64_t, 2> sdram_clocks{};
  std::array<uint64_t, 2> dq_partial{};
  std::array<uint64_t, 2> sdram_phase_min{{UINT64_MAX, UINT64_MAX}}, sdram_phase_max{};
  uint64_t words_read() const;
  uint64_t words_written() const;
  uint64_t refreshes() const;

  // pins outside the models
  uint64_t program_low_time = 0;
  uint64_t program_driven_high = 0;
  bool allow_reconfigure = false;

  // boot and host
  Endpoint host{0x020000000A01ull, 0x0A00000A, 50000};
  Endpoint device{0x020000004D52ull, 0x0A000002, 0x4D52};
  void power_on(uint64_t hold_ps = 2 * US);
  bool wait_sdram_ready(uint64_t limit_ps = 400 * US);
  bool wait_link(uint64_t limit_ps = 2 * MS);
  bool boot(bool network);
  bool real_link_start = false;

  uint16_t next_sequence = 1;
  uint64_t last_packet_id = 0;
  uint16_t send_message(uint8_t type, const std::vector<uint8_t>& body, const LineOptions& line = LineOptions(),
                        uint16_t frame = 0, uint16_t line_number = 0, uint16_t x = 0);
  // Replies can wait behind the result packets of a frame on the link.
  uint64_t reply_limit_ps = 3 * MS;
  bool wait_reply(uint16_t sequence, DeviceMessage& reply, uint64_t limit_ps = 0);
  bool write_registers(const std::vector<std::pair<uint32_t, uint32_t>>& writes, uint32_t* status = nullptr,
                       uint64_t limit_ps = 0);
  bool read_registers(const std::vector<uint32_t>& addresses, std::vector<uint32_t>& values, uint32_t* error = nullptr,
                      uint64_t limit_ps = 0);
  bool read_register(uint32_t address, uint32_t& value);
  std::set<uint16_t> expected_replies;

  // frames
  std::string cases_dir;
  std::map<std::string, std::unique_ptr<FrameCase>> cases;
  FrameCase* load_case(const std::string& name);
  FrameCase* make_case(const std::string& name, const GrayImage& mask, MarkerMode mode, int offset, bool residue,
                       const GrayImage* host_marker = nullptr);
  std::shared_ptr<Expected> expect_of(FrameCase* frame_case);
  std::map<std::string, std::shared_ptr<Expected>> expected_cache;

  bool configure(const FrameCase& frame_case, bool capture = true);
  void send_host_marker(FrameRun& run, int first_line = 0, int end_line = -1);
  bool start_frame(FrameRun& run, bool configure_first = true);
  bool queue_frame(FrameRun& run, bool configure_first = true);   // start_frame without waiting for FV
  bool finish_frames(std::vector<FrameRun>& runs, uint64_t limit_ps);
  // Frames started while this many earlier ones still wait for their status.
  // Three leaves a fourth context for the camera; more lets small frames run
  // out of contexts.
  int in_flight = 3;
  bool run_frames(std::vector<FrameRun>& runs, uint64_t limit_ps = 20 * MS);
  void check_frame(FrameRun& run, const ResultFrame* result);
  uint16_t expected_frame_number = 0;
  int dropped_frames = 0;
  bool status_lost = false;
  std::map<uint16_t, ResultFrame> received;
  std::set<uint16_t> claimed_frames;
  uint64_t last_pixel_time(const FrameRun& run) const;
  // the scheduler context holding a frame, and its jobs not yet retired (-1 for none)
  int context_of(uint16_t frame) const;
  int jobs_of(uint16_t frame) const;
  void collect_frames();

  // receive crossing: RXC held low at the pin, and the words udp_receive takes
  bool rxc_stopped = false;
  uint64_t rx_words = 0, rx_packets_read = 0, rx_words_before_traffic = 0;
  // clk_sys edge at which udp_receive took the latest packet's first and last word
  uint64_t rx_first_time = 0, rx_last_time = 0, rx_packets_ended = 0;

  // bookkeeping at the end of a test
  std::array<uint64_t, 2> sdram_errors_allowed{};
  std::set<std::string> phy_errors_allowed;
  void finish(int& passed, int& failed, bool simulated = true);
  // another power-up inside the same test: its end checks, tallies and notes go to `into`
  void merge_into(Bench& into, const std::string& label);

private:
  void end_checks();
  void observe();
  void sdram_edge(int channel);
  uint64_t next_ref_edge = 0;
  bool ref_level = false;
  bool last_sys = false, last_eng = false, last_cam = false, last_rx = false;
  bool last_sdram_clk[2] = {false, false};
  std::array<bool, 4> last_reset{};
  PhyDevicePins last_phy_pins;
  FlashPins last_flash_pins;
  bool first_observe = true;
  bool pins_seen = false;
  std::vector<TimedAction> actions;
  uint64_t steps = 0;
  std::chrono::steady_clock::time_point wall_start;
  int reset_edges = 0;
};

// Wired units, from the instances in rtl/mr_core.sv (generated at build time)
bool unit_wired(const std::string& module);
std::string units_missing(const std::vector<std::string>& modules);

// Run the reference model on a case
std::shared_ptr<Expected> reference_frame(const FrameCase& frame_case, double line_time_us);
std::string compare_pixels(const std::vector<uint8_t>& got, const std::vector<uint8_t>& expected, int width,
                           int height, size_t* mismatches);

// Cycle-based model of the 64 MB 32-bit SDR SDRAM part, connected at its pins
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <map>
#include <memory>
#include <string>
#include <unordered_map>
#include <vector>

// Timing figures of the part. Every figure here is assumed, because the
// project names no data sheet. tRRD is not in the interface list and takes
// the usual 12 ns.
struct SdramTiming {
  double clock_ns = 8.0;
  double trcd_ns = 18.0;
  double trp_ns = 18.0;
  double tras_ns = 42.0;
  double trc_ns = 60.0;
  double trfc_ns = 66.0;
  double trrd_ns = 12.0;
  int twr_clocks = 2;
  int tmrd_clocks = 2;
  double trefi_ns = 7800.0;
  double refresh_window_ns = 64.0e6;
  double power_up_ns = 200000.0;
  int cas_latency = 3;
};

struct SdramConfig {
  SdramTiming timing;

  // Mode register value the controller claims to program. Any other value
  // written by LOAD MODE REGISTER is reported.
  uint16_t expected_mode = 0x0030;

  // Whole clocks added on the read path between the part's pins and
  // sdram_dq_in, to move read data against the controller's capture point.
  int read_delay = 0;

  // Clocks after a read data beat in which the FPGA must not drive DQ yet.
  int turnaround_clocks = 1;

  // Refreshes that may be owed against the 7.8 us average before it is an error.
  int refresh_postpone_limit = 1;

  int init_refreshes = 2;

  // A controller reset asks for the whole power-up procedure again,
  // including the wait, unless this is cleared.
  bool reinit_requires_wait = true;

  uint64_t seed = 1;

  // Errors stored with their text. Later ones are only counted.
  size_t max_error_records = 200;
};

// Pin values of one clock, as driven by the controller
struct SdramPins {
  uint16_t a = 0;
  uint8_t ba = 0;
  bool cs_n = true;
  bool ras_n = true;
  bool cas_n = true;
  bool we_n = true;
  bool cke = false;
  uint8_t dqm = 0xF;
  uint32_t dq_out = 0;
  bool dq_oe = false;
};

// One column access of a data burst, in the order the part performs them
struct SdramAccess {
  uint64_t cycle;
  bool write;
  int bank;
  int row;
  int column;
  uint8_t mask;      // write: DQM lanes that were masked
  uint32_t data;     // write: stored word after masking; read: word read
};

class SdramModel {
public:
  static constexpr int BANKS = 4;
  static constexpr int ROWS = 8192;
  static constexpr int COLUMNS = 512;

  explicit SdramModel(const SdramConfig& config = SdramConfig());

  // One rising edge of the SDRAM clock. Returns the value seen on
  // sdram_dq_in during this clock, after the configured read path delay.
  uint32_t step(const SdramPins& pins);

  // The controller was reset while the part kept power. The power-up
  // procedure is expected again before any access.
  void expect_reinit();

  // End-of-run checks (refresh window of every row)
  void finish();

  // Backdoor
  uint32_t peek(int bank, int row, int column) const;
  void poke(int bank, int row, int column, uint32_t value);
  bool is_written(int bank, int row, int column) const;
  size_t rows_allocated() const { return storage.size(); }

  // Column accesses since the last call, oldest first
  std::vector<SdramAccess> take_accesses();
  void record_accesses(bool on) { recording = on; }

  struct Error {
    uint64_t cycle;
    std::string kind;
    std::string text;
  };
  const std::vector<Error>& errors() const { return error_records; }
  const std::map<std::string, uint64_t>& error_counts() const { return counts_by_kind; }
  uint64_t error_total() const { return total_errors; }
  uint64_t errors_of(const std::string& kind) const;
  void clear_errors();

  struct Statistics {
    uint64_t activates = 0;
    uint64_t reads = 0;
    uint64_t writes = 0;
    uint64_t precharges = 0;
    uint64_t refreshes = 0;
    uint64_t mode_loads = 0;
    uint64_t terminates = 0;
    uint64_t read_beats = 0;
    uint64_t write_beats = 0;
    uint64_t initialisations = 0;
    uint64_t max_refresh_interval = 0;
    uint64_t refresh_interval_sum = 0;
    uint64_t refresh_intervals = 0;
  };
  const Statistics& statistics() const { return stats; }

  bool initialised() const { return phase == Phase::ready; }
  uint64_t cycle() const { return now; }
  uint16_t mode_register() const { return mode; }
  int cycles_of(double ns) const;

  // Minimum spacings in clocks, derived from the timing figures
  int trcd, trp, tras, trc, trfc, trrd, twr, tmrd, trefi, refresh_window, power_up;

private:
  enum class Phase { power_up, init, ready };
  enum class Command { inhibit, nop, activate, read, write, terminate, precharge, refresh, mode_load };

  struct Bank {
    bool active = false;
    int row = 0;
    int64_t activated = -1000000;
    int64_t precharge_start = -1000000;
    int64_t last_write_beat = -1000000;
    bool auto_precharge = false;   // active until the internal precharge starts
    int64_t auto_precharge_start = 0;
  };

  struct Burst {
    bool active = false;
    bool write = false;
    int bank = 0;
    int row = 0;
    int start_column = 0;
    int length = 1;       // COLUMNS for a full page
    int index = 0;
    bool auto_precharge = false;
  };

  struct Row {
    std::array<uint32_t, COLUMNS> data;
    std::array<bool, COLUMNS> written;
  };

  struct OutputBeat {
    bool valid = false;
    uint32_t data = 0;
  };

  void report(const std::string& kind, const std::string& text);
  void check_spacing(int64_t since, int minimum, const char* kind, const char* what);
  void execute(Command command, const SdramPins& pins);
  void end_burst(int64_t last_beat);
  void start_auto_precharge(int bank, int64_t when);
  void settle_auto_precharge();
  void data_beat(const SdramPins& pins);
  void check_refresh_rate();
  int burst_column(const Burst& burst, int index) const;
  int programmed_burst_length() const;
  int write_burst_length() const;
  int latency() const;
  uint32_t garbage();
  uint32_t unwritten_value(int bank, int row, int column) const;
  Row* row_storage(int bank, int row, bool create);
  const Row* row_storage(int bank, int row) const;

  SdramConfig config;
  uint64_t now = 0;
  Phase phase = Phase::power_up;
  int64_t power_up_start = 0;
  bool init_precharged = false;
  int init_refresh_count = 0;
  bool init_mode_loaded = false;
  bool reinit_pending = false;
  uint16_t mode = 0;
  bool mode_valid = false;

  std::array<Bank, BANKS> banks;
  Burst burst;
  int64_t last_activate = -1000000;
  int64_t last_refresh = -1000000;
  int64_t last_mode_load = -1000000;

  // refresh accounting
  int64_t refresh_origin = 0;
  uint64_t refreshes_since_origin = 0;
  bool refresh_late = false;
  int refresh_counter = 0;
  std::vector<int64_t> row_refreshed;

  // output pipeline, indexed by cycle modulo its size
  static constexpr int PIPE = 16;
  std::array<OutputBeat, PIPE> output_pipe;
  std::array<uint8_t, PIPE> dqm_history;
  std::array<bool, PIPE> driven_history;
  std::deque<uint32_t> read_path;

  std::unordered_map<uint32_t, std::unique_ptr<Row>> storage;

  bool recording = true;
  std::vector<SdramAccess> accesses;

  uint64_t random_state;
  std::vector<Error> error_records;
  std::map<std::string, uint64_t> counts_by_kind;
  uint64_t total_errors = 0;
  Statistics stats;
};

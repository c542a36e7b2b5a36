// Cycle-based model of the 64 MB 32-bit SDR SDRAM part
#include "sdram_model.h"

#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <limits>

namespace {

const int64_t NEVER = std::numeric_limits<int64_t>::max() / 4;

const char* command_name(int ras_n, int cas_n, int we_n) {
  static const char* names[8] = {"LOAD MODE", "REFRESH", "PRECHARGE", "ACTIVATE",
                                 "WRITE",     "READ",    "TERMINATE", "NOP"};
  return names[(ras_n << 2) | (cas_n << 1) | we_n];
}

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* pattern, ...) {
  char text[512];
  va_list arguments;
  va_start(arguments, pattern);
  vsnprintf(text, sizeof text, pattern, arguments);
  va_end(arguments);
  return text;
}

}  // namespace

SdramModel::SdramModel(const SdramConfig& config_in) : config(config_in) {
  const SdramTiming& timing = config.timing;
  trcd = cycles_of(timing.trcd_ns);
  trp = cycles_of(timing.trp_ns);
  tras = cycles_of(timing.tras_ns);
  trc = cycles_of(timing.trc_ns);
  trfc = cycles_of(timing.trfc_ns);
  trrd = cycles_of(timing.trrd_ns);
  twr = timing.twr_clocks;
  tmrd = timing.tmrd_clocks;
  // The average interval may not exceed tREFI, so round it down.
  trefi = static_cast<int>(std::floor(timing.trefi_ns / timing.clock_ns + 1e-9));
  refresh_window = static_cast<int>(std::floor(timing.refresh_window_ns / timing.clock_ns + 1e-9));
  power_up = cycles_of(timing.power_up_ns);

  random_state = config.seed * 0x9E3779B97F4A7C15ull + 0x2545F4914F6CDD1Dull;
  row_refreshed.assign(ROWS, 0);
  output_pipe.fill(OutputBeat());
  dqm_history.fill(0xF);
  driven_history.fill(false);
}

int SdramModel::cycles_of(double ns) const {
  return static_cast<int>(std::ceil(ns / config.timing.clock_ns - 1e-9));
}

// errors

void SdramModel::report(const std::string& kind, const std::string& text) {
  total_errors++;
  counts_by_kind[kind]++;
  if (error_records.size() < config.max_error_records)
    error_records.push_back({now, kind, text});
}

uint64_t SdramModel::errors_of(const std::string& kind) const {
  auto found = counts_by_kind.find(kind);
  return found == counts_by_kind.end() ? 0 : found->second;
}

void SdramModel::clear_errors() {
  error_records.clear();
  counts_by_kind.clear();
  total_errors = 0;
}

void SdramModel::check_spacing(int64_t since, int minimum, const char* kind, const char* what) {
  int64_t gap = static_cast<int64_t>(now) - since;
  if (gap < minimum)
    report(kind, format("%s %lld clocks after the previous event, %d needed", what,
                        static_cast<long long>(gap), minimum));
}

// storage

SdramModel::Row* SdramModel::row_storage(int bank, int row, bool create) {
  uint32_t key = static_cast<uint32_t>(bank) * ROWS + static_cast<uint32_t>(row);
  auto found = storage.find(key);
  if (found != storage.end()) return found->second.get();
  if (!create) return nullptr;
  std::unique_ptr<Row> fresh(new Row);
  for (int column = 0; column < COLUMNS; column++) {
    fresh->data[column] = unwritten_value(bank, row, column);
    fresh->written[column] = false;
  }
  Row* result = fresh.get();
  storage.emplace(key, std::move(fresh));
  return result;
}

const SdramModel::Row* SdramModel::row_storage(int bank, int row) const {
  uint32_t key = static_cast<uint32_t>(bank) * ROWS + static_cast<uint32_t>(row);
  auto found = storage.find(key);
  return found == storage.end() ? nullptr : found->second.get();
}

// Content of a cell never written is fixed but arbitrary, like a part after power-up.
uint32_t SdramModel::unwritten_value(int bank, int row, int column) const {
  uint64_t x = (static_cast<uint64_t>(bank) << 32) ^ (static_cast<uint64_t>(row) << 12) ^
               static_cast<uint64_t>(column) ^ (config.seed << 40);
  x ^= x >> 33;
  x *= 0xFF51AFD7ED558CCDull;
  x ^= x >> 33;
  x *= 0xC4CEB9FE1A85EC53ull;
  x ^= x >> 33;
  return static_cast<uint32_t>(x);
}

uint32_t SdramModel::peek(int bank, int row, int column) const {
  const Row* stored = row_storage(bank & 3, row & (ROWS - 1));
  column &= COLUMNS - 1;
  return stored ? stored->data[column] : unwritten_value(bank & 3, row & (ROWS - 1), column);
}

void SdramModel::poke(int bank, int row, int column, uint32_t value) {
  Row* stored = row_storage(bank & 3, row & (ROWS - 1), true);
  stored->data[column & (COLUMNS - 1)] = value;
  stored->written[column & (COLUMNS - 1)] = true;
}

bool SdramModel::is_written(int bank, int row, int column) const {
  const Row* stored = row_storage(bank & 3, row & (ROWS - 1));
  return stored && stored->written[column & (COLUMNS - 1)];
}

std::vector<SdramAccess> SdramModel::take_accesses() {
  std::vector<SdramAccess> taken;
  taken.swap(accesses);
  return taken;
}

uint32_t SdramModel::garbage() {
  random_state ^= random_state << 13;
  random_state ^= random_state >> 7;
  random_state ^= random_state << 17;
  return static_cast<uint32_t>(random_state >> 16);
}

// mode register fields

int SdramModel::latency() const {
  uint16_t value = mode_valid ? mode : config.expected_mode;
  int field = (value >> 4) & 7;
  return field == 2 || field == 3 ? field : config.timing.cas_latency;
}

int SdramModel::programmed_burst_length() const {
  uint16_t value = mode_valid ? mode : config.expected_mode;
  switch (value & 7) {
    case 0: return 1;
    case 1: return 2;
    case 2: return 4;
    case 3: return 8;
    case 7: return COLUMNS;
    default: return 1;
  }
}

int SdramModel::write_burst_length() const {
  uint16_t value = mode_valid ? mode : config.expected_mode;
  return (value >> 9) & 1 ? 1 : programmed_burst_length();
}

int SdramModel::burst_column(const Burst& current, int index) const {
  if (current.length == COLUMNS) return (current.start_column + index) & (COLUMNS - 1);
  int size = current.length;
  int base = current.start_column & ~(size - 1);
  int offset = current.start_column & (size - 1);
  uint16_t value = mode_valid ? mode : config.expected_mode;
  bool interleaved = (value >> 3) & 1;
  return base | (interleaved ? (offset ^ index) : ((offset + index) & (size - 1)));
}

// clock edge

uint32_t SdramModel::step(const SdramPins& pins) {
  dqm_history[now % PIPE] = pins.dqm & 0xF;
  settle_auto_precharge();

  Command command;
  if (pins.cs_n) {
    command = Command::inhibit;
  } else {
    static const Command table[8] = {Command::mode_load, Command::refresh,   Command::precharge,
                                     Command::activate,  Command::write,     Command::read,
                                     Command::terminate, Command::nop};
    command = table[(pins.ras_n << 2) | (pins.cas_n << 1) | pins.we_n];
  }

  // CKE low registers no command; the design never uses power-down
  if (!pins.cke) {
    if (phase == Phase::ready)
      report("cke", "CKE low after initialisation (power-down and clock suspend are not used)");
    command = Command::inhibit;
  }

  if (phase == Phase::power_up && command != Command::inhibit && command != Command::nop) {
    bool wait_needed = !reinit_pending || config.reinit_requires_wait;
    int64_t waited = static_cast<int64_t>(now) - power_up_start;
    if (wait_needed && waited < power_up)
      report("power_up", format("%s after %lld clocks of the %d-clock power-up wait",
                                command_name(pins.ras_n, pins.cas_n, pins.we_n),
                                static_cast<long long>(waited), power_up));
    phase = Phase::init;
  }

  execute(command, pins);

  if (phase == Phase::init && init_precharged && init_mode_loaded &&
      init_refresh_count >= config.init_refreshes) {
    phase = Phase::ready;
    reinit_pending = false;
    refresh_origin = static_cast<int64_t>(now);
    refreshes_since_origin = 0;
    refresh_late = false;
    std::fill(row_refreshed.begin(), row_refreshed.end(), refresh_origin);
    stats.initialisations++;
  }

  data_beat(pins);

  // read data on the bus, DQM masks output two clocks later
  OutputBeat& beat = output_pipe[now % PIPE];
  uint8_t read_mask = now >= 2 ? dqm_history[(now - 2) % PIPE] : 0xF;
  uint8_t lanes = beat.valid ? static_cast<uint8_t>(~read_mask & 0xF) : 0;
  uint32_t sdram_data = beat.data;
  beat.valid = false;

  if (pins.dq_oe) {
    bool busy = lanes != 0;
    for (int back = 1; back <= config.turnaround_clocks && back <= static_cast<int>(now); back++)
      busy = busy || driven_history[(now - back) % PIPE];
    if (busy)
      report("contention", lanes ? "FPGA drives DQ while the part drives read data"
                                 : "FPGA drives DQ in the turnaround clock after read data");
  }
  driven_history[now % PIPE] = lanes != 0;

  uint32_t bus = pins.dq_oe ? pins.dq_out : garbage();
  for (int lane = 0; lane < 4; lane++) {
    if (!((lanes >> lane) & 1)) continue;
    uint32_t field = 0xFFu << (8 * lane);
    uint32_t value = pins.dq_oe ? garbage() : sdram_data;
    bus = (bus & ~field) | (value & field);
  }

  read_path.push_back(bus);
  uint32_t seen = garbage();
  if (static_cast<int>(read_path.size()) > config.read_delay) {
    seen = read_path.front();
    read_path.pop_front();
  }

  now++;
  check_refresh_rate();
  return seen;
}

void SdramModel::settle_auto_precharge() {
  for (Bank& bank : banks) {
    if (bank.auto_precharge && static_cast<int64_t>(now) >= bank.auto_precharge_start) {
      bank.auto_precharge = false;
      bank.active = false;
      bank.precharge_start = bank.auto_precharge_start;
    }
  }
}

void SdramModel::start_auto_precharge(int bank_index, int64_t when) {
  Bank& bank = banks[bank_index];
  bank.auto_precharge_start = std::max(when, bank.activated + tras);
}

// A burst ends when it runs out or another command cuts it. With auto
// precharge the internal precharge then starts, after tWR for a write.
void SdramModel::end_burst(int64_t last_beat) {
  if (!burst.active) return;
  burst.active = false;
  if (burst.auto_precharge)
    start_auto_precharge(burst.bank, burst.write ? last_beat + twr : last_beat + 1);
}

void SdramModel::execute(Command command, const SdramPins& pins) {
  int bank_index = pins.ba & 3;
  Bank& bank = banks[bank_index];
  int64_t t = static_cast<int64_t>(now);
  bool ready = phase == Phase::ready;

  switch (command) {
    case Command::inhibit:
    case Command::nop:
      return;

    case Command::activate: {
      stats.activates++;
      if (!ready) report("init", "ACTIVATE before initialisation is complete");
      if (bank.active)
        report("act_open_bank", format("ACTIVATE row %d of bank %d while row %d is open%s",
                                       pins.a & 0x1FFF, bank_index, bank.row,
                                       bank.auto_precharge ? " (auto precharge pending)" : ""));
      check_spacing(bank.precharge_start, trp, "trp", "ACTIVATE after PRECHARGE");
      check_spacing(bank.activated, trc, "trc", "ACTIVATE after ACTIVATE of the same bank");
      check_spacing(last_activate, trrd, "trrd", "ACTIVATE after ACTIVATE of another bank");
      check_spacing(last_refresh, trfc, "trfc", "ACTIVATE after REFRESH");
      check_spacing(last_mode_load, tmrd, "tmrd", "ACTIVATE after LOAD MODE");
      bank.active = true;
      bank.auto_precharge = false;
      bank.row = pins.a & 0x1FFF;
      bank.activated = t;
      last_activate = t;
      return;
    }

    case Command::read:
    case Command::write: {
      bool write = command == Command::write;
      if (write) stats.writes++; else stats.reads++;
      if (!ready) report("init", format("%s before initialisation is complete", write ? "WRITE" : "READ"));
      if (!bank.active || bank.auto_precharge)
        report("closed_bank", format("%s to bank %d, which is %s", write ? "WRITE" : "READ", bank_index,
                                     bank.active ? "closing by auto precharge" : "idle"));
      else
        check_spacing(bank.activated, trcd, "trcd", write ? "WRITE after ACTIVATE" : "READ after ACTIVATE");
      check_spacing(last_mode_load, tmrd, "tmrd", "READ or WRITE after LOAD MODE");
      end_burst(t - 1);
      burst.active = true;
      burst.write = write;
      burst.bank = bank_index;
      burst.row = bank.row;
      burst.start_column = pins.a & (COLUMNS - 1);
      burst.length = write ? write_burst_length() : programmed_burst_length();
      burst.index = 0;
      burst.auto_precharge = (pins.a >> 10) & 1;
      if (burst.auto_precharge) {
        if (burst.length == COLUMNS)
          report("illegal", "auto precharge requested with a full-page burst");
        if (bank.active && !bank.auto_precharge) {
          bank.auto_precharge = true;
          bank.auto_precharge_start = NEVER;
        }
      }
      return;
    }

    case Command::terminate:
      stats.terminates++;
      if (!ready) report("init", "BURST TERMINATE before initialisation is complete");
      end_burst(t - 1);
      return;

    case Command::precharge: {
      stats.precharges++;
      bool all = (pins.a >> 10) & 1;
      if (phase == Phase::init) {
        if (all) init_precharged = true;
        else report("init_order", "single-bank PRECHARGE in the initialisation sequence");
      }
      if (burst.active && (all || burst.bank == bank_index)) end_burst(t - 1);
      check_spacing(last_mode_load, tmrd, "tmrd", "PRECHARGE after LOAD MODE");
      for (int index = 0; index < BANKS; index++) {
        if (!all && index != bank_index) continue;
        Bank& target = banks[index];
        if (target.auto_precharge) {
          report("illegal", format("PRECHARGE to bank %d while its auto precharge is pending", index));
          continue;
        }
        if (!target.active) continue;
        check_spacing(target.activated, tras, "tras", "PRECHARGE after ACTIVATE");
        check_spacing(target.last_write_beat, twr, "twr", "PRECHARGE after the last write data");
        target.active = false;
        target.precharge_start = t;
      }
      return;
    }

    case Command::refresh: {
      stats.refreshes++;
      for (int index = 0; index < BANKS; index++) {
        if (banks[index].active)
          report("refresh_open_bank", format("REFRESH while bank %d is active", index));
        check_spacing(banks[index].precharge_start, trp, "trp", "REFRESH after PRECHARGE");
      }
      check_spacing(last_refresh, trfc, "trfc", "REFRESH after REFRESH");
      check_spacing(last_mode_load, tmrd, "tmrd", "REFRESH after LOAD MODE");
      if (phase == Phase::init) {
        if (!init_precharged) report("init_order", "REFRESH before the initial PRECHARGE ALL");
        init_refresh_count++;
      } else if (ready) {
        if (t - row_refreshed[refresh_counter] > refresh_window)
          report("refresh_window", format("row %d refreshed after %lld clocks, limit %d", refresh_counter,
                                          static_cast<long long>(t - row_refreshed[refresh_counter]),
                                          refresh_window));
        row_refreshed[refresh_counter] = t;
        refreshes_since_origin++;
        if (last_refresh >= refresh_origin) {
          uint64_t interval = static_cast<uint64_t>(t - last_refresh);
          stats.max_refresh_interval = std::max(stats.max_refresh_interval, interval);
          stats.refresh_interval_sum += interval;
          stats.refresh_intervals++;
        }
      }
      refresh_counter = (refresh_counter + 1) % ROWS;
      last_refresh = t;
      return;
    }

    case Command::mode_load: {
      stats.mode_loads++;
      for (int index = 0; index < BANKS; index++) {
        if (banks[index].active)
          report("mode_bank_active", format("LOAD MODE while bank %d is active", index));
        check_spacing(banks[index].precharge_start, trp, "trp", "LOAD MODE after PRECHARGE");
      }
      if (burst.active) report("illegal", "LOAD MODE during a data burst");
      check_spacing(last_refresh, trfc, "trfc", "LOAD MODE after REFRESH");
      check_spacing(last_mode_load, tmrd, "tmrd", "LOAD MODE after LOAD MODE");
      uint16_t value = pins.a & 0x1FFF;
      if (pins.ba != 0)
        report("mode_register", format("LOAD MODE with BA = %d (extended mode register is not present)", pins.ba));
      if (value != config.expected_mode)
        report("mode_register", format("mode register loaded with 0x%04X, the design claims 0x%04X", value,
                                       config.expected_mode));
      int field = (value >> 4) & 7;
      if (field != 2 && field != 3) report("mode_register", format("reserved CAS latency code %d", field));
      if ((value & 7) >= 4 && (value & 7) != 7) report("mode_register", "reserved burst length code");
      if ((value & 7) == 7 && ((value >> 3) & 1)) report("mode_register", "interleaved full-page burst");
      if ((value >> 7) & 3) report("mode_register", "operating mode bits 8:7 not zero");
      if (phase == Phase::init) {
        if (!init_precharged) report("init_order", "LOAD MODE before the initial PRECHARGE ALL");
        init_mode_loaded = true;
      }
      mode = value;
      mode_valid = true;
      last_mode_load = t;
      return;
    }
  }
}

void SdramModel::data_beat(const SdramPins& pins) {
  if (!burst.active) return;
  int column = burst_column(burst, burst.index);
  SdramAccess access{now, burst.write, burst.bank, burst.row, column, 0, 0};

  if (burst.write) {
    uint8_t lanes = ~pins.dqm & 0xF;
    if (lanes && !pins.dq_oe && phase == Phase::ready)
      report("write_undriven", format("write data to bank %d column %d taken while DQ is not driven",
                                      burst.bank, column));
    Row* stored = row_storage(burst.bank, burst.row, true);
    uint32_t value = stored->data[column];
    uint32_t incoming = pins.dq_oe ? pins.dq_out : garbage();
    for (int lane = 0; lane < 4; lane++) {
      if (!((lanes >> lane) & 1)) continue;
      uint32_t field = 0xFFu << (8 * lane);
      value = (value & ~field) | (incoming & field);
    }
    if (lanes) {
      stored->data[column] = value;
      stored->written[column] = true;
      banks[burst.bank].last_write_beat = static_cast<int64_t>(now);
    }
    access.mask = pins.dqm & 0xF;
    access.data = value;
    stats.write_beats++;
  } else {
    uint32_t value = peek(burst.bank, burst.row, column);
    output_pipe[(now + latency()) % PIPE] = {true, value};
    access.data = value;
    stats.read_beats++;
  }
  if (recording) accesses.push_back(access);

  burst.index++;
  if (burst.length == COLUMNS) {
    burst.index &= COLUMNS - 1;
  } else if (burst.index >= burst.length) {
    end_burst(static_cast<int64_t>(now));
  }
}

// Refresh is owed at one per tREFI on average from the end of initialisation.
void SdramModel::check_refresh_rate() {
  if (phase != Phase::ready) return;
  int64_t due = (static_cast<int64_t>(now) - refresh_origin) / trefi;
  int64_t owed = due - static_cast<int64_t>(refreshes_since_origin);
  if (owed > config.refresh_postpone_limit) {
    if (!refresh_late)
      report("refresh_rate", format("%lld refreshes owed after %lld clocks (one per %d clocks on average)",
                                    static_cast<long long>(owed),
                                    static_cast<long long>(now - refresh_origin), trefi));
    refresh_late = true;
  } else {
    refresh_late = false;
  }
}

void SdramModel::expect_reinit() {
  phase = Phase::power_up;
  power_up_start = static_cast<int64_t>(now);
  init_precharged = false;
  init_refresh_count = 0;
  init_mode_loaded = false;
  reinit_pending = true;
  refresh_late = false;
}

void SdramModel::finish() {
  if (phase != Phase::ready) return;
  int stale = 0;
  int64_t t = static_cast<int64_t>(now);
  for (int row = 0; row < ROWS; row++)
    if (t - row_refreshed[row] > refresh_window) stale++;
  if (stale) report("refresh_window", format("%d rows not refreshed within %d clocks", stale, refresh_window));
}

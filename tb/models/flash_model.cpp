// SPI NOR configuration flash, 16 MB, 64 KB sectors, 256-byte pages
#include "flash_model.h"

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

constexpr uint8_t WRITE_ENABLE = 0x06;
constexpr uint8_t WRITE_DISABLE = 0x04;
constexpr uint8_t READ_STATUS = 0x05;
constexpr uint8_t READ_ID = 0x9F;
constexpr uint8_t READ = 0x03;
constexpr uint8_t FAST_READ = 0x0B;
constexpr uint8_t QUAD_OUTPUT_READ = 0x6B;
constexpr uint8_t SECTOR_ERASE = 0xD8;
constexpr uint8_t PAGE_PROGRAM = 0x02;

}  // namespace

FlashModel::FlashModel(const FlashConfig& config_in) : config(config_in), memory(SIZE, 0xFF) {}

uint64_t FlashModel::errors_of(const std::string& kind) const {
  auto found = counts_by_kind.find(kind);
  return found == counts_by_kind.end() ? 0 : found->second;
}

void FlashModel::clear_errors() {
  error_records.clear();
  counts_by_kind.clear();
  total_errors = 0;
}

void FlashModel::report(const std::string& kind, const std::string& text) {
  total_errors++;
  counts_by_kind[kind]++;
  if (error_records.size() < config.max_error_records) error_records.push_back({now, kind, text});
}

void FlashModel::fill(uint32_t address, const std::vector<uint8_t>& bytes) {
  for (size_t i = 0; i < bytes.size(); i++) memory[(address + i) % SIZE] = bytes[i];
}

uint32_t FlashModel::crc32(uint32_t address, uint32_t length) const {
  uint32_t crc = 0xFFFFFFFFu;
  for (uint32_t i = 0; i < length; i++) {
    crc ^= memory[(address + i) % SIZE];
    for (int bit = 0; bit < 8; bit++) crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1u)));
  }
  return ~crc;
}

uint8_t FlashModel::status() const {
  bool working = busy();
  return static_cast<uint8_t>((working ? 1 : 0) | (working || write_enable ? 2 : 0));
}

uint64_t FlashModel::next_event() const { return pending_time; }

void FlashModel::advance(uint64_t time) {
  if (pending_time <= time) {
    now = pending_time;
    drive_mask = pending_mask;
    drive_value = pending_value;
    pending_time = UINT64_MAX;
    resolve();
  }
  now = time;
}

void FlashModel::resolve() {
  if ((drive_mask & last.d_oe) && !contention_flagged) {
    contention_flagged = true;
    report("spi.contention", format("FPGA drives IO lines 0x%X while the flash drives 0x%X", last.d_oe, drive_mask));
  }
  uint8_t value = 0;
  for (int line = 0; line < 4; line++) {
    uint8_t bit = static_cast<uint8_t>(1 << line);
    bool level = (drive_mask & bit) ? (drive_value & bit) : (last.d_oe & bit) ? (last.d_out & bit) : true;
    if (level) value |= bit;
  }
  resolved = value;
}

void FlashModel::observe(uint64_t time, const FlashPins& pins) {
  now = time;
  if (!seen_first) {
    seen_first = true;
    last = pins;
    resolve();
    return;
  }

  // IO0 is the only line the flash samples in every command here
  bool io0_before = (last.d_oe & 1) ? (last.d_out & 1) : true;
  bool io0_now = (pins.d_oe & 1) ? (pins.d_out & 1) : true;
  if (io0_before != io0_now) {
    if (selected && rose && time - last_rise_time < config.data_hold_ps && phase != Phase::data_out &&
        !rejected)
      report("spi.data_hold", format("IO0 changed %llu ps after SCK rose, hold is %llu ps",
                                     static_cast<unsigned long long>(time - last_rise_time),
                                     static_cast<unsigned long long>(config.data_hold_ps)));
    last_data_change = time;
  }

  FlashPins before = last;
  if (pins.cs_n != before.cs_n) {
    last.sck = pins.sck;
    if (!pins.cs_n)
      select(time);
    else
      deselect(time);
  }
  if (pins.sck != before.sck && !pins.cs_n && pins.cs_n == before.cs_n) {
    if (pins.sck)
      rising_edge(time);
    else
      falling_edge(time);
  } else if (pins.sck != before.sck && !pins.cs_n && pins.sck) {
    // SCK rose as CS_N fell
    rising_edge(time);
  }
  last = pins;
  resolve();
}

void FlashModel::select(uint64_t time) {
  selected = true;
  select_time = time;
  if (have_deselect && time - deselect_time < config.cs_high_ps)
    report("spi.cs_high", format("CS_N high for %llu ns between commands, at least %llu ns",
                                 static_cast<unsigned long long>((time - deselect_time) / 1000),
                                 static_cast<unsigned long long>(config.cs_high_ps / 1000)));
  bool high = last.sck;
  if ((config.spi_mode == 0 && high) || (config.spi_mode == 3 && !high))
    report("spi.mode", format("SCK %s as CS_N falls, SPI mode %d keeps it %s", high ? "high" : "low",
                              config.spi_mode, config.spi_mode == 0 ? "low" : "high"));
  phase = Phase::command;
  bits = 0;
  shift = 0;
  command = 0;
  rejected = false;
  rose = false;
  page_data.clear();
  read_bytes = 0;
  data_clocks = 0;
  out_bit = 0;
  width_out = 1;
  dummy_clocks = 0;
  clock_limit_mhz = config.fast_clock_mhz;
  contention_flagged = false;
}

void FlashModel::deselect(uint64_t time) {
  selected = false;
  deselect_time = time;
  have_deselect = true;
  drive_mask = 0;
  pending_time = UINT64_MAX;
  if (rose && time - last_rise_time < config.cs_hold_ps)
    report("spi.cs_hold", format("CS_N rose %llu ps after the last SCK rise, at least %llu ps",
                                 static_cast<unsigned long long>(time - last_rise_time),
                                 static_cast<unsigned long long>(config.cs_hold_ps)));
  if (config.spi_mode == 0 && last.sck) report("spi.mode", "SCK high as CS_N rises in SPI mode 0");
  if (config.spi_mode == 3 && !last.sck) report("spi.mode", "SCK low as CS_N rises in SPI mode 3");
  if (rejected || (phase == Phase::command && bits == 0)) return;

  FlashOperation operation;
  operation.time = time;
  operation.command = command;
  operation.address = address;
  auto whole = [&](const char* what) {
    if (bits != 0 || phase == Phase::command || phase == Phase::address) {
      report("spi.partial", format("%s (0x%02X) ended inside a byte or before its address was complete", what,
                                   command));
      return false;
    }
    return true;
  };
  auto writable = [&](const char* what) {
    if (!write_enable) {
      report("flash.no_write_enable", format("%s at 0x%06X without write enable, ignored", what, address));
      operation.kind = "ignored";
      operations.push_back(operation);
      return false;
    }
    write_enable = false;
    return true;
  };

  switch (command) {
    case WRITE_ENABLE:
      if (whole("write enable")) write_enable = true;
      break;
    case WRITE_DISABLE:
      if (whole("write disable")) write_enable = false;
      break;
    case SECTOR_ERASE:
      if (!whole("sector erase") || !writable("sector erase")) break;
      if (address >= config.protect_from) {
        operation.kind = "refused";
        operation.length = SECTOR;
        violations.push_back(operation);
        operations.push_back(operation);
        report("flash.protect", format("sector erase at 0x%06X, protected from 0x%06X", address, config.protect_from));
        break;
      }
      std::fill(memory.begin() + (address & ~(SECTOR - 1)), memory.begin() + (address & ~(SECTOR - 1)) + SECTOR, 0xFF);
      busy_until = time + config.erase_ps;
      busy_kind = "erase";
      operation.kind = "erase";
      operation.address = address & ~(SECTOR - 1);
      operation.length = SECTOR;
      operations.push_back(operation);
      break;
    case PAGE_PROGRAM: {
      if (!whole("page program")) break;
      if (page_data.empty()) {
        report("spi.partial", "page program without data");
        break;
      }
      if (!writable("page program")) break;
      if (address >= config.protect_from) {
        operation.kind = "refused";
        operation.length = static_cast<uint32_t>(page_data.size());
        violations.push_back(operation);
        operations.push_back(operation);
        report("flash.protect", format("page program at 0x%06X, protected from 0x%06X", address, config.protect_from));
        break;
      }
      // the page buffer wraps, so only the last 256 bytes sent count
      std::array<uint8_t, PAGE> latch;
      latch.fill(0xFF);
      for (size_t i = 0; i < page_data.size(); i++) latch[(address + i) % PAGE] = page_data[i];
      uint32_t base = address & ~(PAGE - 1);
      for (uint32_t i = 0; i < PAGE; i++) memory[base + i] &= latch[i];
      busy_until = time + config.program_ps;
      busy_kind = "program";
      operation.kind = "program";
      operation.length = static_cast<uint32_t>(page_data.size());
      operations.push_back(operation);
      break;
    }
    case READ:
    case FAST_READ:
    case QUAD_OUTPUT_READ:
      if (data_clocks * width_out >= 8) {
        operation.kind = "read";
        operation.length = static_cast<uint32_t>(data_clocks * width_out / 8);
        operations.push_back(operation);
      }
      break;
    default:
      break;
  }
  phase = Phase::done;
}

void FlashModel::rising_edge(uint64_t time) {
  if (!rose) {
    if (time - select_time < config.cs_setup_ps)
      report("spi.cs_setup", format("first SCK rise %llu ps after CS_N fell, at least %llu ps",
                                    static_cast<unsigned long long>(time - select_time),
                                    static_cast<unsigned long long>(config.cs_setup_ps)));
  } else {
    double limit_ps = 1.0e6 / clock_limit_mhz;
    if (static_cast<double>(time - last_rise_time) < limit_ps - 0.5 && !rejected)
      report("spi.clock_rate", format("SCK period %llu ps, command 0x%02X allows %.1f MHz",
                                      static_cast<unsigned long long>(time - last_rise_time), command,
                                      clock_limit_mhz));
  }
  rose = true;
  last_rise_time = time;
  if (rejected) return;

  bool samples = phase == Phase::command || phase == Phase::address || phase == Phase::data_in;
  if (samples && time - last_data_change < config.data_setup_ps)
    report("spi.data_setup", format("IO0 changed %llu ps before SCK rose, setup is %llu ps",
                                    static_cast<unsigned long long>(time - last_data_change),
                                    static_cast<unsigned long long>(config.data_setup_ps)));
  bool hold_line = (last.d_oe & 8) ? (last.d_out & 8) : true;
  if (!hold_line && width_out == 1) {
    report("spi.hold", "IO3 (HOLD#) low during a single-line command");
    rejected = true;
    return;
  }
  bool bit = (last.d_oe & 1) ? (last.d_out & 1) : true;

  switch (phase) {
    case Phase::command:
      shift = shift << 1 | (bit ? 1u : 0u);
      if (++bits == 8) {
        command = static_cast<uint8_t>(shift);
        bits = 0;
        shift = 0;
        command_known();
      }
      break;
    case Phase::address:
      shift = shift << 1 | (bit ? 1u : 0u);
      if (++bits == 24) {
        address = shift & (SIZE - 1);
        bits = 0;
        shift = 0;
        if (command == FAST_READ || command == QUAD_OUTPUT_READ) {
          phase = Phase::dummy;
        } else if (command == READ) {
          phase = Phase::data_out;
          out_bit = 0;
        } else if (command == PAGE_PROGRAM) {
          phase = Phase::data_in;
        } else {
          phase = Phase::done;
        }
      }
      break;
    case Phase::dummy:
      if (++dummy_clocks == 8) {
        phase = Phase::data_out;
        out_bit = 0;
      }
      break;
    case Phase::data_in:
      shift = shift << 1 | (bit ? 1u : 0u);
      if (++bits == 8) {
        page_data.push_back(static_cast<uint8_t>(shift));
        bits = 0;
        shift = 0;
      }
      break;
    case Phase::data_out:
      data_clocks++;
      break;
    case Phase::done:
      report("spi.extra_clocks", format("SCK rose after command 0x%02X was complete", command));
      rejected = true;
      break;
  }
}

void FlashModel::command_known() {
  clock_limit_mhz = command == READ ? config.read_clock_mhz : config.fast_clock_mhz;
  if (busy() && command != READ_STATUS) {
    report("flash.busy_command", format("command 0x%02X while %s is busy, ignored", command, busy_kind.c_str()));
    FlashOperation operation;
    operation.time = now;
    operation.kind = "ignored";
    operation.command = command;
    operations.push_back(operation);
    rejected = true;
    return;
  }
  switch (command) {
    case WRITE_ENABLE:
    case WRITE_DISABLE:
      phase = Phase::done;
      break;
    case READ_STATUS:
    case READ_ID:
      phase = Phase::data_out;
      out_bit = 0;
      break;
    case QUAD_OUTPUT_READ:
      if (!config.quad_enabled) {
        report("spi.unknown_command", "quad output read with quad mode disabled");
        rejected = true;
        break;
      }
      width_out = 4;
      phase = Phase::address;
      break;
    case READ:
    case FAST_READ:
    case SECTOR_ERASE:
    case PAGE_PROGRAM:
      phase = Phase::address;
      break;
    default:
      report("spi.unknown_command", format("command 0x%02X", command));
      rejected = true;
  }
}

uint8_t FlashModel::next_output_bits() {
  if (out_bit == 0) {
    switch (command) {
      case READ_STATUS:
        out_byte = status();
        break;
      case READ_ID:
        out_byte = config.jedec_id[read_bytes % 3];
        break;
      default:
        out_byte = memory[address];
        address = (address + 1) % SIZE;
        break;
    }
    read_bytes++;
    out_bit = 8;
  }
  out_bit -= width_out;
  return static_cast<uint8_t>((out_byte >> out_bit) & ((1 << width_out) - 1));
}

void FlashModel::falling_edge(uint64_t time) {
  if (rejected || phase != Phase::data_out) return;
  uint8_t bits_out = next_output_bits();
  pending_time = time + config.output_delay_ps;
  if (width_out == 1) {
    pending_mask = 0x2;
    pending_value = static_cast<uint8_t>(bits_out << 1);
  } else {
    pending_mask = 0xF;
    pending_value = bits_out;
  }
}

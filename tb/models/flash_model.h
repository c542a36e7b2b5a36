// SPI NOR configuration flash, 16 MB, 64 KB sectors, 256-byte pages
#pragma once

#include <array>
#include <cstdint>
#include <map>
#include <string>
#include <vector>

struct FlashConfig {
  uint64_t erase_ps = 2000000;       // sector erase busy time (short for CI)
  uint64_t program_ps = 500000;      // page program busy time
  uint32_t protect_from = 0x800000;  // erase and program at or above are refused
  int spi_mode = -1;                 // 0 or 3, -1 accepts either

  // timing at the pins
  double read_clock_mhz = 50.0;      // 0x03
  double fast_clock_mhz = 104.0;     // every other command
  uint64_t cs_setup_ps = 5000;       // CS_N low to the first rising SCK
  uint64_t cs_hold_ps = 5000;        // last rising SCK to CS_N high
  uint64_t cs_high_ps = 50000;       // CS_N high between commands
  uint64_t data_setup_ps = 2000;
  uint64_t data_hold_ps = 3000;
  uint64_t output_delay_ps = 6000;   // SCK falling to data out

  bool quad_enabled = true;          // 0x6B allowed
  std::array<uint8_t, 3> jedec_id = {0x00, 0x40, 0x18};   // made up for the model
  size_t max_error_records = 200;
};

// Pins driven by the FPGA
struct FlashPins {
  bool cs_n = true;
  bool sck = false;
  uint8_t d_out = 0;   // IO3..IO0
  uint8_t d_oe = 0;
};

struct FlashOperation {
  uint64_t time = 0;       // CS_N rose, or the read ended
  std::string kind;        // erase, program, read, refused, ignored
  uint32_t address = 0;
  uint32_t length = 0;
  uint8_t command = 0;
};

class FlashModel {
public:
  static constexpr uint32_t SIZE = 16u << 20;
  static constexpr uint32_t SECTOR = 64u << 10;
  static constexpr uint32_t PAGE = 256;

  explicit FlashModel(const FlashConfig& config = FlashConfig());

  // Time stepping in picoseconds. observe() gets the FPGA's pins after
  // every change; lines() is what the FPGA sees on IO3..IO0.
  void observe(uint64_t time, const FlashPins& pins);
  uint64_t next_event() const;
  void advance(uint64_t time);
  uint8_t lines() const { return resolved; }

  // backdoor
  uint8_t peek(uint32_t address) const { return memory[address % SIZE]; }
  void poke(uint32_t address, uint8_t value) { memory[address % SIZE] = value; }
  void fill(uint32_t address, const std::vector<uint8_t>& bytes);
  uint32_t crc32(uint32_t address, uint32_t length) const;

  bool busy() const { return busy_until > now; }
  uint8_t status() const;
  std::vector<FlashOperation> operations;
  std::vector<FlashOperation> violations;   // erase or program in the protected range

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

private:
  enum class Phase { command, address, dummy, data_in, data_out, done };

  void report(const std::string& kind, const std::string& text);
  void select(uint64_t time);
  void deselect(uint64_t time);
  void rising_edge(uint64_t time);
  void falling_edge(uint64_t time);
  void command_known();
  void shift_in(uint8_t bits, int width);
  uint8_t next_output_bits();
  void resolve();

  FlashConfig config;
  std::vector<uint8_t> memory;
  uint64_t now = 0;
  FlashPins last;
  bool seen_first = false;
  uint8_t resolved = 0xF;

  // status
  bool write_enable = false;
  uint64_t busy_until = 0;
  std::string busy_kind;

  // command in progress
  bool selected = false;
  uint64_t select_time = 0;
  uint64_t deselect_time = 0;
  bool have_deselect = false;
  uint64_t first_rise = 0;
  uint64_t last_rise_time = 0;
  bool rose = false;
  uint64_t last_data_change = 0;
  Phase phase = Phase::done;
  int bits = 0;            // bits shifted in this phase
  uint32_t shift = 0;
  uint8_t command = 0;
  uint32_t address = 0;
  int dummy_clocks = 0;
  int width_out = 1;
  std::vector<uint8_t> page_data;
  uint32_t read_bytes = 0;
  uint32_t data_clocks = 0;
  uint8_t out_byte = 0;
  int out_bit = 8;         // bits of out_byte still to send
  bool rejected = false;
  double clock_limit_mhz = 104.0;

  // flash output, changing output_delay after SCK falls
  uint8_t drive_mask = 0;
  uint8_t drive_value = 0;
  uint64_t pending_time = UINT64_MAX;
  uint8_t pending_mask = 0, pending_value = 0;
  bool contention_flagged = false;

  std::vector<Error> error_records;
  std::map<std::string, uint64_t> counts_by_kind;
  uint64_t total_errors = 0;
};

// SPI NOR part of the flash bench, seen one clk_sys cycle at a time
#pragma once

#include <cstdint>
#include <string>
#include <vector>

struct FlashPins {
  bool cs_n = true;
  bool clock = false;
  uint8_t d_out = 0;    // FPGA drive of D3..D0
  uint8_t d_oe = 0;
};

// One operation the part carried out, for comparison with what was asked
struct FlashOperation {
  enum Kind { ERASE, PROGRAM } kind = ERASE;
  uint32_t address = 0;   // as sent on the wire
  int bytes = 0;          // data bytes of a program
  uint64_t cycle = 0;
};

// A rule of the part or of its pins that the controller broke
struct FlashViolation {
  std::string check;
  std::string text;
  uint64_t cycle = 0;
};

class FlashPart {
public:
  static constexpr uint32_t SIZE = 1u << 24;
  static constexpr uint32_t SECTOR = 1u << 16;
  static constexpr uint32_t PAGE = 256;
  static constexpr uint32_t PROTECTED = 0x800000;

  FlashPart();

  // Memory starts erased below PROTECTED and holds a golden pattern above.
  void fill(uint64_t seed);
  uint8_t peek(uint32_t address) const { return memory[address & (SIZE - 1)]; }
  void poke(uint32_t address, uint8_t value) { memory[address & (SIZE - 1)] = value; }
  static uint8_t golden(uint32_t address);

  // Called after every clk_sys edge with the pins the controller drives.
  // Returns the D1 level the controller samples at the next edge.
  bool step(const FlashPins& pins, uint64_t cycle, bool in_reset);

  // times in clk_sys cycles
  uint64_t erase_cycles = 6000;
  uint64_t program_cycles = 900;
  bool stuck = false;              // the next erase or program never ends until released
  void release() {
    stuck = false;
    stuck_busy = false;
    busy_until = 0;
  }

  bool busy(uint64_t cycle) const { return stuck_busy || cycle < busy_until; }
  bool write_enabled() const { return write_enable; }

  std::vector<FlashOperation> operations;
  std::vector<FlashViolation> violations;
  std::vector<uint8_t> opcodes;    // every complete opcode, in order
  uint64_t cut_commands = 0;       // chip select raised inside a byte
  uint64_t status_reads = 0;
  uint64_t clock_rises = 0;

  // assumed part figure: chip select high between commands
  int deselect_cycles = 7;         // 50 ns at 8 ns

private:
  void violation(const char* check, const std::string& text);
  void finish_command(uint64_t cycle, bool in_reset);
  uint8_t status_register(uint64_t cycle) const;

  std::vector<uint8_t> memory;
  bool write_enable = false;
  uint64_t busy_until = 0;
  bool stuck_busy = false;

  // pin history
  FlashPins last;
  uint64_t now = 0;
  uint64_t select_rise = 0, select_fall = 0;
  uint64_t clock_rise = 0, clock_fall = 0;
  uint8_t mosi_before = 0;         // D0 one cycle before the current one
  int pending_hold = -1;           // D0 level sampled at a rise, to hold one more cycle
  bool in_transaction = false;
  bool seen_edge_in_select = false;

  // command decoding
  int bits = 0;
  uint8_t shift = 0;
  std::vector<uint8_t> bytes;
  bool output_active = false;
  uint8_t output_byte = 0;
  int output_bit = 0;
  uint32_t output_count = 0;
  bool miso = true;
  int miso_invalid = 0;            // cycles left before the new D1 is valid
  uint64_t status_value_cycle = 0;
};

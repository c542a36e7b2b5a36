// SPI NOR part of the flash bench
#include "flash_part.h"

#include <cstdio>

namespace {

std::string text(const char* pattern, unsigned a = 0, unsigned b = 0, unsigned c = 0) {
  char buffer[256];
  std::snprintf(buffer, sizeof buffer, pattern, a, b, c);
  return buffer;
}

}  // namespace

FlashPart::FlashPart() : memory(SIZE, 0xFF) {}

uint8_t FlashPart::golden(uint32_t address) {
  uint32_t mixed = address * 0x9E3779B1u;
  return static_cast<uint8_t>((mixed >> 24) ^ (address >> 16));
}

void FlashPart::fill(uint64_t seed) {
  for (uint32_t address = 0; address < SIZE; address++)
    memory[address] = address < PROTECTED ? 0xFF : golden(address);
  // a few programmed bytes in the field image, so an erase has something to clear
  uint64_t state = seed * 0x2545F4914F6CDD1Dull + 1;
  for (int k = 0; k < 4096; k++) {
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    memory[state % PROTECTED] = static_cast<uint8_t>(state >> 40);
  }
}

void FlashPart::violation(const char* check, const std::string& message) {
  violations.push_back({check, message, now});
}

uint8_t FlashPart::status_register(uint64_t cycle) const {
  return static_cast<uint8_t>((busy(cycle) ? 1 : 0) | (write_enable ? 2 : 0));
}

bool FlashPart::step(const FlashPins& pins, uint64_t cycle, bool in_reset) {
  now = cycle;
  bool select = !pins.cs_n;
  bool was_selected = !last.cs_n;

  // pins: D1 belongs to the part, D0 to the FPGA, WP_N and HOLD_N must stay high
  if (pins.d_oe & 2) violation("spi.pins", "the FPGA drives D1, which the part drives");
  if (select) {
    if (!(pins.d_oe & 1)) violation("spi.pins", "D0 not driven while selected");
    if ((pins.d_oe & 0xC) != 0xC || (pins.d_out & 0xC) != 0xC)
      violation("spi.pins", text("WP_N and HOLD_N not driven high while selected (out %x, enable %x)", pins.d_out,
                                 pins.d_oe));
  }

  // hold of D0 after the rise one cycle ago
  if (pending_hold >= 0) {
    if ((pins.d_out & 1) != pending_hold) violation("spi.mode", "D0 changed one cycle after the rising clock");
    pending_hold = -1;
  }

  // chip select edges
  if (select && !was_selected) {
    if (pins.clock || last.clock) violation("spi.mode", "chip select fell with the clock high");
    if (select_rise != 0 && cycle - select_rise < static_cast<uint64_t>(deselect_cycles))
      violation("spi.select", text("chip select high for only %u cycles", unsigned(cycle - select_rise)));
    select_fall = cycle;
    in_transaction = true;
    bits = 0;
    shift = 0;
    bytes.clear();
    output_active = false;
    output_bit = 0;
    seen_edge_in_select = false;
  }
  if (!select && was_selected) {
    if (pins.clock || last.clock) violation("spi.mode", "chip select rose with the clock high");
    select_rise = cycle;
    if (bits % 8 != 0) {
      cut_commands++;
      if (!in_reset) violation("spi.select", text("chip select rose after %u bits, inside a byte", unsigned(bits)));
    } else if (in_transaction) {
      finish_command(cycle, in_reset);
    }
    in_transaction = false;
    output_active = false;
  }

  // clock edges while selected
  bool rise = pins.clock && !last.clock;
  bool fall = !pins.clock && last.clock;
  if (select && rise) {
    clock_rises++;
    if (cycle == select_fall) violation("spi.mode", "clock rose with chip select");
    if (seen_edge_in_select && cycle - clock_fall < 2)
      violation("spi.rate", text("clock low for %u cycles, at least 2 needed", unsigned(cycle - clock_fall)));
    if ((pins.d_out & 1) != (last.d_out & 1)) violation("spi.mode", "D0 changed with the rising clock");
    pending_hold = pins.d_out & 1;
    clock_rise = cycle;
    seen_edge_in_select = true;

    shift = static_cast<uint8_t>((shift << 1) | (pins.d_out & 1));
    bits++;
    if (bits % 8 == 0) {
      bytes.push_back(shift);
      if (bytes.size() == 1) {
        uint8_t opcode = bytes[0];
        opcodes.push_back(opcode);
        if (opcode != 0x05 && busy(cycle))
          violation("part.busy", text("opcode %02x sent while the part is busy", opcode));
        if (opcode == 0x05) {
          output_active = true;
          output_bit = 0;
          output_count = 0;
          status_reads++;
        }
      } else if (bytes.size() == 4 && bytes[0] == 0x03) {
        output_active = true;
        output_bit = 0;
        output_count = 0;
      }
    }
  }
  if (select && fall) {
    if (cycle - clock_rise < 2 && !in_reset)
      violation("spi.rate", text("clock high for %u cycles, at least 2 needed", unsigned(cycle - clock_rise)));
    clock_fall = cycle;
    if (output_active) {
      if (output_bit == 0) {
        if (bytes[0] == 0x05) {
          output_byte = status_register(cycle);
        } else {
          uint32_t address = (uint32_t(bytes[1]) << 16) | (uint32_t(bytes[2]) << 8) | bytes[3];
          output_byte = peek(address + output_count);
        }
        output_count++;
      }
      bool next = (output_byte >> (7 - output_bit)) & 1;
      output_bit = (output_bit + 1) % 8;
      if (next != miso) miso_invalid = 1;
      miso = next;
    }
  }
  if (!select && rise && !in_reset) {
    // a clock while deselected is harmless to the part but not mode 0 at rest
    violation("spi.mode", "clock pulsed while chip select is high");
  }

  last = pins;
  if (!select) return true;
  if (miso_invalid > 0) {
    miso_invalid--;
    return !miso;
  }
  return miso;
}

void FlashPart::finish_command(uint64_t cycle, bool in_reset) {
  if (bytes.empty()) return;
  uint8_t opcode = bytes[0];
  bool busy_now = busy(cycle);
  switch (opcode) {
    case 0x06:
      if (bytes.size() != 1) violation("spi.command", text("write enable with %u bytes", unsigned(bytes.size())));
      else if (!busy_now) write_enable = true;
      break;
    case 0x04:
      if (bytes.size() != 1) violation("spi.command", text("write disable with %u bytes", unsigned(bytes.size())));
      else if (!busy_now) write_enable = false;
      break;
    case 0x05:
    case 0x03:
      break;
    case 0xD8:
    case 0x02: {
      bool erase = opcode == 0xD8;
      // a reset may cut a command at a byte boundary, which the part ignores
      if (erase ? bytes.size() != 4 : bytes.size() < 5) {
        if (!in_reset) violation("spi.command", text("opcode %02x with %u bytes", opcode, unsigned(bytes.size())));
        break;
      }
      if (busy_now) break;
      uint32_t address = (uint32_t(bytes[1]) << 16) | (uint32_t(bytes[2]) << 8) | bytes[3];
      if (!write_enable) {
        violation("part.enable", text("opcode %02x at %06x without write enable", opcode, address));
        break;
      }
      write_enable = false;
      if (address >= PROTECTED) {
        violation("part.protected", text("opcode %02x at %06x in the protected range", opcode, address));
        break;
      }
      FlashOperation operation;
      operation.kind = erase ? FlashOperation::ERASE : FlashOperation::PROGRAM;
      operation.address = address;
      operation.cycle = cycle;
      if (erase) {
        uint32_t base = address & ~(SECTOR - 1);
        for (uint32_t k = 0; k < SECTOR; k++) memory[base + k] = 0xFF;
        busy_until = cycle + erase_cycles;
      } else {
        // a page program wraps inside its page and keeps the last 256 bytes
        size_t data = bytes.size() - 4;
        size_t first = data > PAGE ? data - PAGE : 0;
        for (size_t k = first; k < data; k++) {
          uint32_t target = (address & ~(PAGE - 1)) | ((address + static_cast<uint32_t>(k)) & (PAGE - 1));
          memory[target] &= bytes[4 + k];
        }
        operation.bytes = static_cast<int>(data);
        busy_until = cycle + program_cycles;
      }
      if (stuck) stuck_busy = true;
      operations.push_back(operation);
      break;
    }
    default:
      violation("spi.command", text("unknown opcode %02x", opcode));
  }
}

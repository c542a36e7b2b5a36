// Unit tests of the flash model through a bit-banged SPI master
#include "flash_model.h"

#include <cstdarg>
#include <cstdio>
#include <functional>
#include <string>
#include <vector>

namespace {

int passed = 0, failed = 0;
bool current_ok = true;

void expect(bool condition, const char* pattern, ...) __attribute__((format(printf, 2, 3)));
void expect(bool condition, const char* pattern, ...) {
  if (condition) return;
  current_ok = false;
  char text[512];
  va_list arguments;
  va_start(arguments, pattern);
  vsnprintf(text, sizeof text, pattern, arguments);
  va_end(arguments);
  std::printf("  %s\n", text);
}

void run(const char* name, const std::function<void()>& body) {
  current_ok = true;
  body();
  std::printf("%s flash: %s\n", current_ok ? "PASS" : "FAIL", name);
  (current_ok ? passed : failed)++;
}

FlashConfig short_times() {
  FlashConfig config;
  config.erase_ps = 3000000;
  config.program_ps = 800000;
  return config;
}

struct Master {
  FlashModel& flash;
  uint64_t now = 0;
  FlashPins pins;
  uint64_t half_ps = 20000;    // 25 MHz
  int mode = 0;                // 0, 1 or 3
  uint64_t cs_setup_ps = 10000;
  uint64_t cs_hold_ps = 10000;
  uint64_t cs_high_ps = 60000;

  explicit Master(FlashModel& model) : flash(model) {
    pins.cs_n = true;
    pins.sck = false;
    pins.d_oe = 0xD;   // IO0 data, IO2 and IO3 held high
    pins.d_out = 0xC;
    flash.observe(0, pins);
  }

  void wait(uint64_t duration) {
    uint64_t target = now + duration;
    while (flash.next_event() <= target) flash.advance(flash.next_event());
    flash.advance(target);
    now = target;
  }

  void apply() { flash.observe(now, pins); }

  void set_io0(bool bit) { pins.d_out = static_cast<uint8_t>((pins.d_out & ~1) | (bit ? 1 : 0)); }

  // Sends the bytes, then clocks `dummy` clocks and reads `count` bytes
  std::vector<uint8_t> transfer(const std::vector<uint8_t>& bytes, size_t count = 0, int dummy = 0,
                                bool quad = false) {
    std::vector<int> bits;
    for (uint8_t byte : bytes)
      for (int i = 7; i >= 0; i--) bits.push_back(byte >> i & 1);
    size_t out_clocks = bits.size();
    size_t read_clocks = count * (quad ? 2 : 8);
    size_t total = out_clocks + static_cast<size_t>(dummy) + read_clocks;
    bool idle_high = mode == 3;

    pins.sck = idle_high;
    apply();
    pins.cs_n = false;
    if (mode != 1 && !bits.empty()) set_io0(bits[0]);
    apply();
    wait(cs_setup_ps);

    std::vector<uint8_t> result;
    uint32_t gathered = 0;
    int gathered_bits = 0;
    for (size_t k = 0; k < total; k++) {
      if (mode == 3) {
        pins.sck = false;
        if (k < out_clocks) set_io0(bits[k]);
        apply();
        wait(half_ps);
      }
      if (k >= out_clocks + static_cast<size_t>(dummy)) {
        uint8_t lines = flash.lines();
        gathered = quad ? (gathered << 4 | (lines & 0xF)) : (gathered << 1 | (lines >> 1 & 1));
        gathered_bits += quad ? 4 : 1;
        if (gathered_bits == 8) {
          result.push_back(static_cast<uint8_t>(gathered));
          gathered = 0;
          gathered_bits = 0;
        }
      }
      pins.sck = true;
      apply();
      if (mode == 1 && k < out_clocks) {
        // mode 1 shifts out just after the rising edge
        wait(1000);
        set_io0(bits[k]);
        apply();
        wait(half_ps - 1000);
      } else {
        wait(half_ps);
      }
      if (mode != 3) {
        pins.sck = false;
        if (mode == 0 && k + 1 < out_clocks) set_io0(bits[k + 1]);
        if (quad && k + 1 == out_clocks) pins.d_oe = 0;
        apply();
        wait(half_ps);
      } else if (quad && k + 1 == out_clocks) {
        pins.d_oe = 0;
        apply();
      }
    }
    if (cs_hold_ps > half_ps) wait(cs_hold_ps - half_ps);
    pins.cs_n = true;
    pins.d_oe = 0xD;
    apply();
    wait(cs_high_ps);
    return result;
  }

  uint8_t status() { return transfer({0x05}, 1)[0]; }
  void write_enable() { transfer({0x06}); }
  std::vector<uint8_t> read(uint32_t address, size_t count) {
    return transfer({0x03, static_cast<uint8_t>(address >> 16), static_cast<uint8_t>(address >> 8),
                     static_cast<uint8_t>(address)},
                    count);
  }
  void erase(uint32_t address) {
    transfer({0xD8, static_cast<uint8_t>(address >> 16), static_cast<uint8_t>(address >> 8),
              static_cast<uint8_t>(address)});
  }
  void program(uint32_t address, const std::vector<uint8_t>& data) {
    std::vector<uint8_t> bytes = {0x02, static_cast<uint8_t>(address >> 16), static_cast<uint8_t>(address >> 8),
                                  static_cast<uint8_t>(address)};
    bytes.insert(bytes.end(), data.begin(), data.end());
    transfer(bytes);
  }
  // Polls the status register, returns the time busy was seen clear
  uint64_t wait_ready(uint64_t limit = 100000000) {
    uint64_t start = now;
    while (status() & 1) {
      if (now - start > limit) return UINT64_MAX;
    }
    return now;
  }
};

std::vector<uint8_t> ramp(size_t count, int seed) {
  std::vector<uint8_t> bytes(count);
  for (size_t i = 0; i < count; i++) bytes[i] = static_cast<uint8_t>(i * 7 + static_cast<size_t>(seed) * 31 + 1);
  return bytes;
}

}  // namespace

int main() {
  run("identification and status", [] {
    FlashModel flash(short_times());
    Master spi(flash);
    std::vector<uint8_t> id = spi.transfer({0x9F}, 3);
    expect(id == std::vector<uint8_t>({0x00, 0x40, 0x18}), "JEDEC id %02X %02X %02X", id[0], id[1], id[2]);
    expect(spi.status() == 0, "status 0x%02X after power-up", spi.status());
    spi.write_enable();
    expect(spi.status() == 0x02, "status 0x%02X after write enable", spi.status());
    spi.transfer({0x04});
    expect(spi.status() == 0x00, "status 0x%02X after write disable", spi.status());
    expect(flash.error_total() == 0, "%llu errors", static_cast<unsigned long long>(flash.error_total()));
  });

  run("sector erase with its busy time", [] {
    FlashModel flash(short_times());
    Master spi(flash);
    flash.fill(0x010000, ramp(300, 1));
    flash.fill(0x01FFFF, {0x00});
    flash.fill(0x020000, {0x00});
    spi.write_enable();
    spi.erase(0x012345);
    uint64_t issued = spi.now;
    uint8_t busy_status = spi.status();
    expect(busy_status == 0x03, "status 0x%02X while erasing, WIP and WEL expected", busy_status);
    uint64_t ready = spi.wait_ready();
    double busy_us = (ready - issued) / 1e6;
    expect(busy_us >= 3.0 && busy_us < 3.0 + 2.0, "busy for %.2f us, erase time 3 us", busy_us);
    expect(spi.status() == 0, "WEL still set after the erase");
    expect(flash.peek(0x010000) == 0xFF && flash.peek(0x01FFFF) == 0xFF && flash.peek(0x020000) == 0x00,
           "erase covered %02X %02X %02X", flash.peek(0x010000), flash.peek(0x01FFFF), flash.peek(0x020000));
    expect(flash.operations.size() == 1 && flash.operations[0].kind == "erase" &&
               flash.operations[0].address == 0x010000,
           "operation log");
    expect(flash.error_total() == 0, "%llu errors", static_cast<unsigned long long>(flash.error_total()));
  });

  run("page program and read back", [] {
    FlashModel flash(short_times());
    Master spi(flash);
    std::vector<uint8_t> page = ramp(256, 2);
    spi.write_enable();
    spi.program(0x030100, page);
    uint64_t issued = spi.now;
    uint64_t ready = spi.wait_ready();
    expect(ready - issued >= 800000, "program busy for %llu ps", static_cast<unsigned long long>(ready - issued));
    std::vector<uint8_t> back = spi.read(0x030100, 256);
    expect(back == page, "read back differs");
    expect(flash.peek(0x0300FF) == 0xFF && flash.peek(0x030200) == 0xFF, "program touched a neighbour page");
    expect(flash.error_total() == 0, "%llu errors", static_cast<unsigned long long>(flash.error_total()));
  });

  run("program only clears bits", [] {
    FlashModel flash(short_times());
    Master spi(flash);
    spi.write_enable();
    spi.program(0x000000, {0x0F, 0xFF, 0xA5});
    spi.wait_ready();
    spi.write_enable();
    spi.program(0x000000, {0xF0, 0x3C, 0xFF});
    spi.wait_ready();
    std::vector<uint8_t> back = spi.read(0, 3);
    expect(back == std::vector<uint8_t>({0x00, 0x3C, 0xA5}), "got %02X %02X %02X", back[0], back[1], back[2]);
  });

  run("page program wraps inside its page", [] {
    FlashModel flash(short_times());
    Master spi(flash);
    spi.write_enable();
    spi.program(0x0401FC, {1, 2, 3, 4, 5, 6, 7, 8});
    spi.wait_ready();
    std::vector<uint8_t> tail = spi.read(0x0401FC, 4), head = spi.read(0x040100, 4);
    expect(tail == std::vector<uint8_t>({1, 2, 3, 4}) && head == std::vector<uint8_t>({5, 6, 7, 8}),
           "wrap: %02X.. and %02X..", tail[0], head[0]);
    expect(flash.peek(0x040200) == 0xFF, "program crossed into the next page");
  });

  run("protected range refuses erase and program", [] {
    FlashModel flash(short_times());
    Master spi(flash);
    flash.fill(0x800000, {0x12, 0x34});
    flash.fill(0xFF0000, {0x56});
    spi.write_enable();
    spi.erase(0x800000);
    expect(!flash.busy(), "erase in the protected range started");
    spi.write_enable();
    spi.program(0xFF0000, {0x00});
    expect(flash.peek(0x800000) == 0x12 && flash.peek(0xFF0000) == 0x56, "protected data changed");
    expect(flash.violations.size() == 2, "%zu violations recorded", flash.violations.size());
    expect(flash.errors_of("flash.protect") == 2, "%llu protect errors",
           static_cast<unsigned long long>(flash.errors_of("flash.protect")));
    spi.write_enable();
    spi.erase(0x7F0000);
    expect(flash.busy() && flash.violations.size() == 2, "erase of the last unprotected sector refused");
  });

  run("program without write enable is ignored", [] {
    FlashModel flash(short_times());
    Master spi(flash);
    spi.program(0x001000, {0x00});
    expect(flash.peek(0x001000) == 0xFF && !flash.busy(), "program without WREN executed");
    expect(flash.errors_of("flash.no_write_enable") == 1, "not reported");
  });

  run("command while busy", [] {
    FlashModel flash(short_times());
    Master spi(flash);
    spi.write_enable();
    spi.erase(0x050000);
    spi.read(0x050000, 4);
    expect(flash.errors_of("flash.busy_command") == 1, "read during erase not reported");
    spi.wait_ready();
    expect(flash.errors_of("flash.busy_command") == 1, "status polling reported as a busy command");
  });

  run("SPI mode 3 accepted, mode 1 and mode 3 on a mode 0 part reported", [] {
    {
      FlashModel flash(short_times());
      Master spi(flash);
      spi.mode = 3;
      flash.fill(0x60, {0xAB, 0xCD});
      std::vector<uint8_t> back = spi.read(0x60, 2);
      expect(back == std::vector<uint8_t>({0xAB, 0xCD}) && flash.error_total() == 0, "mode 3 read: %02X %02X, %llu errors",
             back[0], back[1], static_cast<unsigned long long>(flash.error_total()));
    }
    {
      FlashConfig config = short_times();
      config.spi_mode = 0;
      FlashModel flash(config);
      Master spi(flash);
      spi.mode = 3;
      spi.status();
      expect(flash.errors_of("spi.mode") >= 1, "mode 3 on a mode 0 part not reported");
    }
    {
      FlashModel flash(short_times());
      Master spi(flash);
      spi.mode = 1;
      spi.status();
      expect(flash.errors_of("spi.data_hold") >= 1, "data changing on the rising edge not reported");
    }
  });

  run("chip select and clock timing", [] {
    {
      FlashModel flash(short_times());
      Master spi(flash);
      spi.cs_setup_ps = 2000;
      spi.status();
      expect(flash.errors_of("spi.cs_setup") == 1, "short CS setup not reported");
    }
    {
      FlashModel flash(short_times());
      Master spi(flash);
      spi.cs_hold_ps = 0;
      spi.half_ps = 2000;
      spi.cs_hold_ps = 2000;
      spi.transfer({0x06});
      expect(flash.errors_of("spi.cs_hold") == 1, "short CS hold not reported");
    }
    {
      FlashModel flash(short_times());
      Master spi(flash);
      spi.cs_high_ps = 20000;
      spi.status();
      spi.status();
      expect(flash.errors_of("spi.cs_high") >= 1, "short CS high time not reported");
    }
    {
      FlashModel flash(short_times());
      Master spi(flash);
      spi.half_ps = 8000;   // 62.5 MHz
      spi.read(0, 2);
      expect(flash.errors_of("spi.clock_rate") >= 1, "0x03 at 62.5 MHz not reported");
      flash.clear_errors();
      std::vector<uint8_t> back = spi.transfer({0x0B, 0, 0, 0}, 2, 8);
      expect(flash.error_total() == 0 && back == std::vector<uint8_t>({0xFF, 0xFF}), "fast read at 62.5 MHz");
    }
  });

  run("quad output read", [] {
    FlashModel flash(short_times());
    Master spi(flash);
    std::vector<uint8_t> data = ramp(64, 3);
    flash.fill(0x123400, data);
    std::vector<uint8_t> back = spi.transfer({0x6B, 0x12, 0x34, 0x00}, 64, 8, true);
    expect(back == data, "quad read differs");
    expect(flash.error_total() == 0, "%llu errors", static_cast<unsigned long long>(flash.error_total()));
    expect(!flash.operations.empty() && flash.operations.back().kind == "read" && flash.operations.back().length == 64,
           "read not logged");

    FlashModel other(short_times());
    Master driver(other);
    driver.pins.d_oe = 0xF;
    std::vector<uint8_t> bytes = {0x6B, 0, 0, 0};
    driver.transfer(bytes, 2, 8, false);
    expect(other.errors_of("spi.contention") >= 1, "FPGA driving IO during quad output not reported");
  });

  run("incomplete commands are ignored", [] {
    FlashModel flash(short_times());
    Master spi(flash);
    flash.fill(0x070000, {0x00});
    spi.write_enable();
    spi.transfer({0xD8, 0x07, 0x00});
    expect(flash.peek(0x070000) == 0x00 && !flash.busy(), "erase with a short address executed");
    expect(flash.errors_of("spi.partial") == 1, "short erase not reported");
    spi.transfer({0x5A});
    expect(flash.errors_of("spi.unknown_command") == 1, "unknown command not reported");
  });

  run("CRC-32 of a range", [] {
    FlashModel flash(short_times());
    flash.fill(0x100, {'1', '2', '3', '4', '5', '6', '7', '8', '9'});
    expect(flash.crc32(0x100, 9) == 0xCBF43926u, "CRC-32 of 123456789 is 0x%08X", flash.crc32(0x100, 9));
  });

  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}

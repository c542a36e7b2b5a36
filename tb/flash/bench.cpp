// Unit testbench of flash_ctrl against the bench's own SPI NOR part
#include "Vflash_ctrl.h"
#include "flash_part.h"
#include "verilated.h"

#include <chrono>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <set>
#include <string>
#include <vector>

namespace {

constexpr uint32_t REBOOT_KEY = 0x5245424F;
constexpr int REBOOT_DELAY = 1024;
// A register added at either end may move PROGRAM_N by a few clocks.
constexpr int REBOOT_SLACK = 4;
constexpr int STATUS_TIMEOUT = 2;

enum Kind { ERASE = 0, PROGRAM = 1, CHECK = 2, REBOOT = 3 };
const char* const KIND_NAMES[] = {"erase", "program", "check", "reboot"};

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* pattern, ...) {
  char buffer[512];
  va_list arguments;
  va_start(arguments, pattern);
  std::vsnprintf(buffer, sizeof buffer, pattern, arguments);
  va_end(arguments);
  return buffer;
}

class Random {
public:
  explicit Random(uint64_t seed) : state(seed * 0x9E3779B97F4A7C15ull + 0x51ED27) {}
  uint64_t next() {
    state += 0x9E3779B97F4A7C15ull;
    uint64_t z = state;
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
  }
  int below(int limit) { return static_cast<int>(next() % static_cast<uint64_t>(limit)); }
  bool chance(int percent) { return below(100) < percent; }

private:
  uint64_t state;
};

uint32_t crc32(const uint8_t* data, size_t length) {
  uint32_t crc = 0xFFFFFFFF;
  for (size_t k = 0; k < length; k++) {
    crc ^= data[k];
    for (int bit = 0; bit < 8; bit++) crc = (crc >> 1) ^ (crc & 1 ? 0xEDB88320u : 0);
  }
  return ~crc;
}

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
  void fail(const std::string& check, const std::string& message) {
    Counts& entry = counts[check];
    entry.failed++;
    total_failures++;
    if (entry.failed <= 5)
      std::printf("FAIL %s: %s [clk_sys %llu]\n", check.c_str(), message.c_str(),
                  static_cast<unsigned long long>(clock ? *clock : 0));
    if (entry.failed == 6) std::printf("FAIL %s: further failures of this check not shown\n", check.c_str());
  }
  void expect(const std::string& check, bool good, const std::string& message) {
    if (good) pass(check);
    else fail(check, message);
  }
  uint64_t failures() const { return total_failures; }
  void report() const {
    std::printf("\n%-22s %10s %8s\n", "check", "passed", "failed");
    for (const auto& [name, entry] : counts)
      std::printf("%-22s %10llu %8llu\n", name.c_str(), static_cast<unsigned long long>(entry.passed),
                  static_cast<unsigned long long>(entry.failed));
  }
  const uint64_t* clock = nullptr;

private:
  struct Counts {
    uint64_t passed = 0, failed = 0;
  };
  std::map<std::string, Counts> counts;
  uint64_t total_failures = 0;
};

struct Command {
  int id = 0;
  int kind = ERASE;
  uint32_t address = 0, length = 0, crc = 0;
  std::vector<uint8_t> page;

  uint64_t accepted = 0;
  bool must_refuse = false;     // taken while another command had no reply yet
  bool may_refuse = false;      // taken while FLASH_STATUS showed busy with nothing outstanding
  bool out_of_range = false;    // erase or program at or above 0x800000
  int expect_status = 0;
  bool operation_seen = false;
  uint64_t reset_lost = 0;      // cycle of the reset that cut it, 0 if none

  bool refusable() const { return must_refuse || may_refuse || out_of_range || (kind == REBOOT && address != REBOOT_KEY); }
  bool executes() const { return !must_refuse && !out_of_range && !(kind == REBOOT && address != REBOOT_KEY); }
};

class Bench {
public:
  explicit Bench(const Options& bench_options)
      : options(bench_options), random(bench_options.seed), top(new Vflash_ctrl) {
    checks.clock = &cycle;
    part.fill(options.seed);
    shadow.resize(FlashPart::SIZE);
    for (uint32_t address = 0; address < FlashPart::SIZE; address++) shadow[address] = part.peek(address);
    top->clk = 0;
    top->rst = 1;
    top->command_valid = 0;
    top->page_valid = 0;
    top->reply_ready = 0;
    top->reply_sent = 0;
    top->flash_d_in = 0xF;
    top->eval();
  }

  Options options;
  CheckBook checks;
  Random random;
  std::unique_ptr<Vflash_ctrl> top;
  FlashPart part;
  std::vector<uint8_t> shadow;
  uint64_t cycle = 0;

  // drivers
  std::deque<Command> to_send;
  std::deque<std::pair<uint32_t, bool>> page_beats;
  int page_gap_percent = 20;
  int reply_ready_percent = 70;
  bool hold_reply_sent = false;
  std::deque<uint64_t> reply_sent_at;

  // what was taken and what came back
  std::deque<Command> outstanding;
  std::vector<Command> lost;
  std::set<int> answered;
  int next_id = 1;
  uint64_t last_reply = 0;
  bool last_reply_refused = false;
  int status_check_due = -1;
  bool expect_check_bit = false;
  bool check_bit_due = false;

  // reset and start-up
  bool rst = true;
  int reset_age = 0;
  uint64_t part_idle_since = 0;
  uint64_t last_reset_high = 0;
  uint64_t reset_release = 0;
  bool init_pending = true;
  bool init_draining = false;       // write disable sent, FLASH_STATUS not yet idle
  size_t opcodes_seen = 0;
  size_t operations_seen = 0;
  size_t violations_seen = 0;

  // reboot
  bool reboot_armed = false;        // a good reboot has been answered
  uint64_t reboot_sent = 0;         // cycle of its reply_sent pulse
  bool reconfigured = false;
  uint64_t reconfigure_cycle = 0;

  static constexpr int HOLD_LIMIT = 64;
  int held_cycles = 0;

  // counts for the log
  int refused_busy = 0, refused_range = 0, first_after_reset_taken = 0, first_after_reset_refused = 0;

  bool corrupt(const char* name) const { return options.corrupt.count(name) != 0; }

  void tick();
  void run(uint64_t cycles) {
    for (uint64_t k = 0; k < cycles; k++) tick();
  }
  bool run_until(const std::function<bool()>& done, uint64_t limit, const std::string& what) {
    for (uint64_t k = 0; k < limit; k++) {
      if (done()) return true;
      tick();
    }
    if (done()) return true;
    checks.fail("bench.progress", "waited " + std::to_string(limit) + " cycles for " + what);
    return false;
  }

  void reset(int cycles);
  void wait_idle(uint64_t limit = 400000) {
    run_until([&] { return outstanding.empty() && to_send.empty() && page_beats.empty() && !init_pending &&
                           !(top->status & 1); },
              limit, "the controller to become idle");
    run(8);
  }

  void send(int kind, uint32_t address, uint32_t length = 0, uint32_t crc = 0, const std::vector<uint8_t>& page = {}) {
    Command command;
    command.id = next_id++;
    command.kind = kind;
    command.address = address;
    command.length = length;
    command.crc = crc;
    command.page = page;
    if (kind == PROGRAM && command.page.empty()) {
      command.page.resize(FlashPart::PAGE);
      for (auto& byte : command.page) byte = static_cast<uint8_t>(random.next());
    }
    to_send.push_back(command);
  }
  void send_check(uint32_t address, uint32_t length, bool good) {
    uint32_t crc = crc32(&shadow[address], length);
    send(CHECK, address, length, good ? crc : crc ^ (1u << random.below(32)));
  }

  uint32_t shadow_crc(uint32_t address, uint32_t length) const {
    std::vector<uint8_t> bytes(length);
    for (uint32_t k = 0; k < length; k++) bytes[k] = shadow[(address + k) & (FlashPart::SIZE - 1)];
    return crc32(bytes.data(), bytes.size());
  }

  void end_of_test();

private:
  void on_command(Command command, bool busy_before);
  void on_reply(bool refused, uint32_t status, uint32_t crc);
  void on_operation(const FlashOperation& operation);
  void on_opcode(uint8_t opcode);
  void compare(uint32_t base, uint32_t length, const char* check, const char* what);
};

void Bench::tick() {
  // drive
  top->rst = rst;
  // the page beats of a program come before the next command, as udp_core sends them
  bool presenting = !to_send.empty() && !rst && page_beats.empty();
  if (presenting) {
    const Command& command = to_send.front();
    top->command_valid = 1;
    top->command = command.kind;
    top->command_address = command.address;
    top->command_length = command.length;
    top->command_crc = command.crc;
  } else {
    top->command_valid = 0;
    top->command = random.below(4);
    top->command_address = static_cast<uint32_t>(random.next());
  }
  bool page_offered = !page_beats.empty() && !rst && !random.chance(page_gap_percent);
  top->page_valid = page_offered;
  top->page_data = page_offered ? page_beats.front().first : static_cast<uint32_t>(random.next());
  top->page_last = page_offered ? page_beats.front().second : random.chance(50);
  top->reply_ready = !rst && random.chance(reply_ready_percent);
  top->reply_sent = !reply_sent_at.empty() && reply_sent_at.front() <= cycle && !hold_reply_sent;

  top->clk = 0;
  top->eval();

  // handshakes decided before the edge
  bool command_taken = presenting && top->command_ready;
  bool page_taken = page_offered && top->page_ready;
  bool reply_taken = top->reply_valid && top->reply_ready;
  bool reply_refused = top->reply_refused;
  uint32_t reply_status = top->reply_status;
  uint32_t reply_crc = top->reply_crc;
  bool sent_pulse = top->reply_sent;
  bool busy_before = top->status & 1;

  // the first edge of a reset may still find a registered valid high
  if (rst && reset_age > 0) {
    bool quiet = !top->command_ready && !top->page_ready && !top->reply_valid;
    checks.expect("reset.ready", quiet != corrupt("reset.ready"), "a ready or valid output is high during reset");
  }

  top->clk = 1;
  top->eval();
  cycle++;
  if (rst) {
    last_reset_high = cycle;
    reset_age++;
  } else {
    reset_age = 0;
  }

  if (sent_pulse) {
    reply_sent_at.pop_front();
    if (reboot_armed && reboot_sent == 0) reboot_sent = cycle;
  }
  // a command behind a running one must be taken and refused, not held off
  if (presenting && !command_taken) {
    bool running = false, refusal_waiting = false;
    for (const Command& other : outstanding) {
      if (other.executes() && !other.may_refuse) running = true;
      if (other.must_refuse) refusal_waiting = true;
    }
    held_cycles = running && !refusal_waiting ? held_cycles + 1 : 0;
    if (held_cycles == HOLD_LIMIT)
      checks.fail("command.busy", format("a command waited %d cycles behind a running one", HOLD_LIMIT));
  } else {
    held_cycles = 0;
  }
  if (command_taken) {
    Command command = to_send.front();
    to_send.pop_front();
    command.accepted = cycle;
    on_command(command, busy_before);
  }
  if (page_taken) page_beats.pop_front();
  if (reply_taken) on_reply(reply_refused, reply_status, reply_crc);

  // pins to the part
  FlashPins pins;
  pins.cs_n = top->flash_cs_n;
  pins.clock = top->flash_clk;
  pins.d_out = top->flash_d_out;
  pins.d_oe = top->flash_d_oe;
  bool near_reset = rst || cycle - last_reset_high <= 4;
  bool d1 = part.step(pins, cycle, near_reset);
  top->flash_d_in = static_cast<uint8_t>(0xC | (d1 ? 2 : 0) | (pins.d_out & 1));

  while (violations_seen < part.violations.size()) {
    const FlashViolation& violation = part.violations[violations_seen++];
    checks.fail(violation.check, violation.text);
  }
  while (opcodes_seen < part.opcodes.size()) on_opcode(part.opcodes[opcodes_seen++]);
  while (operations_seen < part.operations.size()) on_operation(part.operations[operations_seen++]);

  // start-up must end soon after the part is idle
  if (part.busy(cycle)) part_idle_since = 0;
  else if (part_idle_since == 0) part_idle_since = cycle;
  if (init_pending && !rst && part_idle_since != 0 && cycle - reset_release > 20000 && cycle - part_idle_since > 20000) {
    checks.fail("reset.init", "no write disable within 20,000 cycles of the reset with the part idle");
    init_pending = false;
  }

  // FLASH_STATUS
  uint8_t status = top->status;
  if (status_check_due >= 0 && --status_check_due == 0) {
    bool refused_bit = status & 4;
    bool wanted = last_reply_refused != corrupt("status.refused");
    checks.expect("status.refused", refused_bit == wanted,
                  format("FLASH_STATUS 0x%X after a reply that was %s", status, last_reply_refused ? "refused" : "not refused"));
    if (check_bit_due) {
      bool check_bit = status & 2;
      checks.expect("status.check", check_bit == (expect_check_bit != corrupt("status.check")),
                    format("FLASH_STATUS 0x%X after a check that %s", status, expect_check_bit ? "matched" : "did not match"));
      check_bit_due = false;
    }
    status_check_due = -1;
  }
  if (init_draining && !(status & 1)) init_draining = false;
  if (!rst && !init_pending && !init_draining && !reboot_armed) {
    bool executing = false;
    for (const Command& command : outstanding)
      if (command.executes() && !command.may_refuse && cycle - command.accepted >= 2) executing = true;
    bool idle = outstanding.empty() && page_beats.empty() && cycle - last_reply >= 4 && cycle - reset_release > 4;
    bool busy_bit = (status & 1) != corrupt("status.busy");
    if (executing && !busy_bit) checks.fail("status.busy", "FLASH_STATUS bit 0 low while a command runs");
    else if (idle && busy_bit) checks.fail("status.busy", "FLASH_STATUS bit 0 high with nothing to do");
    else if (executing || idle) checks.pass("status.busy");
  }

  // PROGRAM_N
  if (top->reconfigure && !reconfigured) {
    reconfigured = true;
    reconfigure_cycle = cycle;
    if (!reboot_armed) {
      checks.fail("reboot.key", "PROGRAM_N driven low without an accepted reboot");
    } else if (reboot_sent == 0) {
      checks.fail("reboot.delay", "PROGRAM_N driven low before the reboot reply was sent");
    } else {
      uint64_t delay = cycle - reboot_sent;
      bool good = delay + 1 >= REBOOT_DELAY && delay <= REBOOT_DELAY + REBOOT_SLACK;
      if (corrupt("reboot.delay")) good = !good;
      checks.expect("reboot.delay", good, format("PROGRAM_N low %llu cycles after the reply was sent, %d expected",
                                                 static_cast<unsigned long long>(delay), REBOOT_DELAY));
    }
  }
  if (reboot_armed && reboot_sent != 0 && !reconfigured && cycle == reboot_sent + REBOOT_DELAY + REBOOT_SLACK + 1)
    checks.fail("reboot.delay", "PROGRAM_N still high 1024 cycles after the reboot reply was sent");
  if (!top->reconfigure && reconfigured && !rst) {
    checks.fail("reboot.delay", "PROGRAM_N released again without a reset");
    reconfigured = false;
  }
}

void Bench::on_command(Command command, bool busy_before) {
  bool others = false;
  for (const Command& other : outstanding)
    if (!other.reset_lost) others = true;
  if (others || reboot_armed) command.must_refuse = true;
  else if (init_pending || init_draining || busy_before) command.may_refuse = true;
  command.out_of_range = (command.kind == ERASE || command.kind == PROGRAM) && command.address >= FlashPart::PROTECTED;
  if (command.kind == PROGRAM)
    for (int beat = 0; beat < 64; beat++) {
      uint32_t word = 0;
      for (int lane = 0; lane < 4; lane++) word |= uint32_t(command.page[beat * 4 + lane]) << (8 * lane);
      page_beats.push_back({word, beat == 63});
    }
  if (options.verbose)
    std::printf("  command %d %s %06x length %u taken%s%s%s\n", command.id, KIND_NAMES[command.kind], command.address,
                command.length, command.must_refuse ? ", must be refused" : "",
                command.may_refuse ? ", may be refused" : "", command.out_of_range ? ", protected" : "");
  outstanding.push_back(command);
}

void Bench::on_reply(bool refused, uint32_t status, uint32_t crc) {
  last_reply = cycle;
  // match the oldest command that may give this reply
  // A refusal goes to the oldest command taken while another ran, and any
  // other reply to the command that runs; the checks below judge the pair.
  auto match = outstanding.end();
  for (int pass = 0; pass < 2 && match == outstanding.end(); pass++)
    for (auto it = outstanding.begin(); it != outstanding.end(); ++it) {
      bool fits = (pass == 0) == (refused ? it->must_refuse : !it->must_refuse);
      if (fits) {
        match = it;
        break;
      }
    }
  if (match == outstanding.end()) {
    checks.fail("reply.match", format("a %s reply (status %u) with no command that could give it",
                                      refused ? "refused" : "done", status));
    return;
  }
  Command command = *match;
  outstanding.erase(match);
  answered.insert(command.id);
  checks.pass("reply.match");
  reply_sent_at.push_back(cycle + 5 + random.below(300));
  last_reply_refused = refused;
  status_check_due = 4;
  if (options.verbose)
    std::printf("  reply to %d %s: %s status %u crc %08x\n", command.id, KIND_NAMES[command.kind],
                refused ? "refused" : "done", status, crc);

  if (command.must_refuse) {
    checks.expect("command.busy", refused != corrupt("command.busy"),
                  format("%s at %06x taken while another command ran was not refused", KIND_NAMES[command.kind],
                         command.address));
    refused_busy++;
    return;
  }
  if (command.out_of_range) {
    checks.expect("command.protected", refused != corrupt("command.protected"),
                  format("%s at %08x in the protected range was not refused", KIND_NAMES[command.kind], command.address));
    checks.expect("command.protected", !command.operation_seen, "a refused command reached the part");
    refused_range++;
    return;
  }
  if (command.may_refuse) {
    if (refused) {
      first_after_reset_refused++;
      return;
    }
    first_after_reset_taken++;
  }
  if (command.kind == REBOOT && command.address != REBOOT_KEY) return;   // no PROGRAM_N is the check
  if (refused) {
    checks.fail("command.refused", format("%s at %06x refused", KIND_NAMES[command.kind], command.address));
    return;
  }
  checks.pass("command.refused");

  switch (command.kind) {
    case ERASE:
    case PROGRAM: {
      const char* check = command.kind == ERASE ? "command.erase" : "command.program";
      if (command.expect_status == STATUS_TIMEOUT) {
        checks.expect("poll.timeout", (status == STATUS_TIMEOUT) != corrupt("poll.timeout"),
                      format("%s on a part that never finishes answered status %u", KIND_NAMES[command.kind], status));
        break;
      }
      checks.expect(check, status == 0, format("status %u", status));
      checks.expect(check, command.operation_seen != corrupt(check),
                    format("%s at %06x answered without reaching the part", KIND_NAMES[command.kind], command.address));
      checks.expect("command.poll", !part.busy(cycle) != corrupt("command.poll"),
                    format("%s at %06x answered while the part is still busy", KIND_NAMES[command.kind], command.address));
      if (command.kind == ERASE) compare(command.address & 0xFF0000, FlashPart::SECTOR, check, "erased sector");
      else compare(command.address & 0xFFFF00, FlashPart::PAGE, check, "programmed page");
      break;
    }
    case CHECK: {
      uint32_t expected = shadow_crc(command.address, command.length);
      if (corrupt("command.check")) expected ^= 1;
      bool match = expected == command.crc;
      checks.expect("command.check", crc == expected,
                    format("check %06x + %u computed %08x, the content gives %08x", command.address, command.length, crc,
                           expected));
      checks.expect("command.check", (status == 0) == match,
                    format("check %06x + %u with %s CRC answered status %u", command.address, command.length,
                           match ? "the right" : "a wrong", status));
      expect_check_bit = match;
      check_bit_due = true;
      break;
    }
    case REBOOT:
      reboot_armed = true;
      reboot_sent = 0;
      break;
  }
}

void Bench::on_operation(const FlashOperation& operation) {
  bool erase = operation.kind == FlashOperation::ERASE;
  uint32_t mask = erase ? 0xFF0000 : 0xFFFF00;
  Command* owner = nullptr;
  for (Command& command : outstanding)
    if (!command.must_refuse && command.kind == (erase ? ERASE : PROGRAM) && !command.operation_seen) {
      owner = &command;
      break;
    }
  if (!owner)
    for (Command& command : lost)
      if (command.kind == (erase ? ERASE : PROGRAM) && !command.operation_seen && operation.cycle <= command.reset_lost + 6) {
        owner = &command;
        break;
      }
  if (!owner) {
    checks.fail("command.unexpected", format("%s at %06x reached the part with no command asking for it",
                                             erase ? "erase" : "program", operation.address));
    return;
  }
  owner->operation_seen = true;
  const char* check = erase ? "command.erase" : "command.program";
  checks.expect(check, (operation.address & mask) == (owner->address & mask),
                format("%s for %06x went to %06x", erase ? "erase" : "program", owner->address, operation.address));
  if (!erase)
    checks.expect(check, operation.bytes == int(FlashPart::PAGE),
                  format("page program of %d bytes", operation.bytes));
  // the shadow follows what the command asked for, so a misplaced write shows as a difference
  uint32_t base = owner->address & mask;
  if (erase) {
    for (uint32_t k = 0; k < FlashPart::SECTOR; k++) shadow[base + k] = 0xFF;
  } else {
    for (uint32_t k = 0; k < FlashPart::PAGE; k++) shadow[base + k] &= owner->page[k];
    if (corrupt("command.program")) shadow[base] ^= 0x01;
  }
  if (corrupt("command.erase") && erase) shadow[base + 7] = 0x00;
}

void Bench::on_opcode(uint8_t opcode) {
  if (!init_pending) return;
  if (opcode == 0x04) {
    init_pending = false;
    init_draining = true;
    checks.pass("reset.init");
  } else if (opcode != 0x05 || corrupt("reset.init")) {
    checks.fail("reset.init", format("opcode %02x before the write disable that follows a reset", opcode));
  }
}

void Bench::compare(uint32_t base, uint32_t length, const char* check, const char* what) {
  int differences = 0;
  uint32_t first = 0;
  for (uint32_t k = 0; k < length; k++)
    if (part.peek(base + k) != shadow[base + k]) {
      if (!differences) first = base + k;
      differences++;
    }
  checks.expect(check, differences == 0,
                format("%s at %06x: %d bytes differ, the first at %06x (part %02x, expected %02x)", what, base,
                       differences, first, part.peek(first), shadow[first]));
}

void Bench::reset(int cycles) {
  rst = true;
  for (Command& command : outstanding) {
    command.reset_lost = cycle;
    lost.push_back(command);
  }
  outstanding.clear();
  to_send.clear();
  page_beats.clear();
  reply_sent_at.clear();
  status_check_due = -1;
  check_bit_due = false;
  reboot_armed = false;
  reboot_sent = 0;
  run(cycles);
  // chip select is high by the end of any reset of three cycles or more
  if (cycles >= 3) checks.expect("reset.ready", top->flash_cs_n, "chip select still low at the end of a reset");
  rst = false;
  reset_release = cycle;
  init_pending = true;
  init_draining = false;
  reconfigured = false;
}

void Bench::end_of_test() {
  wait_idle();
  // the part's own rules, once a test
  std::set<std::string> broken;
  for (const FlashViolation& violation : part.violations) broken.insert(violation.check);
  for (const char* check : {"spi.mode", "spi.rate", "spi.select", "spi.pins", "spi.command", "part.busy", "part.enable",
                            "part.protected"})
    if (!broken.count(check)) checks.pass(check);
  checks.expect("reply.missing", outstanding.empty(), format("%zu commands never answered", outstanding.size()));
  outstanding.clear();
  lost.clear();
  int differences = 0;
  uint32_t first = 0;
  for (uint32_t address = 0; address < FlashPart::SIZE; address++)
    if (part.peek(address) != shadow[address]) {
      if (!differences) first = address;
      differences++;
    }
  if (corrupt("memory.content")) differences++;
  checks.expect("memory.content", differences == 0,
                format("%d bytes of the part differ from the commands' effect, the first at %06x", differences, first));
}

// tests

void power_up(Bench& bench) {
  bench.reset(20);
  bench.run_until([&] { return !bench.init_pending; }, 50000, "the start-up write disable");
  bench.wait_idle();
}

void erase_program_check(Bench& bench) {
  bench.send(ERASE, 0x012345);
  bench.wait_idle();
  bench.send(ERASE, 0x7F0000);
  bench.wait_idle();
  for (uint32_t address : {0x010000u, 0x010180u, 0x01FFFFu, 0x7FFF00u, 0x7F00FFu}) {
    bench.send(PROGRAM, address);
    bench.wait_idle();
  }
  // a second program over the same page clears only more bits
  bench.send(PROGRAM, 0x010100);
  bench.wait_idle();

  bench.send_check(0x010000, 512, true);
  bench.wait_idle();
  bench.send_check(0x010000, 512, false);
  bench.wait_idle();
  bench.send(CHECK, 0x010000, 0, 0);
  bench.wait_idle();
  bench.send_check(0x0100FD, 7, true);
  bench.wait_idle();
  bench.send_check(0x00FF80, 256, true);
  bench.wait_idle();
  bench.send_check(0x800000, 64, true);
  bench.wait_idle();
  bench.send_check(0xFFFFF0, 16, true);
  bench.wait_idle();
  bench.send_check(0x010000, FlashPart::SECTOR, true);
  bench.wait_idle(3000000);
  bench.end_of_test();
}

void protected_range(Bench& bench) {
  for (uint32_t address : {0x800000u, 0x8ABCDEu, 0xFF0000u, 0xFFFFFFu, 0x01000000u, 0xFFFFFFFFu, 0x80000000u}) {
    bench.send(ERASE, address);
    bench.wait_idle();
    bench.send(PROGRAM, address);
    bench.wait_idle();
  }
  // the last sector and page below the golden image are open
  bench.send(ERASE, 0x7FFFFF);
  bench.wait_idle();
  bench.send(PROGRAM, 0x7FFFFF);
  bench.wait_idle();
  bench.send_check(0x7FFF00, 512, true);
  bench.wait_idle();
  bench.end_of_test();
}

void busy_refusal(Bench& bench) {
  bench.part.erase_cycles = 30000;
  bench.send(ERASE, 0x020000);
  bench.run_until([&] { return !bench.outstanding.empty(); }, 100, "the erase to be taken");
  bench.send_check(0x020000, 64, true);
  bench.send(PROGRAM, 0x020100);
  bench.send(ERASE, 0x030000);
  bench.send(REBOOT, REBOOT_KEY);
  bench.send(CHECK, 0x000000, 16, 0);
  bench.wait_idle();
  bench.part.erase_cycles = 6000;

  // a program that runs, with commands behind it while its page streams in
  bench.send(PROGRAM, 0x020200);
  bench.send(ERASE, 0x020000);
  bench.send(PROGRAM, 0x020300);
  bench.wait_idle();

  // a command in the first cycle after a reply
  bench.send_check(0x020000, 256, true);
  bench.run_until([&] { return bench.last_reply != 0 && bench.outstanding.empty() && bench.to_send.empty(); },
                  200000, "the check reply");
  bench.send(PROGRAM, 0x020400);
  bench.wait_idle();
  bench.send_check(0x020000, 1280, true);
  bench.wait_idle();
  bench.end_of_test();
}

void reboot(Bench& bench) {
  bench.send(REBOOT, REBOOT_KEY ^ 0x00010000);
  bench.wait_idle();
  bench.run(3000);
  bench.send(REBOOT, 0);
  bench.wait_idle();
  bench.run(3000);
  bench.checks.expect("reboot.key", !bench.reconfigured, "PROGRAM_N low after a reboot with a wrong key");

  // PROGRAM_N waits for the reply to leave
  bench.hold_reply_sent = true;
  bench.send(REBOOT, REBOOT_KEY);
  bench.run_until([&] { return bench.reboot_armed; }, 10000, "the reboot reply");
  bench.run(3000);
  bench.checks.expect("reboot.delay", !bench.reconfigured, "PROGRAM_N low before the reply was sent");
  bench.hold_reply_sent = false;
  bench.run_until([&] { return bench.reconfigured; }, 3000, "PROGRAM_N after the reboot reply was sent");
  bench.run(100);
  // the part is left alone after a reboot
  bench.checks.expect("reboot.delay", bench.top->reconfigure, "PROGRAM_N released");
  bench.reset(10);
  bench.run_until([&] { return !bench.init_pending; }, 50000, "the start-up write disable");
  bench.end_of_test();
}

void poll_timeout(Bench& bench) {
  bench.part.stuck = true;
  bench.send(ERASE, 0x040000);
  bench.to_send.back().expect_status = STATUS_TIMEOUT;
  bench.wait_idle(2000000);
  bench.part.release();
  bench.part.stuck = false;
  bench.send(ERASE, 0x040000);
  bench.wait_idle();
  bench.part.stuck = true;
  bench.send(PROGRAM, 0x040100);
  bench.to_send.back().expect_status = STATUS_TIMEOUT;
  bench.wait_idle(2000000);
  bench.part.release();
  bench.send_check(0x040000, 512, true);
  bench.wait_idle();
  bench.end_of_test();
}

// A reset at a chosen point of a command, then a command in the first cycle
// after the release.
void reset_mid_command(Bench& bench) {
  struct Point {
    const char* name;
    int kind;
    std::function<bool(Bench&)> reached;
  };
  std::vector<Point> points = {
      {"write enable of an erase", ERASE, [](Bench& b) { return !b.part.opcodes.empty() && b.part.opcodes.back() == 0x06 && !b.top->flash_cs_n; }},
      {"erase address bytes", ERASE, [](Bench& b) { return !b.part.opcodes.empty() && b.part.opcodes.back() == 0xD8 && !b.top->flash_cs_n; }},
      {"erase in progress", ERASE, [](Bench& b) { return b.part.busy(b.cycle) && b.part.status_reads > 0; }},
      {"page beats", PROGRAM, [](Bench& b) { return !b.page_beats.empty() && b.page_beats.size() < 40; }},
      {"page data on the wire", PROGRAM, [](Bench& b) { return !b.part.opcodes.empty() && b.part.opcodes.back() == 0x02 && b.part.clock_rises % 8 == 3 && !b.top->flash_cs_n; }},
      {"program in progress", PROGRAM, [](Bench& b) { return b.part.busy(b.cycle); }},
      {"check read", CHECK, [](Bench& b) { return !b.part.opcodes.empty() && b.part.opcodes.back() == 0x03 && !b.top->flash_cs_n; }},
      {"reply waiting", CHECK, [](Bench& b) { return b.top->reply_valid; }},
      {"reboot delay", REBOOT, [](Bench& b) { return b.reboot_sent != 0 && b.cycle > b.reboot_sent + 500; }},
  };
  uint32_t sector = 0x050000;
  for (const Point& point : points) {
    // each point gets a fresh sector so the shadow stays simple
    bench.send(ERASE, sector);
    bench.wait_idle();
    uint64_t start = bench.cycle;
    if (point.kind == REBOOT) bench.send(REBOOT, REBOOT_KEY);
    else if (point.kind == CHECK) bench.send_check(sector, 2048, true);
    else if (point.kind == PROGRAM) bench.send(PROGRAM, sector + 0x100);
    else bench.send(ERASE, sector);
    if (point.kind == CHECK && std::string(point.name) == "reply waiting") bench.reply_ready_percent = 0;
    // move past the opcode that marks the point, into its bytes
    bool reached = bench.run_until([&] { return point.reached(bench); }, 400000, std::string("reset point: ") + point.name);
    bench.run(static_cast<uint64_t>(bench.random.below(point.kind == CHECK ? 40 : 12)));
    if (!reached) continue;
    if (bench.options.verbose) std::printf("  reset at %s, %llu cycles in\n", point.name,
                                           static_cast<unsigned long long>(bench.cycle - start));
    bool part_busy = bench.part.busy(bench.cycle);
    bench.reset(1 + bench.random.below(6));

    // the first cycle after the release
    bench.reply_ready_percent = 70;
    bench.send(PROGRAM, sector + 0x200);
    int first = bench.to_send.back().id;
    bench.run_until([&] { return bench.answered.count(first) != 0; }, 400000, "the command after the reset");
    bench.checks.expect("reset.first_command", bench.answered.count(first) != 0 && !bench.corrupt("reset.first_command"),
                        format("%s after the reset at %s not answered", "program", point.name));
    bench.wait_idle();
    bench.checks.expect("bench.progress", !bench.init_pending, "start-up not finished");
    if (bench.options.verbose && part_busy) std::printf("  the part was busy at the reset\n");
    // a check over the sector shows whether the cut command and the new one left it consistent
    bench.send_check(sector, 1024, true);
    bench.wait_idle();
    sector += FlashPart::SECTOR;
  }
  bench.end_of_test();
  std::printf("  commands in the first cycle after a reset: %d carried out, %d refused while starting up\n",
              bench.first_after_reset_taken, bench.first_after_reset_refused);
}

void random_traffic(Bench& bench) {
  const uint32_t sectors[] = {0x060000, 0x070000, 0x7E0000};
  for (uint32_t sector : sectors) {
    bench.send(ERASE, sector);
    bench.wait_idle();
  }
  for (int step = 0; step < 80; step++) {
    bench.reply_ready_percent = 20 + bench.random.below(81);
    bench.page_gap_percent = bench.random.below(60);
    uint32_t sector = sectors[bench.random.below(3)];
    int choice = bench.random.below(100);
    if (choice < 10) bench.send(ERASE, sector | static_cast<uint32_t>(bench.random.below(0x10000)));
    else if (choice < 45) bench.send(PROGRAM, sector | static_cast<uint32_t>(bench.random.below(0x10000)));
    else if (choice < 85) {
      uint32_t start = sector | static_cast<uint32_t>(bench.random.below(0x10000));
      uint32_t length = static_cast<uint32_t>(bench.random.below(600));
      bench.send_check(start, length, bench.random.chance(60));
    } else if (choice < 92) bench.send(ERASE, 0x800000 + static_cast<uint32_t>(bench.random.below(0x800000)));
    else bench.send(PROGRAM, 0x800000 + static_cast<uint32_t>(bench.random.below(0x800000)));
    // often the next command goes while this one runs
    if (bench.random.chance(60)) bench.wait_idle();
    else bench.run(static_cast<uint64_t>(bench.random.below(3000)));
  }
  bench.wait_idle();
  bench.reply_ready_percent = 70;
  bench.page_gap_percent = 20;
  bench.end_of_test();
  std::printf("  refused while busy %d, refused in the protected range %d\n", bench.refused_busy, bench.refused_range);
}

struct Test {
  const char* name;
  void (*run)(Bench&);
};

const Test TESTS[] = {
    {"erase_program_check", erase_program_check},
    {"protected_range", protected_range},
    {"busy_refusal", busy_refusal},
    {"poll_timeout", poll_timeout},
    {"reset_mid_command", reset_mid_command},
    {"random_traffic", random_traffic},
    {"reboot", reboot},
};

}  // namespace

int main(int argc, char** argv) {
  Options options;
  for (int k = 1; k < argc; k++) {
    std::string argument = argv[k];
    auto value = [&](const char* key) -> const char* {
      size_t length = std::strlen(key);
      return argument.compare(0, length, key) == 0 ? argument.c_str() + length : nullptr;
    };
    if (const char* text = value("--seed=")) options.seed = std::strtoull(text, nullptr, 0);
    else if (const char* text = value("--only=")) options.only = text;
    else if (const char* text = value("--corrupt=")) {
      std::string list = text;
      size_t start = 0;
      while (start <= list.size()) {
        size_t end = list.find(',', start);
        if (end == std::string::npos) end = list.size();
        if (end > start) options.corrupt.insert(list.substr(start, end - start));
        start = end + 1;
      }
    } else if (argument == "--verbose") options.verbose = true;
    else if (argument == "--list") options.list = true;
    else if (argument.compare(0, 1, "+") == 0) continue;
    else {
      std::fprintf(stderr, "unknown argument %s\n", argument.c_str());
      return 2;
    }
  }
  if (options.list) {
    for (const Test& test : TESTS) std::printf("%s\n", test.name);
    return 0;
  }

  // flops the reset does not reach start at random values
  Verilated::randReset(2);
  Verilated::randSeed(static_cast<int>(options.seed));

  auto clock_start = std::chrono::steady_clock::now();
  Bench bench(options);
  std::printf("flash bench, seed %llu%s%s\n", static_cast<unsigned long long>(options.seed),
              options.only.empty() ? "" : ", only ", options.only.c_str());
  int passed = 0, failed = 0;
  power_up(bench);
  bool powered = bench.checks.failures() == 0;
  std::printf("%s power_up (%llu clk_sys cycles)\n", powered ? "PASS" : "FAIL",
              static_cast<unsigned long long>(bench.cycle));
  (powered ? passed : failed)++;

  bool ran_any = false;
  for (const Test& test : TESTS) {
    if (!options.only.empty() && std::string(test.name).find(options.only) == std::string::npos) continue;
    ran_any = true;
    uint64_t failures = bench.checks.failures();
    uint64_t start = bench.cycle;
    auto wall = std::chrono::steady_clock::now();
    test.run(bench);
    bool ok = bench.checks.failures() == failures;
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall).count();
    std::printf("%s %s (%llu clk_sys cycles, %.1f s)\n", ok ? "PASS" : "FAIL", test.name,
                static_cast<unsigned long long>(bench.cycle - start), seconds);
    std::fflush(stdout);
    (ok ? passed : failed)++;
  }
  if (!ran_any) {
    std::printf("FAIL no test matches --only=%s\n", options.only.c_str());
    failed++;
  }

  bench.checks.report();
  double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - clock_start).count();
  std::printf("\n%llu clk_sys cycles, %d part operations, %.1f s\n", static_cast<unsigned long long>(bench.cycle),
              static_cast<int>(bench.part.operations.size()), seconds);
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}

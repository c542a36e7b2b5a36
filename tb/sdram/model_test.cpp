// Directed tests of the SDRAM model: each check fires on its bad sequence and stays quiet on the good one
#include <cstdio>
#include <functional>
#include <set>
#include <string>
#include <vector>

#include "sdram_model.h"

namespace {

const uint16_t MODE_BL1 = 0x0030;
const uint16_t MODE_BL8 = 0x0033;
const uint16_t MODE_BL8_INTERLEAVED = 0x003B;
const uint16_t MODE_PAGE = 0x0037;

struct Driver {
  SdramModel model;
  std::vector<uint32_t> seen;   // dq_in of every clock

  explicit Driver(const SdramConfig& config) : model(config) {}

  uint32_t clock(SdramPins pins) {
    uint32_t value = model.step(pins);
    seen.push_back(value);
    return value;
  }
  static SdramPins idle() {
    SdramPins pins;
    pins.cke = true;
    pins.cs_n = false;
    pins.dqm = 0;
    return pins;
  }
  static SdramPins command(int ras_n, int cas_n, int we_n) {
    SdramPins pins = idle();
    pins.ras_n = ras_n;
    pins.cas_n = cas_n;
    pins.we_n = we_n;
    return pins;
  }
  void nop(int clocks = 1, uint8_t dqm = 0) {
    for (int i = 0; i < clocks; i++) {
      SdramPins pins = idle();
      pins.dqm = dqm;
      clock(pins);
    }
  }
  void activate(int bank, int row) {
    SdramPins pins = command(0, 1, 1);
    pins.ba = bank;
    pins.a = row;
    clock(pins);
  }
  void read(int bank, int column, bool auto_precharge = false, uint8_t dqm = 0) {
    SdramPins pins = command(1, 0, 1);
    pins.ba = bank;
    pins.a = column | (auto_precharge ? 0x400 : 0);
    pins.dqm = dqm;
    clock(pins);
  }
  void write(int bank, int column, uint32_t data, uint8_t dqm = 0, bool auto_precharge = false) {
    SdramPins pins = command(1, 0, 0);
    pins.ba = bank;
    pins.a = column | (auto_precharge ? 0x400 : 0);
    pins.dq_out = data;
    pins.dq_oe = true;
    pins.dqm = dqm;
    clock(pins);
  }
  void data(uint32_t value, uint8_t dqm = 0) {
    SdramPins pins = idle();
    pins.dq_out = value;
    pins.dq_oe = true;
    pins.dqm = dqm;
    clock(pins);
  }
  void precharge(int bank) {
    SdramPins pins = command(0, 1, 0);
    pins.ba = bank;
    clock(pins);
  }
  void precharge_all() {
    SdramPins pins = command(0, 1, 0);
    pins.a = 0x400;
    clock(pins);
  }
  void refresh() { clock(command(0, 0, 1)); }
  void terminate() { clock(command(1, 1, 0)); }
  void mode_load(uint16_t value, int bank = 0) {
    SdramPins pins = command(0, 0, 0);
    pins.a = value;
    pins.ba = bank;
    clock(pins);
  }

  // Power-up wait and the usual initialisation sequence
  void initialise(uint16_t value) {
    SdramPins pins;
    pins.cke = false;
    for (int i = 0; i < model.power_up; i++) clock(pins);
    precharge_all();
    nop(model.trp - 1);
    for (int i = 0; i < 2; i++) {
      refresh();
      nop(model.trfc - 1);
    }
    mode_load(value);
    nop(model.tmrd - 1);
  }
};

SdramConfig config_for(uint16_t mode) {
  SdramConfig config;
  config.expected_mode = mode;
  return config;
}

struct Case {
  std::string name;
  std::set<std::string> expected;   // error kinds the case must raise, no others
  std::function<bool(Driver&)> run; // extra functional checks, true when they hold
  uint16_t mode = MODE_BL1;
  std::function<void(SdramConfig&)> adjust = nullptr;
};

std::vector<Case> cases() {
  std::vector<Case> list;

  // clean sequences

  list.push_back({"write then read, CL 3", {}, [](Driver& d) {
    d.initialise(MODE_BL1);
    d.activate(1, 77);
    d.nop(d.model.trcd - 1);
    d.write(1, 5, 0x11223344);
    d.read(1, 5);
    size_t issued = d.seen.size() - 1;
    d.nop(6, 0);
    bool ok = d.seen[issued + 3] == 0x11223344 && d.seen[issued + 2] != 0x11223344 &&
              d.seen[issued + 4] != 0x11223344;
    return ok && d.model.peek(1, 77, 5) == 0x11223344 && d.model.rows_allocated() == 1;
  }});

  list.push_back({"read path delay of one clock", {}, [](Driver& d) {
    d.initialise(MODE_BL1);
    d.activate(0, 3);
    d.nop(d.model.trcd - 1);
    d.write(0, 9, 0xCAFEF00D);
    d.read(0, 9);
    size_t issued = d.seen.size() - 1;
    d.nop(6, 0);
    return d.seen[issued + 4] == 0xCAFEF00D && d.seen[issued + 3] != 0xCAFEF00D;
  }, MODE_BL1, [](SdramConfig& c) { c.read_delay = 1; }});

  list.push_back({"write DQM masks bytes", {}, [](Driver& d) {
    d.initialise(MODE_BL1);
    d.activate(2, 8191);
    d.nop(d.model.trcd - 1);
    d.write(2, 511, 0xAABBCCDD);
    d.write(2, 511, 0x11223344, 0x5);   // lanes 0 and 2 masked
    return d.model.peek(2, 8191, 511) == 0x11BB33DD;
  }});

  list.push_back({"read DQM masks output two clocks later", {}, [](Driver& d) {
    d.initialise(MODE_BL1);
    d.activate(3, 1);
    d.nop(d.model.trcd - 1);
    d.write(3, 0, 0x01020304);
    d.read(3, 0);
    size_t issued = d.seen.size() - 1;
    d.nop(1, 0x2);   // masks lane 1 of the beat at issued + 3
    d.nop(5, 0x0);
    uint32_t word = d.seen[issued + 3];
    return (word & 0xFFFF00FF) == 0x01020004 && ((word >> 8) & 0xFF) != 0x03;
  }});

  list.push_back({"burst of 8, sequential wrap", {}, [](Driver& d) {
    d.initialise(MODE_BL8);
    d.activate(0, 10);
    d.nop(d.model.trcd - 1);
    d.write(0, 8, 100);
    for (int i = 1; i < 8; i++) d.data(100 + i);
    d.read(0, 13);
    size_t issued = d.seen.size() - 1;
    d.nop(12);
    static const int order[8] = {13, 14, 15, 8, 9, 10, 11, 12};
    for (int i = 0; i < 8; i++)
      if (d.seen[issued + 3 + i] != static_cast<uint32_t>(100 + order[i] - 8)) return false;
    return true;
  }, MODE_BL8});

  list.push_back({"burst of 8, interleaved order", {}, [](Driver& d) {
    d.initialise(MODE_BL8_INTERLEAVED);
    d.activate(0, 10);
    d.nop(d.model.trcd - 1);
    d.write(0, 0, 200);
    for (int i = 1; i < 8; i++) d.data(200 + i);
    d.read(0, 5);
    size_t issued = d.seen.size() - 1;
    d.nop(12);
    for (int i = 0; i < 8; i++)
      if (d.seen[issued + 3 + i] != static_cast<uint32_t>(200 + (5 ^ i))) return false;
    return true;
  }, MODE_BL8_INTERLEAVED});

  list.push_back({"full page burst cut by TERMINATE", {}, [](Driver& d) {
    d.initialise(MODE_PAGE);
    d.activate(1, 4);
    d.nop(d.model.trcd - 1);
    d.write(1, 510, 1);
    d.data(2);
    d.data(3);   // wraps to column 0
    d.terminate();
    d.nop(2);
    return d.model.peek(1, 4, 510) == 1 && d.model.peek(1, 4, 511) == 2 && d.model.peek(1, 4, 0) == 3 &&
           !d.model.is_written(1, 4, 1);
  }, MODE_PAGE});

  list.push_back({"read cut by read, write cut by read", {}, [](Driver& d) {
    d.initialise(MODE_BL8);
    d.activate(2, 6);
    d.nop(d.model.trcd - 1);
    d.write(2, 0, 50);
    d.data(51);
    d.read(2, 0);      // write beats 2..7 are dropped
    d.read(2, 1);
    size_t second = d.seen.size() - 1;
    d.nop(12);
    return !d.model.is_written(2, 6, 2) && d.seen[second + 2] == 50 && d.seen[second + 3] == 51;
  }, MODE_BL8});

  list.push_back({"auto precharge, then activate after tRP", {}, [](Driver& d) {
    d.initialise(MODE_BL1);
    d.activate(0, 1);
    d.nop(d.model.trcd - 1);
    d.write(0, 0, 7, 0, true);
    d.nop(d.model.tras);   // covers tRAS, tWR and tRP
    d.activate(0, 2);
    return true;
  }});

  list.push_back({"refresh at 7.8 us for 200 us", {}, [](Driver& d) {
    d.initialise(MODE_BL1);
    for (int i = 0; i < 26; i++) {
      d.nop(d.model.trefi - 1);
      d.refresh();
    }
    d.model.finish();
    return d.model.statistics().max_refresh_interval == static_cast<uint64_t>(d.model.trefi);
  }});

  list.push_back({"controller reset and second initialisation", {}, [](Driver& d) {
    d.initialise(MODE_BL1);
    d.activate(0, 1);
    d.model.expect_reinit();
    d.nop(d.model.tras);
    d.initialise(MODE_BL1);
    d.activate(1, 1);
    return d.model.statistics().initialisations == 2;
  }});

  // each check on its bad sequence

  list.push_back({"command during power-up wait", {"power_up"}, [](Driver& d) {
    d.nop(100);
    d.precharge_all();
    return true;
  }});

  list.push_back({"activate before initialisation", {"init"}, [](Driver& d) {
    SdramPins pins;
    for (int i = 0; i < d.model.power_up; i++) d.clock(pins);
    d.precharge_all();
    d.nop(d.model.trp);
    d.activate(0, 0);
    return true;
  }});

  list.push_back({"refresh before precharge all", {"init_order"}, [](Driver& d) {
    SdramPins pins;
    for (int i = 0; i < d.model.power_up; i++) d.clock(pins);
    d.refresh();
    return true;
  }});

  list.push_back({"reset without a second initialisation", {"power_up", "init", "act_open_bank"}, [](Driver& d) {
    d.initialise(MODE_BL1);
    d.activate(0, 1);
    d.model.expect_reinit();
    d.nop(d.model.trc);
    d.activate(0, 1);
    return true;
  }});

  list.push_back({"reset without the wait, wait not required", {}, [](Driver& d) {
    d.initialise(MODE_BL1);
    d.model.expect_reinit();
    d.precharge_all();
    d.nop(d.model.trp - 1);
    d.refresh();
    d.nop(d.model.trfc - 1);
    d.refresh();
    d.nop(d.model.trfc - 1);
    d.mode_load(MODE_BL1);
    d.nop(d.model.tmrd - 1);
    d.activate(0, 0);
    return true;
  }, MODE_BL1, [](SdramConfig& c) { c.reinit_requires_wait = false; }});

  list.push_back({"activate to an open bank", {"act_open_bank"}, [](Driver& d) {
    d.initialise(MODE_BL1);
    d.activate(1, 1);
    d.nop(d.model.trc);
    d.activate(1, 2);
    return true;
  }});

  list.push_back({"read from an idle bank", {"closed_bank"}, [](Driver& d) {
    d.initialise(MODE_BL1);
    d.read(2, 0);
    d.nop(4);
    return true;
  }});

  list.push_back({"write to a bank closing by auto precharge", {"closed_bank"}, [](Driver& d) {
    d.initialise(MODE_BL1);
    d.activate(0, 1);
    d.nop(d.model.trcd - 1);
    d.read(0, 0, true);
    d.write(0, 1, 5);
    d.nop(4);
    return true;
  }});

  list.push_back({"tRCD", {"trcd"}, [](Driver& d) {
    d.initialise(MODE_BL1);
    d.activate(0, 1);
    d.nop(d.model.trcd - 2);
    d.read(0, 0);
    d.nop(4);
    return true;
  }});

  list.push_back({"tRP", {"trp"}, [](Driver& d) {
    d.initialise(MODE_BL1);
    d.activate(0, 1);
    d.nop(d.model.trc);
    d.precharge(0);
    d.nop(d.model.trp - 2);
    d.activate(0, 2);
    return true;
  }});

  list.push_back({"tRAS", {"tras"}, [](Driver& d) {
    d.initialise(MODE_BL1);
    d.activate(0, 1);
    d.nop(d.model.tras - 2);
    d.precharge(0);
    return true;
  }});

  list.push_back({"tRC", {"trc"}, [](Driver& d) {
    d.initialise(MODE_BL1);
    d.activate(0, 1);
    d.nop(d.model.tras - 1);
    d.precharge(0);
    d.nop(d.model.trp - 1);
    d.activate(0, 2);   // tRP and tRAS are met, tRC of 10 clocks is not
    return true;
  }, MODE_BL1, [](SdramConfig& c) { c.timing.trc_ns = 80.0; }});

  list.push_back({"tWR", {"twr"}, [](Driver& d) {
    d.initialise(MODE_BL1);
    d.activate(0, 1);
    d.nop(d.model.tras);
    d.write(0, 0, 1);
    d.precharge(0);
    return true;
  }});

  list.push_back({"tRFC", {"trfc"}, [](Driver& d) {
    d.initialise(MODE_BL1);
    d.refresh();
    d.nop(d.model.trfc - 2);
    d.activate(0, 0);
    return true;
  }});

  list.push_back({"tMRD", {"tmrd"}, [](Driver& d) {
    SdramPins pins;
    for (int i = 0; i < d.model.power_up; i++) d.clock(pins);
    d.precharge_all();
    d.nop(d.model.trp - 1);
    d.refresh();
    d.nop(d.model.trfc - 1);
    d.refresh();
    d.nop(d.model.trfc - 1);
    d.mode_load(MODE_BL1);
    d.activate(0, 0);
    return true;
  }});

  list.push_back({"tRRD", {"trrd"}, [](Driver& d) {
    d.initialise(MODE_BL1);
    d.activate(0, 0);
    d.activate(1, 0);
    return true;
  }});

  list.push_back({"refresh interval above 7.8 us", {"refresh_rate"}, [](Driver& d) {
    d.initialise(MODE_BL1);
    for (int i = 0; i < 26; i++) {
      d.nop(d.model.trefi + d.model.trefi / 10);
      d.refresh();
    }
    return true;
  }});

  list.push_back({"row not refreshed within the window", {"refresh_window"}, [](Driver& d) {
    d.initialise(MODE_BL1);
    for (int i = 0; i < SdramModel::ROWS + 1; i++) {
      d.refresh();
      d.nop(d.model.trfc - 1);
    }
    return true;
  }, MODE_BL1, [](SdramConfig& c) {
    c.timing.refresh_window_ns = 8192 * 9 * 8.0 * 0.9;
    c.refresh_postpone_limit = 1000000;
  }});

  list.push_back({"rows stale at the end of the run", {"refresh_window"}, [](Driver& d) {
    d.initialise(MODE_BL1);
    d.nop(2000);
    d.model.finish();
    return true;
  }, MODE_BL1, [](SdramConfig& c) {
    c.timing.refresh_window_ns = 8000.0;
    c.refresh_postpone_limit = 1000000;
  }});

  list.push_back({"refresh with a bank open", {"refresh_open_bank"}, [](Driver& d) {
    d.initialise(MODE_BL1);
    d.activate(3, 3);
    d.nop(d.model.trc);
    d.refresh();
    return true;
  }});

  list.push_back({"FPGA drives DQ during read data", {"contention"}, [](Driver& d) {
    d.initialise(MODE_BL1);
    d.activate(0, 1);
    d.nop(d.model.trcd - 1);
    d.read(0, 0);
    d.nop(2);
    d.data(0);
    return true;
  }});

  list.push_back({"FPGA drives DQ in the turnaround clock", {"contention"}, [](Driver& d) {
    d.initialise(MODE_BL1);
    d.activate(0, 1);
    d.nop(d.model.trcd - 1);
    d.read(0, 0);
    d.nop(3);
    d.write(0, 1, 0);
    return true;
  }});

  list.push_back({"write after masked read data", {}, [](Driver& d) {
    d.initialise(MODE_BL1);
    d.activate(0, 1);
    d.nop(d.model.trcd - 1);
    d.read(0, 0);
    d.nop(1, 0xF);    // masks the read beat, so the bus is free
    d.nop(1, 0x0);
    d.write(0, 1, 0);
    return true;
  }});

  list.push_back({"mode register other than claimed", {"mode_register"}, [](Driver& d) {
    d.initialise(0x0020);
    return true;
  }});

  list.push_back({"load mode with a bank active", {"mode_bank_active"}, [](Driver& d) {
    d.initialise(MODE_BL1);
    d.activate(0, 1);
    d.nop(d.model.trc);
    d.mode_load(MODE_BL1);
    return true;
  }});

  list.push_back({"CKE dropped after initialisation", {"cke"}, [](Driver& d) {
    d.initialise(MODE_BL1);
    SdramPins pins;
    pins.cke = false;
    d.clock(pins);
    return true;
  }});

  list.push_back({"write data not driven", {"write_undriven"}, [](Driver& d) {
    d.initialise(MODE_BL8);
    d.activate(0, 1);
    d.nop(d.model.trcd - 1);
    d.write(0, 0, 1);
    d.nop(1);
    return true;
  }, MODE_BL8});

  list.push_back({"auto precharge with full page", {"illegal"}, [](Driver& d) {
    d.initialise(MODE_PAGE);
    d.activate(0, 1);
    d.nop(d.model.trcd - 1);
    d.read(0, 0, true);
    d.terminate();
    d.nop(4);
    return true;
  }, MODE_PAGE});

  return list;
}

}  // namespace

int main(int argc, char** argv) {
  // With --expect-none every case must raise nothing, so each bad sequence has to fail.
  bool expect_none = argc > 1 && std::string(argv[1]) == "--expect-none";
  int passed = 0, failed = 0;
  for (Case test : cases()) {
    if (expect_none) test.expected.clear();
    SdramConfig config = config_for(test.mode);
    if (test.adjust) test.adjust(config);
    Driver driver(config);
    bool functional = test.run(driver);
    std::set<std::string> raised;
    for (const auto& entry : driver.model.error_counts()) raised.insert(entry.first);
    bool ok = functional && raised == test.expected;
    if (ok) {
      passed++;
      std::printf("PASS model: %s\n", test.name.c_str());
    } else {
      failed++;
      std::printf("FAIL model: %s%s\n", test.name.c_str(), functional ? "" : " (data or timing wrong)");
      std::string wanted, got;
      for (const auto& kind : test.expected) wanted += " " + kind;
      for (const auto& kind : raised) got += " " + kind;
      std::printf("  expected errors:%s\n  raised errors:%s\n", wanted.c_str(), got.c_str());
      for (const auto& error : driver.model.errors())
        std::printf("  cycle %llu %s: %s\n", static_cast<unsigned long long>(error.cycle), error.kind.c_str(),
                    error.text.c_str());
    }
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}

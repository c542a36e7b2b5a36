// Self-checking testbench of sdram_ctrl against the SDRAM part model
#include <verilated.h>

#include "Vtb_sdram_top.h"
#include "sdram_model.h"

#include <algorithm>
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
#include <unordered_map>
#include <vector>

namespace {

// Full page, sequential, CAS latency 3, as the controller programs it
SdramConfig claimed_part() {
  SdramConfig config;
  config.expected_mode = 0x0037;
  return config;
}

struct Options {
  uint64_t seed = 1;
  int random_requests = 6000;
  std::string only;
  std::string corrupt;
  SdramConfig model = claimed_part();
  bool quiet = false;
  double efficiency_target = 0.70;
};

uint64_t mix(uint64_t x) {
  x ^= x >> 31;
  x *= 0x7FB5D329728EA185ull;
  x ^= x >> 27;
  x *= 0x81DADEF4BC2DD44Dull;
  x ^= x >> 33;
  return x;
}

class Random {
public:
  explicit Random(uint64_t seed) : state(mix(seed + 0x1234567)) {}
  uint64_t next() {
    state += 0x9E3779B97F4A7C15ull;
    return mix(state);
  }
  int below(int limit) { return static_cast<int>(next() % static_cast<uint64_t>(limit)); }
  bool chance(int percent) { return below(100) < percent; }

private:
  uint64_t state;
};

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* pattern, ...) {
  char text[512];
  va_list arguments;
  va_start(arguments, pattern);
  vsnprintf(text, sizeof text, pattern, arguments);
  va_end(arguments);
  return text;
}

uint32_t address_key(int bank, int row, int column) {
  return (static_cast<uint32_t>(bank) << 22) | (static_cast<uint32_t>(row) << 9) | static_cast<uint32_t>(column);
}

struct Request {
  bool write = false;
  int bank = 0;
  int row = 0;
  int column = 0;
  int length = 1;
  int tag = 0;
  int gap = 0;    // idle clocks before it is presented
  std::vector<uint32_t> data;
  std::vector<uint8_t> enable;
  uint64_t id = 0;
};

struct WriteWord {
  uint64_t request;
  uint32_t data;
  uint8_t enable;
};

struct ReadBeat {
  uint64_t request;
  int tag;
  bool last;
  bool known;
  uint32_t value;
  int bank, row, column;
};

struct WriteAck {
  uint64_t request;
  int tag;
  int length;
  uint32_t key;
};

struct ExpectedAccess {
  uint64_t request;
  bool write;
  int bank, row, column;
  uint32_t data;
  uint8_t enable;
};

struct Outstanding {
  uint64_t accepted;
  bool write;
  int length;
  uint64_t completed = 0;
  bool timed_out = false;
};

struct Coverage {
  std::set<int> read_lengths, write_lengths, banks, tags;
  std::set<int> enables;
  uint64_t refresh_collisions = 0;
  uint64_t row_end_bursts = 0;
  uint64_t same_address_pairs = 0;
  uint64_t read_after_ack = 0;
  uint64_t requests_in_reset = 0;
  uint64_t resets = 0;
  uint64_t idle_clocks_max = 0;
};

class Bench {
public:
  Bench(const Options& options_in, VerilatedContext* context)
      : options(options_in), top(new Vtb_sdram_top(context)), model(options_in.model), random(options_in.seed) {}

  ~Bench() { top->final(); }

  // checks

  void error(const std::string& kind, const std::string& text) {
    errors++;
    kinds[kind]++;
    if (kinds[kind] <= 5 && !options.quiet)
      std::printf("  ERROR %s at clock %llu: %s\n", kind.c_str(), static_cast<unsigned long long>(cycle), text.c_str());
  }
  uint64_t error_total() const { return errors + model.error_total(); }

  void print_model_errors(size_t from) {
    const auto& list = model.errors();
    for (size_t i = from; i < list.size() && i < from + 8; i++)
      std::printf("  MODEL %s at clock %llu: %s\n", list[i].kind.c_str(),
                  static_cast<unsigned long long>(list[i].cycle), list[i].text.c_str());
  }

  // stimulus

  uint32_t data_for(uint64_t id, int index) {
    return static_cast<uint32_t>(mix((id << 8) ^ static_cast<uint64_t>(index) ^ (options.seed << 40)));
  }

  Request make(bool write, int bank, int row, int column, int length, uint8_t enable = 0xF) {
    Request request;
    request.write = write;
    request.bank = bank;
    request.row = row;
    request.column = column;
    request.length = length;
    request.tag = next_tag;
    next_tag = (next_tag + 1) & 15;
    request.id = ++last_id;
    if (write) {
      for (int i = 0; i < length; i++) {
        request.data.push_back(data_for(request.id, i));
        request.enable.push_back(enable);
      }
    }
    return request;
  }

  void submit(const Request& request) { waiting.push_back(request); }

  // one clock of clk_sys and of the part
  void tick() {
    top->clk = 1;
    top->eval();

    SdramPins pins;
    pins.a = top->sdram_a;
    pins.ba = top->sdram_ba;
    pins.cs_n = top->sdram_cs_n;
    pins.ras_n = top->sdram_ras_n;
    pins.cas_n = top->sdram_cas_n;
    pins.we_n = top->sdram_we_n;
    pins.cke = top->sdram_cke;
    pins.dqm = top->sdram_dqm;
    pins.dq_out = top->sdram_dq_out;
    pins.dq_oe = top->sdram_dq_oe;
    uint64_t refreshes = model.statistics().refreshes;
    top->sdram_dq_in = model.step(pins);
    if (model.statistics().refreshes != refreshes && (presenting || !outstanding.empty()))
      coverage.refresh_collisions++;
    match_accesses();

    drive();
    top->clk = 0;
    top->eval();
    sample();

    if ((cycle & 255) == 0) check_progress();
    if (!presenting && outstanding.empty()) {
      idle_run++;
      coverage.idle_clocks_max = std::max(coverage.idle_clocks_max, idle_run);
    } else {
      idle_run = 0;
    }
    cycle++;
  }

  void run(uint64_t clocks) {
    for (uint64_t i = 0; i < clocks; i++) tick();
  }

  bool run_until(const std::function<bool()>& condition, uint64_t limit) {
    for (uint64_t i = 0; i < limit; i++) {
      if (condition()) return true;
      tick();
    }
    error("bench", "condition for the next step never came");
    return false;
  }

  // Keeps at most `depth` requests waiting to be presented
  void throttle(size_t depth) {
    uint64_t start = cycle;
    while (waiting.size() > depth) {
      if (cycle - start > 100000) {
        error("request_stalled", "no request taken for 100000 clocks");
        waiting.clear();
        return;
      }
      tick();
    }
  }

  bool busy() const { return presenting || !waiting.empty() || !outstanding.empty() || !expected_accesses.empty(); }

  // Runs until every submitted request has completed
  bool drain(uint64_t limit = 200000) {
    uint64_t start = cycle;
    while (busy()) {
      if (cycle - start > limit) {
        error("drain_timeout", format("%zu requests still outstanding after %llu clocks", outstanding.size(),
                                      static_cast<unsigned long long>(limit)));
        return false;
      }
      tick();
    }
    return true;
  }

  void start(int reset_clocks) {
    top->clk = 0;
    top->rst = 1;
    top->eval();
    in_reset = true;
    run(reset_clocks);
    in_reset = false;
  }

  // Controller reset in mid-traffic. The reset is synchronous, so it takes
  // effect at the end of the first clock; from then on the part keeps power
  // and the model expects the power-up procedure again.
  void reset_controller(int clocks) {
    coverage.resets++;
    in_reset = true;
    reset_clocks = 0;
    if (!presenting) {
      waiting.push_front(make(random.chance(50), random.below(4), random.below(8192), 0, 1 + random.below(8)));
      gap_left = 0;
    }
    for (int i = 0; i < clocks; i++) {
      tick();
      if (i == 0) {
        model.expect_reinit();
        forget();
      }
    }
    in_reset = false;

    forget();
    presented_since = cycle;
    if (presenting) {
      for (int i = 0; presented.write && i < presented.length; i++)
        write_words.push_back({presented.id, presented.data[i], presented.enable[i]});
    }
  }

  // Everything the controller held is lost, and so is the content of the part.
  void forget() {
    waiting.clear();
    write_words.clear();
    read_beats.clear();
    write_acks.clear();
    expected_accesses.clear();
    outstanding.clear();
    memory.clear();
    ignore_accesses = true;
  }

  Options options;
  std::unique_ptr<Vtb_sdram_top> top;
  SdramModel model;
  Random random;
  uint64_t cycle = 0;
  Coverage coverage;
  std::map<std::string, uint64_t> kinds;
  uint64_t last_accept = 0;
  uint64_t last_completion = 0;
  uint64_t last_write_done = 0;
  uint32_t last_write_key = 0;
  bool presenting = false;
  bool seen_wr_accept = false;
  bool seen_rd_valid = false;
  size_t write_words_pending() const { return write_words.size(); }
  Request presented;
  std::deque<Request> waiting;

private:
  void drive() {
    top->rst = in_reset;

    if (!presenting && !waiting.empty()) {
      if (gap_left < 0) gap_left = waiting.front().gap;
      if (gap_left > 0) {
        gap_left--;
      } else {
        presented = waiting.front();
        waiting.pop_front();
        presenting = true;
        presented_since = cycle;
        uint32_t key = address_key(presented.bank, presented.row, presented.column);
        if (!presented.write && last_write_done && cycle == last_write_done + 1 && key == last_write_key)
          coverage.read_after_ack++;
        gap_left = -1;
        for (int i = 0; presented.write && i < presented.length; i++)
          write_words.push_back({presented.id, presented.data[i], presented.enable[i]});
      }
    }

    top->request_valid = presenting;
    top->request_write = presenting ? presented.write : random.chance(50);
    top->request_bank = presenting ? presented.bank : random.below(4);
    top->request_row = presenting ? presented.row : random.below(8192);
    top->request_column = presenting ? presented.column : random.below(512);
    top->request_last = presenting ? presented.length - 1 : random.below(64);
    top->request_tag = presenting ? presented.tag : random.below(16);

    if (!write_words.empty()) {
      top->wr_data = write_words.front().data;
      top->wr_enable = write_words.front().enable;
    } else {
      top->wr_data = static_cast<uint32_t>(random.next());
      top->wr_enable = random.below(16);
    }
  }

  void sample() {
    bool accepted = top->request_valid && top->request_ready;
    if (in_reset) {
      // Ports never accept while rst is asserted. Outputs of forgotten
      // requests may still show in the clock whose end applies the reset.
      if (presenting) coverage.requests_in_reset++;
      if (accepted) error("accepted_in_reset", "request accepted while rst is asserted");
      if (top->wr_accept) error("wr_accept_in_reset", "write word taken while rst is asserted");
      if (reset_clocks > 0 && top->rd_valid) error("rd_valid_in_reset", "read data delivered in reset");
      if (reset_clocks > 0 && top->wr_done) error("wr_done_in_reset", "write acknowledged in reset");
      reset_clocks++;
      return;
    }
    seen_wr_accept = top->wr_accept;
    seen_rd_valid = top->rd_valid;
    if (accepted) accept();
    if (top->wr_accept) word_taken();
    if (top->rd_valid) read_beat();
    if (top->wr_done) write_done();
  }

  void accept() {
    Request& request = presented;
    presenting = false;
    last_accept = cycle;
    outstanding[request.id] = Outstanding{cycle, request.write, request.length};
    coverage.banks.insert(request.bank);
    coverage.tags.insert(request.tag);
    (request.write ? coverage.write_lengths : coverage.read_lengths).insert(request.length);
    if (request.column + request.length == 512) coverage.row_end_bursts++;
    if (request.column + request.length > 512)
      error("bench", "request crosses the end of its row");

    uint32_t first = address_key(request.bank, request.row, request.column);
    if (previous_valid && first == previous_key && request.write != previous_write) coverage.same_address_pairs++;
    previous_valid = true;
    previous_key = first;
    previous_write = request.write;

    for (int i = 0; i < request.length; i++) {
      int column = request.column + i;
      uint32_t key = address_key(request.bank, request.row, column);
      ExpectedAccess access{request.id, request.write, request.bank, request.row, column, 0, 0xF};
      if (request.write) {
        uint8_t enable = request.enable[i];
        coverage.enables.insert(enable);
        access.data = request.data[i];
        access.enable = enable;
        auto found = memory.find(key);
        bool known = found != memory.end() || enable == 0xF;
        uint32_t value = found != memory.end() ? found->second : 0;
        for (int lane = 0; lane < 4; lane++) {
          uint32_t field = 0xFFu << (8 * lane);
          if ((enable >> lane) & 1) value = (value & ~field) | (request.data[i] & field);
        }
        // A partly written word of unknown old content stays unknown.
        if (known) memory[key] = value;
      } else {
        auto found = memory.find(key);
        bool known = found != memory.end();
        uint32_t value = known ? found->second : 0;
        if (options.corrupt == "data" && i == request.length - 1 && request.id % 7 == 3) value ^= 0x100;
        int tag = request.tag;
        if (options.corrupt == "tag" && request.id % 11 == 5) tag ^= 1;
        bool last = i == request.length - 1;
        if (options.corrupt == "last" && request.length > 1 && i == 0) last = true;
        read_beats.push_back({request.id, tag, last, known, value, request.bank, request.row, column});
      }
      if (options.corrupt == "row" && request.id % 13 == 6) access.row ^= 1;
      if (options.corrupt == "mask" && request.write && request.id % 13 == 6) access.enable ^= 1;
      expected_accesses.push_back(access);
    }
    if (request.write) {
      int tag = request.tag;
      if (options.corrupt == "ack" && request.id % 11 == 5) tag ^= 2;
      write_acks.push_back({request.id, tag, request.length, first});
    }
  }

  void word_taken() {
    if (write_words.empty()) {
      error("wr_accept_extra", "write word taken with no write word pending");
      return;
    }
    WriteWord word = write_words.front();
    write_words.pop_front();
    if (!outstanding.count(word.request))
      error("wr_accept_early", format("word of request %llu taken before the request was accepted",
                                      static_cast<unsigned long long>(word.request)));
    taken_words[word.request]++;
  }

  void read_beat() {
    if (read_beats.empty()) {
      error("rd_unexpected", format("read beat with tag %d and no read outstanding", top->rd_tag));
      return;
    }
    ReadBeat beat = read_beats.front();
    read_beats.pop_front();
    if (top->rd_tag != beat.tag)
      error("rd_tag", format("read of request %llu returned tag %d, expected %d",
                             static_cast<unsigned long long>(beat.request), top->rd_tag, beat.tag));
    if (static_cast<bool>(top->rd_last) != beat.last)
      error("rd_last", format("rd_last %d on a beat of request %llu, expected %d", top->rd_last,
                              static_cast<unsigned long long>(beat.request), beat.last));
    if (beat.known && top->rd_data != beat.value)
      error("rd_data", format("bank %d row %d column %d read 0x%08X, expected 0x%08X", beat.bank, beat.row,
                              beat.column, top->rd_data, beat.value));
    if (beat.known) checked_words++;
    if (beat.last) complete(beat.request);
  }

  void write_done() {
    if (write_acks.empty()) {
      error("wr_done_unexpected", format("wr_done with tag %d and no write outstanding", top->wr_done_tag));
      return;
    }
    WriteAck ack = write_acks.front();
    write_acks.pop_front();
    if (top->wr_done_tag != ack.tag)
      error("wr_done_tag", format("wr_done of request %llu carries tag %d, expected %d",
                                  static_cast<unsigned long long>(ack.request), top->wr_done_tag, ack.tag));
    if (taken_words[ack.request] != ack.length)
      error("wr_done_early", format("wr_done of request %llu after %d of %d words were taken",
                                    static_cast<unsigned long long>(ack.request), taken_words[ack.request], ack.length));
    // The acknowledge is allowed only once the last word is in the part.
    if (issued_words[ack.request] != ack.length)
      error("wr_done_early", format("wr_done of request %llu after %d of %d words reached the part",
                                    static_cast<unsigned long long>(ack.request), issued_words[ack.request],
                                    ack.length));
    last_write_done = cycle;
    last_write_key = ack.key;
    complete(ack.request);
    taken_words.erase(ack.request);
  }

  void complete(uint64_t id) {
    auto found = outstanding.find(id);
    if (found != outstanding.end()) outstanding.erase(found);
    issued_words.erase(id);
    last_completion = cycle;
  }

  // Every column access the part performs must be the next word of the
  // oldest request, in request order.
  void match_accesses() {
    std::vector<SdramAccess> accesses = model.take_accesses();
    if (ignore_accesses) {
      if (!model.initialised()) return;
      ignore_accesses = false;
    }
    for (const SdramAccess& access : accesses) {
      if (expected_accesses.empty()) {
        error("access_unexpected", format("%s of bank %d row %d column %d with no request outstanding",
                                          access.write ? "write" : "read", access.bank, access.row, access.column));
        continue;
      }
      ExpectedAccess expected = expected_accesses.front();
      expected_accesses.pop_front();
      if (access.write != expected.write || access.bank != expected.bank || access.row != expected.row ||
          access.column != expected.column) {
        error("access_address", format("%s of bank %d row %d column %d, request %llu wants %s of bank %d row %d "
                                       "column %d", access.write ? "write" : "read", access.bank, access.row,
                                       access.column, static_cast<unsigned long long>(expected.request),
                                       expected.write ? "write" : "read", expected.bank, expected.row,
                                       expected.column));
      } else if (access.write) {
        uint8_t mask = ~expected.enable & 0xF;
        if (access.mask != mask)
          error("access_mask", format("DQM 0x%X on bank %d row %d column %d, byte enables 0x%X", access.mask,
                                      access.bank, access.row, access.column, expected.enable));
        uint32_t lanes = 0;
        for (int lane = 0; lane < 4; lane++)
          if ((expected.enable >> lane) & 1) lanes |= 0xFFu << (8 * lane);
        if ((access.data & lanes) != (expected.data & lanes))
          error("access_data", format("bank %d row %d column %d written 0x%08X, expected 0x%08X under 0x%X",
                                      access.bank, access.row, access.column, access.data, expected.data,
                                      expected.enable));
      }
      issued_words[expected.request]++;
    }
  }

  void check_progress() {
    // Initialisation after a reset takes the 200 us wait, so allow for it.
    uint64_t limit = model.initialised() ? 6000 : 40000;
    if (presenting && cycle - presented_since > limit && cycle - presented_since <= limit + 256)
      error("request_stalled", format("request %llu presented for %llu clocks without being accepted",
                                      static_cast<unsigned long long>(presented.id),
                                      static_cast<unsigned long long>(cycle - presented_since)));
    for (auto& entry : outstanding) {
      if (!entry.second.timed_out && cycle - entry.second.accepted > limit) {
        entry.second.timed_out = true;
        error("timeout", format("%s request %llu not completed %llu clocks after acceptance",
                                entry.second.write ? "write" : "read", static_cast<unsigned long long>(entry.first),
                                static_cast<unsigned long long>(cycle - entry.second.accepted)));
      }
    }
  }

  uint64_t errors = 0;
  int next_tag = 0;
  uint64_t last_id = 0;
  bool in_reset = false;
  int reset_clocks = 0;
  bool ignore_accesses = false;
  int gap_left = -1;
  uint64_t presented_since = 0;
  uint64_t idle_run = 0;
  bool previous_valid = false;
  uint32_t previous_key = 0;
  bool previous_write = false;

  std::deque<WriteWord> write_words;
  std::deque<ReadBeat> read_beats;
  std::deque<WriteAck> write_acks;
  std::deque<ExpectedAccess> expected_accesses;
  std::map<uint64_t, Outstanding> outstanding;
  std::unordered_map<uint64_t, int> taken_words;
  std::unordered_map<uint64_t, int> issued_words;
  std::unordered_map<uint32_t, uint32_t> memory;

public:
  uint64_t checked_words = 0;
};

// tests

using TestBody = std::function<bool(Bench&)>;

struct Test {
  std::string name;
  TestBody body;
};

int random_length(Random& random) {
  switch (random.below(6)) {
    case 0: return 1;
    case 1: return 64;
    case 2: return 34;
    default: return 1 + random.below(64);
  }
}

Request random_request(Bench& bench, bool narrow) {
  Random& random = bench.random;
  static const int rows[] = {0, 1, 2, 255, 256, 4097, 8190, 8191};
  int bank = random.below(4);
  int row = narrow ? rows[random.below(8)] : random.below(8192);
  int length = random_length(random);
  int column = random.chance(15) ? 512 - length
               : narrow         ? random.below(4) * 8 + random.below(3)
                                : random.below(512 - length + 1);
  column = std::min(column, 512 - length);
  uint8_t enable = random.chance(75) ? 0xF : random.below(16);
  Request request = bench.make(random.chance(50), bank, row, column, length, enable);
  if (request.write)
    for (auto& value : request.enable) value = random.chance(75) ? 0xF : random.below(16);
  int roll = random.below(100);
  request.gap = roll < 55 ? 0 : roll < 95 ? random.below(12) : roll < 99 ? 20 + random.below(200) : 1000 + random.below(3000);
  return request;
}

struct Efficiency {
  std::string name;
  uint64_t words;
  uint64_t clocks;
};
std::vector<Efficiency> efficiency_results;

bool measure(Bench& bench, const std::string& name, const std::vector<Request>& requests) {
  bench.drain();
  uint64_t words = 0;
  for (const Request& request : requests) {
    words += request.length;
    bench.submit(request);
  }
  uint64_t start = bench.cycle;
  bench.drain();
  uint64_t clocks = bench.last_completion + 1 - start;
  efficiency_results.push_back({name, words, clocks});
  double efficiency = static_cast<double>(words) / static_cast<double>(clocks);
  std::printf("  efficiency %s: %llu words in %llu clocks, %.1f %%\n", name.c_str(),
              static_cast<unsigned long long>(words), static_cast<unsigned long long>(clocks), 100.0 * efficiency);
  bool ok = efficiency >= bench.options.efficiency_target;
  if (!ok)
    std::printf("  %s below the %.0f %% the memory budget assumes\n", name.c_str(),
                100.0 * bench.options.efficiency_target);
  return ok;
}

// Buffer 3, lines of one channel go round the banks and change row every four.
std::vector<Request> line_pattern(Bench& bench, bool write, int lines, int words_per_line, int first_column) {
  std::vector<Request> requests;
  for (int line = 0; line < lines; line++) {
    int bank = line % 4;
    int row = 3 * 256 + line / 4;
    for (int column = first_column; column < first_column + words_per_line; column += 64) {
      int length = std::min(64, first_column + words_per_line - column);
      requests.push_back(bench.make(write, bank, row, column, length));
    }
  }
  return requests;
}

std::vector<Test> tests() {
  std::vector<Test> list;

  list.push_back({"power-up and first request", [](Bench& bench) {
    Request write = bench.make(true, 0, 0, 0, 4);
    bench.submit(write);
    bench.submit(bench.make(false, 0, 0, 0, 4));
    bench.drain(60000);
    bool ok = bench.model.initialised() && bench.model.statistics().initialisations == 1;
    if (!ok) std::printf("  the part was not initialised\n");
    return ok;
  }});

  list.push_back({"single words, every bank, first and last row and column", [](Bench& bench) {
    for (int bank = 0; bank < 4; bank++)
      for (int row : {0, 8191})
        for (int column : {0, 511}) bench.submit(bench.make(true, bank, row, column, 1));
    for (int bank = 0; bank < 4; bank++)
      for (int row : {0, 8191})
        for (int column : {0, 511}) bench.submit(bench.make(false, bank, row, column, 1));
    return bench.drain();
  }});

  list.push_back({"every burst length, written and read back", [](Bench& bench) {
    for (int length = 1; length <= 64; length++) {
      int bank = length % 4;
      int row = 100 + length;
      int column = length % 3 == 0 ? 512 - length : (length * 7) % (512 - length);
      bench.submit(bench.make(true, bank, row, column, length));
      bench.submit(bench.make(false, bank, row, column, length));
    }
    return bench.drain();
  }});

  list.push_back({"row changes in one bank", [](Bench& bench) {
    for (int round = 0; round < 6; round++)
      for (int row : {10, 11, 10, 8191, 0}) {
        bench.submit(bench.make(true, 2, row, 32 * round, 16));
        bench.submit(bench.make(false, 2, row, 32 * round, 16));
      }
    return bench.drain();
  }});

  list.push_back({"back-to-back write and read of one address", [](Bench& bench) {
    for (int round = 0; round < 16; round++) {
      int bank = round % 4, row = 500 + round, column = 40 + round;
      bench.submit(bench.make(false, bank, row, column, 1));
      bench.submit(bench.make(true, bank, row, column, 1));
      bench.submit(bench.make(false, bank, row, column, 1));
      bench.submit(bench.make(true, bank, row, column, 8));
      bench.submit(bench.make(true, bank, row, column, 3));
      bench.submit(bench.make(false, bank, row, column, 8));
    }
    return bench.drain();
  }});

  list.push_back({"byte enables", [](Bench& bench) {
    for (int enable = 0; enable < 16; enable++) {
      bench.submit(bench.make(true, 1, 700, enable, 1, 0xF));
      bench.submit(bench.make(true, 1, 700, enable, 1, static_cast<uint8_t>(enable)));
      bench.submit(bench.make(false, 1, 700, enable, 1));
    }
    Request mixed = bench.make(true, 3, 701, 100, 16);
    for (int i = 0; i < 16; i++) mixed.enable[i] = static_cast<uint8_t>(15 - i);
    bench.submit(bench.make(true, 3, 701, 100, 16));
    bench.submit(mixed);
    bench.submit(bench.make(false, 3, 701, 100, 16));
    return bench.drain();
  }});

  list.push_back({"read requested right after the write acknowledge", [](Bench& bench) {
    for (int round = 0; round < 24; round++) {
      int length = 1 + (round * 13) % 64;
      int bank = round % 4, row = 900 + round % 5, column = (round * 37) % (512 - length);
      bench.submit(bench.make(true, bank, row, column, length));
      bench.drain();
      // present the read in the first clock after wr_done was seen
      bench.submit(bench.make(false, bank, row, column, length));
      bench.drain();
    }
    return bench.coverage.read_after_ack >= 20;
  }});

  list.push_back({"all tags in flight", [](Bench& bench) {
    for (int i = 0; i < 48; i++) bench.submit(bench.make(i % 3 != 0, i % 4, 1200 + i % 2, (i * 8) % 448, 1 + i % 5));
    return bench.drain();
  }});

  list.push_back({"refresh collisions", [](Bench& bench) {
    // Traffic across forty refresh intervals, with the request spacing
    // drifting against the refresh period so requests meet it at every phase.
    uint64_t before = bench.coverage.refresh_collisions;
    uint64_t stop = bench.cycle + 40 * 975;
    int step = 0;
    while (bench.cycle < stop) {
      Request request = random_request(bench, true);
      request.gap = step++ % 23;
      bench.submit(request);
      bench.throttle(4);
    }
    bench.drain();
    uint64_t seen = bench.coverage.refresh_collisions - before;
    std::printf("  %llu refreshes met outstanding requests\n", static_cast<unsigned long long>(seen));
    return seen >= 30;
  }});

  list.push_back({"long idle", [](Bench& bench) {
    for (int i = 0; i < 8; i++) bench.submit(bench.make(true, i % 4, 2000, 64 * i, 64));
    bench.drain();
    uint64_t refreshes = bench.model.statistics().refreshes;
    bench.run(250000);   // 2 ms
    for (int i = 0; i < 8; i++) bench.submit(bench.make(false, i % 4, 2000, 64 * i, 64));
    bench.drain();
    uint64_t during = bench.model.statistics().refreshes - refreshes;
    std::printf("  %llu refreshes during 2 ms of idle\n", static_cast<unsigned long long>(during));
    return during >= 256;
  }});

  list.push_back({"random traffic over a few rows", [](Bench& bench) {
    for (int i = 0; i < bench.options.random_requests; i++) {
      bench.submit(random_request(bench, true));
      bench.throttle(8);
    }
    return bench.drain();
  }});

  list.push_back({"random traffic over the whole part", [](Bench& bench) {
    for (int i = 0; i < bench.options.random_requests / 2; i++) {
      bench.submit(random_request(bench, false));
      bench.throttle(8);
    }
    return bench.drain();
  }});

  list.push_back({"efficiency, tile loads", [](Bench& bench) {
    std::vector<Request> requests;
    for (int tile = 1; tile <= 8; tile++) {
      std::vector<Request> load = line_pattern(bench, false, 66, 34, 32 * tile - 1);
      requests.insert(requests.end(), load.begin(), load.end());
    }
    return measure(bench, "tile loads (8 x 66 reads of 34 words)", requests);
  }});

  list.push_back({"efficiency, tile stores", [](Bench& bench) {
    std::vector<Request> requests;
    for (int tile = 1; tile <= 8; tile++) {
      std::vector<Request> store = line_pattern(bench, true, 64, 32, 32 * tile);
      requests.insert(requests.end(), store.begin(), store.end());
    }
    return measure(bench, "tile stores (8 x 64 writes of 32 words)", requests);
  }});

  list.push_back({"efficiency, tile loads and stores alternating", [](Bench& bench) {
    // Each line read is followed by a line written to another buffer, so
    // every request turns the bus round.
    std::vector<Request> requests;
    for (int tile = 1; tile <= 8; tile++) {
      std::vector<Request> load = line_pattern(bench, false, 66, 34, 32 * tile - 1);
      std::vector<Request> store = line_pattern(bench, true, 64, 32, 32 * tile);
      for (size_t line = 0; line < load.size(); line++) {
        requests.push_back(load[line]);
        if (line < store.size()) {
          store[line].row += 256;
          requests.push_back(store[line]);
        }
      }
    }
    return measure(bench, "tile loads and stores alternating (8 x (66 reads of 34, 64 writes of 32))", requests);
  }});

  list.push_back({"efficiency, line writes", [](Bench& bench) {
    return measure(bench, "line writes (32 lines of 512 words)", line_pattern(bench, true, 32, 512, 0));
  }});

  list.push_back({"efficiency, line reads", [](Bench& bench) {
    return measure(bench, "line reads (32 lines of 512 words)", line_pattern(bench, false, 32, 512, 0));
  }});

  list.push_back({"reset during writes, request in the first clock after", [](Bench& bench) {
    for (int i = 0; i < 12; i++) bench.submit(bench.make(i % 4 != 3, i % 4, 3000, 64 * (i % 8), 64));
    bench.run(100);
    // reset while write words are being taken, with more to come
    bench.run_until([&] { return bench.seen_wr_accept && bench.write_words_pending() > 70; }, 20000);
    bench.reset_controller(4);
    uint64_t release = bench.cycle;
    bench.drain(80000);
    bool accepted_early = bench.last_accept == release;
    bench.submit(bench.make(true, 1, 3001, 0, 20));
    bench.submit(bench.make(false, 1, 3001, 0, 20));
    bench.drain();
    std::printf("  request presented in the first clock after reset %s\n",
                accepted_early ? "was accepted in that clock" : "waited for initialisation");
    return bench.model.statistics().initialisations >= 2;
  }});

  list.push_back({"reset during reads", [](Bench& bench) {
    for (int i = 0; i < 8; i++) bench.submit(bench.make(true, i % 4, 3100, 0, 64));
    bench.drain();
    for (int i = 0; i < 8; i++) bench.submit(bench.make(false, i % 4, 3100, 0, 64));
    bench.run_until([&] { return bench.seen_rd_valid; }, 20000);
    bench.run(30);
    bench.reset_controller(3);
    bench.drain(80000);
    for (int i = 0; i < 40; i++) bench.submit(random_request(bench, true));
    return bench.drain();
  }});

  list.push_back({"reset of an idle controller with a request presented", [](Bench& bench) {
    bench.drain();
    bench.run(50);
    bench.reset_controller(1);
    bench.drain(80000);
    for (int i = 0; i < 20; i++) bench.submit(random_request(bench, true));
    return bench.drain();
  }});

  list.push_back({"reset during initialisation", [](Bench& bench) {
    bench.reset_controller(3);
    bench.run(1000);                   // inside the power-up wait
    bench.reset_controller(3);
    bench.run(bench.model.power_up + 8);   // inside PRECHARGE ALL, REFRESH, LOAD MODE
    bench.reset_controller(2);
    bench.drain(80000);
    for (int i = 0; i < 40; i++) bench.submit(random_request(bench, true));
    return bench.drain();
  }});

  list.push_back({"coverage of the bench", [](Bench& bench) {
    const Coverage& c = bench.coverage;
    bool ok = c.read_lengths.size() == 64 && c.write_lengths.size() == 64 && c.banks.size() == 4 &&
              c.tags.size() == 16 && c.enables.size() == 16 && c.row_end_bursts > 0 &&
              c.same_address_pairs > 0 && c.read_after_ack > 0 && c.resets >= 6 && c.requests_in_reset > 0;
    std::printf("  lengths read %zu/64 written %zu/64, banks %zu, tags %zu, byte enable patterns %zu/16\n",
                c.read_lengths.size(), c.write_lengths.size(), c.banks.size(), c.tags.size(), c.enables.size());
    std::printf("  bursts ending at column 511 %llu, write/read pairs on one address %llu, reads right after "
                "wr_done %llu\n", static_cast<unsigned long long>(c.row_end_bursts),
                static_cast<unsigned long long>(c.same_address_pairs), static_cast<unsigned long long>(c.read_after_ack));
    std::printf("  refreshes meeting requests %llu, resets %llu, clocks with a request presented in reset %llu, "
                "longest idle %llu clocks\n", static_cast<unsigned long long>(c.refresh_collisions),
                static_cast<unsigned long long>(c.resets), static_cast<unsigned long long>(c.requests_in_reset),
                static_cast<unsigned long long>(c.idle_clocks_max));
    const SdramModel::Statistics& s = bench.model.statistics();
    std::printf("  part: %llu activates, %llu reads, %llu writes, %llu precharges, %llu refreshes, %llu terminates, "
                "%llu read beats, %llu write beats, %llu initialisations, %llu rows stored\n",
                static_cast<unsigned long long>(s.activates), static_cast<unsigned long long>(s.reads),
                static_cast<unsigned long long>(s.writes), static_cast<unsigned long long>(s.precharges),
                static_cast<unsigned long long>(s.refreshes), static_cast<unsigned long long>(s.terminates),
                static_cast<unsigned long long>(s.read_beats), static_cast<unsigned long long>(s.write_beats),
                static_cast<unsigned long long>(s.initialisations),
                static_cast<unsigned long long>(bench.model.rows_allocated()));
    if (s.refresh_intervals)
      std::printf("  refresh interval average %.1f clocks, longest %llu clocks\n",
                  static_cast<double>(s.refresh_interval_sum) / static_cast<double>(s.refresh_intervals),
                  static_cast<unsigned long long>(s.max_refresh_interval));
    std::printf("  %llu read words compared with the scoreboard\n", static_cast<unsigned long long>(bench.checked_words));
    return ok;
  }});

  list.push_back({"end of run checks of the part", [](Bench& bench) {
    bench.model.finish();
    return true;
  }});

  return list;
}

bool parse(int argc, char** argv, Options& options) {
  for (int i = 1; i < argc; i++) {
    std::string argument = argv[i];
    if (argument.rfind("+verilator", 0) == 0) continue;
    size_t equals = argument.find('=');
    std::string key = argument.substr(0, equals);
    std::string value = equals == std::string::npos ? "" : argument.substr(equals + 1);
    double number = value.empty() ? 0.0 : std::strtod(value.c_str(), nullptr);
    SdramTiming& timing = options.model.timing;
    if (key == "--seed") options.seed = std::strtoull(value.c_str(), nullptr, 0);
    else if (key == "--requests") options.random_requests = static_cast<int>(number);
    else if (key == "--only") options.only = value;
    else if (key == "--corrupt") options.corrupt = value;
    else if (key == "--read-delay") options.model.read_delay = static_cast<int>(number);
    else if (key == "--mode") options.model.expected_mode = static_cast<uint16_t>(std::strtoul(value.c_str(), nullptr, 0));
    else if (key == "--turnaround") options.model.turnaround_clocks = static_cast<int>(number);
    else if (key == "--reinit-wait") options.model.reinit_requires_wait = number != 0.0;
    else if (key == "--trcd") timing.trcd_ns = number;
    else if (key == "--trp") timing.trp_ns = number;
    else if (key == "--tras") timing.tras_ns = number;
    else if (key == "--trc") timing.trc_ns = number;
    else if (key == "--trfc") timing.trfc_ns = number;
    else if (key == "--trrd") timing.trrd_ns = number;
    else if (key == "--twr") timing.twr_clocks = static_cast<int>(number);
    else if (key == "--tmrd") timing.tmrd_clocks = static_cast<int>(number);
    else if (key == "--trefi") timing.trefi_ns = number;
    else if (key == "--power-up") timing.power_up_ns = number;
    else if (key == "--refresh-window") timing.refresh_window_ns = number;
    else if (key == "--efficiency") options.efficiency_target = number / 100.0;
    else {
      std::fprintf(stderr, "unknown option %s\n", argument.c_str());
      return false;
    }
  }
  return true;
}

}  // namespace

int main(int argc, char** argv) {
  std::setvbuf(stdout, nullptr, _IOLBF, 0);
  Options options;
  if (!parse(argc, argv, options)) {
    std::printf("0 passed, 1 failed\n");
    return 2;
  }
  options.model.seed = options.seed;

  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->randSeed(static_cast<int>(options.seed));
  Bench bench(options, context.get());
  std::printf("sdram_ctrl bench, seed %llu, read path delay %d, mode register 0x%04X\n",
              static_cast<unsigned long long>(options.seed), options.model.read_delay, options.model.expected_mode);
  std::printf("part timing in clocks: tRCD %d tRP %d tRAS %d tRC %d tRFC %d tRRD %d tWR %d tMRD %d tREFI %d, "
              "power-up %d\n", bench.model.trcd, bench.model.trp, bench.model.tras, bench.model.trc, bench.model.trfc,
              bench.model.trrd, bench.model.twr, bench.model.tmrd, bench.model.trefi, bench.model.power_up);

  bench.start(8);

  int passed = 0, failed = 0;
  for (const Test& test : tests()) {
    if (!options.only.empty() && test.name.find(options.only) == std::string::npos &&
        test.name != "power-up and first request")
      continue;
    uint64_t errors_before = bench.error_total();
    size_t model_records = bench.model.errors().size();
    uint64_t start = bench.cycle;
    bool ok = test.body(bench);
    if (!bench.drain()) ok = false;
    uint64_t new_errors = bench.error_total() - errors_before;
    if (new_errors) ok = false;
    std::printf("%s sdram: %s (%llu clocks%s)\n", ok ? "PASS" : "FAIL", test.name.c_str(),
                static_cast<unsigned long long>(bench.cycle - start),
                new_errors ? format(", %llu errors", static_cast<unsigned long long>(new_errors)).c_str() : "");
    if (new_errors) bench.print_model_errors(model_records);
    (ok ? passed : failed)++;
  }

  if (!bench.kinds.empty() || bench.model.error_total()) {
    std::printf("errors by kind:");
    for (const auto& entry : bench.kinds)
      std::printf(" %s %llu", entry.first.c_str(), static_cast<unsigned long long>(entry.second));
    for (const auto& entry : bench.model.error_counts())
      std::printf(" model.%s %llu", entry.first.c_str(), static_cast<unsigned long long>(entry.second));
    std::printf("\n");
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}

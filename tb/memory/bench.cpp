// Memory-side testbench harness
#include "bench.h"

#include "Vtb_memory_top.h"

#include <verilated.h>

#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <cstring>

namespace {

constexpr uint64_t SYS_PERIOD_PS = 8000;
constexpr uint64_t ENG_PERIOD_NUMERATOR = 40000;   // 13.333 ns, as 40000 / 3 ps
constexpr uint64_t ENG_PERIOD_DENOMINATOR = 3;

uint64_t mix(uint64_t x) {
  x ^= x >> 31;
  x *= 0x7FB5D329728EA185ull;
  x ^= x >> 27;
  x *= 0x81DADEF4BC2DD44Dull;
  x ^= x >> 33;
  return x;
}

template <std::size_t N>
uint64_t field(const VlWide<N>& wide, int lsb, int width) {
  uint64_t value = 0;
  for (int b = 0; b < width; b++) {
    int position = lsb + b;
    if ((wide[position >> 5] >> (position & 31)) & 1u) value |= 1ull << b;
  }
  return value;
}

template <std::size_t N>
void set_field(VlWide<N>& wide, int lsb, int width, uint64_t value) {
  for (int b = 0; b < width; b++) {
    int position = lsb + b;
    uint32_t mask = 1u << (position & 31);
    if ((value >> b) & 1) wide[position >> 5] |= mask;
    else wide[position >> 5] &= ~mask;
  }
}

uint64_t field(uint64_t value, int lsb, int width) {
  return (value >> lsb) & ((width >= 64) ? ~0ull : ((1ull << width) - 1));
}

void set_field(uint64_t& target, int lsb, int width, uint64_t value) {
  uint64_t mask = ((width >= 64) ? ~0ull : ((1ull << width) - 1)) << lsb;
  target = (target & ~mask) | ((value << lsb) & mask);
}

int words_of(int width) { return (width + 3) / 4; }

// completion_t, most significant field first: context 2, row 5, column 4, flags 8, passes 8, overflows 16
struct Completion {
  int context, row, column, flags, passes, overflows;
};

Completion decode_completion(uint64_t record) {
  return {static_cast<int>(field(record, 41, 2)), static_cast<int>(field(record, 36, 5)),
          static_cast<int>(field(record, 32, 4)), static_cast<int>(field(record, 24, 8)),
          static_cast<int>(field(record, 16, 8)), static_cast<int>(field(record, 0, 16))};
}

// neighbour of each flag bit, N first and clockwise
constexpr int FLAG_ROW[8] = {-1, -1, 0, 1, 1, 1, 0, -1};
constexpr int FLAG_COLUMN[8] = {0, 1, 1, 1, 0, -1, -1, -1};

}  // namespace

std::string format(const char* pattern, ...) {
  char text[1024];
  va_list arguments;
  va_start(arguments, pattern);
  vsnprintf(text, sizeof text, pattern, arguments);
  va_end(arguments);
  return text;
}

Random::Random(uint64_t seed) : state(mix(seed + 0x51ED27)) {}

uint64_t Random::next() {
  state += 0x9E3779B97F4A7C15ull;
  return mix(state);
}

// checks

void CheckBook::pass(const std::string& check, uint64_t count) { counts[check].passed += count; }

void CheckBook::fail(const std::string& check, const std::string& message) {
  Counts& entry = counts[check];
  entry.failed++;
  total_failures++;
  if (entry.failed <= 5 && !silent)
    std::printf("FAIL %s: %s [clk_sys %llu]\n", check.c_str(), message.c_str(),
                static_cast<unsigned long long>(clock ? *clock : 0));
  if (entry.failed == 6 && !silent) std::printf("FAIL %s: further failures of this check not shown\n", check.c_str());
}

void CheckBook::report() const {
  std::printf("\n%-28s %10s %8s\n", "check", "passed", "failed");
  for (const auto& [name, entry] : counts)
    std::printf("%-28s %10llu %8llu\n", name.c_str(), static_cast<unsigned long long>(entry.passed),
                static_cast<unsigned long long>(entry.failed));
}

// set-up

Bench::Bench(const Options& bench_options)
    : options(bench_options), random(bench_options.seed), top(new Vtb_memory_top),
      sdram{SdramModel(), SdramModel()} {
  checks.clock = &sys_cycle;
  for (int channel = 0; channel < 2; channel++) {
    SdramConfig config;
    config.expected_mode = 0x0037;
    config.timing.power_up_ns = options.power_up_cycles * 8.0;
    config.seed = options.seed * 2 + channel;
    sdram[channel] = SdramModel(config);
  }
  for (int id = 0; id < CONTEXTS; id++) contexts[id].id = id;
  host_words_written.resize(CONTEXTS);
  top->clk_sys = 0;
  top->clk_eng = 0;
  top->rst_sys = 1;
  top->rst_eng = 1;
  top->dma_commit_ready = 1;
  top->eval();
}

Bench::~Bench() { top->final(); }

void Bench::power_up() {
  top->rst_sys = 1;
  top->rst_eng = 1;
  run(16);
  top->rst_sys = 0;
  top->rst_eng = 0;
  run_until([&] { return sdram[0].initialised() && sdram[1].initialised() && top->controller_request_ready == 3; },
            options.power_up_cycles + 2000, "SDRAM initialisation");
}

int Bench::allocate_buffer() {
  int buffer = buffer_next;
  buffer_next = (buffer_next + 1) % 32;
  return buffer;
}

Context& Bench::open_context(int id, int width, int height, int mode, int offset, int output) {
  Context& context = contexts[id];
  context = Context();
  context.id = id;
  context.in_use = true;
  context.width = width;
  context.height = height;
  context.mode = mode;
  context.offset = offset;
  context.output = output;
  context.rows = (height + TILE_H - 1) / TILE_H;
  context.columns = (width + TILE_W - 1) / TILE_W;
  context.mask_buffer = allocate_buffer();
  context.result_buffer = allocate_buffer();
  context.host_buffer = mode == 2 ? allocate_buffer() : allocate_buffer();
  context.frame = static_cast<uint16_t>(100 + next_job_id + id);
  size_t pixels = static_cast<size_t>(width) * height;
  context.mask.assign(pixels, 0);
  context.host.assign(pixels, 0);
  context.marker.assign(pixels, 0);
  context.view.assign(static_cast<size_t>(context.grid_width()) * context.rows * TILE_H, 0);
  int tiles = context.rows * context.columns;
  context.visited.assign(tiles, 0);
  context.dirty.assign(tiles, 1);
  context.busy.assign(tiles, 0);
  host_expected_written[id].assign(pixels, 0);
  host_words_written[id].assign(height, 0);
  marker_lines_expected[id] = 0;
  marker_gap_expected[id] = false;
  canary_result(context);
  drive_context_table();
  return context;
}

// The host-marker writer starts a context afresh when its open flag
// rises, so a closed context stays closed for a few cycles.
void Bench::close_context(int id) {
  contexts[id].in_use = false;
  contexts[id].scheduled = false;
  contexts[id].marker_open = false;
  drive_context_table();
  run(4);
}

void Bench::poke_pixel(int buffer, int x, int y, uint8_t value) {
  int channel = y & 1, bank = (y >> 1) & 3, row = buffer * 256 + (y >> 3), column = x >> 2, lane = x & 3;
  uint32_t word = sdram[channel].peek(bank, row, column);
  word = (word & ~(0xFFu << (8 * lane))) | (static_cast<uint32_t>(value) << (8 * lane));
  sdram[channel].poke(bank, row, column, word);
}

uint8_t Bench::peek_pixel(int buffer, int x, int y) {
  int channel = y & 1, bank = (y >> 1) & 3, row = buffer * 256 + (y >> 3), column = x >> 2, lane = x & 3;
  return static_cast<uint8_t>(sdram[channel].peek(bank, row, column) >> (8 * lane));
}

void Bench::fill_mask(Context& context, const std::vector<uint8_t>& mask) {
  context.mask = mask;
  for (int y = 0; y < context.height; y++)
    for (int x = 0; x < context.width; x++) poke_pixel(context.mask_buffer, x, y, context.mask_at(x, y));
}

void Bench::fill_host(Context& context, const std::vector<uint8_t>& host) {
  context.host = host;
  for (int y = 0; y < context.height; y++)
    for (int x = 0; x < context.width; x++)
      poke_pixel(context.host_buffer, x, y, context.host[static_cast<size_t>(y) * context.width + x]);
}

// Initial J of every pixel, from the reference model's marker functions
void Bench::make_marker(Context& context) {
  mr_image mask{context.width, context.height, context.mask.data()};
  mr_image marker{context.width, context.height, context.marker.data()};
  switch (context.mode) {
    case 0: mr_marker_subtract(&mask, context.offset, &marker); break;
    case 1: mr_marker_border(&mask, &marker); break;
    default:
      std::copy(context.host.begin(), context.host.end(), context.marker.begin());
      mr_marker_clamp(&mask, &marker);
      break;
  }
}

// Random bytes over the tile grid of the result buffer, so a write that
// lands outside the frame or a read of an unwritten tile shows.
void Bench::canary_result(Context& context) {
  int grid_width = context.grid_width();
  for (int y = 0; y < context.rows * TILE_H; y++)
    for (int x = 0; x < grid_width; x++) {
      uint8_t value = static_cast<uint8_t>(random.next());
      context.view[static_cast<size_t>(y) * grid_width + x] = value;
      poke_pixel(context.result_buffer, x, y, value);
    }
}

void Bench::preload_result(Context& context, const std::vector<uint8_t>& stored) {
  for (int y = 0; y < context.height; y++)
    for (int x = 0; x < context.width; x++) {
      uint8_t value = stored[static_cast<size_t>(y) * context.width + x];
      context.view[static_cast<size_t>(y) * context.grid_width() + x] = value;
      poke_pixel(context.result_buffer, x, y, value);
    }
}

void Bench::drive_context_table() {
  uint64_t width = 0, height = 0, frame = 0;
  uint32_t mode = 0, offset = 0, output = 0, mask = 0, result = 0, host = 0, open = 0;
  for (int id = 0; id < CONTEXTS; id++) {
    const Context& context = contexts[id];
    set_field(width, 12 * id, 12, static_cast<uint64_t>(context.width));
    set_field(height, 12 * id, 12, static_cast<uint64_t>(context.height));
    set_field(frame, 16 * id, 16, context.frame);
    mode |= static_cast<uint32_t>(context.mode & 3) << (2 * id);
    offset |= static_cast<uint32_t>(context.offset & 255) << (8 * id);
    output |= static_cast<uint32_t>(context.output & 1) << id;
    mask |= static_cast<uint32_t>(context.mask_buffer) << (5 * id);
    result |= static_cast<uint32_t>(context.result_buffer) << (5 * id);
    host |= static_cast<uint32_t>(context.host_buffer) << (5 * id);
    open |= static_cast<uint32_t>(context.marker_open) << id;
  }
  top->context_width = width;
  top->context_height = height;
  top->context_frame = frame;
  top->context_marker_mode = mode;
  top->context_marker_offset = offset;
  top->context_output_mode = output;
  top->context_mask_buffer = mask;
  top->context_result_buffer = result;
  top->context_host_marker_buffer = host;
  top->context_marker_open = open;
}

// time

void Bench::clock_edge(bool sys, bool eng) {
  if (sys) sample_sys();
  if (eng) sample_eng();
  top->clk_sys = sys;
  top->clk_eng = eng;
  top->eval();
  if (eng) eng_cycle++;
  if (sys) {
    sys_cycle++;
    step_sdram();
    drive_sys();
  }
  top->clk_sys = 0;
  top->clk_eng = 0;
  top->eval();
}

void Bench::tick() {
  for (;;) {
    uint64_t now = std::min(next_sys_edge, next_eng_edge);
    bool sys = next_sys_edge == now, eng = next_eng_edge == now;
    clock_edge(sys, eng);
    if (eng) {
      eng_edges++;
      next_eng_edge = eng_edges * ENG_PERIOD_NUMERATOR / ENG_PERIOD_DENOMINATOR;
    }
    if (sys) {
      next_sys_edge += SYS_PERIOD_PS;
      return;
    }
  }
}

void Bench::run(uint64_t cycles) {
  for (uint64_t i = 0; i < cycles; i++) tick();
}

// Gives up at the limit, or earlier when no job, store, commit or
// transfer has moved for STALL_LIMIT cycles.
bool Bench::run_until(const std::function<bool()>& done, uint64_t limit, const std::string& what) {
  constexpr uint64_t STALL_LIMIT = 300000;
  uint64_t last_activity = sys_cycle, activity = 0;
  for (uint64_t i = 0; i < limit; i++) {
    if (done()) return true;
    tick();
    uint64_t now = sdram[0].statistics().read_beats + sdram[0].statistics().write_beats +
                   sdram[1].statistics().read_beats + sdram[1].statistics().write_beats + jobs.size() + eng_loads;
    if (now != activity) {
      activity = now;
      last_activity = sys_cycle;
    } else if (sys_cycle - last_activity > STALL_LIMIT) {
      break;
    }
  }
  if (done()) return true;
  checks.fail("bench.progress", format("%s not reached in %llu clk_sys cycles (cycle %llu)", what.c_str(),
                                       static_cast<unsigned long long>(limit),
                                       static_cast<unsigned long long>(sys_cycle)));
  return false;
}

// SDRAM parts and the accesses they perform

void Bench::step_sdram() {
  uint64_t dq_in = 0;
  for (int channel = 0; channel < 2; channel++) {
    SdramPins pins;
    pins.a = static_cast<uint16_t>(field(top->sdram_a, 13 * channel, 13));
    pins.ba = static_cast<uint8_t>(field(top->sdram_ba, 2 * channel, 2));
    pins.cs_n = field(top->sdram_cs_n, channel, 1);
    pins.ras_n = field(top->sdram_ras_n, channel, 1);
    pins.cas_n = field(top->sdram_cas_n, channel, 1);
    pins.we_n = field(top->sdram_we_n, channel, 1);
    pins.cke = field(top->sdram_cke, channel, 1);
    pins.dqm = static_cast<uint8_t>(field(top->sdram_dqm, 4 * channel, 4));
    pins.dq_out = static_cast<uint32_t>(field(top->sdram_dq_out, 32 * channel, 32));
    uint32_t release = static_cast<uint32_t>(field(top->sdram_dq_oe_n, 32 * channel, 32));
    if (release != 0 && release != 0xFFFFFFFFu)
      checks.fail("sdram.protocol", format("channel %d: DQ pins driven apart (release %08x) at cycle %llu", channel,
                                           release, static_cast<unsigned long long>(sys_cycle)));
    pins.dq_oe = release != 0xFFFFFFFFu;
    uint64_t errors = sdram[channel].error_total();
    uint32_t value = sdram[channel].step(pins);
    dq_in |= static_cast<uint64_t>(value) << (32 * channel);
    if (sdram[channel].error_total() != errors) {
      const auto& records = sdram[channel].errors();
      checks.fail("sdram.protocol", format("channel %d: %s", channel,
                                           records.empty() ? "part model error" : records.back().text.c_str()));
    }
    monitor_accesses(channel);
  }
  top->sdram_dq_in = dq_in;
}

void Bench::monitor_accesses(int channel) {
  for (const SdramAccess& access : sdram[channel].take_accesses()) {
    if (access_queue[channel].empty()) {
      checks.fail("arbiter.mapping", format("channel %d: column access bank %d row %d column %d with no request",
                                            channel, access.bank, access.row, access.column));
      continue;
    }
    ControllerRequest& request = access_queue[channel].front();
    if (access.write != request.write || access.bank != request.bank || access.row != request.row ||
        access.column != request.column + request.accessed) {
      checks.fail("arbiter.mapping",
                  format("channel %d: access %s bank %d row %d column %d, request %s bank %d row %d column %d + %d",
                         channel, access.write ? "write" : "read", access.bank, access.row, access.column,
                         request.write ? "write" : "read", request.bank, request.row, request.column,
                         request.accessed));
    }
    if (access.write) on_write_access(channel, access, request.tag);
    else on_read_access(channel, access, request.tag);
    if (++request.accessed > request.last) access_queue[channel].pop_front();
  }
}

Context* Bench::context_of_buffer(int buffer, int Context::*which) {
  for (Context& context : contexts)
    if (context.in_use && context.*which == buffer) return &context;
  return nullptr;
}

void Bench::on_write_access(int channel, const SdramAccess& access, int tag) {
  int buffer = access.row >> 8;
  int line = ((access.row & 255) << 3) | (access.bank << 1) | channel;
  int word = access.column;
  uint8_t written = static_cast<uint8_t>(~access.mask & 0xF);

  if (tag == CLIENT_DMA) {
    Context* context = context_of_buffer(buffer, &Context::result_buffer);
    Job* owner = nullptr;
    if (context) {
      auto storing = [&](Job* job) {
        int column = word / 32 + (options.corrupt.count("store.address") ? 1 : 0);
        return job->context == context->id && job->row == line / TILE_H && job->column == column &&
               job->store_beats > 0 && !job->committed;
      };
      for (int engine = 0; engine < ENGINES && !owner; engine++)
        for (Job* job : engine_jobs[engine])
          if (storing(job)) owner = job;
      for (Job* job : cancelled_jobs)
        if (!owner && !job->retired && storing(job)) owner = job;
    }
    if (!owner) {
      checks.fail("store.address", format("tile DMA write to buffer %d line %d word %d with no tile storing there",
                                          buffer, line, word));
      return;
    }
    if (line >= context->height || word >= words_of(context->width)) {
      checks.fail("store.address", format("tile (%d, %d) of context %d: write at line %d word %d, outside the %dx%d frame",
                                          owner->row, owner->column, context->id, line, word, context->width,
                                          context->height));
      return;
    }
    int local_y = line - owner->row * TILE_H;
    bool lanes_ok = true, data_ok = true;
    for (int lane = 0; lane < 4; lane++) {
      int x = 4 * word + lane;
      bool inside = x < context->width;
      bool lane_written = (written >> lane) & 1;
      if (inside != lane_written) lanes_ok = false;
      if (!inside || !lane_written) continue;
      int local_x = x - owner->column * TILE_W;
      int pixel = local_y * TILE_W + local_x;
      if (pixel / 2 >= owner->store_beats) {
        checks.fail("store.data", format("tile (%d, %d): pixel (%d, %d) written before the engine stored it",
                                         owner->row, owner->column, x, line));
        data_ok = false;
        continue;
      }
      uint8_t j = owner->store_j[pixel], i = owner->store_i[pixel];
      uint8_t expected = context->output ? static_cast<uint8_t>(i - j) : j;
      if (options.corrupt.count("store.data") && local_x == 5 && local_y == 3) expected ^= 1;
      uint8_t got = static_cast<uint8_t>(access.data >> (8 * lane));
      if (got != expected) {
        checks.fail("store.data", format("context %d (%s) tile (%d, %d) pixel (%d, %d): stored %d, expected %d "
                                         "(J %d, I %d)", context->id, context->output ? "residue" : "reconstruction",
                                         owner->row, owner->column, x, line, got, expected, j, i));
        data_ok = false;
      }
    }
    if (options.corrupt.count("store.lanes") && word == words_of(context->width) - 1) lanes_ok = !lanes_ok;
    if (!lanes_ok)
      checks.fail("store.lanes", format("tile (%d, %d) line %d word %d: byte enables %x for a %d-pixel frame",
                                        owner->row, owner->column, line, word, written, context->width));
    else checks.pass("store.lanes");
    if (data_ok) checks.pass("store.data");
    owner->words_written.insert(static_cast<uint64_t>(line) * 512 + word);
    return;
  }

  if (tag == CLIENT_MARKER) {
    Context* context = context_of_buffer(buffer, &Context::host_buffer);
    if (!context || line >= context->height || word >= words_of(context->width)) {
      checks.fail("marker.data", format("host-marker write to buffer %d line %d word %d outside every open marker",
                                        buffer, line, word));
      return;
    }
    bool ok = written == 0xF;
    for (int lane = 0; lane < 4 && ok; lane++) {
      size_t pixel = static_cast<size_t>(line) * context->width + 4 * word + lane;
      uint8_t expected = context->host[pixel];
      if (options.corrupt.count("marker.data") && line == 1 && word == 0 && lane == 0) expected ^= 0x10;
      if (!host_expected_written[context->id][pixel] || static_cast<uint8_t>(access.data >> (8 * lane)) != expected)
        ok = false;
    }
    if (!ok)
      checks.fail("marker.data", format("context %d host marker line %d word %d: wrote %08x with lanes %x, %s",
                                        context->id, line, word, access.data, written,
                                        host_expected_written[context->id][static_cast<size_t>(line) * context->width +
                                                                           4 * word]
                                            ? "other data expected"
                                            : "no packet should have written it"));
    else checks.pass("marker.data");
    host_words_written[context->id][line]++;
    return;
  }

  if (tag == CLIENT_CAMERA) {
    Context* context = context_of_buffer(buffer, &Context::mask_buffer);
    bool ok = context && line < context->height && written == 0xF;
    for (int lane = 0; lane < 4 && ok; lane++) {
      int x = 4 * word + lane;
      if (x >= context->width || static_cast<uint8_t>(access.data >> (8 * lane)) != context->mask_at(x, line))
        ok = false;
    }
    if (!ok) checks.fail("arbiter.routing", format("camera write to buffer %d line %d word %d: %08x lanes %x",
                                                   buffer, line, word, access.data, written));
    else checks.pass("arbiter.routing");
    return;
  }

  checks.fail("arbiter.routing", format("write with tag %d to buffer %d line %d word %d", tag, buffer, line, word));
}

// A tile DMA read must lie inside the region of a tile that is loading, in
// one of its context's buffers.
void Bench::on_read_access(int channel, const SdramAccess& access, int tag) {
  if (tag != CLIENT_DMA) return;
  int buffer = access.row >> 8;
  int line = ((access.row & 255) << 3) | (access.bank << 1) | channel;
  int word = access.column;
  bool found = false;
  for (int engine = 0; engine < ENGINES && !found; engine++)
    for (Job* job : engine_jobs[engine]) {
      const Context& context = contexts[job->context];
      if (job->load_beats == LOAD_BEATS) continue;
      if (buffer != context.mask_buffer && buffer != context.result_buffer && buffer != context.host_buffer) continue;
      int top_line = job->row * TILE_H - 1 + (options.corrupt.count("dma.read_address") ? 2 : 0);
      if (line < top_line || line > job->row * TILE_H + TILE_H || line >= context.height) continue;
      if (word < job->column * 32 - 1 || word > job->column * 32 + 32 || word >= words_of(context.width)) continue;
      found = true;
      break;
    }
  for (Job* job : cancelled_jobs)
    if (!found && !job->committed && !job->retired) {
      const Context& context = contexts[job->context];
      if ((buffer == context.mask_buffer || buffer == context.result_buffer || buffer == context.host_buffer) &&
          line >= job->row * TILE_H - 1 && line <= job->row * TILE_H + TILE_H && word >= job->column * 32 - 1 &&
          word <= job->column * 32 + 32)
        found = true;
    }
  if (!found)
    checks.fail("dma.read_address", format("tile DMA read of buffer %d line %d word %d outside every loading region",
                                           buffer, line, word));
  else checks.pass("dma.read_address");
}

void Bench::on_write_done(int channel) {
  if (done_queue[channel].empty()) {
    checks.fail("arbiter.order", format("channel %d: wr_done with no write outstanding", channel));
    return;
  }
  ControllerRequest request = done_queue[channel].front();
  done_queue[channel].pop_front();
  int tag = static_cast<int>(field(top->controller_wr_done_tag, 4 * channel, 4));
  if (options.corrupt.count("arbiter.order")) tag ^= 1;
  if (tag != request.tag)
    checks.fail("arbiter.order", format("channel %d: wr_done tag %d, oldest write has tag %d", channel, tag, request.tag));
  // The controller acknowledges when the last word is on the pins, so the
  // burst must have left the access queue.
  for (const ControllerRequest& waiting : access_queue[channel])
    if (waiting.write && waiting.bank == request.bank && waiting.row == request.row &&
        waiting.column == request.column && waiting.tag == request.tag)
      checks.fail("arbiter.order", format("channel %d: wr_done before the last word of its burst", channel));
  if (request.tag != CLIENT_DMA) return;
  int buffer = request.row >> 8;
  int line = ((request.row & 255) << 3) | (request.bank << 1) | channel;
  Context* context = context_of_buffer(buffer, &Context::result_buffer);
  if (!context) return;
  auto matches = [&](Job* job) {
    return job->context == context->id && job->row == line / TILE_H && job->column == request.column / 32 &&
           !job->committed;
  };
  for (int engine = 0; engine < ENGINES; engine++)
    for (Job* job : engine_jobs[engine])
      if (matches(job)) {
        job->lines_acked[channel]++;
        job->last_ack = sys_cycle;
        return;
      }
  for (Job* job : cancelled_jobs)
    if (!job->retired && matches(job)) {
      job->lines_acked[channel]++;
      job->last_ack = sys_cycle;
      return;
    }
}

// A request that enters the holding register was granted in the cycle
// before, among the requests registered by then, so the lowest client number
// among those must win. Its fields must be that client's oldest request,
// mapped as the image buffer layout says.

void Bench::on_grant(int channel, uint64_t bits) {
  int tag = static_cast<int>(field(bits, 0, 4));
  int last = static_cast<int>(field(bits, 4, 6));
  int column = static_cast<int>(field(bits, 10, 9));
  int row = static_cast<int>(field(bits, 19, 13));
  int bank = static_cast<int>(field(bits, 32, 2));
  bool write = field(bits, 34, 1);

  struct Expected {
    bool write;
    int buffer, line, word, last, bank, row;
  };
  auto expected = [&](int client) {
    uint64_t fields = taken_requests[channel][client].front().fields;
    Expected request;
    request.write = field(fields, 0, 1);
    request.buffer = static_cast<int>(field(fields, 1, 5));
    request.line = static_cast<int>(field(fields, 6, 11));
    request.word = static_cast<int>(field(fields, 17, 9));
    request.last = static_cast<int>(field(fields, 26, 6));
    request.bank = (request.line >> 1) & 3;
    request.row = request.buffer * 256 + (request.line >> 3);
    if (options.corrupt.count("arbiter.mapping") && client == CLIENT_DMA) request.bank ^= 1;
    return request;
  };
  auto matches = [&](int client) {
    Expected request = expected(client);
    return tag == client && write == request.write && bank == request.bank && row == request.row &&
           column == request.word && last == request.last;
  };

  int eligible = 0, waiting = 0, granted = -1;
  for (int client = 0; client < 4; client++) {
    if (taken_requests[channel][client].empty()) continue;
    waiting |= 1 << client;
    if (taken_requests[channel][client].front().taken + 2 <= sys_cycle) eligible |= 1 << client;
    if (granted < 0 && matches(client)) granted = client;
  }
  if (!waiting) {
    checks.fail("arbiter.order", format("channel %d: controller request with no client request", channel));
    return;
  }
  if (granted < 0) {
    int client = tag < 4 && (waiting >> tag & 1) ? tag : __builtin_ctz(static_cast<unsigned>(eligible ? eligible : waiting));
    Expected request = expected(client);
    checks.fail("arbiter.mapping",
                format("channel %d: client %d %s buffer %d line %d word %d last %d went out as tag %d bank %d "
                       "row %d column %d last %d", channel, client, request.write ? "write" : "read", request.buffer,
                       request.line, request.word, request.last, tag, bank, row, column, last));
    granted = client;
  } else {
    checks.pass("arbiter.mapping");
  }

  int contest = eligible | 1 << granted;
  int first = eligible ? __builtin_ctz(static_cast<unsigned>(eligible)) : granted;
  if (options.corrupt.count("arbiter.priority") && __builtin_popcount(static_cast<unsigned>(contest)) > 1)
    first = 31 - __builtin_clz(static_cast<unsigned>(contest));
  if (first < granted || (options.corrupt.count("arbiter.priority") && first != granted))
    checks.fail("arbiter.priority", format("channel %d: clients registered %x, granted %d", channel, eligible, granted));
  else if (__builtin_popcount(static_cast<unsigned>(contest)) > 1) {
    checks.pass("arbiter.priority");
    priority_contests++;
  }
  taken_requests[channel][granted].pop_front();
}

// sampling before each rising edge

void Bench::sample_sys() {
  // controller side: acknowledges, then requests in the holding register
  for (int channel = 0; channel < 2; channel++) {
    if (field(top->controller_wr_done, channel, 1)) on_write_done(channel);
    if (field(top->controller_request_valid, channel, 1) && holding_free[channel])
      on_grant(channel, field(top->controller_request, 35 * channel, 35));
    holding_free[channel] = !field(top->controller_request_valid, channel, 1) ||
                            field(top->controller_request_ready, channel, 1);
    if (field(top->controller_request_valid, channel, 1) && field(top->controller_request_ready, channel, 1)) {
      ControllerRequest request;
      uint64_t bits = field(top->controller_request, 35 * channel, 35);
      request.tag = static_cast<int>(field(bits, 0, 4));
      request.last = static_cast<int>(field(bits, 4, 6));
      request.column = static_cast<int>(field(bits, 10, 9));
      request.row = static_cast<int>(field(bits, 19, 13));
      request.bank = static_cast<int>(field(bits, 32, 2));
      request.write = field(bits, 34, 1);
      access_queue[channel].push_back(request);
      if (request.write) done_queue[channel].push_back(request);
    }
    if (!access_queue[channel].empty() || field(top->controller_request_valid, channel, 1)) busy_cycles[channel]++;
  }

  // client requests taken into the arbiter
  for (int channel = 0; channel < 2; channel++)
    for (int client = 0; client < 4; client++) {
      int port = 2 * client + channel;
      if (!field(top->client_req_valid, port, 1) || !field(top->client_req_ready, port, 1)) continue;
      uint64_t fields = 0;
      set_field(fields, 0, 1, field(top->client_req_write, port, 1));
      set_field(fields, 1, 5, field(top->client_req_buffer, 5 * port, 5));
      uint64_t line = field(top->client_req_line, 11 * port, 11);
      set_field(fields, 6, 11, line);
      set_field(fields, 17, 9, field(top->client_req_word, 9 * port, 9));
      set_field(fields, 26, 6, field(top->client_req_last, 6 * port, 6));
      taken_requests[channel][client].push_back({fields, sys_cycle});
      if (static_cast<int>(line & 1) != (options.corrupt.count("dma.channel") ? 1 - channel : channel))
        checks.fail(client == CLIENT_DMA ? "dma.channel" : "arbiter.routing",
                    format("client %d asked for line %llu on channel %d", client,
                           static_cast<unsigned long long>(line), channel));
    }

  // bench clients
  for (int port = 0; port < 4; port++) {
    if (field(top->port_wr_accept, port, 1)) {
      if (port_words[port].empty()) checks.fail("arbiter.routing", format("port %d: wr_accept with no word due", port));
      else port_words[port].pop_front();
    }
    if (field(top->port_req_valid, port, 1) && field(top->port_req_ready, port, 1)) {
      ClientRequest request = port_requests[port].front();
      port_requests[port].pop_front();
      if (!request.write) {
        std::vector<uint32_t> expected;
        int channel = request.line & 1, bank = (request.line >> 1) & 3, row = request.buffer * 256 + (request.line >> 3);
        for (int k = 0; k <= request.last; k++) expected.push_back(sdram[channel].peek(bank, row, request.word + k));
        read_expect[port].push_back({request.last, expected});
      } else {
        camera_bursts++;
      }
    }
    if (field(top->port_rd_valid, port, 1)) {
      uint32_t data = static_cast<uint32_t>(field(top->port_rd_data, 32 * port, 32));
      bool last = field(top->port_rd_last, port, 1);
      if (read_expect[port].empty()) {
        checks.fail("arbiter.routing", format("port %d: read word %08x with no read outstanding", port, data));
      } else {
        auto& [remaining, words] = read_expect[port].front();
        size_t index = words.size() - 1 - static_cast<size_t>(remaining);
        uint32_t expected = words[words.size() - 1 - static_cast<size_t>(remaining)];
        if (options.corrupt.count("arbiter.routing")) expected ^= 0x100;
        (void)index;
        if (data != expected || last != (remaining == 0))
          checks.fail("arbiter.routing", format("port %d: read word %08x (last %d), expected %08x (last %d)", port, data,
                                                last, expected, remaining == 0));
        else checks.pass("arbiter.routing");
        result_words_read++;
        if (remaining-- == 0) read_expect[port].pop_front();
      }
    }
    if (field(top->port_wr_done, port, 1)) camera_acks++;
  }

  // host-marker stream
  if (top->marker_valid && top->marker_ready) {
    marker_beat++;
    if (marker_beat == marker_queue.front().words.size()) {
      marker_queue.pop_front();
      marker_beat = 0;
      marker_active = false;
      marker_idle = random.below(4);
    }
  }

  // engine slots, clk_sys side
  for (int engine = 0; engine < ENGINES; engine++) {
    if (field(top->slot_store_valid, engine, 1) && field(top->slot_store_ready, engine, 1)) {
      bool blind = options.corrupt.count("engine.store") > 0;
      Job* job = engine_job(engine, [blind](const Job& candidate) {
        return candidate.store_beats < STORE_BEATS && !(blind && candidate.store_beats == 9);
      });
      uint32_t data = static_cast<uint32_t>(field(top->slot_store_data, 32 * engine, 32));
      if (!job && in_reset_grace()) {
        // a beat of a job the reset has just cancelled
      } else if (!job || job->load_beats < LOAD_BEATS) {
        checks.fail("engine.store", format("engine %d: store beat %08x with no loaded job", engine, data));
      } else {
        int pixel = 2 * job->store_beats;
        job->store_j[pixel] = static_cast<uint8_t>(data);
        job->store_j[pixel + 1] = static_cast<uint8_t>(data >> 8);
        job->store_i[pixel] = static_cast<uint8_t>(data >> 16);
        job->store_i[pixel + 1] = static_cast<uint8_t>(data >> 24);
        if (job->store_beats == 0) job->store_first = sys_cycle;
        if (++job->store_beats == STORE_BEATS) {
          job->store_last = sys_cycle;
          finish_store(*job);
        }
      }
    }
    if (field(top->slot_done_valid, engine, 1) && field(top->slot_done_ready, engine, 1)) {
      uint64_t record = field(top->slot_done, 43 * engine, 43);
      Job* job = engine_job(engine, [](const Job& candidate) { return !candidate.done_seen; });
      Completion done = decode_completion(record);
      if (!job && in_reset_grace()) {
        // a completion of a job the reset has just cancelled
      } else if (!job) {
        checks.fail("engine.record", format("engine %d: completion with no job", engine));
      } else {
        job->done_seen = true;
        job->done_record = record;
        bool ok = done.context == job->context && done.row == job->row && done.column == job->column &&
                  job->model_run && static_cast<unsigned>(done.flags) == job->model_stats.flags &&
                  static_cast<unsigned>(done.passes) == std::min(job->model_stats.passes, 255u) &&
                  static_cast<unsigned>(done.overflows) == std::min(job->model_stats.overflows, 65535u);
        if (!ok)
          checks.fail("engine.record",
                      format("engine %d job %d: completion context %d tile (%d, %d) flags %02x passes %d overflows %d, "
                             "model context %d tile (%d, %d) flags %02x passes %u overflows %u", engine, job->id,
                             done.context, done.row, done.column, done.flags, done.passes, done.overflows,
                             job->context, job->row, job->column, job->model_stats.flags, job->model_stats.passes,
                             job->model_stats.overflows));
        else checks.pass("engine.record");
      }
    }
  }

  // commit port
  bool commit_valid = top->dma_commit_valid;
  uint64_t payload = top->dma_commit;
  int commit_engine = top->dma_commit_engine;
  if (commit_was_stalled) {
    bool held = commit_valid && payload == commit_last_payload && commit_engine == commit_last_engine;
    if (options.corrupt.count("commit.hold")) held = !held;
    if (!held)
      checks.fail("commit.hold", format("commit dropped or changed while ready was low (cycle %llu)",
                                        static_cast<unsigned long long>(sys_cycle)));
    else checks.pass("commit.hold");
  }
  if (commit_valid && !commit_was_stalled) {
    Job* job = engine_jobs[commit_engine].empty() ? nullptr : engine_jobs[commit_engine].front();
    if (job && !job->commit_presented) {
      on_commit_presented(*job);
    } else if (!job) {
      Job* late = nullptr;
      for (Job* candidate : cancelled_jobs)
        if (!late && candidate->engine == commit_engine && !candidate->committed && !candidate->retired)
          late = candidate;
      if (late && late->done_seen && late->done_record == payload) {
        late_cancelled_commits++;
        on_commit_presented(*late);
      } else {
        checks.fail("commit.once", format("commit on engine %d with no job outstanding there", commit_engine));
      }
    }
  }
  if (commit_valid && commit_ready_now) {
    Job* job = engine_jobs[commit_engine].empty() ? nullptr : engine_jobs[commit_engine].front();
    if (!job) {
      for (Job* candidate : cancelled_jobs)
        if (!job && candidate->engine == commit_engine && !candidate->committed && !candidate->retired &&
            candidate->commit_presented)
          job = candidate;
    }
    if (job && options.corrupt.count("commit.once") && !commit_ignored) {
      commit_ignored = true;    // the bench waits for a second commit of this job
      job->commit_presented = false;
    } else if (job) {
      commit(*job, payload, commit_engine);
    }
  }
  commit_was_stalled = commit_valid && !commit_ready_now;
  if (commit_was_stalled) commit_stalls++;
  commit_last_payload = payload;
  commit_last_engine = commit_engine;

  // job port
  if (top->dma_job_valid && top->dma_job_ready) {
    Job* job = presented_job;
    job_presenting = false;
    presented_job = nullptr;
    job->dispatched = sys_cycle;
    if (options.verbose)
      std::printf("[%llu] job %d accepted: engine %d context %d tile (%d, %d) from_result %03x%s\n",
                  static_cast<unsigned long long>(sys_cycle), job->id, job->engine, job->context, job->row,
                  job->column, job->from_result, top->engine_reset ? " during the engine reset" : "");
    if (top->engine_reset) {
      // accepted as the engine reset began: the scheduler abandons it
      job->cancelled = true;
      cancelled_jobs.push_back(job);
    }
    engine_jobs[job->engine].push_back(job);
    if (job->cancelled) engine_jobs[job->engine].pop_back();
    contexts[job->context].live_jobs++;
    build_expected_region(*job);
    for (int k = 0; k < 9; k++) coverage_bits_seen[(job->from_result >> k) & 1] |= 1ull << k;
    modes_seen |= 1u << (2 * contexts[job->context].mode + contexts[job->context].output);
  }
  engine_reset_samples = top->engine_reset ? engine_reset_samples + 1 : 0;
  if (top->engine_reset) engine_reset_last = sys_cycle;
  bool job_port_closed = engine_reset_samples >= 2;
  if (options.corrupt.count("reset.ready") && engine_reset_last && sys_cycle < engine_reset_last + 2000)
    job_port_closed = true;
  if (job_port_closed && top->dma_job_ready)
    checks.fail("reset.ready", format("dma_job_ready high during the %s reset", top->rst_sys ? "clk_sys" : "clk_eng"));
  if (rst_eng_high && sys_cycle > rst_eng_since_sys + 8) {
    for (int engine = 0; engine < ENGINES; engine++)
      if ((field(top->slot_job_valid, engine, 1) && field(top->slot_job_ready, engine, 1)) ||
          (field(top->slot_load_valid, engine, 1) && field(top->slot_load_ready, engine, 1)))
        checks.fail("reset.ready", format("engine %d slot took a job or load word from clk_sys during the engine reset",
                                          engine));
  }

  check_counts();
  check_marker_outputs();

  // coverage
  int held = 0, processing = 0, live_contexts = 0;
  for (int engine = 0; engine < ENGINES; engine++) {
    if (!engine_jobs[engine].empty()) held++;
    for (Job* job : engine_jobs[engine])
      if (job->load_beats == LOAD_BEATS && job->store_beats == 0) {
        processing++;
        break;
      }
  }
  for (const Context& context : contexts)
    if (context.in_use && context.live_jobs > 0) live_contexts++;
  max_engines_held = std::max(max_engines_held, held);
  max_engines_processing = std::max(max_engines_processing, processing);
  max_contexts_live = std::max(max_contexts_live, live_contexts);
}

void Bench::sample_eng() {
  rst_eng_edges = rst_eng_high ? rst_eng_edges + 1 : 0;
  for (int engine = 0; engine < ENGINES; engine++) {
    bool job_taken = field(top->core_job_valid, engine, 1) && field(top->core_job_ready, engine, 1);
    bool load_taken = field(top->core_load_valid, engine, 1) && field(top->core_load_ready, engine, 1);
    if (rst_eng_edges >= 2 && (job_taken || load_taken)) {
      checks.fail("reset.ready", format("engine %d took a %s while clk_eng was in reset", engine,
                                        job_taken ? "job" : "load word"));
      continue;
    }
    if (job_taken) {
      uint64_t fields = field(top->core_job, 11 * engine, 11);
      int context = static_cast<int>(field(fields, 9, 2)), row = static_cast<int>(field(fields, 4, 5)),
          column = static_cast<int>(field(fields, 0, 4));
      Job* job = engine_job(engine, [](const Job& candidate) { return !candidate.engine_took_job; });
      if (!job && rst_eng_high) continue;
      int expected_column = job ? job->column + (options.corrupt.count("load.order") ? 1 : 0) : 0;
      if (!job || job->context != context || job->row != row || expected_column != column)
        checks.fail("load.order", format("engine %d took job context %d tile (%d, %d), expected %s", engine, context,
                                         row, column,
                                         job ? format("context %d tile (%d, %d)", job->context, job->row,
                                                      job->column).c_str()
                                             : "none"));
      else checks.pass("load.order");
      if (job) job->engine_took_job = true;
      if (options.verbose)
        std::printf("[%llu] engine %d took job context %d tile (%d, %d)\n", static_cast<unsigned long long>(sys_cycle),
                    engine, context, row, column);
    }
    if (load_taken) {
      bool blind = options.corrupt.count("load.count") > 0;
      Job* job = engine_job(engine, [blind](const Job& candidate) {
        return candidate.engine_took_job && candidate.load_beats < LOAD_BEATS && !(blind && candidate.load_beats == 7);
      });
      if (!job && rst_eng_high) continue;   // a word of a job the reset has just cancelled
      if (!job) {
        checks.fail("load.count", format("engine %d took a load word with no job loading", engine));
        continue;
      }
      uint64_t data = field(top->core_load_data, 36 * engine, 36);
      job->received[2 * job->load_beats] = static_cast<uint32_t>(data & 0x3FFFF);
      job->received[2 * job->load_beats + 1] = static_cast<uint32_t>(data >> 18);
      if (job->load_beats == 0) job->load_first = sys_cycle;
      eng_loads++;
      if (++job->load_beats == LOAD_BEATS) {
        job->load_last = sys_cycle;
        finish_load(*job);
      }
    }
  }
}

// The clk_sys ends of the slots close within a clk_eng cycle and three
// clk_sys cycles of the reset, so transfers of cancelled jobs may still
// finish in that window.
bool Bench::in_reset_grace() const { return rst_eng_high && sys_cycle <= rst_eng_since_sys + 8; }

Job* Bench::engine_job(int engine, const std::function<bool(const Job&)>& wanted) {
  for (Job* job : engine_jobs[engine])
    if (wanted(*job)) return job;
  return nullptr;
}

// The region a job must load, built from the specification: 0/0 outside
// the frame, J from the result buffer for tiles marked in from_result
// (converted back from I - J in residue mode), the initial marker otherwise.
void Bench::build_expected_region(Job& job) {
  const Context& context = contexts[job.context];
  job.expected_j.assign(REGION_W * REGION_H, 0);
  job.expected_i.assign(REGION_W * REGION_H, 0);
  job.from_view.assign(REGION_W * REGION_H, 0);
  job.received.assign(REGION_W * REGION_H, 0);
  job.store_j.assign(TILE_W * TILE_H, 0);
  job.store_i.assign(TILE_W * TILE_H, 0);
  for (int ry = 0; ry < REGION_H; ry++)
    for (int rx = 0; rx < REGION_W; rx++) {
      int x = job.column * TILE_W + rx - 1, y = job.row * TILE_H + ry - 1;
      int index = ry * REGION_W + rx;
      if (x < 0 || y < 0 || x >= context.width || y >= context.height) continue;
      uint8_t i = context.mask_at(x, y);
      int position = (y / TILE_H - job.row + 1) * 3 + (x / TILE_W - job.column + 1);
      uint8_t j;
      if ((job.from_result >> position) & 1) {
        uint8_t stored = context.view[static_cast<size_t>(y) * context.grid_width() + x];
        j = context.output ? static_cast<uint8_t>(i - stored) : stored;
        job.from_view[index] = 1;
        if (options.corrupt.count("load.result") && rx == 1 && ry == 0) j ^= 2;
      } else {
        j = context.marker[static_cast<size_t>(y) * context.width + x];
        if (options.corrupt.count("load.marker") && rx == 64 && ry == 33) j ^= 4;
      }
      if (options.corrupt.count("load.mask") && rx == 10 && ry == 10) i ^= 8;
      job.expected_i[index] = i;
      job.expected_j[index] = j;
    }
  for (int line = 0; line < TILE_H; line++) {
    int y = job.row * TILE_H + line;
    if (y < context.height) job.lines_expected[y & 1]++;
  }
  if (options.corrupt.count("commit.order")) job.lines_expected[1]++;
}

void Bench::finish_load(Job& job) {
  const Context& context = contexts[job.context];
  int outside_bad = 0, mask_bad = 0, marker_bad = 0, result_bad = 0, bits_bad = 0;
  std::string outside_text, mask_text, marker_text, result_text, bits_text;
  bool corrupt_outside = options.corrupt.count("load.outside") && job.column == context.columns - 1;
  for (int ry = 0; ry < REGION_H; ry++)
    for (int rx = 0; rx < REGION_W; rx++) {
      int index = ry * REGION_W + rx;
      uint32_t word = job.received[index];
      int x = job.column * TILE_W + rx - 1, y = job.row * TILE_H + ry - 1;
      bool inside = x >= 0 && y >= 0 && x < context.width && y < context.height;
      std::string where = format("region (%d, %d) pixel (%d, %d)", rx, ry, x, y);
      if (options.corrupt.count("load.flags") && rx == 7 && ry == 7) word |= 1u << 8;
      if ((word >> 8) & 1 || (word >> 17) & 1) {
        if (!bits_bad++) bits_text = format("%s: word %05x has raised or spare set", where.c_str(), word);
      }
      uint8_t j = static_cast<uint8_t>(word), i = static_cast<uint8_t>(word >> 9);
      if (!inside) {
        bool bad = j != 0 || i != 0;
        if (corrupt_outside && rx == REGION_W - 1 && ry == 5) bad = !bad;
        if (bad && !outside_bad++)
          outside_text = format("%s outside the %dx%d frame: J %d I %d", where.c_str(), context.width, context.height, j, i);
        continue;
      }
      if (i != job.expected_i[index] && !mask_bad++)
        mask_text = format("%s: I %d, mask %d", where.c_str(), i, job.expected_i[index]);
      if (j == job.expected_j[index]) continue;
      if (!job.from_view[index]) {
        if (!marker_bad++)
          marker_text = format("%s: J %d, initial marker %d (mode %d offset %d)", where.c_str(), j,
                               job.expected_j[index], context.mode, context.offset);
        continue;
      }
      // A neighbour storing while this region loads may be read old or new.
      bool alternative = false;
      for (auto& other : jobs) {
        if (other.get() == &job || other->context != job.context || other->cancelled) continue;
        if (other->row != y / TILE_H || other->column != x / TILE_W) continue;
        if (other->dispatched > job.load_last || (other->committed && other->commit_cycle < job.dispatched)) continue;
        int pixel = (y - other->row * TILE_H) * TILE_W + (x - other->column * TILE_W);
        if (pixel / 2 >= other->store_beats) continue;
        uint8_t stored = context.output ? static_cast<uint8_t>(other->store_i[pixel] - other->store_j[pixel])
                                        : other->store_j[pixel];
        uint8_t value = context.output ? static_cast<uint8_t>(i - stored) : stored;
        if (value == j) alternative = true;
      }
      if (!alternative && options.verbose && result_bad < 40)
        std::printf("  job %d region (%d, %d) pixel (%d, %d): J %d I %d, expected J %d\n", job.id, rx, ry, x, y, j, i,
                    job.expected_j[index]);
      if (!alternative && !result_bad++)
        result_text = format("%s: J %d, expected %d from the result buffer (%s)", where.c_str(), j,
                             job.expected_j[index], context.output ? "residue" : "reconstruction");
    }
  std::string name = format("job %d context %d tile (%d, %d) from_result %03x: ", job.id, job.context, job.row,
                            job.column, job.from_result);
  auto verdict = [&](const char* check, int bad, const std::string& text) {
    if (bad) checks.fail(check, name + text + format(" (%d pixels)", bad));
    else checks.pass(check);
  };
  verdict("load.outside", outside_bad, outside_text);
  verdict("load.mask", mask_bad, mask_text);
  verdict("load.marker", marker_bad, marker_text);
  verdict("load.result", result_bad, result_text);
  verdict("load.flags", bits_bad, bits_text);

  // reference model of this visit on the region as the engine received it
  mr_region region;
  for (int ry = 0; ry < REGION_H; ry++)
    for (int rx = 0; rx < REGION_W; rx++) {
      uint32_t word = job.received[ry * REGION_W + rx];
      region.j[ry][rx] = static_cast<uint8_t>(word);
      region.i[ry][rx] = static_cast<uint8_t>(word >> 9);
    }
  mr_visit(&region, &job.model_stats);
  job.model_j.assign(TILE_W * TILE_H, 0);
  for (int y = 0; y < TILE_H; y++)
    for (int x = 0; x < TILE_W; x++) job.model_j[y * TILE_W + x] = region.j[y + 1][x + 1];
  if (options.corrupt.count("engine.j")) job.model_j[TILE_W + 3] ^= 1;
  if (options.corrupt.count("engine.record")) job.model_stats.passes++;
  job.model_run = true;

  // read after write: pixels of a neighbour committed in the cycle before
  // the dispatch whose new value differs from what the buffer held before
  if (job.raw_dispatch) {
    for (auto& other : jobs) {
      if (other->context != job.context || !other->committed || other->commit_cycle != job.raw_commit_cycle ||
          other->prior_view.empty())
        continue;
      int changed = 0;
      for (int ry = 0; ry < REGION_H; ry++)
        for (int rx = 0; rx < REGION_W; rx++) {
          if (!job.from_view[ry * REGION_W + rx]) continue;
          int x = job.column * TILE_W + rx - 1, y = job.row * TILE_H + ry - 1;
          if (y / TILE_H != other->row || x / TILE_W != other->column) continue;
          int pixel = (y - other->row * TILE_H) * TILE_W + (x - other->column * TILE_W);
          uint8_t stored = context.output ? static_cast<uint8_t>(other->store_i[pixel] - other->store_j[pixel])
                                          : other->store_j[pixel];
          if (stored != other->prior_view[pixel]) changed++;
        }
      job.raw_changed_pixels += changed;
    }
    if (job.raw_changed_pixels > 0) {
      raw_jobs++;
      raw_pixels += static_cast<uint64_t>(job.raw_changed_pixels);
    }
  }
}

void Bench::finish_store(Job& job) {
  if (!job.model_run) {
    checks.fail("engine.j", format("job %d: store finished before its load", job.id));
    return;
  }
  int bad_j = 0, bad_i = 0;
  std::string text;
  for (int y = 0; y < TILE_H; y++)
    for (int x = 0; x < TILE_W; x++) {
      int pixel = y * TILE_W + x;
      if (job.store_j[pixel] != job.model_j[pixel] && !bad_j++)
        text = format("pixel (%d, %d) J %d, model %d", x, y, job.store_j[pixel], job.model_j[pixel]);
      uint8_t loaded_i = static_cast<uint8_t>(job.received[(y + 1) * REGION_W + x + 1] >> 9);
      if (job.store_i[pixel] != loaded_i) bad_i++;
    }
  if (bad_j || bad_i)
    checks.fail("engine.j", format("job %d context %d tile (%d, %d): %d J and %d I differ from the model, first %s",
                                   job.id, job.context, job.row, job.column, bad_j, bad_i, text.c_str()));
  else checks.pass("engine.j");
}

// A commit must follow the acknowledge of every line of the store on both
// channels, carry the engine's own completion record, and find the whole
// tile in the result buffer.
void Bench::on_commit_presented(Job& job) {
  job.commit_presented = true;
  const Context& context = contexts[job.context];
  Completion record = decode_completion(top->dma_commit);
  bool record_ok = record.context == job.context && record.row == job.row && record.column == job.column &&
                   job.done_seen && top->dma_commit == job.done_record && top->dma_commit_engine == job.engine;
  if (options.corrupt.count("commit.record")) record_ok = !record_ok;
  if (!record_ok)
    checks.fail("commit.record", format("engine %d: commit context %d tile (%d, %d) record %011llx for job %d context "
                                        "%d tile (%d, %d) with engine record %011llx%s", top->dma_commit_engine,
                                        record.context, record.row, record.column,
                                        static_cast<unsigned long long>(top->dma_commit), job.id, job.context, job.row,
                                        job.column, static_cast<unsigned long long>(job.done_record),
                                        job.done_seen ? "" : " (engine has not completed)"));
  else checks.pass("commit.record");

  if (job.lines_acked[0] != job.lines_expected[0] || job.lines_acked[1] != job.lines_expected[1])
    checks.fail("commit.order", format("job %d tile (%d, %d): commit with %d + %d lines acknowledged of %d + %d",
                                       job.id, job.row, job.column, job.lines_acked[0], job.lines_acked[1],
                                       job.lines_expected[0], job.lines_expected[1]));
  else if (job.last_ack == sys_cycle)
    checks.fail("commit.order", format("job %d tile (%d, %d): commit in the cycle of the last acknowledge", job.id,
                                       job.row, job.column));
  else checks.pass("commit.order");

  int bad = 0;
  std::string text;
  for (int line = 0; line < TILE_H; line++) {
    int y = job.row * TILE_H + line;
    if (y >= context.height) break;
    for (int local_x = 0; local_x < TILE_W; local_x++) {
      int x = job.column * TILE_W + local_x;
      if (x >= context.width) break;
      int pixel = line * TILE_W + local_x;
      uint8_t expected = context.output ? static_cast<uint8_t>(job.store_i[pixel] - job.store_j[pixel])
                                        : job.store_j[pixel];
      uint8_t got = peek_pixel(context.result_buffer, x, y);
      if (options.corrupt.count("store.complete") && line == 9 && local_x == 9) expected ^= 1;
      if (got != expected && !bad++) text = format("pixel (%d, %d) holds %d, stored form %d", x, y, got, expected);
    }
  }
  if (bad || job.store_beats != STORE_BEATS)
    checks.fail("store.complete", format("job %d tile (%d, %d) at commit: %d pixels not in the result buffer, first %s; "
                                         "%d store beats", job.id, job.row, job.column, bad, text.c_str(),
                                         job.store_beats));
  else checks.pass("store.complete");
}

void Bench::commit(Job& job, uint64_t record, int engine) {
  Context& context = contexts[job.context];
  if (options.verbose)
    std::printf("[%llu] job %d committed on engine %d%s\n", static_cast<unsigned long long>(sys_cycle), job.id, engine,
                job.cancelled ? " (cancelled job)" : "");
  job.committed = true;
  job.commit_cycle = sys_cycle;
  if (!job.cancelled) {
    engine_jobs[engine].pop_front();
    context.live_jobs--;
  }
  Completion done = decode_completion(record);

  // committed view of the result buffer, keeping what it held before
  job.prior_view.assign(TILE_W * TILE_H, 0);
  for (int line = 0; line < TILE_H; line++) {
    int y = job.row * TILE_H + line;
    if (y >= context.height) break;
    for (int local_x = 0; local_x < TILE_W; local_x++) {
      int x = job.column * TILE_W + local_x;
      if (x >= context.width) break;
      int pixel = line * TILE_W + local_x;
      job.prior_view[pixel] = context.view[static_cast<size_t>(y) * context.grid_width() + x];
      context.view[static_cast<size_t>(y) * context.grid_width() + x] =
          context.output ? static_cast<uint8_t>(job.store_i[pixel] - job.store_j[pixel]) : job.store_j[pixel];
    }
  }
  context.last_commit = sys_cycle;
  if (job.cancelled || context.abandoned) return;

  // scheduler rule 4: visited, flagged neighbours dirty, busy cleared
  int tile = context.tile_index(job.row, job.column);
  context.visited[tile] = 1;
  for (int flag = 0; flag < 8; flag++) {
    if (!((done.flags >> flag) & 1)) continue;
    int row = job.row + FLAG_ROW[flag], column = job.column + FLAG_COLUMN[flag];
    if (row < 0 || column < 0 || row >= context.rows || column >= context.columns) continue;
    context.dirty[context.tile_index(row, column)] = 1;
  }
  context.busy[tile] = 0;
  if (on_commit) on_commit(job);
}

// DMA transfer counts: not zero while a job of the context is held, zero
// once none is
void Bench::check_counts() {
  for (int id = 0; id < CONTEXTS; id++) {
    int count = static_cast<int>(field(top->context_transfers, 4 * id, 4));
    int live = 0, maybe = 0;
    for (int engine = 0; engine < ENGINES; engine++)
      for (Job* job : engine_jobs[engine])
        if (job->context == id && !job->commit_presented) live++;
    for (Job* job : cancelled_jobs)
      if (job->context == id && !job->committed && !job->retired) maybe++;
    if (options.corrupt.count("transfers.count")) live = 0;
    if (live != live_last[id]) {
      live_last[id] = live;
      live_changed[id] = sys_cycle;
    }
    if (sys_cycle < live_changed[id] + 3 || maybe) continue;
    if (live > 0 && count == 0)
      checks.fail("transfers.count", format("context %d: count 0 with %d jobs held (cycle %llu)", id, live,
                                            static_cast<unsigned long long>(sys_cycle)));
    else if (live == 0 && count != 0)
      checks.fail("transfers.count", format("context %d: count %d with no job held (cycle %llu)", id, count,
                                            static_cast<unsigned long long>(sys_cycle)));
  }
}

void Bench::check_marker_outputs() {
  for (int id = 0; id < CONTEXTS; id++) {
    const Context& context = contexts[id];
    bool open = field(top->context_marker_open, id, 1);
    if (!open) marker_open_since[id] = 0;
    else if (!marker_open_since[id]) marker_open_since[id] = sys_cycle;
    if (!context.in_use || !open) continue;
    // the writer restarts the context on the edge after the open flag
    // rises, and its line count follows a cycle later
    if (sys_cycle < marker_open_since[id] + 3) continue;
    int lines = static_cast<int>(field(top->marker_lines, 12 * id, 12));
    int written = 0;
    while (written < context.height &&
           host_words_written[id][written] >= words_of(context.width))
      written++;
    if (lines > written)
      checks.fail("marker.lines", format("context %d: %d lines counted, only %d written", id, lines, written));
    bool gap = field(top->marker_gap, id, 1);
    if (gap && !marker_gap_expected[id])
      checks.fail("marker.gap", format("context %d: gap flagged with every packet in order", id));
  }
}

// driving after each rising edge

void Bench::drive_sys() {
  // commit port
  if (commit_stall_percent > 0) commit_ready_now = !random.chance(commit_stall_percent);
  else commit_ready_now = true;
  top->dma_commit_ready = commit_ready_now;

  drive_context_table();
  drive_job();
  drive_ports();
  drive_marker();
}

// The port shows the oldest job dispatched by a test, else the
// scheduler's pick among the scheduled contexts in turn.
void Bench::drive_job() {
  if (!job_presenting && pending_dispatch.empty()) {
    for (int k = 0; k < CONTEXTS && pending_dispatch.empty(); k++) {
      int id = (schedule_turn + k) % CONTEXTS;
      if (contexts[id].in_use && contexts[id].scheduled && !contexts[id].abandoned) {
        schedule(id);
        if (!pending_dispatch.empty()) schedule_turn = id + 1;
      }
    }
  }
  if (!job_presenting && !pending_dispatch.empty()) {
    presented_job = pending_dispatch.front();
    pending_dispatch.pop_front();
    job_presenting = true;
  }
  top->dma_job_valid = job_presenting;
  if (job_presenting) {
    top->dma_job_engine = static_cast<uint8_t>(presented_job->engine);
    top->dma_job_context = static_cast<uint8_t>(presented_job->context);
    top->dma_job_row = static_cast<uint8_t>(presented_job->row);
    top->dma_job_column = static_cast<uint8_t>(presented_job->column);
    top->dma_job_from_result = static_cast<uint16_t>(presented_job->from_result);
  }
}

void Bench::present_now() {
  drive_job();
  top->eval();
}

// After an engine reset the DMA drops the jobs it held, so the counts of
// their contexts must come back to zero.
bool Bench::settle_reset(uint64_t limit) {
  auto settled = [&] {
    for (Job* job : cancelled_jobs)
      if (!job->committed && !job->retired && field(top->context_transfers, 4 * job->context, 4) != 0) return false;
    return true;
  };
  bool ok = run_until(settled, limit, "DMA counts back to zero after the engine reset");
  if (ok) checks.pass("transfers.count");
  else checks.fail("transfers.count", "counts of the abandoned contexts stay above zero after the engine reset");
  for (Job* job : cancelled_jobs) job->retired = true;
  return ok;
}

void Bench::drive_ports() {
  uint32_t valid = 0, write = 0, enable = 0;
  uint64_t line = 0, word = 0;
  uint32_t buffer = 0, last = 0;
  for (int port = 0; port < 4; port++) {
    if (!port_requests[port].empty()) {
      ClientRequest& request = port_requests[port].front();
      if (request.issued == 0) {
        request.issued = sys_cycle;
        if (request.write)
          for (size_t k = 0; k < request.data.size(); k++) port_words[port].push_back({request.data[k], request.enable[k]});
      }
      valid |= 1u << port;
      write |= static_cast<uint32_t>(request.write) << port;
      buffer |= static_cast<uint32_t>(request.buffer) << (5 * port);
      set_field(line, 11 * port, 11, static_cast<uint64_t>(request.line));
      set_field(word, 9 * port, 9, static_cast<uint64_t>(request.word));
      last |= static_cast<uint32_t>(request.last) << (6 * port);
    }
    uint32_t data = port_words[port].empty() ? 0 : port_words[port].front().first;
    uint8_t lanes = port_words[port].empty() ? 0 : port_words[port].front().second;
    top->port_wr_data[port] = data;
    enable |= static_cast<uint32_t>(lanes) << (4 * port);
  }
  top->port_req_valid = valid;
  top->port_req_write = write;
  top->port_req_buffer = buffer;
  top->port_req_line = line;
  top->port_req_word = word;
  top->port_req_last = last;
  top->port_wr_enable = enable;
}

void Bench::drive_marker() {
  if (!marker_active && !marker_queue.empty()) {
    if (marker_idle > 0) marker_idle--;
    else marker_active = true;
  }
  top->marker_valid = marker_active;
  if (marker_active) {
    const MarkerPacket& packet = marker_queue.front();
    top->marker_tag = packet.tag;
    top->marker_line = packet.line;
    top->marker_x = packet.x;
    top->marker_sequence = packet.sequence;
    top->marker_data = packet.words[marker_beat];
    top->marker_last = marker_beat + 1 == packet.words.size();
  }
}

// scheduler role

unsigned Bench::visited_pattern(const Context& context, int row, int column) const {
  unsigned bits = 0;
  for (int dr = -1; dr <= 1; dr++)
    for (int dc = -1; dc <= 1; dc++) {
      int r = row + dr, c = column + dc;
      if (r < 0 || c < 0 || r >= context.rows || c >= context.columns) continue;
      if (context.visited[context.tile_index(r, c)]) bits |= 1u << ((dr + 1) * 3 + dc + 1);
    }
  return bits;
}

int Bench::held_jobs(int engine) const {
  int held = static_cast<int>(engine_jobs[engine].size());
  if (job_presenting && presented_job->engine == engine) held++;
  for (Job* job : pending_dispatch)
    if (job->engine == engine) held++;
  return held;
}

// the engine holding the fewest jobs, or -1 if every engine holds two
int Bench::free_engine() {
  int best = -1, best_held = 2;
  for (int k = 0; k < ENGINES; k++) {
    int engine = (engine_turn + k) % ENGINES;
    int held = held_jobs(engine);
    if (held < best_held) {
      best = engine;
      best_held = held;
    }
  }
  if (best >= 0) engine_turn = best + 1;
  return best;
}

bool Bench::dispatch(int context_id, int row, int column, unsigned from_result, int engine) {
  if (engine < 0) engine = free_engine();
  if (engine < 0) return false;
  auto job = std::make_unique<Job>();
  job->id = next_job_id++;
  job->context = context_id;
  job->row = row;
  job->column = column;
  job->from_result = from_result;
  job->engine = engine;
  Context& context = contexts[context_id];
  if (context.last_commit + 1 >= sys_cycle && context.last_commit > 0) {
    job->raw_dispatch = true;
    job->raw_commit_cycle = context.last_commit;
  }
  context.busy[context.tile_index(row, column)] = 1;
  context.dirty[context.tile_index(row, column)] = 0;
  pending_dispatch.push_back(job.get());
  jobs.push_back(std::move(job));
  return true;
}

// Rules 1, 2, 5 and 6: first visits as a wavefront once the lines are
// there, then dirty tiles, preferring tiles with no busy neighbour.
void Bench::schedule(int context_id) {
  Context& context = contexts[context_id];
  if (pending_dispatch.size() > 0) return;
  int engine = free_engine();
  if (engine < 0) return;
  int lines = context.height;
  if (context.mode == 2 && context.marker_open) lines = static_cast<int>(field(top->marker_lines, 12 * context_id, 12));
  auto exists = [&](int r, int c) { return r >= 0 && c >= 0 && r < context.rows && c < context.columns; };
  auto busy_near = [&](int r, int c) {
    for (int dr = -1; dr <= 1; dr++)
      for (int dc = -1; dc <= 1; dc++)
        if ((dr || dc) && exists(r + dr, c + dc) && context.busy[context.tile_index(r + dr, c + dc)]) return true;
    return false;
  };
  int pick_row = -1, pick_column = -1;
  for (int r = 0; r < context.rows && pick_row < 0; r++)
    for (int c = 0; c < context.columns && pick_row < 0; c++) {
      int tile = context.tile_index(r, c);
      if (context.visited[tile] || context.busy[tile] || !context.dirty[tile]) continue;
      if (std::min(context.height, r * TILE_H + TILE_H + 1) > lines) continue;
      bool ready = true;
      if (context.first_visit_wavefront) {
        const int dr[4] = {0, -1, -1, -1}, dc[4] = {-1, -1, 0, 1};
        for (int k = 0; k < 4; k++)
          if (exists(r + dr[k], c + dc[k]) && !context.visited[context.tile_index(r + dr[k], c + dc[k])]) ready = false;
      }
      if (ready) {
        pick_row = r;
        pick_column = c;
      }
    }
  if (pick_row < 0) {
    int fallback_row = -1, fallback_column = -1;
    for (int r = 0; r < context.rows && pick_row < 0; r++)
      for (int c = 0; c < context.columns && pick_row < 0; c++) {
        int tile = context.tile_index(r, c);
        if (!context.visited[tile] || context.busy[tile] || !context.dirty[tile]) continue;
        if (!busy_near(r, c) || dispatch_adjacent) {
          pick_row = r;
          pick_column = c;
        } else if (fallback_row < 0) {
          fallback_row = r;
          fallback_column = c;
        }
      }
    if (pick_row < 0 && fallback_row >= 0) {
      pick_row = fallback_row;
      pick_column = fallback_column;
    }
  }
  if (pick_row < 0) return;
  dispatch(context_id, pick_row, pick_column, visited_pattern(context, pick_row, pick_column), engine);
}

bool Bench::converged(int context_id) const {
  const Context& context = contexts[context_id];
  for (size_t tile = 0; tile < context.visited.size(); tile++)
    if (!context.visited[tile] || context.dirty[tile] || context.busy[tile]) return false;
  return true;
}

bool Bench::idle() const {
  if (job_presenting || !pending_dispatch.empty()) return false;
  for (int engine = 0; engine < ENGINES; engine++)
    if (!engine_jobs[engine].empty()) return false;
  for (int port = 0; port < 4; port++)
    if (!port_requests[port].empty() || !port_words[port].empty() || !read_expect[port].empty()) return false;
  if (!marker_queue.empty()) return false;
  for (int id = 0; id < CONTEXTS; id++)
    if (field(top->marker_busy, id, 1)) return false;
  return access_queue[0].empty() && access_queue[1].empty();
}

bool Bench::drain(uint64_t limit) {
  bool ok = run_until([&] { return idle(); }, limit, "drain of every job and transfer");
  run(16);
  if (!ok) {
    for (int engine = 0; engine < ENGINES; engine++)
      for (Job* job : engine_jobs[engine])
        checks.fail("commit.once", format("job %d context %d tile (%d, %d) on engine %d never committed (loaded %d, "
                                          "stored %d, done %d, lines %d + %d of %d + %d)", job->id, job->context,
                                          job->row, job->column, engine, job->load_beats, job->store_beats,
                                          job->done_seen, job->lines_acked[0], job->lines_acked[1],
                                          job->lines_expected[0], job->lines_expected[1]));
  }
  for (int id = 0; id < CONTEXTS; id++) {
    int count = static_cast<int>(field(top->context_transfers, 4 * id, 4));
    if (count != 0) checks.fail("transfers.count", format("context %d: count %d after the drain", id, count));
    else checks.pass("transfers.count");
  }
  return ok;
}

bool Bench::run_to_convergence(const std::vector<int>& context_ids, uint64_t limit) {
  for (int id : context_ids) contexts[id].scheduled = true;
  bool ok = run_until(
      [&] {
        for (int id : context_ids)
          if (!converged(id)) return false;
        return true;
      },
      limit, "convergence");
  for (int id : context_ids) contexts[id].scheduled = false;
  return ok;
}

// The result buffer at convergence against the whole-frame reconstruction
void Bench::check_frame(int context_id) {
  Context& context = contexts[context_id];
  std::vector<uint8_t> j = context.marker;
  mr_image mask{context.width, context.height, context.mask.data()};
  mr_image image{context.width, context.height, j.data()};
  mr_reconstruct_hybrid(&mask, &image);
  std::vector<uint8_t> expected = j;
  if (context.output) {
    mr_image residue{context.width, context.height, expected.data()};
    mr_residue(&mask, &image, &residue);
  }
  if (options.corrupt.count("frame.result")) expected[0] ^= 1;
  int bad = 0;
  std::string text;
  for (int y = 0; y < context.height; y++)
    for (int x = 0; x < context.width; x++) {
      uint8_t got = peek_pixel(context.result_buffer, x, y);
      uint8_t want = expected[static_cast<size_t>(y) * context.width + x];
      if (got != want && !bad++) text = format("pixel (%d, %d) %d, model %d", x, y, got, want);
    }
  if (bad)
    checks.fail("frame.result", format("context %d %dx%d mode %d %s: %d pixels differ, first %s", context_id,
                                       context.width, context.height, context.mode,
                                       context.output ? "residue" : "reconstruction", bad, text.c_str()));
  else checks.pass("frame.result");
  check_result_buffer(context_id);
}

// Every byte of the tile grid holds what was committed, or the canary
// where nothing may write
void Bench::check_result_buffer(int context_id) {
  Context& context = contexts[context_id];
  int bad = 0;
  std::string text;
  int grid_width = context.grid_width();
  for (int y = 0; y < context.rows * TILE_H; y++)
    for (int x = 0; x < grid_width; x++) {
      uint8_t got = peek_pixel(context.result_buffer, x, y);
      uint8_t want = context.view[static_cast<size_t>(y) * grid_width + x];
      if (options.corrupt.count("store.buffer") && x == grid_width - 1 && y == 0) want ^= 1;
      if (got != want && !bad++)
        text = format("pixel (%d, %d) %d, expected %d%s", x, y, got, want,
                      x >= context.width || y >= context.height ? " (outside the frame)" : "");
    }
  if (bad) checks.fail("store.buffer", format("context %d: %d bytes of the result buffer differ, first %s", context_id,
                                              bad, text.c_str()));
  else checks.pass("store.buffer");
}

// host markers and bench clients

void Bench::send_marker_packet(const MarkerPacket& packet) { marker_queue.push_back(packet); }

void Bench::send_marker_line(int context_id, int line, uint16_t sequence, bool expect_taken) {
  Context& context = contexts[context_id];
  for (int x0 = 0; x0 < context.width; x0 += 1024) {
    MarkerPacket packet;
    packet.tag = context.frame;
    packet.line = static_cast<uint16_t>(line);
    packet.x = static_cast<uint16_t>(x0);
    packet.sequence = sequence++;
    packet.context = expect_taken ? context_id : -1;
    int pixels = std::min(1024, context.width - x0);
    for (int x = x0; x < x0 + pixels; x += 4) {
      uint32_t word = 0;
      for (int lane = 0; lane < 4; lane++)
        word |= static_cast<uint32_t>(context.host[static_cast<size_t>(line) * context.width + x + lane]) << (8 * lane);
      packet.words.push_back(word);
      if (expect_taken)
        for (int lane = 0; lane < 4; lane++)
          host_expected_written[context_id][static_cast<size_t>(line) * context.width + x + lane] = 1;
    }
    marker_queue.push_back(packet);
  }
}

void Bench::camera_write_frame(Context& context) {
  int words = words_of(context.width);
  for (int y = 0; y < context.height; y++)
    for (int first = 0; first < words; first += 64) {
      ClientRequest request;
      request.write = true;
      request.buffer = context.mask_buffer;
      request.line = y;
      request.word = first;
      int count = std::min(64, words - first);
      request.last = count - 1;
      for (int k = 0; k < count; k++) {
        uint32_t word = 0;
        for (int lane = 0; lane < 4; lane++) {
          int x = 4 * (first + k) + lane;
          if (x < context.width) word |= static_cast<uint32_t>(context.mask_at(x, y)) << (8 * lane);
        }
        request.data.push_back(word);
        request.enable.push_back(0xF);
      }
      port_requests[CLIENT_CAMERA + (y & 1)].push_back(request);
    }
}

void Bench::result_read_frame(Context& context) { read_buffer(context.result_buffer, context.width, context.height); }

// reads through the result client, in bursts of up to 64 words
void Bench::read_buffer(int buffer, int width, int height) {
  int words = words_of(width);
  for (int y = 0; y < height; y++)
    for (int first = 0; first < words; first += 64) {
      ClientRequest request;
      request.buffer = buffer;
      request.line = y;
      request.word = first;
      request.last = std::min(64, words - first) - 1;
      port_requests[2 + (y & 1)].push_back(request);
    }
}

// clk_eng reset: held for the given clk_eng cycles; every job in flight is
// abandoned, as the scheduler does
void Bench::engine_reset(int eng_clocks) {
  for (int engine = 0; engine < ENGINES; engine++) {
    for (Job* job : engine_jobs[engine]) {
      job->cancelled = true;
      contexts[job->context].live_jobs--;
      contexts[job->context].abandoned = true;
      cancelled_jobs.push_back(job);
    }
    engine_jobs[engine].clear();
  }
  if (job_presenting) pending_dispatch.push_front(presented_job);
  for (Job* job : pending_dispatch) {
    Context& context = contexts[job->context];
    context.busy[context.tile_index(job->row, job->column)] = 0;
    context.dirty[context.tile_index(job->row, job->column)] = 1;
    job->cancelled = true;
    job->retired = true;
  }
  pending_dispatch.clear();
  job_presenting = false;
  presented_job = nullptr;
  top->dma_job_valid = 0;
  if (options.verbose)
    std::printf("[%llu] engine reset for %d clk_eng cycles\n", static_cast<unsigned long long>(sys_cycle), eng_clocks);
  top->rst_eng = 1;
  rst_eng_high = true;
  rst_eng_since_sys = sys_cycle;
  uint64_t until = eng_cycle + static_cast<uint64_t>(eng_clocks);
  while (eng_cycle < until) tick();
  top->rst_eng = 0;
  rst_eng_high = false;
}

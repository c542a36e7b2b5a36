// Scheduler bench: clocks, the roles around the scheduler and the checks on what it does
#include "bench.h"

#include "Vtile_scheduler.h"
#include "verilated.h"

#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>

std::string format(const char* pattern, ...) {
  char buffer[600];
  va_list arguments;
  va_start(arguments, pattern);
  std::vsnprintf(buffer, sizeof buffer, pattern, arguments);
  va_end(arguments);
  return buffer;
}

uint64_t Random::next() {
  state += 0x9E3779B97F4A7C15ull;
  uint64_t z = state;
  z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
  z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
  return z ^ (z >> 31);
}

void CheckBook::fail(const std::string& check, const std::string& message) {
  Counts& entry = counts[check];
  entry.failed++;
  total_failures++;
  if (entry.failed <= 5)
    std::printf("FAIL %s: %s [clk_sys %llu]\n", check.c_str(), message.c_str(),
                static_cast<unsigned long long>(clock ? *clock : 0));
  if (entry.failed == 6) std::printf("FAIL %s: further failures of this check not shown\n", check.c_str());
}

void CheckBook::report() const {
  std::printf("\n%-22s %10s %8s\n", "check", "passed", "failed");
  for (const auto& [name, entry] : counts)
    std::printf("%-22s %10llu %8llu\n", name.c_str(), static_cast<unsigned long long>(entry.passed),
                static_cast<unsigned long long>(entry.failed));
}

namespace {

// neighbour offsets in the order of the completion flags: N, NE, E, SE, S, SW, W, NW
const int FLAG_ROW[8] = {-1, -1, 0, 1, 1, 1, 0, -1};
const int FLAG_COLUMN[8] = {0, 1, 1, 1, 0, -1, -1, -1};

}  // namespace

Bench::Bench(const Options& bench_options)
    : options(bench_options), random(bench_options.seed), top(new Vtile_scheduler) {
  checks.clock = &cycle;
  top->clk = 0;
  top->rst = 1;
  top->eval();
}

Bench::~Bench() = default;

bool Bench::run_until(const std::function<bool()>& done, uint64_t limit, const std::string& what) {
  for (uint64_t k = 0; k < limit; k++) {
    if (done()) return true;
    tick();
  }
  if (done()) return true;
  checks.fail("bench.progress", "waited " + std::to_string(limit) + " cycles for " + what);
  return false;
}

int Bench::frame_in_context(int context) const {
  int owner = context_owner[context];
  if (owner >= 0 && frames[static_cast<size_t>(owner)].live()) return owner;
  return -1;
}

int Bench::capture(const Plan& plan) {
  Frame frame;
  frame.id = static_cast<int>(frames.size());
  frame.plan = plan;
  frame.number = next_number++;
  frame.width = plan.width;
  frame.height = plan.height;
  frame.marker_mode = plan.marker_mode;
  frame.offset = plan.offset;
  frame.output = plan.output;
  frame.geometry_bad = plan.width < 8 || plan.width > 2048 || plan.width % 4 != 0 || plan.height < 2 ||
                       plan.height > 2048;
  frame.columns = (plan.width + 127) / 128;
  frame.rows = (plan.height + 63) / 64;
  if (!frame.geometry_bad) frame.tiles.resize(static_cast<size_t>(frame.rows * frame.columns));
  frame.required = plan.end_flags;
  frame.allowed = plan.end_flags;
  if (plan.lines >= 0 && plan.lines < plan.height) frame.required |= FLAG_SHORT, frame.allowed |= FLAG_SHORT;
  if (plan.marker_mode == 2 && (plan.marker_gap_at >= 0 || (plan.marker_lines >= 0 && plan.marker_lines < plan.height)))
    frame.required |= FLAG_MARKER, frame.allowed |= FLAG_MARKER;
  if (frame.geometry_bad) frame.required = frame.allowed = FLAG_GEOMETRY;
  frames.push_back(frame);
  plans.push_back(frame.id);
  return frame.id;
}

// one clk_sys cycle: inputs, handshakes before the edge, the edge, then the books
void Bench::tick() {
  drive();
  top->clk = 0;
  top->eval();

  sample = Sample();
  sample.accept = top->frame_accept;
  sample.drop = top->frame_drop;
  sample.accept_context = top->accept_context;
  sample.accept_buffer = top->accept_buffer;
  sample.job_valid = top->dma_job_valid;
  sample.job = top->dma_job_valid && top->dma_job_ready;
  sample.job_engine = top->dma_job_engine;
  sample.job_context = top->dma_job_context;
  sample.job_tile = top->dma_job_tile;
  sample.job_from_result = top->dma_job_from_result;
  sample.commit = top->dma_commit_valid && top->dma_commit_ready;
  sample.report = top->report_valid && top->report_ready;
  sample.report_word = top->report_status_word;
  sample.report_last = top->report_status_last;
  sample.report_number = top->report_number;
  sample.report_buffer = top->report_buffer;
  sample.report_width = top->report_width;
  sample.report_height = top->report_height;
  sample.report_residue = top->report_residue;
  sample.report_status_only = top->report_status_only;
  sample.report_last_pixel_time = top->report_last_pixel_time;
  time_us = top->time_us;

  if (rst && reset_age > 0) {
    bool quiet = !top->dma_job_valid && !top->dma_commit_ready && !top->report_valid && !top->frame_accept &&
                 !top->frame_drop;
    checks.expect("reset.ready", quiet != corrupt("reset.ready"), "a valid, ready or answer output is high during reset");
  }
  if (sample.job_valid && job_valid_since == 0) job_valid_since = cycle;
  judge_commit();

  top->clk = 1;
  top->eval();
  cycle++;
  reset_age = rst ? reset_age + 1 : 0;
  // Flops start at random values here and at their configured state in the
  // device, so RTL assertions are checked from the eighth edge of the first
  // reset on, once it has passed the local reset copies.
  if (!assertions_on && cycle >= 8) {
    assertions_on = true;
    Verilated::assertOn(true);
  }
  if (Verilated::gotFinish()) stop_on_assertion();
  if (rst) {
    job_valid_since = 0;
    commit_waiting = false;
    return;
  }

  if (sample.accept || sample.drop) on_accept();
  if (sample.job) on_job();
  if (sample.job || !top->dma_job_valid) job_valid_since = 0;
  if (sample.commit) {
    commit_waiting = true;
    commit_wait = 0;
    on_commit();
  }
  if (sample.report) on_report_beat();
  judge_time();
}

// An assertion of the RTL has fired and the model cannot go on: the run
// ends here with its counts.
void Bench::stop_on_assertion() {
  checks.fail("rtl.assertion", "an assertion of tile_scheduler failed, see the message above");
  checks.report();
  std::printf("1 passed, 1 failed\n");
  std::fflush(stdout);
  std::exit(1);
}

// inputs for the coming edge
void Bench::drive() {
  top->rst = rst;
  top->engine_reset = engine_reset;
  top->camera_reset = camera_reset;
  top->receive_reset = receive_reset;
  top->frame_width = reg_width;
  top->frame_height = reg_height;
  top->marker_mode = reg_mode;
  top->marker_offset = reg_offset;
  top->output_mode = reg_output;
  top->marker_timeout = marker_timeout;
  top->overdue_bound = overdue_bound;

  camera_step();
  marker_step();
  dma_step();

  // result formatter: two result frames held at most, each released later
  top->report_ready = !rst && formatter_held < 2 && random.chance(report_ready_percent);
  top->buffer_release = 0;
  top->buffer_release_id = random.below(32);
  if (!releases.empty() && releases.front().first <= cycle && !rst) {
    Frame& frame = frames[static_cast<size_t>(releases.front().second)];
    top->buffer_release = 1;
    top->buffer_release_id = frame.result_buffer;
    frame.released = true;
    formatter_held--;
    releases.pop_front();
  }
}

// The camera side of clk_sys: a start, the answer, lines and the end, one frame at a time.
void Bench::camera_step() {
  top->frame_start = 0;
  top->line_done = 0;
  top->frame_end = 0;
  top->line_done_context = random.below(CONTEXTS);
  top->frame_end_context = random.below(CONTEXTS);
  top->frame_end_flags = 0;
  if (rst || hold_camera) return;

  // The host writes the next frame's geometry once the start before it has
  // been answered, ahead of that frame's marker. The marker mode stays until
  // just before the start, so markers sent ahead also meet a mode change.
  if (!plans.empty()) {
    const Frame& next = frames[static_cast<size_t>(plans.front())];
    bool answered = capturing < 0 || (frames[static_cast<size_t>(capturing)].answered &&
                                      cycle >= frames[static_cast<size_t>(capturing)].accept_cycle + 4);
    if (answered && !next.plan.marker_before_geometry) write_geometry(next.plan.width, next.plan.height);
  }

  if (capturing < 0) {
    if (plans.empty() || cycle < next_event) return;
    // the registers are set ahead of the start, then the start is given
    Frame& frame = frames[static_cast<size_t>(plans.front())];
    write_geometry(frame.plan.width, frame.plan.height);
    reg_mode = frame.plan.marker_mode;
    reg_offset = frame.plan.offset;
    reg_output = frame.plan.output;
    top->frame_width = reg_width;
    top->frame_height = reg_height;
    top->marker_mode = reg_mode;
    top->marker_offset = reg_offset;
    top->output_mode = reg_output;
    if (frame.start_cycle == 0) {
      frame.start_cycle = cycle + 12;
      return;
    }
    if (cycle < frame.start_cycle) return;
    capturing = frame.id;
    waiting_answer = frame.id;
    plans.pop_front();
    top->frame_start = 1;
    top->frame_number = frame.number;
    top->next_frame = static_cast<uint16_t>(frame.number + 1);
    if (options.verbose)
      std::printf("  frame %u starts: %d x %d, mode %d%s\n", frame.number, frame.width, frame.height,
                  frame.marker_mode, frame.plan.end_flags ? ", with errors" : "");
    return;
  }
  Frame& frame = frames[static_cast<size_t>(capturing)];
  top->next_frame = static_cast<uint16_t>(frame.number + 1);
  if (!frame.answered) return;
  // a dropped frame still takes the camera its lines' time
  if (frame.dropped || !frame.accepted) {
    capturing = -1;
    int lines = frame.plan.lines < 0 ? std::min(frame.height, 2048) : frame.plan.lines;
    next_event = cycle + static_cast<uint64_t>(frame_gap + lines * frame.plan.line_interval);
    return;
  }
  if (cycle < next_event) return;
  int lines = frame.plan.lines < 0 ? frame.height : frame.plan.lines;
  if (frame.lines < lines && !camera_reset) {
    top->line_done = 1;
    top->line_done_context = frame.context;
    frame.lines++;
    refresh(frame);
    next_event = cycle + static_cast<uint64_t>(std::max(1, frame.plan.line_interval - 2 + random.below(5)));
    return;
  }
  if (camera_reset) return;
  top->frame_end = 1;
  top->frame_end_context = frame.context;
  top->frame_end_flags = frame.plan.end_flags;
  frame.ended = true;
  frame.end_cycle = cycle;
  frame.last_pixel_time = time_us;
  if (frame.plan.end_flags) abandon(frame, frame.plan.end_flags, true);
  capturing = -1;
  next_event = cycle + static_cast<uint64_t>(frame_gap);
  if (options.verbose) std::printf("  frame %u ends at %u us\n", frame.number, time_us);
}

void Bench::write_geometry(int width, int height) {
  if (width == reg_width && height == reg_height) return;
  reg_width = width;
  reg_height = height;
  top->frame_width = reg_width;
  top->frame_height = reg_height;
  geometry_cycle = cycle;
  for (Frame& frame : frames)
    if (frame.ahead_cycle != 0 && cycle <= frame.ahead_cycle + GEOMETRY_SETTLE) frame.ahead_settled = false;
}

// The host-marker writer: lines of the frame an open context, or the next frame's slot, names, at the plan's
// pace. The lines are counted per frame, so a frame whose marker began in the next frame's slot goes on from
// there once its context opens.
void Bench::marker_step() {
  for (int slot = 0; slot < MARKER_SLOTS; slot++) {
    bool next = slot == CONTEXTS;
    bool open = !rst && (next ? top->next_marker_open : top->context_marker_open[slot]);
    uint16_t number = next ? top->next_marker_frame : top->context_frame[slot];
    int owner = -1;
    if (open)
      for (const Frame& frame : frames)
        if (frame.number == number && frame.marker_mode == 2 && !frame.lost && !frame.retired &&
            !(next && frame.answered))
          owner = frame.id;
    if (!open || owner != marker_owner[slot] || receive_reset) {
      if (marker_owner[slot] >= 0 && !open) marker_busy[slot] = false;
      if (owner != marker_owner[slot]) {
        marker_owner[slot] = owner;
        const Frame* frame = owner >= 0 ? &frames[static_cast<size_t>(owner)] : nullptr;
        marker_next[slot] = cycle + (frame && frame->marker_lines == 0 ? static_cast<uint64_t>(frame->plan.marker_delay) : 0);
        marker_busy[slot] = false;
      }
    }
    if (receive_reset) marker_busy[slot] = false;
    if (owner < 0) {
      if (next) {
        top->next_marker_busy = marker_busy[slot];
        top->next_marker_gap = 0;
      } else {
        top->marker_busy[slot] = marker_busy[slot];
        top->marker_lines[slot] = random.below(2) ? 0 : top->marker_lines[slot];
        top->marker_gap[slot] = 0;
      }
      continue;
    }
    Frame& frame = frames[static_cast<size_t>(owner)];
    int target = frame.plan.marker_lines < 0 ? frame.height : frame.plan.marker_lines;
    // the next frame's marker waits for its geometry in the registers
    bool geometry_written = reg_width == frame.width && reg_height == frame.height &&
                            cycle >= geometry_cycle + GEOMETRY_SETTLE;
    bool held = next && frame.marker_lines == 0 && !geometry_written && !frame.plan.marker_before_geometry;
    if (!receive_reset && !held && frame.marker_lines < target && cycle >= marker_next[slot]) {
      if (next && frame.marker_lines == 0) {
        frame.ahead_cycle = cycle;
        frame.ahead_width = reg_width;
        frame.ahead_height = reg_height;
        frame.ahead_settled = cycle >= geometry_cycle + GEOMETRY_SETTLE;
      }
      marker_busy[slot] = true;
      frame.marker_lines++;
      if (frame.plan.marker_gap_at >= 0 && frame.marker_lines > frame.plan.marker_gap_at) frame.marker_gap = true;
      marker_next[slot] = cycle + static_cast<uint64_t>(frame.plan.marker_interval);
      refresh(frame);
    } else if (frame.marker_lines >= target && cycle >= marker_next[slot]) {
      marker_busy[slot] = false;
    }
    if (next) {
      top->next_marker_busy = marker_busy[slot];
      top->next_marker_gap = frame.marker_gap;
    } else {
      top->marker_busy[slot] = marker_busy[slot];
      top->marker_lines[slot] = frame.marker_lines;
      top->marker_gap[slot] = frame.marker_gap;
    }
  }
}

// Frame DMA and engines: two jobs an engine, a latency each, commits in engine order.
void Bench::dma_step() {
  bool flushing = engine_reset || cycle < flush_until;
  top->dma_job_ready = !rst && !flushing && random.chance(job_ready_percent);
  uint8_t available = 0;
  for (int engine = 0; engine < ENGINES; engine++)
    if (!flushing && engine_queue[engine].size() < 2) available |= static_cast<uint8_t>(1u << engine);
  top->engine_available = available;

  // finished jobs make their record
  for (int engine = 0; engine < ENGINES; engine++)
    for (int index : engine_queue[engine]) {
      Job& job = jobs[static_cast<size_t>(index)];
      if (!job.finished && cycle >= job.done_at && !flushing) {
        job.finished = true;
        job.record = make_record(job);
      }
    }

  // one commit offered at a time, the head of an engine's jobs, held until taken
  if (presented < 0 && !flushing && !random.chance(commit_hold_percent)) {
    int best = -1;
    for (int engine = 0; engine < ENGINES; engine++) {
      if (engine_queue[engine].empty()) continue;
      const Job& job = jobs[static_cast<size_t>(engine_queue[engine].front())];
      if (job.finished && (best < 0 || job.done_at < jobs[static_cast<size_t>(best)].done_at)) best = job.id;
    }
    if (best >= 0) {
      presented = best;
      jobs[static_cast<size_t>(best)].presented = true;
    }
  }
  top->dma_commit_valid = presented >= 0 && !rst;
  if (presented >= 0) {
    const Job& job = jobs[static_cast<size_t>(presented)];
    top->dma_commit = job.record;
    top->dma_commit_engine = job.engine;
  } else {
    top->dma_commit = random.next() & ((1ull << 43) - 1);
    top->dma_commit_engine = random.below(8);
  }

  int held[CONTEXTS] = {0, 0, 0, 0};
  for (int engine = 0; engine < ENGINES; engine++)
    for (int index : engine_queue[engine]) held[jobs[static_cast<size_t>(index)].context]++;
  for (int context = 0; context < CONTEXTS; context++) top->context_transfers[context] = std::min(held[context], 15);
}

uint64_t Bench::make_record(Job& job) {
  unsigned flags = 0;
  int passes = 2, overflows = 0;
  if (job.frame >= 0) {
    Frame& frame = frames[static_cast<size_t>(job.frame)];
    if (!frame.tiles.empty()) {
      Tile& tile = frame.tiles[static_cast<size_t>(job.tile)];
      int row = job.tile / frame.columns, column = job.tile % frame.columns;
      bool first = tile.visits == 0 && !tile.visited;
      for (int bit = 0; bit < 8; bit++) {
        if (!frame.exists(row + FLAG_ROW[bit], column + FLAG_COLUMN[bit])) continue;
        if (first ? random.chance(first_flag_percent) : tile.flag_budget > 0 && random.chance(revisit_flag_percent))
          flags |= 1u << bit;
      }
      if (!first && flags) tile.flag_budget--;
    }
  }
  if (random.chance(10)) {
    passes += 1 + random.below(3);
    overflows = 1 + random.below(400);
  }
  uint64_t row = static_cast<uint64_t>(job.tile >> 4), column = static_cast<uint64_t>(job.tile & 15);
  if (job.frame >= 0 && !frames[static_cast<size_t>(job.frame)].tiles.empty()) {
    const Frame& frame = frames[static_cast<size_t>(job.frame)];
    row = static_cast<uint64_t>(job.tile / frame.columns);
    column = static_cast<uint64_t>(job.tile % frame.columns);
  }
  return (static_cast<uint64_t>(job.context) << 41) | (row << 36) | (column << 32) | (uint64_t(flags) << 24) |
         (uint64_t(passes) << 16) | uint64_t(overflows);
}

void Bench::abandon(Frame& frame, unsigned flags, bool must) {
  frame.required |= must ? flags : 0;
  frame.allowed |= flags;
  if (must && !frame.must_abandon) {
    frame.must_abandon = true;
    frame.abandon_cycle = cycle;
  }
}

// answers to a start
void Bench::on_accept() {
  bool waiting = waiting_answer >= 0 && !(corrupt("contexts.answer") && frames[static_cast<size_t>(waiting_answer)].number == 1);
  checks.expect("contexts.answer", waiting, "an answer with no start waiting");
  if (waiting_answer < 0) return;
  Frame& frame = frames[static_cast<size_t>(waiting_answer)];
  waiting_answer = -1;
  frame.answered = true;
  frame.accept_cycle = cycle;
  if (sample.drop) {
    frame.dropped = true;
    if (!frame.geometry_bad) {
      // a drop is right only when no context is free of its last frame
      int free = 0;
      for (int context = 0; context < CONTEXTS; context++) {
        int owner = context_owner[context];
        if (owner < 0 || (frames[static_cast<size_t>(owner)].reported && frames[static_cast<size_t>(owner)].jobs_held == 0) ||
            frames[static_cast<size_t>(owner)].lost)
          free++;
      }
      frame.required = frame.allowed = FLAG_DROPPED;
      checks.expect("contexts.drop", free == 0 || frame.marker_mode == 2,
                    format("frame %u dropped with %d contexts free", frame.number, free));
    }
    if (options.verbose) std::printf("  frame %u dropped\n", frame.number);
    return;
  }
  if (frame.geometry_bad) {
    // not processed: it may hold a context, but no tile is ever dispatched
    frame.accepted = true;
    frame.context = sample.accept_context;
    context_owner[frame.context] = frame.id;
    abandon(frame, FLAG_GEOMETRY, true);
    return;
  }
  frame.accepted = true;
  int context = sample.accept_context;
  frame.context = context;

  // the context must be free of its last frame, reported and retired
  int previous = context_owner[context];
  if (previous >= 0) {
    const Frame& old = frames[static_cast<size_t>(previous)];
    bool free = old.lost || (old.reported && old.jobs_held == 0 && (presented < 0 || jobs[static_cast<size_t>(presented)].frame != previous));
    if (corrupt("contexts.release") && old.reported) free = false;
    checks.expect("contexts.release", free,
                  format("frame %u took context %d from frame %u, %s with %d jobs at the DMA", frame.number, context,
                         old.number, old.reported ? "reported" : "not reported", old.jobs_held));
  }
  context_owner[context] = frame.id;

  // Packets taken ahead were checked against the registers at the first of
  // them. A first line close to a geometry write or to the start may have
  // been taken either way.
  if (frame.marker_mode == 2 && frame.ahead_cycle != 0) {
    bool moved = frame.ahead_width != frame.width || frame.ahead_height != frame.height;
    bool close = !frame.ahead_settled || frame.ahead_cycle + GEOMETRY_SETTLE >= frame.start_cycle;
    if (close) abandon(frame, FLAG_MARKER, false);
    else if (moved) abandon(frame, FLAG_MARKER, true);
  }

  // the context table holds the registers of the start and three buffers no one else holds
  frame.mask_buffer = top->context_mask_buffer[context];
  frame.result_buffer = top->context_result_buffer[context];
  frame.host_buffer = frame.marker_mode == 2 ? top->context_host_marker_buffer[context] : -1;
  bool table = top->context_width[context] == frame.width && top->context_height[context] == frame.height &&
               top->context_marker_mode[context] == frame.marker_mode &&
               top->context_marker_offset[context] == frame.offset && top->context_output_mode[context] == frame.output &&
               top->context_frame[context] == frame.number && frame.mask_buffer == sample.accept_buffer;
  checks.expect("contexts.table", table != corrupt("contexts.table"),
                format("frame %u context %d table: %d x %d mode %d offset %d output %d frame %u mask %d (answer %d)",
                       frame.number, context, top->context_width[context], top->context_height[context],
                       top->context_marker_mode[context], top->context_marker_offset[context],
                       top->context_output_mode[context], top->context_frame[context], frame.mask_buffer,
                       sample.accept_buffer));
  std::set<int> in_use;
  for (const Frame& other : frames) {
    if (other.id == frame.id || other.lost || other.retired || !other.accepted || other.geometry_bad) continue;
    bool holds = !other.reported || other.jobs_held > 0;
    if (holds) {
      in_use.insert(other.mask_buffer);
      if (other.host_buffer >= 0) in_use.insert(other.host_buffer);
    }
    if (holds || (!other.status_only && !other.released)) in_use.insert(other.result_buffer);
  }
  std::vector<int> mine = {frame.mask_buffer, frame.result_buffer};
  if (frame.host_buffer >= 0) mine.push_back(frame.host_buffer);
  bool unique = mine[0] != mine[1] && (mine.size() < 3 || (mine[2] != mine[0] && mine[2] != mine[1]));
  for (int buffer : mine) unique = unique && !in_use.count(buffer);
  if (corrupt("contexts.buffers")) unique = false;
  checks.expect("contexts.buffers", unique,
                format("frame %u buffers mask %d result %d host %d, one already in use or repeated", frame.number,
                       frame.mask_buffer, frame.result_buffer, frame.host_buffer));
  if (options.verbose)
    std::printf("  frame %u accepted in context %d, buffers %d %d %d, %d marker lines ahead\n", frame.number, context,
                frame.mask_buffer, frame.result_buffer, frame.host_buffer, frame.marker_mode == 2 ? frame.marker_lines : 0);
  refresh(frame);
}

bool Bench::gate_open(const Frame& frame, int row) const {
  int needed = std::min(64 * (row + 1) + 1, frame.height);
  if (frame.lines < needed) return false;
  return frame.marker_mode != 2 || frame.marker_lines >= needed;
}

bool Bench::wavefront_open(const Frame& frame, int row, int column) const {
  const int rows[4] = {row, row - 1, row - 1, row - 1};
  const int columns[4] = {column - 1, column - 1, column, column + 1};
  for (int k = 0; k < 4; k++)
    if (frame.exists(rows[k], columns[k]) && !frame.tiles[static_cast<size_t>(frame.tile_index(rows[k], columns[k]))].visited)
      return false;
  return true;
}

// candidacy of every tile, after anything that changes it
void Bench::refresh(Frame& frame) {
  if (frame.tiles.empty()) return;
  bool open = frame.live() && !frame.must_abandon;
  for (int row = 0; row < frame.rows; row++)
    for (int column = 0; column < frame.columns; column++) {
      Tile& tile = frame.tiles[static_cast<size_t>(frame.tile_index(row, column))];
      bool candidate = open && !tile.busy &&
                       (tile.visited ? tile.dirty : gate_open(frame, row) && wavefront_open(frame, row, column));
      bool calm = candidate;
      for (int bit = 0; bit < 8 && calm; bit++) {
        int r = row + FLAG_ROW[bit], c = column + FLAG_COLUMN[bit];
        if (frame.exists(r, c) && frame.tiles[static_cast<size_t>(frame.tile_index(r, c))].busy) calm = false;
      }
      if (!candidate) tile.candidate_since = 0;
      else if (tile.candidate_since == 0) tile.candidate_since = cycle;
      if (!calm) tile.calm_since = 0;
      else if (tile.calm_since == 0) tile.calm_since = cycle;
      tile.first_candidate = candidate && !tile.visited;
    }
}

// Timely frames first, the older first; overdue frames after them.
bool Bench::preferred(const Frame& better, const Frame& other) const {
  auto age = [&](const Frame& frame) -> int64_t {
    return frame.ended ? static_cast<int64_t>(time_us) - frame.last_pixel_time : -1;
  };
  int64_t bound = static_cast<int64_t>(overdue_bound);
  bool better_timely = age(better) < bound - 2;
  // the scheduler looks at ages in a check pass, so an overdue frame is
  // judged once it has been overdue as long as a candidate must wait
  bool other_overdue = age(other) > bound + AGE_MARGIN_US;
  bool other_timely = age(other) < bound - 2;
  if (better_timely && other_overdue) return true;
  return better_timely && other_timely && better.start_cycle < other.start_cycle;
}

void Bench::on_job() {
  dispatches++;
  Job job;
  job.id = static_cast<int>(jobs.size());
  job.engine = sample.job_engine;
  job.context = sample.job_context;
  job.from_result = sample.job_from_result;
  job.taken = cycle;
  int frame_index = frame_in_context(job.context);
  job.frame = frame_index;
  int row = sample.job_tile >> 4, column = sample.job_tile & 15;

  bool engine_good = job.engine < ENGINES && engine_queue[job.engine].size() < 2;
  checks.expect("dispatch.engine", engine_good != corrupt("dispatch.engine"),
                format("job for engine %d, which %s", job.engine, job.engine >= ENGINES ? "does not exist" : "is full"));
  if (frame_index < 0) {
    checks.fail("dispatch.frame", format("job for context %d, which holds no live frame", job.context));
    job.tile = 0;
  } else {
    Frame& frame = frames[static_cast<size_t>(frame_index)];
    bool inside = frame.exists(row, column) && !frame.tiles.empty();
    checks.expect("dispatch.frame", inside && !frame.geometry_bad,
                  format("job for tile (%d, %d) of frame %u, %d x %d tiles", row, column, frame.number, frame.rows,
                         frame.columns));
    if (!inside) {
      job.frame = -1;
    } else {
      job.tile = frame.tile_index(row, column);
      Tile& tile = frame.tiles[static_cast<size_t>(job.tile)];
      uint64_t valid_since = job_valid_since ? job_valid_since : cycle;
      std::string where = format("frame %u tile (%d, %d)", frame.number, row, column);

      if (frame.must_abandon)
        checks.expect("dispatch.abandoned", frame.abandon_cycle + WINDOW > valid_since,
                      where + format(" dispatched %llu clocks after the frame was abandoned",
                                     static_cast<unsigned long long>(valid_since - frame.abandon_cycle)));
      checks.expect("dispatch.busy", !tile.busy != corrupt("dispatch.busy"), where + " dispatched while busy");
      bool dirty = !tile.visited || tile.dirty || (tile.last_mark + WINDOW > tile.last_dispatch && tile.last_dispatch != 0);
      if (corrupt("dispatch.dirty") && tile.visited) dirty = false;
      checks.expect("dispatch.dirty", dirty, where + " dispatched again while not dirty");
      if (!tile.visited) {
        bool gate = gate_open(frame, row) != corrupt("dispatch.gate");
        checks.expect("dispatch.gate", gate,
                      where + format(" first visit with %d camera lines and %d marker lines of %d needed", frame.lines,
                                     frame.marker_lines, std::min(64 * (row + 1) + 1, frame.height)));
        bool wave = wavefront_open(frame, row, column) != corrupt("dispatch.wavefront");
        checks.expect("dispatch.wavefront", wave, where + " first visit before its left and upper neighbours");
      }

      // from_result: NW, N, NE, W, self, E, SW, S, SE
      for (int bit = 0; bit < 9; bit++) {
        int r = row + bit / 3 - 1, c = column + bit % 3 - 1;
        bool set = (job.from_result >> bit) & 1;
        bool good;
        if (!frame.exists(r, c)) good = !set;
        else {
          const Tile& neighbour = frame.tiles[static_cast<size_t>(frame.tile_index(r, c))];
          bool before = neighbour.visited && neighbour.first_commit <= valid_since;
          bool recent = neighbour.visited && neighbour.first_commit + WINDOW > valid_since;
          good = set ? neighbour.visited : before ? recent : true;
        }
        if (corrupt("dispatch.from_result") && bit == 4 && tile.visited) good = false;
        checks.expect("dispatch.from_result", good,
                      where + format(" from_result %03x: bit %d wrong", job.from_result, bit));
      }

      // the scheduler's policy, against candidates that have waited
      uint64_t ripe = cycle > PATIENCE ? cycle - PATIENCE : 0;
      bool revisit = tile.visited;
      bool near_busy = false;
      for (int bit = 0; bit < 8; bit++) {
        int r = row + FLAG_ROW[bit], c = column + FLAG_COLUMN[bit];
        if (frame.exists(r, c) && frame.tiles[static_cast<size_t>(frame.tile_index(r, c))].busy) near_busy = true;
      }
      std::string waiting;
      bool order_good = true, neighbour_good = true;
      for (int t = 0; t < static_cast<int>(frame.tiles.size()); t++) {
        const Tile& other = frame.tiles[static_cast<size_t>(t)];
        if (t == job.tile) continue;
        if (revisit && other.first_candidate && other.candidate_since)
          longest_order_wait = std::max(longest_order_wait, cycle - other.candidate_since);
        if (revisit && near_busy && other.calm_since)
          longest_calm_wait = std::max(longest_calm_wait, cycle - other.calm_since);
        if (revisit && other.first_candidate && other.candidate_since && other.candidate_since < ripe) {
          order_good = false;
          waiting = format("(%d, %d)", t / frame.columns, t % frame.columns);
        }
        if (revisit && near_busy && other.calm_since && other.calm_since < ripe) {
          neighbour_good = false;
          waiting = format("(%d, %d)", t / frame.columns, t % frame.columns);
        }
      }
      if (corrupt("dispatch.order") && revisit) order_good = false;
      if (corrupt("dispatch.neighbours") && revisit) neighbour_good = false;
      if (revisit) {
        policy_judged++;
        checks.expect("dispatch.order", order_good, where + " revisited while first visit " + waiting + " waited");
        if (near_busy)
          checks.expect("dispatch.neighbours", neighbour_good,
                        where + " next to a busy tile dispatched while " + waiting + " waited away from busy ones");
      }
      bool priority_good = true;
      for (const Frame& other : frames) {
        if (other.id == frame.id || !other.live() || other.must_abandon || other.tiles.empty()) continue;
        bool waits = false;
        for (const Tile& t : other.tiles)
          if ((t.first_candidate && t.candidate_since && t.candidate_since < ripe) || (t.calm_since && t.calm_since < ripe))
            waits = true;
        uint64_t since = 0;
        for (const Tile& t : other.tiles) {
          if (t.first_candidate && t.candidate_since) since = since ? std::min(since, t.candidate_since) : t.candidate_since;
          if (t.calm_since) since = since ? std::min(since, t.calm_since) : t.calm_since;
        }
        if (since && preferred(other, frame)) longest_priority_wait = std::max(longest_priority_wait, cycle - since);
        if (waits && preferred(other, frame)) {
          priority_good = false;
          waiting = format("frame %u (age %lld us)", other.number,
                           other.ended ? static_cast<long long>(time_us) - other.last_pixel_time : -1ll);
        }
      }
      if (corrupt("dispatch.priority")) priority_good = false;
      checks.expect("dispatch.priority", priority_good,
                    where + format(" (age %lld us, bound %u us)",
                                   frame.ended ? static_cast<long long>(time_us) - frame.last_pixel_time : -1ll,
                                   overdue_bound) +
                        " dispatched while " + waiting + " came first and waited");

      if (revisit) revisits++;
      tile.busy = true;
      tile.dirty = false;
      tile.last_dispatch = cycle;
      frame.jobs_held++;
    }
    refresh(frame);
  }

  // the engine's time: its earlier job first, then a latency
  uint64_t start = cycle;
  if (!engine_queue[job.engine % ENGINES].empty())
    start = std::max(start, jobs[static_cast<size_t>(engine_queue[job.engine % ENGINES].back())].done_at);
  uint64_t latency = static_cast<uint64_t>(random.chance(slow_percent) ? 20000 + random.below(20000)
                                                                      : latency_low + random.below(latency_high - latency_low + 1));
  job.done_at = start + latency;
  jobs.push_back(job);
  engine_queue[job.engine % ENGINES].push_back(job.id);
}

void Bench::on_commit() {
  if (presented < 0) return;
  Job& job = jobs[static_cast<size_t>(presented)];
  presented = -1;
  job.committed = true;
  auto& queue = engine_queue[job.engine % ENGINES];
  queue.erase(std::find(queue.begin(), queue.end(), job.id));
  if (job.frame < 0) return;
  Frame& frame = frames[static_cast<size_t>(job.frame)];
  frame.jobs_held--;
  // An abandoned frame's commits are discarded, but the scheduler may take
  // some before it has seen the abandonment, so the books keep them.
  if (!frame.live()) return;

  // visited, then the flagged neighbours dirty, then not busy
  Tile& tile = frame.tiles[static_cast<size_t>(job.tile)];
  int row = job.tile / frame.columns, column = job.tile % frame.columns;
  if (!tile.visited) tile.first_commit = cycle;
  tile.visited = true;
  tile.visits++;
  unsigned flags = static_cast<unsigned>(job.record >> 24) & 0xFF;
  for (int bit = 0; bit < 8; bit++)
    if ((flags >> bit) & 1) {
      int r = row + FLAG_ROW[bit], c = column + FLAG_COLUMN[bit];
      if (!frame.exists(r, c)) continue;
      Tile& neighbour = frame.tiles[static_cast<size_t>(frame.tile_index(r, c))];
      neighbour.dirty = true;
      neighbour.last_mark = cycle;
    }
  tile.busy = false;
  frame.visits++;
  frame.passes += (job.record >> 16) & 0xFF;
  frame.overflows += job.record & 0xFFFF;
  frame.last_commit_cycle = cycle;
  frame.last_commit_time = time_us;
  refresh(frame);

  bool done = frame.ended;
  for (const Tile& t : frame.tiles) done = done && t.visited && !t.dirty && !t.busy;
  if (done && !frame.converged) {
    frame.converged = true;
    frame.converged_cycle = cycle;
    frame.converged_time = time_us;
    if (options.verbose) std::printf("  frame %u converges after %d visits\n", frame.number, frame.visits);
  }
}

void Bench::on_report_beat() {
  if (hand_frame < 0) {
    // the frame the beats describe, by its number
    for (Frame& frame : frames)
      if (frame.number == sample.report_number && (frame.accepted || frame.dropped) && !frame.reported && !frame.lost &&
          !frame.retired)
        hand_frame = frame.id;
    if (hand_frame < 0) {
      checks.fail("report.frame", format("hand-off of frame %u, which has no report owed", sample.report_number));
      return;
    }
  }
  Frame& frame = frames[static_cast<size_t>(hand_frame)];
  if (frame.beats < STATUS_BEATS) frame.words[frame.beats] = sample.report_word;
  frame.beats++;
  bool fields = sample.report_number == frame.number;
  if (!frame.dropped && !frame.geometry_bad)
    fields = fields && sample.report_buffer == frame.result_buffer && sample.report_width == frame.width &&
             sample.report_height == frame.height && sample.report_residue == (frame.output != 0);
  if (frame.ended && !frame.dropped) {
    int64_t difference = static_cast<int64_t>(sample.report_last_pixel_time) - frame.last_pixel_time;
    fields = fields && difference >= -1 && difference <= 1;
  }
  if (!sample.report_last) return;

  // the whole record
  hand_frame = -1;
  frame.reported = true;
  frame.report_cycle = cycle;
  frame.report_time = time_us;
  frame.status_only = sample.report_status_only;
  checks.expect("report.fields", fields != corrupt("report.fields"),
                format("frame %u hand-off: number %u buffer %d (%d) %d x %d residue %d last pixel %u (%u)",
                       frame.number, sample.report_number, sample.report_buffer, frame.result_buffer,
                       sample.report_width, sample.report_height, sample.report_residue,
                       sample.report_last_pixel_time, frame.last_pixel_time));
  checks.expect("report.fields", frame.beats == STATUS_BEATS, format("frame %u: %d beats", frame.number, frame.beats));

  // flags: required ones set, nothing outside the allowed ones; overdue judged by time
  unsigned flags = frame.words[0];
  unsigned required = frame.required, allowed = frame.allowed | FLAG_OVERDUE;
  if (!frame.dropped && !frame.geometry_bad && frame.ended) {
    int64_t deadline = static_cast<int64_t>(frame.last_pixel_time) + overdue_bound;
    int64_t settled = frame.converged ? static_cast<int64_t>(frame.converged_time) : static_cast<int64_t>(frame.report_time);
    if (settled > deadline + 10 && !(frame.required & ~FLAG_OVERDUE)) required |= FLAG_OVERDUE;
    if (static_cast<int64_t>(frame.report_time) < deadline - 1) allowed &= ~FLAG_OVERDUE;
  }
  if (frame.dropped || frame.geometry_bad) allowed &= ~FLAG_OVERDUE;
  bool flags_good = (flags & required) == required && (flags & ~allowed) == 0;
  if (corrupt("report.flags") && frame.id % 2 == 0) flags_good = false;
  checks.expect("report.flags", flags_good,
                format("frame %u flags 0x%03x, required 0x%03x, allowed 0x%03x", frame.number, flags, required, allowed));
  bool status_only = (flags & ~FLAG_OVERDUE) != 0;
  checks.expect("report.fields", sample.report_status_only == status_only,
                format("frame %u status_only %d with flags 0x%03x", frame.number, sample.report_status_only, flags));

  bool words = frame.words[1] == static_cast<uint32_t>(frame.width) && frame.words[2] == static_cast<uint32_t>(frame.height) &&
               frame.words[3] == static_cast<uint32_t>(frame.marker_mode) && frame.words[4] == static_cast<uint32_t>(frame.output);
  std::string wrong = "geometry or modes";
  if (words && !frame.dropped && !frame.geometry_bad &&
      frame.words[6] != static_cast<uint32_t>(frame.rows * frame.columns)) {
    words = false;
    wrong = "tile count";
  }
  if (words && !status_only) {
    // counts of a converged frame, and its processing time
    uint32_t tiles = static_cast<uint32_t>(frame.rows * frame.columns);
    int64_t low = static_cast<int64_t>(frame.last_commit_time) - frame.last_pixel_time - 1;
    int64_t high = static_cast<int64_t>(frame.report_time) - frame.last_pixel_time + 1;
    int64_t processing = frame.words[10];
    if (frame.words[5] != frame.passes || frame.words[7] != static_cast<uint32_t>(frame.visits) ||
        frame.words[8] != static_cast<uint32_t>(frame.visits) - tiles || frame.words[9] != frame.overflows) {
      words = false;
      wrong = format("passes %u (%llu) visits %u (%d) revisits %u overflows %u (%llu)", frame.words[5],
                     static_cast<unsigned long long>(frame.passes), frame.words[7], frame.visits, frame.words[8],
                     frame.words[9], static_cast<unsigned long long>(frame.overflows));
    } else if (processing < low || processing > high) {
      words = false;
      wrong = format("processing time %lld us outside %lld to %lld", static_cast<long long>(processing),
                     static_cast<long long>(low), static_cast<long long>(high));
    }
  }
  if (corrupt("report.words")) words = false;
  checks.expect("report.words", words, format("frame %u status words: %s", frame.number, wrong.c_str()));

  if (!status_only) {
    bool converged = frame.converged != corrupt("report.convergence");
    checks.expect("report.convergence", converged, format("frame %u handed off before it converged", frame.number));
    formatter_held++;
    releases.push_back({cycle + 200 + static_cast<uint64_t>(random.below(5000)), frame.id});
  }
  if (options.verbose)
    std::printf("  frame %u reported, flags 0x%03x, %u visits, %u passes\n", frame.number, flags, frame.words[7],
                frame.words[5]);
}

// A taken commit leaves the scheduler's holding register within COMMIT_BOUND
// clocks, as dma_commit_ready shows before the edge. Clocks in which the
// scheduler offers a job or a hand-off beat that is not taken do not count.
void Bench::judge_commit() {
  if (!commit_waiting || rst) return;
  if (top->dma_commit_ready) {
    longest_commit_wait = std::max(longest_commit_wait, commit_wait);
    commit_waiting = false;
    checks.expect("commit.applied", (commit_wait <= COMMIT_BOUND) != corrupt("commit.applied"),
                  format("a commit waited %llu clocks in the scheduler's holding register",
                         static_cast<unsigned long long>(commit_wait)));
    return;
  }
  bool other_unit = (top->dma_job_valid && !top->dma_job_ready) || (top->report_valid && !top->report_ready);
  if (!other_unit) commit_wait++;
  if (commit_wait > COMMIT_BOUND) {
    commit_waiting = false;
    checks.fail("commit.applied", format("a commit still waits in the scheduler's holding register after %llu clocks",
                                         static_cast<unsigned long long>(commit_wait)));
  }
}

// time-driven checks: reports that do not come, overdue frames
void Bench::judge_time() {
  for (Frame& frame : frames) {
    if (frame.reported || frame.lost || frame.retired || !frame.answered) continue;
    // a converged frame is handed off, an abandoned one once its jobs are back
    uint64_t due = 0;
    if (frame.converged) due = frame.converged_cycle + 60000;
    else if (frame.dropped) due = frame.accept_cycle + 60000;
    else if (frame.must_abandon && frame.jobs_held == 0 && frame.ended) due = std::max(frame.abandon_cycle, frame.end_cycle) + 60000;
    if (due && cycle == due) checks.fail("report.missing", format("frame %u not handed off in 60,000 clocks", frame.number));
  }
  judge_overdue();
}

// The third frame to become overdue is abandoned with the overrun flag.
void Bench::judge_overdue() {
  for (Frame& frame : frames) {
    if (!frame.live() || !frame.ended || frame.overdue || frame.tiles.empty()) continue;
    if (static_cast<int64_t>(time_us) - frame.last_pixel_time < static_cast<int64_t>(overdue_bound)) continue;
    frame.overdue = true;
    frame.overdue_cycle = cycle;
    frame.overdue_time = time_us;
    int clear = 0, unclear = 0;
    for (const Frame& other : frames) {
      if (other.id == frame.id || !other.live() || !other.overdue) continue;
      bool settled = other.must_abandon || other.converged;
      bool recent = other.overdue_cycle + 2 * 125 > cycle ||
                    (other.must_abandon && other.abandon_cycle + WINDOW > cycle) ||
                    (other.converged && other.converged_cycle + WINDOW > cycle);
      if (recent) unclear++;
      else if (!settled) clear++;
    }
    if (frame.converged && frame.converged_cycle + WINDOW < cycle) continue;
    if (clear >= 2) {
      abandon(frame, FLAG_OVERRUN, true);
      overruns++;
    } else if (clear + unclear >= 2 || frame.converged || frame.must_abandon) {
      frame.allowed |= FLAG_OVERRUN;
    }
    if (options.verbose)
      std::printf("  frame %u overdue at %u us with %d others overdue (%d unclear)\n", frame.number, time_us, clear, unclear);
  }
}

void Bench::settle(uint64_t limit) {
  run_until([&] {
    if (!plans.empty() || capturing >= 0) return false;
    for (const Frame& frame : frames)
      if (!frame.reported && !frame.lost && !frame.retired && frame.answered) return false;
    return true;
  }, limit, "every frame's hand-off");
  run(200);
}

void Bench::reset(int cycles) {
  rst = true;
  // every frame is lost, and the formatter forgets the buffers it held
  for (Frame& frame : frames) {
    if (!frame.reported && !frame.retired) frame.lost = true;
    frame.released = true;
  }
  plans.clear();
  capturing = waiting_answer = hand_frame = -1;
  for (auto& queue : engine_queue) queue.clear();
  presented = -1;
  releases.clear();
  formatter_held = 0;
  for (int slot = 0; slot < MARKER_SLOTS; slot++) {
    marker_owner[slot] = -1;
    marker_busy[slot] = false;
  }
  for (int context = 0; context < CONTEXTS; context++) context_owner[context] = -1;
  run(static_cast<uint64_t>(cycles));
  rst = false;
}

// A clk_eng reset abandons every frame with a busy tile; the others go on.
void Bench::pulse_engine_reset(int cycles) {
  for (Frame& frame : frames) {
    if (!frame.live() || frame.tiles.empty()) continue;
    // A tile counts as busy from the dispatch decision, before its job is
    // offered, so a frame with a candidate may be abandoned too.
    bool busy = false, candidate = false;
    for (const Tile& tile : frame.tiles) {
      busy = busy || tile.busy;
      candidate = candidate || tile.candidate_since != 0;
    }
    bool recent = frame.last_commit_cycle + WINDOW > cycle || candidate ||
                  (job_valid_since && top->dma_job_context == frame.context);
    if (busy) abandon(frame, FLAG_RESET, true);
    else if (recent) frame.allowed |= FLAG_RESET;
  }
  engine_reset = true;
  run(static_cast<uint64_t>(cycles));
  engine_reset = false;
  // the DMA lets its transfers end, then drops every job but a commit on offer
  flush_until = cycle + 20 + static_cast<uint64_t>(random.below(200));
  run_until([&] { return cycle >= flush_until; }, 1000, "the flush");
  for (auto& queue : engine_queue) {
    std::deque<int> kept;
    for (int index : queue) {
      Job& job = jobs[static_cast<size_t>(index)];
      if (index == presented) kept.push_back(index);
      else {
        job.flushed = true;
        if (job.frame >= 0) frames[static_cast<size_t>(job.frame)].jobs_held--;
      }
    }
    queue = kept;
  }
}

// A clk_cam reset abandons the frame being captured; the camera closes it with flag 5.
void Bench::pulse_camera_reset(int cycles) {
  if (capturing >= 0) {
    Frame& frame = frames[static_cast<size_t>(capturing)];
    if (frame.accepted) {
      frame.plan.end_flags |= FLAG_RESET;
      frame.plan.lines = frame.lines;
      abandon(frame, FLAG_RESET, true);
      frame.allowed |= FLAG_SHORT;
    }
  }
  camera_reset = true;
  run(static_cast<uint64_t>(cycles));
  camera_reset = false;
}

// A clk_rx reset abandons a frame whose host marker has begun and is not complete.
void Bench::pulse_receive_reset(int cycles) {
  for (Frame& frame : frames) {
    if (frame.lost || frame.reported || frame.retired || frame.marker_mode != 2) continue;
    int target = frame.plan.marker_lines < 0 ? frame.height : frame.plan.marker_lines;
    if (frame.marker_lines > 0 && frame.marker_lines < target) {
      abandon(frame, FLAG_RESET, true);
      frame.allowed |= FLAG_MARKER;
      frame.plan.marker_lines = frame.marker_lines;
    }
  }
  receive_reset = true;
  run(static_cast<uint64_t>(cycles));
  receive_reset = false;
}

void Bench::end_of_test() {
  settle();
  for (Frame& frame : frames) {
    if (frame.lost || frame.retired) continue;
    if (frame.answered)
      checks.expect("report.missing", frame.reported, format("frame %u never handed off", frame.number));
    frame.retired = true;
  }
  run_until([&] { return releases.empty(); }, 30000, "the formatter's releases");
}

// Memory-side test list and entry point
#include "bench.h"

#include "Vtb_memory_top.h"

#include <verilated.h>

#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>

namespace {

// mask patterns

std::vector<uint8_t> noise(Random& random, int width, int height, int low, int high) {
  std::vector<uint8_t> image(static_cast<size_t>(width) * height);
  for (auto& pixel : image) pixel = static_cast<uint8_t>(low + random.below(high - low + 1));
  return image;
}

// Round domes on a low background, so a subtracted marker leaves caps to flood
std::vector<uint8_t> domes(Random& random, int width, int height, int count) {
  std::vector<uint8_t> image(static_cast<size_t>(width) * height, 20);
  for (int k = 0; k < count; k++) {
    int cx = random.below(width), cy = random.below(height), radius = 6 + random.below(40);
    int peak = 120 + random.below(130);
    for (int y = std::max(0, cy - radius); y < std::min(height, cy + radius + 1); y++)
      for (int x = std::max(0, cx - radius); x < std::min(width, cx + radius + 1); x++) {
        int d2 = (x - cx) * (x - cx) + (y - cy) * (y - cy);
        if (d2 > radius * radius) continue;
        int value = peak - (peak - 20) * d2 / (radius * radius);
        uint8_t& pixel = image[static_cast<size_t>(y) * width + x];
        pixel = static_cast<uint8_t>(std::max<int>(pixel, value));
      }
  }
  return image;
}

// A winding corridor of mask 200 in walls of 30, with one bright seed at
// its start: the flood crosses tile borders back and forth, so tiles are
// revisited in a chain.
std::vector<uint8_t> corridor(int width, int height) {
  std::vector<uint8_t> image(static_cast<size_t>(width) * height, 30);
  auto set = [&](int x, int y, uint8_t value) {
    if (x >= 0 && y >= 0 && x < width && y < height) image[static_cast<size_t>(y) * width + x] = value;
  };
  int band = 0;
  for (int y = 4; y + 4 < height; y += 12, band++) {
    for (int x = 4; x + 4 < width; x++)
      for (int t = 0; t < 4; t++) set(x, y + t, 200);
    int link_x = band % 2 == 0 ? width - 8 : 4;
    for (int t = 0; t < 12; t++)
      for (int w = 0; w < 4; w++) set(link_x + w, y + t, 200);
  }
  set(5, 5, 250);
  return image;
}

// J of the result buffer in stored form: at most I, as any committed visit leaves it
std::vector<uint8_t> stored_values(Random& random, const Context& context) {
  std::vector<uint8_t> stored(context.mask.size());
  for (size_t k = 0; k < stored.size(); k++) {
    int i = context.mask[k];
    int j = random.below(i + 1);
    stored[k] = static_cast<uint8_t>(context.output ? i - j : j);
  }
  return stored;
}

// tests

void markers_and_camera(Bench& bench) {
  // host markers for three contexts, one with a sequence gap, and a stray tag
  Context& whole = bench.open_context(0, 384, 192, 2, 0, 0);
  whole.host = noise(bench.random, 384, 192, 0, 255);
  whole.marker_open = true;
  Context& split = bench.open_context(1, 1100, 6, 2, 0, 1);
  split.host = noise(bench.random, 1100, 6, 0, 255);
  split.marker_open = true;
  Context& gapped = bench.open_context(2, 200, 100, 2, 0, 0);
  gapped.host = noise(bench.random, 200, 100, 0, 255);
  gapped.marker_open = true;
  Context& camera = bench.open_context(3, 260, 130, 0, 10, 0);
  camera.mask = noise(bench.random, 260, 130, 0, 255);
  bench.present_now();

  bench.camera_write_frame(camera);
  for (int line = 0; line < 192; line++) {
    bench.send_marker_line(0, line, static_cast<uint16_t>(line), true);
    if (line < 6) bench.send_marker_line(1, line, static_cast<uint16_t>(2 * line), true);
    if (line < 10) bench.send_marker_line(2, line, static_cast<uint16_t>(line), true);
    if (line == 10) {
      // sequence 10 is missing: line 10 arrives as 11 and nothing after it is taken
      bench.send_marker_line(2, 10, 11, false);
      bench.send_marker_line(2, 11, 12, false);
      MarkerPacket stray;
      stray.tag = 0x7777;
      stray.line = 3;
      stray.words.assign(16, 0xA5A5A5A5u);
      bench.send_marker_packet(stray);
    }
  }
  bench.marker_lines_expected[0] = 192;
  bench.marker_lines_expected[1] = 6;
  bench.marker_lines_expected[2] = 10;
  bench.marker_gap_expected[2] = true;
  if (bench.options.corrupt.count("marker.gap")) bench.marker_gap_expected[2] = false;
  if (bench.options.corrupt.count("marker.lines")) bench.marker_lines_expected[1] = 5;

  bench.drain(400000);
  for (int id = 0; id < 3; id++) {
    int lines = static_cast<int>((bench.top->marker_lines >> (12 * id)) & 0xFFF);
    bool gap = (bench.top->marker_gap >> id) & 1;
    if (lines != bench.marker_lines_expected[id])
      bench.checks.fail("marker.lines", format("context %d: %d lines counted, %d expected", id, lines,
                                               bench.marker_lines_expected[id]));
    else bench.checks.pass("marker.lines");
    if (gap != bench.marker_gap_expected[id])
      bench.checks.fail("marker.gap", format("context %d: gap flag %d, expected %d", id, gap,
                                             bench.marker_gap_expected[id]));
    else bench.checks.pass("marker.gap");
  }
  if (bench.camera_acks != bench.camera_bursts)
    bench.checks.fail("arbiter.routing", format("camera: %llu write bursts, %llu acknowledged",
                                                static_cast<unsigned long long>(bench.camera_bursts),
                                                static_cast<unsigned long long>(bench.camera_acks)));
  int bad = 0;
  for (int y = 0; y < camera.height; y++)
    for (int x = 0; x < camera.width; x++)
      if (bench.peek_pixel(camera.mask_buffer, x, y) != camera.mask_at(x, y)) bad++;
  if (bad) bench.checks.fail("arbiter.routing", format("camera: %d mask pixels missing in SDRAM", bad));

  // the mask back through the result client
  bench.read_buffer(camera.mask_buffer, camera.width, camera.height);
  bench.drain(100000);
  for (int id = 0; id < CONTEXTS; id++) bench.close_context(id);
}

// two contexts at once: mask through the camera port, host marker through
// the writer, then the scheduler runs both frames to convergence while the
// result reader takes the first one back
void frames_two_contexts(Bench& bench) {
  Context& first = bench.open_context(0, 260, 130, 0, 30, 0);
  first.mask = domes(bench.random, 260, 130, 14);
  bench.make_marker(first);
  bench.camera_write_frame(first);

  Context& second = bench.open_context(1, 384, 192, 2, 0, 1);
  second.mask = domes(bench.random, 384, 192, 20);
  bench.fill_mask(second, second.mask);
  second.host.assign(second.mask.size(), 0);
  for (int k = 0; k < 12; k++)
    second.host[static_cast<size_t>(bench.random.below(192)) * 384 + bench.random.below(384)] = 255;
  second.marker_open = true;
  bench.make_marker(second);
  bench.present_now();
  for (int line = 0; line < 192; line++) bench.send_marker_line(1, line, static_cast<uint16_t>(line), true);
  bench.marker_lines_expected[1] = 192;

  bench.run_until([&] { return bench.camera_acks == bench.camera_bursts && bench.port_requests[0].empty() &&
                               bench.port_requests[1].empty(); },
                  200000, "camera frame written");
  bench.commit_stall_percent = 10;
  bool reading = false;
  bench.contexts[0].scheduled = true;
  bench.contexts[1].scheduled = true;
  bench.run_until(
      [&] {
        if (!reading && bench.converged(0)) {
          bench.contexts[0].scheduled = false;
          bench.result_read_frame(bench.contexts[0]);
          reading = true;
        }
        return bench.converged(0) && bench.converged(1);
      },
      6000000, "convergence of two contexts");
  bench.contexts[0].scheduled = bench.contexts[1].scheduled = false;
  bench.commit_stall_percent = 0;
  bench.drain(200000);
  bench.check_frame(0);
  bench.check_frame(1);
  int lines = static_cast<int>((bench.top->marker_lines >> 12) & 0xFFF);
  if (lines != 192) bench.checks.fail("marker.lines", format("context 1: %d lines counted, 192 expected", lines));
  else bench.checks.pass("marker.lines");
  for (int id = 0; id < CONTEXTS; id++) bench.close_context(id);
}

// four contexts with partial tiles, border and subtract markers, a poked
// host marker, and commits stalled at random
void frames_edges(Bench& bench) {
  Context& border = bench.open_context(0, 200, 100, 1, 0, 1);
  bench.fill_mask(border, domes(bench.random, 200, 100, 8));
  bench.make_marker(border);

  Context& line = bench.open_context(1, 136, 65, 0, 60, 0);
  bench.fill_mask(line, noise(bench.random, 136, 65, 0, 255));
  bench.make_marker(line);

  Context& tiny = bench.open_context(2, 8, 2, 1, 0, 0);
  bench.fill_mask(tiny, noise(bench.random, 8, 2, 0, 255));
  bench.make_marker(tiny);

  Context& host = bench.open_context(3, 260, 130, 2, 0, 0);
  bench.fill_mask(host, domes(bench.random, 260, 130, 10));
  std::vector<uint8_t> seeds(host.mask.size(), 0);
  for (int k = 0; k < 6; k++) seeds[static_cast<size_t>(bench.random.below(130)) * 260 + bench.random.below(260)] = 255;
  bench.fill_host(host, seeds);
  bench.make_marker(host);

  bench.commit_stall_percent = 30;
  bench.run_to_convergence({0, 1, 2, 3}, 6000000);
  bench.commit_stall_percent = 0;
  bench.drain(200000);
  for (int id = 0; id < CONTEXTS; id++) bench.check_frame(id);
  for (int id = 0; id < CONTEXTS; id++) bench.close_context(id);
}

// jobs with chosen from_result patterns over result buffers preloaded with
// valid values; the centre tile gets every single-bit pattern
void from_result_patterns(Bench& bench) {
  Context& residue = bench.open_context(0, 260, 130, 0, 25, 1);
  bench.fill_mask(residue, noise(bench.random, 260, 130, 0, 255));
  bench.make_marker(residue);
  bench.preload_result(residue, stored_values(bench.random, residue));

  Context& plain = bench.open_context(1, 384, 192, 1, 0, 0);
  bench.fill_mask(plain, noise(bench.random, 384, 192, 0, 255));
  bench.make_marker(plain);
  bench.preload_result(plain, stored_values(bench.random, plain));

  struct Pick {
    int context, row, column;
    unsigned bits;
  };
  std::vector<Pick> picks;
  for (int bit = 0; bit < 9; bit++) picks.push_back({bit % 2, 1, 1, 1u << bit});
  picks.push_back({0, 1, 1, 0x1FF});
  picks.push_back({1, 1, 1, 0x000});
  auto existing = [&](int id, int row, int column) {
    const Context& context = bench.contexts[id];
    unsigned mask = 0;
    for (int dr = -1; dr <= 1; dr++)
      for (int dc = -1; dc <= 1; dc++)
        if (row + dr >= 0 && column + dc >= 0 && row + dr < context.rows && column + dc < context.columns)
          mask |= 1u << ((dr + 1) * 3 + dc + 1);
    return mask;
  };
  for (int k = 0; k < 16; k++) {
    int id = k % 2;
    int row = bench.random.below(3), column = bench.random.below(3);
    picks.push_back({id, row, column, static_cast<unsigned>(bench.random.below(512)) & existing(id, row, column)});
  }
  for (int id = 0; id < 2; id++)
    for (int row = 0; row < 3; row++)
      for (int column = 0; column < 3; column++) picks.push_back({id, row, column, existing(id, row, column)});

  // a tile is never dispatched while it is busy (rule 5)
  size_t next = 0;
  bench.run_until(
      [&] {
        if (next < picks.size() && bench.pending_dispatch.empty()) {
          const Pick& pick = picks[next];
          Context& context = bench.contexts[pick.context];
          if (!context.busy[context.tile_index(pick.row, pick.column)] && bench.free_engine() >= 0) {
            bench.dispatch(pick.context, pick.row, pick.column, pick.bits);
            next++;
          }
        }
        return next == picks.size() && bench.idle();
      },
      4000000, "from_result pattern jobs");
  bench.drain(200000);
  bench.check_result_buffer(0);
  bench.check_result_buffer(1);
  for (int id = 0; id < CONTEXTS; id++) bench.close_context(id);
}

// A flood along a corridor revisits tiles in a chain. Every neighbour is
// dispatched in the cycle after the commit that dirtied it, so its load
// must read the store just committed.
void read_after_write_chain(Bench& bench) {
  Context& chain = bench.open_context(0, 384, 192, 0, 100, 0);
  bench.fill_mask(chain, corridor(384, 192));
  bench.make_marker(chain);

  // camera traffic on another buffer at the same time
  Context& camera = bench.open_context(1, 1024, 64, 0, 0, 0);
  camera.mask = noise(bench.random, 1024, 64, 0, 255);
  bench.camera_write_frame(camera);

  uint64_t raw_before = bench.raw_jobs;
  bench.run_to_convergence({0}, 8000000);
  bench.drain(400000);
  bench.check_frame(0);
  if (bench.raw_jobs == raw_before || bench.options.corrupt.count("coverage.raw"))
    bench.checks.fail("coverage.raw", "no load read a neighbour's store committed in the cycle before its dispatch");
  else bench.checks.pass("coverage.raw");
  for (int id = 0; id < CONTEXTS; id++) bench.close_context(id);
}

// Twelve revisits on six engines, every neighbour from the result buffer:
// clk_sys cycles per tile load and store and SDRAM efficiency
void throughput(Bench& bench) {
  for (int id = 0; id < 2; id++) {
    Context& context = bench.open_context(id, 384, 192, 0, 40, id);
    bench.fill_mask(context, domes(bench.random, 384, 192, 16));
    bench.make_marker(context);
    bench.preload_result(context, stored_values(bench.random, context));
    std::fill(context.visited.begin(), context.visited.end(), 1);
  }
  uint64_t start = bench.sys_cycle;
  uint64_t beats[2], busy[2];
  for (int channel = 0; channel < 2; channel++) {
    beats[channel] = bench.sdram[channel].statistics().read_beats + bench.sdram[channel].statistics().write_beats;
    busy[channel] = bench.busy_cycles[channel];
  }
  size_t first_job = bench.jobs.size();
  const int tiles[6][2] = {{0, 0}, {0, 2}, {2, 0}, {2, 2}, {1, 1}, {0, 1}};
  for (int k = 0; k < 12; k++) {
    int id = k / 6, row = tiles[k % 6][0], column = tiles[k % 6][1];
    bench.dispatch(id, row, column, bench.visited_pattern(bench.contexts[id], row, column), k % 6);
  }
  bench.drain(2000000);
  uint64_t window = bench.sys_cycle - start;

  uint64_t load_sum = 0, store_sum = 0, first_loads_end = 0, loads = 0, stores = 0;
  for (size_t k = first_job; k < bench.jobs.size(); k++) {
    const Job& job = *bench.jobs[k];
    if (job.load_beats != LOAD_BEATS || !job.committed) continue;
    load_sum += job.load_last - job.load_first;
    store_sum += job.commit_cycle - job.store_first;
    loads++;
    stores++;
    if (k < first_job + 6) first_loads_end = std::max(first_loads_end, job.load_last);
  }
  if (loads != 12 || bench.options.corrupt.count("measure.throughput")) {
    bench.checks.fail("measure.throughput", format("%llu of 12 jobs completed", static_cast<unsigned long long>(loads)));
    return;
  }
  bench.checks.pass("measure.throughput");
  std::printf("measure: six engines loading together: %.0f clk_sys cycles per tile load (%llu cycles for the first six)\n",
              (first_loads_end - start) / 6.0, static_cast<unsigned long long>(first_loads_end - start));
  std::printf("measure: mean load, first to last region word at the engine: %.0f clk_sys cycles (engine bound 7150)\n",
              static_cast<double>(load_sum) / loads);
  std::printf("measure: mean store, first store beat to commit: %.0f clk_sys cycles (engine bound 6827)\n",
              static_cast<double>(store_sum) / stores);
  std::printf("measure: 12 jobs in %llu clk_sys cycles, %.0f cycles per tile\n", static_cast<unsigned long long>(window),
              window / 12.0);
  for (int channel = 0; channel < 2; channel++) {
    uint64_t moved = bench.sdram[channel].statistics().read_beats + bench.sdram[channel].statistics().write_beats -
                     beats[channel];
    uint64_t active = bench.busy_cycles[channel] - busy[channel];
    std::printf("measure: SDRAM channel %d: %llu data beats in %llu cycles (%.1f %% of peak), %.1f %% of the %llu "
                "cycles with a request outstanding\n", channel, static_cast<unsigned long long>(moved),
                static_cast<unsigned long long>(window), 100.0 * moved / window,
                active ? 100.0 * moved / active : 0.0, static_cast<unsigned long long>(active));
  }
  for (int id = 0; id < CONTEXTS; id++) bench.close_context(id);
}

// The last tile of a 2048 x 2048 frame, tiles on its left and right
// edges, and an 8 x 2 frame in one partial tile
void geometry_limits(Bench& bench) {
  Context& large = bench.open_context(0, 2048, 2048, 0, 35, 1);
  bench.fill_mask(large, noise(bench.random, 2048, 2048, 0, 255));
  bench.make_marker(large);
  bench.preload_result(large, stored_values(bench.random, large));
  Context& tiny = bench.open_context(1, 8, 2, 0, 5, 1);
  bench.fill_mask(tiny, noise(bench.random, 8, 2, 0, 255));
  bench.make_marker(tiny);
  bench.preload_result(tiny, stored_values(bench.random, tiny));
  // tiles outside the frame carry bit 0
  bench.dispatch(0, 31, 15, 0x01B);
  bench.dispatch(0, 0, 15, 0x0D8);
  bench.dispatch(0, 31, 0, 0x036);
  bench.dispatch(0, 15, 7, 0x1FF);
  bench.dispatch(0, 16, 8, 0x0AA);
  bench.dispatch(1, 0, 0, 0x010);
  bench.drain(2000000);
  bench.dispatch(1, 0, 0, 0x000);
  bench.drain(1000000);
  bench.check_result_buffer(1);
  // only the tiles dispatched can have changed in the large frame
  int bad = 0;
  const int tiles[5][2] = {{31, 15}, {0, 15}, {31, 0}, {15, 7}, {16, 8}};
  for (const auto& tile : tiles)
    for (int y = tile[0] * 64 - 1; y <= tile[0] * 64 + 64; y++)
      for (int x = tile[1] * 128 - 1; x <= tile[1] * 128 + 128; x++) {
        if (x < 0 || y < 0 || x >= 2048 || y >= 2048) continue;
        if (bench.peek_pixel(large.result_buffer, x, y) != large.view[static_cast<size_t>(y) * 2048 + x]) bad++;
      }
  if (bad) bench.checks.fail("store.buffer", format("2048 x 2048 frame: %d bytes around the tiles differ", bad));
  else bench.checks.pass("store.buffer");
  for (int id = 0; id < CONTEXTS; id++) bench.close_context(id);
}

// clk_eng reset with six engines busy, then a job in the first clk_sys
// cycle after rst_eng falls; a second reset while a commit is held, then a
// job in the first cycle after the DMA sees the reset end
void engine_resets(Bench& bench) {
  for (int id = 0; id < 2; id++) {
    Context& context = bench.open_context(id, 384, 192, 0, 50, id);
    bench.fill_mask(context, domes(bench.random, 384, 192, 16));
    bench.make_marker(context);
  }
  bench.contexts[0].scheduled = bench.contexts[1].scheduled = true;
  bench.run_until(
      [&] {
        int loaded = 0, loading = 0;
        for (int engine = 0; engine < ENGINES; engine++)
          for (Job* job : bench.engine_jobs[engine]) {
            if (job->load_beats == LOAD_BEATS) loaded++;
            else if (job->load_beats > 0) loading++;
          }
        return loaded >= 3 && loading >= 1;
      },
      2000000, "engines busy before the reset");
  bench.engine_reset(24);

  Context& after = bench.open_context(2, 260, 130, 0, 20, 1);
  bench.fill_mask(after, domes(bench.random, 260, 130, 8));
  bench.make_marker(after);
  bench.dispatch(2, 0, 0, 0);
  bench.present_now();
  bench.settle_reset(40000);
  bench.run_to_convergence({2}, 4000000);
  bench.drain(200000);
  bench.check_frame(2);

  // reset with a commit held and a store running
  Context& held = bench.open_context(3, 384, 192, 1, 0, 0);
  bench.fill_mask(held, domes(bench.random, 384, 192, 12));
  bench.make_marker(held);
  bench.dispatch(3, 0, 0, 0, 0);
  bench.dispatch(3, 2, 2, 0, 1);
  bench.commit_stall_percent = 100;
  bench.run_until([&] { return bench.top->dma_commit_valid != 0; }, 2000000, "a commit waiting");
  bench.run_until(
      [&] {
        for (Job* job : bench.engine_jobs[1])
          if (job->store_beats > 200) return true;
        return false;
      },
      400000, "the second store running");
  bench.engine_reset(10);
  bench.commit_stall_percent = 0;
  bench.run_until([&] { return bench.top->engine_reset == 0; }, 1000, "engine reset seen by clk_sys to end");
  Context& last = bench.open_context(0, 200, 100, 2, 0, 1);
  bench.fill_mask(last, domes(bench.random, 200, 100, 6));
  std::vector<uint8_t> seeds(last.mask.size(), 0);
  seeds[50 * 200 + 100] = 255;
  bench.fill_host(last, seeds);
  bench.make_marker(last);
  bench.dispatch(0, 1, 1, 0);
  bench.present_now();
  bench.settle_reset(40000);
  bench.run_to_convergence({0}, 4000000);
  bench.drain(200000);
  bench.check_frame(0);
  for (int id = 0; id < CONTEXTS; id++) bench.close_context(id);
}

// A tile row holding one frame line, loaded by the engine that loaded
// the tile above it, so its line slots still hold the older region
void short_tile_row(Bench& bench) {
  for (int id = 0; id < 2; id++) {
    int width = id == 0 ? 8 : 136;
    Context& context = bench.open_context(id, width, 65, 0, 20, id);
    bench.fill_mask(context, noise(bench.random, width, 65, 0, 255));
    bench.make_marker(context);
    bench.dispatch(id, 0, 0, 0x000, 2 * id);
    bench.drain(400000);
    bench.dispatch(id, 1, 0, 0x002, 2 * id);
    bench.drain(400000);
    bench.check_result_buffer(id);
  }
  for (int id = 0; id < CONTEXTS; id++) bench.close_context(id);
}

struct Test {
  const char* name;
  void (*run)(Bench&);
};

const Test TESTS[] = {
    {"markers_and_camera", markers_and_camera},
    {"frames_two_contexts", frames_two_contexts},
    {"frames_edges", frames_edges},
    {"from_result_patterns", from_result_patterns},
    {"read_after_write_chain", read_after_write_chain},
    {"throughput", throughput},
    {"geometry_limits", geometry_limits},
    {"engine_resets", engine_resets},
    {"short_tile_row", short_tile_row},
};

void coverage(Bench& bench) {
  auto expect = [&](const char* check, bool reached, const std::string& text) {
    if (bench.options.corrupt.count(check)) reached = false;
    if (reached) bench.checks.pass(check);
    else bench.checks.fail(check, text);
  };
  expect("coverage.modes", bench.modes_seen == 0x3F,
         format("marker mode and output pairs seen %02x of 3f", bench.modes_seen));
  expect("coverage.engines", bench.max_engines_held == ENGINES && bench.max_engines_processing == ENGINES,
         format("at most %d engines held jobs and %d processed at once", bench.max_engines_held,
                bench.max_engines_processing));
  expect("coverage.contexts", bench.max_contexts_live >= 2,
         format("at most %d contexts had jobs at once", bench.max_contexts_live));
  expect("coverage.from_result", bench.coverage_bits_seen[0] == 0x1FF && bench.coverage_bits_seen[1] == 0x1FF,
         format("from_result bits seen clear %03llx, set %03llx",
                static_cast<unsigned long long>(bench.coverage_bits_seen[0]),
                static_cast<unsigned long long>(bench.coverage_bits_seen[1])));
  expect("coverage.priority", bench.priority_contests > 0, "no two clients asked for a channel together");
  expect("coverage.commit_stall", bench.commit_stalls > 0, "no commit waited for ready");
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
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
    else if (argument == "--judge-coverage") options.judge_coverage = true;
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

  auto clock_start = std::chrono::steady_clock::now();
  Bench bench(options);
  std::printf("memory bench, seed %llu%s%s\n", static_cast<unsigned long long>(options.seed),
              options.only.empty() ? "" : ", only ", options.only.c_str());
  int passed = 0, failed = 0;
  bench.power_up();
  bool powered = bench.checks.failures() == 0;
  std::printf("%s power_up (%llu clk_sys cycles)\n", powered ? "PASS" : "FAIL",
              static_cast<unsigned long long>(bench.sys_cycle));
  (powered ? passed : failed)++;

  bool ran_any = false;
  for (const Test& test : TESTS) {
    if (!options.only.empty() && std::string(test.name).find(options.only) == std::string::npos) continue;
    ran_any = true;
    uint64_t failures = bench.checks.failures();
    uint64_t cycle = bench.sys_cycle;
    auto wall = std::chrono::steady_clock::now();
    test.run(bench);
    bool ok = bench.checks.failures() == failures;
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall).count();
    std::printf("%s %s (%llu clk_sys cycles, %.1f s)\n", ok ? "PASS" : "FAIL", test.name,
                static_cast<unsigned long long>(bench.sys_cycle - cycle), seconds);
    std::fflush(stdout);
    (ok ? passed : failed)++;
  }
  if (!ran_any) {
    std::printf("FAIL no test matches --only=%s\n", options.only.c_str());
    failed++;
  }

  // end of run: part checks, coverage of the whole list
  uint64_t failures = bench.checks.failures();
  for (int channel = 0; channel < 2; channel++) {
    uint64_t errors = bench.sdram[channel].error_total();
    bench.sdram[channel].finish();
    if (bench.sdram[channel].error_total() != errors)
      bench.checks.fail("sdram.protocol", format("channel %d: %s", channel, bench.sdram[channel].errors().back().text.c_str()));
    else bench.checks.pass("sdram.protocol");
  }
  if (options.only.empty() || options.judge_coverage) coverage(bench);
  else std::printf("coverage not judged: only part of the list ran\n");
  bool ok = bench.checks.failures() == failures;
  std::printf("%s end_of_run\n", ok ? "PASS" : "FAIL");
  (ok ? passed : failed)++;

  std::printf("coverage: %d engines held jobs and %d processed at once, %d contexts with jobs at once, %llu loads read "
              "a store committed the cycle before their dispatch (%llu pixels changed), %llu priority contests, %llu "
              "cycles of held commits, %llu commits of jobs a reset cancelled\n",
              bench.max_engines_held, bench.max_engines_processing, bench.max_contexts_live,
              static_cast<unsigned long long>(bench.raw_jobs), static_cast<unsigned long long>(bench.raw_pixels),
              static_cast<unsigned long long>(bench.priority_contests),
              static_cast<unsigned long long>(bench.commit_stalls),
              static_cast<unsigned long long>(bench.late_cancelled_commits));
  bench.checks.report();
  double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - clock_start).count();
  std::printf("\n%llu clk_sys cycles, %llu jobs, %.1f s\n", static_cast<unsigned long long>(bench.sys_cycle),
              static_cast<unsigned long long>(bench.jobs.size()), seconds);
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}

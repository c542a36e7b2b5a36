// Tests of the scheduler bench and the command line
#include "bench.h"

#include "verilated.h"

#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>

namespace {

Plan frame_of(int width, int height, int line_interval = 40) {
  Plan plan;
  plan.width = width;
  plan.height = height;
  plan.line_interval = line_interval;
  return plan;
}

void power_up(Bench& bench) {
  bench.reset(20);
  bench.run(100);
}

// single frames of several shapes, lines slow enough that the gate shows
void frames_alone(Bench& bench) {
  struct Shape {
    int width, height, interval;
  };
  for (const Shape& shape : {Shape{128, 64, 30}, Shape{384, 256, 40}, Shape{1000, 200, 200}, Shape{2048, 130, 60},
                             Shape{8, 2, 30}, Shape{260, 1000, 12}}) {
    Plan plan = frame_of(shape.width, shape.height, shape.interval);
    plan.output = bench.random.below(2);
    plan.marker_mode = bench.random.below(2);
    plan.offset = bench.random.below(256);
    bench.capture(plan);
    bench.settle();
  }
  bench.end_of_test();
}

// many flags, so revisits meet busy neighbours and dirty marks arrive while busy
void revisits(Bench& bench) {
  bench.first_flag_percent = 70;
  bench.revisit_flag_percent = 40;
  bench.latency_low = 200;
  bench.latency_high = 6000;
  for (int k = 0; k < 3; k++) {
    bench.capture(frame_of(768, 384, 8));
    bench.settle();
  }
  bench.capture(frame_of(2048, 256, 6));
  bench.settle();
  bench.first_flag_percent = 35;
  bench.revisit_flag_percent = 15;
  bench.latency_low = 400;
  bench.latency_high = 3000;
  bench.end_of_test();
}

// four contexts busy, a fifth frame dropped, contexts taken again only once retired
void contexts(Bench& bench) {
  bench.latency_low = 3000;
  bench.latency_high = 9000;
  bench.frame_gap = 50;
  for (int k = 0; k < 7; k++) bench.capture(frame_of(512, 192, 5));
  bench.settle(4000000);
  // a frame started while the formatter is slow to take hand-offs
  bench.report_ready_percent = 3;
  for (int k = 0; k < 4; k++) bench.capture(frame_of(256, 128, 5));
  bench.settle(4000000);
  bench.report_ready_percent = 70;
  bench.latency_low = 400;
  bench.latency_high = 3000;
  bench.frame_gap = 200;
  bench.end_of_test();
}

// slow engines and a short bound: overdue frames, and the third one abandoned
void overdue(Bench& bench) {
  bench.overdue_bound = 400;
  bench.latency_low = 6000;
  bench.latency_high = 12000;
  bench.frame_gap = 40;
  for (int k = 0; k < 6; k++) bench.capture(frame_of(640, 320, 4));
  bench.settle(6000000);
  // a timely frame behind overdue ones gets the engines first
  bench.overdue_bound = 150;
  bench.latency_low = 2000;
  bench.latency_high = 4000;
  for (int k = 0; k < 3; k++) bench.capture(frame_of(1024, 256, 4));
  bench.settle(6000000);
  // a timely frame arriving while an older one is overdue takes the engines first
  bench.overdue_bound = 200;
  bench.latency_low = 3000;
  bench.latency_high = 6000;
  int old = bench.capture(frame_of(1024, 512, 3));
  bench.run_until([&] {
    const Frame& frame = bench.frames[static_cast<size_t>(old)];
    return frame.ended && bench.time_us > frame.last_pixel_time + 240;
  }, 400000, "the first frame to be overdue");
  bench.capture(frame_of(512, 256, 3));
  bench.settle(6000000);
  bench.overdue_bound = 80000;
  bench.latency_low = 400;
  bench.latency_high = 3000;
  bench.frame_gap = 200;
  bench.end_of_test();
  std::printf("  %llu frames abandoned as overrun\n", static_cast<unsigned long long>(bench.overruns));
}

// camera errors with jobs still running, a bad geometry, then clean frames
void abandoned(Bench& bench) {
  bench.latency_low = 2000;
  bench.latency_high = 8000;
  for (unsigned flags : {FLAG_SHORT, FLAG_GEOMETRY, FLAG_LOST, FLAG_OVERFLOW, FLAG_SHORT | FLAG_LOST}) {
    Plan bad = frame_of(768, 320, 10);
    bad.end_flags = flags;
    if (flags & FLAG_SHORT) bad.lines = 200;
    bench.capture(bad);
    bench.capture(frame_of(768, 320, 10));
  }
  bench.settle(4000000);
  for (int width : {1002, 2052, 4}) {
    Plan odd = frame_of(width, 64, 10);
    bench.capture(odd);
    bench.capture(frame_of(256, 64, 10));
  }
  Plan flat = frame_of(256, 1, 10);
  bench.capture(flat);
  bench.capture(frame_of(256, 64, 10));
  bench.settle(4000000);
  bench.latency_low = 400;
  bench.latency_high = 3000;
  bench.end_of_test();
}

// domain resets: clk_eng with jobs in the engines, clk_cam in mid-frame
void domain_resets(Bench& bench) {
  bench.latency_low = 1000;
  bench.latency_high = 5000;
  for (int round = 0; round < 3; round++) {
    bench.capture(frame_of(640, 384, 6));
    bench.capture(frame_of(512, 256, 6));
    bench.run_until([&] { return bench.dispatches > 0 && bench.cycle % 7 == 0 &&
                                 bench.frames.back().lines > 40 * (round + 1); },
                    400000, "jobs in flight");
    bench.pulse_engine_reset(3 + bench.random.below(10));
    bench.settle(4000000);
  }
  for (int round = 0; round < 2; round++) {
    bench.capture(frame_of(512, 384, 8));
    bench.capture(frame_of(512, 128, 8));
    int target = bench.frames[bench.frames.size() - 2].id;
    bench.run_until([&] { return bench.frames[static_cast<size_t>(target)].lines > 100 + 80 * round; }, 400000,
                    "lines of the frame");
    bench.pulse_camera_reset(4 + bench.random.below(6));
    bench.settle(4000000);
  }
  bench.latency_low = 400;
  bench.latency_high = 3000;
  bench.end_of_test();
}

// host markers: slower than the camera, with a gap, late, and cut by a clk_rx reset
void host_markers(Bench& bench) {
  bench.marker_timeout = 300;
  Plan slow = frame_of(512, 256, 6);
  slow.marker_mode = 2;
  slow.marker_interval = 60;
  bench.capture(slow);
  bench.settle();

  Plan gap = frame_of(384, 192, 6);
  gap.marker_mode = 2;
  gap.marker_gap_at = 50;
  gap.marker_interval = 10;
  bench.capture(gap);
  bench.capture(slow);
  bench.settle();

  Plan late = frame_of(384, 192, 6);
  late.marker_mode = 2;
  late.marker_lines = 120;
  late.marker_interval = 10;
  bench.capture(late);
  bench.capture(slow);
  bench.settle();

  Plan cut = frame_of(512, 256, 6);
  cut.marker_mode = 2;
  cut.marker_interval = 80;
  int target = bench.capture(cut);
  bench.run_until([&] { return bench.frames[static_cast<size_t>(target)].marker_lines > 60; }, 400000, "marker lines");
  bench.pulse_receive_reset(6);
  bench.settle();
  bench.capture(slow);
  bench.settle();

  // markers sent ahead before their geometry is written: flag 3 when the
  // geometry changes at the start, none when it does not
  Plan before = frame_of(384, 192, 6);
  before.marker_mode = 2;
  before.marker_interval = 10;
  Plan early = slow;
  early.marker_before_geometry = true;
  bench.capture(before);
  bench.capture(early);
  bench.capture(slow);
  bench.capture(early);
  bench.settle();
  bench.marker_timeout = 20000;
  bench.end_of_test();
}

// a clk_sys reset with frames and jobs everywhere, then a frame at once
void sys_reset(Bench& bench) {
  for (int round = 0; round < 2; round++) {
    bench.capture(frame_of(768, 384, 5));
    bench.capture(frame_of(512, 192, 5));
    bench.run_until([&] { return bench.dispatches > 20 && bench.frames.back().accepted; }, 400000, "work to cut");
    bench.run(static_cast<uint64_t>(bench.random.below(3000)));
    bench.reset(3 + bench.random.below(8));
    bench.next_number = 0;
    Plan plan = frame_of(384, 256, 6);
    bench.capture(plan);
    bench.frames.back().start_cycle = bench.cycle;
    bench.settle();
  }
  bench.end_of_test();
}

void random_frames(Bench& bench) {
  bench.overdue_bound = 600;
  for (int k = 0; k < 16; k++) {
    Plan plan = frame_of(4 * (2 + bench.random.below(511)), 2 + bench.random.below(500), 2 + bench.random.below(20));
    plan.output = bench.random.below(2);
    plan.marker_mode = bench.random.below(2);
    if (bench.random.chance(15)) {
      plan.end_flags = FLAG_SHORT;
      plan.lines = plan.height / 2;
    }
    bench.latency_low = 200 + bench.random.below(2000);
    bench.latency_high = bench.latency_low + bench.random.below(8000);
    bench.job_ready_percent = 30 + bench.random.below(71);
    bench.frame_gap = 20 + bench.random.below(2000);
    bench.capture(plan);
    if (bench.random.chance(30)) bench.settle(4000000);
  }
  bench.settle(6000000);
  bench.overdue_bound = 80000;
  bench.latency_low = 400;
  bench.latency_high = 3000;
  bench.job_ready_percent = 80;
  bench.frame_gap = 200;
  bench.end_of_test();
}

// Frames dropped one after another while the formatter takes no hand-off:
// every one of them must still be reported with flag 4.
void drop_reports(Bench& bench) {
  bench.latency_low = 30000;
  bench.latency_high = 40000;
  bench.frame_gap = 40;
  for (int k = 0; k < 4; k++) bench.capture(frame_of(256, 128, 4));
  bench.run_until([&] { return bench.frames.back().ended; }, 200000, "four frames in the contexts");
  bench.report_ready_percent = 0;
  int first = static_cast<int>(bench.frames.size());
  for (int k = 0; k < 3; k++) bench.capture(frame_of(8, 2, 20));
  bench.run_until([&] { return bench.frames.back().answered; }, 200000, "the three starts");
  bench.run(2000);
  bench.report_ready_percent = 70;
  auto all_reported = [&] {
    for (size_t k = static_cast<size_t>(first); k < bench.frames.size(); k++)
      if (!bench.frames[k].reported) return false;
    return true;
  };
  for (uint64_t end = bench.cycle + 100000; bench.cycle < end && !all_reported();) bench.tick();
  int dropped = 0, reported = 0;
  for (size_t k = static_cast<size_t>(first); k < bench.frames.size(); k++) {
    Frame& frame = bench.frames[k];
    dropped += frame.dropped;
    reported += frame.dropped && frame.reported;
    if (frame.dropped && !frame.reported) {
      bench.checks.fail("report.missing", format("dropped frame %u never handed off", frame.number));
      frame.retired = true;
    }
  }
  bench.checks.expect("bench.progress", dropped == 3, format("%d of the three frames dropped", dropped));
  bench.settle(4000000);
  bench.latency_low = 400;
  bench.latency_high = 3000;
  bench.frame_gap = 200;
  bench.end_of_test();
  std::printf("  %d of %d dropped frames reported\n", reported, dropped);
}

struct Test {
  const char* name;
  void (*run)(Bench&);
};

const Test TESTS[] = {
    {"frames_alone", frames_alone},
    {"revisits", revisits},
    {"contexts", contexts},
    {"overdue", overdue},
    {"abandoned", abandoned},
    {"domain_resets", domain_resets},
    {"host_markers", host_markers},
    {"sys_reset", sys_reset},
    {"random_frames", random_frames},
    {"drop_reports", drop_reports},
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

  // an RTL assertion ends the run through the bench, which names it
  Verilated::fatalOnError(false);
  Verilated::assertOn(false);
  Verilated::randReset(2);
  Verilated::randSeed(static_cast<int>(options.seed));

  auto clock_start = std::chrono::steady_clock::now();
  Bench bench(options);
  std::printf("scheduler bench, seed %llu%s%s\n", static_cast<unsigned long long>(options.seed),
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
  std::printf("\n%llu clk_sys cycles, %zu frames, %llu jobs, %llu revisits, %llu revisits judged by policy, %.1f s\n",
              static_cast<unsigned long long>(bench.cycle), bench.frames.size(),
              static_cast<unsigned long long>(bench.dispatches), static_cast<unsigned long long>(bench.revisits),
              static_cast<unsigned long long>(bench.policy_judged), seconds);
  std::printf("longest waits of a candidate the policy puts first: first visit %llu, away from busy tiles %llu, "
              "frame first %llu clk_sys cycles (allowed %llu)\n",
              static_cast<unsigned long long>(bench.longest_order_wait),
              static_cast<unsigned long long>(bench.longest_calm_wait),
              static_cast<unsigned long long>(bench.longest_priority_wait), static_cast<unsigned long long>(PATIENCE));
  std::printf("longest wait of a taken commit to leave the holding register: %llu clk_sys cycles (allowed %llu)\n",
              static_cast<unsigned long long>(bench.longest_commit_wait), static_cast<unsigned long long>(COMMIT_BOUND));
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}

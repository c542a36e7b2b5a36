// Unit tests of the camera model, seen from its pins
#include "camera_model.h"

#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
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
  std::printf("%s camera: %s\n", current_ok ? "PASS" : "FAIL", name);
  (current_ok ? passed : failed)++;
}

// What a receiver sampling on the rising edge of PCLK sees
struct CapturedFrame {
  std::vector<std::vector<uint8_t>> lines;
  int front = 0;          // FV high clocks before the first LV
  int back = 0;           // FV high clocks after the last LV
  int fv_clocks = 0;
  std::vector<int> blanks;   // LV low clocks between lines
  int blank_before = -1;     // FV low clocks before this frame
};

struct Capture {
  CameraModel& camera;
  std::vector<CapturedFrame> frames;
  bool fv = false, lv = false;
  int low_clocks = -1;
  int since_line = 0;
  bool seen_line = false;
  uint64_t last_rise = 0, longest_gap = 0, rises = 0;
  bool pclk = false;
  bool even_low = true;

  explicit Capture(CameraModel& model) : camera(model) {}

  void sample(uint64_t time) {
    const CameraPins& pins = camera.pins();
    if (pins.pclk == pclk) return;
    pclk = pins.pclk;
    if (!pclk) return;
    if (rises) longest_gap = std::max(longest_gap, time - last_rise);
    last_rise = time;
    rises++;

    if (pins.fv && !fv) {
      frames.emplace_back();
      frames.back().blank_before = low_clocks;
      seen_line = false;
      since_line = 0;
    }
    if (!pins.fv && fv && !frames.empty()) frames.back().back = since_line;
    if (!pins.fv) low_clocks = fv ? 1 : low_clocks + 1;
    if (pins.fv) {
      CapturedFrame& frame = frames.back();
      frame.fv_clocks++;
      if (pins.lv) {
        if (!lv) {
          if (!seen_line)
            frame.front = since_line;
          else
            frame.blanks.push_back(since_line);
          frame.lines.emplace_back();
          seen_line = true;
        }
        uint8_t low = static_cast<uint8_t>(pins.data), high = static_cast<uint8_t>(pins.data >> 8);
        frame.lines.back().push_back(even_low ? low : high);
        frame.lines.back().push_back(even_low ? high : low);
        since_line = 0;
      } else {
        since_line++;
      }
    }
    fv = pins.fv;
    lv = pins.lv && pins.fv;
  }

  // Stops at `limit`, when `done` holds, or 100 ms on, so a broken model cannot hang the test
  void run_until(uint64_t limit, const std::function<bool()>& done = nullptr) {
    uint64_t give_up = camera.next_event() == UINT64_MAX ? 0 : camera.next_event() + 100000000000ull;
    limit = std::min(limit, give_up);
    while (true) {
      uint64_t next = camera.next_event();
      if (next > limit) break;
      camera.advance(next);
      sample(next);
      if (done && done()) break;
    }
  }
};

bool same_image(const CapturedFrame& frame, const GrayImage& image, int lines, std::string& why) {
  if (static_cast<int>(frame.lines.size()) != lines) {
    why = "captured " + std::to_string(frame.lines.size()) + " lines";
    return false;
  }
  for (int y = 0; y < lines; y++) {
    if (static_cast<int>(frame.lines[static_cast<size_t>(y)].size()) != image.width) {
      why = "line " + std::to_string(y) + " has " + std::to_string(frame.lines[static_cast<size_t>(y)].size()) +
            " pixels";
      return false;
    }
    for (int x = 0; x < image.width; x++)
      if (frame.lines[static_cast<size_t>(y)][static_cast<size_t>(x)] != image.at(x, y)) {
        why = "pixel (" + std::to_string(x) + ", " + std::to_string(y) + ") differs";
        return false;
      }
  }
  return true;
}

}  // namespace

int main() {
  const std::string scratch = std::getenv("TEST_SCRATCH") ? std::getenv("TEST_SCRATCH") : "/tmp";

  run("frame timing and pixel order", [] {
    CameraTiming timing;
    timing.line_blank = 16;
    timing.frame_front = 8;
    timing.frame_back = 6;
    timing.frame_blank = 40;
    CameraModel camera(timing);
    GrayImage first = GrayImage::pattern(64, 16, 1), second = GrayImage::pattern(64, 16, 2);
    camera.queue_frame(first);
    camera.queue_frame(second);
    Capture capture(camera);
    capture.run_until(UINT64_MAX, [&] { return camera.idle() && camera.sent.size() == 2 && !capture.fv; });
    expect(capture.frames.size() == 2, "%zu frames captured, 2 sent", capture.frames.size());
    if (capture.frames.size() != 2) return;
    std::string why;
    expect(same_image(capture.frames[0], first, 16, why), "first frame: %s", why.c_str());
    expect(same_image(capture.frames[1], second, 16, why), "second frame: %s", why.c_str());
    for (const CapturedFrame& frame : capture.frames) {
      expect(frame.front == 8, "front porch %d clocks, 8 set", frame.front);
      expect(frame.back == 6, "back porch %d clocks, 6 set", frame.back);
      expect(frame.blanks.size() == 15, "%zu line gaps", frame.blanks.size());
      for (int blank : frame.blanks) expect(blank == 16, "line blank %d clocks, 16 set", blank);
      expect(frame.fv_clocks == 8 + 16 * 32 + 15 * 16 + 6, "FV high for %d clocks", frame.fv_clocks);
    }
    expect(capture.frames[1].blank_before == 40, "FV low for %d clocks between frames, 40 set",
           capture.frames[1].blank_before);
    expect(camera.shortest_period_ps() == 16000 && camera.longest_period_ps() == 16000,
           "period %.1f to %.1f ps without drift", camera.shortest_period_ps(), camera.longest_period_ps());
  });

  run("odd pixel in the low byte when configured", [] {
    CameraTiming timing;
    timing.even_pixel_low = false;
    CameraModel camera(timing);
    GrayImage image = GrayImage::pattern(16, 4, 3);
    camera.queue_frame(image);
    Capture capture(camera);
    capture.even_low = false;
    capture.run_until(UINT64_MAX, [&] { return camera.idle() && !capture.fv && !capture.frames.empty(); });
    std::string why;
    expect(capture.frames.size() == 1 && same_image(capture.frames[0], image, 4, why), "frame differs: %s",
           why.c_str());
  });

  run("clock drift of 1 percent", [] {
    CameraTiming timing;
    timing.drift = 0.01;
    timing.drift_clocks = 3000;
    CameraModel camera(timing);
    GrayImage image = GrayImage::pattern(128, 40, 4);
    camera.queue_frame(image);
    camera.queue_frame(image);
    Capture capture(camera);
    capture.run_until(UINT64_MAX, [&] { return camera.clocks() > 12000 && camera.idle() && !capture.fv; });
    double low = camera.shortest_period_ps(), high = camera.longest_period_ps();
    expect(low >= 16000 * 0.99 - 1 && high <= 16000 * 1.01 + 1, "period %.1f to %.1f ps, limits 15840 to 16160",
           low, high);
    expect(low < 16000 * 0.9925 && high > 16000 * 1.0075, "drift only reached %.1f to %.1f ps", low, high);
    std::string why;
    expect(capture.frames.size() == 2 && same_image(capture.frames[1], image, 40, why), "frame under drift: %s",
           why.c_str());
  });

  run("clock stops for 3 us inside a frame and resumes", [] {
    CameraModel camera;
    GrayImage image = GrayImage::pattern(32, 10, 5);
    FrameFaults faults;
    faults.stop_at_line = 5;
    faults.stop_ps = 3000000;
    camera.queue_frame(image, faults);
    Capture capture(camera);
    capture.run_until(UINT64_MAX, [&] { return camera.idle() && !capture.fv && !capture.frames.empty(); });
    expect(capture.longest_gap >= 3000000 && capture.longest_gap < 3000000 + 32000,
           "longest time between rising edges %llu ps, 3 us stop", static_cast<unsigned long long>(capture.longest_gap));
    std::string why;
    expect(capture.frames.size() == 1 && same_image(capture.frames[0], image, 10, why), "frame after the stop: %s",
           why.c_str());
    expect(camera.sent.size() == 1 && camera.sent[0].stopped && !camera.sent[0].abandoned, "sent record");
  });

  run("lost clock abandons the frame", [] {
    CameraModel camera;
    GrayImage image = GrayImage::pattern(32, 10, 6);
    FrameFaults faults;
    faults.stop_at_line = 4;
    faults.stop_ps = 0;
    faults.abandon_after_stop = true;
    camera.queue_frame(image, faults);
    camera.queue_frame(image);
    Capture capture(camera);
    capture.run_until(UINT64_MAX, [&] { return !camera.clock_running(); });
    expect(!camera.clock_running() && camera.next_event() == UINT64_MAX, "clock still scheduled after a stop");
    expect(!camera.pins().pclk, "PCLK stopped high");
    camera.advance(camera.sent[0].start_time + 50000000);
    capture.sample(camera.sent[0].start_time + 50000000);
    expect(capture.frames.size() == 1 && capture.frames[0].lines.size() == 4, "lines before the stop: %zu",
           capture.frames.empty() ? 0 : capture.frames[0].lines.size());
    camera.restart_clock();
    capture.run_until(UINT64_MAX, [&] { return camera.idle() && !capture.fv && capture.frames.size() == 2; });
    expect(camera.sent.size() == 2 && camera.sent[0].abandoned, "first frame not marked abandoned");
    std::string why;
    expect(capture.frames.size() == 2 && same_image(capture.frames[1], image, 10, why),
           "next frame after the lost clock: %s", why.c_str());
  });

  run("clock stops next to FV edges", [] {
    // FV level at each rising edge, and where the 3 us gap falls among them
    auto sample_edges = [](const std::vector<FrameFaults>& faults, std::vector<int>& levels, size_t& gap_at) {
      CameraTiming timing;
      timing.frame_blank = 20;
      CameraModel camera(timing);
      for (const FrameFaults& fault : faults) camera.queue_frame(GrayImage::pattern(8, 2, 10), fault);
      bool pclk = false;
      uint64_t last = 0;
      gap_at = 0;
      while (!(camera.idle() && camera.sent.size() == faults.size() && !camera.pins().fv) && levels.size() < 4000) {
        uint64_t next = camera.next_event();
        camera.advance(next);
        if (camera.pins().pclk && !pclk) {
          if (last && next - last > 2000000) gap_at = levels.size();
          last = next;
          levels.push_back(camera.pins().fv);
        }
        pclk = camera.pins().pclk;
      }
    };
    auto run_length = [](const std::vector<int>& levels, size_t from, int level, int step) {
      int count = 0;
      for (long i = static_cast<long>(from); i >= 0 && i < static_cast<long>(levels.size()) && levels[i] == level;
           i += step)
        count++;
      return count;
    };

    FrameFaults end, start;
    end.stop_after_end = 8;
    end.blank_after = 9;
    end.stop_ps = 3000000;
    start.stop_after_start = 1;
    start.stop_ps = 3000000;
    std::vector<int> levels;
    size_t gap = 0;
    sample_edges({end, FrameFaults()}, levels, gap);
    expect(gap > 0 && run_length(levels, gap - 1, 0, -1) == 8 && run_length(levels, gap, 0, 1) == 1 &&
               gap + 1 < levels.size() && levels[gap + 1],
           "stop after the end: %d low edges before the gap and %d after, 8 and 1 set",
           gap ? run_length(levels, gap - 1, 0, -1) : -1, run_length(levels, gap, 0, 1));
    levels.clear();
    sample_edges({start}, levels, gap);
    expect(gap > 0 && run_length(levels, gap - 1, 1, -1) == 1 && levels[gap],
           "stop after the start: %d high edges before the gap, 1 set", gap ? run_length(levels, gap - 1, 1, -1) : -1);

    // LV falling with FV or one clock before it, then the stop
    for (int back : {0, 1}) {
      CameraModel camera;
      GrayImage image = GrayImage::pattern(8, 2, 11);
      FrameFaults short_back;
      short_back.back = back;
      short_back.stop_after_end = 1;
      short_back.stop_ps = 3000000;
      camera.queue_frame(image, short_back);
      camera.queue_frame(image);
      Capture capture(camera);
      capture.run_until(UINT64_MAX, [&] { return camera.idle() && camera.sent.size() == 2 && !capture.fv; });
      std::string why;
      expect(capture.frames.size() == 2 && capture.frames[0].back == back && same_image(capture.frames[0], image, 2, why),
             "back of %d set: %zu frames, FV high %d clocks after the last line %s", back, capture.frames.size(),
             capture.frames.empty() ? -1 : capture.frames[0].back, why.c_str());
      expect(capture.frames.size() == 2 && capture.frames[1].back == 8,
             "the frame after it: FV high %d clocks after the last line, 8 in the timing",
             capture.frames.size() < 2 ? -1 : capture.frames[1].back);
      expect(capture.longest_gap >= 3000000, "no stop after the short back");
    }
  });

  run("two stops around a short burst", [] {
    // FV level at each rising edge, and the edges that follow a gap of over 2 us
    for (int burst = 1; burst <= 5; burst++) {
      CameraTiming timing;
      timing.frame_blank = 20;
      CameraModel camera(timing);
      FrameFaults end, start;
      end.stop_after_end = 8;
      end.blank_after = burst == 1 ? 8 : 9;
      end.stop_ps = 3000000;
      start.stop_after_start = burst == 1 ? 1 : burst - 1;
      start.stop_ps = 4000000;
      camera.queue_frame(GrayImage::pattern(8, 2, 12), end);
      camera.queue_frame(GrayImage::pattern(8, 2, 13), start);
      std::vector<int> levels;
      std::vector<size_t> gaps;
      bool pclk = false;
      uint64_t last = 0;
      while (!(camera.idle() && camera.sent.size() == 2 && !camera.pins().fv) && levels.size() < 4000) {
        uint64_t next = camera.next_event();
        camera.advance(next);
        if (camera.pins().pclk && !pclk) {
          if (last && next - last > 2000000) gaps.push_back(levels.size());
          last = next;
          levels.push_back(camera.pins().fv);
        }
        pclk = camera.pins().pclk;
      }
      bool placed = gaps.size() == 2 && gaps[1] - gaps[0] == static_cast<size_t>(burst);
      int low_before = 0, high_in_burst = 0;
      if (placed) {
        for (size_t i = gaps[0]; i-- > 0 && !levels[i];) low_before++;
        for (size_t i = gaps[0]; i < gaps[1]; i++) high_in_burst += levels[i];
      }
      bool first_low = placed && (burst == 1 || !levels[gaps[0]]);
      expect(placed && low_before == 8 && high_in_burst == (burst == 1 ? 1 : burst - 1) && first_low &&
                 levels[gaps[1]] && camera.sent.size() == 2 && !camera.sent[1].abandoned,
             "burst of %d: %zu gaps, %d edges between them, %d low edges before, %d high in the burst",
             burst, gaps.size(), gaps.size() == 2 ? static_cast<int>(gaps[1] - gaps[0]) : -1, low_before,
             high_in_burst);
    }
  });

  run("short frame", [] {
    CameraModel camera;
    GrayImage image = GrayImage::pattern(24, 12, 7);
    FrameFaults faults;
    faults.lines = 7;
    camera.queue_frame(image, faults);
    Capture capture(camera);
    capture.run_until(UINT64_MAX, [&] { return camera.idle() && !capture.fv && !capture.frames.empty(); });
    std::string why;
    expect(capture.frames.size() == 1 && same_image(capture.frames[0], image, 7, why), "short frame: %s", why.c_str());
  });

  run("lines of the wrong length", [] {
    CameraModel camera;
    GrayImage image = GrayImage::pattern(40, 8, 8);
    FrameFaults faults;
    faults.line_pixels[2] = 36;
    faults.line_pixels[5] = 46;
    camera.queue_frame(image, faults);
    Capture capture(camera);
    capture.run_until(UINT64_MAX, [&] { return camera.idle() && !capture.fv && !capture.frames.empty(); });
    expect(capture.frames.size() == 1, "no frame");
    if (capture.frames.empty()) return;
    const auto& lines = capture.frames[0].lines;
    expect(lines.size() == 8, "%zu lines", lines.size());
    for (size_t y = 0; y < lines.size(); y++) {
      size_t want = y == 2 ? 36 : y == 5 ? 46 : 40;
      expect(lines[y].size() == want, "line %zu has %zu pixels, %zu set", y, lines[y].size(), want);
    }
  });

  run("idle camera keeps FV low and PCLK running", [] {
    CameraModel camera;
    Capture capture(camera);
    capture.run_until(2000000);
    expect(capture.frames.empty() && capture.rises >= 124, "%zu frames, %llu clocks", capture.frames.size(),
           static_cast<unsigned long long>(capture.rises));
  });

  run("PGM files", [&] {
    GrayImage image = GrayImage::pattern(20, 6, 9), loaded;
    std::string path = scratch + "/camera_model_test.pgm", error;
    expect(image.save_pgm(path), "cannot write %s", path.c_str());
    expect(GrayImage::load_pgm(path, loaded, &error), "load: %s", error.c_str());
    expect(loaded.width == 20 && loaded.height == 6 && loaded.pixels == image.pixels, "round trip differs");
    std::remove(path.c_str());

    GrayImage ascii;
    expect(GrayImage::parse_pgm("P2\n# comment\n4 2\n255\n0 1 2 3\n250 251 252 253\n", ascii, &error),
           "P2: %s", error.c_str());
    expect(ascii.width == 4 && ascii.height == 2 && ascii.at(3, 1) == 253, "P2 content");
    GrayImage bad;
    expect(!GrayImage::parse_pgm("P6\n1 1\n255\nabc", bad, &error), "P6 accepted");
    expect(!GrayImage::parse_pgm("P5\n4 4\n255\nab", bad, &error), "short P5 accepted");
    expect(!GrayImage::parse_pgm("P5\n1 1\n65535\nab", bad, &error), "16-bit PGM accepted");
    expect(!GrayImage::load_pgm(scratch + "/no_such_file.pgm", bad, &error), "missing file accepted");

    CameraModel camera;
    camera.queue_frame(loaded);
    Capture capture(camera);
    capture.run_until(UINT64_MAX, [&] { return camera.idle() && !capture.fv && !capture.frames.empty(); });
    expect(capture.frames.size() == 1 && same_image(capture.frames[0], image, 6, error), "frame from PGM: %s",
           error.c_str());
  });

  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}

// Camera with two 8-bit pixels a clock, frame valid and line valid
#pragma once

#include <cstdint>
#include <deque>
#include <map>
#include <string>
#include <vector>

struct GrayImage {
  int width = 0;
  int height = 0;
  std::vector<uint8_t> pixels;   // row after row

  uint8_t at(int x, int y) const { return pixels[static_cast<size_t>(y) * static_cast<size_t>(width) + static_cast<size_t>(x)]; }
  static GrayImage pattern(int width, int height, uint64_t seed);

  // P5 and P2 with a maximum value up to 255; saved as P5
  static bool load_pgm(const std::string& path, GrayImage& image, std::string* error = nullptr);
  static bool parse_pgm(const std::string& bytes, GrayImage& image, std::string* error = nullptr);
  bool save_pgm(const std::string& path) const;
};

struct CameraTiming {
  int line_blank = 16;      // clocks with LV low between lines
  int frame_front = 8;      // clocks with FV high before the first line
  int frame_back = 8;       // clocks with FV high after the last line
  int frame_blank = 64;     // clocks with FV low between frames
  double period_ps = 16000.0;

  // The period follows a triangle between nominal x (1 - drift) and x (1 + drift)
  double drift = 0.0;
  int drift_clocks = 20000;
  double drift_phase = 0.0;   // start of the triangle, 0 to 1

  bool even_pixel_low = true;   // pixel x (even) on data[7:0], x + 1 on data[15:8]
};

struct FrameFaults {
  int lines = -1;                   // lines sent, fewer than the image for a short frame
  std::map<int, int> line_pixels;   // line to pixel count, for lines of the wrong length
  int stop_at_line = -1;            // the clock stops as this line would start
  uint64_t stop_ps = 0;             // for this long, 0 until restart_clock()
  bool abandon_after_stop = false;  // after the stop FV falls and the rest of the frame is not sent

  // The clock stops for stop_ps after this many rising edges with FV high
  // at the frame's start, or with FV low after its end. Each count runs on
  // its own, so a stop after one frame's end and a stop after the next
  // frame's start can both fall within a few edges.
  int stop_after_start = -1;
  int stop_after_end = -1;
  int blank_after = -1;             // FV-low clocks after this frame, in place of frame_blank
  int back = -1;                    // FV-high clocks after the last line, in place of frame_back
};

struct CameraPins {
  bool pclk = false;
  uint16_t data = 0;
  bool fv = false;
  bool lv = false;
};

struct SentFrame {
  int number = 0;
  int width = 0;
  int height = 0;
  std::vector<int> line_pixels;   // pixels actually sent on each line
  uint64_t start_time = 0;        // FV rose
  uint64_t end_time = 0;          // FV fell
  bool stopped = false;
  bool abandoned = false;
};

class CameraModel {
public:
  explicit CameraModel(const CameraTiming& timing = CameraTiming(), uint64_t start_ps = 0);

  void queue_frame(const GrayImage& image, const FrameFaults& faults = FrameFaults());
  bool idle() const { return !active && queue.empty(); }

  // Time stepping in picoseconds; outputs change on the falling edge of PCLK
  uint64_t next_event() const;
  void advance(uint64_t time);
  const CameraPins& pins() const { return out; }

  void stop_clock(uint64_t duration_ps);
  void restart_clock();
  bool clock_running() const { return running; }

  std::vector<SentFrame> sent;
  uint64_t clocks() const { return rising_edges; }
  double shortest_period_ps() const { return shortest_period; }
  double longest_period_ps() const { return longest_period; }

private:
  enum class Phase { blank, front, line, line_blank, back };

  struct Pending {
    GrayImage image;
    FrameFaults faults;
  };

  double period_of(uint64_t clock) const;
  void rising();
  void falling();
  void next_slot();
  void end_frame(bool abandoned);

  CameraTiming timing;
  CameraPins out;
  uint64_t now = 0;

  // clock
  bool running = true;
  uint64_t restart_at = 0;
  bool restart_timed = false;
  double next_edge = 0;
  bool next_is_rise = true;
  double last_rise = -1;
  uint64_t rising_edges = 0;
  double shortest_period = 0, longest_period = 0;
  bool stop_pending = false;
  bool abandon_pending = false;

  // stops at a count of rising edges, each counted on its own
  struct CountedStop {
    int edges;
    uint64_t duration_ps;
  };
  std::vector<CountedStop> counted_stops;
  void stop_after(int edges, uint64_t duration_ps);

  // frame
  std::deque<Pending> queue;
  bool active = false;
  Pending frame;
  Phase phase = Phase::blank;
  int count = 0;
  int line = 0;
  int pixel = 0;
  int line_length = 0;
  int lines_to_send = 0;
  int frames_started = 0;
};

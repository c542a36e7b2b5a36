// Camera with two 8-bit pixels a clock, frame valid and line valid
#include "camera_model.h"

#include <algorithm>
#include <cctype>
#include <cmath>
#include <fstream>
#include <sstream>

// images

GrayImage GrayImage::pattern(int width, int height, uint64_t seed) {
  GrayImage image;
  image.width = width;
  image.height = height;
  image.pixels.resize(static_cast<size_t>(width) * static_cast<size_t>(height));
  uint64_t state = seed * 0x9E3779B97F4A7C15ull + 0x632BE59BD9B4E019ull;
  for (size_t i = 0; i < image.pixels.size(); i++) {
    state ^= state >> 33;
    state *= 0xFF51AFD7ED558CCDull;
    state ^= state >> 29;
    state += 0x9E3779B97F4A7C15ull;
    image.pixels[i] = static_cast<uint8_t>(state >> 24);
  }
  return image;
}

bool GrayImage::parse_pgm(const std::string& bytes, GrayImage& image, std::string* error) {
  auto fail = [&](const std::string& text) {
    if (error) *error = text;
    return false;
  };
  size_t position = 0;
  auto token = [&](std::string& value) {
    value.clear();
    while (position < bytes.size()) {
      char c = bytes[position];
      if (c == '#') {
        while (position < bytes.size() && bytes[position] != '\n') position++;
      } else if (std::isspace(static_cast<unsigned char>(c))) {
        position++;
      } else {
        break;
      }
    }
    while (position < bytes.size() && !std::isspace(static_cast<unsigned char>(bytes[position])) &&
           bytes[position] != '#')
      value += bytes[position++];
    return !value.empty();
  };
  auto number = [&](int& value) {
    std::string text;
    if (!token(text)) return false;
    for (char c : text)
      if (!std::isdigit(static_cast<unsigned char>(c))) return false;
    if (text.size() > 6) return false;
    value = std::stoi(text);
    return true;
  };

  std::string magic;
  if (!token(magic) || (magic != "P5" && magic != "P2")) return fail("not a PGM file (P5 or P2)");
  int width, height, maximum;
  if (!number(width) || !number(height) || !number(maximum)) return fail("PGM header incomplete");
  if (width < 1 || height < 1 || width > 65535 || height > 65535) return fail("PGM size out of range");
  if (maximum < 1 || maximum > 255) return fail("PGM maximum value must be 1 to 255");

  image.width = width;
  image.height = height;
  image.pixels.assign(static_cast<size_t>(width) * static_cast<size_t>(height), 0);
  if (magic == "P5") {
    position++;   // the single whitespace after the maximum
    if (bytes.size() < position + image.pixels.size()) return fail("PGM pixel data too short");
    for (size_t i = 0; i < image.pixels.size(); i++) {
      uint8_t value = static_cast<uint8_t>(bytes[position + i]);
      if (value > maximum) return fail("PGM pixel above the maximum value");
      image.pixels[i] = value;
    }
  } else {
    for (size_t i = 0; i < image.pixels.size(); i++) {
      int value;
      if (!number(value)) return fail("PGM pixel data too short or not a number");
      if (value > maximum) return fail("PGM pixel above the maximum value");
      image.pixels[i] = static_cast<uint8_t>(value);
    }
  }
  return true;
}

bool GrayImage::load_pgm(const std::string& path, GrayImage& image, std::string* error) {
  std::ifstream file(path, std::ios::binary);
  if (!file) {
    if (error) *error = "cannot open " + path;
    return false;
  }
  std::stringstream content;
  content << file.rdbuf();
  return parse_pgm(content.str(), image, error);
}

bool GrayImage::save_pgm(const std::string& path) const {
  std::ofstream file(path, std::ios::binary);
  if (!file) return false;
  file << "P5\n" << width << " " << height << "\n255\n";
  file.write(reinterpret_cast<const char*>(pixels.data()), static_cast<std::streamsize>(pixels.size()));
  return static_cast<bool>(file);
}

// camera

CameraModel::CameraModel(const CameraTiming& timing_in, uint64_t start_ps) : timing(timing_in) {
  timing.frame_blank = std::max(timing.frame_blank, 1);
  next_edge = static_cast<double>(start_ps);
  count = timing.frame_blank;
}

void CameraModel::queue_frame(const GrayImage& image, const FrameFaults& faults) { queue.push_back({image, faults}); }

double CameraModel::period_of(uint64_t clock) const {
  if (timing.drift == 0.0 || timing.drift_clocks <= 0) return timing.period_ps;
  double position = std::fmod(static_cast<double>(clock) / timing.drift_clocks + timing.drift_phase, 1.0);
  double wave = position < 0.5 ? -1.0 + 4.0 * position : 3.0 - 4.0 * position;
  return timing.period_ps * (1.0 + timing.drift * wave);
}

uint64_t CameraModel::next_event() const {
  if (!running) return restart_timed ? restart_at : UINT64_MAX;
  return static_cast<uint64_t>(std::llround(next_edge));
}

void CameraModel::advance(uint64_t time) {
  for (;;) {
    uint64_t next = next_event();
    if (next > time) break;
    now = next;
    if (!running) {
      restart_clock();
      continue;
    }
    if (next_is_rise)
      rising();
    else
      falling();
  }
  now = time;
}

void CameraModel::stop_clock(uint64_t duration_ps) {
  stop_pending = true;
  restart_timed = duration_ps != 0;
  restart_at = now + duration_ps;
  if (next_is_rise) {
    // already low, so it stops here
    stop_pending = false;
    running = false;
    last_rise = -1;
  }
}

void CameraModel::restart_clock() {
  if (running) return;
  running = true;
  restart_timed = false;
  next_edge = static_cast<double>(now) + period_of(rising_edges) / 2;
  next_is_rise = true;
  if (abandon_pending) {
    abandon_pending = false;
    end_frame(true);
    phase = Phase::blank;
    count = timing.frame_blank;
  }
}

void CameraModel::rising() {
  double period = period_of(rising_edges);
  if (last_rise >= 0) {
    double measured = next_edge - last_rise;
    if (shortest_period == 0 || measured < shortest_period) shortest_period = measured;
    if (measured > longest_period) longest_period = measured;
  }
  last_rise = next_edge;
  rising_edges++;
  out.pclk = true;
  next_edge += period / 2;
  next_is_rise = false;
}

void CameraModel::stop_after(int edges, uint64_t duration_ps) {
  counted_stops.push_back({edges, duration_ps});
}

void CameraModel::falling() {
  double period = period_of(rising_edges - 1);
  out.pclk = false;
  next_slot();
  // the slot just set up goes out at the first rising edge after the restart
  for (auto stop = counted_stops.begin(); stop != counted_stops.end();) {
    if (stop->edges-- == 0) {
      stop_clock(stop->duration_ps);
      stop = counted_stops.erase(stop);
    } else {
      ++stop;
    }
  }
  next_edge += period - period / 2;
  next_is_rise = true;
  if (stop_pending) {
    stop_pending = false;
    running = false;
    last_rise = -1;
  }
}

void CameraModel::end_frame(bool abandoned) {
  if (active && !sent.empty()) {
    sent.back().end_time = now;
    sent.back().abandoned = abandoned;
  }
  active = false;
  out.fv = false;
  out.lv = false;
  out.data = 0;
}

// Outputs for the next rising edge
void CameraModel::next_slot() {
  auto set = [&](bool fv, bool lv) {
    out.fv = fv;
    out.lv = lv;
    if (!lv) out.data = 0;
  };
  auto line_starts = [&]() {
    const FrameFaults& faults = frame.faults;
    if (faults.stop_at_line == line && !sent.back().stopped) {
      sent.back().stopped = true;
      set(true, false);
      stop_clock(faults.stop_ps);
      abandon_pending = faults.abandon_after_stop;
      return false;
    }
    auto custom = faults.line_pixels.find(line);
    line_length = custom != faults.line_pixels.end() ? custom->second : frame.image.width;
    pixel = 0;
    sent.back().line_pixels.push_back(line_length);
    phase = Phase::line;
    return true;
  };

  for (;;) {
    switch (phase) {
      case Phase::blank:
        if (count > 0) {
          count--;
          set(false, false);
          return;
        }
        if (queue.empty()) {
          set(false, false);
          return;
        }
        frame = queue.front();
        queue.pop_front();
        active = true;
        lines_to_send = frame.faults.lines >= 0 ? frame.faults.lines : frame.image.height;
        line = 0;
        {
          SentFrame record;
          record.number = frames_started++;
          record.width = frame.image.width;
          record.height = frame.image.height;
          record.start_time = now;
          sent.push_back(record);
        }
        phase = Phase::front;
        count = timing.frame_front;
        if (frame.faults.stop_after_start >= 0) stop_after(frame.faults.stop_after_start, frame.faults.stop_ps);
        set(true, false);
        if (count > 0) {
          count--;
          return;
        }
        continue;

      case Phase::front:
      case Phase::line_blank:
        if (count > 0) {
          count--;
          set(true, false);
          return;
        }
        if (line >= lines_to_send) {
          phase = Phase::back;
          count = frame.faults.back >= 0 ? frame.faults.back : timing.frame_back;
          continue;
        }
        if (!line_starts()) return;
        continue;

      case Phase::line:
        if (pixel < line_length) {
          auto value = [&](int x) -> uint8_t {
            if (x < frame.image.width && line < frame.image.height) return frame.image.at(x, line);
            return static_cast<uint8_t>(x + line);
          };
          uint8_t even = value(pixel), odd = value(pixel + 1);
          out.data = timing.even_pixel_low ? static_cast<uint16_t>(even | odd << 8)
                                           : static_cast<uint16_t>(odd | even << 8);
          out.fv = true;
          out.lv = true;
          pixel += 2;
          return;
        }
        line++;
        if (line >= lines_to_send) {
          phase = Phase::back;
          count = frame.faults.back >= 0 ? frame.faults.back : timing.frame_back;
        } else {
          phase = Phase::line_blank;
          count = timing.line_blank;
        }
        continue;

      case Phase::back:
        if (count > 0) {
          count--;
          set(true, false);
          return;
        }
        end_frame(false);
        phase = Phase::blank;
        count = frame.faults.blank_after >= 1 ? frame.faults.blank_after : timing.frame_blank;
        if (frame.faults.stop_after_end >= 0) stop_after(frame.faults.stop_after_end, frame.faults.stop_ps);
        continue;
    }
  }
}

// Expected frames and tile counts from the reference model library
#include "bench.h"

#include "mr_model.h"

#include <cstdio>
#include <cstring>

namespace {

struct Image {
  mr_image image{};
  Image(int width, int height) { mr_image_alloc(&image, width, height); }
  ~Image() { mr_image_free(&image); }
  Image(const Image&) = delete;
  Image& operator=(const Image&) = delete;
  size_t size() const { return static_cast<size_t>(image.width) * static_cast<size_t>(image.height); }
  void copy_from(const mr_image& other) { std::memcpy(image.data, other.data, size()); }
};

}  // namespace

std::shared_ptr<Expected> reference_frame(const FrameCase& frame_case, double line_time_us) {
  auto expected = std::make_shared<Expected>();
  int width = frame_case.mask.width, height = frame_case.mask.height;
  Image mask(width, height), marker(width, height), j(width, height);
  std::memcpy(mask.image.data, frame_case.mask.pixels.data(), mask.size());

  // initial marker
  switch (frame_case.marker_mode) {
    case MarkerMode::subtract:
      mr_marker_subtract(&mask.image, frame_case.offset, &marker.image);
      break;
    case MarkerMode::border:
      mr_marker_border(&mask.image, &marker.image);
      break;
    case MarkerMode::host:
      std::memcpy(marker.image.data, frame_case.host_marker.pixels.data(), marker.size());
      mr_marker_clamp(&mask.image, &marker.image);
      break;
  }

  // whole frame
  j.copy_from(marker.image);
  mr_reconstruct_hybrid(&mask.image, &j.image);
  if (frame_case.residue) {
    Image residue(width, height);
    mr_residue(&mask.image, &j.image, &residue.image);
    expected->pixels.assign(residue.image.data, residue.image.data + residue.size());
  } else {
    expected->pixels.assign(j.image.data, j.image.data + j.size());
  }

  // tile-level mode in the three dispatch orders
  const mr_dispatch orders[3] = {MR_DISPATCH_WAVEFRONT, MR_DISPATCH_FREE, MR_DISPATCH_SEQUENTIAL};
  expected->order_free = true;
  for (int order = 0; order < 3; order++) {
    Image tiled(width, height);
    tiled.copy_from(marker.image);
    mr_tile_config config;
    mr_tile_config_default(&config);
    config.dispatch = orders[order];
    config.line_time_us = line_time_us;
    mr_tile_report report{};
    int status = mr_reconstruct_tiles(&mask.image, &tiled.image, &config, &report);
    if (status != 0 || std::memcmp(tiled.image.data, j.image.data, j.size()) != 0) {
      expected->model_disagrees = true;
      std::fprintf(stderr, "reference model: tile mode %d of %s gives another frame (status %d)\n", order,
                   frame_case.name.c_str(), status);
    }
    expected->tiles = report.tiles;
    expected->counts[order] = {static_cast<unsigned long>(report.revisits), report.passes, report.overflows};
    expected->time_us[order] = report.time_us;
    if (order == 0) expected->rated = report.rated != 0;
    if (expected->counts[order] != expected->counts[0]) expected->order_free = false;
  }
  return expected;
}

std::string compare_pixels(const std::vector<uint8_t>& got, const std::vector<uint8_t>& expected, int width,
                           int height, size_t* mismatches) {
  size_t count = 0;
  std::string first;
  size_t pixels = static_cast<size_t>(width) * static_cast<size_t>(height);
  if (got.size() != pixels || expected.size() != pixels) {
    if (mismatches) *mismatches = pixels;
    char text[160];
    std::snprintf(text, sizeof text, "%zu pixels received, %zu expected, frame of %d x %d", got.size(),
                  expected.size(), width, height);
    return text;
  }
  for (size_t i = 0; i < pixels; i++) {
    if (got[i] == expected[i]) continue;
    if (count == 0) {
      char text[160];
      std::snprintf(text, sizeof text, "first at x %zu y %zu: %u, expected %u", i % static_cast<size_t>(width),
                    i / static_cast<size_t>(width), got[i], expected[i]);
      first = text;
    }
    count++;
  }
  if (mismatches) *mismatches = count;
  return first;
}

// Region stimulus and the bench's own reconstruction oracle
#pragma once

#include <cstdint>
#include <random>
#include <string>

extern "C" {
#include "mr_model.h"
}

constexpr int region_width = MR_REGION_WIDTH;
constexpr int region_height = MR_REGION_HEIGHT;
constexpr int tile_width = MR_TILE_WIDTH;
constexpr int tile_height = MR_TILE_HEIGHT;

enum class QueueIntent { any, clean, overflow };

struct Stimulus {
    std::string name;
    mr_region region;
    int want_flags = -1;
    QueueIntent want_queue = QueueIntent::any;
};

using Random = std::mt19937_64;
using Plane = uint8_t[region_height][region_width];

// neighbour sides, in flag bit order
extern const int side_dx[8];
extern const int side_dy[8];
extern const char *const side_names[8];

bool is_interior(int x, int y);
int halo_side(int x, int y);

// directed regions
Stimulus make_random(Random &rng);
Stimulus make_sparse_seeds(Random &rng);
Stimulus make_domes(Random &rng);
Stimulus make_flat(uint8_t mask, uint8_t marker, const char *name);
Stimulus make_halo_flood(uint8_t mask, uint8_t halo);
Stimulus make_extremes(Random &rng);
Stimulus make_clamp_r1();
Stimulus make_no_rise_r2(Random &rng);
Stimulus make_flag_alone(int side, bool diagonal_only, Random &rng);
Stimulus make_ring_rise_no_raise(Random &rng);
Stimulus make_hooks_r4(int count, Random &rng);
Stimulus make_hooks_one_subqueue_r4(int count, int residue);
Stimulus make_halo_only_r6(bool interior_rises);
Stimulus make_halo_beside_hooks_r6(int hooks, int residue);
Stimulus make_frame_edge(Random &rng, unsigned zero_sides, int valid_width, int valid_height);
Stimulus make_maze(Random &rng);
Stimulus make_random_mix(Random &rng);

// reconstruction of the interior with the halo as read-only source, by plain iteration
void reconstruct_region(const mr_region &loaded, Plane &result);

// ring rule of the completion flags applied to a loaded region and its result
unsigned ring_flags(const mr_region &loaded, const Plane &result);

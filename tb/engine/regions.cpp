// Region stimulus and the bench's own reconstruction oracle
#include "regions.h"

#include <algorithm>
#include <cstring>
#include <vector>

const int side_dx[8] = {0, 1, 1, 1, 0, -1, -1, -1};
const int side_dy[8] = {-1, -1, 0, 1, 1, 1, 0, -1};
const char *const side_names[8] = {"n", "ne", "e", "se", "s", "sw", "w", "nw"};

bool is_interior(int x, int y)
{
    return x >= 1 && x <= tile_width && y >= 1 && y <= tile_height;
}

int halo_side(int x, int y)
{
    const int right = region_width - 1, bottom = region_height - 1;
    if (y == 0)
        return x == 0 ? 7 : x == right ? 1 : 0;
    if (y == bottom)
        return x == 0 ? 5 : x == right ? 3 : 4;
    return x == 0 ? 6 : 2;
}

namespace {

int uniform(Random &rng, int low, int high)
{
    return std::uniform_int_distribution<int>(low, high)(rng);
}

bool chance(Random &rng, double probability)
{
    return std::uniform_real_distribution<double>(0.0, 1.0)(rng) < probability;
}

Stimulus blank(const std::string &name)
{
    Stimulus stimulus;
    stimulus.name = name;
    std::memset(&stimulus.region, 0, sizeof stimulus.region);
    return stimulus;
}

void put(Stimulus &stimulus, int x, int y, int mask, int marker)
{
    stimulus.region.i[y][x] = static_cast<uint8_t>(mask);
    stimulus.region.j[y][x] = static_cast<uint8_t>(std::min(marker, mask));
}

// Marker must never exceed the mask, as the DMA delivers it.
void clamp_marker(Stimulus &stimulus)
{
    for (int y = 0; y < region_height; y++)
        for (int x = 0; x < region_width; x++)
            stimulus.region.j[y][x] = std::min(stimulus.region.j[y][x], stimulus.region.i[y][x]);
    std::memset(stimulus.region.raised, 0, sizeof stimulus.region.raised);
}

// bilinear field over a coarse random grid, with a little noise
void smooth_mask(Stimulus &stimulus, Random &rng)
{
    const int cell = uniform(rng, 6, 40);
    const int noise = uniform(rng, 0, 12);
    const int columns = region_width / cell + 2, rows = region_height / cell + 2;
    std::vector<int> grid(columns * rows);
    for (int &value : grid)
        value = uniform(rng, 0, 255);
    for (int y = 0; y < region_height; y++)
        for (int x = 0; x < region_width; x++) {
            const int gx = x / cell, gy = y / cell;
            const double fx = double(x % cell) / cell, fy = double(y % cell) / cell;
            const double top = grid[gy * columns + gx] * (1 - fx) + grid[gy * columns + gx + 1] * fx;
            const double bottom = grid[(gy + 1) * columns + gx] * (1 - fx) + grid[(gy + 1) * columns + gx + 1] * fx;
            const int value = int(top * (1 - fy) + bottom * fy) + uniform(rng, -noise, noise);
            stimulus.region.i[y][x] = static_cast<uint8_t>(std::clamp(value, 0, 255));
        }
}

void flood_from_seed(Stimulus &stimulus, Random &rng, int mask)
{
    for (int y = 1; y <= tile_height; y++)
        for (int x = 1; x <= tile_width; x++)
            put(stimulus, x, y, mask, 0);
    // seed off the ring, so every ring pixel rises
    const int seed_x = uniform(rng, 2, tile_width - 1), seed_y = uniform(rng, 2, tile_height - 1);
    put(stimulus, seed_x, seed_y, mask, mask);
}

// one halo pixel on each side, picked along that side
void halo_pixel(int side, Random &rng, int &x, int &y)
{
    const int right = region_width - 1, bottom = region_height - 1;
    switch (side) {
    case 0: x = uniform(rng, 1, tile_width); y = 0; break;
    case 1: x = right; y = 0; break;
    case 2: x = right; y = uniform(rng, 1, tile_height); break;
    case 3: x = right; y = bottom; break;
    case 4: x = uniform(rng, 1, tile_width); y = bottom; break;
    case 5: x = 0; y = bottom; break;
    case 6: x = 0; y = uniform(rng, 1, tile_height); break;
    default: x = 0; y = 0; break;
    }
}

} // namespace

Stimulus make_random(Random &rng)
{
    Stimulus stimulus = blank("random");
    const bool levels = chance(rng, 0.3);
    for (int y = 0; y < region_height; y++)
        for (int x = 0; x < region_width; x++) {
            const int mask = levels ? uniform(rng, 0, 4) * 60 : uniform(rng, 0, 255);
            put(stimulus, x, y, mask, uniform(rng, 0, 255));
        }
    if (levels)
        stimulus.name += "-levels";
    clamp_marker(stimulus);
    return stimulus;
}

Stimulus make_sparse_seeds(Random &rng)
{
    Stimulus stimulus = blank("sparse-seeds");
    if (chance(rng, 0.5))
        smooth_mask(stimulus, rng);
    else
        for (int y = 0; y < region_height; y++)
            for (int x = 0; x < region_width; x++)
                stimulus.region.i[y][x] = static_cast<uint8_t>(uniform(rng, 0, 255));
    const int seeds = uniform(rng, 1, 24);
    for (int seed = 0; seed < seeds; seed++) {
        const int x = uniform(rng, 0, region_width - 1), y = uniform(rng, 0, region_height - 1);
        stimulus.region.j[y][x] = stimulus.region.i[y][x];
    }
    clamp_marker(stimulus);
    return stimulus;
}

Stimulus make_domes(Random &rng)
{
    Stimulus stimulus = blank("domes");
    smooth_mask(stimulus, rng);
    const int offset = uniform(rng, 1, 90);
    for (int y = 0; y < region_height; y++)
        for (int x = 0; x < region_width; x++)
            stimulus.region.j[y][x] = static_cast<uint8_t>(std::max(stimulus.region.i[y][x] - offset, 0));
    clamp_marker(stimulus);
    return stimulus;
}

Stimulus make_flat(uint8_t mask, uint8_t marker, const char *name)
{
    Stimulus stimulus = blank(name);
    for (int y = 0; y < region_height; y++)
        for (int x = 0; x < region_width; x++)
            put(stimulus, x, y, mask, marker);
    clamp_marker(stimulus);
    stimulus.want_flags = 0;
    stimulus.want_queue = QueueIntent::clean;
    return stimulus;
}

// Interior at J = 0 rises to the mask from the halo alone.
Stimulus make_halo_flood(uint8_t mask, uint8_t halo)
{
    Stimulus stimulus = blank("halo-flood-" + std::to_string(mask) + "-" + std::to_string(halo));
    for (int y = 0; y < region_height; y++)
        for (int x = 0; x < region_width; x++)
            put(stimulus, x, y, mask, is_interior(x, y) ? 0 : halo);
    clamp_marker(stimulus);
    stimulus.want_flags = 0;
    return stimulus;
}

// only the values 0 and 255
Stimulus make_extremes(Random &rng)
{
    Stimulus stimulus = blank("extremes");
    const double open = 0.3 + 0.6 * std::uniform_real_distribution<double>(0.0, 1.0)(rng);
    for (int y = 0; y < region_height; y++)
        for (int x = 0; x < region_width; x++) {
            const int mask = chance(rng, open) ? 255 : 0;
            put(stimulus, x, y, mask, chance(rng, 0.01) ? 255 : 0);
        }
    clamp_marker(stimulus);
    return stimulus;
}

// A pixel with mask 10 sits below a pixel at 200 and right of a 0. The raster
// select must clamp the value from above to the mask. Mirrored for the
// anti-raster pass, and again with the 200 in the halo.
Stimulus make_clamp_r1()
{
    Stimulus stimulus = blank("r1-clamp");
    put(stimulus, 20, 20, 10, 0);
    put(stimulus, 20, 19, 200, 200);
    put(stimulus, 60, 40, 10, 0);
    put(stimulus, 60, 41, 200, 200);
    put(stimulus, 30, 1, 10, 0);
    put(stimulus, 30, 0, 200, 200);
    put(stimulus, 90, 64, 10, 0);
    put(stimulus, 90, 65, 200, 200);
    put(stimulus, 1, 10, 10, 0);
    put(stimulus, 0, 9, 200, 200);
    put(stimulus, 128, 50, 10, 0);
    put(stimulus, 129, 51, 200, 200);

    // A later pass clamps a J left above its mask, so these give the wrong
    // value a pixel of mask 255 to leak into within the same pass.
    put(stimulus, 40, 10, 10, 0);
    put(stimulus, 40, 9, 200, 200);
    put(stimulus, 40, 11, 255, 0);
    put(stimulus, 80, 50, 10, 0);
    put(stimulus, 80, 51, 200, 200);
    put(stimulus, 80, 49, 255, 0);
    clamp_marker(stimulus);
    stimulus.want_flags = 0;
    stimulus.want_queue = QueueIntent::clean;
    return stimulus;
}

// Marker equal to the mask inside, so nothing can rise and nothing is flagged,
// whatever the halo holds.
Stimulus make_no_rise_r2(Random &rng)
{
    Stimulus stimulus = blank("r2-no-rise");
    smooth_mask(stimulus, rng);
    for (int y = 0; y < region_height; y++)
        for (int x = 0; x < region_width; x++)
            stimulus.region.j[y][x] = is_interior(x, y) ? stimulus.region.i[y][x]
                                                        : static_cast<uint8_t>(uniform(rng, 0, stimulus.region.i[y][x]));
    clamp_marker(stimulus);
    stimulus.want_flags = 0;
    stimulus.want_queue = QueueIntent::clean;
    return stimulus;
}

// One raisable halo pixel on one side. With diagonal_only a single ring pixel
// rises and touches that halo pixel only across a corner.
Stimulus make_flag_alone(int side, bool diagonal_only, Random &rng)
{
    Stimulus stimulus = blank(std::string("flag-") + side_names[side] + (diagonal_only ? "-diagonal" : ""));
    const int right = region_width - 1, bottom = region_height - 1;
    int halo_x, halo_y;
    if (!diagonal_only) {
        flood_from_seed(stimulus, rng, 100);
        halo_pixel(side, rng, halo_x, halo_y);
        const int marker = uniform(rng, 0, 99);
        put(stimulus, halo_x, halo_y, uniform(rng, marker + 1, 255), marker);
    } else {
        for (int y = 1; y <= tile_height; y++)
            for (int x = 1; x <= tile_width; x++)
                put(stimulus, x, y, 100, 100);
        int ring_x, ring_y;
        switch (side) {
        case 0: ring_x = uniform(rng, 2, tile_width); ring_y = 1; halo_x = ring_x - 1; halo_y = 0; break;
        case 1: ring_x = tile_width; ring_y = 1; halo_x = right; halo_y = 0; break;
        case 2: ring_x = tile_width; ring_y = uniform(rng, 1, tile_height - 1); halo_x = right; halo_y = ring_y + 1; break;
        case 3: ring_x = tile_width; ring_y = tile_height; halo_x = right; halo_y = bottom; break;
        case 4: ring_x = uniform(rng, 1, tile_width - 1); ring_y = tile_height; halo_x = ring_x + 1; halo_y = bottom; break;
        case 5: ring_x = 1; ring_y = tile_height; halo_x = 0; halo_y = bottom; break;
        case 6: ring_x = 1; ring_y = uniform(rng, 2, tile_height); halo_x = 0; halo_y = ring_y - 1; break;
        default: ring_x = 1; ring_y = 1; halo_x = 0; halo_y = 0; break;
        }
        put(stimulus, ring_x, ring_y, 100, 0);
        put(stimulus, halo_x, halo_y, 50, 0);
    }
    clamp_marker(stimulus);
    stimulus.want_flags = 1 << side;
    return stimulus;
}

// The whole ring rises, but no halo pixel is both below the ring and below its own mask.
Stimulus make_ring_rise_no_raise(Random &rng)
{
    Stimulus stimulus = blank("ring-rise-no-raise");
    flood_from_seed(stimulus, rng, 100);
    for (int y = 0; y < region_height; y++)
        for (int x = 0; x < region_width; x++) {
            if (is_interior(x, y))
                continue;
            switch (uniform(rng, 0, 2)) {
            case 0: { const int value = uniform(rng, 0, 255); put(stimulus, x, y, value, value); break; }
            case 1: { const int marker = uniform(rng, 100, 254); put(stimulus, x, y, uniform(rng, marker + 1, 255), marker); break; }
            default: put(stimulus, x, y, 0, 0); break;
            }
        }
    clamp_marker(stimulus);
    stimulus.want_flags = 0;
    return stimulus;
}

// Hooks of three pixels (mask 200, 150, 150 under a subtracted value of 60).
// Only the anti-raster queue test finds the third pixel, so more hooks than
// queue entries must overflow during the anti-raster pass.
Stimulus make_hooks_r4(int count, Random &rng)
{
    Stimulus stimulus = blank("r4-hooks-" + std::to_string(count));
    std::vector<std::pair<int, int>> places;
    for (int y = 1; y + 1 <= tile_height; y += 3)
        for (int x = 3; x <= tile_width; x += 5)
            places.emplace_back(x, y);
    std::shuffle(places.begin(), places.end(), rng);
    count = std::min<int>(count, places.size());
    for (int hook = 0; hook < count; hook++) {
        const int x = places[hook].first, y = places[hook].second;
        put(stimulus, x, y, 200, 140);
        put(stimulus, x - 1, y, 150, 90);
        put(stimulus, x - 2, y + 1, 150, 90);
    }
    clamp_marker(stimulus);
    stimulus.want_flags = 0;
    if (count > MR_SUBQUEUES * MR_SUBQUEUE_DEPTH)
        stimulus.want_queue = QueueIntent::overflow;
    return stimulus;
}

// Hooks whose middle pixels all fall in one sub-queue (rx mod 8 = residue),
// so every drop happens in the anti-raster pass. The drain pushes the third
// pixels into sub-queue 5 at the rate it pops, so it never drops.
Stimulus make_hooks_one_subqueue_r4(int count, int residue)
{
    Stimulus stimulus = blank("r4-hooks-subqueue-" + std::to_string(residue) + "-" + std::to_string(count));
    int placed = 0;
    for (int y = 1; y + 1 <= tile_height && placed < count; y += 3)
        for (int x = 2; x + 1 <= tile_width && placed < count; x++) {
            if (x % MR_SUBQUEUES != residue)
                continue;
            put(stimulus, x + 1, y, 200, 140);
            put(stimulus, x, y, 150, 90);
            put(stimulus, x - 1, y + 1, 150, 90);
            placed++;
        }
    clamp_marker(stimulus);
    stimulus.want_flags = 0;
    stimulus.want_queue = count > MR_SUBQUEUE_DEPTH ? QueueIntent::overflow : QueueIntent::clean;
    return stimulus;
}

// Halo pixels that the ring could raise. The queue test must not push on
// their behalf, or the 64 pushes of column 128 overflow sub-queue 0.
Stimulus make_halo_only_r6(bool interior_rises)
{
    Stimulus stimulus = blank(interior_rises ? "r6-halo-raisable-ring-rises" : "r6-halo-raisable");
    Random rng(interior_rises ? 6 : 7);
    if (interior_rises)
        flood_from_seed(stimulus, rng, 100);
    else
        for (int y = 1; y <= tile_height; y++)
            for (int x = 1; x <= tile_width; x++)
                put(stimulus, x, y, 100, 100);
    for (int y = 0; y < region_height; y++)
        for (int x = 0; x < region_width; x++)
            if (!is_interior(x, y))
                put(stimulus, x, y, 255, 0);
    clamp_marker(stimulus);
    stimulus.want_flags = interior_rises ? 0xff : 0;
    stimulus.want_queue = QueueIntent::clean;
    return stimulus;
}

// Pixels beyond the frame are loaded as 0/0. top and left remove the halo on
// that side; valid_width and valid_height are the last region column and row
// inside the frame (129 and 65 when the tile has a neighbour there).
Stimulus make_frame_edge(Random &rng, unsigned edges, int valid_width, int valid_height)
{
    Stimulus stimulus = chance(rng, 0.5) ? make_domes(rng) : make_sparse_seeds(rng);
    stimulus.name = "frame-edge-" + std::string(edges & 1 ? "t" : "") + (edges & 2 ? "l" : "") + "-" +
                    std::to_string(valid_width) + "x" + std::to_string(valid_height);
    for (int y = 0; y < region_height; y++)
        for (int x = 0; x < region_width; x++) {
            const bool outside = ((edges & 1) && y == 0) || ((edges & 2) && x == 0) || x > valid_width || y > valid_height;
            if (outside)
                put(stimulus, x, y, 0, 0);
        }
    clamp_marker(stimulus);
    return stimulus;
}

// Corridors of a random spanning-tree maze. The seed must travel every turn,
// so most of the work falls to the drain.
Stimulus make_maze(Random &rng)
{
    Stimulus stimulus = blank("maze");
    const int columns = tile_width / 2, rows = tile_height / 2;
    std::vector<char> seen(columns * rows, 0);
    std::vector<int> stack{uniform(rng, 0, columns * rows - 1)};
    seen[stack.back()] = 1;
    const int corridor = uniform(rng, 120, 255);
    auto open = [&](int x, int y) { put(stimulus, x, y, std::max(corridor - uniform(rng, 0, 40), 1), 0); };
    open(1 + 2 * (stack.back() % columns), 1 + 2 * (stack.back() / columns));
    while (!stack.empty()) {
        const int cell = stack.back(), cx = cell % columns, cy = cell / columns;
        int options[4], count = 0;
        const int step_x[4] = {1, -1, 0, 0}, step_y[4] = {0, 0, 1, -1};
        for (int k = 0; k < 4; k++) {
            const int nx = cx + step_x[k], ny = cy + step_y[k];
            if (nx >= 0 && nx < columns && ny >= 0 && ny < rows && !seen[ny * columns + nx])
                options[count++] = k;
        }
        if (count == 0) {
            stack.pop_back();
            continue;
        }
        const int k = options[uniform(rng, 0, count - 1)];
        const int nx = cx + step_x[k], ny = cy + step_y[k];
        open(2 + 2 * cx + step_x[k], 1 + 2 * cy + step_y[k]);
        open(1 + 2 * nx, 1 + 2 * ny);
        seen[ny * columns + nx] = 1;
        stack.push_back(ny * columns + nx);
    }
    const int seeds = uniform(rng, 1, 3);
    for (int seed = 0; seed < seeds; seed++) {
        const int x = 1 + 2 * uniform(rng, 0, columns - 1), y = 1 + 2 * uniform(rng, 0, rows - 1);
        stimulus.region.j[y][x] = stimulus.region.i[y][x];
    }
    clamp_marker(stimulus);
    return stimulus;
}

Stimulus make_random_mix(Random &rng)
{
    const int pick = uniform(rng, 0, 99);
    if (pick < 20)
        return make_random(rng);
    if (pick < 40)
        return make_sparse_seeds(rng);
    if (pick < 62)
        return make_domes(rng);
    if (pick < 74) {
        const unsigned edges = uniform(rng, 0, 3);
        // frame widths are multiples of 4, heights any
        const int width = chance(rng, 0.5) ? region_width - 1 : 4 * uniform(rng, 1, tile_width / 4);
        const int height = chance(rng, 0.5) ? region_height - 1 : uniform(rng, 1, tile_height);
        return make_frame_edge(rng, edges, width, height);
    }
    if (pick < 80)
        return make_maze(rng);
    if (pick < 85)
        return make_hooks_r4(uniform(rng, 20, 572), rng);
    if (pick < 90)
        return make_extremes(rng);
    if (pick < 94) {
        const int side = uniform(rng, 0, 7);
        return make_flag_alone(side, chance(rng, 0.5), rng);
    }
    if (pick < 97)
        return make_no_rise_r2(rng);
    const int mask = uniform(rng, 0, 255);
    return make_halo_flood(static_cast<uint8_t>(mask), static_cast<uint8_t>(uniform(rng, 0, mask)));
}

void reconstruct_region(const mr_region &loaded, Plane &result)
{
    std::memcpy(result, loaded.j, sizeof result);
    auto relax = [&](int x, int y) {
        int highest = 0;
        for (int dy = -1; dy <= 1; dy++)
            for (int dx = -1; dx <= 1; dx++)
                highest = std::max<int>(highest, result[y + dy][x + dx]);
        const int value = std::min<int>(highest, loaded.i[y][x]);
        if (value > result[y][x]) {
            result[y][x] = static_cast<uint8_t>(value);
            return true;
        }
        return false;
    };
    bool changed = true;
    while (changed) {
        changed = false;
        for (int y = 1; y <= tile_height; y++)
            for (int x = 1; x <= tile_width; x++)
                changed |= relax(x, y);
        for (int y = tile_height; y >= 1; y--)
            for (int x = tile_width; x >= 1; x--)
                changed |= relax(x, y);
    }
}

unsigned ring_flags(const mr_region &loaded, const Plane &result)
{
    unsigned flags = 0;
    for (int y = 1; y <= tile_height; y++)
        for (int x = 1; x <= tile_width; x++) {
            const bool ring = x == 1 || x == tile_width || y == 1 || y == tile_height;
            if (!ring || result[y][x] <= loaded.j[y][x])
                continue;
            for (int side = 0; side < 8; side++) {
                const int qx = x + side_dx[side], qy = y + side_dy[side];
                if (is_interior(qx, qy))
                    continue;
                if (loaded.j[qy][qx] < result[y][x] && loaded.j[qy][qx] < loaded.i[qy][qx])
                    flags |= 1u << halo_side(qx, qy);
            }
        }
    return flags;
}

// Raisable halo below the bottom row and right of the last column, whose ring
// pixels cannot rise, beside hooks that fill one sub-queue to just below full.
// A queue test that pushed for halo pixels would add 16 pushes to every
// sub-queue (or 64 to sub-queue 0) and overflow.
Stimulus make_halo_beside_hooks_r6(int hooks, int residue)
{
    Stimulus stimulus = make_hooks_one_subqueue_r4(0, residue);
    stimulus.name = "r6-halo-beside-hooks";
    int placed = 0;
    for (int y = 4; y + 1 <= tile_height - 4 && placed < hooks; y += 3)
        for (int x = 2; x + 1 <= tile_width - 2 && placed < hooks; x++) {
            if (x % MR_SUBQUEUES != residue)
                continue;
            put(stimulus, x + 1, y, 200, 140);
            put(stimulus, x, y, 150, 90);
            put(stimulus, x - 1, y + 1, 150, 90);
            placed++;
        }
    for (int x = 1; x <= tile_width; x++) {
        put(stimulus, x, tile_height, 100, 100);
        put(stimulus, x, region_height - 1, 255, 0);
    }
    for (int y = 1; y <= tile_height; y++) {
        put(stimulus, tile_width, y, 100, 100);
        put(stimulus, region_width - 1, y, 255, 0);
    }
    clamp_marker(stimulus);
    stimulus.want_flags = 0;
    stimulus.want_queue = QueueIntent::clean;
    return stimulus;
}

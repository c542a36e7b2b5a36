/* One engine visit on a 130 x 66 tile region, cycle-counted */
#include <string.h>

#include "mr_model.h"

/*
 * Cycle rules
 *
 * The visit is charged for its scans and drains only. Load, store and the ring
 * test are outside these cycles (the tile-level timing adds load and store).
 *
 * Scan pass (raster or anti-raster): 8192 + 5 cycles. One interior pixel is
 * issued a cycle, and the pass ends five cycles after its last issue, when the
 * last write has completed. The next pass or drain starts in the following cycle.
 *
 * Drain: one cycle for every D0 slot, from the drain's first cycle up to and
 * including the first cycle in which D0 finds every sub-queue empty while no pop
 * is in D1 to D4. A cycle in which D0 sees no entry but pops are in flight is a
 * bubble. A drain with pops therefore costs pops + bubbles + 5 cycles, counting
 * the bubbles before the last pop, and the last five cycles are the tail after the
 * last pop. A drain that starts with an empty queue costs 1 cycle.
 *
 * Queue timing. A pop issued by D0 in cycle t is evaluated at once, seeing every
 * write of the pops before it (the RTL forwards them). Its pushes are made by D4
 * in cycle t + 4 and are visible to D0 from cycle t + 5. Fullness at D4 is judged
 * on the entry count at the start of that cycle, so a pop from the same sub-queue
 * in the same cycle does not make room. Anti-raster pushes go to sub-queue
 * rx mod 8, one a cycle, while no pop is running.
 *
 * Visit cycles = 8197 x passes + sum of drain cycles.
 */

#define W MR_REGION_WIDTH
#define SCAN_PIXELS (MR_TILE_WIDTH * MR_TILE_HEIGHT)
#define SCAN_TAIL 5
#define PUSH_STAGES 4

typedef struct {
    uint16_t entry[MR_SUBQUEUES][MR_SUBQUEUE_DEPTH];
    unsigned head[MR_SUBQUEUES];
    unsigned count[MR_SUBQUEUES];
} subqueues;

typedef struct {
    uint8_t *j;
    const uint8_t *i;
    uint8_t *raised;
    subqueues queue;
    int dropped;
    mr_visit_stats *stats;
} engine;

/* neighbour offsets in drain direction order N, NE, E, SE, S, SW, W, NW */
static const int direction_dx[8] = { 0, 1, 1, 1, 0, -1, -1, -1 };
static const int direction_dy[8] = { -1, -1, 0, 1, 1, 1, 0, -1 };

static inline uint8_t max8(uint8_t a, uint8_t b) { return a > b ? a : b; }
static inline uint8_t min8(uint8_t a, uint8_t b) { return a < b ? a : b; }

static inline int interior(int rx, int ry)
{
    return rx >= 1 && rx <= MR_TILE_WIDTH && ry >= 1 && ry <= MR_TILE_HEIGHT;
}

static void push(engine *unit, unsigned sub, unsigned occupancy, uint16_t pixel)
{
    subqueues *queue = &unit->queue;

    if (occupancy >= MR_SUBQUEUE_DEPTH) {
        unit->stats->overflows++;
        unit->dropped = 1;
        return;
    }
    queue->entry[sub][(queue->head[sub] + queue->count[sub]) % MR_SUBQUEUE_DEPTH] = pixel;
    queue->count[sub]++;
}

/* Raster pass */

static void raster_pass(engine *unit)
{
    uint8_t *j = unit->j;
    const uint8_t *i = unit->i;

    for (int ry = 1; ry <= MR_TILE_HEIGHT; ry++) {
        for (int rx = 1; rx <= MR_TILE_WIDTH; rx++) {
            int p = ry * W + rx;
            uint8_t value = max8(max8(j[p], j[p - 1]), max8(max8(j[p - W - 1], j[p - W]), j[p - W + 1]));

            value = min8(value, i[p]);
            if (value > j[p])
                unit->raised[p] = 1;
            j[p] = value;
        }
    }
    unit->stats->passes++;
    unit->stats->cycles += SCAN_PIXELS + SCAN_TAIL;
}

/* Anti-raster pass with queue test */

static void anti_raster_pass(engine *unit)
{
    uint8_t *j = unit->j;
    const uint8_t *i = unit->i;

    for (int ry = MR_TILE_HEIGHT; ry >= 1; ry--) {
        for (int rx = MR_TILE_WIDTH; rx >= 1; rx--) {
            int p = ry * W + rx;
            uint8_t value = max8(max8(j[p], j[p + 1]), max8(max8(j[p + W + 1], j[p + W]), j[p + W - 1]));
            int candidate = 0;

            value = min8(value, i[p]);
            if (value > j[p])
                unit->raised[p] = 1;
            j[p] = value;

            /* interior neighbours only; halo pixels are left to the ring test */
            if (rx < MR_TILE_WIDTH) {
                int q = p + 1;
                candidate |= j[q] < value && j[q] < i[q];
            }
            if (ry < MR_TILE_HEIGHT) {
                int q = p + W;
                candidate |= j[q] < value && j[q] < i[q];
                if (rx < MR_TILE_WIDTH) {
                    q = p + W + 1;
                    candidate |= j[q] < value && j[q] < i[q];
                }
                if (rx > 1) {
                    q = p + W - 1;
                    candidate |= j[q] < value && j[q] < i[q];
                }
            }
            if (candidate) {
                unsigned sub = (unsigned)rx % MR_SUBQUEUES;
                push(unit, sub, unit->queue.count[sub], (uint16_t)p);
            }
        }
    }
    unit->stats->passes++;
    unit->stats->cycles += SCAN_PIXELS + SCAN_TAIL;
}

/* Drain */

typedef struct {
    int issued;
    int count;
    uint8_t sub[8];
    uint16_t pixel[8];
} pop_record;

static void drain(engine *unit)
{
    subqueues *queue = &unit->queue;
    uint8_t *j = unit->j;
    const uint8_t *i = unit->i;
    pop_record stage[PUSH_STAGES];
    unsigned next_sub = 0;
    unsigned long cycle;

    memset(stage, 0, sizeof stage);

    for (cycle = 0;; cycle++) {
        pop_record *record = &stage[cycle % PUSH_STAGES];
        int popped = -1;
        int in_flight = 0;
        uint16_t p = 0;

        for (int k = 0; k < PUSH_STAGES; k++)
            in_flight |= stage[k].issued;

        /* D0 round robin over sub-queues visible at the start of the cycle */
        for (unsigned k = 0; k < MR_SUBQUEUES; k++) {
            unsigned sub = (next_sub + k) % MR_SUBQUEUES;
            if (queue->count[sub]) {
                popped = (int)sub;
                break;
            }
        }
        if (popped < 0 && !in_flight)
            break;
        if (popped >= 0) {
            unsigned sub = (unsigned)popped;
            p = queue->entry[sub][queue->head[sub]];
            queue->head[sub] = (queue->head[sub] + 1) % MR_SUBQUEUE_DEPTH;
            queue->count[sub]--;
            next_sub = (sub + 1) % MR_SUBQUEUES;
            unit->stats->pops++;
        }

        /* D4 pushes of the pop issued four cycles ago; fullness as at the start of the cycle */
        if (record->issued) {
            for (int k = 0; k < record->count; k++) {
                unsigned sub = record->sub[k];
                unsigned occupancy = queue->count[sub] + (popped == (int)sub);
                push(unit, sub, occupancy, record->pixel[k]);
            }
        }
        record->issued = 0;
        record->count = 0;

        /* evaluate the new pop in issue order */
        if (popped >= 0) {
            int px = p % W, py = p / W;
            uint8_t value = j[p];

            record->issued = 1;
            for (int d = 0; d < 8; d++) {
                int qx = px + direction_dx[d], qy = py + direction_dy[d];
                int q = qy * W + qx;

                if (!interior(qx, qy) || !(j[q] < value && j[q] < i[q]))
                    continue;
                j[q] = min8(value, i[q]);
                unit->raised[q] = 1;
                record->sub[record->count] = (uint8_t)d;
                record->pixel[record->count] = (uint16_t)q;
                record->count++;
            }
        }
    }

    unit->stats->cycles += cycle + 1;
}

/* Ring test against the halo as loaded */

static int halo_side(int qx, int qy)
{
    if (qy == 0)
        return qx == 0 ? 7 : qx == W - 1 ? 1 : 0;
    if (qy == MR_REGION_HEIGHT - 1)
        return qx == 0 ? 5 : qx == W - 1 ? 3 : 4;
    return qx == 0 ? 6 : 2;
}

static unsigned ring_flags(const engine *unit)
{
    const uint8_t *j = unit->j;
    const uint8_t *i = unit->i;
    unsigned flags = 0;

    for (int ry = 1; ry <= MR_TILE_HEIGHT; ry++) {
        for (int rx = 1; rx <= MR_TILE_WIDTH; rx++) {
            int p = ry * W + rx;
            int ring = rx == 1 || rx == MR_TILE_WIDTH || ry == 1 || ry == MR_TILE_HEIGHT;

            if (!ring || !unit->raised[p])
                continue;
            for (int d = 0; d < 8; d++) {
                int qx = rx + direction_dx[d], qy = ry + direction_dy[d];
                int q = qy * W + qx;

                if (interior(qx, qy))
                    continue;
                if (j[q] < j[p] && j[q] < i[q])
                    flags |= 1u << halo_side(qx, qy);
            }
        }
    }
    return flags;
}

void mr_visit(mr_region *region, mr_visit_stats *stats)
{
    engine unit;

    memset(stats, 0, sizeof *stats);
    memset(region->raised, 0, sizeof region->raised);
    memset(&unit.queue, 0, sizeof unit.queue);
    unit.j = (uint8_t *)region->j;
    unit.i = (const uint8_t *)region->i;
    unit.raised = (uint8_t *)region->raised;
    unit.stats = stats;

    raster_pass(&unit);

    /* repeat while a push was dropped since the latest anti-raster pass began */
    do {
        unit.dropped = 0;
        anti_raster_pass(&unit);
        drain(&unit);
    } while (unit.dropped);

    stats->flags = ring_flags(&unit);
}

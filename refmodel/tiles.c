/* Tile-level simulation of the scheduler, engines and tile traffic */
#include <stdlib.h>
#include <string.h>

#include "mr_model.h"

/*
 * Timing rules
 *
 * Camera line y has fully arrived, and counts as usable, at (y + 1) x line time
 * after the start of frame. The last pixel therefore arrives at height x line
 * time. A host marker is taken to be present whenever the camera line is.
 *
 * Every engine holds at most `buffers` jobs, from dispatch until its store ends.
 * Each job loads (4290 engine cycles, two words a cycle), is processed (the
 * visit's cycles), and stores (4096 engine cycles). The engine has one load port,
 * one core and one store port, each working through its jobs in dispatch order,
 * so with two buffers one tile loads or stores while the other is processed. The
 * ring test runs alongside the store and adds no time. The DMA and SDRAM are
 * taken never to stall a load or store, and the scheduler decides in no time.
 *
 * The region is read from the frame at dispatch. A tile that has committed gives
 * its last committed J, any other area the clamped initial marker. Commit is at
 * the end of the store, when the scheduler sets visited, marks the flagged
 * neighbours dirty and clears busy.
 *
 * Dispatch takes first visits before dirty tiles, each in tile raster order. A
 * dirty tile is one that has been visited, and one with none of its eight
 * neighbours busy is taken before one next to a busy tile. The job goes to the
 * engine that holds the fewest jobs, the lowest-numbered on a tie. Sequential
 * dispatch keeps a single job in the whole machine.
 */

#define LOAD_CYCLES 4290.0
#define STORE_CYCLES 4096.0

typedef struct {
    int tile;
    int engine;
    int first;
    long order;
    double store_end;
    mr_region region;
    mr_visit_stats stats;
} job;

typedef struct {
    double load_free, core_free, store_free;
    int held;
} engine_state;

typedef struct {
    const mr_image *mask;
    uint8_t *frame;
    const mr_tile_config *config;
    int rows, columns, tiles;
    uint8_t *visited, *dirty, *busy;
    engine_state *engines;
    job *jobs;
    int job_slots, in_flight;
    long dispatched;
    int lines;
    mr_tile_report *report;
} simulation;

void mr_tile_config_default(mr_tile_config *config)
{
    config->engines = 6;
    config->buffers = 2;
    config->dispatch = MR_DISPATCH_WAVEFRONT;
    config->line_time_us = 20.0;
    config->engine_mhz = 75.0;
}

/* Candidate selection */

static int last_halo_line(const simulation *sim, int row)
{
    int line = (row + 1) * MR_TILE_HEIGHT;
    return line < sim->mask->height ? line : sim->mask->height - 1;
}

static int visited_or_absent(const simulation *sim, int row, int column)
{
    if (row < 0 || column < 0 || row >= sim->rows || column >= sim->columns)
        return 1;
    return sim->visited[row * sim->columns + column];
}

static int next_to_busy(const simulation *sim, int row, int column)
{
    for (int dy = -1; dy <= 1; dy++) {
        for (int dx = -1; dx <= 1; dx++) {
            int r = row + dy, c = column + dx;
            if ((dx || dy) && r >= 0 && c >= 0 && r < sim->rows && c < sim->columns
                && sim->busy[r * sim->columns + c])
                return 1;
        }
    }
    return 0;
}

static int first_visit_candidate(const simulation *sim)
{
    for (int tile = 0; tile < sim->tiles; tile++) {
        int row = tile / sim->columns, column = tile % sim->columns;

        if (sim->visited[tile] || sim->busy[tile])
            continue;
        if (sim->lines <= last_halo_line(sim, row))
            continue;
        if (sim->config->dispatch == MR_DISPATCH_WAVEFRONT
            && !(visited_or_absent(sim, row, column - 1) && visited_or_absent(sim, row - 1, column - 1)
                 && visited_or_absent(sim, row - 1, column) && visited_or_absent(sim, row - 1, column + 1)))
            continue;
        return tile;
    }
    return -1;
}

static int dirty_candidate(const simulation *sim)
{
    int fallback = -1;

    for (int tile = 0; tile < sim->tiles; tile++) {
        if (!sim->visited[tile] || !sim->dirty[tile] || sim->busy[tile])
            continue;
        if (!next_to_busy(sim, tile / sim->columns, tile % sim->columns))
            return tile;
        if (fallback < 0)
            fallback = tile;
    }
    return fallback;
}

static int free_engine(const simulation *sim)
{
    int best = -1;

    if (sim->config->dispatch == MR_DISPATCH_SEQUENTIAL)
        return sim->in_flight ? -1 : 0;
    for (int e = 0; e < sim->config->engines; e++) {
        int held = sim->engines[e].held;
        if (held < sim->config->buffers && (best < 0 || held < sim->engines[best].held))
            best = e;
    }
    return best;
}

/* Dispatch, load and visit */

static void load_region(const simulation *sim, int tile, mr_region *region)
{
    int width = sim->mask->width, height = sim->mask->height;
    int x0 = (tile % sim->columns) * MR_TILE_WIDTH - 1;
    int y0 = (tile / sim->columns) * MR_TILE_HEIGHT - 1;

    for (int ry = 0; ry < MR_REGION_HEIGHT; ry++) {
        int y = y0 + ry;
        for (int rx = 0; rx < MR_REGION_WIDTH; rx++) {
            int x = x0 + rx;
            if (x < 0 || y < 0 || x >= width || y >= height) {
                region->j[ry][rx] = 0;
                region->i[ry][rx] = 0;
            } else {
                size_t k = (size_t)y * width + x;
                region->j[ry][rx] = sim->frame[k];
                region->i[ry][rx] = sim->mask->data[k];
            }
        }
    }
}

static void dispatch(simulation *sim, int tile, int e, double now)
{
    const double mhz = sim->config->engine_mhz;
    engine_state *unit = &sim->engines[e];
    job *work = NULL;
    double start;

    for (int k = 0; k < sim->job_slots; k++) {
        if (sim->jobs[k].tile < 0) {
            work = &sim->jobs[k];
            break;
        }
    }

    work->tile = tile;
    work->engine = e;
    work->first = !sim->visited[tile];
    work->order = sim->dispatched++;
    sim->busy[tile] = 1;
    sim->dirty[tile] = 0;
    load_region(sim, tile, &work->region);
    mr_visit(&work->region, &work->stats);

    /* load port, core and store port each in dispatch order */
    start = now > unit->load_free ? now : unit->load_free;
    unit->load_free = start + LOAD_CYCLES / mhz;
    start = unit->load_free > unit->core_free ? unit->load_free : unit->core_free;
    unit->core_free = start + (double)work->stats.cycles / mhz;
    start = unit->core_free > unit->store_free ? unit->core_free : unit->store_free;
    unit->store_free = start + STORE_CYCLES / mhz;
    work->store_end = unit->store_free;

    unit->held++;
    sim->in_flight++;
}

static void dispatch_all(simulation *sim, double now)
{
    for (;;) {
        int e = free_engine(sim);
        int tile;

        if (e < 0)
            return;
        tile = first_visit_candidate(sim);
        if (tile < 0)
            tile = dirty_candidate(sim);
        if (tile < 0)
            return;
        dispatch(sim, tile, e, now);
    }
}

/* Commit */

static void commit(simulation *sim, job *work)
{
    static const int flag_dx[8] = { 0, 1, 1, 1, 0, -1, -1, -1 };
    static const int flag_dy[8] = { -1, -1, 0, 1, 1, 1, 0, -1 };
    int width = sim->mask->width, height = sim->mask->height;
    int row = work->tile / sim->columns, column = work->tile % sim->columns;
    mr_tile_report *report = sim->report;

    /* interior pixels beyond the frame edge are discarded */
    for (int ry = 1; ry <= MR_TILE_HEIGHT; ry++) {
        int y = row * MR_TILE_HEIGHT + ry - 1;
        if (y >= height)
            break;
        for (int rx = 1; rx <= MR_TILE_WIDTH; rx++) {
            int x = column * MR_TILE_WIDTH + rx - 1;
            if (x >= width)
                break;
            sim->frame[(size_t)y * width + x] = work->region.j[ry][rx];
        }
    }

    sim->visited[work->tile] = 1;
    for (int d = 0; d < 8; d++) {
        int r = row + flag_dy[d], c = column + flag_dx[d];
        if ((work->stats.flags >> d & 1) && r >= 0 && c >= 0 && r < sim->rows && c < sim->columns)
            sim->dirty[r * sim->columns + c] = 1;
    }
    sim->busy[work->tile] = 0;

    if (work->first)
        report->first_visits++;
    else
        report->revisits++;
    report->passes += work->stats.passes;
    report->overflows += work->stats.overflows;
    report->pops += work->stats.pops;

    sim->engines[work->engine].held--;
    sim->in_flight--;
    work->tile = -1;
}

static job *next_commit(simulation *sim)
{
    job *best = NULL;

    for (int k = 0; k < sim->job_slots; k++) {
        job *work = &sim->jobs[k];
        if (work->tile < 0)
            continue;
        if (!best || work->store_end < best->store_end
            || (work->store_end == best->store_end && work->order < best->order))
            best = work;
    }
    return best;
}

static int converged(const simulation *sim)
{
    for (int tile = 0; tile < sim->tiles; tile++)
        if (!sim->visited[tile] || sim->dirty[tile] || sim->busy[tile])
            return 0;
    return 1;
}

/* Event loop */

int mr_reconstruct_tiles(const mr_image *mask, mr_image *j, const mr_tile_config *config, mr_tile_report *report)
{
    simulation sim;
    double now = 0.0;
    int result = 1;

    memset(report, 0, sizeof *report);
    if (!mask || !j || !config || !mask->data || !j->data || mask->width != j->width
        || mask->height != j->height || config->engines < 1 || config->engines > 256
        || config->buffers < 1 || config->buffers > 16 || !(config->line_time_us >= 0.0)
        || !(config->engine_mhz > 0.0))
        return -1;

    memset(&sim, 0, sizeof sim);
    sim.mask = mask;
    sim.frame = j->data;
    sim.config = config;
    sim.report = report;
    sim.columns = (mask->width + MR_TILE_WIDTH - 1) / MR_TILE_WIDTH;
    sim.rows = (mask->height + MR_TILE_HEIGHT - 1) / MR_TILE_HEIGHT;
    sim.tiles = sim.rows * sim.columns;
    sim.job_slots = config->dispatch == MR_DISPATCH_SEQUENTIAL ? 1 : config->engines * config->buffers;
    sim.visited = calloc((size_t)sim.tiles, 3);
    sim.engines = calloc((size_t)config->engines, sizeof *sim.engines);
    sim.jobs = calloc((size_t)sim.job_slots, sizeof *sim.jobs);
    if (!sim.visited || !sim.engines || !sim.jobs) {
        result = -1;
        goto done;
    }
    sim.dirty = sim.visited + sim.tiles;
    sim.busy = sim.dirty + sim.tiles;
    for (int k = 0; k < sim.job_slots; k++)
        sim.jobs[k].tile = -1;
    report->tiles = sim.tiles;

    for (;;) {
        job *work;
        double next;

        dispatch_all(&sim, now);
        if (converged(&sim)) {
            result = 0;
            break;
        }

        /* advance to the next commit or line arrival, then take every event due by then */
        work = next_commit(&sim);
        if (!work && sim.lines >= mask->height)
            break;
        next = work ? work->store_end : (sim.lines + 1) * config->line_time_us;
        if (sim.lines < mask->height && (sim.lines + 1) * config->line_time_us < next)
            next = (sim.lines + 1) * config->line_time_us;
        now = next;

        while ((work = next_commit(&sim)) && work->store_end <= now)
            commit(&sim, work);
        while (sim.lines < mask->height && (sim.lines + 1) * config->line_time_us <= now)
            sim.lines++;
    }

    report->time_us = now - mask->height * config->line_time_us;
    report->rated = report->revisits <= report->tiles / 4;

done:
    free(sim.visited);
    free(sim.engines);
    free(sim.jobs);
    return result;
}

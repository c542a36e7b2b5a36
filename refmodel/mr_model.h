/* Bit-exact reference model of the bebhionn-mr reconstruction accelerator */
#ifndef MR_MODEL_H
#define MR_MODEL_H

#include <stdint.h>

#ifdef __cplusplus
extern "C" {
#endif

/* Images. Every function that takes a mask and writes another image expects that
   image to be allocated with the mask's size. */
typedef struct { int width, height; uint8_t *data; } mr_image;   /* row-major, stride = width */
int  mr_image_alloc(mr_image *image, int width, int height);      /* zero-filled; 0 ok */
void mr_image_free(mr_image *image);
int  mr_read_pgm(const char *path, mr_image *image);              /* binary P5, maxval 255 */
int  mr_write_pgm(const char *path, const mr_image *image);

/* Markers and whole-frame reconstruction */
void mr_marker_subtract(const mr_image *mask, int offset, mr_image *marker);  /* max(I - offset, 0) */
void mr_marker_border(const mr_image *mask, mr_image *marker);                /* I on the frame border, 0 inside */
void mr_marker_clamp(const mr_image *mask, mr_image *marker);                 /* J = min(marker, I) in place */
void mr_reconstruct_hybrid(const mr_image *mask, mr_image *j);    /* in: clamped marker, out: reconstruction */
void mr_reconstruct_iterate(const mr_image *mask, mr_image *j);   /* plain iteration to a fixed point */
void mr_residue(const mr_image *mask, const mr_image *j, mr_image *out);      /* I - J */

/* Engine visit */
#define MR_TILE_WIDTH 128
#define MR_TILE_HEIGHT 64
#define MR_REGION_WIDTH 130
#define MR_REGION_HEIGHT 66
#define MR_SUBQUEUES 8
#define MR_SUBQUEUE_DEPTH 32

typedef struct {
    uint8_t j[MR_REGION_HEIGHT][MR_REGION_WIDTH];
    uint8_t i[MR_REGION_HEIGHT][MR_REGION_WIDTH];
    uint8_t raised[MR_REGION_HEIGHT][MR_REGION_WIDTH];
} mr_region;

typedef struct {
    unsigned flags;        /* bit 0 N, 1 NE, 2 E, 3 SE, 4 S, 5 SW, 6 W, 7 NW */
    unsigned passes;       /* raster + anti-raster passes run */
    unsigned overflows;    /* pushes dropped */
    unsigned long pops;    /* drain pops */
    unsigned long cycles;  /* engine cycles of scans and drains, per the cycle rules of the specification */
} mr_visit_stats;

/* Exact emulation of one engine visit: scans, queue (8 x 32, round robin), drain with the
   five-cycle push visibility, overflow repeat, ring test. Region words outside the frame are 0/0.
   raised[][] is cleared on entry and set for every interior pixel whose J rose. */
void mr_visit(mr_region *region, mr_visit_stats *stats);

/* Tile-level simulation */
typedef enum { MR_DISPATCH_WAVEFRONT, MR_DISPATCH_FREE, MR_DISPATCH_SEQUENTIAL } mr_dispatch;
typedef struct {
    int engines;              /* 6 */
    int buffers;              /* tile buffers per engine, 2 */
    mr_dispatch dispatch;     /* wavefront: the hardware rule; free: first visits in raster order as soon as
                                 lines allow; sequential: one tile at a time in raster order, then dirty tiles */
    double line_time_us;      /* camera line period, default 20.0 */
    double engine_mhz;        /* 75.0 */
} mr_tile_config;

typedef struct {
    int tiles, first_visits, revisits;
    unsigned long passes, overflows, pops;
    int rated;                /* revisits <= tiles / 4 */
    double time_us;           /* from last pixel to convergence, per the timing rules */
} mr_tile_report;

void mr_tile_config_default(mr_tile_config *config);
/* j: in clamped marker, out reconstruction. Returns 0 on success, -1 for a bad
   argument or no memory, 1 if the simulation stalled without converging. */
int mr_reconstruct_tiles(const mr_image *mask, mr_image *j, const mr_tile_config *config, mr_tile_report *report);

#ifdef __cplusplus
}
#endif

#endif

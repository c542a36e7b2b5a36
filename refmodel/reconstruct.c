/* Whole-frame reconstruction: hybrid scans with a FIFO, and plain iteration */
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "mr_model.h"

static inline uint8_t max8(uint8_t a, uint8_t b) { return a > b ? a : b; }
static inline uint8_t min8(uint8_t a, uint8_t b) { return a < b ? a : b; }

static void *checked_realloc(void *pointer, size_t size)
{
    void *result = realloc(pointer, size);

    if (!result) {
        fprintf(stderr, "mrmodel: out of memory\n");
        abort();
    }
    return result;
}

/* FIFO of pixel indices, grown on demand */

typedef struct {
    uint32_t *entry;
    size_t capacity, head, count;
} fifo;

static void fifo_push(fifo *queue, uint32_t value)
{
    if (queue->count == queue->capacity) {
        size_t old = queue->capacity;
        size_t capacity = old ? 2 * old : 4096;

        queue->entry = checked_realloc(queue->entry, capacity * sizeof *queue->entry);
        /* unwrap the part that sat before the head */
        if (queue->head + queue->count > old) {
            size_t wrapped = queue->head + queue->count - old;
            memcpy(queue->entry + old, queue->entry, wrapped * sizeof *queue->entry);
        }
        queue->capacity = capacity;
    }
    queue->entry[(queue->head + queue->count) % queue->capacity] = value;
    queue->count++;
}

static uint32_t fifo_pop(fifo *queue)
{
    uint32_t value = queue->entry[queue->head];

    queue->head = (queue->head + 1) % queue->capacity;
    queue->count--;
    return value;
}

/* Hybrid reconstruction */

void mr_reconstruct_hybrid(const mr_image *mask, mr_image *j)
{
    const int width = mask->width, height = mask->height;
    const uint8_t *in = mask->data;
    uint8_t *out = j->data;
    fifo queue = { NULL, 0, 0, 0 };

    /* raster pass: left, upper-left, up, upper-right */
    for (int y = 0; y < height; y++) {
        for (int x = 0; x < width; x++) {
            size_t p = (size_t)y * width + x;
            uint8_t value = out[p];

            if (x > 0)
                value = max8(value, out[p - 1]);
            if (y > 0) {
                value = max8(value, out[p - width]);
                if (x > 0)
                    value = max8(value, out[p - width - 1]);
                if (x < width - 1)
                    value = max8(value, out[p - width + 1]);
            }
            out[p] = min8(value, in[p]);
        }
    }

    /* anti-raster pass: right, lower-right, down, lower-left, with the queue test */
    for (int y = height - 1; y >= 0; y--) {
        for (int x = width - 1; x >= 0; x--) {
            size_t p = (size_t)y * width + x;
            size_t causal[4];
            int n = 0;
            uint8_t value = out[p];

            if (x < width - 1)
                causal[n++] = p + 1;
            if (y < height - 1) {
                causal[n++] = p + width;
                if (x < width - 1)
                    causal[n++] = p + width + 1;
                if (x > 0)
                    causal[n++] = p + width - 1;
            }
            for (int k = 0; k < n; k++)
                value = max8(value, out[causal[k]]);
            value = min8(value, in[p]);
            out[p] = value;

            for (int k = 0; k < n; k++) {
                size_t q = causal[k];
                if (out[q] < value && out[q] < in[q]) {
                    fifo_push(&queue, (uint32_t)p);
                    break;
                }
            }
        }
    }

    /* FIFO drain over all eight neighbours */
    while (queue.count) {
        uint32_t p = fifo_pop(&queue);
        int x = (int)(p % (uint32_t)width), y = (int)(p / (uint32_t)width);
        uint8_t value = out[p];

        for (int dy = -1; dy <= 1; dy++) {
            for (int dx = -1; dx <= 1; dx++) {
                int qx = x + dx, qy = y + dy;
                size_t q;

                if ((dx == 0 && dy == 0) || qx < 0 || qy < 0 || qx >= width || qy >= height)
                    continue;
                q = (size_t)qy * width + qx;
                if (out[q] < value && out[q] < in[q]) {
                    out[q] = min8(value, in[q]);
                    fifo_push(&queue, (uint32_t)q);
                }
            }
        }
    }
    free(queue.entry);
}

/* Plain iteration J <- min(dilation(J), I) until nothing changes. Every step is
   a full parallel update. To keep large frames quick, a step evaluates only the
   rows next to a row that changed in the step before, and only over the columns
   next to the changed ones, because no other pixel can change. */

void mr_reconstruct_iterate(const mr_image *mask, mr_image *j)
{
    const int width = mask->width, height = mask->height;
    const uint8_t *in = mask->data;
    uint8_t *current = j->data;
    size_t size = (size_t)width * (size_t)height;
    uint8_t *next = checked_realloc(NULL, size);
    int *low = checked_realloc(NULL, (size_t)height * sizeof(int));
    int *high = checked_realloc(NULL, (size_t)height * sizeof(int));
    int *changed = checked_realloc(NULL, (size_t)height * sizeof(int));
    int *active = checked_realloc(NULL, (size_t)height * sizeof(int));
    int *range_low = checked_realloc(NULL, (size_t)height * sizeof(int));
    int *range_high = checked_realloc(NULL, (size_t)height * sizeof(int));
    int changed_rows = height, active_rows;

    memcpy(next, current, size);

    /* the first step covers every pixel */
    for (int y = 0; y < height; y++) {
        changed[y] = y;
        low[y] = 0;
        high[y] = width - 1;
        range_low[y] = width;
        range_high[y] = -1;
    }

    while (changed_rows) {
        /* rows to evaluate, each with its column range, in ascending order */
        active_rows = 0;
        for (int k = 0; k < changed_rows; k++) {
            int y = changed[k];
            for (int row = y - 1; row <= y + 1; row++) {
                if (row < 0 || row >= height)
                    continue;
                if (range_low[row] > range_high[row])
                    active[active_rows++] = row;
                if (low[y] - 1 < range_low[row])
                    range_low[row] = low[y] - 1;
                if (high[y] + 1 > range_high[row])
                    range_high[row] = high[y] + 1;
            }
        }

        /* evaluate against the previous step */
        changed_rows = 0;
        for (int k = 0; k < active_rows; k++) {
            int y = active[k];
            int from = range_low[y] < 0 ? 0 : range_low[y];
            int to = range_high[y] > width - 1 ? width - 1 : range_high[y];
            int first = width, last = -1;

            range_low[y] = width;
            range_high[y] = -1;
            for (int x = from; x <= to; x++) {
                size_t p = (size_t)y * width + x;
                uint8_t value = current[p];

                for (int dy = -1; dy <= 1; dy++) {
                    int qy = y + dy;
                    if (qy < 0 || qy >= height)
                        continue;
                    for (int dx = -1; dx <= 1; dx++) {
                        int qx = x + dx;
                        if (qx < 0 || qx >= width)
                            continue;
                        value = max8(value, current[(size_t)qy * width + qx]);
                    }
                }
                value = min8(value, in[p]);
                next[p] = value;
                if (value != current[p]) {
                    if (first == width)
                        first = x;
                    last = x;
                }
            }
            if (last >= 0) {
                changed[changed_rows++] = y;
                low[y] = first;
                high[y] = last;
            }
        }

        /* commit the step */
        for (int k = 0; k < changed_rows; k++) {
            int y = changed[k];
            size_t p = (size_t)y * width + low[y];
            memcpy(current + p, next + p, (size_t)(high[y] - low[y] + 1));
        }
    }

    free(next);
    free(low);
    free(high);
    free(changed);
    free(active);
    free(range_low);
    free(range_high);
}

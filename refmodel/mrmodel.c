/* Command-line front end of the reference model */
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "mr_model.h"

#define EXIT_MISMATCH 1
#define EXIT_USAGE 2

static const char usage_text[] =
    "usage:\n"
    "  mrmodel reconstruct --mask FILE [--marker-mode subtract|border|host] [--offset N] [--marker FILE]\n"
    "                      [--output reconstruction|residue] [--algorithm hybrid|iterate|both] --out FILE\n"
    "  mrmodel tiles       --mask FILE [marker and output options] [--engines N] [--buffers N]\n"
    "                      [--dispatch wavefront|free|sequential] [--line-time-us F] --out FILE [--report FILE]\n"
    "  mrmodel visit       --region FILE --out FILE [--report FILE]\n";

typedef struct {
    const char *mask, *marker, *out, *report, *region;
    const char *marker_mode, *output, *algorithm, *dispatch;
    int offset;
    mr_tile_config tile;
} options;

static int fail(const char *message, const char *detail)
{
    fprintf(stderr, "mrmodel: %s%s%s\n", message, detail ? ": " : "", detail ? detail : "");
    return EXIT_USAGE;
}

static int parse_int(const char *text, int low, int high, int *value)
{
    char *end;
    long number = strtol(text, &end, 10);

    if (end == text || *end || number < low || number > high)
        return -1;
    *value = (int)number;
    return 0;
}

/* Options */

static int parse_options(int argc, char **argv, const char *command, options *opt)
{
    int reconstruct = !strcmp(command, "reconstruct");
    int tiles = !strcmp(command, "tiles");
    int visit = !strcmp(command, "visit");

    memset(opt, 0, sizeof *opt);
    opt->marker_mode = "subtract";
    opt->output = "reconstruction";
    opt->algorithm = "both";
    opt->dispatch = "wavefront";
    mr_tile_config_default(&opt->tile);

    for (int k = 2; k < argc; k += 2) {
        const char *name = argv[k], *value = k + 1 < argc ? argv[k + 1] : NULL;
        int frame = reconstruct || tiles;

        if (!value)
            return fail("option needs a value", name);

        if (frame && !strcmp(name, "--mask")) {
            opt->mask = value;
        } else if (frame && !strcmp(name, "--marker-mode")) {
            if (strcmp(value, "subtract") && strcmp(value, "border") && strcmp(value, "host"))
                return fail("bad marker mode", value);
            opt->marker_mode = value;
        } else if (frame && !strcmp(name, "--offset")) {
            if (parse_int(value, 0, 255, &opt->offset))
                return fail("offset must be 0 to 255", value);
        } else if (frame && !strcmp(name, "--marker")) {
            opt->marker = value;
        } else if (frame && !strcmp(name, "--output")) {
            if (strcmp(value, "reconstruction") && strcmp(value, "residue"))
                return fail("bad output mode", value);
            opt->output = value;
        } else if (reconstruct && !strcmp(name, "--algorithm")) {
            if (strcmp(value, "hybrid") && strcmp(value, "iterate") && strcmp(value, "both"))
                return fail("bad algorithm", value);
            opt->algorithm = value;
        } else if (tiles && !strcmp(name, "--engines")) {
            if (parse_int(value, 1, 256, &opt->tile.engines))
                return fail("engines must be 1 to 256", value);
        } else if (tiles && !strcmp(name, "--buffers")) {
            if (parse_int(value, 1, 16, &opt->tile.buffers))
                return fail("buffers must be 1 to 16", value);
        } else if (tiles && !strcmp(name, "--dispatch")) {
            if (!strcmp(value, "wavefront"))
                opt->tile.dispatch = MR_DISPATCH_WAVEFRONT;
            else if (!strcmp(value, "free"))
                opt->tile.dispatch = MR_DISPATCH_FREE;
            else if (!strcmp(value, "sequential"))
                opt->tile.dispatch = MR_DISPATCH_SEQUENTIAL;
            else
                return fail("bad dispatch rule", value);
        } else if (tiles && !strcmp(name, "--line-time-us")) {
            char *end;
            double number = strtod(value, &end);
            if (end == value || *end || !(number >= 0.0 && number <= 1e6))
                return fail("bad line time", value);
            opt->tile.line_time_us = number;
        } else if (visit && !strcmp(name, "--region")) {
            opt->region = value;
        } else if (!strcmp(name, "--out")) {
            opt->out = value;
        } else if ((tiles || visit) && !strcmp(name, "--report")) {
            opt->report = value;
        } else {
            return fail("unknown option", name);
        }
    }

    if (!opt->out)
        return fail("--out is required", NULL);
    if (visit)
        return opt->region ? 0 : fail("--region is required", NULL);
    if (!opt->mask)
        return fail("--mask is required", NULL);
    if (!strcmp(opt->marker_mode, "host") != !!opt->marker)
        return fail("--marker is given exactly when the marker mode is host", NULL);
    return 0;
}

/* Frame input */

static int load_frame(const options *opt, mr_image *mask, mr_image *marker)
{
    if (mr_read_pgm(opt->mask, mask))
        return fail("cannot read mask (binary PGM, maxval 255)", opt->mask);

    if (!strcmp(opt->marker_mode, "host")) {
        if (mr_read_pgm(opt->marker, marker))
            return fail("cannot read marker (binary PGM, maxval 255)", opt->marker);
        if (marker->width != mask->width || marker->height != mask->height)
            return fail("marker size differs from mask size", opt->marker);
    } else {
        if (mr_image_alloc(marker, mask->width, mask->height))
            return fail("out of memory", NULL);
        if (!strcmp(opt->marker_mode, "border"))
            mr_marker_border(mask, marker);
        else
            mr_marker_subtract(mask, opt->offset, marker);
    }
    mr_marker_clamp(mask, marker);
    return 0;
}

static int copy_image(const mr_image *from, mr_image *to)
{
    if (mr_image_alloc(to, from->width, from->height))
        return -1;
    memcpy(to->data, from->data, (size_t)from->width * from->height);
    return 0;
}

static int first_difference(const mr_image *a, const mr_image *b, int *x, int *y)
{
    size_t size = (size_t)a->width * a->height;

    for (size_t k = 0; k < size; k++) {
        if (a->data[k] != b->data[k]) {
            *x = (int)(k % (size_t)a->width);
            *y = (int)(k / (size_t)a->width);
            return 1;
        }
    }
    return 0;
}

static int write_output(const options *opt, const mr_image *mask, mr_image *j)
{
    if (!strcmp(opt->output, "residue"))
        mr_residue(mask, j, j);
    if (mr_write_pgm(opt->out, j))
        return fail("cannot write", opt->out);
    return 0;
}

static FILE *open_report(const options *opt)
{
    return opt->report ? fopen(opt->report, "w") : stdout;
}

static int close_report(const options *opt, FILE *file)
{
    if (!opt->report)
        return fflush(file) ? fail("cannot write report", "stdout") : 0;
    return fclose(file) ? fail("cannot write report", opt->report) : 0;
}

/* Commands */

static int run_reconstruct(const options *opt)
{
    mr_image mask, marker, check = { 0, 0, NULL };
    int status, x, y;

    status = load_frame(opt, &mask, &marker);
    if (status)
        return status;

    if (!strcmp(opt->algorithm, "both")) {
        if (copy_image(&marker, &check))
            return fail("out of memory", NULL);
        mr_reconstruct_hybrid(&mask, &marker);
        mr_reconstruct_iterate(&mask, &check);
        if (first_difference(&marker, &check, &x, &y)) {
            fprintf(stderr, "mrmodel: hybrid and iteration differ at (%d, %d): %d against %d\n", x, y,
                    marker.data[(size_t)y * mask.width + x], check.data[(size_t)y * mask.width + x]);
            status = EXIT_MISMATCH;
        }
        mr_image_free(&check);
    } else if (!strcmp(opt->algorithm, "hybrid")) {
        mr_reconstruct_hybrid(&mask, &marker);
    } else {
        mr_reconstruct_iterate(&mask, &marker);
    }

    if (!status)
        status = write_output(opt, &mask, &marker);
    mr_image_free(&mask);
    mr_image_free(&marker);
    return status;
}

static int run_tiles(const options *opt)
{
    mr_image mask, marker, reference;
    mr_tile_report report;
    FILE *file;
    int status, x, y;

    status = load_frame(opt, &mask, &marker);
    if (status)
        return status;
    if (copy_image(&marker, &reference))
        return fail("out of memory", NULL);

    status = mr_reconstruct_tiles(&mask, &marker, &opt->tile, &report);
    if (status < 0)
        return fail("tile simulation refused its arguments", NULL);
    if (status > 0) {
        fprintf(stderr, "mrmodel: tile simulation stalled before convergence\n");
        status = EXIT_MISMATCH;
    }

    mr_reconstruct_hybrid(&mask, &reference);
    if (!status && first_difference(&marker, &reference, &x, &y)) {
        fprintf(stderr, "mrmodel: tile result differs from the whole-frame result at (%d, %d): %d against %d\n",
                x, y, marker.data[(size_t)y * mask.width + x], reference.data[(size_t)y * mask.width + x]);
        status = EXIT_MISMATCH;
    }

    file = open_report(opt);
    if (!file)
        return fail("cannot write report", opt->report);
    fprintf(file, "tiles=%d\nfirst_visits=%d\nrevisits=%d\npasses=%lu\noverflows=%lu\npops=%lu\nrated=%d\ntime_us=%.3f\n",
            report.tiles, report.first_visits, report.revisits, report.passes, report.overflows, report.pops,
            report.rated, report.time_us);
    if (close_report(opt, file))
        return EXIT_USAGE;

    if (!status)
        status = write_output(opt, &mask, &marker);
    mr_image_free(&mask);
    mr_image_free(&marker);
    mr_image_free(&reference);
    return status;
}

static int run_visit(const options *opt)
{
    static mr_region region;
    enum { AREA = MR_REGION_WIDTH * MR_REGION_HEIGHT };
    uint8_t bytes[2 * AREA + 1];
    mr_visit_stats stats;
    FILE *file = fopen(opt->region, "rb");
    size_t size;

    if (!file)
        return fail("cannot read region", opt->region);
    size = fread(bytes, 1, sizeof bytes, file);
    fclose(file);
    if (size != 2 * AREA)
        return fail("region file must hold 17160 bytes", opt->region);
    memcpy(region.j, bytes, AREA);
    memcpy(region.i, bytes + AREA, AREA);

    mr_visit(&region, &stats);

    file = fopen(opt->out, "wb");
    if (!file)
        return fail("cannot write", opt->out);
    size = fwrite(region.j, 1, AREA, file);
    if (fclose(file) || size != AREA)
        return fail("cannot write", opt->out);

    file = open_report(opt);
    if (!file)
        return fail("cannot write report", opt->report);
    fprintf(file, "flags=%u\npasses=%u\noverflows=%u\npops=%lu\ncycles=%lu\n", stats.flags, stats.passes,
            stats.overflows, stats.pops, stats.cycles);
    return close_report(opt, file);
}

int main(int argc, char **argv)
{
    options opt;
    const char *command = argc > 1 ? argv[1] : "";

    if (strcmp(command, "reconstruct") && strcmp(command, "tiles") && strcmp(command, "visit")) {
        fputs(usage_text, stderr);
        return EXIT_USAGE;
    }
    if (parse_options(argc, argv, command, &opt)) {
        fputs(usage_text, stderr);
        return EXIT_USAGE;
    }

    if (!strcmp(command, "reconstruct"))
        return run_reconstruct(&opt);
    if (!strcmp(command, "tiles"))
        return run_tiles(&opt);
    return run_visit(&opt);
}

/* Images, PGM files, markers and residue */
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "mr_model.h"

int mr_image_alloc(mr_image *image, int width, int height)
{
    image->width = 0;
    image->height = 0;
    image->data = NULL;
    if (width <= 0 || height <= 0 || width > 65535 || height > 65535)
        return -1;
    image->data = calloc((size_t)width * (size_t)height, 1);
    if (!image->data)
        return -1;
    image->width = width;
    image->height = height;
    return 0;
}

void mr_image_free(mr_image *image)
{
    free(image->data);
    image->data = NULL;
    image->width = 0;
    image->height = 0;
}

/* PGM header */

static int skip_space(FILE *file)
{
    int c = fgetc(file);
    for (;;) {
        if (c == '#') {
            while (c != '\n' && c != EOF)
                c = fgetc(file);
        } else if (c == ' ' || c == '\t' || c == '\n' || c == '\r' || c == '\v' || c == '\f') {
            c = fgetc(file);
        } else {
            break;
        }
    }
    return c;
}

static int read_number(FILE *file, int *value)
{
    int c = skip_space(file);
    long number = 0;
    int digits = 0;

    while (c >= '0' && c <= '9') {
        number = number * 10 + (c - '0');
        if (number > 1000000)
            return -1;
        digits++;
        c = fgetc(file);
    }
    if (!digits)
        return -1;

    /* the character after the number must be whitespace (or a comment) */
    if (c == '#') {
        ungetc(c, file);
    } else if (!(c == ' ' || c == '\t' || c == '\n' || c == '\r' || c == '\v' || c == '\f')) {
        return -1;
    }
    *value = (int)number;
    return 0;
}

int mr_read_pgm(const char *path, mr_image *image)
{
    FILE *file = fopen(path, "rb");
    int width, height, maxval;
    size_t size;

    image->width = 0;
    image->height = 0;
    image->data = NULL;
    if (!file)
        return -1;

    /* maxval is followed by exactly one whitespace character, which read_number took */
    if (fgetc(file) != 'P' || fgetc(file) != '5'
        || read_number(file, &width) || read_number(file, &height) || read_number(file, &maxval)
        || maxval != 255 || mr_image_alloc(image, width, height)) {
        fclose(file);
        return -1;
    }

    size = (size_t)width * (size_t)height;
    if (fread(image->data, 1, size, file) != size) {
        mr_image_free(image);
        fclose(file);
        return -1;
    }
    fclose(file);
    return 0;
}

int mr_write_pgm(const char *path, const mr_image *image)
{
    FILE *file = fopen(path, "wb");
    size_t size = (size_t)image->width * (size_t)image->height;
    int error;

    if (!file)
        return -1;
    error = fprintf(file, "P5\n%d %d\n255\n", image->width, image->height) < 0;
    error |= fwrite(image->data, 1, size, file) != size;
    error |= fclose(file) != 0;
    return error ? -1 : 0;
}

/* Markers */

void mr_marker_subtract(const mr_image *mask, int offset, mr_image *marker)
{
    size_t size = (size_t)mask->width * (size_t)mask->height;

    for (size_t k = 0; k < size; k++) {
        int value = mask->data[k] - offset;
        marker->data[k] = (uint8_t)(value < 0 ? 0 : value > 255 ? 255 : value);
    }
}

void mr_marker_border(const mr_image *mask, mr_image *marker)
{
    int width = mask->width, height = mask->height;

    for (int y = 0; y < height; y++) {
        for (int x = 0; x < width; x++) {
            size_t k = (size_t)y * width + x;
            int border = x == 0 || y == 0 || x == width - 1 || y == height - 1;
            marker->data[k] = border ? mask->data[k] : 0;
        }
    }
}

void mr_marker_clamp(const mr_image *mask, mr_image *marker)
{
    size_t size = (size_t)mask->width * (size_t)mask->height;

    for (size_t k = 0; k < size; k++)
        if (marker->data[k] > mask->data[k])
            marker->data[k] = mask->data[k];
}

/* Taken modulo 256. J never exceeds I after a reconstruction, so a correct
   result never wraps. */
void mr_residue(const mr_image *mask, const mr_image *j, mr_image *out)
{
    size_t size = (size_t)mask->width * (size_t)mask->height;

    for (size_t k = 0; k < size; k++)
        out->data[k] = (uint8_t)(mask->data[k] - j->data[k]);
}

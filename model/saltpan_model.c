// Saltpan-VRC reference model

#include "saltpan_model.h"

#include <stdio.h>
#include <stdlib.h>

#define SALTPAN_MAXIMUM 4095u

int saltpan_size(uint32_t level)
{
    return 64 >> (level & 3);
}

int32_t saltpan_field(uint32_t value, int bits)
{
    uint32_t mask = (1u << bits) - 1u;
    uint32_t sign = 1u << (bits - 1);
    uint32_t field = value & mask;

    return (int32_t)(field ^ sign) - (int32_t)sign;
}

int32_t saltpan_phase(int64_t offset)
{
    int64_t shifted = offset + 1024;
    int64_t phase = shifted / 2048;

    // Round towards minus infinity, as C division truncates towards zero
    if (shifted % 2048 != 0 && shifted < 0)
        phase -= 1;
    return (int32_t)phase;
}

int saltpan_in_range(int32_t phase)
{
    return phase >= -16 && phase <= 15;
}

unsigned saltpan_index(int32_t phase)
{
    int32_t clamped = phase;

    if (clamped < -16)
        clamped = -16;
    if (clamped > 15)
        clamped = 15;
    return (unsigned)clamped & 31u;
}

uint32_t saltpan_tap(uint32_t entry, int tap)
{
    return (entry >> (9 * tap)) & 0x1ffu;
}

uint32_t saltpan_round4(uint32_t sum)
{
    uint32_t result = (sum + 8u) >> 4;

    return result > SALTPAN_MAXIMUM ? SALTPAN_MAXIMUM : result;
}

uint32_t saltpan_round8(uint32_t sum)
{
    uint32_t result = (sum + 128u) >> 8;

    return result > SALTPAN_MAXIMUM ? SALTPAN_MAXIMUM : result;
}

uint32_t saltpan_composite(uint32_t accumulator, uint32_t sample_c, uint32_t sample_a)
{
    uint32_t old_c = (accumulator >> 12) & SALTPAN_MAXIMUM;
    uint32_t old_a = accumulator & SALTPAN_MAXIMUM;
    uint32_t transparency = 4096u - old_a;
    uint32_t new_c = old_c + ((sample_c * transparency + 2048u) >> 12);
    uint32_t new_a = old_a + ((sample_a * transparency + 2048u) >> 12);

    if (new_c > SALTPAN_MAXIMUM)
        new_c = SALTPAN_MAXIMUM;
    if (new_a > SALTPAN_MAXIMUM)
        new_a = SALTPAN_MAXIMUM;
    return (new_c << 12) | new_a;
}

// Check that an offset fits the block's 32-bit arithmetic
static int64_t checked(int64_t offset)
{
    if (offset < INT32_MIN || offset > INT32_MAX) {
        fprintf(stderr, "saltpan_model: offset %lld exceeds 32 bits\n", (long long)offset);
        abort();
    }
    return offset;
}

struct position {
    int32_t offset;
    int32_t drift;
    int32_t slope;
};

static int64_t offset_at(const struct position *position, int slice, int datum)
{
    return checked((int64_t)position->offset
                   + (int64_t)slice * position->drift
                   + (int64_t)slice * datum * position->slope);
}

// Look up the table entry of an offset and count clamped phases
static uint32_t entry_of(const uint32_t *table, int64_t offset, struct saltpan_counts *counts)
{
    int32_t phase = saltpan_phase(offset);

    if (!saltpan_in_range(phase))
        counts->clamped++;
    return table[saltpan_index(phase)];
}

static uint32_t weigh(uint32_t entry, uint32_t lower, uint32_t center, uint32_t upper)
{
    return saltpan_tap(entry, 0) * lower
         + saltpan_tap(entry, 1) * center
         + saltpan_tap(entry, 2) * upper;
}

static uint32_t round4_counted(uint32_t sum, struct saltpan_counts *counts)
{
    if (((sum + 8u) >> 4) > SALTPAN_MAXIMUM)
        counts->x_saturated++;
    else if (((sum + 8u) >> 4) != (sum >> 4))
        counts->x_rounded++;
    return saltpan_round4(sum);
}

static uint32_t round8_counted(uint32_t sum, uint64_t *saturated, uint64_t *rounded)
{
    if (((sum + 128u) >> 8) > SALTPAN_MAXIMUM)
        (*saturated)++;
    else if (((sum + 128u) >> 8) != (sum >> 8))
        (*rounded)++;
    return saltpan_round8(sum);
}

static uint32_t composite_counted(uint32_t accumulator, uint32_t sample_c, uint32_t sample_a,
                                  struct saltpan_counts *counts)
{
    uint32_t old_c = accumulator >> 12;
    uint32_t old_a = accumulator & SALTPAN_MAXIMUM;
    uint32_t transparency = 4096u - old_a;

    if (old_c + ((sample_c * transparency + 2048u) >> 12) > SALTPAN_MAXIMUM)
        counts->c_saturated++;
    if (old_a + ((sample_a * transparency + 2048u) >> 12) > SALTPAN_MAXIMUM)
        counts->a_saturated++;
    return saltpan_composite(accumulator, sample_c, sample_a);
}

int saltpan_section(const struct saltpan_geometry *geometry,
                    const struct saltpan_tables *tables,
                    const uint16_t *voxels,
                    uint32_t *rays,
                    struct saltpan_counts *counts)
{
    struct saltpan_counts scratch = {0};
    struct saltpan_counts *tally = counts ? counts : &scratch;
    uint32_t level = geometry->level & 3u;
    int depth = (int)(geometry->depth & 0x1ffu);
    int size = saltpan_size(level);
    int area = size * size;
    struct position px = {
        saltpan_field(geometry->x_offset, 16),
        saltpan_field(geometry->x_drift, 20),
        saltpan_field(geometry->x_slope, 16),
    };
    struct position py = {
        saltpan_field(geometry->y_offset, 16),
        saltpan_field(geometry->y_drift, 20),
        saltpan_field(geometry->y_slope, 16),
    };
    struct position pz = {
        saltpan_field(geometry->z_offset, 16),
        saltpan_field(geometry->z_drift, 20),
        0,
    };
    uint16_t *pass_x;
    uint16_t *pass_y;

    if (depth < 3 || depth > 256)
        return -1;

    pass_x = malloc(sizeof(uint16_t) * 2 * (size_t)area);
    pass_y = malloc(sizeof(uint16_t) * 2 * (size_t)area * (size_t)depth);
    if (!pass_x || !pass_y) {
        fprintf(stderr, "saltpan_model: out of memory\n");
        abort();
    }

    for (int s = 0; s < depth; s++) {
        const uint16_t *slice = voxels + (size_t)s * area;
        uint16_t *result = pass_y + (size_t)s * 2 * area;

        // Run the x pass with zero outside the window
        for (int y = 0; y < size; y++) {
            for (int x = 0; x < size; x++) {
                uint32_t entry = entry_of(tables->x, offset_at(&px, s, x), tally);

                for (int k = 0; k < 2; k++) {
                    int shift = k == 0 ? 8 : 0;
                    uint32_t lower = x > 0 ? (slice[y * size + x - 1] >> shift) & 0xffu : 0;
                    uint32_t center = (slice[y * size + x] >> shift) & 0xffu;
                    uint32_t upper = x < size - 1 ? (slice[y * size + x + 1] >> shift) & 0xffu : 0;
                    uint32_t sum = weigh(entry, lower, center, upper);

                    pass_x[k * area + y * size + x] = (uint16_t)round4_counted(sum, tally);
                }
            }
        }

        // Run the y pass with zero outside the lines of the window
        for (int y = 0; y < size; y++) {
            uint32_t entry = entry_of(tables->y, offset_at(&py, s, y), tally);

            for (int x = 0; x < size; x++) {
                for (int k = 0; k < 2; k++) {
                    const uint16_t *plane = pass_x + k * area;
                    uint32_t lower = y > 0 ? plane[(y - 1) * size + x] : 0;
                    uint32_t center = plane[y * size + x];
                    uint32_t upper = y < size - 1 ? plane[(y + 1) * size + x] : 0;
                    uint32_t sum = weigh(entry, lower, center, upper);

                    result[k * area + y * size + x] =
                        (uint16_t)round8_counted(sum, &tally->y_saturated, &tally->y_rounded);
                }
            }
        }
    }

    // Start every ray from zero
    for (int r = 0; r < area; r++)
        rays[r] = 0;

    // Run the z pass and composite the center slices
    for (int c = 1; c <= depth - 2; c++) {
        const uint16_t *older = pass_y + (size_t)(c - 1) * 2 * area;
        const uint16_t *current = pass_y + (size_t)c * 2 * area;
        const uint16_t *newer = pass_y + (size_t)(c + 1) * 2 * area;
        int64_t offz = offset_at(&pz, c, 0);
        uint32_t entry = entry_of(tables->z, offz, tally);
        int z_valid = saltpan_in_range(saltpan_phase(offz));

        for (int y = 0; y < size; y++) {
            int y_valid = y >= 1 && y <= size - 2 && saltpan_in_range(saltpan_phase(offset_at(&py, c, y)));

            for (int x = 0; x < size; x++) {
                int x_valid = x >= 1 && x <= size - 2 && saltpan_in_range(saltpan_phase(offset_at(&px, c, x)));
                int at = y * size + x;
                uint32_t sample[2];

                if (!(x_valid && y_valid && z_valid)) {
                    tally->invalid++;
                    continue;
                }
                tally->valid++;

                for (int k = 0; k < 2; k++) {
                    uint32_t sum = weigh(entry, older[k * area + at], current[k * area + at], newer[k * area + at]);

                    sample[k] = round8_counted(sum, &tally->z_saturated, &tally->z_rounded);
                }

                rays[at] = composite_counted(rays[at], sample[0], sample[1], tally);
            }
        }
    }

    free(pass_x);
    free(pass_y);
    return 0;
}

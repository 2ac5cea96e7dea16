// Saltpan-VRC reference model

#ifndef SALTPAN_MODEL_H
#define SALTPAN_MODEL_H

#include <stdint.h>

#define SALTPAN_ENTRIES 32

// Geometry registers as written over AHB
struct saltpan_geometry {
    uint32_t level;
    uint32_t depth;
    uint32_t x_offset;
    uint32_t x_drift;
    uint32_t x_slope;
    uint32_t y_offset;
    uint32_t y_drift;
    uint32_t y_slope;
    uint32_t z_offset;
    uint32_t z_drift;
};

// Weight tables in register format
struct saltpan_tables {
    uint32_t x[SALTPAN_ENTRIES];
    uint32_t y[SALTPAN_ENTRIES];
    uint32_t z[SALTPAN_ENTRIES];
};

// Arithmetic events of one or more sections
struct saltpan_counts {
    uint64_t x_saturated;
    uint64_t x_rounded;
    uint64_t y_saturated;
    uint64_t y_rounded;
    uint64_t z_saturated;
    uint64_t z_rounded;
    uint64_t c_saturated;
    uint64_t a_saturated;
    uint64_t valid;
    uint64_t invalid;
    uint64_t clamped;
};

int saltpan_size(uint32_t level);
int32_t saltpan_field(uint32_t value, int bits);
int32_t saltpan_phase(int64_t offset);
int saltpan_in_range(int32_t phase);
unsigned saltpan_index(int32_t phase);
uint32_t saltpan_tap(uint32_t entry, int tap);
uint32_t saltpan_round4(uint32_t sum);
uint32_t saltpan_round8(uint32_t sum);
uint32_t saltpan_composite(uint32_t accumulator, uint32_t sample_c, uint32_t sample_a);

// Run one section: voxels in stream order, rays {C, A} in raster order.
// Returns 0, or -1 for a level or depth that the block does not accept.
int saltpan_section(const struct saltpan_geometry *geometry,
                    const struct saltpan_tables *tables,
                    const uint16_t *voxels,
                    uint32_t *rays,
                    struct saltpan_counts *counts);

#endif

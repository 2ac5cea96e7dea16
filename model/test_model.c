// Reference model unit test

#include "saltpan_model.h"

#include <stdio.h>
#include <stdlib.h>
#include <string.h>

static int passed;
static int failed;

static void expect(const char *name, long long actual, long long expected)
{
    if (actual == expected) {
        passed++;
        printf("test_model: pass %s = %lld\n", name, actual);
    } else {
        failed++;
        printf("test_model: FAIL %s = %lld, expected %lld\n", name, actual, expected);
    }
}

static void expect_ray(const char *name, uint32_t actual, uint32_t expected)
{
    if (actual == expected) {
        passed++;
        printf("test_model: pass %s = %06x\n", name, actual);
    } else {
        failed++;
        printf("test_model: FAIL %s = %06x, expected %06x\n", name, actual, expected);
    }
}

static uint32_t entry(unsigned t0, unsigned t1, unsigned t2)
{
    return (uint32_t)t2 << 18 | (uint32_t)t1 << 9 | (uint32_t)t0;
}

static void fill_tables(struct saltpan_tables *tables, uint32_t x, uint32_t y, uint32_t z)
{
    for (int e = 0; e < SALTPAN_ENTRIES; e++) {
        tables->x[e] = x;
        tables->y[e] = y;
        tables->z[e] = z;
    }
}

static struct saltpan_geometry parallel(uint32_t level, uint32_t depth)
{
    struct saltpan_geometry geometry;

    memset(&geometry, 0, sizeof geometry);
    geometry.level = level;
    geometry.depth = depth;
    return geometry;
}

// Run a section of one constant datum
static uint32_t *run_constant(const struct saltpan_geometry *geometry,
                              const struct saltpan_tables *tables, uint16_t datum)
{
    int size = saltpan_size(geometry->level);
    size_t data = (size_t)size * size * (geometry->depth & 0x1ffu);
    uint16_t *voxels = malloc(sizeof(uint16_t) * data);
    uint32_t *rays = malloc(sizeof(uint32_t) * (size_t)size * size);

    if (!voxels || !rays) {
        fprintf(stderr, "test_model: out of memory\n");
        exit(1);
    }
    for (size_t i = 0; i < data; i++)
        voxels[i] = datum;
    expect("section accepted", saltpan_section(geometry, tables, voxels, rays, NULL), 0);
    free(voxels);
    return rays;
}

// Count the rays that differ from an expected interior and a zero border
static int count_mismatches(const uint32_t *rays, int size, int first_x, int last_x, uint32_t inside)
{
    int mismatches = 0;

    for (int y = 0; y < size; y++) {
        for (int x = 0; x < size; x++) {
            int interior = y >= 1 && y <= size - 2 && x >= first_x && x <= last_x;
            uint32_t wanted = interior ? inside : 0;

            mismatches += rays[y * size + x] != wanted;
        }
    }
    return mismatches;
}

static void test_fields(void)
{
    expect("16-bit field 0xffff8000", saltpan_field(0xffff8000u, 16), -32768);
    expect("16-bit field 0x0000ffff", saltpan_field(0x0000ffffu, 16), -1);
    expect("16-bit field 0x00007fff", saltpan_field(0x00007fffu, 16), 32767);
    expect("16-bit field 0xffff7000", saltpan_field(0xffff7000u, 16), 28672);
    expect("20-bit field 0x00080000", saltpan_field(0x00080000u, 20), -524288);
    expect("20-bit field 0x0007ffff", saltpan_field(0x0007ffffu, 20), 524287);
    expect("tap t0 of 0x07fc0201", saltpan_tap(0x07fc0201u, 0), 1);
    expect("tap t1 of 0x07fc0201", saltpan_tap(0x07fc0201u, 1), 1);
    expect("tap t2 of 0x07fc0201", saltpan_tap(0x07fc0201u, 2), 511);
}

static void test_phases(void)
{
    expect("phase of 0", saltpan_phase(0), 0);
    expect("phase of 1023", saltpan_phase(1023), 0);
    expect("phase of 1024, half up", saltpan_phase(1024), 1);
    expect("phase of -1024, half up", saltpan_phase(-1024), 0);
    expect("phase of -1025", saltpan_phase(-1025), -1);
    expect("phase of -3072", saltpan_phase(-3072), -1);
    expect("phase of -3073", saltpan_phase(-3073), -2);
    expect("phase of 31743", saltpan_phase(31743), 15);
    expect("phase of 31744", saltpan_phase(31744), 16);
    expect("phase of -32768", saltpan_phase(-32768), -16);
    expect("phase of -33792", saltpan_phase(-33792), -16);
    expect("phase of -33793", saltpan_phase(-33793), -17);
    expect("phase of -660144128", saltpan_phase(-660144128), -322336);

    expect("in range 15", saltpan_in_range(15), 1);
    expect("in range 16", saltpan_in_range(16), 0);
    expect("in range -16", saltpan_in_range(-16), 1);
    expect("in range -17", saltpan_in_range(-17), 0);

    expect("index of phase 0", saltpan_index(0), 0);
    expect("index of phase 15", saltpan_index(15), 15);
    expect("index of phase -1", saltpan_index(-1), 31);
    expect("index of phase -2", saltpan_index(-2), 30);
    expect("index of phase -16", saltpan_index(-16), 16);
    expect("index of phase 16, clamped", saltpan_index(16), 15);
    expect("index of phase -17, clamped", saltpan_index(-17), 16);
    expect("index of phase -322336, clamped", saltpan_index(-322336), 16);
}

static void test_rounding(void)
{
    expect("R4 of 7", saltpan_round4(7), 0);
    expect("R4 of 8", saltpan_round4(8), 1);
    expect("R4 of 65527", saltpan_round4(65527), 4095);
    expect("R4 of 65528, saturated", saltpan_round4(65528), 4095);
    expect("R4 of 3 x 511 x 255, saturated", saltpan_round4(390915), 4095);
    expect("R4 of 2056", saltpan_round4(2056), 129);
    expect("R8 of 127", saltpan_round8(127), 0);
    expect("R8 of 128", saltpan_round8(128), 1);
    expect("R8 of 1048447", saltpan_round8(1048447), 4095);
    expect("R8 of 1048448, saturated", saltpan_round8(1048448), 4095);
    expect("R8 of 3 x 511 x 4095, saturated", saltpan_round8(6277635), 4095);
}

static void test_composite(void)
{
    expect_ray("composite 2048, 2048 into zero", saltpan_composite(0, 2048, 2048), 0x800800);
    expect_ray("composite 1000, 3000 into 2048, 2048", saltpan_composite(0x800800, 1000, 3000), 0x9f4ddc);
    expect_ray("composite with old A on both lines", saltpan_composite(0x000800, 4095, 4095), 0x800fff);
    expect_ray("composite saturating C and A", saltpan_composite(0xffffff, 4095, 4095), 0xffffff);
    expect_ray("composite into opaque C 100", saltpan_composite(0x064fa0, 4095, 0), 0x0c4fa0);
}

static void test_constant(void)
{
    struct saltpan_tables tables;
    struct saltpan_geometry geometry;
    uint32_t *rays;

    // Run identity taps over c = 64, a = 128
    fill_tables(&tables, entry(0, 256, 0), entry(0, 256, 0), entry(0, 256, 0));
    geometry = parallel(0, 3);
    rays = run_constant(&geometry, &tables, 0x4080);
    expect_ray("level 0 depth 3 ray (1, 1)", rays[64 + 1], 0x400800);
    expect_ray("level 0 depth 3 ray (62, 62)", rays[62 * 64 + 62], 0x400800);
    expect_ray("level 0 depth 3 ray (0, 5) on the border", rays[5], 0);
    expect("level 0 depth 3 mismatching rays", count_mismatches(rays, 64, 1, 62, 0x400800), 0);
    free(rays);

    geometry = parallel(3, 4);
    rays = run_constant(&geometry, &tables, 0x4080);
    expect_ray("level 3 depth 4 ray (3, 4)", rays[3 * 8 + 4], 0x600c00);
    expect("level 3 depth 4 mismatching rays", count_mismatches(rays, 8, 1, 6, 0x600c00), 0);
    free(rays);

    // Run three-tap kernels whose taps sum to 256
    fill_tables(&tables, entry(64, 128, 64), entry(16, 192, 48), entry(100, 56, 100));
    geometry = parallel(2, 3);
    rays = run_constant(&geometry, &tables, 0x4080);
    expect("level 2 three-tap mismatching rays", count_mismatches(rays, 16, 1, 14, 0x400800), 0);
    free(rays);
}

static void test_impulse(void)
{
    struct saltpan_tables tables;
    struct saltpan_geometry geometry = parallel(3, 3);
    uint16_t voxels[3 * 64];
    uint32_t rays[64];
    static const uint32_t expected[3][3] = {
        {0x01e03c, 0x09612b, 0x00c018},
        {0x0780f0, 0x2584ac, 0x030060},
        {0x00a014, 0x032064, 0x004008},
    };
    int outside = 0;

    // Place c = 128, a = 255 at slice 1, line 3, datum 3
    memset(voxels, 0, sizeof voxels);
    voxels[64 + 3 * 8 + 3] = 0x80ff;
    fill_tables(&tables, entry(16, 200, 40), entry(16, 192, 48), entry(64, 128, 64));
    expect("impulse section accepted", saltpan_section(&geometry, &tables, voxels, rays, NULL), 0);
    for (int y = 2; y <= 4; y++) {
        for (int x = 2; x <= 4; x++) {
            char name[64];

            snprintf(name, sizeof name, "impulse ray (%d, %d)", y, x);
            expect_ray(name, rays[y * 8 + x], expected[y - 2][x - 2]);
        }
    }
    for (int r = 0; r < 64; r++)
        outside += (r / 8 < 2 || r / 8 > 4 || r % 8 < 2 || r % 8 > 4) && rays[r] != 0;
    expect("impulse rays lit outside the kernel", outside, 0);

    // Move the impulse to slice 0, so only tap t0 of the z pass sees it
    memset(voxels, 0, sizeof voxels);
    voxels[3 * 8 + 3] = 0x80ff;
    fill_tables(&tables, entry(0, 256, 0), entry(0, 256, 0), entry(32, 128, 96));
    expect("older slice section accepted", saltpan_section(&geometry, &tables, voxels, rays, NULL), 0);
    expect_ray("older slice ray (3, 3)", rays[3 * 8 + 3], 0x1001fe);
}

static void test_saturation(void)
{
    struct saltpan_tables tables;
    struct saltpan_geometry geometry = parallel(2, 3);
    uint32_t *rays;

    // Saturate the x pass at 8144, then halve in z
    fill_tables(&tables, entry(0, 511, 0), entry(0, 256, 0), entry(0, 128, 0));
    rays = run_constant(&geometry, &tables, 0xffff);
    expect_ray("x saturated ray (5, 5)", rays[5 * 16 + 5], 0x800800);
    expect("x saturated mismatching rays", count_mismatches(rays, 16, 1, 14, 0x800800), 0);
    free(rays);

    // Saturate the y pass at 8174, then halve in z
    fill_tables(&tables, entry(0, 256, 0), entry(0, 511, 0), entry(0, 128, 0));
    rays = run_constant(&geometry, &tables, 0xffff);
    expect_ray("y saturated ray (5, 5)", rays[5 * 16 + 5], 0x800800);
    free(rays);

    // Saturate z and then the accumulators
    fill_tables(&tables, entry(511, 511, 511), entry(511, 511, 511), entry(511, 511, 511));
    geometry = parallel(2, 4);
    rays = run_constant(&geometry, &tables, 0xffff);
    expect_ray("fully saturated ray (7, 8)", rays[7 * 16 + 8], 0xffffff);
    free(rays);
}

static void test_valid(void)
{
    struct saltpan_tables tables;
    struct saltpan_geometry geometry;
    uint32_t *rays;

    fill_tables(&tables, entry(0, 256, 0), entry(0, 256, 0), entry(0, 256, 0));

    // Push offx(x, 1) = 8000 (x - 1) out of range from x = 5
    geometry = parallel(3, 3);
    geometry.x_drift = (uint32_t)-8000;
    geometry.x_slope = 8000;
    rays = run_constant(&geometry, &tables, 0x4080);
    expect_ray("x slope ray (3, 4) valid", rays[3 * 8 + 4], 0x400800);
    expect_ray("x slope ray (3, 5) invalid", rays[3 * 8 + 5], 0);
    expect("x slope mismatching rays", count_mismatches(rays, 8, 1, 4, 0x400800), 0);
    free(rays);

    // Push offy(y, 1) = 28672 + 4096 out of range for every ray
    geometry = parallel(3, 3);
    geometry.y_offset = 0x00007000u;
    geometry.y_drift = 0x00001000u;
    rays = run_constant(&geometry, &tables, 0x4080);
    expect("y offset mismatching rays", count_mismatches(rays, 8, 1, 0, 0), 0);
    free(rays);

    // Leave centers 1 and 2 invalid, so the ray starts at center 3
    geometry = parallel(3, 5);
    geometry.z_offset = 32767;
    geometry.z_drift = (uint32_t)-500;
    rays = run_constant(&geometry, &tables, 0x4080);
    expect_ray("late start ray (2, 2)", rays[2 * 8 + 2], 0x400800);
    expect("late start mismatching rays", count_mismatches(rays, 8, 1, 6, 0x400800), 0);
    free(rays);

    // Stop the ray after center 1
    geometry.z_offset = 24000;
    geometry.z_drift = 4000;
    rays = run_constant(&geometry, &tables, 0x4080);
    expect_ray("early stop ray (6, 6)", rays[6 * 8 + 6], 0x400800);
    free(rays);

    // Drive every offset to the largest register magnitudes
    geometry = parallel(0, 256);
    geometry.x_offset = 0xffff8000u;
    geometry.x_drift = 0xfff80000u;
    geometry.x_slope = 0xffff8000u;
    rays = run_constant(&geometry, &tables, 0x4080);
    expect("extreme offsets mismatching rays", count_mismatches(rays, 64, 1, 0, 0), 0);
    free(rays);
}

static void test_rejected(void)
{
    struct saltpan_tables tables;
    struct saltpan_geometry geometry = parallel(3, 2);
    uint16_t voxels[2 * 64] = {0};
    uint32_t rays[64];

    fill_tables(&tables, 0, 0, 0);
    expect("depth 2 rejected", saltpan_section(&geometry, &tables, voxels, rays, NULL), -1);
}

int main(void)
{
    test_fields();
    test_phases();
    test_rounding();
    test_composite();
    test_constant();
    test_impulse();
    test_saturation();
    test_valid();
    test_rejected();
    printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}

#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

static uint32_t weight_table[65536][4];

// B-SPLINE WEIGHTS
static void weights(uint32_t F, uint32_t *w)
{
    uint64_t U = 65536 - F;
    uint64_t t2 = ((uint64_t)F * F) >> 16, t3 = (t2 * F) >> 16;
    uint64_t u2 = (U * U) >> 16, u3 = (u2 * U) >> 16;
    int64_t w3 = (t3 * 10923) >> 16;
    int64_t w0 = (u3 * 10923) >> 16;
    int64_t w1 = (int64_t)(t3 >> 1) - (int64_t)t2 + 43691;
    w[0] = w0;
    w[1] = w1;
    w[2] = 65536 - w0 - w1 - w3;
    w[3] = w3;
}

// Every pair of the sample comes from its index alone, so that slices of one
// sample can run in separate processes.
static uint64_t mix(uint64_t x)
{
    x += 0x9E3779B97F4A7C15ull;
    x = (x ^ (x >> 30)) * 0xBF58476D1CE4E5B9ull;
    x = (x ^ (x >> 27)) * 0x94D049BB133111EBull;
    return x ^ (x >> 31);
}

struct extremes {
    uint32_t low, high;
    uint32_t low_at[3], high_at[3];
};

// SUM OF POINT WEIGHTS
static void scan_pair(uint32_t fx, uint32_t fy, struct extremes *found)
{
    uint32_t plane[16];
    for (int ix = 0; ix < 4; ix++)
        for (int iy = 0; iy < 4; iy++)
            plane[4 * ix + iy] = ((uint64_t)weight_table[fx][ix] * weight_table[fy][iy]) >> 16;

    for (uint32_t fz = 0; fz < 65536; fz++) {
        const uint32_t *wz = weight_table[fz];
        uint32_t sum = 0;
        for (int k = 0; k < 16; k++)
            for (int iz = 0; iz < 4; iz++)
                sum += ((uint64_t)plane[k] * wz[iz]) >> 16;
        if (sum < found->low) {
            found->low = sum;
            found->low_at[0] = fx, found->low_at[1] = fy, found->low_at[2] = fz;
        }
        if (sum > found->high) {
            found->high = sum;
            found->high_at[0] = fx, found->high_at[1] = fy, found->high_at[2] = fz;
        }
    }
}

static uint32_t point_sum(uint32_t fx, uint32_t fy, uint32_t fz)
{
    uint32_t sum = 0;
    for (int ix = 0; ix < 4; ix++)
        for (int iy = 0; iy < 4; iy++)
            for (int iz = 0; iz < 4; iz++)
                sum += ((((uint64_t)weight_table[fx][ix] * weight_table[fy][iy]) >> 16) * weight_table[fz][iz]) >> 16;
    return sum;
}

static void usage(void)
{
    fprintf(stderr, "usage: gather_bias point FX FY FZ | pair FX FY | sample SEED FIRST COUNT\n");
    exit(2);
}

int main(int argc, char **argv)
{
    for (uint32_t F = 0; F < 65536; F++)
        weights(F, weight_table[F]);

    struct extremes found = {UINT32_MAX, 0, {0}, {0}};
    if (argc == 5 && !strcmp(argv[1], "point")) {
        printf("point %s %s %s sum %u\n", argv[2], argv[3], argv[4],
               point_sum(atoi(argv[2]) & 0xFFFF, atoi(argv[3]) & 0xFFFF, atoi(argv[4]) & 0xFFFF));
        return 0;
    }
    if (argc == 4 && !strcmp(argv[1], "pair")) {
        scan_pair(atoi(argv[2]) & 0xFFFF, atoi(argv[3]) & 0xFFFF, &found);
    } else if (argc == 5 && !strcmp(argv[1], "sample")) {
        uint64_t seed = strtoull(argv[2], 0, 0);
        uint64_t first = strtoull(argv[3], 0, 0), count = strtoull(argv[4], 0, 0);
        for (uint64_t index = first; index < first + count; index++) {
            uint64_t bits = mix((seed << 32) ^ index);
            scan_pair(bits & 0xFFFF, (bits >> 16) & 0xFFFF, &found);
        }
    } else {
        usage();
    }
    printf("low %u at %u %u %u high %u at %u %u %u\n", found.low, found.low_at[0], found.low_at[1], found.low_at[2],
           found.high, found.high_at[0], found.high_at[1], found.high_at[2]);
    return 0;
}

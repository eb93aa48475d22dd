/* Exhaustive check of the core_centroid arithmetic, table read from the RTL.
 * Usage: centroid_check [rtl/core/core_centroid.v]
 */
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define MAX_WEIGHT 2688
#define MAX_ROW 20
#define MAX_COLUMN 7

static unsigned seed_table[32];

static int read_table(const char *path)
{
    FILE *file = fopen(path, "r");
    char line[512];
    int found[32] = {0};
    int count = 0;

    if (!file) {
        fprintf(stderr, "centroid_check: cannot open %s\n", path);
        return -1;
    }
    while (fgets(line, sizeof line, file)) {
        unsigned index, value;
        char *text = line;
        while (*text == ' ')
            text++;
        if (sscanf(text, "5'd%u: seed = 9'd%u;", &index, &value) == 2) {
            if (index > 31 || found[index]) {
                fprintf(stderr, "centroid_check: bad or repeated entry %u\n", index);
                fclose(file);
                return -1;
            }
        } else if (sscanf(text, "default: seed = 9'd%u;", &value) == 1) {
            index = 31;
            if (found[index]) {
                fprintf(stderr, "centroid_check: entry 31 given twice\n");
                fclose(file);
                return -1;
            }
        } else {
            continue;
        }
        if (value > 511) {
            fprintf(stderr, "centroid_check: entry %u does not fit 9 bits\n", index);
            fclose(file);
            return -1;
        }
        seed_table[index] = value;
        found[index] = 1;
        count++;
    }
    fclose(file);
    if (count != 32) {
        fprintf(stderr, "centroid_check: found %d of 32 table entries in %s\n", count, path);
        return -1;
    }
    return 0;
}

static unsigned leading_zeros12(unsigned value)
{
    unsigned zeros = 0;
    for (int bit = 11; bit >= 0 && !((value >> bit) & 1u); bit--)
        zeros++;
    return zeros;
}

struct divider {
    uint64_t rest_high;     /* rest >= 2 D: estimate more than one low */
    uint64_t rest_negative; /* estimate high */
    uint64_t overflow;      /* a bit the RTL drops was set */
};

/* One quotient through the pipeline, sum is SR or SC. */
static unsigned divide(unsigned weight, unsigned sum, struct divider *status)
{
    /* stage 1 */
    unsigned shift = leading_zeros12(weight);
    unsigned scale = 1u << shift;                            /* one-hot, 12 bits */
    uint64_t top = ((uint64_t)sum << 5) + weight;           /* X, for the reference */
    unsigned low = (unsigned)(((sum & 0x1FFu) << 5) - weight) & 0x3FFFu;  /* X - D, 14 bits */
    unsigned divisor = weight << 1;                          /* 13 bits */
    if (sum >> 16)
        status->overflow++;

    /* stage 2, three multipliers */
    uint64_t normal_product = (uint64_t)weight * scale;
    uint64_t scaled_product = (uint64_t)sum * scale;
    if ((normal_product >> 12) || (scaled_product >> 17))
        status->overflow++;
    unsigned normal = (unsigned)(normal_product & 0xFFFu);
    unsigned scaled = (unsigned)(scaled_product & 0x1FFFFu);

    /* stage 3 */
    unsigned seed = seed_table[(normal >> 6) & 31u];
    unsigned estimate = ((scaled << 1) + (normal >> 4)) & 0x3FFFFu;
    if (((uint64_t)scaled << 1) + (normal >> 4) != (top << shift) >> 4)
        status->overflow++;
    uint64_t product = (uint64_t)normal * seed;              /* 21 bits */
    if (product >> 21)
        status->overflow++;

    /* stage 4 */
    unsigned correction = (unsigned)(((1u << 21) - product) & 0x1FFFFFu);
    if (product == 0 || product >= (1u << 21))
        status->overflow++;
    uint64_t refined = (uint64_t)seed * (correction >> 3);   /* 27 bits */
    if (refined >> 27)
        status->overflow++;
    unsigned reciprocal = (unsigned)((refined >> 9) & 0x3FFFFu);

    /* stage 5 */
    uint64_t estimate_product = (uint64_t)estimate * reciprocal;
    if (estimate_product >> 34)
        status->overflow++;
    unsigned quotient = (unsigned)((estimate_product >> 25) & 0x1FFu);

    /* stage 6 */
    uint64_t back = (uint64_t)quotient * divisor;
    if (back >> 22)
        status->overflow++;

    /* stage 7, the sign of X - D - q0 D on 14 bits as in the RTL, exact while
       X - q0 D stays in 0 to 2 D - 1 */
    int64_t rest = (int64_t)top - (int64_t)back;
    if (rest < 0)
        status->rest_negative++;
    if (rest >= 2 * (int64_t)divisor || (int64_t)divisor >= (1 << 13))
        status->rest_high++;
    unsigned rest14 = (unsigned)((low - back) & 0x3FFFu);
    return (quotient + ((rest14 >> 13) ? 0u : 1u)) & 0x1FFu;
}

int main(int argc, char **argv)
{
    const char *path = argc > 1 ? argv[1] : "rtl/core/core_centroid.v";
    struct divider status;
    uint64_t checked = 0, wrong = 0;

    if (read_table(path) != 0)
        return 2;
    memset(&status, 0, sizeof status);

    for (unsigned weight = 1; weight <= MAX_WEIGHT; weight++) {
        for (int axis = 0; axis < 2; axis++) {
            unsigned limit = (axis == 0 ? MAX_ROW : MAX_COLUMN) * weight;
            for (unsigned sum = 0; sum <= limit; sum++) {
                unsigned expect = (unsigned)((32ull * sum + weight) / (2ull * weight));
                unsigned got = divide(weight, sum, &status);
                checked++;
                if (got != expect) {
                    if (wrong < 10)
                        printf("mismatch: W %u %s %u gives %u, expected %u\n", weight,
                               axis == 0 ? "SR" : "SC", sum, got, expect);
                    wrong++;
                }
            }
        }
    }

    printf("centroid_check: %llu quotients, %llu wrong, %llu estimates high, "
           "%llu more than one low, %llu dropped bits set\n",
           (unsigned long long)checked, (unsigned long long)wrong,
           (unsigned long long)status.rest_negative, (unsigned long long)status.rest_high,
           (unsigned long long)status.overflow);
    if (wrong || status.rest_negative || status.rest_high || status.overflow) {
        printf("FAIL\n");
        return 1;
    }
    printf("PASS\n");
    return 0;
}

/* Baranof-LTM reference model, overlap histogram and seam solver */
#ifndef LTM_SEAM_H
#define LTM_SEAM_H

#include <stdint.h>
#include "ltm_model.h"

/* bin word fields */
#define LTM_HIST_COUNT_MAX 0x3FFFFu
#define LTM_HIST_SUM_HALVE 0x1FF000u

/* fit clamps: gain Q4.12, offset Q12.4 */
#define LTM_SEAM_GAIN_MIN 0x0800
#define LTM_SEAM_GAIN_MAX 0x2000
#define LTM_SEAM_OFFSET_MIN (-32768)
#define LTM_SEAM_OFFSET_MAX 32767

typedef struct {
    uint32_t count;
    uint32_t exponent;
    uint32_t sum_a;
    uint32_t sum_b;
} ltm_hist_bin;

/* fit results of the last solve are kept for inspection */
struct ltm_hist {
    ltm_hist_bin bin[LTM_SEAM_TILES][3][LTM_HIST_BINS];
    int32_t fit_gain[LTM_SEAM_TILES][3];
    int32_t fit_offset[LTM_SEAM_TILES][3];
};

/* one bin update, exactly as the histogram pipeline does it */
void ltm_hist_bin_add(ltm_hist_bin *bin, uint32_t a, uint32_t b);

/* packed 64-bit word of macro 2*channel + tile[4] at address tile[3:0]*16 + bin */
uint64_t ltm_hist_word(const ltm_hist *hist, unsigned macro, unsigned address);

/* bin mean, Q12.4 */
uint32_t ltm_seam_mean(uint64_t sum, uint32_t exponent, uint32_t count);

/* fit of one seam tile and channel from its weighted sums */
typedef struct {
    uint64_t sw;
    uint64_t sa;
    uint64_t sb;
    uint64_t saa;
    uint64_t sab;
} ltm_seam_sums;

void ltm_seam_fit(const ltm_seam_sums *sums, uint32_t ridge, int32_t *gain, int32_t *offset);

/* the 128-bit table word at a table address, as four 32-bit parts, least significant first */
void ltm_table_word(const ltm_tables *tables, unsigned address, uint32_t word[4]);

#endif

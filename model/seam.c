/* Baranof-LTM reference model, overlap histogram and seam solver */
#include <stdlib.h>
#include <string.h>
#include "seam.h"

typedef __int128 wide;

ltm_hist *ltm_hist_new(void)
{
    ltm_hist *hist = (ltm_hist *)malloc(sizeof(*hist));
    if (hist)
        ltm_hist_clear(hist);
    return hist;
}

void ltm_hist_clear(ltm_hist *hist)
{
    memset(hist->bin, 0, sizeof(hist->bin));
}

static uint32_t reverse15(uint32_t v)
{
    uint32_t r = 0;
    for (int i = 0; i < 15; i++)
        if (v & (1u << i))
            r |= 1u << (14 - i);
    return r;
}

void ltm_hist_bin_add(ltm_hist_bin *bin, uint32_t a, uint32_t b)
{
    if (bin->count == LTM_HIST_COUNT_MAX)
        return;

    /* halve both sums, rounding to odd, before an add that could overflow */
    if (bin->sum_a >= LTM_HIST_SUM_HALVE || bin->sum_b >= LTM_HIST_SUM_HALVE) {
        bin->sum_a = (bin->sum_a >> 1) | (bin->sum_a & 1);
        bin->sum_b = (bin->sum_b >> 1) | (bin->sum_b & 1);
        bin->exponent += 1;
    }

    /* dither: the count's low bits in reversed order */
    uint32_t e = bin->exponent;
    uint32_t dither = reverse15(bin->count & 0x7FFF) >> (15 - e);
    bin->sum_a += (a + dither) >> e;
    bin->sum_b += (b + dither) >> e;
    bin->count += 1;
}

void ltm_hist_add(ltm_hist *hist, uint32_t seam_tile, const uint16_t a[3], const uint16_t b[3])
{
    for (int ch = 0; ch < 3; ch++)
        ltm_hist_bin_add(&hist->bin[seam_tile & 31][ch][(a[ch] >> 8) & 15], a[ch] & 0xFFF, b[ch] & 0xFFF);
}

uint64_t ltm_hist_word(const ltm_hist *hist, unsigned macro, unsigned address)
{
    unsigned tile = ((macro & 1) << 4) | ((address >> 4) & 15);
    const ltm_hist_bin *bin = &hist->bin[tile][macro >> 1][address & 15];
    return (uint64_t)bin->count | ((uint64_t)bin->exponent << 18) | ((uint64_t)bin->sum_a << 22)
           | ((uint64_t)bin->sum_b << 43);
}

/* rne(sum * 2^exponent * 16 / count), limited to 16 bits */
uint32_t ltm_seam_mean(uint64_t sum, uint32_t exponent, uint32_t count)
{
    if (count == 0)
        return 0;
    uint64_t x = sum << exponent;
    if ((x >> 12) >= count)
        return 0xFFFF;
    uint64_t q = (x << 5) / count;
    uint64_t r = (x << 5) - q * count;
    uint64_t m = (q >> 1) + ((q & 1) && (r != 0 || (q & 2)));
    return m > 0xFFFF ? 0xFFFF : (uint32_t)m;
}

static wide magnitude(wide v)
{
    return v < 0 ? -v : v;
}

void ltm_seam_fit(const ltm_seam_sums *s, uint32_t ridge, int32_t *gain, int32_t *offset)
{
    if (s->sw == 0) {
        *gain = LTM_GAIN_ONE;
        *offset = 0;
        return;
    }

    /* gain */
    wide lambda = (wide)ridge << 20;
    wide den = (wide)s->sw * ((wide)s->saa + lambda) - (wide)s->sa * (wide)s->sa;
    wide num = (wide)s->sw * ((wide)s->sab + lambda) - (wide)s->sa * (wide)s->sb;
    int32_t g;
    if (den <= 0) {
        g = LTM_GAIN_ONE;
    } else if (num <= 0) {
        g = LTM_SEAM_GAIN_MIN;
    } else if ((num >> 1) >= den) {
        g = LTM_SEAM_GAIN_MAX;
    } else {
        wide q = (num << 13) / den;
        wide r = (num << 13) - q * den;
        g = (int32_t)((q >> 1) + ((q & 1) && (r != 0 || (q & 2))));
        if (g < LTM_SEAM_GAIN_MIN)
            g = LTM_SEAM_GAIN_MIN;
    }

    /* offset from the chosen gain: o = (Sb - g Sa) / Sw */
    wide n_o = ((wide)s->sb << 12) - (wide)g * (wide)s->sa;
    wide d_o = (wide)s->sw << 12;
    wide mag = magnitude(n_o);
    int32_t o;
    if ((mag >> 16) >= d_o) {
        o = n_o < 0 ? LTM_SEAM_OFFSET_MIN : LTM_SEAM_OFFSET_MAX;
    } else {
        wide q = (mag << 1) / d_o;
        wide r = (mag << 1) - q * d_o;
        wide m = (q >> 1) + ((q & 1) && (r != 0 || (q & 2)));
        if (n_o < 0)
            o = m > 32768 ? LTM_SEAM_OFFSET_MIN : -(int32_t)m;
        else
            o = m > 32767 ? LTM_SEAM_OFFSET_MAX : (int32_t)m;
    }

    *gain = g;
    *offset = o;
}

/* split and blend of one lens tile */
static void blend(int lens, int column, int32_t g, int32_t o, uint16_t *gain, int16_t *offset)
{
    int32_t k = column <= 3 ? 4 - column : column - 3;
    int32_t gl = lens == 0 ? (int32_t)ltm_rne(g + 4096, 1) : (int32_t)ltm_rne(12288 - g, 1);
    int32_t ol = lens == 0 ? (int32_t)ltm_rne(o, 1) : (int32_t)ltm_rne(-o, 1);
    *gain = (uint16_t)(4096 + ltm_rne((int64_t)k * (gl - 4096), 2));
    *offset = (int16_t)ltm_rne((int64_t)k * ol, 2);
}

void ltm_solve(ltm_hist *hist, const ltm_cfg *cfg, ltm_tables *back)
{
    for (int tile = 0; tile < LTM_SEAM_TILES; tile++) {
        for (int ch = 0; ch < 3; ch++) {
            ltm_seam_sums s = {0, 0, 0, 0, 0};
            for (int i = 0; i < LTM_HIST_BINS; i++) {
                const ltm_hist_bin *bin = &hist->bin[tile][ch][i];
                uint64_t w = bin->count < cfg->weight_cap ? bin->count : cfg->weight_cap;
                uint64_t a = ltm_seam_mean(bin->sum_a, bin->exponent, bin->count);
                uint64_t b = ltm_seam_mean(bin->sum_b, bin->exponent, bin->count);
                uint64_t wa = w * a;
                s.sw += w;
                s.sa += wa;
                s.sb += w * b;
                s.saa += wa * a;
                s.sab += wa * b;
            }
            ltm_seam_fit(&s, cfg->ridge & 0xFFFF, &hist->fit_gain[tile][ch], &hist->fit_offset[tile][ch]);
        }
    }

    /* lens A: left edge seam 0, right edge seam 1; lens B the other way round */
    for (int lens = 0; lens < 2; lens++) {
        for (int row = 0; row < LTM_ROWS; row++) {
            for (int c = 0; c < LTM_TILE_COLS; c++) {
                int right = c >= 4;
                int seam = lens == 0 ? right : !right;
                int tile = seam * 16 + row;
                ltm_tile *t = &back->tile[lens][row][c];
                for (int ch = 0; ch < 3; ch++)
                    blend(lens, c, hist->fit_gain[tile][ch], hist->fit_offset[tile][ch], &t->gain[ch],
                          &t->offset[ch]);
            }
        }
    }

    ltm_hist_clear(hist);
}

void ltm_table_word(const ltm_tables *tables, unsigned address, uint32_t word[4])
{
    const ltm_tile *t = &tables->tile[(address >> 7) & 1][(address >> 3) & 15][address & 7];
    for (int ch = 0; ch < 3; ch++)
        word[ch] = (uint32_t)t->gain[ch] | ((uint32_t)(uint16_t)t->offset[ch] << 16);
    word[3] = 0;
}

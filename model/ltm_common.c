/* Baranof-LTM reference model, common arithmetic */
#include "ltm_model.h"

int64_t ltm_rne(int64_t v, int k)
{
    if (k == 0)
        return v;
    int64_t q = v >> k;
    int64_t r = v - (q << k);
    int64_t half = (int64_t)1 << (k - 1);
    if (r > half || (r == half && (q & 1)))
        q += 1;
    return q;
}

int64_t ltm_lerp(int64_t a, int64_t b, int64_t f)
{
    return a + ltm_rne((b - a) * f, 10);
}

uint32_t ltm_sat12(int64_t v)
{
    if (v < 0)
        return 0;
    if (v > 4095)
        return 4095;
    return (uint32_t)v;
}

void ltm_axis(int64_t p, int n, int64_t d, uint32_t recip, int *i0, int *i1, int *f)
{
    int64_t first = d / 2;
    if (p < first) {
        *i0 = 0;
        *i1 = 0;
        *f = 0;
        return;
    }
    if (p >= first + (int64_t)(n - 1) * d) {
        *i0 = n - 1;
        *i1 = n - 1;
        *f = 0;
        return;
    }
    int64_t rel = p - first;
    int64_t i = rel / d;
    int64_t w = ltm_rne((rel - i * d) * (int64_t)recip, 10);
    *i0 = (int)i;
    *i1 = (int)i + 1;
    *f = (int)(w > 1023 ? 1023 : w);
}

uint32_t ltm_width(const ltm_cfg *cfg)
{
    return LTM_CELL_COLS * cfg->cell_w;
}

uint32_t ltm_height(const ltm_cfg *cfg)
{
    return LTM_ROWS * cfg->row_h;
}

/* Baranof-LTM reference model, local tone slice */
#include "ltm_model.h"

/* luma bins are fixed: 8 centres at 256 + 512 z, so the reciprocal is 2^20 / 512 */
#define LUMA_PITCH 512
#define LUMA_RECIP 2048

static int64_t row_blend(const ltm_gains *gains, int r0, int r1, int fy, int c, int z)
{
    return ltm_lerp(gains->gain[r0][c][z], gains->gain[r1][c][z], fy);
}

void ltm_back_pixel(const ltm_cfg *cfg, const ltm_gains *gains, uint32_t x, uint32_t y,
                    const uint16_t q[3], uint16_t luma, uint16_t out[3])
{
    int64_t g = LTM_GAIN_ONE;

    if (gains->valid) {
        int c0, c1, fx;
        int r0, r1, fy;
        int z[2], fz;
        int64_t k[2];

        ltm_axis(x, LTM_CELL_COLS, cfg->cell_w, cfg->recip_cell_w, &c0, &c1, &fx);
        ltm_axis(y, LTM_ROWS, cfg->row_h, cfg->recip_row_h, &r0, &r1, &fy);
        ltm_axis(luma, LTM_BINS, LUMA_PITCH, LUMA_RECIP, &z[0], &z[1], &fz);

        for (int i = 0; i < 2; i++) {
            int64_t h0 = row_blend(gains, r0, r1, fy, c0, z[i]);
            int64_t h1 = row_blend(gains, r0, r1, fy, c1, z[i]);
            k[i] = ltm_lerp(h0, h1, fx);
        }
        g = ltm_lerp(k[0], k[1], fz);
    }

    for (int ch = 0; ch < 3; ch++)
        out[ch] = (uint16_t)ltm_sat12(ltm_rne((int64_t)q[ch] * g, 12));
}

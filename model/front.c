/* Baranof-LTM reference model, lens correction and luma */
#include "ltm_model.h"

static int64_t tile_param(const ltm_tables *tables, int lens, int row, int column, int index)
{
    const ltm_tile *tile;

    if (!tables->valid)
        return (index % 2 == 0) ? LTM_GAIN_ONE : 0;
    tile = &tables->tile[lens][row][column];
    if (index % 2 == 0)
        return tile->gain[index / 2];
    return tile->offset[index / 2];
}

void ltm_front_pixel(const ltm_cfg *cfg, const ltm_tables *tables, uint32_t x, uint32_t y,
                     const uint16_t rgb[3], uint16_t q[3], uint16_t *luma)
{
    int64_t width = ltm_width(cfg);
    int64_t half = width / 2;
    int64_t seam = (int64_t)cfg->seam * cfg->cell_w;
    int64_t tile_w = 2 * (int64_t)cfg->cell_w;
    int lens;
    int64_t xl;
    int c0, c1, fx;
    int r0, r1, fy;
    int64_t param[6];

    /* lens and lens-local column; lens B wraps round the right edge */
    if ((int64_t)x >= seam && (int64_t)x < seam + half) {
        lens = 0;
        xl = (int64_t)x - seam;
    } else {
        lens = 1;
        xl = (((int64_t)x - seam - half) % width + width) % width;
    }

    ltm_axis(xl, LTM_TILE_COLS, tile_w, cfg->recip_tile_w, &c0, &c1, &fx);
    ltm_axis(y, LTM_ROWS, cfg->row_h, cfg->recip_row_h, &r0, &r1, &fy);

    /* y first, then x */
    for (int i = 0; i < 6; i++) {
        int64_t p0 = ltm_lerp(tile_param(tables, lens, r0, c0, i), tile_param(tables, lens, r1, c0, i), fy);
        int64_t p1 = ltm_lerp(tile_param(tables, lens, r0, c1, i), tile_param(tables, lens, r1, c1, i), fy);
        param[i] = ltm_lerp(p0, p1, fx);
    }

    for (int ch = 0; ch < 3; ch++) {
        int64_t v = (int64_t)rgb[ch] * param[2 * ch] + param[2 * ch + 1] * 256;
        q[ch] = (uint16_t)ltm_sat12(ltm_rne(v, 12));
    }

    *luma = (uint16_t)ltm_rne(77 * (int64_t)q[0] + 150 * (int64_t)q[1] + 29 * (int64_t)q[2], 8);
}

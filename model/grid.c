/* Baranof-LTM reference model, bilateral grid */
#include <string.h>
#include "ltm_model.h"

#define SUM_MASK ((((uint64_t)1) << 33) - 1)
#define COUNT_MASK ((((uint32_t)1) << 21) - 1)

void ltm_grid_clear(ltm_grid *grid)
{
    memset(grid, 0, sizeof(*grid));
}

void ltm_grid_add(ltm_grid *grid, const ltm_cfg *cfg, uint32_t x, uint32_t y, uint16_t luma)
{
    uint32_t column = x / cfg->cell_w;
    uint32_t row = y / cfg->row_h;
    uint32_t bin = (luma & 0xfff) >> 9;
    if (column >= LTM_CELL_COLS || row >= LTM_ROWS)
        return;
    grid->sum[row][column][bin] = (grid->sum[row][column][bin] + (luma & 0xfff)) & SUM_MASK;
    grid->count[row][column][bin] = (grid->count[row][column][bin] + 1) & COUNT_MASK;
}

/* [1 2 1] along one axis, in place, zeros beyond both ends; stride in cells */
static void blur_line(uint64_t *sum, uint32_t *count, int length, int stride)
{
    uint64_t previous_sum = 0;
    uint32_t previous_count = 0;
    for (int i = 0; i < length; i++) {
        uint64_t here_sum = sum[i * stride];
        uint32_t here_count = count[i * stride];
        uint64_t next_sum = i + 1 < length ? sum[(i + 1) * stride] : 0;
        uint32_t next_count = i + 1 < length ? count[(i + 1) * stride] : 0;
        sum[i * stride] = (previous_sum + 2 * here_sum + next_sum) & SUM_MASK;
        count[i * stride] = (previous_count + 2 * here_count + next_count) & COUNT_MASK;
        previous_sum = here_sum;
        previous_count = here_count;
    }
}

/* quotient rounded to nearest, ties to even */
static uint64_t rne_div(uint64_t s, uint64_t n)
{
    uint64_t q = s / n;
    uint64_t r = s - q * n;
    if (2 * r > n || (2 * r == n && (q & 1)))
        q += 1;
    return q;
}

static uint16_t tone_map(const ltm_cfg *cfg, uint32_t v)
{
    uint32_t i = v / 64;
    uint32_t j = i + 1 < LTM_TONE_POINTS ? i + 1 : LTM_TONE_POINTS - 1;
    return (uint16_t)ltm_lerp(cfg->tone[i], cfg->tone[j], (int64_t)(v % 64) * 16);
}

/* The blurred grid stays in place until the next ltm_grid_clear. */
void ltm_grid_finish(ltm_grid *grid, const ltm_cfg *cfg, ltm_gains *gains)
{
    const int row_stride = LTM_CELL_COLS * LTM_BINS;

    for (int r = 0; r < LTM_ROWS; r++)
        for (int z = 0; z < LTM_BINS; z++)
            blur_line(&grid->sum[r][0][z], &grid->count[r][0][z], LTM_CELL_COLS, LTM_BINS);

    for (int c = 0; c < LTM_CELL_COLS; c++)
        for (int z = 0; z < LTM_BINS; z++)
            blur_line(&grid->sum[0][c][z], &grid->count[0][c][z], LTM_ROWS, row_stride);

    for (int r = 0; r < LTM_ROWS; r++)
        for (int c = 0; c < LTM_CELL_COLS; c++)
            blur_line(&grid->sum[r][c][0], &grid->count[r][c][0], LTM_BINS, 1);

    for (int r = 0; r < LTM_ROWS; r++) {
        for (int c = 0; c < LTM_CELL_COLS; c++) {
            for (int z = 0; z < LTM_BINS; z++) {
                uint64_t s = grid->sum[r][c][z];
                uint32_t n = grid->count[r][c][z];
                uint64_t v = 256 + 512 * (uint64_t)z;
                if (n != 0) {
                    v = rne_div(s, n);
                    if (v > 4095)
                        v = 4095;
                }
                gains->gain[r][c][z] = tone_map(cfg, (uint32_t)v);
            }
        }
    }
    gains->valid = 1;
}

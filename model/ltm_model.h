/* Baranof-LTM reference model, shared types */
#ifndef LTM_MODEL_H
#define LTM_MODEL_H

#include <stdint.h>

#define LTM_LANES 2
#define LTM_CELL_COLS 32
#define LTM_ROWS 16
#define LTM_BINS 8
#define LTM_TILE_COLS 8
#define LTM_SEAM_TILES 32
#define LTM_HIST_BINS 16
#define LTM_TONE_POINTS 64
#define LTM_GAIN_ONE 0x1000

/* REVISION, base release 0x12 in bits 15:8 and metal revision 0x00 in bits 7:0 */
#define LTM_REVISION 0x00001200u

typedef struct {
    uint32_t cell_w;
    uint32_t row_h;
    uint32_t seam;
    uint32_t recip_cell_w;
    uint32_t recip_tile_w;
    uint32_t recip_row_h;
    uint32_t ridge;
    uint32_t weight_cap;
    uint16_t tone[LTM_TONE_POINTS];
} ltm_cfg;

/* one tile: gain Q4.12 and offset Q12.4 for R, G, B */
typedef struct {
    uint16_t gain[3];
    int16_t offset[3];
} ltm_tile;

/* lens tables, [lens][row][column]; lens 0 is A */
typedef struct {
    ltm_tile tile[2][LTM_ROWS][LTM_TILE_COLS];
    int valid;
} ltm_tables;

/* local tone gains, [row][cell column][luma bin], Q4.12 */
typedef struct {
    uint16_t gain[LTM_ROWS][LTM_CELL_COLS][LTM_BINS];
    int valid;
} ltm_gains;

/* common arithmetic */
int64_t ltm_rne(int64_t v, int k);
int64_t ltm_lerp(int64_t a, int64_t b, int64_t f);
uint32_t ltm_sat12(int64_t v);
void ltm_axis(int64_t p, int n, int64_t d, uint32_t recip, int *i0, int *i1, int *f);
uint32_t ltm_width(const ltm_cfg *cfg);
uint32_t ltm_height(const ltm_cfg *cfg);

/* lens correction and luma (pixel input and color lanes) */
void ltm_front_pixel(const ltm_cfg *cfg, const ltm_tables *tables, uint32_t x, uint32_t y,
                     const uint16_t rgb[3], uint16_t q[3], uint16_t *luma);

/* local tone slice */
void ltm_back_pixel(const ltm_cfg *cfg, const ltm_gains *gains, uint32_t x, uint32_t y,
                    const uint16_t q[3], uint16_t luma, uint16_t out[3]);

/* bilateral grid: accumulate a frame, then blur, normalize and map into gains */
typedef struct {
    uint64_t sum[LTM_ROWS][LTM_CELL_COLS][LTM_BINS];
    uint32_t count[LTM_ROWS][LTM_CELL_COLS][LTM_BINS];
} ltm_grid;

void ltm_grid_clear(ltm_grid *grid);
void ltm_grid_add(ltm_grid *grid, const ltm_cfg *cfg, uint32_t x, uint32_t y, uint16_t luma);
void ltm_grid_finish(ltm_grid *grid, const ltm_cfg *cfg, ltm_gains *gains);

/* overlap histogram and solver; ltm_solve writes the back tables and clears the histogram */
typedef struct ltm_hist ltm_hist;

ltm_hist *ltm_hist_new(void);
void ltm_hist_clear(ltm_hist *hist);
void ltm_hist_add(ltm_hist *hist, uint32_t seam_tile, const uint16_t a[3], const uint16_t b[3]);
void ltm_solve(ltm_hist *hist, const ltm_cfg *cfg, ltm_tables *back);

#endif

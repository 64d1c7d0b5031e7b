/* Baranof-LTM model driver: expected outputs and register reads of one bench case */
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <stdint.h>
#include <ctype.h>
#include "ltm_model.h"

typedef unsigned __int128 u128;

/* script operations, as the testbench reads them */
enum {
    OP_END = 0x00,
    OP_HEADER = 0x01,
    OP_WRITE = 0x02,
    OP_READ = 0x03,
    OP_PIX = 0x04,
    OP_WAIT_PIX = 0x05,
    OP_OVL = 0x06,
    OP_WAIT_OVL = 0x07,
    OP_CYCLES = 0x08,
    OP_READY = 0x09,
    OP_RAW = 0x0A,
    OP_CORE_RESET = 0x0B,
    OP_REG_RESET = 0x0C,
    OP_WAIT_OUT = 0x0D,
    OP_HOLD_PIX = 0x0E,
    OP_HOLD_OVL = 0x0F,
    OP_FIGURE = 0x10,
    OP_MEASURE = 0x11
};

enum { EXPECT_BEAT = 0, EXPECT_MARKER = 1, EXPECT_RESET = 2, EXPECT_HEADER = 3 };

#define NO_FRAME 0xFFFFFFFFu

/* register map */
#define REG_ID 0x0000
#define REG_CONTROL 0x0004
#define REG_STATUS 0x0008
#define REG_FRAME_COUNT 0x000C
#define REG_CELL_W 0x0010
#define REG_ROW_H 0x0014
#define REG_SEAM 0x0018
#define REG_RECIP_CELL_W 0x001C
#define REG_RECIP_TILE_W 0x0020
#define REG_RECIP_ROW_H 0x0024
#define REG_RIDGE 0x0028
#define REG_WEIGHT_CAP 0x002C
#define REG_REVISION 0x0030
#define REG_TONE_BASE 0x0100

#define ST_LINE_LENGTH 0x1
#define ST_EARLY_SOF 0x2
#define ST_MISSING_SOF 0x4
#define ST_MISSING_OVL_LAST 0x8

typedef struct {
    uint32_t op, a, b, c;
} command;

typedef struct {
    uint16_t rgb[LTM_LANES][3];
    int last;
    int user;
} pixel_beat;

typedef struct {
    uint32_t tile;
    uint16_t a[3];
    uint16_t b[3];
    int last;
    uint32_t repeat;
} overlap_pair;

typedef struct {
    ltm_cfg staging;
    int update;
    int configured;
    uint32_t status;
    uint32_t frame_count;
} registers;

static const char *case_dir;

static command *script;
static int script_count;
static pixel_beat *pixels;
static int pixel_count;
static overlap_pair *pairs;
static int pair_count;

static u128 *expected;
static int expected_count;
static int expected_size;
static uint32_t *reads;
static int read_count;
static int read_size;

/* block state */
static registers regs;
static ltm_cfg shadow;
static ltm_tables table_set[2];
static int front_set;
static int back_ready;
static ltm_hist *hist_current;
static ltm_hist *hist_pending;
static int pending;
static ltm_grid grid;
static ltm_gains gains;
static int overlap_open;
static int overlap_frame_ends;
static int running;
static uint32_t beat_x;
static uint32_t line_y;
static int frame_first;

/* stream positions: released by the bench, covered by a wait, processed here */
static int pix_pos;
static int pix_released;
static int pix_covered;
static int ovl_pos;
static int ovl_released;
static int ovl_covered;
static int command_index;

static void die(const char *message, int value)
{
    fprintf(stderr, "ltm_run %s: script entry %d: %s (%d)\n", case_dir, command_index, message, value);
    exit(1);
}

/* hex files in $readmemh form, with // comments */
static int read_hex(const char *name, u128 **values)
{
    char path[1024];
    snprintf(path, sizeof path, "%s/%s", case_dir, name);
    FILE *file = fopen(path, "r");
    if (!file) {
        fprintf(stderr, "ltm_run: cannot open %s\n", path);
        exit(1);
    }
    int size = 1024;
    int count = 0;
    *values = malloc(sizeof(u128) * size);
    char line[512];
    while (fgets(line, sizeof line, file)) {
        char *comment = strstr(line, "//");
        if (comment)
            *comment = 0;
        char *p = line;
        while (isspace((unsigned char)*p))
            p++;
        if (!*p)
            continue;
        u128 v = 0;
        while (isxdigit((unsigned char)*p)) {
            int digit = isdigit((unsigned char)*p) ? *p - '0' : tolower((unsigned char)*p) - 'a' + 10;
            v = (v << 4) | (u128)digit;
            p++;
        }
        if (count == size) {
            size *= 2;
            *values = realloc(*values, sizeof(u128) * size);
        }
        (*values)[count++] = v;
    }
    fclose(file);
    return count;
}

static uint32_t bits(u128 v, int low, int width)
{
    return (uint32_t)((v >> low) & (((u128)1 << width) - 1));
}

static void load_case(void)
{
    u128 *values;
    int count = read_hex("script.hex", &values);
    script = malloc(sizeof(command) * (count + 1));
    for (int i = 0; i < count; i++) {
        script[i].op = bits(values[i], 88, 8);
        script[i].a = bits(values[i], 64, 24);
        script[i].b = bits(values[i], 32, 32);
        script[i].c = bits(values[i], 0, 32);
    }
    script_count = count;
    free(values);
    if (count == 0 || script[0].op != OP_HEADER || script[0].a != LTM_LANES) {
        fprintf(stderr, "ltm_run: %s/script.hex has no header for %d lanes\n", case_dir, LTM_LANES);
        exit(1);
    }

    count = read_hex("pix.hex", &values);
    pixels = malloc(sizeof(pixel_beat) * (count + 1));
    for (int i = 0; i < count; i++) {
        for (int lane = 0; lane < LTM_LANES; lane++)
            for (int ch = 0; ch < 3; ch++)
                pixels[i].rgb[lane][ch] = (uint16_t)bits(values[i], 36 * lane + 12 * ch, 12);
        pixels[i].last = (int)bits(values[i], 36 * LTM_LANES, 1);
        pixels[i].user = (int)bits(values[i], 36 * LTM_LANES + 1, 1);
    }
    pixel_count = count;
    free(values);

    count = read_hex("ovl.hex", &values);
    pairs = malloc(sizeof(overlap_pair) * (count + 1));
    for (int i = 0; i < count; i++) {
        for (int ch = 0; ch < 3; ch++) {
            pairs[i].a[ch] = (uint16_t)bits(values[i], 12 * ch, 12);
            pairs[i].b[ch] = (uint16_t)bits(values[i], 36 + 12 * ch, 12);
        }
        pairs[i].tile = bits(values[i], 72, 5);
        pairs[i].last = (int)bits(values[i], 77, 1);
        pairs[i].repeat = bits(values[i], 80, 16);
    }
    pair_count = count;
    free(values);

    /* an empty stream is written as one unused entry */
    if ((int)script[0].b > pixel_count || (int)script[0].c > pair_count
        || pixel_count > (int)script[0].b + 1 || pair_count > (int)script[0].c + 1) {
        fprintf(stderr, "ltm_run: %s: header counts %u and %u, files hold %d and %d\n", case_dir, script[0].b,
                script[0].c, pixel_count, pair_count);
        exit(1);
    }
    pixel_count = (int)script[0].b;
    pair_count = (int)script[0].c;
}

static void push_expected(u128 v)
{
    if (expected_count == expected_size) {
        expected_size = expected_size ? 2 * expected_size : 4096;
        expected = realloc(expected, sizeof(u128) * expected_size);
    }
    expected[expected_count++] = v;
}

static void push_read(uint32_t v)
{
    if (read_count == read_size) {
        read_size = read_size ? 2 * read_size : 256;
        reads = realloc(reads, sizeof(uint32_t) * read_size);
    }
    reads[read_count++] = v;
}

/* registers */
static void default_cfg(ltm_cfg *cfg)
{
    cfg->cell_w = 240;
    cfg->row_h = 240;
    cfg->seam = 0;
    cfg->recip_cell_w = 4369;
    cfg->recip_tile_w = 2185;
    cfg->recip_row_h = 4369;
    cfg->ridge = 0x0100;
    cfg->weight_cap = 0x0400;
    for (int i = 0; i < LTM_TONE_POINTS; i++)
        cfg->tone[i] = LTM_GAIN_ONE;
}

static void register_write(uint32_t address, uint32_t data)
{
    ltm_cfg *s = &regs.staging;
    if (address >= REG_TONE_BASE && address < REG_TONE_BASE + 4 * LTM_TONE_POINTS && address % 4 == 0) {
        s->tone[(address - REG_TONE_BASE) / 4] = (uint16_t)data;
        return;
    }
    switch (address) {
    case REG_CONTROL:
        if (data & 1)
            regs.update = 1;
        break;
    case REG_STATUS:
        regs.status &= ~(data & 0xf);
        break;
    case REG_CELL_W:
        s->cell_w = data & 0x3ff;
        break;
    case REG_ROW_H:
        s->row_h = data & 0x3ff;
        break;
    case REG_SEAM:
        s->seam = data & 0xf;
        break;
    case REG_RECIP_CELL_W:
        s->recip_cell_w = data & 0x3ffff;
        break;
    case REG_RECIP_TILE_W:
        s->recip_tile_w = data & 0x3ffff;
        break;
    case REG_RECIP_ROW_H:
        s->recip_row_h = data & 0xfffff;
        break;
    case REG_RIDGE:
        s->ridge = data & 0xffff;
        break;
    case REG_WEIGHT_CAP:
        s->weight_cap = data & 0xffff;
        break;
    default:
        break;
    }
}

static uint32_t register_read(uint32_t address)
{
    const ltm_cfg *s = &regs.staging;
    if (address >= REG_TONE_BASE && address < REG_TONE_BASE + 4 * LTM_TONE_POINTS && address % 4 == 0)
        return s->tone[(address - REG_TONE_BASE) / 4];
    switch (address) {
    case REG_ID:
        return 0x4C544D00u + LTM_LANES;
    case REG_CONTROL:
        return (uint32_t)regs.update;
    case REG_STATUS:
        return regs.status;
    case REG_FRAME_COUNT:
        return regs.frame_count;
    case REG_CELL_W:
        return s->cell_w;
    case REG_ROW_H:
        return s->row_h;
    case REG_SEAM:
        return s->seam;
    case REG_RECIP_CELL_W:
        return s->recip_cell_w;
    case REG_RECIP_TILE_W:
        return s->recip_tile_w;
    case REG_RECIP_ROW_H:
        return s->recip_row_h;
    case REG_RIDGE:
        return s->ridge;
    case REG_WEIGHT_CAP:
        return s->weight_cap;
    case REG_REVISION:
        return LTM_REVISION;
    default:
        return 0;
    }
}

/* core reset: memories cleared, tables and gains invalid, registers at reset values */
static void core_reset(void)
{
    memset(&regs, 0, sizeof regs);
    default_cfg(&regs.staging);
    default_cfg(&shadow);
    memset(table_set, 0, sizeof table_set);
    front_set = 0;
    back_ready = 0;
    ltm_hist_clear(hist_current);
    ltm_hist_clear(hist_pending);
    pending = 0;
    ltm_grid_clear(&grid);
    memset(&gains, 0, sizeof gains);
    overlap_open = 0;
    overlap_frame_ends = 0;
    running = 0;
    beat_x = 0;
    line_y = 0;
}

/* overlap pairs; a frame closes at its tlast, or at the second pixel frame end after its first pair */
static void close_overlap_frame(void)
{
    if (!back_ready) {
        ltm_solve(hist_current, &shadow, &table_set[1 - front_set]);
        back_ready = 1;
    } else {
        ltm_hist *full = hist_current;
        hist_current = hist_pending;
        hist_pending = full;
        ltm_hist_clear(hist_current);
        pending = 1;
    }
    overlap_open = 0;
    overlap_frame_ends = 0;
}

static void process_overlap(void)
{
    while (ovl_pos < ovl_covered) {
        const overlap_pair *pair = &pairs[ovl_pos];
        if (pending)
            die("a wait covers overlap pairs behind the closed overlap port", ovl_pos);
        for (uint32_t k = 0; k <= pair->repeat; k++)
            ltm_hist_add(hist_current, pair->tile, pair->a, pair->b);
        overlap_open = 1;
        if (pair->last)
            close_overlap_frame();
        ovl_pos++;
    }
}

static void pixel_frame_end(void)
{
    if (!pending && ovl_pos < ovl_released)
        die("a pixel frame end while overlap pairs may be in flight", ovl_pos);
    if (overlap_open) {
        overlap_frame_ends++;
        if (overlap_frame_ends == 2) {
            regs.status |= ST_MISSING_OVL_LAST;
            close_overlap_frame();
        }
    }
}

/* frame start gate: configuration load, then the table swap */
static void frame_gate(void)
{
    if (!regs.configured && !regs.update)
        die("a wait covers a start of frame that the gate cannot let in (no configuration)", pix_pos);
    if (regs.update) {
        shadow = regs.staging;
        regs.update = 0;
        regs.configured = 1;
    }
    if (back_ready) {
        front_set = 1 - front_set;
        table_set[front_set].valid = 1;
        back_ready = 0;
        if (pending) {
            ltm_solve(hist_pending, &shadow, &table_set[1 - front_set]);
            pending = 0;
            back_ready = 1;
        }
    }
    regs.frame_count++;
    running = 1;
    beat_x = 0;
    line_y = 0;
    frame_first = pix_pos;
}

static void pixel_beat_run(const pixel_beat *beat)
{
    uint32_t beats_per_line = ltm_width(&shadow) / LTM_LANES;
    uint32_t height = ltm_height(&shadow);
    int line_end = beat_x == beats_per_line - 1;
    u128 out = 0;

    for (int lane = 0; lane < LTM_LANES; lane++) {
        uint32_t x = beat_x * LTM_LANES + (uint32_t)lane;
        uint16_t q[3];
        uint16_t luma;
        uint16_t result[3];
        ltm_front_pixel(&shadow, &table_set[front_set], x, line_y, beat->rgb[lane], q, &luma);
        ltm_grid_add(&grid, &shadow, x, line_y, luma);
        ltm_back_pixel(&shadow, &gains, x, line_y, q, luma, result);
        for (int ch = 0; ch < 3; ch++)
            out |= (u128)(result[ch] & 0xfff) << (36 * lane + 12 * ch);
    }
    if (line_end)
        out |= (u128)1 << (36 * LTM_LANES);
    if (beat_x == 0 && line_y == 0)
        out |= (u128)1 << (36 * LTM_LANES + 1);
    push_expected(out | ((u128)EXPECT_BEAT << 76));

    if (beat->last != line_end)
        regs.status |= ST_LINE_LENGTH;

    beat_x++;
    if (beat_x == beats_per_line) {
        beat_x = 0;
        line_y++;
        if (line_y == height) {
            ltm_grid_finish(&grid, &shadow, &gains);
            ltm_grid_clear(&grid);
            running = 0;
            pixel_frame_end();
        }
    }
}

/* one offered beat in stream order; returns 0 when it is not taken yet */
static void pixel_step(void)
{
    const pixel_beat *beat = &pixels[pix_pos];
    if (!running) {
        if (!beat->user) {
            regs.status |= ST_MISSING_SOF;
            pix_pos++;
            return;
        }
        frame_gate();
        pixel_beat_run(beat);
        pix_pos++;
        return;
    }
    if (beat->user) {
        /* early start of frame: the cut frame's statistics are dropped, gains kept */
        regs.status |= ST_EARLY_SOF;
        ltm_grid_clear(&grid);
        running = 0;
        return;
    }
    pixel_beat_run(beat);
    pix_pos++;
}

static void process_pixels(void)
{
    while (pix_pos < pix_covered)
        pixel_step();
    process_overlap();
}

static void cover_pixels(int n)
{
    if (n > pix_released)
        die("wait for pixel beats that were never released", n);
    if (n > pix_covered)
        pix_covered = n;
    process_pixels();
}

static void cover_overlap(int n)
{
    if (n > ovl_released)
        die("wait for overlap pairs that were never released", n);
    if (n > ovl_covered)
        ovl_covered = n;
    process_overlap();
}

static void run_script(void)
{
    for (command_index = 1; command_index < script_count; command_index++) {
        const command *cmd = &script[command_index];
        switch (cmd->op) {
        case OP_WRITE:
            register_write(cmd->a & 0xffff, cmd->b);
            process_pixels();
            break;
        case OP_READ:
            push_read(register_read(cmd->a & 0xffff));
            break;
        case OP_PIX:
            if ((int)cmd->b > pixel_count)
                die("pixel release beyond the case data", (int)cmd->b);
            pix_released = (int)cmd->b;
            break;
        case OP_WAIT_PIX:
            cover_pixels((int)cmd->b);
            break;
        case OP_OVL:
            if ((int)cmd->b > pair_count)
                die("overlap release beyond the case data", (int)cmd->b);
            ovl_released = (int)cmd->b;
            break;
        case OP_WAIT_OVL:
            cover_overlap((int)cmd->b);
            break;
        case OP_CORE_RESET:
            if (ovl_pos != ovl_released)
                die("overlap pairs released but not covered at a core reset", ovl_pos);
            if (cmd->c != NO_FRAME) {
                if (!running || frame_first != (int)cmd->c)
                    die("the core reset does not fall in the planned frame", (int)cmd->c);
                /* every beat of the cut frame may have come out before the reset */
                while (running && pix_pos < (int)cmd->b && !pixels[pix_pos].user)
                    pixel_step();
            } else if (pix_pos != pix_released) {
                die("pixel beats released but not covered at a core reset", pix_pos);
            }
            push_expected((u128)EXPECT_RESET << 76);
            core_reset();
            if (cmd->a & 0x800000)
                push_read(register_read(((cmd->a >> 16) & 0x7f) * 4));
            if (cmd->c != NO_FRAME) {
                /* the rest of the cut frame arrives without tuser and is discarded */
                pix_pos = (int)cmd->b;
                if (pix_covered < pix_pos)
                    pix_covered = pix_pos;
                regs.status |= ST_MISSING_SOF;
            }
            break;
        case OP_REG_RESET:
            if ((cmd->a & 0xff) == 1)
                register_write(cmd->b & 0xffff, cmd->c);
            else if ((cmd->a & 0xff) == 2)
                push_read(register_read(cmd->b & 0xffff));
            break;
        case OP_WAIT_OUT:
            process_pixels();
            push_expected(((u128)EXPECT_MARKER << 76) | cmd->b);
            break;
        case OP_END:
            cover_overlap(ovl_released);
            cover_pixels(pix_released);
            return;
        case OP_CYCLES:
        case OP_READY:
        case OP_RAW:
        case OP_HOLD_PIX:
        case OP_HOLD_OVL:
        case OP_FIGURE:
        case OP_MEASURE:
            break;
        default:
            die("unknown script operation", (int)cmd->op);
        }
    }
    die("script without an end", 0);
}

static void write_outputs(const char *command_line)
{
    char path[1024];
    snprintf(path, sizeof path, "%s/expect.hex", case_dir);
    FILE *file = fopen(path, "w");
    if (!file) {
        fprintf(stderr, "ltm_run: cannot write %s\n", path);
        exit(1);
    }
    fprintf(file, "// generated by %s; expected pix_out beats and markers\n", command_line);
    u128 header = ((u128)EXPECT_HEADER << 76) | (uint32_t)expected_count;
    fprintf(file, "%04x%016llx\n", (unsigned)(header >> 64), (unsigned long long)header);
    for (int i = 0; i < expected_count; i++)
        fprintf(file, "%04x%016llx\n", (unsigned)(expected[i] >> 64), (unsigned long long)expected[i]);
    fclose(file);

    snprintf(path, sizeof path, "%s/reads.hex", case_dir);
    file = fopen(path, "w");
    if (!file) {
        fprintf(stderr, "ltm_run: cannot write %s\n", path);
        exit(1);
    }
    fprintf(file, "// generated by %s; expected register reads\n", command_line);
    fprintf(file, "%08x\n", (unsigned)read_count);
    for (int i = 0; i < read_count; i++)
        fprintf(file, "%08x\n", reads[i]);
    fclose(file);
}

int main(int argc, char **argv)
{
    if (argc != 2) {
        fprintf(stderr, "usage: ltm_run CASE_DIR\n");
        return 2;
    }
    case_dir = argv[1];
    load_case();
    hist_current = ltm_hist_new();
    hist_pending = ltm_hist_new();
    core_reset();
    run_script();

    char command_line[1100];
    snprintf(command_line, sizeof command_line, "ltm_run %s", case_dir);
    write_outputs(command_line);
    printf("%s: %d expected entries, %d register reads\n", case_dir, expected_count, read_count);
    return 0;
}

/* Baranof-LTM bench case generator: stimulus and script of every bench run */
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <stdint.h>
#include <sys/stat.h>
#include "ltm_model.h"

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

#define NO_FRAME 0xFFFFFFFFu

/* source modes */
#define EVERY_CYCLE 0
#define ONE_IN_FOUR 1
#define RANDOM_GAPS 2
#define OVL_ONE_IN_EIGHT 1

#define READY_HIGH 0
#define READY_RANDOM 1
#define READY_LOW 2
#define READY_LONG_HOLDS 3

#define RAW_OFF 0
#define RAW_EVERY_CYCLE 1
#define RAW_ONE_IN_FOUR 2
#define RAW_RANDOM 3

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

/* Wait after the last pixel beat before the idle power window. The grid
 * processor needs about 4,400 cycles after a frame and the solver about
 * 7,800 after its tlast, which comes some 11,600 cycles before the wait. */
#define SETTLE_CYCLES 12000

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
    uint32_t cell_w;
    uint32_t row_h;
    uint32_t seam;
} geometry;

typedef struct {
    int first;
    int end;
} span;

static command *commands;
static int command_count;
static pixel_beat *beats;
static int beat_count;
static overlap_pair *pairs;
static int pair_count;
static int marker;
static uint64_t random_state;

/* small deterministic generator, so that the cases do not depend on the C library */
static uint32_t next_random(void)
{
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return (uint32_t)(random_state >> 16);
}

static int random_range(int low, int high)
{
    return low + (int)(next_random() % (uint32_t)(high - low + 1));
}

static uint16_t clamp12(int v)
{
    return (uint16_t)(v < 0 ? 0 : v > 4095 ? 4095 : v);
}

static void op(uint32_t code, uint32_t a, uint32_t b, uint32_t c)
{
    commands = realloc(commands, sizeof(command) * (command_count + 1));
    commands[command_count].op = code;
    commands[command_count].a = a;
    commands[command_count].b = b;
    commands[command_count].c = c;
    command_count++;
}

static pixel_beat *new_beat(void)
{
    beats = realloc(beats, sizeof(pixel_beat) * (beat_count + 1));
    memset(&beats[beat_count], 0, sizeof(pixel_beat));
    return &beats[beat_count++];
}

static overlap_pair *new_pair(void)
{
    pairs = realloc(pairs, sizeof(overlap_pair) * (pair_count + 1));
    memset(&pairs[pair_count], 0, sizeof(overlap_pair));
    return &pairs[pair_count++];
}

/* script steps */
static void write_register(uint32_t address, uint32_t data)
{
    op(OP_WRITE, address, data, 0);
}

static void read_register(uint32_t address, uint32_t mask)
{
    op(OP_READ, address, mask, 0);
}

static void release_pixels(int end, int mode)
{
    op(OP_PIX, (uint32_t)mode, (uint32_t)end, 0);
}

static void wait_pixels(int count)
{
    op(OP_WAIT_PIX, 0, (uint32_t)count, 0);
}

static void release_pairs(int end, int mode)
{
    op(OP_OVL, (uint32_t)mode, (uint32_t)end, 0);
}

static void wait_pairs(int count)
{
    op(OP_WAIT_OVL, 0, (uint32_t)count, 0);
}

static void wait_cycles(int cycles)
{
    op(OP_CYCLES, 0, (uint32_t)cycles, 0);
}

static void output_ready(int mode)
{
    op(OP_READY, (uint32_t)mode, 0, 0);
}

static void raw_traffic(int mode)
{
    op(OP_RAW, (uint32_t)mode, 0, 0);
}

static void wait_outputs(void)
{
    op(OP_WAIT_OUT, 0, (uint32_t)marker++, 0);
}

static void hold_pixel(int index, int cycles)
{
    op(OP_HOLD_PIX, 0, (uint32_t)index, (uint32_t)cycles);
}

static void hold_pair(int index, int cycles)
{
    op(OP_HOLD_OVL, 0, (uint32_t)index, (uint32_t)cycles);
}

static void figure(int which)
{
    op(OP_FIGURE, (uint32_t)which, 0, 0);
}

static void measure(int latency, int frame_beats)
{
    op(OP_MEASURE, (uint32_t)latency, (uint32_t)frame_beats, 0);
}

/* an overlap stream ending with tlast goes to the solver, so a frame start
 * after it must wait until the solver has started */
static void overlap_frame_done(const span *o)
{
    wait_pairs(o->end);
    wait_cycles(64);
}

static uint32_t reciprocal(uint32_t d)
{
    return ((1u << 20) + d / 2) / d;
}

static uint32_t frame_beats(const geometry *g)
{
    return LTM_CELL_COLS * g->cell_w / LTM_LANES * LTM_ROWS * g->row_h;
}

static void write_geometry(const geometry *g)
{
    write_register(REG_CELL_W, g->cell_w);
    write_register(REG_ROW_H, g->row_h);
    write_register(REG_SEAM, g->seam);
    write_register(REG_RECIP_CELL_W, reciprocal(g->cell_w));
    write_register(REG_RECIP_TILE_W, reciprocal(2 * g->cell_w));
    write_register(REG_RECIP_ROW_H, reciprocal(g->row_h));
}

static void write_tone(const uint16_t *tone)
{
    for (int i = 0; i < LTM_TONE_POINTS; i++)
        write_register(REG_TONE_BASE + 4 * i, tone[i]);
}

static void configure_fit(const geometry *g, const uint16_t *tone, uint32_t ridge, uint32_t weight_cap)
{
    write_geometry(g);
    write_register(REG_RIDGE, ridge);
    write_register(REG_WEIGHT_CAP, weight_cap);
    if (tone)
        write_tone(tone);
    write_register(REG_CONTROL, 1);
}

static void configure(const geometry *g, const uint16_t *tone)
{
    configure_fit(g, tone, 0x0100, 0x0400);
}

/* tone curves */
static uint16_t tone_lift[LTM_TONE_POINTS];
static uint16_t tone_steep[LTM_TONE_POINTS];

static void make_tones(void)
{
    for (int i = 0; i < LTM_TONE_POINTS; i++) {
        /* shadows lifted, highlights pulled in */
        tone_lift[i] = (uint16_t)(0x1000 + (32 - i) * 48 + (i % 5) * 7);
        /* large swings between neighbouring points */
        tone_steep[i] = (uint16_t)(i < 8 ? 0x2400 - i * 0x100 : i < 40 ? 0x0C00 + (i % 4) * 0x180 : 0x1800 - (i - 40) * 0x40);
    }
}

/* pixel patterns */
enum { SCENE, NOISE, FLAT, DARK_LEFT, BRIGHT, STRIPES, CELL_BINS, BIN_TOPS, CELL_RAMP, NIGHT };

static void pattern_pixel(int pattern, int seed, const geometry *g, int x, int y, uint16_t rgb[3])
{
    int width = LTM_CELL_COLS * (int)g->cell_w;
    int n = random_range(-24, 24);
    switch (pattern) {
    case SCENE: {
        int base = 300 + (x * 3500) / width + ((y * 7 + seed * 131) % 600) - 300;
        rgb[0] = clamp12(base + ((x / 5 + seed) % 9) * 40 + n);
        rgb[1] = clamp12(4095 - base + (y % 7) * 60 - 200 + n);
        rgb[2] = clamp12(((x * y + seed * 977) % 4096) / 2 + 1000 + n);
        break;
    }
    case NOISE:
        for (int ch = 0; ch < 3; ch++)
            rgb[ch] = (uint16_t)(next_random() & 0xfff);
        break;
    case FLAT:
        for (int ch = 0; ch < 3; ch++)
            rgb[ch] = (uint16_t)seed;
        break;
    case DARK_LEFT:
        /* luma about 300 in the left half, mid grey on the right */
        for (int ch = 0; ch < 3; ch++)
            rgb[ch] = clamp12((x < width / 2 ? 300 : 2000) + n / 3);
        break;
    case BRIGHT:
        rgb[0] = clamp12(3000 + (x * 800) / width + n);
        rgb[1] = clamp12(3200 + (y * 20) % 600 + n);
        rgb[2] = clamp12(2900 + ((x + y) % 13) * 50 + n);
        break;
    case STRIPES: {
        /* edges across tile and cell boundaries in both directions */
        int v = ((x / 5 + y / 3) % 2) ? 3500 : 400;
        rgb[0] = clamp12(v + (x % 97) * 4);
        rgb[1] = clamp12(4000 - v + (y % 31) * 16);
        rgb[2] = clamp12((x * 11 + y * 23 + seed * 5) % 4096);
        break;
    }
    case CELL_BINS: {
        /* every pixel of a cell in one luma bin, the bin changing from cell to cell */
        int cell = x / (int)g->cell_w + 3 * (y / (int)g->row_h);
        int v = 256 + 512 * (cell % 8);
        for (int ch = 0; ch < 3; ch++)
            rgb[ch] = (uint16_t)v;
        break;
    }
    case BIN_TOPS: {
        /* grey at the top of luma bin 5, 6 or 7, each over a block of cell columns */
        int column = x / (int)g->cell_w;
        int v = column < 11 ? 3071 : column < 22 ? 3583 : 4095;
        for (int ch = 0; ch < 3; ch++)
            rgb[ch] = (uint16_t)v;
        break;
    }
    case CELL_RAMP: {
        /* grey from 0 to 4095 over the pixels of each cell, so that every cell reads all its bins */
        int place = (y % (int)g->row_h) * (int)g->cell_w + x % (int)g->cell_w;
        int v = place * 4095 / ((int)(g->cell_w * g->row_h) - 1);
        for (int ch = 0; ch < 3; ch++)
            rgb[ch] = (uint16_t)v;
        break;
    }
    default:
        for (int ch = 0; ch < 3; ch++)
            rgb[ch] = clamp12(120 + n);
        break;
    }
}

/* one frame; line lengths in beats can be changed for the stream error cases */
static span frame_lines(const geometry *g, int pattern, int seed, int lines, const int *line_beats)
{
    span s;
    int beats_per_line = LTM_CELL_COLS * (int)g->cell_w / LTM_LANES;
    s.first = beat_count;
    for (int y = 0; y < lines; y++) {
        int length = line_beats && line_beats[y] ? line_beats[y] : beats_per_line;
        for (int bx = 0; bx < length; bx++) {
            pixel_beat *b = new_beat();
            for (int lane = 0; lane < LTM_LANES; lane++)
                pattern_pixel(pattern, seed, g, bx * LTM_LANES + lane, y, b->rgb[lane]);
            b->last = bx == length - 1;
            b->user = y == 0 && bx == 0;
        }
    }
    s.end = beat_count;
    return s;
}

static span frame(const geometry *g, int pattern, int seed)
{
    return frame_lines(g, pattern, seed, LTM_ROWS * (int)g->row_h, NULL);
}

/* beats without tuser, as a source that lost its frame start sends them */
static span stray_beats(int count)
{
    span s;
    s.first = beat_count;
    for (int i = 0; i < count; i++) {
        pixel_beat *b = new_beat();
        for (int lane = 0; lane < LTM_LANES; lane++)
            for (int ch = 0; ch < 3; ch++)
                b->rgb[lane][ch] = (uint16_t)(next_random() & 0xfff);
        b->last = i % 7 == 6;
    }
    s.end = beat_count;
    return s;
}

/* overlap pairs */
enum { SEAM_NORMAL, SEAM_EDGES };

static void seam_relation(int tile, int seed, int ch, int *gain_q8, int *offset)
{
    *gain_q8 = 232 + (tile * 7 + ch * 11 + seed * 5) % 48;
    *offset = ((tile * 13 + ch * 29 + seed * 17) % 160) - 80;
}

static void fill_pair(overlap_pair *p, int tile, int seed, int low, int high)
{
    p->tile = (uint32_t)tile;
    for (int ch = 0; ch < 3; ch++) {
        int gain_q8;
        int offset;
        seam_relation(tile, seed, ch, &gain_q8, &offset);
        int a = random_range(low, high);
        p->a[ch] = (uint16_t)a;
        p->b[ch] = clamp12((a * gain_q8) / 256 + offset + random_range(-6, 6));
    }
}

static span overlap_frame(int count, int kind, int seed)
{
    span s;
    s.first = pair_count;
    for (int i = 0; i < count; i++) {
        overlap_pair *p = new_pair();
        int tile = random_range(0, LTM_SEAM_TILES - 1);
        if (kind == SEAM_EDGES) {
            /* tile 9 stays empty, tile 4 sees only bin 0, tile 20 only bin 15 */
            if (tile == 9)
                tile = 10;
            if (tile == 4)
                fill_pair(p, tile, seed, 0, 255);
            else if (tile == 20)
                fill_pair(p, tile, seed, 3840, 4095);
            else
                fill_pair(p, tile, seed, 100, 4000);
        } else {
            fill_pair(p, tile, seed, 60, 4060);
        }
    }
    pairs[pair_count - 1].last = 1;
    s.end = pair_count;
    return s;
}

/* one pair offered repeat + 1 times in a row */
static span repeated_pair(int tile, int a, int b, uint32_t repeat, int last)
{
    span s;
    s.first = pair_count;
    overlap_pair *p = new_pair();
    p->tile = (uint32_t)tile;
    for (int ch = 0; ch < 3; ch++) {
        p->a[ch] = clamp12(a + ch * 3);
        p->b[ch] = clamp12(b - ch * 5);
    }
    p->repeat = repeat;
    p->last = last;
    s.end = pair_count;
    return s;
}

/* case output */
static void begin_case(void)
{
    command_count = 0;
    beat_count = 0;
    pair_count = 0;
    marker = 0;
    random_state = 0x9E3779B97F4A7C15ull;
    op(OP_HEADER, LTM_LANES, 0, 0);
}

static FILE *open_output(const char *root, const char *dir, const char *name, const char *what)
{
    char path[512];
    snprintf(path, sizeof path, "%s/%s", dir, name);
    FILE *file = fopen(path, "w");
    if (!file) {
        fprintf(stderr, "ltm_gen: cannot write %s\n", path);
        exit(1);
    }
    fprintf(file, "// generated by ltm_gen %s; %s\n", root, what);
    return file;
}

static void end_case(const char *root, const char *name)
{
    char dir[512];
    op(OP_END, 0, 0, 0);
    commands[0].b = (uint32_t)beat_count;
    commands[0].c = (uint32_t)pair_count;

    snprintf(dir, sizeof dir, "%s/%s", root, name);
    mkdir(root, 0755);
    mkdir(dir, 0755);

    FILE *file = open_output(root, dir, "script.hex", "bench script, one operation a line");
    for (int i = 0; i < command_count; i++)
        fprintf(file, "%02x%06x%08x%08x\n", commands[i].op, commands[i].a, commands[i].b, commands[i].c);
    fclose(file);

    file = open_output(root, dir, "pix.hex", "pix_in beats: tuser, tlast, tdata");
    if (beat_count == 0)
        fprintf(file, "%020x\n", 0);
    for (int i = 0; i < beat_count; i++) {
        const pixel_beat *b = &beats[i];
        uint64_t low = 0;
        uint32_t high = 0;
        /* bits 71:0 data, 72 tlast, 73 tuser */
        for (int lane = 0; lane < LTM_LANES; lane++) {
            for (int ch = 0; ch < 3; ch++) {
                int bit = 36 * lane + 12 * ch;
                uint64_t v = b->rgb[lane][ch] & 0xfff;
                if (bit >= 64) {
                    high |= (uint32_t)(v << (bit - 64));
                } else {
                    low |= v << bit;
                    if (bit + 12 > 64)
                        high |= (uint32_t)(v >> (64 - bit));
                }
            }
        }
        high |= (uint32_t)b->last << (36 * LTM_LANES - 64);
        high |= (uint32_t)b->user << (36 * LTM_LANES + 1 - 64);
        fprintf(file, "%04x%016llx\n", high, (unsigned long long)low);
    }
    fclose(file);

    file = open_output(root, dir, "ovl.hex", "ovl_in pairs: repeat count, tlast, seam tile, lens B RGB, lens A RGB");
    if (pair_count == 0)
        fprintf(file, "%024x\n", 0);
    for (int i = 0; i < pair_count; i++) {
        const overlap_pair *p = &pairs[i];
        uint64_t low = 0;
        uint32_t high = 0;
        /* bits 35:0 lens A, 71:36 lens B, 76:72 tile, 77 tlast, 95:80 repeat */
        for (int ch = 0; ch < 3; ch++)
            low |= (uint64_t)(p->a[ch] & 0xfff) << (12 * ch);
        for (int ch = 0; ch < 3; ch++) {
            int bit = 36 + 12 * ch;
            uint64_t v = p->b[ch] & 0xfff;
            if (bit >= 64) {
                high |= (uint32_t)(v << (bit - 64));
            } else {
                low |= v << bit;
                if (bit + 12 > 64)
                    high |= (uint32_t)(v >> (64 - bit));
            }
        }
        high |= (p->tile & 31) << 8;
        high |= (uint32_t)p->last << 13;
        high |= (p->repeat & 0xffff) << 16;
        fprintf(file, "%08x%016llx\n", high, (unsigned long long)low);
    }
    fclose(file);
    printf("%s: %d script entries, %d pixel beats, %d overlap entries\n", dir, command_count, beat_count, pair_count);
}

/* the cases */
static const geometry small = {8, 2, 6};
static const geometry odd = {12, 3, 5};
static const geometry tall = {8, 129, 3};
static const geometry large = {16, 23, 6};

/* Sustained frames at full rate, then the power windows. */
static void case_workload(const char *root)
{
    begin_case();
    configure(&small, tone_lift);
    raw_traffic(RAW_EVERY_CYCLE);

    span o0 = overlap_frame(768, SEAM_NORMAL, 1);
    release_pairs(o0.end, EVERY_CYCLE);
    overlap_frame_done(&o0);

    span f0 = frame(&small, SCENE, 0);
    span f1 = frame(&small, SCENE, 1);
    span f2 = frame(&small, NOISE, 2);
    measure(1, (int)frame_beats(&small));
    release_pixels(f2.end, EVERY_CYCLE);

    /* full load: pixels every cycle, a pair every two cycles, raw every cycle */
    wait_pixels(f0.first + 1);
    span o1 = overlap_frame(1400, SEAM_NORMAL, 2);
    release_pairs(o1.end, EVERY_CYCLE);
    wait_pixels(f0.first + 300);
    figure(0);
    wait_cycles(2400);
    figure(1);
    overlap_frame_done(&o1);

    wait_pixels(f1.first + 1);
    span o2 = overlap_frame(1400, SEAM_NORMAL, 3);
    release_pairs(o2.end, EVERY_CYCLE);
    overlap_frame_done(&o2);
    wait_pixels(f2.first + 1);
    wait_pixels(f2.end);
    wait_outputs();
    measure(1, 0);

    /* one in four: a pixel beat in four per lane, a pair in eight cycles,
       raw every cycle */
    span f3 = frame(&small, SCENE, 3);
    raw_traffic(RAW_EVERY_CYCLE);
    release_pixels(f3.end, ONE_IN_FOUR);
    wait_pixels(f3.first + 1);
    span o3 = overlap_frame(600, SEAM_NORMAL, 4);
    release_pairs(o3.end, OVL_ONE_IN_EIGHT);
    wait_pixels(f3.first + 100);
    figure(2);
    wait_cycles(2400);
    figure(3);
    overlap_frame_done(&o3);
    wait_pixels(f3.end);
    wait_outputs();

    /* idle: nothing offered, clocks running */
    raw_traffic(RAW_OFF);
    wait_cycles(SETTLE_CYCLES);
    figure(4);
    wait_cycles(2400);
    figure(5);
    end_case(root, "workload");
}

/* Core reset alone in mid frame, raw traffic throughout. */
static void case_core_reset(const char *root)
{
    begin_case();
    configure(&small, tone_lift);
    raw_traffic(RAW_EVERY_CYCLE);

    span o0 = overlap_frame(768, SEAM_NORMAL, 5);
    release_pairs(o0.end, EVERY_CYCLE);
    overlap_frame_done(&o0);

    span f0 = frame(&small, SCENE, 10);
    span f1 = frame(&small, NOISE, 12);
    release_pixels(f1.end, EVERY_CYCLE);
    wait_pixels(f0.first + 1);
    span o1 = overlap_frame(900, SEAM_NORMAL, 6);
    release_pairs(o1.end, EVERY_CYCLE);
    overlap_frame_done(&o1);
    wait_pixels(f1.first + 1);
    wait_pixels(f1.first + 2000);

    /* reset in mid frame 1, then a pair, a beat and a request in the first cycle after it */
    span f2 = frame(&small, SCENE, 13);
    span f3 = frame(&small, SCENE, 14);
    span o2 = overlap_frame(600, SEAM_NORMAL, 7);
    op(OP_CORE_RESET, 40, (uint32_t)f2.first, (uint32_t)f1.first);
    release_pairs(o2.end - 1, EVERY_CYCLE);
    read_register(REG_CELL_W, 0xffffffff);

    /* the rest of frame 1 is discarded, and no frame starts before configuration */
    wait_pixels(f2.first);
    release_pixels(f3.end, EVERY_CYCLE);
    hold_pixel(f2.first, 3000);
    read_register(REG_FRAME_COUNT, 0xffffffff);
    read_register(REG_STATUS, 0xffffffff);
    read_register(REG_CONTROL, 0xffffffff);
    write_register(REG_STATUS, 0xf);
    read_register(REG_STATUS, 0xffffffff);
    configure(&small, tone_lift);
    wait_pixels(f2.first + 1);
    read_register(REG_FRAME_COUNT, 0xffffffff);

    /* frame 2 runs on unity tables and gains, frame 3 on the new set */
    release_pairs(o2.end, EVERY_CYCLE);
    overlap_frame_done(&o2);
    wait_pixels(f3.first + 1);
    wait_pixels(f3.end);
    read_register(REG_FRAME_COUNT, 0xffffffff);
    end_case(root, "core_reset");
}

/* Register port reset alone, in mid transaction and in mid pixel traffic. */
static void case_reg_reset(const char *root)
{
    begin_case();
    configure(&small, tone_lift);
    raw_traffic(RAW_RANDOM);

    span o0 = overlap_frame(768, SEAM_NORMAL, 8);
    release_pairs(o0.end, EVERY_CYCLE);
    overlap_frame_done(&o0);

    span f0 = frame(&small, SCENE, 20);
    span f1 = frame(&small, SCENE, 21);
    span f2 = frame(&small, SCENE, 22);
    release_pixels(f2.end, EVERY_CYCLE);
    wait_pixels(f0.first + 1);
    span o1 = overlap_frame(900, SEAM_NORMAL, 9);
    release_pairs(o1.end, EVERY_CYCLE);
    overlap_frame_done(&o1);

    /* a write held across the reset is served as a new request */
    wait_pixels(f1.first + 1);
    wait_pixels(f1.first + 400);
    op(OP_REG_RESET, 1 | (3 << 8), REG_TONE_BASE + 4 * 10, 0x1234);
    read_register(REG_TONE_BASE + 4 * 10, 0xffffffff);
    read_register(REG_CELL_W, 0xffffffff);

    /* a read acknowledged, the reset before the request drops, a read at once after */
    wait_pixels(f1.first + 2500);
    op(OP_REG_RESET, 2 | (4 << 8), REG_SEAM, 0xffffffff);
    read_register(REG_ROW_H, 0xffffffff);

    /* a plain reset, a request in the first cycle after it */
    wait_pixels(f2.first + 1);
    wait_pixels(f2.first + 1000);
    op(OP_REG_RESET, 0 | (6 << 8), 0, 0);
    read_register(REG_ID, 0xffffffff);
    read_register(REG_RECIP_ROW_H, 0xffffffff);
    read_register(REG_FRAME_COUNT, 0xffffffff);
    wait_pixels(f2.end);

    /* the staged tone change goes in at the next frame start */
    write_register(REG_CONTROL, 1);
    span f3 = frame(&small, SCENE, 23);
    span f4 = frame(&small, SCENE, 24);
    release_pixels(f4.end, EVERY_CYCLE);
    wait_pixels(f3.first + 1);
    read_register(REG_CONTROL, 0xffffffff);
    wait_pixels(f4.end);
    end_case(root, "reg_reset");
}

/* Random and long holds on pix_out_tready. */
static void case_backpressure(const char *root)
{
    begin_case();
    configure(&small, tone_steep);
    raw_traffic(RAW_RANDOM);

    span o0 = overlap_frame(768, SEAM_NORMAL, 11);
    release_pairs(o0.end, EVERY_CYCLE);
    overlap_frame_done(&o0);

    span f0 = frame(&small, SCENE, 30);
    span f1 = frame(&small, NOISE, 31);
    span f2 = frame(&small, SCENE, 32);
    span f3 = frame(&small, NOISE, 33);
    output_ready(READY_RANDOM);
    release_pixels(f3.end, EVERY_CYCLE);
    wait_pixels(f0.first + 1);
    span o1 = overlap_frame(900, SEAM_NORMAL, 12);
    release_pairs(o1.end, EVERY_CYCLE);
    overlap_frame_done(&o1);
    wait_pixels(f1.first + 1);
    wait_pixels(f1.first + 1500);
    output_ready(READY_LONG_HOLDS);
    wait_pixels(f2.first + 1);
    span o2 = overlap_frame(900, SEAM_NORMAL, 13);
    release_pairs(o2.end, RANDOM_GAPS);
    overlap_frame_done(&o2);
    wait_pixels(f3.first + 1);
    wait_pixels(f3.first + 2000);
    output_ready(READY_RANDOM);
    wait_pixels(f3.end);
    wait_outputs();
    output_ready(READY_HIGH);
    end_case(root, "backpressure");
}

/* Missing and early starts of frame, short and long lines, a core reset in mid frame. */
static void case_stream_errors(const char *root)
{
    int beats_per_line = LTM_CELL_COLS * (int)small.cell_w / LTM_LANES;
    int lines = LTM_ROWS * (int)small.row_h;
    int short_and_long[64] = {0};
    int long_only[64] = {0};

    begin_case();
    configure(&small, tone_lift);
    raw_traffic(RAW_ONE_IN_FOUR);

    /* beats before the first start of frame are discarded */
    span stray = stray_beats(10);
    release_pixels(stray.end, EVERY_CYCLE);
    wait_pixels(stray.end);
    wait_cycles(64);
    read_register(REG_STATUS, 0xffffffff);
    write_register(REG_STATUS, 0x4);
    read_register(REG_STATUS, 0xffffffff);

    /* an overlap frame without tlast, closed at the second pixel frame end */
    span fa = frame(&small, SCENE, 40);
    release_pixels(fa.end, EVERY_CYCLE);
    wait_pixels(fa.first + 1);
    span open = overlap_frame(300, SEAM_NORMAL, 61);
    pairs[open.end - 1].last = 0;
    release_pairs(open.end, EVERY_CYCLE);
    wait_pairs(open.end);
    wait_pixels(fa.end);
    wait_cycles(64);
    read_register(REG_STATUS, 0xffffffff);

    /* three quarters of a frame, then a start of frame */
    span fb = frame_lines(&small, SCENE, 41, lines * 3 / 4, NULL);
    short_and_long[5] = beats_per_line - 1;
    short_and_long[9] = beats_per_line + 1;
    span fc = frame_lines(&small, NOISE, 42, lines, short_and_long);
    release_pixels(fc.end, EVERY_CYCLE);
    wait_pixels(fb.first + 1);
    wait_pixels(fc.first + 1);
    wait_cycles(64);
    read_register(REG_STATUS, 0xffffffff);
    write_register(REG_STATUS, 0x2);

    /* a short line made up by a long one: the frame still ends on count, the
     * cut frame before it did not end, so the overlap frame closes only here */
    wait_pixels(fc.end);
    wait_cycles(64);
    read_register(REG_STATUS, 0xffffffff);
    write_register(REG_STATUS, 0x9);
    read_register(REG_FRAME_COUNT, 0xffffffff);

    /* a long line alone: the frame ends one beat early, the last beat is discarded */
    long_only[20] = beats_per_line + 1;
    span fd = frame_lines(&small, SCENE, 43, lines, long_only);
    release_pixels(fd.end, EVERY_CYCLE);
    wait_pixels(fd.end);
    wait_cycles(64);
    read_register(REG_STATUS, 0xffffffff);
    write_register(REG_STATUS, 0xf);

    span fe = frame(&small, SCENE, 44);
    span ff = frame(&small, SCENE, 45);
    release_pixels(fe.end, EVERY_CYCLE);
    wait_pixels(fe.first + 1);
    wait_pixels(fe.first + 1500);
    op(OP_CORE_RESET, 30, (uint32_t)ff.first, (uint32_t)fe.first);
    read_register(REG_STATUS, ~0x4u);
    wait_pixels(ff.first);
    wait_cycles(64);
    read_register(REG_STATUS, 0xffffffff);
    configure(&small, tone_lift);
    release_pixels(ff.end, EVERY_CYCLE);
    wait_pixels(ff.end);
    wait_cycles(64);
    read_register(REG_STATUS, 0xffffffff);
    read_register(REG_FRAME_COUNT, 0xffffffff);
    end_case(root, "stream_errors");
}

/* Histogram bins hit back to back, a flat seam tile at the full pair rate, grid flush collisions. */
static void case_collisions(const char *root)
{
    begin_case();
    configure(&small, tone_lift);
    raw_traffic(RAW_OFF);

    /* a flat seam tile at the full pair rate, far past the point where the sums halve */
    repeated_pair(6, 4000, 3700, 23998, 0);
    span flat_end = repeated_pair(6, 4000, 3700, 0, 1);
    release_pairs(flat_end.end, EVERY_CYCLE);
    overlap_frame_done(&flat_end);

    span f0 = frame(&small, FLAT, 2048);
    span f1 = frame(&small, FLAT, 4095);
    span f2 = frame(&small, CELL_BINS, 0);
    span f3 = frame(&small, SCENE, 50);
    release_pixels(f3.end, EVERY_CYCLE);

    /* one bin back to back, then two bins and two tiles of one address taking turns */
    wait_pixels(f0.first + 1);
    span same = repeated_pair(11, 1000, 1100, 1499, 1);
    release_pairs(same.end, EVERY_CYCLE);
    overlap_frame_done(&same);
    wait_pixels(f1.first + 1);
    span turns;
    turns.first = pair_count;
    for (int i = 0; i < 600; i++) {
        int tile = (i % 4 < 2) ? 3 : 19;
        repeated_pair(tile, (i % 2) ? 1300 : 1500, 1400 + (i % 3) * 10, 0, i == 599);
    }
    turns.end = pair_count;
    release_pairs(turns.end, EVERY_CYCLE);
    overlap_frame_done(&turns);
    wait_pixels(f2.first + 1);
    wait_pixels(f3.first + 1);
    wait_pixels(f3.end);
    end_case(root, "collisions");
}

/* Least blanking: each start of frame offered right after the last beat before it. */
static void case_short_blanking(const char *root)
{
    begin_case();
    configure(&small, tone_steep);
    raw_traffic(RAW_EVERY_CYCLE);

    span o0 = overlap_frame(768, SEAM_NORMAL, 14);
    release_pairs(o0.end, EVERY_CYCLE);
    overlap_frame_done(&o0);

    span f[4];
    for (int i = 0; i < 4; i++)
        f[i] = frame(&small, i % 2 ? NOISE : SCENE, 60 + i);
    release_pixels(f[3].end, EVERY_CYCLE);

    /* each overlap frame ends just before its pixel frame, so the solver is busy at the gate */
    for (int i = 0; i < 3; i++) {
        wait_pixels(f[i].first + 1);
        span o = overlap_frame(1900, SEAM_NORMAL, 15 + i);
        release_pairs(o.end, EVERY_CYCLE);
        overlap_frame_done(&o);
    }
    wait_pixels(f[3].first + 1);
    wait_pixels(f[3].end);
    read_register(REG_FRAME_COUNT, 0xffffffff);
    end_case(root, "short_blanking");
}

/* Configuration across a frame start, in the blanking, and after a core reset. */
static void case_config(const char *root)
{
    geometry wide = {12, 3, 5};
    geometry back = {8, 2, 0};

    begin_case();
    configure(&small, tone_lift);
    raw_traffic(RAW_RANDOM);

    /* read-only, unmapped and unaligned addresses ignore writes */
    write_register(REG_ID, 0);
    write_register(REG_FRAME_COUNT, 77);
    write_register(REG_REVISION, 0x55);
    write_register(0x0200, 0x66);
    write_register(REG_TONE_BASE + 6, 0x1234);
    write_register(REG_CONTROL, 0);
    read_register(REG_ID, 0xffffffff);
    read_register(REG_FRAME_COUNT, 0xffffffff);
    read_register(REG_REVISION, 0xffffffff);
    read_register(0x0200, 0xffffffff);
    read_register(REG_TONE_BASE + 6, 0xffffffff);
    read_register(REG_TONE_BASE + 4, 0xffffffff);
    read_register(REG_CONTROL, 0xffffffff);

    span o0 = overlap_frame(768, SEAM_NORMAL, 21);
    release_pairs(o0.end, EVERY_CYCLE);
    overlap_frame_done(&o0);

    span f0 = frame(&small, SCENE, 70);
    release_pixels(f0.end, EVERY_CYCLE);
    wait_pixels(f0.first + 1);
    span o1 = overlap_frame(900, SEAM_NORMAL, 22);
    release_pairs(o1.end, EVERY_CYCLE);
    overlap_frame_done(&o1);
    wait_pixels(f0.end);

    /* two writes before the frame start, three after it, then the update bit */
    write_register(REG_CELL_W, wide.cell_w);
    write_register(REG_RECIP_CELL_W, reciprocal(wide.cell_w));
    span f1 = frame(&small, SCENE, 71);
    release_pixels(f1.end, EVERY_CYCLE);
    wait_pixels(f1.first + 1);
    read_register(REG_CELL_W, 0xffffffff);
    read_register(REG_CONTROL, 0xffffffff);
    write_register(REG_RECIP_TILE_W, reciprocal(2 * wide.cell_w));
    write_register(REG_ROW_H, wide.row_h);
    write_register(REG_RECIP_ROW_H, reciprocal(wide.row_h));
    write_register(REG_SEAM, wide.seam);
    write_register(REG_CONTROL, 1);
    read_register(REG_CONTROL, 0xffffffff);
    span f2 = frame(&wide, STRIPES, 72);
    release_pixels(f2.end, EVERY_CYCLE);
    wait_pixels(f2.first + 1);
    read_register(REG_CONTROL, 0xffffffff);
    read_register(REG_FRAME_COUNT, 0xffffffff);
    wait_pixels(f2.end);
    wait_outputs();

    /* written in the blanking before the start of frame: applies to that frame */
    write_geometry(&back);
    write_register(REG_TONE_BASE + 4 * 33, 0x0A00);
    write_register(REG_CONTROL, 1);
    read_register(REG_TONE_BASE + 4 * 33, 0xffffffff);
    read_register(REG_SEAM, 0xffffffff);
    read_register(REG_RECIP_TILE_W, 0xffffffff);
    read_register(REG_RECIP_CELL_W, 0xffffffff);
    span f3 = frame(&back, SCENE, 73);
    span f4 = frame(&back, SCENE, 74);
    release_pixels(f4.end, EVERY_CYCLE);
    wait_pixels(f3.first + 1);
    wait_pixels(f4.first + 1);
    wait_pixels(f4.end);
    wait_outputs();

    /* after a core reset no frame starts before configuration and the update
     * bit; a read of ID is left open across the reset */
    op(OP_CORE_RESET, 0x800000 | 60, 0, NO_FRAME);
    span f5 = frame(&small, SCENE, 75);
    release_pixels(f5.end, EVERY_CYCLE);
    hold_pixel(f5.first, 1500);
    read_register(REG_FRAME_COUNT, 0xffffffff);
    write_geometry(&small);
    hold_pixel(f5.first, 1500);
    read_register(REG_CONTROL, 0xffffffff);
    read_register(REG_CELL_W, 0xffffffff);
    write_register(REG_CONTROL, 1);
    wait_pixels(f5.first + 1);
    read_register(REG_FRAME_COUNT, 0xffffffff);
    wait_pixels(f5.end);
    end_case(root, "config");
}

/* Output held while the overlap stream finishes two more frames. */
static void case_output_hold(const char *root)
{
    begin_case();
    configure(&small, tone_lift);
    raw_traffic(RAW_EVERY_CYCLE);

    span o0 = overlap_frame(768, SEAM_NORMAL, 31);
    release_pairs(o0.end, EVERY_CYCLE);
    overlap_frame_done(&o0);

    span f0 = frame(&small, SCENE, 80);
    span f1 = frame(&small, NOISE, 81);
    release_pixels(f1.end, EVERY_CYCLE);
    wait_pixels(f0.first + 1);
    wait_pixels(f1.first + 1);
    wait_pixels(f1.first + 1000);

    /* the input stalls within the output FIFO's depth */
    output_ready(READY_LOW);
    wait_cycles(200);
    span o1 = overlap_frame(400, SEAM_NORMAL, 32);
    release_pairs(o1.end, EVERY_CYCLE);
    overlap_frame_done(&o1);
    span o2 = overlap_frame(400, SEAM_NORMAL, 33);
    release_pairs(o2.end, EVERY_CYCLE);
    wait_pairs(o2.end);

    /* set 1 waits for its swap, so the port stays closed after frame 2's tlast */
    span o3 = overlap_frame(300, SEAM_NORMAL, 34);
    release_pairs(o3.end, EVERY_CYCLE);
    hold_pair(o3.first, 3000);
    span f2 = frame(&small, SCENE, 82);
    span f3 = frame(&small, SCENE, 83);
    span f4 = frame(&small, NOISE, 84);
    release_pixels(f4.end, EVERY_CYCLE);
    output_ready(READY_HIGH);

    wait_pixels(f2.first + 1);
    overlap_frame_done(&o3);
    wait_pixels(f3.first + 1);
    wait_pixels(f4.first + 1);
    wait_pixels(f4.end);
    read_register(REG_FRAME_COUNT, 0xffffffff);
    end_case(root, "output_hold");
}

/* Back-to-back lines off the tile and cell centres, the first line after each table change, tall rows. */
static void case_geometry(const char *root)
{
    begin_case();
    configure(&odd, tone_steep);
    raw_traffic(RAW_OFF);

    span f0 = frame(&odd, STRIPES, 90);
    span f1 = frame(&odd, SCENE, 91);
    span f2 = frame(&odd, STRIPES, 92);
    release_pixels(f2.end, EVERY_CYCLE);
    wait_pixels(f0.first + 1);
    span o0 = overlap_frame(1500, SEAM_NORMAL, 41);
    release_pairs(o0.end, EVERY_CYCLE);
    overlap_frame_done(&o0);
    wait_pixels(f1.first + 1);
    span o1 = overlap_frame(1500, SEAM_NORMAL, 42);
    release_pairs(o1.end, EVERY_CYCLE);
    overlap_frame_done(&o1);
    wait_pixels(f2.first + 1);
    wait_pixels(f2.end);

    /* Rows of 129 lines, the first height whose last line in a row needs bit 7.
     * A whole frame would take 264,192 beats, so the run stops after 24 lines,
     * past the 16 lines in which a row count off by 128 would end the frame. */
    write_geometry(&tall);
    write_register(REG_CONTROL, 1);
    span f3 = frame_lines(&tall, SCENE, 93, 24, NULL);
    release_pixels(f3.end, EVERY_CYCLE);
    wait_pixels(f3.first + 1);
    wait_pixels(f3.end);
    wait_cycles(64);
    read_register(REG_STATUS, 0xffffffff);
    read_register(REG_FRAME_COUNT, 0xffffffff);
    end_case(root, "geometry");
}

/* A one-bin seam tile, an empty seam tile, and overlap frames of a single pair. */
static void case_seam_edges(const char *root)
{
    begin_case();
    configure_fit(&small, tone_lift, 0x0040, 0x0030);
    read_register(REG_RIDGE, 0xffffffff);
    read_register(REG_WEIGHT_CAP, 0xffffffff);
    raw_traffic(RAW_OFF);

    span o0 = overlap_frame(1200, SEAM_EDGES, 51);
    release_pairs(o0.end, EVERY_CYCLE);
    overlap_frame_done(&o0);

    span f0 = frame(&small, SCENE, 100);
    span f1 = frame(&small, SCENE, 101);
    span f2 = frame(&small, NIGHT, 102);
    release_pixels(f2.end, EVERY_CYCLE);
    wait_pixels(f0.first + 1);
    span o1 = repeated_pair(4, 200, 260, 0, 1);
    release_pairs(o1.end, EVERY_CYCLE);
    overlap_frame_done(&o1);
    wait_pixels(f1.first + 1);
    span o2 = repeated_pair(27, 2000, 1800, 20, 1);
    release_pairs(o2.end, EVERY_CYCLE);
    overlap_frame_done(&o2);
    wait_pixels(f2.first + 1);
    wait_pixels(f2.end);
    end_case(root, "seam_edges");
}

/* Dark cells with empty bins, then a bright frame through their gains, then large bright cells. */
static void case_dark_cells(const char *root)
{
    begin_case();
    configure(&small, tone_steep);
    raw_traffic(RAW_OFF);

    span f0 = frame(&small, DARK_LEFT, 110);
    span f1 = frame(&small, BRIGHT, 111);
    span f2 = frame(&small, SCENE, 112);
    release_pixels(f2.end, EVERY_CYCLE);
    wait_pixels(f0.first + 1);
    wait_pixels(f1.first + 1);
    wait_pixels(f2.first + 1);
    wait_pixels(f2.end);

    /* Cells of 368 pixels at the top of bins 5 to 7, so that the gathered sums
     * of the inner cells pass 2^24 before their last term, and then a frame of
     * small cells through their gains. */
    write_geometry(&large);
    write_tone(tone_lift);
    write_register(REG_CONTROL, 1);
    span f3 = frame(&large, BIN_TOPS, 113);
    span f4 = frame(&small, CELL_RAMP, 114);
    release_pixels(f3.end, EVERY_CYCLE);
    wait_pixels(f3.first + 1);
    write_geometry(&small);
    write_register(REG_CONTROL, 1);
    release_pixels(f4.end, EVERY_CYCLE);
    wait_pixels(f4.first + 1);
    wait_pixels(f4.end);
    end_case(root, "dark_cells");
}

/* REVISION written, beside its neighbours, and read at once after each reset in mid frame. */
static void case_revision(const char *root)
{
    begin_case();
    configure(&small, tone_lift);
    raw_traffic(RAW_RANDOM);

    /* writes of all ones, all zeros and the complement change nothing */
    read_register(REG_REVISION, 0xffffffff);
    write_register(REG_REVISION, 0xffffffff);
    read_register(REG_REVISION, 0xffffffff);
    write_register(REG_REVISION, 0);
    read_register(REG_REVISION, 0xffffffff);
    /* The stimulus is kept as released in 1.1, so this is the complement
     * of 0x1100. With the two writes above, every bit is still written both
     * ways. */
    write_register(REG_REVISION, ~0x00001100u);
    read_register(REG_REVISION, 0xffffffff);

    /* the neighbours and every address one bit away keep their own values */
    write_register(REG_WEIGHT_CAP, 0xA5C3);
    write_register(REG_REVISION + 4, 0xffffffff);
    read_register(REG_WEIGHT_CAP, 0xffffffff);
    read_register(REG_REVISION, 0xffffffff);
    read_register(REG_REVISION + 4, 0xffffffff);
    for (int bit = 0; bit < 16; bit++)
        read_register(REG_REVISION ^ (1u << bit), 0xffffffff);

    /* a read in mid frame, then a core reset in the next frame with a read
     * of REVISION open across it, its word address in bits 22:16 */
    span f0 = frame(&small, SCENE, 120);
    span f1 = frame(&small, NOISE, 121);
    span f2 = frame(&small, SCENE, 122);
    release_pixels(f1.end, EVERY_CYCLE);
    wait_pixels(f0.first + 1);
    wait_pixels(f0.first + 1000);
    read_register(REG_REVISION, 0xffffffff);
    wait_pixels(f1.first + 1);
    wait_pixels(f1.first + 1500);
    op(OP_CORE_RESET, 0x800000 | (REG_REVISION / 4) << 16 | 40, (uint32_t)f2.first, (uint32_t)f1.first);
    read_register(REG_REVISION, 0xffffffff);
    read_register(REG_WEIGHT_CAP, 0xffffffff);
    read_register(REG_REVISION + 4, 0xffffffff);
    wait_pixels(f2.first);
    configure(&small, tone_lift);
    release_pixels(f2.end, EVERY_CYCLE);

    /* register port reset in a write of REVISION, after a read of it, and alone */
    wait_pixels(f2.first + 1);
    wait_pixels(f2.first + 500);
    op(OP_REG_RESET, 1 | (3 << 8), REG_REVISION, 0xffffffff);
    read_register(REG_REVISION, 0xffffffff);
    op(OP_REG_RESET, 2 | (4 << 8), REG_REVISION, 0xffffffff);
    read_register(REG_REVISION, 0xffffffff);
    op(OP_REG_RESET, 0 | (6 << 8), 0, 0);
    read_register(REG_REVISION, 0xffffffff);
    read_register(REG_REVISION + 4, 0xffffffff);
    wait_pixels(f2.end);
    end_case(root, "revision");
}

int main(int argc, char **argv)
{
    const char *root = argc > 1 ? argv[1] : "tests/cases";
    make_tones();
    case_workload(root);
    case_core_reset(root);
    case_reg_reset(root);
    case_backpressure(root);
    case_stream_errors(root);
    case_collisions(root);
    case_short_blanking(root);
    case_config(root);
    case_output_hold(root);
    case_geometry(root);
    case_seam_edges(root);
    case_dark_cells(root);
    case_revision(root);
    return 0;
}

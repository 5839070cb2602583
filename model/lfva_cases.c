/* ======================================================================
 * lfva_cases.c  Test case generator and model self-test
 * ====================================================================== */

#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "lfva_model.h"

/* ----------------------------------------------------------------------
 * Schedule rules
 * ---------------------------------------------------------------------- */

#define FILL_WAIT         2000
#define LINE_BLANK        400
#define DRAIN_WAIT        64
#define CHECK_DELAY       32
#define CASE_CYCLES       100000L
#define FRAME_CASE_CYCLES 400000L

enum op { OP_SETTINGS, OP_TILES, OP_WAIT, OP_FRAME, OP_LINE, OP_PIXEL, OP_PIXELS };

struct directive {
    enum op              op;
    long                 count;
    struct lfva_settings settings;
};

struct script {
    struct directive *list;
    long              length;
    long              capacity;
};

struct output {
    long     cycle;
    uint32_t rgb;
    long     directive;
    long     x;
    long     y;
};

struct stats {
    uint64_t fractions;
    long     weight_over;
    long     weight_under;
    long     last_over;
    long     last_under;
    long     clamp_low;
    long     clamp_high;
    long     held;
    long     lens_errors;
};

struct run {
    struct output *pixels;
    long           count;
    long           capacity;
    long           cycles;
    unsigned       status;
    long           lagging;
    long           zero_reads;
    struct stats   stats;
};

struct case_def {
    const char *name;
    const char *title;
    uint32_t    seed;
    unsigned    status;
    long        max_cycles;
    void        (*build)(struct script *, int);
    const char *(*check)(const struct run *, int, uint32_t);
    const char *notes;
};

static void *grow(void *list, long *capacity, long needed, size_t size)
{
    void *bigger;

    if (needed <= *capacity)
        return list;
    *capacity = *capacity ? *capacity * 2 : 1024;
    if (*capacity < needed)
        *capacity = needed;
    bigger = realloc(list, (size_t)*capacity * size);
    if (!bigger) {
        fprintf(stderr, "lfva_cases: out of memory\n");
        exit(2);
    }
    return bigger;
}

/* ----------------------------------------------------------------------
 * Script building
 * ---------------------------------------------------------------------- */

static void emit(struct script *script, enum op op, long count)
{
    struct directive *last;

    if (op == OP_WAIT && count <= 0)
        return;
    if (op == OP_PIXELS && count == 1)
        op = OP_PIXEL;
    if (op == OP_WAIT && script->length > 0) {
        last = &script->list[script->length - 1];
        if (last->op == OP_WAIT) {
            last->count += count;
            return;
        }
    }
    script->list = grow(script->list, &script->capacity, script->length + 1,
                        sizeof *script->list);
    memset(&script->list[script->length], 0, sizeof *script->list);
    script->list[script->length].op = op;
    script->list[script->length].count = count;
    script->length++;
}

static void emit_settings(struct script *script, const struct lfva_settings *settings)
{
    emit(script, OP_SETTINGS, 0);
    script->list[script->length - 1].settings = *settings;
}

static void panel_line(struct script *script, long pixels, long blank)
{
    emit(script, OP_LINE, 1);
    if (pixels > 0)
        emit(script, OP_PIXELS, pixels);
    emit(script, OP_WAIT, blank);
}

static void frame_with_fill(struct script *script)
{
    emit(script, OP_FRAME, 1);
    emit(script, OP_WAIT, FILL_WAIT);
}

/* ----------------------------------------------------------------------
 * Kernels
 * ---------------------------------------------------------------------- */

static const int catmull_rom[3][4] = {
    {   0, -64,  128,  -64 },
    { 128,   0, -320,  192 },
    {   0,  64,  256, -192 },
};

/* Quadratic Lagrange kernel on the taps -1, 0 and 1 */
static const int lagrange[2][4] = {
    {   0, -64,   64,    0 },
    { 128,   0, -128,    0 },
};

/* Interpolating kernel for each TAPS, the last tap taking the rest */
static void set_kernel(int taps, struct lfva_settings *settings)
{
    int k;

    memset(settings->coef, 0, sizeof settings->coef);
    if (taps == 3)
        memcpy(settings->coef, lagrange, sizeof lagrange);
    else
        for (k = 0; k < 3; k++)
            memcpy(settings->coef[k + taps - 4], catmull_rom[k], sizeof catmull_rom[k]);
}

static struct lfva_settings lens_settings(int taps, uint32_t kx, uint32_t ky, uint32_t u0)
{
    struct lfva_settings settings;

    memset(&settings, 0, sizeof settings);
    set_kernel(taps, &settings);
    settings.kx = kx;
    settings.ky = ky;
    settings.u0 = u0;
    return settings;
}

/* Coefficients that drive every weight past both SAT12 limits */
static const int saturating[4][4] = {
    { -500,  511,  511,  200 },
    { -512,  -64,  511,  511 },
    {  128,    0, -320,  192 },
    {    0,   64,  256, -192 },
};

static struct lfva_settings saturating_settings(int taps)
{
    struct lfva_settings settings;
    int k;

    memset(&settings, 0, sizeof settings);
    memcpy(settings.coef[0], saturating[0], sizeof saturating[0]);
    memcpy(settings.coef[1], saturating[1], sizeof saturating[1]);
    for (k = 2; k < taps - 1; k++)
        memcpy(settings.coef[k], saturating[k + 5 - taps], sizeof saturating[k]);
    settings.kx = 0x0ABCDF;
    settings.ky = 0x0713B5;
    settings.u0 = 0x00A5A5;
    return settings;
}

/* ----------------------------------------------------------------------
 * Cases
 * ---------------------------------------------------------------------- */

static void build_basic(struct script *script, int taps)
{
    struct lfva_settings settings = lens_settings(taps, 0x37A6F5, 0x1C4B3D, 0x0812A7);
    int y;

    emit(script, OP_TILES, 2);
    emit_settings(script, &settings);
    frame_with_fill(script);
    for (y = 0; y < 8; y++)
        panel_line(script, LFVA_WIDTH, y < 7 ? LINE_BLANK : DRAIN_WAIT);
}

static void build_defaults(struct script *script, int taps)
{
    int y;

    (void)taps;
    emit(script, OP_TILES, 1);
    frame_with_fill(script);
    for (y = 0; y < 4; y++)
        panel_line(script, LFVA_WIDTH, y < 3 ? LINE_BLANK : DRAIN_WAIT);
}

static void build_lines(struct script *script, int taps)
{
    struct lfva_settings straight = lens_settings(taps, 0x000100, 0, 0);
    struct lfva_settings slanted = lens_settings(taps, 0x2D1B47, 0x0E8C35, 0x13579B);
    int y;

    emit(script, OP_TILES, 1);
    emit_settings(script, &straight);
    frame_with_fill(script);
    for (y = 0; y < 3; y++)
        panel_line(script, LFVA_WIDTH, LINE_BLANK);

    emit_settings(script, &slanted);
    emit(script, OP_FRAME, 1);
    emit(script, OP_WAIT, 16);
    for (y = 0; y < 3; y++)
        panel_line(script, LFVA_WIDTH, y < 2 ? LINE_BLANK : DRAIN_WAIT);
}

static void build_frame(struct script *script, int taps)
{
    struct lfva_settings settings = lens_settings(taps, 0x3A2E19, 0x05F3C1, 0x1F0A4D);
    int y;
    long pixels, blank;

    emit(script, OP_TILES, LFVA_VIEW_LINES);
    emit_settings(script, &settings);
    frame_with_fill(script);
    for (y = 0; y < LFVA_HEIGHT; y++) {
        pixels = (y <= 1 || y == LFVA_HEIGHT - 1) ? LFVA_WIDTH : 4;
        if (y == LFVA_HEIGHT - 1)
            blank = DRAIN_WAIT;
        else if (y % 4 == 3)
            blank = LINE_BLANK + 200;
        else
            blank = LINE_BLANK;
        panel_line(script, pixels, blank);
    }
}

static void build_saturation(struct script *script, int taps)
{
    struct lfva_settings settings = saturating_settings(taps);

    emit(script, OP_TILES, 1);
    emit_settings(script, &settings);
    frame_with_fill(script);
    panel_line(script, LFVA_WIDTH, LINE_BLANK);
    panel_line(script, LFVA_WIDTH, DRAIN_WAIT);
}

static uint32_t gap_random = 0x2545F491u;

static int next_gap(void)
{
    gap_random ^= gap_random << 13;
    gap_random ^= gap_random >> 17;
    gap_random ^= gap_random << 5;
    return (int)(gap_random % 6);
}

static int gap_kinds_missing;

static void build_gaps(struct script *script, int taps)
{
    struct lfva_settings settings = lens_settings(taps, 0x1E3A55, 0x2B1C07, 0x0F0F31);
    long boundary[6] = { 0 }, inside[6] = { 0 };
    long x, run = 1;
    int y, gap;

    gap_random = 0x2545F491u;
    emit(script, OP_TILES, 2);
    emit_settings(script, &settings);
    frame_with_fill(script);
    for (y = 0; y < 3; y++)
        panel_line(script, LFVA_WIDTH, LINE_BLANK);

    /* Panel line 3 frees each word for the writer as it is read */
    emit(script, OP_LINE, 1);
    for (x = 1; x < LFVA_WIDTH; x++) {
        gap = next_gap();
        if (x % 4 == 0)
            boundary[gap]++;
        else
            inside[gap]++;
        if (gap == 0) {
            run++;
            continue;
        }
        emit(script, OP_PIXELS, run);
        emit(script, OP_WAIT, gap);
        run = 1;
    }
    emit(script, OP_PIXELS, run);
    emit(script, OP_WAIT, LINE_BLANK);

    panel_line(script, LFVA_WIDTH, DRAIN_WAIT);

    gap_kinds_missing = 0;
    for (gap = 0; gap < 6; gap++)
        gap_kinds_missing += (boundary[gap] == 0) + (inside[gap] == 0);
}

static void build_strobes(struct script *script, int taps)
{
    struct lfva_settings first = lens_settings(taps, 0x123457, 0x0A0B0D, 0x00FEED);
    struct lfva_settings second = lens_settings(taps, 0x3C0F1B, 0x21D2E3, 0x0B1E55);

    emit(script, OP_TILES, 1);
    emit_settings(script, &first);

    /* Strobes before the first frame */
    emit(script, OP_LINE, 1);
    emit(script, OP_WAIT, 3);
    emit(script, OP_PIXEL, 1);
    emit(script, OP_WAIT, 3);

    /* Pixel before the first line, line 3 cycles after the frame */
    emit(script, OP_FRAME, 1);
    emit(script, OP_PIXEL, 1);
    emit(script, OP_WAIT, 1);
    emit(script, OP_LINE, 1);
    emit(script, OP_PIXELS, 3);
    emit(script, OP_WAIT, FILL_WAIT);

    /* Short lines */
    panel_line(script, 100, LINE_BLANK);
    panel_line(script, LFVA_WIDTH, LINE_BLANK);
    emit_settings(script, &second);
    panel_line(script, LFVA_WIDTH, 2);

    /* Frame 3 cycles after a pixel keeps the old settings */
    emit(script, OP_FRAME, 1);
    emit(script, OP_WAIT, 3);
    panel_line(script, LFVA_WIDTH, 3);

    /* Frame 4 cycles after a pixel takes the new ones */
    emit(script, OP_FRAME, 1);
    emit(script, OP_WAIT, 3);
    panel_line(script, LFVA_WIDTH, LINE_BLANK);
    panel_line(script, LFVA_WIDTH, DRAIN_WAIT);
}

static void build_strobes_long(struct script *script, int taps)
{
    struct lfva_settings settings = lens_settings(taps, 0x2A5E07, 0x0C3B91, 0x05D0E1);
    int y;

    emit(script, OP_TILES, 1);
    emit_settings(script, &settings);
    frame_with_fill(script);

    /* Long line, then empty lines up to the end of the frame */
    panel_line(script, LFVA_WIDTH + 10, LINE_BLANK);
    for (y = 1; y < LFVA_HEIGHT; y++)
        panel_line(script, 0, 1);

    /* Long frame */
    panel_line(script, 8, LINE_BLANK);
    panel_line(script, 4, LINE_BLANK);

    /* Next frame reads view line 0 again */
    emit(script, OP_FRAME, 1);
    emit(script, OP_WAIT, 3);
    panel_line(script, LFVA_WIDTH, DRAIN_WAIT);
}

static void build_underrun_empty(struct script *script, int taps)
{
    struct lfva_settings settings = lens_settings(taps, 0x37A6F5, 0x1C4B3D, 0x0812A7);

    emit_settings(script, &settings);
    frame_with_fill(script);
    panel_line(script, LFVA_WIDTH, LINE_BLANK);
    panel_line(script, LFVA_WIDTH, DRAIN_WAIT);
}

static void build_underrun(struct script *script, int taps)
{
    struct lfva_settings settings = lens_settings(taps, 0x37A6F5, 0x1C4B3D, 0x0812A7);
    int y;

    emit(script, OP_TILES, 1);
    emit_settings(script, &settings);
    frame_with_fill(script);
    for (y = 0; y < 8; y++)
        panel_line(script, LFVA_WIDTH, y < 7 ? LINE_BLANK : DRAIN_WAIT);
}

static void build_workload(struct script *script, int taps)
{
    struct lfva_settings settings = lens_settings(taps, 0x2F5C29, 0x11EB85, 0x0A3D71);
    int y;

    emit(script, OP_TILES, 4);
    emit_settings(script, &settings);
    frame_with_fill(script);
    for (y = 0; y < 16; y++)
        panel_line(script, LFVA_WIDTH, y < 15 ? LINE_BLANK : DRAIN_WAIT);
}

/* ----------------------------------------------------------------------
 * Running a script on the model
 * ---------------------------------------------------------------------- */

static void record_pixel(const struct lfva_model *model, struct run *run,
                         long directive, uint32_t rgb)
{
    struct output *pixel;
    const struct lfva_trace *trace;
    long x = model->x - 1, y = model->y;
    int lane, k, taps = model->taps;

    run->pixels = grow(run->pixels, &run->capacity, run->count + 1, sizeof *run->pixels);
    pixel = &run->pixels[run->count++];
    pixel->cycle = model->cycle - 1;
    pixel->rgb = rgb;
    pixel->directive = directive;
    pixel->x = x;
    pixel->y = y;

    for (lane = 0; lane < LFVA_LANES; lane++) {
        trace = &model->trace[lane];
        if (trace->lens != lfva_lens(&model->active, x, y, lane))
            run->stats.lens_errors++;
        run->stats.fractions |= (uint64_t)1 << trace->fraction;
        for (k = 0; k < taps - 1; k++) {
            run->stats.weight_over += trace->raw[k] > 2047;
            run->stats.weight_under += trace->raw[k] < -2048;
        }
        run->stats.last_over += trace->raw[taps - 1] > 2047;
        run->stats.last_under += trace->raw[taps - 1] < -2048;
        run->stats.clamp_low += trace->rounded < 0;
        run->stats.clamp_high += trace->rounded > 255;
    }

    /* Captured word already replaced in memory within its group */
    if (x % 4 != 0 && x < LFVA_WIDTH && y < LFVA_HEIGHT
        && memcmp(model->capture, model->memory[x / 4], sizeof model->capture) != 0)
        run->stats.held++;
}

static void run_script(const struct script *script, int taps, uint32_t seed,
                       int write_delay, struct run *run)
{
    static struct lfva_model model;
    const struct directive *directive;
    unsigned strobes;
    uint32_t rgb;
    long index, step, steps;

    memset(run, 0, sizeof *run);
    lfva_model_init(&model, taps, seed, write_delay);

    for (index = 0; index < script->length; index++) {
        directive = &script->list[index];
        switch (directive->op) {
        case OP_SETTINGS:
            lfva_model_commit(&model, &directive->settings);
            continue;
        case OP_TILES:
            if (lfva_model_queue_tiles(&model, directive->count) != 0) {
                fprintf(stderr, "lfva_cases: tile queue full\n");
                exit(2);
            }
            continue;
        case OP_WAIT:   strobes = 0;           steps = directive->count; break;
        case OP_FRAME:  strobes = LFVA_FRAME;  steps = 1;                break;
        case OP_LINE:   strobes = LFVA_LINE;   steps = 1;                break;
        case OP_PIXEL:  strobes = LFVA_PIXEL;  steps = 1;                break;
        default:        strobes = LFVA_PIXEL;  steps = directive->count; break;
        }
        for (step = 0; step < steps; step++)
            if (lfva_model_step(&model, strobes, &rgb))
                record_pixel(&model, run, index, rgb);
    }

    run->cycles = model.cycle;
    run->status = model.status;
    run->lagging = model.lagging_beats;
    run->zero_reads = model.zero_reads;
}

static int same_outputs(const struct run *a, const struct run *b)
{
    long i;

    if (a->count != b->count || a->status != b->status)
        return 0;
    for (i = 0; i < a->count; i++)
        if (a->pixels[i].cycle != b->pixels[i].cycle || a->pixels[i].rgb != b->pixels[i].rgb)
            return 0;
    return 1;
}

/* ----------------------------------------------------------------------
 * Case checks
 * ---------------------------------------------------------------------- */

static uint32_t view0_rgb(uint32_t seed, long x, long y)
{
    return (uint32_t)lfva_image(seed, 0, 0, (int)(y / 4), (int)(x / 4)) << 16
         | (uint32_t)lfva_image(seed, 0, 1, (int)(y / 4), (int)(x / 4)) << 8
         | (uint32_t)lfva_image(seed, 0, 2, (int)(y / 4), (int)(x / 4));
}

static const char *check_clean(const struct run *run, int taps, uint32_t seed)
{
    (void)taps;
    (void)seed;
    return run->zero_reads ? "unexpected zero reads" : NULL;
}

static const char *check_defaults(const struct run *run, int taps, uint32_t seed)
{
    long i;

    (void)taps;
    for (i = 0; i < run->count; i++)
        if (run->pixels[i].rgb != view0_rgb(seed, run->pixels[i].x, run->pixels[i].y))
            return "output differs from view 0";
    return check_clean(run, taps, seed);
}

static const char *check_lines(const struct run *run, int taps, uint32_t seed)
{
    const long line = LFVA_WIDTH;
    long i, differ = 0;

    if (run->count != 6 * line)
        return "wrong pixel count";
    for (i = 0; i < line; i++) {
        if (run->pixels[i + line].rgb != run->pixels[i].rgb
            || run->pixels[i + 2 * line].rgb != run->pixels[i].rgb)
            return "lines of the first frame differ with KY = 0";
        differ += run->pixels[i + 4 * line].rgb != run->pixels[i + 3 * line].rgb;
    }
    if (differ == 0)
        return "lines of the second frame are equal";
    return check_clean(run, taps, seed);
}

static const char *check_saturation(const struct run *run, int taps, uint32_t seed)
{
    const struct stats *stats = &run->stats;

    if (stats->fractions != ~(uint64_t)0)
        return "F does not sweep all 64 values";
    if (!stats->weight_over || !stats->weight_under)
        return "W(0..TAPS-2) does not pass both limits";
    if (!stats->last_over || !stats->last_under)
        return "last weight does not pass both limits";
    if (!stats->clamp_low || !stats->clamp_high)
        return "blend does not clamp at both ends";
    return check_clean(run, taps, seed);
}

static const char *check_gaps(const struct run *run, int taps, uint32_t seed)
{
    if (gap_kinds_missing)
        return "some gap length is missing at or inside a group";
    if (!run->stats.held)
        return "no word replaced while its group was in progress";
    return check_clean(run, taps, seed);
}

static const char *check_long(const struct run *run, int taps, uint32_t seed)
{
    long i, outside = 0;

    (void)taps;
    (void)seed;
    for (i = 0; i < run->count; i++) {
        if (run->pixels[i].x < LFVA_WIDTH && run->pixels[i].y < LFVA_HEIGHT)
            continue;
        outside++;
        if (run->pixels[i].rgb != 0)
            return "pixel outside the panel is not zero";
    }
    return outside ? NULL : "no pixel outside the panel";
}

static const char *check_empty(const struct run *run, int taps, uint32_t seed)
{
    long i;

    (void)taps;
    (void)seed;
    for (i = 0; i < run->count; i++)
        if (run->pixels[i].rgb != 0)
            return "nonzero pixel without tiles";
    return NULL;
}

static const char *check_underrun(const struct run *run, int taps, uint32_t seed)
{
    long i, lit = 0;

    (void)taps;
    (void)seed;
    for (i = 0; i < run->count; i++) {
        if (run->pixels[i].y >= 4 && run->pixels[i].rgb != 0)
            return "nonzero pixel on view line 1";
        lit += run->pixels[i].y < 4 && run->pixels[i].rgb != 0;
    }
    return lit ? NULL : "view line 0 gives no data";
}

/* ----------------------------------------------------------------------
 * Case table
 * ---------------------------------------------------------------------- */

static const struct case_def cases[] = {
    { "basic", "Interpolating kernel on eight full panel lines",
      0x3C6EF372u, 0x0, CASE_CYCLES, build_basic, check_clean,
      "Interpolating kernel (Catmull-Rom for TAPS 4 and 5, quadratic Lagrange\n"
      "for TAPS 3) with slanted lens settings. Two view lines of tiles feed\n"
      "panel lines 0 to 7, each of 1920 pixels." },
    { "defaults", "Reset settings show view 0",
      0xA54FF53Au, 0x0, CASE_CYCLES, build_defaults, check_defaults,
      "No settings are written, so the reset defaults show view 0 alone and\n"
      "each component equals the view 0 sample of its word. Panel lines 0\n"
      "to 3, each of 1920 pixels." },
    { "lines", "Line base and accumulator over two frames",
      0x510E527Fu, 0x2, CASE_CYCLES, build_lines, check_lines,
      "Frame 1 has KX = 0x000100, KY = 0 and U0 = 0, so panel lines 0, 1 and\n"
      "2 must be equal. New settings with KX and KY nonzero are committed\n"
      "during the blanking and copied at frame 2, which repeats lines 0 to 2.\n"
      "Frame 2 follows a frame of 3 lines, which sets STROBE." },
    { "frame", "Whole frame with short lines and 180 view lines",
      0x9B05688Cu, 0x2, FRAME_CASE_CYCLES, build_frame, check_clean,
      "All 180 view lines of tiles. Panel lines 0, 1 and 719 hold 1920 pixels\n"
      "and lines 2 to 718 hold 4 pixels each, which sets STROBE. A short line\n"
      "takes 405 cycles with its blanking, and the last panel line of each view\n"
      "line waits 200 cycles more, so the writer has at least 1,620 cycles for\n"
      "the 1,440 beats of each view line." },
    { "saturation", "Weight saturation and blend clamping",
      0x1F83D9ABu, 0x0, CASE_CYCLES, build_saturation, check_saturation,
      "Coefficients drive W(0) to W(TAPS-2) past +2047 and below -2048, and\n"
      "the last weight past both limits. KX makes F sweep all 64 values. The\n"
      "blend sum falls below 0 and above 255 x 512 on many pixels. Panel\n"
      "lines 0 and 1." },
    { "gaps", "Random pixel gaps on a read-out line",
      0x5BE0CD19u, 0x0, CASE_CYCLES, build_gaps, check_gaps,
      "Panel line 3 has random gaps of 0 to 5 cycles between pixels, at and\n"
      "inside groups of four. It is the last panel line of view line 0, so\n"
      "the writer replaces each word with view line 1 while its group is\n"
      "still in progress. Lines 0 to 2 and 4 are full and gapless." },
    { "strobes", "Illegal strobes of the strobe unit",
      0x6A09E667u, 0x2, CASE_CYCLES, build_strobes, check_clean,
      "A line and a pixel before the first frame, a pixel before the first\n"
      "line, a line 3 cycles after the frame, then short lines. Settings are\n"
      "committed during the blanking. The next frame comes 3 cycles after a\n"
      "pixel, so it starts without the copy, and the frame after it keeps the\n"
      "4-cycle gap and copies them. Coincident strobes have no directive." },
    { "strobes_long", "Long line and long frame",
      0xBB67AE85u, 0x3, CASE_CYCLES, build_strobes_long, check_long,
      "Panel line 0 holds 1930 pixels, and pixels 1920 to 1929 are zero. Lines\n"
      "1 to 719 hold no pixel, and lines 720 and 721 of the long frame hold\n"
      "zero pixels. A normal frame then reads view line 0 again." },
    { "underrun_empty", "No tiles at all",
      0x3C6EF373u, 0x1, CASE_CYCLES, build_underrun_empty, check_empty,
      "No tiles are queued, so every read finds its word unwritten and every\n"
      "output is zero. Panel lines 0 and 1." },
    { "underrun", "Tiles for view line 0 only",
      0xA54FF53Bu, 0x1, CASE_CYCLES, build_underrun, check_underrun,
      "Only view line 0 is queued. Panel lines 0 to 3 read it, and lines 4 to\n"
      "7 read view line 1, which is never written, so they are zero." },
    { "workload", "Sustained run of sixteen full panel lines",
      0x428A2F98u, 0x0, CASE_CYCLES, build_workload, check_clean,
      "Four view lines of tiles feed panel lines 0 to 15. Pixels come in every\n"
      "cycle of a line and each line is followed by the minimum blanking of\n"
      "400 idle cycles." },
};

/* ----------------------------------------------------------------------
 * Case file
 * ---------------------------------------------------------------------- */

static void write_comment(FILE *file, const char *text)
{
    const char *end;

    while (*text) {
        end = strchr(text, '\n');
        if (!end)
            end = text + strlen(text);
        if (end == text)
            fprintf(file, "#\n");
        else
            fprintf(file, "# %.*s\n", (int)(end - text), text);
        text = *end ? end + 1 : end;
    }
}

static int write_case(const char *directory, const struct case_def *def, int taps,
                      const struct script *script, const struct run *run,
                      int slack, int slack_more, long *bytes)
{
    char path[4096];
    FILE *file;
    const struct directive *directive;
    long index, pixel = 0;
    int k, j;

    snprintf(path, sizeof path, "%s/%s.case", directory, def->name);
    file = fopen(path, "w");
    if (!file) {
        perror(path);
        return -1;
    }

    fprintf(file, "# ======================================================================\n");
    fprintf(file, "# %s.case  %s\n", def->name, def->title);
    fprintf(file, "# ======================================================================\n");
    fprintf(file, "# Generated by model/lfva_cases.c for TAPS %d. Do not edit by hand.\n", taps);
    fprintf(file, "# Regenerate with make cases, which builds build/model/lfva_cases and\n");
    fprintf(file, "# runs build/model/lfva_cases tests/cases %d.\n#\n", taps);
    write_comment(file, def->notes);
    fprintf(file, "#\n");
    write_comment(file,
        "The case starts from a core reset with STATUS cleared. Case cycles\n"
        "count the wait, frame, line, pixel and pixels directives only, so\n"
        "settings and tiles take none. Each expect line is placed before the\n"
        "directive that strobes its pixel. Tiles are queued ahead of the\n"
        "settings so that the first tile_sof is accepted before the first\n"
        "tcon_frame.\n"
        "\n"
        "The blanking relies on the writer being as far ahead as the\n"
        "write-behind-read rule and the queued tiles allow, with at least 2,000\n"
        "cycles from the tiles to the first tcon_line and at least 400 idle\n"
        "cycles after the last pixel of a line.");
    fprintf(file, "# A writer %s%d cycles late gives the same outputs.\n",
            slack_more ? "" : "up to ", slack);
    fprintf(file, "#\n# %ld pixels, %ld cycles, status %X.\n\n", run->count, run->cycles,
            run->status);

    fprintf(file, "taps %d\n", taps);
    fprintf(file, "seed %lu\n", (unsigned long)def->seed);

    for (index = 0; index < script->length; index++) {
        directive = &script->list[index];
        for (; pixel < run->count && run->pixels[pixel].directive == index; pixel++)
            fprintf(file, "expect %ld %06lx\n", run->pixels[pixel].cycle,
                    (unsigned long)run->pixels[pixel].rgb);

        switch (directive->op) {
        case OP_SETTINGS:
            fprintf(file, "settings %lu %lu %lu", (unsigned long)directive->settings.kx,
                    (unsigned long)directive->settings.ky,
                    (unsigned long)directive->settings.u0);
            for (k = 0; k < taps - 1; k++)
                for (j = 0; j < 4; j++)
                    fprintf(file, " %d", directive->settings.coef[k][j]);
            fprintf(file, "\n");
            break;
        case OP_TILES:  fprintf(file, "tiles %ld\n", directive->count);  break;
        case OP_WAIT:   fprintf(file, "wait %ld\n", directive->count);   break;
        case OP_FRAME:  fprintf(file, "frame\n");                        break;
        case OP_LINE:   fprintf(file, "line\n");                         break;
        case OP_PIXEL:  fprintf(file, "pixel\n");                        break;
        case OP_PIXELS: fprintf(file, "pixels %ld\n", directive->count); break;
        }
    }
    fprintf(file, "status %X\n", run->status);

    *bytes = ftell(file);
    if (ferror(file) | fclose(file)) {
        perror(path);
        return -1;
    }
    return 0;
}

static int generate(const char *directory, int taps)
{
    static const int slack_delays[] = { 64, 128, 256, 512, 1024, 2000 };
    const int case_count = (int)(sizeof cases / sizeof cases[0]);
    const int delay_count = (int)(sizeof slack_delays / sizeof slack_delays[0]);
    const struct case_def *def;
    struct script script;
    struct run run, late;
    const char *problem;
    long bytes, total = 0;
    int i, d, slack, failures = 0;

    printf("%-15s %8s %8s %7s %9s %13s\n", "case", "pixels", "cycles", "status",
           "bytes", "writer slack");
    for (i = 0; i < case_count; i++) {
        def = &cases[i];
        memset(&script, 0, sizeof script);
        def->build(&script, taps);
        run_script(&script, taps, def->seed, 0, &run);

        /* Own checks before writing */
        problem = NULL;
        if (run.lagging)
            problem = "writer falls more than a view line behind the reader";
        else if (run.stats.lens_errors)
            problem = "incremental lens coordinate differs from the closed form";
        else if (run.cycles > def->max_cycles)
            problem = "too many cycles";
        else if (run.status != def->status)
            problem = "unexpected status";
        else if (run.status & LFVA_FRAMING)
            problem = "framing error";
        else
            problem = def->check(&run, taps, def->seed);

        slack = 0;
        if (!problem) {
            run_script(&script, taps, def->seed, CHECK_DELAY, &late);
            if (!same_outputs(&run, &late))
                problem = "outputs depend on writer timing";
            else
                slack = CHECK_DELAY;
            free(late.pixels);
        }
        for (d = 0; !problem && d < delay_count; d++) {
            run_script(&script, taps, def->seed, slack_delays[d], &late);
            if (!same_outputs(&run, &late)) {
                free(late.pixels);
                break;
            }
            slack = slack_delays[d];
            free(late.pixels);
        }

        if (problem) {
            fprintf(stderr, "lfva_cases: %s: %s (status %X)\n", def->name, problem, run.status);
            failures++;
        } else if (write_case(directory, def, taps, &script, &run, slack,
                              d == delay_count, &bytes) != 0) {
            failures++;
        } else {
            total += bytes;
            printf("%-15s %8ld %8ld %7X %9ld %11d%s\n", def->name, run.count, run.cycles,
                   run.status, bytes, slack, d == delay_count ? "+" : " ");
        }
        free(run.pixels);
        free(script.list);
    }
    printf("%-15s %8s %8s %7s %9ld\n", "total", "", "", "", total);
    return failures ? 1 : 0;
}

/* ----------------------------------------------------------------------
 * Self-test with hand-computed values
 * ---------------------------------------------------------------------- */

static int checks_run, checks_failed;

static void expect_value(const char *what, long long got, long long want)
{
    checks_run++;
    if (got != want)
        checks_failed++;
    printf("  %-44s %10lld  %s\n", what, got, got == want ? "ok" : "FAILED");
    if (got != want)
        printf("  %-44s %10lld\n", "  expected", want);
}

static void test_weights(void)
{
    struct lfva_settings settings;
    struct lfva_trace trace;
    int taps, k;

    printf("weights\n");

    /* Kernels are exact at F = 0 */
    for (taps = LFVA_MIN_TAPS; taps <= LFVA_MAX_TAPS; taps++) {
        set_kernel(taps, &settings);
        lfva_weights(taps, &settings, 0, &trace);
        for (k = 0; k < taps; k++) {
            char label[64];
            snprintf(label, sizeof label, "TAPS %d kernel, F = 0, W(%d)", taps, k);
            expect_value(label, trace.weight[k], lfva_tap_offset(taps, k) == 0 ? 512 : 0);
        }
    }

    /* Quadratic Lagrange at F = 21 */
    set_kernel(3, &settings);
    lfva_weights(3, &settings, 21, &trace);
    expect_value("TAPS 3, F = 21, W(0)", trace.weight[0], -56);
    expect_value("TAPS 3, F = 21, W(1)", trace.weight[1], 457);
    expect_value("TAPS 3, F = 21, W(2)", trace.weight[2], 111);

    /* Catmull-Rom behind a zero outer tap */
    set_kernel(5, &settings);
    lfva_weights(5, &settings, 44, &trace);
    expect_value("TAPS 5, F = 44, W(0)", trace.weight[0], 0);
    expect_value("TAPS 5, F = 44, W(1)", trace.weight[1], -17);
    expect_value("TAPS 5, F = 44, W(2)", trace.weight[2], 157);
    expect_value("TAPS 5, F = 44, W(3)", trace.weight[3], 410);
    expect_value("TAPS 5, F = 44, W(4)", trace.weight[4], -38);

    /* Rounding half up, with floor below zero */
    memset(&settings, 0, sizeof settings);
    settings.coef[0][1] = 1;
    settings.coef[1][1] = -1;
    lfva_weights(4, &settings, 8, &trace);
    expect_value("S = +32768 rounds to W = 1", trace.weight[0], 1);
    expect_value("S = -32768 rounds to W = 0", trace.weight[1], 0);
    lfva_weights(4, &settings, 9, &trace);
    expect_value("S = -36864 rounds to W = -1", trace.weight[1], -1);

    /* SAT12 on W(k) and on the last weight */
    memset(&settings, 0, sizeof settings);
    settings.coef[0][0] = 400;
    settings.coef[0][1] = 200;
    settings.coef[1][0] = -512;
    settings.coef[1][1] = -100;
    lfva_weights(4, &settings, 40, &trace);
    expect_value("S(0) at F = 40", trace.sum[0], 137625600);
    expect_value("raw W(0) at F = 40", trace.raw[0], 2100);
    expect_value("W(0) saturates high", trace.weight[0], 2047);
    expect_value("raw W(1) at F = 40", trace.raw[1], -2298);
    expect_value("W(1) saturates low", trace.weight[1], -2048);
    expect_value("W(3) = 512 - (2047 - 2048 + 0)", trace.weight[3], 513);

    for (k = 0; k < 3; k++) {
        settings.coef[k][0] = 511;
        settings.coef[k][1] = 0;
    }
    lfva_weights(4, &settings, 17, &trace);
    expect_value("raw last weight, three taps of 2044", trace.raw[3], -5620);
    expect_value("last weight saturates low", trace.weight[3], -2048);
    for (k = 0; k < 3; k++)
        settings.coef[k][0] = -512;
    lfva_weights(4, &settings, 17, &trace);
    expect_value("last weight saturates high", trace.weight[3], 2047);
}

static void test_blend(void)
{
    static const struct { int sample0; int weight0; long long want; const char *what; } rows[] = {
        {   1,   256,   1, "P = 256 rounds up to 1" },
        {   1,  -256,   0, "P = -256 rounds to 0" },
        {   1,  -257,   0, "P = -257 clamps to 0" },
        { 255,   513, 255, "P = 130815 gives 255" },
        { 255,  2047, 255, "P = 521985 clamps to 255" },
        { 255, -2048,   0, "P = -522240 clamps to 0" },
    };
    struct lfva_trace trace;
    int sample[4] = { 0 }, weight[4] = { 0 };
    int result;
    unsigned i;

    printf("blend\n");
    for (i = 0; i < sizeof rows / sizeof rows[0]; i++) {
        sample[0] = rows[i].sample0;
        weight[0] = rows[i].weight0;
        expect_value(rows[i].what, lfva_blend(4, sample, weight, &trace), rows[i].want);
    }
    sample[0] = 255;
    weight[0] = 512;
    sample[1] = 1;
    weight[1] = 256;
    result = lfva_blend(4, sample, weight, &trace);
    expect_value("P = 130816, floor before the clamp", trace.rounded, 256);
    expect_value("P = 130816 clamps to 255", result, 255);
}

/* One pixel worked out by hand: x = 5, y = 2, lane 1, Catmull-Rom */
static void test_pixel(void)
{
    struct lfva_settings settings = lens_settings(4, 0x37A6F5, 0x1C4B3D, 0x0812A7);
    struct lfva_model *model;
    struct lfva_trace trace;
    uint8_t word[LFVA_VIEWS];
    uint32_t rgb;
    int view;

    printf("pixel\n");
    for (view = 0; view < LFVA_VIEWS; view++)
        word[view] = (uint8_t)(view * 7);
    word[10] = 200;
    word[11] = 30;
    word[12] = 90;
    word[13] = 250;

    expect_value("L(5, 2, 1) closed form", lfva_lens(&settings, 5, 2, 1), 0xBB1871);
    lfva_component(4, &settings, 0xBB1871, word, &trace);
    expect_value("V", trace.view, 11);
    expect_value("F", trace.fraction, 44);
    expect_value("S(0)", trace.sum[0], -1126400);
    expect_value("S(1)", trace.sum[1], 10260480);
    expect_value("S(2)", trace.sum[2], 26898432);
    expect_value("W(0)", trace.weight[0], -17);
    expect_value("W(1)", trace.weight[1], 157);
    expect_value("W(2)", trace.weight[2], 410);
    expect_value("W(3)", trace.weight[3], -38);
    expect_value("tap 0 view", trace.tap_view[0], 10);
    expect_value("tap 3 view", trace.tap_view[3], 13);
    expect_value("P", trace.product, 28710);
    expect_value("Q", trace.component, 56);

    /* Same pixel through the line base and accumulator */
    model = malloc(sizeof *model);
    if (!model)
        exit(2);
    lfva_model_init(model, 4, 1, 0);
    lfva_model_commit(model, &settings);
    lfva_model_step(model, LFVA_FRAME, &rgb);
    lfva_model_step(model, 0, &rgb);
    lfva_model_step(model, 0, &rgb);
    lfva_model_step(model, 0, &rgb);
    lfva_model_step(model, LFVA_LINE, &rgb);
    lfva_model_step(model, LFVA_LINE, &rgb);
    lfva_model_step(model, LFVA_LINE, &rgb);
    for (view = 0; view < 6; view++)
        lfva_model_step(model, LFVA_PIXEL, &rgb);
    expect_value("L(5, 2, 1) incremental", model->trace[1].lens, 0xBB1871);
    expect_value("L(5, 2, 0) incremental", model->trace[0].lens,
                 (0x37A6F5L * 15 + 0x1C4B3DL * 2 + 0x0812A7L) & 0xFFFFFF);
    free(model);
}

/* Words written by beats at cycles 0, 1, 2 and 3, 4, 5 are seen from 6 and 9 */
static void test_writer(void)
{
    struct lfva_model *model;
    uint32_t rgb = 0, first = 0;
    int i;

    printf("writer\n");
    expect_value("image seed 0x1234ABCD, view 0, word 0, red", lfva_image(0x1234ABCDu, 0, 0, 0, 0), 0x12);
    expect_value("image seed 0x1234ABCD, view 9, word 0, green", lfva_image(0x1234ABCDu, 9, 1, 0, 0), 90);
    expect_value("image seed 0x1234ABCD, view 15, line 179, word 479, blue",
                 lfva_image(0x1234ABCDu, 15, 2, 179, 479), 129);

    model = malloc(sizeof *model);
    if (!model)
        exit(2);

    /* Read of word 0 in cycle 5 comes one cycle early */
    lfva_model_init(model, 4, 0x1234ABCDu, 0);
    lfva_model_queue_tiles(model, 1);
    lfva_model_step(model, LFVA_FRAME, &rgb);
    for (i = 0; i < 3; i++)
        lfva_model_step(model, 0, &rgb);
    lfva_model_step(model, LFVA_LINE, &rgb);
    for (i = 0; i < 5; i++) {
        lfva_model_step(model, LFVA_PIXEL, &rgb);
        if (i == 0)
            first = rgb;
    }
    expect_value("word 0 read in cycle 5", first, 0);
    expect_value("word 1 read in cycle 9", rgb, 0xBC6429);
    expect_value("status", model->status, LFVA_UNDERRUN);

    /* Read of word 0 in cycle 6 sees it */
    lfva_model_init(model, 4, 0x1234ABCDu, 0);
    lfva_model_queue_tiles(model, 1);
    lfva_model_step(model, LFVA_FRAME, &rgb);
    for (i = 0; i < 4; i++)
        lfva_model_step(model, 0, &rgb);
    lfva_model_step(model, LFVA_LINE, &rgb);
    lfva_model_step(model, LFVA_PIXEL, &rgb);
    expect_value("word 0 read in cycle 6", rgb, 0x127C7D);
    expect_value("status", model->status, 0);
    free(model);
}

static int self_test(void)
{
    test_weights();
    test_blend();
    test_pixel();
    test_writer();
    printf("self-test: %d checks, %d failed\n", checks_run, checks_failed);
    return checks_failed ? 1 : 0;
}

/* ---------------------------------------------------------------------- */

int main(int argc, char **argv)
{
    char *end;
    long taps;

    if (argc == 2 && strcmp(argv[1], "--self-test") == 0)
        return self_test();

    if (argc != 3) {
        fprintf(stderr, "usage: lfva_cases DIRECTORY TAPS\n"
                        "       lfva_cases --self-test\n");
        return 2;
    }
    taps = strtol(argv[2], &end, 10);
    if (*end || taps < LFVA_MIN_TAPS || taps > LFVA_MAX_TAPS) {
        fprintf(stderr, "lfva_cases: TAPS must be 3, 4 or 5\n");
        return 2;
    }
    return generate(argv[1], (int)taps);
}

/* ======================================================================
 * lfva_model.c  Bit-exact reference model of Adze-LFVA
 * ====================================================================== */

#include <string.h>

#include "lfva_model.h"

/* ----------------------------------------------------------------------
 * Pixel function
 * ---------------------------------------------------------------------- */

int lfva_tap_offset(int taps, int k)
{
    return taps == 5 ? k - 2 : k - 1;
}

void lfva_default_settings(int taps, struct lfva_settings *settings)
{
    int k;

    memset(settings, 0, sizeof *settings);
    for (k = 0; k < taps - 1; k++)
        if (lfva_tap_offset(taps, k) == 0)
            settings->coef[k][0] = 128;
}

uint32_t lfva_lens(const struct lfva_settings *settings, long x, long y, int lane)
{
    uint64_t lens;

    lens = (uint64_t)settings->kx * (uint64_t)(3 * x + lane)
         + (uint64_t)settings->ky * (uint64_t)y
         + settings->u0;
    return (uint32_t)(lens & LFVA_LENS_MASK);
}

int lfva_sat12(int64_t value)
{
    if (value > 2047)
        return 2047;
    if (value < -2048)
        return -2048;
    return (int)value;
}

int64_t lfva_floor_div(int64_t numerator, int64_t denominator)
{
    int64_t quotient = numerator / denominator;

    if (numerator % denominator != 0 && (numerator < 0) != (denominator < 0))
        quotient--;
    return quotient;
}

void lfva_weights(int taps, const struct lfva_settings *settings, int fraction,
                  struct lfva_trace *trace)
{
    const int (*coef)[4] = settings->coef;
    int64_t f = fraction;
    int64_t total = 0;
    int k;

    for (k = 0; k < taps - 1; k++) {
        trace->sum[k] = (int64_t)coef[k][0] * (1 << 18)
                      + (int64_t)coef[k][1] * f * (1 << 12)
                      + (int64_t)coef[k][2] * f * f * (1 << 6)
                      + (int64_t)coef[k][3] * f * f * f;
        trace->raw[k] = lfva_floor_div(trace->sum[k] + (1 << 15), 1 << 16);
        trace->weight[k] = lfva_sat12(trace->raw[k]);
        total += trace->weight[k];
    }

    trace->sum[taps - 1] = 0;
    trace->raw[taps - 1] = 512 - total;
    trace->weight[taps - 1] = lfva_sat12(trace->raw[taps - 1]);
}

int lfva_blend(int taps, const int sample[], const int weight[],
               struct lfva_trace *trace)
{
    int64_t product = 0;
    int64_t rounded;
    int k;

    for (k = 0; k < taps; k++)
        product += (int64_t)sample[k] * weight[k];
    rounded = lfva_floor_div(product + 256, 512);

    if (trace) {
        trace->product = product;
        trace->rounded = rounded;
    }
    if (rounded < 0)
        return 0;
    if (rounded > 255)
        return 255;
    return (int)rounded;
}

int lfva_component(int taps, const struct lfva_settings *settings,
                   uint32_t lens, const uint8_t word[LFVA_VIEWS],
                   struct lfva_trace *trace)
{
    struct lfva_trace local;
    int k;

    if (!trace)
        trace = &local;

    trace->lens = lens & LFVA_LENS_MASK;
    trace->view = (int)((trace->lens >> 20) & 15);
    trace->fraction = (int)((trace->lens >> 14) & 63);

    for (k = 0; k < taps; k++) {
        trace->tap_view[k] = (trace->view + lfva_tap_offset(taps, k) + LFVA_VIEWS)
                           % LFVA_VIEWS;
        trace->sample[k] = word[trace->tap_view[k]];
    }

    lfva_weights(taps, settings, trace->fraction, trace);
    trace->component = lfva_blend(taps, trace->sample, trace->weight, trace);
    return trace->component;
}

uint8_t lfva_image(uint32_t seed, int view, int component, int line, int word)
{
    uint32_t h;

    h = seed ^ ((uint32_t)line << 20) ^ ((uint32_t)word << 8)
      ^ ((uint32_t)component << 4) ^ (uint32_t)view;
    h *= 0x9E3779B1u;
    h ^= h >> 15;
    h *= 0x85EBCA77u;
    h ^= h >> 13;
    return (uint8_t)(h & 0xFF);
}

/* ----------------------------------------------------------------------
 * Transaction model
 * ---------------------------------------------------------------------- */

static const struct lfva_reader reader_virtual = { LFVA_VIEW_LINES - 1, LFVA_WORDS };

void lfva_model_init(struct lfva_model *model, int taps, uint32_t seed,
                     int write_delay)
{
    memset(model, 0, sizeof *model);
    model->taps = taps;
    model->seed = seed;
    if (write_delay < 0)
        write_delay = 0;
    if (write_delay > LFVA_HISTORY - 8)
        write_delay = LFVA_HISTORY - 8;
    model->write_delay = write_delay;

    lfva_default_settings(taps, &model->active);
    lfva_default_settings(taps, &model->staged);
    model->frame_cycle = -1;
    model->pixel_cycle = -1;
    model->reader = reader_virtual;
}

void lfva_model_commit(struct lfva_model *model,
                       const struct lfva_settings *settings)
{
    model->staged = *settings;
    model->commit_pending = 1;
}

int lfva_model_queue_tiles(struct lfva_model *model, long lines)
{
    int capacity = (int)(sizeof model->segment / sizeof model->segment[0]);

    if (lines <= 0)
        return 0;
    if (model->segments == capacity)
        return -1;
    model->segment[model->segments++] = lines;
    return 0;
}

/* Reader position at the end of a past cycle */
static struct lfva_reader reader_at(const struct lfva_model *model, long cycle)
{
    if (cycle < 0)
        return reader_virtual;
    return model->history[cycle % LFVA_HISTORY];
}

static int line_distance(int from, int to)
{
    return ((to - from) % LFVA_VIEW_LINES + LFVA_VIEW_LINES) % LFVA_VIEW_LINES;
}

/* Write-behind-read rule for a beat of word (line, word) in this cycle */
static int write_allowed(const struct lfva_model *model, int line, int word,
                         int *distance)
{
    struct lfva_reader reader;

    reader = reader_at(model, model->cycle - 1 - model->write_delay);
    *distance = line_distance(reader.line, line);
    if (*distance == 0)
        return 1;
    if (*distance == 1)
        return word < reader.released;
    if (*distance == 2)
        return 0;
    return 1;
}

static void push_completion(struct lfva_model *model, int resync, int address)
{
    struct lfva_completion *entry = &model->pending[model->pending_count++];

    entry->cycle = model->cycle;
    entry->resync = resync;
    entry->address = address;
    entry->line = model->write_line;
    entry->word = model->write_word;
    entry->whole = model->whole;
    if (!resync)
        memcpy(entry->data, model->beat_data, sizeof entry->data);
}

static void resynchronize(struct lfva_model *model)
{
    model->synced = 1;
    model->write_line = 0;
    model->write_word = 0;
    model->write_beat = 0;
    model->whole = 0;
    model->resync_hold = 1;
    push_completion(model, 1, 0);
}

/* Completions become visible to reads four cycles after the third beat */
static void retire_completions(struct lfva_model *model)
{
    struct lfva_completion *entry;

    while (model->pending_count > 0 && model->pending[0].cycle <= model->cycle - 4) {
        entry = &model->pending[0];
        if (entry->resync) {
            model->visible_line = 0;
            model->visible_word = 0;
            model->visible_whole = 0;
        } else {
            memcpy(model->memory[entry->address], entry->data, sizeof entry->data);
            model->visible_line = entry->line;
            model->visible_word = entry->word;
            model->visible_whole = entry->whole;
        }
        model->pending_count--;
        memmove(&model->pending[0], &model->pending[1],
                (size_t)model->pending_count * sizeof model->pending[0]);
    }
}

static void write_step(struct lfva_model *model)
{
    long index;
    int view_line, word, beat, sof, eol, expect_sof, expect_eol;
    int distance, address, view;

    if (model->segments == 0)
        return;
    if (!write_allowed(model, model->synced ? model->write_line : 0,
                       model->synced ? model->write_word : 0, &distance))
        return;

    /* Accept the beat */
    index = model->beat_index;
    view_line = (int)((index / LFVA_LINE_BEATS) % LFVA_VIEW_LINES);
    word = (int)((index % LFVA_LINE_BEATS) / LFVA_BEATS);
    beat = (int)(index % LFVA_BEATS);
    sof = view_line == 0 && word == 0 && beat == 0;
    eol = word == LFVA_WORDS - 1 && beat == LFVA_BEATS - 1;

    model->beats_accepted++;
    if (++model->beat_index == model->segment[0] * LFVA_LINE_BEATS) {
        model->segments--;
        memmove(&model->segment[0], &model->segment[1],
                (size_t)model->segments * sizeof model->segment[0]);
        model->beat_index = 0;
    }

    /* Framing */
    if (!model->synced) {
        if (!sof)
            return;
        resynchronize(model);
    } else {
        expect_sof = model->write_line == 0 && model->write_word == 0
                  && model->write_beat == 0;
        expect_eol = model->write_word == LFVA_WORDS - 1
                  && model->write_beat == LFVA_BEATS - 1;
        if (sof != expect_sof || eol != expect_eol) {
            model->status |= LFVA_FRAMING;
            if (!sof) {
                model->synced = 0;
                return;
            }
            resynchronize(model);
        }
    }
    if (distance >= 3)
        model->lagging_beats++;

    /* Store and complete */
    for (view = 0; view < LFVA_VIEWS; view++)
        model->beat_data[model->write_beat][view] =
            lfva_image(model->seed, view, beat, view_line, word);
    if (++model->write_beat < LFVA_BEATS)
        return;

    model->write_beat = 0;
    address = model->write_word;
    if (++model->write_word == LFVA_WORDS) {
        model->write_word = 0;
        model->write_line = (model->write_line + 1) % LFVA_VIEW_LINES;
        model->whole = 1;
    }
    push_completion(model, 0, address);
}

/* A word already begun for the next view line holds beats of two lines */
static int word_written(const struct lfva_model *model, int line, int word)
{
    int next = (line + 1) % LFVA_VIEW_LINES;

    if (model->visible_line == line && model->visible_word > word)
        return 1;
    return model->visible_whole
        && model->visible_line == next
        && model->count_line == next
        && (model->count_word < word
            || (model->count_word == word && model->count_beat == 0));
}

static void start_frame(struct lfva_model *model)
{
    int lane;

    if (model->frame_seen) {
        if (model->line_open && model->x < LFVA_WIDTH)
            model->status |= LFVA_STROBE;
        if (model->lines < LFVA_HEIGHT)
            model->status |= LFVA_STROBE;
    }

    /* The copy waits for a frame that keeps the gap after the last pixel */
    if (model->pixel_cycle >= 0 && model->cycle - model->pixel_cycle < 4)
        model->status |= LFVA_STROBE;
    else if (model->commit_pending) {
        model->active = model->staged;
        model->commit_pending = 0;
    }

    model->frame_seen = 1;
    model->line_open = 0;
    model->lines = 0;
    model->x = 0;
    model->y = 0;
    model->frame_cycle = model->cycle;
    for (lane = 0; lane < LFVA_LANES; lane++)
        model->line_base[lane] =
            (model->active.u0 + (uint32_t)lane * model->active.kx) & LFVA_LENS_MASK;

    model->reader = reader_virtual;
    model->resync_hold = 0;
}

static void start_line(struct lfva_model *model)
{
    int lane;

    if (!model->frame_seen || model->cycle - model->frame_cycle < 4) {
        model->status |= LFVA_STROBE;
        return;
    }

    if (model->line_open && model->x < LFVA_WIDTH)
        model->status |= LFVA_STROBE;
    model->y = model->lines++;
    if (model->y >= LFVA_HEIGHT)
        model->status |= LFVA_STROBE;
    model->line_open = 1;
    model->x = 0;

    for (lane = 0; lane < LFVA_LANES; lane++) {
        model->accumulator[lane] = model->line_base[lane];
        model->line_base[lane] = (model->line_base[lane] + model->active.ky)
                               & LFVA_LENS_MASK;
    }

    if (model->y < LFVA_HEIGHT) {
        model->reader.line = (int16_t)(model->y / 4);
        model->reader.released = 0;
    }
}

static int take_pixel(struct lfva_model *model, uint32_t *rgb)
{
    int lane, address, line, zero;
    uint32_t value = 0;

    if (!model->line_open) {
        model->status |= LFVA_STROBE;
        return 0;
    }
    if (model->x >= LFVA_WIDTH)
        model->status |= LFVA_STROBE;

    /* Group read into the capture registers */
    if (model->x % 4 == 0) {
        address = (int)(model->x / 4);
        line = (int)(model->y / 4);
        zero = model->x >= LFVA_WIDTH || model->y >= LFVA_HEIGHT
            || !word_written(model, line, address);
        model->reads++;
        if (zero) {
            model->status |= LFVA_UNDERRUN;
            model->zero_reads++;
            memset(model->capture, 0, sizeof model->capture);
        } else {
            for (lane = 0; lane < LFVA_LANES; lane++)
                memcpy(model->capture[lane], model->memory[address][lane],
                       LFVA_VIEWS);
        }
        if (model->x < LFVA_WIDTH && model->y < LFVA_HEIGHT && model->y % 4 == 3)
            model->reader.released = (int16_t)(address + 1);
    }

    for (lane = 0; lane < LFVA_LANES; lane++) {
        value |= (uint32_t)lfva_component(model->taps, &model->active,
                                          model->accumulator[lane],
                                          model->capture[lane],
                                          &model->trace[lane])
               << (8 * (LFVA_LANES - 1 - lane));
        model->accumulator[lane] = (model->accumulator[lane] + 3 * model->active.kx)
                                 & LFVA_LENS_MASK;
    }

    model->x++;
    model->pixel_cycle = model->cycle;
    *rgb = value;
    return 1;
}

int lfva_model_step(struct lfva_model *model, unsigned strobes, uint32_t *rgb)
{
    int accepted = 0;
    unsigned count;

    retire_completions(model);
    model->count_line = model->write_line;
    model->count_word = model->write_word;
    model->count_beat = model->write_beat;
    write_step(model);

    /* Strobes, frame over line over pixel */
    count = (strobes & LFVA_FRAME ? 1u : 0u) + (strobes & LFVA_LINE ? 1u : 0u)
          + (strobes & LFVA_PIXEL ? 1u : 0u);
    if (count > 1)
        model->status |= LFVA_STROBE;
    if (strobes & LFVA_FRAME)
        start_frame(model);
    else if (strobes & LFVA_LINE)
        start_line(model);
    else if (strobes & LFVA_PIXEL)
        accepted = take_pixel(model, rgb);

    model->history[model->cycle % LFVA_HISTORY] =
        model->resync_hold ? reader_virtual : model->reader;
    model->cycle++;
    return accepted;
}

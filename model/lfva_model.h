/* ======================================================================
 * lfva_model.h  Bit-exact reference model of Adze-LFVA
 * ====================================================================== */

#ifndef LFVA_MODEL_H
#define LFVA_MODEL_H

#include <stdint.h>

/* ----------------------------------------------------------------------
 * Dimensions
 * ---------------------------------------------------------------------- */

#define LFVA_VIEWS       16
#define LFVA_LANES       3
#define LFVA_WIDTH       1920
#define LFVA_HEIGHT      720
#define LFVA_WORDS       480
#define LFVA_VIEW_LINES  180
#define LFVA_BEATS       3
#define LFVA_LINE_BEATS  (LFVA_WORDS * LFVA_BEATS)
#define LFVA_LATENCY     9
#define LFVA_MIN_TAPS    3
#define LFVA_MAX_TAPS    5
#define LFVA_LENS_MASK   0xFFFFFFu

/* Strobe mask of one cycle */
#define LFVA_FRAME       1u
#define LFVA_LINE        2u
#define LFVA_PIXEL       4u

/* STATUS bits 3:0 */
#define LFVA_UNDERRUN    1u
#define LFVA_STROBE      2u
#define LFVA_FRAMING     4u
#define LFVA_CORE_RESET  8u

/* Depth of the reader history seen by a delayed writer */
#define LFVA_HISTORY     2048

/* ----------------------------------------------------------------------
 * Pixel function
 * ---------------------------------------------------------------------- */

struct lfva_settings {
    uint32_t kx;
    uint32_t ky;
    uint32_t u0;
    int      coef[LFVA_MAX_TAPS - 1][4];
};

/* Intermediate values of one lane of one pixel */
struct lfva_trace {
    uint32_t lens;
    int      view;
    int      fraction;
    int64_t  sum[LFVA_MAX_TAPS];
    int64_t  raw[LFVA_MAX_TAPS];
    int      weight[LFVA_MAX_TAPS];
    int      tap_view[LFVA_MAX_TAPS];
    int      sample[LFVA_MAX_TAPS];
    int64_t  product;
    int64_t  rounded;
    int      component;
};

int      lfva_tap_offset(int taps, int k);
void     lfva_default_settings(int taps, struct lfva_settings *settings);
uint32_t lfva_lens(const struct lfva_settings *settings, long x, long y, int lane);
int      lfva_sat12(int64_t value);
int64_t  lfva_floor_div(int64_t numerator, int64_t denominator);
void     lfva_weights(int taps, const struct lfva_settings *settings,
                      int fraction, struct lfva_trace *trace);
int      lfva_blend(int taps, const int sample[], const int weight[],
                    struct lfva_trace *trace);
int      lfva_component(int taps, const struct lfva_settings *settings,
                        uint32_t lens, const uint8_t word[LFVA_VIEWS],
                        struct lfva_trace *trace);

/* Sample of the seeded test image */
uint8_t  lfva_image(uint32_t seed, int view, int component, int line, int word);

/* ----------------------------------------------------------------------
 * Transaction model
 * ---------------------------------------------------------------------- */

/* Reader position as the writer sees it */
struct lfva_reader {
    int16_t line;
    int16_t released;
};

struct lfva_completion {
    long    cycle;
    int     resync;
    int     address;
    int     line;
    int     word;
    int     whole;
    uint8_t data[LFVA_BEATS][LFVA_VIEWS];
};

struct lfva_model {
    int      taps;
    uint32_t seed;
    int      write_delay;
    long     cycle;
    unsigned status;

    /* Settings */
    struct lfva_settings active;
    struct lfva_settings staged;
    int      commit_pending;

    /* Strobe unit */
    int      frame_seen;
    int      line_open;
    long     frame_cycle;
    long     pixel_cycle;
    long     lines;
    long     x;
    long     y;
    uint32_t line_base[LFVA_LANES];
    uint32_t accumulator[LFVA_LANES];
    uint8_t  capture[LFVA_LANES][LFVA_VIEWS];

    /* Reader for the write-behind-read rule */
    struct lfva_reader reader;
    int      resync_hold;
    struct lfva_reader history[LFVA_HISTORY];

    /* Tile queue */
    long     segment[16];
    int      segments;
    long     beat_index;

    /* Writer */
    int      synced;
    int      write_line;
    int      write_word;
    int      write_beat;
    int      whole;
    uint8_t  beat_data[LFVA_BEATS][LFVA_VIEWS];
    struct lfva_completion pending[8];
    int      pending_count;

    /* Completed position and memory seen by reads */
    int      visible_line;
    int      visible_word;
    int      visible_whole;

    /* Writer count before this cycle's beat */
    int      count_line;
    int      count_word;
    int      count_beat;
    uint8_t  memory[LFVA_WORDS][LFVA_BEATS][LFVA_VIEWS];

    /* Bookkeeping for the generator's own checks */
    long     beats_accepted;
    long     lagging_beats;
    long     reads;
    long     zero_reads;
    struct lfva_trace trace[LFVA_LANES];
};

void     lfva_model_init(struct lfva_model *model, int taps, uint32_t seed,
                         int write_delay);
void     lfva_model_commit(struct lfva_model *model,
                           const struct lfva_settings *settings);
int      lfva_model_queue_tiles(struct lfva_model *model, long lines);
int      lfva_model_step(struct lfva_model *model, unsigned strobes,
                         uint32_t *rgb);

#endif

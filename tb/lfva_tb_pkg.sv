// ======================================================================
// lfva_tb_pkg.sv  Testbench reference functions and shared state
// ======================================================================

`timescale 1ns/1ps

package lfva_tb_pkg;

  // ====================================================================
  // Fixed dimensions
  // ====================================================================

  localparam int VIEWS        = 16;
  localparam int WORDS        = 480;
  localparam int VIEW_LINES   = 180;
  localparam int PANEL_WIDTH  = 1920;
  localparam int PANEL_HEIGHT = 720;
  localparam int LATENCY      = 9;
  localparam int LINE_BEATS   = 3 * WORDS;

  // Register addresses
  localparam logic [7:0] ADDR_CTRL   = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_KX     = 8'h08;
  localparam logic [7:0] ADDR_KY     = 8'h0C;
  localparam logic [7:0] ADDR_U0     = 8'h10;
  localparam logic [7:0] ADDR_INFO   = 8'h14;
  localparam logic [7:0] ADDR_COEF   = 8'h40;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // STATUS bits
  localparam int UNDERRUN   = 0;
  localparam int STROBE     = 1;
  localparam int FRAMING    = 2;
  localparam int CORE_RESET = 3;
  localparam int PENDING    = 8;
  localparam int STAGED     = 9;

  typedef struct {
    int unsigned kx;
    int unsigned ky;
    int unsigned u0;
    int          coef [4][4];
  } settings_t;

  // ====================================================================
  // Shared state
  // ====================================================================

  realtime clk_period  = 8.51;
  realtime aclk_period = 17.027;
  int      errors = 0;
  int      error_limit = 25;

  // Counters kept by the scoreboard for the run summary
  longint  pixels_checked = 0;
  longint  pixels_open = 0;
  longint  beats_seen = 0;
  longint  axi_writes = 0;
  longint  axi_reads = 0;
  longint  underrun_reads = 0;
  int      latency_max = 0;
  longint  rate_pixels = 0;
  longint  rate_cycles = 0;
  int      outcomes_max = 0;

  // Messages are printed by the top level, which keeps each call small
  string error_messages [$];

  function automatic void fail(input string text);
    errors++;
    if (errors <= error_limit)
      error_messages.push_back($sformatf("ERROR %0t ns: %s", $realtime, text));
  endfunction

  // ====================================================================
  // Seeded view image
  // ====================================================================

  function automatic logic [7:0] sample(input int unsigned seed, input int v, input int a, input int b, input int j);
    int unsigned h;
    h = seed ^ (int'(v) << 20) ^ (int'(a) << 8) ^ (int'(b) << 4) ^ int'(j);
    h = h * 32'h9E3779B1;
    h = h ^ (h >> 15);
    h = h * 32'h85EBCA77;
    h = h ^ (h >> 13);
    return h[7:0];
  endfunction

  function automatic logic [127:0] beat_data(input int unsigned seed, input int v, input int a, input int b);
    logic [127:0] data;
    for (int j = 0; j < VIEWS; j++)
      data[8*j +: 8] = sample(seed, v, a, b, j);
    return data;
  endfunction

  // ====================================================================
  // Pixel function
  // ====================================================================

  function automatic int tap_offset(input int taps, input int k);
    return (taps == 5) ? k - 2 : k - 1;
  endfunction

  function automatic settings_t default_settings(input int taps);
    settings_t s;
    s.kx = 0;
    s.ky = 0;
    s.u0 = 0;
    for (int k = 0; k < 4; k++)
      for (int j = 0; j < 4; j++)
        s.coef[k][j] = 0;
    s.coef[(taps == 5) ? 2 : 1][0] = 128;
    return s;
  endfunction

  function automatic int sat12(input longint value);
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return int'(value);
  endfunction

  function automatic int polynomial_weight(input settings_t s, input int k, input int f);
    longint sum;
    sum = longint'(s.coef[k][0]) * 262144
        + longint'(s.coef[k][1]) * f * 4096
        + longint'(s.coef[k][2]) * f * f * 64
        + longint'(s.coef[k][3]) * f * f * f;
    return sat12((sum + 32768) >>> 16);
  endfunction

  function automatic int weight(input settings_t s, input int taps, input int k, input int f);
    longint total;
    if (k < taps - 1)
      return polynomial_weight(s, k, f);
    total = 0;
    for (int i = 0; i < taps - 1; i++)
      total += polynomial_weight(s, i, f);
    return sat12(512 - total);
  endfunction

  function automatic int lens(input settings_t s, input int x, input int y, input int c);
    longint l;
    l = longint'(s.kx) * (3 * x + c) + longint'(s.ky) * y + longint'(s.u0);
    return int'(l & 64'hFFFFFF);
  endfunction

  // word holds beat c in bits 128c+127 to 128c
  function automatic logic [7:0] component(input settings_t s, input int taps, input int x, input int y, input int c,
                                           input logic [383:0] word);
    int     l;
    int     view;
    int     f;
    int     w;
    int     d;
    longint p;
    longint q;
    l    = lens(s, x, y, c);
    view = (l >> 20) & 15;
    f    = (l >> 14) & 63;
    p    = 0;
    for (int k = 0; k < taps; k++) begin
      w = weight(s, taps, k, f);
      d = word[128 * c + 8 * ((view + tap_offset(taps, k)) & 15) +: 8];
      p += longint'(d) * w;
    end
    q = (p + 256) >>> 9;
    if (q < 0)
      q = 0;
    if (q > 255)
      q = 255;
    return q[7:0];
  endfunction

  function automatic logic [23:0] pixel(input settings_t s, input int taps, input int x, input int y,
                                        input logic [383:0] word);
    return {component(s, taps, x, y, 0, word), component(s, taps, x, y, 1, word), component(s, taps, x, y, 2, word)};
  endfunction

  function automatic bit same_settings(input settings_t a, input settings_t b);
    if (a.kx != b.kx || a.ky != b.ky || a.u0 != b.u0)
      return 0;
    for (int k = 0; k < 4; k++)
      for (int j = 0; j < 4; j++)
        if (a.coef[k][j] != b.coef[k][j])
          return 0;
    return 1;
  endfunction

  function automatic string settings_text(input settings_t s, input int taps);
    string text;
    text = $sformatf("KX %06h KY %06h U0 %06h A", s.kx, s.ky, s.u0);
    for (int k = 0; k < taps - 1; k++)
      for (int j = 0; j < 4; j++)
        text = {text, $sformatf(" %0d", s.coef[k][j])};
    return text;
  endfunction

  // ====================================================================
  // Small generator, the same in every simulator
  // ====================================================================

  int unsigned random_state = 32'h1234_5678;

  function automatic void random_seed(input int unsigned seed);
    random_state = seed ^ 32'h9E37_79B9;
    if (random_state == 0)
      random_state = 1;
    for (int i = 0; i < 4; i++)
      void'(random_next());
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Uniform in low to high, both included
  function automatic int random_range(input int low, input int high);
    if (high <= low)
      return low;
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic bit random_chance(input int percent);
    return (random_next() % 100) < percent;
  endfunction

endpackage

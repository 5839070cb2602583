// ======================================================================
// lfva_scoreboard.sv  Port-level reference model and protocol checks
// ======================================================================

`timescale 1ns/1ps

module lfva_scoreboard (
    input wire          clk,
    input wire          rst_n,
    input wire          s_axi_aclk,
    input wire          s_axi_aresetn,
    input wire [127:0]  tile_data,
    input wire          tile_valid,
    input wire          tile_sof,
    input wire          tile_eol,
    input wire          tile_ready,
    input wire          tcon_frame,
    input wire          tcon_line,
    input wire          tcon_pixel,
    input wire [23:0]   tcon_rgb,
    input wire          tcon_valid,
    input wire [7:0]    s_axi_awaddr,
    input wire          s_axi_awvalid,
    input wire          s_axi_awready,
    input wire [31:0]   s_axi_wdata,
    input wire [3:0]    s_axi_wstrb,
    input wire          s_axi_wvalid,
    input wire          s_axi_wready,
    input wire [1:0]    s_axi_bresp,
    input wire          s_axi_bvalid,
    input wire          s_axi_bready,
    input wire [7:0]    s_axi_araddr,
    input wire          s_axi_arvalid,
    input wire          s_axi_arready,
    input wire [31:0]   s_axi_rdata,
    input wire [1:0]    s_axi_rresp,
    input wire          s_axi_rvalid,
    input wire          s_axi_rready,
    input wire          scan_mode
);

  import lfva_tb_pkg::*;

  localparam int  OUTCOMES  = 4;
  localparam int  NEVER = 32'h7FFF_FFFF;
  localparam real FAR   = 1.0e15;

  // A value that may be either 0 or 1
  localparam int EITHER = 2;

  // Domain modes
  localparam int IDLE  = 0;
  localparam int RESET = 1;
  localparam int RUN   = 2;

  // Core view of the settings request
  localparam int REQ_NONE    = 0;
  localparam int REQ_RISING  = 1;
  localparam int REQ_UNKNOWN = 2;
  localparam int REQ_FALLING = 3;

  // Delayed writer events
  localparam int EV_COMPLETE = 0;
  localparam int EV_RESYNC   = 1;

  int taps = 0;
  bit trace = 0;

  initial
    trace = $test$plusargs("trace");

  // ====================================================================
  // Sampling
  // ====================================================================

  // The core side is sampled mid-cycle and judged at the next rising
  // edge, when a reset that fell late in the cycle is already known.
  logic         c_frame, c_line, c_pixel;
  logic         c_tvalid, c_tready, c_sof, c_eol;
  logic [127:0] c_tdata;
  logic         c_ovalid;
  logic [23:0]  c_rgb;
  logic         c_scan;

  int      cycle = 0;
  int      acycle = 0;
  realtime aclk_edge = 0;

  always @(negedge clk) begin
    c_frame  = tcon_frame;
    c_line   = tcon_line;
    c_pixel  = tcon_pixel;
    c_tvalid = tile_valid;
    c_tready = tile_ready;
    c_sof    = tile_sof;
    c_eol    = tile_eol;
    c_tdata  = tile_data;
    c_ovalid = tcon_valid;
    c_rgb    = tcon_rgb;
    c_scan   = scan_mode;
  end

  always @(posedge clk) begin
    core_cycle(cycle);
    cycle++;
  end

  always @(posedge s_axi_aclk) begin
    acycle++;
    aclk_edge = $realtime;
  end

  always @(negedge s_axi_aclk)
    axi_cycle(acycle);

  // ====================================================================
  // Reset tracking
  // ====================================================================

  int      core_mode = 0;
  int      core_fall_cycle = -1;
  int      core_rise_cycle = -1;
  bit      core_fall_new = 0;
  bit      core_rise_new = 0;
  realtime core_rise_time = 0;
  int      core_wipe_cycle = -1;
  int      core_judge_from = 0;

  int      axi_mode = 0;
  int      axi_fall_cycle = -1;
  int      axi_rise_cycle = -1;
  bit      axi_fall_new = 0;
  bit      axi_rise_new = 0;
  realtime axi_rise_time = 0;
  realtime axi_quiet_until = 0;
  int      axi_judge_from = 0;

  always @(negedge rst_n) begin
    core_fall_cycle = cycle;
    core_fall_new   = 1;
  end

  always @(posedge rst_n)
    if (core_fall_cycle >= 0) begin
      core_rise_cycle = cycle;
      core_rise_time  = $realtime;
      core_rise_new   = 1;
    end

  always @(negedge s_axi_aresetn) begin
    axi_fall_cycle = acycle;
    axi_fall_new   = 1;
  end

  always @(posedge s_axi_aresetn)
    if (axi_fall_cycle >= 0) begin
      axi_rise_cycle = acycle;
      axi_rise_time  = $realtime;
      axi_rise_new   = 1;
    end

  // ====================================================================
  // Ports move only at their own clock edge
  // ====================================================================

  realtime clk_rise = 0;
  realtime aclk_rise = 0;

  always @(posedge clk)
    clk_rise = $realtime;

  always @(posedge s_axi_aclk)
    aclk_rise = $realtime;

  always @(tile_ready or tcon_valid or tcon_rgb)
    if (core_mode != IDLE && $realtime != clk_rise)
      fail($sformatf("core port changed between clk edges (tile_ready %b tcon_valid %b tcon_rgb %06h)",
                     tile_ready, tcon_valid, tcon_rgb));

  always @(s_axi_awready or s_axi_wready or s_axi_arready or s_axi_bvalid or s_axi_rvalid)
    if (axi_mode != IDLE && $realtime != aclk_rise)
      fail("AXI handshake output changed between s_axi_aclk edges");

  // ====================================================================
  // STATUS flags
  // ====================================================================

  // Each flag is tracked as the values it may hold now, a window in which
  // an event may still land, and whether a clear inside that window leaves
  // its final value open.
  bit      flag_may_be_clear [4];
  bit      flag_may_be_set [4];
  bit      flag_landing [4];
  bit      flag_certain [4];
  bit      flag_open [4];
  realtime flag_deadline [4];
  int      flag_changes [4];
  realtime flag_clear_time [4];

  function automatic void flag_resolve(input int f, input realtime t);
    if (flag_landing[f] && t > flag_deadline[f]) begin
      flag_landing[f]      = 0;
      flag_certain[f]      = 0;
      flag_may_be_set[f]   = 1;
      flag_may_be_clear[f] = flag_open[f];
      flag_changes[f]++;
    end
  endfunction

  function automatic realtime event_deadline(input realtime t);
    if (axi_mode != RUN)
      return FAR;
    if (t < axi_quiet_until)
      t = axi_quiet_until;
    return t + 10 * aclk_period + 0.002;
  endfunction

  // A certain event leaves the flag set unless a clear follows it. One
  // that may be lost leaves it as it was, or set.
  function automatic void flag_event(input int f, input bit maybe);
    realtime deadline;
    flag_resolve(f, $realtime);
    if (core_wipe_cycle >= 0 || axi_mode != RUN)
      maybe = 1;
    deadline = event_deadline($realtime);
    if (!flag_landing[f] || deadline > flag_deadline[f])
      flag_deadline[f] = deadline;
    if (!maybe) begin
      flag_open[f]    = 0;
      flag_certain[f] = 1;
    end
    else if (!flag_landing[f])
      flag_open[f] = flag_may_be_clear[f];
    flag_landing[f] = 1;
    flag_changes[f]++;
  endfunction

  function automatic void flag_clear(input int f, input realtime t);
    flag_resolve(f, t);
    flag_may_be_clear[f] = 1;
    if (flag_landing[f])
      flag_open[f] = 1;
    else
      flag_may_be_set[f] = 0;
    flag_clear_time[f] = t;
    flag_changes[f]++;
  endfunction

  // Requests held by a domain that goes into reset may be lost
  function automatic void flag_events_lost(input int f);
    if (flag_landing[f]) begin
      flag_certain[f] = 0;
      flag_open[f]    = 1;
      flag_changes[f]++;
    end
  endfunction

  // ====================================================================
  // Settings outcomes
  // ====================================================================

  // Where the crossing of the commit request leaves the copy open, each
  // possible outcome is kept until the pixels tell them apart.
  bit        outcome_live [OUTCOMES];
  settings_t outcome_settings [OUTCOMES];
  int        outcome_weights [OUTCOMES][64][5];
  bit        outcome_ack [OUTCOMES];
  int        outcome_request [OUTCOMES];
  realtime   outcome_request_time [OUTCOMES];
  int        outcome_pending [OUTCOMES];
  realtime   outcome_pending_until [OUTCOMES];
  realtime   commit_time = 0;

  // The loop bound is a variable so that the simulator keeps the loop
  // rolled instead of copying the weight arithmetic 320 times.
  int fractions = 64;

  function automatic void outcome_weigh(input int w);
    for (int f = 0; f < fractions; f++)
      for (int k = 0; k < taps; k++)
        outcome_weights[w][f][k] = weight(outcome_settings[w], taps, k, f);
  endfunction

  function automatic int outcomes_live();
    int n = 0;
    for (int w = 0; w < OUTCOMES; w++)
      n += outcome_live[w];
    return n;
  endfunction

  function automatic void outcomes_reset();
    for (int w = 0; w < OUTCOMES; w++)
      outcome_live[w] = 0;
    outcome_live[0]     = 1;
    outcome_settings[0] = default_settings(taps);
    outcome_ack[0]      = 0;
    outcome_request[0]  = REQ_NONE;
    outcome_pending[0]  = 0;
    outcome_weigh(0);
  endfunction

  function automatic bit outcome_same(input int a, input int b);
    return same_settings(outcome_settings[a], outcome_settings[b]) && outcome_ack[a] == outcome_ack[b]
        && outcome_request[a] == outcome_request[b] && outcome_pending[a] == outcome_pending[b]
        && (outcome_request[a] != REQ_FALLING || outcome_request_time[a] == outcome_request_time[b]);
  endfunction

  function automatic void outcomes_merge();
    for (int a = 0; a < OUTCOMES; a++)
      for (int b = a + 1; b < OUTCOMES; b++)
        if (outcome_live[a] && outcome_live[b] && outcome_same(a, b)) begin
          if (outcome_pending_until[b] > outcome_pending_until[a])
            outcome_pending_until[a] = outcome_pending_until[b];
          outcome_live[b] = 0;
        end
  endfunction

  // 0, 1 or EITHER, as the core sees the request at time t
  function automatic int request_seen(input int w, input realtime t);
    int edges;
    case (outcome_request[w])
      REQ_RISING: begin
        edges = int'($ceil((t - commit_time) / clk_period - 0.0001));
        if (edges <= 1)
          return 0;
        if (edges <= 4)
          return EITHER;
        return 1;
      end
      REQ_UNKNOWN:
        return EITHER;
      REQ_FALLING:
        return (t >= outcome_request_time[w]) ? 0 : EITHER;
      default:
        return 0;
    endcase
  endfunction

  function automatic void outcome_copy(input int from, input int to);
    outcome_live[to]          = 1;
    outcome_settings[to]      = outcome_settings[from];
    outcome_weights[to]       = outcome_weights[from];
    outcome_ack[to]           = outcome_ack[from];
    outcome_request[to]       = outcome_request[from];
    outcome_request_time[to]  = outcome_request_time[from];
    outcome_pending[to]       = outcome_pending[from];
    outcome_pending_until[to] = outcome_pending_until[from];
  endfunction

  function automatic void outcome_take_copy(input int w);
    outcome_settings[w]   = staged_settings();
    outcome_weigh(w);
    outcome_ack[w]           = 1;
    outcome_request[w]       = REQ_UNKNOWN;
    outcome_pending[w]       = EITHER;
    outcome_pending_until[w] = $realtime + 40 * aclk_period;
  endfunction

  function automatic int free_outcome();
    for (int w = 0; w < OUTCOMES; w++)
      if (!outcome_live[w])
        return w;
    return -1;
  endfunction

  // A frame that keeps the gap copies the staged settings where the core
  // sees the request. Inside the reset window the copy may also be lost.
  function automatic void outcomes_frame(input bit wiping);
    bit was_live [OUTCOMES];
    int seen;
    int spare;
    for (int w = 0; w < OUTCOMES; w++)
      was_live[w] = outcome_live[w];
    for (int w = 0; w < OUTCOMES; w++) begin
      if (!was_live[w] || !outcome_live[w] || outcome_ack[w])
        continue;
      seen = request_seen(w, $realtime);
      if (seen == 0)
        continue;
      if (seen == 1 && !wiping) begin
        outcome_take_copy(w);
        continue;
      end
      spare = free_outcome();
      if (spare < 0) begin
        outcomes_merge();
        spare = free_outcome();
      end
      if (spare < 0) begin
        fail("scoreboard: too many open settings outcomes");
        continue;
      end
      outcome_copy(w, spare);
      fork_outputs(w, spare);
      if (wiping) begin
        outcome_ack[spare]           = 1;
        outcome_request[spare]       = REQ_UNKNOWN;
        outcome_pending[spare]       = EITHER;
        outcome_pending_until[spare] = FAR;
      end
      else
        outcome_take_copy(spare);
    end
    outcomes_merge();
    if (outcomes_live() > outcomes_max)
      outcomes_max = outcomes_live();
  endfunction

  function automatic void outcomes_pending_time(input realtime t);
    for (int w = 0; w < OUTCOMES; w++)
      if (outcome_live[w] && outcome_pending[w] == EITHER && t > outcome_pending_until[w]) begin
        outcome_pending[w] = 0;
        outcome_ack[w]     = 0;
        outcome_request[w] = REQ_NONE;
      end
    outcomes_merge();
  endfunction

  // 0, 1 or EITHER
  function automatic int pending_now(input realtime t);
    bit can_be_low  = 0;
    bit can_be_high = 0;
    outcomes_pending_time(t);
    for (int w = 0; w < OUTCOMES; w++)
      if (outcome_live[w]) begin
        if (outcome_pending[w] != 1)
          can_be_low = 1;
        if (outcome_pending[w] != 0)
          can_be_high = 1;
      end
    return (can_be_low && can_be_high) ? EITHER : can_be_high;
  endfunction

  function automatic void pending_observed(input bit value);
    int kept = 0;
    for (int w = 0; w < OUTCOMES; w++)
      if (outcome_live[w] && (outcome_pending[w] == EITHER || outcome_pending[w] == value))
        kept++;
    if (kept == 0) begin
      fail($sformatf("STATUS.PENDING reads %0d, which no order of the commit handshake gives", value));
      return;
    end
    for (int w = 0; w < OUTCOMES; w++) begin
      if (!outcome_live[w])
        continue;
      if (outcome_pending[w] != EITHER && outcome_pending[w] != value) begin
        outcome_live[w] = 0;
        continue;
      end
      if (value == 0) begin
        outcome_pending[w] = 0;
        outcome_ack[w]     = 0;
        outcome_request[w] = REQ_NONE;
      end
    end
    outcomes_merge();
  endfunction

  // ====================================================================
  // Register model
  // ====================================================================

  logic [31:0] staged_value [19];
  logic [31:0] staged_known [19];
  bit          staged_full [19];

  function automatic int staged_index(input logic [7:0] address);
    int k;
    int j;
    case (address & 8'hFC)
      ADDR_KX: return 0;
      ADDR_KY: return 1;
      ADDR_U0: return 2;
      default: ;
    endcase
    if (address >= ADDR_COEF) begin
      k = (address - ADDR_COEF) / 16;
      j = ((address - ADDR_COEF) % 16) / 4;
      if (k < taps - 1)
        return 3 + 4 * k + j;
    end
    return -1;
  endfunction

  function automatic logic [31:0] staged_width(input int index);
    return (index < 3) ? 32'h00FF_FFFF : 32'h0000_03FF;
  endfunction

  function automatic bit staged_all();
    for (int i = 0; i < 3 + 4 * (taps - 1); i++)
      if (!staged_full[i])
        return 0;
    return 1;
  endfunction

  function automatic settings_t staged_settings();
    settings_t s;
    logic [9:0] raw;
    s    = default_settings(taps);
    s.kx = staged_value[0] & 32'hFFFFFF;
    s.ky = staged_value[1] & 32'hFFFFFF;
    s.u0 = staged_value[2] & 32'hFFFFFF;
    for (int k = 0; k < taps - 1; k++)
      for (int j = 0; j < 4; j++) begin
        raw          = staged_value[3 + 4 * k + j][9:0];
        s.coef[k][j] = $signed(raw);
      end
    return s;
  endfunction

  // ====================================================================
  // Core model state
  // ====================================================================

  // Writer, at the cycle each beat is accepted
  bit           writer_sync = 0;
  int           writer_line = 0;
  int           count_line  = 0;
  int           count_word  = 0;
  int           count_beat  = 0;
  int           writer_word = 0;
  int           writer_beat = 0;
  logic [383:0] writer_beats;
  int           last_beat_cycle [WORDS];
  int           last_resync_cycle = 0;

  typedef struct {
    int           kind;
    int           cycle;
    int           line;
    int           word;
    logic [383:0] data;
  } writer_event_t;

  writer_event_t writer_events [$];

  // Written words, as the read of a pixel strobed in cycle s sees them
  // (every completion up to cycle s-4)
  int           done_line = 0;
  int           done_word = 0;
  bit           done_whole = 0;
  logic [383:0] memory [WORDS];
  int           memory_line [WORDS];
  int           memory_cycle [WORDS];

  // Reader
  bit reader_pre = 0;
  int reader_line = 0;
  int release_cycle [WORDS];
  bit reader_resync = 0;
  int reader_change_cycle = -1000000;
  int reader_line_before = 0;

  // Strobe unit
  bit           frame_seen = 0;
  int           frame_cycle = 0;
  bit           line_started = 0;
  int           line_count = 0;
  int           pixel_x = 0;
  int           pixel_y = 0;
  int           last_pixel_cycle = 0;
  int           frame_number = 0;
  logic [383:0] capture_word;
  bit           capture_open = 0;

  // Scan mode, in which the macros neither read nor write
  localparam int SCAN_MARGIN = 8;
  logic          scan_level = 0;
  int            scan_change_cycle = -1000000;
  int            last_access_cycle = -1000000;

  typedef struct {
    int          strobe;
    int          x;
    int          y;
    int          line_id;
    logic [23:0] value [OUTCOMES];
    bit          open_value;
    bit          optional;
  } expected_t;

  expected_t expected [$];
  bit        optional_gone = 0;

  // Rate of the active part of each line
  int rate_line_id = -1;
  int rate_first = 0;
  int rate_last = 0;
  int rate_count = 0;

  function automatic void fork_outputs(input int from, input int to);
    for (int i = 0; i < expected.size(); i++)
      expected[i].value[to] = expected[i].value[from];
  endfunction

  function automatic void core_wipe();
    writer_sync       = 0;
    writer_line       = 0;
    writer_word       = 0;
    writer_beat       = 0;
    last_resync_cycle = -NEVER;
    writer_events.delete();
    done_line  = 0;
    done_word  = 0;
    done_whole = 0;
    for (int a = 0; a < WORDS; a++) begin
      memory_line[a]     = -1;
      memory_cycle[a]    = -NEVER;
      last_beat_cycle[a] = -NEVER;
      release_cycle[a]   = NEVER;
    end
    reader_pre       = 1;
    reader_line      = VIEW_LINES - 1;
    reader_resync    = 0;
    frame_seen       = 0;
    line_started     = 0;
    line_count       = 0;
    pixel_x          = 0;
    pixel_y          = 0;
    last_pixel_cycle = -1000000;
    capture_word     = '0;
    capture_open     = 0;
    for (int w = 0; w < OUTCOMES; w++)
      if (outcome_live[w]) begin
        outcome_settings[w] = default_settings(taps);
        outcome_weigh(w);
        outcome_ack[w] = 0;
        if (outcome_pending[w] == EITHER)
          outcome_pending_until[w] = FAR;
      end
    outcomes_merge();
  endfunction

  // ====================================================================
  // Core cycle
  // ====================================================================

  function automatic void core_cycle(input int c);
    bit seen_strobes;

    if (core_fall_new && core_fall_cycle <= c) begin
      core_fall_new = 0;
      // Outputs are judged only once the first reset has closed the ports
      if (core_mode == IDLE)
        core_judge_from = core_fall_cycle + 3;
      core_enter_reset(core_fall_cycle);
    end
    if (core_mode == IDLE)
      return;

    if (core_rise_new && core_rise_cycle <= c) begin
      core_rise_new = 0;
      if (trace)
        $display("scoreboard %0t: rst_n rose in core cycle %0d", $realtime, core_rise_cycle);
      flag_event(CORE_RESET, 0);
      flag_deadline[CORE_RESET] = event_deadline(core_rise_time + 4 * clk_period);
    end

    // Ports closed while the core is held
    if (core_mode == RESET && c >= core_fall_cycle + 3 && (core_rise_cycle < core_fall_cycle || c <= core_rise_cycle)) begin
      if (c_tready !== 1'b0)
        fail($sformatf("tile_ready is %b in core cycle %0d, %0d cycles after rst_n fell", c_tready, c, c - core_fall_cycle));
      if (c_ovalid !== 1'b0 || c_rgb !== '0)
        fail($sformatf("tcon_valid %b tcon_rgb %06h while the core is held in reset", c_ovalid, c_rgb));
    end

    if (c >= core_judge_from)
      check_output(c);

    scan_track(c);

    if (core_mode == RESET && core_rise_cycle >= core_fall_cycle && c == core_rise_cycle + 4)
      core_mode = RUN;

    seen_strobes = (core_mode == RUN) || (core_wipe_cycle >= 0 && c <= core_wipe_cycle);

    // Writer count before this cycle's beat
    count_line = writer_line;
    count_word = writer_word;
    count_beat = writer_beat;

    // Beats: seen while the logic runs, and from the release on
    if (c_tvalid === 1'b1 && c_tready === 1'b1) begin
      if (seen_strobes || (core_mode == RESET && core_rise_cycle >= core_fall_cycle && c > core_rise_cycle))
        take_beat(c);
    end
    if (c_tready === 1'bx && core_mode == RUN)
      fail("tile_ready is unknown");

    apply_writer_events(c);

    if (seen_strobes)
      take_strobes(c);
    else if (core_mode == RESET && core_rise_cycle >= core_fall_cycle && c > core_rise_cycle
             && (c_frame === 1'b1 || c_line === 1'b1 || c_pixel === 1'b1))
      fail("testbench: strobe driven while the core leaves reset, where the specification leaves it open");

    if (core_wipe_cycle >= 0 && c == core_wipe_cycle) begin
      core_wipe_cycle = -1;
      core_wipe();
    end
  endfunction

  function automatic void core_enter_reset(input int fall);
    if (trace)
      $display("scoreboard %0t: rst_n fell in core cycle %0d, %0d outputs pending", $realtime, fall, expected.size());
    core_mode       = RESET;
    core_wipe_cycle = fall + 3;
    optional_gone   = 0;
    for (int i = expected.size() - 1; i >= 0; i--) begin
      if (expected[i].strobe + LATENCY >= fall + 3)
        expected.delete(i);
      else if (expected[i].strobe + LATENCY >= fall + 1)
        expected[i].optional = 1;
    end
    for (int f = 0; f < 4; f++)
      flag_events_lost(f);
  endfunction

  // The macro access of a beat or a read lands a few cycles after it is
  // taken, so the tests keep scan_mode steady around every access.
  function automatic void scan_track(input int c);
    if (c_scan === scan_level)
      return;
    if ($isunknown(c_scan))
      fail("scan_mode is unknown");
    else if (c - last_access_cycle <= SCAN_MARGIN)
      fail($sformatf("testbench: scan_mode changed in core cycle %0d, %0d cycles after a view memory access", c,
                     c - last_access_cycle));
    scan_level        = c_scan;
    scan_change_cycle = c;
  endfunction

  function automatic void scan_access(input int c);
    if (c - scan_change_cycle <= SCAN_MARGIN)
      fail($sformatf("testbench: view memory access in core cycle %0d, %0d cycles after scan_mode changed", c,
                     c - scan_change_cycle));
    last_access_cycle = c;
  endfunction

  // ====================================================================
  // Output check
  // ====================================================================

  function automatic void check_output(input int c);
    expected_t item;
    int        latency;
    int        matched;

    if (c_ovalid === 1'bx || c_ovalid === 1'bz) begin
      if (core_mode == RUN)
        fail("tcon_valid is unknown");
      return;
    end

    if (c_ovalid) begin
      if (expected.size() == 0) begin
        fail($sformatf("tcon_valid in cycle %0d without a pixel strobe behind it (rgb %06h)", c, c_rgb));
        return;
      end
      item    = expected.pop_front();
      latency = c - item.strobe;
      if (latency != LATENCY)
        fail($sformatf("pixel (%0d, %0d) strobed in cycle %0d came out after %0d cycles", item.x, item.y, item.strobe, latency));
      if (latency > latency_max)
        latency_max = latency;
      if (item.optional && optional_gone)
        fail("a pixel came out after the port had closed for the reset");
      if ($isunknown(c_rgb))
        fail($sformatf("tcon_rgb unknown for pixel (%0d, %0d)", item.x, item.y));
      pixels_checked++;
      if (item.open_value)
        pixels_open++;
      else begin
        matched = 0;
        for (int w = 0; w < OUTCOMES; w++)
          if (outcome_live[w] && item.value[w] === c_rgb)
            matched++;
        if (matched == 0) begin
          for (int w = 0; w < OUTCOMES; w++)
            if (outcome_live[w]) begin
              fail($sformatf("pixel (%0d, %0d) strobed in cycle %0d is %06h, expected %06h (%s)", item.x, item.y,
                             item.strobe, c_rgb, item.value[w], settings_text(outcome_settings[w], taps)));
              break;
            end
        end
        else
          for (int w = 0; w < OUTCOMES; w++)
            if (outcome_live[w] && item.value[w] !== c_rgb)
              outcome_live[w] = 0;
      end
      rate_count_pixel(item.line_id, c);
    end
    else begin
      if (c_rgb !== '0)
        fail($sformatf("tcon_rgb is %06h in cycle %0d while tcon_valid is low", c_rgb, c));
      while (expected.size() > 0 && expected[0].strobe + LATENCY <= c && expected[0].optional) begin
        void'(expected.pop_front());
        optional_gone = 1;
      end
      while (expected.size() > 0 && expected[0].strobe + LATENCY < c - 4) begin
        item = expected.pop_front();
        fail($sformatf("no output for pixel (%0d, %0d) strobed in cycle %0d", item.x, item.y, item.strobe));
      end
    end
  endfunction

  function automatic void rate_count_pixel(input int line_id, input int c);
    if (line_id != rate_line_id) begin
      rate_flush();
      rate_line_id = line_id;
      rate_first   = c;
      rate_count   = 0;
    end
    rate_last = c;
    rate_count++;
  endfunction

  function automatic void rate_flush();
    if (rate_line_id >= 0 && rate_count > 0) begin
      rate_pixels += rate_count;
      rate_cycles += rate_last - rate_first + 1;
    end
    rate_line_id = -1;
    rate_count   = 0;
  endfunction

  // ====================================================================
  // Writer
  // ====================================================================

  function automatic void take_beat(input int c);
    bit expect_sof;
    bit expect_eol;

    beats_seen++;
    if ($isunknown({c_sof, c_eol})) begin
      fail("tile_sof or tile_eol unknown on an accepted beat");
      return;
    end
    // While discarding, a beat with tile_sof can only be beat (0, 0, 0), so
    // the write-behind rule applies to it. A tile_sof out of place is not
    // judged, because its acceptance was decided for another position.
    if (!writer_sync) begin
      if (c_sof) begin
        check_gate(c, 0, 0);
        writer_resync(c);
      end
      return;
    end
    expect_sof = (writer_line == 0 && writer_word == 0 && writer_beat == 0);
    expect_eol = (writer_word == WORDS - 1 && writer_beat == 2);
    if (c_sof == expect_sof && c_eol == expect_eol) begin
      check_gate(c, writer_line, writer_word);
      writer_store(c);
    end
    else begin
      flag_event(FRAMING, 0);
      if (c_sof)
        writer_resync(c);
      else
        writer_sync = 0;
    end
  endfunction

  function automatic void writer_resync(input int c);
    if (c_eol)
      flag_event(FRAMING, 0);
    writer_sync       = 1;
    writer_line       = 0;
    writer_word       = 0;
    writer_beat       = 0;
    last_resync_cycle = c;
    reader_changes(c);
    reader_resync     = 1;
    writer_events.push_back('{EV_RESYNC, c, 0, 0, '0});
    writer_store(c);
  endfunction

  function automatic void writer_store(input int c);
    scan_access(c);
    // A beat taken in scan_mode counts as written but leaves the macros as
    // they were
    if (c_scan === 1'b1)
      writer_beats[128 * writer_beat +: 128] = memory[writer_word][128 * writer_beat +: 128];
    else
      writer_beats[128 * writer_beat +: 128] = c_tdata;
    last_beat_cycle[writer_word] = c;
    if (writer_beat == 2)
      writer_events.push_back('{EV_COMPLETE, c, writer_line, writer_word, writer_beats});
    writer_beat++;
    if (writer_beat == 3) begin
      writer_beat = 0;
      writer_word++;
      if (writer_word == WORDS) begin
        writer_word = 0;
        writer_line = (writer_line + 1) % VIEW_LINES;
      end
    end
  endfunction

  function automatic int reader_view();
    return (reader_pre || reader_resync) ? VIEW_LINES - 1 : reader_line;
  endfunction

  // Call before the reader position changes in cycle c
  function automatic void reader_changes(input int c);
    reader_line_before  = reader_view();
    reader_change_cycle = c;
  endfunction

  // Write-behind-read: word a of line v+1 only after word a of line v is
  // released, and never line v+2. A line that the reader's move in the
  // previous cycle has just closed may still take one beat, because a
  // registered tile_ready cannot follow that strobe any sooner.
  function automatic void check_gate(input int c, input int line, input int word);
    int  v;
    bit  released;
    v        = reader_view();
    released = (reader_pre || reader_resync) ? 1 : release_cycle[word] < c;
    if (line == (v + 1) % VIEW_LINES && !released)
      fail($sformatf("beat of word %0d of view line %0d accepted in cycle %0d before the reader released that word of line %0d",
                     word, line, c, v));
    if (line == (v + 2) % VIEW_LINES && !(c == reader_change_cycle + 1 && line != (reader_line_before + 2) % VIEW_LINES))
      fail($sformatf("beat of view line %0d accepted in cycle %0d while the reader is on view line %0d", line, c, v));
  endfunction

  function automatic void apply_writer_events(input int c);
    writer_event_t e;
    while (writer_events.size() > 0 && writer_events[0].cycle <= c - 4) begin
      e = writer_events.pop_front();
      if (e.kind == EV_RESYNC) begin
        done_line  = 0;
        done_word  = 0;
        done_whole = 0;
      end
      else begin
        memory[e.word]       = e.data;
        memory_line[e.word]  = e.line;
        memory_cycle[e.word] = e.cycle;
        done_line            = e.line;
        done_word            = e.word + 1;
        if (done_word == WORDS) begin
          done_word  = 0;
          done_line  = (e.line + 1) % VIEW_LINES;
          done_whole = 1;
        end
      end
    end
  endfunction

  // A word begun for the next view line holds beats of two lines
  function automatic bit word_written(input int v, input int a);
    if (done_line == v && done_word > a)
      return 1;
    if (done_line == (v + 1) % VIEW_LINES && done_word <= a && done_whole
        && count_line == (v + 1) % VIEW_LINES
        && (count_word < a || (count_word == a && count_beat == 0)))
      return 1;
    return 0;
  endfunction

  // ====================================================================
  // Strobes
  // ====================================================================

  function automatic void take_strobes(input int c);
    int count;
    if ($isunknown({c_frame, c_line, c_pixel})) begin
      fail("tcon strobe unknown");
      return;
    end
    count = c_frame + c_line + c_pixel;
    if (count == 0)
      return;
    if (count > 1)
      flag_event(STROBE, 0);
    if (c_frame)
      take_frame(c);
    else if (c_line)
      take_line(c);
    else
      take_pixel(c);
  endfunction

  function automatic void take_frame(input int c);
    bit gap_kept;
    if (frame_seen) begin
      if (line_started && pixel_x < PANEL_WIDTH)
        flag_event(STROBE, 0);
      if (line_count < PANEL_HEIGHT)
        flag_event(STROBE, 0);
    end
    gap_kept = (c - last_pixel_cycle >= 4);
    if (!gap_kept)
      flag_event(STROBE, 0);
    else
      outcomes_frame(core_wipe_cycle >= 0);
    if (trace)
      for (int w = 0; w < OUTCOMES; w++)
        if (outcome_live[w])
          $display("scoreboard %0t: frame in cycle %0d, outcome %0d ack %0d request %0d pending %0d: %s", $realtime, c, w,
                   outcome_ack[w], outcome_request[w], outcome_pending[w], settings_text(outcome_settings[w], taps));
    reader_changes(c);
    frame_seen    = 1;
    frame_cycle   = c;
    line_started  = 0;
    line_count    = 0;
    pixel_x       = 0;
    reader_pre    = 1;
    reader_resync = 0;
    frame_number++;
  endfunction

  function automatic void take_line(input int c);
    int v;
    if (!frame_seen || c - frame_cycle < 4) begin
      flag_event(STROBE, 0);
      return;
    end
    if (line_started && pixel_x < PANEL_WIDTH)
      flag_event(STROBE, 0);
    if (line_count >= PANEL_HEIGHT)
      flag_event(STROBE, 0);
    pixel_y      = line_count;
    line_count++;
    line_started = 1;
    pixel_x      = 0;
    if (pixel_y >= PANEL_HEIGHT) begin
      reader_changes(c);
      reader_pre = 1;
      return;
    end
    v = pixel_y / 4;
    if (reader_pre || v != reader_line) begin
      reader_changes(c);
      reader_pre  = 0;
      reader_line = v;
      for (int a = 0; a < WORDS; a++)
        release_cycle[a] = NEVER;
    end
  endfunction

  function automatic void take_pixel(input int c);
    int        x;
    int        y;
    int        a;
    int        v;
    bit        zero;
    bit        open_value;
    expected_t item;

    if (!frame_seen || !line_started) begin
      flag_event(STROBE, 0);
      return;
    end
    x = pixel_x;
    y = pixel_y;
    pixel_x++;
    last_pixel_cycle = c;
    if (x >= PANEL_WIDTH)
      flag_event(STROBE, 0);

    if (x % 4 == 0) begin
      scan_access(c);
      a          = x / 4;
      v          = y / 4;
      zero       = 0;
      open_value = 0;
      if (x >= PANEL_WIDTH || y >= PANEL_HEIGHT)
        zero = 1;
      else if (!word_written(v, a))
        zero = 1;
      else begin
        if (memory_line[a] != v)
          fail($sformatf("scoreboard: word %0d counts as written for view line %0d but holds line %0d", a, v, memory_line[a]));
        // A later beat to this address may already be in the macro
        if (last_beat_cycle[a] > memory_cycle[a])
          open_value = 1;
        // The specification leaves open whether a resynchronization clears
        // the completed position at once or with the 4-cycle rule
        if (last_resync_cycle >= c - 3)
          open_value = 1;
      end
      if (zero) begin
        underrun_reads++;
        flag_event(UNDERRUN, 0);
      end
      else if (open_value)
        flag_event(UNDERRUN, 1);
      // A read in scan_mode leaves the macro output as it was, and a word
      // kept through scan_mode may never have been written
      if (!zero && (c_scan === 1'b1 || $isunknown(memory[a])))
        open_value = 1;
      capture_word = zero ? '0 : memory[a];
      capture_open = open_value;
      if (y < PANEL_HEIGHT && x < PANEL_WIDTH && y % 4 == 3 && !reader_pre && release_cycle[a] == NEVER)
        release_cycle[a] = c;
    end

    // Outputs of strobes inside the reset window never come out
    if (core_wipe_cycle >= 0)
      return;
    item.strobe     = c;
    item.x          = x;
    item.y          = y;
    item.line_id    = frame_number * 4096 + y;
    item.open_value = capture_open;
    item.optional   = 0;
    for (int w = 0; w < OUTCOMES; w++)
      item.value[w] = outcome_live[w] ? outcome_pixel(w, x, y, capture_word) : 24'h0;
    expected.push_back(item);
  endfunction

  function automatic logic [23:0] outcome_pixel(input int w, input int x, input int y, input logic [383:0] word);
    logic [23:0] rgb;
    int          l;
    int          view;
    int          f;
    longint      p;
    longint      q;
    int          d;
    if (word == '0)
      return 24'h0;
    for (int c = 0; c < 3; c++) begin
      l    = lens(outcome_settings[w], x, y, c);
      view = (l >> 20) & 15;
      f    = (l >> 14) & 63;
      p    = 0;
      for (int k = 0; k < taps; k++) begin
        d = word[128 * c + 8 * ((view + tap_offset(taps, k)) & 15) +: 8];
        p += longint'(d) * outcome_weights[w][f][k];
      end
      q = (p + 256) >>> 9;
      if (q < 0)
        q = 0;
      if (q > 255)
        q = 255;
      rgb[23 - 8 * c -: 8] = q[7:0];
    end
    return rgb;
  endfunction

  // ====================================================================
  // AXI side
  // ====================================================================

  bit          write_aw = 0;
  bit          write_w = 0;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [1:0]  write_response;
  bit          bvalid_before = 0;

  bit          read_open = 0;
  bit          read_answered = 0;
  logic [7:0]  read_address;
  logic [31:0] read_value;
  logic [31:0] read_mask;
  logic [1:0]  read_response;
  bit          read_status = 0;
  realtime     read_time = 0;
  bit          read_allow0 [4];
  bit          read_allow1 [4];
  int          read_changes [4];
  int          read_pending = 0;
  logic [31:0] read_seen_data;
  logic [1:0]  read_seen_response;

  function automatic void axi_wipe();
    write_aw      = 0;
    write_w       = 0;
    bvalid_before = 0;
    read_open     = 0;
    read_answered = 0;
    for (int i = 0; i < 19; i++)
      staged_full[i] = 0;
  endfunction

  function automatic void axi_cycle(input int m);
    bit closed;

    if (axi_fall_new && axi_fall_cycle <= m) begin
      axi_fall_new = 0;
      if (axi_mode == IDLE) begin
        // The port is judged once the first reset has closed it
        axi_judge_from = axi_fall_cycle + 3;
        for (int f = 0; f < 4; f++) begin
          flag_may_be_clear[f] = 1;
          flag_may_be_set[f]   = 0;
          flag_landing[f]      = 0;
          flag_certain[f]      = 0;
        end
        for (int i = 0; i < 19; i++)
          staged_known[i] = '0;
        if (core_mode == IDLE)
          outcomes_reset();
      end
      axi_mode = RESET;
    end
    if (axi_mode == IDLE)
      return;

    if (axi_rise_new && axi_rise_cycle <= m) begin
      axi_rise_new    = 0;
      axi_quiet_until = axi_rise_time + 4 * aclk_period;
    end

    closed = (axi_mode == RESET && m >= axi_fall_cycle + 3 && (axi_rise_cycle < axi_fall_cycle || m <= axi_rise_cycle));

    if (axi_mode == RESET && m == axi_fall_cycle + 3)
      axi_reset_effect();
    if (axi_mode == RESET && axi_rise_cycle >= axi_fall_cycle && m > axi_rise_cycle && m > axi_fall_cycle + 3) begin
      axi_mode = RUN;
      for (int f = 0; f < 4; f++)
        if (flag_deadline[f] >= FAR)
          flag_deadline[f] = axi_quiet_until + 10 * aclk_period + 0.002;
    end

    if (m < axi_judge_from)
      return;
    if (closed) begin
      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
        fail($sformatf("AXI port open while s_axi_aresetn holds it (awready %b wready %b arready %b bvalid %b rvalid %b)",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      bvalid_before = 0;
      return;
    end
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
      if (axi_mode == RUN)
        fail("AXI handshake output unknown");
      return;
    end

    axi_b_channel();
    axi_aw_w_channels();
    axi_r_channel();
    axi_ar_channel();
  endfunction

  function automatic void axi_reset_effect();
    axi_wipe();
    // Flags clear, but a request that the core still holds may set its
    // flag once the register domain is out of reset
    for (int f = 0; f < 4; f++) begin
      flag_events_lost(f);
      flag_may_be_clear[f] = 1;
      flag_may_be_set[f]   = flag_landing[f];
      if (flag_landing[f])
        flag_deadline[f] = FAR;
    end
    // The request register is cleared, and the core sees it low well
    // within the minimum reset length.
    for (int w = 0; w < OUTCOMES; w++)
      if (outcome_live[w]) begin
        if (outcome_request[w] == REQ_RISING || outcome_request[w] == REQ_UNKNOWN) begin
          outcome_request[w]      = REQ_FALLING;
          outcome_request_time[w] = $realtime + 2 * aclk_period + 4 * clk_period;
        end
        outcome_pending[w] = 0;
        outcome_ack[w]     = 0;
      end
    outcomes_merge();
  endfunction

  function automatic void axi_b_channel();
    if (s_axi_bvalid) begin
      if (!bvalid_before) begin
        if (!write_aw || !write_w)
          fail("bvalid rose before both write address and write data were accepted");
        else
          write_effect();
        write_response = s_axi_bresp;
      end
      else if (s_axi_bresp !== write_response)
        fail("bresp changed while bvalid waited for bready");
      if (s_axi_awready || s_axi_wready)
        fail("awready or wready high while a write response is outstanding");
      if (s_axi_bready) begin
        write_aw = 0;
        write_w  = 0;
      end
    end
    else if (bvalid_before)
      fail("bvalid fell before bready");
    bvalid_before = s_axi_bvalid && !s_axi_bready;
  endfunction

  function automatic void axi_aw_w_channels();
    if (s_axi_awvalid === 1'b1 && s_axi_awready) begin
      if (write_aw)
        fail("a second write address accepted while a write is in progress");
      write_aw      = 1;
      write_address = s_axi_awaddr;
    end
    if (s_axi_wvalid === 1'b1 && s_axi_wready) begin
      if (write_w)
        fail("a second write data beat accepted while a write is in progress");
      write_w      = 1;
      write_data   = s_axi_wdata;
      write_strobe = s_axi_wstrb;
    end
  endfunction

  // The write takes effect at the edge at which bvalid rose
  function automatic void write_effect();
    logic [7:0]  address;
    int          index;
    int          pending;
    logic [1:0]  expect_response;
    logic [31:0] mask;
    logic [31:0] width;

    axi_writes++;
    address = write_address & 8'hFC;
    index   = staged_index(address);
    pending = pending_now(aclk_edge);

    if (address == ADDR_STATUS) begin
      expect_response = OKAY;
      if (write_strobe[0])
        for (int f = 0; f < 4; f++)
          if (write_data[f])
            flag_clear(f, aclk_edge);
    end
    else if (address == ADDR_CTRL || index >= 0) begin
      if (pending == EITHER) begin
        if (s_axi_bresp !== OKAY && s_axi_bresp !== SLVERR)
          fail($sformatf("bresp %b for a write to %02h", s_axi_bresp, write_address));
        pending = (s_axi_bresp === SLVERR);
        pending_observed(pending);
      end
      if (pending == 1)
        expect_response = SLVERR;
      else if (address == ADDR_CTRL) begin
        if (write_strobe[0] && write_data[0]) begin
          if (staged_all()) begin
            expect_response = OKAY;
            commit(aclk_edge);
          end
          else
            expect_response = SLVERR;
        end
        else
          expect_response = OKAY;
      end
      else begin
        expect_response     = OKAY;
        width               = staged_width(index);
        mask                = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}} & width;
        staged_value[index] = (staged_value[index] & ~mask) | (write_data & mask);
        staged_known[index] = staged_known[index] | mask;
        if ((mask & width) == width)
          staged_full[index] = 1;
      end
    end
    else
      expect_response = SLVERR;

    if (s_axi_bresp !== expect_response)
      fail($sformatf("write of %08h (strobes %b) to %02h answered %b, expected %b", write_data, write_strobe,
                     write_address, s_axi_bresp, expect_response));
  endfunction

  function automatic void commit(input realtime t);
    if (trace)
      $display("scoreboard %0t: COMMIT request rises", t);
    commit_time = t;
    for (int w = 0; w < OUTCOMES; w++)
      if (outcome_live[w]) begin
        outcome_request[w] = REQ_RISING;
        outcome_ack[w]     = 0;
        outcome_pending[w] = 1;
      end
    outcomes_merge();
  endfunction

  function automatic void axi_r_channel();
    if (s_axi_rvalid) begin
      if (!read_open)
        fail("rvalid without an accepted read address");
      else if (!read_answered) begin
        read_answered      = 1;
        read_seen_data     = s_axi_rdata;
        read_seen_response = s_axi_rresp;
        check_read();
      end
      else if (s_axi_rdata !== read_seen_data || s_axi_rresp !== read_seen_response)
        fail("rdata or rresp changed while rvalid waited for rready");
      if (s_axi_rready) begin
        read_open     = 0;
        read_answered = 0;
      end
    end
    else if (read_answered)
      fail("rvalid fell before rready");
  endfunction

  function automatic void axi_ar_channel();
    logic [7:0] address;
    int         index;
    if (!(s_axi_arvalid === 1'b1 && s_axi_arready))
      return;
    if (read_open)
      fail("a second read address accepted while a read is in progress");
    axi_reads++;
    read_open     = 1;
    read_answered = 0;
    read_address  = s_axi_araddr;
    read_time     = aclk_edge + aclk_period;
    read_status   = 0;
    read_mask     = 32'hFFFF_FFFF;
    read_response = OKAY;
    address       = s_axi_araddr & 8'hFC;
    index         = staged_index(address);
    if (address == ADDR_CTRL)
      read_value = 0;
    else if (address == ADDR_STATUS) begin
      read_status = 1;
      read_value  = '0;
      for (int f = 0; f < 4; f++) begin
        flag_resolve(f, read_time);
        read_allow0[f]  = flag_may_be_clear[f];
        read_allow1[f]  = flag_may_be_set[f] || flag_landing[f];
        read_changes[f] = flag_changes[f];
      end
      read_pending       = pending_now(read_time);
      read_value[STAGED] = staged_all();
      read_mask[3:0]   = 4'b0;
      read_mask[PENDING]  = (read_pending != 2);
      read_value[PENDING] = (read_pending == 1);
    end
    else if (address == ADDR_INFO) begin
      read_value = {20'h0, 4'hF, 4'h0, 4'(taps)};
      if (taps == 0)
        read_mask = 32'hFFFF_FFF0;
    end
    else if (index >= 0) begin
      read_value = staged_value[index] & staged_width(index);
      read_mask  = staged_known[index] | ~staged_width(index);
    end
    else if (taps == 0 && address >= ADDR_COEF) begin
      read_mask     = 0;
      read_response = 2'bxx;
    end
    else begin
      read_value    = 0;
      read_response = SLVERR;
    end
  endfunction

  function automatic void check_read();
    logic [31:0] data;
    data = read_seen_data;
    if (read_response !== 2'bxx && read_seen_response !== read_response)
      fail($sformatf("read of %02h answered %b, expected %b", read_address, read_seen_response, read_response));
    if ($isunknown(data & read_mask) || ((data ^ read_value) & read_mask) != 0)
      fail($sformatf("read of %02h gave %08h, expected %08h (bits checked %08h)", read_address, data, read_value, read_mask));
    if ((read_address & 8'hFC) == ADDR_INFO && taps == 0) begin
      if (data[3:0] < 3 || data[3:0] > 5)
        fail($sformatf("INFO.TAPS is %0d, outside 3 to 5", data[3:0]));
      else begin
        taps = data[3:0];
        outcomes_reset();
      end
    end
    if (read_status) begin
      for (int f = 0; f < 4; f++)
        status_observed(f, data[f]);
      if (read_pending == EITHER && !$isunknown(data[PENDING]))
        pending_observed(data[PENDING]);
    end
  endfunction

  function automatic void status_observed(input int f, input logic value);
    string names [4] = '{"UNDERRUN", "STROBE", "FRAMING", "CORE_RESET"};
    if (value === 1'bx || value === 1'bz) begin
      fail($sformatf("STATUS.%s unknown", names[f]));
      return;
    end
    if ((value && !read_allow1[f]) || (!value && !read_allow0[f])) begin
      fail($sformatf("STATUS.%s reads %0d, expected %0d", names[f], value, !value));
      return;
    end
    // A zero read while an event is landing means it lands later. A clear
    // at the edge that sampled that zero loses to the set.
    if (flag_changes[f] == read_changes[f]) begin
      flag_may_be_clear[f] = !value;
      flag_may_be_set[f]   = value;
      flag_open[f]         = value ? 0 : !flag_certain[f];
    end
    else if (flag_changes[f] == read_changes[f] + 1 && !value && flag_landing[f] && flag_certain[f]
             && flag_clear_time[f] > read_time - 0.01 && flag_clear_time[f] < read_time + 0.01)
      flag_open[f] = 0;
  endfunction

  // ====================================================================
  // Start
  // ====================================================================

  initial begin
    core_mode = IDLE;
    axi_mode  = IDLE;
    taps      = 0;
    for (int f = 0; f < 4; f++) begin
      flag_may_be_clear[f] = 1;
      flag_may_be_set[f]   = 1;
      flag_landing[f]      = 0;
      flag_certain[f]      = 0;
      flag_open[f]         = 0;
      flag_changes[f]      = 0;
    end
    for (int i = 0; i < 19; i++) begin
      staged_value[i] = '0;
      staged_known[i] = '0;
      staged_full[i]  = 0;
    end
    outcomes_reset();
    core_wipe();
  end

endmodule

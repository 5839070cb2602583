// ======================================================================
// lfva_tb.sv  Self-checking top-level testbench of Adze-LFVA
// ======================================================================

`timescale 1ns/1ps

module lfva_tb;

  import lfva_tb_pkg::*;

  // ====================================================================
  // Clocks, resets and ports
  // ====================================================================

  logic         clk = 0;
  logic         s_axi_aclk = 0;
  logic         rst_n = 1;
  logic         s_axi_aresetn = 1;

  logic [127:0] tile_data = '0;
  logic         tile_valid = 0;
  logic         tile_sof = 0;
  logic         tile_eol = 0;
  wire          tile_ready;

  logic         tcon_frame = 0;
  logic         tcon_line = 0;
  logic         tcon_pixel = 0;
  wire  [23:0]  tcon_rgb;
  wire          tcon_valid;

  logic [7:0]   s_axi_awaddr = '0;
  logic         s_axi_awvalid = 0;
  wire          s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 0;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  logic         s_axi_bready = 0;
  logic [7:0]   s_axi_araddr = '0;
  logic         s_axi_arvalid = 0;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  logic         s_axi_rready = 0;

  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  lfva dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .tile_data     (tile_data),
    .tile_valid    (tile_valid),
    .tile_sof      (tile_sof),
    .tile_eol      (tile_eol),
    .tile_ready    (tile_ready),
    .tcon_frame    (tcon_frame),
    .tcon_line     (tcon_line),
    .tcon_pixel    (tcon_pixel),
    .tcon_rgb      (tcon_rgb),
    .tcon_valid    (tcon_valid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Every port of the scoreboard watches the signal of its own name
  lfva_scoreboard scoreboard (.*);

  // ====================================================================
  // Run options
  // ====================================================================

  string   test_name;
  string   case_list;
  int      seed = 0;
  int      taps_seen = 0;
  longint  clk_ps = 0;
  longint  aclk_ps = 0;
  longint  aclk_start_ps = 0;
  realtime drive_clk = 0;
  realtime drive_aclk = 0;
  realtime min_reset = 0;

  initial begin
    real period;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", case_list))
      case_list = "";
    if (!$value$plusargs("period_ns=%f", period))
      period = 8.51;
    random_seed(seed * 7919 + name_hash(test_name));
    clk_ps  = longint'(period * 1000.0);
    // Twice the core period plus an odd offset keeps the clocks apart,
    // and the starting phase differs from run to run.
    aclk_ps       = 2 * clk_ps + 7;
    aclk_start_ps = 100 + random_next() % aclk_ps;
    clk_period    = clk_ps / 1000.0;
    aclk_period   = aclk_ps / 1000.0;
    drive_clk     = 0.15 * clk_period;
    drive_aclk    = 0.1 * aclk_period;
    min_reset     = (16 * clk_period > 8 * aclk_period) ? 16 * clk_period : 8 * aclk_period;
    min_reset     = min_reset + 0.001;
  end

  function automatic int unsigned name_hash(input string text);
    int unsigned h = 2166136261;
    for (int i = 0; i < text.len(); i++)
      h = (h ^ text[i]) * 16777619;
    return h;
  endfunction

  initial begin
    #0.001;
    forever begin
      #((clk_ps / 2) / 1000.0) clk = 1;
      #((clk_ps - clk_ps / 2) / 1000.0) clk = 0;
    end
  end

  initial begin
    #0.001;
    #(aclk_start_ps / 1000.0);
    forever begin
      #((aclk_ps / 2) / 1000.0) s_axi_aclk = 1;
      #((aclk_ps - aclk_ps / 2) / 1000.0) s_axi_aclk = 0;
    end
  end

  int cycle = 0;
  int acycle = 0;

  always @(posedge clk)
    cycle++;

  always @(posedge s_axi_aclk)
    acycle++;

  always @(posedge clk)
    scan_in <= random_next();

  // Output record for the tests' own checks
  logic        output_valid [256];
  logic [23:0] output_rgb [256];

  always @(negedge clk) begin
    output_valid[cycle % 256] = tcon_valid;
    output_rgb[cycle % 256]   = tcon_rgb;
  end

  // ====================================================================
  // Watchdog and verdict
  // ====================================================================

  realtime watchdog_ns = 4.0e6;

  initial begin
    longint limit_us;
    #1;
    if ($value$plusargs("watchdog_us=%d", limit_us))
      watchdog_ns = limit_us * 1000.0;
    while ($realtime < watchdog_ns)
      #1000;
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_ns / 1000.0));
    finish_run();
  end

  always @(errors)
    while (error_messages.size() > 0) begin
      $display("%s", error_messages.pop_front());
      if (errors >= error_limit && error_messages.size() == 0)
        $display("ERROR further errors are counted only");
    end

  string section_name = "start";
  bit    trace = 0;

  initial
    trace = $test$plusargs("trace");

  function automatic void section(input string name);
    section_name = name;
    if (trace)
      $display("section %0t: %s", $realtime, name);
  endfunction

  function automatic void check(input bit condition, input string text);
    if (!condition)
      fail(text);
  endfunction

  task automatic finish_run();
    scoreboard.rate_flush();
    while (error_messages.size() > 0)
      $display("%s", error_messages.pop_front());
    $display("----------------------------------------------------------------");
    $display("test %s seed %0d  TAPS %0d  clk %0.3f ns  s_axi_aclk %0.3f ns", test_name, seed, taps_seen, clk_period, aclk_period);
    $display("cycles %0d  pixels checked %0d (%0d with an open value)  beats %0d", cycle, pixels_checked, pixels_open, beats_seen);
    $display("AXI writes %0d  reads %0d  underrun reads %0d  settings outcomes at most %0d", axi_writes, axi_reads,
             underrun_reads, outcomes_max);
    $display("last section: %s", section_name);
    $display("errors %0d", errors);
    if (errors == 0 && pixels_checked == 0)
      $display("BENCH FAIL no pixel was checked");
    else if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // ====================================================================
  // Core side stimulus
  // ====================================================================

  // Every core-side driver acts shortly after a rising edge of clk
  realtime clk_aligned = -1;
  realtime aclk_aligned = -1;

  task automatic next_cycle();
    @(posedge clk);
    #(drive_clk);
    clk_aligned = $realtime;
  endtask

  task automatic align_clk();
    if ($realtime != clk_aligned)
      next_cycle();
  endtask

  task automatic idle(input int n);
    repeat (n)
      next_cycle();
  endtask

  task automatic wait_cycle(input int c);
    while (cycle < c)
      next_cycle();
  endtask

  // Strobes stop while a core reset is released, where the specification
  // leaves open whether the logic sees them
  int quiet_from  = 32'h7FFF_FFFF;
  int quiet_until = -1;

  // One process drives the strobes, so that each call site stays small
  logic [2:0] strobe_pattern;
  int         strobe_count = 0;
  int         strobes_issued = 0;
  int         strobes_done = 0;

  initial begin : strobe_port
    bit f;
    bit l;
    bit p;
    forever begin
      wait (strobes_issued > strobes_done);
      align_clk();
      repeat (strobe_count) begin
        {f, l, p} = strobe_pattern;
        if (cycle >= quiet_from && cycle < quiet_until)
          {f, l, p} = 3'b000;
        tcon_frame = f;
        tcon_line  = l;
        tcon_pixel = p;
        next_cycle();
        tcon_frame = 0;
        tcon_line  = 0;
        tcon_pixel = 0;
      end
      strobes_done++;
    end
  end

  task automatic drive_strobes(input logic [2:0] pattern, input int count);
    if (count <= 0)
      return;
    strobe_pattern = pattern;
    strobe_count   = count;
    strobes_issued++;
    wait (strobes_done == strobes_issued);
  endtask

  task automatic strobe(input bit f, input bit l, input bit p);
    drive_strobes({f, l, p}, 1);
  endtask

  task automatic frame();
    strobe(1, 0, 0);
  endtask

  task automatic line_strobe();
    strobe(0, 1, 0);
  endtask

  task automatic pixels(input int n);
    drive_strobes(3'b001, n);
  endtask

  task automatic panel_line(input int n);
    line_strobe();
    pixels(n);
  endtask

  task automatic frame_and_line();
    frame();
    idle(3);
    line_strobe();
  endtask

  // Output of the pixel strobed in cycle s, once it is due
  task automatic output_of(input int s, output logic valid, output logic [23:0] rgb);
    wait_cycle(s + LATENCY + 1);
    valid = output_valid[(s + LATENCY) % 256];
    rgb   = output_rgb[(s + LATENCY) % 256];
  endtask

  // ====================================================================
  // Fetcher
  // ====================================================================

  typedef struct {
    int unsigned seed;
    int          line;
    int          word;
    int          beat;
    int          count;
    int          sof;
    int          eol;
  } segment_t;

  segment_t segments [$];
  bit       fetch_random = 0;
  bit       fetch_flush = 0;
  int       fetch_stall = 0;
  bit       fetch_presented = 0;
  longint   fetch_taken = 0;
  int       fetch_last_line = 0;
  int       fetch_last_word = 0;
  int       fetch_last_cycle = 0;
  int unsigned image_seed = 32'h5EED_0001;

  task automatic tiles(input int line, input int word, input int count);
    if (count > 0)
      segments.push_back('{image_seed, line, word, 0, count, -1, -1});
  endtask

  task automatic tile_beat(input int line, input int word, input int beat, input int sof, input int eol);
    segments.push_back('{image_seed, line, word, beat, 1, sof, eol});
  endtask

  task automatic tile_beats(input int line, input int word, input int beat, input int count);
    if (count > 0)
      segments.push_back('{image_seed, line, word, beat, count, -1, -1});
  endtask

  // Beats taken before the stream now queued started from tile_sof
  longint stream_start = 0;

  task automatic tiles_flush();
    fetch_flush = 1;
    while (fetch_flush)
      next_cycle();
    stream_start = fetch_taken;
  endtask

  task automatic wait_fetched(input longint count, input int limit = 20000);
    int n = 0;
    while (fetch_taken < count) begin
      next_cycle();
      if (++n > limit) begin
        fail($sformatf("fetcher stalled at %0d of %0d beats (line %0d word %0d)", fetch_taken, count,
                       fetch_last_line, fetch_last_word));
        return;
      end
    end
  endtask

  task automatic wait_tiles_done(input int limit = 20000);
    int n = 0;
    while (segments.size() > 0 || fetch_presented) begin
      next_cycle();
      if (++n > limit) begin
        fail("fetcher queue did not drain");
        return;
      end
    end
  endtask

  initial begin : fetcher
    bit taken;
    forever begin
      @(negedge clk);
      taken = fetch_presented && tile_valid === 1'b1 && tile_ready === 1'b1;
      @(posedge clk);
      #(drive_clk);
      if (taken) begin
        fetch_taken++;
        fetch_last_line  = segments[0].line;
        fetch_last_word  = segments[0].word;
        fetch_last_cycle = cycle - 1;
        fetch_presented  = 0;
        segments[0].count--;
        segments[0].beat++;
        if (segments[0].beat == 3) begin
          segments[0].beat = 0;
          segments[0].word++;
          if (segments[0].word == WORDS) begin
            segments[0].word = 0;
            segments[0].line = (segments[0].line + 1) % VIEW_LINES;
          end
        end
        if (segments[0].count == 0)
          void'(segments.pop_front());
      end
      if (fetch_random) begin
        fetch_presented = 0;
        tile_valid = random_chance(50);
        tile_sof   = random_chance(20);
        tile_eol   = random_chance(20);
        tile_data  = {random_next(), random_next(), random_next(), random_next()};
        continue;
      end
      if (fetch_flush) begin
        segments.delete();
        fetch_presented = 0;
        fetch_flush     = 0;
      end
      if (fetch_presented)
        continue;
      if (segments.size() > 0 && !random_chance(fetch_stall)) begin
        tile_data  = beat_data(segments[0].seed, segments[0].line, segments[0].word, segments[0].beat);
        tile_sof   = (segments[0].sof >= 0) ? segments[0].sof[0]
                   : (segments[0].line == 0 && segments[0].word == 0 && segments[0].beat == 0);
        tile_eol   = (segments[0].eol >= 0) ? segments[0].eol[0]
                   : (segments[0].word == WORDS - 1 && segments[0].beat == 2);
        tile_valid = 1;
        fetch_presented = 1;
      end
      else begin
        tile_valid = 0;
        tile_sof   = 0;
        tile_eol   = 0;
      end
    end
  end

  // ====================================================================
  // AXI master
  // ====================================================================

  localparam int CH_AW = 0;
  localparam int CH_W  = 1;
  localparam int CH_AR = 2;
  localparam int CH_B  = 3;
  localparam int CH_R  = 4;

  int      axi_reset_edges = 0;
  int      b_rise_cycle = 0;
  int      ar_accept_cycle = 0;
  bit      b_waiting = 0;

  always @(posedge s_axi_aclk)
    axi_reset_edges = s_axi_aresetn ? 0 : axi_reset_edges + 1;

  always @(negedge s_axi_aclk) begin
    if (s_axi_bvalid === 1'b1 && !b_waiting) begin
      b_rise_cycle = acycle;
    end
    b_waiting = s_axi_bvalid === 1'b1 && s_axi_bready !== 1'b1;
    if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1)
      ar_accept_cycle = acycle + 1;
  end

  task automatic axi_step();
    @(posedge s_axi_aclk);
    #(drive_aclk);
    aclk_aligned = $realtime;
  endtask

  task automatic align_aclk();
    if ($realtime != aclk_aligned)
      axi_step();
  endtask

  task automatic axi_idle(input int n);
    repeat (n)
      axi_step();
  endtask

  // Waits for the handshake of one channel, with its valid or ready already
  // driven. Returns 0 when a reset of the register domain dropped it.
  task automatic axi_handshake(input int channel, output bit done);
    bit hit;
    int n;
    n    = 0;
    done = 0;
    forever begin
      @(negedge s_axi_aclk);
      case (channel)
        CH_AW: hit = s_axi_awready === 1'b1;
        CH_W:  hit = s_axi_wready === 1'b1;
        CH_AR: hit = s_axi_arready === 1'b1;
        CH_B:  hit = s_axi_bvalid === 1'b1 && s_axi_bready;
        default: hit = s_axi_rvalid === 1'b1 && s_axi_rready;
      endcase
      axi_step();
      if (hit) begin
        done = 1;
        return;
      end
      if (axi_reset_edges >= 3)
        return;
      if (++n > 400) begin
        fail($sformatf("AXI channel %0d gave no handshake in 400 cycles", channel));
        return;
      end
    end
  endtask

  // One process drives each direction, so that each call site stays small
  typedef struct {
    logic [7:0]  address;
    logic [31:0] data;
    logic [3:0]  strobes;
    int          aw_delay;
    int          w_delay;
    int          b_delay;
  } write_request_t;

  write_request_t write_request;
  int             writes_issued = 0;
  int             writes_done = 0;
  logic [1:0]     write_result;
  logic [7:0]     read_address;
  int             read_delay = 0;
  int             reads_issued = 0;
  int             reads_done = 0;
  logic [31:0]    read_result;
  logic [1:0]     read_result_response;
  logic [31:0]    last_rdata;
  logic [1:0]     last_rresp;
  logic [1:0]     last_bresp;

  always @(negedge s_axi_aclk) begin
    if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1)
      last_bresp = s_axi_bresp;
    if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
      last_rdata = s_axi_rdata;
      last_rresp = s_axi_rresp;
    end
  end

  initial begin : write_port
    write_request_t r;
    bit             aw_done;
    bit             w_done;
    bit             b_done;
    forever begin
      wait (writes_issued > writes_done);
      r = write_request;
      write_result = 2'bxx;
      align_aclk();
      fork
        begin
          axi_idle(r.aw_delay);
          s_axi_awaddr  = r.address;
          s_axi_awvalid = 1;
          axi_handshake(CH_AW, aw_done);
          s_axi_awvalid = 0;
          s_axi_awaddr  = random_next();
        end
        begin
          axi_idle(r.w_delay);
          s_axi_wdata  = r.data;
          s_axi_wstrb  = r.strobes;
          s_axi_wvalid = 1;
          axi_handshake(CH_W, w_done);
          s_axi_wvalid = 0;
          s_axi_wdata  = random_next();
        end
      join
      if (aw_done && w_done) begin
        if (r.b_delay > 0) begin
          while (s_axi_bvalid !== 1'b1 && axi_reset_edges < 3)
            axi_step();
          axi_idle(r.b_delay);
        end
        s_axi_bready = 1;
        axi_handshake(CH_B, b_done);
        s_axi_bready = 0;
        if (b_done)
          write_result = last_bresp;
      end
      writes_done++;
    end
  end

  initial begin : read_port
    bit ar_done;
    bit r_done;
    forever begin
      wait (reads_issued > reads_done);
      read_result          = 'x;
      read_result_response = 2'bxx;
      align_aclk();
      s_axi_araddr  = read_address;
      s_axi_arvalid = 1;
      axi_handshake(CH_AR, ar_done);
      s_axi_arvalid = 0;
      s_axi_araddr  = random_next();
      if (ar_done) begin
        if (read_delay > 0) begin
          while (s_axi_rvalid !== 1'b1 && axi_reset_edges < 3)
            axi_step();
          axi_idle(read_delay);
        end
        s_axi_rready = 1;
        axi_handshake(CH_R, r_done);
        s_axi_rready = 0;
        if (r_done) begin
          read_result          = last_rdata;
          read_result_response = last_rresp;
        end
      end
      reads_done++;
    end
  end

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response, input int aw_delay = 0, input int w_delay = 0,
                           input int b_delay = 0);
    write_request = '{address, data, strobes, aw_delay, w_delay, b_delay};
    writes_issued++;
    wait (writes_done == writes_issued);
    response = write_result;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                          input int r_delay = 0);
    read_address = address;
    read_delay   = r_delay;
    reads_issued++;
    wait (reads_done == reads_issued);
    data     = read_result;
    response = read_result_response;
  endtask

  task automatic write_ok(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes = 4'hF);
    logic [1:0] response;
    axi_write(address, data, strobes, response);
    check(response === OKAY, $sformatf("write of %08h to %02h answered %b, expected OKAY", data, address, response));
  endtask

  task automatic write_error(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes = 4'hF);
    logic [1:0] response;
    axi_write(address, data, strobes, response);
    check(response === SLVERR, $sformatf("write of %08h to %02h answered %b, expected SLVERR", data, address, response));
  endtask

  task automatic read_reg(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
  endtask

  task automatic read_status(output logic [31:0] data);
    read_reg(ADDR_STATUS, data);
  endtask

  task automatic clear_flags(input logic [3:0] flags = 4'hF);
    write_ok(ADDR_STATUS, {28'h0, flags});
  endtask

  // Long enough for an event to reach STATUS
  task automatic settle();
    axi_idle(14);
  endtask

  task automatic expect_flags(input logic [3:0] value, input string where, input logic [3:0] mask = 4'hF);
    logic [31:0] data;
    settle();
    read_status(data);
    check((data[3:0] & mask) === (value & mask),
          $sformatf("%s: STATUS flags %b, expected %b (bits %b)", where, data[3:0], value, mask));
  endtask

  task automatic wait_pending_low();
    logic [31:0] data;
    for (int i = 0; i < 200; i++) begin
      read_status(data);
      if (data[PENDING] === 1'b0)
        return;
      axi_idle(2);
    end
    fail("STATUS.PENDING stayed high");
  endtask

  task automatic stage_settings(input settings_t s);
    write_ok(ADDR_KX, s.kx);
    write_ok(ADDR_KY, s.ky);
    write_ok(ADDR_U0, s.u0);
    for (int k = 0; k < taps_seen - 1; k++)
      for (int j = 0; j < 4; j++)
        write_ok(ADDR_COEF + 16 * k + 4 * j, s.coef[k][j] & 32'h3FF);
  endtask

  task automatic commit_settings(input settings_t s, input bit wait_core = 1);
    wait_pending_low();
    stage_settings(s);
    write_ok(ADDR_CTRL, 1);
    if (wait_core)
      idle(16);
  endtask

  // ====================================================================
  // Resets
  // ====================================================================

  // A phase inside the cycle, away from both edges
  function automatic realtime phase_clk();
    return clk_period * random_range(20, 80) / 100.0;
  endfunction

  function automatic realtime phase_aclk();
    return aclk_period * random_range(20, 80) / 100.0;
  endfunction

  // restart: -1 leaves the fetcher running on, otherwise its queue is
  // replaced by that many words from tile_sof
  task automatic core_reset_for(input realtime length, input int restart = -1);
    @(posedge clk);
    #(phase_clk());
    rst_n       = 0;
    quiet_from  = cycle + int'(length / clk_period) - 3;
    quiet_until = 32'h7FFF_FFFF;
    if (restart >= 0) begin
      fetch_flush = 1;
      #(0.5 * length);
      stream_start = fetch_taken;
      tiles(0, 0, 3 * restart);
      #(0.5 * length);
    end
    else
      #(length);
    rst_n       = 1;
    quiet_until = cycle + 4;
  endtask

  task automatic axi_reset_for(input realtime length);
    @(posedge s_axi_aclk);
    #(phase_aclk());
    s_axi_aresetn = 0;
    #(length);
    s_axi_aresetn = 1;
  endtask

  task automatic both_reset_for(input realtime length);
    @(posedge clk);
    #(phase_clk());
    rst_n         = 0;
    s_axi_aresetn = 0;
    quiet_from    = cycle + int'(length / clk_period) - 3;
    quiet_until   = 32'h7FFF_FFFF;
    #(length);
    rst_n         = 1;
    s_axi_aresetn = 1;
    quiet_until   = cycle + 4;
  endtask

  // First core cycle whose strobes the logic is sure to see
  int core_open_cycle = 0;

  task automatic core_released();
    core_open_cycle = scoreboard.core_rise_cycle + 4;
  endtask

  task automatic random_strobes(input int n);
    repeat (n) begin
      tcon_frame = random_chance(10);
      tcon_line  = random_chance(20);
      tcon_pixel = random_chance(50);
      next_cycle();
    end
    tcon_frame = 0;
    tcon_line  = 0;
    tcon_pixel = 0;
  endtask

  task automatic random_axi_inputs(input int n);
    repeat (n) begin
      s_axi_awvalid = random_chance(30);
      s_axi_awaddr  = random_next();
      s_axi_wvalid  = random_chance(30);
      s_axi_wdata   = random_next();
      s_axi_wstrb   = random_next();
      s_axi_bready  = random_chance(50);
      s_axi_arvalid = random_chance(30);
      s_axi_araddr  = random_next();
      s_axi_rready  = random_chance(50);
      axi_step();
    end
  endtask

  task automatic axi_quiet();
    s_axi_awvalid = 0;
    s_axi_wvalid  = 0;
    s_axi_bready  = 0;
    s_axi_arvalid = 0;
    s_axi_rready  = 0;
  endtask

  task automatic read_info();
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(ADDR_INFO, data, response);
    check(response === OKAY, "INFO read not OKAY");
    taps_seen = data[3:0];
    check(taps_seen >= 3 && taps_seen <= 5 && data[11:8] == 4'hF && data[31:12] == 0 && data[7:4] == 0,
          $sformatf("INFO reads %08h", data));
    if (taps_seen < 3 || taps_seen > 5)
      taps_seen = 4;
  endtask

  // Both resets, then the register domain first so that CORE_RESET is
  // certain to land, then a clean STATUS.
  task automatic bring_up(input bit random_start);
    realtime length;
    axi_quiet();
    if (random_start) begin
      fetch_random = 1;
      fork
        random_strobes(random_range(40, 400));
        random_axi_inputs(random_range(20, 200));
      join
    end
    else
      idle(2);
    fork
      begin
        axi_step();
        #(phase_aclk());
        s_axi_aresetn = 0;
        axi_quiet();
      end
      begin
        next_cycle();
        #(phase_clk());
        rst_n = 0;
      end
    join
    length = random_start ? min_reset * random_range(100, 300) / 100.0 : min_reset * 2;
    if (random_start)
      fork
        random_strobes(int'(length / clk_period) - 6);
      join_none
    #(length);
    fetch_random = 0;
    #(phase_aclk());
    s_axi_aresetn = 1;
    axi_idle(6);
    #(phase_aclk());
    rst_n = 1;
    next_cycle();
    core_released();
    idle(20);
    read_info();
    idle(30);
    clear_flags();
    expect_flags(4'h0, "after the start");
  endtask

  // ====================================================================
  // Settings
  // ====================================================================

  function automatic settings_t kernel_settings(input int unsigned kx, input int unsigned ky, input int unsigned u0);
    settings_t s;
    s    = default_settings(taps_seen);
    s.kx = kx & 24'hFFFFFF;
    s.ky = ky & 24'hFFFFFF;
    s.u0 = u0 & 24'hFFFFFF;
    for (int k = 0; k < 4; k++)
      for (int j = 0; j < 4; j++)
        s.coef[k][j] = 0;
    if (taps_seen == 3) begin
      s.coef[1] = '{128, -128, 0, 0};
    end
    else begin
      s.coef[taps_seen - 4] = '{0, -64, 128, -64};
      s.coef[taps_seen - 3] = '{128, 0, -320, 192};
      s.coef[taps_seen - 2] = '{0, 64, 256, -192};
    end
    return s;
  endfunction

  function automatic settings_t random_settings(input int low, input int high);
    settings_t s;
    s    = default_settings(taps_seen);
    s.kx = random_next() & 24'hFFFFFF;
    s.ky = random_next() & 24'hFFFFFF;
    s.u0 = random_next() & 24'hFFFFFF;
    for (int k = 0; k < taps_seen - 1; k++)
      for (int j = 0; j < 4; j++)
        s.coef[k][j] = random_range(low, high);
    return s;
  endfunction

  function automatic settings_t flat_settings(input int value, input int unsigned u0);
    settings_t s;
    s = random_settings(0, 0);
    s.u0 = u0;
    for (int k = 0; k < taps_seen - 1; k++)
      for (int j = 0; j < 4; j++)
        s.coef[k][j] = value;
    return s;
  endfunction

  // ====================================================================
  // Shared sequences
  // ====================================================================

  // Core reset alone, then the view line 0 stream again from tile_sof,
  // presented before the port opens.
  task automatic restart_core(input realtime length = 0, input int words = WORDS);
    core_reset_for(length > 0 ? length : min_reset, words);
    next_cycle();
    core_released();
    wait_cycle(core_open_cycle);
    settle();
    clear_flags();
    next_cycle();
  endtask

  task automatic expect_zero(input int s, input string where);
    logic        valid;
    logic [23:0] rgb;
    output_of(s, valid, rgb);
    check(valid === 1'b1 && rgb === 24'h0, $sformatf("%s: pixel strobed in cycle %0d gave valid %b rgb %06h, expected zero",
                                                    where, s, valid, rgb));
  endtask

  task automatic expect_data(input int s, input string where);
    logic        valid;
    logic [23:0] rgb;
    output_of(s, valid, rgb);
    check(valid === 1'b1 && rgb !== 24'h0, $sformatf("%s: pixel strobed in cycle %0d gave valid %b rgb %06h, expected data",
                                                    where, s, valid, rgb));
  endtask

  bit traffic_on = 0;
  bit traffic_busy = 0;

  // Register traffic that keeps the port busy. It changes the staged KX,
  // which a reset must either keep or not, as the write response says.
  task automatic axi_traffic();
    logic [31:0] data;
    logic [1:0]  response;
    traffic_busy = 1;
    while (traffic_on) begin
      if (s_axi_aresetn !== 1'b1) begin
        axi_step();
        continue;
      end
      case (random_range(0, 4))
        0: axi_read(ADDR_STATUS, data, response, random_range(0, 1));
        1: axi_read(ADDR_KX, data, response);
        2: axi_read(ADDR_INFO, data, response, random_range(0, 2));
        3: axi_write(ADDR_KX, random_next(), 4'hF, response, random_range(0, 1), random_range(0, 1), random_range(0, 1));
        default: begin
          fork
            axi_write(ADDR_STATUS, 0, 4'h1, response);
            axi_read(ADDR_CTRL, data, response);
          join
        end
      endcase
    end
    traffic_busy = 0;
  endtask

  task automatic traffic_stop();
    traffic_on = 0;
    while (traffic_busy)
      axi_step();
  endtask

  // ====================================================================
  // Workload
  // ====================================================================

  task automatic test_workload();
    int        lines;
    real       rate;
    settings_t s;
    lines = 24;
    bring_up(0);
    s = kernel_settings(24'h01A2B3, 24'h0C4D5E, 24'h5F6071);
    commit_settings(s);
    tiles(0, 0, LINE_BEATS * (lines / 4 + 1));
    wait_fetched(LINE_BEATS);
    frame();
    idle(3);
    for (int y = 0; y < lines; y++) begin
      panel_line(PANEL_WIDTH);
      idle(8);
    end
    idle(LATENCY + 4);
    check(underrun_reads == 0, $sformatf("the writer fell behind the reader in %0d reads", underrun_reads));
    check(pixels_checked == lines * PANEL_WIDTH, $sformatf("%0d pixels checked", pixels_checked));
    expect_flags(4'h0, "after the workload");
    scoreboard.rate_flush();
    rate = (rate_cycles > 0) ? rate_pixels / (rate_cycles * clk_period / 1000.0) : 0.0;
    $display("workload: %0d lines of %0d pixels, %0d output cycles", lines, PANEL_WIDTH, rate_cycles);
    $display("FIGURE pixel_rate_mps %0.3f", rate);
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // ====================================================================
  // Test cases from the C model
  // ====================================================================

  int          case_cycle = 0;
  int          case_real [int];
  logic [23:0] case_expect [int];
  logic [23:0] case_output [int];
  bit          case_active = 0;

  always @(negedge clk)
    if (case_active && tcon_valid === 1'b1)
      case_output[cycle] = tcon_rgb;

  function automatic void split_words(input string text, ref string words [$]);
    string word;
    words.delete();
    word = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == "#")
        break;
      if (text[i] == 8'h20 || text[i] == 8'h09 || text[i] == 8'h0A || text[i] == 8'h0D) begin
        if (word.len() > 0)
          words.push_back(word);
        word = "";
      end
      else
        word = {word, string'(text[i])};
    end
    if (word.len() > 0)
      words.push_back(word);
  endfunction

  task automatic test_cases();
    string names [$];
    string name;
    name = "";
    for (int i = 0; i <= case_list.len(); i++) begin
      if (i == case_list.len() || case_list[i] == ",") begin
        if (name.len() > 0)
          names.push_back(name);
        name = "";
      end
      else
        name = {name, string'(case_list[i])};
    end
    if (names.size() == 0) begin
      fail("no case named: give +cases=NAME,NAME");
      return;
    end
    foreach (names[i])
      run_case(names[i]);
  endtask

  task automatic case_strobe(input bit f, input bit l, input bit p);
    case_real[case_cycle] = cycle;
    strobe(f, l, p);
    case_cycle++;
  endtask

  task automatic run_case(input string name);
    string       path;
    string       text;
    string       words [$];
    string       ops [$];
    int          first [$];
    longint      args [$];
    int          fd;
    int          number;
    longint      value;
    logic [3:0]  status_expected;
    bit          status_given;
    settings_t   s;
    logic [31:0] data;
    int          matched;

    path = {"tests/cases/", name, ".case"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    case_expect.delete();
    status_given = 0;
    number = 0;
    while (!$feof(fd)) begin
      text = "";
      if ($fgets(text, fd) == 0)
        break;
      number++;
      split_words(text, words);
      if (words.size() == 0)
        continue;
      if (words[0] == "expect") begin
        if (words.size() != 3 || $sscanf(words[1], "%d", value) != 1) begin
          fail($sformatf("%s line %0d: bad expect", path, number));
          continue;
        end
        void'($sscanf(words[2], "%h", data));
        case_expect[int'(value)] = data[23:0];
        continue;
      end
      if (words[0] == "status") begin
        if (words.size() != 2 || $sscanf(words[1], "%h", data) != 1)
          fail($sformatf("%s line %0d: bad status", path, number));
        status_expected = data[3:0];
        status_given    = 1;
        continue;
      end
      ops.push_back(words[0]);
      first.push_back(args.size());
      for (int i = 1; i < words.size(); i++) begin
        if ($sscanf(words[i], "%d", value) != 1)
          fail($sformatf("%s line %0d: bad number %s", path, number, words[i]));
        args.push_back(value);
      end
    end
    $fclose(fd);
    if (ops.size() == 0 || ops[0] != "taps") begin
      fail($sformatf("%s does not start with taps", path));
      return;
    end

    $display("case %s: %0d directives, %0d expected pixels", name, ops.size(), case_expect.size());
    watchdog_ns = $realtime + 6.0e6;
    tiles_flush();
    bring_up(0);
    image_seed = 0;
    case_cycle = 0;
    case_real.delete();
    case_output.delete();
    case_active = 1;
    next_cycle();
    for (int i = 0; i < ops.size(); i++) begin
      int n;
      n = ((i + 1 < ops.size()) ? first[i + 1] : args.size()) - first[i];
      case (ops[i])
        "taps":
          check(n == 1 && args[first[i]] == taps_seen, $sformatf("%s is for TAPS %0d, the design has %0d", path,
                                                                 args[first[i]], taps_seen));
        "seed":
          image_seed = args[first[i]];
        "settings": begin
          if (n != 3 + 4 * (taps_seen - 1)) begin
            fail($sformatf("%s: settings with %0d numbers", path, n));
            continue;
          end
          s = default_settings(taps_seen);
          s.kx = args[first[i]] & 24'hFFFFFF;
          s.ky = args[first[i] + 1] & 24'hFFFFFF;
          s.u0 = args[first[i] + 2] & 24'hFFFFFF;
          for (int k = 0; k < taps_seen - 1; k++)
            for (int j = 0; j < 4; j++)
              s.coef[k][j] = args[first[i] + 3 + 4 * k + j];
          commit_settings(s);
          next_cycle();
        end
        "tiles":
          tiles(0, 0, LINE_BEATS * args[first[i]]);
        "wait":
          for (int k = 0; k < args[first[i]]; k++) begin
            align_clk();
            next_cycle();
            case_cycle++;
          end
        "frame":
          case_strobe(1, 0, 0);
        "line":
          case_strobe(0, 1, 0);
        "pixel":
          case_strobe(0, 0, 1);
        "pixels":
          for (int k = 0; k < args[first[i]]; k++)
            case_strobe(0, 0, 1);
        default:
          fail($sformatf("%s: unknown directive %s", path, ops[i]));
      endcase
    end
    idle(LATENCY + 8);
    case_active = 0;

    matched = 0;
    foreach (case_expect[c]) begin
      if (!case_real.exists(c)) begin
        fail($sformatf("%s: expect for case cycle %0d, which holds no strobe", path, c));
        continue;
      end
      if (!case_output.exists(case_real[c] + LATENCY))
        fail($sformatf("%s: no output for the pixel of case cycle %0d", path, c));
      else if (case_output[case_real[c] + LATENCY] !== case_expect[c])
        fail($sformatf("%s: case cycle %0d gave %06h, the model expects %06h", path, c,
                       case_output[case_real[c] + LATENCY], case_expect[c]));
      else
        matched++;
    end
    if (case_output.size() != case_expect.size())
      fail($sformatf("%s: %0d pixels came out, the model expects %0d", path, case_output.size(), case_expect.size()));
    if (status_given)
      expect_flags(status_expected, {"case ", name});
    $display("case %s: %0d of %0d pixels as the model expects", name, matched, case_expect.size());
    tiles_flush();
  endtask

  // ====================================================================
  // Registers and the AXI port
  // ====================================================================

  function automatic logic [7:0] staged_address(input int index);
    return (index < 3) ? ADDR_KX + 4 * index : ADDR_COEF + 16 * ((index - 3) / 4) + 4 * ((index - 3) % 4);
  endfunction

  // A read accepted at the edge at which a write takes effect returns the
  // old value. The read is moved against the write until both meet.
  task automatic read_at_write_edge(input logic [7:0] address);
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    bit          met;
    met = 0;
    for (int d = 0; d < 6 && !met; d++) begin
      if (address == ADDR_STATUS) begin
        strobe(1, 1, 0);
        settle();
        value = 32'h2;
      end
      read_reg(address, old_value);
      if (address != ADDR_STATUS)
        value = old_value ^ 32'h00A5_5A5A;
      fork
        axi_write(address, value, 4'hF, write_response);
        begin
          axi_idle(d);
          axi_read(address, data, read_response);
        end
      join
      if (ar_accept_cycle == b_rise_cycle) begin
        met = 1;
        check(data === old_value, $sformatf("read of %02h at the edge of its write gave %08h, expected the old %08h",
                                         address, data, old_value));
      end
      else if (ar_accept_cycle > b_rise_cycle)
        break;
    end
    check(met, $sformatf("no read of %02h could be accepted at the edge at which its write took effect", address));
  endtask

  // A second request held on each channel while the first is in progress
  // must wait for the response.
  task automatic axi_overlap();
    bit done;
    align_aclk();
    s_axi_awaddr  = ADDR_KX;
    s_axi_awvalid = 1;
    axi_handshake(CH_AW, done);
    s_axi_awaddr  = ADDR_KY;
    axi_idle(6);
    s_axi_wdata  = random_next();
    s_axi_wstrb  = 4'hF;
    s_axi_wvalid = 1;
    axi_handshake(CH_W, done);
    s_axi_wdata  = random_next();
    axi_idle(3);
    s_axi_bready = 1;
    axi_handshake(CH_B, done);
    s_axi_bready = 0;
    fork
      begin
        axi_handshake(CH_AW, done);
        s_axi_awvalid = 0;
      end
      begin
        axi_handshake(CH_W, done);
        s_axi_wvalid = 0;
      end
    join
    s_axi_bready = 1;
    axi_handshake(CH_B, done);
    s_axi_bready = 0;

    s_axi_araddr  = ADDR_INFO;
    s_axi_arvalid = 1;
    axi_handshake(CH_AR, done);
    s_axi_araddr  = ADDR_KY;
    axi_idle(5);
    s_axi_rready = 1;
    axi_handshake(CH_R, done);
    s_axi_rready = 0;
    axi_handshake(CH_AR, done);
    s_axi_arvalid = 0;
    s_axi_rready  = 1;
    axi_handshake(CH_R, done);
    s_axi_rready = 0;
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0]  response;
    settings_t   s;
    int          address;

    bring_up(0);
    tiles(0, 0, 48);

    section("Values after reset");
    read_reg(ADDR_CTRL, data);
    check(data === 0, $sformatf("CTRL reads %08h", data));
    read_status(data);
    check(data === 0, $sformatf("STATUS reads %08h after the start", data));

    section("COMMIT needs every staged register, written with all its lanes");
    write_error(ADDR_CTRL, 1);
    s = random_settings(-512, 511);
    write_ok(ADDR_KX, s.kx, 4'b0011);
    write_ok(ADDR_KY, s.ky);
    write_ok(ADDR_U0, s.u0);
    for (int k = 0; k < taps_seen - 1; k++)
      for (int j = 0; j < 4; j++)
        write_ok(ADDR_COEF + 16 * k + 4 * j, s.coef[k][j] & 32'h3FF, 4'b0011);
    read_status(data);
    check(data[STAGED] === 1'b0, "STAGED set while KX lane 2 was never written");
    write_error(ADDR_CTRL, 1);
    read_status(data);
    check(data[PENDING] === 1'b0, "PENDING set by a COMMIT that returned SLVERR");
    write_ok(ADDR_KX, s.kx, 4'b0111);
    read_status(data);
    check(data[STAGED] === 1'b1, "STAGED low after every register was written");

    section("INFO");
    write_error(ADDR_INFO, 32'hFFFF_FFFF);
    read_reg(ADDR_INFO, data);

    section("Byte strobes on every staged register");
    for (int index = 0; index < 3 + 4 * (taps_seen - 1); index++) begin
      address = staged_address(index);
      for (int strobes = 0; strobes < 16; strobes++) begin
        write_ok(address, random_next(), strobes);
        read_reg(address, data);
      end
    end

    section("Address bits 1 and 0 are ignored");
    value = random_next();
    write_ok(ADDR_KY | 8'h01, value);
    read_reg(ADDR_KY | 8'h02, data);
    check(data === (value & 32'hFFFFFF), $sformatf("KY at 0E reads %08h after %08h was written at 0D", data, value));
    read_reg(ADDR_INFO | 8'h03, data);
    read_reg(ADDR_STATUS | 8'h01, data);

    section("Unmapped addresses");
    for (int a = 0; a < 256; a += 4) begin
      if (a <= ADDR_INFO || (a >= ADDR_COEF && a < ADDR_COEF + 16 * (taps_seen - 1)))
        continue;
      address = a | random_range(0, 3);
      write_error(address, random_next());
      axi_read(address, data, response);
      check(response === SLVERR && data === 0, $sformatf("read of unmapped %02h gave %08h, %b", address, data, response));
    end

    section("Orders and delays of the channels");
    axi_overlap();
    for (int i = 0; i < 24; i++) begin
      axi_write(ADDR_U0, random_next(), 4'hF, response, random_range(0, 3), random_range(0, 3), random_range(0, 3));
      check(response === OKAY, "write with delayed channels not OKAY");
      axi_read(ADDR_U0, data, response, random_range(0, 3));
    end
    for (int i = 0; i < 8; i++)
      fork
        axi_write(ADDR_KX, random_next(), 4'hF, response, random_range(0, 2), random_range(0, 2), random_range(0, 2));
        axi_read(ADDR_KX, data, response, random_range(0, 2));
      join

    section("A pending COMMIT locks the staged registers and CTRL");
    s = kernel_settings(24'h0345A7, 24'h01D0F3, 24'h3C0000);
    stage_settings(s);
    write_ok(ADDR_CTRL, 1);
    read_status(data);
    check(data[PENDING] === 1'b1 && data[STAGED] === 1'b1, $sformatf("STATUS %08h after COMMIT", data));
    write_error(ADDR_KX, random_next());
    write_error(ADDR_U0, random_next(), 4'b0001);
    write_error(ADDR_COEF + 4, random_next());
    write_error(ADDR_CTRL, 1);
    write_error(ADDR_CTRL, 0);
    write_ok(ADDR_STATUS, 0);
    write_ok(ADDR_STATUS, 32'hF);
    read_reg(ADDR_KX, data);
    check(data === s.kx, $sformatf("KX reads %08h after a write while PENDING", data));
    axi_idle(30);
    read_status(data);
    check(data[PENDING] === 1'b1, "PENDING fell without a frame");

    section("The copy at the next frame, seen in the pixels");
    wait_fetched(48);
    next_cycle();
    frame_and_line();
    pixels(64);
    wait_pending_low();
    write_ok(ADDR_KX, s.kx);
    next_cycle();
    line_strobe();
    pixels(64);

    section("A read and a write of one register at one edge");
    read_at_write_edge(ADDR_KX);
    read_at_write_edge(ADDR_STATUS);
    read_status(data);
    check(data[STROBE] === 1'b0, "STROBE not cleared");
    read_reg(ADDR_CTRL, data);
    check(data === 0, "CTRL does not read zero");

    section("A reset of the register domain clears STAGED, not the staged values");
    read_reg(ADDR_KX, value);
    axi_reset_for(min_reset);
    read_status(data);
    check(data === 0, $sformatf("STATUS reads %08h after s_axi_aresetn", data));
    read_reg(ADDR_KX, data);
    check(data === value, $sformatf("KX reads %08h after s_axi_aresetn, was %08h", data, value));
    write_error(ADDR_CTRL, 1);
    s = kernel_settings(24'h0003A7, 24'h011111, 24'h7B0000);
    for (int left = 0; left < 3 + 4 * (taps_seen - 1); left++) begin
      axi_reset_for(min_reset);
      for (int index = 0; index < 3 + 4 * (taps_seen - 1); index++)
        if (index != left)
          write_ok(staged_address(index), random_next() & 32'h3FF);
      write_ok(ADDR_STATUS, 0);
      write_ok(ADDR_CTRL, 0);
      write_error(ADDR_INFO, 0);
      read_status(data);
      check(data[STAGED] === 1'b0, $sformatf("STAGED set with register %02h never written", staged_address(left)));
      write_error(ADDR_CTRL, 1);
    end
    stage_settings(s);
    read_status(data);
    check(data[STAGED] === 1'b1, "STAGED low after staging again");
    write_ok(ADDR_CTRL, 1);
    idle(16);
    frame_and_line();
    pixels(64);
    wait_pending_low();
  endtask

  // ====================================================================
  // Panel strobes
  // ====================================================================

  task automatic test_strobes();
    settings_t a;
    settings_t b;

    bring_up(0);
    a = kernel_settings(24'h0213A5, 24'h04A3C1, 24'h1C0000);
    commit_settings(a);
    tiles(0, 0, LINE_BEATS);
    wait_fetched(LINE_BEATS);

    section("The legal order raises nothing");
    next_cycle();
    frame_and_line();
    pixels(100);
    expect_flags(4'h0, "legal strobes");

    section("Two or three strobes in one cycle");
    clear_flags();
    strobe(1, 1, 0);
    idle(3);
    panel_line(12);
    expect_flags(4'b0010, "frame and line together", 4'b0010);
    clear_flags();
    idle(2);
    strobe(0, 1, 1);
    pixels(12);
    expect_flags(4'b0010, "line and pixel together", 4'b0010);
    clear_flags();
    idle(4);
    strobe(1, 0, 1);
    idle(3);
    panel_line(8);
    expect_flags(4'b0010, "frame and pixel together", 4'b0010);
    idle(4);
    strobe(1, 1, 1);
    idle(3);
    panel_line(8);
    idle(4);

    section("Pixel before the first line of a frame");
    frame();
    idle(1);
    pixels(1);
    idle(1);
    panel_line(8);
    idle(4);

    section("Line 1 to 4 cycles after a frame");
    for (int gap = 1; gap <= 4; gap++) begin
      restart_core();
      wait_fetched(stream_start + 30);
      frame();
      idle(gap - 1);
      line_strobe();
      pixels(4);
      if (gap < 4)
        panel_line(8);
      expect_flags((gap < 4) ? 4'b0010 : 4'b0000, $sformatf("line %0d cycles after the frame", gap), 4'b0011);
    end

    section("Strobes before the first frame after reset are ignored");
    restart_core();
    pixels(1);
    idle(2);
    line_strobe();
    pixels(4);
    expect_flags(4'b0010, "pixel and line before the first frame", 4'b0011);
    idle(4);
    clear_flags();
    frame_and_line();
    pixels(8);
    expect_flags(4'b0000, "first frame after reset", 4'b0011);

    section("Frame fewer than 4 cycles after a pixel");
    wait_fetched(stream_start + LINE_BEATS);
    for (int gap = 1; gap <= 4; gap++) begin
      b = kernel_settings(random_next(), random_next(), random_next());
      commit_settings(b, 0);
      next_cycle();
      line_strobe();
      pixels(8);
      idle(gap - 1);
      frame();
      idle(3);
      panel_line(8);
      idle(4);
      frame();
      idle(3);
      panel_line(8);
      idle(4);
      wait_pending_low();
    end

    section("Short line, long line and long frame");
    restart_core();
    frame_and_line();
    pixels(100);
    panel_line(8);
    expect_flags(4'b0010, "short line", 4'b0011);
    restart_core();
    frame_and_line();
    pixels(2100);
    expect_flags(4'b0011, "long line", 4'b0011);
    restart_core();
    frame_and_line();
    pixels(8);
    idle(4);
    frame();
    idle(3);
    panel_line(8);
    expect_flags(4'b0010, "short frame", 4'b0011);

    // Part of view line 0 only, so that its words count as written for any
    // later reader position
    section("Long frame past lines 720 and 1024");
    restart_core(0, 20);
    wait_fetched(stream_start + 60);
    idle(8);
    frame();
    idle(3);
    for (int y = 0; y < 1030; y++) begin
      line_strobe();
      if (y < 2 || y == 719 || y == 720 || y == 721 || y == 1023 || y == 1024 || y == 1025)
        pixels(8);
    end
    expect_flags(4'b0011, "long frame", 4'b0011);
  endtask

  // ====================================================================
  // Tile framing
  // ====================================================================

  task automatic test_framing();
    settings_t s;
    longint    base;
    int        start;

    bring_up(0);
    s = kernel_settings(24'h0189AB, 24'h0251C3, 24'h240000);
    commit_settings(s);

    section("A clean view line raises nothing");
    tiles(0, 0, LINE_BEATS + 30);
    wait_fetched(LINE_BEATS);
    expect_flags(4'h0, "clean tiles");

    section("tile_sof on a later beat");
    restart_core(0, 10);
    image_seed = 32'h0BAD_5EED;
    tiles(0, 0, 15);
    wait_tiles_done();
    expect_flags(4'b0100, "tile_sof on word 10");
    frame_and_line();
    pixels(40);
    idle(4);

    section("tile_eol missing at the end of a line");
    restart_core(0, 0);
    tiles(0, 0, LINE_BEATS - 1);
    tile_beat(0, WORDS - 1, 2, -1, 0);
    tiles(1, 0, 60);
    wait_tiles_done();
    expect_flags(4'b0100, "missing tile_eol");
    frame_and_line();
    pixels(PANEL_WIDTH);
    idle(4);
    tiles(0, 0, 30);
    wait_tiles_done();
    frame_and_line();
    pixels(48);
    idle(4);

    section("tile_eol on a wrong beat");
    restart_core(0, 0);
    tiles(0, 0, 9);
    tile_beat(0, 3, 0, -1, 1);
    tile_beats(0, 3, 1, 20);
    wait_tiles_done();
    expect_flags(4'b0100, "tile_eol on beat (0, 3, 0)");
    frame_and_line();
    pixels(32);
    idle(4);

    section("tile_sof and tile_eol on one beat");
    restart_core(0, 0);
    tile_beat(0, 0, 0, 1, 1);
    tile_beats(0, 0, 1, 29);
    wait_tiles_done();
    expect_flags(4'b0100, "tile_sof with tile_eol");
    frame_and_line();
    pixels(40);
    idle(4);

    section("After a reset, beats up to the first tile_sof are discarded");
    restart_core(0, 0);
    tiles(0, 100, 30);
    tiles(0, 0, 30);
    wait_tiles_done();
    expect_flags(4'b0000, "beats before the first tile_sof");
    frame_and_line();
    pixels(40);
    idle(4);

    // The beat that ends the discarding is beat (0, 0, 0), which must wait
    // while the reader is on view line 178, and on 179 until its word 0 is
    // read on panel line 719
    section("tile_sof held back by the reader");
    restart_core(0, 0);
    frame_and_line();
    pixels(8);
    for (int y = 1; y <= 712; y++)
      line_strobe();
    tiles(0, 0, 30);
    idle(20);
    for (int y = 713; y < 719; y++) begin
      line_strobe();
      idle(20);
    end
    check(fetch_taken == stream_start, "tile_sof accepted on panel lines 712 to 718");
    panel_line(12);
    idle(4);
    check(fetch_taken > stream_start, "tile_sof not accepted after word 0 of view line 179 was read");
    idle(40);
    expect_flags(4'b0011, "tile_sof held back by the reader", 4'b0111);

    section("View line 179 after a resynchronization");
    restart_core(0, 20);
    wait_tiles_done();
    frame_and_line();
    pixels(80);
    for (int y = 1; y <= 716; y++)
      line_strobe();
    pixels(40);
    expect_flags(4'b0011, "view line 179 after a resynchronization", 4'b0111);

    // Later view lines read zeros, and line 1 waits for the next frame
    section("tile_sof in mid-frame");
    restart_core(0, 0);
    tiles(0, 0, LINE_BEATS * 4);
    wait_fetched(stream_start + LINE_BEATS);
    frame();
    idle(3);
    for (int y = 0; y < 11; y++)
      panel_line(PANEL_WIDTH);
    line_strobe();
    pixels(800);
    tiles_flush();
    image_seed = 32'h0C0F_FEE5;
    tiles(0, 0, LINE_BEATS * 2);
    pixels(PANEL_WIDTH - 800);
    for (int y = 12; y < 16; y++)
      panel_line(PANEL_WIDTH);
    idle(4);
    frame();
    idle(3);
    for (int y = 0; y < 8; y++)
      panel_line(PANEL_WIDTH);
    expect_flags(4'b0101, "tile_sof in mid-frame", 4'b0101);

    // The fetcher runs on through the reset, and the picture must be right
    // from the frame after the resynchronization.
    section("Core reset in mid-line, then tile_sof");
    restart_core(0, 0);
    tiles(0, 0, LINE_BEATS * 3);
    wait_fetched(stream_start + LINE_BEATS);
    frame_and_line();
    pixels(PANEL_WIDTH);
    idle(2);
    line_strobe();
    fork
      pixels(900);
      begin
        idle(random_range(200, 700));
        core_reset_for(min_reset * 1.5);
      end
    join
    next_cycle();
    core_released();
    wait_cycle(core_open_cycle);
    idle(150);
    tiles_flush();
    base = underrun_reads;
    tiles(0, 0, LINE_BEATS * 3);
    wait_fetched(stream_start + LINE_BEATS);
    frame();
    idle(3);
    for (int y = 0; y < 8; y++)
      panel_line(PANEL_WIDTH);
    idle(LATENCY + 2);
    check(underrun_reads == base, "underrun after the resynchronization that followed the core reset");
    expect_flags(4'b1000, "core reset in mid-line", 4'b1101);

    section("A word begun for the next view line, read again after a short frame");
    restart_core();
    wait_tiles_done();
    tiles(1, 0, 31);
    frame_and_line();
    pixels(PANEL_WIDTH);
    for (int y = 1; y < 4; y++) begin
      idle(2);
      panel_line(PANEL_WIDTH);
    end
    idle(64);
    wait_tiles_done();
    clear_flags();
    frame_and_line();
    pixels(40);
    start = cycle;
    pixels(4);
    expect_zero(start, "word 10 begun for view line 1");
    start = cycle;
    pixels(4);
    expect_data(start, "word 11 still of view line 0");
    pixels(PANEL_WIDTH - 48);
    idle(LATENCY + 2);
    expect_flags(4'b0011, "word begun for the next view line", 4'b0011);
  endtask

  // ====================================================================
  // Underrun
  // ====================================================================

  task automatic test_underrun();
    settings_t s;
    longint    base;
    int        accepted;
    int        start;

    bring_up(0);
    s = kernel_settings(24'h00C351, 24'h0A1B2C, 24'h30F000);
    commit_settings(s);

    section("The fetcher starts late, in the middle of the first line");
    restart_core(0, 0);
    base = underrun_reads;
    frame_and_line();
    fork
      pixels(PANEL_WIDTH);
      begin
        idle(150);
        tiles(0, 0, LINE_BEATS * 2);
      end
    join
    for (int y = 1; y < 4; y++)
      panel_line(PANEL_WIDTH);
    idle(LATENCY + 2);
    check(underrun_reads > base, "no underrun with a late fetcher");
    expect_flags(4'b0001, "late fetcher", 4'b0001);

    section("A half-written word at the read gives zeros in every lane");
    restart_core(0, 10);
    tile_beats(0, 10, 0, 2);
    wait_tiles_done();
    frame_and_line();
    pixels(40);
    start = cycle;
    pixels(8);
    expect_zero(start, "half-written word");
    expect_flags(4'b0001, "half-written word", 4'b0001);
    tile_beats(0, 10, 2, 1);
    wait_tiles_done();
    clear_flags();
    panel_line(40);
    start = cycle;
    pixels(4);
    expect_data(start, "completed word");
    expect_flags(4'b0000, "completed word", 4'b0001);

    section("Third beat 4 and 3 cycles before the read");
    restart_core(0, 20);
    tile_beats(0, 20, 0, 2);
    wait_tiles_done();
    frame_and_line();
    pixels(80);
    tile_beats(0, 20, 2, 1);
    wait_tiles_done();
    accepted = fetch_last_cycle;
    wait_cycle(accepted + 4);
    start = cycle;
    pixels(4);
    expect_data(start, "third beat 4 cycles before the read");
    expect_flags(4'b0000, "third beat 4 cycles before the read", 4'b0001);
    tile_beats(0, 21, 0, 2);
    wait_tiles_done();
    tile_beats(0, 21, 2, 1);
    wait_tiles_done();
    accepted = fetch_last_cycle;
    wait_cycle(accepted + 3);
    start = cycle;
    pixels(4);
    expect_zero(start, "third beat 3 cycles before the read");
    expect_flags(4'b0001, "third beat 3 cycles before the read", 4'b0001);

    section("A long line reads past address 479");
    clear_flags();
    restart_core();
    wait_tiles_done();
    frame_and_line();
    pixels(1920);
    start = cycle;
    pixels(64);
    expect_zero(start, "pixel 1920");
    expect_flags(4'b0011, "long line", 4'b0011);
  endtask

  // ====================================================================
  // Gaps between pixels and the capture register
  // ====================================================================

  task automatic test_gaps();
    settings_t s;
    int        gap;

    bring_up(0);
    s = kernel_settings(24'h02A3B1, 24'h0711C5, 24'h41A000);
    commit_settings(s);
    tiles(0, 0, LINE_BEATS * 4);
    wait_fetched(LINE_BEATS);
    frame();
    idle(3);
    for (int y = 0; y < 12; y++) begin
      line_strobe();
      for (int x = 0; x < PANEL_WIDTH; x++) begin
        pixels(1);
        gap = 0;
        // The last panel line of a view line lets the writer overwrite a
        // word inside its group of four, which the capture register covers
        if (y % 4 == 3 && x % 4 == 0 && random_chance(40))
          gap = random_range(3, 12);
        else if (x % 4 == 3 && random_chance(15))
          gap = random_range(1, 6);
        else if (random_chance(8))
          gap = random_range(1, 3);
        if (y % 4 != 3 && y > 1 && random_chance(60))
          gap = 0;
        idle(gap);
      end
    end
    idle(LATENCY + 2);
    check(underrun_reads == 0, $sformatf("%0d underrun reads with gaps", underrun_reads));
    expect_flags(4'h0, "gaps");
  endtask

  // ====================================================================
  // Lens coordinate over a whole frame, and saturating weights
  // ====================================================================

  task automatic test_lens();
    settings_t s;
    int        view;

    watchdog_ns = 8.0e6;
    bring_up(0);
    s = kernel_settings(24'h0137A5, 24'h02C5F3, 24'h09A3C1);
    commit_settings(s);

    section("Whole frame, then line 0 without tile_sof");
    tiles(0, 0, LINE_BEATS * VIEW_LINES);
    tile_beat(0, 0, 0, 0, -1);
    wait_fetched(LINE_BEATS);
    frame();
    idle(3);
    for (int y = 0; y < PANEL_HEIGHT; y++) begin
      view = y / 4;
      // The reader may only reach the last panel line of a view line, or
      // read a whole line, once the writer has that view line complete
      if (y % 4 == 3 || y >= PANEL_HEIGHT - 2)
        wait_fetched(LINE_BEATS * (view + 1), 5000);
      if (y < 2 || y >= PANEL_HEIGHT - 2)
        panel_line(PANEL_WIDTH);
      else
        panel_line(8);
    end
    idle(40);
    check(underrun_reads == 0, $sformatf("%0d underrun reads over the frame", underrun_reads));
    expect_flags(4'b0110, "whole frame", 4'b0111);

    section("Saturating weights and blend");
    tiles_flush();
    tiles(0, 0, LINE_BEATS);
    wait_fetched(stream_start + LINE_BEATS);
    for (int set = 0; set < 6; set++) begin
      case (set)
        0: s = flat_settings(-256, random_next());
        1: s = flat_settings(511, random_next());
        2: s = flat_settings(-512, random_next());
        3: s = random_settings(-512, 511);
        4: s = random_settings(-40, 40);
        default: s = kernel_settings(random_next(), random_next(), random_next());
      endcase
      if (set < 3) begin
        s.kx = random_next() & 24'h003FFF;
        s.ky = 0;
      end
      commit_settings(s);
      frame_and_line();
      pixels(PANEL_WIDTH);
      idle(4);
    end
    idle(LATENCY + 2);
  endtask

  // ====================================================================
  // Resets
  // ====================================================================

  // AXI write and read presented in the first s_axi_aclk cycle after the
  // register domain leaves reset
  task automatic axi_first_access(input logic [31:0] value);
    logic [31:0] data;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    fork
      axi_write(ADDR_U0, value, 4'hF, write_response);
      axi_read(ADDR_U0, data, read_response);
    join
    check(write_response === OKAY, $sformatf("first write after s_axi_aresetn answered %b", write_response));
    check(read_response === OKAY, $sformatf("first read after s_axi_aresetn answered %b", read_response));
  endtask

  task automatic look_at_settings(input int count = 16);
    wait_tiles_done(4000);
    frame_and_line();
    pixels(count);
    idle(4);
  endtask

  // Panel line of n pixels, with each output taken at latency 9
  task automatic line_outputs(input int n, output logic [23:0] rgb [$]);
    int          start;
    logic        valid;
    logic [23:0] value;
    rgb.delete();
    line_strobe();
    align_clk();
    start = cycle;
    fork
      pixels(n);
    join_none
    for (int i = 0; i < n; i++) begin
      output_of(start + i, valid, value);
      check(valid === 1'b1, $sformatf("pixel %0d of the line strobed in cycle %0d gave no tcon_valid at latency %0d",
                                      i, start + i, LATENCY));
      rgb.push_back(value);
    end
    idle(4);
  endtask

  task automatic test_resets();
    settings_t   a;
    settings_t   b;
    logic [31:0] data;
    logic [1:0]  response;
    logic [23:0] reference [$];
    logic [23:0] scanned [$];
    logic [23:0] kept [$];
    int unsigned seed_before;
    int          differ;
    bit          done;
    bit          early;
    realtime     length;

    watchdog_ns = 3.0e6;
    bring_up(1);

    for (int round = 0; round < 3; round++) begin
      section("Core reset alone in mid-traffic");
      restart_core(0, WORDS * 3);
      a = random_settings(-300, 300);
      commit_settings(a);
      wait_fetched(stream_start + LINE_BEATS);
      traffic_on = 1;
      fork
        axi_traffic();
      join_none
      frame_and_line();
      pixels(PANEL_WIDTH);
      idle(1);
      line_strobe();
      length = min_reset * random_range(100, 250) / 100.0;
      fork
        pixels(PANEL_WIDTH);
        begin
          idle(random_range(100, 1200));
          core_reset_for(length, WORDS);
        end
      join
      core_released();
      traffic_stop();
      look_at_settings(64);
      expect_flags(4'b1000, "core reset in mid-traffic", 4'b1101);
      b = random_settings(-300, 300);
      commit_settings(b);
      look_at_settings(64);

      section("Register reset alone in mid-traffic, with the core running on");
      restart_core(0, WORDS * 4);
      wait_fetched(stream_start + LINE_BEATS);
      traffic_on = 1;
      fork
        axi_traffic();
      join_none
      frame_and_line();
      fork
        begin
          pixels(PANEL_WIDTH);
          for (int y = 1; y < 4; y++)
            panel_line(PANEL_WIDTH);
        end
        begin
          axi_idle(random_range(50, 900));
          traffic_on = 0;
          axi_reset_for(min_reset * random_range(100, 250) / 100.0);
          traffic_stop();
          axi_first_access(random_next());
        end
      join
      read_status(data);
      check(data[STAGED] === 1'b0 && data[PENDING] === 1'b0, $sformatf("STATUS %08h after s_axi_aresetn", data));
      stage_settings(a);
    end

    section("Each reset at its minimum length, alone and together");
    tiles_flush();
    write_ok(ADDR_CTRL, 1);
    idle(16);
    core_reset_for(min_reset);
    tiles(0, 0, 48);
    core_released();
    wait_cycle(core_open_cycle);
    frame();
    look_at_settings();
    expect_flags(4'b1000, "core reset at its minimum length", 4'b1000);

    axi_reset_for(min_reset);
    axi_step();
    axi_first_access(random_next());
    read_status(data);
    check(data === 0, $sformatf("STATUS %08h after s_axi_aresetn at its minimum length", data));
    look_at_settings();

    tiles_flush();
    both_reset_for(min_reset);
    tiles(0, 0, 48);
    fork
      axi_first_access(random_next());
      begin
        next_cycle();
        core_released();
        wait_cycle(core_open_cycle);
        frame();
      end
    join
    settle();
    read_status(data);
    check(data[CORE_RESET] === 1'b1 && data[STAGED] === 1'b0, $sformatf("STATUS %08h after both resets", data));
    clear_flags();
    b = kernel_settings(24'h00F00F, 24'h0F00F0, 24'hC00000);
    commit_settings(b);
    look_at_settings(64);
    expect_flags(4'b0000, "after both resets", 4'b1101);

    section("Write data alone after a reset that cut a held write address");
    align_aclk();
    s_axi_awaddr  = ADDR_KX;
    s_axi_awvalid = 1;
    axi_handshake(CH_AW, done);
    s_axi_awvalid = 0;
    check(done, "write address alone was not accepted");
    axi_reset_for(min_reset);
    for (int i = 0; i < 20 && s_axi_wready !== 1'b1; i++)
      axi_step();
    s_axi_wdata  = 32'h00A5_5A01;
    s_axi_wstrb  = 4'hF;
    s_axi_wvalid = 1;
    s_axi_bready = 1;
    axi_handshake(CH_W, done);
    s_axi_wvalid = 0;
    check(done, "write data alone was not accepted after s_axi_aresetn");
    early = 0;
    repeat (16) begin
      @(negedge s_axi_aclk);
      early |= s_axi_bvalid === 1'b1;
    end
    check(!early, "write response without a write address after s_axi_aresetn dropped the held one");
    align_aclk();
    s_axi_awaddr  = ADDR_U0;
    s_axi_awvalid = 1;
    axi_handshake(CH_AW, done);
    s_axi_awvalid = 0;
    axi_handshake(CH_B, done);
    s_axi_bready = 0;
    check(done && last_bresp === OKAY, $sformatf("write completed by its address answered %b", last_bresp));
    read_reg(ADDR_U0, data);
    check(data === 32'h00A5_5A01, $sformatf("U0 reads %08h after a write whose data came first", data));
    stage_settings(b);

    // KY is zero, so view line 1 read on panel line 4 gives the same pixels
    // as view line 0 on panel line 0 when the macros still hold line 0.
    section("scan_mode with scan_en low");
    tiles_flush();
    restart_core(0, WORDS);
    commit_settings(kernel_settings(24'h00F00F, 0, 24'h812345));
    wait_tiles_done();
    frame();
    idle(3);
    line_outputs(PANEL_WIDTH, reference);
    idle(12);

    scan_mode = 1;
    idle(12);
    read_info();
    axi_write(ADDR_KX, 32'h0012_3456, 4'hF, response);
    check(response === OKAY, $sformatf("write to KX in scan_mode answered %b", response));
    axi_read(ADDR_KX, data, response);
    check(response === OKAY && data === 32'h0012_3456, $sformatf("KX reads %08h (%b) in scan_mode", data, response));
    repeat (3)
      line_outputs(PANEL_WIDTH, scanned);
    seed_before = image_seed;
    image_seed  = 32'h5CA1_0DE5;
    tiles(1, 0, LINE_BEATS);
    wait_tiles_done();
    image_seed = seed_before;
    idle(12);
    scan_mode = 0;
    idle(12);

    line_outputs(PANEL_WIDTH, kept);
    differ = 0;
    for (int i = 0; i < PANEL_WIDTH; i++)
      if (kept[i] !== reference[i])
        differ++;
    check(differ == 0, $sformatf("%0d pixels changed by a view line written in scan_mode", differ));
    expect_flags(4'b0000, "view line written in scan_mode", 4'b0111);
  endtask

  // ====================================================================
  // Resets inside transfers between the clocks
  // ====================================================================

  int      commit_edges = 0;

  always @(posedge s_axi_bvalid)
    commit_edges++;

  // COMMIT of a new U0, with a frame 6 cycles after the request rises and
  // a reset asserted a given number of cycles after it
  task automatic cut_commit(input int cycles, input bit core, input int unsigned u0);
    int edges;
    write_ok(ADDR_U0, u0);
    edges = commit_edges;
    fork
      write_ok(ADDR_CTRL, 1);
      begin
        wait (commit_edges != edges);
        idle(6);
        frame();
      end
      begin
        wait (commit_edges != edges);
        if (core) begin
          #(cycles * clk_period + phase_clk());
          rst_n = 0;
          quiet_from  = cycle + 14;
          quiet_until = 32'h7FFF_FFFF;
          #(min_reset);
          rst_n = 1;
          quiet_until = cycle + 4;
        end
        else begin
          #(cycles * aclk_period + phase_aclk());
          s_axi_aresetn = 0;
          #(min_reset);
          s_axi_aresetn = 1;
        end
      end
    join
  endtask

  // An event the core raises by itself: a pixel strobe with no line open
  task automatic lone_pixel(output int at);
    align_clk();
    at = cycle;
    pixels(1);
  endtask

  task automatic test_handshakes();
    settings_t   a;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [1:0]  response;
    logic [1:0]  read_response;
    int          at;
    int          span;
    int          align;
    int          aligned;
    int          late;
    bit          met;
    realtime     start;

    watchdog_ns = 3.0e6;
    bring_up(0);
    a = random_settings(-200, 200);
    commit_settings(a);
    tiles(0, 0, 48);
    look_at_settings();

    section("Length of the COMMIT handshake with no reset");
    write_ok(ADDR_U0, 24'h200000);
    start = $realtime;
    fork
      write_ok(ADDR_CTRL, 1);
      begin
        idle(8);
        frame();
      end
    join
    wait_pending_low();
    span = int'(($realtime - start) / clk_period) + 4;
    $display("COMMIT handshake takes at most %0d clk cycles with polling", span);

    section("Core reset in each cycle of the COMMIT handshake");
    for (int k = 0; k < span; k++) begin
      tiles_flush();
      cut_commit(k, 1, (k % 7 + 3) << 20);
      tiles(0, 0, 48);
      next_cycle();
      core_released();
      wait_cycle(core_open_cycle);
      look_at_settings();
      wait_pending_low();
      write_ok(ADDR_U0, (k % 5 + 10) << 20);
      write_ok(ADDR_CTRL, 1);
      idle(16);
      look_at_settings();
    end
    settle();
    clear_flags();

    section("Register reset in each cycle of the COMMIT handshake");
    for (int k = 0; k < span / 2 + 2; k++) begin
      cut_commit(k, 0, (k % 7 + 3) << 20);
      axi_step();
      axi_first_access((k % 3 + 1) << 21);
      look_at_settings();
      read_status(data);
      check(data[PENDING] === 1'b0 && data[STAGED] === 1'b0, $sformatf("STATUS %08h after a cut COMMIT", data));
      stage_settings(a);
      write_ok(ADDR_U0, (k % 5 + 10) << 20);
      write_ok(ADDR_CTRL, 1);
      idle(16);
      look_at_settings();
    end

    section("Core reset in each cycle of an event handshake");
    for (int k = 0; k < 30; k++) begin
      frame();
      settle();
      clear_flags();
      lone_pixel(at);
      tiles_flush();
      #(k * clk_period + phase_clk());
      core_reset_for(min_reset);
      tiles(0, 0, 48);
      next_cycle();
      core_released();
      wait_cycle(core_open_cycle);
      settle();
      read_status(data);
      check(data[CORE_RESET] === 1'b1, "CORE_RESET not set after a core reset");
      clear_flags();
      lone_pixel(at);
      expect_flags(4'b0010, "event after a cut event handshake", 4'b0010);
    end

    section("Register reset in each cycle of an event handshake");
    for (int k = 0; k < 16; k++) begin
      frame();
      settle();
      clear_flags();
      lone_pixel(at);
      axi_step();
      #(k * aclk_period + phase_aclk());
      axi_reset_for(min_reset);
      axi_step();
      axi_first_access(random_next());
      settle();
      read_status(data);
      clear_flags();
      lone_pixel(at);
      expect_flags(4'b0010, "event after a register reset", 4'b0010);
      stage_settings(a);
    end

    section("An event reaches STATUS within 10 s_axi_aclk cycles");
    for (int k = 0; k < 4; k++) begin
      frame();
      settle();
      clear_flags();
      lone_pixel(at);
      for (int i = 0; i < 12; i++)
        read_status(data);
      check(data[STROBE] === 1'b1, "STROBE still low 12 reads after its event");
    end

    section("A frame in each cycle after the COMMIT request rises");
    for (int d = 0; d < 10; d++) begin
      write_ok(ADDR_U0, (d + 2) << 20);
      span = commit_edges;
      fork
        write_ok(ADDR_CTRL, 1);
        begin
          wait (commit_edges != span);
          idle(d);
          frame();
          idle(3);
          panel_line(8);
          idle(4);
          frame();
          idle(3);
          panel_line(8);
        end
      join
      wait_pending_low();
    end

    section("A flag cleared while the core is held in reset");
    lone_pixel(at);
    settle();
    @(posedge clk);
    #(phase_clk());
    rst_n = 0;
    quiet_from  = 0;
    quiet_until = 32'h7FFF_FFFF;
    axi_idle(6);
    write_ok(ADDR_STATUS, 32'hF);
    read_status(data);
    check(data[3:0] === 4'b0000, $sformatf("flags %b after a clear while the core is held in reset", data[3:0]));
    axi_idle(20);
    read_status(data);
    check(data[CORE_RESET] === 1'b0, "CORE_RESET set before the core reset was released");
    rst_n = 1;
    quiet_until = cycle + 4;
    tiles_flush();
    tiles(0, 0, 48);
    next_cycle();
    core_released();
    wait_cycle(core_open_cycle);
    expect_flags(4'b1000, "release after the clear", 4'b1000);

    // A read at the edge of the clear that still shows zero means the event
    // lands at that edge or later, and the set must win.
    section("Event and clear at one edge");
    align = -1;
    for (int d = 0; d < 6 && align < 0; d++) begin
      fork
        axi_write(ADDR_STATUS, 0, 4'hF, response);
        begin
          axi_idle(d);
          axi_read(ADDR_STATUS, data, read_response);
        end
      join
      if (ar_accept_cycle == b_rise_cycle)
        align = d;
    end
    check(align >= 0, "no read of STATUS could be accepted at the edge of a write");
    aligned = 0;
    late    = 0;
    if (align < 0)
      align = 0;
    for (int k = 0; k < 16; k++) begin
      frame();
      settle();
      clear_flags();
      settle();
      lone_pixel(at);
      axi_step();
      #(k * clk_period);
      fork
        axi_write(ADDR_STATUS, 32'h2, 4'hF, response);
        begin
          axi_idle(align);
          axi_read(ADDR_STATUS, old_value, read_response);
        end
      join
      met = (ar_accept_cycle == b_rise_cycle);
      settle();
      read_status(data);
      if (met) begin
        aligned++;
        if (old_value[STROBE] === 1'b0) begin
          late++;
          check(data[STROBE] === 1'b1, "an event that landed at or after its clear was lost");
        end
      end
    end
    $display("event and clear: %0d of 16 clears met by a read, %0d of those before the event landed", aligned, late);
  endtask

  // ====================================================================
  // Random traffic
  // ====================================================================

  task automatic random_frame(input int lines);
    int count;
    frame();
    idle(3);
    if (random_chance(10))
      pixels(random_range(1, 3));
    if (random_chance(10)) begin
      idle(random_range(0, 2));
      line_strobe();
    end
    idle(4);
    for (int y = 0; y < lines; y++) begin
      if (random_chance(5))
        strobe(0, 1, 1);
      else
        line_strobe();
      count = random_chance(70) ? PANEL_WIDTH : random_range(0, 2100);
      for (int x = 0; x < count; x++) begin
        pixels(1);
        if (random_chance(10))
          idle(random_range(1, 4));
      end
      if (count > 0 && random_chance(3)) begin
        idle(random_range(0, 2));
        return;
      end
      idle(random_chance(50) ? 0 : random_range(1, 20));
    end
    idle(4);
  endtask

  task automatic random_tiles(input int lines);
    int word;
    tiles(0, 0, LINE_BEATS * lines);
    if (random_chance(30)) begin
      word = random_range(0, WORDS - 1);
      tile_beat(random_range(0, 2), word, random_range(0, 2), random_range(0, 1), random_range(0, 1));
      tiles(0, 0, LINE_BEATS * 2);
    end
  endtask

  task automatic test_random();
    settings_t s;
    int        lines;
    watchdog_ns = 6.0e6;
    bring_up(1);
    traffic_on = 1;
    fork
      axi_traffic();
    join_none
    for (int round = 0; round < 8; round++) begin
      traffic_stop();
      case (random_range(0, 3))
        0: s = random_settings(-512, 511);
        1: s = random_settings(-60, 60);
        default: s = kernel_settings(random_next(), random_next(), random_next());
      endcase
      commit_settings(s, random_chance(50));
      traffic_on = 1;
      fork
        axi_traffic();
      join_none
      fetch_stall = random_chance(50) ? 0 : random_range(1, 30);
      tiles_flush();
      lines = random_range(2, 6);
      random_tiles(lines / 4 + 2);
      // The writer may be held by the reader, so this waits without judging
      for (int i = 0; i < 2000 && segments.size() > 0 && random_chance(99); i++)
        next_cycle();
      case (random_range(0, 5))
        0: fork
             random_frame(lines);
             begin
               idle(random_range(50, 3000));
               core_reset_for(min_reset * random_range(100, 200) / 100.0);
               core_released();
             end
           join
        1: fork
             random_frame(lines);
             begin
               axi_idle(random_range(20, 1500));
               axi_reset_for(min_reset * random_range(100, 200) / 100.0);
             end
           join
        default: random_frame(lines);
      endcase
      idle(random_range(0, 8));
    end
    traffic_stop();
    fetch_stall = 0;
    idle(LATENCY + 4);
    settle();
    expect_flags(4'h0, "end of the random run", 4'h0);
  endtask

  // ====================================================================
  // Run
  // ====================================================================

  initial begin
    #2;
    case (test_name)
      "workload":   test_workload();
      "cases":      test_cases();
      "registers":  test_registers();
      "strobes":    test_strobes();
      "framing":    test_framing();
      "underrun":   test_underrun();
      "gaps":       test_gaps();
      "lens":       test_lens();
      "resets":     test_resets();
      "handshakes": test_handshakes();
      "random":     test_random();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    idle(40);
    finish_run();
  end

endmodule

diff --git a/design.json b/design.json
index 034bb04..65779b4 100644
--- a/design.json
+++ b/design.json
@@ -57,7 +57,7 @@
             "+test=cases +cases_dir=tests/cases +cases=basic,defaults,fill,fill_gaps,frame,gaps,lines,saturation,strobes,strobes_long,underrun,underrun_empty,workload",
             "+test=registers",
             "+test=strobes",
-            "+test=framing,underrun",
+            "+test=framing,underrun,hold_back,hold_back_line",
             "+test=gaps",
             "+test=lens",
             "+test=resets +seed=1",
diff --git a/rtl/lfva_strobes.v b/rtl/lfva_strobes.v
index 6881c0f..a662c71 100644
--- a/rtl/lfva_strobes.v
+++ b/rtl/lfva_strobes.v
@@ -34,7 +34,7 @@ module lfva_strobes (
     output wire [2:0]  line_start,
     output wire [2:0]  frame_start,
 
-    // Reader state for the writer
+    // Reader state for the writer, as loaded at the next edge
     output wire        writer_pixel_read,
     output wire        release_active,
     output wire [7:0]  release_line_next,
@@ -156,18 +156,20 @@ module lfva_strobes (
 
     // View lines one and two after the current one, modulo 180. They hold
     // through a long frame.
+    wire       view_step       = panel_line & view_change;
+    wire [7:0] view_next_load  = ~line_open_q ? 8'd1 : view_after_q;
+    wire [7:0] view_after_load = ~line_open_q ? 8'd2
+                               : (view_after_q == 8'd179) ? 8'd0 : view_after_q + 8'd1;
+    wire [7:0] view_next_d     = view_step ? view_next_load : view_next_q;
+    wire [7:0] view_after_d    = view_step ? view_after_load : view_after_q;
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             view_next_q  <= 8'd0;
             view_after_q <= 8'd0;
-        end else if (panel_line & view_change) begin
-            if (~line_open_q) begin
-                view_next_q  <= 8'd1;
-                view_after_q <= 8'd2;
-            end else begin
-                view_next_q  <= view_after_q;
-                view_after_q <= (view_after_q == 8'd179) ? 8'd0 : view_after_q + 8'd1;
-            end
+        end else begin
+            view_next_q  <= view_next_d;
+            view_after_q <= view_after_d;
         end
     end
 
@@ -178,6 +180,14 @@ module lfva_strobes (
     // From a frame to its first panel line, and from a resynchronization
     // to the next frame, the reader stands after the end of view line 179.
     // Lines of a long frame leave the state as it was.
+    wire       release_active_d = (tcon_frame | writer_resync) ? 1'b0
+                                : panel_line ? ~wait_frame_q
+                                : release_active_q;
+    wire       release_step     = read & ~x_long_q & ~y_long_q & (y_q[1:0] == 2'd3);
+    wire [8:0] release_words_d  = panel_line ? 9'd0
+                                : release_step ? release_words_q + 9'd1
+                                : release_words_q;
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             release_active_q <= 1'b0;
@@ -189,18 +199,8 @@ module lfva_strobes (
             end else if (writer_resync) begin
                 wait_frame_q <= 1'b1;
             end
-
-            if (tcon_frame | writer_resync) begin
-                release_active_q <= 1'b0;
-            end else if (panel_line) begin
-                release_active_q <= ~wait_frame_q;
-            end
-
-            if (panel_line) begin
-                release_words_q <= 9'd0;
-            end else if (read & ~x_long_q & ~y_long_q & (y_q[1:0] == 2'd3)) begin
-                release_words_q <= release_words_q + 9'd1;
-            end
+            release_active_q <= release_active_d;
+            release_words_q  <= release_words_d;
         end
     end
 
@@ -299,10 +299,13 @@ module lfva_strobes (
     assign frame_start        = frame_start_lane_q;
 
     assign writer_pixel_read  = pixel_read_q;
-    assign release_active     = release_active_q;
-    assign release_line_next  = view_next_q;
-    assign release_line_after = view_after_q;
-    assign release_words      = release_words_q;
+    // The writer judges the beat after this cycle by the reader's state
+    // from the next edge on, so a strobe that tightens the hold-back takes
+    // effect on the ready that the same edge loads.
+    assign release_active     = release_active_d;
+    assign release_line_next  = view_next_d;
+    assign release_line_after = view_after_d;
+    assign release_words      = release_words_d;
 
     assign tcon_valid         = tcon_valid_q;
     assign underrun_event     = underrun_event_q;
diff --git a/tb/lfva_scoreboard.sv b/tb/lfva_scoreboard.sv
index e759715..74df336 100644
--- a/tb/lfva_scoreboard.sv
+++ b/tb/lfva_scoreboard.sv
@@ -560,8 +560,6 @@ module lfva_scoreboard (
   int reader_line = 0;
   int release_cycle [WORDS];
   bit reader_resync = 0;
-  int reader_change_cycle = -1000000;
-  int reader_line_before = 0;
 
   // Strobe unit
   bit           frame_seen = 0;
@@ -897,7 +895,6 @@ module lfva_scoreboard (
     writer_word       = 0;
     writer_beat       = 0;
     last_resync_cycle = c;
-    reader_changes(c);
     reader_resync     = 1;
     writer_events.push_back('{EV_RESYNC, c, 0, 0, '0});
     writer_store(c);
@@ -929,16 +926,9 @@ module lfva_scoreboard (
     return (reader_pre || reader_resync) ? VIEW_LINES - 1 : reader_line;
   endfunction
 
-  // Call before the reader position changes in cycle c
-  function automatic void reader_changes(input int c);
-    reader_line_before  = reader_view();
-    reader_change_cycle = c;
-  endfunction
-
   // Write-behind-read: word a of line v+1 only after word a of line v is
-  // released, and never line v+2. A line that the reader's move in the
-  // previous cycle has just closed may still take one beat, because a
-  // registered tile_ready cannot follow that strobe any sooner.
+  // released, and never line v+2. A strobe tightens the limit from the
+  // next cycle on, because the edge that samples it also loads tile_ready.
   function automatic void check_gate(input int c, input int line, input int word);
     int  v;
     bit  released;
@@ -947,7 +937,7 @@ module lfva_scoreboard (
     if (line == (v + 1) % VIEW_LINES && !released)
       fail($sformatf("beat of word %0d of view line %0d accepted in cycle %0d before the reader released that word of line %0d",
                      word, line, c, v));
-    if (line == (v + 2) % VIEW_LINES && !(c == reader_change_cycle + 1 && line != (reader_line_before + 2) % VIEW_LINES))
+    if (line == (v + 2) % VIEW_LINES)
       fail($sformatf("beat of view line %0d accepted in cycle %0d while the reader is on view line %0d", line, c, v));
   endfunction
 
@@ -1027,7 +1017,6 @@ module lfva_scoreboard (
         if (outcome_live[w])
           $display("scoreboard %0t: frame in cycle %0d, outcome %0d ack %0d request %0d pending %0d: %s", $realtime, c, w,
                    outcome_ack[w], outcome_request[w], outcome_pending[w], settings_text(outcome_settings[w], taps));
-    reader_changes(c);
     frame_seen    = 1;
     frame_cycle   = c;
     line_started  = 0;
@@ -1053,13 +1042,11 @@ module lfva_scoreboard (
     line_started = 1;
     pixel_x      = 0;
     if (pixel_y >= PANEL_HEIGHT) begin
-      reader_changes(c);
       reader_pre = 1;
       return;
     end
     v = pixel_y / 4;
     if (reader_pre || v != reader_line) begin
-      reader_changes(c);
       reader_pre  = 0;
       reader_line = v;
       for (int a = 0; a < WORDS; a++)
diff --git a/tb/lfva_tb.sv b/tb/lfva_tb.sv
index 929e528..b78080d 100644
--- a/tb/lfva_tb.sv
+++ b/tb/lfva_tb.sv
@@ -233,12 +233,14 @@ module lfva_tb;
              underrun_reads, outcomes_max);
     $display("last section: %s", section_name);
     $display("errors %0d", errors);
+    // A failed run ends on $error, so that the simulator's exit code
+    // gives the verdict as well
     if (errors == 0 && pixels_checked == 0)
-      $display("BENCH FAIL no pixel was checked");
+      $error("BENCH FAIL no pixel was checked");
     else if (errors == 0)
       $display("BENCH PASS");
     else
-      $display("BENCH FAIL %0d errors", errors);
+      $error("BENCH FAIL %0d errors", errors);
     $finish;
   endtask
 
@@ -2088,6 +2090,199 @@ module lfva_tb;
     expect_flags(4'b0011, "long line", 4'b0011);
   endtask
 
+  // ====================================================================
+  // Write-behind-read hold-back
+  // ====================================================================
+
+  // The tcon_frame is placed so that the beat after it would be beat 0 of
+  // a word of view line 1, which would overwrite lane 0 of that word of
+  // view line 0 before the new frame reads it. Beats are counted from
+  // the scoreboard, which takes them at the clock edge, because the
+  // fetcher updates its own count at the same time as this task runs.
+  task automatic test_hold_back();
+    settings_t s;
+    longint    base;
+    longint    taken;
+    longint    previous;
+    longint    held;
+    longint    underruns;
+    int        line_four;
+    int        frame_at;
+    int        word;
+    int        start;
+
+    bring_up(0);
+    s = kernel_settings(24'h01D4C3, 24'h0B2E17, 24'h1C8000);
+    commit_settings(s);
+
+    section("View line 0 stored, the writer waits at view line 1");
+    base = beats_seen;
+    restart_core(0, 3 * WORDS);
+    wait_fetched(stream_start + LINE_BEATS);
+    idle(20);
+    check(beats_seen - base == LINE_BEATS && tile_ready === 1'b0,
+          $sformatf("%0d beats before the first tcon_frame, expected view line 0 alone", beats_seen - base));
+
+    section("Panel lines 3 and 4 release view line 0");
+    frame_and_line();
+    pixels(PANEL_WIDTH);
+    panel_line(PANEL_WIDTH);
+    panel_line(PANEL_WIDTH);
+    panel_line(8);
+    line_strobe();
+    line_four = cycle - 1;
+    pixels(8);
+
+    section("tcon_frame with the writer inside view line 1");
+    wait_cycle(line_four + 380);
+    previous = beats_seen;
+    next_cycle();
+    while (beats_seen != previous + 1 || (beats_seen - base + 1) % 3 != 0) begin
+      previous = beats_seen;
+      next_cycle();
+    end
+    frame_at = cycle;
+    taken    = beats_seen - base;
+    word     = int'((taken + 1) / 3) - WORDS;
+    check(word > 2 && word < WORDS - 2, $sformatf("writer at word %0d of view line 1 at the tcon_frame", word));
+    frame();
+    check(tile_ready === 1'b0, $sformatf("tile_ready is %b in cycle %0d, after tcon_frame in cycle %0d", tile_ready,
+                                         cycle, frame_at));
+    idle(3);
+    check(beats_seen - base == taken + 1,
+          $sformatf("%0d beats accepted in cycles %0d to %0d, expected beat 2 of word %0d of view line 1 alone",
+                    beats_seen - base - taken, frame_at, frame_at + 3, word - 1));
+
+    // Word a of view line 1 waits for the read of word a on panel line 3
+    section("The new frame reads view line 0 behind the held writer");
+    held      = beats_seen;
+    underruns = underrun_reads;
+    for (int y = 0; y < 4; y++) begin
+      line_strobe();
+      pixels(4 * word);
+      if (y == 3)
+        check(beats_seen == held && tile_ready === 1'b0,
+              $sformatf("beat of word %0d of view line 1 accepted before its read on panel line 3 (%0d beats, tile_ready %b)",
+                        word, beats_seen - held, tile_ready));
+      start = cycle;
+      pixels(4);
+      expect_data(start, $sformatf("word %0d of view line 0 on panel line %0d", word, y));
+      pixels(PANEL_WIDTH - 4 * word - 4);
+    end
+    idle(LATENCY + 2);
+    check(beats_seen > held, "the writer did not resume after panel line 3 released its word");
+    check(underrun_reads - underruns == 4 * word,
+          $sformatf("%0d underrun reads on panel lines 0 to 3, expected %0d for words 0 to %0d", underrun_reads - underruns,
+                    4 * word, word - 1));
+    expect_flags(4'b0011, "hold-back after tcon_frame");
+  endtask
+
+  // ====================================================================
+  // Write-behind-read hold-back at a tcon_line
+  // ====================================================================
+
+  // The fetcher stalls after view line 0 while the reader runs through a
+  // frame of short panel lines, and resumes on view line 1 with the reader
+  // on view line 178. The writer is then three view lines ahead modulo 180,
+  // a frame behind, and is not held back. The tcon_line of panel line 716
+  // moves the reader to view line 179, two lines behind the writer, in the
+  // cycle of a third beat, so the beat after it would be beat 0 of a word.
+  task automatic test_hold_back_line();
+    settings_t s;
+    longint    base;
+    longint    taken;
+    longint    previous;
+    longint    held;
+    longint    underruns;
+    int        resume_at;
+    int        line_at;
+    int        word;
+    int        start;
+
+    bring_up(0);
+    s = kernel_settings(24'h02B5E3, 24'h0A61C7, 24'h2E4000);
+    commit_settings(s);
+
+    section("View line 0 stored, the fetcher stalls at view line 1");
+    base = beats_seen;
+    restart_core(0, WORDS);
+    wait_fetched(stream_start + LINE_BEATS);
+    idle(20);
+    check(beats_seen - base == LINE_BEATS && tile_ready === 1'b0,
+          $sformatf("%0d beats before the first tcon_frame, expected view line 0 alone", beats_seen - base));
+
+    section("Short panel lines 0 to 712, the reader on view line 178");
+    frame_and_line();
+    repeat (4 * 178)
+      line_strobe();
+    check(tile_ready === 1'b1, $sformatf("tile_ready is %b with the writer on view line 1 and the reader on view line 178",
+                                         tile_ready));
+
+    section("The fetcher resumes on view line 1");
+    tiles(1, 0, LINE_BEATS);
+    resume_at = cycle;
+    repeat (3)
+      line_strobe();
+
+    section("tcon_line to view line 179 with the writer inside view line 1");
+    wait_cycle(resume_at + 300);
+    previous = beats_seen;
+    next_cycle();
+    while (beats_seen != previous + 1 || (beats_seen - base + 1) % 3 != 0) begin
+      previous = beats_seen;
+      next_cycle();
+    end
+    line_at = cycle;
+    taken   = beats_seen - base;
+    word    = int'((taken + 1) / 3) - WORDS;
+    check(word > 2 && word < WORDS - 2, $sformatf("writer at word %0d of view line 1 at the tcon_line", word));
+    line_strobe();
+    check(tile_ready === 1'b0 && tile_valid === 1'b1,
+          $sformatf("tile_ready is %b (tile_valid %b) in cycle %0d, after the tcon_line of panel line 716 in cycle %0d",
+                    tile_ready, tile_valid, cycle, line_at));
+    idle(3);
+    check(beats_seen - base == taken + 1,
+          $sformatf("%0d beats accepted in cycles %0d to %0d, expected beat 2 of word %0d of view line 1 alone",
+                    beats_seen - base - taken, line_at, line_at + 3, word - 1));
+
+    // Nothing written for view line 179
+    section("View line 179 reads zeros beside the held writer");
+    held      = beats_seen;
+    underruns = underrun_reads;
+    pixels(8);
+    for (int y = 717; y < PANEL_HEIGHT; y++)
+      panel_line(8);
+    idle(LATENCY + 2);
+    check(underrun_reads - underruns == 8,
+          $sformatf("%0d underrun reads on panel lines 716 to 719, expected 8", underrun_reads - underruns));
+
+    // Word a of view line 1 waits for the read of word a on panel line 3
+    section("The new frame reads view line 0 behind the held writer");
+    underruns = underrun_reads;
+    frame();
+    idle(3);
+    for (int y = 0; y < 4; y++) begin
+      line_strobe();
+      pixels(4 * word);
+      if (y == 3)
+        check(beats_seen == held && tile_ready === 1'b0,
+              $sformatf("beat of word %0d of view line 1 accepted before its read on panel line 3 (%0d beats, tile_ready %b)",
+                        word, beats_seen - held, tile_ready));
+      start = cycle;
+      pixels(4);
+      expect_data(start, $sformatf("word %0d of view line 0 on panel line %0d", word, y));
+      if (y == 3)
+        check(beats_seen > held, $sformatf("no beat in the 9 cycles after panel line 3 read word %0d in cycle %0d", word,
+                                           start));
+      pixels(PANEL_WIDTH - 4 * word - 4);
+    end
+    idle(LATENCY + 2);
+    check(underrun_reads - underruns == 4 * word,
+          $sformatf("%0d underrun reads on panel lines 0 to 3, expected %0d for words 0 to %0d", underrun_reads - underruns,
+                    4 * word, word - 1));
+    expect_flags(4'b0011, "hold-back after tcon_line");
+  endtask
+
   // ====================================================================
   // Gaps between pixels and the capture register
   // ====================================================================
@@ -3166,6 +3361,8 @@ module lfva_tb;
       "strobes":    test_strobes();
       "framing":    test_framing();
       "underrun":   test_underrun();
+      "hold_back":  test_hold_back();
+      "hold_back_line": test_hold_back_line();
       "gaps":       test_gaps();
       "lens":       test_lens();
       "resets":     test_resets();

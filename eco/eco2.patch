diff -ruN base/doc/interface.rst work/doc/interface.rst
--- base/doc/interface.rst	2026-12-27 06:04:46.652156425 +0000
+++ work/doc/interface.rst	2026-12-27 06:10:06.765876840 +0000
@@ -124,13 +124,19 @@
                   off. Counters, writer and pipeline are cleared and every word
                   is unwritten.
                   The writer discards beats until one with tile_sof.
-                  STATUS.CORE_RESET is set after release. Staged settings, a
-                  pending COMMIT and the other STATUS flags stay.
-s_axi_aresetn     STATUS flags, STAGED and the COMMIT request are cleared, and
-alone             the staged values stay. A COMMIT cut by the reset may or may
-                  not take effect. The core keeps running.
+                  STATUS.CORE_RESET is set after release. Staged settings,
+                  LOCK, a pending COMMIT and the other STATUS flags stay.
+s_axi_aresetn     STATUS flags, STAGED, LOCK and the COMMIT request are cleared,
+alone             and the staged values stay and accept writes again. A COMMIT
+                  cut by the reset may or may not take effect. The core keeps
+                  running.
 ================  ================================================================
 
+The reset at power-up asserts both resets, so the block starts with the
+default active settings, with LOCK, STAGED, PENDING and the flags clear until
+CORE_RESET is set after release, and with the staged values undefined until
+they are written (8.3).
+
 After a core reset the first tcon_frame starts the first frame. Lines and
 pixels strobed before it are ignored and set STATUS.STROBE (4.2).
 
@@ -337,13 +343,12 @@
 ===============  ===========  ======  ========  ================================================
 Address          Name         Access  Reset     Function
 ===============  ===========  ======  ========  ================================================
-0x00             CTRL         W       reads 0   a write of 1 to bit 0 (COMMIT) requests a copy
-                                                of the staged settings (section 5.4)
-0x04             STATUS       R/W1C   0         sticky flags and two state bits (below)
+0x00             CTRL         W       reads 0   COMMIT and LOCK (below)
+0x04             STATUS       R/W1C   0         sticky flags and three state bits (below)
 0x08             KX           RW      none      staged KX in bits 23:0
 0x0C             KY           RW      none      staged KY in bits 23:0
 0x10             U0           RW      none      staged U0 in bits 23:0
-0x14             INFO         R       TAPS, 15  TAPS in bits 3:0, view count minus 1 in 11:8
+0x14             INFO         R       constant  TAPS, view count minus 1 and REV (below)
 0x18             FILL         RW      none      staged fill colour, lane 0 (red) in bits 23:16,
                                                 lane 1 (green) in 15:8, lane 2 (blue) in 7:0
 0x1C             TEST         RW      none      staged FILL_EN in bit 0, 1 for solid fill
@@ -355,9 +360,19 @@
 TEST returns bit 0, and a write to either honours the byte strobes. KX, KY,
 U0, FILL, TEST and COEF read back the staged values, not the active ones. The
 staged registers have no reset, so each reads an undefined value until it is
-first written. INFO reads 0x00000F04 at TAPS = 4.
+first written.
 
-The bits of STATUS are given below (5.2, 6).
+The bits of CTRL are given below (5.1, 5.4, 6). CTRL reads 0.
+
+=====  ===========  ======  ==================================================================
+Bit    Name         Access  Function
+=====  ===========  ======  ==================================================================
+0      COMMIT       W       a write of 1 requests a copy of the staged settings (section 5.4)
+1      LOCK         W1S     a write of 1 locks the staged registers until s_axi_aresetn
+                            (section 5.6)
+=====  ===========  ======  ==================================================================
+
+The bits of STATUS are given below (5.2, 5.4, 6).
 
 =====  ===========  ======  ==================================================================
 Bit    Name         Access  Meaning
@@ -369,31 +384,50 @@
 8      PENDING      R       the COMMIT request OR its synchronized acknowledge
 9      STAGED       R       every staged register has been written, with all of its
                             implemented byte lanes strobed, since the last s_axi_aresetn
+10     LOCKED       R       LOCK is set, and writes to the staged registers are refused
 =====  ===========  ======  ==================================================================
 
 The implemented byte lanes are 0 to 2 for KX, KY, U0 and FILL, 0 and 1 for
 COEF, and 0 for TEST.
 
+The bits of INFO are given below (6). INFO reads 0x00010F04 on release 2.2 at
+TAPS = 4, and 0x00000F04 on releases 1.2 and 2.1.
+
+=====  ===========  ======  ==================================================================
+Bits   Field        Value   Meaning
+=====  ===========  ======  ==================================================================
+3:0    TAPS         4       taps per subpixel, the TAPS parameter
+11:8                15      view count minus 1
+19:16  REV          1       revision of the part, 1 on release 2.2 and 0 on releases 1.2
+                            and 2.1
+=====  ===========  ======  ==================================================================
+
+REV is made in metal, as the rest of the change of release 2.2 is (15).
+
 5.3 Responses
 -------------
 
-The response to each kind of access is given below (5.1, 6). The staged
-registers are KX, KY, U0, FILL, TEST and COEF.
-
-===================================  ====================  ========  ================================
-Access                               Condition             Response  Effect
-===================================  ====================  ========  ================================
-Read of a register of section 5.2    always                OKAY      the register's value
-Read of any other address            always                SLVERR    zero data
-Write to STATUS                      always                OKAY      flags written with 1 cleared
-Write to a staged register           PENDING low           OKAY      staged value written
-Write to a staged register or CTRL   PENDING high          SLVERR    nothing changes
-Write of 1 to CTRL.COMMIT            PENDING low,          SLVERR    no request
-                                     STAGED low
-Write of 1 to CTRL.COMMIT            PENDING low,          OKAY      request raised, PENDING high
-                                     STAGED high
-Write to INFO or any other address   always                SLVERR    nothing changes
-===================================  ====================  ========  ================================
+The response to each kind of access is given below, the normal accesses
+first (5.1, 5.4, 6). The staged registers are KX, KY, U0, FILL, TEST and COEF.
+A write that returns SLVERR changes nothing.
+
+===================================  ======================  ========  ==================================
+Access                               Condition               Response  Effect
+===================================  ======================  ========  ==================================
+Read of a register of section 5.2    always                  OKAY      the register's value
+Write to STATUS                      always                  OKAY      flags written with 1 cleared
+Write to a staged register           PENDING low,            OKAY      staged value written
+                                     LOCKED low
+Write to CTRL without COMMIT         PENDING low             OKAY      LOCK set if bit 1 is 1
+Write of 1 to CTRL.COMMIT            PENDING low,            OKAY      request raised, PENDING high, LOCK
+                                     STAGED high                       set if bit 1 is 1
+Read of any other address            always                  SLVERR    zero data
+Write to a staged register or CTRL   PENDING high            SLVERR    nothing changes, LOCK included
+Write of 1 to CTRL.COMMIT            STAGED low              SLVERR    no request, LOCK unchanged
+Write to a staged register           LOCKED high             SLVERR    nothing changes, and the write does
+                                                                       not count for STAGED
+Write to INFO or any other address   always                  SLVERR    nothing changes
+===================================  ======================  ========  ==================================
 
 5.4 Commit
 ----------
@@ -410,8 +444,8 @@
    gap after the last pixel and at which the synchronized request is high. The
    frame that this tcon_frame starts is the first with the new settings, fill
    included.
-4. The acknowledge returns and PENDING falls. Staged writes and COMMIT are then
-   accepted again.
+4. The acknowledge returns and PENDING falls. COMMIT, and staged writes while
+   LOCK is clear, are then accepted again.
 
 While PENDING is set the staged values cannot change, so every copy takes one
 consistent set.
@@ -431,6 +465,32 @@
 so a clear completes while the core is in reset. A set and a clear of one flag
 at the same edge leave it set (5.2).
 
+5.6 Write lock
+--------------
+
+LOCK keeps the staged registers as software configured them, so that a stray
+write cannot change what a later COMMIT copies (5.4). A write to CTRL that
+returns OKAY, with bit 1 set and byte lane 0 strobed, sets LOCK, and
+STATUS.LOCKED reads it. A write to CTRL that returns SLVERR, while PENDING is
+set or with COMMIT while STAGED is clear, changes nothing, LOCK included. A
+write of 0 to bit 1 leaves LOCK as it is, and CTRL still reads 0. Bits 0 and
+1 can be written together, and such a write that returns OKAY raises the
+request and sets LOCK at the same edge.
+
+While LOCK is set, a write to KX, KY, U0, any COEF, FILL or TEST returns
+SLVERR, changes nothing and does not count as written for STAGED. Reads,
+COMMIT and STATUS clears act as before, so the locked values can still be
+committed, for instance after a core reset has returned the active settings to
+their defaults.
+
+LOCK is cleared by s_axi_aresetn, the reset at power-up included, and only by
+it. rst_n alone leaves LOCK set (section 2.2). After s_axi_aresetn STAGED is
+also clear, so every staged register must be written again before a COMMIT
+is accepted, although the staged values themselves stay.
+
+On releases 1.2 and 2.1, which read INFO.REV as 0, bit 1 of CTRL is ignored
+and STATUS bit 10 reads 0 (15).
+
 6 Requests that meet
 ====================
 
@@ -470,21 +530,32 @@
                                        so they never meet. A COMMIT that takes effect after the
                                        write that completes STAGED is accepted if PENDING is
                                        low.
+COMMIT and LOCK in one write           Both act at the edge at which the write takes effect if     5.4, 5.1
+                                       it returns OKAY, and neither acts if it returns SLVERR
+                                       (PENDING high, or STAGED low).
+Staged write while LOCK is set         SLVERR, the register keeps its value whatever the byte      5.4
+                                       strobes, and the write does not count for STAGED, with
+                                       PENDING high or low.
+LOCK and the last staged write         Writes take effect one at a time, so they never meet. A     5.4, 7
+                                       staged write that takes effect before the write that
+                                       sets LOCK is accepted, and one after it is refused.
 Fill change and tcon_frame             A copy that changes FILL or FILL_EN takes effect for the    2.6, 5.3
                                        whole frame that the tcon_frame starts, at the minimum
                                        gaps of section 4.1 too. Every pixel strobed before the
                                        tcon_frame shows the old fill or blend, and every pixel
                                        after it the new one. A tcon_frame that does not copy
                                        keeps the old fill for its frame.
-Core reset and pending COMMIT          The request and the staged values stay. The active          8.3, 5.1
+Core reset and pending COMMIT          The request, LOCK and the staged values stay. The active    8.3, 5.1
                                        settings return to the defaults and CORE_RESET is set
                                        after release. The COMMIT is then copied at the first
                                        tcon_frame that qualifies after the core leaves reset.
+Core reset and LOCK                    LOCK stays set and the locked values stay, so software can  8.3, 5.4
+                                       commit them again with LOCK still set.
 AXI reset and copy in progress         Free: the COMMIT takes effect or not, and always as a       8.3, 5.1
                                        whole, because the copy takes one cycle. The core keeps
-                                       running. The staged values stay, and STAGED, PENDING and
-                                       the flags are cleared, so every staged register must be
-                                       written again before the next COMMIT.
+                                       running. The staged values stay, and STAGED, PENDING,
+                                       LOCK and the flags are cleared, so every staged register
+                                       must be written again before the next COMMIT.
 Beats and the write-behind-read        tile_ready holds back each beat until the table of          3.5
 limit                                  section 3.4 allows it, and the fetcher waits. The reader
                                        never finds a word of a later view line in its place.
diff -ruN base/doc/specification.rst work/doc/specification.rst
--- base/doc/specification.rst	2026-12-27 06:04:46.652385706 +0000
+++ work/doc/specification.rst	2026-12-27 06:09:19.149118406 +0000
@@ -16,7 +16,8 @@
 coordinate with a cubic kernel and blends them into one 8-bit component.
 A solid fill mode shows one programmable colour on every pixel of a frame
 instead, for panel bring-up and as a known picture when the view memory cannot
-be trusted.
+be trusted. Once software has configured the settings, it can lock them
+against stray writes until the register reset (section 5.4).
 
 The block runs at 117.5 MHz and delivers one pixel per cycle with a fixed
 latency of 9 cycles. It is hardened flat as the level ``lfva`` on IHP SG13G2,
@@ -305,8 +306,8 @@
 
 STATUS.PENDING reads as the request OR the synchronized acknowledge. While
 PENDING is set, a write to a staged register or to CTRL returns SLVERR and
-changes nothing. The staged values are therefore stable whenever the core
-samples them.
+changes nothing, CTRL.LOCK included. The staged values are therefore stable
+whenever the core samples them.
 
 COMMIT returns SLVERR and raises no request until every staged register
 (KX, KY, U0, each coefficient, FILL and TEST) has been written with all of its
@@ -321,8 +322,8 @@
 5.2 Events
 ----------
 
-Each STATUS flag except PENDING and STAGED is set by an event in the core
-domain. The core holds a request for each flag until the register domain
+Each STATUS flag except PENDING, STAGED and LOCKED is set by an event in the
+core domain. The core holds a request for each flag until the register domain
 acknowledges it, and merges further events into one pending request meanwhile,
 so no event is lost. A flag is set at most 10 s_axi_aclk cycles after its
 event while both domains are out of reset. Writing 1 clears a flag at once in
@@ -378,6 +379,32 @@
 flop, against 0.39 mW left under the power target. The copy takes 27 gated
 flops and 6 free-running ones.
 
+5.4 Write lock
+--------------
+
+CTRL.LOCK (bit 1) locks the staged registers once software has configured
+them, so that a stray write cannot change a setting that a later COMMIT would
+copy. A write to CTRL that returns OKAY, with bit 1 set and byte lane 0
+strobed, sets LOCK. A write to CTRL that returns SLVERR changes nothing, LOCK
+included, which is the case while PENDING is set and for a COMMIT while
+STAGED is clear. A write of 0 to bit 1 leaves LOCK as it is, and CTRL still
+reads 0. STATUS.LOCKED (bit 10) reads LOCK.
+
+While LOCK is set, a write to KX, KY, U0, any COEF, FILL or TEST returns
+SLVERR, changes nothing and does not count as written for STAGED. Reads,
+COMMIT and STATUS clears act as with LOCK clear, so the locked values can
+still be committed, after a core reset for instance. A CTRL write that sets
+COMMIT and LOCK together and returns OKAY raises the request and sets LOCK at
+the same edge.
+
+LOCK is cleared by s_axi_aresetn, the reset at power-up included, and by
+nothing else. rst_n alone leaves it set (section 8.3). The register reset
+also clears STAGED, so after it every staged register must be written again
+before a COMMIT is accepted.
+
+LOCK, LOCKED and INFO.REV are added by release 2.2 (section 15). Earlier
+releases ignore bit 1 of CTRL and read STATUS bit 10 as 0.
+
 6 Registers
 ===========
 
@@ -387,14 +414,15 @@
 ============  ===========  ======  ======================================  ==============
 Address       Name         Access  Fields                                  Reset
 ============  ===========  ======  ======================================  ==============
-0x00          CTRL         W       0 COMMIT                                reads 0
+0x00          CTRL         W       0 COMMIT, 1 LOCK (write 1 to set)       reads 0
 0x04          STATUS       R/W1C   0 UNDERRUN, 1 STROBE, 2 FRAMING,        0
                                    3 CORE_RESET, 8 PENDING (R),
-                                   9 STAGED (R)
+                                   9 STAGED (R), 10 LOCKED (R)
 0x08          KX           RW      23:0                                    none
 0x0C          KY           RW      23:0                                    none
 0x10          U0           RW      23:0                                    none
-0x14          INFO         R       3:0 TAPS, 11:8 view count minus 1       TAPS, 15
+0x14          INFO         R       3:0 TAPS, 11:8 view count minus 1,      TAPS, 15, 1
+                                   19:16 REV
 0x18          FILL         RW      23:16 lane 0, 15:8 lane 1, 7:0 lane 2   none
 0x1C          TEST         RW      0 FILL_EN                               none
 0x40+16k+4j   COEF(k, j)   RW      9:0 A(k, j), two's complement           none
@@ -403,20 +431,43 @@
 COEF exists for k = 0 to TAPS-2 and j = 0 to 3. A read of COEF returns bits
 9:0 with the upper bits zero, and a read of TEST returns bit 0.
 
+INFO.REV is the revision of the part. It reads 1 on release 2.2 and 0 on
+releases 1.2 and 2.1, so INFO reads 0x00010F04 on release 2.2 at TAPS = 4.
+REV is made in metal, as the rest of the change of release 2.2 is.
+
 KX, KY, U0, FILL, TEST and COEF are staged. They read back the staged value,
 and they have no reset, because s_axi_aresetn can be asserted while a copy is
 in progress. A reset staged value would change under the copy, which must
 take one whole set.
 
 Every write honours the byte strobes. A byte lane whose strobe is low keeps its
-bits, and COMMIT or a STATUS clear acts only when its byte lane is strobed. A
-CTRL write without COMMIT returns OKAY and does nothing while PENDING is clear.
-For STAGED, a staged register counts as written when one write strobes all of
-its implemented byte lanes (lanes 0 to 2 for KX, KY, U0 and FILL, lanes 0 and
-1 for COEF, lane 0 for TEST).
-
-Any other address, and a write to INFO, returns SLVERR, and a read of it
-returns zero data. A write to STATUS returns OKAY at all times.
+bits, and COMMIT, LOCK or a STATUS clear acts only when byte lane 0 is
+strobed. A CTRL write without COMMIT returns OKAY while PENDING is clear and
+does nothing but set LOCK when bit 1 is written with 1. For STAGED, a staged
+register counts as written when one write strobes all of its implemented byte
+lanes (lanes 0 to 2 for KX, KY, U0 and FILL, lanes 0 and 1 for COEF, lane 0
+for TEST).
+
+A read of any other address returns SLVERR and zero data. The response to
+each write is given below, normal writes first. A write that returns SLVERR
+changes nothing.
+
+==============================  ==========================  ========  ============================
+Write                           Condition                   Response  Effect
+==============================  ==========================  ========  ============================
+STATUS                          always                      OKAY      flags written with 1 cleared
+KX, KY, U0, COEF, FILL, TEST    PENDING clear, LOCK clear   OKAY      staged value written
+CTRL without COMMIT             PENDING clear               OKAY      LOCK set if bit 1 is 1
+CTRL with COMMIT                PENDING clear, STAGED set   OKAY      request raised, LOCK set if
+                                                                      bit 1 is 1
+KX, KY, U0, COEF, FILL, TEST    PENDING set                 SLVERR    nothing changes
+or CTRL
+CTRL with COMMIT                STAGED clear                SLVERR    nothing changes, LOCK
+                                                                      included
+KX, KY, U0, COEF, FILL, TEST    LOCK set                    SLVERR    nothing changes, the write
+                                                                      does not count for STAGED
+INFO or any other address       always                      SLVERR    nothing changes
+==============================  ==========================  ========  ============================
 
 7 AXI4-Lite port
 ================
@@ -476,22 +527,30 @@
 8.3 A reset of one domain alone
 -------------------------------
 
+The effect of each reset alone is given below.
+
 =====================  ===========================================================
 Reset                  Effect
 =====================  ===========================================================
 rst_n alone            active settings to defaults, counters, writer and pipeline
                        cleared, every word unwritten, writer discards beats until
                        tile_sof; STATUS.CORE_RESET is set after release; staged
-                       settings, a pending COMMIT and the other STATUS flags
-                       stay; a COMMIT copied just before the reset whose
+                       settings, LOCK, a pending COMMIT and the other STATUS
+                       flags stay; a COMMIT copied just before the reset whose
                        acknowledge had not reached the register domain may be
                        copied once more; events raised in the last 4 cycles
                        before the logic enters reset may be lost
-s_axi_aresetn alone    STATUS flags, STAGED and the COMMIT request cleared; the
-                       staged values stay; a COMMIT cut by the reset may or may
-                       not take effect; the core keeps running
+s_axi_aresetn alone    STATUS flags, STAGED, LOCK and the COMMIT request cleared;
+                       the staged values stay and accept writes again; a COMMIT
+                       cut by the reset may or may not take effect; the core
+                       keeps running
 =====================  ===========================================================
 
+Both resets together have the effects of both rows. The reset at power-up
+asserts both, so the block starts with the default active settings, with
+LOCK, STAGED, PENDING and the flags clear until CORE_RESET is set after
+release, and with the staged values undefined until they are written.
+
 8.4 Modes
 ---------
 
@@ -1172,3 +1231,14 @@
 functional ECO 1: solid fill". Software sees two changes. Reads of 0x18 and
 0x1C return FILL and TEST with OKAY, where release 1.1 returned SLVERR and zero
 data, and COMMIT needs FILL and TEST written (section 5.1).
+
+Release 2.1 is the 135 MHz grade, release 1.2's RTL built afresh from
+synthesis to GDS at a core clock of 7.40 ns, with groups of spare cells for
+later changes in metal alone. It is given in "Adze-LFVA 135 MHz grade", which
+derives the figures of this specification that depend on the core period.
+Release 2.2 adds the settings write lock and the revision field (sections 5.4
+and 6) by ECO 2, a metal-only change on release 2.1 made by connecting spare
+cells of its released layout. The change and its plan are given in "Adze-LFVA
+ECO 2: settings write lock and revision field". Software sees three changes. A
+write of 1 to CTRL bit 1 locks the staged registers, where releases 1.2 and
+2.1 ignore it, STATUS bit 10 reads LOCKED, and INFO.REV reads 1.
diff -ruN base/rtl/lfva_axi_regs.v work/rtl/lfva_axi_regs.v
--- base/rtl/lfva_axi_regs.v	2026-12-27 06:04:46.653261209 +0000
+++ work/rtl/lfva_axi_regs.v	2026-12-27 06:11:53.363451695 +0000
@@ -70,7 +70,9 @@
     localparam [1:0] RESP_OKAY   = 2'b00;
     localparam [1:0] RESP_SLVERR = 2'b10;
 
-    localparam [23:0] INFO_VALUE = {12'd0, 4'd15, 4'd0, TAPS_FIELD};
+    // REV, bits 19:16, is 1: the grade with ECO 2
+    localparam [3:0]  REV_FIELD  = 4'd1;
+    localparam [23:0] INFO_VALUE = {4'd0, REV_FIELD, 4'd0, 4'd15, 4'd0, TAPS_FIELD};
 
     // ------------------------------------------------------------------
     // Declarations
@@ -110,6 +112,7 @@
     reg                  commit_request_q;
     reg  [3:0]           flags_q;
     reg  [3:0]           event_seen_q;
+    reg                  lock_q;
     wire                 commit_ack_sync;
     wire [3:0]           event_sync;
 
@@ -202,11 +205,18 @@
     wire        hit_staged   = hit_kx | hit_ky | hit_u0 | hit_coef | hit_fill | hit_test;
 
     wire        commit_bit   = write_data[0] & write_strobe[0];
+
+    // While LOCK is set, a write to a staged register is refused
     wire        write_error  = ((hit_staged | hit_ctrl) & pending)
+                             | (hit_staged & lock_q)
                              | (hit_ctrl & commit_bit & ~staged_all)
                              | ~(hit_ctrl | hit_status | hit_staged);
 
-    wire        staged_write = write_go & hit_staged & ~pending;
+    wire        staged_write = write_go & hit_staged & ~pending & ~lock_q;
+
+    // LOCK is set by a write to CTRL that returns OKAY with bit 1 set and
+    // byte lane 0 strobed, and cleared only by the register reset
+    wire        lock_set     = write_go & hit_ctrl & ~write_error & write_data[1] & write_strobe[0];
     wire        commit_go    = write_go & hit_ctrl & commit_bit & ~pending & staged_all;
     wire [3:0]  flag_clear   = (write_go & hit_status & write_strobe[0]) ? write_data[3:0] : 4'd0;
 
@@ -277,6 +287,14 @@
         end
     end
 
+    always @(posedge s_axi_aclk or negedge rst_n) begin
+        if (!rst_n) begin
+            lock_q <= 1'b0;
+        end else begin
+            lock_q <= lock_q | lock_set;
+        end
+    end
+
     assign staged_kx   = kx_q;
     assign staged_ky   = ky_q;
     assign staged_u0   = u0_q;
@@ -347,7 +365,7 @@
         read_error = 1'b0;
         case (read_word)
             WORD_CTRL:   read_value = 24'd0;
-            WORD_STATUS: read_value = {14'd0, staged_all, pending, 4'd0, flags_q};
+            WORD_STATUS: read_value = {13'd0, lock_q, staged_all, pending, 4'd0, flags_q};
             WORD_KX:     read_value = kx_q;
             WORD_KY:     read_value = ky_q;
             WORD_U0:     read_value = u0_q;

diff --git a/doc/interface.rst b/doc/interface.rst
index 0d799b3..1b35e4b 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -124,13 +124,19 @@ rst_n alone       The active settings return to their defaults (2.5), so fill is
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
 
@@ -337,13 +343,12 @@ The registers are 32 bits wide. Bits not listed read as zero (6).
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
@@ -355,9 +360,19 @@ TAPS = 4. A read of COEF returns bits 9:0 with the upper bits zero, a read of
 TEST returns bit 0, and a write to either honours the byte strobes. KX, KY,
 U0, FILL, TEST and COEF read back the staged values, not the active ones. The
 staged registers have no reset, so each reads an undefined value until it is
-first written. INFO reads 0x00000F04 at TAPS = 4.
+first written.
+
+The bits of CTRL are given below (5.1, 5.4, 6). CTRL reads 0.
+
+=====  ===========  ======  ==================================================================
+Bit    Name         Access  Function
+=====  ===========  ======  ==================================================================
+0      COMMIT       W       a write of 1 requests a copy of the staged settings (section 5.4)
+1      LOCK         W1S     a write of 1 locks the staged registers until s_axi_aresetn
+                            (section 5.6)
+=====  ===========  ======  ==================================================================
 
-The bits of STATUS are given below (5.2, 6).
+The bits of STATUS are given below (5.2, 5.4, 6).
 
 =====  ===========  ======  ==================================================================
 Bit    Name         Access  Meaning
@@ -369,31 +384,51 @@ Bit    Name         Access  Meaning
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
+Write to CTRL without COMMIT         PENDING low             OKAY      LOCK set if bit 1 is 1 with byte
+                                                                       lane 0 strobed
+Write of 1 to CTRL.COMMIT            PENDING low,            OKAY      request raised, PENDING high, LOCK
+                                     STAGED high                       set if bit 1 is 1 as well
+Read of any other address            always                  SLVERR    zero data
+Write to a staged register or CTRL   PENDING high            SLVERR    nothing changes, LOCK included
+Write of 1 to CTRL.COMMIT            STAGED low              SLVERR    no request, LOCK unchanged
+Write to a staged register           LOCKED high             SLVERR    nothing changes, and the write does
+                                                                       not count for STAGED
+Write to INFO or any other address   always                  SLVERR    nothing changes
+===================================  ======================  ========  ==================================
 
 5.4 Commit
 ----------
@@ -410,8 +445,8 @@ Staged settings take effect through a commit, in the order below (5.1).
    gap after the last pixel and at which the synchronized request is high. The
    frame that this tcon_frame starts is the first with the new settings, fill
    included.
-4. The acknowledge returns and PENDING falls. Staged writes and COMMIT are then
-   accepted again.
+4. The acknowledge returns and PENDING falls. COMMIT, and staged writes while
+   LOCK is clear, are then accepted again.
 
 While PENDING is set the staged values cannot change, so every copy takes one
 consistent set.
@@ -431,6 +466,32 @@ A write of 1 clears a flag at once in the register domain, without the core,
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
 
@@ -470,21 +531,32 @@ COMMIT and the last staged write       Writes take effect one at a time, each at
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
diff --git a/doc/specification.rst b/doc/specification.rst
index ebd38b3..83e7146 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -16,7 +16,8 @@ view pixel word that covers the pixel, weights the views around the lens
 coordinate with a cubic kernel and blends them into one 8-bit component.
 A solid fill mode shows one programmable colour on every pixel of a frame
 instead, for panel bring-up and as a known picture when the view memory cannot
-be trusted.
+be trusted. Once software has configured the settings, it can lock them
+against stray writes until the register reset (section 5.4).
 
 The block runs at 117.5 MHz and delivers one pixel per cycle with a fixed
 latency of 9 cycles. It is hardened flat as the level ``lfva`` on IHP SG13G2,
@@ -305,8 +306,8 @@ synchronized acknowledge is seen high.
 
 STATUS.PENDING reads as the request OR the synchronized acknowledge. While
 PENDING is set, a write to a staged register or to CTRL returns SLVERR and
-changes nothing. The staged values are therefore stable whenever the core
-samples them.
+changes nothing, CTRL.LOCK included. The staged values are therefore stable
+whenever the core samples them.
 
 COMMIT returns SLVERR and raises no request until every staged register
 (KX, KY, U0, each coefficient, FILL and TEST) has been written with all of its
@@ -321,8 +322,8 @@ tcon_frame may be copied at that frame or at the next one.
 5.2 Events
 ----------
 
-Each STATUS flag except PENDING and STAGED is set by an event in the core
-domain. The core holds a request for each flag until the register domain
+Each STATUS flag except PENDING, STAGED and LOCKED is set by an event in the
+core domain. The core holds a request for each flag until the register domain
 acknowledges it, and merges further events into one pending request meanwhile,
 so no event is lost. A flag is set at most 10 s_axi_aclk cycles after its
 event while both domains are out of reset. Writing 1 clears a flag at once in
@@ -378,6 +379,32 @@ Carrying the fill with every pixel down the seven pipeline stages would take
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
 
@@ -387,14 +414,15 @@ ignored. Bits not listed read as zero.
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
@@ -403,20 +431,44 @@ Address       Name         Access  Fields                                  Reset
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
+CTRL without COMMIT             PENDING clear               OKAY      LOCK set if bit 1 is 1 with
+                                                                      byte lane 0 strobed
+CTRL with COMMIT                PENDING clear, STAGED set   OKAY      request raised, LOCK set if
+                                                                      bit 1 is 1 as well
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
@@ -476,22 +528,30 @@ event request and its acknowledge.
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
 
@@ -1076,14 +1136,21 @@ Run               Content
 +test=cases       every model case against the RTL, bit-exact
 +test=resets      each reset alone and both together, at the minimum length, from
                   a random start state, in mid-traffic and in each cycle of a
-                  crossing, with an access in the first cycle after each release
+                  crossing, with an access in the first cycle after each release;
+                  LOCK kept through rst_n alone and cleared by s_axi_aresetn
+                  alone, a COMMIT with LOCK in one write
 +test=registers   register map, responses, STAGED and PENDING, clears against
                   events, a read and a write of one register at one edge, FILL
-                  and TEST with their byte lanes, COMMIT before they are written
+                  and TEST with their byte lanes, COMMIT before they are written;
+                  every staged register refused while locked with its value and
+                  STAGED kept, LOCK not set by a refused write or without byte
+                  lane 0, COMMIT and clears while locked, LOCKED and REV
 +test=strobes     gaps of section 4.1 and every case of section 4.2
 +test=framing,    tile_sof and tile_eol errors, and the realignment after a core
-underrun          reset; a lagging fetcher from reset, a half-written tile at the
-                  read, long lines and long frames (one run)
+underrun          reset; FRAMING cleared by a write of one and by s_axi_aresetn
+                  alone with the core running, and checked to stay clear; a
+                  lagging fetcher from reset, a half-written tile at the read,
+                  long lines and long frames (one run)
 +test=gaps        random gaps between strobes, at group boundaries too, and
                   fetcher stalls
 +test=lens        a whole frame with KX and KY nonzero (lines 0, 1, 718 and 719
@@ -1172,3 +1239,14 @@ that the build applies to a copy. The plan of the ECO is given in "Adze-LFVA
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
diff --git a/rtl/lfva_axi_regs.v b/rtl/lfva_axi_regs.v
index 4d58676..1d6e9a7 100644
--- a/rtl/lfva_axi_regs.v
+++ b/rtl/lfva_axi_regs.v
@@ -70,7 +70,9 @@ module lfva_axi_regs #(
     localparam [1:0] RESP_OKAY   = 2'b00;
     localparam [1:0] RESP_SLVERR = 2'b10;
 
-    localparam [23:0] INFO_VALUE = {12'd0, 4'd15, 4'd0, TAPS_FIELD};
+    // REV, bits 19:16, is 1: the grade with ECO 2
+    localparam [3:0]  REV_FIELD  = 4'd1;
+    localparam [23:0] INFO_VALUE = {4'd0, REV_FIELD, 4'd0, 4'd15, 4'd0, TAPS_FIELD};
 
     // ------------------------------------------------------------------
     // Declarations
@@ -110,6 +112,7 @@ module lfva_axi_regs #(
     reg                  commit_request_q;
     reg  [3:0]           flags_q;
     reg  [3:0]           event_seen_q;
+    reg                  lock_q;
     wire                 commit_ack_sync;
     wire [3:0]           event_sync;
 
@@ -202,11 +205,18 @@ module lfva_axi_regs #(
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
 
@@ -277,6 +287,14 @@ module lfva_axi_regs #(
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
@@ -347,7 +365,7 @@ module lfva_axi_regs #(
         read_error = 1'b0;
         case (read_word)
             WORD_CTRL:   read_value = 24'd0;
-            WORD_STATUS: read_value = {14'd0, staged_all, pending, 4'd0, flags_q};
+            WORD_STATUS: read_value = {13'd0, lock_q, staged_all, pending, 4'd0, flags_q};
             WORD_KX:     read_value = kx_q;
             WORD_KY:     read_value = ky_q;
             WORD_U0:     read_value = u0_q;
diff --git a/tb/lfva_scoreboard.sv b/tb/lfva_scoreboard.sv
index d18980a..e759715 100644
--- a/tb/lfva_scoreboard.sv
+++ b/tb/lfva_scoreboard.sv
@@ -468,6 +468,7 @@ module lfva_scoreboard (
   logic [31:0] staged_value [STAGED_COUNT];
   logic [31:0] staged_known [STAGED_COUNT];
   bit          staged_full [STAGED_COUNT];
+  bit          settings_locked = 0;
 
   function automatic int staged_index(input logic [7:0] address);
     int k;
@@ -1199,11 +1200,12 @@ module lfva_scoreboard (
   logic [1:0]  read_seen_response;
 
   function automatic void axi_wipe();
-    write_aw      = 0;
-    write_w       = 0;
-    bvalid_before = 0;
-    read_open     = 0;
-    read_answered = 0;
+    write_aw        = 0;
+    write_w         = 0;
+    bvalid_before   = 0;
+    read_open       = 0;
+    read_answered   = 0;
+    settings_locked = 0;
     for (int i = 0; i < STAGED_COUNT; i++)
       staged_full[i] = 0;
   endfunction
@@ -1354,6 +1356,8 @@ module lfva_scoreboard (
           if (write_data[f])
             flag_clear(f, aclk_edge);
     end
+    else if (index >= 0 && settings_locked)
+      expect_response = SLVERR;
     else if (address == ADDR_CTRL || index >= 0) begin
       if (pending == EITHER) begin
         if (s_axi_bresp !== OKAY && s_axi_bresp !== SLVERR)
@@ -1364,7 +1368,7 @@ module lfva_scoreboard (
       if (pending == 1)
         expect_response = SLVERR;
       else if (address == ADDR_CTRL) begin
-        if (write_strobe[0] && write_data[0]) begin
+        if (write_strobe[0] && write_data[COMMIT]) begin
           if (staged_all()) begin
             expect_response = OKAY;
             commit(aclk_edge);
@@ -1374,6 +1378,8 @@ module lfva_scoreboard (
         end
         else
           expect_response = OKAY;
+        if (expect_response == OKAY && write_strobe[0] && write_data[LOCK])
+          settings_locked = 1;
       end
       else begin
         expect_response     = OKAY;
@@ -1457,12 +1463,13 @@ module lfva_scoreboard (
       end
       read_pending       = pending_now(read_time);
       read_value[STAGED] = staged_all();
+      read_value[LOCKED] = settings_locked;
       read_mask[3:0]   = 4'b0;
       read_mask[PENDING]  = (read_pending != 2);
       read_value[PENDING] = (read_pending == 1);
     end
     else if (address == ADDR_INFO) begin
-      read_value = {20'h0, 4'hF, 4'h0, 4'(taps)};
+      read_value = {12'h0, REVISION, 4'h0, VIEWS_MINUS_ONE, 4'h0, 4'(taps)};
       if (taps == 0)
         read_mask = 32'hFFFF_FFF0;
     end
diff --git a/tb/lfva_tb.sv b/tb/lfva_tb.sv
index 1f1cbe5..929e528 100644
--- a/tb/lfva_tb.sv
+++ b/tb/lfva_tb.sv
@@ -850,8 +850,8 @@ module lfva_tb;
     axi_read(ADDR_INFO, data, response);
     check(response === OKAY, "INFO read not OKAY");
     taps_seen = data[3:0];
-    check(taps_seen >= 3 && taps_seen <= 5 && data[11:8] == 4'hF && data[31:12] == 0 && data[7:4] == 0,
-          $sformatf("INFO reads %08h", data));
+    check(taps_seen >= 3 && taps_seen <= 5 && data[7:4] == 0 && data[11:8] == VIEWS_MINUS_ONE && data[15:12] == 0
+          && data[19:16] == REVISION && data[31:20] == 0, $sformatf("INFO reads %08h", data));
     if (taps_seen < 3 || taps_seen > 5)
       taps_seen = 4;
   endtask
@@ -1384,7 +1384,9 @@ module lfva_tb;
     logic [31:0] value;
     logic [1:0]  response;
     settings_t   s;
+    settings_t   held;
     int          address;
+    int          start;
 
     bring_up(0);
     tiles(0, 0, 48);
@@ -1397,6 +1399,9 @@ module lfva_tb;
 
     section("COMMIT needs every staged register, written with all its lanes");
     write_error(ADDR_CTRL, 1);
+    write_error(ADDR_CTRL, 32'h3);
+    read_status(data);
+    check(data[LOCKED] === 1'b0, "LOCKED set by a COMMIT with LOCK that returned SLVERR before STAGED");
     s = random_settings(-512, 511);
     write_ok(ADDR_KX, s.kx, 4'b0011);
     write_ok(ADDR_KY, s.ky);
@@ -1445,6 +1450,8 @@ module lfva_tb;
     section("INFO");
     write_error(ADDR_INFO, 32'hFFFF_FFFF);
     read_reg(ADDR_INFO, data);
+    check(data === {12'h0, REVISION, 4'h0, VIEWS_MINUS_ONE, 4'h0, 4'(taps_seen)},
+          $sformatf("INFO reads %08h, expected REV %0d, views 16 and TAPS %0d", data, REVISION, taps_seen));
 
     section("Byte strobes on every staged register");
     for (int index = 0; index < staged_count(); index++) begin
@@ -1500,6 +1507,8 @@ module lfva_tb;
     write_error(ADDR_TEST, ~s.test, 4'b0001);
     write_error(ADDR_CTRL, 1);
     write_error(ADDR_CTRL, 0);
+    write_error(ADDR_CTRL, 32'h2);
+    write_error(ADDR_CTRL, 32'h3, 4'b0001);
     write_ok(ADDR_STATUS, 0);
     write_ok(ADDR_STATUS, 32'hF);
     read_reg(ADDR_KX, data);
@@ -1511,6 +1520,7 @@ module lfva_tb;
     axi_idle(30);
     read_status(data);
     check(data[PENDING] === 1'b1, "PENDING fell without a frame");
+    check(data[LOCKED] === 1'b0, "LOCKED set by a CTRL write refused while PENDING");
 
     section("The copy at the next frame, seen in the pixels");
     wait_fetched(48);
@@ -1532,6 +1542,62 @@ module lfva_tb;
     read_reg(ADDR_CTRL, data);
     check(data === 0, "CTRL does not read zero");
 
+    section("LOCK needs bit 1 in byte lane 0");
+    write_ok(ADDR_CTRL, 32'h0000_0002, 4'b1110);
+    write_ok(ADDR_CTRL, 32'hFFFF_FFFC);
+    write_ok(ADDR_CTRL, 32'h0000_0202, 4'b0010);
+    read_status(data);
+    check(data[LOCKED] === 1'b0 && data[PENDING] === 1'b0,
+          $sformatf("STATUS %08h after CTRL writes without LOCK", data));
+    write_ok(ADDR_KX, s.kx);
+
+    section("Every staged register refused while locked");
+    held = with_fill(kernel_settings(24'h0231C5, 24'h00A3F1, 24'h5B0000), 24'hC35A96, 1);
+    stage_settings(held);
+    write_ok(ADDR_CTRL, 32'h0000_0002, 4'b0001);
+    read_reg(ADDR_CTRL, data);
+    check(data === 0, $sformatf("CTRL reads %08h while locked", data));
+    read_status(data);
+    check(data[LOCKED] === 1'b1 && data[STAGED] === 1'b1 && data[PENDING] === 1'b0,
+          $sformatf("STATUS %08h after LOCK, expected LOCKED and STAGED", data));
+    for (int index = 0; index < staged_count(); index++) begin
+      address = staged_address(index);
+      read_reg(address, value);
+      write_error(address, ~value);
+      write_error(address, ~value, 4'b0001);
+      write_error(address, ~value, 4'b0110);
+      read_reg(address, data);
+      check(data === value, $sformatf("register %02h reads %08h after writes while locked, was %08h", address, data,
+                                      value));
+    end
+    read_status(data);
+    check(data[LOCKED] === 1'b1 && data[STAGED] === 1'b1, $sformatf("STATUS %08h after the refused writes", data));
+
+    section("COMMIT and STATUS clears while locked");
+    write_ok(ADDR_CTRL, 1);
+    read_status(data);
+    check(data[PENDING] === 1'b1 && data[LOCKED] === 1'b1, $sformatf("STATUS %08h after COMMIT while locked", data));
+    write_error(ADDR_FILL, ~held.fill);
+    idle(16);
+    next_cycle();
+    frame_and_line();
+    start = cycle;
+    pixels(8);
+    for (int i = 0; i < 8; i++)
+      expect_pixel(start + i, held.fill, "frame after a COMMIT while locked");
+    wait_pending_low();
+    idle(4);
+    strobe(1, 1, 0);
+    expect_flags(4'b0010, "frame and line together while locked", 4'b0010);
+    write_ok(ADDR_STATUS, 32'h0000_0402);
+    read_status(data);
+    check(data[STROBE] === 1'b0 && data[LOCKED] === 1'b1, $sformatf("STATUS %08h after a clear while locked", data));
+    write_ok(ADDR_CTRL, 0);
+    write_ok(ADDR_CTRL, 32'h2);
+    read_status(data);
+    check(data[LOCKED] === 1'b1, "LOCKED cleared by a CTRL write");
+    write_error(ADDR_KX, ~held.kx);
+
     section("A reset of the register domain clears STAGED, not the staged values");
     read_reg(ADDR_KX, value);
     axi_reset_for(min_reset);
@@ -1539,6 +1605,21 @@ module lfva_tb;
     check(data === 0, $sformatf("STATUS reads %08h after s_axi_aresetn", data));
     read_reg(ADDR_KX, data);
     check(data === value, $sformatf("KX reads %08h after s_axi_aresetn, was %08h", data, value));
+
+    // Locked with STAGED clear, so that a refused write that counted would
+    // show in STAGED
+    write_ok(ADDR_CTRL, 32'h2);
+    for (int index = 0; index < staged_count(); index++)
+      write_error(staged_address(index), random_next());
+    read_status(data);
+    check(data[STAGED] === 1'b0 && data[LOCKED] === 1'b1,
+          $sformatf("STATUS %08h after refused writes from reset", data));
+    write_error(ADDR_CTRL, 32'h3);
+    read_reg(ADDR_KX, data);
+    check(data === value, $sformatf("KX reads %08h after a write refused from reset, was %08h", data, value));
+    axi_reset_for(min_reset);
+    read_status(data);
+    check(data === 0, $sformatf("STATUS reads %08h after s_axi_aresetn while locked", data));
     write_error(ADDR_CTRL, 1);
     s = kernel_settings(24'h0003A7, 24'h011111, 24'h7B0000);
     for (int left = 0; left < staged_count(); left++) begin
@@ -1883,6 +1964,41 @@ module lfva_tb;
     pixels(PANEL_WIDTH - 48);
     idle(LATENCY + 2);
     expect_flags(4'b0011, "word begun for the next view line", 4'b0011);
+
+    // No core reset comes between the event and the check, so that the
+    // event request has to end through its own handshake
+    section("FRAMING cleared by a write of one while the core runs");
+    restart_core(0, 10);
+    tiles(0, 0, 15);
+    wait_tiles_done();
+    expect_flags(4'b0100, "tile_sof on word 10, before the clear", 4'b0100);
+    write_ok(ADDR_STATUS, 32'h4);
+    framing_stays_clear("after a clear of FRAMING");
+    tiles(0, 0, 15);
+    wait_tiles_done();
+    expect_flags(4'b0100, "tile_sof on word 5 after the clear", 4'b0100);
+
+    section("FRAMING cleared by s_axi_aresetn alone while the core runs");
+    settle();
+    axi_reset_for(min_reset);
+    axi_step();
+    framing_stays_clear("after s_axi_aresetn");
+    tiles(0, 0, 15);
+    wait_tiles_done();
+    expect_flags(4'b0100, "tile_sof on word 5 after s_axi_aresetn", 4'b0100);
+  endtask
+
+  // About 80 s_axi_aclk cycles, several event handshakes long
+  task automatic framing_stays_clear(input string where);
+    logic [31:0] data;
+    for (int i = 0; i < 10; i++) begin
+      read_status(data);
+      if (data[FRAMING] !== 1'b0) begin
+        fail($sformatf("%s: FRAMING set again at read %0d, with no framing event", where, i));
+        return;
+      end
+      axi_idle(4);
+    end
   endtask
 
   // ====================================================================
@@ -2125,6 +2241,7 @@ module lfva_tb;
     logic [23:0] kept [$];
     int unsigned seed_before;
     int          differ;
+    int          start;
     bit          done;
     bit          early;
     realtime     length;
@@ -2302,6 +2419,68 @@ module lfva_tb;
         differ++;
     check(differ == 0, $sformatf("%0d pixels changed by a view line written in scan_mode", differ));
     expect_flags(4'b0000, "view line written in scan_mode", 4'b0111);
+
+    section("LOCK kept through a core reset alone");
+    restart_core(0, WORDS);
+    wait_pending_low();
+    a = with_fill(kernel_settings(24'h01F00F, 0, 24'h345678), 24'h5AC3A5, 1);
+    stage_settings(a);
+    write_ok(ADDR_CTRL, 32'h3);
+    read_status(data);
+    check(data[PENDING] === 1'b1 && data[LOCKED] === 1'b1, $sformatf("STATUS %08h after COMMIT with LOCK", data));
+    idle(16);
+    wait_tiles_done();
+    frame_and_line();
+    start = cycle;
+    pixels(8);
+    expect_pixel(start, a.fill, "frame after COMMIT with LOCK");
+    wait_pending_low();
+    restart_core(0, WORDS);
+    read_status(data);
+    check(data[LOCKED] === 1'b1, $sformatf("STATUS %08h after rst_n alone, expected LOCKED", data));
+    write_error(ADDR_FILL, ~a.fill);
+    write_error(ADDR_TEST, 0);
+    read_reg(ADDR_FILL, data);
+    check(data === a.fill, $sformatf("FILL reads %08h after a write refused past rst_n, staged %06h", data, a.fill));
+
+    // The core reset took the active fill away, and the locked set comes
+    // back through COMMIT
+    write_ok(ADDR_CTRL, 1);
+    idle(16);
+    wait_tiles_done();
+    frame_and_line();
+    start = cycle;
+    pixels(8);
+    for (int i = 0; i < 8; i++)
+      expect_pixel(start + i, a.fill, "COMMIT while locked after rst_n");
+    wait_pending_low();
+
+    section("LOCK cleared by s_axi_aresetn alone, with the core running on");
+    axi_reset_for(min_reset);
+    axi_step();
+    read_status(data);
+    check(data[LOCKED] === 1'b0 && data[STAGED] === 1'b0, $sformatf("STATUS %08h after s_axi_aresetn alone", data));
+    write_ok(ADDR_FILL, ~a.fill);
+    read_reg(ADDR_FILL, data);
+    check(data === (~a.fill & 24'hFFFFFF), $sformatf("FILL reads %08h after s_axi_aresetn cleared LOCK", data));
+    idle(4);
+    frame_and_line();
+    start = cycle;
+    pixels(8);
+    expect_pixel(start, a.fill, "active fill after s_axi_aresetn alone");
+
+    section("LOCK cleared by both resets together");
+    write_ok(ADDR_CTRL, 32'h2);
+    read_status(data);
+    check(data[LOCKED] === 1'b1 && data[STAGED] === 1'b0, $sformatf("STATUS %08h after LOCK with STAGED clear", data));
+    both_reset_for(min_reset);
+    next_cycle();
+    core_released();
+    wait_cycle(core_open_cycle);
+    settle();
+    read_status(data);
+    check(data[LOCKED] === 1'b0, $sformatf("STATUS %08h after both resets", data));
+    write_ok(ADDR_KX, a.kx);
   endtask
 
   // ====================================================================
diff --git a/tb/lfva_tb_pkg.sv b/tb/lfva_tb_pkg.sv
index c8f13cd..7b9762f 100644
--- a/tb/lfva_tb_pkg.sv
+++ b/tb/lfva_tb_pkg.sv
@@ -39,6 +39,15 @@ package lfva_tb_pkg;
   localparam int CORE_RESET = 3;
   localparam int PENDING    = 8;
   localparam int STAGED     = 9;
+  localparam int LOCKED     = 10;
+
+  // CTRL bits
+  localparam int COMMIT = 0;
+  localparam int LOCK   = 1;
+
+  // INFO fields
+  localparam logic [3:0] VIEWS_MINUS_ONE = 4'hF;
+  localparam logic [3:0] REVISION        = 4'h1;
 
   typedef struct {
     int unsigned kx;

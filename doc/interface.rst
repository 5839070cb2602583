.. ======================================================================
.. interface.rst  Adze-LFVA ports, registers and their timing
.. ======================================================================

==========================================
Adze-LFVA interface
==========================================

Adze-LFVA takes view tiles from the frame fetcher on its north edge and panel
strobes from the timing controller on its south edge, and returns one RGB
pixel for each pixel strobe on the south edge. Its settings are written through
an AXI4-Lite port on the west edge. The pixel values follow the specification,
section 2. Everything else that can be observed at the ports is given here.
A number in parentheses, and in the last column of section 6, is the section of
the specification that a rule comes from.

1 Ports
=======

Every port is listed below. The budget is the external delay that the
specification's limits allow in the func mode, for inputs and outputs alike,
with a minimum of 0 ns. rst_n, s_axi_aresetn and scan_mode have no budget in
either mode. Each has no external delay on the clock of its domain (clk, and
s_axi_aclk for s_axi_aresetn), and its path to the first register is bounded to
one func clk period (8.51 ns). Every other port has 20 ns in the shift mode.

=================  =====  ===  ==============================  =====  ========
Port               Width  Dir  Clock                           Edge   Budget
=================  =====  ===  ==============================  =====  ========
clk                1      in                                   West
rst_n              1      in   asynchronous, synchronized      West   none
                               to clk
s_axi_aclk         1      in                                   West
s_axi_aresetn      1      in   asynchronous, synchronized      West   none
                               to s_axi_aclk
tile_data          128    in   clk                             North  3.8 ns
tile_valid         1      in   clk                             North  3.8 ns
tile_sof           1      in   clk                             North  3.8 ns
tile_eol           1      in   clk                             North  3.8 ns
tile_ready         1      out  clk                             North  3.8 ns
tcon_frame         1      in   clk                             South  3.4 ns
tcon_line          1      in   clk                             South  3.4 ns
tcon_pixel         1      in   clk                             South  3.4 ns
tcon_rgb           24     out  clk                             South  3.4 ns
tcon_valid         1      out  clk                             South  3.4 ns
s_axi_awaddr       8      in   s_axi_aclk                      West   8.5 ns
s_axi_awvalid      1      in   s_axi_aclk                      West   8.5 ns
s_axi_awready      1      out  s_axi_aclk                      West   8.5 ns
s_axi_wdata        32     in   s_axi_aclk                      West   8.5 ns
s_axi_wstrb        4      in   s_axi_aclk                      West   8.5 ns
s_axi_wvalid       1      in   s_axi_aclk                      West   8.5 ns
s_axi_wready       1      out  s_axi_aclk                      West   8.5 ns
s_axi_bresp        2      out  s_axi_aclk                      West   8.5 ns
s_axi_bvalid       1      out  s_axi_aclk                      West   8.5 ns
s_axi_bready       1      in   s_axi_aclk                      West   8.5 ns
s_axi_araddr       8      in   s_axi_aclk                      West   8.5 ns
s_axi_arvalid      1      in   s_axi_aclk                      West   8.5 ns
s_axi_arready      1      out  s_axi_aclk                      West   8.5 ns
s_axi_rdata        32     out  s_axi_aclk                      West   8.5 ns
s_axi_rresp        2      out  s_axi_aclk                      West   8.5 ns
s_axi_rvalid       1      out  s_axi_aclk                      West   8.5 ns
s_axi_rready       1      in   s_axi_aclk                      West   8.5 ns
scan_en            1      in   clk and s_axi_aclk              West   4.25 ns
scan_mode          1      in   clk and s_axi_aclk              West   none
scan_in            8      in   bit 0 s_axi_aclk, 7:1 clk       West   4.25 ns
scan_out           8      out  bit 0 s_axi_aclk, 7:1 clk       West   4.25 ns
=================  =====  ===  ==============================  =====  ========

tile_ready, tcon_valid, tcon_rgb and the AXI ready and valid outputs come from
registers (8.1).

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

clk runs the core and s_axi_aclk the register port. The two are asynchronous.
Their periods in each mode are given below.

============  =====================  ======
Clock         func                   shift
============  =====================  ======
clk           8.51 ns (117.5 MHz)    40 ns
s_axi_aclk    17.02 ns (58.75 MHz)   40 ns
============  =====================  ======

s_axi_aclk may stop while both resets are high and no AXI transfer is in
progress. Flags for events raised meanwhile are set, and the handshake of a
copy made meanwhile completes, when it runs again.

2.2 Resets
----------

rst_n resets the core domain and s_axi_aresetn the register domain. Both
assertion and release pass a two-stage synchronizer of the reset's own domain,
so both clocks must run while either reset is low. On assertion the port
registers close first and the logic behind them is reset one edge later. On
release the logic leaves reset before its ports open (8.1). The timing is given
below in cycles of the domain's own clock.

=========================================  ===================================
Event                                      Cycles
=========================================  ===================================
Reset low to ports closed                  at most 3
Reset low to logic in reset                at most 4
Reset high to logic out of reset           at most 4
Minimum time low, each reset               16 clk cycles and 8 s_axi_aclk
                                           cycles, whichever is longer
=========================================  ===================================

The minimum is 136 ns in the func mode and 640 ns in the shift mode (8.2). A
closed port shows the values below.

================  ================================================================
Reset             Closed ports
================  ================================================================
rst_n             tile_ready low, tcon_valid low, tcon_rgb zero
s_axi_aresetn     s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid and
                  s_axi_rvalid low
================  ================================================================

Strobes, beats and AXI requests before the logic leaves reset are not seen. A
transfer in progress when its port closes is dropped by both sides (8.1). The
effect of each reset alone is given below (8.3).

================  ================================================================
Reset             Effect
================  ================================================================
rst_n alone       The active settings return to their defaults (2.5). Counters,
                  writer and pipeline are cleared and every word is unwritten.
                  The writer discards beats until one with tile_sof.
                  STATUS.CORE_RESET is set after release. Staged settings, a
                  pending COMMIT and the other STATUS flags stay.
s_axi_aresetn     STATUS flags, STAGED and the COMMIT request are cleared, and
alone             the staged values stay. A COMMIT cut by the reset may or may
                  not take effect. The core keeps running.
================  ================================================================

After a core reset the first tcon_frame starts the first frame. Lines and
pixels strobed before it are ignored and set STATUS.STROBE (4.2).

2.3 Modes
---------

The two modes are set by scan_en and scan_mode as below.

======  ========  =========  ==============================================
Mode    scan_en   scan_mode  Use
======  ========  =========  ==============================================
func    0         0          normal operation
shift   1         1          scan shift, both clocks at 40 ns
======  ========  =========  ==============================================

Chain i runs from scan_in[i] to scan_out[i]. Chain 0 is clocked by s_axi_aclk
and chains 1 to 7 by clk. In scan_mode the reset synchronizers are bypassed, so
rst_n and s_axi_aresetn act directly and are held high while the chains shift.
Clock gates pass the clock while scan_en is high, and the macros' enables are
off while scan_mode is high (8.4). The RTL ties scan_out low, and the chains are
stitched only in the layout (specification, section 13).

3 Tile stream
=============

3.1 Handshake
-------------

A beat is transferred at a rising edge of clk at which tile_valid and
tile_ready are both high. tile_data, tile_sof and tile_eol belong to that beat
and are ignored in every other cycle. tile_ready comes from a register and may
rise and fall without a transfer. It is low while rst_n closes the port and
while the next beat is held back for the reader (section 3.4). While the table
of section 3.4 allows the next beat, tile_ready is low for at most 5 cycles
running.

3.2 Beat order
--------------

The fetcher sends 180 view lines of 480 words of three beats, 259,200 beats a
frame, in the order below. After view line 179 comes view line 0 of the next
frame (3.3).

==============  ======================================  =========
Field           Range                                   Order
==============  ======================================  =========
View line l     0 to 179                                slowest
Word a          0 to 479, one view pixel                middle
Beat b          0 red, 1 green, 2 blue                  fastest
==============  ======================================  =========

Beat b carries component b of views 0 to 15, view j in tile_data bits 8j+7 to
8j (3.1).

3.3 Framing
-----------

tile_sof must be high on beat (0, 0, 0) and only there. tile_eol must be high
on beat 2 of word 479 of every view line and only there. The block keeps its
own count of line, word and beat and checks each beat against it. A beat that
breaks either rule sets STATUS.FRAMING. If that beat carries tile_sof, it is
stored as beat (0, 0, 0) and the count restarts from it. Otherwise it and every
following beat up to the next tile_sof are accepted and discarded, and the beat
with tile_sof is stored as (0, 0, 0). After a core reset the block likewise
discards beats until one with tile_sof. Such a restart, a resynchronization,
clears the completed position (section 3.5) to line 0, word 0, with no whole
view line completed (3.3, 3.6). Discarded beats do not set FRAMING, and the
tile_sof beat that ends a discard sets it only if it also carries tile_eol
(3.6).

3.4 Acceptance
--------------

Beats are held back so that the writer never overwrites a word that the reader
still needs. The reader releases word a of view line v when a pixel strobed in
cycle s on panel line 4v+3 reads it, and releases every word of view line v when
it moves on to a later view line. A short line on a last panel line of a view
line leaves words unread, and they count as released once the reader moves to
the next view line. The beats that tile_ready holds back are listed below
(3.5, 4.2).

===============================================  ================================================
Beat (reader on view line v)                     Earliest transfer
===============================================  ================================================
Any beat of word a of view line v+1              once word a of view line v is released, and in
                                                 cycle s+1 at the earliest when the release was
                                                 by a read strobed in cycle s
Any beat of view line v+2                        never while the reader is on view line v
===============================================  ================================================

Before the first tcon_frame after a core reset, after a resynchronization until
the next tcon_frame, and from each tcon_frame until the first tcon_line of the
frame, the reader counts as having read all of view line 179 on its last panel
line. The writer may then write view line 0 and nothing beyond it.

tile_ready judges the next beat as the one at the writer's count, or as beat
(0, 0, 0) while the writer discards, so a beat with a tile_sof out of place
waits as that beat would.

3.5 Written words
-----------------

Panel pixel (x, y) uses word a = x / 4 of view line v = y / 4. The four pixels
of a group share one read, made for the first of them (x mod 4 = 0), so the
rules below apply at that pixel's strobe (3.2). A word is complete when its
third beat is transferred. The completed position C is the line and word that
follow the last complete word. For a read strobed in cycle s, C counts only the
third beats transferred in cycle s-4 or earlier, so a word whose third beat is
transferred in cycles s-3 to s is not yet written for that read. Word a of view
line v is written for the read when either condition below holds (3.4):

* C is on view line v with a word greater than a.
* C is on view line (v + 1) mod 180 with a word less than or equal to a, the
  writer has completed a whole view line since its last resynchronization, and
  no beat of word a of view line v + 1 has been transferred in cycle s-1 or
  earlier, so that the writer's count has line v + 1 and either a word less
  than a, or word a and beat 0.

After a core reset no word is written.

4 Panel strobes and pixels
==========================

4.1 Strobes
-----------

A strobe is seen in each cycle in which it is high at the rising edge of clk.
A frame starts with tcon_frame and holds 720 lines. Each line, the first
included, starts with tcon_line and holds 1920 tcon_pixel strobes. At most one
strobe is high in a cycle. The pixel coordinate x counts the accepted
tcon_pixel strobes since the line's tcon_line, and y counts the accepted
tcon_line strobes since tcon_frame, both from 0. The minimum gaps are given
below, from the cycle of the first strobe to the cycle of the second (4.1).

=================================  ===========  ==========
From                               To           Minimum
=================================  ===========  ==========
last tcon_pixel of a frame         tcon_frame   4 cycles
tcon_frame                         tcon_line    4 cycles
tcon_line                          tcon_pixel   1 cycle
last tcon_pixel of a line          tcon_line    1 cycle
=================================  ===========  ==========

4.2 Illegal strobes
-------------------

Every case below sets STATUS.STROBE, and none changes the latency of an
accepted pixel (4.2).

====================================================  ==============================================
Case                                                  Outcome
====================================================  ==============================================
Two or three strobes in one cycle                     tcon_frame wins over tcon_line, which wins
                                                      over tcon_pixel, and the others are ignored
tcon_pixel before the first tcon_line of a frame,     ignored, no output pixel
or before the first tcon_frame after reset
tcon_line before the first tcon_frame after reset,    ignored
or fewer than 4 cycles after tcon_frame
tcon_frame fewer than 4 cycles after an accepted      the frame starts, and the settings copy waits
pixel                                                 for the next tcon_frame that keeps the gap
Short line (tcon_line or tcon_frame after fewer       the next line or frame starts normally
than 1920 pixels)
Long line (pixel 1920 or later)                       output pixel with zero samples, UNDERRUN set
Short frame (tcon_frame after fewer than 720 lines)   the new frame starts normally
Long frame (line 720 or later)                        its pixels have zero samples, UNDERRUN set
====================================================  ==============================================

4.3 Pixels out
--------------

Each accepted tcon_pixel strobed in cycle s gives exactly one output pixel, with
tcon_valid high in cycle s+9. tcon_valid is high in no other cycle, and
tcon_rgb is zero in every cycle in which tcon_valid is low (4.1). tcon_rgb
carries lane 0 (red) in bits 23:16, lane 1 (green) in bits 15:8 and lane 2
(blue) in bits 7:0 (2.4).

A read gives zero samples in all three lanes, and so pixels of zero with
tcon_valid high for its whole group, when the word is not written for the read
(section 3.5), when x is 1920 or more, or when y is 720 or more. Each such read
sets STATUS.UNDERRUN (3.2). The pixels of a frame use the active settings copied at
that frame's tcon_frame, or the earlier ones if no copy took place there
(section 5.4).

5 AXI4-Lite port
================

5.1 Transfers
-------------

The port has an 8-bit address and 32-bit data and no PROT signals. Address
bits 1:0 are ignored. At most one write and one read are in progress. The write
address and the write data are accepted independently and in any order, and
once either is accepted its ready stays low until the write response is
accepted. The write takes effect at the clock edge at which bvalid rises,
which is the edge that accepts the second of the two (7).

A read samples its register at the edge that accepts the read address, so it
returns the value held just before that edge. rvalid rises at that edge, and
arready stays low until the read data is accepted. awready and wready rise
again at the edge that accepts the write response, and arready at the edge that
accepts the read data. Reads and writes proceed independently. A read accepted
at the same edge at which a write to the same register takes effect returns the
value from before the write (7). The responses are OKAY (0b00) and SLVERR
(0b10).

5.2 Registers
-------------

The registers are 32 bits wide. Bits not listed read as zero (6).

===============  ===========  ======  ========  ================================================
Address          Name         Access  Reset     Function
===============  ===========  ======  ========  ================================================
0x00             CTRL         W       reads 0   a write of 1 to bit 0 (COMMIT) requests a copy
                                                of the staged settings (section 5.4)
0x04             STATUS       R/W1C   0         sticky flags and two state bits (below)
0x08             KX           RW      none      staged KX in bits 23:0
0x0C             KY           RW      none      staged KY in bits 23:0
0x10             U0           RW      none      staged U0 in bits 23:0
0x14             INFO         R       TAPS, 15  TAPS in bits 3:0, view count minus 1 in 11:8
0x40 + 16k + 4j  COEF(k, j)   RW      none      staged A(k, j) in bits 9:0, two's complement
===============  ===========  ======  ========  ================================================

COEF exists for k = 0 to TAPS-2 and j = 0 to 3, which is 0x40 to 0x6C at
TAPS = 4. A read of COEF returns bits 9:0 with the upper bits zero, and a write
to it honours the byte strobes. KX, KY, U0 and COEF read back the staged
values, not the active ones. The staged registers have no reset, so each reads
an undefined value until it is first written. INFO reads 0x00000F04 at
TAPS = 4.

The bits of STATUS are given below (5.2, 6).

=====  ===========  ======  ==================================================================
Bit    Name         Access  Meaning
=====  ===========  ======  ==================================================================
0      UNDERRUN     W1C     a read gave zero samples (section 4.3)
1      STROBE       W1C     an illegal strobe case (section 4.2)
2      FRAMING      W1C     a tile beat broke the tile_sof or tile_eol rule (section 3.3)
3      CORE_RESET   W1C     the core has left a reset, and its active settings are the defaults
8      PENDING      R       the COMMIT request OR its synchronized acknowledge
9      STAGED       R       every staged register has been written, with all of its
                            implemented byte lanes strobed, since the last s_axi_aresetn
=====  ===========  ======  ==================================================================

The implemented byte lanes are 0 to 2 for KX, KY and U0, and 0 and 1 for COEF.

5.3 Responses
-------------

The response to each kind of access is given below (5.1, 6).

===================================  ====================  ========  ================================
Access                               Condition             Response  Effect
===================================  ====================  ========  ================================
Read of a register of section 5.2    always                OKAY      the register's value
Read of any other address            always                SLVERR    zero data
Write to STATUS                      always                OKAY      flags written with 1 cleared
Write to KX, KY, U0 or COEF          PENDING low           OKAY      staged value written
Write to KX, KY, U0, COEF or CTRL    PENDING high          SLVERR    nothing changes
Write of 1 to CTRL.COMMIT            PENDING low,          SLVERR    no request
                                     STAGED low
Write of 1 to CTRL.COMMIT            PENDING low,          OKAY      request raised, PENDING high
                                     STAGED high
Write to INFO or any other address   always                SLVERR    nothing changes
===================================  ====================  ========  ================================

5.4 Commit
----------

Staged settings take effect through a commit, in the order below (5.1).

1. Software writes KX, KY, U0 and every COEF, with all implemented byte lanes
   strobed, and STAGED reads 1.
2. A write of 1 to COMMIT returns OKAY and raises the request. Every read
   accepted after the edge at which that write takes effect sees PENDING set
   until step 4.
3. The core copies every staged value into the active settings of all three
   lanes in one cycle, at the first accepted tcon_frame that keeps the 4-cycle
   gap after the last pixel and at which the synchronized request is high. The
   frame that this tcon_frame starts is the first with the new settings.
4. The acknowledge returns and PENDING falls. Staged writes and COMMIT are then
   accepted again.

While PENDING is set the staged values cannot change, so every copy takes one
consistent set.

5.5 Status flags
----------------

Each flag in STATUS bits 3:0 is set by an event in the core domain. The core
holds a request for each flag until the register domain acknowledges it, and
merges later events into it meanwhile, so no event is lost. A flag is set at
most 10 s_axi_aclk cycles after its event while both domains are out of reset.
A write of 1 clears a flag at once in the register domain, without the core,
so a clear completes while the core is in reset. A set and a clear of one flag
at the same edge leave it set (5.2).

6 Requests that meet
====================

Wherever two requests can meet on one register or resource, the table below
gives the outcome, or states that their order is free.

=====================================  ==========================================================  =========
Requests                               Outcome                                                     Source
=====================================  ==========================================================  =========
AXI read and write of one register     The read returns the value from before the write. The       7
at one edge                            write's edge is the one at which bvalid rises.
COMMIT and tcon_frame                  Free when the synchronized request becomes visible to the   5.1, 4.2
                                       core in the cycle of a tcon_frame: the copy is made at
                                       that frame or at the next one. The request is visible to
                                       the core from the third clk edge after the edge at which
                                       the COMMIT takes effect, the fourth when the
                                       synchronizer's first stage misses. A tcon_frame fewer
                                       than 4 cycles after an accepted pixel never copies, and
                                       the copy waits for the next tcon_frame that keeps the
                                       gap. PENDING falls at most 7 s_axi_aclk cycles and 4 clk
                                       cycles after the copy.
Tile beat and read at a macro          The read is never delayed and the latency stays 9. A word   3.4, 3.5
                                       counts as written for a read strobed in cycle s only if
                                       its third beat was transferred in cycle s-4 or earlier,
                                       otherwise the group has zero samples and sets UNDERRUN.
                                       A beat of the next view line into the word just read is
                                       transferred in cycle s+1 at the earliest, and the pixel
                                       gets the old word.
Event and W1C clear of its flag        At the same s_axi_aclk edge the flag stays set. A clear     5.2
                                       at an earlier edge is followed by the set, and a clear at
                                       a later edge clears it. Against the core cycle of the
                                       event the order is free, since the flag is set up to 10
                                       s_axi_aclk cycles later.
Staged write while PENDING             SLVERR, and the register keeps its value whatever the       5.1
                                       byte strobes. A write to CTRL does the same.
COMMIT before STAGED                   SLVERR, no request, and PENDING stays low.                  5.1
Core reset and pending COMMIT          The request and the staged values stay. The active          8.3, 5.1
                                       settings return to the defaults and CORE_RESET is set
                                       after release. The COMMIT is then copied at the first
                                       tcon_frame that qualifies after the core leaves reset.
AXI reset and copy in progress         Free: the COMMIT takes effect or not, and always as a       8.3, 5.1
                                       whole, because the copy takes one cycle. The core keeps
                                       running. The staged values stay, and STAGED, PENDING and
                                       the flags are cleared, so every staged register must be
                                       written again before the next COMMIT.
Beats and the write-behind-read        tile_ready holds back each beat until the table of          3.5
limit                                  section 3.4 allows it, and the fetcher waits. The reader
                                       never finds a word of a later view line in its place.
Two strobes in one cycle               tcon_frame wins over tcon_line, which wins over             4.2
                                       tcon_pixel. The others are ignored, an ignored
                                       tcon_pixel gives no output, and STROBE is set.
Resynchronization and tcon_frame       The tcon_frame counts as the next one, so the reader        3.5
in one cycle                           counts as having read all of view line 179 until the
                                       frame's first tcon_line.
Transfer and a closing port            A transfer that meets the edge at which its port closes     8.1
                                       for a reset does not take place on either side.
=====================================  ==========================================================  =========

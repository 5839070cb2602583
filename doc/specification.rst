.. ======================================================================
.. specification.rst  Adze-LFVA block specification
.. ======================================================================

==========================================
Adze-LFVA light-field view allocator
==========================================

1 Design
========

Adze-LFVA turns 16 rendered views into the subpixels of a 1920 x 720 panel
behind a slanted lenticular sheet. For every panel pixel it computes, for each
of the three subpixel lanes (red, green, blue), a lens coordinate, reads the
view pixel word that covers the pixel, weights the views around the lens
coordinate with a cubic kernel and blends them into one 8-bit component.

The block runs at 117.5 MHz and delivers one pixel per cycle with a fixed
latency of 9 cycles. It is hardened flat as the level ``lfva`` on IHP SG13G2,
with about 32,000 standard cells and six RM_IHPSG13_1P_512x64_c2_bm_bist
macros.

The fixed dimensions are listed below.

=========================  =========  =====================================
Item                       Value      Note
=========================  =========  =====================================
Views                      16         cyclic view index 0 to 15
Lanes                      3          lane 0 red, lane 1 green, lane 2 blue
Panel                      1920 x 720 panel pixels x, y
View image                 480 x 180  one view pixel covers 4 x 4 panel pixels
Taps per subpixel (TAPS)   4          parameter, 3 to 5 accepted
Core clock                 117.5 MHz  8.51 ns
Register clock             58.75 MHz  17.02 ns, asynchronous to the core
=========================  =========  =====================================

2 Pixel function
================

2.1 Lens coordinate
-------------------

Lane c (0, 1 or 2) of panel pixel (x, y) has the 24-bit lens coordinate

   L(x, y, c) = (KX * (3x + c) + KY * y + U0) mod 2^24

where KX, KY and U0 are the active lens settings, unsigned 24-bit values. The
view index is V = L[23:20] and the fraction is F = L[19:14], an unsigned
6-bit value that stands for F/64 of a view step.

Each lane evaluates the coordinate incrementally. A line base starts at
U0 + c * KX at the start of a frame and grows by KY at each line start. A pixel
accumulator is loaded from the line base at each line start and grows by
3 * KX with each pixel. All sums are modulo 2^24.

2.2 Taps
--------

Tap k (0 to TAPS-1) of a lane takes the sample of view (V + O(k)) mod 16, with
the offsets below.

======  ====================
TAPS    O(0) ... O(TAPS-1)
======  ====================
3       -1, 0, 1
4       -1, 0, 1, 2
5       -2, -1, 0, 1, 2
======  ====================

2.3 Weights
-----------

Weights are signed 12-bit integers in which 512 stands for 1.0. Each of the
first TAPS-1 taps has four signed 10-bit coefficients A(k, 0) to A(k, 3),
shared by the three lanes. A coefficient unit is 1/128 of 1.0, so a
coefficient reaches -4.0 to +3.99 and the Catmull-Rom kernel is exact
(for TAPS = 4: tap 0 is 0, -64, 128, -64; tap 1 is 128, 0, -320, 192;
tap 2 is 0, 64, 256, -192).

For k = 0 to TAPS-2 the weight is evaluated exactly in integers and rounded
once, half up:

   S(k) = A(k,0) * 2^18 + A(k,1) * F * 2^12 + A(k,2) * F^2 * 2^6 + A(k,3) * F^3

   W(k) = SAT12( floor( (S(k) + 2^15) / 2^16 ) )

The last weight is

   W(TAPS-1) = SAT12( 512 - (W(0) + ... + W(TAPS-2)) )

SAT12 limits a value to -2048 ... 2047. Any evaluation order of the
polynomial gives the same W(k), because S(k) is exact.

2.4 Blend
---------

With the 8-bit unsigned samples D(k), the output component is

   P = D(0) * W(0) + ... + D(TAPS-1) * W(TAPS-1)

   Q = min( max( floor( (P + 256) / 512 ), 0 ), 255 )

tcon_rgb carries lane 0 in bits 23:16, lane 1 in bits 15:8 and lane 2 in
bits 7:0.

2.5 Defaults
------------

A core reset loads the active settings below. They show view 0 alone.

===========================  ======================================
Setting                      Default
===========================  ======================================
KX, KY, U0                   0
A(k, j), tap O(k) = 0, j = 0  128
every other A(k, j)          0
===========================  ======================================

3 View memory
=============

3.1 Layout
----------

The six macros hold one view line: 480 words of 384 bits, one word for each
view pixel. Lane c owns the pair ``u_sram_lo`` (views 0 to 7) and
``u_sram_hi`` (views 8 to 15) of component c. Bits 8j+7 to 8j of a 64-bit macro
word hold view j of the pair. The macro address is the word number a, 0 to 479.

A view tile is one word, sent as three beats on the tile stream. Beat b
(0 red, 1 green, 2 blue) carries component b of views 0 to 15, view j in
tile_data bits 8j+7 to 8j, and is written to the pair of lane b: bits 63:0 to
``u_sram_lo`` and bits 127:64 to ``u_sram_hi``.

3.2 Reads
---------

Panel pixel (x, y) reads word a = x / 4 of view line v = y / 4. All six macros
read that address together at the first pixel of each group of four
(x mod 4 = 0). The word is held in one capture register per lane and serves
the four pixels of the group.

A read gives zero samples in all three lanes, sets STATUS.UNDERRUN, and keeps
the latency, when any of these holds:

* the word is not written for view line v (section 3.4),
* x is 1920 or more (address 480 or more, a long line),
* y is 720 or more (a long frame).

3.3 Writer position
-------------------

The writer keeps its own count of line, word and beat (wl, wa, wb). After a
core reset or a framing error it discards beats until a beat with tile_sof,
which is stored as line 0, word 0, beat 0 (section 3.6). Each accepted beat
advances the count: beat 0 to 2, then word 0 to 479, then line 0 to 179, and
after line 179 line 0 of the next frame.

A word is complete when its third beat is accepted. The completed position
C is the line and word that follow the last complete word, so C = (wl, wa)
once the word at (wl, wa-1) is complete.

3.4 Written words
-----------------

A read of word a of view line v finds the word written when

* C has line v and word greater than a, or
* C has line (v + 1) mod 180, word less than or equal to a, and the writer has
  completed a whole view line since its last resynchronization.

The completed position used for a pixel strobed in cycle s is the one after
every third beat accepted in cycle s-4 or earlier. A word whose third beat is
accepted in cycles s-3 to s is not written for that pixel. This fixed rule
makes the output independent of write-buffer timing.

3.5 Write-behind-read
---------------------

The reader releases word a of view line v when a pixel strobed in cycle s on
panel line 4v+3 reads it, and releases every word of view line v when it
moves on to a later view line. A beat of word a of view line v+1 is accepted
only once word a of view line v is released, and only in a cycle after s when
the release was by a read. A beat of view line v+2 is never accepted while the
reader is on view line v.

Before the first tcon_frame after a core reset, after a resynchronization
until the next tcon_frame, and from each tcon_frame until the first tcon_line
of the frame, the reader counts as having read all of view line 179 on its last
panel line. The writer may then write view line 0 and nothing beyond it.

A view line takes 1,440 beats. A read takes every fourth cycle at most, so the
writer has three write slots for every four pixels and keeps pace with the last
panel line of a view line.

3.6 Tile framing
----------------

tile_sof must be high on beat (0, 0, 0) and only there. tile_eol must be high
on beat 2 of word 479 and only there. A beat that breaks either rule sets
STATUS.FRAMING. If it carries tile_sof it is stored as beat (0, 0, 0). Otherwise
it and every following beat up to the next tile_sof are accepted and discarded.
A resynchronization clears the completed position to line 0, word 0, with no
whole view line completed.

4 Panel strobes
===============

4.1 Normal order
----------------

A frame starts with tcon_frame. Each line, the first included, starts with
tcon_line and holds up to 1920 tcon_pixel strobes. At most one strobe is high
in a cycle. The minimum gaps are given below, counted from the cycle of the
first strobe to the cycle of the second.

=================================  ===========  ==========================
From                               To           Minimum
=================================  ===========  ==========================
last tcon_pixel of a frame         tcon_frame   4 cycles
tcon_frame                         tcon_line    4 cycles
tcon_line                          tcon_pixel   1 cycle
last tcon_pixel of a line          tcon_line    1 cycle
=================================  ===========  ==========================

Each accepted tcon_pixel gives exactly one output pixel, with tcon_valid high
9 cycles after the cycle in which tcon_pixel was high. tcon_rgb is zero in
every cycle in which tcon_valid is low.

4.2 Illegal strobes
-------------------

Every case below sets STATUS.STROBE. No case changes the latency of an accepted
pixel.

====================================================  ==============================================
Case                                                  Outcome
====================================================  ==============================================
Two or three strobes in one cycle                     tcon_frame wins over tcon_line, which wins
                                                      over tcon_pixel; the others are ignored
tcon_pixel before the first tcon_line of a frame,     ignored, no output pixel
or before the first tcon_frame after reset
tcon_line before the first tcon_frame after reset,    ignored
or fewer than 4 cycles after tcon_frame
tcon_frame fewer than 4 cycles after a pixel          frame starts; the settings copy waits for the
                                                      next tcon_frame that keeps the gap
Short line (tcon_line or tcon_frame after fewer       next line or frame starts normally
than 1920 pixels)
Long line (pixel 1920 or later)                       output pixel with zero samples, UNDERRUN set
Short frame (tcon_frame after fewer than 720 lines)   new frame starts normally
Long frame (line 720 or later)                        its pixels have zero samples, UNDERRUN set
====================================================  ==============================================

A short line on a last panel line of a view line leaves words unread. They
count as released once the reader moves to the next view line.

5 Settings
==========

5.1 Staging and commit
----------------------

Software writes KX, KY, U0 and the coefficients into staged registers in the
s_axi_aclk domain. The staged registers have no reset. Writing 1 to
CTRL.COMMIT raises a request, which crosses to clk through a two-stage
synchronizer. The core copies every staged value into the active registers of
all three lanes at the first accepted tcon_frame that keeps the 4-cycle gap
and at which the synchronized request is high. It then raises an acknowledge,
which it holds until the request falls. The request falls when the
synchronized acknowledge is seen high.

STATUS.PENDING reads as the request OR the synchronized acknowledge. While
PENDING is set, a write to a staged register or to CTRL returns SLVERR and
changes nothing. The staged values are therefore stable whenever the core
samples them.

COMMIT returns SLVERR and raises no request until every staged register
(KX, KY, U0 and each coefficient) has been written with all of its implemented
byte lanes strobed since the last s_axi_aresetn. STATUS.STAGED shows that
condition.

A COMMIT whose request becomes visible to the core in the cycle of a
tcon_frame may be copied at that frame or at the next one.

5.2 Events
----------

Each STATUS flag except PENDING and STAGED is set by an event in the core
domain. The core holds a request for each flag until the register domain
acknowledges it, and merges further events into one pending request meanwhile,
so no event is lost. A flag is set at most 10 s_axi_aclk cycles after its
event while both domains are out of reset. Writing 1 clears a flag at once in
the register domain. A set and a clear of one flag at the same edge leave it
set.

6 Registers
===========

The registers are 32 bits wide at word addresses. Address bits 1:0 are
ignored. Bits not listed read as zero.

==========  ===========  ======  ======================================  ==============
Address     Name         Access  Fields                                  Reset
==========  ===========  ======  ======================================  ==============
0x00        CTRL         W       0 COMMIT                                reads 0
0x04        STATUS       R/W1C   0 UNDERRUN, 1 STROBE, 2 FRAMING,        0
                                 3 CORE_RESET, 8 PENDING (R),
                                 9 STAGED (R)
0x08        KX           RW      23:0                                    none
0x0C        KY           RW      23:0                                    none
0x10        U0           RW      23:0                                    none
0x14        INFO         R       3:0 TAPS, 11:8 view count minus 1       TAPS, 15
0x40+16k+4j COEF(k, j)   RW      9:0 A(k, j), two's complement           none
==========  ===========  ======  ======================================  ==============

COEF exists for k = 0 to TAPS-2 and j = 0 to 3. A read of COEF returns bits
9:0 with the upper bits zero. A write honours the byte strobes.

Any other address, and a write to INFO, returns SLVERR, and a read of it
returns zero data. A write to STATUS returns OKAY at all times.

7 AXI4-Lite port
================

The port has an 8-bit address and 32-bit data and no PROT signals. At most
one write and one read are in progress. The write address and write data are
accepted independently and in any order. The write takes effect at the clock
edge at which bvalid rises, which is at the earliest the edge that accepts the
second of the two. awready and wready stay low from then until the response
is accepted. A read samples its register at the edge that accepts the read
address, and rvalid rises at that edge or later.

A read accepted at the same edge at which a write to the same register takes
effect returns the value from before the write.

8 Resets and modes
==================

8.1 Reset sequence
------------------

rst_n resets the core domain and s_axi_aresetn the register domain. Both
assertion and release pass a two-stage synchronizer of their own domain, so
both clocks must run during reset. At the first edge after the synchronizer's
output falls, the port registers close (tile_ready, tcon_valid and tcon_rgb
low for the core; awready, wready, arready, bvalid and rvalid low for the
register domain). The logic behind them is reset one edge later. Release
follows the same stages, so the ports open only after the logic has left
reset.

=====================================================  =====================
Event                                                  Cycles of own clock
=====================================================  =====================
Reset low to ports closed                              at most 3
Reset low to logic in reset                            at most 4
Reset high to logic out of reset                       at most 4
=====================================================  =====================

Strobes, beats and AXI requests before the logic leaves reset are not seen.
A transfer in progress when a port closes is dropped by both sides.

In scan_mode both synchronizers are bypassed, and rst_n and s_axi_aresetn
act directly.

8.2 Minimum reset length
------------------------

Each reset must stay low for at least 16 clk cycles and 8 s_axi_aclk cycles,
whichever is longer. That covers the synchronizers of both domains, the
settings request falling into clk and its acknowledge falling back, and each
event request and its acknowledge.

8.3 A reset of one domain alone
-------------------------------

=====================  ===========================================================
Reset                  Effect
=====================  ===========================================================
rst_n alone            active settings to defaults, counters, writer and pipeline
                       cleared, every word unwritten, writer discards beats until
                       tile_sof; STATUS.CORE_RESET is set after release; staged
                       settings, a pending COMMIT and the other STATUS flags stay
s_axi_aresetn alone    STATUS flags, STAGED and the COMMIT request cleared; the
                       staged values stay; a COMMIT cut by the reset may or may
                       not take effect; the core keeps running
=====================  ===========================================================

8.4 Modes
---------

==========  ========  =========  =================================================
Mode        scan_en   scan_mode  Use
==========  ========  =========  =================================================
func        0         0          normal operation
shift       1         1          scan shift at 25 MHz on both clocks
==========  ========  =========  =================================================

Full scan uses 8 chains from scan_in[i] to scan_out[i], none of which mixes the
two clock domains. Clock gates pass the clock while scan_en is high, and the
macros' enables are forced off while scan_mode is high.

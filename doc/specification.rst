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

=========================  ==========  ========================================
Item                       Value       Note
=========================  ==========  ========================================
Views                      16          cyclic view index 0 to 15
Lanes                      3           lane 0 red, lane 1 green, lane 2 blue
Panel                      1920 x 720  panel pixels x, y
View image                 480 x 180   one view pixel covers 4 x 4 panel pixels
Taps per subpixel (TAPS)   4           parameter, 3 to 5 accepted
Core clock                 117.5 MHz   8.51 ns
Register clock             58.75 MHz   17.02 ns, asynchronous to the core
=========================  ==========  ========================================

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
U0 + c * KX at the start of a frame and grows by KY at each line start after
the first. A pixel accumulator is loaded from the line base at each line start
and grows by 3 * KX with each pixel. All sums are modulo 2^24.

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

=============================  ======================================
Setting                        Default
=============================  ======================================
KX, KY, U0                     0
A(k, j), tap O(k) = 0, j = 0   128
every other A(k, j)            0
=============================  ======================================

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
which is stored as line 0, word 0, beat 0 (section 3.6). Storing that beat is
a resynchronization. A tile_sof without tile_eol on beat (0, 0, 0) of the
writer's own count is not one. Each accepted beat advances the count: beat 0
to 2, then word 0 to 479, then line 0 to 179, and after line 179 line 0 of the
next frame.

A word is complete when its third beat is accepted. The completed position
C is the line and word that follow the last complete word, so C = (wl, wa)
once the word at (wl, wa-1) is complete.

3.4 Written words
-----------------

A read of word a of view line v for a pixel strobed in cycle s finds the
word written when

* C has line v and word greater than a, or
* C has line (v + 1) mod 180, the writer has completed a whole view line since
  its last resynchronization, and no beat of word a of view line v + 1 has been
  accepted, so that the writer's count (wl, wa, wb) has line v + 1 and either
  word less than a, or word a and beat 0.

C in this rule is the completed position after every third beat and every
resynchronization accepted in cycle s-4 or earlier. A word whose third beat is
accepted in cycles s-3 to s is not written for that pixel. The writer's count
in the second case is the one after every beat accepted in cycle s-1 or
earlier. A beat accepted in cycle s reaches the macros after the read. These
fixed rules make the output independent of write-buffer timing, and a word
that holds beats of two view lines is never read as either.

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

A writer two or more view lines behind the reader is not held back. During a
long frame (line 720 or later) the reader's release state does not change.

A view line takes 1,440 beats. Within a line a read takes every fourth cycle
at most, so the writer has three write slots for every four pixels and keeps
pace with the last panel line of a view line. A short line can bring two reads
two cycles apart, which the write buffer of two beats absorbs.

3.6 Tile framing
----------------

tile_sof must be high on beat (0, 0, 0) and only there. tile_eol must be high
on beat 2 of word 479 and only there. A beat that breaks either rule sets
STATUS.FRAMING. If it carries tile_sof it is stored as beat (0, 0, 0). Otherwise
it and every following beat up to the next tile_sof are accepted and discarded.
Discarded beats do not set FRAMING, and the tile_sof beat that ends a discard
sets it only if it also carries tile_eol. A resynchronization clears the
completed position to line 0, word 0, with no whole view line completed.

4 Panel strobes
===============

4.1 Normal order
----------------

A frame starts with tcon_frame and holds 720 lines. Each line, the first
included, starts with tcon_line and holds 1920 tcon_pixel strobes. At most one
strobe is high in a cycle. The minimum gaps are given below, counted from the
cycle of the first strobe to the cycle of the second.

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
tcon_frame fewer than 4 cycles after the last         frame starts; the settings copy waits for the
accepted pixel                                        next tcon_frame that keeps the gap
Short line (tcon_line or tcon_frame after fewer       next line or frame starts normally
than 1920 pixels)
Long line (pixel 1920 or later)                       output pixel with zero samples, UNDERRUN set
Short frame (tcon_frame after fewer than 720 lines)   new frame starts normally
Long frame (line 720 or later)                        its pixels have zero samples, UNDERRUN set
====================================================  ==============================================

A short line on a last panel line of a view line leaves words unread. They
count as released once the reader moves to the next view line.

A core reset in mid-frame leaves no frame open, so the lines and pixels up to
the next tcon_frame are ignored and set STATUS.STROBE.

5 Settings
==========

5.1 Staging and commit
----------------------

Software writes KX, KY, U0 and the coefficients into staged registers in the
s_axi_aclk domain. The staged registers have no reset. Writing 1 to
CTRL.COMMIT raises a request, which crosses to clk through a two-stage
synchronizer. The core copies every staged value into the active registers of
all three lanes at the first accepted tcon_frame that keeps the 4-cycle gap
and at which the synchronized request is high, so the frame that this
tcon_frame starts uses the new settings. It then raises an acknowledge,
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
set. An event raised while s_axi_aresetn is low sets its flag after release,
and events merged behind a busy handshake can set a flag once more after
software has cleared it. Every release of rst_n, power-up included, raises
CORE_RESET, so STATUS reads with CORE_RESET set a few s_axi_aclk cycles after
both resets end.

6 Registers
===========

The registers are 32 bits wide at word addresses. Address bits 1:0 are
ignored. Bits not listed read as zero.

============  ===========  ======  ======================================  ==============
Address       Name         Access  Fields                                  Reset
============  ===========  ======  ======================================  ==============
0x00          CTRL         W       0 COMMIT                                reads 0
0x04          STATUS       R/W1C   0 UNDERRUN, 1 STROBE, 2 FRAMING,        0
                                   3 CORE_RESET, 8 PENDING (R),
                                   9 STAGED (R)
0x08          KX           RW      23:0                                    none
0x0C          KY           RW      23:0                                    none
0x10          U0           RW      23:0                                    none
0x14          INFO         R       3:0 TAPS, 11:8 view count minus 1       TAPS, 15
0x40+16k+4j   COEF(k, j)   RW      9:0 A(k, j), two's complement           none
============  ===========  ======  ======================================  ==============

COEF exists for k = 0 to TAPS-2 and j = 0 to 3. A read of COEF returns bits
9:0 with the upper bits zero.

Every write honours the byte strobes. A byte lane whose strobe is low keeps its
bits, and COMMIT or a STATUS clear acts only when its byte lane is strobed. A
CTRL write without COMMIT returns OKAY and does nothing while PENDING is clear.
For STAGED, a staged register counts as written when one write strobes all of
its implemented byte lanes (lanes 0 to 2 for KX, KY and U0, lanes 0 and 1 for
COEF).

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
Reset high to ports open                               at most 5
=====================================================  =====================

The cycles are counted from the first edge at which the reset input is low or
high. The synchronizer's first stage can miss that edge, which adds one cycle.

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
                       settings, a pending COMMIT and the other STATUS flags
                       stay; a COMMIT copied just before the reset whose
                       acknowledge had not reached the register domain may be
                       copied once more; events raised in the last 4 cycles
                       before the logic enters reset may be lost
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
capture     0         1          capture cycle of a scan test at 25 MHz
==========  ========  =========  =================================================

Full scan uses 8 chains from scan_in[i] to scan_out[i], none of which mixes the
two clock domains. Clock gates pass the clock while scan_en is high, and the
macros' enables are forced off while scan_mode is high.

scan_mode high with scan_en low is the capture mode of a scan test. The ports
keep working, with both resets acting directly. A macro read in this mode
returns whatever its outputs hold, and a beat accepted in it advances the
writer's count but is not stored. A macro access must lie at least 8 cycles
from a change of scan_mode.

The sign-off modes are func and shift. The capture mode has constraints of
its own at the shift frequency and is timed with the sign-off command's timing
checks in a copy of the configuration (``make capture-timing``), since the
locked limits give no clock or port figures for it.

9 Floorplan
===========

9.1 Outline
-----------

The block is a strip about four times as long as it is tall, with the long
edges north and south, so that it fits between the frame fetcher on the north
side and the timing controller on the south side. It is sized for 53%
utilization with the macros counted. The planning estimate of 0.55 to
0.65 mm2 of standard cells (about 32,000 cells) gave a core of about
3,360 x 839 um. Synthesis gave 0.368 mm2, so the core was derived again from
the synthesized area by the same rule, and that outline was frozen with the
RTL. The flow's settings hold it, and the project's floorplan check compares
the layout with them.

The frozen outline is derived below.

=============================  ======================================  ===================================
Item                           Figure                                  Basis
=============================  ======================================  ===================================
Standard cells                 0.368 mm2, 27,257 cells                 synthesized netlist
Macros                         6 x 784.48 x 191.34 um = 0.901 mm2      macro LEF
Core at 53%                    2.393 mm2                               (cells + macros) / 0.53
Core                           3,093.60 x 774.90 um = 2.397 mm2        6,445 sites of 0.48 um, 205 rows
                                                                       of 3.78 um, ratio 3.99
Die                            3,113.76 x 797.58 um = 2.483 mm2        core plus 10.08 um west and east
                                                                       and 11.34 um south and north
Utilization at the floorplan   52.9%                                   synthesized cells and macros
Utilization after repair       56.8%                                   scan flops, taps, tree, buffers
=============================  ======================================  ===================================

Coordinates below are in um from the south-west corner of the core.

9.2 Regions and macros
----------------------

A control strip 400 um wide on the west edge is kept free of macros, next to
the AXI, clock, reset and scan pins. Three lane columns of 897.87 um follow
eastward, lane 0 in the west. Six 784.48 um macros cannot string along one
edge, so each column holds its own pair: its ``u_sram_lo`` against the north
edge in orientation R0, with its pins facing south, and its ``u_sram_hi``
against the south edge in orientation MX, with its pins facing north. Both are
centered in the column.

The regions are listed below.

=======================  ==============================  ==================  ==========================================
Region                   x                               y                   Contents
=======================  ==============================  ==================  ==========================================
Control strip            0 to 400                        0 to 774.90         no macro
Column of lane c         400 + 897.87c, 897.87 wide      0 to 774.90         macros of lane c
u_sram_lo of lane c      456.69 + 897.87c, 784.48 wide   583.56 to 774.90    R0, pins facing south
u_sram_hi of lane c      456.69 + 897.87c, 784.48 wide   0 to 191.34         MX, pins facing north
Band                     0 to 3,093.60                   201.34 to 573.56    logic, 372.22 um tall between the halos
=======================  ==============================  ==================  ==========================================

Macro positions are rounded to the placement grid (lane 1 lies at 1,354.56
and lane 2 at 2,252.43). Rows are cut 10 um around every macro, a halo in which
no cell is placed. Channels of 113.38 um separate the macros of
neighbouring columns, a channel of 56.69 um lies at the east end of the macro
rows, and the control strip with 56.69 um of its column lies at the west end.
The channels carry cells, the wires between the band and the north and south
edges, and the pins of those edges.

The timing-driven placer places the logic in the band, the channels and the
control strip. Only the read-capture registers are held: the 64 flops that a
macro's A_DOUT pins drive are kept in regions 30 um deep beyond the halo along
the pin edge, in groups of four pins, so that each lies under its own pins. The
worst capture register lies 91 um from its pin in the signed-off layout (design
review, R13).

9.3 Pins
--------

No pin lies above a macro, because Metal1 to Metal4 are blocked there. The
pins are placed as listed below.

=====  ==================================================  ========  =========================================
Edge   Ports                                               Layer     Position (die x or y, um)
=====  ==================================================  ========  =========================================
North  tile_data, tile_valid, tile_sof, tile_eol,          Metal4    over the control strip, x 203.52 to
       tile_ready (132 pins)                                         455.04, 1.92 um pitch
South  tcon_frame, tcon_line, tcon_pixel, tcon_valid       Metal4    east end of the control strip, x 449.28
                                                                     to 455.04
South  tcon_rgb[23:16], [15:8], [7:0]                      Metal4    channel east of the macros of lane 0, 1
                                                                     and 2, from x 1,261.44, 2,238.72 and
                                                                     3,058.56 at 1.92 um pitch
West   s_axi_*, clk, rst_n, s_axi_aclk, s_axi_aresetn,     Metal3    y 1.68 to 794.64, clocks and resets
       scan_* (120 pins)                                             from y 403.20 to 599.76
East   none
=====  ==================================================  ========  =========================================

The integration notes list every pin with its position.

9.4 Routing layers
------------------

Signals are routed on Metal1 to Metal5. Metal1, Metal3 and Metal5 run east to
west, and Metal2 and Metal4 north to south. Over the macros only Metal5 is
free for signals. The power grid uses Metal1 rails, Metal5 over the macros and
TopMetal1. Nothing is drawn on TopMetal2, which belongs to the chip.

10 Power grid
=============

10.1 Structure
--------------

The grid is fed from the chip through TopMetal1 straps, which are the block's
supply pins over their full length, so that the chip's TopMetal2 grid can land
on them anywhere. The block has no ring. The layers of the grid are given
below.

==========  =========  ========  ===============================  ============================================
Layer       Direction  Width     Pitch                            Use
==========  =========  ========  ===============================  ============================================
Metal1      E-W        0.44 um   every row (3.78 um)              cell rails
Metal5      E-W        2.0 um    a pair every 15 um from an       macro grid, crossing the macros' Metal4
                                 offset of 3 um, 12 or 13         supply pins
                                 pairs a macro
TopMetal1   N-S        3.0 um    a VSS and a VDD strap every      block supply pins, over cells and macros
                                 75.6 um, 8.0 um centre to
                                 centre
==========  =========  ========  ===============================  ============================================

Stacked vias join the Metal1 rails to TopMetal1 at every crossing. Over each
macro the Metal5 straps cross the Metal4 pins VDD!, VDDARRAY! and VSS!, with
Via4 at every crossing, and TopVia1 joins them to each TopMetal1 strap above.
VDD! covers only the 39 um of the macro next to its pin edge and VDDARRAY! the
rest. The pitch of 15 um puts at least two pairs over VDD! in either
orientation, and the others cover the array. A pair spans 6 um of each 15 um,
about 40% of Metal5 over each macro. VDD! and VDDARRAY! both connect to VDD.

10.2 Static IR drop
-------------------

The limit of the specification is a static drop of 3% per rail, which is 36 mV
of the 1.2 V supply at the typical corner. In a hierarchy the limit is shared
out between the levels, because their drops add. The block is hardened flat,
and sign-off holds its own grid, fed over every TopMetal1 pin, to the whole
36 mV. The chip's grid and package come on top of it, so the project gives
the block one third, 12 mV, from the TopMetal1 straps to the supply pins of the
cells and macros, and leaves 24 mV to the chip. The integration notes give the
block's drop with the supply only where chip straps cross it.

The estimate below rests on a power of about 40 mW at the typical corner. The
macros take about 16 mW of it (69 pJ a read from their Liberty, one read on
every macro each four pixels, and 80 pJ a write on two macros each beat), and
the cells about 24 mW, taken as 30 mA/mm2 at the densest place. These are
estimates, and the workload power of the first placed run replaces them.

=========================================  ===============  ===================================
Part                                       Drop per net     Basis
=========================================  ===============  ===================================
TopMetal1 straps                           0                pins over their full length
Via stacks, Metal1 to TopMetal1            about 0.4 mV     about 20 ohm a stack, 17 uA
Metal1 rail between two straps             about 0.05 mV    75.6 um of 0.44 um rail
Macro grid                                 under 0.1 mV     about 2.2 mA a macro over 12 straps
Total                                      under 1 mV       estimate, against 36 mV
=========================================  ===============  ===================================

The drop is therefore not what sets the strap pitch. A pair every 75.6 um
crosses each macro about ten times and blocks about 7% of the Metal2 and Metal4
tracks. The drop is checked on every layout.

11 Clocks and clock tree
========================

11.1 Clocks and corners
-----------------------

The clocks in each mode are given below. Constraint clock names equal their
port names.

============  ====================  =======  ========  ==================================
Clock         func                  shift    Domain    Sinks (estimate)
============  ====================  =======  ========  ==================================
clk           8.51 ns, 117.5 MHz    40 ns    core      3,150 to 3,650 flops, 6 macros
s_axi_aclk    17.02 ns, 58.75 MHz   40 ns    register  about 350 flops
============  ====================  =======  ========  ==================================

The two clocks are asynchronous. Uncertainty is 0.25 ns for setup and 0.05 ns
for hold in both modes. Timing is checked at the slow corner (1.08 V, 125 C)
and the fast corner (1.32 V, -40 C for the cells, -55 C for the macros' fast
model), with an on-chip variation of 5%, early and late, on cells and nets.
Power and IR drop use the typical corner (1.2 V, 25 C).

11.2 Tree
---------

clk enters near the middle of the west edge. Its trunk runs east along the
middle of the lane band and branches into the control strip and into each lane
column. s_axi_aclk serves only the control strip, where every register of its
domain is placed. Every node of both trees drives at most 8 loads, the kit's
fanout limit, clock nets included. The tree is built of buffers only, at the
slow corner, with leaves of up to 8 sinks in clusters up to 120 um across and a
slew aim of 0.18 ns at the register clock pins; the slew there must stay within
the 150 ps of sign-off at the typical corner. Section 11.5 derives these
settings from the placed sinks. Skew, insertion delay and the tree's power are
measured on every layout.

11.3 SRAM clock lead
--------------------

The clock pins of the six macros take an earlier tap of the tree than the
registers that drive them, because the macros' hold times exceed what a
register's clock to output covers. The lead needed at a pin is its hold time
plus the 0.05 ns hold uncertainty minus the launching register's clock to
output (0.41 ns at slow, an estimated 0.21 ns at fast), with the wire ignored.
The figures below are from the macro's Liberty at the smallest slews. A clock
slew of 0.2 ns at the macro adds about 0.05 ns to each hold time, which the
range of the lead covers.

======================  =======  ===========  ===========  =============  =============
Pins                    Count    Hold, slow   Hold, fast   Lead at slow   Lead at fast
======================  =======  ===========  ===========  =============  =============
A_DIN                   384      1.05 ns      0.41 ns      0.69 ns        0.25 ns
A_ADDR                  54       0.85 ns      0.34 ns      0.49 ns        0.18 ns
A_MEN, A_WEN, A_REN     18       0.41 ns      0.19 ns      0.05 ns        0.03 ns
======================  =======  ===========  ===========  =============  =============

A_BM and A_DLY are tied and have no hold check. Tree buffers are about 1.95
times slower at slow than at fast, while the macro's hold grows about 2.5
times, so the slow corner sets the lead. The lead is sized at slow to 0.7 to
0.9 ns. At fast it shrinks by more than the buffers' ratio, because the
macros' taps carry more wire than the registers' clock paths: release 1.1
measures 0.30 to 0.35 ns at fast for 0.73 to 0.86 ns at slow (mean over each
macro's registers), which covers the 0.25 ns needed there.
A lead tuned at fast would be about 0.49 ns at slow, 0.2 ns short on the
A_DIN pins (design review, R12). The lead and the hold slack at every one of
the 456 pins are measured at both corners on every layout, and delay cells
cover whatever the lead leaves. The lead shortens the paths into the macros
and lengthens the read path (section 12.2).

Each macro's clock pin has a buffer of its own just outside its halo. Its
input takes a tap of the built tree that arrives 0 to 0.6 ns before the
macro's target (the mean arrival of the registers that launch into the macro
or capture from it, less the lead). Where the tree has no such tap near the
macro, which happens in a tree of few levels, the tap is built: a buffer
next to the tree's root, on the clock port's net, starts a branch of the
macros' own that no register delays, and a chain of one to six buffers from
it, or from an earlier tap of the tree, carries the clock to the macro's
buffer and adds the delay that is missing. Its first stage lies at the tap
and the others are spread evenly towards the macro. A tap or chain serves
only if the slew at the inputs of the chain and of the macro's buffer stays
within 0.25 ns at slow and no stage drives more than 700 um of the way, so
that the lead is mostly the delay of clock buffers like the tree's. The flow
fails if no tap or chain is early enough, and warns if the best one it finds
leaves the range.

11.4 Clock gates
----------------

Clock gates are sg13g2_slgcp_1 cells behind the lfva_clock_gate wrapper. Their
test enable (SCE) is driven by scan_en, so every gated register is clocked
while scan chains shift. A gate counts as a node of the tree and keeps the
fanout limit on its output.

11.5 Tree derivation
--------------------

The clustering is derived from the placed sinks, which the clock tree stage
does not move. ``make clock-plan`` prints the figures below from the placed
layout and the Liberty files. They are estimates with the flow's clock wire
values (0.145 fF and 2.49 ohm a um), and a cluster's wire is taken as 0.75
times the root of its sinks times the area that holds them. The figures are
from the placement of commit 06a6a9a, which release 1.1 keeps.

Density. The local density counts the flops on the same clock net within
30 um of each flop, the flop included. The circle is the one that holds 7
sinks at that density. The tree builder's clusters fill less than a circle:
release 1.0's tree held 3.78 sinks a leaf at a diameter of 60 um, where the
circles held 8.2, a fill of 0.46. The cluster column is the diameter that
holds 7 sinks at that fill.

================  =====  ===========  ==============  ======  =======
Region            Flops  Local sinks  Density         Circle  Cluster
                         mean         per 10,000 um2  um      um
================  =====  ===========  ==============  ======  =======
Control strip     463    9.35         33.1            52      76
Lane 0 column     1,087  7.51         26.6            58      85
Lane 1 column     677    7.19         25.4            59      87
Lane 2 column     547    8.67         30.7            54      79
================  =====  ===========  ==============  ======  =======

Leaves. A leaf should carry 6 to 8 sinks, 8 being the fanout limit. The
sparsest column, lane 1, needs clusters of about 87 um for 7 sinks. Clusters
of up to 120 um let the builder fill leaves towards 8 there, while the fanout
limit closes them sooner in the denser regions. The slew at a leaf's sinks is
given below in ps for the candidate leaf cells, at slow and typical, with the
sinks' wire spread over the area that holds them at the fill.

==================  =====  ======  =======  =========  =========  =========
Region              Sinks  Wire    Load     buf_1      buf_2      buf_4
                           um      fF       slow/typ   slow/typ   slow/typ
==================  =====  ======  =======  =========  =========  =========
Control strip       7      134     38.7     256/166    138/90     90/58
Control strip       8      154     44.2     290/188    154/100    98/63
Lane 1 column       7      153     41.4     273/177    146/95     94/61
Lane 1 column       8      175     47.4     310/201    163/106    102/66
==================  =====  ======  =======  =========  =========  =========

sg13g2_buf_2 meets an aim of 0.18 ns at slow with 7 or 8 sinks; sg13g2_buf_1
does not, and sg13g2_buf_4 takes about 1.8 times the internal energy and 1.4
times the input capacitance of sg13g2_buf_2. A full cluster of 120 um with 8
sinks would carry about 226 um and 55 fF, 0.186 ns with sg13g2_buf_2, so the
builder sizes such a leaf up or splits it. The aim of 0.18 ns at slow is about
0.12 ns at typical (the buffers' slews differ by a factor of about 0.65
between the corners), inside sign-off's 150 ps. The builder's default aim, 84
ps, made it drive the same clusters with sg13g2_buf_4 and sg13g2_buf_8, which
saved no power. The tree holds no inverters: an inverter has two to three
times the input capacitance of a buffer of the same drive, and a tree of
buffers keeps every net in phase with the clock pin, so that every net is a
possible tap for a macro.

The softer edge is not free. The flops' clock pins take about the same
internal energy at a clock slew of 0.02 to 0.17 ns (typical Liberty), but
a scan flop's clock to output at slow rises by about 0.035 ns between a
clock slew of 0.10 and 0.17 ns. Section 12.1 allows for it.

Levels. The 2,476 sinks of clk make about 354 leaves of 7, which takes three
branching levels at 8 loads. One sg13g2_buf_8 reaches the aim over at most
610 um of clock wire, its own slew and the line's counted together. The
builder places the root near the middle of the sinks (x about 1,260 um in
the layout), which the clock port reaches over about 1.26 mm of its own net,
and from there the farthest sinks lie about 1,470 um away, three stages of
wire. The tree so needs five to seven levels below the root on clk. The
built tree has 6 levels on the ungated branch of clk and 3 behind each gate
and on s_axi_aclk, with 456 leaves of 6.1 sinks on average and 549 buffers in
all.

Power. The tree's power is its buffers' internal energy and the switching of
its nets: the sinks' clock pins (2,476 of 2.75 fF at 117.5 MHz and 298 at
58.75 MHz), the wire and the buffers' own inputs. The pins are fixed, and the
wire is nearly so, since most of it lies in the leaves and follows the sinks'
spacing: the builder laid 81.9 mm of clock wire for release 1.0's tree and
79.9 mm for this one. The savings come from the buffers. Counted with the
typical Liberty's internal energies and input capacitances, the buffers of
this tree take 0.53 times the internal energy of release 1.0's and 1.6 pF
less input capacitance, which from release 1.0's sign-off split (1.930 mW
internal, 2.274 mW switching) gives about 1.02 + 2.00 = 3.0 mW against the
target of 3.4 mW. Sign-off measures 1.07 + 2.17 = 3.24 mW (run signoff-1.1):
the switching is 0.17 mW above the estimate, as the macros' own branch and
the vias add capacitance that the estimate leaves out.

Macro taps. The macros' clock pins lie 1,045 to 2,849 um from the clock pin
and 385 to 1,292 um from the middle of the sinks. The lead of 0.7 to 0.9 ns
needs a clock at each macro about 0.8 ns before the registers' mean arrival.
Near lane 2 the tree's own taps of a tree with few levels are too late, so
the macros' own branch (section 11.3) starts next to the tree's root, and
chains of at most 700 um a stage carry it on.

Gated branches. Each of the six clock gates counts as one load of the node
that drives it and has 128 or 192 flops behind it, 20 to 35 leaves in two or
three levels. The builder balances the gated branches against the free ones
at slow, with the gate's delay counted. The gate's delay shrinks about 2.3
times from slow to fast against about 1.9 for the buffers, so the gated
branches drift by up to 0.03 ns at fast, which is why the flops' spread is
larger at fast than at slow.

Vias. The kit's technology LEF gives Via1, Via2 and Via4 20 ohm a cut and
leaves Via3 out, and the platform's estimates take 2 ohm a cut. Sign-off
extracts with 20 ohm on every signal via. A clock net climbs from Metal1 to
Metal4 or Metal5 at every pin, so the tree is timed with the kit's figures
from its own stage on (``flow/via_rc.tcl``): with the platform's, the gated
branches of lane 0 came out 0.03 ns later at fast in sign-off's parasitics
than the tree builder had balanced them.

Insertion delay. The softer edge makes each stage slower, so the tree's
fewer levels do not shorten the insertion delay: at slow it is about 0.25 ns
longer than release 1.0's. The port budgets count from the registers' mean
arrival (section 12.3), so the delay moves them with the clock.

Skew. The tree's skew is the spread of the clk flops' late clock arrivals,
with the mode's 5% late derate, at each corner, as the project's clock report
gives it. Release 1.0's tree had 0.184 ns at slow and 0.110 ns at fast in that
measure, and this tree must have no more.

Scan shift. The same tree clocks the shift mode. Its spread bounds the hold
slack of the direct scan connections between neighbouring flops, and the 5%
derates on the part of the tree that two neighbours do not share reduce it
further; the hold repair leaves those connections at least 0.1 ns at fast.
The shift clock of 40 ns leaves setup far from any limit.

12 Timing budgets
=================

12.1 Pipeline interval
----------------------

Every stage flop is a scan flop, sg13g2_sdfrbpq_1, with a clock to output of
0.41 to 0.49 ns and a setup of 0.34 ns at slow. The clock derate is 5% of the
clock tree that launch and capture do not share, about 0.07 ns inside a lane
and about 0.21 ns between registers whose branches part near the root. The
data path is derated late by 5%, which divides what remains by 1.05. The
derivation is given below.

=====================================  ===========  ============
Item                                   In a lane    Across die
=====================================  ===========  ============
Period                                 8.51 ns      8.51 ns
Setup uncertainty                      -0.25 ns     -0.25 ns
Scan flop clock to output and setup    -0.80 ns     -0.80 ns
Clock derate (estimate)                -0.07 ns     -0.21 ns
Remainder                              7.39 ns      7.25 ns
Logic after the 5% derate (/ 1.05)     7.04 ns      6.90 ns
=====================================  ===========  ============

The tree of release 1.1 (section 11.5) changes two items. Its softer edge
makes a scan flop's clock to output about 0.035 ns longer, and its branches
part near the root, so that two registers in one lane may share only the
root's stage and lose about 0.10 ns to the clock derate. In a lane that leaves
8.51 - 0.25 - 0.835 - 0.10 = 7.33 ns, or 6.98 ns of logic after the data
derate. The few paths above that are repaired on the routed block, whose ECO
stage repairs setup to +0.8 ns on extracted wires.

Stages are balanced to 7.0 ns of logic at the slow corner, which allows one
multiply or one wide sum per interval. No interval can afford a wire across the
die on top of a multiply, so each lane holds its own copy of the active
settings.

12.2 Memory paths
-----------------

The macro's clock to A_DOUT is 6.42 to 6.73 ns at slow, 7.07 ns with the 5%
derate, for an A_DOUT load of at most 64 fF. With no lead, the read path keeps
8.51 - 0.25 - 0.34 - 7.07 = 0.85 ns for the wire to the capture register and
the clock derate. The lead of 0.7 to 0.9 ns is added to that, which gives 1.55
to 1.75 ns. The
capture registers stay within about 100 um of their pins all the same, to keep
the A_DOUT load inside the macro's characterized range.

The paths into the macros (address, enables and write data) lose the lead. With
a lead of 0.9 ns, a clock to output of 0.49 ns and a setup of up to 0.97 ns on
the enables at the largest slew, (8.51 - 0.25 - 0.9 - 0.49 - 0.97) / 1.05 =
5.6 ns remain for the logic and the wire from the control strip to lane 2.

12.3 Ports
----------

The external delays of the specification's limits leave the budgets below
inside the block. An inside budget covers the wire to the pin and the port
register's setup or clock to output. The insertion delay at a port register
counts against an output and in favour of an input.

==============================  =========  ===========  ============  =========
Ports                           Period     External     Uncertainty   Inside
==============================  =========  ===========  ============  =========
tile_* (north)                  8.51 ns    3.8 ns       0.25 ns       4.46 ns
tcon_* (south)                  8.51 ns    3.4 ns       0.25 ns       4.86 ns
s_axi_* (west)                  17.02 ns   8.5 ns       0.25 ns       8.27 ns
scan_en, scan_in, scan_out      8.51 ns    4.25 ns      0.25 ns       4.01 ns
Every port in shift             40 ns      20 ns        0.25 ns       19.75 ns
==============================  =========  ===========  ============  =========

rst_n, s_axi_aresetn and scan_mode have no budget in either mode. Each has no
external delay on the clock of its domain, and its path to the first register
is bounded to one func clk period, 8.51 ns.

The tile input registers and the register of tile_ready are placed near the
north pins, over the control strip. Each strobe input has a register in the
control strip and a clone in each lane, and each lane has its own output
registers near its tcon_rgb pins.

The pins of each edge are counted below.

=====  ======  ================================================================
Edge   Pins    Groups
=====  ======  ================================================================
West   120     98 AXI4-Lite, 4 clocks and resets, 18 scan
North  132     128 tile_data, tile_valid, tile_sof, tile_eol, tile_ready
South  28      24 tcon_rgb, tcon_valid, tcon_frame, tcon_line, tcon_pixel
East   0
=====  ======  ================================================================

The 132 north pins were planned at a 3 um pitch over 396 um. The pin placer
set them 1.92 um apart (four Metal4 tracks) over 251.5 um of the control
strip, nearer the lanes. The west edge holds its 120 pins at a pitch of at
least 1.68 um over its whole height.

12.4 Cloned registers
---------------------

Registers whose loads spread over a lane, the view index and fraction above
all, are cloned in the RTL where placed timing shows it. Clones carry a keep
attribute, because flat synthesis merges registers that are equal. The
netlist's register count is checked against the RTL, and the clone record
gives each clone's fanout before and after.

The strobe unit's per-lane registers and the settings load strobe are cloned
once per lane. Placed timing showed no stage of the view index and fraction
with spread loads (every lane stage keeps more than 0.7 ns of setup slack at
the slow corner), so those registers are not cloned.

12.5 Paths between the clocks
-----------------------------

Every single-bit crossing (the settings request and acknowledge, the event
requests and acknowledges, and the resets) passes a two-stage synchronizer
behind lfva_sync or lfva_reset_sync, and its first stage is not timed. The
staged settings cross without synchronizers, because the commit protocol holds
them stable while the core can sample them (section 5.1). Their paths are
bounded by a maximum delay of 8.51 ns, so that they settle before the
synchronized request, which takes at least two clk edges, can reach the copy.

12.6 Scan load
--------------

The chain lengths first rested on an estimate of 3,500 to 4,000 flops. The
netlist has 2,774 flops, 298 of them in the register domain, and the stitched
chains hold 298 (chain 0) and 353 or 354 (chains 1 to 7) flops. The estimate
is listed below.

=============  ==============  ==========================  ==================
Chains         Clock           Flops a chain (estimate)    Load at 25 MHz
=============  ==============  ==========================  ==================
0              s_axi_aclk      about 350                   14 us
1 to 7         clk             450 to 520                  18 to 21 us
=============  ==============  ==========================  ==================

13 Scan
=======

Full scan uses 8 chains. Chain 0 holds the register domain and chains 1 to 7
the core domain, so no chain mixes the two clocks and no lock-up latch is
needed. Chain i runs from scan_in[i] to scan_out[i], both on the west edge,
and the core chains are balanced to within a few flops. No chain ends on the
first stage of a synchronizer, so that a metastable first stage never drives a
port.

In scan_mode both reset synchronizers are bypassed, so rst_n and
s_axi_aresetn act directly and must be held high while the chains shift. The
macros' enables are forced off, so they keep their contents, and the clock
gates pass the clock while scan_en is high. scan_en reaches every scan flop
and clock gate through a buffer tree of its own, timed in the shift mode.

The scan ports are in the RTL, with scan_out tied low. The flops become scan
flops after the floorplan, and the chains are stitched by placement after the
first global placement, which also connects scan_out. A scan shift simulation
then checks every chain.

14 Verification plan
====================

The testbench is self-checking, written from this specification against the
C model, and runs on the RTL and on the synthesized and routed netlists. Its
runs are listed below.

================  ==================================================================
Run               Content
================  ==================================================================
+test=workload    sustained frames at full rate, with FIGURE pixel_rate_mps and
                  FIGURE latency_cycles, and the activity for power
+test=cases       every model case against the RTL, bit-exact
+test=resets      each reset alone and both together, at the minimum length, from
                  a random start state, in mid-traffic and in each cycle of a
                  crossing, with an access in the first cycle after each release
+test=registers   register map, responses, STAGED and PENDING, clears against
                  events, a read and a write of one register at one edge
+test=strobes     gaps of section 4.1 and every case of section 4.2
+test=framing     tile_sof and tile_eol errors, and the realignment after a core
                  reset
+test=underrun    a lagging fetcher from reset, a half-written tile at the read,
                  long lines and long frames
+test=gaps        random gaps between strobes, at group boundaries too, and
                  fetcher stalls
+test=lens        a whole frame with KX and KY nonzero (lines 0, 1, 718 and 719
                  full) and saturating coefficient sets
+test=handshakes  each reset swept over every cycle of the COMMIT and event
                  handshakes, event latency, clears against events
+test=random      random strobes, tiles, framing errors, AXI traffic, commits
                  and resets, two seeds
================  ==================================================================

The model cases are listed below.

==============  ==================================================================
Case            Content
==============  ==================================================================
basic           random lens settings with the Catmull-Rom kernel
defaults        the settings after a core reset, view 0 alone
lines           KX = 0x000100 and KY = 0, then KX and KY nonzero, lines 0 to 2
frame           one whole frame, lines 0, 1 and 719 full, KX and KY nonzero
saturation      coefficients that saturate W(k) and the last weight
gaps            strobes with random gaps
strobes         every illegal strobe case
strobes_long    a long line and a long frame
underrun        unwritten words, long lines and long frames
underrun_empty  no tiles at all, every output zero
workload        the sustained workload's frames
==============  ==================================================================

Sign-off also covers coverage and mutants, equivalence, clock-domain
crossings, timing in both modes at both corners, port budgets, electrical
rules, the power grid and IR drop, DRC and LVS. The project's own measurements
cover the rest, as listed below.

========================================  ==================================================
Measurement                               Pass
========================================  ==================================================
Outline and utilization                   frozen outline of section 9.1, 4:1, 53% at the
                                          floorplan, 50 to 58% after repair
Clock skew and insertion delay            clk skew at most 0.184 ns at slow and 0.110 ns
                                          at fast (section 11.5), insertion delay
                                          reported for each clock and corner
Clock tree cells and power                at most 600 cells, at most 3.4 mW of the
                                          workload's power at typical
SRAM clock lead, both corners             0.7 to 0.9 ns at slow, hold met at all 456 pins
Shapes on TopMetal2                       none
Slew at every clock-tree pin              not needed, since the SDC sets no clock-path
                                          slew limit
Worst setup slack per lane stage          not negative, each lane and interval
Clone record                              every listed clone present, fanout of each
                                          before and after
Capture-register distance                 within about 100 um of A_DOUT
Routed-netlist latency                    9 cycles, equal to the RTL's
Scan shift simulation                     a pattern through every chain
Four-state simulation                     no control output unknown after reset
Final netlist equivalence                 proved equal to the RTL with scan held off
Mutant 106 (the survivor)                 proved equal to the design at the ports of the
                                          strobe unit and writer from reset
Capture mode timing                       no violation in the sign-off timing checks
========================================  ==================================================

15 Design status
================

The RTL is frozen at commit 0f967a6 with TAPS = 4. Since then an RTL change
needs a reason from a report, a review or a failing test, written in its
commit message.

The outline was frozen with the RTL and joined the locked limits as a goal on
the die area. Release 1.0 is the layout signed off in run signoff-closure.
Release 1.1 keeps the RTL, the outline, the macro and pin placement and the
constraints, and rebuilds the clock tree for power (section 11.5); its layout
is signed off in run signoff-1.1.

.. ======================================================================
.. integration.rst  Adze-LFVA integration datasheet for the chip
.. ======================================================================

==========================================
Adze-LFVA integration
==========================================

Adze-LFVA is a flat hard block on IHP SG13G2. It is placed in the strip
between the frame fetcher on its north side and the timing controller on its
south side, takes view tiles from the fetcher and panel strobes from the
controller, and returns one RGB pixel for each pixel strobe 9 cycles later. Its
settings are written over an AXI4-Lite port on the west edge. The chip takes it
as the views that ``make handoff`` writes (section 7). The function and the
ports are given in the specification and the interface description, and only
what the chip needs to place, supply, time and test the block is given here.

This is the datasheet of release 1.2, which is release 1.1 with ECO 1, a
solid fill mode, of release 2.1, the 135 MHz grade, and of release 2.2,
the grade with ECO 2. ECO 1 kept release 1.1's placement, pins, outline and
clock tree, so the abstract, the supply, the pins, the resets and the modes
are unchanged. Section 8 gives the change that software sees and every
figure of this datasheet that moved, with the run that measured it. The
grade has release 1.2's function, pins and outline at a core clock of
7.40 ns and takes the same place in the chip; section 9 gives what differs
and its figures. ECO 2 adds a write lock and a revision field to the grade
in metal alone; section 10 gives the register change, the software
sequence, the masks that change and the spare cells that remain.

Every figure names the run it comes from. Unless a table says otherwise, that
is the run signoff-1.1: ``make signoff`` from a fresh clone with an empty
build folder on commit 5d8cffc, which built the layout of release 1.1, signed it
off, and ran on it the project's own checks and the reports of the clock
tree, the IR estimate, the capture mode and the hand-off read-back, with the
sign-off run's parasitics and workload power. The records of those reports
(``runs/clock-tree.rst``, ``runs/ir-chip-straps.rst`` and
``runs/handoff-readback.rst``) describe their methods. Coordinates are in um from the south-west corner of the die,
with the block placed in orientation N.

1 Block and abstract
====================

1.1 Outline
-----------

The outline and the macros of signoff-1.1 are given below.

===========================  ===================================================
Item                         Value
===========================  ===================================================
Die                          3,113.76 x 797.58 um (2.483 mm2), 3.9:1
Core                         10.08, 11.34 to 3,103.68, 786.24
Macros                       six RM_IHPSG13_1P_512x64_c2_bm_bist
u_sram_lo of lane 0, 1, 2    x 466.77, 1,364.64, 2,262.51, y 594.90 to 786.24,
                             orientation R0
u_sram_hi of lane 0, 1, 2    same x, y 11.34 to 202.68, orientation MX
Macro width                  784.48 um, with a halo of 10 um
Pins                         132 north, 28 south, 120 west, none east
===========================  ===================================================

1.2 Signal pins
---------------

Every signal pin is a Metal4 or Metal3 shape on the die edge, 0.20 um wide and
0.72 um deep. The north and south pins are on Metal4, centred 0.36 um inside
the edge (y 797.22 and y 0.36), and the west pins on Metal3 (x 0.36). No pin
lies above a macro. The pins are grouped by interface below (signoff-1.1).

==============  ===============================  ==============  ====  =====  ======  ======================  ========
Interface       Ports                            Direction       Pins  Edge   Layer   Span (um)               Pitch
==============  ===============================  ==============  ====  =====  ======  ======================  ========
Tile stream     tile_data[127:0], tile_valid,    in, but         132   North  Metal4  x 203.52 to 455.04      1.92
                tile_sof, tile_eol, tile_ready   tile_ready out
Panel strobes   tcon_frame, tcon_line,           in, but         4     South  Metal4  x 449.28 to 455.04      1.92
                tcon_pixel, tcon_valid           tcon_valid out
Pixel, lane 0   tcon_rgb[23:16]                  out             8     South  Metal4  x 1,261.44 to 1,274.88  1.92
Pixel, lane 1   tcon_rgb[15:8]                   out             8     South  Metal4  x 2,238.72 to 2,252.16  1.92
Pixel, lane 2   tcon_rgb[7:0]                    out             8     South  Metal4  x 3,058.56 to 3,072.00  1.92
AXI4-Lite       s_axi_* but the clock and reset  in and out      98    West   Metal3  y 1.68 to 794.64        1.68 min
Clocks, resets  clk, s_axi_aclk, rst_n,          in              4     West   Metal3  y 403.20 to 599.76
                s_axi_aresetn
Scan            scan_en, scan_mode,              in, but         18    West   Metal3  y 221.76 to 665.28      1.68 min
                scan_in[7:0], scan_out[7:0]      scan_out out
==============  ===============================  ==============  ====  =====  ======  ======================  ========

The tile pins stand over the control strip, the strobe pins at its east end,
and each lane's tcon_rgb byte in the channel east of that lane's macros. On the
west edge clk is at y 403.20, s_axi_aclk at 482.16, rst_n at 566.16 and
s_axi_aresetn at 599.76, and the AXI and scan pins are interleaved. Along an
edge the pins follow the pin placer's order, not the bit order (tile_data[9]
follows tile_eol, for example), so the position of every pin is taken
from the pin list, Adze-LFVA pin positions, which is generated from the LEF
abstract.

1.3 Supply pins
---------------

The supply pins are TopMetal1 straps that run north to south over cells and
macros alike, and every strap is a pin over its whole length. The block has no
ring. The straps of signoff-1.1 are described below.

===========================  ===================================================
Item                         Value
===========================  ===================================================
Width                        3.0 um
Pitch of each net            75.6 um
VSS to VDD                   8.0 um centre to centre, 5.0 um apart
Full-height straps           41 VSS and 41 VDD, y 0 to 797.58
First strap                  VSS, x 22.18 to 25.18
First VDD strap              x 30.18 to 33.18
Last full-height VSS strap   x 3,046.18 to 3,049.18
Last full-height strap       VDD, x 3,054.18 to 3,057.18
East end, VDD                x 3,068.84 to 3,071.84, y 11.12 to 219.87 and
                             581.49 to 786.87
East end, VSS                x 3,080.24 to 3,083.24, y 10.71 to 216.09 and
                             577.71 to 786.46
===========================  ===================================================

The two short straps of each net at the east end lie beside the macro rows of
lane 2. The macros' own supplies (VDD!, VDDARRAY! and VSS!) are joined to VDD
and VSS inside the block.

1.4 Blockages and TopMetal2
---------------------------

The LEF abstract obstructs Metal1, Metal2, Metal3, Metal4, Metal5 and
TopMetal1 over the whole outline, because it is written with the occupied
layers bloated. Chip wires can therefore cross the block only on TopMetal2,
and TopVia2 can land only on the supply straps. TopMetal2 above the block
belongs to the chip: the block draws no shape on it (the project's TopMetal2
check, 0 shapes in the GDS of signoff-1.1), and the chip may run its supply
straps and signals there.

2 Power
=======

2.1 Connection to the chip grid
-------------------------------

The chip's TopMetal2 straps run east to west across the block, over the
TopMetal1 straps, and must connect to them through TopVia2 wherever a strap of
one net crosses a strap of the same net. Each crossing is 3.0 um wide, which bounds
the via array, and a strap of the other net lies 5.0 um beside it. Since the
straps are pins over their full length, the chip straps may cross at any y.
The block needs no other supply connection.

The supply is 1.2 V at the typical corner. The workload of the testbench
(+test=workload) draws 31.21 mW there, about 26 mA, of which the macros take
5.54 mW and the clock tree 3.24 mW (signoff-1.1).

2.2 Static IR drop
------------------

The limit is a static drop of 3% per rail, 36 mV of the 1.2 V supply at the
typical corner, for the block, the chip grid and the package together. The
project allocates one third of it, 12 mV, to the block from its TopMetal1
straps down to the cell pins, and the chip keeps 24 mV for its own grid, its
TopVia2 cuts and the package (specification, section 10.2).

Sign-off feeds the supply over every TopMetal1 strap along its whole length,
which is the best case. The project's IR estimate (``make ir-estimate``, in
signoff-1.1) places ideal sources on the straps only where chip straps
could feed the block, with the grid above TopMetal1 taken as ideal. The
figures are listed below, and those of the estimate are marked.

=============================================  ========  ========  =========  ===================
Sources                                        VDD (mV)  VSS (mV)  Of 12 mV   Run
=============================================  ========  ========  =========  ===================
Every TopMetal1 strap, whole length            0.653     0.650     5%         signoff-1.1,
                                                                              sign-off IR check
North and south ends of each strap only        1.177     1.186     10%        signoff-1.1,
                                                                              estimate
Chip straps every 200 um, the first 100 um     0.820     0.837     7%         signoff-1.1,
above the south edge                                                          estimate
Chip straps every 400 um, the first 200 um     0.867     0.892     7%         signoff-1.1,
above the south edge                                                          estimate
One chip strap, along the north edge           2.974     2.973     25%        signoff-1.1,
                                                                              estimate
=============================================  ========  ========  =========  ===================

Since the chip places its straps without regard to the block, the estimate
also solved each pitch at four offsets. The worst of both rails was 0.849 mV at a
pitch of 200 um, 1.220 mV at 400 um and 2.010 mV at 797.58 um. Every model
keeps the block within its 12 mV. The widest chip strap pitch that does so is
the die height, 797.58 um, which is set by the geometry and not by the drop,
because a wider pitch can miss the block. At any pitch up to the die height
the worst case is a single chip strap along one edge (2.97 mV), with the worst
nodes near the opposite edge at x 144 to 456 um. The worst nodes of the
sign-off IR check lie at (1,187.48, 551.43) on VDD and (1,187.48, 548.40) on
VSS, at a clock buffer of the tree's first level. Every figure is
static, at the workload power, and leaves out the package and the chip grid.

3 Clocks and timing
===================

3.1 Clocks
----------

The block has two clocks, which are asynchronous to each other. The chip may
run them from unrelated sources and must not time paths between them. Their
periods in each mode are given below (constraints of the func and shift
modes).

============  =====================  ======  ========  =================================
Clock         func                   shift   Domain    Sinks (signoff-1.1)
============  =====================  ======  ========  =================================
clk           8.51 ns (117.5 MHz)    40 ns   core      2,476 flops and 6 macro clock pins
s_axi_aclk    17.02 ns (58.75 MHz)   40 ns   register  298 flops
============  =====================  ======  ========  =================================

Uncertainty is 0.25 ns for setup and 0.05 ns for hold on both clocks, and the
derates are 5%, early and late, on cells and nets. Timing was signed off at
the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C for the
cells, -55 C for the macros' fast model). Both clocks must run while either
reset is low (section 4.1).

3.2 Insertion delay
-------------------

Each clock has a tree of its own inside the block, built from its pin, with
549 buffers in all, and clk feeds six clock gates with a tree behind each. The
insertion delay is given below in ns, without the derates, with the skew over
the flops and the largest slew at them (``make clock-tree-report`` in
signoff-1.1, on its parasitics). The mean flop arrival is the one that the
port budgets count from (section 3.3). The macros' clock pins take an earlier
tap, most of them through a branch of their own that starts next to the
tree's root, for their hold times.

============  ======  =========================  ======  ================  =======
Clock         Corner  Flops, min / mean / max    Skew    SRAM clock pins   Slew
============  ======  =========================  ======  ================  =======
clk           slow    1.677 / 1.746 / 1.823      0.145   0.908 to 1.051    0.161
clk           fast    0.675 / 0.709 / 0.742      0.067   0.376 to 0.417    0.067
s_axi_aclk    slow    0.563 / 0.571 / 0.582      0.019                     0.112
s_axi_aclk    fast    0.238 / 0.243 / 0.249      0.011                     0.048
============  ======  =========================  ======  ================  =======

With the 5% late derate of the constraints, the project's clock report gives a
clk skew of 0.153 ns at slow and 0.071 ns at fast (signoff-1.1). Release 1.0's
tree had 1.499 ns of insertion delay at slow; this tree's slew aim, which
saves about a quarter of its power, makes each stage slower.

The Liberty models hold the tree inside their arcs and give it as the clock
pins' max_clock_tree_path, 1.61 ns on clk at slow and 0.70 ns at fast (the
hand-off read-back of signoff-1.1). A chip that times the block through its models must bring
the clock to the block's pin earlier than to its own registers by that
latency. The min_clock_tree_path of clk (0.76 ns at slow) is the macros' early
tap and not the spread of the flops.

3.3 Port budgets
----------------

Each port's budget is an external delay on the clock of its interface, and it
counts from the mean arrival of that clock at the block's registers, not from
the clock pin. In the hand-off constraints that reference is the clock pin of
the register nearest the mean at every corner
(``u_lane1.u_select.fetch_word$_DFF_PP0_`` for clk and
``u_regs.data_q[16]$_DFFE_PP_`` for s_axi_aclk). Seen from the clock pin of the
block, every time below is later by the mean flop arrival of section 3.2, so a
tile input must arrive at slow no later than about 1.746 + 3.8 = 5.5 ns after the
clk edge at the pin.

What the chip must meet at each input in the func mode is listed below, in
ns from the clock edge at the reference register. An input must arrive no
later than its latest arrival and must not change before its earliest change.

==============================================  ===========  ======  =========  ========  =======
Inputs                                          Clock        Period  Latest     Earliest  Inside
                                                                     arrival    change    budget
==============================================  ===========  ======  =========  ========  =======
tile_data[127:0], tile_valid, tile_sof,         clk          8.51    3.8        0         4.46
tile_eol
tcon_frame, tcon_line, tcon_pixel               clk          8.51    3.4        0         4.86
s_axi_* inputs                                  s_axi_aclk   17.02   8.5        0         8.27
scan_in[7:1]                                    clk          8.51    4.25       0         4.01
scan_in[0]                                      s_axi_aclk   17.02   4.25       0         12.52
scan_en                                         clk,         8.51,   4.25       0         4.01,
                                                s_axi_aclk   17.02                        12.52
==============================================  ===========  ======  =========  ========  =======

What the block delivers at each output in the func mode is listed below. An
output is valid by its valid time and holds its old value at least until the
edge at the reference register, which leaves the chip the time in the last
column from the pin to its capturing register, setup included.

==============================================  ===========  ======  =========  ========  =======
Outputs                                         Clock        Period  Valid by   Held to   Left to
                                                                                          the chip
==============================================  ===========  ======  =========  ========  =======
tile_ready                                      clk          8.51    4.46       0         3.8
tcon_rgb[23:0], tcon_valid                      clk          8.51    4.86       0         3.4
s_axi_* outputs                                 s_axi_aclk   17.02   8.27       0         8.5
scan_out[7:1]                                   clk          8.51    4.01       0         4.25
scan_out[0]                                     s_axi_aclk   17.02   12.52      0         4.25
==============================================  ===========  ======  =========  ========  =======

The inside budget is the period less the outside budget and the 0.25 ns
uncertainty. In the shift mode every port has 20 ns outside on 40 ns clocks,
which leaves 19.75 ns inside. The budgets assume an sg13g2_buf_4 driving each
input, an sg13g2_buf_8 driving each clock pin and 20 fF on each output. A
larger load slows an output by the tables of the Liberty model. tile_ready,
tcon_valid, tcon_rgb and the AXI ready and valid outputs come from
registers. Timing at every port was met at every corner in
signoff-1.1.

3.4 Asynchronous inputs and crossings
-------------------------------------

rst_n, s_axi_aresetn and scan_mode have no budget. Each counts from its
domain's clock with no external delay (rst_n and scan_mode from clk,
s_axi_aresetn from s_axi_aclk), and its path from the pin to the first
register is bounded to 8.51 ns with the clock latency ignored. Hold and
removal are not checked from them, so the chip may assert and release the
resets at any time (section 4.1). scan_mode is static while a mode lasts.

Inside the block, every path from one clock to the other is bounded to
8.51 ns (one clk period) with the clock latency ignored, and has no hold
check, in the func and capture modes. In the shift mode both clocks come
from the tester's shift clock in phase, so setup between them is timed as
within one clock at 40 ns, and hold between them is not checked, because
only scan paths capture while shifting and no chain crosses a domain.
scan_en has the shift budget against each clock and reaches every scan flop
and clock gate through its own buffer tree, which the shift mode times for
setup and hold. Sign-off found 588 crossings in signoff-1.1, listed below. Apart from
the asynchronous inputs above, no crossing reaches a port, so the chip has
none of its own to constrain.

===============================================  ======  ================================
Crossing                                         Count   Kind
===============================================  ======  ================================
Reset paths of rst_n                             2       reset synchronizer
Commit request and acknowledge                   2       two-stage synchronizer
Event requests and acknowledges                  8       two-stage synchronizer
Staged settings into the lanes' active copies    576     held stable by the commit protocol
===============================================  ======  ================================

4 Resets, modes and scan
========================

4.1 Resets
----------

rst_n resets the core domain and s_axi_aresetn the register domain. Both are
active low, asynchronous at the pin, and pass a two-stage synchronizer of
their own domain on assertion and on release, so both clocks must run while
either reset is low. No order between the two is required: each may be
asserted and released alone or with the other (specification, section 8.3),
and the testbench covers each alone and both together. The timing in cycles
of the domain's own clock is given below (specification, section 8.1).

=========================================  ====================================
Event                                      Cycles of own clock
=========================================  ====================================
Reset low to ports closed                  at most 3
Reset low to logic in reset                at most 4
Reset high to logic out of reset           at most 4
Reset high to ports open                   at most 5
Minimum time low, each reset               16 clk and 8 s_axi_aclk cycles,
                                           whichever is longer
=========================================  ====================================

The synchronizer's first stage can miss the first edge, which adds one cycle
to each count. The minimum length is 136.16 ns in the func mode and 640 ns in
the shift mode. A closed port holds tile_ready and tcon_valid low and tcon_rgb
at zero (rst_n), or every AXI ready and valid output low (s_axi_aresetn).

A reset of one domain alone does what is listed below (specification,
section 8.3).

================  ==============================================================
Reset             Effect
================  ==============================================================
rst_n alone       The active settings return to their defaults. Counters,
                  writer and pipeline are cleared and every word is unwritten.
                  The writer discards beats until one with tile_sof, and the
                  first tcon_frame after release starts the first frame.
                  STATUS.CORE_RESET is set after release. Staged settings, a
                  pending COMMIT and the other STATUS flags stay.
s_axi_aresetn     The STATUS flags, STAGED and the COMMIT request are cleared,
alone             and the staged values stay. A COMMIT cut by the reset may or
                  may not take effect. The core keeps running.
================  ==============================================================

4.2 Modes
---------

The modes are set by scan_en and scan_mode as below. Only these three
combinations are used.

==========  ========  =========  ==========================================  =============
Mode        scan_en   scan_mode  Use                                         Constraints
==========  ========  =========  ==========================================  =============
func        0         0          normal operation                            func, signed
                                                                             off
shift       1         1          scan shift, both clocks at 40 ns (25 MHz)   shift, signed
                                                                             off
capture     0         1          capture cycle of a scan test, both clocks   capture,
                                 at 40 ns                                    timed only
==========  ========  =========  ==========================================  =============

While scan_mode is high, both reset synchronizers are bypassed, so rst_n and
s_axi_aresetn act directly and must be held high while the chains shift. The
macros' enables are forced off, so the macros keep their contents, and the
clock gates pass the clock while scan_en is high. A macro access must lie at
least 8 cycles from a change of scan_mode. The capture mode is not a
sign-off mode. Its constraints are timed with the sign-off command's timing
checks in a copy of the configuration (``make capture-timing``), which found
no violation in the run named in the README.

4.3 Scan chains
---------------

Full scan uses 8 chains, each from scan_in[i] to scan_out[i] on the west
edge, and no chain mixes the two clocks. The chains of signoff-1.1 are
listed below (the project's floorplan check on the final layout), with the
time one load takes at 25 MHz. A scan shift simulation through every chain
passed on the routed netlist.

=======  ===========  ======  ================
Chain    Clock        Flops   Load at 25 MHz
=======  ===========  ======  ================
0        s_axi_aclk   298     11.92 us
1        clk          354     14.16 us
2        clk          354     14.16 us
3        clk          354     14.16 us
4        clk          353     14.12 us
5        clk          354     14.16 us
6        clk          354     14.16 us
7        clk          353     14.12 us
=======  ===========  ======  ================

The 2,774 flops of the netlist are all on the chains, so a full load takes
354 shift cycles. In the shift mode sign-off left 1.339 ns at slow (the
recovery of the directly acting rst_n) and 0.138 ns of hold at fast.

5 Latency
=========

The latency is fixed at 9 cycles of clk: a tcon_pixel strobed in cycle s gives
tcon_valid high, with its tcon_rgb, in cycle s+9. It does not change with
the data, with a read of an unwritten word, or with an illegal strobe
(specification, sections 3.2 and 4.2). The timing controller must therefore
delay its sync and data-enable signals by exactly 9 clk cycles to meet the
pixels. tcon_rgb is zero in every cycle in which tcon_valid is low.

The latency was measured as listed below.

======================================  ==================  =======  ===============
Measurement                             Design              Cycles   Run
======================================  ==================  =======  ===============
Testbench, workload run                 RTL                 9        signoff-1.1,
(+test=workload, every pixel)                                        sign-off bench
Project's latency check, workload run   RTL                 9        signoff-1.1
Project's latency check, workload run   routed netlist      9        signoff-1.1
======================================  ==================  =======  ===============

The workload run also gave 117.51 Mpixel/s at 8.51 ns, one pixel per cycle.

6 Clone record
==============

6.1 Cloned registers
--------------------

Registers whose loads spread over the three lanes are copied once per lane in
the RTL, and each copy keeps its own register in the netlist. The loads of each
before and after cloning are given below, counted through buffers and with the
scan connections left out (the project's clone record on the routed netlist of
signoff-1.1).

=====================================  =======  ============  ==================
Register                               Copies   Loads as one  Loads of each copy
                                                register
=====================================  =======  ============  ==================
u_strobes.pixel_valid_lane_q           3        9             3
u_strobes.pixel_read_lane_q            3        72            24
u_strobes.read_addr_lane_q (9 bits)    3        27 (3 a bit)  1 a bit
u_strobes.read_zero_lane_q             3        6             2
u_strobes.line_start_lane_q            3        84            28
u_strobes.frame_start_lane_q           3        3             1
u_settings.settings_load_lane_q        3        3             1
=====================================  =======  ============  ==================

The view index and the fraction are not cloned, since no stage of them showed
spread loads in placed timing.

6.2 Lane stage slack
--------------------

The worst setup slack of each lane stage at the slow corner is given below in
ns (the project's lane-slack check on signoff-1.1, with the sign-off
parasitics). The least is 0.780 ns, in the blend of lane 1, which is also the
block's worst setup slack in the func mode.

==================  =======  =======  =======  =========  ============================
Stage               Lane 0   Lane 1   Lane 2   Endpoints  Registers
==================  =======  =======  =======  =========  ============================
u_select stage 2    6.643    6.620    5.662    12         view_2
u_weight stage 2    1.346    1.677    1.547    171        fraction_2, horner_2
u_select stage 3    7.445    7.511    7.207    12         view_3
u_weight stage 3    1.194    0.989    1.046    234        fraction_3, horner_3
u_blend stage 7     4.805    4.859    4.759    24         level_7
u_blend stage 8     7.539    7.531    7.534    24         level_8
u_blend other       0.808    0.780    0.783    177
u_phase other       1.035    1.114    0.872    147
u_select other      1.799    1.652    1.652    489
u_weight other      0.807    0.834    0.809    144
other               6.590    5.878    5.853    576
==================  =======  =======  =======  =========  ============================

7 Hand-off views
================

7.1 Files
---------

``make handoff`` writes the views below into ``build/lfva/handoff`` from the
final layout of ECO 1 (``build/eco1/final``). The SDC and the LEF come from one session with both corners
loaded, and each corner's SPEF and Liberty from a session that loads only that
corner, so that no view takes another corner's delays.

====================  ===========================  ================================================
File                  Corner and mode              How it is made
====================  ===========================  ================================================
``lfva.gds``          layout                       final GDS, merged with the macros' GDS
``lfva.lef``          abstract                     outline, pins, supply straps and obstructions,
                                                   written with the occupied layers bloated
``lfva.v``            netlist                      final netlist with scan chains, no supply
                                                   connections and no fill cells
``lfva.sdc``          func                         constraints read on the final layout with the
                                                   tree built and written flat, port delays with
                                                   their reference pins
``lfva_views.sdc``    func                         ``lfva.sdc`` without set_driving_cell, from which
                                                   the Liberty models are made
``lfva_slow.spef``    slow (1.08 V, 125 C)         extracted with the kit's single RC model
``lfva_fast.spef``    fast (1.32 V, -40 C)         extracted with the same model
``lfva_slow.lib``     slow, func                   timing model of the block on its slow SPEF, with
                                                   the tree's latency and no source latency
``lfva_fast.lib``     fast, func                   the same on the fast SPEF, cells at -40 C and the
                                                   macros' fast model at -55 C
====================  ===========================  ================================================

The read-back of signoff-1.1 read the abstract
back against the final layout and found the outline, all 280 signal pins and
the supply straps equal. It also timed each Liberty model in a wrapper against
the block itself. Once the tree latency of section 3.2 was taken off, the
worst slack of every interface but the resets agreed within -0.050 to
+0.097 ns at slow and -0.027 to +0.046 ns at fast.

7.2 What the views leave out
----------------------------

The limits of the views are listed below.

====================================  ==========================================================
Item                                  Limit
====================================  ==========================================================
Macros                                The kit's SRAM is a black box to DRC and LVS, which
                                      checked only its edge and its GDS against the kit's.
Density                               The kit's density rules were not run.
Parasitics                            The kit ships one RC set, so the slow and fast SPEF are
                                      alike (they differ in rounding only). Sign-off scaled wire
                                      capacitance by 1.12 at slow and 0.88 at fast itself, and
                                      the views do not. On nominal wires the flow found
                                      +0.826 ns of setup slack where sign-off found +0.780 ns
                                      (signoff-1.1).
Liberty modes                         The models hold the func mode only. scan_en and scan_mode
                                      are held at 0 and have no arcs, and the shift and capture
                                      modes are not modelled.
Liberty exceptions                    Exceptions with -through or -to are left out, so a model
                                      may be tight on a path between the clocks. rst_n and
                                      s_axi_aresetn have a setup arc only, and it is more
                                      optimistic than the bound inside the block.
Unused port bits                      s_axi_araddr[1:0], s_axi_awaddr[1:0],
                                      s_axi_wdata[31:24] and s_axi_wstrb[3] have no load, and
                                      s_axi_rdata[31:24] is driven by tie cells, so none of
                                      them has an arc.
Power                                 The models carry no power data. The workload power of
                                      section 2.1 leaves out glitches.
IR drop                               Sign-off fed the supply over every TopMetal1 strap. The
                                      chip-strap figures of section 2.2 are static estimates
                                      with the chip grid taken as ideal.
Equivalence                           The final netlist, scan held off, was proved equal to the
                                      RTL by the project's own equivalence run. Sign-off's own
                                      comparison left the partial sums of the blend multipliers
                                      to 20,000 random cycles.
====================================  ==========================================================

8 Release 1.2
=============

8.1 Register change
-------------------

Release 1.2 adds two staged registers, which software written for release
1.1 must now write before a COMMIT (specification, sections 5.1 and 6).

========  ======  ===========  ========================================  =====
Address   Name    Access       Fields                                    Reset
========  ======  ===========  ========================================  =====
0x18      FILL    RW, staged   23:16 lane 0 (red), 15:8 lane 1 (green),  none
                               7:0 lane 2 (blue)
0x1C      TEST    RW, staged   0 FILL_EN                                 none
========  ======  ===========  ========================================  =====

FILL and TEST behave like KX: a write while PENDING is set returns SLVERR and
changes nothing, byte strobes are honoured, and each counts for
STATUS.STAGED once one write strobes all of its implemented byte lanes (0
to 2 for FILL, 0 for TEST). COMMIT therefore returns SLVERR until both have
been written since the last s_axi_aresetn, where release 1.1 accepted it
after KX, KY, U0 and the coefficients. Reads of 0x18 and 0x1C return the
staged values with OKAY, where release 1.1 returned SLVERR and zero data.

The copy at a qualifying tcon_frame takes FILL and TEST with the other
settings, and the core reset clears them, so fill is off after reset.
While the copied FILL_EN is 1, every pixel of the frame with tcon_valid
high carries the lane's FILL byte. Latency, strobe rules, flags and
tcon_rgb at zero while tcon_valid is low are unchanged.

8.2 Figures that moved
----------------------

The figures of this datasheet that release 1.2 moved are given below, from
run signoff-1.1 and run signoff-1.2 (``make signoff`` from a fresh clone,
``runs/eco1.rst``). All others hold as given.

==============================================  ==================  ==================
Figure                                          Release 1.1         Release 1.2
==============================================  ==================  ==================
Power, workload, typical, fill off              31.213 mW           31.464 mW
Clock tree's share of it                        3.237 mW            3.303 mW
Registers                                       2,774               2,861
Clock gates                                     6                   12
Clock-tree cells                                555                 573
Placed cells, macros included                   33,039              33,476
Utilization                                     56.55%              56.92%
Crossings found by sign-off                     588                 615
clk mean insertion delay, slow / fast           1.746 / 0.709 ns    1.763 / 0.716 ns
s_axi_aclk mean insertion delay, slow / fast    0.571 / 0.243 ns    0.582 / 0.247 ns
clk skew, slow / fast (project's clock report)  0.153 / 0.071 ns    0.142 / 0.076 ns
SRAM clock lead at slow, mean a macro           0.728 to 0.862 ns   0.739 to 0.875 ns
Setup slack, func, slow                         +0.780 ns           +0.771 ns
Setup slack, shift (rst_n bound), slow          +1.219 ns           +1.012 ns
Hold slack, func / shift, fast                  +0.119 / +0.121 ns  +0.121 / +0.121 ns
Static IR drop, every TopMetal1 strap fed       0.653 mV            0.655 mV
Scan chains, flops (chain 0 / chains 1 to 7)    298 / 353 to 354    325 / 353 to 372
==============================================  ==================  ==================

The shift-mode bound on rst_n fell by 0.21 ns because the new flops' resets
join the core and register reset trees, which scan_mode feeds straight
from the port. The port budgets count from the registers' mean clock
arrival, which moved 17 ps later at slow, and are still met at every corner.
The hand-off views of release 1.2 are written from the ECO's layout and were
read back in run signoff-1.2 in the same way as section 7.1 describes.

9 The 135 MHz grade
===================

Release 2.1, the 135 MHz grade, is a second part of the block with release
1.2's function, pins and outline, a core clock of 7.40 ns (135.1 MHz) at the
slow corner and a register clock timed at 14.80 ns, for panels that need
more than 117.5 Mpixel/s. It is built afresh from release 1.2's RTL, from
synthesis to GDS, so the chip can take either part in the same place (the
135 MHz grade, sections 1 and 2). It supersedes release 2.0, whose register
clock was timed at 17.02 ns. The figures in this section come from run
signoff-2.1b, ``make signoff`` from a fresh clone of the release commit
with an empty build folder, which built release 1.1, ECO 1 and the grade,
signed off each in turn, the grade with ``signoff/lfva_135.toml``, and ran
the grade's own checks and ``make g135-reports`` on its final layout and
sign-off's parasitics.

9.1 What differs from the 117.5 MHz block
-----------------------------------------

The grade implements release 1.2's RTL, the patched copy that ECO 1 made,
so its function, the registers of section 8.1, the ports and the modes of
section 4.2 are those of release 1.2. All 280 signal pins have the layer,
shape and position given in section 1.2, and the outline is release 1.2's,
as sign-off's frozen check found. The grade's DEF writes the pins FIXED,
where release 1.2's has them PLACED. The macros' places and orientations
are held by the floorplan check, and the supply straps of section 1.3 and
the grid below them come from the same floorplan and grid scripts, which
the hand-off read-back compares with the abstract (section 7.1), so the
abstract and the connection to the chip grid are as sections 1 and 2.1
describe.

What differs is listed below.

==================================  ========================  ==========================================
Item                                Release 1.2               135 MHz grade
==================================  ========================  ==========================================
clk period, func, slow              8.51 ns (117.5 MHz)       7.40 ns (135.1 MHz)
Budget of the other functional      4.25 ns                   3.70 ns, half the core period
ports (scan ports)
Bound of the crossings and the      8.51 ns                   7.40 ns, one core period
asynchronous inputs
Reset nets bypassed in scan_mode    buffer chains built by    balanced buffer trees, 207 buffers in 4
                                    repair                    levels on rst_n and 20 in 3 levels on
                                                              s_axi_aresetn
Clock trunk                         default rule, CTS_NDR_0   double spacing on all 134 trunk nets
                                    on the top 7 nets         (rule clock_trunk)
Spare cells                         none                      50 groups (section 9.4)
Register clock, timed               17.02 ns (58.75 MHz)      14.80 ns (67.57 MHz), serving 58.75 to
                                                              67.57 MHz
Placed cells                        33,476                    34,705, of which 900 are spare cells and
                                                              their ties
==================================  ========================  ==========================================

The reset trees keep the shift-mode path from rst_n and s_axi_aresetn to
every reset pin within one core period, since scan_mode bypasses both
reset synchronizers (the 135 MHz grade, section 6). Their buffers are named
with the prefix ``reset_tree_``, and every spare instance and net with the
prefix ``spare_``. The trunk rule keeps the tracks beside every trunk wire
free, so that a later change in metal alone cannot lay a wire at minimum
spacing beside a net that clocks every flop below it (the 135 MHz grade,
section 4.1).

``make handoff`` writes the grade's views from its final layout into
``build/lfva135/lfva/handoff``, beside release 1.2's, with the file names of
section 7.1: ``lfva.gds``, ``lfva.lef``, ``lfva.v``, ``lfva.sdc``,
``lfva_views.sdc``, ``lfva_slow.lib``, ``lfva_fast.lib``,
``lfva_slow.spef`` and ``lfva_fast.spef``. ``make g135-handoff-readback``
reads them back against the grade's final layout by the method of section
7.1.

9.2 Clocks and timing
---------------------

The grade's clocks in each mode are given below (the grade's constraints of
the func and shift modes). Uncertainty, derates and corners are those of
section 3.1.

============  =====================  ======  ========
Clock         func                   shift   Domain
============  =====================  ======  ========
clk           7.40 ns (135.1 MHz)    40 ns   core
s_axi_aclk    14.80 ns (67.57 MHz)   40 ns   register
============  =====================  ======  ========

The register clock is timed at 14.80 ns, the rate at which the grade's
testbench runs it and at which sign-off's power item runs the workload.
The grade therefore serves any register clock from 58.75 MHz (17.02 ns, the
specification's period) up to 67.57 MHz, with the port budgets below at
that clock's edge. Release 2.0 was timed at 17.02 ns.

The mean flop arrival and the skew of each clock are given below in ns,
with the 5% late derate of the constraints (the project's clock report on
the grade's layout and sign-off's parasitics).

============  ======  ==================  ======
Clock         Corner  Mean flop arrival   Skew
============  ======  ==================  ======
clk           slow    1.761               0.172
clk           fast    0.758               0.084
s_axi_aclk    slow    0.881               0.038
s_axi_aclk    fast    0.371               0.020
============  ======  ==================  ======

Without the derate the mean clk arrival at slow is 1.677 ns. The clk skew
is within the grade's targets of 0.184 ns at slow and 0.110 ns at fast. The
macros' clock pins lead the flops by 0.811 to 0.854 ns at slow, taken as
the mean of each macro, within the range of 0.7 to 0.9 ns.

The port budgets count from the mean arrival of their clock at the
block's registers, as section 3.3 describes. The north, south and west
edges keep release 1.2's budgets, and the other functional ports take half
the core period, 3.70 ns. A tile input must therefore arrive at slow no
later than about 1.68 + 3.8 = 5.5 ns after the clk edge at the pin. What
the chip must meet at each input in the func mode is listed below, in ns
from the clock edge at the reference register.

==============================================  ===========  ======  =========  ========  =======
Inputs                                          Clock        Period  Latest     Earliest  Inside
                                                                     arrival    change    budget
==============================================  ===========  ======  =========  ========  =======
tile_data[127:0], tile_valid, tile_sof,         clk          7.40    3.8        0         3.35
tile_eol
tcon_frame, tcon_line, tcon_pixel               clk          7.40    3.4        0         3.75
s_axi_* inputs                                  s_axi_aclk   14.80   8.5        0         6.05
scan_in[7:1]                                    clk          7.40    3.70       0         3.45
scan_in[0]                                      s_axi_aclk   14.80   3.70       0         10.85
scan_en                                         clk,         7.40,   3.70       0         3.45,
                                                s_axi_aclk   14.80                        10.85
==============================================  ===========  ======  =========  ========  =======

What the block delivers at each output in the func mode is listed below.

==============================================  ===========  ======  =========  ========  =======
Outputs                                         Clock        Period  Valid by   Held to   Left to
                                                                                          the chip
==============================================  ===========  ======  =========  ========  =======
tile_ready                                      clk          7.40    3.35       0         3.8
tcon_rgb[23:0], tcon_valid                      clk          7.40    3.75       0         3.4
s_axi_* outputs                                 s_axi_aclk   14.80   6.05       0         8.5
scan_out[7:1]                                   clk          7.40    3.45       0         3.70
scan_out[0]                                     s_axi_aclk   14.80   10.85      0         3.70
==============================================  ===========  ======  =========  ========  =======

The shift mode keeps 20 ns outside on 40 ns clocks at every port. rst_n,
s_axi_aresetn and scan_mode have no budget, and their paths from the pin
to the first register are bounded to 7.40 ns, one core period, in every
mode. Every path from one clock to the other has the same bound in the
func mode. Both bounds ignore the clock latency and have no hold check, and
the shift mode times the paths between the clocks, as section 3.4
describes.

Sign-off's slack on the grade is given below.

=============================================  ======  ======  =========
Path                                           Mode    Corner  Slack
=============================================  ======  ======  =========
Setup, worst path                              func    slow    +0.536 ns
Setup, worst path (rst_n bound)                shift   slow    +1.027 ns
Hold, worst path                               func    fast    +0.129 ns
Hold, worst path                               shift   fast    +0.129 ns
Register domain, AXI inputs to registers       func    slow    +1.604 ns
Register domain, registers to outputs          func    slow    +3.855 ns
=============================================  ======  ======  =========

The worst path of the shift mode runs from rst_n through its reset tree to
lane 0's settings clock gate. With s_axi_aclk at the specification's 17.02
ns the register domain's paths gain 2.22 ns, the crossings none (the run
record of release 2.1, section 2).

9.3 Power
---------

The power below is sign-off's, on the final netlist with the activity of
the workload run at the typical corner, with the register domain at the
testbench's 67.5 MHz. The project's own estimate (``make
g135-check-power``) reads 36.31 mW, 3.84 mW in the clock network.

==========================  ======================  ======================
Figure                      Release 1.2             135 MHz grade
==========================  ======================  ======================
Core clock                  117.5 MHz               135.1 MHz
Register clock, workload    58.75 MHz               67.5 MHz
Power, workload, typical    31.46 mW                36.64 mW
Clock network               3.30 mW                 3.84 mW
==========================  ======================  ======================

The grade draws about 31 mA from the 1.2 V supply. Counting the register
domain at 67.5 MHz overstates the power at 58.75 MHz slightly. For scale,
release 1.2's 31.46 mW at 117.5 MHz becomes 36.2 mW at 135.1 MHz with the
same energy a cycle.

Sign-off's ir item, fed over every TopMetal1 strap, gives a static drop of
0.72 mV (0.06%). The project's static estimate on the grade's layout
(``make g135-reports``, with the power of its own estimate) gives at most
1.54 mV with chip straps at both ends of the block and 3.64 mV with a
single chip strap at the worst height, within the block's 12 mV share.

9.4 Spare cells
---------------

The grade carries 50 groups of spare cells for later changes in metal
alone. Each group holds the cells below.

=================  =====  ============================================
Cell               Count  Kind
=================  =====  ============================================
sg13g2_inv_1       2      inverter
sg13g2_nand2_1     2      two-input NAND
sg13g2_nor2_1      2      two-input NOR
sg13g2_xor2_1      1      two-input XOR
sg13g2_mux2_1      1      two-input multiplexer
sg13g2_a21oi_1     1      AND-OR-invert
sg13g2_buf_2       1      buffer, for the long leg of a change
sg13g2_sdfrbp_1    2      scan flop with reset
sg13g2_slgcp_1     1      clock gate
sg13g2_tielo       4      tie low
sg13g2_tiehi       1      tie high, for the two RESET_B inputs
=================  =====  ============================================

Every input is tied, RESET_B high and every other input low, the clock
pins of the flops and the clock gate included, and every output is left
open. No spare cell is therefore a sink of the clock tree, and the 100
spare flops are on no scan chain. The control strip holds 8 groups, and
each lane column 14, of which 10 lie in the band between its macros and 4
beside them. The 50 groups contain 650 spare cells and 250 ties with
14,787 um2 in all, and the spare cells are 2.0% of the logic cells.

The groups are named ``spare_<region>_gNN`` (region ctl, lane0, lane1 or
lane2), numbered from south to north and from west to east within a row.
The centres at which they are placed are listed below, before the detailed
placer legalizes their cells.

=============  ==================  ==========  ========  ====================================================
Region         Row                 Groups      y (um)    x (um)
=============  ==================  ==========  ========  ====================================================
Control strip  1                   g00, g01    108.20    110.08, 310.08
Control strip  2                   g02, g03    301.93    110.08, 310.08
Control strip  3                   g04, g05    495.65    110.08, 310.08
Control strip  4                   g06, g07    689.38    110.08, 310.08
Lane 0         beside u_sram_hi    g00, g01    112.01    433.43, 1,284.60
Lane 0         band, south         g02 to g06  305.74    499.87, 679.44, 859.01, 1,038.59, 1,218.16
Lane 0         band, north         g07 to g11  491.84    499.87, 679.44, 859.01, 1,038.59, 1,218.16
Lane 0         beside u_sram_lo    g12, g13    685.57    433.43, 1,284.60
Lane 1         beside u_sram_hi    g00, g01    112.01    1,331.29, 2,182.47
Lane 1         band, south         g02 to g06  305.74    1,397.73, 1,577.31, 1,756.88, 1,936.45, 2,116.03
Lane 1         band, north         g07 to g11  491.84    1,397.73, 1,577.31, 1,756.88, 1,936.45, 2,116.03
Lane 1         beside u_sram_lo    g12, g13    685.57    1,331.29, 2,182.47
Lane 2         beside u_sram_hi    g00, g01    112.01    2,229.16, 3,080.33
Lane 2         band, south         g02 to g06  305.74    2,295.60, 2,475.17, 2,654.75, 2,834.32, 3,013.89
Lane 2         band, north         g07 to g11  491.84    2,295.60, 2,475.17, 2,654.75, 2,834.32, 3,013.89
Lane 2         beside u_sram_lo    g12, g13    685.57    2,229.16, 3,080.33
=============  ==================  ==========  ========  ====================================================

No standard-cell site lies farther than 220 um from the centre of a group,
measured along the routing grid. In the final layout the largest distance
is 196.5 um.

A change in metal alone taps the net near the logic that it changes,
routes to the nearest group and back, and drives the long leg with the
group's buffer. Up to 440 um of added route costs an x1 output about
0.35 ns at slow, nearly as much as the worst slack of the lanes' weight
stages (+0.536 ns), so such a change is timed before routing (the 135 MHz grade,
section 7.2). A spare flop or clock gate taken into use is clocked from a
nearby leaf net of its clock with fewer than 8 sinks. Some groups lie about
150 um from such a leaf, and the added wire moves the leaf's other sinks,
so that leaf is balanced in the same change. The change is routed with
blockages on the layers directly above and below the clock trunk's wires,
and it is judged by the project's arrival check against the grade's clock
report.

9.5 Figures against release 1.2
-------------------------------

The grade's figures are compared below with those of release 1.2, from run
signoff-1.2 and from run signoff-2.1b with the project's checks on its
final layout.

==============================================  ==========================  ============================
Figure                                          Release 1.2 (signoff-1.2)   135 MHz grade (signoff-2.1b)
==============================================  ==========================  ============================
Clock period, func, slow                        8.51 ns                     7.40 ns
Register clock, timed                           17.02 ns                    14.80 ns
Setup slack, func, slow                         +0.771 ns                   +0.536 ns
Setup slack, shift (rst_n bound), slow          +1.012 ns                   +1.027 ns
Hold slack, func / shift, fast                  +0.121 / +0.121 ns          +0.129 / +0.129 ns
Power, workload, typical (sign-off)             31.464 mW                   36.644 mW
Clock tree's share of it                        3.303 mW                    3.837 mW
Clock-tree cells                                573                         585
clk mean insertion delay, slow, derated         1.852 ns                    1.761 ns
clk skew, slow / fast                           0.142 / 0.076 ns            0.172 / 0.084 ns
Placed cells                                    33,476                      34,705, and 33,805 without
                                                                            the 900 spare cells and ties
Synthesized cells                               27,581 (release 1.1's       27,542
                                                synthesis with the patch
                                                logic)
Registers                                       2,861                       2,861, and 100 spare flops
Utilization                                     56.92%                      57.8% with spare cells,
                                                                            57.2% without
Wire                                            2,283,665 um                2,277,987 um
Crossings found by sign-off                     615                         615
==============================================  ==========================  ============================

The shift-mode slack holds although the bound fell by 1.11 ns, because the
reset trees replace the chains of buffers that repair had built. The trunk
coupling to signal nets at slow (``make trunk-coupling`` on sign-off's
parasitics) is 2.28 fF on the grade's 134 trunk nets, against 60.65 fF on
release 1.2's 103. It counts only the coupling capacitors that sign-off's
extraction keeps, since it grounds every one under 0.1 fF (the 135 MHz
grade, section 4.1).

10 Release 2.2 (ECO 2)
======================

Release 2.2 is release 2.1, the 135 MHz grade, with ECO 2, a metal-only
change made by connecting spare cells of release 2.1's layout (section 9.4).
It adds a write lock on the staged settings, so that software on a display
can protect its configuration from stray writes, and a revision field that
tells the parts apart. The function is otherwise that of release 2.1. The
rules are given in full in the specification, sections 5.4, 6 and 8.3, and
in the interface description, sections 2.2, 5.3 and 5.6. The change and its
plan are given in "Adze-LFVA ECO 2: settings write lock and revision field".

10.1 Register change
--------------------

Release 2.2 adds the three fields below to the register map of release 2.1
(specification, section 6). Every other field keeps its address, bits and
behaviour.

===========  =====  ======  ======  =======  ================================================
Register     Bits   Field   Access  Reset    Function
===========  =====  ======  ======  =======  ================================================
CTRL 0x00    1      LOCK    W1S     reads 0  a write of 1 locks the staged registers until
                                             s_axi_aresetn
STATUS 0x04  10     LOCKED  R       0        reads LOCK
INFO 0x14    19:16  REV     R       1        revision of the part, 0 on releases 1.2 and 2.1
===========  =====  ======  ======  =======  ================================================

LOCK is set by a write to CTRL that returns OKAY with bit 1 set and byte
lane 0 strobed. A write to CTRL that returns SLVERR, while PENDING is set or
with COMMIT while STAGED is clear, changes nothing and leaves LOCK as it
was. While LOCK is set, a write to KX, KY, U0, FILL, TEST or any COEF returns
SLVERR, changes nothing and does not count for STAGED. Reads, COMMIT and
STATUS clears act as in release 2.1. INFO reads 0x00010F04 at TAPS = 4,
where releases 1.2 and 2.1 read 0x00000F04.

Software written for release 2.1 sees one change in its writes. Bit 1 of
CTRL, which release 2.1 ignored, must be written with 0 unless a lock is
meant, because a write of 0x3 or 0xFFFFFFFF to CTRL now locks the staged
registers along with the COMMIT.

10.2 Configure, lock and commit
-------------------------------

Software configures the block, locks it and commits the locked settings in
the order below (specification, sections 5.1 and 5.4).

1. After s_axi_aresetn, write KX, KY, U0, FILL, TEST and every COEF (0x40 to
   0x6C at TAPS = 4), each with all of its implemented byte lanes strobed.
   Every write returns OKAY, and STATUS.STAGED then reads 1.
2. Write 0x00000002 to CTRL with byte lane 0 strobed. The write returns OKAY
   and STATUS.LOCKED reads 1. A SLVERR means that PENDING was set and that
   LOCK was not set, and the write is repeated once PENDING has fallen.
3. Write 0x00000001 to CTRL (COMMIT). The write returns OKAY and raises the
   request, the core copies the locked values at the next qualifying
   tcon_frame, and PENDING falls after the copy.

Steps 2 and 3 can be one write of 0x00000003. It returns OKAY only while
PENDING is clear and STAGED is set, and then sets LOCK and raises the request
at the same edge. A write that returns SLVERR sets neither, so software
checks the response of the lock write or reads LOCKED back before it relies
on the lock.

Once LOCK is set, a write to a staged register returns SLVERR whatever its
byte strobes, keeps the register's value and does not count for STAGED.
Reads of the staged registers return the locked values. A SLVERR on a staged
write with PENDING clear and LOCKED set therefore marks a write that the lock
refused. COMMIT stays available. A core reset (rst_n alone) returns the
active settings to their defaults and sets STATUS.CORE_RESET, while LOCK,
STAGED and the staged values stay, so software restores the picture with a
single COMMIT of the locked values.

No write clears LOCK, and a write of 0 to CTRL bit 1 leaves it set. Only
s_axi_aresetn unlocks the block. The effect of each reset on the lock is
given below (specification, section 8.3).

======================  ==========  ==========  ====================================
Reset                   LOCK        STAGED      Staged values
======================  ==========  ==========  ====================================
rst_n alone             stays       stays       stay
s_axi_aresetn alone     cleared     cleared     stay
Power-up, both resets   clear       clear       undefined until written
======================  ==========  ==========  ====================================

To change a setting after the lock, software asserts s_axi_aresetn for its
minimum length (section 4.1) and runs the sequence again from step 1. Every
staged register must be written again, because the reset clears STAGED,
although the staged values themselves survive it.

10.3 Reading REV
----------------

Software tells which part it runs on from INFO.REV, bits 19:16 of INFO at
0x14, which every release reads with OKAY. REV is (INFO >> 16) & 0xF, and
the values at TAPS = 4 are listed below.

=========  ==============================  ==========  ===  =========================
Release    Part                            INFO        REV  Write lock
=========  ==============================  ==========  ===  =========================
1.2        117.5 MHz block                 0x00000F04  0    none
2.1        135 MHz grade                   0x00000F04  0    none
2.2        135 MHz grade with ECO 2        0x00010F04  1    CTRL.LOCK, STATUS.LOCKED
=========  ==============================  ==========  ===  =========================

On a part that reads REV as 0, CTRL bit 1 is ignored and STATUS bit 10 reads
0, so software that needs the lock reads REV before it locks and reads
LOCKED back after the lock write. REV does not tell release 1.2 from release
2.1, which have the same registers and differ to software only in their clock
rates (section 9).

10.4 Masks and layout
---------------------

Release 2.2 keeps release 2.1's base layers: every cell, fill and tie
stays in its place with its master, and the pins, pin order and outline
are unchanged. The change is in metal and via masks alone. A layer-by-layer
comparison of the final GDS files of releases 2.1 and 2.2
(``make eco2-masks``, flattened shapes, runs record-eco2b and
signoff-2.2) is given below.
Every layer that is not listed is identical, Activ, GatPoly, Cont,
TopVia1 and TopMetal1 among them.

=========  ===================  ============  ==============
Layer      GDS layer/datatype   Shapes added  Shapes removed
=========  ===================  ============  ==============
Metal1     8/0                  36            24
Via1       19/0                 36            24
Metal2     10/0                 536           205
Via2       29/0                 195           65
Metal3     30/0                 390           152
Via3       49/0                 44            19
Metal4     50/0                 140           32
Via4       66/0                 47            2
Metal5     67/0                 73            3
=========  ===================  ============  ==============

A chip that takes release 2.2 in place of release 2.1 therefore needs new
masks for Metal1 to Metal5 and Via1 to Via4 only. The hand-off views of
release 2.2 (GDS, LEF, netlist, Liberty at slow and fast, SPEF and SDC)
are written by ``make handoff`` beside those of releases 1.2 and 2.1, in
``build/eco2/lfva/handoff``. The LEF's pins and outline are release 2.1's,
which sign-off's frozen check holds.

10.5 Spare cells that remain
----------------------------

ECO 2 uses twelve spare cells of groups lane0_g07, lane0_g09 and lane0_g10,
one of them a spare flop, which joins the s_axi_aclk scan chain (326 flops,
scan_in[0] to scan_out[0]). The spares that remain for later changes are
listed below by region.

================  ====  =====  =====  =====  ====
Cell              ctl   lane0  lane1  lane2  All
================  ====  =====  =====  =====  ====
sg13g2_inv_1      16    26     28     28     98
sg13g2_nand2_1    16    24     28     28     96
sg13g2_nor2_1     16    26     28     28     98
sg13g2_xor2_1     8     14     14     14     50
sg13g2_mux2_1     8     11     14     14     47
sg13g2_a21oi_1    8     14     14     14     50
sg13g2_buf_2      8     14     14     14     50
sg13g2_sdfrbp_1   16    27     28     28     99
sg13g2_slgcp_1    8     14     14     14     50
All               104   170    182    182    638
================  ====  =====  =====  =====  ====

A later change near the register block finds lane0_g10 nearly used (5
free cells, no NAND or inverter left). Its nets are routed with blockages
beside the trunk and every clock leaf but the one that a new flop joins,
and judged by the arrival check against release 2.2's clock report.

10.6 Figures against release 2.1
--------------------------------

The figures of release 2.2 (runs record-eco2b and signoff-2.2) are those of release 2.1
(section 9.5) but for the ones below.

============================================  ================  ================
Figure                                        Release 2.1       Release 2.2
============================================  ================  ================
Setup, shift mode at slow                     +1.027 ns         +1.005 ns
Register inputs to registers at slow,         +1.604 ns         +1.195 ns
s_axi_aclk at 14.80 ns
Same at 17.02 ns                              +3.824 ns         +3.415 ns
Power, all and clock network (sign-off)       36.644, 3.837 mW  36.648, 3.838 mW
Clock arrival of the six sinks of             0.874 ns          0.892 to
clknet_leaf_32_s_axi_aclk at slow                               0.893 ns
Largest arrival change of any other start     -                 0.4 ps
flop at slow
Scan chain of s_axi_aclk                      325 flops         326 flops
Free spare cells                              650               638
============================================  ================  ================

11 The compact derivative (release 3.1)
=======================================

The compact derivative is release 2.2's function at the specification's
clocks (clk 8.51 ns, s_axi_aclk 17.02 ns, 40 ns in shift) in a smaller
outline, for a chip that has no room for the frozen one. Its registers are
release 2.2's exactly, the settings write lock and REV = 1 included
(section 10.1), and it is built afresh from synthesis to GDS (Adze-LFVA
compact derivative), with ECO 3's mend of the write-behind-read ready.
The figures in this section come from
run signoff-3.1b, ``signoff run signoff/lfva_compact.toml`` on the layout
that ``make compact-final`` builds in a fresh clone of the release commit
(final DEF md5 bef2ebd3...), with the project's own checks and reports on
that layout and sign-off's parasitics.

11.1 What differs from release 2.2
----------------------------------

==================================  ========================  ==========================================
Item                                Release 2.2               Compact derivative
==================================  ========================  ==========================================
Die                                 3,113.76 x 797.58 um,     2,756.16 x 687.96 um, 1,896,128 um2
                                    2,483,473 um2
Core                                10.08 11.34 3,103.68      3.84 3.78 2,746.08 684.18
                                    786.24
Control strip, lane columns         400 um, 897.87 um         268.80 um, 824.48 um
Macros, lower left (x, y),          lane 0 466.77, lane 1     lane 0 292.64, lane 1 1,117.12, lane 2
u_sram_hi MX at the south edge,     1,364.64, lane 2          1,941.60; u_sram_hi at y 3.78,
u_sram_lo R0 at the north edge      2,262.51                  u_sram_lo at y 492.84
clk period, func, slow              7.40 ns                   8.51 ns (117.5 MHz)
Register clock, timed               14.80 ns                  17.02 ns
Budget of the other functional      3.70 ns                   4.25 ns
ports (scan ports)
Supply straps                       86 on TopMetal1           82 on TopMetal1, 3 um wide, 5 um apart,
                                                              75.6 um pitch
Pins                                release 1.2's places      release 1.2's edges; positions new, and
                                                              the order along each edge the pin
                                                              placer's (open, README)
Clock tree                          the grade's               release 1.1's with the grade's late
                                                              gates, lead placement and trunk rule,
                                                              and the early leaves delayed
Spare cells                         638 free in 50 groups     572 in 44 groups (1.80% of the logic
                                                              cells), none used
==================================  ========================  ==========================================

The pins of each edge carry the same ports as release 1.2 (north: the tile
stream; south: the timing controller's strobes over the strip and each
lane's pixel component in the channel east of its macros; west: AXI,
clocks, resets and scan; east: none). Every pin's position is given in
the list Adze-LFVA compact derivative pin positions, which
``make compact-pin-table`` writes from the hand-off abstract.

11.2 Clocks, timing and latency
-------------------------------

=========================================  =====================================
Figure (run signoff-3.1b)                  Compact derivative
=========================================  =====================================
clk insertion delay, slow / fast           1.585 / 0.664 ns (mean, registers)
s_axi_aclk insertion delay, slow / fast    0.460 / 0.187 ns
clk skew, slow / fast                      0.157 / 0.080 ns
SRAM clock lead at slow, mean a macro      0.789 to 0.826 ns
Hold into the macros, slow / fast          +0.444 / +0.136 ns
Setup, func / shift at slow                +0.247 / +0.954 ns
Hold, fast                                 +0.136 ns
Latency, tcon_pixel to tcon_valid          9 cycles, RTL and routed netlist, fill
                                           on and off
Pixel rate, workload                       117.51 Mpixel/s
=========================================  =====================================

The port budgets and the crossing bounds are release 1.2's (section 3), and
sign-off's slack, clocks and crossings items pass on them.

11.3 Power and IR
-----------------

=========================================  =====================================
Figure (run signoff-3.1b)                  Compact derivative
=========================================  =====================================
Workload power at typical (sign-off)       31.518 mW, 3.280 mW in the clock
                                           network (goals 31.6 and 3.4 mW)
Project's estimate                         31.233 mW, 3.280 mW in the clock
                                           network
Static IR drop (sign-off)                  1.96 mV (0.16%), every strap fed;
                                           0.655 mV in release 1.2, since the
                                           via stacks are two columns wide
Chip straps every 200 um (estimate)        2.30 mV at worst
=========================================  =====================================

11.4 Clone record
-----------------

The registers of ``rtl/clones.txt`` are copied per lane as in release 1.2
(``make compact-check-clones``). The read strobe of the macros, for
example, drove 72 loads as one register and drives 24 loads in each of its
three copies; the line start 84 loads and 28 a copy.

.. ======================================================================
.. lfva135.rst  The 135 MHz speed grade of release 1.2
.. ======================================================================

==========================================
Adze-LFVA 135 MHz grade
==========================================

The 135 MHz grade is a second part of Adze-LFVA with the function and the
pins of release 1.2 (release 1.1 with ECO 1, the solid fill mode) and a core
clock of 7.40 ns (135.1 MHz) at the slow corner, where release 1.2 runs at
8.51 ns (117.5 MHz). It takes one pixel per cycle with a fixed latency of 9
cycles, in release 1.2's outline of 3,113.76 x 797.58 um and at its pins, so
that the chip can take either part in the same place.

The grade is a new implementation of release 1.2's RTL (the patched copy
that ECO 1 made) from synthesis to GDS. The register map, the ports, the
modes, the floorplan and macro places and the SRAM clock lead stay as they
are. What differs is the core period and every bound tied to it, the
register clock's timed period, a clock tree built for power, a balanced
buffer tree on the resets that scan_mode bypasses, a rule on the clock
trunk, pins placed from a table, and groups of spare cells, since the grade
is the base for later changes in metal alone.
``make signoff`` builds and signs off release 1.2 and the grade. The
specification applies to the grade unchanged, and where one of its figures
depends on the core period, the grade's figure is derived here.

1 The grade
===========

1.1 Clocks
----------

The clocks of each mode are given below.

============  ====================  =======  ========  ====================
Clock         func                  shift    Domain    Release 1.2, func
============  ====================  =======  ========  ====================
clk           7.40 ns, 135.1 MHz    40 ns    core      8.51 ns, 117.5 MHz
s_axi_aclk    14.80 ns, 67.57 MHz   40 ns    register  17.02 ns, 58.75 MHz
============  ====================  =======  ========  ====================

The register clock is timed at 14.80 ns, the rate at which the grade's
testbench runs it (twice the core period plus 7 ps, 14.807 ns) and at which
sign-off's power item runs the workload, since that item takes no clock
faster than the SDC's. The specification's 17.02 ns is the longest period
that the grade's limits allow, so the grade is timed for any register clock
from 58.75 MHz up to 67.57 MHz. Uncertainty, on-chip variation and corners
are those of the specification, section 11.1.

1.2 Budgets
-----------

The external delays of the ports and the bounds that stand in for them are
given below, each counted from the mean clock arrival of its domain.

=====================================  ==========  ===========  ===========
Ports and paths                        Domain      Grade        Release 1.2
=====================================  ==========  ===========  ===========
tile_* (north)                         clk         3.8 ns       3.8 ns
tcon_* (south)                         clk         3.4 ns       3.4 ns
s_axi_* (west)                         s_axi_aclk  8.5 ns       8.5 ns
Other ports in func (scan ports)       own chain   3.70 ns      4.25 ns
rst_n, s_axi_aresetn, scan_mode        own reset   bound 7.40   bound 8.51
Crossings between clk and s_axi_aclk   both        bound 7.40   bound 8.51
Every port in shift                    both        20 ns        20 ns
=====================================  ==========  ===========  ===========

The other functional ports keep the rule of half the core period. The
asynchronous inputs and the crossings are bounded by one functional core
period in every mode, shift and capture included. The grade must carry at
least 135.0 Mpixel/s on the sustained workload with a latency of 9 cycles on
every pixel. The die area is 2,483,473 um2, and the pins and the outline are
frozen to release 1.2's final layout (run signoff-1.2).

1.3 Constraints
---------------

The grade's mode files constraints/lfva_135_func.sdc, lfva_135_shift.sdc and
lfva_135_capture.sdc set its periods and budgets and source the shared clock
and port files, lfva_clocks.sdc and lfva_ports.sdc. The shared files take
the bound of the crossings and the asynchronous inputs from core_bound, one
functional core period, which is 8.51 ns in release 1.1's mode files and
7.40 ns in the grade's. Every constraint of release 1.2 applies at the
grade's period, and no target of the specification is relaxed.

2 Settings by stage
===================

The grade is built by the flow's own stages (``make g135-final``) in a build
folder of its own, with the settings of flow/config_135.mk, which includes
release 1.1's flow/config.mk and changes the settings below.

============  ==========================  ================================  ====================================
Stage         Release 1.1                 Grade                             Reason
============  ==========================  ================================  ====================================
Design        rtl/, lfva_func.sdc         the patched copy under            release 1.2's function at the
                                          build/eco1/src, LFVA_SDC_NAME =   grade's periods
                                          lfva_135
Synthesis     synthesis script and        unchanged, with the grade's SDC   synthesis builds to the SDC's clock,
              options                                                       and the default effort leaves the
                                                                            most margin (below)
Floorplan     outline, macro places       unchanged                         outline and macros of release 1.2
Placement     pins placed by regions      LFVA_PIN_TABLE =                  pins frozen to release 1.2's layout
                                          flow/lfva135_pins.tsv             (section 8)
Placement     no POST_GLOBAL_PLACE_TCL    POST_GLOBAL_PLACE_TCL =           reset trees (section 6) and spare
                                          flow/global_place_post.tcl,       cells (section 7) ahead of repair
                                          LFVA_RESET_TREE = 1,
                                          LFVA_SPARE_PREFIX = ``spare_``,
                                          LFVA_SPARE_PITCH = 220,
                                          LFVA_SPARE_CELLS
Clock tree    leaves of up to 8 sinks,    LFVA_CTS_SLEW = 0.19,             the tree's cells and power
              clusters up to 120 um,      LFVA_CTS_TIMING = 0, the rest     (section 4)
              slew aim 0.18 ns, skew      unchanged
              bound 0.08 ns, buffers
              only, data paths in view
Clock tree    tree from the clock         LFVA_TREE_ROOT_DELAY =            lane 2's macro leads (section 4)
              port's net                  sg13g2_buf_4
Clock tree    SRAM lead 0.8 ns, range     LFVA_SRAM_LEAD = 0.80,            the lead range at 7.40 ns
              0.1 ns                      LFVA_SRAM_LEAD_RANGE = 0.03       after routing (section 5)
Clock tree    gates as the tree builder   LFVA_LATE_GATES = 1, margin       lane gates' late registers
              leaves them                 0.05 ns                           (section 4)
Clock tree    no trunk rule               LFVA_TRUNK_SPACING = \*2          double spacing on the trunk
                                                                            (section 4)
Clock tree    port buffers free for       LFVA_KEEP_PORT_BUFFERS = 1        a buffer between every port
              repair                                                        and the logic (below)
Repair        func at placement, both     unchanged                         the reset trees come before
              modes from the clock tree                                     placement's repair (below)
Routing       ECO setup margin 0.8 ns     LFVA_ECO_SETUP_MARGIN = 0.2       target 0 ns, 0.2 ns for sign-off's
                                                                            parasitics
============  ==========================  ================================  ====================================

Synthesis builds to the clock of the SDC it reads, so the grade keeps the
synthesis script and its options. Each interval of a lane then holds
(7.40 - 0.25 - 0.835 - 0.10) / 1.05 = 5.92 ns of logic after the data derate,
against 6.98 ns at 8.51 ns (the specification, section 12.1). Synthesis at
three efforts on the grade's SDC gave the figures below, by its own layout
estimate.

=========  ==================  ======
Effort     Setup to spare      Cells
=========  ==================  ======
default    0.17 ns             27,532
high       0.02 ns             27,248
max        0.04 ns             26,956
=========  ==================  ======

The higher efforts give fewer cells but less margin, so the default stays.

Placement's repair reads the func mode only, with scan_en and scan_mode
held low, so it does not see the resets that bypass their synchronizers,
which is why the reset trees are built before it. From the clock tree on,
the flow frees the case analysis of both inputs, so the repair at the clock
tree, at global routing and in the ECO stage reads the functional and the
shift paths together. The SDC files of the clock tree stage carry no
set_case_analysis.

Release 1.1's ECO setup margin of 0.8 ns was its target of +0.75 ns plus
0.05 ns for sign-off's parasitics. The grade's target is 0 ns, and the
margin of 0.2 ns is kept for sign-off's parasitics.

Sign-off's electrical check wants a buffer or an inverter between every
signal port and the logic. Setup repair at global routing may take out the
input cell of a tight port and hang its logic on the port, as it did on
tile_sof and tile_eol in a trial of the grade. The grade therefore makes
that cell of every signal port dont_touch from the clock tree on
(flow/port_buffers.tcl).

3 Port paths at 7.40 ns
=======================

What each budget leaves inside the block is the period less the external
delay and the 0.25 ns setup uncertainty. The input and output delays count
from the mean clock arrival at the registers, so the insertion delay does
not enter. The inside budget covers the wire to the pin and the port
register's setup or clock to output, and is given below.

=====================================  =========  ========  ===========  =========  ===========
Ports                                  Period     External  Uncertainty  Inside     Release 1.2
=====================================  =========  ========  ===========  =========  ===========
tile_* (north)                         7.40 ns    3.8 ns    0.25 ns      3.35 ns    4.46 ns
tcon_* (south)                         7.40 ns    3.4 ns    0.25 ns      3.75 ns    4.86 ns
s_axi_* (west)                         14.80 ns   8.5 ns    0.25 ns      6.05 ns    8.27 ns
scan_en, scan_in, scan_out in func,    7.40 ns    3.70 ns   0.25 ns      3.45 ns    4.01 ns
core chains
scan_en, scan_in[0], scan_out[0] in    14.80 ns   3.70 ns   0.25 ns      10.85 ns   12.52 ns
func, register domain
Every port in shift                    40 ns      20 ns     0.25 ns      19.75 ns   19.75 ns
=====================================  =========  ========  ===========  =========  ===========

The north and south ports lose the whole change of period, 1.11 ns. Their
registers are placed near the pins (the specification, section 12.3), the
tile registers over the control strip below the north pins and each lane's
output registers near its tcon_rgb pins, so these paths are short. The west
ports lose 2.22 ns at the register clock's 14.80 ns, and the register file
sits beside them in the strip's west end.

4 Clock tree
============

The grade's tree is built with release 1.1's settings (the specification,
sections 11.2 and 11.5), with three changes. The slew aim is 0.19 ns at slow
in place of 0.18 ns, about 0.13 ns at typical against sign-off's limit of
0.15 ns. The tree builder builds the tree without looking at the data
paths, on whose timing it otherwise spends drive: at 0.18 ns it built far
more and larger buffers than release 1.1's derivation gives (the grade's
trial record, section 5), and with the register clock at 14.80 ns and the
data paths in view it built 22 sg13g2_buf_16 and 120 sg13g2_buf_8, over the
power below (the rebuild's record). And one sg13g2_buf_4 stands between the
clock port's net and the tree's first buffer. Built for skew and slew
alone, the tree brings the registers in at about 1.55 ns at slow, and no
chain from the macros' own branch, which starts at the port's net next to
the root, then reaches lane 2's macros 2,000 um away with their lead of
section 5 and an input slew within 0.25 ns. The buffer moves every register
about 0.16 ns later and the macros' branch not at all.

After the leads are placed, a clock gate whose registers arrive more than
0.05 ns after the clock's mean register arrival, on the tree's estimates,
leaves its net and is fed from a tap of the ungated tree that is earlier by
the difference, through one or two buffers of its own placed from the tap
towards the gate (flow/late_gates.tcl). The tree builder balances a gate's
clock pin like a register's, so the registers behind the gate come in late
by the gate's delay and its subtree, and it fills its nets to the fanout
limit, so no tap as it is has a free slot at the arrival needed. On the
grade's tree the step moves lane 2's low fill gate (4 registers, 0.056 ns
late); the routed skew also moves with the loads that it shifts on the
tree (the rebuild's record, section 5).

Every net of the tree, like every other net, drives at most 8 loads, the
Liberty's fanout limit, and the tree holds at most 600 cells. The tree's power limit is 3.4 mW at 117.5 MHz. With the same energy a
cycle it becomes 3.4 x 8.51 / 7.40 = 3.91 mW at 7.40 ns, and the grade takes
3.9 mW. The skew limits stay at 0.184 ns at slow and 0.110 ns at fast, as
the project's clock report measures them.

The mean clk arrival at the flops at slow, by the project's clock report
with the 5% late derate, must be no later than release 1.2's 1.852 ns (ECO
1's run record, section 3). The port budgets (section 3) and the shift-mode
reset bound (section 6) count from it.

``make g135-check-tree-cells`` (signoff/scripts/tree_cell_check.py) follows
clk and s_axi_aclk in the final DEF from their ports through buffers,
inverters and clock gates down to the register and SRAM clock pins. It fails
when these buffers, inverters and clock gates together number more than 600,
on a cell that the Liberty files do not hold, and on a load of a clock net
that is neither a tree cell, a register, an SRAM nor an antenna diode.

4.1 Trunk rule
--------------

The trunk is every clock-tree net that drives only tree cells (buffers,
inverters and clock gates), from the clock port down to the leaf nets. Every
trunk net gets double spacing on every layer (flow/clock_trunk.tcl, at the
end of the clock tree stage), and the leaf nets keep the default rule.

ECO 1 moved every start flop's clock 3.6 to 42.0 ps later at slow, because
the new wires of the patch were laid beside trunk wires that did not change
and added capacitance to them (ECO 1's run record, section 3). The project's
trunk coupling report (``make trunk-coupling``) gives the figures below on
the final layouts of releases 1.1 and 1.2 and sign-off's slow parasitics.

====================================  ============  ============
Figure                                Release 1.1   Release 1.2
====================================  ============  ============
Trunk nets                            103           103
Trunk wire                            47,368 um     47,435 um
Trunk ground capacitance              6,093 fF      6,216 fF
Trunk coupling to signal nets         36.72 fF      60.65 fF
====================================  ============  ============

Sign-off's extraction grounds every coupling capacitor under 0.1 fF, so most
of what a new neighbour adds shows as ground capacitance, and the coupling
figure alone understates it. On the 85 trunk nets whose wires ECO 1 left in
place, ground capacitance rose by 83.87 fF and coupling by 18.29 fF. Double
spacing keeps the tracks next to every trunk wire free, so that a later
change in metal alone cannot lay a wire at minimum spacing beside a net that
clocks every flop below it. The trunk holds a few percent of the block's
wire, and each trunk wire takes the tracks on both its sides.

The rule reduces the coupling that a change can add; it does not bound it.
Most of what ECO 1 added to unchanged trunk wires came from new wires
crossing them on the layers above and below (about 0.03 fF a crossing), not
from wires beside them. A later change in metal alone therefore routes with
blockages on the layers directly above and below the trunk wires, drawn
from the trunk's own wires, and is judged before detailed routing by its
crossings of the trunk and after it by the arrival check against the
grade's clock report. The leaf nets keep the default rule. A wire beside a
leaf moves only that leaf's sinks, most on leaves driven by sg13g2_buf_1.

The tree builder puts a rule of its own, CTS_NDR_0, on a few nets near the
roots (the top 7 nets in release 1.2). In the grade the trunk rule replaces
it on every trunk net, and no net keeps CTS_NDR_0 (the grade's run record,
section 4).

5 SRAM clock lead at 7.40 ns
============================

The macros are clocked ahead of the flops so that the read path (the SRAM
clock to A_DOUT and on to the capture registers u_select.word) gains time.
The paths into the macros (address, data and enables) lose that time and
gain hold. By the Liberty's worst clock to A_DOUT with the derate (the
specification, section 12.2) the read path would keep 7.40 - 0.25 - 0.34 -
7.07 = -0.26 ns without a lead, so at 7.40 ns the lead is needed for setup
as well as for hold.

At placement with ideal clocks (lead 0), the grade's read paths had -0.10 ns
of slack in every lane and the paths into the macros at least 2.63 ns. So a
lead between about 0.15 ns and about 2.5 ns meets setup. The limits that
these paths and the hold times set on the lead are given below.

=======================================  ================  ===================================
Limit                                    Lead at slow      Basis
=======================================  ================  ===================================
Read path setup                          at least 0.15 ns  -0.10 ns at lead 0, 0.05 ns margin
Setup into the macros                    at most 2.5 ns    at least 2.63 ns at lead 0, less
                                                           0.1 ns
Hold at A_DIN                            at least 0.69 ns  the specification, section 11.3
Hold at the capture registers            none              the macro's clock to A_DOUT at fast
=======================================  ================  ===================================

Hold at the macro inputs improves as the lead grows, and hold at the capture
registers falls, but the macro's clock to output at fast far exceeds any
lead in the window. The hold lead of the specification does not depend on
the period. Release 1.1's lead of 0.8 ns, with its range of 0.7 to 0.9 ns at
slow, lies in the window with margin on both sides, keeps the macros' branch
as derived for release 1.1 and leaves the read paths about 0.6 ns of slack.
The grade keeps that range: 0.7 to 0.9 ns on each macro's mean at slow, and
hold positive on all 456 macro input pins at both corners.

The clock tree stage places each lead on the tree's estimates, and the
routed lead on sign-off's parasitics differs from it. On release 2.0's tree
routing took up to 0.1 ns off the leads, once below 0.7 ns. On release
2.1's tree, built without the data paths and delayed at its root, routing
added 0.013 to 0.066 ns to them instead, since the flops' tree has the
longer wires, and three macros came to 0.909 to 0.927 ns. The grade
therefore aims the placement at 0.80 ns and accepts a tap or chain only
within 0.03 ns of it. ``make g135-check-sram-lead`` fails when a
macro's mean lead at slow on sign-off's parasitics leaves 0.7 to 0.9 ns
(LEAD_RANGE).

6 Reset distribution
====================

In shift mode scan_mode bypasses both reset synchronizers, so rst_n and
s_axi_aresetn reach every reset pin from their ports, and that delay is
bounded by one core period. Release 1.2 used about 7.50 ns of the 8.51 ns
bound (+1.012 ns at slow) through a chain of about 25 buffers that repair
had built, and the same chain, taken unchanged to 7.40 ns, would miss the
bound by about 0.1 ns. On the grade's own placement repair's chain kept
+1.52 ns (the grade's trial record, section 4), but its length depends on
how repair happens to build it, and the bound is the tightest one that the
core period sets in shift. The grade therefore builds a balanced buffer
tree on each bypassed reset net (flow/reset_tree.tcl), right after global
placement, whose delay follows from the register placement alone.

Each reset synchronizer ends in a multiplexer that passes the synchronized
reset in normal operation and the port in scan_mode. Its output, the logic
reset of the domain, drives the RESET_B pin of every register with a reset.
The core reset reaches about 980 reset pins spread over the control strip
and all three lane columns, and seven gates (the gate of the port reset and
the enable gates of the lanes' settings and fill clock gates). The register
reset reaches 56 reset pins and one gate. The port resets are synchronous
and reach data pins only. The same trees carry the synchronized resets in
normal operation, but they are sized for the shift mode, in which the path
starts at the port.

The reset tree step removes the buffers that synthesis and placement left
on the net and cuts the reset pins into groups of near-equal
size, each cut across the longer side of the group's bounding box. A group
holds at most 7 loads, one under the fanout limit, so that later repair has
room on every net of the tree. A buffer is placed at the centre of gravity
of each group, and the buffers of a level are grouped the same way for the
level above, until one buffer remains. The number of levels is the smallest
that groups of 7 allow, and the fanout is spread evenly over them. For about
980 pins that is 4 levels (7^3 = 343 is too few) of fanout 6 (6^4 = 1,296).
A branch longer than a stage of 400 um gets repeaters at equal spacing, and
the multiplexer drives a repeater beside it when the top of the tree is more
than 100 um away. Gates within 100 um of the multiplexer stay on its own
net. On the core reset this is the gate of the port reset, whose paths to
data pins have the same bound in shift mode and would otherwise wait for the
whole tree.

Every buffer takes the smallest size from sg13g2_buf_1 to sg13g2_buf_16 with
which its stage keeps a slew of 0.10 ns at slow, sized from the multiplexer
down. A stage could take 0.3 ns, but repair treats slower edges on long
reset nets as open to crosstalk and puts buffers of its own in series, which
lengthens the path that the tree shortens. The aim keeps most stages free of
such buffers; repair still adds a few on the longest repeater stages. The
tree's buffers are marked dont_touch, so later stages keep them as built,
while repair may still buffer their nets.

The port resets are synchronous and reach data pins through the gate beside
the multiplexer, and their nets have no tree. In shift mode their paths from
rst_n fall under the same bound and are timed by sign-off; they keep less
slack than the paths to the reset pins (the grade's run record, section 2,
gives both).

The budget from rst_n to a reset pin at slow is derived below, with the
mean clk arrival taken at its limit of 1.852 ns (section 4).

==============================================  =========
Item                                            Delay
==============================================  =========
Bound, one core period                          7.40 ns
Mean clk arrival, from which the input counts   -1.852 ns
Recovery at RESET_B at the tree's slews         -0.24 ns
Setup uncertainty of clk, kept as a margin      -0.25 ns
Port, multiplexer, tree and wires               5.06 ns
==============================================  =========

The timer applies no clock uncertainty to this bound. From rst_n to the
farthest reset pin the path passes the port's input buffer, the
multiplexer, the repeaters of the long branches and the four levels, about
ten buffers. At an estimated 0.2 ns a stage at the slew aim, that is about
half of the budget, and the rest covers the routed wires and the spread of
the clock arrivals around their mean. The register reset has far fewer pins
and an earlier clock, so the same bound leaves it more.

7 Spare cells
=============

The grade carries groups of spare cells for later changes in metal alone,
spread over the control strip and the three lane columns. Every spare
instance and net is named with the prefix ``spare_``. The groups are placed
right after global placement (flow/spare_cells.tcl), before repair and
detailed placement, and the detailed placer legalizes them with the logic.

7.1 Group contents
------------------

A group holds the cells that a change in a register or data-path block most
often needs. Every input is tied, RESET_B high and every other input low,
and every output is left open. The clock pins of the flops and the clock
gate are tied low, so no spare cell is a sink of the clock tree. The
combinational cells and the ties are dont_touch. The flops are not, because
the clock tree builder stops on a dont_touch flop. The contents of one group
are listed below.

=================  =====  ==========  ==========  ================================================
Cell               Count  Width (um)  Area (um2)  Use in a change
=================  =====  ==========  ==========  ================================================
sg13g2_inv_1       2      1.44        10.89       polarity of a signal, an AND-OR from the AOI
sg13g2_nand2_1     2      1.92        14.52       a missing qualifier or enable term
sg13g2_nor2_1      2      1.92        14.52       the same, other polarity
sg13g2_xor2_1      1      3.84        14.52       compare, parity, a conditional inversion
sg13g2_mux2_1      1      4.80        18.14       a load enable ahead of a flop, a new select
sg13g2_a21oi_1     1      2.40        9.07        a next-state term in AND-OR-invert form
sg13g2_buf_2       1      2.40        9.07        drive for a long leg of a change
sg13g2_sdfrbp_1    2      18.24       137.89      a new register bit or stage, with reset
sg13g2_slgcp_1     1      8.16        30.84       a gated clock for new or changed registers
Spare cells        13     68.64       259.46
sg13g2_tielo       4      1.92        29.03       30 low inputs, at most 8 on a tie
sg13g2_tiehi       1      1.92        7.26        the two RESET_B inputs
Group              18     78.24       295.75
=================  =====  ==========  ==========  ================================================

The flops are scan flops with a reset like the logic's, so a new register
bit can join a chain and the reset tree in the same change. Two flops a
group give a two-bit field or a two-stage synchronizer, and their Q and Q_N
save an inverter where a bit is needed in both polarities. Cells are named
``spare_<region>_g<NN>_c<NN>`` in the order of the table, and the ties
``_tlo0`` to ``_tlo3`` and ``_thi0``, where the region is ctl, lane0, lane1
or lane2.

7.2 Placement and reach
-----------------------

Each region is cut at the edges of the macros and their 10 um halos into
free rectangles. The control strip is one rectangle, and a lane column gives
the band between its two macros and four arms beside them. Each rectangle
takes the fewest groups whose spacing is within the pitch P in x and in y,
each at the centre of its share. The groups at P = 220 um are listed below.

=============  ===================  ======  ===============  =====
Region         Rectangle (um)       Groups  Spacing (um)     Total
=============  ===================  ======  ===============  =====
Control strip  400.00 x 774.90      2 x 4   200.0 x 193.7    8
Lane band      897.87 x 372.22      5 x 2   179.6 x 186.1    30
Lane arm       46.70 x 201.34       1       46.7 x 201.3     12
All                                                          50
=============  ===================  ======  ===============  =====

The pitch follows from the share. At 1 to 3% of about 30,000 logic cells,
13 spare cells a group allow about 23 to 69 groups. Below P = 201.34 um
each arm takes two groups (62 groups at 200 um). From 201.34 to 224.47 um
each arm takes one group and each lane band five across, which gives 50
groups and 650 spare cells, about 2.2%. The grade takes 220 um, a round
pitch in that range.

Because the spacing is at most P in x and in y, no site is farther than
P/2 + P/2 = P from the centre of its nearest group, measured along the
routing grid. By construction the largest distance is 196.9 um, in the
control strip (half of 200.0 plus half of 193.7 um), which leaves 23 um for
the detailed placer's spread of a group's cells; the check measures the
reach from each group's centre as placed. A change in metal taps a
net near the logic that it changes, runs to the nearest group and back, and
adds at most 2 x 220 = 440 um of route. At the flow's wire figures (0.173
fF and 2.07 ohm a um) that is 76 fF and 0.91 kohm. An x1 cell at slow takes
about 4.5 ns/pF, so the detour costs about 0.35 ns, and the wire itself
about 0.03 ns. That is about 5% of the 7.40 ns period and inside the 0.3 pF
load limit of an x1 output, but as much as the worst slack of the lanes'
weight stages and within 0.1 ns of the blend stages' (the grade's run
record, section 2), which are the grade's closest paths. A change there takes the
nearest group, drives the long leg with the group's buffer, and is timed
before routing. A spare flop or clock gate taken into use is clocked from a
nearby leaf net of its clock with fewer than 8 sinks. Some groups lie about
150 um from such a leaf, and the added wire would move that leaf's other
sinks, so a change that needs a new register there also balances that leaf.

7.3 Share and checks
--------------------

Spare cells are counted apart in every cell figure and left out of the
grade's size comparison. The share counts the 13 spare cells of each group
against the logic cells, without fill, decap, tap, antenna and tie cells on
either side, and must lie between 1 and 3%. Repair and the clock tree add
logic cells after placement, so the share falls towards the final layout.

``make g135-check-spares`` (signoff/scripts/spare_check.py) reads a placed or
final DEF and fails unless every group holds exactly the contents of section
7.1, every region has groups, every spare input is on a tie of its own group
with at most 8 loads, no spare output is connected, the share is 1 to 3% and
no site of a row outside the macros and their halos is more than 220 um from
a group's centre. The floorplan and scan checks take the same prefix
(SPARE_PREFIX), list the spare flops apart and do not expect them in the
chains, and the floorplan check fails if a spare flop is on a chain.

8 Pins
======

The grade places its 280 signal pins from flow/lfva135_pins.tsv, a table of
each pin's direction, layer, shape, placement point, orientation and status
that flow/pin_record.py took once from the PINS section of release 1.2's
final DEF (run signoff-1.2). The supply pins are left to the power grid,
which is release 1.2's; the hand-off read-back compares the abstract's pins
with the layout (the integration notes, section 7.1).
flow/pins.tcl places every pin from the table before the flow's pin placer,
which then finds none to place, and it stops on a port that the table
lacks, on an entry that names no port, on a direction that differs from the
block's and on a centre off the database grid. Sign-off's frozen check
compares the ports, the pin shapes, the edge and order of the pins and the
outline with release 1.2's final DEF, so a pin that moved anywhere in the
flow fails sign-off. The pins are written FIXED in the grade, where release
1.2 has them PLACED, at the same positions and with the same shapes.

9 Register clock and power
==========================

Sign-off's bench check wants each clock's stated period applied by some run
of the testbench, and the locked testbench runs s_axi_aclk at twice the core
period plus 7 ps, 14.807 ns at 7.40 ns, and takes no other period. Sign-off's
power item runs the workload with the clock that has the most registers at
the SDC's period and takes no other clock faster than the SDC's. The grade's
SDC therefore states s_axi_aclk at 14.80 ns, and its design file the same
period with the specification's 17.02 ns as the target. Release 2.0 kept
17.02 ns in the SDC, and the power item refused its workload.

The power and IR figures of the grade are sign-off's, with the register
domain counted at the bench's 67.5 MHz, which overstates its power against
a register clock of 58.75 MHz. The project's own workload estimate (``make
g135-check-power``, on the final netlist with activity from a Verilator run
of the workload at the typical corner) and its static IR estimate (``make
g135-reports``) stay as cross-checks, and the run record gives both beside
sign-off's.

10 Targets
==========

The grade's targets are listed below. Measured figures go to the run records.

===============================  ===============================================================
Target                           Value
===============================  ===============================================================
Sign-off                         SIGNOFF PASS, with power and ir judged by sign-off
Setup                            not negative at slow in func (7.40 ns) and shift, with 0.25 ns
                                 uncertainty and 5% on-chip variation
Register clock                   timed in func at the bench's rate, at most 14.807 ns (14.80 ns)
Hold                             positive at fast, func and shift
Ports and crossings              the budgets and bounds of section 1.2
Slew, capacitance, fanout        within the limits, fanout at most 8 on every net
Throughput                       at least 135.0 Mpixel/s on the workload
Latency                          9 cycles on the RTL and the routed netlist, fill on and off
Function                         as release 1.2, bit-exact to the C model
Coverage and mutants             at least 90% of lines and branches, mutants as release 1.2
Equivalence                      final netlist equal to its own synthesis of release 1.2's RTL
                                 and to that RTL
clk skew                         at most 0.184 ns at slow and 0.110 ns at fast
Mean clk flop arrival, slow      at most 1.852 ns, with the 5% late derate
Shift-mode reset                 within 7.40 ns from rst_n and s_axi_aresetn, through buffered
                                 trees
SRAM clock lead                  0.7 to 0.9 ns at slow on each macro's mean, hold positive on
                                 all 456 macro input pins at both corners
Power, workload, typical         at most 37.0 mW, the grade's limit, and at most 3.9 mW in the
                                 clock tree, by sign-off's power item (release 1.2's 31.46 and
                                 3.30 mW scale to 36.2 and 3.8 mW)
Clock tree                       at most 600 cells, by the project's own check
Static IR drop                   at most 3% a rail, by sign-off's ir item
Scan                             full scan, chains of one clock each, spare flops outside them
Die and pins                     2,483,473 um2, outline and pins of release 1.2
Spare cells                      1 to 3% of the logic cells, no site beyond 220 um of a group
===============================  ===============================================================

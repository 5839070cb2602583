.. ======================================================================
.. compact.rst  The compact derivative of release 2.2
.. ======================================================================

==========================================
Adze-LFVA compact derivative
==========================================

The compact derivative (configuration ``lfva_compact``) is release 2.2's
function at the specification's clocks in a smaller outline: the solid
fill mode, the settings write lock and REV = 1, since its sources are the
committed sources with ECO 1's and then ECO 2's patch. ECO 3's patch,
applied last, makes the writer judge tile_ready by the reader's release
state as the same edge loads it, so that a strobe that tightens the
write-behind-read limit holds back the very next beat (specification,
section 3.5). It is synthesized
afresh at 8.51 ns (117.5 MHz) with the specification's constraints
(register clock 17.02 ns, shift 40 ns) and laid out in a die of 2,756.16 x
687.96 um, 1,896,128 um2, 23.65% less than the frozen outline's 3,113.76 x
797.58 um (2,483,473 um2). It takes one pixel per cycle with a fixed
latency of 9 cycles, on the same ports on the same edges in the same
order as release 1.2. Releases 1.2, 2.1 and 2.2 keep the frozen outline.

``make compact-final`` builds it in ``build/compact`` (``make
compact-source`` makes the patched copy), ``make compact-checks`` runs
the project's checks on it, and ``make signoff`` builds and signs it off
beside the four released configurations.

1 Sources and constraints
=========================

=====================  ==================================================
Item                   Derivative
=====================  ==================================================
Sources                committed RTL, model, testbench and documents with
                       ECO 1's patch, then ECO 2's and ECO 3's, in
                       ``build/compact/src``
Bench                  release 2.2's (ECO 2's patched bench, locked) with
                       ECO 3's directed test of the hold-back at a strobe
Constraints            the specification's: ``constraints/lfva_func.sdc``
                       (clk 8.51 ns, s_axi_aclk 17.02 ns) and
                       ``lfva_shift.sdc`` (both clocks 40 ns)
Settings               ``flow/config_compact.mk``, which includes release
                       1.1's and changes the outline, the grid, the
                       placement's regions and the grade's tree and spares
Sign-off               ``signoff/lfva_compact.toml``, with the locked
                       limits of the compact outline (die at most
                       1,900,000 um2)
Synthesis              27,520 cells, 2,862 registers (release 2.1's 2,861
                       and the LOCK flop), 372,753 um2 of standard cells
=====================  ==================================================

``eco/eco3.patch`` changes the strobe unit alone in the RTL: its release
outputs to the writer are the values that its registers load at the next
edge. In the bench it adds the tests hold_back and hold_back_line, run
with framing and underrun, and takes out the scoreboard's allowance of one
beat after a reader move. The released configurations build without it.

2 Outline
=========

2.1 Figures it starts from
--------------------------

``make compact-plan-release`` prints these from release 1.2's final
layout (``flow/compact_plan.py``); fill, decap and tap cells are left out
of the cell area.

======================================================  ====================
Figure of release 1.2                                   Value
======================================================  ====================
Standard cells placed (with scan, tree, buffers)        463,998 um2
  in the control strip (west of lane 0's macros)        106,910 um2
  in lane columns 0, 1, 2                               125,878 / 134,509 /
                                                        96,702 um2
Band between the macro rows                             392.22 um
Horizontal tracks a layer in the band (0.42 um)         934
Routed nets crossing the strip's edge, lanes 0 and 1,   498 / 618 / 500
lanes 1 and 2, inside the band (Metal3 and Metal5)
Macro with halo                                         804.48 x 201.34 um
Six macros                                              900,614 um2
======================================================  ====================

The data flow of the specification gives each lane only its own SRAM
pair, so the nets that must cross between lanes are the writer's data,
address and enables, the staged settings of each lane's copy, the fill
colour and the strobes and read addresses, about 380 at the boundary of
lanes 0 and 1. Release 1.2 routes 618 there, since its placer spread each
lane's logic into its western neighbour's column. The derivative holds
each unit in its part of the floorplan during global placement (section
3) and routes 451 there (the kept layout).

2.2 Derivation
--------------

===========================  ================================================  ============
Part                         Derivation                                        Figure
===========================  ================================================  ============
Macro rows                   2 x (191.34 um macro + 10 um halo)                402.68 um
Lanes' cells                 placed cells held in each lane's band at the      110,000 um2 a
                             flow's global placement (section 3)               lane
Density of the band          about 55%; the strip's and channels' rows take    200,000 um2 a
                             the ports' buffers                                lane
Band rows                    200,000 um2 over a macro's 784.48 um, and two     277.72 um
                             capture bands of three rows (2 x 11.34 um)
Band between the macros      the rows and the two halos                        297.72 um
Tracks across the band       297.72 / 0.42 on Metal3 and on Metal5, less the   709 a layer,
                             router's derating (50% and 15%)                   957 in all
Demand across the band       crossings between lanes (447 in the kept          under 957
                             outline) and the lanes' own wiring, judged by
                             global routing
Core margins                 one row north and south and eight sites west,     3.78 / 3.84 /
                             for the pins; 10.08 um east for lane 2's pixel    10.08 um
                             pins
Core height                  402.68 + 277.72                                   680.40 um
Die height                   680.40 + 2 x 3.78                                 687.96 um
Lane column                  macro 784.48 + 2 x 10 um halo + 20 um channel (a  824.48 um
                             lane's eight pixel pins at four tracks)
Control strip                132 north pins at four tracks (1.92 um) need      268.80 um
                             253.4 um of edge; the strip's north edge from
                             the die's west edge to lane 0's halo is 282.64
                             um
Die width                    3.84 + 268.80 + 3 x 824.48 + 10.08                2,756.16 um
Die                          2,756.16 x 687.96 um, 4.006:1                     1,896,128 um2
===========================  ================================================  ============

The first outline (trial C1 of the derivative's trial record) had release
1.2's margins (10.08 and 11.34 um), a strip of 262.56 um and release
1.2's capture bands of 30 um, which left 202.6 um of the band's 262.60 um
of rows to the lanes' logic, since the placer closes a capture band to
every other cell. Its global route left 15 gcell edges over the router's
capacity. The trial record gives the trials from there to the kept
outline: capture bands of three rows, the units held in their parts of
the floorplan, core margins of one row and via stacks two columns wide.

2.3 Utilization
---------------

The frozen outline was sized for 53% utilization with the macros counted,
and releases 1.x and 2.x keep that rule (specification, Floorplan). The
derivative's targets are its own, given in its settings and judged by the
project's floorplan check.

=================================================  =========  ===========
Utilization with the macros counted, of the core   Target     Derivative
=================================================  =========  ===========
At the floorplan (synthesized netlist)             68 +- 1%   68.3%
After repair, spare cells apart                    65 to 78%  73.2%
After repair, spare cells in                       none       73.9%
=================================================  =========  ===========

Of the die's area the final cells, spare cells in, and the macros take
72.7%. Release 1.2's
figures are 53% and 56.9%.

3 Floorplan and placement
=========================

The floorplan keeps release 1.2's data flow and is made by the same
scripts, which find the macros and ports by query and read the
derivative's figures from its settings:

- the control strip in the west beside the AXI, clock, reset and scan
  pins, 268.80 um wide;
- three lane columns of 824.48 um, lane 0 in the west, each with its
  ``u_sram_lo`` against the north edge (R0, pins facing south) and its
  ``u_sram_hi`` against the south edge (MX, pins facing north), centred,
  with 20 um of channel between the halos of neighbouring columns and
  east of lane 2;
- the 64 capture registers of each macro held in a band of three rows
  along its pin edge, in groups of four beside their pins;
- the lanes' logic in the band between the macro rows.

For global placement every standard cell is given a unit and held in its
part of the floorplan (``flow/unit_regions.tcl``): each lane's cells in
its column's band between its capture bands, the other units' in the
control strip, within 20 um of the die's edges. The flat netlist names
only the registers and a few cells after their unit; every other cell
takes the unit that most of its neighbours on nets of up to 16 pins have,
round by round from the named cells (5,554 cells by name and 24,238 by
their neighbours in 8 rounds, 21 cells that no small net reaches joining
the strip). The placer closes a region that holds cells to every other
cell, so the regions leave the channels and the strip's margin free for
the ports' buffers, and they are dropped after the flow's global
placement, before the reset trees, the spare cells and the flow's repair
buffers are placed.

4 Pins
======

The derivative has release 1.2's ports on release 1.2's edges: the tile
stream on the north edge over the control strip (132 pins on Metal4 at
four tracks, 1.92 um, from x 24.96 to 282.24 um), the timing
controller's strobes on the south edge over the strip and each lane's
pixel component in the 20 um channel east of its macros, the AXI port,
clocks, resets and scan on the west edge (120 pins on Metal3), and none on
the east edge. No pin stands over a macro. The pin placer chose their
positions and their order along each edge from the placement, so the
order is not release 1.2's; with release 1.2's order (``make
compact-pin-order`` writes that table, ``flow/compact_pins.tsv``) the
trees tried did not meet power, skew and lead together (the trial record,
section 4), and the order is open. Every pin's position is in the list
Adze-LFVA compact derivative pin positions (``make compact-pin-table``).

5 Power grid
============

The grid is release 1.2's, made by ``flow/pdn.tcl`` with the derivative's
settings: Metal1 rails, Metal5 straps over the macros that take the SRAMs'
Metal4 supply pins, and TopMetal1 straps north to south as the block's
supply pins, 3 um wide and 5 um apart at a pitch of 75.6 um, from 9.6 um
inside the core's west edge, so that a strap pair crosses the rails east
of lane 2's macros. Nothing is drawn on TopMetal2. The rails reach the
straps through via stacks capped at two columns across the strap, which
leave Metal2 to Metal5 tracks free inside the strap's width: the first
trials' congestion lay on the strap columns. The project's TopMetal2
check measures the spacing of wide TopMetal2 lines (the kit's TM2.bR) on
the final GDS, and sign-off's ir item judges the static IR drop per rail.

6 Clock tree
============

The tree is release 1.1's, built by the tree builder with the data paths
in view at the specification's slew aim of 0.18 ns at slow and the kit's
fanout limit of 8, with the grade's additions: the SRAM clock lead placed
within 0.03 ns of 0.76 ns (it reads up to 0.09 ns longer at slow once
routed, on sign-off's parasitics), late clock gates fed from earlier taps, and
double spacing on every trunk net of the trees, the grade's trunk rule,
so that later changes in metal alone can meet an arrival bound. The
grade's own tree (built without the data paths, a buffer at its root)
took 3.71 mW in the clock network in this outline, over the goal of 3.4
mW, since it is deep and the macros near its root take chains of large
buffers as delay lines to keep their lead. Release 1.1's tree is shallower
and lighter, but its builder spends skew on the data paths, and some
leaves in the strip and in lanes 0 and 2 came in early (0.206 ns of clk
skew at slow). One buffer or delay cell in front of each leaf whose
registers come in more than 0.07 ns before the clock's mean
(``flow/early_leaves.tcl``) brings these within 0.04 ns of it; each such
cell counts against the tree's 600 cells. The trials
are in the derivative's trial record, section 3.

7 Spare cells and scan
======================

Spare cells are placed as in the grade: groups of 13 cells of nine kinds
at a pitch of 220 um over the strip and the lane columns, inputs tied,
spare flops outside the chains. Scan is full: eight chains of one clock
each, every functional flop in a chain, the LOCK flop a functional flop
of the register clock's chain.

The floorplan check finds 792 spare cells with the spare flops (13,013
um2), and no spare flop on a chain. The eight chains hold 326 to 368 flops; the register clock's
chain of 326 holds the LOCK flop, and the scan shift simulation returns
its pattern through each.

8 Comparison with release 1.2
=============================

The figures of the derivative are run signoff-3.1b's (sign-off, and the
project's checks on sign-off's parasitics), those of release 1.2 run
signoff-2.2's and the README's. The lane stages of release 1.2 are the
project's lane-slack check on the flow's extraction, since its sign-off
parasitics were not kept, and the derivative's are the same check on
sign-off's parasitics.

=========================================  ===================  ===================
Figure                                     Release 1.2          Compact derivative
=========================================  ===================  ===================
Die                                        2,483,473 um2        1,896,128 um2
Utilization after repair, macros counted   56.9%                73.9% with spares
Worst setup of each lane stage group at
slow, lane 0 / 1 / 2:
  u_weight stage 2                         1.481 / 1.788 /      1.319 / 1.817 /
                                           1.689 ns             1.411 ns
  u_weight stage 3                         1.321 / 1.097 /      0.931 / 1.105 /
                                           1.136 ns             1.194 ns
  u_blend other                            0.921 / 0.899 /      0.690 / 0.555 /
                                           0.922 ns             0.533 ns
  u_weight other                           0.942 / 0.931 /      0.647 / 0.604 /
                                           0.914 ns             0.968 ns
  u_phase other                            1.151 / 1.189 /      1.460 / 1.088 /
                                           0.984 ns             1.149 ns
Setup, func at slow (sign-off)             +0.771 ns            +0.247 ns
Power, workload, typical (sign-off)        31.464 mW            31.518 mW
Clock network power (sign-off)             3.30 mW              3.280 mW
Clock tree cells                           573                  600
clk skew, slow / fast                      0.142 / 0.076 ns     0.157 / 0.080 ns
Static IR drop (sign-off)                  0.655 mV             1.96 mV (0.16%)
=========================================  ===================  ===================

The derivative's lane stages keep less slack than release 1.2's: release
1.1's layout was repaired to +0.75 ns at slow (its ECO stage's target),
the derivative's, like the grade's, to 0 ns with 0.2 ns for sign-off's
parasitics. Its worst path overall runs from tcon_frame through ECO 3's
next-state release logic to the tile_ready register. The IR drop is
higher since the rails reach the straps through via stacks two columns
wide (section 5); it stays far within 3%.

9 Open items
============

- Release 1.2's pin order along each edge (section 4).
- The layout's global route leaves 7 gcell edges over the router's
  adjusted capacity, with free tracks and no edge short of tracks; the
  rule of zero overflow before detailed routing is missed by them.
- The tree has exactly its 600 cells, and power keeps 0.08 mW to its goal
  of 31.6 mW; the tree's results move by a few cells and about 0.08 mW
  between builds.
- The clean run of ``make signoff`` of the layout with the early leaves
  delayed from 0.07 ns has not been made.

.. ======================================================================
.. eco2.rst  ECO 2, settings write lock and revision field
.. ======================================================================

==========================================================
Adze-LFVA ECO 2: settings write lock and revision field
==========================================================

Release 2.2 is release 2.1, the 135 MHz grade, with one change made in metal
alone. ECO 2 connects spare cells of release 2.1's released layout to add a
write lock on the staged settings and a revision field in INFO, and the base
layers of release 2.1 stay as they are. The block drives an automotive
display, whose software configures the settings once at start-up. A stray
write after that would change a staged setting, which the next COMMIT then
copies to the panel. The lock lets software refuse every such write once the
block is configured, and the revision field tells software whether the part
it runs on has the lock.

1 Change
========

The change adds the three fields below to the register map.

===========  =====  ======  ======  =======  ================================================
Register     Bits   Field   Access  Reset    Function
===========  =====  ======  ======  =======  ================================================
CTRL 0x00    1      LOCK    W1S     reads 0  a write of 1 locks the staged registers until
                                             s_axi_aresetn
STATUS 0x04  10     LOCKED  R       0        reads LOCK
INFO 0x14    19:16  REV     R       1        revision of the part, 0 on releases 1.2 and 2.1
===========  =====  ======  ======  =======  ================================================

A write to CTRL that returns OKAY, with bit 1 set and byte lane 0 strobed,
sets LOCK. A write to CTRL that returns SLVERR, while PENDING is set or with
COMMIT while STAGED is clear, changes nothing, LOCK included, and CTRL still
reads 0. While LOCK is set, a write to KX, KY, U0, any COEF, FILL or TEST
returns SLVERR, changes nothing and does not count as written for STAGED.
Reads, COMMIT and STATUS clears act as before, so the locked settings can
still be committed. LOCK is cleared by s_axi_aresetn, the reset at power-up
included, and only by it. rst_n alone leaves it set.

REV reads 1 on release 2.2 and 0 on releases 1.2 and 2.1, so INFO reads
0x00010F04 at TAPS = 4. The revision is made in metal, as the rest of the
change is.

The rules are given in full in the specification, "Adze-LFVA light-field
view allocator", sections 5.4 (write lock), 6 (registers and write
responses), 8.3 (resets) and 15 (design status), and in the interface
description, "Adze-LFVA interface", sections 2.2 (resets), 5.2 (registers),
5.3 (responses), 5.6 (write lock) and 6 (requests that meet). The sequence
that software uses is given in "Adze-LFVA integration", section 10.

2 Logic on spare cells
======================

The change is mapped by hand onto the netlist of release 2.1. Each new
function is built from nets that the grade's synthesis already holds, so
that the patch stays small and every tap is a named net of the released
database (eco/eco2_map.tcl). The nets below were identified by simulating
the register block's netlist against the RTL's expressions.

==========  =====================================================
Net         Function in release 2.1
==========  =====================================================
_00610_     hit_staged, the write address is a staged register
_00604_     write_go with PENDING clear
_00586_     hit_ctrl, the write address is CTRL
_00621_     COMMIT written while STAGED is clear
_00995_     not (write data bit 1 and byte lane 0 strobed)
_00638_     the read address is STATUS
_00736_     the read address is INFO
_00538_     read_take (net5474 is a buffered copy)
_00863_     next state of read data bit 10
_00887_     next state of read data bit 16
==========  =====================================================

Three functions are added. The staged hit is gated by LOCK before it
reaches the write response and the staged write enable, so a locked write
to a staged register answers as one to an unknown address (SLVERR) and
changes nothing. LOCK's next state is LOCK or a CTRL write that returns
OKAY with data bit 1 and byte lane 0. Read data bits 10 and 16 take LOCK
and a tie-high cell when STATUS and INFO are read, so REV is made by a
metal connection to a tie cell. The cells used are listed below.

=====================  ===============  ==========================================  =========================
Cell                   Master           Function                                    Output drives
=====================  ===============  ==========================================  =========================
spare_lane0_g10_c10    sg13g2_sdfrbp_1  LOCK register                               Q to c07, g09_c07, scan
spare_lane0_g10_c02    sg13g2_nand2_1   not (hit_staged and not LOCK)               c00
spare_lane0_g10_c00    sg13g2_inv_1     hit_staged and not LOCK                     _25266_, remap8662
spare_lane0_g10_c03    sg13g2_nand2_1   not (write_go, PENDING clear, hit_ctrl)     c04
spare_lane0_g10_c04    sg13g2_nor2_1    CTRL write that returns OKAY                c01
spare_lane0_g10_c01    sg13g2_inv_1     its inverse                                 c05
spare_lane0_g10_c05    sg13g2_nor2_1    LOCK set (with bit 1 and byte lane 0)       c07
spare_lane0_g10_c07    sg13g2_mux2_1    LOCK next state (tie-high while LOCK)       c10 D
spare_lane0_g09_c02    sg13g2_nand2_1   not (read_take and STATUS)                  g09_c07
spare_lane0_g09_c07    sg13g2_mux2_1    read data bit 10                            rdata_q[10] D
spare_lane0_g09_c03    sg13g2_nand2_1   not (read_take and INFO)                    g07_c07
spare_lane0_g07_c07    sg13g2_mux2_1    read data bit 16 (tie-high on INFO)         rdata_q[16] D
=====================  ===============  ==========================================  =========================

The register block's write decode lies in lane 0's band at about
(1005, 495) um, 13 um from group lane0_g10, so that group holds the lock.
The read data registers of bits 10 and 16 lie beside groups lane0_g09 and
lane0_g07. The control strip's nearest group is about 700 um from the
register block, because the grade's placer put the block in lane 0's
band, so the strip's groups are not used. The a21oi cell of lane0_g10 is
not used because two wires of neighbouring nets cover its output pin, and
the router may not move them.

The new flop takes RESET_B from the register domain's logic reset after
the scan-bypass multiplexer (reset_tree_s_axi_aresetn_1_7_out), SCE from
the scan enable net of its neighbours (net9432), and joins the register
clock's chain between address_word_q[4] and address_word_q[5]. The scan
chain of s_axi_aclk therefore holds 326 flops where it held 325, and 99
spare flops stay outside the chains.

Sign-off compares the final netlist with a reference of the same lineage.
The change is therefore also made on the grade's synthesized netlist
(eco/eco2_netlist.tcl), where the spare cells are created under the same
names and the scan pins are tied low. A fresh synthesis of the patched RTL
left 34 points of the lanes' blend arithmetic undecided in sign-off's
equivalence check, while the layout's own netlist is unchanged there.

3 Routing in metal alone
========================

The ECO is a scripted stage on release 2.1's final DEF (``make eco2``). No
cell is added, removed, moved or resized, fill and ties included. The
connections of the used spare cells and of the five existing pins that
the change moves (eco/eco2_map.tcl) are changed, and each moved pin must
leave the net that the map names, so a different base stops the stage. A
net that gains or loses a pin is routed again as a whole, since the router
cannot add a branch to a wire that it must leave in place. The 36 changed
nets are listed below.

====================================  =====  =============================================
Nets                                  Count  Change
====================================  =====  =============================================
eco2_* (lock, its next state, the     13     new
gated staged hit, reads of bits 10
and 16)
_00538_, _00586_, _00604_, _00621_,   12     a pin gained, routed again
_00638_, _00736_, _00995_, net5474,
net9432, the reset tree net, the
tapped clock leaf, a tie net
_00610_, _00863_, _00887_, the scan   11     a pin lost, routed again
link address_word_q[4], 7 tie nets
====================================  =====  =============================================

The router takes only those nets. In its session every other net is held,
its wire fixed and marked do-not-touch, because the router otherwise moves
neighbours to make way. Blockages, drawn from the wires themselves with
0.5 um on each side, keep the new wires off the layers directly above and
below every trunk wire of both clocks (135 nets, the grade's trunk rule)
and off the tracks beside every clock leaf, on its own layer and the
layers next to it (451 nets), except the leaf that the new flop joins.
Metal1 to Metal5 carry 21,831 blockages in all. The blockages are removed
and the wire types given back before the DEF is written, and the router's
own check of the whole layout without them, the antenna check and the
wiring check then find nothing (``build/eco2/layout/check.log``). A net
outside the changed list whose wiring differs from release 2.1's stops the
stage.

Spare cells hold no antenna diode, and none is added. A new net that broke
the antenna rule would be mended by a jumper to a higher layer near its
gate. The router's antenna check and sign-off's antenna item find no
violation on the changed nets, so no jumper was needed.

The changed nets are drawn below over Metal1, in the part of lane 0's band
from 480 to 1100 um in x and 380 to 580 um in y (``make eco2-picture``, from
the final DEF of runs record-eco2b and signoff-2.2). Group lane0_g10 lies at the right,
beside the register block's write decode, lane0_g09 in the middle and
lane0_g07 at the left end of the long INFO read net.

.. image:: eco2_layout.png
   :alt: ECO 2's changed nets in lane 0's band, over Metal1

The changed nets cross the trunk 125 times, none on a layer next to the
trunk wire: 21 crossings are two layers apart and 104 three
(``eco2_trunk.py``). At 0.03 fF a crossing, the budget taken from ECO 1's
run record for a crossing on the next layer, the trunk gains at most
3.75 fF, spread over the trunk nets that the register block's wires pass.
A crossing two or three layers away couples less than that.

4 Clock tap
===========

The new flop joins clknet_leaf_32_s_axi_aclk, a sg13g2_buf_2 leaf of six
register-block flops. The leaf was chosen before any routing from release
2.1's DEF and clock report (``eco/eco2_clock_tap.py``). For each leaf of
the register clock within 120 um, the calculation takes the driver's
delay table at slow, the leaf's present load (its pins and 0.173 fF/um of
wire) and what the flop adds: its CLK pin of 2.75 fF and the wire to it.
Since a net that gains a pin is routed again, the new wire is estimated
from the growth of the spanning tree over the leaf's cells, and the leaves
are ranked by that estimate. The two best are listed below with the
measured change of their sinks at slow, on sign-off's parasitics against
the grade's clock report. Leaf 21 was the first choice, on an estimate of a
branch alone, and was built and measured in trial (the run record of
ECO 2, section 3).

================================  =====  ===========  ============  ===========  ===============
Leaf                              Sinks  Wire (um)    Estimate      Estimate     Measured (ps)
                                         before, new  branch (ps)   rerouted
                                                                    (ps)
================================  =====  ===========  ============  ===========  ===============
clknet_leaf_32_s_axi_aclk         6      72.8, 83.0   13.1          10.2         +18.0 to +18.8
clknet_leaf_21_s_axi_aclk         5      99.1, 124.2  11.6          13.0         +26 to +29 (own
                                                                                 extraction)
================================  =====  ===========  ============  ===========  ===============

The measurement is about 1.8 times the estimate, because the table's slope
at a 0.1 ns input edge leaves out the slower output edge and the new wire's
resistance. The new flop's clock arrives at 0.893 ns at slow, with the
leaf's other sinks (0.892 to 0.893 ns). The leaf's sinks keep their setup
and hold slack, the register clock's skew stays at 0.038 ns at slow and
0.020 ns at fast, and no pin exceeds sign-off's clock slew limit (the
electrical and clocks items of runs record-eco2b and signoff-2.2).

Every other start flop of clk and s_axi_aclk moved by -0.3 to +0.4 ps at
slow (``make eco2-check-arrival``, limit 10 ps). clk skew stays at
0.172 ns at slow and 0.084 ns at fast against 0.184 and 0.110 ns, and the
clock trees keep their 585 cells, since ECO 2 adds no clk sink.

5 Timing, power and drop
========================

The table gives release 2.1 (run signoff-2.1b) against ECO 2 (run
record-eco2b, on the final DEF with md5 0bf0f1a6..., and the release run
signoff-2.2, which rebuilt that DEF byte for byte and gave the same
figures), by sign-off unless a project report is named.

============================================  ================  ================
Figure                                        Release 2.1       ECO 2
============================================  ================  ================
Setup, func at slow, 7.40 ns                  +0.536 ns         +0.536 ns
Setup, shift at slow                          +1.027 ns         +1.005 ns
Hold, func and shift at fast                  +0.129 ns         +0.129 ns
Register inputs to registers at slow,         +1.604 ns         +1.195 ns
14.80 ns (make eco2-register-paths)
Same at 17.02 ns                              +3.824 ns         +3.415 ns
Registers to outputs at slow, 14.80 ns        +3.855 ns         +3.854 ns
Crossings to and from the core                +4.507 ns,        +4.507 ns,
                                              +5.697 ns         +5.697 ns
clk skew at slow and fast                     0.172, 0.084 ns   0.172, 0.084 ns
s_axi_aclk skew at slow and fast              0.038, 0.020 ns   0.038, 0.020 ns
Power, all and clock network                  36.644, 3.837 mW  36.648, 3.838 mW
IR drop, worst rail                           0.72 mV (0.06%)   0.72 mV (0.06%)
Wire length                                   2,277,987 um      2,280,659 um
Nets routed again or new                      (whole layout)    36
Cells added, removed, moved, resized          (new layout)      0, 0, 0, 0
============================================  ================  ================

The worst register input path now runs from s_axi_arvalid through read_take
and the INFO read select into read data bit 16, over the 503 um net from
group lane0_g09 to lane0_g07 on an x1 NAND output. It keeps 1.195 ns at the
bench's 14.80 ns and 3.415 ns at the specification's 17.02 ns.

6 Checks and faults
===================

Sign-off's configuration ``signoff/lfva_135_eco2.toml`` includes the
locked limits of ECO 2, which are the grade's. Its ``[frozen]`` section
starts from release 2.1's final DEF and keeps ports, base layers, pins,
pin order and outline, and its goals hold cells added, removed, resized
and moved at zero. The grade's fourteen faults apply to ECO 2's files,
among them sram_lead_late_macro, whose load is now found by timing the
layout. Six faults patch the RTL: LOCK never set, LOCK not blocking COEF
word 0x58, LOCK cleared by rst_n, LOCK set by a refused write, REV reading
0, and release 2.1's surviving mutant (bit 2 of ~raise stuck at 1 in
u_settings), which the framing run's new FRAMING test catches.

The project's checks run on ECO 2's layout with the list of used spares
(``make eco2-checks``): the floorplan and scan checks count the LOCK flop
as a functional flop on the register clock's chain, the scan shift
simulation returns the pattern through 326 flops on that chain, and the
spare check tells the twelve used cells from the 638 free ones.

7 Spare cells that remain
=========================

The free spare cells by region are listed below (``make eco2-check-spares``).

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

Group lane0_g10 keeps 5 free cells, lane0_g09 10 and lane0_g07 12. The
free cells are 1.98% of the logic cells, and no site lies more than
196.5 um from a group with free cells.

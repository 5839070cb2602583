.. ======================================================================
.. eco2.rst  Trials and runs of ECO 2 on the 135 MHz grade
.. ======================================================================

================================
ECO 2 trials and record runs
================================

ECO 2 connects spare cells of release 2.1's routed database (final DEF md5
1a412a21...) to add the settings write lock and the revision field
(``doc/eco2.rst``). Each trial below was made by the scripted stage
(``make eco2``, or its scripts by hand in a scratch folder) on that DEF,
and judged by the router's own check without blockages, the comparison of
every net's wiring with the start, and the project's arrival check. The
arrivals of the trials were timed on the project's own extraction of both
layouts, the grade's and the trial's, since sign-off's parasitics exist only
for the layout that a sign-off run reads.

1 Mapping and holding the other wiring
======================================

The first mapping built LOCK's next state with the a21oi cell of group
lane0_g10. Routed with every other net held only as do-not-touch, the
router moved two neighbouring nets (``_01427_``, ``_24658_``) that run on
Metal2 over the group, to make way. With their wires fixed as well, the
a21oi's output pin had no access point (DRT-0073). The next state is
therefore built from a NOR, an inverter and the group's multiplexer with its
tie-high cell, and every other net is held with its wire type FIXED and
do-not-touch for the routing session, then given its own type back. From
then on no net outside the changed list changed its wiring
(``eco2_wiring.py``, every build).

The first scan link took SCD from ``u_regs.coef_q[80]``, whose net runs to
the lanes. A net that gains a pin is routed again as a whole, so that long
net was rerouted with many new crossings of the trunk. The flop was moved
into the chain between ``address_word_q[4]`` and ``address_word_q[5]``,
whose link is a net of 16 um.

2 Blockages beside the clock leaves
===================================

With blockages on the layers above and below the trunk's wires only, the
new wires stayed off the trunk (no crossing on a neighbouring layer), but
two leaves moved. Sign-off's parasitics of a partial run on that layout
(eco2-try1, with --only for the logic, timing and layout groups) gave the
values below against the grade's clock report.

============================================  ============  ==============================================
Sinks                                         Change        Cause
============================================  ============  ==============================================
u_lane0.u_blend.fill_enable_q (leaf of the    +9.7 ps       eco2_info_read_n beside its leaf on Metal5
gated clock ``_00390_``)                                    (764 to 792 um) and crossing it on Metal4
clknet_leaf_15_s_axi_aclk, 6 sinks            +6.8 ps       _00538_, _00638_, _00736_, _00863_, net5474
                                                            and eco2_read_bit10 beside or over its wires
every other start flop                        up to 1.4 ps
============================================  ============  ==============================================

That run used the first tap (section 3) and the blockages of the trunk
alone; the 9.7 ps was within the 10 ps target by 0.3 ps. The blockages now
also cover every other clock leaf, on its own layer and the layers next to
it, with 0.5 um on each side (``eco2_trunk.py --leaves``), and leave only
the tapped leaf open. The largest change off the tapped leaf then fell to
0.4 ps on the project's extraction.

3 The new flop's clock tap
==========================

``eco2_clock_tap.py`` ranks the register clock's leaves near the new flop
from release 2.1's DEF, its clock report and the slow Liberty. Its first
version estimated a branch from the flop's CLK pin to the nearest point of
each leaf's wire and chose clknet_leaf_21_s_axi_aclk (11.6 ps). The ECO
routes a net that gains a pin again as a whole, and that leaf's new route
was 124 um long against 99 um, on Metal2 and Metal3 where it had been on
Metal4 and Metal5, since the trunk's blockages take those tracks. Its five
sinks moved by 26.2 to 28.9 ps. Routing the leaf on Metal4 and Metal5 alone
gave 118 um and 27.2 ps. A route of the branch alone was tried with a net
of its own from the nearest old pin, to be merged back into the leaf, and
failed because the old pins lie under the leaf's held wire (DRT-0073).

The calculation now also estimates the leaf routed again, its new length
taken as its present length scaled by the growth of the spanning tree over
its cells, and ranks the leaves by that figure. The first two are below.

================================  =====  ===========  =========  ==========  ==========  ==========
Leaf                              Sinks  Branch (um)  Branch     Wire (um)   Rerouted    Rerouted
                                                      (ps)                   (um)        (ps)
================================  =====  ===========  =========  ==========  ==========  ==========
clknet_leaf_32_s_axi_aclk         6      15.8         13.1       72.8        81.5        10.2
clknet_leaf_21_s_axi_aclk         5      12.1         11.6       99.1        114.6       13.0
================================  =====  ===========  =========  ==========  ==========  ==========

On leaf 32 the route came out at 83.0 um, and its six sinks moved by 16.8
to 17.6 ps on the project's extraction, against 26 to 29 ps on leaf 21.
Both estimates fall short of the measurement by about a factor of 1.7,
because the buffer's delay also grows with its slower output edge and the
new wire's resistance, which the table's slope at 0.1 ns input slew does
not hold. The ranking held.

4 Equivalence reference
=======================

Run record-eco2 took as sign-off's reference netlist (files.synth) the
patched RTL synthesized afresh with the grade's settings. Its equivalence
check left 34 of 2862 registers undecided, all in lane 2's blend
arithmetic (``u_lane2.u_blend.partial``), which the fresh synthesis built
differently from release 2.1's. The reference is now the grade's
synthesized netlist with the same change made on it
(``eco/eco2_netlist.tcl``), as for ECO 1. A first version left the spare
flop's scan pins open, and the check found its next state different,
since an open input is not taken as a constant; with the scan pins tied
low the check passed in 16 s.

5 Record runs
=============

Run record-eco2 signed off ECO 2's layout (final DEF md5 0bf0f1a6..., the
layout built by ``make eco2`` at eight threads, twice with the same md5)
with ``--record``, on the fresh synthesis as reference. It passed 30
checks and failed equiv alone, on the 34 undecided points of section 4:
frozen (ports, base layers, pins, pin order, outline), DRC, LVS, antenna,
slack, clocks, power, ir, mutants (30 of 30) and the 20 faults among the
passes. Run record-eco2b repeated it on commit 3a9d3b6 with the reference
of section 4 and wrote ECO 2's rows of ``runs/signoff.csv``; its verdict
was SIGNOFF PASS lfva_135_eco2, 31 checks passed, the 20 faults among them.

The project's checks ran on the same layout on the parasitics of run
record-eco2 (``make eco2-checks``; all passed). On the parasitics of run
record-eco2b the final equivalence gave EQUIVALENT, and ``make
eco2-reports`` (register paths, changed masks, clock tree, IR estimate,
hand-off views written and read back, capture timing) and ``make
eco2-summary`` ended without error. Every rebuild of the layout at eight
threads in the course of this work gave the same final DEF md5. One
rebuild at four threads, made when the equivalence target was run with
NUM_CORES = 4, is not kept: the stage's hash holds the thread count, so a
target of ECO 2 run with another count builds the layout again. Sign-off's
figures against release 2.1's (run signoff-2.1b) are below.

============================================  ================  ================
Figure                                        signoff-2.1b      record-eco2b
============================================  ================  ================
Setup, func at slow                           +0.536 ns         +0.536 ns
Setup, shift at slow                          +1.027 ns         +1.005 ns
Hold, fast                                    +0.129 ns         +0.129 ns
Power, all and clock network                  36.644, 3.837 mW  36.648, 3.838 mW
IR drop                                       0.72 mV           0.72 mV
Wire length                                   2,277,987 um      2,280,659 um
Vias                                          252,290           252,502
Registers                                     2,861             2,862
Nets routed again (frozen check)              -                 36
Cells added, removed, resized, moved          -                 0, 0, 0, 0
Mutants caught                                29 of 30          30 of 30
============================================  ================  ================

Nothing was left unchecked by these runs but what every run of the grade
leaves (density, the macros' inside, one RC set). The release run, a
clean ``make signoff`` of the four configurations from a fresh clone, has
not been made, so ``make signoff``'s run time is not measured.

6 Two sign-off runs side by side
================================

``make signoff`` now runs its sign-offs in two lanes of seven threads
each. Run lanes-2.2 tried the two longest of them side by side on the
release commit 971067a and the layouts of this work: the grade
(``signoff/lfva_135.toml``, with the fault sram_lead_late_macro now
timed on the layout) and ECO 2, each at ``-j 7``, from 09:31 UTC. Both
ended with SIGNOFF PASS, the grade with 32 checks (14 of 14 faults, the
record within its bounds) in 63 minutes and ECO 2 with 32 checks (20 of
20 faults, the record compared with ``runs/signoff.csv``) in 68 minutes.
Alone at ten to twelve threads they had taken 53 and 64 minutes. The
machine's memory in use peaked at 22.0 GB of 47 GB, sampled each minute.

From these times, and from those of run signoff-2.1b slowed by the same
factors (1.06 to 1.19), the release lane of make signoff (ECO 2's run,
release 1.1's run and steps, ECO 1's run and steps) is expected to take
about 3.3 hours and the grade's lane (its run and steps, then ECO 2's
steps) about 2.6 hours. With the builds, make signoff should end in about
3.4 hours against the target of 4.5. The release run will measure it.

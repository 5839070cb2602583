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
clean ``make signoff`` of the four configurations from a fresh clone, is
run signoff-2.2 (section 7).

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
3.4 hours against the target of 4.5. The release run took 3.25 hours
(section 7).

7 Release run signoff-2.2
=========================

Run signoff-2.2 is ``make signoff`` in a fresh clone of the release
commit 971067a with an empty build folder and the defaults (eight threads
for the layout flow, two lanes of seven threads for the sign-off command).
It started at 10:54 UTC and ended at 14:09, 195 minutes later (3.25 hours,
against the target of 4.5). The builds of release 1.1, ECO 1, the grade
and ECO 2 took the first three minutes; the lanes then ran side by side:

======================================  ==============  ==============
Step                                    Lane            Ended (UTC)
======================================  ==============  ==============
Sign-off of lfva_135 (the grade)        grade           11:56, 59 min
Sign-off of lfva_135_eco2 (ECO 2)       release         12:03, 66 min
Sign-off of lfva (release 1.1)          release         12:35, 32 min
Release 1.1's own steps                 release         12:43
The grade's own steps                   grade           12:43
Sign-off of lfva_eco1 (ECO 1)           release         13:36, 53 min
ECO 2's own steps                       grade           13:43
ECO 1's own steps                       release         14:09
======================================  ==============  ==============

The machine's memory in use peaked at 19.7 GB of 47 GB (sampled each
minute), and the cache folder kept at least 25 GB free.

The four final DEFs came out identical byte for byte to those of run
signoff-2.1b and of this work: release 1.1 md5 44e71b4c..., ECO 1
4ee309c4..., the grade 1a412a21... and ECO 2 0bf0f1a6... (runs
record-eco2 and record-eco2b). The final GDS files differ from those of
the development build only in the dates that the library's and each
structure's header records hold (BGNLIB and BGNSTR, compared record by
record for all four: 1 and 214 records each, every other record equal),
so sign-off's hash of ECO 2's GDS differs from record-eco2b's.
The verdicts and the own steps, as the run's log gives them:

.. code-block:: text

   === checks passed
   === equivalence-final passed
   === formal passed
   === reports passed
   === summary passed
   === eco1-checks FAILED
   === eco1-equivalence-final passed
   === eco1-reports passed
   === eco1-summary passed
   === g135-checks passed
   === g135-equivalence-final passed
   === g135-reports passed
   === g135-summary passed
   === eco2-checks passed
   === eco2-equivalence-final passed
   === eco2-reports passed
   === eco2-summary passed
   build/checks/signoff.log:SIGNOFF PASS lfva: 31 passed; not applicable: frozen, rebuilt, levels
   build/checks/eco1/signoff.log:SIGNOFF PASS lfva_eco1: 32 passed; not applicable: rebuilt, levels
   build/checks/lfva_135/signoff.log:SIGNOFF PASS lfva_135: 32 passed; not applicable: rebuilt, levels
   build/checks/lfva_135_eco2/signoff.log:SIGNOFF PASS lfva_135_eco2: 32 passed; not applicable: rebuilt, levels

eco1-checks failed on its arrival check alone (42.0 ps against 10 ps,
release 1.2's listed miss, as in runs signoff-1.2 to signoff-2.1b), so
make signoff ended with exit status 2. Every other step passed. The
project's figures of every configuration (each ``FIGURE`` line of the
checks and reports logs) are the same as those of run signoff-2.1b for
release 1.1, ECO 1 and the grade, and as those of the development build
for ECO 2 (record-eco2b's layout), so the figures of section 5 and of the
document stand for this run too. ECO 2's sign-off report, with its notes
left out:

.. code-block:: text

   signoff 1.6d: lfva_135_eco2 (block, ihp-sg13g2); logs in build/signoff/lfva_135_eco2
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 24 s
   PASS  crossings    9 of 9 items passed, 90 s
   PASS  equiv        6 of 6 items passed, 112 s
   PASS  grid         7 of 7 items passed, 119 s
   PASS  frozen       5 of 5 items passed, 136 s
   PASS  antenna      1 of 1 items passed, 171 s
   PASS  macros       7 of 7 items passed, 171 s
   PASS  placement    3 of 3 items passed, 180 s
   PASS  parasitics   3 of 3 items passed, 199 s
   PASS  electrical   19 of 19 items passed, 200 s
   PASS  corners      12 of 12 items passed, 200 s
   PASS  slack        39 of 39 items passed, 200 s
   PASS  coverage     3 of 3 items passed, 287 s
   PASS  exceptions   3 of 3 items passed, 375 s
   PASS  clocks       16 of 16 items passed, 375 s
   PASS  constrained  19 of 19 items passed, 375 s
   PASS  sdc          23 of 23 items passed, 376 s
   PASS  routing      6 of 6 items passed, 395 s
   PASS  power        4 of 4 items passed, 430 s
   PASS  bench        16 of 16 items passed, 499 s
   PASS  lvs          10 of 10 items passed, 520 s
   PASS  rtl          7 of 7 items passed, 600 s
   PASS  gatesim      24 of 24 items passed, 624 s
   PASS  ir           2 of 2 items passed, 653 s
   PASS  mutants      2 of 2 items passed, 809 s
   PASS  drc          3 of 3 items passed, 1565 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       20 of 20 items passed, 2386 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_pixel_rate_mps=135.13 bench_latency_cycles=9 synth_cells=27551 die_area_um2=2.4835e+06 core_area_um2=2.3972e+06 cell_area_um2=4.8523e+05 wire_length_um=2.2807e+06 power_mw=36.648 period_ns=7.4 setup_slack_ns=0.53565 hold_slack_ns=0.12893 timed_endpoints=14145 exceptions=10 excepted_endpoints=4626 max_delays_ns=7.4
   SIGNOFF PASS lfva_135_eco2: 32 passed; not applicable: rebuilt, levels

The record item compared the run's figures with ECO 2's rows of
``runs/signoff.csv`` (written by run record-eco2b) and passed. Its notes
name what the run left unchecked, as in every run of the grade: density,
the macros' inside (black boxes), one RC set, 509 of 10,354 compare
points of the rtl check resting on random cycles, and the survivor 108
(``u_strobes.release_words_q``). The two sign-offs of the grade's lane and
ECO 2's took 59 and 66 minutes here, against 63 and 68 in run lanes-2.2.

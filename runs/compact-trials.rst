.. ======================================================================
.. compact-trials.rst  Trial outlines of the compact derivative
.. ======================================================================

==============
compact-trials
==============

1 Method
========

Each trial ran the derivative's flow (``make route`` with the settings of
the derivative and a build folder of its own, or ``make compact-route``)
from its synthesis through global and detailed routing, at four or eight
threads, in 80 to 110 s. The flow's results repeat exactly and did not
depend on the thread count here: trial C7 gave the same figures at four
threads in a folder of its own and at eight in the derivative's folder,
and trial C7b likewise. Every trial used the same synthesis (27,478
cells, 2,862 registers, 372,878 um2 of standard cells).

Each trial was judged on its global placement and global route, as the
specification's flow asks: the overflow that global routing leaves, the
placed timing at slow (ideal clocks, with uncertainty, OCV and the scan
flops and clock gates in), and the setup slack at slow after the repair
on global routes. The congestion report of each trial (the gcell edges
over the router's capacity, with their nets) and the worst paths were
read after it, and the next trial changed what they showed. Overflow is
counted in gcell edges over the adjusted capacity (the flow derates
Metal2 by 65%, Metal3 by 50% and Metal4 and Metal5 by 15%); in every
trial the router reported free tracks on each of them. The detailed
router's DRC report was read for trials C1, C4, C4a, C5, C5a and C7, and
held no violation in any.

The outline's derivation is in the compact derivative's document,
section 2; the figures of release 1.2 that it starts from are printed by
``make compact-plan-release``.

2 Trials
========

=====  ===========================================  ========  ===========  ==========  =========
Trial  Change                                       Overflow  Tightest     Placed WNS  GRT setup
=====  ===========================================  ========  ===========  ==========  =========
C1     first outline (below)                        15        104%         +0.873      +0.664
C1a    C1, placement density addon 0.10             50        96%          +0.754      +0.697
C2     C1, capture bands of 3 rows                  27        97%          +1.022      +0.635
C3     C2, units held in strip and columns          20        98%          -0.016      +0.653
C3a    C3, placement without timing                 56        95%          +0.298      +0.787
C4     C3, straps at 151.2 um                       15        98%          -0.012      +0.830
C4a    C2, straps at 151.2 um                       23        95%          +1.005      +0.557
C5     C3, core margins of one row                  3         94%          +0.033      +0.296
C5a    C5, straps at 151.2 um                       1         97%          +0.022      +0.505
C6     C5, via stacks of two columns                0         94%          +0.041      +0.919
C6a    C6, straps at 151.2 um                       0         97%          +0.039      +0.704
C7     C6, straps from 9.6 um (kept)                1         92%          +0.046      +0.604
C7a    C6, straps from 16.1 um                      1         93%          +0.067      +0.718
C7b    C7, straps at 151.2 um                       1         98%          +0.052      +0.175
C7c    C7b, straps from 85.2 um                     1         94%          +0.031      +0.785
C8     C7, lanes 3.78 um off the capture bands      3         95%          +0.068      +0.763
C8a    C7, lanes 7.56 um off the capture bands      1         92%          +0.051      +0.832
=====  ===========================================  ========  ===========  ==========  =========

Tightest is the router's figure for its fullest area, the share of what
detailed routing can fill there. WNS and GRT setup are in ns.

C1
    Die 2,756.16 x 687.96 um with release 1.2's core margins (10.08 um
    east and west, 11.34 um north and south), a strip of 262.56 um, lane
    columns of 824.48 um, release 1.2's capture bands of 30 um. The
    placement picture showed the capture bands empty but for their 64
    flops: the placer closes a region that holds cells to all others, so
    60 of the band's 262.60 um of rows held no logic. The congestion
    report's nets were lanes' nets far from their column (lane 2's weight
    terms at x 1,462 to 1,613 um, in lane 1's column): of lane 2's 1,177
    registers, 435 stood west of its column, and 506 of lane 0's 1,177
    in the strip. Routed crossings: 527, 516 and 570 nets at the strip's edge and
    between lanes 0 and 1 and lanes 1 and 2. Routed to the end: DRC
    clean, setup +0.508 ns at slow and hold +0.135 ns at fast on
    extracted wires.
C1a
    A lower density aim spreads the cells evenly, against the cause that
    C1 showed; overflow grew. Not kept.
C2
    Capture bands of three rows (11.34 um), which hold 64 scan flops on
    3 x 784 um of row. 22 of the 27 overflowed edges lay within 12 um of
    a TopMetal1 strap pair, where the rails' via stacks take Metal2 to
    Metal5 tracks across the strap's 3 um.
C3
    Every cell held in its unit's part of the floorplan for global
    placement (lanes in their columns, the other units in the strip;
    ``flow/unit_regions.tcl``), the regions dropped after it. Crossings
    fell (C7, the kept outline: 517, 447 and 405 nets). The placed WNS
    came from a capture path whose buffer, added by the placer's timing
    repair outside the regions, stood 600 um from its macro pin; repair
    after placement moves it, and the routed layouts meet timing.
C3a
    The placer's timing repair left out, so that no cell is added outside
    the regions; overflow grew. Not kept.
C4, C4a
    Half the strap pairs, half the via stack columns; no clear gain.
C5
    Core margins of one row north and south and eight sites west (the
    pins need 0.72 um), which give the band 15.12 um more at the same die:
    297.72 um between the macro rows. The strip grows to 268.80 um; the
    east margin stays 10.08 um, since lane 2's pixel pins need eight slots
    beside the halo. Overflow fell to 3.
C6
    Via stacks capped at two columns across each strap, which free Metal2
    to Metal5 tracks inside the strap's width: no overflow. The power
    grid builder then warned that the Metal1 rails east of lane 2's
    macros (x 2,736.48 to 2,746.08 um) met no strap of VDD, so
    cells there would have no supply. Not kept for that.
C7
    The straps start 9.6 um inside the core's west edge, so that a strap
    pair crosses those rails: no warning, and one gcell edge over the
    adjusted capacity by one track, at x 684.0 to 691.2 um, y 460.8 to
    468.0 um (horizontal, capacity 19, usage 20), in lane 0's band just
    below its u_sram_lo's capture band, where the writer's buses turn
    into the macro's pins. Kept: the outline goes on to detailed routing
    with this one edge, which the detailed router closes (DRC clean).
C7a to C8a
    Other strap positions and pitches, and a corridor kept free of the
    lanes' logic beside each capture band for the writer's buses: one to
    three edges each, in other places. The count moves between 0 and 3
    with changes that move the placement at all, so the kept outline's
    one edge is not removed by them.

A random seed for the placer, given in the environment, was tried at 2,
3 and 4 on C7; the flow's placement does not read it, and all three gave
C7's figures.

3 Clock tree trials
===================

On the kept outline C7, the clock tree stage was tried with the trees of
the grade and of release 1.1, each built to the end of the flow and judged
by the project's clock report (clk skew at slow and fast on the flow's
extraction, against 0.184 and 0.110 ns), the SRAM lead check and the
workload power: sign-off's power item where a run is named, else the
project's estimate (``make check-power``), whose clock network figure
equalled sign-off's on the grade (run signoff-2.1b) and on the kept
layout (3.136 mW by both in run record-compact).

=====  ==============================================  =========  ==========  ===========  =================
Trial  Tree                                            Clock mW   Total mW    clk skew ns  Large cells
=====  ==============================================  =========  ==========  ===========  =================
T1     the grade's: 0.18 ns, without the data paths,   3.709      31.948      0.114 /      90 buf_8,
       buffer at the root, late gates (run                                    0.052        22 buf_16
       record-compact-a)
T2     T1 at the grade's 0.19 ns                       3.377      31.427      0.211 /      49 buf_8,
                                                                              0.087        8 buf_16
T3     T2 without the root buffer                      not run    not run     0.234 /      as T2
                                                                              0.082
T4     0.19 ns with the data paths, no root buffer     3.478      31.340      0.129 /      86 buf_8,
                                                                              0.069        18 buf_16
T5     release 1.1's: 0.18 ns with the data paths,     3.056      30.960      0.206 /      43 buf_8,
       no root buffer, no late gates                                          0.092        5 buf_16
T6     T5 with the late gates                          not run    not run     0.209 /      as T5
                                                                              0.094
T7     T6 with early leaves delayed (kept)             3.136      31.258      0.177 /      as T5, and 19
                                                                              0.059        buf_1
T8     T2 with early leaves delayed                    not run    not run     0.188 /      as T2
                                                                              0.065
=====  ==============================================  =========  ==========  ===========  =================

T1
    The grade's tree in the compact outline. Sign-off (run
    record-compact-a) failed its goals power_mw (31.948 mW against 31.6)
    and clock_power_mw (3.709 mW against 3.4). Of the clock network, 3.29
    mW is the tree's buffers and 0.39 mW the SRAM lead chains: the tree is
    deep (1.73 to 1.78 ns at the builder), so the macros near the root
    take chains of up to five sg13g2_buf_16 as delay lines to come 0.8 ns
    before their registers.
T2, T3
    The grade's slew aim takes the large cells out, but the builder's own
    estimate of skew rose from 54 to 135 ps, and the routed skew missed
    0.184 ns: lanes late, the strip early. The root buffer does not bear
    on it. A tighter skew bound for the builder (0.04 ns) gave the same
    tree.
T4
    With the data paths in view at 0.19 ns the builder chose large cells
    again, over the goal.
T5, T6
    Release 1.1's tree: the lightest, 1.33 to 1.48 ns at the builder, and
    its leads need one chain cell at most. The builder spends skew on the
    data paths (by its own report); a bound of 0 on that skew gave the
    same tree. The early sinks are leaves in lanes 0 and 2 and in the
    strip, which the late gates do not reach.
T7
    ``flow/early_leaves.tcl`` puts one buffer or delay cell in front of
    each leaf whose registers come in more than 0.05 ns before the clock's
    mean: 18 leaves took an sg13g2_buf_1 each, which brought them within
    0.04 ns of the mean: 0.164 / 0.092 ns on the flow's extraction with
    the leaves delayed after the leads (run record-compact-b's layout).
    Delayed before the leads (section 5, record-compact-b), the kept
    layout's figures are sign-off's and its parasitics' (run
    record-compact), with 19 leaves delayed: 3.136 mW, 31.258 mW, skew
    0.177 / 0.059 ns. Kept.
Tree repair
    The tree builder's own repair of standing trees, without the data
    paths, counted the SRAM leads as skew (839 ps) and changed no cell;
    not kept.

4 Pin order trials
==================

The kept layout's pins are on release 1.2's edges with the same ports, but
the pin placer chose their order along each edge from the placement, so
the order is not release 1.2's. ``flow/compact_pin_table.py`` writes a pin
table with release 1.2's order at the compact outline's positions
(``flow/compact_pins.tsv``: north pins at release 1.2's pitch centred west
of lane 0's halo, the strobes at their pitch west of it, each lane's
pixel component centred in its channel, west pins at release 1.2's least
spacing with the larger gaps shrunk by 0.817). With that table in place of
the pin placer, the placement and every stage after it change, and the
tree builder's results moved as follows (clk skew at slow / fast on the
flow's extraction; the SRAM lead check passed in each).

=====  ==========================================  ============  ==================  ==========
Trial  Tree                                        clk skew ns   Large cells         Overflow
=====  ==========================================  ============  ==================  ==========
O1     T7 (kept tree)                              0.114 /       198 buf_8,          2
                                                   0.057         60 buf_16
O2     T2 with early leaves (0.19 ns, without the  0.120 /       89 buf_8,           not read
       data paths)                                 0.061         28 buf_16
O3     T7 at 0.19 ns                               0.186 /       45 buf_8,           not read
                                                   0.085         11 buf_16
O4     O3, early leaves from 0.03 ns               0.162 /       as O3               1
                                                   0.107
O5     O4 with the grade's buffer at the root      0.188 /       as O3               0
                                                   0.092
O6     O5, late gates from 0.03 ns                 0.227 /       as O3               1
                                                   0.086
=====  ==========================================  ============  ==================  ==========

O1 and O2 carry two to three times T7's large cells; T1, with 90 buf_8
and 22 buf_16, took 3.71 mW in the clock network, so they were not taken
further. O3 is light (the project's estimate: 31.113 mW, 3.094 mW in the
clock network) but misses the skew at slow. O4 meets both skew bounds on
the flow's extraction, with 0.003 ns to the bound at fast, but lane 2's
leads were left at 0.832 and 0.823 ns by the tree stage (each macro takes
the tree's root at once, and the next chain stage moves the lead by
about 0.1 ns), and routed they reach 0.884 and 0.869 ns on the flow's
extraction, where the kept layout's leads rose by a further 0.03 ns on
sign-off's parasitics, over the bound of 0.9 ns. With the grade's buffer
at the root of the tree (O5), every lead was placed within 0.03 ns of
0.80 ns (0.745 to 0.799 ns routed on the flow's extraction, lane 2's
macros no longer out of the chains' reach, the FLW-0956 warning gone),
global routing left no gcell edge over the adjusted capacity, and the
tree stayed light, but clk skew at slow came to 0.188 ns; the late gates
moved from 0.03 ns (O6) made it 0.227 ns. With the early leaves from
0.02 ns the same 21 leaves were delayed and O5's figures repeated. O5's
early sinks (more than 0.08 ns before the mean) are 43 registers of lane
2's blend, 3 of its weight and 1 of its select, on nets that
``flow/early_leaves.tcl`` does not take (it takes only nets driven by a
tree buffer whose loads are all register clock pins); no sink comes in
more than 0.08 ns after the mean. None was signed off in
this work; the kept layout keeps the pin placer's order, and the order
is listed as open.

With ECO 3's netlist, O5's settings were built again with early leaves
from 0.03 ns that also take a leaf driven by a clock gate (a cell in front
of the gate's clock pin), and the SRAM lead placed at 0.76 ns (O7) or
0.80 ns (O8), each read with sign-off's parasitics (``--only
slack,clocks,power``) and the project's lead and clock checks. No leaf
was then more than 0.03 ns early, but the trees came out heavier: the
clock network took 4.07 and 3.94 mW and the block 32.48 and 32.23 mW,
over the goals of 3.4 and 31.6 mW. O7 left lane 0's ``u_sram_lo`` lead at
0.667 ns; O8 met the leads (0.778 to 0.820 ns) and clk skew (0.080 /
0.062 ns). The change to the early leaves was not kept.

5 Sign-off runs
===============

Each run below is ``signoff run signoff/lfva_compact.toml -j 11 --record``
on the layout that ``make compact-final`` built at eight threads in the
development build folder.

record-compact-a
    Layout C7 with tree T1 (final DEF md5 of that build not kept). 28
    checks passed; goals failed on power_mw (31.948 mW) and
    clock_power_mw (3.709 mW), and every fault ended in an error, since
    the machine's disk filled while the faults copied the project with a
    build folder of 81 GB. The build folder was cut to the released and
    derivative builds before the next run. Its record was not kept.
record-compact-b
    Layout C7 with tree T7 and the early leaves delayed after the leads
    (final DEF md5 cd0f28bc...). Goals passed (power within both goals).
    The project's SRAM lead check failed on sign-off's parasitics
    (u_lane0.u_sram_hi 0.902 ns against the bound of 0.9 ns; the lead had
    been left at 0.846 ns by the tree stage), so the run was stopped
    during its faults and the early leaves were moved before the leads.
record-compact
    The kept layout (final DEF md5 537433b2...); run record-compact-c on
    commit 93955d5 failed two items, gatesim (one of its 24 runs could not
    open the test cases, since ``make compact-pin-table``, started while
    the run went on, made the patched copy again, which removes it first)
    and the fault tree_cells_extra_buffers (forty extra buffers left the
    tree of 545 cells under the limit of 600). run record-compact, on
    commit acf1839 with sixty buffers in that fault and nothing else
    changed, is given in section 6.

6 Result
========

The kept layout is outline C7 with tree T7 (``flow/config_compact.mk``,
final DEF md5 537433b2..., the same at four and at eight threads). Its
global route leaves 2 gcell edges over the adjusted capacity (capacity 19,
usage 20, horizontal, in lane 0's band at x 684.0 to 691.2 um), with free
tracks and no edge short of tracks, so the rule of zero overflow before
detailed routing is missed by two edges; this is listed as open. The
detailed router leaves no violation.

Run record-compact, ``signoff run signoff/lfva_compact.toml -j 11
--record`` on commit acf1839 (17:55 to 18:36 UTC, 41 minutes), gave
SIGNOFF PASS lfva_compact with 30 checks passed, among them power, ir,
gatesim, the goals and 21 of 21 faults, and wrote 15 figures of the
derivative to ``runs/signoff.csv``::

   figures: bench_pixel_rate_mps=117.51 bench_latency_cycles=9 synth_cells=27472
   die_area_um2=1.8961e+06 core_area_um2=1.8658e+06 cell_area_um2=4.7733e+05
   wire_length_um=2.1707e+06 power_mw=31.258 period_ns=8.51 setup_slack_ns=0.57686
   hold_slack_ns=0.13889 timed_endpoints=14146 exceptions=10 excepted_endpoints=4628
   max_delays_ns=8.51
   SIGNOFF PASS lfva_compact: 30 passed; not applicable: frozen, rebuilt, levels, record

Its report gives clock_power_mw 3.136, ir_drop_mv 3.786 (0.32%), setup
+0.577 ns func and +1.252 ns shift at slow, hold +0.139 ns at fast,
coverage 100% of lines and branches, mutants 100% and control mutants 95%
(the survivor u_strobes.release_words_q, release 1.2's listed mutant 106).

The project's steps on the same layout and sign-off's parasitics all
passed: ``make compact-checks`` (floorplan, clocks, SRAM lead, capture,
TopMetal2, lane slack, clones, latency with fill off and on, scan shift,
four-state, spares, tree cells 545, power estimate 30.973 / 3.136 mW), the
final netlist's equivalence with the patched RTL (EQUIVALENT), ``make
compact-reports`` (clock tree report, IR estimate, hand-off read-back,
capture timing with sign-off's timing checks, outline figures) and the
run summary. The steps ran one after another beside the sign-off run and
after it, not in ``make signoff``'s lane.

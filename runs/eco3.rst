.. ======================================================================
.. eco3.rst  ECO 3, scan_en in shift and the derivative's new layout
.. ======================================================================

=========================================================
ECO 3, the shift mode's scan_en and the derivative's runs
=========================================================

Three repairs went into one layout change and one round of sign-off: the
writer's ready after a strobe that tightens the write-behind-read limit
(ECO 3), the timing of scan_en in the shift mode of every configuration,
and the planned cell count of the locked limits (32,000 cells, so that
sign-off's size check allows 48,000 synthesized cells). The runs are
named eco3-test, eco3-line-test, shift-trials, record-3.0, signoff-3.0,
record-3.0b, record-3.1, signoff-3.1 and signoff-3.1b; those that laid
out or signed off a layout are rows of the runs table.

1 The ready after a strobe (eco3-test)
======================================

Cause. The writer loads ``tile_ready_q`` from the permission of the next
beat, which read the reader's release state (``release_active_q``,
``view_next_q``, ``view_after_q``, ``release_words_q``) as registered. Those
registers take a strobe at the same edge as ``tile_ready_q``, so the ready
for cycle F+1 was judged by the reader's state from before a tcon_frame in
cycle F, and one beat of view line 1 was accepted in F+1. The frozen
scoreboard allowed exactly that beat ("a registered tile_ready cannot
follow that strobe any sooner"), so no test saw it.

Fix. ``eco/eco3.patch``, applied after ECO 2's, gives the writer the values
that the strobe unit's release registers load at the next edge. The writer
itself is unchanged: its own position and buffer terms were already the
next cycle's. The patch also adds the directed test hold_back to the bench,
run in the line ``+test=framing,underrun,hold_back`` (sign-off allows 12
bench runs, and the design file has 12), ends a failed bench run on an
error so that the simulator's exit code carries the verdict, and takes out
the scoreboard's allowance.

The test stores view line 0, releases it with panel lines 0 to 2 of 1,920
pixels and lines 3 and 4 of 8, and about 380 cycles later puts a
tcon_frame in the cycle after a third beat, so that the beat in F+1 would
be beat 0 of word w of view line 1 (F = 7876, w = 129 at seed 1). It checks
tile_ready low from F+1, one beat in F to F+3, no beat until panel line 3
reads word w, data from word w on panel lines 0 to 3, exactly 4w underrun
reads, and every pixel against the reference model.

==========================================  ===============================  ==========
Run (simulator and Verilator alike)         First errors                     Verdict
==========================================  ===============================  ==========
release 2.2's RTL, seed 1                   tile_ready is 1 in cycle 7877;   8 errors
                                            beat of view line 1 accepted in
                                            cycle 7877; word 129 of view
                                            line 0 gives zero samples on
                                            panel lines 0 to 3; 520
                                            underrun reads, 516 expected
release 2.2's RTL, seeds 2 to 5             the same                         fail
ECO 3's RTL, seeds 1 to 5                   none                             pass
ECO 3's RTL, the 12 bench lines             none                             pass
==========================================  ===============================  ==========

On release 2.2's RTL the other 11 bench lines still pass, and sign-off's
bench check (``--only design,bench`` on a scratch copy) failed on the line
``framing,underrun,hold_back`` alone. The fault ``compact_hold_back_lag``
of the derivative's sign-off plants the old outputs in the derivative's
copy and must turn its bench check to a failure in every sign-off run.

The tcon_line case (eco3-line-test). The same lag followed a tcon_line
that moves the reader on while the writer is three view lines ahead
modulo 180, which happens when the fetcher has fallen a frame behind.
The directed test hold_back_line, added to the same bench line
(``+test=framing,underrun,hold_back,hold_back_line``), stores view line
0 and stalls the fetcher at view line 1, runs the reader through short
panel lines 0 to 712 to view line 178, where tile_ready must be high (the
writer is a frame behind and not held back), resumes the fetcher, and puts
the tcon_line of panel line 716, which moves the reader to view line 179,
in the cycle of a third beat, so that the beat in s+1 would be beat 0 of
word w of view line 1 (s = 2739, w = 101 at seed 1). It checks
tile_ready low in s+1 with tile_valid high, one beat in s to s+3, 8
underrun reads on panel lines 716 to 719, no beat in the next frame until
panel line 3 reads word w and a beat within 9 cycles after it, data from
word w on panel lines 0 to 3, exactly 4w underrun reads there, STATUS
0011, and every pixel against the reference model.

==========================================  ===============================  ==========
Run (simulator and Verilator alike)         First errors                     Verdict
==========================================  ===============================  ==========
release 2.2's RTL, seeds 1 to 5             tile_ready is 1 in cycle s+1     8 errors
                                            (2740 at seed 1); a beat of
                                            view line 1 accepted in s+1
                                            with the reader on view line
                                            179; 2 beats in s to s+3; word
                                            101 of view line 0 gives zero
                                            samples on panel lines 0 to 3;
                                            408 underrun reads, 404
                                            expected
ECO 3's RTL, seeds 1 to 5                   none (412 underrun reads, 8 +    pass
                                            4 x 101)
ECO 3's RTL with compact_hold_back_lag      as on release 2.2's RTL          fail
ECO 3's RTL, the test's whole bench line    none                             pass
==========================================  ===============================  ==========

A trace at seed 1 shows ECO 3 raising tile_ready again in cycle 8980, the
cycle after the read of word 101 on panel line 3 (s+1 of that read, the
earliest that the acceptance table allows), and release 2.2's RTL in
8981. These runs used copies of the derivative's sources in a scratch
build: release 2.2's copy was made with ECO 3's patch less its RTL part.
The test was added after run signoff-3.1 had started, so signoff-3.1b
signs off the derivative with it.

Not run or not reached: TAPS = 3 and 5 (the bench takes no parameter);
view lines other than the move from 178 to 179 in the tcon_line case;
a tcon_line with the writer on v+2, which can't show the lag, since the
writer can wait there only at beat (0, 0, 0). Weaknesses of the frozen
bench seen on the way: the scoreboard counts the reader as parked from
panel line 720 on, so in a long frame it takes every word as released,
where specification section 3.5 holds the release state and the RTL
follows it; the resume check allows 9 cycles, since the data check
blocks that long, where the interface allows tile_ready low for at most 5;
and the failure messages of the bench package give picoseconds under the
unit "ns".

2 scan_en in the shift mode (shift-trials)
==========================================

The shift constraints of both clock grades held scan_en at 1 by case
analysis, so no mode timed its tree. Each trial below dropped that case
analysis, kept scan_mode at 1, and ran ``signoff run --only
slack,constrained,exceptions,sdc`` on release 1.1's final layout (and
trial S2 on the derivative's too).

====  ====================================  ==========================================
Try   Shift constraints                     Result
====  ====================================  ==========================================
S0    scan_en free, nothing else            setup -15.051 ns at slow: scan_en's delay
                                            against s_axi_aclk reaches core flops as a
                                            crossing under the 8.51 ns bound with the
                                            20 ns budget in it; 2,780 endpoints miss
S1    S0 with false paths on the two        slack passes; constrained fails (crossings
      mixed pairings through scan_en        without a bound) and exceptions fails
                                            (the two false paths match no path)
S2    S0, both clocks timed as one          constrained, exceptions, sdc pass; hold
      (crossing bounds taken off)           misses by 0.721 ns (release 1.1) and 0.545
                                            ns (derivative) on functional crossings
                                            such as ``coef_q`` into the lanes and
                                            ``event_seen_q`` into its synchronizer
S3    S2 for setup, hold between the        every item passes (kept)
      domains unchecked as in func
====  ====================================  ==========================================

S3 is physical for a scan test: both clocks come from the tester's shift
clock in phase, only scan paths capture while shifting, and no chain
crosses a domain. On release 1.1's layout scan_en's 2,780 scan enable pins
have +18.5 ns of setup and +0.294 ns of hold at fast (+0.776 ns at slow).
The flow reads only the func constraints, and the four released final DEFs
rebuilt with the change equal run signoff-2.2's byte for byte. The four
released configurations' timing figures of the record were renewed with
``--only slack,constrained,exceptions,sdc --record``: timed endpoints rose
from 13,656 to 16,436 on release 1.1 (the functional paths of the shift
mode are now timed), and the exceptions fell from 10 to 9. No slack moved.

3 The derivative's new layout (record-3.0)
==========================================

The derivative was built afresh with ECO 3's patch (27,514 synthesized
cells, 42 more than before). With the lead still placed at 0.80 ns (final
DEF md5 f7f68007...), a sign-off with ``--record`` of every check but the
faults passed, but the project's lead check failed: lane 2's macros had a
mean lead of 0.904 and 0.905 ns at slow on sign-off's parasitics, against
0.7 to 0.9 ns, where the tree stage had placed them at 0.811 and 0.818 ns
(the routed lead reads up to 0.09 ns longer). Three aims below the
window's middle were built in scratch work trees at four threads and read
with sign-off's parasitics, power, slack and clocks.

=============  ========  ===========  ===========  ==========  ============  ========
Lead aim (ns)  DEF md5   Lead means,  clk skew,    Setup,      Power /       Overflow
                         slow (ns)    slow / fast  slow (ns)   clock (mW)    (edges)
=============  ========  ===========  ===========  ==========  ============  ========
0.80           f7f68007  0.777-0.905  0.149 /      +0.526      31.525 /      2
                                      0.070                    3.222
0.78           58bd1ecf  0.788-0.859  0.180 /      +0.653      31.617 /      8
                                      0.086                    3.304
0.77           ef55b2d4  0.784-0.821  0.139 /      +0.498      31.635 /      4
                                      0.078                    3.292
0.76 (kept)    84204334  0.781-0.832  0.151 /      +0.186      31.543 /      5
                                      0.070                    3.283
=============  ========  ===========  ===========  ==========  ============  ========

Aims of 0.77 and 0.78 ns missed the derivative's power goal of 31.6 mW by
0.035 and 0.017 mW; the tree's chaotic response to the aim moves the
clock network's power by about 0.08 mW between builds. 0.76 ns is kept:
``make compact-final`` in the development folder at eight threads gave the
same DEF (84204334...). Its worst setup path runs from tcon_frame to the
tile_ready register (+0.186 ns at slow, 3.8 ns of logic in 18 levels after
the input buffer), which meets the south budget of 3.4 ns; the worst path
inside the lanes has +0.281 ns. Global routing leaves 5 gcell edges over
the adjusted capacity, none short of tracks, where the layout before ECO 3
left 2; the detailed route is clean.

Run record-3.0 is ``signoff run signoff/lfva_compact.toml -j 14 --record
--only lock,design,bench,size,placement,routing,power,slack,constrained,
exceptions,sdc,clocks,electrical,goals,record`` on that layout: every
check run passed, the goals included (power 31.543 mW, setup +0.186 ns,
hold +0.139 ns), and it wrote the derivative's rows of
``runs/signoff.csv``. The checks left out there (coverage, mutants,
gatesim, equiv, rtl, structure, crossings, macros, grid, antenna, ir, drc,
lvs, corners, parasitics and the faults) passed on the 0.80 ns layout of
the same netlist, the faults aside, and run in full in the clean run
signoff-3.0.

4 The clean run (signoff-3.0)
=============================

Run signoff-3.0 is ``make signoff`` in a fresh clone of the release
commit de55726 under ``/var/cache`` with an empty build folder and the
defaults (eight threads for the layout flow, three lanes of five threads
for the sign-off command). It started at 02:27 UTC. The five builds took
eight minutes and gave the final DEFs of run signoff-2.2 for the four
released configurations byte for byte (44e71b4c..., 4ee309c4...,
1a412a21..., 0bf0f1a6...) and record-3.0's for the derivative
(84204334...).

======================================  ==============  ==============  ==========================
Step                                    Lane            Ended (UTC)     Verdict
======================================  ==============  ==============  ==========================
Sign-off of lfva (release 1.1)          release         03:16, 41 min   SIGNOFF PASS, 30 passed
Sign-off of lfva_135 (the grade)        grade           03:42, 67 min   SIGNOFF PASS, 31 passed
Sign-off of lfva_135_eco2 (ECO 2)       compact         03:53, 78 min   SIGNOFF PASS, 31 passed
Sign-off of lfva_eco1 (ECO 1)           release         04:41           SIGNOFF PASS, 31 passed
Sign-off of lfva_compact (release 3.0)  compact         05:20, 87 min   SIGNOFF FAIL, 29 passed,
                                                                        faults 21 of 22
======================================  ==============  ==============  ==========================

In each run the lock check was not applicable, since the clone has no
locked files beside it; ``signoff run --only lock`` of each configuration
in the development checkout at the same commit passed (run lock-3.0).

The derivative failed on its faults item alone. The fault
tree_cells_extra_buffers adds 60 clock buffers to the final DEF and must
turn the project's tree-cell check from a pass to a failure, but the
check failed on the clean layout already::

    FAIL: 604 tree cells, above the limit of 600

The layout rebuilt with ECO 3's netlist has 592 clock buffers and 12
gates, where the layout before ECO 3 had 545 tree cells, and the tree-cell
check had not been run on it before the release run. Its other checks and
goals passed: power 31.543 mW, clock network 3.283 mW, setup +0.186 ns,
hold +0.139 ns, the leads and clk skew as record-3.0, and the fault
compact_hold_back_lag failed the bench as it must ("tile_ready is 1 in
cycle 108640, after tcon_frame in cycle 108639").

Lead aims of 0.74, 0.75 and 0.79 ns, and 0.76 ns placed within 0.02 or
0.04 ns, gave 602 to 606 tree cells (final DEFs 8420e550..., 07ab0282...,
9086d3d6..., 247cd414..., b04c489b...). The 23 early leaves that the tree
stage delays each take one cell, so their margin was raised:

============  ========  ==========  ===========  ==========  ==========  ========
Early-leaf    DEF md5   Leaves      Tree cells   clk skew,   Setup,      Power
margin (ns)             delayed                  slow/fast   slow (ns)   (mW)
============  ========  ==========  ===========  ==========  ==========  ========
0.05          84204334  23          604          0.151 /     +0.186      31.543
                                                 0.070
0.07 (kept)   bef2ebd3  19          600          0.157 /     +0.247      31.518
                                                 0.080
0.08          fde80036  10          591          not read    +0.684      31.702
============  ========  ==========  ===========  ==========  ==========  ========

From 0.07 ns the tree keeps to its 600 cells, and the leads (0.741 to
0.889 ns a flop, every macro's mean inside 0.7 to 0.9 ns), skew, power
and timing meet their targets; from 0.08 ns the power goal is missed.
Global routing of the kept layout leaves 7 gcell edges over the adjusted
capacity, none short of tracks. ``make compact-final`` in the development
folder at eight threads gave the same DEF (bef2ebd3...).

Run record-3.0b is ``signoff run signoff/lfva_compact.toml -j 13 --record``
on commit 0993bf1, on that layout, with ``make compact-checks`` beside it
on its parasitics. Every check but the faults passed (setup +0.247 ns,
shift +0.954 ns, hold +0.136 ns, power 31.518 mW, clock network 3.280
mW, IR drop 1.96 mV, DRC and LVS clean); it was stopped at 06:47 UTC
while its faults ran, and so were the project's checks after the
four-state simulation (the latency with fill on, the spare cells, the
tree's cells and the power estimate). The own checks that had run passed:
floorplan, clocks (clk skew 0.157 / 0.080 ns), SRAM leads (0.741 to
0.889 ns, hold into the macros +0.444 / +0.136 ns), capture distance
(54.5 um), TopMetal2, lane slack, clones, latency (9 cycles), scan shift
and four-state. The tree-cell check passed on the same DEF in the
scratch build (600 cells).

In run signoff-3.0 every own step of release 1.1, the grade and ECO 2
passed, and ECO 1's arrival check failed on release 1.2's listed miss as
in every release run since release 1.2. The four released configurations'
sign-offs and own steps ended at 06:26, 4.0 hours after the start; the
derivative's own steps, on the layout that failed, ran on after it.

5 The release runs (record-3.1, signoff-3.1, signoff-3.1b)
==========================================================

Run record-3.0b had been stopped before it wrote its figures, so run
record-3.1 is ``signoff run signoff/lfva_compact.toml -j 4 --record --only
placement,routing,power,slack,exceptions,constrained,size`` on the same
layout in the development folder (commit c5f58ac). Every check run passed,
and it wrote the derivative's rows of ``runs/signoff.csv`` (commit
94da890):

==================  ==================  ==================
Figure              record-3.0          record-3.1
==================  ==================  ==================
Final DEF           84204334...         bef2ebd3...
Setup, func, slow   +0.186 ns           +0.247 ns
Hold, fast          +0.139 ns           +0.136 ns
Power, typical      31.543 mW           31.518 mW
Cell area           478,755 um2         478,631 um2
Wire length         2,187,270 um        2,184,980 um
==================  ==================  ==================

Run signoff-3.1 is ``make signoff`` with the defaults in a fresh clone of
commit c5f58ac under ``/work``, beside the locked files, with an empty
build folder. It started at 07:07 UTC; the five builds took ten minutes
and gave the final DEFs of run signoff-2.2 for the four released
configurations byte for byte and bef2ebd3... for the derivative.

======================================  ==============  ==============  ==========================
Step                                    Lane            Ended (UTC)     Verdict
======================================  ==============  ==============  ==========================
Sign-off of lfva (release 1.1)          release         07:57           SIGNOFF PASS, 31 passed
Sign-off of lfva_135 (the grade)        grade           08:37           SIGNOFF PASS, 32 passed
Sign-off of lfva_135_eco2 (ECO 2)       compact         08:42           SIGNOFF PASS, 32 passed
Sign-off of lfva_eco1 (ECO 1)           release         09:25           SIGNOFF PASS, 32 passed
Sign-off of lfva_compact (release 3.1)  compact         09:53           SIGNOFF PASS, 31 passed,
                                                                        faults 22 of 22
Last own step                           grade, compact  11:09           every step passed but
                                                                        eco1-checks
======================================  ==============  ==============  ==========================

The lock check passed in each of the five. ECO 1's arrival check failed on
release 1.2's listed miss, as in every release run since release 1.2, so
``make signoff`` ended with exit status 1 after 4.04 hours; every other own
step of the five configurations passed. The derivative's figures equal
record-3.1's: setup +0.247 ns func and +0.954 ns shift at slow, hold
+0.136 ns, power 31.518 mW with 3.280 mW in the clock network, IR drop
1.96 mV, 117.51 Mpixel/s and 9 cycles; the fault tree_cells_extra_buffers
now fails the tree-cell check as it must, on a clean layout of 600 tree
cells.

ECO 3's test of the tcon_line case (section 1) came in after signoff-3.1
had started. It changes the derivative's bench alone; synthesis reads the
RTL, so no layout stage restarts. Run signoff-3.1b built and signed off the
derivative alone in a fresh clone of the release commit 9493b53 under
``/work``: ``make compact-final`` (08:40 to 08:42 UTC, final DEF
bef2ebd3...), ``signoff run signoff/lfva_compact.toml -j 5`` (SIGNOFF
PASS at 09:54, 31 passed, the bench's 16 items with the line
``framing,underrun,hold_back,hold_back_line``, mutants 30 of 30 and 19 of
20, 22 of 22 faults, the record within 2% of ``runs/signoff.csv`` on 17
figures), and the derivative's own steps (``make compact-checks
compact-equivalence-final compact-reports compact-summary``), which all
passed by 11:16: floorplan, clocks (clk skew 0.157 / 0.080 ns), SRAM
leads (0.741 to 0.889 ns, hold into the macros +0.444 / +0.136 ns),
capture (54.5 um), TopMetal2, lane slack, clones, latency with fill off
and on (9 cycles on the RTL and the routed netlist), scan shift (8 chains,
326 to 368 flops), four-state, spare cells (572 in 44 groups, 1.79%,
at most 173.5 um from a site), 600 tree cells, the power estimate (31.233
mW, 3.280 mW in the clock network) and the final netlist proved equal to
the patched RTL. The two runs overlapped on the machine's 15 cores.

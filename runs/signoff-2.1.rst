.. ======================================================================
.. signoff-2.1.rst  Sign-off of the 135 MHz grade, release 2.1
.. ======================================================================

============================
signoff-2.1 and signoff-2.1b
============================

1 Runs
======

Run signoff-2.1 is ``make signoff`` in a fresh clone of commit 5244586, the
release commit, with an empty build folder and no other input (``JOBS=12``
for the sign-off command, eight threads for the layout flow). It built
release 1.1 from synthesis to GDS, ECO 1 on that database and the grade from
the patched copy's RTL in ``build/lfva135``, and then signed off each in
turn, each followed by its own checks, final equivalence, reports and
summary. It started at 22:11 UTC, and its sign-off runs ended at 22:45
(release 1.1), 23:46 (ECO 1) and 01:15 (the grade), 184 minutes after its
start. It was stopped while the grade's own steps were running, in
their latency check, so run signoff-2.1 gives no result for them.

Run signoff-2.1b is the same ``make signoff`` in another fresh clone of
commit 5244586 with an empty build folder, run in full. It started at
01:30 UTC and ended at 05:06, 216 minutes later; its sign-off runs ended
at 01:59 (release 1.1), 02:54 (ECO 1) and 04:22 (the grade), and the
grade's own steps (g135-checks, g135-equivalence-final, g135-reports,
g135-summary) took the last 44 minutes. It wrote the same three final
DEFs and the same three verdicts as run signoff-2.1, and every step of the
grade passed (section 6). Its exit status is 2, from ECO 1's arrival check
alone, as in runs signoff-1.2, signoff-2.0 and signoff-2.1.

In both runs release 1.1's and ECO 1's final DEFs came out identical byte
for byte to those of runs signoff-1.2 and signoff-2.0 (md5 44e71b4c... and
4ee309c4...), and the grade's to that of run record-2.1 (md5 1a412a21...).
Release 1.1 and ECO 1 were signed off as in those runs. The verdicts of
both runs are:

.. code-block:: text

   SIGNOFF PASS lfva: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS lfva_eco1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS lfva_135: 32 passed; not applicable: rebuilt, levels

In both runs release 1.1's steps all passed. Of ECO 1's steps, eco1-checks
failed on its arrival check alone, which measures release 1.2's listed
miss, as in runs signoff-1.2 and signoff-2.0; the ECO's other checks and
steps passed.

The grade's sign-off report of run signoff-2.1 is given below. Its items
and figures are those of run record-2.1 on the same layout, the record
item now compared with runs/signoff.csv; run signoff-2.1b's report has the
same items passed, with other run times (drc 1,409 s, faults 1,789 s).

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 37 s
   PASS  grid         7 of 7 items passed, 103 s
   PASS  crossings    9 of 9 items passed, 110 s
   PASS  placement    3 of 3 items passed, 114 s
   PASS  antenna      1 of 1 items passed, 116 s
   PASS  equiv        6 of 6 items passed, 117 s
   PASS  bench        16 of 16 items passed, 138 s
   PASS  coverage     3 of 3 items passed, 140 s
   PASS  macros       7 of 7 items passed, 140 s
   PASS  parasitics   3 of 3 items passed, 145 s
   PASS  electrical   19 of 19 items passed, 147 s
   PASS  slack        39 of 39 items passed, 148 s
   PASS  corners      12 of 12 items passed, 149 s
   PASS  frozen       4 of 4 items passed, 188 s
   PASS  constrained  19 of 19 items passed, 224 s
   PASS  clocks       16 of 16 items passed, 224 s
   PASS  exceptions   3 of 3 items passed, 224 s
   PASS  sdc          23 of 23 items passed, 225 s
   PASS  gatesim      24 of 24 items passed, 322 s
   PASS  routing      6 of 6 items passed, 323 s
   PASS  power        4 of 4 items passed, 336 s
   PASS  mutants      2 of 2 items passed, 406 s
   PASS  ir           2 of 2 items passed, 407 s
   PASS  rtl          7 of 7 items passed, 449 s
   PASS  lvs          10 of 10 items passed, 479 s
   PASS  drc          3 of 3 items passed, 1420 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       14 of 14 items passed, 1830 s
   PASS  record       17 of 17 items passed, 0 s


2 Timing
========

Sign-off's slack on the grade by mode and corner is given below, with
release 2.0's (run signoff-2.0) beside it.

============  ===================  ===================  ===================  ===================
Mode          Setup slow           Setup fast           Hold slow            Hold fast
============  ===================  ===================  ===================  ===================
func          +0.536 (+0.384) ns   +2.157 (+2.258) ns   +0.320 (+0.291) ns   +0.129 (+0.124) ns
shift         +1.027 (+1.297) ns   +4.844 (+5.110) ns   +0.383 (+0.409) ns   +0.129 (+0.137) ns
============  ===================  ===================  ===================  ===================

The worst functional path runs from lane 2's weight stage 2
(``fraction_2``) through 31 cells to its stage 3 (``horner_3``). The worst
shift path runs from rst_n through its reset tree to lane 0's settings
clock gate, +1.027 ns of the 7.40 ns bound, where release 2.0's tightest
was a port reset's data pin at +1.297 ns. The worst hold path at fast runs
from scan_in[2] into lane 0's weight stage 3.

The project's lane-stage check gives the worst setup slack of each lane
stage at slow on sign-off's parasitics (ns).

=================  =========  =========  =========  =========  =======================
Stage              Lane 0     Lane 1     Lane 2     Endpoints  Registers
=================  =========  =========  =========  =========  =======================
u_weight stage 2   +0.971     +1.061     +0.771     171        fraction_2, horner_2
u_weight stage 3   +0.719     +0.749     +0.536     234        fraction_3, horner_3
u_weight other     +0.746     +0.665     +0.650     144
u_blend stage 7    +3.377     +2.960     +3.030     24         level_7
u_blend stage 8    +6.394     +6.279     +6.278     24         level_8
u_blend other      +0.636     +0.682     +0.661     204
u_phase other      +0.624     +0.620     +0.557     147
u_select stage 2   +6.215     +4.784     +3.537     12         view_2
u_select stage 3   +6.386     +6.391     +6.411     12         view_3
u_select other     +0.648     +0.641     +0.615     489
other              +4.661     +4.512     +4.507     603
=================  =========  =========  =========  =========  =======================

Every lane stage gained 0.1 to 0.3 ns on release 2.0, whose worst was lane
1's weight stage 3 at +0.384 ns.

The register domain's worst paths (``make g135-register-paths``, sign-off's
parasitics) are given below with s_axi_aclk at the SDC's 14.80 ns and at
the specification's 17.02 ns. Release 2.0 recorded none.

=====================  ==============  ==============  ==============  =============================================
Group                  14.80 ns, slow  17.02 ns, slow  Fast, both      Worst path at slow
=====================  ==============  ==============  ==============  =============================================
Register to register   +12.692 ns      +14.912 ns      +0.534 ns       u_axi_reset.delay2_q to a RESET_B of rdata_q
AXI inputs to          +1.604 ns       +3.824 ns       +0.186 ns       s_axi_awaddr[2] to u_regs.kx_q[20]
registers
Registers to outputs   +3.855 ns       +6.075 ns       +0.281 ns       u_regs.awready_q to s_axi_awready
Register to core       +4.507 ns       +4.507 ns       no path         u_regs.coef_q[80] to lane 2's coef_flipped
Core to register       +5.697 ns       +5.697 ns       no path         u_settings.event_request_q[0] to its
                                                                       synchronizer
=====================  ==============  ==============  ==============  =============================================

The tightest register-domain path is the west input budget: of the 6.05 ns
that 8.5 ns leaves at 14.80 ns, the path to the register file uses 4.45 ns.
The crossings are bounded by one core period whatever the register clock,
and have no hold check.

3 Clock tree and power
======================

The clock tree (``make g135-check-tree-cells`` and the clock-tree report
on sign-off's parasitics) holds 573 buffers and 12 clock gates, 585 cells
against 600: 501 buffers on clk, the macros' branch, the root buffer and the
late gate's buffer included, and 71 on s_axi_aclk. Its figures are listed
below with release 2.0's.

==============================================  ====================  ====================
Figure                                          Release 2.0           Release 2.1
==============================================  ====================  ====================
Tree cells (buffers, gates)                     567 (555, 12)         585 (573, 12)
Buffers sg13g2_buf_16 / buf_8 / buf_4 / buf_2   12 / 64 / 66 / 339    10 / 61 / 38 / 398
clk mean flop arrival at slow, derated / plain  1.825 / 1.738 ns      1.761 / 1.677 ns
clk mean flop arrival at fast, derated / plain  0.745 / 0.710 ns      0.758 / 0.722 ns
clk skew at slow, derated / plain               0.196 / 0.187 ns      0.172 / 0.164 ns
clk skew at fast, derated / plain               0.092 / 0.088 ns      0.084 / 0.080 ns
s_axi_aclk mean arrival at slow, derated        0.700 ns              0.881 ns
SRAM leads, macro means at slow                 0.805 to 0.857 ns     0.811 to 0.854 ns
Hold into the macros, slow / fast               +0.291 / +0.124 ns    +0.320 / +0.143 ns
Largest slew at a flop clock pin, slow          0.175 ns              0.174 ns
==============================================  ====================  ====================

The power and the static drop, by sign-off and by the project's own
estimates (``make g135-check-power`` at typical with the workload's
activity; ``make g135-reports`` for the drop), are given below.

==============================================  ====================  ====================
Figure                                          Release 2.0           Release 2.1
==============================================  ====================  ====================
Power, sign-off (workload, typical)             no figure             36.644 mW
Clock network, sign-off                         no figure             3.837 mW
Power, project's estimate                       36.39 mW              36.309 mW
Clock network, project's estimate               3.84 mW               3.837 mW
Static drop, sign-off, every TopMetal1 strap    no figure             0.72 mV (0.06%)
Static drop, estimate, straps at both ends      1.46 mV               1.54 mV
Static drop, estimate, one chip strap           3.54 mV               3.64 mV
==============================================  ====================  ====================

The trunk rule holds on every trunk net: ``make trunk-coupling`` on the
final DEF and sign-off's slow SPEF gives 134 trunk nets with 50,450 um of
wire, 6,421 fF to ground and 2.28 fF of coupling to signal nets, against
release 2.0's 113 nets, 49,886 um, 6,312 fF and 1.21 fF, and release 1.2's
60.65 fF. The late gate's and the macros' chains joined the trunk.

Both power figures count the register domain at the testbench's 67.5 MHz.
The estimate reads 0.34 mW below sign-off in all and the same in the clock
network; on release 1.2 it read 0.29 mW below.

4 Clones
========

The clone record (``make g135-check-clones``) gives each cloned register's
loads through buffers, without scan, on the final netlist, with the
fanout of each copy's own output pin, listed below with the loads that one
register would have.

==================================  ======  ==============  ===========  ===========
Register                            Copies  Fanout, final   Loads each   One register
==================================  ======  ==============  ===========  ===========
u_strobes.pixel_valid_lane_q        3       3 to 4          3 to 4       10
u_strobes.pixel_read_lane_q         3       3               24           72
u_strobes.read_addr_lane_q          27      1 to 2          1            27
u_strobes.read_zero_lane_q          3       2 to 3          2            6
u_strobes.line_start_lane_q         3       1               28 to 29     85
u_strobes.frame_start_lane_q        3       1               1            3
u_settings.settings_load_lane_q     3       1 to 2          1 to 2       4
u_settings.fill_load_lane_q         3       1               1            3
==================================  ======  ==============  ===========  ===========

As in release 2.0, repair split the read strobe's 24 loads a copy behind
buffers and hung the line start's loads a copy on one buffer each.

5 Cells and utilization
=======================

The final layout's cells by kind are given below.

=======================  ===========  ===========
Kind                     Release 2.0  Release 2.1
=======================  ===========  ===========
Flops                    2,861        2,861
Clock tree               567          585
Reset tree buffers       227          227
Other buffers            3,266        3,031
Inverters                4,253        4,239
Delay cells              9            10
Logic                    21,220       21,234
Tie cells                1,574        1,564
Spare cells and ties     900          900
Antenna diodes           50           54
SRAM macros              6            6
All but fill             34,933       34,711
=======================  ===========  ===========

The utilization is 57.8% with the spare cells and 57.2% without (57.9% and
57.3% in release 2.0), in the unchanged die of 2,483,473 um2. Synthesis
gave 27,542 cells (27,532), and sign-off counts 26,939 logic cells.

6 Checks
========

Release 1.1's steps (checks, final equivalence, formal, reports, summary)
passed in runs signoff-2.1 and signoff-2.1b, and ECO 1's passed but for the
arrival check (section 1). In run signoff-2.1b every step of the grade
passed, as its log gives them:

.. code-block:: text

   === g135-checks passed
   === g135-equivalence-final passed
   === g135-reports passed
   === g135-summary passed
   build/checks/signoff.log:SIGNOFF PASS lfva: 31 passed; not applicable: frozen, rebuilt, levels
   build/checks/eco1/signoff.log:SIGNOFF PASS lfva_eco1: 32 passed; not applicable: rebuilt, levels
   build/checks/lfva_135/signoff.log:SIGNOFF PASS lfva_135: 32 passed; not applicable: rebuilt, levels

g135-checks ran every own check of the grade on sign-off's parasitics:
floorplan and scan, clocks (clk skew 0.172 ns at slow and 0.084 ns at
fast, derated, against 0.184 and 0.110 ns; mean arrival 1.761 ns at slow),
SRAM lead (worst hold into the macros +0.143 ns
at fast), capture distance, TopMetal2, lane-stage slack, clones, latency
with fill off and on (9 cycles on the RTL and the routed netlist, both),
scan shift, four-state, spare cells (650, 2.02%), tree cells (585 against
600) and the power estimate (36.309 mW, clock network 3.837 mW). The
final-netlist equivalence was EQUIVALENT. g135-reports wrote the
register-domain paths (the figures of section 2), the clock tree report,
the IR estimate (1.54 mV with straps at both ends, 3.64 mV with one
strap), the hand-off views with their read-back (the LEF against the
layout without differences, the Liberty views within 0.15 ns of the block
once the tree latency is taken off) and the capture-mode timing
(crossings, slack, constrained, clocks and exceptions passed; setup
+0.536 ns, hold +0.129 ns). g135-summary collected the three verdicts.

These steps had run once before on the same final DEF (md5 1a412a21...)
and run record-2.1's parasitics in the development build folder, and gave
the same figures there; the summary step there failed for want of make
signoff's logs. The figures of sections 2 to 5 are those of run
signoff-2.1b.

7 Open
======

- The clk skew at slow keeps 0.012 ns of margin; the rebuild's trials
  moved it between 0.162 and 0.189 ns with small changes of the tree's
  loads, and the late capture and settings gates' registers stay the
  latest (``lfva135-rebuild.rst``, section 5).
- Mutant 5 survives at the grade's periods (29 of 30), as in release 2.0.
- Both power figures count the register domain at 67.5 MHz.
- Release 1.2's arrival miss (``eco1.rst``) and the items carried over from
  release 2.0 stand as listed in the README.

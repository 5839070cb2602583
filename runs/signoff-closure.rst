.. ======================================================================
.. signoff-closure.rst  Sign-off at the frozen outline from a fresh clone
.. ======================================================================

===============
signoff-closure
===============

1 Run
=====

``make signoff`` ran once in a fresh clone of commit ab42929, with an empty
build folder, eight threads and no other input. It rebuilt the block from
synthesis to GDS inside the outline frozen in ``flow/config.mk``, ran the
whole sign-off against the locked limits, which now hold the die-area goal,
and then the steps that follow it in the same target: the project's ten own
checks, the equivalence of the final netlist with the RTL, the proof on
mutant 106, the reports (clock tree, IR estimate, hand-off read-back and the
capture mode) and the summary. Every step passed, so the target ended with
exit status 0. The layout is the same as that of signoff-final.

The run took 41 minutes in all: about a minute for the layout, 31 minutes
for the sign-off run (DRC 22 minutes, faults 8 minutes), and 10 minutes for
the steps after it.

2 Sign-off
==========

The sign-off report's lines are given below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 16 s
   PASS  grid         7 of 7 items passed, 44 s
   PASS  antenna      1 of 1 items passed, 47 s
   PASS  equiv        6 of 6 items passed, 55 s
   PASS  coverage     3 of 3 items passed, 63 s
   PASS  placement    3 of 3 items passed, 65 s
   PASS  macros       7 of 7 items passed, 71 s
   PASS  crossings    9 of 9 items passed, 75 s
   PASS  bench        16 of 16 items passed, 81 s
   PASS  electrical   19 of 19 items passed, 147 s
   PASS  parasitics   3 of 3 items passed, 148 s
   PASS  slack        39 of 39 items passed, 151 s
   PASS  corners      12 of 12 items passed, 154 s
   PASS  exceptions   3 of 3 items passed, 249 s
   PASS  clocks       16 of 16 items passed, 249 s
   PASS  constrained  19 of 19 items passed, 249 s
   PASS  sdc          23 of 23 items passed, 250 s
   PASS  routing      6 of 6 items passed, 323 s
   PASS  power        4 of 4 items passed, 358 s
   PASS  gatesim      24 of 24 items passed, 433 s
   PASS  rtl          7 of 7 items passed, 457 s
   PASS  ir           2 of 2 items passed, 461 s
   PASS  lvs          10 of 10 items passed, 504 s
   PASS  mutants      2 of 2 items passed, 522 s
   PASS  drc          3 of 3 items passed, 1338 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       10 of 10 items passed, 500 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lfva: 31 passed; not applicable: frozen, rebuilt, levels

The goals check now holds three items, the die area among them (2,483,473
um2 against at most 2,483,500). The notes of the report are those of
signoff-final: 508 of 10,093 compare points of the rtl check rest on 20,000
random cycles, the shift-mode entry of the resets is listed with its reason
and not verified, the IR check feeds every TopMetal1 pin, the kit's RC rules
are nominal only, and mutant 106 survives.

3 Steps after the sign-off run
==============================

The steps of ``make signoff`` after the sign-off run ended as below.

.. code-block:: text

   floorplan_check: PASS
   clock_report: PASS at slow, fast, typical
   sram_clock_lead: PASS at slow, fast
   capture_distance: PASS
   topmetal2_check: PASS
   lane_stage_slack: PASS
   clone_record: PASS
   latency_check: PASS (9 cycles on both)
   scan_shift_sim: PASS
   xstate_sim: PASS
   === checks passed
   === equivalence-final passed
   SBY [build/formal/mutant106/equal] summary: successful proof by k-induction.
   SBY [build/formal/mutant106/equal] DONE (PASS, rc=0)
   SBY [build/formal/mutant106/differ] DONE (FAIL, rc=0)
   === formal passed
   === reports passed
   === summary passed

The equivalence run proved the final netlist, with scan_en held at 0 and the
scan outputs taken off, equal to the RTL, with the six macros compared at
their pins and the 82,128 fill and decap instances dropped; it ended with
exit status 0 after 1.5 minutes (excerpt in ``tools/logs``). This covers the partial sums of the blend multipliers that the sign-off rtl
check leaves to random cycles. The mutant proof passed by k-induction, and its
failing counterpart gave the expected counterexample at tile_ready. In the
capture mode the sign-off command's timing checks passed. The verdict reads
PARTIAL because only these checks were asked for. The worst capture figures
are the recovery of rst_n, +1.339 ns at slow, and hold, +0.138 ns at fast,
the same paths as in shift.

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 12 s
   PASS  slack        57 of 57 items passed, 50 s
   PASS  constrained  26 of 26 items passed, 85 s
   PASS  clocks       24 of 24 items passed, 85 s
   PASS  exceptions   3 of 3 items passed, 85 s
   SIGNOFF PARTIAL lfva (not signed off): 5 passed; not run: lock, design, ...

4 Worst paths
=============

The worst path of each mode is given below, setup at the slow corner and hold
at the fast corner, from the sign-off run's timing reports.

=====  =====  ==================================  ====================================  =======
Mode   Check  Start                               End                                   Slack
=====  =====  ==================================  ====================================  =======
func   setup  u_lane1.u_weight.g_tap[0].          u_lane1.u_blend.partial[20]           +0.813
              weight[3]
shift  setup  rst_n (port)                        u_lane0.coef_flipped[16], RESET_B     +1.339
func   hold   u_writer.head_data_q[2]             u_lane0.u_sram_lo.u_macro, A_DIN[2]   +0.131
shift  hold   u_lane2.coef_flipped[41]            u_lane2.u_weight.g_tap[0].            +0.138
                                                  horner_3[16], SCD
=====  =====  ==================================  ====================================  =======

What limits each is listed below.

- func setup: the product of a tap's weight and its sample in the blend. Its
  data path holds 35 cells and takes 7.05 ns of the 8.51 ns period, and the
  capture flop's clock arrives 0.14 ns before the launch flop's, with 0.25 ns
  of uncertainty and 0.33 ns of setup.
- shift setup: in shift and capture, scan_mode bypasses the reset
  synchronizer, so rst_n reaches every reset pin under an 8.51 ns bound that
  ignores the clock latency. The flow's repair built that net as a chain of
  about 25 buffers (5.3 ns from the pin to the last reset pin). At 40 ns
  shift the bound is met with 1.339 ns left. A balanced reset tree would
  leave more, and is later work.
- func hold: write data into a macro. The macro's hold time on A_DIN is
  0.38 ns. The clock lead brings the macro's clock 0.25 ns before the
  writer's, which covers most of it, and hold repair added one buffer
  (hold9035).
- shift hold: a direct scan connection from Q to the next flop's SCD, whose
  clock comes 0.10 ns later from another branch of the tree.

5 Lane stages
=============

The worst setup slack of each lane stage at the slow corner is given below in
ns (the project's lane-slack check on the sign-off parasitics).

==================  =======  =======  =======  =========  ============================
Stage               Lane 0   Lane 1   Lane 2   Endpoints  Registers
==================  =======  =======  =======  =========  ============================
u_select stage 2    6.834    6.549    5.744    12         view_2
u_weight stage 2    1.577    1.495    1.760    171        fraction_2, horner_2
u_select stage 3    7.469    7.541    7.277    12         view_3
u_weight stage 3    1.017    1.180    1.143    234        fraction_3, horner_3
u_blend stage 7     4.802    4.884    4.723    24         level_7
u_blend stage 8     7.545    7.532    7.523    24         level_8
u_blend other       0.906    0.813    0.905    177
u_phase other       0.931    1.201    0.935    147
u_select other      1.663    1.646    1.723    489
u_weight other      1.022    0.955    0.901    144
other               6.614    5.856    5.848    576
==================  =======  =======  =======  =========  ============================

6 Clone record
==============

The loads of each cloned register before and after cloning, counted through
buffers with the scan connections left out, are given below (the project's
clone record on the final netlist).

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

7 Latency
=========

The latency was measured as below.

======================================  ==================  ================
Measurement                             Design              Cycles
======================================  ==================  ================
Sign-off bench, +test=workload          RTL                 9 on every pixel
Project's latency check                 RTL                 9
Project's latency check                 routed netlist      9
======================================  ==================  ================

8 Clock tree
============

The tree holds 898 buffers, no inverters, and 6 clock gates, for 2,774 flops
and 6 macro clock pins. Its buffers by clock and level are given below
(``make clock-tree-report``).

=====================================  =======  ======  =====  =====  ==============
Branch                                 Buffers  Levels  Flops  SRAMs  Leaf fanout
                                                                      min/mean/max
=====================================  =======  ======  =====  =====  ==============
clk, ungated                           498      9       1,516  6      1 / 3.76 / 6
clk, behind u_lane0.u_settings_gate    76       4       192    0      1 / 3.15 / 6
clk, behind u_lane1.u_settings_gate    66       4       192    0      1 / 3.49 / 7
clk, behind u_lane2.u_settings_gate    75       4       192    0      1 / 3.10 / 5
clk, behind u_lane0 capture gate       41       3       128    0      1 / 3.76 / 5
clk, behind u_lane1 capture gate       39       3       128    0      2 / 4.00 / 6
clk, behind u_lane2 capture gate       37       3       128    0      1 / 4.13 / 6
clk, all                               832      -       2,476  6      1 / 3.65 / 7
s_axi_aclk                             66       3       298    0      3 / 5.32 / 7
all clocks                             898      -       2,774  6      1 / 3.78 / 7
=====================================  =======  ======  =====  =====  ==============

On the ungated clk branch, levels 1 to 9 hold 1, 3, 14, 6, 5, 11, 59, 372
and 27 buffers. The macros and the six gates hang on level 3 and 4 taps,
which gives the macros their clock lead. On s_axi_aclk the three levels hold
2, 8 and 56 buffers.

The insertion delay at the sinks is given below in ns, without derates.

============  ======  =========================  ======  ================
Clock         Corner  Flops, min / mean / max    Skew    SRAM clock pins
============  ======  =========================  ======  ================
clk           slow    1.425 / 1.499 / 1.601      0.176   0.702 to 0.745
clk           fast    0.595 / 0.637 / 0.700      0.105   0.302 to 0.354
s_axi_aclk    slow    0.570 / 0.586 / 0.605      0.035
s_axi_aclk    fast    0.248 / 0.256 / 0.265      0.016
============  ======  =========================  ======  ================

The clock tree draws 4.204 mW of the workload's 32.327 mW (13.0%), its
buffers 4.184 mW and the gates 0.020 mW. The flops draw 11.531 mW and the
macros 5.544 mW, each including what their clock pins take, which the power
figures do not split.

Leaves hold 3.78 sinks on average and 7 at most, so the Liberty fanout limit
of 8 binds the branching above the leaves, not the leaves. A tree built
with that limit raised to 16 placed 82 fewer buffers (9%, about 0.2 mW) with
the same slew, but left 56 clock nets above 8 loads, which sign-off's
electrical check forbids (``clock-tree.rst``). The tree stays as it is.

9 Against signoff-final
=======================

The main figures against signoff-final are listed below.

==================================  ===================  ===================
Figure                              signoff-final        signoff-closure
==================================  ===================  ===================
Commit                              ff5fddb, 8eb44b6     ab42929
Build                               clean build, then    fresh clone, empty
                                    a second run         build, one run
Sign-off verdict                    PASS (second run)    PASS
Die area (locked goal 2,483,500)    2,483,473 um2        2,483,473 um2
Setup slack, func, slow             +0.813 ns            +0.813 ns
Setup slack, shift, slow            +1.339 ns            +1.339 ns
Hold slack, func, fast              +0.131 ns            +0.131 ns
Hold slack, shift, fast             +0.138 ns            +0.138 ns
Clock skew, clk, slow               0.184 ns             0.184 ns
SRAM clock lead, slow (mean)        0.783 to 0.818 ns    0.783 to 0.818 ns
Worst capture distance              91.0 um              91.0 um
Placed cells                        33,493               33,493
Wire length                         2.166 m              2.166 m
Power, workload                     32.33 mW             32.33 mW
IR drop                             0.04%                0.04%
DRC markers                         0                    0
Final netlist equivalence           not run              proved
Mutant 106                          survives             survives, proved
                                                         equal
Capture mode                        not timed            timing checks pass
==================================  ===================  ===================

10 Not checked or only in part
==============================

The capture mode is timed but not signed off, since the locked limits hold
no figures for it, so its SDC is not compared with them. The step from the
ports of the strobe unit and writer to the block's ports in the proof on
mutant 106 is argued, not proved. The kit's density rules were not run, the
macros are black boxes to DRC and LVS, power leaves out glitches, the IR
check feeds every TopMetal1 pin, and the chip-strap IR figures are the
project's static estimate. The summary of ``make signoff`` reads the launch
clock of each worst path from the first pin named CLK, which in the shift
hold path is a clock gate's output, so the launch times above were read from
the timing reports themselves.

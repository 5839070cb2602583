.. ======================================================================
.. signoff-1.1.rst  Sign-off of release 1.1 from a fresh clone
.. ======================================================================

===========
signoff-1.1
===========

1 Run
=====

``make signoff`` ran once in a fresh clone of commit 5d8cffc, with an empty
build folder, eight threads and no other input. It rebuilt the block from
synthesis to GDS with the clock tree of release 1.1 (specification, section
11.5), ran the whole sign-off against the locked limits and the recorded
figures, and then the project's ten own checks, the equivalence of the final
netlist with the RTL, the proof on mutant 106, the reports (clock tree, IR
estimate, hand-off read-back and the capture mode) and the summary. Every
step passed, so the target ended with exit status 0. The final DEF is
identical byte for byte to that of the work tree's build of commit 6c574a4,
on which the recorded figures were renewed.

The run took 39.8 minutes in all: about a minute for the layout, 29 minutes
for the sign-off run (DRC 21 minutes, faults 7.5 minutes), and 10 minutes
for the steps after it.

The same target ran once more from a fresh clone of the release commit,
2271702, which differs from 5d8cffc in documents, run records and a log
excerpt only. It ended with SIGNOFF PASS and every later step passing, exit
0 in 37.6 minutes, with a final DEF identical byte for byte to this run's
and every sign-off figure equal but the simulator's run time.

2 Sign-off
==========

The sign-off report's lines are given below.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    7 of 7 items passed, 13 s
   PASS  grid         7 of 7 items passed, 50 s
   PASS  placement    3 of 3 items passed, 54 s
   PASS  antenna      1 of 1 items passed, 60 s
   PASS  equiv        6 of 6 items passed, 90 s
   PASS  bench        16 of 16 items passed, 95 s
   PASS  macros       7 of 7 items passed, 98 s
   PASS  crossings    9 of 9 items passed, 111 s
   PASS  coverage     3 of 3 items passed, 118 s
   PASS  parasitics   3 of 3 items passed, 120 s
   PASS  corners      12 of 12 items passed, 121 s
   PASS  electrical   19 of 19 items passed, 121 s
   PASS  slack        39 of 39 items passed, 121 s
   PASS  constrained  19 of 19 items passed, 205 s
   PASS  clocks       16 of 16 items passed, 206 s
   PASS  exceptions   3 of 3 items passed, 209 s
   PASS  sdc          23 of 23 items passed, 209 s
   PASS  routing      6 of 6 items passed, 232 s
   PASS  power        4 of 4 items passed, 242 s
   PASS  gatesim      24 of 24 items passed, 315 s
   PASS  ir           2 of 2 items passed, 347 s
   PASS  rtl          7 of 7 items passed, 362 s
   PASS  lvs          10 of 10 items passed, 389 s
   PASS  mutants      2 of 2 items passed, 429 s
   PASS  drc          3 of 3 items passed, 1280 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       10 of 10 items passed, 450 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lfva: 31 passed; not applicable: frozen, rebuilt, levels

The goals check holds the die area (2,483,473 um2 against at most
2,483,500), the pixel rate and the latency. The record check compared the
run's figures with those renewed in commit b500745 and found all within 2%.
The notes of the report are those of release 1.0: part of the rtl check's
compare points rest on random cycles, the shift-mode entry of the resets is
listed with its reason and not verified, the IR check feeds every TopMetal1
pin, the kit's RC rules are nominal only, the density rules were not run,
power leaves out glitches, and mutant 106 survives.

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
their pins and 82,470 fill and decap instances dropped, in 66 seconds (excerpt
in ``tools/logs``). The mutant proof passed by k-induction, and its failing
counterpart gave the expected counterexample. In the capture mode the sign-off
command's timing checks passed (crossings, slack, constrained, clocks and
exceptions), with the recovery of rst_n at +1.219 ns at slow and hold at
+0.121 ns at fast, the figures of the shift mode. The hand-off read-back found
no difference between the abstract and the layout, and the timing views
agreed with the block within -0.050 to +0.097 ns at slow once the tree's
latency was taken off (``handoff-readback.rst``, section 5).

4 Worst paths
=============

The worst path of each mode is given below, setup at the slow corner and hold
at the fast corner, from the sign-off run's timing reports.

=====  =====  ==================================  ====================================  =======
Mode   Check  Start                               End                                   Slack
=====  =====  ==================================  ====================================  =======
func   setup  u_lane1.u_weight.g_tap[2].          u_lane1.u_blend.partial[19]           +0.780
              weight[4]
shift  setup  rst_n (port)                        u_lane0.u_blend.valid[1], RESET_B     +1.219
func   hold   u_writer.head_data_q[12]            u_lane0.u_sram_lo.u_macro, A_DIN      +0.119
shift  hold   scan_in[0] (port)                   u_regs.u_event_sync.stage1_q[3]       +0.121
=====  =====  ==================================  ====================================  =======

What limits each is listed below.

- func setup: the product of a tap's weight and its sample in the blend, as
  in release 1.0. The data path holds 37 cells and takes 7.05 ns from the
  launch clock pin (1.826 ns) to the capture register, whose clock arrives
  at 1.628 ns, with 0.25 ns of uncertainty and 0.33 ns of setup. The ECO
  stage had repaired it to +0.8 ns on the flow's nominal wires.
- shift setup: the bound on rst_n, which scan_mode lets bypass the reset
  synchronizer, reached through the flow's repair chain of buffers. The
  bound counts from the launch clock's arrival, 1.833 ns here, and leaves
  +1.219 ns against +1.339 ns in release 1.0.
- func hold: write data into a macro. The macro's clock comes 0.25 ns before
  the writer's clock, which covers most of its hold time, and hold repair
  covers the rest.
- shift hold: a scan input into the first stage of the register domain's
  event synchronizer, timed against the external 0 ns hold of the port.

5 Lane stages
=============

The worst setup slack of each lane stage at the slow corner is given below in
ns (the project's lane-slack check on the sign-off parasitics).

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

6 Clone record and latency
==========================

The clone record of the final netlist equals release 1.0's (the tables of
``signoff-closure.rst``, section 6), since the RTL and the clones did not
change. The latency was 9 cycles on every pixel of the sign-off bench's
workload run on the RTL, and 9 cycles in the project's latency check on the
RTL and on the routed netlist.

7 Clock tree
============

The tree holds 549 buffers, no inverters, and 6 clock gates, for 2,774 flops
and 6 macro clock pins. Its buffers by clock and branch are given below
(``make clock-tree-report``). Leaf fanout counts the sinks of the buffers
that drive flops.

=====================================  =======  ======  =====  =====  ==============
Branch                                 Buffers  Levels  Flops  SRAMs  Leaf fanout
                                                                      min/mean/max
=====================================  =======  ======  =====  =====  ==============
clk, ungated                           281      6       1,516  6      1 / 6.59 / 8
clk, behind u_lane0.u_settings_gate    40       3       192    0      1 / 5.82 / 8
clk, behind u_lane1.u_settings_gate    41       3       192    0      1 / 5.65 / 8
clk, behind u_lane2.u_settings_gate    41       3       192    0      1 / 5.49 / 8
clk, behind u_lane0 capture gate       42       3       128    0      2 / 3.66 / 5
clk, behind u_lane1 capture gate       23       3       128    0      6 / 7.11 / 8
clk, behind u_lane2 capture gate       25       3       128    0      4 / 6.10 / 8
clk, all                               493      -       2,476  6      1 / 6.10 / 8
s_axi_aclk                             56       3       298    0      3 / 6.21 / 7
all clocks                             549      -       2,774  6      1 / 6.11 / 8
=====================================  =======  ======  =====  =====  ==============

On the ungated clk branch, levels 1 to 6 hold 2, 3, 8, 8, 36 and 224
buffers. The six gates hang on level 3, and the macros' buffers on levels 3
to 5: the branch of the macros' own (``sram_clock_root``, next to the
tree's root) feeds the two lane 2 macros through chains of three
sg13g2_buf_8, and the other four take taps of the tree, one of them through
a chain of one sg13g2_buf_16. On s_axi_aclk the
three levels hold 1, 7 and 48 buffers.

The insertion delay at the sinks is given below in ns, without derates.

============  ======  =========================  ======  ================
Clock         Corner  Flops, min / mean / max    Spread  SRAM clock pins
============  ======  =========================  ======  ================
clk           slow    1.677 / 1.746 / 1.823      0.145   0.908 to 1.051
clk           fast    0.675 / 0.709 / 0.742      0.067   0.376 to 0.417
s_axi_aclk    slow    0.563 / 0.571 / 0.582      0.019
s_axi_aclk    fast    0.238 / 0.243 / 0.249      0.011
============  ======  =========================  ======  ================

With the 5% late derate, the project's clock report gives a clk skew of
0.153 ns at slow and 0.071 ns at fast. The largest slew at a clk flop is
0.161 ns at slow, and sign-off's clock-pin slew at typical is 103 ps against
its 150 ps limit. Sign-off's own skew figure is 0.146 ns.

The SRAM clock lead, the mean arrival of the 154 registers that launch into
each macro or capture from it less the macro's clock arrival, is given below
in ns with the worst hold slack into the macro's A_DIN pins (the project's
lead check).

=========================  =====  =====  ==============
Macro                      Slow   Fast   Hold, A_DIN,
                                         fast
=========================  =====  =====  ==============
u_lane0.u_sram_hi.u_macro  0.853  0.340  +0.153
u_lane0.u_sram_lo.u_macro  0.860  0.350  +0.119
u_lane1.u_sram_hi.u_macro  0.728  0.300  +0.126
u_lane1.u_sram_lo.u_macro  0.841  0.338  +0.132
u_lane2.u_sram_hi.u_macro  0.862  0.351  +0.134
u_lane2.u_sram_lo.u_macro  0.807  0.330  +0.166
=========================  =====  =====  ==============

All 549 buffers that the clock tree stage left (the project's clock tree
report on that stage's database) remain after routing and the ECO, so no
repair touched the tree.

The clock tree draws 3.237 mW of the workload's 31.213 mW (10.4%): its
buffers 3.218 mW (1.050 mW internal, 2.168 mW switching) and the gates
0.019 mW. The flops draw 11.452 mW and the macros 5.544 mW, each including
what their clock pins take. The design holds 216 hold buffers, against 303
in release 1.0.

8 Against signoff-closure
=========================

The main figures against release 1.0 are listed below.

==================================  ===================  ===================
Figure                              signoff-closure      signoff-1.1
==================================  ===================  ===================
Commit                              ab42929              5d8cffc
Sign-off verdict                    PASS                 PASS
Die area (locked goal 2,483,500)    2,483,473 um2        2,483,473 um2
Setup slack, func, slow             +0.813 ns            +0.780 ns
Setup slack, shift, slow            +1.339 ns            +1.219 ns
Hold slack, func, fast              +0.131 ns            +0.119 ns
Hold slack, shift, fast             +0.138 ns            +0.121 ns
Hold buffers                        303                  216
Clock-tree cells                    904                  555
Clock-tree power                    4.204 mW             3.237 mW
Power, workload                     32.327 mW            31.213 mW
Clock skew, clk, slow / fast        0.184 / 0.110 ns     0.153 / 0.071 ns
clk insertion delay, slow, mean     1.499 ns             1.746 ns
clk insertion delay, fast, mean     0.637 ns             0.709 ns
SRAM clock lead, slow (mean)        0.783 to 0.818 ns    0.728 to 0.862 ns
Clock-pin slew, typical             64 ps                103 ps
Worst capture distance              91.0 um              91.0 um
Placed cells (flow)                 33,499               33,045
Wire length                         2.166 m              2.173 m
IR drop                             0.04%                0.05%
DRC markers                         0                    0
Final netlist equivalence           proved               proved
Mutant 106                          survives, proved     survives, proved
                                    equal                equal
Capture mode                        timing checks pass   timing checks pass
==================================  ===================  ===================

9 Not checked or only in part
=============================

The capture mode is timed but not signed off, since the locked limits hold
no figures for it. The step from the ports of the strobe unit and writer to
the block's ports in the proof on mutant 106 is argued, not proved. The
kit's density rules were not run, the macros are black boxes to DRC and LVS,
power leaves out glitches, the IR check feeds every TopMetal1 pin, and the
chip-strap IR figures are the project's static estimate. The clock tree's
power was measured on the workload only, and the lead at fast on the
sign-off parasitics of this one layout.

.. ======================================================================
.. eco1.rst  ECO 1 on release 1.1 and the sign-off of release 1.2
.. ======================================================================

====
eco1
====

1 Run
=====

Run signoff-1.2 is ``make signoff`` in a fresh clone of commit 0219b87,
with an empty build folder, eight threads and no other input. It rebuilt
release 1.1 from synthesis to GDS and signed it off with
``signoff/lfva.toml`` as at release 1.1, ran the project's checks and steps
on it, then built the patched copy and ECO 1 on release 1.1's final
database, signed that off with ``signoff/lfva_eco1.toml`` and ran the
project's checks and steps on the ECO's layout. It took 131 minutes, of
which the two sign-off runs took about 30 and 58.

Release 1.1's final DEF came out identical byte for byte to that of run
signoff-1.1, and its sign-off ended as before.

.. code-block:: text

   SIGNOFF PASS lfva: 31 passed; not applicable: frozen, rebuilt, levels

The ECO's sign-off report's lines are given below.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    7 of 7 items passed, 19 s
   PASS  placement    3 of 3 items passed, 56 s
   PASS  equiv        6 of 6 items passed, 87 s
   PASS  crossings    9 of 9 items passed, 90 s
   PASS  frozen       7 of 7 items passed, 98 s
   PASS  grid         7 of 7 items passed, 106 s
   PASS  coverage     3 of 3 items passed, 134 s
   PASS  antenna      1 of 1 items passed, 149 s
   PASS  parasitics   3 of 3 items passed, 172 s
   PASS  macros       7 of 7 items passed, 172 s
   PASS  corners      12 of 12 items passed, 174 s
   PASS  electrical   19 of 19 items passed, 174 s
   PASS  slack        39 of 39 items passed, 178 s
   PASS  routing      6 of 6 items passed, 212 s
   PASS  bench        16 of 16 items passed, 220 s
   PASS  constrained  19 of 19 items passed, 268 s
   PASS  clocks       16 of 16 items passed, 268 s
   PASS  exceptions   3 of 3 items passed, 268 s
   PASS  sdc          23 of 23 items passed, 268 s
   PASS  power        4 of 4 items passed, 317 s
   PASS  gatesim      24 of 24 items passed, 370 s
   PASS  rtl          7 of 7 items passed, 387 s
   PASS  ir           2 of 2 items passed, 414 s
   PASS  lvs          10 of 10 items passed, 423 s
   PASS  mutants      2 of 2 items passed, 505 s
   PASS  drc          3 of 3 items passed, 1421 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       14 of 14 items passed, 1790 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lfva_eco1: 32 passed; not applicable: rebuilt, levels

The project's steps after each sign-off run ended as below.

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

eco1-checks failed on the arrival check alone (``arrival_check: change of
42.0 ps is over the limit of 10 ps``). Every other check on the ECO's files
passed: floorplan, clocks, SRAM lead, capture distance, TopMetal2, lane
slack, clone record, latency with fill off and with fill on (9 cycles on
both), scan shift, four-state and the arrival check's self-test. So the
target ended with exit status 2. The equivalence checker proved the ECO's
final netlist
EQUIVALENT to the patched RTL (``tools/logs/equivalence-eco1.txt``), and
the hand-off views of the ECO were written and read back.

2 The ECO
=========

The ECO stage (``make eco1``, ``eco/eco1.tcl``) took about a minute on
eight threads. It read release 1.1's final database, removed the filler
cells and held every start cell in place, and added the synthesized patch
logic (324 cells). The cells that it added are listed below by kind, as
the stage's report counts them; sign-off's frozen check counts the same
437 (cells_added), with 0 cells moved, 0 removed and 0 resized.

=============================================  =====
Kind                                           Cells
=============================================  =====
Flops (scan flops)                             87
Clock gates                                    6
Leaf clock buffers                             12
Logic of the patch, ties and repair sizes      252
Buffers of the patch, of the joins and of      80
repair
Hold buffers                                   0
All                                            437
=============================================  =====

The patch overrides the next state of 51 registers of release 1.1 (24 of
rdata, rresp, bresp, the commit request and 24 output registers), each with
gates after its old next-state logic, which stays. 919 of release 1.1's
82,470 filler cells made room and were removed; the others stand where
they stood, and new filler cells named eco1_FILLER_* close the gaps.

The patch touched 178 nets of release 1.1. 122 of them only gained pins
and kept their wires, the detailed router adding the new branches, and 56
lost a pin (a register's D pin moved to its override, or a scan link was
split) and were routed again. Sign-off's frozen check counts
757 nets rerouted, the new nets included. The frozen check
passed on ports, pins, pin order, outline, placement and clock tree of
release 1.1's final DEF, with the one exception eco1_*, under which the
clock tree check allows 105 changes (the new sinks and leaves).

The new flops are spliced into the chains of their own clock, ahead of a
start flop near them: 27 register-domain flops into chain 0, and 18, 18,
18 and 6 core flops into chains 1, 2, 3 and 6. The chains now hold 325,
372, 372, 372, 353, 354, 360 and 353 flops, and the shift simulation passes
through each.

3 Clock tree
============

The ECO added 12 leaf buffers and 6 gates, 573 clock-tree cells in all
against 600 allowed. Each new leaf or gate hangs on its own node one level
above the leaves, next to one of the node's loads.

The clock figures of the ECO's layout are given below against release
1.1, from the project's clock report on sign-off's parasitics (skew and
arrival with the 5% late derate) and sign-off's power.

==========================================  =================  =================
Figure                                      Release 1.1        Release 1.2
==========================================  =================  =================
clk skew, slow / fast                       0.153 / 0.071 ns   0.142 / 0.076 ns
clk flop arrival, slow, min / mean / max    1.761 / 1.833 /    1.785 / 1.852 /
                                            1.914 ns           1.928 ns
SRAM clock lead at slow, mean a macro       0.728 to 0.862 ns  0.739 to 0.875 ns
Clock-tree cells                            555                573
Clock-tree power, workload, typical         3.237 mW           3.303 mW
==========================================  =================  =================

Every start flop's clock moved later at slow, by 3.6 to 42.0 ps
(17.4 ps on the mean), against the target of 10 ps. The new loads move
their own nodes' flops by a few ps; the rest comes from the trunk nets,
whose wires did not change but whose extracted capacitance grew next to
the new wires (``eco1-trials.rst``, section 3).

Lane 0's capture-gate branch holds 42 buffers, 35 of them leaves of 2 to 5
flops (3.66 a leaf), where the branches of lanes 1 and 2 hold 23 and 25
buffers with 18 and 21 leaves of 4 to 8 flops. The tree report of release
1.1's final layout shows why. The builder split lane 0's 128 sinks at
level 2 into six groups and placed their buffers out beside the sink
groups, on a level-1 net of 1,180 um, so that each leaf net is short (56 um
of wire on the mean) and reaches only a stretch of 24 to 83 um of its band.
In lanes 1 and 2 it made three or four groups whose buffers stay near the
gate, on level-1 nets of 564 and 361 um, and their leaves span 59 to 121 um
with 105 to 119 um of wire. The sinks are alike in the three lanes (128
flops in two bands of 750 um along the macros' outputs, 64 in each), so are
the cell density beside them (0.19 to 0.25) and the gate's arrival (0.96 to
1.00 ns at slow), and the branch was built so at the clock tree stage, not
by later repair. The difference is the builder's split at level 2; it costs
about 19 buffers that toggle while the gate is open, and the ECO keeps it,
since the tree is frozen.

4 Worst paths
=============

The worst path of each mode is given below from sign-off's timing reports,
before (run signoff-1.1's layout as rebuilt in this run) and after the ECO.

=====================  ================================================  ========  ========
Check                  Worst path                                        Release   Release
                                                                         1.1 (ns)  1.2 (ns)
=====================  ================================================  ========  ========
Setup, func, slow      u_lane1.u_weight.g_tap[2].weight[4] to            +0.780    +0.771
                       u_lane1.u_blend.partial[19]
Hold, func, fast       u_writer.head_data_q[12] to u_lane0.u_sram_lo     +0.119    +0.122
                       (A_DIN)
Hold, func, fast       scan_in[0] to u_regs.u_event_sync.stage1_q[3]     +0.121    +0.121
Setup, shift, slow     rst_n to u_lane0.u_blend.valid[1] (RESET_B)       +1.219    +1.012
=====================  ================================================  ========  ========

The worst setup path is the same weight to blend path of lane 1, 9 ps
shorter of slack: its launching and capturing flops moved by different
amounts. The worst path in the report that passes a cell of the patch
keeps +2.335 ns (s_axi_araddr[7] to u_regs.rdata_q[0], the new read data
on a port path). The shift-mode bound on rst_n lost 0.21 ns, since the new
flops' resets join the reset trees, which scan_mode feeds straight from the
port; the bound is 40 ns in that mode.


5 Against signoff-1.1
=====================

The main figures of the ECO's layout are compared below with release 1.1
(run signoff-1.1).

==========================================  ===================  ===================
Figure                                      signoff-1.1          signoff-1.2
==========================================  ===================  ===================
Sign-off, release 1.1's configuration       PASS, 31 checks      PASS, 31 checks
Sign-off, ECO 1's configuration             -                    PASS, 32 checks
Registers                                   2,774                2,861
Placed cells, macros included               33,039               33,476
Synthesized cells                           27,257               27,581
Setup, func, slow                           +0.780 ns            +0.771 ns
Setup, shift (rst_n bound), slow            +1.219 ns            +1.012 ns
Hold, func / shift, fast                    +0.119 / +0.121 ns   +0.121 / +0.121 ns
Power, workload, typical                    31.213 mW            31.464 mW
Clock-tree power                            3.237 mW             3.303 mW
Wire                                        2.173 m              2.284 m
Crossings                                   588                  615
Static IR drop                              0.653 mV             0.655 mV
Coverage, lines / branches                  100% / 100%          100% / 100%
Mutants, all / control                      30 of 30 / 19 of 20  30 of 30 / 19 of 20
Latency                                     9                    9, fill on and off
Largest start flop arrival change, slow     -                    42.0 ps (over 10)
==========================================  ===================  ===================

6 Not checked or only in part
=============================

- The clock arrival target of 10 ps is missed (42.0 ps); it is listed in
  ``signoff/pending``, and its check is the one project step that failed.
- Sign-off's equiv compares the final netlist with release 1.1's synthesized
  netlist plus the patch logic, not with a new synthesis of the patched RTL
  (``eco1-trials.rst``, section 4); the rtl check and the equivalence
  checker compare with the patched RTL.
- Power was measured on the workload with fill off only, as the target asks.
- Everything that release 1.1's record lists as not checked still holds:
  density rules, the SRAMs' insides, one RC set, IR fed over every
  TopMetal1 strap, Liberty views in func mode only.

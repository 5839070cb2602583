.. ======================================================================
.. lfva135.rst  Closure and sign-off of the 135 MHz grade, release 2.0
.. ======================================================================

=======
lfva135
=======

1 Run
=====

Run signoff-2.0 is ``make signoff`` in a fresh clone of commit 75a6788, with
an empty build folder, eight threads and no other input. It built release
1.1 from synthesis to GDS, ECO 1 on that database and the grade from the
patched copy's RTL in ``build/lfva135``, and then signed off each in turn
(``signoff/lfva.toml``, ``signoff/lfva_eco1.toml`` and
``signoff/lfva_135.toml``), each followed by its own checks, final
equivalence, reports and summary. It took 210 minutes, and ended with exit
status 2 on one step, eco1-checks, whose arrival check measures release
1.2's listed miss.

Release 1.1's and ECO 1's final DEFs came out identical byte for byte to
those of run signoff-1.2 (md5 sums of the final DEFs), and their sign-off
ended as in that run.

.. code-block:: text

   SIGNOFF PASS lfva: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS lfva_eco1: 32 passed; not applicable: rebuilt, levels

The grade's sign-off report's lines are given below.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    7 of 7 items passed, 21 s
   PASS  placement    3 of 3 items passed, 58 s
   PASS  grid         7 of 7 items passed, 73 s
   PASS  crossings    9 of 9 items passed, 85 s
   PASS  equiv        6 of 6 items passed, 104 s
   PASS  frozen       4 of 4 items passed, 122 s
   PASS  antenna      1 of 1 items passed, 135 s
   PASS  macros       7 of 7 items passed, 140 s
   PASS  bench        16 of 16 items passed, 155 s
   PASS  parasitics   3 of 3 items passed, 156 s
   PASS  coverage     3 of 3 items passed, 157 s
   PASS  electrical   19 of 19 items passed, 159 s
   PASS  slack        39 of 39 items passed, 159 s
   PASS  corners      12 of 12 items passed, 160 s
   PASS  constrained  19 of 19 items passed, 258 s
   PASS  clocks       16 of 16 items passed, 258 s
   PASS  exceptions   3 of 3 items passed, 258 s
   PASS  sdc          23 of 23 items passed, 258 s
   PASS  routing      6 of 6 items passed, 265 s
   OPEN  ir           0 of 1 items passed, 328 s
   OPEN  power        3 of 4 items passed, 328 s
   PASS  rtl          7 of 7 items passed, 443 s
   PASS  gatesim      24 of 24 items passed, 461 s
   PASS  lvs          10 of 10 items passed, 514 s
   PASS  mutants      2 of 2 items passed, 612 s
   PASS  drc          3 of 3 items passed, 1464 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        5 of 7 items passed, 0 s
   PASS  faults       13 of 13 items passed, 1722 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN lfva_135 (not signed off): 29 passed; open: power, ir, goals; not applicable: rebuilt, levels

The power and ir items and the two power goals are open with the reasons of
``signoff/pending``, which start with 'tool:': the locked testbench runs
s_axi_aclk at 14.807 ns when clk runs at 7.40 ns, and the power item takes a
second clock only at or below its signed-off frequency, 17.02 ns. A copy of
the configuration with a power mode at 14.81 ns failed sign-off's sdc check
(``lfva135-trials.rst``, section 6). The project's workload estimate,
``make g135-check-power``, stands in and passed (section 7).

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
   === g135-checks passed
   === g135-equivalence-final passed
   === g135-reports passed
   === g135-summary passed

2 Timing
========

The grade closed without a change of the RTL. Sign-off's mutant check
caught 29 of 30 mutants and 19 of 20 in control logic, where release 1.2
caught 30 of 30: mutant 5, bit 2 of ``~raise`` in u_settings (the event
pending logic) stuck at 1, survives at the grade's periods and was caught
at 8.51 ns. The testbench is locked in this change, so no test was added;
it is listed as open. Synthesis built to the
grade's SDC, and the worst paths at placement, with ideal clocks, were the
SRAM read capture (which the lead gives back), the blend's partial sums and
the phase accumulator (``lfva135-trials.rst``, section 2). Sign-off's slack
by mode and corner is given below.

============  =========  =========  =========  =========
Mode          Setup      Setup      Hold       Hold
              slow       fast       slow       fast
============  =========  =========  =========  =========
func          +0.384 ns  +2.258 ns  +0.291 ns  +0.124 ns
shift         +1.297 ns  +5.110 ns  +0.409 ns  +0.137 ns
============  =========  =========  =========  =========

The project's lane-stage check gives the worst setup slack of each lane
stage at slow on sign-off's parasitics, listed below.

=================  =========  =========  =========  =========  =======================
Stage              Lane 0     Lane 1     Lane 2     Endpoints  Registers
=================  =========  =========  =========  =========  =======================
u_weight stage 2   +0.932     +0.827     +1.018     171        fraction_2, horner_2
u_weight stage 3   +0.598     +0.384     +0.461     234        fraction_3, horner_3
u_weight other     +0.692     +0.437     +0.608     144
u_blend stage 7    +3.601     +3.894     +1.686     24         level_7
u_blend stage 8    +6.421     +6.407     +6.291     24         level_8
u_blend other      +0.473     +0.692     +0.531     204
u_phase other      +0.600     +0.577     +0.487     147
u_select stage 2   +6.175     +4.597     +4.491     12         view_2
u_select stage 3   +6.430     +6.433     +6.308     12         view_3
u_select other     +0.621     +0.691     +0.574     489
other              +4.710     +4.688     +4.677     603
=================  =========  =========  =========  =========  =======================

The worst path of the block is lane 1's weight stage 3, the cubic's last
Horner step into horner_3, at +0.384 ns. The weight stages' other
registers follow at +0.437 ns and lane 2's stage 3 at +0.461 ns, then the
blend's partial sums (u_blend other) at +0.473 ns and the phase
accumulator at +0.487 ns. The lanes differ by placement alone. Release 1.1
left these stages about 0.8 ns above their target at 8.51 ns; at 7.40 ns
synthesis built them for the faster clock and they keep +0.38 to +0.49
ns.

The SRAM read paths keep +0.57 ns at slow, the paths into the macros
+1.43 ns (A_WEN), and hold into the macros +0.291 ns at slow and +0.124 ns
at fast, with mean leads of 0.805 to 0.857 ns a macro at slow. The worst
paths through the north and south ports keep +0.63 ns (tile_* into the
writer) and +1.10 ns (tcon_* into the strobe unit). In shift mode, rst_n reaches
every reset pin through the reset trees with +2.12 ns of its 7.40 ns bound
and s_axi_aresetn with +4.49 ns. The tightest path under the bound runs
from rst_n through the core port reset's gate to the data pins of lane 1's
blend output registers, at +1.30 ns, which is sign-off's shift setup
figure; the port resets have no tree (``doc/lfva135.rst``, section 6).

3 Clones
========

The clone record (``make g135-check-clones``) gives each cloned register's
loads, through buffers and without scan, on the synthesized netlist before
repair and on the final netlist after it, listed below with the fanout of
the register's own output pin.

==================================  ======  ==============  ==============  ===========
Register                            Copies  Fanout, synth   Fanout, final   Loads each
==================================  ======  ==============  ==============  ===========
u_strobes.pixel_valid_lane_q        3       3               3               3
u_strobes.pixel_read_lane_q         3       7               3 to 6          24
u_strobes.read_addr_lane_q          27      1               1               1
u_strobes.read_zero_lane_q          3       2               2               2
u_strobes.line_start_lane_q         3       8               1               28
u_strobes.frame_start_lane_q        3       1               1               1
u_settings.settings_load_lane_q     3       1 to 2          1 to 2          1 to 2
u_settings.fill_load_lane_q         3       1               1 to 2          1
==================================  ======  ==============  ==============  ===========

Repair split the read strobe's 24 loads a copy behind buffers, and hung the
line start's 28 loads a copy on one buffer each.

4 Clock tree
============

The grade's clock tree (``make g135-reports``, project's clock-tree
report on sign-off's parasitics) holds 555 buffers and 12 clock gates, 567
cells against 600 allowed: 502 buffers on clk, the macros' branch
included, and 53 on s_axi_aclk, all driving at most 8 loads. Its figures
are listed below, the arrival and skew once without and once with the 5%
late derate (the project's clock check).

============================================  ====================  ====================
Figure                                        Slow                  Fast
============================================  ====================  ====================
clk mean flop arrival, no derate / derated    1.738 / 1.825 ns      0.710 / 0.745 ns
clk skew, no derate / derated                 0.187 / 0.196 ns      0.088 / 0.092 ns
s_axi_aclk mean arrival, derated              0.700 ns              0.303 ns
SRAM clock pins, mean arrival                 0.940 ns              0.377 ns
Largest slew at a flop clock pin              0.175 ns              0.071 ns
============================================  ====================  ====================

The mean arrival meets its bound of 1.852 ns, and the skew misses 0.184 ns
at slow by 12 ps (``lfva135-trials.rst``, section 5). The three lanes'
capture-gate branches are compared below with release 1.1's, whose lane 0
branch the tree builder had split into 42 buffers (ECO 1's run record,
section 3).

=======  ==================  ==================  ==================
Lane     Release 1.1         Grade, buffers      Grade, leaves and
         buffers                                 sinks a leaf
=======  ==================  ==================  ==================
0        42                  32                  27, 4.74
1        23                  33                  26, 4.92
2        25                  25                  21, 6.10
=======  ==================  ==================  ==================

Each branch drives 128 capture flops. The grade's branches of lanes 0 and
1 are built alike and lane 2's is the leanest, so lane 0's split of
release 1.1 is not repeated, but no branch reaches release 1.1's lanes 1
and 2 of 18 to 21 leaves of 4 to 8 flops.

The trunk rule holds on every trunk net: sign-off's slow parasitics give
the trunk coupling below against releases 1.1 and 1.2 (``make
trunk-coupling`` with TRUNK_DEF at the grade's final DEF and TRUNK_SPEF at
the sign-off run's slow SPEF; release 1.1's and 1.2's figures from the same
report on their layouts, the grade's document, section 4.1).

==================================  ============  ============  ============
Figure                              Release 1.1   Release 1.2   Grade
==================================  ============  ============  ============
Trunk nets                          103           103           113
Trunk wire                          47,368 um     47,435 um     49,886 um
Trunk ground capacitance            6,093 fF      6,216 fF      6,312 fF
Trunk coupling to signal nets       36.72 fF      60.65 fF      1.21 fF
Trunk nets with a spacing rule      7             7             113
Leaf coupling to signal nets        126.74 fF     170.88 fF     122.23 fF
==================================  ============  ============  ============

Double spacing leaves the trunk 1.21 fF of coupling to signal nets, 2% of
release 1.2's, since no signal wire runs on a track beside a trunk wire.
Sign-off's extraction grounds every coupling capacitor under 0.1 fF, so
wires crossing the trunk on the layers above and below still add to its
ground capacitance, which a later change must budget (``doc/lfva135.rst``,
section 4.1).

5 Reset trees and spare cells
=============================

The reset trees (``reset_tree.rpt`` of the place stage) hold 207 buffers in
4 levels for 983 reset pins of rst_n and 20 buffers in 3 levels for 56 pins
of s_axi_aresetn, with at most 6 loads a net and a worst stage slew of 0.12
ns at slow. Every one of the 227 tree buffers kept its name and cell from
the placement's DEF to the final DEF, by a comparison of the two.
Repair added a few buffers on the longest repeater stages.

The spare check (``make g135-check-spares``) passed on the final layout:
50 groups of the derived contents, 650 spare cells against the 32,164
cells that the share counts (no fill, decap, tap, antenna or tie cells),
2.02%, no spare output connected, no tie net over 8 loads, and no
site farther than 196.8 um from a group's centre (in the control strip),
against 220 um. The floorplan check lists the 100 spare flops apart, none
on a chain.

6 Checks
========

The grade's own checks (``make g135-checks``) all passed. The floorplan
check gives 57.3% utilization with the macros after repair and 57.9% with
the spare cells, and 8 chains of one clock each holding all 2,861 logic
flops. The clock report gives the insertion delay and skew of section 4.
The SRAM lead check passed with the range of 0.7 to 0.9 ns. The capture
registers lie within 60.4 um of their macro outputs. TopMetal2 is empty.
The latency is 9 cycles on the RTL and the routed netlist with fill off and
with fill on. The scan shift returns the pattern through every chain, and
no control output is unknown after reset in the four-state run. The final
netlist was proved equal to the patched RTL by the project's equivalence
run (equivalent, 57 s on eight threads, the spare and fill cells dropped as
loads of nothing; tools/README.rst gives the tool).

7 Power
=======

Sign-off gives no power for the grade (section 1), so the project's
workload estimate stands in (``make g135-check-power``): the bench's
workload run on the final netlist in the simulator, its SAIF, and the
power at typical (1.20 V, 25 C) on sign-off's typical parasitics, with the
flow's copy of the cell views as sign-off reads them and every clock at
the period the bench runs it. On release 1.2's layout the same estimate
gave 31.173 mW and 3.302 mW in the clock network against sign-off's
31.464 and 3.303 mW. Its figures on the grade are given below.

====================================  =========  ===========
Figure                                Grade      Limit
====================================  =========  ===========
Power, workload, typical, fill off    36.391 mW  37.0 mW
Clock network (tree cells)            3.841 mW   3.9 mW
Internal                              23.692 mW
Switching                             12.690 mW
Sequential                            13.166 mW
Combinational                         13.045 mW
SRAMs                                 6.340 mW
Pins annotated from the SAIF          99.96%     at least 95%
====================================  =========  ===========

The register domain runs at 67.5 MHz in the bench against 58.75 MHz in
use, which overstates its share by about 0.2 mW. Release 1.2's 31.46 mW
and 3.30 mW scale to 36.2 and 3.8 mW at 7.40 ns. The project's static IR
estimate on this power (``make g135-reports``) gives at most 1.46 mV with
chip straps at both ends of the block and 3.54 mV with a single chip strap
at the worst height, within the block's 12 mV share.

8 Against release 1.2
=====================

The grade is compared below with release 1.2 (run signoff-1.2).

==============================================  ==================  ==================
Figure                                          Release 1.2         Grade
==============================================  ==================  ==================
Core period                                     8.51 ns             7.40 ns
Setup slack, func, slow                         +0.771 ns           +0.384 ns
Setup slack, shift (rst_n bound), slow          +1.012 ns           +1.297 ns
Hold slack, func / shift, fast                  +0.121 / +0.121 ns  +0.124 / +0.137 ns
Power, workload, typical, fill off              31.464 mW           36.391 mW (estimate)
Clock network's share                           3.303 mW            3.841 mW (estimate)
Clock-tree cells                                573                 567
clk mean flop arrival, slow, derated            1.852 ns            1.825 ns
clk skew, slow / fast                           0.142 / 0.076 ns    0.196 / 0.092 ns
Synthesized cells                               27,581              27,526
Placed cells, macros left out                   33,476              34,927
Spare cells and their ties                      -                   900
Flops                                           2,861               2,861 and 100 spare
Hold buffers and delay cells                    216                 312
Repair and port buffers                         6,997               7,216
Reset tree buffers                              -                   227
Other logic cells                               21,212              21,220
Utilization                                     56.92%              57.91% (57.3% without spares)
Wire length                                     2,283,665 um        2,278,398 um
==============================================  ==================  ==================

The cell kinds are counted from the final DEFs by name and cell: flops,
clock-tree buffers and gates, hold buffers and delay cells (hold*), port
buffers (input*, output*), buffers and inverters of repair, reset tree and
spare cells, and the rest as other logic, tie and antenna cells left out.
The grade spends its extra cells on the spare groups, the reset trees and
more hold and repair buffers, and its other logic is as large as release
1.2's.

9 Open and unchecked
====================

- clk skew at slow is 0.196 ns against 0.184 ns (``lfva135-trials.rst``,
  section 5; ``signoff/pending``). Fast skew, 0.092 ns, is within 0.110 ns.
- Sign-off's power and ir items give no figure for the grade (section 1);
  the power targets rest on the project's estimate, and the IR drop on the
  project's static estimate.
- The tree's cell count has no failing check of its own; the clock-tree
  report counts it.
- The port resets' nets have no tree; their paths keep +1.30 ns.
- Mutant 5 (u_settings, bit 2 of ``~raise`` stuck at 1) survives at the
  grade's periods, 29 of 30 against release 1.2's 30 of 30; the locked
  testbench gains no test in this change.
- The inherited items of release 1.2 stand: mutant 106, capture mode not a
  sign-off mode, the shift and capture reset entry taken on its reason,
  density not run, SRAMs black boxes, one RC set, Liberty views of func
  only, no Metal5 over the standard cells.

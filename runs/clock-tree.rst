.. ======================================================================
.. clock-tree.rst  Clock tree of the final layout and wider fanout
.. ======================================================================

==========
clock-tree
==========

1 Layout
========

The clock tree is that of the final layout of commit 0062b79, rebuilt with
``make final`` in a build folder of its own (77 s on 4 threads). Its
placement and routing are those of the layout that signoff-final judged, so
``make clock-tree-report`` reads that run's extracted parasitics for each
corner and its power by instance. The power figures are therefore those of
the sign-off workload at the typical corner. The report reads the
functional mode's constraints as sign-off does, with the tree built and
clocks propagated, and gives arrivals without the mode's 5% derates. It
takes 2 s and writes ``final/clock_tree/clock_tree.rpt`` in the build
folder.

2 Clock tree
============

The tree holds 898 buffers and no inverters. clk feeds six clock gates,
each with a tree of its own behind it. The branches are listed below, with
the sinks (flops, SRAM clock pins, gates) and the fanout of the leaf
buffers, which are those that drive sinks.

====================================  =======  ======  =====  =====  =====  ======  ============
Branch                                Buffers  Levels  Flops  SRAMs  Gates  Leaves  Leaf fanout
                                                                                    min/mean/max
====================================  =======  ======  =====  =====  =====  ======  ============
clk                                   498      9       1,516  6      6      406     1 / 3.76 / 6
clk, u_lane0.u_settings_gate          76       4       192                  61      1 / 3.15 / 6
clk, u_lane1.u_settings_gate          66       4       192                  55      1 / 3.49 / 7
clk, u_lane2.u_settings_gate          75       4       192                  62      1 / 3.10 / 5
clk, u_lane0.u_select.u_capture_gate  41       3       128                  34      1 / 3.76 / 5
clk, u_lane1.u_select.u_capture_gate  39       3       128                  32      2 / 4.00 / 6
clk, u_lane2.u_select.u_capture_gate  37       3       128                  31      1 / 4.13 / 6
s_axi_aclk                            66       3       298                  56      3 / 5.32 / 7
clk, all branches                     832              2,476  6      6      681     1 / 3.65 / 7
Both clocks                           898              2,774  6      6      737     1 / 3.78 / 7
====================================  =======  ======  =====  =====  =====  ======  ============

Level 1 is driven by the clock port or the gate's output, and a sink
counts at the level of the buffer that drives it. The ungated clk branch
is built as follows.

=====  =======  =====  =====  =====
Level  Buffers  Flops  SRAMs  Gates
=====  =======  =====  =====  =====
1      1
2      3
3      14              6      5
4      6                      1
5      5
6      11
7      59
8      372      1,430
9      27       86
=====  =======  =====  =====  =====

The 14 buffers of level 3 include the six SRAM clock buffers, which
``cts_post.tcl`` hangs on level-2 taps for the clock lead. The gated
branches have three or four levels behind their gate, with every flop on
the last one. s_axi_aclk has 2, 8 and 56 buffers on its three levels.

3 Insertion delay and skew
==========================

The arrival of the rising clock edge at each sink is given below in ns
for the slow corner, with the skew (largest minus smallest arrival) and
the largest slew at the sinks.

==========  =====  =====  =====  =====  =====  =====  =====
Clock       Sinks  Count  Min    Mean   Max    Skew   Slew
==========  =====  =====  =====  =====  =====  =====  =====
clk         flops  2,476  1.425  1.499  1.601  0.176  0.100
clk         SRAMs  6      0.702  0.731  0.745  0.043  0.062
clk         all    2,482  0.702  1.497  1.601  0.899  0.100
s_axi_aclk  flops  298    0.570  0.586  0.605  0.035  0.080
==========  =====  =====  =====  =====  =====  =====  =====

The same figures at the fast corner follow.

==========  =====  =====  =====  =====  =====  =====  =====
Clock       Sinks  Count  Min    Mean   Max    Skew   Slew
==========  =====  =====  =====  =====  =====  =====  =====
clk         flops  2,476  0.595  0.637  0.700  0.105  0.042
clk         SRAMs  6      0.302  0.326  0.354  0.052  0.026
clk         all    2,482  0.302  0.636  0.700  0.398  0.042
s_axi_aclk  flops  298    0.248  0.256  0.265  0.016  0.034
==========  =====  =====  =====  =====  =====  =====  =====

The mean flop arrivals and the flop skew at slow match sign-off's own
figures (clock arrival 1.499 and 0.586 ns at slow, 0.637 and 0.256 ns at
fast, clock skew 0.175 ns). The SRAMs lead the clk flops' mean by 0.754
to 0.797 ns at slow, so the skew over all clk sinks is mostly that lead.

Without the sign-off run's SPEF the report extracts with the flow's rules.
These give about 6% less delay than sign-off's slow parasitics (a mean
clk flop arrival of 1.411 against 1.499 ns).

4 Power
=======

The sign-off workload's power of 32.327 mW splits as follows. Sign-off's
own clock power figure (4.204 mW) is the clock tree row.

=============  =======  ========  =========  =======  ======  =====
Group          Cells    Internal  Switching  Leakage  Total   Share
                        (mW)      (mW)       (mW)     (mW)
=============  =======  ========  =========  =======  ======  =====
Clock buffers  898      1.912     2.271      0.000    4.184   12.9%
Clock gates    6        0.018     0.002      0.000    0.020   0.1%
Clock tree     904      1.930     2.274      0.000    4.204   13.0%
Flops          2,774    10.329    1.200      0.002    11.531  35.7%
SRAMs          6        5.512     0.030      0.002    5.544   17.1%
Design         115,627  21.511    10.807     0.008    32.327  100%
=============  =======  ========  =========  =======  ======  =====

A net's switching power counts with the cell that drives it, so the clock
tree's includes the capacitance of every flop and SRAM clock pin. The
power file does not split a flop's internal power by pin, so the report
gives the flops and SRAMs whole.

For an estimate of the clock pins' share, OpenROAD was run once by hand on
the same inputs as sign-off's power step (typical Liberty and SPEF, the
workload's activity on every flop and SRAM pin), and the power of those
cells was taken again with their clock pins held still. The flops fell
from 11.33 to 3.55 mW and the SRAMs from 5.51 to 0.83 mW. About 7.8 mW of
the flops' power, two thirds of it, is therefore taken at their clock pins.
The SRAMs' 4.7 mW is their read and write energy, which their Liberty puts
on A_CLK. With the tree, the clock costs about 12.0 mW, 37% of the total,
SRAM accesses aside. The layout tool gives the flops another internal
power on the same inputs (6.6 against 10.3 mW), so this split is not part
of the report, which runs in that tool.

5 Leaf fanout above 8
=====================

IHP's Liberty sets a fanout limit of 8 (``default_max_fanout``), and the
functional mode repeats it with ``set_max_fanout 8``. The clock tree stage
was run from the same placement with ``make cts``, each run in a build
folder of its own (22 to 35 s on 4 threads), and judged there:

- A: the flow as it is (CTS_CLUSTER_SIZE = 8).
- B: CTS_CLUSTER_SIZE = 16 on the command line. The tree builder takes the
  size as 8, the fanout limit, and builds the tree of A.
- C: as B, with a pre-tree hook that sources ``cts_pre.tcl`` and sets
  ``set_max_fanout 16 [current_design]``. ``cts_post.tcl`` reads the mode
  again after the tree, so the limit is 8 once more for repair and reports.
- D: as C, with run-time copies of the slow and fast standard-cell Liberty
  at ``default_max_fanout : 16``, read at the clock tree stage only.
- E, F and G: A, C and D with CTS_CLUSTER_DIAMETER = 120 in place of 60.

OpenROAD has no fanout limit for clock nets alone: ``set_max_fanout`` takes
the design or its input ports, and Liberty's limit holds for every net a
library cell drives. D and G are therefore the nearest to a limit lifted
for the clock tree alone. Both stop in ``cts_post.tcl``:

.. code-block:: text

   [ERROR FLW-0954] No tap of the tree suits u_lane2.u_sram_lo.u_macro.

Their taps must have fewer than 8 loads and arrive 0 to 0.6 ns before the
macro's target. The flatter trees of D and G leave none in that window
for that macro. They were run a second time with that error caught, so
their trees could be measured, with one SRAM unclocked and no timing
repair.

The tree builder's own figures for clk, right after building, are given
below.

===  ===========  ========  ==============  ======  =======  ====  =====
Run  Limit        Diameter  Buffers         Depth   Largest  Skew  Slew
     SDC/Liberty  (um)      clk/s_axi_aclk          leaf     (ps)  (ps)
===  ===========  ========  ==============  ======  =======  ====  =====
A    8/8          60        826/66          7 to 9  7        73.5  102.7
B    8/8          60        826/66          7 to 9  7        73.5  102.7
C    16/8         60        913/66          6 to 8  6        81.7  86.4
D    16/16        60        748/62          7       7        52.0  101.9
E    8/8          120       462/56          7       8        78.8  98.1
F    16/8         120       468/56          7 to 8  8        74.6  99.6
G    16/16        120       420/55          6 to 7  12       49.6  98.4
===  ===========  ========  ==============  ======  =======  ====  =====

The stage's databases were then measured with the unchanged Liberty and
the mode's limit of 8, on placement estimates. Times are in ns. Setup and
hold are the stage report's worst slack over both corners, and the slew
is the largest at any clock sink at slow.

===  =====  =======  ==========  ========  ========  =====  ==========  ==========  ==============
Run  Tree   Largest  Fanout      clk skew  clk skew  Slew   Setup       Hold        SRAM leads
     cells  fanout   violations  slow      fast      slow   WNS         WNS         slow
===  =====  =======  ==========  ========  ========  =====  ==========  ==========  ==============
A    898    7        0           0.182     0.172     0.103  +0.551      +0.100      0.757 to 0.802
B    898    7        0           0.182     0.172     0.103  +0.551      +0.100      0.757 to 0.802
C    985    8        0           0.259     0.251     0.086  +0.599      +0.100      0.737 to 0.811
D    815    13       56          0.086     0.105     0.102  not judged  not judged  stopped
E    524    8        0           0.071     0.076     0.120  +0.547      +0.100      0.731 to 0.983
F    530    8        0           0.148     0.086     0.100  +0.680      +0.104      0.723 to 0.814
G    480    13       67          0.082     0.126     0.098  not judged  not judged  stopped
===  =====  =======  ==========  ========  ========  =====  ==========  ==========  ==============

The tree cells of D and G leave out the clock buffer of the SRAM that had
no tap. Their setup and hold were not judged, since repair never ran.
The skew here is that of all clk flops, gated branches included, after
repair has resized registers. It is the figure that sign-off reads, and
it is larger than the builder's own.

6 Conclusion
============

At the flow's settings, the limit of 8 does not bind the leaves. They hold
3.8 sinks on average and 7 at most, held back by the 60 um cluster
diameter and the builder's slew aim, and a cluster size of 16 alone
changes nothing. The limit binds the branching above the leaves. With both
limits lifted (D), buffers drive up to 13 others, the tree loses up to two
levels, and the builder places 82 fewer buffers (810 against 892, 9%) at
the same slew and with less skew (52.0 against 73.5 ps). By the buffers'
mean internal power of 2.1 uW, this would save about 0.2 mW of the
32.3 mW, since the clock pins' capacitance stays. Lifting the SDC's limit
alone (C) keeps every net at 8 and costs 87 more cells.

A fanout above 8 is not allowed. Sign-off's electrical check holds
Liberty's and the SDC's fanout limits, on IHP 8 on clock nets too, and D
breaks it on 56 clock nets. The SRAM clock lead would also need taps that
``cts_post.tcl`` does not offer today. The tree is left as it is.

The wider diameter (E) is what empties the tree within the limit: 524
cells against 898, with less skew at both corners and equal slack at the
clock tree stage. One SRAM lead came out at 0.983 ns, outside the 0.7 to
0.9 ns that ``cts_post.tcl`` aims at, and the largest slew, 0.120 ns, was
at an SRAM clock pin. E was not routed.

7 Not checked
=============

No experimental tree was routed or extracted, and the skew of D and G is
measured before repair. The report checks that the sign-off SPEF holds
every clock net of the layout by name, so a SPEF of another routing with
the same nets would pass unseen. The clock pins' share of the flops'
power comes from one session by hand and is not in the report.

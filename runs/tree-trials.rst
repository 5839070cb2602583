.. ======================================================================
.. tree-trials.rst  Clock tree trials for release 1.1
.. ======================================================================

===========
tree-trials
===========

1 Method
========

Release 1.0's tree (run signoff-closure) held 898 buffers and 6 gates and
took 4.204 mW of the workload's 32.327 mW. Each trial below rebuilt the
clock tree stage alone, ``make cts`` with the tree's settings on the
command line, from the placement of commit 06a6a9a, in a build folder of
its own (20 to 150 s on 3 or 4 threads). The placement is the one that
release 1.0 signed off, since nothing before the tree changed.

Every trial was judged at the clock tree stage on placement estimates:
the tree builder's own summary, the project's clock tree report
(``flow/clock_tree_report.tcl`` with placement parasitics, slow and fast
in sessions of their own), and the clock tree's power at the typical
corner. Buffers built are those that the tree builder reports for both
clocks, before the macros' own buffers. The power is the layout tool's
figure for the clock buffers and gates, with each clock toggling every
cycle and the other nets at the tool's default activity. It is not
sign-off's figure, which uses the workload's activity and extracted
wires: it reads 5.601 mW for release 1.0's tree against sign-off's
4.204 mW, so it serves only to compare trees.

2 Cluster diameter
==================

The first trials kept the tree builder's default slew aim (84 ps at slow,
as the builder reports it) and widened the clusters.

========  ===========  =====  ==========  =======================
Diameter  Buffers      Depth  Power (mW)  Leaf cells
um        built               estimate
========  ===========  =====  ==========  =======================
60        892          9      5.601       473 buf_2, 73 buf_4
80        663          7      5.430       91 buf_2, 397 buf_4
100       554          8      not judged  stopped (FLW-0954)
120       518          7      5.626       272 buf_4, 127 buf_8
========  ===========  =====  ==========  =======================

Wider clusters took the cell count below 600, but not the power: at the
same slew aim the builder drove the larger clusters with sg13g2_buf_4 and
sg13g2_buf_8 in place of sg13g2_buf_2, whose internal energy and input
capacitance grow with their drive. The slew aim, not the cluster size,
bounds the power. At 100 um the stage stopped in ``cts_post.tcl``:

.. code-block:: text

   [ERROR FLW-0954] No tap of the tree suits u_lane2.u_sram_lo.u_macro.

The flatter tree had no tap early enough for the far macros, which led to
the tap builder of section 4.

3 Slew aim and inverters
========================

The tree builder's slew aim was then set, at 120 um clusters, with and
without inverters in the tree. Skew is the spread of the clk flops'
arrivals in the project's clock tree report at slow and fast, without
derates.

=====  =========  ===========  ==========  ===============  ===========================
Aim    Inverters  Buffers      Power (mW)  clk skew (ns)    Leaf cells
ns                built        estimate    slow / fast
=====  =========  ===========  ==========  ===============  ===========================
0.12   yes        658          5.029       not judged       409 buf_2, 71 buf_4
0.15   yes        524          4.476       0.064 / 0.063    170 buf_2, 132 inv_4
0.15   no         542          4.648       not judged       312 buf_2, 48 buf_4
0.18   yes        569          4.427       not judged       201 buf_2, 115 inv_2
0.18   no         550          4.287       0.094 / 0.106    371 buf_2, 52 buf_1
=====  =========  ===========  ==========  ===============  ===========================

An aim of 0.18 ns at slow without inverters gave the lowest power, 23%
below release 1.0's tree on this estimate. With inverters the builder
chose sg13g2_inv_4 for many leaves, whose input capacitance (11.2 fF at
typical) is three times that of sg13g2_buf_2. Its largest clock pin slew at
typical was 0.119 ns on placement estimates, inside sign-off's 150 ps;
release 1.0's tree read 0.068 ns there and 64.4 ps at sign-off.

At the same aim the diameter was tried at 100 and 150 um as well:

========  ==========  ==========  ===============  ===================
Diameter  Buffers     Power (mW)  clk skew (ns)    Mean fanout of the
um        built       estimate    slow / fast      clk tree's nodes
========  ==========  ==========  ===============  ===================
100       565         4.295       0.247 / 0.205    5.91
120       550         4.287       0.094 / 0.106    6.19
150       513         4.278       0.150 / 0.125    6.60
========  ==========  ==========  ===============  ===================

Power hardly moves with the diameter. The targets of 0.184 / 0.110 ns
include the 5% late derate, which adds 5% to these spreads: 100 um broke
both, 150 um the fast one, and 120 um, which the derivation in the
specification (section 11.5) supports, met them. A skew bound of 0.08 ns
left the 120 um tree unchanged, since the builder's own skew was 54 ps,
and a bound of 0.05 ns built a slower tree of 5.754 mW. The bound of
0.08 ns is kept, so that the builder cannot spend more skew on timing.

4 Macro taps
============

The flatter tree leaves the far macros without a tap 0.7 to 0.9 ns early.
``cts_post.tcl`` was given a tap builder, tried in three forms at the
settings of section 3:

- Chains of one to four buffers from the nearest taps only: the lane 2
  macros stayed at a lead of 0.645 and 0.658 ns, since every tap near them
  was too late and the tree's root net, the earliest tap, was not among
  the candidates.
- The clock port's net as a tap: every lead reached its range, but the
  chains hung on the port's net with wires of up to 1.4 mm, the slew at
  their inputs was 0.44 to 0.48 ns, and the slow input edge of the tree's
  root delayed every register by 0.22 ns.
- A branch of the macros' own, a buffer next to the tree's root on the
  port's net, with chains whose first stage lies at the tap and a slew
  bound of 0.25 ns at the chain's and the macro buffer's inputs: every
  lead within range (0.702 to 0.879 ns at the stage), the largest input
  slew 0.240 ns, and the registers' mean arrival back at 1.496 ns.

The third form is the flow's. A lead that leaves the middle half of its
range after repair is placed again.

5 Review fixes
==============

The derivation was reviewed before the tree was routed (design review,
rows C1 to C9). Two of its proposals were tried at the clock tree stage
on the tree of sections 3 and 4.

==========================  ==========  ===============  =========  ======  ===============
Trial                       Power (mW)  clk skew (ns)    Mean       Setup   SRAM leads
                            estimate    slow / fast      arrival    (ns)    slow (ns)
                                                         slow (ns)
==========================  ==========  ===============  =========  ======  ===============
Tree of sections 3 and 4    4.367       0.054 / 0.077    1.496      +0.659  0.702 to 0.879
Without sg13g2_buf_1        4.635       0.079 / 0.119    1.743      +0.604  0.706 to 0.890
Chains of at most 700 um    4.466       0.054 / 0.077    1.496      +0.619  0.715 to 0.790
==========================  ==========  ===============  =========  ======  ===============

Without sg13g2_buf_1 (a cell list of sg13g2_buf_2 to sg13g2_buf_16) the
builder made a slower tree of larger buffers, with more power and a fast
skew over the target, so sg13g2_buf_1 stays in the tree. A limit of 700 um
on each stage of the macros' chains (``LFVA_SRAM_STAGE_LENGTH``) replaced
the macros' long single wires with chains of two sg13g2_buf_16 at lane 2
and one sg13g2_buf_4 elsewhere, kept every input slew of the macros'
branch within 0.165 ns, and cost 0.1 mW on the estimate. It is the flow's.

6 Global route and ECO
======================

The tree of sections 3 and 4 was taken through global routing (the flow's
first routing step, with its repair) and judged there: no overflow, hold
+0.104 ns, and setup +0.669 ns against release 1.0's +0.787 ns at the same
step. The worst paths end in u_lane0.u_weight.g_tap[0].weight[*] and start
at fraction_3: 13 register inputs were below +0.75 ns and 36 below
+0.85 ns. Their launch and capture clocks part at the first level of the
tree, so the 5% derates take about 0.07 ns of the 0.7 ns that the two
branches do not share.

A setup margin of 0.8 ns in every repair (clock tree stage on) took the
global-route setup to +1.243 ns, with 353 more cells at the clock tree
stage and about 0.5 mW more logic power on the tool's estimate, which the
block's power target cannot afford. The margin is set in the ECO stage
alone (``LFVA_ECO_SETUP_MARGIN``, 0.8 ns: the target of +0.75 ns and
0.05 ns for sign-off's slow parasitics), where the extracted wires show
the few paths that need it.

The flow's tree (with the chains of section 5) was then routed with
``make final``. Its figures, worst over both corners, are given below.

=============  ======  ==========  =========
Stage          Cells   Setup (ns)  Hold (ns)
=============  ======  ==========  =========
Clock tree     32,586  +0.619      +0.100
Global route           +0.795      +0.100
Routed         33,204  +0.731      +0.100
ECO and final  33,425  +0.813      +0.142
=============  ======  ==========  =========

The ECO repaired the paths below +0.8 ns with 221 cells and the router
left no violation.

7 First sign-off of the tree
============================

That layout (commit 5a1db82) went through ``make signoff`` in a fresh
clone with an empty build folder (run first-tree). The sign-off command
passed every check but the record, whose power figure had moved by 2.6%
from release 1.0's (31.483 against 32.327 mW), as a new tree must, and
the project's checks, the final equivalence and the proof passed. The
clock tree took 3.295 mW and the block 31.483 mW, setup was +0.787 ns and
hold +0.117 ns. The project's clock report, however, read a clk skew of
0.155 ns at slow and 0.119 ns at fast, over the fast target of 0.110 ns.

At fast the flops behind lane 0's two clock gates arrived about 0.06 ns
after the mean of the ungated flops, and sign-off's parasitics made them
0.03 ns later than the flow's own extraction did (flow: spread 0.080 ns;
sign-off: 0.114 ns, both without derates). Sign-off extracts with 20 ohm a
cut on Via1 to Via4. The flow's estimates took the platform's 2 ohm a cut,
and its extraction took the technology LEF's figures, which leave Via3's
out. With sign-off's via figures the flow's own extraction gave a spread
of 0.112 ns at fast, so the vias were the whole difference.

8 Via resistance
================

Two remedies were tried on the routed layout of section 7:

- The layout tool's balancing of a routed tree, with the macros' clock
  branches stopped so that their lead did not count as skew. It changed
  320 clock cells in two rounds, took the slow spread from 0.149 to
  0.124 ns and left the fast spread at 0.085 ns on the flow's extraction,
  while setup fell by 0.05 ns and the mean arrival rose by 0.07 ns. Its
  measure did not see the vias either, and it was not taken.
- The kit's via resistance in the flow's estimates and extraction from
  the clock tree stage on (``flow/via_rc.tcl``), so that the tree builder
  balances what sign-off sees. This is the flow's.

With the kit's vias the tree builder built 535 buffers and saw a latency
of 1.59 to 1.67 ns at slow. The stages read as below.

=============  ======  ==========  =========
Stage          Cells   Setup (ns)  Hold (ns)
=============  ======  ==========  =========
Clock tree     32,570  +0.566      +0.091
Global route           +0.411      +0.100
Routed         32,922  +0.563      +0.087
ECO and final  33,045  +0.826      +0.129
=============  ======  ==========  =========

A run of the sign-off command's slack, clocks, electrical and power checks
on that layout, with the project's clock report and lead check on its
parasitics, gave the figures below.

==============================  ===========  ==========
Figure                          first-tree   Via figures
==============================  ===========  ==========
clk skew, slow / fast (ns)      0.155/0.119  0.153/0.071
Clock power (mW)                3.295        3.237
Block power (mW)                31.483       31.213
Setup, slow (ns)                +0.787       +0.780
Hold, fast (ns)                 +0.117       +0.119
Insertion delay, slow (ns)      1.519        1.746
==============================  ===========  ==========

The fast skew is met. The insertion delay rose by 0.23 ns, as the builder
now counts the vias of each stage.

9 Not checked
=============

No trial other than the flow's was routed in detail, and the trials of
section 5 were not taken to global routing. The power figures of
the trials are the layout tool's estimate, not sign-off's, and the skew of
the trials is on placement estimates.

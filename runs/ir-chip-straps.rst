.. ======================================================================
.. ir-chip-straps.rst  Static IR drop fed by chip TopMetal2 straps
.. ======================================================================

==============
ir-chip-straps
==============

1 Run
=====

The power grid of the lfva block ends in vertical TopMetal1 straps, 41 for
VDD and 41 for VSS, 3 um wide at a pitch of 75.6 um over the full die height
of 797.58 um. Four short straps at the east end (x = 3070.34 and
3081.74 um), beside the macro rows of lane 2, do not reach the die edge. TopMetal2 belongs to the chip, whose
horizontal straps cross the block and drop onto the TopMetal1 straps. The
IR check of the sign-off command feeds every TopMetal1 strap along its whole
length, which is the best case. This run estimates the static drop with the
supply only where chip straps could reach the block.

``make ir-estimate LFVA_BUILD=$PWD/build/ir NUM_CORES=4``, from the root of
the checkout, ran ``flow/ir_estimate.tcl`` in the layout tool on the final
DEF of commit 7910c9c. That DEF is identical byte for byte to the layout of
signoff-final. Each instance took its power from the sign-off run's
per-instance figures (``build/signoff/lfva/power/instances.tsv``), 32.33 mW
over 115,627 instances. Wire and via resistances are those of the technology
LEF, for example 0.021 ohm/sq on TopMetal1 and 4 ohm a TopVia1 cut. The
solver is PDNSim (``analyze_power_grid``).

2 Budget
========

The supply of 1.2 V may drop by 3%, which is 36 mV for the block, the chip
grid and the package together. The project allocates one third of it, 12
mV, to the block from its TopMetal1 straps down to the cell pins. The chip
keeps 24 mV for its own grid, its TopVia2 cuts and the package.

3 Source models
===============

Every source is an ideal one at 1.2 V (VDD) or 0 V (VSS), a square of 3 um
on a TopMetal1 strap of the rail, so the chip grid above TopMetal1 is taken
as ideal at each crossing. In the ends model each strap that reaches the
die edge is fed at its north and south ends only. In the crossing models
horizontal chip straps run at a given pitch, the first half a pitch above
the south edge, and a source is placed wherever one crosses a strap of the
rail. The short straps at the east end get sources only from crossing
lines. The chip places its straps without regard to the block, so every
pitch from 100 um to the die height was also solved at four offsets (0,
1/4, 1/2 and 3/4 of the pitch) and judged at the worst. Because an added
source can only lower the drop, a single chip strap at the worst height
bounds every pitch up to the die height, and nine heights from the south to
the north edge were tried for it.

4 Results
=========

The estimates of the run for the stated models are given below. The drop is
that of the worst cell supply pin, whose position is the worst node. The
solver's own worst node figure, printed to three digits, agreed with it
within 0.005 mV in every case.

===============================  =====  =======  ========  ========  ==================  ==================
Model                            Rail   Sources  Drop, mV  Of 36 mV  Worst node (um)     Cell
===============================  =====  =======  ========  ========  ==================  ==================
Full straps (sign-off IR check)  VDD    all      0.505     1.4%      not reported        not reported
Full straps (sign-off IR check)  VSS    all      0.489     1.4%      not reported        not reported
Strap ends                       VDD    82       1.241     3.4%      (1787.28, 423.87)   clkbuf_2_2_0_clk
Strap ends                       VSS    82       1.222     3.4%      (272.53, 472.25)    _42332_
Pitch 200 um                     VDD    166      0.697     1.9%      (1787.28, 423.87)   clkbuf_2_2_0_clk
Pitch 200 um                     VSS    166      0.671     1.9%      (1787.28, 426.75)   clkbuf_2_2_0_clk
Pitch 400 um                     VDD    84       0.880     2.4%      (1787.28, 423.87)   clkbuf_2_2_0_clk
Pitch 400 um                     VSS    84       0.854     2.4%      (1787.28, 426.75)   clkbuf_2_2_0_clk
One chip strap at y = 797.6 um   VDD    41       3.083     8.6%      (284.40, 106.35)    clkbuf_6_1_0_clk
One chip strap at y = 797.6 um   VSS    41       3.049     8.5%      (284.40, 109.23)    clkbuf_6_1_0_clk
===============================  =====  =======  ========  ========  ==================  ==================

The worst of both rails over four offsets is given below for each pitch of
the search.

===========  ============  ========  ========
Pitch (um)   Worst offset  Drop, mV  Of 12 mV
===========  ============  ========  ========
100          75.0          0.645     5%
200          100.0         0.697     6%
300          225.0         0.871     7%
400          0.0           1.252     10%
500          375.0         1.340     11%
600          300.0         1.625     14%
700          175.0         2.180     18%
797.58       199.4         2.063     17%
===========  ============  ========  ========

Every model keeps the block within its share of 12 mV. The widest chip
strap pitch that does so is the die height, 797.58 um, and it is set by the
geometry, not by the drop. A larger pitch can let the chip straps miss the
block at some offsets. At any pitch up to the die height the worst case is a
single chip strap along one edge, 3.08 mV or 26% of the share, with the
worst node near the opposite edge at x = 284 um. The report
closes with these lines:

.. code-block:: text

   widest searched pitch within 12.0 mV at every offset: 797.58 um (worst 2.063 mV)
   one chip strap at the worst height: 3.083 mV, within the share

The final build took 78 s and the estimate 28 s, 88 solutions in all, both
on four threads.

5 Cross-check and limits
========================

The same script was run in OpenROAD on the same DEF. Its solver gave figures
6 to 17% lower (1.170 and 1.080 mV for the strap ends, 0.578 and 0.562 mV
at 200 um, 2.796 and 2.760 mV for the single strap, VDD and VSS) and took 9
minutes 15 seconds. The figures above are those of the layout tool, the
higher of the two.

The following was not modelled:

- dynamic drop, such as the current peaks of clock edges and SRAM reads,
  and decoupling,
- the package, bumps and pads,
- the resistance of the chip grid above TopMetal1, TopMetal2 and the
  TopVia2 cuts, which is treated as ideal at each crossing,
- the temperature dependence of wire resistance, which the LEF values
  leave out,
- workloads other than that of the sign-off power run, and electromigration.

The offsets and heights are sampled, which is why the worst figure at 700
um lies above that at 797.58 um. The short straps at the east end get
no source in the ends model. Sources are squares of one strap width and do
not follow the footprint of a real TopVia2 array.

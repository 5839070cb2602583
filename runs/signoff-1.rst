.. ======================================================================
.. signoff-1.rst  Clean rebuild and sign-off before the capture regions
.. ======================================================================

=========
signoff-1
=========

1 Run
=====

``make signoff`` on commit cb28f3d removed the build, rebuilt the block
from the RTL to GDS (synthesis, floorplan, placement, clock tree, routing,
ECO, final), ran the whole sign-off in both modes at the slow, typical and
fast corners, and then the project's nine own checks. An identical run on
commit 9f7dca1, whose testbench lacked the last three checks, gave the same
figures.

2 Result
========

The sign-off command ended with SIGNOFF PASS. The lines of its report are
given below, without their notes.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    7 of 7 items passed, 15 s
   PASS  placement    3 of 3 items passed, 30 s
   PASS  grid         7 of 7 items passed, 39 s
   PASS  crossings    9 of 9 items passed, 51 s
   PASS  coverage     3 of 3 items passed, 52 s
   PASS  bench        16 of 16 items passed, 52 s
   PASS  antenna      1 of 1 items passed, 58 s
   PASS  macros       7 of 7 items passed, 78 s
   PASS  equiv        6 of 6 items passed, 88 s
   PASS  parasitics   3 of 3 items passed, 110 s
   PASS  electrical   19 of 19 items passed, 111 s
   PASS  corners      12 of 12 items passed, 112 s
   PASS  slack        39 of 39 items passed, 112 s
   PASS  constrained  19 of 19 items passed, 177 s
   PASS  clocks       16 of 16 items passed, 177 s
   PASS  exceptions   3 of 3 items passed, 178 s
   PASS  sdc          23 of 23 items passed, 180 s
   PASS  routing      6 of 6 items passed, 243 s
   PASS  power        4 of 4 items passed, 271 s
   PASS  rtl          7 of 7 items passed, 287 s
   PASS  gatesim      24 of 24 items passed, 304 s
   PASS  ir           2 of 2 items passed, 346 s
   PASS  lvs          10 of 10 items passed, 348 s
   PASS  mutants      2 of 2 items passed, 411 s
   PASS  drc          3 of 3 items passed, 1091 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       9 of 9 items passed, 338 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_pixel_rate_mps=117.51 bench_latency_cycles=9 synth_cells=27257 die_area_um2=2.4835e+06 core_area_um2=2.3972e+06 cell_area_um2=4.6162e+05 wire_length_um=2.0963e+06 power_mw=32.498 period_ns=8.51 setup_slack_ns=0.76172 hold_slack_ns=0.11745 timed_endpoints=13656 exceptions=10 excepted_endpoints=4382 max_delays_ns=8.51
   SIGNOFF PASS lfva: 31 passed; not applicable: frozen, rebuilt, levels

The project's own checks all passed:

.. code-block:: text

   floorplan_check: PASS
   clock_report: PASS at slow, fast, typical
   sram_clock_lead: PASS at slow, fast
   topmetal2_check: PASS
   lane_stage_slack: PASS
   clone_record: PASS
   latency_check: PASS (9 cycles on both)
   scan_shift_sim: PASS
   xstate_sim: PASS

The main figures against the previous full run are listed below.

==================================  =============  ===============
Figure                              pass-2         signoff-1
==================================  =============  ===============
Setup slack, func, slow             +0.762 ns      +0.762 ns
Setup slack, shift, slow            +1.561 ns      +1.561 ns
Hold slack, fast                    +0.117 ns      +0.117 ns
Placed cells                        33,608         33,608
Mutants caught (all, control)       70%, 70%       100%, 95%
Lines and branches covered          97.3%, 91.0%   100%, 100%
DRC markers                         0              0
IR drop                             0.04%          0.04%
==================================  =============  ===============

3 Not checked or only in part
=============================

The report's notes say what the command left out. The equivalence of the
final netlist with the RTL rests for 508 of 10,093 compare points (the
partial sums of the blend multipliers) on 20,000 random cycles, not on a
proof. The reset entry of the shift mode (scheme other) is taken on its
reason and not verified. The kit's density rules were not run, and the
macros are black boxes to DRC and LVS. Power leaves out glitches, and the
IR drop is fed over every TopMetal1 pin, since the chip's bumps are not
known to the block.

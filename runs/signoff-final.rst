.. ======================================================================
.. signoff-final.rst  Sign-off of the layout with capture regions
.. ======================================================================

=============
signoff-final
=============

1 Run
=====

``make signoff`` on commit ff5fddb rebuilt the block from a clean build with
the capture regions of ``capture-regions.rst``, ran the whole sign-off and
then the project's ten own checks. The sign-off ended with one failing
check, record, because ``runs/signoff.csv`` still held the wire length of
signoff-1:

.. code-block:: text

   FAIL  record       16 of 17 items passed, 0 s
           fail wire_length_um: 2.1655e+06, recorded as 2.0962e+06 (within 4.19e+04)
   SIGNOFF FAIL lfva (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

The figures were renewed by a run with ``--record`` on the same layout and
committed in 8eb44b6. The whole sign-off was then run again on that layout
and commit.

2 Result
========

The second whole run gave the verdict below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    7 of 7 items passed, 11 s
   PASS  placement    3 of 3 items passed, 31 s
   PASS  crossings    9 of 9 items passed, 38 s
   PASS  antenna      1 of 1 items passed, 43 s
   PASS  equiv        6 of 6 items passed, 51 s
   PASS  grid         7 of 7 items passed, 60 s
   PASS  bench        16 of 16 items passed, 66 s
   PASS  parasitics   3 of 3 items passed, 74 s
   PASS  slack        39 of 39 items passed, 75 s
   PASS  electrical   19 of 19 items passed, 76 s
   PASS  corners      12 of 12 items passed, 76 s
   PASS  macros       7 of 7 items passed, 77 s
   PASS  clocks       16 of 16 items passed, 141 s
   PASS  constrained  19 of 19 items passed, 143 s
   PASS  exceptions   3 of 3 items passed, 146 s
   PASS  sdc          23 of 23 items passed, 146 s
   PASS  coverage     3 of 3 items passed, 165 s
   PASS  routing      6 of 6 items passed, 189 s
   PASS  power        4 of 4 items passed, 218 s
   PASS  gatesim      24 of 24 items passed, 301 s
   PASS  rtl          7 of 7 items passed, 304 s
   PASS  lvs          10 of 10 items passed, 313 s
   PASS  ir           2 of 2 items passed, 322 s
   PASS  mutants      2 of 2 items passed, 386 s
   PASS  drc          3 of 3 items passed, 1104 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       10 of 10 items passed, 405 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lfva: 31 passed; not applicable: frozen, rebuilt, levels

The own checks of ``make signoff`` all passed:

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

The main figures against signoff-1 are listed below.

==================================  ===================  ===================
Figure                              signoff-1            signoff-final
==================================  ===================  ===================
Setup slack, func, slow             +0.762 ns            +0.813 ns
Setup slack, shift, slow            +1.561 ns            +1.339 ns
Hold slack, fast                    +0.117 ns            +0.131 ns
Clock skew, clk, slow               0.236 ns             0.184 ns
SRAM clock lead, slow (mean)        0.685 to 0.885 ns    0.783 to 0.818 ns
Worst capture distance              311.1 um             91.0 um
Placed cells                        33,608               33,493
Wire length                         2.096 m              2.166 m
Power, workload                     32.50 mW             32.33 mW
IR drop                             0.04%                0.04%
DRC markers                         0                    0
==================================  ===================  ===================

3 Not checked or only in part
=============================

As in signoff-1, the equivalence of the final netlist with the RTL rests for
the partial sums of the blend multipliers on 20,000 random cycles, the reset
entry of the shift mode is taken on its reason, the kit's density rules were
not run, the macros are black boxes to DRC and LVS, power leaves out
glitches, and the IR drop is fed over every TopMetal1 pin.

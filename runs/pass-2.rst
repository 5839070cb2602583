.. ======================================================================
.. pass-2.rst  Second pass to GDS with the ECO stage
.. ======================================================================

======
pass-2
======

1 Run
=====

The full flow on the netlist of 27,263 synthesized cells, with both test
inputs freed after the tree and the ECO stage between routing and the
final stage, followed by the full sign-off run.

2 Result
========

Global routing ended with no overflow, and detailed routing with no
violation after 2.2 s. The ECO stage found 11 endpoints under the hold
margin of 0.1 ns on extracted wires, inserted 201 hold buffers, and
routed the 351 nets it touched again without a violation:

.. code-block:: text

   worst slack min 0.061
   [INFO RSZ-0032] Inserted 201 hold buffers.
   [INFO FLW-0970] Repair touched 351 nets.
   worst slack min 0.128

Sign-off passed every check but mutants, which judges the testbench:

.. code-block:: text

   figures: ... setup_slack_ns=0.76172 hold_slack_ns=0.11745 ...
   SIGNOFF FAIL lfva (not signed off): 28 passed; failed: mutants

The figures of the flow and of sign-off are given below.

=================================  ===========  ===========
Figure                             Flow         Sign-off
=================================  ===========  ===========
Setup WNS, func, slow              +0.577 ns    +0.762 ns
Recovery, shift, slow              not timed    +1.561 ns
Hold WNS, fast                     +0.128 ns    +0.117 ns
Clock slew at registers, typical   not timed    53 ps
Router violations                  0            0
=================================  ===========  ===========

3 SRAM clock lead
=================

The leads that the clock tree stage set on placement estimates moved by
-0.05 to +0.07 ns once the block was routed and extracted. They were
measured on the sign-off parasitics, as the mean over the 154 registers
around each macro, and are listed below.

==========================  ===========  ===========  ==================
Macro                       Lead, slow   Lead, fast   Hold, A_DIN, fast
==========================  ===========  ===========  ==================
u_lane0.u_sram_hi.u_macro   0.885 ns     0.370 ns     0.176 ns
u_lane0.u_sram_lo.u_macro   0.884 ns     0.373 ns     0.185 ns
u_lane1.u_sram_hi.u_macro   0.693 ns     0.325 ns     0.154 ns
u_lane1.u_sram_lo.u_macro   0.685 ns     0.325 ns     0.196 ns
u_lane2.u_sram_hi.u_macro   0.877 ns     0.365 ns     0.211 ns
u_lane2.u_sram_lo.u_macro   0.843 ns     0.348 ns     0.165 ns
==========================  ===========  ===========  ==================

Hold is met at every A_DIN and A_ADDR pin at both corners. The leads of
lane 1 are up to 0.015 ns under the planned 0.7 ns at slow. The tree
offers its taps there at leads of about 0.73 or 0.92 ns, and the stage
picked the near one, which routing then shortened.

4 Open
======

The lead is judged on placement estimates only. Judging it again in the
ECO stage on extracted wires, and moving a macro's tap there, would keep
it within range after routing.

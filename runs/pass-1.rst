.. ======================================================================
.. pass-1.rst  First pass to GDS and full sign-off
.. ======================================================================

======
pass-1
======

1 Run
=====

The first run through every stage to the merged GDS, on the netlist of
27,358 synthesized cells. The flow timed the functional constraints with
scan_en freed and scan_mode held at 0, and hold was last repaired on the
global routes. The full sign-off run followed.

2 Result
========

Routing was clean at both steps. Global routing ended with one gcell edge
over the derated capacity of Metal3 and free tracks on it, and detailed
routing with no violation after 1.7 s. Every layout, deck and timing check
of sign-off passed (placement, macros, grid, antenna, routing, drc, lvs,
slack, clocks, electrical). Its two narrowest slacks were these:

.. code-block:: text

   recovery/shift/slow_1p08V_125C  0.17475 ns, rst_n to u_lane1.active_ky[0]$_DFF_PP0_/RESET_B
   hold/func/fast_1p32V_m40C       0.065647 ns, u_writer.head_data_q[65]$_DFFE_PP_/Q to u_lane0.u_sram_hi.u_macro/A_DIN[1]

The flow's own figures after extraction were +0.766 ns of setup and
+0.096 ns of hold, under the hold margin of 0.1 ns.

3 Diagnosis
===========

In shift mode scan_mode bypasses the reset synchronizers, so rst_n
reaches every reset pin directly under its bound of 8.51 ns. The flow
held scan_mode at 0, never saw these paths, and left them 0.17 ns by
chance. Hold was repaired on global routes, and detailed routing took
0.04 ns of it, mostly at the macros' A_DIN pins.

4 Fix
=====

Both test inputs are now freed in the flow after the tree, so the
bypassed reset paths are repaired with the rest. An ECO stage between
routing and the final stage repairs setup and hold to the flow's margins
on extracted wires and routes again only the nets it touched. The
figures of pass-2, on the netlist of 27,263 cells after the control units
changed, are compared below.

================================  ===========  ===========
Figure (sign-off)                 pass-1       pass-2
================================  ===========  ===========
Recovery, shift, slow             0.175 ns     1.561 ns
Setup, func, slow                 0.780 ns     0.762 ns
Hold, func, fast                  0.066 ns     0.117 ns
Hold after routing (flow)         +0.096 ns    +0.128 ns
================================  ===========  ===========

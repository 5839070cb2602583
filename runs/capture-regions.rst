.. ======================================================================
.. capture-regions.rst  Capture registers held beside the macro pins
.. ======================================================================

===============
capture-regions
===============

1 Cause
=======

The capture-register distance check, written after signoff-1, read the
signed-off layout and found 85 of the 384 capture flops more than 100 um
from the A_DOUT pin that drives them, against the two rows within about
100 um that the plan asks for (design review, R13). Timing still passed,
because the read path had about 0.8 ns to spare, but the placer had pulled
the flops toward the select logic in the middle of the lane band:

.. code-block:: text

   u_lane2.u_sram_hi.u_macro        worst   311.1 um
   u_lane2.u_sram_lo.u_macro        worst   274.5 um
   capture_distance: 85 capture registers or pins miss the rule

2 Fix
=====

Before the first global placement, ``flow/capture_regions.tcl`` finds the
flops on each macro's read data by connection and puts them, four pins at a
time, into inclusive regions along the pin edge (band depth
``LFVA_CAPTURE_BAND``). One band along the whole edge left two flops at 109
and 132 um, drawn along the edge away from their pins, so the band was cut
into groups that end midway between neighbouring pin groups.

3 Result
========

The figures of the flow on the same netlist are given below.

==============================  ===============  ===============  ==================
Figure                          Before           One band, 30 um  Groups of four
==============================  ===============  ===============  ==================
Worst capture distance          311.1 um         132.2 um         91.0 um
Flops beyond 100 um             85               2                0
Setup WNS, placed               +0.766 ns        +0.991 ns        +1.008 ns
Setup WNS, final, slow          +0.577 ns        not run          +0.852 ns
Hold WNS, final, fast           +0.128 ns        not run          +0.150 ns
Cells, final                    33,614           not run          33,499
==============================  ===============  ===============  ==================

A band of 60 um along the whole edge was tried first and left the worst at
126.5 um. The full sign-off of the result is ``signoff-final``.

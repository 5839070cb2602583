.. ======================================================================
.. lead-timed.rst  Clock tree run with timed SRAM taps
.. ======================================================================

==========
lead-timed
==========

1 Run
=====

The clock tree stage with the tree held as built and each SRAM tap timed
in place. Up to 40 taps per macro were tried, nearest first, and each
macro's clock buffer was sg13g2_buf_4.

2 Result
========

All leads fell within 0.66 to 0.77 ns, but two of lane 1 stayed under
the 0.7 ns that the hold of A_DIN needs at slow:

.. code-block:: text

   u_lane1.u_sram_hi.u_macro  lead 0.667 ns late at slow, from clknet_1_1__f_clk
   u_lane1.u_sram_lo.u_macro  lead 0.656 ns late at slow, from clknet_1_1__f_clk

3 Diagnosis
===========

The tree is coarse for this purpose: its levels come about 0.15 ns
apart, and the taps near lane 1 gave either about 0.67 ns or, from the
root net, about 0.92 ns with one buffer size. The cost counted 0.2 ps a
micron of wire against the lead error, so the near tap with the short
lead beat the root net.

4 Fix
=====

The macro's clock buffer is sized together with the tap, from
sg13g2_buf_8 down to sg13g2_buf_1, which fills in steps of 30 to 80 ps
between the levels. A pair whose lead is within range now always beats
one outside it, and among those within range the nearest wins, with half
the lead error added to its cost. The leads of pass-1 are compared below.

===========================  ============  ============
Figure                       lead-timed    pass-1
===========================  ============  ============
Lead, least, slow            0.656 ns      0.735 ns
Lead, most, slow             0.767 ns      0.816 ns
Setup WNS after the tree     +0.598 ns     +0.522 ns
Hold WNS after the tree      +0.101 ns     +0.101 ns
===========================  ============  ============

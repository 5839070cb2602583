.. ======================================================================
.. lead-guess.rst  Clock tree run with guessed SRAM taps
.. ======================================================================

==========
lead-guess
==========

1 Run
=====

The first clock tree stage of the flat block. The six macro clock pins
were taken off ``clk`` before the tree was built and hung afterwards on a
tree net picked from a guess: the tap's own late arrival plus 0.15 ns for
the macro's clock buffer, against the mean late arrival of the registers
around the macro less 0.8 ns. Setup and hold were then repaired at both
corners.

2 Result
========

The tree itself came out as planned for ``clk``, with 2,476 sinks, depth
7 to 8 and a skew of 54 ps at slow:

.. code-block:: text

   [INFO CTS-0901]  Latency 1321.9 - 1376.3 ps, skew 54.4 ps, largest slew at a register 83.8 ps

The leads missed their range of 0.7 to 0.9 ns on four of the six macros:

.. code-block:: text

   u_lane0.u_sram_hi.u_macro  A_CLK 0.527, registers 1.575, lead 1.048 ns late, tap clknet_0_clk
   u_lane0.u_sram_lo.u_macro  A_CLK 0.893, registers 1.578, lead 0.684 ns late, tap clknet_leaf_0_clk
   u_lane2.u_sram_lo.u_macro  A_CLK 1.061, registers 1.580, lead 0.519 ns late, tap clknet_leaf_0_clk

3 Diagnosis
===========

Two causes were found. The guess ignored the wire from the tap to the
macro, which is 200 to 1,800 um here, so the arrival at A_CLK was off by
up to 0.4 ns. Setup repair also resized the tree's buffers, which moved
the registers' mean arrival from 1.41 to 1.58 ns after the taps had been
chosen, so a lead set before repair did not hold after it.

4 Fix
=====

Every clock buffer and inverter of both trees is set dont_touch before
the taps are chosen, so repair keeps the tree as built. Taps are no
longer guessed: each candidate is connected, timed on the placement, and
the best kept, and a lead that leaves its range after repair is placed
again. The figures of the next run (lead-timed) are compared below.

===========================  ============  ============
Figure                       lead-guess    lead-timed
===========================  ============  ============
Lead, least, slow            0.519 ns      0.656 ns
Lead, most, slow             1.048 ns      0.767 ns
Setup WNS after repair       +0.443 ns     +0.598 ns
Hold WNS after repair        +0.100 ns     +0.101 ns
===========================  ============  ============

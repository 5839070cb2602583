.. ======================================================================
.. synth-taps.rst  Cell counts at the first synthesis and the tap count
.. ======================================================================

===========
synth-taps
===========

1 Run
=====

The tap count TAPS may be 3, 4 or 5, and the one that comes nearest 32,000
standard cells as placed is kept. One lane was synthesized alone at each tap
count, at the slow corner and 8.51 ns, and the control units alone at each
count. The whole block was then synthesized and placed at TAPS = 4.

2 Result
========

The counts are given below. Lane counts are standard cells of one lane
without its two macros, and the block estimate adds three lanes to the
control units.

======  =======================  ===============  ===================  ==================
TAPS    One lane (lane 0/1/2)    Control units    Block, synthesized   Block, placed
======  =======================  ===============  ===================  ==================
3       5,768 / 5,738 / 5,774    3,113            about 20,400         not run
4       7,858 / 7,888 / 7,897    3,391            27,358               32,149
5       10,017 / 9,964 / 9,981   3,619            about 33,600         not run
======  =======================  ===============  ===================  ==================

Placement added tie cells, port buffers, the scan_en tree and repair
buffers, about 17% at TAPS = 4, and the clock tree and hold repair add
another 5%. At TAPS = 5 the placed block would come to about 39,000 to
41,000 cells, and at TAPS = 3 to about 24,000 to 25,000. TAPS = 4 is kept:
its routed block holds 33,608 cells (sign-off run of pass-2), 5% above the
planned 32,000.

3 Unchecked
===========

TAPS = 3 and 5 were not placed, so their placed counts are scaled from the
TAPS = 4 run.

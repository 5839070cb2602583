.. ======================================================================
.. handoff-readback.rst  Hand-off views read back as integration would
.. ======================================================================

================
handoff-readback
================

1 Run
=====

The hand-off views of the flat lfva block were written by ``make handoff``
and read back by ``make handoff-readback``, both with ``NUM_CORES=4``, on
commit 7910c9c with the read-back script (``flow/handoff_readback.tcl``) and
its target added to the working tree. The flow took 56 s from synthesis to
the views and the read-back 1.5 s, in six sessions of its own: the
abstract, a wrapper top and the block for each corner, and the table.

The views written are listed below. Every name carries the block, and the
timing and parasitic views carry their corner as well.

=====================  ==========================================================
File                   Content
=====================  ==========================================================
``lfva.gds``           Layout, merged with the SRAM's cells
``lfva.lef``           Abstract: outline, pins, supply straps, obstructions
``lfva.v``             Final netlist
``lfva.sdc``           Functional mode, written flat on the final layout
``lfva_views.sdc``     The same without ``set_driving_cell``, for the views
``lfva_slow.lib``      Timing view, slow corner (1.08 V, 125 C)
``lfva_fast.lib``      Timing view, fast corner (1.32 V, -40 C)
``lfva_slow.spef``     Extracted parasitics, slow corner
``lfva_fast.spef``     Extracted parasitics, fast corner
=====================  ==========================================================

Nothing was missing or misnamed, so the hand-off scripts were not changed.
Each corner's view is written in a session that defines and loads only that
corner, from ``lfva_views.sdc``. That file is ``lfva.sdc`` less its 205
``set_driving_cell`` lines and is otherwise identical. The kit's extraction
rules hold one model, so the two SPEF files come from the same extraction
and differ only in 18 coupling values in the sixth digit.

2 Abstract against the layout
=============================

The first session reads the technology, cell and SRAM LEFs and ``lfva.lef``
into a new database, then the final DEF, and compares the macro with the
block. Pins are compared shape by shape, in microns from the lower left
corner. It fails on any difference, and found none:

.. code-block:: text

   item                 abstract                           layout                             result
   outline              3113.760 x 797.580                 3113.760 x 797.580                 same
   signal pins          280                                280                                same
     inputs             205                                205                                same
     outputs            75                                 75                                 same
     shapes by layer    Metal3 120 Metal4 160              Metal3 120 Metal4 160              same
     layer, box         280 of 280                                                            same
   VDD layer            TopMetal1                          TopMetal1                          same
   VDD shapes           125                                125                                same
   VDD width            3.000                              3.000                              same
   VDD pitch            75.600                             75.600                             same
   VSS positions        125 of 125                                                            same

   no differences

A copy of ``lfva.lef`` with one pin moved by 0.4 um, one output turned into
an input and one VSS strap removed gave six differences and exit code 1.

3 Timing views
==============

3.1 Arcs
--------

Every input with a budget has a setup and a hold arc to its clock, and
every output a rising-edge delay arc, in both views. The exceptions are
listed below.

================================================  ===================================
Ports                                             Arcs in the view
================================================  ===================================
``rst_n``, ``s_axi_aresetn``                      Setup only, since hold is false
``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]``      None, no load in the netlist
``s_axi_wdata[31:24]``, ``s_axi_wstrb[3]``        None, no load in the netlist
``s_axi_rdata[31:24]``                            None, driven by tie cells
``scan_en``, ``scan_mode``                        None, held low by case analysis
================================================  ===================================

The registers are 24 bits wide and word addressed, which accounts for the
unused AXI bits. The views also give the clock pins a minimum period of
7.66 ns (``clk``) and 5.60 ns (``s_axi_aclk``) at the slow corner.

3.2 Slack by interface
----------------------

In a session of its own for each corner, ``lfva_CORNER.lib`` is linked as
the only cell of a wrapper top whose ports connect to the block's ports one
for one. The wrapper is timed with the functional constraints and
propagated clocks. In another session, the final database is timed with the
same constraints on the tree, as the flow does, and with the corner's SPEF
from the hand-off. The worst port slack of each interface is compared
below, in ns. The difference is the view's slack less the block's.

==================  ===  =====  =========  ==========  ==========  =========  ==========  ==========
Interface           Dir  Check  Slow view  Slow block  Slow diff.  Fast view  Fast block  Fast diff.
==================  ===  =====  =========  ==========  ==========  =========  ==========  ==========
tile (north)        in   setup      2.892       1.415      +1.477      3.812       3.170      +0.642
tile (north)        in   hold      -0.911       0.442      -1.353     -0.442       0.151      -0.593
tile (north)        out  setup      0.899       2.283      -1.384      2.938       3.544      -0.606
tile (north)        out  hold       3.168       1.706      +1.462      1.321       0.682      +0.639
tcon (south)        in   setup      3.109       1.619      +1.490      4.159       3.508      +0.651
tcon (south)        in   hold      -0.779       0.574      -1.353     -0.395       0.198      -0.593
tcon (south)        out  setup      2.122       3.566      -1.444      3.640       4.247      -0.607
tcon (south)        out  hold       1.963       0.500      +1.463      0.826       0.186      +0.640
reset (west)        in   setup      7.882       5.131      +2.751      8.300       7.082      +1.218
axi (west)          in   setup      4.336       3.732      +0.604      6.670       6.401      +0.269
axi (west)          in   hold      -0.026       0.533      -0.559     -0.068       0.185      -0.253
axi (west)          out  setup      6.153       6.757      -0.604      7.381       7.657      -0.276
axi (west)          out  hold       1.358       0.765      +0.593      0.550       0.281      +0.269
scan chain 0        in   setup     12.266      11.650      +0.616     12.459      12.179      +0.280
scan chain 0        in   hold      -0.041       0.521      -0.562     -0.087       0.169      -0.256
scan chain 0        out  setup     10.945      11.509      -0.564     11.850      12.108      -0.258
scan chain 0        out  hold       1.321       0.703      +0.618      0.533       0.251      +0.282
scan chains 1-7     in   setup      4.491       3.001      +1.490      4.246       3.594      +0.652
scan chains 1-7     in   hold      -0.880       0.473      -1.353     -0.430       0.163      -0.593
scan chains 1-7     out  setup      1.309       2.716      -1.407      2.860       3.475      -0.615
scan chains 1-7     out  hold       1.996       0.595      +1.401      0.823       0.211      +0.612
==================  ===  =====  =========  ==========  ==========  =========  ==========  ==========

Every figure could be read on both sides, so the target passed. The block's
mean tree latency, which the table step takes from the block session, is
given below in ns.

============  ======  ======
Clock         Slow    Fast
============  ======  ======
clk           1.409   0.618
s_axi_aclk    0.553   0.247
============  ======  ======

4 Differences
=============

The port budgets count from the mean clock arrival at the block's
registers, through a reference pin that exists only inside the block. The
view holds the tree's latency inside its arcs, and in the wrapper the clock
reaches the block's pin with no tree ahead of it. Input setup and output
hold therefore read better in the view by that latency, and input hold and
output setup worse. With the latency of the interface's clock taken off,
every difference except reset lies between -0.051 and +0.081 ns at slow and
between -0.029 and +0.035 ns at fast. That rest comes from the port drivers
of the wrapper (0.072 ns on ``clk`` at slow) and from the reference
register, which is not exactly at the mean. The wrapper's view of a
``tile_eol`` setup path shows the latency held in the arc:

.. code-block:: text

        Cap     Slew    Delay     Time   Description
                        3.800    3.800 ^ input external delay
      0.114    0.196    0.148    3.948 ^ tile_eol (in)
      0.124    0.114    0.072    8.582 ^ clk (in)
                       -0.250    8.332   clock uncertainty
                       -1.492    6.840   library setup time
                                 2.892   slack (MET)

In the block the same path launches at the reference register's clock pin
(1.469 ns) and ends at a register clocked at 1.311 ns, for 1.415 ns of
slack. The negative input hold slacks of the view (down to -0.911 ns) are
the same shift. A top must bring the block's clock pin ahead of its own
registers by the latency that the views give (``max_clock_tree_path`` of
1.40 ns on ``clk`` at slow and 0.63 ns at fast). Note that the views'
``min_clock_tree_path`` of ``clk`` (0.54 ns at slow) is the SRAMs' early
clock, not the spread of the flops.

The reset inputs are bounded by ``set_max_delay -ignore_clock_latency``,
which a Liberty view can hold only as a setup arc to the clock pin. That
arc has the capture register's latency taken off (0.598 ns, against a path
of 1.558 ns and a setup of 0.321 ns in the block). In the block the input
delay also starts at the reference register. The view is thus 2.751 ns
(slow) and 1.218 ns (fast) more optimistic, and its reset figures cannot be
compared. The bound has 5.131 ns to spare in the block.

The wrapper was first timed with ideal clocks, as the constraints leave
them. The timer then put the block's clock pin at -0.541 ns, the views'
``min_clock_tree_path``, which is the SRAMs' clock and not the flops', and
the differences mixed two shifts (from -0.006 to +0.824 ns at slow). The
wrapper's clocks are therefore propagated, as a top's are.

The views leave out path exceptions with ``-through`` or ``-to``, which
here are the bounds between the two clocks, so a view may be too tight on
a crossing. At the slow corner every worst path of the table ends in the
group of its own clock, so no figure above is affected.

5 Release 1.1
=============

``make signoff`` in run signoff-1.1 wrote the views of release 1.1 and read
them back in the same way. The abstract again showed no difference from the
final layout. The mean tree latency that the table step takes off is now
1.621 ns on clk and 0.537 ns on s_axi_aclk at slow, and 0.699 and 0.233 ns
at fast, and with it taken off every difference except reset lies between
-0.050 and +0.097 ns at slow and between -0.027 and +0.046 ns at fast. The
Liberty views give clk a max_clock_tree_path of 1.61 ns at slow and 0.70 ns
at fast, and minimum periods of 7.70 ns (clk) and 5.73 ns (s_axi_aclk) at
slow. The arcs by interface are those of section 3.1.

6 Not checked
=============

The abstract's obstructions and antenna values, the GDS and the netlist
beyond its port list were not read back. The timing views were compared by
the worst slack of each interface in functional mode only, not port by port
and not in shift mode, and their arcs were counted but not checked value by
value.

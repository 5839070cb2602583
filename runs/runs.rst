.. ======================================================================
.. runs.rst  Layout runs of the flat lfva block
.. ======================================================================

====
Runs
====

1 Figures
=========

Each run of the layout flow that decided something is listed below, with
a record of its own beside this file. WNS, TNS and hold WNS are the
flow's own figures at the last stage reached, worst over the slow and
fast corners: on placement estimates up to the clock tree, and on
extracted wires after routing. Overflow is that left by global routing,
and DRC counts the detailed router's violations.

==============  ======  =========  ========  =========  ========  =======  ============
Run             Stage   WNS (ns)   TNS (ns)  Hold WNS   Overflow  DRC      Core (um2)
==============  ======  =========  ========  =========  ========  =======  ============
place-base      place   +0.766     0.000     not timed  not run   not run  2,397,603
lead-guess      cts     +0.443     0.000     +0.100     not run   not run  2,397,603
lead-timed      cts     +0.598     0.000     +0.101     not run   not run  2,397,603
pass-1          final   +0.766     0.000     +0.096     0         0        2,397,603
pass-2          final   +0.577     0.000     +0.128     0         0        2,397,231
signoff-1       final   +0.577     0.000     +0.128     0         0        2,397,231
signoff-final   final   +0.852     0.000     +0.150     0         0        2,397,231
closure         final   +0.852     0.000     +0.150     0         0        2,397,231
tree-trials     cts     +0.566     0.000     +0.091     not run   not run  2,397,231
first-tree      final   +0.813     0.000     +0.142     0         0        2,397,231
signoff-1.1     final   +0.826     0.000     +0.129     0         0        2,397,231
eco1-trials     eco1    +0.817     0.000     +0.129     0         0        2,397,231
signoff-1.2     eco1    +0.817     0.000     +0.129     0         0        2,397,231
g135-trials     final   +0.390     0.000     +0.133     0         0        2,397,231
signoff-2.0     final   +0.390     0.000     +0.133     0         0        2,397,231
g135-rebuild    final   +0.392     0.000     +0.143     0         0        2,397,231
signoff-2.1     final   +0.392     0.000     +0.143     0         0        2,397,231
signoff-2.1b    final   +0.392     0.000     +0.143     0         0        2,397,231
eco2-trials     eco2    +0.390     0.000     +0.143     0         0        2,397,231
record-eco2     eco2    +0.390     0.000     +0.143     0         0        2,397,231
record-eco2b    eco2    +0.390     0.000     +0.143     0         0        2,397,231
signoff-2.2     eco2    +0.390     0.000     +0.143     0         0        2,397,231
verify-3.0      final   +0.390     0.000     +0.143     0         0        2,397,231
verify-3.0b     final   +0.390     0.000     +0.143     0         0        2,397,231
compact-trials  final   +0.620     0.000     +0.140     2         0        1,865,820
record-compact  final   +0.620     0.000     +0.140     2         0        1,865,820
record-3.0      final   +0.235     0.000     +0.142     5         0        1,865,820
signoff-3.0     final   +0.235     0.000     +0.142     5         0        1,865,820
record-3.0b     final   +0.281     0.000     +0.141     7         0        1,865,820
record-3.1      final   +0.281     0.000     +0.141     7         0        1,865,820
signoff-3.1     final   +0.281     0.000     +0.141     7         0        1,865,820
signoff-3.1b    final   +0.281     0.000     +0.141     7         0        1,865,820
==============  ======  =========  ========  =========  ========  =======  ============

place-base is the placement that the clock tree work started from, timed
with ideal clocks. pass-1 and the runs before it used the netlist of
27,358 synthesized cells, and pass-2 that of 27,263, after the control
units changed. signoff-1 is ``make signoff`` from a clean build on commit
cb28f3d, which gave SIGNOFF PASS (``signoff-1.rst``). The capture registers
were then held beside their macros (``capture-regions.rst``), and
signoff-final is ``make signoff`` on commit ff5fddb (``signoff-final.rst``).
closure is ``make signoff`` from a fresh clone on commit ab42929, with the
outline frozen in the settings (``signoff-closure.rst``). Its layout is the
same as that of signoff-final, and the same run wrote the reports whose
methods are recorded in ``clock-tree.rst``, ``ir-chip-straps.rst`` and
``handoff-readback.rst``.

Release 1.1 rebuilt the clock tree for power. tree-trials holds the clock
tree stage's trials from the placement of release 1.0, the row giving the
flow's tree at that stage (``tree-trials.rst``). first-tree is ``make
signoff`` from a fresh clone on commit 5a1db82, the first routed tree, which
missed the fast skew target on the vias that the flow did not count
(``tree-trials.rst``, section 7). signoff-1.1 is ``make signoff`` from a
fresh clone on commit 5d8cffc, the tree with the kit's via resistance and the
ECO's antenna margin, which gave SIGNOFF PASS (``signoff-1.1.rst``).

Release 1.2 adds the solid fill mode by ECO 1 on release 1.1's routed
database (stage eco1). eco1-trials holds the ECO stage's trials of the
output copy's clock, of the start flops' clock arrival and of the
equivalence set-up, the row giving trial D, which the ECO keeps
(``eco1-trials.rst``). signoff-1.2 is ``make signoff`` from a fresh clone on
commit 0219b87, which rebuilt release 1.1, signed it off, built the ECO
on it and signed that off too (``eco1.rst``). Its WNS and hold are the
ECO stage's own figures on extracted wires.

Release 2.0 is the 135 MHz grade, release 1.2's RTL built afresh at a core
period of 7.40 ns in its own build folder. g135-trials holds the grade's
trials of the flow's settings, the row giving the last one, whose layout
the grade keeps (``lfva135-trials.rst``). signoff-2.0 is ``make signoff``
from a fresh clone on commit 75a6788, which built release 1.1, ECO 1 and
the grade and signed off each in turn, release 1.1 and ECO 1 as in
signoff-1.2 (``lfva135.rst``). Its row gives the grade's figures.

Release 2.1 rebuilds the grade with its register clock timed at 14.80 ns,
the testbench's rate, so that sign-off's power item judges it.
g135-rebuild holds the rebuild's trials of the clock tree, the SRAM lead
and the late clock gates, the row giving trial L3, whose layout the grade
keeps (``lfva135-rebuild.rst``); run record-2.1 signed that layout off once
with ``--record``. signoff-2.1 is ``make signoff`` from a fresh clone of the
release commit 5244586, which built release 1.1, ECO 1 and the grade and
signed off each in turn, with the same three final DEFs as runs
signoff-2.0 (release 1.1, ECO 1) and record-2.1 (the grade); it was
stopped during the grade's own steps. signoff-2.1b is the same make signoff
in another fresh clone of 5244586, run in full: the same final DEFs and
verdicts, and every step of the grade passed (``signoff-2.1.rst``).

ECO 2 connects spare cells of release 2.1's routed database in metal alone
(``eco2.rst``). eco2-trials holds its trials of the mapping, the blockages
beside the clock leaves, the new flop's clock leaf and the equivalence
reference, the row giving the kept layout; record-eco2 and record-eco2b
signed that layout off with ``--record``, the second with the reference
that sign-off's equivalence check decides. The rows give the flow's own
report on the ECO's final layout. Its DRC column is the router's check of
the whole layout after the ECO, with no blockage.

signoff-2.2 is ``make signoff`` from a fresh clone of the release commit
971067a: it rebuilt release 1.1, ECO 1, the grade and ECO 2 with the same
four final DEFs as runs signoff-2.1b and record-eco2b and gave SIGNOFF
PASS for all four configurations in 195 minutes (``eco2.rst``, section 7).

2 Cells
=======

The instance counts of the full passes are given below, macros included
and fill cells left out. final is the layout of signoff-final.

==========  ===========  ======  ======  ======  ======
Run         Synthesized  Placed  Tree    Routed  Final
==========  ===========  ======  ======  ======  ======
pass-1      27,358       32,149  33,185  33,550  33,550
pass-2      27,263       32,075  33,066  33,413  33,614
final       27,263       32,027  32,968  33,256  33,499
closure     27,263       32,027  32,968  33,256  33,499
first-tree  27,263       32,027  32,586  33,204  33,425
1.1         27,263       32,027  32,570  32,922  33,045
1.2         27,587       -       -       -       33,482
2.0         27,532       33,480  34,214  34,712  34,933
2.1         27,542       33,548  34,377  34,551  34,711
2.2         27,557       -       -       -       34,711
==========  ===========  ======  ======  ======  ======

Placement adds tie cells, port buffers, the scan_en tree and the buffers
of its repair. In the final layout the tree stage adds 941 cells, of which
the clock tree keeps 898 buffers to the end (``clock-tree.rst``). Routing
adds 288 cells (repair at global route and antenna diodes), and the ECO
stage 243 (repair on extracted wires). pass-2 gained 201 hold buffers in
its ECO stage.

In release 1.1 (row 1.1, run signoff-1.1) the tree stage adds 543 cells
net. The clock tree holds 549 buffers with the macros' own branch, and the
repair after it both removed and inserted about 800 buffers on the data
paths.
Routing adds 352 cells and the ECO stage 123, which repairs setup to
+0.8 ns on extracted wires.

Release 1.2 (row 1.2, run signoff-1.2) keeps every cell of release 1.1 and
adds 437: 87 flops, 6 clock gates, 12 leaf buffers and 332 cells of logic,
buffers and ties (``eco1.rst``). Its synthesized count is release 1.1's
with the 324 cells of the patch logic.

The grade (row 2.0, run signoff-2.0) holds 900 spare cells and ties from
placement on, which the counts include, and 227 reset tree buffers, placed
with the spare cells after global placement. The tree stage adds 734 cells
net (the clock tree of 555 buffers with the macros' branch, and repair),
routing 498 and the ECO stage with its antenna repair 221.

The rebuilt grade (row 2.1, run record-2.1) holds the same spare cells and
ties. Its tree stage adds 829 cells net (the clock tree of 573 buffers with
the macros' branch, the root buffer and the late gate's buffer, and
repair), routing 174 and the ECO stage 160.

Release 2.2 (row 2.2, run record-eco2b) keeps every cell of release 2.1 in
its place, the 12 spare cells that ECO 2 connects included. Its
synthesized count is that of sign-off's reference, the grade's synthesized
netlist with those 12 cells and 3 tie cells added by the same change.

Release 3.0 is the compact derivative, built afresh in an outline of its
own. verify-3.0 is the build stage of ``make signoff`` (release 1.1, ECO 1,
the grade and ECO 2, at eight threads) in a fresh clone of commit 83079dd,
after the shared floorplan check, clock plan and power grid took their
figures from the flow settings: the four final DEFs equalled run
signoff-2.2's byte for byte (md5 44e71b4c..., 4ee309c4..., 1a412a21...,
0bf0f1a6...), and its row repeats release 2.2's. verify-3.0b is the same
builds with the derivative's added in a fresh clone of commit 1d03ffa:
the same four DEFs, and the derivative's equal to run record-compact's
(md5 537433b2...). compact-trials holds the
derivative's trial outlines C1 to C8a and clock trees T1 to T8, the row
giving the kept layout (the compact derivative's trial record). Its
overflow is the count of gcell edges over the router's adjusted capacity,
all with free tracks; no edge is short of tracks. record-compact is the
derivative's sign-off with ``--record`` on that layout, after the stopped
or failed runs record-compact-a, -b and -c of the same record.

Release 3.0 is then the derivative with ECO 3's mend of the write-behind-
read ready, and every configuration's shift mode times scan_en. record-3.0
is the derivative's sign-off with ``--record`` of the layout rebuilt with
ECO 3's netlist and the SRAM lead placed at 0.76 ns, with the shift-mode
trials S0 to S3, the directed test's runs and the lead aims before it
(``eco3.rst``). signoff-3.0 is ``make signoff`` from a fresh clone of the
release commit de55726: SIGNOFF PASS for the four released configurations
and SIGNOFF FAIL for the derivative, whose tree had 604 cells against 600;
its row gives the derivative. record-3.0b is the derivative's sign-off
with ``--record`` after the early leaves were delayed from 0.07 ns. It was
stopped while its faults ran, before it wrote its figures; record-3.1 is
``signoff run --record`` of the checks that give the derivative's figures
(placement, routing, power, slack, exceptions, constrained and size) on
the same layout, and wrote the derivative's rows of ``signoff.csv``. signoff-3.1 is ``make
signoff`` from a fresh clone of commit c5f58ac: SIGNOFF PASS for all five
configurations; its row gives the derivative. signoff-3.1b is the
derivative's clean build and sign-off alone in a fresh clone of the
release commit 9493b53, whose bench adds ECO 3's test of the tcon_line
case: SIGNOFF PASS, on the same final DEF.

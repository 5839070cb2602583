.. ======================================================================
.. lfva135-trials.rst  Trials of the 135 MHz grade's flow
.. ======================================================================

==============
lfva135-trials
==============

1 Method
========

Each trial ran the grade's flow from synthesis to GDS (``make
g135-final``, or ``make final`` with the grade's settings and a build
folder of its own) on eight threads, in 70 to 120 s. The flow's results
repeat exactly: the same settings gave the same final DEF byte for byte in
different build folders and at four and eight threads (the md5 sums of
trial 4's and trial 9's final DEFs against their rebuilds in the grade's
own build folder). Setup and
hold below are the flow's own figures on extracted wires (setup at slow,
hold at fast). The clock figures are the project's clock report at slow and
fast with the flow's extraction, which reads the mean clk arrival about
0.08 ns earlier than sign-off's parasitics do on the same layout (1.723
against 1.803 ns on trial 6). Power is the project's workload estimate
(``make check-power``) at typical with the flow's copy of the cell views,
where a trial names it. Sign-off runs are named where a trial had one.

2 Synthesis
===========

Synthesis builds to the clock of the SDC it reads. The grade's SDC at three
efforts gave the figures below, by synthesis's own layout estimate.

=========  =================  ======
Effort     Setup to spare     Cells
=========  =================  ======
default    0.17 ns            27,532
high       0.02 ns            27,248
max        0.04 ns            26,956
=========  =================  ======

The default stays. At placement with ideal clocks the grade's worst lane
stages were the SRAM read capture (u_select.word, -0.10 to -0.11 ns, which
the SRAM clock lead gives back), the blend's partial sums (+0.38 to +0.47
ns) and the phase accumulator (+0.36 to +0.63 ns). Release 1.1's netlist at
8.51 ns had +1.04 to +1.22 ns on the partial sums at the same point.

3 Trials
========

The trials that decided something are listed below, each with what it
changed against the one before.

=====  ==========================================  =========  =========  =============================================
Trial  Change                                      Setup      Hold       Result
=====  ==========================================  =========  =========  =============================================
1      release 1.1's settings at the grade's       +0.467 ns  +0.141 ns  closes; rst_n keeps +1.522 ns of its bound
       SDC, pins by regions                                              through repair's chain of buffers
2      pins from the table                         +0.430 ns  +0.143 ns  sign-off: frozen passes; power, ir and goals
                                                                         have no power figure (run try1)
3      trunk rule, double spacing                  +0.468 ns  +0.142 ns  routes clean
4      spare cells, 50 groups                      +0.304 ns  +0.145 ns  sign-off's electrical check fails
                                                                         port_buffers on tile_sof and tile_eol
5      reset trees                                 +0.300 ns  +0.137 ns  rst_n keeps +2.170 ns to the reset pins;
                                                                         the tree builder's tree grows (section 5)
6      port buffers kept                           +0.395 ns  +0.141 ns  electrical passes; a lead routes to 0.689 ns
7      SRAM lead within 0.05 ns of 0.8 ns          +0.336 ns  +0.148 ns  leads 0.79 to 0.82 ns placed, 0.71 to 0.76
                                                                         ns routed
8      SRAM lead within 0.05 ns of 0.85 ns         +0.301 ns  +0.146 ns  leads 0.76 to 0.80 ns routed
9      clock tree slew aim 0.19 ns                 +0.390 ns  +0.133 ns  the grade's layout (section 5)
=====  ==========================================  =========  =========  =============================================

Trial 4's spare cells changed the placement, and at global routing setup
repair took out the input cells of tile_sof and tile_eol (an inverter each)
and hung their logic on the ports. Trial 6 makes the buffer or inverter of
every signal port dont_touch from the clock tree on (256 ports; the 24
without one are the two clocks, the 13 unread inputs, the 8 constant
outputs and scan_en, whose net feeds the six buffers of its own tree).

On trial 6, sign-off's parasitics gave u_lane1.u_sram_hi a mean lead of
0.689 ns at slow, below the range of 0.7 to 0.9 ns, after the clock tree
stage had placed it at 0.706 ns. Trial 7 narrowed the placement's window
to 0.05 ns, and routing then took 0.04 to 0.10 ns off every lead. Trial 8
aims at 0.85 ns, and the grade's layout has leads of 0.805 to 0.857 ns on
sign-off's parasitics.

4 Reset trees
=============

Trial 5 builds balanced buffer trees on the bypassed reset nets after
global placement. At placement, with placement parasitics and ideal
clocks, the shift-mode slack from rst_n to the reset pins was +4.49 ns
through the tree against +1.99 ns through repair's chain on the same
placement. The core reset's tree holds 207 buffers in 4 levels for 983
reset pins and the register reset's 20 buffers in 3 levels for 56. On the
routed layout of trial 5 rst_n keeps +2.170 ns of its 7.40 ns bound at the
reset pins, against +1.522 ns through the chain of trial 1.

5 Clock tree
============

With the reset trees in the placement, the tree builder, which spends
drive on the timing of the clock it serves, built a far larger tree at the
release's slew aim of 0.18 ns: 599 buffers with 228 sg13g2_buf_8 and 70
sg13g2_buf_16, where release 1.2 has 53 and 9. On trial 6 that came to
4.871 mW in the clock network and 37.387 mW in all, with 611 tree cells,
against 3.9 mW, 37.0 mW and 600. Its skew was 0.147 ns at slow and 0.049 ns
at fast, and its mean arrival 1.803 ns, on sign-off's parasitics. The same
settings without the reset trees gave a tree of release 1.1's kind (the
builder's 535 clk buffers, 57 sg13g2_buf_8 in all), so the builder's choice turns on the placement, and
several changes were timed to find a tree that meets the cell count, the
power and the arrival together. They are listed below against trial 6's
tree, each on its own build from trial 8's settings.

=============================  =======  =========  ==============  ==============  ==========
Change                         Buffers  Mean arr.  Skew slow/fast  Clock power     Note
=============================  =======  =========  ==============  ==============  ==========
none (trial 6)                 599      1.723 ns   0.153/0.057 ns  4.87 mW         cells over
builder without timing         567      1.938 ns   0.192/0.087 ns  not run         late
cluster diameter 110 um        574      1.540 ns   0.150/0.058 ns  4.25 mW (kit)   power over
slew aim 0.19 ns               555      1.736 ns   0.197/0.091 ns  3.84 mW         slow skew
slew aim 0.20 ns               569      1.645 ns   0.155/0.125 ns  4.21 mW         fast skew
slew aim 0.19 ns, skew 0.06    624      1.584 ns   0.125/0.092 ns  not run         cells over
slew aim 0.19 ns, 110 um       608      1.783 ns   0.138/0.078 ns  not run         cells over
110 um, leaves sg13g2_buf_2    627      1.758 ns   0.122/0.063 ns  not run         cells over
leaves sg13g2_buf_2            628      2.03 ns    not run         not run         GRT -0.314
=============================  =======  =========  ==============  ==============  ==========

Mean arrival and skew are the flow's extraction (the leaf-buffer row's
arrival is the tree stage's estimate), power the project's estimate (the diameter row with the kit's newer cell views, which read
about 0.1 mW higher in the clock network). The buffer counts include the
macros' branch, and the tree also holds 12 clock gates. Two more lists of
cells for the builder (sg13g2_buf_1 to buf_4, and buf_2 to buf_8) gave 664
and 570 buffers, the first 0.30 ns short at global routing.

The grade takes the slew aim of 0.19 ns, the only change that met the cell
count, the clock power and the mean arrival together. Its clk skew at slow
is 0.196 ns on sign-off's parasitics against 0.184 ns, the one tree target
that the grade misses. The latest flops are those behind lane 2's settings,
capture and fill gates at the east end, 0.03 to 0.04 ns late on the tree
stage's estimates. A step that moves a late gate to an earlier tap of the
ungated tree within 300 um found no tap with a free slot at the arrival
needed for any of the three, since the builder fills its nets to the
fanout limit, and it was not kept.

6 Sign-off's power item
=======================

Sign-off's power item refused the grade's workload in every run: the
locked bench runs s_axi_aclk at 14.807 ns, faster than the 17.02 ns signed
off. A copy of the configuration with a third mode (the func constraints
with the register clock at 14.81 ns) named as the power item's mode (run
pmode) failed sign-off's sdc check in five items, since the locked limits
give that mode no clocks or ports, so the power item stays open with a
'tool:' reason and the project's estimate stands in. Release 2.1 found that reason wrong:
the power item runs the other clocks no faster than the SDC's, so the
grade's SDC now times the register clock at the bench's rate
(``lfva135-rebuild.rst``).

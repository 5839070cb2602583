.. ======================================================================
.. lfva135-rebuild.rst  Rebuild of the 135 MHz grade for release 2.1
.. ======================================================================

===============
lfva135-rebuild
===============

1 Method
========

Release 2.1 rebuilds the 135 MHz grade from synthesis with the register
clock timed at 14.80 ns (the grade's document, section 9). Each trial below
ran the grade's flow from synthesis to GDS (``make g135-final`` with a
build folder of its own) on four or eight threads, in 80 to 120 s, and the
same settings gave the same final DEF byte for byte at either count (md5
sums of trials R0 and E2 against their rebuilds in the grade's own build
folder). Setup and hold are the flow's own figures on extracted wires.
The clock figures are the project's clock report (``check-clocks``) with
the flow's extraction and the SDC's 5% derates, at slow and fast. Power is
sign-off's power item (``signoff run --only power``) on a copy of the
grade's configuration that names the trial's files, so every power figure
here is sign-off's own. Tree cells are the own check's count (``make
check-tree-cells``).

2 Register clock
================

The functional SDC and the design file state s_axi_aclk at 14.80 ns. On
the first placement of the rebuild, sign-off's early step passed (``make
g135-early``):

::

    PASS  constrained  19 of 19 items passed, 19 s
    PASS  exceptions   3 of 3 items passed, 19 s
    PASS  sdc          23 of 23 items passed, 19 s

and ``--only design,bench`` passed 14 and 16 items. The power item then
ran the workload and passed its 4 items, where release 2.0's refused it.

3 Rebuild at release 2.0's settings
===================================

Trial R0 is the rebuild with release 2.0's settings. It closes timing
(setup +0.475 ns), but sign-off's power item gives 37.088 mW in all and
4.093 mW in the clock network, over the grade's 37.0 and 3.9 mW, with 590
tree cells against 600. The tree builder, which spends drive on the data
paths, had built a faster tree than release 2.0's on the new placement: the
registers arrive at 1.511 ns at slow against release 2.0's 1.736 ns on the
same report, with the larger buffers below.

======================  ===========  ==========  ==========
Tree buffers            Release 2.0  Trial C3    Trial L3
======================  ===========  ==========  ==========
sg13g2_buf_16           12           22          10
sg13g2_buf_8            64           120         61
sg13g2_buf_4            66           22          38
sg13g2_buf_2            339          344         398
Clock network power     3.841 mW     4.277 mW    3.837 mW
======================  ===========  ==========  ==========

Trial C3 is R0 with the root buffer of section 4, and L3 the grade's layout.

Release 2.0's figure is the project's estimate, which read 3.302 mW where
sign-off read 3.303 mW on release 1.2. The early tree also left lane 2's
macros, 2,000 um east of the root, without a chain from the macros' own
branch that reaches their lead within 0.25 ns of input slew (cts stage,
FLW-0956): they hung on the branch's net itself, at 0.51 ns of slew, with
leads of 0.807 and 0.803 ns.

4 Trials
========

The trials that decided something are listed below. Skew and the mean
arrival are for clk at slow, skew also at fast. Lane 2 names how its
macros are fed.

=====  ====================================  =============  =========  =============  ========  ===========  =========
Trial  Change against R0                     Skew           Mean arr.  Power, clock   Cells     Lane 2       Setup
=====  ====================================  =============  =========  =============  ========  ===========  =========
R0     none                                  0.165 / 0.057  1.511 ns   37.09 / 4.09   590       0.51 ns      +0.475
C3     sg13g2_buf_4 at the tree's root       0.165 / 0.069  1.660 ns   37.11 / 4.28   597       3 buf_16     +0.377
D1     buffers buf_1 to buf_8 only           0.230 / 0.083  1.789 ns   37.24 / 4.19   561       direct taps  +0.439
D2     buffers buf_2 to buf_8 only           0.155 / 0.101  1.741 ns   37.35 / 4.30   560       1 buf_16     +0.403
D3     D1 and the root buffer                0.230 / 0.086  1.941 ns   37.58 / 4.28   562       direct taps  +0.238
E1     tree without the data paths           0.181 / 0.101  1.553 ns   36.61 / 3.78   579       0.45 ns      +0.340
E2     E1 and the root buffer                0.164 / 0.088  1.710 ns   36.69 / 3.87   584       2 buf_8      +0.359
E3     slew aim 0.20 ns and the root buffer  0.196 / 0.087  1.625 ns   36.62 / 3.84   620       2 buf_16     +0.329
=====  ====================================  =============  =========  =============  ========  ===========  =========

The root buffer (C3) gave lane 2's macros their chains, but three
sg13g2_buf_16 a macro over 2,000 um, which took the clock network to 4.28
mW. Holding the tree builder to smaller buffers (D1 to D3) did not lower
the power: it then used sg13g2_buf_8 in their place (283 in D1 against
120 in C3). The
tree built without the data paths (E1) stays within the power and keeps
skew, and with the root buffer (E2) lane 2's macros take chains of two
sg13g2_buf_8 with leads of 0.854 and 0.861 ns at the tree stage. A slew aim
of 0.20 ns (E3) broke the cell limit. E2's settings are kept
(flow/config_135.mk: LFVA_CTS_TIMING = 0, LFVA_TREE_ROOT_DELAY =
sg13g2_buf_4).

E2 was signed off once with ``--record`` (run record-e2). All items but the
faults passed, the power item with 36.688 / 3.868 mW and the ir item, and
the project's clock check on its parasitics gave clk a skew of 0.162 / 0.086
ns and a mean arrival of 1.788 ns. Two faults were stopped from outside
during that run and count for nothing, and the planted lead fault did not
fail its check (below). The project's SRAM lead check then failed on three
macros: routing and sign-off's parasitics had added 0.013 to 0.066 ns to
the leads placed at the tree stage (lane 0's macros 0.881 / 0.878 placed,
0.915 / 0.909 ns signed; lane 2's low macro 0.861 and 0.927 ns), since the
flops' tree has the longer wires and the macros' chains start before the
root buffer. Release 2.0's tree had taken up to 0.1 ns off them instead.

======  ========================================  ==============  =========  =============  =====  ===============
Build   Change                                    Skew, signed    Mean arr.  Power, clock   Cells  Macro leads
======  ========================================  ==============  =========  =============  =====  ===============
E2      (above)                                   0.162 / 0.086   1.788 ns   36.69 / 3.87   584    0.835 to 0.927
L1      lead placed within 0.03 ns of 0.80 ns     0.189 / 0.102   1.756 ns   36.68 / 3.83   584    0.808 to 0.862
L3      L1 and late gates' own branches, 0.05 ns  0.172 / 0.084   1.761 ns   36.64 / 3.84   585    0.811 to 0.854
======  ========================================  ==============  =========  =============  =====  ===============

Skew, the mean arrival and the leads (each macro's mean at slow) are here
the project's checks on sign-off's own parasitics. The lower lead (L1)
brought every macro inside 0.7 to 0.9 ns, but its changed chains and the
repair after them moved the tree, and the skew at slow grew to 0.189 ns,
with lane 1's capture gate's registers latest. L3 is the grade's layout:
L1 with the late gates' own branches of section 5 at a margin of 0.05 ns.
The planted fault sram_lead_late_macro (0.1 pF on lane 1's high macro's
clock net) did not fail the lead check on E2, whose macro is fed by an
sg13g2_buf_8; on L3 that macro's buffer is an sg13g2_buf_1 again.

5 Clock skew at its cause
=========================

Release 2.0 missed clk skew at slow (0.196 ns against 0.184 ns), with the
latest registers behind lane 2's settings, capture and fill gates. In the
rebuild the latest registers are again gated ones: on E2's tree the fill
gates' registers arrive up to 0.055 ns after the mean, lane 1's and lane 2's
capture gates' 0.033 and 0.052 ns after it on the tree's estimates, and on
L1's routed tree the latest 40 registers are lane 1's capture registers,
0.09 ns after the mean. Two changes of the tree's structure at that cause
were built and judged on the tree cells, the clock power, the mean arrival
and the fast skew.

- Gates among their registers: before the tree is built, each clock gate
  moves to the middle of the registers that it clocks (up to 724 um), so
  that the gated subtree starts among them.
- Late gates on a branch of their own (flow/late_gates.tcl): after the
  leads, each gate whose registers arrive more than a margin after the
  clock's mean leaves its net and is fed from an earlier tap with a free
  slot through one or two buffers of its own, timed on the placement
  estimates.

The skew columns below are the flow's extraction, with sign-off's
parasitics where marked.

=================================  =============  =========  =============  =====
Build                              Skew           Mean arr.  Power, clock   Cells
=================================  =============  =========  =============  =====
R0                                 0.165 / 0.057  1.511 ns   37.09 / 4.09   590
R0, gates among registers          0.166 / 0.061  1.512 ns   37.15 / 4.11   591
R0, own branches, 0.02 ns          0.173 / 0.067  1.528 ns   36.91 / 4.12   591
C3                                 0.165 / 0.069  1.660 ns   37.11 / 4.28   597
C3, gates among registers          0.153 / 0.062  1.673 ns   37.22 / 4.31   598
C3, own branches, 0.02 ns          0.161 / 0.060  1.659 ns   37.12 / 4.30   598
E2                                 0.164 / 0.088  1.710 ns   36.69 / 3.87   584
E2, gates among registers          0.174 / 0.102  1.700 ns   36.69 / 3.86   582
E2, own branches, 0.02 ns          0.196 / 0.093  1.681 ns   36.74 / 3.90   589
L1                                 0.186 / 0.105  1.679 ns   36.68 / 3.83   584
L1, own branches, 0.03 ns (L4)     0.187 / 0.106  1.662 ns   not run        not run
L1, own branches, 0.05 ns (L3)     0.178 / 0.084  1.684 ns   36.64 / 3.84   585
L3 on sign-off's parasitics        0.172 / 0.084  1.761 ns   36.64 / 3.84   585
=================================  =============  =========  =============  =====

At 0.02 ns the own branches took five of E2's eight late gates to within
0.03 ns of the mean, but the tree's other leaves moved with the new loads,
and skew grew. At 0.05 ns on L1 the step moves one gate, lane 2's low fill
gate (4 registers, 0.056 ns late), and lane 1's capture gate, whose
registers were latest on L1's routed tree, stays on its net (0.031 ns late
on the estimates); the skew at slow fell from 0.189 to 0.172 ns on sign-off's
parasitics. That gain is more than the moved gate's own registers explain:
the routed tree's skew moves by up to 0.03 ns with small changes of its
loads (E2, L1, L3 and L4), and the tree-stage estimates do not order the
gates as the routed tree does. The grade keeps the own branches at 0.05 ns
(L3), which meets every tree target on sign-off's parasitics, and the moving
of gates among their registers is not kept; its trial script is not in the
repository. The skew item is met with a margin of 0.012 ns that a change of
the tree's loads can take.

6 Sign-off of the rebuilt layout
================================

The grade's layout (L3, built again in the grade's own build folder with
the same final DEF) was signed off with ``--record`` (run record-2.1,
``signoff run signoff/lfva_135.toml -j 8 --record``), which wrote the
grade's rows of runs/signoff.csv.

.. code-block:: text

   PASS  power        4 of 4 items passed, 475 s
   PASS  ir           2 of 2 items passed, 560 s
   PASS  drc          3 of 3 items passed, 1585 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       14 of 14 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_pixel_rate_mps=135.13 bench_latency_cycles=9 synth_cells=27536 ...
            power_mw=36.644 period_ns=7.4 setup_slack_ns=0.53565 hold_slack_ns=0.12893
   SIGNOFF PASS lfva_135: 31 passed; not applicable: rebuilt, levels, record

Every other item passed as well (lock, design, size, structure, equiv,
crossings, grid, antenna, frozen, parasitics, slack, corners, electrical,
coverage, bench, macros, exceptions, constrained, clocks, sdc, routing,
rtl, placement, gatesim, lvs, mutants), in 59 minutes on eight threads
beside the project's steps on the same layout. Sign-off gives 36.644 mW in
all and 3.837 mW in the clock network, and a static drop of 0.72 mV (0.06%)
fed over every TopMetal1 strap. Setup is +0.536 ns in func at slow and
+1.027 ns in shift, hold +0.129 ns at fast in both modes. The mutant check
caught 29 of 30 and 19 of 20, mutant 5 surviving as in release 2.0.

The project's clock check on sign-off's parasitics gives clk a skew of
0.172 ns at slow and 0.084 ns at fast, and a mean flop arrival of 1.761 ns
at slow with the 5% late derate, against 0.184, 0.110 and 1.852 ns. Release
2.0's figures on the same check were 0.196, 0.092 and 1.825 ns. The SRAM
lead check gives each macro's mean lead at 0.811 to 0.854 ns at slow, and
hold into the macros +0.320 ns at slow and +0.143 ns at fast.

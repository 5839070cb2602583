.. ======================================================================
.. eco1.rst  Functional ECO 1, solid fill mode, and its plan
.. ======================================================================

==========================================
Adze-LFVA functional ECO 1: solid fill
==========================================

Release 1.2 is release 1.1 with one functional change, made by an ECO on the
routed database of release 1.1. A solid fill mode shows one programmable
colour on every pixel of a frame, for panel bring-up and as a known picture
when the view memory cannot be trusted. The layout of release 1.1 keeps its
placement, pins, outline and clock tree. This document gives the change and
the plan of the ECO. The patched specification and interface describe the
change as software and the panel see it.

1 The change
============

1.1 Registers
-------------

Two staged registers are added to the register map.

========  ======  ===========  ========================================  =====
Address   Name    Access       Fields                                    Reset
========  ======  ===========  ========================================  =====
0x18      FILL    RW, staged   23:16 lane 0 (red), 15:8 lane 1 (green),  none
                               7:0 lane 2 (blue)
0x1C      TEST    RW, staged   0 FILL_EN                                 none
========  ======  ===========  ========================================  =====

FILL and TEST behave like KX. They have no reset, a write while PENDING is set
returns SLVERR and changes nothing, and byte strobes are honoured. The
implemented byte lanes are 0 to 2 for FILL and 0 for TEST, and each counts as
written for STATUS.STAGED when one write strobes all of them. COMMIT therefore
returns SLVERR until FILL and TEST have been written since the last
s_axi_aresetn, a change that software sees. The staged registers have no reset
because s_axi_aresetn can be asserted while a copy is in progress, and a reset
staged value would then change under the copy, which must be taken whole.

Reads of 0x18 and 0x1C return the staged values with OKAY, where release 1.1
returned SLVERR and zero data.

1.2 Copy and output
-------------------

The copy at a qualifying tcon_frame takes FILL and TEST with the other staged
settings into active registers of each lane (its FILL byte and FILL_EN). The
core reset clears them, so fill is off after reset. While the active FILL_EN
of a frame is 1, every pixel of that frame with tcon_valid high carries the
lane's fill byte in place of the blend result. The strobe rules, the latency
of 9 cycles, the reads, the write-behind-read, the flags (UNDERRUN included)
and tcon_rgb at zero while tcon_valid is low are unchanged.

1.3 The output copy
-------------------

Edges are numbered so that a strobe that is high in cycle n is sampled at
edge n+1, and an output register loaded at edge n shows its value in cycle n.
A pixel strobed in cycle P is loaded into the output register at edge P+9.
For a tcon_frame in cycle F the copy loads the lanes' active registers at edge
F+2 (the settings load is registered at edge F+1 and opens the settings gate
for one edge).

The last pixel of the previous frame can be strobed in cycle F-4, so it is
loaded into the output register at edge F+5, and its output must still use
the old fill. The first pixel of the new frame is strobed no earlier than
cycle F+5 (tcon_line at F+4, tcon_pixel one cycle later), so it is loaded at
edge F+14 or later and must use the new fill. A fill setting that the output
register reads may therefore change at an edge from F+5 to F+13.

The active registers change at F+2, before the old frame's last output, so
the output stage cannot read them. Carrying the fill colour and enable with
each pixel down the 7-stage pipeline (9 bits, 7 stages, 3 lanes, about 189
flops on the free-running clock) would cost about 0.7 mW, which breaks the
power targets. Each lane's output stage instead gets a second 9-bit register
(fill colour and enable) behind a clock gate of its own, loaded from the
lane's active fill by the registered settings load delayed by 4 cycles, at
edge F+6. The delay is a 3-flop chain in the settings unit, fed by the
registered settings load, whose last stage is cloned once per lane like the
settings load itself (6 flops on the free-running clock). Its margins are 1
edge to the early end of the window and 7 to the late end.
Like the settings gate, the new gate is also open while the core reset is
asserted, so that the register's reset value is loaded in a simulation whose
reset never falls.

The new registers and their names in the RTL are given below.

===========================================  =====  ==========  ============
Register                                     Flops  Clock       Reset
===========================================  =====  ==========  ============
u_regs.fill_q[23:0]                          24     s_axi_aclk  none
u_regs.test_q                                1      s_axi_aclk  none
u_regs.written_q[16:15] (FILL, TEST)         2      s_axi_aclk  register
                                                                reset
u_settings.fill_delay_q[2:0]                 3      clk         core reset
u_settings.fill_load_lane_q[2:0]             3      clk         core reset
u_laneN.active_fill[7:0], active_fill_en     27     clk, lane   core reset
                                                    settings
                                                    gate
u_laneN.u_blend.fill_colour_q[7:0],          27     clk, new    core reset
fill_enable_q                                       fill gates
===========================================  =====  ==========  ============

That is 87 flops and 6 clock gates (u_laneN.u_blend.u_fill_gate_high for
FILL_EN and bits 7:4, u_fill_gate_low for bits 3:0). The output
register takes the fill colour when fill_enable_q, valid[6] and the port reset
allow it, and the blend result otherwise.

1.4 Power
---------

The 27 staged flops run at 58.75 MHz on the ungated s_axi_aclk, the 6 delay
flops at 117.5 MHz, and the 54 lane flops sit behind gates that open once per
commit. With release 1.1's figure of about 4 uW for a flop on the free clk
(its clock pin, the leaf buffer's share and its internal power), the change
adds about 0.1 mW with fill off, against 0.39 mW left under the 31.6 mW
target, and about 0.03 mW of clock tree against 0.16 mW left under 3.4 mW.

2 The ECO
=========

2.1 Ground rules
----------------

The frozen design's RTL, testbench and scripts stay as they are, so make
still rebuilds release 1.1 and signs off its configuration unchanged. The
change is a patch of the RTL, the C model, the testbench and the documents
that make applies to a copy under build/. The ECO's sign-off configuration
includes the same limits as release 1.1, a frozen table and the ECO's own
targets. The locked testbench stays as it is, and the ECO's bench is the
patched copy. FILL and TEST join the qualified crossing of the staged
settings in the ECO's configuration. No target is relaxed, every net keeps a fanout of at most 8, and
the constraints of release 1.1 apply unchanged. The new registers need no
new constraint, since the crossing bound of one core period already covers
FILL and TEST like the other staged settings.

2.2 Steps
---------

The ECO is a scripted stage that make runs after release 1.1 is built.

1. Synthesis of the patched RTL gives the reference netlist, whose stages
   guide the project's equivalence step.
2. The patch logic is written as a small netlist at the registers' D pins.
   Every changed register keeps its old next-state logic, and a gate after
   it overrides it where the change applies. Release 1.1 returned SLVERR and
   zero data for the new addresses, so the read data is an OR of the old
   value and the new one, and the read and write responses, the commit
   request and STATUS.STAGED are overridden by the new staged flags. No start
   cell is removed or left dead.
3. The new cells are added in free sites near the cells that they connect
   to, with every start cell locked. Only filler cells make room. Every new
   instance is named with the prefix ``eco1_``.
4. The new flops are scan flops, spliced into the nearest chain of their own
   clock domain (the register chain for s_axi_aclk flops, a core chain of the
   same lane for clk flops), so no chain mixes domains. Chain lengths are
   reported.
5. The new flops hang on new leaf buffers (at most 8 sinks each) under tree
   nodes with spare fanout: level 5 of the ungated clk branch for the delay
   chain, level 2 of the lane's settings gate branch for the active fill,
   and level 2 of s_axi_aclk for the staged registers. The output copy of
   a lane is split over two gates of at most 8 flops each, and each gate
   hangs on its own level-5 node and drives its flops directly, so that
   they arrive with the ungated flops: a gate with a leaf behind it put them
   0.13 to 0.23 ns after the latest clk flop at slow, beyond the skew
   target. A node takes at most one new load, placed next to it, since one
   new leaf moves the node's flops by 3 to 8 ps. The macros' own clock
   buffers take none. No existing leaf takes a sink,
   since one more sink with its wire makes every flop of the leaf launch up
   to about 20 ps later at slow, against the 10 ps allowed. No frozen leaf
   is resized.
6. Incremental global and detailed routing of the touched nets, then setup,
   hold and antenna repair limited to the new cells and the nets that they
   touch, detailed routing again, fill, and the GDS. A start net that only
   gained pins keeps its wires, and the router adds the new branches.
7. The same patch logic joined to release 1.1's synthesized netlist is the
   reference of sign-off's equivalence check, and the rtl check and the
   project's equivalence step compare the final netlist with the patched
   RTL.
8. The hand-off views and their read-back are written from the ECO's
   database.

2.3 Checks
----------

The frozen check keeps ports, pins, pin order, outline, placement and clock
tree of release 1.1's final database as rebuilt. Its exceptions are the
prefix ``eco1_`` and the filler cells that were removed, with the reason.
The project's clock report gives the largest change of a start flop's clock
arrival at slow against release 1.1 (at most 10 ps). The targets are those of
the specification plus the ones below.

====================================================  ==============================
Figure                                                Target
====================================================  ==============================
Cells added (flops, logic, hold and clock buffers)    at most 500
Cells moved                                           0
Cells removed                                         filler only
Setup at slow, func                                   at least +0.75 ns
Hold at fast, func and shift                          positive
Clock skew of clk, slow and fast                      at most 0.184 and 0.110 ns
SRAM clock lead at slow                               0.7 to 0.9 ns
Power on the workload at typical, fill off            at most 31.6 mW, 3.4 mW in
                                                      the clock tree
Clock tree                                            at most 600 cells, fanout 8
Largest change of a start flop's clock arrival, slow  at most 10 ps
Latency, fill on and off                              9 cycles
Die area                                              2,483,473 um2, unchanged
====================================================  ==============================

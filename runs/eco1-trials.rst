.. ======================================================================
.. eco1-trials.rst  Trials of ECO 1 on the routed release 1.1 block
.. ======================================================================

===========
eco1-trials
===========

1 Method
========

Each trial ran the ECO stage alone (``make eco1``, eight threads, about a
minute) on release 1.1's final database, rebuilt by make with the final DEF
of run signoff-1.1 byte for byte. The clock figures are the project's clock
report at slow (``make check-clocks`` with ``CORNER=slow``) on the ECO's
final DEF and on release 1.1's, each with the flow's own extraction, since
no sign-off run had written parasitics for the trials. The arrival change
is the largest change of a start flop's clock arrival between the two
(``signoff/scripts/arrival_change.py``). In that measure release 1.1 has a
clk skew of 0.157 ns at slow, where sign-off's parasitics gave 0.153 ns.

2 Clock of the output copy
==========================

The trials of the output copy's clock are listed below.

=====  =====================================================  =========  ===========
Trial  Clock of the output copy                               clk skew   Arrival
                                                              slow (ns)  change (ps)
=====  =====================================================  =========  ===========
A      one gate a lane on a node of level 4, then a buffer    0.499      35.7
       and two leaves
B      one gate a lane cloned into two, each on its own       0.150      33.3
       level-5 node and driving its flops directly
C      two gates a lane in the RTL, as B                      0.145      38.9
=====  =====================================================  =========  ===========

In trial A the 27 flops arrived at 2.03 to 2.14 ns against 1.69 to 1.84 ns
for the other clk flops. The gates sat next to their level-4 nodes, 360 to
560 um from the lanes' output registers, so the gate drove a long wire to
the buffer after it. Trial B puts each gate on a level-5 node near the
output registers and lets it drive at most 8 flops directly, as review
finding E1 proposed, and the 27 flops then arrive with the lane's other
flops. The equivalence checker could not pair the cloned gates with the
single gate of the RTL, so trial C splits the output copy over two gates in the RTL (FILL_EN
and bits 7:4, bits 3:0), which the netlist then matches one to one.

3 Clock arrival of the start flops
==================================

Every start flop's clock moved later, by 2 to 39 ps and 15 ps on the mean,
in all three trials. The new loads on the level-5 nodes account for a few
ps on their own subtrees. The rest comes from wires that did not change:
the extraction gives the trunk nets more capacitance next to the new
wires, for example clknet_0_clk 84.7 to 86.3 fF, clknet_leaf_0_clk 80.5 to
85.0 fF and clknet_2_0_0_clk 142.0 to 145.2 fF, with their wires unchanged.
The root buffer, its level-2 and level-3 nets and the level-4 node over a
lane's blend stage each add 1 to 4 ps, so every flop below them moves.

Two trials went after the wires.

=====  ===================================================  ===============================
Trial  Change                                               Result
=====  ===================================================  ===============================
D      A touched net that only gained pins keeps its wire   38.3 ps; 122 of the 178 touched
       (taken off while the global router updates it,       start nets keep their wires, the
       put back after), and the detailed router only        router leaves 0 violations
       adds the new branches
E      The ECO's new and rerouted nets on Metal2 and        the router left 118 violations
       Metal3 only, away from the trunks on Metal4 and      (shorts), so the layout could
       Metal5                                               not be extracted
=====  ===================================================  ===============================

Trial D is kept, since it changes fewer of the start's wires, but it does
not move the arrivals: the coupling comes from the new wires of the patch
itself, most of them in the control strip that the clock's trunk crosses.
Trial E was dropped. The target of 10 ps is listed as missed, with the
figure of the clean run (``eco1.rst``).

4 Equivalence
=============

Sign-off's equiv check first compared the ECO's netlist with a synthesis
of the patched RTL and left 54 registers undecided after 30 minutes, all of
them sums in lane 1's blend (``u_lane1.u_blend.partial``): the new
synthesis had built that multiplier differently from release 1.1's, whose
cells the ECO keeps. Its reference is now the netlist of the ECO's logic,
release 1.1's synthesized netlist with the patch joined to it
(``eco/eco1_netlist.tcl``), and the rtl check compares the final netlist
with the patched RTL directly.

The equivalence checker first left the new gates unpaired, since it pairs
registers and gates by name and the ECO's carry the prefix ``eco1_``. The
netlist copy for the check now drops the prefix. With release 1.1's synthesis stages alone as
hints the search was still open after 32 minutes and was stopped; with the
stages of the patched copy's synthesis added, the netlist was proved
EQUIVALENT in about a minute and a half.

.. ======================================================================
.. design_review.rst  Faults found in the plan and their fixes
.. ======================================================================

==========================================
Adze-LFVA design review
==========================================

Before design work the plan was checked against the requirements by working
concrete cases through it: ordinary operation, limits, errors and mode
changes, and the budgets of area, pins, timing, clocks and power. Only faults
that a case could show were kept. Rows R1 to R14 are those faults, and rows S1
to S4 were found later by reading the plan in the same way. Rows C1 to C9 were
found by working cases through the clock tree derivation of release 1.1
(specification, section 11.5) on its clock tree stage, before the tree was
routed, by an engineer who had no part in the derivation: a leaf in the
densest region at slow, the macro taps at fast, the gated branches and scan
shift. Rows E1 to E9 were found by working cases through the change and the
ECO plan of release 1.2 (the functional ECO 1 document), before the patch was
written, by an engineer who had no part in them: the commit and both resets
around it, frame changes at the minimum gaps, scan shift and capture of the
new flops, and the ECO's placement, clock and scan stitching. Rows E7 to E9
are the three cases that the change request itself settled. A serious fault
gives wrong output, loses a transfer or misses a budget, and a minor one costs
area, hides a result or misstates a figure. Each fix is now in the
specification, whose sections are cited. Tests are testbench runs (+test=...)
and model cases, and runs are the layout measurements of the specification,
section 14.

Rows G1 to G14 were found by an independent review of the plan of the 135
MHz grade (the grade's document, its settings, scripts and sign-off
configuration) and of its trial layouts, made apart from the plan's
derivations by working cases through them, after the first trial runs of
the grade and before its clean sign-off run: the
bench's register clock against sign-off's power item, the shift-mode reset
bound at 7.40 ns, the frozen pins, the spare cells in scan and in a later
change, the clock trunk and leaves under a later change in metal alone, and
the SRAM clock lead at 7.40 ns. Their figures are those of the trial layouts,
and the grade's run record gives the final ones. Rows G15 to G19 are the five
cases that the grade's targets settle (135 MHz grade, section 10). The grade's fixes are in
its settings and scripts and in the document Adze-LFVA 135 MHz grade, cited as
135 MHz grade with its section, and they are covered by the grade's make
targets, sign-off checks and runs. Rows G20 to G23 are the cases that
release 2.1 settles, the grade rebuilt with its register clock timed at the
testbench's rate; row G20 replaces the fix of rows G1 and G15. Rows G24 to
G32 are the cases that ECO 2 settles, a change in metal alone on release
2.1 (Adze-LFVA ECO 2, cited as ECO 2 with its section). Rows H1 to H12
are the cases that the compact derivative settles or leaves open, release 2.2's function
at 117.5 MHz in a smaller outline (Adze-LFVA compact derivative, cited as
compact derivative with its section, and its trial record, cited with its
trials). Rows J1 to J3 are the cases that ECO 3 and the constraints settle
for release 3.1, found after release 2.2 by working the interface's
acceptance rule, the shift mode and the limits against the released RTL
and constraints (ECO 3's run record, cited with its section).

The faults and their fixes are listed below.

====  ============================================  ========  ============================================  ==============================
ID    Failing case                                  Severity  Fix, or reason for none                       Covered by
====  ============================================  ========  ============================================  ==============================
R1    With U0 = 0, KY = 0 and KX = 0x000100 the     serious   A line base per lane, reloaded into the       Model case lines (KX and KY
      pixel accumulator of lane 0 still holds                 pixel accumulator at every line start         nonzero, lines 1 and 719),
      1920 x 3 x KX = 0x168000 when line 1                    (2.1).                                        +test=cases
      starts, so pixel (0, 1) gets view 1,
      fraction 26 instead of view 0, fraction 0.
      Every line after line 0 is wrong unless
      5760 x KX is a whole number of turns.
R2    Settings are committed and copied, PENDING    serious   STATUS.CORE_RESET is set when the core        +test=resets (core reset
      clears, and rst_n then pulses alone. The                leaves reset and tells software to commit     alone after a commit, in
      active settings fall back to the defaults,              again (2.5, 8.3).                             mid-frame, flag and output
      the panel shows view 0 alone, and software                                                            after the next commit)
      is not told.
R3    s_axi_aresetn arrives while the core,         serious   The core copies only while the synchronized   +test=resets (s_axi_aresetn
      having seen the request, waits for                      request is still high at the tcon_frame       in each cycle of the request
      tcon_frame. PENDING clears, a new KX is                 edge. PENDING is the request OR the           and acknowledge, AXI write in
      written with OKAY, and the copy then mixes              synchronized acknowledge, and staged writes   the first cycle after release)
      it with the old KY and U0. A late                       and COMMIT return SLVERR while it is set.
      acknowledge can also close a later COMMIT               The minimum reset length covers the round
      that was never copied.                                  trip (5.1, 8.2).
R4    After power-up the fetcher is late for        serious   A word counts as written only when all        +test=underrun, model case
      panel line 0, so the macros' random                     three beats are in, by a fixed cycle rule.    underrun (lagging fetcher
      contents reach tcon_rgb and gate-level runs             A read of an unwritten word or of address     from reset, half-written
      from a random start disagree with the RTL.              480 or more gives zero samples in all lanes   tile, long line)
      A tile whose blue beat still waits gives                and sets UNDERRUN (3.2, 3.4).
      new red and green with old blue, and
      x = 1920 reads address 480, which is never
      written.
R5    With rst_n held low, software writes 1 to     serious   The flags live in the register domain. Each   +test=registers (clear while
      clear UNDERRUN. The clear waits for an                  core event crosses as a held request with     the core is in reset, event
      acknowledge from the core that never comes,             an acknowledge, and a clear completes         at the edge of a clear)
      so the bus stalls or drops the write.                   locally (5.2).
R6    rst_n falls 2 ns before an edge at which      serious   The port registers take the synchronized      +test=resets (resets in
      tile_valid and tile_ready are high.                     reset and close on a clock edge (8.1).        mid-transfer on the tile
      tile_ready falls inside the fetcher's                                                                 stream and the AXI port, no
      3.8 ns window, so the fetcher may count a                                                             transfer counted by one side
      beat that the block never took.                                                                       only)
R7    In interval 3, lane 2 computes a3 x f^3       serious   Each lane holds its own copy of the active    Placed timing per lane stage,
      with coefficients wired from the control                settings, loaded in the frame-start cycle     lane 2 against lane 0
      strip 2.4 to 3.3 mm away, about 1.0 to                  (5.1, 9.2, 12.1).
      1.5 ns at slow. That leaves 5.4 to 5.9 ns
      for a multiply estimated at 5.5 to 5.9 ns.
R8    The interval budget of 7.3 ns left out the    serious   Stages are balanced to 7.0 ns of logic at     Placed timing per lane stage
      scan flop (clock to output 0.41 to 0.49 ns,             the slow corner (12.1).                       (slow, scan flops, clock
      setup 0.34 ns) and the derate of the                                                                  gates, OCV and uncertainty)
      unshared clock tree. Recomputed,
      (8.51 - 0.25 - 0.80 - 0.07) / 1.05 gives
      7.04 ns in a lane and 6.90 ns across the
      die.
R9    With gaps between strobes the select of       minor     One capture register per lane, loaded only    +test=gaps, model case gaps
      pixels 1 to 3 of a group need not follow                in the cycle after a read (3.2).              (random gaps, also at group
      the load at once. The rule as first                                                                   boundaries)
      written said it must, which pointed to a
      needless double buffer of 384 flops.
R10   Three legal weights whose sum is below        minor     The coefficient scale is fixed at 1/128 and   Model case saturation,
      -1,535 make 512 minus their sum exceed                  the last weight saturates, in the RTL and     +test=cases
      2,047, outside 12 bits.                                 the model alike (2.3).
R11   The three per-lane strobe registers share     minor     Clones carry a keep attribute, and the        Synthesis register count,
      D, clock and reset, so flat synthesis                   netlist's register count is checked against   clone record
      merges them into one flop and the clone                 the RTL (12.4).
      record is empty.
R12   Hold at the macro pins needs about 0.7 ns     minor     The lead is sized at slow, measured at both   SRAM clock lead at both
      of clock lead at slow and 0.25 ns at fast,              corners, and delay cells cover the rest       corners
      while tree buffers scale by about 1.95. A               (11.3).
      lead tuned at fast leaves slow hold 0.1 to
      0.2 ns short on about 456 pins.
R13   64 scan flops of 16.8 um need 1,075 um of     minor     Two rows within about 100 um of the pins      Capture-register distance
      row against a 784 um pin edge, so the                   (9.2).                                        check
      capture registers of a macro do not fit in
      one row.
R14   The west edge was said to need 122 pins       minor     None. The groups (98 AXI, 4 clock and         none needed
      rather than 120.                                        reset, 18 scan) add up to 120, as the
                                                              top-level port list does, and the edge
                                                              holds either count (12.3).
S1    An asynchronous reset clears the logic at     serious   Reset assertion is synchronized too. The      +test=resets
      once while its ports still accept                       ports close first and the logic is reset
      transfers, so a beat or an AXI request                  one edge later (8.1).
      taken in that cycle is lost on the block's
      side only.
S2    After a core reset alone the writer           serious   The writer discards beats until tile_sof      +test=framing, +test=resets
      restarts its count at beat (0, 0, 0) in                 and stores it as beat (0, 0, 0), and the
      the middle of the fetcher's frame, so                   reader releases nothing beyond view line 0
      every later word lands at the wrong                     until the next tcon_frame (3.5, 3.6).
      address and nothing realigns the stream.
S3    The staged registers have no reset, so the    serious   COMMIT returns SLVERR until every staged      +test=registers
      first COMMIT after power-up can copy                    register has been written since the last
      values that software never wrote, and the               s_axi_aresetn, shown by STATUS.STAGED
      output becomes undefined.                               (5.1).
S4    The writer has sent beat 0 of word a of       serious   A word of which the writer has accepted any   +test=framing, +test=random
      view line 1 when a short frame sends the                beat for the next view line is not written
      reader back to view line 0. The written-word            for the line before; the read gives zero
      rule still counted word a as view line 0,               samples and UNDERRUN (3.4).
      so red came from view line 1 and green and
      blue from view line 0.
C1    At the clock tree stage setup was +0.659 ns   serious   A trial without sg13g2_buf_1 raised the       Run tree-trials, sections 5
      at slow against the target of +0.75 ns, on a            tree's power and skew and was dropped. The    and 6; setup at sign-off, run
      pair in lane 2 whose clocks part at the                 ECO stage repairs setup to +0.8 ns on         signoff-1.1
      first level below the root. The clock cost              extracted wires (12.1).
      that pair about 0.10 ns against the 0.07 ns
      of the budget.
C2    The derivation gave no figure for the tree's  serious   The tree's power is derived from its          Clock power at sign-off, run
      power, so the target of 3.4 mW rested on the            buffers' energy and capacitance, with the     signoff-1.1
      tool's estimate of 4.37 mW at default                   fixed pin and wire load apart (11.5).
      activity.
C3    The lead at fast was 0.26 to 0.39 ns, not     minor     Chains drive at most 700 um a stage, so that  SRAM lead check at both
      0.36 to 0.46 ns: the macros' branch ran 1.5             the lead is mostly cell delay, and the fast   corners, run signoff-1.1
      mm into one buffer, and wire delay shrinks              figures are the measured ones (11.3).
      less than cell delay. Lane 2 kept 0.014 ns
      over the fast need on A_DIN.
C4    The skew targets did not say how skew is      minor     Skew is the spread of the clk flops' late     Project's clock report at both
      measured. Read as the late arrival of one               arrivals, with the mode's 5% late derate, as  corners, run signoff-1.1
      flop against the early arrival of another,              the project's clock report gives it; release
      with the 5% derates, it was 0.20 / 0.15 ns,             1.0's figures are in that measure (11.5).
      over the targets of 0.184 / 0.110 ns.
C5    The leaf's wire was estimated over the full   minor     The estimate spreads the sinks over the area  make clock-plan
      circle, not the fill of 0.46 that the same              at the fill, up to a full 120 um cluster
      section derives: 134 ps for the densest leaf            (11.5).
      against 152 ps built.
C6    The trunk was modelled from the west edge,    minor     Levels and macro distances are taken from     make clock-plan
      but the builder roots the tree near the                 the sinks' middle, and the stage length
      middle of the sinks, and the stage length               counts the driver's slew (11.5).
      left out the driver's own slew.
C7    The softer edge was said to cost the flops    minor     The text gives the longer clock to output,    Setup at sign-off, run
      nothing, but their clock to output at slow              and the budget allows for it (11.5, 12.1).    signoff-1.1
      rises by about 0.035 ns.
C8    The tree held 63 sg13g2_buf_1 cells, which    minor     None for the cells: without sg13g2_buf_1 the  Run tree-trials, section 5
      the derivation rules out as leaves, and the             builder's tree took 0.27 mW more on the
      text's levels and leaves differed from the              tool's estimate and had 0.119 ns of skew at
      built tree.                                             fast. The built figures are given (11.5).
C9    The walk that keeps the tree's buffers from   minor     The walk continues through the gates'         Clock buffers counted at the
      repair stopped at the clock gates, so about             outputs.                                      clock tree stage and after
      200 buffers behind them were not protected.                                                           routing, run signoff-1.1
E1    The new gates hung on level 5 with a leaf     serious   Each lane's output copy is split over two     Project's clock report at both
      behind them put the 27 output-copy flops                gates of at most 8 flops, each hung on its    corners (skew), run
      0.13 to 0.23 ns after the latest clk flop               own level-5 node and driving its flops        signoff-1.2
      at slow, so clk skew grew from 0.090 to                 directly, so the flops are clocked like the
      0.22 to 0.33 ns on the reviewer's estimate,             free-running ones (specification 5.3 and
      against 0.184 ns allowed.                               11.4; ECO 1, section 2.2).
E2    The delay chain as first tabled (4 shared     minor     3 shared flops fed by the registered          +test=fill and the model case
      flops after the registered settings load                settings load and 3 clones, load at F+6,      fill_gaps at the minimum gaps;
      and 3 clones) loaded the output copy at                 margins 1 and 7 (specification 5.3).          clone record
      F+7, not F+6.
E3    FILL and TEST crossed into the lanes          minor     Both join the qualified crossing of the       Sign-off crossings on
      without a [[crossing]] entry, so the                    staged settings in the ECO's configuration.   lfva_eco1, run signoff-1.2
      crossings check would fail.
E4    The new written flags were given the port     minor     They take the register-domain logic reset     Sign-off equiv and rtl
      reset, unlike the 15 others, so equiv's                 of the other written flags.                   (resets), +test=resets
      resets item would fail.
E5    The scan chains are strips across the         minor     New flops are spliced by location into the    make check-floorplan and the
      lanes, and an active-fill flop spliced last             nearest chain of their domain, always ahead   scan shift simulation on the
      would end a chain on what the chain rule                of a start flop, so no chain ends on one.     ECO's netlist, run signoff-1.2
      reads as a synchronizer's first stage.
E6    The active fill registers could be left out   minor     None: the change defines the lanes' active    Power at sign-off (fill off),
      (staged FILL is stable until F+11), saving              registers, loaded at the copy with the        run signoff-1.2
      27 gated flops and 6 leaves.                            other settings, so the crossing stays one
                                                              qualified crossing.
E7    Carrying the fill with each pixel (189        serious   The output copy is moved: a second 9-bit      Power at sign-off (fill off),
      free-running flops, about 0.78 mW) against              register per lane loaded at F+6 behind its    run signoff-1.2; +test=fill
      the 0.39 mW left under 31.6 mW.                         own gates (specification 5.3).                and fill_gaps at the minimum
                                                                                                            gaps
E8    A new sink on an existing leaf moves the      serious   New leaf buffers on nodes one level above     Project's clock report, largest
      leaf's flops up to about 20 ps later at                 the leaves, at most one new load a node       arrival change at slow, and
      slow, against the 10 ps allowed and the                 placed next to it; no frozen leaf takes a     setup at sign-off, run
      0.03 ns of setup margin of the blend and                sink or is resized (ECO 1, section 2.2).      signoff-1.2
      weight paths.
E9    The sign-off command builds nothing, so the   minor     CI builds the patched copy first (make        CI from a fresh clone with an
      ECO's function checks would fail on an                  eco1-function).                               empty build folder
      empty build folder.
G1    The bench runs s_axi_aclk at 14.807 ns, so    minor     None. A copy of the configuration with that   Sign-off sdc on the copy (run
      sign-off's power item refuses it against the            mode failed sign-off's sdc check in five      pmode), make g135-check-power
      signed-off 17.02 ns, and the power, IR and              items (uncertainty, input and output delay,
      goals items stand as four 'tool:' rows. A               driver, load), because no [[timing.clock]]
      third mode at the bench's period (the func              or [[timing.port]] of the locked limits
      SDC with s_axi_aclk at 14.81 ns, and [power]            names the mode. The four 'tool:' rows stay,
      mode = "power") would give sign-off a clock             and make g135-check-power stands in (135 MHz
      it accepts, and the register domain keeps               grade, section 9).
      about +0.34 ns in it.
G2    The trial layout took 37.39 mW in all and     serious   A slew aim of 0.19 ns for the grade           make g135-check-power (limits
      4.87 mW in the clock tree (typical,                     (flow/config_135.mk), because the tree        37.0 and 3.9 mW), the
      workload, the project's estimate) against               builder spends drive on the timing of the     clock-tree report
      37.0 and 3.9 mW. At the slew aim of 0.18 ns             faster clock. At 0.19 ns it built 555
      its tree held 599 buffers and 12 gates, 611             buffers (64 sg13g2_buf_8, 12 sg13g2_buf_16),
      cells against 600, with 228 sg13g2_buf_8 and            and make g135-check-power gives 3.84 mW in
      70 sg13g2_buf_16 where release 1.2 has 53               the clock network and 36.39 mW in all
      and 9. No check failed on the tree's size or            (135 MHz grade, section 4). No check of the
      power.                                                  project's own fails on the tree's cell count
                                                              yet, which is listed as open.
G3    The recorded sign-off figures held rows for   minor     The grade's rows are recorded by sign-off     Sign-off record
      lfva and lfva_eco1 only, so sign-off's                  run rec135 with --record on the final
      record check of lfva_135 would fail ("has               layout and committed.
      no row for lfva_135") and make signoff
      would end with SIGNOFF FAIL.
G4    The planted fault scan_cut_link tied the      serious   The fault's sed skips the SCD nets of the     Sign-off faults
      first SCD pin of the final netlist low. That            spare cells, which carry the spare prefix,    (scan_cut_link)
      pin belonged to the spare flop                          and so cuts a link of a chain
      spare_ctl_g00_c10, whose SCD is tied low                (u_axi_reset.delay1_q on the trial netlist).
      already, so the shift simulation passed, the
      fault went uncaught and sign-off's faults
      check failed.
G5    u_lane1.u_sram_hi had a mean lead of          serious   The grade places each lead within 0.05 ns of  make g135-check-sram-lead,
      0.689 ns at slow (lowest pin 0.643 ns)                  0.85 ns, and check-sram-lead fails when a     fault sram_lead_late_macro
      against 0.7 to 0.9 ns. The clock tree stage             macro's mean lead at slow leaves LEAD_RANGE
      had placed it at 0.706 ns and routing took              (0.7 to 0.9 ns for the grade). A planted
      it below the range, yet check-sram-lead                 0.1 pF on one macro's clock net fails it
      passed, since it failed only on negative                (135 MHz grade, section 5).
      hold.
G6    In shift mode at slow the worst rst_n path    minor     None. The path keeps positive slack (about    Sign-off slack, shift mode
      ran to u_lane1.u_blend.component[3]/D                   +1.3 ns on the trial; the grade's run
      through the gate of the port reset and a net            record, section 2, gives the final figure)
      that repair had built (slew 1.08 ns, 3.21 ns            and sign-off times it in
      from the multiplexer to the D pin). On an               shift mode (135 MHz grade, section 6). A
      intermediate trial build it kept +1.325 ns              tree on the port reset nets is listed as
      against +2.260 ns at the RESET_B pins, and              open work.
      +0.814 ns on an earlier build. No
      tree serves that net, and the reset tree's
      estimate timed the RESET_B pins only.
G7    The reset tree's slew aim of 0.10 ns was      minor     None for the tree, since the bound keeps      Sign-off slack, shift mode
      meant to keep repair from putting buffers in            over 2 ns at the reset pins. The document's
      series on it, but placement's repair                    reason for the 0.10 ns aim is corrected
      buffered 10 of its nets and global routing 5            (135 MHz grade, section 6).
      more. The longest branch held four stages
      more than designed, of 0.16 to 0.19 ns each.
G8    On the 85 trunk nets whose wires ECO 1 left   serious   The rule stays as a reduction of coupling,    make trunk-coupling on the
      in place, the new wires ran 153 um beside               not a bound, and the document says so. It     grade, check-arrival in a
      them on the next track and 1,890 um two                 gives the procedure for a later change in     later change (open)
      tracks off, and crossed them 1,913 times on             metal alone: route blockages on the layers
      the layers above and below. At about 0.03 fF            above and below the trunk wires, drawn from
      a crossing, the crossings gave most of the              the trunk's own wires, and a crossing budget
      102 fF that these nets gained, and double               checked with the arrival check against the
      spacing allows all of them, so it cannot                grade's clock report (135 MHz grade,
      keep a change of ECO 1's size under 10 ps.              section 4.1).
G9    Of the leaf nets whose wires ECO 1 left in    minor     None. The document states that leaves on      check-arrival in a later
      place, 22 gained more than 1 fF, and                    sg13g2_buf_1 move most (135 MHz grade,        change
      clknet_leaf_26_s_axi_aclk gained 3.33 fF on             section 4.1).
      a sg13g2_buf_2 (about 8 ps). The same on one
      of the grade's 32 leaves driven by
      sg13g2_buf_1 gives about 15 ps, over the
      10 ps allowed through a leaf alone.
G10   A detour to the farthest group and back,      minor     A change on the weight and blend stages       make g135-check-spares
      2 x 220 um behind an x1 drive, costs about              takes the nearest group and drives its long   (reach), the run record's
      0.38 ns. The worst setup slack of an                    leg with the group's buffer, and the          slack
      intermediate trial build was +0.350 ns, and             document states the detour against the final
      315 endpoints were under 0.6 ns, all in the             slack of +0.384 ns (135 MHz grade, section
      lanes' weight and blend stages, so a change             7.2).
      there could not use that group.
G11   A spare flop taken into use is clocked from   minor     None. The document names these groups' case,  none yet (open)
      a nearby leaf with fewer than 8 sinks, but              and a change that needs a register there
      the nearest such leaf pin lay 157.7 um from             also balances the leaf (135 MHz grade,
      spare_lane2_g01 and 156.1 um from                       section 7.2).
      spare_ctl_g00. About 22 fF of new clock wire
      moves the other sinks of a sg13g2_buf_2 leaf
      by about 50 ps.
G12   Sign-off's frozen check compares signal pins  minor     None in the frozen check. The supply pins     make g135-handoff-readback
      only, so the VDD and VSS pins on TopMetal1,             come from the unchanged floorplan and grid,   (abstract)
      which the chip's grid meets, were not                   and the hand-off read-back compares the
      compared with release 1.2's. They were                  abstract with the layout (the integration
      identical in the trial.                                 notes, section 7.1).
G13   make handoff depends on g135-handoff and so   minor     None. make handoff writes the views of both   make -n handoff
      builds the grade from synthesis to GDS,                 parts as intended, and the block's overview
      while the block's overview (Adze-LFVA,                  says so (Adze-LFVA, section 3).
      section 3) said that it writes release 1.2's
      views.
G14   The document's figures differed from the      minor     The document gives no trial figures other     The grade's run record
      trial layouts: the trunk rule on 120 nets               than the inputs of its derivations, and the
      against 143, 460 leaf nets against 470, a               run record gives the final ones.
      group spread over 23 um against 30.7 um, and
      2% of the wire in the trunk against 2.3%,
      with 14% more first-route overflow than
      release 1.1.
G15   The locked bench runs s_axi_aclk at twice     minor     The design file states s_axi_aclk at          Sign-off bench (16 items), the
      the core period plus 7 ps, 14.807 ns at                 14.81 ns with a target of 17.02 ns, so the    power stand-in (make
      7.40 ns, and sign-off's bench check wants               bench check passes, and the SDC and limits    g135-check-power)
      every stated period applied by a run of the             keep 17.02 ns. Sign-off's power item then
      bench, so a design file stating 17.02 ns                gives no figure, which the 'tool:' rows
      fails it.                                               record (135 MHz grade, section 9).
G16   In shift mode release 1.2's chain of about    serious   Balanced buffer trees on the bypassed reset   Sign-off slack in shift mode,
      25 repair buffers took about 7.50 ns of the             nets, built after global placement            the reset tree report
      reset bound (+1.012 ns at 8.51 ns), so                  (flow/reset_tree.tcl; 135 MHz grade,
      taken unchanged to 7.40 ns it would miss                section 6), whose delay follows from the
      the bound by about 0.1 ns, and repair's                 register placement alone.
      chain on a new placement has no designed
      length.
G17   A new placement lets the pin placer pick new  serious   Every pin is placed from a table taken once   Sign-off frozen (ports, pins,
      slots, so the grade's pins would leave                  from release 1.2's final DEF                  pin_order, outline)
      release 1.2's places and the chip could not             (flow/lfva135_pins.tsv by
      take either part in the same place.                     flow/pin_record.py; 135 MHz grade,
                                                              section 8).
G18   The spare flops are outside the scan chains,  minor     Both checks take the spare prefix             make g135-check-floorplan,
      so the floorplan and shift checks would                 (SPARE_PREFIX, empty by default) and list     g135-check-scan
      count them as missing from the chains and               the spare flops apart (135 MHz grade,
      fail.                                                   section 7.3).
G19   ECO 1 moved every start flop's clock 3.6 to   serious   Double spacing on every trunk net             make trunk-coupling
      42.0 ps later at slow, against 10 ps,                   (flow/clock_trunk.tcl), and the trunk
      through new wires beside and across trunk               coupling report gives its figures against
      wires that did not change. A later change of            release 1.2 (135 MHz grade, section 4.1).
      the grade in metal alone meets the same                 Row G8 gives what the rule does not bound.
      trunk.
G20   The grade's SDC stated s_axi_aclk at 17.02    serious   The SDC and the design file state 14.80 ns,   Sign-off power, ir, sdc, the
      ns while its bench ran it at 14.807 ns.                 the bench's rate, so the grade is timed for   goals power_mw and
      Sign-off's power item runs the other clocks             any register clock from 58.75 to 67.57 MHz    clock_power_mw (run
      no faster than the SDC's, so it refused the             (135 MHz grade, sections 1.1 and 9). The      record-2.1)
      workload, the ir item and two goals gave no             'tool:' rows are withdrawn.
      figure, and release 2.0 was not signed off.
      Its 'tool:' rows did not hold.
G21   Rebuilt with the data paths in view, the      serious   The tree is built without the data paths      Sign-off power, make
      tree builder spent drive on them (22                    and one sg13g2_buf_4 delays it at its root,   g135-check-tree-cells,
      sg13g2_buf_16 and 120 sg13g2_buf_8), 4.28 mW            so that the macros' branch reaches lane 2     g135-check-sram-lead (run
      in the clock network and 37.11 mW in all by             through two buffers (135 MHz grade, section   record-2.1)
      sign-off, and an early tree that left lane              4; the rebuild's record, section 4).
      2's macros on a wire of 0.51 ns slew.
G22   Release 2.0 missed clk skew at slow (0.196    minor     Late gates fed from an earlier tap through    make g135-check-clocks on
      against 0.184 ns), with lane 2's settings,              one or two buffers of their own               sign-off's parasitics (runs
      capture and fill gates' registers latest.               (flow/late_gates.tcl, at 0.05 ns over the     record-2.1, signoff-2.1b)
      Earlier changes had moved the builder's                 mean; 135 MHz grade, section 4): 0.172 ns
      settings, not the tree at that cause.                   at slow against 0.189 ns without. Gates
                                                              placed among their registers made skew
                                                              worse and are not kept (the rebuild's
                                                              record, section 5).
G23   Mutant 5 (bit 2 of ~raise in u_settings       minor     None in this release, since the bench is      Sign-off mutants (29 of 30;
      stuck at 1) shows only when FRAMING is                  locked and holds the twelve runs that         open)
      cleared after a framing event with the core             sign-off allows. The directed test that it
      out of reset. The bench reaches that case               needs clears FRAMING by a write of one, and
      only in the random test's register-reset                by s_axi_aresetn alone, after a framing
      round, where the clocks' phase decides it,              event with the core running, and checks that
      so release 1.2's catch at 8.51 ns was one of            the flag stays clear. Listed for both
      phase, and the mutant survives at 7.40 ns.              releases.
G24   A locked write to a staged register must      serious   The staged hit is gated by LOCK ahead of the  Sign-off bench (registers and
      return SLVERR and change neither the value              write response and the staged write enable    resets runs), faults
      nor STAGED, and LOCK must survive rst_n                 (ECO 2, section 2), and LOCK's register       eco2_lock_never_set,
      alone and clear with s_axi_aresetn alone.               takes the register domain's logic reset.      eco2_lock_coef_open,
                                                                                                            eco2_lock_core_reset,
                                                                                                            eco2_lock_refused_write,
                                                                                                            eco2_rev_wrong
                                                                                                            (runs record-eco2b,
                                                                                                            signoff-2.2)
G25   A metal-only change must leave every cell of  serious   Spare cells are connected in place, and no    Sign-off frozen (base_layers),
      release 2.1 in place, fill and ties                     cell is added, removed, moved or resized      goals on cells added, removed,
      included, so that the grade's base masks                (ECO 2, section 3).                           resized and moved, make
      take the change.                                                                                      eco2-masks (runs record-eco2b,
                                                                                                            signoff-2.2)
G26   A new flop's clock pin and wire move the      serious   The leaf is chosen by a calculation that      eco2_clock_tap.py, make
      other sinks of its leaf, and new wires                  counts the leaf routed again, and the new     eco2-check-arrival against the
      crossing or beside clock wires move the                 wires are routed with blockages beside the    grade's clock report
      sinks below them.                                       trunk and every other leaf (ECO 2, sections   (runs record-eco2b,
                                                              3 and 4).                                     signoff-2.2)
G27   A spare flop taken into use must be on a      minor     The floorplan, scan and spare checks read     make eco2-check-floorplan,
      scan chain and counted as a functional flop,            the list of used spares (SPARES_USED).        eco2-check-scan, eco2-check-
      and the spare checks must tell used from                                                              spares (runs record-eco2b,
      free cells.                                                                                           signoff-2.2)
G28   ECO 2's sources must not disturb the copy     serious   make eco2-source builds build/eco2/src from   The grade's final DEF md5 in
      from which release 2.1 and ECO 1 build.                 the committed sources with both patches.      make signoff (run signoff-2.2)
G29   Spare cells hold no antenna diode.            minor     None added. A violating net would take a      Sign-off antenna, the router's
                                                              jumper to a higher layer.                     check in make eco2
                                                                                                            (runs record-eco2b,
                                                                                                            signoff-2.2)
G30   Release 2.1's mutant 5 (bit 2 of ~raise in    minor     A directed test in the framing run clears     Fault eco2_framing_pending,
      u_settings stuck at 1) survived.                        FRAMING after a framing event with the core   sign-off mutants (30 of 30)
                                                              running, by a write and by s_axi_aresetn      (runs record-eco2b,
                                                              alone, and checks that it stays clear.        signoff-2.2)
G31   The fault sram_lead_late_macro did not fail   minor     Its load is found by timing the layout, to a  Faults sram_lead_late_macro of
      on a layout whose macro clock buffer was a              lead 0.10 ns below the bound.                 lfva_135 and lfva_135_eco2
      buf_8.                                                                                                (runs record-eco2b,
                                                                                                            lanes-2.2, signoff-2.2)
G32   A fresh synthesis of the patched RTL left 34  minor     The reference is the grade's synthesized      Sign-off equiv
      points of lane 2's blend undecided in sign-             netlist with the same change                  (runs record-eco2b,
      off's equivalence check.                                (eco/eco2_netlist.tcl).                       signoff-2.2)
H1    The outline must follow from the band's       serious   Height from the placed cells of each lane, a  make compact-plan-release and
      measured routing demand, not from the die               density of about 55% and the capture bands;   compact-plan, trials C1 to C8a
      target alone: release 1.2 routes 618 nets               width from a macro with its halos and         (global route read for each),
      across the boundary of lanes 0 and 1 where              channel and from the north pins' span         run record-compact
      the data flow needs about 380.                          (compact derivative, section 2); each unit
                                                              held in its part of the floorplan for global
                                                              placement (section 3): 451 nets there.
H2    The shared floorplan check, clock plan and    serious   Each figure is read from the flow settings,   Released final DEFs rebuilt
      power grid hold release figures (53%, 58%,              with the frozen outline's as the default      byte-identical (md5 44e71b4c,
      4.0:1 within 1%, 400 um strip, 897.87 um                (compact derivative, sections 2.3 and 5).     4ee309c4, 1a412a21, 0bf0f1a6)
      columns, straps at 75.6 um from 13.6 um); a                                                           in run verify-3.0; the
      derivative must not change the released                                                               released verdicts in the clean
      layouts or verdicts.                                                                                  run (open)
H3    The derivative's utilization departs from     minor     Its own targets in its settings: 68 +- 1% at  make compact-check-floorplan,
      the frozen outline's 53% start and 50 to 58%            the floorplan, 65 to 78% after repair         fault floorplan_frozen_target
      range, so the floorplan check would fail it,            (compact derivative, section 2.3).            (run record-compact)
      or be loosened for all.
H4    A missed die target needs a defined path.     minor     The die of 1,896,128 um2 meets the goal of    Sign-off goals die_area_um2
                                                              1,900,000 um2 in the first outline, so no     (run record-compact); no
                                                              pending row is needed. Had it been missed     pending row for lfva_compact
                                                              after three well-founded attempts, the best
                                                              routed outline would have gone to sign-off
                                                              with the goal alone in the pending list.
H5    A fifth sign-off of about 100 minutes fits    minor     make signoff runs three lanes of five         The clean run's lane times
      in neither lane of release 2.2's run within             threads: releases 1.1 and 1.2; the grade      (open)
      4.5 hours.                                              with ECO 2's own steps; ECO 2's sign-off and
                                                              then the derivative.
H6    CI must build and check the derivative's      minor     CI steps compact-function, compact-place,     CI on commit acf1839, 20 of 20
      placement as it does the grade's.                       compact-ci-floorplan, compact-equivalence,    steps
                                                              compact-early and compact-fault-patches-
                                                              check.
H7    The placer closes a region that holds cells   serious   The derivative's capture bands are three      Trials C1 and C2; make
      to every other cell: release 1.2's 30 um                rows (11.34 um), which hold 64 scan flops on  compact-check-capture (run
      capture bands stay empty but for their 64               3 x 784 um of row (compact derivative,        record-compact)
      flops, and would take 60 um of a compact                section 3). Releases 1.2 to 2.2 keep theirs.
      band's 262.6 um of rows.
H8    The rails' via stacks to the TopMetal1        minor     Via stacks capped at two columns across each  Trials C2 and C6; sign-off
      straps take Metal2 to Metal5 tracks across              strap in the derivative (compact derivative,  grid, ir and lvs (run record-
      each strap's width, and the band's                      section 5).                                   compact)
      congestion lay on the strap columns.
H9    A strap position can leave the rails east of  serious   The straps start 9.6 um inside the core's     Trial C7; sign-off grid and
      lane 2's macros without a VDD strap (the                west edge, so that a pair crosses those       lvs (run record-compact)
      grid builder's warning of a remaining                   rails; the grid builder's log is read for
      channel in trial C6).                                   the warning.
H10   Global routing of the kept layout leaves 2    minor     None: the detailed router closes them, and    Trials C7 to C8a; open
      gcell edges over the adjusted capacity (free            the changes tried after C7 moved the count
      tracks there), against the rule of zero                 between 0 and 3 without removing it.
      overflow before detailed routing.
H11   The grade's tree in the compact outline took  serious   Release 1.1's tree with the grade's late      Trials T1 to T8, make compact-
      3.71 mW in the clock network, over the goal             gates, lead placement and trunk rule, and     check-clocks, compact-check-
      of 3.4 mW; release 1.1's lighter tree left              the early leaves delayed before the leads     sram-lead, sign-off goals
      early leaves and 0.206 ns of skew; delaying             are placed (compact derivative, section 6).   power_mw and clock_power_mw
      them after the leads pushed lane 0's leads                                                            (runs record-compact-a,
      over 0.9 ns.                                                                                          record-compact-b, record-
                                                                                                            compact)
H12   The pins must keep release 1.2's order along  minor     None yet: with release 1.2's order the trees  Trials O1 to O6; open
      each edge; the pin placer chose a new one.              tried missed power, skew or the leads
                                                              (compact derivative, section 4).
J1    A tcon_frame in cycle F with the writer       serious   The strobe unit gives the writer the release  +test=hold_back and
      inside view line 1 leaves tile_ready high               values that its registers load at the next    hold_back_line in the line
      in F+1: one beat of view line 1 is taken                edge (ECO 3, eco/eco3.patch); the             framing,underrun,hold_back,
      after the strobe, and a beat 0 so taken                 scoreboard's allowance of that beat is taken  hold_back_line; fault
      overwrites a word of view line 0 that the               out.                                          compact_hold_back_lag (ECO 3
      next frame reads on panel lines 0 to 3. A                                                             record, section 1)
      tcon_line that moves the reader on with the
      writer three view lines ahead does the same.
J2    The shift constraints held scan_en at 1, so   serious   scan_en is free in shift. Setup between the   Sign-off slack, constrained
      no mode timed scan_en's tree; freed, its                domains is timed as within one clock, hold    and exceptions on every
      delay against one clock reached the other               between them is left out as in func           configuration (ECO 3 record,
      domain's flops as a crossing with the 20 ns             (integration notes, section 3.4).             section 2)
      budget inside the 8.51 ns bound.
J3    The locked limits said 64,000 cells, so the   minor     The limits say 32,000 cells, and every        Sign-off size (run
      size check allowed 96,000 synthesized cells             configuration's synthesis (about 27,500)      signoff-3.0)
      where the requirements plan about 32,000.               stays under the bound of 48,000.
====  ============================================  ========  ============================================  ==============================

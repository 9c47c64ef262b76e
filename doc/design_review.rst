Design review
=============

The plan was reviewed three times before and during the RTL work, each time
by reading it against the requirements and working concrete cases through
it. Items DR-1 to DR-8 come from the first review, R2 from the second and R3
from the third. R4 comes from a fourth review of the SRAM clock plan alone,
read against the requirements, the specification and the Liberty files,
after the routed blocks of variant r8 missed hold on ring 0. It ran while
variant r10 was in placement, and its fixes went into that run's clock tree
stage. RB items are faults in the plan of revision B that its script and
sign-off runs found. R5 items are findings on release 1.2's fill, read
against its run record, its layout and the kit's layout rules. R6 items
are findings on release 1.3's routed block (its register tree, its
constraints and the global-route estimate), read against its run records;
R6-4 was found in the release 1.4 trials and R6-5 in its release run. R7
items are findings on release 1.4.1's buffers and clock tree (R7-1 to R7-4,
read against its reports), and on the clock and repair sections of the
specification as rewritten for release 1.5 (R7-5 to R7-14, a review of
those sections alone against the requirements by a reviewer who had no
part in them), and faults that the release 1.5 runs found (R7-15 to
R7-17). DR-9 to DR-13 are findings of a review of the spare-cell plan and
revision C, and R8 items come from a second review of the same plan, its
specification and interface sections, the RTL patch and the ECO scripts,
by a reviewer who had no part in them and read them against the
requirements; R8-17 and R8-18 are faults that the release 1.6 runs found.
R9 items are faults found in release 1.6 after its release, in its GDS and
in the tests that CI runs.
The table
keeps every fault that held, with its fix and the test or run that covers
it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The old bound of 191 uncompared pairs let the writes that follow a
       divergence (edges 5 to 8) overwrite pairs ``F-64`` to ``F-61`` before
       replay read them.
     - high
     - At most 184 uncompared pairs, checked at every write and derived from
       the final pipeline in the specification (Ring bound).
     - ``overrun``: bound reached with skew masked, divergence at the bound,
       window checked pair by pair
   * - DR-2
     - Per-bit synchronizers could show ``SKEW_LIMIT`` 0x40 to 0x3F as 0 for
       a cycle, and a checker reset alone lost the programmed configuration.
     - high
     - The whole word crosses by a handshake and loads in one cycle. The
       copy is not reset by ``rst_core_n`` and is sent again after each
       release.
     - ``config``: limit and mask changed across bit boundaries with the
       skew at the limit; ``resets``: ``rst_core_n`` alone with a programmed
       configuration
   * - DR-3
     - The plan named CRC-32C, so every signature would differ from a model
       written to the requirements.
     - medium
     - IEEE 802.3 CRC-32, with bit order, initial value and final XOR in the
       interface document.
     - Model self-test against 0xCBF43926 and ``zlib``; every run compares
       logged and read signatures with the model
   * - DR-4
     - After the pair number wraps, ``max(0, F-64)`` gives a start of 0 and
       a window of 11 pairs.
     - medium
     - Start computed modulo 2^32, short window taken from a sticky flag.
     - Proof of the replay window by k-induction for every fault slot,
       both window kinds and any ``trc_ready`` stalls (``make formal``, in
       CI)
   * - DR-5
     - Replay beats from ring 0 had no route to the trace pins at the
       south-east corner.
     - medium
     - Each beat is selected and registered in the spine and runs along the
       south band to the skid buffer.
     - Run records r3 and r7: the beat runs along the south band, and the
       beat register to skid buffer paths meet timing in the r8 sign-off.
       The ring capture to beat register paths miss by up to 0.70 ns and
       stand open with the other setup misses.
   * - DR-6
     - Both cores halt on an odd count with a divergent last store, and the
       held record is never compared.
     - medium
     - Idle flush after 16 idle cycles with both packers holding and skew 0.
     - ``flush``: fault at cycle L+24, latency 8 from L+16
   * - DR-7
     - A skew fault at the limit fixed the fault pair before an issued
       divergent pair was compared, so replay never sent it.
     - medium
     - Issued reads finish, and the first that differs becomes the fault
       pair.
     - ``skew``: limit crossed in the cycles of a divergent pair
   * - DR-8
     - One tie cell per tied SRAM pin, about 3,700 cells, left out of the
       estimate.
     - medium
     - Ties shared up to a fanout of 8 beside each macro's pin groups.
     - First synthesis and placement run record, cells by class
   * - R2-1
     - A checker reset alone cleared the ``clk_core`` configuration copy,
       so the first pairs after it were judged with reset values.
     - medium
     - The copy keeps its value through ``rst_core_n`` and is cleared only
       through ``presetn``.
     - ``config``: divergence in the first pairs after ``rst_core_n``
       alone with a masked source, logged MASKED with no fault
   * - R2-2
     - ``presetn`` during a transfer reset the source flops bit by bit, and
       the ``clk_core`` side could load 0 as ``SKEW_LIMIT``.
     - medium
     - Each crossing takes its data from a holding register without reset
       that changes only while its handshake is idle, in both directions.
     - ``resets``: each reset stepped over every cycle of a configuration
       and a read transfer
   * - R2-3
     - The plan let overrun both ignore and obey the enables, so the rings
       could overwrite uncompared pairs with checking off and the skew
       saturate.
     - medium
     - Overrun ignores the enables and the mask, and always freezes the
       rings.
     - ``overrun``: overrun with the enables off
   * - R2-4
     - Two signature reads cross the clock boundary at different times and
       come from different pairs.
     - low
     - A read of ``SIG_C0_REG`` copies all four signatures and the pair
       count in one cycle.
     - ``workload`` and ``registers``: snapshot reads under traffic checked
       against the model
   * - R3-1
     - ``presetn`` alone reset the ``clk_core`` copy asynchronously while
       checking ran, so ``SKEW_LIMIT`` 32 to 64 could read 0 near an edge
       and latch a false fault.
     - medium
     - The copy has no asynchronous reset. ``presetn`` is synchronized as
       data and loads the reset word in one cycle.
     - ``config``: ``presetn`` alone with the skew one below a limit of 32,
       and pairs compared on both sides of the third edge
   * - R3-2
     - The trace port has no framing, and the plan did not say what a
       checker reset does to a replay.
     - low
     - ``rst_core_n`` ends a replay. The receiver frames the window from
       ``FAULT_PAIR`` and ``STATUS.SHORT``, fixed before the first beat. No
       port is added, because the port list is fixed.
     - ``replay``: ``rst_core_n`` after 150 of 455 beats, then a second,
       short replay
   * - R3-3
     - The signature units need about 4,000 XOR2 each with sharing, so the
       size estimate of 31,000 placed cells is low by 20 to 40%.
     - medium
     - ``LOG_ENTRIES`` and the outline are set from the measured count.
     - Run records r1 to r5, cells by class, and r7
   * - R3-4
     - ``VDDARRAY!`` covers only the upper part of each macro, and mirrored
       strips put it the other way up, so a uniform Metal5 pitch can miss
       it.
     - low
     - Metal5 stripes are placed per strip from its orientation, and the
       grid check covers every supply pin of all 14 macros.
     - ``make checks``: every supply pin of the 14 macros joined (1,568
       of 1,568 columns)
   * - R3-5
     - An atomic memory operation has one ``data`` field, so a divergence
       in the value it does not carry is not seen.
     - low
     - None in the checker. The interface document states the limit, and
       the core chooses the value.
     - Not testable at this level
   * - R4-1
     - With an advance of 0.6 ns, ``A_DIN`` (hold 1.03 ns at the slow
       corner) keeps 0.6 + 0.32 - 1.03 - 0.05 = -0.16 ns, and less with
       clock OCV, so the old window fails the write port.
     - high
     - Partly taken. The branch reaches only 0.77 to 0.91 ns without delay
       cells (variants r10 and r11), so the window is 0.7 to 1.3 ns at the
       slow corner, and hold repair pads the write bits that need more. Both
       ports stay on the branch, since the flop tree would need about 900
       hold delay cells.
     - ``make check-clock-tree`` (advance of all 28 pins at the slow corner);
       sign-off hold at every corner
   * - R4-2
     - An advance tuned at the slow corner shrinks by about 1.96 times at
       the fast corner, so "stays positive" is too weak: 0.34 ns there
       misses the write hold of 0.31 ns plus OCV.
     - medium
     - The fast corner has its own window, 0.4 to 1.6 ns, whose upper bound
       keeps the ``rd_q`` hold margin. Release 1.0 missed it (0.336 ns on
       12 pins). Closed in release 1.1: a buffer beside the clock port
       ahead of the register tree (``LSC_TREE_ADVANCE_FLOOR = 0.95``, run
       r15) gives 0.434 to 0.488 ns at the fast corner and 1.123 to
       1.204 ns at the slow corner.
     - ``make check-clock-tree`` at the fast corner; sign-off hold
   * - R4-3
     - A ``sg13g2_buf_8`` root on about 0.36 pF of spine wire gives a
       0.30 ns transition before wire RC, and the root fanout is 8.
     - low
     - Not taken. A ``sg13g2_buf_16`` root, beside the port or in the
       spine, made the branch slower (a larger load on the port's own wire),
       so the root stays a ``sg13g2_buf_8`` in the spine, and the delay
       chain stands beside it and drives no long wire.
     - ``make check-clock-tree`` (clock slew); sign-off clocks and
       electrical
   * - R4-4
     - The leaf of ring 1, strip 1 lies in the south-east corner, so an ECO
       that taps any nearby leaf could clock a moved flop 1 ns early.
     - medium
     - No flop takes its clock from the SRAM branch. The ECO taps only flop
       leaves.
     - ECO sign-off of revision B ([frozen] clock tree) and hold
   * - R4-5
     - The statement that only the read port needs the advance was wrong:
       the read path keeps 1.17 ns without it, and the specification left
       out about 0.2 ns of clock OCV.
     - low
     - Specification corrected (Clock tree, Timing budget).
     - Document only
   * - R4-6
     - During scan shift the macros are clocked with random enables, about
       20 mW at 50 MHz.
     - low
     - Open. The shift-mode IR drop is not judged by sign-off, which reads
       the functional workload.
     - Not covered
   * - R4-7
     - Found by a probe of the released layout: the tree builder's level-6
       buffers stand in the channels between SRAM rows, up to 690 um from
       the leaves they drive (``clkbuf_6_52_0`` at y = 673 um drives six
       leaves at y = 1001 to 1383 um; the pins of 26 level-6 nets and one
       level-4 net span 650 to 1000 um, half perimeter).
       The leaves' input edge reaches 0.92 ns at the slow corner, and the
       register skew is 0.756 ns.
     - medium
     - Open in releases 1.0 and 1.1. Setup keeps +0.139 ns (1.0) and
       +0.089 ns (1.1) with the skew (0.756 and 0.709 ns; in 1.1 the worst
       tree edge is 0.880 ns at ``clkbuf_leaf_136_clk_core_regs``); a tree
       clustered by channel is left to a later revision.
     - ``make check-clock-tree`` (skew and worst tree slew), run records of
       releases 1.0 and 1.1
   * - R4-8
     - The block carries no metal fill, so the kit's density rules cannot
       pass on it alone.
     - low
     - Release 1.2: both revisions are filled by ``make final`` and ``make
       eco`` (OpenROAD's fill from the platform's rules, then the kit's
       generator), sign-off runs the kit's density rules on the filled GDS,
       and the fill's effect on timing is bounded and kept as closure margin
       (specification, section Fill). The top must not fill over the block
       (integration notes).
     - Closed by the release 1.2 run (``runs/release_1_2.rst``): density
       rules run in both whole sign-off runs; the rules that fill cannot meet
       are listed in ``signoff/pending`` with their figures;
       ``make check-fill-timing`` and ``make check-eco-fill-timing`` pass
       (bounds 0.138 ns setup and 0.019 ns hold, slack with the fill
       +0.061 and +0.046 ns); ``make check-views`` checks the LEF's
       obstructions
   * - R5-1
     - Metal1 (M1.j, 27.5% in release 1.2). Cells cover about a third of the
       rows and filler cells the rest. A filler cell draws Metal1 only on its
       two rails, 0.44 um each, which leaves 3.34 um between them (2.50 um
       after MFil.c on both sides), yet the kit's generator drew 0.5% of
       Metal1 fill, on its fixed grid of 1 and 4 um squares.
     - medium
     - Release 1.3: ``scripts/fill_metal.py`` fills the rows outside the
       logic cells with 2.48 um high strips (specification, section Fill).
     - Release 1.3 run (``runs/release_1_3.rst``): M1.j passes on both
       revisions
   * - R5-2
     - Metal2 and Metal3 (M2.j, M3.j, M2Fil.h). The platform's fill rules
       give OpenROAD one 2 x 5 um shape 1.0 um from metal, so gaps narrower
       than that stay empty, while the kit's rules allow 1 to 5 um shapes
       0.42 um from fill and metal. The two 800 um windows over the south,
       (400,0)-(1200,800) and (800,0)-(1600,800) um, were 0.5 and 0.8 points
       under 25% on Metal2.
     - medium
     - Release 1.3: shapes from 5 x 5 um down to 1 x 1 um, largest first,
       each size in what the larger ones left, 0.42 um from fill and from
       wires off the critical nets.
     - Release 1.3 run: M2.j, M3.j and every MnFil.h window pass on both
       revisions
   * - R5-3
     - Activ (AFil.g, 32.1%). The filler cells' ties and dummy GatPoly leave
       no room for Activ fill in the rows, which hold about 28% Activ. The
       room left by the rules in release 1.2's layout is 0.054 mm2 (1.5% of
       the die, none of it in the rows), so Activ could reach at most 33.5%.
     - medium
     - Release 1.3: the closure stage and the ECO remove the filler cells
       from stretches of 75 um or more that hold no logic cell, and the kit's
       generator fills them with Activ and GatPoly. The trial on a copy of
       release 1.2's layout kept every well, tie and latch-up rule, LVS and
       the database-to-GDS check clean and gave 36.45%.
     - Release 1.3 run: AFil.g passes on both revisions, with the main and
       extra rules and LVS
   * - R5-4
     - Maxima. Fill between the rails could push Metal1 past M1.k (60%
       global) or M1Fil.k (75% in a window), and a dense Metal5 fill gave 66%
       in a trial.
     - low
     - Metal5's fill keeps 2.4 um between fill shapes. Every global and
       windowed maximum is read in the density deck.
     - Release 1.3 run: every maximum passes
   * - R5-5
     - Timing. Fill closer to wires couples more, and release 1.2's bound
       (0.138 ns of setup at the slow corner) was for fill 1.0 um from signal
       metal on most of the block.
     - medium
     - The metal fill keeps 3.0 um from clock nets and 2.5 um from the nets
       of the near-critical setup paths on their layer, and 1.5 um on the
       layers above and below (specification, section Fill). The closure's
       margins (0.14 and 0.02 ns) stay above the new bound.
     - ``make check-fill-timing`` and ``make check-eco-fill-timing`` in the
       release 1.3 run
   * - R6-1
     - Register tree (R4-7 again). The tree builder's level-6 buffers stand
       in the channels between SRAM rows, up to 690 um from the leaves they
       drive. The worst edge inside the tree is 0.880 ns at the slow corner
       (``clkbuf_leaf_136_clk_core_regs/A``), the register skew 0.709 ns, and
       the SRAM branch's unrepeated wires reach 0.50 ns. ``make
       check-clock-tree`` on release 1.3's revision A fails with the new
       limits (skew 0.35 ns, clock transition 0.30 ns).
     - high
     - Release 1.4: a tree by region of the floorplan (specification,
       section Clock tree). Roots at the centre of each region's registers,
       one repeated trunk up the spine with taps, trees built inside each
       region only, regions balanced at their roots, and repeated paths on
       the SRAM branch.
     - Release 1.4 run: ``make check-clock-tree`` (revision A) and ``make
       check-eco-clock-tree`` (revision B) pass at both corners in both
       modes: register skew 0.203 ns slow and 0.091 ns fast (B: 0.201 and
       0.091 ns), worst tree transition 0.175 ns, SRAM
       advance in its window at both corners (trials r17 to r24)
   * - R6-2
     - Constraints too kind. ``flow/lsc.sdc`` set no transition limit, so
       data nets were held only to the Liberty's 2.507 ns, and the worst path
       of releases 1.2 and 1.3 (``u_ring1.read_data[218]`` to
       ``u_sig1.store_crc[23]``) ran through three ``sg13g2_buf_1`` in a chain
       and an ``sg13g2_xnor2_1`` on 89 fF with a 1.16 ns edge.
     - medium
     - Release 1.4: 0.75 ns on data pins and 0.30 ns on every pin of both
       clock trees, in both modes (specification, section Transition
       limits), honoured by every repair stage.
     - Release 1.4 run: sign-off's electrical check passes with the new
       limits on both revisions, at every corner and mode
   * - R6-3
     - Global-route estimate. From release 1.1 the estimate at the end of
       global route read -1.23 ns where sign-off's parasitics of the routed
       block gave -0.569 ns before the closure stage. The flow's layer RC
       put 1.5 to 5.6 times extraction's resistance on each micron
       (0.23 ns too much on the long clock wires of the worst path), and each
       incremental reroute left detours that detailed routing partly
       followed (51 nets over 1.5 times their fresh length).
     - medium
     - Release 1.4: the layer RC from sign-off's extraction (0.44 ohm/um,
       20 ohm a via) and a fresh global route after each repair at global
       route.
     - Run r21: -1.026 ns at global route against -1.040 ns from sign-off's
       parasitics before closure, on the same worst path (``make
       compare-parasitics``). The fresh routes brought detours of their own
       at the feed-through band (runs r21 to r24). Open after three
       attempts: on the release 1.4 run's block the worst path before
       closure is the rebuffer chain of R6-4, 37 stages on short nets, where
       the estimate reads -0.822 ns against -0.402 ns; over 710 endpoints it
       is 0.13 ns pessimistic at the median. Run r29 (``make
       estimate-stubs``) traces the cause: the estimator joins each pin to
       the centre of its 7.2 um gcell, so a two-pin net under 2 fF of
       extracted wire gets 2.39 fF against 0.99 fF (7,254 nets), about
       10 ps a stage; the gcell is fixed by the tool. The third attempt,
       repairs at global route on the Steiner estimate, was not kept: on
       its block that estimate was 0.35 ns optimistic on the worst path (SRAM
       enables over long wires round the macros), and sign-off setup fell to
       +0.001 ns with two SRAM address pins over their transition limit.
       Release 1.5 run: +0.187 ns at global route against +0.290 ns on the
       same worst path (0.103 ns pessimistic); over 694 endpoints 0.042 ns
       pessimistic at the median, from 0.72 ns pessimistic to 0.18 ns
       optimistic, so the item stays open. Run r56: +0.289 ns at global
       route against +0.542 ns, 0.246 ns pessimistic on sign-off's worst
       path and 0.241 ns at the median of 1,722 endpoints
       (``runs/r56.rst``)
   * - R6-4
     - Rebuffer chains. Setup repair at global route strung 36
       ``sg13g2_buf_2`` and one ``sg13g2_buf_1`` in a chain within a 20 by
       30 um box on the path from ``u_compare.compare_pointer[3]`` to
       ``u_ring0.write_count[7]`` (4.2 ns of delay, 41 chained cells in all),
       and the closure stage's setup repair did not remove them: sign-off
       setup -0.382 ns on 2 endpoints in run r24. Removing them at global
       route stopped the router (signal 11, runs r25 and r26).
     - high
     - The closure stage removes every ``rebuffer`` buffer driven by
       another one alone within 40 um, before its incremental global route
       starts, and reroutes the heads' nets (specification, section Timing
       budget).
     - Run r27 on run r24's routed block: setup +0.150 ns (revision A) and
       +0.142 ns (revision B). Release 1.4 run: +0.150 ns (A) and +0.142 ns (B), equal to
       run r27
   * - R6-5
     - Filler trim against the NWell rules. Two cleared stretches meeting
       across the shared NWell of an R0 row and the MX row above it left
       the NWell corners of ``place18694`` and ``input247`` 0.48 um apart
       at (144.00, 544.32) um: DRC NW.b (0.62 um) in both revisions of the
       release 1.4 run, which release 1.3's trim had not met.
     - high
     - ``mend_well_gaps`` after the trim fills each such gap in the lower
       row with filler cells (specification, section Fill).
     - On the release 1.4 databases it finds this one gap in each
       revision. Run r28 (revision A's closure rebuilt with it on the
       release build's routed block): DRC has TM2.c alone. Release 1.4.1
       run (clean ``make signoff`` of 1c80a03): the gap is mended in both
       revisions, and DRC has TM2.c alone in each
   * - R7-1
     - Clock tree built below its limits: 820 leaves for 4,548 flops (5.5
       sinks a leaf), 0.112 ns at the worst register or SRAM clock pin
       against 0.30 ns, 1,562 clock cells (243 of them dummy loads, 103
       balance pads) in up to 22 levels.
     - medium
     - Trunk repeaters shared between taps, tree buffers 400 um apart, no
       dummy loads, leaves merged within 200 um and driven by
       ``sg13g2_buf_4`` (specification, section Clock tree); a budget of
       1,200 clock cells in ``make check-clock-tree``.
     - Run r33 (``make check-clock-tree``, ``make census``): 1,071 clock
       cells, 768 leaves at 6.07 sinks, no dummy loads, 55 pads, up to 21
       levels; run r31: 1,078. Leaves stay near 6 sinks: merging joined only
       53 pairs (runs r30 and r31). Release 1.5 run (clean ``make
       signoff`` of eb7d22c): 1,068 clock cells in both revisions, 752
       register leaves at 6.07 sinks with the SRAM pins, no dummy loads,
       53 pads, up to 20 levels, no clock net over the fanout limit, worst
       tree pin 0.195 ns slow
   * - R7-2
     - Clock delay outside the shared part: registers 2.14 ns past the
       hub's feed on average, so the 5% derate stood on about 2 ns of each
       side of a path between parts; south band to spine, the removal took
       back 0.078 ns.
     - medium
     - The registers' lateness for the SRAM advance is made by delay cells
       ahead of the whole register tree, and the tree past the hub is
       shorter; a budget of 1.8 ns past the shared part.
     - Run r33: 1.437 ns past the shared part (slow, midway), the shared
       part ending at 1.00 ns; the removal on the same south-band to spine
       path grew from 0.078 to 0.114 ns (``make region-paths``). Release
       1.5 run: 1.426 ns (A) and 1.427 ns (B) past the shared part,
       0.112 ns removed on the same pair of registers
   * - R7-3
     - Repair buffers unexplained: 11,064 (22% of the cell area), of which
       6,171 came from the repair inside global placement, which the flow
       did not count, and 3,782 from the 400 um long-wire rule at placement
       and again at global route.
     - medium
     - ``make census`` counts them by step, reason and net class; built
       trees for nets of 64 sinks and for SRAM address and enable nets,
       repeater spacing of 1,000 um derived in the specification.
     - ``make census`` on release 1.4.1 and run r33: 8,090 repair buffers
       (2,514 in built trees, 756 for wire length), 89,605 um2. Release
       1.5 run: 8,116 (2,504 in built trees, 759 for wire length),
       90,848 um2
   * - R7-4
     - Repeater chain on the worst path: 16 buffers in series on ring 0's
       write enable (17 sinks over 2.8 mm of Steiner tree), where the
       length asks for 4; 198 of the worst 100 paths of each group ran
       through more than 6.
     - medium
     - As R7-3: the enable gets a tree of 4 buffers in 2 levels.
     - Open after four attempts (records r30 and r36): run r33 129 paths
       beyond their length and tree levels, run r40 (clean run of c658c96)
       163; spread levels with the trees' own repeaters (run r36) 58 and
       leaves cut to 900 um (run r37) 17 at global route; trees kept from
       the repairs (runs r38, r39) none at global route or on the closed
       block, but 82 SRAM address pins over their transition limit
       (R7-17), so not kept. Release 1.5 run: 163 paths, the enable 8
       repeaters in series at +0.79 ns; the target stays missed. Run
       r52: 124 (buffers of a repair after the SRAM diodes); run r56
       (commit 8eb3ec5, ``runs/r56.rst``): 116, as in release 1.6
   * - R7-5
     - ECO taps on the south-east leaves have no distance limit: a
       6-sink ``sg13g2_buf_4`` leaf tapped for a flop 0.43 mm away would
       carry about 150 fF and a 0.36 ns edge, and the frozen tree cannot
       be repaired in revision B.
     - high
     - None in the tree; revision B's clock check reads every tree pin at
       both corners against 0.30 ns, and sign-off's clocks check holds the
       register clock pins to 150 ps at the typical corner.
     - Run r31's revision B (``make check-eco-clock-tree``): worst tree pin
       0.194 ns slow, 0.177 ns at a register clock pin, so the taps stayed
       inside the limit; its only failure was the hub net inherited from
       revision A (R7-1's fix). Release 1.5 run, revision B of a passing
       revision A: worst tree pin 0.195 ns slow, the fullest of the 23
       leaves that took the moved trace registers drives 8 loads, skew
       0.254 ns
   * - R7-6
     - Sign-off's 150 ps at the typical corner binds before the 0.30 ns
       slow-corner limit (about 0.23 ns slow), and a merged leaf of 8 sinks
       over 400 um of wire would reach about 0.24 ns slow.
     - high
     - The specification states the typical-corner bound beside the
       0.30 ns limit.
     - Runs r31, r33 and r34: sign-off's clocks check passes (16 of 16;
       r34 clock slew 124 ps at the typical corner); worst register clock
       pin 0.207 ns at the slow corner in run r33. Release 1.5 run: 121 ps
       at the typical corner, 0.195 ns slow, both revisions
   * - R7-7
     - The SRAM lead can pass 1.3 ns at the slow corner: the floor of
       1.05 ns leaves 0.25 ns for a delay cell's overshoot and the pins'
       spread.
     - high
     - None beyond the window's check; the delay cells are about 0.1 ns
       each, so the mean lands within 0.1 ns above the floor.
     - Run r33: 1.103 to 1.196 ns at the slow corner with six delay cells,
       0.104 ns from the bound. Release 1.5 run: 1.080 to 1.194 ns (A),
       1.081 to 1.195 ns (B)
   * - R7-8
     - SRAM write hold at the fast corner: with about 0.1 ns of clock OCV
       the need is about 0.40 ns, which the 0.4 ns bound only equals.
     - medium
     - Hold repair pads the write bits that need it; sign-off's hold check
       at the fast corner judges.
     - Runs r33 and r34: hold +0.054 ns at the fast corner, SRAM lead
       0.444 to 0.495 ns there. Release 1.5 run: hold +0.051 / +0.052 ns,
       SRAM lead 0.441 to 0.498 ns (A)
   * - R7-9
     - Edges on the trunk and inside a part were not derived against
       0.30 ns: an 800 um trunk stretch with 7 branch heads carries about
       0.31 pF, and an ``sg13g2_buf_8`` inside a part 400 um from 8 leaves
       could reach 0.36 ns.
     - medium
     - Measured instead of derived: ``make check-clock-tree`` reads every
       tree pin at both corners.
     - Run r33: worst tree pin 0.207 ns slow (a register clock pin),
       0.126 ns fast; run r31: 0.194 ns at a spine repeater's input
   * - R7-10
     - The balance figures (parts from 1.16 to 1.97 ns) did not say that
       they count from the port, so they seemed to break the 1.8 ns budget
       past the shared part.
     - low
     - The specification says that they include the shared part (0.80 ns
       at placement).
     - Text
   * - R7-11
     - Hold between parts had no budget and skew no fast-corner limit in
       the text; pads and trunk scale differently to the fast corner.
     - medium
     - The skew limit of 0.35 ns holds at both corners, as the check
       already applied it.
     - Run r33: skew 0.259 ns slow and 0.190 ns fast; hold +0.054 ns
       (fast) in every mode (run r34); south band to spine at the fast
       corner +0.143 ns hold on the worst pair (``make region-paths``).
       Release 1.5 run: skew 0.253 / 0.174 ns (A), 0.254 / 0.175 ns (B);
       south band to spine +0.149 ns hold at the fast corner
   * - R7-12
     - The retirement budget row subtracted no setup (4.16 ns), and the
       port rows did not say how clock latency counts.
     - low
     - Row corrected to 3.73 ns (ECO 3.00 ns); the port delays count from
       the mean register clock arrival (``flow/lsc.sdc``).
     - Sign-off's port budgets in both revisions
   * - R7-13
     - The SRAM branch text said that delay cells set the advance and that
       they can only reduce it, and quoted release 1.0's 0.77 to 0.91 ns as
       current.
     - low
     - Text: the branch's delay cells only shorten the lead, the shared
       part's lengthen it to the floor.
     - Text
   * - R7-14
     - "The 0.77 ns a mm below" pointed at nothing below, and "four times
       a buffered 1.3 mm wire" did not match 0.32 ns a mm; the log flops
       seemed to bypass the shared part.
     - low
     - Text corrected. The log flops do share it: all 4,548 flops share the
       trunk up to its last cell into the hub (``make check-clock-tree``).
     - Text; ``make check-clock-tree``
   * - R7-15
     - The closure stage removes rebuffer chains and leaves each chain's
       head driving the chain's loads, while it times the head's net with
       sign-off's parasitics of the short wire to the removed cell: an
       ``sg13g2_buf_1`` head on four scan-enable tree buffers up to 343 um
       away, 1.24 ns against 0.75 ns.
     - high
     - The closure stage sizes each chain head for its estimated wire, as
       its own buffers (``flow/closure.tcl``, commit 9058393).
     - Run r40 (clean ``make signoff`` of c658c96): electrical fails on 9
       pins in both revisions; run r41 (the closure stage again on run
       r40's routed block): electrical 19 of 19. Release 1.5 run:
       electrical 19 of 19 in both revisions
   * - R7-16
     - The fill's setup bound grows with the wire between repeaters: at the
       1,000 um spacing it is 0.196 ns (revision A) and 0.187 ns (B)
       against the closure's fill margin of 0.14 ns (release 1.4.1:
       0.062 ns).
     - medium
     - Fill setup margin 0.21 ns (``CLOSURE_FILL_SETUP_MARGIN``,
       specification, section Fill), 0.24 ns from run r43 on, after a
       bound of 0.2226 ns with the spare cells.
     - Run r40 (``make check-fill-timing`` fails, setup with the fill
       +0.238 ns); run r42 (record r40): passes with the new margin,
       setup bound 0.1955 ns (A) and 0.1821 ns (B); release 1.5 run: the
       same bounds, and passes
   * - R7-17
     - Built trees kept from the repairs are placed and sized from the
       centres of the macros whose pins they drive and at 4 fF a pin, so
       an SRAM address leaf stands hundreds of um from its pins at the
       macro's edge; the SRAM address pins' transition limit is 0.595 ns,
       not 0.75 ns.
     - high
     - The kept trees were taken out of the default flow; the built trees
       of the default flow stay open to the repairs on the global routes.
     - Run r39: 82 SRAM address pins over their limit at the slow corner
       (worst 0.762 ns); runs r40 and r41 (trees open to the repairs):
       none
   * - DR-9
     - ``rst_core_n`` clears ``fault`` but not ``CTRL`` on pclk, so the word
       resent after the release carries ``INJECT`` = 1, the first pair
       compared raises ``fault`` again, and a safety controller resets the
       cores in a loop.
     - high
     - ``INJECT`` is cleared on pclk while ``CFG_STATUS.CORE_RESET`` is 1,
       and its clk_core copy by the checker reset.
     - Revision C's bench, run ``inject``: ``rst_core_n`` of 10 cycles at
       each of 36 offsets into a transfer carrying ``INJECT`` = 1, with the
       cores running and restarting, then 1,000 pairs with no fault and
       ``CTRL`` read as 3 (passes on the patched RTL; the run fails on the
       frozen RTL)
   * - DR-10
     - The clock-tree comparison keys sinks by name, so the three spare flops
       that take the RTL's register names read as sinks removed and added.
     - medium
     - The spare names and the new names are listed under the frozen
       exceptions of ``signoff/lsc_metal.toml``, and nothing else is.
     - Revision C's sign-off on run r43's base (``runs/r44.rst``) and in
       the release 1.6 run: frozen passes with the 6 exceptions, all used
   * - DR-11
     - The clk_core copy of ``INJECT`` runs several hundred um to the
       comparison, and the flow's antenna repair would add cells.
     - medium
     - Each group holds two antenna diodes, and the ECO mends antennas by
       layer changes or by those diodes.
     - Revision C's sign-off on run r43's base and in the release 1.6 run:
       antenna, DRC (but TM2.c) and LVS pass with ``base_layers``
       unchanged, no diode used (``runs/release_1_6.rst``)
   * - DR-12
     - Destroying the changed nets' wires and routing moves neighbours and
       the clock trunks too, and hold is about +0.05 ns with no delay cell.
     - medium
     - Every unchanged net is held as special wiring while the changed nets
       are routed, and their wiring is spliced into the base's DEF; ``make
       check-revc-hold`` compares the hold of every endpoint away from the
       change with revision A's (5 ps).
     - Missed (``runs/r44.rst``): with every other net held the route
       leaves 10 violations on run r43's base, so 8 neighbours are
       released and routed anew (49 nets rerouted against 41 changed);
       ``make check-revc-hold``: worst hold away from the change +0.0321
       against +0.0320 ns, but 96 endpoints moved by over 5 ps (at most
       -14.8 ps), so the check fails; sign-off's routing check finds 9
       spacing violations at held wires' ends, whose special wiring left
       out the end extensions. Release 1.6 (third attempt: APB groups,
       spares chosen away from pins under the base's Metal2, the router's
       patch rectangles held): routing passes, 47 nets rerouted against
       42 changed (5 neighbours released), and ``make check-revc-hold``
       finds 2 of 14,582 endpoints moved by over 5 ps, both gains (+7.6
       ps at most), the largest loss 3.5 ps: still missed, listed in the
       pending list
   * - DR-13
     - About 22 groups with about 26 tied inputs each would overload the
       shared tie cells beside the macros or give long tie nets.
     - low
     - Each group has its own four ``tielo`` cells, at most 8 pins each.
     - Run r43 and the release 1.6 run: electrical passes with no fanout
       miss; ``make census`` lists each group's ties, 4 or 7, within 51 um
       of the group (``runs/release_1_6.rst``)
   * - R8-1
     - Nothing proved revision C equivalent, the mismatch tap was not
       checked, the ECO route's DRC report was not read, and the crossing
       list missed ``inject_hold``.
     - high
     - ``signoff/lsc_metal.toml`` proves equivalence against the
       resynthesized patched RTL and lists ``u_apb.inject_hold`` with the
       word; ``route_eco.py`` fails on any violation left.
     - Run r43's patched database: equiv, rtl, crossings, structure and
       frozen pass
   * - R8-2
     - The bench had no ``inject`` run.
     - high
     - ``eco/revc/tb.patch`` adds it, written from the interface section by
       a helper that did not write the RTL patch.
     - ``make revc-bench``: 11 runs pass on the patched RTL, fault latency
       8 cycles; the ``inject`` run fails on the frozen RTL
   * - R8-3
     - A check of front-end fill alone would not show a moved or swapped
       cell.
     - medium
     - ``scripts/check_base_layers.py`` compares every layer below Metal1
       in every cell, and the instances of cells that hold such layers.
     - ``make check-revc-bad-inputs`` (one Activ box more fails); revision
       B against A: fails as it must (862 shapes, 518 instances)
   * - R8-4
     - No delay cell and no ``tiehi`` in a group, with about +0.05 ns of hold
       in the base.
     - medium
     - Each group has one ``sg13g2_dlygate4sd3_1`` and one ``sg13g2_tiehi``.
     - Run r43 (466 spares) and release 1.6 (540); revision C used no delay
       cell: hold through its new logic +0.169 ns, and no endpoint away from
       the change lost more than 3.5 ps (``make check-revc-hold``)
   * - R8-5
     - A weak delta cell could drive a long tapped net, and a tap adds a
       load to a net that may already be at fanout 8.
     - medium
     - ``metal_eco.tcl`` reports each changed net's driver, loads and span
       before routing; sign-off's electrical check judges the result.
     - Revision C's sign-off on run r43's base: electrical fails (the root
       of ``fold``'s buffer tree tapped, 37 pins over 0.75 ns, and a tap at
       fanout 9) and setup fails (-1.339 ns). With taps from the nearest
       buffered copy with room and long nets through ``buf_4`` (release
       1.6 run): electrical and setup pass, +0.528 ns through the new
       logic (``make revc-paths``)
   * - R8-6
     - Only 4 pclk spare flops, and reach was not counted per clock.
     - medium
     - The two groups beside the APB registers hold two pclk and two
       clk_core flops; the stage fails if a pclk flop lies beyond the reach
       of a group with pclk flops.
     - Run r43: farthest pclk flop 319 um; release 1.6, with two APB groups
       of their own among the ``pclk`` registers: 154 um, and revision C
       fits in one of them but for three cells at the comparison
   * - R8-7
     - ``inject_hold`` with an asynchronous reset can change inside the
       clk_core copy's setup window when ``presetn`` falls.
     - low
     - ``inject_hold`` has no reset, as the rest of the word; its spare's
       reset pin takes the group's ``tiehi``.
     - Revision C's crossings check: pass (run r43's patched database)
   * - R8-8
     - With ``pclk`` stopped during ``rst_core_n``, ``INJECT`` is not cleared.
     - medium
     - The interface states that ``pclk`` must run during the reset, as its
       minimum length already requires.
     - Interface, section Fault injection
   * - R8-9
     - The self-test does not cover the comparators, and the reset that
       answers it clears the evidence.
     - medium
     - The interface states what the test covers and that ``STATUS`` and
       ``LOG[0]`` are read before the reset.
     - Interface, section Fault injection
   * - R8-10
     - Port taps ahead of the input buffers change the ports' load, and
       revision C's views and scope were undefined.
     - medium
     - Taps sit behind the input buffers; ``make views`` builds revision
       C's views; the interface states that revision C exists only on
       revision A's base and warns against probing ``CTRL[2]``.
     - Release 1.6 run: ``make check-views`` on revision C
   * - R8-11
     - The 2.2 mm reach of ``buf_4`` left out the wire's resistance.
     - low
     - The specification states that a net across the die takes two
       ``buf_4`` stages.
     - Specification, section Spare cells
   * - R8-12
     - The configuration transfer and resets sections contradicted
       revision C, and writes of ``INJECT`` right after ``presetn`` are
       dropped.
     - low
     - Both sections name the exception; the interface says to wait for
       ``CORE_RESET`` = 0.
     - Interface; the bench writes ``INJECT`` in reset and reads it dropped
   * - R8-13
     - A write of 1 then 0 within one transfer had no stated outcome.
     - low
     - Both outcomes are stated.
     - Interface; not in the bench (a listed weakness)
   * - R8-14
     - The census only counted spares by name.
     - low
     - ``make census`` checks every spare's connections and the reach on
       the closed base, and fails on a lost or rewired spare.
     - Release 1.6 run: ``make census`` on the closed base, and ``make
       check-census-bad`` (a lost spare, and a gate input off its tie,
       each fail)
   * - R8-15
     - The base's routes may cover the open spare outputs, so a held ECO
       route cannot reach them.
     - low
     - ``flow/spare_access.tcl`` keeps Metal2 clear above every open spare
       pin at route and fixes the spares in place; the ECO opens the
       keep-outs of the spares it uses.
     - Run r43 (no keep-outs): 6 of the ECO's 10 violations at spare
       outputs; a first run r44 with a 0.3 um margin still had 665
       violations in the base's route after 7 iterations, most of them tie
       nets at the spare inputs against the keep-outs, and was stopped;
       run r44 with the keep-outs on the pins alone still had 358 after 6
       iterations, 290 of them tie nets against the keep-outs, so the
       keep-outs were taken out and the ECO releases neighbours instead
       (DR-12)
   * - R8-16
     - After scan, the configuration copy holds shifted data until
       ``presetn``.
     - low
     - The interface states that both resets follow scan shift.
     - Interface, section Test mode
   * - R8-17
     - The closure stage timed each net that its repairs split with the old
       net's whole wire from sign-off's SPEF, and each net that they made
       with no wire: on the first release 1.6 candidates (runs r46 and r47)
       a wire buffer on ``ft_in[9]``'s net left ``input617`` timed with
       84 fF, so the closure read hold +0.080 ns where sign-off read
       -0.013 ns. A first fix (commit 46200c7) read the constraints again
       at the closure, on the view that the port budgets' reference
       register differed; the two registers arrive within 1 ps at the fast
       corner, and the miss stayed.
     - high
     - The closure estimates every net from the placement after its last
       edit ahead of repair and reads sign-off's parasitics again over the
       estimates, so that repair estimates each net that it touches
       (``flow/closure.tcl``, commits 2191999 and fb59da8).
     - Run r47 (clean ``make signoff`` of 46200c7): hold -0.0126 ns at
       ``ft_in[9]``; the same database with estimates under the SPEF
       repaired with one delay cell to +0.030 ns; run r48 (the closure
       again on run r47's routed block): hold +0.0287 ns, slack passes
   * - R8-18
     - Revision C's patched mismatch input ran 180 um back to the
       comparison from a ``nor2_1`` spare, whose reach in the specification
       is 170 um: 0.67 ns transition, and the path through it kept
       +0.076 ns of setup against revision A's +0.111 ns target.
     - medium
     - A new net from a weak spare (``nor2_1``, ``xor2_1``, ``a21oi_1``,
       ``o21ai_1``) goes through the group's ``buf_4`` beyond 120 um, 70%
       of that reach (``eco/revc/metal_eco.tcl``, commit 30e9423).
     - Run r48's revision C: +0.0758 ns through ``spare_11_nor2_1``; run
       r49 (the ECO again on run r48's base): +0.528 ns on the same path
       (``make revc-paths``)
   * - R9-1
     - Release 1.6's GDS, in all three revisions, had gates over the antenna
       limit of 200 when the SRAMs' own metal and gates are counted and a
       driver counts only from the metal that joins it: a buffer's input on
       a net into two SRAM address pins (244 on Metal4, the SRAMs' metal
       counted) and ring 1 bank 0's ``B_ADDR[5]`` (237),
       with 9 more gates from 200 to 234 on Metal3. A gate that an input
       port drives counts the port's pin and route alone, since the driver
       lies in the top. Sign-off's antenna
       check and the kit's deck pass them, since neither sees the macros'
       metal and the deck counts a driver on any metal of the net.
     - high
     - A diode beside each SRAM input that logic drives and beside each
       gate that an SRAM output drives, put in after the repairs at global
       route and in the closure stage (``flow/diodes.tcl``), and beside
       each gate that an input port drives (``flow/closure.tcl``); ``make
       check-antenna-strict`` and its twins for revisions B and C count the
       ratios strictly on each GDS.
     - Run r51: the rebuild of release 1.6 fails the strict count (11
       gates, 200.5 to 243.8); run r51 (SRAM diodes) leaves a hold delay
       cell on port ``c1_ret_rec0[82]`` at 203.9; run r52 (port diodes
       too) passes with no marker; revisions B and C built on run r52 pass it too;
       run r56 (commit 8eb3ec5): no marker on A, B and C; ``make ci-antenna``
       (a gate on 300 um of Metal4 whose driver joins through Metal5 fails
       at 472, the same gate with a diode beside it passes)
   * - R9-2
     - A fault that makes the read acknowledge rise with the sample, one
       ``clk_core`` cycle early (the enable of ``read_ack`` in
       ``rtl/lsc_cdc.sv`` inverted), passed the bench and every CI test,
       since the read data is taken at the same edge and only the wait
       states change.
     - medium
     - A wait-state test written from the interface (``tests/waits/``):
       each documented count at every phase of ``pclk`` against
       ``clk_core`` in steps of 25 ps, in the CI step ``waits``, with the
       faulty copy as its bad input.
     - ``make ci-waits``: 13,432 accesses pass on the RTL (idle reads 5
       wait states at all 292 phases); the faulty copy fails with 4 wait
       states at 215 phases
   * - RB-1
     - The plan moves "the trace flops" beside the new pins, but
       ``trc_ready`` has no register: the skid buffer takes a beat in the
       cycle it sees ``trc_ready`` (``take = out_valid_q && trc_ready``).
     - low
     - The script moves the input buffer and hold cell of ``trc_ready``
       beside its pin instead, and the 3.29 ns budget holds through the
       skid buffer's logic.
     - ECO sign-off slack, ``trc_ready`` group (+0.44 ns at the slow
       corner, run record of revision B on r14)
   * - RB-2
     - A trace register ends scan chain 6, so moving it to the east edge
       stretches the chain's last link back to ``scan_out[6]`` by about
       1.3 mm. On the r8 trial this cost a shift-mode setup miss of
       -0.010 ns elsewhere, from the rerouting around it.
     - low
     - The register keeps its chain and place in it, and the script
       buffers the long link. Shift-mode timing is judged by the ECO's own
       sign-off.
     - ``make check-eco-scan`` (8 chains on revision B's netlist) and ECO
       sign-off shift-mode slack
   * - RB-3
     - The east edge now holds the trace port below ``c1_ret_valid[0]``, so
       the pin order of that edge changes although no other pin moves.
     - low
     - [frozen] keeps every pin's shape and place but not the pin order,
       and the pin-order file of revision B gives the new order.
     - ECO sign-off frozen check; ``make check-views`` on revision B

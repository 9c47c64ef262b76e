Runs r36 to r39: the built trees to the repeater spacing (repeater target, attempts 2 to 4)
===========================================================================================

Release 1.5's repeater target: no path of the worst 100 setup paths of
each group with more than 6 repeaters in series, unless its length at the
specification's repeater spacing (1,000 um) and the fanout levels of its
tree ask for them. The first attempt (built trees for the wide nets, the
1,000 um spacing; run r33, record r30) left 129 such paths on the closed
block, up to 9 repeaters on ``clk_core`` paths and 10 on the reset's
recovery paths. ``make census`` on run r33 showed where: the repairs at
placement and on the final global routes put repeaters on the built
trees' upper nets. On read enable's path to ``u_ring0.gen_bank[4]``'s
``B_MEN`` the root (``wide_42_2_1`` at (1,755, 138) um, beside its
driver) reached the leaf ``wide_42_1_5`` at (588, 1,344) um through six
repair buffers that zigzag along the net's Steiner tree, (1,644, 308),
(1,837, 293), (1,601, 614), (773, 610), (418, 652), (262, 992), where the
2,373 um between the two ask for 2.

Each trial started from run r35's global placement (``3_3_place_gp.odb``
of the flow of commit c658c96, which is that of release 1.5's clean run)
and ran the resize step with the tree builder, detailed placement, the
tree stage and global routing with its repairs, with 6 threads (run r35:
8). Each was judged by ``make census``'s scripts on the global-routed
database with the placement estimate (``CENSUS_SPEF=estimate``) and by
the global route's own figures. No detailed route was run for r36 to r38.

Changes, each on top of the one before:

* r36: spread levels and the tree's own repeaters (``wide_spread`` in
  ``flow/wide.tcl``). Top-down, a buffer of level k stands 1/k of the way
  from its parent to the centre of its group, and each edge between two
  of the tree's buffers longer than 950 um gets ceil(L / 950) - 1
  repeaters along it, each buffer sized again for its new net.
* r37: leaf groups spanning more than 900 um (x plus y) cut in two at
  their widest gap until none does (``wide_split_span``); the SRAM
  address nets' leaves had each spanned a whole SRAM column.
* r38: the trees' nets kept from the repairs (``setDoNotTouch``) from the
  tree builder to the final global routes, given back in
  ``flow/route.tcl`` before its antenna repair. A first try of r38 ended
  in the stage script's antenna repair on the global routes (``ODB-0373
  Attempt to connect iterm to dont_touch net
  u_ring0.gen_bank\[0\].u_ram.write_enable_wide_1_1``), so the stage
  script's repairs and antenna repair are off (``SKIP_INCREMENTAL_REPAIR
  = 1``, ``MAX_REPAIR_ANTENNAS_ITER_GRT`` empty) and ``flow/route.tcl``
  runs them, the antenna repair with 5 iterations.

Figures at global route
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r35 (c658c96)
     - r36
     - r37
     - r38
   * - Worst setup / hold slack (global-route estimate)
     - +0.14 / +0.01 ns
     - -0.04 / +0.03 ns
     - +0.20 / +0.00 ns
     - +0.10 / +0.04 ns
   * - Overflow; wire length
     - 0; 4,044,031 um
     - 0; 4,121,200 um
     - 0; 4,146,256 um
     - 0; 4,147,416 um
   * - Worst-100 paths with more than 6 repeaters in series
     - 274
     - 65
     - 73
     - 0
   * - of which more than their length and levels ask
     - 274
     - 58
     - 17
     - 0
   * - Most repeaters in series (asynchronous, clk_core, path delay)
     - 11, 11, 8
     - 7, 28, 6
     - 7, 7, 6
     - 5, 6, 6
   * - Repair buffers (of them tree buffers and repeaters)
     - 8,026 (2,504)
     - 8,053 (2,537)
     - 8,055 (2,575)
     - 7,863 (2,575)
   * - Hold buffers; clock buffers
     - 483; 1,068
     - 499; 1,080
     - 577; 1,089
     - 560; 1,072
   * - Cells as placed; standard cell area
     - 30,749; 589,661 um2
     - 30,817; 591,220 um2
     - 30,890; 592,655 um2
     - 30,597; 587,098 um2

Run r36 took the over-long paths from 274 to 58, but its worst path and
its ``clk_core`` figure of 28 were a chain of 28 ``rebuffer`` cells of the
setup repair at global route on net ``_14386_`` (5 sinks over 81 um), the
kind that the closure stage removes (specification, section Timing
budget). The SRAM address trees still had 7 to 10 repeaters in series:
each leaf stood at the centre of one SRAM column's 7 pins, about 2.8 mm
tall, and the repairs buffered the 1.4 mm of leaf wire each way.

Run r37 cut those leaves. What remained over (17 paths) was the reset
tree, 7 repeaters on paths of about 1.95 mm where 5 levels and 1 by
length ask 6, and read enable, 7 on 3.2 to 3.3 mm where they ask 5. On
the reset path to ``u_ring0.read_data[113]`` the two extras were
``wire19918`` and ``wire19899``, long-wire repeaters of the repairs at
global route on the nets from level 3 to level 2 and from level 2 to
level 1, whose ends lie 453 um and 387 um apart: a star net of 7 branches
whose Steiner branches run past 1,000 um from the driver.

Run r38 kept the trees from the repairs and met the target at global
route: no path of the worst 100 of any group has more than 6 repeaters in
series, the most are 5 (asynchronous) and 6 (``clk_core``, path delay),
with 163 fewer repair buffers than r35 and 2,563 um2 less cell area. Its
worst setup slack at global route is 0.04 ns below r35's.

Longest repeater chains of run r38 at global route (``make census``'s
table, first rows):

.. code-block:: text

   Net              Class                  Sinks  Buffers  In series  Span, um  Chain
   scan_en          reset and scan enable  4645   804      6          3552      input620 .. wide_44_1_435
   _03832_          other                  4      6        6          883       wire19628 .. place15609
   rst_core_sync_n  reset and scan enable  4350   754      5          3552      wide_43_5_1 .. wide_43_1_414
   holding1         retirement streams     231    55       5          2556      wide_21_3_1 .. wide_21_1_29

Against r35 (same table): scan enable 11 in series, the core reset 11,
``read_address[2]`` 10.

Weaknesses found
----------------

* The trees' nets are kept from every repair up to the final global
  routes, so a transition or capacitance fault on one of them is left to
  the closure stage's repairs on sign-off's parasitics and to sign-off's
  electrical check. The sizing rule (drive resistance times the estimated
  load at most 0.12 ns) is an estimate; no trial has yet measured the
  trees' edges at sign-off. Run r39 (below) does.
* With the stage script's repairs off, the only repairs on the global
  routes are those of ``flow/route.tcl``, which ran after them before.
* The 950 um edge limit and the 900 um leaf span are set from the
  repeater spacing with a 5% and 10% margin, not from a measured
  legalization shift.

Run r39: the whole block with run r38's flow
--------------------------------------------

Run r39 took the flow of commit f575353 (run r38's) from run r35's global
placement with 8 threads through detailed routing, the closure stage, the
fill and revision A's sign-off run (started 16:19). At global route it
equals run r38 (same placement, worst setup +0.10 ns, 4,147,416 um). Its
sign-off run was stopped after these checks had ended, before DRC and
before revision B's run:

.. code-block:: text

   PASS  slack        39 of 39 items passed   (setup +0.698 ns slow, hold +0.019 ns fast)
   PASS  clocks, parasitics, routing, power, lvs, ir, equiv, gatesim, bench, ...
   FAIL  antenna      net15192 on Metal2 at _27971_/A1 (ratio 263.80, at most 200.00)
   FAIL  electrical   slow corner: 82 pins over; worst u_ring1.gen_bank[4].u_ram.u_sram/B_ADDR[7]
                      0.7623 ns (at most 0.5952); typical corner 13 pins, fast corner 2

The SRAM address trees fail. Their leaves drive 3 or 4 SRAM pins of one
column: ``wide_37_1_4`` (``sg13g2_buf_4``) stands at (1,622, 1,342) um
and drives ``B_ADDR[7]`` of banks 4 to 6 of ring 1, whose macros start at
x = 1,255 um. The tree builder places and sizes a leaf from the centres
of the macros that its pins belong to, not from the pins, and counts 4 fF
a pin; kept from the repairs up to the global routes, such a leaf had no
repair on the global routes' parasitics, where run r35's flow repaired
it. The closure stage found 91 transition faults on sign-off's
parasitics and resized 23 cells and added 10 buffers, but the nets that
it buffers have no extracted wire until routed (specification, section
Timing budget), and 82 pins stayed over. The antenna fault is a net that
the detailed route's antenna repair left in 5 iterations (the stage
script's antenna repair on the global routes, with its 5 iterations, was
replaced by ``flow/route.tcl``'s).

``make census`` on run r39's closed block with its sign-off parasitics
(main's census scripts on the trial build): no path of the worst 100 of
any group has more than 6 repeaters in series (most: asynchronous 5,
``clk_core`` 6, path delay 4, pclk 3); 7,940 repair buffers, 1,072 clock
buffers, 599 hold buffers, 30,767 cells as placed, 588,870 um2.

So the fourth try met the repeater target on the closed block and broke
the electrical check at sign-off. The flow of commit f575353 was taken back
out of the default flow (the flow is again that of c658c96, with the
closure stage's chain-head sizing and the fill margin of run r40); the
code stays in the history at commit f575353 and this record. What a
further attempt needs: the built trees placed and sized from the pins'
own places and capacitance (the SRAM address pins' limit is 0.595 ns, not
0.75 ns), or the SRAM control trees left to the repairs while the wide
trees of flops are kept.

Release 1.4.1: release 1.4 with the NWell gap of the filler trim mended
=======================================================================

Release 1.4 (commit 587ae4c, ``runs/release_1_4.rst``) failed DRC rule
NW.b at one place in both revisions: two stretches that the filler trim
cleared met across the NWell shared by an R0 row and the MX row above it,
and left two NWell corners 0.48 um apart. Commit 0495c6c added
``mend_well_gaps`` to ``scripts/filler_trim.tcl``, which fills such a gap
with filler cells after the trim (specification, section Fill); run r28
tried it on revision A alone. This release is the clean run of it.

Commit 1c80a03 was cloned into an empty folder with an empty ``build/``
and built by one ``make signoff THREADS=8`` (VARIANT ``base``): synthesis
to the closed and filled revision A (``base_closed``), revision B by
``make eco`` with its own fill, the whole sign-off run of each revision and
every own check. Then ``make release`` ran ``signoff run --release`` on
both revisions, and beside it ``make check-views`` built and checked the
hand-off views of both revisions and ``make final-report`` drew the layout
picture below; after them ``make check-eco-clock-tree`` and ``make
clock-tree-map`` ran on the same build. ``runs/signoff.csv`` held the
figures of run r27 and its revision B, as in release 1.4, and the record
check compared this run with them. The RTL, constraints, floorplan, tree,
routing and closure are those of release 1.4; the only change to the flow
between 587ae4c and 1c80a03 that reaches the layout is the mend.

Verdicts: **SIGNOFF OPEN** for revision A and **SIGNOFF OPEN** for revision B
in the whole runs: what fails is on the pending list (the mutant bar and
TM2.c, a 'tool:' row). At the release bars, where nothing may be open,
both end in **SIGNOFF FAIL** (mutants and drc TM2.c, the pending items).
Release 1.4.1 is therefore recorded as **not signed off**, with no listed
miss beyond the pending list.

.. figure:: release_1_4.png

   Revision A as released. ``make final-report`` on this build drew a
   picture equal to release 1.4's byte for byte, so release 1.4's file
   stands for both; so does ``release_1_4_tree.png`` for ``make
   clock-tree-map``.

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
   * - Synthesis to the routed block (8 threads; the first detailed route
       4,515 s, then its antenna rounds)
     - 03:09
     - 05:04
   * - Closure stage (sign-off's parasitics, chain removal, filler trim
       with the mend) and its GDS
     - 05:07
     - 05:33
   * - Fill of revision A
     - 05:33
     - 05:57
   * - Sign-off of revision A with its own checks, beside revision B's
       build, fill and sign-off with its own checks
     - 05:57
     - 07:36 (revision A's run ended at 06:33, its DRC result after 2,131 s;
       revision B's run ended at 07:35, its DRC result after 2,976 s)
   * - ``make release`` (both revisions side by side)
     - 07:36
     - 08:01 (both verdicts SIGNOFF FAIL: mutants, drc TM2.c; exit status 2)
   * - ``make check-views`` (both revisions), then ``make final-report``
     - 07:36
     - 07:59, then 08:01

The whole ``make signoff`` took 266 minutes (release 1.4: 220) on this
project's 15-core machine, beside run r29 on 6 threads from 03:13 to
05:28.

Same block as release 1.4
-------------------------

The clean build reproduced release 1.4 up to the trim: the closure stage
removed 41 chained rebuffer cells behind 6 heads, buffered 66 SRAM outputs
and rerouted 266 nets, and the trim removed 177,460 of 359,124 filler cells
in 807 stretches. The mend then filled one gap:

.. code-block:: text

   [INFO FLW-1069] filler trim: NWell gap of 0.48 um mended at (143.52, 544.32) um
   [INFO FLW-1067] filler trim: 1 NWell gaps mended

Revision B's trim (176,886 of 359,003 filler cells in 796 stretches)
mended the same gap. Every figure of sign-off, the clock trees, the fill and
the densities equals release 1.4's (tables below). The record check passed
17 of 17 figures for revision A and 18 of 18 for revision B.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Verdict, whole run
     - SIGNOFF OPEN (open: mutants, drc TM2.c)
     - SIGNOFF OPEN (open: mutants, drc TM2.c)
   * - Verdict, release bars
     - SIGNOFF FAIL (mutants, drc TM2.c)
     - SIGNOFF FAIL (mutants, drc TM2.c)
   * - DRC, 862 KLayout rules of the main, extra and density decks
     - 1 marker, TM2.c ('tool:' row); NW.b gone
     - 1 marker, TM2.c; NW.b gone
   * - Setup slack (slow corner), functional / shift mode
     - +0.150 / +0.636 ns
     - +0.142 / +0.636 ns
   * - Hold slack (fast corner)
     - +0.044 ns
     - +0.043 ns
   * - Electrical check with the SDC's limits (0.75 ns data, 0.30 ns
       clock), every corner and mode
     - pass
     - pass
   * - Static IR drop, power
     - 0.23% VDD; 77.3 mW
     - 0.23% VDD; 77.5 mW
   * - Cells as placed, cell area, utilization
     - 34,365, 658,941 um2, 58.6%
     - 34,385, 659,299 um2, 58.6% (ECO share 15 added, 132 moved, 11 resized: 0.43%)
   * - Record check
     - 17 of 17 within 2% of run r27
     - 18 of 18

Every other check passes in both revisions: lock, design, size,
structure, crossings, placement, equivalence, bench, antenna, grid,
parasitics, electrical, slack, corners, coverage, macros, RTL, gate-level
simulation, clocks, constraints, exceptions, SDC, routing, power, IR drop,
LVS, goals, and for revision B the frozen check.

Own checks
----------

Revision A, in the run: ``make check-clock-tree`` passes at both corners
in both modes (register skew 0.203 ns slow and 0.091 ns fast, insertion
2.447 to 2.650 ns slow, SRAM advance 1.081 to 1.274 ns slow and 0.454 to
0.530 ns fast, worst tree transition 0.175 ns against 0.30 ns); ``make
check-fill-timing`` passes (setup bound 0.062 ns at ``u_packer1.pair[207]``,
hold bound 0.001 ns; with the fill, setup +0.105 ns and hold +0.044 ns);
scan shift (8 chains), four-state reset, TopMetal2, current density and the
floorplan checks pass. Revision B: ``make check-eco-share`` passes (0.43% against 3%), ``make
check-eco-fill-timing`` passes (setup bound 0.062 ns, hold bound 0.001 ns;
with the fill, setup +0.098 ns and hold +0.043 ns), scan shift and
four-state reset pass in the run, and ``make check-eco-clock-tree``, run after the release, passes at both
corners in both modes (register skew 0.201 ns slow and 0.091 ns fast,
worst tree transition 0.175 ns).

Density
-------

Sign-off's density deck, revision A: Activ 36.19%, GatPoly 19.65%,
Metal1 46.05%, Metal2 36.76%, Metal3 42.18%, Metal4 43.31%, Metal5 39.25%,
TopMetal1 36.04%, TopMetal2 0% (TM2.c). Revision B: Activ 36.16%, GatPoly 19.63%, Metal1 45.80%, Metal2 36.49%,
Metal3 41.55%, Metal4 42.60%, Metal5 39.06%, TopMetal1 36.04%, TopMetal2
0%. No other density rule has a marker in either revision.

Views
-----

``make check-views`` passed for both revisions: pins alike, and the port
timing of each corner's model within 10 ps of the block's own (largest gap 2.3 ps, ``ft_out`` at the fast corner).
Each model is written in an OpenROAD session of its own with only its
corner loaded. The clock-tree arcs of revision A's models, from the clock
port to the earliest and latest sink (SRAMs included) and the mean, are
1.188 to 2.567 ns (mean 2.461 ns) slow, 0.740 to 1.601 ns (1.531 ns)
typical and 0.493 to 1.074 ns (1.023 ns) fast, and for ``pclk`` 0.454 to
0.477, 0.288 to 0.303 and 0.198 to 0.208 ns; the integration notes give
them.

What was not run or is open
---------------------------

* The mutant bar (25 of 30 against 26) and TM2.c stay open in
  ``signoff/pending``; TM2.c was tried again in this run, with the same
  result (0% against 25%).
* The global-route estimate (review item R6-3) stays open after three
  attempts: the layer RC from extraction and fresh global routes (runs r21
  to r24, kept), and repairs on the Steiner estimate (run r29, not kept;
  ``runs/r29.rst``).
* The fill's timing bound is the project's own extraction with grounded
  fill, an upper bound, not sign-off's figure.
* The worst paths, cells by class and the estimate comparison equal
  release 1.4's and are not repeated here; see ``runs/release_1_4.rst``.

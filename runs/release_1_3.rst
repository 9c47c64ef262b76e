Release 1.3: density rules met by a timing-aware metal fill and Activ fill in cleared stretches
===============================================================================================

Commit 9ad56af was cloned into an empty folder with an empty ``build/``
and built by one ``make signoff THREADS=8`` (VARIANT ``base``): synthesis
to the closed and filled revision A (``base_closed``), revision B by
``make eco`` with its own fill, the whole sign-off run of each revision and
every own check. Then ``make release`` ran ``signoff run --release`` on
``signoff/lsc.toml`` and ``signoff/lsc_eco.toml``, and beside it ``make
check-views`` built and checked the hand-off views of both revisions and
``make final-report`` drew the layout picture below.

What changed from release 1.2 (specification, section Fill):

* Metal1 to Metal5 are filled by ``scripts/fill_metal.py``: rectangles
  from 5 x 5 um down to 1 x 1 um, largest first, 0.42 um apart (2.4 um on
  Metal5), 0.42 um from wires, and 2.5 to 3.0 um (1.5 um on the layers
  above and below) from the clock nets and the nets of the near-critical
  setup paths, which ``scripts/fill_nets.tcl`` lists from an extraction of
  the closed block. Metal1 fill lies in the rows outside the logic cells.
  The kit's generator now draws Activ, GatPoly and TopMetal1 alone
  (``no_metal``), and OpenROAD's fill is kept on TopMetal1 alone.
* The closure stage and revision B's ECO remove the filler cells from
  stretches of 75 um or more that hold no logic cell, where a stack of rows
  takes the kit's Activ and GatPoly fill (``scripts/filler_trim.tcl`` and
  ``scripts/filler_trim.py``).
* The five density rows of ``signoff/pending`` (AFil.g, M1.j, M2.j, M3.j,
  M2Fil.h) were removed before the run; TM2.c stays.

The routing, the clock tree and the closure's margins are release 1.2's,
so the closed block differs from release 1.2's only in the filler cells.
``runs/signoff.csv`` held release 1.2's figures, recorded by ``signoff run
--record`` after that release, and the record check compared this run with
them.

Verdicts: **SIGNOFF OPEN** for both revisions in the whole runs, and
**SIGNOFF FAIL** for both at the release bars, where nothing may be open.
Two checks are open in each: the mutant check (25 of 30 against 26, three
attempts in ``runs/mutants.rst``) and DRC, where the one marker left is
TM2.c, TopMetal2's global density (0% against 25%), which is the top's
layer; both are in ``signoff/pending``. Every other rule of the main, extra
and density decks passes on both filled GDS, and LVS passes. Every own
check passes, the fill timing checks included, so ``make signoff`` exits
with status 0. Release 1.3 is recorded as **not signed off**.

.. figure:: release_1_3.png

   Revision A as released, from ``make final-report`` on the clean build.

.. figure:: release_1_3_fill.png

   Metal1 and Metal2 of revision A's filled GDS in (1060, 20) to
   (1200, 104) um, which lies in both south windows of release 1.2's
   M2Fil.h markers, (400, 0) to (1200, 800) and (800, 0) to (1600, 800) um.
   Metal1 wiring is blue and its fill orange, Metal2 wiring green and its
   fill red (hatched). The Metal1 fill stands between the rails of filler
   cells; Metal2 fill finds few gaps among the routed wires here, and the
   windows reach 25.62% with the Metal2 fill of the standard-cell area
   around the spine. Drawn by ``scripts/fill_image.py`` from the clean
   build's ``base_closed/6_final.gds`` (``-rd layer=Metal1,Metal2 -rd
   window="1060 20 1200 104"``).

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
   * - Synthesis to the routed block (8 threads)
     - 13:37
     - 14:16
   * - Closure stage (sign-off's parasitics, filler trim) and its GDS
     - 14:16
     - 14:23
   * - Fill of revision A (the kit's generator: 679 s; metal fill: 380 s)
     - 14:23
     - 14:42
   * - Sign-off of revision A with its own checks, beside revision B's
       build (to 14:55), fill (to 15:15) and sign-off with its own checks
     - 14:42
     - 15:54 (revision A's run ended at 15:10, 1,631 s of it in the decks;
       revision B's at 15:51, 2,174 s in the decks)
   * - ``make release`` (both revisions side by side)
     - 15:54
     - 16:11 (exit status 2: both verdicts SIGNOFF FAIL)
   * - ``make check-views`` (both revisions), then ``make final-report``
     - 15:54
     - 16:12

The whole ``make signoff`` took 137 minutes (13:37:06 to 15:54:02) on this
project's 15-core machine and exited with status 0. A first clean run of
commit 0b42e2f was stopped during routing, when the drc trial on trial D
showed the fill spacing fault described below.

Same routed block as release 1.2
--------------------------------

The routed databases equal release 1.2's (``5_2_route.odb`` ``ae73aea2``,
the routed ``6_final.odb`` ``a17ad7d2``), and the closure stage did the
same work: 8 cells resized for setup, 8 hold buffers and 227 nets
rerouted, at margins of 0.19 ns for setup and 0.04 ns for hold. Then it
removed 187,629 of 361,824 filler cells in 787 stretches (680,093 um2).
Revision B's ECO removed 187,066 of 361,635 in 785 stretches.

Fill trials
-----------

Each trial filled release 1.2's closed revision A and was judged by the
kit's density deck and by ``make fill-timing-of`` (the fill timing check on
any database and GDS), before the whole sign-off.

.. list-table::
   :header-rows: 1

   * - Trial
     - Setting
     - Density (global; Metal2 worst 800 um window)
     - Fill bound, setup; hold
   * - 1
     - Clock nets 2.0 / 0.6 um, setup nets of the functional mode under
       1 ns 1.5 / 0.6 um, other wires 0.6 um, Metal5 fill 0.42 um apart
     - Metal5 66.4% (over M5.k, 60%)
     - not run
   * - 2
     - As 1, Metal5 fill 2.4 um apart
     - M1 46.51, M2 38.27 (26.95), M3 43.10, M4 47.19, M5 39.84; AFil.g
       and TM2.c fail
     - 0.237 ns (``scan_out[6]``, shift); 0.013 ns
   * - A
     - Clock 3.0 / 1.5 um; setup nets of both modes under 1 ns or among
       the worst 150 endpoints of their group 2.5 / 1.5 um; other wires
       0.6 um
     - M2 36.60 (25.00), M4 43.41 (26.85)
     - 0.098 ns; 0.009 ns
   * - B
     - 4.0 / 3.0 um for both
     - M2 35.42 (24.08), M4 40.56 (24.03): M2Fil.h and M4Fil.h fail
     - 0.069 ns; 0.006 ns
   * - C
     - A with other wires at 0.42 um
     - M2 37.52 (25.62), M3 42.87, M4 43.92, M5 39.15
     - 0.106 ns; 0.008 ns
   * - D
     - C on the layout with the filler trim
     - Activ 36.45, GatPoly 19.82, M1 46.26, M2 37.52, M3 42.87, M4 43.92,
       M5 39.15, TM1 36.04; only TM2.c fails
     - as C (metal unchanged)
   * - E
     - D with the space fix below
     - as D (M3 42.86, M5 38.87); only TM2.c fails
     - as C

Trial 2 left the scan-out ports' shift paths and the worst ``pclk`` paths
unprotected (the bound's endpoint ``scan_out[6]`` lost 0.237 ns), and
protected paths still lost up to 0.12 ns with fill 1.5 um from them on the
layers above and below (``u_compare.cycle[31]``: the launch clock 38 ps
later and 115 ps along the data path, capture clock 32 ps later). Trial A
protects the paths that the check compares, in both modes, and widens the
spaces. Trial B shows what wider spaces buy (29 ps) and that Metal2 and
Metal4 then miss their 25% windows in the south. Trial C fills beside the
other wires at the rules' 0.42 um, which brings Metal2's worst window back
to 25.62% for 8 ps of bound.

``signoff run --only drc`` (own ``--out``) on trial D found 28 markers of
MnFil.b, fill closer than 0.42 um to fill: 11 on Metal2, 11 on Metal3, 4 on
Metal4 and 2 on Metal5. KLayout's region fill picks an origin for each part
of a polygon, and boxes of neighbouring parts came 0.28 to 0.32 um apart.
``scripts/fill_metal.py`` now snaps each round's boxes to the grid, leaves
out each box that comes closer than 0.42 um to one kept before it (10, 11,
3 and 813 shapes on Metal2 to Metal5), and checks every layer's fill for
spacing to fill and wires, width and grid before it writes the GDS; that
check failed on trial D's algorithm (``Metal2 fill breaks its rules: 11
fill to fill``). The same sign-off run on trial E passed every main, extra
and density rule but TM2.c (1,734 s).

Activ trial
-----------

Without the trim, the room that the kit's Activ fill rules leave in
release 1.2's filled layout (``scripts/fill_room.py``: 1.10 um from Cont
and GatPoly, 1.00 um from NWell and nBuLay, 0.42 um from Activ, 3 um from
the edge, out of the keep-outs and the SRAMs, at least 1 um wide) is
0.054 mm2, 1.53% of the die, none of it in the standard-cell rows; Activ
would reach 33.47% at most. The rows hold 29.05% Activ and the SRAMs
41.12%.

The filler-only stretches of release 1.2's rows cover 1.35 mm2 (38.4% of
the die) in 21,570 stretches. The trial on a copy removed the filler cells
from the 842 stretches of 75 um or more (787 cleared pieces, 187,629 cells,
0.68 mm2), streamed the copy as the flow does and filled it with release
1.2's generators. The kit's generator drew 26,079 Activ and GatPoly shapes
(440 before). ``signoff run --only drc,lvs`` on the copy: AFil.g 36.45%
(passes), GFil.g 19.82%; every NW, NBL, LU, pSD, nSDB, Act, AFil and GFil
rule clean across the main and extra decks; LVS clean; the database-to-GDS
items pass. Placement, macros, grid, routing and antenna checks pass. The
only markers were release 1.2's metal density rules, which the new metal
fill meets. Timing, power and the views were not run on the copy. The trim
was kept.

Fill
----

``make fill`` on revision A (``build/fill/base_closed/``):

.. code-block:: text

   fill nets: func mode, 4597 setup paths below 1.0 ns (worst 0.111195 ns)
              and 600 of the worst 150 endpoints of each group, 2980 nets
   fill nets: shift mode, 665 setup paths below 1.0 ns (worst 0.271583 ns)
              and 450 of the worst 150 endpoints of each group, 1259 nets
   fill nets: 1089 clock nets
   fill: TopMetal1: 21296 of 21296 shapes of OpenROAD's fill kept
   fill: the kit's generator ended with status 0 in 679 s
   fill: Activ: 26079 fill shapes
   fill: GatPoly: 26079 fill shapes
   fill: TopMetal1: 21296 fill shapes

.. list-table:: Metal fill of revision A (``metal_fill.tsv``)
   :header-rows: 1

   * - Layer
     - Shapes
     - Fill, mm2
     - Drawn
     - With fill
     - 800 um windows
   * - Metal1
     - 66,533
     - 0.675
     - 27.00%
     - 46.24%
     - 37.96 to 48.07%
   * - Metal2
     - 49,193
     - 0.563
     - 21.46%
     - 37.51%
     - 25.62 to 44.03%
   * - Metal3
     - 44,739
     - 0.617
     - 25.27%
     - 42.86%
     - 30.36 to 47.71%
   * - Metal4
     - 54,968
     - 0.797
     - 21.21%
     - 43.92%
     - 27.42 to 50.42%
   * - Metal5
     - 55,851
     - 1.122
     - 6.89%
     - 38.87%
     - 30.40 to 43.19%

Density from sign-off's run of the kit's density deck
(``drc/density.log``), both revisions:

.. list-table::
   :header-rows: 1

   * - Layer
     - Minimum, maximum
     - Revision A
     - Revision B
     - Release 1.2 (A)
   * - Activ
     - 35%, 55%
     - 36.45%
     - 36.39%
     - 32.11%
   * - GatPoly
     - 15%
     - 19.82%
     - 19.78%
     - 19.25%
   * - Metal1
     - 35%, 60%
     - 46.26%
     - 46.15%
     - 27.49%
   * - Metal2
     - 35%, 60%
     - 37.52%
     - 37.50%
     - 29.16%
   * - Metal3
     - 35%, 60%
     - 42.86%
     - 42.18%
     - 34.04%
   * - Metal4
     - 35%, 60%
     - 43.92%
     - 43.28%
     - 36.61%
   * - Metal5
     - 35%, 60%
     - 38.87%
     - 38.66%
     - 38.99%
   * - TopMetal1
     - 25%, 70%
     - 36.04%
     - 36.04%
     - 36.04%
   * - TopMetal2
     - 25%, 70%
     - 0%
     - 0%
     - 0%

The only density marker in either revision is TM2.c. No 800 um window
misses its minimum or maximum: the worst Metal2 window is 25.62% in A and
25.61% in B (``metal_fill.tsv``; the deck reports markers only), the worst
Metal4 window 27.42% and 27.44%, and the highest Metal1 window 48.07%.

Fill and timing
---------------

``make check-fill-timing`` (revision A) and ``make check-eco-fill-timing``
(revision B), worst 100 paths of each group at the slow and fast corners in
both modes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
     - Release 1.2 (A)
   * - Setup bound (slow corner)
     - 0.106 ns (``scan_out[6]``, shift)
     - 0.095 ns (``u_compare.cycle[31]``)
     - 0.138 ns
   * - Hold bound (fast corner)
     - 0.008 ns (``u_packer1.pair[102]``)
     - 0.008 ns
     - 0.019 ns
   * - Worst setup slack with the fill (slow, functional)
     - +0.081 ns
     - +0.081 ns
     - +0.061 ns
   * - Worst hold slack with the fill (fast)
     - +0.046 ns
     - +0.046 ns
     - +0.046 ns

The closure's fill margins (0.14 and 0.02 ns) stay above both bounds, so
the closure stage and its output are release 1.2's. The hold slack rises
with the fill (0.042 to 0.046 ns at the fast corner), since the fill slows
the data more than the protected clock nets.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Verdict, whole run
     - SIGNOFF OPEN (mutants, drc: TM2.c)
     - SIGNOFF OPEN (mutants, drc: TM2.c)
   * - Verdict, release bars
     - SIGNOFF FAIL (mutants, drc)
     - SIGNOFF FAIL (mutants, drc)
   * - Setup slack (slow corner)
     - +0.111 ns
     - +0.111 ns
   * - Hold slack (fast corner)
     - +0.042 ns
     - +0.043 ns
   * - Register skew, port skew, clock slew
     - 0.709 ns, 0.275 ns, 84 ps
     - 0.696 ns, 0.274 ns, 84 ps
   * - Static IR drop, power
     - 0.16%, 75.2 mW
     - 0.16%, 75.3 mW
   * - Cells as placed, cell area
     - 33,485, 648,779 um2
     - 33,523, 649,388 um2
   * - ECO share
     -
     - 34 added, 135 moved, 12 resized, 402 nets rerouted (0.50%)
   * - Record check
     - 17 of 17 within 2% of release 1.2
     - 18 of 18

The netlists of both revisions equal release 1.2's, and so do the routed
databases up to the closure stage; the closed databases differ in the
removed filler cells alone. Revision B reroutes 402 nets against 265 in
release 1.2, since its detailed route starts from a database without the
trimmed cells; the frozen check passes. The own checks pass: the fill
timing checks, the clock-tree check, scan shift, four-state, TopMetal2,
current density, the floorplan check and the ECO share check.
``make check-views`` passed for both revisions: pins alike, the LEF's
obstructions on every filled metal layer, and port timing of the views
within 10 ps of the block's at every corner (largest gap 1.7 ps).

What was not run or is open
---------------------------

* The mutant bar (25 of 30 against 26) and TM2.c stay open in
  ``signoff/pending``; the register skew (R4-7), the global-route
  estimate's miss and the weak drivers on the worst paths are unchanged,
  since the routed block is release 1.2's.
* The fill's timing bound is the project's own extraction with grounded
  fill, an upper bound, not sign-off's figure: sign-off's parasitics come
  from the database and do not see the fill.
* The Activ trial on the copy ran no timing, power or views; the released
  trimmed layouts ran them all in this run.
* ``runs/signoff.csv`` still holds release 1.2's figures; this run's
  timing, power and size figures equal them.

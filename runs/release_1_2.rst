Release 1.2: both revisions filled, density rules run, and the fill's effect on timing bounded
===============================================================================================

Commit 705a14e was cloned into an empty folder with an empty ``build/``
and built by one ``make signoff THREADS=8`` (VARIANT ``base``): synthesis
to the closed and filled revision A (``base_closed``), revision B by
``make eco`` with its own fill, the whole sign-off run of each revision and
every own check. Then ``make release`` ran ``signoff run --release`` on
``signoff/lsc.toml`` and ``signoff/lsc_eco.toml``, and beside it ``make
check-views`` built and checked the hand-off views of both revisions and
``make final-report`` drew the layout picture below.

What changed from release 1.1 (specification, section Fill):

* ``make final`` ends with ``make fill``, and ``make eco`` fills revision
  B's GDS after its ECO: OpenROAD's ``density_fill`` with the platform's
  fill rules (``scripts/fill_db.tcl``), then the kit's own generator
  (``filler.py``) on a scratch copy of the GDS (``scripts/fill.py``). The
  fill is in the GDS alone, flat, in the top cell.
* ``decks.density = true`` in both sign-off configurations.
* ``make check-fill-timing`` and ``make check-eco-fill-timing`` bound the
  fill's effect on timing, and the closure stage keeps that bound as margin
  (``CLOSURE_FILL_SETUP_MARGIN = 0.14``, ``CLOSURE_FILL_HOLD_MARGIN =
  0.02``, on top of its own 0.05 and 0.02 ns).
* The view check also checks that the LEF obstructs every filled metal
  layer over the whole block and leaves TopMetal2 free.

``runs/signoff.csv`` was not written again before the run: it held the
figures of release 1.1, recorded by ``signoff run --record``, and the
record check compared this run's figures with them and passed (within 2%;
below). After the release, ``signoff run --record`` with ``--only
slack,placement,routing,power,size,goals`` (and ``frozen`` for revision B)
on the clean build's databases wrote release 1.2's figures into
``runs/signoff.csv``, for the runs that follow. Those recording runs are
partial, and their goals check reports an error, since the bench's figures
that the goals read were not measured in them; their verdicts are not
sign-off results.

Verdicts: **SIGNOFF OPEN** for both revisions in the whole runs, and
**SIGNOFF FAIL** for both at the release bars, where nothing may be open.
Two checks are open in each: the mutant check (25 of 30 against 26, three
attempts in ``runs/mutants.rst``) and DRC, where six of the kit's density
rules fail on the filled GDS (below); both are listed in
``signoff/pending``. Every own check passes, the fill timing check
included, so ``make signoff`` exits with status 0. Release 1.2 is recorded
as **not signed off**.

.. figure:: release_1_2.png

   Revision A as released, from ``make final-report`` on the clean build.

.. figure:: release_1_2_fill.png

   Metal5 of revision A's filled GDS in the window (880, 380) to
   (1080, 500) um: the wiring and the grid's via landings in blue, fill in
   orange. On the left the window covers the east ends of the SRAM strips
   ``u_ring0.gen_bank[0]`` and ``[1]`` and the gap between them (Metal5
   passes over the macros, with the macro grid's stripes), on the right the
   standard cells of the spine. Drawn by ``scripts/fill_image.py`` from the clean build's
   ``base_closed/6_final.gds`` (``klayout -zz -rd gds=... -rd layer=Metal5
   -rd window="880 380 1080 500" -rd image=runs/release_1_2_fill.png -r
   scripts/fill_image.py``).

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
   * - Synthesis to the routed block (8 threads)
     - 07:49
     - 08:31
   * - Closure stage (sign-off's parasitics) and its GDS
     - 08:32
     - 08:38
   * - Fill of revision A (the kit's generator: 765 s)
     - 08:38
     - 08:52
   * - Sign-off of revision A with its own checks, beside revision B's
       build (to 09:05), fill (to 09:20) and sign-off with its own checks
     - 08:53
     - 10:43 (revision A's run ended at 10:13, 80 minutes, 4,851 s of
       them in the decks; its own checks at 10:21)
   * - ``make release`` (both revisions side by side)
     - 10:43
     - 11:06 (revision A's release run ended at 10:55)
   * - ``make check-views`` (both revisions), then ``make final-report``
     - 10:43
     - 11:03

The whole ``make signoff`` took 173 minutes (07:49:42 to 10:43:07) on this
project's 15-core machine and exited with status 0; revision A's DRC decks
took 4,851 s and revision B's 4,788 s.

Same routed block as release 1.1
--------------------------------

At a fixed thread count the flow repeats exactly. Up to the routed block
the databases equal release 1.1's; the closure stage, whose margins
changed, gives a new revision A:

.. list-table::
   :header-rows: 1

   * - Database
     - Release 1.2
     - Release 1.1
   * - Clock tree, ``4_cts.odb``
     - ``32e3038e...``
     - ``32e3038e...``
   * - Detailed route, ``5_2_route.odb``
     - ``04eaeff4...``
     - ``04eaeff4...``
   * - Routed block, ``6_final.odb`` (base)
     - ``17fcf88d...``
     - ``17fcf88d...``
   * - Revision A, ``6_final.odb`` (base_closed)
     - ``2e314275...``
     - ``d0a9e003...``
   * - Revision A netlist, ``6_final.v``
     - ``25d562dc...``
     - ``2fc4aea8...``
   * - Revision B, ``6_final.odb``
     - ``ac82ddc1...``
     - ``5b8324bf...``
   * - Revision B netlist, ``6_final.v``
     - ``aa7206cc...``
     - ``4a5bce54...``

The global-route database (``5_1_grt.odb``) differs in its bytes again,
with its successor equal. The closure stage, at margins of 0.19 ns for
setup and 0.04 ns for hold (fill included), resized 8 cells for setup,
added 8 hold buffers and rerouted 227 nets (release 1.1: 1 cell, 1 buffer,
198 nets); its own estimate ended at +0.199 ns setup and +0.043 ns hold.
A scratch build of the same commit's closure on release 1.1's routed block,
run before this release, gave the same revision A database (``2e314275``).

Fill
----

``make fill`` on revision A (``build/fill/base_closed/``):

.. code-block:: text

   fill: Metal1: 1399 of 1556 shapes of OpenROAD's fill kept
   fill: Metal2: 25531 of 27623 shapes of OpenROAD's fill kept
   fill: Metal3: 30478 of 32478 shapes of OpenROAD's fill kept
   fill: Metal4: 53258 of 56149 shapes of OpenROAD's fill kept
   fill: Metal5: 112109 of 112109 shapes of OpenROAD's fill kept
   fill: TopMetal1: 21296 of 21296 shapes of OpenROAD's fill kept
   fill: scratch copy with 20 keep-outs and 968 pin clearances
   fill: the kit's generator ended with status 0 in 765 s
   fill: Activ: 440 fill shapes
   fill: GatPoly: 440 fill shapes
   fill: Metal1: 3674 fill shapes
   fill: Metal2: 37892 fill shapes
   fill: Metal3: 33266 fill shapes
   fill: Metal4: 60326 fill shapes
   fill: Metal5: 116433 fill shapes
   fill: TopMetal1: 21296 fill shapes
   fill: TopMetal2: 32760 fill shapes from the generator, left out

OpenROAD's shapes that entered a keep-out on Metal4 and below or a pin's
clearance were dropped before the kit's generator ran; the kit's generator
then added its own squares in the gaps (the second counts hold both).

Density on the filled GDS of revision A, from sign-off's run of the kit's
density deck (``drc/density.log``):

.. code-block:: text

   Activ      Density % = 32.11%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 19.25%  [Min = 15.00%]
   Metal1     Density % = 27.49%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 29.16%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 34.04%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 36.61%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 38.99%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 36.04%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

Markers: AFil.g (32.11%), M1.j (27.49%), M2.j (29.16%), M3.j (34.04%),
M2Fil.h in the windows (400, 0) to (1200, 800) um (24.48%) and (800, 0) to
(1600, 800) um (24.17%), and TM2.c (0%). Before fill (release 1.1's GDS,
the kit's density deck run on it here) the same layers read Activ 31.97%,
GatPoly 19.16%, Metal1 27.02%, Metal2 21.46%, Metal3 25.27%, Metal4
21.21%, Metal5 6.89% and TopMetal1 5.69%, with 15 M5Fil.h, 8 M2Fil.h, 8
M4Fil.h and 2 M3Fil.h windows below 25%.

Why fill cannot meet the six rules. Measured on release 1.1's layout (the
same placement and routing): the SRAM strips cover 38.5% of the block and
take no fill; they hold Activ 41%, Metal1 38%, Metal2 40%, Metal3 45%,
Metal4 46%. Their halos are 3.3% of the block. The remaining 58.2%, the
standard-cell area, holds Activ 28%, Metal1 21%, Metal2 10%, Metal3 13%
and Metal4 6% before fill. For 35% overall, the standard-cell area would
need about 35% of Metal1 and 33% of Metal2. Its rows are covered by cells
and filler cells: the kit's Activ fill needs 1 um from every well edge and
1.1 um from diffusion and poly, and a Metal1 fill shape 0.42 um from every
Metal1 shape, which leaves room for 0.5% of Metal1 fill and almost no Activ
fill. On Metal2 and Metal3 the routed wires leave gaps that OpenROAD's
2 x 5 um shapes and the kit's squares fill only in part (7.7% and 8.8% of
the block). TopMetal2 belongs to the top, and the block draws nothing on
it. Two earlier trials on release 1.1's layout: the kit's generator alone
gave Activ 32.11%, Metal1 27.28%, Metal2 27.89%, Metal3 31.81% and Metal4
32.69% (also below 35%); OpenROAD's fill alone added 9.3% of the block on
Metal3 (34.6% with the drawn 25.3%, counted before its shapes in keep-outs
were dropped).

Sign-off reads the filled GDS: the main and extra DRC rules (including the
kit's fill rules AFil, GFil, MFil and TM1Fil) find nothing, and LVS
passes. A trial of the same fill on release 1.1's closed block
(``signoff run --only drc,lvs``, 72 minutes) gave the same result before
this release was started.

Fill and timing
---------------

``make check-fill-timing`` on revision A (``build/checks/fill_timing/
base_closed/summary.tsv``): slack without the fill (the routed database
as sign-off extracts it) and with the metal fill added as wires of a
grounded net, over the worst 100 paths of each group and their endpoints,
in ns:

.. code-block:: text

   corner mode  check group    endpoints no fill  with fill  largest loss
   fast   func  hold  clk_core 184       0.0420   0.0461     0.0191
   fast   func  hold  pclk     132       0.1214   0.1218     0.0001
   fast   func  setup clk_core 305       2.4946   2.4945     0.0416
   fast   func  setup pclk     100       7.9139   7.8953     0.0187
   fast   shift hold  clk_core 114       0.0420   0.0461     0.0191
   fast   shift hold  pclk     101       0.1214   0.1218     0.0001
   fast   shift setup clk_core 207       4.5691   4.5479     0.0443
   fast   shift setup pclk     100       7.9139   7.8953     0.0187
   slow   func  hold  clk_core 162       0.1819   0.2050     0.0311
   slow   func  hold  pclk     152       0.3730   0.3737     0.0006
   slow   func  setup clk_core 305       0.1112   0.0613     0.1376
   slow   func  setup pclk     100       5.4881   5.4235     0.0646
   slow   shift hold  clk_core 111       0.1821   0.2051     0.0311
   slow   shift hold  pclk     102       0.3730   0.3737     0.0006
   slow   shift setup clk_core 209       0.2716   0.1965     0.1376
   slow   shift setup pclk     100       5.4881   5.4235     0.0646
   fill_timing: setup bound 0.1376 ns (slow shift setup clk_core,
     u_compare.cycle[31]$_DFF_PN0_/D)
   fill_timing: hold bound 0.0191 ns (fast shift hold clk_core,
     u_packer1.pair[102]$_DFFE_PN0P_/SCD)
   fill_timing: pass

The worst slack with the fill, +0.061 ns for setup at the slow corner and
+0.046 ns for hold at the fast corner, stays positive, and the bounds lie
within the closure's fill margins (0.14 and 0.02 ns). The largest loss is
spread over a path: on ``u_compare.cycle[1]`` to ``u_compare.cycle[31]``
(read on release 1.1's closed block, where the loss was the same 0.138 ns)
every net gains a few per cent of capacitance; the launch clock and data
path arrive 0.18 ns later and the capture clock 0.04 ns later. Hold slack mostly grows with the fill, since the
data paths slow down; the largest hold loss at the slow corner (0.031 ns)
falls on an endpoint with 0.18 ns of slack.

Before the closure kept this margin, the same run on release 1.1's closed
block (filled by the same scripts) gave a setup bound of 0.138 ns and a
worst setup slack with the fill of -0.011 ns (from +0.089 ns); those TSV
files are the bad input of ``make check-fill-timing-bad``
(``tests/checks/fill_timing``). The fill in the GDS alone is taken as the
worst case: grounded shapes couple more than the floating fill does, so the
figures with the fill are bounds, not estimates.

Revision A: ``signoff run signoff/lsc.toml -D variant=base_closed``
--------------------------------------------------------------------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 124 s
   PASS  electrical   19 of 19 items passed, 123 s
   PASS  clocks       16 of 16 items passed, 260 s
   PASS  lvs          10 of 10 items passed, 534 s
   OPEN  mutants      1 of 2 items passed, 314 s
   OPEN  drc          3 of 9 items passed, 4851 s
           fail rule/AFil.g, rule/M1.j, rule/M2.j, rule/M3.j,
             rule/M2Fil.h (2 windows), rule/TM2.c   [each open]
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN lsc (not signed off): 27 passed; open: mutants, drc; not
     applicable: lock, frozen, rebuilt, levels, faults

Setup +0.111 ns (slow corner, func) on ``u_ring1.read_data[218]`` to
``u_sig1.store_crc[23]``, hold +0.042 ns (fast corner), clock skew
0.709 ns, port skew 0.275 ns, clock slew 84 ps, IR drop 0.16% (VDD) and
0.13% (VSS), 75.2 mW on the workload, 33,485 cells placed, 648,779 um2 of
cells, 58.3% utilization. ``lock`` is N/A because a clean clone has no lock
beside it, as in CI. The worst path still runs through weak drivers: three
``buf_1`` in a chain (``place12435`` to ``place12433``, up to 52 fF) and an
``xnor2_1`` on 89 fF with a 1.16 ns transition; like release 1.1's
``o21ai_1`` and ``buf_1`` on ``u_ring0.read_data[22]`` to
``u_replay.beat_q[22]``, they are not resized in this release.

Own checks of revision A, in the same ``make signoff``:

.. code-block:: text

   check_clock_tree: slow func: clk_core flops 4548, insertion min 2.131
     mean 2.385 max 2.840 ns, skew 0.709 ns
   check_clock_tree: slow func: clk_core SRAM clock pins 28, advance min
     1.122 mean 1.147 max 1.203 ns
   check_clock_tree: fast func: clk_core SRAM clock pins 28, advance min
     0.434 mean 0.454 max 0.487 ns
   check_clock_tree: PASS at both corners in both modes
   check_current_density: PASS
   check_topmetal2: top cell lsc, 231 cells, TopMetal2 layers present: none
   check_topmetal2: PASS
   scan: PASS
   fourstate: PASS
   fill_timing: pass

``check_topmetal2`` reads the filled GDS, and finds no TopMetal2 shape of
any datatype, so the kit generator's TopMetal2 fill was left out as
intended. ``check_current_density`` reads the database's supply shapes and
sign-off's currents; the fill is floating and carries no current, so the
filled layout's figures are the same.

Revision B: ``signoff run signoff/lsc_eco.toml -D variant=base -D base=base_closed``
-------------------------------------------------------------------------------------

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 189 s
   PASS  equiv        6 of 6 items passed, 89 s
   PASS  slack        39 of 39 items passed
   PASS  lvs          10 of 10 items passed, 1378 s
   OPEN  mutants      1 of 2 items passed, 2512 s
   OPEN  drc          3 of 9 items passed, 4788 s
           fail rule/AFil.g, rule/M1.j, rule/M2.j, rule/M3.j,
             rule/M2Fil.h (2 windows), rule/TM2.c   [each open]
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN lsc_eco (not signed off): 28 passed; open: mutants, drc;
     not applicable: lock, rebuilt, levels, faults
   check_eco_share: PASS, 34 added and 135 moved of 33489 base cells is
     0.50% (at most 3%)
   scan: PASS
   fourstate: PASS
   fill_timing: setup bound 0.1377 ns (slow shift setup clk_core,
     u_compare.cycle[31]$_DFF_PN0_/D)
   fill_timing: hold bound 0.0191 ns (fast shift hold clk_core,
     u_packer1.pair[102]$_DFFE_PN0P_/SCD)
   fill_timing: pass

Setup +0.111 ns (the same path as revision A's), hold +0.043 ns (fast
corner), with the fill's bound +0.061 ns and +0.047 ns; clock skew
0.696 ns, port skew 0.274 ns, 75.3 mW, 33,523 cells placed, 12 cells
resized and 265 nets rerouted by the ECO. The ECO repairs the trace-port
region at the flow's margins (0.2 ns setup, 0.05 ns hold), which exceed the
closure's margins with the fill (0.19 and 0.04 ns); everything else is
revision A's, held by the frozen check.

Revision B's GDS was filled after the ECO (``build/fill/eco/``): OpenROAD's
shapes kept 1,435 of 1,556 on Metal1, 26,902 of 28,982 on Metal2, 29,037 of
31,052 on Metal3, 52,551 of 55,439 on Metal4 and all 111,346 on Metal5,
since its database moved the trace port's pins and wires. Its density:
Activ 32.12%, GatPoly 19.25%, Metal1 27.50%, Metal2 29.52%, Metal3 33.75%,
Metal4 36.44%, Metal5 38.84%, TopMetal1 36.04%, TopMetal2 0%, with the same
six rules marked (M2Fil.h at 24.48% and 24.17% in the same two windows).

Release bars
------------

``make release`` (``signoff run --release``). At a release of over 10,000
cells sign-off leaves out the kit's extra DRC rules; the whole runs above
ran them all, with no marker. The density rules run here too.

.. code-block:: text

   signoff run signoff/lsc.toml -D variant=base_closed --release
   PASS  slack        39 of 39 items passed, 151 s
   FAIL  mutants      1 of 2 items passed, 335 s
   PASS  lvs          10 of 10 items passed, 548 s
   FAIL  drc          3 of 9 items passed, 742 s
           (the same six density rules)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL lsc (not signed off): 27 passed; failed: mutants, drc; not
     applicable: lock, frozen, rebuilt, levels, faults

.. code-block:: text

   signoff run signoff/lsc_eco.toml -D variant=base -D base=base_closed --release
   PASS  lvs          10 of 10 items passed, 906 s
   PASS  slack        39 of 39 items passed, 1066 s
   FAIL  drc          3 of 9 items passed, 1288 s
   FAIL  mutants      1 of 2 items passed, 1360 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL lsc_eco (not signed off): 28 passed; failed: mutants, drc;
     not applicable: lock, rebuilt, levels, faults

At a release a pending row no longer holds a check open, so the mutant and
density items that are OPEN in the whole runs FAIL here. Nothing else
differs.

Hand-off views
--------------

``make check-views`` built GDS (the filled GDS of each revision), LEF,
Liberty at three corners (one corner to a session), netlist, SPEF at three
corners, the SDC of both modes and the pin order of both revisions, and
checked them, the LEF's obstructions now included:

.. code-block:: text

   views: obstructions of build/views/base/lsc.lef
   views check passed: pins alike, port timing within 10 ps at every corner
   views: obstructions of build/views/eco/lsc.lef
   views check passed: pins alike, port timing within 10 ps at every corner

Each LEF obstructs the whole block on Metal1 to Metal5 and TopMetal1 and
has nothing on TopMetal2. The largest gap between a model's port timing
and the routed block's is 1.7 ps in each revision (``ft_out``
clock-to-output at the slow corner). The ``clk_core`` tree reaches its
sinks from 0.909 to 2.538 ns at the slow corner, 0.578 to 1.689 ns at the
typical corner and 0.391 to 1.202 ns at the fast corner (revision A), as
in release 1.1 to the figures of the integration notes. The Liberty and
SPEF views come from the database, without the fill; the fill's effect on
them is bounded above.

Mutants
-------

The same draw and the same five survivors as release 1.1 (mutants 2, 15,
17, 22 and 28 over all modules, 106 and 108 in control logic). What the
check's own proof logs show for the five is added to ``runs/mutants.rst``.

Open after release 1.2
----------------------

- Mutants: 25 of 30 against 26 (three attempts, ``runs/mutants.rst``).
- The density rules AFil.g, M1.j, M2.j, M3.j, M2Fil.h (two windows) and
  TM2.c, which fill inside the block cannot meet (above).
- Flop skew 0.709 ns at the slow corner, with a 0.880 ns edge inside the
  tree from the level-6 tree wires (review item R4-7).
- The global-route estimate and sign-off's figure before the closure stage
  differ by 0.66 ns, against about 0.1 ns (release 1.1 record; the routed
  block is the same).
- Weak drivers on the worst paths (above).

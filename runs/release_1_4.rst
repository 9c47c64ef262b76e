Release 1.4: the register clock tree built by region, transition limits, the rebuffer chains removed
=====================================================================================================

Commit 587ae4c was cloned into an empty folder with an empty ``build/``
and built by one ``make signoff THREADS=8`` (VARIANT ``base``): synthesis
to the closed and filled revision A (``base_closed``), revision B by
``make eco`` with its own fill, the whole sign-off run of each revision and
every own check. Then ``make release`` ran ``signoff run --release`` on
``signoff/lsc.toml`` and ``signoff/lsc_eco.toml``, and beside it ``make
check-views`` built and checked the hand-off views of both revisions and
``make final-report`` drew the layout picture below. ``runs/signoff.csv``
held the figures of run r27 and its revision B, recorded by ``signoff run
--record`` before this run, and the record check compared this run with
them.

Run afterwards on the same build: ``make check-eco-clock-tree`` (added
in commit d73f36f, after the release commit, with the clock-tree check of
that commit), ``make clock-tree-map`` for the tree picture, and ``make
compare-parasitics`` on the routed database before closure.

What changed from release 1.3 (the RTL, the outline, the macros' places
and the grid are unchanged):

* Constraints: 0.75 ns on every data pin and 0.30 ns on every pin of both
  clock trees, in both modes (specification, section Transition limits).
* The register tree is built by region of the floorplan (specification,
  section Clock tree): a root at the centre of each region's registers,
  one repeated trunk up the spine with taps, trees built inside each
  region, the regions balanced at their roots, and repeated paths on the
  SRAM branch.
* The flow's wire RC comes from sign-off's extraction, and global routing
  after each repair routes every net afresh, with Metal4 and Metal5
  reserved at 10%.
* The closure stage removes the chains of ``rebuffer`` cells before its
  incremental route (specification, section Timing budget; run r27).

Verdicts: **SIGNOFF FAIL** for both revisions in the whole runs, and
**SIGNOFF FAIL** for both at the release bars. Each revision's DRC has one
marker beside TM2.c that is not on the pending list: NW.b (NWell space or
notch of the same net under 0.62 um) at (144.00, 544.32) um, described
below. The mutant check stays open (25 of 30 against 26) and TM2.c stays a
'tool:' row. Release 1.4 is recorded as **not signed off**, with the NW.b
marker as a listed miss.

.. figure:: release_1_4.png

   Revision A as released, from ``make final-report`` on the clean build.

.. figure:: release_1_3_tree.png

   Release 1.3's register tree by level over the floorplan (``make
   clock-tree-map`` on release 1.3's revision A).

.. figure:: release_1_4_tree.png

   This release's register tree by level (``make clock-tree-map`` on
   ``base_closed`` of the clean build; the picture equals run r24's byte
   for byte, since the tree is the same): each region's tree stays inside
   its region, fed from the trunk up the spine.

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
   * - Synthesis to the routed block (8 threads; detailed routing and its
       antenna rounds 4,632 s)
     - 22:37
     - 00:15
   * - Closure stage (sign-off's parasitics, chain removal, filler trim)
       and its GDS
     - 00:16
     - 00:34
   * - Fill of revision A
     - 00:34
     - 00:54
   * - Sign-off of revision A with its own checks, beside revision B's
       build (to 01:11), fill (to 01:35) and sign-off with its own checks
     - 00:54
     - 02:17 (revision A's run ended at 01:26, its DRC result after
       1,893 s, and its own checks at 01:32; revision B's run ended at
       02:14, its DRC result after 2,246 s)
   * - ``make release`` (both revisions side by side)
     - 02:17
     - 02:41 (both verdicts SIGNOFF FAIL: mutants, drc NW.b and TM2.c; exit status 2)
   * - ``make check-views`` (both revisions), then ``make final-report``
     - 02:17
     - 02:40, then 02:41

The whole ``make signoff`` took 220 minutes (22:37:16 to 02:17:10) on
this project's 15-core machine (release 1.3: 137 minutes); detailed routing took 77 minutes against
release 1.3's 24.

Same block as run r27
---------------------

The clean build reproduced the trial: the tree stage balanced the regions
in 10 rounds with 103 pad buffers and an SRAM advance of 1.189 ns, global
route ended at -0.822 ns (TNS -2.84 ns), and the closure stage read
-0.40 ns before repair, removed 41 chained rebuffer cells behind 6 heads,
buffered 66 SRAM outputs, resized one cell, added 59 hold buffers and
rerouted 266 nets, as in runs r21 (tree) and r27 (closure). The record
check passed 17 of 17 figures for revision A and 18 of 18 for revision B:
sign-off's setup (+0.150 ns), hold, power, cell area and wire length equal
run r27's, and revision B's those of its ECO on run r27.

Timing
------

Worst setup path at the slow corner, functional mode (revision A, sign-off's
``timing/func/slow_1p08V_125C/setup.rpt``, data path from the launching
flop; the clock paths are the register tree's south-3 branch and the SRAM
branch):

.. code-block:: text

   Startpoint: u_compare.compare_pointer[3]$_DFFE_PN0P_
   Endpoint: u_ring0.gen_bank[5].u_ram.u_sram (A_MEN)
   Fanout  Cap(fF)  Slew   Delay   Time
        7  34.03  0.2298  0.4716  3.0621 ^ u_compare.compare_pointer[3]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
        3  16.00  0.0845  0.1281  3.1902 v _17468_/Y (sg13g2_inv_2)
        ...    nine gates of the pointer compare ...
        2  17.57  0.1971  0.2154  4.6284 v _18060_/Y (sg13g2_o21ai_1)
        3  12.06  0.0853  0.1327  4.7611 ^ _18063_/Y (sg13g2_nand2_2)
        2  17.77  0.0546  0.1780  4.9391 ^ rebuffer23328/X (sg13g2_buf_4)
        4  79.35  0.1184  0.1145  5.0536 v _18065_/Y (sg13g2_inv_4)
        ...    15 sg13g2_buf_8 repeaters (wire19055 to wire21892) ...
        4  68.46  0.0663  0.1817  7.8174 v wire21891/X (sg13g2_buf_8)
              0.0915  0.0101  7.8275 v u_ring0.gen_bank[5].u_ram.u_sram/A_MEN
                              7.8275   data arrival time
                              7.9776   data required time
                              0.1500   slack (MET)

The path is the enable of ring 0's bank 5, carried by 16 ``sg13g2_buf_8``
repeaters; the worst transition on it is 0.230 ns, at the pointer flop's
output.
Run r24's worst path (the same start, ending at ``u_ring0.write_count[7]``
behind 37 chained buffers) is gone.

Worst hold path at the fast corner (functional mode; shift mode has the
same path at +0.044 ns):

.. code-block:: text

   Startpoint: u_log.gen_entry[2].cycle_q[20]$_DFF_PN0_
   Endpoint: u_log.gen_entry[8].signatures_q[96]$_DFF_PN0_ (scan input SCD)
                  0.0266  0.0012  0.9828 ^ u_log.gen_entry[2].cycle_q[20]$_DFF_PN0_/CLK
     2   9.03     0.0312  0.1348  1.1176 v u_log.gen_entry[2].cycle_q[20]$_DFF_PN0_/Q
                  0.0312  0.0006  1.1181 v u_log.gen_entry[8].signatures_q[96]$_DFF_PN0_/SCD
                                  1.1181   data arrival time
                  0.0342  0.0047  1.1383 ^ u_log.gen_entry[8].signatures_q[96]$_DFF_PN0_/CLK
                          0.0500  1.1883   clock uncertainty
                         -0.0216  1.1668   clock reconvergence pessimism
                         -0.0928  1.0740   library hold time
                                  0.0441   slack (MET)

A scan-chain hop between two log entries behind their own clock gates,
whose capture clock is 0.156 ns later than the launch.

Clock trees
-----------

``make check-clock-tree`` (revision A, on sign-off's parasitics of the
whole run) passes at both corners in both modes:

.. code-block:: text

   check_clock_tree: slow func: clk_core flops 4548, insertion min 2.447 mean 2.544 max 2.650 ns, skew 0.203 ns
   check_clock_tree: slow func: clk_core SRAM clock pins 28, advance min 1.081 mean 1.193 max 1.274 ns
   check_clock_tree: slow func: clk_core tree pins 7662, worst slew 0.175 ns at clkbuf_3_0_0_clk_core_spine_3_root_net/A,
                     at a register or SRAM clock pin 0.112 ns, limit 0.30 ns
   check_clock_tree: slow func: clk_core leaves 820, sinks per leaf (size:count) 1:6 2:24 3:48 4:175 5:59 6:319 7:43 8:146
   check_clock_tree: slow func: pclk flops 83, insertion min 0.564 mean 0.579 max 0.587 ns, skew 0.023 ns
   check_clock_tree: fast func: clk_core flops 4548, insertion min 1.012 mean 1.053 max 1.104 ns, skew 0.091 ns
   check_clock_tree: fast func: clk_core SRAM clock pins 28, advance min 0.454 mean 0.498 max 0.530 ns
   check_clock_tree: fast func: clk_core tree pins 7662, worst slew 0.087 ns, limit 0.30 ns
   check_clock_tree: PASS at both corners in both modes

The shift mode gives the same figures. ``make check-eco-clock-tree``
(revision B):

.. code-block:: text

   check_clock_tree: slow func: clk_core flops 4548, insertion min 2.447 mean 2.544 max 2.649 ns, skew 0.201 ns
   check_clock_tree: slow func: clk_core SRAM clock pins 28, advance min 1.081 mean 1.193 max 1.274 ns
   check_clock_tree: slow func: clk_core tree pins 7663, worst slew 0.175 ns at clkbuf_3_0_0_clk_core_spine_3_root_net/A,
                     at a register or SRAM clock pin 0.112 ns, limit 0.30 ns
   check_clock_tree: slow func: clk_core leaves 820, sinks per leaf (size:count) 1:17 2:27 3:51 4:145 5:62 6:319 7:44 8:155
   check_clock_tree: fast func: clk_core flops 4548, insertion min 1.012 mean 1.053 max 1.103 ns, skew 0.091 ns
   check_clock_tree: fast func: clk_core SRAM clock pins 28, advance min 0.454 mean 0.498 max 0.530 ns
   check_clock_tree: fast func: clk_core tree pins 7663, worst slew 0.087 ns, limit 0.30 ns
   check_clock_tree: PASS at both corners in both modes

Revision B's check allows 8 sinks on the south-east leaves, since the ECO
has tapped them for its moved flops (specification, section Clock tree);
with the base's limit of 6 it names those leaves. Before commit d73f36f the
check read no clock limit from revision B's constraints, which source
revision A's; it now reads sourced files, and a sourced bad input fails as
the direct one does.

.. list-table:: Register tree against release 1.3 (slow corner)
   :header-rows: 1

   * - Figure
     - Release 1.4 (A)
     - Release 1.3 (A)
   * - Register skew, slow / fast
     - 0.203 / 0.091 ns
     - 0.709 ns / not in its record
   * - Worst transition in the tree
     - 0.175 ns
     - 0.880 ns (``clkbuf_leaf_136_clk_core_regs/A``)
   * - Insertion, slow
     - 2.447 to 2.650 ns
     - 2.133 to 2.842 ns
   * - SRAM advance, slow / fast
     - 1.081 to 1.274 / 0.454 to 0.530 ns
     - 1.122 to 1.203 / 0.434 to 0.487 ns
   * - Sign-off's clock slew at the register pins (typical) and port skew
     - 70 ps, 0.094 ns
     - 84 ps, 0.275 ns

Cells by class
--------------

.. list-table:: Cells by class, revision A (``make final-report``, ``reports/.../base/final/cells.txt``; classes by cell name)
   :header-rows: 1

   * - Class
     - Release 1.4
     - Area, um2
     - Release 1.3
   * - Flops
     - 4,631
     - 294,087
     - 4,631
   * - Logic
     - 15,875
     - 173,872
     - 15,875
   * - Repair buffers
     - 11,064
     - 145,653
     - 9,560
   * - Clock buffers
     - 1,562
     - 31,289
     - 1,300
   * - Hold buffers
     - 568
     - 9,275
     - 1,486
   * - Ties, antenna cells, clock gates
     - 491, 164, 10
     - 3,563, 893, 308
     -
   * - Cells as placed (without fill), utilization
     - 34,379, 58.6%
     -
     - 33,492, 58.3%

Release 1.3's column is the same report of release 1.1's clean build (its
record, section cells by class), whose closed block releases 1.2 and 1.3
kept. Against it the block has 262 more clock buffers (the region roots,
the repeated trunk and its taps, the repeated SRAM paths and 103
``sg13g2_buf_2`` pads that balance the regions), 1,504 more repair buffers
(the 0.75 ns data limit and fresh routes after each repair) and 918 fewer
hold buffers (the skew fell from 0.709 to 0.203 ns). Cell area grew by
10,162 um2 (1.6%) and the workload's power by 2.2 mW (75.2 to 77.3 mW; of
release 1.4's, 13.8 mW is clock power, 18.7 mW combinational and 24.1 mW
the SRAMs; release 1.3's record gives no such split).

Global-route estimate against sign-off
--------------------------------------

``make compare-parasitics`` on this build, slow corner, functional mode:
the estimate from the global routes of ``5_1_grt.odb`` reads -0.822 ns
(TNS -2.84 ns) and sign-off's parasitics of the routed block before the
closure stage (``base/6_final.odb``) read -0.402 ns (TNS -0.705 ns), on the
same worst path: ``u_compare.compare_pointer[3]`` to
``u_ring0.write_count[7]`` through 37 chained buffers. The gap is 0.42 ns
against 0.014 ns on run r21's worst path (the feed-through), where the
target of about 0.1 ns was met. Net by net, the estimate gives each
two-pin net with under 2 fF of extracted wire 2.39 fF on average against
0.99 fF (7,378 nets), about 10 ps a stage on a ``sg13g2_buf_2``, so a path
of many stages on short nets reads too slow; on nets over 50 fF the two
agree within 1% (70.8 against 71.5 fF, 4,789 nets). Over the 710 endpoints
that both list, the estimate is 0.13 ns pessimistic at the median. The
cause inside the estimator was not traced; the chain itself, which this
pessimism may have fed, is removed at closure.

Fill and density
----------------

``make fill`` on revision A: Metal1 to Metal5 fill as in release 1.3
(``metal_fill.tsv``: Metal1 46.03%, Metal2 36.76%, Metal3 42.18%, Metal4
43.31%, Metal5 39.25% with fill; worst Metal2 800 um window 26.13%, worst
Metal4 window 28.71%). Sign-off's density deck, revision A: Activ 36.19%,
GatPoly 19.65%, Metal1 46.05%, Metal2 36.76%, Metal3 42.18%, Metal4
43.31%, Metal5 39.25%, TopMetal1 36.04%, TopMetal2 0% (TM2.c). Revision B:
Activ 36.16%, GatPoly 19.63%, Metal1 45.80%, Metal2 36.49%, Metal3 41.55%,
Metal4 42.60%, Metal5 39.06%, TopMetal1 36.04%, TopMetal2 0% (worst Metal2
window 26.10%, Metal4 28.72%). No other density rule has a marker in either
revision.

``make check-fill-timing`` (revision A): setup bound 0.062 ns (slow,
``u_packer1.pair[207]``), hold bound 0.001 ns (fast); worst setup slack with
the fill +0.105 ns (slow, functional), worst hold slack +0.044 ns.
Revision B (``make check-eco-fill-timing``): setup bound 0.062 ns, hold bound 0.001 ns; worst setup
slack with the fill +0.098 ns, worst hold slack +0.043 ns. The closure's fill
margins (0.14 and 0.02 ns) stay above every bound.

NW.b
----

The DRC marker lies where the filler trim cleared two stretches that meet
at a corner across the shared NWell of two rows: ``place18694``
(``sg13g2_buf_2``, MX row at y 544.32 um) ends at x 143.52 um with a
cleared stretch to its east, and ``input247`` (``sg13g2_buf_1``, R0 row
below) starts at x 144.48 um with a cleared stretch to its west. Each cell's
NWell reaches 0.24 um past its edge, so the two wells stand 0.48 um apart
corner to corner, under NW.b's 0.62 um. Release 1.3's trim, over 787
stretches, had no such pair. Revision B's database has the same pair at
the same place.

The fix, in ``scripts/filler_trim.tcl`` after this release (the
``mend_well_gaps`` step), fills such a gap in the lower row with filler
cells, so that the wells overlap. Run on the released databases, it finds
exactly this one gap in each revision. Run r28 rebuilt revision A's closure
stage with the fix on a copy of this build's routed block: sign-off's DRC
then has TM2.c alone, and LVS passes (``runs/r28.rst``).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Verdict, whole run
     - SIGNOFF FAIL (drc: NW.b; open: mutants, drc TM2.c)
     - SIGNOFF FAIL (drc: NW.b; open: mutants, drc TM2.c)
   * - Verdict, release bars
     - SIGNOFF FAIL (mutants, drc: NW.b and TM2.c)
     - SIGNOFF FAIL (mutants, drc: NW.b and TM2.c)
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
   * - Register skew (sign-off), port skew, clock slew
     - 0.203 ns, 0.094 ns, 70 ps
     - 0.201 ns, 0.087 ns, 70 ps
   * - Static IR drop, power
     - 0.23% VDD, 0.19% VSS; 77.3 mW
     - 0.23%, 0.19%; 77.5 mW
   * - Cells as placed, cell area, utilization
     - 34,365, 658,941 um2, 58.6%
     - 34,385, 659,299 um2, 58.6%
   * - ECO share
     -
     - 15 added, 132 moved, 11 resized, 436 nets rerouted (0.43%)
   * - Record check
     - 17 of 17 within 2% of run r27
     - 18 of 18

Every other check passes in both revisions: lock, design, size,
structure, crossings, placement, equivalence, bench, antenna, grid,
parasitics, electrical, slack, corners, coverage, macros, RTL, gate-level
simulation, clocks, constraints, exceptions, SDC, routing, power, IR drop,
LVS, goals, and for revision B the frozen check. The own checks pass:
for revision A the clock-tree check, the fill timing check, scan shift (8
chains), four-state reset, TopMetal2, current density and the floorplan
checks; for revision B the ECO share check, the fill timing check, scan
shift and four-state reset in the run, and its clock-tree check
afterwards. Since both sign-off runs fail, ``make signoff`` exited
with status 2 (release 1.3's exited with 0). ``make check-views`` passed for
both revisions: pins alike, and port timing of the views within 10 ps of
the block's at every corner (largest gap 2.3 ps, ``ft_out`` at the slow
corner 1.9 ps).

What was not run or is open
---------------------------

* NW.b on both revisions: a listed miss of this release, fixed in the flow
  after it (above); a clean build with the fix has not been run.
* The mutant bar (25 of 30 against 26) and TM2.c stay open in
  ``signoff/pending``.
* The global-route estimate's gap on short nets (above); two of the
  three attempts that the target allows were made (the layer RC from
  extraction, and fresh global routes after each repair).
* The fill's timing bound is the project's own extraction with grounded
  fill, an upper bound, not sign-off's figure.

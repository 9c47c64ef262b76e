Release 1.1: run r15's clock tree, make signoff from a clean checkout, and the release bars
===========================================================================================

Commit dcc5c57 was cloned into an empty folder with an empty ``build/``
and built by one ``make signoff THREADS=8`` (VARIANT ``base``): synthesis
to the closed revision A (``base_closed``), revision B by ``make eco``,
the whole sign-off run of each revision and every own check. Then
``make release`` ran ``signoff run --release`` on ``signoff/lsc.toml`` and
``signoff/lsc_eco.toml``, and beside it ``make check-views`` built and
checked the hand-off views of both revisions and ``make final-report``
drew the layout picture below.

The one change from release 1.0 is the clock tree of run r15 (run record
``runs/r15.rst``): ``LSC_TREE_ADVANCE_FLOOR = 0.95`` in ``flow/config.mk``
puts a ``sg13g2_buf_8`` beside the ``clk_core`` port ahead of the register
tree, so that the port's wire feeds only the SRAM read-clock branch. The
RTL, the constraints and every other setting are those of release 1.0.
``runs/signoff.csv`` was written beforehand by ``signoff run --record`` on
r15's databases, which this build repeats bit for bit (below).

Verdicts: **SIGNOFF OPEN** for both revisions in the whole runs, and
**SIGNOFF FAIL** for both at the release bars, where nothing may be open.
The one item in each case is the mutant check (25 of 30 against 26), listed
in ``signoff/pending`` with its three attempts in ``runs/mutants.rst``.
Every own check passes, the clock-tree check included, so ``make signoff``
exits with status 0. Release 1.1 is recorded as **not signed off**.

.. figure:: release_1_1.png

   Revision A as released, from ``make final-report`` on the clean build.

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
   * - Synthesis to the routed block (8 threads)
     - 20:57
     - 21:33
   * - Closure stage (sign-off's parasitics) and its GDS
     - 21:33
     - 21:42
   * - Sign-off of revision A with its own checks, beside revision B's
       build (to 21:54) and sign-off with its own checks
     - 21:42
     - 23:07 (revision A's run: 71 minutes, 4,239 s of them in the decks;
       revision B's: 72 minutes)
   * - ``make release`` (both revisions side by side)
     - 23:07
     - 23:25 (revision A's release run ended at 23:17)
   * - ``make check-views`` (both revisions), then ``make final-report``
     - 23:07
     - 23:26

The whole ``make signoff`` took 130 minutes and exited with status 0.

Same layout as run r15
----------------------

At a fixed thread count the flow repeats exactly. The SHA-1 of each
database equals that of run r15 (built as variant ``e1`` of a scratch work
area), except the global-route database, whose bytes differ while its log
is the same line for line apart from paths and times, and whose routed
successor is equal again:

.. list-table::
   :header-rows: 1

   * - Database
     - Clean build
     - Run r15
   * - Clock tree, ``4_cts.odb``
     - ``32e3038e...`` (base)
     - ``32e3038e...`` (e1)
   * - Global route, ``5_1_grt.odb``
     - ``f61b717f...`` (base)
     - ``a18fb20a...`` (e1)
   * - Detailed route, ``5_2_route.odb``
     - ``04eaeff4...`` (base)
     - ``04eaeff4...`` (e1)
   * - Routed block, ``6_final.odb``
     - ``17fcf88d...`` (base)
     - ``17fcf88d...`` (e1)
   * - Revision A, ``6_final.odb``
     - ``d0a9e003...`` (base_closed)
     - ``d0a9e003...`` (e1_closed)
   * - Revision A netlist, ``6_final.v``
     - ``2fc4aea8...``
     - ``2fc4aea8...``
   * - Revision B, ``6_final.odb``
     - ``5b8324bf...``
     - ``5b8324bf...``
   * - Revision B netlist, ``6_final.v``
     - ``4a5bce54...``
     - ``4a5bce54...``

Sign-off's record check (figures within 2% of ``runs/signoff.csv``)
passes in every run below: 17 of 17 figures for revision A, 18 of 18 for
revision B. The figures of the README come from these runs.

Revision A: ``signoff run signoff/lsc.toml -D variant=base_closed``
--------------------------------------------------------------------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 116 s
   PASS  electrical   19 of 19 items passed, 116 s
   PASS  clocks       16 of 16 items passed, 240 s
   PASS  lvs          10 of 10 items passed, 441 s
   OPEN  mutants      1 of 2 items passed, 262 s
   PASS  drc          3 of 3 items passed, 4239 s
           note: density was not checked
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN lsc (not signed off): 28 passed; open: mutants; not
     applicable: lock, frozen, rebuilt, levels, faults

Setup +0.089 ns (slow corner, func), hold +0.030 ns (fast corner), clock
skew 0.709 ns, port skew 0.276 ns, clock slew 84 ps, IR drop 0.16%,
75.2 mW on the workload, 33,478 cells placed, 648,646 um2 of cells, 58.3%
utilization. ``lock`` is N/A because a clean clone has no lock beside it,
as in CI; ``signoff lock`` in the working tree prints LOCK PASS. The
density rules were not run, since the block carries no metal fill (see the
integration notes).

Own checks of revision A, in the same ``make signoff``:

.. code-block:: text

   check_placed: ../base_closed/6_final.odb passed
   check_floorplan: ../base_closed/6_final.odb passed
   check_clock_tree: slow func: clk_core flops 4548, insertion min 2.133
     mean 2.386 max 2.842 ns, skew 0.709 ns
   check_clock_tree: slow func: clk_core SRAM clock pins 28, advance min
     1.123 mean 1.149 max 1.204 ns
   check_clock_tree: slow func: clk_core tree pins 7139, worst slew 0.880 ns
     at clkbuf_leaf_136_clk_core_regs/A, at a register or SRAM clock pin
     0.123 ns
   check_clock_tree: fast func: clk_core flops 4548, insertion min 0.853
     mean 0.958 max 1.288 ns, skew 0.435 ns
   check_clock_tree: fast func: clk_core SRAM clock pins 28, advance min
     0.434 mean 0.455 max 0.488 ns
   check_clock_tree: PASS at both corners in both modes
   check_current_density: VDD: 277235 of 277235 rows judged
   check_current_density: VSS: 265226 of 265226 rows judged
   check_current_density: PASS
   check_topmetal2: PASS
   scan: PASS
   fourstate: PASS

The SRAM read clocks now lead the registers by 1.123 to 1.204 ns at the
slow corner (window 0.7 to 1.3 ns) and 0.434 to 0.488 ns at the fast
corner (window 0.4 to 1.6 ns), where release 1.0 had 0.336 ns. The 0.880 ns
edge at the input of ``clkbuf_leaf_136_clk_core_regs`` inside the tree
comes from a long level-6 tree wire (review item R4-7); the worst edge at a
register pin is 0.123 ns, inside sign-off's clock slew limit. It is part of
the flop skew of 0.709 ns, which is not rebalanced in this release.

Cells by class from ``make final-report`` (``reports/.../base/final/cells.txt``
of the clean build; its timing excerpt reads the flow's own parasitics, so
sign-off's figures above are the ones that count):

.. code-block:: text

   class                 cells     area_um2
   macro                    14      1347733
   flop                   4631       294087
   clock_gate               10          308
   tie                     491         3563
   repair_buffer          9560       125116
   clock_buffer           1300        27383
   hold_buffer            1486        24266
   logic                 15875       173243
   antenna                 125          680
   placed                33492
   utilization            58.3%
   die                2209.9 x 1587.6 um

The same report of release 1.0's clean build had 1,872 hold buffers and
1,300 clock buffers, as many as here: the register tree's later arrival
leaves 386 fewer hold buffers.

Revision B: ``signoff run signoff/lsc_eco.toml -D variant=base -D base=base_closed``
-------------------------------------------------------------------------------------

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 123 s
   PASS  equiv        6 of 6 items passed, 297 s
   PASS  slack        39 of 39 items passed, 615 s
   OPEN  mutants      1 of 2 items passed, 2007 s
   PASS  drc          3 of 3 items passed, 4303 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN lsc_eco (not signed off): 29 passed; open: mutants; not
     applicable: lock, rebuilt, levels, faults
   check_eco_share: PASS, 34 added and 135 moved of 33482 base cells is
     0.50% (at most 3%)
   scan: PASS
   fourstate: PASS

Setup +0.098 ns, hold +0.029 ns, 75.3 mW, 33,516 cells placed, 12 cells
resized and 405 nets rerouted by the ECO.

Global route estimate against sign-off
--------------------------------------

This is the flow's agreement target for the global-route estimate (about
0.1 ns from sign-off's parasitics), which release 1.1 misses and release 1.0
met (+0.16 ns at global route against +0.13 ns from sign-off's parasitics
before the closure stage). In the clean build's global-route
log, setup repair ends at +0.165 ns; hold repair then inserts 21 buffers,
and after the reroute that follows it the estimate reads -1.23 ns, with no
setup repair after that reroute. Sign-off's parasitics of the routed block
(before the closure stage) give -0.569 ns on ``u_replay.beat_index_q[0]``
to ``u_replay.beat_q[56]``, read here with OpenSTA on the routed database
and sign-off's slow-corner SPEF:

.. code-block:: text

   Fanout  Cap    Slew   Delay   Time
        5  0.108  0.552  0.480  4.047 v _31233_/Y (sg13g2_inv_1)
        1  0.126  1.617  1.327  6.298 ^ _31309_/Y (sg13g2_a21oi_1)
        1  0.034  0.663  0.994  7.291 v _31310_/Y (sg13g2_nand3_1)
        1  0.326  0.526  0.493  8.053 ^ place10392/X (sg13g2_buf_4)
                                9.522 v u_replay.beat_q[56]$_DFFE_PN0P_/D
                               -0.569   slack (VIOLATED)

The cause is a weak driver on a long wire: ``_31309_`` (``a21oi_1``)
drives one load 288 um away (half perimeter), 126 fF, which is under the
400 um wire-length bound of repair (``LSC_MAX_WIRE_LENGTH``), so nothing
buffered it. The closure stage with sign-off's parasitics (3 buffers on
8 nets with slew, capacitance or fanout misses, then one cell upsized by
setup repair) ends at +0.093 ns, and sign-off reads +0.089 ns on the closed
block. Not changed in this release: a setup repair
after the last reroute of ``flow/route.tcl`` and a bound that depends on
the driver's strength are the fixes that follow from this path.

Release bars
------------

``make release`` (``signoff run --release``). At a release of over 10,000
cells sign-off leaves out the kit's extra DRC rules; the whole runs above
ran them all, with no marker.

.. code-block:: text

   signoff run signoff/lsc.toml -D variant=base_closed --release
   PASS  slack        39 of 39 items passed
   FAIL  mutants      1 of 2 items passed
     fail all: 83.333 % (at least 85), 25 of 30 caught
   PASS  drc          3 of 3 items passed, 639 s
   PASS  record       17 of 17 items passed
   SIGNOFF FAIL lsc (not signed off): 28 passed; failed: mutants; not
     applicable: lock, frozen, rebuilt, levels, faults

.. code-block:: text

   signoff run signoff/lsc_eco.toml -D variant=base -D base=base_closed --release
   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed, 911 s
   FAIL  mutants      1 of 2 items passed
     fail all: 83.333 % (at least 85), 25 of 30 caught
   PASS  record       18 of 18 items passed
   SIGNOFF FAIL lsc_eco (not signed off): 29 passed; failed: mutants; not
     applicable: lock, rebuilt, levels, faults

At a release a pending row no longer holds a check open, so the mutant
check that is OPEN in the whole runs FAILS here. Nothing else differs.

Hand-off views
--------------

``make check-views`` built GDS, LEF, Liberty at three corners (one corner
to a session), netlist, SPEF at three corners, the SDC of both modes and
the pin order of both revisions, and checked them:

.. code-block:: text

   views check passed: pins alike, port timing within 10 ps at every corner
   views check passed: pins alike, port timing within 10 ps at every corner

The largest gap between a model's port timing and the routed block's is
1.7 ps (``ft_out`` clock-to-output at the slow corner). The ``clk_core``
tree reaches its sinks (SRAM clock pins and registers) from 0.909 to
2.541 ns at the slow corner, 0.578 to 1.691 ns at the typical corner and
0.391 to 1.203 ns at the fast corner; the integration notes carry these
figures.

Open after release 1.1
----------------------

- Mutants: 25 of 30 against 26 (three attempts, ``runs/mutants.rst``).
- Flop skew 0.709 ns at the slow corner, with a 0.880 ns edge inside the
  tree from the level-6 tree wires (review item R4-7).
- The kit's density rules are not run on the block, which has no metal
  fill.
- The global-route estimate (-1.23 ns) and sign-off's figure before the
  closure stage (-0.569 ns) differ by 0.66 ns, against about 0.1 ns
  (above).

Release 1.0: make signoff from a clean checkout, and the release bars
=====================================================================

Commit 6dd6be3 was cloned into an empty folder with an empty ``build/``
and built by one ``make signoff THREADS=8`` (VARIANT ``base``): synthesis
to the closed revision A (``base_closed``), revision B by ``make eco``,
the whole sign-off run of each revision and every own check. Then
``make release`` ran ``signoff run --release`` on ``signoff/lsc.toml`` and
``signoff/lsc_eco.toml``, and ``make check-views`` built and checked the
hand-off views of both revisions. The flow, RTL and scripts of this commit
are those of commit 36e742a, which made runs r14, r14_closed2 and its
revision B.

Verdicts: **SIGNOFF OPEN** for both revisions in the whole runs, and
**SIGNOFF FAIL** for both at the release bars, where nothing may be open.
The one item in each case is the mutant check (25 of 30 against 26), listed
in ``signoff/pending`` with its three attempts in ``runs/mutants.rst``.
Release 1.0 is therefore recorded as **not signed off**.

.. figure:: release_1_0.png

   Revision A as released, from ``make final-report`` on the clean build.

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
   * - Synthesis to the routed block (8 threads)
     - 15:17
     - 15:50
   * - Closure stage (sign-off's parasitics, 97 SRAM output buffers)
     - 15:51
     - 15:58
   * - Sign-off of revision A with its own checks, beside revision B's
       build and sign-off with its own checks
     - 15:58
     - 17:43 (revision A's run: 87 minutes, 76 of them in the decks)
   * - ``make release-base``, then ``make release-eco``
     - 17:27, 17:44
     - 17:37, 18:02
   * - ``make check-views`` (both revisions, beside the sign-off runs)
     - 16:30
     - 16:40

The whole ``make signoff`` took 145 minutes and exited with an error,
because the own clock-tree check fails (below).

Same layout as the recorded runs
--------------------------------

At a fixed thread count the flow repeats exactly. The SHA-1 of each
database equals that of the recorded run of the same stage:

.. list-table::
   :header-rows: 1

   * - Database
     - Clean build
     - Recorded run
   * - Routed block, ``5_1_grt.odb``
     - ``a8f5d7cd...`` (base)
     - ``a8f5d7cd...`` (r14)
   * - Routed block, ``6_final.odb``
     - ``35c1207a...`` (base)
     - ``35c1207a...`` (r14)
   * - Revision A, ``6_final.odb``
     - ``7224ab3f...`` (base_closed)
     - ``7224ab3f...`` (r14_closed2)
   * - Revision A netlist, ``6_final.v``
     - ``5f0f2311...``
     - ``5f0f2311...``
   * - Revision B, ``6_final.odb``
     - ``d7117343...``
     - ``d7117343...``

Sign-off's record check (figures within 2% of ``runs/signoff.csv``)
passes in every run below: 17 of 17 figures for revision A, 18 of 18 for
revision B. The figures of the README come from these runs.

Revision A: ``signoff run signoff/lsc.toml -D variant=base_closed``
--------------------------------------------------------------------

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 4586 s
   OPEN  mutants      1 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF OPEN lsc (not signed off): 28 passed; open: mutants; not
     applicable: lock, frozen, rebuilt, levels, faults

Setup +0.139 ns (slow corner, func), hold +0.040 ns (fast corner), clock
skew 0.756 ns, port skew 0.280 ns, IR drop 0.21%, 75.2 mW on the workload,
33,813 cells placed, 58.4% utilization. ``lock`` is N/A because a clean
clone has no lock beside it, as in CI; ``signoff lock`` in the working tree
prints LOCK PASS. Sign-off notes on the decks that the kit's density rules
were not run: the block carries no metal fill (see the integration notes).

Own checks of revision A, in the same ``make signoff``:

.. code-block:: text

   check_placed: ../base_closed/6_final.odb passed
   check_floorplan: ../base_closed/6_final.odb passed
   check_clock_tree: slow func: clk_core flops 4548, insertion min 1.925
     mean 2.162 max 2.681 ns, skew 0.756 ns
   check_clock_tree: slow func: clk_core SRAM clock pins 28, advance min
     0.895 mean 0.972 max 1.050 ns
   check_clock_tree: fast func: clk_core SRAM clock pins 28, advance min
     0.336 mean 0.402 max 0.458 ns
   check_clock_tree: FAIL in fast func, fast shift
   check_current_density: VDD: 278323 of 278323 rows judged
   check_current_density: VSS: 266472 of 266472 rows judged
   check_current_density: PASS
   check_topmetal2: PASS
   scan: PASS
   fourstate: PASS

The clock-tree check fails as in run r14: 12 of 28 SRAM clock pins are
0.336 to 0.398 ns ahead of the mean flop arrival at the fast corner,
against its window of 0.4 to 1.6 ns; sign-off's hold passes on each. The
same check reports a slew of 0.922 ns at the slow corner on the input of
``clkbuf_leaf_134_clk_core_regs`` inside the tree (0.119 ns at the worst
register pin, inside sign-off's clock slew limit). That slow edge comes
from a long level-6 tree wire and is part of the flop skew of 0.756 ns; it
is listed as a weakness, not rebalanced in this release.

Revision B: ``signoff run signoff/lsc_eco.toml -D variant=base -D base=base_closed``
-------------------------------------------------------------------------------------

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed, 5361 s
   OPEN  mutants      1 of 2 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF OPEN lsc_eco (not signed off): 29 passed; open: mutants; not
     applicable: lock, rebuilt, levels, faults
   check_eco_share: PASS, 31 added and 135 moved of 33818 base cells is
     0.49% (at most 3%)
   scan: PASS
   fourstate: PASS

Setup +0.139 ns, hold +0.038 ns, 75.3 mW, 33,849 cells placed.

Release bars
------------

``make release`` (``signoff run --release``). At a release of over 10,000
cells sign-off leaves out the kit's extra DRC rules (590 of 862 rules run);
the whole runs above ran them all, with no marker.

.. code-block:: text

   signoff run signoff/lsc.toml -D variant=base_closed --release
   PASS  slack        39 of 39 items passed
   FAIL  mutants      1 of 2 items passed
     fail all: 83.333 % (at least 85), 25 of 30 caught
   PASS  drc          3 of 3 items passed, 619 s
   PASS  record       17 of 17 items passed
   SIGNOFF FAIL lsc (not signed off): 28 passed; failed: mutants; not
     applicable: lock, frozen, rebuilt, levels, faults

.. code-block:: text

   signoff run signoff/lsc_eco.toml -D variant=base -D base=base_closed --release
   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed, 1017 s
   FAIL  mutants      1 of 2 items passed
     fail all: 83.333 % (at least 85), 25 of 30 caught
   PASS  record       18 of 18 items passed
   SIGNOFF FAIL lsc_eco (not signed off): 29 passed; failed: mutants; not
     applicable: lock, rebuilt, levels, faults

At a release a pending row no longer holds a check open, so the mutant
check that is OPEN in the whole runs FAILS here. Nothing else differs.

Hand-off views
--------------

``make -j2 check-views VARIANT=base`` built GDS, LEF, Liberty at three
corners (one corner to a session), netlist, SPEF at three corners, the SDC
of both modes and the pin order of both revisions, and checked them:

.. code-block:: text

   views check passed: pins alike, port timing within 10 ps at every corner
   views check passed: pins alike, port timing within 10 ps at every corner

The largest gap between a model's port timing and the routed block's is
2.2 ps (``ft_out`` clock-to-output at the slow corner).

Open after release 1.0
----------------------

- Mutants: 25 of 30 against 26 (three attempts, ``runs/mutants.rst``).
- Own clock-tree check at the fast corner: 0.336 ns against 0.4 ns.
- Flop skew 0.756 ns at the slow corner (0.726 ns lost on the worst path,
  which keeps +0.139 ns), with a 0.922 ns edge inside the tree.
- The kit's density rules are not run on the block, which has no metal
  fill.

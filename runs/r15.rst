Run r15: the register tree delayed at the clock port
====================================================

Run r15 is the second attempt at the clock-tree check's fast-corner window
(the first is run r14, which release 1.0 carries). It is a candidate for a
later release, **not** release 1.0: its whole sign-off run below was made
from a work area, not from a clean checkout, and no ``--release`` was run
on it.

.. figure:: r15_final.png

   Revision A of run r15 (``make final-report``).

Diagnosis
---------

In release 1.0 the SRAM clock branch leads the registers by 0.895 to
1.050 ns at the slow corner and by 0.336 to 0.458 ns at the fast corner;
12 of 28 SRAM clock pins miss the fast window of 0.4 to 1.6 ns (review
item R4-2). The branch's lead shrinks by about 2.4 times from the slow to
the fast corner, so no placement of the SRAM branch's delay cells (which
only slow the branch down) can raise the fast figure. A probe of the
placed database (``4_cts.odb``) showed what the clock port's wire feeds:

.. code-block:: text

   port at 936.81 0.0
   sram_clock_root        sg13g2_buf_8 A 1104.96 842.94
   delaybuf_0_clk_core    sg13g2_buf_8 A  948.00  15.12
   clkbuf_regs_0_clk_core sg13g2_buf_8 A 1108.80 706.86

All three branches share the port's wire: the SRAM branch's root in the
spine (about 850 um away), the register tree's root (about 700 um) and the
clock gates' balancing buffer beside the port. A ``sg13g2_buf_8`` beside
the port that takes the last two off the port's wire makes the registers
later by its own delay and the SRAM branch earlier, since the port's wire
then carries one long branch instead of two. A cell delay is seen by the
fast corner at about half its slow-corner value, so the slow corner needs
about 0.13 to 0.25 ns more lead: 0.13 ns for the fast corner's 0.064 ns,
and at most 0.25 ns to stay under 1.3 ns.

The first try put a ``sg13g2_buf_2`` at the centre of the loads: it drove
both long wires itself and added 0.77 ns (estimate at placement), and it
was stopped at the tree stage.

Change
------

``flow/cts.tcl`` adds ``sg13g2_buf_8`` cells beside the clock port, at most
three, until the estimated lead at placement reaches
``LSC_TREE_ADVANCE_FLOOR``. The setting is unset in ``flow/config.mk``, so
that ``make`` rebuilds release 1.0 unchanged; run r15 is
``make final VARIANT=r15 LSC_TREE_ADVANCE_FLOOR=0.95``. The floor of 0.95 ns
comes from run r14, whose routed lead was 0.06 to 0.21 ns above the same
estimate (0.836 ns).

The run was built as variant ``e1`` of a scratch work area (the names
``e1`` and ``e1_closed`` below) and then rebuilt from synthesis to the
tree as variant ``r15`` with the committed script and the setting on the
command line: the
two ``4_cts.odb`` files have the same SHA-1 (``32e3038e...``), as do their
``3_place.odb`` (``cffc2f1a...``). With the setting unset, the committed
script rebuilt release 1.0's ``4_cts.odb`` from synthesis with the same
SHA-1 (``f402a9be...``).

.. code-block:: text

   [INFO FLW-0986] SRAM clock advance 0.836 ns with 0 register tree delay cells
   [INFO FLW-0986] SRAM clock advance 1.032 ns with 1 register tree delay cells
   [INFO FLW-0982] SRAM clock advance 1.032 ns with 0 delay cells, flops at 2.595 ns
   [INFO RSZ-0032] Inserted 829 hold buffers.          (r14: 1113)

Global route and closure
------------------------

The estimate at global route read -1.23 ns on one endpoint (r14: +0.16).
With sign-off's parasitics before closure it was -0.569 ns on
``u_replay.beat_q[56]`` (r14: +0.13), and the closure stage's
``repair_timing`` resized one cell to +0.093 ns. The stage buffered 93
SRAM outputs and rerouted 198 nets (r14: 97 and 200).

Sign-off figures
----------------

``signoff run signoff/lsc.toml -D variant=e1_closed --only
parasitics,slack,electrical,clocks,corners`` (the closed database of run
r15):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      12 of 12 items passed
   PASS  clocks       16 of 16 items passed

``make check-clock-tree`` on the same database:

.. code-block:: text

   check_clock_tree: slow func: clk_core flops 4548, insertion min 2.133
     mean 2.386 max 2.842 ns, skew 0.709 ns
   check_clock_tree: slow func: clk_core SRAM clock pins 28, advance min
     1.123 mean 1.149 max 1.204 ns
   check_clock_tree: fast func: clk_core SRAM clock pins 28, advance min
     0.434 mean 0.455 max 0.488 ns
   check_clock_tree: PASS at both corners in both modes

The whole sign-off run of the same database, ``signoff run
signoff/lsc.toml -D variant=e1_closed --out build/signoff/e1_full``
(every deck, the kit's extra rules too):

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 3895 s
   OPEN  mutants      1 of 2 items passed
   FAIL  record       16 of 17 items passed
           fail excepted_endpoints: 9680, recorded as 9682 (within 0.02)
   SIGNOFF FAIL lsc (not signed off): 27 passed; failed: record; open:
     mutants; not applicable: lock, frozen, rebuilt, levels, faults

Every check of the layout passes. The record check fails because
``runs/signoff.csv`` holds release 1.0's figures, which this run was not
allowed to replace (no ``--record``): two fewer endpoints lie under the
constraints' exceptions in this layout. IR drop 0.16%, 75.2 mW, 33,478
cells placed, 58.3% utilization, port skew 0.276 ns.

Revision B on run r15, ``make eco-signoff VARIANT=e1`` with the closed
r15 database as its base (``signoff/lsc_eco.toml``, [frozen] and the
revised budgets):

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed, 3902 s
   OPEN  mutants      1 of 2 items passed
   PASS  goals        5 of 5 items passed
   FAIL  record       16 of 18 items passed
           fail eco_changed_cells_pct: 0.50475, recorded as 0.49086
           fail excepted_endpoints: 9680, recorded as 9682
   SIGNOFF FAIL lsc_eco (not signed off): 28 passed; failed: record; open:
     mutants
   check_eco_share: PASS, 34 added and 135 moved of 33482 base cells is
     0.50% (at most 3%)
   scan: PASS
   fourstate: PASS

Setup +0.098 ns, hold +0.029 ns, 34 cells added, 135 moved, 12 resized,
405 nets rerouted. The record check fails for the same reason as above.

Before r15 can be released, ``flow/config.mk`` must set the floor, and one
clean-checkout ``make signoff`` with ``--record``, then ``make release``,
must be run; none of that was done here.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - r14 (release 1.0)
     - r15
   * - SRAM lead, slow corner (window 0.7 to 1.3 ns)
     - 0.895 to 1.050 ns
     - 1.123 to 1.204 ns
   * - SRAM lead, fast corner (window 0.4 to 1.6 ns)
     - 0.336 to 0.458 ns (12 pins miss)
     - 0.434 to 0.488 ns
   * - Own clock-tree check
     - FAIL (fast corner)
     - PASS
   * - Setup WNS, slow corner
     - +0.139 ns (``u_ring1.read_data[167]`` to ``u_sig1``)
     - +0.089 ns (``u_ring0.read_data[22]`` to ``u_replay.beat_q[22]``)
   * - Hold WNS, fast corner
     - +0.040 ns
     - +0.030 ns
   * - Register skew, slow corner
     - 0.756 ns
     - 0.709 ns
   * - Mean register insertion, slow corner
     - 2.162 ns
     - 2.386 ns
   * - Worst edge inside the tree, slow corner
     - 0.922 ns
     - 0.880 ns
   * - Hold buffers at the tree stage; in the final layout
     - 1,113; 1,872
     - 829; 1,486
   * - Cells placed (final report)
     - 33,827
     - 33,492

The mean lead grew by 0.18 ns at the slow corner and 0.05 ns at the fast
one, less at the fast corner than the half that was derived; the spread
over the 28 pins narrowed from 0.155 to 0.081 ns (slow) and from 0.122 to
0.054 ns (fast), and that lifted the fast minimum by 0.10 ns. The write
ports' hold gained from the lead (386 fewer hold buffers). The worst setup
path moved to ``rd_q`` into the replay unit at +0.089 ns (r14: +0.139 ns
into a signature); both are register-to-register paths that the lead does
not enter, and their slack follows the register skew between their leaves,
which is still 0.71 ns (review item R4-7).

Revision B on the r14 base: the trace port on the east edge
==========================================================

Revision B was built by ``make eco`` (``eco/eco.tcl``) from the closed base
``r14_closed2`` and judged by ``make eco-signoff`` (``signoff/lsc_eco.toml``
with its [frozen] table and the revised budgets). A trial on the first
closure, ``r14_closed``, ran the same script and passed frozen, equiv,
slack and placement, and failed electrical only on the base's one B_DOUT pin
that the second closure fixed.

.. figure:: r14_eco.png

   Revision B: the trace registers and port buffers stand in a column at the
   southern third of the east edge (lower right).

What the script did
-------------------

.. code-block:: text

   [INFO FLW-1005] Moved 66 trace pins to the east edge
   [INFO FLW-1007] Found 65 trace registers and 66 trace port buffers
   [INFO FLW-1009] Moved 50 of 65 trace registers to other clock leaves, 13 stay
     as their leaves' last sinks, the fullest of their 21 leaves drives 8 loads
   [INFO RSZ-0038] Inserted 24 buffers in 24 nets.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [INFO FLW-1011] Rerouting 265 nets
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0015] Inserted 5 diodes.

No trace register was hung on the SRAM clock branch (checked on the written
database: 65 registers, none on a ``sram_clock`` net). The repair inside the
script reported setup misses on 1,014 endpoints, which are the estimate of
nets that were still unrouted at that point. Sign-off's parasitics of the
finished layout show none (below).

Sign-off
--------

``make eco-signoff`` ran ``signoff run signoff/lsc_eco.toml -D variant=r14
-D base=r14_closed2 --record`` (91 minutes on 4 cores), then the three own
checks of revision B:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
           note: clock_tree: frozen.except allows 50 changes
           note: pins: frozen.except allows 66 changes
   PASS  equiv        6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   OPEN  mutants      1 of 2 items passed
   SIGNOFF OPEN lsc_eco (not signed off): 29 passed; open: mutants
   check_eco_share: PASS, 31 added and 135 moved of 33818 base cells is 0.49% (at most 3%)
   scan: PASS
   fourstate: PASS

Setup slack is +0.139 ns at the slow corner and hold slack +0.038 ns at the
fast corner. Sign-off counts 31 cells added, 135 moved, 10 resized, none
removed and 398 nets rerouted. The 135 moved are the 131 trace cells and 4
cells that legalization shifted. Five antenna diodes are among the added
cells. The mutant check is the base's open item, since the bench and RTL are
the same.

Before and after
----------------

Port slack in ns under revision B's budgets, from ``make eco-slack``, with
sign-off's parasitics of each layout (base: ``r14_closed2``).

.. list-table::
   :header-rows: 1

   * - Group
     - Slow, base
     - Slow, revision B
     - Fast, base
     - Fast, revision B
   * - Retirement inputs (3.65 ns), setup / hold
     - 1.149 / 0.383
     - 1.147 / 0.385
     - 2.553 / 0.115
     - 2.552 / 0.117
   * - Trace outputs (3.29 ns)
     - 2.843 / 0.328
     - 2.624 / 0.415
     - 3.447 / 0.096
     - 3.326 / 0.123
   * - ``trc_ready`` (3.29 ns)
     - 0.371 / 0.813
     - 0.442 / 0.907
     - 2.516 / 0.255
     - 2.533 / 0.300
   * - ``fault`` (3.29 ns)
     - 2.265 / 1.283
     - 2.267 / 1.282
     - 3.193 / 0.474
     - 3.194 / 0.473

The base column is revision A's layout timed against revision B's budgets,
so the table shows what the move did: the trace outputs lose 0.22 ns of
setup at the slow corner to the longer path from the replay unit, and
``trc_ready`` gains 0.07 ns. Every group keeps a margin.

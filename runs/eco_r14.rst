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

Run r4: CI from a clean build, and the checks on bad inputs
==========================================================

This run rebuilt the committed configuration from nothing with ``make clean``
and ``make ci`` (synthesis through global placement, the flow's checks and
sign-off's early run) on 8 threads, then ``make dplace report``. Its figures
equal those of run r3, since the flow is deterministic for a given input.

.. code-block:: text

   check_placed: 3_3_place_gp.odb passed
   check_floorplan: utilization at floorplan 53.2%, target 53% within 2.0
   check_floorplan: 20 hard and 6 partial keep-outs for 14 SRAMs
   check_floorplan: 910 pins on their edges
   check_floorplan: 4236 scan flops
   PASS  exceptions   3 of 3 items passed, 21 s
   PASS  constrained  19 of 19 items passed, 21 s
   PASS  sdc          23 of 23 items passed, 22 s
   SIGNOFF PARTIAL lsc (not signed off): 4 passed; not applicable: placement; ...
   ci: synthesis to global placement and checks in 173 s

.. list-table:: Run times on 8 threads
   :header-rows: 1

   * - Target
     - Time
   * - ``make ci`` from a clean build
     - 2 min 53 s
   * - ``make dplace report`` after it
     - about 3 min, of which 1 min is the global route of the report
   * - ``make place`` with every input touched but unchanged
     - 9 s (checks only)

A stage runs again only when the content of its inputs changes:

.. code-block:: text

   $ touch flow/lsc.sdc flow/pdn.tcl && make place
   stages: base is up to date with its inputs

Checks on bad inputs
--------------------

The checks were run by hand on a copy of the placed database with one SRAM
moved onto its neighbour and one cell's ``VDD`` pin taken off its net, and
with a copy of the SDC in which ``ft_in*`` is misspelt ``ftin*``:

.. code-block:: text

   [WARNING STA-0366] port 'ftin*' not found.
   check_placed: FAIL macro u_ring1.gen_bank\[0\].u_ram.u_sram is off the manufacturing grid
   check_placed: FAIL macro u_ring1.gen_bank\[1\].u_ram.u_sram overlaps u_ring1.gen_bank\[0\].u_ram.u_sram
   check_placed: FAIL macro u_ring1.gen_bank\[2\].u_ram.u_sram overlaps u_ring1.gen_bank\[0\].u_ram.u_sram
   check_placed: FAIL supply pin _16978_/VDD is not on a supply net
   check_placed: 4 failures in 3_3_place_gp.odb

The ``STA-0366`` line fails ``make place`` through the log scan in the
``checks`` target. An unconstrained endpoint and unconnected supplies were
caught for real in run r2, and the floorplan check's failure on a wrong pin
order is shown there too.

Not checked: the tree, routing, and the crossing entries, which need a whole
sign-off run on a routed database.

Run r24: fresh routes with Metal4 and Metal5 at 10%
===================================================

Run r23 with Metal4 and Metal5 reserved at 10% (between run r21's 15% and
run r23's 5%) for the fresh routes after each repair. Built with ``make
final VARIANT=r24 THREADS=8`` from run r21's placement and tree.

Global route
------------

The fresh routes took about a minute each (24.4% of the tracks) and ended
without overflow. Hold repair at global route added only 3 buffers (393 at
the tree stage). The estimate at the end of ``flow/route.tcl`` read
-0.822 ns with TNS -2.84 ns, on the same path as run r23: a chain of
``rebuffer`` cells that setup repair left between
``u_compare.compare_pointer[3]`` and ``u_ring0.write_count[7]``.

Detailed route
--------------

Detailed routing went from 21,469 violations to 843, 484, 391, 367, 248,
128, 97, 41 and 25, then stayed at 9 for several iterations: Metal2
shorts and spacing among four nets in a few microns at (1,204 to 1,210,
1,143 to 1,148) um, at the top of the feed-through band.

Detailed routing then cleared them: 0 violations after 3,159 s (release 1.3:
about 24 minutes), and the antenna rounds after it ended clean.

Closure and sign-off
--------------------

The closure stage read -0.40 ns (TNS -0.71 ns) from sign-off's parasitics
before repair, against -0.822 ns estimated at global route on the same
path. ``repair_design`` found 3 transition misses, setup repair ended at
-0.210 ns on ``u_ring0.write_count[7]`` (the rebuffer chain), hold repair
added 59 buffers, and 262 nets were rerouted clean. The fill ran as usual.

``signoff run --only timing,size,placement,routing,power`` on
``r24_closed`` (not a whole run, no DRC, no revision B):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r24
     - Release 1.3
   * - Setup, slow corner, functional mode
     - -0.382 ns, 2 endpoints (``u_ring0.write_count[7]`` and ``[6]``,
       behind the rebuffer chain); next +0.086 ns
     - +0.111 ns
   * - Hold, every corner and mode
     - +0.044 ns (fast)
     - +0.042 ns
   * - Electrical (Liberty and the new SDC limits), clocks, constraints,
       exceptions, routing, placement
     - pass
     - pass (without the SDC limits)
   * - Clock pin slew, typical corner
     - 70 ps
     - 84 ps
   * - Cell area
     - 659,308 um2
     - 648,779 um2
   * - Power on the workload
     - 77.3 mW
     - 75.2 mW

``make check-clock-tree`` passes at both corners in both modes on sign-off's
parasitics of ``r24_closed``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Register skew
     - 0.203 ns (2.447 to 2.650)
     - 0.091 ns (1.012 to 1.104)
   * - Worst transition in both trees
     - 0.175 ns
     - 0.087 ns
   * - SRAM advance
     - 1.081 to 1.274 ns
     - 0.454 to 0.531 ns

Cells by class, counted by instance name on both closed databases (clock:
the tree builder's, the trunk's and the SRAM branch's cells; hold: the hold
buffers; repair: every other buffer and delay cell that synthesis did not
place): clock 1,562 (release 1.3: 1,301), hold 568 (1,493), repair 11,105
(9,559), 34,256 cells in all (33,374). The balanced tree cut the hold buffers
by 62%. The trunk, the 103 pad buffers and the repeated SRAM branch add 261
clock cells, and the transition limit and the long-wire repair add 1,546
repair buffers, 1.6% of cell area and 2.8% of power.

.. figure:: r24_tree.png

   Register tree of run r24 by level on the closed block, for comparison
   with release 1.3's (``runs/release_1_3_tree.png``).

Left open: the rebuffer chain (run r25 tried to remove it), revision B,
the whole sign-off run with the decks, and a clean ``make signoff``.

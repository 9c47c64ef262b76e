Run r18: the stray rule, regions cut at gaps
============================================

Run r17's placement (``3_place.odb`` copied), with the fixes that r17's tree
called for: a dummy load is no buffer for the stray rule, and the leaf paths
of the SRAM branch start without a lead repeater. Built as variant t3 with
``make groute THREADS=8``.

Tree
----

The stray rule moved 4 registers instead of 29. From
``scripts/check_clock_tree.tcl`` on ``4_1_cts.odb``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Register skew
     - 0.168 ns (2.284 to 2.451)
     - 0.075 ns
   * - Worst transition in the tree
     - 0.159 ns
     - 0.071 ns
   * - SRAM advance
     - 0.917 to 1.093 ns
     - 0.386 to 0.462 ns (6 pins below 0.4)

Three register tree delay cells, 391 hold buffers at the tree stage, setup
+0.16 ns and hold +0.05 ns there.

.. figure:: r18_tree.png

   Register tree of run r18 by level at the tree stage.

Global route
------------

The incremental reroute after the long-wire repair stalled as in r17 (1,394
buffers on 787 long wires; stopped after 10 minutes in the maze router). In
r17's first route, the edges still overflowing after ten iterations lay at
the top of the feed-through stage in the spine (y = 1,116 to 1,130 um), and
after five iterations also in east channel 1. About twenty trunks of the
register tree, one for each region, ran side by side up the spine there.
The cause of the stall itself was not found.

Fixes in run r19, which remove both candidates: one trunk up the spine with
a tap at each height where branches leave it, and a fresh global route
after each repair in ``flow/route.tcl`` in place of the incremental one.

Run r19: one trunk up the spine, fresh global routes
====================================================

Run r17's placement, with one register trunk up the spine: a tap at each
height where branches leave it (8 taps), the parts in the south band fed
from the hub, and each branch with a repeater beside its tap.
``flow/route.tcl`` routes every net afresh after each repair. Built with
``make groute VARIANT=r19 THREADS=7``.

Tree
----

From ``scripts/check_clock_tree.tcl`` on ``4_1_cts.odb``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Register skew
     - 0.389 ns (2.451 to 2.840), over the limit
     - 0.153 ns
   * - Worst transition in the tree
     - 0.159 ns
     - 0.071 ns
   * - SRAM advance
     - 1.180 to 1.357 ns (above 1.3)
     - 0.491 to 0.568 ns

The balance had left the group means within 2.578 to 2.691 ns, but 174 pad
buffers stood stacked on the roots when it measured them. Legalized, with
the SRAM branch built after the balance, the gated log registers came
0.2 to 0.3 ns late (group means up to 2.958 ns). 411 hold buffers at the
tree stage.

.. figure:: r19_tree.png

   Register tree of run r19 by level at the tree stage.

Global route
------------

The fresh routes worked: each took about 2.5 minutes, and no reroute
stalled. The estimate read -0.50 ns at the start of ``flow/route.tcl`` and
setup repair ended at -0.206 ns (``u_ring0.write_count[7]``). The route after
hold repair ended with 2 overflowing edges on Metal5, and ``global_route``
stopped the stage with GRT-0116.

Fixes in run r20: the SRAM branch is built before the balance, each balance
round starts from legal places, and a clock gate waits while its gate
group's root is still short, so that the gates share their padding.

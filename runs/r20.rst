Run r20: the balance on legal places
====================================

Run r17's placement, with the SRAM branch built ahead of the region
balance, a legalization at the start of each balance round, and shared
padding for the clock gates. Built with ``make groute VARIANT=r20
THREADS=7``.

Tree
----

103 pad buffers (174 in r19). From ``scripts/check_clock_tree.tcl`` on
``4_1_cts.odb``, which passes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Register skew
     - 0.186 ns (2.450 to 2.635)
     - 0.082 ns
   * - Worst transition in the tree
     - 0.159 ns
     - 0.071 ns
   * - SRAM advance
     - 1.087 to 1.263 ns
     - 0.456 to 0.533 ns

Setup +0.16 ns and hold +0.05 ns at the end of the tree stage, with 393 hold
buffers there. The longest tree nets are trunk stretches of up to 567 um
with one load each. Inside the regions no buffer drives a load farther than
a cluster away.

.. figure:: r20_tree.png

   Register tree of run r20 by level at the tree stage. The trunk runs up
   the spine with its taps, and each channel and band has its own tree.

Global route
------------

Setup repair in ``flow/route.tcl`` ended at -0.112 ns on
``u_apb.cfg_hold[0]`` at its scan enable pin, a path that the flow times on
the functional period because ``scan_en`` stays free in the flow, and that
sign-off holds by case analysis. 113 hold buffers went in at global route.
The route after hold repair ended with 1 overflowing edge on Metal5 and
stopped the stage with GRT-0116, as in r19.

Fix in run r21: each fresh route in ``flow/route.tcl`` goes on with its few
overflowing edges (``-allow_congestion``) and reports them, and detailed
routing clears them. Run r21 is r20 built from synthesis with 8 threads, as
``make signoff`` builds it; its placement and tree equal r20's.

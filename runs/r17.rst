Run r17: a register tree by region, judged at the tree and global route
=======================================================================

Question
--------

Release 1.3's register tree (run record of release 1.3, review item R6-1)
reaches a register skew of 0.709 ns and a 0.880 ns edge inside the tree,
because one H-tree over the die puts branch points on the SRAMs and their
buffers in the channels, far from their leaves. Run r17 asks whether a tree
built inside each region of the floorplan, fed by repeated trunks from a hub
beside the clock port and balanced at the region roots, holds the skew and
the clock transition at the tree. It also carries the transition limits of
the constraints (0.75 ns on data, 0.30 ns on the clock trees) and the layer
RC taken from sign-off's extraction (review item R6-3).

Built by ``make groute VARIANT=t2 THREADS=6`` from synthesis. The SRAM
branch already had its repeated paths (the mirror of the sources was
refreshed before the tree stage).

Tree
----

``flow/tree.tcl`` found the regions south (712 registers), spine (352), west
(477), east (510) and six channels (62 to 122), cut them into 20 parts and
fed each part's root over a trunk of its own from three hub buffers.
``flow/cts.tcl`` padded the parts with 91 ``sg13g2_buf_2`` (group means
1.322 to 2.126 ns before, 2.067 to 2.173 ns after, at placement).

From ``scripts/check_clock_tree.tcl`` on ``4_1_cts.odb`` (placement
estimate):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Register skew
     - 0.256 ns (2.284 to 2.539)
     - 0.109 ns
   * - Worst transition in the tree
     - 0.159 ns
     - 0.071 ns
   * - SRAM advance
     - 0.829 to 1.010 ns
     - 0.348 to 0.426 ns (below 0.4)

Setup +0.16 ns and hold +0.05 ns at the end of the tree stage, with 404 hold
buffers there.

.. figure:: r17_tree.png

   Register tree of run r17 by level at the tree stage
   (``make clock-tree-map``).

Global route
------------

The first global route ended without overflow (25.8% of the resources). The
estimate at the start of ``flow/route.tcl`` read -1.81 ns, after the
platform repair had started from -3.86 ns. ``repair_design`` with the
400 um bound buffered 895 long wires (1,620 buffers), and the incremental
reroute after it had not ended after 17 minutes, in the maze router. The run
was stopped there.

Found
-----

* Three causes of skew were read from the tree. The leaves that carry one of
  the tree builder's dummy loads were taken for trunk nets by the stray
  rule of ``flow/cts.tcl``, so their registers went one level down
  (0.18 ns late; 29 registers moved). A region with a gap in it (the feed-through
  stage in the spine) got leaves 600 um wide. The SRAM advance at the fast
  corner fell under its window, since the register tree delay stopped at
  three cells.
* Fixes in run r18: dummy loads are no buffers for the stray rule, regions
  are cut at gaps of 100 um, up to six register tree delay cells, and the
  SRAM branch's leaf paths start without a lead repeater.

Run r28: the NWell gap mended on the release 1.4 block
======================================================

The release 1.4 run (commit 587ae4c) failed DRC rule NW.b at one place in
both revisions: two cleared filler stretches met across the NWell shared by
an R0 row and the MX row above it, and the NWell corners of ``place18694``
(ending at x 143.52 um) and ``input247`` (starting at x 144.48 um) stood
0.48 um apart, under 0.62 um. Commit 0495c6c adds ``mend_well_gaps`` to
``scripts/filler_trim.tcl``, after the trim: it fills each such gap in the
lower row with filler cells, so that the wells overlap.

Run r28 rebuilt the closure stage of revision A with the fix on a copy of
the release build's routed block (``base/6_final.odb``, ``6_final.sdc``,
``1_2_yosys.v``, with the route stage's stamps), by ``make closure
VARIANT=r28 THREADS=8``, ``make fill VARIANT=r28`` and ``signoff run
--only drc,lvs`` on ``r28_closed``. Revision B was not rebuilt.

Closure
-------

The closure did the release's work (41 chained rebuffer cells removed, 66
SRAM outputs buffered, 59 hold buffers, 266 nets rerouted), then the trim
removed 177,460 of 359,124 filler cells in 807 stretches, as in the
release, and mended one NWell gap of 0.48 um at (143.52, 544.32) um with
one filler cell.

DRC and LVS
-----------

``signoff run --only drc,lvs`` on ``r28_closed`` (862 KLayout rules of
the main, extra and density decks, as in the release run): the only marker
is TM2.c (the 'tool:' row); NW.b is gone. LVS passes (10 of 10 items), and
sign-off's database-to-GDS items pass. The density figures equal the
release's to the hundredth of a percent. Timing, the fill timing bound,
revision B and the views were not run on r28; the closure's timing work is
the release's, and the one added filler cell carries no signal.

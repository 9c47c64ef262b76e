Run r22: incremental routes after setup and hold repair
=======================================================

Run r21's placement and tree (``4_cts.odb`` copied), with only the route
after the long-wire repair fresh and the routes after setup and hold repair
incremental again, to keep the feed-through nets off the detours of run
r21's last fresh route. Built with ``make groute VARIANT=r22 THREADS=8``;
stopped in detailed routing once the estimate was read.

The fresh route took 2.3 minutes and ended without overflow. Setup repair
then inserted buffers and resized cells, hold repair inserted 189 buffers,
and the two incremental routes followed. The estimate at the end of
``flow/route.tcl`` read -1.59 ns (TNS -26.1 ns). The worst paths had moved
to the CRC paths of both signature units (``u_ring0.read_data[190]`` to
``u_sig0.store_crc[10]``, -1.594 ns, and ``u_ring1.read_data[182]`` to
``u_sig1.store_crc[17]``, -1.562 ns), whose nets the incremental routes had
sent around the same crowded edges.

The routes of this block cross the top of the feed-through stage in the
spine, where the vertical edges hold 16 to 22 tracks and every route of runs
r21 and r22 left some overflowing. Fix in run r23: every route after a
repair is fresh again, and Metal4 and Metal5, which carry 17% of their
tracks, are freed from 0.15 to 0.05 for those routes.

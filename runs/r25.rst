Runs r25 and r26: removing the rebuffer chains at global route
==============================================================

Runs r23 and r24 ended global route with their worst path behind a chain
of 24 ``rebuffer`` cells that setup repair had strung between
``u_compare.compare_pointer[3]`` and ``u_ring0.write_count[7]`` (about
0.12 ns each), and run r24's closure stage ended on the same path
(-0.210 ns in its setup repair). Run r25 tried, in ``flow/route.tcl`` after
setup repair, to remove every ``rebuffer`` cell that drives or is driven by
another one and to repair setup again. Built with ``make groute
VARIANT=r25 THREADS=4`` from run r21's placement and tree.

The script found 61 such cells. ``remove_buffers`` then stopped the stage
with signal 11 in ``grt::GlobalRouter::removeNet``, called from
``odb::dbNet::mergeNet`` while the global routes were still held. The
change was not kept.

Run r26 tried again with the global routes cleared first
(``grt::clear_route_guides``), since a fresh route follows anyway. Setup
repair had ended at -0.316 ns on the same path with the same 61 chained
cells, and ``remove_buffers`` stopped with the same signal 11 in
``grt::GlobalRouter::removeNet``: the router keeps its callback on the
nets after the guides are cleared. Not kept either. Left for the next
attempt: removing the chains in a session without the global router's
callbacks (for example on the closure stage's database, whose touched nets
are rerouted), or keeping setup repair from building them (its
``-sequence`` of moves without the buffer move).

Run r25: removing the rebuffer chains at global route
=====================================================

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
change was not kept. Clearing the global routes (``grt::clear_route_guides``)
before the removal, since a fresh route follows anyway, is the next attempt.

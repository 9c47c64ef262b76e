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
128, 97, 41 and 25, then stayed at 9 for the following iterations: Metal2
shorts and spacing among four nets in a few microns at (1,204 to 1,210,
1,143 to 1,148) um, at the top of the feed-through band.

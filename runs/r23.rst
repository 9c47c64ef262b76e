Run r23: fresh routes with Metal4 and Metal5 freed
==================================================

Run r21's placement and tree, with every route after a repair in
``flow/route.tcl`` fresh again and Metal4 and Metal5 reserved at 5% instead
of 15% for those routes. Built with ``make final VARIANT=r23 THREADS=8``.

Global route
------------

Each fresh route took about 25 seconds and ended without overflow, with no
extra iteration (24.4% of the tracks). The estimate at the end of
``flow/route.tcl`` read -0.756 ns with TNS -3.10 ns (run r21: -0.98 and
-25.7 ns), and only 8 endpoints were negative, all behind
``u_compare.compare_pointer[3]``. That path carries a chain of 24
``rebuffer`` cells in series (each about 0.12 ns) that setup repair strung
on its way to ``u_ring0.write_count[7]`` and then left, as the sign-off
manual warns for this kit at size.

Detailed route
--------------

Detailed routing did not converge: 21,754, 9,494, 899, 364 violations in
its first iterations, then 338, 330, 317, 149, 131, 89, 87, 36 and 35
after about an hour, each iteration taking up to three minutes. The
violations are Metal2 shorts and spacing at the top of the feed-through
band (x = 1,100 to 1,300 um, y = 1,100 to 1,200 um; 331 of the 338 in the
report of iteration 5). The global router had used the extra Metal4 and
Metal5 there, and the vias down to the crowded Metal2 of the band could not
be placed. The run was stopped in detailed routing.

Run r21: fresh global routes to the end, routed and extracted
=============================================================

Run r20 built from synthesis with 8 threads (its placement and tree equal
r20's bit for bit), with every fresh route in ``flow/route.tcl`` allowed to
end with a few overflowing edges. Built with ``make final VARIANT=r21
THREADS=8``; stopped in the closure stage.

Global route
------------

The three fresh routes took 2.5, 3.9 and about 4 minutes. The one after
setup repair ended with 1 overflowing edge on Metal5, the last one with
none. The estimate at the end of ``flow/route.tcl`` read -0.98 ns
(TNS -25.73 ns), where setup repair had ended at -0.112 ns two routes
before, and the transition report listed feed-through nets at up to
3.23 ns.

The last fresh route had sent feed-through nets around the crowded top of
the feed-through stage (y = 1,100 to 1,150 um, where the congestion reports
of every route in this run put their overflowing edges). By the length of
their guides against the half-perimeter of their pins, 69 nets ran over six
times their span (none in release 1.3, whose worst was 5.7 times), for
example ``net762``, 221 um across and 2,628 um of guides from
``wire18908`` in the spine out to the west band and back, and an SRAM
clock trunk net (``sram_clock_channel_0_3_repeater_1_net``, 332 um across,
3,355 um).

Estimate against sign-off
-------------------------

On the same worst path (``ft_in[45]`` to ``u_ft.ft_out[45]``), the
estimate at global route gives -1.026 ns and sign-off's parasitics of the
routed block, before the closure stage, give -1.040 ns (functional mode,
slow corner, from the project's comparison of the two on ``5_1_grt.odb``
and ``6_final.odb``). The layer RC from extraction closes the gap of review
item R6-3 (0.66 ns in release 1.3) to 0.014 ns. Sign-off's worst 20
endpoints are the same feed-through paths and the CRC paths of the
signature units (-0.255 ns, ``u_sig1.store_crc[31]``).

Tree after routing
------------------

``scripts/check_clock_tree.tcl`` on the routed block before the closure
stage, with sign-off's parasitics of it (``r21/6_final.odb``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Register skew
     - 0.217 ns (2.444 to 2.660), within 0.35 ns
     - 0.092 ns
   * - Worst transition at a register clock pin
     - 0.109 ns
     -
   * - Worst transition in the trees
     - 0.618 ns at ``sram_clock_channel_0_3_repeater_2/A``
     -
   * - SRAM advance
     - 0.574 to 1.235 ns (4 pins below 0.7)
     - 0.163 to 0.510 ns

The register tree holds its targets after routing: skew 0.217 ns against
0.709 ns in release 1.3. The misses are on the SRAM branch alone, at the
channel of ring 0 that serves banks 5 and 6, whose trunk net the last fresh
route had detoured ten times its span (3,355 um of guides for 332 um), so
its two leaves arrive 0.5 ns late.

Closure
-------

The closure stage saw -1.00 ns and 79 transition misses on the real
detours. ``repair_design`` resized 31 cells and inserted 6 buffers, setup
repair ended at -0.362 ns (``ft_out[64]``), and the run was stopped.

Fix in run r22: the routes after setup and after hold repair, which touch a
few hundred nets, are incremental again, and only the route after the
long-wire repair stays fresh.

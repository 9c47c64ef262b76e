Run r16: a second setup repair after the hold reroute at global route
=====================================================================

Question
--------

Release 1.1 misses the agreement of the global-route estimate with
sign-off: the estimate at the end of ``flow/route.tcl`` reads -1.23 ns,
sign-off's parasitics of the routed block -0.569 ns (on
``u_replay.beat_index_q[0]`` to ``u_replay.beat_q[56]``, an ``a21oi_1`` on
126 fF), and the closure stage mends it (run record of release 1.1). The
log shows setup repair ending at +0.165 ns, then hold repair (21 buffers)
and a reroute, after which nothing repairs setup. Run r16 asks whether one
more round after that reroute (``repair_design`` with the 400 um bound,
``repair_timing -setup`` with the 0.2 ns margin, reroute, ``repair_timing
-hold``, reroute) brings the estimate and sign-off together.

Setting: ``LSC_FINAL_SETUP_REPAIR = 1`` (``flow/route.tcl``; off by
default, so that release 1.1 is built as before). Built by ``make final
VARIANT=r16 THREADS=8 LSC_FINAL_SETUP_REPAIR=1`` from run r15's placement
and clock tree (``4_cts.odb`` SHA-1 ``32e3038e...``, the same as release
1.1's).

Global route
------------

From ``5_1_grt.log`` of r16 (the first half equals release 1.1's log):

.. list-table::
   :header-rows: 1

   * - Step
     - Release 1.1
     - r16
   * - Setup repair, last WNS before the hold reroute
     - +0.165 ns
     - +0.165 ns
   * - Estimate after hold repair (21 buffers) and reroute
     - -1.23 ns
     - -1.23 ns
   * - ``repair_design`` on the new routes
     -
     - 309 long wires and 5 capacitance misses, 368 buffers on 314 nets
   * - Setup repair on the new routes
     -
     - -0.426 ns (``u_replay.beat_q[56]``) to +0.170 ns, 405 endpoints
       under the margin, 96 cells upsized, 26 buffers
   * - Hold repair
     -
     - 56 buffers (the feed-through's ``ft_out`` flops)
   * - Estimate after the last reroute
     - -1.23 ns
     - -1.04 ns, TNS -6.66 ns

Diagnosis: the incremental reroute itself moves the estimate. Each time
hold buffers are inserted and ``global_route -end_incremental`` reroutes,
the estimate falls by 1.2 to 1.4 ns, and in r16 the first such reroute
left 309 wires over the 400 um bound; the round repaired them and setup,
and the next reroute broke the estimate again. A second
round therefore does not converge at global route.

Detailed route, closure and sign-off
------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - r16
   * - Estimate at the end of global route
     - -1.23 ns
     - -1.04 ns
   * - Sign-off's parasitics of the routed block, before closure (closure
       log)
     - -0.57 ns, 1 endpoint
     - -0.79 ns, TNS -4.03 ns, 23 endpoints
   * - Closure stage's own figure at its end
     - +0.093 ns
     - +0.051 ns
   * - Sign-off setup of the closed block, slow corner
     - +0.089 ns
     - **-0.314 ns** (``u_ring1.read_data[93]`` to
       ``u_replay.beat_q[61]``)
   * - Sign-off hold, fast corner
     - +0.030 ns
     - +0.032 ns
   * - Repair and hold buffers (final report)
     - 9,560 and 1,486
     - 9,953 and 1,542
   * - Cells placed, utilization
     - 33,492, 58.3%
     - 33,930, 58.6%

``signoff run signoff/lsc.toml -D variant=r16_closed --only
parasitics,slack,electrical``:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   FAIL  slack        38 of 39 items passed
     fail setup/func/slow_1p08V_125C: -0.31423 ns (at least 0),
     u_ring1.read_data[93]$_DFF_PN0_/Q to u_replay.beat_q[61]$_DFFE_PN0P_/D;
     1 of 9999 endpoints miss, by 0.3142 ns in all

The failing path runs from ``rd_q`` of ring 1 through a chain of eleven
wire buffers (``wire15969`` to ``wire19810``, 0.60 ns clock-to-Q and
2.25 ns of buffered wire) into the replay unit. The closure stage's
``repair_timing`` could not buffer that driver (``RSZ-0075 makeBufferedNet
failed for driver u_ring1.read_data[93]$_DFF_PN0_/Q``), reached +0.051 ns
by its own count with the parasitics read before its changes, and
sign-off's extraction of the closed block reads -0.314 ns on this path.

.. figure:: r16_final.png

   Run r16 after the closure stage, from ``make final-report VARIANT=r16``.

Verdict
-------

Not adopted. The second round adds 393 repair buffers and 56 hold buffers,
narrows the gap between the global-route estimate and sign-off from 0.66
to 0.25 ns only because both got worse, and leaves a closed block that
fails setup at sign-off. The cause of the gap is the incremental reroute
after each repair, not the missing last repair; the next attempt should
keep the reroute from detouring (for example, route the repaired nets
with the guides of the nets they replace, or end with a repair on the
final routes that changes only cell sizes, which needs no reroute).
``LSC_FINAL_SETUP_REPAIR`` stays off by default.

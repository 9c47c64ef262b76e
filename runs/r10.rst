Runs r10 to r14: closing the r8 misses at global route
======================================================

These variants took the frozen RTL (2a3d1c8) through global route to judge
the fixes for the misses of variant r8 before any of them was routed. Each
started from synthesis on 8 or 4 threads and was judged by the flow's own
estimate after the last repair on the final global routes
(``flow/route.tcl``), which is what detailed routing follows.

Cause
-----

In r8 the worst setup paths were long wires left on small drivers. The
sign-off path to ``u_sig1.reg_crc[14]`` shows a ``buf_4`` on 787 fF and an
``xnor2_1`` on 134 fF:

.. code-block:: text

     3  787.0864    1.0889    0.4954    3.3218 ^ place12449/X (sg13g2_buf_4)
     4   27.2313    0.5376    1.7369    5.0587 v _22879_/Y (sg13g2_inv_1)
     1  134.1175    1.7176    1.3749    8.0819 ^ _22928_/Y (sg13g2_xnor2_1)
                                       -1.1490   slack (VIOLATED)

``place12449`` sits at x = 1,977 um and its loads at x = 1,153 um, a span
of 825 um, but its routed wire is 3,401 um long, 2,731 um of it on Metal5.
Its global route (3,751 um) runs out to x = 137 um and back. The ``ft_in``
net ``net474`` has 2,625 um for a span of 740 um. The global router had
needed 14 rounds of overflow iterations, and its congestion reports show
gcells with no horizontal capacity at all along the SRAMs' pin edges, where
the macros block Metal1 to Metal4 and a Metal5 supply stripe 4 um above
the edge took the rest. The repair at global route had run before the last
incremental routing and antenna repair: it ended at -0.017 ns, and the
flow's own estimate of the final global routes was -2.04 ns, which nothing
acted on.

Changes and their results
-------------------------

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Result
   * - r10
     - Feed-through stage in a fence region in the spine; SRAM leaf per
       macro; wire-length repair (400 um) at placement and after the last
       global route; Metal2 adjustment 0.5; ``-critical_nets_percentage 5``
     - Global placement diverged in the fence (GPL-0304). With the flops
       placed after global placement instead, the SRAM advance was
       0.907 ns without delay cells, and global routing did not converge:
       30 overflow iterations, then ``GRT-0273 Disabled NDR (to reduce
       congestion) for net: clk_core`` and a second round. Overflow was
       vertical, in the middle of the spine (x 1,000 to 1,270 um, y 600 to
       900 um, capacity 19 a gcell). Stopped.
   * - r11
     - Metal2 adjustment 0.3; SRAM Metal5 pairs every 40 um; SRAM root
       back in the spine on a ``buf_8``
     - 10 overflow iterations, no overflow left, WNS -0.71 ns before the
       last repair and -0.43 ns (TNS -0.83 ns) after it. SRAM advance
       0.768 ns without delay cells.
   * - r12
     - r11 without ``-critical_nets_percentage``
     - 10 overflow iterations, WNS -0.36 ns before the last repair and
       +0.17 ns after it, TNS 0, hold +0.05 ns, one capacitance miss
       (330 fF on a 300 fF pin). Metal5 usage 12.8% (r8: 18.6%), total
       wire 4.16 m (r8: 4.34 m). Routed on.
   * - r13
     - r11 with the SRAM Metal5 pairs moved 20 um off the macro edges
     - Stopped at global route once r12 showed that the critical-nets
       option costs 0.6 ns.
   * - r14
     - r12 with the SRAM Metal5 pairs 20 um off the macro edges, which is
       the committed flow
     - 10 overflow iterations, as in r12, so the stripe along the pin edge
       was not what held the router back.

The repair that counts is the one on the final global routes: 1,217
buffers in 883 nets for wires over 400 um, then setup repair with 0.2 ns of
margin, each followed by incremental routing and a fresh estimate.

What was not run
----------------

None of these variants was judged by sign-off. r10, r11 and r13 were
stopped at global route, and their figures are the flow's estimates.

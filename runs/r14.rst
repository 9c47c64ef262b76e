Run r14: routing, closure and sign-off of revision A
====================================================

Variant r14 is the committed flow on the frozen RTL (2a3d1c8): the SRAM
clock branch with a leaf per macro, the feed-through stage 495 um below the
north edge, the SRAM Metal5 pairs 20 um off the macro edges, Metal2 at a
routing adjustment of 0.3, and repair of every wire over 400 um at
placement and on the final global routes. It was routed on 8 threads, and
the closure stage then repaired it with sign-off's own parasitics. Its
closed database is ``r14_closed2``. (``r14_closed`` is the first closure,
before the SRAM output buffers were added, and is kept only as the
reference for the table below.)

.. figure:: r14_final.png

   Variant r14 after routing and closure (``r14_closed``): macros dark grey,
   flops blue, logic green, repair buffers orange, hold buffers ochre, clock
   buffers cyan. North is at the top. The band of flops across the spine,
   about a third of the way down, is the feed-through stage.

Routing
-------

Global routing needed 10 rounds of overflow iterations (r8: 14) and ended
with no overflow at 25% usage, 12.8% of it on Metal5 (r8: 18.6%). The last
repair on its routes buffered 1,217 nets and left the estimate at +0.16 ns
of setup slack and +0.05 ns of hold slack. Detailed routing ended with no
violation and no antenna fault.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Timed with sign-off's parasitics in the closure stage, before any repair,
the routed block had +0.13 ns of setup slack and -0.04 ns of hold slack
(both corners in one session), so the estimate at global route and
sign-off's figure now agree within 0.03 ns for setup. In r8 they differed by
1.1 ns.

Closure
-------

The closure stage (``flow/closure.tcl``, part of ``make final``) reads the
routed block and sign-off's SPEF for the slow and fast corners, repairs
slew, capacitance, setup and hold, legalizes only the new and resized
cells, and routes only the nets whose pins changed. Its first pass
(``r14_closed``) added 1 buffer and 2 hold buffers and rerouted 6 nets.
Sign-off then found one capacitance miss, which repair had not touched
because a macro drives the net:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
     u_ring1.gen_bank[2].u_ram.u_sram/B_DOUT[30] 64.51 fF (at most 64)

Its ``rd_q`` flop stood 195 um from the pin, on 226 um of wire. The stage now
puts an ``sg13g2_buf_2`` beside every SRAM output whose load stands more
than 150 um away (97 pins), and the second pass (``r14_closed2``) rerouted
200 nets to 0 violations. The first attempt used ``insert_buffer``, which
crashed in ``makeNewInstName`` on this flat block, so the buffers are made
with odb.

Sign-off
--------

``signoff run signoff/lsc.toml -D variant=r14_closed2 --record`` (81 minutes
on 6 cores) ends:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed, 4843 s
   OPEN  mutants      1 of 2 items passed
   SIGNOFF OPEN lsc (not signed off): 28 passed; open: mutants; not
     applicable: frozen, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``. The worst setup path at the slow
corner runs from ``u_ring1.read_data[167]`` to ``u_sig1.reg_crc[29]`` with
+0.139 ns. The flops' clock skew at the slow corner is 0.756 ns (insertion
1.925 to 2.681 ns), and this pair sees most of it: the launch clock arrives
at 2.807 ns and the capture clock at 2.081 ns, so 0.726 ns of the period is
lost to skew. The launching leaf ``clkbuf_leaf_137`` hangs on 555 fF of
level-6 tree wire and takes 0.834 ns. The tree was not rebalanced in this
run, so that slack is still to be won. The second path, in the replay unit
(``beat_index_q`` to ``beat_q``), loses 0.315 ns the same way.

The own checks on the same database: floorplan, scan shift (8 chains), the
four-state reset check, TopMetal2 and current density pass (current
density judges all 278,323 VDD and 266,472 VSS rows, worst Metal1 0.25 mA/um
against 1). The clock-tree check passes at the slow corner (SRAM advance
0.895 to 1.050 ns, south-east leaves at 6 sinks at most) and fails at the
fast corner, where 12 of 28 SRAM clock pins are 0.336 to 0.398 ns ahead of
the mean flop arrival against its window of 0.4 ns. Sign-off's hold check
at the fast corner passes on every SRAM pin, so the window's lower bound,
an estimate from the clock plan's review, is stricter than the timing it
stands for. It stays open in ``signoff/pending``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r8 sign-off
     - r14_closed2 sign-off
   * - Setup WNS, slow corner, func
     - -1.149 ns, 36 endpoints
     - +0.139 ns
   * - Hold WNS, every corner
     - -0.178 ns at fast, 4 endpoints
     - +0.040 ns at fast
   * - Slew and capacitance misses
     - 10 and 22 pins
     - 0 and 0
   * - DRC
     - 262 markers of NW.b1 (r7)
     - 0, every deck
   * - SRAM advance, slow corner
     - 0.18 to 0.9 ns
     - 0.895 to 1.050 ns
   * - Static IR drop, VDD and VSS
     - 0.17% and 0.18%
     - 0.21% and 0.13%
   * - Power, typical corner
     - 72.3 mW (r7)
     - 75.2 mW
   * - Cells as placed
     - 31,656
     - 33,813

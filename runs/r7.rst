Run r7: first pass to GDS and a whole sign-off run
==================================================

This run took the RTL with ``LOG_ENTRIES`` = 10 from synthesis to
``6_final.gds`` and through ``signoff run`` in both modes. It ran twice. The
first pass (variant r7) used the platform's wire parasitics and the RTL of
06:29. The second (variant r8) used the RTL of 07:10, which changed the read
handshake in ``lsc_cdc``, with the two flow fixes below. Variant r8 is the
result that this record signs.

.. figure:: r7_final.png

   Variant r8 after routing: macros dark grey, flops blue, logic green, repair
   buffers orange, hold buffers ochre, clock buffers cyan.

Flow
----

You rebuild it with ``make final VARIANT=r8`` and judge it with ``signoff run
signoff/lsc.toml -D variant=r8 --out build/signoff/r8``. ``make signoff`` does
both for the base variant and then runs the own checks of ``OWN_CHECKS``.

.. list-table:: Stage times of variant r8 (4 threads)
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis to detailed placement
     - 4 min
   * - Tree and timing repair
     - 2 min
   * - Global route with repair and antennas
     - 13 min
   * - Detailed route
     - 24 min (15 min on 8 threads for r7)

Detailed routing ended with no violation in both variants, and the antenna
check found no net over its ratio after 110 diodes at global route and 62
after detailed routing. Global routing had no overflow:

.. code-block:: text

   Total          1791095        502521           28.06%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 4339627 um
   [INFO DRT-0199]   Number of violations = 0.

Two fixes between the variants
------------------------------

The platform's layer capacitances are those of a correlation on small blocks.
Extraction of the t3 layout gave about the same value on Metal2 to Metal4
and 0.19 fF/um on Metal5, where the platform has 0.086. The long east-west
wires over the SRAMs run on Metal5, so repair saw them at less than half of
their load. In r7 a flop drove 621 fF and an ``o21ai_1`` had a 3.6 ns slew,
and sign-off found a setup WNS of -2.42 ns where the flow had estimated
-0.42 ns at global route. ``flow/setup.tcl`` now sets the extracted values
times 1.12, the slow corner's factor.

The tree builder had left 77 flops on trunk nets among leaf buffers, one of
them at the end of a 0.6 mm wire with a 932 ps clock slew. ``flow/cts.tcl``
now gives such flops a leaf of their own (107 in r8).

Timing
------

.. list-table:: Worst slack at each stage (ns, slow corner for setup)
   :header-rows: 1

   * - Variant and stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - r7, after the tree (estimated)
     - -0.06
     - 
     - +0.09
   * - r7, global route (estimated)
     - -0.42
     - -0.68
     - 10 misses
   * - r7, sign-off
     - -2.42
     - -92.0
     - -0.083 (fast)
   * - r8, after the tree (estimated)
     - -0.10
     - 
     - +0.09
   * - r8, global route (estimated)
     - -2.04
     - -22.1
     - 5 misses
   * - r8, sign-off
     - -1.149
     - -8.8
     - -0.178 (fast)

In r8 the shift mode meets setup at both corners, and func setup misses on
36 endpoints at the slow corner. The worst path runs from ``rd_q`` of ring 1
into the signature CRC of ``u_sig1``, through a ``buf_4`` that drives 787 fF
and an ``xnor2_1`` that drives 134 fF:

.. code-block:: text

   3  787.0864    1.0889    0.4954    3.3218 ^ place12449/X (sg13g2_buf_4)
   4   27.2313    0.5376    1.7369    5.0587 v _22879_/Y (sg13g2_inv_1)
   1  134.1175    1.7176    1.3749    8.0819 ^ _22928_/Y (sg13g2_xnor2_1)
                                      -1.1490   slack (VIOLATED)

The feed-through misses too. Its input buffers at the north edge drive up to
451 fF towards the flops near the south edge, which is the electrical
check's worst load. Hold misses on four ``A_DIN`` pins of
``u_ring0.gen_bank[0]`` by up to 0.18 ns at the fast corner.

Clock tree
----------

.. list-table:: Variant r8 from sign-off's parasitics
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Mean flop insertion, ``clk_core``
     - 2.32 ns
     - 0.95 ns
   * - Mean flop insertion, ``pclk``
     - 0.58 ns
     - 0.24 ns
   * - SRAM clock arrival (late, 28 pins)
     - 1.47 to 2.25 ns
     - 0.58 to 1.03 ns
   * - Worst SRAM clock slew
     - 190 ps
     - 

The branch tuning after the tree measured an advance of 0.84 ns. After
routing, 22 SRAM clock pins arrive 0.6 to 0.8 ns before the mean flop at the
slow corner, but the lower two leaves of ring 0 (strips 1 to 3 of ring 0)
arrive 0.5 ns after the other leaves and leave those six pins only about
0.2 ns early. This is also why the hold misses sit on ``u_ring0.gen_bank[0]``.
The branch from the ring 0 buffer should drive each leaf on its own wire.
Sign-off's clock check passed (slew at most 150 ps at typical, port registers
near the mean).

The tree has 1,312 clock cells, of which about 150 are the tree builder's
dummy loads, against 1,672 buffers in the first tree of run r5. It has 1,453
hold buffers at a 0.1 ns margin after the tree and 2,628 in all at the end.

.. list-table:: Cells of variant r8
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
   * - Macros
     - 14
     - 1,347,733
   * - Flops (scan)
     - 4,631
     - 294,087
   * - Clock gates
     - 10
     - 308
   * - Ties
     - 491
     - 3,563
   * - Repair buffers
     - 6,523
     - 66,320
   * - Clock cells
     - 1,312
     - 27,648
   * - Hold buffers
     - 2,628
     - 43,103
   * - Logic
     - 15,875
     - 173,146
   * - Antenna diodes
     - 172
     - 936
   * - Total placed
     - 31,656
     - 57.1% of the core

The die is 2,209.9 x 1,587.6 um.

Sign-off
--------

.. list-table:: Sign-off of variant r8
   :header-rows: 1

   * - Group
     - Result
   * - function
     - bench, coverage PASS; gatesim fails only on a stale pending row
       (``lsc:gatesim:*/test=resets``, which now passes); mutants OPEN at 25
       of 30
   * - logic
     - size, structure, equiv, rtl PASS; crossings PASS once
       ``u_apb.u_cdc.read_valid`` was listed (see below)
   * - timing
     - corners, parasitics, clocks, sdc, constrained, exceptions PASS; slack
       and electrical FAIL
   * - layout
     - placement, macros, grid, routing, antenna, power PASS; ir PASS at
       0.17% (VDD) and 0.18% (VSS)
   * - decks
     - lvs PASS; drc of r8 still running with the extra rules at the time of
       writing (r7: only NW.b1, see below)

The new ``read_valid`` register of ``lsc_cdc`` is written one cycle after
the read sample, at the same edge as the acknowledge, and held with the read
data, so it was added to the ``qualified`` entry of ``u_apb.u_cdc.read_data``.
A run of the crossing check alone then passed:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 17 s

The IR sources are the 609 crossings of the TopMetal1 stripes with the top's
TopMetal2 straps, taken east-west at a 150 um pitch with VDD from y = 75 um
and VSS from y = 150 um. ``scripts/power_sources.tcl`` writes them from the
floorplan, and they must be written again when the die changes.

The whole run of r7 took 88 minutes, 75 of them in the extra DRC rules,
which found nothing. The main deck found one rule broken:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 5266 s
           fail rule/NW.b1: 262 of '5.1.NW.b1 : Min. PWell width between NWell
           regions (different net) is 1.8 um' at (1253.92, 1534.68) in lsc ...

All markers lie along the west edges of the two SRAM columns, where the
macros' N-well reaches the edge and cells at the 2 um halo leave 1.76 um of
P-well. The halo is now 3 um. Variant h3 placed and legalized with it, and
variant r9 (``make final VARIANT=r9``, log ``build/flow/r9_final.out``)
carries it to GDS.

.. list-table:: Further figures of r7 from sign-off
   :header-rows: 1

   * - Figure
     - Value
   * - Mean clock arrival, ``clk_core`` slow, typical, fast
     - 2.31, 1.43, 0.95 ns
   * - Clock skew, port skew
     - 0.99 ns, 0.47 ns
   * - Power on the workload
     - 72.3 mW (macros 24.2, clock 12.7)
   * - Static drop
     - 2.2 mV (0.18%)
   * - Signal wire
     - 3.51 m, 239,707 vias, none on TopMetal1 or TopMetal2

.. list-table:: Failing items of r8, with their causes
   :header-rows: 1

   * - Item
     - Figure and cause
   * - ``lsc:slack:setup/func/slow_1p08V_125C``
     - -1.149 ns on 36 endpoints (TNS -8.8 ns), rd_q to the signature CRCs and the feed-through; repair left long wires on weak drivers (a buf_4 on 787 fF), so a repair round on the routed layout is next
   * - ``lsc:slack:hold/*/slow_1p08V_125C``
     - -0.089 ns, u_packer0.pair[26] to A_DIN[26] of u_ring0.gen_bank[0]; after routing the two lower SRAM clock leaves of ring 0 arrive 0.5 ns late, so strips 1 to 3 of ring 0 lose most of their advance
   * - ``lsc:slack:hold/*/typ_1p20V_25C``
     - -0.046 ns, the same A_DIN[26] path
   * - ``lsc:slack:hold/*/fast_1p32V_m40C``
     - -0.178 ns on 4 SRAM A_DIN endpoints of u_ring0.gen_bank[0] (TNS -0.19 ns), the same late clock leaves of ring 0
   * - ``lsc:electrical:slew/*/slow_1p08V_125C``
     - 10 pins up to 2.94 ns against 2.51 ns, on the feed-through wires from the ft_in input buffers, which repair did not split
   * - ``lsc:electrical:capacitance/*/slow_1p08V_125C``
     - 22 pins up to 451 fF against 300 fF, the ft_in input buffers (input474, input584) and long rd_q wires
   * - ``lsc:electrical:capacitance/*/typ_1p20V_25C``
     - 6 pins up to 404 fF against 300 fF, the same ft_in input buffers
   * - ``lsc:electrical:capacitance/*/fast_1p32V_m40C``
     - 3 pins up to 356 fF against 300 fF, the same ft_in input buffers
   * - ``lsc:drc:rule/NW.b1``
     - 262 markers in variant r7, 1.76 um of P-well between the SRAMs' N-well at their west edge and cells at the 2 um halo, against 1.8 um; the halo is 3 um from the next floorplan on

Own checks on variant r8
------------------------

These ran on ``6_final`` of variant r8 with sign-off's parasitics and current
files (``make check-clock-tree`` and the other targets of ``OWN_CHECKS``,
``VARIANT=r8 SIGNOFF_OUT=build/signoff/r8``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, 8 chains
     - PASS: 650 x 6 and 648 flops on ``clk_core``, 83 on ``pclk``, a
       walking 1 out after exactly the chain length
   * - Four-state reset, final netlist
     - PASS: no control output unknown after either reset
   * - TopMetal2
     - PASS: no shape in the block's 15 own cells
   * - Clock tree
     - FAIL: 6 SRAM clock pins of ring 0 banks 0 to 2 lead the mean flop
       arrival by 0.18 to 0.20 ns against 0.6 to 0.9 ns, and 3 south-east
       leaves drive 7 sinks against 6. ``clk_core`` insertion 2.05 / 2.32 /
       2.73 ns (min, mean, max), skew 0.68 ns at the slow corner
   * - Current density
     - FAIL: 14 TopVia1 rows of VSS at x 1,609 to 1,611 um in the current
       file match no via of the database. Every matched segment and via is
       within its limit, the worst Metal1 rail at 0.29 mA/um against 1

.. code-block:: text

   check_clock_tree: slow func: clk_core SRAM clock pins 28, advance min 0.183 mean 0.658 max 0.852 ns
   check_clock_tree: slow func: FAIL south-east leaf clkbuf_leaf_244_clk_core_regs/X at (1981, 327) drives 7 sinks, limit 6
   check_current_density: VDD Metal1: worst 0.2943 mA/um (29% of 1) at (1010.22, 839.16), 0 over
   scan chain 7: length 83, walking 1 out after 83 cycles, 167 bits compared, 0 mismatches

DRC of variant r8
-----------------

The main decks of variant r8 found the same 262 NW.b1 markers as r7 and
nothing else (``wells.lyrdb``; ``front`` and ``back`` empty). The run was
stopped while two of the six extra-rule decks were still running, so it has
no verdict line, and ``runs/signoff.csv`` still holds the figures of r7's
complete run. In r7 the extra rules found nothing. Variant r9, with the 3 um
halo, was stopped in detailed routing and has not been judged.

Not checked
-----------

No sign-off of r9 was run. Flat timing against a top and the stricter
antenna deck were not run.

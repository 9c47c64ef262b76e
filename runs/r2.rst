Run r2: the base configuration through the Makefile
===================================================

This run is the committed configuration (variant ``base``) built by
``make place``, ``make early`` and ``make dplace report``. It carries the fixes
of run r1 and is the first run held to the flow's own checks and to
sign-off's early run.

Checks
------

The first ``make place`` failed its checks, as it should have:

.. code-block:: text

   check_placed: FAIL Warning: There is 1 unconstrained endpoint. {u_apb.u_cfg_reset_sync.meta$_DFF_P_/D}
   check_placed: FAIL supply pin place8984/VDD is not on a supply net
   check_placed: FAIL 9340 more supply pins are not on a supply net

``presetn`` feeds the ``clk_core`` configuration copy as data, and a port
with only a ``set_max_delay`` leaves that endpoint unconstrained. Both reset
ports now have an input delay of 0 on their own clock, still under the
7.30 ns bound and with no hold check. The buffers that timing-driven
placement and repair add were never joined to the supplies, since ORFS calls
``global_connect`` only in its final report. ``flow/place.tcl`` now runs it
after global placement and after repair, and ``flow/cts.tcl`` after the tree.

Sign-off's early run then failed its ``sdc`` check on ports that the locked
budgets leave out: the drivers of the clocks, resets and test pins, and every
functional port in the ``shift`` mode. ``signoff/lsc.toml`` gives them entries
at the ``func`` budgets, and the scan ports entries for ``func`` at half the
core period. Afterwards:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 19 s
   PASS  constrained  19 of 19 items passed, 19 s
   PASS  sdc          23 of 23 items passed, 20 s
   SIGNOFF PARTIAL lsc (not signed off): 4 passed; not applicable: placement; ...

``make place`` took 2 min 56 s from the RTL, checks included, and
``make early`` 1.5 min more. With a wrong pin order and a wrong utilization
target, the floorplan check fails:

.. code-block:: text

   $ make -f $FLOW_HOME/Makefile ... LSC_PINS=build/flow/bad.pins FLOOR_UTILIZATION=60 run RUN_SCRIPT=scripts/check_floorplan.tcl
   check_floorplan: FAIL utilization 53.2% is off the target of 60%
   check_floorplan: FAIL pin c1_ret_valid[0] lies at 0.341 of the east edge, off its span 0.050 to 0.300
   check_floorplan: 227 failures in 3_3_place_gp.odb

(``bad.pins`` moves the core 1 group to the southern third of the east edge,
which the design does not have.)

Timing
------

.. list-table:: Slack at the slow corner, 5% derates, ideal clocks
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold (ns)
   * - Global placement
     - +0.59
     - 0
     - -0.58
   * - Detailed placement
     - +0.48
     - 0
     - -0.58

The worst setup path is the recovery of ``test_mode`` through the reset
bypass mux and the reset tree, which exists only while the flow leaves the
test pins free. The worst ``clk_core`` data path is the SRAM read, at
+0.53 ns:

.. code-block:: text

   Startpoint: u_ring0.gen_bank[6].u_ram.u_sram
   Endpoint: u_ring0.read_data[223]$_DFF_PN0_
   Corner: slow
      0.042    0.163    5.610    5.610 ^ u_ring0.gen_bank[6].u_ram.u_sram/B_DOUT[31]
                                 6.204   data arrival time
                       -0.347    6.733   library setup time
                                 0.529   slack (MET)

The clock to ``B_DOUT`` is 5.34 ns in the slow Liberty, 5.61 ns with the late
derate, so the read path is timed. Every hold miss is at an SRAM write input,
whose hold time is 0.87 ns at the slow corner:

.. code-block:: text

   u_ring1.gen_bank[5].u_ram.u_sram/A_DIN[1]    0.92    0.33   -0.58 (VIOLATED)

These wait for the tree, where the SRAM clock branch arrives early and hold
repair follows.

Congestion
----------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          375741        107152           28.52%             0 /  2 / 106
   Metal3          443234        149513           33.73%             0 /  0 /  0
   Metal4          378140         64093           16.95%             0 /  2 / 97
   Metal5          458187         54527           11.90%             0 /  0 /  0
   Total          1655302        375285           22.67%             0 /  4 / 203

All 187 overflowed tiles lie in the spine between y = 600 and 800 um and on
the strip ends beside it (red in the picture), on the vertical layers. The
spine carries the 144 feed-through wires from north to south beside the
signature trees, which global placement packs at the full target density of
0.60.

.. image:: r2_placed.png

Cells
-----

.. list-table:: Cells after detailed placement
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
   * - Macros
     - 14
     - 1,347,733
   * - Flops (scan)
     - 4,236
     - 269,003
   * - Clock gates
     - 8
     - 247
   * - Ties
     - 491
     - 3,563
   * - Synthesis buffers
     - 0 (1,716 removed at the floorplan)
     - 0
   * - Repair buffers
     - 4,788
     - 41,045
   * - Logic
     - 15,448
     - 168,714
   * - Placed
     - 24,985
     - 1,830,305

Ties: 462 of the 491 serve the SRAMs' constant inputs, 33 a strip, each
beside its group of pins, and the rest the feed-through flops' reset pins and
other constants. The stock repair would have made one a pin, about 3,700.

Utilization is 53.2% at the floorplan and 54.4% after placement. The
placed count, 24,985, is 81% of the 31,000 that the architecture's Size
section plans after the tree and hold repair.

Not checked: the tree, hold repair, routing and the crossing entries of
``signoff/lsc.toml``, which only a whole sign-off run judges.

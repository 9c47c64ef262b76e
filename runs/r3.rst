Run r3: lower placement density, placer's congestion mode off
=============================================================

Run r2 left 203 overflows in global route, all on the vertical layers of the
spine between y = 600 and 800 um, where the signature trees sit beside the
feed-through wires. Global placement had packed the trees at its target
density of 0.60, and its routability mode, which judges congestion by an
estimate that counts the demand of every net spanning a strip over that strip,
had made no change:

.. code-block:: text

   [INFO GPL-0042] Number of overflowed tiles: 22042 (33.26%)
   [INFO GPL-1012] Total routability artificial inflation: 0.00 (+0.00%)

This run lowered ``PLACE_DENSITY`` from 0.60 to 0.50, so that the trees spread
over more of the spine and its vertical tracks, and set
``GPL_ROUTABILITY_DRIVEN`` to 0. Both are now in ``flow/config.mk``.

.. code-block:: text

   $ make dplace report VARIANT=r3 PLACE_DENSITY=0.50 GPL_ROUTABILITY_DRIVEN=0

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          375741        112907           30.05%             0 /  0 /  0
   Metal3          443234        155870           35.17%             0 /  0 /  0
   Metal4          378140         66016           17.46%             0 /  0 /  0
   Metal5          458187         52556           11.47%             0 /  0 /  0
   Total          1655302        387349           23.40%             0 /  0 /  0

.. list-table:: Before and after, slow corner, 5% derates, ideal clocks
   :header-rows: 1

   * - Figure
     - r2 (0.60, routability on)
     - r3 (0.50, routability off)
   * - Global route overflow
     - 203
     - 0
   * - Wire length in global route (um)
     - 3,351,189 (r1)
     - 3,384,000
   * - Setup WNS after global placement (ns)
     - +0.59
     - +0.47
   * - Setup WNS after detailed placement (ns)
     - +0.48
     - +0.18
   * - Worst ``clk_core`` data path (ns)
     - +0.53
     - +0.40
   * - Hold (ns)
     - -0.58
     - -0.62
   * - Repair buffers
     - 4,788
     - 4,922
   * - Placed cells
     - 24,985
     - 25,119
   * - Global placement time (s)
     - 68
     - 60

The worst setup path is now the recovery of ``test_mode`` into the core 0
port registers, through the reset bypass mux, whose ``sg13g2_mux2_1`` drives
the reset tree with a slew of 1.15 ns:

.. code-block:: text

   Startpoint: test_mode (input port clocked by clk_core)
   Endpoint: u_packer0.ret_rec0_q[45]$_DFF_PN0_
        7    0.182    1.147    1.064    4.217 ^ _17687_/X (sg13g2_mux2_1)
        5    0.208    0.117    0.494    4.710 ^ place10347/X (sg13g2_buf_16)
   ...
   0.18 (MET)

This path exists only while the flow leaves the test pins free; in both
sign-off modes ``test_mode`` is a constant. Timing repair after the tree will
size the mux. The tightest ``clk_core`` paths are the packer's slot select
(+0.40 ns) and the store CRC of signature unit 1 (+0.51 ns).

.. image:: r3_placed.png

Not checked: the tree, hold repair and routing.

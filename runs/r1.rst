Run r1: first placement of the full RTL
=======================================

The first run took the full RTL through synthesis, the floorplan and
detailed placement with the stock ORFS stages and the project's hooks. It
decided three things: how the test pins are timed in the flow, how the
channel keep-outs reach detailed placement, and which congestion figure to
trust.

Synthesis and floorplan
-----------------------

Synthesis gave 21,529 cells, of which 1,713 are ABC buffers (removed at the
floorplan) and 4,238 are flops, all mapped to ``sg13g2_dfrbpq_1``. The
floorplan script sized the die from the netlist, with every flop counted at
the size of its scan twin:

.. code-block:: text

   [INFO FLW-0903] Cells 438800 um2, macros 1347733 um2, die 2192.64 x 1572.48 um
   [INFO FLW-0931] Side bands 233.4 um, south band 291.0 um, spine 300.3 um
   [INFO FLW-0922] Swapped 4238 flops for sg13g2_sdfrbpq_1
   [INFO FLW-0941] Made 491 tie cells of fanout 8 at most

Test pins on two clocks
-----------------------

Global placement reported a worst slack of -5.32 ns and a total of
-38,258 ns. Every failing path started at ``test_mode``:

.. code-block:: text

   Startpoint: test_mode (input port clocked by pclk)
   Endpoint: u_apb.u_cdc.snapshot_c1_reg[18]$_DFFE_PN0P_
   Path Group: path delay
                            10.00   10.00 v input external delay
   ...
   _17763_/X (sg13g2_mux2_1) -> rst_core_sync_n -> 5 buffers -> RESET_B

The flow leaves ``scan_en`` and ``test_mode`` free, and the SDC gave them an
input delay of 10 ns on ``pclk`` beside 2.92 ns on ``clk_core``. A path from
the ``pclk`` delay into a ``clk_core`` register is a crossing, and its bound of
7.30 ns was already spent by the input delay. The fix times the free test
pins on ``clk_core`` alone, so their paths into ``pclk`` registers are
ordinary crossings under the same bound. Timed again on the same placement,
the worst setup slack of ``clk_core`` was +0.60 ns at the slow corner and the
worst hold slack -0.58 ns with ideal clocks.

Channel keep-outs and the legalizer
-----------------------------------

Detailed placement failed:

.. code-block:: text

   Total Placement Failures:        333
   [INFO DPL-0034] Detailed placement failed on the following 333 instances:
   [INFO DPL-0035]  u_packer1.pair\[103\]$_DFFE_PN0P_
   [INFO DPL-0035]  u_ring1.read_data\[207\]$_DFF_PN0_

The channels between facing strips carry a partial blockage at 45% density,
which global placement honours. The legalizer takes every blockage as hard,
so it could not place the capture and pair flops that global placement had
put into the channels. The partial keep-outs are now removed once global
placement is done (``flow/place.tcl``), and the same run legalized with no
failure.

Congestion
----------

Routability-driven global placement reported a third of its tiles over
capacity and gave up after four rounds without inflating any cell:

.. code-block:: text

   [INFO GPL-0042] Number of overflowed tiles: 22042 (33.26%)
   [INFO GPL-1005] Routability final weighted congestion: 1.1611
   [INFO GPL-1012] Total routability artificial inflation: 0.00 (+0.00%)

Its estimate spreads each net's demand over its bounding box, and the SRAMs
leave only Metal5 free above them, so nets that span a strip count as
overflow there. A global route of the legal placement tells otherwise:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          375975        108484           28.85%             0 /  2 /  3
   Metal3          443234        153306           34.59%             1 /  0 /  1
   Metal4          378351         62849           16.61%             0 /  2 /  2
   Metal5          457934         56241           12.28%             0 /  0 /  0
   Total          1655494        380880           23.01%             1 /  4 /  6

The six overflows sit in one spot at the pin edge of a strip of ring 1.
Global route, not the placer's estimate, is the congestion figure from now
on.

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
     - 4,238
     - 269,130
   * - Clock gates
     - 8
     - 247
   * - Ties
     - 491
     - 3,563
   * - Repair buffers
     - 5,248
     - 52,610
   * - Logic
     - 15,554
     - 169,452
   * - Placed
     - 25,553
     -

.. image:: r1_placed.png

Macros are dark grey, flops blue, logic green, repair buffers orange and ties
red. The signature trees fill the spine, the log fills the south band, and the
port registers sit in the middle third of the west and east bands.

Not checked in this run: hold after the tree, the flow's own checks (written
after it) and sign-off's early run.

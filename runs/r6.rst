Run r6: scan chains, the clock tree and global routing
======================================================

These experiments prepared the first pass to GDS. They ran on the RTL with
``LOG_ENTRIES`` = 8, each in its own variant (t1 to t3), and were judged after
the tree and after global routing.

Scan chains
-----------

``flow/stitch.tcl`` now runs after global placement (``POST_GLOBAL_PLACE_TCL``).
It sorts the flops of each clock by place, cuts them into seven columns on
``clk_core`` and one chain on ``pclk``, and runs each chain north along one half
of its column and back south along the other, so that every chain starts and
ends at the south edge. Each ``scan_in`` and ``scan_out`` port gets a buffer
beside its pin. A chain whose last flop is the first stage of a synchronizer
swaps its last two links.

.. code-block:: text

   [INFO FLW-0962] Stitched 4153 flops on clk_core into 7 chains and 83 on pclk into 1

The scan ports are declared under ``[[inserted]]``, and the two ``[[allow]]``
entries for the unread ``scan_in`` and the constant ``scan_out`` were removed.

SRAM clock branch
-----------------

In run r5 the tree builder put the 28 SRAM clock pins and the eight log clock
gates on one macro tree and balanced it against the registers, so that the
SRAMs were clocked 0.09 ns after the mean flop. ``flow/tree.tcl`` now moves the
SRAM clock pins to a net of their own before the tree is built. After the tree,
``flow/cts.tcl`` drives them from eight ``sg13g2_buf_8`` leaves at the spine
end of each channel (strip 1 alone, then each facing pair), one buffer for each
ring and one root in the spine, fed from the ``clk_core`` port. Delay cells
are then added in front of the root until the advance at the slow corner lies
between 0.6 and 0.9 ns.

.. code-block:: text

   [INFO FLW-0982] SRAM clock advance 1.123 ns with 0 delay cells, flops at 2.236 ns
   [INFO FLW-0982] SRAM clock advance 0.923 ns with 1 delay cells, flops at 2.236 ns
   [INFO FLW-0982] SRAM clock advance 0.854 ns with 2 delay cells, flops at 2.236 ns

Leaves in the south-east corner (the eastern and southern thirds of the die)
with more than 6 sinks are split by a twin of their buffer on the same parent,
and a second pass splits every clock net that the tree left over the fanout
limit of 8 (the ``pclk`` root had 16 loads at a buffer distance of 200 um).

.. list-table:: Trees at the slow corner, estimated from placement
   :header-rows: 1

   * - Variant
     - Buffer distance
     - Mean flop insertion
     - Flop spread
     - SRAM advance
     - Clock buffers
     - Hold buffers
   * - r5 (first tree)
     - 100 um
     - 2.54 ns
     - 2.33 to 2.94 ns
     - -0.09 ns
     - 1,672
     - 1,489
   * - t1
     - 100 um
     - 2.60 ns
     - 2.30 to 3.04 ns
     - 0.83 ns
     - 1,131
     - 1,222
   * - t3
     - 200 um
     - 2.24 ns
     - 1.90 to 2.73 ns
     - 0.85 ns
     - about 950
     - 1,182

The clock buffer counts leave out the 144 dummy loads that the tree builder
adds for balance. The hold margin was raised from 0.03 to 0.1 ns. The tree
uses ``sg13g2_buf_8`` alone, with clusters of at most 8 sinks within 100 um.

Global routing
--------------

With the adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, t1
failed global routing with 35 overflowed edges, all at the mouths of the
channels between strips 2 and 3 and at the spine edges:

.. code-block:: text

   Metal3          323625        159415           49.26%             1 /  0 /  8
   Metal5          575364        151432           26.32%             2 /  0 / 25
   [ERROR GRT-0116] Global routing finished with congestion.

With 0.5 on Metal2, 0.3 on Metal3 and 0.15 above (t3) it routed without
overflow, and the wire length fell from 4.47 to 3.95 m:

.. code-block:: text

   Total          1742229        454955           26.11%             0 /  0 /  0

After repair at global route, t3 had a setup WNS of -0.86 ns (TNS -3.0 ns,
10 endpoints) and 2 hold misses. The worst path ends in ``u_sig1.reg_crc``,
where an ``xnor2_1`` drives a long wire with a 2 ns slew that repair did not
buffer. The setup skew to the latest flops (``u_packer1``, up to 3.4 ns at the
slow corner) is the next thing to look at in the tree.

The SRAM supply check in ``scripts/check_placed.tcl`` finds a via to Metal5 on
each of the 1,568 Metal4 supply columns of the 14 macros (40 ``VSS!``, 40
``VDD!`` and 32 ``VDDARRAY!`` each), in both orientations. On a copy that kept
only the vias in the lower half of each macro it failed on the ``VDD!``
periphery columns of the mirrored strips.

Not checked here: detailed routing, extracted timing and sign-off, which
run r7 covers.

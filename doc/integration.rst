Integrating Chemainus-LSC
=========================

``lsc`` is a hard block with 14 SRAM macros inside. You place it between the
two cores, with core 0 on its west edge and core 1 on its east edge, and the
flash prefetch bus passing through it from north to south.

Connections
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Interface
     - Edge
     - What you connect
   * - Core 0 retirement
     - west
     - The retirement stage of core 0, registered on ``clk_core``. The
       block never stalls the core.
   * - Core 1 retirement
     - east
     - The retirement stage of core 1.
   * - Feed-through
     - north to south
     - ``ft_in`` from the flash prefetch unit, ``ft_out`` to its consumer.
       The bus gains exactly one ``clk_core`` cycle.
   * - Trace
     - south, east end
     - The trace sink, a valid/ready receiver of 64-bit beats. It may hold
       ``trc_ready`` low for any time.
   * - ``fault``
     - south
     - The safety controller. ``fault`` is sticky until ``rst_core_n``.
   * - APB3
     - south, west of centre
     - The peripheral bus on ``pclk``.
   * - Clocks, resets, scan
     - south
     - See below.

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers, so
you can time the top against the block's Liberty model as it stands.

.. list-table::
   :header-rows: 1

   * - Ports
     - Base revision
     - ECO revision
   * - ``c0_ret_*``, ``c1_ret_*`` (input)
     - 2.92 ns
     - 3.65 ns
   * - ``ft_in`` (input)
     - 3.65 ns
     - 3.65 ns
   * - ``ft_out`` (output)
     - 3.29 ns
     - 3.29 ns
   * - ``trc_data``, ``trc_valid``, ``fault`` (output), ``trc_ready``
       (input)
     - 2.92 ns
     - 3.29 ns
   * - ``apb_*``
     - 10 ns
     - 10 ns
   * - ``scan_in``, ``scan_out`` (shift)
     - 10 ns
     - 10 ns

Every input is taken to be driven by an ``sg13g2_buf_4`` and every output to
drive 10 fF.

Clocks and resets
-----------------

``clk_core`` (7.30 ns) and ``pclk`` (20 ns) are asynchronous to each other.
In scan shift both run at 20 ns. Assert ``rst_core_n`` together with both
cores' resets, for at least 10 ``clk_core`` cycles. A checker reset alone
while the cores run makes the checker restart pairing at the next record of
each core, which raises ``fault`` if the cores were not at the same
instruction. Assert ``presetn`` for at least 3 ``pclk`` cycles. It returns
the configuration to its reset values on both clocks.

Test
----

Hold ``scan_en`` and ``test_mode`` at 0 in functional mode. For scan shift,
set both to 1. Chains 0 to 6 shift on ``clk_core`` and chain 7 on ``pclk``.
The SRAMs have their BIST inputs tied off, so the top's memory test must
reach them through the functional path.

Power
-----

The supply pins ``VDD`` and ``VSS`` are TopMetal1 stripes running north to
south. Connect them from TopMetal2 straps of the top. The block draws nothing
on TopMetal2, and it is designed for 2% static drop of its own, which leaves
1% of the 3% budget to the top's grid.

Hand-off views
--------------

Each revision is delivered with its GDS, LEF, Liberty timing model for the
slow, typical and fast corners, gate-level netlist, SPEF, SDC and the
pin-order file. The views are built by ``make handoff`` from the routed
database.

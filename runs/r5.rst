Run r5: a first clock tree, for the cell count
==============================================

Placement is this stage's goal, but the architecture's Size section counts
its 31,000 cells after the tree and hold repair, so ``make cts`` was run once on the base
configuration to measure them before ``LOG_ENTRIES`` is chosen. The tree and
its settings are not tuned yet.

The tree builder found the SRAM clock pins on their own net and the log's
gated clocks apart from the other registers:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk_core" for macros has 36 sinks.
   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 2585 sinks.
   [INFO CTS-0010]  Clock net "u_log.gen_entry\[7\].entry_clk" has 196 sinks.
   [INFO CTS-0010]  Clock net "pclk" has 83 sinks.

``flow/cts.tcl`` then read the SDC again with the tree built, so that the
port budgets count from the mean arrival, and repaired setup and hold:

.. code-block:: text

   [INFO RSZ-0094] Found 134 endpoints with setup violations.
       final |       0 |      47 |        1 |      0 |     0 |    +0.0% |   -0.036 |     -329.2 |       -0.1 |      5 | u_log.gen_entry\[1\].u_gate.u_gate/SCE
   [INFO RSZ-0046] Found 1034 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1489 hold buffers.
   worst slack max -0.04
   worst slack min 0.03

The five setup misses are ``scan_en`` into the clock gates' test enables, a
path that only the flow times, since both sign-off modes hold ``scan_en``
constant. Most hold buffers serve the SRAM write inputs, whose hold time is
0.87 ns at the slow corner. The early SRAM clock branch that the
architecture's section Clocks and timing describes would save most of them.

.. list-table:: Cells after the tree and hold repair
   :header-rows: 1

   * - Class
     - Cells
   * - Macros
     - 14
   * - Flops (scan)
     - 4,236
   * - Clock gates
     - 8
   * - Ties
     - 491
   * - Repair buffers
     - 4,977
   * - Clock buffers
     - 1,672
   * - Hold buffers
     - 1,489
   * - Logic
     - 15,448
   * - Total
     - 28,335

The total is 2,665 cells under the planned 31,000. A log entry costs 196
flops, its share of the read multiplexer and their buffers, about 500 cells
as the Size section estimates, so two more entries fit with about 1,600 cells to
spare. The clock buffer count is high for 4,300 sinks and should fall when
the tree is tuned.

Sign-off's structure and crossing checks were run on this database through a
copy of ``signoff/lsc.toml`` that names it in place of the final one. The
first pass listed 26 unread inputs, which the interface allows: address bits
1:0 and the write data above bit 7, since no writable register is wider. With
them under ``[[allow]]``:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 7 s
   PASS  crossings    9 of 9 items passed, 15 s
           note: mode shift only shifts scan chains, and was not searched
           note: listed with a reason, and not verified: other/rst_core_n

Not checked: clock skew and latency against sign-off's limits, routing.

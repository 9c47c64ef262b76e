Integrating Chemainus-LSC
=========================

``lsc`` is a hard block with 14 SRAM macros inside. You place it between the
two cores, with core 0 on its west edge and core 1 on its east edge, and the
flash prefetch bus passing through it from north to south.

Connections
-----------

The block comes in two revisions with the same function and netlist logic.
Revision A is the base. Revision B moves the trace port to the east edge
and takes the revised port budgets below, for the revised top floorplan and
the cores' next stepping. Every other pin stands in the same place in both.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Interface
     - Edge (A / B)
     - What you connect
   * - Core 0 retirement
     - west, 34% to 66% of the edge
     - The retirement stage of core 0, registered on ``clk_core``. The
       block never stalls the core.
   * - Core 1 retirement
     - east, 34% to 66%
     - The retirement stage of core 1.
   * - Feed-through
     - north and south, 43.5% to 56.5%
     - ``ft_in`` from the flash prefetch unit, ``ft_out`` to its consumer.
       The bus gains exactly one ``clk_core`` cycle, in a register stage
       about 495 um below the north edge.
   * - Trace
     - A: south, 88% to 98%. B: east, 12% to 30%
     - The trace sink, a valid/ready receiver of 64-bit beats. It may hold
       ``trc_ready`` low for any time.
   * - ``fault``
     - south, 42% to 43%
     - The safety controller. ``fault`` is sticky until ``rst_core_n``.
   * - APB3
     - south, 22% to 38%
     - The peripheral bus on ``pclk``.
   * - Clocks, resets, scan
     - south, 38.5% to 43%
     - See below.

Fractions count from the west end of the north and south edges and from
the south end of the west and east edges. The pin-order files give every pin
in order (``flow/lsc.pins`` for revision A, ``eco/lsc_eco.pins`` for
revision B), and the LEF of each revision places them. Counted by edge,
revision A has 144 pins on the north edge, 226 on the east, 226 on the west
and 314 on the south. Revision B has 292 on the east and 248 on the south.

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
In scan shift both run at 20 ns. ``pclk`` may stop between APB accesses
while ``rst_core_n`` is high, because checking, faults and replay run on
``clk_core`` alone, but it must run during ``rst_core_n`` and until a
configuration write has reached ``clk_core`` (``CFG_STATUS.BUSY`` reads 0). Assert ``rst_core_n`` together with both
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
south, 2.2 um wide at a pitch of 75.6 um. Connect them from TopMetal2 straps
of the top. The block draws nothing on TopMetal2, which is left entirely to
the top. Static IR drop is judged with a feed point wherever a TopMetal2
strap of the top would cross a TopMetal1 stripe, with the straps taken to
run east-west at a pitch of 150 um. The block is designed for 2% static drop
of its own, which leaves 1% of the 3% budget for each rail to the top's
grid. If your straps are further apart, the block's own drop grows.

Antennas
--------

Each gate that an input port drives has an antenna diode beside it, so the
block's side of every input pin is protected whatever metal your route to
the pin adds. The block's outputs are driven by its own cells, whose
diffusion protects your gates only through the metal that joins them, so
your gates on those nets need their own protection. Inside the block, the
antenna ratio of every gate is counted on the GDS with the SRAMs' own metal
and gates included (``make check-antenna-strict``).

Metal fill
----------

The block is handed over filled (specification, section Fill), in its GDS
view alone: Activ, GatPoly, Metal1 to Metal5 and TopMetal1 carry the kit's
fill inside the block, from 3 um inside its edge. **The top must not fill
over the block on any of these layers**, and must leave out the block's
area when it runs its own fill generator on them; the LEF abstract
obstructs the whole block on Metal1 to Metal5 and TopMetal1, which keeps a
LEF-driven fill out. TopMetal2 over the block is the top's: the block draws
nothing on it, fill included, and the top's TopMetal2 straps and fill may
cross it.

The kit's density rules were run on each filled revision by sign-off, and
every one passes inside the block except TopMetal2's global minimum, which
the top's straps and fill provide. It is judged again at the top over the
whole die.

Some long stretches of the standard-cell rows carry the kit's Activ and
GatPoly fill in place of filler cells (specification, section Fill). Their
rows have no cells there, and the Metal1 rails run on through them.

The block's timing views (Liberty, SPEF) come from the database without the
fill, so their port timing leaves the fill's effect out. The effect is
bounded by a run of the project's own (``make check-fill-timing`` and its
twins for revisions B and C): the largest loss of slack that the fill gives
any endpoint among the worst 100 paths of each path group, at the slow and
fast corners in both modes. The closure stage keeps 0.24 ns of setup slack
at the slow corner and 0.02 ns of hold slack at the fast corner for it, on
top of its own margins. The delivered layout (run r56, named in the README)
measures these bounds:

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup bound
     - Hold bound
   * - A
     - 0.2255 ns
     - 0.0067 ns
   * - B
     - 0.2669 ns
     - 0.0062 ns
   * - C
     - 0.2744 ns
     - 0.0067 ns

The setup bounds of revisions B and C exceed the closure's margin; both lie
at an endpoint inside the block with about 14 ns of slack in scan-shift
mode, whose nets the fill does not keep its distance from
(``signoff/pending``). Every endpoint that the check lists keeps positive
slack with the fill.
The bound takes in port paths only where they are among the worst 100 of
their group, so allow up to your revision's figures at the block's ports as
well when you time the top against the views.

Hand-off views
--------------

``make views`` builds the views of both revisions into ``build/views``: the
GDS, the LEF abstract (signal pins on their edges, supply pins on
TopMetal1), a Liberty timing model at the slow, typical and fast corners, the
gate-level netlist, SPEF at each corner, the SDC of each mode and the
pin-order file. Each Liberty model is written in a session with only its own
corner loaded, from constraints without a driving cell on any input, so that
the fast model carries the fast corner's clock-to-output. ``make
check-views`` holds the LEF, the models and the pin order to the same pins on
the same edges, and each model's port timing to within 10 ps of the routed
block's own timing at each budget group and corner.

The models leave out two things, which you must allow for at the top
(figures of revision A of release 1.5, from ``make check-views``):

- ``write_timing_model`` drops the block's 5% derates. Inside the block,
  input setup and hold are then short by up to 0.20 ns at the slow corner,
  0.12 ns at the typical corner and 0.09 ns at the fast corner
  (``apb_in`` slow and typical, ``trc_ready`` fast; in revision B
  ``trc_ready`` up to 0.21 ns slow).
- Each output gets only its late clock-to-output arc, so the top's hold
  check at the block's outputs reads the late arc, which is optimistic by
  up to 0.23 ns at the slow corner (``ft_out``).

Clock latency
-------------

Port budgets count from the mean clock arrival at the block's registers, so
the top's own clock must be balanced to it. From the same run, the trees
reach their sinks between these limits, counted from the clock port with no
driving cell, and the models carry them as their clock-tree arcs.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``clk_core``, earliest to latest sink
     - 1.11 to 2.43 ns
     - 0.72 to 1.57 ns
     - 0.50 to 1.11 ns
   * - ``clk_core``, mean arrival
     - 2.30 ns
     - 1.46 ns
     - 1.00 ns
   * - ``pclk``
     - 0.45 to 0.48 ns
     - 0.29 to 0.30 ns
     - 0.19 to 0.20 ns

The earliest ``clk_core`` sinks are the SRAM clock pins, which the block
clocks 1.080 to 1.194 ns ahead of the mean register arrival at the slow
corner and 0.441 to 0.498 ns ahead at the fast corner (own clock-tree
check, on sign-off's parasitics with the SDC's driving cell). Revision B
keeps the same tree (1.109 to 2.431 ns at the slow corner in its model).

Runs r51 and r52: antenna diodes at the SRAMs and the input ports
=================================================================

Release 1.6's GDS passed sign-off's antenna check and the kit's antenna
deck, but both miss two kinds of fault. ``check_antennas`` does not see the
metal and gates inside the SRAM macros, and the kit's deck counts a driver
or diode that joins the net anywhere, even through a metal above the layer
in question. ``make check-antenna-strict`` (``scripts/check_antenna_strict.py``)
runs a copy of the kit's deck, made at run time, in which each layer's ratio
is zeroed only where a diode or driver joins through that layer or one below
it. A rebuild of release 1.6 (the flow inputs of commit 58546a9, ``make
final THREADS=8``, in a separate copy) fails it on 11 gates of 4 nets:

.. code-block:: text

   antenna: Ant.b_Metal4 in lsc: ratio 243.8, gate at (1633.66, 669.65) to (1633.80, 670.39) um
   antenna: Ant.b_Metal4 in lsc: ratio 236.6, gate at (1605.10, 366.41) to (1605.23, 367.39) um
   antenna: Ant.b_Metal3 in lsc: ratio 211.2, gate at (1632.13, 1102.37) to (1632.26, 1103.35) um
   antenna: Ant.b_Metal3 in lsc: ratio 200.5, gate at (405.21, 1318.95) to (405.34, 1319.94) um
   antenna: 55 markers on 11 gates, Ant.b_Metal3 11, Ant.b_Metal4 11, Ant.b_Metal5 11, Ant.b_TopMetal1 11, Ant.b_TopMetal2 11

The first is the input of ``place16603`` (``sg13g2_buf_4``), on net
``net19686`` with two SRAM ``A_ADDR[2]`` pins, and the second lies inside
ring 1 bank 0's SRAM under its ``B_ADDR[5]`` pin (net ``net19827``). Every
one is on a net into SRAM inputs, and the SRAMs' own metal is what takes
them over the limit.

Run r51: diodes at the SRAMs
----------------------------

``flow/diodes.tcl`` puts an ``sg13g2_antennanp`` beside each SRAM input
that logic drives and beside each gate that an SRAM output drives, after
the repairs at global route (``flow/route.tcl``) and again after the
closure stage's repairs (``flow/closure.tcl``). The run restarted from the
tree stage of the rebuild above (same inputs up to it):

.. code-block:: text

   [INFO FLW-1070] Added 1176 antenna diodes at the SRAMs (1204 pins need one)
   [INFO RSZ-0038] Inserted 42 buffers in 42 nets.
   [INFO FLW-1070] Added 5 antenna diodes at the SRAMs (1204 pins need one)
   [INFO FLW-1070] Added 0 antenna diodes at the SRAMs (1204 pins need one)
   (closure)
   [INFO FLW-0991] Buffered 64 SRAM outputs beside their pins
   [INFO FLW-1070] Added 64 antenna diodes at the SRAMs (1204 pins need one)

The 42 buffers were not fanout splits: the log of that ``repair_design``
reports 42 slew misses, 5 capacitance misses and 5 long wires and no
fanout miss. It ran on the placement estimate, on which long wires that the
diodes do not touch read slower than on the global routes that the earlier
repairs used, and each buffer went in series on such a wire (run r54,
``runs/r56.rst``, found this and mends it). The strict count of r51's GDS leaves one
gate pair, a hold delay cell on an input port, just over the limit:

.. code-block:: text

   antenna: Ant.b_Metal4 in lsc: ratio 203.9, gate at (2191.82, 820.85) to (2191.95, 821.27) um
   antenna: 8 markers on 2 gates, Ant.b_Metal4 2, Ant.b_Metal5 2, Ant.b_TopMetal1 2, Ant.b_TopMetal2 2

The cell is ``hold19613`` (``sg13g2_dlygate4sd3_1``), the only load of port
``c1_ret_rec0[82]`` on the east edge. An input port's driver lies in the
top and joins only through the top's metal, so the pin and its route count
alone.

Run r52: diodes at the input ports
----------------------------------

The closure stage now also puts a diode beside each gate that an input port
drives (616 diodes). Run r52 is the closure of r51's routed block with that
change (``make final THREADS=8``, closure and fill only), then ``make
signoff`` with ``--record``.

Revision A's sign-off run ends SIGNOFF OPEN with only the mutant bar and
TM2.c open, as in release 1.6 (its lock check read N/A in the copy, which
has no lock beside it; CI's lock check passes). The strict count finds no
marker, and every own check passes:

.. code-block:: text

   [INFO FLW-1073] Added 616 antenna diodes beside the loads of input ports
   [INFO FLW-0990] Rerouting 897 nets
   antenna: 0 markers on 0 gates
   antenna: PASS, no marker
   check_clock_tree: slow func: ... delay past it mean 1.415 ns (budget 1.8)
   check_clock_tree: slow func: clock network power 10.54 mW on the workload (budget 12.0)
   fill_timing: setup bound 0.2250 ns (slow shift setup clk_core, u_compare.fault_pair[2]$_DFFE_PN0P_/D)
   fill_timing: hold bound 0.0072 ns (fast func hold clk_core, u_ring0.overrun$_DFF_PN0_/SCD)
   SIGNOFF OPEN lsc (not signed off): 26 passed; open: mutants, drc

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Run r51
     - Run r52
   * - Setup, slow corner
     - +0.511 ns
     - +0.644 ns
     - +0.644 ns
   * - Hold, fast corner
     - +0.029 ns
     - +0.028 ns
     - +0.029 ns
   * - Cell area
     - 599,106 um2
     - 606,255 um2
     - 609,608 um2
   * - Power on the workload
     - 70.84 mW
     - 70.93 mW
     - 70.93 mW
   * - Placed cells
     - 31,484
     - 32,719
     - 33,335
   * - Strict antenna count, markers (gates)
     - 55 (11)
     - 8 (2)
     - 0
   * - Clock skew, slow corner
     - 0.290 ns
     - 0.305 ns
     - 0.305 ns

Setup reads 0.13 ns better than release 1.6; the worst paths were not
compared, so the cause is not known. The fill's setup bound (0.2250 ns) stays within
the closure's 0.24 ns margin.

.. figure:: r52_final.png

   Revision A of run r52, closed and filled (the picture of ``make
   final-report``).

Revision B on r52's base ends SIGNOFF OPEN (mutants, TM2.c): setup
+0.645 ns, hold +0.030 ns, 609,836 um2, 71.07 mW, ECO share 0.42% (11
added, 130 moved, 1 resized), fill bounds 0.1631 / 0.0061 ns, and its strict
antenna count finds no marker. Revision C's fill ran out of memory in the
first attempt (the kernel killed the kit's generator at 17 GB resident while
other sign-off and fill jobs ran), and the GDS that the failed recipe left behind
looked up to date to make, so the Makefile now deletes a failed recipe's
target (``.DELETE_ON_ERROR``). Built again, revision C's strict antenna
count finds no marker, and its ECO rerouted 46 nets against 42 changed (4
held neighbours released). Its sign-off run had passed design, structure,
crossings, placement, grid, antenna, frozen, macros, routing, equivalence,
LVS, RTL, electrical and slack when this record was written; its DRC,
bench, power, IR and clock checks and its own checks had not reported, and
``runs/signoff.csv`` keeps release 1.6's rows for it.

Not run on r52: ``make census``, ``make check-views`` and the views,
``make release``, and revision B's clock-tree, TopMetal2 and current-density
checks.

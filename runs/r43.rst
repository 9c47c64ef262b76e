Run r43: revision A and B with spare cells
==========================================

Run r43 is the first layout with the spare cell stage (``flow/spares.tcl``),
built with ``make final THREADS=8`` from release 1.5's build of eb7d22c,
restarted at global placement since no earlier stage changed (commit
1747d1c's flow, before the Metal2 keep-outs above the spare pins and the
0.24 ns fill margin). Revision A's whole sign-off run and revision B's
(``make eco`` and its sign-off) followed, with the own checks of both.
``make final-checks`` of revision A was stopped: a later edit of the flow
made it start the route stage again, and the placement checks had already
passed inside the flow run. The stage databases from global route on were
lost to that restart, so ``make census`` was not run on this build.

The spares
----------

The stage placed 16 groups by k-means over the flop places and added 5 at
the farthest flop until every flop lay within 350 um of a group: 21 groups,
466 cells (two groups beside the APB registers hold two ``pclk`` flops
besides), 6,655 um2. The farthest flop lies 344 um from its group, the
farthest ``pclk`` flop 319 um from a group with ``pclk`` flops. Every group
has its own four ``tielo`` cells, 27 or 29 tied pins on them.

.. image:: r43_final.png

Spare groups are drawn in black, 6 um wider than the cells.

Results
-------

Both whole runs end in **SIGNOFF FAIL** on the record check alone, since
the spares moved two recorded figures beyond their 2% (setup slack +0.501
against +0.292 ns, and 9,774 excepted endpoints against 9,682). The mutant
bar and TM2.c stay open as before. Every other check passed in both:
equivalence with the spares present, gate-level simulation, electrical (no
fanout, slew or capacitance miss), DRC but TM2.c, LVS, antennas, IR drop,
routing, frozen (revision B).

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - Release 1.5, A / B
     - Run r43, A / B
   * - Setup, slow corner
     - +0.111 ns
     - +0.292 / +0.226 ns
     - +0.501 / +0.504 ns
   * - Hold, fast corner
     - 0
     - +0.051 / +0.052 ns
     - +0.075 / +0.074 ns
   * - Cell area
     - 635,000 um2
     - 592,792 / 593,046 um2
     - 598,295 / 598,529 um2
   * - Cells as placed
     - 
     - 30,996 / 31,012
     - 31,441 / 31,455
   * - Power on the workload
     - 74.5 mW
     - 70.54 / 70.70 mW
     - 70.79 / 70.95 mW
   * - Clock cells; clock nets over fanout 8
     - 1,200; 0
     - 1,068; 0
     - 1,064; 0 (A)
   * - Mean register delay past the shared part
     - 1.8 ns
     - 1.426 ns
     - 1.437 ns (A)
   * - Register skew, slow / fast
     - 0.35 ns
     - 0.253 / 0.174 ns
     - 0.264 / 0.214 ns (A)
   * - Worst tree pin, slow
     - 0.30 ns
     - 0.195 ns
     - 0.216 ns (A)
   * - SRAM advance, slow / fast
     - 0.7 to 1.3 / 0.4 to 1.6 ns
     - 1.080 to 1.194 / 0.441 to 0.498 ns
     - 1.116 to 1.223 / 0.455 to 0.517 ns (A)
   * - Clock network power
     - 12.0 mW
     - 10.45 / 10.58 mW
     - 10.50 / 10.62 mW
   * - Repair buffers (report_placed classes)
     - 9,400
     - 8,116
     - 8,067 (A)
   * - IR drop
     - 3%
     - 0.14%
     - 0.12%
   * - ECO share (B)
     - 3%
     - 0.46%
     - 0.45%
   * - Fill bound, setup / hold
     - the closure's margins (0.21, 0.02 ns)
     - 0.1955 / 0.0069 ns; B 0.1821 ns
     - 0.2226 / 0.0065 ns; B 0.2214 ns: **over the setup margin**

The spares cost 5,503 um2 of cell area (0.9%) and 0.25 mW, and setup did
not lose: it rose to +0.50 ns in both revisions, because the new placement
gave the closure stage more room on the worst path. The scan shift through
all 8 chains with the spare flops in them, the four-state reset, TopMetal2
and current density passed on revision A; revision B's scan and four-state
checks passed too.

What failed
-----------

The fill's setup bound grew to 0.2226 ns (A) and 0.2214 ns (B), both on
``u_sig0.reg_crc[21]``, over the closure's fill margin of 0.21 ns, so
``make check-fill-timing`` and ``make check-eco-fill-timing`` fail. The
slack left with the whole bound is still +0.28 ns, but the margin must hold
the bound, so the margin is now 0.24 ns (``CLOSURE_FILL_SETUP_MARGIN``).

Revision C was first tried on this base (record ``runs/r44.rst``).

Runs r40 to r42: the clean make signoff of c658c96, its closure stage again, and the candidate flow
===================================================================================================

Run r40 is one ``make signoff THREADS=8`` of commit c658c96, cloned into an
empty folder with an empty ``build/`` (VARIANT ``base``), started at
14:02:51 and ended at 16:28:44 (146 minutes, beside trial runs r36 to r39
and r41 on the same machine), then ``make check-views``,
``make check-eco-clock-tree``, ``make clock-tree-map``, ``make census``,
``make region-paths`` and ``make compare-parasitics`` (global routes, and
sign-off's SPEF of the routed block before closure) on the same build.
``make release`` was started too and stopped at 16:42 by a kill meant for
run r39's processes; it has no result.
``runs/signoff.csv`` held run r34's figures and the ECO share of run
r34's revision B. Run r40 was meant as release 1.5's clean run; it is not
released, for the two faults below.

Verdicts: **SIGNOFF FAIL** for both revisions, on ``electrical`` and
``record``, with ``mutants`` and DRC TM2.c open as before. Every other
check of both whole runs passed: DRC but for TM2.c, LVS, antennas, IR drop
(0.14%), routing, equivalence, gate-level simulation, slack, clocks,
frozen (revision B).

Faults
------

* Electrical, both revisions: 9 pins at 1.241 ns against 0.75 ns, on
  scan enable's built tree (``wide_44_3_9/A``, ``wide_44_3_6/A``, ...).
  Their net is driven by ``rebuffer20136``, an ``sg13g2_buf_1`` of the
  setup repair at global route, that also drives ``wide_44_3_5``,
  ``wide_44_3_8`` and ``rebuffer19178`` up to 343 um away. The closure
  stage removed the two chained rebuffer cells behind it, so it took their
  loads, while sign-off's parasitics, which the closure stage times with,
  still gave its net the short wire to the next chain cell; no repair saw
  the edge. Fix (commit 9058393): the closure stage sizes each chain head
  for its estimated wire, as it sizes its own buffers. Run r41 ran the
  closure stage of that commit on run r40's routed block and then
  ``signoff run --only parasitics,electrical,slack,clocks``: electrical 19
  of 19, setup +0.292 ns, hold +0.051 ns, the two heads sized up (34
  buffers sized against 32).
* Record, both revisions: ``excepted_endpoints`` 9,682 against run r34's
  9,690. Run r34 was built with the flow before the trees' cut at the
  widest gap along either axis; the figure must equal the record, so
  ``runs/signoff.csv`` has to come from a run of the released flow itself.
* Own check ``make check-fill-timing``: the fill's setup bound is
  0.1955 ns (revision A, slow corner, on ``u_compare.fault_pair[2]``,
  whose slack is +1.293 ns) and 0.1869 ns (revision B), over the closure's
  fill margin of 0.14 ns (release 1.4.1: 0.062 ns). The worst slack with
  the fill as grounded wires is +0.238 ns (revision A), and +0.292 ns less
  the whole bound is +0.097 ns, so setup stays positive with the fill; the
  hold bound is 0.0069 ns (margin 0.02). The loss is largest on paths
  with long wires between repeaters, which the 1,000 um spacing lengthened
  from 400 um.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4.1
     - Run r40, revision A
     - Run r40, revision B
   * - Setup (slow) / hold (fast)
     - +0.150 / +0.044 ns
     - +0.292 / +0.051 ns
     - +0.223 / +0.052 ns
   * - Cell area; cells as placed
     - 658,941 um2; 34,365
     - 592,759 um2; 30,996
     - 593,013 um2; 31,012
   * - Power on the workload (clock)
     - 77.34 (13.76) mW
     - 70.54 (10.45) mW
     - 70.70 (10.59) mW
   * - Repair / clock / hold buffers
     - 11,064 / 1,562 / 568
     - 8,116 / 1,068 / 589
     -
   * - Clock check: cells, delay past the shared part, skew slow / fast
     - 1,562, 2.140 ns, 0.203 / 0.091 ns
     - 1,068, 1.426 ns, 0.253 / 0.174 ns
     - 1,068, 1.427 ns, 0.254 / 0.175 ns
   * - SRAM advance slow / fast; worst tree pin slow
     - 1.081-1.274 / 0.454-0.530 ns; 0.175 ns
     - 1.080-1.194 / 0.441-0.498 ns; 0.195 ns
     -
   * - Worst-100 paths over 6 repeaters in series (beyond length and levels)
     - 198
     - 163 (most: asynchronous 11, clk_core 8)
     -
   * - ECO share
     - 0.43%
     -
     - 0.46% (12 added, 131 moved, 1 resized)
   * - Reconvergence pessimism removed, worst south-band to spine setup path (slow)
     - 0.078 ns
     - 0.112 ns
     -
   * - Global-route estimate against sign-off, worst path before closure
     - -0.822 against -0.402 ns
     - +0.187 against +0.290 ns (same path, ``u_packer1.port_valid[1]`` to ``u_packer1.pair_slot[7]``)
     -

``make check-clock-tree`` and ``make check-eco-clock-tree`` passed at both
corners in both modes (clock network power 10.59 mW in revision B's
check). Scan shift, four-state reset, TopMetal2 and current density own
checks passed.

What the run shows for the release: the clock, area and power budgets
hold in a clean build of the flow, the closure's chain heads need the
sizing of commit 9058393, the fill margin must cover the longer wires, and
the record must be taken from a run of the flow that is released.

Run r42: the candidate flow for release 1.5
-------------------------------------------

Run r42 is the flow of commit 5d3f12e (that of c658c96 with the closure
stage's chain-head sizing and a fill setup margin of 0.21 ns) on run r40's
routed block: the results of run r40's clean build through detailed
routing were copied into variant r42 of a copy of the project, whose flow
through detailed routing equals c658c96's, and ``make signoff
VARIANT=r42 THREADS=8`` ran the finishing step, the closure stage, the
fill, revision B and both whole sign-off runs with their own checks
(17:16 to 18:18, then the record and the measurements below to 18:24). The closure stage did what it did in run r41 (2
chain cells removed behind 2 heads, 36 transition faults repaired, 34
buffers sized, no setup repair needed against its margin of 0.26 ns, 106
hold buffers, 410 nets rerouted).

Revision A: **SIGNOFF FAIL** on ``record`` alone (``excepted_endpoints``
9,682 against run r34's 9,690 in ``runs/signoff.csv``), with ``mutants``
and DRC TM2.c open; electrical, slack, clocks, DRC but for TM2.c, LVS,
antennas, IR drop and every other check pass. Setup +0.292 ns (slow),
hold +0.051 ns (fast), 592,792 um2, 30,996 cells, 70.54 mW (clock
10.45 mW), wire 3,405,159 um, IR drop 0.14%. ``make check-clock-tree``
passes (1,068 clock cells, 1.426 ns past the shared part, skew 0.253 /
0.174 ns, SRAM advance 1.080 to 1.194 / 0.441 to 0.498 ns, worst tree pin
0.195 ns, 10.45 mW); ``make check-fill-timing`` passes with a setup bound
of 0.1955 ns under the new margin and a hold bound of 0.0069 ns; scan,
four-state, TopMetal2 and current density pass.

Revision B (``make eco`` on run r42's revision A): **SIGNOFF FAIL** on
``record`` alone, as revision A, with ``mutants`` and TM2.c open; frozen,
electrical, slack, clocks, DRC but for TM2.c, LVS and the rest pass. Setup
+0.226 ns, hold +0.052 ns, 593,046 um2, 31,012 cells, 70.70 mW (clock
10.58 mW); ``make check-eco-share`` 0.46% (12 added, 131 moved, 1
resized); ``make check-eco-clock-tree`` passes (skew 0.254 / 0.175 ns);
``make check-eco-fill-timing`` passes (setup bound 0.1821 ns, hold
0.0062 ns); scan and four-state pass.

``make census`` on revision A: 8,116 repair buffers, 1,068 clock
buffers, 589 hold buffers, 31,010 cells as placed with the antenna
diodes, 592,791 um2; 163 of the worst 100 paths of each group run through
more than 6 repeaters in series beyond their length and tree levels (most:
asynchronous 11, ``clk_core`` 8), as in run r40. ``make region-paths``:
0.112 ns of reconvergence pessimism removed on the worst south-band to
spine setup path at the slow corner (release 1.4.1: 0.078 ns).

.. figure:: release_1_5.png

   Run r42's revision A, closed and filled (``make final-report``). The
   release 1.5 run drew the same picture byte for byte, and the file now
   carries that release's name.

.. figure:: release_1_5_tree.png

   Run r42's register tree by level over the floorplan (``make
   clock-tree-map``), the same byte for byte as release 1.5's; release
   1.4's is ``release_1_4_tree.png``.

``signoff run --record --only design,size,placement,routing,power,timing``
on revision A and with ``frozen,goals`` on revision B then wrote these
runs' figures into ``runs/signoff.csv`` (committed with this record), so
that a clean ``make signoff`` of that commit, whose flow equals run r42's,
has a record to compare against.

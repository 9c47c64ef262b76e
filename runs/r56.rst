Runs r53 to r56: the repair after the SRAM diodes, and the sign-off of the layout
=================================================================================

Run r52's layout (``runs/r51.rst``) put antenna diodes at the SRAMs and the
input ports. ``make census`` on it counts 124 of the worst 100 setup paths
of each group with more than 6 repeaters in series beyond what their length
and their tree's fanout levels ask, where release 1.6 counted 116 and
``signoff/pending`` lists 116. Revision C's sign-off of r52 had not ended,
and the census, the views, ``make release`` and some own checks of revision
B had not run on it.

Cause
-----

``make census`` (``scripts/census.tcl`` with sign-off's slow SPEF, then
``scripts/census.py --spacing 1000``, without the power table) on a rebuild
of release 1.6's flow inputs and on run r52:

.. code-block:: text

   release 1.6 rebuilt: Paths with more than 6 repeaters in series: 116, of which 116 have more ...
   run r52:             Paths with more than 6 repeaters in series: 124, of which 124 have more ...

The 8 new paths are ``A_MEN`` and ``A_WEN`` of ring 0's banks 0, 3, 5 and
6, on the write-enable tree (``wide_49_2_1`` ..), which now has 7 or 8
repeaters in series where release 1.6 had 6 or 7. The worst of them, bank
4's ``A_MEN``, runs through these cells after the tree's root:

.. code-block:: text

   release 1.6 rebuilt: wide_49_2_1 wire18972 wire18971 wire19755 wire19754 wide_49_1_3 wire19753
   run r52:             wide_49_2_1 wire18972 wire18971 wire19755 wire20119 wire19754 wide_49_1_3 wire19753

``wire20119`` is one of the 42 buffers of the ``repair_design`` that
``flow/route.tcl`` ran after the first round of SRAM diodes. That repair's
log in run r52 reads 42 slew misses, 5 capacitance misses and 5 long wires,
and no fanout miss:

.. code-block:: text

   [INFO FLW-1070] Added 1176 antenna diodes at the SRAMs (1204 pins need one)
   [INFO RSZ-0034] Found 42 slew violations.
   [INFO RSZ-0036] Found 5 capacitance violations.
   [INFO RSZ-0037] Found 5 long wires.
   [INFO RSZ-0039] Resized 10 instances.
   [INFO RSZ-0038] Inserted 42 buffers in 42 nets.

So the buffers did not split nets that the diodes took over the fanout
limit, as the run record of r51 had said. The repair ran on the placement
estimate (``estimate_parasitics -placement``, since the diodes' nets have no
global route yet), and on it long wires that the diodes do not touch, such
as ``wire19755`` to ``wire19754`` between two levels of the tree, read
over the transition limit less its margin; the repairs before it had passed
them on the global-route estimate. In r52's final database no net with a
diode has more than 7 loads, so no split was needed at all.

Run r53: a repair on the global routes (stopped)
------------------------------------------------

The first attempt routed the block afresh before each repair round, so that
the repair read the global-route estimate. A fresh global route changes
many routes, and each round found new misses on wires that the diodes did
not touch: 90, 23, 10 and 9 buffers in four rounds (against 42). The run
was stopped before detailed routing.

Runs r54 to r56: repair only the nets over the fanout limit
------------------------------------------------------------

``repair_macro_diode_fanout`` (``flow/diodes.tcl``) now finds the signal
nets that carry a diode and have more loads than the fanout limit, holds
every other net with ``dont_touch`` and runs ``repair_design`` with the
caller's options; ``flow/route.tcl`` and ``flow/closure.tcl`` call it after
each round of diodes (commit 84af29b).

Runs r54 (commit 84af29b from the tree stage of run r52) and r55 (``make
final THREADS=8`` of a clean clone of commit 8eb3ec5 from synthesis) were
signed off on machines that were replaced before their work landed, and
their builds were lost with them. Run r56, whose figures the README gives,
repeats r55 on a new machine: ``make final THREADS=8`` of a clean clone of
commit 8eb3ec5 (the flow inputs of 84af29b, with ``make port-slack``
added) from synthesis, 78 minutes; then sign-off's parasitics of the closed
block (``signoff run -D variant=base_closed --only parasitics``), ``make
signoff-base`` with ``--record`` beside ``make final-report``, ``make eco``
and ``make revc`` one after the other, then ``make census`` beside ``make
-j2 eco-signoff revc-signoff`` with ``--record`` (the commands that ``make
signoff`` runs, started so that the fills of B and C did not run at once),
``make port-slack``, ``make check-views``, ``make release`` (its three
targets) and ``scripts/compare_parasitics.tcl``. Every figure that r55 had
read before its machine was replaced (the flow log, revision A's sign-off
and own checks, the census, the fill bounds, the global-route estimate) is
the same in r56.

.. code-block:: text

   (global route)
   [INFO FLW-1070] Added 1176 antenna diodes at the SRAMs (1204 pins need one)
   [INFO FLW-1074] Nets with a diode over the fanout limit: 0
   (closure)
   [INFO FLW-0991] Buffered 69 SRAM outputs beside their pins
   [INFO FLW-1070] Added 69 antenna diodes at the SRAMs (1204 pins need one)
   [INFO FLW-1074] Nets with a diode over the fanout limit: 0
   [INFO FLW-1073] Added 622 antenna diodes beside the loads of input ports
   [INFO FLW-0990] Rerouting 955 nets
   (make census)
   Paths with more than 6 repeaters in series: 116, of which 116 have more than their length and their tree's fanout levels ask
   Most repeaters in series on the worst 100 setup paths of each group: asynchronous 9, clk_core 8, path delay 7, pclk 3

The census is back at release 1.6's 116, and the write-enable tree at 7 in
series on bank 4 (``wide_49_2_1`` .. ``wire19753``). The target stays
missed (review item R7-4): the paths over it are the reset tree (9 in
series), the read-enable tree of ring 0 (7 or 8), the write-enable tree (7)
and the APB read data (7 through ``place13268`` .. ``place13266``), as in
release 1.6.

The layout holds 2,074 antenna cells outside the spare groups (11,289 um2):
102 and 32 of ``repair_antennas`` at global route, 1,176 at the SRAMs, 69
of the antenna repairs in detailed routing, 69 beside the closure's SRAM
output buffers, 622 beside the loads of input ports and 4 of the antenna
repairs of the closure's reroute.

Revision A
----------

.. code-block:: text

   SIGNOFF OPEN lsc (not signed off): 26 passed; open: mutants, drc
   setup_slack_ns=0.54172 hold_slack_ns=0.019946 cell_area_um2=6.0948e+05 power_mw=70.956
   ir drop/VSS 0.127 % (at most 3), 1.52 mV;  ir drop/VDD 0.11892 %, 1.43 mV
   check_clock_tree: slow func: clock cells 1075 (limit 1200)
   check_clock_tree: slow func: clock nets 1087, over the fanout limit of 8: 0
   check_clock_tree: slow func: ... delay past it mean 1.413 ns (budget 1.8), min 1.258, max 1.555 ns
   check_clock_tree: slow func: clock network power 10.56 mW on the workload (budget 12.0)
   check_clock_tree: slow func: clk_core flops 4594, ... skew 0.297 ns
   check_clock_tree: fast func: clk_core flops 4594, ... skew 0.186 ns
   check_clock_tree: slow func: clk_core SRAM clock pins 28, advance min 1.074 mean 1.116 max 1.149 ns
   check_clock_tree: fast func: clk_core SRAM clock pins 28, advance min 0.433 mean 0.456 max 0.475 ns
   fill_timing: setup bound 0.2255 ns (slow shift setup clk_core, u_compare.fault_pair[2]$_DFFE_PN0P_/D)
   fill_timing: hold bound 0.0067 ns (fast shift hold clk_core, u_compare.pair_number[31]$_DFFE_PN0P_/SCD)
   antenna: PASS, no marker
   check_current_density: PASS;  check_topmetal2: PASS;  scan: PASS;  fourstate: PASS

The worst setup path is the APB read crossing under its 7.3 ns maximum
delay (``u_apb.read_address[0]`` to ``u_apb.u_cdc.read_data[3]``), in both
modes (+0.542 ns); the worst hold is ``ft_in[116]`` at the fast corner
(+0.020 ns). TM2.c, the 'tool:' row, was tried again and reads 0% against
25% as before.

Port slack by budget group (``make port-slack``, sign-off's parasitics and
each revision's SDC, functional mode):

.. code-block:: text

   group        A setup / hold, slow     B setup / hold, slow     C setup / hold, slow
   retirement   +2.315 / +0.628 ns       +1.584 / +0.585 ns       +2.315 / +0.628 ns
   trace_out    +3.221 / +0.474 ns       +2.536 / +0.613 ns       +3.221 / +0.474 ns
   trc_ready    +1.901 / +0.525 ns       +0.945 / +0.733 ns       +1.901 / +0.525 ns
   fault        +2.412 / +1.435 ns       +2.038 / +1.438 ns       +2.412 / +1.435 ns
   ft_in        +1.238 / +0.387 ns       +1.236 / +0.388 ns       +1.238 / +0.387 ns
   ft_out       +1.472 / +1.154 ns       +1.474 / +1.152 ns       +1.472 / +1.154 ns
   apb_in       +5.361 / +0.336 ns       +5.361 / +0.336 ns       +4.755 / +0.335 ns
   apb_out      +8.485 / +0.467 ns       +8.485 / +0.467 ns       +8.473 / +0.467 ns

   group        A hold, fast   B hold, fast   C hold, fast
   retirement   +0.205 ns      +0.195 ns      +0.205 ns
   trace_out    +0.156 ns      +0.199 ns      +0.156 ns
   trc_ready    +0.160 ns      +0.234 ns      +0.160 ns
   fault        +0.495 ns      +0.496 ns      +0.495 ns
   ft_in        +0.020 ns      +0.021 ns      +0.020 ns
   ft_out       +0.469 ns      +0.469 ns      +0.469 ns
   apb_in       +0.110 ns      +0.110 ns      +0.110 ns
   apb_out      +0.154 ns      +0.154 ns      +0.154 ns

No group has a failing endpoint at either corner.

Revisions B and C
-----------------

.. code-block:: text

   B: SIGNOFF OPEN lsc_eco (not signed off): 27 passed; open: mutants, drc
   B: setup_slack_ns=0.54236 hold_slack_ns=0.020585 cell_area_um2=6.0972e+05 power_mw=71.095 eco_changed_cells_pct=0.42269
   B: check_eco_share: PASS, 11 added and 130 moved of 33358 base cells is 0.42% (at most 3%)
   B: check_clock_tree: slow func: clock network power 10.67 mW; skew 0.301 ns slow, 0.186 ns fast; mean past shared 1.414 ns
   B: check_clock_tree: SRAM advance 1.075 to 1.151 ns slow, 0.434 to 0.475 ns fast; PASS at both corners in both modes
   B: check_current_density: PASS;  check_topmetal2: PASS;  scan: PASS;  fourstate: PASS;  antenna: PASS, no marker
   B: fill_timing: setup bound 0.2669 ns (slow shift setup clk_core, u_packer0.pair_slot[7]$_DFFE_PN1P_/D)
   B: fill_timing: FAIL setup bound 0.2669 ns exceeds the closure's fill margin 0.2400 ns
   B: fill_timing: hold bound 0.0062 ns (fast shift hold clk_core, u_compare.pair_number[31]$_DFFE_PN0P_/SCD)
   C: route_eco: 6 routing violations left; releasing 4 held nets for round 2
   C: route_eco: 1 routing violations left; releasing 1 held nets for round 3
   C: route_eco: routed 42 changed and 5 released nets
   C: SIGNOFF OPEN lsc_metal (not signed off): 27 passed; open: mutants, drc
   C: setup_slack_ns=0.5145 hold_slack_ns=0.019949 cell_area_um2=6.0948e+05 power_mw=70.958 synth_cells=22519
   C: check_clock_tree: PASS at both corners in both modes (skew 0.297 / 0.186 ns, clock power 10.56 mW)
   C: check_current_density: PASS;  check_topmetal2: PASS;  scan: PASS;  antenna: PASS, no marker
   C: fill_timing: setup bound 0.2744 ns (slow shift setup clk_core, u_packer0.pair_slot[7]$_DFFE_PN1P_/D)
   C: fill_timing: FAIL setup bound 0.2744 ns exceeds the closure's fill margin 0.2400 ns
   C: fill_timing: hold bound 0.0067 ns (fast shift hold clk_core, u_compare.pair_number[31]$_DFFE_PN0P_/SCD)
   C: check_base_layers: PASS, every layer below Metal1 is the same (136 cells, 55297 shapes, 219411 instances)
   C: compare_slack: 14582 endpoints away from the change, worst +0.0199 ns (base +0.0199 ns),
      largest change +0.0066 ns at u_sig1.reg_signature[30]$_DFFE_PN0P_/D
   C: compare_slack: FAIL an endpoint away from the change moved by +0.0066 ns, over 0.005 ns
   B, C: IR drop 0.127 % (1.52 mV) on the worse rail

Revision B's worst setup path is revision A's APB read crossing (+0.542 ns)
and its worst hold ``ft_in[116]`` (+0.021 ns). Revision C's worst setup path
is new logic, ``u_sig1.reg_crc[31]`` to ``u_compare.fault_pair[16]``
(+0.515 ns); its hold is A's. Revision C rerouted 47 nets against the 42
that it changed: two further rounds released 4 and then 1 held neighbours
that the router's violations named (``signoff/pending``). Its hold
comparison fails on one endpoint, a gain of 6.6 ps; no endpoint away from
the change lost more than 5 ps.

Fill bound of B and C. Both misses are at ``u_packer0.pair_slot[7]`` in
shift mode at the slow corner, an endpoint with about 14 ns of slack
(20 ns shift period):

.. code-block:: text

   file                                        listed_by  endpoint                               slack_nofill  slack_fill
   fill_timing/eco/slow_shift.tsv              fill       u_packer0.pair_slot[7]$_DFFE_PN1P_/D   14.00930      13.74240
   fill_timing/base_closed/slow_shift.tsv      fill       u_packer0.pair_slot[7]$_DFFE_PN1P_/D   14.06934      13.86982

The endpoint is not among the worst 100 of its group without the fill
(``listed_by`` fill: the check lists the worst 100 under each of the two
extractions and compares the union). ``scripts/fill_nets.tcl`` protects the
nets of setup paths under 1.0 ns of slack and of the worst 150 paths of each
group (up to 5 paths to an endpoint) without the fill, so this path's nets had the plain
0.42 um fill spacing, and the fill took 0.27 ns from a path with 13.7 ns
left. The block's timing is unaffected (every listed endpoint keeps positive
slack with the fill, which the check also holds), but the check's bound, which the integration notes
give to the top as the fill's allowance at the ports, exceeds the closure's
0.24 ns margin in B and C. Revision A passes at 0.2255 ns. The miss is listed in ``signoff/pending``; it was not
mended here.

Against run r52
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r52
     - Run r56
   * - Setup, A / B / C
     - +0.644 / +0.645 ns / not reported
     - +0.542 / +0.542 / +0.515 ns
   * - Hold, A / B / C
     - +0.029 / +0.030 ns / not reported
     - +0.020 / +0.021 / +0.020 ns
   * - Cell area, A / B
     - 609,608 / 609,836 um2
     - 609,484 / 609,718 um2
   * - Power, A / B
     - 70.93 / 71.07 mW
     - 70.96 / 71.10 mW
   * - Census: paths over 6 repeaters in series
     - 124
     - 116
   * - Repair buffers (``make final-report``)
     - 8,088
     - 8,066
   * - Antenna cells outside the spare groups
     - 2,033 (11,066 um2)
     - 2,074 (11,289 um2)
   * - Fill bound, setup, A / B / C
     - 0.2250 / 0.1631 ns / not run
     - 0.2255 / 0.2669 / 0.2744 ns
   * - Fill bound, hold, A / B / C
     - 0.0072 / 0.0061 ns / not run
     - 0.0067 / 0.0062 / 0.0067 ns
   * - Revision C: nets rerouted against changed
     - 46 against 42
     - 47 against 42
   * - Strict antenna count, A / B / C
     - no marker
     - no marker

Run r52's figures are those of its run record (``runs/r51.rst``) and of
``runs/signoff.csv`` as r52 recorded it. The cause of the lower setup slack
was not traced in this run; every budget is met.

Global-route estimate (review item R6-3)
----------------------------------------

``scripts/compare_parasitics.tcl`` (the script of ``make
compare-parasitics``, run with ``COMPARE_ENDPOINTS=800``) on run r56, slow
corner, functional mode: the estimate from the global routes of
``base/5_1_grt.odb`` reads +0.289 ns at its worst endpoint
(``u_apb.u_cdc.read_data[2]``), and sign-off's parasitics of the routed
block before the closure stage (``base/6_final.odb`` with the slow SPEF
that the closure stage extracted) read +0.542 ns at theirs
(``read_data[3]``, where the estimate reads +0.296 ns). Over the 1,722
endpoints that both of the 1,986-endpoint tables list (a short Python
comparison of the two ``endpoints.tsv`` tables, run by hand and not kept),
the estimate is 0.241 ns pessimistic at the median and ranges from
0.770 ns pessimistic to 0.238 ns optimistic. Release 1.5 measured 0.103 ns
on its worst path and 0.042 ns at the median; release 1.6 and run r52 did
not run it. The item stays listed.

Release bars
------------

.. code-block:: text

   release-base: SIGNOFF FAIL lsc (not signed off): 27 passed; failed: mutants, drc
   release-eco:  SIGNOFF FAIL lsc_eco (not signed off): 28 passed; failed: mutants, drc
   release-revc: SIGNOFF FAIL lsc_metal (not signed off): 28 passed; failed: mutants, drc

Each release bar fails on the mutant bar and TM2.c, the open items of
``signoff/pending``, as sign-off's own run reports them open.

``make check-views`` on A, B and C: "views check passed: pins alike, port
timing within 10 ps at every corner".

.. figure:: r56_final.png

   Revision A of run r56, closed and filled (the picture of ``make
   final-report``).

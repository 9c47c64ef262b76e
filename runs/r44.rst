Run r44: revision C on run r43's base, and Metal2 kept clear above the spare pins
=================================================================================

Revision C was built by ``make revc`` on run r43's closed and filled base
(``runs/r43.rst``), with the patched RTL synthesized by ``make revc-synth``.
Beside it, run r44 rebuilt the base's route stage with Metal2 keep-outs
above the open spare pins, to let a route that holds every other net reach
them. That run did not converge and was stopped.

The logic change
----------------

The delta (``eco/revc/delta.v``) maps onto 15 spare gates. Four of its
inputs are terms the base already computes, found by exhaustive simulation
of every net whose cone stops at their registers and ports:

.. list-table::
   :header-rows: 1

   * - Term
     - Net of the base
     - Cone
   * - APB access, inverted
     - ``_13783_``
     - 4 cells
   * - Word address 0
     - ``_13574_``
     - 20 cells
   * - Transfer start, inverted
     - ``_13767_``
     - 3 cells
   * - Load of the clk_core copy
     - ``_11048_``
     - 3 cells

The inverted register-write mismatch is the output of ``_17611_`` (an
``a21o``), which now drives the delta and no longer its old net.

.. list-table:: Spares used
   :header-rows: 1

   * - Type
     - Count
     - Spares
   * - ``sdfrbpq_1``
     - 3
     - ``spare_13_pflop_0`` (now ``u_apb.inject``), ``spare_13_pflop_1``
       (``u_apb.inject_hold``, its reset on ``spare_13_tiehi_0``),
       ``spare_00_flop_1`` (``u_apb.u_cdc.cfg_inject``)
   * - ``inv_1``
     - 4
     - groups 13, 11 and 00
   * - ``nor2_1``
     - 2
     - group 13
   * - ``nand2_1``
     - 2
     - group 13
   * - ``a21oi_1``
     - 3
     - groups 13, 11 and 00
   * - ``o21ai_1``
     - 2
     - groups 13 and 00
   * - ``mux2_1``, ``and2_1``
     - 1 each
     - groups 13 and 00
   * - ``tiehi``
     - 1
     - group 13

Group 13 (451, 180 um) and group 00 (795, 150 um) are the two groups beside
the APB registers, and group 11 (1,150, 210 um) stands at the foot of the
spine beside the comparison. 41 nets changed: 13 lost a pin (among them
the spare ties, the mismatch net and the old D net of ``apb_prdata[2]``),
and 28 only gained pins, 16 of them new nets and 12 the taps. The widest is the new Q net of the clk_core copy, 774 um across from
group 00 to the comparison.

On the patched database, before routing, ``signoff run
signoff/lsc_metal.toml --only lock,design,equiv,rtl,structure,crossings,frozen``
passed every check: equivalence with the resynthesized patched RTL, the RTL
check, crossings (with ``u_apb.inject_hold`` in the word's entry),
structure, and frozen (``base_layers``, ports, pins, pin order, outline and
clock tree unchanged, with the three renamed flops as the only exceptions,
all used). The frozen figures read 4 cells added and 3 removed. The
instance lists of the two databases differ only in the three renamed flops,
so the fourth added cell is not explained.

The route
---------

With every other net held as special wiring, the router left violations
each time:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - Metal1 to Metal5, every other net held
     - 10 violations after 12 iterations, still 7 to 9 at iteration 61 of
       64 when it was stopped: spare outputs covered
       by the base's Metal2 routes (``eco_c_w22``, ``eco_c_w24``), a spare
       flop's D beside scan enable's tree, and two rerouted taps
       (``_13574_``, ``cfg_reset_n``) in the dense south band
   * - The taps keep their old wires and gain a branch
     - 27 violations
   * - Release the named neighbours, keeping their old wires
     - 52, then 184 violations
   * - Release the named neighbours and route them anew
     - 1 violation: a Metal1 segment of a spare output against the VSS
       rail
   * - The same on Metal2 to Metal5 only
     - **0 violations** in the second round, with 8 held nets released
       (``_12568_``, ``_13575_``, ``_13665_``, ``_13669_``, ``net12699``,
       ``net13374``, ``net18814``, ``net620_wide_1_132``)

So 49 nets were rerouted against 41 changed: the target of review item
DR-12 (only the changed nets rerouted) is missed by 8 neighbours, each
routed anew beside the change.

.. image:: r44_revc_wires.png

The rerouted nets (magenta, drawn 6 um wider) over the macros and spare
groups (black).

Sign-off of the routed revision C
---------------------------------

``make revc-signoff`` ran ``signoff run signoff/lsc_metal.toml`` on the
routed and filled revision C (2,293 s) and then the own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, crossings, placement, grid, corners,
       parasitics, power, rtl, macros, constrained, clocks, exceptions, sdc
     - pass
   * - bench (the patched bench's 11 runs on the patched RTL), coverage
     - pass
   * - equiv (against the resynthesized patched RTL)
     - pass
   * - frozen (``base_layers``, ports, pins, pin order, outline, clock tree)
     - pass, the three renamed flops' six names the only exceptions
   * - antenna
     - pass (no diode needed)
   * - ``make check-base-layers`` (own check, every layer below Metal1 of
       the filled GDS against revision A's)
     - pass: 136 cells, 55,387 shapes and 219,487 instances on 12 layers
   * - lvs
     - pass
   * - electrical
     - **fail**: 37 pins over the 0.75 ns transition limit at the slow
       corner (worst ``spare_11_a21oi_0/A1`` 1.131 ns, and
       ``wide_19_4_1/A`` 1.125 ns, both on the net of ``u_compare.fold``),
       and ``u_apb.u_cfg_reset_sync.q`` at fanout 9 against 8
   * - slack
     - **fail**: setup -1.339 ns from ``u_compare.fold`` to
       ``u_compare.fault_pair[14]``, 45 of 10,048 endpoints; hold passes
   * - routing
     - **fail**: 9 spacing violations (8 on Metal2, 1 on Metal4), each
       between a rerouted net and a held one, such as
       ``clknet_4_5__leaf_pclk`` and ``u_apb.cfg_reset_n`` at
       (456.960, 39.245 um)
   * - gatesim (every run on the resynthesized patched netlist and on
       revision C's netlist), ir, goals
     - pass
   * - drc
     - **fail**: M2.b (7) and M4.b (1), the same spacing faults as the
       routing check; TM2.c open as in revision A
   * - mutants
     - open, 25 of 30 as in revision A
   * - record
     - error: ``runs/signoff.csv`` has no row for ``lsc_metal``, since no
       run of revision C is adopted

The verdict is **SIGNOFF FAIL** (routing, drc, slack, electrical, record;
mutants open). Setup with the fill's bound is -1.437 ns.

The own checks of revision C: the clock-tree check passes (1,064 clock
cells, as revision A, the renamed flops on their spare leaves), and so do
current density, TopMetal2, the scan shift through all 8 chains with the
used spare flops in place, the four-state reset and the front-end layer
check. ``make check-revc-fill-timing`` fails: the fill's bound (0.2225 ns
setup, 0.0065 ns hold, as revision A's) lies within the flow's margins, but
setup with the fill is -1.437 ns. The hold comparison fails, as below.

The cause of both failures is the choice of taps and of spares, which
review item R8-5 foresaw. ``fold`` (the registered compare enable) drives a
wide buffer tree, and the ECO tapped the tree's root, the flop's own Q net,
for a load in group 11 at the foot of the spine: the root net's transition
rose to 1.13 ns, and with it every path that starts at ``fold``. The other
pins over the limit (slow corner, ``max_slew.rpt``) are of the same two
kinds:

.. code-block:: text

   spare_11_a21oi_0/A1        0.750  1.131  (fold, its tree's root)
   spare_00_a21oi_0/Y         0.750  1.109  (group 00 to INJECT's D in group 13)
   _34700_/Y                  0.750  1.020  (nor3 of the word-address tap)
   u_apb.u_cdc.cfg_inject/Q   0.750  0.985  (the copy, 774 um to the spine)
   _17342_/Y                  0.750  0.912  (nand4 of the transfer-start tap)
   _17358_/Y                  0.750  0.899  (nand3 of the access tap)
   u_apb.u_core_ready_sync.q  0.750  0.817  (core_ready, 5 loads over 553 um)

Weak gates of the base drive the taps' new branches of 250 to 550 um, and
the delta's cells fall in two groups 350 um apart (13 and 00), since one
group holds too few of the types it needs. The configuration reset tap was
already at fanout 8. The next attempt: take a register's value from the
leaf of its buffer tree nearest the delta cell, with room below fanout 8;
drive every tap's branch from the group's ``buf_4`` placed at the tap's
driver; and keep the delta's cells within the nearest group by taking
functionally equal types (an ``inv`` as a ``nand2`` or ``nor2`` with its
inputs joined) before going to the next group.

The router reported no violation in its scratch copy, but sign-off's
routing check found 9 on the spliced layout, all at the ends of held wires
(y of the form .565, .605, .685, .245 um). The held nets' special wiring is
built from the shapes of their wire paths, which leave out the end
extension of a regular wire (half its width), so the router saw the held
wires shorter than they are. The next attempt extends each held segment by
its layer's half width along its direction.

``make check-revc-hold`` (fast corner, functional mode) compares every
endpoint outside the fan-out of the 49 rerouted nets with revision A. The
worst hold there is +0.0321 ns against revision A's +0.0320 ns, but 96
endpoints moved by more than 5 ps (58 of them lower, at most by 14.8 ps on
``u_log.gen_entry[0].pair_q[18]``; at most 24.1 ps higher), so the check
fails. Those endpoints are not in the fan-out of a changed net, so the
change reaches them through the coupling of the rerouted wires, the 8
released neighbours among them.

Run r44: keep-outs above the spare pins
---------------------------------------

``flow/spare_access.tcl`` put a Metal2 obstruction on every open spare pin
at the end of the global route stage, first 0.3 um larger than the pin,
then the pin alone. Detailed routing of the base did not converge:

.. list-table::
   :header-rows: 1

   * - Keep-out
     - Violations by iteration (run r43 without keep-outs: 19,693, 7,806,
       7,604, 678, 133, 41, 5, 5, 0)
   * - Pin and 0.3 um
     - 20,474, 8,842, 8,332, 1,375, 907, 757, 678, 665 (stopped)
   * - Pin alone
     - 20,046, 8,311, 7,981, 913, 473, 383, 358 (stopped); 290 of the 383
       at iteration 5 are the groups' tie nets against the keep-outs

The tie nets reach the spare inputs over the output pins, which the
keep-outs closed, so the keep-outs were taken out of the flow again. The
released neighbours above are the cost.

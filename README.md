# Chemainus-LSC

Chemainus-LSC is the lockstep divergence checker of a dual-core RV32
automotive safety MCU. It packs each core's retired instructions into pairs,
keeps 256 pairs of history per core in SRAM rings, folds every pair into
CRC-32 signatures and compares the two cores at one pair per cycle. A
divergence or an excessive skew raises `fault` 8 cycles after the record that
completes the pair, the first divergences are logged, and the 65 pairs that
end at the fault are replayed out of a 64-bit trace port. The block is one
flat level, `lsc`, on IHP SG13G2 at 137 MHz, with 14 two-port SRAM macros
and a 144-bit feed-through. Revision A is the base. Revision B moves the
trace port to the east edge and takes tighter port budgets. Revision C adds
a self-test of the fault path (`CTRL.INJECT`) in metal alone, on spare
cells of revision A's base.

![Routed layout of revision A, release 1.5](runs/release_1_5.png)

## Status

The design is **not signed off**. Release 1.5 (commit eb7d22c, record
`runs/release_1_5.rst`) is the latest recorded release: its clean `make
signoff` ended in **SIGNOFF OPEN** for revisions A and B, with the mutant
check (25 of 30 against 26) and DRC rule TM2.c open, and `make release` in
**SIGNOFF FAIL** on those two items. Every budget of release 1.5 but the
repeater-chain target is met there.

Release 1.6 (spare cells, and revision C) is in progress, and the flow of
this commit differs from eb7d22c's by the spare cells and a fill setup
margin of 0.24 ns:

- Spare cells: closed in the flow and the specification. Run r43
  (`runs/r43.rst`), the first layout with them, passes every check of both
  revisions but the record (setup moved to +0.50 ns) and the fill bound
  (0.2226 ns against the 0.21 ns margin, since raised to 0.24 ns: run r45
  closed r43's routed block again with it, and its bound of 0.2214 ns is
  within it), with the
  mutant bar and TM2.c open as before. Release 1.5's budgets hold there:
  1,064 clock cells, 1.437 ns past the shared part, skew 0.264 ns, 10.50 mW
  of clock power, 598,295 um2, 70.79 mW, setup +0.501 / +0.504 ns (A / B).
- Revision C: the RTL and bench patches, the interface and specification
  sections, the sign-off configuration and the ECO scripts are in. Its bench
  passes (11 runs, fault latency 8 cycles; the new run fails on the frozen
  RTL). On run r43's base (`runs/r44.rst`) the metal-only ECO puts 15 delta
  cells and 3 flops on spares and routes its 41 changed nets, with 8 held
  neighbours released and routed anew, since holding every net left 10
  violations. Its sign-off passes equivalence with the resynthesized
  patched RTL, the RTL check, crossings, frozen (base layers, ports, pins,
  pin order, outline and clock tree, with the three renamed spare flops as
  the only exceptions), antennas and LVS. **Open**: electrical and setup
  fail (37 pins over the transition limit and -1.339 ns, because the ECO
  tapped the root of `fold`'s buffer tree, and a tap at fanout 9), the
  routing check finds 9 spacing violations at the held wires' ends, 96
  endpoints' hold moved by more than 5 ps, and revision C has no views
  yet. Its whole sign-off run ends in SIGNOFF FAIL; its electrical, setup,
  routing and DRC failures and its missing record are listed in
  `signoff/pending`.
- Open as before: the mutant bar (25 of 30 against 26; the bench is
  locked), TM2.c (a 'tool:' row: sign-off runs the kit's chip-level global
  TopMetal2 density rule on a block that may draw nothing on TopMetal2;
  `make check-topmetal2` stands in and passes), the repeater-chain target
  (review item R7-4, missed after four attempts, best figure 163 paths in
  release 1.5), and the global-route estimate (R6-3).
- Not done: release 1.6's clean `make signoff` and `make release` of three
  revisions, `signoff run --record` of the adopted runs, and revision C's
  views.

Closed: specification, interface, review tables (DR-1 to DR-13 and R2 to
R8 with their coverage), reference model, RTL, bench with coverage and
mutants in CI, constraints, floorplan, scan, the clock trees, routing,
closure and fill, GDS, revision B, the spare cells, hand-off views of A and
B, integration notes, releases 1.0 to 1.5 as recorded.

## Targets

Revisions A and B: figures from release 1.5, the clean `make signoff` of
commit eb7d22c (run record `runs/release_1_5.rst`), unless the run column
says otherwise. Revision A is `base_closed` of that run and revision B the
ECO of it. That release has no spare cells; run r43 (`runs/r43.rst`) has
the figures of both revisions on the base with spare cells.

| Target | Limit | Revision A | Revision B | Run |
|---|---|---|---|---|
| Verdict of the whole sign-off run | SIGNOFF PASS | SIGNOFF OPEN (open: mutants, TM2.c) | SIGNOFF OPEN (open: mutants, TM2.c) | `make signoff` |
| Verdict at the release bars | SIGNOFF PASS | SIGNOFF FAIL (mutants, TM2.c) | SIGNOFF FAIL (mutants, TM2.c) | `make release` |
| Setup, `clk_core` 7.30 ns, slow corner, 5% OCV | >= 0, and not below release 1.3's +0.111 ns | +0.292 ns | +0.226 ns | sign-off |
| Setup, shift mode, slow corner | >= 0 | +0.556 ns | +0.556 ns | sign-off |
| Hold, every corner and mode | >= 0 | +0.051 ns (fast) | +0.052 ns (fast) | sign-off |
| Setup and hold with the fill's bound (fill as grounded wires) | >= 0 | +0.238 ns setup with the fill; less the whole bounds +0.096 ns setup, +0.044 ns hold | +0.164 ns setup with the fill; less the whole bounds +0.044 ns setup, +0.046 ns hold | `make check-fill-timing` |
| Bound of the fill's effect, worst 100 paths of each group | within the closure's fill margins (0.21, 0.02 ns) | 0.1955 ns setup (slow), 0.0069 ns hold (fast) | 0.1821 ns setup (slow), 0.0062 ns hold (fast) | `make check-fill-timing`, `make check-eco-fill-timing` |
| Port budgets (retirement in, trace and `fault` out, `trc_ready` in) | A: 2.92 ns; B: 3.65, 3.29, 3.29 ns | met | met | sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits (0.75 ns data, 0.30 ns clock) | 0 misses | 0 misses | sign-off |
| Clock cells; clock nets over the fanout limit of 8 | 1,200; 0 | 1,068; 0 | 1,068; 0 | `make check-clock-tree`, `make check-eco-clock-tree` |
| Mean register delay past the shared part, slow corner | 1.8 ns | 1.426 ns | 1.427 ns | same |
| Clock network power on the workload | 12.0 mW | 10.45 mW | 10.58 mW | same |
| Register skew, slow / fast corner | 0.35 ns | 0.253 / 0.174 ns | 0.254 / 0.175 ns | same |
| Transition in both clock trees, slow corner | 0.30 ns | 0.195 ns | 0.195 ns | same |
| SRAM clock advance | 0.7 to 1.3 ns slow, 0.4 to 1.6 ns fast | 1.080 to 1.194 ns slow; 0.441 to 0.498 ns fast | 1.081 to 1.195 ns slow; 0.442 to 0.499 ns fast | same |
| Repair buffers | 9,400 | 8,116 | | `make census` |
| Worst-100 paths of each group over 6 repeaters in series beyond length and tree levels | 0 | 163 (missed after four attempts) | | `make census` |
| Clock slew, port skew | 150 ps; 2% of the period or 300 ps | 121 ps; 0.122 ns | 121 ps; 0.119 ns | sign-off |
| DRC, main and extra rules, on the filled GDS | 0 | 0 | 0 | sign-off |
| Density, global (Activ, Metal1 to Metal5) and worst Metal2 800 um window | 35%; 25% | 35.79%, 47.51%, 38.49%, 43.50%, 45.75%, 40.42%; 27.50% | 35.78%, 47.42%, 38.47%, 43.06%, 45.31%, 40.36%; 27.54% | sign-off (window: `metal_fill.tsv`) |
| DRC density rules, on the filled GDS | 0 | 1 marker, TM2.c (TopMetal2 0%, 'tool:' row) | 1 marker, TM2.c | sign-off |
| LVS, on the filled GDS | clean | clean | clean | sign-off |
| Static IR drop | 3% per rail (2% designed) | 0.14% VDD, 0.11% VSS | 0.14% VDD, 0.12% VSS | sign-off |
| Routing violations, antennas | 0 | 0, 0 | 0, 0 | sign-off |
| Equivalence to the RTL | proved | proved | proved | sign-off |
| Cells added or moved by the ECO | at most 3% | | 0.46% (12 added, 131 moved, 1 resized) | `make check-eco-share` |
| Fault latency | <= 9 cycles | 8 cycles | same netlist logic | bench |
| Throughput | >= 1000 pairs per 1000 cycles | 1000 | same | bench `workload` |
| Die | 2,209.92 x 1,587.60 um | 3,508,469 um2 | same | sign-off goals |
| Mutants | 26 of 30, 14 of 20 | 25 of 30, 18 of 20 (open) | same | sign-off |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches | same | sign-off |
| Cells as placed | plan 31,000, ceiling 62,000 | 30,996 (22,270 synthesized) | 31,012 | sign-off |
| Cell area | 635,000 um2 | 592,792 um2 | 593,046 um2 | sign-off |
| Utilization | | 56.6% | 56.6% | sign-off |
| Power on the workload, typical corner | 74.5 mW | 70.54 mW | 70.70 mW | sign-off |
| Scan shift, 8 chains | every chain | pass (650 x 6, 648, 83) | pass | own check |
| Four-state reset, TopMetal2, current density | pass | pass | four-state pass | own checks |
| View check (pins, LEF obstructions, port timing within 10 ps) | pass | pass (largest gap 4.5 ps) | pass (largest gap 4.9 ps) | `make check-views` |
| Global route estimate against sign-off parasitics, worst path before closure | about 0.1 ns | release 1.5: +0.187 ns at global route against +0.290 ns on the same path (0.103 ns); over 694 endpoints 0.042 ns pessimistic at the median, 0.72 ns at most: open (R6-3) | | `make compare-parasitics` |


Revision C, on run r43's base (`runs/r44.rst`), against revision A's
targets:

| Target | Limit | Revision C | Run |
|---|---|---|---|
| Bench, 11 runs with `inject` | pass; `inject` fails on the frozen RTL | pass; fails on the frozen RTL | `make revc-bench` |
| Fault latency, injected faults included | <= 9 cycles | 8 cycles | bench |
| Equivalence with the resynthesized patched RTL, and the RTL check | proved | proved | sign-off |
| Crossings with `u_apb.inject_hold`, structure | pass | pass | sign-off |
| Frozen: base layers, ports, pins, pin order, outline, clock tree | no change but the three renamed spare flops | pass, 6 exceptions used | sign-off |
| Cells added, moved, resized | none but the three renamed flops | 4 added, 3 removed, 0 moved, 0 resized (the instance lists differ only in the three renames) | sign-off figures |
| Nets rerouted | the changed nets (41) | 49: 8 held neighbours released | `make revc` |
| Antennas, LVS | 0, clean | 0, clean | sign-off |
| Layers below Metal1 of the filled GDS, fill included | as revision A's | the same | `make check-base-layers` |
| Routing rules | 0 | 9 spacing violations between rerouted and held nets: **fail** | sign-off |
| Slew, fanout | 0.75 ns, 8 | 37 pins over (worst 1.131 ns), one pin at fanout 9: **fail** | sign-off |
| Setup, slow corner | >= +0.111 ns | -1.339 ns (`fold` to `fault_pair[14]`): **fail** | sign-off |
| DRC | 0 but TM2.c | M2.b 7, M4.b 1 (the routing faults): **fail** | sign-off |
| Gate-level simulation, IR drop, clock tree, scan, four-state, current density, TopMetal2 | pass | pass | sign-off, own checks |
| Verdict of the whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL (routing, drc, slack, electrical, record; mutants open) | `make revc-signoff` |
| Hold away from the change, fast corner | within 5 ps of revision A | worst +0.0321 ns (A +0.0320 ns); 96 endpoints moved by over 5 ps: **fail** | `make check-revc-hold` |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (frozen at the RTL of 2a3d1c8) |
| `tb/` | Self-checking top-level testbench (locked) |
| `model/` | Reference model and the generator of `tests/cases/` |
| `tests/` | Generated cases, replay window proof, four-state reset check, scan shift simulation, bad inputs of the own checks |
| `flow/` | Constraints, floorplan, pins, grid, placement, spare cells, clock tree, routing and closure settings of revision A |
| `eco/` | Revision B's script, constraints and pin order; `eco/revc/`, revision C's RTL and bench patches and its metal-only ECO scripts |
| `mk/` | Make rules of the fill, of revisions B and C, of the hand-off views and of the reports |
| `scripts/` | The project's own checks, reports and view writers |
| `signoff/` | Sign-off configurations of the three revisions, locked limits and open items |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table, run records and layout pictures |

## Tools

You need the installed `signoff` command, which is the project's sign-off;
only SIGNOFF PASS counts as signed off. The flow also needs OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, SymbiYosys with Z3, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command. Sign-off's lock, design, bench, mutant and coverage checks, the four-state reset check, the replay window proof, and the flow through global placement with its checks and `signoff run --early` (about 5 minutes). Each step's output is kept in `build/ci/<step>.log`, and a failed step's last 30 lines and name are printed again at the end |
| `make dplace` | Synthesis through detailed placement, with the spare cells |
| `make final` | Clock tree, routing, filler cells, the closure stage with sign-off's parasitics, the GDS of revision A and its density fill |
| `make eco` | Revision B from revision A's closed database, its GDS and its density fill |
| `make revc` | Revision C from revision A's closed and filled database: the delta on spare cells, the changed nets routed with every other net held (up to four more rounds release the neighbours that the router's violations name), the GDS and its fill |
| `make revc-sources`, `make revc-bench`, `make revc-synth` | The patched copy of the RTL and bench, its bench runs, and its synthesis for the equivalence proof |
| `make signoff` | Everything from a clean checkout to the GDS files, then the whole sign-off run and the own checks of every revision side by side (release 1.5's clean run of two revisions took 117 minutes; the times of each release are in its run record) |
| `make release` | After `make signoff`: `signoff run --release` on every configuration |
| `make views`, `make check-views` | The hand-off views of every built revision, and their own check |
| `make check-clock-tree`, `make check-eco-clock-tree`, `make check-revc-clock-tree` | The own clock-tree check of each revision on its sign-off run's parasitics |
| `make check-fill-timing`, `make check-eco-fill-timing`, `make check-revc-fill-timing` | The bound of the fill's effect on setup and hold, against the closure's fill margins |
| `make check-base-layers`, `make check-revc-hold` | Revision C's layers below Metal1 against revision A's, and the hold of every endpoint away from the change against revision A's |
| `make census` | Repair and clock buffers by step, reason and level, repeaters on the worst paths, power by class, and the spare cells by type in each stage with their connections |
| `make clock-tree-map`, `make region-paths`, `make compare-parasitics`, `make estimate-stubs` | Clock trees by level, the worst south-band to spine paths, and the global-route estimate against sign-off's parasitics |
| `make check-bad-inputs` | Each own check on a bad input, which must fail |
| `make cases` | Regenerates `tests/cases/` from the reference model |

`VARIANT=name` builds a flow variant of its own; the closed database of a
variant is `name_closed`. `build/` holds every result and is never committed.

# Chemainus-LSC

Chemainus-LSC is the lockstep divergence checker of a dual-core RV32
automotive safety MCU. It packs each core's retired instructions into pairs,
keeps 256 pairs of history per core in SRAM rings, folds every pair into
CRC-32 signatures and compares the two cores at one pair per cycle. A
divergence or an excessive skew raises `fault` 8 cycles after the record that
completes the pair, the first divergences are logged, and the 65 pairs that
end at the fault are replayed out of a 64-bit trace port. The block is one
flat level, `lsc`, on IHP SG13G2 at 137 MHz, with 14 two-port SRAM macros
and a 144-bit feed-through. Revision A is the base, with 23 groups of spare
cells. Revision B moves the trace port to the east edge and takes tighter
port budgets. Revision C adds a self-test of the fault path
(`CTRL.INJECT`) in metal alone, on revision A's spare cells.

![Revision A, run r56, closed and filled](runs/r56_final.png)

## Status

The design is **not signed off**: sign-off reports SIGNOFF OPEN on every
revision, open only on the mutant bar and TM2.c, and the release bars fail
on the same two items. The figures below come from run r56
(`runs/r56.rst`): `make final THREADS=8` of a clean clone of commit 8eb3ec5
(the flow inputs of 84af29b) from synthesis, then `make signoff-base`,
`make eco`, `make revc`, `make eco-signoff` and `make revc-signoff` with
`--record`, `make census`, `make port-slack`, `make check-views`, `make
release` and `make final-report`. The flow at this commit builds run r56's
layout (later commits change documents only); `runs/signoff.csv` holds its figures for all three revisions.

| Run | Revision A | Revision B | Revision C |
|---|---|---|---|
| Whole sign-off run (`make signoff`, run r56) | SIGNOFF OPEN (open: mutants, TM2.c); 26 passed | SIGNOFF OPEN (open: mutants, TM2.c); 27 passed | SIGNOFF OPEN (open: mutants, TM2.c); 27 passed |
| Own checks of the revision | all pass | all pass but `make check-eco-fill-timing` (setup bound 0.2669 ns over 0.24 ns) | all pass but `make check-revc-fill-timing` (0.2744 ns over 0.24 ns) and `make check-revc-hold` (one endpoint gained 6.6 ps) |
| Release bars (`make release`) | SIGNOFF FAIL (mutants, TM2.c) | SIGNOFF FAIL (mutants, TM2.c) | SIGNOFF FAIL (mutants, TM2.c) |

Open, each in `signoff/pending`:

- The mutant bar: 25 of 30 caught against 26 (the bench is locked), in every revision.
- DRC rule TM2.c, a 'tool:' row: sign-off runs the kit's chip-level global TopMetal2 density rule on a block that may draw nothing on TopMetal2, and saw 0% against 25% when tried again in run r56; `make check-topmetal2` stands in and passes on A, B and C.
- The repeater-chain target (review item R7-4): 116 paths over, missed after four attempts.
- The global-route estimate (R6-3): 0.246 ns from sign-off on the worst path, 0.241 ns pessimistic at the median.
- Revision C's rerouted nets (DR-12): 47 against 42 changed, missed after three attempts; and its hold comparison, where 1 endpoint away from the change gained 6.6 ps (no loss over 5 ps).
- The fill's setup bound of revisions B (0.2669 ns) and C (0.2744 ns) over the closure's 0.24 ns margin, at an endpoint with about 14 ns of slack in scan-shift mode whose nets the fill does not keep its distance from; not mended.

Closed: specification, interface, review tables (DR-1 to DR-13 and R2 to R9
with their coverage), reference model, RTL, bench with coverage and mutants
in CI, constraints, floorplan, scan, the clock trees, spare cells, routing,
closure and fill, antenna diodes at the SRAMs and input ports with the
strict antenna count (R9-1), the repair after the SRAM diodes that touches
only nets over the fanout limit (commit 84af29b), the APB wait-state test
(R9-2), GDS, revisions B and C, the hand-off views of all three, integration
notes, releases 1.0 to 1.6 as recorded. No ECO or metal-change script
became unneeded with this layout. Run histories and release-against-release
comparisons are in `runs/`.

## Targets

Figures of run r56 unless the row says otherwise.

| Target | Limit | Revision A | Revision B | Revision C | Run |
|---|---|---|---|---|---|
| Setup, `clk_core` 7.30 ns, slow corner, 5% OCV | >= +0.111 ns (release 1.3) | +0.542 ns | +0.542 ns | +0.515 ns | sign-off |
| Hold, every corner and mode | >= 0 | +0.020 ns (fast) | +0.021 ns | +0.020 ns | sign-off |
| Fill's bound, worst 100 paths of each group | within the closure's margins (0.24, 0.02 ns) | 0.2255 ns setup, 0.0067 ns hold | 0.2669 ns setup (**over**), 0.0062 ns hold | 0.2744 ns setup (**over**), 0.0067 ns hold | `make check-*fill-timing` |
| Port budgets (retirement in, trace and `fault` out, `trc_ready` in), worst setup slack in that order, slow corner | A and C: 2.92 ns; B: 3.65, 3.29, 3.29 ns | +2.315, +3.221, +2.412, +1.901 ns | +1.584, +2.536, +2.038, +0.945 ns | as A | `make port-slack` |
| Feed-through budgets (`ft_in` in, `ft_out` out), worst setup slack | 3.65 ns in, 3.29 ns out | +1.238 ns in, +1.472 ns out | +1.236, +1.474 ns | as A | `make port-slack` |
| APB budgets (`apb_*`), worst setup slack | 10 ns | +5.361 ns in, +8.485 ns out | the same | +4.755, +8.473 ns | `make port-slack` |
| Port hold, fast corner, worst group | >= 0 | +0.020 ns (`ft_in`) | +0.021 ns | +0.020 ns | `make port-slack` |
| Setup, scan-shift mode (20 ns), slow corner | >= 0 | +0.542 ns | +0.542 ns | +0.542 ns | sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits (0.75 ns data, 0.30 ns clock) | 0 misses | 0 misses | 0 misses | sign-off |
| Clock cells; clock nets over the fanout limit of 8 | 1,200; 0 | 1,075; 0 | 1,075; 0 | 1,075; 0 | `make check-*clock-tree` |
| Mean register delay past the shared part, slow corner | 1.8 ns | 1.413 ns | 1.414 ns | 1.413 ns | same |
| Register skew, slow / fast corner | 0.35 ns | 0.297 / 0.186 ns | 0.301 / 0.186 ns | 0.297 / 0.186 ns | same |
| Transition in both clock trees, slow corner | 0.30 ns | 0.199 ns | 0.199 ns | 0.199 ns | same |
| SRAM clock advance | 0.7 to 1.3 ns slow, 0.4 to 1.6 ns fast | 1.074 to 1.149 ns; 0.433 to 0.475 ns | 1.075 to 1.151 ns; 0.434 to 0.475 ns | 1.074 to 1.150 ns; 0.433 to 0.475 ns | same |
| Clock network power on the workload | 12.0 mW | 10.56 mW | 10.67 mW | 10.56 mW | same |
| Repair buffers | 9,400 | 8,066 | | | `make final-report` |
| Worst-100 paths of each group over 6 repeaters beyond length and tree levels | 0 | 116 (open, four attempts) | | | `make census` |
| DRC on the filled GDS, main, extra and density rules | 0 | 1 marker, TM2.c ('tool:' row) | same | same | sign-off |
| LVS on the filled GDS; antennas; routing rules | clean; 0; 0 | clean; 0; 0 | clean; 0; 0 | clean; 0; 0 | sign-off |
| Antenna ratio of every gate in the GDS, the SRAMs' metal and gates included, a layer counted until a diode or driver joins | 200 (technology LEF) | no marker | no marker | no marker | `make check-*antenna-strict` |
| Antenna diodes | one beside each SRAM input that logic drives, each gate that an SRAM output drives and each gate that an input port drives | 2,074 antenna cells outside the spare groups, 11,289 um2: 1,176 at the SRAMs at global route, 69 at the SRAMs and 622 at the ports in the closure, the rest of the router's antenna repairs | the same | the same | flow log; `make final-report` |
| Static IR drop | 3% per rail | 0.13% (1.52 mV) on the worse rail | 0.13% (1.52 mV) | 0.13% (1.52 mV) | sign-off |
| Equivalence | proved | to the RTL | to the RTL | to the resynthesized patched RTL | sign-off |
| Frozen against revision A | B: ports, logic, clock tree; C: base layers, ports, pins, pin order, outline, clock tree | | pass | pass | sign-off |
| ECO share: cells added or moved | at most 3% | | 0.42% (11 added, 130 moved, 1 resized) | none added or moved | `make check-eco-share`; sign-off |
| Nets rerouted by the metal-only ECO | the changed nets | | | 47 against 42 changed (open, DR-12) | `make revc` |
| Hold away from the change, fast corner | within 5 ps of A | | | 1 of 14,582 endpoints gained 6.6 ps (open); no loss over 5 ps | `make check-revc-hold` |
| Layers below Metal1 of the filled GDS, fill included | as revision A's | | | the same (136 cells, 55,297 shapes, 219,411 instances) | `make check-base-layers` |
| Fault latency, injected faults included in C | <= 9 cycles | 8 cycles | 8 cycles | 8 cycles | bench |
| Throughput | >= 1000 pairs per 1000 cycles | 1000 | 1000 | 1000 | bench `workload` |
| Mutants | 26 of 30, 14 of 20 | 25 of 30, 18 of 20 (open) | same | same | sign-off |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches | same | same | sign-off |
| Utilization at floorplan | 53% (within 2 points) | 53.1% (run r50; the floorplan is unchanged since) | the same floorplan | the same floorplan | `check_floorplan` in `make dplace` and `make ci` |
| Outline | about 1.4:1, long east-west | 2,209.92 x 1,587.60 um (1.39:1) | the same (frozen) | the same (frozen) | sign-off (die area) |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | as required | as required | as required | sign-off routing check; `check_floorplan`; `make check-*topmetal2` |
| Cells as placed; synthesized | plan 31,000, ceiling 62,000 | 33,355; 22,270 | 33,369; 22,270 | 33,355; 22,519 | sign-off |
| Spare cells | about 1% | 540 cells in 23 groups (1.62% of cells, 7,537 um2, 1.24% of the area) | the same | 20 used in release 1.6; not counted in run r56 (`make revc` put 18 delta items and 3 flops on spares) | `make final-report` |
| Cell area | 635,000 um2 | 609,484 um2 | 609,718 um2 | 609,484 um2 | sign-off |
| Power on the workload, typical corner | 74.5 mW | 70.96 mW | 71.10 mW | 70.96 mW | sign-off |
| Scan shift through every chain; four-state reset; TopMetal2; current density | pass | pass | pass | pass | own checks |
| View check (pins, LEF obstructions, port timing within 10 ps) | pass | pass | pass | pass | `make check-views` |

Against run r52 (the layout that the README reported before): setup
+0.542 ns against +0.644 ns, hold +0.020 ns against +0.029 ns, cell area
609,484 against 609,608 um2, power 70.96 against 70.93 mW, census 116
against 124 (`runs/r56.rst`, section Against run r52).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (frozen at the RTL of 2a3d1c8) |
| `tb/` | Self-checking top-level testbench (locked) |
| `model/` | Reference model and the generator of `tests/cases/` |
| `tests/` | Generated cases, replay window proof, four-state reset check, APB wait-state test, scan shift simulation, bad inputs of the own checks |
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
| `make ci` | The test command. Sign-off's lock, design, bench, mutant and coverage checks, the four-state reset check, the replay window proof, the flow through global placement with its checks and `signoff run --early`, the APB wait-state test at every clock phase with its bad input (a copy of the RTL whose read acknowledge rises one `clk_core` cycle early), and the strict antenna count on its two small layouts (about 6 minutes). Each step's output is kept in `build/ci/<step>.log`, and a failed step's last 30 lines and name are printed again at the end |
| `make dplace` | Synthesis through detailed placement, with the spare cells |
| `make final` | Clock tree, routing, filler cells, the closure stage with sign-off's parasitics, the GDS of revision A and its density fill |
| `make eco` | Revision B from revision A's closed database, its GDS and its density fill |
| `make revc` | Revision C from revision A's closed and filled database: the delta on spare cells, the changed nets routed with every other net held (up to four more rounds release the neighbours that the router's violations name), the GDS and its fill |
| `make revc-sources`, `make revc-bench`, `make revc-synth` | The patched copy of the RTL and bench, its bench runs, and its synthesis for the equivalence proof |
| `make signoff` | Everything from a clean checkout to the GDS files, then the whole sign-off run and the own checks of every revision side by side (release 1.5's clean run of two revisions took 117 minutes; the times of each release are in its run record) |
| `make release` | After `make signoff`: `signoff run --release` on every configuration |
| `make views`, `make check-views` | The hand-off views of every built revision, and their own check |
| `make check-clock-tree`, `make check-eco-clock-tree`, `make check-revc-clock-tree` | The own clock-tree check of each revision on its sign-off run's parasitics |
| `make check-antenna-strict`, `make check-eco-antenna-strict`, `make check-revc-antenna-strict` | The antenna ratio of every gate in each revision's GDS, the SRAMs' own metal and gates included, each layer counted until a diode or driver joins (a run-time copy of the kit's antenna deck; about half an hour) |
| `make check-fill-timing`, `make check-eco-fill-timing`, `make check-revc-fill-timing` | The bound of the fill's effect on setup and hold, against the closure's fill margins |
| `make revc-paths`, `make revc-picture` | The worst setup and hold paths through the spares that revision C uses, and a picture of its rerouted nets with their drawn wire by layer |
| `make check-base-layers`, `make check-revc-hold` | Revision C's layers below Metal1 against revision A's, and the hold of every endpoint away from the change against revision A's |
| `make port-slack` | Worst setup and hold slack of each port budget group at the slow and fast corners, for revisions A, B and C, each with its own constraints on its sign-off run's parasitics |
| `make census` | Repair and clock buffers by step, reason and level, repeaters on the worst paths, power by class, and the spare cells by type in each stage with their connections |
| `make clock-tree-map`, `make region-paths`, `make compare-parasitics`, `make estimate-stubs` | Clock trees by level, the worst south-band to spine paths, and the global-route estimate against sign-off's parasitics |
| `make check-bad-inputs` | Each own check on a bad input, which must fail |
| `make cases` | Regenerates `tests/cases/` from the reference model |

`VARIANT=name` builds a flow variant of its own; the closed database of a
variant is `name_closed`. `build/` holds every result and is never committed.

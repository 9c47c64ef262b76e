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

![Revision A, release 1.6, with its spare groups](runs/release_1_6.png)

## Status

The design is **not signed off**. The figures below come from release 1.6 (rows that name run r50 excepted),
the clean build of release commit 954a9c4 (its `make final` started at 2191999 and ran the closure at fb59da8, which have the same flow inputs; `make signoff` and `make release` at 954a9c4) (run record `runs/release_1_6.rst`).

| Run | Revision A | Revision B | Revision C |
|---|---|---|---|
| Whole sign-off run (`make signoff`) | SIGNOFF OPEN (open: mutants, TM2.c) | SIGNOFF FAIL: record (a stale row of the ECO share, 0.461 against 0.451%, since recorded) with mutants and TM2.c open | SIGNOFF OPEN (open: mutants, TM2.c) |
| Release bars (`make release`) | SIGNOFF FAIL (mutants, TM2.c) | SIGNOFF FAIL (mutants, TM2.c, the stale record row) | SIGNOFF FAIL (mutants, TM2.c) |

Open, each in `signoff/pending`:

- The mutant bar: 25 of 30 caught against 26 (the bench is locked), in every revision.
- DRC rule TM2.c, a 'tool:' row: sign-off runs the kit's chip-level global TopMetal2 density rule on a block that may draw nothing on TopMetal2; `make check-topmetal2` stands in and passes.
- The repeater-chain target (review item R7-4): 116 paths over, missed after four attempts (163 in release 1.5).
- The global-route estimate (R6-3): 0.103 ns from sign-off on the worst path in release 1.5 (not run again).
- Revision C's rerouted nets (DR-12): 47 against 42 changed, missed after three attempts; and its hold comparison, where 2 endpoints away from the change gained more than 5 ps (largest loss 3.5 ps).

Closed: specification, interface, review tables (DR-1 to DR-13 and R2 to R8
with their coverage), reference model, RTL, bench with coverage and mutants
in CI, constraints, floorplan, scan, the clock trees, spare cells, routing,
closure and fill, GDS, revisions B and C, the hand-off views of all three,
integration notes, releases 1.0 to 1.6 as recorded. Run histories and
release-against-release comparisons are in `runs/`.

## Targets

Figures of the release 1.6 run (commit 954a9c4); `runs/release_1_6.rst`
has the run record, the spare table and the comparison with release 1.5.
Rows that name run r50 take figures that the release run did not record
from run r50, a rebuild of revision A from the same flow inputs at commit
a078c9f (`make final`, then sign-off's parasitics, slack, electrical, power
and IR checks), which reproduced the release's setup, hold and power
figures exactly (`runs/r50.rst`).

| Target | Limit | Revision A | Revision B | Revision C | Run |
|---|---|---|---|---|---|
| Setup, `clk_core` 7.30 ns, slow corner, 5% OCV | >= +0.111 ns (release 1.3) | +0.511 ns | +0.513 ns | +0.511 ns; +0.528 ns through the new logic | sign-off; `make revc-paths` |
| Hold, every corner and mode | >= 0 | +0.029 ns (fast) | +0.029 ns | +0.029 ns | sign-off |
| Fill's bound, worst 100 paths of each group | within the closure's margins (0.24, 0.02 ns) | 0.1907 ns setup, 0.0064 ns hold | pass | pass | `make check-*fill-timing` |
| Port budgets (retirement in, trace and `fault` out, `trc_ready` in) | A and C: 2.92 ns; B: 3.65, 3.29, 3.29 ns | met | met | met | sign-off |
| Feed-through budgets (`ft_in` in, `ft_out` out) | 3.65 ns in, 3.29 ns out | met; worst slack +1.285 ns in, +1.645 ns out | met | met | sign-off; slacks of run r50 |
| APB budgets (`apb_*`) | 10 ns | met; worst slack +5.243 ns in, +8.458 ns out | met | met | sign-off; slacks of run r50 |
| Setup, scan-shift mode (20 ns), slow corner | >= 0 | +0.511 ns (the APB read crossing, as in functional mode) | met | met | sign-off; figure of run r50 |
| Slew, capacitance, fanout | Liberty and SDC limits (0.75 ns data, 0.30 ns clock) | 0 misses | 0 misses | 0 misses | sign-off |
| Clock cells; clock nets over the fanout limit of 8 | 1,200; 0 | 1,075; 0 | pass | pass | `make check-*clock-tree` |
| Mean register delay past the shared part, slow corner | 1.8 ns | 1.417 ns | pass | pass | same |
| Register skew, slow / fast corner | 0.35 ns | 0.290 / 0.202 ns | pass | pass | same |
| Transition in both clock trees, slow corner | 0.30 ns | 0.194 ns | pass | pass | same |
| SRAM clock advance | 0.7 to 1.3 ns slow, 0.4 to 1.6 ns fast | 1.065 to 1.138 ns; 0.425 to 0.469 ns | pass | pass | same |
| Clock network power on the workload | 12.0 mW | 10.52 mW | 10.64 mW | pass | same |
| Repair buffers | 9,400 | 8,055 | | | `make census` |
| Worst-100 paths of each group over 6 repeaters beyond length and tree levels | 0 | 116 (open, four attempts) | | | `make census` |
| DRC on the filled GDS, main, extra and density rules | 0 | 1 marker, TM2.c ('tool:' row) | same | same | sign-off |
| LVS on the filled GDS; antennas; routing rules | clean; 0; 0 | clean; 0; 0 | clean; 0; 0 | clean; 0; 0 | sign-off |
| Static IR drop | 3% per rail | 0.12% VDD; 0.12% VSS (1.50 mV, run r50) | 0.12% VDD | pass | sign-off |
| Equivalence | proved | to the RTL | to the RTL | to the resynthesized patched RTL | sign-off |
| Frozen against revision A | B: ports, logic, clock tree; C: base layers, ports, pins, pin order, outline, clock tree | | pass | pass, the three renamed spare flops the only exceptions | sign-off |
| ECO share: cells added or moved | at most 3% | | 0.45% (11 added, 131 moved, 1 resized) | none added, moved or resized; 3 spare flops renamed | `make check-eco-share`; sign-off |
| Nets rerouted by the metal-only ECO | the changed nets | | | 47 against 42 changed (open, DR-12) | `make revc` |
| Hold away from the change, fast corner | within 5 ps of A | | | 2 of 14,582 endpoints gained over 5 ps (+7.6 ps at most), largest loss 3.5 ps (open) | `make check-revc-hold` |
| Layers below Metal1 of the filled GDS, fill included | as revision A's | | | the same (136 cells, 55,571 shapes, 219,294 instances) | `make check-base-layers` |
| Fault latency, injected faults included in C | <= 9 cycles | 8 cycles | 8 cycles | 8 cycles | bench |
| Throughput | >= 1000 pairs per 1000 cycles | 1000 | 1000 | 1000 | bench `workload` |
| Mutants | 26 of 30, 14 of 20 | 25 of 30, 18 of 20 (open) | same | same | sign-off |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches | same | same | sign-off |
| Utilization at floorplan | 53% (within 2 points) | 53.1% | the same floorplan | the same floorplan | `check_floorplan` in `make dplace` and `make ci` (run r50) |
| Outline | about 1.4:1, long east-west | 2,209.92 x 1,587.60 um (1.39:1) | the same (frozen) | the same (frozen) | sign-off (die area) |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | as required | as required | as required | sign-off routing check (top signal layer Metal5, top supply layer TopMetal1); `check_floorplan`; `make check-topmetal2` |
| Cells as placed; synthesized | plan 31,000, ceiling 62,000 | 31,484; 22,270 | 31,501 | 31,484 | sign-off |
| Spare cells | about 1% | 540 cells in 23 groups (1.71% of cells, 7,537 um2, 1.26% of the area); every register within 331 um of a group | the same | 20 used | `make census` |
| Cell area | 635,000 um2 | 599,106 um2 | 599,356 um2 | 599,106 um2 | sign-off |
| Power on the workload, typical corner | 74.5 mW | 70.84 mW | 70.99 mW | 70.84 mW | sign-off |
| Scan shift through every chain; four-state reset; TopMetal2; current density | pass | pass | pass | pass | own checks |
| View check (pins, LEF obstructions, port timing within 10 ps) | pass | pass (largest gap 4.7 ps) | pass (4.7 ps) | pass (4.7 ps) | `make check-views` |

Against release 1.5 (no spare cells): setup +0.511 / +0.513 ns against
+0.292 / +0.226 ns, hold +0.029 ns against +0.051 ns, cell area 599,106
against 592,792 um2 (6,314 um2 more, of which the spares are 7,537 um2),
power 70.84 against 70.54 mW.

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
| `make census` | Repair and clock buffers by step, reason and level, repeaters on the worst paths, power by class, and the spare cells by type in each stage with their connections |
| `make clock-tree-map`, `make region-paths`, `make compare-parasitics`, `make estimate-stubs` | Clock trees by level, the worst south-band to spine paths, and the global-route estimate against sign-off's parasitics |
| `make check-bad-inputs` | Each own check on a bad input, which must fail |
| `make cases` | Regenerates `tests/cases/` from the reference model |

`VARIANT=name` builds a flow variant of its own; the closed database of a
variant is `name_closed`. `build/` holds every result and is never committed.

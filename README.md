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

The design is **not signed off**. The figures below come from run r52
(`runs/r51.rst`), the build of the flow inputs of commit b7a1b79 (the commit before the one that records these figures): its routed block is
that of run r51 (`make final THREADS=8` from the tree stage of a clean build
of release 1.6's inputs, with the SRAM diodes), closed again with the port
diodes, then `make signoff` with `--record` in a copy of the commit, and
`make revc-signoff` again for revision C after its fill ran out of memory
in the first attempt. Revision C's run had not ended when these figures were
written, so `runs/signoff.csv` still holds release 1.6's figures for it. Rows
marked release 1.6 were not measured again.

| Run | Revision A | Revision B | Revision C |
|---|---|---|---|
| Whole sign-off run (`make signoff`, run r52) | SIGNOFF OPEN (open: mutants, TM2.c) | SIGNOFF OPEN (open: mutants, TM2.c) | not ended when this was written: design, structure, crossings, placement, grid, antenna, frozen, macros, routing, equivalence, LVS, RTL, parasitics, electrical, corners and slack had passed; DRC, bench, mutants, power, IR, clocks and the record had not reported, and its own checks had not run |
| Release bars (`make release`) | not run on r52 (release 1.6: SIGNOFF FAIL on mutants and TM2.c) | not run | not run |

Open, each in `signoff/pending`:

- The mutant bar: 25 of 30 caught against 26 (the bench is locked), in every revision.
- DRC rule TM2.c, a 'tool:' row: sign-off runs the kit's chip-level global TopMetal2 density rule on a block that may draw nothing on TopMetal2; `make check-topmetal2` stands in and passes.
- The repeater-chain target (review item R7-4): 116 paths over, missed after four attempts (163 in release 1.5).
- The global-route estimate (R6-3): 0.103 ns from sign-off on the worst path in release 1.5 (not run again).
- Revision C's rerouted nets (DR-12): 46 against 42 changed in run r52 (47 in release 1.6), missed after three attempts; and its hold comparison, where 2 endpoints away from the change gained more than 5 ps (largest loss 3.5 ps).

Closed: specification, interface, review tables (DR-1 to DR-13 and R2 to R9
with their coverage), reference model, RTL, bench with coverage and mutants
in CI, constraints, floorplan, scan, the clock trees, spare cells, routing,
closure and fill, antenna diodes at the SRAMs and input ports with the
strict antenna count (R9-1), the APB wait-state test (R9-2), GDS, revisions
B and C, the hand-off views of all three, integration notes, releases 1.0
to 1.6 as recorded. Run histories and
release-against-release comparisons are in `runs/`.

## Targets

Figures of run r52 unless the row says otherwise; rows that name run r50
or release 1.6 were not measured again (`runs/release_1_6.rst`,
`runs/r50.rst`).

| Target | Limit | Revision A | Revision B | Revision C | Run |
|---|---|---|---|---|---|
| Setup, `clk_core` 7.30 ns, slow corner, 5% OCV | >= +0.111 ns (release 1.3) | +0.644 ns | +0.645 ns | slack check passes (figure not reported yet) | sign-off |
| Hold, every corner and mode | >= 0 | +0.029 ns (fast) | +0.030 ns | slack check passes | sign-off |
| Fill's bound, worst 100 paths of each group | within the closure's margins (0.24, 0.02 ns) | 0.2250 ns setup, 0.0072 ns hold | 0.1631 ns setup, 0.0061 ns hold | not run on r52 | `make check-*fill-timing` |
| Port budgets (retirement in, trace and `fault` out, `trc_ready` in) | A and C: 2.92 ns; B: 3.65, 3.29, 3.29 ns | met | met | met (slack check) | sign-off |
| Feed-through budgets (`ft_in` in, `ft_out` out) | 3.65 ns in, 3.29 ns out | met; worst slack +1.285 ns in, +1.645 ns out in run r50 | met | met (slack check) | sign-off; slacks of run r50 |
| APB budgets (`apb_*`) | 10 ns | met; worst slack +5.243 ns in, +8.458 ns out in run r50 | met | met (slack check) | sign-off; slacks of run r50 |
| Setup, scan-shift mode (20 ns), slow corner | >= 0 | +0.644 ns | met | met (slack check) | sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits (0.75 ns data, 0.30 ns clock) | 0 misses | 0 misses | 0 misses | sign-off |
| Clock cells; clock nets over the fanout limit of 8 | 1,200; 0 | 1,075; 0 | not run on r52 (sign-off's clock checks pass) | not run on r52 | `make check-*clock-tree` |
| Mean register delay past the shared part, slow corner | 1.8 ns | 1.415 ns | not run on r52 (sign-off's clock checks pass) | not run on r52 | same |
| Register skew, slow / fast corner | 0.35 ns | 0.305 / 0.202 ns | not run on r52 (sign-off's clock checks pass) | not run on r52 | same |
| Transition in both clock trees, slow corner | 0.30 ns | 0.184 ns | not run on r52 (sign-off's clock checks pass) | not run on r52 | same |
| SRAM clock advance | 0.7 to 1.3 ns slow, 0.4 to 1.6 ns fast | 1.097 to 1.188 ns; 0.443 to 0.498 ns | not run on r52 (sign-off's clock checks pass) | not run on r52 | same |
| Clock network power on the workload | 12.0 mW | 10.54 mW | 10.65 mW (sign-off) | not run on r52 | same |
| Repair buffers | 9,400 | 8,088 (cell classes of `make final-report`; `make census` not run on r52) | | | `make final-report` |
| Worst-100 paths of each group over 6 repeaters beyond length and tree levels | 0 | 116 in release 1.6 (open, four attempts; not run on r52) | | | `make census` |
| DRC on the filled GDS, main, extra and density rules | 0 | 1 marker, TM2.c ('tool:' row) | same | not reported | sign-off |
| LVS on the filled GDS; antennas; routing rules | clean; 0; 0 | clean; 0; 0 | clean; 0; 0 | clean; 0; 0 | sign-off |
| Antenna ratio of every gate in the GDS, the SRAMs' metal and gates included, a layer counted until a diode or driver joins | 200 (technology LEF) | no marker (release 1.6 rebuilt: 11 gates up to 243.8) | no marker | no marker | `make check-*antenna-strict` |
| Antenna diodes | one beside each SRAM input that logic drives, each gate that an SRAM output drives and each gate that an input port drives | 2,033 antenna cells outside the spare groups, 11,066 um2, of which 1,181 at global route and 64 in the closure at the SRAMs and 616 at the ports | the same | the same | flow log; `make final-report` |
| Static IR drop | 3% per rail | 0.13% (1.51 mV) on the worse rail | 0.13% (1.51 mV) | not reported | sign-off |
| Equivalence | proved | to the RTL | to the RTL | to the resynthesized patched RTL | sign-off |
| Frozen against revision A | B: ports, logic, clock tree; C: base layers, ports, pins, pin order, outline, clock tree | | pass | pass, the three renamed spare flops the only exceptions | sign-off |
| ECO share: cells added or moved | at most 3% | | 0.42% (11 added, 130 moved, 1 resized) | none added, moved or resized; 3 spare flops renamed (sign-off frozen check, run r52) | `make check-eco-share`; sign-off |
| Nets rerouted by the metal-only ECO | the changed nets | | | 46 against 42 changed (open, DR-12) | `make revc` |
| Hold away from the change, fast corner | within 5 ps of A | | | release 1.6: 2 of 14,582 endpoints gained over 5 ps (+7.6 ps at most), largest loss 3.5 ps (open); not run on r52 | `make check-revc-hold` |
| Layers below Metal1 of the filled GDS, fill included | as revision A's | | | release 1.6: the same (136 cells, 55,571 shapes, 219,294 instances); not run on r52 | `make check-base-layers` |
| Fault latency, injected faults included in C | <= 9 cycles | 8 cycles | 8 cycles | 8 cycles | bench |
| Throughput | >= 1000 pairs per 1000 cycles | 1000 | 1000 | 1000 | bench `workload` |
| Mutants | 26 of 30, 14 of 20 | 25 of 30, 18 of 20 (open) | same | same | sign-off |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches | same | same | sign-off |
| Utilization at floorplan | 53% (within 2 points) | 53.1% | the same floorplan | the same floorplan | `check_floorplan` in `make dplace` and `make ci` |
| Outline | about 1.4:1, long east-west | 2,209.92 x 1,587.60 um (1.39:1) | the same (frozen) | the same (frozen) | sign-off (die area) |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | as required | as required | as required | sign-off routing check (top signal layer Metal5, top supply layer TopMetal1); `check_floorplan`; `make check-topmetal2` |
| Cells as placed; synthesized | plan 31,000, ceiling 62,000 | 33,335; 22,270 | 33,348 | not reported | sign-off |
| Spare cells | about 1% | 540 cells in 23 groups (1.62% of cells, 7,537 um2, 1.24% of the area) | the same | 20 used in release 1.6 | `make final-report`; release 1.6's `make census` for the groups |
| Cell area | 635,000 um2 | 609,608 um2 | 609,836 um2 | not reported | sign-off |
| Power on the workload, typical corner | 74.5 mW | 70.93 mW | 71.07 mW | not reported | sign-off |
| Scan shift through every chain; four-state reset; TopMetal2; current density | pass | pass | scan and four-state pass; TopMetal2 and current density not run | not run on r52 | own checks |
| View check (pins, LEF obstructions, port timing within 10 ps) | pass | release 1.6: pass (largest gap 4.7 ps); not run on r52 | release 1.6: pass | release 1.6: pass | `make check-views` |

Against release 1.6 (no antenna diodes at the SRAMs or ports): setup
+0.644 ns against +0.511 ns, hold +0.029 ns against +0.029 ns, cell area
609,608 against 599,106 um2 (the antenna cells of run r52 take 11,066 um2),
power 70.93 against 70.84 mW.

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

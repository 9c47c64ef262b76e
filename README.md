# Chemainus-LSC

Chemainus-LSC is the lockstep divergence checker of a dual-core RV32
automotive safety MCU. It packs each core's retired instructions into pairs,
keeps 256 pairs of history per core in SRAM rings, folds every pair into
CRC-32 signatures and compares the two cores at one pair per cycle. A
divergence or an excessive skew raises `fault` 8 cycles after the record that
completes the pair, the first divergences are logged, and the 65 pairs that
end at the fault are replayed out of a 64-bit trace port. The block is one
flat level, `lsc`, on IHP SG13G2 at 137 MHz, with 14 two-port SRAM macros
and a 144-bit feed-through.

![Routed layout, variant r8](runs/r7_final.png)

## Status

The design is **not signed off**. The RTL is complete at full size and
frozen (the RTL of commit 2a3d1c8), with the outline fixed at 2,209.92 um x
1,587.60 um. The block has been taken to GDS and judged by a whole
`signoff run` in both modes at the slow, typical and fast corners (variant
r8, run record `runs/r7.rst`). Every failing item stands in
`signoff/pending` with its figure and cause. The ECO revision and the
hand-off views have not been started.

Closed: specification and review table, reference model, RTL, bench with
mutants in CI, constraints, floorplan, scan, clock tree, routing, GDS, LVS,
IR drop, antennas, the first whole sign-off run, RTL freeze. Open: setup and
hold slack, slew and capacitance at the `ft_in` buffers, DRC rule NW.b1 (the
fix is committed but its layout, variant r9, is not judged), one mutant
short of the bar, the SRAM clock advance on three strips of ring 0, the
south-east leaf size, and the current-density script's reading of 14 vias.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, `clk_core` 7.30 ns, slow corner, 5% OCV | >= 0 | -1.149 ns, 36 endpoints (rd_q to signature CRCs) | r8 sign-off |
| Hold, every corner and mode | >= 0 | -0.178 ns at fast, 4 SRAM `A_DIN` endpoints | r8 sign-off |
| Fault latency | <= 9 cycles | 8 cycles | bench, every mismatch run |
| Throughput | >= 1000 pairs per 1000 cycles | 1000 | bench `workload` |
| Utilization at floorplan | 53% | 53.1% | `make ci` |
| Global route overflow | 0 | 0 | r8 |
| Routing violations, antennas | 0 | 0, 0 | r8 sign-off |
| DRC | 0 | 262 markers of NW.b1, nothing else in the main decks | r7 sign-off, r8 main decks |
| LVS | clean | clean | r8 sign-off |
| Static IR drop | 3% per rail (2% designed) | 0.17% VDD, 0.18% VSS | r8 sign-off |
| Clock tree (slew, port skew) | sign-off's limits | pass | r8 sign-off |
| Slew and capacitance | Liberty limits | 10 slew and 22 capacitance misses, `ft_in` buffers | r8 sign-off |
| Mutants | 26 of 30, 14 of 20 | 25 of 30, 18 of 20 | r8 sign-off |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches | r8 sign-off |
| Cells as placed | plan 31,000, ceiling 62,000 | 31,656 | r8 |
| Power on the workload, typical corner | | 72.3 mW | r7 sign-off |
| Scan shift, 8 chains | every chain | pass (650 x 6, 648, 83 flops) | own check, r8 |

The sign-off figures come from `signoff run signoff/lsc.toml -D variant=r8`
on the layout built from the RTL of 2a3d1c8 and the flow of commit 05eedce,
except for two later flow changes: the SRAM halo is now 3 um (2 um in r8),
and the outline is frozen at the die that r8 derived. The r8 run was stopped while two of its six extra DRC
decks still ran, so its DRC figure is that of the main decks, and
`runs/signoff.csv` holds the figures of the complete r7 run. Both are
recorded in `runs/r7.rst`. The bench, coverage and mutant figures hold for the current
commit, since `make ci` runs them.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Self-checking top-level testbench and its open items |
| `model/` | Reference model and the generator of `tests/cases/` |
| `tests/` | Generated cases, replay window proof, four-state reset check, scan shift simulation, bad inputs of the own checks |
| `flow/` | Constraints, floorplan, pins, grid, placement, clock tree and their settings |
| `scripts/` | The project's own checks and reports |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table and records |

## Tools

You need the installed `signoff` command, which is the project's sign-off;
only SIGNOFF PASS counts as signed off. The flow also needs OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, SymbiYosys with Z3, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command. Sign-off's lock, design, bench and mutant checks, the four-state reset check, the replay window proof, and the flow through global placement with its checks and `signoff run --early` (about 10 minutes on 8 threads) |
| `make dplace` | Synthesis through detailed placement |
| `make final` | Clock tree, routing, fill and GDS |
| `make signoff` | Everything from a clean checkout to GDS, then the whole sign-off run and the own checks |
| `make cases` | Regenerates `tests/cases/` from the reference model |

`build/` holds every result and is never committed.

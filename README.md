# Chemainus-LSC

Chemainus-LSC is the lockstep divergence checker of a dual-core RV32
automotive safety MCU. It packs each core's retired instructions into pairs,
keeps 256 pairs of history per core in SRAM rings, folds every pair into
CRC-32 signatures and compares the two cores one pair per cycle. A divergence
or an excessive skew raises `fault` within 8 cycles, the first divergences are
logged, and the 65 pairs that end at the fault are replayed out of a 64-bit
trace port. The block is one flat level, `lsc`, on IHP SG13G2 at 137 MHz,
with 14 two-port SRAM macros.

![Placed layout](runs/r3_placed.png)

## Status

The design is **not signed off**. The RTL is complete at full size and not yet
frozen. It has been placed on the designed floorplan (milestone of the first
trial netlist). Clock tree, routing, GDS and the whole sign-off run are the
open work.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, `clk_core` 7.30 ns, slow corner, 5% OCV | WNS >= 0 (placement: >= -0.37 ns) | +0.18 ns after detailed placement | r3 |
| Hold | >= 0 | -0.62 ns before the clock tree | r3 |
| Fault latency | <= 9 cycles | 8 cycles | bench, every mismatch run |
| Throughput | >= 1000 pairs per 1000 cycles | see bench | bench `workload` |
| Utilization at floorplan | 53% | 53.2% | r4 |
| Global route overflow | 0 | 0 | r3 |
| Cells as placed | plan 31,000, ceiling 62,000 | 28,335 after a first clock tree | r5 |

Figures come from the runs named in the last column, recorded in `runs/`, on
the commit that adds them.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Self-checking top-level testbench and its open items (`tb/pending`) |
| `model/` | Reference model and the generator of `tests/cases/` |
| `tests/` | Generated cases, formal proof, four-state reset check |
| `flow/` | Constraints, floorplan, grid, placement, clock and ECO scripts |
| `scripts/` | The project's own checks and reports |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table and records |

## Tools

You need the installed `signoff` command (the project's sign-off), OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, SymbiYosys, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`. Only SIGNOFF PASS counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench and mutant checks, the four-state reset check, and the flow through global placement with its checks and `signoff run --early` |
| `make dplace` | Synthesis through detailed placement |
| `make route`, `make final` | Clock tree, routing, GDS |
| `make signoff` | Everything from a clean checkout to GDS, then the whole sign-off run and the own checks |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make formal` | Proof of the replay window arithmetic |

`build/` holds every result and is never committed.

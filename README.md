# Chemainus-LSC

Chemainus-LSC is the lockstep divergence checker of a dual-core RV32
automotive safety MCU. It packs each core's retired instructions into pairs,
keeps 256 pairs of history per core in SRAM rings, folds every pair into
CRC-32 signatures and compares the two cores at one pair per cycle. A
divergence or an excessive skew raises `fault` 8 cycles after the record that
completes the pair, the first divergences are logged, and the 65 pairs that
end at the fault are replayed out of a 64-bit trace port. The block is one
flat level, `lsc`, on IHP SG13G2 at 137 MHz, with 14 two-port SRAM macros
and a 144-bit feed-through. It comes in two revisions: A, the base, and B,
which moves the trace port to the east edge and takes tighter port budgets.

![Routed layout of revision A, variant r14](runs/r14_final.png)

## Status

The design is **not signed off**. The whole `signoff run` of revision A
(variant r14, closed database `r14_closed2`) ends in SIGNOFF OPEN, and
that of revision B in SIGNOFF OPEN: every check passes except the
mutant check, which catches 25 of 30 mutants against the bar of 26 and stays
open in `signoff/pending` (run record `runs/mutants.rst`). Setup, hold,
slew, capacitance, clocks, DRC with every deck, LVS, IR drop, antennas and
equivalence pass at every corner in both modes. Of the own checks, the scan
shift simulation, the four-state check, TopMetal2, current density, the
floorplan check and the view check pass; the clock-tree check fails at the
fast corner, where 12 of 28 SRAM clock pins are 0.34 to 0.40 ns ahead of
the registers against its window of 0.4 ns (sign-off's hold check passes
on every one of them).

The RTL is frozen (the RTL of commit 2a3d1c8). Revision B is built by
`make eco` from revision A's routed database, and sign-off proves its
netlist equivalent to the synthesized netlist and the frozen RTL. Both revisions' hand-off views are built by `make views` and pass
their own check. Release 1.0 is not recorded: `make signoff` has not been
run from a clean checkout, and no `signoff run --release` has been made.

Closed: specification, review tables of both revisions, reference model,
RTL, bench with coverage and mutants in CI, constraints, floorplan, scan,
clock tree, routing, closure with sign-off's parasitics, GDS, sign-off of
both revisions (all but mutants), revision B, hand-off views, integration
notes. Open: the mutant bar, the clock-tree check's fast-corner window,
the flop skew of 0.76 ns at the slow corner (the tree was not rebalanced;
it costs the worst path 0.73 ns, which still has +0.14 ns), and release
1.0.

The figures below come from the runs of variants r14_closed2 and its
revision B, built from commit 36e742a's flow on the RTL of 2a3d1c8
(run records `runs/r14.rst` and `runs/eco_r14.rst`). They were built by
`make final VARIANT=r14` and `make eco VARIANT=r14` and judged by `signoff
run --record` on each configuration, not by one `make signoff` from a clean
checkout. `runs/signoff.csv` holds the recorded figures of both revisions.

## Targets

Revision A is variant `r14_closed2`, revision B the ECO of it. Each figure
comes from that revision's whole sign-off run unless the run column says
otherwise.

| Target | Limit | Revision A | Revision B | Run |
|---|---|---|---|---|
| Setup, `clk_core` 7.30 ns, slow corner, 5% OCV | >= 0 | +0.139 ns | +0.139 ns | sign-off |
| Hold, every corner and mode | >= 0 | +0.040 ns (fast) | +0.038 ns (fast) | sign-off |
| Port budgets (retirement in, trace and `fault` out, `trc_ready` in) | A: 2.92 ns; B: 3.65, 3.29, 3.29 ns | met | met, worst +0.44 ns (`trc_ready`, slow) | sign-off; `make eco-slack` |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 misses | 0 misses | sign-off |
| Clock slew, port skew | 150 ps; 2% of the period or 300 ps | 74 ps; 0.28 ns | 74 ps; 0.28 ns | sign-off |
| DRC, every deck including the extra rules | 0 | 0 | 0 | sign-off |
| LVS | clean | clean | clean | sign-off |
| Static IR drop | 3% per rail (2% designed) | 0.21% VDD, 0.13% VSS | 0.21% VDD, 0.13% VSS | sign-off |
| Routing violations, antennas | 0 | 0, 0 | 0, 0 | sign-off |
| Equivalence to the RTL | proved | proved | proved | sign-off |
| Cells added or moved by the ECO | at most 3% | | 0.49% (31 added, 135 moved, 10 resized, 398 nets rerouted) | `make check-eco-share` |
| Fault latency | <= 9 cycles | 8 cycles | same netlist logic | bench |
| Throughput | >= 1000 pairs per 1000 cycles | 1000 | same | bench `workload` |
| Die | 2,209.92 x 1,587.60 um | 3,508,469 um2 | same | sign-off goals |
| Mutants | 26 of 30, 14 of 20 | 25 of 30, 18 of 20 (open) | same | sign-off |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches | same | sign-off |
| Cells as placed | plan 31,000, ceiling 62,000 | 33,813 (22,270 synthesized) | 33,849 | sign-off |
| Utilization | | 58.4% | 58.4% | sign-off |
| Power on the workload, typical corner | | 75.2 mW | 75.3 mW | sign-off |
| Scan shift, 8 chains | every chain | pass (650 x 6, 648, 83) | pass | own check |
| Four-state reset, TopMetal2, current density | pass | pass | four-state pass | own checks |
| SRAM clock advance | 0.7 to 1.3 ns slow, 0.4 to 1.6 ns fast | 0.895 to 1.050 ns slow; 0.336 to 0.458 ns fast (open) | frozen | own check |
| View check (pins, port timing within 10 ps) | pass | pass | pass | `make check-views` |
| Global route estimate against sign-off parasitics | about 0.1 ns | +0.16 against +0.13 ns | | r14 record |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (frozen at the RTL of 2a3d1c8) |
| `tb/` | Self-checking top-level testbench |
| `model/` | Reference model and the generator of `tests/cases/` |
| `tests/` | Generated cases, replay window proof, four-state reset check, scan shift simulation, bad inputs of the own checks |
| `flow/` | Constraints, floorplan, pins, grid, placement, clock tree, routing and closure settings of revision A |
| `eco/` | Revision B: the script on revision A's routed database, its constraints and pin order |
| `mk/` | Make rules of revision B and of the hand-off views |
| `scripts/` | The project's own checks, reports and view writers |
| `signoff/` | Sign-off configurations of both revisions, locked limits and open items |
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
| `make ci` | The test command. Sign-off's lock, design, bench, mutant and coverage checks, the four-state reset check, the replay window proof, and the flow through global placement with its checks and `signoff run --early` (about 6 minutes on 4 threads) |
| `make dplace` | Synthesis through detailed placement |
| `make final` | Clock tree, routing, fill, then the closure stage with sign-off's parasitics, and the GDS of revision A |
| `make eco` | Revision B from revision A's routed database |
| `make signoff` | Everything from a clean checkout to both GDS files, then the whole sign-off run and the own checks of both revisions |
| `make views`, `make check-views` | The hand-off views of both revisions, and their own check |
| `make check-bad-inputs` | Each own check on a bad input, which must fail |
| `make cases` | Regenerates `tests/cases/` from the reference model |

`VARIANT=name` builds a flow variant of its own; the closed database of a
variant is `name_closed`. `build/` holds every result and is never committed.

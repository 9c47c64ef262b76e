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

![Routed layout of revision A, release 1.1](runs/release_1_1.png)

## Status

Release 1.1 is recorded, and the design is **not signed off**. One `make
signoff` from a clean checkout of commit dcc5c57 built both revisions and
ran their whole sign-off runs and every own check, and exited with status
0: revision A (`signoff/lsc.toml`) and revision B (`signoff/lsc_eco.toml`)
each end in **SIGNOFF OPEN**, with every check passing but the mutant
check. `make release` (`signoff run --release` on both configurations)
then ends in **SIGNOFF FAIL** for both, since at the release bars nothing
may be open: the mutant check catches 25 of 30 mutants against the bar of
26. It stays in `signoff/pending` after three attempts (run record
`runs/mutants.rst`). The run record of the release is
`runs/release_1_1.rst`; that of release 1.0 is `runs/release_1_0.rst`.

Release 1.1 differs from release 1.0 only in the clock tree of run r15
(run record `runs/r15.rst`): `LSC_TREE_ADVANCE_FLOOR = 0.95` in
`flow/config.mk` puts a buffer beside the `clk_core` port ahead of the
register tree, so that the SRAM read clocks lead the registers by 0.434 to
0.488 ns at the fast corner, inside the own clock-tree check's window of
0.4 to 1.6 ns, which release 1.0 missed (0.336 ns). The clean build's
databases are bit for bit those of run r15, and `runs/signoff.csv` holds
their figures (`signoff run --record` before the clean run); sign-off's
record check passes in every run of the release. `make signoff
LSC_TREE_ADVANCE_FLOOR=0` rebuilds release 1.0. After the release, the
setting `LSC_FINAL_SETUP_REPAIR` of run r16 was added to `flow/route.tcl`;
it is off by default and its code is then skipped: `make route` at commit
42174d9, on the clean build of the release, gave the same global-route log
(every figure) and the same detailed-route database (`5_2_route.odb`,
SHA-1 `04eaeff4...`) as release 1.1; the later stages were not rerun.

Setup, hold, slew, capacitance, clocks, DRC with every deck (the kit's
extra rules too in the whole runs; the release leaves them out over 10,000
cells), LVS, IR drop, antennas, equivalence and, for revision B, the
frozen check pass at every corner in both modes. The own checks pass: the
clock-tree check, the scan shift simulation, the four-state check,
TopMetal2, current density, the floorplan check, the ECO share check and
the view check.

The RTL is frozen (the RTL of commit 2a3d1c8). Revision B is built by
`make eco` from revision A's routed database, and sign-off proves its
netlist equivalent to the synthesized netlist and the frozen RTL. Both
revisions' hand-off views are built by `make views`, one corner to a
session, and pass their own check.

Closed: specification, review tables of both revisions, reference model,
RTL, bench with coverage and mutants in CI, constraints, floorplan, scan,
clock tree with the SRAM read-clock advance in its window at both corners,
routing, closure with sign-off's parasitics, GDS, sign-off of both
revisions (all but mutants), revision B, hand-off views, integration
notes, release 1.0 and release 1.1 runs. Open: the mutant bar; the flop
skew of 0.709 ns at the slow corner (not rebalanced; the worst path,
`rd_q` into the replay beat register, keeps +0.089 ns), whose cause is the
tree builder's level-6 buffers in the channels between SRAM rows, up to
690 um from the leaves they drive (a 0.880 ns edge inside the tree, review
item R4-7); the agreement of the global-route estimate with sign-off,
which release 1.0 met and release 1.1 misses (-1.23 ns against -0.569 ns
before the closure stage: an `a21oi_1` on a 288 um wire after the last
reroute, mended by the closure stage; see the release 1.1 record; run
r16, a second setup repair after that reroute, made both figures and the
closed block worse, -0.314 ns at sign-off, and is not adopted: run record
`runs/r16.rst`); and the
kit's density rules, which were not run, since the block carries no metal
fill (left to the top, see the integration notes).

## Targets

Revision A is `base_closed` of the clean `make signoff` of commit dcc5c57
(the same database as run r15's), revision B the ECO of it. Each figure
comes from that revision's whole sign-off run in release 1.1 (run record
`runs/release_1_1.rst`) unless the run column says otherwise.

| Target | Limit | Revision A | Revision B | Run |
|---|---|---|---|---|
| Verdict of the whole sign-off run | SIGNOFF PASS | SIGNOFF OPEN (mutants) | SIGNOFF OPEN (mutants) | `make signoff` |
| Verdict at the release bars | SIGNOFF PASS | SIGNOFF FAIL (mutants) | SIGNOFF FAIL (mutants) | `make release` |
| Setup, `clk_core` 7.30 ns, slow corner, 5% OCV | >= 0 | +0.089 ns | +0.098 ns | sign-off |
| Hold, every corner and mode | >= 0 | +0.030 ns (fast) | +0.029 ns (fast) | sign-off |
| Port budgets (retirement in, trace and `fault` out, `trc_ready` in) | A: 2.92 ns; B: 3.65, 3.29, 3.29 ns | met | met | sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 misses | 0 misses | sign-off |
| Clock slew, port skew | 150 ps; 2% of the period or 300 ps | 84 ps; 0.276 ns | 84 ps; 0.274 ns | sign-off |
| DRC, every deck including the extra rules | 0 | 0 | 0 | sign-off |
| DRC density rules | | not run: no metal fill in the block (left to the top) | not run | sign-off note |
| LVS | clean | clean | clean | sign-off |
| Static IR drop | 3% per rail (2% designed) | 0.16% VDD, 0.13% VSS | 0.16% VDD, 0.13% VSS | sign-off |
| Routing violations, antennas | 0 | 0, 0 | 0, 0 | sign-off |
| Equivalence to the RTL | proved | proved | proved | sign-off |
| Cells added or moved by the ECO | at most 3% | | 0.50% (34 added, 135 moved, 12 resized, 405 nets rerouted) | `make check-eco-share` |
| Fault latency | <= 9 cycles | 8 cycles | same netlist logic | bench |
| Throughput | >= 1000 pairs per 1000 cycles | 1000 | same | bench `workload` |
| Die | 2,209.92 x 1,587.60 um | 3,508,469 um2 | same | sign-off goals |
| Mutants | 26 of 30, 14 of 20 | 25 of 30, 18 of 20 (open) | same | sign-off |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches | same | sign-off |
| Cells as placed | plan 31,000, ceiling 62,000 | 33,478 (22,270 synthesized) | 33,516 | sign-off |
| Utilization | | 58.3% | 58.3% | sign-off |
| Power on the workload, typical corner | | 75.2 mW | 75.3 mW | sign-off |
| Scan shift, 8 chains | every chain | pass (650 x 6, 648, 83) | pass | own check |
| Four-state reset, TopMetal2, current density | pass | pass | four-state pass | own checks |
| SRAM clock advance | 0.7 to 1.3 ns slow, 0.4 to 1.6 ns fast | 1.123 to 1.204 ns slow; 0.434 to 0.488 ns fast | frozen | own check |
| Register skew, slow corner | | 0.709 ns (open, R4-7) | 0.696 ns (sign-off) | own check |
| View check (pins, port timing within 10 ps) | pass | pass (largest gap 1.7 ps) | pass | `make check-views` |
| Global route estimate against sign-off parasitics | about 0.1 ns | missed: -1.23 ns at global route against -0.569 ns from sign-off's parasitics before the closure stage (release 1.0: +0.16 against +0.13 ns) | | clean build's global route and closure logs; r15 record |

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
| `make final` | Clock tree, routing, filler cells, then the closure stage with sign-off's parasitics, the GDS of revision A, and its density fill (`make fill`) |
| `make eco` | Revision B from revision A's closed database, its GDS and its density fill |
| `make check-fill-timing`, `make check-eco-fill-timing` | The bound of the fill's effect on setup and hold of each revision, against the closure's fill margins |
| `make signoff` | Everything from a clean checkout to both GDS files, then the whole sign-off run and the own checks of both revisions side by side (release 1.1's clean run took 130 minutes on this project's 15-core machine; another run of release 1.1 from a fresh clone took about 5 hours, 9,234 s of it in revision A's extra DRC decks) |
| `make release` | After `make signoff`: `signoff run --release` on both configurations, side by side (about 25 minutes in release 1.1's run) |
| `make signoff LSC_TREE_ADVANCE_FLOOR=0` | Release 1.0's layout: revision A without the buffer beside the clock port |
| `make final VARIANT=r16 LSC_FINAL_SETUP_REPAIR=1` | Run r16: a second setup and hold repair after the hold reroute at global route (not adopted) |
| `make views`, `make check-views` | The hand-off views of both revisions, and their own check |
| `make check-bad-inputs` | Each own check on a bad input, which must fail |
| `make cases` | Regenerates `tests/cases/` from the reference model |

`VARIANT=name` builds a flow variant of its own; the closed database of a
variant is `name_closed`. `build/` holds every result and is never committed.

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

![Routed layout of revision A, release 1.3](runs/release_1_3.png)

## Status

Release 1.3 is the latest recorded release, and the design is **not signed
off**. One `make signoff` from a clean checkout of commit 9ad56af built both
revisions and ended in **SIGNOFF OPEN** for each, with two checks open: the
mutant check (25 of 30 against the bar of 26, after three attempts, run
record `runs/mutants.rst`) and DRC rule TM2.c, TopMetal2's global density.
`make release` ended in **SIGNOFF FAIL** for both. The record is
`runs/release_1_3.rst`, and the table below gives its figures.

TM2.c is now listed in `signoff/pending` as a fault of the command ('tool:'):
sign-off runs the kit's chip-level global TopMetal2 density rule on the block
with no waiver, while TopMetal2 belongs to the top and the block may draw
nothing on it. `make check-topmetal2` (no TopMetal2 shape outside the kit's
cells) stands in for it.

### Release 1.4, in progress

The flow of this commit, unchanged since commit 23fb8bd, is the candidate
for release 1.4, which rebuilds the clock tree and the repair under tighter
constraints. It has not been built
by a clean `make signoff`, and revision B and the whole sign-off run with
the decks have not been run on it. Its best trial, run r24 (`make final
VARIANT=r24` from run r21's placement and tree, then `signoff run --only
timing,size,placement,routing,power` on `r24_closed`), gives these figures
against release 1.3's (run records r17 to r25 in `runs/`):

| Figure | Run r24 | Release 1.3 |
|---|---|---|
| Register skew, slow / fast corner (`make check-clock-tree`) | 0.203 / 0.091 ns, passes | 0.709 ns, fails the new limit |
| Worst transition in both clock trees, slow corner | 0.175 ns (limit 0.30) | 0.880 ns |
| SRAM advance, slow / fast corner | 1.081 to 1.274 / 0.454 to 0.531 ns | 1.122 to 1.203 / 0.434 to 0.487 ns |
| Setup, slow corner | -0.382 ns on 2 endpoints behind a rebuffer chain, next +0.086 ns | +0.111 ns |
| Hold, every corner and mode | +0.044 ns | +0.042 ns |
| Electrical check with the SDC's 0.75 / 0.30 ns limits | pass | no SDC limits |
| Hold / clock / repair buffers | 568 / 1,562 / 11,105 | 1,493 / 1,301 / 9,559 |
| Cell area, power on the workload | 659,308 um2, 77.3 mW | 648,779 um2, 75.2 mW |
| Estimate at global route against sign-off, worst path before closure | -1.026 against -1.040 ns (run r21) | -1.23 against -0.569 ns |

What changed:

- Transition limits in `flow/lsc.sdc`: 0.75 ns on data pins, 0.30 ns on
  every pin of both clock trees (specification, section Transition limits).
- The register tree is built by region of the floorplan (specification,
  section Clock tree): a root at the centre of each region's registers, one
  repeated trunk up the spine with taps, trees built inside each region
  only, and the regions balanced at their roots. The SRAM branch has
  repeated paths. `make clock-tree-map` draws a tree by level
  (`runs/release_1_3_tree.png`, `runs/r24_tree.png`).
- The flow's wire RC comes from sign-off's extraction, and global routing
  after each repair routes every net afresh, with Metal4 and Metal5 reserved
  at 10% for those routes.

What is left before the release: setup repair at global route strings a
chain of 24 `rebuffer` cells on the path from `u_compare.compare_pointer[3]`
to `u_ring0.write_count[7]`, which the closure stage cannot undo, and
removing the chains there crashed the global router (runs r25 and r26). The spine
at the top of the feed-through band stays the hardest place to route: with
the stock reserve the global routes sent nets around it up to 12 times
their span (runs r21 and r22), and with Metal4 and Metal5 at 5% detailed
routing stalled there (run r23); at 10% it took 53 minutes (run r24).

Closed: specification, review tables of both revisions, reference model,
RTL, bench with coverage and mutants in CI, constraints, floorplan, scan,
routing, closure and fill of release 1.3, GDS, sign-off of both revisions in
release 1.3 (all but mutants and TM2.c), revision B, hand-off views,
integration notes, releases 1.0 to 1.3. Open:

- Release 1.4: the rebuffer chain on the `compare_pointer` path (setup
  -0.382 ns in run r24), revision B, then one clean `make signoff` and
  `make release` of the release commit with `signoff run --record` on the
  adopted run beforehand.
- The mutant bar (25 of 30 against 26).
- TM2.c, a fault of the command for this block ('tool:' row).
- The weak drivers on release 1.3's worst paths (review item R6-2): the
  new limits pass sign-off's electrical check on run r24, but no release
  carries them yet.

## Targets

Revision A is `base_closed` of the clean `make signoff` of commit 9ad56af,
revision B the ECO of it. Each figure comes from that revision's whole
sign-off run in release 1.3 (run record `runs/release_1_3.rst`) unless the
run column says otherwise.

| Target | Limit | Revision A | Revision B | Run |
|---|---|---|---|---|
| Verdict of the whole sign-off run | SIGNOFF PASS | SIGNOFF OPEN (mutants, TM2.c) | SIGNOFF OPEN (mutants, TM2.c) | `make signoff` |
| Verdict at the release bars | SIGNOFF PASS | SIGNOFF FAIL (mutants, TM2.c) | SIGNOFF FAIL (mutants, TM2.c) | `make release` |
| Setup, `clk_core` 7.30 ns, slow corner, 5% OCV | >= 0 | +0.111 ns | +0.111 ns | sign-off |
| Hold, every corner and mode | >= 0 | +0.042 ns (fast) | +0.043 ns (fast) | sign-off |
| Setup and hold with the fill's bound (fill as grounded wires) | >= 0 | +0.081 ns setup, +0.046 ns hold (fast) | +0.081 ns setup, +0.046 ns hold (fast) | `make check-fill-timing` |
| Bound of the fill's effect, worst 100 paths of each group | within the closure's fill margins (0.14, 0.02 ns) | 0.106 ns setup (slow), 0.008 ns hold (fast) | 0.095 ns, 0.008 ns | `make check-fill-timing` |
| Port budgets (retirement in, trace and `fault` out, `trc_ready` in) | A: 2.92 ns; B: 3.65, 3.29, 3.29 ns | met | met | sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 misses | 0 misses | sign-off |
| Clock slew, port skew | 150 ps; 2% of the period or 300 ps | 84 ps; 0.275 ns | 84 ps; 0.274 ns | sign-off |
| DRC, main and extra rules, on the filled GDS | 0 | 0 | 0 | sign-off |
| Density, global (Activ, Metal1 to Metal5) and worst Metal2 800 um window | 35%; 25% | 36.45%, 46.26%, 37.52%, 42.86%, 43.92%, 38.87%; 25.62% | 36.39%, 46.15%, 37.50%, 42.18%, 43.28%, 38.66%; 25.61% | sign-off (window: `metal_fill.tsv`) |
| DRC density rules, on the filled GDS | 0 | 1 marker, TM2.c (TopMetal2 0%, open, the top's layer) | 1 marker, TM2.c (open) | sign-off |
| LVS, on the filled GDS | clean | clean | clean | sign-off |
| Static IR drop | 3% per rail (2% designed) | 0.16% VDD, 0.13% VSS | 0.16% VDD, 0.13% VSS | sign-off |
| Routing violations, antennas | 0 | 0, 0 | 0, 0 | sign-off |
| Equivalence to the RTL | proved | proved | proved | sign-off |
| Cells added or moved by the ECO | at most 3% | | 0.50% (34 added, 135 moved, 12 resized, 402 nets rerouted) | `make check-eco-share` |
| Fault latency | <= 9 cycles | 8 cycles | same netlist logic | bench |
| Throughput | >= 1000 pairs per 1000 cycles | 1000 | same | bench `workload` |
| Die | 2,209.92 x 1,587.60 um | 3,508,469 um2 | same | sign-off goals |
| Mutants | 26 of 30, 14 of 20 | 25 of 30, 18 of 20 (open) | same | sign-off |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches | same | sign-off |
| Cells as placed | plan 31,000, ceiling 62,000 | 33,485 (22,270 synthesized) | 33,523 | sign-off |
| Utilization | | 58.3% | 58.3% | sign-off |
| Power on the workload, typical corner | | 75.2 mW | 75.3 mW | sign-off |
| Scan shift, 8 chains | every chain | pass (650 x 6, 648, 83) | pass | own check |
| Four-state reset, TopMetal2, current density | pass | pass | four-state pass | own checks |
| SRAM clock advance | 0.7 to 1.3 ns slow, 0.4 to 1.6 ns fast | 1.122 to 1.203 ns slow; 0.434 to 0.487 ns fast | frozen | own check |
| Register skew, slow corner | | 0.709 ns (open, R4-7) | 0.696 ns (sign-off) | own check |
| View check (pins, LEF obstructions, port timing within 10 ps) | pass | pass (largest gap 1.7 ps) | pass (1.7 ps) | `make check-views` |
| Global route estimate against sign-off parasitics | about 0.1 ns | missed: -1.23 ns at global route against -0.569 ns from sign-off's parasitics before the closure stage (release 1.0: +0.16 against +0.13 ns) | | release 1.1 record (same routed database as 1.2 and 1.3) |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (frozen at the RTL of 2a3d1c8) |
| `tb/` | Self-checking top-level testbench |
| `model/` | Reference model and the generator of `tests/cases/` |
| `tests/` | Generated cases, replay window proof, four-state reset check, scan shift simulation, bad inputs of the own checks |
| `flow/` | Constraints, floorplan, pins, grid, placement, clock tree, routing and closure settings of revision A |
| `eco/` | Revision B: the script on revision A's routed database, its constraints and pin order |
| `mk/` | Make rules of the fill, of revision B, of the hand-off views and of the clock-tree map |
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
| `make final` | Clock tree, routing, filler cells, then the closure stage with sign-off's parasitics (which also clears long filler-only stretches for the Activ fill), the GDS of revision A, and its density fill (`make fill`) |
| `make eco` | Revision B from revision A's closed database, its GDS and its density fill |
| `make check-fill-timing`, `make check-eco-fill-timing` | The bound of the fill's effect on setup and hold of each revision, against the closure's fill margins |
| `make signoff` | Everything from a clean checkout to both GDS files, then the whole sign-off run and the own checks of both revisions side by side (release 1.3's clean run took 137 minutes on this project's 15-core machine, 1,631 s of it in revision A's DRC decks; release 1.2's took 173 minutes and release 1.1's 130 minutes; another run of release 1.1 from a fresh clone took about 5 hours, 9,234 s of it in revision A's extra DRC decks) |
| `make release` | After `make signoff`: `signoff run --release` on both configurations, side by side (17 minutes in release 1.3's run) |
| `make signoff LSC_TREE_ADVANCE_FLOOR=0` | Release 1.0's layout: revision A without the buffer beside the clock port |
| `make final VARIANT=r16 LSC_FINAL_SETUP_REPAIR=1` | Run r16: a second setup and hold repair after the hold reroute at global route (not adopted) |
| `make views`, `make check-views` | The hand-off views of both revisions, and their own check |
| `make clock-tree-map TREE_ODB=...` | The clock trees of a database by level: a table of every tree driver, a summary and a picture over the floorplan |
| `make compare-parasitics VARIANT=... [COMPARE_ODB=... COMPARE_PARASITICS=SPEF]` | The worst setup paths of a database at the slow corner from its global routes or from a SPEF, to hold the estimate at global route against sign-off's parasitics |
| `make check-bad-inputs` | Each own check on a bad input, which must fail |
| `make cases` | Regenerates `tests/cases/` from the reference model |

`VARIANT=name` builds a flow variant of its own; the closed database of a
variant is `name_closed`. `build/` holds every result and is never committed.

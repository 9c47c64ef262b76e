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

![Routed layout of revision A, release 1.4.1 (the picture equals release 1.4's)](runs/release_1_4.png)

## Status

Release 1.5, the area and power recovery, is in progress and not yet
recorded: the flow of this checkout differs from release 1.4.1's in its
repair buffers and its clock tree (specification, sections Clock tree and
Timing budget), and its results so far come from trial runs and from run
r40, a clean `make signoff` of commit c658c96 that failed sign-off on two
faults since mended in the flow. See "Release 1.5 in progress" below and
`runs/r30.rst`, `runs/r36.rst` and `runs/r40.rst`. Release 1.4.1 is the latest recorded release, and the
design is **not signed off**. One `make signoff` from a clean checkout of commit 1c80a03
built both revisions and ended in **SIGNOFF OPEN** for revision A and
**SIGNOFF OPEN** for revision B: what fails is on the pending list, the mutant
check (25 of 30 against the bar of 26, three attempts in
`runs/mutants.rst`) and DRC rule TM2.c (a 'tool:' row). `make release`
ended in **SIGNOFF FAIL** (mutants, drc TM2.c) for both, since nothing may be open at the
release bars. The record is `runs/release_1_4_1.rst`; the tables below
give its figures, which equal release 1.4's apart from DRC. The commits
after 1c80a03 add run r29 (`runs/r29.rst`) with its analysis and an
option of the flow that is off by default; they change no layout.

Release 1.4.1 is release 1.4 (commit 587ae4c, `runs/release_1_4.rst`)
with one fix: the filler trim now fills an NWell gap where two cleared
stretches meet across the NWell of two rows (`mend_well_gaps` in
`scripts/filler_trim.tcl`, commit 0495c6c). Release 1.4 had one such gap,
0.48 um wide at (144.00, 544.32) um, a DRC NW.b marker in both revisions;
the clean run mended it in both, and DRC has TM2.c alone.

TM2.c is listed in `signoff/pending` as a fault of the command ('tool:'):
sign-off runs the kit's chip-level global TopMetal2 density rule on the
block with no waiver, while TopMetal2 belongs to the top and the block may
draw nothing on it. It was tried again in the release 1.4.1 run, with the
same result (0% against 25%). `make check-topmetal2` (no TopMetal2 shape
outside the kit's cells) stands in for it, and passes.

### Release 1.5 in progress

`make census` (added for this release) took release 1.4.1's build apart:
6,171 of its 11,064 repair buffers came from the repair inside
timing-driven global placement, 3,782 from the 400 um long-wire rule at
placement and again at global route, and scan enable, the core reset and
the SRAM enables ran through chains of up to 22 buffers; the clock tree had
1,562 cells in up to 22 levels, 2.14 ns of clock delay past the part every
register shares, and 13.8 mW. The fixes, each a stage of the flow: built
buffer trees for wide nets and the SRAM address and enable nets, a
repeater spacing of 1,000 um derived from the buffer and wire RC, a clock
trunk that shares its repeaters between taps, tree buffers 400 um apart,
no dummy loads, merged leaves driven by `sg13g2_buf_4`, and the registers'
lateness for the SRAM advance made in the shared part. `make
check-clock-tree` now also checks the clock cell count (1,200), the fanout
of clock nets, the delay past the shared part (1.8 ns) and the clock
power (12.0 mW), and fails on release 1.4.1's block.

Run r40, a clean `make signoff` of commit c658c96 meant as release 1.5's
run (record `runs/r40.rst`), met every clock, area and power budget but
ended **SIGNOFF FAIL** in both revisions, on two faults:

- Electrical: a chain head of the setup repair at global route
  (`sg13g2_buf_1`) took the loads of the two rebuffer cells that the
  closure stage removed behind it, while the closure stage still timed
  its net with the removed chain's short wire: 9 pins of scan enable's
  tree at 1.24 ns against 0.75 ns. The closure stage now sizes chain
  heads for their estimated wire (commit 9058393); run r41, its closure
  stage again on run r40's routed block, passes the electrical check
  (setup +0.292 ns, hold +0.051 ns).
- Record: `excepted_endpoints` 9,682 against the 9,690 of run r34, which
  `runs/signoff.csv` held; the record must come from a run of the
  released flow.

`make check-fill-timing` also failed in run r40: the fill's setup bound
is now 0.196 ns (revision A) and 0.187 ns (B), over the closure's fill
margin of 0.14 ns, since the 1,000 um spacing leaves longer wires between
repeaters; setup with the fill as grounded wires is still +0.238 ns. The
margin is now 0.21 ns (`CLOSURE_FILL_SETUP_MARGIN`).

| Figure | Budget of release 1.5 | Release 1.4.1 | Run r40 (c658c96), revision A / B |
|---|---|---|---|
| Clock cells; clock nets over the fanout limit | 1,200; 0 | 1,562; 0 | 1,068; 0 |
| Mean register delay past the shared part, slow corner | 1.8 ns | 2.140 ns | 1.426 / 1.427 ns |
| Register skew, slow / fast | 0.35 ns | 0.203 / 0.091 ns | 0.253 / 0.174 ns (A) |
| Worst clock tree pin, slow | 0.30 ns | 0.175 ns | 0.195 ns |
| SRAM advance, slow / fast | 0.7 to 1.3 / 0.4 to 1.6 ns | 1.081 to 1.274 / 0.454 to 0.530 ns | 1.080 to 1.194 / 0.441 to 0.498 ns |
| Clock network power on the workload | 12.0 mW | 13.76 mW | 10.45 / 10.59 mW |
| Repair buffers | 9,400 | 11,064 | 8,116 |
| Cell area | 635,000 um2 | 658,941 um2 | 592,759 / 593,013 um2 |
| Power on the workload | 74.5 mW | 77.3 mW | 70.54 / 70.70 mW |
| Cells as placed (plan's estimate 31,000) | | 34,365 | 30,996 / 31,012 |
| Setup, slow corner | +0.111 ns | +0.150 / +0.142 ns | +0.292 / +0.223 ns |
| Hold, fast corner | 0 | +0.044 / +0.043 ns | +0.051 / +0.052 ns |
| Hold buffers | | 568 | 589 |
| ECO share | 3% | 0.43% | 0.46% |
| Worst paths with more than 6 repeaters in series beyond their length and tree levels | 0 | 198 | 163 (most 11, asynchronous; 8 on clk_core) |
| Global-route estimate against sign-off, worst path before closure | | -0.822 against -0.402 ns | +0.187 against +0.290 ns |

The repeater-chain target is missed after four attempts (record
`runs/r36.rst`): the built trees at the 1,000 um spacing (runs r33 and
r40: 129 and 163 paths over), with spread levels and their own repeaters
(run r36: 58 at global route), with leaves cut to 900 um (run r37: 17 at
global route), and kept from the repairs up to the global routes (runs
r38 and r39: none at global route and none on run r39's closed block,
worst setup +0.698 ns at sign-off, but
82 SRAM address pins over their 0.595 ns transition limit and one antenna
fault, since the trees are placed and sized from the macros' centres and
no longer repaired on the global routes). The fourth attempt was taken
out of the default flow again (commit f575353 holds it). What limits the
target: the repairs string repeaters along the trees' star nets, and a
tree kept from them must be built from its pins' own places and loads.

The flow of this checkout is that of c658c96 with the chain-head sizing
and the fill margin of 0.21 ns (commit 5d3f12e). Run r42 ran that flow on
run r40's routed block (identical through detailed routing) through the
closure stage, the fill, revision B and both whole sign-off runs (record
`runs/r40.rst`): **SIGNOFF FAIL** in both revisions on the record check
alone (run r34's figures were still in `runs/signoff.csv`), with the
mutants and TM2.c open as before; the electrical check, DRC but for
TM2.c, LVS, antennas, IR drop (0.14%) and every own check pass, among
them `make check-fill-timing` (setup bound 0.196 ns in A, 0.182 ns in B)
and the clock-tree checks of both revisions.

| Run r42 | Revision A | Revision B |
|---|---|---|
| Setup (slow) / hold (fast) | +0.292 / +0.051 ns | +0.226 / +0.052 ns |
| Cell area; cells as placed | 592,792 um2; 30,996 | 593,046 um2; 31,012 |
| Power on the workload (clock) | 70.54 (10.45) mW | 70.70 (10.58) mW |
| Clock cells; delay past the shared part; skew slow / fast | 1,068; 1.426 ns; 0.253 / 0.174 ns | 1,068; 1.427 ns; 0.254 / 0.175 ns |
| Repair / hold buffers | 8,116 / 589 | |
| ECO share | | 0.46% |

`runs/signoff.csv` now holds run r42's figures (`signoff run --record
--only design,size,placement,routing,power,timing` on revision A, with
`frozen,goals` on revision B). Release 1.5 needs one clean `make signoff`
of the commit that holds them, `make release` and `make check-views`;
that run has not been made.

### Release 1.4 against release 1.3

Release 1.4 rebuilt the register clock tree and the repair under tighter
constraints, with the RTL, the outline, the macros' places and the grid
unchanged. Figures of revision A from the release runs of commits 587ae4c
and 9ad56af (the release 1.4.1 run of 1c80a03 gives the same figures):

| Figure | Release 1.4 | Release 1.3 |
|---|---|---|
| Register skew, slow / fast corner (`make check-clock-tree`) | 0.203 / 0.091 ns, passes the 0.35 ns limit | 0.709 ns, fails it |
| Worst transition in both clock trees, slow corner | 0.175 ns (limit 0.30) | 0.880 ns |
| SRAM advance, slow / fast corner | 1.081 to 1.274 / 0.454 to 0.530 ns | 1.122 to 1.203 / 0.434 to 0.487 ns |
| Setup, slow corner | +0.150 ns | +0.111 ns |
| Hold, every corner and mode | +0.044 ns (fast) | +0.042 ns |
| Electrical check with the SDC's 0.75 / 0.30 ns limits | pass | no SDC limits |
| Hold / clock / repair buffers (`make final-report`) | 568 / 1,562 / 11,064 | 1,486 / 1,300 / 9,560 (release 1.1 record, same closed block) |
| Cell area, power on the workload | 658,941 um2, 77.3 mW | 648,779 um2, 75.2 mW |
| Estimate at global route against sign-off, worst path before closure | -0.822 against -0.402 ns (a 37-stage chain on short nets); run r21: -1.026 against -1.040 ns on the feed-through | -1.23 against -0.569 ns |
| Detailed routing | 77 minutes | 24 minutes |

What changed:

- Transition limits in `flow/lsc.sdc`: 0.75 ns on data pins, 0.30 ns on
  every pin of both clock trees (specification, section Transition limits).
- The register tree is built by region of the floorplan (specification,
  section Clock tree): a root at the centre of each region's registers, one
  repeated trunk up the spine with taps, trees built inside each region
  only, and the regions balanced at their roots. The SRAM branch has
  repeated paths. `make clock-tree-map` draws a tree by level
  (`runs/release_1_3_tree.png`, `runs/release_1_4_tree.png`).
- The flow's wire RC comes from sign-off's extraction, and global routing
  after each repair routes every net afresh, with Metal4 and Metal5 reserved
  at 10% for those routes.
- The closure stage removes the chains of `rebuffer` cells that setup
  repair at global route strings on a side path (run r27: sign-off setup
  from -0.382 to +0.150 ns on the same routed block).

The growth in area and power comes from the tree and the repair under the
new limits: 262 more clock buffers (region roots, the repeated trunk, the repeated SRAM paths and 103 balance pads), 1,504 more repair buffers under the 0.75 ns data limit, and 918 fewer hold buffers since the skew fell; cell area +10,162 um2 (1.6%), power +2.2 mW (13.8 mW of release 1.4's 77.3 mW is clock power).

Closed: specification, review tables of both revisions, reference model,
RTL, bench with coverage and mutants in CI, constraints with transition
limits, floorplan, scan, the register tree by region, routing, closure and
fill, GDS, revision B, hand-off views, integration notes, releases 1.0 to
1.4.1 as recorded, and the NW.b marker of release 1.4 (mended in release
1.4.1). Open:

- The mutant bar (25 of 30 against 26).
- TM2.c, a fault of the command for this block ('tool:' row).
- The global-route estimate on paths of many short nets (review item
  R6-3), after three attempts. Best figure: within 0.014 ns of sign-off on
  run r21's worst path; on release 1.4's block 0.42 ns pessimistic on the
  worst path before closure (-0.822 against -0.402 ns), a chain of 37
  buffers on short nets. What limits it (run r29, `make
  estimate-stubs`): the estimator joins each pin to the centre of its
  7.2 um gcell, a size the tool fixes, so a two-pin net under 2 fF of
  extracted wire reads 2.39 fF against 0.99 fF. The attempts: the layer RC
  from extraction and fresh global routes after each repair (runs r21 to
  r24, kept), and repairs at global route on the Steiner estimate (run r29,
  not kept: 0.35 ns optimistic on wires round the macros, sign-off setup
  +0.001 ns and two SRAM pins over their transition limit).

## Targets

Revision A is `base_closed` of the clean `make signoff` of commit 1c80a03,
revision B the ECO of it. Each figure comes from that revision's whole
sign-off run in release 1.4.1 (run record `runs/release_1_4_1.rst`) unless
the run column says otherwise.

| Target | Limit | Revision A | Revision B | Run |
|---|---|---|---|---|
| Verdict of the whole sign-off run | SIGNOFF PASS | SIGNOFF OPEN (open: mutants, TM2.c) | SIGNOFF OPEN (open: mutants, TM2.c) | `make signoff` |
| Verdict at the release bars | SIGNOFF PASS | SIGNOFF FAIL (mutants, TM2.c) | SIGNOFF FAIL (mutants, TM2.c) | `make release` |
| Setup, `clk_core` 7.30 ns, slow corner, 5% OCV | >= 0, and not below release 1.3's +0.111 ns | +0.150 ns | +0.142 ns | sign-off |
| Hold, every corner and mode | >= 0 | +0.044 ns (fast) | +0.043 ns (fast) | sign-off |
| Setup and hold with the fill's bound (fill as grounded wires) | >= 0 | +0.105 ns setup, +0.044 ns hold (fast) | +0.098 ns setup, +0.043 ns hold (fast) | `make check-fill-timing` |
| Bound of the fill's effect, worst 100 paths of each group | within the closure's fill margins (0.14, 0.02 ns) | 0.062 ns setup (slow), 0.001 ns hold (fast) | 0.062 ns, 0.001 ns | `make check-fill-timing` |
| Port budgets (retirement in, trace and `fault` out, `trc_ready` in) | A: 2.92 ns; B: 3.65, 3.29, 3.29 ns | met | met | sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits (0.75 ns data, 0.30 ns clock) | 0 misses | 0 misses | sign-off |
| Register skew, slow / fast corner | 0.35 ns | 0.203 / 0.091 ns | 0.201 / 0.091 ns | `make check-clock-tree`, `make check-eco-clock-tree` |
| Transition in both clock trees, slow corner | 0.30 ns | 0.175 ns | 0.175 ns | same |
| SRAM clock advance | 0.7 to 1.3 ns slow, 0.4 to 1.6 ns fast | 1.081 to 1.274 ns slow; 0.454 to 0.530 ns fast | 1.081 to 1.274 ns slow; 0.454 to 0.530 ns fast | same |
| Clock slew, port skew | 150 ps; 2% of the period or 300 ps | 70 ps; 0.094 ns | 70 ps; 0.087 ns | sign-off |
| DRC, main and extra rules, on the filled GDS | 0 | 0 (release 1.4's NW.b mended) | 0 (mended as in A) | sign-off |
| Density, global (Activ, Metal1 to Metal5) and worst Metal2 800 um window | 35%; 25% | 36.19%, 46.05%, 36.76%, 42.18%, 43.31%, 39.25%; 26.13% | 36.16%, 45.80%, 36.49%, 41.55%, 42.60%, 39.06%; 26.10% | sign-off (window: `metal_fill.tsv`) |
| DRC density rules, on the filled GDS | 0 | 1 marker, TM2.c (TopMetal2 0%, 'tool:' row) | 1 marker, TM2.c | sign-off |
| LVS, on the filled GDS | clean | clean | clean | sign-off |
| Static IR drop | 3% per rail (2% designed) | 0.23% VDD, 0.19% VSS | 0.23% VDD, 0.19% VSS | sign-off |
| Routing violations, antennas | 0 | 0, 0 | 0, 0 | sign-off |
| Equivalence to the RTL | proved | proved | proved | sign-off |
| Cells added or moved by the ECO | at most 3% | | 0.43% (15 added, 132 moved, 11 resized, 436 nets rerouted) | `make check-eco-share` |
| Fault latency | <= 9 cycles | 8 cycles | same netlist logic | bench |
| Throughput | >= 1000 pairs per 1000 cycles | 1000 | same | bench `workload` |
| Die | 2,209.92 x 1,587.60 um | 3,508,469 um2 | same | sign-off goals |
| Mutants | 26 of 30, 14 of 20 | 25 of 30, 18 of 20 (open) | same | sign-off |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches | same | sign-off |
| Cells as placed | plan 31,000, ceiling 62,000 | 34,365 (22,270 synthesized) | 34,385 | sign-off |
| Utilization | | 58.6% | 58.6% | sign-off |
| Power on the workload, typical corner | | 77.3 mW | 77.5 mW | sign-off |
| Scan shift, 8 chains | every chain | pass (650 x 6, 648, 83) | pass | own check |
| Four-state reset, TopMetal2, current density | pass | pass | four-state pass | own checks |
| View check (pins, LEF obstructions, port timing within 10 ps) | pass | pass (largest gap 2.3 ps) | pass | `make check-views` |
| Global route estimate against sign-off parasitics, worst path before closure | about 0.1 ns | missed after three attempts: -0.822 ns at global route against -0.402 ns on release 1.4's block (a chain of 37 stages on short nets; each pin's stub to its 7.2 um gcell centre, run r29); best, run r21: -1.026 against -1.040 ns | | `make compare-parasitics` and `make estimate-stubs` on the release 1.4 build |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (frozen at the RTL of 2a3d1c8) |
| `tb/` | Self-checking top-level testbench |
| `model/` | Reference model and the generator of `tests/cases/` |
| `tests/` | Generated cases, replay window proof, four-state reset check, scan shift simulation, bad inputs of the own checks |
| `flow/` | Constraints, floorplan, pins, grid, placement, clock tree, routing and closure settings of revision A |
| `eco/` | Revision B: the script on revision A's routed database, its constraints and pin order |
| `mk/` | Make rules of the fill, of revision B, of the hand-off views, of the clock-tree map and of the parasitics comparisons |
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
| `make signoff` | Everything from a clean checkout to both GDS files, then the whole sign-off run and the own checks of both revisions side by side (run r40, a clean run of c658c96, took 146 minutes beside trial runs; release 1.4.1's clean run took 266 minutes beside another run, release 1.4's 220 minutes, 77 of them in detailed routing; release 1.3's took 137 minutes on this project's 15-core machine, 1,631 s of it in revision A's DRC decks; release 1.2's took 173 minutes and release 1.1's 130 minutes; another run of release 1.1 from a fresh clone took about 5 hours, 9,234 s of it in revision A's extra DRC decks) |
| `make release` | After `make signoff`: `signoff run --release` on both configurations, side by side (25 minutes in release 1.4.1's run, 24 in release 1.4's, 17 in release 1.3's) |
| `make signoff LSC_TREE_ADVANCE_FLOOR=0` | Release 1.0's layout: revision A without the buffer beside the clock port |
| `make final VARIANT=r16 LSC_FINAL_SETUP_REPAIR=1` | Run r16: a second setup and hold repair after the hold reroute at global route (not adopted) |
| `make views`, `make check-views` | The hand-off views of both revisions, and their own check |
| `make check-clock-tree`, `make check-eco-clock-tree` | The own clock-tree check of each revision on its sign-off run's parasitics: register skew, transition at every tree pin, leaf sizes, the SRAM advance, the clock cell count, the fanout of clock nets, the delay past the shared part and the clock network's power, at both corners in both modes |
| `make clock-tree-map TREE_ODB=...` | The clock trees of a database by level: a table of every tree driver, a summary and a picture over the floorplan |
| `make compare-parasitics VARIANT=... [COMPARE_ODB=... COMPARE_PARASITICS=SPEF]` | The worst setup paths of a database at the slow corner from its global routes or from a SPEF, to hold the estimate at global route against sign-off's parasitics |
| `make estimate-stubs STUBS_ODB=... STUBS_ESTIMATE=... STUBS_EXTRACTED=...` | The wire capacitance of each two-pin net in the global-route estimate and in sign-off's SPEF (net tables of `make compare-parasitics`), beside its pin-to-pin length and its length through the gcell centres (run r29) |
| `make census` | Repair and clock buffers of a signed-off build by step, reason, net class and level, the longest repeater chains, repeaters in series on the worst paths, and the workload's power by class (run r30) |
| `make region-paths` | The worst setup and hold paths from the south band's registers to the spine's, with their clock paths and the reconvergence pessimism removed |
| `make check-bad-inputs` | Each own check on a bad input, which must fail |
| `make cases` | Regenerates `tests/cases/` from the reference model |

`VARIANT=name` builds a flow variant of its own; the closed database of a
variant is `name_closed`. `build/` holds every result and is never committed.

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

![Routed layout of revision A, release 1.5](runs/release_1_5.png)

## Status

Release 1.5, the area and power recovery, is the latest recorded release,
and the design is **not signed off**. One `make signoff` from a clean
checkout of commit eb7d22c built both revisions and ended in **SIGNOFF
OPEN** for revision A and **SIGNOFF OPEN** for revision B: what fails is on
the pending list, the mutant check (25 of 30 against the bar of 26, three
attempts in `runs/mutants.rst`) and DRC rule TM2.c (a 'tool:' row). `make
release` ended in **SIGNOFF FAIL** (mutants, drc TM2.c) for both, since nothing may be open at
the release bars. The record is `runs/release_1_5.rst`; the tables below
give its figures. The record check compared the run with run r42's figures
in `runs/signoff.csv` and passed 17 of 17 (A) and 18 of 18 (B). The
commits after eb7d22c add the release record and documents only; they
change no flow input.

Every budget of release 1.5 is met but one: the repeater-chain target (no
path of the worst 100 setup paths of each group with more than 6
repeaters in series unless its length needs them) is missed after four
attempts, with 163 such paths (see below).

TM2.c is listed in `signoff/pending` as a fault of the command ('tool:'):
sign-off runs the kit's chip-level global TopMetal2 density rule on the
block with no waiver, while TopMetal2 belongs to the top and the block may
draw nothing on it. It was tried again in the release 1.5 run, with the
same result (0% against 25%). `make check-topmetal2` (no TopMetal2 shape
outside the kit's cells) stands in for it, and passes.

### Release 1.5 against release 1.4.1

Release 1.4.1 (commit 1c80a03, `runs/release_1_4_1.rst`) closed both
revisions, but a third of its cells were buffers. `make census` (added for
this release, record `runs/r30.rst`) took its build apart: 6,171 of its
11,064 repair buffers came from the repair inside timing-driven global
placement, 3,782 from the 400 um long-wire rule at placement and again at
global route, and scan enable, the core reset and the SRAM enables ran
through chains of up to 22 buffers; the clock tree had 1,562 cells in up
to 22 levels, 2.14 ns of clock delay past the part every register shares,
and 13.8 mW. The fixes, each a stage of the flow (specification, sections
Clock tree and Timing budget): built buffer trees for wide nets and the
SRAM address and enable nets, a repeater spacing of 1,000 um derived from
the buffer and wire RC, a clock trunk that shares its repeaters between
taps, tree buffers 400 um apart, no dummy loads, merged leaves driven by
`sg13g2_buf_4`, the registers' lateness for the SRAM advance made in the
shared part, the closure's chain heads sized for their wire, and a fill
setup margin of 0.21 ns. `make check-clock-tree` now also checks the clock
cell count, the fanout of clock nets, the delay past the shared part and
the clock power, and fails on release 1.4.1's block.

Figures from the release runs (release 1.5: clean `make signoff` of
eb7d22c; release 1.4.1: of 1c80a03, with `make census` and `make
region-paths` on its build in run r30):

| Figure | Budget of release 1.5 | Release 1.4.1 | Release 1.5, revision A / B |
|---|---|---|---|
| Clock cells; clock nets over the fanout limit | 1,200; 0 | 1,562; 0 | 1,068 / 1,068; 0 |
| Mean register delay past the shared part, slow corner | 1.8 ns | 2.140 ns | 1.426 / 1.427 ns |
| Register skew, slow / fast | 0.35 ns | 0.203 / 0.091 ns | 0.253 / 0.174 ns; B: 0.254 / 0.175 ns |
| Worst clock tree pin, slow | 0.30 ns | 0.175 ns | 0.195 / 0.195 ns |
| SRAM advance, slow / fast | 0.7 to 1.3 / 0.4 to 1.6 ns | 1.081 to 1.274 / 0.454 to 0.530 ns | 1.080 to 1.194 / 0.441 to 0.498 ns (both) |
| Clock network power on the workload | 12.0 mW | 13.76 mW | 10.45 / 10.58 mW |
| Repair buffers | 9,400 | 11,064 | 8,116 (A) |
| Worst paths with more than 6 repeaters in series beyond their length and tree levels | 0 | 198 | 163 (A; most 11, asynchronous; 8 on `clk_core`): missed |
| Cell area | 635,000 um2 | 658,941 um2 | 592,792 / 593,046 um2 |
| Power on the workload | 74.5 mW | 77.3 mW | 70.54 / 70.70 mW |
| Cells as placed (plan's estimate 31,000) | | 34,365 | 30,996 / 31,012 |
| Setup, slow corner | +0.111 ns | +0.150 / +0.142 ns | +0.292 / +0.226 ns |
| Hold, fast corner | 0 | +0.044 / +0.043 ns | +0.051 / +0.052 ns |
| Hold buffers | | 568 | 589 (A) |
| ECO share | 3% | 0.43% | 0.46% |
| Reconvergence pessimism removed, worst south-band to spine setup path | | 0.078 ns | 0.112 ns (A) |
| Global-route estimate against sign-off, worst path before closure | | -0.822 against -0.402 ns | +0.187 against +0.290 ns (A; same path) |

Setup rose against release 1.4.1 in both revisions, so no slack was given
up for the 66,149 um2 (10.0%) of cell area and 6.80 mW (8.8%) of power
recovered.

The repeater-chain target is missed after four attempts (record
`runs/r36.rst`): the built trees at the 1,000 um spacing (runs r33 and
r40: 129 and 163 paths over), with spread levels and their own repeaters
(run r36: 58 at global route), with leaves cut to 900 um (run r37: 17 at
global route), and kept from the repairs up to the global routes (runs
r38 and r39: none at global route and none on run r39's closed block,
worst setup +0.698 ns at sign-off, but 82 SRAM address pins over their
0.595 ns transition limit and one antenna fault, since the trees are
placed and sized from the macros' centres and no longer repaired on the
global routes). The fourth attempt was taken out of the default flow again
(commit f575353 holds it). Best figure in a passing flow: 163 paths
(release 1.5). What limits the target: the repairs string repeaters along
the trees' star nets, and a tree kept from them must be built from its
pins' own places and loads.

On the way, run r40 (a clean `make signoff` of c658c96, record
`runs/r40.rst`) failed sign-off on a closure chain head left driving the
removed chain's loads (9 scan-enable tree pins at 1.24 ns against
0.75 ns) and on a record taken from an older flow, and its fill bound
(0.196 ns) exceeded the old 0.14 ns margin; the chain-head sizing, the
0.21 ns margin and run r42's record fixed all three, and this release's
run has none of them.

Release 1.4's changes against release 1.3 (the register tree by region,
the transition limits, the rebuffer chains removed at closure) are
recorded in `runs/release_1_4.rst`.

Closed: specification, review tables of both revisions, reference model,
RTL, bench with coverage and mutants in CI, constraints with transition
limits, floorplan, scan, the register tree by region, routing, closure and
fill, GDS, revision B, hand-off views, integration notes, releases 1.0 to
1.5 as recorded, and review items R7-1 to R7-3 and R7-5 to R7-17. Open:

- The mutant bar (25 of 30 against 26).
- TM2.c, a fault of the command for this block ('tool:' row).
- The repeater-chain target of release 1.5 (review item R7-4), missed
  after four attempts; best figure 163 paths.
- The global-route estimate on paths of many short nets (review item
  R6-3), after three attempts. Release 1.5: +0.187 ns at global route against +0.290 ns on the same worst path (0.103 ns apart), but from 0.72 ns pessimistic to 0.18 ns optimistic over 694 endpoints. Best figure: within
  0.014 ns of sign-off on run r21's worst path; on release 1.4's block
  0.42 ns pessimistic on the worst path before closure (-0.822 against
  -0.402 ns), a chain of 37 buffers on short nets. What limits it (run
  r29, `make estimate-stubs`): the estimator joins each pin to the centre
  of its 7.2 um gcell, a size the tool fixes, so a two-pin net under 2 fF
  of extracted wire reads 2.39 fF against 0.99 fF. The attempts: the layer
  RC from extraction and fresh global routes after each repair (runs r21
  to r24, kept), and repairs at global route on the Steiner estimate (run
  r29, not kept: 0.35 ns optimistic on wires round the macros, sign-off
  setup +0.001 ns and two SRAM pins over their transition limit).

## Targets

Revision A is `base_closed` of the clean `make signoff` of commit eb7d22c,
revision B the ECO of it. Each figure comes from that revision's whole
sign-off run in release 1.5 (run record `runs/release_1_5.rst`) unless the
run column says otherwise.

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
| `make ci` | The test command. Sign-off's lock, design, bench, mutant and coverage checks, the four-state reset check, the replay window proof, and the flow through global placement with its checks and `signoff run --early` (about 5 minutes). Each step's output is kept in `build/ci/<step>.log`, and a failed step's last 30 lines and name are printed again at the end |
| `make dplace` | Synthesis through detailed placement |
| `make final` | Clock tree, routing, filler cells, then the closure stage with sign-off's parasitics (which also clears long filler-only stretches for the Activ fill), the GDS of revision A, and its density fill (`make fill`) |
| `make eco` | Revision B from revision A's closed database, its GDS and its density fill |
| `make check-fill-timing`, `make check-eco-fill-timing` | The bound of the fill's effect on setup and hold of each revision, against the closure's fill margins |
| `make signoff` | Everything from a clean checkout to both GDS files, then the whole sign-off run and the own checks of both revisions side by side (release 1.5's clean run of eb7d22c took 117 minutes, 20 of them in detailed routing; run r40, a clean run of c658c96, took 146 minutes beside trial runs; release 1.4.1's clean run took 266 minutes beside another run, release 1.4's 220 minutes, 77 of them in detailed routing; release 1.3's took 137 minutes on this project's 15-core machine, 1,631 s of it in revision A's DRC decks; release 1.2's took 173 minutes and release 1.1's 130 minutes; another run of release 1.1 from a fresh clone took about 5 hours, 9,234 s of it in revision A's extra DRC decks) |
| `make release` | After `make signoff`: `signoff run --release` on both configurations, side by side (16 minutes in release 1.5's run, 25 in release 1.4.1's, 24 in release 1.4's, 17 in release 1.3's) |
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

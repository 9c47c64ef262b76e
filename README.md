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

Release 1.3 is recorded, and the design is **not signed off**. One `make
signoff` from a clean checkout of commit 9ad56af built both revisions,
filled, and ran their whole sign-off runs and every own check, and exited
with status 0: revision A (`signoff/lsc.toml`) and revision B
(`signoff/lsc_eco.toml`) each end in **SIGNOFF OPEN**. Two checks are open
in each, both listed in `signoff/pending`: the mutant check (25 of 30
against the bar of 26, after three attempts, run record `runs/mutants.rst`)
and DRC, where one density rule, TopMetal2's global minimum (TM2.c), stays
open because TopMetal2 is the top's layer and the block draws nothing on
it. Every other DRC rule passes on the filled GDS: the main and extra
rules and every other density rule, each global and windowed minimum and
maximum included. LVS passes. `make release` (`signoff run --release` on
both configurations) then ends in **SIGNOFF FAIL** for both, since at the
release bars nothing may be open. The run record of the release is
`runs/release_1_3.rst`; those of releases 1.2, 1.1 and 1.0 are
`runs/release_1_2.rst`, `runs/release_1_1.rst` and `runs/release_1_0.rst`.

Release 1.3 differs from release 1.2 in the fill alone (specification,
section Fill). The routed databases are release 1.2's bit for bit, and the
closure stage does the same work; it then removes the filler cells from
stretches of 75 um or more that hold no logic cell (187,629 cells), where
the kit's generator draws Activ and GatPoly fill. Metal1 to Metal5 are
filled by the project's own generator, `scripts/fill_metal.py`, with
shapes of 1 to 5 um sized and spaced by the kit's fill rules and fitted to
the gaps, largest first. The fill is timing-aware: it keeps 3.0 um from
clock nets and 2.5 um from the nets of the near-critical setup paths on
their layer, and 1.5 um on the layers above and below, and 0.42 um from
every other wire. `make check-fill-timing` measures its effect at 0.106 ns
of setup slack (slow corner) and 0.008 ns of hold slack (fast corner), down
from 0.138 and 0.019 ns in release 1.2, within the closure's fill margins
of 0.14 and 0.02 ns, which stay. With the bound, revision A keeps +0.081 ns
of setup slack and +0.046 ns of hold slack. Sign-off's record check
compared this run with release 1.2's figures in `runs/signoff.csv` and
passed.

Density on revision A's filled GDS (sign-off's run of the kit's density
deck): Activ 36.45% (release 1.2: 32.11%), GatPoly 19.82%, Metal1 46.26%
(27.49%), Metal2 37.52% (29.16%), Metal3 42.86% (34.04%), Metal4 43.92%,
Metal5 38.87%, TopMetal1 36.04%, TopMetal2 0%. Metal2's worst 800 um
window, in the south, is at 25.62% against 25%. Revision B's figures differ by at most 0.7 points (Metal3 42.18%), and its
worst Metal2 window is at 25.61%.

Setup, hold, slew, capacitance, clocks, LVS, IR drop, antennas, equivalence
and, for revision B, the frozen check pass at every corner in both modes.
The own checks pass: the fill timing bound, the clock-tree check, the scan
shift simulation, the four-state check, TopMetal2 (on the filled GDS),
current density (on the database's supply shapes, which the floating fill
does not change), the floorplan check, the ECO share check and the view
check (which now also checks the LEF's obstructions).

The RTL is frozen (the RTL of commit 2a3d1c8). Revision B is built by
`make eco` from revision A's closed database, and sign-off proves its
netlist equivalent to the synthesized netlist and the frozen RTL. Both
revisions' hand-off views are built by `make views`, one corner to a
session, and pass their own check.

Closed: specification, review tables of both revisions, reference model,
RTL, bench with coverage and mutants in CI, constraints, floorplan, scan,
clock tree with the SRAM read-clock advance in its window at both corners,
routing, closure with sign-off's parasitics and the fill's margin, fill
with every density rule of the block met, GDS, sign-off of both revisions
(all but mutants and TM2.c), revision B, hand-off views, integration notes,
releases 1.0 to 1.3. Open:

- The mutant bar (25 of 30 against 26).
- TopMetal2's global density (TM2.c, 0% against 25%), which the top's
  straps and fill provide over the block.
- The flop skew of 0.709 ns at the slow corner (not rebalanced), whose
  cause is the tree builder's level-6 buffers in the channels between SRAM
  rows, up to 690 um from the leaves they drive (a 0.880 ns edge inside the
  tree, review item R4-7).
- The agreement of the global-route estimate with sign-off, which release
  1.0 met and releases 1.1 to 1.3 miss (-1.23 ns against -0.569 ns before
  the closure stage: an `a21oi_1` on a 288 um wire after the last reroute,
  mended by the closure stage; see the release 1.1 record; run r16, a
  second setup repair after that reroute, made both figures and the closed
  block worse, -0.314 ns at sign-off, and is not adopted: run record
  `runs/r16.rst`).
- Weak drivers on the worst paths, not resized: release 1.1's, an
  `o21ai_1` with a 0.98 ns transition and a `buf_1` on 72 fF between
  `u_ring0.read_data[22]` and `u_replay.beat_q[22]`; release 1.2's and
  1.3's (the same closed block), `u_ring1.read_data[218]` to
  `u_sig1.store_crc[23]` (+0.111 ns), three `buf_1` in a chain and an
  `xnor2_1` on 89 fF with a 1.16 ns transition.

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
| `mk/` | Make rules of the fill, of revision B and of the hand-off views |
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
| `make check-bad-inputs` | Each own check on a bad input, which must fail |
| `make cases` | Regenerates `tests/cases/` from the reference model |

`VARIANT=name` builds a flow variant of its own; the closed database of a
variant is `name_closed`. `build/` holds every result and is never committed.

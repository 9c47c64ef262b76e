Run r30: where release 1.4.1's buffers came from, and the trees rebuilt at their causes
=======================================================================================

Release 1.4.1 closed both revisions, but a third of its cells were buffers:
11,064 repair buffers and 1,562 clock cells beside 15,875 logic cells and
4,631 flops, and 13.8 mW of its 77.3 mW went to the clock network. This run
first takes release 1.4.1's build apart with ``make census`` (added with
this run: ``scripts/census.tcl`` dumps each stage's cells, the nets, the
clock tree and the worst paths; ``scripts/census.py`` sorts them), then
fixes each class of buffer at its cause in the flow, judges the fixes at the
tree stage and at global route, and builds the whole block and revision B
with them.

Release 1.4.1 by cause
----------------------

The census ran on the clean release build of 1c80a03: the databases of
global placement, placement repair, tree stage, global route, detailed
route and closure, sign-off's slow SPEF of the closed block and sign-off's
per-cell power table of the workload. A buffer's step is the first
database that holds it, its reason comes from the name the resizer gave it,
and for the 6,171 buffers of the repair inside timing-driven global
placement, whose name tells no reason, from the tree they belong to (over
8 sinks: fanout). Its net class is the class of the net that its buffer
tree serves, by driver and sinks.

.. code-block:: text

   Reason                                                     global placement  placement repair  tree stage  global route  closure   All
   wire length                                                                  2282                          1500                    3782
   fanout (global placement, by its tree)                     3339                                                                    3339
   transition or capacitance (global placement, by its tree)  2832                                                                    2832
   port buffer                                                866                                                                     866
   setup                                                                                          7           79                      86
   SRAM output wire (closure)                                                                                               66        66
   transition, fanout, capacitance, scan port buffers                           19                            57                 1    93
   all                                                        7053              2301              7           1636              67        11064

   Net class        Buffers  Area, um2  Nets
   other            5550     74,336     2890
   reset and scan   1714     18,674     8
   wide enables     1348     17,974     65     (trees reaching SRAM address or enable pins, or 32 sinks or more)
   feed-through     1143     20,332     288
   retirement       1096     11,164     852
   ring read data   213      3,173      125

The repair inside global placement runs at 19% overflow and keeps its
buffers (6,171 of them, with the 866 port buffers the step adds); the flow
had counted only the repairs after it. The long-wire repair at 400 um then
added 3,782 buffers, 1,500 of them on the final global routes, where it
buffered again nets that placement had already buffered. On a net with many
sinks along a column the two repairs strung the sinks on one chain. The
longest chains:

.. code-block:: text

   Net                                     Sinks  Buffers  In series  Span, um
   scan_en                                 4641   901      22         3693
   read_address[0]                         32     37       21         3078
   rst_core_sync_n                         4348   790      19         3554
   read_enable                             28     29       18         3124
   u_ring0.gen_bank[0].u_ram.write_enable  17     16       16         2832
   _14330_                                 452    94       15         2227

The write enable of ring 0 (finding 4) is the last of these: 16 buffers in
series over 2.8 mm of Steiner tree, where the net's length asks for 4
repeaters at the specification's spacing. Of the worst 100 setup paths of
each group, 707 ran through more than 6 repeaters in series, up to 22 (the
scan-enable paths into the packers' ``SCE`` pins). A tree built for
scan enable takes 581 + 73 + 10 + 2 + 1 = 667 buffers in 5 levels, and one
for the reset 624.

The clock tree, by level from the port and role (``clk_core``; ``pclk``
has 30 more cells):

.. code-block:: text

   Role                      Cells  Levels
   hub and trunk             13     1 to 12
   region branches, roots    48     5 to 19
   balance pads              103    5 to 16
   inner levels              271    14 to 20
   leaves                    806    17 to 21 (5.57 sinks a leaf)
   dummy loads               240    17 to 22
   clock gates               10     14, 15
   SRAM branch               52     1 to 9

Every spine tap had a repeater of its own, so a part in the top channels
sat behind 12 trunk cells, and the parts near the hub needed up to 10
``sg13g2_buf_2`` pads to wait for it: the parts' mean arrivals spread from
1.59 to 2.67 ns before balance at placement. All 4,548 flops shared the
trunk only up to ``clk_core_trunk_spine_root`` (0.40 ns), and arrived
2.14 ns after it on average (``make check-clock-tree``, slow corner, midway
between early and late). The worst path from the south band to the spine
(``make region-paths``) shows what that costs:

.. code-block:: text

   region_paths: slow, 712 registers under clk_core_south_*, 352 under clk_core_spine_*
   Startpoint: u_ring1.read_data[27]$_DFF_PN0_
   Endpoint: u_sig1.reg_crc[16]$_DFF_PN0_
      0.116    0.540 ^ clk_core_hub_spine/X (sg13g2_buf_8)      launch, shared to here
      0.001    2.604 ^ u_ring1.read_data[27]$_DFF_PN0_/CLK       launch insertion 2.604
      0.003    9.714 ^ u_sig1.reg_crc[16]$_DFF_PN0_/CLK          capture insertion 2.414
      0.078    9.571   clock reconvergence pessimism
               1.303   slack (MET)

The removal takes back 0.078 ns, the derate on the 0.78 ns that both sides
share, while about 2 ns on each side carries 5% either way: about 0.2 ns
of pessimism on every path between parts (finding 2).

Power on the workload (sign-off's per-cell table, typical corner, mW):

.. code-block:: text

   Class                                   Internal  Switching  Leakage  Total
   SRAMs                                   24.01     0.09       0.002    24.10
   registers                               19.10     1.69       0.003    20.79
   repair buffers                          4.70      9.07       0.004    13.78
   clock network (buffers, dummies, gates) 7.75      6.01       0.001    13.76
   combinational logic                     1.44      2.60       0.002    4.04
   hold buffers                            0.70      0.16       0.000    0.86
   all                                     57.69     19.64      0.012    77.34

The repair buffers took more power than the logic they serve.

Fixes
-----

* Wide nets (``flow/wide.tcl``, ``LSC_WIDE_NET_SINKS`` = 64): every net
  whose tree reaches 64 sinks loses the placement repair's buffers and gets
  a tree built for it, groups of at most 8 by place, filled in proportion,
  a buffer at each group's centre sized for its load, a root beside the
  driver.
* Repeater spacing (``LSC_MAX_WIRE_LENGTH``): 1,000 um, derived in the
  specification from ``sg13g2_buf_8`` and the signal wire RC, in place of
  400 um.
* Clock trunk (``flow/tree.tcl``): ``sg13g2_buf_16`` repeaters at most
  800 um apart, branches hanging on the spine net between repeaters
  (``LSC_SPINE_TAPS`` = shared) instead of a repeater at every tap.
* Inside the parts: buffers 400 um apart instead of 200, no dummy loads,
  leaves at one depth of one part merged within 200 um, and every leaf
  driven by ``sg13g2_buf_4`` (``flow/cts.tcl``).
* Shared delay: the advance floor rises to 1.05 ns, so the registers' extra
  delay is made by the delay cells ahead of the whole register tree.

Trials
------

Each change was judged at the tree stage on release 1.4.1's placement
(trials c1 to c4, four threads) and, with the placement changes, at global
route (placement trial p1, route trial t1). Clock figures are the placement
estimate after the tree stage (``make census`` and ``make check-clock-tree``
on ``4_cts.odb``); clock power is OpenSTA's clock group at the typical
corner on that estimate, which read 15.4 mW on release 1.4.1's tree against
13.76 mW from sign-off.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Clock cells
     - Leaves
     - Pads
     - Past the shared part (late)
     - Clock power estimate
   * - Release 1.4.1
     - 
     - 1,560
     - 836
     - 103
     - 2.242 ns
     - 15.4 mW
   * - c1
     - 400 um in parts, no dummy loads, clusters within 200 um
     - 1,177
     - 812
     - 105
     - 2.192 ns
     - 
   * - t1
     - c1 with clusters within 100 um, the shared taps and ``sg13g2_buf_16`` trunk, sibling leaves merged; placement of p1
     - 1,076
     - 775
     - 60
     - 1.533 ns
     - 14.5 mW
   * - c3
     - t1 with leaves at one depth merged across siblings
     - 1,075
     - 774
     - 60
     - 1.533 ns
     - 14.5 mW
   * - c4
     - c3 with ``sg13g2_buf_4`` leaves
     - 1,076
     - 774
     - 61
     - 1.542 ns
     - 11.8 mW

Merging added little (53 pairs of 771 leaves): the tree builder's leaves
are mostly 6 sinks, which no other leaf joins under 8. The leaf cell took
the clock power estimate down by 2.7 mW. In c4 the lowest SRAM pin led by
1.004 ns at the slow corner and 0.418 ns at the fast corner against its
0.4 ns bound, so the floor went from 0.95 to 1.05 ns for run r30.

At global route (trial t1, release 1.4.1's figures beside): 7,542 repair
buffers against 10,997 in release 1.4.1's globally routed block;
long-wire repair on the final routes 312 buffers in 285 nets against 1,400
in 889; no overflow; worst setup slack at the global-route estimate
+0.25 ns against -0.82 ns; at most 6 repeaters in series on the worst 100
paths of each group, at the tree stage.

Full run r31
------------

Variant r31 built the whole block from release 1.4.1's global placement
with these changes and the SRAM address and enable nets in the built trees
(a first full run, r30, was stopped at global route to add them), then
revision B and both sign-off runs (``make signoff``, 8 threads; detailed
route 24 minutes against 77 in release 1.4).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4.1
     - Run r31
   * - Repair buffers (``make census``)
     - 11,064
     - 7,609 (4,657 global placement, 2,404 placement repair with the
       built trees, 4 tree stage, 460 global route, 84 closure)
   * - Clock cells, levels from the port
     - 1,562, up to 22
     - 1,078, up to 20
   * - Hold buffers
     - 568
     - 618
   * - Cells as placed, cell area
     - 34,379, 658,941 um2
     - 30,524, 589,224 um2
   * - Power on the workload: all, clock network, repair buffers
     - 77.34, 13.76, 13.78 mW
     - 70.58, 10.45, 10.38 mW
   * - Mean flop delay past the shared part (slow, midway)
     - 2.140 ns
     - 1.470 ns
   * - Register skew, slow / fast
     - 0.203 / 0.091 ns
     - 0.304 / 0.199 ns
   * - SRAM advance, slow / fast
     - 1.081 to 1.274 / 0.454 to 0.530 ns
     - 1.019 to 1.113 / 0.406 to 0.465 ns
   * - Worst tree pin, slow
     - 0.175 ns
     - 0.194 ns
   * - Sign-off setup (slow), hold (fast)
     - +0.150, +0.044 ns
     - -2.550 ns on 6 endpoints (+0.572 ns without them), +0.055 ns
   * - Electrical check
     - pass
     - FAIL: 3 nets over the fanout limit, 6 SRAM ``B_ADDR[2]`` pins at
       4.7 ns of transition

What failed, and why. The built tree of ``read_address[2]`` cut its 14
SRAM pins into two groups by count, and one group took pins of both SRAM
columns, a net that the router took round the macros. The antenna repair
hung up to 8 diodes on its long nets, each a load against the fanout limit,
and the closure stage's fanout repair then split one of them with an
``sg13g2_buf_1`` driving 6 ``B_ADDR[2]`` pins and 6 diodes on 552 fF:

.. code-block:: text

   max fanout                 Limit Fanout  Slack
   fanout20247/X                  8     12     -4 (VIOLATED)
   wire19918/X                    8     10     -2 (VIOLATED)
   clk_core_hub_spine/X           8      9        (VIOLATED)
   max slew
   u_ring1.gen_bank[4].u_ram.u_sram/B_ADDR[2]    0.595200    4.687397   -4.092197 (VIOLATED)
   12  551.7305    3.4645    2.5674    7.0277 ^ fanout20247/X (sg13g2_buf_1)
                                     -2.5500   slack (VIOLATED)

The third net is the clock trunk's hub net: 7 branches, the next repeater
and a diode. Fixes for the next run: the built trees cut their groups at
the widest gap and hold 7 loads, the trunk nets 6 branches and the hub
buffers 7, each keeping one load free for a diode; and the advance floor
rises to 1.20 ns, since the lowest SRAM pin led by only 0.406 ns at the
fast corner.

Full run r33
------------

Variant r33 rebuilt the whole block with the fixes above (groups of 7 cut at
the widest gap, 6 branches a spine net and 7 a hub buffer, advance floor
1.20 ns) and its sign-off runs. The clock tree and the totals now meet the
release's budgets (``make check-clock-tree`` passes at both corners in both
modes, ``make census``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - Release 1.4.1
     - Run r33
   * - Clock cells, clock nets over the fanout limit
     - 1,200, 0
     - 1,562, 0
     - 1,071, 0
   * - Mean flop delay past the shared part (slow, midway)
     - 1.8 ns
     - 2.140 ns
     - 1.437 ns
   * - Register skew, slow / fast
     - 0.35 ns
     - 0.203 / 0.091 ns
     - 0.259 / 0.190 ns
   * - Worst tree pin, slow
     - 0.30 ns
     - 0.175 ns
     - 0.207 ns (a register clock pin); sign-off's clocks check at the
       typical corner passes
   * - SRAM advance, slow / fast
     - 0.7 to 1.3 / 0.4 to 1.6 ns
     - 1.081 to 1.274 / 0.454 to 0.530 ns
     - 1.103 to 1.196 / 0.444 to 0.495 ns
   * - Clock network power on the workload
     - 12.0 mW
     - 13.76 mW
     - 10.47 mW
   * - Repair buffers
     - 9,400
     - 11,064
     - 8,090
   * - Cell area
     - 635,000 um2
     - 658,941 um2
     - 592,035 um2
   * - Power on the workload
     - 74.5 mW
     - 77.34 mW
     - 70.55 mW
   * - Cells as placed (estimate 31,000)
     - 
     - 34,379
     - 31,033
   * - Hold buffers
     - 
     - 568
     - 607

The removal of reconvergence pessimism on the worst south-band to spine
path (``make region-paths``, the same pair as above) grew from 0.078 to
0.114 ns, since the part every register shares now ends at 1.05 ns
instead of 0.54 ns.

What still failed. Sign-off setup -0.825 ns at the slow corner on 7
endpoints of ``u_packer1.pair_slot``, and 21 pins over their transition
limit (``A_WEN`` and ``A_MEN`` of ring 0's banks 0 and 1 at 1.53 ns).
Before its repairs the closure stage found 29 transition violations on the
routed block (the feed-through flops' long wires, up to 0.95 ns against
0.75 ns) and 6 fanout violations from antenna diodes. The repairs it then
inserted had no extracted wire until they were routed, so the timer saw
them unloaded: a fanout repair buffer ``sg13g2_buf_1`` ended on 207 fF with
a 1.3 ns edge.

.. code-block:: text

   6  265.1993    0.1273    0.2726    6.7044 ^ wide_16_3_2/X (sg13g2_buf_16)
   8  206.9418    1.3020    1.0021    8.0426 ^ fanout20256/X (sg13g2_buf_1)
                                     -0.8245   slack (VIOLATED)

Revision A's whole sign-off run ended in SIGNOFF FAIL (slack,
electrical; open: mutants, DRC TM2.c alone). LVS, antennas, routing and
IR drop (0.12%) pass, and sign-off's figures agree with the census:
31,019 cells as placed, 592,035 um2, 70.55 mW, clock 10.47 mW, clock skew
0.259 ns. Its record check passed only because ``runs/signoff.csv`` in
that build held run r34's figures by then; it is no comparison.

Without the closure's new buffers the worst clk_core path has +0.30 ns
(``u_packer1.pair[2]``). The fix, in ``flow/closure.tcl``: every buffer that
the closure stage inserts is sized for its estimated wire, as the built
trees are. Run r34 rebuilt the closure on run r33's routed block with it.

The repeater target is not met. Of the worst 100 setup paths of each
group, 129 run through more than 6 repeaters in series and more than their
length (at 1,000 um) and their tree's levels ask, up to 9 on clk_core paths
(release 1.4.1: 16) and 10 on the reset's recovery paths: the repairs at
placement and on the final routes add long-wire repeaters to the built
trees' upper nets, which span the die. This is the first attempt on it.

Run r34: the closure stage again, with its buffers sized
--------------------------------------------------------

Variant r34 took run r33's routed block and ran the closure stage again
with the sizing of its inserted buffers (28 of them sized up), then the
sign-off checks that it touches (``signoff run --only
parasitics,slack,electrical,clocks,power,routing,antenna``). The fill, DRC,
LVS, IR drop, revision B and the own checks were not run on it.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  electrical   13 of 19 items passed
   setup_slack_ns 0.303404      (slow corner, functional mode; shift +0.926)
   hold_slack_ns 0.053627       (fast corner)
   power_mw 70.56; clock_power_mw 10.47; clock_slew_ps 124.3 (typical corner, limit 150)
   u_ring1.gen_bank[4].u_ram.u_sram/B_ADDR[5]    0.595200    0.687821   -0.092621 (VIOLATED)
   u_ring0.gen_bank[4].u_ram.u_sram/B_ADDR[5]    0.595200    0.669439   -0.074239 (VIOLATED)

Setup is +0.303 ns, above release 1.3's +0.111 ns and release 1.4.1's
+0.150 ns. The two SRAM pins are the last miss: a leaf of
``read_address[5]``'s built tree (an ``sg13g2_buf_16``) drives the
``B_ADDR[5]`` pins of banks 4 to 6 of both rings, 996 um apart across the
spine, on 0.69 pF of wire. The tree cut its 14 pins along the longer side
of their box, the column height, so each group took the same banks of both
columns. ``flow/wide.tcl`` now takes the widest gap along either axis; on
the same global placement (run r35, through placement repair) no tree net
with SRAM pins spans both columns (0 of 44 nets, against 8 of 52 in run
r33, counted on ``3_4_place_resized.odb``), and each read address tree
has one group of 7 a column and a root.

.. figure:: r34_final.png

   Run r34's closed block (run r33's routed block after the closure stage
   with sized buffers), from the report script of ``make final-report``.

.. figure:: r33_tree.png

   Run r33's register tree by level over the floorplan (``make
   clock-tree-map``): the shared part up the spine, branches hanging on it,
   trees inside each part. Release 1.4's is ``release_1_4_tree.png``.

Revision B was built on run r34's block by ``make eco`` for the record:
its sign-off run with ``--only design,size,placement,routing,power,timing,
frozen --record`` passed the frozen check (no change to the frozen items)
and the slack check (setup +0.301 ns, hold +0.053 ns), and failed the
electrical check on the same two SRAM pins; ``make check-eco-share``:
31 added, 135 moved and 10 resized of 33,818 cells, 0.49% (at most 3%).
Both records (``signoff run --record`` with those selections) are in
``runs/signoff.csv``. The selection does not measure the ECO share, so that
row keeps release 1.4.1's 0.43%.

Run r33's closed database of revision A was deleted at 12:51 while its
sign-off was still running: a ``make final-report`` on that build started
the closure stage again, since its script had changed, and the stage
clears its results first. The census, the clock-tree check and the region
paths above were read before that; run r34 holds the same routed block.

Not run in this record: a whole ``make signoff`` with every fix, revision B
on a passing revision A, the fill's timing bound and the views of these
trees, and the release itself.

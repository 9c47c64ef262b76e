Release 1.5: area and power recovery, the clock tree loaded to its limits and the repair buffers cut at their causes
====================================================================================================================

Commit eb7d22c was cloned into an empty folder with an empty ``build/``
and built by one ``make signoff THREADS=8`` (VARIANT ``base``): synthesis
to the closed and filled revision A (``base_closed``), revision B by
``make eco`` with its own fill, the whole sign-off run of each revision and
every own check. Then ``make release`` ran ``signoff run --release`` on
``signoff/lsc.toml`` and ``signoff/lsc_eco.toml``, and beside it ``make
check-views`` built and checked the hand-off views of both revisions;
``make check-eco-clock-tree``, ``make clock-tree-map``, ``make census``,
``make region-paths`` and ``make compare-parasitics`` (on the global
routes, and on sign-off's SPEF of the routed block before closure) ran on
the same build, and ``make final-report`` drew the layout picture below.
``runs/signoff.csv`` held the figures of run r42 (the same flow on run
r40's routed block; record ``runs/r40.rst``), written by ``signoff run
--record`` before this run, and the record check compared this run with
them.

What changed from release 1.4.1 (the RTL, the outline, the macros' places,
the grid and the constraints of release 1.4 are unchanged; specification,
sections Clock tree and Timing budget; runs r30 to r42):

* Wide nets (64 sinks or more) and the SRAM address and enable nets get
  buffer trees built for them, in place of the placement repair's chains.
* The repeater spacing is 1,000 um, derived in the specification from the
  buffer and wire RC, in place of 400 um.
* The register tree: the clock trunk shares its repeaters between taps,
  tree buffers stand 400 um apart, there are no dummy loads, leaves are
  merged and driven by ``sg13g2_buf_4``, the regions are cut at their
  widest gap, and the registers' lateness for the SRAM advance is made by
  six delay cells ahead of the whole register tree, in the part that every
  register shares.
* ``make check-clock-tree`` also holds the clock cell count (1,200), the
  fanout of clock nets, the mean register delay past the shared part
  (1.8 ns) and the clock network's power (12.0 mW).
* The closure stage sizes the heads of the rebuffer chains that it removes
  for their estimated wire (review item R7-15), and its fill setup margin
  is 0.21 ns (R7-16).
* ``make census`` and ``make region-paths`` report the buffers by cause
  and the reconvergence pessimism between regions.

Verdicts: **SIGNOFF OPEN** for revision A and **SIGNOFF OPEN** for revision
B in the whole runs: what fails is on the pending list, the mutant check
(25 of 30 against 26) and DRC rule TM2.c (a 'tool:' row, tried again here
with the same result, TopMetal2 at 0% against 25%). At the release bars,
where nothing may be open, both end in **SIGNOFF FAIL** (mutants, drc
TM2.c: the pending items; exit status 2). Release 1.5 is
therefore recorded as **not signed off**, with no listed miss beyond the
pending list and the repeater-chain target below.

.. figure:: release_1_5.png

   Revision A as released, closed and filled (``make final-report`` on
   this build; the picture equals run r42's byte for byte).

.. figure:: release_1_4_tree.png

   Release 1.4's register tree by level over the floorplan (``make
   clock-tree-map``; release 1.4.1 has the same tree).

.. figure:: release_1_5_tree.png

   This release's register tree by level (``make clock-tree-map`` on
   ``base_closed`` of this build; equal to run r42's byte for byte). Each
   region's tree stays inside its region, fed from the trunk up the
   spine, with fewer levels and no dummy loads.

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
   * - Synthesis to the routed block (8 threads; global route 6 minutes,
       detailed routing with its antenna rounds 19 minutes 40 s)
     - 18:50
     - 19:21
   * - Sign-off's parasitics of the routed block, closure stage and its GDS
     - 19:21
     - 19:31
   * - Fill of revision A
     - 19:31
     - 19:47
   * - Sign-off of revision A with its own checks, beside revision B's
       build (to 20:01), fill and GDS (to 20:17) and sign-off with its own
       checks
     - 19:47
     - 20:47 (revision A's run ended at 20:10, its DRC result after
       1,354 s; revision B's run ended at 20:45, its DRC result after
       1,457 s)
   * - ``make release`` (both revisions side by side)
     - 20:47
     - 21:03 (both verdicts SIGNOFF FAIL: mutants, drc TM2.c; exit status 2)
   * - ``make check-views`` (both revisions), beside it; the own
       measurements above (to 20:50); then ``make final-report``
     - 20:47
     - 21:03, then 21:04

The whole ``make signoff`` took 117 minutes (18:50:17 to 20:47:33) on
this project's 15-core machine, beside one run of the landing checks and
six of their function, four-state and proof steps from 18:51 to 19:10
(release 1.4.1: 266 minutes beside another run; run r40, the same
flow to the routed block, 146 minutes beside trial runs). Detailed routing
took 20 minutes (release 1.4.1: 75 minutes).

Same block as run r42
---------------------

The clean build reproduced run r42: the closure stage removed 2 chained
rebuffer cells behind 2 heads, repaired 36 transition faults with 24
buffers, buffered 68 SRAM outputs, sized up 34 of its buffers for their
estimated wire, found no setup fault against its margin of 0.26 ns, added
106 hold buffers and rerouted 410 nets; the filler trim removed 189,153 of
377,165 filler cells in 873 stretches. The record check passed 17 of 17
figures for revision A and 18 of 18 for revision B: sign-off's setup, hold,
power, cell area, wire length and ``excepted_endpoints`` (9,682) equal
run r42's, and revision B's ECO share (0.46129%) too.

Against release 1.4.1
---------------------

Revision A unless the row says otherwise; release 1.4.1's figures from its
record (``runs/release_1_4_1.rst``) and from ``make census`` and ``make
region-paths`` on its build (record ``runs/r30.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget of release 1.5
     - Release 1.4.1
     - Release 1.5
   * - Clock cells (``make check-clock-tree``); clock nets over the fanout
       limit of 8
     - 1,200; 0
     - 1,562; 0
     - 1,068 (both revisions); 0
   * - Leaves; sinks a leaf
     -
     - 820; 5.5
     - 752 at the registers (768 with the SRAM pins); 6.07
   * - Mean register delay past the last cell that every register shares,
       slow corner
     - 1.8 ns
     - 2.140 ns (past ``clk_core_trunk_spine_root`` at 0.40 ns)
     - 1.426 ns (past the same cell, now at 0.987 ns)
   * - Register skew, slow / fast
     - 0.35 ns
     - 0.203 / 0.091 ns
     - 0.253 / 0.174 ns (B: 0.254 / 0.175 ns)
   * - Worst clock tree pin, slow
     - 0.30 ns
     - 0.175 ns
     - 0.195 ns (a register clock pin)
   * - SRAM advance, slow / fast
     - 0.7 to 1.3 / 0.4 to 1.6 ns
     - 1.081 to 1.274 / 0.454 to 0.530 ns
     - 1.080 to 1.194 / 0.441 to 0.498 ns
   * - Clock network power on the workload
     - 12.0 mW
     - 13.76 mW
     - 10.45 mW (B: 10.58 mW)
   * - Reconvergence pessimism removed, worst south-band to spine setup
       path (slow)
     -
     - 0.078 ns
     - 0.112 ns (the same pair of registers)
   * - Repair buffers
     - 9,400
     - 11,064 (145,653 um2)
     - 8,116 (90,848 um2)
   * - Worst-100 setup paths of each group with more than 6 repeaters in
       series beyond their length and tree levels
     - 0
     - 198 (707 over 6 in all)
     - 163 (most: asynchronous 11, ``clk_core`` 8); missed, see below
   * - Hold buffers
     -
     - 568
     - 589
   * - Cell area
     - 635,000 um2
     - 658,941 um2
     - 592,792 um2 (B: 593,046 um2)
   * - Cells as placed (plan's estimate 31,000)
     -
     - 34,365
     - 30,996 (B: 31,012)
   * - Power on the workload, typical corner
     - 74.5 mW
     - 77.34 mW
     - 70.54 mW (B: 70.70 mW)
   * - Setup, slow corner, revision A / B
     - +0.111 ns
     - +0.150 / +0.142 ns
     - +0.292 / +0.226 ns
   * - Hold, fast corner, revision A / B
     - 0
     - +0.044 / +0.043 ns
     - +0.051 / +0.052 ns
   * - Setup and hold with the fill's bound (fill as grounded wires),
       revision A
     - >= 0
     - +0.105 / +0.044 ns
     - +0.238 / +0.051 ns
   * - ECO share
     - 3%
     - 0.43%
     - 0.46% (12 added, 131 moved, 1 resized)
   * - Global-route estimate against sign-off, worst path before closure
     -
     - -0.822 against -0.402 ns
     - +0.187 against +0.290 ns (same path)
   * - Static IR drop, VDD / VSS
     - 3%
     - 0.23 / 0.19%
     - 0.14 / 0.11%
   * - Wire length
     -
     - 3,541,790 um
     - 3,405,159 um (B: 3,442,956 um)

Setup gained 0.142 ns (A) and 0.084 ns (B) against release 1.4.1, so no
slack was given up for the area and power: cell area fell by 66,149 um2
(10.0%) and the workload's power by 6.80 mW (8.8%), of which 3.31 mW in
the clock network and 3.43 mW in the repair buffers.

Timing
------

Worst setup path at the slow corner, functional mode (revision A,
sign-off's ``timing/func/slow_1p08V_125C/setup.rpt``; the launch clock
runs through the register tree's east-1 region, the capture clock through
south-3, and both share the six delay cells, the trunk and the hub):

.. code-block:: text

   Startpoint: u_packer1.port_valid[1]$_DFF_PN0_
   Endpoint: u_packer1.pair_slot[7]$_DFFE_PN1P_
   Fanout  Cap(fF)  Slew    Delay   Time
        1   18.05  0.0349  0.1051  0.7040 ^ clk_core_tree_delay_0/X (sg13g2_buf_8)       last of the six delay cells
        7  227.48  0.1041  0.1446  1.1809 ^ clk_core_hub_spine/X (sg13g2_buf_16)
        ...    east-1 branch: 2 repeaters, 2 pads, root, 3 tree levels ...
        5   47.52  0.0965  0.2075  2.5806 ^ clkbuf_leaf_51_clk_core_east_1_root_net/X (sg13g2_buf_4)
        4   20.71  0.1333  0.4424  3.0260 v u_packer1.port_valid[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        2  151.06  0.2114  0.2556  3.4918 v place15386/X (sg13g2_buf_4)
        1   42.46  0.0553  0.2646  3.7565 v place15385/X (sg13g2_buf_8)
        4  246.34  0.1585  0.1833  3.9398 v wire18998/X (sg13g2_buf_8)
        ...    nor2, placement buffer, nand2, placement buffer, nand3 ...
        1   62.57  0.0519  0.1974  6.3329 ^ wide_16_4_1/X (sg13g2_buf_16)          built tree of net _14330_ (453 sinks)
        2  192.57  0.1631  0.2031  6.5361 ^ wire18981/X (sg13g2_buf_8)
        4   95.91  0.0968  0.2975  6.8336 ^ wide_16_3_1/X (sg13g2_buf_8)
        1    3.95  0.0344  0.1568  6.9904 ^ wide_16_2_1/X (sg13g2_buf_2)
        6   61.39  0.1171  0.2023  7.1928 ^ wide_16_1_1/X (sg13g2_buf_4)
        ...    six gates of the slot logic ...
              0.0809  0.0003  8.8051 v u_packer1.pair_slot[7]$_DFFE_PN1P_/D (sg13g2_sdfrbpq_1)
                              8.8051   data arrival time
        5   34.33  0.0772  0.1785  9.5460 ^ clkbuf_leaf_6_clk_core_south_3_root_net/X (sg13g2_buf_4)
                     -0.2200  9.3275   clock uncertainty
                      0.1125  9.4400   clock reconvergence pessimism
                     -0.3431  9.0969   library setup time
                              0.2917   slack (MET)

Release 1.4.1's worst path (ring 0's write enable into bank 5's
``A_MEN`` through 16 ``sg13g2_buf_8`` in series, +0.150 ns) now runs
through the enable's built tree; the census puts the enable's worst path,
now into bank 4's ``A_MEN``, at +0.79 ns with 8 repeaters in series
(3 by length, 2 by tree levels). The reconvergence
removal on this path is 0.1125 ns, the gap between the late and early
arrivals at the hub's output (1.181 against 1.069 ns), which both clock
paths share.

Worst hold path at the fast corner (functional mode; shift mode has the
same path at +0.051 ns):

.. code-block:: text

   Startpoint: ft_in[30] (input port clocked by clk_core)
   Endpoint: u_ft.ft_out[30]$_DFF_P_
                              0.9883 ^ u_log.gen_entry[4].pair_q[4]$_DFF_PN0_/CLK   reference register of the port delays
                      0.0000  0.9883 v input external delay
        1   73.83  0.1599  0.1331  1.1277 v input541/X (sg13g2_buf_1)
              0.1617  0.0132  1.1409 v u_ft.ft_out[30]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                              1.1409   data arrival time
              0.0284  0.0004  1.1611 ^ u_ft.ft_out[30]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                      0.0500  1.2111   clock uncertainty
                      0.0000  1.2111   clock reconvergence pessimism
                     -0.1215  1.0897   library hold time
                              0.0512   slack (MET)

A feed-through input straight into its register. The port delays count
from the mean register clock arrival (specification, section Timing
budget), which the constraints take from a reference register's clock
pin, here 0.17 ns earlier than the capture register's. The closure's
hold repair works to a margin of 0.04 ns with the fill's included, and
this path ends 0.011 ns above it.

Clock trees
-----------

``make check-clock-tree`` (revision A, on sign-off's parasitics of the
whole run) passes at both corners in both modes (lines of the slow and
fast functional sessions; the ``pclk`` tree's pins and leaves and the
fast corner's repeated lines are left out):

.. code-block:: text

   check_clock_tree: slow func: clk_core flops 4548, insertion min 2.289 mean 2.413 max 2.542 ns, skew 0.253 ns
   check_clock_tree: slow func: clk_core SRAM clock pins 28, advance min 1.080 mean 1.141 max 1.194 ns
   check_clock_tree: slow func: clk_core tree pins 6684, worst slew 0.195 ns at u_log.gen_entry[1].signatures_q[116]$_DFF_PN0_/CLK
                        at a register or SRAM clock pin 0.195 ns at u_log.gen_entry[1].signatures_q[116]$_DFF_PN0_/CLK, limit 0.30 ns
   check_clock_tree: slow func: clk_core leaves 752, sinks per leaf (size:count) 2:19 3:10 4:90 5:62 6:333 7:64 8:174
   check_clock_tree: slow func: pclk flops 83, insertion min 0.566 mean 0.578 max 0.590 ns, skew 0.024 ns
   check_clock_tree: slow func: clock cells 1068 (limit 1200): sg13g2_buf_8 178, sg13g2_buf_16 83, sg13g2_buf_2 53, sg13g2_buf_4 754
   check_clock_tree: slow func: clock nets 1080, over the fanout limit of 8: 0
   check_clock_tree: slow func: clk_core flops 4548 share up to clk_core_trunk_spine_root/X at 0.987 ns
                        delay past it mean 1.426 ns (budget 1.8), min 1.302, max 1.555 ns
   check_clock_tree: slow func: clock network power 10.45 mW on the workload (budget 12.0), 1078 of 1078 cells and gates in the table
   check_clock_tree: fast func: clk_core flops 4548, insertion min 0.976 mean 1.040 max 1.150 ns, skew 0.174 ns
   check_clock_tree: fast func: clk_core SRAM clock pins 28, advance min 0.441 mean 0.475 max 0.498 ns
   check_clock_tree: fast func: clk_core tree pins 6684, worst slew 0.109 ns at clk_core_east_1_repeater_1/A
                        at a register or SRAM clock pin 0.078 ns at u_log.gen_entry[1].signatures_q[116]$_DFF_PN0_/CLK, limit 0.30 ns
   check_clock_tree: fast func: pclk flops 83, insertion min 0.226 mean 0.232 max 0.238 ns, skew 0.012 ns
   check_clock_tree: PASS at both corners in both modes

The shift mode gives the same figures. ``make check-eco-clock-tree``
(revision B, the same lines):

.. code-block:: text

   check_clock_tree: slow func: clk_core flops 4548, insertion min 2.288 mean 2.414 max 2.542 ns, skew 0.254 ns
   check_clock_tree: slow func: clk_core SRAM clock pins 28, advance min 1.081 mean 1.142 max 1.195 ns
   check_clock_tree: slow func: clk_core tree pins 6684, worst slew 0.195 ns at u_log.gen_entry[1].signatures_q[116]$_DFF_PN0_/CLK
                        at a register or SRAM clock pin 0.195 ns at u_log.gen_entry[1].signatures_q[116]$_DFF_PN0_/CLK, limit 0.30 ns
   check_clock_tree: slow func: clk_core leaves 752, sinks per leaf (size:count) 1:11 2:22 3:12 4:63 5:63 6:332 7:66 8:183
   check_clock_tree: slow func: pclk flops 83, insertion min 0.566 mean 0.578 max 0.589 ns, skew 0.024 ns
   check_clock_tree: slow func: clock cells 1068 (limit 1200): sg13g2_buf_8 178, sg13g2_buf_16 83, sg13g2_buf_2 53, sg13g2_buf_4 754
   check_clock_tree: slow func: clock nets 1080, over the fanout limit of 8: 0
   check_clock_tree: slow func: clk_core flops 4548 share up to clk_core_trunk_spine_root/X at 0.987 ns
                        delay past it mean 1.427 ns (budget 1.8), min 1.301, max 1.555 ns
   check_clock_tree: slow func: clock network power 10.58 mW on the workload (budget 12.0), 1078 of 1078 cells and gates in the table
   check_clock_tree: fast func: clk_core flops 4548, insertion min 0.976 mean 1.041 max 1.150 ns, skew 0.175 ns
   check_clock_tree: fast func: clk_core SRAM clock pins 28, advance min 0.442 mean 0.475 max 0.499 ns
   check_clock_tree: fast func: clk_core tree pins 6684, worst slew 0.109 ns at clk_core_east_1_repeater_1/A
                        at a register or SRAM clock pin 0.078 ns at u_log.gen_entry[1].signatures_q[116]$_DFF_PN0_/CLK, limit 0.30 ns
   check_clock_tree: fast func: pclk flops 83, insertion min 0.226 mean 0.232 max 0.238 ns, skew 0.012 ns
   check_clock_tree: PASS at both corners in both modes

Revision B's leaves differ where its ECO moved 53 of its 65 trace
registers to other leaves (the fullest of those 23
leaves drives 8 loads): 11 leaves now have one sink and 183 have eight,
against none and 174 in revision A. Every tree pin stays within 0.195 ns
at the slow corner, so the ECO's taps kept the tree inside its limits
(review item R7-5).

The register tree by level and role (``make census``, ``clk_core``; the
``pclk`` tree has 25 more cells; a cell's level is its count of cells from
the port):

.. code-block:: text

   =====  ========================
   Class                                 Cells  Area, um2
   ====================================  =====  ========================
   flop                                  4631   294,087
   logic                                 15875  173,802
   synthesis buffer                      0      0
   repair buffer                         8116   90,848
   clock buffer                          1068   19,388
   hold buffer                           589    9,618
   clock gate                            10     308
   tie                                   491    3,564
   antenna                               216    1,176
   macro                                 14     1,347,733
   cells as placed (no fill, macros in)  31010  592,791 (standard cells)
   ====================================  =====  ========================

   Repair buffers by the step that inserted them and by reason

   =========================================================  ================  ================  ==========  ============  ==============  =======  ====
   Reason                                                     global placement  placement repair  tree stage  global route  detailed route  closure  All
   =========================================================  ================  ================  ==========  ============  ==============  =======  ====
   transition or capacitance (global placement, by its tree)  2825                                                                                   2825
   wide net tree                                                                2504                                                                 2504
   fanout (global placement, by its tree)                     950                                                                                    950
   port buffer                                                866                                                                                    866
   wire length                                                                  344                           395                           20       759
   SRAM output wire (closure)                                                                                                               68       68
   transition                                                                   11                            51                                     62
   setup                                                                                          5           50                                     55
   scan port buffer                                           16                                                                                     16
   fanout                                                                                                     4                             4        8
   capacitance                                                                  3                                                                    3
   all                                                        4657              2862              5           500                           92       8116
   =========================================================  ================  ================  ==========  ============  ==============  =======  ====

   Repair buffers by net class (the class of the net that each buffer tree serves; wide enables: trees that reach SRAM address or enable pins or 32 sinks or more)

   =====================  =======  =========  ====
   Net class              Buffers  Area, um2  Nets
   =====================  =======  =========  ====
   other                  3673     36,956     2827
   reset and scan enable  1642     18,570     8
   wide enables           1145     15,890     66
   retirement streams     943      8,483      843
   feed-through           575      9,219      288
   ring read data         138      1,729      126
   =====================  =======  =========  ====

   Repair buffers by cell

   =============  =======  =========
   Cell           Buffers  Area, um2
   =============  =======  =========
   sg13g2_buf_2   3405     30,890
   sg13g2_buf_1   2450     17,782
   sg13g2_buf_4   1460     21,192
   sg13g2_buf_8   705      16,629
   sg13g2_buf_16  96       4,355
   =============  =======  =========

   Longest repeater chains: buffer trees by the most repair and hold buffers in series

   ======================================  =====================  =====  =======  =========  ========  ==============================
   Net                                     Class                  Sinks  Buffers  In series  Span, um  Chain
   ======================================  =====================  =====  =======  =========  ========  ==============================
   rst_core_sync_n                         reset and scan enable  4347   766      11         3550      wide_43_5_1 .. wide_43_1_211
   scan_en                                 reset and scan enable  4643   858      10         3550      input620 .. wide_44_1_517
   read_address[2]                         wide enables           14     14       10         2717      wide_32_2_1 .. max_length19827
   read_address[0]                         wide enables           14     14       9          3097      wide_30_2_1 .. wire19839
   read_address[1]                         wide enables           14     14       9          2892      wide_31_2_1 .. max_length19823
   read_address[4]                         wide enables           14     13       9          3031      wide_34_2_1 .. max_length19815
   read_address[5]                         wide enables           14     13       9          3034      wide_35_2_1 .. max_length19832
   read_enable                             wide enables           32     19       8          3116      wide_42_2_1 .. wire19775
   u_ring0.gen_bank[0].u_ram.write_enable  wide enables           17     14       8          2829      wide_49_2_1 .. wire19772
   read_address[6]                         wide enables           14     13       8          2682      wide_36_2_1 .. max_length19835
   read_address[7]                         wide enables           18     13       8          2667      wide_37_2_1 .. max_length19818
   _14330_                                 wide enables           453    89       7          2244      wide_16_4_1 .. wide_16_1_58
   read_address[3]                         wide enables           14     12       7          3053      wide_33_2_1 .. wire19851
   pair_slot1[2]                           wide enables           26     8        7          1551      wire19702 .. wire19674
   holding1                                retirement streams     232    47       6          2553      wide_21_3_1 .. wide_21_1_13
   ======================================  =====================  =====  =======  =========  ========  ==============================

   clk_core tree cells by level (cells from the port) and role

   =====  =============  ============  =========================  ============  ============  ======  ===========  ===========  ===========  ====
   Level  hub and trunk  shared delay  region branches and roots  balance pads  inner levels  leaves  dummy loads  clock gates  SRAM branch  All
   =====  =============  ============  =========================  ============  ============  ======  ===========  ===========  ===========  ====
   1                     1                                                                                                      1            2
   2                     1                                                                                                      1            2
   3                     1                                                                                                      1            2
   4                     1                                                                                                      1            2
   5                     1                                                                                                      8            9
   6                     1                                                                                                      8            9
   7      1                                                                                                                     14           15
   8      1                                                                                                                     14           15
   9      1                                                                                                                                  1
   10     2                                                                                                                                  2
   11     1                            7                          1                                                                          9
   12     1                            7                          7                                                                          15
   13                                  9                          11                                                                         20
   14                                  3                          16            1                                  9                         29
   15                                  6                          11            10                                 1                         28
   16                                  7                          4             65                                                           76
   17                                  1                          3             57            383                                            444
   18                                  3                                        10            272                                            285
   19                                                                           6             46                                             52
   20                                                                                         37                                             37
   all    7              6             43                         53            149           738     0            10           48           1054
   =====  =============  ============  =========================  ============  ============  ======  ===========  ===========  ===========  ====

   Clock buffers (class clock buffer): 1068; pclk tree cells: 25; cells on no tree from a clock port: 0
   Leaves (cells that drive register or SRAM clock pins): 768 for 4659 pins, 6.07 a leaf; by size 2:19, 3:10, 4:90, 5:75, 6:336, 7:64, 8:174
   Last cell shared by all 4548 clk_core flops: clk_core_trunk_spine_root (sg13g2_buf_16), output at 1.036 ns (slow, late)
   clk_core flop arrival past it: mean 1.497 ns, min 1.367, max 1.633 ns

Release 1.4.1 had 13 hub and trunk cells, 48 region branches and roots,
103 balance pads, 271 inner cells, 806 leaves, 240 dummy loads and 52 SRAM
branch cells in up to 22 levels (record ``runs/r30.rst``). The six delay
cells ahead of the trunk now carry the registers' lateness for the SRAM
advance where every register shares it, so the trunk no longer repeats at
every tap and the regions need 53 balance pads instead of 103.

Cells by class and power
------------------------

``make census`` on revision A (classes by cell name and by the step that
inserted each buffer):

.. list-table:: Cells by class, revision A (``make census``; release 1.4.1 from its ``make final-report``)
   :header-rows: 1

   * - Class
     - Release 1.5
     - Area, um2
     - Release 1.4.1
     - Area, um2
   * - Flops
     - 4,631
     - 294,087
     - 4,631
     - 294,087
   * - Logic
     - 15,875
     - 173,802
     - 15,875
     - 173,872
   * - Repair buffers
     - 8,116
     - 90,848
     - 11,064
     - 145,653
   * - Clock buffers
     - 1,068
     - 19,388
     - 1,562
     - 31,289
   * - Hold buffers
     - 589
     - 9,618
     - 568
     - 9,275
   * - Ties, antenna cells, clock gates
     - 491, 216, 10
     - 3,564, 1,176, 308
     - 491, 164, 10
     - 3,563, 893, 308
   * - Cells as placed with the antenna cells (sign-off's count without them)
     - 31,010 (30,996)
     - 592,791
     - 34,379 (34,365)
     - 658,941

Repair buffers by the step that inserted them and by reason:

.. code-block:: text

   =========================================================  ================  ================  ==========  ============  ==============  =======  ====
   Reason                                                     global placement  placement repair  tree stage  global route  detailed route  closure  All
   =========================================================  ================  ================  ==========  ============  ==============  =======  ====
   transition or capacitance (global placement, by its tree)  2825                                                                                   2825
   wide net tree                                                                2504                                                                 2504
   fanout (global placement, by its tree)                     950                                                                                    950
   port buffer                                                866                                                                                    866
   wire length                                                                  344                           395                           20       759
   SRAM output wire (closure)                                                                                                               68       68
   transition                                                                   11                            51                                     62
   setup                                                                                          5           50                                     55
   scan port buffer                                           16                                                                                     16
   fanout                                                                                                     4                             4        8
   capacitance                                                                  3                                                                    3
   all                                                        4657              2862              5           500                           92       8116
   =========================================================  ================  ================  ==========  ============  ==============  =======  ====

By net class (the class of the net that each buffer tree serves) and by cell:

.. code-block:: text

   =====================  =======  =========  ====
   Net class              Buffers  Area, um2  Nets
   =====================  =======  =========  ====
   other                  3673     36,956     2827
   reset and scan enable  1642     18,570     8
   wide enables           1145     15,890     66
   retirement streams     943      8,483      843
   feed-through           575      9,219      288
   ring read data         138      1,729      126
   =====================  =======  =========  ====

   =============  =======  =========  ====
   Net class              Buffers  Area, um2  Nets
   =====================  =======  =========  ====
   other                  3673     36,956     2827
   reset and scan enable  1642     18,570     8
   wide enables           1145     15,890     66
   retirement streams     943      8,483      843
   feed-through           575      9,219      288
   ring read data         138      1,729      126
   =====================  =======  =========  ====

   Repair buffers by cell

   =============  =======  =========
   Cell           Buffers  Area, um2
   =============  =======  =========
   sg13g2_buf_2   3405     30,890
   sg13g2_buf_1   2450     17,782
   sg13g2_buf_4   1460     21,192
   sg13g2_buf_8   705      16,629
   sg13g2_buf_16  96       4,355
   =============  =======  =========

The longest repeater chains (buffer trees by the most repair and hold
buffers in series):

.. code-block:: text

   ======================================  =====================  =====  =======  =========  ========  ==============================
   Net                                     Class                  Sinks  Buffers  In series  Span, um  Chain
   ======================================  =====================  =====  =======  =========  ========  ==============================
   rst_core_sync_n                         reset and scan enable  4347   766      11         3550      wide_43_5_1 .. wide_43_1_211
   scan_en                                 reset and scan enable  4643   858      10         3550      input620 .. wide_44_1_517
   read_address[2]                         wide enables           14     14       10         2717      wide_32_2_1 .. max_length19827
   read_address[0]                         wide enables           14     14       9          3097      wide_30_2_1 .. wire19839
   read_address[1]                         wide enables           14     14       9          2892      wide_31_2_1 .. max_length19823
   read_address[4]                         wide enables           14     13       9          3031      wide_34_2_1 .. max_length19815
   read_address[5]                         wide enables           14     13       9          3034      wide_35_2_1 .. max_length19832
   read_enable                             wide enables           32     19       8          3116      wide_42_2_1 .. wire19775
   u_ring0.gen_bank[0].u_ram.write_enable  wide enables           17     14       8          2829      wide_49_2_1 .. wire19772
   read_address[6]                         wide enables           14     13       8          2682      wide_36_2_1 .. max_length19835
   read_address[7]                         wide enables           18     13       8          2667      wide_37_2_1 .. max_length19818
   _14330_                                 wide enables           453    89       7          2244      wide_16_4_1 .. wide_16_1_58
   read_address[3]                         wide enables           14     12       7          3053      wide_33_2_1 .. wire19851
   pair_slot1[2]                           wide enables           26     8        7          1551      wire19702 .. wire19674
   holding1                                retirement streams     232    47       6          2553      wide_21_3_1 .. wide_21_1_13
   ======================================  =====================  =====  =======  =========  ========  ==============================

Release 1.4.1 by the same census (record ``runs/r30.rst``): 11,064 repair
buffers, 7,053 of them from global placement (3,339 for fanout, 2,832 for
transition or capacitance, 866 port buffers), 2,301 from the placement
repair (2,282 for wire length at the 400 um spacing) and 1,636 at global
route (1,500 for wire length); by net class other 5,550, reset and scan
enable 1,714, wide enables 1,348, feed-through 1,143, retirement 1,096,
ring read data 213. The built trees replace the placement repair's
fanout buffers on the wide nets (950 fanout buffers against 3,339, and
2,504 in built trees), and the 1,000 um spacing cuts the wire-length
repair from 3,782 to 759 buffers.

Power on the workload (sign-off's per-cell table, typical corner, mW):

.. code-block:: text

   ==================================================  ========  =========  =======  =====
   Class                                               Internal  Switching  Leakage  Total
   ==================================================  ========  =========  =======  =====
   SRAMs                                               24.01     0.09       0.002    24.10
   registers                                           19.00     1.68       0.003    20.68
   clock network (buffers, dummy loads, gates)         5.12      5.33       0.001    10.45
   repair buffers                                      2.29      8.05       0.002    10.35
   combinational logic (with synthesis buffers, ties)  1.43      2.58       0.002    4.01
   hold buffers                                        0.77      0.17       0.000    0.94
   all                                                 52.62     17.91      0.011    70.54
   ==================================================  ========  =========  =======  =====

Release 1.4.1 by the same table: SRAMs 24.10, registers 20.79, repair
buffers 13.78, clock network 13.76, combinational logic 4.04, hold buffers
0.86, all 77.34 mW.

Repeater chains
---------------

The target (no path of the worst 100 setup paths of each group with more
than 6 repeaters in series, unless its wire length at the specification's
repeater spacing and its tree's fanout levels need them) is missed. ``make
census`` on this build:

.. code-block:: text

   Most repeaters in series on the worst 100 setup paths of each group: asynchronous 11, clk_core 8, path delay 4, pclk 3
   Paths with more than 6 repeaters in series: 163, of which 163 have more than their length and their tree's fanout levels ask

   Group     Endpoint                                Slack   Repeaters  Length, um  By length  Tree sinks  Levels  Verdict
   clk_core  u_packer1.pair[135]$_DFFE_PN0P_/D       0.3916  7          1409        1          453         4       over
   clk_core  u_ring0.gen_bank[4].u_ram.u_sram/A_MEN  0.7875  8          3245        3          17          2       over
   clk_core  u_ring0.gen_bank[4].u_ram.u_sram/B_MEN  0.8488  8          3645        3          32          2       over

Release 1.4.1 had 198 such paths (707 over 6 in all), up to 22 repeaters
in series; this release has 163, up to 11 (the core reset's built tree on
the asynchronous group), and the worst ``clk_core`` path over the
criterion has +0.39 ns. Ring 0's bank enable (review finding R7-4) went
from 16 repeaters in series at +0.150 ns to 8 at +0.79 ns, against
3 by its length and 2 by its tree.

Four attempts, each judged at global route and the last on a closed block
(records ``runs/r30.rst`` and ``runs/r36.rst``): the built trees at the
1,000 um spacing (runs r33 and r40: 129 and 163 paths over); spread
levels with the trees' own repeaters (run r36: 58 at global route); leaves
cut to 900 um (run r37: 17 at global route); and the trees kept from the
repairs up to the global routes (runs r38 and r39: none at global route
and none on run r39's closed block, with setup +0.698 ns at sign-off, but
82 SRAM address pins over their 0.595 ns transition limit and one antenna
fault, review item R7-17). The fourth was taken back out of the default
flow (commit f575353 holds it). Best figure in a flow that passes
sign-off's electrical check: 163 paths, this release. What limits it: the
repairs after the tree stage string repeaters along the built trees' star
nets, and a tree kept from them must be placed and sized from its pins'
own places and loads, which the flow does not yet do.

Global-route estimate against sign-off
--------------------------------------

``make compare-parasitics`` on this build, slow corner, functional mode:
the estimate from the global routes of ``5_1_grt.odb`` reads +0.187 ns
(no negative slack) and sign-off's parasitics of the routed block before
the closure stage (``base/6_final.odb`` with sign-off's slow SPEF) read
+0.290 ns, on the same worst path: ``u_packer1.port_valid[1]`` to
``u_packer1.pair_slot[7]``. The estimate is 0.103 ns pessimistic there
(release 1.4.1: 0.42 ns, -0.822 against -0.402 ns, on a chain of 37
buffers). Over the 694 endpoints that both list, it is 0.042 ns
pessimistic at the median, and ranges from 0.72 ns pessimistic to 0.18 ns
optimistic. Review item R6-3 stays listed: the worst path is now within
about 0.1 ns, but the spread over the other endpoints is not, and the
cause found in run r29 (each pin joined to the centre of its 7.2 um
gcell) is unchanged.

Fill and density
----------------

``make fill`` on revision A (``metal_fill.tsv``): Metal1 47.49%, Metal2
38.49%, Metal3 43.50%, Metal4 45.75%, Metal5 40.42% over the die, and the
worst 800 um windows Metal1 40.21%, Metal2 27.50%, Metal3 32.39%, Metal4
30.82%, Metal5 34.02% (the least 25%). Sign-off's density deck, revision
A: Activ 35.79%, GatPoly 19.66%, Metal1 47.51%, Metal2 38.49%, Metal3
43.50%, Metal4 45.75%, Metal5 40.42%, TopMetal1 36.04%, TopMetal2 0%
(TM2.c). Revision B: Activ 35.78%, GatPoly 19.67%, Metal1 47.42%, Metal2
38.47%, Metal3 43.06%, Metal4 45.31%, Metal5 40.36%, TopMetal1 36.04%,
TopMetal2 0%; worst Metal2 window 27.54%. No other density rule has a
marker in either revision.

The fill's timing bound (``make check-fill-timing``, the project's own
extraction with the fill as grounded wires, worst 100 paths of each group
at each corner and mode), against the closure's fill margins of 0.21 ns
(setup) and 0.02 ns (hold):

.. code-block:: text

   corner  mode   check  group     worst_nofill_ns  worst_fill_ns  largest_loss_ns  at
   slow    func   setup  clk_core  0.2917           0.2383         0.1955           u_compare.fault_pair[2]$_DFFE_PN0P_/D
   slow    shift  setup  clk_core  0.5565           0.5102         0.1914           u_compare.pair_number[16]$_DFFE_PN0P_/D
   fast    func   hold   clk_core  0.0512           0.0630         0.0069           u_compare.fault_pair[6]$_DFFE_PN0P_/SCD
   fill_timing: setup bound 0.1955 ns (slow func setup clk_core, u_compare.fault_pair[2]$_DFFE_PN0P_/D)
   fill_timing: hold bound 0.0069 ns (fast shift hold clk_core, u_compare.fault_pair[6]$_DFFE_PN0P_/SCD)
   fill_timing: pass

Setup stays at +0.238 ns and hold at +0.051 ns or more with the fill, and +0.292
less the whole bound is +0.096 ns, so both hold with the bound. Revision B
(``make check-eco-fill-timing``): setup bound 0.1821 ns (slow, ``u_compare.pair_number[16]``), hold
bound 0.0062 ns (fast); with the fill, setup +0.164 ns; +0.226 ns less
the whole bound is +0.044 ns and the hold +0.052 ns less its bound is
+0.046 ns.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Verdict, whole run
     - SIGNOFF OPEN (open: mutants, drc TM2.c)
     - SIGNOFF OPEN (open: mutants, drc TM2.c)
   * - Verdict, release bars
     - SIGNOFF FAIL (mutants, drc TM2.c)
     - SIGNOFF FAIL (mutants, drc TM2.c)
   * - DRC, 862 KLayout rules of the main, extra and density decks
     - 1 marker, TM2.c ('tool:' row)
     - 1 marker, TM2.c
   * - Setup slack (slow corner), functional / shift mode
     - +0.292 / +0.556 ns
     - +0.226 / +0.556 ns
   * - Hold slack (fast corner), functional and shift mode
     - +0.051 ns
     - +0.052 ns
   * - Electrical check with the SDC's limits (0.75 ns data, 0.30 ns
       clock), every corner and mode
     - pass, 19 of 19
     - pass
   * - Clock slew at the register pins (typical), port skew
     - 121 ps, 0.122 ns
     - 121 ps, 0.119 ns
   * - Static IR drop; power
     - 0.14% VDD, 0.11% VSS; 70.54 mW
     - 0.14% VDD, 0.12% VSS; 70.70 mW
   * - Cells as placed, cell area, utilization
     - 30,996, 592,792 um2, 56.6%
     - 31,012, 593,046 um2, 56.6% (ECO share 12 added, 131 moved, 1
       resized: 0.46%)
   * - Routing, antennas, LVS
     - 0 violations, 0 nets, clean
     - 0 violations, 0 nets, clean
   * - Record check
     - 17 of 17 within 2% of run r42
     - 18 of 18

Every other check passes in both revisions: lock, design, size,
structure, crossings, placement, equivalence, bench, antenna, grid,
parasitics, electrical, slack, corners, coverage, macros, RTL, gate-level
simulation, clocks, constraints, exceptions, SDC, routing, power, IR drop,
LVS, goals, and for revision B the frozen check (ports, logic, clock tree,
pins and outline unchanged). The own checks pass in the run: scan shift
(8 chains), four-state reset, TopMetal2, current density, the floorplan
checks, ``make check-clock-tree`` and ``make check-fill-timing`` on
revision A; ``make check-eco-share`` (0.46% against 3%), ``make
check-eco-fill-timing``, scan shift and four-state reset on revision B.

Views
-----

``make check-views`` passed for both revisions: pins alike (revision A
north 144, east 226, south 314, west 226 signal pins; revision B with the
trace port on the east edge: north 144, east 292, south 248, west 226),
and the port timing of each corner's model within 10 ps of the block's
own (largest gap 4.5 ps in A and 4.9 ps in B, ``ft_out`` at the fast
corner). Each model is written in an OpenROAD session of its own with only
its corner loaded. The clock-tree arcs of revision A's models, from the
clock port to the earliest and latest sink (SRAMs included) and the mean,
are 1.109 to 2.431 ns (mean 2.302 ns) slow, 0.721 to 1.566 ns (1.461 ns)
typical and 0.502 to 1.110 ns (1.001 ns) fast, and for ``pclk`` 0.453 to
0.476, 0.285 to 0.301 and 0.190 to 0.202 ns (release 1.4.1: 1.188 to
2.567 ns slow, mean 2.461 ns). What the models leave out (the block's 5%
derates, and the early clock-to-output arc) is at most 0.231 ns at the
slow corner (``ft_out``), 0.146 ns typical and 0.086 ns fast; the
integration notes give these figures.

What was not run or is open
---------------------------

* The mutant bar (25 of 30 against 26) and TM2.c stay open in
  ``signoff/pending``; TM2.c was tried again in this run, with the same
  result (0% against 25%).
* The repeater-chain target (no worst-100 path over 6 repeaters in series
  beyond its length) is missed after four attempts; see Repeater chains.
* The global-route estimate (review item R6-3) stays open.
* The fill's timing bound is the project's own extraction with grounded
  fill, an upper bound, not sign-off's figure.

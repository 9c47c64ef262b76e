Release 1.6: spare cells in revision A's base, and revision C, a metal-only functional ECO on them
===================================================================================================

The release run
---------------

Commit 2191999 was cloned into an empty folder with an empty ``build/``
and ``make final THREADS=8`` started (VARIANT ``base``). Before the
closure stage began, the checkout moved to commit fb59da8, whose only flow
change is the closure stage (``flow/closure.tcl``; every earlier stage has
the same inputs, and ``scripts/stages.py`` kept them). When the records below
were in, the checkout moved to the release commit 954a9c4, whose flow
inputs equal fb59da8's apart from revision C's ECO script, and ``make
signoff THREADS=8`` built revisions B and C on the closed base and ran the
whole sign-off of the three revisions with their own checks. Then ``make
release`` ran ``signoff run --release`` on ``signoff/lsc.toml``,
``signoff/lsc_eco.toml`` and ``signoff/lsc_metal.toml``, and ``make
check-views`` built and checked the hand-off views of all three.
``runs/signoff.csv`` held the figures of runs r48 (revisions A and B) and
r49 (revision C), written by ``signoff run --record`` before this run
(commit 954a9c4), and the record checks compared this run with them.

Times: ``make final`` 06:42 to 08:37; ``make signoff`` 09:46 to about 11:10 with ``make release`` and ``make check-views`` beside it from 10:34 (the machine was loaded far beyond its 15 cores then).

What changed from release 1.5
-----------------------------

The RTL of revisions A and B, the outline, the macros' places, the grid and
the constraints are unchanged.

* Spare cells (specification, section Spare cells; ``flow/spares.tcl``):
  23 groups after global placement, 16 by the logic density, 5 added at the
  farthest flop, and 2 among the APB registers with twice the gates, two
  ``buf_4`` and the ``pclk`` flops; every register within 350 um of a group
  (331 um on the closed base). Inputs on each group's own ``tielo`` cells,
  outputs open, gates ``dont_touch``, the spare flops on their domain's
  clock leaf, reset and scan chain with ``D`` tied low.
* The closure stage estimates every net from the placement after its last
  edit ahead of repair, and reads sign-off's parasitics again over the
  estimates, so that repair times each net that it splits or makes from an
  estimate instead of the old net's whole wire (review item R8-17). It also
  reads the constraints again on those parasitics.
* Revision C (specification, section Revision C; interface, section Fault
  injection): ``CTRL[2]`` ``INJECT`` as a patch in ``eco/revc/``, built by
  a metal-only ECO on the closed and filled base (``make revc``).
* ``make census`` counts the spares by type in every stage and checks their
  connections; ``make revc-paths`` and ``make revc-picture`` report
  revision C's new logic and wires.

.. figure:: release_1_6.png

   Revision A as released, closed and filled, with the 23 spare groups in
   black, 6 um wider than their cells (``make final-report``).

Verdicts
--------

Revision A: **SIGNOFF OPEN** (mutants, TM2.c open), record 17 of 17. Revision B: **SIGNOFF FAIL** on the record alone: the row of its ECO share held release 1.5's 0.461% where r48 and this run measure 0.451%, since the record run of r48 did not rewrite that row; the row was corrected after this run, and nothing else differs. Revision C: **SIGNOFF OPEN** (mutants, TM2.c open). At the release bars all three end in **SIGNOFF FAIL** on the pending items (and B on that row). Own checks: clock tree, current density, TopMetal2, scan shift through all 8 chains, four-state reset and fill timing pass for every revision they cover; ``make check-base-layers`` passes; ``make check-revc-hold`` fails (2 endpoints gained over 5 ps). ``make check-views`` passes on all three (largest port timing gap 4.7 ps).

Against release 1.5
-------------------

Release 1.5's figures from its run record; revision A unless the row says
otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - Release 1.5
     - Release 1.6
   * - Setup, slow corner, A / B / C
     - +0.111 ns
     - +0.292 / +0.226 ns / none
     - +0.511 / +0.513 / +0.511 ns
   * - Hold, fast corner, A / B / C
     - 0
     - +0.051 / +0.052 ns
     - +0.029 / +0.029 / +0.029 ns
   * - Cell area, A / B
     - 635,000 um2
     - 592,792 / 593,046 um2
     - 599,106 / 599,356 um2 (the spares 7,537 um2)
   * - Cells as placed, A / B
     - 62,000
     - 30,996 / 31,012
     - 31,484 / 31,501 (540 spares)
   * - Power on the workload, A / B
     - 74.5 mW
     - 70.54 / 70.70 mW
     - 70.84 / 70.99 mW
   * - Clock cells
     - 1,200
     - 1,068
     - 1,075
   * - Mean register delay past the shared part
     - 1.8 ns
     - 1.426 ns
     - 1.417 ns
   * - Register skew, slow / fast
     - 0.35 ns
     - 0.253 / 0.174 ns
     - 0.290 / 0.202 ns
   * - Clock network power
     - 12.0 mW
     - 10.45 mW
     - 10.52 mW
   * - Repair buffers
     - 9,400
     - 8,116
     - 8,055
   * - Worst-100 paths over 6 repeaters beyond need
     - 0
     - 163
     - 116
   * - Fill's setup bound
     - closure margin
     - 0.1955 ns (margin 0.21)
     - 0.1907 ns (margin 0.24)
   * - ECO share of revision B
     - 3%
     - 0.46%
     - 0.45%

Setup rose by 0.219 ns (A) and 0.287 ns (B) against release 1.5, so the
spares' 7,537 um2 cost no setup; the worst path is now the bounded APB
read crossing (below). Hold fell from +0.051 to +0.029 ns, on the
retirement and feed-through inputs, with the fill's hold bound of 0.0064 ns
inside it.

Timing
------

Worst setup path of each group at the slow corner, functional mode
(revision A; ``signoff/full/timing/func/slow_1p08V_125C/setup.rpt``):

.. code-block:: text

   path delay    u_apb.read_address[0] -> u_apb.u_cdc.read_data[26]   +0.5109 ns
   clk_core      u_compare.fold -> u_compare.fault_pair[15]           +0.6161 ns
   asynchronous  u_rst_core_sync.released -> u_packer1.pair[36]       +3.7972 ns
   pclk          apb_paddr[8] -> u_apb.apb_prdata[18]                 +5.2426 ns

The worst path, the APB read data crossing into clk_core under its 7.3 ns
maximum delay, without its clock lines:

.. code-block:: text

   u_apb.read_address[0]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)   0.5770   0.5770 ^
   _32252_/X (sg13g2_and3_1)                             0.4193   0.9963 ^
   ...   8 repair buffers of the read address decode ...
   place13266/X (sg13g2_buf_4)                           0.4068   4.9854 ^
   _32852_/Y (sg13g2_a22oi_1) .. _32890_/X (sg13g2_a21o_1)        6.4734 ^
   u_apb.u_cdc.read_data[26]$_DFFE_PP_/D                          6.4737
   max_delay 7.3000, library setup -0.3154: required 6.9846, slack +0.5109

Worst hold paths at the fast corner (functional mode; shift mode the same):

.. code-block:: text

   clk_core      c1_ret_rec0[70] -> u_packer1.ret_rec0_q[70]          +0.0287 ns
   clk_core      ft_in[119] -> u_ft.ft_out[119]                       +0.0292 ns
   pclk          apb_pwdata[6] -> u_apb.skew_limit[6]                 +0.1103 ns
   asynchronous  u_apb.u_preset_sync.released -> u_apb.skew_limit[7] +0.4334 ns

Inputs straight into their registers, timed from the register that
sign-off takes as the mean clock arrival; the closure kept 0.04 ns of hold
margin, which the routing after it spent down to +0.029 ns.

Clock trees
-----------

``make check-clock-tree`` (revision A, slow corner, functional mode):

.. code-block:: text

   clk_core flops 4594, insertion min 2.269 mean 2.421 max 2.559 ns, skew 0.290 ns
   clk_core SRAM clock pins 28, advance min 1.065 mean 1.106 max 1.138 ns
   clk_core tree pins 6744, worst slew 0.194 ns
   pclk flops 87, insertion min 0.568 mean 0.578 max 0.590 ns, skew 0.022 ns
   clock cells 1075 (limit 1200); clock nets 1087, over the fanout limit of 8: 0
   clk_core flops 4594 share up to clk_core_trunk_spine_root/X at 1.004 ns;
     delay past it mean 1.417 ns (budget 1.8), min 1.265, max 1.555 ns
   clock network power 10.52 mW on the workload (budget 12.0)

At the fast corner: skew 0.202 ns, SRAM advance 0.425 to 0.469 ns. The
4,594 ``clk_core`` and 87 ``pclk`` flops include the 46 and 4 spare flops
on their leaves.

``make check-eco-clock-tree`` and ``make check-revc-clock-tree`` pass (revision C keeps revision A's tree; its renamed flops sit on their spare leaves).

Spare cells
-----------

``make census`` on this build: the spares by type in each stage's database
(none is lost, moved or resized by a later stage), and the groups of the
signed-off database.

.. code-block:: text

   Spare cells by type in each stage's database

   ====================  ========  =============  ===  ======  ======  ======
   Cell                  place_gp  place_resized  cts  groute  routed  closed
   ====================  ========  =============  ===  ======  ======  ======
   sg13g2_a21oi_1        25        25             25   25      25      25    
   sg13g2_and2_1         25        25             25   25      25      25    
   sg13g2_antennanp      46        46             46   46      46      46    
   sg13g2_buf_4          25        25             25   25      25      25    
   sg13g2_dlygate4sd3_1  23        23             23   23      23      23    
   sg13g2_inv_1          50        50             50   50      50      50    
   sg13g2_mux2_1         25        25             25   25      25      25    
   sg13g2_nand2_1        50        50             50   50      50      50    
   sg13g2_nor2_1         50        50             50   50      50      50    
   sg13g2_o21ai_1        25        25             25   25      25      25    
   sg13g2_sdfrbpq_1      50        50             50   50      50      50    
   sg13g2_tiehi          23        23             23   23      23      23    
   sg13g2_tielo          98        98             98   98      98      98    
   sg13g2_xor2_1         25        25             25   25      25      25    
   all                   540       540            540  540     540     540   
   ====================  ========  =============  ===  ======  ======  ======

   Spare groups of the signed-off database

   =====  ====  ====  ==========  =====  =====  ====  ===============
   Group  x um  y um  Region      Cells  Flops  Ties  Farthest tie um
   =====  ====  ====  ==========  =====  =====  ====  ===============
   00     794   153   south band  22     2      4     21.0           
   01     1929  1352  channel     22     2      4     15.5           
   02     374   1352  channel     22     2      4     18.7           
   03     1986  286   south band  22     2      4     20.6           
   04     1351  1033  channel     22     2      4     12.6           
   05     109   774   west band   22     2      4     11.8           
   06     1591  660   channel     22     2      4     11.2           
   07     1544  157   south band  22     2      4     26.4           
   08     2115  831   east band   22     2      4     18.8           
   09     476   1011  channel     22     2      4     13.8           
   10     1380  1360  channel     22     2      4     9.7            
   11     1154  209   south band  22     2      4     15.5           
   12     1035  1103  spine       22     2      4     50.9           
   13     439   182   south band  22     2      4     20.1           
   14     1884  996   channel     22     2      4     11.7           
   15     583   642   channel     22     2      4     10.8           
   16     143   334   west band   22     2      4     19.3           
   17     964   574   spine       22     2      4     25.5           
   18     800   1351  channel     22     2      4     11.3           
   19     1927  622   channel     22     2      4     17.3           
   20     1330  22    south band  22     2      4     22.3           
   21     460   35    south band  39     2      7     34.5           
   22     754   30    south band  39     2      7     33.2           
   =====  ====  ====  ==========  =====  =====  ====  ===============
   Spares: 540 cells, 7537 um2 (1.71% of 31498 cells)
   Farthest register from the centre of its nearest spare group: 331 um (350 um at global placement)

Every gate input and flop ``D`` sits on its group's own tie, every gate
output is open, and every spare flop is on a clock, a reset and a scan
chain (the census checks each connection). No fanout miss in sign-off's
electrical check. Repair buffers: 8,055 (budget 9,400).

Revision B
----------

``make eco`` on the new base: 11 cells added, 131 moved, 1 resized, 0.45%
of the base's cells (``make check-eco-share``). Its frozen check, scan, four-state and fill timing pass.

Revision C
----------

The logic change (``eco/revc/delta.v``) maps onto 15 spare gates and the
three spare flops that take the RTL's register names. The register-write
mismatch gate's AND input (``_17611_``, an ``a21o``) is gated by the
clk_core copy of ``INJECT``: ``differ_a_patched = differ_a &
~cfg_inject``, made of an ``inv_1`` and a ``nor2_1`` of group 11 at the
foot of the spine, whose 180 um net back to the comparison goes through
that group's ``buf_4``. Everything else sits in group 21 among the APB
registers.

.. list-table:: Spares used (``build/revc/eco/spares_used.tsv``)
   :header-rows: 1

   * - Type
     - Count
     - Spares, place (um)
   * - ``sdfrbpq_1``
     - 3
     - ``spare_21_pflop_0`` as ``u_apb.inject`` (469, 36),
       ``spare_21_pflop_1`` as ``u_apb.inject_hold`` (471, 25; reset on
       ``spare_21_tiehi_0``), ``spare_21_flop_1`` as
       ``u_apb.u_cdc.cfg_inject`` (470, 28)
   * - ``inv_1``
     - 4
     - ``spare_21_inv_1``, ``_2``, ``_3`` (445 to 458, 13 to 40);
       ``spare_11_inv_1`` (1,156, 214)
   * - ``nor2_1``
     - 3
     - ``spare_21_nor2_0``, ``_2`` (454 to 459, 13 to 47);
       ``spare_11_nor2_1`` (1,146, 217)
   * - ``nand2_1``, ``a21oi_1``, ``o21ai_1``
     - 2 each
     - group 21 (446 to 468, 13 to 36)
   * - ``mux2_1``, ``and2_1``
     - 1 each
     - group 21 (455, 25 and 466, 13)
   * - ``buf_4``
     - 3
     - ``spare_21_buf_0`` (459, 25: a load of the full ``cfg_reset_n``
       net and the delta's), ``spare_21_buf_1`` (459, 36: the clk_core
       copy's 868 um net to the comparison), ``spare_11_buf_0`` (the
       patched mismatch input)

42 nets changed: 15 lost a pin (the spare ties among them) and 27 only
gained pins. With every other net held, the route left 6 violations at
spare pins under the base's Metal2; two release rounds freed 4 and then 1
held neighbour (``_00072_``, ``_09953_``, ``_11065_``, ``_13992_``,
``_13582_``), each routed anew beside the change, and the third round
ended with none. So 47 nets were rerouted against 42 changed: the target of
review item DR-12 is missed by 5 neighbours (run r44: 8 on run r43's base).

Layers touched (``make revc-picture``, drawn wire length):

.. code-block:: text

   changed nets   Metal2 771.2 um  Metal3 1181.0 um  Metal4 604.4 um  Metal5 929.8 um
                  Via1 150, Via2 168, Via3 38, Via4 17
   released nets  Metal2 77.9 um   Metal3 170.6 um   Metal4 5.3 um
                  Via1 13, Via2 15, Via3 4

The changed nets reach their Metal1 pins through Via1 alone; no layer below
Metal1 changed (``make check-base-layers``), and TopMetal1 and TopMetal2
are untouched.

.. figure:: release_1_6_revc_wires.png

   Revision C's rerouted nets (magenta, drawn 6 um wider) over the macros
   and spare groups (black): group 21 at the south-west among the APB
   registers, and the clk_core copy's net up to group 11 and the comparison.

The worst paths through the new logic (``make revc-paths``, each corner in
a session of its own, sign-off's parasitics of revision C):

.. code-block:: text

   setup, slow  u_sig1.reg_crc[31] -> ... _17608_ (and4_1) -> spare_11_inv_1
                -> spare_11_nor2_1 -> spare_11_buf_0 -> _17611_ (a21o_1) -> ...
                -> u_compare.fault_pair[15]                                 +0.5281 ns
   setup, slow  u_apb.u_cdc.cfg_inject -> u_compare.fault_pair[15]           +1.3141 ns
   hold, fast   u_apb.inject -> u_apb.inject_hold                            +0.1686 ns
   hold, fast   u_apb.u_cdc.cfg_inject -> spare_21_flop_0 (its scan successor) +0.1959 ns

Revision C's whole sign-off ended SIGNOFF OPEN: equivalence with the resynthesized patched RTL, the RTL check, crossings, frozen (six exceptions, all used), antennas (no diode used), DRC but TM2.c, LVS, electrical, slack (setup +0.511, hold +0.029 ns), gate-level simulation and the patched bench (fault latency 8 cycles, injected faults included) pass.

Runs that led here
------------------

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - r46
     - Release 1.6 candidate of e2e8958 (spares with the APB groups)
     - Revision A: setup +0.511 ns, hold -0.0126 ns at ``ft_in[9]``; the
       build was lost with its machine before the rest was read
   * - r47
     - Clean ``make signoff`` of 46200c7 (the closure reads the
       constraints again)
     - Revision A: SIGNOFF FAIL on slack (the same hold miss, -0.0126 ns)
       and record; every other check passes. The cause was the closure's
       stale wire of a split net (R8-17), not the reference register.
       Revision C's frozen check failed on the old spare names in its
       exception list
   * - r48
     - The closure of fb59da8 on run r47's routed block, then ``make eco``
       and ``make revc``
     - Revisions A and B pass every check but the record (release 1.5's
       rows) with the mutants and TM2.c open; hold +0.029 ns. Revision C:
       setup +0.0758 ns through a ``nor2_1`` spare (R8-18). A and B
       recorded
   * - r49
     - ``make revc`` of 30e9423 on run r48's base (weak spares buffered
       beyond 120 um)
     - Revision C: setup +0.511 ns, +0.528 ns through the new logic;
       recorded

What was not run or is open
---------------------------

The mutant bar and TM2.c (pending list); the repeater-chain target (116 paths); the global-route estimate (not run again); revision C's rerouted nets (47 against 42) and its hold comparison (2 endpoints gained over 5 ps). ``make compare-parasitics``, ``make region-paths`` and ``make clock-tree-map`` were not run on this build. The pictures and the census come from run r48's and r49's builds, whose databases equal this run's inputs; the census of this build was compared and is the same.

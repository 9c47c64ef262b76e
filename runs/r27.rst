Run r27: the closure stage removes the rebuffer chains
======================================================

Runs r25 and r26 showed that ``remove_buffers`` crashes in the global
router's net callback while a global route is held. The closure stage
(``flow/closure.tcl``) starts from a fresh session on the routed block, in
which the router holds nothing until ``global_route -start_incremental``.
Run r27 removes the chains there, before that call:

* A chain cell is a ``rebuffer*`` buffer whose input net has only one
  driver, another ``rebuffer*`` buffer, and one load (itself), and which
  stands within ``CLOSURE_CHAIN_SPAN`` (40 um) of that driver. Such a cell
  drives nothing that its driver could not, so it is pure delay.
* Every chain cell is removed by one ``remove_buffers`` with the names
  written out; the head of each chain (the first cell, driven by logic)
  stays and drives the chain's old load.
* Once the incremental route has started, one load of each head's net is
  disconnected and connected again, so that the router marks the net, and
  its wires are destroyed with the other touched nets before the
  incremental route ends; detailed routing then routes them.

Built with ``make closure VARIANT=r27 THREADS=8`` on a copy of run r24's
routed block (``6_final.odb``, ``6_final.sdc``, ``1_2_yosys.v``), then
``signoff run --only timing,electrical`` on ``r27_closed``.

Closure
-------

Before repair the stage read -0.40 ns from sign-off's parasitics, as in run
r24. It removed 41 chained rebuffer cells behind 6 heads, which brought the
worst slack to -0.00 ns (the removed cells' nets keep the parasitics of
their head's old net). On the worst path of run r24
(``u_compare.compare_pointer[3]`` to ``u_ring0.write_count[7]``) 36
``sg13g2_buf_2`` and one ``sg13g2_buf_1`` stood in a box of about 20 by 30 um
around (1,730, 185) um and gave 4.2 ns of delay. Setup repair then resized
one cell and swapped pins on two, hold repair added 59 buffers (as in run
r24), and 266 nets were rerouted; detailed routing ended clean.

Sign-off
--------

``signoff run --only timing,electrical`` on ``r27_closed``: every check
passes (parasitics, corners, electrical, slack, constrained, clocks,
exceptions, sdc).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r27
     - Run r24
     - Release 1.3
   * - Setup, slow corner
     - +0.150 ns (``u_compare.compare_pointer[3]`` to the ``A_MEN`` pin of
       ``u_ring0.gen_bank[5].u_ram.u_sram``); next group
       ``u_replay.beat_index_q[1]`` to ``u_replay.beat_q[17]`` +0.221 ns
     - -0.382 ns on 2 endpoints behind the chain
     - +0.111 ns
   * - Hold, every corner and mode
     - +0.044 ns (fast)
     - +0.044 ns
     - +0.042 ns
   * - Cell area, power on the workload (``--only
       design,size,placement,routing,power,timing --record``)
     - 658,941 um2, 77.3 mW
     - 659,308 um2, 77.3 mW
     - 648,779 um2, 75.2 mW
   * - Wire length
     - 3.542 m
     -
     - 3.517 m

``make check-clock-tree`` on ``r27_closed`` with these parasitics passes
at both corners in both modes, with run r24's figures (the closure does not
touch the tree): register skew 0.203 ns slow and 0.091 ns fast, worst tree
transition 0.175 ns (slow), SRAM advance 1.081 to 1.274 ns slow and 0.454 to
0.530 ns fast; ``pclk`` skew 0.023 ns slow.

Revision B was built on ``r27_closed`` by ``make eco`` (its database only,
with sign-off's parasitics of ``r27_closed``) and judged with ``signoff run
signoff/lsc_eco.toml --only design,size,placement,routing,power,timing,frozen``:
every check passes, setup +0.142 ns, hold +0.043 ns, cell area 659,299 um2,
power 77.5 mW, and the ECO adds or moves 0.43% of the base's cells (bar 3%,
from a second run with ``--only frozen,placement,size,goals``, whose goals
check failed only for want of the bench's figures, which it did not run).

Kept: the change is in the flow from this run on, and ``runs/signoff.csv``
holds the figures of these runs of both revisions (``signoff run
--record``), for the record check of the release run. Not run here: DRC,
LVS, IR drop, the bench, the fill and its timing bound; those come with the
clean release run.

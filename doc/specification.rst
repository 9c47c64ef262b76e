Chemainus-LSC specification
===========================

Chemainus-LSC compares the retirement streams of the two RV32 cores of the
safety MCU. Each core's retired instructions are packed into pairs and written
to a history ring of 256 pairs. The same pair is read from both rings, folded
into CRC-32 signatures and compared. A divergence or an excessive skew raises
``fault``. The first divergences are kept in a log, and after a fault the
history that ends at the fault pair is streamed out of a 64-bit trace port.
A neighbour's 144-bit flash prefetch read bus crosses the outline with one
register stage.

The block is one flat level, ``lsc``, on IHP SG13G2 at 137 MHz. What is seen
at its ports and registers, cycle by cycle, is in the interface document
(Chemainus-LSC interface). This document gives the structure behind it, the
floorplan, the clocks and the margins.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Unit
     - Module
     - Function
   * - Port registers, packer (x2)
     - ``lsc_packer``
     - Registers each retirement port at its edge with no logic ahead, then
       compacts 0, 1 or 2 records a cycle into full pairs with one held
       record. Counts pairs and closes a half pair on the idle flush.
   * - History ring (x2)
     - ``lsc_ring``, ``lsc_ram``
     - Seven ``RM_IHPSG13_2P_256x32_c2_bm_bist`` macros behind the
       ``lsc_ram`` wrapper, one 224-bit pair per address. Port A writes and
       port B reads. The read capture registers sit beside the pins.
   * - Compare control
     - ``lsc_compare``
     - Compare pointer, read issue, skew counter, ring bound, mismatch and
       fault registers, freeze, fault pair, idle flush and cycle counter.
   * - Signature unit (x2)
     - ``lsc_sig``
     - Pair CRCs of one core from a zero state, and its two running
       signatures.
   * - Mismatch log
     - ``lsc_log``
     - ``LOG_ENTRIES`` entries of pair number, four signatures, cycle stamp
       and flags, in flops behind one clock gate each.
   * - Replay engine
     - ``lsc_replay``
     - Reads the fault window from both rings, selects and registers each
       64-bit beat in the spine, and sends it along the south band to a
       two-entry skid buffer at the trace pins.
   * - Registers
     - ``lsc_apb``, ``lsc_cdc``
     - APB3 slave on ``pclk``. Copies the configuration word to ``clk_core``
       by a handshake and serves reads of ``clk_core`` registers by a second
       one.
   * - Feed-through
     - ``lsc_ft``
     - 144 flops on ``clk_core`` without reset.
   * - Wrappers
     - ``lsc_ram``, ``lsc_clock_gate``, ``lsc_sync``, ``lsc_reset_sync``
     - SRAM, ``sg13g2_slgcp_1`` clock gate, two-flop synchronizer, and reset
       synchronizer with a test bypass.

Each core's 224 bits stay in its own half of the die. Write data enters the
SRAM channels from the outer band, and read data leaves them towards the
spine, where the signature units, the compare control and the replay beat
register sit. The signals that cross the centre line are the pair CRCs, the
compare pointer and read enables, and the registered 64-bit replay beat.

Pipeline
--------

The interface document gives the event at each edge. The stages are set by
the two paths that cannot be split.

- The SRAM read. The slow-corner clock-to-``DOUT`` time is 5.25 to 5.40 ns,
  or up to 5.67 ns with the 5% late derate, so the read data can only be
  captured. The capture registers ``rd_q`` take it at edge 5.
- The CRC trees. Each bit of a pair CRC is the XOR of about half of the 152
  (or 136) message bits, about 7 levels of XOR2 after the masking gates. They
  fill the cycle from ``rd_q`` to the pair CRC registers at edge 6.

Comparison of the pair CRCs, the fold of the running signatures and the log
write share edge 7, and ``fault_q`` near the south edge is set at edge 8.
The fault latency is 8 cycles against the limit of 9. The spare cycle is kept
as margin and is not spent.

Ring bound
~~~~~~~~~~

Pair ``p`` is written to slot ``p mod 256`` and overwrites pair ``p - 256``.
Replay needs pairs ``F - 64`` to ``F`` intact, so no pair at or above
``F + 192`` may be written before the writes stop. Counting from the compare
pointer at the moment pair ``F`` is read (edge 4):

- 65 slots hold the replay window.
- Reads go on at edges 5, 6 and 7 before ``F`` is compared, which moves the
  compare pointer, and so the bound, 3 pairs further.
- Writes go on at edges 5 to 8, until ``fault_q`` stops them, which is 4
  more pairs.

256 - 65 - 3 - 4 = 184 uncompared pairs remain for traffic, and this is the
bound that the compare control enforces at every write. With the bound
checked at each write, the highest pair that can be written is ``F + 187``,
so 4 slots of margin are left. A skew or overrun fault fixes ``F`` among the
at most four reads in flight when ``fault`` rises, which gives the same
margin.

Skew and the ring bound
~~~~~~~~~~~~~~~~~~~~~~~

A skew of ``s`` records leaves about ``s / 2`` more pairs in the leading
ring. The largest ``SKEW_LIMIT`` of 255 therefore keeps the leading ring
within 128 uncompared pairs, below the bound of 184. The overrun fault fires
only when the skew fault is masked or disabled, and it ignores the enables
and the mask, so the rings freeze before the skew counter can saturate. The
skew is therefore exact up to the fault. After any fault it still counts and
can saturate at +1023 or -1023, which harms nothing because the rings are
frozen.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Sinks
     - Source
   * - ``clk_core``
     - 7.30 ns (func), 20 ns (shift)
     - Every unit but the APB side, 28 SRAM clock pins
     - South edge, buffered to a root at the die centre
   * - ``pclk``
     - 20 ns
     - ``lsc_apb`` and the ``pclk`` half of ``lsc_cdc``
     - South edge, west of centre

The two clocks are asynchronous. Every crossing goes through a two-flop
synchronizer or a handshake whose data is held stable, and is bounded by
``set_max_delay`` of one ``clk_core`` period with its hold check removed.

Clock tree
~~~~~~~~~~

The register tree of ``clk_core`` is built by region of the floorplan,
because the macros split the core into strips that one H-tree over the die
cannot serve. The regions are the south band below the SRAM columns, the
spine between them, the west and east bands beside them and each channel
between two SRAM rows. A region is cut where its registers leave a gap of
more than 100 um along its longer side, then into parts of at most 750 um,
so the south band becomes three parts and the bands two or three. The ten
log clock gates stand in two groups of their own.

Shared part. A buffer beside the clock port drives the trunk to a hub in
the spine beside the port. Ahead of that buffer stand the register tree's
delay cells (``sg13g2_buf_8``, up to six, ``LSC_TREE_ADVANCE_FLOOR``), which
give the registers the lateness that the SRAM advance asks of them. Every
register's clock passes this part, so its delay carries no skew, and the
reconvergence removal takes back its derate on every register-to-register
path. Everything past the last cell of the trunk into the hub is the part
that registers do not all share; its mean delay to the register clock pins
is held to 1.8 ns at the slow corner (below).

Trunk and branches. Each part gets a root buffer at the centre of its
registers. One trunk runs up the spine from the hub, and each branch leaves
it at the height of its channel (a part in a band takes the nearest
channel) and runs along the channel into its part. The branches of the
south band leave at the hub. The trunk, the branches and the roots are
``sg13g2_buf_16`` repeaters at most 800 um apart (``LSC_TRUNK_CELL``,
``LSC_TRUNK_STEP``), each branch starting with one 25 um from the trunk.
A branch hangs on the spine net itself: the spine gets a repeater only where
the wire from its last one would pass 800 um or its net would pass 6
branches, and a hub buffer drives at most 7 branches. Each trunk net keeps
one load free for an antenna diode, which counts against the fanout limit
(run r31 had 7 branches, the next repeater and a diode on one spine net). No trunk crosses an SRAM, and only one clock net crosses each
stretch of the spine, which the feed-through stage already crowds.

Up to release 1.4.1 every tap had a repeater of its own and the repeaters
were ``sg13g2_buf_8`` cells every 500 um, so a part in the top channels sat
behind 12 trunk cells and release 1.4.1's registers arrived 2.14 ns after
the hub's feed (mean, slow corner; ``make check-clock-tree``). A 0.8 mm
stretch of clock wire at 0.19 fF/um (152 fF) with six branch heads and the
next repeater (``sg13g2_buf_16`` inputs of about 16 fF, with their stubs
about 150 fF) loads an ``sg13g2_buf_16`` (0.27 kOhm at the slow corner)
with about 0.3 pF, an edge of about 0.18 ns at the driver and up to
0.28 ns at the far end with the wire's own RC (0.5 Ohm/um), inside the
0.30 ns clock limit but not by much. Run r31 measured 0.194 ns at the worst
tree pin, the input of a spine repeater.

Inside a part. The tree builder builds a tree inside each part only, with
the nets of the roots, of the clock gates and of ``pclk`` named to it, so
that every buffer stands among the sinks it drives, with
``sg13g2_buf_8`` buffers at most 400 um apart (``CTS_BUF_DISTANCE``; 200 um
up to release 1.4.1) and no dummy loads (``LSC_CTS_DUMMY_LOADS`` = 0; 243
of them in release 1.4.1). Its clusters of at most 8 sinks within 100 um
came out at 5.5 sinks a leaf in release 1.4.1 (820 leaves for 4,548 flops),
since it halves clusters by place. ``flow/cts.tcl`` therefore merges two
leaves at the same depth under the same part where their sinks fit under the
limit and the merged cluster spans at most 200 um (half perimeter,
``LSC_LEAF_MERGE_SPAN``), closest pairs first, and takes out any tree buffer
that merging leaves without loads.

Leaf load. Leaf clusters hold at most 8 sinks, because the Liberty fanout
limit of 8 also binds clock nets. A full leaf loads its driver with 8 flop
clock pins and up to about 250 um of wire, about 70 fF. Every buffer that
drives flops alone is an ``sg13g2_buf_4`` (``LSC_LEAF_CELL``; 1.09 kOhm at
the slow corner, an edge of about 0.17 ns on 70 fF), where the tree builder
gave every leaf an ``sg13g2_buf_8``: the smaller cell halves the leaf's
internal power and its parent's input load. Every leaf whose driver or sink
centre lies in the south-east corner (the eastern third of the die and its
southern third) holds at most 6, so that the ECO revision can tap them for
moved flops without adding a clock cell; in revision B they hold up to 8
(``make check-eco-clock-tree``, which reads revision B's constraints with
the files they source).

Balance. ``flow/cts.tcl`` balances the parts at their roots: from the
estimate after the tree, it pads every part whose mean register arrival lies
more than 0.06 ns before the latest part's with ``sg13g2_buf_2`` cells ahead
of its root, one a round. Buffers rather than delay cells keep the parts in
step from the slow to the fast corner. The parts near the hub (the south
band) need the most pads; with the shared taps the spread of the parts'
arrivals before balance fell from 1.59 to 2.67 ns to 1.16 to 1.97 ns at
the placement estimate, and the pads from 103 to 60 (trials of run r30).
These arrivals count from the clock port, so they include the shared part
(0.80 ns at placement in the trials); past it the registers arrive 1.47 ns
later on average.

Budgets. The register skew must stay within 0.35 ns at the slow and fast
corners, and every pin of both clock trees (``clk_core`` with its SRAM
branch, and ``pclk``) within 0.30 ns of transition at the slow corner.
Sign-off's clocks check also holds the register clock pins to 150 ps at the
typical corner, which is about 0.23 ns at the slow corner, so a leaf's edge
at the slow corner is kept near 0.2 ns. Both trees together
hold at most 1,200 clock cells (buffers, inverters and delay cells; the
clock gates apart), every clock net stays within the fanout limit of 8, the
mean register delay past the shared part is at most 1.8 ns at the slow
corner, and the clock network (its cells and gates, with the power of the
nets they drive) takes at most 12.0 mW on the workload at the typical
corner. Release 1.4.1 had 1,562 cells in up to 22 levels from the port,
2.14 ns past the shared part and 13.8 mW: with the 5% derate acting on
about 2.1 ns of each side's clock path, up to about 0.2 ns of pessimism
stood on paths between parts that no reconvergence removal takes back.
``make check-clock-tree`` checks each budget on sign-off's parasitics and
sign-off's per-cell power table, and fails on release 1.4.1's block.

The 28 SRAM clock pins have their own branch, which arrives 0.7 to 1.3 ns
before the mean flop arrival at the slow corner and 0.4 to 1.6 ns before it
at the fast corner.

The branch leaves the clock port over a repeated trunk to a root buffer in
the spine, halfway between the outer channels. Delay cells ahead of the
root can only shorten the advance, and are added where it would pass the
window's upper bound; the register tree's delay cells in the shared part
lengthen it up to the floor. The root drives one buffer at the
spine end of each channel (strip 1's channel and the three shared channels of
each column, 8 in all), and each of these drives one leaf buffer for each
macro in its channel, each over a repeated path of its own. A leaf stands
10 um from its macro's pin edge, opposite ``A_CLK`` and ``B_CLK``, which lie
30 um apart near the middle of the edge. Every macro therefore has its own
short leaf wire. In the first routed blocks a leaf at the spine end drove
both macros of a channel over 370 um of wire, and after routing two leaves
of ring 0 arrived 0.5 ns late. Up to release 1.3 the long wires of the
branch had no repeaters and reached 0.50 ns edges.

Both ports of each macro stay on the branch, because the advance is there
for the write port:

- Write side. ``A_DIN`` and ``A_BM`` need 1.03 ns of hold after ``A_CLK``
  at the slow corner (``A_ADDR`` 0.88 ns), 0.50 ns at the typical corner and
  0.39 ns at the fast corner, while a register gives 0.32, 0.21 and 0.14 ns
  of clock-to-Q. With 0.05 ns of hold uncertainty and about 0.2 ns of clock
  OCV between the two branches, the slow corner needs an advance of about
  1.0 ns for the write bits with the shortest paths. In release 1.0 the
  branch reached 0.77 to 0.91 ns without delay cells, so the lower bound of
  the window is 0.7 ns and hold repair pads the write bits that need more.
  Since the lead shrinks about 2.4 times to the fast corner, the fast
  bound of 0.4 ns binds first, and the floor of 1.20 ns is set by it. Delay cells slow down by 2.2 times from the fast corner to the slow
  corner and ``sg13g2_buf_8`` by 1.96 times, so an advance of 1.0 ns at the
  slow corner keeps about 0.5 ns at the fast corner, against 0.31 ns of need
  there. On the flop tree instead, each of the 448 write bits would need
  about 0.8 ns of hold delay (two delay cells, about 900 in all).
- Read side. ``B_DOUT`` reaches ``rd_q`` up to 5.57 ns after ``B_CLK``
  (5.31 ns with the 5% derate removed), plus 0.34 ns of setup. Of the 7.08 ns
  left after uncertainty, that leaves 1.17 ns without the advance, so the
  read side does not need it but gains its full size. The upper bound of the
  window at the fast corner (1.6 ns) keeps the ``rd_q`` hold margin, since
  ``B_DOUT`` changes no earlier than 1.87 ns after ``B_CLK`` there.
- Write and read-issue setup. Address and data have negative setup times,
  and ``MEN``, ``WEN`` and ``REN`` need up to 0.85 ns, so these paths keep
  about 4.5 ns after an advance of 1.3 ns.

The delay cells stand beside the root and drive only the next cell in the
chain (under 10 fF each), so that the advance does not depend on their
wires.

Release 1.0 (run r14) meets the slow window (0.895 to 1.050 ns) but not the
fast one: 12 pins lead by 0.336 to 0.398 ns there, because the branch's
lead shrinks by about 2.4 times from the slow to the fast corner, more than
the 1.96 assumed above. Delay cells on the branch can only reduce the lead.
The setting ``LSC_TREE_ADVANCE_FLOOR`` (1.20 ns in ``flow/config.mk``;
0.95 ns from release 1.1 to 1.4.1; unset in release 1.0) adds
``sg13g2_buf_8`` cells beside the clock port ahead of the register tree and
the clock gates' branch, so that the port's wire feeds only the SRAM
branch: the registers come later by the buffer's delay, and the SRAM branch
earlier. With the floor of 0.95 ns (estimate at placement), run r15 and
release 1.1, which has the same layout, lead by 1.123 to 1.204 ns at the
slow corner and 0.434 to 0.488 ns at the fast corner. In releases 1.4 and
1.4.1 the register tree's own trunk, levels and pads brought the registers
late enough, and the floor was met without these buffers (1.189 ns
estimated in run r21), at the price of 2.14 ns of delay that the registers
did not share. From release 1.5 the shorter tree leaves the advance at about
0.65 ns at placement, and the delay cells make up the rest in the shared
part, each about 0.1 ns at the slow corner and 0.045 ns at the fast corner.
The floor is set by the fast corner, whose lead is about 2.4 times
smaller. At 0.95 ns (four cells) the trials' lowest SRAM pin led by
1.004 ns at the slow corner and 0.418 ns at the fast corner, and at 1.05 ns
(five cells) run r31's routed block led by 1.019 to 1.112 ns and 0.406 to
0.465 ns. The floor of 1.20 ns asks for a sixth cell, about 1.12 to 1.21 ns
and 0.45 to 0.51 ns, which keeps about 0.05 ns from the fast bound and
0.09 ns from the slow one. No flop may take its clock from a cell of the SRAM
branch, which matters for the ECO revision: the leaf of ring 1, strip 1 lies
in the south-east corner but is not a tap for moved flops.

Resets
~~~~~~

Both resets are asserted asynchronously and released through an
``lsc_reset_sync`` on the clock that they serve. ``presetn`` also passes a plain
two-flop synchronizer on ``clk_core``, whose output loads the reset word into
the configuration copy there in one cycle. The copy has no asynchronous
reset, so that all its bits change at one clock edge. With
``test_mode`` = 1 the synchronizers pass the ports straight through. The
interface document gives each reset's minimum length and what it does alone.

Timing budget
-------------

The numbers are slow-corner estimates at 1.08 V and 125 C, with 5% OCV.
The port delays of ``flow/lsc.sdc`` count from the mean register clock
arrival, so the tree's latency does not come out of these budgets.

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate
   * - SRAM ``DOUT`` to ``rd_q``
     - 5.57 ns access + 0.34 ns setup, 1.17 ns left before the advance
   * - ``rd_q`` to pair CRC registers
     - 0.5 ns clock-to-Q + 1.0 ns for up to 1.3 mm of wire + 2.2 ns of XOR
       tree + 0.35 ns setup
   * - Feed-through, ``ft_in`` to the stage flops
     - 7.30 - 3.65 - 0.22 uncertainty - 0.43 setup = 3.00 ns for the input
       buffer and wire
   * - Feed-through, stage flops to ``ft_out``
     - 7.30 - 3.29 - 0.22 uncertainty = 3.79 ns, less 0.36 ns clock-to-Q,
       leaves 3.43 ns for wire and the output buffer
   * - Write counts to ``B_ADDR`` and ``B_REN``
     - 0.7 mm to the spine, a compare, then a fan-out to 14 macros, about
       4 ns with the advance
   * - Retirement ports to ``ret_q``
     - 2.92 ns outside, so 7.30 - 2.92 - 0.22 uncertainty - 0.43 setup =
       3.73 ns for the input buffer and wire to a flop beside the pins. The
       ECO budget of 3.65 ns leaves 3.00 ns.
   * - ``fault_q``, trace skid buffer to their pins
     - 2.92 ns outside, flops beside the pins. The ECO budget of 3.29 ns
       leaves 3.79 ns for clock-to-Q and the output buffer.
   * - APB ports
     - 10 ns outside in each direction, so every APB output is registered.

Closure. The routed block is closed by a scripted stage
(``flow/closure.tcl``) that times it with sign-off's own parasitics,
repairs transition, capacitance, setup and hold, and reroutes only the
nets it touched. Before any repair it removes the chains of ``rebuffer``
cells that setup repair at global route can string on a side path: a
``rebuffer`` buffer driven by another one alone, with no other load on
that net and within 40 um of it (``CLOSURE_CHAIN_SPAN``), is pure delay.
The head of each chain stays and drives the chain's old load. On the
worst path of the release 1.4 trials 36 such cells stood within a 20 by
30 um box and gave 4.2 ns; with them removed, sign-off's setup slack went
from -0.382 to +0.150 ns on the same routed block (run r27). The removal
runs before the stage's incremental global route starts, since removing
buffers while the global router holds its routes stops it (runs r25 and
r26). Every buffer that the stage's own repairs insert is then sized for
its estimated wire (1.2 times its net's half perimeter at 0.21 fF/um and
4 fF a pin, drive resistance times load under 0.12 ns), because its new
nets have no extracted parasitics until they are routed and the timer sees
them unloaded: in run r33 a fanout repair left an ``sg13g2_buf_1`` on
207 fF (setup -0.825 ns), and with the sizing the same routed block closed
at +0.303 ns (run r34).

Transition limits
~~~~~~~~~~~~~~~~~

``flow/lsc.sdc`` sets two transition limits in both modes, on top of the
Liberty's own (2.507 ns on most inputs of the slow library). The timer
takes the tighter of the two at every pin.

.. list-table::
   :header-rows: 1

   * - Pins
     - Limit
     - Reason
     - Held by
   * - Every data pin
     - 0.75 ns
     - About a tenth of the ``clk_core`` period. Under the Liberty's limit
       alone, repair left weak drivers on the worst paths: in release 1.3 the
       worst path ran through three ``sg13g2_buf_1`` in a chain and an
       ``sg13g2_xnor2_1`` on 89 fF with a 1.16 ns edge.
     - Repair in placement, at global route and in the closure stage (a
       margin of 20% and 10%). Sign-off's electrical check at every corner,
       of which the slow corner binds.
   * - Every pin of both clock trees, from the port to the register and
       SRAM clock pins
     - 0.30 ns
     - Sharp edges keep the register skew within 0.35 ns and the clock's
       delay from depending on the wire. Release 1.3 had 0.88 ns at a leaf
       input, at the end of a 690 um wire.
     - ``make check-clock-tree`` at the slow and fast corners in each mode,
       on sign-off's parasitics. Sign-off's electrical check at every
       corner. Sign-off's clocks check holds the register clock pins to
       150 ps at the typical corner.

Floorplan
---------

The die is 2,209.92 um x 1,587.60 um, with a core of 2,189.76 um x
1,564.92 um (1.40:1). The 14 macros cover 1.348 mm2. The outline was fixed at
RTL freeze from the measured area of the full-size block (variant r8), whose
cells after scan insertion and before buffering fill the rest of the core to
53%. The plan had estimated 2,160 um x 1,545 um.

::

  north:             ft_in (centre)
  +------+--------------------+-------+--------------------+------+
  | west | ring 0, 7 strips   | spine | ring 1, 7 strips   | east |
  | band | in face-to-face    | ft,   | (mirror image)     | band |
  | c0   | pairs, channels    | sig 0,|                    | c1   |
  | port | open to both ends  | cmp,  |                    | port |
  | regs,|                    | sig 1 |                    | regs,|
  |packer|                    |       |                    |packer|
  +------+--------------------+-------+--------------------+------+
  | south band: log, APB and CDC, replay, fault, strip 1's channel |
  +---------------------------------------------------------------+
  south: APB, clocks, scan, fault, ft_out (centre), trace (east end)

Each strip is 702.83 um x 136.97 um, with its pins along one long edge on
Metal2. Strip 1 faces south into the south band. Strips 2 and 3, 4 and 5, and
6 and 7 face each other across channels of about 80 um, and the backs of 1
and 2, 3 and 4, 5 and 6 stand about 10 um apart.

.. list-table:: Main sizes
   :header-rows: 1

   * - Item
     - Derivation
     - Size
   * - Column height
     - 7 x 136.97 + 3 x 80 + 3 x 10
     - 1,228.8 um
   * - South band
     - 1,564.92 less the column and 30 um kept free at the north edge
     - 306 um
   * - Spine
     - feed-through, two signature units, compare control
     - 300 um
   * - West and east bands
     - (2,189.76 - 2 x 702.83 - 300) / 2
     - 242 um each

``rd_q`` stays beside the ``B_DOUT`` pins, because the read path has only
1.17 ns of margin before the advance, so the long wire of the read side lies between
``rd_q`` and the CRC trees in the spine. A ``rd_q`` bit at the far end of a
channel runs up to 0.8 mm along the channel and 0.1 to 0.5 mm in the spine.
Its budget is the 6.23 ns that the clock period leaves after uncertainty,
clock-to-Q and setup, less 2.2 ns of XOR tree, so the wire and its buffers
get 4.0 ns, four times the 1.0 ns that a buffered 1.3 mm wire took in the
first routed blocks. A wire of that
length left on a small driver takes 1.5 to 2 ns at the slow corner and uses
up the rest, so repair buffers every wire longer than the repeater spacing
(below), at placement and again on the final global routes.

Repeater spacing. On the signal wire of ``flow/setup.tcl`` (r = 0.5 Ohm/um,
c = 0.21 fF/um) an ``sg13g2_buf_8`` at the slow corner (drive resistance
0.547 kOhm, input 8 fF, intrinsic delay about 0.16 ns, from the Liberty's
tables) driving a stage of length L um takes about t(L) = 160 + 0.547
(0.21 L + 8) + 0.4 r c L^2 ps, with r c = 1.05e-4 ps/um^2: per mm of wire
0.32 ns at L = 1 mm and 0.28 ns at the optimum of about 2 mm, where the edge
at the stage's end (about 2.2 x 0.547 kOhm x 0.43 pF) reaches 0.5 ns. The repeater spacing is 1,000 um (``LSC_MAX_WIRE_LENGTH``):
within 15% of the optimum delay per mm with edges near 0.3 ns, well inside
the 0.75 ns limit. Up to release 1.4.1 it was 400 um, which put a buffer
every 0.4 mm on every long net; on a net with many sinks along a column the
long-wire repairs at placement and at global route then strung its sinks on
one chain (16 buffers in series on the write enable of ring 0's banks, the
worst path of release 1.4). Since a buffered wire costs about 0.32 ns a mm
at this spacing, the 0.77 ns a mm of the feed-through paragraph stands for a
wire with the small drivers and extra stages that repair leaves, and the
feed-through estimate keeps it as a bound.

Repair buffers. Four steps insert them: the repair inside timing-driven
global placement, which keeps its buffers (slew, capacitance and the fanout
limit of 8; release 1.4.1: 6,171 of its 11,064 repair buffers, besides 866
port buffers and 16 scan port buffers); the repair after placement with the
long-wire repair at the repeater spacing; the setup repair at the tree
stage; and the repairs on the final global routes (long wires, transition,
setup), then the closure stage's (SRAM outputs, setup). Nets of 64 sinks or
more (``LSC_WIDE_NET_SINKS``; scan enable, the synchronized core reset, the
replay and packer selects, the SRAM read and write addresses and enables,
50 nets) lose the placement repair's buffers and get a tree built for them
(``flow/wide.tcl``). The sinks are cut into groups of at most 7 by place,
at the widest gap along either axis (a cut may add a group where the gap is
100 um or more, so that no group spans both SRAM columns, whose pins face
each other across the spine), each group gets a buffer at its
centre, the buffers are grouped the same way until one root remains beside
the driver, and each buffer is the smallest of ``sg13g2_buf_2`` to
``sg13g2_buf_16`` whose drive resistance times its estimated load (1.2
times the half perimeter at 0.21 fF/um and 4 fF a pin) stays under
0.12 ns. Groups hold 7, not 8, because the antenna repair after routing
hangs diodes on long nets, and each diode counts against the fanout limit:
in run r31, whose groups held 8 and were cut by count alone, a read-address
group spanned both columns, diodes took two of its nets to 10 and 12 loads,
and the closure stage's fanout repair left an ``sg13g2_buf_1`` on 552 fF
with a 4.7 ns edge. A tree of n sinks has about n/6 buffers in
ceil(log7 n) levels: scan enable's 4,641 sinks take 806 buffers in 5
levels, where release 1.4.1 had 901 with 22 in series. The long-wire repair
then buffers any wire of the tree longer than the
repeater spacing. ``make census`` counts the repair buffers by step, reason
and net class, lists the longest chains, and lists every path among the
worst 100 setup paths of each group with more than 6 repeaters in series,
with the repeaters that its length asks at the repeater spacing.

Antenna diodes. The SRAM's LEF gives each pin its gate area and part of the
macro's own metal, but ``check_antennas`` and ``repair_antennas`` leave out
the metal inside the macro, which takes up to 41% of the limit of 200 on an
input, and a driver inside it that joins its output pin only through a
higher metal. An ``sg13g2_antennanp`` therefore stands beside each SRAM
input that logic drives, outside the pin halo, and beside each gate that an
SRAM output drives (``flow/diodes.tcl``). The diodes are put in after the
repairs on the final global routes, and again in the closure stage after
its repairs, so that they follow the gates that each repair adds (run r56:
1,176 at global route, 69 beside the closure's SRAM output buffers). A
diode counts against the fanout limit of 8, so each round is followed by a
``repair_design`` of the nets that went over the limit, with every other
net held, and the split parts get their own diodes (no net in run r56). A
repair of every net there would act on the placement estimate, since the
diodes' nets have no global route yet, and put buffers in series on long
wires that the diodes leave as they were. A tied input needs none, because its tie cell stands
outside the pin halo and its diffusion joins the pin on Metal2. The closure
stage also puts a diode beside each gate that an input port drives (622 in
run r56), since the port's driver lies in the top and joins only through
the top's metal: in run r51 a hold delay cell on ``c1_ret_rec0[82]`` reached
203.9 on Metal4 without one. ``make
check-antenna-strict`` counts the ratio of every gate in the GDS, the
macros' metal and gates included, with each layer counted until a diode or
a driver joins through that layer or one below it, and fails on any ratio
over the limit. It runs a copy of the kit's antenna deck with that change,
made at run time.

The feed-through stage (144 flops) is placed in the spine at the height where
its two budgets leave the same slack. A buffered wire costs about 0.77 ns
per mm at the slow corner (1.0 ns for 1.3 mm, as above). With ``D`` = 1.56 mm
between the north and south edges and ``d`` the distance of the stage from the
north edge, the slacks 3.00 - 0.77 d and 3.43 - 0.77 (D - d) are equal at
d = D / 2 - 0.43 / (2 x 0.77) = 0.50 mm. The flops are set after global
placement into a band 72 um tall, centred 495 um below the north edge and
spanning the spine, in the order of their pins, and the legalizer makes
room for them. (A fence region there made global placement diverge.) Both
halves are buffered by the same wire-length rule as the read data, which
leaves each about 2.6 ns of slack.

Vertical signals cannot cross the strips, which block Metal1 to Metal4, so
the feed-through, the read data on its way to the signature units and the log
writes all run in the spine. Metal5 runs east-west over the strips.

The vertical edges at the top of the feed-through band are the most crowded
of the block (16 to 22 tracks to a 7.2 um edge, each overflowing by one in
the first global routes of runs r21 and r22). Global routing after each
repair in ``flow/route.tcl`` therefore routes every net afresh with Metal4
and Metal5 reserved at 10% rather than 15%, since those layers carry only
17% of their tracks. Incremental routes, and fresh routes at 15%, sent the
nets that cross the band around it, the feed-through bits up to 12 times
their span. With the extra tracks the global routes keep to the band, and
detailed routing clears the Metal2 below them in about 53 minutes (run
r24; at 5% it stalled, run r23). The wire RC of the flow comes from
sign-off's extraction (0.44 ohm/um on Metal2 to Metal5, 20 ohm a via, 0.18
to 0.21 fF/um), so the estimate at global route reads what sign-off reads
on each micron of the same routes. The estimate also joins each pin to the
centre of its 7.2 um gcell, about 7 um of wire on every two-pin net however
short (1.4 fF on a net under 2 fF of extracted wire, run r29), so it reads
paths of many short nets pessimistic, about 10 ps a stage. The repairs of
``flow/route.tcl`` read this estimate; ``LSC_GRT_PARASITICS=placement``
makes them read the Steiner estimate instead, which run r29 tried and did
not keep (0.35 ns optimistic on wires round the macros).

Pins
~~~~

The pin order is written once, in the pin-order file of the flow, which the
floorplan reads and the hand-off ships.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West, middle third
     - Core 0 retirement (226)
   * - East, middle third
     - Core 1 retirement (226). The southern third carries no pin, because
       the trace port moves there in the ECO revision.
   * - North, centre
     - ``ft_in`` (144)
   * - South
     - ``ft_out`` (centre), trace (east end), ``fault``, APB (west of
       centre), clocks, resets and scan

The retirement port registers, the trace skid buffer and ``fault_q`` sit
beside their pins, so that the ECO budgets fit without RTL changes.

Power
-----

The grid has Metal1 rails, Metal5 stripes running east-west and TopMetal1
stripes running north-south, with the block's supply pins on TopMetal1.
Nothing is drawn on TopMetal2, which belongs to the top. Each strip gets
Metal5 stripes across its Metal4 supply pins (``VDD!``, ``VDDARRAY!``,
``VSS!``). ``VDDARRAY!`` covers only part of a macro's height, and the
mirrored strips have it the other way up, so the stripes are placed for each
strip from its orientation, and the flow checks that every supply pin of all
14 macros is joined. The stripes are 2.2 um wide, in three pairs 40 um apart
from 20 um above the macro's edge, which leaves about 80% of Metal5 over the
strips to east-west signals and keeps it free along both long edges. The
macros block Metal1 to Metal4 there, so a stripe along the pin edge left
global routing a row of cells with no horizontal track at all. With a pair
every 20 um from 4 um, global routing needed two rounds of overflow
iterations and sent nets several times their span around the columns. Over the standard cells the Metal1 rails join the
TopMetal1 stripes through via stacks. Metal5 runs parallel to the rails there
and is not used for the grid.

Static IR drop is judged with feed points where the top's TopMetal2 straps
cross the block's TopMetal1 stripes. The top's straps are taken to run
east-west at a pitch of 150 um. The 3% limit for each rail is shared between
the levels, because their drops add: the block is designed for 2% of its
own, which leaves 1% for the top's grid. Current density is checked against
the DC limits of the technology LEF by a script of the project's own.

Fill
----

Both revisions are handed over filled on every layer whose density the
kit's rules check inside the block: Activ, GatPoly, Metal1 to Metal5 and
TopMetal1. TopMetal2 stays empty, since it belongs to the top.

Generators. Three generators draw the fill, each on the layers where it
does best.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Layers
     - Generator
     - Shapes
   * - Activ, GatPoly
     - The kit's ``filler.py``, run unchanged from the installed kit with
       ``no_metal``
     - The kit's own pattern (layout rules, sections Activ:filler and
       GatPoly:filler)
   * - Metal1 to Metal5
     - ``scripts/fill_metal.py``
     - Rectangles from 5 x 5 um down to 1 x 1 um (MFil.a1, MFil.a2), largest
       first, each size placed by KLayout's region fill in what the larger
       ones left, 0.42 um apart (MFil.b; 2.4 um on Metal5) on the 5 nm grid
   * - TopMetal1
     - OpenROAD's ``density_fill`` with the platform's fill rules, then the
       kit's generator
     - 5 x 10 um shapes 4.9 um from other metal, and the kit's squares in the
       gaps, 3 um from other metal (TM1Fil.c)

The kit's generator fills the inside of a seal ring, so ``scripts/fill.py``
hands it a scratch copy of the GDS with a ring on EdgeSeal around the fill
area and the kit's nofill layers over the keep-outs; only the fill shapes
come back. Metal5's wider fill space keeps the layer at about 39%, since
the 0.42 um space gave 66%, over the kit's global maximum of 60% (M5.k).

Filler trim. The standard-cell rows hold about one third logic cells, and
their filler cells draw Activ ties along the rails and a dummy GatPoly
stripe, which leave no room for Activ fill (1.10 um from Cont and GatPoly,
AFil.c; 1.00 um from NWell, AFil.d). Where a stretch of 75 um or more holds
filler cells alone and a stack of such rows can take the kit's 3.4 um fill
squares 1.5 um inside it, the closure stage (and the ECO of revision B)
removes the filler cells after placing them (``trim_fillers`` in
``scripts/filler_trim.tcl``, stretches picked by ``scripts/filler_trim.py``).
About 187,600 filler cells (0.68 mm2, 19% of the die) go, mostly in the
north band and the south corners, and the kit's generator fills those areas
with Activ and GatPoly. The Metal1 rails stay, since they are the grid's
followpins, and the cells beside a cleared area keep their ties. The well,
tie and latch-up rules, LVS and sign-off's database-to-GDS check pass on the
trimmed layout. The estimated net gain of Activ was +1.31 points of the die
at 20 um, +1.80 at 75 um and +1.13 at 200 um, so 75 um gains most with the
fewest cells removed.

A cleared stretch ends at a cell, whose NWell reaches 0.24 um past its
edge. Where the row that shares that NWell (an R0 row and the MX row above
it) has a cell starting or ending just across the gap, the two wells meet
only at a corner, and NW.b wants 0.62 um between them: release 1.4 had one
such pair, 0.48 um apart. After the trim, ``mend_well_gaps`` in
``scripts/filler_trim.tcl`` fills each gap of under 0.62 um between such
corners in the lower row with filler cells, so that the wells overlap.

Metal1. Metal1 fill goes in the rows outside the logic cells: between the
rails of filler cells, 3.34 um apart, a 2.48 um high strip fits (2.50 um
less the snap margin), and the cleared stretches take the same strips.

Keep-outs. Fill stays 3 um inside the block's edge (TM1Fil.c, the kit's
largest spacing of fill to other metal, so that whatever the top draws
against the edge keeps every fill spacing). On Activ, GatPoly and Metal1 to
Metal4 it stays out of the floorplan's keep-outs (the SRAM strips with their
halos and the gaps between SRAM backs) and off the SRAMs. Metal5 and
TopMetal1 fill passes over them, as the supply stripes do; the macros'
obstructions end at Metal4. Every signal pin keeps 2 um free of fill around
it on its own layer and the metal layers above and below it, so that the top
can reach it from any side and by a via. The supply pins are the TopMetal1
stripes, which the top joins from TopMetal2; they keep the clearance on
TopMetal1.

Spacing to signal wires. The metal fill is timing-aware. Before it is drawn,
``scripts/fill_nets.tcl`` extracts the routed block at the slow corner and
lists the nets to protect: every clock net, and the nets of each setup path
in either mode whose slack is under 1.0 ns or whose endpoint is among the
worst 150 of its path group (``FILL_PROTECT_SLACK`` and
``FILL_GROUP_PATHS`` in ``mk/fill.mk``). These are the paths that the fill
timing check compares.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Wire
     - Space on its own layer
     - Space on the layers above and below
   * - Clock net
     - 3.0 um
     - 1.5 um
   * - Net of a protected setup path
     - 2.5 um
     - 1.5 um
   * - Any other signal or supply wire
     - 0.42 um (MFil.c)
     - none

Each figure was chosen by the bound that ``make check-fill-timing``
measured on release 1.2's closed layout (setup at the slow corner):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Protection (clock; setup nets)
     - Setup bound
     - Hold bound
     - Metal2, worst window
   * - 2.0 / 0.6 um; 1.5 / 0.6 um, functional paths under 1 ns only,
       other wires 0.6 um
     - 0.237 ns
     - 0.013 ns
     - 26.95%
   * - 3.0 / 1.5 um; 2.5 / 1.5 um, both modes and the worst of each group,
       other wires 0.6 um
     - 0.098 ns
     - 0.009 ns
     - 25.00%
   * - 4.0 / 3.0 um for both, other wires 0.6 um
     - 0.069 ns
     - 0.006 ns
     - 24.08%
   * - 3.0 / 1.5 um; 2.5 / 1.5 um, other wires 0.42 um (adopted)
     - 0.106 ns
     - 0.008 ns
     - 25.62%

The first setting left the scan-out ports' shift paths and the worst
``pclk`` paths unprotected, and they lost up to 0.237 ns. The widest
setting fails Metal2's 800 um windows in the south (M2Fil.h, 25%). Fill
beside the other wires at the rules' 0.42 um adds Metal2 in the dense south
and moves the bound by 8 ps, since those paths keep over 1 ns of slack.

Where the fill lives. The fill is in the GDS alone: ``6_final.gds`` of
each revision carries it as flat shapes on the kit's filler datatype (22)
in the top cell ``lsc``, and no database (``6_final.odb``) holds any. Sign-off
allows fill in the GDS alone, in the design's top cell (``signoff help
decks``). What each later step sees of it:

* The closure stage works on the routed database before any fill, with
  sign-off's parasitics, and keeps the fill's bound (below) as margin.
* Revision B's ECO starts from revision A's closed database, which holds no
  fill; ``make eco`` streams revision B's GDS and fills it anew, so that its
  fill follows the moved trace pins and the rerouted nets.
* Views: the GDS view is the filled GDS; the LEF abstract obstructs the
  whole block on Metal1 to Metal5 and TopMetal1 and leaves TopMetal2 free;
  the Liberty and SPEF views come from the database, without the fill.
* Sign-off: DRC (the kit's main, extra and density rules) and LVS read the
  filled GDS. Sign-off's parasitics, and so every timing check, come from the
  database and do not see the fill.

The fill's effect on timing is bounded by ``make check-fill-timing``: the
routed block is extracted twice with the kit's rules, as sign-off and the
views extract it (capacitance 12% up at the slow corner and down at the fast
one), once as it is and once with the metal fill of the GDS added as wires
of a grounded net. A grounded shape takes more charge from a wire beside it
than a floating one, so this bounds the fill from above. The worst 100
paths of each path group are timed under both at the slow and fast corners
in both modes, and the largest loss of slack of any of their endpoints is
the bound. The closure stage repairs setup to 0.24 ns and hold to 0.02 ns
more than its own margins (``CLOSURE_FILL_SETUP_MARGIN`` and
``CLOSURE_FILL_HOLD_MARGIN`` in ``flow/config.mk``), and the check fails if
a bound exceeds these margins or any endpoint's slack with the fill is
negative. The bounds of each revision of the delivered layout are in the
integration notes (section Metal fill). The largest setup bound measured is
0.2744 ns (revision C, run r56), which the 0.24 ns margin does not cover:
it and revision B's 0.2669 ns lie at an endpoint in scan-shift mode with
about 14 ns of slack, which the timing-aware spacing does not protect, and
both stay in ``signoff/pending``. Revision A's 0.2255 ns is within it.

Density. With this fill every density rule of the kit passes on both
revisions except TopMetal2's global minimum (TM2.c), which is the top's and
stays in ``signoff/pending``.

Test
----

Every flop is a scan flop (``sg13g2_sdfrbpq_1``). Seven chains on
``clk_core`` and one on ``pclk`` are stitched by location and end at the
south edge. No chain ends on the first stage of a synchronizer. The scan
ports stand in the RTL with their outputs tied low until insertion. Clock
gates are ``sg13g2_slgcp_1`` with ``scan_en`` on the test enable, and
``test_mode`` bypasses the reset synchronizers so that the resets are held
from their ports during shift. The SRAM BIST inputs are tied off, and the
memories are covered only through the functional path.

RTL freeze
----------

The RTL is frozen at the RTL of commit 2a3d1c8, after the first whole
sign-off run in both modes (run record r7) asked for no RTL change. Its open
items are in the physical design. From the freeze on, an RTL change needs a
reason from a report, a review or a failing test, and it is recorded in the
design review.

Revision B
----------

Revision B serves the cores' next stepping and the revised top floorplan. It
changes no function and no RTL. Its retirement inputs take 3.65 ns outside
the block (2.92 ns in revision A), and ``trc_data``, ``trc_valid``, ``fault``
and ``trc_ready`` take 3.29 ns (2.92 ns). The trace port moves from the east
end of the south edge to the southern third of the east edge, in the order
of its own pin-order file (``trc_ready``, ``trc_valid``, ``trc_data[0]`` to
``trc_data[63]`` from 12% to 30% of the edge, counted from the south).

The revision is a script on revision A's routed database, not a new run of
the flow. It moves the trace pins, moves the trace registers and port
buffers beside them, hangs each moved register on the nearest plain
``clk_core`` leaf that stays within the fanout limit, buffers and sizes what
the move needs, and routes only the nets that changed. The clock tree, the
macros, the power grid, the outline and every other pin are frozen, and at
most 3% of revision A's cells may be added or moved. ``trc_ready`` has no
register of its own, since the skid buffer takes a beat in the same cycle
(``take = out_valid_q && trc_ready``), so its input buffer moves instead.

Spare cells
-----------

Revision A's base carries spare cells, so that a change of function after
the base masks are made can be done in metal alone (revision C is the first
such change). The spares are grouped, and every group holds the same cells.

.. list-table:: Spare group
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``sg13g2_sdfrbpq_1`` on ``clk_core``
     - 2
     - New registers. The block's only flop cell, with its scan pins
   * - ``sg13g2_sdfrbpq_1`` on ``pclk``
     - 2, in the two APB groups only
     - New configuration or status registers
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each (4 in the APB groups)
     - Most decode and gating logic
   * - ``sg13g2_xor2_1``, ``sg13g2_mux2_1``, ``sg13g2_a21oi_1``,
       ``sg13g2_o21ai_1``, ``sg13g2_and2_1``
     - 1 each (2 in the APB groups)
     - Compare, select and enable terms in one cell
   * - ``sg13g2_buf_4``
     - 1 (2 in the APB groups)
     - A new net longer than a drive-1 cell can take, or a tap on a net
       that is at the fanout limit
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - Hold repair of a new path, since the base's hold margin is about
       0.05 ns and an inverter pair gives little more
   * - ``sg13g2_tiehi``
     - 1
     - A constant 1, or the reset pin of a new register without reset
   * - ``sg13g2_antennanp``
     - 2
     - Antenna repair of a new net without a new cell
   * - ``sg13g2_tielo``
     - 4
     - The group's own ties, at most 8 tied pins each

A group has 22 cells and 305 um2. The two APB groups hold twice the gates
and two ``buf_4`` besides the ``pclk`` flops, because a change of the
register map is the likeliest late change and takes about 15 gates there
(revision C takes 4 ``inv``, 3 ``nor2`` and 2 each of ``a21oi``, ``o21ai``
and ``nand2``), so that it fits in one group instead of spreading over
two, and because such a change both sends a bit across the block and may
tap a net of the APB unit that is already at the fanout limit, each of
which takes a ``buf_4``. A group's tied inputs (27, or 53 in an APB group),
which are every gate input and the flops' ``D``, sit on its own ``tielo``
cells (4, or 7 in an APB group). The
shared tie cells beside the SRAMs already serve 3,556 pins at the fanout of 8
and stand far from most groups, so the spares never use them. The ``tiehi``
output is open in the base.

The largest distance from a register to its group follows from the drive
of the spare cells. At the slow corner and 0.3 ns input transition, a load
of 0.118 pF takes ``inv_1``, ``and2_1`` and ``mux2_1`` to the 0.75 ns
transition limit, which is about 500 um of Metal3 at 0.21 fF/um with four
input pins. ``nand2_1`` reaches 320 um, and ``nor2_1``, ``xor2_1``,
``a21oi_1`` and ``o21ai_1`` only 170 to 215 um, so those cells drive nets
inside their group and a long net starts at one of the stronger cells or at
the ``buf_4``. Its lumped figure of 2.2 mm leaves out the wire's own
resistance (about 1 kOhm over that length), so a net across the die takes
two ``buf_4`` stages. Every flop must lie within 350 um (Manhattan) of a
group, which leaves about 30% of the 500 um for the detours of the routed
net, and every ``pclk`` flop within 350 um of a group with ``pclk`` flops.
That reach is the spares' own. A change also taps nets of the base, and the
APB unit's decode is made of ``nand3_1``, ``nor3_1``, ``nand4_1`` and
``o21ai_1`` gates that already drive their loads: on run r44, taps from
groups 150 to 380 um away took those nets to 0.90 to 1.03 ns. So the APB
groups sit among the APB registers, not merely near them.

The groups are placed in three steps after global placement. Sixteen groups
follow the logic density, as the centres of a k-means clustering of the flop
places (started from the flops farthest apart). Groups are then added at the
farthest flop until every flop lies within the 350 um reach. Last, the two
APB groups are placed by a k-means clustering of the ``pclk`` registers into
two, each on the register nearest its centre. On the global placement of the
release 1.6 build this gives 23 groups: the farthest flop lies 344 um from
its group and the farthest ``pclk`` flop 154 um from an APB group (319 um
from the nearest groups with ``pclk`` flops in run r43, before the APB groups
had places of their own). The census of the closed base names each group's
region (south band, spine, west and east bands, and the channels between the
SRAM strips). The spares come to 540 cells, about 1.7% of the cells as
placed and 1.2% of the cell area (run records give each build's figures).

The spares are a stage of the flow (``flow/spares.tcl``), run after global
placement and before the scan chains are stitched. Each gate input is tied,
each gate output is open, and the gates and ties are ``dont_touch``, so that
no repair step removes, moves or resizes them. The spare flops stay free,
because a ``dont_touch`` flop stops the clock tree builder. In the base their
clock pins are on their own domain's clock, so that the tree builder puts
them on a leaf, their reset pins are on that domain's reset, their ``D`` is
tied low, and they are stitched into the scan chains by place like every
other flop. A metal-only change therefore adds no clock sink, no reset load
and no scan stitch. ``make census`` counts the spares by type in each stage's
database and fails if one is lost.

Revision C
----------

Revision C is a metal-only functional change on revision A's closed base. It
adds ``CTRL.INJECT`` (see the interface document, section Fault injection),
a self-test of the fault path, because a safety mechanism must be testable
for latent faults and only a real divergence of the cores raises ``fault``
in revisions A and B. The frozen RTL stays. The RTL and bench changes are
patches in ``eco/revc`` that make applies to a copy, and the patched RTL is
synthesized in a flow variant of its own for the equivalence proof.

The new logic is small. Three registers are added: ``INJECT`` and its bit
of the configuration word on ``pclk``, and the copy on ``clk_core``. The copy
is cleared asynchronously by the checker reset, which the spare flop's reset
pin already carries, and synchronously by ``presetn`` as the rest of the
copy is. The comparison's inverted register-write mismatch gains one term
(``~(fold & cfg_inject)``), so every consumer of the mismatch (the raise, the
log write, the log flags and the fault-pair search) sees an injected pair
exactly as a real one, and no stage is added.

In the base the inverted mismatch is an ``a21o`` gate, X = (A1 & A2) | B1,
whose B1 is the inverted ``fold``, and the path through B1 from ``fold`` is
the block's worst (+0.50 ns on run r43). Since X & ~(fold & cfg_inject)
equals (A1 & ~cfg_inject & A2) | B1 whenever B1 is ~fold, the copy gates
the AND input with more setup slack (1.28 ns against 0.54 ns through B1 on
run r43) and the fold path keeps its cells and wires. Run r44 had gated X
itself and taken ``fold`` from its register's root, which made that path
miss by 1.34 ns.

The change is built by a script on the closed and filled database:

1. The delta logic (``eco/revc/delta.v``) is synthesized onto the spare gate
   types alone.
2. Its inputs are found in the base netlist. Registers and ports are found
   by name. Combinational terms that the base already computes (the APB
   access and the word-address decode, the transfer start and the load of
   the copy) are found by simulating every net whose fan-in cone stops at
   the term's registers and ports over every input pattern. The base's
   mismatch gate is the ``a21o`` in front of the raise; the check that its
   B1 is the inverted ``fold`` and the slack of A1 and A2 (sign-off's
   parasitics of the base, slow corner) pick the input that the copy gates.
3. The delta cells and the three registers are mapped onto free spares of
   their type (and clock, for the flops) by ``eco/revc/assign_spares.py``:
   each first takes the nearest spare to the base pins of its nets, then
   cells move to other spares or swap with cells of their type while the
   summed half-perimeter of the delta nets falls. Taking the nearest spare
   cell by cell spread one cluster of logic over three groups on run r44.
   The spare flops take the RTL's register names, so that the crossing
   entries and constraints match them.
4. Each input tap then takes the copy of its net behind the base's buffers
   whose driver lies nearest the delta pins that read it, within the
   fanout limit of 8. Where every copy is full, the free ``buf_4`` nearest
   the driver takes the loads nearest it, as many as the limit asks, and
   drives them with the delta's pins. A new net that spans more than 300 um
   from a spare's output goes through a free ``buf_4`` within 60 um of the
   driver, which drives the loads more than 50 um away.
5. The changed nets are routed on Metal2 to Metal5, reaching their pins'
   Metal1 through vias, while every other net is held: in a scratch copy
   of the database, each unchanged routed net becomes a special net with
   the same shapes, and the router sees it as fixed. The held shapes include
   the router's patch rectangles at short wire ends, which the wire paths
   of the database leave out and which are read from the DEF; without them
   the changed nets were routed within spacing of those patches (9 spacing
   violations in run r44's routing check). The base's routes pass
   over the open spare outputs, so a route that holds every net can leave
   violations there (10 on run r43's base). Each of up to four further
   rounds then releases the held nets that the remaining violations name,
   and routes them anew beside the changed nets. The routed nets' wiring is
   put into the base's DEF in place of theirs, and every other net keeps
   the base's own wiring. The run record counts the released nets apart
   from the changed ones.
6. The GDS is streamed and filled as revision A's is. The fill of the
   front-end layers depends only on the cells, so it is the same as
   revision A's, and ``make check-base-layers`` compares those layers of the
   two GDS files.

No cell is added, removed, moved or resized. An antenna fault on a new net
is mended by a layer change or by the group's diodes, never by a new cell.

Size
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (estimate)
   * - Packers and port registers
     - 2 x 1,300
   * - Ring capture registers
     - 2 x 450
   * - SRAM tie cells, shared up to a fanout of 8 beside each macro's pin
       groups (254 tied pins a macro)
     - about 500
   * - Signature units
     - 2 x 2,500
   * - Compare control
     - 700
   * - Log, 10 entries
     - 5,300
   * - Replay and trace
     - 1,300
   * - APB and CDC
     - 1,500
   * - Feed-through
     - 300
   * - Total synthesized
     - about 17,500, about 31,000 as placed

``LOG_ENTRIES`` in ``lsc_pkg`` is the parameter that moves the size most. It
may be set from 4 to 10 without any change of throughput, and it was set from
the cell count of the first synthesis and placement (run r5). With 8 entries
the block had 25,119 cells placed and 28,335 after a first clock tree and hold
repair, of which 1,672 were clock buffers of a tree not yet tuned. An entry
costs about 550 cells (196 flops, their read multiplexer and clock gate), so
10 entries give about 29,400 and come nearest the planned 31,000 without
passing it. ``LOG_ENTRIES`` is therefore 10.

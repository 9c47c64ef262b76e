Run r29: the global-route estimate's pin stubs, and repairs on the Steiner estimate
===================================================================================

Review item R6-3 (finding 3 of release 1.4) holds the global-route
estimate against sign-off's parasitics. On release 1.4's block the worst
path before closure, a chain of 37 buffers on short nets, read -0.822 ns
in the estimate and -0.402 ns from sign-off's parasitics, and a two-pin net
under 2 fF of extracted wire got 2.39 fF in the estimate against 0.99 fF.
Two attempts had been made (the layer RC from extraction, fresh global
routes after each repair). Run r29 is the third: it traces the offset to
its cause and tries repairs at global route on the placement (Steiner)
estimate.

The cause: stubs to the gcell centres
-------------------------------------

``make estimate-stubs`` (``scripts/estimate_stubs.tcl`` and
``scripts/estimate_stubs.py``, added with this run) sets the wire
capacitance of each two-pin net in the estimate and in sign-off's SPEF
beside two lengths: pin to pin, and from each pin to the centre of its
gcell plus the distance between the two centres. It was run on release
1.4's globally routed block (``base/5_1_grt.odb`` of the clean build of
587ae4c) with the net tables of ``make compare-parasitics`` (the global
estimate on that block, sign-off's slow SPEF of the routed block before
closure). The gcell grid stored in the database is 7.2 um square (306 by
220 gcells).

.. list-table:: Two-pin nets under 2 fF of extracted wire (7,254 of 19,058)
   :header-rows: 1

   * - Class
     - Nets
     - Estimate
     - Extracted
     - Pin to pin
     - Pins to centres
     - Between centres
   * - Both pins in one gcell
     - 2,842
     - 1.561 fF
     - 0.779 fF
     - 3.65 um
     - 6.91 um
     - 0
   * - Pins in two gcells
     - 4,412
     - 2.929 fF
     - 1.118 fF
     - 6.09 um
     - 7.32 um
     - 8.38 um

On these nets the estimate follows the length through the gcell centres
(0.190 fF/um, correlation 0.80, within the layer capacitance of Metal2 to
Metal5 in ``flow/setup.tcl``, 0.181 to 0.213 fF/um) and not the
pin-to-pin length (correlation 0.39), while extraction follows the pin-to-pin length
(0.178 fF/um, correlation 0.74). Over all two-pin nets the two agree
(0.207 and 0.210 fF/um), since the stubs add about 7 um to a net whatever
its length. The tool's public source agrees (read, not run:
``MakeWireParasitics::makeParasiticsToPin`` of OpenROAD's global router
and ``dbBlock::getGCellTileSize``): the estimator joins each pin to its
gcell's centre on the layer above the pin, so a net inside one gcell is a
star through that centre, and the gcell is 15 track pitches of the median
of Metal2 to Metal4 (0.48 um here, so 7.2 um), with no setting. The flow can only shrink it by changing
the routing tracks, which the routing itself depends on. On a chain of
buffers on short nets each stage carries about 1.4 fF too much, about
10 ps a stage at the slow corner.

The trial: repairs at global route on the Steiner estimate
----------------------------------------------------------

``flow/route.tcl`` now takes ``LSC_GRT_PARASITICS`` (``global_routing``,
the default, or ``placement``): the parasitics that its repairs read. On
release 1.4's block the placement estimate was much nearer sign-off than
the global one (710 endpoints, ``make compare-parasitics``):

.. list-table:: Estimate minus sign-off, worst path of each endpoint, release 1.4's block before closure
   :header-rows: 1

   * - Estimate
     - Worst path
     - Median
     - 10% / 90%
     - Mean gap
   * - Global route
     - -0.822 against -0.402 ns
     - -0.132 ns
     - -0.320 / -0.017 ns
     - 0.160 ns
   * - Placement (Steiner)
     - -0.352 against -0.402 ns
     - +0.014 ns
     - -0.072 / +0.082 ns
     - 0.058 ns

Run r29 rebuilt release 1.4's block from its clock tree (the release
build's ``4_cts.odb`` and the stages before it) with ``make final
VARIANT=r29 THREADS=6 LSC_GRT_PARASITICS=placement``: global route, the
repairs of ``flow/route.tcl`` on the placement estimate, detailed routing,
closure and fill, then ``signoff run --only timing,electrical`` on
``r29_closed``. The flow's own repair inside the global-route step, ahead
of ``flow/route.tcl``, still reads the global estimate, as in the release.

* ``flow/route.tcl`` read +0.23 ns at its start and did no setup repair
  (its margin is 0.2 ns); the long-wire repair inserted 542 buffers (1,400
  in the release), and no rebuffer chain was built (the closure found 1
  cell against the release's 41). Global route ended without overflow.
* Detailed routing took 51 minutes on 6 threads (77 minutes on 8 in the
  release) and ended with 0 violations.
* The closure read +0.01 ns from sign-off's parasitics before its repair
  (the release: -0.40 ns), buffered 64 SRAM outputs, added 2 hold buffers
  and rerouted 205 nets.

.. list-table:: Sign-off, slow corner
   :header-rows: 1

   * - Figure
     - Run r29
     - Release 1.4
   * - Setup, after closure
     - +0.001 ns
     - +0.150 ns
   * - Hold
     - +0.047 ns
     - +0.044 ns
   * - Electrical check
     - FAIL: 2 SRAM pins over their 0.595 ns limit
       (``u_ring0.gen_bank[3].u_ram.u_sram/A_ADDR[7]`` 0.640 ns,
       ``u_ring1.gen_bank[3].u_ram.u_sram/A_ADDR[7]`` 0.602 ns)
     - pass
   * - Placed cells, repair / hold buffers
     - 33,486; 10,175 / 509
     - 34,365; 11,064 / 568
   * - Estimate at global route against sign-off before closure, worst path
     - global -0.331, placement +0.355, sign-off +0.007 ns
     - global -0.822, placement -0.352, sign-off -0.402 ns

Over r29's endpoints the placement estimate is again the nearer one
(median +0.046 ns, mean gap 0.083 ns, against -0.143 and 0.181 ns for
the global one), but on the worst path it is 0.35 ns optimistic. That
path (``u_ring1.write_count[2]`` to the ``A_MEN`` pins of ring 1's SRAMs
after closure, ``u_compare.compare_pointer[3]`` to ring 0's ``B_MEN``
before it) fans out to the SRAM banks over wires of 180 to 266 fF that
run round the macros, which a Steiner tree does not see. With no setup
repair at global route, the closure started 0.01 ns from failing and ended
at +0.001 ns after its reroute.

Verdict
-------

Not kept: ``LSC_GRT_PARASITICS`` stays at ``global_routing``, so the flow
builds release 1.4's block unchanged. Neither estimate is within 0.1 ns of
sign-off on the worst path of both blocks: the global one is pessimistic
on short nets (the stubs above), the Steiner one optimistic on long nets
round the macros. Review item R6-3 stays open after three attempts, with
its best figure from run r21 (-1.026 ns at global route against -1.040
ns) and the release's -0.822 against -0.402 ns.

Files
-----

``runs/r29_final.png`` is ``make final-report VARIANT=r29`` of
``r29_closed``. Run on this machine and not committed: the database, the
sign-off folder and the net tables.

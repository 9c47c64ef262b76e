run,variant,stage,setup_wns_ns,setup_tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,placed_cells,note
r1,r1,global place,-5.32,-38258,-0.58,,,,,,test pins timed on pclk too; crossing bound spent by the input delay
r1,r1,global place,0.60,0,-0.58,,,,,,same placement timed with test pins on clk_core only
r1,r1,detailed place,,,,,,,,,legalizer failed on 333 flops in partial channel keep-outs
r1,r1,detailed place,,,-0.60,6,,495002,54.7,25553,channel keep-outs dropped before legalizing; setup not read (old SDC)
r2,base,global place,0.59,0,-0.58,,,,,,checks and sign-off early pass
r2,base,detailed place,0.48,0,-0.58,203,,482572,54.4,24985,vertical overflow in the spine at y 600 to 800 um
r3,r3,global place,0.47,0,,,,,,,PLACE_DENSITY 0.50 and routability mode off
r3,r3,detailed place,0.18,0,-0.62,0,,484158,54.4,25119,spine overflow gone; worst path test_mode recovery in the flow only
r4,base,global place,0.47,0,,,,,,,make ci from clean in 173 s with checks and sign-off early
r4,base,detailed place,0.18,0,-0.62,0,,484158,54.4,25119,same as r3
r5,base,clock tree,-0.04,-0.1,0.03,,,,,28335,first untuned tree; misses are scan_en into clock gate enables (flow only); 1489 hold buffers
r6,t1,clock tree,0.00,,0.09,,,,,,own SRAM branch 0.84 ns early; 1131 clock buffers; 1222 hold buffers at a 0.1 ns margin
r6,t1,global route,,,,35,,,,,adjustments 0.65/0.5/0.15 overflow at the channel mouths; route stopped
r6,t3,clock tree,0.00,,0.09,,,,,,tree buffer distance 200 um; SRAM branch 0.85 ns early; 1182 hold buffers
r6,t3,global route,-0.86,-3.02,,0,,541540,56.0,,adjustments 0.5/0.3/0.15; worst path a long xnor2_1 wire into u_sig1.reg_crc
r7,r7,clock tree,-0.06,,0.09,,,,,,LOG_ENTRIES 10; SRAM advance 0.86 ns; 1196 hold buffers
r7,r7,global route,-0.42,-0.68,,0,,583583,56.0,,estimate with the platform's Metal5 capacitance
r7,r7,sign-off,-2.42,-91.98,-0.083,0,,583583,56.4,29957,long Metal5 wires unrepaired; 6 clock pins over 150 ps; RTL of 06:29
r8,r8,clock tree,-0.10,,0.09,,,,,,wire capacitance from extraction; 107 stray flops given leaves; 1453 hold buffers
r8,r8,global route,-2.04,-22.07,,0,,608775,57.0,,feed-through and rd_q wires the worst
r8,r8,sign-off,-1.149,-8.81,-0.178,0,,609111,57.1,31656,router 0 violations; lvs ir clocks pass; drc main decks NW.b1 262 only; two extra decks stopped
r9,r9,global route,-1.34,-4.98,,0,,,,,SRAM halo 3 um against NW.b1; stopped in detailed route; not judged
r10,r10,global place,,,,,,,,,fence region for the feed-through stage: GPL-0304 divergence
r10,r10,global route,,,,,,,,,30+30 overflow iterations in the spine (Metal2 0.5) with critical nets first; stopped
r11,r11,global route,-0.43,-0.83,0.05,0,,,58,,Metal2 0.3; SRAM Metal5 pairs every 40 um; critical nets first; last repair from -0.71
r12,r12,global route,0.17,0,0.05,0,,,58,,no critical-nets option; last repair from -0.36; Metal5 usage 12.8%
r12,r12,detailed route,,,,0,0,,58,,antennas 0 after the router's repair
r12,r12_closed,closure,-0.00,0,-0.03,,0,,58,,sign-off parasitics before closure; 8 nets repaired and rerouted
r14,r14,global route,0.16,0,0.05,0,,,58,,committed flow (SRAM Metal5 pairs from 20 um); last repair from 0.03
r14,r14_closed,closure,0.13,0,-0.04,,0,,58.4,33730,sign-off parasitics before closure; 3 buffers and 6 nets rerouted
r14,r14_closed,sign-off,,,,,,,58.4,33730,slack and hold pass; one B_DOUT pin at 64.51 fF against 64; main DRC decks clean
r14,r14_closed2,closure,0.13,0,-0.04,,0,,,,97 SRAM outputs buffered beside their pins; 200 nets rerouted
r14,r14_closed2,sign-off,0.139,0,0.040,0,0,654340,58.4,33813,SIGNOFF OPEN (mutants only); every DRC deck clean; flop skew 0.756 ns
eco,r14 (revision B),sign-off,0.139,0,0.038,0,0,654902,58.4,33849,SIGNOFF OPEN (mutants only); 31 cells added and 135 moved (0.49%); 398 nets rerouted
base,base_closed (release 1.0),sign-off,0.139,0,0.040,0,0,654340,58.4,33813,clean make signoff of 6dd6be3; SIGNOFF OPEN (mutants only); databases equal r14_closed2; --release: SIGNOFF FAIL (mutants)
base,base revision B (release 1.0),sign-off,0.139,0,0.038,0,0,654902,58.4,33849,clean make signoff of 6dd6be3; SIGNOFF OPEN (mutants only); --release: SIGNOFF FAIL (mutants)
r15,e1_closed,sign-off,0.089,0,0.030,0,0,648646,58.3,33478,register tree delayed at the clock port (LSC_TREE_ADVANCE_FLOOR=0.95); clock-tree check passes at both corners; every layout check passes; record fails against release 1.0's figures; not released
r15,e1 (revision B),sign-off,0.098,0,0.029,0,0,,,33516,frozen and equiv pass; 34 added and 135 moved (0.50%); record fails against release 1.0's figures; not released
base,base_closed (release 1.1),sign-off,0.089,0,0.030,0,0,648646,58.3,33478,clean make signoff of dcc5c57 (r15's clock tree by default); SIGNOFF OPEN (mutants only); every own check passes; databases equal r15 (e1_closed); --release: SIGNOFF FAIL (mutants)
base,base revision B (release 1.1),sign-off,0.098,0,0.029,0,0,649256,58.3,33516,clean make signoff of dcc5c57; SIGNOFF OPEN (mutants only); 34 added and 135 moved (0.50%); --release: SIGNOFF FAIL (mutants)
r16,r16_closed,sign-off (parasitics and slack only),-0.314,-0.314,0.032,0,,,58.6,33930,second setup repair after the hold reroute at global route (LSC_FINAL_SETUP_REPAIR=1): estimate -1.04 ns at global route and -0.79 ns from sign-off's parasitics before closure; not adopted
base,base_closed (release 1.2),sign-off,0.111,0,0.042,0,0,648779,58.3,33485,clean make signoff of 705a14e: filled GDS (OpenROAD's fill then the kit's generator) and closure margins for the fill (0.14 setup; 0.02 hold); SIGNOFF OPEN (mutants; density rules AFil.g M1.j M2.j M3.j M2Fil.h TM2.c); with the fill's bound setup +0.061 and hold +0.046; every own check passes
base,base revision B (release 1.2),sign-off,0.111,0,0.043,0,0,649388,58.3,33523,clean make signoff of 705a14e; filled after the ECO; SIGNOFF OPEN (mutants; the same density rules); 34 added and 135 moved (0.50%); with the fill's bound setup +0.061 and hold +0.047
base,base_closed (release 1.3),sign-off,0.111,0,0.042,0,0,648779,58.3,33485,clean make signoff of 9ad56af: own timing-aware metal fill and filler trim for Activ fill; SIGNOFF OPEN (mutants; TM2.c); every other density rule passes; fill bound 0.106 setup and 0.008 hold; with the bound setup +0.081 and hold +0.046; every own check passes
base,base revision B (release 1.3),sign-off,0.111,0,0.043,0,0,649388,58.3,33523,clean make signoff of 9ad56af; filled after the ECO; SIGNOFF OPEN (mutants; TM2.c); 34 added and 135 moved (0.50%); fill bound 0.095 setup and 0.008 hold; with the bound setup +0.081 and hold +0.046
r17,t2,global route (stopped),,,,0,,,,,register tree by region with a trunk of its own for each of 20 parts; layer RC from extraction; transition limits; skew 0.256 ns slow at the tree stage (check); incremental reroute after 1620 long-wire buffers had not ended after 17 minutes; stopped
r18,t3,global route (stopped),,,,0,,,,,stray rule ignores dummy loads; skew 0.168 ns slow and 0.075 ns fast at the tree stage; SRAM advance 0.386 ns at the fast corner (below 0.4); incremental reroute stalled again; stopped
r19,r19,global route (failed),-0.206,,,2,,,,,one trunk up the spine with taps; fresh global routes; skew 0.389 ns at the tree stage (stacked pads); last fresh route ended with 2 overflowing edges and GRT-0116
r20,r20,global route (failed),-0.112,,,1,,,,,balance on legal places with shared gate padding; skew 0.186 ns slow and 0.082 ns fast at the tree stage (check passes); last fresh route ended with 1 overflowing edge and GRT-0116
r21,r21,closure (stopped),-0.98,-25.73,,0,0,,,,r20 from synthesis with fresh routes allowed to overflow; estimate -1.026 ns against -1.040 ns from sign-off's parasitics on the same worst path before closure; routed register skew 0.217 ns slow; feed-through and one SRAM trunk net detoured up to 12 times their span; closure ended at -0.362 ns with 79 transition misses; stopped
r22,r22,global route,-1.59,-26.12,,0,,,,,incremental routes after setup and hold repair: CRC paths detoured to -1.59 ns; stopped in detailed routing
r23,r23,detailed route (stopped),-0.756,-3.10,,0,35,,,,fresh routes with Metal4 and Metal5 at 0.05: no overflow; a 24-cell rebuffer chain on the worst path; detailed routing stalled at 35 violations at the top of the feed-through band; stopped
r25,r25,global route (failed),,,,,,,,,removing 61 rebuffer cells in chains after setup repair at global route: remove_buffers stopped with signal 11 in grt::GlobalRouter::removeNet while the global routes were held; not kept
r24,r24_closed,sign-off (timing; size; placement; routing; power),-0.382,-0.658,0.044,0,0,659308,,34256,Metal4 and Metal5 at 0.10 for the fresh routes; detailed routing clean after 3159 s; closure from -0.40 ns; setup fails only on 2 endpoints behind a 24-cell rebuffer chain (next +0.086); electrical passes with the new limits; make check-clock-tree passes: skew 0.203 ns slow and 0.091 ns fast; SRAM advance 1.081 to 1.274 slow and 0.454 to 0.531 fast; hold buffers 568 (release 1.3: 1493)
r26,r26,global route (failed),-0.316,,,,,,,,the rebuffer chain removal with the global routes cleared first: the same signal 11 in grt::GlobalRouter::removeNet; not kept
r27,r27_closed,sign-off (timing; electrical; size; placement; routing; power),0.150,0,0.044,0,0,658941,,,closure stage removes 41 chained rebuffer cells behind 6 heads before the incremental route (no crash); 266 nets rerouted clean; make check-clock-tree passes with r24's figures; recorded by signoff run --record
base,base_closed (release 1.4),sign-off,0.150,0,0.044,0,0,658941,58.6,34365,clean make signoff of 587ae4c: register tree by region; SDC transition limits 0.75/0.30; layer RC from extraction; fresh global routes with Metal4/Metal5 at 0.10; rebuffer chains removed at closure; SIGNOFF FAIL (drc NW.b at (144.00; 544.32) from the filler trim; open: mutants; TM2.c); record 17 of 17; make check-clock-tree passes (skew 0.203 slow; 0.091 fast); fill bound 0.062 setup and 0.001 hold; with the bound setup +0.105 and hold +0.044
base,base revision B (release 1.4),sign-off,0.142,0,0.043,0,0,659299,58.6,34385,make eco on the release 1.4 block: 15 added; 132 moved; 11 resized (0.43%); SIGNOFF FAIL (drc NW.b at the same place; open: mutants; TM2.c); record 18 of 18; make check-eco-clock-tree passes (skew 0.201 slow); fill bound 0.062 setup and 0.001 hold
r28,r28_closed,sign-off (drc; lvs),,,,,0,,,,closure of the release 1.4 routed block rebuilt with mend_well_gaps (commit 0495c6c): one NWell gap of 0.48 um mended at (143.52; 544.32); DRC (862 rules with density) has TM2.c alone; NW.b gone; LVS passes; timing and revision B not run
r29,r29_closed,sign-off (timing; electrical),0.001,0,0.047,0,,,57.9,33486,release 1.4 block rebuilt from its clock tree with LSC_GRT_PARASITICS=placement (repairs of flow/route.tcl on the Steiner estimate): no setup repair at global route; 542 long-wire buffers; closure from +0.01; electrical FAIL (2 SRAM A_ADDR pins over 0.595 ns); estimate at global route on the worst path: global -0.331; placement +0.355; sign-off +0.007; not kept
base,base_closed (release 1.4.1),sign-off,0.150,0,0.044,0,0,658941,58.6,34365,clean make signoff of 1c80a03 (release 1.4 with mend_well_gaps in the filler trim): one NWell gap of 0.48 um mended; SIGNOFF OPEN (open: mutants; drc TM2.c); NW.b gone; release bars SIGNOFF FAIL (mutants; TM2.c); record 17 of 17; make check-clock-tree passes (skew 0.203 slow; 0.091 fast); fill bound 0.062 setup and 0.001 hold; densities equal release 1.4's
base,base revision B (release 1.4.1),sign-off,0.142,0,0.043,0,0,659299,58.6,34385,make eco on the release 1.4.1 block: 15 added; 132 moved; 11 resized (0.43%); the same NWell gap mended; SIGNOFF OPEN (open: mutants; drc TM2.c); release bars SIGNOFF FAIL (mutants; TM2.c); record 18 of 18; make check-eco-clock-tree passes (skew 0.201 slow); fill bound 0.062 setup and 0.001 hold
r31,r31_closed,sign-off (timing; electrical),-2.550,,0.055,0,,589224,,30524,release 1.5 flow from release 1.4.1's global placement: built trees for wide nets and SRAM address and enable nets; repeater spacing 1000 um; shared spine taps; no dummy loads; merged sg13g2_buf_4 leaves; advance floor 1.05; SIGNOFF FAIL (slack; electrical; record): read_address[2] tree group across both SRAM columns; diodes took 2 nets to 10 and 12 loads; closure fanout repair left an sg13g2_buf_1 on 552 fF; +0.572 ns without those 6 endpoints; 7609 repair buffers; 1078 clock cells; 70.58 mW (clock 10.45); not kept
r33,r33_closed,sign-off (timing; electrical),-0.825,,0.054,0,,592035,,31033,r31's flow with built-tree groups of 7 cut at the widest gap; 6 branches a spine net; advance floor 1.20: make check-clock-tree passes (1071 clock cells; 1.437 ns past the shared part; skew 0.259 slow; SRAM advance 1.103 to 1.196 slow and 0.444 to 0.495 fast; 10.47 mW); 8090 repair buffers; 70.55 mW; SIGNOFF FAIL (slack; electrical): the closure's fanout repair buffer sg13g2_buf_1 on 207 fF; A_WEN and A_MEN of ring 0 banks 0 and 1 at 1.53 ns; not kept
r34,r34_closed,sign-off --only (timing; electrical; clocks; power),0.303,,0.054,0,,,,,closure stage again on r33's routed block with its inserted buffers sized for their estimated wire (28 sized up): slack and clocks pass; electrical FAIL on 2 SRAM B_ADDR[5] pins (0.688 and 0.669 ns against 0.595) from a built-tree leaf across both columns; 70.56 mW; fill; DRC; LVS; IR; revision B not run
r34,r34 revision B,sign-off --only (timing; electrical; frozen; power),0.301,,0.053,0,,592483,,31038,make eco on r34's block for the record: frozen passes; ECO share 0.49% (31 added; 135 moved; 10 resized); electrical FAIL on the same 2 SRAM B_ADDR[5] pins; 70.73 mW; figures recorded in runs/signoff.csv
r35,r35,global route,0.14,0.00,0.01,0,,589661,,30749,flow of c658c96 at global route (census with the placement estimate): 274 of the worst 100 paths per group over 6 repeaters in series; 8026 repair buffers; 483 hold buffers
r36,r36,global route,-0.04,-0.04,0.03,0,,591220,,30817,built trees with spread levels and their own repeaters on edges over 950 um: 65 paths over 6 repeaters (58 beyond length and levels); worst path a 28-cell rebuffer chain of the setup repair; 6 threads from r35's global placement; not kept
r37,r37,global route,0.20,0.00,0.00,0,,592655,,30890,r36 with leaf groups over 900 um cut: 73 paths over 6 repeaters (17 beyond length and levels: reset tree 7 for 6 and read enable 7 for 5); 577 hold buffers; not kept
r38,r38,global route,0.10,0.00,0.04,0,,587098,,30597,r37 with the trees' nets kept from the repairs up to the antenna repair on the global routes; stage script's repairs off: 0 paths over 6 repeaters (most 5 asynchronous and 6 clk_core); 7863 repair buffers; 560 hold buffers
r39,r39_closed,sign-off (stopped before DRC and revision B),0.698,,0.019,0,,,,,flow of f575353 (run r38's) whole: slack; clocks; LVS; IR pass; electrical FAIL (82 SRAM address pins over their 0.595 ns limit; worst 0.762 ns; leaves placed from the macros' centres and kept from the repairs); antenna FAIL (1 net); flow taken back out
r40,base_closed,clean make signoff of c658c96,0.292,,0.051,0,1,592759,56.6,30996,SIGNOFF FAIL both revisions on electrical (sg13g2_buf_1 chain head on scan enable's tree; 9 pins at 1.24 ns) and record (excepted_endpoints 9682 against 9690); fill bound 0.196 ns over the 0.14 ns margin; clock 1068 cells; 1.426 ns past the shared part; 10.45 mW; 8116 repair buffers; 70.54 mW; revision B +0.223 ns; ECO share 0.46%
r41,r41_closed,sign-off --only (parasitics; electrical; slack; clocks),0.292,,0.051,0,,,,,closure stage of 9058393 (chain heads sized) on r40's routed block: electrical 19 of 19
r42,r42_closed,whole sign-off,0.292,,0.051,0,1,592792,56.6,30996,flow of 5d3f12e on r40's routed block (closure with chain-head sizing; fill setup margin 0.21): SIGNOFF FAIL on record alone (excepted_endpoints 9682 against run r34's 9690); mutants and TM2.c open; electrical passes; fill bound 0.1955 ns passes; figures recorded in runs/signoff.csv
r42,r42 revision B,whole sign-off,0.226,,0.052,0,1,593046,56.6,31012,make eco on r42's block: SIGNOFF FAIL on record alone; frozen passes; ECO share 0.46%; fill bound 0.1821 ns; figures recorded in runs/signoff.csv
rel1.5,base_closed,clean make signoff of eb7d22c (release 1.5),0.292,,0.051,0,1,592792,56.6,30996,SIGNOFF OPEN (mutants; TM2.c); make release SIGNOFF FAIL (the pending items); record check 17 of 17 against run r42; electrical passes; 1068 clock cells; 1.426 ns past the shared part; skew 0.253 ns; 10.45 mW clock; 8116 repair buffers; 163 paths over the repeater criterion (missed); 70.54 mW; fill bound 0.1955 ns; 117 minutes; record runs/release_1_5.rst
rel1.5,base revision B,clean make signoff of eb7d22c (release 1.5),0.226,,0.052,0,1,593046,56.6,31012,SIGNOFF OPEN (mutants; TM2.c); make release SIGNOFF FAIL (the pending items); record check 18 of 18; frozen passes; ECO share 0.46%; fill bound 0.1821 ns; check-eco-clock-tree passes (skew 0.254 ns)
r43,base_closed,whole sign-off,0.501,,0.075,0,1,598295,56.8,31441,spare cells (21 groups; 466 cells; 6655 um2; farthest flop 344 um): SIGNOFF FAIL on record alone (setup and excepted endpoints moved); 1064 clock cells; 1.437 ns past the shared part; skew 0.264 ns; 10.50 mW clock; 70.79 mW; fill bound 0.2226 ns over the 0.21 ns margin; record runs/r43.rst
r43,base revision B,whole sign-off,0.504,,0.074,0,1,598529,56.8,31455,make eco on r43's block: SIGNOFF FAIL on record alone; frozen passes; ECO share 0.45%; fill bound 0.2214 ns over the 0.21 ns margin
r44,base revision C,whole sign-off (partial),-1.339,,,0,,598295,56.8,31441,metal-only ECO on r43's base: 15 delta cells and 3 flops on spares; 41 changed nets routed with 8 held nets released (10 violations with none); equiv; rtl; crossings; frozen; antenna and LVS pass; electrical fails (fold's tree root tapped: 37 pins over 0.75 ns; fanout 9); setup -1.339 ns; record runs/r44.rst
r44,r44,detailed route,,,,,,,,,Metal2 keep-outs above the open spare pins: 358 violations after 6 iterations (290 tie nets against the keep-outs); stopped; keep-outs taken out
r45,r45_closed,closure and fill,,,,,,,,,r43's routed block closed again with the 0.24 ns fill margin: fill bound 0.2214 ns setup and 0.0066 ns hold within the margins (make check-fill-timing passes)
r46,base_closed,whole sign-off (partial),0.511,,-0.013,0,,,,,release 1.6 candidate of e2e8958 (spares with the APB groups): hold -0.0126 ns at ft_in[9] (closure's stale wire of a split net; review R8-17); the build was lost with its machine before the rest was read; record runs/release_1_6.rst
r47,base_closed,whole sign-off,0.511,,-0.013,0,1,599100,56.8,31483,clean make signoff of 46200c7: SIGNOFF FAIL on slack (hold -0.0126 ns at ft_in[9]) and record; every other check passes; revision C's frozen check failed on the old spare names; record runs/release_1_6.rst
r48,base_closed,closure and whole sign-off,0.511,,0.029,0,1,599106,56.8,31484,closure of fb59da8 on r47's routed block: SIGNOFF FAIL on record alone (release 1.5's rows); mutants and TM2.c open; 1075 clock cells; 1.417 ns past the shared part; skew 0.290 ns; 10.52 mW clock; 70.84 mW; fill bound 0.1907 ns; 8055 repair buffers; 116 paths over 6 repeaters; figures recorded in runs/signoff.csv
r48,base revision B,whole sign-off,0.513,,0.029,0,1,599356,56.8,31501,make eco on r48's block: SIGNOFF FAIL on record alone; frozen passes; ECO share 0.45%; figures recorded in runs/signoff.csv
r48,base revision C,sign-off for the record,0.076,,0.029,0,,599106,56.8,31484,make revc of fb59da8 on r48's base: setup +0.0758 ns through a nor2_1 spare driving 180 um (review R8-18); 40 changed and 6 released nets; superseded by r49
r49,base revision C,sign-off for the record,0.511,,0.029,0,,599106,56.8,31484,make revc of 30e9423 on r48's base (weak spares buffered beyond 120 um): +0.528 ns through the new logic; 42 changed and 5 released nets; check-revc-hold: 2 endpoints gained over 5 ps; figures recorded in runs/signoff.csv
r50,base_closed,rebuild and partial sign-off,0.511,,0.029,0,,,56.8,,rebuild of release 1.6 flow inputs at a078c9f: setup hold and power equal to release 1.6; shift setup +0.511 ns; IR 0.12% VDD (1.43 mV) and VSS (1.50 mV); utilization at floorplan 53.1%; port slacks ft_in +1.285 ft_out +1.645 apb +5.243/+8.458 ns; DRC LVS and revisions B and C not run
r51,base_closed,sign-off of revisions A and B,0.644,,0.028,0,1,606255,57.0,32719,SRAM antenna diodes (flow/diodes.tcl) from the tree stage of a rebuild of release 1.6; strict antenna count 8 markers on 2 gates (a hold cell on port c1_ret_rec0[82] at 203.9); release 1.6 rebuilt: 55 markers on 11 gates up to 243.8; superseded by r52
r52,base_closed,sign-off for the record,0.644,,0.029,0,1,609608,57.1,33335,r51's routed block closed again with 616 port diodes; strict antenna count no marker on A B and C; A and B SIGNOFF OPEN (mutants TM2.c); B setup +0.645 ECO share 0.42%; C 46 rerouted against 42 changed and its sign-off not ended when recorded
r53,base,global route (stopped),,,,,,,,,repair of every diode net on a fresh global route before each round: 90 23 10 and 9 buffers in four rounds; stopped before detailed routing
r54,base_closed,sign-off (lost),,,,,,,,,84af29b from the tree stage of r52 on a machine replaced before its work landed; build lost; superseded by r56
r55,base_closed,sign-off (lost),0.542,,0.020,0,1,609484,57.1,33355,make final of 8eb3ec5 from synthesis on a machine replaced before its work landed; build lost; same figures as r56 wherever both read one
r56,base_closed,sign-off for the record,0.542,,0.020,0,1,609484,57.1,33355,make final THREADS=8 of 8eb3ec5: census 116; strict antenna no marker on A B and C; A B C SIGNOFF OPEN (mutants TM2.c); B setup +0.542 ECO share 0.42% fill bound 0.2669 over 0.24; C setup +0.515 fill bound 0.2744 over 0.24 47 rerouted against 42 changed hold comparison 1 gain of 6.6 ps; views pass; release bars FAIL on mutants and TM2.c

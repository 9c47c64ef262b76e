# Timing closure on the routed block

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Time the block with sign-off's own parasitics
proc read_signoff_parasitics {} {
  read_spef -corner slow $::env(CLOSURE_SPEF_DIR)/slow_1p08V_125C.spef
  read_spef -corner fast $::env(CLOSURE_SPEF_DIR)/fast_1p32V_m40C.spef
}
read_signoff_parasitics

# The port budgets count from the register nearest the mean clock arrival.
# The written SDC fixed that register at the clock tree stage, on estimated
# wires, so the constraints are read again here, on the clock tree and
# parasitics that sign-off will time. (On the release 1.6 candidate the
# registers picked at the two stages arrive within 1 ps of each other at the
# fast corner; the hold miss at ft_in[9] came from the stale wire above.)
set ::clock_tree_built 1
read_sdc $::env(LSC_SDC)
set_propagated_clock [all_clocks]
puts "closure: port budgets from [join [lsort [array names ::clock_arrival::chosen]] {, }]"
puts "closure: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# Note every cell as it stands, to find the nets that repair touches
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Remove the chains of rebuffer cells that setup repair at global route
# strings on a side path: each cell driven by another rebuffer cell alone,
# and standing within CLOSURE_CHAIN_SPAN um of it, is pure delay (run r24:
# 36 buf_2 side by side, 4.2 ns, on the worst path). This is done before
# the incremental global route starts, since remove_buffers crashes in the
# router's net callback (runs r25, r26); the nets that keep the chains'
# heads are then marked for the router by reconnecting a load, and
# unrouted below with the other touched nets.
set chained {}
set heads {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
    continue
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq {} || ![string match rebuffer* [$driver getName]]
      || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) > [dbu $::env(CLOSURE_CHAIN_SPAN)]} {
    continue
  }
  lappend chained [$inst getName]
  dict set heads [$driver getName] 1
}
set chain_nets {}
if {[llength $chained] > 0} {
  # A chain's head stays, unless it is itself driven by another chain cell
  foreach name $chained {
    dict unset heads $name
  }
  remove_buffers {*}$chained
  foreach name [dict keys $heads] {
    set net [[[$block findInst $name] findITerm X] getNet]
    dict set chain_nets [$net getName] $net
  }
}
utl::info FLW 992 "Removed [llength $chained] chained rebuffer cells behind [dict size $heads] heads"
report_worst_slack -max

# Repair slew and capacitance, then setup, then hold
remove_fillers
global_route -start_incremental
foreach net [dict values $chain_nets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
}

# The nets that the repairs below split or make have no routed wire yet, and
# a net that repair splits keeps its whole old wire in the SPEF: on the
# release 1.6 candidate a wire buffer on ft_in[9]'s net left input617 timed
# here with the 84 fF of the old wire, so this stage read hold +0.080 ns
# where sign-off read -0.013 ns. Every net is estimated from the placement
# first, here after the last edit above (an edit between the estimate and
# repair stops repair with EST-0104), so that repair estimates again each net
# that it touches, and sign-off's parasitics, read again over the estimates,
# stand for every other net.
estimate_parasitics -placement
read_signoff_parasitics
repair_design -slew_margin 10 -cap_margin 10 -verbose

# Buffer each SRAM output beside its pin where the load stands far off.
# Repair leaves the nets that a macro drives, and 226 um of wire took a
# B_DOUT pin over its 64 fF limit. insert_buffer crashes on this flat
# block (makeNewInstName), so the buffer is made by hand.
set buffered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set south [expr {[$inst getOrient] in {R0 MY}}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] < 2} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set far 0
    foreach load [$net getITerms] {
      lassign [$load getAvgXY] found load_x load_y
      if {$load ne $iterm && abs($load_x - $pin_x) + abs($load_y - $pin_y) > [dbu $::env(CLOSURE_MACRO_WIRE)]} {
        set far 1
      }
    }
    if {!$far} {
      continue
    }
    set name "sram_output_buffer_$buffered"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    $buffer setLocation $pin_x [expr {$pin_y + [dbu [expr {$south ? -10.0 : 10.0}]]}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_net"]
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        $load disconnect
        $load connect $output
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    incr buffered
  }
}
utl::info FLW 991 "Buffered $buffered SRAM outputs beside their pins"

# Size the buffers inserted here for their estimated wire. Their nets have
# no extracted parasitics until they are routed, so the timer sees no wire
# on them and repairs nothing there (run r33: a fanout repair buffer
# sg13g2_buf_1 on 207 fF after routing, 1.3 ns edge, setup -0.82 ns). Each
# takes the smallest buffer whose drive resistance (kOhm, slow corner)
# times 1.2 times its net's half perimeter at 0.21 fF/um and 4 fF a pin
# stays under 0.12 ns, as the built trees of flow/wide.tcl do. The heads of
# the removed rebuffer chains are sized the same way: each now drives its
# chain's loads, while sign-off's parasitics still give its net the short
# wire to the next chain cell (run r40, the clean run of c658c96: an
# sg13g2_buf_1 head left on four scan-enable tree buffers and a rebuffer
# cell up to 343 um away, 1.24 ns edges against 0.75 ns).
set sized 0
foreach inst [$block getInsts] {
  if {([dict exists $before [$inst getName]] && ![dict exists $heads [$inst getName]])
      || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  set span [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set load [expr {(1.2 * $span * 0.21 + 4.0 * ([llength $xs] - 1)) / 1000.0}]
  set choice sg13g2_buf_16
  foreach {master resistance} {sg13g2_buf_1 4.36 sg13g2_buf_2 2.18 sg13g2_buf_4 1.09 sg13g2_buf_8 0.547 sg13g2_buf_16 0.274} {
    if {$resistance * $load <= 0.12} {
      set choice $master
      break
    }
  }
  set sizes {sg13g2_buf_1 1 sg13g2_buf_2 2 sg13g2_buf_4 4 sg13g2_buf_8 8 sg13g2_buf_16 16}
  if {[dict get $sizes $choice] > [dict get $sizes [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $choice]
    incr sized
  }
}
utl::info FLW 993 "Sized up $sized buffers of this stage for their estimated wire"
# Sign-off's parasitics leave out the fill, which lives in the GDS alone: the
# bound of its effect (make check-fill-timing) is kept on top of each margin
set setup_margin [expr {$::env(CLOSURE_SETUP_MARGIN) + $::env(CLOSURE_FILL_SETUP_MARGIN)}]
set hold_margin [expr {$::env(CLOSURE_HOLD_MARGIN) + $::env(CLOSURE_FILL_HOLD_MARGIN)}]
utl::info FLW 990 "closure margins: setup $setup_margin ns, hold $hold_margin ns, fill included"
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Put diodes beside the SRAM buffers and any other new gate at an SRAM,
# and split a net that they take over the fanout limit, and no other net
source $::env(LSC_DIODES_TCL)
set added [add_macro_diodes]
for {set round 0} {$added > 0 && $round < 4} {incr round} {
  estimate_parasitics -placement
  read_signoff_parasitics
  if {[repair_macro_diode_fanout -slew_margin 10 -cap_margin 10 -verbose] == 0} {
    break
  }
  set added [add_macro_diodes]
}

# Put a diode beside each gate that an input port drives. The port's driver
# lies in the top and joins only through the top's metal, so the pin and its
# route count alone (run r51: a hold delay cell on c1_ret_rec0[82] at 203.9
# on Metal4).
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set port_diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set gates {}
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq $diode_master} {
      lappend diodes [[$iterm getInst] getLocation]
    } elseif {[$iterm isInputSignal]} {
      lappend gates [$iterm getInst]
    }
  }
  if {[llength $gates] + [llength $diodes] >= 8} {
    utl::warn FLW 1072 "No diode beside the loads of port [$bterm getName], which has [llength $gates] loads"
    continue
  }
  foreach gate $gates {
    lassign [$gate getLocation] x y
    set covered 0
    foreach location $diodes {
      lassign $location diode_x diode_y
      if {abs($diode_x - $x) + abs($diode_y - $y) <= [dbu 20.0]} {
        set covered 1
      }
    }
    if {$covered} {
      continue
    }
    set diode [odb::dbInst_create $block $diode_master "port_diode_$port_diodes"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend diodes [list $x $y]
    incr port_diodes
  }
}
utl::info FLW 1073 "Added $port_diodes antenna diodes beside the loads of input ports"

# Legalize the new and resized cells only, since an upsized cell can overlap its neighbour
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Unroute every net whose pins were added, moved or resized
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name [dict keys $chain_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 990 "Rerouting [dict size $touched] nets"
global_route -end_incremental
global_connect

# Route the touched nets and repair antennas
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_closure_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}

# Fill, clear the long filler-only stretches for Activ fill, and write the
# closed block
filler_placement $::env(FILL_CELLS)
source [file join [file dirname [file normalize [info script]]] .. scripts filler_trim.tcl]
trim_fillers $::env(FILL_CELLS) $::env(RESULTS_DIR)/filler_trim
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

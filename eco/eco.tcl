# Revision B of lsc

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Report the worst setup and hold slack of each budget group at both corners
proc report_budgets {stage} {
  foreach {group side patterns} {
    retirement -from {c0_ret_* c1_ret_*}
    trace_out -to {trc_data* trc_valid}
    trc_ready -from trc_ready
    fault -to fault
  } {
    foreach corner {slow fast} {
      set figures {}
      foreach {check delay} {setup max hold min} {
        set path [lindex [find_timing_paths $side [get_ports $patterns] -path_delay $delay -corner $corner] 0]
        lappend figures $check [format %.3f [get_property $path slack]]
      }
      puts [format "eco: %-30s %-10s %-4s %s" $stage $group $corner $figures]
    }
  }
}

# Time the start from sign-off's parasitics, where there are some. The SPEF
# is read before and after the constraints, as sign-off does, so that the
# port budgets count from the same reference register.
set spef_files {}
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  set path [file join $::env(ECO_SPEF_DIR) $name.spef]
  if {[file readable $path]} {
    dict set spef_files $corner $path
  }
}
proc read_corner_parasitics {files} {
  dict for {corner path} $files {
    read_spef -corner $corner $path
  }
}
if {[dict size $spef_files] == 2} {
  read_corner_parasitics $spef_files
}
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
if {[dict size $spef_files] == 2} {
  read_corner_parasitics $spef_files
  report_budgets "start, sign-off parasitics"
} else {
  utl::warn FLW 1001 "No sign-off parasitics in $::env(ECO_SPEF_DIR), so the start is timed from placement alone"
}
estimate_parasitics -placement
report_budgets "start, estimated"

# Open the routed layout for changes
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Record every cell's master and place, and every net's connections
set start_masters {}
set start_places {}
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
proc connections {net} {
  set found [lmap bterm [$net getBTerms] { $bterm getName }]
  foreach iterm [$net getITerms] {
    lappend found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $found]
}
set start_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set start_nets [$net getName] [connections $net]
  }
}

# Tell buffers and delay cells by their Liberty function
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  if {![info exists ::buffer_masters($master)]} {
    set cell [lindex [get_lib_cells */$master] 0]
    set ::buffer_masters($master) [expr {$cell ne "" && [get_property $cell is_buffer]}]
  }
  return $::buffer_masters($master)
}

proc driven_nets {inst} {
  lmap iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { $iterm getNet } else continue
  }
}

proc loads_of {net} {
  lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { $iterm getInst } else continue }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Move the pins that the revision B pin order places elsewhere, which must be
# the trace port's. The spread is the one that flow/pins.tcl computes.
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set moved_ports {}
foreach group [read_pin_order $::env(ECO_PINS)] {
  lassign $group edge from to pins
  if {$edge in {north south}} {
    set layer Metal2
    set length $die_width
    set pitch 0.48
  } else {
    set layer Metal3
    set length $die_height
    set pitch 0.42
  }
  set count [llength $pins]
  set spacing [expr {($to - $from) * $length / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set pin [lindex $pins $index]
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} {
      utl::error FLW 1002 "Pin $pin of the pin order is no port of the design"
    }
    set along [expr {round(($from * $length + ($index + 0.5) * $spacing) / $pitch) * $pitch}]
    switch $edge {
      south { set location [list $along 0] }
      north { set location [list $along $die_height] }
      west { set location [list 0 $along] }
      east { set location [list $die_width $along] }
    }

    # Leave a pin that already stands at its place, its centre 0.6 um inside the edge
    set box [$bterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch $edge {
      south { set off [expr {abs($x - $along) + $y}] }
      north { set off [expr {abs($x - $along) + $die_height - $y}] }
      west { set off [expr {abs($y - $along) + $x}] }
      east { set off [expr {abs($y - $along) + $die_width - $x}] }
    }
    if {$off < 0.7} {
      continue
    }
    if {![string match trc_* $pin]} {
      utl::error FLW 1003 "Pin $pin stands $off um from its place in the pin order, but only the trace port may move"
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size {0.30 1.20} -force_to_die_boundary
    lappend moved_ports $pin
  }
}
set trace_ports [lsort [lmap bterm [$block getBTerms] {
  if {[string match trc_* [$bterm getName]]} { $bterm getName } else continue
}]]
if {[lsort $moved_ports] ne $trace_ports} {
  utl::error FLW 1004 "The pin order moves [llength $moved_ports] pins, not the [llength $trace_ports] of the trace port"
}
utl::info FLW 1005 "Moved [llength $moved_ports] trace pins to the east edge"

# Find the cells of each trace port: the buffers behind an output and the
# register that drives them, and the buffers in front of the input
set trace_cells {}
set trace_flops {}
foreach pin $moved_ports {
  set bterm [$block findBTerm $pin]
  set cells {}
  if {[$bterm getIoType] eq "OUTPUT"} {
    set driver [driver_of [$bterm getNet]]
    while {$driver ne "" && [is_buffer [$driver getInst]]} {
      lappend cells [$driver getInst]
      set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver eq "" || ![[[$driver getInst] getMaster] isSequential]} {
      utl::error FLW 1006 "Output $pin is not driven by a register through buffers"
    }
    lappend cells [$driver getInst]
    lappend trace_flops [$driver getInst]
  } else {
    set loads [loads_of [$bterm getNet]]
    while {[llength $loads] == 1 && [is_buffer [lindex $loads 0]]} {
      lappend cells [lindex $loads 0]
      set loads [loads_of [[[lindex $loads 0] findITerm X] getNet]]
    }
  }
  dict set trace_cells $pin $cells
}
utl::info FLW 1007 "Found [llength $trace_flops] trace registers and [expr {[llength [concat {*}[dict values $trace_cells]]] - [llength $trace_flops]}] trace port buffers"

# Put each port's cells in the row of its pin, from the core's east edge inwards
set core [$block getCoreArea]
set row_height [[core_site] getHeight]
set rows_bottom [$core yMin]
foreach pin $moved_ports {
  set box [[$block findBTerm $pin] getBBox]
  set row [expr {round(double(([$box yMin] + [$box yMax]) / 2 - $rows_bottom - $row_height / 2) / $row_height)}]
  set y [expr {$rows_bottom + $row * $row_height}]
  set x [$core xMax]
  foreach inst [dict get $trace_cells $pin] {
    set x [expr {$x - [[$inst getMaster] getWidth]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# Collect the plain clock leaves: nets of the clk_core tree with no gate
# between them and the port, whose loads are registers and the tree builder's
# dummy loads
proc clock_port {net} {
  while {![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [set driver [driver_of $net]] eq "" || ![is_buffer [$driver getInst]]} {
    continue
  }
  set passing 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst ne [$driver getInst] && ![[$inst getMaster] isSequential] && [driven_nets $inst] ne ""} {
      set passing 1
    }
  }
  if {$passing} {
    continue
  }
  if {[clock_port $net] eq "clk_core"} {
    lappend leaves $net
  }
}

# Keep on each leaf whose registers all move the one nearest its buffer, so
# that no leaf of the tree is left without a sink
proc distance {inst other} {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] other_x other_y
  return [expr {abs($x - $other_x) + abs($y - $other_y)}]
}
set anchors {}
foreach leaf $leaves {
  set buffer [[driver_of $leaf] getInst]
  set staying 0
  set nearest ""
  foreach inst [loads_of $leaf] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    if {$inst ni $trace_flops} {
      set staying 1
      break
    }
    if {$nearest eq "" || [distance $inst $buffer] < [distance $nearest $buffer]} {
      set nearest $inst
    }
  }
  if {!$staying && $nearest ne ""} {
    lappend anchors $nearest
  }
}

# Hang every other moved register on the nearest plain leaf that stays within
# the fanout limit of 8, its own leaf if that is the nearest
set fanout_limit 8
set retapped 0
foreach flop $trace_flops {
  set clock [$flop findITerm CLK]
  set own [$clock getNet]
  if {$own ni $leaves} {
    utl::error FLW 1008 "Trace register [$flop getName] is not on a plain clk_core leaf"
  }
  if {$flop in $anchors} {
    continue
  }
  set best ""
  foreach leaf $leaves {
    set loads [expr {[llength [loads_of $leaf]] - ($leaf eq $own)}]
    if {$loads >= $fanout_limit} {
      continue
    }
    set leaf_distance [distance $flop [[driver_of $leaf] getInst]]
    if {$best eq "" || $leaf_distance < $best_distance} {
      set best $leaf
      set best_distance $leaf_distance
    }
  }
  if {$best ne $own} {
    $clock disconnect
    $clock connect $best
    incr retapped
  }
}
set trace_leaves [lsort -unique [lmap flop $trace_flops { [$flop findITerm CLK] getNet }]]
set fullest [tcl::mathfunc::max {*}[lmap leaf $trace_leaves { llength [loads_of $leaf] }]]
utl::info FLW 1009 "Moved $retapped of [llength $trace_flops] trace registers to other clock leaves, [llength $anchors] stay as their leaves' last sinks, the fullest of their [llength $trace_leaves] leaves drives $fullest loads"
estimate_parasitics -placement
report_budgets "cells moved, estimated"

# Repair only the logic around the trace port: what feeds and what reads its
# registers, and what trc_ready drives. Every other cell and net, and the
# clock tree, is held with dont_touch for the repairs.
set data_pins [lmap flop $trace_flops { get_pins [$flop getName]/D }]
set output_pins [lmap flop $trace_flops { get_pins [$flop getName]/Q }]
set cone {}
foreach cell [concat [get_fanin -to $data_pins -flat -only_cells] \
  [get_fanout -from $output_pins -flat -only_cells] \
  [get_fanout -from [get_ports trc_ready] -flat -only_cells]] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL"} {
    dict set cone [$inst getName] 1
  }
}

# Open every net that reaches those cells, but no clock net, and every cell
# on an open net, since the resizer buffers a net only when all its cells may change
set open_nets {}
set open_insts {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set insts [lmap iterm [$net getITerms] { $iterm getInst }]
  if {[llength [lmap inst $insts { if {[dict exists $cone [$inst getName]]} { set inst } else continue }]]} {
    dict set open_nets [$net getName] 1
    foreach inst $insts {
      dict set open_insts [$inst getName] 1
    }
  }
}
set held_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $open_insts [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
utl::info FLW 1010 "Repairing [dict size $open_insts] cells and [dict size $open_nets] nets around the trace port"

# Buffer long wires, as the flow's last repair does, then mend setup and hold
repair_design -max_wire_length 400 -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
report_budgets "repaired, estimated"

# Sort the cells into moved, added and resized
set moved [lmap cell [concat {*}[dict values $trace_cells]] { $cell getName }]
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_masters $name]} {
    lappend added $name
  } elseif {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
set removed [llength [lmap name [dict keys $start_masters] { if {[$block findInst $name] eq "NULL"} { set name } else continue }]]

# Legalize the moved, added and resized cells around every other cell, locked
set free [concat $moved $added $resized]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $free && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach entry $locked {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement -verbose

# Take the wires off every net whose cells or pins changed or moved
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set changed [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [connections $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set place [list {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $start_places [$inst getName]] && [dict get $start_places [$inst getName]] ne $place} {
      set changed 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $moved_ports} {
      set changed 1
    }
  }
  if {$changed} {
    odb::dbWire_destroy [$net getWire]
    lappend touched $name
  }
}
utl::info FLW 1011 "Rerouting [llength $touched] nets"

# Route the touched nets again
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}

# Fill as revision A is filled, and reconnect the supplies
filler_placement $::env(FILL_CELLS)
source [file join [file dirname [file normalize [info script]]] .. scripts filler_trim.tcl]
trim_fillers $::env(FILL_CELLS) $::env(RESULTS_DIR)/filler_trim
global_connect

# Check that the macros and the clock tree's cells stand as they did
foreach inst [$block getInsts] {
  set clocking [[$inst getMaster] isBlock]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clocking 1
    }
  }
  if {!$clocking} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $start_masters $name]} {
    utl::error FLW 1012 "Cell $name was added to the clock tree"
  }
  if {[dict get $start_masters $name] ne [[$inst getMaster] getName]
    || [dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    utl::error FLW 1013 "Frozen cell $name was resized or moved"
  }
}

# Write revision B
write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
set diodes [llength [lmap inst [$block getInsts] {
  if {[dict exists $start_masters [$inst getName]] || [[$inst getMaster] isFiller] || [$inst getName] in $added} continue else { set inst }
}]]
puts "eco: moved [llength $moved] cells, added [llength $added] and $diodes antenna diodes, resized [llength $resized], removed $removed"
set new_nets [llength [lmap net [$block getNets] { if {[dict exists $start_nets [$net getName]]} continue else { set net } }]]
puts "eco: retapped $retapped registers, rerouted [llength $touched] nets and routed $new_nets new ones"
puts "eco: wrote $::env(RESULTS_DIR)/6_final.odb, 6_final.def and 6_final.v"

# Time the routed result from its own extraction, at nominal RC at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
read_corner_parasitics [dict create slow $::env(RESULTS_DIR)/6_final.spef fast $::env(RESULTS_DIR)/6_final.spef]
report_budgets "routed, extracted"

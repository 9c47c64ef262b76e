# Placed design report

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
set block [ord::get_db_block]
set stage placed
if {[info exists ::env(REPORT_STAGE)]} {
  set stage $::env(REPORT_STAGE)
}
set out $::env(REPORTS_DIR)/$stage
file mkdir $out

# Time a routed design from its extracted parasitics, the same at both corners
set_propagated_clock [all_clocks]
if {$stage eq "placed"} {
  estimate_parasitics -placement
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/$stage.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $out/$stage.spef
  }
}

# Class of a cell, from its master and name
proc cell_class {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {^spare_[0-9]+_} [$inst getName]]} {
    return spare
  }
  if {[$master isFiller] || [string match *fill* $name] || [string match *decap* $name]} {
    return fill
  }
  if {[string match sg13g2_antenna* $name]} {
    return antenna
  }
  if {[string match sg13g2_*df* $name]} {
    return flop
  }
  if {[regexp {^(clkbuf|clkload|delaybuf|sram_clock|clk_core_)} [$inst getName]]} {
    return clock_buffer
  }
  if {[string match sg13g2_*lgcp* $name]} {
    return clock_gate
  }
  if {[string match sg13g2_tie* $name]} {
    return tie
  }
  if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
    if {[regexp {^_[0-9]+_$} [$inst getName]]} {
      return synthesis_buffer
    }
    if {[regexp {^hold[0-9]} [$inst getName]]} {
      return hold_buffer
    }
    return repair_buffer
  }
  return logic
}

# Count cells and area by class
set classes {macro flop clock_gate tie synthesis_buffer repair_buffer clock_buffer hold_buffer logic antenna spare fill}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
}
set boxes [open $out/boxes.txt w]
foreach inst [$block getInsts] {
  set class [cell_class $inst]
  set master [$inst getMaster]
  incr count($class)
  set area($class) [expr {$area($class) + [um [$master getWidth]] * [um [$master getHeight]]}]
  set box [$inst getBBox]
  puts $boxes "$class [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set kind [expr {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 ? "partial" : "hard"}]
  puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
close $boxes

set placed 0
set report [open $out/cells.txt w]
puts $report [format "%-18s %8s %12s" class cells area_um2]
foreach class $classes {
  puts $report [format "%-18s %8d %12.0f" $class $count($class) $area($class)]
  if {$class ni {fill}} {
    incr placed $count($class)
  }
}
puts $report [format "%-18s %8d" placed $placed]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach class $classes {
  if {$class ne "fill"} {
    set used [expr {$used + $area($class)}]
  }
}
puts $report [format "%-18s %8.1f%%" utilization [expr {100.0 * $used / $core_area}]]
puts $report [format "%-18s %.1f x %.1f um" die [um [$die dx]] [um [$die dy]]]
close $report
puts [exec cat $out/cells.txt]

# Worst paths at each corner
report_worst_slack -max > $out/timing.txt
report_worst_slack -min >> $out/timing.txt
report_tns >> $out/timing.txt
report_checks -path_delay max -group_path_count 5 -format end -sort_by_slack >> $out/timing.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $out/timing.txt
report_checks -path_delay min -group_path_count 5 -format end >> $out/timing.txt
puts [exec head -4 $out/timing.txt]

# Global route for the congestion figures, before routing
if {$stage ne "placed"} {
  exit
}
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $out/congestion.rpt -verbose

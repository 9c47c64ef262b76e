# Floorplan and scan checks

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_ODB) 2_floorplan.sdc
set block [ord::get_db_block]
set ::failures 0
set utilization_tolerance 2.0
set pin_tolerance 0.01

proc fail {message} {
  puts "check_floorplan: FAIL $message"
  incr ::failures
}

# Utilization of the floorplan, cells and macros over the core
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(RESULTS_DIR)/2_floorplan.odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
puts [format "check_floorplan: utilization at floorplan %.1f%%, target %s%% within %.1f" \
  $utilization $::env(FLOOR_UTILIZATION) $utilization_tolerance]
if {abs($utilization - $::env(FLOOR_UTILIZATION)) > $utilization_tolerance} {
  fail [format "utilization %.1f%% is off the target of %s%%" $utilization $::env(FLOOR_UTILIZATION)]
}

# Keep-outs of the floorplan: a halo for each SRAM, closed gaps between backs, thinned channels
set hard 0
set partial 0
foreach blockage [$floorplan_block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    incr partial
  } else {
    incr hard
  }
}
set srams [sram_instances]
set sram_count [expr {[dict size [dict get $srams 0]] + [dict size [dict get $srams 1]]}]
set gaps [expr {2 * (($::floor(strips) - 1) / 2)}]
puts "check_floorplan: $hard hard and $partial partial keep-outs for $sram_count SRAMs"
if {$hard < $sram_count + $gaps || $partial < $gaps} {
  fail "keep-outs missing: $hard hard and $partial partial, expected [expr {$sram_count + $gaps}] and $gaps"
}

# Strips: pins of the lowest face south, then backs and faces alternate, ring 0 mirrored
dict for {ring banks} $srams {
  set column [lsort -real -index 1 [lmap {bank inst} $banks { list $inst [[$inst getBBox] yMin] }]]
  set expected [expr {$ring ? {R0 MX} : {MY R180}}]
  set index 0
  foreach entry $column {
    set inst [lindex $entry 0]
    set orient [$inst getOrient]
    set wanted [lindex $expected [expr {$index % 2}]]
    if {$orient ne $wanted} {
      fail "strip [expr {$index + 1}] of ring $ring, [$inst getName], is $orient, not $wanted"
    }
    incr index
  }
}

# Pins on the edges and spans of the pin order
set die [$block getDieArea]
set checked 0
foreach group [read_pin_order $::env(LSC_PINS)] {
  lassign $group edge from to pins
  foreach pin $pins {
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} {
      fail "pin $pin of the pin order is no port"
      continue
    }
    set box [$bterm getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2}]
    switch $edge {
      south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along [expr {$x / [$die dx]}] }
      north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along [expr {$x / [$die dx]}] }
      west { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [expr {$y / [$die dy]}] }
      east { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along [expr {$y / [$die dy]}] }
    }
    if {!$on_edge || $along < $from - $pin_tolerance || $along > $to + $pin_tolerance} {
      fail [format "pin %s lies at %.3f of the %s edge, off its span %s to %s" $pin $along $edge $from $to]
    }
    incr checked
  }
}
puts "check_floorplan: $checked pins on their edges"

# Routing layers: signals up to Metal5, supplies up to TopMetal1, nothing on TopMetal2
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer Metal5] getRoutingLevel]
if {[[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] > $top_signal} {
  fail "signal routing reaches $::env(MAX_ROUTING_LAYER), above Metal5"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        fail "supply net [$net getName] has a TopMetal2 shape"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $top_signal + 1 : $top_signal}]
      if {$level > $limit} {
        fail "pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}

# Scan: every flop is sg13g2_sdfrbpq_1 with its enable on scan_en, through buffers and hold delay cells
proc port_behind {net} {
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_*df* $master]} {
    continue
  }
  incr flops
  if {$master ne "sg13g2_sdfrbpq_1"} {
    fail "flop [$inst getName] is $master"
  } elseif {[port_behind [[$inst findITerm SCE] getNet]] ne "scan_en"} {
    fail "flop [$inst getName] has its scan enable off scan_en"
  }
}
puts "check_floorplan: $flops scan flops"

# Scan chains, once stitched: follow each from scan_in through buffers to scan_out
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$master eq "sg13g2_sdfrbpq_1" && $pin eq "SCD"} {
        lappend found $inst
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master] && [$iterm isInputSignal]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}
set in_net [[$block findBTerm "scan_in\[0\]"] getNet]
if {[llength [scan_loads $in_net]]} {
  set linked 0
  for {set chain 0} {$chain < 8} {incr chain} {
    set loads [scan_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set length 0
    set last ""
    while {[llength $loads] == 1 && [string match "scan_out*" [lindex $loads 0]] == 0} {
      set last [lindex $loads 0]
      if {[info exists seen($last)]} {
        fail "chain $chain runs into a loop at [$last getName]"
        break
      }
      set seen($last) $chain
      incr length
      set loads [scan_loads [[$last findITerm Q] getNet]]
    }
    if {[llength $loads] != 1 || [lindex $loads 0] ne "scan_out\[$chain\]"} {
      fail "chain $chain ends on [llength $loads] loads after $length flops: [lrange $loads 0 3]"
    } elseif {$last ne "" && [string match *meta* [$last getName]]} {
      fail "chain $chain ends on the synchronizer stage [$last getName]"
    }
    puts "check_floorplan: chain $chain has $length flops"
    incr linked $length
  }
  if {$linked != $flops} {
    fail "chains hold $linked of $flops flops"
  }
}

if {$::failures} {
  puts "check_floorplan: $::failures failures in $::env(CHECK_ODB)"
  exit 1
}
puts "check_floorplan: $::env(CHECK_ODB) passed"

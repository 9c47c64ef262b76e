# Placed design checks

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_ODB) 2_floorplan.sdc
set block [ord::get_db_block]
set ::failures 0

proc fail {message} {
  puts "check_placed: FAIL $message"
  incr ::failures
}

# Read the committed constraints again, so that a name matching nothing is reported here
puts "check_placed: reading [file tail $::env(LSC_SDC)]"
read_sdc $::env(LSC_SDC)

# Report unclocked registers, unconstrained endpoints and loops
puts "check_placed: timing constraints"
foreach problem [sta::check_timing_cmd 0 1 0 1 1 1 0] {
  fail "[lindex $problem 0] [lrange $problem 1 5]"
}

# Check that every SRAM is fixed inside the core, on grid and apart from the others
puts "check_placed: macros"
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name reaches outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "check_placed: [llength $macros] macros"

# Check that every supply pin of every instance is on a supply net
puts "check_placed: supplies"
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "[expr {$unconnected - 10}] more supply pins are not on a supply net"
}

# Check that each supply grid is one piece reaching every SRAM
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "grid $net: $message"
  }
}

if {$::failures} {
  puts "check_placed: $::failures failures in $::env(CHECK_ODB)"
  exit 1
}
puts "check_placed: $::env(CHECK_ODB) passed"

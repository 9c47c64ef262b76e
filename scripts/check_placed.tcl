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

# Check that Metal5 vias land on every Metal4 supply column of every SRAM.
# VDDARRAY! and part of VDD! cover only a band of the macro's height, and
# mirrored strips turn the bands over.
puts "check_placed: SRAM supply columns"
set via_boxes {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "Metal4"} {
        dict lappend via_boxes $net [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
set columns 0
foreach inst $macros {
  set box [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set flip_x [expr {[$inst getOrient] in {MY R180}}]
  set flip_y [expr {[$inst getOrient] in {MX R180}}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [[$iterm getNet] getName]
    set near {}
    foreach via [dict get $via_boxes $net] {
      lassign $via left bottom right top
      if {$left < [$box xMax] && [$box xMin] < $right && $bottom < [$box yMax] && [$box yMin] < $top} {
        lappend near $via
      }
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "Metal4"} {
          continue
        }
        set x_min [expr {[$box xMin] + ($flip_x ? $width - [$shape xMax] : [$shape xMin])}]
        set x_max [expr {[$box xMin] + ($flip_x ? $width - [$shape xMin] : [$shape xMax])}]
        set y_min [expr {[$box yMin] + ($flip_y ? $height - [$shape yMax] : [$shape yMin])}]
        set y_max [expr {[$box yMin] + ($flip_y ? $height - [$shape yMin] : [$shape yMax])}]
        incr columns
        set joined 0
        foreach via $near {
          lassign $via left bottom right top
          if {$left < $x_max && $x_min < $right && $bottom < $y_max && $y_min < $top} {
            set joined 1
            break
          }
        }
        if {!$joined} {
          fail "[$inst getName] [[$iterm getMTerm] getName] column at x [um $x_min] has no via to Metal5"
        }
      }
    }
  }
}
puts "check_placed: $columns SRAM supply columns"

if {$::failures} {
  puts "check_placed: $::failures failures in $::env(CHECK_ODB)"
  exit 1
}
puts "check_placed: $::env(CHECK_ODB) passed"

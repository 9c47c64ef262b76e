# Shared tie cells

set block [ord::get_db_block]
set fanout $::env(TIE_FANOUT)
set row_height [um [[core_site] getHeight]]
set ::tie_count 0

proc tie_cell {master port location} {
  set block [ord::get_db_block]
  set name "tie_[incr ::tie_count]"
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm $port] connect $net
  if {$location ne ""} {
    lassign $location x y
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
  }
  return $net
}

proc centre {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Split each constant net into groups of loads that lie together
foreach driver_net [$block getNets] {
  set driver ""
  foreach iterm [$driver_net getITerms] {
    if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] && [$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  set master [[$driver getInst] getMaster]
  set port [[$driver getMTerm] getName]

  # Sort the loads by owner and place along its edge
  set groups {}
  foreach iterm [$driver_net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lassign [centre [$iterm getBBox]] x y
      dict lappend groups [$inst getName] [list $iterm $x $y]
    } else {
      dict lappend groups cells [list $iterm [$inst getName] 0]
    }
  }
  foreach bterm [$driver_net getBTerms] {
    lassign [centre [$bterm getBBox]] x y
    dict lappend groups ports [list $bterm $x $y]
  }

  dict for {owner loads} $groups {
    set loads [lsort -index 1 [expr {$owner eq "cells" ? "-dictionary" : "-real"}] $loads]
    if {$owner ni {cells ports}} {
      set macro [$block findInst $owner]
      set box [$macro getBBox]
    }
    for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
      set group [lrange $loads $first [expr {$first + $fanout - 1}]]

      # Put the tie beside the middle of its pins, outside the pin halo
      set location ""
      if {$owner ni {cells ports}} {
        set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
        set pin_y [lindex $group 0 2]
        if {abs($pin_y - [um [$box yMin]]) < abs($pin_y - [um [$box yMax]])} {
          set y [expr {[um [$box yMin]] - $::floor(pin_halo) - $row_height}]
        } else {
          set y [expr {[um [$box yMax]] + $::floor(pin_halo)}]
        }
        set location [list $x $y]
      }
      set net [tie_cell $master $port $location]
      foreach load $group {
        set term [lindex $load 0]
        $term disconnect
        $term connect $net
      }
    }
  }

  # Drop the shared driver
  set old_inst [$driver getInst]
  odb::dbInst_destroy $old_inst
  odb::dbNet_destroy $driver_net
}
utl::info FLW 941 "Made $::tie_count tie cells of fanout $fanout at most"

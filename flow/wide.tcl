# Buffer trees for wide nets

proc wide_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Repair buffers that this stage may take out: those of the resizer's repairs
proc wide_repair_buffer {inst} {
  return [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] &&
                [regexp {^(place|wire|max_length|fanout|load_slew|max_cap)[0-9]+$} [$inst getName]]}]
}

# Location of a pin in microns
proc wide_location {term} {
  if {[string match *dbBTerm* $term]} {
    set box [$term getBBox]
  } else {
    set box [[$term getInst] getBBox]
  }
  return [list [wide_um [expr {([$box xMin] + [$box xMax]) / 2}]] [wide_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Cut items {term x y} into about count groups of at most 7, at the widest
# gap along either axis among the cuts that keep the number of groups, or
# that add one group for a gap of 100 um or more. A cut by count alone put
# SRAM pins of both columns in one group (run r31: a read address leaf over
# 2.3 mm of wire, 4.7 ns edges), and so did a cut along the longer side
# only, where the columns' pins face each other across the spine (run r34).
proc wide_partition {items count} {
  set size [llength $items]
  if {$count <= 1 || $size <= 1} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set longer [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set target [expr {$size * double($count / 2) / $count}]

  # Best cut: widest gap, then the longer side, then nearest the even split
  set best ""
  foreach extra {0 1} {
    set best_gap -1.0
    foreach axis [list $longer [expr {3 - $longer}]] {
      set sorted [lsort -real -index $axis $items]
      for {set split 1} {$split < $size} {incr split} {
        set first [expr {int(ceil($split / double($::wide_group)))}]
        set second [expr {int(ceil(($size - $split) / double($::wide_group)))}]
        if {$first + $second > $count + $extra} {
          continue
        }
        set gap [expr {[lindex $sorted $split $axis] - [lindex $sorted [expr {$split - 1}] $axis]}]
        if {$gap > $best_gap + 1e-6 || (abs($gap - $best_gap) <= 1e-6 && $axis == [lindex $best 1]
            && abs($split - $target) < abs([lindex $best 0] - $target))} {
          set best [list $split $axis $sorted]
          set best_gap $gap
        }
      }
    }
    if {$best ne "" && ($extra || $best_gap >= 100.0)} {
      break
    }
    set kept $best
    set kept_gap $best_gap
  }
  if {$best_gap < 100.0 && [info exists kept] && $kept ne ""} {
    set best $kept
  }
  if {$best eq ""} {
    set best [list [expr {max(1, min($size - 1, int(round($target))))}] $longer [lsort -real -index $longer $items]]
  }
  lassign $best split axis sorted
  set first [expr {int(ceil($split / double($::wide_group)))}]
  set second [expr {int(ceil(($size - $split) / double($::wide_group)))}]
  return [concat [wide_partition [lrange $sorted 0 [expr {$split - 1}]] $first] \
                 [wide_partition [lrange $sorted $split end] $second]]
}

# Smallest buffer whose drive resistance (kOhm, slow corner) times its load stays under 0.12 ns
proc wide_master {items x y} {
  set xs [concat $x [lmap item $items { lindex $item 1 }]]
  set ys [concat $y [lmap item $items { lindex $item 2 }]]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  # Wire of a Steiner tree about 1.2 times the half perimeter at 0.21 fF/um, 4 fF a pin
  set load [expr {(1.2 * $span * 0.21 + 4.0 * [llength $items]) / 1000.0}]
  foreach {master resistance} {sg13g2_buf_2 2.18 sg13g2_buf_4 1.09 sg13g2_buf_8 0.547 sg13g2_buf_16 0.274} {
    if {$resistance * $load <= 0.12} {
      return $master
    }
  }
  return sg13g2_buf_16
}

proc wide_connect {term net} {
  if {[string match *dbBTerm* $term]} {
    $term disconnect
    $term connect $net
  } else {
    $term disconnect
    $term connect $net
  }
}

set block [ord::get_db_block]

# Groups of 7, so that each net keeps one load free for an antenna diode,
# which counts against the fanout limit of 8 (run r31: diodes took two
# nets to 10 and 12 loads)
set ::wide_group 7
set wide_limit 64
if {[info exists ::env(LSC_WIDE_NET_SINKS)] && $::env(LSC_WIDE_NET_SINKS) ne ""} {
  set wide_limit $::env(LSC_WIDE_NET_SINKS)
}

# Find the trees: from each net whose driver is no repair buffer through the
# repair buffers that it feeds. The placement repair strings a wide net's
# sinks on chains along its Steiner tree (scan_en: 22 buffers in series in
# release 1.4.1), so such nets get a tree built by place instead.
set wide_trees {}
foreach net [$block getNets] {
  if {[$net getSigType] in {CLOCK POWER GROUND}} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [wide_repair_buffer [$driver getInst]]} {
    continue
  }
  set buffers {}
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[wide_repair_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend buffers $inst
        lappend queue [[$inst findITerm X] getNet]
      } else {
        lappend sinks $iterm
      }
    }
    if {$current ne $net} {
      foreach bterm [$current getBTerms] {
        lappend sinks $bterm
      }
    }
  }
  # Clock nets are the tree builder's, even before it has marked them
  set clock 0
  set sram_control 0
  foreach term $sinks {
    if {[string match *dbBTerm* $term]} {
      continue
    }
    set pin [[$term getMTerm] getName]
    if {[string match *CLK $pin]} {
      set clock 1
      break
    }
    if {[[$term getInst] isBlock] && [regexp {^[AB]_(ADDR|MEN|WEN|REN)} $pin]} {
      set sram_control 1
    }
  }
  if {!$clock && ([llength $sinks] >= $wide_limit || ($sram_control && [llength $sinks] > 8))} {
    lappend wide_trees [list $net $buffers $sinks]
  }
}

set wide_master_count {}
set removed 0
set inserted 0
set number 0
foreach tree $wide_trees {
  lassign $tree net buffers sinks
  incr number
  set name [$net getName]

  # Take the repair buffers out and hang every sink on the net itself
  foreach term $sinks {
    wide_connect $term $net
  }
  foreach inst $buffers {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
    incr removed
  }

  # Group the sinks by sevens, level by level, until one root remains
  set items [lmap term $sinks { concat [list $term] [wide_location $term] }]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [wide_location $driver] driver_x driver_y
  } else {
    lassign [wide_location [lindex [$net getBTerms] 0]] driver_x driver_y
  }
  set level 0
  set built 0
  while {1} {
    incr level
    set root [expr {[llength $items] <= $::wide_group}]
    set groups [expr {$root ? [list $items] : [wide_partition $items [expr {int(ceil([llength $items] / double($::wide_group)))}]]}]
    set next {}
    set index 0
    foreach group $groups {
      incr index
      if {$root} {
        lassign [list $driver_x $driver_y] x y
      } else {
        set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group]}]
      }
      set master [wide_master $group $x $y]
      dict incr wide_master_count $master
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "wide_${number}_${level}_$index"]
      $buffer setLocation [expr {int($x * [$block getDbUnitsPerMicron])}] [expr {int($y * [$block getDbUnitsPerMicron])}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block "${name}_wide_${level}_$index"]
      [$buffer findITerm X] connect $output
      foreach item $group {
        wide_connect [lindex $item 0] $output
      }
      lappend next [list [$buffer findITerm A] $x $y]
      incr built
    }
    set items $next
    if {$root} {
      [lindex $items 0 0] connect $net
      break
    }
  }
  incr inserted $built
  utl::info FLW 990 [format "Wide net %s: %d sinks, %d repair buffers out, tree of %d buffers in %d levels" \
    $name [llength $sinks] [llength $buffers] $built $level]
}
utl::info FLW 991 "Wide nets ($wide_limit sinks or more, or SRAM address and enable nets over 8): [llength $wide_trees], $removed repair buffers out, $inserted tree buffers in ([join [lmap {m c} $wide_master_count { format "%s %d" $m $c }] {, }])"

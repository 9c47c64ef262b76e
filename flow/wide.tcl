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

# Leaf groups that span more than limit um (x plus y) cut in two at their
# widest gap until none does, so that no leaf net from its group's centroid
# runs past the repeater spacing (an SRAM column's 7 address pins span
# about 2,800 um)
proc wide_split_span {groups limit} {
  set result {}
  foreach group $groups {
    set xs [lmap item $group { lindex $item 1 }]
    set ys [lmap item $group { lindex $item 2 }]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $limit && [llength $group] > 1} {
      set result [concat $result [wide_split_span [wide_partition $group 2] $limit]]
    } else {
      lappend result $group
    }
  }
  return $result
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

# Spread a built tree's levels between its root and its sinks, and cut
# each edge between two of its buffers that is still longer than 950 um
# by repeaters of its own, so that no net of the tree has a branch over
# the repeater spacing (1,000 um) for the repairs to chain up. Bottom-up,
# every buffer stands at the centroid of its group, so the root's net ran
# from the driver to the centroids of the largest groups (run r33:
# read_enable's root net crossed 2.4 mm, and the repairs put 6 buffers
# on it in series where its length asks 2). Top-down, a buffer of level k
# now stands 1/k of the way from its parent to its centroid; the leaves
# (k = 1) stay at theirs. Each buffer is then sized for its new net.
# Returns the number of repeaters added.
proc wide_spread {nodes node_level driver_x driver_y number} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spacing 950.0
  set position [dict create]
  set added 0
  foreach node [lsort -integer -decreasing -index 1 $nodes] {
    lassign $node buffer level group
    if {[dict exists $position [$buffer getName]]} {
      lassign [dict get $position [$buffer getName]] px py
    } else {
      # the root, beside the driver
      lassign [list $driver_x $driver_y] px py
    }
    set output [[$buffer findITerm X] getNet]
    set placed {}
    foreach item $group {
      lassign $item term cx cy
      if {![string match *dbBTerm* $term] && [dict exists $node_level [[$term getInst] getName]]} {
        set child [$term getInst]
        set k [dict get $node_level [$child getName]]
        set cx [expr {$px + ($cx - $px) / double($k)}]
        set cy [expr {$py + ($cy - $py) / double($k)}]
        dict set position [$child getName] [list $cx $cy]
        $child setLocation [expr {int($cx * $dbu)}] [expr {int($cy * $dbu)}]
        # Repeaters along the L from the parent to the child, horizontal first
        set dx [expr {$cx - $px}]
        set dy [expr {$cy - $py}]
        set length [expr {abs($dx) + abs($dy)}]
        set count [expr {max(0, int(ceil($length / $spacing)) - 1)}]
        if {$count > 0} {
          set step [expr {$length / ($count + 1)}]
          set from $output
          for {set r 1} {$r <= $count} {incr r} {
            set along [expr {$step * $r}]
            if {$along <= abs($dx)} {
              set rx [expr {$px + ($dx < 0 ? -$along : $along)}]
              set ry $py
            } else {
              set rx $cx
              set ry [expr {$py + ($dy < 0 ? -1 : 1) * ($along - abs($dx))}]
            }
            set master [wide_master [list [list {} [expr {$rx + ($dx < 0 ? -$step : $step)}] $ry]] $rx $ry]
            set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $master] \
              "wide_${number}_r[$child getName]_$r"]
            $repeater setLocation [expr {int($rx * $dbu)}] [expr {int($ry * $dbu)}]
            $repeater setPlacementStatus PLACED
            set to [odb::dbNet_create $block "[$child getName]_rnet_$r"]
            if {$r == 1} {
              lappend placed [list [$repeater findITerm A] $rx $ry]
              [$repeater findITerm A] connect $output
            } else {
              [$repeater findITerm A] connect $from
            }
            [$repeater findITerm X] connect $to
            set from $to
            incr added
          }
          $term disconnect
          $term connect $from
          continue
        }
      }
      lappend placed [list $term $cx $cy]
    }
    set master [wide_master $placed $px $py]
    if {[[$buffer getMaster] getName] ne $master} {
      $buffer swapMaster [[ord::get_db] findMaster $master]
    }
  }
  return $added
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
set nodes {}
set node_level {}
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
    if {$level == 1 && !$root} {
      set groups [wide_split_span $groups 900.0]
    }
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
      lappend nodes [list $buffer $level $group]
      dict set node_level [$buffer getName] $level
      incr built
    }
    set items $next
    if {$root} {
      [lindex $items 0 0] connect $net
      break
    }
  }
  incr built [wide_spread $nodes $node_level $driver_x $driver_y $number]
  set nodes {}
  set node_level {}
  incr inserted $built
  utl::info FLW 990 [format "Wide net %s: %d sinks, %d repair buffers out, tree of %d buffers and repeaters in %d levels" \
    $name [llength $sinks] [llength $buffers] $built $level]
}
# The trees' nets are built to the repeater spacing and sized for their
# wire, so the repairs up to the final global routes leave them alone
# (run r37: the repairs at global route still added 1 to 5 repeaters in
# series on the reset tree's and the SRAM enables' star nets, whose
# Steiner branches ran past 1,000 um); flow/route.tcl clears the mark
# before its antenna repair
set marked 0
foreach inst [$block getInsts] {
  if {[string match wide_* [$inst getName]]} {
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL"} {
      $output setDoNotTouch 1
      incr marked
    }
  }
}
utl::info FLW 996 "Tree nets kept from the repairs: $marked"
utl::info FLW 991 "Wide nets ($wide_limit sinks or more, or SRAM address and enable nets over 8): [llength $wide_trees], $removed repair buffers out, $inserted tree buffers in ([join [lmap {m c} $wide_master_count { format "%s %d" $m $c }] {, }])"

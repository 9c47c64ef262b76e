# Spare cell groups

set block [ord::get_db_block]
set group_count $::env(LSC_SPARE_DENSITY_GROUPS)
set reach $::env(LSC_SPARE_REACH)
set pclk_groups $::env(LSC_SPARE_PCLK_GROUPS)
set tie_fanout $::env(TIE_FANOUT)

# One group: flops first, then gates by input count. The groups of the APB
# unit hold pclk flops besides.
set group_cells {
  flop sg13g2_sdfrbpq_1 2
  pflop sg13g2_sdfrbpq_1 2
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 2
  inv sg13g2_inv_1 2
  xor2 sg13g2_xor2_1 1
  mux2 sg13g2_mux2_1 1
  a21oi sg13g2_a21oi_1 1
  o21ai sg13g2_o21ai_1 1
  and2 sg13g2_and2_1 1
  buf sg13g2_buf_4 1
  delay sg13g2_dlygate4sd3_1 1
  tiehi sg13g2_tiehi 1
  diode sg13g2_antennanp 2
}

# Find the flops and the nets that every flop of a clock shares
proc driven_by_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set reset_count [dict create clk_core {} pclk {}]
set flops [dict create clk_core {} pclk {}]
set scan_enable ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
    continue
  }
  set clock [clock_root $inst]
  if {$clock ni {clk_core pclk}} {
    continue
  }
  dict lappend flops $clock $inst
  set reset [[$inst findITerm RESET_B] getNet]
  if {$reset ne "NULL" && ![driven_by_tie $reset]} {
    set counts [dict get $reset_count $clock]
    dict incr counts [$reset getName]
    dict set reset_count $clock $counts
  }
  if {$scan_enable eq ""} {
    set scan_enable [[$inst findITerm SCE] getNet]
  }
}
foreach clock {clk_core pclk} {
  set counts [lsort -stride 2 -index 1 -integer -decreasing [dict get $reset_count $clock]]
  dict set reset_net $clock [$block findNet [lindex $counts 0]]
  dict set clock_net $clock [[$block findBTerm $clock] getNet]
}

# Place groups by k-means over the flops for the logic density, started from
# the flops farthest apart
set points [lmap inst [concat {*}[dict values $flops]] {
  lassign [$inst getLocation] x y
  list [um $x] [um $y]
}]
set centres [list [lindex $points [expr {[llength $points] / 2}]]]
while {[llength $centres] < $group_count} {
  set farthest ""
  set farthest_distance -1
  foreach point $points {
    lassign $point x y
    set nearest 1e12
    foreach centre $centres {
      lassign $centre cx cy
      set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
    }
    if {$nearest > $farthest_distance} {
      set farthest_distance $nearest
      set farthest $point
    }
  }
  lappend centres $farthest
}

proc nearest_centre {x y centres} {
  set best 0
  set best_distance 1e12
  set index 0
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $index
    }
    incr index
  }
  return [list $best $best_distance]
}

for {set round 0} {$round < 20} {incr round} {
  set sums [lrepeat $group_count {0.0 0.0 0}]
  foreach point $points {
    lassign $point x y
    set index [lindex [nearest_centre $x $y $centres] 0]
    lassign [lindex $sums $index] sx sy count
    lset sums $index [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
  }
  set centres [lmap sum $sums centre $centres {
    lassign $sum sx sy count
    expr {$count ? [list [expr {$sx / $count}] [expr {$sy / $count}]] : $centre}
  }]
}

# Anchor each group on the flop nearest its centre, which is a placeable spot
set anchors {}
foreach centre $centres {
  lassign $centre cx cy
  set best ""
  set best_distance 1e12
  foreach point $points {
    lassign $point x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $point
    }
  }
  lappend anchors $best
}
# Add a group at the farthest flop until every flop lies within the reach
while {1} {
  set farthest 0.0
  set farthest_point ""
  set members [lrepeat [llength $anchors] 0]
  foreach point $points {
    lassign $point x y
    lassign [nearest_centre $x $y $anchors] index distance
    lset members $index [expr {[lindex $members $index] + 1}]
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_point $point
    }
  }
  if {$farthest <= $reach} {
    break
  }
  lappend anchors $farthest_point
}
set group_count [llength $anchors]

# Add the groups of the APB unit, by k-means over its pclk registers, each
# anchored on the register nearest its centre. A register-map change taps
# the APB decode, whose nand3, nor3 and o21ai gates cannot drive a tap
# of 200 um within the transition limit (run r44: 0.90 to 1.03 ns from
# groups 150 to 380 um away), so these groups sit among those gates and
# hold the pclk flops.
set pclk_points [lmap inst [dict get $flops pclk] {
  lassign [$inst getLocation] x y
  list [um $x] [um $y]
}]
set pclk_centres [lrange [lsort -real -index 0 $pclk_points] 0 0]
while {[llength $pclk_centres] < $pclk_groups} {
  set farthest_distance -1
  foreach point $pclk_points {
    set distance [lindex [nearest_centre {*}$point $pclk_centres] 1]
    if {$distance > $farthest_distance} {
      set farthest_distance $distance
      set far $point
    }
  }
  lappend pclk_centres $far
}
for {set round 0} {$round < 20} {incr round} {
  set sums [lrepeat $pclk_groups {0.0 0.0 0}]
  foreach point $pclk_points {
    lassign $point x y
    set index [lindex [nearest_centre $x $y $pclk_centres] 0]
    lassign [lindex $sums $index] sx sy count
    lset sums $index [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
  }
  set pclk_centres [lmap sum $sums centre $pclk_centres {
    lassign $sum sx sy count
    expr {$count ? [list [expr {$sx / $count}] [expr {$sy / $count}]] : $centre}
  }]
}
set pclk_group_list {}
foreach centre $pclk_centres {
  lassign $centre cx cy
  set best ""
  set best_distance 1e12
  foreach point $pclk_points {
    lassign $point x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $point
    }
  }
  lappend pclk_group_list [llength $anchors]
  lappend anchors $best
}
set group_count [llength $anchors]
set members [lrepeat $group_count 0]
foreach point $points {
  set index [lindex [nearest_centre {*}$point $anchors] 0]
  lset members $index [expr {[lindex $members $index] + 1}]
}

# Every pclk flop must lie within the reach of a group with pclk flops too
set pclk_anchors [lmap index $pclk_group_list { lindex $anchors $index }]
set pclk_farthest 0.0
foreach inst [dict get $flops pclk] {
  lassign [$inst getLocation] x y
  set pclk_farthest [expr {max($pclk_farthest, [lindex [nearest_centre [um $x] [um $y] $pclk_anchors] 1])}]
}
if {$pclk_farthest > $reach} {
  utl::error FLW 974 [format "A pclk flop lies %.0f um from the nearest group with pclk flops, over the reach of %.0f um" \
    $pclk_farthest $reach]
}

# Create each group at its anchor for the legalizer to spread
proc spare_tie {prefix number location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] "${prefix}_tie_$number"]
  set net [odb::dbNet_create $block "${prefix}_tie_${number}_net"]
  connect_pin $inst L_LO $net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend ::untouched $inst
  return $net
}

set created 0
set ::untouched {}
for {set group 0} {$group < $group_count} {incr group} {
  set prefix [format spare_%02d $group]
  lassign [lindex $anchors $group] x y
  set location [list [dbu $x] [dbu $y]]
  set apb [expr {$group in $pclk_group_list}]
  set tied {}
  foreach {kind master_name count} $group_cells {
    set master [[ord::get_db] findMaster $master_name]
    if {$kind eq "pflop" && !$apb} {
      continue
    }
    set clock [expr {$kind eq "pflop" ? "pclk" : "clk_core"}]
    # The APB groups hold twice the gates and two buf_4: a register-map
    # change takes about 15 gates there (revision C: 4 inv, 3 nor2, 2 each
    # of a21oi, o21ai and nand2), and its copy that crosses the block and
    # a tap on a net of the APB unit at the fanout limit each take a buf_4
    if {$apb && $kind ni {flop pflop delay tiehi diode}} {
      set count [expr {2 * $count}]
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master "${prefix}_${kind}_$index"]
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      incr created
      if {$kind in {flop pflop}} {
        connect_pin $inst CLK [dict get $clock_net $clock]
        connect_pin $inst RESET_B [dict get $reset_net $clock]
        connect_pin $inst SCE $scan_enable
        set q [odb::dbNet_create $block "${prefix}_${kind}_${index}_q"]
        connect_pin $inst Q $q
        connect_pin $inst SCD $q
        lappend tied [$inst findITerm D]
        continue
      }
      lappend ::untouched $inst
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && $kind ni {diode tiehi}} {
          lappend tied [$inst findITerm [$mterm getName]]
        }
      }
    }
  }

  # Tie the inputs through the group's own tie cells
  set number 0
  for {set first 0} {$first < [llength $tied]} {incr first $tie_fanout} {
    set net [spare_tie $prefix $number $location]
    incr number
    incr created
    foreach iterm [lrange $tied $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
  }
  utl::info FLW 972 [format "Spare group %s at %.1f, %.1f um%s: %d flops within reach, %d tied pins on %d tie cells" \
    $prefix $x $y [expr {$apb ? " with pclk flops" : ""}] [lindex $members $group] [llength $tied] $number]
}
# Connect the supplies before dont_touch locks the gates' pins
global_connect
foreach inst $::untouched {
  $inst setDoNotTouch 1
}
utl::info FLW 973 [format "Created %d spare cells in %d groups; the farthest flop lies %.0f um from its group, the farthest pclk flop %.0f um from a group with pclk flops" \
  $created $group_count $farthest $pclk_farthest]

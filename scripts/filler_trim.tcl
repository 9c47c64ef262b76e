# Filler trim for Activ fill
#
# trim_fillers removes the filler cells from the long stretches of rows that
# hold no logic cell, so that the kit's Activ and GatPoly fill can take their
# place in the GDS (specification, section Fill). scripts/filler_trim.py picks
# the stretches; the Metal1 rails stay, since they are the grid's followpins.

set ::filler_trim_dir [file dirname [file normalize [info script]]]

proc trim_fillers {fillers work} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDefUnits])}]
  file mkdir $work
  set stretches_path [file join $work stretches.txt]
  set remove_path [file join $work remove.txt]

  # Index row segments by height
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [$row getName]]
  }

  # Collect the cells of every segment
  set cells [dict create]
  set filler_count 0
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock]} {
      continue
    }
    set box [$instance getBBox]
    set y [$box yMin]
    if {![dict exists $rows $y]} {
      utl::error FLW 1060 "filler trim: [$instance getName] is not on a row"
    }
    set segment -1
    set index 0
    foreach candidate [dict get $rows $y] {
      if {[$box xMin] >= [lindex $candidate 0] && [$box xMax] <= [lindex $candidate 1]} {
        set segment $index
        break
      }
      incr index
    }
    if {$segment < 0} {
      utl::error FLW 1061 "filler trim: [$instance getName] is not inside a row segment"
    }
    set filler [expr {[$master getName] in $fillers}]
    incr filler_count $filler
    dict lappend cells "$y $segment" [list [$box xMin] [$box xMax] $filler]
  }
  if {$filler_count == 0} {
    utl::error FLW 1062 "filler trim: no filler cell ($fillers) in the block"
  }

  # Write the stretches of filler cells alone
  set out [open $stretches_path w]
  set die [$block getDieArea]
  puts $out [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] \
    [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $out [format "keepout %.3f %.3f %.3f %.3f" [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
      [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
  }
  dict for {y segments} $rows {
    set index 0
    foreach segment $segments {
      lassign $segment row_left row_right row_top row_name
      set key "$y $index"
      incr index
      set members {}
      if {[dict exists $cells $key]} {
        set members [lsort -integer -index 0 [dict get $cells $key]]
      }
      set start $row_left
      set count 0
      set logic 0
      foreach cell $members {
        lassign $cell left right filler
        if {$filler} {
          incr count
          continue
        }
        incr logic
        if {$count > 0} {
          puts $out [format "stretch %s %.3f %.3f %.3f %.3f %d 0" $row_name [expr {$start / $units}] \
            [expr {$left / $units}] [expr {$y / $units}] [expr {$row_top / $units}] $count]
        }
        set start $right
        set count 0
      }
      if {$count > 0} {
        puts $out [format "stretch %s %.3f %.3f %.3f %.3f %d %d" $row_name [expr {$start / $units}] \
          [expr {$row_right / $units}] [expr {$y / $units}] [expr {$row_top / $units}] $count \
          [expr {$logic == 0}]]
      }
    }
  }
  close $out

  # Pick the stretches to clear
  if {![info exists ::env(PYTHON_EXE)]} {
    utl::error FLW 1063 "filler trim: PYTHON_EXE (a Python with the klayout module) is not set"
  }
  set select [file join $::filler_trim_dir filler_trim.py]
  puts [exec $::env(PYTHON_EXE) $select --stretches $stretches_path --remove $remove_path 2>@1]

  # Read the boxes to clear
  set boxes [dict create]
  set box_count 0
  set in [open $remove_path r]
  while {[gets $in line] >= 0} {
    if {[llength $line] != 5 || [lindex $line 0] ne "remove"} {
      utl::error FLW 1064 "filler trim: unparsed line in $remove_path: $line"
    }
    lassign [lmap value [lrange $line 1 end] { expr {round($value * $units)} }] left bottom right top
    dict lappend boxes $bottom [list $left $right $top]
    incr box_count
  }
  close $in

  # Delete the filler cells inside them
  set removed 0
  set removed_area 0.0
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master getName] ni $fillers} {
      continue
    }
    set box [$instance getBBox]
    if {![dict exists $boxes [$box yMin]]} {
      continue
    }
    foreach clear [dict get $boxes [$box yMin]] {
      lassign $clear left right top
      if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMax] <= $top} {
        set removed_area [expr {$removed_area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
        odb::dbInst_destroy $instance
        incr removed
        break
      }
    }
  }
  if {$removed == 0} {
    utl::error FLW 1065 "filler trim: no filler cell was removed"
  }
  utl::info FLW 1066 [format "filler trim: removed %d of %d filler cells in %d stretches, %.0f um2" \
    $removed $filler_count $box_count [expr {$removed_area / $units / $units}]]
  mend_well_gaps $fillers
}

# Where a cleared stretch ends at a cell, the cell's NWell ends 0.24 um past
# it. If the row that shares that NWell (an R0 row and the MX row above it)
# has a cell or filler starting or ending just across the gap, the two wells
# meet only at a corner, and a gap of under 0.62 um breaks NW.b (release 1.4
# run: one marker at (144.00, 544.32) um). Fill each such gap in the lower
# row so that the wells overlap.
proc mend_well_gaps {fillers} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDefUnits])}]
  set extension [expr {round(0.24 * $units)}]
  set space [expr {round(0.62 * $units)}]
  # Rows by height: orientation, top, and the intervals of their segments
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] orient [$row getOrient]
    dict set rows [$box yMin] top [$box yMax]
    dict set rows [$box yMin] site [[$row getSite] getWidth]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
  }
  # Covered intervals of each row, abutting cells merged
  set covered [dict create]
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
      continue
    }
    set box [$instance getBBox]
    dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
  }
  dict for {y intervals} $covered {
    set merged {}
    foreach interval [lsort -integer -index 0 $intervals] {
      lassign $interval left right
      if {[llength $merged] && $left <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], $right)}]
      } else {
        lappend merged [list $left $right]
      }
    }
    dict set covered $y $merged
  }
  set fill_1 [[ord::get_db] findMaster [lindex [lsort $fillers] 0]]
  set fill_2 [[ord::get_db] findMaster [lindex [lsort $fillers] 1]]
  set mended 0
  dict for {y row} $rows {
    set top [dict get $row top]
    if {[dict get $row orient] ne "R0" || ![dict exists $rows $top] || [dict get $rows $top orient] ne "MX"
        || ![dict exists $covered $y] || ![dict exists $covered $top]} {
      continue
    }
    set lower [dict get $covered $y]
    set upper [dict get $covered $top]
    # Gaps [a, b] between an end in one row and a start in the other, with
    # nothing in either row between them
    set gaps {}
    foreach {one other} [list $lower $upper $upper $lower] {
      foreach a [lmap interval $one { lindex $interval 1 }] {
        foreach b [lmap interval $other { lindex $interval 0 }] {
          set well_gap [expr {$b - $a - 2 * $extension}]
          if {$well_gap <= 0 || $well_gap >= $space} {
            continue
          }
          set clear 1
          foreach interval [concat $lower $upper] {
            lassign $interval left right
            if {$left < $b && $right > $a} {
              set clear 0
            }
          }
          if {$clear} {
            lappend gaps [list $a $b]
          }
        }
      }
    }
    foreach gap [lsort -unique $gaps] {
      lassign $gap a b
      set inside 0
      foreach segment [dict get $segments $y] {
        if {$a >= [lindex $segment 0] && $b <= [lindex $segment 1]} {
          set inside 1
        }
      }
      if {!$inside} {
        utl::warn FLW 1068 [format "filler trim: NWell gap at (%.2f, %.2f) um lies outside the rows" \
          [expr {$a / $units}] [expr {$top / $units}]]
        continue
      }
      set x $a
      while {$x < $b} {
        set master [expr {$b - $x >= [$fill_2 getWidth] ? $fill_2 : $fill_1}]
        set instance [odb::dbInst_create $block $master "NWELL_MEND_${mended}_[expr {$x / [dict get $row site]}]"]
        $instance setOrient R0
        $instance setLocation $x $y
        $instance setPlacementStatus PLACED
        set x [expr {$x + [$master getWidth]}]
      }
      utl::info FLW 1069 [format "filler trim: NWell gap of %.2f um mended at (%.2f, %.2f) um" \
        [expr {($b - $a - 2 * $extension) / $units}] [expr {$a / $units}] [expr {$top / $units}]]
      incr mended
    }
  }
  utl::info FLW 1067 "filler trim: $mended NWell gaps mended"
}

# Pin places of the two-pin nets of a globally routed database
#
# Writes, for each signal net with two instance pins and no port, the
# average place of each pin's shapes, the centre of the gcell that holds it
# (from the gcell grid that the global router stored in the database) and
# the number of global-route guides, for scripts/estimate_stubs.py to set beside the global-route estimate and
# sign-off's extraction. Inputs: STUBS_ODB (the database), STUBS_OUTPUT (the
# table). A database without global-route guides stops the script.

set odb_path $::env(STUBS_ODB)
set output $::env(STUBS_OUTPUT)
read_db $odb_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "estimate_stubs: $odb_path has no gcell grid"
}
set die [$block getDieArea]
set grid_x [concat [$grid getGridX] [$die xMax]]
set grid_y [concat [$grid getGridY] [$die yMax]]
puts "estimate_stubs: gcell grid of [expr {[llength $grid_x] - 1}] by [expr {[llength $grid_y] - 1}],\
  first gcell [expr {([lindex $grid_x 1] - [lindex $grid_x 0]) / double($dbu)}] um wide"

# Centre of the gcell that holds a coordinate, from the sorted grid lines
proc gcell_centre {lines value} {
  set low 0
  set high [expr {[llength $lines] - 1}]
  while {$high - $low > 1} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $lines $middle] <= $value} {
      set low $middle
    } else {
      set high $middle
    }
  }
  return [expr {([lindex $lines $low] + [lindex $lines $high]) / 2.0}]
}

set file [open $output w]
puts $file "net\tx1\ty1\tx2\ty2\tcx1\tcy1\tcx2\tcy2\tguides"
set guided 0
set written 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]] != 0} {
    continue
  }
  set places {}
  set centres {}
  foreach iterm $iterms {
    set average [$iterm getAvgXY]
    if {![lindex $average 0]} {
      error "estimate_stubs: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
    }
    lappend places [expr {[lindex $average 1] / double($dbu)}] [expr {[lindex $average 2] / double($dbu)}]
    lappend centres [expr {[gcell_centre $grid_x [lindex $average 1]] / $dbu}] \
      [expr {[gcell_centre $grid_y [lindex $average 2]] / $dbu}]
  }
  set guides [llength [$net getGuides]]
  if {$guides} {
    incr guided
  }
  puts $file "[$net getName]\t[join $places \t]\t[join $centres \t]\t$guides"
  incr written
}
close $file
if {!$guided} {
  error "estimate_stubs: $odb_path has no global-route guides"
}
puts "estimate_stubs: $written two-pin nets, $guided with guides, written to $output"

# What scripts/fill.py needs from the routed database
#
# FILL_KEEPOUTS gets the areas that fill must stay off, one line a box, in um:
#   die X1 Y1 X2 Y2          the block's outline
#   keepout X1 Y1 X2 Y2      a placement keep-out that the floorplan drew (SRAM
#                            halos and the gaps between SRAM backs)
#   pin LAYER X1 Y1 X2 Y2    a shape of a block pin
#
# FILL_METAL gets OpenROAD's metal fill of the block from the platform's fill
# rules (FILL_RULES), FILL_INSET um inside the block's edge, one line a shape:
# LAYER X1 Y1 X2 Y2 in database units (1 nm). The fill is made in this
# session only: the database on disk is never written.

read_db $::env(FILL_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

proc box_um {box} {
  global dbu
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

set out [open $::env(FILL_KEEPOUTS) w]
puts $out "die [box_um [$block getDieArea]]"
set keepouts 0
foreach blockage [$block getBlockages] {
  puts $out "keepout [box_um [$blockage getBBox]]"
  incr keepouts
}
set pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [[$box getTechLayer] getName] [box_um $box]"
      incr pins
    }
  }
}
close $out
if {$keepouts == 0 || $pins == 0} {
  utl::error FLW 960 "fill keep-outs: $keepouts keep-outs and $pins pin shapes in $::env(FILL_ODB)"
}
utl::info FLW 961 "fill keep-outs: $keepouts keep-outs and $pins pin shapes written to $::env(FILL_KEEPOUTS)"

# OpenROAD's fill, on every layer of the platform's rules; fill.py keeps the
# layers that the block fills and drops the shapes in keep-outs and at pins
set inset $::env(FILL_INSET)
set die [$block getDieArea]
set area [list [expr {[$die xMin] / $dbu + $inset}] [expr {[$die yMin] / $dbu + $inset}] \
  [expr {[$die xMax] / $dbu - $inset}] [expr {[$die yMax] / $dbu - $inset}]]
if {[llength [$block getFills]] != 0} {
  utl::error FLW 962 "fill: $::env(FILL_ODB) already holds fill"
}
density_fill -rules $::env(FILL_RULES) -area $area
set out [open $::env(FILL_METAL) w]
set count 0
foreach fill [$block getFills] {
  set box [$fill getRect]
  puts $out "[[$fill getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  incr count
}
close $out
if {$count == 0} {
  utl::error FLW 963 "fill: density_fill made no fill"
}
utl::info FLW 964 "fill: $count shapes of OpenROAD's fill written to $::env(FILL_METAL)"

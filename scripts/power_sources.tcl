# Supply feed points for sign-off

# The top's TopMetal2 straps run east-west at a 150 um pitch, VDD from
# y = 75 um and VSS from y = 150 um. Each crossing with one of the block's
# TopMetal1 stripes of the same net is a feed point.
read_db $::env(RESULTS_DIR)/$::env(SOURCES_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set pitch 150.0
set first(VDD) 75.0
set first(VSS) 150.0
set die_top [expr {double([[$block getDieArea] yMax]) / $units}]

set path $::env(REPORTS_DIR)/power_sources.toml
set file [open $path w]
puts $file "\[power\]"
foreach net {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2.0 / $units}]
      set bottom [expr {double([$sbox yMin]) / $units}]
      set top [expr {double([$sbox yMax]) / $units}]
      for {set y $first($net)} {$y < $die_top} {set y [expr {$y + $pitch}]} {
        if {$y > $bottom && $y < $top} {
          lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y]
        }
      }
    }
  }
  puts $file "sources.$net = \[\n  [join $points ",\n  "],\n\]"
  utl::info FLW 991 "[llength $points] feed points on $net"
}
close $file
utl::info FLW 992 "Wrote $path"

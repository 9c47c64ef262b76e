# Keep-outs around the SRAM strips

proc keep_out {left bottom right top {density ""}} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]]
  if {$density ne ""} {
    $blockage setMaxDensity [expr {100.0 * $density}]
  }
}

# Pins face south in R0 and MY, north in MX and R180
proc pins_south {inst} {
  return [expr {[$inst getOrient] in {R0 MY}}]
}

dict for {ring banks} [sram_instances] {
  set column {}
  dict for {bank inst} $banks {
    lappend column [list $inst [um [[$inst getBBox] yMin]]]
  }
  set column [lmap entry [lsort -real -index 1 $column] { lindex $entry 0 }]

  # Ring every strip with a halo, wider on its pin edge
  foreach inst $column {
    set box [$inst getBBox]
    set south [expr {[pins_south $inst] ? $::floor(pin_halo) : $::floor(halo)}]
    set north [expr {[pins_south $inst] ? $::floor(halo) : $::floor(pin_halo)}]
    keep_out [expr {[um [$box xMin]] - $::floor(halo)}] [expr {[um [$box yMin]] - $south}] \
      [expr {[um [$box xMax]] + $::floor(halo)}] [expr {[um [$box yMax]] + $north}]
  }

  # Close the gaps between backs and thin out the channels between pin edges
  foreach lower [lrange $column 0 end-1] upper [lrange $column 1 end] {
    set left [expr {[um [[$lower getBBox] xMin]] - $::floor(halo)}]
    set right [expr {[um [[$lower getBBox] xMax]] + $::floor(halo)}]
    set bottom [um [[$lower getBBox] yMax]]
    set top [um [[$upper getBBox] yMin]]
    if {![pins_south $lower] && [pins_south $upper]} {
      keep_out $left $bottom $right $top $::floor(channel_density)
    } elseif {[pins_south $lower] && ![pins_south $upper]} {
      keep_out $left $bottom $right $top
    }
  }
}

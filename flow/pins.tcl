# Pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set placed {}

foreach group [read_pin_order $::env(LSC_PINS)] {
  lassign $group edge from to pins
  if {$edge in {north south}} {
    set layer Metal2
    set length $die_width
    set pitch 0.48
  } else {
    set layer Metal3
    set length $die_height
    set pitch 0.42
  }
  set count [llength $pins]
  set spacing [expr {($to - $from) * $length / $count}]
  if {$spacing < 2 * $pitch} {
    utl::error FLW 911 "Pins on the $edge edge from $from to $to stand closer than two tracks"
  }

  # Spread the group over its span, each pin on a track
  for {set index 0} {$index < $count} {incr index} {
    set pin [lindex $pins $index]
    if {[$block findBTerm $pin] eq "NULL"} {
      utl::error FLW 912 "Pin $pin of the pin order is no port of the design"
    }
    set along [expr {round(($from * $length + ($index + 0.5) * $spacing) / $pitch) * $pitch}]
    switch $edge {
      south { set location [list $along 0] }
      north { set location [list $along $die_height] }
      west { set location [list 0 $along] }
      east { set location [list $die_width $along] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size {0.30 1.20} -force_to_die_boundary
    lappend placed $pin
  }
}

# Check that the order covers every port once
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set copies [llength [lsearch -all -exact $placed $name]]
  if {$copies != 1} {
    utl::error FLW 913 "Port $name stands $copies times in the pin order"
  }
}
utl::info FLW 914 "Placed [llength $placed] pins from [file tail $::env(LSC_PINS)]"

# Revision C on spare cells

read_db $::env(REVC_BASE_ODB)
set block [ord::get_db_block]

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set out $::env(REVC_OUT)

# Read the taps and the mapped delta
set taps {}
set file [open $::env(REVC_TAPS)]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lappend taps [split $line "\t"]
}
close $file
set cells {}
set file [open $::env(REVC_CELLS)]
foreach line [split [string trim [read $file]] "\n"] {
  set fields [split $line "\t"]
  set pins {}
  foreach pair [lrange $fields 2 end] {
    lassign [split $pair =] pin net
    dict set pins $pin $net
  }
  lappend cells [list [lindex $fields 0] [lindex $fields 1] $pins]
}
close $file

proc fail {message} {
  puts "metal_eco: FAIL $message"
  exit 1
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Follow buffers back to the cell that drives a net
proc root_driver {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Record each net whose pins change, for the router
set changed {}
set lost {}
proc touch {net {how gained}} {
  if {$net ne "NULL" && $net ne ""} {
    dict set ::changed [$net getName] 1
    if {$how eq "lost"} {
      dict set ::lost [$net getName] 1
    }
  }
}

proc rewire {iterm net} {
  set inst [$iterm getInst]
  set locked [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old lost
    set old_locked [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_locked
  }
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $locked
}

# Spares by type, with their places
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\w+)_(\d+)$} [$inst getName] -> group kind index]} {
    continue
  }
  dict lappend free [[$inst getMaster] getName] $inst
}

proc take_spare {master x y {clock ""}} {
  set best ""
  set best_distance 1e12
  foreach inst [dict get $::free $master] {
    if {$clock ne "" && [clock_of $inst] ne $clock} {
      continue
    }
    lassign [location $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no free spare $master $clock"
  }
  set remaining {}
  foreach inst [dict get $::free $master] {
    if {$inst ne $best} {
      lappend remaining $inst
    }
  }
  dict set ::free $master $remaining
  return $best
}

# Clock port behind a flop, through the clock tree's buffers
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set level 0} {$level < 100} {incr level} {
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Nets that eco/revc/find_taps.py found for the func taps
set found {}
set file [open $::env(REVC_FOUND)]
foreach line [split [string trim [read $file]] "\n"] {
  lassign [split $line "\t"] name net_name
  dict set found $name $net_name
}
close $file

# Resolve the delta's inputs, and the nets that its outputs must drive
set input_net {}
set output_net {}
set known_at {}
set spare_flops {}
foreach tap $taps {
  lassign $tap port kind object
  switch $kind {
    port {
      set bterm [$block findBTerm $object]
      if {$bterm eq "NULL"} {
        fail "no port $object"
      }
      # Tap behind the port's input buffer, so that the port keeps its load
      set net [$bterm getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $loads 0] getInst]
        set net [[$buffer findITerm X] getNet]
        dict set known_at $port [location $buffer]
      } else {
        set box [$bterm getBBox]
        dict set known_at $port [list [um [$box xMin]] [um [$box yMin]]]
      }
      dict set input_net $port $net
    }
    q {
      set inst [find_inst $object]
      dict set input_net $port [[$inst findITerm Q] getNet]
      dict set known_at $port [location $inst]
    }
    func {
      set net [$block findNet [dict get $found $port]]
      if {$net eq "NULL"} {
        fail "no net [dict get $found $port] for $port"
      }
      dict set input_net $port $net
      set driver [root_driver $net]
      dict set known_at $port [location [$driver getInst]]
    }
    d {
      set inst [find_inst $object]
      set d [$inst findITerm D]
      dict set input_net $port [$d getNet]
      dict set known_at $port [location $inst]
      set net [odb::dbNet_create $block "eco_c_[lindex $tap 3]"]
      rewire $d $net
      dict set output_net [lindex $tap 3] $net
      dict set known_at [lindex $tap 3] [location $inst]
    }
    differ {
      # The mismatch enters the register of the raise through one gate
      # with the enable and mask; its third input is the inverted mismatch.
      set inst [find_inst $object]
      set gate [root_driver [[$inst findITerm D] getNet]]
      if {$gate eq ""} {
        fail "no driver of $object"
      }
      set found ""
      foreach iterm [[$gate getInst] getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set root [root_driver [$iterm getNet]]
        if {$root ne "" && [string match sg13g2_a21o_* [[[$root getInst] getMaster] getName]]} {
          set found $root
        }
      }
      if {$found eq ""} {
        fail "no a21o mismatch gate behind [[$gate getInst] getName]"
      }
      puts "metal_eco: mismatch gate [[$found getInst] getName] drives [[$found getNet] getName]"
      set old [$found getNet]
      set net [odb::dbNet_create $block "eco_c_$port"]
      rewire $found $net
      dict set input_net $port $net
      dict set output_net [lindex $tap 3] $old
      dict set known_at $port [location [$found getInst]]
      dict set known_at [lindex $tap 3] [location [$found getInst]]
    }
    spare {
      lassign $tap port kind clock register next reset
      dict set spare_flops $port [list $clock $register $next $reset]
    }
    default {
      fail "unknown tap kind $kind"
    }
  }
}

proc estimate_places {} {
  set ::estimate {}
  for {set round 0} {$round < 20} {incr round} {
    foreach cell $::cells {
      lassign $cell name master pins
      set xs {}
      set ys {}
      foreach {pin net} $pins {
        if {[dict exists $::known_at $net]} {
          lassign [dict get $::known_at $net] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs]} {
        set place [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        dict set ::estimate $name $place
        foreach {pin net} $pins {
          if {![dict exists $::input_net $net] && ![dict exists $::output_net $net]} {
            dict set ::known_at $net $place
          }
        }
      }
    }
  }
}

# Place the delta cells from the taps alone, then each spare flop at the
# mean of the cells on its D and Q, and the cells again with the flops
estimate_places
foreach {port entry} $spare_flops {
  lassign $entry clock register next reset
  set xs {}
  set ys {}
  foreach cell $cells {
    lassign $cell name master pins
    if {![dict exists $estimate $name]} {
      continue
    }
    foreach {pin net} $pins {
      if {$net in [list $port $next]} {
        lassign [dict get $estimate $name] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    fail "no delta cell connects to $register"
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set inst [take_spare sg13g2_sdfrbpq_1 $x $y $clock]
  set original [$inst getName]
  puts [format "metal_eco: %s takes spare flop %s at %.1f, %.1f um" $register $original {*}[location $inst]]
  $inst rename $register
  dict set input_net $port [[$inst findITerm Q] getNet]
  dict set known_at $port [location $inst]
  set net [odb::dbNet_create $block "eco_c_$next"]
  rewire [$inst findITerm D] $net
  dict set output_net $next $net
  dict set known_at $next [location $inst]

  # Tie off the reset of a register that has none, from the group's tiehi
  if {$reset eq "none"} {
    if {![regexp {^spare_(\d+)_} $original -> group]} {
      fail "spare flop $original has no group"
    }
    set tie [find_inst "spare_${group}_tiehi_0"]
    set high [odb::dbNet_create $block "eco_c_${port}_reset_tie"]
    rewire [$tie findITerm L_HI] $high
    rewire [$inst findITerm RESET_B] $high
    puts "metal_eco: $register takes its reset tie from [$tie getName]"
  } elseif {$reset ne "keep"} {
    fail "unknown reset $reset of $register"
  }
}

# Take the nearest free spare of each delta cell's type
set wire_net {}
proc delta_net {name} {
  if {[dict exists $::input_net $name]} {
    return [dict get $::input_net $name]
  }
  if {[dict exists $::output_net $name]} {
    return [dict get $::output_net $name]
  }
  if {![dict exists $::wire_net $name]} {
    dict set ::wire_net $name [odb::dbNet_create [ord::get_db_block] "eco_c_$name"]
  }
  return [dict get $::wire_net $name]
}

estimate_places

set report [open $out/spares_used.tsv w]
puts $report "cell\ttype\tspare\tx_um\ty_um\tfrom_estimate_um"
foreach cell $cells {
  lassign $cell name master pins
  if {![dict exists $estimate $name]} {
    fail "delta cell $name has no place"
  }
  lassign [dict get $estimate $name] x y
  set inst [take_spare $master $x $y]
  lassign [location $inst] sx sy
  puts $report [format "%s\t%s\t%s\t%.1f\t%.1f\t%.0f" $name $master [$inst getName] $sx $sy [expr {abs($sx - $x) + abs($sy - $y)}]]
  foreach {pin net} $pins {
    rewire [$inst findITerm $pin] [delta_net $net]
  }
}
close $report

# Every tie net that lost a pin keeps at least one
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    if {[string match spare_*_tie_*_net $name] && [llength [$net getITerms]] == 1} {
      continue
    }
    fail "net $name has fewer than two pins after the ECO"
  }
}

# Report each changed net's driver and span before routing
set file [open $out/changed_spans.tsv w]
puts $file "net\tdriver\tloads\thalf_perimeter_um"
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  set xs {}
  set ys {}
  set driver ""
  foreach iterm [$net getITerms] {
    lassign [location [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [um [$box xMin]]
    lappend ys [um [$box yMin]]
  }
  set span [expr {[llength $xs] ? [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] : 0}]
  puts $file [format "%s\t%s\t%d\t%.0f" $name $driver [expr {[llength [$net getITerms]] - 1}] $span]
}
close $file

# Drop the wires of the changed nets, for the router. A net that only gains
# a load is routed anew too, since a branch added to its old wires left more
# violations (27 against 10 on run r43's base).
set file [open $out/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $file $name
}
close $file
puts "metal_eco: [dict size $lost] changed nets lost a pin, [expr {[dict size $changed] - [dict size $lost]}] only gained one"
puts "metal_eco: [llength $cells] delta cells on spares, [dict size $spare_flops] spare flops renamed, [dict size $changed] nets changed"

write_db $out/patched.odb
write_def $out/patched.def
write_verilog $out/patched.v
puts "metal_eco: patched database in $out"

# Revision C on spare cells

# The slow corner with sign-off's parasitics of the base, for the slack of
# the mismatch gate's inputs
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(REVC_BASE_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(REVC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(REVC_SPEF)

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

# Inverters between a net and the register that drives it, through buffers
proc inversions_to {net register} {
  set count 0
  for {set level 0} {$level < 50} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      fail "no driver on the way to $register"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr count
    } elseif {![string match sg13g2_buf_* $master]} {
      if {[$inst getName] ne $register} {
        fail "[$inst getName] ($master) drives the way to $register"
      }
      return $count
    }
    set net [[$inst findITerm A] getNet]
  }
  fail "no end on the way to $register"
}

# A net and every copy of it behind buffers, which a tap may take instead
proc buffer_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set copy [[$inst findITerm X] getNet]
        if {$copy ne "NULL" && [lsearch -exact $copies $copy] < 0} {
          lappend copies $copy
        }
      }
    }
  }
  return $copies
}

proc input_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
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
    # As eco/revc/assign_spares.py does, a pin under the base's Metal2
    # counts as 200 um more
    set closed 0
    if {[info exists ::blocked_pins] && [dict exists $::blocked_pins [$inst getName]]} {
      set closed [llength [split [dict get $::blocked_pins [$inst getName]] ,]]
    }
    set distance [expr {abs($sx - $x) + abs($sy - $y) + 200.0 * $closed}]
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
set tap_candidates {}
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
      dict set tap_candidates $port [buffer_copies $net]
    }
    q {
      set inst [find_inst $object]
      dict set input_net $port [[$inst findITerm Q] getNet]
      dict set known_at $port [location $inst]
      dict set tap_candidates $port [buffer_copies [[$inst findITerm Q] getNet]]
    }
    func {
      set net [$block findNet [dict get $found $port]]
      if {$net eq "NULL"} {
        fail "no net [dict get $found $port] for $port"
      }
      dict set input_net $port $net
      set driver [root_driver $net]
      dict set known_at $port [location [$driver getInst]]
      dict set tap_candidates $port [buffer_copies $net]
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
      # with the enable and mask; one of its inputs comes from the a21o
      # mismatch gate X = (A1 & A2) | B1, whose B1 must be the inverted fold
      lassign $tap port kind object patched fold_register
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
      set mismatch [$found getInst]
      set inversions [inversions_to [[$mismatch findITerm B1] getNet] $fold_register]
      if {$inversions % 2 != 1} {
        fail "B1 of [$mismatch getName] is not the inverted $fold_register"
      }
      set best_pin ""
      set best_slack -1e9
      foreach pin {A1 A2} {
        set path [find_timing_paths -through [get_pins "[$mismatch getName]/$pin"] -path_delay max]
        set slack [get_property $path slack]
        puts [format "metal_eco: mismatch gate %s input %s has %.3f ns of setup slack" [$mismatch getName] $pin $slack]
        if {$slack > $best_slack} {
          set best_slack $slack
          set best_pin $pin
        }
      }
      set iterm [$mismatch findITerm $best_pin]
      set old [$iterm getNet]
      set net [odb::dbNet_create $block "eco_c_$patched"]
      rewire $iterm $net
      dict set input_net $port $old
      dict set output_net $patched $net
      dict set known_at $port [location [[root_driver $old] getInst]]
      dict set known_at $patched [location $mismatch]
      dict set tap_candidates $port [buffer_copies $old]
      puts "metal_eco: the copy gates [$mismatch getName]/$best_pin"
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

# Place the delta cells and the registers on free spares: the problem goes to
# eco/revc/assign_spares.py, which shortens the delta nets' wires
set problem [open $out/spares_problem.tsv w]
set flop_kinds {}
foreach {port entry} $spare_flops {
  lassign $entry clock register next reset
  puts $problem "item\t$port\tsg13g2_sdfrbpq_1:$clock\t[expr {$reset eq "none" ? "D,Q,RESET_B" : "D,Q"}]"
}
foreach cell $cells {
  lassign $cell name master pins
  puts $problem "item\t$name\t$master\t[join [dict keys $pins] ,]"
}
# The spare pins that the base's Metal2 leaves no room to reach
# (eco/revc/pin_access.py)
set blocked_pins {}
set file [open $::env(REVC_ACCESS)]
foreach line [split [string trim [read $file]] "\n"] {
  lassign [split $line "\t"] name pins closed
  dict set blocked_pins $name $closed
}
close $file
foreach {master insts} $free {
  foreach inst $insts {
    set kind $master
    if {[regexp {^spare_\d+_(p?flop)_\d+$} [$inst getName]]} {
      set kind "$master:[clock_of $inst]"
    }
    if {![dict exists $blocked_pins [$inst getName]]} {
      fail "no pin access row for [$inst getName]"
    }
    puts $problem "spare\t[$inst getName]\t$kind\t[join [location $inst] \t]\t[dict get $blocked_pins [$inst getName]]"
  }
}
# Every delta net with its items and the places of its base pins
set members {}
foreach {port entry} $spare_flops {
  lassign $entry clock register next reset
  dict lappend members $port $port
  dict lappend members $next $port
}
foreach cell $cells {
  lassign $cell name master pins
  foreach {pin net} $pins {
    dict lappend members $net $name
  }
}
foreach {net items} $members {
  set fixed {}
  if {[dict exists $known_at $net] && ([dict exists $input_net $net] || [dict exists $output_net $net])} {
    lappend fixed [join [dict get $known_at $net] :]
  }
  puts $problem "net\t$net\t[join [lsort -unique $items] ,]\t[join $fixed ,]"
}
close $problem
if {[catch {exec python3 [file dirname [info script]]/assign_spares.py $out/spares_problem.tsv $out/spares_assignment.tsv} result]} {
  fail "assign_spares: $result"
}
puts "metal_eco: $result"
set assignment {}
set file [open $out/spares_assignment.tsv]
foreach line [split [string trim [read $file]] "\n"] {
  lassign [split $line "\t"] item spare
  dict set assignment $item [find_inst $spare]
}
close $file
proc use_spare {inst} {
  set master [[$inst getMaster] getName]
  dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $inst]
}
dict for {item inst} $assignment {
  use_spare $inst
}

set buffers_used {}
# Each input tap takes the copy of its net behind buffers whose driver lies
# nearest the delta pins that read it, within the fanout limit of 8
proc pins_on {net_name} {
  set places {}
  foreach cell $::cells {
    lassign $cell name master pins
    foreach {pin net} $pins {
      if {$net eq $net_name} {
        lappend places [location [dict get $::assignment $name]]
      }
    }
  }
  return $places
}
foreach {port candidates} $tap_candidates {
  set places [pins_on $port]
  if {![llength $places]} {
    continue
  }
  set cx [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}]
  set cy [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]
  set best ""
  set best_distance 1e12
  foreach net $candidates {
    if {[input_loads $net] + [llength $places] > 8} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [location $driver] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  # With every copy full, the free buf_4 nearest the driver takes the
  # loads of the net nearest it, as many as the fanout limit asks, and
  # drives them and the delta's pins
  if {$best eq ""} {
    set root [dict get $input_net $port]
    set driver [root_driver $root]
    lassign [location [$driver getInst]] x y
    set buffer [take_spare sg13g2_buf_4 $x $y]
    lassign [location $buffer] bx by
    set loads {}
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [location [$iterm getInst]] lx ly
        lappend loads [list $iterm [expr {abs($lx - $bx) + abs($ly - $by)}]]
      }
    }
    set moved [expr {max(1, [llength $loads] - 7)}]
    if {$moved + [llength $places] > 8} {
      fail "the net of $port has too many loads for one buffer"
    }
    set behind [odb::dbNet_create $block "eco_c_${port}_buffered"]
    foreach entry [lrange [lsort -real -index 1 $loads] 0 [expr {$moved - 1}]] {
      rewire [lindex $entry 0] $behind
    }
    rewire [$buffer findITerm A] $root
    rewire [$buffer findITerm X] $behind
    lappend buffers_used [list "buffer of $port" $buffer]
    puts [format "metal_eco: every copy of %s's net %s is full: %s (buf_4) at %.0f, %.0f um takes %d of its loads and the delta's" \
      $port [$root getName] [$buffer getName] $bx $by $moved]
    dict set input_net $port $behind
    continue
  }
  if {$best ne [dict get $input_net $port]} {
    puts [format "metal_eco: %s taps %s, a copy of %s behind buffers, %.0f um from its readers" \
      $port [$best getName] [[dict get $input_net $port] getName] $best_distance]
  } else {
    puts [format "metal_eco: %s taps %s, %.0f um from its readers" $port [$best getName] $best_distance]
  }
  dict set input_net $port $best
}

# Rename the spare flops to their registers and connect their D
foreach {port entry} $spare_flops {
  lassign $entry clock register next reset
  set inst [dict get $assignment $port]
  set original [$inst getName]
  puts [format "metal_eco: %s takes spare flop %s at %.1f, %.1f um" $register $original {*}[location $inst]]
  $inst rename $register
  dict set input_net $port [[$inst findITerm Q] getNet]
  set net [odb::dbNet_create $block "eco_c_$next"]
  rewire [$inst findITerm D] $net
  dict set output_net $next $net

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

# Connect the delta cells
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

set report [open $out/spares_used.tsv w]
puts $report "cell\ttype\tspare\tx_um\ty_um"
foreach {port entry} $spare_flops {
  lassign $entry clock register next reset
  set inst [dict get $assignment $port]
  puts $report [format "%s\t%s\t%s\t%.1f\t%.1f" $register sg13g2_sdfrbpq_1 [$inst getName] {*}[location $inst]]
}
foreach entry $buffers_used {
  lassign $entry name inst
  puts $report [format "%s\t%s\t%s\t%.1f\t%.1f" $name sg13g2_buf_4 [$inst getName] {*}[location $inst]]
}
foreach cell $cells {
  lassign $cell name master pins
  set inst [dict get $assignment $name]
  puts $report [format "%s\t%s\t%s\t%.1f\t%.1f" $name $master [$inst getName] {*}[location $inst]]
  foreach {pin net} $pins {
    rewire [$inst findITerm $pin] [delta_net $net]
  }
}

# A new net longer than REVC_BUFFER_SPAN um from a spare's output goes
# through the free buf_4 nearest its driver, as the spare plan provides; its
# loads more than 50 um from the driver move behind the buffer. The
# specification's reach of nor2_1, xor2_1, a21oi_1 and o21ai_1 is only 170
# to 215 um, so a net from one of them is buffered beyond
# REVC_WEAK_BUFFER_SPAN um, 70% of 170 um as the flop reach keeps 30% for
# detours (release 1.6 candidate: a nor2_1 spare drove the patched mismatch
# input 180 um back to the comparison at 0.67 ns transition, and the path
# through it kept +0.076 ns of setup)
set buffer_span $::env(REVC_BUFFER_SPAN)
set weak_buffer_span $::env(REVC_WEAK_BUFFER_SPAN)
set weak_drivers {sg13g2_nor2_1 sg13g2_xor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1}
proc span_of {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [location [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
set new_nets [concat [dict values $wire_net] [dict values $output_net]]
foreach {port entry} $spare_flops {
  lappend new_nets [dict get $input_net $port]
}
foreach net $new_nets {
  set span [span_of $net]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set limit [expr {[[[$driver getInst] getMaster] getName] in $weak_drivers ? $weak_buffer_span : $buffer_span}]
  if {$span <= $limit} {
    continue
  }
  lassign [location [$driver getInst]] x y
  set buffer [take_spare sg13g2_buf_4 $x $y]
  lassign [location $buffer] bx by
  if {abs($bx - $x) + abs($by - $y) > 60} {
    # A buffer away from the driver would not shorten its load
    puts [format "metal_eco: %s spans %.0f um from %s, over %.0f um, but no free buf_4 lies within 60 um of it (nearest %s)" \
      [$net getName] $span [[$driver getInst] getName] $limit [$buffer getName]]
    dict lappend ::free sg13g2_buf_4 $buffer
    continue
  }
  # The loads beside the driver, such as a spare flop's scan successor, stay
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [location [$iterm getInst]] lx ly
    if {[$iterm isInputSignal] && abs($lx - $x) + abs($ly - $y) > 50} {
      lappend loads $iterm
    }
  }
  set far [odb::dbNet_create $block "[$net getName]_far"]
  foreach iterm $loads {
    rewire $iterm $far
  }
  rewire [$buffer findITerm A] $net
  rewire [$buffer findITerm X] $far
  puts $report [format "%s\t%s\t%s\t%.1f\t%.1f" "buffer of [$net getName]" sg13g2_buf_4 [$buffer getName] {*}[location $buffer]]
  puts [format "metal_eco: %s spans %.0f um from %s, over %.0f um: %s (buf_4) drives its %d loads" \
    [$net getName] $span [[$driver getInst] getName] $limit [$buffer getName] [llength $loads]]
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

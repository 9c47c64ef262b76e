# Buffer census: the facts that scripts/census.py sorts into tables
#
# CENSUS_OUT      folder for the dumps
# CENSUS_STAGES   label=path pairs of databases in flow order, or none; each gives the
#                 names and masters of its cells, so that a cell's first
#                 database tells the step that inserted it
# CENSUS_ODB      the signed-off database, whose nets, clock tree and worst
#                 paths are dumped
# CENSUS_SDC      its constraints; CENSUS_SPEF sign-off's slow-corner SPEF, or
#                 estimate for the placement estimate of an unrouted database
# CENSUS_MODE     func (default) or shift
#
# Writes cells_LABEL.tsv for each stage, and for CENSUS_ODB insts.tsv,
# nets.tsv, clock.tsv and paths.tsv. Any missing input is an error.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "census: FAIL $name is not set"
    exit 1
  }
  return $default
}
set out [setting CENSUS_OUT]
file mkdir $out

# Cell names and masters of each stage
foreach pair [setting CENSUS_STAGES none] {
  if {$pair eq "none"} {
    break
  }
  lassign [split $pair =] label path
  if {![file readable $path]} {
    puts "census: FAIL cannot read $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set file [open $out/cells_$label.tsv w]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    puts $file "[$inst getName]\t[[$inst getMaster] getName]"
  }
  close $file
  odb::dbDatabase_destroy $db
  puts "census: $label $path"
}

# The signed-off database with the slow corner
set odb_path [setting CENSUS_ODB]
set sdc_path [setting CENSUS_SDC]
set spef_path [setting CENSUS_SPEF]
set inputs [list $odb_path $sdc_path]
if {$spef_path ne "estimate"} {
  lappend inputs $spef_path
}
foreach path $inputs {
  if {![file readable $path]} {
    puts "census: FAIL cannot read $path"
    exit 1
  }
}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $odb_path
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) [setting CENSUS_MODE func]
read_sdc $sdc_path
set_propagated_clock [all_clocks]
if {$spef_path eq "estimate"} {
  # A database before routing: the placement estimate with the flow's wire RC
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set setup_file [open flow/setup.tcl]
  foreach line [split [read $setup_file] "\n"] {
    if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} {
      eval $line
    }
  }
  close $setup_file
  estimate_parasitics -placement
} else {
  read_spef $spef_path
}
# Build the timing graph before pins are asked for their arrivals
report_worst_slack -max

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Cells: name, master, centre, area
set file [open $out/insts.tsv w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  puts $file [join [list [$inst getName] [$master getName] \
    [format %.2f [um [expr {([$box xMin] + [$box xMax]) / 2}]]] \
    [format %.2f [um [expr {([$box yMin] + [$box yMax]) / 2}]]] \
    [format %.3f [expr {[um [$master getWidth]] * [um [$master getHeight]]}]]] \t]
}
close $file

# Macros: name and box
set file [open $out/macros.tsv w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $file [join [list [$inst getName] [format %.2f [um [$box xMin]]] [format %.2f [um [$box yMin]]] \
      [format %.2f [um [$box xMax]]] [format %.2f [um [$box yMax]]]] \t]
  }
}
close $file

# Nets of the clock ports count as clock nets before the tree is built too
set clock_port_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      dict set clock_port_nets [[$bterm getNet] getName] 1
    }
  }
}
proc clock_net {net} {
  return [expr {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [dict exists $::clock_port_nets [$net getName]])}]
}

# Nets: name, signal type, driver, loads (inst/pin or PORT:name), wire capacitance (fF)
set file [open $out/nets.tsv w]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} {
    continue
  }
  if {[clock_net $net]} {
    set type CLOCK
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set driver $pin
    } elseif {[$iterm isInputSignal]} {
      lappend loads $pin
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver "PORT:[$bterm getName]"
    } else {
      lappend loads "PORT:[$bterm getName]"
    }
  }
  set cap ""
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net ne ""} {
    set cap [format %.2f [expr {[sta::Net_wire_capacitance $sta_net [sta::cmd_scene] max] * 1e15}]]
  }
  puts $file [join [list [$net getName] $type $driver [join $loads ";"] $cap] \t]
}
close $file

# Clock network cells: name, master, input arrival and output arrival (late, rise, ns)
set file [open $out/clock.tsv w]
foreach inst [$block getInsts] {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {![clock_net [$iterm getNet]]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set output [$iterm getMTerm]
    } elseif {[$iterm isInputSignal]} {
      set input [$iterm getMTerm]
    }
  }
  if {$input eq "" || [$inst isBlock] || [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set in_pin [get_pins "$name/[$input getName]"]
  set in_arrival [format %.4f [get_property $in_pin arrival_max_rise]]
  if {$output eq ""} {
    # A dummy load of the tree builder, with no clock output
    puts $file [join [list $name [[$inst getMaster] getName] $in_arrival ""] \t]
    continue
  }
  set out_pin [get_pins "$name/[$output getName]"]
  puts $file [join [list $name [[$inst getMaster] getName] $in_arrival [format %.4f [get_property $out_pin arrival_max_rise]]] \t]
}
# Sinks: register and SRAM clock pins with their arrivals
foreach pin [all_registers -clock_pins] {
  puts $file [join [list [get_full_name $pin] SINK [format %.4f [get_property $pin arrival_max_rise]] \
    [format %.4f [get_property $pin arrival_min_rise]]] \t]
}
close $file

# Worst 100 setup paths of each group: endpoint, slack, then each cell's
# input pin, output pin, master and the arrival at its output
set file [open $out/paths.tsv w]
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  set counted 0
  set paths [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    set points {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      lappend points "[get_full_name $pin]@[format %.4f [get_property $point arrival]]"
    }
    incr counted
    puts $file [join [list $group [get_full_name [get_property $path endpoint]] \
      [format %.4f [get_property $path slack]] [join $points " "]] \t]
  }
  puts "census: group $group, $counted paths"
}
close $file
puts "census: dumps in $out"

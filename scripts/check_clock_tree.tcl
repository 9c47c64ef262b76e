# Clock tree check

# Inputs
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set results build/flow/results/ihp-sg13g2/lsc/base
set odb_path [setting CLOCK_ODB $results/6_final.odb]
set sdc_path [setting CLOCK_SDC flow/lsc.sdc]
set spef_folder [setting CLOCK_SPEF_DIR build/signoff/full/parasitics]
set corner [setting CLOCK_CORNER ""]
set mode [setting CLOCK_MODE ""]

# Limits from the specification
set cluster_limit 8
# Leaves in the south-east corner keep 2 sinks free for revision B's moved
# flops (specification, section Clock tree); revision B's own check sets
# CLOCK_CORNER_LIMIT to 8, the Liberty fanout limit, since it has used them
set corner_cluster_limit [setting CLOCK_CORNER_LIMIT 6]
# Register skew at every corner
set skew_limit 0.35
# SRAM clock advance ahead of the mean flop arrival, by corner
set advance_ranges {slow {0.7 1.3} fast {0.4 1.6}}
# Budgets of the tree (specification, section Clock tree): clock cells on
# both trees with the tree builder's dummy loads, every clock net within the
# fanout limit, the mean register delay past the last cell that every
# clk_core register shares (slow corner), and the clock network's power on
# the workload from sign-off's per-cell table (CLOCK_POWER_TSV, when given)
set clock_cell_limit 1200
set fanout_limit 8
set shared_delay_limit 1.8
set clock_power_limit 12.0
set power_table [setting CLOCK_POWER_TSV ""]

# Run each corner and mode in a session of its own, so that one corner is loaded at a time
if {$corner eq "" || $mode eq ""} {
  foreach path [list $odb_path $sdc_path] {
    if {![file readable $path]} {
      puts "check_clock_tree: FAIL cannot read $path"
      exit 1
    }
  }
  set failed {}
  foreach corner {slow fast} {
    foreach mode {func shift} {
      puts "check_clock_tree: session $corner $mode"
      set command [list env CLOCK_CORNER=$corner CLOCK_MODE=$mode CLOCK_ODB=$odb_path CLOCK_SDC=$sdc_path \
        CLOCK_SPEF_DIR=$spef_folder CLOCK_POWER_TSV=$power_table [info nameofexecutable] -no_init -exit -threads 4 [info script]]
      set channel [open "|$command 2>@1"]
      while {[gets $channel line] >= 0} {
        puts $line
      }
      if {[catch {close $channel}]} {
        lappend failed "$corner $mode"
      }
    }
  }
  if {[llength $failed]} {
    puts "check_clock_tree: FAIL in [join $failed {, }]"
    exit 1
  }
  puts "check_clock_tree: PASS at both corners in both modes"
  exit 0
}

set ::failures 0
set tag "check_clock_tree: $corner $mode:"

proc fail {message} {
  puts "$::tag FAIL $message"
  incr ::failures
}

proc finish {} {
  if {$::failures} {
    puts "$::tag FAIL"
    exit 1
  }
  puts "$::tag PASS"
  exit 0
}

# Stop on a missing input
foreach path [list $odb_path $sdc_path] {
  if {![file readable $path]} {
    fail "cannot read $path"
    finish
  }
}
set libraries [dict create \
  slow [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
          $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib] \
  fast [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
          $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]]
if {![dict exists $libraries $corner] || $mode ni {func shift}} {
  fail "unknown corner $corner or mode $mode"
  finish
}

# Load the corner's Liberty and the database
puts "$tag reading $odb_path"
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_db $odb_path
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]

# Read the constraints as they stand after the tree
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $sdc_path
set_propagated_clock [all_clocks]

# Parasitics: for a routed database sign-off's SPEF of the corner, else an own extraction; else an estimate
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef ""
if {$routed} {
  set spef [lindex [glob -nocomplain $spef_folder/${corner}*.spef] 0]
}
if {$spef ne ""} {
  puts "$tag reading parasitics from $spef"
  read_spef $spef
} elseif {$routed} {
  puts "$tag extracting parasitics at nominal RC, since $spef_folder has no $corner SPEF"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

  # The timer sees the extracted networks only once they are read back from a SPEF
  set extracted build/checks/clock_tree/${corner}_$mode.spef
  file mkdir [file dirname $extracted]
  write_spef $extracted
  read_spef $extracted
} else {
  # Take the flow's own wire RC, which is raised to what extraction gives on this block
  if {[file readable flow/setup.tcl]} {
    set setup_file [open flow/setup.tcl]
    foreach line [split [read $setup_file] "\n"] {
      if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} {
        eval $line
      }
    }
    close $setup_file
  }
  puts "$tag estimating parasitics from placement with the RC of flow/setup.tcl, since the database is not routed"
  estimate_parasitics -placement
}

# Drivers with missing parasitics, listed one a line under each count
set unannotated {}
if {$spef ne "" || $routed} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  foreach line [split $annotation "\n"] {
    if {[regexp {^ (\S+)$} $line -> name]} {
      dict set unannotated [string map {\\ ""} $name] 1
    }
  }
}

# Clock slew limits of the constraints, set_max_transition -clock_path
# The lines of an SDC, with each file that it sources read in its place
# (revision B's constraints source revision A's)
proc sdc_lines {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*source\s+(.+)$} $line -> argument]} {
      set argument [string map [list {[info script]} [list $path]] [string trim $argument]]
      set sourced [subst $argument]
      if {![file exists $sourced]} {
        fail "cannot find $sourced, which $path sources"
        continue
      }
      lappend lines {*}[sdc_lines $sourced]
    } else {
      lappend lines $line
    }
  }
  return $lines
}
set slew_limits {}
foreach line [sdc_lines $sdc_path] {
  if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} {
    continue
  }
  if {![regexp {\s([0-9]*\.?[0-9]+)\s} "$line " -> value]} {
    fail "cannot read the limit in: $line"
    continue
  }
  set names {*}
  regexp {get_clocks\s+\{?([^\]\}]+)} $line -> names
  foreach name $names {
    dict set slew_limits $name $value
  }
}

# Macro masters, whose clock pins are no flops
set macro_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}

# Register clock pins of every clock
set register_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_pins [get_full_name $pin] 1
}

# Walk a clock from its port through buffers, inverters, gates and muxes
proc walk_tree {port} {
  set tree_pins [list $port]
  set sinks {}
  set drivers {}
  set outside {}
  set port_net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  set queue [list [list $port [get_nets [$port_net getName]]]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry source net
    if {$net in {"" NULL} || [dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    set loads {}
    set load_count 0
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      incr load_count
      set name [get_full_name $pin]
      lappend tree_pins $pin
      dict set ::tree_parent $name [get_full_name $source]
      if {[dict exists $::register_pins $name]} {
        lappend sinks $pin
        lappend loads $pin
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {![regexp {buf|inv|gcp|mux|dly|clk} $master] || $master in $::macro_masters} {
        lappend outside "$name ($master)"
        continue
      }
      dict set ::tree_cells [get_full_name $cell] $master
      foreach output [get_pins -of_objects $cell -filter "direction==output"] {
        dict set ::tree_parent [get_full_name $output] $name
        lappend tree_pins $output
        lappend queue [list $output [get_nets -quiet -of_objects $output]]
      }
    }
    if {[llength $loads]} {
      lappend drivers [list $source $loads]
    }
    dict set ::tree_net_loads [get_full_name $net] $load_count
  }
  return [list $tree_pins $sinks $drivers $outside]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Location of a pin in microns, its cell's centre or the port's shape
proc location {pin} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} {
    set box [[$iterm getInst] getBBox]
  } else {
    set box [[$block findBTerm [get_full_name $pin]] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

set die_width [expr {[$die dx] / double($units)}]
set die_height [expr {[$die dy] / double($units)}]

proc in_corner {x y} {
  set die [[ord::get_db_block] getDieArea]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$x - [$die xMin] / double($units) > 2.0 * $::die_width / 3 &&
                $y - [$die yMin] / double($units) < $::die_height / 3}]
}
set flop_means {}
set tree_cells {}
set tree_parent {}
set tree_net_loads {}

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set port [lindex [get_property $clock sources] 0]
  puts "$tag clock $clock_name from port [get_full_name $port]"
  lassign [walk_tree $port] tree_pins sinks drivers outside
  foreach entry $outside {
    puts "$tag note: $clock_name reaches $entry, left out of the tree"
  }

  # Stop on tree nets that the parasitics leave out, such as names that the SPEF reader takes for pins
  set missing 0
  foreach pin $tree_pins {
    if {[dict exists $::unannotated [get_full_name $pin]] && [get_nets -quiet -of_objects $pin] ni {"" NULL}} {
      incr missing
      if {$missing <= 5} {
        fail "$clock_name net at [get_full_name $pin] has no or partial parasitics"
      }
    }
  }
  if {$missing > 5} {
    fail "$clock_name has [expr {$missing - 5}] more tree drivers with no or partial parasitics"
  }

  # Insertion delay and skew at the flops, SRAM clock pins apart. Each arrival is taken midway
  # between its early and late values, as the port budgets take it, so the derates cancel.
  set flop_arrivals {}
  set macro_arrivals {}
  foreach pin $sinks {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
      fail "$clock_name has no arrival at [get_full_name $pin]"
      continue
    }
    set arrival [expr {($early + $late) / 2}]
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
      lappend macro_arrivals [list [get_full_name $pin] $arrival]
    } else {
      lappend flop_arrivals $arrival
    }
  }
  if {![llength $flop_arrivals]} {
    fail "$clock_name reaches no flop"
    continue
  }
  set sorted [lsort -real $flop_arrivals]
  set earliest [lindex $sorted 0]
  set latest [lindex $sorted end]
  set flop_mean [mean $flop_arrivals]
  dict set flop_means $clock_name $flop_mean
  puts [format "%s %s flops %d, insertion min %.3f mean %.3f max %.3f ns, skew %.3f ns" \
    $tag $clock_name [llength $flop_arrivals] $earliest $flop_mean $latest [expr {$latest - $earliest}]]
  if {$latest - $earliest > $skew_limit} {
    fail [format "%s register skew %.3f ns over the limit of %.2f ns" $clock_name [expr {$latest - $earliest}] $skew_limit]
  }

  # SRAM clock pins ahead of the mean flop arrival
  if {[llength $macro_arrivals]} {
    set advances [lmap entry $macro_arrivals { expr {$flop_mean - [lindex $entry 1]} }]
    set sorted [lsort -real $advances]
    puts [format "%s %s SRAM clock pins %d, advance min %.3f mean %.3f max %.3f ns" \
      $tag $clock_name [llength $advances] [lindex $sorted 0] [mean $advances] [lindex $sorted end]]
    if {[dict exists $advance_ranges $corner]} {
      lassign [dict get $advance_ranges $corner] low high
      set outside_range 0
      foreach entry $macro_arrivals advance $advances {
        if {$advance < $low || $advance > $high} {
          incr outside_range
          if {$outside_range <= 5} {
            fail [format "SRAM clock pin %s is %.3f ns ahead of the mean flop arrival, outside %.1f to %.1f ns" \
              [lindex $entry 0] $advance $low $high]
          }
        }
      }
      if {$outside_range > 5} {
        fail "[expr {$outside_range - 5}] more SRAM clock pins outside $low to $high ns"
      }
    }
  }

  # Clock slew at every pin of the tree
  set worst_slew 0.0
  set worst_pin ""
  set limit ""
  foreach name [list $clock_name *] {
    if {$limit eq "" && [dict exists $slew_limits $name]} {
      set limit [dict get $slew_limits $name]
    }
  }
  set over 0
  set worst_sink_slew 0.0
  set worst_sink ""
  foreach pin $sinks {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst_sink_slew} {
      set worst_sink_slew $slew
      set worst_sink [get_full_name $pin]
    }
  }
  foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      fail "$clock_name has no slew at [get_full_name $pin]"
      continue
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    if {$limit ne "" && $slew > $limit} {
      incr over
      if {$over <= 5} {
        fail [format "%s slew %.3f ns at %s over the limit of %s ns" $clock_name $slew [get_full_name $pin] $limit]
      }
    }
  }
  if {$over > 5} {
    fail "$clock_name slew over the limit at [expr {$over - 5}] more pins"
  }
  set limit_text [expr {$limit eq "" ? "no set_max_transition -clock_path in the constraints" : "limit $limit ns"}]
  puts [format "%s %s tree pins %d, worst slew %.3f ns at %s, at a register or SRAM clock pin %.3f ns at %s, %s" \
    $tag $clock_name [llength $tree_pins] $worst_slew $worst_pin $worst_sink_slew $worst_sink $limit_text]

  # Sinks per leaf driver, fewer in the south-east corner, where the driver or the centre of its sinks lies
  set sizes {}
  set oversized 0
  foreach entry $drivers {
    lassign $entry driver loads
    set count [llength $loads]
    lassign [location $driver] x y
    set sink_x 0.0
    set sink_y 0.0
    foreach load $loads {
      lassign [location $load] load_x load_y
      set sink_x [expr {$sink_x + $load_x / $count}]
      set sink_y [expr {$sink_y + $load_y / $count}]
    }
    set south_east [expr {[in_corner $x $y] || [in_corner $sink_x $sink_y]}]
    set limit [expr {$south_east ? $corner_cluster_limit : $cluster_limit}]
    dict incr sizes $count
    if {$count > $limit} {
      incr oversized
      if {$oversized <= 5} {
        set where [expr {$south_east ? "south-east " : ""}]
        fail [format "%sleaf %s at (%.0f, %.0f) drives %d sinks, limit %d" \
          $where [get_full_name $driver] $x $y $count $limit]
      }
    }
  }
  if {$oversized > 5} {
    fail "$clock_name has [expr {$oversized - 5}] more leaves over their size limit"
  }
  set histogram [join [lmap size [lsort -integer [dict keys $sizes]] { format "%d:%d" $size [dict get $sizes $size] }]]
  puts "$tag $clock_name leaves [llength $drivers], sinks per leaf (size:count) $histogram"
}

foreach name {clk_core pclk} {
  if {![dict exists $flop_means $name]} {
    fail "no flops measured on $name"
  }
}

# Clock cells of both trees, the tree builder's dummy loads with them, the clock gates apart
set by_master {}
set cell_count 0
dict for {cell master} $tree_cells {
  if {![string match *gcp* $master]} {
    dict incr by_master $master
    incr cell_count
  }
}
puts "$tag clock cells $cell_count (limit $clock_cell_limit): [join [lmap {m c} $by_master { format "%s %d" $m $c }] {, }]"
if {$cell_count > $clock_cell_limit} {
  fail "$cell_count clock cells, over the budget of $clock_cell_limit"
}

# Fanout of every clock net
set wide 0
dict for {net count} $tree_net_loads {
  if {$count > $fanout_limit} {
    incr wide
    if {$wide <= 5} {
      fail "clock net $net has $count loads, over the fanout limit of $fanout_limit"
    }
  }
}
if {$wide > 5} {
  fail "[expr {$wide - 5}] more clock nets over the fanout limit"
}
puts "$tag clock nets [dict size $tree_net_loads], over the fanout limit of $fanout_limit: $wide"

# The last cell that every clk_core flop shares, and the mean flop delay past
# it (arrivals midway between early and late, as for the skew)
set chains {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {![dict exists $tree_parent $name]} {
    continue
  }
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
    continue
  }
  set chain {}
  set node $name
  while {[dict exists $tree_parent $node]} {
    set node [dict get $tree_parent $node]
    lappend chain $node
  }
  if {[lindex $chain end] eq "clk_core"} {
    lappend chains [list $pin $chain]
  }
}
if {$corner eq "slow" && [llength $chains]} {
  set common [lindex $chains 0 1]
  foreach entry [lrange $chains 1 end] {
    set members {}
    foreach node [lindex $entry 1] {
      dict set members $node 1
    }
    set common [lmap node $common { expr {[dict exists $members $node] ? $node : [continue]} }]
  }
  set shared [lindex $common 0]
  set shared_pin [get_pins -quiet $shared]
  if {$shared_pin eq ""} {
    set shared_pin [get_ports $shared]
  }
  set shared_arrival [expr {([get_property $shared_pin arrival_min_rise] + [get_property $shared_pin arrival_max_rise]) / 2}]
  set delays {}
  foreach entry $chains {
    set pin [lindex $entry 0]
    lappend delays [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2 - $shared_arrival}]
  }
  set delay_mean [mean $delays]
  puts [format "%s clk_core flops %d share up to %s at %.3f ns; delay past it mean %.3f ns (budget %.1f), min %.3f, max %.3f ns" \
    $tag [llength $chains] $shared $shared_arrival $delay_mean $shared_delay_limit \
    [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
  if {$delay_mean > $shared_delay_limit} {
    fail [format "mean clk_core flop delay past the shared part %.3f ns, over the budget of %.1f ns" $delay_mean $shared_delay_limit]
  }
}

# Clock network power on the workload, from sign-off's per-cell table
if {$power_table ne "" && $corner eq "slow" && $mode eq "func"} {
  if {![file readable $power_table]} {
    fail "cannot read the power table $power_table"
  } else {
    set file [open $power_table]
    gets $file header
    if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] 5] ne "total_w"} {
      fail "the power table $power_table has no instance and total_w columns"
    }
    set clock_power 0.0
    set found 0
    while {[gets $file line] >= 0} {
      set fields [split $line \t]
      if {[dict exists $tree_cells [lindex $fields 0]]} {
        set clock_power [expr {$clock_power + [lindex $fields 5] * 1e3}]
        incr found
      }
    }
    close $file
    puts [format "%s clock network power %.2f mW on the workload (budget %.1f), %d of %d cells and gates in the table" \
      $tag $clock_power $clock_power_limit $found [dict size $tree_cells]]
    if {$found != [dict size $tree_cells]} {
      fail "[expr {[dict size $tree_cells] - $found}] clock cells are missing from the power table"
    }
    if {$clock_power > $clock_power_limit} {
      fail [format "clock network power %.2f mW over the budget of %.1f mW" $clock_power $clock_power_limit]
    }
  }
}
finish

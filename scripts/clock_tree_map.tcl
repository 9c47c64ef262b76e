# Clock tree map

set tag "clock_tree_map:"

# Inputs
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
foreach name {FLOW_HOME PDK_ROOT} {
  if {[setting $name ""] eq ""} {
    puts "$tag FAIL $name is not set"
    exit 1
  }
}
set odb_path [setting TREE_ODB build/flow/results/ihp-sg13g2/lsc/base_closed/6_final.odb]
set out_folder [setting TREE_OUT build/checks/tree]
set libraries [list \
  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
set clock_ports {clk_core pclk}
set macro_clock_pins {A_CLK B_CLK}

# Stop on a missing input
foreach path [concat $libraries [list $odb_path]] {
  if {![file readable $path]} {
    puts "$tag FAIL cannot read $path"
    exit 1
  }
}

# Load the slow corner's Liberty and the database
puts "$tag reading the slow corner's Liberty"
foreach library $libraries {
  read_liberty $library
}
puts "$tag reading $odb_path"
read_db $odb_path
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Collect macro masters and register clock pins
set macro_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
set register_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} {
    dict set register_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
  }
}

# Convert database units and boxes to microns
proc microns {value} {
  return [expr {$value / $::units}]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

# Locate a pin, or its cell when the pin has no shapes
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    return [list [microns $x] [microns $y]]
  }
  return [centre [[$iterm getInst] getBBox]]
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count == 0} {
    return 0.0
  }
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

# Walk a clock from its port through every tree cell down to the sinks
set drivers {}
set sinks {}
set outside {}
proc walk {clock} {
  set bterm [$::block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "$::tag FAIL no port $clock or no net on it"
    exit 1
  }
  set port_location [centre [$bterm getBBox]]
  set queue [list [list [$bterm getNet] $clock port 0 root "" $port_location $port_location]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net name master level branch parent location source
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lassign $location x y
    lassign $source source_x source_y

    # Measure from the driving pin, to the pins of the net
    set xs [list $source_x]
    set ys [list $source_y]
    foreach bterm [$net getBTerms] {
      lassign [centre [$bterm getBBox]] pin_x pin_y
      lappend xs $pin_x
      lappend ys $pin_y
    }

    # Sort the loads into sinks, tree cells and anything else
    set load_count 0
    set sink_count 0
    set reach 0.0
    set children {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      set inst_master [[$inst getMaster] getName]
      set pin_name [[$iterm getMTerm] getName]
      lassign [pin_location $iterm] pin_x pin_y
      lappend xs $pin_x
      lappend ys $pin_y
      incr load_count
      set reach [expr {max($reach, abs($pin_x - $source_x) + abs($pin_y - $source_y))}]
      set child_branch $branch
      if {$branch eq "root"} {
        set child_branch [expr {[string match sram_clock_* $inst_name] ? "sram" : "registers"}]
      }
      if {$inst_master in $::macro_masters} {
        if {$pin_name in $::macro_clock_pins} {
          lappend ::sinks [list $clock $child_branch sram $pin_x $pin_y $name "$inst_name/$pin_name"]
          incr sink_count
        } else {
          lappend ::outside "$clock $inst_name/$pin_name ($inst_master)"
        }
        continue
      }
      if {[dict exists $::register_pins $inst_name/$pin_name]} {
        lappend ::sinks [list $clock $child_branch flop $pin_x $pin_y $name $inst_name]
        incr sink_count
        continue
      }
      if {![regexp {buf|inv|gcp|mux|dly|clk} $inst_master]} {
        lappend ::outside "$clock $inst_name/$pin_name ($inst_master)"
        continue
      }

      # Take a tree cell without an output net for a dummy load, such as the tree builder's clkload
      # inverters, which only even out the load of a net
      set output [$inst getFirstOutput]
      set inst_location [centre [$inst getBBox]]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        lappend ::sinks [list $clock $child_branch dummy {*}$inst_location $name $inst_name]
        dict incr ::dummy_masters $inst_master
        continue
      }
      lappend children [list [$output getNet] $inst_name $inst_master [expr {$level + 1}] $child_branch \
        $name $inst_location [pin_location $output]]
    }
    set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    lappend ::drivers [list $clock $branch $level $name $master $x $y $load_count $sink_count $hpwl $reach $parent \
      [$net getName]]
    lappend queue {*}$children
  }
}

set dummy_masters {}
foreach clock $clock_ports {
  puts "$tag walking $clock"
  walk $clock
}

# Write the map
file mkdir $out_folder
set map_path $out_folder/map.tsv
set map [open $map_path w]
set die [$block getDieArea]
puts $map "# die\tx1\ty1\tx2\ty2"
puts $map [format "die\t%.3f\t%.3f\t%.3f\t%.3f" \
  [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
puts $map "# macro\tname\tx1\ty1\tx2\ty2"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    set box [$inst getBBox]
    puts $map [format "macro\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$inst getName] \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
puts $map "# driver\tclock\tbranch\tlevel\tcell\tmaster\tx\ty\tloads\tsinks\thpwl\treach\tparent"
foreach row $drivers {
  lassign $row clock branch level name master x y loads sink_count hpwl reach parent
  puts $map [format "driver\t%s\t%s\t%d\t%s\t%s\t%.3f\t%.3f\t%d\t%d\t%.3f\t%.3f\t%s" \
    $clock $branch $level $name $master $x $y $loads $sink_count $hpwl $reach [expr {$parent eq "" ? "-" : $parent}]]
}
puts $map "# sink\tclock\tbranch\tkind\tx\ty\tdriver\tname"
foreach row $sinks {
  lassign $row clock branch kind x y driver name
  puts $map [format "sink\t%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s" $clock $branch $kind $x $y $driver $name]
}
close $map
puts "$tag wrote $map_path: [llength $drivers] drivers, [llength $sinks] sinks"

# Report loads that are neither tree cells nor sinks
foreach entry [lrange $outside 0 9] {
  puts "$tag note: reaches $entry, left out of the tree"
}
if {[llength $outside] > 10} {
  puts "$tag note: [expr {[llength $outside] - 10}] more loads left out of the tree"
}

# Summarize each level
puts "$tag levels (reach: Manhattan distance from the driver to its farthest load, um)"
puts [format "  %-9s %-9s %5s %6s %7s %7s %12s %10s" clock branch level cells loads sinks "median reach" "max reach"]
set groups {}
foreach row $drivers {
  lassign $row clock branch level name master x y loads sink_count hpwl reach
  dict lappend groups [list $clock $branch $level] $row
}
set keys [lsort -integer -index 2 [dict keys $groups]]
set keys [lsort -command {apply {{one two} {
  set order {root registers sram}
  expr {[lsearch $order [lindex $one 1]] - [lsearch $order [lindex $two 1]]}
}}} $keys]
foreach key [lsort -index 0 $keys] {
  lassign $key clock branch level
  set rows [dict get $groups $key]
  set reaches [lmap row $rows { lindex $row 10 }]
  set loads [tcl::mathop::+ {*}[lmap row $rows { lindex $row 7 }]]
  set sink_count [tcl::mathop::+ {*}[lmap row $rows { lindex $row 8 }]]
  puts [format "  %-9s %-9s %5d %6d %7d %7d %12.1f %10.1f" $clock $branch $level [llength $rows] $loads $sink_count \
    [median $reaches] [tcl::mathfunc::max {*}$reaches]]
}

# Compare the levels with the tree builder's names, clkbuf_LEVEL_INDEX_COPY_NET, whose LEVEL
# counts halvings of the sinks rather than cells, so a fourfold split skips a number. The gated
# trees of one bank are taken together, and the split and stray copies go with their originals.
set builder_levels {}
foreach row $drivers {
  lassign $row clock branch level name
  set tree ""
  if {[regexp {^clkbuf_leaf_\d+_(.+)$} $name -> tree]} {
    set builder_level leaf
  } elseif {![regexp {^clkbuf_(\d+)_\d+_(?:\d+|_f)_(.+)$} $name -> builder_level tree]} {
    regexp {^clkbuf_(0)_(.+)$} $name -> builder_level tree
  }
  if {$tree eq ""} {
    continue
  }
  regsub {(_split|_stray)+$} $tree "" tree
  regsub -all {\\\[\d+\\\]} $tree {[*]} tree
  dict lappend builder_levels [list $clock $tree $builder_level] $level
}
if {[dict size $builder_levels]} {
  puts "$tag tree builder's level in the cell name against the level here, port 0 (cells)"
  set keys [lsort -index 2 -dictionary [dict keys $builder_levels]]
  foreach key [lsort -index 0 [lsort -index 1 $keys]] {
    lassign $key clock tree builder_level
    set counts {}
    foreach level [dict get $builder_levels $key] {
      dict incr counts $level
    }
    set text [join [lmap level [lsort -integer [dict keys $counts]] { format "%d (%d)" $level [dict get $counts $level] }] ", "]
    puts [format "  %-9s %-30s clkbuf_%-5s level %s" $clock $tree $builder_level $text]
  }
}

# List the longest tree nets
puts "$tag longest tree nets (half-perimeter of the pins)"
set longest [lrange [lsort -real -decreasing -index 9 $drivers] 0 9]
foreach row $longest {
  lassign $row clock branch level name master x y loads sink_count hpwl reach
  puts [format "  %7.1f um  %-30s %-9s %-9s level %2d, %3d loads (%3d sinks), at (%.0f, %.0f), reach %.0f um" \
    $hpwl $name $clock $branch $level $loads $sink_count $x $y $reach]
}

# Count tree cells by master
set masters {}
foreach row $drivers {
  if {[lindex $row 4] ne "port"} {
    dict incr masters [lindex $row 4]
  }
}
puts "$tag tree cells by master"
foreach master [lsort [dict keys $masters]] {
  puts [format "  %-20s %5d" $master [dict get $masters $master]]
}
foreach master [lsort [dict keys $dummy_masters]] {
  puts [format "  %-20s %5d dummy loads, with no output net" $master [dict get $dummy_masters $master]]
}

# Count sinks per clock and branch
set counts {}
foreach row $sinks {
  lassign $row clock branch kind
  dict incr counts "$clock $branch $kind"
}
puts "$tag sinks"
foreach key [lsort [dict keys $counts]] {
  lassign $key clock branch kind
  puts [format "  %-9s %-9s %-6s %5d" $clock $branch $kind [dict get $counts $key]]
}
foreach clock $clock_ports {
  set flops [llength [lsearch -all -index 2 [lsearch -all -inline -index 0 $sinks $clock] flop]]
  puts "$tag $clock drives $flops flops"
}

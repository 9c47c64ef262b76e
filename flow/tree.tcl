# SRAM clock pins off the tree

# Move the SRAM clock pins to a net of their own, so that the tree builder
# neither balances them against the registers nor clusters the clock gates
# with them. flow/cts.tcl hangs them on an early branch after the tree.
set block [ord::get_db_block]
set sram_net [odb::dbNet_create $block sram_clock]
$sram_net setSigType CLOCK
set moved 0
dict for {ring banks} [sram_instances] {
  dict for {bank inst} $banks {
    foreach pin {A_CLK B_CLK} {
      connect_pin $inst $pin $sram_net
      incr moved
    }
  }
}
utl::info FLW 971 "Moved $moved SRAM clock pins to sram_clock"

# Register trunk by region

# The tree builder lays one H-tree over the die, and where a branch point
# falls on an SRAM its buffer lands in the nearest channel, up to 690 um from
# the leaves it drives (release 1.3). Instead each region of the floorplan
# (south band, spine, west and east bands, each channel between SRAM rows)
# gets a root of its own at the centre of its registers, fed from a hub in
# the spine beside the clock port by a repeated trunk, and the tree builder builds a tree inside
# each region only. flow/cts.tcl then balances the regions at their roots.
# Hooks are sourced inside a proc, and the procs below share these
global trunk_master trunk_step trunk_lead hub_x column_edges stack_bottom stack_top channels
set block [ord::get_db_block]
# Trunk repeaters: LSC_TRUNK_CELL every LSC_TRUNK_STEP microns at most
# (sg13g2_buf_8 and 500 um up to release 1.4.1)
set trunk_master [[ord::get_db] findMaster [expr {[info exists ::env(LSC_TRUNK_CELL)] && $::env(LSC_TRUNK_CELL) ne "" ? $::env(LSC_TRUNK_CELL) : "sg13g2_buf_8"}]]
set trunk_step [expr {[info exists ::env(LSC_TRUNK_STEP)] && $::env(LSC_TRUNK_STEP) ne "" ? double($::env(LSC_TRUNK_STEP)) : 500.0}]
set region_span 750.0
set region_gap 100.0
set trunk_lead 25.0

proc trunk_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc trunk_buffer {name x y input} {
  set inst [odb::dbInst_create [ord::get_db_block] $::trunk_master $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  connect_pin $inst A $input
  set output [trunk_net "${name}_net"]
  connect_pin $inst X $output
  return $output
}

# Lay repeaters along a path of corners, one every trunk_step microns and
# one at its end, named last or NAME_root, and return the net of the last
proc trunk_path {name input points {last ""} {lead 1}} {
  set length 0.0
  set lengths {0.0}
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    lappend lengths $length
  }

  # Start each path with a repeater beside its driver unless told otherwise,
  # so that a hub driving eight paths sees no long wire
  set distances {}
  set start 0.0
  if {$lead && $length > 4 * $::trunk_lead} {
    set start $::trunk_lead
    lappend distances $start
  }
  set count [expr {max(1, int(ceil(($length - $start) / $::trunk_step)))}]
  for {set index 1} {$index <= $count} {incr index} {
    lappend distances [expr {$start + ($length - $start) * $index / $count}]
  }
  set count [llength $distances]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set distance [lindex $distances [expr {$index - 1}]]
    set segment 0
    while {$segment < [llength $points] - 2 && [lindex $lengths [expr {$segment + 1}]] < $distance} {
      incr segment
    }
    lassign [lindex $points $segment] x1 y1
    lassign [lindex $points [expr {$segment + 1}]] x2 y2
    set span [expr {[lindex $lengths [expr {$segment + 1}]] - [lindex $lengths $segment]}]
    set part [expr {$span > 0 ? ($distance - [lindex $lengths $segment]) / $span : 1.0}]
    set x [expr {$x1 + ($x2 - $x1) * $part}]
    set y [expr {$y1 + ($y2 - $y1) * $part}]
    set buffer_name [expr {$index < $count ? "${name}_repeater_$index" : $last ne "" ? $last : "${name}_root"}]
    set net [trunk_buffer $buffer_name $x $y $net]
  }
  return $net
}

# Find the SRAM columns and the channels between their rows
set columns {}
dict for {ring banks} [sram_instances] {
  set boxes [lsort -real -index 1 [lmap inst [dict values $banks] {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
  }]]
  lappend columns $boxes
}
set columns [lsort -real -command {apply {{a b} { expr {[lindex $a 0 0] < [lindex $b 0 0] ? -1 : 1} }}} $columns]
lassign $columns west_column east_column
set stack_bottom [tcl::mathfunc::min {*}[lmap box [concat {*}$columns] { lindex $box 1 }]]
set stack_top [tcl::mathfunc::max {*}[lmap box [concat {*}$columns] { lindex $box 3 }]]
set column_edges [list [lindex $west_column 0 0] [lindex $west_column 0 2] [lindex $east_column 0 0] [lindex $east_column 0 2]]
set channels {}
foreach boxes $columns side {west east} {
  set number 0
  foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
    if {[lindex $upper 1] - [lindex $lower 3] > 40.0} {
      incr number
      dict set channels "${side}_channel_$number" [list [lindex $lower 3] [lindex $upper 1]]
    }
  }
}

# Sort the register clock pins and the clock gates by region
proc region_of {x y} {
  lassign $::column_edges west_left west_right east_left east_right
  if {$y < $::stack_bottom} {
    return south
  } elseif {$y > $::stack_top} {
    return north
  } elseif {$x < $west_left} {
    return west
  } elseif {$x > $east_right} {
    return east
  } elseif {$x > $west_right && $x < $east_left} {
    return spine
  }
  set side [expr {$x <= $west_right ? "west" : "east"}]
  set nearest ""
  set distance 1e9
  dict for {name span} $::channels {
    if {![string match ${side}_* $name]} {
      continue
    }
    lassign $span bottom top
    set gap [expr {$y < $bottom ? $bottom - $y : $y > $top ? $y - $top : 0.0}]
    if {$gap < $distance} {
      set distance $gap
      set nearest $name
    }
  }
  return $nearest
}
set port_net [[$block findBTerm clk_core] getNet]
set regions {}
set gates {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[string match *gcp* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates $iterm
    continue
  }
  lassign [$iterm getAvgXY] found x y
  dict lappend regions [region_of [um $x] [um $y]] $iterm
}
utl::info FLW 960 "Register regions: [join [lmap name [dict keys $regions] { format "%s %d" $name [llength [dict get $regions $name]] }] {, }]; clock gates [llength $gates]"

# Cut each region along its longer side where its registers leave a gap of
# region_gap, such as the feed-through stage in the spine, then into parts
# of region_span or less, so that no tree inside a region runs much further
# than a channel's. The tree builder's clustering took registers 600 um
# apart onto one leaf in a region with such a gap.
set parts {}
dict for {name pins} $regions {
  set xs [lmap iterm $pins { lindex [centre_of [list $iterm]] 0 }]
  set ys [lmap iterm $pins { lindex [centre_of [list $iterm]] 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width > $height ? 0 : 1}]
  set sorted [lsort -real -index 1 [lmap iterm $pins { list $iterm [lindex [centre_of [list $iterm]] $axis] }]]
  set pieces {}
  set piece {}
  set last ""
  foreach entry $sorted {
    if {$last ne "" && [lindex $entry 1] - $last > $region_gap} {
      lappend pieces $piece
      set piece {}
    }
    lappend piece $entry
    set last [lindex $entry 1]
  }
  lappend pieces $piece
  set cut {}
  foreach piece $pieces {
    set extent [expr {[lindex $piece end 1] - [lindex $piece 0 1]}]
    set count [expr {max(1, int(ceil($extent / $region_span)))}]
    set size [expr {int(ceil([llength $piece] / double($count)))}]
    for {set part 0} {$part < $count} {incr part} {
      lappend cut [lmap entry [lrange $piece [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] { lindex $entry 0 }]
    }
  }
  if {[llength $cut] == 1} {
    dict set parts $name $pins
    continue
  }
  set number 0
  foreach part $cut {
    incr number
    dict set parts "${name}_$number" $part
  }
}
set regions $parts

# Stand the hub where the spine meets the south band, beside the port. The
# south band and the clock gates hold the deepest trees, so a hub halfway up
# the spine only lengthened every path (2.97 ns against 2.5 at placement).
set hub_x [expr {([lindex $column_edges 1] + [lindex $column_edges 2]) / 2}]
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set start_y [expr {$port_y + 12.0}]
set hub_y [expr {$start_y + 40.0}]
set trunk_input [trunk_buffer clk_core_trunk_port $port_x $start_y $port_net]
set hub_feed [trunk_path clk_core_trunk_spine $trunk_input \
  [list [list $port_x $start_y] [list $hub_x $start_y] [list $hub_x $hub_y]]]

# Split the clock gates into groups of eight at most
set groups $regions
set gate_groups [expr {int(ceil([llength $gates] / 8.0))}]
for {set group 0} {$group < $gate_groups} {incr group} {
  set size [expr {int(ceil([llength $gates] / double($gate_groups)))}]
  dict set groups "gates_[expr {$group + 1}]" [lrange $gates [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
}

# Find each group's root at the centre of its pins and the height at which
# its trunk leaves the spine: a channel's own, the nearest channel's for the
# west and east bands, the root's own otherwise
set branches {}
dict for {name pins} $groups {
  lassign [centre_of $pins] root_x root_y
  set corridor $root_y
  if {[regexp {^(west|east)(_[0-9]+)?$} $name]} {
    set corridor [lindex [lsort -real -index 1 [lmap channel [dict keys $channels] {
      lassign [dict get $channels $channel] bottom top
      list $channel [expr {abs(($bottom + $top) / 2 - $root_y)}]
    }]] 0 0]
    lassign [dict get $channels $corridor] bottom top
    set corridor [expr {($bottom + $top) / 2}]
  }
  lappend branches [list $name $root_x $root_y $corridor]
}

# Run one trunk up the spine with a tap at each height where branches leave
# it, so that a single clock net crosses each stretch of the spine. The
# feed-through stage crowds the spine, and a trunk of its own for every
# region (20 side by side) left its rows overflowing at global route. Groups
# in the south band branch off at the hub.
set tap_gap 30.0
set taps {}
foreach branch [lsort -real -index 3 $branches] {
  set corridor [lindex $branch 3]
  if {$corridor < $hub_y + 4 * $trunk_lead} {
    dict lappend taps hub $branch
  } elseif {[dict size $taps] && [lindex [dict keys $taps] end] ne "hub"
            && $corridor - [lindex [dict keys $taps] end] < $tap_gap} {
    dict lappend taps [lindex [dict keys $taps] end] $branch
  } else {
    dict lappend taps $corridor $branch
  }
}

# Lay the branches from the hub buffers and the taps, seven at most on any
# buffer so that the spine's next stretch fits under the fanout limit
set hub_nets {}
set hub_loads 8
set spine_net ""
set spine_y $hub_y
set spine_loads 0
set tap_count 0
# LSC_SPINE_TAPS: buffered (up to release 1.4.1), a repeater at every tap,
# so that a region near the top sat behind 8 of them; shared, branches hang
# on the spine net between repeaters a trunk step apart
set shared_taps [expr {[info exists ::env(LSC_SPINE_TAPS)] && $::env(LSC_SPINE_TAPS) eq "shared"}]

# Leave one load free on each shared trunk net for an antenna diode, which
# counts against the fanout limit of 8 (run r31: 7 branches, the next
# repeater and a diode on the hub's spine net)
set hub_limit [expr {$shared_taps ? 7 : 8}]
set clock_nets {}
proc feed_branch {net from_y branch} {
  lassign $branch name root_x root_y corridor
  set points [list [list $::hub_x $from_y] [list $::hub_x $corridor] [list $root_x $corridor] [list $root_x $root_y]]
  return [trunk_path "clk_core_$name" $net $points]
}
dict for {tap members} $taps {
  set feeds {}
  if {$tap eq "hub"} {
    foreach branch $members {
      if {[llength $hub_nets] == 0 || $hub_loads >= $hub_limit} {
        lappend hub_nets [trunk_buffer "clk_core_hub_[expr {[llength $hub_nets] + 1}]" $hub_x $hub_y $hub_feed]
        set hub_loads 0
      }
      incr hub_loads
      lappend feeds [list $branch [feed_branch [lindex $hub_nets end] $hub_y $branch]]
    }
  } else {
    if {$spine_net eq ""} {
      set spine_net [trunk_buffer clk_core_hub_spine $hub_x $hub_y $hub_feed]
    }
    if {$shared_taps} {
      # Branches hang on the spine net itself; the spine gets a repeater at
      # a tap only where the wire from its driver would pass the trunk step
      # or its net would pass 6 branches
      foreach branch $members {
        if {$spine_loads >= 6 || $tap - $spine_y > $trunk_step} {
          incr tap_count
          set spine_net [trunk_path "clk_core_spine_trunk_$tap_count" $spine_net \
            [list [list $hub_x $spine_y] [list $hub_x $tap]] "clk_core_tap_$tap_count" 0]
          set spine_y $tap
          set spine_loads 0
        }
        lappend feeds [list $branch [feed_branch $spine_net $tap $branch]]
        incr spine_loads
      }
    } else {
      for {set first 0} {$first < [llength $members]} {incr first 7} {
        incr tap_count
        set spine_net [trunk_path "clk_core_spine_trunk_$tap_count" $spine_net \
          [list [list $hub_x $spine_y] [list $hub_x $tap]] "clk_core_tap_$tap_count" 0]
        set spine_y $tap
        foreach branch [lrange $members $first [expr {$first + 6}]] {
          lappend feeds [list $branch [feed_branch $spine_net $tap $branch]]
        }
      }
    }
  }
  foreach feed $feeds {
    lassign $feed branch root_net
    set name [lindex $branch 0]
    foreach iterm [dict get $groups $name] {
      $iterm disconnect
      $iterm connect $root_net
    }
    if {![string match gates_* $name]} {
      lappend clock_nets [$root_net getName]
    }
  }
}

# Give the tree builder the regions' roots, the gated nets and pclk
foreach iterm $gates {
  lappend clock_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}
lappend clock_nets [[[$block findBTerm pclk] getNet] getName]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $clock_nets " "]]
if {[info exists ::env(LSC_CTS_DUMMY_LOADS)] && $::env(LSC_CTS_DUMMY_LOADS) == 0} {
  lappend ::env(CTS_ARGS) -dont_use_dummy_load
}
utl::info FLW 961 "Trunk to [dict size $groups] region roots from [llength $hub_nets] hub buffers and $tap_count spine taps; tree builder on [llength $clock_nets] nets"

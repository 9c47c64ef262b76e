# Clock tree finish and timing repair

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set die [$block getDieArea]
set_propagated_clock [all_clocks]

proc new_buffer {master name location} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lassign $location x y
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Split a clock net in two with a twin of its driver on the same parent,
# the eastern half of the loads going to the twin, and split the parent in
# turn if that takes it over the fanout limit
set ::split_count 0
proc split_clock_net {net} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads [list $iterm [lindex [centre_of [list $iterm]] 0]]
    }
  }
  set buffer [$driver getInst]
  set parent [[$buffer findITerm A] getNet]
  set loads [lmap entry [lsort -real -index 1 $loads] { lindex $entry 0 }]
  set moved [lrange $loads [expr {[llength $loads] / 2}] end]
  set number [incr ::split_count]
  set twin_net [new_clock_net "[$net getName]_split_$number"]
  set twin [new_buffer [$buffer getMaster] "[$buffer getName]_split_$number" [centre_of $moved]]
  connect_pin $twin A $parent
  connect_pin $twin X $twin_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $twin_net
  }
  set parent_driver [$parent getFirstOutput]
  if {$parent_driver eq "NULL" || [llength [$parent getITerms]] - 1 <= 8} {
    return
  }
  if {[string match sg13g2_buf_* [[[$parent_driver getInst] getMaster] getName]]} {
    split_clock_net $parent
  }
}

# The tree builder leaves a few flops on trunk nets among leaf buffers, at
# the end of long wires with slow edges. Give those flops a leaf of their own.
# Its dummy loads have no output and are no buffers here: counted, they sent
# whole leaves one level down, 0.18 ns late.
set stray 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
    continue
  }
  if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set flops {}
  set buffers 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {$master eq "sg13g2_sdfrbpq_1"} {
      lappend flops $iterm
    } elseif {[$iterm isInputSignal] && [string match sg13g2_buf_* $master]
              && [[[$iterm getInst] findITerm X] getNet] ne "NULL"} {
      incr buffers
    }
  }
  if {$buffers == 0 || [llength $flops] == 0} {
    continue
  }
  set leaf_net [new_clock_net "[$net getName]_stray"]
  set leaf [new_buffer [[$driver getInst] getMaster] "[[$driver getInst] getName]_stray" [centre_of $flops]]
  connect_pin $leaf A $net
  connect_pin $leaf X $leaf_net
  foreach iterm $flops {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  incr stray [llength $flops]
}
utl::info FLW 985 "Moved $stray flops off trunk nets onto leaves of their own"

# Fill the leaves. The tree builder's clusters came out at 5.5 sinks on
# average (820 leaves for 4,548 flops in release 1.4.1), since it halves
# clusters by place. Two leaves at the same depth from the clock port merge
# where their sinks fit under the fanout limit (6 in the south-east corner,
# where the ECO taps them) and the merged cluster spans at most
# LSC_LEAF_MERGE_SPAN microns (half perimeter); the closest pairs go first,
# and the kept buffer moves to the centre of its sinks. Leaves at one depth
# take about the same time to reach, so a merge moves a flop's clock by the
# difference of two leaf wires. Unset or 0: no merging.
proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
      return {}
    }
    lappend sinks $iterm
  }
  return $sinks
}
# Depth from the clock port and the region root or clock gate above
proc clock_depth {inst} {
  set depth 0
  set group ""
  while {$depth < 100} {
    if {$group eq "" && ([regexp {^clk_core_.*_root$} [$inst getName]] || [string match *gcp* [[$inst getMaster] getName]])} {
      set group [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    incr depth
  }
  return [list $depth $group]
}
proc sink_span {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [centre_of [list $iterm]] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
set merge_span 0.0
if {[info exists ::env(LSC_LEAF_MERGE_SPAN)] && $::env(LSC_LEAF_MERGE_SPAN) ne ""} {
  set merge_span $::env(LSC_LEAF_MERGE_SPAN)
}
set merged 0
if {$merge_span > 0} {
  set eco_x [expr {[um [$die xMax]] * (1.0 - 0.333)}]
  set eco_y [expr {[um [$die yMax]] * 0.333}]
  # Leaves: tree builder buffers whose nets drive flops alone
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || [$inst findITerm X] eq "NULL"} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set sinks [leaf_sinks $output]
    if {[llength $sinks]} {
      lassign [centre_of $sinks] x y
      dict set leaves [$inst getName] [list $inst $output $sinks [clock_depth $inst] $x $y]
    }
  }
  set before [dict size $leaves]
  for {set pass 0} {$pass < 4} {incr pass} {
    # Candidate pairs by the span of their merged sinks
    set pairs {}
    set names [dict keys $leaves]
    foreach a $names {
      lassign [dict get $leaves $a] - - sinks_a depth_a x_a y_a
      foreach b $names {
        if {[string compare $a $b] >= 0} {
          continue
        }
        lassign [dict get $leaves $b] - - sinks_b depth_b x_b y_b
        if {$depth_a ne $depth_b || abs($x_a - $x_b) + abs($y_a - $y_b) > $merge_span
            || [llength $sinks_a] + [llength $sinks_b] > 8} {
          continue
        }
        lappend pairs [list $a $b [sink_span [concat $sinks_a $sinks_b]]]
      }
    }
    set count 0
    foreach pair [lsort -real -index 2 $pairs] {
      lassign $pair a b span
      if {$span > $merge_span || ![dict exists $leaves $a] || ![dict exists $leaves $b]} {
        continue
      }
      lassign [dict get $leaves $a] keep keep_net keep_sinks depth
      lassign [dict get $leaves $b] drop drop_net drop_sinks
      set sinks [concat $keep_sinks $drop_sinks]
      lassign [centre_of $sinks] x y
      set limit [expr {$x >= $eco_x && $y <= $eco_y ? 6 : 8}]
      if {[llength $sinks] > $limit || [sink_span $sinks] > $merge_span} {
        continue
      }
      foreach iterm $drop_sinks {
        $iterm disconnect
        $iterm connect $keep_net
      }
      odb::dbInst_destroy $drop
      odb::dbNet_destroy $drop_net
      $keep setLocation [dbu $x] [dbu $y]
      dict set leaves $a [list $keep $keep_net $sinks $depth $x $y]
      dict unset leaves $b
      incr merged
      incr count
    }
    if {$count == 0} {
      break
    }
  }
  utl::info FLW 993 "Leaves of the tree builder: $before before merging, [dict size $leaves] after"

  # Take out tree builder buffers that merging left without loads
  set pruned 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf* [$inst getName]] || [$inst findITerm X] eq "NULL"} {
        continue
      }
      set net [[$inst findITerm X] getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr pruned
        set again 1
      }
    }
  }
  utl::info FLW 994 "Removed $pruned tree builder buffers left without loads"
}
utl::info FLW 992 "Merged $merged pairs of leaves within $merge_span um"

# Split leaves in the south-east corner to the ECO's fanout
set eco_corner 0.333
set eco_leaf 6
set corner_x [expr {[um [$die xMax]] * (1.0 - $eco_corner)}]
set corner_y [expr {[um [$die yMax]] * $eco_corner}]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "NULL" || [llength $sinks] <= $eco_leaf} {
    continue
  }
  if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [centre_of $sinks] x y
  lassign [centre_of [list $driver]] driver_x driver_y
  if {($x >= $corner_x && $y <= $corner_y) || ($driver_x >= $corner_x && $driver_y <= $corner_y)} {
    split_clock_net $net
    incr split
  }
}
utl::info FLW 981 "Split $split south-east leaves to $eco_leaf sinks at most"

# Split any other clock net over the fanout limit, such as a wide root
set split 0
set wide 1
while {$wide} {
  set wide 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [llength [$net getITerms]] - 1 <= 8} {
      continue
    }
    if {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      split_clock_net $net
      incr split
      set wide 1
    }
  }
}
utl::info FLW 984 "Split $split clock nets over 8 loads"

# Leaf drivers: a leaf of 8 flops (about 45 fF with its wire) needs no
# sg13g2_buf_8, whose input and internal power the tree builder's single
# buffer cell gave every leaf. Each buffer that drives flops alone takes
# LSC_LEAF_CELL (unset: left as built), before the regions are balanced.
if {[info exists ::env(LSC_LEAF_CELL)] && $::env(LSC_LEAF_CELL) ne ""} {
  set leaf_master [[ord::get_db] findMaster $::env(LSC_LEAF_CELL)]
  set resized 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst findITerm X] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [string match sram_clock* [$inst getName]]} {
      continue
    }
    set flops 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
        set flops 0
        break
      }
    }
    if {$flops && [[$inst getMaster] getName] ne [$leaf_master getName]} {
      $inst swapMaster $leaf_master
      incr resized
    }
  }
  utl::info FLW 995 "Leaf drivers to [$leaf_master getName]: $resized"
}

# Port budgets now count from the tree's mean arrival, so read the constraints again
set ::clock_tree_built 1
source $::env(LSC_SDC)
estimate_parasitics -placement

# Nets get a _net suffix, because a net named like an instance breaks the
# SPEF annotation and the netlist simulators

# Give each SRAM a leaf of its own beside its clock pins, in the channel that
# the pins face, and each channel a buffer at its spine end. Both ports stay
# on the early branch, because the write port's A_DIN hold time (0.38 ns at
# the fast corner) would otherwise need a delay on each write bit.
set sram_net [$block findNet sram_clock]
set channels {}
dict for {ring banks} [sram_instances] {
  dict for {bank inst} $banks {
    set pins [list [$inst findITerm A_CLK] [$inst findITerm B_CLK]]
    lassign [centre_of $pins] x y
    set offset [expr {$::floor(pin_halo) + 4.0}]
    set y [expr {[lindex [$inst getOrient] 0] in {R0 MY} ? $y - $offset : $y + $offset}]
    set name "sram_clock_leaf_${ring}_$bank"
    set leaf_net [new_clock_net "${name}_net"]
    set leaf [new_buffer $buffer_master $name [list $x $y]]
    connect_pin $leaf X $leaf_net
    foreach pin $pins {
      $pin disconnect
      $pin connect $leaf_net
    }
    dict lappend channels [list $ring [expr {($bank + 1) / 2}]] $leaf
  }
}

# Stand the root in the spine, halfway between the outer channels. A root
# beside the port, driving the spine wire, came out 0.3 ns slower.
set channel_y [lmap key [dict keys $channels] {
  lindex [centre_of [lmap leaf [dict get $channels $key] { $leaf findITerm A }]] 1
}]
set root_x [expr {([um [[$block getDieArea] xMin]] + [um [[$block getDieArea] xMax]]) / 2}]
set root_y [expr {([tcl::mathfunc::min {*}$channel_y] + [tcl::mathfunc::max {*}$channel_y]) / 2}]

# Feed the root from the clock port and each channel's spine end from the
# root, and each leaf from its channel's buffer, all over repeated paths of
# flow/tree.tcl. Single long wires here reached 0.50 ns edges (release 1.3).
set port_net [[$block findBTerm clk_core] getNet]
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set root_feed [trunk_path sram_clock_trunk $port_net \
  [list [list $port_x $port_y] [list $root_x $port_y] [list $root_x $root_y]] sram_clock_trunk_end]
set root [new_buffer $buffer_master sram_clock_root [list $root_x $root_y]]
set root_net [new_clock_net sram_clock_root_net]
connect_pin $root A $root_feed
connect_pin $root X $root_net
dict for {key leaves} $channels {
  lassign $key ring channel
  lassign [centre_of [lmap leaf $leaves { $leaf findITerm A }]] x y
  set box [[lindex [dict get [sram_instances] $ring] 1] getBBox]
  set spine_x [expr {$ring ? [um [$box xMin]] - 10.0 : [um [$box xMax]] + 10.0}]
  set channel_net [trunk_path "sram_clock_channel_${ring}_${channel}" $root_net \
    [list [list $root_x $root_y] [list $root_x $y] [list $spine_x $y]] "sram_clock_channel_${ring}_$channel"]
  foreach leaf $leaves {
    lassign [centre_of [list [$leaf findITerm A]]] leaf_x leaf_y
    set leaf_feed [trunk_path "[$leaf getName]_feed" $channel_net \
      [list [list $spine_x $y] [list $leaf_x $y] [list $leaf_x $leaf_y]] "[$leaf getName]_feed_end" 0]
    connect_pin $leaf A $leaf_feed
  }
}
odb::dbNet_destroy $sram_net

# Balance the regions at their roots

# Each region root of flow/tree.tcl and each clock gate starts a group. Pad
# the early groups with buffers ahead of their root until every group's mean
# register arrival comes within balance_tolerance of the latest group's as
# first estimated. A clock gate waits while the root of its gate group is
# still short, so that the gates share most of their padding, and each
# round starts from legal places: stacked pads spread 0.3 ns late (run r19). A buffer adds about 0.1 ns, so a group ends between 0.06 ns
# early and 0.04 ns late. Buffers rather than delay cells keep the groups in
# step at the fast corner.
set balance_tolerance 0.06
set pad_master [[ord::get_db] findMaster sg13g2_buf_2]
proc group_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst isBlock] || [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        lappend sinks $iterm
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $sinks
}
proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $iterms]}]
}
set groups {}
set parents {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clk_core_.*_root$} $name] && $name ne "clk_core_trunk_spine_root"} {
    dict set groups $name [list [$inst findITerm A] [group_sinks [[$inst findITerm X] getNet]]]
  } elseif {[string match *gcp* [[$inst getMaster] getName]]} {
    dict set groups $name [list [$inst findITerm CLK] [group_sinks [[$inst findITerm GCLK] getNet]]]
    dict set parents $name [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
  }
}
set padded 0
set target ""
for {set round 0} {$round < 16} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set means {}
  dict for {name group} $groups {
    dict set means $name [mean_arrival [lindex $group 1]]
  }
  set order [lsort -real -stride 2 -index 1 $means]
  if {$target eq ""} {
    set target [lindex $order end]
    utl::info FLW 963 [format "Region balance target %.3f ns, set by %s" $target [lindex $order end-1]]
  }
  set short [dict filter $means script {name mean} { expr {$target - $mean > $balance_tolerance} }]
  utl::info FLW 962 [format "Region balance round %d: group means %.3f to %.3f ns, %d pad buffers, %d groups short" \
    $round [lindex $order 1] [lindex $order end] $padded [dict size $short]]
  if {[dict size $short] == 0} {
    break
  }
  foreach name [dict keys $short] {
    if {[dict exists $parents $name] && [dict exists $short [[dict get $parents $name] getName]]} {
      continue
    }
    set input [lindex [dict get $groups $name] 0]
    set pad [odb::dbInst_create $block $pad_master "clk_core_pad_$padded"]
    $pad setLocation {*}[[$input getInst] getLocation]
    $pad setPlacementStatus PLACED
    set pad_net [new_clock_net "clk_core_pad_${padded}_net"]
    connect_pin $pad A [$input getNet]
    connect_pin $pad X $pad_net
    $input disconnect
    $input connect $pad_net
    incr padded
  }
}
set flop_arrival [mean_clock_arrival clk_core slow]

proc sram_arrival {} {
  set total 0.0
  set pins {}
  dict for {ring banks} [sram_instances] {
    dict for {bank inst} $banks {
      lappend pins {*}[get_pins "[$inst getName]/A_CLK [$inst getName]/B_CLK"]
    }
  }
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  # Late arrivals carry the 5% derate, which the mean flop arrival leaves out
  return [expr {$total / [llength $pins] / 1.05}]
}
# Delay the whole register tree until the SRAM branch leads it by
# LSC_TREE_ADVANCE_FLOOR (ns, as estimated at placement; unset or 0: no
# delay, as in release 1.0), with up to six buffers beside the port that
# every register shares. A buffer adds about 0.1 ns at the slow corner and
# half of that at the fast corner, whose 0.4 ns bound sets the floor.
set advance_floor 0.0
if {[info exists ::env(LSC_TREE_ADVANCE_FLOOR)] && $::env(LSC_TREE_ADVANCE_FLOOR) ne ""} {
  set advance_floor $::env(LSC_TREE_ADVANCE_FLOOR)
}
if {$advance_floor > 0} {
  set port_net [[$block findBTerm clk_core] getNet]
  set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
  set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
  set port_y [um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
  set tree_delays 0
  while {$tree_delays < 6} {
    estimate_parasitics -placement
    set flop_arrival [mean_clock_arrival clk_core slow]
    set advance [expr {$flop_arrival - [sram_arrival]}]
    utl::info FLW 986 [format "SRAM clock advance %.3f ns with %d register tree delay cells" $advance $tree_delays]
    if {$advance >= $advance_floor} {
      break
    }
    set loads {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal] && ![string match sram_clock_* [[$iterm getInst] getName]]} {
        lappend loads $iterm
      }
    }
    set net [new_clock_net "clk_core_tree_delay_${tree_delays}_net"]
    set cell [new_buffer $buffer_master "clk_core_tree_delay_$tree_delays" \
      [list $port_x [expr {$port_y + 12.0 + 6.0 * $tree_delays}]]]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    connect_pin $cell A $port_net
    connect_pin $cell X $net
    incr tree_delays
  }
}

# Measure the flops again after the last register tree delay cell
estimate_parasitics -placement
set flop_arrival [mean_clock_arrival clk_core slow]

set advance_min 0.7
set advance_target 1.05
set advance_max 1.3
set delays 0
while {1} {
  estimate_parasitics -placement
  set advance [expr {$flop_arrival - [sram_arrival]}]
  utl::info FLW 982 [format "SRAM clock advance %.3f ns with %d delay cells, flops at %.3f ns" \
    $advance $delays $flop_arrival]
  if {$advance <= $advance_max || $delays >= 12} {
    break
  }

  # Take the longest delay cell that keeps the advance above its target
  set spare [expr {$advance - $advance_target}]
  set master [expr {$spare > 0.8 ? "sg13g2_dlygate4sd3_1" : $spare > 0.35 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
  set net [new_clock_net "sram_clock_delay_${delays}_net"]
  set cell [new_buffer [[ord::get_db] findMaster $master] "sram_clock_delay_$delays" [list $root_x $root_y]]
  connect_pin $cell A $root_feed
  connect_pin $cell X $net
  connect_pin $root A $net
  set root_feed $net
  incr delays
}
if {$advance < $advance_min || $advance > $advance_max} {
  utl::warn FLW 983 [format "SRAM clock advance %.3f ns is outside %.1f to %.1f ns" \
    $advance $advance_min $advance_max]
}

# Repair setup, then hold, and legalize the new cells
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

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

proc centre_of {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + [um $pin_x]}]
    set y [expr {$y + [um $pin_y]}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Split a clock net in two with a twin of its driver on the same parent,
# the eastern half of the loads going to the twin, and split the parent in
# turn if that takes it over the fanout limit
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
  set twin_net [new_clock_net "[$net getName]_split"]
  set twin [new_buffer [$buffer getMaster] "[$buffer getName]_split" [centre_of $moved]]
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
    } elseif {[$iterm isInputSignal] && [string match sg13g2_buf_* $master]} {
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
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "NULL" || [llength $sinks] <= $eco_leaf || [llength $sinks] < [llength [$net getITerms]] - 1} {
    continue
  }
  if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [centre_of $sinks] x y
  if {$x >= $corner_x && $y <= $corner_y} {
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

# Port budgets now count from the tree's mean arrival, so read the constraints again
set ::clock_tree_built 1
source $::env(LSC_SDC)
estimate_parasitics -placement
set flop_arrival [mean_clock_arrival clk_core slow]

# Nets get a _net suffix, because a net named like an instance breaks the
# SPEF annotation and the netlist simulators

# Group the SRAM clock pins by ring and channel: strip 1 alone, then each pair that faces across a channel
set sram_net [$block findNet sram_clock]
set clusters {}
dict for {ring banks} [sram_instances] {
  dict for {bank inst} $banks {
    dict lappend clusters [list $ring [expr {($bank + 1) / 2}]] [$inst findITerm A_CLK] [$inst findITerm B_CLK]
  }
}

# Drive each cluster from the spine end of its channel, each ring from the
# middle of its column and both rings from one root in the spine
set ring_leaves {}
dict for {key pins} $clusters {
  lassign $key ring channel
  lassign [centre_of $pins] x y
  set box [[[lindex $pins 0] getInst] getBBox]
  set spine_x [expr {$ring ? [um [$box xMin]] - 10.0 : [um [$box xMax]] + 10.0}]
  set name "sram_clock_leaf_${ring}_$channel"
  set leaf_net [new_clock_net "${name}_net"]
  set leaf [new_buffer $buffer_master $name [list $spine_x $y]]
  connect_pin $leaf X $leaf_net
  foreach pin $pins {
    $pin disconnect
    $pin connect $leaf_net
  }
  dict lappend ring_leaves $ring $leaf
}
set root_net [new_clock_net sram_clock_root_net]
set ring_places {}
dict for {ring leaves} $ring_leaves {
  set inputs [lmap leaf $leaves { $leaf findITerm A }]
  lassign [centre_of $inputs] x y
  set ring_net [new_clock_net "sram_clock_ring_${ring}_net"]
  set ring_buffer [new_buffer $buffer_master "sram_clock_ring_$ring" [list $x $y]]
  connect_pin $ring_buffer A $root_net
  connect_pin $ring_buffer X $ring_net
  foreach leaf $leaves {
    connect_pin $leaf A $ring_net
  }
  lappend ring_places [list $x $y]
}
set root_x [expr {([lindex $ring_places 0 0] + [lindex $ring_places 1 0]) / 2}]
set root_y [expr {([lindex $ring_places 0 1] + [lindex $ring_places 1 1]) / 2}]
set root [new_buffer $buffer_master sram_clock_root [list $root_x $root_y]]
connect_pin $root X $root_net
odb::dbNet_destroy $sram_net

# Feed the branch from the clock port, then slow it down to the advance
set port_net [[$block findBTerm clk_core] getNet]
connect_pin $root A $port_net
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
set advance_min 0.6
set advance_target 0.75
set advance_max 0.9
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
  connect_pin $cell A $port_net
  connect_pin $cell X $net
  connect_pin $root A $net
  set port_net $net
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

# Scan chains

# Clock port that drives a register, through clock gates and buffers
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    set iterm [$source findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$source findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}

# Order flops by place into chains that start and end at the south edge
proc stitch_chains {flops count first_chain} {
  set ordered [lsort -real -index 1 [lmap inst $flops {
    list $inst [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]]
  }]]
  set size [expr {int(ceil([llength $ordered] / double($count)))}]
  set block [ord::get_db_block]
  for {set chain 0} {$chain < $count} {incr chain} {
    set column [lrange $ordered [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set half [expr {[llength $column] / 2}]
    set up [lsort -real -increasing -index 2 [lrange [lsort -real -index 1 $column] 0 [expr {$half - 1}]]]
    set down [lsort -real -decreasing -index 2 [lrange [lsort -real -index 1 $column] $half end]]
    set port [expr {$first_chain + $chain}]
    set links [concat $up $down]

    # Buffer the scan input beside its pin
    set in_net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set previous [odb::dbNet_create $block "scan_in_net_$port"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "scan_in_buffer_$port"]
    connect_pin $buffer A $in_net
    connect_pin $buffer X $previous
    place_beside_port $buffer "scan_in\[$port\]"

    # End no chain on the first stage of a synchronizer
    if {[string match *meta* [[lindex $links end 0] getName]] && [llength $links] > 1} {
      set links [linsert [lrange $links 0 end-2] end [lindex $links end] [lindex $links end-1]]
    }
    foreach entry $links {
      set inst [lindex $entry 0]
      connect_pin $inst SCD $previous
      set previous [[$inst findITerm Q] getNet]
    }

    # Take the scan output off its tie and drive it from the last flop through a buffer
    set bterm [$block findBTerm "scan_out\[$port\]"]
    set tie_net [$bterm getNet]
    $bterm disconnect
    set out_net [odb::dbNet_create $block "scan_out_net_$port"]
    $bterm connect $out_net
    if {[llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "scan_out_buffer_$port"]
    connect_pin $buffer A $previous
    connect_pin $buffer X $out_net
    place_beside_port $buffer "scan_out\[$port\]"
  }
}

# Put a port buffer inside the core next to its pin, for the legalizer to finish
proc place_beside_port {inst port} {
  set block [ord::get_db_block]
  set pin [[[$block findBTerm $port] getBBox] xMin]
  $inst setLocation $pin [[$block getCoreArea] yMin]
  $inst setPlacementStatus PLACED
}

# Move the feed-through stage into the spine, where its input and output
# budgets leave the same slack, bit by bit in the order of its pins. A fence
# region there made global placement diverge (GPL-0304), so the flops are
# placed after it and the legalizer makes room.
set block [ord::get_db_block]
set spine_left 0.0
set spine_right [um [[$block getDieArea] xMax]]
dict for {ring banks} [sram_instances] {
  dict for {bank inst} $banks {
    set box [$inst getBBox]
    if {$ring == 0} {
      set spine_left [expr {max($spine_left, [um [$box xMax]] + $::floor(pin_halo))}]
    } else {
      set spine_right [expr {min($spine_right, [um [$box xMin]] - $::floor(pin_halo))}]
    }
  }
}
set fence_bottom [expr {[um [[$block getDieArea] yMax]] - $::floor(feed_through_depth) - $::floor(feed_through_height) / 2}]
set stage_rows 8
set bits 144
set columns [expr {$bits / $stage_rows}]
set pitch_x [expr {($spine_right - $spine_left) / $columns}]
set pitch_y [expr {$::floor(feed_through_height) / $stage_rows}]
set moved 0
for {set bit 0} {$bit < $bits} {incr bit} {
  set inst [$block findInst [format {u_ft.ft_out\[%d\]$_DFF_P_} $bit]]
  if {$inst eq "NULL"} {
    utl::error FLW 963 "No feed-through flop for bit $bit"
  }
  set x [expr {$spine_left + ($bit / $stage_rows + 0.5) * $pitch_x}]
  set y [expr {$fence_bottom + ($bit % $stage_rows) * $pitch_y}]
  $inst setLocation [dbu $x] [dbu $y]
  incr moved
}
utl::info FLW 964 [format "Placed %d feed-through flops from %.1f to %.1f um, %.1f to %.1f um" \
  $moved $spine_left $spine_right $fence_bottom [expr {$fence_bottom + $::floor(feed_through_height)}]]

# Spare cells, whose flops join the chains below
source $::env(LSC_SPARES_TCL)

# Seven chains on clk_core and one on pclk, by place
set core_flops {}
set apb_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
    continue
  }
  switch [clock_root $inst] {
    clk_core { lappend core_flops $inst }
    pclk { lappend apb_flops $inst }
    default { utl::error FLW 961 "Flop [$inst getName] has no clock port behind it" }
  }
}
stitch_chains $core_flops 7 0
stitch_chains $apb_flops 1 7
global_connect
utl::info FLW 962 "Stitched [llength $core_flops] flops on clk_core into 7 chains and [llength $apb_flops] on pclk into 1"

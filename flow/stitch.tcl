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
    set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
    foreach entry [concat $up $down] {
      set inst [lindex $entry 0]
      connect_pin $inst SCD $previous
      set previous [[$inst findITerm Q] getNet]
    }

    # Drive the scan output from the last flop through a buffer
    set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]
    foreach iterm [$out_net getITerms] {
      set tie [$iterm getInst]
      if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "scan_out_buffer_$port"]
    connect_pin $buffer A $previous
    connect_pin $buffer X $out_net
  }
}

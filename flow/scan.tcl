# Scan flops

# Swap every flop for its scan twin before the grid exists
scan_replace
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_*df* $master]} {
    if {$master ne "sg13g2_sdfrbpq_1"} {
      utl::error FLW 921 "Flop [$inst getName] is $master after the scan swap"
    }
    lappend flops $inst
  }
}

# Hold each flop on its own data until the chains are stitched
foreach inst $flops {
  connect_pin $inst SCE $enable
  connect_pin $inst SCD [[$inst findITerm Q] getNet]
}
utl::info FLW 922 "Swapped [llength $flops] flops for sg13g2_sdfrbpq_1"

# Worst paths between two clock regions

# REGION_ODB, REGION_SDC, REGION_SPEF: the routed block, its constraints and
# sign-off's SPEF of REGION_CORNER (slow or fast); REGION_FROM and REGION_TO
# match the region roots of flow/tree.tcl (clk_core_south_*, clk_core_spine_*)
foreach name {REGION_ODB REGION_SDC REGION_SPEF REGION_CORNER REGION_FROM REGION_TO} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "region_paths: FAIL $name is not set"
    exit 1
  }
}
set corner $::env(REGION_CORNER)
set libraries [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C max} \
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C min}]
lassign [dict get $libraries $corner] cells sram delay
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cells.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$sram.lib
read_db $::env(REGION_ODB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(REGION_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(REGION_SPEF)
set block [ord::get_db_block]

# Region root above a register's clock pin
proc region_of {inst} {
  set input [$inst findITerm CLK]
  for {set level 0} {$level < 60} {incr level} {
    set net [$input getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      return ""
    }
    set upper [[$net getFirstOutput] getInst]
    if {[regexp {^clk_core_.*_root$} [$upper getName]] && [$upper getName] ne "clk_core_trunk_spine_root"} {
      return [$upper getName]
    }
    set input [$upper findITerm A]
    if {$input eq "NULL"} {
      set input [$upper findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Sort the registers and report the worst path from one set to the other
set from {}
set to {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    continue
  }
  set region [region_of $inst]
  set cell [sta::find_instance [string map {\\ ""} [$inst getName]]]
  if {[string match $::env(REGION_FROM) $region]} {
    lappend from $cell
  } elseif {[string match $::env(REGION_TO) $region]} {
    lappend to $cell
  }
}
puts "region_paths: $corner, [llength $from] registers under $::env(REGION_FROM), [llength $to] under $::env(REGION_TO)"
if {![llength $from] || ![llength $to]} {
  puts "region_paths: FAIL a region has no registers"
  exit 1
}
report_checks -from $from -to $to -path_delay $delay -format full_clock_expanded -digits 3

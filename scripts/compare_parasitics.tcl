# Parasitics comparison

# Inputs
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set results build/flow/results/ihp-sg13g2/lsc/base
set odb_path [setting COMPARE_ODB $results/5_1_grt.odb]
set sdc_path [setting COMPARE_SDC flow/lsc.sdc]
set rc_path [setting COMPARE_RC flow/setup.tcl]
# global, placement, or the path of a SPEF
set parasitics [setting COMPARE_PARASITICS global]
set reroute [setting COMPARE_REROUTE 0]
set layers_path [setting COMPARE_LAYERS flow/layers.tcl]
set output [setting COMPARE_OUTPUT build/checks/parasitics/global]
set path_from [setting COMPARE_FROM ""]
set path_to [setting COMPARE_TO ""]
set endpoint_count [setting COMPARE_ENDPOINTS 3000]
set net_lengths [setting COMPARE_NET_LENGTHS 0]
set tag "compare_parasitics:"
file mkdir $output

# Load the slow corner and the database
puts "$tag reading $odb_path"
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $odb_path
set block [ord::get_db_block]

# Read the constraints as they stand after the tree
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_path
set_propagated_clock [all_clocks]

# Take the flow's wire RC over the platform's
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set rc_file [open $rc_path]
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} {
    puts "$tag $line"
    eval $line
  }
}
close $rc_file

# Count the routes the database carries
set guided 0
set wired 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    incr guided
  }
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
puts "$tag [llength [$block getNets]] nets, $guided with guides, $wired with detailed routes"

# Estimate or read the parasitics
if {$parasitics eq "global"} {
  if {$reroute} {
    puts "$tag routing every net again from scratch"
    set ::env(MIN_ROUTING_LAYER) Metal2
    set ::env(MAX_ROUTING_LAYER) Metal5
    source $layers_path
    grt::clear_route_guides
    global_route -congestion_iterations 30
  }
  puts "$tag global routes present: [grt::have_routes]"
  estimate_parasitics -global_routing -spef_file $output/estimate.spef
} elseif {$parasitics eq "placement"} {
  estimate_parasitics -placement -spef_file $output/estimate.spef
} else {
  puts "$tag reading $parasitics"
  read_spef $parasitics
}

# Summary
set scene [sta::cmd_scene]
set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
puts [format "%s worst setup slack %.3f ns, total negative slack %.3f ns" $tag [expr {$worst * 1e9}] [expr {$total * 1e9}]]

# Write the worst path of each endpoint
proc name_of {pin} {
  return [get_full_name $pin]
}
set ends [find_timing_paths -path_delay max -group_path_count $endpoint_count -endpoint_path_count 1 -sort_by_slack]
set end_file [open $output/endpoints.tsv w]
puts $end_file "endpoint\tstartpoint\tslack\tarrival\trequired\tlaunch_latency\tcapture_latency\tskew"
foreach end $ends {
  set start_pin [get_property $end startpoint]
  set start [name_of $start_pin]
  set launch 0.0
  foreach point [get_property $end points] {
    if {[get_property $point pin] eq $start_pin} {
      set launch [get_property $point arrival]
      break
    }
  }
  puts $end_file [format "%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f" [name_of [$end pin]] $start \
    [expr {[$end slack] * 1e9}] [expr {[$end data_arrival_time] * 1e9}] [expr {[$end data_required_time] * 1e9}] \
    [expr {$launch}] [expr {[$end target_clk_delay] * 1e9}] [expr {[$end clk_skew] * 1e9}]]
}
close $end_file
puts "$tag wrote [llength $ends] endpoints to $output/endpoints.tsv"

# Report the chosen path, else the worst, stage by stage
if {$path_from ne "" && $path_to ne ""} {
  set chosen [find_timing_paths -path_delay max -from [get_pins $path_from] -to [get_pins $path_to]]
} else {
  set chosen [lindex $ends 0]
}
set path_nets {}
foreach point [get_property $chosen points] {
  set net [[get_property $point pin] net]
  if {$net ne "NULL" && $net ne "" && [get_full_name $net] ni $path_nets} {
    lappend path_nets [get_full_name $net]
  }
}
set start [get_property $chosen startpoint]
set end [get_property $chosen endpoint]
report_checks -path_delay max -from $start -to $end -format full_clock_expanded \
  -fields {slew cap input_pins net fanout} -digits 4 > $output/path.txt
puts "$tag wrote the path from [name_of $start] to [name_of $end] to $output/path.txt"

# Write every net's capacitance
set net_file [open $output/nets.tsv w]
puts $net_file "net\ttype\tpins\ttotal\twire\tpin"
foreach db_net [$block getNets] {
  set type [$db_net getSigType]
  if {$type in {POWER GROUND}} {
    continue
  }
  set net [sta::find_net [$db_net getName]]
  if {$net eq "NULL"} {
    continue
  }
  puts $net_file [format "%s\t%s\t%d\t%.3f\t%.3f\t%.3f" [$db_net getName] $type [llength [$db_net getITerms]] \
    [expr {[$net capacitance $scene max] * 1e15}] [expr {[$net wire_capacitance $scene max] * 1e15}] \
    [expr {[$net pin_capacitance $scene max] * 1e15}]]
}
close $net_file
puts "$tag wrote net capacitances to $output/nets.tsv"

# Write the length of each net by layer
if {$net_lengths} {
  set kind [expr {$wired ? "-detailed_route" : "-global_route"}]
  set names {}
  foreach db_net [$block getNets] {
    if {[$db_net getSigType] ni {POWER GROUND} && ![$db_net isSpecial]} {
      lappend names [$db_net getName]
    }
  }
  puts "$tag writing the lengths of [llength $names] nets by layer"
  report_wire_length -net $names $kind -verbose -file $output/lengths.csv
}

# Write the path's nets by layer
set kind [expr {$wired ? "-detailed_route" : "-global_route"}]
report_wire_length -net $path_nets $kind -verbose -file $output/path_lengths.csv
puts "$tag done"

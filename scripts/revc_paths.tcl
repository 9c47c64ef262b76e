# The worst setup or hold path through revision C's new logic

# Run with openroad: PATHS_ODB (revision C's database), PATHS_SDC,
# PATHS_SPEF (sign-off's SPEF of that corner), PATHS_CORNER (slow: setup,
# fast: hold), PATHS_SPARES (the ECO's spares_used.tsv) and PATHS_OUT. One
# corner in a session of its own, as sign-off times it. The new logic is
# every spare that the ECO used: the renamed flops, the delta gates and the
# buffers.
foreach name {PATHS_ODB PATHS_SDC PATHS_SPEF PATHS_CORNER PATHS_SPARES PATHS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "revc_paths: FAIL $name is not set"
    exit 1
  }
}
set libraries [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C max} \
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C min}]
lassign [dict get $libraries $::env(PATHS_CORNER)] cells sram delay
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cells.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$sram.lib
read_db $::env(PATHS_ODB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

set file [open $::env(PATHS_SPARES)]
set names {}
foreach line [lrange [split [string trim [read $file]] "\n"] 1 end] {
  lappend names [lindex [split $line "\t"] 2]
}
close $file
set cells [get_cells $names]
if {[llength $cells] != [llength $names]} {
  puts "revc_paths: FAIL [llength $names] spares listed, [llength $cells] found"
  exit 1
}
# Paths that start at a renamed flop pass no pin of it but the clock and Q
set flops [get_cells -quiet [lsearch -all -inline -not -glob $names spare_*]]
sta::redirect_file_begin $::env(PATHS_OUT)
puts "# revc_paths: worst $delay paths through the [llength $names] spares that revision C uses, $::env(PATHS_CORNER) corner, func mode"
puts "# written by scripts/revc_paths.tcl"
report_checks -path_delay $delay -through $cells -group_path_count 1 -fields {cap slew fanout} -digits 4
if {[llength $flops]} {
  report_checks -path_delay $delay -from $flops -group_path_count 1 -fields {cap slew fanout} -digits 4
}
sta::redirect_file_end
puts "revc_paths: [llength $names] spares, report in $::env(PATHS_OUT)"

# Worst slack of every endpoint at one corner

# SLACK_ODB, SLACK_SDC, SLACK_SPEF, SLACK_CORNER (slow or fast), SLACK_OUT;
# SLACK_CHANGED optionally names a file of nets whose fan-out is marked
foreach name {SLACK_ODB SLACK_SDC SLACK_SPEF SLACK_CORNER SLACK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "endpoint_slack: FAIL $name is not set"
    exit 1
  }
}
set libraries [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C max} \
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C min}]
lassign [dict get $libraries $::env(SLACK_CORNER)] cells sram delay
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cells.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$sram.lib
read_db $::env(SLACK_ODB)
# The parasitics come first, so that the port budgets count from the
# register that sign-off takes as the mean clock arrival on them (read after
# the constraints, the register was picked on bare pins, and a retirement
# input read hold -0.007 ns where sign-off reads +0.029 ns)
read_spef $::env(SLACK_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

# Mark the endpoints in the fan-out of the changed nets
set touched {}
if {[info exists ::env(SLACK_CHANGED)] && $::env(SLACK_CHANGED) ne ""} {
  set file [open $::env(SLACK_CHANGED)]
  set names [split [string trim [read $file]] "\n"]
  close $file
  set block [ord::get_db_block]
  set queue {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts "endpoint_slack: FAIL changed net $name is not in the database"
      exit 1
    }
    lappend queue $net
  }

  # Walk through the logic to the register and macro inputs
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match sg13g2_*df* [$master getName]]} {
        dict set touched [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"] 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}

# Write each endpoint's worst slack
set file [open $::env(SLACK_OUT) w]
set count 0
foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set endpoint [string map {\\ ""} [get_full_name [get_property $path endpoint]]]
  puts $file [format "%s\t%.4f\t%d" $endpoint [get_property $path slack] [dict exists $touched $endpoint]]
  incr count
}
close $file
puts "endpoint_slack: $count endpoints, [dict size $touched] in the fan-out of the changed nets"

# Port budget slack

# Inputs
foreach name {SLACK_ODB SLACK_SPEF SLACK_SDC SLACK_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "port_slack: FAIL $name is not set"
    exit 1
  }
}
set corner $::env(SLACK_CORNER)
set mode func
if {[info exists ::env(SLACK_MODE)]} {
  set mode $::env(SLACK_MODE)
}
set libraries [dict create \
  slow [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib] \
  fast [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]]

# Load one corner
suppress_message STA 1212
foreach path [dict get $libraries $corner] {
  read_liberty $path
}
read_db $::env(SLACK_ODB)
proc read_parasitics {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SLACK_SPEF)] 1]
  read_spef $::env(SLACK_SPEF)
  sta::set_path_divider /
}
read_parasitics

# Read the constraints as sign-off does, then the parasitics again for the new loads
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $::env(SLACK_SDC)
read_parasitics

# Worst slack of each budget group
set groups {
  retirement {-from {c0_ret_* c1_ret_*}}
  trace_out {-to {trc_data* trc_valid}}
  trc_ready {-from trc_ready}
  fault {-to fault}
  ft_in {-from ft_in*}
  ft_out {-to ft_out*}
  apb_in {-from {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}}
  apb_out {-to {apb_prdata* apb_pready apb_pslverr}}
}
set label [file tail [file dirname $::env(SLACK_ODB)]]
foreach {group selection} $groups {
  lassign $selection side patterns
  set ports [get_ports $patterns]
  set figures {}
  foreach {check kind} {setup max hold min} {
    set paths [find_timing_paths $side $ports -path_delay $kind -group_path_count 100000 -sort_by_slack]
    set worst [get_property [lindex $paths 0] slack]
    set failing [llength [lmap path $paths { if {[get_property $path slack] < 0} { set path } else continue }]]
    lappend figures [format "%s %.3f (%d failing)" $check $worst $failing]
  }
  puts [format "port_slack: %-10s %-5s %s" $group $corner [join $figures ", "]]
}

# Repair on the final global routes

# Incremental routing after repair and antenna repair can send a net around
# a crowded column edge, three times its span on Metal5, so check timing
# again on the routes that detailed routing will follow
proc reroute {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Buffer long wires, which are cheap on Metal5 only behind a strong driver
repair_design -max_wire_length $::env(LSC_MAX_WIRE_LENGTH) -slew_margin 20 -cap_margin 20 -verbose
reroute

# Setup with margin into detailed routing, then hold
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
reroute
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
reroute

# Optionally repair setup once more on the routes after the hold reroute,
# which can leave a weak driver on a rerouted wire (release 1.1: an
# a21oi_1 on 126 fF, -1.23 ns here and -0.569 ns from sign-off's
# parasitics), then hold again. Off unless LSC_FINAL_SETUP_REPAIR is 1, so
# that release 1.1 rebuilds unchanged (run r16).
if {[info exists ::env(LSC_FINAL_SETUP_REPAIR)] && $::env(LSC_FINAL_SETUP_REPAIR) == 1} {
  report_worst_slack -max
  repair_design -max_wire_length $::env(LSC_MAX_WIRE_LENGTH) -slew_margin 20 -cap_margin 20 -verbose
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
  reroute
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  reroute
}
global_connect

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

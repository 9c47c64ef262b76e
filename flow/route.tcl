# Repair on the final global routes

# The parasitics that the repairs here read: global_routing (the default)
# estimates them from the global routes, placement from Steiner trees with
# the wire RC of flow/setup.tcl. The global-route estimate joins each pin to
# the centre of its 7.2 um gcell on the layer above the pin, so that a
# two-pin net under 2 fF of extracted wire gets 2.39 fF against 0.99 fF on
# average (run r29, make estimate-stubs). Set LSC_GRT_PARASITICS to
# placement on the make command line to repair on the Steiner estimate.
set ::lsc_grt_parasitics global_routing
if {[info exists ::env(LSC_GRT_PARASITICS)] && $::env(LSC_GRT_PARASITICS) ne ""} {
  set ::lsc_grt_parasitics $::env(LSC_GRT_PARASITICS)
}
if {$::lsc_grt_parasitics ni {global_routing placement}} {
  error "LSC_GRT_PARASITICS is $::lsc_grt_parasitics, not global_routing or placement"
}
utl::info FLW 989 "Repairs at global route read the $::lsc_grt_parasitics estimate"

# Legalize and route every net afresh after each repair. An incremental
# route of the 900 nets of the long-wire repair had not ended after 17
# minutes (run r17), and incremental routes left detours (51 nets over 1.5
# times their fresh length in release 1.3; the CRC paths at -1.59 ns in run
# r22). A fresh route goes on with the few edges left overflowing and reports
# them, since detailed routing clears them (2 on Metal5 in run r19).
proc reroute {} {
  detailed_placement
  grt::clear_route_guides
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_reroute.rpt
  estimate_parasitics -$::lsc_grt_parasitics
}

# Free more of Metal4 and Metal5 for the fresh routes. The vertical edges at
# the top of the feed-through stage overflowed by one track in every route
# (capacity 16 to 22), and the last fresh route sent 69 nets over six times
# their span around them (run r21), while Metal4 and Metal5 carried only 17%
# of their tracks. At 0.05 detailed routing stalled on the Metal2 below
# (run r23), at 0.10 on 9 violations (run r24).
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.10

set_propagated_clock [all_clocks]
estimate_parasitics -$::lsc_grt_parasitics
report_worst_slack -max
report_worst_slack -min

# Buffer long wires, which are cheap on Metal5 only behind a strong driver
repair_design -max_wire_length $::env(LSC_MAX_WIRE_LENGTH) -slew_margin 20 -cap_margin 20 -verbose
reroute

# Setup with margin into detailed routing, then hold
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
reroute
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Put diodes at the SRAMs once their nets are final, split the nets that
# they take over the fanout limit, and give the split parts their own. Only
# those nets are repaired: the new diodes' nets have no global route yet, so
# the repair reads the placement estimate, and on it a repair of every net
# puts a buffer in series on long wires that the diodes leave as they were.
source $::env(LSC_DIODES_TCL)
set added [add_macro_diodes]
for {set round 0} {$added > 0 && $round < 4} {incr round} {
  estimate_parasitics -placement
  if {[repair_macro_diode_fanout -max_wire_length $::env(LSC_MAX_WIRE_LENGTH) -slew_margin 20 -cap_margin 20 -verbose] == 0} {
    break
  }
  set added [add_macro_diodes]
}
reroute
repair_antennas
estimate_parasitics -$::lsc_grt_parasitics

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

# Power recovery: downsize cells on paths with slack to spare, keeping the
# setup margin into detailed routing. LSC_RECOVER_POWER is the percentage
# of such paths that may be slowed (unset or 0: none, as up to release 1.4.1)
if {[info exists ::env(LSC_RECOVER_POWER)] && $::env(LSC_RECOVER_POWER) ne "" && $::env(LSC_RECOVER_POWER) > 0} {
  report_design_area
  repair_timing -recover_power $::env(LSC_RECOVER_POWER) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
  reroute
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  reroute
  report_design_area
}
global_connect

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

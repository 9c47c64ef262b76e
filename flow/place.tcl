# After global placement and repair

# Buffer trees for the wide nets (flow/wide.tcl), when LSC_WIDE_NET_SINKS is set
if {[info exists ::env(LSC_WIDE_NET_SINKS)] && $::env(LSC_WIDE_NET_SINKS) ne "" && $::env(LSC_WIDE_NET_SINKS) > 0} {
  source $::env(LSC_WIDE_TCL)
}

# Buffer long wires, as the last repair at global route will
estimate_parasitics -placement
repair_design -max_wire_length $::env(LSC_MAX_WIRE_LENGTH) -verbose

# Connect the supply pins of the cells that placement and repair added
global_connect

# The channel keep-outs only thin out global placement, and the legalizer
# takes any blockage as hard, so drop them once global placement is done.
set block [ord::get_db_block]
set dropped 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr dropped
  }
}
if {$dropped} {
  utl::info FLW 951 "Dropped $dropped channel keep-outs after global placement"
}

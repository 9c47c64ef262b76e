# Timing repair on the built tree

# Port budgets now count from the tree's mean arrival, so read the constraints again
set ::clock_tree_built 1
source $::env(LSC_SDC)
estimate_parasitics -placement

# Repair setup, then hold, and legalize the new cells
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

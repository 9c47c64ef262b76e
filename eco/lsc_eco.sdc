# Chemainus-LSC timing constraints, revision B

source [file join [file dirname [file normalize [info script]]] .. flow lsc.sdc]

# Revised budgets of the top's next floorplan, from the same mean arrival.
# Each call replaces the base's -max value on the same clock and reference
# pin, and the -min values of the base stand.
set_input_delay {*}$core_clock -max 3.65 $retirement
set_input_delay {*}$core_clock -max 3.29 [get_ports trc_ready]
set_output_delay {*}$core_clock -max 3.29 [get_ports {trc_data* trc_valid fault}]

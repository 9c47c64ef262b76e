# Parasitics of one corner

read_db $::env(VIEWS_ODB)

# Take the cut resistances from the kit's technology LEF, since the flow's
# set_layer_rc leaves a tenth of them in the database
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(VIEWS_RULES)

# Scale the capacitance to the corner, as sign-off does with the kit's
# nominal rules
set scale $::env(VIEWS_RC_SCALE)
if {$scale != 1} {
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
}
write_spef $::env(VIEWS_OUTPUT)

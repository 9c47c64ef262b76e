# Timing model of one corner

source [file join [file dirname [info script]] views_setup.tcl]
read_view_corner
read_view_sdc func

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(VIEWS_CORNER) -cell_name $design $::env(VIEWS_OUTPUT)

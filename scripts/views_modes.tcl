# Constraints of one mode

# Load every corner, so that the SDC picks the reference register for its
# port budgets nearest the mean clock arrival at each of them
define_corners {*}$::env(VIEWS_CORNERS)
foreach corner $::env(VIEWS_CORNERS) {
  foreach lib $::env(VIEWS_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEWS_ODB)
foreach corner $::env(VIEWS_CORNERS) {
  read_spef -corner $corner $::env(VIEWS_SPEF_$corner)
}

set ::env(SIGNOFF_MODE) $::env(VIEWS_MODE)
unset -nocomplain ::env(SDC_TEST_FREE)
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
write_sdc -no_timestamp -digits 4 $::env(VIEWS_OUTPUT)

# Revision C's database from its DEF

foreach lef $::env(REVC_LEFS) {
  read_lef $lef
}
read_def $::env(REVC_DEF)
write_db $::env(REVC_RESULTS)/6_final.odb
write_verilog $::env(REVC_RESULTS)/6_final.v
puts "load_def: [llength [[ord::get_db_block] getInsts]] instances, [llength [[ord::get_db_block] getNets]] nets"

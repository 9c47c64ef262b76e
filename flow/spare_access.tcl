# Spare pin access

# Keep Metal2 clear above every open pin of the spares, so that a metal-only
# change can reach them while every other net is held, and keep the spares
# where they are from here on
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer Metal2]
set margin [dbu $::env(LSC_SPARE_ACCESS_MARGIN)]
set kept 0
set cleared 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_} [$inst getName]]} {
    continue
  }
  $inst setPlacementStatus FIRM
  incr kept
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    odb::dbObstruction_create $block $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    incr cleared
  }
}
utl::info FLW 975 "Kept $kept spare cells in place and Metal2 clear above $cleared open spare pins"

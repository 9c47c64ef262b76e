# Die and core size

lassign [sram_size] sram_width sram_height
set block [ord::get_db_block]
set site [core_site]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# Sum the cells as they stand after the scan swap, without synthesis buffers
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_area [expr {[um [$scan_master getWidth]] * [um [$scan_master getHeight]]}]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match sg13g2_*df* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
  } elseif {![string match sg13g2_buf_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core for the target utilization and aspect ratio
set core_area [expr {($macro_area + $cell_area) / ($::env(FLOOR_UTILIZATION) / 100.0)}]
set core_height [expr {sqrt($core_area / $::env(FLOOR_ASPECT_RATIO))}]
set core_width [expr {$core_area / $core_height}]

# Keep room for both columns, the spine and the bands
set least_height [expr {[stack_height] + $::floor(north) + 60.0}]
set least_width [expr {2 * $sram_width + $::floor(spine) + 2 * 60.0}]
if {$core_height < $least_height || $core_width < $least_width} {
  utl::warn FLW 902 "Utilization target leaves no room for the bands, core set to its least size"
  set core_height [expr {max($core_height, $least_height)}]
  set core_width [expr {max($core_width, $least_width)}]
}

# Take the outline fixed at RTL freeze, once there is one
# The derived size above is still reported, so that you can see the
# utilization that the frozen outline gives.
utl::info FLW 904 [format "Core for %s%% utilization: %.2f x %.2f um" \
  $::env(FLOOR_UTILIZATION) $core_width $core_height]
if {[info exists ::env(LSC_CORE_SIZE)]} {
  lassign $::env(LSC_CORE_SIZE) core_width core_height
}

# Snap the core to rows and sites
set margin_x [expr {ceil($::floor(margin) / $site_width) * $site_width}]
set margin_y [expr {ceil($::floor(margin) / $row_height) * $row_height}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
utl::info FLW 903 [format "Cells %.0f um2, macros %.0f um2, die %.2f x %.2f um" \
  $cell_area $macro_area $die_width $die_height]

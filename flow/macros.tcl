# SRAM strips

lassign [sram_size] sram_width sram_height
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set row_height [um [[core_site] getHeight]]
set site_width [um [[core_site] getWidth]]

# Size the bands around the columns
set side_band [expr {($core_right - $core_left - 2 * $sram_width - $::floor(spine)) / 2}]
set south_band [expr {$core_top - $core_bottom - [stack_height] - $::floor(north)}]
set column_left(0) [expr {$core_left + floor($side_band / $site_width) * $site_width}]
set column_left(1) [expr {$core_right - floor($side_band / $site_width) * $site_width - $sram_width}]
utl::info FLW 931 [format "Side bands %.1f um, south band %.1f um, spine %.1f um" \
  $side_band $south_band [expr {$column_left(1) - $column_left(0) - $sram_width}]]

# Pins face south on odd strips and north on even ones. Ring 0 is mirrored so
# that its read-port controls, west of centre in the LEF, lie towards the spine.
set orient(0,odd) MY
set orient(0,even) R180
set orient(1,odd) R0
set orient(1,even) MX

# Stack the strips from the south band up, snapped to rows
set y [expr {$core_bottom + $south_band}]
for {set strip 1} {$strip <= $::floor(strips)} {incr strip} {
  set bottom($strip) [expr {$core_bottom + ceil(($y - $core_bottom) / $row_height - 1e-6) * $row_height}]
  set gap [expr {$strip % 2 ? $::floor(back) : $::floor(channel)}]
  set y [expr {$bottom($strip) + $sram_height + $gap}]
}

# Place bank k of each ring in strip k + 1
dict for {ring banks} [sram_instances] {
  dict for {bank inst} $banks {
    set strip [expr {$bank + 1}]
    set parity [expr {$strip % 2 ? "odd" : "even"}]
    place_macro -macro_name [$inst getName] -location [list $column_left($ring) $bottom($strip)] \
      -orientation $orient($ring,$parity)
    $inst setPlacementStatus FIRM
  }
}

# Stage setup

source $::env(PLATFORM_DIR)/setRC.tcl

# Take the layer RC from sign-off's extraction of release 1.3, per micron of
# detailed route: 0.44 ohm/um on Metal2 to Metal5 and 20 ohm a via. The
# platform's 0.63 to 2.5 ohm/um put 0.23 ns too much on the long clock wires
# and 0.3 ns on the worst path at global route. flow/route.tcl ends with a
# fresh global route, so the estimate reads routes that detailed routing
# follows rather than the detours of the incremental ones.
set_layer_rc -layer Metal2 -resistance 4.4E-04 -capacitance 1.81E-04
set_layer_rc -layer Metal3 -resistance 4.4E-04 -capacitance 2.11E-04
set_layer_rc -layer Metal4 -resistance 4.4E-04 -capacitance 2.13E-04
set_layer_rc -layer Metal5 -resistance 4.4E-04 -capacitance 2.00E-04
set_layer_rc -via Via1 -resistance 2.0E-02
set_layer_rc -via Via2 -resistance 2.0E-02
set_layer_rc -via Via3 -resistance 2.0E-02
set_layer_rc -via Via4 -resistance 2.0E-02

# Give placement's Steiner estimate the same figures, with 15% for the
# routes' detours. The clock tree builder and the region balance of
# flow/cts.tcl read the clock figure: at the platform's 2.5 ohm/um the trunk
# wires read 0.23 ns slow against extraction.
set_wire_rc -signal -resistance 5.0E-04 -capacitance 2.1E-04
set_wire_rc -clock -resistance 5.0E-04 -capacitance 1.9E-04

# Reapply the derates, the fanout limit and the transition limits, which
# write_sdc can leave out
set sdc_file [open $::env(LSC_SDC)]
foreach line [split [read $sdc_file] "\n"] {
  if {[regexp {^\s*(set_timing_derate|set_max_fanout|set_max_transition)\s} $line]} {
    eval $line
  }
}
close $sdc_file

# Set the floorplan geometry in microns
set ::floor(strips) 7
set ::floor(channel) 80.0
set ::floor(back) 10.0
set ::floor(spine) 300.0
set ::floor(north) 30.0
set ::floor(margin) 10.0
# The SRAMs' N-well reaches their west edge, and a cell 2 um away leaves
# 1.76 um of P-well against the 1.8 um of rule NW.b1
set ::floor(halo) 3.0
set ::floor(pin_halo) 6.0
set ::floor(channel_density) 0.45
# Feed-through stage, from the north edge to the centre of its fence
set ::floor(feed_through_depth) 495.0
set ::floor(feed_through_height) 72.0
set ::floor(sram) RM_IHPSG13_2P_256x32_c2_bm_bist

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Find the centre of some pins in microns
proc centre_of {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + [um $pin_x]}]
    set y [expr {$y + [um $pin_y]}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Find the row site in the cell library
proc core_site {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
      return $site
    }
  }
  utl::error FLW 900 "No site $::env(PLACE_SITE) in the libraries"
}

# Read the SRAM size from its LEF
proc sram_size {} {
  set master [[ord::get_db] findMaster $::floor(sram)]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Add up the height of one column of strips
proc stack_height {} {
  lassign [sram_size] width height
  set pairs [expr {($::floor(strips) - 1) / 2}]
  return [expr {$::floor(strips) * $height + $pairs * ($::floor(channel) + $::floor(back))}]
}

# Find the SRAMs by ring and bank, from names such as u_ring1.gen_bank[3].u_ram.u_sram
proc sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::floor(sram)} {
      continue
    }
    set name [$inst getName]
    if {![regexp {u_ring([01]).*gen_bank\\?\[([0-9]+)\\?\]} $name -> ring bank]} {
      utl::error FLW 901 "SRAM $name has no ring and bank in its name"
    }
    dict set found $ring $bank $inst
  }
  return $found
}

# Move a pin to another net
proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Read the pin order, one group a line
proc read_pin_order {path} {
  set groups {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set pins {}
    foreach word [lrange $line 3 end] {
      if {[regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $word -> bus first last]} {
        set step [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
          lappend pins "$bus\[$bit\]"
        }
      } else {
        lappend pins $word
      }
    }
    lappend groups [list {*}[lrange $line 0 2] $pins]
  }
  close $file
  return $groups
}

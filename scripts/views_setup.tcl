# View corner and constraints

# Read one corner: its Liberty, the layout and its parasitics
proc read_view_corner {} {
  foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
  }
  read_db $::env(VIEWS_ODB)
  read_spef $::env(VIEWS_SPEF)
}

# Read the SDC of a mode for the views, leaving out set_driving_cell and each
# command in skipped, whose calls are kept in ::view_skipped_calls.
# write_timing_model counts a port's driving cell into every arc from that
# port, and the top then counts its own driver again. On r8 at the slow
# corner that made the hold arcs of the data inputs 18 to 83 ps short.
proc read_view_sdc {mode {skipped {}}} {
  set ::env(SIGNOFF_MODE) $mode
  unset -nocomplain ::env(SDC_TEST_FREE)
  set ::clock_tree_built 1
  set ::view_skipped_calls {}

  set commands [concat set_driving_cell $skipped]
  foreach command $commands {
    rename ::$command ::view_saved_$command
    proc ::$command {args} "lappend ::view_skipped_calls \[list $command {*}\$args\]"
  }
  uplevel #0 [list source $::env(VIEWS_SDC)]
  foreach command $commands {
    rename ::$command {}
    rename ::view_saved_$command ::$command
  }
  set_propagated_clock [all_clocks]

  # Read the parasitics again, since the timer keeps the reduced nets that it
  # built for the clock arrivals while the SDC was read
  read_spef $::env(VIEWS_SPEF)
}

# Replay the calls of one command that read_view_sdc left out
proc replay_view_calls {command} {
  foreach call $::view_skipped_calls {
    if {[lindex $call 0] eq $command} {
      uplevel #0 $call
    }
  }
}

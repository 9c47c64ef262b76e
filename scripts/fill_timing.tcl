# Effect of the fill on timing, one corner of one run
#
# Sign-off extracts the routed database, which does not hold the fill: the
# fill lives in the GDS alone. This run extracts the same routed block twice
# with the kit's rules, as sign-off and the views do (cut resistances from
# the technology LEF, capacitance scaled to the corner), once as it is and
# once with the metal fill of the GDS added as wires of a grounded net, and
# writes the SPEF of each (FT_STAGE = extract). Grounded fill couples more to
# each wire than floating fill does, so the second extraction bounds the fill
# from above.
#
# FT_STAGE = time then times both SPEFs in one session at one corner and
# one mode, and writes for setup and hold the worst FT_PATHS paths of each
# path group of each SPEF, with the slack of each of their endpoints under
# the other SPEF (scripts/fill_timing.py compares them).

proc env_or_die {name} {
  if {![info exists ::env($name)]} {
    utl::error FLW 970 "fill timing: $name is not set"
  }
  return $::env($name)
}

set stage [env_or_die FT_STAGE]

if {$stage eq "extract"} {
  read_db [env_or_die FT_ODB]
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  set fill_path [env_or_die FT_FILL]
  if {$fill_path ne "none"} {
    # One grounded special net holds every fill shape
    set net [odb::dbNet_create $block FILL_BOUND]
    $net setSpecial
    $net setSigType GROUND
    set wire [odb::dbSWire_create $net ROUTED]
    set stream [open $fill_path r]
    set count 0
    set layers {}
    while {[gets $stream line] >= 0} {
      if {[llength $line] != 5} {
        utl::error FLW 971 "fill timing: unparsed line in $fill_path: $line"
      }
      lassign $line name x1 y1 x2 y2
      if {![dict exists $layers $name]} {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || $layer eq ""} {
          utl::error FLW 972 "fill timing: no layer $name in the technology"
        }
        dict set layers $name $layer
      }
      odb::dbSBox_create $wire [dict get $layers $name] $x1 $y1 $x2 $y2 STRIPE
      incr count
    }
    close $stream
    if {$count == 0} {
      utl::error FLW 973 "fill timing: no fill shapes in $fill_path"
    }
    utl::info FLW 974 "fill timing: $count fill shapes added as wires of the grounded net FILL_BOUND"
  }

  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file [env_or_die FT_RULES]
  set scale [env_or_die FT_RC_SCALE]
  if {$scale != 1} {
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  }
  write_spef [env_or_die FT_SPEF]
  exit
}

if {$stage ne "time"} {
  utl::error FLW 975 "fill timing: FT_STAGE is $stage, not extract or time"
}

foreach lib [env_or_die FT_LIBS] {
  read_liberty $lib
}
read_db [env_or_die FT_ODB]
set spefs [dict create nofill [env_or_die FT_SPEF_NOFILL] fill [env_or_die FT_SPEF_FILL]]
set count [env_or_die FT_PATHS]
set corner [env_or_die FT_CORNER]
set mode [env_or_die FT_MODE]

# The mode's SDC, read as sign-off and the views read it
set ::env(SIGNOFF_MODE) $mode
unset -nocomplain ::env(SDC_TEST_FREE)
set ::clock_tree_built 1
read_spef [dict get $spefs nofill]
source [env_or_die FT_SDC]
set_propagated_clock [all_clocks]

# Paths are grouped by their capture clock, as sign-off's path groups are
proc path_group {path} {
  set clock [get_property $path endpoint_clock]
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_name $clock]
}

# Worst paths of each group: a dict of {group endpoint} -> slack
proc worst_paths {check count} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set result {}
  foreach path [sta::find_timing_paths -path_delay $delay -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$slack eq "" || $slack > 1e20 || $slack < -1e20} {
      continue
    }
    set key [list [path_group $path] [get_full_name [get_property $path endpoint]]]
    if {![dict exists $result $key] || $slack < [dict get $result $key]} {
      dict set result $key $slack
    }
  }
  return $result
}

# Slack of one endpoint in one group
proc endpoint_slack {check group endpoint} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set pins [get_pins -quiet $endpoint]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $endpoint]
  }
  if {[llength $pins] == 0} {
    utl::error FLW 976 "fill timing: endpoint $endpoint not found"
  }
  set worst ""
  foreach path [sta::find_timing_paths -to $pins -path_delay $delay -group_path_count 1000 \
      -endpoint_path_count 1000] {
    if {[path_group $path] ne $group} {
      continue
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    utl::error FLW 977 "fill timing: no $check path of group $group ends at $endpoint"
  }
  return $worst
}

proc ns {value} {
  # get_property gives slack in the user's time unit, ns
  return [format %.5f $value]
}

set out [open [env_or_die FT_OUT] w]
puts $out "corner\tmode\tcheck\tlisted_by\tgroup\tendpoint\tslack_nofill\tslack_fill"
foreach check {setup hold} {
  set listed {}
  set slacks {}
  # The worst paths under each SPEF, and their slack under it
  foreach side {nofill fill} {
    read_spef [dict get $spefs $side]
    set worst [worst_paths $check $count]
    dict for {key slack} $worst {
      if {[dict exists $listed $key]} {
        dict set listed $key both
      } else {
        dict set listed $key $side
      }
      dict set slacks $key $side $slack
    }
    utl::info FLW 978 "fill timing: $corner $mode $check $side: [dict size $worst] endpoints listed"
  }
  # The slack of each listed endpoint under the other SPEF
  foreach side {nofill fill} {
    read_spef [dict get $spefs $side]
    dict for {key sides} $slacks {
      if {![dict exists $sides $side]} {
        lassign $key group endpoint
        dict set slacks $key $side [endpoint_slack $check $group $endpoint]
      }
    }
  }
  dict for {key sides} $slacks {
    lassign $key group endpoint
    puts $out [join [list $corner $mode $check [dict get $listed $key] $group $endpoint \
      [ns [dict get $sides nofill]] [ns [dict get $sides fill]]] "\t"]
  }
}
close $out
utl::info FLW 979 "fill timing: $corner $mode written to $::env(FT_OUT)"

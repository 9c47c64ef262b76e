# Nets that fill keeps its distance from
#
# FILL_NETS gets the routed wires of the clock nets, and of the nets on the
# setup paths of mode FILL_MODE at the slow corner whose slack is below
# FILL_PROTECT_SLACK or which are among the worst FILL_GROUP_PATHS endpoints
# of their path group, one line a segment: CLASS LAYER X1 Y1 X2 Y2 in
# database units (1 nm).

proc env_or_die {name} {
  if {![info exists ::env($name)]} {
    utl::error FLW 980 "fill nets: $name is not set"
  }
  return $::env($name)
}

foreach lib [env_or_die FILL_LIBS] {
  read_liberty $lib
}
read_db [env_or_die FILL_ODB]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Extract as the fill timing check does, without fill
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file [env_or_die FILL_RCX_RULES]
set scale [env_or_die FILL_RC_SCALE]
adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale

# Read the parasitics back from SPEF, since timing ignores them otherwise
set spef [env_or_die FILL_NETS].spef
write_spef $spef
read_spef $spef

# Time one mode
set ::env(SIGNOFF_MODE) [env_or_die FILL_MODE]
unset -nocomplain ::env(SDC_TEST_FREE)
set ::clock_tree_built 1
source [env_or_die FILL_SDC]
set_propagated_clock [all_clocks]

# Collect the nets of the near-critical setup paths
proc collect_nets {ends} {
  global classes worst
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    foreach pin [[$path_end path] pins] {
      set net [$pin net]
      if {$net eq "NULL" || $net eq ""} {
        continue
      }
      dict set classes [[sta::sta_to_db_net $net] getName] setup
    }
  }
  return [llength $ends]
}

set classes [dict create]
set worst ""
set limit [env_or_die FILL_PROTECT_SLACK]
set count [collect_nets [sta::find_timing_paths -path_delay max -group_path_count 100000 \
  -endpoint_path_count 20 -slack_max $limit]]
if {$count == 0} {
  utl::error FLW 982 "fill nets: no setup path below $limit ns, so the timing is unread"
}

# Add the worst endpoints of each group, which the fill timing check compares
set group_paths [env_or_die FILL_GROUP_PATHS]
set group_count [collect_nets [sta::find_timing_paths -path_delay max -group_path_count $group_paths \
  -endpoint_path_count 5]]
utl::info FLW 981 "fill nets: $::env(FILL_MODE) mode, $count setup paths below $limit ns (worst $worst ns) and $group_count of the worst $group_paths endpoints of each group, [dict size $classes] nets"

# Add every clock net of the tree
set clocks 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set classes [$net getName] clock
    incr clocks
  }
}
utl::info FLW 983 "fill nets: $clocks clock nets"
if {$clocks == 0} {
  utl::error FLW 984 "fill nets: no clock net in the database"
}

# Write each net's wire segments
set out [open [env_or_die FILL_NETS] w]
set segments 0
set missing 0
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
dict for {name class} $classes {
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    if {$missing < 5} {
      utl::warn FLW 987 "fill nets: no net $name in the database"
    }
    incr missing
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    continue
  }
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      puts $out "$class [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      incr segments
    }
  }
}
close $out
if {$missing > 0} {
  utl::error FLW 985 "fill nets: $missing timing nets not found in the database"
}
utl::info FLW 986 "fill nets: $segments wire segments of [dict size $classes] nets written to $::env(FILL_NETS)"

# Port timing of the routed block

source [file join [file dirname [info script]] views_setup.tcl]
read_view_corner

# Leave out what write_timing_model sets aside or never counts: port delays,
# clock uncertainty and derates. The derates come back for a second pass.
read_view_sdc func {set_input_delay set_output_delay set_clock_uncertainty set_timing_derate}

set output [open $::env(VIEWS_OUTPUT) w]
set corner $::env(VIEWS_CORNER)
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
set outputs [all_outputs]

proc ns {seconds} {
  return [format %.5f [expr {$seconds * 1e9}]]
}

proc worst_end {args} {
  return [lindex [sta::find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] 0]
}

# Time every port against each clock in turn, from a zero delay at the port.
# An input's figures are its setup and hold constraints, the clock edge at
# the clock port being 0. An output's are its late and early clock-to-output.
proc time_ports {pass} {
  global output corner inputs outputs
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [$clock period]
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    puts "views: $corner $pass timing of [llength $inputs] inputs and [llength $outputs] outputs on $name"

    foreach port $inputs {
      set end [worst_end -from [list $port] -to [list $clock] -path_delay max]
      if {$end ne ""} {
        puts $output [join [list $pass setup [get_full_name $port] $name [ns [expr {$period - [$end slack]}]]] \t]
      }
      set end [worst_end -from [list $port] -to [list $clock] -path_delay min]
      if {$end ne ""} {
        puts $output [join [list $pass hold [get_full_name $port] $name [ns [expr {-[$end slack]}]]] \t]
      }
    }
    foreach port $outputs {
      foreach {side kind} {max late min early} {
        set end [worst_end -from [list $clock] -to [list $port] -path_delay $side]
        if {$end ne ""} {
          puts $output [join [list $pass $kind [get_full_name $port] $name [ns [$end data_arrival_time]]] \t]
        }
      }
    }

    unset_input_delay -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
  }
}

# Record the earliest and latest clock arrival at the register and SRAM
# clock pins, and their mean as the port budgets take it
proc clock_latency {pass} {
  global output
  sta::worst_slack_cmd max
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set early {}
    set late {}
    foreach pin [all_registers -clock_pins] {
      if {$name ni [lmap other [get_property $pin clocks] {get_name $other}]} {
        continue
      }
      set vertex [lindex [$pin vertices] 0]
      foreach {side times} {min early max late} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
          lappend $times [[$paths next] arrival]
        }
        $paths finish
      }
    }
    puts $output [join [list $pass latency_min - $name [ns [tcl::mathfunc::min {*}$early]]] \t]
    puts $output [join [list $pass latency_mean - $name [format %.5f [mean_clock_arrival $name]]] \t]
    puts $output [join [list $pass latency_max - $name [ns [tcl::mathfunc::max {*}$late]]] \t]
  }
}

# Record the load on each output, which indexes the model's tables
foreach port $outputs {
  set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e12}]
  puts $output [join [list plain load [get_full_name $port] - [format %.5f $load]] \t]
}

time_ports plain
clock_latency plain

replay_view_calls set_timing_derate
time_ports derated
clock_latency derated

close $output
puts "views: wrote $::env(VIEWS_OUTPUT)"

# port figures of a timed design, for the port models and their check
# times in ps and loads in fF; a figure that no path reaches is written as INF

# the mode's constraints without the port drivers, which a model would count into every arc
proc read_port_constraints {sdc target} {
  set source [open $sdc]
  set channel [open $target w]
  foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell*" $line]} { puts $channel $line }
  }
  close $source
  close $channel
  set ::clock_tree_built 1
  read_sdc $target
  set_propagated_clock [all_clocks]
}

proc clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend names [get_full_name $source] }
  }
  return $names
}

# the clock of a port's worst path under the mode's own port budgets
proc port_clock {port direction} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay max]
  } else {
    set ends [find_timing_paths -to $port -path_delay max]
  }
  foreach end $ends {
    if {[$end is_unconstrained]} continue
    set clock [$end target_clk]
    if {$clock ne "NULL" && $clock ne ""} { return [get_name $clock] }
  }
  return ""
}

# data ports with their direction and clock, each delay then set to zero against that clock
proc zero_port_delays {} {
  set clock_ports [clock_ports]
  set ports {}
  foreach port [get_ports *] {
    if {[get_full_name $port] in $clock_ports} continue
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    lappend ports $port $direction [port_clock $port $direction]
  }
  foreach {port direction clock} $ports {
    if {$clock eq ""} continue
    if {$direction eq "input"} {
      unset_input_delay -clock $clock $port
      set_input_delay 0 -clock $clock $port
    } else {
      unset_output_delay -clock $clock $port
      set_output_delay 0 -clock $clock $port
    }
  }
  return $ports
}

# setup and hold at a port against the clock at its clock port, without uncertainty, as a model
# gives them; a bound that ignores clock latency has a target delay of zero, so it counts none
proc port_check {port edge delay} {
  set ends [find_timing_paths -${edge}_from $port -path_delay $delay]
  if {![llength $ends] || [[lindex $ends 0] is_unconstrained]} { return INF }
  set end [lindex $ends 0]
  set arrival [$end data_arrival_time]
  set latency [$end target_clk_delay]
  set margin [$end margin]
  set crpr [$end check_crpr]
  if {$delay eq "max"} {
    set figure [expr {$arrival + $margin - $latency - $crpr}]
  } else {
    set figure [expr {$latency + $margin - $crpr - $arrival}]
  }
  format %.4f [expr {$figure * 1e12}]
}

proc write_inputs {channel condition ports} {
  foreach {port direction clock} $ports {
    if {$direction ne "input"} continue
    set name [get_full_name $port]
    foreach edge {rise fall} {
      puts $channel "$condition\t$name\tsetup\t$clock\t$edge\t[port_check $port $edge max]"
      puts $channel "$condition\t$name\thold\t$clock\t$edge\t[port_check $port $edge min]"
    }
  }
}

proc write_outputs {channel condition ports} {
  foreach {port direction clock} $ports {
    if {$direction ne "output"} continue
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {figure property} {output_max arrival_max output_min arrival_min slew_max slew_max slew_min slew_min} {
        set value [get_property $port ${property}_$edge]
        if {$value in {-INF INF}} { set value INF }
        puts $channel "$condition\t$name\t$figure\t$clock\t$edge\t$value"
      }
    }
  }
}

# insertion delay, the earliest early and latest late arrival at a register's clock pin
proc write_latencies {channel condition} {
  foreach clock [all_clocks] {
    set clock [get_name $clock]
    with_output_to_variable text {report_clock_latency -clock $clock -include_internal_latency -digits 4}
    set found {}
    foreach line [split $text \n] {
      regexp {^(rise|fall) -> } $line all edge
      if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $line all min max]} {
        puts $channel "$condition\t$clock\tlatency_min\t$clock\t$edge\t$min"
        puts $channel "$condition\t$clock\tlatency_max\t$clock\t$edge\t$max"
        lappend found $edge
      }
    }
    if {$found ne {rise fall}} { error "port timing: no latency of $clock in\n$text" }
  }
}

proc data_inputs {} {
  set clock_ports [clock_ports]
  get_ports [lmap port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set name
  }]
}

# the check's table: the ports' kind and load, and their figures at the constraints' own
# conditions (ideal edges, the output load of the SDC) and at one more, between table entries
proc write_port_table {path slew load {area ""}} {
  set ports [zero_port_delays]
  set channel [open $path w]
  if {$area ne ""} { puts $channel "nominal\t-\tarea\t-\t-\t$area" }
  foreach name [clock_ports] {
    puts $channel "nominal\t$name\tdirection\t$name\t-\tinput"
    puts $channel "nominal\t$name\tclock\t$name\t-\t1"
  }

  # capacitance of each port's net, less the constraints' load at an output
  foreach {port direction clock} $ports {
    set name [get_full_name $port]
    set net [get_full_name [get_nets -of_objects $port]]
    with_output_to_variable text {report_net -digits 5 $net}
    if {![regexp {Total capacitance: (?:[\d.]+-)?([\d.]+)} $text all total]} {
      error "port timing: no capacitance of $name in\n$text"
    }
    puts $channel "nominal\t$name\tdirection\t$clock\t-\t$direction"
    if {$direction eq "input"} {
      puts $channel "nominal\t$name\tcapacitance\t$clock\t-\t$total"
    } else {
      set escaped [string map {"[" "\\[" "]" "\\]"} $name]
      if {![regexp "\n\\s*$escaped output port pin (\[0-9.\]+)" $text all port_load]} {
        error "port timing: no load of $name in\n$text"
      }
      puts $channel "nominal\t$name\tcapacitance\t$clock\t-\t[format %.5f [expr {$total - $port_load}]]"
      puts $channel "nominal\t$name\tload\t$clock\t-\t$port_load"
    }
  }
  foreach name [clock_ports] {
    with_output_to_variable text {report_net -digits 5 [get_full_name [get_nets -of_objects [get_ports $name]]]}
    if {![regexp {Total capacitance: (?:[\d.]+-)?([\d.]+)} $text all total]} { error "port timing: no capacitance of $name in\n$text" }
    puts $channel "nominal\t$name\tcapacitance\t$name\t-\t$total"
  }

  write_inputs $channel nominal $ports
  write_outputs $channel nominal $ports
  write_latencies $channel nominal

  set_input_transition $slew [all_inputs]
  set_load $load [all_outputs]
  write_inputs $channel loaded $ports
  write_outputs $channel loaded $ports
  write_latencies $channel loaded
  close $channel
}

# the model's grid: checks over clock and data edge rates, and clock-to-output and output
# edge rate over clock edge rate and output load; the condition is clock slew:data slew:load
proc write_port_grid {path slews loads area} {
  set ports [zero_port_delays]
  set clock_ports [get_ports [clock_ports]]
  set data_inputs [data_inputs]
  set channel [open $path w]
  puts $channel "-:-:-\t-\tarea\t-\t-\t$area"
  foreach clock_slew $slews {
    set_input_transition $clock_slew $clock_ports
    write_latencies $channel $clock_slew:-:-
    foreach data_slew $slews {
      set_input_transition $data_slew $data_inputs
      write_inputs $channel $clock_slew:$data_slew:- $ports
    }
    set_input_transition 0 $data_inputs
    foreach load $loads {
      set_load $load [all_outputs]
      write_outputs $channel $clock_slew:-:$load $ports
    }
  }
  close $channel
}

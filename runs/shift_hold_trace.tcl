source flow/settings.tcl
source flow/libs_corners.tcl
set build $::env(BUILD)
set_thread_count $threads
read_db $build/cts/4_2_shift_balance.odb
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
# functional clock ports held, as in the shift balance stage
set_case_analysis 0 [get_ports {core_clk tx_clk_a tx_clk_b tx_clk_c reg_clk}]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

set channel [open $::env(TRACE_NAMES)]
set names [split [string trim [read $channel]] \n]
close $channel
if {[llength $names] < 100} { error "shift hold trace: only [llength $names] buffer names read" }
set found 0
foreach name $names {
  if {[$block findInst $name] eq "NULL"} { error "shift hold trace: no instance $name" }
  incr found
}
# remove_buffers with an empty list would strip every buffer, the clock tree too
remove_buffers {*}$names
puts "shift hold trace: removed $found repair buffers"
estimate_parasitics -placement

proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { return [$pin getNet] }
  }
  return NULL
}
proc input_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { return [$pin getNet] }
  }
  return NULL
}
proc driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return [$pin getInst] }
  }
  return NULL
}
# leaf driver and first gate or mux above a clock pin
proc clock_source {inst_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { return {- -} }
  set net NULL
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] eq "CLOCK" || [[$pin getMTerm] getName] eq "CLK"} { set net [$pin getNet] }
  }
  if {$net eq "NULL"} { return {- -} }
  set leaf [driver $net]
  if {$leaf eq "NULL"} { return {- -} }
  set up $leaf
  while {$up ne "NULL"} {
    set master [[$up getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master] && ![string match CKINV* $master]} {
      return [list [$leaf getName] [$up getName]]
    }
    set in [input_net $up]
    if {$in eq "NULL"} break
    set up [driver $in]
  }
  return [list [$leaf getName] -]
}
proc pin_inst {pin_name} {
  set at [string last / $pin_name]
  if {$at < 0} { return "" }
  string range $pin_name 0 [expr {$at - 1}]
}

# early arrival of scan_clk at a clock pin
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin]]
  set at [string first "(scan_clk ^) r " $text]
  if {$at < 0 || [scan [string range $text $at+15 end] %f:%f early late] != 2} {
    error "shift hold trace: no arrival of scan_clk at $pin in $scene"
  }
  format %.2f $early
}

set out [open $::env(TRACE_OUT) w]
puts $out "# scene slack endpoint startpoint launch_arrival capture_arrival start_leaf start_gate end_leaf end_gate"
foreach scene {slow fast} {
  set ends [find_timing_paths -path_delay min -slack_max $shift_hold_margin -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack -scene $scene]
  puts "shift hold trace: $scene, [llength $ends] endpoints under $shift_hold_margin ps"
  # every endpoint under twice the margin, with its common-path credit
  foreach end [find_timing_paths -path_delay min -slack_max [expr {2 * $shift_hold_margin}] \
      -group_path_count 200000 -endpoint_path_count 1 -scene $scene] {
    set path [$end path]
    set start_pin [get_full_name [[$path start_path] pin]]
    puts $out [format "near %s %.2f %s %s %.2f" $scene [sta::time_sta_ui [$end slack]] [get_full_name [$path pin]] $start_pin \
      [sta::time_sta_ui [$end check_crpr]]]
  }
  foreach end $ends {
    # the start path ends on the register's output, so its clock pin is read apart
    set path [$end path]
    set end_pin [get_full_name [$path pin]]
    set start [$path start_path]
    set start_pin [get_full_name [$start pin]]
    set start_inst [pin_inst $start_pin]
    set end_inst [pin_inst $end_pin]
    if {$start_inst ne ""} {
      set start_pin $start_inst/CLK
      set launch [clock_arrival $start_pin $scene]
    } else {
      set launch [sta::time_sta_ui [$start arrival]]
    }
    set capture [expr {$end_inst ne "" ? [clock_arrival $end_inst/CLK $scene] : "-"}]
    lassign [clock_source $start_inst] start_leaf start_gate
    lassign [clock_source $end_inst] end_leaf end_gate
    puts $out [format "%s %.2f %s %s %.2f %s %s %s %s %s" $scene [sta::time_sta_ui [$end slack]] $end_pin $start_pin \
      $launch $capture $start_leaf $start_gate $end_leaf $end_gate]
  }
}
close $out

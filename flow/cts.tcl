source flow/settings.tcl
source flow/libs_corners.tcl
set build $::env(BUILD)
set stage_dir $build/cts
file mkdir $stage_dir
set_thread_count $threads
read_db $build/place/3_3_detail_place.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# core clock root
# the port feeds the clock mux, whose output net is the root of the core tree
proc driven_net {net} {
  foreach load [$net getITerms] {
    foreach pin [[$load getInst] getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { return [$pin getNet] }
    }
  }
  error "no cell behind net [$net getName]"
}
set core_root [driven_net [[$block findBTerm core_clk] getNet]]

# scheduled endpoints
# the macro clock pins leave the balanced sinks, so the tree does not pull them to the register mean
set endpoints {}
foreach load [$core_root getITerms] {
  set inst [$load getInst]
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  if {[[$load getMTerm] getName] ni $macro_clock_pins} continue
  dict lappend endpoints [$inst getName] [[$load getMTerm] getName]
  $load disconnect
}
puts "cts: [llength [dict keys $endpoints]] macros with [llength [concat {*}[dict values $endpoints]]] clock pins scheduled"

# no copies of the clock muxes, because the shift-mode balance delays the scan input of each mux
# and a copy would take scan_clk undelayed
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew -no_gate_clones

# macro branch
# the macro clock pins get a tree of their own, hung on the root net beside the clock mux, so that
# they see the root's arrival plus their own short tree and run early of the register leaves
set macro_net [odb::dbNet_create $block macro_clock]
$macro_net setSigType CLOCK
set macro_root [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $schedule_root_buffers 0]] macro_clock_root]
[$macro_root findITerm A] connect $core_root
[$macro_root findITerm Y] connect $macro_net
dict for {macro pins} $endpoints {
  foreach pin $pins { [[$block findInst $macro] findITerm $pin] connect $macro_net }
}
foreach load [$core_root getITerms] {
  if {[$load isOutputSignal]} { lassign [$load getAvgXY] ok x y }
}
$macro_root setLocation $x $y
$macro_root setPlacementStatus PLACED
detailed_placement
clock_tree_synthesis -buf_list $macro_clock_buffers -clk_nets macro_clock -sink_clustering_size $macro_cluster_size -sink_clustering_max_diameter $macro_cluster_diameter
set_propagated_clock [all_clocks]

# offsets of the macro branch
# an offset is the midway arrival at a macro clock pin less the mean midway arrival at the registers
proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set at [string first "(core_clk ^) r " $text]
  if {$at < 0 || [scan [string range $text $at+15 end] %f:%f early late] != 2} {
    error "no arrival of core_clk at $pin in $corner"
  }
  expr {($early + $late) / 2}
}
set ::clock_tree_built 1
proc macro_offset {endpoints corner} {
  set mean [mean_clock_arrival core_clk $corner]
  set total 0.0
  set count 0
  dict for {macro pins} $endpoints {
    foreach pin $pins {
      set total [expr {$total + [arrival "$macro/$pin" $corner] - $mean}]
      incr count
    }
  }
  expr {$total / $count}
}
set planned [dict get $schedule_planned slow]
set best_master ""
set best_error 1e9
foreach master $schedule_root_buffers {
  $macro_root swapMaster [[ord::get_db] findMaster $master]
  estimate_parasitics -placement
  set offset [macro_offset $endpoints slow]
  puts [format "cts: macro branch root %s, mean offset at ss %.1f ps" $master $offset]
  if {abs($offset - $planned) < $best_error} {
    set best_error [expr {abs($offset - $planned)}]
    set best_master $master
  }
}
$macro_root swapMaster [[ord::get_db] findMaster $best_master]
detailed_placement
estimate_parasitics -placement

# register tree delay
# where no root buffer brings the macro branch to its plan, the register tree starts later by whole
# buffers, because the branch already hangs on the root net and can run no earlier
set register_pins {}
foreach load [$core_root getITerms] {
  if {[$load isInputSignal] && [$load getInst] ne $macro_root} {
    lappend register_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"
  }
}
set offset [macro_offset $endpoints slow]
set delays 0
while {$offset > $planned + $schedule_trim && $delays < $schedule_max_delays} {
  set buffer [insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins $register_pins] \
    -location [lmap value [$macro_root getLocation] { expr {$value / double([$block getDbUnitsPerMicron])} }] \
    -buffer_name register_delay -net_name register_delay]
  set_dont_touch $buffer
  incr delays
  detailed_placement
  estimate_parasitics -placement
  set offset [macro_offset $endpoints slow]
  puts [format "cts: register tree delayed by %d buffers, mean offset at ss %.1f ps" $delays $offset]
}

# leaf trim of the macro branch
# the tree builder balances the branch to its own mean only, so each leaf buffer is then sized to
# bring its macro clock pins nearest to the plan at both corners, and the branch is kept as it is
foreach corner {slow fast} { set register_mean($corner) [mean_clock_arrival core_clk $corner] }
set leaves {}
dict for {macro pins} $endpoints {
  foreach pin $pins {
    foreach load [[[[$block findInst $macro] findITerm $pin] getNet] getITerms] {
      if {[$load isOutputSignal]} { dict lappend leaves [$load getInst] "$macro/$pin" }
    }
  }
}
proc leaf_error {pins} {
  set worst 0.0
  foreach corner {slow fast} {
    foreach pin $pins {
      set error [expr {[arrival $pin $corner] - $::register_mean($corner) - [dict get $::schedule_planned $corner]}]
      if {abs($error) > abs($worst)} { set worst $error }
    }
  }
  return $worst
}
dict for {leaf pins} $leaves {
  set best [[$leaf getMaster] getName]
  set best_error [leaf_error $pins]
  set before $best_error
  foreach master $schedule_leaf_buffers {
    $leaf swapMaster [[ord::get_db] findMaster $master]
    set error [leaf_error $pins]
    if {abs($error) < abs($best_error)} {
      set best $master
      set best_error $error
    }
  }
  $leaf swapMaster [[ord::get_db] findMaster $best]
  puts [format "cts: leaf %s with %d pins, %s, worst error %.1f to %.1f ps" [$leaf getName] [llength $pins] $best $before $best_error]
}
set_dont_touch [get_cells *macro_clock*]
detailed_placement
estimate_parasitics -placement

# schedule at both corners
set schedule [open $stage_dir/schedule.txt w]
puts $schedule "# endpoint corner planned realized (ps from the mean register arrival)"
foreach corner {slow fast} {
  set mean [mean_clock_arrival core_clk $corner]
  dict for {macro pins} $endpoints {
    foreach pin $pins {
      set realized [expr {[arrival "$macro/$pin" $corner] - $mean}]
      puts $schedule [format "%s/%s %s %d %.1f" $macro $pin $corner [dict get $schedule_planned $corner] $realized]
    }
  }
}
close $schedule

# timing repair behind the tree
# the constraints are read again so that port delays count from the tree's mean arrival
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
set report [open $stage_dir/timing.rpt w]
foreach command {
  {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 -corner slow}
  {report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast}
  {report_checks -path_delay min -group_path_count 2 -digits 1 -corner slow}
  {report_wns -digits 1}
  {report_tns -digits 1}
  {report_worst_slack -min -digits 1}
  {report_clock_skew -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  {report_design_area}
} {
  with_output_to_variable text $command
  puts $report "== $command\n$text"
  puts "== $command\n$text"
}
close $report

write_db $stage_dir/4_1_cts.odb
write_def $stage_dir/4_1_cts.def

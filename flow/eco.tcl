source flow/settings.tcl
source flow/libs_corners.tcl
set build $::env(BUILD)
set stage_dir $build/route
set_thread_count $threads
# the functional mode is repaired first, from the routed database, and the shift mode after it,
# for hold alone, because its setup has nanoseconds in hand
set mode $::env(ECO_MODE)
set source [dict get {func 5_2_route shift 5_3_eco} $mode]
set target [dict get {func 5_3_eco shift 5_4_eco_shift} $mode]
read_db $stage_dir/$source.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set block [ord::get_db_block]

# extracted wires before the constraints
# the port budgets take their reference pin from the clock arrivals when the constraints are read,
# so the constraints are read on extracted wires, as for the final report
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
remove_fillers

proc worst_slack {side} {
  with_output_to_variable text [list report_worst_slack -$side -digits 3]
  if {[scan $text "worst slack $side %f" slack] != 1} { error "eco: no worst slack in '$text'" }
  return $slack
}

# repair rounds
# cells that stay put keep their wires; new and resized cells are legalized, and their nets routed
# again, and a round that leaves a miss on the new wires is followed by another
for {set round 0} {$round < $eco_timing_rounds} {incr round} {
  if {$round} { extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules }
  set hold [worst_slack min]
  set setup [worst_slack max]
  puts [format "eco: $mode timing round %d starts at setup %.1f ps, hold %.1f ps" $round $setup $hold]
  if {$round && $hold >= 0 && $setup >= 0} break

  set before {}
  foreach inst [$block getInsts] { dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]] }
  global_route -start_incremental
  if {$mode eq "func"} {
    repair_timing -hold -hold_margin $eco_hold_margin
    repair_timing -setup -setup_margin $setup_margin
  } else {
    # this session cannot see the functional setup of the slot inputs, whose window is a few
    # picoseconds wide, so only the ends that miss get delay cells, and no cell is made smaller
    repair_timing -hold -hold_margin 0 -hold_missed_only -skip_size_down
  }
  detailed_placement

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $stage_dir/${target}_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}

# router violations
# the nets named in the router's report lose their wires and are routed again, a few rounds at most
# a net on a macro pin is kept below M5, because a via dropped from M5 inside the macro's edge lands
# on the macro's own supply rails beside the pin
for {set round 0} {$round < $eco_reroute_rounds} {incr round} {
  set report [open $stage_dir/${target}_drc.rpt]
  set text [read $report]
  close $report
  set names {}
  foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni {VDD VSS}} { dict set names $name 1 }
  }
  if {![dict size $names]} break
  puts "eco: round $round routes [dict size $names] nets with violations again"
  global_route -start_incremental
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        set_net_routing -layers $macro_net_layers [get_nets $name]
        puts "eco: $name kept to $macro_net_layers"
        break
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $stage_dir/${target}_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $stage_dir/$target.odb
write_def $stage_dir/$target.def

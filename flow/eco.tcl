source flow/settings.tcl
source flow/libs_corners.tcl
set build $::env(BUILD)
set stage_dir $build/route
set_thread_count $threads
read_db $stage_dir/5_2_route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# extracted timing
# the repair on routing estimates leaves a few hold misses that only extraction shows
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# repair
# cells that stay put keep their wires; new and resized cells are legalized, and their nets routed again
remove_fillers
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]] }
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# the wires of every net on a new, moved or resized cell are routed again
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
detailed_route -output_drc $stage_dir/5_3_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# router violations
# the nets named in the router's report lose their wires and are routed again, a few rounds at most
# a net on a macro pin is kept below M5, because a via dropped from M5 inside the macro's edge lands
# on the macro's own supply rails beside the pin
for {set round 0} {$round < $eco_reroute_rounds} {incr round} {
  set report [open $stage_dir/5_3_eco_drc.rpt]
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
  detailed_route -output_drc $stage_dir/5_3_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $stage_dir/5_3_eco.odb
write_def $stage_dir/5_3_eco.def

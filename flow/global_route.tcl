source flow/settings.tcl
source flow/libs_corners.tcl
set build $::env(BUILD)
set stage_dir $build/route
file mkdir $stage_dir
set_thread_count $threads
read_db $build/cts/4_2_shift_balance.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# layers
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment

global_route -congestion_iterations 50 -congestion_report_file $stage_dir/congestion.rpt -verbose

# repair on routed estimates
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# the repaired nets are routed again
global_route -start_incremental
global_route -end_incremental -congestion_report_file $stage_dir/congestion_incremental.rpt

# antennas
repair_antennas -ratio_margin $antenna_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# reports
estimate_parasitics -global_routing
set report [open $stage_dir/global_route_timing.rpt w]
foreach command {
  {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 -corner slow}
  {report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast}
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

write_db $stage_dir/5_1_global_route.odb

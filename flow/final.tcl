source flow/settings.tcl
source flow/libs_corners.tcl
set build $::env(BUILD)
set stage_dir $build/final
file mkdir $stage_dir
set_thread_count $threads
read_db $::env(FINAL_SOURCE)
set ::clock_tree_built 1
source $platform/setRC.tcl

# checks on the routed design
check_placement -verbose
check_antennas -report_file $stage_dir/antenna.rpt

# hand-off views
# the database and DEF are written ahead of extraction, which drops the router's patches
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v
write_verilog -include_pwr_gnd $stage_dir/${design}_power.v
write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef

# extracted timing at both corners
# the constraints are read on the extracted wires, because the port budgets take their reference
# pin from the clock arrivals at that moment
# the wires are extracted, written to SPEF and read back, the same way for every timing run of the block
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
write_sdc $stage_dir/$design.sdc
set report [open $stage_dir/timing.rpt w]
foreach command {
  {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 -corner slow}
  {report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast}
  {report_wns -digits 1}
  {report_tns -digits 1}
  {report_worst_slack -max -digits 1}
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


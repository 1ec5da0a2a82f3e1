source flow/settings.tcl
source flow/libs_corners.tcl
set build $::env(BUILD)
set stage_dir $build/final
set_thread_count $threads
read_db $stage_dir/$design.odb
set ::clock_tree_built 1
source $platform/setRC.tcl

# the extraction of the final stage, read for each corner ahead of the constraints
foreach corner {slow fast} { read_spef -corner $corner $stage_dir/$design.spef }
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]

set report [open $stage_dir/timing_shift.rpt w]
foreach command {
  {report_checks -path_delay max -group_path_count 3 -digits 1 -corner slow}
  {report_checks -path_delay min -group_path_count 5 -digits 1 -corner slow}
  {report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast}
  {report_wns -digits 1}
  {report_tns -digits 1}
  {report_worst_slack -max -digits 1}
  {report_worst_slack -min -digits 1}
} {
  with_output_to_variable text $command
  puts $report "== $command\n$text"
  puts "== $command\n$text"
}
close $report

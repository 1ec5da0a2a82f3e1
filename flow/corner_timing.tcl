source flow/settings.tcl
set build $::env(BUILD)
set stage_dir $build/final
set_thread_count $threads

# extracted timing of one mode at one corner, in a session of its own
# with one corner loaded, the port budgets take the reference register nearest that corner's mean
# clock arrival, as any one-corner timing run of the block does
lassign [split $::env(TIMING_RUN) _] mode corner
set pvt [dict get {slow SS typical TT fast FF} $corner]
source flow/corner_libs.tcl
read_db $stage_dir/$design.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
read_spef $stage_dir/${design}_$corner.spef
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

set report [open $stage_dir/timing_${mode}_$corner.rpt w]
foreach command {
  {report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1}
  {report_checks -path_delay min -group_path_count 3 -digits 1}
  {report_wns -digits 1}
  {report_tns -digits 1}
  {report_worst_slack -max -digits 1}
  {report_worst_slack -min -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
  with_output_to_variable text $command
  puts $report "== $command\n$text"
  puts "== $command\n$text"
}

# clock gate enables
# the gating checks are in the figures above; they are also reported apart, at every gate
set enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == ENA"]
if {![llength $enables]} { error "corner timing: no clock gate enable" }
foreach delay {max min} {
  set path [lindex [find_timing_paths -path_delay $delay -to $enables -group_path_count 1] 0]
  if {$path eq ""} { error "corner timing: no $delay path to a clock gate enable" }
  set text [format "gate slack %s %.1f at %s, %d gates" $delay [get_property $path slack] \
    [get_full_name [get_property $path endpoint]] [llength $enables]]
  puts $report $text
  puts $text
}
close $report

source flow/settings.tcl
set build $::env(BUILD)
set stage_dir $build/final
set corner $::env(MODEL_CORNER)
set pvt [dict get {slow SS fast FF} $corner]
set_thread_count $threads

# one corner in the session, so the model gets that corner's delays alone
set lib_dir $platform/lib/NLDM
foreach flavour {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${pvt}_*.lib*]
  }
}
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${pvt}_*.lib*]
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $build/route/5_3_eco.odb

# the driving cells are left out, because the model would count the port driver into every arc
set constraints $stage_dir/model_constraints.sdc
set source [open constraints/func.sdc]
set target [open $constraints w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" $line]} { puts $target $line }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
read_spef $stage_dir/$design.spef
write_timing_model -library_name ${design}_$corner $stage_dir/${design}_$corner.lib

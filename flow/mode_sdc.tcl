source flow/settings.tcl
source flow/libs_corners.tcl
set build $::env(BUILD)
set stage_dir $build/final
set mode $::env(VIEW_MODE)
set_thread_count $threads
read_db $stage_dir/$design.odb

# read on the extracted wires, as the final stage reads the functional mode, so that the port
# budgets take the same reference pins
read_spef $stage_dir/$design.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $stage_dir/${design}_$mode.sdc
puts "mode sdc: $mode, [llength [all_clocks]] clocks, $stage_dir/${design}_$mode.sdc"

source flow/settings.tcl
source flow/libs.tcl
set build $::env(BUILD)
set stage_dir $build/place
file mkdir $stage_dir
set_thread_count $threads
read_db $build/floorplan/2_3_scan_swap.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells

global_placement -timing_driven -density $place_density

write_db $stage_dir/3_1_global_place.odb
write_def $stage_dir/3_1_global_place.def

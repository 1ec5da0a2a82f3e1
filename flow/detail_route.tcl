source flow/settings.tcl
source flow/libs_corners.tcl
set build $::env(BUILD)
set stage_dir $build/route
set_thread_count $threads
read_db $build/route/5_1_global_route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set_routing_layers -signal $routing_layers -clock $clock_routing_layers
detailed_route -output_drc $stage_dir/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# antennas left by the router
check_antennas -report_file $stage_dir/antenna.rpt

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $stage_dir/5_2_route.odb
write_def $stage_dir/5_2_route.def

source flow/settings.tcl
source flow/port_timing.tcl
set build $::env(BUILD)
set stage_dir $build/final
set model_dir $stage_dir/model
file mkdir $model_dir
set corner $::env(MODEL_CORNER)
set pvt [dict get {slow SS typical TT fast FF} $corner]
set_thread_count $threads

# one corner in the session, so the model gets that corner's delays alone
source flow/corner_libs.tcl
read_db $stage_dir/$design.odb
read_port_constraints constraints/func.sdc $model_dir/constraints_$corner.sdc
read_spef $stage_dir/${design}_$corner.spef

# the tool's model gives the pins, limits and arcs, but its delays lack the derates, its reset
# checks count the clock latency that their bound ignores, and some setup tables fall up to 2.5 ps
# short away from ideal edges, so every table is measured again on the block
write_timing_model -library_name ${design}_$corner $model_dir/${design}_$corner.lib

# slews up to the inputs' limit and loads up to the outputs', in ps and fF; loads go in steps of
# 1 fF below 24 fF, where the output drivers' own tables bend, or the port slews miss by 2%
set model_slews {0 5 10 20 30 40 60 80 120 160 240 320}
set model_loads {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 28 32 36 40}
set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set area [expr {double([$die dx]) * [$die dy] / $micron / $micron}]
write_port_grid $model_dir/grid_$corner.txt $model_slews $model_loads $area
puts "timing model: $corner, [llength $model_slews] slews, [llength $model_loads] loads, die $area um2"

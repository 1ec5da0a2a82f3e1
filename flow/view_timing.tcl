source flow/settings.tcl
source flow/port_timing.tcl
set build $::env(BUILD)
set stage_dir $build/final
set check_dir $stage_dir/check
file mkdir $check_dir
set corner $::env(VIEW_CORNER)
set pvt [dict get {slow SS typical TT fast FF} $corner]
set view $::env(VIEW_SOURCE)
set_thread_count $threads

# the second condition, between the entries of the models' tables
set port_slew 50
set port_load 12.5

# the routed design at one corner, or its port model alone in a wrapper of the same ports
if {$view eq "layout"} {
  source flow/corner_libs.tcl
  read_db $stage_dir/$design.odb
  read_port_constraints constraints/func.sdc $check_dir/constraints_$corner.sdc
  read_spef $stage_dir/${design}_$corner.spef
  set table $check_dir/layout_$corner.txt
  set die [[ord::get_db_block] getDieArea]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set area [expr {double([$die dx]) * [$die dy] / $micron / $micron}]
} else {
  set liberty [expr {[info exists ::env(VIEW_LIBERTY)] ? $::env(VIEW_LIBERTY) : "$stage_dir/${design}_$corner.lib"}]
  read_liberty $liberty
  set netlist [open $stage_dir/$design.v]
  set ports {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} break
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $line all direction range name]} {
      lappend ports $direction $range $name
    }
  }
  close $netlist
  set wrapper [open $check_dir/wrapper.v w]
  puts $wrapper "module ${design}_wrapper ([join [lmap {direction range name} $ports { set name }] {, }]);"
  foreach {direction range name} $ports { puts $wrapper "  $direction $range$name;" }
  puts $wrapper "  $design block ([join [lmap {direction range name} $ports { string cat .$name ( $name ) }] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $check_dir/wrapper.v
  link_design ${design}_wrapper

  # the model's arcs already hold the derates of the block's own timing
  read_port_constraints constraints/func.sdc $check_dir/constraints_model_$corner.sdc
  unset_timing_derate
  set table [expr {[info exists ::env(VIEW_TABLE)] ? $::env(VIEW_TABLE) : "$check_dir/model_$corner.txt"}]
  set area ""
}

write_port_table $table $port_slew $port_load $area
puts "view timing: $view at $corner, [llength [get_ports *]] ports, $table"

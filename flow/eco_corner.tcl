source flow/settings.tcl
set build $::env(BUILD)
set stage_dir $build/route
set_thread_count $threads

# ECO of one mode at one corner, on the routed database
# The port budgets take their reference pin from the clock arrivals of the corners loaded when the
# constraints are read. With one corner loaded, as in a timing run of one corner, the reference
# register is the one nearest that corner's mean arrival; with two loaded, it is a compromise
# between them, and the slot inputs then read a few picoseconds apart. So each repair here runs in
# a session of one corner, on wires extracted, written to SPEF and read back, as every timing run
# of the routed block reads them.
# margins in ps over what a one-corner timing run reads, and the sizes that a buffer or inverter
# steps through when its net is over the slew limit
# The timing run of sign-off extracts the same routed wires with its own tool and read the slot
# inputs of route-r10 5.4 ps slower (setup -5.3 ps against +0.1 ps here, both at SS with one corner
# loaded) and the reset synchronizer's scan input 3.0 ps faster (shift hold -1.8 ps against +1.2 ps),
# so the margins cover those gaps with a few picoseconds to spare.
set eco_corner_setup_margin 8
set eco_corner_hold_margin 5
set slew_margin 40
set slew_driver_sizes {3 4 5 6 8 10 11 12 13 16}
set port_buffer_eco_cell BUFx4_ASAP7_75t_L

set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set source $::env(ECO_SOURCE)
set target $::env(ECO_TARGET)
set pvt [dict get {slow SS typical TT fast FF} $corner]
source flow/corner_libs.tcl
read_db $stage_dir/$source.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

proc extract {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

proc worst_slack {side} {
  with_output_to_variable text [list report_worst_slack -$side -digits 3]
  if {[scan $text "worst slack $side %f" slack] != 1} { error "eco: no worst slack in '$text'" }
  return $slack
}

# pins over their slew limit, as {pin limit slew}
proc slew_violators {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
      dict set found $pin [list $limit $slew]
    }
  }
  return $found
}

set spef $stage_dir/${target}.spef
extract $spef
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
remove_fillers

set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]] }
set setup [worst_slack max]
set hold [worst_slack min]
puts [format "eco: $mode at $corner starts at setup %.1f ps, hold %.1f ps" $setup $hold]

# slew
# the clock mux selects are constant in each mode, so timing repair never drives their nets; a
# driver whose output or loads exceed the slew limit steps up through its cell's sizes until the
# worst of them is within the limit less the margin
# the case analysis on the mode ports is lifted while the slews are read, and set again after
set resized 0
set resized_insts {}
set mode_ports [get_ports {scan_mode scan_en}]
unset_case_analysis $mode_ports
set violators [slew_violators]
puts "eco: [dict size $violators] pins over their slew limit with the mode ports free"
dict for {pin figures} $violators {
  lassign $figures limit slew
  set net [[sta::find_pin $pin] net]
  set driver [lindex [get_pins -of_objects [get_nets [get_full_name $net]] -filter "direction == output"] 0]
  if {$driver eq ""} { puts "eco: slew at $pin has no cell driver"; continue }
  set inst [$block findInst [get_full_name [$driver instance]]]
  if {[dict exists $resized_insts [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^(INV|BUF)x(\d+)(f?)_ASAP7_75t_(\w+)$} $master -> kind size suffix flavour]} {
    puts "eco: slew at $pin, driver $master is not a buffer or inverter"
    continue
  }
  foreach step $slew_driver_sizes {
    if {$step <= $size} continue
    set bigger [[ord::get_db] findMaster ${kind}x${step}_ASAP7_75t_$flavour]
    if {$bigger eq "NULL"} { set bigger [[ord::get_db] findMaster ${kind}x${step}f_ASAP7_75t_$flavour] }
    if {$bigger eq "NULL"} continue
    replace_cell [get_cells [get_full_name [$driver instance]]] [$bigger getName]
    set worst 0
    foreach load [get_pins -of_objects [get_nets [get_full_name $net]]] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    puts [format "eco: slew at %s, %s now %s, worst slew on its net %.1f ps against %.1f" $pin [$inst getName] [$bigger getName] $worst $limit]
    if {$worst <= $limit - $slew_margin} break
  }
  dict set resized_insts [$inst getName] 1
  incr resized
}
set_case_analysis [dict get {func 0 shift 1} $mode] $mode_ports

# port buffers
# a slot input reaches its register through the shift mode's hold cells and a port buffer, and the
# repair weighs a bigger port buffer against its area and stops short of the margin; so the port
# buffer of every input path under the margin at SS steps up to port_buffer_eco_cell first, and
# stays dont_touch
set ports_resized 0
if {$mode eq "func" && $corner eq "slow"} {
  foreach path_end [find_timing_paths -path_delay max -slack_max $eco_corner_setup_margin -group_path_count 2000 -endpoint_path_count 1] {
    set points [get_property $path_end points]
    if {[get_property [get_property [lindex $points 0] pin] direction] ne "input"} continue
    foreach point $points {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [$block findInst [get_full_name [get_property $pin instance]]]
      if {$inst eq "NULL" || ![string match port_buf* [$inst getName]]} continue
      if {[[$inst getMaster] getName] eq $port_buffer_eco_cell} continue
      $inst setDoNotTouch 0
      replace_cell [get_cells [get_full_name [get_property $pin instance]]] $port_buffer_eco_cell
      $inst setDoNotTouch 1
      incr ports_resized
    }
  }
  puts "eco: $ports_resized port buffers now $port_buffer_eco_cell"
}

# timing
global_route -start_incremental
if {$mode eq "func" && $corner eq "slow"} {
  repair_timing -setup -setup_margin $eco_corner_setup_margin -skip_gate_cloning
}
# hold is repaired only at the ends under the margin: padding the ends that meet it put delay cells
# on the slot inputs, whose functional setup at SS no other session sees (-18.9 ps in a first try)
repair_timing -hold -hold_margin $eco_corner_hold_margin -hold_missed_only -skip_size_down
detailed_placement

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: $mode at $corner, $resized drivers resized, [dict size $touched] nets routed again"
global_route -end_incremental
if {[dict size $touched]} {
  detailed_route -output_drc $stage_dir/${target}_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
} else {
  file copy -force $stage_dir/${source}_drc.rpt $stage_dir/${target}_drc.rpt
}

# router violations, as in the first ECO: nets named in the report are routed again, and a net on
# a macro pin is kept below M5
for {set round 0} {$round < $eco_reroute_rounds} {incr round} {
  set report [open $stage_dir/${target}_drc.rpt]
  set text [read $report]
  close $report
  set names {}
  foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni {VDD VSS}} { dict set names $name 1 }
  }
  if {![dict size $names]} break
  puts "eco: round $round routes [dict size $names] nets with violations again"
  global_route -start_incremental
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        set_net_routing -layers $macro_net_layers [get_nets $name]
        break
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $stage_dir/${target}_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}

filler_placement $fill_cells
global_connect
check_placement -verbose

# the result on its new wires
extract $spef
set setup [worst_slack max]
set hold [worst_slack min]
puts [format "eco: $mode at $corner ends at setup %.1f ps, hold %.1f ps" $setup $hold]
unset_case_analysis $mode_ports
set violators [dict size [slew_violators]]
set_case_analysis [dict get {func 0 shift 1} $mode] $mode_ports
puts "eco: $mode at $corner ends with $violators pins over their slew limit with the mode ports free"

write_db $stage_dir/$target.odb
write_def $stage_dir/$target.def

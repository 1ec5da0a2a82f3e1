source flow/settings.tcl
set lef_dir $platform/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeregfile_64x64.lef
read_lef $lef_dir/fakeregfile_128x64.lef
source flow/libs.tcl
set build $::env(BUILD)
set stage_dir $build/floorplan
file mkdir $stage_dir
set_thread_count $threads

read_verilog $build/synth/$design.v
link_design $design
read_sdc constraints/func.sdc
source $platform/setRC.tcl

# measured area
# flops count at the size of their scan twins, which replace them before placement
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set twins [dict create {*}$scan_flops]
set cell_area 0.0
set macro_area 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  set name [$master getName]
  if {[regexp {^(DFFHQNx[0-9])_ASAP7_75t_(.*)$} $name -> base flavour] && [dict exists $twins $base]} {
    set master [$db findMaster [dict get $twins $base]_ASAP7_75t_$flavour]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# core outline
# the height never drops below what the macro columns need (three context macros a lane,
# five egress rows), which binds only for a netlist far below the planned size
set context_master [$db findMaster fakeregfile_64x64]
set egress_master [$db findMaster fakeregfile_128x64]
set context_height [expr {double([$context_master getHeight]) / $dbu}]
set egress_height [expr {double([$egress_master getHeight]) / $dbu}]
set least_height [expr {max(2 * (3 * $context_height + 3 * $macro_gap), 5 * $egress_height + 6 * $macro_gap)}]

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area * $aspect_ratio)}]
set core_height [expr {$core_width / $aspect_ratio}]
if {$core_height < $least_height} {
  set core_height $least_height
  set core_width [expr {$core_height * $aspect_ratio}]
}
set site_width 0.054
set row_height 0.27
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# release outline
# the core and die stay those of release 1.0, so that pins and macros land where the chip expects them;
# the outline that the cells would take at the planned utilization is reported beside it
set derived [format "%.3f x %.3f" $core_width $core_height]
lassign $release_core core_width core_height
if {$core_height < $least_height} { error "floorplan: the release core is lower than the macro columns need" }
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%s at %.0f%%), utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $derived [expr {100 * $utilization}] \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# macros and pins by query
set listing [open $stage_dir/macros.txt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  puts $listing [format "%s %s %.3f %.3f" [$inst getName] [$master getName] \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
close $listing

set core [$block getCoreArea]
exec python3 flow/floorplan.py \
  --macros $stage_dir/macros.txt \
  --core {*}[lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}] \
  --die 0 0 $die_width $die_height \
  --pins flow/pin_order.txt \
  --lane-macro-x $lane_macro_x --lane-column-pitch $lane_column_pitch \
  --egress-east-margin $egress_east_margin --macro-gap $macro_gap \
  --vertical-edge-layer $pin_layer_vertical_edge --horizontal-edge-layer $pin_layer_horizontal_edge \
  --pin-corner-margin $pin_corner_margin --pin-pitch $pin_pitch \
  --output $stage_dir/placement.tcl
source $stage_dir/placement.tcl

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# clock muxes
# synthesis maps each clock mux to OA222 in consensus form, which takes scan_clk and the functional
# clock on two pins each; the timer then gives the mux's early and late arrivals from different
# pins, about 50 ps apart at SS, and port paths carry that spread with no reconvergence credit.
# Each mux is rebuilt as AO22, select and clock on one pin each, with the same function.
foreach port $mux_clock_ports {
  set port_net [[$block findBTerm $port] getNet]
  set scan_net [[$block findBTerm scan_clk] getNet]
  set loads [lmap load [$port_net getITerms] { $load getInst }]
  set mux [lindex $loads 0]
  if {[llength [lsort -unique $loads]] != 1 || ![string match OA222* [[$mux getMaster] getName]]} {
    error "clock mux: $port does not reach one OA222 alone"
  }
  set pairs {}
  foreach group {A B C} {
    set nets [lmap pin {1 2} { [$mux findITerm $group$pin] getNet }]
    lappend pairs $nets
  }
  set scan_select ""
  set func_select ""
  foreach nets $pairs {
    set names [lmap net $nets { $net getName }]
    set has_scan [expr {[$scan_net getName] in $names}]
    set has_func [expr {[$port_net getName] in $names}]
    if {$has_scan && !$has_func} { set func_select [lindex $nets [expr {1 - [lsearch $names [$scan_net getName]]}]] }
    if {$has_func && !$has_scan} { set scan_select [lindex $nets [expr {1 - [lsearch $names [$port_net getName]]}]] }
  }
  if {$scan_select eq "" || $func_select eq ""} { error "clock mux: the OA222 of $port is not a two-clock mux" }
  set output [[$mux findITerm Y] getNet]
  set name [$mux getName]
  odb::dbInst_destroy $mux
  set cell [odb::dbInst_create $block [$db findMaster $mux_clock_cell] $name]
  [$cell findITerm A1] connect $scan_select
  [$cell findITerm A2] connect $scan_net
  [$cell findITerm B1] connect $func_select
  [$cell findITerm B2] connect $port_net
  [$cell findITerm Y] connect $output
  puts "clock mux: $port through $name, now $mux_clock_cell, scan select [$scan_select getName], functional select [$func_select getName]"
}

write_db $stage_dir/2_1_floorplan.odb
write_def $stage_dir/2_1_floorplan.def

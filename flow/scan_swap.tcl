source flow/settings.tcl
source flow/libs.tcl
set build $::env(BUILD)
set stage_dir $build/floorplan
set_thread_count $threads
read_db $stage_dir/2_2_pdn.odb

# scan flops
# SDFH has the pins of DFFHQN and adds SE and SI, so each flop is made anew under its own
# name and nets (swapMaster refuses masters with more pins); SE joins scan_en now, and SI
# is tied low until the chains are stitched after placement
set db [ord::get_db]
set block [ord::get_db_block]
set twins [dict create {*}$scan_flops]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set tie_low [odb::dbNet_create $block scan_si_unstitched]

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Z]*x[0-9])_ASAP7_75t_(.*)$} $name -> base flavour]} continue
  if {![dict exists $twins $base]} {
    lappend left "[$inst getName] ($name)"
    continue
  }
  set twin [$db findMaster [dict get $twins $base]_ASAP7_75t_$flavour]
  set flop [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $flop]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect $tie_low
  incr swapped
}
if {[llength $left]} {
  error "scan swap: flops without a scan twin: [lrange $left 0 9]"
}
puts "scan swap: $swapped flops"

# the low tie for the scan inputs
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create $block $tie_master scan_si_tie]
[$tie findITerm L] connect $tie_low
global_connect

write_db $stage_dir/2_3_scan_swap.odb
write_def $stage_dir/2_3_scan_swap.def

source flow/settings.tcl
source flow/libs.tcl
set build $::env(BUILD)
set stage_dir $build/place
set_thread_count $threads
read_db $stage_dir/3_2_scan_stitch.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# clock gate copies
# the registers behind one pool gate lie across the whole pool, because the placer groups them by bit, so each
# further bin of them gets its own copy of the gate, placed among them; the copies share the enable and test enable
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {$gate_copy_bin * $dbu}]
set copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set bins [dict create]
  foreach iterm [$output getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lassign [$iterm getAvgXY] ok x y
    dict lappend bins [list [expr {int($x / $bin)}] [expr {int($y / $bin)}]] $iterm
  }
  if {[dict size $bins] < 2} continue
  set keep ""
  set most 0
  dict for {key iterms} $bins {
    if {[llength $iterms] > $most} { set most [llength $iterms]; set keep $key }
  }
  dict for {key iterms} $bins {
    if {$key eq $keep} continue
    set copy [odb::dbInst_create $block [$inst getMaster] gate_copy_$copies]
    foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet] }
    set net [odb::dbNet_create $block gate_copy_${copies}_clk]
    $net setSigType [$output getSigType]
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] ok x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
puts "place: $copies clock gate copies"

# electrical repair
# scan_en and the new chain wires get their buffer trees here
estimate_parasitics -placement
repair_design

# port buffers
# after the repair, every input port that switches meets a buffer or an inverter first, so its outside load is one
# known pin; clock ports get their trees later, and the scan controls are constant in each mode
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $unbuffered_ports} continue
  set net [$bterm getNet]
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match {BUF*} [$master getName]] && ![string match {INV*} [$master getName]]} { set logic 1 }
  }
  if {!$logic} continue
  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] -location $location -buffer_name port_buf]
  set_dont_touch $buffer
  incr port_buffered
}
puts "place: $port_buffered input ports buffered"

source flow/spare_cells.tcl

detailed_placement
improve_placement

# spare cells stay where the legalizer put them
# FIRM is the database's name for the DEF status FIXED. the tie nets are held as well, so that no later repair buffers them
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 1 }
  }
}

check_placement -verbose

# placed timing at ss with derates and uncertainty, clocks ideal
estimate_parasitics -placement
set report [open $stage_dir/timing.rpt w]
foreach command {
  {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1}
  {report_checks -path_delay min -group_path_count 2 -digits 1}
  {report_wns -digits 1}
  {report_tns -digits 1}
  {report_worst_slack -min -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  {report_design_area}
} {
  with_output_to_variable text $command
  puts $report "== $command\n$text"
  puts "== $command\n$text"
}
close $report

write_db $stage_dir/3_3_detail_place.odb
write_def $stage_dir/3_3_detail_place.def

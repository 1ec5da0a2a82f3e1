source flow/settings.tcl
source flow/libs_corners.tcl
set build $::env(BUILD)
set stage_dir $build/cts
set_thread_count $threads
read_db $stage_dir/4_1_cts.odb
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]

# functional clock ports held
# the shift constraints time these ports as data on scan_clk, and their arrival through the
# mux would mix with the tree's own at the register clock pins, so this session holds them
set_case_analysis 0 [get_ports {core_clk tx_clk_a tx_clk_b tx_clk_c reg_clk}]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set block [ord::get_db_block]

proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { return [$pin getNet] }
  }
  return NULL
}

proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match {BUF*} $name] || [string match {INV*} $name] || [string match {CKINV*} $name]}
}

# clock muxes
# each functional clock port reaches its mux through its own buffers; the mux output is the domain root
proc first_logic {net} {
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set inst [$load getInst]
    if {![is_buffer $inst]} { return $inst }
    set found [first_logic [output_net $inst]]
    if {$found ne "NULL"} { return $found }
  }
  return NULL
}

# registers of a domain
# the same registers that the mean arrival counts: through buffers and clock gates, without the
# gates themselves and the macros, rising edge only
proc tree_sinks {net} {
  set sinks {}
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set inst [$load getInst]
    if {[is_buffer $inst] || [string match ICG* [[$inst getMaster] getName]]} {
      lappend sinks {*}[tree_sinks [output_net $inst]]
    } elseif {[[$inst getMaster] getType] ne "BLOCK"} {
      lappend sinks "[$inst getName]/[[$load getMTerm] getName]"
    }
  }
  return $sinks
}

proc domain_registers {net} {
  if {![info exists ::rising_registers]} {
    set ::rising_registers {}
    foreach pin [all_registers -rise_clock [get_clocks scan_clk] -edge_triggered -clock_pins] {
      dict set ::rising_registers [get_full_name $pin] 1
    }
  }
  set registers {}
  foreach sink [tree_sinks $net] {
    set pin [get_pins -quiet $sink]
    if {$pin ne "" && [dict exists $::rising_registers [get_full_name $pin]]} { lappend registers $sink }
  }
  return $registers
}

proc tree_nets {net} {
  set nets [list [$net getName]]
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set inst [$load getInst]
    if {[is_buffer $inst]} { lappend nets {*}[tree_nets [output_net $inst]] }
  }
  return $nets
}

# legalization of new cells alone
# every cell placed before this stage is held where it is, so that the functional trees and their
# wires stay as the clock-tree stage left them, and only the balance and hold buffers move
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { lappend placed $inst }
}
proc legalize {} {
  foreach inst $::placed { $inst setPlacementStatus LOCKED }
  detailed_placement
  foreach inst $::placed { $inst setPlacementStatus PLACED }
}

# arrivals on scan_clk
proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
  set at [string first "(scan_clk ^) r " $text]
  if {$at < 0 || [scan [string range $text $at+15 end] %f:%f early late] != 2} {
    error "shift balance: no arrival of scan_clk at $pin in $corner"
  }
  expr {($early + $late) / 2}
}

# the muxes as built
# a repair before this stage may have sized a mux down (one went to LVT and ran its domain 27 ps
# late), and the balance can only delay a domain, so every mux gets the cell of the floorplan again
foreach port $mux_clock_ports {
  set mux [first_logic [[$block findBTerm $port] getNet]]
  if {[[$mux getMaster] getName] ne $mux_clock_cell} {
    puts "shift balance: mux [$mux getName] of $port back from [[$mux getMaster] getName] to $mux_clock_cell"
    $mux swapMaster [[ord::get_db] findMaster $mux_clock_cell]
  }
}

source flow/scan_trunk.tcl

set scan_nets [tree_nets [[$block findBTerm scan_clk] getNet]]
set domains {}
foreach port $shift_balanced_clocks {
  set mux [first_logic [[$block findBTerm $port] getNet]]
  set scan_pins {}
  foreach pin [$mux getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getName] in $scan_nets} {
      lappend scan_pins "[$mux getName]/[[$pin getMTerm] getName]"
    }
  }
  if {![llength $scan_pins]} { error "shift balance: scan_clk does not reach the mux of $port" }
  dict set domains $port [list $mux $scan_pins [domain_registers [output_net $mux]]]
}

proc gap {sinks corner} {
  set total 0.0
  foreach pin $sinks { set total [expr {$total + [arrival $pin $corner]}] }
  expr {$::mean($corner) - $total / [llength $sinks]}
}

# target arrival
# the balance moves the mean of all registers as it delays a domain, so it aims at the registers of
# the domains it leaves alone, where the mean of all settles once every other domain sits on them
estimate_parasitics -placement
set reference_registers {}
foreach port $mux_clock_ports {
  if {$port in $shift_balanced_clocks} continue
  lappend reference_registers {*}[domain_registers [output_net [first_logic [[$block findBTerm $port] getNet]]]]
}
if {![llength $reference_registers]} { error "shift balance: no registers outside the balanced domains" }
foreach corner {slow fast} {
  set total 0.0
  foreach pin $reference_registers { set total [expr {$total + [arrival $pin $corner]}] }
  set mean($corner) [expr {$total / [llength $reference_registers]}]
  set start($corner) [mean_clock_arrival scan_clk $corner]
}
puts [format "shift balance: target %.1f ps at ss, %.1f ps at ff, on %d registers; mean of all %.1f and %.1f ps" \
  $mean(slow) $mean(fast) [llength $reference_registers] $start(slow) $start(fast)]
# delay ahead of each early domain
# the scan clock is held back at the mux of a domain whose tree is shorter than the core tree, so
# that in shift mode every domain's registers sit at the mean arrival that the port budgets count from
set report [open $stage_dir/shift_balance.txt w]
puts $report "# domain sinks buffers gap-before-slow gap-before-fast gap-after-slow gap-after-fast (ps)"
dict for {port domain} $domains {
  lassign $domain mux scan_pins sinks
  set step 0.0
  set before_slow [gap $sinks slow]
  set before_fast [gap $sinks fast]
  set location [lmap value [$mux getLocation] { expr {$value / double([$block getDbUnitsPerMicron])} }]
  set count 0
  set gap_slow $before_slow
  set gap_fast $before_fast
  if {($before_slow + $before_fast) / 2 > $shift_balance_tolerance} {
    # the first buffer also sharpens the slew at the mux, so the first two set no step; a buffer
    # adds more as the chain grows and spreads out, so each batch after them takes half of the gap
    # that the last measured step leaves, and single buffers close it to within half a step
    set gap [expr {($before_slow + $before_fast) / 2}]
    set batch 2
    while {$count + $batch <= $shift_balance_max_buffers} {
      for {set index 0} {$index < $batch} {incr index} {
        set_dont_touch [insert_buffer -buffer_cell $shift_balance_buffer -load_pins [get_pins $scan_pins] \
          -location $location -buffer_name shift_delay -net_name shift_delay]
      }
      incr count $batch
      legalize
      estimate_parasitics -placement
      set gap_slow [gap $sinks slow]
      set gap_fast [gap $sinks fast]
      if {$count == 2} {
        set gap [expr {($gap_slow + $gap_fast) / 2}]
        puts [format "shift balance: %s at 2 buffers, gap %.1f ps" $port $gap]
        if {$gap <= $shift_balance_tolerance} break
        set batch 1
        continue
      }
      set step [expr {($gap - ($gap_slow + $gap_fast) / 2) / $batch}]
      set gap [expr {($gap_slow + $gap_fast) / 2}]
      puts [format "shift balance: %s at %d buffers, gap %.1f ps, %.1f ps a buffer" $port $count $gap $step]
      if {$step <= 1.0} { error "shift balance: a buffer at the mux of $port gains [format %.1f $step] ps" }
      if {$gap <= $step / 2} break
      set batch [expr {max(1, int($gap / $step / 2))}]
    }
  }
  if {abs($gap_slow + $gap_fast) / 2 > $shift_balance_tolerance + $step} {
    error "shift balance: $port ends [format %.1f $gap_slow] ps at ss and [format %.1f $gap_fast] ps at ff from the mean"
  }
  set after_fast $gap_fast
  puts [format "shift balance: %s, %d sinks, %d buffers, gap at ss %.1f to %.1f ps, at ff %.1f to %.1f ps" \
    $port [llength $sinks] $count $before_slow $gap_slow $before_fast $after_fast]
  puts $report [format "%s %d %d %.1f %.1f %.1f %.1f" $port [llength $sinks] $count $before_slow $before_fast $gap_slow $after_fast]
}
foreach corner {slow fast} { set mean($corner) [mean_clock_arrival scan_clk $corner] }
puts $report [format "# mean arrival of scan_clk %.1f ps at ss, %.1f ps at ff" $mean(slow) $mean(fast)]
dict for {port domain} $domains {
  lassign $domain mux scan_pins sinks
  set final_slow [gap $sinks slow]
  set final_fast [gap $sinks fast]
  puts $report [format "# %s gap at ss %.1f ps, at ff %.1f ps" $port $final_slow $final_fast]
  puts [format "shift balance: %s ends %.1f ps at ss and %.1f ps at ff from the mean" $port $final_slow $final_fast]
}

# trunk after the balance
puts $report [format "# scan trunk: %d %s, %d a branch over %.1f um" $trunk_count $scan_trunk_buffer [expr {$segments + 1}] $length]
set trunk_after [branch_delays]
dict for {port delay} $trunk_delays {
  lassign [dict get $trunk_after $port] after_slow after_fast
  puts $report [format "# scan trunk %s branch delay at ss %.1f ps, at ff %.1f ps; after the balance %.1f and %.1f ps" \
    $port {*}$delay $after_slow $after_fast]
}
puts $report [format "# scan trunk spread at ss %.1f ps, at ff %.1f ps" $spread(ss) $spread(ff)]

# hold repair in the shift mode
# the balance leaves each domain within about one buffer of the mean, so the ports and the reset
# paths that still miss hold on scan_clk get delay cells; the functional mode is repaired after this
with_output_to_variable before {report_worst_slack -min -digits 1}
repair_timing -hold -hold_margin $shift_hold_margin
legalize
estimate_parasitics -placement
with_output_to_variable after {report_worst_slack -min -digits 1}
puts $report "# shift hold before repair: [string trim $before]"
puts $report "# shift hold after repair: [string trim $after]"
puts "shift balance: hold before repair [string trim $before], after [string trim $after]"
close $report

check_placement -verbose

write_db $stage_dir/4_2_shift_balance.odb
write_def $stage_dir/4_2_shift_balance.def

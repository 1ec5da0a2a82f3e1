source flow/settings.tcl
source flow/libs_corners.tcl
set build $::env(BUILD)
set stage_dir $build/cts
set_thread_count $threads
read_db $stage_dir/4_1_cts.odb
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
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

proc tree_sinks {net} {
  set sinks {}
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set inst [$load getInst]
    if {[is_buffer $inst]} {
      lappend sinks {*}[tree_sinks [output_net $inst]]
    } elseif {[[$inst getMaster] getType] ne "BLOCK"} {
      lappend sinks "[$inst getName]/[[$load getMTerm] getName]"
    }
  }
  return $sinks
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
  dict set domains $port [list $mux $scan_pins [tree_sinks [output_net $mux]]]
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

proc gap {sinks corner} {
  set total 0.0
  foreach pin $sinks { set total [expr {$total + [arrival $pin $corner]}] }
  expr {$::mean($corner) - $total / [llength $sinks]}
}

# delay ahead of each early domain
# the scan clock is held back at the mux of a domain whose tree is shorter than the core tree, so
# that in shift mode every domain's registers sit at the mean arrival that the port budgets count from
estimate_parasitics -placement
foreach corner {slow fast} { set mean($corner) [mean_clock_arrival scan_clk $corner] }
set report [open $stage_dir/shift_balance.txt w]
puts $report "# domain sinks buffers gap-before-slow gap-before-fast gap-after-slow gap-after-fast (ps)"
dict for {port domain} $domains {
  lassign $domain mux scan_pins sinks
  set before_slow [gap $sinks slow]
  set before_fast [gap $sinks fast]
  set count 0
  set gap_slow $before_slow
  set gap_fast $before_fast
  while {($gap_slow + $gap_fast) / 2 > $shift_balance_tolerance && $count < $shift_balance_max_buffers} {
    set buffer [insert_buffer -buffer_cell $shift_balance_buffer -load_pins [get_pins $scan_pins] \
      -location [lmap value [$mux getLocation] { expr {$value / double([$block getDbUnitsPerMicron])} }] \
      -buffer_name shift_delay -net_name shift_delay]
    set_dont_touch $buffer
    incr count
    estimate_parasitics -placement
    set last [expr {$gap_slow + $gap_fast}]
    set gap_slow [gap $sinks slow]
    set gap_fast [gap $sinks fast]
    if {$gap_slow + $gap_fast >= $last} { error "shift balance: a buffer at the mux of $port gains nothing" }
  }
  if {($gap_slow + $gap_fast) / 2 > $shift_balance_tolerance} { error "shift balance: $port is still [format %.1f $gap_slow] ps early at ss" }
  set after_fast $gap_fast
  puts [format "shift balance: %s, %d sinks, %d buffers, gap at ss %.1f to %.1f ps, at ff %.1f to %.1f ps" \
    $port [llength $sinks] $count $before_slow $gap_slow $before_fast $after_fast]
  puts $report [format "%s %d %d %.1f %.1f %.1f %.1f" $port [llength $sinks] $count $before_slow $before_fast $gap_slow $after_fast]
}
foreach corner {slow fast} { set mean($corner) [mean_clock_arrival scan_clk $corner] }
puts $report [format "# mean arrival of scan_clk %.1f ps at ss, %.1f ps at ff" $mean(slow) $mean(fast)]
dict for {port domain} $domains {
  lassign $domain mux scan_pins sinks
  puts $report [format "# %s gap at ss %.1f ps, at ff %.1f ps" $port [gap $sinks slow] [gap $sinks fast]]
}
close $report

detailed_placement
check_placement -verbose

write_db $stage_dir/4_2_shift_balance.odb
write_def $stage_dir/4_2_shift_balance.def

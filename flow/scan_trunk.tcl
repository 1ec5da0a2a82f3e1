# scan clock trunk
# scan_clk must not reach the muxes over one shared net: every delay buffer that the balance hangs
# at one mux then changes the net's load and slew, and with them the arrival at every other mux,
# the core mux included. Each mux gets a branch of its own behind one root buffer instead.
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set scan_net [[$block findBTerm scan_clk] getNet]

set trunk_loads {}
foreach port $mux_clock_ports {
  set mux [first_logic [[$block findBTerm $port] getNet]]
  if {$mux eq "NULL"} { error "scan trunk: no clock mux behind $port" }
  set load ""
  foreach pin [$mux getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] eq $scan_net} { set load $pin }
  }
  if {$load eq ""} { error "scan trunk: scan_clk does not reach the mux [$mux getName] of $port directly" }
  dict set trunk_loads $port [list $mux "[$mux getName]/[[$load getMTerm] getName]"]
}

# root beside the pin
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / $dbu} }]
proc inside_core {point margin} {
  lassign $::core_box x_min y_min x_max y_max
  lassign $point x y
  list [expr {min(max($x, $x_min + $margin), $x_max - $margin)}] [expr {min(max($y, $y_min + $margin), $y_max - $margin)}]
}
lassign [[$block findBTerm scan_clk] getFirstPinLocation] found pin_x pin_y
set root [inside_core [list [expr {$pin_x / $dbu}] [expr {$pin_y / $dbu}]] 1.0]
proc trunk_inst {cell} {
  if {![catch {$cell getName}]} { return $cell }
  [ord::get_db_block] findInst [get_full_name $cell]
}
set trunk_cells {}
set root_cell [insert_buffer -buffer_cell $scan_trunk_buffer \
  -load_pins [get_pins [lmap {port entry} $trunk_loads { lindex $entry 1 }]] \
  -location $root -buffer_name scan_trunk_root -net_name scan_trunk_root]
lappend trunk_cells [trunk_inst $root_cell]

# branch length
# every branch runs the length of the longest one and has the same number of equal segments, so
# wire and buffer delay both match and the branches stay equal at SS and FF alike; a short branch
# turns once, at one of its buffers, so that no segment spans the turn and loses length. A short
# branch padded with buffers instead would match at one corner only, because the wire does not scale.
proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}
proc mux_location {mux} {
  lmap value [$mux getLocation] { expr {$value / $::dbu} }
}
set length 0.0
dict for {port entry} $trunk_loads {
  set length [expr {max($length, [distance $root [mux_location [lindex $entry 0]]])}]
}
set segments [expr {max(2, int(ceil($length / $scan_trunk_segment)))}]

# macros and their halos, where no buffer can stay
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] sign {-1 -1 1 1} {
    expr {$value / $dbu + $sign * ($macro_halo + 1.0)}
  }]
}
proc on_macro {point} {
  lassign $point x y
  foreach box $::macro_boxes {
    lassign $box x_min y_min x_max y_max
    if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} { return 1 }
  }
  return 0
}

# a straight leg; a point that falls on a macro slides along the leg's diagonal, which keeps its
# distance to both ends, as long as its segments keep their length
proc straight {from to count} {
  set x_sign [expr {[lindex $to 0] >= [lindex $from 0] ? 1 : -1}]
  set y_sign [expr {[lindex $to 1] >= [lindex $from 1] ? 1 : -1}]
  set step [expr {[distance $from $to] / $count}]
  set points {}
  for {set index 1} {$index <= $count} {incr index} {
    lappend points [list [expr {[lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $index / double($count)}] \
      [expr {[lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $index / double($count)}]]
  }
  for {set index 0} {$index < $count - 1} {incr index} {
    set point [lindex $points $index]
    if {![on_macro $point]} continue
    set before [expr {$index ? [lindex $points $index-1] : $from}]
    set after [lindex $points $index+1]
    set shifts {}
    for {set slide 1} {$slide <= 60} {incr slide} {
      lappend shifts [expr {$slide * 0.5}] [expr {$slide * -0.5}]
    }
    foreach shift $shifts {
      set moved [list [expr {[lindex $point 0] + $shift * $x_sign}] [expr {[lindex $point 1] - $shift * $y_sign}]]
      if {[on_macro $moved]} continue
      if {abs([distance $before $moved] - $step) > 0.05 || abs([distance $moved $after] - $step) > 0.05} continue
      lset points $index $moved
      break
    }
  }
  return $points
}
# buffer places from the root to the mux, the root itself left out
proc branch_points {from to length segments} {
  set step [expr {$length / $segments}]
  if {[distance $from $to] > $length - 0.05} { return [straight $from $to $segments] }
  set best {}
  for {set turn 1} {$turn < $segments} {incr turn} {
    set out [expr {$turn * $step}]
    set back [expr {($segments - $turn) * $step}]
    for {set dx [expr {-$out}]} {$dx <= $out} {set dx [expr {$dx + 0.02}]} {
      set dy [expr {$out - abs($dx)}]
      foreach sign {1 -1} {
        set point [list [expr {[lindex $from 0] + $dx}] [expr {[lindex $from 1] + $sign * $dy}]]
        set error [expr {abs([distance $point $to] - $back)}]
        if {$error > 0.05 || [distance $point [inside_core $point 2.0]] > 0 || [on_macro $point]} continue
        if {![llength $best] || $error < [lindex $best 0]} { set best [list $error $turn $point] }
      }
    }
  }
  if {![llength $best]} { error "scan trunk: no turn inside the core for the branch to $to" }
  lassign $best error turn point
  concat [straight $from $point $turn] [straight $point $to [expr {$segments - $turn}]]
}

# branches
# each branch starts beside the root, so the root net stays short and sees the same load per
# branch, and ends beside its mux, where the balance hangs its chain
set branch_ends {}
dict for {port entry} $trunk_loads {
  lassign $entry mux load
  foreach location [concat [list $root] [branch_points $root [mux_location $mux] $length $segments]] {
    set cell [trunk_inst [insert_buffer -buffer_cell $scan_trunk_buffer -load_pins [get_pins $load] \
      -location $location -buffer_name scan_trunk_$port -net_name scan_trunk_$port]]
    lappend trunk_cells $cell
  }
  dict set branch_ends $port $cell
}

# every net inside the trunk is held; the net from each branch end to its mux is left free for the
# balance's chain
set trunk_nets [list [$scan_net getName]]
foreach cell $trunk_cells {
  if {$cell ni [dict values $branch_ends]} { lappend trunk_nets [[output_net $cell] getName] }
}
set_dont_touch [get_cells [lmap cell $trunk_cells { $cell getName }]]
set_dont_touch [get_nets [lsort -unique $trunk_nets]]

legalize
lappend placed {*}$trunk_cells
estimate_parasitics -placement

# branch delays
# the arrival at each mux's scan input, against the tolerance at either corner
proc branch_delays {} {
  set delays {}
  dict for {port end} $::branch_ends {
    set loads [lmap pin [[output_net $end] getITerms] {
      if {[$pin isOutputSignal]} continue
      string cat [[$pin getInst] getName]/[[$pin getMTerm] getName]
    }]
    dict set delays $port [list [arrival [lindex $loads 0] slow] [arrival [lindex $loads 0] fast]]
  }
  return $delays
}
set trunk_delays [branch_delays]
foreach index {0 1} corner {ss ff} {
  set values [lmap {port delay} $trunk_delays { lindex $delay $index }]
  set spread($corner) [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}
set trunk_count [llength $trunk_cells]
puts [format "shift balance: scan trunk of %d %s, %d a branch over %.1f um, branch delays at ss %s ps (spread %.1f), at ff %s ps (spread %.1f)" \
  $trunk_count $scan_trunk_buffer [expr {$segments + 1}] $length \
  [join [lmap {port delay} $trunk_delays { format %.1f [lindex $delay 0] }] /] $spread(ss) \
  [join [lmap {port delay} $trunk_delays { format %.1f [lindex $delay 1] }] /] $spread(ff)]
foreach corner {ss ff} {
  if {$spread($corner) > $scan_trunk_tolerance} {
    error "shift balance: scan trunk branches [format %.1f $spread($corner)] ps apart at $corner"
  }
}

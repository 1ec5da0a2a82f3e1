source flow/settings.tcl
source flow/libs.tcl
set build $::env(BUILD)
set stage_dir $build/place
set_thread_count $threads
read_db $stage_dir/3_1_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]

# clock root of a net, through buffers, inverters and clock gates, as the net at a port or at a clock mux
proc clock_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return $net }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    if {[llength $inputs] != 1} { return $net }
    set net [lindex $inputs 0]
  }
}

# domain name of a root net: the functional clock port behind its clock mux
proc domain_name {root} {
  foreach bterm [$root getBTerms] { return [$bterm getName] }
  foreach iterm [$root getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      foreach bterm [[$input getNet] getBTerms] {
        if {[$bterm getName] ni {scan_clk scan_mode}} { return [$bterm getName] }
      }
    }
  }
  return [$root getName]
}

# flops by domain
# the domain is found once for each clock net, since a trace walks every pin of the net
set domains [dict create]
set net_domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set key [$net getName]
  if {![dict exists $net_domains $key]} {
    dict set net_domains $key [domain_name [clock_root $net]]
  }
  dict lappend domains [dict get $net_domains $key] $inst
}
dict for {domain flops} $domains {
  if {$domain ni $scan_chain_order} { error "scan stitch: flops on an unknown clock $domain ([llength $flops])" }
  puts "scan stitch: $domain [llength $flops] flops"
}

# chains by location
# a domain's flops are cut into chains of equal length by x, and each chain runs in
# bands from south to north, east and west by turns
proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# the clock net of a flop behind a clock gate, else the flop itself
proc gate_key {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [$net getName]
    }
  }
  return [$inst getName]
}

proc serpentine {flops} {
  set count [llength $flops]
  if {$count == 0} { return {} }
  set points [lmap inst $flops { list $inst {*}[location $inst] [gate_key $inst] }]
  set ys [lsort -integer [lmap point $points { lindex $point 2 }]]
  set low [lindex $ys 0]
  set high [lindex $ys end]
  set bands [expr {max(1, int(sqrt($count) / 2))}]
  set height [expr {max(1.0, double($high - $low + 1) / $bands)}]
  set order {}
  for {set band 0} {$band < $bands} {incr band} { set members($band) {} }
  foreach point $points {
    set band [expr {min($bands - 1, int(([lindex $point 2] - $low) / $height))}]
    lappend members($band) $point
  }
  # within a band the flops behind one gate shift one after another, at the mean x of the gate's
  # flops in that band, because neighbours behind different gates see the skew between two gated
  # branches on every shift and each such pair needs hold buffers on its scan input
  for {set band 0} {$band < $bands} {incr band} {
    set sums [dict create]
    set sizes [dict create]
    foreach point $members($band) {
      dict incr sums [lindex $point 3] [lindex $point 1]
      dict incr sizes [lindex $point 3]
    }
    set keyed [lmap point $members($band) {
      set group [lindex $point 3]
      list [lindex $point 0] [expr {[dict get $sums $group] / [dict get $sizes $group]}] [lindex $point 1]
    }]
    set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
    foreach point [lsort -integer $direction -index 1 [lsort -integer $direction -index 2 $keyed]] {
      lappend order [lindex $point 0]
    }
  }
  return $order
}

set chains {}
set chain 0
foreach domain $scan_chain_order {
  if {![dict exists $domains $domain]} {
    error "scan stitch: no flops on $domain"
  }
  set count [expr {$domain eq "core_clk" ? $scan_core_chains : 1}]
  set flops [lsort -integer -index 1 [lmap inst [dict get $domains $domain] { list $inst [lindex [location $inst] 0] }]]
  set total [llength $flops]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set members [lmap entry [lrange $flops $first $last] { lindex $entry 0 }]
    lappend chains [list $chain $domain [serpentine $members]]
    incr chain
  }
}
set ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*}]]
if {$chain != $ports} {
  error "scan stitch: $chain chains for $ports scan ports"
}

# no chain ends on a synchronizer stage, whose output must reach only the next stage
set fixed {}
foreach entry $chains {
  lassign $entry chain domain order
  set end [expr {[llength $order] - 1}]
  set position $end
  while {$position >= 0 && [regexp $scan_sync_stage [[lindex $order $position] getName]]} {
    incr position -1
  }
  if {$position < 0} { error "scan stitch: chain $chain holds only synchronizer stages" }
  if {$position != $end} {
    set keep [lindex $order $position]
    set order [lreplace $order $position $position]
    lappend order $keep
  }
  lappend fixed [list $chain $domain $order]
}
set chains $fixed

# stitch
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set list_file [open $stage_dir/scan_chains.txt w]
puts $list_file "# chain domain position flop; SDFH holds only QN, so every flop inverts the shifted data"
foreach entry $chains {
  lassign $entry chain domain order
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_q_${chain}_$position"]
      [$inst findITerm QN] connect $net
    }
    puts $list_file "$chain $domain $position [$inst getName]"
    incr position
  }

  # the chain end reaches its port through a buffer of its own, since the last flop's
  # net may already drive a port; the constant that held the port is removed
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIELO* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "scan_out_$chain"]
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  lassign [[lindex $order end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan stitch: chain $chain on $domain, [llength $order] flops"
}
close $list_file

# the tie of the unstitched scan inputs goes
set unstitched [$block findNet scan_si_unstitched]
if {$unstitched ne "NULL"} {
  foreach iterm [$unstitched getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "TIELOx1_ASAP7_75t_L"} {
      error "scan stitch: [$inst getName] still has its scan input tied"
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $unstitched
}
global_connect

write_db $stage_dir/3_2_scan_stitch.odb
write_def $stage_dir/3_2_scan_stitch.def

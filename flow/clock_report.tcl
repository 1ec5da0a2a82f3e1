source flow/settings.tcl
source flow/libs_corners.tcl
set started [clock seconds]

# database, report and plan
set database $::env(BUILD)/final/$design.odb
if {[info exists ::env(DATABASE)]} { set database $::env(DATABASE) }
set report_file [file join [file dirname $database] clock_report.txt]
if {[info exists ::env(CLOCK_REPORT)]} { set report_file $::env(CLOCK_REPORT) }
set schedule_file [file join [file dirname $report_file] skew_schedule.rst]
if {[info exists ::env(SKEW_SCHEDULE)]} { set schedule_file $::env(SKEW_SCHEDULE) }
# a plan given in the environment replaces the settings, so that a wrong plan can be held against a layout
if {[info exists ::env(SCHEDULE_PLANNED)]} { set schedule_planned $::env(SCHEDULE_PLANNED) }
set_thread_count $threads
file delete $report_file $schedule_file
if {![file isfile $database]} { error "clock report: no database at $database" }

read_db $database
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]
set corners [lmap scene [get_scenes] { get_name $scene }]
set process {slow SS fast FF}
foreach corner $corners {
  if {![dict exists $schedule_planned $corner]} { error "clock report: no planned offset for $corner in {$schedule_planned}" }
}

# parasitics
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} { incr wired }
}
if {$wired} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set parasitics "extracted from the routing"
} else {
  # the tree was built with clock wires estimated on M5
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from the placement, with clock wires on M5"
}

set lines {}
set failures {}
proc line {{text ""}} { lappend ::lines [string trimright $text] }
proc miss {text} { lappend ::failures $text }
proc verdict {ok} { expr {$ok ? "met" : "MISSED"} }
proc label {corner} {
  if {[dict exists $::process $corner]} { return "$corner ([dict get $::process $corner])" }
  return $corner
}
proc progress {text} { puts "clock report: $text at [expr {[clock seconds] - $::started}] s" }

# arrivals
# the arrival at a pin is midway between the early and late arrival of the rising edge
proc arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head [string first "($clock ^) r " $text]
  if {$head < 0 || [scan [string range $text [expr {$head + [string length $clock] + 6}] end] %f:%f early late] != 2} {
    error "clock report: no rising arrival of $clock at $pin in $corner"
  }
  expr {($early + $late) / 2.0}
}

# macros are told by their LEF class, because the timer does not mark these register files as macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macros [get_full_name [get_cells [$inst getName]]] $inst }
}
proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[dict exists $::macros [get_full_name [get_property $pin instance]]]} continue
    lappend pins [get_full_name $pin]
  }
  if {![llength $pins]} { error "clock report: no registers on $clock" }
  return $pins
}
proc arrivals {pins clock corner} {
  set times {}
  foreach pin $pins { dict set times $pin [arrival $pin $clock $corner] }
  return $times
}
proc spread {times} {
  set total 0.0
  set earliest {}
  set latest {}
  dict for {pin time} $times {
    set total [expr {$total + $time}]
    if {$earliest eq "" || $time < [lindex $earliest 0]} { set earliest [list $time $pin] }
    if {$latest eq "" || $time > [lindex $latest 0]} { set latest [list $time $pin] }
  }
  list [expr {$total / [dict size $times]}] $earliest $latest
}
set core_pins [register_pins core_clk]
foreach corner $corners {
  set core_times($corner) [arrivals $core_pins core_clk $corner]
  set core_mean($corner) [lindex [spread $core_times($corner)] 0]
}
progress "register arrivals"

line "Clock report of $database"
line
line "Parasitics are $parasitics."
line "An arrival is midway between the early and late arrival of the rising clock"
line "edge at a pin, with the derates of the func constraints, in ps. The mean"
line "register arrival of a clock counts the clock pins of its registers and leaves"
line "out the macros."

# scheduled endpoints
# every macro clock pin that core_clk reaches is scheduled, and a macro clock pin that no clock reaches is a fault
set endpoints {}
set domains {}
set unclocked {}
dict for {name inst} $macros {
  foreach pin [get_pins -of_objects [get_cells $name] -filter is_clock] {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {![llength $clocks]} { lappend unclocked [get_full_name $pin] }
    if {"core_clk" ni $clocks} continue
    set driver "none"
    set net [[$inst findITerm [get_property [get_property $pin liberty_port] name]] getNet]
    if {$net ne "NULL"} {
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} { set driver [string map {\\ {}} [[$load getInst] getName]] }
      }
    }
    dict set endpoints [get_full_name $pin] $driver
    dict set domains [get_full_name $pin] [join [lsort $clocks] ,]
  }
}
if {![dict size $endpoints]} { error "clock report: no macro clock pin on core_clk" }
set endpoints [lsort -dictionary -stride 2 -index 0 $endpoints]
set endpoint_width [tcl::mathfunc::max 8 {*}[lmap pin [dict keys $endpoints] { string length $pin }]]
set driver_width [tcl::mathfunc::max 6 {*}[lmap driver [dict values $endpoints] { string length $driver }]]
set domain_width [tcl::mathfunc::max 6 {*}[lmap domain [dict values $domains] { string length $domain }]]

line
line "Skew schedule"
line
line "An offset is the arrival at the endpoint less the mean register arrival of"
line "core_clk at the same corner. Each realized offset must lie within 15 ps of its"
line "plan, and no plan may lie beyond 100 ps either way."
line
set heading [format "%-*s  %-*s  %-*s" $endpoint_width "" $domain_width "" $driver_width ""]
foreach corner $corners { append heading [format "  %-24s" [label $corner]] }
line $heading
set heading [format "%-*s  %-*s  %-*s" $endpoint_width endpoint $domain_width domain $driver_width driver]
foreach corner $corners { append heading [format "  %7s %8s %7s" planned realized error] }
line "$heading  result"
set schedule_met 0
set schedule_rows {}
foreach corner $corners { set worst_error($corner) 0.0 }
dict for {pin driver} $endpoints {
  set row [format "%-*s  %-*s  %-*s" $endpoint_width $pin $domain_width [dict get $domains $pin] $driver_width $driver]
  set planned_row {}
  set realized_row {}
  set error_row {}
  set ok 1
  foreach corner $corners {
    set planned [dict get $schedule_planned $corner]
    set realized [expr {[arrival $pin core_clk $corner] - $core_mean($corner)}]
    set error [expr {$realized - $planned}]
    append row [format "  %7s %8.1f %7.1f" $planned $realized $error]
    lappend planned_row $planned
    lappend realized_row [format %.1f $realized]
    lappend error_row [format %.1f $error]
    if {abs($error) > abs($worst_error($corner))} { set worst_error($corner) $error }
    if {abs($error) > 15} {
      miss [format "%s is %+.1f ps off its plan at %s" $pin $error $corner]
      set ok 0
    }
    if {abs($planned) > 100} {
      miss "$pin is planned at $planned ps at $corner, beyond 100 ps"
      set ok 0
    }
  }
  line "$row  [verdict $ok]"
  incr schedule_met $ok
  set slash [string last / $pin]
  lappend schedule_rows [list [string range $pin 0 [expr {$slash - 1}]] [string range $pin [expr {$slash + 1}] end] \
    [dict get $domains $pin] {*}$planned_row {*}$realized_row {*}$error_row [expr {$ok ? "yes" : "no"}]]
}
foreach pin $unclocked { miss "macro clock pin $pin has no clock" }
line
line "$schedule_met of [dict size $endpoints] scheduled endpoints meet their plan."
if {[llength $unclocked]} { line "[llength $unclocked] macro clock pins have no clock." }
progress "skew schedule"

# hold buffers
# the repair names every buffer that it adds for hold hold<N>
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set hold_area 0.0
set hold_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} continue
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_cells [$master getName]
  }
}
set hold_count [tcl::mathop::+ 0 {*}[dict values $hold_cells]]
set hold_share [expr {100.0 * $hold_area / $cell_area}]
if {!$hold_count} { miss "no cell is named hold<N>, so the hold repair added none or named them otherwise" }
if {$hold_share >= 7.0} { miss [format "hold buffers take %.2f%% of the standard-cell area" $hold_share] }

line
line "Hold buffers"
line
line "The share is the area of the hold buffers over that of all standard cells,"
line "from the cell outlines. Taps and fill are left out of both, and so are the"
line "macros. The share must stay under 7%."
line
line [format "%-24s %7s %10s" cell count "area, um2"]
set hold_rows {}
foreach {name count} [lsort -stride 2 -index 0 $hold_cells] {
  set master [[ord::get_db] findMaster $name]
  set area [expr {$count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  line [format "%-24s %7d %10.1f" $name $count $area]
  lappend hold_rows [list $name $count [format %.1f $area]]
}
line [format "%-24s %7d %10.1f" "hold buffers" $hold_count $hold_area]
line [format "%-24s %7d %10.1f" "standard cells" $cell_count $cell_area]
line [format "%-24s %7d %10.1f" "macros, not counted" [dict size $macros] $macro_area]
line
line [format "Hold buffer share: %.2f%%, %s." $hold_share [verdict [expr {$hold_count && $hold_share < 7.0}]]]
progress "hold buffers"

# insertion and skew
line
line "Insertion delay and skew"
line
line "Insertion is the latest register arrival, and skew the latest less the earliest."
line "On core_clk the limits are 380 ps and 60 ps, and the scheduled endpoints are"
line "left out. The tile and register clocks have no limit."
line
line [format "%-9s %-10s %9s %7s %8s %9s %6s %7s  %-7s %s" clock corner registers mean earliest insertion skew limits result "latest register"]
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  set pins $core_pins
  if {$clock ne "core_clk"} { set pins [register_pins $clock] }
  foreach corner $corners {
    if {$clock eq "core_clk"} {
      set times $core_times($corner)
    } else {
      set times [arrivals $pins $clock $corner]
    }
    lassign [spread $times] mean earliest latest
    set insertion [lindex $latest 0]
    set skew [expr {$insertion - [lindex $earliest 0]}]
    if {$clock eq "core_clk"} {
      set limits "380/60"
      set result [verdict [expr {$insertion <= 380 && $skew <= 60}]]
      if {$insertion > 380} { miss [format "core_clk insertion is %.1f ps at %s" $insertion $corner] }
      if {$skew > 60} { miss [format "core_clk skew is %.1f ps at %s" $skew $corner] }
    } else {
      set limits "none"
      set result ""
    }
    line [format "%-9s %-10s %9d %7.1f %8.1f %9.1f %6.1f %7s  %-7s %s" $clock [label $corner] [llength $pins] $mean [lindex $earliest 0] $insertion $skew $limits $result [lindex $latest 1]]
  }
}
progress "insertion and skew"

# port registers
# these are the core_clk registers on paths that start or end at a port timed by core_clk
proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} { return "" }
  get_name $clock
}
proc register_clock_pin {pin} {
  set inst [get_property $pin instance]
  if {$inst eq "" || [dict exists $::macros [get_full_name $inst]] || ![get_property $inst is_sequential]} { return "" }
  set clock_pins [get_pins -of_objects $inst -filter is_register_clock]
  if {[llength $clock_pins] != 1} { return "" }
  get_full_name [lindex $clock_pins 0]
}
set port_registers {}
foreach {option ports side} [list -from [all_inputs] endpoint -to [all_outputs] startpoint] {
  foreach end [find_timing_paths $option $ports -path_delay max -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    if {[clock_name [get_property $end startpoint_clock]] ne "core_clk"} continue
    if {[clock_name [get_property $end endpoint_clock]] ne "core_clk"} continue
    set pin [register_clock_pin [get_property $end $side]]
    if {$pin ne ""} { dict set port_registers $pin 1 }
  }
}
if {![dict size $port_registers]} { error "clock report: no register on a port path of core_clk" }
set worst {0.0 "" ""}
set beyond 0
foreach pin [dict keys $port_registers] {
  set far 0.0
  foreach corner $corners {
    set offset [expr {[dict get $core_times($corner) $pin] - $core_mean($corner)}]
    set far [expr {max($far, abs($offset))}]
    if {abs($offset) > abs([lindex $worst 0])} { set worst [list $offset $pin $corner] }
  }
  if {$far > 30} { incr beyond }
}

line
line "Port registers"
line
line "The specification keeps the core_clk registers on port paths within 30 ps of"
line "the mean register arrival at every corner. Sign-off judges this, so the figures"
line "are given here without a verdict."
line
line [format "Port registers of core_clk: %d, of which %d lie beyond 30 ps at some corner." [dict size $port_registers] $beyond]
line [format "Farthest from the mean: %s, %+.1f ps at %s." [lindex $worst 1] [lindex $worst 0] [label [lindex $worst 2]]]
progress "port registers"

# clock tree pins
# the tree is walked from each clock source through every cell that is neither a register nor a macro
set classes {}
set tree_pins {}
set pending {}
set visited {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "clock report: clock source [get_full_name $source] is no connected port" }
    lappend pending [$port getNet]
  }
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set master [$inst getMaster]
    set name [string map {\\ {}} "[$inst getName]/[[$load getMTerm] getName]"]
    if {![dict exists $classes [$master getName]]} {
      set sink [expr {[$master isBlock] || [get_property [get_cells [$inst getName]] is_sequential]}]
      dict set classes [$master getName] $sink
    }
    if {[dict get $classes [$master getName]]} {
      dict set tree_pins $name sink
      continue
    }
    dict set tree_pins $name tree
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        dict set tree_pins [string map {\\ {}} "[$inst getName]/[[$pin getMTerm] getName]"] tree
        lappend pending [$pin getNet]
      }
    }
  }
}
set sink_count [llength [lsearch -all -exact [dict values $tree_pins] sink]]
if {!$sink_count} { error "clock report: no clock pin is reached from the clock sources" }
progress "clock tree walk"

# clock slew limit
# a limit can stand in the constraints of either mode, but only the func mode is timed here
set slew_limits {}
foreach mode {func shift} {
  set file [open constraints/$mode.sdc]
  foreach text [split [read $file] \n] {
    if {![regexp {^\s*set_max_transition\s.*-clock_path} $text]} continue
    if {![regexp {\s(-?[0-9]+(\.[0-9]*)?)(\s|$)} $text -> value]} { error "clock report: no value in '$text' in the $mode constraints" }
    dict lappend slew_limits $mode $value
  }
  close $file
}
set limit ""
if {[dict exists $slew_limits func]} { set limit [tcl::mathfunc::min {*}[dict get $slew_limits func]] }
if {[dict exists $slew_limits shift]} { miss "the shift constraints limit the clock-path slew, which this report does not time" }

# slews at one corner
# a single report of every pin's slew is used, because a report for each tree pin takes minutes
proc slew {pin corner} {
  with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
  if {![regexp {\^ (-?[0-9.]+):(-?[0-9.]+) v (-?[0-9.]+):(-?[0-9.]+)} $text -> rise_min rise_max fall_min fall_max]} {
    error "clock report: no slew at $pin in $corner"
  }
  expr {max($rise_max, $fall_max)}
}
proc corner_slews {pins corner} {
  with_output_to_variable text [list report_check_types -max_slew -scenes $corner -max_count 100000000 -digits 3]
  set slews {}
  foreach row [split $text \n] {
    if {![regexp {^(\S+) +[-0-9.]+ +([-0-9.]+) +[-0-9.]+ \(} $row -> pin time]} continue
    if {![dict exists $pins $pin]} continue
    if {![dict exists $slews $pin] || $time > [dict get $slews $pin]} { dict set slews $pin $time }
  }
  dict for {pin kind} $pins {
    if {![dict exists $slews $pin]} { dict set slews $pin [slew $pin $corner] }
  }
  return $slews
}

line
line "Clock slew"
line
if {$limit ne ""} {
  line "The func constraints limit the slew on clock paths to $limit ps."
} else {
  line "The constraints set no limit on the clock-path slew (set_max_transition"
  line "-clock_path), so the largest slews are given without one."
}
line [format "The clock trees have %d pins, of which %d are clock pins of registers and macros." [dict size $tree_pins] $sink_count]
line
line [format "%-10s %7s  %-56s %7s  %s" corner slew "slowest pin" slew "slowest clock pin"]
foreach corner $corners {
  set worst {-1.0 ""}
  set worst_sink {-1.0 ""}
  set over 0
  dict for {pin time} [corner_slews $tree_pins $corner] {
    if {$time > [lindex $worst 0]} { set worst [list $time $pin] }
    if {[dict get $tree_pins $pin] eq "sink" && $time > [lindex $worst_sink 0]} { set worst_sink [list $time $pin] }
    if {$limit ne "" && $time > $limit} {
      incr over
      if {$over <= 20} { miss [format "slew is %.1f ps at %s at %s" $time $pin $corner] }
    }
  }
  if {$over > 20} { miss "[expr {$over - 20}] more pins are over the slew limit at $corner" }
  line [format "%-10s %7.1f  %-56s %7.1f  %s" [label $corner] {*}$worst {*}$worst_sink]
}
progress "clock slew"

# result
line
line "Result"
line
if {[llength $failures]} {
  line "[llength $failures] targets are missed:"
  foreach failure $failures { line "  $failure" }
} else {
  line "Every target is met."
}
line [format "The report took %d s." [expr {[clock seconds] - $started}]]
set file [open $report_file w]
puts $file [join $lines \n]
close $file

# skew schedule table
# the table names its database from the build folder and holds no time, so that two reports of one layout write the same file
proc table {header rows} {
  set widths [lmap cell $header { string length $cell }]
  foreach row $rows {
    set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set text [list $rule [string trimright [join [lmap width $widths cell $header { format %-*s $width $cell }] "  "]] $rule]
  foreach row $rows {
    lappend text [string trimright [join [lmap width $widths cell $row { format %-*s $width $cell }] "  "]]
  }
  lappend text $rule
}
proc corner_name {corner} {
  if {[dict exists $::process $corner]} { return [dict get $::process $corner] }
  return $corner
}
set build_dir [file dirname [file normalize [file join $::env(BUILD) final]]]
set database_name [file normalize $database]
if {[string first $build_dir/ $database_name] == 0} {
  set database_name "[string range $database_name [string length $build_dir/] end] of the build folder"
}
set title "Skew schedule of the final layout"
set header {Instance Pin Domain}
foreach kind {Planned Realized Error} {
  foreach corner $corners { lappend header "$kind [corner_name $corner]" }
}
lappend header Met
set worst_text [join [lmap corner $corners { format "%+.1f ps at %s" $worst_error($corner) [corner_name $corner] }] " and "]
set schedule_lines [list \
  ".. Generated by the clock report (flow/clock_report.tcl) from $database_name. Do not edit by hand." \
  "" $title [string repeat = [string length $title]] "" \
  "The figures are read from the layout $database_name, with parasitics $parasitics." \
  "An arrival is midway between the early and late arrival of the rising clock edge at a pin, with the derates of the func constraints." \
  "An offset is the arrival at the endpoint less the mean register arrival of core_clk at the same corner, in ps." \
  "An endpoint meets its plan when every realized offset lies within 15 ps of the plan and no plan lies beyond 100 ps either way." \
  "" "Scheduled endpoints" "-------------------" ""]
lappend schedule_lines {*}[table $header $schedule_rows] ""
lappend schedule_lines "$schedule_met of [dict size $endpoints] endpoints meet their plan. The largest errors are $worst_text."
if {[llength $unclocked]} {
  lappend schedule_lines "" "These macro clock pins have no clock: [join $unclocked {, }]."
}
lappend schedule_lines "" "Hold buffers" "------------" "" \
  "The share is the area of the hold buffers over that of all standard cells, from the cell outlines." \
  "Taps, fill and macros are left out, and the share must stay under 7%." ""
set hold_table $hold_rows
lappend hold_table [list "hold buffers" $hold_count [format %.1f $hold_area]]
lappend hold_table [list "standard cells" $cell_count [format %.1f $cell_area]]
lappend schedule_lines {*}[table {Cell Count {Area (um2)}} $hold_table] ""
lappend schedule_lines [format "The hold buffers take %.2f%% of the standard-cell area, %s." \
  $hold_share [expr {$hold_count && $hold_share < 7.0 ? "which meets the limit" : "which misses the limit"}]]
set file [open $schedule_file w]
puts $file [join $schedule_lines \n]
close $file

puts "clock report: written to $report_file"
puts "clock report: skew schedule table written to $schedule_file"
foreach failure $failures { puts "clock report: missed: $failure" }
puts [format "clock report: %d of %d endpoints on plan, hold buffers %.2f%%, %d targets missed" $schedule_met [dict size $endpoints] $hold_share [llength $failures]]
if {[llength $failures]} { exit 1 }

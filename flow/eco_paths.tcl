source flow/settings.tcl
set_thread_count $threads

# slack at the registers that the ECO rewired, on one layout in one mode at one corner
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set pvt [dict get {slow SS typical TT fast FF} $corner]
source flow/corner_libs.tcl
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
source $platform/setRC.tcl
read_spef $::env(PATHS_SPEF)
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

set registers {}
set patch [open $::env(PATHS_PATCH)]
foreach line [split [read $patch] "\n"] {
  if {[lindex $line 0] eq "pin" && ![string match spare_* [lindex $line 1]]} { lappend registers [lindex $line 1] }
}
close $patch
if {![llength $registers]} { error "eco paths: the patch rewires no register" }

set report [open $::env(PATHS_OUT) w]
foreach register $registers {
  set pin [get_pins "[string map {[ \\[ ] \\]} $register]/D"]
  if {![llength $pin]} { error "eco paths: no pin $register/D" }
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -to $pin -group_path_count 1] 0]
    if {$path eq ""} {
      puts $report "$mode $corner $delay $register unconstrained"
      continue
    }
    puts $report [format "%s %s %s %s %.1f from %s" $mode $corner $delay $register [get_property $path slack] \
      [get_full_name [get_property $path startpoint]]]
  }
}
close $report

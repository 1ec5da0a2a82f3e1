source flow/settings.tcl
source flow/libs_corners.tcl
set build $::env(BUILD)
set stage_dir $build/eco
file mkdir $stage_dir
set_thread_count $threads
read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set block [ord::get_db_block]

# names in the database escape their brackets
proc eco_find {kind name} {
  global block
  set escaped [string map {[ \\[ ] \\]} $name]
  set found [$block find$kind $escaped]
  if {$found eq "NULL"} { set found [$block find$kind $name] }
  if {$found eq "NULL"} { error "eco apply: no [string tolower $kind] $name" }
  return $found
}

# cells of the base, to show that none moved or changed
proc eco_cells {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set cells_before [eco_cells]

# patch
# a pin leaves its net, a spare's tie net or a register's old data net, and joins the patch net;
# a net that lost a pin is routed again from nothing, since its old wire still reaches that pin,
# and a net that only gained one keeps its wire and gets a branch
global_route -start_incremental
set patch [open $::env(ECO_PATCH)]
set lines [split [read $patch] "\n"]
close $patch
set created 0
set moved 0
set lost [dict create]
set gained [dict create]
set kept {}
foreach line $lines {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line " "]
  switch [lindex $fields 0] {
    net {
      if {[$block findNet [lindex $fields 1]] ne "NULL"} { error "eco apply: net [lindex $fields 1] exists in the base" }
      odb::dbNet_create $block [lindex $fields 1]
      incr created
    }
    pin {
      lassign $fields kind instance pin name
      set inst [eco_find Inst $instance]
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { error "eco apply: no pin $pin on $instance" }
      set old [$iterm getNet]
      set net [eco_find Net $name]
      # the spares and their tie nets are dont_touch, and are so again once routed
      foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
          $object setDoNotTouch 0
          lappend kept $object
        }
      }
      if {$old ne "NULL"} {
        dict set lost [$old getName] $old
        $iterm disconnect
      }
      $iterm connect $net
      dict set gained [$net getName] $net
      incr moved
    }
    default { error "eco apply: unread patch line '$line'" }
  }
}
dict for {name net} $lost {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set branched [llength [lmap name [dict keys $gained] {if {[dict exists $lost $name]} continue; set name}]]
puts "eco apply: $created nets made, $moved pins moved, [dict size $lost] nets routed again, $branched nets given a branch"
global_route -end_incremental

# the router may move a sound wire to make way for a new one, so every net that the patch leaves
# alone is dont_touch while it routes
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  if {[dict exists $lost [$net getName]] || [dict exists $gained [$net getName]]} continue
  $net setDoNotTouch 1
  lappend held $net
}
puts "eco apply: [llength $held] other nets held while routing"
detailed_route -output_drc $stage_dir/7_1_eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $stage_dir/antenna.rpt
foreach object [lsort -unique $kept] { $object setDoNotTouch 1 }
foreach net $held { $net setDoNotTouch 0 }

# nothing of the base may have moved
set cells_after [eco_cells]
if {$cells_after ne $cells_before} {
  set changed 0
  foreach before $cells_before after $cells_after {
    if {$before ne $after} { incr changed; if {$changed <= 10} { puts "eco apply: changed $before -> $after" } }
  }
  error "eco apply: $changed cells of the base moved, changed or were added"
}
puts "eco apply: [llength $cells_after] cells, none added, moved or changed"

write_db $stage_dir/7_1_eco_route.odb
write_def $stage_dir/7_1_eco_route.def

source flow/settings.tcl
set build $::env(BUILD)
set stage_dir $build/final
set_thread_count $threads
read_db $stage_dir/$design.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set origin_x [$die xMin]
set origin_y [$die yMin]

# obstructed layers: the cells' first metal up to the top signal layer
set top_level [[$tech findLayer [lindex [split $routing_layers -] 1]] getRoutingLevel]
set obstructed {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} { lappend obstructed [$layer getName] }
}

proc rect_text {rect} {
  lassign $rect x0 y0 x1 y1
  format "RECT %.3f %.3f %.3f %.3f ;" \
    [expr {double($x0 - $::origin_x) / $::micron}] [expr {double($y0 - $::origin_y) / $::micron}] \
    [expr {double($x1 - $::origin_x) / $::micron}] [expr {double($y1 - $::origin_y) / $::micron}]
}

# the parts of a rectangle outside another one
proc rect_minus {rect cut} {
  lassign $rect x0 y0 x1 y1
  lassign $cut u0 v0 u1 v1
  if {$u0 >= $x1 || $u1 <= $x0 || $v0 >= $y1 || $v1 <= $y0} { return [list $rect] }
  set parts {}
  if {$v0 > $y0} { lappend parts [list $x0 $y0 $x1 $v0] }
  if {$v1 < $y1} { lappend parts [list $x0 $v1 $x1 $y1] }
  set low [expr {max($y0, $v0)}]
  set high [expr {min($y1, $v1)}]
  if {$u0 > $x0} { lappend parts [list $x0 $low $u0 $high] }
  if {$u1 < $x1} { lappend parts [list $u1 $low $x1 $high] }
  return $parts
}

proc box_rect {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }

# pins as placed
set pins {}
set pin_shapes {}
foreach bterm [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getBTerms]] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      lappend shapes $layer [box_rect $box]
      dict lappend pin_shapes $layer [box_rect $box]
    }
  }
  lappend pins [$bterm getName] [$bterm getIoType] [$bterm getSigType] $shapes
}

# metal between the core and the die edge: wires, vias and supply rails that leave the core
set core_rect [box_rect $core]
set margin {}
proc add_margin {layer rect} {
  if {$layer ni $::obstructed} return
  foreach part [rect_minus $rect $::core_rect] { dict lappend ::margin $layer $part }
}
proc add_via {via origin_x origin_y} {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    add_margin [$layer getName] [list [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
      [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
  }
}
proc add_via_shape {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} { set via [$shape getBlockVia] }
  set bounds [$via getBBox]
  add_via $via [expr {[$shape xMin] - [$bounds xMin]}] [expr {[$shape yMin] - [$bounds yMin]}]
}
lassign $core_rect core_x0 core_y0 core_x1 core_y1
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} { add_via_shape $box } else { add_margin [[$box getTechLayer] getName] [box_rect $box] }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set bounds [$wire getBBox]
  if {[$bounds xMin] >= $core_x0 && [$bounds yMin] >= $core_y0 && [$bounds xMax] <= $core_x1 && [$bounds yMax] <= $core_y1} continue
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} { add_via_shape $shape } else { add_margin [[$shape getTechLayer] getName] [box_rect $shape] }
  }
}

# the pins stay open: their own wires are cut back to the pin's edge
set obstructions {}
foreach layer $obstructed {
  set parts [expr {[dict exists $margin $layer] ? [lsort -unique [dict get $margin $layer]] : {}}]
  if {[dict exists $pin_shapes $layer]} {
    foreach cut [dict get $pin_shapes $layer] {
      set kept {}
      foreach part $parts { lappend kept {*}[rect_minus $part $cut] }
      set parts $kept
    }
  }
  dict set obstructions $layer [linsert $parts 0 $core_rect]
}

set lef [open $stage_dir/$design.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS $micron ;\nEND UNITS\n"
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;" [expr {double([$die dx]) / $micron}] [expr {double([$die dy]) / $micron}]]
foreach {name direction use shapes} $pins {
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  set last ""
  foreach {layer rect} $shapes {
    if {$layer ne $last} { puts $lef "      LAYER $layer ;" }
    puts $lef "        [rect_text $rect]"
    set last $layer
  }
  puts $lef "    END"
  puts $lef "  END $name"
}
puts $lef "  OBS"
set count 0
dict for {layer rects} $obstructions {
  puts $lef "    LAYER $layer ;"
  foreach rect $rects {
    puts $lef "      [rect_text $rect]"
    incr count
  }
}
puts $lef "  END"
puts $lef "END $design\n\nEND LIBRARY"
close $lef
puts "abstract: [expr {[llength $pins] / 4}] pins, $count obstructions on [join $obstructed {, }], $stage_dir/$design.lef"

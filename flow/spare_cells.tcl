# units by instance name
set spare_units {
  lane {g_lane\[\d+\]\.u_lane\.}
  pool {g_lane\[\d+\]\.u_pool\.}
  egress {g_client\[\d+\]\.u_egress\.}
  reg_engine {u_reg_engine\.}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bin [expr {round($spare_bin_size * $dbu)}]

# rows and sites
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_base [tcl::mathfunc::min {*}[lmap row $rows {lindex [$row getOrigin] 1}]]
set site_base [tcl::mathfunc::min {*}[lmap row $rows {lindex [$row getOrigin] 0}]]
set row_segments [dict create]
set row_orient [dict create]
foreach row $rows {
  lassign [$row getOrigin] x y
  set index [expr {($y - $row_base) / $row_height}]
  dict lappend row_segments $index [list $x [expr {$x + [$row getSiteCount] * $site_width}]]
  dict set row_orient $index [$row getOrient]
}

# cells in each row, in buckets of 5 um, for the free space near a cluster
set bucket [expr {5 * $dbu}]
proc spare_occupy {row low high} {
  global occupied bucket
  for {set column [expr {$low / $bucket}]} {$column <= ($high - 1) / $bucket} {incr column} {
    lappend occupied($row,$column) [list $low $high]
  }
}

# named cells of each unit, by bin
set standard_cells 0
set unit_cells [dict create]
set bin_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  incr standard_cells
  set box [$inst getBBox]
  spare_occupy [expr {int(round(([$box yMin] - $row_base) / double($row_height)))}] [$box xMin] [$box xMax]
  set name [string map {\\ {}} [$inst getName]]
  foreach {unit pattern} $spare_units {
    if {![regexp $pattern $name]} continue
    lassign [$inst getLocation] x y
    set column [expr {($x - [$core xMin]) / $bin}]
    set row [expr {($y - [$core yMin]) / $bin}]
    dict lappend bin_cells $column,$row $unit [list $x $y]
    dict incr unit_cells $unit
    break
  }
}

# each bin goes to the unit with most cells in it
set unit_bins [dict create]
dict for {key cells} $bin_cells {
  set counts [dict create]
  foreach {unit point} $cells { dict incr counts $unit }
  set owner [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set points {}
  foreach {unit point} $cells { if {$unit eq $owner} { lappend points $point } }
  lassign [split $key ,] column row
  dict lappend unit_bins $owner [list $column $row $points]
}
foreach unit [dict keys $spare_units] {
  if {![dict exists $unit_bins $unit]} { error "spare cells: unit $unit has no placed cells" }
}

# clusters in proportion to the units' cells, largest remainders first
set gates [llength $spare_cells]
set clusters [expr {max(1, round($spare_share * $standard_cells / double($gates)))}]
set named [tcl::mathop::+ {*}[dict values $unit_cells]]
set unit_clusters [dict create]
set remainders {}
foreach unit [dict keys $spare_units] {
  set quota [expr {$clusters * [dict get $unit_cells $unit] / double($named)}]
  dict set unit_clusters $unit [expr {int($quota)}]
  lappend remainders $unit [expr {$quota - int($quota)}]
}
set extra [expr {$clusters - [tcl::mathop::+ {*}[dict values $unit_clusters]]}]
foreach {unit remainder} [lrange [lsort -stride 2 -index 1 -real -decreasing $remainders] 0 [expr {2 * $extra - 1}]] {
  dict incr unit_clusters $unit
}

# masters and their pins
set tie_master [[ord::get_db] findMaster $spare_tie_cell]
if {$tie_master eq "NULL"} { error "spare cells: no master $spare_tie_cell" }
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} { set tie_pin [$mterm getName] }
}
foreach cell [lsort -unique $spare_cells] {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { error "spare cells: no master $cell" }
  set inputs($cell) {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { lappend inputs($cell) [$mterm getName] }
  }
}

# clusters spread evenly over each unit's bins, taken row by row in serpentine order
set crowded 0
set spare_types [dict create]
set spare_regions [dict create]
foreach unit [dict keys $spare_units] {
  set order {}
  foreach entry [dict get $unit_bins $unit] {
    lassign $entry column row points
    set step [expr {$row % 2 ? 99999 - $column : $column}]
    lappend order [list [expr {$row * 100000 + $step}] $column $row $points]
  }
  set order [lsort -integer -index 0 $order]
  set count [llength $order]
  set wanted [dict get $unit_clusters $unit]
  set sites {}
  for {set index 0} {$index < $count} {incr index} {
    set here [expr {int(floor(($index + 1) * $wanted / double($count) + 0.5)) - int(floor($index * $wanted / double($count) + 0.5))}]
    if {$here == 0} continue

    # several clusters in one bin split its cells by x
    set points [lsort -integer -index 0 [lindex $order $index 3]]
    set size [llength $points]
    for {set part 0} {$part < $here} {incr part} {
      set chunk [lrange $points [expr {$part * $size / $here}] [expr {($part + 1) * $size / $here - 1}]]
      set sum_x 0
      set sum_y 0
      foreach point $chunk {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      lappend sites [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]
    }
  }

  set columns [lmap entry $order {lindex $entry 1}]
  set bin_rows [lmap entry $order {lindex $entry 2}]
  dict set spare_regions $unit [list $count [format "%.0f %.0f %.0f %.0f" \
    [expr {([$core xMin] + [tcl::mathfunc::min {*}$columns] * $bin) / double($dbu)}] \
    [expr {([$core yMin] + [tcl::mathfunc::min {*}$bin_rows] * $bin) / double($dbu)}] \
    [expr {min([$core xMax], [$core xMin] + ([tcl::mathfunc::max {*}$columns] + 1) * $bin) / double($dbu)}] \
    [expr {min([$core yMax], [$core yMin] + ([tcl::mathfunc::max {*}$bin_rows] + 1) * $bin) / double($dbu)}]]]

  set cluster 0
  dict set spare_types $unit [dict create]
  foreach {x y} $sites {
    set prefix spare_${unit}_$cluster
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm $tie_pin] connect $low
    set gate 0
    set members [list $tie]
    foreach cell $spare_cells {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${prefix}_[incr gate]]
      foreach pin $inputs($cell) { [$inst findITerm $pin] connect $low }
      lappend members $inst
    }

    # free space of the global placement within 8 rows and 4 um of the site
    set site_row [expr {int(round(($y - $row_base) / double($row_height)))}]
    set low_x [expr {$x - 4 * $dbu}]
    set high_x [expr {$x + 4 * $dbu}]
    set free {}
    for {set row [expr {$site_row - 8}]} {$row <= $site_row + 8} {incr row} {
      if {![dict exists $row_segments $row]} continue
      set occupants {}
      for {set column [expr {$low_x / $bucket}]} {$column <= $high_x / $bucket} {incr column} {
        if {[info exists occupied($row,$column)]} { lappend occupants {*}$occupied($row,$column) }
      }
      set occupants [lsort -integer -index 0 $occupants]
      foreach segment [dict get $row_segments $row] {
        set start [expr {max($low_x, [lindex $segment 0])}]
        set stop [expr {min($high_x, [lindex $segment 1])}]
        if {$start >= $stop} continue
        foreach occupant [concat $occupants [list [list $stop $stop]]] {
          lassign $occupant left right
          if {$right <= $start} continue
          set gap_start [expr {$site_base + ($start - $site_base + $site_width - 1) / $site_width * $site_width}]
          set gap_stop [expr {$site_base + (min($left, $stop) - $site_base) / $site_width * $site_width}]
          if {$gap_stop > $gap_start} { lappend free [list $row $gap_start $gap_stop] }
          set start [expr {max($start, $right)}]
          if {$start >= $stop} break
        }
      }
    }

    # each cell, widest first, takes the nearest gap it fits; the legalizer settles the rest
    foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $members] {
      set width [[$inst getMaster] getWidth]
      set best {}
      set index 0
      foreach gap $free {
        lassign $gap row gap_start gap_stop
        if {$gap_stop - $gap_start >= $width} {
          set left [expr {$x - $width / 2}]
          set left [expr {max($gap_start, min($gap_stop - $width, $site_base + ($left - $site_base) / $site_width * $site_width))}]
          set cost [expr {abs($left + $width / 2 - $x) + abs($row - $site_row) * $row_height}]
          if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost $index $row $left] }
        }
        incr index
      }
      if {$best eq {}} {
        incr crowded
        set row $site_row
        for {set step 1} {![dict exists $row_segments $row]} {incr step} {
          set row [expr {$site_row + ($step % 2 ? 1 : -1) * (($step + 1) / 2)}]
        }
        set left [expr {$site_base + ($x - $site_base) / $site_width * $site_width}]
      } else {
        lassign $best cost index row left
        lassign [lindex $free $index] row gap_start gap_stop
        set free [lreplace $free $index $index [list $row $gap_start $left] [list $row [expr {$left + $width}] $gap_stop]]
      }
      spare_occupy $row $left [expr {$left + $width}]
      $inst setOrient [dict get $row_orient $row]
      $inst setLocation $left [expr {$row_base + $row * $row_height}]
      $inst setPlacementStatus PLACED
      dict update spare_types $unit types { dict incr types [string map {_ASAP7_75t_L {}} [[$inst getMaster] getName]] }
    }
    incr cluster
  }
}

# table by type and unit region
set report [open $stage_dir/spare_cells.txt w]
set units [dict keys $spare_units]
puts $report [format "%-12s%s%8s" type [join [lmap unit $units {format %12s $unit}] {}] total]
set spare_total 0
set tie_total 0
foreach type [lsort -unique [string map {_ASAP7_75t_L {}} [concat $spare_cells $spare_tie_cell]]] {
  set numbers [lmap unit $units {expr {[dict exists $spare_types $unit $type] ? [dict get $spare_types $unit $type] : 0}}]
  set sum [tcl::mathop::+ {*}$numbers]
  puts $report [format "%-12s%s%8d" $type [join [lmap number $numbers {format %12d $number}] {}] $sum]
  if {$type eq [string map {_ASAP7_75t_L {}} $spare_tie_cell]} { set tie_total $sum } else { incr spare_total $sum }
}
puts $report [format "%-12s%s%8d" bins [join [lmap unit $units {format %12d [lindex [dict get $spare_regions $unit] 0]}] {}] \
  [tcl::mathop::+ {*}[lmap unit $units {lindex [dict get $spare_regions $unit] 0}]]]
puts $report "\nunit region, bounding box of the unit's bins of $spare_bin_size um (um)"
foreach unit $units {
  puts $report [format "%-12s%s" $unit [lindex [dict get $spare_regions $unit] 1]]
}
close $report
global_connect

set share [format %.2f [expr {100.0 * $spare_total / $standard_cells}]]
puts "spare cells: $spare_total gates and $tie_total ties in $tie_total clusters, $share% of $standard_cells cells, $crowded without free space"

# Spare cell groups

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# masters of one group, in placing order
set spare_cells {}
set group_width 0.0
foreach {cell count} $SPARE_MIX {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$SPARE_FLAVOR]
  if {$master eq "NULL"} {
    error "spares: no master for $cell"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend spare_cells [list $cell $index $master]
    set group_width [expr {$group_width + double([$master getWidth]) / $dbu}]
  }
}

# A group sits in two rows, so its centre keeps half a row width from any keep-out.
set row_width [expr {ceil($group_width / 2.0 / $SITE_WIDTH) * $SITE_WIDTH + 1.0}]
set half_x [expr {$row_width / 2.0}]
set half_y $ROW_HEIGHT

# find the macros and their keep-outs
set macro_boxes {}
set group_keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu - $MACRO_PLACE_HALO}]
  set y0 [expr {double([$box yMin]) / $dbu - $MACRO_PLACE_HALO}]
  set x1 [expr {double([$box xMax]) / $dbu + $MACRO_PLACE_HALO}]
  set y1 [expr {double([$box yMax]) / $dbu + $MACRO_PLACE_HALO}]
  lappend macro_boxes [list $x0 $y0 $x1 $y1]
  set margin_x [expr {$SPARE_MACRO_CLEARANCE + $half_x}]
  set margin_y [expr {$SPARE_MACRO_CLEARANCE + $half_y}]
  lappend group_keepouts [list [expr {$x0 - $margin_x}] [expr {$y0 - $margin_y}] [expr {$x1 + $margin_x}] [expr {$y1 + $margin_y}]]
}

# The narrow revision gives up the east strip, so groups stay west of its core edge.
set east_edge [expr {min($core_x1, $NARROW_DIE_WIDTH - $CORE_MARGIN)}]
set centre_x0 [expr {$core_x0 + $SPARE_EDGE_CLEARANCE + $half_x}]
set centre_x1 [expr {$east_edge - $SPARE_EDGE_CLEARANCE - $half_x}]
set centre_y0 [expr {$core_y0 + $SPARE_EDGE_CLEARANCE + $half_y}]
set centre_y1 [expr {$core_y1 - $SPARE_EDGE_CLEARANCE - $half_y}]

proc spare_inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# standard cells of the global placement, with their areas
set cell_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  lappend cell_points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]
}

# sample the free rows, and bin the standard cells finely as the places to cover
set free_rows {}
for {set x [expr {$core_x0 + $SPARE_SAMPLE_STEP / 2.0}]} {$x < $core_x1} {set x [expr {$x + $SPARE_SAMPLE_STEP}]} {
  for {set y [expr {$core_y0 + $SPARE_SAMPLE_STEP / 2.0}]} {$y < $core_y1} {set y [expr {$y + $SPARE_SAMPLE_STEP}]} {
    if {![spare_inside $x $y $macro_boxes]} {
      lappend free_rows [list $x $y]
    }
  }
}
# Global placement leaves some cells over macros, which legalization moves out, so they are skipped.
set step [expr {$SPARE_SAMPLE_STEP / 2.0}]
set occupied {}
foreach point $cell_points {
  lassign $point x y
  if {[spare_inside $x $y $macro_boxes]} {
    continue
  }
  set column [expr {int(($x - $core_x0) / $step)}]
  set row [expr {int(($y - $core_y0) / $step)}]
  dict set occupied [list [expr {$core_x0 + ($column + 0.5) * $step}] [expr {$core_y0 + ($row + 0.5) * $step}]] 1
}
set samples [dict keys $occupied]

# Places a group may take are sampled as finely, so that narrow gaps beside macros get some.
set candidates {}
for {set x $centre_x0} {$x <= $centre_x1} {set x [expr {$x + $step}]} {
  for {set y $centre_y0} {$y <= $centre_y1} {set y [expr {$y + $step}]} {
    if {![spare_inside $x $y $group_keepouts]} {
      lappend candidates [list $x $y]
    }
  }
}

proc spare_nearest {x y points} {
  set best {}
  set best_distance 1e9
  foreach point $points {
    lassign $point px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

proc spare_window_utilization {x y size cell_points samples step} {
  set half [expr {$size / 2.0}]
  set area 0.0
  foreach point $cell_points {
    lassign $point px py cell_area
    if {abs($px - $x) <= $half && abs($py - $y) <= $half} {
      set area [expr {$area + $cell_area}]
    }
  }
  set free 0
  foreach point $samples {
    lassign $point px py
    if {abs($px - $x) <= $half && abs($py - $y) <= $half} {
      incr free
    }
  }
  return [expr {$free > 0 ? $area / ($free * $step * $step) : 0.0}]
}

# Lattice points with an even index sum take a group where there is logic around them, the odd
# ones only where the logic is dense. A point in a keep-out moves to the nearest free place
# within half a pitch.
set groups {}
set lattice_count 0
set dense_count 0
set columns [expr {int(ceil(($core_x1 - $core_x0) / $SPARE_PITCH))}]
set rows [expr {int(ceil(($core_y1 - $core_y0) / $SPARE_PITCH))}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$core_x0 + ($column + 0.5) * $SPARE_PITCH}]
    set y [expr {$core_y0 + ($row + 0.5) * $SPARE_PITCH}]
    set utilization [spare_window_utilization $x $y $SPARE_PITCH $cell_points $free_rows $SPARE_SAMPLE_STEP]
    set dense [expr {($column + $row) % 2 == 1}]
    if {$utilization < ($dense ? $SPARE_DENSE_UTILIZATION : $SPARE_MIN_UTILIZATION)} {
      continue
    }
    lassign [spare_nearest $x $y $candidates] place distance
    if {$place eq {} || $distance > $SPARE_PITCH / 2.0} {
      continue
    }
    if {$dense} {
      lappend groups [concat $place dense]
      incr dense_count
    } else {
      lappend groups [concat $place lattice]
      incr lattice_count
    }
  }
}

# add groups where a standard cell is still out of reach
set reach {}
foreach sample $samples {
  lappend reach [lindex [spare_nearest {*}$sample $groups] 1]
}
set repair_count 0
set unreached_count 0
while 1 {
  set worst_distance 0.0
  set worst {}
  foreach sample $samples distance $reach {
    if {$distance > $worst_distance} {
      set worst $sample
      set worst_distance $distance
    }
  }
  if {$worst_distance <= $SPARE_REACH} {
    break
  }
  # Leave a cell that no free place can reach to the spare check, which fails the layout. The
  # floorplan check's outlines of other widths still get placed this way.
  lassign [spare_nearest {*}$worst $candidates] place distance
  if {$place eq {} || $distance > $SPARE_REACH} {
    puts "spares: no free place within [format %.1f $SPARE_REACH] um of the cells at $worst"
    set index [lsearch -exact $samples $worst]
    lset reach $index 0.0
    incr unreached_count
    continue
  }
  lappend groups [concat $place gap]
  incr repair_count
  lassign $place new_x new_y
  set updated {}
  foreach sample $samples distance $reach {
    lassign $sample x y
    lappend updated [expr {min($distance, abs($x - $new_x) + abs($y - $new_y))}]
  }
  set reach $updated
}
puts "spares: [llength $groups] groups, $lattice_count on the lattice, $dense_count for dense logic, $repair_count to close gaps, worst reach [format %.1f $worst_distance] um"
if {$unreached_count > 0} {
  puts "spares: $unreached_count cell places out of reach of any group"
}

# number the groups from the south-west, row by row
set groups [lsort -real -index 0 $groups]
set groups [lsort -real -index 1 $groups]

# list the groups and why each is there
set report [open [report_file 3_place spare_groups.tsv] w]
puts $report "group\tx_um\ty_um\treason"
set group_index 0
foreach group $groups {
  lassign $group x y reason
  puts $report [format "g%02d\t%.3f\t%.3f\t%s" $group_index $x $y $reason]
  incr group_index
}
close $report

# insert each group with its inputs on its own tie-low net
set spare_count 0
set spare_area 0.0
set group_index 0
foreach group $groups {
  lassign $group centre_x centre_y
  set stem [format spare_g%02d $group_index]
  set row_y [expr {$core_y0 + round(($centre_y - $half_y - $core_y0) / $ROW_HEIGHT) * $ROW_HEIGHT}]
  set start_x [expr {$core_x0 + round(($centre_x - $half_x - $core_x0) / $SITE_WIDTH) * $SITE_WIDTH}]
  set x $start_x
  set y $row_y
  set placed_width 0.0
  set tie_net NULL
  foreach spare $spare_cells {
    lassign $spare cell index master
    set inst [odb::dbInst_create $block $master ${stem}_${cell}_$index]
    set width [expr {double([$master getWidth]) / $dbu}]
    if {$placed_width >= $group_width / 2.0 && $y == $row_y} {
      set x $start_x
      set y [expr {$row_y + $ROW_HEIGHT}]
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + $width}]
    set placed_width [expr {$placed_width + $width}]
    set spare_area [expr {$spare_area + $width * double([$master getHeight]) / $dbu}]
    incr spare_count

    # The tie-low cell comes first in the mix and drives the group's net.
    if {[string match TIELO* $cell]} {
      set tie_net [odb::dbNet_create $block ${stem}_lo]
      [$inst findITerm L] connect $tie_net
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
    }

    # Leave the flop free of dont_touch. No timing path reaches it, so nothing sizes it.
    if {![string match SDF* $cell]} {
      $inst setDoNotTouch 1
    }
  }

  # Repair must neither buffer nor split the tie net.
  $tie_net setDoNotTouch 1
  incr group_index
}
puts "spares: $spare_count cells in [llength $groups] groups, [format %.1f $spare_area] um2"

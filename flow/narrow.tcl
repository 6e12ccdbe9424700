# Narrow revision outline

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir narrow_settings.tcl]

# base's final database, timed as its own final stage
set ::clock_tree_built 1
puts "narrow: base database $::env(NARROW_BASE)"
read_db $::env(NARROW_BASE)
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set base_right [$die xMax]
set narrow_right [expr {round($NARROW_DIE_WIDTH * $dbu)}]
set strip [expr {$base_right - $narrow_right}]
proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# The strip must hold the formatter's share of the base's width, and no more than one grid step beyond it.
set share [expr {$base_right * $EAST_STRIP_SHARE}]
set grid [expr {round($NARROW_WIDTH_GRID * $dbu)}]
if {$strip < $share || $strip - $share >= $grid || $narrow_right % $grid != 0} {
  error "narrow: a width of $NARROW_DIE_WIDTH um does not leave a strip of $EAST_STRIP_SHARE of [um $base_right] um on the grid"
}
puts "narrow: die [um $narrow_right] um wide, east strip of [um $strip] um"

# Stop on a north or south pin inside the strip, because moving it changes the chip's floorplan.
set east_pins {}
set stranded {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box xMax] == $base_right} {
    lappend east_pins $bterm
  } elseif {[$box xMax] > $narrow_right} {
    lappend stranded [$bterm getName]
  }
}
if {[llength $stranded] > 0} {
  error "narrow: [llength $stranded] pins off the east edge lie in the strip: [join $stranded {, }]"
}
puts "narrow: [llength $east_pins] pins on the east edge, none other in the strip"

# fill comes back in the final stage
remove_fillers

# new core edge, on whole sites from the core's west edge
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_right [expr {$narrow_right - round($CORE_MARGIN * $dbu)}]
set core_right [expr {[$core xMin] + ($core_right - [$core xMin]) / $site_width * $site_width}]

# east strip fence
foreach region [$block getRegions] {
  set east 0
  foreach box [$region getBoundaries] {
    if {[$box xMax] > $core_right} {
      set east 1
    }
  }
  if {!$east} {
    continue
  }
  foreach group [$region getGroups] {
    puts "narrow: group [$group getName] of [llength [$group getInsts]] instances removed"
    odb::dbGroup_destroy $group
  }
  puts "narrow: fence [$region getName] removed"
  odb::dbRegion_destroy $region
}

# die, core and tracks
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] $narrow_right [$die yMax]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] $core_right [$core yMax]]
foreach track_grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $track_grid
}
source [file join $PLATFORM_DIR openRoad make_tracks.tcl]
puts "narrow: core [um [$core xMin]] to [um $core_right] um"

# rows cut at the new core edge
set cut_rows {}
set dropped_rows 0
foreach row [$block getRows] {
  if {[[$row getBBox] xMax] <= $core_right} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  set count [expr {($core_right - $x) / $spacing}]
  if {$count * $spacing < round($TAP_ROW_MIN_WIDTH * $dbu)} {
    incr dropped_rows
    continue
  }
  lappend cut_rows [odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count $spacing]
}
puts "narrow: [llength $cut_rows] rows cut at the core edge, $dropped_rows dropped"

# Each cut row gets a new east endcap, so taps there go and other cells move out of its place.
set tap_master [[ord::get_db] findMaster $TAP_CELL_NAME]
set endcap_left [expr {$core_right - [$tap_master getWidth]}]
set displaced {}
set taps_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getBBox] xMax] <= $endcap_left} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    error "narrow: macro [$inst getName] reaches beyond the new core edge"
  }
  if {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
    odb::dbInst_destroy $inst
    incr taps_removed
  } else {
    lappend displaced $inst
  }
}
foreach row $cut_rows {
  lassign [$row getOrigin] x y
  set endcap [odb::dbInst_create $block $tap_master "PHY_EDGE_[$row getName]_Right"]
  $endcap setOrient [expr {[$row getOrient] eq "R0" ? "MY" : "R180"}]
  $endcap setLocation $endcap_left $y
  $endcap setPlacementStatus LOCKED
}
puts "narrow: $taps_removed taps and endcaps removed, [llength $cut_rows] endcaps placed"

# Rebuild the grid of flow/pdn.tcl on the new core. Its straps and vias must come out as the
# base's away from the east edge, where signal wires stay as routed.
proc supply_shapes {west_of} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMax] > $west_of} {
          continue
        }
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          set layer [$via getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        dict set shapes "[$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]" 1
      }
    }
  }
  return $shapes
}
set widest_pitch 0.0
foreach layer {M5 M6 M7 M8 M9} {
  set widest_pitch [expr {max($widest_pitch, [dict get [set PDN_$layer] pitch])}]
}
set kept_edge [expr {$core_right - round($widest_pitch * $dbu)}]
set base_shapes [supply_shapes $kept_edge]

pdngen -ripup
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $PDN_PIN_LAYER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  set strap [set PDN_$layer]
  add_pdn_stripe -grid core -layer $layer \
    -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $PDN_CUT_PITCH_M6_M7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $PDN_CUT_PITCH_M8_M9

define_pdn_grid -name macros -macro -cells $MACRO_NAMES -voltage_domains CORE \
  -halo [lrepeat 4 $MACRO_PLACE_HALO]
set strap $PDN_MACRO_M5
add_pdn_stripe -grid macros -layer M5 \
  -width [dict get $strap width] -spacing [dict get $strap spacing] \
  -pitch [dict get $strap pitch] -offset [dict get $strap offset]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

set narrow_shapes [supply_shapes $kept_edge]
set missing 0
dict for {shape found} $base_shapes {
  if {![dict exists $narrow_shapes $shape]} {
    incr missing
  }
}
set added [expr {[dict size $narrow_shapes] - [dict size $base_shapes] + $missing}]
if {$missing > 0 || $added > 0} {
  error "narrow: the rebuilt grid differs from the base's west of [um $kept_edge] um ($missing shapes missing, $added added); keep this script's grid as flow/pdn.tcl's"
}
puts "narrow: grid rebuilt, [dict size $base_shapes] shapes west of [um $kept_edge] um as in the base"

# east pins follow the edge
foreach bterm $east_pins {
  foreach bpin [$bterm getBPins] {
    set status [$bpin getPlacementStatus]
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
    set moved [odb::dbBPin_create $bterm]
    foreach box $boxes {
      lassign $box layer x_min y_min x_max y_max
      odb::dbBox_create $moved $layer [expr {$x_min - $strip}] $y_min [expr {$x_max - $strip}] $y_max
    }
    $moved setPlacementStatus $status
  }
}
puts "narrow: [llength $east_pins] east pins moved [um $strip] um west"

# Put the displaced cells just inside the new row ends, and legalize them with every other cell
# locked, so that nothing else moves.
set fenced 0
set fence_units [join $EAST_STRIP_MEMBERS |]
foreach inst $displaced {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {min($x, $endcap_left - $width)}] $y
  if {[regexp "^($fence_units)\[./\]" [$inst getName]]} {
    incr fenced
  }
}
set moving {}
foreach inst $displaced {
  dict set moving $inst 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file [report_file 1_outline $net.grid.rpt]
}
puts "narrow: [llength $displaced] cells moved inside the new edge, $fenced of them from [join $EAST_STRIP_MEMBERS {, }]"

# Nets of moved cells and pins, and any wire left beyond the new core, are routed again.
set touched {}
foreach inst $displaced {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $net 1
    }
  }
}
foreach bterm $east_pins {
  dict set touched [$bterm getNet] 1
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial] && [[$wire getBBox] xMax] > $core_right} {
    dict set touched $net 1
  }
}
set unrouted 0
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "narrow: [dict size $touched] nets touched, wires of $unrouted removed"

estimate_parasitics -placement
save_stage 1_outline
set figures [design_figures]
lappend figures die_width_um [um $narrow_right] strip_um [um $strip] cells_displaced [llength $displaced] \
  pins_moved [llength $east_pins] nets_touched [dict size $touched]
write_figures 1_outline [concat $figures [timing_figures]]

# Floorplan stage

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# netlist and constraints
read_verilog $::env(LAYOUT_NETLIST)
link_design $DESIGN_NAME
read_constraints

# outline, height in whole rows
puts "floorplan: die [format {%.3f x %.3f} $DIE_WIDTH $DIE_HEIGHT] um"
initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 $DIE_WIDTH $DIE_HEIGHT] \
  -core_area [list $CORE_MARGIN $CORE_MARGIN $core_right $core_top]
source [file join $PLATFORM_DIR openRoad make_tracks.tcl]

source [file join $flow_dir macros.tcl]

# Keep the east strip for the output unit. It starts where the narrow revision's rows end, at its
# core edge less an endcap, so that the narrow revision only moves the strip's own cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set endcap_width [[[ord::get_db] findMaster $TAP_CELL_NAME] getWidth]
set strip_left [expr {round(($NARROW_DIE_WIDTH - $CORE_MARGIN) * $dbu) - $endcap_width}]
if {$strip_left != round($EAST_STRIP_LEFT * $dbu)} {
  error "floorplan: the endcap is [expr {double($endcap_width) / $dbu}] um wide, not the two sites that the settings allow"
}
set core [$block getCoreArea]
set region [odb::dbRegion_create $block east_strip]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $strip_left [$core yMin] [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region east_strip]

source [file join $flow_dir pins.tcl]

source [file join $flow_dir scan.tcl]
swap_scan_flops

# fence the output unit once its flops are the scan twins
set members 0
foreach inst [$block getInsts] {
  foreach unit $EAST_STRIP_MEMBERS {
    if {[regexp "^${unit}\[./\]" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
}
puts "floorplan: $members instances fenced into the east strip from x = [expr {double($strip_left) / $dbu}] um"

save_stage 1_floorplan
write_figures 1_floorplan [design_figures]

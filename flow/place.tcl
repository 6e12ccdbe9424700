# Placement stage

source [file join [file dirname [file normalize [info script]]] setup.tcl]
load_stage 2_pdn
source [file join $flow_dir scan.tcl]

# first global placement
set placement_options [list -density $PLACE_DENSITY]
if {$GPL_TIMING_DRIVEN} {
  lappend placement_options -timing_driven
}
if {$GPL_ROUTABILITY_DRIVEN} {
  lappend placement_options -routability_driven
}
global_placement {*}$placement_options

# scan chains by location and the scan enable tree
set loads [stitch_scan_chains [report_file 3_place scan_chains.tsv]]
set kept [build_scan_enable_tree $loads]

# A buffer at every port but the clocks, those under case analysis included, kept from repair.
# Scan inputs get two delay cells behind theirs, because the flow times functional mode only and
# the chain heads need that delay to hold in shift.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster $PORT_BUFFER]
set scan_in_chain [concat [list $port_buffer] [lrepeat $SCAN_IN_DELAY_COUNT [[ord::get_db] findMaster $SCAN_IN_DELAY_CELL]]]
set buffered 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $port in $CLOCK_PORTS} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set masters [expr {[string match scan_in* $port] ? $scan_in_chain : [list $port_buffer]}]
  set stem [string map {\[ _ \] {}} $port]
  set level 0
  foreach master $masters {
    set buffer [odb::dbInst_create $block $master "port_${stem}_$level"]
    set inner [odb::dbNet_create $block "port_${stem}_${level}_net"]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    foreach iterm [$net getITerms] {
      if {$input && [$iterm isOutputSignal]} {
        continue
      }
      $iterm disconnect
      $iterm connect $inner
    }
    if {$input} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend kept $buffer
    set net $inner
    incr buffered
    incr level
  }
}
puts "place: $buffered port buffers"

# Repair takes out buffers on nets under case analysis, so keep the scan enable tree and the
# port buffers as they are.
foreach buffer $kept {
  $buffer setDoNotTouch 1
}

# one tie cell a load, then electrical repair
repair_tie_fanout -separation 2 $TIELO_CELL/L
repair_tie_fanout -separation 2 $TIEHI_CELL/H
estimate_parasitics -placement
repair_design

# insert the spare groups
source [file join $flow_dir spares.tcl]

# tie the new buffers, repair cells and spares to the supplies
global_connect

# legal placement
detailed_placement

# lock the spares where legalization put them and list them
set plan [open [report_file 3_place spares.tsv] w]
puts $plan "# Spare cells as placed by flow/spares.tcl"
puts $plan "instance\tmaster\tx_um\ty_um\torient\tgroup"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(g[0-9]+)_} $name -> group]} {
    continue
  }
  $inst setPlacementStatus LOCKED
  lassign [$inst getLocation] x y
  puts $plan [join [list $name [[$inst getMaster] getName] [format %.3f [expr {double($x) / $dbu}]] \
    [format %.3f [expr {double($y) / $dbu}]] \
    [string map {MXR90 FW MYR90 FE R0 N R90 W R180 S R270 E MY FN MX FS} [$inst getOrient]] $group] "\t"]
}
close $plan
improve_placement
check_placement -verbose

# timing at the slow corner, hold at the fast one
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack \
  -fields {slew capacitance fanout} -format full_clock_expanded > [report_file 3_place setup_slow.rpt]
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack \
  -format full_clock_expanded > [report_file 3_place hold_fast.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 3_place limits.rpt]
check_setup -verbose > [report_file 3_place check_setup.rpt]

save_stage 3_place
write_verilog -remove_cells [list $TAP_CELL_NAME] [stage_file 3_place v]

# The outline is set for the target utilization from this placement (core of W - 2m by aspect x W - 2m).
set figures [design_figures]
set used [expr {[dict get $figures utilization_pct] / 100.0 * [dict get $figures core_area_um2]}]
set core_target [expr {$used / $CORE_UTILIZATION_TARGET}]
set a $DIE_ASPECT
set b [expr {-2.0 * $CORE_MARGIN * (1.0 + $DIE_ASPECT)}]
set c [expr {4.0 * $CORE_MARGIN * $CORE_MARGIN - $core_target}]
set width_for_target [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
lappend figures die_width_for_target_um [format %.1f $width_for_target]
write_figures 3_place [concat $figures [timing_figures]]

# Functional ECO 1 on a routed database

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# port budgets count from the built tree
set ::clock_tree_built 1
read_db $::env(ECO_START)
read_constraints
set_propagated_clock [all_clocks]
source $::env(ECO_CONE)
file mkdir [file dirname [stage_file 6_eco odb]]

set block [ord::get_db_block]
set db [ord::get_db]

# Find an instance by its netlist name, escaped or not.
proc find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\[ \\\[ \] \\\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco: instance $name is not in the database"
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Of a net and the nets that buffers repeat from it, return the one driven nearest to a point.
proc nearest_copy {net x y} {
  set best $net
  set best_distance inf
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    set driver [$current getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [inst_center [$driver getInst]] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best_distance} {
        set best $current
        set best_distance $distance
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $best
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Record every cell and every net's pins before the change.
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

# timing of the start, overall and at the changed registers
extract_wires 6_eco
set before [timing_figures]
set start_pins {}
foreach entry $cone_registers {
  lassign $entry name pin
  lappend start_pins [get_pins -of_objects [get_cells [[find_inst $name] getName]] -filter "name == $pin"]
}
proc worst_at {pins delay} {
  set worst inf
  foreach path [find_timing_paths -path_delay $delay -to $pins -group_path_count [llength $pins] -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return [format %.1f $worst]
}
lappend before changed_setup_ps [worst_at $start_pins max] changed_hold_ps [worst_at $start_pins min]
puts "eco: start [join $before { }]"

# Take the fill out, so that new cells find free sites.
remove_fillers
global_route -start_incremental

# the changed registers and the middle of them
set registers {}
set sum_x 0
set sum_y 0
foreach entry $cone_registers {
  lassign $entry name pin kind net
  set inst [find_inst $name]
  lappend registers $inst $pin $kind $net
  lassign [inst_center $inst] x y
  incr sum_x $x
  incr sum_y $y
}
set count [llength $cone_registers]
set middle_x [expr {$sum_x / $count}]
set middle_y [expr {$sum_y / $count}]

# Map each leaf of the cones onto the database, at the buffered copy nearest the registers.
set nets [dict create]
foreach entry $cone_leaves {
  lassign $entry net kind name pin
  switch $kind {
    cell {
      set source [[find_inst $name] findITerm $pin]
      set target [$source getNet]
    }
    port {
      set target [[$block findBTerm $name] getNet]
    }
    default {
      error "eco: leaf $net is a constant, which the ECO does not place"
    }
  }
  if {$target eq "NULL"} {
    error "eco: leaf $net of $name has no net in the database"
  }
  dict set nets $net [nearest_copy $target $middle_x $middle_y]
}

# Build the cones' cells and nets.
set added {}
foreach entry $cone_cells {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend added $inst
  foreach {pin net} $pins {
    if {![dict exists $nets $net]} {
      dict set nets $net [odb::dbNet_create $block $net]
    }
    [$inst findITerm $pin] connect [dict get $nets $net]
  }
}

# Move each register's data pin onto its new cone.
set old_nets {}
foreach {inst pin kind net} $registers {
  set iterm [$inst findITerm $pin]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $nets $net]
}

# Sweep the gates that now drive nothing, back to registers and named cells.
set removed {}
set queue [lmap net $old_nets {$net getName}]
while {[llength $queue] > 0} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getBTerms] ne "" || [llength [$net getITerms]] != 1} {
    continue
  }
  set driver [lindex [$net getITerms] 0]
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {![$driver isOutputSignal] || [$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} {
    continue
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      incr outputs
    }
  }
  if {$outputs > 0} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend queue {*}$inputs
}
puts "eco: [llength $added] cells added, [llength $removed] swept"

# Start each new cell at the mean of the placed cells that it connects to, so that cells next to
# the leaves are placed first and the others follow them.
set placed [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set points 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set name [$neighbour getName]
        if {$neighbour eq $inst || (![dict exists $start_cells $name] && ![dict exists $placed $name])} {
          continue
        }
        lassign [inst_center $neighbour] x y
        incr sum_x $x
        incr sum_y $y
        incr points
      }
    }
    if {$points > 0} {
      $inst setLocation [expr {$sum_x / $points}] [expr {$sum_y / $points}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
if {[dict size $placed] != [llength $added]} {
  error "eco: [expr {[llength $added] - [dict size $placed]}] new cells have no placed neighbour"
}

# Legalize the new cells alone, the rest locked in place.
proc legalize_new {start_cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize_new $start_cells

# Repair the new cones only. Every cell and net of the start is held, so sizing and buffering stay
# on the new cells and their own nets, and the margin covers extraction after routing.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $ECO_SETUP_MARGIN -repair_tns $TNS_END_PERCENT
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
foreach object $held {
  $object setDoNotTouch 0
}

# Name what the repair added after the ECO.
set repair_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![string match eco1_* [$inst getName]]} {
    $inst rename "eco1_repair_$repair_cells"
    lappend added $inst
    incr repair_cells
  }
}
set repair_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $start_nets [$net getName]] && ![string match eco1_* [$net getName]]} {
    $net rename "eco1_net_repair_$repair_nets"
    incr repair_nets
  }
}
puts "eco: repair added $repair_cells cells and $repair_nets nets"
legalize_new $start_cells

# Route again every net whose pins changed.
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
}
global_route -end_incremental
detailed_route -output_drc [report_file 6_eco drc.rpt] \
  -droute_end_iter $DETAILED_ROUTE_END_ITERATION -verbose 1

# changes against the start
set moved 0
set resized 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    continue
  }
  incr kept
  lassign [dict get $start_cells $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation]} {
    incr moved
    puts "eco: moved $name"
  }
}
set channel [open [report_file 6_eco changes.txt] w]
puts $channel "added [llength $added]"
foreach inst $added {
  puts $channel "  [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
puts $channel "removed [llength $removed]"
foreach name $removed {
  puts $channel "  $name [lindex [dict get $start_cells $name] 0]"
}
puts $channel "rerouted [llength $rerouted]"
foreach name $rerouted {
  puts $channel "  $name"
}
close $channel
puts "eco: [llength $added] added, [llength $removed] removed, $resized resized, $moved unchanged cells moved, [llength $rerouted] nets routed again"

# timing of the changed registers
extract_wires 6_eco
set pins [lmap {inst pin kind net} $registers {get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"}]
report_checks -path_delay max -scenes slow -to $pins -group_path_count 16 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded > [report_file 6_eco setup_changed.rpt]
report_checks -path_delay min -scenes fast -to $pins -group_path_count 16 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded > [report_file 6_eco hold_changed.rpt]
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack \
  -format full_clock_expanded > [report_file 6_eco setup_slow.rpt]
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack \
  -format full_clock_expanded > [report_file 6_eco hold_fast.rpt]
set changed_setup [worst_at $pins max]
set changed_hold [worst_at $pins min]

save_stage 6_eco
set figures [design_figures]
foreach {name value} $before {
  lappend figures before_$name $value
}
lappend figures cells_added [llength $added] cells_removed [llength $removed] cells_resized $resized \
  cells_moved $moved nets_rerouted [llength $rerouted] \
  changed_setup_ps $changed_setup changed_hold_ps $changed_hold
write_figures 6_eco [concat $figures [timing_figures]]

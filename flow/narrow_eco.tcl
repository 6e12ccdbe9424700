# Narrow revision timing repair

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# port budgets count from the built tree
set ::clock_tree_built 1
load_stage 5_route
set_propagated_clock [all_clocks]

# extracted timing of the routed wires
extract_wires 6_eco
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack \
  -format full_clock_expanded > [report_file 6_eco setup_slow_before.rpt]
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack \
  -format full_clock_expanded > [report_file 6_eco hold_fast_before.rpt]
set before [timing_figures]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts "narrow: before repair [join $before { }] electrical_violations $electrical"

set block [ord::get_db_block]
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

# The netlist may change only by buffers and sizes, so repair swaps no pins, clones no gates
# and leaves the clock tree alone. Only the cells that it adds or sizes move, and only their
# nets are routed again.
set setup_miss [expr {[worst_slack -max] < $SETUP_SLACK_MARGIN}]
set hold_miss [expr {[worst_slack -min] < 0}]
if {$setup_miss || $hold_miss || $electrical > 0} {
  set start [cell_states]
  global_route -start_incremental
  if {$electrical > 0} {
    repair_design
  }
  if {$setup_miss} {
    repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN -repair_tns $TNS_END_PERCENT \
      -skip_pin_swap -skip_gate_cloning -skip_last_gasp
  }
  if {$hold_miss} {
    repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
  }
  global_connect

  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [dict get $start $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets $net 1
      }
    }
  }
  foreach net [dict keys $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "narrow: [llength $changed] cells added or changed, [dict size $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc [report_file 6_eco drc.rpt] \
    -droute_end_iter $DETAILED_ROUTE_END_ITERATION -verbose 1
  extract_wires 6_eco
} else {
  puts "narrow: no repair needed"
}

save_stage 6_eco
set figures [design_figures]
foreach {name value} $before {
  lappend figures before_$name $value
}
write_figures 6_eco [concat $figures [timing_figures]]

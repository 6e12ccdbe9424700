# Clock tree stage

source [file join [file dirname [file normalize [info script]]] setup.tcl]
load_stage 3_place
source [file join $flow_dir scan.tcl]

set block [ord::get_db_block]

# the clock gate that drives a macro clock pin alone, if there is one
proc macro_access_gate {iterm} {
  set net [$iterm getNet]
  set gate ""
  set loads 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      if {[regexp {^ICG} [[[$other getInst] getMaster] getName]]} {
        set gate [$other getInst]
      }
    } elseif {[[$other getMTerm] getSigType] ni {POWER GROUND}} {
      incr loads
    }
  }
  if {$loads != 1} {
    return ""
  }
  return $gate
}

# The tree builder gives macro clock pins a tree of their own, which arrives well before the
# flops. Take each pin's access gate off the clock net before the tree is built and hang it
# on the register tree afterwards.
set gate_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $MACRO_CLOCK_PINS {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set gate [macro_access_gate $iterm]
    if {$gate eq ""} {
      error "cts: [$inst getName]/$pin has no access gate of its own"
    }
    set gate_clock [$gate findITerm CLK]
    set source [clock_source $gate_clock]
    if {[lindex $source 1]} {
      error "cts: access gate [$gate getName] lies behind a unit clock gate"
    }
    [$iterm getNet] setSigType CLOCK
    lappend gate_clocks $gate_clock $source $iterm
    $gate_clock disconnect
  }
}
puts "cts: [expr {[llength $gate_clocks] / 3}] macro access gates taken off the clock nets"

# tree on the registers
set_wire_rc -clock -layer $CTS_WIRE_LAYER
clock_tree_synthesis -buf_list $CTS_BUF_LIST -root_buf $CTS_ROOT_BUF \
  -sink_clustering_size $CTS_CLUSTER_SIZE -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER \
  {*}$CTS_ARGS

# Leaf nets of each clock port that no clock gate lies on, with a flop's place on each.
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  lassign [clock_source $clock_pin] clock gated
  if {$gated} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend leaves $clock [list [$clock_pin getNet] $x $y]
}

# parent net of the ungated leaf of a clock nearest to a point
proc leaf_parent {leaves clock pin_x pin_y} {
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $clock] {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set parent $best
  foreach candidate [$best getITerms] {
    if {[$candidate isOutputSignal]} {
      set input [[$candidate getInst] findITerm A]
      if {$input ne "NULL"} {
        set parent [$input getNet]
      }
    }
  }
  return $parent
}

# centre of a pin's shape
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each access gate sits at its macro pin on the parent net of the nearest ungated leaf, and is
# sized up to drive the pin, so that it takes the place of a leaf buffer.
set gate_master [[ord::get_db] findMaster $MACRO_ACCESS_GATE]
foreach {gate_clock source macro_pin} $gate_clocks {
  set gate [$gate_clock getInst]
  $gate swapMaster $gate_master
  set gate_clock [$gate findITerm CLK]
  lassign [pin_centre $macro_pin] pin_x pin_y
  set parent [leaf_parent $leaves [lindex $source 0] $pin_x $pin_y]
  $gate_clock connect $parent
  $gate setLocation $pin_x $pin_y
  $gate setPlacementStatus PLACED
  puts "cts: [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName] behind [$gate getName] from [$parent getName]"
}

# Port budgets count from the mean arrival at the registers once the tree stands.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $CTS_WIRE_LAYER
estimate_parasitics -placement

# repair at both corners
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN -repair_tns $TNS_END_PERCENT
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_clock_latency -scenes slow -digits 1 > [report_file 4_cts clock_latency.rpt]
report_clock_skew -setup -scenes slow -digits 1 >> [report_file 4_cts clock_latency.rpt]
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack \
  -format full_clock_expanded > [report_file 4_cts setup_slow.rpt]
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack \
  -format full_clock_expanded > [report_file 4_cts hold_fast.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 4_cts limits.rpt]

save_stage 4_cts
set figures [clock_figures]
write_figures 4_cts [concat [design_figures] [timing_figures] $figures]
foreach {name latency} $figures {
  if {$latency > $CTS_INSERTION_MAX} {
    puts "cts: $name is over the limit of $CTS_INSERTION_MAX ps"
  }
}

# Final stage of a metal-only ECO

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# The spliced DEF is the final layout as it stands, so the stage reads it and writes no DEF of its own.
set ::clock_tree_built 1
read_def [stage_file final def]
read_constraints
set_propagated_clock [all_clocks]

# Create the supply terminals again, last. The DEF reader makes them first, and the abstract lists
# pins in that order, which would reorder the hand-off LEF against revision B's with no change.
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set signal [$bterm getSigType]
  set direction [$bterm getIoType]
  set pins {}
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend pins [list [$bpin getPlacementStatus] $boxes]
  }
  odb::dbBTerm_destroy $bterm
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType $signal
  $bterm setIoType $direction
  $bterm setSpecial
  foreach pin $pins {
    lassign $pin status boxes
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin {*}$box
    }
    $bpin setPlacementStatus $status
  }
}
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file [report_file final $net.grid.rpt]
}

# database, netlist and constraints
write_db [stage_file final odb]
write_verilog -remove_cells [concat [list $TAP_CELL_NAME] $FILL_CELLS] [stage_file final v]
write_sdc [stage_file final sdc]

# extraction and timing
extract_wires final
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack \
  -format full_clock_expanded > [report_file final setup_slow.rpt]
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack \
  -format full_clock_expanded > [report_file final hold_fast.rpt]
report_clock_latency -scenes slow -digits 1 > [report_file final clock_latency.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file final limits.rpt]
report_power -scene slow > [report_file final power.rpt]

# Time every changed net, the tapped ones too, because their wiring was routed again.
set channel [open [report_file 6_eco2 changed_nets.txt]]
set changed_nets [split [string trim [read $channel]] \n]
close $channel
set changed_pins {}
set channel [open [report_file final eco_nets.rpt] w]
puts $channel [format "%-26s %12s %12s" net setup_ss_ps hold_ff_ps]
foreach name $changed_nets {
  set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
  set setup [find_timing_paths -path_delay max -scenes slow -through $driver]
  set hold [find_timing_paths -path_delay min -scenes fast -through $driver]
  if {$setup eq "" || $hold eq ""} {
    puts $channel [format "%-26s %12s %12s" $name constant constant]
    continue
  }
  lappend changed_pins {*}$driver
  puts $channel [format "%-26s %12.1f %12.1f" $name [get_property $setup slack] [get_property $hold slack]]
}
close $channel
report_checks -path_delay max -scenes slow -through $changed_pins -group_path_count 5 \
  -format full_clock_expanded > [report_file final eco_setup_slow.rpt]
report_checks -path_delay min -scenes fast -through $changed_pins -group_path_count 5 \
  -format full_clock_expanded > [report_file final eco_hold_fast.rpt]
set eco_setup [get_property [find_timing_paths -path_delay max -scenes slow -through $changed_pins] slack]
set eco_hold [get_property [find_timing_paths -path_delay min -scenes fast -through $changed_pins] slack]

check_antennas -report_file [report_file final antenna.rpt]

write_figures final [concat [design_figures] [timing_figures] [clock_figures] \
  [list eco_wns_slow_ps [format %.1f $eco_setup] eco_hold_fast_ps [format %.1f $eco_hold]]]

# Timing model of one corner

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set corner $::env(VIEW_CORNER)
set library_name $::env(VIEW_LIBRARY)
set model_file $::env(VIEW_LIBERTY)
set port_file $::env(VIEW_PORTS)

set_thread_count $NUM_CORES

# Read this corner's libraries alone. With both corners loaded, the fast model takes the
# slow clock-to-output and hides hold misses at the top.
set tag [dict get $CORNER_LIB_TAG $corner]
foreach vt $ASAP7_USE_VT {
  foreach {group date} $CELL_LIB_GROUPS {
    read_liberty [glob [file join $PLATFORM_DIR lib NLDM asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${date}.lib*]]
  }
}
foreach macro $MACRO_NAMES {
  read_liberty [file join $PLATFORM_DIR lib NLDM $macro.lib]
}

# routed block, constraints without a driving cell, parasitics
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
puts "views: $corner corner, [llength [get_cells *]] instances"

write_timing_model -library_name $library_name -cell_name $DESIGN_NAME $model_file
puts "views: wrote $model_file"

# Time each data port flat, in the model's terms. An input gets setup and hold against the edge at
# the clock port, and an output its arrival at the port.
proc worst_end {port side direction} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $option $port -path_delay $side -group_path_count 1 -sort_by_slack]
  return [lindex $ends 0]
}

set channel [open $port_file w]
puts $channel "port\tdirection\tcheck\tclock\tvalue_ps\tslack_ps"
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $CLOCK_PORTS} {
    continue
  }
  foreach side {max min} {
    set end [worst_end $port $side $direction]
    if {$end eq ""} {
      continue
    }
    set points [get_property $end points]
    set start [get_property [lindex $points 0] arrival]
    set arrival [get_property [lindex $points end] arrival]
    set slack [get_property $end slack]
    set clock [get_property $end endpoint_clock]
    if {$clock eq "" || $clock eq "NULL"} {
      continue
    }
    set clock_name [get_name $clock]
    if {$direction eq "input"} {
      if {$side eq "max"} {
        set check setup
        set value [expr {[get_property $clock period] - $start - $slack}]
      } else {
        set check hold
        set value [expr {$start - $slack}]
      }
    } else {
      set check [expr {$side eq "max" ? "delay_max" : "delay_min"}]
      set value $arrival
    }
    puts $channel [format "%s\t%s\t%s\t%s\t%.2f\t%.2f" $name $direction $check $clock_name $value $slack]
  }
}
close $channel
puts "views: wrote $port_file"

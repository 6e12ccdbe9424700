# Failing endpoints of a stage

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
load_stage $::env(ENDPOINT_STAGE)
if {[file exists [stage_file $::env(ENDPOINT_STAGE) spef]]} {
  foreach corner $CORNERS {
    read_spef -corner $corner [stage_file $::env(ENDPOINT_STAGE) spef]
  }
} else {
  estimate_parasitics -placement
}

# one line per failing endpoint at the slow corner: slack, startpoint, endpoint, logic depth
set limit [expr {[info exists ::env(ENDPOINT_SLACK_MAX)] ? $::env(ENDPOINT_SLACK_MAX) : 0.0}]
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $limit -unique_paths_to_endpoint]
set channel [open $::env(ENDPOINT_OUT) w]
puts $channel "slack_ps\tstart\tend\tstart_clock\tend_clock\tdata_ps"
foreach path_end $paths {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_name [expr {[get_property $start is_port] ? [get_full_name $start] : [get_full_name $start]}]
  set slack [get_property $path_end slack]
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  set points [get_property $path_end points]
  set arrival [get_property [lindex $points end] arrival]
  set launch [get_property [lindex $points 0] arrival]
  puts $channel [format "%.1f\t%s\t%s\t%s\t%s\t%.1f" $slack $start_name [get_full_name $end] \
    [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}] \
    [expr {$arrival - $launch}]]
}
close $channel
puts "endpoints: [llength $paths] at or below $limit ps written to $::env(ENDPOINT_OUT)"

# Narrow revision routing

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# port budgets count from the built tree
set ::clock_tree_built 1
load_stage 1_outline
set_propagated_clock [all_clocks]

# layers and capacity
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT

# Wires in place are kept, so only the nets that the outline stage unrouted are routed here.
global_route -congestion_iterations 30 -congestion_report_file [report_file 5_route congestion.rpt] -verbose
set_wire_rc -clock -layer $CTS_WIRE_LAYER
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack \
  -format full_clock_expanded > [report_file 5_route setup_slow_groute.rpt]
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack \
  -format full_clock_expanded > [report_file 5_route hold_fast_groute.rpt]
set groute_figures [timing_figures]

# detailed route
detailed_route -output_drc [report_file 5_route drc.rpt] \
  -droute_end_iter $DETAILED_ROUTE_END_ITERATION -verbose 1

save_stage 5_route
set violations 0
if {[file exists [report_file 5_route drc.rpt]]} {
  set channel [open [report_file 5_route drc.rpt]]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set figures [design_figures]
foreach {name value} $groute_figures {
  lappend figures groute_$name $value
}
lappend figures router_violations $violations
write_figures 5_route $figures

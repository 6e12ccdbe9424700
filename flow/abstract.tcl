# Abstract of the routed block

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set_thread_count $NUM_CORES
read_db $::env(VIEW_DB)

# abstract, every used layer blocked
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
puts "views: wrote $::env(VIEW_LEF)"

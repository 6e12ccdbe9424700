# Metal-only ECO 2

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set stage 6_eco2
file mkdir [file join $layout_dir $stage]
set start_def $::env(ECO_START_DEF)
set map_file $::env(ECO_MAP)

# Read the start from its DEF, since the router crashes on a database that held special wiring before.
read_def $start_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "eco: start [file tail $start_def], [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# read the spare map
set rows {}
set channel [open $map_file]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq "" || [string match "instance,*" $line]} {
    continue
  }
  lassign [split $line ,] instance pin old_net new_net
  lappend rows [list $instance $pin $old_net $new_net]
}
close $channel

# Record the masters and places, which the change must leave exactly as they are.
set placed {}
foreach inst [$block getInsts] {
  set location [$inst getLocation]
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] {*}$location]
}

# rewire the pins by the map
set changed_nets {}
set created_nets {}
foreach row $rows {
  lassign $row instance pin old_net new_net
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "eco: no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $instance/$pin"
  }
  set net [$iterm getNet]
  set current [expr {$net eq "NULL" ? "" : [$net getName]}]
  if {$current ne $old_net} {
    error "eco: $instance/$pin is on '$current', the map expects '$old_net'"
  }
  if {$net ne "NULL"} {
    $iterm disconnect
    lappend changed_nets $old_net
  }
  set target [$block findNet $new_net]
  if {$target eq "NULL"} {
    set target [odb::dbNet_create $block $new_net]
    $target setSigType SIGNAL
    lappend created_nets $new_net
  }
  $iterm connect $target
  lappend changed_nets $new_net
  puts "eco: $instance/$pin moved from '$old_net' to $new_net"
}
set changed_nets [lsort -unique $changed_nets]
puts "eco: [llength $rows] pins rewired, [llength $changed_nets] nets changed, [llength $created_nets] created"

# Hold every other net where it lies: its wires become special wiring, which the router keeps as it finds it.
set held_nets 0
set held_shapes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact -sorted $changed_nets [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via {*}[$shape getViaXY] STRIPE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held_nets
}
puts "eco: $held_nets nets held with $held_shapes shapes"

# take the wires off the changed nets
foreach name $changed_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# route the changed nets below the held masks
set_routing_layers -signal $ECO_MIN_ROUTING_LAYER-$ECO_MAX_ROUTING_LAYER
global_route -verbose -congestion_report_file [report_file $stage congestion.rpt]
detailed_route -output_drc [report_file $stage drc.rpt] \
  -bottom_routing_layer $ECO_MIN_ROUTING_LAYER -top_routing_layer $ECO_MAX_ROUTING_LAYER \
  -droute_end_iter $DETAILED_ROUTE_END_ITERATION -verbose 1

# check that no cell moved or changed
set moved 0
foreach inst [$block getInsts] {
  set location [$inst getLocation]
  if {[dict get $placed [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getOrient] {*}$location]} {
    puts "eco: [$inst getName] moved or changed"
    incr moved
  }
}

# write the routed scratch layout and the changed net list for the splice
write_def [stage_file $stage def]
set channel [open [report_file $stage changed_nets.txt] w]
puts $channel [join $changed_nets \n]
close $channel

set violations 0
if {[file exists [report_file $stage drc.rpt]]} {
  set channel [open [report_file $stage drc.rpt]]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set wire_length 0
foreach name $changed_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set wire_length [expr {$wire_length + [$wire getLength]}]
  }
}
write_figures $stage [list pins_rewired [llength $rows] nets_changed [llength $changed_nets] \
  nets_created [llength $created_nets] nets_held $held_nets shapes_held $held_shapes \
  cells_changed $moved router_violations $violations \
  changed_wire_um [format %.1f [expr {double($wire_length) / $dbu}]]]
if {$moved > 0 || $violations > 0} {
  error "eco: $moved cells changed and $violations router violations"
}

# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]

# Read the frozen pin table and its die.
set table_die {}
set table_rows {}
set channel [open $PIN_PLACES]
foreach line [split [read $channel] \n] {
  if {[regexp {^# die (\d+) (\d+) (\d+) (\d+)} $line -> x1 y1 x2 y2]} {
    set table_die [list $x1 $y1 $x2 $y2]
  } elseif {$line ne "" && ![string match #* $line] && ![string match port,* $line]} {
    lappend table_rows [split $line ,]
  }
}
close $channel
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# Place every pin from the table when the outline is the table's.
if {$table_die eq $die_box} {
  foreach row $table_rows {
    lassign $row port edge layer_name status x1 y1 x2 y2
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "pins: $port of the pin table is not a port"
    }
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
  }
  foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
      error "pins: [$bterm getName] has no place in the pin table"
    }
  }
  puts "floorplan: [llength $table_rows] pins placed from [file tail $PIN_PLACES]"
  return
}
puts "floorplan: the die differs from the pin table's, so the spans place the pins"

# Snap to the vertical pin layer's tracks (M5: offset 12 nm, pitch 48 nm).
proc track_x {x} {
  return [format %.3f [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]]
}

proc fix_pin {name x y} {
  global IO_PLACER_V
  place_pin -pin_name $name -layer $IO_PLACER_V -location [list [track_x $x] $y] \
    -pin_size {0.024 0.192} -force_to_die_boundary
}

# clock and reset at the middle of the south edge
foreach {name offset} $CLOCK_PIN_OFFSETS {
  fix_pin $name [expr {$DIE_WIDTH / 2.0 + $offset}] 0
}

# Each clk chain gets its pair of scan pins over its own column of the core, so that the
# chains, which are stitched by location later, start and end under the north edge.
set clk_chains [dict get $SCAN_CHAINS clk]
set column_width [expr {$DIE_WIDTH / [llength $clk_chains]}]
set column 0
foreach chain $clk_chains {
  set middle [expr {($column + 0.5) * $column_width}]
  fix_pin "scan_in\[$chain\]" [expr {$middle - 0.5}] $die_top
  fix_pin "scan_out\[$chain\]" [expr {$middle + 0.5}] $die_top
  incr column
}

# grouped pins by edge, span in um
set_io_pin_constraint -pin_names [get_ports {shot_in_*}] -region "left:[join $SHOT_IN_SPAN -]"
set_io_pin_constraint -pin_names [get_ports {dose_out_*}] -region "right:[join $DOSE_OUT_SPAN -]"
set_io_pin_constraint -pin_names [get_ports {reg_*}] -region "top:[join $REG_PORT_SPAN -]"
set reg_chain [dict get $SCAN_CHAINS reg_clk]
set scan_control [get_ports [list scan_en scan_mode "scan_in\[$reg_chain\]" "scan_out\[$reg_chain\]"]]
set_io_pin_constraint -pin_names $scan_control -region "top:[join $SCAN_CONTROL_SPAN -]"

place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V -min_distance 2 -min_distance_in_tracks

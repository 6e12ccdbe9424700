# Hand-off views read back

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set view_dir [file normalize $::env(VIEW_DIR)]
set mode $::env(VIEW_MODE)
set faults 0

proc view_file {name} {
  global view_dir
  set path [file join $view_dir $name]
  if {![file exists $path]} {
    error "readback: $path is missing"
  }
  return $path
}

proc compare_names {what expected found} {
  global faults
  set missing {}
  foreach name $expected {
    if {$name ni $found} {
      lappend missing $name
    }
  }
  set extra {}
  foreach name $found {
    if {$name ni $expected} {
      lappend extra $name
    }
  }
  if {[llength $missing] || [llength $extra]} {
    puts "readback: FAIL $what: [llength $missing] missing ([lrange $missing 0 4]), [llength $extra] extra ([lrange $extra 0 4])"
    incr faults
  } else {
    puts "readback: $what agree, [llength $found] pins"
  }
}

set_thread_count $NUM_CORES

# technology, cells and the block abstract
read_lef $TECH_LEF
foreach vt $ASAP7_USE_VT {
  read_lef [file join $PLATFORM_DIR lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro $MACRO_NAMES {
  read_lef [file join $PLATFORM_DIR lef $macro.lef]
}
read_lef [view_file $DESIGN_NAME.lef]

# cells and block model of each corner
define_corners {*}$CORNERS
foreach corner $CORNERS {
  set tag [dict get $CORNER_LIB_TAG $corner]
  foreach vt $ASAP7_USE_VT {
    foreach {group date} $CELL_LIB_GROUPS {
      read_liberty -corner $corner [glob [file join $PLATFORM_DIR lib NLDM asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${date}.lib*]]
    }
  }
  foreach macro $MACRO_NAMES {
    read_liberty -corner $corner [file join $PLATFORM_DIR lib NLDM $macro.lib]
  }
  read_liberty -corner $corner [view_file ${DESIGN_NAME}_$corner.lib]
}

# netlist, constraints of this mode, parasitics
read_verilog [view_file $DESIGN_NAME.v]
link_design $DESIGN_NAME
read_sdc [view_file ${DESIGN_NAME}_$mode.sdc]
foreach corner $CORNERS {
  read_spef -corner $corner [view_file $DESIGN_NAME.spef]
}
puts "readback: $mode mode, [llength [get_cells *]] instances, [llength [get_ports *]] ports"

# ports of the netlist against the abstract and each model
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
set master [[ord::get_db] findMaster $DESIGN_NAME]
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$mterm getName]
  }
}
set size [format "%.3f x %.3f um" [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
puts "readback: abstract $DESIGN_NAME, $size"
compare_names "netlist ports and abstract pins" $ports [lsort $lef_pins]
foreach corner $CORNERS {
  set library [get_name [get_libs *_$corner]]
  set model_pins [lmap pin [get_lib_pins $library/$DESIGN_NAME/*] { get_full_name $pin }]
  compare_names "netlist ports and $library pins" $ports [lsort $model_pins]
}

# constraint gaps
# Spare flops hold their clock pin on a tie-low net, so the unclocked list may name them and
# nothing else. Any other gap is printed as the timer gives it.
with_output_to_variable gaps {check_setup -verbose}
set spare_clocks 0
set others {}
set in_unclocked 0
foreach line [split $gaps "\n"] {
  if {[regexp {^Warning: There (is|are) [0-9]+ unclocked register/latch pins?\.} $line]} {
    set in_unclocked 1
    continue
  }
  if {$in_unclocked && [regexp {^\s+(\S+)$} $line -> pin]} {
    if {[string match spare_g*_SDFHx*/CLK $pin]} {
      incr spare_clocks
    } else {
      lappend others $pin
    }
    continue
  }
  set in_unclocked 0
  if {$line ne ""} {
    puts $line
  }
}
if {[llength $others] > 0} {
  puts "Warning: There are [llength $others] unclocked register/latch pins."
  puts "  [join $others "\n  "]"
}
puts "readback: $spare_clocks spare flop clock pins on their tie-low nets"

# worst slack at each corner
foreach corner $CORNERS {
  set setup [format %.1f [worst_slack -max -corner $corner]]
  set hold [format %.1f [worst_slack -min -corner $corner]]
  puts "readback: $mode $corner setup $setup ps, hold $hold ps"
}

if {$faults} {
  error "readback: $faults faults in the $mode views"
}
puts "readback: $mode views read back"

# Clock insertion and slew check

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow settings.tcl]

set mode $env(CHECK_MODE)
set corner $env(CHECK_CORNER)
set layout_def $env(CLOCK_DEF)
set sdc_file constraints/${DESIGN_NAME}_$mode.sdc
if {[info exists env(CLOCK_SDC)] && $env(CLOCK_SDC) ne ""} {
  set sdc_file $env(CLOCK_SDC)
}
set worst_count 5
puts "clock: mode $mode, corner $corner, layout $layout_def, constraints $sdc_file"

# read technology, cells and macros
read_lef $TECH_LEF
foreach vt $ASAP7_USE_VT {
  read_lef [file join $PLATFORM_DIR lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro $MACRO_NAMES {
  read_lef [file join $PLATFORM_DIR lef $macro.lef]
}

# read this corner's timing views
set tag [dict get $CORNER_LIB_TAG $corner]
foreach vt $ASAP7_USE_VT {
  foreach {group date} $CELL_LIB_GROUPS {
    read_liberty [glob [file join $PLATFORM_DIR lib NLDM asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${date}.lib*]]
  }
}
foreach macro $MACRO_NAMES {
  read_liberty [file join $PLATFORM_DIR lib NLDM $macro.lib]
}

read_def $layout_def

# Record every clock-path transition limit on its way into the timer, because OpenSTA
# keeps no public query for it.
set clock_slew_limits {}
rename set_max_transition constraints_set_max_transition
proc set_max_transition {args} {
  global clock_slew_limits
  if {"-clock_path" in $args} {
    set value [lindex $args end-1]
    foreach clock [lindex $args end] {
      if {[catch {get_name $clock} name]} {
        set name $clock
      }
      if {![dict exists $clock_slew_limits $name] || $value < [dict get $clock_slew_limits $name]} {
        dict set clock_slew_limits $name $value
      }
    }
  }
  uplevel 1 [list constraints_set_max_transition {*}$args]
}
read_sdc $sdc_file
rename set_max_transition ""
rename constraints_set_max_transition set_max_transition

# OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, so the gated
# registers would have no clock in shift mode. Free the scan enable, which selects no clock path.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports $SCAN_ENABLE]
}

set_propagated_clock [all_clocks]

# parasitics
if {[info exists env(CLOCK_SPEF)] && $env(CLOCK_SPEF) ne ""} {
  read_spef $env(CLOCK_SPEF)
  puts "clock: parasitics from $env(CLOCK_SPEF)"
} else {
  source [file join $PLATFORM_DIR setRC.tcl]
  set_wire_rc -clock -layer $CTS_WIRE_LAYER
  estimate_parasitics -placement
  puts "clock: parasitics estimated from placement, clock wires as $CTS_WIRE_LAYER"
}

# sinks: register clock pins and every macro clock pin
# Spare flops have their clock pin on a tie-low net and are left out. The spare check holds each
# of them to that net.
set sinks {}
set sink_cells {}
set spare_flops 0
foreach pin [all_registers -clock_pins] {
  if {[string match spare_g* [get_full_name $pin]]} {
    incr spare_flops
    continue
  }
  dict set sinks [get_full_name $pin] flop
}
foreach cell [all_registers -cells] {
  if {[string match spare_g* [get_full_name $cell]]} {
    continue
  }
  dict set sink_cells [get_full_name $cell] 1
}
puts "clock: $spare_flops spare flops left out of the sinks"
foreach inst [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  dict set sink_cells [get_full_name $inst] 1
  foreach name $MACRO_CLOCK_PINS {
    set pin [get_pins -quiet [get_full_name $inst]/$name]
    if {[llength $pin] > 0} {
      dict set sinks [get_full_name $pin] macro
    }
  }
}

# Walk each clock from its port through buffers, inverters and gates to the sinks.
set tree_pins {}
set reached {}
set walked {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set nets {}
  foreach source [get_property $clock sources] {
    dict lappend tree_pins $clock_name $source

    # OpenROAD gives no net for a top-level pin, so take the net of the port's name there.
    set net [get_nets -quiet -of_objects $source]
    if {[llength $net] == 0 || $net eq "NULL"} {
      set net [get_nets -quiet [get_full_name $source]]
    }
    lappend nets $net
  }
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      if {[dict exists $walked $clock_name,[get_full_name $net]]} {
        continue
      }
      dict set walked $clock_name,[get_full_name $net] 1
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set name [get_full_name $pin]
        dict lappend tree_pins $clock_name $pin
        if {[dict exists $sinks $name]} {
          dict set reached $name $clock_name
          continue
        }
        set cell [get_cells -of_objects $pin]
        if {[dict exists $sink_cells [get_full_name $cell]]} {
          continue
        }
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          dict lappend tree_pins $clock_name $output
          set output_net [get_nets -quiet -of_objects $output]
          if {[llength $output_net] > 0} {
            lappend next $output_net
          }
        }
      }
    }
    set nets $next
  }
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e30}]
}

set failures 0
proc fail {text} {
  global failures
  incr failures
  puts "clock: FAIL $text"
}

# sinks that no clock reaches
set unreached 0
dict for {name kind} $sinks {
  if {![dict exists $reached $name]} {
    incr unreached
    if {$unreached <= $worst_count} {
      fail "no clock reaches $kind pin $name"
    }
  }
}
if {$unreached > $worst_count} {
  fail "[expr {$unreached - $worst_count}] more sinks with no clock"
}

# Judge the midpoint of the early and late arrival, which is the nominal insertion delay because the
# derates are symmetric. The late arrival, derates included, is printed beside it.
set insertion {}
dict for {name clock_name} $reached {
  set pin [get_pins $name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![finite $early] || ![finite $late]} {
    fail "no arrival at $name"
    continue
  }
  dict lappend insertion $clock_name [list $name [expr {($early + $late) / 2.0}] [dict get $sinks $name] $late]
}

# insertion and skew by clock, capped in ps on the core clock only
set insertion_max 350
set capped_clocks {clk}
dict for {clock_name entries} $insertion {
  set ranked [lsort -real -decreasing -index 1 $entries]
  set latest [lindex $ranked 0 1]
  set earliest [lindex $ranked end 1]
  set macro_count [llength [lsearch -all -index 2 $entries macro]]
  puts [format "clock: %s reaches %d sinks (%d macro pins), insertion %.1f to %.1f ps, skew %.1f ps" \
    $clock_name [llength $entries] $macro_count $earliest $latest [expr {$latest - $earliest}]]
  foreach entry [lrange $ranked 0 [expr {$worst_count - 1}]] {
    puts [format "clock:   %8.1f ps (late %.1f)  %s" [lindex $entry 1] [lindex $entry 3] [lindex $entry 0]]
  }
  if {$clock_name ni $capped_clocks} {
    continue
  }
  set over {}
  foreach entry $ranked {
    if {[lindex $entry 1] > $insertion_max} {
      lappend over $entry
    }
  }
  if {[llength $over] > 0} {
    fail [format "%d %s sinks over the %s ps insertion cap, worst %.1f ps at %s" \
      [llength $over] $clock_name $insertion_max [lindex $over 0 1] [lindex $over 0 0]]
  }
}

# slew at every pin of each clock tree
dict for {clock_name pins} $tree_pins {
  set slews {}
  foreach pin [lsort -unique $pins] {
    set slew [get_property $pin slew_max]
    if {[finite $slew]} {
      lappend slews [list [get_full_name $pin] $slew]
    }
  }
  set slews [lsort -real -decreasing -index 1 $slews]
  puts [format "clock: %s slew at %d tree pins, worst %.1f ps" $clock_name [llength $slews] [lindex $slews 0 1]]
  foreach entry [lrange $slews 0 [expr {$worst_count - 1}]] {
    puts [format "clock:   %8.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
  }
  if {![dict exists $clock_slew_limits $clock_name]} {
    puts "clock: the constraints set no clock-path transition limit on $clock_name, so its slew is reported only"
    continue
  }
  set limit [dict get $clock_slew_limits $clock_name]
  set over 0
  foreach entry $slews {
    if {[lindex $entry 1] > $limit} {
      incr over
    }
  }
  if {$over > 0} {
    fail [format "%d %s tree pins over the %s ps clock-path transition limit" $over $clock_name $limit]
  }
}

if {$failures > 0} {
  puts "clock: $failures failures in mode $mode at corner $corner"
  exit 1
}
puts "clock: pass in mode $mode at corner $corner"

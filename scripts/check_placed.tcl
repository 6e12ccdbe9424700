# Placed design check

set mode $env(CHECK_MODE)
set platform $env(FLOW_HOME)/platforms/asap7
set macro_names {fakeram7_2048x39 fakeregfile_128x64 fakeregfile_64x64}

# read technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_names {
    read_lef $platform/lef/$macro.lef
}
foreach vt {LVT SLVT RVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
        read_liberty $lib
    }
}
foreach macro $macro_names {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# read the placed design and this mode's constraints
read_def $env(PLACED_DEF)
read_sdc constraints/pec_engine_$mode.sdc

# report constraint gaps
# Spare flops hold their clock pin on a tie-low net, so the unclocked list may name them and
# nothing else. Any other gap is printed as the timer gives it.
puts "check: constraints of mode $mode"
with_output_to_variable gaps {check_setup -verbose}
set spare_clocks 0
set others {}
set block_lines {}
foreach line [split $gaps "\n"] {
  if {[regexp {^Warning: There (is|are) [0-9]+ unclocked register/latch pins?\.} $line]} {
    set block_lines unclocked
    continue
  }
  if {$block_lines eq "unclocked" && [regexp {^\s+(\S+)$} $line -> pin]} {
    if {[string match spare_g*_SDFHx*/CLK $pin]} {
      incr spare_clocks
    } else {
      lappend others $pin
    }
    continue
  }
  set block_lines {}
  if {$line ne ""} {
    puts $line
  }
}
if {[llength $others] > 0} {
  puts "Warning: There are [llength $others] unclocked register/latch pins."
  puts "  [join $others "\n  "]"
}
puts "check: $spare_clocks spare flop clock pins on their tie-low nets"

set block [ord::get_db_block]
set faults 0

# Print the first faults only, since a supply fault repeats on every cell.
proc fault {text} {
    global faults
    incr faults
    if {$faults <= 40} {
        puts "fault: $text"
    }
}

# check macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fault "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name reaches outside the core"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fault "macro $name is turned ([$inst getOrient])"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set one [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set other [[lindex $macros $j] getBBox]
        if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
            fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
puts "check: [llength $macros] macros"

# check supply pins of every instance
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fault "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        } elseif {[$net getSigType] ne $type} {
            fault "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
        }
    }
}
puts "check: $supply_pins supply pins"

# check that each supply net forms one grid
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        check_power_grid -net [$net getName]
    }
}

puts "check: $faults faults in mode $mode"
if {$faults > 0} {
    exit 1
}

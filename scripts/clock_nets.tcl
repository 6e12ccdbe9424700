# Clock nets of a sign-off layout, for the power breakdown (scripts/power_breakdown.py).
#
# Run in OpenROAD from the folder of one sign-off run (the folder holding layout/,
# parasitics/ and power/). It reads the typical Liberty that the power check reads,
# the final database and the typical parasitics, and writes clock_nets.tsv: one row a
# net that the layout marks as a clock, with its driver, its wire and pin capacitance
# and the number and Liberty capacitance of its loads of each kind (fF).

set libs [lsort [concat \
  [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_TT_*.lib*] \
  [glob power/macro*.lib]]]
foreach lib $libs { read_liberty $lib }
read_db layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER parasitics/TT.spef] 1]
read_spef parasitics/TT.spef
sta::set_path_divider /

# capacitance of one load pin, in fF, from the first library that has its cell
proc pin_cap {master pin} {
  global pin_caps
  if {![info exists pin_caps($master/$pin)]} {
    set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
    if {$lib_pin eq ""} { error "no Liberty pin $master/$pin" }
    set pin_caps($master/$pin) [get_property $lib_pin capacitance]
  }
  return $pin_caps($master/$pin)
}

# the kind of a load: a register, a macro, a clock gate, a buffer or inverter, or other logic
proc load_kind {master} {
  if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]} { return flop }
  if {[regexp {^fake} $master]} { return macro }
  if {[regexp {^ICG} $master]} { return gate }
  if {[regexp {^(BUF|INV|CKINV|HB)} $master]} { return buffer }
  return other
}

set kinds {flop macro gate buffer other}
set out [open $::env(CLOCK_NETS_OUT) w]
puts $out [join [concat {net driver driver_cell wire_ff pin_ff} [lmap kind $kinds { string cat ${kind}_loads }] [lmap kind $kinds { string cat ${kind}_ff }]] \t]
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set name [$net getName]
  sta::redirect_string_begin
  report_net -digits 6 $name
  set text [sta::redirect_string_end]
  if {![regexp {Pin capacitance:\s+([0-9.]+)} $text -> pin_total]} { error "no pin capacitance for $name" }
  if {![regexp {Wire capacitance:\s+([0-9.]+)} $text -> wire]} { error "no wire capacitance for $name" }
  set driver ""
  set driver_cell ""
  foreach kind $kinds { set loads($kind) 0; set caps($kind) 0.0 }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      set driver [$inst getName]
      set driver_cell $master
    } else {
      set kind [load_kind $master]
      incr loads($kind)
      set caps($kind) [expr {$caps($kind) + [pin_cap $master [$mterm getName]]}]
    }
  }
  if {$driver eq "" && [llength [$net getBTerms]]} {
    set driver [[lindex [$net getBTerms] 0] getName]
    set driver_cell port
  }
  puts $out [join [concat [list $name $driver $driver_cell $wire $pin_total] [lmap kind $kinds { set loads($kind) }] [lmap kind $kinds { set caps($kind) }]] \t]
  incr count
}
close $out
puts "CLOCK NETS $count"

# Layout picture

source [file join [file dirname [file normalize [info script]]] settings.tcl]

read_lef $TECH_LEF
foreach vt $ASAP7_USE_VT {
  read_lef [file join $PLATFORM_DIR lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro $MACRO_NAMES {
  read_lef [file join $PLATFORM_DIR lef $macro.lef]
}
read_def $::env(PICTURE_DEF)

# Hide the supply straps, which cover the whole core, and the taps and fill.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Optionally highlight the instances whose names match PICTURE_HIGHLIGHT (for example an ECO's new
# cells), which are drawn at their true size and would otherwise be lost among the others.
# The wires are hidden then, so that the cells show.
if {[info exists ::env(PICTURE_HIGHLIGHT)] && $::env(PICTURE_HIGHLIGHT) ne ""} {
  gui::set_display_controls "Nets/*" visible false
  # Keep the other cells in view where PICTURE_CONTEXT is set, for marks spread over the core.
  if {![info exists ::env(PICTURE_CONTEXT)] || $::env(PICTURE_CONTEXT) eq ""} {
    gui::set_display_controls "Instances/StdCells/*" visible false
  }
  foreach pattern $::env(PICTURE_HIGHLIGHT) {
    set found [select -type Inst -name $pattern -highlight 0]
    puts "picture: highlighted $found instances matching $pattern"
    if {$found == 0} {
      puts "picture: no instance matches $pattern"
      exit 1
    }
  }
  gui::clear_selections
}

# Optionally draw the nets named in PICTURE_NETS in a highlight colour of their own.
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) ne ""} {
  foreach pattern $::env(PICTURE_NETS) {
    set found [select -type Net -name $pattern -highlight 1]
    puts "picture: highlighted $found nets matching $pattern"
    if {$found == 0} {
      puts "picture: no net matches $pattern"
      exit 1
    }
  }
  gui::clear_selections
}

# whole die at 0.2 um a pixel, or with highlighted instances the box around them, 10 um wider on
# each side, at 0.05 um a pixel
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
set resolution 0.2
if {[info exists ::env(PICTURE_HIGHLIGHT)] && $::env(PICTURE_HIGHLIGHT) ne ""} {
  set box {}
  foreach inst [$block getInsts] {
    set matched 0
    foreach pattern $::env(PICTURE_HIGHLIGHT) {
      set matched [expr {$matched || [string match $pattern [$inst getName]]}]
    }
    if {!$matched} {
      continue
    }
    set b [$inst getBBox]
    if {$box eq {}} {
      set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    } else {
      set box [list [expr {min([lindex $box 0], [$b xMin])}] [expr {min([lindex $box 1], [$b yMin])}] \
                   [expr {max([lindex $box 2], [$b xMax])}] [expr {max([lindex $box 3], [$b yMax])}]]
    }
  }
  set margin 10.0
  set area [list [expr {max([lindex $area 0], [lindex $box 0] / $dbu - $margin)}] \
                 [expr {max([lindex $area 1], [lindex $box 1] / $dbu - $margin)}] \
                 [expr {min([lindex $area 2], [lindex $box 2] / $dbu + $margin)}] \
                 [expr {min([lindex $area 3], [lindex $box 3] / $dbu + $margin)}]]
  set resolution 0.05
  if {[info exists ::env(PICTURE_WHOLE)] && $::env(PICTURE_WHOLE) ne ""} {
    set area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
  }
}
if {[info exists ::env(PICTURE_RESOLUTION)] && $::env(PICTURE_RESOLUTION) ne ""} {
  set resolution $::env(PICTURE_RESOLUTION)
}
puts "picture: area $area um at $resolution um a pixel"
save_image -area $area -resolution $resolution $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
exit

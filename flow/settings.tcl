# Paihia-PEC layout settings

# design
set DESIGN_NAME pec_engine
# Make passes its thread count down, so that every stage runs on the same figure.
set NUM_CORES [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]

# platform
if {[info exists ::env(FLOW_HOME)]} {
  set PLATFORM_DIR [file join $::env(FLOW_HOME) platforms asap7]
} else {
  set PLATFORM_DIR /opt/orfs/flow/platforms/asap7
}
set TECH_LEF [file join $PLATFORM_DIR lef asap7_tech_1x_201209.lef]
set ASAP7_USE_VT {L SL R}
set MACRO_NAMES {fakeram7_2048x39 fakeregfile_128x64 fakeregfile_64x64}
set PLACE_SITE asap7sc7p5t

# corners, slow first
set CORNERS {slow fast}
set CORNER_LIB_TAG {slow SS fast FF}
set CELL_LIB_GROUPS {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

# cells left to synthesis or never used by repair
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFL* DFFHQx4* ICG*}
set TAP_CELL_NAME TAPCELL_ASAP7_75t_L
set TIELO_CELL TIELOx1_ASAP7_75t_L
set TIEHI_CELL TIEHIx1_ASAP7_75t_L
set FILL_CELLS {}
foreach vt $ASAP7_USE_VT {
  foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend FILL_CELLS ${base}_ASAP7_75t_$vt
  }
}

# floorplan, sizes in um. DIE_WIDTH is the one setting of the outline: the height, the macro
# origins, the east strip and the pin spans below follow from it and from the macros' sizes,
# which are read from their views. The plan's floorplan section gives the width's derivation.
set DIE_WIDTH 200.448
# Only the floorplan check's failing cases set this, to lay out an outline that the check must reject.
if {[info exists ::env(LAYOUT_DIE_WIDTH)]} {
  set DIE_WIDTH $::env(LAYOUT_DIE_WIDTH)
}
set DIE_ASPECT 1.25
set ROW_HEIGHT 0.27
set SITE_WIDTH 0.054
set DIE_HEIGHT [expr {round($DIE_WIDTH * $DIE_ASPECT / $ROW_HEIGHT) * $ROW_HEIGHT}]
set CORE_MARGIN 1.08
# utilization after placement, the target and the band that the floorplan check holds
set CORE_UTILIZATION_TARGET 0.50
set CORE_UTILIZATION_MIN 0.495
set CORE_UTILIZATION_MAX 0.505
set EAST_STRIP_SHARE 0.03
set EAST_STRIP_GRID 0.432
set EAST_STRIP_MEMBERS {u_dose_output}

proc lef_macro_size {master} {
  global PLATFORM_DIR
  set channel [open [file join $PLATFORM_DIR lef $master.lef]]
  set text [read $channel]
  close $channel
  if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    error "settings: no SIZE in the view of $master"
  }
  return [list $width $height]
}
proc settings_snap {value step} {
  return [format %.3f [expr {round($value / $step) * $step}]]
}
proc settings_floor {value step} {
  return [format %.3f [expr {floor($value / $step + 1e-9) * $step}]]
}

set core_left $CORE_MARGIN
set core_bottom $CORE_MARGIN
set core_right [expr {$DIE_WIDTH - $CORE_MARGIN}]
set core_top [expr {$DIE_HEIGHT - $CORE_MARGIN}]
set core_height [expr {$core_top - $core_bottom}]
# The narrow revision's rows end here, an endcap inside its core edge.
set NARROW_DIE_WIDTH [expr {floor($DIE_WIDTH * (1.0 - $EAST_STRIP_SHARE) / $EAST_STRIP_GRID + 1e-9) * $EAST_STRIP_GRID}]
set EAST_STRIP_LEFT [expr {$NARROW_DIE_WIDTH - $CORE_MARGIN - 2 * $SITE_WIDTH}]

# shot store, four macros in the north-west corner, two facing pairs, one a bank, so that the
# logic that reads and writes it gathers at the channels' south mouths with the row buffer
set STORE_MASTER fakeram7_2048x39
set STORE_UNIT u_store
set STORE_WEST_GAP 0.92
set STORE_NORTH_GAP 0.92
set STORE_CHANNEL 10.0
set STORE_BACK_GAP 0.7
lassign [lef_macro_size $STORE_MASTER] store_width store_height
set STORE_ORIGIN [list [settings_snap [expr {$core_left + $STORE_WEST_GAP}] $SITE_WIDTH] \
  [settings_floor [expr {$core_top - $STORE_NORTH_GAP - $store_height}] $ROW_HEIGHT]]
set store_east [expr {[lindex $STORE_ORIGIN 0] + 4 * $store_width + 2 * $STORE_CHANNEL + $STORE_BACK_GAP}]
set store_east_channel [expr {$store_east - $store_width - $STORE_CHANNEL / 2.0}]

# row buffer, a facing pair centred under the store's east channel, at the south edge
set ROW_BUFFER_MASTER fakeregfile_64x64
set ROW_BUFFER_UNIT u_row_buffer
set ROW_BUFFER_CHANNEL 12.0
set ROW_BUFFER_SOUTH_GAP 2.92
lassign [lef_macro_size $ROW_BUFFER_MASTER] row_buffer_width
set ROW_BUFFER_ORIGIN [list [settings_snap [expr {$store_east_channel - $row_buffer_width - $ROW_BUFFER_CHANNEL / 2.0}] $SITE_WIDTH] \
  [settings_snap [expr {$core_bottom + $ROW_BUFFER_SOUTH_GAP}] $ROW_HEIGHT]]

# line buffers, two facing stacks around the column adder trees east of the store; the share
# is the part of the core's free height south of the west stack
set LINE_BUFFER_MASTER fakeregfile_128x64
set LINE_BUFFER_UNIT u_column_filter
set LINE_BUFFER_COUNT 5
set LINE_BUFFER_WEST_GAP 8.0
set LINE_BUFFER_SOUTH_SHARE 0.4
set LINE_BUFFER_CHANNEL 24.0
set LINE_BUFFER_REACH 54.0
lassign [lef_macro_size $LINE_BUFFER_MASTER] line_buffer_width line_buffer_height
set line_stack_height [expr {(($LINE_BUFFER_COUNT + 1) / 2) * $line_buffer_height}]
set LINE_BUFFER_ORIGIN [list [settings_snap [expr {$store_east + $LINE_BUFFER_WEST_GAP}] $SITE_WIDTH] \
  [settings_snap [expr {$core_bottom + $LINE_BUFFER_SOUTH_SHARE * ($core_height - $line_stack_height)}] $ROW_HEIGHT]]

# exposure window, a facing pair in the north-east, clear of the east strip
set EXPOSURE_MASTER fakeregfile_128x64
set EXPOSURE_UNIT u_exposure_window
set EXPOSURE_CHANNEL 10.0
set EXPOSURE_EAST_GAP 12.0
set EXPOSURE_NORTH_GAP 12.0
lassign [lef_macro_size $EXPOSURE_MASTER] exposure_width exposure_height
set EXPOSURE_ORIGIN [list [settings_snap [expr {$EAST_STRIP_LEFT - $EXPOSURE_EAST_GAP - 2 * $exposure_width - $EXPOSURE_CHANNEL}] $SITE_WIDTH] \
  [settings_snap [expr {$core_top - $EXPOSURE_NORTH_GAP - $exposure_height}] $ROW_HEIGHT]]

# macro keep-out and the rows cut around it
set MACRO_PLACE_HALO 1.0
set MACRO_ROWS_HALO_X 1.0
set MACRO_ROWS_HALO_Y 1.0
set PIN_COLUMN_KEEPOUT 0.046

# pins: the shot input on the west edge just south of the store, where its channels open to the
# intake; the other spans as shares of their edge, the dose output on the east edge beside the
# updater, the register port and scan in the middle of the north edge
set IO_PLACER_H M4
set IO_PLACER_V M5
set SHOT_IN_LENGTH 32.0
set DOSE_OUT_SHARES {0.49 0.94}
set REG_PORT_SHARES {0.51 0.87}
set SCAN_CONTROL_SHARES {0.46 0.50}
set SHOT_IN_GAP 2.0
set SHOT_IN_SPAN [list [settings_snap [expr {[lindex $STORE_ORIGIN 1] - $SHOT_IN_GAP - $SHOT_IN_LENGTH}] 0.1] \
  [settings_snap [expr {[lindex $STORE_ORIGIN 1] - $SHOT_IN_GAP}] 0.1]]
set DOSE_OUT_SPAN [list [settings_snap [expr {[lindex $DOSE_OUT_SHARES 0] * $DIE_HEIGHT}] 0.1] [settings_snap [expr {[lindex $DOSE_OUT_SHARES 1] * $DIE_HEIGHT}] 0.1]]
set REG_PORT_SPAN [list [settings_snap [expr {[lindex $REG_PORT_SHARES 0] * $DIE_WIDTH}] 0.1] [settings_snap [expr {[lindex $REG_PORT_SHARES 1] * $DIE_WIDTH}] 0.1]]
set SCAN_CONTROL_SPAN [list [settings_snap [expr {[lindex $SCAN_CONTROL_SHARES 0] * $DIE_WIDTH}] 0.1] [settings_snap [expr {[lindex $SCAN_CONTROL_SHARES 1] * $DIE_WIDTH}] 0.1]]
set CLOCK_PIN_OFFSETS {clk -1.0 rst_n 1.0}
# Release 1.2 froze the pins: the table holds its places, which the spans above derived. A study
# outline of another width places its pins from the spans again.
set PIN_PLACES [file join [file dirname [file normalize [info script]]] pin_places.csv]
set SOUTH_MIDDLE_SHARE 0.10

# taps
set TAP_DISTANCE 25
set TAP_ROW_MIN_WIDTH 1.0

# power grid
set PDN_PIN_LAYER M9
set PDN_M5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set PDN_MACRO_M5 {width 0.12 spacing 0.072 pitch 1.08 offset 0.3}
set PDN_M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set PDN_M7 {width 0.544 spacing 0.32 pitch 10.8 offset 2.0}
set PDN_M8 {width 1.6 spacing 1.0 pitch 10.8 offset 2.0}
set PDN_M9 {width 1.6 spacing 1.0 pitch 10.8 offset 2.0}
set PDN_CUT_PITCH_M6_M7 0.078
set PDN_CUT_PITCH_M8_M9 0.114
# The platform gives M8 and M9 no resistance, which stops drop analysis, so take the
# extraction rules' values (ohm per um).
set SUPPLY_LAYER_RC {M8 8.4e-3 M9 8.9e-3}

# scan
set SCAN_ENABLE scan_en
set SCAN_FLOP_MAP {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set SYNC_MODULES {sync_cell reset_sync}
set SCAN_CHAINS {clk {0 1 2 3 4 5 6} reg_clk {7}}
set SCAN_ROW_BIN 8.1
set SCAN_EN_FANOUT 24
set SCAN_EN_BUFFER BUFx4_ASAP7_75t_L

# ports
set CLOCK_PORTS {clk reg_clk}
set PORT_BUFFER BUFx4_ASAP7_75t_L
set SCAN_IN_DELAY_CELL HB4xp67_ASAP7_75t_L
set SCAN_IN_DELAY_COUNT 2

# placement
set PLACE_DENSITY 0.62
set GPL_TIMING_DRIVEN 1
set GPL_ROUTABILITY_DRIVEN 1

# spare cells, one group of this mix at each point of a staggered lattice, and at the
# lattice's other points where the placed logic is dense; the plan's section on spare cells
# derives the mix, the pitch and the reach
set SPARE_FLAVOR R
set SPARE_MIX {
  TIELOx1 1 TIEHIx1 1 INVx1 2 INVx2 1 BUFx2 1 BUFx4 1 NAND2x1 1 NOR2x1 1 AND2x2 1 OR2x2 1
  AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1 XOR2x2 1 XNOR2x2 1 SDFHx1 1
}
set SPARE_PITCH 22.0
set SPARE_REACH 22.0
set SPARE_MIN_UTILIZATION 0.05
set SPARE_DENSE_UTILIZATION 0.40
set SPARE_EDGE_CLEARANCE 4.0
set SPARE_MACRO_CLEARANCE 0.5
set SPARE_SAMPLE_STEP 2.0

# clock tree, times in ps
set CTS_BUF_LIST {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set CTS_ROOT_BUF BUFx24_ASAP7_75t_SL
set CTS_WIRE_LAYER M5
set MACRO_CLOCK_PINS {clk rclk wclk}
# An access gate drives a 25 fF macro clock pin, which the synthesized x1 gate takes 150 ps over.
set MACRO_ACCESS_GATE ICGx4_ASAP7_75t_SL
set CTS_MAX_SKEW 40
set CTS_ARGS {}
set CTS_INSERTION_MAX 350
set CTS_CLUSTER_SIZE 24
set CTS_CLUSTER_DIAMETER 40

# repair, margins in ps
set SETUP_SLACK_MARGIN 0
set HOLD_SLACK_MARGIN 10
set TNS_END_PERCENT 100
# A functional ECO repairs its new cells with placement parasitics, ahead of routing and extraction.
set ECO_SETUP_MARGIN 20

# routing
set MIN_ROUTING_LAYER M2
set MIN_CLK_ROUTING_LAYER M4
set MAX_ROUTING_LAYER M7
set ROUTING_LAYER_ADJUSTMENT 0.25
set DETAILED_ROUTE_END_ITERATION 64

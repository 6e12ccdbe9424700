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

# floorplan, sizes in um
set DIE_WIDTH 196.0
set DIE_ASPECT 1.25
set DIE_HEIGHT [expr {$DIE_WIDTH * $DIE_ASPECT}]
set CORE_MARGIN 1.08
set CORE_UTILIZATION_MAX 0.50
set EAST_STRIP_SHARE 0.03
set EAST_STRIP_GRID 0.432
set EAST_STRIP_MEMBERS {u_dose_output}

# shot store, four macros against the west edge
set STORE_MASTER fakeram7_2048x39
set STORE_UNIT u_store
set STORE_ORIGIN {2.0 36.0}
set STORE_CHANNEL 10.0
set STORE_BACK_GAP 0.7

# row buffer, a facing pair under the second channel mouth
set ROW_BUFFER_MASTER fakeregfile_64x64
set ROW_BUFFER_UNIT u_row_buffer
set ROW_BUFFER_ORIGIN {64.0 4.0}
set ROW_BUFFER_CHANNEL 10.0

# line buffers, two facing stacks around the column adder trees
set LINE_BUFFER_MASTER fakeregfile_128x64
set LINE_BUFFER_UNIT u_column_filter
set LINE_BUFFER_ORIGIN {112.0 80.0}
set LINE_BUFFER_CHANNEL 20.0
set LINE_BUFFER_REACH 52.0

# exposure window, a facing pair in the north-east
set EXPOSURE_MASTER fakeregfile_128x64
set EXPOSURE_UNIT u_exposure_window
set EXPOSURE_ORIGIN {150.0 198.0}
set EXPOSURE_CHANNEL 10.0

# macro keep-out and the rows cut around it
set MACRO_PLACE_HALO 1.0
set MACRO_ROWS_HALO_X 1.0
set MACRO_ROWS_HALO_Y 1.0
set PIN_COLUMN_KEEPOUT 0.046

# pins
set IO_PLACER_H M4
set IO_PLACER_V M5
set SHOT_IN_SPAN {2.0 34.0}
set DOSE_OUT_SPAN {120.0 230.0}
set REG_PORT_SPAN {100.0 170.0}
set SCAN_CONTROL_SPAN {90.0 98.0}
set CLOCK_PIN_OFFSETS {clk -1.0 rst_n 1.0}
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

# clock tree, times in ps
set CTS_BUF_LIST {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set CTS_ROOT_BUF BUFx24_ASAP7_75t_SL
set CTS_WIRE_LAYER M5
set MACRO_CLOCK_PINS {clk rclk wclk}
set MACRO_CLOCK_BUFFER BUFx12f_ASAP7_75t_SL
set CTS_MAX_SKEW 40
set CTS_ARGS {}
set CTS_INSERTION_MAX 350
set CTS_CLUSTER_SIZE 24
set CTS_CLUSTER_DIAMETER 40

# repair, margins in ps
set SETUP_SLACK_MARGIN 0
set HOLD_SLACK_MARGIN 10
set TNS_END_PERCENT 100

# routing
set MIN_ROUTING_LAYER M2
set MIN_CLK_ROUTING_LAYER M4
set MAX_ROUTING_LAYER M7
set ROUTING_LAYER_ADJUSTMENT 0.25
set DETAILED_ROUTE_END_ITERATION 64

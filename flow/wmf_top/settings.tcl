# PATHS
set BUILD_DIR [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/wmf_top"}]
set THREADS [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set PLATFORM_DIR [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]

# SYNTHESIS
set VT_TAGS {R L SL}
set SYNTH_EFFORT high

# Cells that the flow cannot take from synthesis, as in the tile.
set DONT_USE {
  DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN*
  SDF* DHL* DLL*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# MACROS
set SRAM_MASTER fakeram7_2048x39
set TILE_MASTER wmf_tile
set TILE_VIEWS build/wmf_tile/views
set MACRO_LEFS [list $PLATFORM_DIR/lef/$SRAM_MASTER.lef $TILE_VIEWS/wmf_tile.lef]
foreach {key suffix} {SS ss TT tt FF ff} {
  set MACRO_LIBS($key) [list $PLATFORM_DIR/lib/NLDM/$SRAM_MASTER.lib $TILE_VIEWS/wmf_tile_$suffix.lib]
}

# FLOORPLAN
set SITE asap7sc7p5t
set ASPECT_RATIO 1.6          ;# die width over height
set MAX_ASPECT 1.6
# Standard cells over the whole core, which the tiles and macros fill by half.
set UTILIZATION_RANGE {0.01 0.04}
set EDGE_MARGIN 5.0           ;# die edge to the tiles and the macro row
set CORE_INSET 1.08           ;# die edge to the first row
set TILE_CHANNEL 12.0         ;# between tile rows and between tile columns
set MAX_TILE_CHANNEL 12.0     ;# the specification's limit, checked on the placed die
set SRAM_CHANNEL 15.0         ;# shared pin channel of a macro pair
set COLLECTOR_BAND 15.0       ;# east of the last tile column
set BROADCAST_GAP 20.0        ;# least room between the macro row and the tiles
set MACRO_HALO 0.5
set MACRO_ORIENTATIONS {
  *_even.u_macro MY
  *_odd.u_macro  R0
  tile*          {R0 MX}
}
set SIGNAL_LAYERS {M2 M7}
set MAX_ROUTING_LAYER M7
set SUPPLY_PIN_LAYER M9
set CLOCK_LAYERS {M4 M7}
set PIN_LAYER_VERTICAL M5
set PIN_LAYER_HORIZONTAL M4
set PIN_SIDES {
  west  {clk rst_n flow_in_*}
  east  {refined_out_*}
  south {ring_* scan_* test_mode}
}
# Registers held to their part of the floorplan in global placement, by
# instance name: each broadcast copy in its channel, the port flops by their
# pins and the ring by the south edge.
set PLACE_REGIONS {
  upper_channel {u_bcast.upper_* u_bcast.u_upper_gate.*}
  lower_channel {u_bcast.lower_* u_bcast.u_lower_gate.*}
  input_stage   {u_input.pin_* u_input.ready* u_input.not_ready*}
  collector     {u_collect.refined_out_* u_collect.skid_* u_collect.frame_sent* u_collect.result_sent*}
  ring          {u_ring.*}
}
set INPUT_STAGE_WIDTH 40.0
set PORT_PIN_SPAN 60.0          ;# length of edge that the west and east port pins take
set RING_HEIGHT 30.0
set TAP_CELL TAPCELL_ASAP7_75t_R
set TAP_DISTANCE 25

# POWER GRID
set RAIL_WIDTH 0.018
set M5_STRAP_WIDTH 0.12
set M5_STRAP_PITCH 5.4
set M6_STRAP_WIDTH 0.288
set M6_STRAP_PITCH 21.6
set M7_STRAP_WIDTH 0.544
set M7_STRAP_PITCH 21.6
set M8_STRAP_WIDTH 1.6
set M8_STRAP_PITCH 10.8
set M9_STRAP_WIDTH 1.6
set M9_STRAP_PITCH 10.8
set M6_M7_CUT_PITCH 0.078
set M8_M9_CUT_PITCH 0.114
set M8_RESISTANCE 8.4e-3
set M9_RESISTANCE 8.9e-3

# SCAN
set SCAN_CHAINS 4
set SCAN_FLOPS {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set SCAN_ENABLE scan_en
set LOCKUP_LATCH DLLx1_ASAP7_75t_R
set SYNC_FIRST_STAGES {*stage1*}

# PLACEMENT
# The hold buffers are slow at any load, so setup repair leaves them for the
# hold repair after the tree.
set PLACE_DONT_USE {HB*}
# Nor does hold repair take them, from the tree on. Hold at FF on the
# flow-in pins and setup at SS on the same paths leave little between
# them, since the port budgets count from the mean arrival and the derates
# act on the whole tree: a pad that grows less from FF to SS leaves more.
# At the Liberty tables' second slew and load point the hold cell
# HB1xp67 (RVT) grows 1.91 times, BUFx2 1.90 in RVT, 1.76 in LVT and 1.67
# in SLVT; on the routed top the pads came out HB1xp67 twice on the worst
# flow-in path, and with hold cells barred both checks met there.
set HOLD_DONT_USE {HB*}
set PLACE_DENSITY 0.55
set PORT_BUFFER BUFx4_ASAP7_75t_R
set MAX_WIRE_LENGTH 60         ;# longest unbuffered wire, um
set SETUP_MARGIN 0

# VT RECOVERY
# On the database of the ECO stage, with its hold margin. With its setup
# margin of 5 ps, the sign-off read three ends whose paths had been swapped
# 7 to 12 ps slower than this stage did (tile[11] col_data[83] +5.2 ps
# here, -7.0 ps there), all on long buffered wires to the tiles, the
# collector and the line buffers. Setup keeps 20 ps here.
set VT_INPUT 7_eco
set VT_STEPS {SL L L R}
set VT_SETUP_MARGIN 20
set VT_HOLD_MARGIN 1.5
set VT_BATCHES {200 20 1 1}
set VT_READ_CONSTRAINTS_AGAIN 1

# SYNTHESIS
set VT_TAGS {R L}
set SYNTH_EFFORT high

# Cells that the flow cannot take from synthesis. DFFHQx4 has no scan twin,
# and the falling-edge and set-reset flops have none either. Scan flops,
# latches and clock gates are put in by the flow or the RTL, and every clock
# gate stays ICGx1.
set DONT_USE {
  DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN*
  SDF* DHL* DLL*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# FLOORPLAN
set UTILIZATION 0.68
set UTILIZATION_RANGE {0.66 0.75}   ;# placed, with repair buffers
set ASPECT_RATIO 1.0
set MAX_ASPECT 1.3
set CORE_MARGIN 0.54
set SIGNAL_LAYERS {M2 M6}
set MAX_ROUTING_LAYER M6
set SUPPLY_PIN_LAYER M6
set CLOCK_LAYERS {M4 M6}
set PIN_LAYER_VERTICAL M5
set PIN_LAYER_HORIZONTAL M4
set PIN_SIDES {
  north {col_valid col_data* col_slots* col_last col_credit cfg_valid cfg_addr* cfg_data*}
  east  {res_valid res_data* res_ack}
  west  {clk rst_n scan_en test_mode scan_in* scan_out*}
}
set TAP_CELL TAPCELL_ASAP7_75t_R
set TAP_DISTANCE 25

# POWER GRID
set RAIL_WIDTH 0.018
set M5_STRAP_WIDTH 0.12
set M5_STRAP_SPACING 1.23     ;# VSS half a pitch from VDD
set M5_STRAP_PITCH 2.7
set M5_STRAP_OFFSET 1.35
set M6_STRAP_WIDTH 0.288
set M6_STRAP_SPACING 2.412
set M6_STRAP_PITCH 5.4
set M6_STRAP_OFFSET 1.35

# SCAN
set SCAN_CHAINS 6
set SCAN_FLOPS {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set SCAN_ENABLE scan_en
set LOCKUP_LATCH DLLx1_ASAP7_75t_R
set SYNC_FIRST_STAGES {*stage1*}
set KEEP_TIE_CELLS {}

# SPARE CELLS
# Groups on a grid of rows and columns over the core, each of three sets,
# about 2% of the cell area (doc/floorplan.rst).
set SPARE_GRID {4 4}
set SPARE_SETS 3
set SPARE_LINE_WIDTH 5.4
set SPARE_PATTERN spare_*

# PLACEMENT
set PLACE_DENSITY 0.70
set SETUP_MARGIN 0

# VT RECOVERY
# On the routed database, with the margins of the routing stage.
set VT_INPUT 7_route
set VT_STEPS {SL L L R}
set VT_SETUP_MARGIN 5
set VT_HOLD_MARGIN 5
set VT_BATCHES {200 20 1}
set VT_READ_CONSTRAINTS_AGAIN 0

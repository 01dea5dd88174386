source flow/common/setup.tcl
set_thread_count $THREADS
read_db $BUILD_DIR/2_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 carry the current across the die. M6 and M7 stay sparse because
# they also carry the broadcast and the results, and the M9 straps keep one
# regular pitch from the die origin for the bump sites. M5 is twice as dense
# as M6: it joins the macros' M4 rails and the cell rows to the grid above,
# and at the pitch of M6 the line-buffer macros dropped most.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M2 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M5 -width $M5_STRAP_WIDTH -pitch $M5_STRAP_PITCH -offset 2.7
add_pdn_stripe -grid core -layer M6 -width $M6_STRAP_WIDTH -pitch $M6_STRAP_PITCH -offset 5.4
add_pdn_stripe -grid core -layer M7 -width $M7_STRAP_WIDTH -pitch $M7_STRAP_PITCH -offset 5.4
add_pdn_stripe -grid core -layer M8 -width $M8_STRAP_WIDTH -pitch $M8_STRAP_PITCH -offset 2.7
add_pdn_stripe -grid core -layer M9 -width $M9_STRAP_WIDTH -pitch $M9_STRAP_PITCH -offset 2.7 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 array puts its cuts closer than the rules allow.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $M6_M7_CUT_PITCH
add_pdn_connect -grid core -layers {M7 M8}
# The default V8 array breaks the cut spacing between wide M8 and M9 straps.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $M8_M9_CUT_PITCH

# LINE-BUFFER MACROS
# The macros' M4 rails are joined by the core grid's M5 straps, which pass over them.
define_pdn_grid -name sram -macro -cells $SRAM_MASTER -voltage_domains CORE -halo $MACRO_HALO
add_pdn_connect -grid sram -layers {M4 M5}

# TILES
# The tiles' M6 rails are joined by the core grid's M7 straps, which pass over them.
define_pdn_grid -name tile -macro -cells $TILE_MASTER -voltage_domains CORE -halo $MACRO_HALO
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch $M6_M7_CUT_PITCH

pdngen

# CHECK
# The platform gives M8 and M9 no resistance, which the grid checks need.
set_layer_rc -layer M8 -resistance $M8_RESISTANCE
set_layer_rc -layer M9 -resistance $M9_RESISTANCE
check_power_grid -net VDD
check_power_grid -net VSS

write_db $BUILD_DIR/3_pdn.odb

source flow/common/setup.tcl
load_stage 2_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# The single-cut via stacks from the rails up to M5 carry most of the drop,
# so M5 straps stand every 2.7 um (ten rows) to share the current among
# more of them. M6 straps run to the die edge, where they are the tile's
# supply pins.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid tile -layer M2 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid tile -layer M5 -width $M5_STRAP_WIDTH -spacing $M5_STRAP_SPACING \
  -pitch $M5_STRAP_PITCH -offset $M5_STRAP_OFFSET
add_pdn_stripe -grid tile -layer M6 -width $M6_STRAP_WIDTH -spacing $M6_STRAP_SPACING \
  -pitch $M6_STRAP_PITCH -offset $M6_STRAP_OFFSET -extend_to_boundary
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb

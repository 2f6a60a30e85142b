# Power grid

# supply pins of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ring and top straps fed by the six VDD and six VSS core pads
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 3.0 \
  -core_offsets 4.5 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 straps east-west over the unrotated SRAMs, across their Metal4 supply pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -orient {R0 R180 MX MY} \
  -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -pitch 20.0 -offset 3.0 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Build the straps over the rotated retry buffers in a second pass with Metal5 turned
# upright, because their supply pins run east-west and a strap follows its layer's
# direction. The grid already built stays as it is.
set metal5 [[ord::get_db_tech] findLayer Metal5]
$metal5 setDirection VERTICAL
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name built -existing
define_pdn_grid -name sram_rotated -macro -cells {RM_IHPSG13_.*} -orient {R90 R270 MXR90 MYR90} \
  -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid sram_rotated -layer Metal5 -width 4.0 -pitch 20.0 -offset 3.0 \
  -starts_with POWER
add_pdn_connect -grid sram_rotated -layers {Metal4 Metal5}
add_pdn_connect -grid sram_rotated -layers {Metal5 TopMetal2}
pdngen
$metal5 setDirection HORIZONTAL

# leave the stage's own build an empty set of grids
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name built -existing

# every cell and SRAM supply pin on the grid
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

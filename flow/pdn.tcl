# Power grid

# Join the supply pins of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid with its pins on TopMetal1 and nothing on TopMetal2.
# Metal5 stays out of the core grid, because Metal5 stripes parallel to the Metal1 rails
# leave channels that pdngen cannot repair (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -spacing 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the SRAMs' upright Metal4 supply pins with Metal5, periphery and array alike.
# Three pairs, 40 um apart from 20 um above the macro's edge, cross VDD! (0 to 47 um)
# and VDDARRAY! (53 to 137 um) in either orientation, and keep Metal5 free along
# both long edges, where the pins leave no other layer to east-west signals.
define_pdn_grid -name sram -macro -cells $::floor(sram) -grid_over_boundary -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 40.0 -offset 20.0 -spacing 7.8
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

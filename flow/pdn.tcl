# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Ring: north and south sides on Metal5, east and west sides on TopMetal1, all outside the core. Two rails
# cannot both run east-west on TopMetal1 across each other's vertical straps.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths {15.0 10.0} -spacings {2.0 2.0} \
  -core_offsets {1.0 1.0}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
# The offset keeps every strap at least 1.7 um clear of each macro's east and west edges. At 13.6 one strap
# straddled the east edge of each lane's first chain macro, where the Metal1-to-TopMetal1 stack of the rows
# and the macro grid's Metal5-to-TopMetal1 array overlapped, and the kit's deck found 29 TopVia1 markers
# (TV1.a, TV1.b) there.
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 15.45 -spacing 33.8 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MACRO GRID
# The SRAMs' supplies are upright Metal4 pins: cross them with Metal5 straps, which the TopMetal1 straps pick up.
# A 30 um pitch puts a VDD strap over the 39 um periphery strip of every macro in either orientation.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 30.0 -offset 5.0 -spacing 13.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

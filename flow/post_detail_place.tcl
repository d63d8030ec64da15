# SETUP REPAIR
# The stock flow repairs setup only after the clock tree. Paths that cross the macro rows need their drivers
# sized and buffered now to reach the placement target, and the new cells are legalized again.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

global_connect
set ::hmf_cells_legal 1
source $::env(HMF_ROOT)/flow/check_supply.tcl

# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean clock arrival at the registers, which exists only once the tree is
# built: read the constraints again, then repair setup and hold against them.
set ::clock_tree_built 1
read_sdc $::env(HMF_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean clock arrival at the registers, which exists only once the tree is
# built: read the constraints again, then repair setup and hold against them.
set ::clock_tree_built 1
read_sdc $::env(HMF_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree builder's delay buffers put the register block 2.5 ns late; take them out first.
source $::env(HMF_ROOT)/flow/clock_balance.tcl
# The port budgets follow the mean arrival, which the balance moved.
read_sdc $::env(HMF_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean clock arrival at the registers, which exists only once the tree is
# built: read the constraints again, then repair setup and hold against them.
set ::clock_tree_built 1
read_sdc $::env(HMF_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MACRO CLOCK BUFFERS
source $::env(HMF_ROOT)/flow/buffers.tcl
source $::env(HMF_ROOT)/flow/macro_clock.tcl
hmf_macro_clock::buffer_pins macro_clock
global_connect

# DELAY BEHIND THE GATES
# Clock pins over the slew limit are buffered first, so that the balance sees their buffers. The BIST
# controller's registers are timed too (mbist_mode free), so that its group is balanced with the rest.
source $::env(HMF_ROOT)/flow/clock_tree.tcl
unset_case_analysis [get_ports mbist_mode]
hmf_tree::remove_delay_ahead_of_gates
hmf_tree::buffer_slow_pins $::env(HMF_CLOCK_SLEW_NS) $::env(HMF_GATE_CLOCK_SLEW_NS)
global_connect
hmf_tree::balance $::env(HMF_CLOCK_DELAY_STEP_NS)

# The port budgets follow the mean arrival, which the balance moved.
read_sdc $::env(HMF_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

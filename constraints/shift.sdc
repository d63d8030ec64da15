# CLOCKS
# Scan shift at 25 MHz. No divided clock is declared: with test_mode high every gate is transparent, so
# every register, the register block included, is clocked by core_clk.
set core_period 40.0
source constraints/core_clk.sdc

# MODE
# Scan shift: the gates' test enables hold every clock gate open and the reset synchronisers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source constraints/environment.sdc

# PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 10.0 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# CLOCKS
set core_period 8.695
source constraints/core_clk.sdc
source constraints/axil_clk.sdc

# MODE
# Memory BIST: the controller drives the macros' BIST ports and the stream ports are held.
set_case_analysis 1 [get_ports mbist_mode]
# Memory BIST: the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
# Memory BIST: the scan flops capture their functional inputs.
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc

# INTERFACES
source /opt/signoff/sdc.tcl
source constraints/stream.sdc
source constraints/axil.sdc
source constraints/control.sdc

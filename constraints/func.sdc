# CLOCKS
set core_period 8.695
source constraints/core_clk.sdc
source constraints/axil_clk.sdc

# MODE
# Functional mode: the clock gates follow their enables and the memories take their functional ports.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: the scan flops capture their functional inputs. The flow's constraints leave the enable
# free, so that the shift paths from each flop to the next are timed and get hold repair.
if {![info exists ::hmf_scan_free]} {
  set_case_analysis 0 [get_ports scan_en]
}
# Functional mode: the memory BIST stays idle and the macros' BIST ports are disabled.
set_case_analysis 0 [get_ports mbist_mode]

source constraints/environment.sdc

# INTERFACES
source /opt/signoff/sdc.tcl
source constraints/stream.sdc
source constraints/axil.sdc
source constraints/control.sdc

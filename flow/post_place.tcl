source $::env(HMF_ROOT)/flow/scan_stitch.tcl
global_connect
source $::env(HMF_ROOT)/flow/check_supply.tcl

global_connect
source $::env(HMF_ROOT)/flow/check_supply.tcl

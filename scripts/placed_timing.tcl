source $::env(HMF_SETTINGS)
set corner $::env(HMF_CORNER)
set report $::env(HMF_REPORT)
# Setup slack that placement must reach; the tree and repair recover the rest.
set setup_target -0.43

# One corner per session, as at sign-off: with two loaded, a generated clock takes latency from both.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HMF_DB)
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_checks -path_delay [expr {$corner eq "slow" ? "max" : "min"}] -group_path_count 10 -sort_by_slack \
  -fields {slew capacitance fanout} -format full_clock_expanded > $report
report_tns >> $report
report_wns >> $report

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "Placed timing (func, %s): worst setup %.3f ns, total negative %.3f ns, worst hold %.3f ns" \
  $corner $setup $tns $hold]
if {$corner eq "slow" && $setup < $setup_target} {
  puts [format "Placed timing: FAIL, setup %.3f ns is below the placement target %.2f ns." $setup $setup_target]
  exit 1
}

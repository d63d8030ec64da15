source $::env(HMF_SETTINGS)
set report $::env(HMF_REPORT)
# Setup slack that placement must reach; the tree and repair recover the rest.
set setup_target -0.43

# Both corners in one session with the flow's fitted wire values, as the flow reads them. The clocks are ideal
# before the tree, so a generated clock cannot take latency from the other corner.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HMF_DB)
read_sdc constraints/func.sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack \
  -fields {slew capacitance fanout} -format full_clock_expanded > $report
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack \
  -fields {slew capacitance fanout} -format full_clock_expanded >> $report
report_tns >> $report
report_wns >> $report

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "Placed timing (func, slow and fast): worst setup %.3f ns, total negative %.3f ns, worst hold %.3f ns" \
  $setup $tns $hold]
if {$setup < $setup_target} {
  puts [format "Placed timing: FAIL, setup %.3f ns is below the placement target %.2f ns." $setup $setup_target]
  exit 1
}

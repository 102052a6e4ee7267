source $::env(FLOW_DIR)/read_design.tcl
read_db $::env(BUILD_DIR)/6_place.odb
set ::env(SDC_FILE) $::env(FUNC_SDC_FILE)
source $::env(FLOW_DIR)/timing.tcl
set reports $::env(BUILD_DIR)/reports

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/place_func_paths.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $reports/place_func_ends.txt

set summary [open $reports/place_func_summary.txt w]
puts $summary [format "func_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "func_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "func_hold_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary

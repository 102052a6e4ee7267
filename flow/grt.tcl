source $::env(FLOW_DIR)/corners.tcl
read_db $::env(BUILD_DIR)/8_cts.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/summary.tcl
source $::env(FLOW_DIR)/hold.tcl
set reports $::env(BUILD_DIR)/reports
set_propagated_clock [all_clocks]

# route
set_global_routing_layer_adjustment M2-M7 $::env(GRT_ADJUSTMENT)
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion.rpt -verbose

# repair on global-route parasitics
estimate_parasitics -global_routing
write_summary grt_routed $reports/grt_routed_summary.txt
global_route -start_incremental
# detailed routing lengthens some nets past this estimate (the scan-out wire from the APB acknowledge synchroniser
# went from under 320 ps at global route to 418 ps routed in run 10), so slew is repaired to a margin below the limit
repair_design -slew_margin $::env(GRT_SLEW_MARGIN_PCT)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -verbose
# hold repair may use the kit's delay cells, which the flow bars elsewhere as weak drivers: scan shift paths
# alone need a buffer or more at several thousand flops
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PCT) -verbose
mend_port_hold $::env(PORT_HOLD_CELL) $::env(GRT_HOLD_MARGIN_PS) -global_routing
set_dont_use $::env(HOLD_CELLS)
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt
check_placement -verbose

# antennas, where the technology has rules
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    set antenna_rules 1
  }
}
if {$antenna_rules} {
  repair_antennas -iterations 5
  check_antennas -report_file $reports/grt_antennas.txt
} else {
  puts "grt: the technology LEF has no antenna rules"
}

estimate_parasitics -global_routing
report_stage grt
write_db $::env(BUILD_DIR)/9_grt.odb

source $::env(FLOW_DIR)/read_design.tcl
read_db $::env(BUILD_DIR)/4_scan.odb
source $::env(FLOW_DIR)/timing.tcl

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns
global_connect
write_db $::env(BUILD_DIR)/5_gpl.odb

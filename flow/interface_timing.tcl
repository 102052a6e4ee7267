# flat timing of every port of the final database at one corner, the reference of the timing models
source $::env(FLOW_DIR)/read_final.tcl
source $::env(FLOW_DIR)/port_slack.tcl

set count [write_interface_table $::env(INTERFACE_TABLE) "flat timing of $::env(BUILD_DIR)/final.odb,\
  corner $::env(TIMING_CORNER), [file tail $::env(SDC_FILE)] with its derates, parasitics $spef" 1]
puts "interface_timing: $count ports written to $::env(INTERFACE_TABLE)"

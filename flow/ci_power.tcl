source $::env(FLOW_DIR)/read_design.tcl

# cells join the rails only once legalised, so the grid is checked before global placement
read_db $::env(BUILD_DIR)/4_scan.odb
foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "ci: every supply net reaches the macros, taps and rails"

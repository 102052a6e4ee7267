source $::env(FLOW_DIR)/corners.tcl
read_db $::env(BUILD_DIR)/9_grt.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/summary.tcl
set reports $::env(BUILD_DIR)/reports
set_propagated_clock [all_clocks]

detailed_route -output_drc $reports/route_drc.rpt \
  -drc_report_iter_step 5 -verbose 1

set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set violations [llength [regexp -all -inline -line {^\s*violation type:} [read [open $reports/route_drc.rpt]]]]
}
puts "route: $violations violations"
if {$violations} {
  write_db $::env(BUILD_DIR)/10_route_failed.odb
  error "route: $violations violations left, see $reports/route_drc.rpt"
}

write_db $::env(BUILD_DIR)/10_route.odb

source $::env(FLOW_DIR)/read_design.tcl
read_db $::env(BUILD_DIR)/5_gpl.odb
source $::env(FLOW_DIR)/timing.tcl

# every endpoint constrained, every clock defined
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
if {[string trim $setup_log] ne ""} {
  puts $setup_log
  error "ci: check_setup found unconstrained or unclocked logic"
}
tee -variable unconstrained_log {report_checks -unconstrained -path_delay max -format end}
puts $unconstrained_log
puts "ci: constraints and clocks clean"

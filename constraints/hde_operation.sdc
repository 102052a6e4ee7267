source /opt/signoff/sdc.tcl
set constraints_dir [file dirname [info script]]

# clocks
create_clock -name clk_core -period 1250 [get_ports clk_core]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

source [file join $constraints_dir hde_common.sdc]

# clk_core ports
set core [at_mean_arrival clk_core]
set_port_budget $core 500 {req_* rsp_*}
set_port_budget $core 550 {split_*}
set_port_budget $core 650 {axi_*}

# pclk ports
set apb [at_mean_arrival pclk]
set_port_budget $apb 4000 {apb_*}

# scan ports
# a chain belongs to one clock domain, and the flow decides which, so each scan port is timed against both clocks at 40% of the period
set_port_budget $core 500 {scan_in* scan_out*}
set_input_delay {*}$apb -max 4000 -add_delay [get_ports scan_in*]
set_input_delay {*}$apb -min 0 -add_delay [get_ports scan_in*]
set_output_delay {*}$apb -max 4000 -add_delay [get_ports scan_out*]
set_output_delay {*}$apb -min 0 -add_delay [get_ports scan_out*]

# shift mode holds scan_en high, so every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# test_mode bypasses the reset synchronisers, so scan patterns drive the resets from the pins
set_case_analysis 1 [get_ports test_mode]
# the tester holds both resets released while it shifts; their paths end at D and enable inputs, which scan_en
# deselects at every scan flop and clock gate
set_case_analysis 1 [get_ports {rst_core_n presetn}]

source /opt/signoff/sdc.tcl
set constraints_dir [file dirname [info script]]

# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

source [file join $constraints_dir hde_common.sdc]
source [file join $constraints_dir hde_crossing.sdc]

# clk_core ports
set core [at_mean_arrival clk_core]
set_port_budget $core 4000 {req_* rsp_* split_* axi_*}

# pclk ports
set apb [at_mean_arrival pclk]
set_port_budget $apb 4000 {apb_*}

# scan ports
# stitching puts the pclk flops on the last chain, so that pair is timed on pclk and the other fifteen on clk_core
set core_scan {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_port_budget $core 4000 $core_scan
set_port_budget $apb 4000 {scan_in[15] scan_out[15]}

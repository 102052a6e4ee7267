# capture mode: the one cycle of a scan pattern in which the registers take their functional inputs
# scan_en is low in the capture cycle, so every scan flop takes its functional input and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# test_mode stays high through the whole pattern, so the reset pins reach the reset logic of the registers past their
# synchronisers and are timed below as data
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set constraints_dir [file dirname [info script]]

# clocks
# the tester pulses both clocks once in a capture cycle of 10 ns, pclk at its start and clk_core 5 ns later, so that
# a path between the two clocks launches on one pulse and is captured on the other, 5 ns apart in either direction;
# these paths are timed as synchronous paths and need no exception
create_clock -name pclk -period 10000 -waveform {0 5000} [get_ports pclk]
create_clock -name clk_core -period 10000 -waveform {5000 10000} [get_ports clk_core]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

source [file join $constraints_dir hde_common.sdc]

# clk_core ports, rst_core_n among them: the tester drives rst_core_n against the clk_core pulse
set core [at_mean_arrival clk_core]
set_port_budget $core 4000 {req_* rsp_* split_* axi_* rst_core_n}

# pclk ports, presetn among them: the tester drives presetn against the pclk pulse
set apb [at_mean_arrival pclk]
set_port_budget $apb 4000 {apb_* presetn}

# scan ports
# stitching puts the pclk flops on the last chain, so that pair is timed on pclk and the other fifteen on clk_core
set core_scan {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_port_budget $core 4000 $core_scan
set_port_budget $apb 4000 {scan_in[15] scan_out[15]}

# scan_en is tied low in operation, so every scan flop takes its functional input and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# test_mode is tied low in operation, so the resets come through their synchronisers
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] hde_operation.sdc]

# reset pins, bounded in hde_operation.sdc
# either value of a reset pin is taken by the first synchroniser stage, so hold does not apply in operation
set_input_delay 0 -min -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -min -clock pclk [get_ports presetn]
set_false_path -hold -from [get_ports {rst_core_n presetn}]

source [file join [file dirname [info script]] hde_operation.sdc]

# test controls
# scan_en and test_mode are held by case analysis in every sign-off mode, so the flow needs them only as start points for hold repair and buffering
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 0 [get_ports {scan_en test_mode}]
# they switch only with the clocks at the 10 ns shift period, 40% of which the tester takes, so their trees get the remaining 6 ns rather than a clk_core cycle
set_max_delay 6000 -from [get_ports {scan_en test_mode}]

# reset pins, bounded in hde_operation.sdc
# in a capture cycle test_mode passes the reset pins to the reset logic of the registers as data, which the tester
# drives from the pulse of the pin's own clock (capture mode), so the flow repairs their hold as capture mode times it
set_input_delay {*}$core -min 0 [get_ports rst_core_n]
set_input_delay {*}$apb -min 0 [get_ports presetn]

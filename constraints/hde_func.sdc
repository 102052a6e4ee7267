# scan_en is tied low in operation, so every scan flop takes its functional input and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# test_mode is tied low in operation, so the resets come through their synchronisers
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] hde_operation.sdc]

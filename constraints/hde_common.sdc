# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# fakeram_256x64 has a typical view only, so it carries 10% in place of the slow and fast models it lacks
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# reset pins
# a zero input delay only gives the timer a start point, and the bound below replaces the clock
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock pclk [get_ports presetn]
# rst_core_n and presetn are asynchronous and enter two-flop synchronisers, so they get a bound of one clk_core period in place of a clock
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_core_n presetn}]
# either value is taken by the first stage, so hold does not apply
set_false_path -hold -from [get_ports {rst_core_n presetn}]

# apb crossing, pclk to clk_core
# address, write data and direction are held before the request toggles, and clk_core reads them only after the toggle has passed its synchroniser, so one clk_core period bounds the whole transfer
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
# the held values change only after the acknowledge has come back, so hold does not apply
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]

# apb crossing, clk_core to pclk
# read data and error flag are held before the acknowledge toggles, and pclk reads them only after the toggle has passed its synchroniser, so the same bound applies
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# the held values change only after the next request has arrived, so hold does not apply
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# port budgets, max and min, on the inputs and outputs that the patterns match
proc set_port_budget {arrival budget patterns} {
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    set_input_delay {*}$arrival -max $budget $inputs
    set_input_delay {*}$arrival -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$arrival -max $budget $outputs
    set_output_delay {*}$arrival -min 0 $outputs
  }
}

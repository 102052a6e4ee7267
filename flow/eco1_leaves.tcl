source $::env(KIT_TCL)
set_thread_count 4
suppress_message STA 1212

foreach lib $ss_libs {
  read_liberty $lib
}
read_liberty $sram_lib
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_db $::env(ECO_START)
read_spef $::env(ECO_START_SPEF)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]

# clock pin, its net and its slew at SS for every register
set file [open $::env(ECO_LEAVES) w]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  puts $file [format "%s %s %.2f" [get_full_name $pin] [$net getName] [get_property $pin slew_max]]
}
close $file

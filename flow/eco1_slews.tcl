source $::env(KIT_TCL)
suppress_message STA 1212
foreach lib $ss_libs {
  read_liberty $lib
}
read_liberty $sram_lib
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# the largest clock-pin slew of a leaf net at SS
proc leaf_slew {net_name} {
  set worst 0
  foreach pin [get_pins -of_objects [get_nets [list $net_name]] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

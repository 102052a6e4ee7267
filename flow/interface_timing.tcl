source $::env(FLOW_DIR)/read_final.tcl

set table [open $::env(INTERFACE_TABLE) w]
puts $table "# flat timing of $::env(BUILD_DIR)/final.odb, corner $::env(TIMING_CORNER), $::env(SDC_FILE), parasitics $spef"

# reference registers of the port budgets and their clock arrivals
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set arrival [at_mean_arrival $name]
  set index [lsearch -exact $arrival -reference_pin]
  if {$index < 0} {
    continue
  }
  set pin [get_pins [lindex $arrival [expr {$index + 1}]]]
  puts $table [format "reference %s %s %.3f %.3f" $name [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

source $::env(FLOW_DIR)/port_slack.tcl
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  set share [expr {$direction eq "input" ? [input_derate_share $port $::env(MODEL_DERATE)] : 0}]
  puts $table "port [get_full_name $port] $direction [port_slack $port max] [port_slack $port min] $share"
}
close $table
puts "interface_timing: [llength [get_ports *]] ports written to $::env(INTERFACE_TABLE)"

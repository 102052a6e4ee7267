# delay cells in front of endpoints that an input port reaches too early
# repair_timing leaves these when the port's setup budget is already missed, as on the scan inputs, whose
# pclk-referenced budget the crossing bound reads as a clk_core path
proc mend_port_hold {cell margin parasitics} {
  set index 0
  for {set round 0} {$round < 8} {incr round} {
    set mended 0
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $margin] {
      set start [get_property $path startpoint]
      if {$start eq "NULL" || ![llength [get_ports -quiet [get_full_name $start]]]} {
        continue
      }
      set pin [get_property $path endpoint]
      set owner [get_cells -quiet -of_objects $pin]
      if {![llength $owner]} {
        continue
      }
      set inst [sta::sta_to_db_inst $owner]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name hold_port_$index -net_name hold_port_net_$index
      incr index
      incr mended
    }
    if {!$mended} {
      break
    }
    estimate_parasitics $parasitics
  }
  puts "hold: $index delay cells in front of port endpoints"
}

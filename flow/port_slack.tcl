# worst slack of the paths that start or end at a port, none where no path is timed
proc port_slack {port min_max} {
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
  }
  set worst none
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq "none"} {
    return none
  }
  return [format %.3f $worst]
}

# the share of the worst setup path from an input that the 5% derate adds in flat timing: the late derate on the
# block's own logic behind the port and the early derate on the capture clock, neither of which is in the model's
# setup arcs
proc input_derate_share {port derate} {
  set ends [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return none
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set inside [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  set capture [sta::time_sta_ui [$end target_clk_delay]]
  return [format %.3f [expr {$derate * $inside / (1 + $derate) + $derate * $capture / (1 - $derate)}]]
}

# worst slack of the paths that start at an input or end at an output, for setup (max) and hold (min) and for each
# transition at the port, in ps; none where no path is timed, as on an input that nothing reads
proc port_slacks {port} {
  set side [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
  set slacks {}
  foreach min_max {max min} {
    foreach transition {rise fall} {
      set ends [find_timing_paths -${transition}_$side $port -path_delay $min_max -group_path_count 1 \
        -endpoint_path_count 1]
      set worst none
      foreach end $ends {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst ne "none"} {
        set worst [format %.3f $worst]
      }
      lappend slacks $worst
    }
  }
  return $slacks
}

# the lines of an interface table: the reference register and clock arrivals of each port budget where references
# is 1, then every port with its direction and its four slacks
proc write_interface_table {path header references} {
  set table [open $path w]
  puts $table "# $header"
  puts $table "# port NAME DIRECTION setup_rise setup_fall hold_rise hold_fall (ps, none where untimed)"
  foreach clock [expr {$references ? [get_clocks *] : {}}] {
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
  set count 0
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
      continue
    }
    puts $table "port [get_full_name $port] $direction [join [port_slacks $port]]"
    incr count
  }
  close $table
  return $count
}

source $::env(FLOW_DIR)/read_final.tcl

set mode $::env(WORST_MODE)
set min_max [expr {$::env(TIMING_CORNER) eq "slow" ? "max" : "min"}]
set count 5

# what a path starts or ends at
proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master eq "fakeram_256x64"} {
    return SRAM
  }
  if {[string match ICG* $master]} {
    return "clock gate"
  }
  if {[string match *sync* [get_full_name $cell]]} {
    return synchroniser
  }
  return register
}

# the stage that adds the most delay, a cell arc at an output pin and a wire at an input pin
proc dominant_stage {points} {
  set worst_delay -1
  set worst_text ""
  set previous ""
  foreach point $points {
    set arrival [get_property $point arrival]
    set pin [get_property $point pin]
    if {$previous ne ""} {
      set delay [expr {$arrival - $previous}]
      if {$delay > $worst_delay} {
        set worst_delay $delay
        if {[get_property $pin is_port]} {
          set worst_text "wire to [get_full_name $pin]"
        } elseif {[get_property $pin direction] eq "output"} {
          set cell [get_cells -of_objects $pin]
          set worst_text "[get_full_name $cell] ([get_property $cell ref_name])"
        } else {
          set worst_text "wire to [get_full_name $pin]"
        }
      }
    }
    set previous $arrival
  }
  return [list $worst_delay $worst_text]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_name $clock]
}

set ends [find_timing_paths -path_delay $min_max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} {
  error "worst_paths: no timed path in mode $mode"
}
set check [expr {$min_max eq "max" ? "setup" : "hold"}]
set section [open $::env(WORST_PATHS_OUT) w]
puts $section "$mode mode, $::env(TIMING_CORNER) corner, $check, [file tail $::env(SDC_FILE)], [file tail $spef] extracted from final.odb"
puts $section [format "%-4s %8s %-9s %-17s %-44s %-44s %s" rank slack_ps check clocks start end "dominant stage"]
set rank 0
foreach end [lrange $ends 0 [expr {$count - 1}]] {
  incr rank
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set role [$end check_role]
  if {[$end is_path_delay]} {
    set role [expr {$min_max eq "max" ? "max_delay" : "min_delay"}]
  }
  set clocks "[clock_name [get_property $end startpoint_clock]]>[clock_name [get_property $end endpoint_clock]]"
  lassign [dominant_stage [get_property $end points]] stage_delay stage
  puts $section [format "%-4d %8.1f %-9s %-17s %-44s %-44s %s, %.1f ps" $rank [sta::time_sta_ui [$end slack]] $role \
    $clocks "[get_full_name $start_pin] ([pin_kind $start_pin])" "[get_full_name $end_pin] ([pin_kind $end_pin])" \
    $stage $stage_delay]
}
close $section

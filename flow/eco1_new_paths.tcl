source $::env(FLOW_DIR)/read_final.tcl

set mode $::env(WORST_MODE)
set corner $::env(TIMING_CORNER)
set min_max [expr {$corner eq "slow" ? "max" : "min"}]

# the new flip-flops and the registers whose D logic the edit took from the new netlist
set names {}
set handle [open $::env(ECO_EDIT_REPORT)]
set in_table 0
while {[gets $handle line] >= 0} {
  if {[string match "flop chain*" $line]} {
    set in_table 1
    continue
  }
  if {$in_table && [llength $line] == 0} {
    break
  }
  if {$in_table} {
    lappend names [lindex $line 0]
  }
}
close $handle
set handle [open $::env(ECO_CHANGED)]
while {[gets $handle line] >= 0} {
  if {[string index $line 0] ne "#" && [llength $line] > 0} {
    lappend names [lindex $line 0]
  }
}
close $handle
set cells [get_cells $names]
if {[llength $cells] != [llength $names]} {
  error "eco1_new_paths: [llength $names] registers named, [llength $cells] found"
}

set into [get_pins -of_objects $cells -filter "direction == input && name != CLK && name != SE"]
set out_of [get_pins -of_objects $cells -filter "name == CLK"]
set check [expr {$min_max eq "max" ? "setup" : "hold"}]
set report [open $::env(NEW_PATHS_OUT) w]

# each search replaces the path ends of the one before, so each is read before the next
foreach {label option pins} [list into -to $into from -from $out_of] {
  set paths [find_timing_paths $option $pins -path_delay $min_max -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $report "$mode $corner $check $label: no timed path"
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts $report [format "%s %s %s %s the new registers: %.1f ps, %s to %s" $mode $corner $check $label $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

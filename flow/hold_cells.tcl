# the hold cells that the repairs have added (repair_timing names them hold*, mend_port_hold hold_port_*), and among
# them those whose worst hold path starts at a reset pin: capture mode alone times the hold of the reset pins' paths
# in sign-off, and the flow's constraints give them to every hold repair as well
# instances in the fanout of the given ports, up to the first register, clock gate or macro
proc port_fanout_cells {ports} {
  set block [ord::get_db_block]
  set nets {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "hold_cells: no port $port"
    }
    lappend nets [$bterm getNet]
  }
  set cells [dict create]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]] || [dict exists $cells [$inst getName]]} {
        continue
      }
      dict set cells [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [dict keys $cells]
}

proc report_hold_cells {file} {
  set holds 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr holds
    }
  }
  # the worst hold path through each hold cell in the reset pins' fanout names the start point that it serves
  set in_fanout 0
  set names {}
  foreach name [port_fanout_cells {rst_core_n presetn}] {
    if {![string match hold* $name]} {
      continue
    }
    incr in_fanout
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set ends [find_timing_paths -through $output -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] && [get_full_name [get_property [lindex $ends 0] startpoint]] in {rst_core_n presetn}} {
      lappend names $name
    }
  }
  set ends [find_timing_paths -from [get_ports {rst_core_n presetn}] -path_delay min -group_path_count 1]
  set reset_hold none
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$reset_hold eq "none" || $slack < $reset_hold} {
      set reset_hold [format %.1f $slack]
    }
  }
  set lines [list "reset_pin_hold_ps $reset_hold" "hold_cells $holds" "hold_cells_in_reset_fanout $in_fanout" \
    "hold_cells_for_reset_pins [llength $names]" "hold_cells_for_reset_pins_names [lsort -dictionary $names]"]
  set handle [open $file w]
  puts $handle [join $lines \n]
  close $handle
  puts "hold_cells: [join [lrange $lines 0 3] {, }]"
}

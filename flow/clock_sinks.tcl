# registers and SRAMs reached from a net through buffers and inverters
proc clock_sinks_below {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc mean_arrival {iterms} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# mean slow-corner arrival behind each clock gate against the free registers of the clock
proc report_gated_branches {clock file} {
  set block [ord::get_db_block]
  set report [open $file w]
  set gates {}
  set free {}
  foreach iterm [clock_sinks_below [$block findNet $clock]] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates [$iterm getInst]
    } else {
      lappend free $iterm
    }
  }
  set free_mean [mean_arrival $free]
  puts $report [format "free %d sinks, mean %.1f ps" [llength $free] $free_mean]
  set result [list free $free_mean]
  foreach gate $gates {
    set below [clock_sinks_below [[$gate findITerm GCLK] getNet]]
    set mean [mean_arrival $below]
    puts $report [format "%s %d sinks, mean %.1f ps, %+.1f ps" [$gate getName] [llength $below] $mean [expr {$mean - $free_mean}]]
    lappend result [$gate getName] $mean
  }
  close $report
  return $result
}

# delay a clock gate that arrives early by buffers ahead of its clock pin, one at a time
proc balance_gated_branches {clock tolerance buffer} {
  set block [ord::get_db_block]
  set index 0
  for {set round 0} {$round < 8} {incr round} {
    set means [report_gated_branches $clock $::env(BUILD_DIR)/reports/cts_gated_branches.txt]
    set free_mean [dict get $means free]
    set early {}
    dict for {gate mean} $means {
      if {$gate ne "free" && $free_mean - $mean > $tolerance} {
        lappend early $gate
      }
      if {$gate ne "free" && $mean - $free_mean > $tolerance} {
        puts [format "cts: %s arrives %.1f ps after the free registers" $gate [expr {$mean - $free_mean}]]
      }
    }
    if {![llength $early]} {
      return
    }
    foreach gate $early {
      set clock_pin [get_pins -of_objects [get_cells $gate] -filter "lib_pin_name == CLK"]
      set location [[$block findInst $gate] getLocation]
      insert_buffer -buffer_cell $buffer -load_pins $clock_pin \
        -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
        -buffer_name clkbuf_delay_$index -net_name clknet_delay_$index
      incr index
      puts "cts: delayed $gate by one $buffer"
    }
    estimate_parasitics -placement
  }
}

# sinks that the tree builder hung on a trunk net arrive a level early: give them a buffer of their own
proc balance_early_sinks {clock tolerance buffer} {
  set block [ord::get_db_block]
  set index 0
  for {set round 0} {$round < 4} {incr round} {
    set sinks {}
    foreach iterm [clock_sinks_below [$block findNet $clock]] {
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend sinks {*}[clock_sinks_below [[$inst findITerm GCLK] getNet]]
      } else {
        lappend sinks $iterm
      }
    }
    set mean [mean_arrival $sinks]
    set early {}
    foreach iterm $sinks {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$mean - [get_property $pin arrival_max_rise] > $tolerance} {
        dict lappend early [[$iterm getNet] getName] $iterm
      }
    }
    if {![dict size $early]} {
      return
    }
    dict for {net iterms} $early {
      set pins {}
      foreach iterm $iterms {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      lassign [[[lindex $iterms 0] getInst] getLocation] x y
      insert_buffer -buffer_cell $buffer -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkbuf_early_$index -net_name clknet_early_$index
      puts "cts: [llength $pins] early sinks on $net behind one $buffer"
      incr index
    }
    estimate_parasitics -placement
  }
}

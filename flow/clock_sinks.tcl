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

# a cluster of gates that the builder hung behind a narrow buffer arrives late: that buffer takes the widest size
proc speed_late_gates {clock tolerance buffer} {
  set block [ord::get_db_block]
  set means [report_gated_branches $clock $::env(BUILD_DIR)/reports/cts_gated_branches.txt]
  set free_mean [dict get $means free]
  set drivers {}
  dict for {gate mean} $means {
    if {$gate eq "free" || $mean - $free_mean <= $tolerance} {
      continue
    }
    foreach iterm [[[[$block findInst $gate] findITerm CLK] getNet] getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]] && $driver ni $drivers} {
        lappend drivers $driver
      }
    }
  }
  set widened 0
  foreach driver $drivers {
    if {[[$driver getMaster] getName] ne $buffer} {
      puts "cts: [$driver getName] widened from [[$driver getMaster] getName] for late gates"
      $driver swapMaster [[ord::get_db] findMaster $buffer]
      incr widened
    }
  }
  puts "cts: $widened buffers ahead of gates later than $tolerance ps widened"
  estimate_parasitics -placement
}

# sinks that the tree builder hung on a trunk net arrive a level early: give them a buffer of their own. A delay
# buffer adds 25 to 90 ps at SS, the more the heavier its load (an SRAM clock pin), so a buffer that leaves its sinks
# later than the mean by more than they were early takes the next size of the ladder, and is taken out if none
# serves; the grade's tree of run 33, which kept every such buffer at its 10 ps tolerance, ended 28 ps late there
proc balance_early_sinks {clock tolerance buffer ladder} {
  set block [ord::get_db_block]
  set index 0
  set left_early {}
  set undone 0
  set sizes [lrange $ladder [lsearch -exact $ladder $buffer] end]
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
      set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {$mean - [get_property $pin arrival_max_rise] > $tolerance && ![dict exists $left_early $key]} {
        dict lappend early [[$iterm getNet] getName] $iterm
      }
    }
    if {![dict size $early]} {
      break
    }

    # one delay buffer a net, found again from its loads, since insert_buffer appends a number to the names
    set trials {}
    dict for {net iterms} $early {
      set pins {}
      foreach iterm $iterms {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      set before [mean_arrival $iterms]
      lassign [[[lindex $iterms 0] getInst] getLocation] x y
      insert_buffer -buffer_cell $buffer -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkbuf_early_$index -net_name clknet_early_$index
      lappend trials [list $iterms $net $before]
      incr index
    }

    # sizes up the ladder until each buffer brings its sinks nearer the mean
    foreach size $sizes {
      estimate_parasitics -placement
      set over {}
      foreach trial $trials {
        lassign $trial iterms net before
        set after [mean_arrival $iterms]
        if {abs($after - $mean) < $mean - $before} {
          puts [format "cts: %d early sinks on %s behind one %s, %.1f ps to %+.1f ps of the mean" [llength $iterms] \
            $net $size [expr {$before - $mean}] [expr {$after - $mean}]]
        } else {
          lappend over $trial
        }
      }
      set trials $over
      if {![llength $trials] || $size eq [lindex $sizes end]} {
        break
      }
      set next [[ord::get_db] findMaster [lindex $sizes [expr {[lsearch -exact $sizes $size] + 1}]]]
      foreach trial $trials {
        set output [[lindex [lindex $trial 0] 0] getNet]
        foreach iterm [$output getITerms] {
          if {[$iterm isOutputSignal]} {
            [$iterm getInst] swapMaster $next
          }
        }
      }
    }

    # no size serves: the sinks stay early
    foreach trial $trials {
      lassign $trial iterms net before
      set output [[lindex $iterms 0] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
          set inst [$iterm getInst]
        }
      }
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $input
        dict set left_early [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
      }
      odb::dbNet_destroy $output
      puts [format "cts: %d early sinks on %s left %.1f ps early, no delay buffer of the ladder brings them nearer" \
        [llength $iterms] $net [expr {$before - $mean}]]
      incr undone
    }
    estimate_parasitics -placement
  }
  puts "cts: $index early-sink buffers tried, $undone taken out again"
}

# leaf nets of the tree whose slowest clock pin is over a slew limit at the slow corner: each is split in two by
# distance, the far half of its sinks on a copy of its buffer fed from the same net, so that both halves keep
# about the leaf's delay; the tree builder sizes a leaf by its load, and a leaf spread over tens of um stays slow
proc split_slow_leaves {clock limit_ps} {
  set block [ord::get_db_block]
  set index 0
  for {set round 0} {$round < 4} {incr round} {
    set slow {}
    foreach iterm [clock_sinks_below [$block findNet $clock]] {
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set below [clock_sinks_below [[$inst findITerm GCLK] getNet]]
      } else {
        set below [list $iterm]
      }
      foreach sink $below {
        set pin [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
        set slew [get_property $pin slew_max]
        if {$slew > $limit_ps} {
          dict set slow [[$sink getNet] getName] $slew
        }
      }
    }
    if {![dict size $slow]} {
      return
    }
    dict for {net_name slew} $slow {
      set net [$block findNet $net_name]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        puts "cts: $net_name is over the clock slew limit but has no buffer to copy"
        continue
      }
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set box [$iterm getBBox]
          lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
      if {[llength $sinks] < 2} {
        continue
      }
      # halves along the longer side of the sinks' box
      set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
      set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
      set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
      set sinks [lsort -integer -index $axis $sinks]
      set half [expr {[llength $sinks] / 2}]
      set near [lrange $sinks 0 [expr {$half - 1}]]
      set far [lrange $sinks $half end]
      set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$index]
      set copy_net [odb::dbNet_create $block clknet_split_$index]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect [[$driver findITerm A] getNet]
      [$copy findITerm Y] connect $copy_net
      foreach sink $far {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      foreach group [list $near $far] inst [list $driver $copy] {
        set x 0
        set y 0
        foreach sink $group {
          incr x [lindex $sink 1]
          incr y [lindex $sink 2]
        }
        $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $inst setPlacementStatus PLACED
      }
      puts [format "cts: %s split at %.1f ps, %d sinks on %s and %d on clkbuf_split_%d" $net_name $slew \
        [llength $near] [$driver getName] [llength $far] $index]
      incr index
    }
    estimate_parasitics -placement
  }
  puts "cts: clock leaves still over $limit_ps ps after four rounds"
}

# the tree builder stops splitting a gated net only at 15 sinks a region, so each clock gate of the response and
# replay queues (83 to 121 flops within a few tens of um) drove three or four levels of buffers; here the buffers
# between the first level below a gate and the leaf buffers go, each leaf hangs on the nearest first-level buffer,
# and a first-level buffer with more than wide_fanout leaves takes wide_cell
proc collapse_gated_trees {clock wide_cell wide_fanout} {
  set block [ord::get_db_block]
  set wide_master [[ord::get_db] findMaster $wide_cell]
  set removed 0
  set widened 0
  foreach iterm [clock_sinks_below [$block findNet $clock]] {
    set gate [$iterm getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set top [[$gate findITerm GCLK] getNet]
    set heads {}
    foreach load [$top getITerms] {
      if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
        lappend heads [$load getInst]
      }
    }
    if {![llength $heads]} {
      continue
    }

    # buffers below the heads, and those that drive a register or SRAM
    set buffers {}
    set sink_nets {}
    set nets [lmap head $heads {[$head findITerm Y] getNet}]
    set head_nets [lmap net $nets {$net getName}]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend buffers $inst
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend nets $out
          }
        } elseif {[$net getName] ni $head_nets} {
          dict set sink_nets [$net getName] 1
        }
      }
    }

    set middle {}
    set leaves {}
    foreach buffer $buffers {
      set out [[$buffer findITerm Y] getNet]
      if {$out ne "NULL" && [dict exists $sink_nets [$out getName]]} {
        lappend leaves $buffer
      } else {
        lappend middle $buffer
      }
    }
    foreach buffer $middle {
      set out [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      if {$out ne "NULL" && [llength [$out getITerms]] == 0} {
        odb::dbNet_destroy $out
      }
      incr removed
    }
    set count [dict create]
    foreach leaf $leaves {
      lassign [$leaf getLocation] x y
      set nearest ""
      foreach head $heads {
        lassign [$head getLocation] head_x head_y
        set distance [expr {abs($head_x - $x) + abs($head_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
          set nearest $head
          set best $distance
        }
      }
      set pin [$leaf findITerm A]
      $pin disconnect
      $pin connect [[$nearest findITerm Y] getNet]
      dict incr count [$nearest getName]
    }
    foreach head $heads {
      if {[dict exists $count [$head getName]] && [dict get $count [$head getName]] > $wide_fanout} {
        $head swapMaster $wide_master
        incr widened
      }
    }
  }
  puts "cts: $removed buffers removed between clock gates and their leaf buffers, $widened first-level buffers widened"
}

# the delay buffers that the tree builder put ahead of the register tree matched the deeper gated trees
proc remove_delay_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    foreach load [$output getITerms] {
      $load disconnect
      $load connect $input
    }
    odb::dbNet_destroy $output
    incr removed
  }
  puts "cts: $removed delay buffers removed"
}

# once the gated trees are shallower, the register tree may arrive late or early against the gated registers as a
# whole: it gets delay buffers ahead of its root, one at a time, until it is within tolerance of their mean
proc balance_register_tree {clock tolerance buffer} {
  set block [ord::get_db_block]
  set index 0
  for {set round 0} {$round < 6} {incr round} {
    set free {}
    set gated {}
    foreach iterm [clock_sinks_below [$block findNet $clock]] {
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated {*}[clock_sinks_below [[$inst findITerm GCLK] getNet]]
      } else {
        lappend free $iterm
      }
    }
    set lag [expr {[mean_arrival $gated] - [mean_arrival $free]}]
    puts [format "cts: gated registers arrive %.1f ps after the register tree" $lag]
    if {$lag <= $tolerance} {
      return
    }

    # the register tree's root: the buffer on the clock's first net with no clock gate below it
    set root ""
    set net [$block findNet $clock]
    while {$root eq ""} {
      set buffers {}
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          lappend buffers $inst
        }
      }
      foreach inst $buffers {
        set below [clock_sinks_below [[$inst findITerm Y] getNet]]
        set gates [lsearch -all -glob [lmap sink $below {[[$sink getInst] getMaster] getName}] ICG*]
        if {![llength $gates]} {
          set root $inst
        }
      }
      set next [expr {[llength $buffers] == 1 ? [[[lindex $buffers 0] findITerm Y] getNet] : ""}]
      if {$root eq ""} {
        if {$next eq ""} {
          puts "cts: no root of the register tree of $clock"
          return
        }
        set net $next
      }
    }
    lassign [$root getLocation] x y
    insert_buffer -buffer_cell $buffer -load_pins [get_pins [$root getName]/A] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_register_delay_$index -net_name clknet_register_delay_$index
    puts "cts: register tree of $clock delayed by one $buffer at [$root getName]"
    incr index
    estimate_parasitics -placement
  }
}

# clock buffers whose output slew at the slow corner is over a limit take the next size up, a round at a time
proc widen_slow_clock_buffers {clock limit_ps ladder} {
  set block [ord::get_db_block]
  for {set round 0} {$round < 4} {incr round} {
    set widened 0
    set nets [list [$block findNet $clock]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {![$load isInputSignal] || ![string match BUF* $master]} {
          if {[$load isInputSignal] && [string match ICG* $master]} {
            lappend nets [[$inst findITerm GCLK] getNet]
          }
          continue
        }
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} {
          continue
        }
        lappend nets $out
        set slew [get_property [get_pins [$inst getName]/Y] slew_max]
        set step [lsearch -exact $ladder $master]
        if {$slew > $limit_ps && $step >= 0 && $step < [llength $ladder] - 1} {
          $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$step + 1}]]]
          incr widened
        }
      }
    }
    puts "cts: $widened clock buffers of $clock widened for slew over $limit_ps ps"
    if {!$widened} {
      return
    }
    estimate_parasitics -placement
  }
}

# sinks as {iterm x y}, halved along the longer side of their box until each part spans at most limit (width plus
# height, in database units)
proc span_parts {sinks limit} {
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {$width + $height <= $limit || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  return [concat [span_parts [lrange $sinks 0 [expr {$half - 1}]] $limit] [span_parts [lrange $sinks $half end] $limit]]
}

# clock gates whose registers spread further than limit_um get a copy of the gate for each part of them, at the
# part's centre: a replay entry's 83 flops follow its fields across the whole core, and the one net below its gate
# then spans 200 um and arrives up to 60 ps after the nearer sinks
proc clone_spread_gates {limit_um} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $limit_um]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set count 0
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {[llength $sinks] < 2} {
      continue
    }
    set parts [span_parts $sinks $limit]
    set index 0
    foreach part $parts {
      if {$index == 0} {
        set inst $gate
      } else {
        set inst [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_part$index"]
        set net [odb::dbNet_create $block "[$gated getName]_part$index"]
        $net setSigType CLOCK
        foreach pin {CLK ENA SE} {
          [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$inst findITerm GCLK] connect $net
        foreach sink $part {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr count
      }
      set x 0
      set y 0
      foreach sink $part {
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
      }
      $inst setLocation [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]
      $inst setPlacementStatus PLACED
      incr index
    }
    if {$index > 1} {
      puts [format "cts: %s in %d parts of %s flops" [$gate getName] $index [join [lmap part $parts {llength $part}] ", "]]
    }
  }
  puts "cts: $count clock gate copies"
}

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(BUILD_DIR)/10_route.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/summary.tcl
set reports $::env(BUILD_DIR)/reports
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# extraction annotates one corner: write the SPEF once and read it back for each
proc extract_each_corner {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc count_drv {file} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set text [read [open $file]]
  return [llength [regexp -all -inline -line {\(VIOLATED\)} $text]]
}

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc pin_names {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# extraction rewrites every routed wire as a tree and drops the router's patches, and the router then finds
# over a million violations in the kept wires; each wire is copied to the net's global wire before extraction
# and copied back before routing, except on the changed nets, which lose both
proc keep_wires {block} {
  foreach net [signal_nets $block] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set copy [$net getGlobalWire]
    if {$copy ne "NULL"} {
      odb::dbWire_destroy $copy
    }
    [odb::dbWire_create $net 1] append $wire
  }
}

proc restore_wires {block changed} {
  foreach net [signal_nets $block] {
    set copy [$net getGlobalWire]
    if {$copy eq "NULL"} {
      continue
    }
    destroy_wire $net
    if {![dict exists $changed [$net getName]]} {
      [odb::dbWire_create $net] append $copy
    }
    odb::dbWire_destroy $copy
  }
}

# the router can stop with DRT-1231 (a pin without an access point) on a net that was not changed, and a
# second run in the same session keeps the markers of the stopped one; the pins are written out, and the stage
# runs again from the routed database with the wires of their nets removed as well
proc access_nets {block file} {
  set nets {}
  if {![file exists $file]} {
    return $nets
  }
  foreach pin [split [string trim [read [open $file]]] "\n"] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no instance for $pin in $file"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $pin
    }
  }
  return $nets
}

proc route_detail {log drc access} {
  file delete $log $drc
  if {![catch {tee -file $log [list detailed_route -output_drc $drc -drc_report_iter_step 5 -verbose 1]}]} {
    return
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read [open $log]]]
  if {![llength $pins]} {
    error "eco: detailed_route failed, see $log"
  }
  set file [open $access a]
  foreach {line pin} $pins {
    puts $file $pin
  }
  close $file
  error "eco: DRT-1231 on [expr {[llength $pins] / 2}] pins, written to $access for the next run"
}

# clock leaves over the slew margin at TT, measured on the routed database by flow/clock_leaves.tcl: each is split
# in two along the longer side of its sinks' box, and the half farther from the driver moves to a copy of the driver
# at its centre, fed from the same net, since the slew lies in the leaf's wire (run 34: the BUFx12 of a replay
# leaf left its far pins at 60.5 ps at TT with 21.7 ps at its output)
proc split_clock_leaf {block net_name slew} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no clock leaf $net_name"
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 2} {
    error "eco: clock leaf $net_name at $slew ps has no buffer to copy or fewer than two sinks"
  }
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  set halves [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]]
  lassign [$driver getLocation] driver_x driver_y
  set far ""
  set best -1
  foreach group $halves {
    set x 0
    set y 0
    foreach sink $group {
      incr x [lindex $sink 1]
      incr y [lindex $sink 2]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $best} {
      set best $distance
      set far $group
      set far_x $x
      set far_y $y
    }
  }
  set index [llength [$block getInsts]]
  set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_eco_leaf_$index]
  set copy_net [odb::dbNet_create $block clknet_eco_leaf_$index]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach sink $far {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation $far_x $far_y
  $copy setPlacementStatus PLACED
  puts [format "eco: clock leaf %s at %.1f ps split, %d sinks on clkbuf_eco_leaf_%d %.1f um from %s" $net_name $slew \
    [llength $far] $index [ord::dbu_to_microns $best] [$driver getName]]
}

set leaves {}
if {[info exists ::env(ECO_CLOCK_LEAVES)]} {
  foreach line [split [string trim [read [open $::env(ECO_CLOCK_LEAVES)]]] "\n"] {
    if {$line ne ""} {
      lassign [split $line " "] name slew
      dict set leaves $name $slew
    }
  }
}

# rounds of extraction, repair and incremental routing
set hold_margin $::env(ECO_HOLD_MARGIN_PS)
set rounds $::env(ECO_ROUNDS)
set record [open $reports/eco_rounds.txt w]
set routed_nets [open $reports/eco_nets.txt w]
set start [clock seconds]
set rerouted 0
set round 1
while 1 {
  keep_wires $block
  if {$round == 1} {
    extract_each_corner $::env(BUILD_DIR)/eco_before.spef
    set drv [count_drv $reports/eco_drv_before.txt]
    write_summary eco_before $reports/eco_before_summary.txt
  } else {
    extract_each_corner $::env(BUILD_DIR)/eco_round$round.spef
    set drv [count_drv $reports/eco_drv_round$round.txt]
  }
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set line [format "round %d drv %d setup_ps %.1f hold_ps %.1f" $round $drv $setup $hold]
  puts "eco: $line"
  puts $record $line
  flush $record
  if {($drv == 0 && $hold >= $hold_margin && ($round > 1 || ![dict size $leaves])) || $round > $rounds} {
    restore_wires $block {}
    break
  }

  set cells [cell_places $block]
  set pins {}
  foreach net [signal_nets $block] {
    dict set pins [$net getName] [pin_names $net]
  }
  global_route -start_incremental
  if {$round == 1} {
    dict for {name slew} $leaves {
      split_clock_leaf $block $name $slew
    }
  }

  # an input port that reaches an endpoint under the margin gets a delay cell in front of it while the extracted
  # parasitics still stand, because repair_timing estimates its own and can see the endpoint clean (rsp_ready to
  # rsp_valid_reg at FF in run 33: -0.3 ps extracted, +2.7 ps to the repair); the next round extracts the cell
  if {$hold < $hold_margin} {
    set index 0
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $hold_margin] {
      set origin [get_property $path startpoint]
      if {$origin eq "NULL" || ![llength [get_ports -quiet [get_full_name $origin]]]} {
        continue
      }
      set pin [get_property $path endpoint]
      set owner [get_cells -quiet -of_objects $pin]
      if {![llength $owner]} {
        continue
      }
      lassign [[sta::sta_to_db_inst $owner] getLocation] x y
      insert_buffer -buffer_cell $::env(PORT_HOLD_CELL) -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name hold_port_eco${round}_$index -net_name hold_port_eco_net${round}_$index
      incr index
    }
    puts "eco: round $round, $index delay cells in front of port endpoints"
  }
  if {$drv} {
    repair_design -verbose
  }
  # hold only below the margin; nets that repair_design has just made are estimated here and are
  # checked again once they are routed and extracted
  if {$hold < $hold_margin} {
    unset_dont_use $::env(HOLD_CELLS)
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $::env(HOLD_BUFFER_PCT) -verbose
    set_dont_use $::env(HOLD_CELLS)
  }

  # legalise the new and resized cells around the locked rest
  set new 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
      incr new
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  puts "eco: round $round, $new new or resized cells"
  if {!$new} {
    global_route -end_incremental
    restore_wires $block {}
    break
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  # changed nets: a pin added or removed, or a cell new, resized or moved
  set moved {}
  foreach {name place} [cell_places $block] {
    if {![dict exists $cells $name] || [dict get $cells $name] ne $place} {
      dict set moved $name 1
    }
  }
  set changed {}
  foreach net [signal_nets $block] {
    set name [$net getName]
    set now [pin_names $net]
    set touched [expr {![dict exists $pins $name] || [dict get $pins $name] ne $now}]
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set touched 1
      }
    }
    # a net that reached the stage without a wire is routed too
    if {[$net getGlobalWire] eq "NULL" && [llength $now] > 1} {
      set touched 1
    }
    if {$touched} {
      dict set changed $name 1
    }
  }
  set access [access_nets $block $reports/eco_access.txt]
  foreach name [dict keys $access] {
    if {![dict exists $changed $name]} {
      dict set changed $name 1
      puts "eco: wire of $name removed for DRT-1231 on [dict get $access $name]"
    }
  }
  restore_wires $block $changed
  set changed [dict keys $changed]
  incr rerouted [llength $changed]
  foreach name $changed {
    puts $routed_nets "$round $name"
  }
  flush $routed_nets
  puts "eco: round $round, [dict size $moved] cells placed anew, [llength $changed] nets to route: [lrange $changed 0 19]"

  global_route -end_incremental -congestion_report_file $reports/eco_congestion_round$round.rpt
  set routing [clock seconds]
  set drc $reports/eco_drc_round$round.rpt
  route_detail $reports/eco_route_round$round.log $drc $reports/eco_access.txt
  set counts [regexp -all -inline {Number of violations = (\d+)} [read [open $reports/eco_route_round$round.log]]]
  if {![llength $counts]} {
    error "eco: no violation count in $reports/eco_route_round$round.log"
  }
  set violations [lindex $counts end]
  set line [format "round %d cells %d nets %d access %d drc %d route_s %d" $round [dict size $moved] \
    [llength $changed] [dict size $access] $violations [expr {[clock seconds] - $routing}]]
  puts "eco: $line"
  puts $record $line
  flush $record
  if {$violations} {
    write_db $::env(BUILD_DIR)/11_eco_failed.odb
    error "eco: $violations routing violations left, see $drc"
  }
  incr round
}

file copy -force $reports/eco_drv_[expr {$round == 1 ? "before" : "round$round"}].txt $reports/eco_drv_after.txt
set line [format "total rounds %d rerouted_nets %d drv %d setup_ps %.1f hold_ps %.1f seconds %d" [expr {$round - 1}] \
  $rerouted $drv $setup $hold [expr {[clock seconds] - $start}]]
puts "eco: $line"
puts $record $line
close $record
close $routed_nets

write_db $::env(BUILD_DIR)/11_eco.odb
report_stage eco

# hold cells, and those whose worst hold path starts at a reset pin, which only capture mode times in sign-off
source $::env(FLOW_DIR)/hold_cells.tcl
report_hold_cells $reports/eco_hold_cells.txt

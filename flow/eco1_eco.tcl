source $::env(FLOW_DIR)/corners.tcl
read_db $::env(BUILD_DIR)/eco1_route.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/summary.tcl
source $::env(FLOW_DIR)/eco1_common.tcl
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
  if {($drv == 0 && $hold >= $hold_margin) || $round > $rounds} {
    restore_wires $block {}
    break
  }

  set cells [cell_places $block]
  set pins {}
  foreach net [signal_nets $block] {
    dict set pins [$net getName] [pin_names $net]
  }
  global_route -start_incremental
  hold_release_nets $block 1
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
  hold_release_nets $block 0

  # a scan link that ends at a release flop keeps its net fixed through the repair, so each scan input still under
  # the margin gets a delay cell in front of it (front_hash[1]_reg to read_index[10]_reg/SI at FF in run 33: -4.0 ps
  # after ECO 1's new sinks joined the leaves)
  if {$hold < $hold_margin} {
    set index 0
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $hold_margin] {
      set pin [get_property $path endpoint]
      if {[get_property $pin lib_pin_name] ne "SI"} {
        continue
      }
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      insert_buffer -buffer_cell $::env(PORT_HOLD_CELL) -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name hold_scan_eco${round}_$index -net_name hold_scan_eco_net${round}_$index
      incr index
    }
    puts "eco: round $round, $index delay cells in front of scan inputs"
  }

  # legalise the new and resized cells around the rest; the release cells are locked throughout
  set new 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
      if {[release_cell $inst]} {
        error "eco: release cell $name was resized"
      }
      incr new
    }
  }
  puts "eco: round $round, $new new or resized cells"
  if {!$new} {
    global_route -end_incremental
    restore_wires $block {}
    break
  }
  legalise_new $block $cells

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

foreach inst [$block getInsts] {
  if {[release_cell $inst] && [$inst getPlacementStatus] ne "LOCKED"} {
    error "eco: release cell [$inst getName] is not locked"
  }
}
# the final stage reads 11_eco.odb
write_db $::env(BUILD_DIR)/11_eco.odb
report_stage eco
lassign [new_path_slacks $block] setup setup_end hold hold_end
set lines [list "stage eco1_eco" "new_paths_setup_ss_ps $setup $setup_end" "new_paths_hold_ff_ps $hold $hold_end"]
dict for {net slew} [new_leaf_slews $block] {
  lappend lines [format "leaf %s slew_ss_ps %.1f" $net $slew]
}
write_lines $reports/eco1_eco.txt $lines

# hold cells, and those whose worst hold path starts at a reset pin, which only capture mode times in sign-off
source $::env(FLOW_DIR)/hold_cells.tcl
report_hold_cells $reports/eco_hold_cells.txt

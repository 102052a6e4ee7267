# a hold miss planted on a copy of the routed database: every LVT cell on the worst hold path at FF is
# swapped for its SLVT twin, which has the same pins and outline, so the wires stay valid and only the delay falls
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(PLANT_FROM)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set spef $::env(BUILD_DIR)/plant.spef

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set before [sta::time_sta_ui [sta::worst_slack_cmd min]]

# the clock tree stays as it is, so that the capture edge does not move with the data
proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set end [lindex [find_timing_paths -path_delay min -corner fast -group_path_count 1] 0]
set endpoint [get_full_name [$end pin]]
set swapped {}
foreach pin [[$end path] pins] {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {[string first / $name] < 0} {
    continue
  }
  set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
  if {$inst eq "NULL" || [lsearch -exact $swapped [$inst getName]] >= 0} {
    continue
  }
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name] || [clock_cell $inst]} {
    continue
  }
  set twin [$db findMaster [string range $name 0 end-1]SL]
  if {$twin eq "NULL"} {
    continue
  }
  $inst swapMaster $twin
  lappend swapped [$inst getName]
  puts "plant: [$inst getName] $name to [$twin getName]"
}

set after [sta::time_sta_ui [sta::worst_slack_cmd min]]
set report [open $::env(BUILD_DIR)/reports/plant.txt w]
puts $report "endpoint $endpoint"
puts $report "swapped [llength $swapped] $swapped"
puts $report [format "hold_before_ps %.1f" $before]
puts $report [format "hold_after_ps %.1f" $after]
close $report
puts [format "plant: %d cells to SLVT on the path to %s, hold %.1f ps before, %.1f ps after" \
  [llength $swapped] $endpoint $before $after]
if {$after >= 0} {
  error "plant: hold still met at $after ps, no defect planted"
}
write_db $::env(BUILD_DIR)/10_route.odb

# a hold miss planted on a copy of the routed database: the hold buffer on the worst hold path at FF that has
# one is removed, its loads go to the net that drove it, and that net is left without a wire
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(PLANT_FROM)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set spef $::env(BUILD_DIR)/plant.spef

# extraction rewrites the routed wires, so they are kept in the global wire meanwhile
set routed {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
    [odb::dbWire_create $net 1] append [$net getWire]
    lappend routed $net
  }
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
foreach net $routed {
  odb::dbWire_destroy [$net getWire]
  [odb::dbWire_create $net] append [$net getGlobalWire]
  odb::dbWire_destroy [$net getGlobalWire]
}
set before [sta::time_sta_ui [sta::worst_slack_cmd min]]

set buffer NULL
foreach end [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1] {
  foreach pin [[$end path] pins] {
    set name [get_full_name $pin]
    set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {$inst ne "NULL" && [string match HB* [[$inst getMaster] getName]]} {
      set buffer $inst
      set endpoint [get_full_name [$end pin]]
      break
    }
  }
  if {$buffer ne "NULL"} {
    break
  }
}
if {$buffer eq "NULL"} {
  error "plant: no hold buffer on the 1000 worst hold paths"
}

set kept [[$buffer findITerm A] getNet]
set lost [[$buffer findITerm Y] getNet]
if {[llength [$lost getBTerms]]} {
  error "plant: [$buffer getName] drives a port"
}
set master [[$buffer getMaster] getName]
set loads {}
foreach iterm [$lost getITerms] {
  if {[$iterm getInst] ne $buffer} {
    lappend loads $iterm
  }
}
# the net that takes the loads loses its wire, which would otherwise have a gap where the buffer stood
if {[$kept getWire] eq "NULL"} {
  error "plant: [$kept getName] has no wire"
}
odb::dbWire_destroy [$kept getWire]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $kept
}
set buffer_name [$buffer getName]
odb::dbInst_destroy $buffer
odb::dbNet_destroy $lost

set after [sta::time_sta_ui [sta::worst_slack_cmd min]]
set report [open $::env(BUILD_DIR)/reports/plant.txt w]
puts $report "endpoint $endpoint"
puts $report "removed $buffer_name $master"
puts $report "net [$kept getName]"
puts $report [format "hold_before_ps %.1f" $before]
puts $report [format "hold_after_ps %.1f" $after]
close $report
puts [format "plant: %s (%s) removed on the path to %s, %d loads to %s, hold %.1f ps before, %.1f ps after" \
  $buffer_name $master $endpoint [llength $loads] [$kept getName] $before $after]
if {$after >= 0} {
  error "plant: hold still met at $after ps, no defect planted"
}
write_db $::env(BUILD_DIR)/10_route.odb

# electrical repair on the routed database: slew, capacitance and fanout from extracted parasitics
# the repair at global route works from estimates, and detailed routing lengthens some nets past the Liberty limits;
# here the new and resized cells are legalised around the locked rest, and the design is routed again on its guides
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

extract_each_corner $::env(BUILD_DIR)/eco_before.spef
set before [count_drv $reports/eco_drv_before.txt]
write_summary eco_before $reports/eco_before_summary.txt
puts "eco: $before slew, capacitance or fanout violations on the routed database"

# every cell as routed
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
repair_design -verbose
# hold from the extracted wires: routing the design again moves clock and data wires by a few ps (run 10 came out
# of the reroute at -2.1 ps of hold at FF from +1.3 ps before it), so paths within the margin get delay now
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PCT) -verbose
set_dont_use $::env(HOLD_CELLS)

# legalise only the new and resized cells: the rest stays locked where it was routed
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name] || [lindex [dict get $routed $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: [llength $changed] new or resized cells"
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

if {![llength $changed]} {
  puts "eco: nothing to repair, the routed database stands"
  write_db $::env(BUILD_DIR)/11_eco.odb
  report_stage eco
  exit
}

# rerouting only the nets of the changed cells, with the other wires kept, left over a million violations in the
# router's first pass; so every signal and clock wire goes, and the router takes the whole design again on the
# global-route guides, which the incremental global route renews for the changed nets
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
set violations 0
if {[file exists $reports/eco_drc.rpt]} {
  set violations [llength [regexp -all -inline -line {^\s*violation type:} [read [open $reports/eco_drc.rpt]]]]
}
puts "eco: $violations routing violations"
if {$violations} {
  write_db $::env(BUILD_DIR)/11_eco_failed.odb
  error "eco: $violations routing violations left, see $reports/eco_drc.rpt"
}

write_db $::env(BUILD_DIR)/11_eco.odb

# the result, extracted again
extract_each_corner $::env(BUILD_DIR)/eco_after.spef
set after [count_drv $reports/eco_drv_after.txt]
puts "eco: $after slew, capacitance or fanout violations after the repair, against $before before"
report_stage eco

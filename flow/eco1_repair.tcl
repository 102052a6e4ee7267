source $::env(FLOW_DIR)/corners.tcl
read_db $::env(BUILD_DIR)/eco1_edit.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/summary.tcl
source $::env(FLOW_DIR)/eco1_common.tcl
set reports $::env(BUILD_DIR)/reports
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics from placement, as before the release's routing; the repair on the routed database checks the new
# paths again on extracted parasitics
set_wire_rc -clock -layer M5
estimate_parasitics -placement
lassign [new_path_slacks $block] setup_before setup_end_before hold_before hold_end_before

# repair of the new and changed nets
set held [hold_release_nets $block 1]
puts "eco1: $held release nets held as routed"
set before [cell_masters $block]
repair_design -verbose
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -verbose
# hold repair may use the kit's delay cells, as everywhere in the flow
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PCT) -verbose
set_dont_use $::env(HOLD_CELLS)
legalise_new $block $before
hold_release_nets $block 0

# cells that the repair added or resized, none of them from the release
set added 0
set resized 0
foreach {name master} [cell_masters $block] {
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne $master} {
    if {[release_cell [$block findInst $name]]} {
      error "eco1_repair: release cell $name was resized"
    }
    incr resized
  }
}
foreach inst [$block getInsts] {
  if {[release_cell $inst] && [$inst getPlacementStatus] ne "LOCKED"} {
    error "eco1_repair: release cell [$inst getName] is not locked"
  }
}

estimate_parasitics -placement
lassign [new_path_slacks $block] setup setup_end hold hold_end
set lines [list "stage eco1_repair" "cells_added $added" "cells_resized $resized" \
  "new_paths_setup_ss_ps_before $setup_before $setup_end_before" "new_paths_hold_ff_ps_before $hold_before $hold_end_before" \
  "new_paths_setup_ss_ps $setup $setup_end" "new_paths_hold_ff_ps $hold $hold_end"]
# clock leaves on placement estimates, which put the release leaves well above their extracted slew; the repair
# on the routed database measures them extracted
dict for {net slew} [new_leaf_slews $block] {
  lappend lines [format "leaf %s slew_ss_ps_estimated %.1f" $net $slew]
}
write_lines $reports/eco1_repair.txt $lines
report_stage eco1_repair
write_db $::env(BUILD_DIR)/eco1_repair.odb

source $::env(KIT_TCL)
set_thread_count 4
suppress_message STA 1212

# one corner a session, as the views are written
source $::env(FLOW_DIR)/corner_libs.tcl
set libs [corner_libs $::env(TIMING_CORNER)]
foreach lib $libs {
  read_liberty $lib
}
read_liberty $sram_lib
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_db $::env(BUILD_DIR)/final.odb

# parasitics extracted from the same database by the views, read ahead of the constraints because
# at_mean_arrival picks its reference register from the clock arrivals at the time the SDC is read
set spef $::env(BUILD_DIR)/views/hde.spef
if {![file exists $spef]} {
  error "read_final: $spef is missing"
}
read_spef $spef

set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]

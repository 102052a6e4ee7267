source $::env(FLOW_DIR)/corners.tcl
read_db $::env(BUILD_DIR)/11_eco.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/summary.tcl
set reports $::env(BUILD_DIR)/reports
set_propagated_clock [all_clocks]

# netlist without fill
write_verilog $::env(BUILD_DIR)/final.v

# fill
# plain fillers only: the decap cells carry M1 obstructions that can break spacing to wires routed before them
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# database and DEF before extraction, which drops the router's patches
write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def

# timing on extracted parasitics, read back for each corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/final.spef
}
report_stage final

source $::env(KIT_TCL)
set_thread_count 4
suppress_message STA 1212

# one corner a session: with several loaded, every view gets the slow clock-to-output
set corner $::env(VIEW_CORNER)
source $::env(FLOW_DIR)/corner_libs.tcl
set libs [corner_libs $corner]
set condition [corner_condition $corner]
foreach lib $libs {
  read_liberty $lib
}
read_liberty $sram_lib
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_db $::env(BUILD_DIR)/final.odb

# parasitics ahead of the constraints, since at_mean_arrival picks the reference register of the port budgets
# from the clock arrivals at the time the SDC is read
set views $::env(BUILD_DIR)/views
file mkdir $views
if {$corner eq "slow"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/hde.spef
}
read_spef $views/hde.spef

# the port's driving cell would count into every arc of the model, so the views read the SDC without it
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/hde.lef
  write_sdc -no_timestamp $views/hde.sdc
}
report_worst_slack -max
report_worst_slack -min

# the nominal model: write_timing_model sets the derates of the constraints aside and writes each output's slowest
# clock-to-output only, so the hand-off models are fitted from it to flat timing (scripts/fit_timing_model.py)
file mkdir $views/nominal
set model $views/nominal/hde_$corner.lib
write_timing_model -library_name hde_$corner $model
set handle [open $model]
set text [read $handle]
close $handle
set comment "hde nominal timing model, $corner corner ($condition, fakeram_256x64 from its typical view),\
  written by write_timing_model of OpenROAD [ord::openroad_version] from final.odb with [file tail $::env(SDC_FILE)]\
  without set_driving_cell; nominal delays, without the OCV derate of the constraints"
if {![regsub {comment\s*: "";} $text "comment : \"$comment\";" text]} {
  error "views: no comment line in $model"
}
set handle [open $model w]
puts -nonewline $handle $text
close $handle

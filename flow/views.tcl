source $::env(KIT_TCL)
set_thread_count 4
suppress_message STA 1212

# one corner a session: with several loaded, every view gets the slow clock-to-output
set corner $::env(VIEW_CORNER)
set platform_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
switch $corner {
  slow {
    set libs $ss_libs
    set condition "SS, 0.63 V, 100 C"
  }
  fast {
    set libs $ff_libs
    set condition "FF, 0.77 V, 0 C"
  }
  typical {
    set libs {}
    foreach vt {LVT SLVT} {
      lappend libs {*}[glob $platform_libs/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_TT_nldm_*.lib.gz] \
        $platform_libs/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    }
    set condition "TT, 0.70 V, 25 C"
  }
}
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

# write_timing_model leaves the library comment empty, so the header is given the generator and the corner
set model $views/hde_$corner.lib
write_timing_model -library_name hde_$corner $model
set handle [open $model]
set text [read $handle]
close $handle
set comment "hde timing model, $corner corner ($condition, fakeram_256x64 from its typical view),\
  written by write_timing_model of OpenROAD [ord::openroad_version] from final.odb with [file tail $::env(SDC_FILE)]\
  without set_driving_cell; nominal delays, without the OCV derate of the constraints"
if {![regsub {comment\s*: "";} $text "comment : \"$comment\";" text]} {
  error "views: no comment line in $model"
}
set handle [open $model w]
puts -nonewline $handle $text
close $handle

source $::env(KIT_TCL)
set_thread_count 4
suppress_message STA 1212

# one corner a session: with several loaded, every view gets the slow clock-to-output
set corner $::env(VIEW_CORNER)
set platform_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
switch $corner {
  slow {
    set libs $ss_libs
  }
  fast {
    set libs $ff_libs
  }
  typical {
    set libs {}
    foreach vt {LVT SLVT} {
      lappend libs {*}[glob $platform_libs/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_TT_nldm_*.lib.gz] \
        $platform_libs/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    }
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

# the port's driving cell would count into every arc of the model, so the views read the SDC without it
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]

set views $::env(BUILD_DIR)/views
file mkdir $views
if {$corner eq "slow"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/hde.spef
  write_abstract_lef -bloat_occupied_layers $views/hde.lef
  write_sdc -no_timestamp $views/hde.sdc
}
read_spef $views/hde.spef
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name hde_$corner $views/hde_$corner.lib
